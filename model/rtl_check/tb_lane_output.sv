// Lanes and output unit with random starts and out_ready, for the model's clock-by-clock comparison.
`timescale 1ns/1ps
module tb_lane_output #(
  parameter int N_LANES = 6,
  parameter int CLOCKS = 6000
);
  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic [2:0]             phase = 3'd0;
  logic [N_LANES-1:0]     lane_ready;
  logic [N_LANES-1:0]     lane_start;
  logic [N_LANES-1:0]     want;
  logic [N_LANES-1:0]     res_valid;
  logic [N_LANES-1:0]     res_ready;
  logic [N_LANES-1:0]     rd_en;
  logic [144*N_LANES-1:0] res_data;
  logic                   out_valid;
  logic                   out_ready;
  logic [143:0]           out_data;

  always #5 clk = ~clk;

  always_ff @(posedge clk)
    phase <= phase + 3'd1;

  // chan_dispatch starts a lane only while its lane_ready is high
  assign lane_start = lane_ready & want;

  for (genvar lane = 0; lane < N_LANES; lane++) begin : g_lane
    logic [7:0] rd_addr;

    chan_lane #(
      .LANE (lane)
    ) u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (1'b0),
      .xbar_phase      (phase),
      .coef            ('0),
      .lane_ready      (lane_ready[lane]),
      .lane_start      (lane_start[lane]),
      .lane_job_id     (10'(lane)),
      .lane_job_base   ('0),
      .lane_job_parity (1'b0),
      .lane_job_block  ('0),
      .rd_en           (rd_en[lane]),
      .rd_addr         (rd_addr),
      .rd_data         ('0),
      .res_valid       (res_valid[lane]),
      .res_data        (res_data[144*lane +: 144]),
      .res_ready       (res_ready[lane])
    );
  end

  chan_out #(
    .N_LANES (N_LANES)
  ) u_out (
    .clk        (clk),
    .rst_n      (rst_n),
    .lane_start (lane_start),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (res_ready),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (out_ready)
  );

  int seed;
  int regime;

  // out_ready changes regime every 500 clocks: high, low, 50 % and 85 % random, 16 of 64, 150 of 200.
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    want = '0;
    out_ready = 1'b1;
    regime = 0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    for (int clock = 0; clock < CLOCKS; clock++) begin
      @(negedge clk);
      if (clock % 500 == 0)
        regime = $urandom_range(0, 5);
      case (regime)
        0: out_ready = 1'b1;
        1: out_ready = 1'b0;
        2: out_ready = ($urandom_range(0, 99) < 50);
        3: out_ready = ($urandom_range(0, 99) < 85);
        4: out_ready = ((clock % 64) < 16);
        default: out_ready = ((clock % 200) < 150);
      endcase
      for (int lane = 0; lane < N_LANES; lane++)
        want[lane] = ($urandom_range(0, 99) < 90);
      #1;
      $display("C %0d %b %b %b %b %b %b", clock, lane_ready, lane_start, res_valid, res_ready, out_valid, out_ready);
    end
    $display("BENCH END");
    $finish;
  end
endmodule
