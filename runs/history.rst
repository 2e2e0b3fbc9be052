Design history
==============

Gibsons-CHAN reached its sizes, floorplan, clock structure and ECO flow over runs 1 to 40.
This record keeps that path by topic, and the Specification and the Integration notes state the design as built.

Lane count
----------

The first synthesis, at N_LANES = 6 and before the transform's delay lines were gated, gave 96,490 cells and 23,222 registers (run 1).
One lane was about 6,300 cells, so N_LANES = 5 came nearest 90,000 at first.
Gating the delay lines removed about 4,000 enable muxes and their buffers, and N_LANES returned to 6 (Runs, Run 1: first placement; Runs, Run 3 and run 4: lane count and the tracker reserve).

Units of run 1's synthesis:

===========  ======  ============
unit         cells   area (um2)
===========  ======  ============
u_fft        41,888  422,418
g_lane (6)   38,009  492,571
u_dispatch   6,432   84,695
u_out        4,537   46,262
u_tracker    1,816   24,166
u_xbar       1,263   13,727
u_banks      825     23,898
u_regs       749     8,761
u_ft         258     6,456
u_framer     231     6,132
u_cfg        74      1,249
other        408     2,959
===========  ======  ============

Floorplan
---------

* The first floorplan had TRK0 and TRK1 side by side in the band and FRM in row S. The lanes' 864 result bits crossed two strips of about 200 um beside the tracker memories, and global route failed (run 5) and overflowed by 12,554 tracks in a probe. Runs 6 to 8 moved the tracker memories into the rows (Runs, Run 5: global route fails beside the tracker memories; Runs, Runs 6 to 8: the tracker memories move into the rows).
* Up to run 16, row N held FFT256A and FFT256B, row S five banks, and the ``cfg_`` pins faced the strip below FRM. That strip and the gaps of row S held most of 5,427 tracks of overflow. Three attempts, the swap of FFT256B and B3 among them, took it to 2,648 tracks in run 20 (Global-route overflow: three attempts; Runs, Runs 18 and 19: the row-gap overflow and the floorplan that followed).
* Release 1.2 ran 20 trials, most of them floorplans that give the far SRAM clock pins near rows, and took none (Runs, Release 1.2 trials). Run 24 tried four changes to FFT256A's clock net and FFT256A turned by 180 degrees (Runs, Run 24: the base with sign-off's extraction).
* In those trials, rows between the far macros and the core edge took global route over capacity beside B3, B2 or B7 (T2 to T6, T10, T11, T13, T14). Turning FFT256A by 180 degrees (T12) or mirroring FFT256B in x (T15) moved the slew miss to TRK0, TRK1 or FFT256B clk0, at 0.153 to 0.257 ns at ss (T12, T15 to T17, T20).
* Where a clkbuf_16 drove a far SRAM clock pin (T12 to T19), the tree builder ended its net with an inverter pair at the driver's end, whose last net did not keep the met3-met4 rule, and the pins read worse than with run 24's clkinv_8 into clkinv_16 (Runs, Release 1.2 trials).

Clock ports and clock-pin slew
------------------------------

* B1 and B6 clk0 read 0.203 and 0.179 ns at ss in run 15, with drivers about 200 um away. Run 16 put those drivers in the feed-through fence (Runs, Runs 15 and 16: the signed-off layouts).
* Up to release 1.2 each clock port drove its first cell over 115 um (``clk_core``), 470 um (``clk_ft``) and 63 um (``clk_cfg``), 0.286, 0.892 and 0.232 ns at ss in run 27 with the SDC's buf_2. Release 1.3 put a clkbuf_4 and a clkbuf_16 at the row nearest each port. A clkbuf_16 alone (0.007 pF input) read 0.231 ns (Runs, Release 1.3: the clock structure).
* Against a 0.150 ns edge at the pin, the locked buf_2 at each clock port adds 0.36 ns of insertion delay at the foot (trial w against trial o, on one placement), and the clkbuf_4 about 0.1 ns more (runs 28 to 33; Runs, Tree-stage attempts).
* The slowest SRAM clock pin moves among the four far pins from run to run: FFT256A clk0 at 0.160 ns in runs 24 and 27, TRK1 clk0 at 0.173 ns in run 33 (Runs, Run 27: the base again; Runs, Before and after).

