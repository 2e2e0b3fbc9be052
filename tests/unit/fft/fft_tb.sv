// Unit testbench of chan_framer and chan_fft against the golden spectra.
`timescale 1ns/1ps
module fft_tb;

  localparam int LATENCY = 52;                 // acceptance to emission of an even position
  localparam int MAX_CLOCKS = 16384;
  localparam int MAX_WORDS = 4 * 1024;
  localparam int MAX_SAMPLES = 4096;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic [31:0] smp_data = 32'd0;
  logic        pair_valid;
  logic [8:0]  pair_index;
  logic [31:0] pair_old;
  logic [31:0] pair_new;
  logic        smp_drop;
  logic        spec_valid;
  logic [9:0]  spec_pos;
  logic [31:0] spec_data;
  logic        spec_parity;
  logic        spec_discard;

  chan_framer u_framer (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .pair_valid (pair_valid),
    .pair_index (pair_index),
    .pair_old   (pair_old),
    .pair_new   (pair_new),
    .smp_drop   (smp_drop)
  );

  chan_fft u_fft (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .pair_valid   (pair_valid),
    .pair_index   (pair_index),
    .pair_old     (pair_old),
    .pair_new     (pair_new),
    .spec_valid   (spec_valid),
    .spec_pos     (spec_pos),
    .spec_data    (spec_data),
    .spec_parity  (spec_parity),
    .spec_discard (spec_discard)
  );

  always #4.8075 clk = ~clk;

  // CASE FILES
  logic [32:0] stimulus [MAX_CLOCKS];
  logic [31:0] expected [MAX_WORDS];
  logic [31:0] meta [3];
  string       name;
  string       folder;
  int          clocks;
  int          spectra;
  int          expected_drops;

  initial begin
    if (!$value$plusargs("case=%s", name)) name = "random";
    if (!$value$plusargs("dir=%s", folder)) folder = "/var/cache/gibsons_chan/fft/cases";
    $readmemh($sformatf("%s/%s_stim.hex", folder, name), stimulus);
    $readmemh($sformatf("%s/%s_expect.hex", folder, name), expected);
    $readmemh($sformatf("%s/%s_meta.hex", folder, name), meta);
    clocks = int'(meta[0]);
    spectra = int'(meta[1]);
    expected_drops = int'(meta[2]);
  end

  // DRIVE
  int drive_clock = 0;
  logic driving = 1'b0;

  initial begin
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    driving = 1'b1;
    while (drive_clock < clocks) begin
      smp_valid = stimulus[drive_clock][32];
      smp_data = stimulus[drive_clock][31:0];
      drive_clock++;
      @(negedge clk);
    end
    smp_valid = 1'b0;
    driving = 1'b0;
  end

  // MONITOR
  int edge_count = 0;
  int accept_edge [MAX_SAMPLES];
  int accepted_count = 0;
  logic last_accepted = 1'b0;
  int drops_seen = 0;
  int drop_pulses = 0;
  int errors = 0;
  int position = 0;
  int spectrum = 0;
  int compared = 0;
  int latency_min = 1 << 30;
  int latency_max = -1;

  always @(posedge clk) begin
    edge_count++;
    if (rst_n) begin
      if (smp_valid && !last_accepted) begin
        accept_edge[accepted_count] = edge_count;
        accepted_count++;
        last_accepted = 1'b1;
      end else begin
        drops_seen += int'(smp_valid);
        last_accepted = 1'b0;
      end
      drop_pulses += int'(smp_drop);
    end

    // Outputs count only once reset has acted.
    if (rst_n && spec_valid === 1'b1) begin
      check_position(edge_count - 1);
    end else if (rst_n && spec_valid !== 1'b0) begin
      $display("BENCH FAIL spec_valid unknown at edge %0d", edge_count);
      errors++;
    end
  end

  task automatic check_position(int emitted);
    int sample;
    int latency;
    if (spec_pos !== 10'(position) || spec_parity !== 1'(spectrum) || spec_discard !== (spectrum == 0)) begin
      if (errors < 10) begin
        $display("BENCH FAIL m=%0d p=%0d: spec_pos %0d parity %b discard %b", spectrum, position,
                 spec_pos, spec_parity, spec_discard);
      end
      errors++;
    end
    if (spectrum >= 1 && spectrum <= spectra) begin
      if (spec_data !== expected[(spectrum - 1) * 1024 + position]) begin
        if (errors < 10) begin
          $display("BENCH FAIL m=%0d p=%0d: spec_data %h expected %h", spectrum, position, spec_data,
                   expected[(spectrum - 1) * 1024 + position]);
        end
        errors++;
      end
      compared++;
    end
    sample = 512 * spectrum + 511 + position / 2;
    if (sample >= accepted_count) begin
      if (errors < 10) begin
        $display("BENCH FAIL m=%0d p=%0d emitted before sample %0d was accepted", spectrum, position, sample);
      end
      errors++;
    end else begin
      latency = emitted - accept_edge[sample] - position % 2;
      latency_min = (latency < latency_min) ? latency : latency_min;
      latency_max = (latency > latency_max) ? latency : latency_max;
      if (latency != LATENCY) begin
        if (errors < 10) begin
          $display("BENCH FAIL m=%0d p=%0d latency %0d, not %0d", spectrum, position, latency, LATENCY);
        end
        errors++;
      end
    end
    position++;
    if (position == 1024) begin
      position = 0;
      spectrum++;
    end
  endtask

  // RESET IN TRAFFIC
  // Every macro enable is a face register that the reset clears at once, so no
  // memory is accessed while rst_n is low. The reset
  // falls in the middle of a clock in which all three delay lines write.
  int reset_checks = 0;

  task automatic check_idle_memories(string when);
    logic [7:0] enables;
    enables = {u_framer.u_frm.p0_en, u_framer.u_frm.p1_en,
               u_fft.u_fft512.p0_en, u_fft.u_fft512.p1_en,
               u_fft.u_fft256a.p0_en, u_fft.u_fft256a.p1_en,
               u_fft.u_fft256b.p0_en, u_fft.u_fft256b.p1_en};
    reset_checks++;
    if (enables !== 8'h00) begin
      $display("BENCH FAIL memory enables %b (FRM, FFT512, FFT256A, FFT256B; port 0, port 1) %s", enables, when);
      errors++;
    end
  endtask

  task automatic reset_in_traffic();
    int waited;
    fork
      forever begin
        @(negedge clk);
        smp_valid = ~smp_valid;
        smp_data = $urandom;
      end
    join_none
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!(u_fft.u_fft512.p0_en && u_fft.u_fft256a.p0_en && u_fft.u_fft256b.p0_en) && waited < 4000);
    if (waited >= 4000) begin
      $display("BENCH FAIL the delay lines never wrote in one clock");
      errors++;
    end
    #1;
    rst_n = 1'b0;
    #0.5;
    check_idle_memories("just after rst_n fell");
    repeat (4) begin
      @(negedge clk);
      check_idle_memories("in reset");
    end
    disable fork;
    smp_valid = 1'b0;
  endtask

  // END
  initial begin
    wait (driving);
    wait (!driving);
    repeat (100) @(posedge clk);
    reset_in_traffic();
    if (spectrum < 4) begin
      $display("BENCH FAIL only %0d spectra complete", spectrum);
      errors++;
    end
    if (compared < 3 * 1024) begin
      $display("BENCH FAIL only %0d words compared", compared);
      errors++;
    end
    if (drops_seen != expected_drops || drop_pulses != expected_drops) begin
      $display("BENCH FAIL drops: %0d seen, %0d smp_drop pulses, %0d expected", drops_seen, drop_pulses,
               expected_drops);
      errors++;
    end
    $display("case %s: %0d clocks, %0d samples, %0d spectra, %0d words compared, %0d drops", name, clocks,
             accepted_count, spectrum, compared, drop_pulses);
    $display("memory enables checked %0d times in reset", reset_checks);
    $display("FIGURE fft_latency_min %0d", latency_min);
    $display("FIGURE fft_latency_max %0d", latency_max);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(MAX_CLOCKS * 20.0 * 1000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
