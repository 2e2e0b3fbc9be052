`timescale 1ns/100fs

// Dropped register port requests and core resets in a handshake, at the ports of gibsons_chan.
// The clocks start at random phases. Each access is checked against the bench's register model,
// and a monitor on the core side of the port counts the accesses that the core performs.
module tb_cfgdrop;

  localparam real CORE_HALF = 4.8075;        // clk_core 9.615 ns
  localparam real CFG_HALF = 20.0;           // clk_cfg 40 ns
  localparam real FT_HALF = 5.0;             // clk_ft 10 ns
  localparam real CORE_RESET = 160.0;        // minimum length of rst_core_n
  localparam int  ACK_TIMEOUT = 60;          // clk_cfg cycles
  localparam int  CLEAR_TIMEOUT = 400;       // clk_cfg cycles, an access held over a core reset and the tracker clear
  localparam int  N_OPEN = 8;
  localparam int  DROP_PASSES = 16;
  localparam int  RESET_POINTS = 97;       // 3.7 ns apart over 9 clk_cfg cycles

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
    .smp_valid (1'b0),
    .smp_data  (32'h0),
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
  int unsigned rng_state = 32'h2545_f491;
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

  // REGISTER MODEL
  logic [31:0] id_value;
  bit          id_known = 1'b0;
  logic        model_ctrl;
  logic [9:0]  model_trk_id;
  logic [15:0] model_coef [0:7];
  logic [31:0] entry_of [0:1023];
  int          open_ids [$];

  function automatic void model_reset();
    model_ctrl = 1'b1;
    model_trk_id = 10'h0;
    for (int i = 0; i < 8; i++) model_coef[i] = 16'h7fff;
    for (int i = 0; i < 1024; i++) entry_of[i] = 32'h0;
    open_ids.delete();
  endfunction

  function automatic void model_write(logic [7:0] addr, logic [31:0] wdata);
    if (addr == ADDR_CTRL) model_ctrl = wdata[0];
    if (addr == ADDR_TRK_ID) model_trk_id = wdata[9:0];
    if (addr[7:3] == 5'b00001) model_coef[addr[2:0]] = wdata[15:0];
  endfunction

  function automatic logic [31:0] model_read(logic [7:0] addr);
    if (addr == ADDR_CTRL) return {31'h0, model_ctrl};
    if (addr == ADDR_TRK_ID) return {22'h0, model_trk_id};
    if (addr == ADDR_TRK_ENTRY) return entry_of[model_trk_id];
    if (addr[7:3] == 5'b00001) return {16'h0, model_coef[addr[2:0]]};
    return id_value;
  endfunction

  // CORE-SIDE MONITOR
  // The request now held by the host, and the accesses that chan_regs performs for it since it was raised.
  // An access is done when chan_regs has its read data, for TRK_ENTRY when the tracker word has returned.
  bit          holding = 1'b0;
  logic        cur_we;
  logic [7:0]  cur_addr;
  logic [15:0] cur_wdata;
  int          cur_access = 0;
  int          cur_done = 0;
  bit          entry_wait = 1'b0;
  int          core_writes = 0;
  int          tracker_reads = 0;
  bit          trk_rd_prev = 1'b0;
  bit          core_reset_open = 1'b0;   // rst_core_n fell, and the core has performed no access since it rose
  bit          done_at_fall = 1'b0;      // the core had performed the held request when rst_core_n fell
  realtime     core_fall_time = 0;
  int          cfg_edges_since_fall = 0;

  always @(posedge clk_core) begin
    if (rst_core_n && dut.u_regs.access === 1'b1) begin
      core_reset_open = 1'b0;
      if (dut.u_regs.cfg_we === 1'b1) core_writes++;
      if (holding && dut.u_regs.cfg_we === cur_we && dut.u_regs.cfg_addr === cur_addr
          && (!cur_we || dut.u_regs.cfg_wdata[15:0] === cur_wdata)) begin
        cur_access++;
        if (!cur_we && cur_addr == ADDR_TRK_ENTRY) entry_wait = 1'b1;
        else cur_done++;
      end
    end
    if (rst_core_n && entry_wait && dut.u_regs.entry_done === 1'b1) begin
      entry_wait = 1'b0;
      cur_done++;
    end
    if (rst_core_n && dut.u_regs.trk_rd_req === 1'b1 && !trk_rd_prev) tracker_reads++;
    trk_rd_prev = rst_core_n && dut.u_regs.trk_rd_req === 1'b1;
  end

  // An access that the core performed before its reset counts no more
  always @(negedge rst_core_n) begin
    done_at_fall = holding && cur_done > 0;
    core_reset_open = 1'b1;
    core_fall_time = $realtime;
    cfg_edges_since_fall = 0;
    cur_access = 0;
    cur_done = 0;
    entry_wait = 1'b0;
  end

  always @(posedge clk_cfg) cfg_edges_since_fall++;

  // ACKNOWLEDGE MONITOR
  function automatic string access_name(logic we);
    if (we) return "write";
    return "read";
  endfunction

  int      ack_rises = 0;
  int      acks_in_reset = 0;
  realtime ack_rise_time = 0;
  bit      ack_rise_in_reset = 1'b0;       // the last rise came in a core reset, for an access performed before it
  realtime last_cfg_edge = 0;

  always @(posedge clk_cfg) last_cfg_edge = $realtime;

  // cfg_ack is a clk_cfg output: it moves only at a clk_cfg edge, also when rst_core_n falls
  always @(cfg_ack) begin
    if (rst_cfg_n && $realtime != last_cfg_edge)
      fail($sformatf("cfg_ack changed to %b %0.3f ns after the last clk_cfg edge%s", cfg_ack, $realtime - last_cfg_edge,
                     rst_core_n ? "" : $sformatf(", %0.3f ns after rst_core_n fell", $realtime - core_fall_time)));
  end

  // An acknowledge in a core reset rises at its first or second clk_cfg edge, for an access that the core performed
  // before the reset. From the third edge on cfg_ack is low until the core performs an access after the reset.
  always @(posedge cfg_ack) begin
    ack_rises++;
    ack_rise_time = $realtime;
    ack_rise_in_reset = 1'b0;
    if (core_reset_open && cfg_edges_since_fall >= 3)
      fail($sformatf("cfg_ack rose at clk_cfg edge %0d after rst_core_n fell, before the core performed an access after the reset",
                     cfg_edges_since_fall));
    else if (core_reset_open && !done_at_fall)
      fail($sformatf("cfg_ack rose at clk_cfg edge %0d after rst_core_n fell, for a request that the core had not performed before the reset",
                     cfg_edges_since_fall));
    else if (core_reset_open) begin
      acks_in_reset++;
      ack_rise_in_reset = 1'b1;
    end
    if (!holding)
      fail("cfg_ack rose while the host holds no request");
    else if (cur_done == 0 && !ack_rise_in_reset)
      fail($sformatf("cfg_ack rose for the %s of address %h before the core performed it", access_name(cur_we), cur_addr));
  end

  always @(posedge clk_cfg) begin
    #0.5;
    if (core_reset_open && cfg_edges_since_fall >= 3 && cfg_ack === 1'b1)
      fail($sformatf("cfg_ack high after clk_cfg edge %0d after rst_core_n fell", cfg_edges_since_fall));
  end

  // HOST
  // The host raises a request at a random point of the clk_cfg cycle after the edge that it waits for.
  task automatic raise_request(input logic we, input logic [7:0] addr, input logic [31:0] wdata);
    @(posedge clk_cfg);
    #(offset_ns(100, 38000));
    cur_we = we;
    cur_addr = addr;
    cur_wdata = wdata[15:0];
    cur_access = 0;
    cur_done = 0;
    entry_wait = 1'b0;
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

  task automatic host_access(input logic we, input logic [7:0] addr, input logic [31:0] wdata, input int timeout,
                             output logic [31:0] rdata);
    int cycles;
    raise_request(we, addr, wdata);
    cycles = 0;
    do begin
      @(posedge clk_cfg);
      #0.01;
      cycles++;
    end while (cfg_ack !== 1'b1 && cycles < timeout);
    rdata = cfg_rdata;
    if (cfg_ack !== 1'b1) fail($sformatf("no cfg_ack for the %s of address %h within %0d clk_cfg cycles", access_name(we), addr, timeout));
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

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    host_access(1'b1, addr, wdata, ACK_TIMEOUT, rdata);
    model_write(addr, wdata);
  endtask

  task automatic read_check(input logic [7:0] addr, input string what);
    logic [31:0] rdata;
    logic [31:0] expected;
    expected = model_read(addr);
    host_access(1'b0, addr, 32'(rnd()), ACK_TIMEOUT, rdata);
    if (rdata !== expected)
      fail($sformatf("%s: address %h reads %h, expected %h (TRK_ID %0d)", what, addr, rdata, expected, model_trk_id));
  endtask

  task automatic read_id();
    logic [31:0] rdata;
    host_access(1'b0, ADDR_ID, 32'(rnd()), ACK_TIMEOUT, rdata);
    if (!id_known) begin
      if (rdata[31:16] !== 16'h4743 || rdata[7:0] !== 8'd6 || rdata[15:8] < 8'd1 || rdata[15:8] > 8'd3)
        fail($sformatf("ID reads %h", rdata));
      id_value = rdata;
      id_known = 1'b1;
    end else if (rdata !== id_value) begin
      fail($sformatf("ID reads %h, expected %h", rdata, id_value));
    end
  endtask

  // CORE RESET AND BURSTS
  task automatic core_reset();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    #(CORE_RESET + offset_ns(0, 40000));
    rst_core_n = 1'b1;
    model_reset();
  endtask

  task automatic wait_tracker_clear();
    int count;
    count = 0;
    while (rpt_ready !== 1'b1 && count < 2000) begin
      @(posedge clk_core);
      count++;
    end
    if (rpt_ready !== 1'b1) fail("rpt_ready did not rise after the tracker clear");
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
    entry_of[id] = {1'b1, 8'h00, 13'h0000, 10'(center)};
    open_ids.push_back(id);
  endtask

  // Open bursts with slew 0 at distinct ids other than 0, so that an entry keeps its value with no feed
  task automatic open_bursts();
    int id;
    while (open_ids.size() < N_OPEN) begin
      id = rnd_range(1, 1023);
      if (entry_of[id] == 32'h0) report_open(id, rnd_range(0, 1023));
    end
    repeat (10) @(posedge clk_core);
  endtask

  function automatic int pick_open();
    return open_ids[rnd_range(0, open_ids.size() - 1)];
  endfunction

  // DROPPED TRK_ENTRY READS
  // A TRK_ENTRY read raised after clk_cfg edge c and dropped after edge c+drop, with cfg_ack low up to then.
  // The host raises a write after edge c+drop+1, then reads the written register, TRK_ENTRY of an open entry and ID.
  int drops_at [1:4] = '{0, 0, 0, 0};

  task automatic dropped_read(int drop);
    logic [31:0] wdata;
    logic [7:0]  waddr;
    int          reads_before;
    int          writes_before;
    int          entry_id;
    bit          acked;

    entry_id = pick_open();
    write_reg(ADDR_TRK_ID, 32'(entry_id));
    reads_before = tracker_reads;
    raise_request(1'b0, ADDR_TRK_ENTRY, rnd());
    acked = 1'b0;
    for (int k = 1; k <= drop; k++) begin
      @(posedge clk_cfg);
      #0.01;
      if (cfg_ack === 1'b1) acked = 1'b1;
    end
    #(offset_ns(100, 38000));
    drop_request();
    if (acked) begin
      // cfg_ack before the drop: a complete read
      while (cfg_ack === 1'b1) @(posedge clk_cfg);
      return;
    end
    drops_at[drop]++;
    @(posedge clk_cfg);
    #0.01;
    if (cfg_ack === 1'b1) fail($sformatf("cfg_ack high at edge c+%0d after a TRK_ENTRY read dropped after edge c+%0d", drop + 1, drop));

    // The next access, raised after edge c+drop+1: a write of TRK_ID or of a coefficient
    writes_before = core_writes;
    if (rnd_range(0, 1) == 0) begin
      waddr = ADDR_TRK_ID;
      wdata = {16'(rnd()), 6'(rnd()), 10'(pick_open())};
    end else begin
      waddr = ADDR_COEF0 + 8'(rnd_range(0, 7));
      wdata = rnd();
    end
    write_reg(waddr, wdata);
    if (tracker_reads != reads_before + 1)
      fail($sformatf("%0d tracker reads for a TRK_ENTRY read dropped after edge c+%0d", tracker_reads - reads_before, drop));
    if (waddr != ADDR_TRK_ID) write_reg(ADDR_TRK_ID, 32'(pick_open()));

    // Later accesses get their own data
    read_check(waddr, $sformatf("register written after a TRK_ENTRY read dropped after edge c+%0d", drop));
    reads_before = tracker_reads;
    read_check(ADDR_TRK_ENTRY, $sformatf("TRK_ENTRY of an open entry after a read dropped after edge c+%0d", drop));
    if (tracker_reads != reads_before + 1)
      fail($sformatf("%0d tracker reads for one TRK_ENTRY read", tracker_reads - reads_before));
    read_id();
    repeat (4) @(posedge clk_core);
    if (core_writes != writes_before + 1 + (waddr != ADDR_TRK_ID))
      fail($sformatf("%0d core writes for %0d writes after a TRK_ENTRY read dropped after edge c+%0d",
                     core_writes - writes_before, 1 + (waddr != ADDR_TRK_ID), drop));
  endtask

  // CORE RESET IN A HANDSHAKE
  // rst_core_n falls at a point of a held request, 3.7 ns apart over the first 9 clk_cfg cycles after the raise.
  // The host holds the request until cfg_ack rises. A request still held when the reset ends is performed again
  // on the reset values.
  int acks_after_reset = 0;

  task automatic reset_in_handshake(int point);
    logic [7:0]  addr;
    logic        we;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic [31:0] expected;
    realtime     fall_time;
    int          kind;

    // Values other than the reset values
    write_reg(ADDR_CTRL, 32'h0);
    for (int i = 0; i < 8; i++) write_reg(ADDR_COEF0 + 8'(i), {16'(rnd()), 16'(rnd_range(0, 16'h7ffe))});
    write_reg(ADDR_TRK_ID, 32'(pick_open()));
    kind = point % 5;
    case (kind)
      0: begin we = 1'b0; addr = ADDR_COEF0 + 8'(rnd_range(0, 7)); end
      1: begin we = 1'b1; addr = ADDR_COEF0 + 8'(rnd_range(0, 7)); end
      2: begin we = 1'b0; addr = ADDR_TRK_ID; end
      3: begin we = 1'b0; addr = ADDR_CTRL; end
      default: begin we = 1'b0; addr = ADDR_TRK_ENTRY; end
    endcase
    wdata = {16'(rnd()), 16'(rnd_range(0, 16'h7ffe))};
    expected = model_read(addr);
    fall_time = 0;
    fork
      host_access(we, addr, wdata, CLEAR_TIMEOUT, rdata);
      begin
        @(posedge cfg_req);
        #(point * 3.7 + 0.0002);
        rst_core_n = 1'b0;
        fall_time = $realtime;
        #(CORE_RESET);
        rst_core_n = 1'b1;
      end
    join
    model_reset();
    if (ack_rise_time > fall_time && ack_rise_in_reset) begin
      // Acknowledged in the reset, for the access performed before it
      if (!we && rdata !== expected)
        fail($sformatf("read of %h acknowledged in a core reset at %0.1f ns of its request: reads %h, expected %h", addr, point * 3.7,
                       rdata, expected));
    end else if (ack_rise_time > fall_time) begin
      // Performed again after the reset, on the reset values
      acks_after_reset++;
      if (we) model_write(addr, wdata);
      else if (rdata !== model_read(addr))
        fail($sformatf("read of %h held over a core reset at %0.1f ns of its request: reads %h, reset value %h",
                       addr, point * 3.7, rdata, model_read(addr)));
    end else if (!we && rdata !== expected) begin
      fail($sformatf("read of %h acknowledged before a core reset: reads %h, expected %h", addr, rdata, expected));
    end
    wait_tracker_clear();

    // Every register after the reset
    read_id();
    read_check(ADDR_CTRL, "after a core reset in a handshake");
    read_check(ADDR_TRK_ID, "after a core reset in a handshake");
    for (int i = 0; i < 8; i++) read_check(ADDR_COEF0 + 8'(i), "after a core reset in a handshake");
    read_check(ADDR_TRK_ENTRY, "after a core reset in a handshake");
    open_bursts();
  endtask

  // RUN
  initial begin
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
    model_reset();
    $display("seed %0d: clock phases clk_core %0.3f ns, clk_cfg %0.3f ns, clk_ft %0.3f ns", seed, core_phase, cfg_phase, ft_phase);
    wait_tracker_clear();
    case_name = "start";
    read_id();
    open_bursts();
    foreach (open_ids[i]) begin
      write_reg(ADDR_TRK_ID, 32'(open_ids[i]));
      read_check(ADDR_TRK_ENTRY, "TRK_ENTRY of an open entry");
    end

    for (int pass = 0; pass < DROP_PASSES; pass++) begin
      for (int drop = 1; drop <= 4; drop++) begin
        case_name = $sformatf("drop after c+%0d, pass %0d", drop, pass);
        dropped_read(drop);
      end
    end
    for (int drop = 1; drop <= 4; drop++)
      if (drops_at[drop] == 0) fail($sformatf("no TRK_ENTRY read dropped after edge c+%0d", drop));
    $display("TRK_ENTRY reads dropped after edges c+1 to c+4: %0d %0d %0d %0d, %0d failures", drops_at[1], drops_at[2], drops_at[3], drops_at[4],
             part_fails);
    part_fails = 0;

    for (int point = 0; point < RESET_POINTS; point++) begin
      case_name = $sformatf("core reset at %0.1f ns of a request", point * 3.7);
      reset_in_handshake(point);
    end
    if (acks_after_reset == 0) fail("no request was held over a core reset");
    $display("core resets in a handshake: %0d, requests performed again after the reset: %0d, acknowledged in the reset: %0d, %0d failures",
             RESET_POINTS, acks_after_reset, acks_in_reset, part_fails);

    $display("%0d cfg_ack rises", ack_rises);
    if (fails == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", fails);
    $finish;
  end

endmodule
