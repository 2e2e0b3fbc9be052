// Burst tracker: two entry memories, the per-window sweep, reports and the indirect read.
module chan_tracker #(
  parameter int SWEEP_LEAD = 64,
  parameter int SWEEP_MARGIN = 16,
  parameter int QUEUE_DEPTH = 128
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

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
  output logic        job_lost,         // an open entry swept too late for its window
  output logic [9:0]  job_id,
  output logic [9:0]  job_center,
  output logic [3:0]  job_block,
  output logic        upd_valid,
  output logic [9:0]  upd_id,
  output logic        upd_open,
  output logic [9:0]  upd_center,
  input  logic [$clog2(QUEUE_DEPTH + 1):0] queue_count,
  input  logic [2:0]  preload_room,
  input  logic        open_parity,
  input  logic        ctrl_enable
);

  localparam logic [9:0] FIRST_STEP_POS = 10'(1024 - SWEEP_LEAD);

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
  logic       sweep_on;
  logic       sweep_end;
  logic       start_wait;           // a first step came while the previous window's sweep ran
  logic       window_late;          // the window's sweep ran past the next window's first step
  logic [8:0] wait_count;
  logic       wait_jobs;
  logic       sweep_begin;
  logic [8:0] begin_count;
  logic       begin_jobs;
  logic [9:0] last_pos;

  assign first_pos = spec_valid1 & (spec_pos1 == 10'd0);
  assign first_step = spec_valid1 & (spec_pos1 == FIRST_STEP_POS);

  // A window's sweep starts at its first step, or when the previous window's sweep ends if that is later
  assign sweep_begin = (first_step & (~sweep_on | sweep_end)) | (start_wait & sweep_end);
  assign begin_count = (start_wait & sweep_end) ? wait_count : spectrum_count;
  assign begin_jobs = (start_wait & sweep_end) ? wait_jobs : ~spec_discard1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spectrum_seen <= 1'b0;
      spectrum_count <= 9'd511;
      window_jobs <= 1'b0;
      window_late <= 1'b0;
      sweep_on <= 1'b0;
      start_wait <= 1'b0;
      status_block <= 4'd0;
      last_pos <= 10'd0;
    end else begin
      if (first_pos) begin
        spectrum_seen <= 1'b1;
        spectrum_count <= spectrum_count + 9'd1;
      end
      if (first_pos & spectrum_seen)
        status_block <= spectrum_count[3:0];
      if (spec_valid1)
        last_pos <= spec_pos1;
      if (sweep_begin) begin
        window_jobs <= begin_jobs;
        sweep_on <= 1'b1;
      end else if (sweep_end) begin
        sweep_on <= 1'b0;
      end
      if (first_step & sweep_on & ~sweep_end)
        start_wait <= 1'b1;
      else if (sweep_end)
        start_wait <= 1'b0;
      if (sweep_begin)
        window_late <= 1'b0;
      else if (first_step & sweep_on)
        window_late <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_begin)
      window_count <= begin_count;
    if (first_step) begin
      wait_count <= spectrum_count;
      wait_jobs <= ~spec_discard1;
    end
  end

  // OPEN ENTRIES
  // A copy of each entry's open bit, written at each report's E3 and cleared with the entries after reset.
  // Bit k of a memory's copy holds address 317 k mod 512, so that the sweep order of Sweep is the bit order
  // from the window's first position. Address A is bit 21 A mod 512.
  logic [511:0] open_bits [2];
  logic [9:0]   open_count [2];
  logic [9:0]   open_count_next [2];
  logic [31:0]  select_high;
  logic [15:0]  select_low;
  logic         upd_was_open;
  logic         upd_memory;

  logic [8:0]   write_address;
  logic [1:0]   write_memory;
  logic         write_open;

  assign write_address = clearing ? clear_addr : upd_id[9:1];
  assign write_memory = clearing ? 2'b11 : {upd_id[0], ~upd_id[0]};
  assign write_open = upd_open & ~clearing;

  always_comb begin
    select_high = '0;
    select_low = '0;
    select_high[write_address[8:4]] = upd_valid | clearing;
    select_low[write_address[3:0]] = 1'b1;
  end

  for (genvar memory = 0; memory < 2; memory++) begin : g_open
    for (genvar group = 0; group < 32; group++) begin : g_group
      logic        gclk;
      logic [15:0] open_flags;         // addresses 16 group to 16 group + 15

      // Each group of 16 addresses has a clock gate of its own, open only for a write to the group
      chan_clk_gate u_gate (
        .clk     (clk),
        .en      (select_high[group] & write_memory[memory]),
        .test_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        for (int offset = 0; offset < 16; offset++)
          if (select_low[offset])
            open_flags[offset] <= write_open;
      end

      for (genvar offset = 0; offset < 16; offset++) begin : g_bit
        assign open_bits[memory][(21 * (16 * group + offset)) % 512] = open_flags[offset];
      end
    end
  end

  // An open or close at E3 changes its memory's count
  logic       opened;
  logic       closed;

  assign opened = upd_valid & upd_open & ~upd_was_open;
  assign closed = upd_valid & ~upd_open & upd_was_open;

  for (genvar memory = 0; memory < 2; memory++) begin : g_count
    always_comb begin
      open_count_next[memory] = open_count[memory];
      if (upd_memory == memory[0]) begin
        if (opened)
          open_count_next[memory] = open_count[memory] + 10'd1;
        else if (closed)
          open_count_next[memory] = open_count[memory] - 10'd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        open_count[memory] <= 10'd0;
      else
        open_count[memory] <= open_count_next[memory];
    end
  end

  // SWEEP
  // Each memory searches its copy from the window's first position to bit 511 (phase 0) and then from bit 0
  // (phase 1), one group of 32 bits per clock, and holds the next open position found in its plan register.
  // The plan with the earlier step goes to E0, unless a spilled report or an indirect read takes its slot.
  localparam int IN_FLIGHT_W = 4;

  logic [8:0]  start_position;
  logic [9:0]  pointer [2];           // {phase, group, bit} of the next position to search
  logic [9:0]  pointer_next [2];
  logic [1:0]  searched;              // no open position is left in the window's range
  logic [1:0]  searched_next;
  logic [1:0]  plan_valid;
  logic [9:0]  plan_key [2];          // {phase, position}
  logic [1:0]  found;
  logic [9:0]  found_key [2];
  logic [9:0]  skip_pointer [2];
  logic [1:0]  skip;
  logic [1:0]  finish;
  logic [1:0]  blocked;
  logic [1:0]  issue;
  logic [1:0]  wanted;
  logic [1:0]  refill;
  logic [8:0]  sweep_half [2];
  logic        spill [2];
  logic        read_memory_go [2];

  logic [8:0]  begin_position;

  // Position of step 0: address R at position 21 R mod 512, since 317 x 21 = 1 (mod 512)
  assign begin_position = 9'(begin_count * 9'd21);

  always_ff @(posedge clk) begin
    if (sweep_begin)
      start_position <= begin_position;
  end

  for (genvar memory = 0; memory < 2; memory++) begin : g_search
    logic        phase;
    logic [3:0]  group;
    logic [4:0]  first_bit;
    logic [31:0] word;
    logic [31:0] word_mask;
    logic [31:0] candidates;
    logic [15:0] group_open;
    logic [15:0] later_groups;
    logic [4:0]  found_bit;
    logic [3:0]  next_group;
    logic        in_end_group;

    assign phase = pointer[memory][9];
    assign group = pointer[memory][8:5];
    assign first_bit = pointer[memory][4:0];
    assign word = open_bits[memory][32*group +: 32];
    assign in_end_group = phase & (group == start_position[8:5]);

    // Bits at or after the pointer, and in phase 1 before the window's first position
    always_comb begin
      for (int b = 0; b < 32; b++)
        word_mask[b] = (5'(b) >= first_bit) & ~(in_end_group & (5'(b) >= start_position[4:0]));
    end

    assign candidates = word & word_mask;

    always_comb begin
      found_bit = '0;
      for (int b = 31; b >= 0; b--)
        if (candidates[b]) found_bit = 5'(b);
    end

    for (genvar g = 0; g < 16; g++) begin : g_group
      assign group_open[g] = |open_bits[memory][32*g +: 32];
    end

    always_comb begin
      for (int g = 0; g < 16; g++)
        later_groups[g] = group_open[g] & (4'(g) > group) & ~(phase & (4'(g) > start_position[8:5]));
      next_group = '0;
      for (int g = 15; g >= 0; g--)
        if (later_groups[g]) next_group = 4'(g);
    end

    assign found[memory] = |candidates;
    assign found_key[memory] = {phase, group, found_bit};
    assign skip[memory] = ~found[memory] & ((|later_groups) | ~phase);
    assign skip_pointer[memory] = (|later_groups) ? {phase, next_group, 5'd0} : 10'b10_0000_0000;
    assign finish[memory] = ~found[memory] & ~(|later_groups) & phase;
    assign blocked[memory] = spill[memory] | read_memory_go[memory];
  end

  // Back-pressure: a plan is made only while the queue has room for it and every job in flight, counting
  // the free preload registers for a window that is not open yet, unless the entries left would then
  // not all be swept before the next window's first step
  logic [IN_FLIGHT_W-1:0] in_flight;
  logic [9:0]             left [2];
  logic [9:0]             entries_left [2];
  logic [10:0]            remaining;
  logic [10:0]            positions_left;
  logic                   may_hold;
  logic                   room;
  logic                   next_window;
  logic [IN_FLIGHT_W-1:0] to_queue;
  logic                   plan_go;
  logic [3:0]             sweep_valid_line [2];
  logic                   dual;

  always_comb begin
    in_flight = IN_FLIGHT_W'(plan_valid[0]) + IN_FLIGHT_W'(plan_valid[1]);
    for (int stage = 0; stage < 4; stage++)
      in_flight = in_flight + IN_FLIGHT_W'(sweep_valid_line[0][stage]) + IN_FLIGHT_W'(sweep_valid_line[1][stage]);
  end
  assign next_window = window_count[0] != open_parity;
  assign to_queue = (next_window & ({1'b0, in_flight} < {1'b0, preload_room})) ? '0
                  : next_window ? in_flight + IN_FLIGHT_W'(1) - preload_room : in_flight + IN_FLIGHT_W'(1);
  assign room = (8'(queue_count) + 8'(to_queue)) <= 8'(QUEUE_DEPTH);
  assign remaining = 11'(entries_left[0]) + 11'(entries_left[1]);
  assign positions_left = {1'b0, FIRST_STEP_POS - 10'd1 - last_pos};
  assign may_hold = (remaining + 11'(SWEEP_MARGIN)) <= positions_left;
  assign plan_go = sweep_on & trk_ready & (room | ~may_hold | ~window_jobs | window_late);

  // Both memories issue in one clock when no job can take the queue's room: in window 0, in a late window,
  // and when the entries left need every clock and the queue is full or dispatch is disabled. Of two jobs
  // that reach E3 together, TRK1's is lost.
  assign dual = ~window_jobs | window_late | (~may_hold & (~room | ~ctrl_enable));

  // The earlier step of the two plans issues; a tie goes to TRK0, whose step is the even one
  assign issue[0] = plan_valid[0] & ~blocked[0] & (dual | ~plan_valid[1] | blocked[1] | (plan_key[0] <= plan_key[1]));
  assign issue[1] = plan_valid[1] & ~blocked[1] & (dual | ~issue[0]);
  assign sweep_half[0] = 9'(plan_key[0][8:0] * 9'd317);
  assign sweep_half[1] = 9'(plan_key[1][8:0] * 9'd317);
  // One plan is made per clock, the earlier step first, so the room counts it exactly. A memory whose search has
  // ended makes no plan, so a bit opened after the end waits for the next window.
  assign wanted = (issue | ~plan_valid) & found & ~searched;
  assign refill[0] = plan_go & wanted[0] & (dual | ~wanted[1] | (found_key[0] <= found_key[1]));
  assign refill[1] = plan_go & wanted[1] & (dual | ~refill[0]);
  assign sweep_end = sweep_on & (&searched) & ~(|plan_valid);

  for (genvar memory = 0; memory < 2; memory++) begin : g_plan
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pointer[memory] <= '0;
        searched[memory] <= 1'b1;
        plan_valid[memory] <= 1'b0;
      end else if (sweep_begin) begin
        pointer[memory] <= {1'b0, begin_position};
        searched[memory] <= 1'b0;
        plan_valid[memory] <= 1'b0;
      end else begin
        pointer[memory] <= pointer_next[memory];
        searched[memory] <= searched_next[memory];
        if (refill[memory])
          plan_valid[memory] <= 1'b1;
        else if (issue[memory])
          plan_valid[memory] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (refill[memory])
        plan_key[memory] <= found_key[memory];
    end
  end

  // ENTRIES LEFT
  // left counts the open bits at or after the pointer in the window's order, and a plan not yet issued is an entry
  // left too. An open or close at E3 changes left only when its bit lies at or after the pointer as the edge
  // leaves it, so an id opened behind the pointer waits for the next window and one closed behind it was visited.
  logic [8:0]  write_position;
  logic [9:0]  write_key;
  logic [1:0]  ahead;

  // Address A is bit 21 A mod 512, and bits before the window's first position come in phase 1
  assign write_position = 9'(upd_id[9:1] * 9'd21);
  assign write_key = {write_position < start_position, write_position};

  for (genvar memory = 0; memory < 2; memory++) begin : g_left
    always_comb begin
      pointer_next[memory] = pointer[memory];
      if (refill[memory])
        pointer_next[memory] = found_key[memory] + 10'd1;
      else if (sweep_on & ~searched[memory] & skip[memory])
        pointer_next[memory] = skip_pointer[memory];
    end

    assign searched_next[memory] = searched[memory] | (sweep_on & finish[memory]);
    assign ahead[memory] = (upd_memory == memory[0]) & sweep_on & ~searched_next[memory]
                         & (write_key >= pointer_next[memory]);
    assign entries_left[memory] = left[memory] + 10'(plan_valid[memory]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        left[memory] <= 10'd0;
      else if (sweep_begin)
        left[memory] <= open_count_next[memory];
      else
        left[memory] <= left[memory] - 10'(refill[memory]) + 10'(opened & ahead[memory])
                      - 10'(closed & ahead[memory]);
    end
  end

  // PORT HOLD
  // A spilled report or an indirect read takes its memory's slot before the sweep. rpt_ready stays low while the
  // sweep may plan and a memory with entries left needs every slot: when its entries left, with M and one position
  // in 8, reach the positions left, or when fewer than 8 jobs of the open window are queued, less than one round
  // of the lanes. Indirect reads are not held.
  logic        sweep_going;
  logic        queue_short;
  logic [1:0]  port_hold;

  assign sweep_going = sweep_on & (room | ~may_hold | ~window_jobs | window_late);
  assign queue_short = window_jobs & ~window_late & ~next_window & (queue_count < 8);

  for (genvar memory = 0; memory < 2; memory++) begin : g_hold
    assign port_hold[memory] = sweep_going & (entries_left[memory] != 10'd0)
      & (((11'(entries_left[memory]) + 11'(SWEEP_MARGIN) + (positions_left >> 3)) >= positions_left) | queue_short);
  end

  // Window of each sweep operation, carried beside the memory pipelines to E3
  logic [3:0] sweep_jobs_line;
  logic [3:0] sweep_lost_line;
  logic [3:0] sweep_block_line [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_valid_line[0] <= 4'd0;
      sweep_valid_line[1] <= 4'd0;
    end else begin
      sweep_valid_line[0] <= {sweep_valid_line[0][2:0], issue[0]};
      sweep_valid_line[1] <= {sweep_valid_line[1][2:0], issue[1]};
    end
  end

  always_ff @(posedge clk) begin
    sweep_jobs_line <= {sweep_jobs_line[2:0], window_jobs & ~window_late};
    sweep_lost_line <= {sweep_lost_line[2:0], window_jobs & window_late};
    sweep_block_line[0] <= window_count[3:0];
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
  // The read takes its memory's slot in the clock after rpt_ready is low, so no report meets it there,
  // and the sweep yields that slot.
  typedef enum logic [1:0] {
    READ_IDLE,
    READ_WAIT,
    READ_BUSY,
    READ_HOLD
  } read_state_t;

  read_state_t read_state;
  logic [9:0]  read_id;
  logic        read_go;
  logic        read_issue;
  logic        read_done;
  logic [31:0] read_data;

  assign read_go = (read_state == READ_WAIT) & ~accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
      read_issue <= 1'b0;
      rpt_ready <= 1'b0;
    end else begin
      read_issue <= read_go;
      rpt_ready <= trk_ready & ~accept & ~read_go & ~(|port_hold);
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
  logic        e3_was_open [2];

  for (genvar memory = 0; memory < 2; memory++) begin : g_memory
    assign sweep_go[memory] = issue[memory];
    assign read_memory_go[memory] = read_issue & (read_id[0] == memory[0]);
    assign report_go[memory] = report_entry_op & (report_id[0] == memory[0]);

    chan_tracker_update u_update (
      .clk         (clk),
      .rst_n       (rst_n),
      .clearing    (clearing),
      .clear_addr  (clear_addr),
      .sweep_go    (sweep_go[memory]),
      .sweep_addr  (sweep_half[memory]),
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
      .e3_read     (e3_read[memory]),
      .e3_was_open (e3_was_open[memory]),
      .spill       (spill[memory])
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
  logic [1:0] swept_open;
  logic       job_memory;

  assign swept_open[0] = sweep_valid_line[0][3] & p0_wdata[0][31];
  assign swept_open[1] = sweep_valid_line[1][3] & p0_wdata[1][31];
  assign job_memory = ~swept_open[0];
  assign job_valid = sweep_jobs_line[3] & (|swept_open);
  assign job_id = {p0_addr[job_memory], job_memory};
  assign job_center = p0_wdata[job_memory][9:0];
  assign job_block = sweep_block_line[3];
  assign job_lost = (sweep_lost_line[3] & (|swept_open)) | (sweep_jobs_line[3] & (&swept_open));

  assign upd_memory = e3_report[1];
  assign upd_valid = e3_report[0] | e3_report[1];
  assign upd_id = {p0_addr[upd_memory], upd_memory};
  assign upd_open = p0_wdata[upd_memory][31];
  assign upd_center = p0_wdata[upd_memory][9:0];
  assign upd_was_open = e3_was_open[upd_memory];

  // CHECKS
  // Every accepted report is written at edge a+4 or a+5: its port-0 face registers hold it before that edge.
  for (genvar memory = 0; memory < 2; memory++) begin : g_bound
    logic written;

    assign written = p0_en[memory] & e3_report[memory];

    assert property (@(posedge clk) disable iff (!rst_n)
      ($past(report_go[memory], 4) && !(written && p0_addr[memory] == $past(report_id[9:1], 4)))
      |=> (written && p0_addr[memory] == $past(report_id[9:1], 5)));
  end

  assert property (@(posedge clk) disable iff (!rst_n) sweep_valid_line[0][3] |-> e3_sweep[0]);
  assert property (@(posedge clk) disable iff (!rst_n) sweep_valid_line[1][3] |-> e3_sweep[1]);
  assert property (@(posedge clk) disable iff (!rst_n) !(first_step & start_wait));
  assert property (@(posedge clk) disable iff (!rst_n) (sweep_on & searched[0]) |-> (left[0] == 10'd0));
  assert property (@(posedge clk) disable iff (!rst_n) (sweep_on & searched[1]) |-> (left[1] == 10'd0));
  assert property (@(posedge clk) disable iff (!rst_n) (issue[0] & issue[1]) |-> dual);
  assert property (@(posedge clk) disable iff (!rst_n) !(e3_report[0] & e3_report[1]));

endmodule
