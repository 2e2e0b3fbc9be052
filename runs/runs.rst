Runs
====

Each row is one run of the flow on the full design at 9.615 ns.
Setup slack is at ss_100C_1v60 in mode ``func``; hold is at ff_n40C_1v95.
Placement figures use estimated wires and ideal clocks; later stages use propagated clocks.
Up to run 23 the flow's figures after routing are laypnr's timer on laypnr's extraction, which read 0.28 to 0.30 ns under sign-off; from run 24 they are the final report's OpenSTA figures on OpenRCX's extraction, which equal sign-off's (``runs/flow_timing.rst``).
Overflow is in tracks against the capacity left after the global-route layer adjustments.
A commit marked * carried floorplan changes that were not committed; the run record describes them.
Die area is the die's width times its height.
Cell area is the standard-cell area without taps, from the sign-off report (``cell_area_um2``, ``runs/signoff/``) for runs 11, 15, 16, 19 and 20, and after the scan-flop swap, before placement, for run 4 (``runs/run4_place.txt``).
The other runs' records hold no area, so those cells say not recorded.

===  ========  ======================  ========  ========  =========  ========  ===  ======  ============  ============  ========================================
run  commit    stage reached           WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC  cells   die mm2       cells mm2     note
===  ========  ======================  ========  ========  =========  ========  ===  ======  ============  ============  ========================================
1    91de3dc   placement               +0.72     0                                   96,490  not recorded  not recorded  N_LANES 6; 0.5 ns slew limit; local density 73.2%
2    91de3dc   finish (GDS)            -0.144    -1.611    +0.073     18,783    0    96,490  not recorded  not recorded  reset trees rebuilt; multiplier path misses
3    e0c1156   placement               +0.58     0                                   83,844  not recorded  not recorded  N_LANES 5; 1.0 ns slew limit; gated delay lines; density 66.3%
4    38ded73   placement               +0.41     0                                   89,887  5.850         1.194 start   N_LANES 6; tracker update held 1.5 ns early; density 67.1%
5    38ded73   global route (failed)                                  40,428         89,887  not recorded  not recorded  GRT-0116: 1,408 nets across 1,184 tracks beside TRK0
6    c8bbf6d*  global route (probe)                                   2,512          91,617  not recorded  not recorded  TRK0, TRK1 in the rows, FRM in the band; probe overflow was 12,554 on run 4
7    c8bbf6d*  global route (probe)                                   1,531          91,617  not recorded  not recorded  TRK0 R180, TRK1 MY; no cells in the row gaps; transform clusters overflow
8    44af2c5   finish (GDS)            -0.117    -0.600    +0.071     2,596     0    91,617  not recorded  not recorded  gaps open, feed-through fenced; sign-off setup +0.058, 69 slew misses
9    ed78b70   finish (GDS)            -1.427    -21.510   +0.109               0    91,617  not recorded  not recorded  slew margin in every repair; reset trees grew 40-buffer chains
10   ed78b70   finish (GDS)            +0.320    0         +0.065               0    91,617  not recorded  not recorded  slew margin at placement only; 1 antenna miss in sign-off
11   bc15b4c   finish, whole sign-off  +0.409    0         +0.113     4,567     0    91,617  5.869         1.359         ECO stage; sign-off FAIL: rtl, structure, crossings, electrical, sdc
12   4bc59c0*  finish                  +0.050    0         +0.111     5,508     0    91,659  not recorded  not recorded  packed bank enables; buf_16 reset trees; 20% slew margin at global route; 36 slew misses in sign-off
13   4bc59c0*  global route                                           9,582          91,659  not recorded  not recorded  feed-through pins on adjacent tracks, 46.9 um gaps; channel overflows; reverted
14   4df1d9e   finish, whole sign-off  +0.042    0         +0.113     5,508     0    91,659  not recorded  not recorded  slew drivers sized up by the ECO; sign-off run stopped at 44 slew misses
15   656a1a0   finish, whole sign-off  +0.042    0         +0.113     5,508     0    91,659  5.869         1.362         slew buffers; SIGNOFF PASS (runs/signoff/run15.txt); make measure: 2 SRAM clock pins over 0.150 ns
16   913a300   finish, whole sign-off  +0.023    0         +0.113     4,750     0    91,659  5.869         1.349         B1, B6 clock drivers in the fence; two ECO rounds; see runs/signoff/run16.txt
17   90250f7*  finish, sign-off slack  -0.503    -0.503    +0.125     5,575     0    91,659  not recorded  not recorded  clk_core trunk from the south edge on run 16's floorplan; not taken; see runs/clock_structure.rst
18   90250f7*  global route (probes)                                  2,482          91,659  5.869         not recorded  attempts 2 and 3 at the row-gap overflow: FFT256B and B3 swapped, cfg pins above FRM, density cap 0.62; see runs/grt_attempts.rst
19   8789ad1*  finish, sign-off part   +0.064    0         +0.116     2,401     0    91,659  5.869         1.363         run 18's floorplan with run 16's tree; sign-off setup +0.267 ns; 5 scan_en slew misses, then mended in flow/eco.tcl
20   0b25b79   finish, whole sign-off  +0.298    0         +0.110     2,648     0    91,659  5.869         1.354         clk_core trunk on run 18's floorplan; SIGNOFF PASS (runs/signoff/run20.txt)
21   50eabdf*  ECO steps, part         -0.197    -1.564    +0.465               0            5.869         not recorded  ECO revision on run 20; ECO 1 296 and ECO 2 55 cells added or moved; clocks (tt slew) and equivalence fail
22   0ac1a53   ECO, whole sign-off     -0.276    -2.345    +0.110               0    90,213  5.869         1.358         ECO revision on run 20; ECO 1 294 and ECO 2 247 cells added or moved; sign-off setup +0.006 ns; SIGNOFF PASS (runs/signoff/run22.txt)
23   cfd3f16   ECO, whole sign-off     -0.296    -2.927    +0.110               0    90,213  5.869         1.358         ECO 1 288 and ECO 2 258 cells added or moved; clock leaves chosen at the legal place; SIGNOFF PASS (runs/signoff/run23.txt)
rel  7870ddf   release sign-offs       +0.298    0         +0.110     2,648     0    91,659  5.869         1.354         release 1.0 (flow figures of the base): make -j2 signoff SIGNOFF_FLAGS=--release from a clean clone; base SIGNOFF PASS (30), ECO revision SIGNOFF PASS (31)
24   45d5f76   finish, whole sign-off  +0.581    0         +0.107     2,648     0    91,659  5.869         1.355         base rebuilt with OpenRCX in every stage; flow's final report in OpenSTA from 8c3ef77; SIGNOFF PASS (runs/signoff/run24.txt); make measure at ss: FFT256A clk0 0.160 ns
25   45d5f76   ECO steps, part         +0.058    0         +0.107               0                                        ECO revision on run 24; step 2 left five pins at 1.002 ns of slew after round 4
26   8c3ef77   ECO, whole sign-off     +0.058    0         +0.107               0    90,213  5.869         1.358         ECO revision on run 24, 50 ps setup margin; ECO 1 290 and ECO 2 248 cells added or moved; SIGNOFF PASS (runs/signoff/run26.txt)
===  ========  ======================  ========  ========  =========  ========  ===  ======  ============  ============  ========================================

