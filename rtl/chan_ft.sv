// Feed-through of the neighbour's 129-bit bus through two clk_ft register stages.
module chan_ft (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [128:0] ft_in,
  output logic [128:0] ft_out
);

  logic [128:0] stage1;           // placed just inside the north macro row
  logic [128:0] stage2;           // placed just inside the south macro row

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= '0;
      stage2 <= '0;
    end else begin
      stage1 <= ft_in;
      stage2 <= stage1;
    end
  end

  assign ft_out = stage2;

endmodule
