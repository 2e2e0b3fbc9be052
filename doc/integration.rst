Gibsons-CHAN integration notes
==============================

``gibsons_chan`` is a hard block on sky130hd with 14 SRAM macros, signed off at run 20 (commit 0b25b79, ``runs/runs.rst``).
Its ECO revision is signed off at run 23 (commit cfd3f16, section The ECO revision).
The SoC places two instances, one for each uplink feed.
Each instance has its own sample port, register port, report and output streams, scan ports and feed-through.
The ID register returns the same value in both instances, so software tells them apart by their register port.

Figures below come from the final database of run 20 unless a row names another source.
The views of that database are built by ``make views`` (see Views).
Timing through the SRAMs rests on their typical-only Liberty with a 10% derate at ss and ff, so such figures are estimates.

Outline
-------

=====================  =============================================  ===================================
item                   value                                          source
=====================  =============================================  ===================================
die                    3,426.08 x 1,713.04 um, origin at (0, 0)       ``gibsons_chan.pins.rpt``, run 20
core                   (45.08, 51.68) to (3,381.00, 1,656.48) um      ``gibsons_chan.pins.rpt``, run 20
routing inside         met1 to met4 signals, met4 and met5 grid       doc/plan.rst, Power grid
blocked in the LEF     nwell, pwell, li1 and met1 to met5 over        ``gibsons_chan.lef``
                       the whole die
=====================  =============================================  ===================================

The abstract blocks every layer that the block uses over the whole die, so the top routes no signal and no strap across an instance.
The margin between the die edge and the core holds no rows and carries the block's own wiring to its pins.
The tables below hold for the block placed as drawn (R0).
A mirror in x (MY) would swap the west and east edges, which face the sample source and the demodulators.

Pins
----

Each signal pin is one shape on the die edge: 0.30 um wide and 0.80 um deep on met3, 0.14 um wide and 0.49 um deep on met2.
The table lists each port group with the span of its pin centres along its edge, from ``gibsons_chan.pins.rpt`` of run 20.
Every port has a buffer inside the block, except ``cfg_wdata[31:16]``, which no register field reads and which connect to nothing inside the block (``gibsons_chan.v``).

============  ====  =====  =====  =====  ====================
group         dir   bits   edge   layer  span (um)
============  ====  =====  =====  =====  ====================
clk_core      in    1      south  met2   x 1,670.95
rst_core_n    in    1      west   met3   y 1,137.30
clk_cfg       in    1      west   met3   y 1,055.70
rst_cfg_n     in    1      west   met3   y 1,134.58
smp_valid     in    1      west   met3   y 1,044.82
smp_data      in    32     west   met3   y 597.38 to 1,047.54
cfg_req       in    1      west   met3   y 1,126.42
cfg_we        in    1      west   met3   y 1,138.66
cfg_addr      in    8      west   met3   y 1,057.06 to 1,108.74
cfg_wdata     in    32     west   met3   y 1,062.50 to 1,229.78
cfg_ack       out   1      west   met3   y 1,099.22
cfg_rdata     out   32     west   met3   y 1,076.10 to 1,125.06
scan_en       in    1      west   met3   y 848.98
test_mode     in    1      west   met3   y 1,208.02
scan_in       in    8      west   met3   y 470.90 to 1,232.50
scan_out      out   8      west   met3   y 787.78 to 855.78
rpt_valid     in    1      east   met3   y 1,061.14
rpt_data      in    28     east   met3   y 1,032.58 to 1,103.30
rpt_ready     out   1      east   met3   y 1,059.78
out_valid     out   1      east   met3   y 899.30
out_ready     in    1      east   met3   y 902.02
out_data      out   144    east   met3   y 687.14 to 1,089.70
clk_ft        in    1      north  met2   x 1,670.03
rst_ft_n      in    1      north  met2   x 1,670.95
ft_in         in    129    north  met2   x 1,551.35 to 1,669.11
ft_out        out   129    south  met2   x 1,551.35 to 1,669.11
============  ====  =====  =====  =====  ====================

Only ``ft_in``, ``ft_out`` and ``scan_in`` keep their bit order along the edge.
The pin table gives the position of every bit.
The register port (``cfg_*``, ``clk_cfg``, ``rst_cfg_n``) lies on the west edge between y 1,055.70 and 1,229.78 um.
``clk_core`` is the only pin on the south edge besides ``ft_out``.

Feed-through
------------

The feed-through carries a neighbour's 129-bit bus across the block on ``clk_ft`` (doc/interface.rst, Feed-through).
``ft_out`` is ``ft_in`` delayed by two ``clk_ft`` edges, and is 0 while ``rst_ft_n`` is low.

