// Input framer: pairs each new sample with the sample 512 before it, read from FRM.
module chan_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [31:0] smp_data,
  output logic        pair_valid,
  output logic [8:0]  pair_index,
  output logic [31:0] pair_old,
  output logic [31:0] pair_new,
  output logic        smp_drop
);

  logic        accepted;                       // a sample was taken at the last edge
  logic [31:0] sample;
  logic [8:0]  count;                          // position n of the next sample in its block
  logic        read_stage;
  logic        write_stage;
  logic        data_stage;
  logic [8:0]  index_stage;
  logic        frm_en;
  logic        frm_we;
  logic [8:0]  frm_addr;
  logic [31:0] frm_wdata;
  logic [31:0] frm_rdata;

  // ACCEPT
  // A valid in the clock after an accepted sample breaks the two-clock rule and is dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted <= 1'b0;
      smp_drop <= 1'b0;
    end else begin
      accepted <= smp_valid & ~accepted;
      smp_drop <= smp_valid & accepted;
    end
  end

  always_ff @(posedge clk) begin
    if (smp_valid & ~accepted) begin
      sample <= smp_data;
    end
  end

  // FRM FACE: READ, THEN WRITE THE SAME WORD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= 1'b0;
      write_stage <= 1'b0;
      data_stage <= 1'b0;
      frm_en <= 1'b0;
      frm_we <= 1'b0;
      count <= 9'd0;
    end else begin
      read_stage <= accepted;
      write_stage <= read_stage;
      data_stage <= write_stage;
      frm_en <= accepted | read_stage;
      frm_we <= read_stage;
      if (accepted) begin
        count <= count + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      frm_addr <= count;
    end
    if (read_stage) begin
      frm_wdata <= sample;
    end
    index_stage <= frm_addr;
  end

  chan_sram_512x32 u_frm (
    .clk      (clk),
    .p0_en    (frm_en),
    .p0_we    (frm_we),
    .p0_addr  (frm_addr),
    .p0_wdata (frm_wdata),
    .p0_rdata (frm_rdata),
    .p1_en    (1'b0),
    .p1_addr  (9'd0),
    .p1_rdata ()
  );

  // PAIR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= data_stage;
    end
  end

  always_ff @(posedge clk) begin
    if (data_stage) begin
      pair_index <= index_stage;
      pair_old <= frm_rdata;
      pair_new <= frm_wdata;
    end
  end

endmodule
