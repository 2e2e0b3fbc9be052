// Streaming 8-point inverse DIF transform of one window per 8 clocks, giving z4 to z7.
module chan_lane_ifft #(
  parameter int ENTRIES = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_sample,    // {I, Q}
  input  logic [2:0]  in_slot,      // arrival order 0 to 7 within the window
  input  logic [2:0]  in_pos,       // window position i
  input  logic [2:0]  in_entry,
  input  logic [ENTRIES-1:0] entry_negate,   // negate flag of each result entry
  output logic        z_valid,
  output logic [1:0]  z_number,     // 0 to 3 for z4 to z7
  output logic [2:0]  z_entry,
  output logic [31:0] z_data        // z, or sat16(-z) when its entry is negated
);

  // Every stage pairs an element with the one whose index differs in the
  // stage's bit. Elements enter in rotated index order, so the partner is the
  // element that arrived 4, 2 or 1 valid clocks earlier, and the element with
  // that bit clear is x.

  function automatic logic [15:0] half_sum(input logic [15:0] a, input logic [15:0] b);
    logic signed [16:0] total;
    total = $signed({a[15], a}) + $signed({b[15], b});
    return total[16:1];
  endfunction

  function automatic logic [15:0] half_diff(input logic [15:0] a, input logic [15:0] b);
    logic signed [16:0] total;
    total = $signed({a[15], a}) - $signed({b[15], b});
    return total[16:1];
  endfunction

  // -((a - b) >>> 1) taken to 16 bits, formed as (b - a + 1) >>> 1
  function automatic logic [15:0] half_diff_negated(input logic [15:0] a, input logic [15:0] b);
    logic signed [17:0] total;
    total = $signed({{2{b[15]}}, b}) - $signed({{2{a[15]}}, a}) + 18'sd1;
    return total[16:1];
  endfunction

  // (a - b + carry) >>> 1, clipped to 32767; with a and b swapped and a carry
  // of 1 this is sat16(-((b - a) >>> 1))
  function automatic logic [15:0] half_diff_sat(input logic [15:0] a, input logic [15:0] b, input logic carry);
    logic signed [17:0] total;
    total = $signed({{2{a[15]}}, a}) - $signed({{2{b[15]}}, b}) + $signed({17'd0, carry});
    if (total[17:1] == 17'h08000)
      return 16'h7fff;
    else
      return total[16:1];
  endfunction

  // STAGE 1, S = 8
  logic [31:0] hold1 [4];

  always_ff @(posedge clk) begin
    if (in_valid) begin
      hold1[0] <= in_sample;
      hold1[1] <= hold1[0];
      hold1[2] <= hold1[1];
      hold1[3] <= hold1[2];
    end
  end

  logic        pair1;
  logic [31:0] x1;
  logic [31:0] y1;

  assign pair1 = in_valid & in_slot[2];
  assign x1 = in_pos[2] ? hold1[3] : in_sample;
  assign y1 = in_pos[2] ? in_sample : hold1[3];

  // The sum joins the stage-2 stream at once; the difference is rotated and
  // joins 4 clocks later, after all 4 sums of the window.
  logic        b1_valid;
  logic [31:0] b1_diff;
  logic [1:0]  b1_twiddle;
  logic [1:0]  b1_slot;
  logic [2:0]  b1_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      b1_valid <= 1'b0;
    else
      b1_valid <= pair1;
  end

  always_ff @(posedge clk) begin
    if (pair1) begin
      b1_diff <= {half_diff(x1[31:16], y1[31:16]), half_diff(x1[15:0], y1[15:0])};
      b1_twiddle <= in_pos[1:0];
      b1_slot <= in_slot[1:0];
      b1_entry <= in_entry;
    end
  end

  // ROTATION BY V8^i
  // u and v are the 17-bit operands of k for i = 1 and 3, and the result itself for i = 0 and 2.
  logic signed [16:0] diff_re;
  logic signed [16:0] diff_im;
  logic signed [16:0] rot_u;
  logic signed [16:0] rot_v;

  assign diff_re = {b1_diff[31], b1_diff[31:16]};
  assign diff_im = {b1_diff[15], b1_diff[15:0]};

  always_comb begin
    case (b1_twiddle)
      2'd0: begin
        rot_u = diff_re;
        rot_v = diff_im;
      end
      2'd1: begin
        rot_u = diff_re - diff_im;
        rot_v = diff_re + diff_im;
      end
      2'd2: begin
        rot_u = -diff_im;
        rot_v = diff_re;
      end
      default: begin
        rot_u = -diff_re - diff_im;
        rot_v = diff_re - diff_im;
      end
    endcase
  end

  logic               r1_valid;
  logic signed [16:0] r1_u;
  logic signed [16:0] r1_v;
  logic               r1_scaled;
  logic [1:0]         r1_index;
  logic [1:0]         r1_slot;
  logic [2:0]         r1_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      r1_valid <= 1'b0;
    else
      r1_valid <= b1_valid;
  end

  always_ff @(posedge clk) begin
    if (b1_valid) begin
      r1_u <= rot_u;
      r1_v <= rot_v;
      r1_scaled <= b1_twiddle[0];
      r1_index <= b1_twiddle;
      r1_slot <= b1_slot;
      r1_entry <= b1_entry;
    end
  end

  // k(t) = (t >>> 1) + (t >>> 3) + (t >>> 4) + (t >>> 6) + (t >>> 8), split over two stages
  function automatic logic signed [17:0] k_part_a(input logic signed [16:0] t);
    return 18'(t >>> 1) + 18'(t >>> 3);
  endfunction

  function automatic logic signed [17:0] k_part_b(input logic signed [16:0] t);
    return 18'(t >>> 4) + 18'(t >>> 6) + 18'(t >>> 8);
  endfunction

  logic               r2_valid;
  logic signed [17:0] r2_u_a;
  logic signed [17:0] r2_u_b;
  logic signed [17:0] r2_v_a;
  logic signed [17:0] r2_v_b;
  logic [1:0]         r2_index;
  logic [1:0]         r2_slot;
  logic [2:0]         r2_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      r2_valid <= 1'b0;
    else
      r2_valid <= r1_valid;
  end

  always_ff @(posedge clk) begin
    if (r1_valid) begin
      r2_u_a <= r1_scaled ? k_part_a(r1_u) : 18'(r1_u);
      r2_u_b <= r1_scaled ? k_part_b(r1_u) : 18'sd0;
      r2_v_a <= r1_scaled ? k_part_a(r1_v) : 18'(r1_v);
      r2_v_b <= r1_scaled ? k_part_b(r1_v) : 18'sd0;
      r2_index <= r1_index;
      r2_slot <= r1_slot;
      r2_entry <= r1_entry;
    end
  end

  logic signed [17:0] rotated_re;
  logic signed [17:0] rotated_im;

  assign rotated_re = r2_u_a + r2_u_b;
  assign rotated_im = r2_v_a + r2_v_b;

  logic        r3_valid;
  logic [31:0] r3_data;
  logic [1:0]  r3_index;
  logic [1:0]  r3_slot;
  logic [2:0]  r3_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      r3_valid <= 1'b0;
    else
      r3_valid <= r2_valid;
  end

  always_ff @(posedge clk) begin
    if (r2_valid) begin
      r3_data <= {rotated_re[15:0], rotated_im[15:0]};
      r3_index <= r2_index;
      r3_slot <= r2_slot;
      r3_entry <= r2_entry;
    end
  end

  // STAGE 2, S = 4
  // x2 holds the stream of stage 1: sums at index i, rotated differences at i + 4.
  logic        x2_valid;
  logic [31:0] x2_data;
  logic [2:0]  x2_index;
  logic [1:0]  x2_slot;
  logic [2:0]  x2_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      x2_valid <= 1'b0;
    else
      x2_valid <= pair1 | r3_valid;
  end

  always_ff @(posedge clk) begin
    if (pair1) begin
      x2_data <= {half_sum(x1[31:16], y1[31:16]), half_sum(x1[15:0], y1[15:0])};
      x2_index <= {1'b0, in_pos[1:0]};
      x2_slot <= in_slot[1:0];
      x2_entry <= in_entry;
    end else if (r3_valid) begin
      x2_data <= r3_data;
      x2_index <= {1'b1, r3_index};
      x2_slot <= r3_slot;
      x2_entry <= r3_entry;
    end
  end

  logic [31:0] hold2 [2];

  always_ff @(posedge clk) begin
    if (x2_valid) begin
      hold2[0] <= x2_data;
      hold2[1] <= hold2[0];
    end
  end

  logic        pair2;
  logic [31:0] x2;
  logic [31:0] y2;

  assign pair2 = x2_valid & x2_slot[1];
  assign x2 = x2_index[1] ? hold2[1] : x2_data;
  assign y2 = x2_index[1] ? x2_data : hold2[1];

  // Times j is (-di, dr); the negated half difference is formed directly.
  logic [31:0] diff2;

  assign diff2 = x2_index[0] ? {half_diff_negated(x2[15:0], y2[15:0]), half_diff(x2[31:16], y2[31:16])}
                             : {half_diff(x2[31:16], y2[31:16]), half_diff(x2[15:0], y2[15:0])};

  // The sum joins the stage-3 stream at once; the difference joins 2 clocks later.
  logic        b2_valid;
  logic [31:0] b2_diff;
  logic [2:0]  b2_index;
  logic        b2_second;
  logic [2:0]  b2_entry;
  logic        d2_valid;
  logic [31:0] d2_data;
  logic [2:0]  d2_index;
  logic        d2_second;
  logic [2:0]  d2_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b2_valid <= 1'b0;
      d2_valid <= 1'b0;
    end else begin
      b2_valid <= pair2;
      d2_valid <= b2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pair2) begin
      b2_diff <= diff2;
      b2_index <= {x2_index[2], 1'b1, x2_index[0]};
      b2_second <= x2_slot[0];
      b2_entry <= x2_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (b2_valid) begin
      d2_data <= b2_diff;
      d2_index <= b2_index;
      d2_second <= b2_second;
      d2_entry <= b2_entry;
    end
  end

  // STAGE 3, S = 2, differences only
  logic        x3_valid;
  logic [31:0] x3_data;
  logic [2:0]  x3_index;
  logic        x3_second;
  logic [2:0]  x3_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      x3_valid <= 1'b0;
    else
      x3_valid <= pair2 | d2_valid;
  end

  always_ff @(posedge clk) begin
    if (pair2) begin
      x3_data <= {half_sum(x2[31:16], y2[31:16]), half_sum(x2[15:0], y2[15:0])};
      x3_index <= {x2_index[2], 1'b0, x2_index[0]};
      x3_second <= x2_slot[0];
      x3_entry <= x2_entry;
    end else if (d2_valid) begin
      x3_data <= d2_data;
      x3_index <= d2_index;
      x3_second <= d2_second;
      x3_entry <= d2_entry;
    end
  end

  logic [31:0] hold3;

  always_ff @(posedge clk) begin
    if (x3_valid)
      hold3 <= x3_data;
  end

  // A negated difference swaps x and y and adds a carry.
  logic        negate3;
  logic [31:0] x3;
  logic [31:0] y3;

  assign negate3 = entry_negate[x3_entry];
  assign x3 = (x3_index[0] ^ negate3) ? hold3 : x3_data;
  assign y3 = (x3_index[0] ^ negate3) ? x3_data : hold3;

  // OUTPUT
  // Index q = x3_index | 1 holds z of rev3(q): q = 1, 3, 5, 7 give z4, z6, z5, z7.
  assign z_valid = x3_valid & x3_second;
  assign z_number = {x3_index[1], x3_index[2]};
  assign z_entry = x3_entry;
  assign z_data = {half_diff_sat(x3[31:16], y3[31:16], negate3), half_diff_sat(x3[15:0], y3[15:0], negate3)};

endmodule
