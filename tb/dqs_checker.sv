// Per-command and per-cycle checks of the command stream against the model and the documents.
import dqs_tb_pkg::*;

class dqs_checker;

  dqs_qm_model     qm;
  dqs_egress_model egress;
  dqs_ref_model    model;

  // CONFIGURATION MIRROR
  bit              packet_mode [16];
  longint          mode_changed [16];
  int unsigned     shape_rate [16];
  int unsigned     shape_burst [16];
  longint          shape_changed [16];
  int              mode_settle;
  localparam int unsigned LEAST_DEPTH = 5;  // SHAPE_BURST below 5 is used as 5

  // STATE
  bit              core_ready;
  longint          ready_cycle;
  bit              credit_starved [4];
  longint unsigned design_bytes [4096];
  int unsigned     packet_index [4096];  // cells of the queue's current packet commanded
  int              unclaimed [16][8];  // reported cells not yet commanded, per port and class
  longint unsigned cells_granted [4096];
  int              lock_qid [16];
  bit              lock_enforced [16];
  longint          last_command_cycle [16];
  int              last_command_qid [16];
  longint          lock_end_cycle [16];  // last cell of a locked packet on the pins
  longint unsigned lock_ends [16];
  bit              config_open [16];  // a profile write or node read of the port under way
  longint          config_closed [16];
  real             tokens [16];
  real             lowest_tokens;  // lowest level of a judged bucket after a command
  bit              idle_check_on;
  bit              model_check_on;
  int unsigned     byte_misses;
  int unsigned     shaper_misses;

  // EVENTS ON THE PINS, per port
  // An event on the pins in cycle t counts for the picks from t + EVENT_TO_PICK on, and a pick in
  // P is on the pins in P + PICK_TO_PINS. A correction may hold its port back from the first of
  // those picks.
  localparam int   EVENT_TO_PICK = 4;
  localparam int   PICK_TO_PINS = 4;
  longint          correction_cycle [16][$];  // corrections down to the one that may hold the judged pick
  longint          head_cycle [16][$];  // head events not yet seen by the judged pick, and the one it first sees
  int              head_class [16][$];
  int unsigned     head_cells [16][$];
  longint          recent_heads [16][$];  // head events of the last 10 cycles

  // COUNTS
  longint unsigned grants [16];
  longint unsigned window_grants [16];
  bit              window_open;
  longint unsigned window_cycles;
  longint unsigned idle_checks;  // lane decisions that the idle rule could judge
  longint unsigned idle_lanes;  // lanes left empty beside an eligible port
  longint unsigned idle_misses;  // eligible ports left over, one failed check each
  longint unsigned idle_cycles;  // cycles in which the idle rule was armed
  longint unsigned lost_after_lock;  // idle lanes beside a port not picked since its locked packet's last cell
  longint unsigned lost_after_head;  // idle lanes at the first pick that sees a head event
  longint unsigned lost_other;
  longint unsigned lost_after_head_load;  // idle lanes in the cycle after a head's own load
  longint unsigned lost_after_head_load_lock;  // of those, beside a port waiting after its locked packet
  longint unsigned part_idle_lanes [4];  // idle_lanes by partition
  int              max_byte_gap;
  int              max_byte_excess;  // largest gap less its bound
  int              watch_port = -1;  // port whose grants are printed beside the model's
  bit              exact_port [16];  // ports whose every grant must be the model's
  int unsigned     exact_grants;

  // FIRST BURST AFTER AN IDLE TIME
  bit              burst_on [16];
  longint          burst_start [16];  // pin cycle of the port's first command
  longint          burst_end [16];  // pin cycle of the first burst's last command
  int unsigned     burst_commands [16];
  int unsigned     burst_length [16];  // commands before the first gap of more than BURST_GAP cycles
  bit              burst_closed [16];
  real             burst_excess [16];  // largest count less its bound
  int unsigned     burst_misses [16];
  localparam int   BURST_GAP = 2;  // a port is picked at most every second cycle

  // CLASS-7 OVERRIDE
  int unsigned     override_judged;  // grants judged by the override rule
  int unsigned     override_misses;
  int unsigned     override_behind_lock [16];  // grants while class 7 waited behind a lock on another class
  int unsigned     override_paused [16];  // grants of classes 0 to 6 while class 7 was active and paused
  int              next_qid [16];  // -2 records the port's next command here
  int              eop_trigger [16];  // queue whose last cell sets next_qid to -2
  bit              next_binding [16];  // class 7 waiting at the pick of next_qid's grant

  // GROUP CASES UNDER A LOCK, counted on the model
  int unsigned     lock_heads_spent;  // heads for another group of the locked class, the locked group spent
  int unsigned     lock_heads_class;  // heads for another group of the locked class, the locked group unspent
  int unsigned     lock_heads_other;  // heads for another class
  int unsigned     first_cells_spent;  // first cells of locked packets that spend their group beside an eligible group
  int unsigned     lock_ends_past_active;  // last cells after which the choice is not the next active group
  int unsigned     lock_ends_new_round;  // last cells after which only a new round finds a group

  // COMMANDS AWAITING THE MODEL'S GRANT, per partition
  int              deferred_qid [4][$];
  int unsigned     deferred_length [4][$];
  bit              deferred_eop [4][$];
  longint          deferred_cycle [4][$];
  bit              deferred_steady [4][$];  // the override rule may judge the grant

  // PORT_MODE CHANGES ON PORTS WITH EXACT GRANTS
  longint          mode_from [16];  // M, first pick under the port's latest mode change
  longint          open_pick [16];  // the port's last pick that locked or not by its mode alone
  int              open_qid [16];
  int unsigned     mode_decisive [2];  // such picks whose next grant shows the mode, in cycle M-1 and M

  function new(dqs_qm_model qm, dqs_egress_model egress, dqs_ref_model model);
    this.qm = qm;
    this.egress = egress;
    this.model = model;
    mode_settle = 64;
    idle_check_on = 1;
    model_check_on = 1;
    core_ready = 0;
    ready_cycle = 0;
    byte_misses = 0;
    shaper_misses = 0;
    lowest_tokens = 1000.0;
    window_open = 0;
    window_cycles = 0;
    idle_checks = 0;
    idle_lanes = 0;
    idle_misses = 0;
    idle_cycles = 0;
    lost_after_lock = 0;
    lost_after_head = 0;
    lost_other = 0;
    lost_after_head_load = 0;
    lost_after_head_load_lock = 0;
    max_byte_gap = 0;
    max_byte_excess = -1000000;
    exact_grants = 0;
    override_judged = 0;
    override_misses = 0;
    mode_decisive = '{0, 0};
    lock_heads_spent = 0;
    lock_heads_class = 0;
    lock_heads_other = 0;
    first_cells_spent = 0;
    lock_ends_past_active = 0;
    lock_ends_new_round = 0;
    foreach (credit_starved[part]) credit_starved[part] = 0;
    foreach (part_idle_lanes[part]) part_idle_lanes[part] = 0;
    for (int qid = 0; qid < 4096; qid++) begin
      design_bytes[qid] = 0;
      cells_granted[qid] = 0;
      packet_index[qid] = 0;
    end
    foreach (unclaimed[port, class_index]) unclaimed[port][class_index] = 0;
    for (int port = 0; port < 16; port++) begin
      packet_mode[port] = 0;
      shape_rate[port] = 0;
      lock_enforced[port] = 0;
      tokens[port] = 0;
      grants[port] = 0;
      window_grants[port] = 0;
      exact_port[port] = 0;
      override_behind_lock[port] = 0;
      override_paused[port] = 0;
      next_qid[port] = -1;
      eop_trigger[port] = -1;
      next_binding[port] = 0;
      lock_qid[port] = -1;
      last_command_cycle[port] = -1000;
      last_command_qid[port] = -1;
      lock_end_cycle[port] = -1000;
      lock_ends[port] = 0;
      config_open[port] = 0;
      config_closed[port] = -1000;
      mode_changed[port] = -1000;
      mode_from[port] = -1000;
      open_pick[port] = -1;
      shape_changed[port] = -1000;
      shape_burst[port] = 16;
      burst_on[port] = 0;
    end
  endfunction

  // CONFIGURATION CHANGES, called when a write starts and when it ends
  function void set_port_mode(int port, bit value);
    packet_mode[port] = value;
    mode_changed[port] = cycle;
  endfunction

  function void set_shaper(int port, int unsigned rate, int unsigned burst);
    shape_rate[port] = rate;
    shape_burst[port] = burst < LEAST_DEPTH ? LEAST_DEPTH : burst;
    shape_changed[port] = cycle;
    tokens[port] = shape_burst[port];
  endfunction

  // A profile write or node read holds its port back from the lane pick until it is done, which
  // is by the write's response for a profile and by the end of the NODE_STATUS poll for a read.
  function void config_access(int port, bit open);
    config_open[port] = open;
    if (!open) config_closed[port] = cycle;
  endfunction

  function bit mode_steady(int port);
    return cycle >= mode_changed[port] + mode_settle;
  endfunction

  // CORE READY CHANGES
  function void ready_fell();
    core_ready = 0;
    model.reset();
    for (int port = 0; port < 16; port++) begin
      lock_qid[port] = -1;
      packet_mode[port] = 0;
      mode_changed[port] = cycle;
      mode_from[port] = -1000;
      open_pick[port] = -1;
      shape_rate[port] = 0;
      shape_burst[port] = 16;
      shape_changed[port] = cycle;
      burst_on[port] = 0;
    end
    for (int qid = 0; qid < 4096; qid++) design_bytes[qid] = 0;
  endfunction

  function void ready_rose();
    core_ready = 1;
    ready_cycle = cycle;
    foreach (unclaimed[port, class_index]) unclaimed[port][class_index] = 0;
    for (int qid = 0; qid < 4096; qid++) packet_index[qid] = 0;
    foreach (credit_starved[part]) credit_starved[part] = 0;
  endfunction

  // EVENTS SENT
  function void reported(int qid, int unsigned cells);
    int port = port_of(qid);
    unclaimed[port][class_of(qid)] += cells;
    head_cycle[port].push_back(cycle);
    head_class[port].push_back(class_of(qid));
    head_cells[port].push_back(cells);
    recent_heads[port].push_back(cycle);
    while (recent_heads[port][0] < cycle - 10) void'(recent_heads[port].pop_front());
  endfunction

  function void corrected(int qid);
    correction_cycle[port_of(qid)].push_back(cycle);
  endfunction

  // ONE COMMAND ON THE PINS
  // Its place in the packet follows from the design's own stream, and the queue manager checks it
  // against the packet when it executes the command.
  function void command(int part, int qid, int unsigned length, bit eop);
    int port = port_of(qid);
    int class_index = class_of(qid);
    int index = packet_index[qid];
    bit recorded = next_qid[port] == -2;

    // Class 7 waits at the pick of a recorded grant when a cell of it is visible to that pick and
    // commanded by no earlier one, as the idle-lane rule counts cells.
    if (recorded)
      next_binding[port] = !credit_starved[part] && visible_cells(port, 7) > 0 && !egress.pause[port * 8 + 7] &&
                           egress.pause_steady(port, 7, 12);

    if (port / 4 != part) fail($sformatf("queue 0x%03x commanded on the lanes of partition %0d", qid, part));
    packet_index[qid] = eop ? 0 : index + 1;
    unclaimed[port][class_index]--;
    egress.command(port);
    grants[port]++;
    cells_granted[qid]++;
    if (window_open) window_grants[port]++;

    // pause, allowing the stated latency and a locked packet
    if (egress.paused_for(port, class_index, 11) && !credit_starved[part] && !(index > 0 && lock_qid[port] == qid))
      fail($sformatf("queue 0x%03x commanded with class %0d of port %0d paused since cycle %0d",
                     qid, class_index, port, egress.pause_raised[port * 8 + class_index]));

    // packet lock
    if (lock_qid[port] >= 0) begin
      if (qid != lock_qid[port]) begin
        if (lock_enforced[port])
          fail($sformatf("port %0d interleaves queue 0x%03x into the locked packet of queue 0x%03x",
                         port, qid, lock_qid[port]));
        lock_qid[port] = -1;
      end else if (eop) begin
        lock_end_cycle[port] = cycle;
        lock_ends[port]++;
        lock_qid[port] = -1;
      end
    end
    if (lock_qid[port] < 0 && index == 0 && !eop && !(mode_steady(port) && !packet_mode[port])) begin
      lock_qid[port] = qid;
      lock_enforced[port] = mode_steady(port);
    end

    // shaper
    // The design charges a grant at its take and never goes below zero tokens. Without a FIFO
    // backlog the model charges it one cycle later, at the pins, so the model's bucket is the
    // design's one cycle late and may lie below zero only by one cycle's rate, for the order of
    // rate, clamp and charge within a cycle. Once words have waited in the FIFO, grants of the port
    // can still be in it when the model's bucket clamps, and their tokens are lost to the model, so
    // the partition keeps the older limit of -4.
    if (shape_rate[port] != 0) begin
      real limit = credit_starved[part] ? -4.0 : -real'(shape_rate[port]) / 65536.0;
      tokens[port] -= 1.0;
      if (cycle >= shape_changed[port] + mode_settle) begin
        if (tokens[port] < lowest_tokens) lowest_tokens = tokens[port];
        if (tokens[port] < limit) begin
          shaper_misses++;
          if (shaper_misses <= 4)
            fail($sformatf("port %0d commanded beyond its shaper (rate %0d burst %0d, %.3f tokens left in the model)",
                           port, shape_rate[port], shape_burst[port], tokens[port]));
          else fail_count++;
        end
      end
      if (burst_on[port]) judge_burst(port);
    end

    // class-7 override
    if (recorded) next_qid[port] = qid;
    if (eop && qid == eop_trigger[port]) begin
      next_qid[port] = -2;
      eop_trigger[port] = -1;
    end

    // model, granted in the next cycle
    last_command_cycle[port] = cycle;
    last_command_qid[port] = qid;
    design_bytes[qid] += length == 0 ? 256 : length;
    deferred_qid[part].push_back(qid);
    deferred_length[part].push_back(length);
    deferred_eop[part].push_back(eop);
    deferred_cycle[part].push_back(cycle);
    deferred_steady[part].push_back(!credit_starved[part] && egress.pause_steady(port, 7, 12));
  endfunction

  // THE MODEL'S GRANTS FOR A WORD
  // Called in the cycle after the word was on the pins, once the bench has seen whether a PORT_MODE
  // response rose then, because such a write counts from the pick of a word that took the bypass.
  // The model has seen the events, pauses and modes of the pick cycle, and design_bytes is still
  // that of the word's cycle.
  function void grant_word(int part, longint pick);
    while (deferred_qid[part].size() != 0) begin
      int qid = deferred_qid[part].pop_front();
      int unsigned length = deferred_length[part].pop_front();
      bit eop = deferred_eop[part].pop_front();
      longint shown = deferred_cycle[part].pop_front();
      bit steady = deferred_steady[part].pop_front();
      int port = port_of(qid);
      int model_qid, model_length;
      bit model_eop, decisive, lock_open;
      bit spent_before [8][4];

      if (!core_ready) continue;
      if (model.class7_override) check_override(part, qid, steady);
      decisive = exact_port[port] && pick >= 0 && lock_decides(port);
      lock_open = model.locked_queue[port] < 0;
      spent_before = model.group_spent[port];
      model_qid = model.grant(port, model_length, model_eop);
      if (model_qid >= 0) count_lock_cases(port, model_qid, lock_open, model_eop, spent_before);
      if (port == watch_port)
        $display("%0d port %0d design 0x%03x %0d%s model 0x%03x %0d%s", shown, port, qid, length == 0 ? 256 : length,
                 eop ? " eop" : "", model_qid, model_length, model_eop ? " eop" : "");
      if (exact_port[port]) begin
        exact_grants++;
        if (model_qid != qid)
          fail($sformatf("port %0d granted queue 0x%03x where the model grants queue 0x%03x", port, qid, model_qid));
        if (decisive && model_qid != qid)
          fail($sformatf("port %0d took the other mode at its pick in cycle %0d, with a PORT_MODE write counting from pick %0d",
                         port, open_pick[port], mode_from[port]));
      end
      open_pick[port] = -1;
      if (exact_port[port] && pick >= 0 && lock_open && model_qid >= 0 && !model_eop) begin
        open_pick[port] = pick;
        open_qid[port] = model_qid;
      end
      if (model_check_on) begin
        compare_bytes(qid);
        if (model_qid >= 0 && model_qid != qid) compare_bytes(model_qid);
      end
    end
  endfunction

  // A grant that sets the lock and spends its group beside an eligible group, and the last cell
  // of a locked packet after which the class's choice is not the next active group after the
  // locked one, or is found only by a new round.
  function void count_lock_cases(int port, int qid, bit lock_open, bit eop, bit spent_before [8][4]);
    int class_index = class_of(qid);
    int group = group_of(qid);
    int pointer = model.group_pointer[port][class_index];
    int choice = -1;
    int next_active = -1;
    bit any_active = 0;
    if (lock_open && model.locked_queue[port] == qid && !spent_before[class_index][group] &&
        model.group_spent[port][class_index][group])
      for (int other = 0; other < 4; other++)
        if (other != group && model.group_eligible(port, class_index, other)) begin
          first_cells_spent++;
          break;
        end
    if (lock_open || !eop) return;
    for (int step = 0; step < 4; step++) begin
      int candidate = (pointer + step) % 4;
      int after = (group + 1 + step) % 4;
      if (choice < 0 && model.group_eligible(port, class_index, candidate)) choice = candidate;
      if (next_active < 0 && after != group && model.group_active_count[port][class_index][after] != 0) next_active = after;
      if (model.group_active_count[port][class_index][candidate] != 0) any_active = 1;
    end
    if (choice < 0 && any_active) lock_ends_new_round++;
    else if (choice >= 0 && choice != group && choice != next_active) lock_ends_past_active++;
  endfunction

  // A head event as the model takes it, beside a lock.
  function void count_lock_head(int qid);
    int port = port_of(qid);
    int locked = model.locked_queue[port];
    if (locked < 0) return;
    if (class_of(qid) != class_of(locked)) lock_heads_other++;
    else if (group_of(qid) == group_of(locked)) return;
    else if (model.group_spent[port][class_of(locked)][group_of(locked)]) lock_heads_spent++;
    else lock_heads_class++;
  endfunction

  // A pick that is not under a lock and does not end its packet locks the port by its mode alone.
  // When it falls in cycle M-1 or M, the port's next grant shows which mode it took if the queue's
  // class is paused for that grant and another class waits, because then only a lock keeps the port
  // on the queue.
  function bit lock_decides(int port);
    int class_index;
    if (open_pick[port] < 0 || open_pick[port] < mode_from[port] - 1 || open_pick[port] > mode_from[port]) return 0;
    class_index = class_of(open_qid[port]);
    if (!model.paused[port][class_index]) return 0;
    for (int other = 0; other < 8; other++)
      if (other != class_index && model.class_active_count[port][other] != 0 && !model.paused[port][other]) begin
        mode_decisive[open_pick[port] == mode_from[port]]++;
        return 1;
      end
    return 0;
  endfunction

  // The model's state before its grant is the design's at the pick, as for the byte bound. A grant
  // of classes 0 to 6 is judged only when class 7's pause has been steady for 12 cycles, twice its
  // way from the pins to the command, and while the partition had word credit, so that the command
  // left without a FIFO backlog. Both are taken when the command is on the pins.
  function void check_override(int part, int qid, bit steady);
    int port = port_of(qid);
    int class_index = class_of(qid);
    if (class_index != 7 && model.class_active_count[port][7] != 0 && model.paused[port][7]) override_paused[port]++;
    if (!model.class7_waiting(port, 1)) return;
    if (model.locked_elsewhere(port)) begin
      override_behind_lock[port]++;
      return;
    end
    if (!steady) return;
    override_judged++;
    if (class_index != 7) begin
      override_misses++;
      if (override_misses <= 4)
        fail($sformatf("port %0d granted queue 0x%03x of class %0d while class 7 was waiting (%0d of its queues visible to the model)",
                       port, qid, class_index, model.class_active_count[port][7]));
      else fail_count++;
    end
  endfunction

  function void compare_bytes(int qid);
    longint gap = longint'(design_bytes[qid]) - longint'(model.served_bytes[qid]);
    longint bound = model.queue_quantum_bytes(qid) + 256;
    if (gap < 0) gap = -gap;
    if (gap > max_byte_gap) max_byte_gap = gap;
    if (gap - bound > max_byte_excess) max_byte_excess = gap - bound;
    if (gap > bound) begin
      byte_misses++;
      if (byte_misses <= 4)
        fail($sformatf("queue 0x%03x served %0d bytes, the model %0d (bound %0d)", qid, design_bytes[qid],
                       model.served_bytes[qid], bound));
      else fail_count++;
    end
  endfunction

  // FIRST BURST AFTER AN IDLE TIME
  // Armed while the port's bucket is full and the port has no cell. The bucket stays at its depth
  // until the first grant is charged, and from then on it gains only the rate, so the n-th command
  // from the first must satisfy n <= depth + rate x (cycles from the first command to the n-th, both
  // counted). The flag needs a whole token for every pick, so no rounding is allowed.
  function void watch_burst(int port);
    burst_on[port] = 1;
    burst_commands[port] = 0;
    burst_length[port] = 0;
    burst_closed[port] = 0;
    burst_excess[port] = -1000.0;
    burst_misses[port] = 0;
  endfunction

  function void end_burst(int port);
    burst_on[port] = 0;
  endfunction

  function real burst_bound(int port, longint last);
    return real'(shape_burst[port]) + real'(shape_rate[port]) / 65536.0 * real'(last - burst_start[port] + 1);
  endfunction

  function void judge_burst(int port);
    real bound;
    if (burst_commands[port] == 0) burst_start[port] = cycle;
    else if (cycle > burst_end[port] + BURST_GAP) burst_closed[port] = 1;
    burst_commands[port]++;
    if (!burst_closed[port]) begin
      burst_length[port] = burst_commands[port];
      burst_end[port] = cycle;
    end
    bound = burst_bound(port, cycle);
    if (real'(burst_commands[port]) - bound > burst_excess[port]) burst_excess[port] = real'(burst_commands[port]) - bound;
    if (real'(burst_commands[port]) > bound) begin
      burst_misses[port]++;
      if (burst_misses[port] == 1)
        fail($sformatf("port %0d sent %0d commands in the %0d cycles after an idle time, bound %.2f (rate %0d depth %0d)",
                       port, burst_commands[port], cycle - burst_start[port] + 1, bound, shape_rate[port],
                       shape_burst[port]));
      else fail_count++;
    end
  endfunction

  // PER CYCLE
  function void start_cycle();
    for (int port = 0; port < 16; port++)
      if (shape_rate[port] != 0) begin
        tokens[port] += shape_rate[port] / 65536.0;
        if (tokens[port] > shape_burst[port]) tokens[port] = shape_burst[port];
      end
    if (window_open) window_cycles++;
    for (int part = 0; part < 4; part++)
      if (core_ready && cycle > ready_cycle + 8 && qm.credit_count[part] < 4) credit_starved[part] = 1;
  endfunction

  // A port is eligible for a lane when the bench can tell that the lane pick must see it ready:
  // the core has been ready for 300 cycles and its partition never ran short of word credit (so
  // the FIFO path stays idle), the port was not commanded in the previous cycle, its egress credit
  // stayed at the ample mark for 16 cycles and its shaper is off. It must then be locked
  // mid-packet, whatever the pause of the locked class, or hold a cell that the judged pick sees
  // and no earlier pick took, in a class unpaused for 20 cycles. A node in debt does not make a
  // port ineligible, in packet mode as in cell mode, because the ideal scheduler passes over it
  // within the same grant.
  // Events take effect at fixed times, so a port is judged in every cycle. The cells of a head
  // event count from the first pick that sees it, and only a correction in the cycle before that
  // pick may hold the port back from it.
  function bit eligible(int port);
    int judged = cycle - PICK_TO_PINS;
    if (last_command_cycle[port] >= cycle - 1) return 0;
    while (correction_cycle[port].size() != 0 && correction_cycle[port][0] < judged - EVENT_TO_PICK)
      void'(correction_cycle[port].pop_front());
    if (correction_cycle[port].size() != 0 && correction_cycle[port][0] == judged - EVENT_TO_PICK) return 0;
    if (config_open[port] || judged <= config_closed[port]) return 0;
    if (egress.short_cycle[port] > cycle - 16) return 0;
    if (shape_rate[port] != 0 || cycle < shape_changed[port] + mode_settle) return 0;
    if (lock_qid[port] >= 0 && lock_enforced[port]) return 1;
    for (int class_index = 0; class_index < 8; class_index++)
      if (visible_cells(port, class_index) > 0 && !egress.pause[port * 8 + class_index] &&
          egress.pause_steady(port, class_index, 20))
        return 1;
    return 0;
  endfunction

  function int visible_cells(int port, int class_index);
    int cells = unclaimed[port][class_index];
    while (head_cycle[port].size() != 0 && head_cycle[port][0] < cycle - PICK_TO_PINS - EVENT_TO_PICK) begin
      void'(head_cycle[port].pop_front());
      void'(head_class[port].pop_front());
      void'(head_cells[port].pop_front());
    end
    foreach (head_cycle[port][index])
      if (head_cycle[port][index] > cycle - PICK_TO_PINS - EVENT_TO_PICK && head_class[port][index] == class_index)
        cells -= head_cells[port][index];
    return cells;
  endfunction

  function bit head_first_seen(int port);
    foreach (head_cycle[port][index])
      if (head_cycle[port][index] == cycle - PICK_TO_PINS - EVENT_TO_PICK) return 1;
    return 0;
  endfunction

  // A port picked in P-2 gives its read port to that S1 and, in the grant's S2 in P-1, to the load
  // of a head that left dqs_evt_in in P-2 or P-1. A load ahead of need for another group can start
  // only in P, the judged pick. Such a head is on the pins nine or eight cycles before the lanes.
  // The idle-lane rule still judges P, because the specification lists that wait as a limit of the
  // design (Grant loop, loads ahead of need), and these lanes are only counted apart.
  function bit after_head_load(int port);
    if (last_command_cycle[port] != cycle - 2) return 0;
    foreach (recent_heads[port][index])
      if (recent_heads[port][index] == cycle - PICK_TO_PINS - EVENT_TO_PICK - 1 ||
          recent_heads[port][index] == cycle - PICK_TO_PINS - EVENT_TO_PICK)
        return 1;
    return 0;
  endfunction

  function void check_lanes(int part, bit [1:0] valid, int first_port, int second_port);
    int count = valid[0] + valid[1];
    int left_over = 0;
    if (!idle_check_on || !core_ready || cycle < ready_cycle + 300) return;
    if (part == 0) idle_cycles++;
    if (credit_starved[part] || count == 2) return;
    idle_checks++;
    for (int port = part * 4; port < part * 4 + 4; port++) begin
      string cause = "";
      longint after_lock = cycle - lock_end_cycle[port];
      bit waits_after_lock;
      if ((valid[0] && port == first_port) || (valid[1] && port == second_port)) continue;
      if (!eligible(port)) continue;
      left_over++;
      waits_after_lock = lock_end_cycle[port] > ready_cycle && last_command_cycle[port] == lock_end_cycle[port] && after_lock >= 2;
      if (waits_after_lock) cause = $sformatf(", %0d picks after its locked packet's last cell", after_lock);
      else if (head_first_seen(port)) cause = ", at the first pick that sees a head event";
      if (after_head_load(port)) cause = {cause, ", in the cycle after a head's own load"};
      if (count + left_over <= 2) begin
        idle_lanes++;
        part_idle_lanes[part]++;
        if (after_head_load(port)) begin
          lost_after_head_load++;
          if (waits_after_lock) lost_after_head_load_lock++;
        end
        if (waits_after_lock) lost_after_lock++;
        else if (head_first_seen(port)) lost_after_head++;
        else lost_other++;
      end
      idle_misses++;
      if (idle_misses <= 4)
        fail($sformatf("partition %0d used %0d lanes while port %0d was eligible%s%s", part, count, port,
                       lock_qid[port] >= 0 ? $sformatf(", locked on queue 0x%03x", lock_qid[port]) : "", cause));
      else fail_count++;
    end
  endfunction

  function real idle_lanes_per_1000_cycles();
    return idle_cycles == 0 ? 0.0 : 1000.0 * real'(idle_lanes) / real'(idle_cycles);
  endfunction

  // MEASUREMENT WINDOW
  function void open_window();
    window_open = 1;
    window_cycles = 0;
    foreach (window_grants[port]) window_grants[port] = 0;
  endfunction

  function void close_window();
    window_open = 0;
  endfunction

  function real window_rate(int first_port, int last_port);
    longint unsigned total = 0;
    for (int port = first_port; port <= last_port; port++) total += window_grants[port];
    return window_cycles == 0 ? 0.0 : real'(total) / real'(window_cycles);
  endfunction

endclass
