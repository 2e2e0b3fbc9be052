Gibsons-CHAN integration notes
==============================

``gibsons_chan`` is a hard block on sky130hd with 14 SRAM macros.
It comes in three revisions: the base (run 33, commit 1d0337a), the ECO revision (run 34, commit f8019c9) and the third revision (run 35, commit 76d5f3d).
Each gives SIGNOFF PASS in its whole sign-off run (``runs/signoff/run33.txt``, ``run34.txt``, ``run35.txt``).
The SoC places two instances, one for each uplink feed.
Each instance has its own sample port, register port, report and output streams, scan ports and feed-through.
The ID register returns the same value in both instances, so software tells them apart by their register port.

Timing through the SRAMs rests on their typical-only Liberty with a 10% derate at ss and ff, so such figures are estimates.

Outline
-------

=====================  =============================================  ===================================
item                   value                                          source
=====================  =============================================  ===================================
die                    3,426.08 x 1,713.04 um, origin at (0, 0)       ``gibsons_chan.pins.rpt``, run 33
core                   (45.08, 51.68) to (3,381.00, 1,656.48) um      ``gibsons_chan.pins.rpt``, run 33
routing inside         met1 to met4 signals, met4 and met5 grid       Specification, Power grid
blocked in the LEF     nwell, pwell, li1 and met1 to met5 over        ``gibsons_chan.lef``
                       the whole die
=====================  =============================================  ===================================

The abstract blocks each layer that the block uses over the whole die, so the top routes no signal and no strap across an instance.
The margin between the die edge and the core holds no rows and carries the block's wiring to its pins.
The tables below hold for the block placed as drawn (R0).
A mirror in x (MY) would swap the west and east edges, which face the sample source and the demodulators.

Pins
----

Each signal pin is one shape on the die edge: 0.30 um wide and 0.80 um deep on met3, 0.14 um wide and 0.49 um deep on met2.
The table lists each port group with the span of its pin centers along its edge, from ``gibsons_chan.pins.rpt`` of run 33 (``build/base/views/``).
Each port has a buffer inside the block, except ``cfg_wdata[31:16]``, which no register field reads and which connect to nothing inside the block (``gibsons_chan.v``).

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
``gibsons_chan.pins.rpt`` gives the position of each bit.
The register port (``cfg_*``, ``clk_cfg``, ``rst_cfg_n``) lies on the west edge between y 1,055.70 and 1,229.78 um.
``clk_core`` is the only pin on the south edge besides ``ft_out``.

Feed-through
------------

The feed-through carries a neighbor's 129-bit bus across the block on ``clk_ft``, with the timing of Interface, Feed-through.

``ft_in`` and ``ft_out`` lie on met2 at a 0.92 um pitch, bit 0 westmost, each ``ft_out`` bit at the same x as its ``ft_in`` bit (Pins), and the span lies in the middle third of the die (x 1,142.03 to 2,284.05 um).

The external budget is 5.0 ns each way, counted from the mean ``clk_ft`` arrival at the block's feed-through registers, as sign-off judges it (``constraints/func.sdc``, CLK_FT).
That mean arrival, with the 5% derate, is 2.040 ns after the ``clk_ft`` pin at ss, 1.159 ns at tt and 0.781 ns at ff, in run 33 (``make measure``, see Clocks).
The top's ``clk_ft`` tree must reach the block's pin early by that latency (Clocks).
The timing models carry these arcs with the tree latency included, so top-level timing on the models checks the whole path.

Clocks
------

The three clocks are asynchronous (Specification, Clocks, resets and modes).

========  ==========  ==================  ===================================================
clock     period      pin                 sinks
========  ==========  ==================  ===================================================
clk_core  9.615 ns    south, x 1,670.95     22,685 register and SRAM pins, 15,012 behind clock gates
clk_ft    10.0 ns     north, x 1,670.03   260 register pins
clk_cfg   40.0 ns     west, y 1,055.70    39 register pins
========  ==========  ==================  ===================================================

Each clock has a separate tree inside the block, from a clkbuf_4 at the row nearest its pin (Specification, Clock ports), and ``clk_core`` runs through a placed trunk to eight taps (Specification, Clock trees).

The block is timed with a buf_2 driving each clock pin, as all inputs are (``constraints/func.sdc``; the locked port limits name that driver).
The top must drive each clock pin no slower than that: at most 0.20 ns of transition at the pin at ss, 0.12 ns at tt and 0.09 ns at ff, in both modes.
Each clock pin's load is the wire to the clkbuf_4 and its input (0.002 pF), as the timing models give it:

