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

  logic             head_ready;
  logic             load;
  logic             load_2nd;
  logic [N_LANES-1:0] lane_empty;
  logic             next_cancel;
  logic [N_LANES-1:0] load_pick;
  logic [N_LANES-1:0] load_pick_2nd;
  logic [N_LANES-1:0] next_cancel_lane;

  // The first two live entries of the open window in queue order (A and B)
  logic [QUEUE_DEPTH-1:0] slot_match;
  logic [QUEUE_DEPTH-1:0] slot_cancel;
  logic [QUEUE_DEPTH-1:0] slot_live;
  logic [QUEUE_DEPTH-1:0] from_read;
  logic [2*QUEUE_DEPTH-1:0] order_live;
  logic [2*QUEUE_DEPTH-1:0] order_a;
  logic [2*QUEUE_DEPTH-1:0] order_b;
  logic [QUEUE_DEPTH-1:0] pick_a;
  logic [QUEUE_DEPTH-1:0] pick_b;
  logic [QUEUE_DEPTH-1:0] pick_first;
  logic [QUEUE_DEPTH-1:0] pick_second;
  logic             first_found;
  logic             second_found;
  logic [PTR_W:0]   first_order;
  logic [PTR_W:0]   second_order;
  logic [9:0]       first_id;
  logic [9:0]       first_base;
  logic             first_update;
  logic             first_cancel;
  logic [9:0]       second_id;
  logic [9:0]       second_base;
  logic             second_update;
  logic             a_found;
  logic             b_found;
  logic [9:0]       a_id;
  logic [9:0]       a_base;
  logic             a_update;
  logic [9:0]       b_id;
  logic [9:0]       b_base;
  logic             b_update;
  logic [PTR_W-1:0] read_end;
  logic [PTR_W:0]   read_next_order;
  logic [PTR_W-1:0] read_next;
  logic [COUNT_W-1:0] passed;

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

  // LOADS
  // A live entry is a valid entry of the open window that the close at this clock's E3 does not cancel.
  // The search runs on the registered valid bits alone: first and second are the first two valid entries of the
  // open window in queue order. One close cancels at most one job of the open window, so when it cancels first,
  // second is the first live entry; when it cancels a next-job register's job, first and second are both live.
  // Queue order runs from the read pointer: order position k < QUEUE_DEPTH is slot k when k >= read_ptr,
  // and position QUEUE_DEPTH + k is slot k when k < read_ptr, so a position less read_ptr is the entry's offset.
  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_order
    assign slot_cancel[slot] = slot_match[slot] & ~upd_open;
    assign slot_live[slot] = slot_valid[slot] & (slot_parity[slot] == current_parity);
    assign from_read[slot] = PTR_W'(slot) >= read_ptr;
    assign order_live[slot] = slot_live[slot] & from_read[slot];
    assign order_live[QUEUE_DEPTH + slot] = slot_live[slot] & ~from_read[slot];
  end

  // live_one[k] and live_two[k] hold whether order positions 0 to k hold at least one and at least two valid
  // entries, formed by a parallel prefix in ORDER_LEVELS steps.
  localparam int ORDER_N = 2 * QUEUE_DEPTH;
  localparam int ORDER_LEVELS = $clog2(ORDER_N);
  logic [ORDER_N-1:0] prefix_one [ORDER_LEVELS + 1];
  logic [ORDER_N-1:0] prefix_two [ORDER_LEVELS + 1];
  logic [ORDER_N-1:0] live_one;
  logic [ORDER_N-1:0] live_two;

  assign prefix_one[0] = order_live;
  assign prefix_two[0] = '0;
  for (genvar level = 0; level < ORDER_LEVELS; level++) begin : g_prefix
    for (genvar k = 0; k < ORDER_N; k++) begin : g_position
      if (k >= (1 << level)) begin : g_join
        assign prefix_one[level + 1][k] = prefix_one[level][k] | prefix_one[level][k - (1 << level)];
        assign prefix_two[level + 1][k] = prefix_two[level][k] | prefix_two[level][k - (1 << level)]
                                         | (prefix_one[level][k] & prefix_one[level][k - (1 << level)]);
      end else begin : g_keep
        assign prefix_one[level + 1][k] = prefix_one[level][k];
        assign prefix_two[level + 1][k] = prefix_two[level][k];
      end
    end
  end
  assign live_one = prefix_one[ORDER_LEVELS];
  assign live_two = prefix_two[ORDER_LEVELS];

  assign order_a[0] = order_live[0];
  assign order_b[0] = 1'b0;
  for (genvar k = 1; k < ORDER_N; k++) begin : g_pick
    assign order_a[k] = order_live[k] & ~live_one[k - 1];
    assign order_b[k] = order_live[k] & live_one[k - 1] & ~live_two[k - 1];
  end

  always_comb begin
    first_order = '0;
    second_order = '0;
    for (int k = 0; k < 2 * QUEUE_DEPTH; k++) begin
      if (order_a[k])
        first_order = first_order | (PTR_W + 1)'(k);
      if (order_b[k])
        second_order = second_order | (PTR_W + 1)'(k);
    end
  end

  assign pick_first = order_a[QUEUE_DEPTH-1:0] | order_a[2*QUEUE_DEPTH-1:QUEUE_DEPTH];
  assign pick_second = order_b[QUEUE_DEPTH-1:0] | order_b[2*QUEUE_DEPTH-1:QUEUE_DEPTH];
  assign first_found = live_one[ORDER_N - 1];
  assign second_found = live_two[ORDER_N - 1];

  always_comb begin
    first_id = '0;
    first_base = '0;
    first_update = 1'b0;
    first_cancel = 1'b0;
    second_id = '0;
    second_base = '0;
    second_update = 1'b0;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (pick_first[slot]) begin
        first_id = first_id | slot_id[slot];
        first_base = first_base | slot_base[slot];
        first_update = first_update | slot_match[slot];
        first_cancel = first_cancel | slot_cancel[slot];
      end
      if (pick_second[slot]) begin
        second_id = second_id | slot_id[slot];
        second_base = second_base | slot_base[slot];
        second_update = second_update | slot_match[slot];
      end
    end
  end

  // A, the first live entry, and B, the second
  assign a_found = first_found & (~first_cancel | second_found);
  assign a_id = first_cancel ? second_id : first_id;
  assign a_base = first_cancel ? second_base : first_base;
  assign a_update = first_cancel ? second_update : first_update;
  assign b_found = second_found;
  assign b_id = second_id;
  assign b_base = second_base;
  assign b_update = second_update;
  assign pick_a = first_cancel ? pick_second : pick_first;
  assign pick_b = pick_second;

  // A goes to the lowest empty lane in every clock but the flush. B goes to the second lowest empty lane in a
  // clock whose close cancels the job of a next-job register, so that a close costs no load clock.
  assign head_ready = (current_count != '0) & ~flush;
  assign load = head_ready & a_found & (|lane_empty);
  assign load_2nd = load & next_cancel & b_found & (|(lane_empty & ~load_pick));

  // The pointer passes the entries taken and the cancelled entries in front of them. With no load it moves
  // to the first valid entry, or to the end of the open window's entries when none is valid.
  assign read_end = (next_count != '0) ? boundary_ptr : write_ptr;
  assign read_next_order = (load_2nd | (load & first_cancel)) ? second_order + 1'b1
                         : load ? first_order + 1'b1 : first_order;

  always_comb begin
    if (!first_found) begin
      read_next = read_end;
      passed = current_count;
    end else begin
      read_next = (read_next_order >= (PTR_W + 1)'(QUEUE_DEPTH)) ? PTR_W'(read_next_order - (PTR_W + 1)'(QUEUE_DEPTH))
                                                                  : PTR_W'(read_next_order);
      passed = COUNT_W'(read_next_order - {1'b0, read_ptr});
    end
  end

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
        read_ptr <= read_end;
      else if (head_ready)
        read_ptr <= read_next;
      if (push_next & ~flush & (next_count == '0))
        boundary_ptr <= write_ptr;
      if (flush) begin
        current_count <= next_count + COUNT_W'(push);
        next_count <= '0;
      end else begin
        current_count <= current_count + COUNT_W'(push_current) - (head_ready ? passed : '0);
        next_count <= next_count + COUNT_W'(push_next);
      end
    end
  end

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
    assign slot_match[slot] = upd_valid & slot_valid[slot] & (slot_id[slot] == upd_id);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_valid[slot] <= 1'b0;
      end else if (push && write_ptr == PTR_W'(slot)) begin
        slot_valid[slot] <= 1'b1;
      end else if ((load && pick_a[slot]) || (load_2nd && pick_b[slot]) || (flush && slot_parity[slot] == current_parity)) begin
        slot_valid[slot] <= 1'b0;
      end else if (slot_cancel[slot]) begin
        slot_valid[slot] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (push && write_ptr == PTR_W'(slot)) begin
        slot_parity[slot] <= job_parity;
        slot_id[slot] <= job_id;
        slot_base[slot] <= job_base;
      end else if (slot_match[slot] && upd_open) begin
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
  logic               old_waiting;

  assign preload_free = ~&preload_valid;
  assign open_parity = current_parity;

  always_comb begin
    preload_room = 3'(N_LANES);
    for (int lane = 0; lane < N_LANES; lane++)
      preload_room = preload_room - 3'(preload_valid[lane]);
  end
  // A lane is empty when its next-job register is empty or the close at this clock's E3 cancels its job.
  assign lane_empty = ~next_valid | next_cancel_lane;
  assign next_cancel = |next_cancel_lane;

  // Lowest free preload register, lowest empty lane and second lowest empty lane
  always_comb begin
    preload_pick = '0;
    load_pick = '0;
    load_pick_2nd = '0;
    for (int lane = N_LANES - 1; lane >= 0; lane--) begin
      if (!preload_valid[lane]) begin
        preload_pick = '0;
        preload_pick[lane] = 1'b1;
      end
      if (lane_empty[lane]) begin
        load_pick_2nd = load_pick;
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
    assign next_cancel_lane[lane] = next_match & ~upd_open;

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
        else if ((load && load_pick[lane]) || (load_2nd && load_pick_2nd[lane]))
          next_valid[lane] <= 1'b1;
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
        next_id[lane] <= a_id;
        next_base[lane] <= (a_update & upd_open) ? upd_base : a_base;
        next_parity[lane] <= current_parity;
        next_block[lane] <= window_block[current_parity];
      end else if (load_2nd && load_pick_2nd[lane]) begin
        next_id[lane] <= b_id;
        next_base[lane] <= (b_update & upd_open) ? upd_base : b_base;
        next_parity[lane] <= current_parity;
        next_block[lane] <= window_block[current_parity];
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
