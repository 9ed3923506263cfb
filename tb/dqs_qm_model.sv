// Queue manager: packet store, status events, command execution and word credit.
import dqs_tb_pkg::*;

class dqs_qm_model;

  // PACKETS
  int unsigned packet_cells [4096][$];
  int unsigned packet_last [4096][$];  // length of the last cell, 1 to 256
  bit          reported [4096];  // head packet reported and not yet commanded to its end
  bit          head_queued [4096];  // head event waiting to be sent
  int unsigned cells_sent [4096];  // cells of the head packet commanded
  longint unsigned cells_added;
  longint unsigned cells_commanded;

  // EVENT SCHEDULE
  int          pending_qid [16][$];
  longint      pending_at [16][$];
  bit          correction_valid [16];
  int unsigned correction_field [16];
  int unsigned turnaround_min;
  int unsigned turnaround_max;
  int unsigned lane_rotation;

  // LANES OF THE CURRENT CYCLE
  bit          event_valid [8];
  int          event_qid [8];
  bit          event_empty [8];
  bit          event_eop [8];
  int unsigned event_field [8];

  // VIEW FOR THE CHECKERS
  int          unclaimed [16][8];  // reported cells not yet commanded, per port and class
  longint      last_event_cycle [16];
  longint unsigned events_sent [16];

  // WORD CREDIT
  int unsigned buffer_words;
  int          held_words [4];
  int          uncredited [4];
  int          credit_count [4];  // credit returned less words seen
  int unsigned credit_percent;
  int unsigned execute_percent;
  longint unsigned words_seen [4];

  function new();
    for (int qid = 0; qid < 4096; qid++) begin
      reported[qid] = 0;
      head_queued[qid] = 0;
      cells_sent[qid] = 0;
    end
    for (int port = 0; port < 16; port++) begin
      correction_valid[port] = 0;
      correction_field[port] = 0;
      last_event_cycle[port] = -1000;
      events_sent[port] = 0;
      for (int class_index = 0; class_index < 8; class_index++) unclaimed[port][class_index] = 0;
    end
    for (int lane = 0; lane < 8; lane++) begin
      event_valid[lane] = 0;
      event_qid[lane] = 0;
      event_empty[lane] = 0;
      event_eop[lane] = 0;
      event_field[lane] = 0;
    end
    for (int part = 0; part < 4; part++) begin
      held_words[part] = 0;
      uncredited[part] = 0;
      credit_count[part] = 0;
      words_seen[part] = 0;
    end
    cells_added = 0;
    cells_commanded = 0;
    lane_rotation = 0;
    turnaround_min = 0;
    turnaround_max = 0;
    buffer_words = 64;
    credit_percent = 100;
    execute_percent = 100;
  endfunction

  // STIMULUS
  function void add_packet(int qid, int unsigned bytes);
    int unsigned cells = (bytes + 255) / 256;
    packet_cells[qid].push_back(cells);
    packet_last[qid].push_back(bytes - 256 * (cells - 1));
    cells_added += cells;
    if (!reported[qid] && !head_queued[qid]) schedule_head(qid, 0);
  endfunction

  function int unsigned packets_held(int qid);
    return packet_cells[qid].size();
  endfunction

  function longint unsigned cells_left();
    return cells_added - cells_commanded;
  endfunction

  function void schedule_head(int qid, int unsigned delay);
    pending_qid[port_of(qid)].push_back(qid);
    pending_at[port_of(qid)].push_back(cycle + delay);
    head_queued[qid] = 1;
  endfunction

  function int unsigned turnaround();
    return turnaround_min + random_below(turnaround_max - turnaround_min + 1);
  endfunction

  // COMMAND ACCEPTED ON THE PINS
  // Returns the cell's index within its packet, or -1 for a command that matches no visible cell.
  function int accept(int qid, int unsigned length, bit eop, output int unsigned cells, output int unsigned true_length);
    int port = port_of(qid);
    int unsigned expected_length;
    bit expected_eop;
    int index;
    cells = 0;
    true_length = 0;
    if (!reported[qid] || packet_cells[qid].size() == 0) begin
      fail($sformatf("command for queue 0x%03x, which has no visible cell", qid));
      return -1;
    end
    cells = packet_cells[qid][0];
    index = cells_sent[qid];
    expected_length = cells == 1 ? packet_last[qid][0] % 256 : 0;
    expected_eop = index == cells - 1;
    true_length = expected_eop ? packet_last[qid][0] : 256;
    if (length != expected_length || eop != expected_eop)
      fail($sformatf("command for queue 0x%03x cell %0d of %0d: length %0d eop %0d, expected %0d eop %0d",
                     qid, index, cells, length, eop, expected_length, expected_eop));
    cells_sent[qid]++;
    cells_commanded++;
    unclaimed[port][class_of(qid)]--;
    if (cells_sent[qid] == cells) begin
      void'(packet_cells[qid].pop_front());
      void'(packet_last[qid].pop_front());
      reported[qid] = 0;
      cells_sent[qid] = 0;
      if (cells > 1) begin
        if (correction_valid[port]) fail($sformatf("two packet ends on port %0d in one cycle", port));
        correction_valid[port] = 1;
        correction_field[port] = true_length % 256;
      end
      if (packet_cells[qid].size() != 0) begin
        int unsigned delay = turnaround();
        schedule_head(qid, cells > 1 && delay == 0 ? 1 : delay);
      end
    end
    return index;
  endfunction

  function void accept_word(int part);
    words_seen[part]++;
    held_words[part]++;
    credit_count[part]--;
    if (credit_count[part] < 0) fail($sformatf("partition %0d sent a word without word credit", part));
  endfunction

  // STATUS EVENTS OF THIS CYCLE
  function void make_events(bit ready);
    bit port_used [16];
    int lane_count = 0;
    int order [8];
    int lane;
    foreach (event_valid[index]) event_valid[index] = 0;
    if (!ready) begin
      foreach (correction_valid[port]) correction_valid[port] = 0;
      return;
    end
    foreach (order[index]) order[index] = (index + lane_rotation) % 8;
    lane_rotation = random_below(8);
    for (int port = 0; port < 16; port++) begin
      if (!correction_valid[port]) continue;
      lane = order[lane_count++];
      event_valid[lane] = 1;
      event_qid[lane] = port << 8;
      event_empty[lane] = 1;
      event_eop[lane] = 1;
      event_field[lane] = correction_field[port];
      correction_valid[port] = 0;
      port_used[port] = 1;
    end
    for (int step = 0; step < 16 && lane_count < 8; step++) begin
      int port = (lane_rotation * 2 + step) % 16;
      if (port_used[port]) continue;
      foreach (pending_qid[port][entry]) begin
        if (pending_at[port][entry] <= cycle) begin
          int qid = pending_qid[port][entry];
          int unsigned cells = packet_cells[qid][0];
          pending_qid[port].delete(entry);
          pending_at[port].delete(entry);
          head_queued[qid] = 0;
          reported[qid] = 1;
          cells_sent[qid] = 0;
          unclaimed[port][class_of(qid)] += cells;
          lane = order[lane_count++];
          event_valid[lane] = 1;
          event_qid[lane] = qid;
          event_empty[lane] = 0;
          event_eop[lane] = cells == 1;
          event_field[lane] = cells == 1 ? packet_last[qid][0] % 256 : cells - 1;
          port_used[port] = 1;
          break;
        end
      end
    end
    for (int port = 0; port < 16; port++)
      if (port_used[port]) begin
        last_event_cycle[port] = cycle;
        events_sent[port]++;
      end
  endfunction

  // WORD EXECUTION AND CREDIT RETURN
  function bit [3:0] step_credit(bit ready);
    bit [3:0] credit = 0;
    for (int part = 0; part < 4; part++) begin
      while (held_words[part] > 0 && random_below(100) < execute_percent) begin
        held_words[part]--;
        uncredited[part]++;
        if (execute_percent < 100) break;
      end
      if (ready && uncredited[part] > 0 && random_below(100) < credit_percent) begin
        credit[part] = 1;
        uncredited[part]--;
        credit_count[part]++;
      end
    end
    return credit;
  endfunction

  // CORE RESTART
  // Commands accepted before the reset count as executed, and a packet cut short is reported
  // again from its first missing cell on.
  function void restart();
    foreach (pending_qid[port]) begin
      pending_qid[port].delete();
      pending_at[port].delete();
      correction_valid[port] = 0;
    end
    foreach (unclaimed[port, class_index]) unclaimed[port][class_index] = 0;
    for (int part = 0; part < 4; part++) begin
      held_words[part] = 0;
      uncredited[part] = buffer_words;
      credit_count[part] = 0;
    end
    for (int qid = 0; qid < 4096; qid++) begin
      reported[qid] = 0;
      head_queued[qid] = 0;
      if (cells_sent[qid] != 0) begin
        packet_cells[qid][0] -= cells_sent[qid];
        cells_sent[qid] = 0;
      end
    end
    for (int qid = 0; qid < 4096; qid++)
      if (packet_cells[qid].size() != 0) schedule_head(qid, 0);
  endfunction

endclass