* ``ft_in`` enters on the north edge and ``ft_out`` leaves on the south edge, on met2 at a 0.92 um pitch.
* Bit 0 is westmost, at x 1,551.35 um, and bit 128 is at x 1,669.11 um.
* Each ``ft_out`` bit lies at the same x as its ``ft_in`` bit (``gibsons_chan.pins.rpt``, run 20).
* The span lies in the middle third of the die (x 1,142.03 to 2,284.05 um).
* ``clk_ft`` and ``rst_ft_n`` enter on the north edge just east of ``ft_in[128]``.
* ``clk_core`` enters on the south edge at x 1,670.95 um, on met2 one track east of ``ft_out[128]``.

The external budget is 5.0 ns each way, counted from the mean ``clk_ft`` arrival at the block's feed-through registers, as sign-off judges it (``constraints/func.sdc``, CLK_FT).
That mean arrival is 2.70 ns after the ``clk_ft`` pin at ss, 1.46 ns at tt and 0.95 ns at ff, in run 20 (Clocks).
The top's ``clk_ft`` tree must therefore reach the block's pin early by that latency, as for every port budget.
The timing models carry these arcs with the tree latency included, so top-level timing on the models checks the whole path.

Clocks
------

The three clocks are asynchronous (doc/plan.rst, Clocks, resets and modes).

========  ==========  ==================  ===================================================
clock     period      pin                 sinks
========  ==========  ==================  ===================================================
clk_core  9.615 ns    south, x 1,670.95     22,685 register and SRAM pins, 15,012 behind clock gates
clk_ft    10.0 ns     north, x 1,670.03   260 register pins
clk_cfg   40.0 ns     west, y 1,055.70    39 register pins
========  ==========  ==================  ===================================================

Each clock has its own tree inside the block, from its pin.
``clk_core`` runs from its pin through a placed trunk to eight taps and the lane clock gates (doc/plan.rst, Clock trees).
The latency that the top must allow for depends on the transition at the pin.
The timing models give it as the earliest and latest clock arrival at the block's registers, as a table over the input transition.
The next table gives the models' figures at the first and last points of that table, an input transition of 0 ns and of 0.990 to 0.999 ns (the pin's ``max_transition``), from the rising-edge ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, with no derate (``gibsons_chan_CORNER.lib`` from run 20).

=======  ========  =================  =================
corner   clock     earliest (ns)      latest (ns)
=======  ========  =================  =================
ss       clk_core  3.399 to 3.773     3.733 to 4.108
ss       clk_ft    1.681 to 2.047     1.724 to 2.091
ss       clk_cfg   2.023 to 2.314     2.073 to 2.364
tt       clk_core  1.938 to 2.134     2.135 to 2.332
tt       clk_ft    0.931 to 1.107     0.961 to 1.137
tt       clk_cfg   1.110 to 1.213     1.185 to 1.288
ff       clk_core  1.312 to 1.374     1.458 to 1.521
ff       clk_ft    0.628 to 0.664     0.649 to 0.686
ff       clk_cfg   0.735 to 0.707     0.802 to 0.774
=======  ========  =================  =================

``make measure`` reads the same trees as sign-off sees them, with a buf_2 driving each clock pin and the 5% derate (``build/base/reports/clocks_CORNER.rpt``, run 20).
Latency is given at the register and SRAM clock pins.

=======  ========  ===========  ============  ===========  =========
corner   clock     min (ns)     mean (ns)     max (ns)     skew (ns)
=======  ========  ===========  ============  ===========  =========
ss       clk_core  3.921        4.023         4.272        0.351
ss       clk_ft    2.678        2.703         2.723        0.045
ss       clk_cfg   2.396        2.433         2.448        0.052
tt       clk_core  2.223        2.275         2.430        0.207
tt       clk_ft    1.441        1.458         1.472        0.031
tt       clk_cfg   1.309        1.373         1.388        0.079
ff       clk_core  1.502        1.552         1.655        0.154
ff       clk_ft    0.937        0.949         0.960        0.023
ff       clk_cfg   0.861        0.918         0.932        0.070
=======  ========  ===========  ============  ===========  =========

Sign-off of run 20 reads a ``clk_core`` insertion delay of 3.858 ns, a skew of 0.324 ns and a port skew of 0.152 ns, with derates included (``runs/signoff/run20.txt``).
The SRAM clock pins lie within 0.249 ns of the mean register latency at ss, in run 20.

Port budgets are counted from the mean clock arrival at the block's registers, not from the clock pin (``constraints/func.sdc``, PORT BUDGETS).
The top's clock tree must deliver each clock to the pin early by the block's own latency, so that the registers on both sides of a port see the same edge.

Resets
------

Each reset is active low, asserted asynchronously and released through a two-flop synchronizer in its own domain (doc/plan.rst, Clocks, resets and modes).
In test mode the reset pins drive the flops directly.

