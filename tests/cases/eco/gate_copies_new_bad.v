// Bad new netlist for make eco-diff-copies-check: the copy u_gate.u_cell_c1 takes d1 as its GATE.
module top (clk, en, se, d0, d1, q0, q1);
  input clk;
  input en;
  input se;
  input d0;
  input d1;
  output q0;
  output q1;
  wire gclk;
  wire gclk_c1;
  wire en_buffered;
  wire clk_inverted;
  wire clk_again;
  wire d_mixed;
  sky130_fd_sc_hd__sdlclkp_4 \u_gate.u_cell  (.CLK(clk), .GATE(en), .SCE(se), .GCLK(gclk));
  sky130_fd_sc_hd__buf_2 en_buffer (.A(en), .X(en_buffered));
  sky130_fd_sc_hd__clkinv_4 clock_inverter_0 (.A(clk), .Y(clk_inverted));
  sky130_fd_sc_hd__clkinv_4 clock_inverter_1 (.A(clk_inverted), .Y(clk_again));
  sky130_fd_sc_hd__sdlclkp_2 \u_gate.u_cell_c1  (.CLK(clk_again), .GATE(d1), .SCE(se), .GCLK(gclk_c1));
  sky130_fd_sc_hd__xor2_1 mix (.A(d0), .B(d1), .X(d_mixed));
  sky130_fd_sc_hd__dfxtp_1 r0 (.CLK(gclk), .D(d_mixed), .Q(q0));
  sky130_fd_sc_hd__dfxtp_1 r1 (.CLK(gclk_c1), .D(d1), .Q(q1));
endmodule
