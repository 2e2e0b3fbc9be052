// Port view of chan_fft in which the position fields count only in a clock with spec_valid high.
module fft_output_view (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pair_valid,
  input  logic [8:0]  pair_index,
  input  logic [31:0] pair_old,
  input  logic [31:0] pair_new,
  output logic        spec_valid,
  output logic [43:0] spec_seen
);

  logic [9:0]  spec_pos;
  logic [31:0] spec_data;
  logic        spec_parity;
  logic        spec_discard;

  chan_fft u_fft (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .pair_valid   (pair_valid),
    .pair_index   (pair_index),
    .pair_old     (pair_old),
    .pair_new     (pair_new),
    .spec_valid   (spec_valid),
    .spec_pos     (spec_pos),
    .spec_data    (spec_data),
    .spec_parity  (spec_parity),
    .spec_discard (spec_discard)
  );

  assign spec_seen = spec_valid ? {spec_pos, spec_data, spec_parity, spec_discard} : 44'h0;

endmodule
