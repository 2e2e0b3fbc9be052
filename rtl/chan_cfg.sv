// Register port front end on clk_cfg, with the acknowledge synchronizer and the read-data register.
module chan_cfg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_core_n,
  input  logic        ack_level,
  input  logic [31:0] rdata_hold,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata
);

  logic core_ready;
  logic ack_gated;
  logic ack_seen;
  logic ack_rise;

  // CORE RESET IN CLK_CFG
  chan_sync u_core_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rst_core_n),
    .q     (core_ready)
  );

  // ACKNOWLEDGE SYNCHRONIZER
  // The core reset, synchronized to clk_cfg, clears this synchronizer through its input and clears cfg_ack.
  // cfg_ack therefore moves only at clk_cfg edges.
  assign ack_gated = ack_level & core_ready;

  chan_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_gated),
    .q     (ack_seen)
  );

  // ACKNOWLEDGE AND READ DATA
  assign ack_rise = ack_seen & core_ready & ~cfg_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cfg_ack <= 1'b0;
    else
      cfg_ack <= ack_seen & core_ready;
  end

  // rdata_hold is stable while ack_level is high, so it is taken as qualified data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cfg_rdata <= '0;
    else if (ack_rise)
      cfg_rdata <= rdata_hold;
  end

endmodule
