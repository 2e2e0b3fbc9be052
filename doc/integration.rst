Gibsons-CHAN integration notes
==============================

``gibsons_chan`` is a hard block on sky130hd with 14 SRAM macros.
Release 1.3's base is run 33 (commit 1d0337a), whose sign-off run gives SIGNOFF PASS (``runs/runs.rst``, Release 1.3).
Its ECO revision is run 34 (commit f8019c9, section The ECO revision).
``make measure`` fails on both at ss, on SRAM clock pins only (Clocks).
The SoC places two instances, one for each uplink feed.
Each instance has its own sample port, register port, report and output streams, scan ports and feed-through.
The ID register returns the same value in both instances, so software tells them apart by their register port.

Figures in Clocks and Supplies come from the final database of run 33 (``build/base/finish/final.*``).
Release 1.3 keeps run 24's pins, outline, grid and scan chains, so the other sections give run 24's figures unless a row names another source; the views' figures in Views and The ECO revision are those of runs 24 and 26, and ``make views`` writes run 33's and run 34's alike.
The views of that database are built by ``make views`` (see Views).
Timing through the SRAMs rests on their typical-only Liberty with a 10% derate at ss and ff, so such figures are estimates.

Outline
-------

=====================  =============================================  ===================================
item                   value                                          source
=====================  =============================================  ===================================
die                    3,426.08 x 1,713.04 um, origin at (0, 0)       ``gibsons_chan.pins.rpt``, run 24
core                   (45.08, 51.68) to (3,381.00, 1,656.48) um      ``gibsons_chan.pins.rpt``, run 24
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
The table lists each port group with the span of its pin centres along its edge, from ``gibsons_chan.pins.rpt`` of run 24 (``build/base/views/``).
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
* Each ``ft_out`` bit lies at the same x as its ``ft_in`` bit (``gibsons_chan.pins.rpt``, run 24).
* The span lies in the middle third of the die (x 1,142.03 to 2,284.05 um).
* ``clk_ft`` and ``rst_ft_n`` enter on the north edge just east of ``ft_in[128]``.
* ``clk_core`` enters on the south edge at x 1,670.95 um, on met2, 1.84 um east of ``ft_out[128]``.

The external budget is 5.0 ns each way, counted from the mean ``clk_ft`` arrival at the block's feed-through registers, as sign-off judges it (``constraints/func.sdc``, CLK_FT).
That mean arrival, with the 5% derate, is 2.811 ns after the ``clk_ft`` pin at ss, 1.525 ns at tt and 0.989 ns at ff, in run 24 (``make measure``, ``build/base/reports/clocks_CORNER.rpt``, see Clocks).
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
Each clock pin drives one clkbuf_4 at the row nearest the pin, 55 to 61 um away across the edge channel, and the clkbuf_4 drives a clkbuf_16 beside it (doc/plan.rst, Clock ports).
``clk_core`` runs from there through a placed trunk to eight taps, each with a net for the registers and one for the clock gates and their copies (doc/plan.rst, Clock trees).

The block is timed with a buf_2 driving each clock pin, as every input (``constraints/func.sdc``; the locked port limits name that driver).
The top must drive each clock pin no slower than that: at most 0.20 ns of transition at the pin at ss, 0.12 ns at tt and 0.09 ns at ff, in both modes.
Each clock pin's load is the wire to the clkbuf_4 and its input (0.002 pF), as the timing models give it:

========  ==============  ==============  ==============  ==================================
clock     ss (pF)         tt (pF)         ff (pF)         slew at the clkbuf_4, ss / tt / ff
========  ==============  ==============  ==============  ==================================
clk_core  0.0133          0.0125          0.0113          0.191 / 0.115 / 0.082 ns
clk_ft    0.0146          0.0139          0.0127          0.201 / 0.122 / 0.087 ns
clk_cfg   0.0147          0.0135          0.0120          0.201 / 0.120 / 0.085 ns
========  ==============  ==============  ==============  ==================================

