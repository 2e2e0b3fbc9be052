// Register port front end on clk_cfg, with the core request, the acknowledge synchronizer and the read-data register.
module chan_cfg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_core_n,
  input  logic        test_mode,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic        req_core,
  output logic        req_we,
  output logic [7:0]  req_addr,
  output logic [15:0] req_wdata,
  input  logic        ack_level,
  input  logic [31:0] rdata_hold,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata
);

  logic core_rst_n;
  logic state_rst_n;          // asserted only while both resets are
  logic core_ready;
  logic ack_seen;
  logic load;
  logic take;
  logic req_wait;             // a request taken while the acknowledge of the access before is still seen
  logic busy;                 // a request taken and not yet acknowledged by the core
  logic busy_last;            // busy at the edge before
  logic held;                 // the host still holds the request taken
  logic ack_done;
  logic ack_next;
  logic ack_rise;

  // CORE RESET IN CLK_CFG
  chan_rst_sync u_core_rst (
    .clk       (clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // The request state and the acknowledge synchronizer clear at once only while both resets are asserted.
  // rst_core_n alone clears them at a clk_cfg edge through core_ready, and rst_cfg_n alone leaves them running,
  // so no asynchronous clear reaches cfg_ack's next state while the host samples it.
  assign state_rst_n = rst_n | core_rst_n;

  chan_sync u_core_ready_sync (
    .clk   (clk),
    .rst_n (state_rst_n),
    .d     (rst_core_n),
    .q     (core_ready)
  );

  // CORE REQUEST
  // A request is taken at the first edge that sees it while rst_n and core_ready are high, and is performed once,
  // also when the host drops it, because req_core stays high until the core's acknowledge is seen.
  // rst_n falls between edges, so take reaches one flop at any edge (req_core, or req_wait while the acknowledge
  // before is still seen), held sets one edge after the take, and the request registers load whenever the port is
  // idle. A take at the edge where rst_n falls is then whole or none.
  assign busy = req_core | req_wait;
  assign load = cfg_req & ~busy & ~held;
  assign take = load & rst_n;
  assign ack_done = req_core & ack_seen;

  always_ff @(posedge clk or negedge state_rst_n) begin
    if (!state_rst_n)
      req_core <= 1'b0;
    else if (!core_ready)
      req_core <= 1'b0;
    else if (req_core)
      req_core <= ~ack_seen;
    else
      req_core <= (take | req_wait) & ~ack_seen;
  end

  always_ff @(posedge clk or negedge state_rst_n) begin
    if (!state_rst_n)
      req_wait <= 1'b0;
    else if (!core_ready)
      req_wait <= 1'b0;
    else
      req_wait <= (take | req_wait) & ack_seen;
  end

  always_ff @(posedge clk or negedge state_rst_n) begin
    if (!state_rst_n)
      busy_last <= 1'b0;
    else if (!core_ready)
      busy_last <= 1'b0;
    else
      busy_last <= busy;
  end

  always_ff @(posedge clk or negedge state_rst_n) begin
    if (!state_rst_n)
      held <= 1'b0;
    else if (!core_ready)
      held <= 1'b0;
    else
      held <= cfg_req & (held | (busy & ~busy_last));
  end

  // The core is in reset from the fall of rst_core_n to past the clear by core_ready, and out of reset again
  // before core_ready rises, so the request registers need no clear. Their reset values make a read of ID.
  always_ff @(posedge clk or negedge state_rst_n) begin
    if (!state_rst_n) begin
      req_we <= 1'b0;
      req_addr <= 8'h00;
      req_wdata <= 16'h0000;
    end else if (load) begin
      req_we <= cfg_we;
      req_addr <= cfg_addr;
      req_wdata <= cfg_wdata;
    end
  end

  // ACKNOWLEDGE SYNCHRONIZER
  chan_sync u_ack_sync (
    .clk   (clk),
    .rst_n (state_rst_n),
    .d     (ack_level),
    .q     (ack_seen)
  );

  // ACKNOWLEDGE AND READ DATA
  // cfg_ack rises when the core's acknowledge of a request that the host still holds is seen, and again after
  // rst_cfg_n for a request already acknowledged and still held. After rst_core_n falls it can still rise at the
  // first two edges for an acknowledge already in the synchronizer, and core_ready holds it low from the third.
  assign ack_next = core_ready & cfg_req & (cfg_ack | (held & (~busy | ack_done)));
  assign ack_rise = ack_next & ~cfg_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cfg_ack <= 1'b0;
    else
      cfg_ack <= ack_next;
  end

  // rdata_hold is stable while ack_level is high, and after the access until the next request is taken,
  // so it is taken as qualified data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cfg_rdata <= '0;
    else if (ack_rise)
      cfg_rdata <= rdata_hold;
  end

endmodule
