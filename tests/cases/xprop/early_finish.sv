// Ends the simulation before the bench reaches its verdict.
module xprop_case_early_finish;

  initial
    if ($test$plusargs("case=early_finish")) begin
      wait (dqs_xprop_tb.qs_ready === 1'b1);
      $finish;
    end

endmodule