Clock-path limit
----------------

Release 1.2 stated a limit of 0.150 ns in trials, and 231 tree pins read over it, the clock ports' nets among them. On run 27 a copy of the SDC with that limit listed 2,270 tree pins over at ss (Runs, Release 1.2 trials; Runs, Run 27: the base again).
Release 1.3 set 0.250 ns at ss. Runs 28 to 31 brought every tree pin under it: 35 pins up to 0.314 ns in run 28, larger drivers after routing in run 29, the builder's aim of 0.200 ns in run 30, and a reset port buffer in run 31 (Runs, Runs 28 to 34).

clk_core trunk
--------------

* Run 16 built the tree with the tree builder alone from a west-edge pin, 4.503 ns of insertion and 0.418 ns of skew at sign-off. Run 17 tried a trunk from the south edge on run 16's floorplan and missed setup by 0.425 ns on a path round FRM. Run 20 took the trunk on the floorplan of run 18 and passed (Clock structure of clk_core; Runs, Run 17: a clk_core trunk from the south edge; Runs, Run 20: the clock trunk, signed off).
* Run 24's trunk had pieces of at most 240 um (12 stages from the foot to a tap), and its lane gates stood together at the mean place of all lane registers on a branch of their own. The registers behind one gate saw the clock about 1.8 ns after the gate's clock pin at ss, 0.33 to 0.41 ns of it in the gate.
* Release 1.3 kept the floorplan, the H and the taps, and changed the foot, the pieces (450 um, 6 stages) and the clock gates (copies, and a separate net at each tap). The tree-stage trials a to w chose these, and the figures of runs 24 and 33 stand side by side in Runs, Release 1.3: the clock structure (subsections Tree-stage attempts and Before and after).
* Pieces of at most 240 um need 12 stages and took the taps to 2.33 ns at ss, against 1.45 ns with pieces of at most 450 um (Runs, Tree-stage attempts).
* Given the tap nets as ``-clk_nets``, the tree builder built a tree on each and balanced none against another, and the lane registers arrived 2.2 ns after the ungated ones. So it runs without the list (Clock structure of clk_core, Tree builder settings).
* Trials a to w ran on the placement of a synthesis with a 0.150 ns input edge at the clock ports, which the locked port driver then ruled out, so their figures compare among themselves only. Trials zb and zc, on the same placement, chose the builder's 0.200 ns aim for its nets (Runs, Tree-stage attempts).
* Run 24's tree, with 12 clock gates and no copies, took 52.7 mW of clock power on the workload, and run 33's, with 65 gates and copies, 56.4 mW. The clock power aim of the Specification is run 24's figure (Runs, Before and after).
* The ``make measure`` figures of runs 16 to 20 read the layout tool's extraction, those of runs 24 and later OpenRCX's (Flow timing against sign-off).

Repair margins and the global-route report
------------------------------------------

* Run 28's worst setup path ran inside lane 5 at +0.382 ns with 0.1 ns of repair margin. Run 29 kept 0.4 ns at the tree stage, and run 30 moved that margin to the repair on global routes (Runs, Runs 28 to 34).
* Run 32's ECO revision missed setup by 36 ps in the tracker update stage and 27 ps into ``u_regs.rdata_hold``. From run 33 the repair on global routes holds those paths 0.3 ns inside their bounds (Runs, Runs 28 to 34).
* The report after global route read one endpoint far below detailed routing in runs 29 to 33. From commit c70d882 it times those nets on their placement estimate (Runs, Global-route report).
* The slew, antenna and ECO-stage repairs after routing came from runs 9 to 19 (Runs, the sections from Runs 9 and 10: slew margin and port buffers to Runs 18 and 19: the row-gap overflow and the floorplan that followed).

