// Dispatch, lanes and output unit at a full feed, for the model's start-log comparison.
`timescale 1ns/1ps
module tb_dispatch #(
  parameter int N_LANES = 6,
  parameter int QUEUE_DEPTH = 24,
  parameter int MAX_CLOCKS = 16384
);
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [2:0] phase = 3'd0;

  always #5 clk = ~clk;

  always_ff @(posedge clk)
    phase <= phase + 3'd1;

  logic                   spec_valid;
  logic [9:0]             spec_pos;
  logic                   spec_parity;
  logic                   job_valid;
  logic                   job_lost;
  logic [9:0]             job_id;
  logic [9:0]             job_center;
  logic [3:0]             job_block;
  logic [N_LANES-1:0]     lane_ready;
  logic [N_LANES-1:0]     lane_full;
  logic [N_LANES-1:0]     lane_start;
  logic [10*N_LANES-1:0]  lane_job_id;
  logic [10*N_LANES-1:0]  lane_job_base;
  logic [N_LANES-1:0]     lane_job_parity;
  logic [4*N_LANES-1:0]   lane_job_block;
  logic [N_LANES-1:0]     res_valid;
  logic [N_LANES-1:0]     res_ready;
  logic [N_LANES-1:0]     rd_en;
  logic [144*N_LANES-1:0] res_data;
  logic                   out_valid;
  logic                   out_ready;
  logic [143:0]           out_data;
  logic                   dsp_overrun;
  logic                   upd_valid;
  logic [9:0]             upd_id;
  logic                   upd_open;
  logic [9:0]             upd_center;
  logic [$clog2(QUEUE_DEPTH + 1):0] queue_count;
  logic [2:0]             preload_room;
  logic                   open_parity;

  chan_dispatch #(
    .N_LANES     (N_LANES),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_dispatch (
    .clk             (clk),
    .rst_n           (rst_n),
    .spec_valid      (spec_valid),
    .spec_pos        (spec_pos),
    .spec_parity     (spec_parity),
    .ctrl_enable     (1'b1),
    .job_valid       (job_valid),
    .job_lost        (job_lost),
    .job_id          (job_id),
    .job_center      (job_center),
    .job_block       (job_block),
    .upd_valid       (upd_valid),
    .upd_id          (upd_id),
    .upd_open        (upd_open),
    .upd_center      (upd_center),
    .lane_ready      (lane_ready),
`ifdef ECO3
    .lane_full       (lane_full),
`endif
    .lane_start      (lane_start),
    .lane_job_id     (lane_job_id),
    .lane_job_base   (lane_job_base),
    .lane_job_parity (lane_job_parity),
    .lane_job_block  (lane_job_block),
    .dsp_overrun     (dsp_overrun),
    .queue_count     (queue_count),
    .preload_room    (preload_room),
    .open_parity     (open_parity)
  );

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
`ifdef ECO3
      .lane_full       (lane_full[lane]),
`endif
      .lane_start      (lane_start[lane]),
      .lane_job_id     (lane_job_id[10*lane +: 10]),
      .lane_job_base   (lane_job_base[10*lane +: 10]),
      .lane_job_parity (lane_job_parity[lane]),
      .lane_job_block  (lane_job_block[4*lane +: 4]),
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

  logic [25:0] jobs [MAX_CLOCKS];
  logic        ready [MAX_CLOCKS];
  logic [21:0] upd [MAX_CLOCKS];
  string       jobs_path;
  string       ready_path;
  string       upd_path;
  int          clocks;

  initial begin
    // One hex word a clock in each file: jobs {valid, lost, id[9:0], center[9:0], block[3:0]} from the tracker's E3,
    // ready {out_ready}, upd {valid, open, id[9:0], center[9:0]} from a report's E3 (optional; without it none)
    if (!$value$plusargs("jobs=%s", jobs_path) || !$value$plusargs("ready=%s", ready_path)
        || !$value$plusargs("clocks=%d", clocks) || clocks > MAX_CLOCKS) begin
      $display("BENCH ERROR: +jobs=, +ready= and +clocks= (at most %0d) are needed", MAX_CLOCKS);
      $finish;
    end
    $readmemh(jobs_path, jobs);
    $readmemh(ready_path, ready);
    for (int clock = 0; clock < MAX_CLOCKS; clock++)
      upd[clock] = '0;
    if ($value$plusargs("upd=%s", upd_path))
      $readmemh(upd_path, upd);
    spec_valid = 1'b0;
    spec_pos = '0;
    spec_parity = 1'b0;
    job_valid = 1'b0;
    job_lost = 1'b0;
    upd_valid = 1'b0;
    upd_id = '0;
    upd_open = 1'b0;
    upd_center = '0;
    out_ready = 1'b1;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    for (int clock = 0; clock < clocks; clock++) begin
      @(negedge clk);
      spec_valid = 1'b1;
      spec_pos = 10'(clock % 1024);
      spec_parity = 1'((clock / 1024) % 2);
      {job_valid, job_lost, job_id, job_center, job_block} = jobs[clock];
      out_ready = ready[clock];
      {upd_valid, upd_open, upd_id, upd_center} = upd[clock];
      #1;
      for (int lane = 0; lane < N_LANES; lane++)
        if (lane_start[lane])
          $display("S %0d %0d %0d", clock, lane, lane_job_id[10*lane +: 10]);
      $display("Q %0d %0d %0d %0d", clock, queue_count, preload_room, open_parity);
      if (dsp_overrun)
        $display("O %0d", clock);
    end
    $display("BENCH END");
    $finish;
  end
endmodule
