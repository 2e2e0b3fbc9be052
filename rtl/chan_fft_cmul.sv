// Complex product ((dr wr - di wi) >>> 14, (dr wi + di wr) >>> 14) in three pipeline stages.
module chan_fft_cmul (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic [31:0]        in_data,     // {re, im}, registered by the caller
  input  logic signed [15:0] w_re,        // registered by the caller
  input  logic signed [15:0] w_im,
  output logic               out_valid,
  output logic [31:0]        out_data
);

  // Only bits 29 to 14 of each sum are kept, so products and sums run modulo
  // 2^30. The scaling keeps every result within 16 bits.
  logic signed [15:0] d_re;
  logic signed [15:0] d_im;
  logic [29:0]        rr;
  logic [29:0]        ii;
  logic [29:0]        ri;
  logic [29:0]        ir;
  logic [15:0]        re_low_sum;
  logic [15:0]        im_low_sum;
  logic [1:0]         re_low;                // bit 14 and the carry out
  logic [1:0]         im_low;
  logic [14:0]        rr_high;
  logic [14:0]        ii_high;
  logic [14:0]        ri_high;
  logic [14:0]        ir_high;
  logic [14:0]        re_high;
  logic [14:0]        im_high;
  logic [2:0]         valid_pipe;

  assign d_re = $signed(in_data[31:16]);
  assign d_im = $signed(in_data[15:0]);

  // PRODUCTS
  always_ff @(posedge clk) begin
    rr <= 30'(d_re * w_re);
    ii <= 30'(d_im * w_im);
    ri <= 30'(d_re * w_im);
    ir <= 30'(d_im * w_re);
  end

  // LOW HALVES OF THE SUMS
  assign re_low_sum = {1'b0, rr[14:0]} + {1'b0, ~ii[14:0]} + 16'd1;
  assign im_low_sum = {1'b0, ri[14:0]} + {1'b0, ir[14:0]};

  always_ff @(posedge clk) begin
    re_low <= re_low_sum[15:14];
    im_low <= im_low_sum[15:14];
    rr_high <= rr[29:15];
    ii_high <= ii[29:15];
    ri_high <= ri[29:15];
    ir_high <= ir[29:15];
  end

  // HIGH HALVES AND RESULT
  assign re_high = rr_high + ~ii_high + 15'(re_low[1]);
  assign im_high = ri_high + ir_high + 15'(im_low[1]);

  always_ff @(posedge clk) begin
    out_data <= {re_high, re_low[0], im_high, im_low[0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= 3'b000;
    end else begin
      valid_pipe <= {valid_pipe[1:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[2];

endmodule