The loads come from the timing models (``build/base/views/gibsons_chan_CORNER.lib``, run 33), the slews from OpenSTA on the final SPEF of run 33 (OpenRCX, as sign-off extracts) with the SDC's buf_2.
The hand-off SDC states ``set_max_transition -clock_path 0.250`` on each clock, so a top that reads it holds the block's clock paths to 0.250 ns.
The hand-off Liberty states these limits as each clock pin's ``max_transition`` at its corner, from ``VIEW_CLOCK_TRANSITION`` in ``flow/views.mk``, and the model check fails where a clock pin's ``max_transition`` differs from them (Views, Model check; doc/design_review.rst, C2).

The latency that the top must allow for depends on the transition at the pin.
The timing models give it as the earliest and latest clock arrival at the block's registers, as a table over the input transition.
The next table gives the models' figures at the first and last points of that table, an input transition of 0 ns and of about 1.0 ns, from the rising-edge ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs (``build/base/views/gibsons_chan_CORNER.lib``, run 33).
The figures include the derates of the functional constraints (Views, Timing models).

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

``make measure`` reads the same trees as sign-off sees them, on OpenRCX's extraction (``build/base/finish/final.CORNER.spef``), with a buf_2 driving each clock pin and the 5% derate (``build/base/reports/clocks_CORNER.rpt``, run 33).
Latency is given at the register and SRAM clock pins.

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

Sign-off of run 33 reads a ``clk_core`` insertion delay of 3.727 ns, a skew of 0.222 ns and a port skew of 0.077 ns, with derates included (``runs/signoff/run33.txt``).
The SRAM clock pins lie within 0.144 ns of the mean register latency at ss, in run 33 (``build/base/reports/clocks_ss.rpt``).

``make measure`` holds every register and SRAM clock pin to a slew of 0.150 ns at every corner, and every other pin of the trees to the SDC's 0.250 ns.
In run 33 every tree pin lies within 0.250 ns at ss, tt and ff (0.220 ns at the worst, at ss).
At ss two SRAM clock pins read over 0.150 ns: ``u_tracker.u_trk1.u_macro/clk0`` 0.173 ns and ``u_fft.u_fft256b.u_macro/clk0`` 0.155 ns (``runs/sram_clock_slews_run33.txt``); at tt they read 0.106 and 0.095 ns, and every clock pin at tt and ff lies within 0.150 ns.
Sign-off's own clock-pin limit of 150 ps at tt passes, with 83.7 ps at the worst register clock pin (``runs/signoff/run33.txt``, ``clock_slew_ps``); that check counts the register clock pins and not the SRAM clock pins.
The SRAM pins' miss at ss is open (``signoff/pending``, ``clock_pin_slew``).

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
The block drops 0.76% (13.6 mV of 1.80 V) from its strap ends, at sign-off of run 33 (``runs/signoff/run33.txt``).
Drops of the two levels add, so the top's grid may drop at most 2.25% (40.5 mV, rounded down) per rail to the strap ends of each instance.
Sign-off of run 33 gives 310.9 mW on the workload at tt, 109.3 mW of it in the macros and 56.4 mW in the clock network, which is about 173 mA per rail for each instance (``runs/signoff/run33.txt``).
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

Chain lengths come from ``build/base/reports/scan_chains.rpt`` of run 24.
``make scan-flush`` shifts a pattern through every chain of run 24's final netlist and passes (``runs/runs.rst``, Run 24).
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
``flow/views.mk`` holds the rules, ``flow/views_*.tcl`` the scripts and ``scripts/views_*.py`` the steps that write or edit files.
The functional constraints of a revision are ``constraints/func.sdc`` for the base and ``constraints/eco_func.sdc`` for the ECO revision.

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
``set_driving_cell`` does nothing while those constraints are read, since a driving cell would count into every arc.

