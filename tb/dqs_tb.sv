// Self-checking testbench of dqs_top with queue-manager, egress and AXI4-Lite models.
module dqs_tb;
  import dqs_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] SHAPE_RATE = 12'h100;
  localparam logic [11:0] SHAPE_BURST = 12'h104;
  localparam logic [11:0] EG_CREDIT = 12'h200;
  localparam logic [11:0] DQ_CREDIT = 12'h240;
  localparam logic [11:0] WINDOW = 12'h800;
  localparam logic [11:0] QTABLE = 12'h000;
  localparam logic [11:0] CLASS_Q = 12'h040;
  localparam logic [11:0] GROUP_Q = 12'h0c0;
  localparam logic [11:0] PORT_MODE = 12'h140;
  localparam logic [11:0] NODE_READ = 12'h150;
  localparam logic [11:0] NODE_DATA_LO = 12'h154;
  localparam logic [11:0] NODE_DATA_HI = 12'h158;
  localparam logic [11:0] NODE_STATUS = 12'h15c;
  localparam logic [11:0] PROFILE_SET = 12'h160;
  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int DROPPED = 4;
  localparam int TIMEOUT = 5;
  localparam logic [31:0] ID_VALUE = 32'h4451_5301;

  // CLOCKS AND RESETS
  real  period_ns = 1.176;
  logic clk = 0;
  logic aclk = 0;
  logic rst_n = 0;
  logic arst_n = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  // DESIGN
  logic         scan_en = 0;
  logic [35:0]  scan_in = 0;
  logic [35:0]  scan_out;
  logic [7:0]   qs_valid = 0;
  logic [95:0]  qs_qid = 0;
  logic [7:0]   qs_empty = 0;
  logic [7:0]   qs_eop = 0;
  logic [63:0]  qs_field = 0;
  logic         qs_ready;
  logic [7:0]   dq_valid;
  logic [95:0]  dq_qid;
  logic [63:0]  dq_len;
  logic [7:0]   dq_eop;
  logic [3:0]   dq_credit = 0;
  logic [15:0]  eg_credit = 0;
  logic [127:0] eg_pause = 0;
  logic         eg_ready;
  logic         axi_awvalid, axi_awready, axi_wvalid, axi_wready, axi_bvalid, axi_bready;
  logic         axi_arvalid, axi_arready, axi_rvalid, axi_rready;
  logic [11:0]  axi_awaddr, axi_araddr;
  logic [2:0]   axi_awprot, axi_arprot;
  logic [31:0]  axi_wdata, axi_rdata;
  logic [3:0]   axi_wstrb;
  logic [1:0]   axi_bresp, axi_rresp;

  dqs_top dut (
    .clk         (clk),
    .aclk        (aclk),
    .rst_n       (rst_n),
    .arst_n      (arst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .qs_valid    (qs_valid),
    .qs_qid      (qs_qid),
    .qs_empty    (qs_empty),
    .qs_eop      (qs_eop),
    .qs_field    (qs_field),
    .qs_ready    (qs_ready),
    .dq_valid    (dq_valid),
    .dq_qid      (dq_qid),
    .dq_len      (dq_len),
    .dq_eop      (dq_eop),
    .dq_credit   (dq_credit),
    .eg_credit   (eg_credit),
    .eg_pause    (eg_pause),
    .eg_ready    (eg_ready),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awprot  (axi_awprot),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arprot  (axi_arprot),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp)
  );

  dqs_axi_master u_axi (
    .clk     (clk),
    .aclk    (aclk),
    .arst_n  (arst_n),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awaddr  (axi_awaddr),
    .awprot  (axi_awprot),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .arprot  (axi_arprot),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp)
  );

  // MODELS
  dqs_qm_model     qm = new();
  dqs_egress_model egress = new();
  dqs_ref_model    model = new();
  dqs_checker      checks = new(qm, egress, model);

  bit [127:0]      pause_level = 0;
  bit [15:0]       pause_in_turn = 0;  // ports whose classes 0 and 1 take turns unpaused
  bit              events_on = 1;
  bit              output_check_on = 0;  // outputs are judged once the first reset has acted
  longint          reset_fall_cycle = -1;
  longint          reset_rise_cycle = -1;
  longint          ready_rise_cycle = -1;
  realtime         ready_time = 0;
  bit              first_ready_event = 0;
  longint unsigned max_cycles = 60000;
  longint unsigned trace_from = 0;  // cycles whose events and commands are printed
  longint unsigned trace_to = 0;
  longint unsigned model_event_cycle [4][$];  // per partition
  bit [21:0]       model_event [4][$];
  // The model's grant for a command belongs to its pick cycle, which the FIFO follower takes from
  // the pins. It sees the events of the pins up to EVENT_LAG cycles before the pick and the pause
  // of the pins PAUSE_LAG cycles before it, behind the top's pause register and the partition's copy.
  localparam int unsigned EVENT_LAG = 4;
  localparam int unsigned PAUSE_LAG = 2;

  // PORT_MODE writes as the pins show them. A write counts for the picks from MODE_LEAD cycles
  // before the first cycle of its OKAY response on axi_bvalid. The command of the first such pick
  // can be on the pins in the cycle before that response, so the model grants every word one cycle
  // after the pins show it.
  localparam int unsigned MODE_LEAD = 5;
  logic [11:0]     seen_write_address = 0;
  logic [3:0]      seen_write_data = 0;
  bit              bvalid_before = 0;
  longint          mode_cycle [4][$];  // per partition, the first pick of each write
  bit [3:0]        mode_value [4][$];

  function automatic void watch_mode_writes();
    if (!aclk) begin
      if (axi_awvalid && axi_awready) seen_write_address = axi_awaddr;
      if (axi_wvalid && axi_wready) seen_write_data = axi_wdata[3:0];
    end
    if (axi_bvalid && !bvalid_before && axi_bresp == OKAY && seen_write_address[11] &&
        seen_write_address[8:2] == PORT_MODE[8:2]) begin
      int part = int'(seen_write_address[10:9]);
      mode_cycle[part].push_back(cycle - MODE_LEAD);
      mode_value[part].push_back(seen_write_data);
    end
    bvalid_before = axi_bvalid;
  endfunction

  function automatic void apply_modes(int part, longint pick);
    while (mode_cycle[part].size() != 0 && mode_cycle[part][0] <= pick) begin
      bit [3:0] modes = mode_value[part].pop_front();
      longint first = mode_cycle[part].pop_front();
      for (int k = 0; k < 4; k++) begin
        if (model.packet_mode[part * 4 + k] != modes[k]) checks.mode_from[part * 4 + k] = first;
        model.packet_mode[part * 4 + k] = modes[k];
      end
    end
  endfunction

  dqs_fifo_follower fifo = new();
  longint          word_pick [4] = '{-1, -1, -1, -1};  // pick cycle of the word on the pins in the last cycle
  bit [127:0]      word_pause [4];

  // The model's view at the pick, then its grants.
  function automatic void grant_last_word(int part);
    if (word_pick[part] >= 0) begin
      apply_events(part, word_pick[part] - EVENT_LAG);
      apply_modes(part, word_pick[part]);
      for (int port = part * 4; port < part * 4 + 4; port++)
        for (int class_index = 0; class_index < 8; class_index++)
          model.paused[port][class_index] = word_pause[part][port * 8 + class_index];
    end
    checks.grant_word(part, word_pick[part]);
    word_pick[part] = -1;
  endfunction

  function automatic void apply_events(int part, longint last_cycle);
    while (model_event[part].size() != 0 && longint'(model_event_cycle[part][0]) <= last_cycle) begin
      bit [21:0] entry;
      entry = model_event[part].pop_front();
      void'(model_event_cycle[part].pop_front());
      if (!entry[21]) checks.count_lock_head(entry[11:0]);
      model.status_event(entry[11:0], entry[21], entry[20], entry[19:12]);
    end
  endfunction

  // CYCLE STEP
  // Outputs are read and inputs driven at the falling edge of clk, so a command read here can be
  // answered by a status event in the same cycle.
  always @(negedge clk) begin
    bit ready;
    cycle++;
    ready = qs_ready && output_check_on;

    // outputs and ready
    if (output_check_on && $isunknown({qs_ready, eg_ready, dq_valid, dq_qid, dq_len, dq_eop, scan_out,
                                       axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid}))
      fail("an output is unknown after reset");
    if (output_check_on && eg_ready !== qs_ready) fail("eg_ready differs from qs_ready");

    // model grants for the last cycle's words
    // The responses are taken before a fall of qs_ready clears the writes, because a write answered
    // in the first cycle with qs_ready low is answered OKAY and counts for the words before the reset.
    watch_mode_writes();
    for (int part = 0; part < 4; part++) grant_last_word(part);

    if (!ready && checks.core_ready) begin
      checks.ready_fell();
      fifo.ready_fell();
      foreach (model_event[part]) begin
        model_event[part].delete();
        model_event_cycle[part].delete();
        mode_cycle[part].delete();
        mode_value[part].delete();
      end
    end
    if (ready && !checks.core_ready) begin
      ready_rise_cycle = cycle;
      ready_time = $realtime;
      qm.restart();
      egress.restart();
      checks.ready_rose();
      fifo.ready_rose();
    end
    checks.start_cycle();

    if (cycle >= trace_from && cycle < trace_to) begin
      for (int lane = 0; lane < 8; lane++)
        if (dq_valid[lane])
          $display("%0d command lane %0d queue 0x%03x length %0d eop %0d", cycle, lane, dq_qid[lane * 12 +: 12],
                   dq_len[lane * 8 +: 8], dq_eop[lane]);
    end

    // commands, lane 2j before lane 2j+1
    for (int part = 0; part < 4; part++) begin
      bit [1:0] valid;
      int       port_of_lane [2];
      for (int half = 0; half < 2; half++) begin
        int lane;
        lane = part * 2 + half;
        valid[half] = dq_valid[lane] && output_check_on;
        port_of_lane[half] = int'(dq_qid[lane * 12 +: 12]) >> 8;
      end

      // pick cycle and pause of the word
      fifo.step(part, valid, egress.pause_before(PAUSE_LAG + fifo.PICK_TO_RELAY + 1));
      word_pick[part] = fifo.pick_cycle[part];
      word_pause[part] = fifo.pick_pause[part];

      for (int half = 0; half < 2; half++) begin
        int lane;
        lane = part * 2 + half;
        if (valid[half]) begin
          checks.command(part, int'(dq_qid[lane * 12 +: 12]), dq_len[lane * 8 +: 8], dq_eop[lane]);
          qm.arrive(part, int'(dq_qid[lane * 12 +: 12]), dq_len[lane * 8 +: 8], dq_eop[lane], half == 1 || !valid[1]);
        end
      end
      if (valid[1] && !valid[0]) fail($sformatf("partition %0d used lane %0d without lane %0d", part, part * 2 + 1, part * 2));
      if (valid == 2'b11 && port_of_lane[0] == port_of_lane[1])
        fail($sformatf("partition %0d commanded port %0d on both lanes", part, port_of_lane[0]));
      checks.check_lanes(part, valid, port_of_lane[0], port_of_lane[1]);
      apply_events(part, (word_pick[part] >= 0 ? word_pick[part] : fifo.first_open_pick(part)) - EVENT_LAG);
    end

    // execution and status events
    qm.execute(ready);
    qm.make_events(ready && events_on);
    if (cycle >= trace_from && cycle < trace_to)
      for (int lane = 0; lane < 8; lane++)
        if (qm.event_valid[lane])
          $display("%0d event lane %0d queue 0x%03x empty %0d eop %0d field %0d", cycle, lane, qm.event_qid[lane],
                   qm.event_empty[lane], qm.event_eop[lane], qm.event_field[lane]);
    if (cycle == ready_rise_cycle) first_ready_event = qm.event_valid.or() != 0;
    for (int lane = 0; lane < 8; lane++) begin
      qs_valid[lane] = qm.event_valid[lane];
      qs_qid[lane * 12 +: 12] = qm.event_valid[lane] ? 12'(qm.event_qid[lane]) : 12'(random_below(4096));
      qs_empty[lane] = qm.event_valid[lane] ? qm.event_empty[lane] : 1'(random_below(2));
      qs_eop[lane] = qm.event_valid[lane] ? qm.event_eop[lane] : 1'(random_below(2));
      qs_field[lane * 8 +: 8] = qm.event_valid[lane] ? 8'(qm.event_field[lane]) : 8'(random_below(256));
      if (qm.event_valid[lane] && checks.core_ready)
        begin
          if (!qm.event_empty[lane]) checks.reported(qm.event_qid[lane], qm.event_eop[lane] ? 1 : qm.event_field[lane] + 1);
          else if (qm.event_eop[lane]) checks.corrected(qm.event_qid[lane]);
          model_event_cycle[qm.event_qid[lane] >> 10].push_back(cycle);
          model_event[qm.event_qid[lane] >> 10].push_back({qm.event_empty[lane], qm.event_eop[lane], 8'(qm.event_field[lane]), 12'(qm.event_qid[lane])});
        end
    end

    // credits and pause
    dq_credit = qm.step_credit(ready);
    fifo.credit(dq_credit);
    eg_credit = egress.step_credit(ready);
    eg_pause = pause_level;
    for (int port = 0; port < 16; port++)
      if (pause_in_turn[port]) begin
        eg_pause[port * 8] = (cycle + port) % 4 != 0;
        eg_pause[port * 8 + 1] = (cycle + port) % 4 != 2;
      end
    egress.set_pause(eg_pause);

    if (cycle >= max_cycles) begin
      fail($sformatf("watchdog: the run did not end within %0d cycles", max_cycles));
      finish_run();
    end
  end

  // RUN END
  task automatic finish_run();
    if (checks.idle_cycles != 0) begin
      $display("FIGURE head_load_lost_lanes %0d", checks.lost_after_head_load);
      $display("idle lanes: %0d of %0d in the cycle after a head's own load, %0d of them after a locked packet's last cell",
               checks.lost_after_head_load, checks.idle_lanes, checks.lost_after_head_load_lock);
    end
    if (fail_count == 0) $display("BENCH PASS");
    else $display("%0d checks failed", fail_count);
    $finish;
  endtask

  // WAITING
  task automatic wait_cycles(int unsigned count);
    repeat (count) @(negedge clk);
  endtask

  // RESETS
  // Both resets change at a random point of the clk period, away from the edges themselves.
  task automatic random_phase();
    #(real'(1 + random_below(int'(period_ns * 1000.0) - 2)) / 1000.0);
  endtask

  task automatic wait_ready(int unsigned limit);
    int unsigned waited = 0;
    while (!checks.core_ready) begin
      @(negedge clk);
      if (++waited > limit) begin
        fail($sformatf("qs_ready did not rise within %0d cycles", limit));
        finish_run();
      end
    end
  endtask

  task automatic pulse_core_reset(int unsigned low_cycles);
    longint fall;
    random_phase();
    rst_n = 0;
    fall = cycle;
    reset_fall_cycle = cycle;
    repeat (4) @(negedge clk);
    if (qs_ready || eg_ready) fail("qs_ready or eg_ready still high four cycles after rst_n fell");
    if (low_cycles > 4) wait_cycles(low_cycles - 4);
    random_phase();
    rst_n = 1;
    reset_rise_cycle = cycle;
    wait_ready(300);
    $display("core reset: ready again %0d cycles after rst_n rose", ready_rise_cycle - reset_rise_cycle);
  endtask

  // The design's assertions are held off until the pins release the first reset, because a random
  // start can hold the synchronized resets high before it. They are back on two clk edges ahead of
  // the reset inside. Verilator ignores the scope and switches the bench's assertions as well.
  task automatic start();
    $assertoff(0, dut);
    wait_cycles(3);
    random_phase();
    rst_n = 1;
    arst_n = 1;
    $asserton(0, dut);
    reset_rise_cycle = cycle;
    wait_cycles(4);
    output_check_on = 1;
    wait_ready(400);
    $display("ready %0d cycles after reset", ready_rise_cycle - reset_rise_cycle);
  endtask

  // REGISTER ACCESS
  task automatic reg_write(logic [11:0] address, logic [31:0] data, int expected = OKAY);
    int response;
    u_axi.write(address, data, response);
    if (response != expected)
      fail($sformatf("AXI write of 0x%08x to 0x%03x answered %0d, expected %0d", data, address, response, expected));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data, input int expected = OKAY);
    int response;
    u_axi.read(address, data, response);
    if (response != expected)
      fail($sformatf("AXI read of 0x%03x answered %0d, expected %0d", address, response, expected));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] expected);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register 0x%03x reads 0x%08x, expected 0x%08x under mask 0x%08x", address, data, expected, mask));
  endtask

  function automatic logic [11:0] window(int part, logic [11:0] offset);
    return WINDOW + 12'(part * 'h200) + offset;
  endfunction

  task automatic set_queue_quantum(int part, int profile, int units);
    reg_write(window(part, QTABLE + 12'(4 * profile)), units);
    model.queue_table[part][profile] = units;
  endtask

  task automatic set_class_quantum(int port, int class_index, int units);
    reg_write(window(port / 4, CLASS_Q + 12'(4 * ((port % 4) * 8 + class_index))), units);
    model.class_quantum[port][class_index] = units;
  endtask

  task automatic set_group_quantum(int port, int class_index, int units);
    reg_write(window(port / 4, GROUP_Q + 12'(4 * ((port % 4) * 8 + class_index))), units);
    model.group_quantum[port][class_index] = units;
  endtask

  task automatic set_profile(int qid, int profile);
    model.profile[qid] = profile;
    checks.config_access(port_of(qid), 1);
    reg_write(window(qid >> 10, PROFILE_SET), (profile << 16) | (((qid >> 8) & 3) << 8) | (qid & 255));
    checks.config_access(port_of(qid), 0);
  endtask

  task automatic set_port_modes(int part, bit [3:0] modes);
    for (int k = 0; k < 4; k++) checks.set_port_mode(part * 4 + k, modes[k]);
    reg_write(window(part, PORT_MODE), modes);
    for (int k = 0; k < 4; k++) checks.set_port_mode(part * 4 + k, modes[k]);
  endtask

  task automatic set_shaper(int port, int unsigned rate, int unsigned burst);
    checks.set_shaper(port, rate, burst);
    reg_write(SHAPE_BURST + 12'(8 * port), burst);
    reg_write(SHAPE_RATE + 12'(8 * port), rate);
    checks.set_shaper(port, rate, burst);
  endtask

  // NODE READ, returns the 64-bit word
  task automatic node_read(int port, bit group_memory, int word, output logic [63:0] data);
    logic [31:0] status, low, high;
    checks.config_access(port, 1);
    reg_write(window(port / 4, NODE_READ), ((port % 4) << 8) | (group_memory << 7) | word);
    wait_cycles(16);
    reg_read(window(port / 4, NODE_STATUS), status);
    checks.config_access(port, 0);
    if (status[0]) fail("NODE_STATUS still shows a node read 16 cycles after NODE_READ");
    reg_read(window(port / 4, NODE_DATA_LO), low);
    reg_read(window(port / 4, NODE_DATA_HI), high);
    data = {high, low};
  endtask

  // TRAFFIC
  int unsigned backlog_queue [$];
  int unsigned backlog_depth = 2;
  int unsigned backlog_period = 4;
  int unsigned queue_mix [4096];
  bit          backlog_on = 0;

  // packet sizes in bytes for a mix
  function automatic int unsigned packet_bytes(int unsigned mix);
    int unsigned roll = random_below(100);
    case (mix)
      0: return roll < 40 ? 64 : roll < 60 ? 256 : roll < 75 ? 257 : roll < 85 ? 576 : 1500;
      1: return 256;
      2: return roll < 50 ? 64 : 257;
      3: return roll < 50 ? 257 : 1500;
      4: return 1 + random_below(256);
      5: return roll < 30 ? 64 : roll < 60 ? 1500 : roll < 85 ? 4000 : 1 + random_below(256);
      6: return 1500;
      7: return 32768;
      8: return 1280 + 1 + random_below(256);
      9: return 8960 + 1 + random_below(256);
      10: return 256 * random_below(8) + 1 + random_below(256);
      11: return 257 + random_below(768);
      12: return 256 * random_below(4) + 1 + random_below(256);
      13: return 512 + 1 + random_below(256);
      default: return 256;
    endcase
  endfunction

  function automatic void fill_backlog();
    foreach (backlog_queue[index]) begin
      int qid = backlog_queue[index];
      while (qm.packets_held(qid) < backlog_depth) qm.add_packet(qid, packet_bytes(queue_mix[qid]));
    end
  endfunction

  initial begin
    forever begin
      @(negedge clk);
      if (backlog_on && cycle % backlog_period == 0) fill_backlog();
    end
  end

  function automatic void backlog_ports(int first_port, int last_port, int classes, int groups, int queues,
                                        int unsigned mix);
    for (int port = first_port; port <= last_port; port++)
      for (int class_index = 0; class_index < classes; class_index++)
        for (int group = 0; group < groups; group++)
          for (int index = 0; index < queues; index++) begin
            int qid = (port << 8) | (class_index << 5) | (group << 3) | index;
            backlog_queue.push_back(qid);
            queue_mix[qid] = mix;
          end
  endfunction

  // Waits for every packet to be commanded; what is left at the limit was lost.
  task automatic drain(int unsigned limit);
    int unsigned waited = 0;
    backlog_on = 0;
    while (qm.cells_left() != 0) begin
      @(negedge clk);
      if (++waited > limit) begin
        int shown = 0;
        fail($sformatf("%0d cells never commanded", qm.cells_left()));
        for (int qid = 0; qid < 4096 && shown < 4; qid++)
          if (qm.packets_held(qid) != 0) begin
            $display("  queue 0x%03x holds %0d packets, head reported %0d, %0d cells of it sent", qid,
                     qm.packets_held(qid), qm.reported[qid], qm.cells_sent[qid]);
            shown++;
          end
        return;
      end
    end
  endtask

  // With every port of a partition busy, the partition has a second eligible port in every cycle,
  // so no slot of the measuring window may be left without a grant, and every port gets 0.5 cells
  // per cycle.
  function automatic void judge_full_rate(string label, int first_port = 0, int last_port = 15);
    longint unsigned granted = 0;
    longint unsigned slots = (last_port - first_port + 1) / 2 * checks.window_cycles;
    real slowest = 1.0;
    for (int port = first_port; port <= last_port; port++) begin
      granted += checks.window_grants[port];
      if (checks.window_rate(port, port) < slowest) slowest = checks.window_rate(port, port);
    end
    $display("FIGURE %s_grants_per_cycle %.3f", label, checks.window_rate(first_port, last_port));
    $display("FIGURE %s_slowest_port_cells_per_cycle %.3f", label, slowest);
    if (granted < slots)
      fail($sformatf("%s: %0d of %0d slots without a grant over %0d cycles with every port busy", label,
                     slots - granted, slots, checks.window_cycles));
  endfunction

  function automatic void print_rates(string label, int first_port, int last_port);
    $display("%s: %.3f grants per cycle over %0d cycles on ports %0d to %0d", label,
             checks.window_rate(first_port, last_port), checks.window_cycles, first_port, last_port);
  endfunction

  // DRR ORDER
  // Every queue is reported while its port is paused, and packets end on a full cell, so that the
  // design and the model decide on the same state and must grant the same queue every time.
  task automatic test_drr();
    int ports [3] = '{3, 9, 14};
    for (int part = 0; part < 4; part++) begin
      set_queue_quantum(part, 1, 20);
      set_queue_quantum(part, 2, 40);
      set_queue_quantum(part, 3, 7);
    end
    set_port_modes(2, 4'b0010);
    foreach (ports[index]) begin
      int port = ports[index];
      for (int class_index = 0; class_index < 4; class_index++) begin
        set_class_quantum(port, class_index, 16 + 9 * class_index);
        set_group_quantum(port, class_index, 40 - 8 * class_index);
      end
      for (int queue_index = 0; queue_index < 8; queue_index++) set_profile((port << 8) | (queue_index * 5), queue_index % 4);
      for (int class_index = 0; class_index < 8; class_index++) pause_level[port * 8 + class_index] = 1;
    end
    wait_cycles(20);
    foreach (ports[index]) begin
      int port = ports[index];
      for (int class_index = 0; class_index < 4; class_index++)
        for (int group = 0; group < 4 - class_index; group++)
          for (int queue_index = 0; queue_index < 8; queue_index += 1 + class_index)
            qm.add_packet((port << 8) | (class_index << 5) | (group << 3) | queue_index, 256 * (8 + random_below(40)));
      checks.exact_port[port] = 1;
    end
    wait_cycles(400);
    pause_level = 0;
    drain(20000);
    $display("drr: %0d grants compared with the model one by one", checks.exact_grants);

    // 128-cell packets, one queue per port, so that events are rare and every lane must be used
    backlog_ports(0, 15, 1, 1, 1, 7);
    backlog_on = 1;
    fill_backlog();
    wait_cycles(300);
    checks.open_window();
    wait_cycles(1200);
    checks.close_window();
    print_rates("drr: 128-cell packets", 0, 15);
    drain(4000);
  endtask

  // CLASS-7 OVERRIDE
  // Partition 0 runs in cell mode and partition 1 in packet mode, with classes 0 to 3 of their
  // ports busy at class quanta of 12 cells, so that class 7 mostly arrives in the middle of a
  // class's quantum. The cell-mode ports must make the model's grant every time. Packets in packet
  // mode stay within 768 bytes, and the long packet of port 5 within its raised quanta, so that no
  // node of a locked port falls into debt.
  bit class7_bursts = 0;

  function automatic void add_class7_packets(int port, int count);
    repeat (count) begin
      int qid = (port << 8) | (7 << 5) | (random_below(4) << 3) | random_below(8);
      qm.add_packet(qid, port < 4 ? packet_bytes(0) : 1 + random_below(768));
    end
  endfunction

  task automatic wait_next_command(int port, int unsigned limit);
    int unsigned waited = 0;
    while (checks.next_qid[port] < 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic test_class7();
    bit override = model.class7_override;
    int long_qid = 12'h538;
    int unsigned lock_rounds = 0;
    int unsigned lock_judged = 0;
    int unsigned lock_unbound = 0;
    int unsigned credit_rounds = 0;
    int unsigned interrupted [2] = '{0, 0};
    int unsigned resumed [2] = '{0, 0};
    int unsigned overrides [2] = '{0, 0};

    // setup
    set_port_modes(1, 4'b1111);
    for (int port = 0; port < 8; port++)
      for (int class_index = 0; class_index < 4; class_index++) set_class_quantum(port, class_index, 48);
    set_class_quantum(5, 1, 64);
    set_group_quantum(5, 1, 64);
    set_queue_quantum(1, 1, 64);
    set_profile(long_qid, 1);
    for (int port = 0; port < 4; port++) checks.exact_port[port] = 1;
    backlog_ports(0, 3, 4, 2, 2, 0);
    backlog_ports(4, 7, 4, 2, 2, 2);
    backlog_on = 1;
    fill_backlog();
    class7_bursts = 1;
    fork
      while (class7_bursts) begin
        wait_cycles(150 + random_below(250));
        if (class7_bursts)
          for (int port = 0; port < 8; port++) add_class7_packets(port, 1 + random_below(3));
      end
    join_none
    wait_cycles(1500);

    // port 5 locked on a 12-cell packet of class 1 when class 7 arrives
    for (int round = 0; round < 3; round++) begin
      int unsigned waited = 0;
      qm.add_packet(long_qid, 3072);
      while (!(checks.lock_qid[5] == long_qid && qm.cells_sent[long_qid] >= 2) && waited < 3000) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= 3000) begin
        fail("port 5 never locked on the 12-cell packet of queue 0x538");
        break;
      end
      add_class7_packets(5, 2);
      checks.eop_trigger[5] = long_qid;
      wait_next_command(5, 400);
      if (override && checks.next_qid[5] < 0) fail("port 5 made no grant after the locked packet of queue 0x538");
      else if (override && checks.next_binding[5]) begin
        lock_judged++;
        if (class_of(checks.next_qid[5]) != 7)
          fail($sformatf("port 5 granted queue 0x%03x after the locked packet with class 7 waiting", checks.next_qid[5]));
        else lock_rounds++;
      end else if (override) lock_unbound++;
      checks.next_qid[5] = -1;
      checks.eop_trigger[5] = -1;
      wait_cycles(100);
    end

    // class 7 paused on ports 1 and 7
    for (int round = 0; round < 2; round++) begin
      add_class7_packets(1, 3);
      add_class7_packets(7, 3);
      pause_level[1 * 8 + 7] = 1;
      pause_level[7 * 8 + 7] = 1;
      wait_cycles(300);
      pause_level[1 * 8 + 7] = 0;
      pause_level[7 * 8 + 7] = 0;
      wait_cycles(200);
    end

    // ports 2 and 6 without egress credit while class 7 arrives
    for (int round = 0; round < 2; round++) begin
      longint unsigned held_grants [2];
      egress.credit_held[2] = 1;
      egress.credit_held[6] = 1;
      wait_cycles(200);
      held_grants[0] = checks.grants[2];
      held_grants[1] = checks.grants[6];
      add_class7_packets(2, 2);
      add_class7_packets(6, 2);
      wait_cycles(100);
      if (checks.grants[2] != held_grants[0] || checks.grants[6] != held_grants[1])
        fail("port 2 or 6 was granted with its egress credit held");
      // a port locked on another class finishes that packet first
      foreach (held_grants[index]) begin
        int port = index == 0 ? 2 : 6;
        if (checks.lock_qid[port] >= 0 && class_of(checks.lock_qid[port]) != 7) checks.eop_trigger[port] = checks.lock_qid[port];
        else checks.next_qid[port] = -2;
      end
      egress.credit_held[2] = 0;
      egress.credit_held[6] = 0;
      wait_next_command(2, 200);
      wait_next_command(6, 200);
      foreach (held_grants[index]) begin
        int port = index == 0 ? 2 : 6;
        if (override && checks.next_qid[port] < 0) fail($sformatf("port %0d made no grant after its credit returned", port));
        else if (override && class_of(checks.next_qid[port]) != 7)
          fail($sformatf("port %0d granted queue 0x%03x first after its credit returned, with class 7 waiting", port,
                         checks.next_qid[port]));
        else if (override) credit_rounds++;
        checks.next_qid[port] = -1;
        checks.eop_trigger[port] = -1;
      end
      wait_cycles(200);
    end

    // class 7 empty again
    class7_bursts = 0;
    wait_cycles(1000);
    drain(20000);

    // what the run reached
    for (int port = 0; port < 8; port++) begin
      interrupted[port / 4] += model.override_interruptions[port];
      resumed[port / 4] += model.drr_resumptions[port];
      overrides[port / 4] += model.override_grants[port];
    end
    $display("class7: override grants %0d in cell mode, %0d in packet mode, %0d of them in the middle of a class's quantum",
             overrides[0], overrides[1], interrupted[0] + interrupted[1]);
    $display("class7: %0d grants judged by the override rule, %0d of them missed, %0d behind a lock, %0d while class 7 was paused",
             checks.override_judged, checks.override_misses, checks.override_behind_lock[5],
             checks.override_paused[1] + checks.override_paused[7]);
    $display("class7: %0d locked packets finished first, %0d credit returns served class 7 first, %0d DRR resumptions",
             lock_rounds, credit_rounds, resumed[0] + resumed[1]);
    if (!override) begin
      $display("class7: the model runs without the override, so only the frozen rules are checked");
      return;
    end
    $display("FIGURE class7_lock_end_grants_judged %0d", lock_judged);
    $display("class7: %0d grants after port 5's locked packet judged, %0d picked before class 7's heads reached port 5 or with partition 1 short of word credit",
             lock_judged, lock_unbound);
    if (lock_judged == 0) fail("no grant after port 5's locked packet was picked with class 7 waiting");
    if (interrupted[0] == 0 || interrupted[1] == 0)
      fail("class 7 never arrived in the middle of a class's quantum in both cell and packet mode");
    if (resumed[0] == 0 || resumed[1] == 0) fail("classes 0 to 6 never resumed after class 7 in both modes");
    if (checks.override_behind_lock[5] == 0) fail("class 7 never waited behind a lock on port 5");
    if (checks.override_paused[1] == 0 || checks.override_paused[7] == 0)
      fail("ports 1 and 7 never served classes 0 to 6 with class 7 paused");
    if (checks.override_judged == 0) fail("no grant was judged by the override rule");
  endtask

  // RUN SETTINGS BEFORE RESET
  function automatic void prepare(string test);
    foreach (queue_mix[qid]) queue_mix[qid] = 0;
    case (test)
      "order": begin
        qm.buffer_words = 16;
        qm.credit_percent = 35;
        qm.execute_percent = 50;
      end
      "pause": begin
        foreach (egress.places[port]) egress.places[port] = 16;
        egress.ample_mark = 12;
        egress.drain_percent = 35;
      end
      "egress": begin
        foreach (egress.places[port]) egress.places[port] = 1 + port % 3;
        max_cycles = 100000;
      end
      default: ;
    endcase
  endfunction

  // WORKLOAD
  // Every queue of every port holds two packets of mixed sizes, and credit returns at once.
  task automatic test_workload();
    real rate;
    for (int part = 0; part < 4; part++) begin
      set_queue_quantum(part, 1, 32);
      set_queue_quantum(part, 2, 64);
    end
    for (int port = 0; port < 16; port += 3) set_class_quantum(port, 1, 48);
    for (int index = 0; index < 16; index++) set_profile(index * 256 + index * 9, 1 + index % 2);
    qm.turnaround_max = 3;
    backlog_ports(0, 15, 8, 4, 8, 0);
    backlog_on = 1;
    fill_backlog();
    wait_cycles(1000);
    checks.open_window();
    wait_cycles(3000);
    checks.close_window();
    rate = checks.window_rate(0, 15);
    for (int part = 0; part < 4; part++) print_rates("workload", part * 4, part * 4 + 3);
    print_rates("workload", 0, 15);
    $display("FIGURE gcells_per_s %.3f", rate * 0.85);
    drain(20000);
    $display("FIGURE cycles %0d", cycle - reset_rise_cycle);
  endtask

  // LATENCY
  task automatic test_latency();
    int ports [4] = '{0, 15, 5, 10};
    longint far = 0;
    wait_cycles(300);
    foreach (ports[index]) begin
      int port = ports[index];
      int qid = (port << 8) | 8'h2d;
      longint unsigned events_before = qm.events_sent[port];
      longint sent, commanded;
      int unsigned waited = 0;
      qm.add_packet(qid, 64);
      while (qm.events_sent[port] == events_before) @(negedge clk);
      sent = qm.last_event_cycle[port];
      while (checks.last_command_cycle[port] <= sent && waited < 200) begin
        @(negedge clk);
        waited++;
      end
      commanded = checks.last_command_cycle[port];
      if (commanded <= sent) fail($sformatf("no command for port %0d within 200 cycles of its status event", port));
      $display("latency: port %0d status event to command %0d cycles", port, commanded - sent);
      if (index < 2 && commanded - sent > far) far = commanded - sent;
      wait_cycles(40);
    end
    $display("FIGURE status_to_dequeue_cycles %0d", far);
    if (far > 18) fail($sformatf("status to dequeue takes %0d cycles, limit 18", far));
  endtask

  // FAIRNESS
  // Port 0 and port 12: queue 0 of class 0, group 0 has four times the quantum of its seven
  // siblings, with the other groups of class 0 and classes 1 to 3 busy beside it.
  // Port 1: 64-byte and 257-byte packets over four classes at the minimum quantum.
  // Port 2: four class quanta and four queue profiles.
  task automatic test_fairness();
    int watched [2] = '{0, 12};
    longint unsigned design_start [2][8], model_start [2][8];
    for (int part = 0; part < 4; part++) set_queue_quantum(part, 1, 64);
    set_queue_quantum(0, 2, 32);
    set_queue_quantum(0, 3, 128);
    foreach (watched[index]) begin
      int port = watched[index];
      set_profile(port << 8, 1);
      backlog_ports(port, port, 1, 1, 8, 1);
      for (int group = 1; group < 4; group++)
        for (int queue_index = 0; queue_index < 4; queue_index++) begin
          int qid = (port << 8) | (group << 3) | queue_index;
          backlog_queue.push_back(qid);
          queue_mix[qid] = 1;
        end
      for (int class_index = 1; class_index < 4; class_index++)
        for (int group = 0; group < 2; group++)
          for (int queue_index = 0; queue_index < 4; queue_index++) begin
            int qid = (port << 8) | (class_index << 5) | (group << 3) | queue_index;
            backlog_queue.push_back(qid);
            queue_mix[qid] = 1;
          end
    end
    backlog_ports(1, 1, 4, 1, 4, 2);
    for (int class_index = 0; class_index < 4; class_index++) set_class_quantum(2, class_index, 16 << class_index);
    for (int queue_index = 0; queue_index < 4; queue_index++) set_profile((2 << 8) | queue_index, queue_index);
    backlog_ports(2, 2, 4, 2, 4, 3);
    backlog_on = 1;
    fill_backlog();
    wait_cycles(500);
    foreach (watched[index])
      for (int queue_index = 0; queue_index < 8; queue_index++) begin
        design_start[index][queue_index] = checks.cells_granted[(watched[index] << 8) | queue_index];
        model_start[index][queue_index] = model.served_bytes[(watched[index] << 8) | queue_index] / 256;
      end
    wait_cycles(6000);
    foreach (watched[index]) begin
      real design_first, design_others = 0, model_first, model_others = 0;
      int base = watched[index] << 8;
      design_first = checks.cells_granted[base] - design_start[index][0];
      model_first = model.served_bytes[base] / 256 - model_start[index][0];
      for (int queue_index = 1; queue_index < 8; queue_index++) begin
        design_others += checks.cells_granted[base | queue_index] - design_start[index][queue_index];
        model_others += model.served_bytes[base | queue_index] / 256 - model_start[index][queue_index];
      end
      $display("fairness: port %0d queue 0 against a sibling %.2f (model %.2f, quantum ratio 4), %0d cells of queue 0",
               watched[index], design_others == 0 ? 0.0 : design_first * 7.0 / design_others,
               model_others == 0 ? 0.0 : model_first * 7.0 / model_others, longint'(design_first));
    end
    drain(20000);
  endtask

  // PACKET MODE
  task automatic test_packet();
    real rate_one, rate_six, round_trip;
    string line;

    // two busy ports of one partition
    set_port_modes(0, 4'b0011);
    backlog_ports(0, 1, 2, 2, 2, 3);
    backlog_on = 1;
    fill_backlog();
    wait_cycles(300);
    checks.open_window();
    wait_cycles(1500);
    checks.close_window();
    print_rates("packet: two ports of partition 0", 0, 1);
    drain(5000);
    backlog_queue.delete();

    // 257-byte and 1500-byte packets on every port
    for (int part = 0; part < 4; part++) set_port_modes(part, 4'b1111);
    backlog_ports(0, 15, 2, 2, 2, 3);
    backlog_on = 1;
    fill_backlog();
    wait_cycles(300);
    checks.open_window();
    wait_cycles(1500);
    checks.close_window();
    line = "packet: grants per cycle by port";
    for (int port = 0; port < 16; port++) line = {line, $sformatf(" %.3f", checks.window_rate(port, port))};
    $display("%s", line);
    drain(8000);
    backlog_queue.delete();

    // one queue alone, one-cell then 6-cell packets
    backlog_queue.push_back(12'h600);
    queue_mix[12'h600] = 1;
    backlog_depth = 4;
    backlog_on = 1;
    wait_cycles(200);
    checks.open_window();
    wait_cycles(800);
    checks.close_window();
    rate_one = checks.window_rate(6, 6);
    round_trip = rate_one > 0 ? 1.0 / rate_one - 1.0 : 0.0;
    drain(2000);
    queue_mix[12'h600] = 6;
    backlog_on = 1;
    wait_cycles(200);
    checks.open_window();
    wait_cycles(800);
    checks.close_window();
    rate_six = checks.window_rate(6, 6);
    drain(2000);
    $display("packet: one queue, 1-cell packets %.3f cells per cycle, L = %.1f cycles", rate_one, round_trip);
    $display("packet: one queue, 6-cell packets %.3f cells per cycle, N/(N+L) = %.3f", rate_six,
             6.0 / (6.0 + round_trip));
    backlog_queue.delete();
    backlog_depth = 2;

    // every port backlogged with frames longer than the quanta
    packet_full_rate("packet_frames_6", 8);
    packet_full_rate("packet_frames_36", 9);

    // packets of 1 to 24 cells arriving at random on 150 queues, from a fresh start
    pulse_core_reset(8);
    for (int part = 0; part < 4; part++) set_port_modes(part, 4'b1111);
    begin
      int queues [150];
      foreach (queues[index]) queues[index] = random_below(4096);
      repeat (3000) begin
        @(negedge clk);
        if (random_below(2) != 0)
          qm.add_packet(queues[random_below(150)], 256 * random_below(24) + 1 + random_below(256));
      end
      drain(20000);
    end
    $display("FIGURE packet_idle_lanes_per_1000_cycles %.1f", checks.idle_lanes_per_1000_cycles());

    lock_end_lanes();
    unpicked_head_lanes(0);
    unpicked_head_lanes(1);
    dropped_load_lanes();

    // every quantum at 255, every port in packet mode
    pulse_core_reset(8);
    for (int part = 0; part < 4; part++) begin
      for (int profile = 0; profile < 16; profile++) set_queue_quantum(part, profile, 255);
      set_port_modes(part, 4'b1111);
    end
    for (int port = 0; port < 16; port++)
      for (int class_index = 0; class_index < 8; class_index++) begin
        set_class_quantum(port, class_index, 255);
        set_group_quantum(port, class_index, 255);
      end
    no_debt_full_rate("packet_no_debt_frames_6", 8);
    no_debt_full_rate("packet_no_debt_frames_3", 13);
  endtask

  // PACKET MODE WITHOUT DEBT
  // Every quantum is 255 (16,320 bytes), so that no frame leaves a node in debt, and queue 0 of each
  // group of classes 0 to 3 holds two frames. The ports then lose a lane only to their own waits,
  // and each must get the line rate. The bound of 7.99 grants per cycle leaves 40 of the window's
  // 32,000 slots unused.
  task automatic no_debt_full_rate(string label, int unsigned mix);
    longint unsigned debt_before;
    real slowest = 1.0;
    real rate;
    for (int port = 0; port < 16; port++)
      for (int class_index = 0; class_index < 4; class_index++)
        for (int group = 0; group < 4; group++) begin
          int qid = (port << 8) | (class_index << 5) | (group << 3);
          backlog_queue.push_back(qid);
          queue_mix[qid] = mix;
        end
    egress.set_return_delay(1, 2);
    qm.turnaround_min = 0;
    qm.turnaround_max = 0;
    backlog_depth = 2;
    backlog_period = 1;
    backlog_on = 1;
    fill_backlog();
    wait_cycles(1000);
    debt_before = model.debt_slots;
    checks.open_window();
    wait_cycles(4000);
    checks.close_window();

    rate = checks.window_rate(0, 15);
    for (int port = 0; port < 16; port++)
      if (checks.window_rate(port, port) < slowest) slowest = checks.window_rate(port, port);
    $display("FIGURE %s_grants_per_cycle %.3f", label, rate);
    $display("FIGURE %s_slowest_port_cells_per_cycle %.3f", label, slowest);
    if (model.debt_slots != debt_before)
      fail($sformatf("%s: %0d choices in debt in the window", label, model.debt_slots - debt_before));
    if (rate < 7.99) fail($sformatf("%s: %.3f grants per cycle with every port busy and no debt, expected 8", label, rate));
    if (slowest < 0.46) fail($sformatf("%s: a port runs at %.3f cells per cycle, below the line rate of 0.46", label, slowest));
    drain(20000);
    backlog_queue.delete();
    backlog_period = 4;
    egress.set_return_delay(0, 0);
  endtask

  // LANES LOST TO GROUP LOADS
  // Both phases count the lanes that the checker finds idle beside an eligible port, and each such
  // lane fails. Their packets stay within the quanta, so no node falls into debt, and a lost lane
  // has no other cause than the group that the port waits for.
  longint unsigned lost_from [4];

  function automatic void start_lost_lanes();
    lost_from = '{checks.lost_after_lock, checks.lost_after_head, checks.lost_other, longint'(model.debt_slots)};
  endfunction

  // The figure is the count of the phase's own cause, which each phase takes from the checker.
  function automatic void judge_lost_lanes(string label, longint unsigned lost, string cause, int unsigned cases,
                                           string case_name);
    longint unsigned after_lock = checks.lost_after_lock - lost_from[0];
    longint unsigned at_head = checks.lost_after_head - lost_from[1];
    longint unsigned other = checks.lost_other - lost_from[2];
    longint unsigned debt = longint'(model.debt_slots) - lost_from[3];
    $display("FIGURE %s_lost_lanes %0d", label, lost);
    $display("%s: lanes lost %0d after a locked packet, %0d at a head's first pick, %0d other, with %0d %s", label,
             after_lock, at_head, other, cases, case_name);
    if (debt != 0) fail($sformatf("%s: %0d choices in debt, so the lost lanes have another cause", label, debt));
    if (cases == 0) fail($sformatf("%s: no %s", label, case_name));
    if (lost != 0) fail($sformatf("%s: %0d lanes idle beside a port %s", label, lost, cause));
  endfunction

  // Port 0 in packet mode holds one queue in each group of class 0, so that its group goes empty at
  // the end of every locked packet while another group waits. Ports 1 to 3 keep partition 0 busy
  // with one-cell packets in a single group. Port 0's quanta are 255.
  task automatic lock_end_lanes();
    longint unsigned ends;
    pulse_core_reset(8);
    set_port_modes(0, 4'b0001);
    set_queue_quantum(0, 0, 255);
    set_class_quantum(0, 0, 255);
    set_group_quantum(0, 0, 255);
    for (int group = 0; group < 4; group++) begin
      backlog_queue.push_back(group << 3);
      queue_mix[group << 3] = 12;
    end
    backlog_ports(1, 3, 1, 1, 8, 1);
    qm.turnaround_min = 0;
    qm.turnaround_max = 0;
    backlog_depth = 2;
    backlog_on = 1;
    fill_backlog();
    wait_cycles(300);
    start_lost_lanes();
    ends = checks.lock_ends[0];
    wait_cycles(1500);
    judge_lost_lanes("lock_end", checks.lost_after_lock - lost_from[0], "waiting for its group after a locked packet",
                     checks.lock_ends[0] - ends, "locked packets on port 0");
    drain(2000);
    backlog_queue.delete();
  endtask

  // Each partition's port 4j serves class 2 from one long packet, and ports 4j+1 and 4j+2 serve
  // one-cell packets of class 0. In each round the bench pauses all three and sends port 4j one cell
  // of class 0, so that it is picked alone in pick P0 and its class pointer stops on class 1. Ports
  // 4j+1 and 4j+2 are released for P0+1 and class 2 of port 4j for P0+3. The lane pick takes the
  // ports that it picked two cycles before ahead of the others, so ports 4j+1 and 4j+2 take both
  // lanes of P0+3 while port 4j is ready and not picked, and a head event for a group of class 1 that
  // the class does not hold leaves dqs_evt_in in that cycle. That head makes class 1 the choice from
  // P0+4, and the lane that port 4j leaves idle then is the phase's figure. With the class-7 override
  // every second round sends the head to class 7 instead, which takes the choice whatever the class
  // pointer. The times follow from the pins: a pause counts for the pick two cycles after it is on
  // the pins, and a head for the picks from four.
  // The spent_new_group run of the phase sends heads of three cells to a group not granted since
  // the core reset (deficit 0) and of four cells after that (deficit 256 bytes, not owed), so that
  // the first grant in P0+4 spends the new group and leaves it active. The class stays unspent at
  // a quantum of 255 and chooses the group again in P0+6, where ports 4j+1 and 4j+2 are in their
  // S2, and the lane that port 4j leaves idle then is that run's figure. A class node also starts
  // at zero after the core reset and its first grant spends it, so a three-cell packet of group 0
  // charges class 1 once ahead of the rounds.
  task automatic at_pins(longint pins_cycle);
    do @(posedge clk); while (cycle < pins_cycle - 1);
  endtask

  function automatic void pause_neighbours(bit level);
    for (int port = 0; port < 16; port += 4) begin
      pause_level[(port + 1) * 8] = level;
      pause_level[(port + 2) * 8] = level;
    end
  endfunction

  function automatic void pause_first_ports(int class_index, bit level);
    for (int port = 0; port < 16; port += 4) pause_level[port * 8 + class_index] = level;
  endfunction

  task automatic unpicked_head_lanes(bit spent_group);
    int unsigned trials = 0;
    int unsigned spent_trials = 0;
    longint unsigned in_rounds = 0;
    longint unsigned spent_lost = 0;
    bit [7:0][3:0] granted_before = 0;
    pulse_core_reset(8);
    for (int port = 0; port < 16; port += 4) begin
      set_class_quantum(port, 0, 255);
      set_class_quantum(port, 1, 255);
      backlog_queue.push_back((port << 8) | (2 << 5));
      queue_mix[(port << 8) | (2 << 5)] = 7;
      backlog_ports(port + 1, port + 2, 1, 1, 8, 1);
    end
    qm.turnaround_min = 0;
    qm.turnaround_max = 0;
    backlog_depth = 2;
    backlog_on = 1;
    fill_backlog();

    // class 1 charged once ahead of the rounds
    if (spent_group) begin
      for (int port = 0; port < 16; port += 4) qm.add_packet((port << 8) | (1 << 5), 768);
      granted_before[1][0] = 1;
    end
    wait_cycles(300);
    start_lost_lanes();
    for (int round = 0; round < 64; round++) begin
      longint base;
      bit [15:0] counts = 0;
      longint unsigned idle_before [4];
      int head_class = model.class7_override && round % 2 == 1 ? 7 : 1;
      int group = (round + 1) % 4;
      int unsigned head_bytes = !spent_group ? 256 : granted_before[head_class][group] ? 1024 : 768;

      // heads of queue 0x00 and of a class-1 (or class-7) group, pauses released for P0+1 and P0+3
      @(posedge clk);
      pause_neighbours(1);
      pause_first_ports(2, 1);
      base = cycle + 14;
      at_pins(base);
      for (int port = 0; port < 16; port += 4) qm.add_packet(port << 8, 256);
      at_pins(base + 1);
      for (int port = 0; port < 16; port += 4) counts[port] = qm.last_event_cycle[port] == base;
      at_pins(base + 3);
      pause_neighbours(0);
      at_pins(base + 4);
      for (int port = 0; port < 16; port += 4) qm.add_packet((port << 8) | (head_class << 5) | (group << 3), head_bytes);
      granted_before[head_class][group] = 1;
      at_pins(base + 5);
      pause_first_ports(2, 0);
      for (int port = 0; port < 16; port += 4) counts[port] = counts[port] && qm.last_event_cycle[port] == base + 4;

      // picks as planned: port 4j alone in P0, ports 4j+1 and 4j+2 in P0+1 and in P0+3
      at_pins(base + 10);
      for (int port = 0; port < 16; port += 4)
        counts[port] = counts[port] && qm.last_event_cycle[port] == base + 4 && checks.last_command_cycle[port] == base + 8 &&
                       checks.last_command_cycle[port + 1] == base + 9 && checks.last_command_cycle[port + 2] == base + 9;
      at_pins(base + 12);
      for (int port = 0; port < 16; port += 4) begin
        counts[port] = counts[port] && checks.last_command_cycle[port] == base + 8 &&
                       checks.last_command_cycle[port + 1] == base + 11 && checks.last_command_cycle[port + 2] == base + 11;
        idle_before[port / 4] = checks.part_idle_lanes[port / 4];
      end

      // lanes of P0+4
      at_pins(base + 13);
      for (int port = 0; port < 16; port += 4)
        if (counts[port]) begin
          trials++;
          in_rounds += checks.part_idle_lanes[port / 4] - idle_before[port / 4];
        end

      // lanes of P0+6 after a grant in P0+4
      if (spent_group) begin
        at_pins(base + 14);
        for (int port = 0; port < 16; port += 4) begin
          counts[port] = counts[port] && checks.last_command_cycle[port] == base + 12;
          idle_before[port / 4] = checks.part_idle_lanes[port / 4];
        end
        at_pins(base + 15);
        for (int port = 0; port < 16; port += 4)
          if (counts[port]) begin
            spent_trials++;
            spent_lost += checks.part_idle_lanes[port / 4] - idle_before[port / 4];
          end
      end
      wait_cycles(5);
    end
    if (spent_group) begin
      judge_lost_lanes("spent_new_group", spent_lost, "whose new group was spent at its first grant and left the cache",
                       spent_trials, "rounds with port 4j granted a new group's first cell in P0+4");
    end else begin
      $display("unpicked_head: %0d lanes idle in P0+4 of the counted rounds", in_rounds);
      judge_lost_lanes("unpicked_head", checks.lost_after_head - lost_from[1],
                       "whose choice a head event moved to a group that it does not hold", trials,
                       "rounds with port 4j picked alone and then left out beside ports 4j+1 and 4j+2");
    end
    pause_level = 0;
    drain(2000);
    backlog_queue.delete();
  endtask

  // Each partition's port 4j gets one-cell packets in classes 0 and 1 at class quanta of 255 and a
  // group quantum of 255 in class 1, so that class 0 and the groups of class 1 are never spent in
  // the phase, and ports 4j+1 and 4j+2 serve one-cell packets of class 0 with their head events in
  // odd cycles. With base the even pin cycle of the head of queue 0x00, pick Pk is the pick in cycle
  // base+k and is on the pins in base+k+4, and a head of port 4j on the pins in base+k-3 reaches its
  // scheduler in base+k. A round counts only after a grant of queue 0x29 left class 1 empty, so that
  // the class holds group 1, its group pointer stands on group 2 and the class pointer on class 2.
  // Ports 4j+1 and 4j+2 are held until P3, and class 0 of port 4j until P5, so that the head of
  // queue 0x00 that arrives in P3 finds port 4j not ready and loads its group. Ports 4j+1 and 4j+2,
  // picked in P3, go first in P5 and take both lanes, so port 4j is ready and not picked when the
  // head of queue 0x20 arrives, and group 0 of class 1, now the class's choice, is not loaded. Port
  // 4j takes queue 0x00 in P6, and the head of queue 0x29 arrives in P7, the S2, and loads group 1
  // while the class chooses group 0. The load is dropped in P8, in which class 1 may load group 0
  // ahead of need. Ports 4j+1 and 4j+2 are paused for P7 and take both lanes of P8, and the lanes of
  // P9, where only port 4j can be picked, are the phase's figure. Class 1 of port 4j is never paused,
  // so the checker judges the port in P9.
  task automatic dropped_load_lanes();
    int unsigned trials = 0;
    longint unsigned lost = 0;
    pulse_core_reset(8);
    for (int port = 0; port < 16; port += 4) begin
      for (int class_index = 0; class_index < 2; class_index++) set_class_quantum(port, class_index, 255);
      set_group_quantum(port, 1, 255);
      backlog_ports(port + 1, port + 2, 1, 1, 8, 1);
      qm.event_parity[port + 1] = 1;
      qm.event_parity[port + 2] = 1;
    end
    qm.turnaround_min = 0;
    qm.turnaround_max = 0;
    backlog_depth = 2;
    backlog_on = 1;
    fill_backlog();
    wait_cycles(300);
    start_lost_lanes();
    for (int round = 0; round < 32; round++) begin
      longint base;
      bit [15:0] counts = 0;
      longint unsigned granted [16];
      longint unsigned idle_before [4];

      // ports 4j+1 and 4j+2 and class 0 of port 4j held by their pauses
      @(posedge clk);
      pause_neighbours(1);
      pause_first_ports(0, 1);
      for (int port = 0; port < 16; port += 4) begin
        counts[port] = checks.last_command_qid[port] == ((port << 8) | 12'h029);
        granted[port] = checks.cells_granted[port << 8];
      end
      base = cycle + 12 + (cycle % 2);

      // heads of queues 0x00, 0x20 and 0x29
      at_pins(base);
      for (int port = 0; port < 16; port += 4) qm.add_packet(port << 8, 256);
      at_pins(base + 1);
      pause_neighbours(0);
      for (int port = 0; port < 16; port += 4) counts[port] = counts[port] && qm.last_event_cycle[port] == base;
      at_pins(base + 2);
      for (int port = 0; port < 16; port += 4) qm.add_packet((port << 8) | 12'h020, 256);
      at_pins(base + 3);
      pause_first_ports(0, 0);
      for (int port = 0; port < 16; port += 4) counts[port] = counts[port] && qm.last_event_cycle[port] == base + 2;
      at_pins(base + 4);
      for (int port = 0; port < 16; port += 4) qm.add_packet((port << 8) | 12'h029, 256);
      at_pins(base + 5);
      pause_neighbours(1);
      for (int port = 0; port < 16; port += 4) counts[port] = counts[port] && qm.last_event_cycle[port] == base + 4;
      at_pins(base + 6);
      pause_neighbours(0);

      // picks as planned: ports 4j+1 and 4j+2 in P3, P5 and P8, port 4j alone in P6 with queue 0x00
      at_pins(base + 8);
      for (int port = 0; port < 16; port += 4)
        counts[port] = counts[port] && checks.last_command_cycle[port] < base + 7 &&
                       checks.last_command_cycle[port + 1] == base + 7 && checks.last_command_cycle[port + 2] == base + 7;
      at_pins(base + 10);
      for (int port = 0; port < 16; port += 4)
        counts[port] = counts[port] && checks.last_command_cycle[port] < base + 7 &&
                       checks.last_command_cycle[port + 1] == base + 9 && checks.last_command_cycle[port + 2] == base + 9;
      at_pins(base + 11);
      for (int port = 0; port < 16; port += 4)
        counts[port] = counts[port] && checks.last_command_cycle[port] == base + 10 &&
                       checks.cells_granted[port << 8] == granted[port] + 1;
      at_pins(base + 13);
      for (int port = 0; port < 16; port += 4) begin
        counts[port] = counts[port] && checks.last_command_cycle[port] == base + 10 &&
                       checks.last_command_cycle[port + 1] == base + 12 && checks.last_command_cycle[port + 2] == base + 12;
        idle_before[port / 4] = checks.part_idle_lanes[port / 4];
      end

      // lanes of P9
      at_pins(base + 14);
      for (int port = 0; port < 16; port += 4)
        if (counts[port]) begin
          trials++;
          lost += checks.part_idle_lanes[port / 4] - idle_before[port / 4];
        end
      wait_cycles(4);
    end
    judge_lost_lanes("dropped_load", lost, "whose class dropped a head's load and chose a group that it does not hold",
                     trials, "rounds with ports 4j+1 and 4j+2 picked in P3 and P5 and port 4j alone in P6");
    for (int port = 0; port < 16; port++) qm.event_parity[port] = -1;
    pause_level = 0;
    drain(2000);
    backlog_queue.delete();
  endtask

  // Queues 0, 2, 4 and 6 of group 0 of classes 0 to 6 of every port hold two packets, with no QM
  // turnaround, at the reset quanta of 1,024 bytes.
  task automatic packet_full_rate(string label, int unsigned mix);
    for (int port = 0; port < 16; port++)
      for (int class_index = 0; class_index < 7; class_index++)
        for (int index = 0; index < 8; index += 2) begin
          int qid = (port << 8) | (class_index << 5) | index;
          backlog_queue.push_back(qid);
          queue_mix[qid] = mix;
        end
    qm.turnaround_min = 0;
    qm.turnaround_max = 0;
    backlog_on = 1;
    fill_backlog();
    wait_cycles(1000);
    checks.open_window();
    wait_cycles(4000);
    checks.close_window();
    judge_full_rate(label);
    drain(20000);
    backlog_queue.delete();
  endtask

  // GROUPS GOING EMPTY
  // Queues spread over the groups of their classes, each with two packets of 1 to 8 cells and no QM
  // turnaround, so that a cached group often goes empty while the next is still to be loaded.
  // Random queues of every port: with the class-7 override its queues stay in class 7, without it
  // they move to class 6.
  task automatic spread_full_rate(int unsigned count);
    bit taken [4096];
    while (backlog_queue.size() < count) begin
      int qid = random_below(4096);
      if (!model.class7_override && class_of(qid) == 7) qid -= 1 << 5;
      if (taken[qid]) continue;
      taken[qid] = 1;
      backlog_queue.push_back(qid);
      queue_mix[qid] = 10;
    end
    measure_full_rate("spread", 0, 15);
  endtask

  // One queue in each group of classes 0 to 6 of the four ports of partition 0.
  task automatic groups_full_rate();
    for (int port = 0; port < 4; port++)
      for (int class_index = 0; class_index < 7; class_index++)
        for (int group = 0; group < 4; group++) begin
          int qid = (port << 8) | (class_index << 5) | (group << 3) | random_below(8);
          backlog_queue.push_back(qid);
          queue_mix[qid] = 10;
        end
    measure_full_rate("groups", 0, 3);
  endtask

  task automatic measure_full_rate(string label, int first_port, int last_port);
    qm.turnaround_min = 0;
    qm.turnaround_max = 0;
    backlog_depth = 2;
    backlog_period = 4;
    backlog_on = 1;
    fill_backlog();
    wait_cycles(1000);
    checks.open_window();
    wait_cycles(6000);
    checks.close_window();
    judge_full_rate(label, first_port, last_port);
    drain(20000);
    backlog_queue.delete();
  endtask

  // EVENTS
  // Queues of ports 0 and 1 hold one one-cell packet at a time and refill as soon as it leaves,
  // a few hold more and are reported again as early as the protocol allows, and every 500 cycles
  // a further 32 queues of each port turn nonempty at once.
  task automatic test_events();
    qm.turnaround_min = 0;
    qm.turnaround_max = 0;
    backlog_ports(0, 1, 2, 4, 8, 4);
    backlog_depth = 1;
    backlog_period = 1;
    for (int port = 0; port < 2; port++)
      for (int index = 0; index < 4; index++) begin
        int qid = (port << 8) | (index << 3) | 7;
        repeat (6) qm.add_packet(qid, 64);
      end
    backlog_on = 1;
    fill_backlog();
    checks.open_window();
    for (int burst = 0; burst < 6; burst++) begin
      for (int port = 0; port < 2; port++)
        for (int index = 0; index < 32; index++) qm.add_packet((port << 8) | ((2 + index / 16) << 5) | (index % 16), 1 + random_below(256));
      wait_cycles(500);
    end
    checks.close_window();
    print_rates("events: ports 0 and 1", 0, 1);
    $display("events: %0d status events to port 0, %0d to port 1", qm.events_sent[0], qm.events_sent[1]);
    drain(6000);
    backlog_queue.delete();

    spread_full_rate(640);
    groups_full_rate();

    locked_group_loads();
    random_heads();
  endtask

  // RANDOM HEADS IN CELL MODE
  // Partition 0 in cell mode gets packets of 1 to 6 cells at random on 30 random queues of each
  // port, and the idle-lane rule judges every cycle of the phase and its drain. The rate is 0.40
  // packets a cycle, well below the two lanes, because ports that stay backlogged in every class
  // seldom see a head make a new group their choice.
  localparam int unsigned RANDOM_HEAD_QUEUES = 30;
  localparam int unsigned RANDOM_HEAD_PERCENT = 40;
  localparam int unsigned RANDOM_HEAD_CYCLES = 12000;

  task automatic random_heads();
    int queues [$];
    longint unsigned idle_before;
    longint unsigned idle;
    pulse_core_reset(8);
    for (int port = 0; port < 4; port++) begin
      bit taken [256];
      while (queues.size() < (port + 1) * RANDOM_HEAD_QUEUES) begin
        int index = random_below(256);
        if (taken[index]) continue;
        taken[index] = 1;
        queues.push_back((port << 8) | index);
      end
    end
    qm.turnaround_min = 0;
    qm.turnaround_max = 0;

    // traffic once the idle-lane rule is armed
    wait_cycles(300);
    start_lost_lanes();
    idle_before = checks.idle_lanes;
    repeat (RANDOM_HEAD_CYCLES) begin
      @(negedge clk);
      if (random_below(100) < RANDOM_HEAD_PERCENT)
        qm.add_packet(queues[random_below(queues.size())], 256 * random_below(6) + 1 + random_below(256));
    end
    drain(20000);

    idle = checks.idle_lanes - idle_before;
    $display("FIGURE random_heads_idle_lanes %0d", idle);
    $display("random_heads: lanes lost %0d after a locked packet, %0d at a head's first pick, %0d other",
             checks.lost_after_lock - lost_from[0], checks.lost_after_head - lost_from[1], checks.lost_other - lost_from[2]);
    if (idle != 0) fail($sformatf("random_heads: %0d lanes idle beside an eligible port", idle));
  endtask

  // GROUP LOADS AROUND A LOCK
  // Eight ports in packet mode, in three phases whose chosen group leaves the cache at a lock and
  // must come back by a load: heads for other groups of the locked class and of other classes
  // during a locked packet, first cells that spend their group beside an eligible group, and three
  // groups of one class with frames longer than the group quantum. Queue and class quanta are 255
  // and no frame is longer than its group can take without debt, so every grant is made. Every
  // reported cell must be commanded, and the model must have met each phase's case. The idle-lane
  // rule is off, since each locked packet's end here costs the wait that the packet run measures.
  localparam int LOCK_PORTS [8] = '{0, 3, 5, 6, 9, 10, 12, 15};
  localparam int LOCK_CLASSES [4] = '{0, 3, 5, 7};

  task automatic locked_group_loads();
    int unsigned cases [6];
    pulse_core_reset(8);
    for (int part = 0; part < 4; part++) begin
      set_queue_quantum(part, 0, 255);
      set_port_modes(part, 4'b1111);
    end
    foreach (LOCK_PORTS[index]) begin
      set_group_quantum(LOCK_PORTS[index], 3, 64);
      foreach (LOCK_CLASSES[class_index]) set_class_quantum(LOCK_PORTS[index], LOCK_CLASSES[class_index], 255);
    end
    checks.idle_check_on = 0;
    qm.turnaround_min = 0;
    qm.turnaround_max = 0;
    cases = '{checks.lock_heads_spent, checks.lock_heads_class, checks.lock_heads_other, checks.first_cells_spent,
              checks.lock_ends_past_active, checks.lock_ends_new_round};

    heads_in_lock();
    $display("events: lock heads, %0d heads for another group of the locked class with the locked group spent, %0d with it unspent, %0d for other classes",
             checks.lock_heads_spent - cases[0], checks.lock_heads_class - cases[1], checks.lock_heads_other - cases[2]);
    if (checks.lock_heads_spent == cases[0] || checks.lock_heads_other == cases[2])
      fail("events: no head for another group of a spent locked class, or for another class, during a locked packet");

    first_cells_spending();
    $display("events: first cells, %0d first cells of locked packets spent their group beside an eligible group",
             checks.first_cells_spent - cases[3]);
    if (checks.first_cells_spent == cases[3]) fail("events: no first cell of a locked packet spent its group beside an eligible group");

    frames_past_quantum();
    $display("events: long frames, after %0d locked packets the choice was not the next active group, and after %0d only a new round found one",
             checks.lock_ends_past_active - cases[4], checks.lock_ends_new_round - cases[5]);
    if (checks.lock_ends_past_active == cases[4] || checks.lock_ends_new_round == cases[5])
      fail("events: no locked packet ended with its class choosing past the next active group, or in a new round");
    checks.idle_check_on = 1;
  endtask

  // Class 3 group 0 sends frames of 9 to 16 cells at a group quantum of 16 cells, so that the group
  // is often spent under the lock. Once the lock shows on the pins, six heads follow in random
  // order: two for other groups of class 3, two for groups 0 and 2 of class 5 and two for groups 1
  // and 3 of class 7.
  task automatic heads_in_lock();
    fork
      heads_in_lock_port(LOCK_PORTS[0]);
      heads_in_lock_port(LOCK_PORTS[1]);
      heads_in_lock_port(LOCK_PORTS[2]);
      heads_in_lock_port(LOCK_PORTS[3]);
      heads_in_lock_port(LOCK_PORTS[4]);
      heads_in_lock_port(LOCK_PORTS[5]);
      heads_in_lock_port(LOCK_PORTS[6]);
      heads_in_lock_port(LOCK_PORTS[7]);
    join
    drain(1000);
  endtask

  task automatic heads_in_lock_port(int port);
    int locked = (port << 8) | (3 << 5);
    int others [6] = '{(3 << 5) | (1 << 3), (3 << 5) | (2 << 3), 5 << 5, (5 << 5) | (2 << 3), (7 << 5) | (1 << 3), (7 << 5) | (3 << 3)};
    repeat (24) begin
      int unsigned waited = 0;
      qm.add_packet(locked, 256 * (9 + random_below(8)));
      while (checks.lock_qid[port] != locked && waited < 400) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= 400) begin
        fail($sformatf("events: port %0d never locked on queue 0x%03x", port, locked));
        return;
      end
      others.shuffle();
      foreach (others[index]) begin
        wait_cycles(random_below(3));
        qm.add_packet((port << 8) | others[index] | random_below(8), 1 + random_below(1024));
      end
      waited = 0;
      while (port_cells_held(port) && waited < 600) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= 600) begin
        fail($sformatf("events: port %0d left cells uncommanded 600 cycles after a locked packet with heads for other groups", port));
        return;
      end
    end
  endtask

  function automatic bit port_cells_held(int port);
    for (int qid = port << 8; qid < (port + 1) << 8; qid++)
      if (qm.packets_held(qid) != 0) return 1;
    return 0;
  endfunction

  // Groups 0 and 1 of class 0 hold four queues each with frames of 1 to 4 cells, at the reset group
  // quantum of four cells.
  task automatic first_cells_spending();
    foreach (LOCK_PORTS[index])
      for (int group = 0; group < 2; group++)
        for (int queue_index = 0; queue_index < 4; queue_index++) begin
          int qid = (LOCK_PORTS[index] << 8) | (group << 3) | queue_index;
          backlog_queue.push_back(qid);
          queue_mix[qid] = 12;
        end
    backlog_depth = 2;
    backlog_on = 1;
    fill_backlog();
    wait_cycles(1500);
    drain(2000);
    backlog_queue.delete();
  endtask

  // Groups 0 to 2 of class 0 hold one queue each, at the reset group quantum of four cells. Each
  // queue gets a new frame a few cycles after the last one left, of 5 to 7 cells when the group's
  // deficit allows it without debt, and else of as many cells as it allows.
  task automatic frames_past_quantum();
    longint empty_since [8][3];
    foreach (empty_since[index, group]) empty_since[index][group] = cycle;
    for (int step = 0; step < 1500; step++) begin
      @(negedge clk);
      foreach (LOCK_PORTS[index])
        for (int group = 0; group < 3; group++) begin
          int port = LOCK_PORTS[index];
          int qid = (port << 8) | (group << 3);
          if (qm.packets_held(qid) != 0) empty_since[index][group] = cycle;
          else if (cycle > empty_since[index][group] + 1 && random_below(6) == 0)
            qm.add_packet(qid, 256 * frame_cells(port, group));
        end
    end
    drain(1000);
  endtask

  // The deficit that the group will start the frame with, and the most cells that leave it above
  // zero once its next quantum is added. The model grants a frame's last cell in the cycle after
  // its command, so the caller waits two cycles after the queue manager has executed it.
  function automatic int frame_cells(int port, int group);
    int quantum = dqs_ref_model::bytes_of(model.group_quantum[port][0]);
    int start = model.group_deficit[port][0][group] + (model.group_owed[port][0][group] ? quantum : 0);
    int most = (start + quantum - 1) / 256;
    if (most >= 7) return 5 + random_below(3);
    if (most >= 5) return 5 + random_below(most - 4);
    return most < 1 ? 1 : 1 + random_below(most);
  endfunction

  // ORDER
  // Word credit runs short, so most commands wait in the FIFO macro. Every port is in cell mode
  // and unpaused, so each grant must be the model's at the pick cycle that the pins give.
  task automatic test_order();
    backlog_ports(0, 15, 4, 2, 4, 0);
    for (int port = 0; port < 16; port++) checks.exact_port[port] = 1;
    backlog_on = 1;
    fill_backlog();
    wait_cycles(3000);
    $display("order: %0d words, credit left %0d %0d %0d %0d", qm.words_seen[0] + qm.words_seen[1] +
             qm.words_seen[2] + qm.words_seen[3], qm.credit_count[0], qm.credit_count[1], qm.credit_count[2],
             qm.credit_count[3]);
    drain(20000);
    $display("order: %0d grants compared with the model one by one", checks.exact_grants);
  endtask

  // PAUSE
  // Port 4 in packet mode is paused on class 0 while locked on a 64-cell packet of that class,
  // with class 1 waiting. The other ports see random pauses of classes 0 to 3.
  task automatic test_pause();
    longint release_at [128];
    int unsigned locked_tests = 0;
    set_port_modes(0, 4'b1111);
    set_port_modes(1, 4'b1111);
    backlog_ports(0, 3, 4, 2, 2, 5);
    backlog_ports(5, 15, 4, 2, 2, 5);
    backlog_ports(4, 4, 1, 1, 1, 1);
    backlog_queue.push_back(12'h420);
    queue_mix[12'h420] = 1;
    backlog_on = 1;
    fill_backlog();
    foreach (release_at[index]) release_at[index] = -1;
    for (int round = 0; round < 3; round++) begin
      int unsigned waited = 0;
      qm.add_packet(12'h408, 16384);
      while (!(checks.lock_qid[4] == 12'h408 && qm.cells_sent[12'h408] >= 4) && waited < 3000) begin
        @(negedge clk);
        waited++;
        for (int index = 0; index < 128; index++)
          if (release_at[index] >= 0 && cycle >= release_at[index]) begin
            pause_level[index] = 0;
            release_at[index] = -1;
          end
        if (random_below(100) < 4) begin
          int port = random_below(16);
          int index = port * 8 + random_below(4);
          if (port != 4 && release_at[index] < 0) begin
            pause_level[index] = 1;
            release_at[index] = cycle + 10 + random_below(150);
          end
        end
      end
      if (waited >= 3000) begin
        fail("port 4 never locked on the 64-cell packet of queue 0x408");
        break;
      end
      pause_level[32] = 1;
      waited = 0;
      while (qm.packets_held(12'h408) != 0 && waited < 400) begin
        @(negedge clk);
        waited++;
      end
      if (qm.packets_held(12'h408) != 0) fail("the locked packet of queue 0x408 was not finished under pause");
      else locked_tests++;
      wait_cycles(100);
      pause_level[32] = 0;
    end
    pause_level = 0;
    $display("pause: %0d locked packets finished under pause, model overrode pause %0d times", locked_tests,
             model.pause_overrides);
    drain(20000);
    $display("FIGURE idle_lanes_per_1000_cycles %.1f", checks.idle_lanes_per_1000_cycles());
  endtask

  // CORE RESET
  task automatic test_core_reset();
    logic [63:0] word;
    set_port_modes(0, 4'b0101);
    set_port_modes(2, 4'b1111);
    backlog_ports(0, 15, 8, 4, 8, 0);
    backlog_depth = 1;
    backlog_on = 1;
    fill_backlog();
    wait_cycles(700);

    // reset in mid traffic, with a register write waiting for the core
    fork
      pulse_core_reset(8 + random_below(12));
      begin
        int response;
        while (qs_ready) @(negedge clk);
        u_axi.write(window(0, PORT_MODE), 4'b0101, response);
        if (response != OKAY) fail($sformatf("write held over the core reset answered %0d", response));
        if (u_axi.accept_time > ready_time + 3 * period_ns * 2.0)
          fail("the write held over the core reset was not accepted in the first aclk cycles of ready");
        $display("core reset: the write held over the reset was accepted %.1f clk cycles after ready rose",
                 (u_axi.accept_time - ready_time) / period_ns);
        for (int k = 0; k < 4; k++) checks.set_port_mode(k, k % 2 == 0);
      end
    join
    if (!first_ready_event) fail("no status event was sent in the first cycle of ready");
    set_port_modes(2, 4'b1111);
    wait_cycles(1500);
    drain(20000);

    // core reset during node reads
    for (int round = 0; round < 4; round++) begin
      fork
        begin
          int response;
          logic [31:0] data;
          u_axi.write(window(round, NODE_READ), (round << 8) | 8'h11, response);
          if (response != OKAY && response != SLVERR) fail($sformatf("NODE_READ under core reset answered %0d", response));
          u_axi.read(window(round, NODE_DATA_LO), data, response);
          if (response != OKAY && response != SLVERR) fail($sformatf("NODE_DATA_LO under core reset answered %0d", response));
        end
        begin
          repeat (round * 2) @(posedge aclk);
          pulse_core_reset(6 + round);
        end
      join
      wait_cycles(20);
    end
    node_read(7, 0, 8'h33, word);
    if (word != 0) fail($sformatf("queue word 0x33 of port 7 reads 0x%016x after the walker", word));

    mode_writes_in_traffic();
  endtask

  // PORT_MODE WRITES IN TRAFFIC
  // Ports 5 and 6 hold packets of 2 to 4 cells in four queues of class 0 and four of class 1. Each
  // class is unpaused in one cycle of four, class 1 two cycles after class 0, so in cell mode every
  // pick takes the other class and only a lock keeps a port on its queue. Port 6 runs one cycle
  // behind port 5, so the two are picked on cycles of opposite parity, while responses on axi_bvalid
  // keep one parity. Each write then meets one port in the cycle before it counts and the other in
  // its first cycle, and a mode taken one pick early or late shows as a grant unlike the model's.
  // Packets of at most 4 cells leave no node in debt at the reset quanta. The pauses stay on until
  // the queues are empty, because the model moves the class pointer by the pause of the pick and
  // not by that of the next cycle.
  task automatic mode_writes_in_traffic();
    int ports [2] = '{5, 6};
    int unsigned writes = 0;
    backlog_queue.delete();
    backlog_depth = 2;
    qm.turnaround_min = 0;
    qm.turnaround_max = 0;
    foreach (ports[index]) begin
      backlog_ports(ports[index], ports[index], 2, 1, 4, 11);
      checks.exact_port[ports[index]] = 1;
      pause_in_turn[ports[index]] = 1;
    end
    backlog_on = 1;
    fill_backlog();
    wait_cycles(200);
    repeat (24) begin
      set_port_modes(1, writes % 2 == 0 ? 4'b0110 : 4'b0000);
      writes++;
      wait_cycles(30 + random_below(60));
    end
    drain(4000);
    backlog_queue.delete();
    foreach (ports[index]) checks.exact_port[ports[index]] = 0;
    pause_in_turn = 0;
    $display("core_reset: %0d PORT_MODE writes in traffic, the mode shown by %0d picks in the cycle before a write counts and %0d in its first cycle",
             writes, checks.mode_decisive[0], checks.mode_decisive[1]);
    if (checks.mode_decisive[0] == 0 || checks.mode_decisive[1] == 0)
      fail("the PORT_MODE writes in traffic did not show the mode of both picks next to the pick from which a write counts");
  endtask

  // EGRESS AND SHAPERS
  // Every port first has an egress buffer of one to three places in all (set before reset), and
  // every cell must still leave against a place. After a core reset the buffers are ample and
  // ports 0 to 7 are shaped to SHAPE_RATE 25571 (0.390 cells per cycle) at the SHAPE_BURST values
  // below, of which 0 to 4 give the least depth of 5. A backlogged port must then get the bucket's
  // rate at every depth. A backlogged port keeps less than 4 cells in its bucket, so over the
  // 4,000-cycle window its count can differ from the rate only by those cells at the two ends and
  // the picks under way at each, and 0.002 cells per cycle (8 cells) is allowed either way.
  localparam int unsigned SHAPE_BURSTS [8] = '{0, 1, 3, 4, 5, 6, 8, 16};
  localparam int unsigned SHAPE_TEST_RATE = 25571;

  // After a core reset, ports in every partition are shaped at SHAPE_RATE 2000 (0.0305 cells per
  // cycle) and idle for 3,000 cycles, which fills even a bucket of 40 from empty. Each then holds two
  // packets of 1 to 8 cells in eight queues, and the checker bounds its commands from the first on.
  // The first burst must also hold at least the depth, since the two shaped ports of a partition fit
  // its two lanes. Without it, a model deeper than the bucket in the design would pass.
  localparam int unsigned BURST_PORTS [6] = '{0, 9, 5, 14, 3, 10};
  localparam int unsigned BURST_SETTINGS [6] = '{0, 0, 16, 16, 40, 40};  // SHAPE_BURST, 0 is used as 5
  localparam int unsigned BURST_RATE = 2000;
  localparam int unsigned BURST_IDLE = 3000;

  task automatic test_egress();
    real rate = real'(SHAPE_TEST_RATE) / 65536.0;
    real excess = -1000.0;

    // Drawn before any traffic, so that they follow from the seed alone and not from the design.
    draw_random_shapers();

    // one to three places
    for (int port = 0; port < 16; port++) repeat (6) qm.add_packet((port << 8) | 8'h11, 1 + random_below(256));
    drain(2000);
    wait_cycles(20);
    for (int port = 0; port < 16; port++) reg_expect(EG_CREDIT + 12'(4 * port), 32'hff, egress.places[port]);

    // shaped ports
    foreach (egress.places[port]) egress.places[port] = 32;
    pulse_core_reset(8);
    for (int port = 0; port < 8; port++) set_shaper(port, SHAPE_TEST_RATE, SHAPE_BURSTS[port]);
    backlog_ports(0, 7, 1, 1, 8, 1);
    backlog_on = 1;
    fill_backlog();
    wait_cycles(1000);
    checks.open_window();
    wait_cycles(4000);
    checks.close_window();
    for (int port = 0; port < 8; port++) begin
      real measured = checks.window_rate(port, port);
      $display("FIGURE shaper_cells_per_cycle_burst_%0d %.4f", SHAPE_BURSTS[port], measured);
      if (measured < rate - 0.002 || measured > rate + 0.002)
        fail($sformatf("port %0d runs at %.4f cells per cycle with SHAPE_RATE %0d and SHAPE_BURST %0d, expected %.4f",
                       port, measured, SHAPE_TEST_RATE, SHAPE_BURSTS[port], rate));
    end
    drain(4000);

    // first burst after an idle time
    foreach (egress.places[port]) egress.places[port] = 64;
    pulse_core_reset(8);
    backlog_queue.delete();
    foreach (BURST_PORTS[index]) set_shaper(BURST_PORTS[index], BURST_RATE, BURST_SETTINGS[index]);
    wait_cycles(BURST_IDLE);
    foreach (BURST_PORTS[index]) begin
      checks.watch_burst(BURST_PORTS[index]);
      backlog_ports(BURST_PORTS[index], BURST_PORTS[index], 4, 1, 2, 10);
    end
    backlog_on = 1;
    fill_backlog();
    wait_cycles(600);
    foreach (BURST_PORTS[index]) begin
      int port = BURST_PORTS[index];
      checks.end_burst(port);
      if (checks.burst_commands[port] == 0) begin
        fail($sformatf("port %0d sent no command after its idle time", port));
        continue;
      end
      if (checks.burst_excess[port] > excess) excess = checks.burst_excess[port];
      $display("port %0d, depth %0d: first burst %0d commands in %0d cycles (bound %.2f), %0d in the %0d cycles from the first",
               port, checks.shape_burst[port], checks.burst_length[port],
               checks.burst_end[port] - checks.burst_start[port] + 1,
               checks.burst_bound(port, checks.burst_end[port]), checks.burst_commands[port],
               cycle - checks.burst_start[port] + 1);
      if (checks.burst_length[port] < checks.shape_burst[port])
        fail($sformatf("port %0d sent a first burst of %0d commands from a full bucket of depth %0d",
                       port, checks.burst_length[port], checks.shape_burst[port]));
    end
    $display("FIGURE shaper_burst_excess_cells %.3f", excess);
    $display("FIGURE shaper_lowest_model_tokens %.3f", checks.lowest_tokens);
    foreach (BURST_PORTS[index]) set_shaper(BURST_PORTS[index], 0, 16);
    drain(4000);

    shaper_beside_busy_ports(0);
    shaper_beside_busy_ports(5);
    unshaped_beside_shaped_ports();
  endtask

  // SHAPER BESIDE BUSY PORTS
  // Port 4 is shaped and ports 5 to 7 are not, and all four hold cells all the time, so that port 4
  // often waits for a lane with its flag set. Its rate must not fall below SHAPE_RATE for it.
  // SHAPE_BURST 0 and 5 both give a depth of 5, the least one, so the two runs differ only in the
  // register value. Over the 8,000-cycle window 0.002 cells per cycle is 16 cells.
  localparam int unsigned BUSY_SHAPED_PORT = 4;
  localparam int unsigned BUSY_SHAPE_RATE = 27614;

  task automatic shaper_beside_busy_ports(int unsigned burst);
    real rate = real'(BUSY_SHAPE_RATE) / 65536.0;
    real measured;
    foreach (egress.places[port]) egress.places[port] = 64;
    egress.set_return_delay(1, 2);
    backlog_queue.delete();
    pulse_core_reset(8);
    set_shaper(BUSY_SHAPED_PORT, BUSY_SHAPE_RATE, burst);
    qm.turnaround_min = 0;
    qm.turnaround_max = 0;
    backlog_ports(4, 7, 4, 1, 2, 10);
    backlog_depth = 2;
    backlog_period = 1;
    backlog_on = 1;
    fill_backlog();
    wait_cycles(1000);
    checks.open_window();
    wait_cycles(8000);
    checks.close_window();
    measured = checks.window_rate(BUSY_SHAPED_PORT, BUSY_SHAPED_PORT);
    $display("FIGURE shaper_busy_neighbours_burst_%0d %.4f", burst, measured);
    print_rates("egress: shaper beside busy ports, ports 5 to 7", 5, 7);
    if (measured < rate - 0.002)
      fail($sformatf("port %0d runs at %.4f cells per cycle beside busy ports with SHAPE_RATE %0d and SHAPE_BURST %0d, expected %.4f",
                     BUSY_SHAPED_PORT, measured, BUSY_SHAPE_RATE, burst, rate));
    drain(4000);
    backlog_queue.delete();
    backlog_period = 4;
    egress.set_return_delay(0, 0);
  endtask

  // UNSHAPED PORT BESIDE SHAPED PORTS
  // Three ports of a partition are shaped below 0.5 cells per cycle and the fourth is not. All four
  // hold two packets of 1 to 8 cells in queues 0, 2, 4 and 6 of group 0 of classes 0 to 6, with no
  // QM turnaround. Their demand leaves the two lanes room, so the unshaped port must get a lane
  // every second cycle and each shaped port its rate. A port picked every second cycle gets exactly
  // half of the window's cycles, and one cell is allowed for the window's ends. A shaped port may
  // fall short of its rate by 0.002 cells per cycle, as beside busy ports.
  localparam int unsigned THIRD_RATES [4] = '{21845, 0, 21845, 21845};  // by port of the partition, 0 is off
  localparam int unsigned THIRD_BURSTS [4] = '{0, 0, 0, 0};
  localparam int unsigned MIXED_RATES [4] = '{27806, 0, 21581, 5890};
  localparam int unsigned MIXED_BURSTS [4] = '{0, 0, 22, 13};
  localparam int unsigned RANDOM_SETTINGS = 3;
  localparam int unsigned UNSHAPED_WINDOW = 6000;
  int          random_part [RANDOM_SETTINGS];
  int          random_unshaped [RANDOM_SETTINGS];  // port of the partition
  int unsigned random_rates [RANDOM_SETTINGS][4];
  int unsigned random_bursts [RANDOM_SETTINGS][4];
  int unsigned random_off_rate [RANDOM_SETTINGS];  // the unshaped port's rate before it is turned off

  // Shaped rates lie between 0.0625 and 0.5 cells per cycle, and SHAPE_BURST between 0 and 40.
  function automatic void draw_random_shapers();
    for (int index = 0; index < RANDOM_SETTINGS; index++) begin
      random_part[index] = random_below(4);
      random_unshaped[index] = random_below(4);
      random_off_rate[index] = 4096 + random_below(28672);
      for (int offset = 0; offset < 4; offset++) begin
        random_rates[index][offset] = offset == random_unshaped[index] ? 0 : 4096 + random_below(28672);
        random_bursts[index][offset] = random_below(41);
      end
    end
  endfunction

  // The unshaped port of a random setting is shaped first and turned off before the traffic.
  task automatic unshaped_beside_shaped_ports();
    unshaped_beside_shaped("shaper_unshaped_thirds", 1, 1, THIRD_RATES, THIRD_BURSTS, 0);
    unshaped_beside_shaped("shaper_unshaped_mixed", 1, 1, MIXED_RATES, MIXED_BURSTS, 0);
    for (int index = 0; index < RANDOM_SETTINGS; index++)
      unshaped_beside_shaped($sformatf("shaper_unshaped_random_%0d", index), random_part[index], random_unshaped[index],
                             random_rates[index], random_bursts[index], random_off_rate[index]);
  endtask

  task automatic unshaped_beside_shaped(string label, int part, int unshaped, int unsigned rates [4],
                                        int unsigned bursts [4], int unsigned off_rate);
    int open_port = part * 4 + unshaped;
    real measured;

    // settings after a core reset
    foreach (egress.places[port]) egress.places[port] = 64;
    egress.set_return_delay(1, 2);
    backlog_queue.delete();
    pulse_core_reset(8);
    for (int offset = 0; offset < 4; offset++)
      if (rates[offset] != 0) set_shaper(part * 4 + offset, rates[offset], bursts[offset]);
    if (off_rate != 0) begin
      set_shaper(open_port, off_rate, bursts[unshaped]);
      set_shaper(open_port, 0, bursts[unshaped]);
    end

    // traffic
    for (int port = part * 4; port < part * 4 + 4; port++)
      for (int class_index = 0; class_index < 7; class_index++)
        for (int index = 0; index < 8; index += 2) begin
          int qid = (port << 8) | (class_index << 5) | index;
          backlog_queue.push_back(qid);
          queue_mix[qid] = 10;
        end
    qm.turnaround_min = 0;
    qm.turnaround_max = 0;
    backlog_depth = 2;
    backlog_period = 1;
    backlog_on = 1;
    fill_backlog();
    wait_cycles(1000);
    checks.open_window();
    wait_cycles(UNSHAPED_WINDOW);
    checks.close_window();

    // A random setting's partition changes with the seed, so its figure is named by its index.
    measured = checks.window_rate(open_port, open_port);
    if (off_rate != 0)
      $display("FIGURE %s %.4f", label, measured);
    else
      for (int port = part * 4; port < part * 4 + 4; port++)
        $display("FIGURE %s_port_%0d %.4f", label, port, checks.window_rate(port, port));
    $display("egress: %s, port %0d unshaped, %0d cells in %0d cycles, %.4f cells per cycle", label, open_port,
             checks.window_grants[open_port], checks.window_cycles, measured);
    if (measured < 0.5 - 1.0 / real'(checks.window_cycles))
      fail($sformatf("%s: unshaped port %0d runs at %.4f cells per cycle beside shaped ports of its partition, expected 0.5",
                     label, open_port, measured));
    for (int offset = 0; offset < 4; offset++) begin
      int port = part * 4 + offset;
      real rate = real'(rates[offset]) / 65536.0;
      if (rates[offset] == 0) continue;
      $display("egress: %s, port %0d at SHAPE_RATE %0d (%.4f) and SHAPE_BURST %0d runs at %.4f cells per cycle",
               label, port, rates[offset], rate, bursts[offset], checks.window_rate(port, port));
      if (checks.window_rate(port, port) < rate - 0.002)
        fail($sformatf("%s: port %0d runs at %.4f cells per cycle with SHAPE_RATE %0d and SHAPE_BURST %0d, expected %.4f",
                       label, port, checks.window_rate(port, port), rates[offset], bursts[offset], rate));
    end

    // The shapers are turned off for the drain, because the slowest ones would not empty their
    // ports within its limit.
    backlog_on = 0;
    for (int offset = 0; offset < 4; offset++)
      if (rates[offset] != 0) set_shaper(part * 4 + offset, 0, 16);
    drain(4000);
    backlog_queue.delete();
    backlog_period = 4;
    egress.set_return_delay(0, 0);
  endtask

  // AXI RESET
  // Only registers that no traffic uses are written: queue profiles 8 to 15, classes 4 to 7 and
  // the burst of shapers that are off.
  logic [31:0] register_now [logic [11:0]];
  logic [31:0] register_old [logic [11:0]];
  bit          register_open [logic [11:0]];

  function automatic logic [11:0] spare_register();
    int roll = random_below(3);
    int part = random_below(4);
    if (roll == 0) return window(part, QTABLE + 12'(4 * (8 + random_below(8))));
    if (roll == 1) return window(part, (random_below(2) ? CLASS_Q : GROUP_Q) + 12'(4 * (random_below(4) * 8 + 4 + random_below(4))));
    return SHAPE_BURST + 12'(8 * random_below(16));
  endfunction

  task automatic test_axi_reset();
    backlog_ports(0, 15, 2, 2, 2, 0);
    backlog_on = 1;
    fill_backlog();
    for (int round = 0; round < 4; round++) begin
      bit resetting = 1;
      fork
        begin
          while (resetting) begin
            logic [11:0] address = spare_register();
            logic [31:0] value = 32'(1 + random_below(255));
            int response;
            if (!register_now.exists(address)) register_now[address] = 32'h10;
            if (!register_open.exists(address) || !register_open[address]) register_old[address] = register_now[address];
            register_now[address] = value;
            register_open[address] = 1;
            u_axi.write(address, value, response);
            if (response == OKAY) register_open[address] = 0;
            else if (response != DROPPED) fail($sformatf("write to 0x%03x answered %0d", address, response));
            if (!arst_n) begin
              while (!arst_n) @(negedge clk);
              address = spare_register();
              value = 32'(1 + random_below(255));
              if (!register_open.exists(address) || !register_open[address])
                register_old[address] = register_now.exists(address) ? register_now[address] : 32'h10;
              register_now[address] = value;
              register_open[address] = 1;
              u_axi.write(address, value, response);
              if (response != OKAY) fail($sformatf("write in the first aclk cycle after arst_n answered %0d", response));
              else register_open[address] = 0;
            end
          end
        end
        begin
          repeat (20 + random_below(200)) @(posedge aclk);
          random_phase();
          arst_n = 0;
          repeat (3 + random_below(4)) @(posedge aclk);
          random_phase();
          arst_n = 1;
          repeat (60) @(posedge aclk);
          resetting = 0;
        end
      join
    end

    // every register written holds its new value, or its old one where the write was dropped
    foreach (register_now[address]) begin
      logic [31:0] data;
      reg_read(address, data);
      if (register_open[address] ? (data != register_now[address] && data != register_old[address])
                                 : data != register_now[address])
        fail($sformatf("register 0x%03x reads 0x%08x, expected 0x%08x%s", address, data, register_now[address],
                       register_open[address] ? $sformatf(" or 0x%08x", register_old[address]) : ""));
    end
    $display("axi_reset: %0d registers checked after 4 resets of the AXI domain", register_now.num());
    drain(20000);

    // transfers taken just before a core reset, with an odd and an even number of responses since
    // the reset before
    pulse_core_reset(8);
    for (int reads_before = 1; reads_before <= 2; reads_before++)
      for (int fall = 1; fall <= 12; fall++)
        for (int kind = 0; kind < 4; kind++) core_reset_after_transfer(kind, reads_before, fall);
  endtask

  // A core reset takes qs_ready low FALL clk cycles after the aclk edge at which the slave takes a
  // read of QTABLE[5] of partition 0 (kind 0), a write to it (kind 1), a write to the read-only ID
  // (kind 2) or a read of STATUS (kind 3). A transfer whose response rises no later than the first
  // cycle with qs_ready low must end with its own response and data, and any other with SLVERR and
  // zero data. The reads of ID before it leave a response that differs from each own one.
  task automatic core_reset_after_transfer(int kind, int unsigned reads_before, int unsigned fall);
    logic [11:0] address = kind == 3 ? STATUS : kind == 2 ? ID : window(0, QTABLE + 12'(4 * 5));
    logic [31:0] own_data = kind == 3 ? 32'h1 : 32'h10;
    int          own_response = kind == 2 ? SLVERR : OKAY;
    bit          write = kind == 1 || kind == 2;
    logic [31:0] data = 0;
    int          response;
    int          low_step = -1;
    int          rise_step = -1;
    bit          own;
    string       history;
    if (reads_before == 1) history = "after one read of ID";
    else history = "after two reads of ID";
    repeat (reads_before) reg_expect(ID, '1, ID_VALUE);
    fork
      if (write) u_axi.write(address, 32'h0000_0021, response);
      else u_axi.read(address, data, response);
      begin
        // Step 0 is the half cycle before the taking edge and step k the half cycle after the
        // k-th clk edge from it. rst_n falls at step FALL - 1, so that qs_ready falls at the
        // FALL-th edge and is first seen low at step FALL + 1.
        int unsigned waited = 0;
        do begin
          @(negedge clk iff !aclk);
          waited++;
        end while (!(write ? axi_awvalid && axi_awready && axi_wvalid && axi_wready : axi_arvalid && axi_arready) &&
                   waited < 100);
        if (waited >= 100) fail($sformatf("the transfer to 0x%03x was not taken within 100 aclk cycles", address));
        for (int step = 0; step < 40; step++) begin
          if (step > 0) @(negedge clk);
          if (!qs_ready && low_step < 0) low_step = step;
          if ((write ? axi_bvalid : axi_rvalid) && rise_step < 0) rise_step = step;
          if (step == fall - 1) begin
            rst_n = 0;
            reset_fall_cycle = cycle;
          end
          if (step == fall + 7) begin
            random_phase();
            rst_n = 1;
            reset_rise_cycle = cycle;
          end
        end
      end
    join
    own = rise_step >= 0 && rise_step <= low_step;
    if (write && (rise_step < 0 || response != (own ? own_response : SLVERR)))
      fail($sformatf("write to 0x%03x %s answered %0d, expected %0d, with qs_ready falling %0d and the response rising %0d clk edges after the taking edge",
                     address, history, response, own ? own_response : SLVERR, low_step - 1, rise_step - 1));
    if (!write && (rise_step < 0 || response != (own ? own_response : SLVERR) || data != (own ? own_data : 0)))
      fail($sformatf("read of 0x%03x %s answered %0d with 0x%08x, expected %0d with 0x%08x, with qs_ready falling %0d and the response rising %0d clk edges after the taking edge",
                     address, history, response, data, own ? own_response : SLVERR, own ? own_data : 32'h0,
                     low_step - 1, rise_step - 1));
    wait_ready(300);
  endtask

  // NODE READ UNDER LOAD
  // Ports 0 to 3 each hold one-cell packets on 32 queues of group 0 and build up visible cells while
  // paused, so that afterwards the lane pick grants every port in every second cycle. Port 0's head
  // events are held to one parity of cycle. An event on the pins in cycle t leaves the partition's
  // event stage in t+3 and a pick in P is on the pins in P+4, so events 7 cycles ahead of port 0's
  // commands reach the port in the cycle of its pick (offset 0), and one cycle later with offset 1.
  task automatic node_read_under_load();
    logic [63:0] word;
    logic [63:0] expected [2];
    bit          memory [2] = '{0, 1};
    int          address [2] = '{7'h62, 24};

    // known words of a paused class-6 queue
    pause_level[6] = 1;
    set_profile(12'h0c5, 9);
    qm.add_packet(12'h0c5, 600);
    expected[0] = (64'(2) << 55) | (64'(9) << 51);
    expected[1] = 64'h20;

    // visible cells built up under pause
    for (int port = 0; port < 4; port++)
      for (int class_index = 0; class_index < 4; class_index++) pause_level[port * 8 + class_index] = 1;
    backlog_ports(0, 3, 4, 1, 8, 4);
    backlog_on = 1;
    fill_backlog();
    wait_cycles(120);
    for (int port = 0; port < 4; port++)
      for (int class_index = 0; class_index < 4; class_index++) pause_level[port * 8 + class_index] = 0;
    wait_cycles(60);

    for (int offset = 0; offset < 2; offset++) begin
      longint unsigned grants_before, events_before;
      qm.event_parity[0] = int'((checks.last_command_cycle[0] + 1 + offset) % 2);
      wait_cycles(20);
      grants_before = checks.grants[0];
      events_before = qm.events_sent[0];
      wait_cycles(40);
      $display("registers: node read at event offset %0d, port 0 granted %0d times with %0d head events in 40 cycles",
               offset, checks.grants[0] - grants_before, qm.events_sent[0] - events_before);
      if (checks.grants[0] - grants_before < 19 || qm.events_sent[0] - events_before < 19 ||
          (qm.last_event_cycle[0] - checks.last_command_cycle[0] + 9) % 2 != offset)
        fail($sformatf("port 0 is not granted and sent head events every second cycle at offset %0d", offset));
      node_read(0, memory[offset], address[offset], word);
      if (word != expected[offset])
        fail($sformatf("%s word 0x%02x of port 0 reads 0x%016x under load, expected 0x%016x",
                       memory[offset] ? "group" : "queue", address[offset], word, expected[offset]));

      // A read left waiting ends while port 0 is paused, so that the next offset starts afresh.
      for (int class_index = 0; class_index < 4; class_index++) pause_level[class_index] = 1;
      wait_cycles(30);
      for (int class_index = 0; class_index < 4; class_index++) pause_level[class_index] = 0;
      wait_cycles(60);
    end

    qm.event_parity[0] = -1;
    pause_level[6] = 0;
    drain(2000);
    backlog_queue.delete();
  endtask

  // REGISTERS
  task automatic test_registers();
    logic [31:0] data;
    logic [63:0] word, expected;
    int qid;
    wait_cycles(200);

    // identity, status and reset values
    reg_expect(ID, '1, ID_VALUE);
    reg_expect(STATUS, 1, 1);
    for (int port = 0; port < 16; port++) begin
      reg_expect(SHAPE_RATE + 12'(8 * port), 32'hffff, 0);
      reg_expect(SHAPE_BURST + 12'(8 * port), 32'hff, 32'h10);
      reg_expect(EG_CREDIT + 12'(4 * port), 32'hff, egress.credit_count[port]);
    end
    for (int part = 0; part < 4; part++) begin
      reg_expect(DQ_CREDIT + 12'(4 * part), 32'hff, qm.credit_count[part]);
      for (int index = 0; index < 16; index++) reg_expect(window(part, QTABLE + 12'(4 * index)), 32'hff, 32'h10);
      for (int index = 0; index < 32; index++) begin
        reg_expect(window(part, CLASS_Q + 12'(4 * index)), 32'hff, 32'h10);
        reg_expect(window(part, GROUP_Q + 12'(4 * index)), 32'hff, 32'h10);
      end
      reg_expect(window(part, PORT_MODE), 32'hf, 0);
      reg_expect(window(part, NODE_STATUS), 1, 0);
    end

    // read and write
    for (int part = 0; part < 4; part++) begin
      for (int index = 0; index < 16; index++) reg_write(window(part, QTABLE + 12'(4 * index)), 32'((part * 16 + index * 7 + 3) % 256));
      for (int index = 0; index < 32; index++) begin
        reg_write(window(part, CLASS_Q + 12'(4 * index)), 32'((part * 32 + index * 5 + 1) % 256));
        reg_write(window(part, GROUP_Q + 12'(4 * index)), 32'((part * 32 + index * 11 + 2) % 256));
      end
      reg_write(window(part, PORT_MODE), 32'(part + 9));
    end
    for (int port = 0; port < 16; port++) begin
      reg_write(SHAPE_RATE + 12'(8 * port), 32'(port * 4099 % 65536));
      reg_write(SHAPE_BURST + 12'(8 * port), 32'(port * 13 + 1));
    end
    for (int part = 0; part < 4; part++) begin
      for (int index = 0; index < 16; index++)
        reg_expect(window(part, QTABLE + 12'(4 * index)), 32'hff, 32'((part * 16 + index * 7 + 3) % 256));
      for (int index = 0; index < 32; index++) begin
        reg_expect(window(part, CLASS_Q + 12'(4 * index)), 32'hff, 32'((part * 32 + index * 5 + 1) % 256));
        reg_expect(window(part, GROUP_Q + 12'(4 * index)), 32'hff, 32'((part * 32 + index * 11 + 2) % 256));
      end
      reg_expect(window(part, PORT_MODE), 32'hf, 32'(part + 9));
    end
    for (int port = 0; port < 16; port++) begin
      reg_expect(SHAPE_RATE + 12'(8 * port), 32'hffff, 32'(port * 4099 % 65536));
      reg_expect(SHAPE_BURST + 12'(8 * port), 32'hff, 32'(port * 13 + 1));
    end

    // back to the reset values
    for (int part = 0; part < 4; part++) begin
      for (int index = 0; index < 16; index++) reg_write(window(part, QTABLE + 12'(4 * index)), 32'h10);
      for (int index = 0; index < 32; index++) begin
        reg_write(window(part, CLASS_Q + 12'(4 * index)), 32'h10);
        reg_write(window(part, GROUP_Q + 12'(4 * index)), 32'h10);
      end
      reg_write(window(part, PORT_MODE), 0);
    end
    for (int port = 0; port < 16; port++) begin
      reg_write(SHAPE_RATE + 12'(8 * port), 0);
      reg_write(SHAPE_BURST + 12'(8 * port), 32'h10);
    end

    // errors
    begin
      logic [11:0] read_only [$];
      logic [11:0] unmapped [$];
      read_only = '{ID, STATUS, EG_CREDIT + 12'h00c, DQ_CREDIT + 12'h004};
      read_only.push_back(window(2, NODE_DATA_LO));
      read_only.push_back(window(1, NODE_DATA_HI));
      read_only.push_back(window(3, NODE_STATUS));
      unmapped = '{12'h008, 12'h0fc, 12'h180, 12'h1fc, 12'h250, 12'h7fc};
      unmapped.push_back(window(0, 12'h144));
      unmapped.push_back(window(1, 12'h164));
      unmapped.push_back(window(3, 12'h1fc));
      foreach (read_only[index]) reg_write(read_only[index], 32'h5a5a_a5a5, SLVERR);
      reg_expect(ID, '1, ID_VALUE);
      foreach (unmapped[index]) begin
        reg_read(unmapped[index], data, SLVERR);
        if (data != 0) fail($sformatf("unmapped address 0x%03x reads 0x%08x", unmapped[index], data));
        reg_write(unmapped[index], 32'hffff_ffff, SLVERR);
      end
    end

    // write-only registers read as zero, and address bits 1:0 are ignored
    reg_expect(window(1, NODE_READ), '1, 0);
    reg_expect(window(2, PROFILE_SET), '1, 0);
    reg_expect(ID + 12'h003, '1, ID_VALUE);
    reg_write(window(3, QTABLE + 12'h02a), 32'h33);
    reg_expect(window(3, QTABLE + 12'h028), 32'hff, 32'h33);
    reg_write(window(3, QTABLE + 12'h028), 32'h10);

    // node words after the walker and a profile write
    node_read(3, 0, 77, word);
    if (word != 0) fail($sformatf("queue word 77 of port 3 reads 0x%016x after the walker", word));
    set_profile(12'h1a5, 9);
    node_read(1, 0, 7'h52, word);
    expected = 64'(9) << 51;
    if (word != expected) fail($sformatf("queue word 0x52 of port 1 reads 0x%016x, expected 0x%016x", word, expected));

    // a head event held by a pause, then its grants and correction
    qid = 12'h54b;
    pause_level[5 * 8 + 2] = 1;
    wait_cycles(20);
    qm.add_packet(qid, 600);
    wait_cycles(60);
    node_read(5, 0, 7'h25, word);
    expected = 64'(2) << 55;
    if (word != expected) fail($sformatf("queue word 0x25 of port 5 reads 0x%016x, expected 0x%016x", word, expected));
    node_read(5, 1, 9, word);
    if (word != 64'h8) fail($sformatf("group word 9 of port 5 reads 0x%016x, expected 0x8", word));
    pause_level[5 * 8 + 2] = 0;
    drain(200);
    wait_cycles(40);
    node_read(5, 0, 7'h25, word);
    if (word[50:32] != {model.queue_owed[qid], 18'(model.queue_deficit[qid])} || word[31:0] != 0)
      fail($sformatf("queue word 0x25 of port 5 reads 0x%016x, model deficit %0d owed %0d", word,
                     model.queue_deficit[qid], model.queue_owed[qid]));
    node_read(5, 1, 9, word);
    if (word[37:19] != {model.group_owed[5][2][1], 18'(model.group_deficit[5][2][1])} || word[7:0] != 0)
      fail($sformatf("group word 9 of port 5 reads 0x%016x, model deficit %0d owed %0d", word,
                     model.group_deficit[5][2][1], model.group_owed[5][2][1]));

    node_read_under_load();

    // shaper at one eighth of a cell per cycle
    set_shaper(9, 16'h2000, 8);
    backlog_ports(9, 9, 2, 2, 4, 1);
    backlog_on = 1;
    fill_backlog();
    wait_cycles(300);
    checks.open_window();
    wait_cycles(2000);
    checks.close_window();
    print_rates("registers: shaped port", 9, 9);
    if (checks.window_rate(9, 9) > 0.135 || checks.window_rate(9, 9) < 0.115)
      fail($sformatf("port 9 runs at %.3f cells per cycle with SHAPE_RATE 0x2000", checks.window_rate(9, 9)));
    drain(4000);
    set_shaper(9, 0, 16);

    // counters at rest
    wait_cycles(100);
    for (int port = 0; port < 16; port++) reg_expect(EG_CREDIT + 12'(4 * port), 32'hff, egress.credit_count[port]);
    for (int part = 0; part < 4; part++) reg_expect(DQ_CREDIT + 12'(4 * part), 32'hff, qm.credit_count[part]);
  endtask

  initial begin
    string test;
    int unsigned seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fail_limit=%d", fail_limit));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    void'($value$plusargs("watch_port=%d", checks.watch_port));
    if ($test$plusargs("class7_override")) begin
      model.class7_override = 1;
      $display("the model takes the class-7 override");
    end
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test)) test = "workload";
    prepare(test);
    void'($value$plusargs("credit_percent=%d", qm.credit_percent));
    start();
    case (test)
      "workload":   test_workload();
      "latency":    test_latency();
      "fairness":   test_fairness();
      "packet":     test_packet();
      "events":     test_events();
      "order":      test_order();
      "pause":      test_pause();
      "core_reset": test_core_reset();
      "axi_reset":  test_axi_reset();
      "registers":  test_registers();
      "drr":        test_drr();
      "class7":     test_class7();
      "egress":     test_egress();
      default:      fail($sformatf("unknown test %s", test));
    endcase
    for (int part = 0; part < 4; part++) grant_last_word(part);
    $display("%0d cells commanded, largest byte gap to the model %0d (%0d against its bound), %0d lane decisions judged, %0d lanes idle beside an eligible port",
             qm.cells_commanded, checks.max_byte_gap, checks.max_byte_excess, checks.idle_checks, checks.idle_lanes);
    $display("FIFO: %0d of %0d words late, %0d written to the macro, at most %0d held, longest wait %0d cycles, %0d cycles held",
             fifo.total(fifo.words_late), fifo.total(fifo.words_sent), fifo.total(fifo.words_written), fifo.most_held,
             fifo.longest_wait, fifo.total(fifo.hold_cycles));
    finish_run();
  end

endmodule
