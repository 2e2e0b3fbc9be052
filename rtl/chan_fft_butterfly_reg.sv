// Radix-2 butterfly stage with its delay line in flip-flops, advanced once per stream slot.
module chan_fft_butterfly_reg #(
  parameter int DEPTH = 64,                    // pair distance in slots, 2 to 64
  localparam int BITS = $clog2(DEPTH),
  localparam int INDEX_BITS = (BITS > 1) ? BITS - 1 : 1
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          in_valid,
  input  logic [31:0]                   in_data,   // registered
  output logic                          out_valid,
  output logic [31:0]                   out_data,
  output logic [INDEX_BITS-1:0]         index      // twiddle exponent of the next out_data, 0 on sums
);

  logic [BITS:0]      slot;                    // stream position modulo 2 DEPTH
  logic               second_half;
  logic [31:0]        line [DEPTH];
  logic               line_clk;
  logic [31:0]        head;
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] difference_re;
  logic signed [16:0] difference_im;

  assign second_half = slot[BITS];
  assign head = line[DEPTH-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (in_valid) begin
      slot <= slot + 1'b1;
    end
  end

  // BUTTERFLY
  assign sum_re = $signed(head[31:16]) + $signed(in_data[31:16]);
  assign sum_im = $signed(head[15:0]) + $signed(in_data[15:0]);
  assign difference_re = $signed(head[31:16]) - $signed(in_data[31:16]);
  assign difference_im = $signed(head[15:0]) - $signed(in_data[15:0]);

  // DELAY LINE
  // The line's clock is gated by in_valid, so its flops need no enable.
  chan_clk_gate u_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (scan_en),
    .gclk    (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (second_half) begin
      line[0] <= {difference_re[16:1], difference_im[16:1]};
    end else begin
      line[0] <= in_data;
    end
    for (int k = 1; k < DEPTH; k++) begin
      line[k] <= line[k-1];
    end
  end

  // OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (second_half) begin
      out_data <= {sum_re[16:1], sum_im[16:1]};
    end else begin
      out_data <= head;
    end
  end

  if (BITS > 1) begin : g_index
    assign index = second_half ? '0 : slot[BITS-1:1];
  end else begin : g_no_index
    assign index = '0;
  end

endmodule
