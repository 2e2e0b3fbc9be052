// Tracker, dispatch, lanes and output unit from given spectrum positions and reports, for the model's comparison.
`timescale 1ns/1ps
module tb_sweep #(
  parameter int N_LANES = 6,
  parameter int SWEEP_LEAD = 24,
  parameter int SWEEP_MARGIN = 10,
  parameter int QUEUE_DEPTH = 24,
  parameter int MAX_CLOCKS = 65536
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
  logic                   spec_discard;
  logic                   rpt_valid;
  logic [27:0]            rpt_data;
  logic                   rpt_ready;
  logic                   trk_rd_req;
  logic [9:0]             trk_rd_id;
  logic                   trk_rd_done;
  logic [31:0]            trk_rd_data;
  logic                   trk_ready;
  logic                   rpt_bad_op;
  logic [3:0]             status_block;
  logic                   job_valid;
  logic                   job_lost;
  logic [9:0]             job_id;
  logic [9:0]             job_center;
  logic [3:0]             job_block;
  logic                   upd_valid;
  logic [9:0]             upd_id;
  logic                   upd_open;
  logic [9:0]             upd_center;
  logic [$clog2(QUEUE_DEPTH + 1):0] queue_count;
  logic [2:0]             preload_room;
  logic                   open_parity;
  logic [N_LANES-1:0]     lane_ready;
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

  chan_tracker #(
    .SWEEP_LEAD   (SWEEP_LEAD),
    .SWEEP_MARGIN (SWEEP_MARGIN),
    .QUEUE_DEPTH  (QUEUE_DEPTH)
  ) u_tracker (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .spec_valid   (spec_valid),
    .spec_pos     (spec_pos),
    .spec_discard (spec_discard),
    .rpt_valid    (rpt_valid),
    .rpt_data     (rpt_data),
    .rpt_ready    (rpt_ready),
    .trk_rd_req   (trk_rd_req),
    .trk_rd_id    (trk_rd_id),
    .trk_rd_done  (trk_rd_done),
    .trk_rd_data  (trk_rd_data),
    .trk_ready    (trk_ready),
    .rpt_bad_op   (rpt_bad_op),
    .status_block (status_block),
    .job_valid    (job_valid),
    .job_lost     (job_lost),
    .job_id       (job_id),
    .job_center   (job_center),
    .job_block    (job_block),
    .upd_valid    (upd_valid),
    .upd_id       (upd_id),
    .upd_open     (upd_open),
    .upd_center   (upd_center),
    .queue_count  (queue_count),
    .preload_room (preload_room),
    .open_parity  (open_parity),
    .ctrl_enable  (1'b1)
  );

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

  // STIMULUS FILES
  // One hex word a clock in each file: spec {valid, parity, discard, pos[9:0]}, rpt {valid, data[27:0]},
  // read {valid, id[9:0]} (a register read of a tracker entry raised in that clock), ready {out_ready}.
  // A report of the rpt file is offered from its clock on: the reports wait in order, and the first is
  // presented on rpt_valid and rpt_data until a clock with rpt_ready high accepts it.
  logic [12:0] spec [MAX_CLOCKS];
  logic [28:0] rpt [MAX_CLOCKS];
  logic [10:0] read [MAX_CLOCKS];
  logic        ready [MAX_CLOCKS];
  string       spec_path;
  string       rpt_path;
  string       read_path;
  string       ready_path;
  int          clocks;
  logic [27:0] offered [$];

  initial begin
    if (!$value$plusargs("spec=%s", spec_path) || !$value$plusargs("rpt=%s", rpt_path)
        || !$value$plusargs("read=%s", read_path) || !$value$plusargs("ready=%s", ready_path)
        || !$value$plusargs("clocks=%d", clocks) || clocks > MAX_CLOCKS) begin
      $display("BENCH ERROR: +spec=, +rpt=, +read=, +ready= and +clocks= (at most %0d) are needed", MAX_CLOCKS);
      $finish;
    end
    $readmemh(spec_path, spec);
    $readmemh(rpt_path, rpt);
    $readmemh(read_path, read);
    $readmemh(ready_path, ready);
    spec_valid = 1'b0;
    spec_pos = '0;
    spec_parity = 1'b0;
    spec_discard = 1'b0;
    rpt_valid = 1'b0;
    rpt_data = '0;
    trk_rd_req = 1'b0;
    trk_rd_id = '0;
    out_ready = 1'b1;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    wait (trk_ready === 1'b1);
    @(posedge clk);

    // Clock k of the files is the k-th clock after the tracker's clear
    for (int clock = 0; clock < clocks; clock++) begin
      @(negedge clk);
      {spec_valid, spec_parity, spec_discard, spec_pos} = spec[clock];
      if (rpt[clock][28])
        offered.push_back(rpt[clock][27:0]);
      rpt_valid = offered.size() > 0;
      rpt_data = rpt_valid ? offered[0] : '0;
      if (read[clock][10]) begin
        trk_rd_req = 1'b1;
        trk_rd_id = read[clock][9:0];
      end
      out_ready = ready[clock];
      #1;
      if (rpt_valid && rpt_ready) begin
        $display("A %0d %0d %0d %0d", clock, rpt_data[27:26], rpt_data[25:16], rpt_data[15:0]);
        void'(offered.pop_front());
      end
      if (!rpt_ready)
        $display("R %0d", clock);
      for (int lane = 0; lane < N_LANES; lane++)
        if (lane_start[lane])
          $display("S %0d %0d %0d %0d %0d", clock, lane, lane_job_id[10*lane +: 10], lane_job_block[4*lane +: 4],
                   lane_job_base[10*lane +: 10]);
      if (job_valid || job_lost)
        $display("J %0d %0d %0d %0d %0d", clock, job_valid ? job_id : 10'd0, job_valid ? job_center : 10'd0,
                 job_valid ? job_block : 4'd0, job_lost);
      if (upd_valid)
        $display("U %0d %0d %0d %0d", clock, upd_id, upd_open, upd_center);
      if (dsp_overrun)
        $display("O %0d", clock);
      $display("Q %0d %0d %0d %0d", clock, queue_count, preload_room, open_parity);
      if (trk_rd_done) begin
        $display("D %0d %08x", clock, trk_rd_data);
        trk_rd_req = 1'b0;
      end
    end
    $display("BENCH END");
    $finish;
  end
endmodule
