Design history
==============

The plan and the integration notes state the design as built.
This record keeps how its sizes, floorplan, clock structure and ECO flow reached that state, by topic.
Paragraphs cite the run records of ``runs/runs.rst`` by its title, Runs, and a section. Where those or another run document hold the account in full, a paragraph gives one line that points there.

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

Clock ports and clock-pin slew
------------------------------

* B1 and B6 clk0 read 0.203 and 0.179 ns at ss in run 15, with drivers about 200 um away. Run 16 put those drivers in the feed-through fence (Runs, Runs 15 and 16: the signed-off layouts).
* Up to release 1.2 each clock port drove its first cell over 115 um (``clk_core``), 470 um (``clk_ft``) and 63 um (``clk_cfg``), 0.286, 0.892 and 0.232 ns at ss in run 27 with the SDC's buf_2. Release 1.3 put a clkbuf_4 and a clkbuf_16 at the row nearest each port. A clkbuf_16 alone read 0.231 ns (Runs, Release 1.3: the clock structure).
* The slowest SRAM clock pin moves among the four far pins from run to run: FFT256A clk0 at 0.160 ns in runs 24 and 27, TRK1 clk0 at 0.173 ns in run 33 (Runs, Run 27: the base again; Runs, Before and after).

Clock-path limit
----------------

Release 1.2 stated a limit of 0.150 ns in trials, and 231 tree pins read over it, the clock ports' nets among them. On run 27 a copy of the SDC with that limit listed 2,270 tree pins over at ss (Runs, Release 1.2 trials; Runs, Run 27: the base again).
Release 1.3 set 0.250 ns at ss. Runs 28 to 31 brought every tree pin under it: 35 pins up to 0.314 ns in run 28, larger drivers after routing in run 29, the builder's aim of 0.200 ns in run 30, and a reset port buffer in run 31 (Runs, Runs 28 to 34).

clk_core trunk
--------------

* Run 16 built the tree with the tree builder alone from a west-edge pin, 4.503 ns of insertion and 0.418 ns of skew at sign-off. Run 17 tried a trunk from the south edge on run 16's floorplan and missed setup by 0.425 ns on a path round FRM. Run 20 took the trunk on the floorplan of run 18 and passed (Clock structure of clk_core; Runs, Run 17: a clk_core trunk from the south edge; Runs, Run 20: the clock trunk, signed off).
* Run 24's trunk had pieces of at most 240 um (12 stages from the foot to a tap), and its lane gates stood together at the mean place of all lane registers on a branch of their own. The registers behind one gate saw the clock about 1.8 ns after the gate's clock pin at ss, 0.33 to 0.41 ns of it in the gate.
* Release 1.3 kept the floorplan, the H and the taps, and changed the foot, the pieces (450 um, 6 stages) and the clock gates (copies, and a net of their own at each tap). The tree-stage trials a to w chose these, and the figures of runs 24 and 33 stand side by side in Runs, Release 1.3: the clock structure (subsections Tree-stage attempts and Before and after).
* The ``make measure`` figures of runs 16 to 20 read the layout tool's extraction, those of runs 24 and later OpenRCX's (Flow timing against sign-off).

Repair margins and the global-route report
------------------------------------------

* Run 28's worst setup path ran inside lane 5 at +0.382 ns with 0.1 ns of repair margin. Run 29 kept 0.4 ns at the tree stage, and run 30 moved that margin to the repair on global routes (Runs, Runs 28 to 34).
* Run 32's ECO revision missed setup by 36 ps in the tracker update stage and 27 ps into ``u_regs.rdata_hold``. From run 33 the repair on global routes holds those paths 0.3 ns inside their bounds (Runs, Runs 28 to 34).
* The report after global route read one endpoint far below detailed routing in runs 29 to 33. From commit c70d882 it times those nets on their placement estimate (Runs, Release 1.4, Global-route report).
* The slew, antenna and ECO-stage repairs after routing came from runs 9 to 19 (Runs, the sections from Runs 9 and 10: slew margin and port buffers to Runs 18 and 19: the row-gap overflow and the floorplan that followed).

ECO steps
---------

The ECO steps took their form over runs 21 to 26 and 32 to 34 (Runs, the sections from Run 21: the ECO revision to Run 26: the ECO revision on run 24, with setup margin; Runs, Runs 28 to 34):

* run 21: new cells placed by module instance, clock pins onto leaves, tap buffers, inverter joins;
* run 22: gate joins only at leaves in step 2 after a wrong join on ``u_dispatch.dsp_overrun``, the leaf walk through bufbuf_16, and leaves chosen by their edges;
* run 23: 0.5 ps per um to the leaf's nearest sink, and new leaves after legalization moves a flop over 20 um;
* runs 25 and 26: held nets over the slew limit join the next round, and setup repair to 50 ps at ss;
* runs 33 and 34: the old driver of each changed net may be sized.

The ECO revision on run 24's base is run 26. Its step and sign-off figures stand in Runs, Run 26: the ECO revision on run 24, with setup margin, and in Runs, Release 1.1.

Cost of the functional changes
------------------------------

Three syntheses with the script of ``make synth`` took the frozen RTL (commit 90250f7) with no patch, with patch 1, and with patches 1 and 2.
Counts per unit come from ``cell_counts.rpt`` of each, and flops are counted in each netlist.

=====  ==============  ========================  ===========
patch  unit            cells                     flops added
=====  ==============  ========================  ===========
1      ``u_tracker``   1,744 to 1,803 (+59)      8
1      ``u_regs``      707 to 711 (+4)           4
2      ``u_regs``      711 to 713 (+2)           1
2      ``u_dispatch``  5,254 to 5,206 (-48)      1
=====  ==============  ========================  ===========

The two copies of ``chan_tracker_update`` differed by 36 cells within one run, so patch 2's logic in ``u_dispatch`` is not measured by these runs.
This is why the plan counts each change's cells on the routed database.

ECO 3
-----

The first form of the rule never loaded a full lane and lost 6 jobs of queue room a spell (Design review, Third revision: work-conserving dispatch, D1). ``scripts/eco_diff.py`` alone built 1,124 cells for the step, and the first splice read -7.49 ns at ss (Runs, ECO 3: work-conserving dispatch).

RTL freeze
----------

Run 11's whole sign-off run found two unpacked arrays of bank enables read differently from the netlist, and the commit before the freeze holds them in packed vectors (Runs, Run 11: the ECO stage and the first whole sign-off).

Views
-----

On run 20's base at ss the models were written with the derates on the whole design, on clock paths only, on data paths only, on every instance, and with none.
The input arcs changed with each, and the clock-to-output and clock tree arcs did not change at all.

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

The SDC read-backs give the worst slacks below (``check/sdc_func.rpt``, ``check/sdc_shift.rpt``).
Sign-off of the same runs gives +0.581 and +9.877 ns (run 24) and +0.058 and +9.865 ns (run 26), and hold +0.107 ns.

========  ======  ======  ================  ===============
revision  run     mode    setup, ss (ns)    hold, ff (ns)
========  ======  ======  ================  ===============
base      24      func    +0.541            +0.107
base      24      shift   +9.876            +0.107
ECO       26      func    +0.058            +0.107
ECO       26      shift   +9.864            +0.107
========  ======  ======  ================  ===============

Releases
--------

Releases 1.0 to 1.4 each have a section of their own in the run records, with the command, the log lines and the figures (Runs, the sections Release 1.0, Release 1.1, Release 1.2, Release 1.3 and Release 1.4).
