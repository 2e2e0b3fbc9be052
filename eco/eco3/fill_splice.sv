// ECO 3 fill logic, spliced in front of the old queue-head, head-match and lane-load nets of the ECO revision.
module eco3_fill #(
  parameter logic        LOAD_NEG = 1'b0,  // old load net holds ~load
  parameter logic [5:0]  FILL_NEG = '0,  // old net of lane l's load holds its complement
  parameter logic        MATCH_FORM = 1'b0,  // no old net holds the head match: formed from head_id and upd_id
  parameter logic        MATCH_NEG = 1'b0,  // old head match net holds its complement
  parameter logic        MATCH_OPEN_NEG = 1'b0,
  parameter logic        MATCH_CLOSE_NEG = 1'b0,
  parameter logic        UPD_VALID_NEG = 1'b0,
  parameter logic        UPD_OPEN_NEG = 1'b0,
  parameter logic [9:0]  UPD_ID_NEG = '0,
  parameter logic [9:0]  ID_NEG = '0,  // head field bit read inverted from its old nets
  parameter logic [9:0]  BASE_NEG = '0,
  parameter logic        PARITY_NEG = 1'b0,
  parameter logic [9:0]  ID_OUT_NEG = '0,  // fill field bit driven inverted
  parameter logic [9:0]  BASE_OUT_NEG = '0,
  parameter logic        PARITY_OUT_NEG = 1'b0,
  parameter logic [9:0]  ID_AND = '0,  // head field bit formed as the AND of its parts, not the OR
  parameter logic [9:0]  BASE_AND = '0,
  parameter logic        PARITY_AND = 1'b0,
  parameter logic [39:0] ID_PARTS = {10{4'b0001}},  // parts in use, 4 for each bit
  parameter logic [39:0] BASE_PARTS = {10{4'b0001}},
  parameter logic [3:0]  PARITY_PARTS = 4'b0001
) (
  input  logic [5:0]  next_valid,  // next-job registers
  input  logic [17:0] owed,  // chan_lane.owed, 3 bits a lane
  input  logic        flush,
  input  logic [4:0]  current_count,  // open window's jobs in the queue
  input  logic        current_parity,
  input  logic        load_old,  // load of the ECO revision, polarity LOAD_NEG
  input  logic        head_match_old,  // report matches the queue head, polarity MATCH_NEG; unread with MATCH_FORM
  input  logic        upd_valid_old,
  input  logic        upd_open_old,
  input  logic [9:0]  upd_id,
  input  logic [59:0] next_id,
  input  logic [59:0] next_base,
  input  logic [39:0] head_id,  // queue head, 4 parts for each bit
  input  logic [39:0] head_base,
  input  logic [3:0]  head_parity,
  input  logic [5:0]  next_valid_d,  // old D of each next_valid flop
  output logic [5:0]  fill,  // load into lane l, polarity FILL_NEG
  output logic [9:0]  fill_id,  // polarity of the old nets that they drive
  output logic [9:0]  fill_base,
  output logic        fill_parity,
  output logic        fill_match,  // report matches the filling job, polarity MATCH_NEG; unused with MATCH_FORM
  output logic        match_open,  // fill_match & upd_open, polarity MATCH_OPEN_NEG
  output logic        match_close,  // fill_match & ~upd_open, polarity MATCH_CLOSE_NEG
  output logic [5:0]  next_valid_d_new
);

  // A head bit that no old net carries alone is formed inside one old gate from 2 to 4 parts. Each output bit
  // drives the old net's loads, or every part pin of that gate, in the polarity of the nets that it replaces.
  function automatic logic head_bit(logic [3:0] parts, logic [3:0] used, logic and_form, logic negated);
    head_bit = (and_form ? (&(parts | ~used)) : (|(parts & used))) ^ negated;
  endfunction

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
  logic [9:0] queue_id;
  logic [9:0] queue_base;
  logic       queue_parity;
  logic       stuck_match;
  logic       head_match;
  logic       match;
  logic       open;

  for (genvar lane = 0; lane < 6; lane++) begin : g_lane
    assign full[lane] = (owed[3*lane +: 3] == 3'd5);
  end

  for (genvar bit_index = 0; bit_index < 10; bit_index++) begin : g_head
    assign queue_id[bit_index] = head_bit(head_id[4*bit_index +: 4], ID_PARTS[4*bit_index +: 4], ID_AND[bit_index],
                                          ID_NEG[bit_index]);
    assign queue_base[bit_index] = head_bit(head_base[4*bit_index +: 4], BASE_PARTS[4*bit_index +: 4],
                                            BASE_AND[bit_index], BASE_NEG[bit_index]);
  end
  assign queue_parity = head_bit(head_parity, PARITY_PARTS, PARITY_AND, PARITY_NEG);

  assign free = ~next_valid & ~full;
  assign stuck = next_valid & full;
  assign load = load_old ^ LOAD_NEG;
  // A move fills a free lane with the lowest stuck job while the queue holds no job of the open window, outside
  // the flush; a load needs a job in the queue, so the two never meet. The fields take the stuck job whenever the
  // queue is empty, since they are read only by a fill; so the late head_valid never selects them.
  assign queue_empty = (current_count == 5'd0);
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
  assign fill = ({6{load | move}} & pick) ^ FILL_NEG;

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

  // The stuck job is valid, so its match is the report's valid and id compare. The match selects on the move, as
  // the RTL's fill_match does, so that it equals that net in every state: the head match arrives late in the
  // clock, and the move from registers well before it.
  assign stuck_match = (upd_valid_old ^ UPD_VALID_NEG) & ((upd_id ^ UPD_ID_NEG) == stuck_id);

  assign fill_id = (queue_empty ? stuck_id : queue_id) ^ ID_OUT_NEG;
  assign fill_base = (queue_empty ? stuck_base : queue_base) ^ BASE_OUT_NEG;
  assign fill_parity = (queue_empty ? current_parity : queue_parity) ^ PARITY_OUT_NEG;
  // With MATCH_FORM the module compares the queue head's id with the report, as no old net holds the head match.
  assign head_match = MATCH_FORM ? ((upd_valid_old ^ UPD_VALID_NEG) & ((upd_id ^ UPD_ID_NEG) == queue_id))
                                 : (head_match_old ^ MATCH_NEG);
  assign match = move ? stuck_match : head_match;
  assign open = upd_open_old ^ UPD_OPEN_NEG;
  assign fill_match = match ^ MATCH_NEG;
  assign match_open = (match & open) ^ MATCH_OPEN_NEG;
  assign match_close = (match & ~open) ^ MATCH_CLOSE_NEG;
  assign next_valid_d_new = next_valid_d & ~({6{move}} & stuck_pick);

endmodule
