// Write-back pipeline of one port's node memories, with the bypass of every read.
module dqs_write_back
  import dqs_pkg::*;
#(
  parameter int WB_DIST = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  entry_t      entry,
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
  logic   [WB_DIST-1:0] queue_match;
  logic   [WB_DIST-1:0] group_match;

  assign stage_in = {stage[WB_DIST-2:0], entry};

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
      .enable      (stage_in[index].queue_valid || stage_in[index].group_valid),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    dqs_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (stage_in[index].queue_valid),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    dqs_clock_gate u_group_gate (
      .clk         (clk),
      .enable      (stage_in[index].group_valid),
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

  // ADDRESS COMPARES
  // The compares are made in the read cycle against the stages as they stand after the edge, so the next cycle only selects.
  always_ff @(posedge clk)
    for (int index = 0; index < WB_DIST; index++) begin
      queue_match[index] <= stage_in[index].address == queue_read_address;
      group_match[index] <= stage_in[index].address[6:2] == group_read_address;
    end

  // QUEUE BYPASS
  logic [2:0][31:0] queue_field_bits;

  assign queue_field_bits[0] = 32'h0007_FFFF;
  assign queue_field_bits[1] = 32'h0078_0000;
  assign queue_field_bits[2] = 32'hFF80_0000;

  always_comb begin
    queue_word = '0;
    for (int half = 0; half < 2; half++)
      for (int field = 0; field < 3; field++) begin
        logic        taken;
        logic [31:0] value;
        taken = 1'b0;
        value = '0;
        for (int index = 0; index < WB_DIST; index++)
          if (!taken && queue_match[index] && stage[index].queue_valid && stage[index].queue_halves[half] && stage[index].queue_fields[field]) begin
            taken = 1'b1;
            value = stage[index].queue_data;
          end
        if (!taken)
          value = queue_read_data[32*half +: 32];
        queue_word[32*half +: 32] |= value & queue_field_bits[field];
      end
  end

  // GROUP BYPASS
  // An entry that sets one active bit carries that bit alone in its active field.
  always_comb begin
    group_word = group_read_data;
    for (int bit_index = 0; bit_index <= QUEUES; bit_index++) begin
      logic        taken;
      group_node_t value;
      taken = 1'b0;
      value = '0;
      for (int index = 0; index < WB_DIST; index++)
        if (!taken && group_match[index] && stage[index].group_valid && (stage[index].group_whole || (bit_index < QUEUES && stage[index].group_data.active[bit_index % QUEUES]))) begin
          taken = 1'b1;
          value = stage[index].group_data;
        end
      if (taken && bit_index < QUEUES)
        group_word.active[bit_index] = value.active[bit_index];
      if (taken && bit_index == QUEUES)
        group_word[$bits(group_node_t)-1:QUEUES] = value[$bits(group_node_t)-1:QUEUES];
    end
  end

endmodule
