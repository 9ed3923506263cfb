// Common state of the testbench: cycle count, failure reporting and queue id fields.
package dqs_tb_pkg;

  longint          cycle = 0;  // clk cycles since time zero
  int unsigned     fail_count = 0;
  int unsigned     fail_printed = 0;  // checks that cap their own lines count the rest without printing
  int unsigned     fail_limit = 20;

  function automatic void fail(string message);
    fail_count++;
    if (fail_printed < fail_limit) begin
      fail_printed++;
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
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
