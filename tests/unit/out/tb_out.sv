`timescale 1ns/1ps

module tb_out #(
  parameter int N_LANES = 6
);

  localparam int DEPTH = 4;
  localparam int CLOCKS = 40000;
  localparam int LANE_QUEUE = 5;             // results a lane keeps

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic [N_LANES-1:0]     res_valid;
  logic [144*N_LANES-1:0] res_data;
  logic [N_LANES-1:0]     res_ready;
  logic                   out_valid;
  logic [143:0]           out_data;
  logic                   out_ready = 1'b0;

  chan_out #(
    .N_LANES (N_LANES)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_ready (res_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_ready (out_ready)
  );

  always #5 clk = ~clk;

  // LANES
  // Each lane holds a queue of results; the head is presented until it is taken.
  logic [143:0] lane_word [N_LANES][8];
  int           lane_head [N_LANES];
  int           lane_count [N_LANES];
  int           made [N_LANES];

  always_comb begin
    for (int lane = 0; lane < N_LANES; lane++) begin
      res_valid[lane] = lane_count[lane] > 0;
      res_data[144*lane +: 144] = res_valid[lane] ? lane_word[lane][lane_head[lane]] : 144'h0;
    end
  end

  function automatic logic [143:0] result_word(int lane, int number);
    return {16'(lane), 32'(number), 96'({$urandom, $urandom, $urandom})};
  endfunction

  // REFERENCE
  // The round-robin priority starts at the lane above the last one granted and
  // stays through clocks with no grant. A grant in clock c
  // shows as res_ready in clock c+1 and takes the result at the edge that ends it.
  // The lane taken in clock c is passed over in that clock, and no grant is given
  // when the FIFO holds 4 words after the edge that ends clock c.
  int           last_grant = N_LANES - 1;
  int           fifo_words = 0;
  logic [143:0] fifo [$];
  int           errors = 0;
  int           grants = 0;
  int           idle_with_priority = 0;
  int           held_full = 0;
  int           beats = 0;
  int           mode = 0;
  int           arrival_pct = 30;
  int           ready_pct = 70;
  logic [143:0] shown;
  bit           shown_valid = 1'b0;

  function automatic int expected_grant(logic [N_LANES-1:0] candidate);
    for (int step = 1; step <= N_LANES; step++) begin
      int lane;
      lane = (last_grant + step) % N_LANES;
      if (candidate[lane]) return lane;
    end
    return -1;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 10) $display("ERROR at %0t: %s", $time, message);
  endtask

  int expected_next = -1;
  int pending_take = -1;

  // The model reads the ports in the middle of each clock and judges the edge
  // that ends it; the lanes change their queues just after that edge.
  always @(negedge clk) begin
    pending_take = -1;
    if (rst_n) begin
      logic [N_LANES-1:0] candidate;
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
        fifo.push_back(lane_word[taken][lane_head[taken]]);
        pending_take = taken;
        last_grant = taken;
        grants++;
      end

      // the grant for the next clock
      candidate = res_valid;
      if (taken >= 0) candidate[taken] = 1'b0;
      words_after = fifo.size();
      if (words_after > DEPTH) fail($sformatf("the FIFO holds %0d words", words_after));
      if (words_after >= DEPTH) begin
        expected_next = -1;
        if (candidate != '0) held_full++;
      end else begin
        expected_next = expected_grant(candidate);
        if (taken < 0 && res_ready == '0 && expected_next >= 0 && last_grant != N_LANES - 1)
          idle_with_priority++;
      end
    end
  end

  // STIMULUS
  // Phases change the arrival rate and out_ready, so that lanes fill, the FIFO
  // fills and empties, and grants come after clocks with no grant.
  always @(posedge clk) begin
    #1;
    if (pending_take >= 0) begin
      lane_head[pending_take] = (lane_head[pending_take] + 1) % 8;
      lane_count[pending_take]--;
    end
    if (rst_n) begin
      for (int lane = 0; lane < N_LANES; lane++) begin
        if (lane_count[lane] < LANE_QUEUE && $urandom_range(99) < arrival_pct) begin
          lane_word[lane][(lane_head[lane] + lane_count[lane]) % 8] = result_word(lane, made[lane]);
          lane_count[lane]++;
          made[lane]++;
        end
      end
      out_ready = $urandom_range(99) < ready_pct;
    end
  end

  initial begin
    int seed;
    int clocks;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    clocks = 0;
    while (clocks < CLOCKS) begin
      case ((clocks / 2000) % 5)
        0: begin arrival_pct = 30; ready_pct = 100; end
        1: begin arrival_pct = 5;  ready_pct = 100; end
        2: begin arrival_pct = 60; ready_pct = 20; end
        3: begin arrival_pct = 15; ready_pct = 50; end
        default: begin arrival_pct = 90; ready_pct = 0; end
      endcase
      @(posedge clk);
      clocks++;
    end
    $display("grants %0d, beats %0d, grants after an idle clock with priority past lane 0: %0d, clocks held by a full FIFO %0d",
             grants, beats, idle_with_priority, held_full);
    if (grants < 1000 || idle_with_priority < 100 || held_full < 100)
      fail("the run did not reach idle clocks between grants and a full FIFO often enough");
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("chan_out bench failed");
    end
    $finish;
  end

endmodule
