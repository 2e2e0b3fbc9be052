// ECO 3 fill logic, spliced in front of the old lane-load, A-field and next-job register input nets of the ECO revision.
module eco3_fill #(
  parameter logic [5:0]  EMPTY_NEG = '0,  // old empty net of lane l holds its complement
  parameter logic        LOAD_NEG = 1'b0,  // old load net holds ~load
  parameter logic        LOAD_2ND_NEG = 1'b0,
  parameter logic [5:0]  FILL_NEG = '0,  // old net of A's load into lane l holds its complement
  parameter logic [5:0]  FILL_2ND_NEG = '0,  // the same for B's load
  parameter logic        UPD_OPEN_NEG = 1'b0,
  parameter logic [9:0]  UPD_BASE_NEG = '0,
  parameter logic [9:0]  ID_NEG = '0,  // old net of A's id bit holds its complement
  parameter logic [9:0]  BASE_NEG = '0,  // old net of A's loaded base bit holds its complement
  parameter logic [9:0]  SECOND_ID_NEG = '0,  // the same for B
  parameter logic [9:0]  SECOND_BASE_NEG = '0,
  parameter logic [5:0]  ENABLE_NEG = '0,  // old net of flush or A's load into lane l holds its complement
  parameter logic [5:0]  MATCH_NEG = '0,  // next_match of lane l formed from its parts, inverted
  parameter logic [5:0]  MATCH_AND = '0,  // next_match of lane l as the AND of its parts, not the OR
  parameter logic [23:0] MATCH_PARTS = {6{4'b0001}}  // parts in use, 4 for each lane
) (
  input  logic [5:0]  next_valid,  // next-job registers
  input  logic [17:0] owed,  // chan_lane.owed, 3 bits a lane
  input  logic        flush,
  input  logic [4:0]  current_count,  // open window's jobs in the queue
  input  logic [5:0]  lane_empty,  // next-job register empty or its job cancelled at E3
  input  logic [23:0] next_match,  // report matches the job of lane l, 4 parts for each lane
  input  logic        load_old,  // A's load
  input  logic        load_2nd_old,  // B's load
  input  logic        upd_open_old,
  input  logic [9:0]  upd_base,  // base of the E3 open or update
  input  logic [59:0] next_id,
  input  logic [59:0] next_base,
  input  logic [9:0]  queue_id,  // A's id
  input  logic [9:0]  queue_base,  // A's base as a load writes it, the E3 update applied
  input  logic [9:0]  second_id,  // B's id
  input  logic [9:0]  second_base,  // B's base as a load writes it
  input  logic [5:0]  next_valid_d_old,  // old D of each next_valid flop
  input  logic [9:0]  next_id0_d_old,  // old D of lane 0's id register
  input  logic [9:0]  next_base0_d_old,
  output logic [5:0]  fill,  // first load into lane l
  output logic [5:0]  fill_2nd,  // second load into lane l; bit 0 has no old net
  output logic [9:0]  fill_id,
  output logic [9:0]  fill_base,
  output logic [5:0]  next_valid_d,
  output logic [5:0]  lane_enable,  // flush or the first load into lane l; lane 0's also the second
  output logic [9:0]  next_id0_d,
  output logic [9:0]  next_base0_d
);

  // A term that no old net carries alone is formed inside one old gate from 2 to 4 parts
  function automatic logic part_term(logic [3:0] parts, logic [3:0] used, logic and_form, logic negated);
    part_term = (and_form ? (&(parts | ~used)) : (|(parts & used))) ^ negated;
  endfunction

  logic [5:0] full;
  logic [5:0] free;
  logic [5:0] empty;
  logic [5:0] empty_full;
  logic [5:0] stuck;
  logic [5:0] match;
  logic [11:0] order;
  logic [11:0] first;
  logic [11:0] second;
  logic [5:0] stuck_pick;
  logic [5:0] pick;
  logic [5:0] pick_2nd;
  logic [5:0] stay;
  logic [5:0] moved_in;
  logic [5:0] move_pick;
  logic [5:0] base_select;
  logic       load;
  logic       load_2nd;
  logic       move;
  logic       move_cancel;
  logic       queue_empty;
  logic       open;
  logic       stuck_match;
  logic       update_select;
  logic       second_lane0;
  logic [5:0] fill_true;
  logic [5:0] fill_2nd_true;
  logic       update_hold;
  logic       queue_open;

  for (genvar lane = 0; lane < 6; lane++) begin : g_lane
    assign full[lane] = (owed[3*lane +: 3] == 3'd5);
    assign match[lane] = part_term(next_match[4*lane +: 4], MATCH_PARTS[4*lane +: 4], MATCH_AND[lane], MATCH_NEG[lane]);
  end

  assign empty = lane_empty ^ EMPTY_NEG;
  assign free = empty & ~full;
  assign empty_full = empty & full;
  assign stuck = next_valid & full & {6{queue_empty}};  // a stuck job that a move can take
  assign load = load_old ^ LOAD_NEG;
  assign load_2nd = load_2nd_old ^ LOAD_2ND_NEG;
  assign open = upd_open_old ^ UPD_OPEN_NEG;

  // A move fills the lowest free lane with the lowest stuck job while the queue holds no job of the open window,
  // outside the flush. A load needs a job in the queue, so the two never meet, and the lowest free lane is then
  // first in the order.
  assign queue_empty = (current_count == 5'd0);
  assign move = (|stuck) & (|free) & ~flush;

  // Lowest stuck lane
  always_comb begin
    stuck_pick = '0;
    for (int lane = 5; lane >= 0; lane--) begin
      if (stuck[lane]) begin
        stuck_pick = '0;
        stuck_pick[lane] = 1'b1;
      end
    end
  end

  // LANE ORDER
  // Free lanes by index, then the empty full lanes by index: position k of order is free lane k, position 6 + k
  // empty full lane k
  assign order = {empty_full, free};
  assign first = order & ~(order - 12'd1);
  assign second = (order & ~first) & ~((order & ~first) - 12'd1);
  assign pick = first[5:0] | first[11:6];
  assign pick_2nd = second[5:0] | second[11:6];
  assign move_pick = {6{move}} & pick;
  assign fill_true = {6{load | move}} & pick;
  assign fill_2nd_true = {6{load_2nd}} & pick_2nd;
  assign fill = fill_true ^ FILL_NEG;
  assign fill_2nd = fill_2nd_true ^ FILL_2ND_NEG;
  assign lane_enable = ({6{flush}} | fill_true | {5'b0, fill_2nd_true[0]}) ^ ENABLE_NEG;

  // MOVED JOB
  // The fields take the stuck job whenever the queue is empty, since only a fill reads them. The selects come from
  // registers and the report's compares, so the late A fields pass one or two gates. Each bit is built from cells:
  // two a222oi_1 take the six lanes, and one gate joins them with the update and A's field in the polarity of the
  // old net, which synthesis builds with one or two gates more.
  assign stuck_match = |(stuck_pick & match);
  assign update_select = stuck_match & open;
  assign update_hold = ~update_select;
  assign base_select = stuck_pick & {6{update_hold}};
  assign queue_open = ~queue_empty;

  for (genvar bit_index = 0; bit_index < 10; bit_index++) begin : g_field
    logic id_low;  // no job of lanes 0 to 2 selected with this bit set
    logic id_high;
    logic base_low;
    logic base_high;

    sky130_fd_sc_hd__a222oi_1 u_id_low (.A1(stuck_pick[0]), .A2(next_id[bit_index]), .B1(stuck_pick[1]),
                                        .B2(next_id[10 + bit_index]), .C1(stuck_pick[2]), .C2(next_id[20 + bit_index]),
                                        .Y(id_low));
    sky130_fd_sc_hd__a222oi_1 u_id_high (.A1(stuck_pick[3]), .A2(next_id[30 + bit_index]), .B1(stuck_pick[4]),
                                         .B2(next_id[40 + bit_index]), .C1(stuck_pick[5]), .C2(next_id[50 + bit_index]),
                                         .Y(id_high));
    sky130_fd_sc_hd__a222oi_1 u_base_low (.A1(base_select[0]), .A2(next_base[bit_index]), .B1(base_select[1]),
                                          .B2(next_base[10 + bit_index]), .C1(base_select[2]),
                                          .C2(next_base[20 + bit_index]), .Y(base_low));
    sky130_fd_sc_hd__a222oi_1 u_base_high (.A1(base_select[3]), .A2(next_base[30 + bit_index]), .B1(base_select[4]),
                                           .B2(next_base[40 + bit_index]), .C1(base_select[5]),
                                           .C2(next_base[50 + bit_index]), .Y(base_high));

    // Id: the moved id, or A's
    if (ID_NEG[bit_index]) begin : g_id_negated
      sky130_fd_sc_hd__o211a_1 u_id (.A1(queue_empty), .A2(queue_id[bit_index]), .B1(id_low), .C1(id_high),
                                     .X(fill_id[bit_index]));
    end else begin : g_id
      logic queue_term_n;
      sky130_fd_sc_hd__nand2_1 u_queue (.A(queue_open), .B(queue_id[bit_index]), .Y(queue_term_n));
      sky130_fd_sc_hd__nand3_1 u_id (.A(id_low), .B(id_high), .C(queue_term_n), .Y(fill_id[bit_index]));
    end

    // Base: the moved base, the update's base, or A's
    if (BASE_NEG[bit_index] && UPD_BASE_NEG[bit_index]) begin : g_base_negated_update_negated
      logic lanes;
      sky130_fd_sc_hd__and2_1 u_lanes (.A(base_low), .B(base_high), .X(lanes));
      sky130_fd_sc_hd__o221a_1 u_base (.A1(queue_empty), .A2(queue_base[bit_index]), .B1(update_hold),
                                       .B2(upd_base[bit_index]), .C1(lanes), .X(fill_base[bit_index]));
    end else if (BASE_NEG[bit_index]) begin : g_base_negated
      logic update_term_n;
      sky130_fd_sc_hd__nand2_1 u_update (.A(update_select), .B(upd_base[bit_index]), .Y(update_term_n));
      sky130_fd_sc_hd__o2111a_1 u_base (.A1(queue_empty), .A2(queue_base[bit_index]), .B1(base_low), .C1(base_high),
                                        .D1(update_term_n), .X(fill_base[bit_index]));
    end else if (UPD_BASE_NEG[bit_index]) begin : g_base_update_negated
      logic terms_n;
      sky130_fd_sc_hd__a2bb2oi_1 u_terms (.A1_N(update_hold), .A2_N(upd_base[bit_index]), .B1(queue_open),
                                          .B2(queue_base[bit_index]), .Y(terms_n));
      sky130_fd_sc_hd__nand3_1 u_base (.A(base_low), .B(base_high), .C(terms_n), .Y(fill_base[bit_index]));
    end else begin : g_base
      logic terms_n;
      sky130_fd_sc_hd__a22oi_1 u_terms (.A1(update_select), .A2(upd_base[bit_index]), .B1(queue_open),
                                        .B2(queue_base[bit_index]), .Y(terms_n));
      sky130_fd_sc_hd__nand3_1 u_base (.A(base_low), .B(base_high), .C(terms_n), .Y(fill_base[bit_index]));
    end
  end

  // NEXT_VALID
  // Outside the flush an empty lane takes the loads, and a move's job unless the E3 close cancels it. A lane that is
  // not empty keeps the old D, which no load reaches, less the stuck job that a move takes. So the old D is read
  // only in the flush and where no load reaches it. The loads fall outside the flush.
  assign move_cancel = move & stuck_match & ~open;
  assign moved_in = move_pick & {6{~move_cancel}};
  assign stay = {6{flush}} | (~empty & ~({6{move}} & stuck_pick));
  assign next_valid_d = ({6{load}} & pick) | ({6{load_2nd}} & pick_2nd) | moved_in | (next_valid_d_old & stay);

  // LANE 0
  // Lane 0 is never the second lowest empty lane, so its old registers take no B. Its enable (lane_enable[0])
  // gains B's load, and its id and base data take B's fields whenever lane 0 is second in the order outside the
  // flush, where the old enable is off. Each data select is one cell: where the B field's old net holds its complement, o2bb2a_1 forms
  // (~S | ~A2_N) & (S | B2), which synthesis builds from two gates.
  assign second_lane0 = pick_2nd[0] & ~flush;
  for (genvar bit_index = 0; bit_index < 10; bit_index++) begin : g_lane0
    if (SECOND_ID_NEG[bit_index]) begin : g_id_negated
      sky130_fd_sc_hd__o2bb2a_1 u_id (.A1_N(second_lane0), .A2_N(second_id[bit_index]), .B1(second_lane0),
                                      .B2(next_id0_d_old[bit_index]), .X(next_id0_d[bit_index]));
    end else begin : g_id
      sky130_fd_sc_hd__mux2_1 u_id (.A0(next_id0_d_old[bit_index]), .A1(second_id[bit_index]), .S(second_lane0),
                                    .X(next_id0_d[bit_index]));
    end
    if (SECOND_BASE_NEG[bit_index]) begin : g_base_negated
      sky130_fd_sc_hd__o2bb2a_1 u_base (.A1_N(second_lane0), .A2_N(second_base[bit_index]), .B1(second_lane0),
                                        .B2(next_base0_d_old[bit_index]), .X(next_base0_d[bit_index]));
    end else begin : g_base
      sky130_fd_sc_hd__mux2_1 u_base (.A0(next_base0_d_old[bit_index]), .A1(second_base[bit_index]), .S(second_lane0),
                                      .X(next_base0_d[bit_index]));
    end
  end

endmodule