ECO steps
---------

The ECO steps took their form over runs 21 to 26 and 32 to 34 (Runs, the sections from Run 21: the ECO revision to Run 26: the ECO revision on run 24, with setup margin; Runs, Runs 28 to 34):

* run 21: new cells placed by module instance, clock pins onto leaves, tap buffers, inverter joins. A gate join gave ``u_dispatch.dsp_overrun`` a next state that sign-off's equiv check found different, and four margin copies on the far end of one leaf took its sinks to 206 ps at tt.
* run 22: gate joins only at leaves in step 2, the leaf walk through bufbuf_16, and leaves chosen by their edges. A flop moved 114.6 um from its leaf in legalization.
* run 23: 0.5 ps per um to the leaf's nearest sink, after a leaf 73 um away reached 156 ps at ss, and new leaves after legalization moves a flop over 20 um.
* runs 25 and 26: held nets over the slew limit join the next round, after step 2 of run 25 left five pins at 1.002 ns on two held nets, and setup repair to 50 ps at ss.
* runs 33 and 34: with each old cell held, an old fa_1 of the tracker update stage left both steps of run 33's ECO revision about 0.10 ns short at ss, so in run 34 the old driver of each changed net may be sized.

The ECO revision on run 24's base is run 26. Its step and sign-off figures stand in Runs, Run 26: the ECO revision on run 24, with setup margin, and in Runs, Release 1.1.
Run 26 holds the only frozen runs per step on record. Step 1's count holds 5 antenna diodes that sign-off's frozen figures leave out, and step 2's equals sign-off's added and moved cells.
On run 26's base the chains hold 3,781, 3,776, 3,777, 3,776, 3,781, 3,780, 260 and 39 flops.

Cost of the functional changes
------------------------------

Three syntheses with the script of ``make synth`` took the frozen RTL (Specification, RTL freeze) with no patch, with patch 1, and with patches 1 and 2.
Counts per unit come from ``cell_counts.rpt`` of each, and flops are counted in each netlist.

=====  ==============  ========================  ===========
patch  unit            cells                     flops added
=====  ==============  ========================  ===========
1      ``u_tracker``   1,744 to 1,803 (+59)      8
1      ``u_regs``      707 to 711 (+4)           4
2      ``u_regs``      711 to 713 (+2)           1
2      ``u_dispatch``  5,254 to 5,206 (-48)      1
=====  ==============  ========================  ===========

The two copies of ``chan_tracker_update`` differed by 36 cells within one of these netlists, so patch 2's logic in ``u_dispatch`` is not measured by these syntheses.
This is why the Specification counts each change's cells on the routed database.

ECO 3
-----

The first form of the rule never loaded a full lane and lost 6 jobs of queue room a spell (Design review, Third revision: work-conserving dispatch, D1). ``scripts/eco_diff.py`` alone built 1,124 cells for the step, and the first splice read -7.49 ns at ss (Runs, ECO 3: work-conserving dispatch).

RTL freeze
----------

Run 11's whole sign-off run found two unpacked arrays of bank enables read differently from the netlist. Commit 71462a9, the last change to ``rtl/`` before the freeze, holds them in packed vectors, and commit 90250f7 declares the freeze (Runs, Run 11: the ECO stage and the first whole sign-off).

Runs 33 to 35 held four function defects in all three revisions (Runs, Output order, register port and dispatch sizing).
``chan_out`` granted the lanes round robin, so after an output stall a burst's beats left out of block order; commit b593e57 takes results in the order of their jobs' starts.
``chan_regs`` took ``cfg_req`` straight from the port, so a TRK_ENTRY read dropped before its acknowledge could pulse the acknowledge into ``clk_cfg`` after the drop, and ``cfg_ack`` could rise at the first or second ``clk_cfg`` edge after ``rst_core_n`` fell with read data that the reset's arrival had reloaded; commit 4c43354 moves the request into ``chan_cfg`` with a full handshake and the core reset on ``clk_cfg``, and commit 38272e9 clears ``cfg_ack`` at once on either reset.
The sizing L = 47 and Q = 52 came from sampled sets, and the worst placement of 768 open ids in the sweep order needs L = 272 and Q = 385, which runs 36 and 37 built over the locked outline; commit d47167e takes the sizing back.

