`timescale 1ns/1ps

module chan_xcheck_tb;

  localparam real CORE_HALF    = 4.8075;     // clk_core 9.615 ns
  localparam real CFG_HALF     = 20.0;       // clk_cfg 40 ns
  localparam real FT_HALF      = 5.0;        // clk_ft 10 ns
  localparam real RESET_NS     = 200.0;      // over every reset's minimum length
  localparam int  RUN_CLOCKS   = 4000;       // clk_core clocks after reset, unless +clocks=N
  localparam int  ACK_TIMEOUT  = 40;         // clk_cfg cycles

  localparam logic [7:0] ADDR_ID        = 8'h00;
  localparam logic [7:0] ADDR_CTRL      = 8'h01;
  localparam logic [7:0] ADDR_STATUS    = 8'h02;
  localparam logic [7:0] ADDR_ERRORS    = 8'h03;
  localparam logic [7:0] ADDR_TRK_ID    = 8'h04;
  localparam logic [7:0] ADDR_TRK_ENTRY = 8'h05;
  localparam logic [7:0] ADDR_COEF0     = 8'h08;

  // PORTS
  logic         clk_core = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         clk_ft = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_cfg_n = 1'b1;
  logic         rst_ft_n = 1'b1;
  logic         smp_valid = 1'b0;
  logic [31:0]  smp_data = 32'h0;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [7:0]   cfg_addr = 8'h0;
  logic [31:0]  cfg_wdata = 32'h0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         rpt_valid = 1'b0;
  logic [27:0]  rpt_data = 28'h0;
  logic         rpt_ready;
  logic         out_valid;
  logic [143:0] out_data;
  logic         out_ready = 1'b1;
  logic [128:0] ft_in = '0;
  logic [128:0] ft_out;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = 8'h0;
  logic [7:0]   scan_out;

  gibsons_chan dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (rst_cfg_n),
    .clk_ft     (clk_ft),
    .rst_ft_n   (rst_ft_n),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .rpt_valid  (rpt_valid),
    .rpt_data   (rpt_data),
    .rpt_ready  (rpt_ready),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (out_ready),
    .ft_in      (ft_in),
    .ft_out     (ft_out),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCKS
  initial begin
    #(1.3);
    forever #(CORE_HALF) clk_core = ~clk_core;
  end

  initial begin
    #(7.1);
    forever #(CFG_HALF) clk_cfg = ~clk_cfg;
  end

  initial begin
    #(3.7);
    forever #(FT_HALF) clk_ft = ~clk_ft;
  end

  // UNKNOWN OUTPUTS
  // Data outputs count only while their valid is high.
  bit checking = 1'b0;
  int unknown_samples = 0;
  int checked_samples = 0;
  bit seen_cfg_ack = 1'b0;
  bit seen_cfg_rdata = 1'b0;
  bit seen_rpt_ready = 1'b0;
  bit seen_out_valid = 1'b0;
  bit seen_out_data = 1'b0;
  bit seen_ft_out = 1'b0;
  bit seen_scan_out = 1'b0;

  function automatic void report_unknown(string port, inout bit seen);
    unknown_samples++;
    if (!seen)
      $display("XCHECK unknown: %s is X or Z at %0t", port, $realtime);
    seen = 1'b1;
  endfunction

  task automatic check_outputs();
    checked_samples++;
    if ($isunknown(cfg_ack))
      report_unknown("cfg_ack", seen_cfg_ack);
    if (cfg_ack !== 1'b0 && $isunknown(cfg_rdata))
      report_unknown("cfg_rdata", seen_cfg_rdata);
    if ($isunknown(rpt_ready))
      report_unknown("rpt_ready", seen_rpt_ready);
    if ($isunknown(out_valid))
      report_unknown("out_valid", seen_out_valid);
    if (out_valid !== 1'b0 && $isunknown(out_data))
      report_unknown("out_data", seen_out_data);
    if ($isunknown(ft_out))
      report_unknown("ft_out", seen_ft_out);
    if ($isunknown(scan_out))
      report_unknown("scan_out", seen_scan_out);
  endtask

  always @(negedge clk_core)
    if (checking)
      check_outputs();

  // UNKNOWN REGISTERS
  // Every register that the RTL resets holds a known value in reset and after it.
  int unknown_registers = 0;

  function automatic void report_register(string name, string when);
    unknown_registers++;
    $display("XCHECK unknown register %s %s", name, when);
  endfunction

`include "reset_registers.svh"

  always @(negedge clk_cfg)
    if (checking)
      check_outputs();

  always @(negedge clk_ft)
    if (checking)
      check_outputs();

  // INPUT STREAMS
  // Samples at half rate, feed-through words and reports all follow fixed patterns.
  int core_clock = 0;
  bit traffic = 1'b0;
  int reports_sent = 0;
  int host_failures = 0;

  always @(posedge clk_core) begin
    core_clock <= core_clock + 1;
    if (traffic) begin
      smp_valid <= ~smp_valid;
      smp_data <= {16'(core_clock * 37), 16'(-core_clock * 11)};
    end
  end

  always @(posedge clk_ft)
    ft_in <= {ft_in[127:0], ~ft_in[128] ^ ft_in[100]};

  // REPORTS
  task automatic send_report(input logic [1:0] op, input logic [9:0] id, input logic [15:0] arg);
    int waited;
    @(posedge clk_core);
    rpt_valid <= 1'b1;
    rpt_data <= {op, id, arg};
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
    end while (rpt_ready !== 1'b1 && waited < 2000);
    if (rpt_ready !== 1'b1) begin
      $display("XCHECK report %h not taken", {op, id, arg});
      host_failures++;
    end
    rpt_valid <= 1'b0;
    rpt_data <= 28'h0;
    reports_sent++;
  endtask

  // HOST
  bit  verbose = 1'b0;
  int  polls = 0;
  int  run_clocks = RUN_CLOCKS;
  int  valid_beats = 0;

  logic [31:0] last_rdata;

  always @(posedge clk_core)
    if (checking && out_valid === 1'b1 && out_ready === 1'b1)
      valid_beats++;

  task automatic cfg_access(input logic we, input logic [7:0] addr, input logic [31:0] data);
    int cycles;
    @(posedge clk_cfg);
    cfg_we <= we;
    cfg_addr <= addr;
    cfg_wdata <= data;
    cfg_req <= 1'b1;
    cycles = 0;
    do begin
      @(posedge clk_cfg);
      cycles++;
    end while (cfg_ack !== 1'b1 && cycles < ACK_TIMEOUT);
    if (cfg_ack !== 1'b1) begin
      $display("XCHECK no cfg_ack for address %h", addr);
      host_failures++;
    end
    last_rdata = cfg_rdata;
    if (verbose)
      $display("XCHECK access %s %h data %h at %0t", we ? "write" : "read", addr, we ? data : cfg_rdata, $realtime);
    cfg_req <= 1'b0;
    cycles = 0;
    do begin
      @(posedge clk_cfg);
      cycles++;
    end while (cfg_ack !== 1'b0 && cycles < ACK_TIMEOUT);
  endtask

  // MAIN
  initial begin
    $timeformat(-9, 1, " ns", 0);
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("clocks=%d", run_clocks))
      run_clocks = RUN_CLOCKS;
    #(1.0);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_ft_n = 1'b0;
    // Outputs are judged once every clock has had edges inside the reset
    #(RESET_NS - 40.0);
    checking = 1'b1;
    #(40.0);
    check_reset_registers("in reset");
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_ft_n = 1'b1;
    fork
      begin
        // The reset synchronizers release each domain within 3 of its clocks
        #(4 * 2 * CFG_HALF);
        check_reset_registers("after reset");
      end
    join_none

    fork
      begin
        traffic = 1'b1;
        repeat (run_clocks)
          @(posedge clk_core);
      end
      begin
        cfg_access(1'b0, ADDR_ID, 32'h0);
        cfg_access(1'b1, ADDR_COEF0, 32'h0000_4000);
        cfg_access(1'b0, ADDR_CTRL, 32'h0);
        cfg_access(1'b0, ADDR_ERRORS, 32'h0);
        // Wait for the tracker clear before its entries are read or reported
        last_rdata = 32'h0;
        polls = 0;
        while (last_rdata[0] !== 1'b1 && host_failures == 0 && polls < 40) begin
          cfg_access(1'b0, ADDR_STATUS, 32'h0);
          polls++;
        end
        if (last_rdata[0] !== 1'b1) begin
          $display("XCHECK STATUS[0] not 1 after %0d reads", polls);
          host_failures++;
        end
        fork
          begin
            send_report(2'd0, 10'd5, 16'd100);
            send_report(2'd1, 10'd5, 16'h0103);
            send_report(2'd0, 10'd6, 16'd900);
            send_report(2'd2, 10'd6, 16'd0);
            send_report(2'd3, 10'd7, 16'd0);
          end
          begin
            cfg_access(1'b1, ADDR_TRK_ID, 32'd5);
            cfg_access(1'b0, ADDR_TRK_ENTRY, 32'h0);
            cfg_access(1'b0, ADDR_STATUS, 32'h0);
          end
        join
      end
    join

    checking = 1'b0;
    $display("XCHECK samples %0d, unknown %0d, reports %0d, output beats %0d", checked_samples, unknown_samples, reports_sent, valid_beats);
    $display("XCHECK registers with a reset %0d, unknown %0d", RESET_REGISTERS, unknown_registers);
    // out_data is judged only under out_valid, so a run without a beat leaves it unchecked
    if (valid_beats == 0)
      $display("XCHECK no output beat, so out_data was not checked");
    if (unknown_samples == 0 && unknown_registers == 0 && host_failures == 0 && checked_samples > 1000 && valid_beats > 0) begin
      $display("XCHECK PASS");
      $finish;
    end else begin
      $display("XCHECK FAIL");
      $error("four-state check failed");
      $finish;
    end
  end

  // WATCHDOG
  initial begin
    #(2ms);
    $display("XCHECK FAIL watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
