// Rotating crossbar between the eight spectrum banks and the window lanes.
module chan_xbar #(
  parameter int N_LANES = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  output logic [2:0]            xbar_phase,
  input  logic [N_LANES-1:0]    lane_rd_en,
  input  logic [8*N_LANES-1:0]  lane_rd_addr,
  output logic [32*N_LANES-1:0] lane_rd_data,
  output logic [7:0]            bank_rd_en,
  output logic [63:0]           bank_rd_addr,
  input  logic [255:0]          bank_rd_data
);

  // Read data returns 4 clocks after the address leaves this unit, when the
  // phase has advanced by 4.
  localparam logic [2:0] RETURN_SHIFT = 3'd4;

  // PHASE
  logic [2:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      phase <= 3'd0;
    else
      phase <= phase + 3'd1;
  end

  assign xbar_phase = phase;

  // LANE SLOTS
  // Slots of lanes N_LANES to 7 are idle.
  logic       slot_en [8];
  logic [7:0] slot_addr [8];

  for (genvar lane = 0; lane < 8; lane++) begin : g_slot
    if (lane < N_LANES) begin : g_used
      assign slot_en[lane] = lane_rd_en[lane];
      assign slot_addr[lane] = lane_rd_addr[8*lane +: 8];
    end else begin : g_idle
      assign slot_en[lane] = 1'b0;
      assign slot_addr[lane] = 8'h00;
    end
  end

  // ADDRESS ROTATION
  // In phase r bank j serves lane (j - r) mod 8.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_rd_en <= 8'h00;
    end else begin
      for (int bank = 0; bank < 8; bank++)
        bank_rd_en[bank] <= slot_en[3'(bank) - phase];
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++)
      bank_rd_addr[8*bank +: 8] <= slot_addr[3'(bank) - phase];
  end

  // DATA ROTATION
  // Lane l takes the bank that it addressed 4 clocks earlier, (l + r - 4) mod 8.
  logic [31:0] bank_word [8];

  for (genvar bank = 0; bank < 8; bank++) begin : g_word
    assign bank_word[bank] = bank_rd_data[32*bank +: 32];
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < N_LANES; lane++)
      lane_rd_data[32*lane +: 32] <= bank_word[3'(lane) + phase + RETURN_SHIFT];
  end

endmodule
