// Scan flush of the stitched netlist: measures each chain's length and shifts random data through it.
`timescale 1ns/1ps
module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int PERIOD = 40;
  localparam int PATTERN = 256;

  logic clk_core = 1'b0;
  logic clk_ft = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ft_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire rpt_ready;
  wire out_valid;
  wire [143:0] out_data;
  wire [128:0] ft_out;

  gibsons_chan dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (rst_cfg_n),
    .smp_valid  (1'b0),
    .smp_data   (32'd0),
    .cfg_req    (1'b0),
    .cfg_we     (1'b0),
    .cfg_addr   (8'd0),
    .cfg_wdata  (32'd0),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .rpt_valid  (1'b0),
    .rpt_data   (28'd0),
    .rpt_ready  (rpt_ready),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (1'b0),
    .clk_ft     (clk_ft),
    .rst_ft_n   (rst_ft_n),
    .ft_in      (129'd0),
    .ft_out     (ft_out)
  );

  // SHIFT CLOCKS
  // All three clocks run at 40 ns; each chain stays in one domain, so their phases need not differ
  always #(PERIOD / 2) begin
    clk_core = ~clk_core;
    clk_ft = ~clk_ft;
    clk_cfg = ~clk_cfg;
  end

  int expected [CHAINS];
  int measured [CHAINS];
  int longest;
  int errors;
  logic [PATTERN-1:0] pattern [CHAINS];

  // scan_in changes and scan_out is sampled at the falling edge, half a period from every shift
  task automatic shift(input logic [CHAINS-1:0] value);
    @(negedge clk_core);
    scan_in = value;
  endtask

  initial begin
    errors = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        $display("BENCH FAIL: no +length%0d", chain);
        $finish;
      end
      if (expected[chain] > longest) begin
        longest = expected[chain];
      end
      measured[chain] = -1;
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        pattern[chain][bit_index] = $urandom_range(0, 1);
      end
    end

    // FLUSH WITH ZEROS
    repeat (longest + 8) shift('0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (scan_out[chain] !== 1'b0) begin
        $display("chain %0d: scan_out is %b after %0d zeros", chain, scan_out[chain], longest + 8);
        errors++;
      end
    end

    // LENGTH
    // A single one enters every chain; the count of shifts until it leaves is the chain's length
    shift('1);
    for (int cycle = 1; cycle <= longest + 8; cycle++) begin
      shift('0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (scan_out[chain] === 1'b1 && measured[chain] < 0) begin
          measured[chain] = cycle;
        end else if (scan_out[chain] !== 1'b0 && measured[chain] != cycle) begin
          $display("chain %0d: scan_out is %b after %0d shifts", chain, scan_out[chain], cycle);
          errors++;
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, expected %0d", chain, measured[chain], expected[chain]);
      if (measured[chain] != expected[chain]) begin
        errors++;
      end
    end

    // DATA
    // A random pattern leaves each chain unchanged, delayed by the chain's length
    for (int cycle = 0; cycle < PATTERN + longest; cycle++) begin
      logic [CHAINS-1:0] value;
      for (int chain = 0; chain < CHAINS; chain++) begin
        value[chain] = cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
      end
      shift(value);
      @(posedge clk_core);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = cycle + 1 - expected[chain];
        if (position >= 0 && position < PATTERN && scan_out[chain] !== pattern[chain][position]) begin
          if (errors < 20) begin
            $display("chain %0d: bit %0d reads %b, shifted in %b", chain, position, scan_out[chain], pattern[chain][position]);
          end
          errors++;
        end
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(PERIOD * 1000000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
