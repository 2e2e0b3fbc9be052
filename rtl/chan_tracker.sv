// Burst tracker: two entry memories, the per-window sweep, reports and the indirect read.
module chan_tracker #(
  parameter int SWEEP_LEAD = 64
) (
  input  logic        clk,
  input  logic        rst_n,

  // Transform output
  input  logic        spec_valid,
  input  logic [9:0]  spec_pos,
  input  logic        spec_discard,

  // Reports
  input  logic        rpt_valid,
  input  logic [27:0] rpt_data,
  output logic        rpt_ready,

  // Register port
  input  logic        trk_rd_req,
  input  logic [9:0]  trk_rd_id,
  output logic        trk_rd_done,
  output logic [31:0] trk_rd_data,
  output logic        trk_ready,
  output logic        rpt_bad_op,
  output logic [3:0]  status_block,

  // To dispatch, from the E3 registers
  output logic        job_valid,
  output logic [9:0]  job_id,
  output logic [9:0]  job_center,
  output logic [3:0]  job_block,
  output logic        upd_valid,
  output logic [9:0]  upd_id,
  output logic        upd_open,
  output logic [9:0]  upd_center
);

  localparam logic [9:0] FIRST_STEP_POS = 10'(1024 - SWEEP_LEAD);
  localparam logic [9:0] LEAD = 10'(SWEEP_LEAD);

  // CLEAR AFTER RESET
  logic [8:0] clear_addr;
  logic       clearing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_addr <= 9'd0;
      trk_ready <= 1'b0;
    end else if (!trk_ready) begin
      clear_addr <= clear_addr + 9'd1;
      if (clear_addr == 9'd511)
        trk_ready <= 1'b1;
    end
  end

  assign clearing = ~trk_ready;

  // SPECTRUM INPUT STAGE
  logic       spec_valid1;
  logic [9:0] spec_pos1;
  logic       spec_discard1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spec_valid1 <= 1'b0;
    end else begin
      spec_valid1 <= spec_valid;
    end
  end

  always_ff @(posedge clk) begin
    spec_pos1 <= spec_pos;
    spec_discard1 <= spec_discard;
  end

  // WINDOW STATE
  // spectrum_count holds m of the spectrum being emitted. window_count holds m of the window being swept.
  logic       first_step;
  logic       first_pos;
  logic       spectrum_seen;
  logic [8:0] spectrum_count;
  logic [8:0] window_count;
  logic       window_jobs;
  logic       sweep_armed;

  assign first_pos = spec_valid1 & (spec_pos1 == 10'd0);
  assign first_step = spec_valid1 & (spec_pos1 == FIRST_STEP_POS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spectrum_seen <= 1'b0;
      spectrum_count <= 9'd511;
      window_jobs <= 1'b0;
      sweep_armed <= 1'b0;
      status_block <= 4'd0;
    end else begin
      if (first_pos) begin
        spectrum_seen <= 1'b1;
        spectrum_count <= spectrum_count + 9'd1;
      end
      if (first_pos & spectrum_seen)
        status_block <= spectrum_count[3:0];
      if (first_step) begin
        window_jobs <= ~spec_discard1;
        sweep_armed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_step)
      window_count <= spectrum_count;
  end

  // SWEEP ADDRESS PIPELINE
  // A position emitted in clock t gives its sweep step's E0 at edge t+4.
  logic       sweep_valid2;
  logic [9:0] sweep_step2;
  logic       sweep_valid3;
  logic       sweep_memory3;
  logic [8:0] sweep_half3;
  logic       sweep_jobs3;
  logic [3:0] sweep_block3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_valid2 <= 1'b0;
      sweep_valid3 <= 1'b0;
    end else begin
      sweep_valid2 <= spec_valid1 & (sweep_armed | first_step) & trk_ready;
      sweep_valid3 <= sweep_valid2;
    end
  end

  always_ff @(posedge clk) begin
    sweep_step2 <= spec_pos1 + LEAD;
    sweep_memory3 <= sweep_step2[0];
    sweep_half3 <= 9'(sweep_step2[9:1] * 9'd317) + window_count;
    sweep_jobs3 <= window_jobs;
    sweep_block3 <= window_count[3:0];
  end

  // Window of each sweep operation, carried beside the memory pipelines to E3
  logic [3:0] sweep_valid_line;
  logic [3:0] sweep_memory_line;
  logic [3:0] sweep_jobs_line;
  logic [3:0] sweep_block_line [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_valid_line <= 4'd0;
    end else begin
      sweep_valid_line <= {sweep_valid_line[2:0], sweep_valid3};
    end
  end

  always_ff @(posedge clk) begin
    sweep_memory_line <= {sweep_memory_line[2:0], sweep_memory3};
    sweep_jobs_line <= {sweep_jobs_line[2:0], sweep_jobs3};
    sweep_block_line[0] <= sweep_block3;
    sweep_block_line[1] <= sweep_block_line[0];
    sweep_block_line[2] <= sweep_block_line[1];
    sweep_block_line[3] <= sweep_block_line[2];
  end

  // REPORT PORT
  logic       accept;
  logic [1:0] report_op;
  logic [9:0] report_id;
  logic       report_entry_op;

  assign accept = rpt_valid & rpt_ready;
  assign report_op = rpt_data[27:26];
  assign report_id = rpt_data[25:16];
  assign report_entry_op = accept & (report_op != 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_bad_op <= 1'b0;
    end else begin
      rpt_bad_op <= accept & (report_op == 2'd3);
    end
  end

  // INDIRECT READ
  // The read takes a slot of its memory that neither the sweep nor a report uses,
  // and rpt_ready is low in the clock before that slot.
  typedef enum logic [1:0] {
    READ_IDLE,
    READ_WAIT,
    READ_BUSY,
    READ_HOLD
  } read_state_t;

  read_state_t read_state;
  logic [9:0]  read_id;
  logic        read_slot_free;
  logic        read_go;
  logic        read_reserve;
  logic        read_issue;
  logic        read_done;
  logic [31:0] read_data;

  assign read_slot_free = ~(sweep_valid2 & (sweep_step2[0] == read_id[0]));
  assign read_go = (read_state == READ_WAIT) & ~accept & read_slot_free;
  assign read_reserve = (read_state == READ_WAIT) & ~rpt_ready & ~read_slot_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
      read_issue <= 1'b0;
      rpt_ready <= 1'b0;
    end else begin
      read_issue <= read_go;
      rpt_ready <= trk_ready & ~accept & ~read_go & ~read_reserve;
      case (read_state)
        READ_IDLE: if (trk_rd_req & trk_ready) read_state <= READ_WAIT;
        READ_WAIT: if (read_go) read_state <= READ_BUSY;
        READ_BUSY: if (read_done) read_state <= READ_HOLD;
        default:   if (!trk_rd_req) read_state <= READ_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (read_state == READ_IDLE)
      read_id <= trk_rd_id;
  end

  // MEMORIES
  logic        sweep_go [2];
  logic        read_memory_go [2];
  logic        report_go [2];
  logic        p1_en [2];
  logic [8:0]  p1_addr [2];
  logic [31:0] p1_rdata [2];
  logic        p0_en [2];
  logic [8:0]  p0_addr [2];
  logic [31:0] p0_wdata [2];
  logic        e3_sweep [2];
  logic        e3_report [2];
  logic        e3_read [2];

  for (genvar memory = 0; memory < 2; memory++) begin : g_memory
    assign sweep_go[memory] = sweep_valid3 & (sweep_memory3 == memory[0]);
    assign read_memory_go[memory] = read_issue & (read_id[0] == memory[0]);
    assign report_go[memory] = report_entry_op & (report_id[0] == memory[0]);

    chan_tracker_update u_update (
      .clk         (clk),
      .rst_n       (rst_n),
      .clearing    (clearing),
      .clear_addr  (clear_addr),
      .sweep_go    (sweep_go[memory]),
      .sweep_addr  (sweep_half3),
      .read_go     (read_memory_go[memory]),
      .read_addr   (read_id[9:1]),
      .report_go   (report_go[memory]),
      .report_op   (report_op),
      .report_addr (report_id[9:1]),
      .report_arg  (rpt_data[15:0]),
      .p1_en       (p1_en[memory]),
      .p1_addr     (p1_addr[memory]),
      .p1_rdata    (p1_rdata[memory]),
      .p0_en       (p0_en[memory]),
      .p0_addr     (p0_addr[memory]),
      .p0_wdata    (p0_wdata[memory]),
      .e3_sweep    (e3_sweep[memory]),
      .e3_report   (e3_report[memory]),
      .e3_read     (e3_read[memory])
    );
  end

  // Port 0 only writes
  chan_sram_512x32 u_trk0 (
    .clk      (clk),
    .p0_en    (p0_en[0]),
    .p0_we    (1'b1),
    .p0_addr  (p0_addr[0]),
    .p0_wdata (p0_wdata[0]),
    .p0_rdata (),
    .p1_en    (p1_en[0]),
    .p1_addr  (p1_addr[0]),
    .p1_rdata (p1_rdata[0])
  );

  chan_sram_512x32 u_trk1 (
    .clk      (clk),
    .p0_en    (p0_en[1]),
    .p0_we    (1'b1),
    .p0_addr  (p0_addr[1]),
    .p0_wdata (p0_wdata[1]),
    .p0_rdata (),
    .p1_en    (p1_en[1]),
    .p1_addr  (p1_addr[1]),
    .p1_rdata (p1_rdata[1])
  );

  // READ RESULT
  assign read_done = e3_read[0] | e3_read[1];
  assign read_data = e3_read[1] ? p0_wdata[1] : p0_wdata[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_rd_done <= 1'b0;
    end else begin
      trk_rd_done <= read_done;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done)
      trk_rd_data <= read_data;
  end

  // TO DISPATCH
  logic job_memory;
  logic upd_memory;

  assign job_memory = sweep_memory_line[3];
  assign job_valid = sweep_valid_line[3] & sweep_jobs_line[3] & p0_wdata[job_memory][31];
  assign job_id = {p0_addr[job_memory], job_memory};
  assign job_center = p0_wdata[job_memory][9:0];
  assign job_block = sweep_block_line[3];

  assign upd_memory = e3_report[1];
  assign upd_valid = e3_report[0] | e3_report[1];
  assign upd_id = {p0_addr[upd_memory], upd_memory};
  assign upd_open = p0_wdata[upd_memory][31];
  assign upd_center = p0_wdata[upd_memory][9:0];

  // CHECKS
  // Every accepted report is written at edge a+4 or a+5: its port-0 face registers hold it before that edge.
  for (genvar memory = 0; memory < 2; memory++) begin : g_bound
    logic written;

    assign written = p0_en[memory] & e3_report[memory];

    assert property (@(posedge clk) disable iff (!rst_n)
      ($past(report_go[memory], 4) && !(written && p0_addr[memory] == $past(report_id[9:1], 4)))
      |=> (written && p0_addr[memory] == $past(report_id[9:1], 5)));
  end

  assert property (@(posedge clk) disable iff (!rst_n) sweep_valid_line[3] |-> e3_sweep[sweep_memory_line[3]]);
  assert property (@(posedge clk) disable iff (!rst_n) !(e3_report[0] & e3_report[1]));

endmodule
