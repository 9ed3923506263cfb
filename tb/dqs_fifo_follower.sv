import dqs_tb_pkg::*;

class dqs_fifo_follower;

  localparam int PICK_TO_RELAY = 3;
  localparam int MOST_HELD = 5;
  localparam longint EMPTY = -1;  // relay cycle of the empty words held at the rise of qs_ready

  // STATE OF EACH FIFO
  bit              following;
  longint          rise_cycle;
  int              held [4];  // n, words in the macro
  bit              read_last [4];  // r, a word was read in the previous cycle
  bit [4:0]        holds [4];  // h of the last five cycles, the latest in bit 0
  longint          stored [4][$];  // relay cycle of each word held, oldest first
  bit [127:0]      stored_pause [4][$];
  longint          leaving [4];  // relay cycle of the word read in the last step, or -2
  bit [127:0]      leaving_pause [4];
  longint          credit_sum [4][8];  // credits counted up to a cycle, by cycle modulo 8
  longint          word_sum [4];

  // WORD ON THE PINS IN THIS CYCLE
  longint          pick_cycle [4];  // -1 when the rule sends no word
  bit [127:0]      pick_pause [4];  // eg_pause as the pick saw it

  // COUNTS
  longint unsigned words_sent [4];
  longint unsigned words_late [4];  // commands that waited in the macro
  longint unsigned words_written [4];
  longint unsigned hold_cycles [4];
  int unsigned     most_held;
  int unsigned     longest_wait;  // cycles later than the bypass
  int unsigned     mismatches;

  function new();
    following = 0;
    most_held = 0;
    longest_wait = 0;
    mismatches = 0;
    for (int part = 0; part < 4; part++) begin
      words_sent[part] = 0;
      words_late[part] = 0;
      words_written[part] = 0;
      hold_cycles[part] = 0;
      pick_cycle[part] = -1;
    end
  endfunction

  // RISE AND FALL OF QS_READY
  function void ready_rose();
    following = 1;
    rise_cycle = cycle;
    for (int part = 0; part < 4; part++) begin
      held[part] = MOST_HELD;
      read_last[part] = 0;
      holds[part] = '1;
      stored[part].delete();
      stored_pause[part].delete();
      repeat (MOST_HELD) begin
        stored[part].push_back(EMPTY);
        stored_pause[part].push_back('0);
      end
      leaving[part] = -2;
      foreach (credit_sum[part][index]) credit_sum[part][index] = 0;
      word_sum[part] = 0;
      pick_cycle[part] = -1;
    end
  endfunction

  function void ready_fell();
    following = 0;
    for (int part = 0; part < 4; part++) pick_cycle[part] = -1;
  endfunction

  function longint credits_to(int part, longint last);
    return last < rise_cycle ? 0 : credit_sum[part][last % 8];
  endfunction

  // ONE CYCLE OF THE PINS
  // The step of relay cycle t is taken one cycle late, because a read in t depends on the word
  // credit of t+1 and so on the word that reaches the pins now. The pause passed in is the one
  // that the pick of relay cycle t saw.
  function void step(int part, bit [1:0] valid, bit [127:0] pause);
    longint t = cycle - 1;
    longint credit_now, credit_next, relay;
    bit open, write, bypass, read, hold;
    int open_ahead = 0;
    bit [127:0] pause_out;

    pick_cycle[part] = -1;
    if (!following) return;
    word_sum[part] += valid[0];
    if (cycle == rise_cycle) begin
      if (valid != 0) mismatch(part, "a word on the pins in the cycle in which qs_ready rose");
      return;
    end

    // word credit of t and t+1
    credit_now = credits_to(part, t - 2) - (word_sum[part] - valid[0]);
    credit_next = credits_to(part, t - 1) - word_sum[part];

    // relay cycle t
    open = !holds[part][4];
    write = open && (held[part] > 0 || read_last[part] || credit_now == 0);
    bypass = open && !write;
    read = held[part] > 0 && credit_next > 0;
    for (int ahead = 0; ahead < 4; ahead++) open_ahead += !holds[part][ahead];
    hold = held[part] + write + open_ahead > 4;

    // the word on the pins now left in cycle t
    relay = bypass ? t : read_last[part] ? leaving[part] : -2;
    pause_out = bypass ? pause : leaving_pause[part];

    // state of t+1
    leaving[part] = -2;
    if (read) begin
      leaving[part] = stored[part].pop_front();
      leaving_pause[part] = stored_pause[part].pop_front();
    end
    if (write) begin
      stored[part].push_back(t);
      stored_pause[part].push_back(pause);
      words_written[part]++;
    end
    held[part] += write - read;
    read_last[part] = read;
    holds[part] = {holds[part][3:0], hold};
    if (hold) hold_cycles[part]++;
    if (held[part] > most_held) most_held = held[part];
    if (held[part] > MOST_HELD) mismatch(part, $sformatf("the FIFO rule holds %0d words", held[part]));

    // judge the pins
    if (valid == 0) return;
    if (relay == -2) begin
      mismatch(part, "a word on the pins where the FIFO rule sends none");
      return;
    end
    if (relay == EMPTY) begin
      mismatch(part, "a command on the pins where the FIFO rule sends an empty word from the rise of qs_ready");
      return;
    end
    pick_cycle[part] = relay - PICK_TO_RELAY;
    pick_pause[part] = pause_out;
    words_sent[part]++;
    if (!bypass) begin
      words_late[part]++;
      if (cycle - relay - 1 > longest_wait) longest_wait = cycle - relay - 1;
    end
  endfunction

  // Credits of this cycle, after the step.
  function void credit(bit [3:0] returned);
    if (!following) return;
    for (int part = 0; part < 4; part++)
      credit_sum[part][cycle % 8] = credits_to(part, cycle - 1) + returned[part];
  endfunction

  // Earliest pick cycle that a word still to reach the pins can have.
  function longint first_open_pick(int part);
    longint relay = cycle;
    if (leaving[part] >= 0) relay = leaving[part];
    else
      foreach (stored[part][index])
        if (stored[part][index] >= 0) begin
          relay = stored[part][index];
          break;
        end
    return relay - PICK_TO_RELAY;
  endfunction

  function void mismatch(int part, string what);
    mismatches++;
    fail($sformatf("FIFO timing mismatch on partition %0d: %s", part, what));
  endfunction

  function longint unsigned total(longint unsigned counts [4]);
    return counts[0] + counts[1] + counts[2] + counts[3];
  endfunction

endclass
