// Radix-2 butterfly stage with its delay line in a two-port SRAM, advanced once per stream slot.
module chan_fft_butterfly_ram #(
  parameter int DEPTH = 512,                   // pair distance in slots, 128 to 512
  parameter int ADDR_BITS = 9,                 // SRAM address width
  localparam int BITS = $clog2(DEPTH)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   in_valid,
  input  logic [31:0]            in_data,      // registered
  output logic                   out_valid,
  output logic [31:0]            out_data,
  output logic [BITS-2:0]        index,        // twiddle exponent of out_data two clocks ahead, 0 on sums
  output logic                   read_en,      // port 1 face
  output logic [ADDR_BITS-1:0]   read_addr,
  input  logic [31:0]            read_data,    // two edges after read_addr
  output logic                   write_en,     // port 0 face
  output logic [ADDR_BITS-1:0]   write_addr,
  output logic [31:0]            write_data
);

  logic [BITS:0]      slot;                    // stream position modulo 2 DEPTH
  logic [BITS-1:0]    read_word;
  logic [BITS-1:0]    write_word;
  logic [2:0]         valid_pipe;
  logic [2:0]         half_pipe;
  logic [BITS-1:0]    addr_pipe [3];
  logic [31:0]        data_pipe [3];
  logic [BITS-2:0]    index_pipe [2];
  logic [31:0]        stored;
  logic [31:0]        arriving;
  logic               second_half;
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] difference_re;
  logic signed [16:0] difference_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (in_valid) begin
      slot <= slot + 1'b1;
    end
  end

  // READ FACE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en <= 1'b0;
    end else begin
      read_en <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_word <= slot[BITS-1:0];
  end

  // A delay shorter than the SRAM leaves its upper address bits at 0.
  assign read_addr = ADDR_BITS'(read_word);

  // WAIT FOR THE READ
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= 3'b000;
    end else begin
      valid_pipe <= {valid_pipe[1:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    half_pipe <= {half_pipe[1:0], slot[BITS]};
    addr_pipe[0] <= slot[BITS-1:0];
    addr_pipe[1] <= addr_pipe[0];
    addr_pipe[2] <= addr_pipe[1];
    data_pipe[0] <= in_data;
    data_pipe[1] <= data_pipe[0];
    data_pipe[2] <= data_pipe[1];
    index_pipe[0] <= slot[BITS] ? '0 : slot[BITS-1:1];
    index_pipe[1] <= index_pipe[0];
  end

  assign index = index_pipe[1];

  assign write_addr = ADDR_BITS'(write_word);

  // BUTTERFLY
  assign stored = read_data;
  assign arriving = data_pipe[2];
  assign second_half = half_pipe[2];
  assign sum_re = $signed(stored[31:16]) + $signed(arriving[31:16]);
  assign sum_im = $signed(stored[15:0]) + $signed(arriving[15:0]);
  assign difference_re = $signed(stored[31:16]) - $signed(arriving[31:16]);
  assign difference_im = $signed(stored[15:0]) - $signed(arriving[15:0]);

  // WRITE FACE AND OUTPUT
  // A word is read again DEPTH slots after its write, at least DEPTH clocks
  // later, so port 1 never reads the word that port 0 writes in that clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      write_en <= valid_pipe[2];
      out_valid <= valid_pipe[2];
    end
  end

  always_ff @(posedge clk) begin
    write_word <= addr_pipe[2];
    if (second_half) begin
      write_data <= {difference_re[16:1], difference_im[16:1]};
      out_data <= {sum_re[16:1], sum_im[16:1]};
    end else begin
      write_data <= arriving;
      out_data <= stored;
    end
  end

endmodule