========  ==============  ==============  ==============  ==================================
clock     ss (pF)         tt (pF)         ff (pF)         slew at the clkbuf_4, ss / tt / ff
========  ==============  ==============  ==============  ==================================
clk_core  0.0133          0.0125          0.0113          0.191 / 0.115 / 0.082 ns
clk_ft    0.0146          0.0139          0.0127          0.201 / 0.122 / 0.087 ns
clk_cfg   0.0147          0.0135          0.0120          0.201 / 0.120 / 0.085 ns
========  ==============  ==============  ==============  ==================================

The loads come from run 33's timing models (``gibsons_chan_CORNER.lib``), the slews from OpenSTA on run 33's final SPEF with the SDC's buf_2.
The hand-off SDC states ``set_max_transition -clock_path 0.250`` on each clock.
The hand-off Liberty states the edge above as each clock pin's ``max_transition`` at its corner (``VIEW_CLOCK_TRANSITION`` in ``flow/views.mk``), and the model check fails where it differs (Design review, Clock structure, C2).

The timing models give the clock latency that the top must allow for as the earliest and latest arrival at the block's registers over the input transition at the pin.
The next table gives run 33's models at an input transition of 0 ns and of about 1.0 ns (rising-edge ``min_clock_tree_path`` and ``max_clock_tree_path``), derates included (Timing models).

=======  ========  =================  =================
corner   clock     earliest (ns)      latest (ns)
=======  ========  =================  =================
ss       clk_core  3.244 to 3.620     3.820 to 4.234
ss       clk_ft    1.605 to 1.981     1.813 to 2.228
ss       clk_cfg   2.002 to 2.376     2.260 to 2.674
tt       clk_core  1.823 to 2.030     2.163 to 2.392
tt       clk_ft    0.915 to 1.122     1.032 to 1.262
tt       clk_cfg   1.132 to 1.338     1.299 to 1.527
ff       clk_core  1.233 to 1.310     1.463 to 1.548
ff       clk_ft    0.620 to 0.697     0.699 to 0.785
ff       clk_cfg   0.755 to 0.831     0.876 to 0.960
=======  ========  =================  =================

``make measure`` reads the trees on OpenRCX's extraction, with a buf_2 driving each clock pin and the 5% derate, at the register and SRAM clock pins (``build/base/reports/clocks_CORNER.rpt``, run 33).

=======  ========  ===========  ============  ===========  =========
corner   clock     min (ns)     mean (ns)     max (ns)     skew (ns)
=======  ========  ===========  ============  ===========  =========
ss       clk_core  3.824        3.913         4.057        0.234
ss       clk_ft    2.024        2.040         2.063        0.038
ss       clk_cfg   2.463        2.494         2.511        0.048
tt       clk_core  2.146        2.207         2.293        0.148
tt       clk_ft    1.149        1.159         1.170        0.021
tt       clk_cfg   1.387        1.426         1.435        0.048
ff       clk_core  1.448        1.494         1.547        0.100
ff       clk_ft    0.774        0.781         0.789        0.014
ff       clk_cfg   0.921        0.957         0.962        0.041
=======  ========  ===========  ============  ===========  =========

Sign-off's insertion delay, skew and port skew of each revision, with derates included, stand in The ECO revision.
The SRAM clock pins lie within 0.144 ns of the mean register latency at ss, in run 33 (``build/base/reports/clocks_ss.rpt``).

``make measure`` holds the register and SRAM clock pins to the clock-pin slew aim of Specification, Clock trees.
At ss two SRAM clock pins read over that aim, ``u_tracker.u_trk1.u_macro/clk0`` 0.173 ns and ``u_fft.u_fft256b.u_macro/clk0`` 0.155 ns, against 0.106 and 0.095 ns at tt (``runs/sram_clock_slews_run33.txt``; ``signoff/pending``, ``clock_pin_slew``).
Sign-off's clock-pin limit of 150 ps at tt counts the register clock pins only, and passes (The ECO revision gives each revision's worst pin).

Port budgets are counted from the mean clock arrival at the block's registers, not from the clock pin (``constraints/func.sdc``, PORT BUDGETS), so the top's clock tree must deliver each clock to the pin early by the block's latency.

Resets
------

Each reset is active low. Specification, Clocks, resets and modes, gives its synchronizer, minimum length and effect, and the reset pins in test mode.
Each reset pin must reach its synchronizers within 4.8 ns in functional use and 20 ns in ``shift`` (``constraints/func.sdc``, RESETS).
Interface, Register port, gives the outcome of a reset during a register access.

