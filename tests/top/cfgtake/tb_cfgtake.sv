`timescale 1ns/100fs

// Register port requests raised while rst_cfg_n is low, at the ports of gibsons_chan, with a full feed,
// 18 open bursts and out_ready high. The clocks start at random phases. A monitor on the core side of the
// port checks that chan_regs performs no access while the port's own reset (u_cfg.rst_n) is asserted.
module tb_cfgtake;

  localparam real CORE_HALF = 4.8075;        // clk_core 9.615 ns
  localparam real CFG_HALF = 20.0;           // clk_cfg 40 ns
  localparam real FT_HALF = 5.0;             // clk_ft 10 ns
  localparam real CFG_RESET = 160.0;         // minimum length of rst_cfg_n
  localparam real LONG_RESET = 30_000.0;     // rst_cfg_n low about three blocks
  localparam real BLOCK_NS = 1024 * 9.615;
  localparam int  ACK_TIMEOUT = 60;          // clk_cfg cycles after the port's reset ends
  localparam int  N_OPEN = 18;
  localparam int  SHORT_ROUNDS = 12;

  localparam logic [7:0] ADDR_ID        = 8'h00;
  localparam logic [7:0] ADDR_CTRL      = 8'h01;
  localparam logic [7:0] ADDR_TRK_ID    = 8'h04;
  localparam logic [7:0] ADDR_TRK_ENTRY = 8'h05;
  localparam logic [7:0] ADDR_COEF0     = 8'h08;

  logic         clk_core = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         clk_ft = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_cfg_n = 1'b1;
  logic         rst_ft_n = 1'b1;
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
    .out_ready (1'b1),
    .ft_in     (129'h0),
    .ft_out    (ft_out),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  // RANDOM NUMBERS
  int unsigned rng_state = 32'h6d2b_79f5;
  int          seed = 1;

  function automatic int unsigned rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int unsigned rnd_range(int unsigned low, int unsigned high);
    return low + (rnd() % (high - low + 1));
  endfunction

  // Offsets carry 0.2 ps so that no host or reset edge meets a clock edge
  function automatic real offset_ns(int unsigned low_ps, int unsigned high_ps);
    return rnd_range(low_ps, high_ps) / 1000.0 + 0.0002;
  endfunction

  // CLOCKS
  real core_phase;
  real cfg_phase;
  real ft_phase;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng_state = rng_state ^ (32'(seed) * 32'h9e37_79b9);
    repeat (4) void'(rnd());
    core_phase = offset_ns(0, 9614);
    cfg_phase = offset_ns(0, 39999);
    ft_phase = offset_ns(0, 9999);

    // The resets fall before the first clock edge, so that the random start state is cleared at once
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_ft_n = 1'b0;
    fork
      begin
        #(core_phase);
        forever #(CORE_HALF) clk_core = ~clk_core;
      end
      begin
        #(cfg_phase);
        forever #(CFG_HALF) clk_cfg = ~clk_cfg;
      end
      begin
        #(ft_phase);
        forever #(FT_HALF) clk_ft = ~clk_ft;
      end
    join_none
  end

  // FAILURES
  // The first 15 failures of each part are printed
  int    fails = 0;
  int    part_fails = 0;
  string case_name = "start";

  function automatic void fail(string message);
    fails++;
    part_fails++;
    if (part_fails <= 15) $display("BENCH FAIL: %s (%0.3f ns, %s)", message, $realtime, case_name);
  endfunction

  function automatic string access_name(logic we);
    if (we) return "write";
    return "read";
  endfunction

  // FEED
  // One sample every two clk_core clocks, the framer's full rate
  bit feeding = 1'b0;
  bit acc_prev = 1'b0;
  int n_acc = 0;

  always @(posedge clk_core) begin
    bit accepted;
    accepted = smp_valid && !acc_prev && rst_core_n;
    if (accepted) n_acc++;
    acc_prev = accepted;
  end

  always @(negedge clk_core) begin
    smp_valid <= feeding && !acc_prev;
    smp_data <= rnd();
  end

  // BEATS
  int beats = 0;

  always @(posedge clk_core) begin
    if (rst_core_n && out_valid === 1'b1) beats++;
  end

  // REGISTER MODEL
  logic [31:0] entry_of [0:1023];
  int          open_ids [$];
  logic        model_ctrl = 1'b1;

  // CORE-SIDE MONITOR
  // holding: the host holds the request that cur_we, cur_addr and cur_wdata give. rst_cfg_n falls with the port
  // idle, so an access that chan_regs performs while u_cfg.rst_n is low after the fall is a request taken in the reset.
  bit          holding = 1'b0;
  logic        cur_we;
  logic [7:0]  cur_addr;
  logic [15:0] cur_wdata;
  int          cur_access = 0;
  bit          watch_port_reset = 1'b0;
  realtime     cfg_fall_time = 0;
  int          accesses_in_reset = 0;
  int          slots_in_reset = 0;
  bit          trk_rd_prev = 1'b0;

  always @(posedge clk_core) begin
    if (rst_core_n && dut.u_regs.access === 1'b1) begin
      if (holding && dut.u_regs.cfg_we === cur_we && dut.u_regs.cfg_addr === cur_addr
          && (!cur_we || dut.u_regs.cfg_wdata[15:0] === cur_wdata))
        cur_access++;
      if (watch_port_reset && dut.u_cfg.rst_n !== 1'b1) begin
        accesses_in_reset++;
        if (accesses_in_reset <= 3)
          fail($sformatf("chan_regs performed the %s of %h %0.1f ns after rst_cfg_n fell, while the port's reset is asserted",
                         access_name(dut.u_regs.cfg_we), dut.u_regs.cfg_addr, $realtime - cfg_fall_time));
      end
    end
    if (rst_core_n && watch_port_reset && dut.u_cfg.rst_n !== 1'b1 && dut.u_regs.trk_rd_req === 1'b1 && !trk_rd_prev) begin
      slots_in_reset++;
      fail($sformatf("a TRK_ENTRY read took its tracker slot %0.1f ns after rst_cfg_n fell, while the port's reset is asserted",
                     $realtime - cfg_fall_time));
    end
    trk_rd_prev = dut.u_regs.trk_rd_req === 1'b1;
  end

  // A request is taken at the first clk_cfg edge after the port's reset ends, when req_core rises from an idle port
  int take_edge = -1;                         // clk_cfg edges after u_cfg.rst_n rose at which req_core rose
  int edges_since_release = 0;
  bit port_reset_before;
  bit req_core_before;

  always @(posedge clk_cfg) begin
    port_reset_before = dut.u_cfg.rst_n !== 1'b1;
    req_core_before = dut.u_cfg.req_core === 1'b1;
    if (port_reset_before) edges_since_release = 0;
    else edges_since_release++;
    #0.5;
    if (watch_port_reset && !req_core_before && dut.u_cfg.req_core === 1'b1 && take_edge < 0) begin
      take_edge = edges_since_release;
      if (port_reset_before)
        fail("req_core rose at a clk_cfg edge at which the port's reset is asserted");
    end
  end

  // HOST
  task automatic raise_request(input logic we, input logic [7:0] addr, input logic [31:0] wdata);
    cur_we = we;
    cur_addr = addr;
    cur_wdata = wdata[15:0];
    cur_access = 0;
    holding = 1'b1;
    cfg_req = 1'b1;
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
  endtask

  task automatic drop_request();
    holding = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'(rnd());
    cfg_addr = 8'(rnd());
    cfg_wdata = rnd();
  endtask

  // Waits for cfg_ack, takes cfg_rdata, drops the request and waits for cfg_ack to fall
  task automatic finish_access(input int timeout, output logic [31:0] rdata);
    int cycles;
    cycles = 0;
    while (cfg_ack !== 1'b1 && cycles < timeout) begin
      @(posedge clk_cfg);
      #0.01;
      cycles++;
    end
    rdata = cfg_rdata;
    if (cfg_ack !== 1'b1) fail($sformatf("no cfg_ack for the %s of address %h within %0d clk_cfg cycles", access_name(cur_we), cur_addr, timeout));
    #(offset_ns(100, 38000));
    drop_request();
    cycles = 0;
    while (cfg_ack === 1'b1 && cycles < ACK_TIMEOUT) begin
      @(posedge clk_cfg);
      #0.01;
      cycles++;
    end
    if (cfg_ack === 1'b1) fail("cfg_ack did not fall after cfg_req fell");
  endtask

  task automatic host_access(input logic we, input logic [7:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    @(posedge clk_cfg);
    #(offset_ns(100, 38000));
    raise_request(we, addr, wdata);
    finish_access(ACK_TIMEOUT, rdata);
    if (cur_access != 1) fail($sformatf("%0d core accesses for one %s of %h", cur_access, access_name(we), addr));
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    host_access(1'b1, addr, wdata, rdata);
    if (addr == ADDR_CTRL) model_ctrl = wdata[0];
  endtask

  // BURSTS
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
    entry_of[id] = {1'b1, 8'h00, 13'h0000, 10'(center)};
    open_ids.push_back(id);
  endtask

  // Beats counted over a span that starts after a delay
  task automatic count_beats(input real delay_ns, input real span_ns, output int count);
    int start;
    #(delay_ns);
    start = beats;
    #(span_ns);
    count = beats - start;
  endtask

  // rst_cfg_n falls at a random point, the host raises its request after the next clk_cfg edge and holds it.
  // Returns with the request still held, after rst_cfg_n rose.
  task automatic request_in_cfg_reset(input logic we, input logic [7:0] addr, input logic [31:0] wdata, input real low_ns);
    #(offset_ns(0, 39000));
    take_edge = -1;
    accesses_in_reset = 0;
    slots_in_reset = 0;
    watch_port_reset = 1'b1;
    cfg_fall_time = $realtime;
    rst_cfg_n = 1'b0;
    @(posedge clk_cfg);
    #(offset_ns(100, 38000));
    raise_request(we, addr, wdata);
    #(low_ns - ($realtime - cfg_fall_time));
    rst_cfg_n = 1'b1;
  endtask

  // Checks after the acknowledge of a request raised during rst_cfg_n
  task automatic check_take(input logic we, input logic [7:0] addr);
    if (take_edge > 1 || take_edge < 0)
      fail($sformatf("the %s of %h held across rst_cfg_n was taken at clk_cfg edge %0d after the port's reset ended, not at the first",
                     access_name(we), addr, take_edge));
    if (cur_access != 1)
      fail($sformatf("%0d core accesses for the %s of %h held across rst_cfg_n", cur_access, access_name(we), addr));
    watch_port_reset = 1'b0;
  endtask

  // RUN
  initial begin
    logic [31:0] rdata;
    int          count;
    int          id;
    fork
      begin
        #(40_000_000);
        fail("watchdog: the run did not end");
        $display("BENCH FAIL: %0d failures", fails);
        $finish;
      end
    join_none
    #100;
    rst_cfg_n = 1'b1;
    rst_ft_n = 1'b1;
    #200;
    rst_core_n = 1'b1;
    $display("seed %0d: clock phases clk_core %0.3f ns, clk_cfg %0.3f ns, clk_ft %0.3f ns", seed, core_phase, cfg_phase, ft_phase);
    for (int i = 0; i < 1024; i++) entry_of[i] = 32'h0;
    count = 0;
    while (rpt_ready !== 1'b1 && count < 2000) begin
      @(posedge clk_core);
      count++;
    end
    if (rpt_ready !== 1'b1) fail("rpt_ready did not rise after the tracker clear");

    // Bursts with slew 0 at distinct ids, so that each entry keeps its value under the sweep
    while (open_ids.size() < N_OPEN) begin
      id = rnd_range(0, 1023);
      if (entry_of[id] == 32'h0) report_open(id, rnd_range(0, 1023));
    end
    feeding = 1'b1;
    count_beats(3.0 * BLOCK_NS, 2.0 * BLOCK_NS, count);
    if (count < 2 * N_OPEN - 2) fail($sformatf("%0d beats over two blocks for %0d open bursts before the resets", count, N_OPEN));

    // A write of CTRL = 0 raised during rst_cfg_n, which stays low about three blocks
    case_name = "CTRL write in rst_cfg_n";
    fork
      request_in_cfg_reset(1'b1, ADDR_CTRL, 32'h0, LONG_RESET);
      begin
        count_beats(LONG_RESET - BLOCK_NS - 1000.0, BLOCK_NS, count);
        if (count < N_OPEN - 2)
          fail($sformatf("%0d beats in the last block of rst_cfg_n for %0d open bursts: dispatch stopped during the reset", count, N_OPEN));
      end
    join
    finish_access(ACK_TIMEOUT, rdata);
    check_take(1'b1, ADDR_CTRL);
    model_ctrl = 1'b0;
    count_beats(3.0 * BLOCK_NS, 2.0 * BLOCK_NS, count);
    if (count != 0) fail($sformatf("%0d beats two blocks after the write of CTRL = 0 was acknowledged", count));
    write_reg(ADDR_CTRL, 32'h1);
    count_beats(3.0 * BLOCK_NS, 2.0 * BLOCK_NS, count);
    if (count < 2 * N_OPEN - 2) fail($sformatf("%0d beats over two blocks after CTRL = 1 for %0d open bursts", count, N_OPEN));
    $display("CTRL write held across rst_cfg_n: %0d failures", part_fails);
    part_fails = 0;

    // Shorter resets with a read of CTRL, a TRK_ENTRY read or a coefficient write raised in them
    for (int round = 0; round < SHORT_ROUNDS; round++) begin
      logic [7:0]  addr;
      logic        we;
      logic [31:0] wdata;
      logic [31:0] expected;
      real         low_ns;
      case (round % 3)
        0: begin we = 1'b0; addr = ADDR_CTRL; end
        1: begin we = 1'b0; addr = ADDR_TRK_ENTRY; end
        default: begin we = 1'b1; addr = ADDR_COEF0 + 8'(rnd_range(0, 7)); end
      endcase
      case_name = $sformatf("%s of %h in rst_cfg_n, round %0d", access_name(we), addr, round);
      wdata = {16'(rnd()), 16'(rnd_range(0, 16'h7ffe))};
      id = open_ids[rnd_range(0, N_OPEN - 1)];
      if (addr == ADDR_TRK_ENTRY) write_reg(ADDR_TRK_ID, 32'(id));
      expected = (addr == ADDR_CTRL) ? {31'h0, model_ctrl} : entry_of[id];
      low_ns = CFG_RESET + rnd_range(0, 3000);
      request_in_cfg_reset(we, addr, wdata, low_ns);
      finish_access(ACK_TIMEOUT + int'(low_ns / 40.0), rdata);
      check_take(we, addr);
      if (!we && rdata !== expected)
        fail($sformatf("read of %h held across rst_cfg_n returns %h, expected %h", addr, rdata, expected));
      if (we) begin
        host_access(1'b0, addr, 32'h0, rdata);
        if (rdata[15:0] !== wdata[15:0]) fail($sformatf("%h reads %h after its write held across rst_cfg_n, expected %h", addr, rdata, wdata[15:0]));
      end
    end
    $display("requests held across shorter rst_cfg_n: %0d, %0d failures", SHORT_ROUNDS, part_fails);

    if (fails == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", fails);
    $finish;
  end

endmodule
