`timescale 1ns/1ps

// Rules of the specification checked on signals inside gibsons_chan.
// The lane clock gates are closed in every clock in which their lane is idle.
// The dispatch queue holds no job of a window in the clock after its flush.
// rst_core_n clears the write enables of the transform's delay lines at once.
// rst_core_n and rst_cfg_n together clear both flops of the acknowledge synchronizer at once, and neither alone clears them.
module tb_probe;

  localparam real CORE_HALF = 4.8075;        // clk_core 9.615 ns
  localparam int N_SAMPLES = 13 * 512;
  localparam int N_LANES = 6;
  localparam int QUEUE_DEPTH = 128;
  localparam int N_BURSTS = 48;
  localparam int RESET_NS = 200;             // above the 160 ns minimum of rst_core_n and rst_cfg_n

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
  logic [31:0] samples [0:N_SAMPLES-1];
  logic [31:0] coef [0:7];

  initial begin
    $readmemh("tests/cases/tones/samples.hex", samples);
    $readmemh("tests/cases/tones/coef.hex", coef);
  end

  // STATE
  int     fails = 0;
  longint edge_no = 0;
  bit     feeding = 1'b0;
  int     n_acc = 0;
  bit     acc_prev = 1'b0;
  int     gate_checks [N_LANES];
  int     flush_checks = 0;              // flushes that found jobs of the closing window in the queue
  int     reset_checks = 0;              // rst_core_n falls with a delay-line write enable high
  int     reset_low_checks = 0;          // clk_core cycles checked in reset
  int     ack_core_checks = 0;           // rst_core_n falls with the acknowledge synchronizer at 1
  int     ack_cfg_checks = 0;            // rst_cfg_n falls with the acknowledge synchronizer at 1
  int     ack_both_checks = 0;           // falls of both resets with the acknowledge synchronizer at 1
  string  phase = "start";

  function automatic void fail(string message);
    fails++;
    if (fails <= 20) $display("BENCH FAIL: %s (core edge %0d, %s)", message, edge_no, phase);
  endfunction

  // SAMPLE DRIVER
  always @(posedge clk_core) begin
    bit accepted;
    edge_no++;
    accepted = smp_valid && !acc_prev && rst_core_n;
    if (accepted) n_acc++;
    acc_prev = accepted;
  end

  always @(negedge clk_core) begin
    smp_valid <= feeding && !acc_prev;
    smp_data <= samples[n_acc % N_SAMPLES];
  end

  // LANE CLOCK GATES
  // A lane is idle in a clock without a start, with lane_ready high and no result owed.
  for (genvar l = 0; l < N_LANES; l++) begin : g_gate_check
    initial gate_checks[l] = 0;

    always @(negedge clk_core) begin
      if (dut.rst_n === 1'b1 && dut.g_lane[l].u_lane.lane_start === 1'b0
          && dut.g_lane[l].u_lane.lane_ready === 1'b1 && dut.g_lane[l].u_lane.owed === 3'd0) begin
        gate_checks[l]++;
        if (dut.g_lane[l].u_lane.gate_en !== 1'b0)
          fail($sformatf("lane %0d is idle and its clock gate is enabled", l));
      end
    end
  end

  // DISPATCH FLUSH
  // The flush register is high in the clock before the flush edge; current_parity then names the closing window.
  bit   flush_next = 1'b0;
  logic closing_parity;

  always @(negedge clk_core) begin
    int held;
    if (flush_next && dut.rst_n === 1'b1) begin
      held = 0;
      for (int s = 0; s < QUEUE_DEPTH; s++)
        if (dut.u_dispatch.slot_valid[s] === 1'b1 && dut.u_dispatch.slot_parity[s] === closing_parity) held++;
      if (held != 0)
        fail($sformatf("%0d queue slots hold jobs of the closed window in the clock after the flush", held));
    end
    flush_next = 1'b0;
    if (dut.rst_n === 1'b1 && dut.u_dispatch.flush === 1'b1) begin
      closing_parity = dut.u_dispatch.current_parity;
      held = 0;
      for (int s = 0; s < QUEUE_DEPTH; s++)
        if (dut.u_dispatch.slot_valid[s] === 1'b1 && dut.u_dispatch.slot_parity[s] === closing_parity) held++;
      if (held != 0) flush_checks++;
      flush_next = 1'b1;
    end
  end

  // WRITE ENABLES IN RESET
  function automatic logic [2:0] write_enables();
    return {dut.u_fft.u_butterfly512.write_en, dut.u_fft.u_butterfly256.write_en, dut.u_fft.u_butterfly128.write_en};
  endfunction

  function automatic void check_write_enables(string when);
    logic [2:0] enables;
    enables = write_enables();
    if (enables[2] !== 1'b0) fail($sformatf("u_fft.u_butterfly512.write_en is %b %s", enables[2], when));
    if (enables[1] !== 1'b0) fail($sformatf("u_fft.u_butterfly256.write_en is %b %s", enables[1], when));
    if (enables[0] !== 1'b0) fail($sformatf("u_fft.u_butterfly128.write_en is %b %s", enables[0], when));
  endfunction

  always @(negedge clk_core) begin
    if (rst_core_n === 1'b0 && edge_no > 0) begin
      reset_low_checks++;
      check_write_enables("while rst_core_n is low");
    end
  end

  // RESET FALLS
  function automatic bit ack_sync_high();
    return dut.u_cfg.u_ack_sync.q === 1'b1;
  endfunction

  function automatic void check_ack_sync(string reset_name);
    if (dut.u_cfg.u_ack_sync.stage1 !== 1'b0 || dut.u_cfg.u_ack_sync.q !== 1'b0)
      fail($sformatf("acknowledge synchronizer holds %b%b 1 ns after %s fell", dut.u_cfg.u_ack_sync.stage1,
                     dut.u_cfg.u_ack_sync.q, reset_name));
  endfunction

  // One reset alone leaves the synchronizer to its next clk_cfg edge
  function automatic void check_ack_sync_kept(string reset_name);
    if (dut.u_cfg.u_ack_sync.q !== 1'b1)
      fail($sformatf("acknowledge synchronizer cleared 1 ns after %s fell alone", reset_name));
  endfunction

  task automatic fall_core_reset();
    logic [2:0] enables_before;
    bit         ack_before;
    enables_before = write_enables();
    ack_before = ack_sync_high();
    rst_core_n = 1'b0;
    #1;
    check_write_enables("1 ns after rst_core_n fell");
    if (enables_before !== 3'b000) reset_checks++;
    if (ack_before) begin
      check_ack_sync_kept("rst_core_n");
      ack_core_checks++;
    end
  endtask

  task automatic fall_cfg_reset();
    bit ack_before;
    ack_before = ack_sync_high();
    rst_cfg_n = 1'b0;
    #1;
    if (ack_before) begin
      check_ack_sync_kept("rst_cfg_n");
      ack_cfg_checks++;
    end
  endtask

  task automatic fall_both_resets();
    bit ack_before;
    ack_before = ack_sync_high();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    #1;
    check_write_enables("1 ns after rst_core_n fell");
    check_ack_sync("rst_core_n and rst_cfg_n");
    if (ack_before) ack_both_checks++;
  endtask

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

  // Core reset released, coefficients written, bursts opened and samples fed
  task automatic core_start(string name);
    int count;
    phase = name;
    feeding = 1'b0;
    out_ready = 1'b1;
    if (rst_core_n !== 1'b0) begin
      @(negedge clk_core);
      #1;
      fall_core_reset();
    end
    #(RESET_NS);
    n_acc = 0;
    acc_prev = 1'b0;
    rst_core_n = 1'b1;
    count = 0;
    while (rpt_ready !== 1'b1 && count < 2000) begin
      @(posedge clk_core);
      count++;
    end
    if (rpt_ready !== 1'b1) fail("rpt_ready did not rise after the core reset");
    for (int i = 0; i < 8; i++) cfg_write(8'h08 + 8'(i), {16'h0, coef[i][15:0]});
    for (int i = 0; i < N_BURSTS; i++) report_open(21 * i + 5, (211 * i + 97) % 1024);
    repeat (10) @(posedge clk_core);
    feeding = 1'b1;
  endtask

  // rst_core_n falls while the write enable of u_butterfly128 is high
  task automatic core_reset_in_traffic();
    int count;
    count = 0;
    do begin
      @(negedge clk_core);
      count++;
    end while (dut.u_fft.u_butterfly128.write_en !== 1'b1 && count < 4000);
    if (dut.u_fft.u_butterfly128.write_en !== 1'b1) fail("u_fft.u_butterfly128.write_en never rose");
    #1;
    fall_core_reset();
  endtask

  // A register read whose acknowledge is seen by the synchronizer, then a reset while it holds 1:
  // rst_cfg_n alone (kind 0), rst_core_n alone (1) or both (2). rst_core_n stays low after kinds 1 and 2.
  task automatic reset_in_handshake(int kind);
    int cycles;
    @(negedge clk_cfg);
    cfg_req = 1'b1;
    cfg_we = 1'b0;
    cfg_addr = 8'h00;
    cycles = 0;
    do begin
      @(negedge clk_cfg);
      cycles++;
    end while (!ack_sync_high() && cycles < 60);
    if (!ack_sync_high()) fail("the acknowledge synchronizer never held 1");
    #2;
    case (kind)
      0: fall_cfg_reset();
      1: fall_core_reset();
      default: fall_both_resets();
    endcase
    #(RESET_NS);
    cfg_req = 1'b0;
    rst_cfg_n = 1'b1;
    repeat (4) @(posedge clk_cfg);
  endtask

  // RUNS
  initial begin
    fork
      begin
        #(2_000_000);
        fail("watchdog: the run did not end");
        $display("BENCH FAIL: %0d failures", fails);
        $finish;
      end
    join_none
    #100;
    rst_cfg_n = 1'b1;
    rst_ft_n = 1'b1;

    // out_ready low for three blocks, so the lanes fill and jobs are left at the flushes
    core_start("stall");
    wait_blocks(3);
    @(negedge clk_core);
    out_ready = 1'b0;
    wait_blocks(6);
    @(negedge clk_core);
    out_ready = 1'b1;
    wait_blocks(8);
    core_reset_in_traffic();

    core_start("core reset in traffic");
    wait_blocks(3);
    core_reset_in_traffic();

    core_start("resets in handshakes");
    wait_blocks(2);
    reset_in_handshake(0);
    reset_in_handshake(0);
    reset_in_handshake(1);
    core_start("after the handshakes");
    reset_in_handshake(1);
    core_start("both resets in a handshake");
    reset_in_handshake(2);
    core_start("end");
    wait_blocks(2);

    for (int l = 0; l < N_LANES; l++) begin
      $display("lane %0d: %0d idle clocks checked", l, gate_checks[l]);
      if (gate_checks[l] == 0) fail($sformatf("lane %0d was never idle", l));
    end
    $display("%0d flushes found jobs of the closing window", flush_checks);
    $display("%0d rst_core_n falls with a write enable high, %0d clk_core cycles checked in reset", reset_checks, reset_low_checks);
    $display("%0d rst_cfg_n falls, %0d rst_core_n falls and %0d falls of both with the acknowledge synchronizer at 1", ack_cfg_checks,
             ack_core_checks, ack_both_checks);
    if (flush_checks == 0) fail("no flush found a job of the closing window");
    if (reset_checks < 2) fail("fewer than two rst_core_n falls with a write enable high");
    if (reset_low_checks == 0) fail("no clk_core cycle checked in reset");
    if (ack_cfg_checks == 0) fail("no rst_cfg_n fall with the acknowledge synchronizer at 1");
    if (ack_core_checks == 0) fail("no rst_core_n fall with the acknowledge synchronizer at 1");
    if (ack_both_checks == 0) fail("no fall of both resets with the acknowledge synchronizer at 1");
    if (fails == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", fails);
    $finish;
  end

endmodule