The models carry the derates of the functional constraints (5% on cells and wires, 10% on the SRAM macros) in every arc.
``write_timing_model`` keeps the derates in the setup and hold arcs of the inputs, in the minimum pulse width and in the minimum period.
It leaves them out of the clock-to-output arcs and out of the clock tree latency arcs (``min_clock_tree_path``, ``max_clock_tree_path``).
This was found on run 20's base at ss, by writing the model with the derates on the whole design, on clock paths only, on data paths only, on every instance, and with none.
The input arcs changed with each of these, and the clock-to-output and clock tree arcs did not change at all.
OpenSTA's own ``write_timing_model`` drops the derates from every arc, so it is not used.
``flow/views_model.tcl`` therefore times the flat block at every clock slew and output load of those two kinds of table, with the derates and without them.
``scripts/views_model_derates.py`` writes the arrival with the derates into each entry, and a comment at the head of the model says so.
An entry as ``write_timing_model`` wrote it must lie within 25 ps of the arrival without the derates, or the build fails.
This shows that each entry is mapped to the clock slew and load that it stands for.
``check/model_CORNER_derates.rpt`` lists the change per clock, and ``check/model_CORNER_raw.lib`` keeps the model as written.
At ss the derates move the early clock-to-output entries by -0.56 to -0.15 ns and the late ones by +0.15 to +0.56 ns, the earliest clock tree latency by -0.19 to -0.08 ns and the latest by +0.09 to +0.23 ns, in both revisions (``check/model_ss_derates.rpt``).
The top therefore needs no margin of its own on the block's outputs.

The models are of mode ``func`` only.
Mode ``shift`` is timed on the netlist, the SPEF and ``gibsons_chan.shift.sdc``.
The models must be timed with propagated clocks.
With ideal clocks, OpenSTA leaves the block's clock latency out of every arc, and the ss model then misses the flat block by about the clock latency.
Three groups of inputs have no arcs in the models: ``scan_en`` and ``test_mode``, which ``func`` holds at 0, and ``cfg_wdata[31:16]``, which no register field reads.

Path exceptions
~~~~~~~~~~~~~~~

The models leave out the block's path exceptions, so a top on the models must read ``gibsons_chan.top_exceptions.sdc`` from the same views folder.
The file defines ``gibsons_chan_exceptions INSTANCE CORNER CLOCKS``, which sets the exceptions on one instance.
CORNER is the corner of the model in use, and CLOCKS pairs each clock pin of the block with the top's clock on it, for example ``{clk_core core_clock clk_ft ft_clock clk_cfg cfg_clock}``.
``flow/views_exceptions.tcl`` finds the exceptions at each corner by query: it takes each exception of the functional constraints away in turn and keeps those that change the worst path of a port.
``scripts/views_exceptions.py`` then writes the file from the three corners.
In both revisions two exceptions of the block reach its ports:

* The bound from ``cfg_req``, ``cfg_we``, ``cfg_addr`` and ``cfg_wdata[15:0]`` to the ``clk_core`` registers, since the host holds them stable until ``cfg_ack``, and the false hold paths from ``clk_cfg`` to ``clk_core`` on the same pins.
* The bound from ``rst_core_n``, ``rst_ft_n`` and ``rst_cfg_n`` to their synchronizers.

Both bounds ignore clock latency.
A model's setup arc already takes off the block's clock latency at the capturing register, so the file sets each bound less that latency.
This makes the bounds differ by corner and by pin, and the file holds each of them.
A top that reads the netlist and SPEF instead of the models takes the exceptions from ``gibsons_chan.func.sdc``.

Model check
~~~~~~~~~~~

Each model is read back in OpenSTA and compared with the flat block at its corner (``check/model_CORNER.rpt``).
The flat block is timed in the layout tool with the revision's functional constraints, their derates and their exceptions included.
The model is timed with the same clocks, uncertainty and loads, and with ``gibsons_chan.top_exceptions.sdc``.
Every port is timed at 0 ns against the clocks of its own port delays, and the resets, which have none, start unclocked.
The port groups are found by query: each bus or single port at each clock at which the flat block times a path from or to it.
For each group, the bit with the worst flat slack is timed on the model, for setup and for hold where the group has them.
The check fails where that slack differs from the flat block's by more than 5 ps, where one side has a path that the other lacks, and where the model's clock tree latency differs from the flat block's by more than 5 ps.
The report also gives the largest difference over every bit.
``make views-bad`` shows the check failing at ss on three bad inputs: the model as ``write_timing_model`` writes it, the corrected model with an exceptions file that sets nothing, and the model with ``clk_core``'s ``max_transition`` at 1.0 ns and ``clk_ft``'s removed (``check/bad_raw_model_ss.rpt``, ``check/bad_no_exceptions_ss.rpt``, ``check/bad_clock_pins_ss.rpt``).

