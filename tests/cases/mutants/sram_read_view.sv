// Port view of chan_sram_256x32 in which port 1's read data counts only in the clock after its registering edge.
module sram_read_view (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [7:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_en,
  input  logic [7:0]  p1_addr,
  output logic [31:0] p1_seen
);

  logic [31:0] p1_rdata;
  logic [1:0]  read_age;

  chan_sram_256x32 u_sram (
    .clk      (clk),
    .p0_en    (p0_en),
    .p0_we    (p0_we),
    .p0_addr  (p0_addr),
    .p0_wdata (p0_wdata),
    .p0_rdata (p0_rdata),
    .p1_en    (p1_en),
    .p1_addr  (p1_addr),
    .p1_rdata (p1_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_age <= 2'b00;
    else
      read_age <= {read_age[0], p1_en};
  end

  assign p1_seen = read_age[1] ? p1_rdata : 32'h0;

endmodule
