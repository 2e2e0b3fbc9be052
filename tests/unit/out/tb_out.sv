`timescale 1ns/1ps

module tb_out #(
  parameter int N_LANES = 6
);

  localparam int DEPTH = 4;
  localparam int CLOCKS = 60000;
  localparam int LANE_QUEUE = 5;             // results a lane keeps
  localparam int LATENCY = 25;               // clocks from a lane start to its result

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic [N_LANES-1:0]     lane_start = '0;
  logic [N_LANES-1:0]     res_valid = '0;
  logic [144*N_LANES-1:0] res_data = '0;
  logic [N_LANES-1:0]     res_ready;
  logic                   out_valid;
  logic [143:0]           out_data;
  logic                   out_ready = 1'b0;

  chan_out #(
    .N_LANES (N_LANES)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .lane_start (lane_start),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (res_ready),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (out_ready)
  );

  always #5 clk = ~clk;

  // LANES
  // A lane started in clock t has its result from clock t+25, after the
  // results of its earlier starts. It keeps at most 5 starts that chan_out has
  // not taken, and starts again at least min_gap clocks after its last start.
  logic [143:0] lane_word [N_LANES][8];
  longint       lane_done [N_LANES][8];      // first clock in which the result is valid
  int           lane_head [N_LANES];
  int           lane_count [N_LANES];
  longint       lane_last_start [N_LANES];
  int           made [N_LANES];
  longint       cycle = 0;                   // clock index: the clock after edge cycle

  function automatic logic [143:0] result_word(int lane, int number, longint start);
    return {16'(lane), 32'(number), 32'(start), 64'({$urandom, $urandom})};
  endfunction

  function automatic longint start_of(logic [143:0] word);
    return longint'(word[95:64]);
  endfunction

  // REFERENCE
  // Results are taken in the order of their starts. The head is the oldest
  // clock with a start whose lanes are not all granted; only its lanes are
  // granted, lowest first. A grant in clock c shows as res_ready in clock c+1
  // and takes the result at the edge that ends it. The lane taken in clock c
  // is passed over in that clock, and no grant is given when the FIFO holds
  // 4 words after the edge that ends clock c.
  logic [N_LANES-1:0] masks [$];             // lanes not yet granted, one entry per clock with a start
  int           fifo_words = 0;
  logic [143:0] fifo [$];
  int           errors = 0;
  int           grants = 0;
  int           beats = 0;
  int           held_full = 0;
  int           lane_full_clocks = 0;
  int           shared_masks = 0;
  int           max_masks = 0;
  int           not_round_robin = 0;
  int           last_grant = N_LANES - 1;
  longint       last_taken_start = -1;
  int           start_pct = 30;
  int           burst_pct = 5;
  int           min_gap = 8;
  int           ready_pct = 70;
  logic [143:0] shown;
  bit           shown_valid = 1'b0;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) $display("ERROR at %0t: %s", $time, message);
  endtask

  function automatic int round_robin(logic [N_LANES-1:0] candidate);
    for (int step = 1; step <= N_LANES; step++) begin
      int lane;
      lane = (last_grant + step) % N_LANES;
      if (candidate[lane]) return lane;
    end
    return -1;
  endfunction

  int expected_next = -1;
  int pending_take = -1;

  // The model reads the ports in the middle of each clock and judges the edge
  // that ends it; the lanes change their queues just after that edge.
  always @(negedge clk) begin
    pending_take = -1;
    if (rst_n) begin
      logic [N_LANES-1:0] candidate;
      logic [N_LANES-1:0] valid_any;
      int taken;
      int words_after;
      bit pop;

      // the grant decided in the clock before must show now
      if (expected_next < 0 && res_ready != '0)
        fail($sformatf("res_ready %b with no grant due", res_ready));
      if (expected_next >= 0 && res_ready != N_LANES'(1) << expected_next)
        fail($sformatf("res_ready %b, lane %0d due", res_ready, expected_next));

      // transfers at this edge
      taken = -1;
      for (int lane = 0; lane < N_LANES; lane++)
        if (res_valid[lane] && res_ready[lane]) taken = lane;
      if (res_ready != '0 && taken < 0)
        fail("a grant met no result");
      pop = out_valid && out_ready;

      // output: order, stability and content
      if (shown_valid && !pop && !(out_valid && out_data == shown))
        fail("out_valid fell or out_data changed before the beat was taken");
      if (out_valid !== (fifo.size() > 0))
        fail($sformatf("out_valid %b with %0d words held", out_valid, fifo.size()));
      if (out_valid && out_data != fifo[0])
        fail("out_data is not the oldest word taken from the lanes");
      if (pop) begin
        beats++;
        void'(fifo.pop_front());
      end
      shown_valid = out_valid && !pop;
      shown = out_data;
      if (taken >= 0) begin
        logic [143:0] word;
        word = lane_word[taken][lane_head[taken]];
        // start order, seen from the results alone
        if (start_of(word) < last_taken_start)
          fail($sformatf("lane %0d result of the start in clock %0d taken after one of clock %0d",
                         taken, start_of(word), last_taken_start));
        last_taken_start = start_of(word);
        fifo.push_back(word);
        pending_take = taken;
        grants++;
      end

      // the grant for the next clock
      while (masks.size() > 0 && masks[0] == '0) void'(masks.pop_front());
      if (masks.size() > max_masks) max_masks = masks.size();
      valid_any = res_valid;
      if (taken >= 0) valid_any[taken] = 1'b0;
      candidate = (masks.size() > 0) ? masks[0] & valid_any : '0;
      if (valid_any != '0 && candidate == '0 && !(taken >= 0 && masks.size() > 0 && masks[0][taken]))
        fail($sformatf("results valid in lanes %b, none of them in the oldest start's lanes", valid_any));
      words_after = fifo.size();
      if (words_after > DEPTH) fail($sformatf("the FIFO holds %0d words", words_after));
      expected_next = -1;
      if (words_after >= DEPTH) begin
        if (candidate != '0) held_full++;
      end else begin
        for (int lane = N_LANES - 1; lane >= 0; lane--)
          if (candidate[lane]) expected_next = lane;
        if (expected_next >= 0) begin
          if (round_robin(valid_any) != expected_next) not_round_robin++;
          masks[0] = masks[0] & ~(N_LANES'(1) << expected_next);
          last_grant = expected_next;
        end
      end
    end
  end

  // STIMULUS
  // Phases change the start rate, the number of lanes that start in one clock
  // and out_ready, so that lanes fill to 5 results in stalls of out_ready and
  // drain in different numbers.
  always @(posedge clk) begin
    logic [N_LANES-1:0] starts;
    bit burst;
    #1;
    cycle++;
    if (pending_take >= 0) begin
      lane_head[pending_take] = (lane_head[pending_take] + 1) % 8;
      lane_count[pending_take]--;
    end
    starts = '0;
    if (rst_n) begin
      burst = $urandom_range(99) < burst_pct;
      for (int lane = 0; lane < N_LANES; lane++) begin
        if (lane_count[lane] < LANE_QUEUE && cycle - lane_last_start[lane] >= min_gap
            && (burst || $urandom_range(99) < start_pct)) begin
          int slot;
          slot = (lane_head[lane] + lane_count[lane]) % 8;
          lane_word[lane][slot] = result_word(lane, made[lane], cycle);
          lane_done[lane][slot] = cycle + LATENCY;
          lane_count[lane]++;
          lane_last_start[lane] = cycle;
          made[lane]++;
          starts[lane] = 1'b1;
        end
      end
      if (starts != '0) masks.push_back(starts);
      if ($countones(starts) > 1) shared_masks++;
      out_ready = $urandom_range(99) < ready_pct;
    end
    lane_start = starts;
    for (int lane = 0; lane < N_LANES; lane++) begin
      res_valid[lane] = lane_count[lane] > 0 && lane_done[lane][lane_head[lane]] <= cycle;
      res_data[144*lane +: 144] = res_valid[lane] ? lane_word[lane][lane_head[lane]] : 144'h0;
      if (lane_count[lane] == LANE_QUEUE && res_valid[lane]) lane_full_clocks++;
    end
  end

  initial begin
    int seed;
    int clocks;
    int phase;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    for (int lane = 0; lane < N_LANES; lane++) begin
      lane_head[lane] = 0;
      lane_count[lane] = 0;
      lane_last_start[lane] = -100;
      made[lane] = 0;
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    clocks = 0;
    phase = 0;
    while (clocks < CLOCKS) begin
      // a phase of 500 to 2,500 clocks
      phase = $urandom_range(0, 5);
      case (phase)
        0: begin start_pct = 20; burst_pct = 2;  min_gap = 8; ready_pct = 100; end
        1: begin start_pct = 10; burst_pct = 10; min_gap = 8; ready_pct = 0;   end
        2: begin start_pct = 60; burst_pct = 0;  min_gap = 1; ready_pct = 20;  end
        3: begin start_pct = 30; burst_pct = 5;  min_gap = 3; ready_pct = 50;  end
        4: begin start_pct = 90; burst_pct = 20; min_gap = 8; ready_pct = 0;   end
        default: begin start_pct = 5; burst_pct = 30; min_gap = 8; ready_pct = 90; end
      endcase
      repeat ($urandom_range(500, 2500)) begin
        @(posedge clk);
        clocks++;
      end
    end
    $display("grants %0d, beats %0d, grants that round-robin would give another lane %0d, clocks held by a full FIFO %0d, clocks with a full lane %0d, clocks with several starts %0d, most start clocks waiting %0d",
             grants, beats, not_round_robin, held_full, lane_full_clocks, shared_masks, max_masks);
    if (grants < 1000 || not_round_robin < 100 || held_full < 100 || lane_full_clocks < 1000 || shared_masks < 100
        || max_masks < 3 * N_LANES)
      fail("the run did not reach full lanes, a full FIFO, shared starts and grants out of round-robin order often enough");
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("chan_out bench failed");
    end
    $finish;
  end

endmodule
