// Top-level bench for dense id sets: counts each block's beats against the jobs that reach chan_dispatch and against
// the ids open at each window's visits.
module tb_dense #(
  parameter int N_LANES = 6
);

  localparam int CAPACITY = 128 * N_LANES;
  localparam int MAX_WINDOWS = 72;
  localparam int MAX_SAMPLES = (MAX_WINDOWS + 2) * 512 + 256;
  localparam logic [7:0] ADDR_TRK_ID = 8'h04;
  localparam logic [7:0] ADDR_TRK_ENTRY = 8'h05;
  localparam int ACK_LIMIT = 16;          // clk_cfg edges
  localparam int CHURN_LOW = 770;
  localparam int CHURN_HIGH = 900;
  localparam int CHURN_AHEAD = 60;        // positions of one memory, 120 steps of the window
  localparam int CHURN_BEHIND = 30;       // positions of one memory, 60 steps of the window
  localparam int CLOSE_CLEAR = 16;        // positions from the pointer for a close of the close run
  localparam int SURE_AHEAD = 10;         // open entries between the pointer and the id
  localparam int SURE_BEHIND = 3;         // open entries between the id and the pointer
  localparam int TAIL_FIRST = 974;        // first position of a window's tail closes
  localparam int TAIL_LAST = 1011;        // last position whose close can cancel a job before the start at 1016
  localparam int REOPEN_FIRST = 64;       // positions of the window in which the tail run opens ids again
  localparam int REOPEN_LAST = 900;
  localparam int QUEUE_CLEAR = 8;         // jobs of the open window queued in front of a close's target
  localparam int NEXT_PHASE_LAST = 2;     // last position mod 8 at which a next-job register is a close's target
  localparam int NEXT_HIT_FIRST = 898;    // positions of the window in which the nexthit run closes one job of a
  localparam int NEXT_HIT_LAST = 1002;    // next-job register

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_ft = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ft_n = 1'b1;
  logic rst_cfg_n = 1'b1;

  always #4.8075 clk_core = ~clk_core;
  always #5.0 clk_ft = ~clk_ft;
  always #20.0 clk_cfg = ~clk_cfg;

  // PORTS
  logic         smp_valid = 1'b0;
  logic [31:0]  smp_data = '0;
  logic         rpt_valid = 1'b0;
  logic [27:0]  rpt_data = '0;
  logic         rpt_ready;
  logic         out_valid;
  logic [143:0] out_data;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [7:0]   cfg_addr = 8'h00;
  logic [31:0]  cfg_wdata = 32'h0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [128:0] ft_out;
  logic [7:0]   scan_out;

  gibsons_chan #(
    .N_LANES (N_LANES)
  ) dut (
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .clk_cfg   (clk_cfg),
    .rst_cfg_n (rst_cfg_n),
    .clk_ft    (clk_ft),
    .rst_ft_n  (rst_ft_n),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .rpt_valid (rpt_valid),
    .rpt_data  (rpt_data),
    .rpt_ready (rpt_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_ready (1'b1),
    .ft_in     (129'h0),
    .ft_out    (ft_out),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  // RUN SETTINGS
  int count;
  int first;
  int seed;
  int windows;
  int traffic_from;                       // block of the feed in which the traffic starts
  string set_kind;
  string traffic;
  string reads;
  int set_ids [0:1023];
  int fails = 0;

  function automatic void fail(string message);
    fails++;
    if (fails <= 25) $display("BENCH FAIL: %s", message);
  endfunction

  function automatic int unsigned draw(inout int unsigned state, input int range);
    state = state * 1103515245 + 12345;
    return (state >> 8) % unsigned'(range);
  endfunction

  function automatic int id_at_step(int rotation, int step);
    return 2 * ((317 * (step / 2) + rotation) % 512) + (step % 2);
  endfunction

  // Bit of a memory's open-bit copy that holds the id, and the id at a bit (Specification, Sweep)
  function automatic int position_of(int id);
    return (21 * (id / 2)) % 512;
  endfunction

  function automatic int id_at_position(int memory, int position);
    return 2 * ((317 * position) % 512) + memory;
  endfunction

  // Ids on consecutive sweep steps of window 1 from step first, contiguous ids from id first,
  // the even ids and then the odd ids in order, or the first count ids of a shuffle of all 1,024
  task automatic choose_ids();
    int order [0:1023];
    int unsigned state;
    int pick;
    int swap;
    state = seed;
    for (int id = 0; id < 1024; id++) order[id] = id;
    for (int k = 1023; k > 0; k--) begin
      pick = int'(draw(state, k + 1));
      swap = order[k];
      order[k] = order[pick];
      order[pick] = swap;
    end
    for (int k = 0; k < count; k++) begin
      if (set_kind == "steps") set_ids[k] = id_at_step(1, (first + k) % 1024);
      else if (set_kind == "contiguous") set_ids[k] = (first + k) % 1024;
      else if (set_kind == "even") set_ids[k] = k < 512 ? 2 * k : 2 * (k - 512) + 1;
      else set_ids[k] = order[k];
    end
  endtask

  // MODEL STATE
  // open_now follows every accepted report from its acceptance edge. A window's jobs are the ids open at its
  // sweep's start, less those closed ahead of its pointer, with those opened ahead of it. An id whose report
  // lands too near the pointer or the sweep's start to tell is uncertain for that window.
  bit open_now [0:1023];
  int open_total;
  bit jobs [0:MAX_WINDOWS-1][0:1023];
  bit unsure [0:MAX_WINDOWS-1][0:1023];
  int close_edge [0:MAX_WINDOWS-1][0:1023];     // first close after the window's visit
  int beat_edge [0:MAX_WINDOWS-1][0:1023];
  int beats [0:MAX_WINDOWS-1];
  bit begun [0:MAX_WINDOWS-1];
  int accept_edge [0:MAX_SAMPLES-1];
  int open_edge [0:MAX_WINDOWS+1];              // clock that emits position 0 of spectrum m+1
  int samples = 0;
  int windows_open = 0;
  int edge_count = 0;
  int reports = 0;
  bit report_taken = 1'b1;
  bit feed_done = 1'b0;
  bit host_done = 1'b1;
  int history_edge [0:7];
  int history_op [0:7];
  int history_id [0:7];
  int history_next = 0;

  // SWEEP VIEW
  // The sweep's window, start and pointers, read through the hierarchy at each clk_core edge
  int sweep_window = -1;
  bit view_on = 1'b0;
  int view_start = -1;

  typedef enum {NO_SWEEP, AHEAD, BEHIND, UNSURE} relation_t;

  // Visits of the window done by a memory's pointer, 512 once the memory has searched its range
  function automatic int pointer_index(int memory);
    logic [9:0] pointer;
    int index;
    pointer = memory == 0 ? dut.u_tracker.pointer[0] : dut.u_tracker.pointer[1];
    if (dut.u_tracker.searched[memory] === 1'b1) return 512;
    index = int'(pointer[8:0]) - view_start + (pointer[9] ? 512 : 0);
    if (index < 0) return 0;
    if (index > 512) return 512;
    return index;
  endfunction

  function automatic int window_index(int id);
    return (position_of(id) - view_start + 512) % 512;
  endfunction

  function automatic int open_between(int memory, int from, int to);
    int total;
    total = 0;
    for (int index = from; index < to; index++)
      if (open_now[id_at_position(memory, (view_start + index) % 512)]) total++;
    return total;
  endfunction

  // Where an id lies against the running sweep. Ahead: the pointer must plan SURE_AHEAD open entries first,
  // one a clock, so the report's E3 comes before the visit's. Behind: an entry found after the id means that
  // the id's plan has issued, so its E3 comes before the report's. An open needs only the pointer past the id,
  // since a closed bit is never found.
  function automatic relation_t relation(int id, int op);
    int memory;
    int pointer;
    int index;
    if (!view_on || sweep_window < 0) return NO_SWEEP;
    memory = id % 2;
    pointer = pointer_index(memory);
    index = window_index(id);
    if (index >= pointer)
      return open_between(memory, pointer, index) >= SURE_AHEAD ? AHEAD : UNSURE;
    if (op == 0) return index < pointer - 1 ? BEHIND : UNSURE;
    return open_between(memory, index + 1, pointer) >= SURE_BEHIND ? BEHIND : UNSURE;
  endfunction

  // Position distance from the pointer, positive ahead of it
  function automatic int distance(int id);
    if (!view_on || sweep_window < 0) return 0;
    return window_index(id) - pointer_index(id % 2);
  endfunction

  // SWEEP STARTS
  // A start is seen one edge after the one that loads start_position. An open accepted up to 6 edges
  // before it can have its open bit written after the new pointer passes the id.
  task automatic watch_sweep();
    logic on;
    int start;
    int begin_edge;
    on = dut.u_tracker.sweep_on === 1'b1;
    start = on ? int'(dut.u_tracker.start_position) : view_start;
    if (on && (!view_on || start != view_start)) begin
      sweep_window = (317 * start) % 512;
      begin_edge = edge_count - 1;
      if (sweep_window < MAX_WINDOWS) begin
        begun[sweep_window] = 1'b1;
        for (int id = 0; id < 1024; id++) jobs[sweep_window][id] = open_now[id];
        for (int k = 0; k < 8; k++)
          if (history_op[k] == 0 && history_edge[k] >= begin_edge - 6 && open_now[history_id[k]])
            unsure[sweep_window][history_id[k]] = 1'b1;
      end
    end
    view_on = on;
    view_start = start;
  endtask

  // REPORTS TAKEN
  task automatic take_report(int op, int id);
    relation_t where;
    history_edge[history_next] = edge_count;
    history_op[history_next] = op;
    history_id[history_next] = id;
    history_next = (history_next + 1) % 8;
    reports++;
    if (op == 0 && !open_now[id]) begin
      where = relation(id, 0);
      if (where == AHEAD && sweep_window < MAX_WINDOWS) jobs[sweep_window][id] = 1'b1;
      if (where == UNSURE && sweep_window < MAX_WINDOWS) unsure[sweep_window][id] = 1'b1;
      open_now[id] = 1'b1;
      open_total++;
    end
    if (op == 2 && open_now[id]) begin
      where = relation(id, 2);
      if (where == AHEAD && sweep_window < MAX_WINDOWS) jobs[sweep_window][id] = 1'b0;
      if (where == UNSURE && sweep_window < MAX_WINDOWS) unsure[sweep_window][id] = 1'b1;
      // The close cancels a job of the running window and of the one before that has not started
      for (int window = sweep_window - 1; window <= sweep_window; window++)
        if (window >= 1 && window < MAX_WINDOWS && jobs[window][id] && close_edge[window][id] < 0)
          close_edge[window][id] = edge_count;
      open_now[id] = 1'b0;
      open_total--;
    end
  endtask

  // BEATS
  // The block field is m mod 16. A beat belongs to the latest window of that block that has opened.
  task automatic take_beat();
    int id;
    int window;
    id = int'(out_data[143:134]);
    window = windows_open - 1;
    while (window >= 0 && window % 16 != int'(out_data[131:128])) window--;
    if (window < 0 || window >= MAX_WINDOWS) begin
      fail($sformatf("beat of id %0d with block %0d before its window opened", id, out_data[131:128]));
      return;
    end
    if (beat_edge[window][id] >= 0) fail($sformatf("second beat of id %0d in block %0d", id, window));
    else beat_edge[window][id] = edge_count;
    beats[window]++;
  endtask

  // LANE STARTS
  // Diagnostic, not a check: off_grid counts lane starts at positions other than 0 mod 8 up to position 1016,
  // which a lane that missed a start clock makes. idle_dry and idle_queued count lanes ready with an empty
  // next-job register at a start clock from position 8 to 1016, with no valid job of the open window in the
  // queue and with one. They read chan_dispatch's lane_start, lane_ready, next_valid, slot_valid and slot_parity.
  int off_grid = 0;
  int idle_dry = 0;
  int idle_queued = 0;

  task automatic watch_starts();
    int position;
    bit queued;
    if (dut.u_dispatch.spec_valid !== 1'b1 || windows_open < 2) return;
    position = int'(dut.u_dispatch.spec_pos);
    if (position > 1016) return;
    queued = 1'b0;
    for (int slot = 0; slot < $bits(dut.u_dispatch.slot_valid); slot++)
      if (dut.u_dispatch.slot_valid[slot] === 1'b1 && dut.u_dispatch.slot_parity[slot] === dut.u_dispatch.current_parity)
        queued = 1'b1;
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (dut.u_dispatch.lane_start[lane] === 1'b1 && position % 8 != 0) off_grid++;
      if (position % 8 == 0 && position >= 8 && dut.u_dispatch.lane_ready[lane] === 1'b1 &&
          dut.u_dispatch.next_valid[lane] !== 1'b1) begin
        if (queued) idle_queued++;
        else idle_dry++;
      end
    end
  endtask

  // DISPATCH VIEW
  // The bench probes chan_dispatch (dut.u_dispatch) at each clk_core edge through the hierarchy: the ports
  // job_valid, job_id, job_block, ctrl_enable, upd_valid, upd_open, upd_id, lane_start, lane_job_id,
  // lane_job_parity, lane_job_block, spec_valid, spec_pos and open_parity, and the internal drop. A job of window
  // w reaches dispatch in a clock with job_valid & ctrl_enable and job_block = w mod 16; its parity is
  // job_block[0]. Per window:
  // - reached: the jobs that reach dispatch;
  // - dropped: of those, the jobs that find the queue full (drop);
  // - cut: the jobs that a close cancels while they wait: a close of the job's id at E3 (upd_valid & !upd_open)
  //   in a clock before the one in which a lane starts the job, while the window can still start it (a job of
  //   the open window up to the start at position 1016, a job of the next window at any time);
  // - started: the lane starts of the window's jobs;
  // - flushed: the jobs still waiting when open_parity leaves their parity (the flush).
  // reached - dropped - cut is the count of jobs that the window must serve, all of them up to 128 x N_LANES.
  // Jobs that the sweep loses at E3 (job_lost) never reach dispatch and are not counted.
  int reached [0:MAX_WINDOWS-1];
  int dropped [0:MAX_WINDOWS-1];
  int cut [0:MAX_WINDOWS-1];
  int started [0:MAX_WINDOWS-1];
  int flushed [0:MAX_WINDOWS-1];
  int waiting [0:1][0:1023];                    // window of the waiting job of each parity and id, -1 for none
  byte job_fate [0:MAX_WINDOWS-1][0:1023];      // 0 no job, 1 waiting, 2 dropped, 3 cut, 4 started, 5 flushed
  int last_spec_pos = 1023;
  logic seen_parity = 1'b1;

  // Window of a job of block field b: the latest window of that block up to the one after the sweep's window
  function automatic int job_window(int block);
    int window;
    window = sweep_window + 1;
    while (window >= 0 && window % 16 != block) window--;
    return window;
  endfunction

  task automatic watch_dispatch();
    int id;
    int window;
    int parity;
    int block;
    bit start_open;
    logic open_parity;
    open_parity = dut.u_dispatch.open_parity;
    start_open = dut.u_dispatch.spec_valid === 1'b1 ? int'(dut.u_dispatch.spec_pos) <= 1016 : last_spec_pos <= 1016;
    if (dut.u_dispatch.spec_valid === 1'b1) last_spec_pos = int'(dut.u_dispatch.spec_pos);
    // The flush took effect at this edge's previous clock: the old parity's waiting jobs are lost
    if (open_parity !== seen_parity) begin
      parity = int'(seen_parity);
      for (id = 0; id < 1024; id++)
        if (waiting[parity][id] >= 0) begin
          window = waiting[parity][id];
          if (window < MAX_WINDOWS) begin
            flushed[window]++;
            job_fate[window][id] = 5;
          end
          waiting[parity][id] = -1;
        end
      seen_parity = open_parity;
    end
    // Lane starts of this clock take their jobs before the close of this clock can cancel them
    for (int lane = 0; lane < N_LANES; lane++)
      if (dut.u_dispatch.lane_start[lane] === 1'b1) begin
        id = int'(dut.u_dispatch.lane_job_id[10*lane +: 10]);
        parity = int'(dut.u_dispatch.lane_job_parity[lane]);
        block = int'(dut.u_dispatch.lane_job_block[4*lane +: 4]);
        window = waiting[parity][id];
        if (window < 0 || window % 16 != block) begin
          fail($sformatf("lane %0d starts id %0d of block %0d parity %0d, which waits in no window of that block",
                         lane, id, block, parity));
        end else begin
          if (window < MAX_WINDOWS) begin
            started[window]++;
            job_fate[window][id] = 4;
          end
          waiting[parity][id] = -1;
        end
      end
    if (dut.u_dispatch.upd_valid === 1'b1 && dut.u_dispatch.upd_open === 1'b0) begin
      id = int'(dut.u_dispatch.upd_id);
      for (parity = 0; parity < 2; parity++) begin
        window = waiting[parity][id];
        if (window >= 0 && (start_open || 1'(parity) != open_parity)) begin
          if (window < MAX_WINDOWS) begin
            cut[window]++;
            job_fate[window][id] = 3;
          end
          waiting[parity][id] = -1;
        end
      end
    end
    if (dut.u_dispatch.job_valid === 1'b1 && dut.u_dispatch.ctrl_enable === 1'b1) begin
      id = int'(dut.u_dispatch.job_id);
      block = int'(dut.u_dispatch.job_block);
      parity = block % 2;
      window = job_window(block);
      if (window < 0 || window < sweep_window - 1 || window > sweep_window) begin
        fail($sformatf("job of id %0d with block %0d reaches dispatch while the sweep of window %0d runs", id, block,
                       sweep_window));
      end else if (waiting[parity][id] >= 0) begin
        fail($sformatf("job of id %0d of window %0d reaches dispatch while its job of window %0d waits", id, window,
                       waiting[parity][id]));
      end else if (window < MAX_WINDOWS) begin
        reached[window]++;
        if (dut.u_dispatch.drop === 1'b1) begin
          dropped[window]++;
          job_fate[window][id] = 2;
        end else begin
          job_fate[window][id] = 1;
          waiting[parity][id] = window;
        end
      end
    end
  endtask

  // EDGES
  // ready_low counts the clocks of rpt_ready low in a row after its first rise
  bit ready_seen = 1'b0;
  int ready_low = 0;
  int ready_low_longest = 0;

  always @(posedge clk_core) begin
    edge_count++;
    if (rst_core_n) begin
      watch_sweep();
      if (smp_valid && samples < MAX_SAMPLES) begin
        accept_edge[samples] = edge_count;
        if (samples % 512 == 511 && samples >= 1023 && (samples - 1023) / 512 <= MAX_WINDOWS + 1)
          open_edge[(samples - 1023) / 512] = edge_count + 52;
        samples++;
      end
      while (windows_open <= MAX_WINDOWS + 1 && open_edge[windows_open] >= 0 && open_edge[windows_open] <= edge_count)
        windows_open++;
      if (rpt_ready === 1'b1) ready_seen = 1'b1;
      if (ready_seen && rpt_ready !== 1'b1) ready_low++;
      else ready_low = 0;
      if (ready_low > ready_low_longest) ready_low_longest = ready_low;
      if (rpt_valid && rpt_ready === 1'b1 && !report_taken) begin
        report_taken = 1'b1;
        take_report(int'(rpt_data[27:26]), int'(rpt_data[25:16]));
      end
      if (out_valid === 1'b1) take_beat();
      watch_starts();
      watch_dispatch();
    end
  end

  // TRAFFIC DURING THE FEED
  // trk0: updates that change nothing (op 1, arg 0) to even ids at random. spread: the same to any id.
  // churn: in turn, a close of an open id at least CHURN_AHEAD positions ahead of its memory's pointer and an
  // open of a closed id at least CHURN_BEHIND behind it, with CHURN_LOW to CHURN_HIGH ids open. While the turn's
  // kind has no such id, rpt_valid stays low.
  // close: closes of 900 ids in a random order, each at least CLOSE_CLEAR positions from its pointer.
  // lateclose: closes of 900 open ids in a random order from the first clock at or after position TAIL_FIRST of
  // the open window in the traffic's first block, with no clearance from the pointer.
  // tailhit: in each window, from position TAIL_FIRST to TAIL_LAST of the open window, closes of jobs of the open
  // window that wait in chan_dispatch (pick_waiting); from position REOPEN_FIRST to REOPEN_LAST, opens of closed
  // ids at least CHURN_BEHIND positions behind the pointer while fewer than the run's count are open.
  // nexthit: in each window, one close of a job in a next-job register (pick_waiting), picked at the first
  // position P = NEXT_PHASE_LAST mod 8 from NEXT_HIT_FIRST to NEXT_HIT_LAST at which one holds a job of the open
  // window, so that its E3 falls at position P + 4 or P + 5 while the lane that the round loads last is still
  // empty; and the opens of tailhit.
  // churnover: churn with 128 x N_LANES + 2 to 128 x N_LANES + 132 ids open (at most 1,024).
  // churnhit: churnover whose close turn takes a job that waits in chan_dispatch when one lies at least CHURN_AHEAD
  // positions ahead of its memory's pointer (or when no sweep runs), and an id as churn does otherwise. An open
  // turn with no id behind the pointer, as at the start of a sweep, gives its place to such a close.
  int unsigned traffic_state;
  bit churn_close = 1'b1;
  int close_order [0:1023];
  int close_next = 0;
  bit late_on = 1'b0;
  int late_sent = 0;
  int churn_low;
  int churn_high;
  int tail_closes = 0;                    // closes of tailhit and the waiting jobs taken by churnhit
  int next_closes = 0;                    // of those, jobs in a next-job register
  bit hit_armed = 1'b0;                   // nexthit: no close sent yet in the window

  function automatic bit pick_churn(input bit close, output int id);
    int away;
    for (int attempt = 0; attempt < 64; attempt++) begin
      id = int'(draw(traffic_state, 1024));
      away = distance(id);
      if (close && open_now[id] && (!view_on || away >= CHURN_AHEAD)) return 1'b1;
      if (!close && !open_now[id] && (!view_on || away <= -CHURN_BEHIND)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Position of the spectrum that the current clock emits (chan_dispatch's spec_pos), read at a falling edge
  function automatic int emit_position();
    return int'(dut.u_dispatch.spec_pos);
  endfunction

  // WAITING JOBS
  // The bench reads chan_dispatch's queue (slot_valid, slot_parity, slot_id from read_ptr) and next-job registers
  // (next_valid, next_parity, next_id) through the hierarchy at a falling edge, and takes a job of the open
  // window (current_parity) whose id is open. A close accepted at the next edge a cancels a job that no lane
  // has started by clock a+5 (Interface, Reports). A lane starts at positions 0 mod 8, so a next-job register is
  // a target only at positions 0 to NEXT_PHASE_LAST mod 8, when its lane's next start is 6 or more clocks away.
  // A queued job is a target when QUEUE_CLEAR valid jobs of the open window are in front of it, since the
  // registers take at most 2 jobs a clock. The first such job is taken, so the canceled jobs form a run in
  // queue order. ahead: only ids at least CHURN_AHEAD positions ahead of their memory's pointer, or any id while
  // no sweep runs.
  function automatic bit pick_waiting(input bit ahead, output int id, output bit in_next);
    int depth;
    int slot;
    int live;
    int lane;
    logic parity;
    parity = dut.u_dispatch.current_parity;
    in_next = 1'b0;
    if (emit_position() % 8 <= NEXT_PHASE_LAST) begin
      lane = int'(draw(traffic_state, N_LANES));
      for (int k = 0; k < N_LANES; k++) begin
        id = int'(dut.u_dispatch.next_id[(lane + k) % N_LANES]);
        if (dut.u_dispatch.next_valid[(lane + k) % N_LANES] === 1'b1 &&
            dut.u_dispatch.next_parity[(lane + k) % N_LANES] === parity && open_now[id] &&
            (!ahead || !view_on || distance(id) >= CHURN_AHEAD)) begin
          in_next = 1'b1;
          return 1'b1;
        end
      end
    end
    depth = $bits(dut.u_dispatch.slot_valid);
    live = 0;
    for (int k = 0; k < depth; k++) begin
      slot = (int'(dut.u_dispatch.read_ptr) + k) % depth;
      if (dut.u_dispatch.slot_valid[slot] === 1'b1 && dut.u_dispatch.slot_parity[slot] === parity) begin
        id = int'(dut.u_dispatch.slot_id[slot]);
        if (live >= QUEUE_CLEAR && open_now[id] && (!ahead || !view_on || distance(id) >= CHURN_AHEAD))
          return 1'b1;
        live++;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit next_report(output logic [27:0] data);
    int id;
    int away;
    bit close;
    bit in_next;
    int spare;
    data = '0;
    if (traffic == "trk0") begin
      data = {2'd1, 10'(2 * draw(traffic_state, 512)), 16'h0000};
      return 1'b1;
    end
    if (traffic == "spread") begin
      data = {2'd1, 10'(draw(traffic_state, 1024)), 16'h0000};
      return 1'b1;
    end
    if (traffic == "churn" || traffic == "churnover" || traffic == "churnhit") begin
      close = churn_close;
      if (open_total >= (traffic == "churn" ? CHURN_HIGH : churn_high)) close = 1'b1;
      if (open_total <= (traffic == "churn" ? CHURN_LOW : churn_low)) close = 1'b0;
      if (traffic == "churnhit" && open_total > churn_low && pick_waiting(1'b1, id, in_next) &&
          (close || !pick_churn(1'b0, spare))) begin
        close = 1'b1;
        tail_closes++;
        if (in_next) next_closes++;
      end else if (!pick_churn(close, id)) begin
        return 1'b0;
      end
      churn_close = !close;
      data = close ? {2'd2, 10'(id), 16'h0000} : {2'd0, 10'(id), 6'h00, 10'(draw(traffic_state, 1024))};
      return 1'b1;
    end
    if (traffic == "lateclose") begin
      if (!late_on && emit_position() >= TAIL_FIRST && emit_position() <= 1016) late_on = 1'b1;
      if (!late_on) return 1'b0;
      while (close_next < 1024 && !open_now[close_order[close_next]]) close_next++;
      if (close_next >= 1024 || late_sent >= 900) return 1'b0;
      data = {2'd2, 10'(close_order[close_next]), 16'h0000};
      close_next++;
      late_sent++;
      return 1'b1;
    end
    if (traffic == "nexthit") begin
      if (emit_position() < NEXT_HIT_FIRST) hit_armed = 1'b1;
      if (hit_armed && emit_position() >= NEXT_HIT_FIRST && emit_position() <= NEXT_HIT_LAST &&
          emit_position() % 8 == NEXT_PHASE_LAST && pick_waiting(1'b0, id, in_next) && in_next) begin
        hit_armed = 1'b0;
        tail_closes++;
        next_closes++;
        data = {2'd2, 10'(id), 16'h0000};
        return 1'b1;
      end
    end
    if (traffic == "tailhit" || traffic == "nexthit") begin
      if (traffic == "tailhit" && emit_position() >= TAIL_FIRST && emit_position() <= TAIL_LAST) begin
        if (!pick_waiting(1'b0, id, in_next)) return 1'b0;
        tail_closes++;
        if (in_next) next_closes++;
        data = {2'd2, 10'(id), 16'h0000};
        return 1'b1;
      end
      if (emit_position() >= REOPEN_FIRST && emit_position() <= REOPEN_LAST && open_total < count &&
          pick_churn(1'b0, id)) begin
        data = {2'd0, 10'(id), 6'h00, 10'(draw(traffic_state, 1024))};
        return 1'b1;
      end
    end
    if (traffic == "close") begin
      for (int k = close_next; k < 900 && k < close_next + 16; k++) begin
        away = distance(close_order[k]);
        if (!view_on || away >= CLOSE_CLEAR || away <= -CLOSE_CLEAR) begin
          id = close_order[k];
          close_order[k] = close_order[close_next];
          close_order[close_next] = id;
          close_next++;
          data = {2'd2, 10'(id), 16'h0000};
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // A report stays on rpt_data until an edge takes it
  task automatic drive_reports();
    logic [27:0] data;
    while (samples < 512 * traffic_from && !feed_done) @(negedge clk_core);
    while (!feed_done) begin
      @(negedge clk_core);
      if (!(rpt_valid && !report_taken)) begin
        if (next_report(data)) begin
          rpt_valid = 1'b1;
          rpt_data = data;
          report_taken = 1'b0;
        end else begin
          rpt_valid = 1'b0;
        end
      end
    end
    @(negedge clk_core);
    rpt_valid = 1'b0;
    report_taken = 1'b1;
  endtask

  // REGISTER PORT HOST
  int unsigned read_state;
  int read_count = 0;
  int read_cycles_max = 0;
  int trk_id = -1;
  logic [31:0] trk_entry;

  task automatic host_access(input logic we, input logic [7:0] addr, input logic [31:0] wdata, output logic [31:0] rdata,
                             output int cycles);
    int wait_cycles;
    @(posedge clk_cfg);
    #2.0;
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    cycles = 0;
    do begin
      @(posedge clk_cfg);
      #0.5;
      cycles++;
    end while (cfg_ack !== 1'b1 && cycles < ACK_LIMIT);
    rdata = cfg_rdata;
    if (cfg_ack !== 1'b1) fail($sformatf("no cfg_ack within %0d clk_cfg cycles for address %h", ACK_LIMIT, addr));
    #1.5;
    cfg_req = 1'b0;
    wait_cycles = 0;
    do begin
      @(posedge clk_cfg);
      #0.5;
      wait_cycles++;
    end while (cfg_ack === 1'b1 && wait_cycles < ACK_LIMIT);
    if (cfg_ack === 1'b1) fail("cfg_ack did not fall after cfg_req fell");
  endtask

  // sparse: one TRK_ENTRY read every 1,000 to 4,000 clk_core clocks. b2b: each read raised as the last one's
  // cfg_ack falls. The entry is checked where the traffic leaves every entry as opened.
  task automatic read_entries();
    logic [31:0] rdata;
    int cycles;
    while (!feed_done) begin
      if (reads == "sparse") begin
        repeat (1000 + draw(read_state, 3001)) begin
          if (!feed_done) @(posedge clk_core);
        end
        if (feed_done) break;
      end
      host_access(1'b0, ADDR_TRK_ENTRY, 32'h0, rdata, cycles);
      read_count++;
      if (cycles > read_cycles_max) read_cycles_max = cycles;
      if ((traffic == "none" || traffic == "trk0" || traffic == "spread") && rdata !== trk_entry)
        fail($sformatf("TRK_ENTRY of id %0d read %h, expected %h", trk_id, rdata, trk_entry));
    end
    host_done = 1'b1;
  endtask

  // CHECK OF ONE BLOCK
  // A job is due unless a close took it: a close accepted at edge a cancels a job that no lane has started
  // by clock a+5, when the window can still start it then. Lane starts are seen only through beats, so a
  // close within 4 clocks of the window's last start leaves its job uncertain, and a beat leaves by edge
  // start + 31 + N_LANES (Interface, Output).
  task automatic check_block(input int window, output int sure, output int open_jobs, output int canceled);
    int exact;
    int last_start;
    int missing;
    int edge_close;
    bit take;
    sure = 0;
    open_jobs = 0;
    canceled = 0;
    missing = 0;
    last_start = accept_edge[512 * (window + 1) + 1019] + 52;
    if (!begun[window]) fail($sformatf("no sweep of window %0d seen", window));
    for (int id = 0; id < 1024; id++) begin
      edge_close = close_edge[window][id];
      if (unsure[window][id]) begin
        open_jobs++;
      end else if (!jobs[window][id]) begin
        if (beat_edge[window][id] >= 0)
          fail($sformatf("beat of id %0d in block %0d, which is not open at its visit", id, window));
      end else if (beat_edge[window][id] >= 0) begin
        sure++;
        if (edge_close >= 0 && beat_edge[window][id] - 31 - N_LANES >= edge_close + 5)
          fail($sformatf("beat of id %0d in block %0d at edge %0d, after its close at edge %0d",
                         id, window, beat_edge[window][id], edge_close));
      end else if (edge_close >= 0 && edge_close + 5 + 4 <= last_start) begin
        canceled++;
      end else if (edge_close >= 0 && edge_close + 5 - 4 <= last_start) begin
        open_jobs++;
      end else begin
        sure++;
        missing++;
      end
    end
    open_jobs = open_jobs + sure;
    take = open_jobs <= CAPACITY;
    // The model's count: sure counts the jobs of the window that no close canceled. A job is one of the ids open at
    // the window's sweep start (open_now then), with the opens and less the closes that relation() places ahead of
    // the pointer, and without the ids that it leaves uncertain. A job with a beat ran. A job without one counts
    // as canceled when a close of its id was accepted up to edge last_start - 1, since the bench cannot see
    // whether that close came before its lane start. It also counts the jobs that the sweep loses at E3 and the
    // jobs that find the queue full, which never reach a lane, so it bounds the beats from below only where
    // open_jobs, its upper count, is at most 128 x N_LANES. The upper bound holds in every window.
    if ((take && beats[window] < sure) || beats[window] > (open_jobs < CAPACITY ? open_jobs : CAPACITY))
      fail($sformatf("block %0d has %0d beats, open ids at its visits %0d%s", window, beats[window],
                     sure < CAPACITY ? sure : CAPACITY,
                     open_jobs > sure && sure < CAPACITY ? $sformatf(" to %0d", open_jobs < CAPACITY ? open_jobs : CAPACITY) : ""));
    // The exact count (DISPATCH VIEW): every job that reaches dispatch and is neither dropped nor cut is served,
    // up to 128 x N_LANES. Each beat is a started job of the window, and each started job gives one beat.
    exact = reached[window] - dropped[window] - cut[window];
    if (beats[window] != (exact < CAPACITY ? exact : CAPACITY))
      fail($sformatf("block %0d has %0d beats, due %0d: %0d jobs reach dispatch, %0d dropped, %0d cut, %0d flushed",
                     window, beats[window], exact < CAPACITY ? exact : CAPACITY, reached[window], dropped[window],
                     cut[window], flushed[window]));
    if (started[window] != beats[window])
      fail($sformatf("block %0d has %0d beats and %0d lane starts", window, beats[window], started[window]));
    for (int id = 0; id < 1024; id++) begin
      if (beat_edge[window][id] >= 0 && job_fate[window][id] != 4)
        fail($sformatf("beat of id %0d in block %0d, whose job no lane started (fate %0d)", id, window,
                       job_fate[window][id]));
      if (exact <= CAPACITY && job_fate[window][id] == 5)
        fail($sformatf("job of id %0d in block %0d reaches dispatch and is flushed with %0d jobs due", id, window,
                       exact));
    end
    if (take && missing > 0)
      for (int id = 0; id < 1024; id++)
        if (jobs[window][id] && !unsure[window][id] && beat_edge[window][id] < 0 &&
            !(close_edge[window][id] >= 0 && close_edge[window][id] + 5 - 4 <= last_start))
          fail($sformatf("open id %0d has no beat in block %0d", id, window));
  endtask

  // TEST
  initial begin
    int sent;
    int sure;
    int open_jobs;
    int canceled;
    int unused;
    logic [31:0] rdata;
    string due_list;
    string beat_list;
    string cancel_list;
    string kept_list;
    string exact_list;
    string reached_list;
    string dropped_list;
    string cut_list;
    string flushed_list;
    if (!$value$plusargs("count=%d", count)) count = 768;
    if (!$value$plusargs("first=%d", first)) first = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("windows=%d", windows)) windows = 12;
    if (!$value$plusargs("from=%d", traffic_from)) traffic_from = 0;
    if (!$value$plusargs("set=%s", set_kind)) set_kind = "steps";
    if (!$value$plusargs("traffic=%s", traffic)) traffic = "none";
    if (!$value$plusargs("reads=%s", reads)) reads = "none";
    if (set_kind != "steps" && set_kind != "contiguous" && set_kind != "random" && set_kind != "even")
      fail($sformatf("unknown set %s", set_kind));
    if (traffic != "none" && traffic != "trk0" && traffic != "spread" && traffic != "churn" && traffic != "close" &&
        traffic != "lateclose" && traffic != "tailhit" && traffic != "churnover" && traffic != "churnhit" &&
        traffic != "nexthit")
      fail($sformatf("unknown traffic %s", traffic));
    if ((traffic == "lateclose" || traffic == "tailhit" || traffic == "nexthit") && count <= CAPACITY)
      fail($sformatf("traffic %s needs more than %0d open ids", traffic, CAPACITY));
    churn_low = CAPACITY + 2;
    churn_high = CAPACITY + 132 < 1024 ? CAPACITY + 132 : 1024;
    if (reads != "none" && reads != "sparse" && reads != "b2b") fail($sformatf("unknown reads %s", reads));
    if (windows < 2 || windows > MAX_WINDOWS - 8) fail($sformatf("windows %0d outside 2 to %0d", windows, MAX_WINDOWS - 8));
    if (count < 1 || count > 1024) fail($sformatf("count %0d outside 1 to 1024", count));
    if (traffic == "close" && count < 900) fail("the close run needs at least 900 open ids");
    if (fails > 0) begin
      $display("BENCH FAIL: %0d failures", fails);
      $finish;
    end
    choose_ids();
    traffic_state = seed * 7919 + 1;
    read_state = seed * 104729 + 3;
    open_total = 0;
    for (int id = 0; id < 1024; id++) open_now[id] = 1'b0;
    for (int w = 0; w < MAX_WINDOWS; w++) begin
      beats[w] = 0;
      begun[w] = 1'b0;
      reached[w] = 0;
      dropped[w] = 0;
      cut[w] = 0;
      started[w] = 0;
      flushed[w] = 0;
      for (int id = 0; id < 1024; id++) begin
        job_fate[w][id] = 0;
        jobs[w][id] = 1'b0;
        unsure[w][id] = 1'b0;
        close_edge[w][id] = -1;
        beat_edge[w][id] = -1;
      end
    end
    for (int w = 0; w < MAX_WINDOWS + 2; w++) open_edge[w] = -1;
    for (int id = 0; id < 1024; id++) begin
      waiting[0][id] = -1;
      waiting[1][id] = -1;
    end
    for (int k = 0; k < 8; k++) begin
      history_edge[k] = -100;
      history_op[k] = 1;
      history_id[k] = 0;
    end

    #1.0;
    rst_core_n = 1'b0;
    rst_ft_n = 1'b0;
    rst_cfg_n = 1'b0;
    #200.0;
    rst_core_n = 1'b1;
    rst_ft_n = 1'b1;
    rst_cfg_n = 1'b1;

    // Opens of the chosen ids, before the feed
    sent = 0;
    while (sent < count) begin
      @(negedge clk_core);
      rpt_valid = 1'b1;
      rpt_data = {2'd0, 10'(set_ids[sent]), 16'(sent % 1024)};
      report_taken = 1'b0;
      @(posedge clk_core);
      #0.1;
      if (report_taken) sent++;
    end
    @(negedge clk_core);
    rpt_valid = 1'b0;
    report_taken = 1'b1;

    // TRK_ID takes the first even id of the set
    if (reads != "none") begin
      for (int k = count - 1; k >= 0; k--)
        if (set_ids[k] % 2 == 0) begin
          trk_id = set_ids[k];
          trk_entry = {1'b1, 8'h00, 13'h0000, 10'(k)};
        end
      if (trk_id < 0) fail("no even id open for TRK_ID");
      host_access(1'b1, ADDR_TRK_ID, 32'(trk_id), rdata, unused);
    end

    for (int k = 0; k < 1024; k++) close_order[k] = k;
    for (int k = 1023; k > 0; k--) begin
      sent = int'(draw(traffic_state, k + 1));
      unused = close_order[k];
      close_order[k] = close_order[sent];
      close_order[sent] = unused;
    end

    // Full feed, one sample every two clocks, with the traffic and the reads beside it
    if (reads != "none") host_done = 1'b0;
    fork
      if (traffic != "none") drive_reports();
      if (reads != "none") read_entries();
    join_none
    for (int k = 0; k < (windows + 2) * 512 + 256; k++) begin
      @(negedge clk_core);
      smp_valid = 1'b1;
      smp_data = 32'(k * 2654435761);
      @(negedge clk_core);
      smp_valid = 1'b0;
    end
    feed_done = 1'b1;
    wait (host_done);
    repeat (2000) @(posedge clk_core);

    due_list = "";
    beat_list = "";
    cancel_list = "";
    kept_list = "";
    exact_list = "";
    reached_list = "";
    dropped_list = "";
    cut_list = "";
    flushed_list = "";
    if (beats[0] != 0) fail($sformatf("block 0, the discarded spectrum, has %0d beats", beats[0]));
    for (int m = 1; m < windows; m++) begin
      check_block(m, sure, open_jobs, canceled);
      kept_list = {kept_list, m == 1 ? "" : ",", $sformatf("%0d", sure)};
      sure = sure < CAPACITY ? sure : CAPACITY;
      open_jobs = open_jobs < CAPACITY ? open_jobs : CAPACITY;
      due_list = {due_list, m == 1 ? "" : ",", $sformatf("%0d", sure), open_jobs > sure ? $sformatf("-%0d", open_jobs) : ""};
      beat_list = {beat_list, m == 1 ? "" : ",", $sformatf("%0d", beats[m])};
      cancel_list = {cancel_list, m == 1 ? "" : ",", $sformatf("%0d", canceled)};
      exact_list = {exact_list, m == 1 ? "" : ",", $sformatf("%0d", reached[m] - dropped[m] - cut[m])};
      reached_list = {reached_list, m == 1 ? "" : ",", $sformatf("%0d", reached[m])};
      dropped_list = {dropped_list, m == 1 ? "" : ",", $sformatf("%0d", dropped[m])};
      cut_list = {cut_list, m == 1 ? "" : ",", $sformatf("%0d", cut[m])};
      flushed_list = {flushed_list, m == 1 ? "" : ",", $sformatf("%0d", flushed[m])};
    end
    $display("DENSE lanes=%0d set=%s ids=%0d first=%0d seed=%0d traffic=%s reads=%s from=%0d windows=%0d reports=%0d entry_reads=%0d",
             N_LANES, set_kind, count, first, seed, traffic, reads, traffic_from, windows, reports, read_count);
    if (read_count > 0) $display("DENSE entry_read_cycles_max=%0d", read_cycles_max);
    $display("DENSE rpt_ready_low_longest=%0d", ready_low_longest);
    $display("DENSE beats_block_1_to_%0d=%s", windows - 1, beat_list);
    $display("DENSE model_due_block_1_to_%0d=%s", windows - 1, due_list);
    if (traffic != "none" && traffic != "trk0" && traffic != "spread") begin
      $display("DENSE model_canceled_block_1_to_%0d=%s", windows - 1, cancel_list);
      $display("DENSE model_not_canceled_block_1_to_%0d=%s", windows - 1, kept_list);
    end
    $display("DENSE dispatch_reached_block_1_to_%0d=%s", windows - 1, reached_list);
    $display("DENSE dispatch_dropped_block_1_to_%0d=%s", windows - 1, dropped_list);
    $display("DENSE dispatch_cut_block_1_to_%0d=%s", windows - 1, cut_list);
    $display("DENSE dispatch_flushed_block_1_to_%0d=%s", windows - 1, flushed_list);
    $display("DENSE dispatch_due_block_1_to_%0d=%s", windows - 1, exact_list);
    $display("DENSE off_grid_starts=%0d idle_lanes_queue_dry=%0d idle_lanes_job_queued=%0d", off_grid, idle_dry, idle_queued);
    if (traffic == "tailhit" || traffic == "churnhit" || traffic == "nexthit")
      $display("DENSE waiting_job_closes=%0d next_register_closes=%0d", tail_closes, next_closes);
    if (fails == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", fails);
    $finish;
  end

endmodule
