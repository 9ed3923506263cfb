// Holds the length of command lane 0 unknown, which is allowed only while the lane is not valid.
module xprop_case_data_x;

  initial
    if ($test$plusargs("case=data_x"))
      force dqs_xprop_tb.dut.dq_len[7:0] = 8'hxx;

endmodule
