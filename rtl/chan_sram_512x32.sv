// Wrapper of the 512x32 two-port SRAM macro with its read-data registers.
module chan_sram_512x32 (
  input  logic        clk,
  input  logic        p0_en,        // port 0 access, from a face register
  input  logic        p0_we,        // port 0 write when 1, read when 0
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,     // registered, two edges after p0_addr
  input  logic        p1_en,        // port 1 read, from a face register
  input  logic [8:0]  p1_addr,
  output logic [31:0] p1_rdata      // registered, two edges after p1_addr
);

  logic [31:0] dout0;
  logic [31:0] dout1;
  logic        p0_read_pending;
  logic        p1_read_pending;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~p0_en),
    .web0   (~p0_we),
    .wmask0 (4'hf),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (~p1_en),
    .addr1  (p1_addr),
    .dout1  (dout1)
  );

  // READ DATA AT THE FACE
  always_ff @(posedge clk) begin
    p0_read_pending <= p0_en & ~p0_we;
    p1_read_pending <= p1_en;
  end

  always_ff @(posedge clk) begin
    if (p0_read_pending)
      p0_rdata <= dout0;
  end

  always_ff @(posedge clk) begin
    if (p1_read_pending)
      p1_rdata <= dout1;
  end

endmodule