==========  ==============  =========================================================
reset       minimum length  effect of this reset alone
==========  ==============  =========================================================
rst_core_n  160 ns          clk_core state returns to idle; tracker clear of 512 clocks follows; ``rpt_ready``, ``out_valid`` and ``cfg_ack`` stay low until the core is ready
rst_cfg_n   160 ns          the clk_cfg front end returns to idle; core registers keep their values
rst_ft_n    40 ns           the feed-through registers clear and ``ft_out`` is 0
==========  ==============  =========================================================

The minimum lengths come from doc/plan.rst (Clocks, resets and modes).
Each reset pin must reach its synchronizers within 4.8 ns in functional use and 20 ns in ``shift`` (``constraints/func.sdc``, RESETS).
doc/interface.rst (Register port) gives the outcome of a reset during a register access.

Supplies
--------

The only supply pins are the met5 strap ends on the west and east edges, each 2 um long and 6 um wide (doc/plan.rst, Power grid).

======  ========  ===========  ============================
net     per edge  pitch        y of the strap centres (um)
======  ========  ===========  ============================
VDD     26        60 um        111.68 to 1,611.68
VSS     27        60 um        81.68 to 1,641.68
======  ========  ===========  ============================

Both ends of every strap must be joined, since the block's IR drop was judged with all 106 ends fed.
The top's met5 straps stop at the block's edges, because the abstract blocks met5 over the die.

The static IR drop limit is 3% per rail (``signoff/gibsons_chan.limits.toml``, ``ir_drop_pct``).
The block drops 0.74% (13.4 mV of 1.80 V) from its strap ends, at sign-off of run 20 (``runs/signoff/run20.txt``).
Drops of the two levels add, so the top's grid may drop at most 2.25% (40.5 mV, rounded down) per rail to the strap ends of each instance.
Sign-off of run 20 gives 306.7 mW on the workload at tt, 109.4 mW of it in the macros, which is about 170 mA per rail for each instance.
The macro power rests on the SRAMs' typical view and is an estimate.

Scan and test ports
-------------------

The block has full scan with 8 chains (doc/interface.rst, Scan).
In ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and every clock runs at 25 MHz.

=======  ========  ===============  ========================================
chain    clock     flops per chain  pins
=======  ========  ===============  ========================================
0        clk_core  3,777            ``scan_in[0]``, ``scan_out[0]``
1 to 5   clk_core  3,776            ``scan_in[5:1]``, ``scan_out[5:1]``
6        clk_ft    260              ``scan_in[6]``, ``scan_out[6]``
7        clk_cfg   39               ``scan_in[7]``, ``scan_out[7]``
=======  ========  ===============  ========================================

Chain lengths come from ``build/base/reports/scan_chains.rpt`` of run 20.
``make scan-flush`` shifts a pattern through every chain of run 20's final netlist and passes.
No chain crosses a clock domain, so the chains hold no lockup latch.
Each ``scan_in`` and ``scan_out`` pin takes 40% of its chain's clock period as external delay (doc/interface.rst, Scan).
In functional use ``scan_en``, ``test_mode`` and ``scan_in`` must be held at 0.
The top can chain the two instances' chains of one clock or bring out all 16 chains.

Registers
---------

doc/interface.rst (Registers) gives the register map, the handshake of the register port and the outcome of requests that meet.

Views
-----

``make views`` builds the hand-off views from the final database of a revision into ``$(BUILD)/views``, with ``BUILD=build/base`` (the default) or ``BUILD=build/eco``.
It needs ``$(BUILD)/finish/final.odb``, ``final.gds``, ``final.v`` and ``final.ss.spef``, ``final.tt.spef`` and ``final.ff.spef``, and fails on a missing file, a tool error or a failed check.
``flow/views.mk`` holds the rules and ``flow/views_*.tcl`` the scripts.

==========================  ==============  ==================================================================
file                        corner or mode  content
==========================  ==============  ==================================================================
gibsons_chan.gds            all             the final layout, with pin shapes copied to datatype 20
gibsons_chan.lef            all             abstract with pins, antenna data and obstructions per layer
gibsons_chan.pins.rpt       all             die, core and every pin shape with its layer, edge and position
gibsons_chan.v              all             the final netlist with scan, without fill, decap and tap cells
gibsons_chan.CORNER.spef    ss, tt, ff      extracted parasitics (max, nominal and min rules)
gibsons_chan_CORNER.lib     ss, tt, ff      timing model of mode ``func``, cell ``gibsons_chan``
gibsons_chan.MODE.sdc       func, shift     the mode's constraints, expanded, with no source of another file
MANIFEST.txt                                each file with its corner or mode, size, hash and command
check/                                      the model and SDC checks
==========================  ==============  ==================================================================