Sign-off excerpts
-----------------

``scripts/signoff_excerpt.py`` writes each excerpt in ``runs/signoff/`` from the sign-off folder of its run.
The excerpts of run 20, run 23 and release 1.0 hold the verdict, the checks, the main figures, the ECO revision's frozen figures, and the five worst setup paths (ss_100C_1v60) and hold paths (ff_n40C_1v95) of each mode with slack, clock latencies and cell counts.
The excerpts of runs 11, 15, 16 and 22 hold the verdict, checks and figures only, because later runs overwrote their sign-off folders.

Run 1: first placement
----------------------

The full design placed with +0.72 ns at ss, but timing-driven placement added 17.4% of cell area in repair (``GPL-0107 repair_design delta area: 220089.835 um^2 (+17.38%)``), and the 200 um density map peaked at 73.2%.
The SDC held every pin to 0.5 ns of transition, because the SRAM views limit some pins to 0.04 ns.
The limit then rose to 1.0 ns, two thirds of the cell library's 1.5 ns, and listed the SRAM pins under ``[[timing.macro_pin]]``.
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
Run 5 is the last run of that floorplan.

Runs 6 to 8: the tracker memories move into the rows
----------------------------------------------------

Runs 6 and 7 were judged by a global-route probe on the placed database (``-allow_congestion``, 30 iterations, the flow's layer adjustments), which reads 12,554 tracks of overflow on run 4's placement.
In run 6, TRK0 and TRK1 end the edge rows, FRM and FFT512 stand at the west end of the band, and the band east of them holds only logic.
Overflow fell to 2,512 tracks, and the rest sat in the 30 um gaps beside TRK0 and TRK1:

    [INFO GRT-9011] Tightest area (2691.0, 386.4) (2718.6, 414.0) um: 174% of what detailed routing can fill

Each 512x32 has its port-0 pins in one corner, and in row order those corners faced the gaps, so 47 write wires of each tracker memory ran down a 30 um gap.
Run 7 turns TRK0 by 180 degrees and mirrors TRK1 in x, which puts those corners at the east die margin, and keeps all cells out of the row gaps.
The gaps then routed, but the band took their cells and peaked at 69.6% local density, and the transform's multiplier clusters overflowed on met1 (1,531 tracks).
Run 8 lets cells into the gaps again behind 40 um soft blockages at their mouths, and fences the feed-through registers into the channel inside the rows, where the transform's stage 5 had packed 402 nets.
The probe read 1,271 tracks, the flow's global route 2,596 after the clock tree, and detailed route ended with no violation in 100 s.

=====================  ======  ======  ======
figure                 run 5   run 6   run 8
=====================  ======  ======  ======
probe overflow         12,554  2,512   1,271
local density (%)      67.1    63.5    66.3
placed WNS (ns)        +0.41   +0.30   +0.61
router violations      none    none    0
=====================  ======  ======  ======

Sign-off on run 8 (``--only slack,electrical,clocks,parasitics,corners``) passed setup (+0.058 ns) and hold (+0.077 ns), and failed on 69 pins over the 1.0 ns slew limit (worst 1.137 ns at ``u_fft.u_fft512.u_macro/addr0[5]``) and on 16 ``ft_in`` ports without a buffer.

Runs 9 and 10: slew margin and port buffers
-------------------------------------------

Run 9 repaired slew to 0.8 ns in every stage and held the port buffers with ``set_dont_touch``.
After global route the slew repair split the reset trees' long wires into chains of up to 40 small buffers, and recovery of ``u_framer.write_stage`` missed by 1.427 ns; the held output buffers could not be repaired, and ``cfg_rdata`` reached 4.1 ns of slew.
Run 10 keeps the margin at placement only, and setup repair removes no buffer at placement and after the tree.
It routed with +0.320 ns of setup slack at ss and +0.065 ns of hold at ff.
Sign-off still found ``ft_in`` ports without a buffer: global placement's own timing repair removes them, so ``buffer_ports`` now runs after it.
Sign-off's antenna check failed one net into an FFT256B data pin:

    fail nets: 1 nets break an antenna rule: net4662 on met4 at u_fft.u_fft256b.u_macro/din0[24] (ratio 1405.73, at most 400.00)

The layout tool's ``check_antennas`` passes that net, because it credits the driver's diffusion area (required ratio 3,030); OpenROAD's checker does not.
The flow now runs OpenROAD's checker on the routed DEF (``scripts/antenna_check.tcl``) and an ECO stage (``flow/eco.tcl``) adds a diode at each pin it lists.
Sign-off extracts with the kit's cut resistances (via3 3.41 ohm, via4 0.38 ohm), which are ten and sixty times the platform's, so the flow now uses them too (``flow/rc.tcl``).

Run 11: the ECO stage and the first whole sign-off
--------------------------------------------------

The ECO stage (``flow/eco.tcl``) added one antenna diode, repaired slew, setup and hold on the extracted wires, and routed 1,363 nets again with no violation.
Setup at ss was +0.409 ns and hold at ff +0.113 ns by the flow's extraction.
The first whole sign-off run took 51 minutes, 50 of them in the DRC deck, and ended in SIGNOFF FAIL (``runs/signoff/run11.txt``).
DRC, LVS, routing, antenna, IR drop (0.76%, 13.6 mV), power (308.5 mW on the workload), slack (setup +0.484 ns, hold +0.108 ns), clocks, gatesim, equiv, coverage and mutants passed.

=============  ===================================================================================  ====================================
check          failure                                                                               fix
=============  ===================================================================================  ====================================
rtl            24 registers (``u_banks.write_en``, ``read_en``, ``p1_read_pending``) and 16 chip     the enables in packed vectors
               selects differ from the RTL; the unpacked arrays reset in a loop were read apart
structure      ``cfg_wdata[31:16]`` unread                                                           ``[[allow]]``: no field is wider
                                                                                                     than 16 bits
crossings      ``rst_core_n`` named in the synchroniser entry after the reset entry took it          removed from the second entry
electrical     86 pins over 1.0 ns of slew at ss, up to 1.191 ns in the twiddle tables              runs 12 and 14
sdc            ``scan_in`` and ``scan_out`` have no ``[[timing.port]]``                              40% of the chain's clock period
=============  ===================================================================================  ====================================

Runs 12 to 14: slew, reset trees and the feed-through pins
----------------------------------------------------------

Run 12 repairs slew 20% under the limit after global route, which the buf_16 reset trees (four branches a buffer) now take without chains of small buffers.
Sign-off still read 36 pins over the limit, all on nets of the twiddle tables (``u_b_table``) that no timed path crosses.
The layout tool's timer gives those nets no slew, so its repair never sees them; OpenROAD's timer does (84 pins on the flow's SPEF), and ``scripts/slew_check.tcl`` now lists their drivers for the ECO stage, which sizes them up.
Run 13 put the feed-through pins on adjacent met2 tracks, which widened the row gaps from 31.7 to 46.9 um; global route then overflowed in the 66 um channel instead (9,582 tracks, tightest at its east edge in row S), and the change was reverted.
Run 14 is run 12 with the slew drivers sized up (10 cells); setup at ss is +0.042 ns and hold at ff +0.113 ns by the flow's extraction.
Its sign-off run was stopped after the electrical check read 44 pins over the limit: each stronger driver loaded the net before it, which then went over in its turn.

Global route still reports 5,508 tracks of overflow after the clock tree, most of it on met2 in the 31.7 um row gaps; detailed route clears it with no violation in about 3 minutes.

Runs 15 and 16: the signed-off layouts
--------------------------------------

Run 15 puts a buf_4 after each driver that OpenROAD's timer lists, in place of a stronger driver, and its check of the result found no pin over the limit.
The whole sign-off run took 35 minutes and gave SIGNOFF PASS with 29 checks passed (``runs/signoff/run15.txt``): setup +0.261 ns at ss, hold +0.111 ns at ff, IR drop 0.76%, power 309.1 mW, DRC and router violations 0.
``make measure`` then failed on two SRAM clock pins at ss, B1 clk0 at 0.203 ns and B6 clk0 at 0.179 ns against its 0.150 ns limit, which sign-off's clocks check does not apply at that corner.
Their drivers had been pushed about 200 um from the pins, because rows stop 4 um short of a macro and the strip between the feed-through fence and the macro holds no clkbuf_16.
Run 16 puts those drivers inside the fence and runs the ECO stage twice, since one round left 1 to 14 pins over the limit on this layout; the second round found 1 and left none.
Its whole sign-off run took 40 minutes and gave SIGNOFF PASS with 29 checks passed (``runs/signoff/run16.txt``).

=====================  ==========  ==========
figure                 run 15      run 16
=====================  ==========  ==========
setup at ss (ns)       +0.261      +0.056
hold at ff (ns)        +0.111      +0.109
clock skew (ns)        0.323       0.418
IR drop (%)            0.76        0.75
power (mW)             309.1       306.3
worst clock pin (ns)   0.203       0.136
=====================  ==========  ==========

Setup and skew are sign-off's figures; the worst clock pin is ``make measure``'s at ss.
``make measure``, ``make check-floorplan`` and ``make scan-flush`` pass on the run 16 layout, and the CI script passed on a clean clone of commit 913a300 in about 30 minutes.

Run 17: a clk_core trunk from the south edge
--------------------------------------------

Run 17 moved the ``clk_core`` pin to the middle of the south edge and built a trunk of clkinv_16 to eight taps and the lane clock gates before the tree builder.
Sign-off's clock latency fell from 4.503 to 3.856 ns and its skew from 0.418 to 0.330 ns, but setup missed by 0.425 ns on one path round FRM and 15 pins missed the slew limit.
Run 16's tree stays; ``runs/clock_structure.rst`` gives the figures and the cause.

Runs 18 and 19: the row-gap overflow and the floorplan that followed
---------------------------------------------------------------------

``runs/grt_attempts.rst`` records the cause of the global-route overflow and three attempts at it.
The strip between FFT512 and row S carried the read data of three banks and every register-port pin, and cleared once FFT256B and B3 swapped places and the ``cfg_*`` pins moved to the strip above FRM.
The row gaps still overflow on met2 and met4, since placement puts logic into them that the 65% density aim needs elsewhere.
Global route after the tree fell from 5,427 to 2,482 tracks, and the density peak from 67.1% to 64.5%.

Run 19 took that floorplan through finish with run 16's tree.
Sign-off's slack check gave +0.267 ns at ss, and its electrical check failed on 5 pins of the scan_en tree::

    fail slew/func/ss_100C_1v60: 5 pins over; worst scan_en_buf_3_1/A 1.181 ns (at most 1)

Under case analysis scan_en carries a constant, so the layout tool's timer gives its nets no slew and repair passes over the tree's top net.
The ECO stage now frees scan_en and test_mode during its slew repair (``repair_design -case_ports``).
The second ECO round also stopped on an antenna diode name that the first round had taken, and an SRAM input that one diode did not mend; each round now names its cells after itself, and a pin that already has a diode gets a buffer.
With both changes run 19's layout passed the electrical and slack checks (+0.267 ns).

Run 20: the clock trunk, signed off
-----------------------------------

Run 20 puts the ``clk_core`` trunk of run 17 (``flow/clock_trunk.tcl``) on run 18's floorplan, with the ECO stage's setup repair after its slew buffers.
The whole sign-off run gives SIGNOFF PASS with 29 checks passed (``runs/signoff/run20.txt``, commit 0b25b79, recorded in ``runs/signoff.csv``)::

    SIGNOFF PASS gibsons_chan-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ==========  ==========  ==========
figure (sign-off, ss unless named)     run 16      run 17      run 20
=====================================  ==========  ==========  ==========
clock latency (ns)                     4.503       3.856       3.858
clock skew (ns)                        0.418       0.330       0.324
port skew (ns)                         0.205       0.173       0.152
setup, func (ns)                       +0.056      -0.425      +0.581
hold, func, ff (ns)                    +0.109      +0.112      +0.107
global-route overflow (tracks)         4,750       5,575       2,648
density peak at placement              67.1%       67.1%       63.6%
power (mW)                             306.3                   306.7
IR drop                                0.75%                   0.74%
=====================================  ==========  ==========  ==========

``make measure`` reads a worst clock-pin slew of 0.136 ns at ss and an arrival spread of 0.351 ns at the ``clk_core`` sinks.
The insertion stays over the 3.0 ns aim, for the reason that ``doc/plan.rst`` (Clock trees) gives: the lane registers see the clock about 1.8 ns after their gates.
Global route still overflows by 2,648 tracks in the row gaps, listed in ``signoff/pending``; detailed routing clears it.

Run 21: the ECO revision
------------------------

Run 21 applies both ECOs to run 20's routed database (``build/base/route/5_eco2.odb``, commit 0b25b79) with the ECO steps of commit 50eabdf and the changes below, which were not committed at the time of the run.

.. code-block:: sh

   make eco-finish THREADS=4
   signoff run signoff/gibsons_chan_eco.toml --only frozen -D eco_start=build/base/finish/final.def -D eco_def=build/eco/route/6_eco1.def --out build/signoff/eco_step1_frozen
   signoff run signoff/gibsons_chan_eco.toml --only frozen -D eco_start=build/eco/route/6_eco1.def -D eco_def=build/eco/route/6_eco2.def --out build/signoff/eco_step2_frozen
   signoff run signoff/gibsons_chan_eco.toml --only frozen,placement,macros,grid,routing,antenna,parasitics,corners,slack,electrical,clocks,sdc,constrained,exceptions --out build/signoff/eco_layout
   python3 tests/scan/run_flush.py build/eco/finish/final.v build/eco/scan/3_scan.chains build/eco/scan_flush

The first trial of the steps, on an earlier base, added or moved 314 cells in ECO 1.
Its new cells started at the mean place of the cells that they connect, so cells of ``u_regs`` and of the two tracker update pipelines were pulled towards each other along HYST, and repair chained small buffers along the long nets (about 53).
19   8789ad1*  finish, sign-off part   +0.064    0         +0.116     2,401     0    91,659  5.869         1.363         run 18's floorplan with run 16's tree; sign-off setup +0.267 ns; 5 scan_en slew misses, then mended in flow/eco.tcl
On run 20 the same steps stopped at the first new flop: its clock pin joined the trunk branch that feeds the lane clock gates (``clock_trunk_gates_3_net``), where no chain flop shares the clock.
A trial with module-instance placement and held old cells then added 340 cells in ECO 1 and moved 1: 286 new cells (274 gates and 12 registers) and 54 repair cells.
Of the repair cells, 11 buffered the short cfg_addr input nets after new decode cells joined them up to 1.7 mm away, 7 buffered reset leaves that the margin copies joined, and the others buffered HYST and new nets in the update pipelines.

The fixes, each in ``flow/eco_functional.tcl`` unless named otherwise:

* New cells start in their own module instance and are pulled only by cells of that instance, by old nets at their tap nearest the instance, and by changed registers.
* Clock, reset and scan-enable pins join a copy that already feeds the same pin of flops, so the clock pin joins a leaf and not the gate branch.
* A data pin more than 300 um from every tap of its old net gets one buf_8 at the tap (4 in ECO 1, 3 in ECO 2).
* A new net between module instances gets one buf_8 at its far loads, and its new driver the _4 cell (HYST: 4 sdfrtp_4 and 4 buf_8).
* Leaves that new flops join are held in the first repair, whose estimate buffered reset leaves at 0.39 ns of extracted slew.
* Old cells stay held in repair, so none is upsized and moved.
* ``scripts/eco_diff.py`` takes a new net whose signature is the complement of an old net's from that net through one inv_1 (53 nets in ECO 1), which cut the new cones from 274 to 198 cells.

A trial in which repair could resize old cells, and a moved one took its old master and place again, ended at -0.963 ns with 12 slew misses: repair resized the same drivers in every round and they were put back each time.
That version was not kept.

The steps' own counts (``build/eco/reports/6_eco1_cells.rpt``, ``6_eco2_cells.rpt``) and sign-off's frozen figures for each step are below.
Sign-off compared ECO 1's routed DEF with the base's final DEF, and ECO 2's routed DEF with ECO 1's.
Both steps passed the antenna check (0 nets) and the slew check (no driver listed), and the router left 0 violations.

==========================  ==========  ==========
figure                      ECO 1       ECO 2
==========================  ==========  ==========
new gates of the cones      198         35
inverters on old nets       53          5
new registers               12          2
tap buffers, repeaters      4, 4        3, 1
repair and antenna cells    23          9
added (step count)          294         55
moved (step count)          2           0
added or moved, limit 300   296         55
cells_added (sign-off)      291         54
cells_removed (sign-off)    167         30
cells_resized (sign-off)    0           0
cells_moved (sign-off)      2           0
==========================  ==========  ==========

The two counts differ in added cells by 3 in ECO 1 and 1 in ECO 2; which cells sign-off leaves out is not traced.
Each step-run of the frozen check failed one item, because ``[frozen] except`` names the new flops of both steps and each step has only its own.

Sign-off on the layout (``build/signoff/eco_layout``) passed every group but one:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 202 s
   PASS  frozen       5 of 5 items passed, 233 s
   PASS  routing      6 of 6 items passed, 477 s
   FAIL  clocks       20 of 22 items passed, 500 s
           fail slew/func/tt_025C_1v80: 206.43 ps (at most 150), u_tracker.g_memory[1].u_update.margin[1]$_DFF_PN0_/CLK; 16 of 22970 pins over
   figures: ... setup_slack_ns=0.088326 hold_slack_ns=0.10733 ...

The four margin copies of ``g_memory[1]`` joined one clock leaf, and that leaf's slew at tt went over the limit; this miss is open.
A trial that gave each new flop its own clock leaf (``build/eco_b``, not kept) added or moved 314 cells in ECO 1, over the limit, with -0.409 ns by the flow's extraction, and was stopped after step 1.
A fix still to be tried is one clkbuf on the leaf beside the four copies, or a leaf chosen by its slew at tt.

Sign-off's worst setup paths at ss are new ones: cfg_addr[0] to ``u_regs.rdata_hold[2]`` at +0.088 ns and ``g_memory[1].u_update.sel_res4`` to ``p0_wdata[3]`` at +0.090 ns.
The tracker update stage (``*u_update.p0_wdata*/D``) is timed to the full period in this revision and has +0.090 ns; against the base's bound, the period less 1.5 ns, it would have -1.41 ns, so the hysteresis compare uses all but 0.09 ns of the base's reserve.
The flow's own extraction puts the same two endpoints at -0.21 and -0.22 ns, so its rounds end with setup misses that sign-off does not find.
The recovery miss of the first trial (``u_banks.write_en[0]``) did not appear; sign-off's worst recovery path at ss, from ``u_rst_core.stage2`` to ``g_lane[3].u_lane.u_ifft.b2_valid``, has +2.53 ns.

The scan flush (``tests/scan/run_flush.py`` on ``build/eco/finish/final.v`` and the chain order of step 2) passed: the eight chains have 3,777, 3,776, 3,776, 3,781, 3,781, 3,780, 260 and 39 flops, as the order file gives.
The logic groups of sign-off (equiv, rtl, structure, crossings) were not run on this layout, since its clocks group failed.
The equivalence check of ``build/eco/finish/final.v`` against the patched RTL (``make equiv-final BUILD=build/eco``, with the run's netlists marked up to date) failed: ``EQUIV FAIL: build/eco/finish/final.v has undecided points and no answer (733 s)``.
Its log names one point that differs (``_8390_[0]:data``) and 50 registers of the reference without a partner; neither is traced, so the ECO netlist is not shown equivalent.

Run 22: the ECO revision, closed
--------------------------------

Run 22 (commit 0ac1a53) builds both ECO steps on run 20's routed database with the scripts that run 21 left, and four changes, each found on a failing result:

* Equivalence. Sign-off's equiv check on run 21's layout failed one register::

      fail registers: 1 of 22970 registers' next states differ from the synthesised netlist: u_dispatch.dsp_overrun

  ``scripts/eco_diff.py`` compared the same two netlists on its 32,768 random vectors and found no difference, so one of step 2's 65 gate joins matched an old net that differs on an input pattern that the vectors never hit.
  Step 2 now joins only register, port and macro outputs (``--join leaves``) and builds its 215 gates anew; sign-off's equiv check then passes.
* Clock leaves. ``flow/eco_functional.tcl`` walked the clock tree through the base's repeater pattern, which leaves out bufbuf_16, and the tree builder drives the south-east branches with it.
  No leaf below one was found, so the margin copies of ``g_memory[1]`` joined leaves whose drivers stood 600 to 700 um away, and ``make measure`` read 0.35 ns of slew at their sinks at ss.
  The script now walks through bufbuf_16.
* Clock load. Of the leaves with a sink within 60 um of the nearest clock sink, a new flop now joins the one with the fastest edges at its sinks, each new flop already on a leaf counting 20 ps.
  Four copies on one leaf had taken it to 170 ps at ss.
* Measurement. ``flow/measure_clocks.tcl`` follows ``source`` lines to find the slew limit of ``constraints/eco_func.sdc``.

.. code-block:: sh

   make eco-finish THREADS=4
   signoff run signoff/gibsons_chan_eco.toml --only frozen -D eco_start=build/base/finish/final.def -D eco_def=build/eco/route/6_eco1.def --out build/signoff/eco_step1_frozen
   signoff run signoff/gibsons_chan_eco.toml --only frozen -D eco_start=build/eco/route/6_eco1.def -D eco_def=build/eco/route/6_eco2.def --out build/signoff/eco_step2_frozen
   signoff run signoff/gibsons_chan_eco.toml --record
   make BUILD=build/eco build/eco/stamps/clocks_ss build/eco/stamps/clocks_ff build/eco/stamps/clocks_tt scan-flush views equiv-final

==========================  ==========  ==========
figure                      ECO 1       ECO 2
==========================  ==========  ==========
changed, new registers      50, 12      3, 2
new gates of the cones      198         215
inverters on old nets       53          0
tap buffers, repeaters      8           7
added (step count)          294         244
moved (step count)          0           3
added or moved, limit 300   294         247
cells_added (sign-off)      288         244
cells_removed (sign-off)    167         36
cells_resized (sign-off)    0           0
cells_moved (sign-off)      0           3
nets_rerouted (sign-off)    1,242       1,177
==========================  ==========  ==========

The step counts come from ``build/eco/reports/6_eco1_cells.rpt`` and ``6_eco2_cells.rpt``; sign-off's figures from the two step runs of its frozen check, each of which fails one item because ``[frozen] except`` names the new flops of both steps.
Sign-off counts 6 fewer cells added in ECO 1 than the step's own count; which ones is not traced.

The whole sign-off run of the ECO revision gives SIGNOFF PASS with 30 checks passed, ``frozen`` among them (``runs/signoff/run22.txt``, recorded in ``runs/signoff.csv``)::

    SIGNOFF PASS gibsons_chan-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its worst setup path at ss is in the tracker update stage, ``g_memory[1].u_update.sel_res5`` to ``p0_wdata[22]``, at +0.006 ns; the flow's own extraction reads it at -0.276 ns.
``make equiv-final BUILD=build/eco`` proves the final netlist equal to the patched RTL in 31 s, and the scan flush passes on all eight chains (3,781, 3,776, 3,777, 3,776, 3,781, 3,780, 260 and 39 flops).
``make measure`` passes at ff (worst clock-pin slew 0.070 ns) and tt (0.096 ns) and fails at ss: 30 clock pins on the leaves beside the update pipelines and ``u_regs`` that new flops joined reach 0.151 to 0.156 ns, against the project's 0.150 ns (``signoff/pending``).
Three leaf choices were tried on this run's way: the nearest leaf's driver (313 cells added or moved in ECO 1), the fewest new flops near the nearest sink (0.160 ns), and the fastest edges near the nearest sink (0.156 ns).


Run 23: the ECO revision's clock leaves
---------------------------------------

Run 23 (commit cfd3f16) builds both ECO steps again on run 20's routed database, with one change in ``flow/eco_functional.tcl``, found on run 22's clock report at ss.
Run 22's 30 clock pins over 0.150 ns at ss sat on two leaves, each of which had taken one new flop:

* ``clknet_leaf_16_clock_trunk_north_east_0_1_net`` took ``u_regs.hyst_margin[0]`` at its first place; legalization then moved the flop 114.6 um (``DPL-9537``: no place was free nearer), and the leaf's sinks reached 0.155 ns.
* ``clknet_leaf_27_clock_trunk_south_east_1_1_net`` took the margin[3] copy of ``g_memory[1]``: its sinks stood at 0.121 ns, against 0.123 ns on ``clknet_leaf_29_clock_trunk_south_east_1_1_net``, but its nearest sink stood 73 um from the flop and leaf 29's 4 um. Its sinks reached 0.156 ns.

The step now counts 0.5 ps for each um from the flop to a leaf's nearest sink, and a new flop that legalization moves more than 20 um takes its clock, reset and scan-enable leaves and its chain place again at its legal place.
Seven of step 1's twelve new flops moved more than 20 um, and three of them changed leaf: ``u_regs.hyst_margin[0]``, the margin[1] copy of ``g_memory[0]`` and the margin[0] copy of ``g_memory[1]`` (``build/eco/route/6_eco1.rpt``, lines ``leaves again``). No flop of step 2 moved that far.

.. code-block:: sh

   make eco-finish THREADS=4
   make BUILD=build/eco build/eco/stamps/clocks_ss build/eco/stamps/clocks_ff build/eco/stamps/clocks_tt scan-flush equiv-final views
   signoff run signoff/gibsons_chan_eco.toml --only frozen -D eco_start=build/base/finish/final.def -D eco_def=build/eco/route/6_eco1.def --out build/signoff/eco_step1_frozen
   signoff run signoff/gibsons_chan_eco.toml --only frozen -D eco_start=build/eco/route/6_eco1.def -D eco_def=build/eco/route/6_eco2.def --out build/signoff/eco_step2_frozen
   signoff run signoff/gibsons_chan_eco.toml --record

==========================  ==========  ==========
figure                      ECO 1       ECO 2
==========================  ==========  ==========
added or moved (steps)      288         258
limit                       300         300
cells_added (sign-off)      287         249
cells_removed (sign-off)    167         36
cells_resized (sign-off)    0           0
cells_moved (sign-off)      1           9
nets_rerouted (sign-off)    1,311       1,300
==========================  ==========  ==========

The step counts come from ``build/eco/reports/6_eco1_cells.rpt`` and ``6_eco2_cells.rpt``; sign-off's figures come from the two step runs of its frozen check, each of which fails one item because ``[frozen] except`` names the new flops of both steps.
In this run the step counts equal sign-off's added and moved cells for both steps.
Step 2 moves 9 old cells of ``u_regs`` and its neighbours, where legalization made room for the new cells.

``make measure`` on the ECO revision passes at every corner: the worst register clock pin reads 0.147 ns at ss, 0.092 ns at tt and 0.068 ns at ff, against 0.150 ns, with 0 pins over (``build/eco/reports/clocks_CORNER.rpt``).
``make equiv-final BUILD=build/eco`` proves the final netlist equal to the patched RTL (42 s); the scan flush passes on all eight chains (3,781, 3,776, 3,777, 3,776, 3,781, 3,780, 260 and 39 flops); ``make views BUILD=build/eco`` passes.

The whole sign-off run gives SIGNOFF PASS with 30 checks passed, ``frozen`` among them (``runs/signoff/run23.txt``, recorded in ``runs/signoff.csv``)::

    SIGNOFF PASS gibsons_chan-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Setup slack at ss is +0.007 ns, on the tracker update stage as in run 22; hold +0.107 ns at ff; shift setup +9.865 ns.
The whole revision's frozen figures are 527 cells added, 194 removed, 0 resized and 10 moved.
The flow's final report labels a second table ``shift mode``, but ``flow/finish.tcl`` reads ``constraints/shift.sdc`` on top of the functional constraints, so that table (-1.205 ns at ss here, -0.196 ns in run 20) times neither mode; sign-off times each mode alone.

Run 24: the base with sign-off's extraction
-------------------------------------------

Run 24 (commit 45d5f76) rebuilds the base from the route stage with OpenRCX's extraction in every stage after detailed routing and the parasitics read before and after the constraints (``runs/flow_timing.rst``).
The layout up to global route is run 20's (overflow 2,648 tracks); the two ECO rounds now read +0.541 ns at ss where they read +0.298 ns, and change 402 cells in round 1 where they changed 272.

.. code-block:: sh

   make finish BUILD=build/base THREADS=4
   signoff run signoff/gibsons_chan.toml --record

The whole sign-off run gives SIGNOFF PASS with 29 checks passed (``runs/signoff/run24.txt``, recorded in ``runs/signoff.csv``)::

    SIGNOFF PASS gibsons_chan-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

============================  ==========  ==========
figure                        run 20      run 24
============================  ==========  ==========
setup, ss, func (ns)          +0.581      +0.581
hold, ff, func (ns)           +0.107      +0.107
setup, ss, shift (ns)         +9.874      +9.877
clock latency (ns)            3.858       3.858
clock skew (ns)               0.324       0.324
power (mW)                    306.7       306.7
cell area (um2)               1,354,330   1,354,890
============================  ==========  ==========

The flow's final report (``flow/final_timing.tcl``, commit 8c3ef77, OpenSTA on the same DEF and SPEF) gives +0.581 ns, +0.107 ns and +9.877 ns: sign-off's figures.
``make check-floorplan``, ``make scan-flush`` and ``make equiv-final`` pass.
``make measure`` fails at ss on one pin: ``u_fft.u_fft256a.u_macro/clk0`` reads 0.160 ns against the project's 0.150 ns (``build/base/reports/clocks_ss.rpt``); at tt it reads 0.096 ns and sign-off's clock-pin limit of 150 ps at tt passes.
Run 20 passed ``make measure`` at 0.136 ns on laypnr's extraction, which read 76 fF on this pin's net where OpenRCX reads 92 fF on run 24.
The pin faces the die's north-west corner, 400 um from the nearest row, and its driver (``sram_clock_*_inverter_1``, clkinv_16) stands below the macro.
Four changes on run 24's routed database were tried, each in a scratch session, with OpenRCX's extraction at ss:

=============================================================  ===========
change to the net of ``u_fft.u_fft256a.u_macro/clk0``          slew (ns)
=============================================================  ===========
none                                                           0.160
non-default rule, twice the width and three times the spacing  0.168
non-default rule, three times the spacing                      0.163
three times the spacing, met4 alone                            0.155
inverter_1 moved to the gap to B3 (455 um along the top edge)  0.209
=============================================================  ===========

In the last row the net into the moved inverter runs 850 um, and its slew at the inverter's input is 0.48 ns; the output net alone adds 0.053 ns between the inverter and the pin.
FFT256A turned by 180 degrees, so that clk0 stands beside the gap to B3, gave the pin a driver 35 um away, but global route overflowed by 3,274 to 3,481 tracks, setup read -0.250 ns at ss after the ECO rounds, and an antenna miss at ``u_banks.u_bank2.u_macro/din0[13]`` outlived both ECO rounds; it was not taken.
The miss stays open (README, Open).

Run 25: the ECO revision on run 24
----------------------------------

Run 25 builds both ECO steps on run 24's routed database with the 50 ps setup margin of commit 45d5f76.
Step 1 adds 290 cells and ends at +0.052 ns; step 2 ends at +0.058 ns, but five pins stay at 1.002 ns of slew after round 4, on two nets that step 2 held: ``eco1_net_33`` (a step-1 net) and ``net19111`` (the scan path into ``u_regs.drop_count[3]``).
The repair had sized up their loads; the nets themselves were held, so the rounds could not mend them, and OpenROAD's slew check failed the step.
Commit 8c3ef77 lets a net over the slew limit join the nets that the next round repairs.

Run 26: the ECO revision on run 24, with setup margin
-----------------------------------------------------

Run 26 (commit 8c3ef77) builds both ECO steps on run 24's routed database.
The steps read OpenRCX's extraction in each round, repair setup to 50 ps of slack at ss by sizing, and let a net over the slew limit join the next round's repair.

.. code-block:: sh

   make eco-finish THREADS=4
   make -k BUILD=build/eco build/eco/stamps/clocks_ss build/eco/stamps/clocks_ff build/eco/stamps/clocks_tt build/eco/finish/final.png scan-flush equiv-final views
   signoff run signoff/gibsons_chan_eco.toml --only frozen -D eco_start=build/base/finish/final.def -D eco_def=build/eco/route/6_eco1.def --out build/signoff/eco_step1_frozen
   signoff run signoff/gibsons_chan_eco.toml --only frozen -D eco_start=build/eco/route/6_eco1.def -D eco_def=build/eco/route/6_eco2.def --out build/signoff/eco_step2_frozen
   signoff run signoff/gibsons_chan_eco.toml --record

===============================  ==================  ==================
figure                           ECO 1               ECO 2
===============================  ==================  ==================
setup at ss after the step       +0.052 ns           +0.058 ns
repair rounds after route 1      2                   2
slew misses after the last       0                   0
added or moved (steps)           290                 248
limit                            300                 300
cells_added (sign-off)           285                 243
cells_removed (sign-off)         167                 36
cells_resized (sign-off)         0                   0
cells_moved (sign-off)           0                   5
nets_rerouted (sign-off)         1,221               1,325
===============================  ==================  ==================

The step counts come from ``build/eco/reports/6_eco1_cells.rpt`` and ``6_eco2_cells.rpt``.
Step 1's count holds 5 antenna diodes (diode_2) that sign-off's frozen figures leave out; step 2's equals sign-off's added and moved cells.
Each step's own frozen run fails one item, as in run 23, because ``[frozen] except`` names the new flops of both steps.
In run 25 step 2 ended with five pins over the slew limit; in run 26 its third route leaves none.

The whole sign-off run gives SIGNOFF PASS with 30 checks passed, ``frozen`` among them (``runs/signoff/run26.txt``, recorded in ``runs/signoff.csv``)::

    SIGNOFF PASS gibsons_chan-eco: 30 passed; not applicable: rebuilt, levels, faults, record

============================  ==========  ==========
figure                        run 23      run 26
============================  ==========  ==========
setup, ss, func (ns)          +0.007      +0.058
hold, ff, func (ns)           +0.107      +0.107
setup, ss, shift (ns)         +9.865      +9.865
clock latency (ns)            3.862       3.862
clock skew (ns)               0.325       0.325
power (mW)                    307.0       307.0
cells added, whole revision   527         519
cells removed                 194         194
cells moved                   10          5
============================  ==========  ==========

The worst setup paths are the tracker update stage, ``u_tracker.g_memory[1].u_update.sel_res4`` to ``p0_wdata[5]`` (+0.058 ns), and ``cfg_addr[6]`` to ``u_regs.rdata_hold[3]`` (+0.066 ns).
The flow's final report gives +0.058 ns setup and +0.107 ns hold in ``func`` and +9.865 ns in ``shift``: sign-off's figures.
``make equiv-final BUILD=build/eco`` passes (34 s); the scan flush passes on all eight chains (3,781, 3,776, 3,777, 3,776, 3,781, 3,780, 260 and 39 flops); ``make views BUILD=build/eco`` passes.
``make measure`` fails at ss on the base's pin ``u_fft.u_fft256a.u_macro/clk0`` (0.160 ns, run 24), which the ECO steps leave as it is; every other clock pin, the 14 new flops among them, is at or under 0.150 ns, and tt (0.096 ns) and ff pass.

Release 1.0
-----------

Release 1.0 is commit 7870ddf.
A clean clone of that commit, with an empty build folder and an empty HOME, ran the release from the project's root in 2 hours 0 minutes (04:28 to 06:28 UTC on 2026-12-25):

.. code-block:: sh

   env -i PATH="$PATH" HOME=<empty folder> make -j2 signoff SIGNOFF_FLAGS=--release THREADS=4

``make signoff`` exited 0: both sign-off runs gave SIGNOFF PASS with the release bars, and no own check failed (no ``build/*/own_checks.failed``).
The lines below come from its log (``grep -E '^SIGNOFF|EQUIV PASS|cells added or moved|floorplan check passed'``)::

    floorplan check passed: build/base/floorplan/2_6_scan_swap.odb (start)
    floorplan check passed: build/base/scan/3_scan.odb (placed)
    EQUIV PASS: build/base/finish/final.v equals the RTL (32 s)
    cells added or moved: 288, within the limit of 300
    cells added or moved: 258, within the limit of 300
    EQUIV PASS: build/eco/finish/final.v equals the RTL (46 s)
    SIGNOFF PASS gibsons_chan-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS gibsons_chan-eco: 31 passed; not applicable: rebuilt, levels, faults

The ECO revision's layout steps and checks ran beside the base's sign-off run, so their lines come before its verdict.

With ``--release`` the record check runs as well, and passes in both runs (21 of 21 figures within 2% of ``runs/signoff.csv``), so the release rebuilt run 20's base and run 23's ECO revision.
Its figures equal theirs: base setup +0.581 ns at ss, hold +0.107 ns at ff, latency 3.858 ns, skew 0.324 ns; ECO revision setup +0.007 ns, hold +0.107 ns.
The scan flush passed on all eight chains of both revisions (base 3,777, 3,776, 3,776, 3,776, 3,776, 3,776, 260 and 39 flops; ECO revision 3,781, 3,776, 3,777, 3,776, 3,781, 3,780, 260 and 39), and ``make measure`` passed on both (worst clock pin at ss: 0.136 ns base, 0.147 ns ECO revision).
Excerpts of the two reports: ``runs/signoff/release1.0_base.txt`` and ``runs/signoff/release1.0_eco.txt``.
The release sign-off leaves one item open in ``signoff/pending`` under a key of the project's own: ``global_route_overflow`` (run 20, three attempts in ``runs/grt_attempts.rst``).
