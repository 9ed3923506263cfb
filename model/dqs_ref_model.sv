// Ideal single DRR scheduler of the 16 ports, one cell per grant and no pipeline.
class dqs_ref_model;

  // CONFIGURATION
  int unsigned queue_table [4][16];  // 64-byte units, per partition and profile
  int unsigned class_quantum [16][8];
  int unsigned group_quantum [16][8];
  bit          packet_mode [16];
  bit          paused [16][8];
  int unsigned profile [4096];
  bit          class7_override;  // the ECO's rule, kept over a core reset

  // QUEUE NODES
  int          queue_deficit [4096];
  bit          queue_owed [4096];
  bit          queue_spent [4096];
  int unsigned head_cells [4096][$];  // visible packets in order, cells each
  int unsigned head_length [4096][$];  // length of a one-cell packet
  int unsigned cells_done [4096];  // cells of the first visible packet granted

  // GROUP NODES, CLASS NODES AND PORTS
  int          group_deficit [16][8][4];
  bit          group_owed [16][8][4];
  bit          group_spent [16][8][4];
  int unsigned queue_pointer [16][8][4];
  int unsigned group_active_count [16][8][4];
  int          class_deficit [16][8];
  bit          class_owed [16][8];
  bit          class_spent [16][8];
  int unsigned group_pointer [16][8];
  int unsigned class_active_count [16][8];
  int unsigned class_pointer [16];
  int          locked_queue [16];

  // RESULTS
  longint unsigned served_bytes [4096];
  int unsigned     pause_overrides;  // grants made from a paused class for want of another
  int unsigned     debt_slots;  // choices refused for debt
  int unsigned     override_grants [16];
  int unsigned     override_interruptions [16];  // override grants while the class at the pointer held part of its quantum
  int unsigned     drr_resumptions [16];  // DRR grants right after a class-7 grant
  int              last_class [16];

  function new();
    class7_override = 0;
    reset();
  endfunction

  function void reset();
    foreach (queue_table[part, index]) queue_table[part][index] = 16;
    foreach (class_quantum[port, class_index]) begin
      class_quantum[port][class_index] = 16;
      group_quantum[port][class_index] = 16;
      paused[port][class_index] = 0;
    end
    for (int qid = 0; qid < 4096; qid++) begin
      profile[qid] = 0;
      queue_deficit[qid] = 0;
      queue_owed[qid] = 0;
      queue_spent[qid] = 0;
      head_cells[qid].delete();
      head_length[qid].delete();
      cells_done[qid] = 0;
      served_bytes[qid] = 0;
    end
    foreach (group_deficit[port, class_index, group]) begin
      group_deficit[port][class_index][group] = 0;
      group_owed[port][class_index][group] = 0;
      group_spent[port][class_index][group] = 0;
      queue_pointer[port][class_index][group] = 0;
      group_active_count[port][class_index][group] = 0;
    end
    foreach (class_deficit[port, class_index]) begin
      class_deficit[port][class_index] = 0;
      class_owed[port][class_index] = 0;
      class_spent[port][class_index] = 0;
      group_pointer[port][class_index] = 0;
      class_active_count[port][class_index] = 0;
    end
    for (int port = 0; port < 16; port++) begin
      packet_mode[port] = 0;
      class_pointer[port] = 0;
      locked_queue[port] = -1;
      override_grants[port] = 0;
      override_interruptions[port] = 0;
      drr_resumptions[port] = 0;
      last_class[port] = -1;
    end
    pause_overrides = 0;
    debt_slots = 0;
  endfunction

  // QUANTA IN BYTES
  static function int bytes_of(int unsigned units);
    return (units < 16 ? 16 : units) * 64;
  endfunction

  function int queue_quantum_bytes(int qid);
    return bytes_of(queue_table[qid >> 10][profile[qid]]);
  endfunction

  // STATUS EVENTS
  function void status_event(int qid, bit empty, bit eop, int unsigned field);
    int port = qid >> 8;
    int class_index = (qid >> 5) & 7;
    int group = (qid >> 3) & 3;
    if (empty) begin
      if (eop) begin
        int credit = 256 - (field == 0 ? 256 : field);
        queue_deficit[qid] += credit;
        group_deficit[port][class_index][group] += credit;
        if (!class_level_skipped(class_index)) class_deficit[port][class_index] += credit;
      end
      return;
    end
    if (head_cells[qid].size() == 0) begin
      group_active_count[port][class_index][group]++;
      class_active_count[port][class_index]++;
    end
    head_cells[qid].push_back(eop ? 1 : field + 1);
    head_length[qid].push_back(eop ? (field == 0 ? 256 : field) : 256);
  endfunction

  // ELIGIBILITY
  function bit class_eligible(int port, int class_index, bit obey_pause);
    return class_active_count[port][class_index] != 0 && !class_spent[port][class_index] &&
           !(obey_pause && paused[port][class_index]) && !class_level_skipped(class_index);
  endfunction

  // CLASS-7 OVERRIDE
  // Class 7 takes no part in the class-level DRR and is never charged there.
  function bit class_level_skipped(int class_index);
    return class7_override && class_index == 7;
  endfunction

  function bit class7_waiting(int port, bit obey_pause);
    return class7_override && class_active_count[port][7] != 0 && !(obey_pause && paused[port][7]);
  endfunction

  function bit locked_elsewhere(int port);
    return locked_queue[port] >= 0 && ((locked_queue[port] >> 5) & 7) != 7;
  endfunction

  function int choose_class(int port, bit obey_pause);
    if (class7_waiting(port, obey_pause)) return 7;
    return pick_class(port, obey_pause);
  endfunction

  function bit group_eligible(int port, int class_index, int group);
    return group_active_count[port][class_index][group] != 0 && !group_spent[port][class_index][group];
  endfunction

  function bit queue_eligible(int qid);
    return head_cells[qid].size() != 0 && !queue_spent[qid];
  endfunction

  // ROUND ROBIN PICKS
  function int pick_class(int port, bit obey_pause);
    int choice = -1;
    bit any_active = 0;
    for (int step = 0; step < 8 && choice < 0; step++) begin
      int class_index = (class_pointer[port] + step) % 8;
      if (class_eligible(port, class_index, obey_pause)) choice = class_index;
    end
    if (choice >= 0) return choice;
    for (int class_index = 0; class_index < 8; class_index++)
      if (class_active_count[port][class_index] != 0 && !(obey_pause && paused[port][class_index]) &&
          !class_level_skipped(class_index))
        any_active = 1;
    if (!any_active) return -1;

    // new round
    for (int class_index = 0; class_index < 8; class_index++) class_spent[port][class_index] = 0;
    for (int step = 0; step < 8 && choice < 0; step++) begin
      int class_index = (class_pointer[port] + step) % 8;
      if (class_eligible(port, class_index, obey_pause)) choice = class_index;
    end
    return choice;
  endfunction

  function int pick_group(int port, int class_index);
    int choice = -1;
    for (int step = 0; step < 4 && choice < 0; step++) begin
      int group = (group_pointer[port][class_index] + step) % 4;
      if (group_eligible(port, class_index, group)) choice = group;
    end
    if (choice >= 0) return choice;

    // new round
    for (int group = 0; group < 4; group++) group_spent[port][class_index][group] = 0;
    for (int step = 0; step < 4 && choice < 0; step++) begin
      int group = (group_pointer[port][class_index] + step) % 4;
      if (group_eligible(port, class_index, group)) choice = group;
    end
    return choice;
  endfunction

  function int pick_queue(int port, int class_index, int group);
    int base = (port << 8) | (class_index << 5) | (group << 3);
    int choice = -1;
    for (int step = 0; step < 8 && choice < 0; step++) begin
      int index = (queue_pointer[port][class_index][group] + step) % 8;
      if (queue_eligible(base | index)) choice = base | index;
    end
    if (choice >= 0) return choice;

    // new round
    for (int index = 0; index < 8; index++) queue_spent[base | index] = 0;
    for (int step = 0; step < 8 && choice < 0; step++) begin
      int index = (queue_pointer[port][class_index][group] + step) % 8;
      if (queue_eligible(base | index)) choice = base | index;
    end
    return choice;
  endfunction

  // QUANTUM OF ONE LEVEL
  // Adds the quantum of an owed node, and returns 1 when the node is still in debt after it. Such a
  // node keeps the quantum, stays spent and owed, and is not granted.
  static function bit add_quantum(inout int deficit, inout bit owed, inout bit spent, input int quantum);
    if (!owed) return 0;
    deficit += quantum;
    owed = 0;
    if (deficit > 0) return 0;
    owed = 1;
    spent = 1;
    return 1;
  endfunction

  // CHARGE OF ONE LEVEL
  static function void charge(inout int deficit, inout bit owed, inout bit spent, input int length);
    deficit -= length;
    if (deficit <= 0) begin
      owed = 1;
      spent = 1;
    end
  endfunction

  // ONE GRANT ON A PORT
  // Returns the queue id, or -1 when no cell of the port is visible to the model. A choice that
  // is still in debt after its quantum costs the design a slot, and the model simply chooses again.
  function int grant(int port, output int length, output bit eop);
    int qid, class_index, group, index;
    bit last, locked, debt, skip_class;
    length = 0;
    eop = 0;

    // choice
    for (int attempt = 0; attempt < 4096; attempt++) begin
      locked = locked_queue[port] >= 0;
      if (locked) begin
        qid = locked_queue[port];
        class_index = (qid >> 5) & 7;
        group = (qid >> 3) & 3;
        break;
      end
      class_index = choose_class(port, 1);
      if (class_index < 0) begin
        class_index = choose_class(port, 0);
        if (class_index < 0) return -1;
        pause_overrides++;
      end
      group = pick_group(port, class_index);
      qid = pick_queue(port, class_index, group);
      debt = add_quantum(queue_deficit[qid], queue_owed[qid], queue_spent[qid], queue_quantum_bytes(qid));
      debt |= add_quantum(group_deficit[port][class_index][group], group_owed[port][class_index][group],
                          group_spent[port][class_index][group], bytes_of(group_quantum[port][class_index]));
      if (!class_level_skipped(class_index))
        debt |= add_quantum(class_deficit[port][class_index], class_owed[port][class_index],
                            class_spent[port][class_index], bytes_of(class_quantum[port][class_index]));
      if (!debt) break;
      debt_slots++;
    end
    index = qid & 7;
    skip_class = class_level_skipped(class_index);
    if (skip_class && !locked) begin
      int pointed = class_pointer[port];
      override_grants[port]++;
      if (class_eligible(port, pointed, 1) && !class_owed[port][pointed] && class_deficit[port][pointed] > 0)
        override_interruptions[port]++;
    end
    if (!skip_class && last_class[port] == 7) drr_resumptions[port]++;
    last_class[port] = class_index;

    // cell and packet
    if (head_cells[qid][0] == 1) begin
      length = head_length[qid][0];
      last = 1;
    end else begin
      length = 256;
      cells_done[qid]++;
      last = cells_done[qid] == head_cells[qid][0];
    end
    eop = last;
    if (last) begin
      void'(head_cells[qid].pop_front());
      void'(head_length[qid].pop_front());
      cells_done[qid] = 0;
      if (head_cells[qid].size() == 0) begin
        group_active_count[port][class_index][group]--;
        class_active_count[port][class_index]--;
      end
      locked_queue[port] = -1;
    end else if (packet_mode[port]) begin
      locked_queue[port] = qid;
    end
    served_bytes[qid] += length;

    // charges, with no quantum inside a locked packet
    charge(queue_deficit[qid], queue_owed[qid], queue_spent[qid], length);
    charge(group_deficit[port][class_index][group], group_owed[port][class_index][group],
           group_spent[port][class_index][group], length);
    if (!skip_class)
      charge(class_deficit[port][class_index], class_owed[port][class_index], class_spent[port][class_index], length);

    // pointers
    queue_pointer[port][class_index][group] = queue_eligible(qid) ? index : (index + 1) % 8;
    group_pointer[port][class_index] = group_eligible(port, class_index, group) ? group : (group + 1) % 4;
    if (!skip_class) class_pointer[port] = class_eligible(port, class_index, 1) ? class_index : (class_index + 1) % 8;
    return qid;
  endfunction

  function bit port_has_cell(int port);
    for (int class_index = 0; class_index < 8; class_index++)
      if (class_active_count[port][class_index] != 0) return 1;
    return 0;
  endfunction

endclass
