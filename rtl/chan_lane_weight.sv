// Window weighting y = sat16((X c) >>> 15) for I and Q, in two pipeline stages.
module chan_lane_weight (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_sample,    // {I, Q}
  input  logic [15:0] in_coef,      // signed Q1.15
  input  logic [2:0]  in_slot,
  input  logic [2:0]  in_pos,
  input  logic [2:0]  in_entry,
  output logic        out_valid,
  output logic [31:0] out_sample,   // {I, Q}
  output logic [2:0]  out_slot,
  output logic [2:0]  out_pos,
  output logic [2:0]  out_entry
);

  // PARTIAL PRODUCTS
  // The coefficient splits into a signed high byte and an unsigned low byte,
  // so that the first stage holds two 16 x 8 products per component.
  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;
  logic signed [7:0]  coef_high;
  logic signed [8:0]  coef_low;

  assign sample_re = in_sample[31:16];
  assign sample_im = in_sample[15:0];
  assign coef_high = in_coef[15:8];
  assign coef_low = {1'b0, in_coef[7:0]};

  logic               part_valid;
  logic signed [23:0] part_re_high;
  logic signed [24:0] part_re_low;
  logic signed [23:0] part_im_high;
  logic signed [24:0] part_im_low;
  logic [2:0]         part_slot;
  logic [2:0]         part_pos;
  logic [2:0]         part_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      part_valid <= 1'b0;
    else
      part_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      part_re_high <= sample_re * coef_high;
      part_re_low <= sample_re * coef_low;
      part_im_high <= sample_im * coef_high;
      part_im_low <= sample_im * coef_low;
      part_slot <= in_slot;
      part_pos <= in_pos;
      part_entry <= in_entry;
    end
  end

  // SUM, SHIFT AND SATURATE
  logic signed [31:0] product_re;
  logic signed [31:0] product_im;

  assign product_re = (32'(part_re_high) <<< 8) + 32'(part_re_low);
  assign product_im = (32'(part_im_high) <<< 8) + 32'(part_im_low);

  function automatic logic [15:0] scale_sat16(input logic signed [31:0] product);
    logic [16:0] scaled;
    scaled = product[31:15];
    if (scaled[16] == scaled[15])
      return scaled[15:0];
    else if (scaled[16])
      return 16'h8000;
    else
      return 16'h7fff;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= part_valid;
  end

  always_ff @(posedge clk) begin
    if (part_valid) begin
      out_sample <= {scale_sat16(product_re), scale_sat16(product_im)};
      out_slot <= part_slot;
      out_pos <= part_pos;
      out_entry <= part_entry;
    end
  end

endmodule
