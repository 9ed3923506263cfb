// Egress pipe: cell places and their credit per port, and the class pause levels.
import dqs_tb_pkg::*;

class dqs_egress_model;

  // CELL PLACES
  int unsigned places [16];
  int          used [16];
  int          uncredited [16];
  int          credit_count [16];  // credit returned less commands seen
  longint      short_cycle [16];  // last cycle with credit_count below the ample mark
  int unsigned ample_mark;
  int unsigned drain_percent;
  int unsigned credit_percent;
  bit          credit_held [16];  // no credit returned to the port
  longint unsigned commands [16];
  int unsigned return_delay_min;  // 0 with return_delay_max: cells drain by drain_percent
  int unsigned return_delay_max;
  longint      return_due [16][$];

  // PAUSE
  bit [127:0]  pause;
  longint      pause_raised [128];  // first cycle of the current pause on the pins
  longint      pause_changed [128];
  bit [127:0]  pause_history [32];

  function new();
    ample_mark = 20;
    drain_percent = 100;
    credit_percent = 100;
    return_delay_min = 0;
    return_delay_max = 0;
    for (int port = 0; port < 16; port++) begin
      places[port] = 32;
      used[port] = 0;
      uncredited[port] = 0;
      credit_count[port] = 0;
      short_cycle[port] = 0;
      credit_held[port] = 0;
      commands[port] = 0;
    end
    pause = 0;
    for (int index = 0; index < 32; index++) pause_history[index] = 0;
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      pause_raised[bit_index] = -1;
      pause_changed[bit_index] = -1000;
    end
  endfunction

  // Cells still due when the delay goes off are left to drain_percent.
  function void set_return_delay(int unsigned shortest, int unsigned longest);
    return_delay_min = shortest;
    return_delay_max = longest;
    if (longest == 0) foreach (return_due[port]) return_due[port].delete();
  endfunction

  function void command(int port);
    commands[port]++;
    used[port]++;
    if (return_delay_max != 0)
      return_due[port].push_back(cycle + return_delay_min + random_below(return_delay_max - return_delay_min + 1));
    credit_count[port]--;
    if (used[port] > int'(places[port]))
      fail($sformatf("egress overflow on port %0d: %0d cells for %0d places", port, used[port], places[port]));
    if (credit_count[port] < 0) fail($sformatf("port %0d commanded beyond its egress credit", port));
  endfunction

  // CELLS LEAVE, CREDIT RETURNS
  // With a return delay, a cell leaves that many cycles after its command was on the pins. The pin
  // carries one credit a cycle, so cells that leave together return their places in turn.
  function bit [15:0] step_credit(bit ready);
    bit [15:0] credit = 0;
    for (int port = 0; port < 16; port++) begin
      if (return_delay_max != 0) begin
        while (return_due[port].size() != 0 && return_due[port][0] <= cycle) begin
          void'(return_due[port].pop_front());
          used[port]--;
          if (ready) uncredited[port]++;
        end
      end else if (used[port] > 0 && random_below(100) < drain_percent) begin
        used[port]--;
        if (ready) uncredited[port]++;
      end
      if (ready && !credit_held[port] && uncredited[port] > 0 && random_below(100) < credit_percent) begin
        credit[port] = 1;
        uncredited[port]--;
        credit_count[port]++;
      end
      if (credit_count[port] < int'(ample_mark)) short_cycle[port] = cycle;
    end
    return credit;
  endfunction

  // Places freed during the reset are counted here, in-use places when their cells leave.
  function void restart();
    for (int port = 0; port < 16; port++) begin
      uncredited[port] = places[port] - used[port];
      credit_count[port] = 0;
      short_cycle[port] = cycle;
    end
  endfunction

  // PAUSE LEVELS OF THIS CYCLE
  function void set_pause(bit [127:0] level);
    for (int bit_index = 0; bit_index < 128; bit_index++)
      if (level[bit_index] != pause[bit_index]) begin
        pause_changed[bit_index] = cycle;
        pause_raised[bit_index] = level[bit_index] ? cycle : -1;
      end
    pause = level;
    pause_history[cycle % 32] = level;
  endfunction

  function bit [127:0] pause_before(int cycles);
    return cycle >= cycles ? pause_history[(cycle - cycles) % 32] : '0;
  endfunction

  // a class paused on the pins for the whole of the last cycles
  function bit paused_for(int port, int class_index, int cycles);
    longint raised = pause_raised[port * 8 + class_index];
    return raised >= 0 && cycle >= raised + cycles;
  endfunction

  function bit pause_steady(int port, int class_index, int cycles);
    return cycle >= pause_changed[port * 8 + class_index] + cycles;
  endfunction

endclass
