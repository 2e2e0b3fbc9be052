// Output: lane results taken round-robin into a 4-entry FIFO that drives out_valid and out_data.
module chan_out #(
  parameter int N_LANES = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [N_LANES-1:0]     res_valid,
  input  logic [144*N_LANES-1:0] res_data,
  output logic [N_LANES-1:0]     res_ready,   // registered, one lane at a time
  output logic                   out_valid,
  output logic [143:0]           out_data,
  input  logic                   out_ready
);

  localparam int DEPTH = 4;

  // FIFO CONTROL
  // Entry 0 is the output register. A grant is given only when the FIFO
  // holds a free entry after this edge, so the transfer in the next clock
  // always finds room.
  logic [DEPTH-1:0] filled;             // entries 0 up to count-1
  logic             push;
  logic             pop;
  logic [143:0]     push_data;

  assign push = (res_valid & res_ready) != '0;
  assign pop = filled[0] & out_ready;

  always_comb begin
    push_data = '0;
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (res_ready[lane])
        push_data = push_data | res_data[144*lane +: 144];
    end
  end

  logic [DEPTH-1:0] shifted;            // filled after the pop
  logic [DEPTH-1:0] filled_next;
  logic [DEPTH-1:0] push_at;

  assign shifted = pop ? (filled >> 1) : filled;
  assign push_at = push ? (shifted + {{(DEPTH-1){1'b0}}, 1'b1}) & ~shifted : '0;
  assign filled_next = shifted | push_at;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      filled <= '0;
    else
      filled <= filled_next;
  end

  // FIFO DATA
  logic [143:0] entry [1:DEPTH-1];

  always_ff @(posedge clk) begin
    if (push_at[0])
      out_data <= push_data;
    else if (pop)
      out_data <= entry[1];
  end

  always_ff @(posedge clk) begin
    for (int index = 1; index < DEPTH; index++) begin
      if (push_at[index])
        entry[index] <= push_data;
      else if (pop && index < DEPTH - 1)
        entry[index] <= entry[index+1];
    end
  end

  assign out_valid = filled[0];

  // ROUND-ROBIN GRANT
  // A lane granted in this clock is passed over for the next one, because its
  // result is taken at this edge; so every grant meets a valid result.
  // Lanes above the last granted one come first, then all lanes.
  logic [N_LANES-1:0] candidate;
  logic [N_LANES-1:0] after_last;        // lanes above the last grant
  logic [N_LANES-1:0] preferred;
  logic [N_LANES-1:0] pool;
  logic [N_LANES-1:0] grant;

  assign candidate = res_valid & ~res_ready;
  assign preferred = candidate & after_last;
  assign pool = (preferred != '0) ? preferred : candidate;
  assign grant = pool & (~pool + N_LANES'(1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_ready <= '0;
      after_last <= '1;
    end else if (!filled_next[DEPTH-1]) begin
      res_ready <= grant;
      if (grant != '0)
        after_last <= ~((grant << 1) - N_LANES'(1));
    end else begin
      res_ready <= '0;
    end
  end

endmodule
