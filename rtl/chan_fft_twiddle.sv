// Twiddle factor W_SIZE^index from the quarter-wave cosine table, two clocks after the index.
module chan_fft_twiddle #(
  parameter int SIZE = 1024,                   // 8 to 1024
  localparam int BITS = $clog2(SIZE) - 2       // bits of an index within a quarter wave
) (
  input  logic                clk,
  input  logic [BITS:0]       index,           // 0 to SIZE/2-1
  output logic signed [15:0]  w_re,
  output logic signed [15:0]  w_im
);

  localparam int SHIFT = 8 - BITS;             // table steps per index step

  // With k = index within the quarter wave, the table gives cos at k and at
  // a quarter wave minus k; the second quarter swaps and negates them.
  logic [BITS-1:0] a_step;
  logic [BITS:0]   b_step;
  logic            second_quarter;
  logic [8:0]      a_index;
  logic [8:0]      b_index;
  logic [14:0]     a_value;
  logic [14:0]     b_value;

  // FOLD
  always_ff @(posedge clk) begin
    a_step <= index[BITS-1:0];
    b_step <= (BITS+1)'(1 << BITS) - {1'b0, index[BITS-1:0]};
    second_quarter <= index[BITS];
  end

  assign a_index = 9'(a_step) << SHIFT;
  assign b_index = 9'(b_step) << SHIFT;

  // TABLE
  chan_fft_cos_table u_a_table (
    .index (a_index),
    .value (a_value)
  );

  chan_fft_cos_table u_b_table (
    .index (b_index),
    .value (b_value)
  );

  always_ff @(posedge clk) begin
    if (second_quarter) begin
      w_re <= -$signed({1'b0, b_value});
      w_im <= -$signed({1'b0, a_value});
    end else begin
      w_re <= $signed({1'b0, a_value});
      w_im <= -$signed({1'b0, b_value});
    end
  end

endmodule
