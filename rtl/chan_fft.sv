// Streaming 1,024-point forward transform, one radix-2 stage per pair distance.
module chan_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pair_valid,
  input  logic [8:0]  pair_index,
  input  logic [31:0] pair_old,
  input  logic [31:0] pair_new,
  output logic        spec_valid,
  output logic [9:0]  spec_pos,
  output logic [31:0] spec_data,
  output logic        spec_parity,
  output logic        spec_discard
);

  // Stream between stages: stream_valid[k] and stream_data[k] enter stage k + 2.
  logic        stream_valid [10];
  logic [31:0] stream_data [10];

  // STAGE 1
  chan_fft_input u_input (
    .clk        (clk),
    .rst_n      (rst_n),
    .pair_valid (pair_valid),
    .pair_index (pair_index),
    .pair_old   (pair_old),
    .pair_new   (pair_new),
    .out_valid  (stream_valid[0]),
    .out_data   (stream_data[0])
  );

  // STAGES 2 TO 4 ON SRAM DELAYS
  logic        fft512_read_en;
  logic [8:0]  fft512_read_addr;
  logic [31:0] fft512_read_data;
  logic        fft512_write_en;
  logic [8:0]  fft512_write_addr;
  logic [31:0] fft512_write_data;
  logic        s512_valid;
  logic [31:0] s512_data;
  logic [7:0]  s512_index;

  chan_fft_butterfly_ram #(
    .DEPTH     (512),
    .ADDR_BITS (9)
  ) u_butterfly512 (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (stream_valid[0]),
    .in_data    (stream_data[0]),
    .out_valid  (s512_valid),
    .out_data   (s512_data),
    .index      (s512_index),
    .read_en    (fft512_read_en),
    .read_addr  (fft512_read_addr),
    .read_data  (fft512_read_data),
    .write_en   (fft512_write_en),
    .write_addr (fft512_write_addr),
    .write_data (fft512_write_data)
  );

  chan_sram_512x32 u_fft512 (
    .clk      (clk),
    .p0_en    (fft512_write_en),
    .p0_we    (1'b1),
    .p0_addr  (fft512_write_addr),
    .p0_wdata (fft512_write_data),
    .p0_rdata (),
    .p1_en    (fft512_read_en),
    .p1_addr  (fft512_read_addr),
    .p1_rdata (fft512_read_data)
  );

  chan_fft_rotator #(
    .SIZE (512),
    .LEAD (2)
  ) u_rotator512 (
    .clk       (clk),
    .rst_n     (rst_n),
    .index     (s512_index),
    .in_valid  (s512_valid),
    .in_data   (s512_data),
    .out_valid (stream_valid[1]),
    .out_data  (stream_data[1])
  );

  logic        fft256a_read_en;
  logic [7:0]  fft256a_read_addr;
  logic [31:0] fft256a_read_data;
  logic        fft256a_write_en;
  logic [7:0]  fft256a_write_addr;
  logic [31:0] fft256a_write_data;
  logic        s256_valid;
  logic [31:0] s256_data;
  logic [6:0]  s256_index;

  chan_fft_butterfly_ram #(
    .DEPTH     (256),
    .ADDR_BITS (8)
  ) u_butterfly256 (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (stream_valid[1]),
    .in_data    (stream_data[1]),
    .out_valid  (s256_valid),
    .out_data   (s256_data),
    .index      (s256_index),
    .read_en    (fft256a_read_en),
    .read_addr  (fft256a_read_addr),
    .read_data  (fft256a_read_data),
    .write_en   (fft256a_write_en),
    .write_addr (fft256a_write_addr),
    .write_data (fft256a_write_data)
  );

  chan_sram_256x32 u_fft256a (
    .clk      (clk),
    .p0_en    (fft256a_write_en),
    .p0_we    (1'b1),
    .p0_addr  (fft256a_write_addr),
    .p0_wdata (fft256a_write_data),
    .p0_rdata (),
    .p1_en    (fft256a_read_en),
    .p1_addr  (fft256a_read_addr),
    .p1_rdata (fft256a_read_data)
  );

  chan_fft_rotator #(
    .SIZE (256),
    .LEAD (2)
  ) u_rotator256 (
    .clk       (clk),
    .rst_n     (rst_n),
    .index     (s256_index),
    .in_valid  (s256_valid),
    .in_data   (s256_data),
    .out_valid (stream_valid[2]),
    .out_data  (stream_data[2])
  );

  // FFT256B holds a delay of 128, so its upper half stays unused.
  logic        fft256b_read_en;
  logic [7:0]  fft256b_read_addr;
  logic [31:0] fft256b_read_data;
  logic        fft256b_write_en;
  logic [7:0]  fft256b_write_addr;
  logic [31:0] fft256b_write_data;
  logic        s128_valid;
  logic [31:0] s128_data;
  logic [5:0]  s128_index;

  chan_fft_butterfly_ram #(
    .DEPTH     (128),
    .ADDR_BITS (8)
  ) u_butterfly128 (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (stream_valid[2]),
    .in_data    (stream_data[2]),
    .out_valid  (s128_valid),
    .out_data   (s128_data),
    .index      (s128_index),
    .read_en    (fft256b_read_en),
    .read_addr  (fft256b_read_addr),
    .read_data  (fft256b_read_data),
    .write_en   (fft256b_write_en),
    .write_addr (fft256b_write_addr),
    .write_data (fft256b_write_data)
  );

  chan_sram_256x32 u_fft256b (
    .clk      (clk),
    .p0_en    (fft256b_write_en),
    .p0_we    (1'b1),
    .p0_addr  (fft256b_write_addr),
    .p0_wdata (fft256b_write_data),
    .p0_rdata (),
    .p1_en    (fft256b_read_en),
    .p1_addr  (fft256b_read_addr),
    .p1_rdata (fft256b_read_data)
  );

  chan_fft_rotator #(
    .SIZE (128),
    .LEAD (2)
  ) u_rotator128 (
    .clk       (clk),
    .rst_n     (rst_n),
    .index     (s128_index),
    .in_valid  (s128_valid),
    .in_data   (s128_data),
    .out_valid (stream_valid[3]),
    .out_data  (stream_data[3])
  );

  // STAGES 5 TO 10 ON FLIP-FLOP DELAYS
  for (genvar k = 0; k < 6; k++) begin : g_stage
    localparam int DEPTH = 64 >> k;
    localparam int INDEX_BITS = (DEPTH > 2) ? $clog2(DEPTH) - 1 : 1;

    logic                  butterfly_valid;
    logic [31:0]           butterfly_data;
    logic [INDEX_BITS-1:0] butterfly_index;

    chan_fft_butterfly_reg #(
      .DEPTH (DEPTH)
    ) u_butterfly (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (stream_valid[k+3]),
      .in_data   (stream_data[k+3]),
      .out_valid (butterfly_valid),
      .out_data  (butterfly_data),
      .index     (butterfly_index)
    );

    if (DEPTH > 2) begin : g_rotate
      chan_fft_rotator #(
        .SIZE (DEPTH),
        .LEAD (1)
      ) u_rotator (
        .clk       (clk),
        .rst_n     (rst_n),
        .index     (butterfly_index),
        .in_valid  (butterfly_valid),
        .in_data   (butterfly_data),
        .out_valid (stream_valid[k+4]),
        .out_data  (stream_data[k+4])
      );
    end else begin : g_last
      assign stream_valid[k+4] = butterfly_valid;
      assign stream_data[k+4] = butterfly_data;
    end
  end

  // OUTPUT
  // The first 1,022 slots after reset carry the unwritten delay lines, so
  // positions count from 2 and nothing is emitted before the first position 0.
  logic [9:0] position;
  logic       started;
  logic       parity;
  logic       first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 10'd2;
      started <= 1'b0;
      parity <= 1'b0;
      first <= 1'b1;
    end else if (stream_valid[9]) begin
      position <= position + 10'd1;
      if (position == 10'd1023) begin
        started <= 1'b1;
        if (started) begin
          parity <= ~parity;
          first <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spec_valid <= 1'b0;
    end else begin
      spec_valid <= stream_valid[9] & started;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_valid[9]) begin
      spec_pos <= position;
      spec_data <= stream_data[9];
      spec_parity <= parity;
      spec_discard <= first;
    end
  end

endmodule
