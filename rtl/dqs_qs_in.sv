// Pin registers of the 8 status lanes and one relay stage toward each half of the partition row.
module dqs_qs_in (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  core_ready,
  input  logic [7:0]            qs_valid,
  input  logic [95:0]           qs_qid,
  input  logic [7:0]            qs_empty,
  input  logic [7:0]            qs_eop,
  input  logic [63:0]           qs_field,
  output logic [3:0][7:0]       evt_valid,
  output logic [1:0][79:0]      evt_qid,
  output logic [1:0][7:0]       evt_empty,
  output logic [1:0][7:0]       evt_eop,
  output logic [1:0][63:0]      evt_field
);

  // PIN REGISTERS
  // An event is taken only while qs_ready is high, so nothing enters while the core is in reset.
  logic [7:0]  pin_valid;
  logic [95:0] pin_qid;
  logic [7:0]  pin_empty;
  logic [7:0]  pin_eop;
  logic [63:0] pin_field;

  always_ff @(posedge clk)
    if (!reset_n)
      pin_valid <= '0;
    else
      pin_valid <= qs_valid & {8{core_ready}};

  for (genvar lane = 0; lane < 8; lane++) begin : g_pin
    logic pin_clk;

    dqs_clock_gate u_pin_gate (
      .clk         (clk),
      .enable      (qs_valid[lane] & core_ready),
      .test_enable (scan_en),
      .gated_clk   (pin_clk)
    );

    logic [21:0] pin_data;

    always_ff @(posedge pin_clk)
      pin_data <= {qs_qid[12 * lane +: 12], qs_empty[lane], qs_eop[lane], qs_field[8 * lane +: 8]};

    assign pin_qid[12 * lane +: 12] = pin_data[21:10];
    assign pin_empty[lane] = pin_data[9];
    assign pin_eop[lane] = pin_data[8];
    assign pin_field[8 * lane +: 8] = pin_data[7:0];
  end

  // RELAY STAGES
  // Half 0 serves partitions 0 and 1, half 1 partitions 2 and 3. Each valid is filtered
  // by qid bits 11:10 before the relay register, which keeps only qid bits 9:0.
  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      logic hit;
      logic relay_clk;

      assign hit = pin_valid[lane] & (pin_qid[12 * lane + 11] == half[0]);

      always_ff @(posedge clk)
        if (!reset_n) begin
          evt_valid[2 * half][lane] <= 1'b0;
          evt_valid[2 * half + 1][lane] <= 1'b0;
        end else begin
          evt_valid[2 * half][lane] <= hit & !pin_qid[12 * lane + 10];
          evt_valid[2 * half + 1][lane] <= hit & pin_qid[12 * lane + 10];
        end

      dqs_clock_gate u_relay_gate (
        .clk         (clk),
        .enable      (hit),
        .test_enable (scan_en),
        .gated_clk   (relay_clk)
      );

      logic [19:0] relay_data;

      always_ff @(posedge relay_clk)
        relay_data <= {pin_qid[12 * lane +: 10], pin_empty[lane], pin_eop[lane], pin_field[8 * lane +: 8]};

      assign evt_qid[half][10 * lane +: 10] = relay_data[19:10];
      assign evt_empty[half][lane] = relay_data[9];
      assign evt_eop[half][lane] = relay_data[8];
      assign evt_field[half][8 * lane +: 8] = relay_data[7:0];
    end
  end

endmodule
