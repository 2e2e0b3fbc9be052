// Window job dispatch: job queue, preload and next-job registers, lane starts.
module chan_dispatch #(
  parameter int N_LANES = 6,
  parameter int QUEUE_DEPTH = 128
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Transform output
  input  logic                   spec_valid,
  input  logic [9:0]             spec_pos,
  input  logic                   spec_parity,

  input  logic                   ctrl_enable,

  // From the tracker's E3 registers
  input  logic                   job_valid,
  input  logic                   job_lost,
  input  logic [9:0]             job_id,
  input  logic [9:0]             job_center,
  input  logic [3:0]             job_block,
  input  logic                   upd_valid,
  input  logic [9:0]             upd_id,
  input  logic                   upd_open,
  input  logic [9:0]             upd_center,

  // Lanes
  input  logic [N_LANES-1:0]     lane_ready,
  output logic [N_LANES-1:0]     lane_start,
  output logic [10*N_LANES-1:0]  lane_job_id,
  output logic [10*N_LANES-1:0]  lane_job_base,
  output logic [N_LANES-1:0]     lane_job_parity,
  output logic [4*N_LANES-1:0]   lane_job_block,

  output logic                   dsp_overrun,
  output logic [$clog2(QUEUE_DEPTH + 1):0] queue_count,
  output logic [2:0]             preload_room,
  output logic                   open_parity
);

  localparam int PTR_W = $clog2(QUEUE_DEPTH);
  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);
  localparam logic [PTR_W-1:0] LAST_SLOT = PTR_W'(QUEUE_DEPTH - 1);
  localparam logic [COUNT_W-1:0] DEPTH = COUNT_W'(QUEUE_DEPTH);
  localparam logic [9:0] LAST_START_POS = 10'd1016;

  // START RULE
  // A lane starts while at most 1,017 positions of the spectrum are emitted, counting this clock.
  logic [9:0] last_pos;
  logic       start_open;
  logic       flush;
  logic       flush_parity;
  logic       current_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_pos <= 10'd1023;
      flush <= 1'b0;
    end else begin
      if (spec_valid)
        last_pos <= spec_pos;
      flush <= spec_valid & (spec_pos == LAST_START_POS + 10'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (spec_valid)
      flush_parity <= spec_parity;
  end

  assign start_open = spec_valid ? (spec_pos <= LAST_START_POS) : (last_pos <= LAST_START_POS);

  // The window whose jobs the next-job registers hold; it changes at the flush.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      current_parity <= 1'b1;
    else if (flush)
      current_parity <= flush_parity;
  end

  // REPORT EFFECT
  logic [9:0] upd_base;
  logic [9:0] job_base;

  assign upd_base = {upd_center[9:2] - 8'd1, upd_center[1:0]};
  assign job_base = {job_center[9:2] - 8'd1, job_center[1:0]};

  // Block of each window in flight, by parity
  logic [3:0] window_block [2];
  logic       job_parity;

  assign job_parity = job_block[0];

  always_ff @(posedge clk) begin
    if (job_valid & ~job_parity)
      window_block[0] <= job_block;
    if (job_valid & job_parity)
      window_block[1] <= job_block;
  end

  // QUEUE
  logic [QUEUE_DEPTH-1:0] slot_valid;
  logic [QUEUE_DEPTH-1:0] slot_parity;
  logic [9:0]             slot_id [QUEUE_DEPTH];
  logic [9:0]             slot_base [QUEUE_DEPTH];
  logic [PTR_W-1:0]       write_ptr;
  logic [PTR_W-1:0]       read_ptr;
  logic [PTR_W-1:0]       boundary_ptr;
  logic [COUNT_W-1:0]     current_count;
  logic [COUNT_W-1:0]     next_count;
  logic [COUNT_W:0]       total_count;

  logic job_in;
  logic job_next;
  logic preload_free;
  logic to_preload;
  logic to_queue;
  logic queue_full;
  logic push;
  logic drop;
  logic push_current;
  logic push_next;

  logic             head_valid;
  logic             head_parity;
  logic [9:0]       head_id;
  logic [9:0]       head_base;
  logic             head_ready;
  logic             load;
  logic             pop;
  logic [N_LANES-1:0] lane_empty;

  assign total_count = current_count + next_count;
  assign queue_count = total_count;
  assign queue_full = total_count >= {1'b0, DEPTH};

  // A job of the next window goes to the preload registers first, then to the queue.
  assign job_in = job_valid & ctrl_enable;
  assign job_next = job_parity != current_parity;
  assign to_preload = job_in & job_next & ~flush & preload_free;
  assign to_queue = job_in & ~to_preload;
  assign push = to_queue & ~queue_full;
  assign drop = to_queue & queue_full;
  assign push_current = push & ~job_next;
  assign push_next = push & job_next;

  assign head_valid = slot_valid[read_ptr];
  assign head_parity = slot_parity[read_ptr];
  assign head_id = slot_id[read_ptr];
  assign head_base = slot_base[read_ptr];

  // The head moves to the lowest empty lane; a cancelled head is dropped.
  assign head_ready = (current_count != '0) & ~flush;
  assign load = head_ready & head_valid & (|lane_empty);
  assign pop = load | (head_ready & ~head_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      boundary_ptr <= '0;
      current_count <= '0;
      next_count <= '0;
    end else begin
      if (push)
        write_ptr <= (write_ptr == LAST_SLOT) ? '0 : write_ptr + 1'b1;
      if (flush)
        read_ptr <= (next_count != '0) ? boundary_ptr : write_ptr;
      else if (pop)
        read_ptr <= (read_ptr == LAST_SLOT) ? '0 : read_ptr + 1'b1;
      if (push_next & ~flush & (next_count == '0))
        boundary_ptr <= write_ptr;
      if (flush) begin
        current_count <= next_count + COUNT_W'(push);
        next_count <= '0;
      end else begin
        current_count <= current_count + COUNT_W'(push_current) - COUNT_W'(pop);
        next_count <= next_count + COUNT_W'(push_next);
      end
    end
  end

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
    logic match;

    assign match = upd_valid & slot_valid[slot] & (slot_id[slot] == upd_id);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_valid[slot] <= 1'b0;
      end else if (push && write_ptr == PTR_W'(slot)) begin
        slot_valid[slot] <= 1'b1;
      end else if ((pop && read_ptr == PTR_W'(slot)) || (flush && slot_parity[slot] == current_parity)) begin
        slot_valid[slot] <= 1'b0;
      end else if (match && !upd_open) begin
        slot_valid[slot] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (push && write_ptr == PTR_W'(slot)) begin
        slot_parity[slot] <= job_parity;
        slot_id[slot] <= job_id;
        slot_base[slot] <= job_base;
      end else if (match && upd_open) begin
        slot_base[slot] <= upd_base;
      end
    end
  end

  // PRELOAD AND NEXT-JOB REGISTERS
  logic [N_LANES-1:0] preload_valid;
  logic [9:0]         preload_id [N_LANES];
  logic [9:0]         preload_base [N_LANES];
  logic [N_LANES-1:0] preload_pick;
  logic [N_LANES-1:0] next_valid;
  logic [9:0]         next_id [N_LANES];
  logic [9:0]         next_base [N_LANES];
  logic [N_LANES-1:0] next_parity;
  logic [3:0]         next_block [N_LANES];
  logic [N_LANES-1:0] load_pick;
  logic               head_match;
  logic               old_waiting;

  assign preload_free = ~&preload_valid;
  assign open_parity = current_parity;

  always_comb begin
    preload_room = 3'(N_LANES);
    for (int lane = 0; lane < N_LANES; lane++)
      preload_room = preload_room - 3'(preload_valid[lane]);
  end
  assign lane_empty = ~next_valid;
  assign head_match = upd_valid & (head_id == upd_id);

  // Lowest free preload register and lowest empty lane
  always_comb begin
    preload_pick = '0;
    load_pick = '0;
    for (int lane = N_LANES - 1; lane >= 0; lane--) begin
      if (!preload_valid[lane]) begin
        preload_pick = '0;
        preload_pick[lane] = 1'b1;
      end
      if (lane_empty[lane]) begin
        load_pick = '0;
        load_pick[lane] = 1'b1;
      end
    end
  end

  assign lane_start = next_valid & lane_ready & {N_LANES{start_open}};

  for (genvar lane = 0; lane < N_LANES; lane++) begin : g_lane
    logic preload_match;
    logic next_match;

    assign preload_match = upd_valid & preload_valid[lane] & (preload_id[lane] == upd_id);
    assign next_match = upd_valid & next_valid[lane] & (next_id[lane] == upd_id);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        preload_valid[lane] <= 1'b0;
        next_valid[lane] <= 1'b0;
      end else begin
        if (flush)
          preload_valid[lane] <= 1'b0;
        else if (to_preload && preload_pick[lane])
          preload_valid[lane] <= 1'b1;
        else if (preload_match && !upd_open)
          preload_valid[lane] <= 1'b0;

        if (flush)
          next_valid[lane] <= preload_valid[lane] & ~(preload_match & ~upd_open);
        else if (load && load_pick[lane])
          next_valid[lane] <= ~(head_match & ~upd_open);
        else if (lane_start[lane] || (next_match && !upd_open))
          next_valid[lane] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (to_preload && preload_pick[lane] && !flush) begin
        preload_id[lane] <= job_id;
        preload_base[lane] <= job_base;
      end else if (preload_match && upd_open) begin
        preload_base[lane] <= upd_base;
      end

      if (flush) begin
        next_id[lane] <= preload_id[lane];
        next_base[lane] <= (preload_match & upd_open) ? upd_base : preload_base[lane];
        next_parity[lane] <= flush_parity;
        next_block[lane] <= window_block[flush_parity];
      end else if (load && load_pick[lane]) begin
        next_id[lane] <= head_id;
        next_base[lane] <= (head_match & upd_open) ? upd_base : head_base;
        next_parity[lane] <= head_parity;
        next_block[lane] <= window_block[head_parity];
      end else if (next_match && upd_open) begin
        next_base[lane] <= upd_base;
      end
    end

    assign lane_job_id[10*lane +: 10] = next_id[lane];
    assign lane_job_base[10*lane +: 10] = next_base[lane];
    assign lane_job_parity[lane] = next_parity[lane];
    assign lane_job_block[4*lane +: 4] = next_block[lane];
  end

  // OVERRUN
  // A window that closes with its own jobs waiting, a job that finds the queue full, or a job swept too late.
  assign old_waiting = (|(slot_valid & ~(slot_parity ^ {QUEUE_DEPTH{current_parity}}))) | (|next_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      dsp_overrun <= 1'b0;
    else
      dsp_overrun <= drop | (job_lost & ctrl_enable) | (flush & old_waiting);
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(job_valid & upd_valid & job_id == upd_id));
  assert property (@(posedge clk) disable iff (!rst_n) flush |-> !(job_in & !job_next));

endmodule
