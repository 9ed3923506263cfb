// Partition registers and indirect node access on the configuration bus.
module dqs_cfg
  import dqs_pkg::*;
(
  input  logic                                             clk,
  input  logic                                             rst_n,
  input  logic                                             scan_en,
  input  logic                                             cfg_req,
  input  logic                                             cfg_write,
  input  logic [6:0]                                       cfg_addr,          // word address, byte offset bits 8:2
  input  logic [13:0]                                      cfg_wdata,         // PROFILE_SET's profile in bits 13:10
  output logic                                             cfg_ack,
  output logic [31:0]                                      cfg_rdata,
  output logic [15:0][QUANTUM_WIDTH-1:0]                   queue_units,
  output logic [PORTS-1:0][CLASSES-1:0][QUANTUM_WIDTH-1:0] class_quanta,
  output logic [PORTS-1:0][CLASSES-1:0][QUANTUM_WIDTH-1:0] group_quanta,
  output logic [PORTS-1:0]                                 packet_mode,
  output logic [PORTS-1:0]                                 profile_request,
  output logic [7:0]                                       profile_queue,
  output logic [3:0]                                       profile_value,
  input  logic [PORTS-1:0]                                 profile_done,
  output logic [PORTS-1:0]                                 node_request,
  output logic                                             node_memory,
  output logic [6:0]                                       node_word,
  input  logic [PORTS-1:0]                                 node_done,
  input  logic [PORTS-1:0][63:0]                           node_data
);

  localparam logic [6:0] CLASS_Q_WORD = 7'(CLASS_Q_OFFSET >> 2);
  localparam logic [6:0] GROUP_Q_WORD = 7'(GROUP_Q_OFFSET >> 2);
  localparam logic [6:0] PORT_MODE_WORD = 7'(PORT_MODE_OFFSET >> 2);
  localparam logic [6:0] NODE_READ_WORD = 7'(NODE_READ_OFFSET >> 2);
  localparam logic [6:0] NODE_DATA_LO_WORD = 7'(NODE_DATA_LO_OFFSET >> 2);
  localparam logic [6:0] NODE_DATA_HI_WORD = 7'(NODE_DATA_HI_OFFSET >> 2);
  localparam logic [6:0] NODE_STATUS_WORD = 7'(NODE_STATUS_OFFSET >> 2);
  localparam logic [6:0] PROFILE_SET_WORD = 7'(PROFILE_SET_OFFSET >> 2);

  // The queue quanta reach the ports raised to the minimum, which keeps the compare off the grant's path. A read returns the value written.
  function automatic logic [QUANTUM_WIDTH-1:0] at_least_minimum(input logic [QUANTUM_WIDTH-1:0] quantum);
    at_least_minimum = quantum < QUANTUM_WIDTH'(QUANTUM_MIN) ? QUANTUM_WIDTH'(QUANTUM_MIN) : quantum;
  endfunction

  // DECODE
  logic [6:0] word;
  logic       qtable_hit;
  logic       class_hit;
  logic       group_hit;
  logic [4:0] class_index;
  logic [4:0] group_index;
  logic       write;

  assign word = cfg_addr;
  assign qtable_hit = word < CLASS_Q_WORD;
  assign class_hit = word >= CLASS_Q_WORD && word < GROUP_Q_WORD;
  assign group_hit = word >= GROUP_Q_WORD && word < PORT_MODE_WORD;
  assign class_index = 5'(word - CLASS_Q_WORD);
  assign group_index = 5'(word - GROUP_Q_WORD);
  assign write = cfg_req && cfg_write;

  // QUANTA
  logic [15:0][QUANTUM_WIDTH-1:0] queue_quanta;

  // Each quantum register has its own clock gate, and all of them share one data input that holds the reset value during reset.
  logic [QUANTUM_WIDTH-1:0] quantum_input;

  assign quantum_input = rst_n ? cfg_wdata[QUANTUM_WIDTH-1:0] : QUANTUM_WIDTH'(QUANTUM_MIN);

  for (genvar index = 0; index < 16; index++) begin : g_queue_quantum
    logic                     quantum_clk;
    logic [QUANTUM_WIDTH-1:0] quantum;

    dqs_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write && qtable_hit && word[3:0] == index) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (quantum_clk)
    );

    always_ff @(posedge quantum_clk)
      quantum <= quantum_input;

    assign queue_quanta[index] = quantum;
    assign queue_units[index] = at_least_minimum(quantum);
  end

  for (genvar index = 0; index < PORTS * CLASSES; index++) begin : g_class_quantum
    logic                     class_clk;
    logic                     group_clk;
    logic [QUANTUM_WIDTH-1:0] class_quantum;
    logic [QUANTUM_WIDTH-1:0] group_quantum;

    dqs_clock_gate u_class_gate (
      .clk         (clk),
      .enable      ((write && class_hit && class_index == index) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (class_clk)
    );

    dqs_clock_gate u_group_gate (
      .clk         (clk),
      .enable      ((write && group_hit && group_index == index) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge class_clk)
      class_quantum <= quantum_input;

    always_ff @(posedge group_clk)
      group_quantum <= quantum_input;

    assign class_quanta[index / CLASSES][index % CLASSES] = class_quantum;
    assign group_quanta[index / CLASSES][index % CLASSES] = group_quantum;
  end

  // MODES
  always_ff @(posedge clk)
    if (!rst_n)
      packet_mode <= '0;
    else if (write && word == PORT_MODE_WORD)
      packet_mode <= cfg_wdata[PORTS-1:0];

  // PROFILE WRITE
  // The request is acked once the port has written it, which takes at most three cycles.
  always_ff @(posedge clk)
    if (!rst_n)
      profile_request <= '0;
    else if (write && word == PROFILE_SET_WORD)
      profile_request <= PORTS'(1) << cfg_wdata[9:8];
    else
      profile_request <= profile_request & ~profile_done;

  always_ff @(posedge clk)
    if (write && word == PROFILE_SET_WORD) begin
      profile_queue <= cfg_wdata[7:0];
      profile_value <= cfg_wdata[13:10];
    end

  // NODE READ
  logic        node_busy;
  logic [1:0]  node_port;
  logic [63:0] node_result;

  // A write to NODE_READ while a read is under way is acked and has no effect.
  assign node_busy = node_request != '0;

  always_ff @(posedge clk)
    if (!rst_n)
      node_request <= '0;
    else if (write && word == NODE_READ_WORD && !node_busy)
      node_request <= PORTS'(1) << cfg_wdata[9:8];
    else
      node_request <= node_request & ~node_done;

  always_ff @(posedge clk)
    if (write && word == NODE_READ_WORD && !node_busy) begin
      node_port <= cfg_wdata[9:8];
      node_memory <= cfg_wdata[7];
      node_word <= cfg_wdata[6:0];
    end

  logic result_clk;

  dqs_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (node_done != '0 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk)
    node_result <= rst_n ? node_data[node_port] : '0;

  // ACK AND READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (qtable_hit)
      read_value = 32'(queue_quanta[word[3:0]]);
    if (class_hit)
      read_value = 32'(class_quanta[class_index[4:3]][class_index[2:0]]);
    if (group_hit)
      read_value = 32'(group_quanta[group_index[4:3]][group_index[2:0]]);
    case (word)
      PORT_MODE_WORD:    read_value = 32'(packet_mode);
      NODE_DATA_LO_WORD: read_value = node_result[31:0];
      NODE_DATA_HI_WORD: read_value = node_result[63:32];
      NODE_STATUS_WORD:  read_value = 32'(node_busy);
      default:           ;
    endcase
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= (cfg_req && !(cfg_write && word == PROFILE_SET_WORD)) || profile_done != '0;
      cfg_rdata <= cfg_req && !cfg_write ? read_value : '0;
    end

endmodule
