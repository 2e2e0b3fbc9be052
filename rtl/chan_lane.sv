// Window lane: reads 8 bins through the crossbar and returns z4 to z7 of their weighted inverse transform.
module chan_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   xbar_phase,
  input  logic [127:0] coef,
  output logic         lane_ready,
  input  logic         lane_start,
  input  logic [9:0]   lane_job_id,
  input  logic [9:0]   lane_job_base,
  input  logic         lane_job_parity,
  input  logic [3:0]   lane_job_block,
  output logic         rd_en,
  output logic [7:0]   rd_addr,
  input  logic [31:0]  rd_data,
  output logic         res_valid,
  output logic [143:0] res_data,
  input  logic         res_ready
);

  localparam logic [2:0] LANE_BANK = 3'(LANE);
  localparam int READ_LATENCY = 5;   // rd_addr to rd_data, in clocks

  // A job's result is complete 25 clocks after its start. Five result entries
  // let a lane start every 8 clocks as long as chan_out takes each result
  // within 15 clocks of res_valid; four entries allow 7 clocks, which is too
  // short when 7 lanes finish in the same clock.
  localparam int ENTRIES = 5;

  // CLOCK GATE
  logic       gclk;
  logic       gate_en;
  logic       take;
  logic       pop;
  logic [2:0] owed;                  // jobs started and not yet taken

  assign take = lane_start & lane_ready;
  assign pop = res_valid & res_ready;
  // The gate is open while rst_n is low, so every flop behind it sees a clock edge during the reset
  assign gate_en = ~rst_n | lane_start | ~lane_ready | (owed != 3'd0);

  chan_clk_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // JOB
  logic [9:0]   job_base;
  logic         job_parity;
  logic [127:0] job_coef;
  logic [2:0]   job_entry;
  logic [2:0]   alloc_entry;
  logic [2:0]   addr_left;           // addresses still to present after this clock

  always_ff @(posedge gclk) begin
    if (take) begin
      job_base <= lane_job_base;
      job_parity <= lane_job_parity;
      job_coef <= coef;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      job_entry <= 3'd0;
      alloc_entry <= 3'd0;
    end else if (take) begin
      job_entry <= alloc_entry;
      alloc_entry <= (alloc_entry == 3'(ENTRIES - 1)) ? 3'd0 : alloc_entry + 3'd1;
    end
  end

  // ADDRESS
  // The first address of a job comes straight from the start inputs.
  logic [9:0]   cur_base;
  logic         cur_parity;
  logic [127:0] cur_coef;
  logic [2:0]   next_bank;
  logic [2:0]   next_pos;
  logic [6:0]   next_row;

  assign cur_base = take ? lane_job_base : job_base;
  assign cur_parity = take ? lane_job_parity : job_parity;
  assign cur_coef = take ? coef : job_coef;

  // bank met in the next clock, and the bin of the window held there
  assign next_bank = LANE_BANK + xbar_phase + 3'd1;
  assign next_pos = next_bank - cur_base[2:0];
  assign next_row = (next_bank < cur_base[2:0]) ? cur_base[9:3] + 7'd1 : cur_base[9:3];

  logic [2:0]  addr_left_next;
  logic        next_en;

  assign next_en = take | (addr_left != 3'd0);
  assign addr_left_next = take ? 3'd7 : (addr_left != 3'd0) ? addr_left - 3'd1 : 3'd0;

  logic [2:0]  tag_pos;
  logic [15:0] tag_coef;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      addr_left <= 3'd0;
    end else begin
      rd_en <= next_en;
      addr_left <= addr_left_next;
    end
  end

  always_ff @(posedge gclk) begin
    if (next_en) begin
      rd_addr <= {cur_parity, next_row};
      tag_pos <= next_pos;
      tag_coef <= cur_coef[16*next_pos +: 16];
    end
  end

  // READ TAGS
  // Each read carries its arrival slot, window position, result entry and
  // coefficient until its data returns.
  logic        pipe_valid [READ_LATENCY];
  logic [2:0]  pipe_slot [READ_LATENCY];
  logic [2:0]  pipe_pos [READ_LATENCY];
  logic [2:0]  pipe_entry [READ_LATENCY];
  logic [15:0] pipe_coef [READ_LATENCY];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < READ_LATENCY; stage++)
        pipe_valid[stage] <= 1'b0;
    end else begin
      pipe_valid[0] <= rd_en;
      for (int stage = 1; stage < READ_LATENCY; stage++)
        pipe_valid[stage] <= pipe_valid[stage-1];
    end
  end

  always_ff @(posedge gclk) begin
    pipe_slot[0] <= ~addr_left;
    pipe_pos[0] <= tag_pos;
    pipe_entry[0] <= job_entry;
    pipe_coef[0] <= tag_coef;
    for (int stage = 1; stage < READ_LATENCY; stage++) begin
      pipe_slot[stage] <= pipe_slot[stage-1];
      pipe_pos[stage] <= pipe_pos[stage-1];
      pipe_entry[stage] <= pipe_entry[stage-1];
      pipe_coef[stage] <= pipe_coef[stage-1];
    end
  end

  // READ DATA AT THE LANE
  logic        sample_valid;
  logic [31:0] sample;
  logic [2:0]  sample_slot;
  logic [2:0]  sample_pos;
  logic [2:0]  sample_entry;
  logic [15:0] sample_coef;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n)
      sample_valid <= 1'b0;
    else
      sample_valid <= pipe_valid[READ_LATENCY-1];
  end

  always_ff @(posedge gclk) begin
    if (pipe_valid[READ_LATENCY-1]) begin
      sample <= rd_data;
      sample_slot <= pipe_slot[READ_LATENCY-1];
      sample_pos <= pipe_pos[READ_LATENCY-1];
      sample_entry <= pipe_entry[READ_LATENCY-1];
      sample_coef <= pipe_coef[READ_LATENCY-1];
    end
  end

  // WEIGHTING
  logic        weighted_valid;
  logic [31:0] weighted;
  logic [2:0]  weighted_slot;
  logic [2:0]  weighted_pos;
  logic [2:0]  weighted_entry;

  chan_lane_weight u_weight (
    .clk        (gclk),
    .rst_n      (rst_n),
    .in_valid   (sample_valid),
    .in_sample  (sample),
    .in_coef    (sample_coef),
    .in_slot    (sample_slot),
    .in_pos     (sample_pos),
    .in_entry   (sample_entry),
    .out_valid  (weighted_valid),
    .out_sample (weighted),
    .out_slot   (weighted_slot),
    .out_pos    (weighted_pos),
    .out_entry  (weighted_entry)
  );

  // RESULT ENTRIES
  logic [15:0]        entry_head [ENTRIES];     // {id, base[1:0], block}
  logic [ENTRIES-1:0] entry_negate;             // base and parity both odd
  logic [127:0]       entry_z [ENTRIES];        // z4, z5, z6, z7
  logic [3:0]         entry_filled [ENTRIES];
  logic [2:0]         read_entry;

  // INVERSE TRANSFORM
  logic        z_valid;
  logic [1:0]  z_number;
  logic [2:0]  z_entry;
  logic [31:0] z_data;

  chan_lane_ifft #(
    .ENTRIES (ENTRIES)
  ) u_ifft (
    .clk          (gclk),
    .rst_n        (rst_n),
    .in_valid     (weighted_valid),
    .in_sample    (weighted),
    .in_slot      (weighted_slot),
    .in_pos       (weighted_pos),
    .in_entry     (weighted_entry),
    .entry_negate (entry_negate),
    .z_valid      (z_valid),
    .z_number     (z_number),
    .z_entry      (z_entry),
    .z_data       (z_data)
  );

  // Entries are written through constant indices only
  always_ff @(posedge gclk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (take && alloc_entry == 3'(entry)) begin
        entry_head[entry] <= {lane_job_id, lane_job_base[1:0], lane_job_block};
        entry_negate[entry] <= lane_job_base[0] & lane_job_parity;
      end
    end
  end

  // z4 sits in the top word
  logic [1:0] z_word;

  assign z_word = ~z_number;

  always_ff @(posedge gclk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int word = 0; word < 4; word++) begin
        if (z_valid && z_entry == 3'(entry) && z_word == 2'(word))
          entry_z[entry][32*word +: 32] <= z_data;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < ENTRIES; entry++)
        entry_filled[entry] <= 4'd0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        for (int word = 0; word < 4; word++) begin
          if (z_valid && z_entry == 3'(entry) && z_number == 2'(word))
            entry_filled[entry][word] <= 1'b1;
        end
        if (pop && read_entry == 3'(entry))
          entry_filled[entry] <= 4'd0;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n)
      read_entry <= 3'd0;
    else if (pop)
      read_entry <= (read_entry == 3'(ENTRIES - 1)) ? 3'd0 : read_entry + 3'd1;
  end

  assign res_valid = &entry_filled[read_entry];
  assign res_data = {entry_head[read_entry], entry_z[read_entry]};

  // READY
  logic [2:0] owed_next;

  assign owed_next = owed + 3'(take) - 3'(pop);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      owed <= 3'd0;
      lane_ready <= 1'b0;
    end else begin
      owed <= owed_next;
      lane_ready <= (addr_left_next == 3'd0) && (owed_next < 3'(ENTRIES));
    end
  end

endmodule