Supplies
--------

The only supply pins are the met5 strap ends on the west and east edges, each 2 um long and 6 um wide (Specification, Power grid).

======  ========  ===========  ============================
net     per edge  pitch        y of the strap centers (um)
======  ========  ===========  ============================
VDD     26        60 um        111.68 to 1,611.68
VSS     27        60 um        81.68 to 1,641.68
======  ========  ===========  ============================

Both ends of each strap must be joined, since the block's IR drop is judged with all 106 ends fed.
The top's met5 straps stop at the block's edges, because the abstract blocks met5 over the die.

The static IR drop limit is 3% per rail (``signoff/gibsons_chan.limits.toml``, ``ir_drop_pct``).
The block drops 0.76% (13.6 mV of 1.80 V) from its strap ends at sign-off of run 33, and 0.76% (13.7 mV) in runs 34 and 35.
Drops of the two levels add, so the top's grid may drop at most 40.3 mV (2.24%) per rail to the strap ends of each instance: 54.0 mV less 13.7 mV, rounded down.
Sign-off of run 33 gives 310.9 mW on the workload at tt, 109.3 mW of it in the macros and 56.4 mW in the clock network, which is about 173 mA per rail for each instance (``runs/signoff/run33.txt``).
The macro power rests on the SRAMs' typical view and is an estimate.

Scan and test ports
-------------------

The block has full scan with 8 chains. Interface, Scan, gives shift mode and the scan pins' use and external delays.

=======  ========  ===============  ========================================
chain    clock     flops per chain  pins
=======  ========  ===============  ========================================
0        clk_core  3,777            ``scan_in[0]``, ``scan_out[0]``
1 to 5   clk_core  3,776            ``scan_in[5:1]``, ``scan_out[5:1]``
6        clk_ft    260              ``scan_in[6]``, ``scan_out[6]``
7        clk_cfg   39               ``scan_in[7]``, ``scan_out[7]``
=======  ========  ===============  ========================================

Chain lengths come from ``build/base/reports/scan_chains.rpt`` of run 33.
``make scan-flush`` shifts a pattern through each chain of the final netlist (Verification, Own checks).
No chain crosses a clock domain, so the chains hold no lockup latch.
The top can chain the two instances' chains of one clock or bring out all 16 chains.

Registers
---------

Interface, Registers, gives the register map, the handshake of the register port and the outcome of requests that meet.

Views
-----

``make views`` builds the hand-off views from the final database of a revision into ``$(BUILD)/views``, with ``BUILD=build/base`` (the default), ``BUILD=build/eco``, or ``BUILD=build/eco3 ECO_BUILD=build/eco3 ECO_REVISION=3``.
It needs ``$(BUILD)/finish/final.odb``, ``final.gds``, ``final.v`` and ``final.ss.spef``, ``final.tt.spef`` and ``final.ff.spef``, and fails on a missing file, a tool error or a failed check.
``flow/views.mk`` holds the rules, ``flow/views_*.tcl`` the scripts and ``scripts/views_*.py`` the steps that write or edit files.
The functional constraints of a revision are ``constraints/func.sdc`` for the base and ``constraints/eco_func.sdc`` for the ECO and third revisions.

===============================  ==============  ==================================================================
file                             corner or mode  content
===============================  ==============  ==================================================================
gibsons_chan.gds                 all             the final layout, with pin shapes copied to datatype 20
gibsons_chan.lef                 all             abstract with pins, antenna data and obstructions per layer
gibsons_chan.pins.rpt            all             die, core and every pin shape with its layer, edge and position
gibsons_chan.v                   all             the final netlist with scan, without fill, decap and tap cells
gibsons_chan.CORNER.spef         ss, tt, ff      extracted parasitics (max, nominal and min rules)
gibsons_chan_CORNER.lib          ss, tt, ff      timing model of mode ``func``, cell ``gibsons_chan``
gibsons_chan.MODE.sdc            func, shift     the mode's constraints, expanded, with no source of another file
gibsons_chan.top_exceptions.sdc  func            the block's path exceptions at its ports, for a top on the models
MANIFEST.txt                                     each file with its corner or mode, size, hash and command
check/                                           the model, exception and SDC checks
===============================  ==============  ==================================================================

Timing models
~~~~~~~~~~~~~

Each timing model is written in a session with that corner alone, since a session with several corners gives the fast model the slow clock-to-output.
It is written from the final database and the corner's SPEF with propagated clocks and the revision's functional constraints.
``set_driving_cell`` does nothing while those constraints are read, since a driving cell would count into all arcs.

