// Write-back pipeline of one port's node memories, with the bypass of every read.
module dqs_write_back
  import dqs_pkg::*;
#(
  parameter int WB_DIST = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  entry_t      entry,
  input  logic        queue_load,           // stage 0 clock enables, from flops
  input  logic        group_load,
  input  logic [6:0]  queue_read_address,
  input  logic [4:0]  group_read_address,
  input  logic [63:0] queue_read_data,
  input  group_node_t group_read_data,
  output logic        queue_write_enable,
  output logic [6:0]  queue_write_address,
  output logic [63:0] queue_write_data,
  output logic [63:0] queue_write_mask,
  output logic        group_write_enable,
  output logic [4:0]  group_write_address,
  output logic [45:0] group_write_data,
  output logic [45:0] group_write_mask,
  output logic [63:0] queue_word,
  output group_node_t group_word
);

  // The last stage keeps the entry written at the last edge, which a read sampled at that edge does not see.
  entry_t [WB_DIST-1:0] stage;
  entry_t [WB_DIST-1:0] stage_in;
  logic   [WB_DIST-1:0] group_match;

  assign stage_in = {stage[WB_DIST-2:0], entry};

  // STAGE 0 ENABLES
  // The entry's valid bits come late in S2, so stage 0 is clocked on a superset of them that depends on flops alone. Its valid bits still load every cycle, and a stage whose valid bit is low is never read.
  logic [WB_DIST-1:0] queue_enable;
  logic [WB_DIST-1:0] group_enable;

  assign queue_enable[0] = queue_load;
  assign group_enable[0] = group_load;

  for (genvar index = 1; index < WB_DIST; index++) begin : g_enable
    assign queue_enable[index] = stage_in[index].queue_valid;
    assign group_enable[index] = stage_in[index].group_valid;
  end

  always_ff @(posedge clk)
    if (rst_n)
      assert (!(entry.queue_valid && !queue_load) && !(entry.group_valid && !group_load));

  // STAGES
  for (genvar index = 0; index < WB_DIST; index++) begin : g_stage
    logic        address_clk;
    logic        queue_clk;
    logic        group_clk;
    logic        queue_valid;
    logic        group_valid;
    logic [6:0]  address;
    logic [1:0]  queue_halves;
    logic [2:0]  queue_fields;
    queue_node_t queue_data;
    logic        group_whole;
    group_node_t group_data;

    dqs_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (queue_enable[index] || group_enable[index]),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    dqs_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (queue_enable[index]),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    dqs_clock_gate u_group_gate (
      .clk         (clk),
      .enable      (group_enable[index]),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge clk)
      if (!rst_n) begin
        queue_valid <= 1'b0;
        group_valid <= 1'b0;
      end else begin
        queue_valid <= stage_in[index].queue_valid;
        group_valid <= stage_in[index].group_valid;
      end

    always_ff @(posedge address_clk)
      address <= stage_in[index].address;

    always_ff @(posedge queue_clk) begin
      queue_halves <= stage_in[index].queue_halves;
      queue_fields <= stage_in[index].queue_fields;
      queue_data <= stage_in[index].queue_data;
    end

    always_ff @(posedge group_clk) begin
      group_whole <= stage_in[index].group_whole;
      group_data <= stage_in[index].group_data;
    end

    assign stage[index] = {address, queue_valid, queue_halves, queue_fields, queue_data, group_valid, group_whole, group_data};
  end

  // MACRO WRITES
  entry_t last;
  logic [31:0] field_mask;

  assign last = stage[WB_DIST-2];
  assign field_mask = {{9{last.queue_fields[2]}}, {4{last.queue_fields[1]}}, {19{last.queue_fields[0]}}};

  assign queue_write_enable = last.queue_valid;
  assign queue_write_address = last.address;
  assign queue_write_data = {last.queue_data, last.queue_data};
  assign queue_write_mask = {field_mask & {32{last.queue_halves[1]}}, field_mask & {32{last.queue_halves[0]}}};

  assign group_write_enable = last.group_valid;
  assign group_write_address = last.address[6:2];
  assign group_write_data = {8'd0, last.group_data};
  assign group_write_mask = {{38{last.group_whole}}, last.group_whole ? {QUEUES{1'b1}} : last.group_data.active};

  function automatic logic [WB_DIST-1:0] first_hit(input logic [WB_DIST-1:0] hits);
    logic seen;
    seen = 1'b0;
    for (int position = 0; position < WB_DIST; position++) begin
      first_hit[position] = hits[position] && !seen;
      seen = seen || hits[position];
    end
  endfunction

  // ADDRESS COMPARES
  // The read cycle compares the read address with every stage that will hold a write to the word. The entry made in that cycle comes late, so only its address is compared then, and S2 checks its fields. The youngest match is picked in S2 from these flops, which keeps the priority off the read address path.
  logic [1:0][2:0][WB_DIST-1:1] queue_hits;
  logic                         queue_newest;

  always_ff @(posedge clk) begin
    queue_newest <= entry.address == queue_read_address;
    for (int half = 0; half < 2; half++)
      for (int field = 0; field < 3; field++)
        for (int index = 1; index < WB_DIST; index++)
          queue_hits[half][field][index] <= stage[index-1].address == queue_read_address && stage[index-1].queue_valid && stage[index-1].queue_halves[half] && stage[index-1].queue_fields[field];
  end

  always_ff @(posedge clk)
    for (int index = 0; index < WB_DIST; index++)
      group_match[index] <= stage_in[index].address[6:2] == group_read_address;


  // QUEUE BYPASS
  // Each field takes the youngest stage that writes it, else the macro. The selects come from flops and settle while the macro is read.
  logic [2:0][31:0] queue_field_bits;

  assign queue_field_bits[0] = 32'h0007_FFFF;
  assign queue_field_bits[1] = 32'h0078_0000;
  assign queue_field_bits[2] = 32'hFF80_0000;

  always_comb begin
    queue_word = '0;
    for (int half = 0; half < 2; half++)
      for (int field = 0; field < 3; field++) begin
        logic [WB_DIST-1:0] youngest;
        logic [31:0]        value;
        youngest = first_hit({queue_hits[half][field], 1'b0});
        youngest[0] = queue_newest && stage[0].queue_valid && stage[0].queue_halves[half] && stage[0].queue_fields[field];
        if (youngest[0])
          youngest[WB_DIST-1:1] = '0;
        value = youngest == '0 ? queue_read_data[32*half +: 32] : '0;
        for (int index = 0; index < WB_DIST; index++)
          value |= youngest[index] ? stage[index].queue_data : '0;
        queue_word[32*half +: 32] |= value & queue_field_bits[field];
      end
  end

  // GROUP BYPASS
  // An entry that sets one active bit carries that bit alone in its active field.
  always_comb begin
    group_word = '0;
    for (int bit_index = 0; bit_index <= QUEUES; bit_index++) begin
      logic [WB_DIST-1:0] hits;
      logic [WB_DIST-1:0] youngest;
      group_node_t        value;
      group_node_t        field_bits;
      for (int index = 0; index < WB_DIST; index++)
        hits[index] = group_match[index] && stage[index].group_valid && (stage[index].group_whole || (bit_index < QUEUES && stage[index].group_data.active[bit_index % QUEUES]));
      youngest = first_hit(hits);
      value = hits == '0 ? group_read_data : '0;
      for (int index = 0; index < WB_DIST; index++)
        value |= youngest[index] ? stage[index].group_data : '0;
      field_bits = bit_index < QUEUES ? group_node_t'(1 << bit_index) : {{$bits(group_node_t)-QUEUES{1'b1}}, QUEUES'(0)};
      group_word |= value & field_bits;
    end
  end

endmodule
