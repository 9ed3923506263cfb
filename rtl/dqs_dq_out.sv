// Pin registers of the dequeue commands and of the word credits returned by the QM.
module dqs_dq_out (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             core_ready,
  input  logic [3:0]       dq_credit,
  output logic [3:0]       credit_returned,
  input  logic [3:0]       send,
  input  logic [3:0][43:0] word,
  output logic [7:0]       dq_valid,
  output logic [95:0]      dq_qid,
  output logic [63:0]      dq_len,
  output logic [7:0]       dq_eop
);

  // CREDIT PIN REGISTER
  // A credit is taken only in a cycle in which qs_ready, which is core_ready, is high.
  always_ff @(posedge clk)
    if (!reset_n)
      credit_returned <= '0;
    else
      credit_returned <= dq_credit & {4{core_ready}};

  // COMMAND PIN REGISTERS
  for (genvar partition = 0; partition < 4; partition++) begin : g_partition
    logic pin_clk;

    dqs_clock_gate u_pin_gate (
      .clk         (clk),
      .enable      (send[partition]),
      .test_enable (scan_en),
      .gated_clk   (pin_clk)
    );

    always_ff @(posedge clk)
      if (!reset_n)
        dq_valid[2 * partition +: 2] <= '0;
      else
        dq_valid[2 * partition +: 2] <= {2{send[partition]}} & {word[partition][43], word[partition][21]};

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      logic [20:0] pin_data;

      always_ff @(posedge pin_clk)
        pin_data <= word[partition][22 * lane +: 21];

      assign dq_qid[12 * (2 * partition + lane) +: 12] = pin_data[20:9];
      assign dq_len[8 * (2 * partition + lane) +: 8] = pin_data[8:1];
      assign dq_eop[2 * partition + lane] = pin_data[0];
    end

  end

endmodule
