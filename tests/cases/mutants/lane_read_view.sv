// Port view of lane 1 in which the read address counts only in a clock with rd_en high.
module lane_read_view (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   xbar_phase,
  input  logic [127:0] coef,
  output logic         lane_ready,
  input  logic         lane_start,
  input  logic [9:0]   lane_job_id,
  input  logic [9:0]   lane_job_base,
  input  logic         lane_job_parity,
  input  logic [3:0]   lane_job_block,
  output logic         rd_en,
  output logic [7:0]   rd_seen,
  input  logic [31:0]  rd_data,
  output logic         res_valid,
  output logic [143:0] res_data,
  input  logic         res_ready
);

  logic [7:0] rd_addr;

  chan_lane #(
    .LANE (1)
  ) u_lane (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .xbar_phase      (xbar_phase),
    .coef            (coef),
    .lane_ready      (lane_ready),
    .lane_start      (lane_start),
    .lane_job_id     (lane_job_id),
    .lane_job_base   (lane_job_base),
    .lane_job_parity (lane_job_parity),
    .lane_job_block  (lane_job_block),
    .rd_en           (rd_en),
    .rd_addr         (rd_addr),
    .rd_data         (rd_data),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .res_ready       (res_ready)
  );

  assign rd_seen = rd_en ? rd_addr : 8'h00;

endmodule
