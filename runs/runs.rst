Runs
====

Each row is one run of the flow on the full design at 9.615 ns.
Setup slack is at ss_100C_1v60 in mode ``func``; hold is at ff_n40C_1v95.
Placement figures use estimated wires and ideal clocks; later stages use propagated clocks.
Overflow is in tracks against the capacity left after the global-route layer adjustments.

====  ==========  =========================  ========  ========  ========  ==========  =====  ==========  ===========================================
run   commit      stage reached              WNS (ns)  TNS (ns)  hold (ns) overflow    DRC    cells       note
====  ==========  =========================  ========  ========  ========  ==========  =====  ==========  ===========================================
1     91de3dc     placement                  +0.72     0                                      96,490      N_LANES 6; 0.5 ns slew limit; local density 73.2%
2     91de3dc     finish (GDS)               -0.144    -1.611    +0.073    18,783      0       96,490      reset trees rebuilt; multiplier path misses
3     e0c1156     placement                  +0.58     0                                      83,844      N_LANES 5; 1.0 ns slew limit; gated delay lines; density 66.3%
4     38ded73     placement                  +0.41     0                                      89,887      N_LANES 6; tracker update held 1.5 ns early; density 67.1%
5     38ded73     global route (failed)                                    40,428                 89,887      GRT-0116: 1,408 nets across 1,184 tracks beside TRK0
====  ==========  =========================  ========  ========  ========  ==========  =====  ==========  ===========================================

Run 1: first placement
----------------------

The full design placed with +0.72 ns at ss, but timing-driven placement added 17.4% of cell area in repair (``GPL-0107 repair_design delta area: 220089.835 um^2 (+17.38%)``), and the 200 um density map peaked at 73.2%.
The SDC held every pin to 0.5 ns of transition, because the SRAM views limit some pins to 0.04 ns.
We raised the limit to 1.0 ns, two thirds of the cell library's 1.5 ns, and listed the SRAM pins under ``[[timing.macro_pin]]``.
The count of 96,490 cells at six lanes also set N_LANES to 5 for run 3.

Run 2: first layout to GDS
--------------------------

The back-end stages took the run 1 placement (with the scripts of commit 38ded73) to GDS in about 7 minutes, with no router DRC and no antenna violation.
Recovery from the synchronized core reset failed at first, since placement had left the reset as repeater chains up to 19 deep; ``flow/cts.tcl`` now rebuilds each reset as a buffer tree (+0.42 ns of recovery slack).
Setup missed by 0.144 ns on ``u_fft.g_stage[0]...u_cmul.ii[28]``, 33 logic levels: synthesis aims every path at exactly 9.615 ns, and the routed clock skew of clk_core at ss is 0.58 to 0.72 ns.
30 nets from SRAM dout pins to their read-data registers broke the 1.0 ns slew limit at ss (worst 1.88 ns), and the clock pin of FFT256A reached 172 to 177 ps at ss.
The scan flush passed on all 8 chains (3,820 or 3,821 flops on chains 0 to 5, 260 on chain 6, 39 on chain 7).

Run 3 and run 4: lane count and the tracker reserve
---------------------------------------------------

With the transform's delay lines gated (4,032 enable flops fewer), five lanes gave 83,844 cells and six lanes 89,887, so N_LANES returned to 6.
Repair added 5.9% (run 3) and 7.1% (run 4) of cell area against 17.4% in run 1, and the density map peaked at 66.3% and 67.1%.
Before the reserve constraint, the tracker update stage had 0.93 ns of setup slack at placement.
``constraints/func.sdc`` now bounds the update's result register to 8.115 ns (the period less 1.5 ns); after the clock tree of run 4 that bound holds with +0.34 ns.

Run 5: global route fails beside the tracker memories
-----------------------------------------------------

Global route stopped with ``GRT-0116`` and 40,428 tracks of overflow:

    [WARNING GRT-1285] 1408 nets must cross the edge of the area from (1952.7, 648.6) to (2697.9, 1345.5) um,
    but at these settings the router counts 1184 tracks across it

The output FIFO sat near the east pins (centroid x 2,910 um), and the lanes' 6 x 144 result bits crossed the band beside TRK0 and TRK1, where two strips of about 200 um pass between the macros.
A region that kept the FIFO west of TRK0 made it worse (116,053 tracks of overflow at placement), as did a lower density target, which the placer raised to its minimum of 0.63 after repair.
Without the region the tightest spot is the 60 um gap at the south-west corner of TRK1.
The fix is open: moving TRK0 west to widen that gap, a lane region west of the tracker, or the tracker memories in another place in the floorplan.
Run 5 is the last run of this revision; no run has routed the current RTL.
