// Queue manager: packet store, command buffer, status events and word credit.
import dqs_tb_pkg::*;

class dqs_qm_model;

  // PACKETS
  int unsigned packet_cells [4096][$];
  int unsigned packet_last [4096][$];  // length of the last cell, 1 to 256
  bit          reported [4096];  // head packet reported and not yet commanded to its end
  bit          head_queued [4096];  // head event waiting to be sent
  int unsigned cells_sent [4096];  // cells of the head packet executed
  longint unsigned cells_added;
  longint unsigned cells_commanded;

  // COMMAND BUFFER, one entry per command and the word it closes
  int          buffer_qid [4][$];
  int unsigned buffer_length [4][$];
  bit          buffer_eop [4][$];
  bit          buffer_word_end [4][$];

  // EVENT SCHEDULE
  int          pending_qid [16][$];
  longint      pending_at [16][$];
  bit          correction_valid [16];
  int          correction_qid [16];
  int unsigned correction_field [16];
  int unsigned turnaround_min;
  int unsigned turnaround_max;
  int unsigned lane_rotation;
  longint      last_event_cycle [16];  // also set when a correction is reserved
  longint unsigned events_sent [16];
  int          event_parity [16];  // head events only in cycles of this parity, -1 for any

  // LANES OF THE CURRENT CYCLE
  bit          event_valid [8];
  int          event_qid [8];
  bit          event_empty [8];
  bit          event_eop [8];
  int unsigned event_field [8];

  // WORD CREDIT
  int unsigned buffer_words;
  int          held_words [4];
  int          uncredited [4];
  int          credit_count [4];  // credit returned less words seen
  int unsigned credit_percent;
  int unsigned execute_percent;
  longint unsigned words_seen [4];
  longint unsigned execution_stalls;

  function new();
    for (int qid = 0; qid < 4096; qid++) begin
      reported[qid] = 0;
      head_queued[qid] = 0;
      cells_sent[qid] = 0;
    end
    for (int port = 0; port < 16; port++) begin
      correction_valid[port] = 0;
      correction_qid[port] = 0;
      correction_field[port] = 0;
      last_event_cycle[port] = -1000;
      events_sent[port] = 0;
      event_parity[port] = -1;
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
    execution_stalls = 0;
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

  // ARRIVAL OF A WORD ON THE PINS
  function void arrive(int part, int qid, int unsigned length, bit eop, bit word_end);
    buffer_qid[part].push_back(qid);
    buffer_length[part].push_back(length);
    buffer_eop[part].push_back(eop);
    buffer_word_end[part].push_back(word_end);
    if (word_end) begin
      words_seen[part]++;
      held_words[part]++;
      credit_count[part]--;
      if (credit_count[part] < 0) fail($sformatf("partition %0d sent a word without word credit", part));
    end
  endfunction

  // a command whose execution ends a multi-cell packet and so needs a correction now
  function bit needs_correction(int qid);
    return reported[qid] && packet_cells[qid].size() != 0 && packet_cells[qid][0] > 1 &&
           cells_sent[qid] == packet_cells[qid][0] - 1;
  endfunction

  // EXECUTION OF ONE COMMAND
  function void accept(int qid, int unsigned length, bit eop);
    int port = port_of(qid);
    int unsigned cells, expected_length, true_length;
    bit expected_eop;
    int index;
    cells_commanded++;
    if (!reported[qid] || packet_cells[qid].size() == 0) begin
      fail($sformatf("command for queue 0x%03x, which has no visible cell", qid));
      return;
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
    if (cells_sent[qid] == cells) begin
      void'(packet_cells[qid].pop_front());
      void'(packet_last[qid].pop_front());
      reported[qid] = 0;
      cells_sent[qid] = 0;
      if (cells > 1) begin
        correction_valid[port] = 1;
        correction_qid[port] = qid;
        correction_field[port] = true_length % 256;
        last_event_cycle[port] = cycle;
      end
      if (packet_cells[qid].size() != 0) begin
        int unsigned delay = turnaround();
        schedule_head(qid, cells > 1 && delay == 0 ? 1 : delay);
      end
    end
  endfunction

  // Words are executed in order. A word waits while one of its packet ends would need a
  // correction on a port that had an event in the previous cycle or has one in this cycle.
  function void execute(bit ready);
    for (int part = 0; part < 4; part++) begin
      int unsigned executed = 0;
      while (held_words[part] > 0 && executed < 2 && random_below(100) < execute_percent) begin
        int entries = 0;
        bit blocked = 0;
        bit port_claimed [16];
        do entries++; while (!buffer_word_end[part][entries - 1]);
        for (int entry = 0; entry < entries; entry++) begin
          int qid = buffer_qid[part][entry];
          int port = port_of(qid);
          if (ready && needs_correction(qid) &&
              (last_event_cycle[port] >= cycle - 1 || port_claimed[port]))
            blocked = 1;
          port_claimed[port] = 1;
        end
        if (blocked) begin
          execution_stalls++;
          break;
        end
        repeat (entries) begin
          accept(buffer_qid[part].pop_front(), buffer_length[part].pop_front(), buffer_eop[part].pop_front());
          void'(buffer_word_end[part].pop_front());
        end
        held_words[part]--;
        uncredited[part]++;
        executed++;
        if (execute_percent < 100) break;
      end
    end
  endfunction

  // STATUS EVENTS OF THIS CYCLE
  // Corrections go out in the cycle of their command, head events on ports without an event in
  // the previous cycle.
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
      event_qid[lane] = correction_qid[port];
      event_empty[lane] = 1;
      event_eop[lane] = 1;
      event_field[lane] = correction_field[port];
      correction_valid[port] = 0;
      port_used[port] = 1;
    end
    for (int step = 0; step < 16 && lane_count < 8; step++) begin
      int port = (lane_rotation * 2 + step) % 16;
      if (port_used[port] || last_event_cycle[port] >= cycle - 1) continue;
      if (event_parity[port] >= 0 && cycle % 2 != event_parity[port]) continue;
      foreach (pending_qid[port][entry]) begin
        if (pending_at[port][entry] <= cycle) begin
          int qid = pending_qid[port][entry];
          int unsigned cells = packet_cells[qid][0];
          pending_qid[port].delete(entry);
          pending_at[port].delete(entry);
          head_queued[qid] = 0;
          reported[qid] = 1;
          cells_sent[qid] = 0;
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

  // CREDIT RETURN
  function bit [3:0] step_credit(bit ready);
    bit [3:0] credit = 0;
    for (int part = 0; part < 4; part++)
      if (ready && uncredited[part] > 0 && random_below(100) < credit_percent) begin
        credit[part] = 1;
        uncredited[part]--;
        credit_count[part]++;
      end
    return credit;
  endfunction

  // CORE RESTART
  // Commands accepted before the reset are executed first, and a packet cut short is reported
  // again from its first missing cell on.
  function void restart();
    for (int part = 0; part < 4; part++) begin
      while (buffer_qid[part].size() != 0) begin
        accept(buffer_qid[part].pop_front(), buffer_length[part].pop_front(), buffer_eop[part].pop_front());
        void'(buffer_word_end[part].pop_front());
      end
      held_words[part] = 0;
      uncredited[part] = buffer_words;
      credit_count[part] = 0;
    end
    foreach (pending_qid[port]) begin
      pending_qid[port].delete();
      pending_at[port].delete();
      correction_valid[port] = 0;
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
