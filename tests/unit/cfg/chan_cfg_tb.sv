`timescale 1ns/100fs

// REVISION is 1 for the base, 2 for the ECO revision and 3 for the third revision. REGS_ECO is defined for 2 and 3,
// whose chan_regs holds HYST at 0x10 and OVRN at 0x11.
`ifndef REVISION
`define REVISION 1
`endif

module chan_cfg_tb;

  localparam int     REVISION    = `REVISION;
  localparam int     N_LANES     = 6;
  localparam real    CORE_HALF   = 4.8075;     // clk_core 9.615 ns
  localparam real    CFG_HALF    = 20.0;       // clk_cfg 40 ns
  localparam real    FT_HALF     = 5.0;        // clk_ft 10 ns
  localparam real    CORE_RESET  = 160.0;      // minimum lengths of the resets
  localparam real    CFG_RESET   = 160.0;
  localparam real    FT_RESET    = 40.0;
  localparam int     CLEAR_CLOCKS = 512;       // tracker clear after a core reset
  localparam int     ACK_TIMEOUT = 40;         // clk_cfg cycles
  localparam int     MAX_ERRORS  = 20;

  localparam logic [7:0] ADDR_ID        = 8'h00;
  localparam logic [7:0] ADDR_CTRL      = 8'h01;
  localparam logic [7:0] ADDR_STATUS    = 8'h02;
  localparam logic [7:0] ADDR_ERRORS    = 8'h03;
  localparam logic [7:0] ADDR_TRK_ID    = 8'h04;
  localparam logic [7:0] ADDR_TRK_ENTRY = 8'h05;
  localparam logic [7:0] ADDR_COEF0     = 8'h08;
  localparam logic [7:0] ADDR_RSVD0     = 8'h10;
  localparam logic [7:0] ADDR_RSVD1     = 8'h11;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_ft = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic rst_ft_n = 1'b1;
  logic test_mode = 1'b0;
  logic rst_core_sync_n;
  logic rst_cfg_sync_n;
  logic rst_ft_sync_n;

  // REGISTER PORT
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [7:0]   cfg_addr = 8'h0;
  logic [31:0]  cfg_wdata = 32'h0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         req_core;
  logic         req_we;
  logic [7:0]   req_addr;
  logic [15:0]  req_wdata;
  logic         ack_level;
  logic [31:0]  rdata_hold;

  // CORE SIDE
  logic [127:0] coef;
  logic         ctrl_enable;
  logic         smp_drop = 1'b0;
  logic         rpt_bad_op = 1'b0;
  logic         trk_ready;
  logic [3:0]   status_block = 4'h0;
  logic         trk_rd_req;
  logic [9:0]   trk_rd_id;
  logic         trk_rd_done;
  logic [31:0]  trk_rd_data;
  logic [3:0]   hyst_margin;

  // FEED-THROUGH
  logic [128:0] ft_in = '0;
  logic [128:0] ft_out;

  // DESIGN
  chan_rst_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  chan_rst_sync u_rst_cfg (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_out_n (rst_cfg_sync_n)
  );

  chan_rst_sync u_rst_ft (
    .clk       (clk_ft),
    .rst_in_n  (rst_ft_n),
    .test_mode (test_mode),
    .rst_out_n (rst_ft_sync_n)
  );

  chan_regs #(.N_LANES(N_LANES)) u_regs (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .cfg_req      (req_core),
    .cfg_we       (req_we),
    .cfg_addr     (req_addr),
    .cfg_wdata    (req_wdata),
    .ack_level    (ack_level),
    .rdata_hold   (rdata_hold),
    .coef         (coef),
    .ctrl_enable  (ctrl_enable),
    .smp_drop     (smp_drop),
    .rpt_bad_op   (rpt_bad_op),
    .trk_ready    (trk_ready),
    .status_block (status_block),
    .trk_rd_req   (trk_rd_req),
    .trk_rd_id    (trk_rd_id),
    .trk_rd_done  (trk_rd_done),
    .trk_rd_data  (trk_rd_data)
`ifdef REGS_ECO
    ,
    .hyst_margin  (hyst_margin),
    .dsp_overrun  (1'b0)
`endif
  );

  chan_cfg u_cfg (
    .clk        (clk_cfg),
    .rst_n      (rst_cfg_sync_n),
    .rst_core_n (rst_core_n),
    .test_mode  (test_mode),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata[15:0]),
    .req_core   (req_core),
    .req_we     (req_we),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack_level  (ack_level),
    .rdata_hold (rdata_hold),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata)
  );

  chan_ft u_ft (
    .clk    (clk_ft),
    .rst_n  (rst_ft_sync_n),
    .ft_in  (ft_in),
    .ft_out (ft_out)
  );

  // RANDOM NUMBERS
  // A private generator gives the same sequence in every simulator.
  int unsigned rng_state = 32'h1234_5678;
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

  // Offsets carry 0.2 ps so that no reset edge meets a clock edge
  function automatic real offset_ns(int unsigned low_ps, int unsigned high_ps);
    return rnd_range(low_ps, high_ps) / 1000.0 + 0.0002;
  endfunction

  // ERRORS
  int error_count = 0;

  function automatic void fail(string text);
    error_count++;
    $display("ERROR %0t: %s", $realtime, text);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL after %0d errors", error_count);
      $fatal(1, "too many errors");
    end
  endfunction

  // REGISTER MODEL
  typedef struct packed {
    logic         ctrl;
    logic [9:0]   trk_id;
    logic [127:0] coef;
    logic [15:0]  drops;
    logic [15:0]  bad_ops;
    logic [3:0]   hyst;
  } model_t;

  model_t model;
  model_t snapshot;                      // model as it was when rst_core_n last fell

  function automatic model_t reset_model();
    model_t value;
    value.ctrl = 1'b1;
    value.trk_id = 10'h0;
    value.coef = {8{16'h7fff}};
    value.drops = 16'h0;
    value.bad_ops = 16'h0;
    value.hyst = 4'h0;
    return value;
  endfunction

  // The tracker stub's last returned entry stands for TRK_ENTRY
  logic [31:0] stub_last = 32'h0;
  int          stub_reads = 0;

  function automatic logic [31:0] expected_read(model_t state, logic [7:0] addr);
    logic [31:0] value;
    value = 32'h0;
    case (addr)
      ADDR_ID:        value = {16'h4743, 8'(REVISION), 8'(N_LANES)};
      ADDR_CTRL:      value = {31'h0, state.ctrl};
      ADDR_STATUS:    value = {24'h0, status_block, 3'h0, trk_ready};
      ADDR_ERRORS:    value = {state.bad_ops, state.drops};
      ADDR_TRK_ID:    value = {22'h0, state.trk_id};
      ADDR_TRK_ENTRY: value = stub_last;
      default:        value = 32'h0;
    endcase
    // OVRN at 0x11 reads 0, since dsp_overrun is tied low here
    if (REVISION >= 2 && addr == ADDR_RSVD0)
      value = {28'h0, state.hyst};
    if (addr[7:3] == 5'b00001)
      value = {16'h0, state.coef[{addr[2:0], 4'h0} +: 16]};
    return value;
  endfunction

  function automatic model_t apply_write(model_t state, logic [7:0] addr, logic [31:0] data);
    model_t value;
    value = state;
    if (addr == ADDR_CTRL)
      value.ctrl = data[0];
    if (addr == ADDR_TRK_ID)
      value.trk_id = data[9:0];
    if (addr[7:3] == 5'b00001)
      value.coef[{addr[2:0], 4'h0} +: 16] = data[15:0];
    if (REVISION >= 2 && addr == ADDR_RSVD0)
      value.hyst = data[3:0];
    if (addr == ADDR_ERRORS) begin
      value.drops = 16'h0;
      value.bad_ops = 16'h0;
    end
    return value;
  endfunction

  // CLOCK AND TIME MONITORS
  real     core_shift = 0.0;             // added once to the next clk_core half period
  realtime last_cfg_edge = 0.0;
  realtime last_core_fall = -1.0;
  realtime last_core_rise = -1.0;
  realtime ack_rise_time = -1.0;
  int      cfg_edges_in_core_reset = 0;

  always @(posedge clk_cfg) begin
    last_cfg_edge = $realtime;
    if (!rst_core_n)
      cfg_edges_in_core_reset++;
    else
      cfg_edges_in_core_reset = 0;
  end

  always @(negedge rst_core_n) begin
    last_core_fall = $realtime;
    snapshot = model;
    model = reset_model();
  end

  always @(posedge rst_core_n)
    last_core_rise = $realtime;

  // cfg_ack and cfg_rdata move only at clk_cfg edges, except when rst_cfg_n clears them
  always @(cfg_ack) begin
    if ($realtime != last_cfg_edge && rst_cfg_n)
      fail($sformatf("cfg_ack changed to %b away from a clk_cfg edge%s", cfg_ack, rst_core_n ? "" : ", with rst_core_n low"));
    if (cfg_ack)
      ack_rise_time = $realtime;
  end

  always @(cfg_rdata) begin
    if (rst_cfg_n && $realtime != last_cfg_edge)
      fail("cfg_rdata changed away from a clk_cfg edge");
  end

  // cfg_rdata is loaded only at the edge where cfg_ack rises
  logic        mid_ack = 1'b0;
  logic [31:0] mid_rdata = 32'h0;

  always @(negedge clk_cfg) begin
    mid_ack = cfg_ack;
    mid_rdata = cfg_rdata;
  end

  always @(posedge clk_cfg) begin
    #0.5;
    if (rst_cfg_n && cfg_rdata !== mid_rdata && !(ack_rise_time == last_cfg_edge && !mid_ack))
      fail("cfg_rdata changed without a rising cfg_ack");
  end

  // From the third clk_cfg edge of a core reset on, cfg_ack is low
  always @(posedge clk_cfg) begin
    #1;
    if (!rst_core_n && cfg_edges_in_core_reset >= 3 && cfg_ack)
      fail($sformatf("cfg_ack high %0d clk_cfg edges into a core reset", cfg_edges_in_core_reset));
  end

  // In a core reset cfg_ack can rise only at the first or second clk_cfg edge, for an access whose acknowledge the
  // core raised before the reset. After the reset it rises only for an access that the core acknowledged after it.
  bit core_acked_since_reset = 1'b1;
  bit acked_at_core_fall = 1'b0;
  bit ack_level_now = 1'b0;
  bit ack_at_edge = 1'b0;
  int acks_in_core_reset = 0;

  always @(posedge clk_core) begin
    #0.01;
    ack_level_now = rst_core_sync_n && ack_level === 1'b1;
  end

  always @(negedge rst_core_n) begin
    acked_at_core_fall = ack_level_now;
    core_acked_since_reset = 1'b0;
  end

  always @(posedge clk_core) begin
    if (rst_core_n && rst_core_sync_n && ack_level)
      core_acked_since_reset = 1'b1;
  end

  always @(posedge clk_cfg) begin
    bit core_low;
    bit core_acked;
    core_low = !rst_core_n;
    core_acked = core_acked_since_reset;
    #0.5;
    if (cfg_ack && !ack_at_edge && core_low) begin
      if (cfg_edges_in_core_reset >= 3)
        fail($sformatf("cfg_ack rose at clk_cfg edge %0d of a core reset", cfg_edges_in_core_reset));
      else if (!acked_at_core_fall)
        fail($sformatf("cfg_ack rose at clk_cfg edge %0d of a core reset with no acknowledge from the core before the reset",
                       cfg_edges_in_core_reset));
      else
        acks_in_core_reset++;
    end else if (cfg_ack && !ack_at_edge && !core_acked) begin
      fail("cfg_ack rose after a core reset before the core acknowledged an access");
    end
    ack_at_edge = cfg_ack;
  end

  // Core outputs take their reset values as rst_core_n falls
  always @(negedge rst_core_n) begin
    #0.1;
    if ($realtime > 1.0 && (coef !== {8{16'h7fff}} || ctrl_enable !== 1'b1 || trk_rd_req !== 1'b0 || ack_level !== 1'b0))
      fail("core outputs not at reset values in a core reset");
  end

  // The acknowledge synchronizer clears at once when both resets are asserted. Neither reset alone clears it,
  // since no asynchronous clear may reach the request registers and cfg_ack while the other domain runs.
  bit ack_seen_at_fall;

  always @(negedge rst_core_n or negedge rst_cfg_n) begin
    ack_seen_at_fall = u_cfg.ack_seen === 1'b1;
    #0.1;
    if ($realtime > 1.0 && !rst_core_n && !rst_cfg_n && u_cfg.ack_seen !== 1'b0)
      fail("acknowledge synchronizer not cleared as both resets are asserted");
    else if ($realtime > 1.0 && ack_seen_at_fall && (rst_core_n ^ rst_cfg_n) && u_cfg.ack_seen !== 1'b1)
      fail($sformatf("acknowledge synchronizer cleared as %s fell alone", rst_core_n ? "rst_cfg_n" : "rst_core_n"));
  end

  // rst_cfg_n clears cfg_ack and cfg_rdata at once and keeps them clear
  always @(negedge rst_cfg_n) begin
    #0.1;
    if ($realtime > 1.0 && (cfg_ack !== 1'b0 || cfg_rdata !== 32'h0))
      fail("cfg_ack or cfg_rdata not cleared by rst_cfg_n");
  end

  always @(posedge clk_cfg) begin
    #1;
    if (!rst_cfg_n && (cfg_ack !== 1'b0 || cfg_rdata !== 32'h0))
      fail("cfg_ack or cfg_rdata not clear during rst_cfg_n");
  end

  // TRACKER STUB
  logic       stub_busy;
  int         stub_wait;
  logic [9:0] stub_id;
  int         ready_count;
  logic       stub_done_seen;

  assign trk_ready = (ready_count == CLEAR_CLOCKS);

  always @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      stub_busy <= 1'b0;
      stub_wait <= 0;
      stub_id <= 10'h0;
      trk_rd_done <= 1'b0;
      trk_rd_data <= rnd();
      ready_count <= 0;
      stub_done_seen <= 1'b0;
    end else begin
      if (ready_count != CLEAR_CLOCKS)
        ready_count <= ready_count + 1;
      trk_rd_done <= 1'b0;
      trk_rd_data <= rnd();
      stub_done_seen <= trk_rd_done;
      if (stub_done_seen && trk_rd_req)
        fail("trk_rd_req still high the clock after trk_rd_done");
      if (stub_busy) begin
        if (!trk_rd_req)
          fail("trk_rd_req dropped before trk_rd_done");
        if (trk_rd_id != stub_id)
          fail("trk_rd_id changed during an indirect read");
        if (stub_wait == 0) begin
          trk_rd_done <= 1'b1;
          trk_rd_data <= {22'(rnd()), stub_id};
          stub_busy <= 1'b0;
        end else begin
          stub_wait <= stub_wait - 1;
        end
      end else if (trk_rd_req && !trk_rd_done && !stub_done_seen) begin
        stub_busy <= 1'b1;
        stub_wait <= rnd_range(0, 10);
        stub_id <= trk_rd_id;
        stub_reads <= stub_reads + 1;
      end
    end
  end

  // The stub gives the same word on trk_rd_data and in stub_last
  always @(posedge clk_core) begin
    #0.01;
    if (trk_rd_done)
      stub_last = trk_rd_data;
  end

  // ERROR EVENT DRIVER
  int drops_to_send = 0;
  int bad_ops_to_send = 0;
  bit events_busy = 1'b0;

  always @(posedge clk_core) begin
    smp_drop <= 1'b0;
    rpt_bad_op <= 1'b0;
    if (drops_to_send > 0 && rnd_range(0, 3) != 0) begin
      smp_drop <= 1'b1;
      drops_to_send <= drops_to_send - 1;
    end
    if (bad_ops_to_send > 0 && rnd_range(0, 3) != 0) begin
      rpt_bad_op <= 1'b1;
      bad_ops_to_send <= bad_ops_to_send - 1;
    end
  end

  // The model counts an event at the edge that samples it, outside a core reset
  always @(posedge clk_core) begin
    if (rst_core_sync_n && smp_drop && model.drops != 16'hffff)
      model.drops = model.drops + 16'h1;
    if (rst_core_sync_n && rpt_bad_op && model.bad_ops != 16'hffff)
      model.bad_ops = model.bad_ops + 16'h1;
  end

  // FEED-THROUGH DRIVER AND MODEL
  logic [128:0] ft_stage1_model = '0;
  logic [128:0] ft_stage2_model = '0;
  int           ft_edges_since_release = 0;
  int           ft_checks = 0;

  always @(posedge clk_ft) begin
    if (!rst_ft_n) begin
      ft_edges_since_release = 0;
      ft_stage1_model = '0;
      ft_stage2_model = '0;
    end else begin
      ft_edges_since_release++;
      if (ft_edges_since_release >= 3) begin
        ft_stage2_model = ft_stage1_model;
        ft_stage1_model = ft_in;
      end
    end
    #1;
    ft_in = {rnd(), rnd(), rnd(), rnd(), 1'(rnd())};
    if (ft_out !== ft_stage2_model)
      fail($sformatf("ft_out %h, expected %h", ft_out, ft_stage2_model));
    ft_checks++;
  end

  always @(negedge rst_ft_n) begin
    ft_stage1_model = '0;
    ft_stage2_model = '0;
    ft_edges_since_release = 0;
    #0.1;
    if ($realtime > 1.0 && ft_out !== '0)
      fail("ft_out not 0 as rst_ft_n falls");
  end

  // HOST
  // The host drives and samples 1 ns after each clk_cfg edge.
  int  access_count = 0;
  int  ack_cycles_min = 1000;
  int  ack_cycles_max = 0;
  int  entry_cycles_min = 1000;
  int  entry_cycles_max = 0;
  int  acks_before_reset = 0;
  realtime last_reset_fall = 0.0;

  realtime last_reset_rise = 0.0;

  always @(negedge rst_core_n or negedge rst_cfg_n)
    last_reset_fall = $realtime;

  always @(posedge rst_core_n or posedge rst_cfg_n)
    last_reset_rise = $realtime;
  bit  host_abort = 1'b0;

  task automatic cfg_cycle();
    @(posedge clk_cfg);
    #1;
  endtask

  task automatic host_idle_inputs();
    cfg_req = 1'b0;
    cfg_we = 1'(rnd());
    cfg_addr = 8'(rnd());
    cfg_wdata = rnd();
  endtask

  // One four-phase transfer. completed is 0 when host_abort ends it early.
  task automatic host_access(input logic we, input logic [7:0] addr, input logic [31:0] wdata,
                             input int drop_delay, output logic [31:0] rdata,
                             output realtime rise_time, output bit completed);
    int      cycles;
    realtime request_time;
    completed = 1'b0;
    request_time = $realtime;
    rdata = 32'h0;
    rise_time = -1.0;
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    cycles = 0;
    do begin
      cfg_cycle();
      cycles++;
      if (host_abort) begin
        host_idle_inputs();
        return;
      end
      if (cycles > ACK_TIMEOUT) begin
        fail($sformatf("no cfg_ack for address %h", addr));
        host_idle_inputs();
        return;
      end
    end while (!cfg_ack);
    rdata = cfg_rdata;
    rise_time = ack_rise_time;
    if (last_reset_fall < request_time && last_reset_rise + 8.0 * CFG_HALF < request_time && rst_core_n && rst_cfg_n) begin
      if (addr == ADDR_TRK_ENTRY && !we) begin
        entry_cycles_min = (cycles < entry_cycles_min) ? cycles : entry_cycles_min;
        entry_cycles_max = (cycles > entry_cycles_max) ? cycles : entry_cycles_max;
      end else begin
        ack_cycles_min = (cycles < ack_cycles_min) ? cycles : ack_cycles_min;
        ack_cycles_max = (cycles > ack_cycles_max) ? cycles : ack_cycles_max;
      end
    end
    repeat (drop_delay) begin
      cfg_cycle();
      if (host_abort) begin
        host_idle_inputs();
        return;
      end
    end
    host_idle_inputs();
    cycles = 0;
    while (cfg_ack) begin
      cfg_cycle();
      cycles++;
      if (cycles > ACK_TIMEOUT) begin
        fail("cfg_ack stuck high after cfg_req fell");
        return;
      end
    end
    completed = 1'b1;
    access_count++;
  endtask

  // A checked access: the expected value follows from when cfg_ack rose
  task automatic checked_access(input logic we, input logic [7:0] addr, input logic [31:0] wdata,
                                input int drop_delay);
    logic [31:0] rdata;
    realtime     rise_time;
    bit          completed;
    bit          before_reset;
    logic [31:0] expected;
    model_t      state;
    host_access(we, addr, wdata, drop_delay, rdata, rise_time, completed);
    if (!completed)
      return;
    // An acknowledge that rose before a core reset, or inside one, belongs to an access performed before it
    before_reset = (rise_time < last_core_fall) || (last_core_rise < last_core_fall) ||
                   (rise_time >= last_core_fall && rise_time < last_core_rise && last_core_fall >= 0.0);
    if (last_core_fall < 0.0)
      before_reset = 1'b0;
    if (before_reset)
      acks_before_reset++;
    state = before_reset ? snapshot : model;
    expected = expected_read(state, addr);
    if (!we && rdata !== expected)
      fail($sformatf("read %h gave %h, expected %h%s", addr, rdata, expected,
                     before_reset ? " (access before the core reset)" : ""));
    if (we && !before_reset)
      model = apply_write(model, addr, wdata);
    if (!before_reset && rst_core_n) begin
      if (coef !== model.coef)
        fail($sformatf("coef %h, expected %h", coef, model.coef));
      if (ctrl_enable !== model.ctrl)
        fail("ctrl_enable differs from CTRL[0]");
`ifdef REGS_ECO
      if (hyst_margin !== model.hyst)
        fail("hyst_margin differs from HYST[3:0]");
`endif
    end
  endtask

  task automatic read_check(input logic [7:0] addr);
    checked_access(1'b0, addr, rnd(), rnd_range(0, 2));
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] data);
    checked_access(1'b1, addr, data, rnd_range(0, 2));
  endtask

  task automatic read_all();
    for (int addr = 0; addr < 256; addr++)
      read_check(8'(addr));
  endtask

  task automatic read_named();
    read_check(ADDR_ID);
    read_check(ADDR_CTRL);
    read_check(ADDR_ERRORS);
    read_check(ADDR_TRK_ID);
    read_check(ADDR_TRK_ENTRY);
    for (int i = 0; i < 8; i++)
      read_check(ADDR_COEF0 + 8'(i));
    read_check(ADDR_RSVD0);
    read_check(ADDR_RSVD1);
  endtask

  task automatic wait_tracker_ready();
    while (!trk_ready)
      cfg_cycle();
    cfg_cycle();
  endtask

  // Registers away from their reset values, so that a reset shows in every read
  task automatic set_distinct_values();
    write_reg(ADDR_CTRL, 32'h0);
    write_reg(ADDR_TRK_ID, rnd_range(1, 1023));
    for (int i = 0; i < 8; i++)
      write_reg(ADDR_COEF0 + 8'(i), rnd_range(0, 32'h7ffe) | 32'h8000);
  endtask

  // TESTS
  task automatic test_reset_values();
    $display("test reset_values");
    read_check(ADDR_STATUS);
    if (trk_ready)
      fail("STATUS[0] set right after a core reset");
    read_named();
    wait_tracker_ready();
    read_check(ADDR_STATUS);
    read_all();
  endtask

  task automatic test_fields();
    $display("test fields");
    for (int pass = 0; pass < 3; pass++) begin
      for (int addr = 0; addr < 256; addr++) begin
        logic [31:0] data;
        data = (pass == 0) ? 32'hffff_ffff : (pass == 1) ? 32'h0 : rnd();
        write_reg(8'(addr), data);
      end
      read_all();
    end
    for (int i = 0; i < 64; i++) begin
      if (rnd_range(0, 1) == 1)
        write_reg(8'(rnd_range(0, 18)), rnd());
      else
        read_check(8'(rnd_range(0, 18)));
    end
  endtask

  task automatic test_entry_reads();
    int reads_at_start;
    $display("test entry_reads");
    for (int i = 0; i < 40; i++) begin
      write_reg(ADDR_TRK_ID, rnd());
      reads_at_start = stub_reads;
      read_check(ADDR_TRK_ENTRY);
      if (stub_reads != reads_at_start + 1)
        fail($sformatf("%0d tracker reads for one TRK_ENTRY access", stub_reads - reads_at_start));
    end
    // A write to TRK_ENTRY is ignored and starts no tracker read
    reads_at_start = stub_reads;
    write_reg(ADDR_TRK_ENTRY, rnd());
    if (stub_reads != reads_at_start)
      fail("a write to TRK_ENTRY started a tracker read");
  endtask

  task automatic test_status();
    $display("test status");
    for (int i = 0; i < 16; i++) begin
      status_block = 4'(i);
      read_check(ADDR_STATUS);
    end
  endtask

  task automatic wait_events_sent();
    while (drops_to_send != 0 || bad_ops_to_send != 0)
      @(posedge clk_core);
    repeat (2)
      @(posedge clk_core);
  endtask

  task automatic test_errors();
    int start_drops;
    $display("test errors");
    write_reg(ADDR_ERRORS, 32'h0);
    read_check(ADDR_ERRORS);
    for (int i = 0; i < 6; i++) begin
      drops_to_send = rnd_range(0, 40);
      bad_ops_to_send = rnd_range(0, 40);
      wait_events_sent();
      read_check(ADDR_ERRORS);
    end
    // Both counts saturate at 0xffff
    drops_to_send = 70000;
    bad_ops_to_send = 30000;
    wait_events_sent();
    read_check(ADDR_ERRORS);
    bad_ops_to_send = 40000;
    wait_events_sent();
    read_check(ADDR_ERRORS);
    if (model.drops != 16'hffff || model.bad_ops != 16'hffff)
      fail("saturation not reached by the stimulus");
    write_reg(ADDR_ERRORS, rnd());
    read_check(ADDR_ERRORS);
    // A clear while events arrive keeps only events from the clear on
    drops_to_send = 100000;
    repeat (20)
      cfg_cycle();
    start_drops = drops_to_send;
    begin
      logic [31:0] rdata;
      realtime     rise_time;
      bit          completed;
      int          sent;
      host_access(1'b1, ADDR_ERRORS, 32'h0, 0, rdata, rise_time, completed);
      sent = start_drops - drops_to_send;
      drops_to_send = 0;
      wait_events_sent();
      sent = sent + 1;
      host_access(1'b0, ADDR_ERRORS, 32'h0, 0, rdata, rise_time, completed);
      if (rdata[15:0] == 16'h0 || int'(rdata[15:0]) > sent)
        fail($sformatf("ERRORS[15:0] %0d after a clear during events", rdata[15:0]));
      model.drops = rdata[15:0];
      model.bad_ops = rdata[31:16];
    end
    read_check(ADDR_ERRORS);
  endtask

  // rst_core_n at its minimum, asserted in clk_cfg cycle k after the request rises
  task automatic core_reset_after(input int cycles, input real offset);
    #(cycles * 2.0 * CFG_HALF + offset);
    rst_core_n = 1'b0;
    #(CORE_RESET);
    rst_core_n = 1'b1;
  endtask

  task automatic test_core_reset_transfer();
    $display("test core_reset_transfer");
    for (int cycle = 0; cycle < 12; cycle++) begin
      for (int kind = 0; kind < 5; kind++) begin
        logic [7:0]  addr;
        logic        we;
        int          reads_before;
        set_distinct_values();
        wait_tracker_ready();
        case (kind)
          0: begin we = 1'b0; addr = ADDR_COEF0 + 8'(rnd_range(0, 7)); end
          1: begin we = 1'b0; addr = ADDR_CTRL; end
          2: begin we = 1'b1; addr = ADDR_COEF0 + 8'(rnd_range(0, 7)); end
          3: begin we = 1'b0; addr = ADDR_TRK_ENTRY; end
          default: begin we = 1'b0; addr = ADDR_TRK_ID; end
        endcase
        reads_before = stub_reads;
        fork
          checked_access(we, addr, rnd(), 0);
          core_reset_after(cycle, 1.0 + offset_ns(0, 37000));
        join
        while (!rst_core_n)
          cfg_cycle();
        if (addr == ADDR_TRK_ENTRY && (stub_reads - reads_before < 1 || stub_reads - reads_before > 2))
          fail($sformatf("%0d tracker reads for one TRK_ENTRY access across a core reset",
                         stub_reads - reads_before));
        read_named();
      end
    end
  endtask

  // A TRK_ENTRY read dropped at clk_cfg edge c+drop after its request at edge c, before cfg_ack rose.
  // The dropped read is performed once and not acknowledged. The next request, raised one edge later,
  // is acknowledged only after the core performed it, with its own data.
  int drops_at[5] = '{0, 0, 0, 0, 0};

  task automatic test_drop_sweep();
    $display("test drop_sweep");
    for (int step = 0; step < 24; step++) begin
      for (int drop = 1; drop <= 4; drop++) begin
        int          reads_before;
        int          index;
        int          cycles;
        bit          acked;
        logic [15:0] value;
        core_shift = offset_ns(0, 9614);
        write_reg(ADDR_TRK_ID, rnd_range(0, 1023));
        reads_before = stub_reads;
        cfg_we = 1'b0;
        cfg_addr = ADDR_TRK_ENTRY;
        cfg_wdata = rnd();
        cfg_req = 1'b1;
        acked = 1'b0;
        for (int edge_count = 1; edge_count <= drop && !acked; edge_count++) begin
          cfg_cycle();
          acked = cfg_ack;
        end
        if (acked) begin
          // The read was acknowledged before the drop, so it ends as a normal access
          if (cfg_rdata !== stub_last || stub_reads != reads_before + 1)
            fail($sformatf("TRK_ENTRY read acknowledged at edge c+%0d with %h, tracker word %h", drop, cfg_rdata, stub_last));
          host_idle_inputs();
          while (cfg_ack)
            cfg_cycle();
          continue;
        end
        host_idle_inputs();
        cfg_cycle();
        if (cfg_ack)
          fail($sformatf("cfg_ack high at edge c+%0d after a TRK_ENTRY read dropped after edge c+%0d", drop + 1, drop));
        drops_at[drop]++;

        // Next request: a write, acknowledged only once the core holds the new value
        index = rnd_range(0, 7);
        value = 16'(rnd());
        cfg_we = 1'b1;
        cfg_addr = ADDR_COEF0 + 8'(index);
        cfg_wdata = {16'(rnd()), value};
        cfg_req = 1'b1;
        cycles = 0;
        do begin
          cfg_cycle();
          cycles++;
        end while (!cfg_ack && cycles <= ACK_TIMEOUT);
        if (!cfg_ack)
          fail("no cfg_ack for the write after a dropped TRK_ENTRY read");
        if (coef[16 * index +: 16] !== value)
          fail($sformatf("write to COEF%0d acknowledged %0d edges after its request, before the core performed it (drop after edge c+%0d)",
                         index, cycles, drop));
        if (stub_reads != reads_before + 1)
          fail($sformatf("%0d tracker reads for a dropped TRK_ENTRY read", stub_reads - reads_before));
        model = apply_write(model, ADDR_COEF0 + 8'(index), {16'h0, value});
        host_idle_inputs();
        while (cfg_ack)
          cfg_cycle();

        // Later accesses carry their own data
        read_check(ADDR_COEF0 + 8'(index));
        reads_before = stub_reads;
        read_check(ADDR_TRK_ENTRY);
        if (stub_reads != reads_before + 1)
          fail($sformatf("%0d tracker reads for one TRK_ENTRY access after a dropped read", stub_reads - reads_before));
        read_check(ADDR_TRK_ID);
      end
    end
    for (int drop = 1; drop <= 4; drop++) begin
      $display("FIGURE drops_after_edge_%0d %0d", drop, drops_at[drop]);
      if (drops_at[drop] == 0)
        fail($sformatf("no TRK_ENTRY read was dropped after edge c+%0d", drop));
    end
  endtask

  // rst_core_n at its minimum, falling at points 3.7 ns apart over the first 9 clk_cfg cycles of a request,
  // with the clk_core phase moved at each point. The host holds its request until cfg_ack rises.
  int acks_after_core_reset = 0;

  task automatic test_core_reset_sweep();
    realtime fall_time;
    realtime release_time;
    $display("test core_reset_sweep");
    for (int point = 0; point < 96; point++) begin
      logic [7:0] addr;
      logic       we;
      int         reads_at_release;
      case (point % 4)
        0: begin we = 1'b0; addr = ADDR_COEF0 + 8'(rnd_range(0, 7)); end
        1: begin we = 1'b1; addr = ADDR_COEF0 + 8'(rnd_range(0, 7)); end
        2: begin we = 1'b0; addr = ADDR_TRK_ENTRY; end
        default: begin we = 1'b0; addr = ADDR_CTRL; end
      endcase
      set_distinct_values();
      core_shift = offset_ns(0, 9614);
      cfg_cycle();
      reads_at_release = -1;
      fork
        checked_access(we, addr, rnd(), rnd_range(0, 2));
        begin
          #(point * 3.7 + 0.0002);
          rst_core_n = 1'b0;
          fall_time = $realtime;
          #(CORE_RESET);
          rst_core_n = 1'b1;
          release_time = $realtime;
          reads_at_release = stub_reads;
        end
      join
      while (!rst_core_n)
        cfg_cycle();
      // An acknowledge after the reset belongs to the access performed again after it. One in the reset
      // belongs to the access before it, and the monitors check its edge and its data.
      if (ack_rise_time > release_time) begin
        acks_after_core_reset++;
        if (addr == ADDR_TRK_ENTRY && stub_reads <= reads_at_release)
          fail("TRK_ENTRY acknowledged after a core reset without a tracker read after the reset");
      end
      read_named();
    end
    $display("FIGURE acks_after_core_reset %0d", acks_after_core_reset);
    if (acks_after_core_reset == 0)
      fail("no request was held across a core reset");
  endtask

  // An access in the first clk_cfg cycle after the core reset ends
  task automatic test_core_reset_idle();
    $display("test core_reset_idle");
    for (int i = 0; i < 12; i++) begin
      set_distinct_values();
      repeat (rnd_range(0, 3))
        cfg_cycle();
      #(offset_ns(1000, 38000));
      rst_core_n = 1'b0;
      #(CORE_RESET);
      rst_core_n = 1'b1;
      cfg_cycle();
      case (i % 4)
        0: read_check(ADDR_CTRL);
        1: write_reg(ADDR_COEF0 + 8'(i % 8), rnd());
        2: read_check(ADDR_STATUS);
        default: read_check(ADDR_TRK_ENTRY);
      endcase
      read_named();
    end
  endtask

  // rst_cfg_n at its minimum in clk_cfg cycle k; the host either holds its request or drops it
  task automatic cfg_reset_after(input int cycles, input real offset, input bit abandon);
    #(cycles * 2.0 * CFG_HALF + offset);
    rst_cfg_n = 1'b0;
    if (abandon)
      host_abort = 1'b1;
    #(CFG_RESET);
    rst_cfg_n = 1'b1;
  endtask

  task automatic test_cfg_reset_transfer();
    $display("test cfg_reset_transfer");
    for (int cycle = 0; cycle < 12; cycle++) begin
      for (int kind = 0; kind < 6; kind++) begin
        logic [7:0]  addr;
        logic        we;
        bit          abandon;
        int          reads_before;
        abandon = (kind >= 4);
        we = (kind == 2);
        case (kind)
          0: addr = ADDR_TRK_ENTRY;
          1: addr = ADDR_COEF0 + 8'(rnd_range(0, 7));
          2: addr = ADDR_ERRORS;
          3: addr = ADDR_ID;
          4: addr = ADDR_TRK_ENTRY;
          default: addr = ADDR_TRK_ID;
        endcase
        drops_to_send = 0;
        reads_before = stub_reads;
        fork
          checked_access(we, addr, 32'h0, rnd_range(0, 2));
          cfg_reset_after(cycle, 1.0 + offset_ns(0, 37000), abandon);
        join
        while (!rst_cfg_n)
          cfg_cycle();
        host_abort = 1'b0;
        // A core access is performed once, and never again for the same request
        if (addr == ADDR_TRK_ENTRY && !abandon && stub_reads != reads_before + 1)
          fail($sformatf("%0d tracker reads for one TRK_ENTRY access across rst_cfg_n",
                         stub_reads - reads_before));
        if (addr == ADDR_TRK_ENTRY && abandon && stub_reads > reads_before + 1)
          fail("an abandoned TRK_ENTRY access was repeated");
        // A write that clears ERRORS shows a repeat: events after it must survive
        if (addr == ADDR_ERRORS) begin
          drops_to_send = 5;
          wait_events_sent();
          repeat (6)
            cfg_cycle();
          read_check(ADDR_ERRORS);
        end
        if (abandon) begin
          cfg_cycle();
          read_check(ADDR_TRK_ID);
        end
      end
    end
    read_named();
  endtask

  task automatic test_cfg_reset_idle();
    $display("test cfg_reset_idle");
    for (int i = 0; i < 8; i++) begin
      set_distinct_values();
      #(offset_ns(1000, 38000));
      rst_cfg_n = 1'b0;
      #(CFG_RESET);
      rst_cfg_n = 1'b1;
      cfg_cycle();
      if (i % 2 == 0)
        read_check(ADDR_COEF0 + 8'(i));
      else
        write_reg(ADDR_TRK_ID, rnd());
      read_named();
    end
  endtask

  // A request raised after clk_cfg edge 1, 2 or 3 of rst_cfg_n and held, from an idle port. No request is taken
  // while the port's reset (rst_cfg_sync_n) is asserted, its release included, and the core performs nothing.
  // The held request is taken at the first clk_cfg edge after the port's reset ends, then performed once and
  // acknowledged with its own data.
  int requests_in_cfg_reset = 0;

  function automatic string access_word(logic we);
    if (we)
      return "write";
    return "read";
  endfunction

  task automatic watch_cfg_reset_take(input int raise_edge, input logic [7:0] addr, input logic we,
                                      input logic ctrl_before, input logic [127:0] coef_before, input int reads_before);
    bit port_reset;
    bit taken_early;
    bit core_early;
    bit decided;
    int edges;
    taken_early = 1'b0;
    core_early = 1'b0;
    decided = 1'b0;
    edges = 0;
    while (!decided && edges < 400) begin
      @(posedge clk_cfg);
      port_reset = !rst_cfg_sync_n;
      edges++;
      #0.5;
      if (port_reset) begin
        if (req_core && !taken_early) begin
          fail($sformatf("the %s of %h raised after clk_cfg edge %0d of rst_cfg_n was taken %0d edges later, while the port's reset is asserted",
                         access_word(we), addr, raise_edge, edges));
          taken_early = 1'b1;
        end
      end else begin
        // First edge after the port's reset ended
        if (!req_core && !taken_early)
          fail($sformatf("the %s of %h held across rst_cfg_n was not taken at the first clk_cfg edge after the port's reset ended",
                         access_word(we), addr));
        decided = 1'b1;
      end
      if (port_reset && !core_early) begin
        if (ctrl_enable !== ctrl_before || coef !== coef_before) begin
          fail($sformatf("the core performed the write of %h during rst_cfg_n", addr));
          core_early = 1'b1;
        end
        if (stub_reads != reads_before) begin
          fail("a TRK_ENTRY read raised during rst_cfg_n took its tracker slot during the reset");
          core_early = 1'b1;
        end
      end
    end
    if (!decided)
      fail("rst_cfg_sync_n did not rise");
  endtask

  task automatic test_cfg_reset_request();
    $display("test cfg_reset_request");
    for (int i = 0; i < 36; i++) begin
      logic [7:0]   addr;
      logic         we;
      logic [31:0]  wdata;
      logic         ctrl_before;
      logic [127:0] coef_before;
      int           reads_before;
      int           raise_edge;
      real          low_ns;
      set_distinct_values();
      wait_tracker_ready();
      case (i % 6)
        0: begin we = 1'b1; addr = ADDR_CTRL; wdata = {31'(rnd()), 1'b1}; end
        1: begin we = 1'b1; addr = ADDR_COEF0 + 8'(rnd_range(0, 7)); wdata = {16'(rnd()), 1'b0, 15'(rnd())}; end
        2: begin we = 1'b0; addr = ADDR_CTRL; wdata = rnd(); end
        3: begin we = 1'b0; addr = ADDR_TRK_ENTRY; wdata = rnd(); end
        4: begin we = 1'b1; addr = ADDR_TRK_ID; wdata = rnd(); end
        default: begin we = 1'b0; addr = ADDR_COEF0 + 8'(rnd_range(0, 7)); wdata = rnd(); end
      endcase
      #(offset_ns(1000, 38000));
      rst_cfg_n = 1'b0;
      raise_edge = rnd_range(1, 3);
      // At most 24 clk_cfg cycles low, so that the acknowledge comes within ACK_TIMEOUT of the raise
      low_ns = CFG_RESET + rnd_range(0, 800);
      ctrl_before = ctrl_enable;
      coef_before = coef;
      reads_before = stub_reads;
      fork
        begin
          #(low_ns);
          rst_cfg_n = 1'b1;
        end
        begin
          repeat (raise_edge)
            @(posedge clk_cfg);
          #1;
          requests_in_cfg_reset++;
          checked_access(we, addr, wdata, rnd_range(0, 2));
        end
        begin
          repeat (raise_edge)
            @(posedge clk_cfg);
          #1;
          watch_cfg_reset_take(raise_edge, addr, we, ctrl_before, coef_before, reads_before);
        end
      join
      if (addr == ADDR_TRK_ENTRY && stub_reads != reads_before + 1)
        fail($sformatf("%0d tracker reads for one TRK_ENTRY read raised during rst_cfg_n", stub_reads - reads_before));
      read_named();
    end
    $display("FIGURE requests_in_cfg_reset %0d", requests_in_cfg_reset);
  endtask

  task automatic test_ft_reset();
    $display("test ft_reset");
    for (int i = 0; i < 24; i++) begin
      repeat (rnd_range(3, 20))
        @(posedge clk_ft);
      #(offset_ns(500, 9500));
      rst_ft_n = 1'b0;
      #(FT_RESET + rnd_range(0, 1) * 40.0);
      rst_ft_n = 1'b1;
    end
    repeat (8)
      @(posedge clk_ft);
  endtask

  // rdata_hold loads on access and on entry_done, and takes no reset. A core reset reaches the flops of chan_regs
  // at slightly different times, so at every clk_core cycle of the test below each mix of req_sync, req_taken and
  // trk_rd_req at their reset values and at their present values is forced for 0.1 ns, and neither load enable may
  // rise. The reset values are read in the first core reset.
  logic [2:0] arrival_reset_value;         // {req_sync, req_taken, trk_rd_req} in a core reset
  bit         arrival_checks_on = 1'b0;
  int         arrival_checks = 0;

  function automatic string arrival_names(logic [2:0] mask);
    string names;
    names = "";
    if (mask[2]) names = "req_sync";
    if (mask[1]) names = {names, names == "" ? "" : " and ", "req_taken"};
    if (mask[0]) names = {names, names == "" ? "" : " and ", "trk_rd_req"};
    return names;
  endfunction

  always @(negedge clk_core) begin
    logic [2:0] present;
    logic [2:0] mixed;
    if (arrival_checks_on && rst_core_sync_n && u_regs.access === 1'b0 && u_regs.entry_done === 1'b0) begin
      present = {u_regs.req_sync, u_regs.req_taken, u_regs.trk_rd_req};
      for (int mask = 1; mask < 8; mask++) begin
        mixed = (present & ~3'(mask)) | (arrival_reset_value & 3'(mask));
        force u_regs.req_sync = mixed[2];
        force u_regs.req_taken = mixed[1];
        force u_regs.trk_rd_req = mixed[0];
        #0.1;
        if (u_regs.access !== 1'b0 || u_regs.entry_done !== 1'b0)
          fail($sformatf("the core reset reaching %s first raises a load enable of rdata_hold (req_sync, req_taken, trk_rd_req %b, then %b)",
                         arrival_names(3'(mask)), present, mixed));
        force u_regs.req_sync = present[2];
        force u_regs.req_taken = present[1];
        force u_regs.trk_rd_req = present[0];
        #0.01;
        release u_regs.req_sync;
        release u_regs.req_taken;
        release u_regs.trk_rd_req;
        arrival_checks++;
      end
    end
  end

  task automatic test_reset_arrival();
    $display("test reset_arrival");
    arrival_checks_on = 1'b1;
    for (int i = 0; i < 24; i++) begin
      case (i % 4)
        0: read_check(ADDR_COEF0 + 8'(rnd_range(0, 7)));
        1: read_check(ADDR_TRK_ENTRY);
        2: write_reg(ADDR_TRK_ID, rnd());
        default: read_check(ADDR_CTRL);
      endcase
    end
    arrival_checks_on = 1'b0;
    $display("FIGURE reset_arrival_checks %0d", arrival_checks);
    if (arrival_checks == 0)
      fail("no reset arrival was checked");
  endtask

  // All three resets at once in mid-transfer, at their minimum lengths
  task automatic test_all_resets();
    $display("test all_resets");
    for (int i = 0; i < 8; i++) begin
      set_distinct_values();
      fork
        checked_access(1'b0, ADDR_COEF0 + 8'(i), 32'h0, 0);
        begin
          // The first fall comes just after cfg_ack rises, with the acknowledge synchronizer at 1
          if (i == 0) begin
            @(posedge cfg_ack);
            #0.5;
          end else begin
            #(rnd_range(0, 5) * 2.0 * CFG_HALF + offset_ns(1000, 38000));
          end
          rst_core_n = 1'b0;
          rst_cfg_n = 1'b0;
          rst_ft_n = 1'b0;
          #(FT_RESET);
          rst_ft_n = 1'b1;
          #(CORE_RESET - FT_RESET);
          rst_core_n = 1'b1;
          rst_cfg_n = 1'b1;
        end
      join
      while (!rst_core_n)
        cfg_cycle();
      cfg_cycle();
      read_named();
    end
  endtask

  // MAIN
  string only_test;

  function automatic bit selected(string name);
    return only_test == "" || only_test == name;
  endfunction

  initial begin
    real phase_core;
    real phase_cfg;
    real phase_ft;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng_state = 32'h9e37_79b9 ^ seed;
    repeat (8)
      void'(rnd());
    model = reset_model();
    snapshot = model;
    phase_core = rnd_range(0, 9614) / 1000.0;
    phase_cfg = rnd_range(0, 39999) / 1000.0;
    phase_ft = rnd_range(0, 9999) / 1000.0;
    $display("seed %0d, clock phases core %.3f ns, cfg %.3f ns, ft %.3f ns", seed, phase_core, phase_cfg, phase_ft);
    fork
      begin
        #(phase_core);
        forever begin
          #(CORE_HALF + core_shift);
          core_shift = 0.0;
          clk_core = ~clk_core;
        end
      end
      begin
        #(phase_cfg);
        forever #(CFG_HALF) clk_cfg = ~clk_cfg;
      end
      begin
        #(phase_ft);
        forever #(FT_HALF) clk_ft = ~clk_ft;
      end
    join_none

    // All resets together from the start state, at the core and register port minimum
    $timeformat(-9, 3, " ns", 0);
    #(0.1);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_ft_n = 1'b0;
    // The simulator applies an asynchronous reset at its edge, so a random start state shows until the first clock edges
    #(CORE_RESET - 1.0);
    if (cfg_ack !== 1'b0 || cfg_rdata !== 32'h0 || ft_out !== '0 || coef !== {8{16'h7fff}} || ctrl_enable !== 1'b1)
      fail("outputs not at reset values during the first reset");
    arrival_reset_value = {u_regs.req_sync, u_regs.req_taken, u_regs.trk_rd_req};
    #(1.0 + 0.0002);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_ft_n = 1'b1;
    cfg_cycle();

    // +only=NAME runs the named test alone after the first reset, and skips the checks of the whole run
    if (!$value$plusargs("only=%s", only_test))
      only_test = "";
    if (selected("reset_values")) test_reset_values();
    if (selected("fields")) test_fields();
    if (selected("entry_reads")) test_entry_reads();
    if (selected("status")) test_status();
    if (selected("errors")) test_errors();
    if (selected("drop_sweep")) test_drop_sweep();
    if (selected("core_reset_transfer")) test_core_reset_transfer();
    if (selected("core_reset_sweep")) test_core_reset_sweep();
    if (selected("core_reset_idle")) test_core_reset_idle();
    if (selected("cfg_reset_transfer")) test_cfg_reset_transfer();
    if (selected("cfg_reset_idle")) test_cfg_reset_idle();
    if (selected("cfg_reset_request")) test_cfg_reset_request();
    if (selected("ft_reset")) begin
      fork
        test_ft_reset();
        begin
          repeat (20)
            read_check(8'(rnd_range(0, 18)));
        end
      join
    end
    if (selected("reset_arrival")) test_reset_arrival();
    if (selected("all_resets")) test_all_resets();
    if (only_test == "") begin
      wait_tracker_ready();
      read_all();
    end

    if (only_test == "" && ft_checks < 1000)
      fail("too few feed-through checks");
    $display("FIGURE accesses %0d", access_count);
    $display("FIGURE ack_cycles_min %0d", ack_cycles_min);
    $display("FIGURE ack_cycles_max %0d", ack_cycles_max);
    $display("FIGURE entry_cycles_min %0d", entry_cycles_min);
    $display("FIGURE entry_cycles_max %0d", entry_cycles_max);
    $display("FIGURE acks_before_core_reset %0d", acks_before_reset);
    $display("FIGURE acks_in_core_reset %0d", acks_in_core_reset);
    $display("FIGURE ft_checks %0d", ft_checks);
    if (only_test == "" && acks_before_reset == 0)
      fail("no acknowledge met a core reset: the reset timing misses its window");
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL with %0d errors", error_count);
      $fatal(1, "bench failed");
    end
  end

  // WATCHDOG
  initial begin
    #(20ms);
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