The models carry the derates of the functional constraints (5% on cells and wires, 10% on the SRAM macros) in all arcs.
The layout tool's ``write_timing_model`` keeps the derates in the setup and hold arcs of the inputs, in the minimum pulse width and in the minimum period.
It leaves them out of the clock-to-output arcs and out of the clock tree latency arcs (``min_clock_tree_path``, ``max_clock_tree_path``), as Design history, Views, records.
OpenSTA's ``write_timing_model`` drops the derates from all arcs, so it is not used.
``flow/views_model.tcl`` therefore times the flat block at each clock slew and output load of those two kinds of table, with the derates and without them.
``scripts/views_model_derates.py`` writes the arrival with the derates into each entry, and a comment at the head of the model says so.
An entry as ``write_timing_model`` wrote it must lie within 25 ps of the arrival without the derates, which shows that each entry is mapped to its clock slew and load, or the build fails.
``check/model_CORNER_derates.rpt`` lists the change per clock, and ``check/model_CORNER_raw.lib`` keeps the model as written.
The top therefore needs no further margin on the block's outputs.

The models are of mode ``func`` only.
Mode ``shift`` is timed on the netlist, the SPEF and ``gibsons_chan.shift.sdc``.
The models must be timed with propagated clocks.
With ideal clocks, OpenSTA leaves the block's clock latency out of all arcs, and the ss model then misses the flat block by about the clock latency.
Three groups of inputs have no arcs in the models: ``scan_en`` and ``test_mode``, which ``func`` holds at 0, and ``cfg_wdata[31:16]``, which no register field reads.

Path exceptions
~~~~~~~~~~~~~~~

The models leave out the block's path exceptions, so a top on the models must read ``gibsons_chan.top_exceptions.sdc`` from the same views folder.
The file defines ``gibsons_chan_exceptions INSTANCE CORNER CLOCKS``, which sets the exceptions on one instance.
CORNER is the corner of the model in use, and CLOCKS pairs each clock pin of the block with the top's clock on it, for example ``{clk_core core_clock clk_ft ft_clock clk_cfg cfg_clock}``.
``flow/views_exceptions.tcl`` finds the exceptions at each corner by query: it takes each exception of the functional constraints away in turn and keeps those that change the worst path of a port.
``scripts/views_exceptions.py`` then writes the file from the three corners.
In each revision one exception of the block reaches its ports, the bound from ``rst_core_n``, ``rst_ft_n`` and ``rst_cfg_n`` to their synchronizers.
The register port's inputs reach only ``clk_cfg`` registers and take no exception.
The bound ignores clock latency.
A model's setup arc already takes off the block's clock latency at the capturing register, so the file sets the bound less that latency.
This makes it differ by corner and by pin, and the file holds each value.
A top that reads the netlist and SPEF instead of the models takes the exceptions from ``gibsons_chan.func.sdc``.

Model check
~~~~~~~~~~~

Each model is read back in OpenSTA and compared with the flat block at its corner (``check/model_CORNER.rpt``).
The flat block is timed in the layout tool with the revision's functional constraints, their derates and their exceptions included.
The model is timed with the same clocks, uncertainty and loads, and with ``gibsons_chan.top_exceptions.sdc``.
Each port is timed at 0 ns against the clocks of its port delays, and the resets, which have none, start unclocked.
The port groups are found by query: each bus or single port at each clock at which the flat block times a path from or to it.
For each group, the bit with the worst flat slack is timed on the model, for setup and for hold where the group has them.
The check fails where that slack differs from the flat block's by more than 5 ps, where one side has a path that the other lacks, and where the model's clock tree latency differs from the flat block's by more than 5 ps.
The report also gives the largest difference over all bits.
``make views-bad`` runs the check on three bad inputs (Verification, Own checks).
``make views`` passes on runs 33, 34 and 35, so each model check holds within these bounds at ss, tt and ff (Runs, Release 1.4).

Constraints
~~~~~~~~~~~

Each mode's SDC is written from a session that read the mode's constraints on the final database with both corners, so helper procedures and sourced files are resolved into ports, pins and clocks.
Port delays keep their reference pin, the register nearest the mean clock arrival.
Each file is read back in a new session on ``gibsons_chan.v`` with the ss and ff SPEF, and the check fails on any message while reading, an unmatched object among them, or a worst or total slack that differs from the mode's own SDC by more than 1 ps (``check/sdc_MODE.rpt``).
The read-backs pass in both modes on runs 33, 34 and 35, as part of ``make views`` (Runs, Release 1.4).
They time with the layout tool's timer (Flow timing against sign-off, Timer).
The views' SDC keeps the ``set_driving_cell`` of the functional constraints, as the block was signed off with it.

