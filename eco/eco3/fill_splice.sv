// ECO 3 fill logic, spliced in front of the old queue-head and lane-load nets of the ECO revision.
module eco3_fill #(
  parameter logic [9:0] ID_NEG = '0,
  parameter logic [9:0] BASE_NEG = '0,
  parameter logic       PARITY_NEG = 1'b0
) (
  input  logic [5:0]  next_valid,  // next-job registers
  input  logic [17:0] owed,  // chan_lane.owed, 3 bits a lane
  input  logic        flush,
  input  logic [5:0]  current_count,  // open window's jobs in the queue
  input  logic        current_parity,
  input  logic        load_n,  // ~load of the ECO revision
  input  logic [59:0] next_id,
  input  logic [59:0] next_base,
  input  logic [9:0]  head_id,  // queue head, polarity of the old net
  input  logic [9:1]  head_base,
  input  logic [2:0]  head_base0_part,  // OR of the three is head_base[0]
  input  logic        base0_keep,  // select of head_base[0] to the lanes
  input  logic        head_parity,
  input  logic [5:0]  next_valid_d,  // old D of each next_valid flop
  output logic [5:0]  fill_n,  // ~(load into lane l)
  output logic [9:0]  fill_id,
  output logic [9:1]  fill_base,
  output logic        base0_n,  // ~(fill_base[0] & base0_keep)
  output logic        fill_parity,
  output logic [5:0]  next_valid_d_new
);

  logic [5:0] full;
  logic [5:0] free;
  logic [5:0] stuck;
  logic [5:0] free_pick;
  logic [5:0] empty_pick;
  logic [5:0] stuck_pick;
  logic [5:0] pick;
  logic       load;
  logic       move;
  logic       queue_empty;
  logic [9:0] stuck_id;
  logic [9:0] stuck_base;

  for (genvar lane = 0; lane < 6; lane++) begin : g_lane
    assign full[lane] = (owed[3*lane +: 3] == 3'd5);
  end

  assign free = ~next_valid & ~full;
  assign stuck = next_valid & full;
  assign load = ~load_n;
  // A move fills a free lane with the lowest stuck job while the queue holds no job of the open window, outside
  // the flush; a load needs a job in the queue, so the two never meet. The fields take the stuck job whenever the
  // queue is empty, since they are read only by a fill; so the late head_valid never selects them.
  assign queue_empty = (current_count == 6'd0);
  assign move = (|stuck) & (|free) & ~flush & queue_empty;

  always_comb begin
    free_pick = '0;
    empty_pick = '0;
    stuck_pick = '0;
    for (int lane = 5; lane >= 0; lane--) begin
      if (free[lane]) begin
        free_pick = '0;
        free_pick[lane] = 1'b1;
      end
      if (!next_valid[lane]) begin
        empty_pick = '0;
        empty_pick[lane] = 1'b1;
      end
      if (stuck[lane]) begin
        stuck_pick = '0;
        stuck_pick[lane] = 1'b1;
      end
    end
  end

  assign pick = (|free) ? free_pick : empty_pick;
  assign fill_n = ~({6{load | move}} & pick);

  always_comb begin
    stuck_id = '0;
    stuck_base = '0;
    for (int lane = 0; lane < 6; lane++) begin
      if (stuck_pick[lane]) begin
        stuck_id = stuck_id | next_id[10*lane +: 10];
        stuck_base = stuck_base | next_base[10*lane +: 10];
      end
    end
  end

  assign fill_id = queue_empty ? (stuck_id ^ ID_NEG) : head_id;
  assign fill_base = queue_empty ? (stuck_base[9:1] ^ BASE_NEG[9:1]) : head_base;
  assign base0_n = ~((queue_empty ? stuck_base[0] : (|head_base0_part)) & base0_keep);
  assign fill_parity = queue_empty ? (current_parity ^ PARITY_NEG) : head_parity;
  assign next_valid_d_new = next_valid_d & ~({6{move}} & stuck_pick);

endmodule
