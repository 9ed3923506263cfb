// Common state of the testbench: cycle count, failure reporting and queue id fields.
package dqs_tb_pkg;

  longint          cycle = 0;  // clk cycles since time zero
  int unsigned     fail_count = 0;
  int unsigned     fail_limit = 20;

  function automatic void fail(string message);
    fail_count++;
    if (fail_count <= fail_limit) $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic int port_of(int qid);
    return qid >> 8;
  endfunction

  function automatic int class_of(int qid);
    return (qid >> 5) & 7;
  endfunction

  function automatic int group_of(int qid);
    return (qid >> 3) & 3;
  endfunction

  function automatic int random_below(int limit);
    return limit <= 1 ? 0 : int'($urandom % limit);
  endfunction

endpackage