The ECO revision
----------------

The ECO revision adds the hysteresis margin and the overrun flag to the base (Specification, Engineering changes).
Run 34 builds both ECO steps on run 33's routed database with the scripts of commit f8019c9, and its whole sign-off run gives SIGNOFF PASS with 30 checks passed, ``frozen`` among them (``runs/signoff/run34.txt``).
The frozen check finds no change of pins, pin order, outline or clock tree against run 33, so the tables above hold for it except where a figure comes from timing or power.
Its views come from ``make views BUILD=build/eco``, and its timing models, SDC, latencies and IR drop must be taken from there and from its sign-off run.

* Registers 0x10 (HYST) and 0x11 (OVRN), reserved and read as 0 in the base, hold the step margin and the sticky overrun flag, and the ID register's revision field reads 0x02 (Interface, Registers).
* The 14 new flops join existing clock leaves and scan chains, so ``clk_core`` has 14 more sinks and the chains grow by those flops (22,970 registers at sign-off). ``make scan-flush`` passes on the 8 chains of run 34 (Runs, Runs 28 to 34).
* Step 1 adds or moves 288 cells and step 2 252, against the limit of 300 (``build/eco/reports/6_eco1_cells.rpt``, ``6_eco2_cells.rpt``). Sign-off's frozen check on the whole revision counts 515 cells added, 250 removed, 13 resized and 14 moved, and 2,387 nets rerouted.
* Sign-off's frozen count of cells added leaves out the antenna diodes that the ECO steps place. Run 34's steps place one, and count 516 cells added against sign-off's 515. Run 35 shows the same (The third revision).
* ``make measure`` fails at ss on the base's two SRAM clock pins and on nine register clock pins of one leaf in ``u_tracker.g_memory[1].u_update`` at 0.154 ns, where ECO 1's flops joined it, and passes at tt and ff (``signoff/pending``, ``clock_pin_slew``). The ECO steps add and resize no tree cell.

The third revision
~~~~~~~~~~~~~~~~~~

The third revision adds work-conserving dispatch (ECO 3) to the ECO revision (Specification, Work-conserving dispatch).
Run 35 builds step 6_eco3 on run 34's routed database with the scripts of commit 76d5f3d, and its whole sign-off run gives SIGNOFF PASS with 30 checks passed, ``frozen`` among them (``runs/signoff/run35.txt``).
The frozen check finds no change of pins, pin order, outline or clock tree against run 34.
Its views come from ``make views`` with the third revision's settings (Views).

* ECO 3 adds no register, so registers, scan chains and clock sinks are the ECO revision's. The ID register's revision field reads 0x03.
* The step adds or moves 251 cells against the limit of 300, with 239 added, 18 removed, 22 resized and 12 moved (``build/eco3/reports/6_eco3_cells.rpt``). Sign-off's frozen check counts 238 added, 18 removed, 22 resized and 12 moved, and 1,313 nets rerouted.
* The step adds 239 cells, and sign-off's frozen figure of 238 leaves out the antenna diode ``ANTENNA_123`` that the step placed (Runs, Release 1.5).
* ``make measure`` fails at ss on the ECO revision's 11 pins, and passes at tt and ff.

=====================================  ==========  ==========  ==========
figure (sign-off)                      run 33      run 34      run 35
=====================================  ==========  ==========  ==========
``clk_core`` insertion delay (ns)      3.727       3.733       3.733
clock skew (ns)                        0.222       0.227       0.236
port skew (ns)                         0.077       0.074       0.073
clock-pin slew at tt (ps)              83.7        94.7        94.7
setup, ``func``, ss (ns)               +0.584      +0.058      +0.052
hold, ``func``, ff (ns)                +0.114      +0.114      +0.114
setup, ``shift``, ss (ns)              +9.001      +8.988      +8.988
registers                              22,956      22,970      22,970
IR drop (%)                            0.76        0.76        0.76
IR drop (mV)                           13.6        13.7        13.7
power at tt (mW)                       310.9       311.2       311.4
clock power (mW)                       56.4        56.5        56.6
=====================================  ==========  ==========  ==========

Figures come from ``runs/signoff/run33.txt``, ``run34.txt`` and ``run35.txt``.
