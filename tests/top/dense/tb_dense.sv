// Top-level bench for dense id sets: counts each block's beats against its open ids.
module tb_dense #(
  parameter int N_LANES = 6
);

  localparam int WINDOWS = 12;
  localparam int CAPACITY = 128 * N_LANES;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_ft = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ft_n = 1'b1;
  logic rst_cfg_n = 1'b1;

  always #4.8075 clk_core = ~clk_core;
  always #5.0 clk_ft = ~clk_ft;
  always #20.0 clk_cfg = ~clk_cfg;

  // PORTS
  logic         smp_valid = 1'b0;
  logic [31:0]  smp_data = '0;
  logic         rpt_valid = 1'b0;
  logic [27:0]  rpt_data = '0;
  logic         rpt_ready;
  logic         out_valid;
  logic [143:0] out_data;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [128:0] ft_out;
  logic [7:0]   scan_out;

  gibsons_chan #(
    .N_LANES (N_LANES)
  ) dut (
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .clk_cfg   (clk_cfg),
    .rst_cfg_n (rst_cfg_n),
    .clk_ft    (clk_ft),
    .rst_ft_n  (rst_ft_n),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .cfg_req   (1'b0),
    .cfg_we    (1'b0),
    .cfg_addr  (8'h00),
    .cfg_wdata (32'h0),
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

  // RUN SETTINGS
  int count;
  int first;
  int seed;
  string set_kind;
  int set_ids [0:1023];
  int fails = 0;
  bit open_id [0:1023];
  bit seen [0:15][0:1023];
  int beats [0:15];

  function automatic int id_at_step(int rotation, int step);
    return 2 * ((317 * (step / 2) + rotation) % 512) + (step % 2);
  endfunction

  // Ids on consecutive sweep steps of window 1 from step first, contiguous ids from id first,
  // or the first count ids of a shuffle of all 1,024 by a linear congruential generator
  task automatic choose_ids();
    int order [0:1023];
    int state;
    int pick;
    int swap;
    state = seed;
    for (int id = 0; id < 1024; id++) order[id] = id;
    for (int k = 1023; k > 0; k--) begin
      state = state * 1103515245 + 12345;
      pick = int'((unsigned'(state) >> 8) % (k + 1));
      swap = order[k];
      order[k] = order[pick];
      order[pick] = swap;
    end
    for (int k = 0; k < count; k++) begin
      if (set_kind == "steps") set_ids[k] = id_at_step(1, (first + k) % 1024);
      else if (set_kind == "contiguous") set_ids[k] = (first + k) % 1024;
      else set_ids[k] = order[k];
    end
  endtask

  function automatic void fail(string message);
    fails++;
    if (fails <= 25) $display("BENCH FAIL: %s", message);
  endfunction

  // BEATS
  // The block field is m mod 16, and the run ends before window 16.
  always @(posedge clk_core) begin
    int id;
    int block;
    if (rst_core_n && out_valid === 1'b1) begin
      id = int'(out_data[143:134]);
      block = int'(out_data[131:128]);
      if (!open_id[id]) fail($sformatf("beat of id %0d, which is not open", id));
      if (seen[block][id]) fail($sformatf("second beat of id %0d in block %0d", id, block));
      seen[block][id] = 1'b1;
      beats[block]++;
    end
  end

  // TEST
  initial begin
    int sent;
    int due;
    string counts;
    if (!$value$plusargs("count=%d", count)) count = 768;
    if (!$value$plusargs("first=%d", first)) first = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("set=%s", set_kind)) set_kind = "steps";
    if (set_kind != "steps" && set_kind != "contiguous" && set_kind != "random") begin
      $display("BENCH FAIL: unknown set %s", set_kind);
      $finish;
    end
    choose_ids();
    for (int id = 0; id < 1024; id++) open_id[id] = 1'b0;
    for (int b = 0; b < 16; b++) begin
      beats[b] = 0;
      for (int id = 0; id < 1024; id++) seen[b][id] = 1'b0;
    end

    #1.0;
    rst_core_n = 1'b0;
    rst_ft_n = 1'b0;
    rst_cfg_n = 1'b0;
    #200.0;
    rst_core_n = 1'b1;
    rst_ft_n = 1'b1;
    rst_cfg_n = 1'b1;

    // Opens of the chosen ids, before the feed
    sent = 0;
    while (sent < count) begin
      @(negedge clk_core);
      rpt_valid = 1'b1;
      rpt_data = {2'd0, 10'(set_ids[sent]), 16'(sent % 1024)};
      @(posedge clk_core);
      if (rpt_ready === 1'b1) begin
        open_id[set_ids[sent]] = 1'b1;
        sent++;
      end
    end
    @(negedge clk_core);
    rpt_valid = 1'b0;

    // Full feed: one sample every two clocks
    for (int k = 0; k < (WINDOWS + 2) * 512 + 256; k++) begin
      @(negedge clk_core);
      smp_valid = 1'b1;
      smp_data = 32'(k * 2654435761);
      @(negedge clk_core);
      smp_valid = 1'b0;
    end
    repeat (2000) @(posedge clk_core);

    due = count < CAPACITY ? count : CAPACITY;
    counts = "";
    for (int m = 1; m < WINDOWS; m++) counts = {counts, m == 1 ? "" : ",", $sformatf("%0d", beats[m])};
    $display("DENSE lanes=%0d set=%s ids=%0d first=%0d seed=%0d due=%0d beats_block_1_to_%0d=%s",
             N_LANES, set_kind, count, first, seed, due, WINDOWS - 1, counts);
    if (beats[0] != 0) fail($sformatf("block 0, the discarded spectrum, has %0d beats", beats[0]));
    for (int m = 1; m < WINDOWS; m++) begin
      if (beats[m] != due) fail($sformatf("block %0d has %0d beats, due %0d", m, beats[m], due));
      if (count <= CAPACITY)
        for (int id = 0; id < 1024; id++)
          if (open_id[id] && !seen[m][id]) fail($sformatf("open id %0d has no beat in block %0d", id, m));
    end
    if (fails == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", fails);
    $finish;
  end

endmodule