Views
-----

On run 20's base at ss the models were written with the derates on the whole design, on clock paths only, on data paths only, on every instance, and with none.
The input arcs changed with each, and the clock-to-output and clock tree arcs did not change at all.
At ss the derates that the views then write move the early clock-to-output entries by -0.56 to -0.15 ns and the late ones by +0.15 to +0.56 ns, the earliest clock tree latency by -0.19 to -0.08 ns and the latest by +0.09 to +0.23 ns, in runs 24 and 26 (``check/model_ss_derates.rpt``).

The model checks of runs 24 and 26 pass at ss, tt and ff, with 26 port groups, 44 setup and hold checks of their worst bits and 12 clock tree latencies each.
The worst bits differ by at most 0.002 ns, all 1,062 bits by at most 0.004 ns, and the clock tree latencies agree to the picosecond (``check/model_CORNER.rpt``).

The base's views of run 24 come from ``make views BUILD=build/base`` with the views scripts uncommitted on top of commit 45d5f76 (``build/base/views/MANIFEST.txt``).
Commit 8c3ef77 changes no views script.
The ECO revision's views of run 26 come from ``make views BUILD=build/eco`` with the views scripts uncommitted on top of commit 8c3ef77 (``build/eco/views/MANIFEST.txt``), and commit 9e5f9df holds those scripts.
``make views-bad`` was not run on the views of run 26.

========  ======  ======  ====================================  ==================================
revision  run     corner  largest difference, worst bits (ns)   largest difference, all 1,062 (ns)
========  ======  ======  ====================================  ==================================
base      24      ss      0.002                                 0.004
base      24      tt      0.002                                 0.002
base      24      ff      0.001                                 0.002
ECO       26      ss      0.002                                 0.004
ECO       26      tt      0.002                                 0.002
ECO       26      ff      0.001                                 0.002
========  ======  ======  ====================================  ==================================

The SDC read-backs of runs 24 and 26 pass with no message while reading and no negative slack in either mode, and give the worst slacks below (``check/sdc_func.rpt``, ``check/sdc_shift.rpt``).
Sign-off of the same runs gives +0.581 and +9.877 ns (run 24) and +0.058 and +9.865 ns (run 26), and hold +0.107 ns.

========  ======  ======  ================  ===============
revision  run     mode    setup, ss (ns)    hold, ff (ns)
========  ======  ======  ================  ===============
base      24      func    +0.541            +0.107
base      24      shift   +9.876            +0.107
ECO       26      func    +0.058            +0.107
ECO       26      shift   +9.864            +0.107
========  ======  ======  ================  ===============

Mutants
-------

Run 16's mutant check (``runs/signoff/run16.txt``) left six mutants alive, and the mutant at ``chan_out.sv:95`` was caught in run 16.
Each stands as a patch in ``tests/cases/mutants/`` with a kill or a proof (Verification, Mutants).

Equivalence of the gate copies
------------------------------

Without reading each clock gate copy as its gate, the equivalence checker found no partner for the copies' registers and ended without an answer after 900 s on runs 32 and 33, with ``cloned_gates: allow`` and ``clock_gates: as_enables`` as well.
``tools/equiv_gate_copies.py`` followed (Verification, Equivalence proofs).

Releases
--------

Releases 1.0 to 1.4 each have a separate section in the run records, with the command, the log lines and the figures (Runs, the sections Release 1.0, Release 1.1, Release 1.2, Release 1.3 and Release 1.4).
