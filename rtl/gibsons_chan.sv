// Doppler-tracking overlap-save channelizer, one feed.
module gibsons_chan #(
  parameter int N_LANES = 6,
  parameter int SWEEP_LEAD = 24,
  parameter int SWEEP_MARGIN = 10,
  parameter int QUEUE_DEPTH = 24
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_cfg,
  input  logic         rst_cfg_n,
  input  logic         clk_ft,
  input  logic         rst_ft_n,

  input  logic         smp_valid,
  input  logic [31:0]  smp_data,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         rpt_valid,
  input  logic [27:0]  rpt_data,
  output logic         rpt_ready,

  output logic         out_valid,
  output logic [143:0] out_data,
  input  logic         out_ready,

  input  logic [128:0] ft_in,
  output logic [128:0] ft_out,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS
  logic rst_n;
  logic cfg_rst_n;
  logic ft_rst_n;

  chan_rst_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  chan_rst_sync u_rst_cfg (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_rst_n)
  );

  chan_rst_sync u_rst_ft (
    .clk       (clk_ft),
    .rst_in_n  (rst_ft_n),
    .test_mode (test_mode),
    .rst_out_n (ft_rst_n)
  );

  // Chains are stitched after placement
  assign scan_out = 8'h00;

  // FRAMER AND TRANSFORM
  logic        pair_valid;
  logic [8:0]  pair_index;
  logic [31:0] pair_old;
  logic [31:0] pair_new;
  logic        smp_drop;
  logic        spec_valid;
  logic [9:0]  spec_pos;
  logic [31:0] spec_data;
  logic        spec_parity;
  logic        spec_discard;

  chan_framer u_framer (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .pair_valid (pair_valid),
    .pair_index (pair_index),
    .pair_old   (pair_old),
    .pair_new   (pair_new),
    .smp_drop   (smp_drop)
  );

  chan_fft u_fft (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .pair_valid   (pair_valid),
    .pair_index   (pair_index),
    .pair_old     (pair_old),
    .pair_new     (pair_new),
    .spec_valid   (spec_valid),
    .spec_pos     (spec_pos),
    .spec_data    (spec_data),
    .spec_parity  (spec_parity),
    .spec_discard (spec_discard)
  );

  // BANKS AND CROSSBAR
  logic [7:0]               bank_rd_en;
  logic [63:0]              bank_rd_addr;
  logic [255:0]             bank_rd_data;
  logic [2:0]               xbar_phase;
  logic [N_LANES-1:0]       lane_rd_en;
  logic [8*N_LANES-1:0]     lane_rd_addr;
  logic [32*N_LANES-1:0]    lane_rd_data;

  chan_banks u_banks (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .spec_valid   (spec_valid),
    .spec_pos     (spec_pos),
    .spec_data    (spec_data),
    .spec_parity  (spec_parity),
    .bank_rd_en   (bank_rd_en),
    .bank_rd_addr (bank_rd_addr),
    .bank_rd_data (bank_rd_data)
  );

  chan_xbar #(
    .N_LANES (N_LANES)
  ) u_xbar (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .xbar_phase   (xbar_phase),
    .lane_rd_en   (lane_rd_en),
    .lane_rd_addr (lane_rd_addr),
    .lane_rd_data (lane_rd_data),
    .bank_rd_en   (bank_rd_en),
    .bank_rd_addr (bank_rd_addr),
    .bank_rd_data (bank_rd_data)
  );

  // TRACKER AND DISPATCH
  logic                     trk_rd_req;
  logic [9:0]               trk_rd_id;
  logic                     trk_rd_done;
  logic [31:0]              trk_rd_data;
  logic                     trk_ready;
  logic                     rpt_bad_op;
  logic                     ctrl_enable;
  logic [3:0]               status_block;
  logic [N_LANES-1:0]       lane_ready;
  logic [N_LANES-1:0]       lane_start;
  logic [10*N_LANES-1:0]    lane_job_id;
  logic [10*N_LANES-1:0]    lane_job_base;
  logic [N_LANES-1:0]       lane_job_parity;
  logic [4*N_LANES-1:0]     lane_job_block;
  logic                     dsp_overrun;

  logic                     job_valid;
  logic                     job_lost;
  logic [9:0]               job_id;
  logic [9:0]               job_center;
  logic [3:0]               job_block;
  logic                     upd_valid;
  logic [9:0]               upd_id;
  logic                     upd_open;
  logic [9:0]               upd_center;
  logic [$clog2(QUEUE_DEPTH + 1):0] queue_count;
  logic [2:0]               preload_room;
  logic                     open_parity;

  chan_tracker #(
    .SWEEP_LEAD   (SWEEP_LEAD),
    .SWEEP_MARGIN (SWEEP_MARGIN),
    .QUEUE_DEPTH  (QUEUE_DEPTH)
  ) u_tracker (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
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
    .ctrl_enable  (ctrl_enable)
  );

  chan_dispatch #(
    .N_LANES     (N_LANES),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_dispatch (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .spec_valid      (spec_valid),
    .spec_pos        (spec_pos),
    .spec_parity     (spec_parity),
    .ctrl_enable     (ctrl_enable),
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

  // LANES AND OUTPUT
  logic [127:0]             coef;
  logic [N_LANES-1:0]       res_valid;
  logic [144*N_LANES-1:0]   res_data;
  logic [N_LANES-1:0]       res_ready;

  for (genvar lane = 0; lane < N_LANES; lane++) begin : g_lane
    chan_lane #(
      .LANE (lane)
    ) u_lane (
      .clk             (clk_core),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .xbar_phase      (xbar_phase),
      .coef            (coef),
      .lane_ready      (lane_ready[lane]),
      .lane_start      (lane_start[lane]),
      .lane_job_id     (lane_job_id[10*lane +: 10]),
      .lane_job_base   (lane_job_base[10*lane +: 10]),
      .lane_job_parity (lane_job_parity[lane]),
      .lane_job_block  (lane_job_block[4*lane +: 4]),
      .rd_en           (lane_rd_en[lane]),
      .rd_addr         (lane_rd_addr[8*lane +: 8]),
      .rd_data         (lane_rd_data[32*lane +: 32]),
      .res_valid       (res_valid[lane]),
      .res_data        (res_data[144*lane +: 144]),
      .res_ready       (res_ready[lane])
    );
  end

  chan_out #(
    .N_LANES (N_LANES)
  ) u_out (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .lane_start (lane_start),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (res_ready),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (out_ready)
  );

  // REGISTER PORT
  logic        req_core;
  logic        req_we;
  logic [7:0]  req_addr;
  logic [15:0] req_wdata;
  logic        ack_level;
  logic [31:0] rdata_hold;

  chan_regs #(
    .N_LANES (N_LANES)
  ) u_regs (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .cfg_req      (req_core),
    .cfg_we       (req_we),
    .cfg_addr     (req_addr),
    .cfg_wdata    (req_wdata),
    .ack_level    (ack_level),
    .rdata_hold   (rdata_hold),
    .coef         (coef),
    .ctrl_enable  (ctrl_enable),
    .smp_drop     (smp_drop),
    .rpt_bad_op   (rpt_bad_op),
    .trk_ready    (trk_ready),
    .status_block (status_block),
    .trk_rd_req   (trk_rd_req),
    .trk_rd_id    (trk_rd_id),
    .trk_rd_done  (trk_rd_done),
    .trk_rd_data  (trk_rd_data)
  );

  chan_cfg u_cfg (
    .clk        (clk_cfg),
    .rst_n      (cfg_rst_n),
    .rst_core_n (rst_core_n),
    .test_mode  (test_mode),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata[15:0]),
    .req_core   (req_core),
    .req_we     (req_we),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack_level  (ack_level),
    .rdata_hold (rdata_hold),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata)
  );

  // FEED-THROUGH
  chan_ft u_ft (
    .clk    (clk_ft),
    .rst_n  (ft_rst_n),
    .ft_in  (ft_in),
    .ft_out (ft_out)
  );

endmodule
