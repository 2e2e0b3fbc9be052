// Behavioural model of the latch-based clock gate cell for unit simulation.
module sky130_fd_sc_hd__sdlclkp_4 (
  output logic GCLK,
  input  logic SCE,
  input  logic GATE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = GATE | SCE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