Each timing model is written in a session with that corner alone, since a session with several corners gives the fast model the slow clock-to-output.
It is written from the final database and the corner's SPEF with propagated clocks, from a copy of ``constraints/func.sdc`` without its ``set_driving_cell`` line, since a driving cell would count into every arc.
Each model is read back in OpenSTA and timed against the flat block at its corner for 11 ports: an input setup and hold check from ``smp_data[0]``, ``smp_valid``, ``rpt_data[0]``, ``out_ready``, ``ft_in[0]`` and ``cfg_wdata[0]``, and clock-to-output to ``out_data[0]``, ``out_valid``, ``rpt_ready``, ``ft_out[0]`` and ``cfg_ack`` (``check/model_CORNER.rpt``).
The three model checks and the two SDC read-backs of run 20 pass (``build/base/views/check/``).
The check fails where the model's slack lies outside the flat slacks with and without derates by more than 5 ps.

In the checks of run 20, setup and hold checks at the inputs equal the flat block's with derates, at every corner; at ss the model's clock-to-output slack lies 0.17 to 0.24 ns over the flat block's (``ft_out[0]``, ``cfg_ack``).
Clock-to-output arcs leave out the derates, so the model's slack at an output is larger than the flat block's by the derate on the clock and data paths to the output.
Top-level timing on the models must allow that margin on the block's output paths, for hold at ff as well as for setup at ss.
The models leave out path exceptions that end at a clock or a pin (``set_max_delay -to``), so ``cfg_*`` inputs appear as plain clk_core arcs.
At the top those inputs must get the block's own bound, 25.615 ns from the pin to clk_core, since the host holds them stable until ``cfg_ack``.
The models are of mode ``func`` only; ``shift`` is timed on the netlist, the SPEF and ``gibsons_chan.shift.sdc``.
The models must be timed with propagated clocks.
With ideal clocks, OpenSTA leaves the block's clock latency out of every arc, and the ss model then misses the flat block by about the clock latency, which the check above fails.
None of the 11 checked arcs passes through an SRAM.
Three groups of inputs have no arcs in the models: ``scan_en`` and ``test_mode``, which ``func`` holds at 0, and ``cfg_wdata[31:16]``, which no register field reads.

Each mode's SDC is written from a session that read ``constraints/MODE.sdc`` on the final database with both corners, so helper procedures and sourced files are resolved into ports, pins and clocks.
Port delays keep their reference pin, the register nearest the mean clock arrival.
Each file is read back in a new session on ``gibsons_chan.v`` with the ss and ff SPEF, and the check fails on any message while reading, an unmatched object among them, or a worst or total slack that differs from the mode's own SDC by more than 1 ps (``check/sdc_MODE.rpt``).
Sign-off of run 20 gives setup +0.581 ns at ss and hold +0.107 ns at ff in ``func``, and setup +9.874 ns and hold +0.107 ns in ``shift`` (``runs/signoff/run20.txt``).
The views' SDC keeps the ``set_driving_cell`` of ``constraints/func.sdc``, as the block was signed off with it.

The ECO revision
----------------

The ECO revision adds the hysteresis margin and the overrun flag to the base of run 20 (commit cfd3f16, sign-off run 23).
The two ECO steps add 527 cells, remove 194 and move 10 (sign-off of run 23, frozen check).
Macros, pins, outline, clock trees and power grid are those of run 20, and the frozen check of run 23's sign-off passes (``runs/signoff/run23.txt``).
Every table above holds for it except where a figure comes from timing or power.
Its views come from ``make views BUILD=build/eco`` on its own final database, with the same scripts.

* Registers 0x10 (HYST) and 0x11 (OVRN), reserved and read as 0 in the base, hold the step margin and the sticky overrun flag; doc/interface.rst (Registers) gives their fields and reset values.
* The ID register's revision field reads 0x02 in the ECO revision and 0x01 in the base (doc/interface.rst, Registers).
* The tracker's update moves a window only when the offset passes half a bin plus the margin.
* New flops join existing clock leaves and scan chains, so chain lengths grow by those flops.
  Sign-off counts 22,970 registers in run 23 and 22,956 in run 20.
* Timing models, SDC, latencies and the IR drop figure must be taken from the ECO revision's own views and sign-off run.

=====================================  ============  ============
figure (sign-off)                      run 20        run 23
=====================================  ============  ============
``clk_core`` insertion delay (ns)      3.858         3.862
clock skew (ns)                        0.324         0.325
port skew (ns)                         0.152         0.150
setup, ``func``, ss (ns)               +0.581        +0.007
hold, ``func``, ff (ns)                +0.107        +0.107
IR drop (%)                            0.74          0.74
IR drop (mV)                           13.4          13.4
power at tt (mW)                       306.7         307.0
=====================================  ============  ============

Figures come from ``runs/signoff/run20.txt`` and ``runs/signoff/run23.txt``.
The ECO revision's setup slack at ss is +0.007 ns, against +0.581 ns in run 20.
