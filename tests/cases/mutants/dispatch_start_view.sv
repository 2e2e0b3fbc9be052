// Port view of chan_dispatch (6 lanes, 52 slots) in which a lane's job fields count only in a clock with its lane_start.
module dispatch_start_view (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         spec_valid,
  input  logic [9:0]   spec_pos,
  input  logic         spec_parity,
  input  logic         ctrl_enable,
  input  logic         job_valid,
  input  logic [9:0]   job_id,
  input  logic [9:0]   job_center,
  input  logic [3:0]   job_block,
  input  logic         upd_valid,
  input  logic [9:0]   upd_id,
  input  logic         upd_open,
  input  logic [9:0]   upd_center,
  input  logic [5:0]   lane_ready,
  input  logic [5:0]   lane_full,
  output logic [5:0]   lane_start,
  output logic [149:0] lane_job_seen,
  output logic         dsp_overrun
);

  logic [59:0] lane_job_id;
  logic [59:0] lane_job_base;
  logic [5:0]  lane_job_parity;
  logic [23:0] lane_job_block;

  chan_dispatch #(
    .N_LANES     (6),
    .QUEUE_DEPTH (52)
  ) u_dispatch (
    .clk             (clk),
    .rst_n           (rst_n),
    .spec_valid      (spec_valid),
    .spec_pos        (spec_pos),
    .spec_parity     (spec_parity),
    .ctrl_enable     (ctrl_enable),
    .job_valid       (job_valid),
    .job_id          (job_id),
    .job_center      (job_center),
    .job_block       (job_block),
    .upd_valid       (upd_valid),
    .upd_id          (upd_id),
    .upd_open        (upd_open),
    .upd_center      (upd_center),
    .lane_ready      (lane_ready),
    .lane_full       (lane_full),
    .lane_start      (lane_start),
    .lane_job_id     (lane_job_id),
    .lane_job_base   (lane_job_base),
    .lane_job_parity (lane_job_parity),
    .lane_job_block  (lane_job_block),
    .dsp_overrun     (dsp_overrun)
  );

  for (genvar lane = 0; lane < 6; lane++) begin : g_lane
    assign lane_job_seen[25*lane +: 25] = lane_start[lane]
      ? {lane_job_id[10*lane +: 10], lane_job_base[10*lane +: 10], lane_job_parity[lane], lane_job_block[4*lane +: 4]}
      : 25'h0;
  end

endmodule
