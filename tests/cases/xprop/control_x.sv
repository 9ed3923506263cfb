// Drives eg_ready unknown for a few cycles once the core is ready.
module xprop_case_control_x;

  initial
    if ($test$plusargs("case=control_x")) begin
      wait (dqs_xprop_tb.qs_ready === 1'b1);
      repeat (10) @(posedge dqs_xprop_tb.clk);
      force dqs_xprop_tb.dut.eg_ready = 1'bx;
      repeat (3) @(posedge dqs_xprop_tb.clk);
      release dqs_xprop_tb.dut.eg_ready;
    end

endmodule
