// Twiddle rotation of a transform stage's output stream.
module chan_fft_rotator #(
  parameter int SIZE = 512,                    // 4 to 1024
  parameter int LEAD = 2                       // clocks by which index leads in_data, 1 or 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [$clog2(SIZE)-2:0]     index,   // twiddle exponent, 0 on sums
  input  logic                        in_valid,
  input  logic [31:0]                 in_data, // registered
  output logic                        out_valid,
  output logic [31:0]                 out_data
);

  if (SIZE > 8) begin : g_multiply
    // TWIDDLE AND PRODUCT
    logic               data_valid;
    logic [31:0]        data;
    logic signed [15:0] w_re;
    logic signed [15:0] w_im;

    if (LEAD == 1) begin : g_delay
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          data_valid <= 1'b0;
        end else begin
          data_valid <= in_valid;
        end
      end

      always_ff @(posedge clk) begin
        data <= in_data;
      end
    end else begin : g_direct
      assign data_valid = in_valid;
      assign data = in_data;
    end

    chan_fft_twiddle #(
      .SIZE (SIZE)
    ) u_twiddle (
      .clk   (clk),
      .index (index),
      .w_re  (w_re),
      .w_im  (w_im)
    );

    chan_fft_cmul u_cmul (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (data_valid),
      .in_data   (data),
      .w_re      (w_re),
      .w_im      (w_im),
      .out_valid (out_valid),
      .out_data  (out_data)
    );
  end else begin : g_constant
    // ALIGN THE EXPONENT WITH THE DATA
    logic [$clog2(SIZE)-2:0] exponent_pipe [LEAD];
    logic [$clog2(SIZE)-2:0] exponent;

    always_ff @(posedge clk) begin
      exponent_pipe[0] <= index;
      for (int k = 1; k < LEAD; k++) begin
        exponent_pipe[k] <= exponent_pipe[k-1];
      end
    end

    assign exponent = exponent_pipe[LEAD-1];

    if (SIZE == 8) begin : g_eighth
      // W_8^1 = (11585, -11585) and W_8^3 = (-11585, -11585), so an odd
      // exponent needs the products of 11585 with dr + di and di - dr only.
      // W_8^0 = 1 and W_8^2 = -j are exact.
      logic signed [15:0] d_re;
      logic signed [15:0] d_im;
      logic               valid_a;
      logic               odd;
      logic signed [17:0] p_factor;
      logic signed [17:0] q_factor;
      logic [31:0]        exact;
      logic [29:0]        p_product;
      logic [29:0]        q_product;

      assign d_re = $signed(in_data[31:16]);
      assign d_im = $signed(in_data[15:0]);

      // FACTORS
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          valid_a <= 1'b0;
          out_valid <= 1'b0;
        end else begin
          valid_a <= in_valid;
          out_valid <= valid_a;
        end
      end

      always_ff @(posedge clk) begin
        odd <= exponent[0];
        if (exponent[1]) begin
          p_factor <= 18'(d_im) - 18'(d_re);
          q_factor <= -18'(d_re) - 18'(d_im);
          exact <= {d_im, 16'(-d_re)};
        end else begin
          p_factor <= 18'(d_re) + 18'(d_im);
          q_factor <= 18'(d_im) - 18'(d_re);
          exact <= in_data;
        end
      end

      // PRODUCTS
      assign p_product = 30'(p_factor * 18'sd11585);
      assign q_product = 30'(q_factor * 18'sd11585);

      always_ff @(posedge clk) begin
        if (odd) begin
          out_data <= {p_product[29:14], q_product[29:14]};
        end else begin
          out_data <= exact;
        end
      end
    end else begin : g_quarter
      // W_4^1 = -j is exact: (re, im) becomes (im, -re).
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          out_valid <= 1'b0;
        end else begin
          out_valid <= in_valid;
        end
      end

      always_ff @(posedge clk) begin
        if (exponent[0]) begin
          out_data <= {in_data[15:0], 16'(-$signed(in_data[31:16]))};
        end else begin
          out_data <= in_data;
        end
      end
    end
  end

endmodule
