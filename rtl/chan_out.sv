// Output: lane results taken in the order of their jobs' starts into a 4-entry FIFO that drives out_valid and out_data.
module chan_out #(
  parameter int N_LANES = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [N_LANES-1:0]     lane_start,  // from chan_dispatch, one bit per lane
  input  logic [N_LANES-1:0]     res_valid,
  input  logic [144*N_LANES-1:0] res_data,
  output logic [N_LANES-1:0]     res_ready,   // registered, one lane at a time
  output logic                   out_valid,
  output logic [143:0]           out_data,
  input  logic                   out_ready
);

  localparam int DEPTH = 4;
  localparam int LANE_RESULTS = 5;                       // starts a lane holds before chan_out takes one (chan_lane ENTRIES)
  localparam int ORDER_DEPTH = LANE_RESULTS * N_LANES;
  localparam int ORDER_W = $clog2(ORDER_DEPTH);
  localparam int ORDER_COUNT_W = $clog2(ORDER_DEPTH + 1);
  localparam logic [ORDER_W-1:0] ORDER_LAST = ORDER_W'(ORDER_DEPTH - 1);
  localparam logic [ORDER_COUNT_W-1:0] ORDER_FULL = ORDER_COUNT_W'(ORDER_DEPTH);

  // FIFO CONTROL
  // Entry 0 is the output register. A grant is given only when the FIFO
  // holds a free entry after this edge, so the transfer in the next clock
  // always finds room.
  logic [DEPTH-1:0] filled;             // entries 0 up to count-1
  logic             push;
  logic             pop;
  logic [143:0]     push_data;

  assign push = (res_valid & res_ready) != '0;
  assign pop = filled[0] & out_ready;

  always_comb begin
    push_data = '0;
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (res_ready[lane])
        push_data = push_data | res_data[144*lane +: 144];
    end
  end

  logic [DEPTH-1:0] shifted;            // filled after the pop
  logic [DEPTH-1:0] filled_next;
  logic [DEPTH-1:0] push_at;

  assign shifted = pop ? (filled >> 1) : filled;
  assign push_at = push ? (shifted + {{(DEPTH-1){1'b0}}, 1'b1}) & ~shifted : '0;
  assign filled_next = shifted | push_at;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      filled <= '0;
    else
      filled <= filled_next;
  end

  // FIFO DATA
  logic [143:0] entry [1:DEPTH-1];

  always_ff @(posedge clk) begin
    if (push_at[0])
      out_data <= push_data;
    else if (pop)
      out_data <= entry[1];
  end

  always_ff @(posedge clk) begin
    for (int index = 1; index < DEPTH; index++) begin
      if (push_at[index])
        entry[index] <= push_data;
      else if (pop && index < DEPTH - 1)
        entry[index] <= entry[index+1];
    end
  end

  assign out_valid = filled[0];

  // START ORDER
  // Every lane takes the same number of clocks from a start to its result, so
  // results complete in the order of their starts. Each clock with a start
  // records its start mask one clock later in a FIFO of masks. The head holds
  // the lanes of the oldest mask that are not granted yet. A mask holds at
  // least one start that chan_out has not taken, and a lane holds at most 5
  // such starts, so the FIFO holds at most 5 x N_LANES masks.
  logic [N_LANES-1:0]       start_mask;              // lane starts of the clock before
  logic [N_LANES-1:0]       order_mask [ORDER_DEPTH];
  logic [ORDER_W-1:0]       order_write;
  logic [ORDER_W-1:0]       order_read;
  logic [ORDER_COUNT_W-1:0] order_count;
  logic [N_LANES-1:0]       head;
  logic [N_LANES-1:0]       head_load;               // the oldest mask in the FIFO
  logic                     head_single;             // the head holds one lane at most
  logic                     order_held;              // the FIFO holds a mask
  logic                     order_push;
  logic                     order_pop;
  logic                     pop_with_grant;          // head empty after a grant in this clock
  logic                     pop_without_grant;       // head empty with no grant in this clock

  // START-ORDER GRANT
  // Only head lanes are granted, lowest lane first; the starts of one clock
  // are of one window. A lane granted in this clock is passed over in the
  // next one, because its result is taken at the edge that ends it; so every
  // grant meets a valid result.
  logic [N_LANES-1:0] candidate;
  logic [N_LANES-1:0] grant;
  logic               room;                          // a free FIFO entry after this edge

  assign candidate = head & res_valid & ~res_ready;
  assign grant = candidate & (~candidate + N_LANES'(1));
  assign room = ~filled_next[DEPTH-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      res_ready <= '0;
    else if (room)
      res_ready <= grant;
    else
      res_ready <= '0;
  end

  // ORDER FIFO CONTROL
  // The next mask becomes the head at the edge at which the head's last lane
  // is granted, so grants of two masks can follow in consecutive clocks. A
  // grant empties the head when the head holds one lane, since only head
  // lanes are candidates.
  assign order_push = start_mask != '0;
  assign order_held = order_count != '0;
  assign head_single = (head & (head - N_LANES'(1))) == '0;
  assign pop_with_grant = order_held && head_single && (head == '0 || candidate != '0);
  assign pop_without_grant = order_held && (head == '0);
  assign order_pop = room ? pop_with_grant : pop_without_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_mask <= '0;
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
      head <= '0;
    end else begin
      start_mask <= lane_start;
      if (order_push)
        order_write <= (order_write == ORDER_LAST) ? '0 : order_write + 1'b1;
      if (order_pop)
        order_read <= (order_read == ORDER_LAST) ? '0 : order_read + 1'b1;
      if (order_push && !order_pop)
        order_count <= order_count + 1'b1;
      else if (order_pop && !order_push)
        order_count <= order_count - 1'b1;
      if (order_pop)
        head <= head_load;
      else if (room)
        head <= head & ~grant;
    end
  end

  // ORDER FIFO DATA
  // Entries are written and read through constant indices only
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < ORDER_DEPTH; slot++) begin
      if (order_push && order_write == ORDER_W'(slot))
        order_mask[slot] <= start_mask;
    end
  end

  always_comb begin
    head_load = '0;
    for (int slot = 0; slot < ORDER_DEPTH; slot++) begin
      if (order_read == ORDER_W'(slot))
        head_load = order_mask[slot];
    end
  end

  // CHECKS
  // The mask FIFO never overflows.
  assert property (@(posedge clk) disable iff (!rst_n) !(order_push && !order_pop && order_count == ORDER_FULL));
  // A valid result not yet granted means that the head is not empty and each
  // head lane not being taken shows its result, which is of an older start.
  assert property (@(posedge clk) disable iff (!rst_n)
    ((res_valid & ~res_ready) != '0) |-> ((head != '0) && ((head & ~res_ready & ~res_valid) == '0)));

endmodule
