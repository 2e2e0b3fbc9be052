`timescale 1ns/1ps

// Output order after long stalls of out_ready, at the ports of gibsons_chan.
// Each run starts from a core reset, opens its bursts with slew 0, writes the
// coefficients of case tones and feeds the case at one sample every two clocks.
// out_ready is high through the first high windows and low for low windows
// from the first clock of the next window, then high. Each beat must match the
// case's window line of its burst's base for one window m with block[3:0] =
// m mod 16, and come from a later window than the burst's beat before it.
module tb_stallorder;

  localparam real CORE_HALF = 4.8075;        // clk_core 9.615 ns
  localparam int CASE_M = 12;                // windows of case tones
  localparam int N_SAMPLES = (CASE_M + 1) * 512;
  localparam int FEED = (CASE_M + 2) * 512 + 256;
  localparam int T_OPEN = 52;                // last sample of block m+1 to the first clock of window m
  localparam int FIFO_WORDS = 4;
  localparam int LANE_RESULTS = 5;
  localparam int N_LANES = 6;

  logic         clk_core = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         clk_ft = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic         rst_ft_n = 1'b0;
  logic         smp_valid = 1'b0;
  logic [31:0]  smp_data = '0;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         rpt_valid = 1'b0;
  logic [27:0]  rpt_data = '0;
  logic         rpt_ready;
  logic         out_valid;
  logic [143:0] out_data;
  logic         out_ready = 1'b1;
  logic [128:0] ft_out;
  logic [7:0]   scan_out;

  gibsons_chan dut (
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
    .out_ready (out_ready),
    .ft_in     (129'h0),
    .ft_out    (ft_out),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  always #(CORE_HALF) clk_core = ~clk_core;
  always #20 clk_cfg = ~clk_cfg;
  always #5 clk_ft = ~clk_ft;

  // CASE DATA
  logic [31:0]  samples [0:N_SAMPLES-1];
  logic [127:0] win [0:CASE_M*1024-1];
  logic [31:0]  coef [0:7];

  initial begin
    logic [127:0] lines [0:1023];
    $readmemh("tests/cases/tones/samples.hex", samples);
    $readmemh("tests/cases/tones/coef.hex", coef);
    for (int m = 1; m <= CASE_M; m++) begin
      $readmemh($sformatf("tests/cases/tones/windows_%0d.hex", m), lines);
      for (int b = 0; b < 1024; b++) win[(m - 1) * 1024 + b] = lines[b];
    end
  end

  // STATE
  int     fails = 0;
  longint edge_no = 0;
  bit     feeding = 1'b0;
  int     n_acc = 0;
  bit     acc_prev = 1'b0;
  longint t_last [0:31];                     // edge that accepts the last sample of block k
  int     base_of [0:1023];                  // -1: not open
  int     last_m [0:1023];
  int     beats [0:31];
  int     total_beats = 0;
  int     order_id = -1;
  string  order_text;
  string  run_name;

  function automatic void fail(string message);
    fails++;
    if (fails <= 20) $display("BENCH FAIL: %s (core edge %0d, %s)", message, edge_no, run_name);
  endfunction

  // A beat's window: the one whose line at the burst's base equals the data
  function automatic void on_beat(logic [143:0] data);
    int id;
    int m;
    id = int'(data[143:134]);
    total_beats++;
    if (base_of[id] < 0) begin
      fail($sformatf("beat of id %0d, which is not open", id));
      return;
    end
    m = -1;
    for (int k = 1; k <= CASE_M; k++)
      if (win[(k - 1) * 1024 + base_of[id]] == data[127:0] && k % 16 == int'(data[131:128])
          && base_of[id] % 4 == int'(data[133:132]))
        m = k;
    if (m < 0) begin
      fail($sformatf("beat of id %0d block field %0d matches no window of base %0d", id, data[131:128], base_of[id]));
      return;
    end
    if (m <= last_m[id])
      fail($sformatf("beat of id %0d block %0d after its beat of block %0d", id, m, last_m[id]));
    last_m[id] = m;
    beats[m]++;
    if (id == order_id) order_text = {order_text, $sformatf(" %0d", m)};
  endfunction

  // CORE EDGE: the beat monitor and the sample driver
  always @(posedge clk_core) begin
    bit accepted;
    edge_no++;
    accepted = smp_valid && !acc_prev && rst_core_n;
    if (accepted) begin
      n_acc++;
      if (n_acc % 512 == 0 && n_acc / 512 - 1 < 32) t_last[n_acc / 512 - 1] = edge_no;
    end
    acc_prev = accepted;
    if (rst_core_n && out_valid === 1'b1 && out_ready) on_beat(out_data);
    if (rst_core_n && out_valid === 1'bx) fail("out_valid unknown");
  end

  always @(negedge clk_core) begin
    smp_valid <= feeding && n_acc < FEED && !acc_prev;
    smp_data <= (n_acc < N_SAMPLES) ? samples[n_acc] : 32'h0;
  end

  // PORT TASKS
  task automatic cfg_write(input logic [7:0] addr, input logic [31:0] wdata);
    int cycles;
    @(negedge clk_cfg);
    cfg_req = 1'b1;
    cfg_we = 1'b1;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cycles = 0;
    while (cfg_ack !== 1'b1 && cycles < 60) begin
      @(posedge clk_cfg);
      cycles++;
    end
    if (cfg_ack !== 1'b1) fail($sformatf("no cfg_ack for address %h", addr));
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    cycles = 0;
    while (cfg_ack === 1'b1 && cycles < 60) begin
      @(posedge clk_cfg);
      cycles++;
    end
  endtask

  task automatic report_open(int id, int center);
    int count;
    @(negedge clk_core);
    rpt_valid = 1'b1;
    rpt_data = {2'd0, 10'(id), 16'(center)};
    count = 0;
    do begin
      @(posedge clk_core);
      count++;
    end while (rpt_ready !== 1'b1 && count < 2000);
    if (rpt_ready !== 1'b1) fail($sformatf("report open of id %0d not accepted", id));
    @(negedge clk_core);
    rpt_valid = 1'b0;
  endtask

  task automatic wait_blocks(int blocks);
    int count;
    count = 0;
    while (n_acc < 512 * blocks && count < 40000) begin
      @(posedge clk_core);
      count++;
    end
    if (n_acc < 512 * blocks) fail($sformatf("only %0d samples fed", n_acc));
  endtask

  // ONE STALL
  task automatic stall_run(string name, int ids[$], int high, int low, bit drops);
    longint low_from;
    int at_release [0:31];
    int held;
    int short_windows;
    int count;
    run_name = name;
    feeding = 1'b0;
    out_ready = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    #200;
    n_acc = 0;
    acc_prev = 1'b0;
    for (int k = 0; k < 32; k++) begin
      beats[k] = 0;
      t_last[k] = 64'h3fffffffffffffff;
    end
    for (int id = 0; id < 1024; id++) begin
      base_of[id] = -1;
      last_m[id] = -1;
    end
    rst_core_n = 1'b1;
    count = 0;
    while (rpt_ready !== 1'b1 && count < 2000) begin
      @(posedge clk_core);
      count++;
    end
    if (rpt_ready !== 1'b1) fail("rpt_ready did not rise after the tracker clear");
    for (int i = 0; i < 8; i++) cfg_write(8'h08 + 8'(i), {16'h0, coef[i][15:0]});
    foreach (ids[i]) begin
      int center;
      center = (211 * i + 97 * ids[i]) % 1024;
      report_open(ids[i], center);
      base_of[ids[i]] = (center + 1020) % 1024;
    end
    order_id = ids[0];
    order_text = "";
    repeat (10) @(posedge clk_core);
    feeding = 1'b1;
    // window high + 1 opens T_OPEN clocks after the last sample of block high + 2
    wait_blocks(high + 3);
    low_from = t_last[high + 2] + T_OPEN;
    while (edge_no < low_from - 1) @(posedge clk_core);
    @(negedge clk_core);
    out_ready = 1'b0;
    while (edge_no < low_from - 1 + longint'(low) * 1024) @(posedge clk_core);
    for (int k = 0; k < 32; k++) at_release[k] = beats[k];
    @(negedge clk_core);
    out_ready = 1'b1;
    wait_blocks(CASE_M + 2);
    repeat (3000) @(posedge clk_core);
    held = 0;
    short_windows = 0;
    for (int m = 1; m <= high; m++)
      if (beats[m] != ids.size()) fail($sformatf("block %0d has %0d beats before the stall, not %0d", m, beats[m], ids.size()));
    for (int m = high + 1; m < CASE_M; m++) begin
      held += beats[m] - at_release[m];
      if (beats[m] < ids.size()) short_windows++;
    end
    $display("%s: %0d results of blocks %0d to %0d held at the end of the stall, %0d of these blocks with dropped jobs; burst %0d beats in blocks%s",
             name, held, high + 1, CASE_M - 1, short_windows, order_id, order_text);
    if (held < FIFO_WORDS + LANE_RESULTS)
      fail($sformatf("%0d results held at the end of the stall, fewer than the FIFO and one full lane keep", held));
    if (held > FIFO_WORDS + LANE_RESULTS * N_LANES)
      fail($sformatf("%0d results held at the end of the stall, more than the FIFO and the lanes keep", held));
    if (drops && short_windows == 0) fail("no job was dropped while the lanes were full");
  endtask

  initial begin
    int ids[$];
    fork
      begin
        #(3_000_000);
        fail("watchdog: the run did not end");
        $display("BENCH FAIL: %0d failures", fails);
        $finish;
      end
    join_none
    #100;
    rst_cfg_n = 1'b1;
    rst_ft_n = 1'b1;
    ids = '{377, 711, 64, 902};
    stall_run("four bursts, out_ready low for 18 windows from window 2", ids, 1, 18, 1'b1);
    ids = '{377};
    stall_run("one burst, out_ready low for 20 windows from window 3", ids, 2, 20, 1'b0);
    $display("checked %0d beats", total_beats);
    if (total_beats == 0) fail("no beat was checked");
    if (fails == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", fails);
    $finish;
  end

endmodule