The model checks of both revisions pass at every corner, with 26 port groups, 44 setup and hold checks of their worst bits and 12 clock tree latencies each.
The clock tree latencies agree to the picosecond.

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

The figures come from ``check/model_CORNER.rpt`` in ``build/base/views/`` and ``build/eco/views/``.
The base's views come from ``make views BUILD=build/base`` on run 24's final database, with the views scripts uncommitted on top of commit 45d5f76 (``build/base/views/MANIFEST.txt``).
Commit 8c3ef77 changes no views script.
The ECO revision's views come from ``make views BUILD=build/eco`` on run 26's final database, with the views scripts uncommitted on top of commit 8c3ef77 (``build/eco/views/MANIFEST.txt``).
Commit 9e5f9df holds those views scripts.
On the base of run 24, ``make views-bad`` fails as it must: the model as written misses the flat block by up to 0.375 ns at the outputs and 0.211 ns in clock tree latency, and without the exceptions file the ``cfg_*`` setup checks move by 22.51 to 22.57 ns, the reset checks lose their paths and the ``cfg_*`` hold checks appear (``build/base/views/check/bad_raw_model_ss.rpt``, ``bad_no_exceptions_ss.rpt``).
``make views-bad`` was not run on the views of run 26.

Constraints
~~~~~~~~~~~

Each mode's SDC is written from a session that read the mode's constraints on the final database with both corners, so helper procedures and sourced files are resolved into ports, pins and clocks.
Port delays keep their reference pin, the register nearest the mean clock arrival.
Each file is read back in a new session on ``gibsons_chan.v`` with the ss and ff SPEF, and the check fails on any message while reading, an unmatched object among them, or a worst or total slack that differs from the mode's own SDC by more than 1 ps (``check/sdc_MODE.rpt``).
The read-backs of both revisions pass with no message while reading, and give the worst slacks below with no negative slack (``check/sdc_func.rpt``, ``check/sdc_shift.rpt`` in ``build/base/views/`` and ``build/eco/views/``).

========  ======  ======  ================  ===============
revision  run     mode    setup, ss (ns)    hold, ff (ns)
========  ======  ======  ================  ===============
base      24      func    +0.541            +0.107
base      24      shift   +9.876            +0.107
ECO       26      func    +0.058            +0.107
ECO       26      shift   +9.864            +0.107
========  ======  ======  ================  ===============

The read-back times with the layout tool's timer.
Sign-off of run 24 gives setup +0.581 ns at ss and hold +0.107 ns at ff in ``func``, and setup +9.877 ns and hold +0.107 ns in ``shift`` (``runs/signoff/run24.txt``).
On run 24's files the layout tool's timer reads +0.541 ns in ``func`` where sign-off reads +0.581 ns (``runs/flow_timing.rst``, Timer).
Sign-off of run 26 gives setup +0.058 ns and hold +0.107 ns in ``func``, and setup +9.865 ns and hold +0.107 ns in ``shift`` (``runs/signoff/run26.txt``).
The views' SDC keeps the ``set_driving_cell`` of the functional constraints, as the block was signed off with it.

The ECO revision
----------------

