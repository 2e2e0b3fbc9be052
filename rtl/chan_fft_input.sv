// First transform stage: a[n] = (u + v) >>> 2 and b[n] = cmul((u - v) >>> 2, W_1024^n), sent in consecutive slots.
module chan_fft_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pair_valid,
  input  logic [8:0]  pair_index,
  input  logic [31:0] pair_old,
  input  logic [31:0] pair_new,
  output logic        out_valid,
  output logic [31:0] out_data
);

  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] difference_re;
  logic signed [16:0] difference_im;
  logic [3:0]         valid_pipe;
  logic [31:0]        sum_pipe [4];
  logic [31:0]        difference_pipe [2];
  logic signed [15:0] w_re;
  logic signed [15:0] w_im;
  logic               product_valid;
  logic [31:0]        product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= 4'b0000;
    end else begin
      valid_pipe <= {valid_pipe[2:0], pair_valid};
    end
  end

  // SUM AND DIFFERENCE, SCALED BY 1/4
  assign sum_re = $signed(pair_old[31:16]) + $signed(pair_new[31:16]);
  assign sum_im = $signed(pair_old[15:0]) + $signed(pair_new[15:0]);
  assign difference_re = $signed(pair_old[31:16]) - $signed(pair_new[31:16]);
  assign difference_im = $signed(pair_old[15:0]) - $signed(pair_new[15:0]);

  always_ff @(posedge clk) begin
    sum_pipe[0] <= {16'(sum_re >>> 2), 16'(sum_im >>> 2)};
    for (int k = 1; k < 4; k++) begin
      sum_pipe[k] <= sum_pipe[k-1];
    end
    difference_pipe[0] <= {16'(difference_re >>> 2), 16'(difference_im >>> 2)};
    difference_pipe[1] <= difference_pipe[0];
  end

  // ROTATE THE DIFFERENCE
  chan_fft_twiddle #(
    .SIZE (1024)
  ) u_twiddle (
    .clk   (clk),
    .index (pair_index),
    .w_re  (w_re),
    .w_im  (w_im)
  );

  chan_fft_cmul u_cmul (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (valid_pipe[1]),
    .in_data   (difference_pipe[1]),
    .w_re      (w_re),
    .w_im      (w_im),
    .out_valid (product_valid),
    .out_data  (product)
  );

  // INTERLEAVE
  // A pair arrives at most every second clock, so a[n] never meets b[n-1].
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_pipe[3] | product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      out_data <= product;
    end else begin
      out_data <= sum_pipe[3];
    end
  end

endmodule