The ECO revision adds the hysteresis margin and the overrun flag to the base of run 24.
Run 26 builds both ECO steps on run 24's routed database with the scripts of commit 8c3ef77 (``runs/runs.rst``, Run 26).
Its whole sign-off run gives SIGNOFF PASS with 30 checks passed, ``frozen`` among them (``runs/signoff/run26.txt``).
Macros, pins, outline, clock trees and power grid are those of run 24.
The frozen check compares run 26's layout with run 24's (``build/base/finish/final.def``) and finds no change of pins, pin order, outline or clock tree.
The whole revision adds 519 cells, removes 194, resizes 0 and moves 5, and reroutes 2,303 nets (sign-off of run 26, frozen check).
Every table above holds for it except where a figure comes from timing or power.
Its views come from ``make views BUILD=build/eco`` on its own final database, with the same scripts (Views).

* Registers 0x10 (HYST) and 0x11 (OVRN), reserved and read as 0 in the base, hold the step margin and the sticky overrun flag; doc/interface.rst (Registers) gives their fields and reset values.
* The ID register's revision field reads 0x02 in the ECO revision and 0x01 in the base (doc/interface.rst, Registers).
* The tracker's update moves a window only when the offset passes half a bin plus the margin.
* New flops join existing clock leaves and scan chains, so chain lengths grow by those flops.
  Sign-off counts 22,970 registers in run 26 and 22,956 in run 24.
  ``clk_core`` reaches 22,699 register and SRAM clock pins in run 26, against 22,685 in run 24 (``build/eco/reports/clocks_ss.rpt``).
  In run 26 the chains hold 3,781, 3,776, 3,777, 3,776, 3,781, 3,780, 260 and 39 flops, and ``make scan-flush BUILD=build/eco`` passes on all eight (``runs/runs.rst``, Run 26).
* Timing models, SDC, latencies and the IR drop figure must be taken from the ECO revision's own views and sign-off run.

The two steps change the layout as follows:

====================================  ==========  ==========
figure                                ECO 1       ECO 2
====================================  ==========  ==========
added or moved (step count)           290         248
limit                                 300         300
cells_added (sign-off)                285         243
cells_removed (sign-off)              167         36
cells_resized (sign-off)              0           0
cells_moved (sign-off)                0           5
nets_rerouted (sign-off)              1,221       1,325
====================================  ==========  ==========

The step counts come from ``build/eco/reports/6_eco1_cells.rpt`` and ``6_eco2_cells.rpt`` of run 26.
The step count of ECO 1 holds 5 antenna diodes (diode_2), which sign-off's frozen figures leave out (``runs/runs.rst``, Run 26).
Step 2 moves 5 cells of ``u_regs`` and its neighbours by 0.46 to 0.92 um.
Sign-off's figures come from the frozen check run on each step alone (``build/signoff/eco_step1_frozen/report.json``, ``eco_step2_frozen/report.json``, and ``runs/signoff/run26.txt``).
Each of those two runs fails one item, because ``[frozen] except`` names the new flops of the other step as well (``runs/runs.rst``, Run 23 and Run 26).
The whole revision counts 9 cells fewer added and 9 fewer removed than the two steps together.

=====================================  ============  ============
figure (sign-off)                      run 24        run 26
=====================================  ============  ============
``clk_core`` insertion delay (ns)      3.858         3.862
clock skew (ns)                        0.324         0.325
port skew (ns)                         0.152         0.150
clock-pin slew at tt (ps)              85.4          89.9
setup, ``func``, ss (ns)               +0.581        +0.058
hold, ``func``, ff (ns)                +0.107        +0.107
setup, ``shift``, ss (ns)              +9.877        +9.865
registers                              22,956        22,970
IR drop (%)                            0.74          0.74
IR drop (mV)                           13.4          13.4
power at tt (mW)                       306.7         307.0
=====================================  ============  ============

Figures come from ``runs/signoff/run24.txt`` and ``runs/signoff/run26.txt``.
The ECO revision's setup slack at ss is +0.058 ns, against +0.581 ns in run 24.
``make measure`` on run 26 fails at ss on the same pin as the base: ``u_fft.u_fft256a.u_macro/clk0`` reads 0.160 ns against 0.150 ns (``build/eco/reports/clocks_ss.rpt``).
The worst clock pin of run 26 reads 0.096 ns at tt and 0.071 ns at ff (``build/eco/reports/clocks_tt.rpt``, ``clocks_ff.rpt``).
