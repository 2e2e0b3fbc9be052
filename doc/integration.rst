Gibsons-CHAN integration notes
==============================

``gibsons_chan`` is a hard block on sky130hd with 14 SRAM macros.
It comes in three revisions: the base (run 40), the ECO revision (run 41) and the third revision (run 42).
Run 40 lays the base out again after the changes to ``rtl/`` since the freeze (Specification, RTL freeze), at the outline frozen at RTL freeze (commit 717d287).
Runs 41 and 42 build the ECO steps on run 40's layout.
None of runs 40 to 42 has a finished whole sign-off run yet, so none of the three revisions is signed off.
The SoC places two instances, one for each uplink feed.
Each instance has its own sample port, register port, report and output streams, scan ports and feed-through.
The ID register returns the same value in both instances, so software tells them apart by their register port.

Timing through the SRAMs rests on their typical-only Liberty with a 10% derate at ss and ff, so such figures are estimates.

Outline
-------

=====================  =============================================  ==============================================
item                   value                                          source
=====================  =============================================  ==============================================
die                    3,426.08 x 1,713.04 um, origin at (0, 0)       ``build/base/reports/floorplan.rpt``, run 40
core                   (45.08, 51.68) to (3,381.00, 1,656.48) um      ``build/base/reports/floorplan.rpt``, run 40
routing inside         met1 to met4 signals, met4 and met5 grid       Specification, Power grid
blocked in the LEF     each layer that the block uses, over the       ``flow/views_abstract.tcl``
                       whole die
=====================  =============================================  ==============================================

The abstract blocks each layer that the block uses over the whole die, so the top routes no signal and no strap across an instance.
Run 40's abstract (``gibsons_chan.lef``) is not yet written, so the list of its blocked layers is not yet read.
The margin between the die edge and the core holds no rows and carries the block's wiring to its pins.
The tables below hold for the block placed as drawn (R0).
A mirror in x (MY) would swap the west and east edges, which face the sample source and the demodulators.

Pins
----

Each signal pin is one shape on the die edge: 0.30 um wide and 0.80 um deep on met3, 0.14 um wide and 0.49 um deep on met2 (``build/base/floorplan/2_6_scan_swap.def``, run 40).
The table lists each port group with the span of its pin centers along its edge, from ``build/base/reports/pins.rpt`` of run 40.
Run 40's ``gibsons_chan.pins.rpt`` (``build/base/views/``) is not yet written.
Each port connects to one buffer inside the block, the clock pins to their clkbuf_4, except ``cfg_wdata[31:16]``, which no register field reads and which connect to nothing inside the block (``build/base/finish/final.def``, run 40).
Some input nets also carry an antenna diode.

============  ====  =====  =====  =====  ====================
group         dir   bits   edge   layer  span (um)
============  ====  =====  =====  =====  ====================
clk_core      in    1      south  met2   x 1,670.95
rst_core_n    in    1      west   met3   y 1,054.34
clk_cfg       in    1      west   met3   y 1,052.98
rst_cfg_n     in    1      west   met3   y 1,055.70
smp_valid     in    1      west   met3   y 982.26
smp_data      in    32     west   met3   y 596.02 to 986.34
cfg_req       in    1      west   met3   y 1,119.62
cfg_we        in    1      west   met3   y 1,135.94
cfg_addr      in    8      west   met3   y 1,057.06 to 1,073.38
cfg_wdata     in    32     west   met3   y 1,062.50 to 1,229.78
cfg_ack       out   1      west   met3   y 1,081.54
cfg_rdata     out   32     west   met3   y 1,074.74 to 1,118.26
scan_en       in    1      west   met3   y 718.42
test_mode     in    1      west   met3   y 1,164.50
scan_in       in    8      west   met3   y 470.90 to 1,232.50
scan_out      out   8      west   met3   y 783.70 to 850.34
rpt_valid     in    1      east   met3   y 960.50
rpt_data      in    28     east   met3   y 889.78 to 957.78
rpt_ready     out   1      east   met3   y 956.42
out_valid     out   1      east   met3   y 880.26
out_ready     in    1      east   met3   y 882.98
out_data      out   144    east   met3   y 651.78 to 994.50
clk_ft        in    1      north  met2   x 1,670.03
rst_ft_n      in    1      north  met2   x 1,670.95
ft_in         in    129    north  met2   x 1,551.35 to 1,669.11
ft_out        out   129    south  met2   x 1,551.35 to 1,669.11
============  ====  =====  =====  =====  ====================

Only ``ft_in``, ``ft_out`` and ``scan_in`` keep their bit order along the edge.
``build/base/reports/pins.rpt`` gives the position of each bit.
The register port (``cfg_*``, ``clk_cfg``, ``rst_cfg_n``) lies on the west edge between y 1,052.98 and 1,229.78 um.
``clk_core`` is the only pin on the south edge besides ``ft_out``.

Feed-through
------------

The feed-through carries a neighbor's 129-bit bus across the block on ``clk_ft``, with the timing of Interface, Feed-through.

``ft_in`` and ``ft_out`` lie on met2 at a 0.92 um pitch, bit 0 westmost, each ``ft_out`` bit at the same x as its ``ft_in`` bit (Pins), and the span lies in the middle third of the die (x 1,142.03 to 2,284.05 um, ``build/base/reports/macros.rpt``, run 40).

The external budget is 5.0 ns each way, counted from the mean ``clk_ft`` arrival at the block's feed-through registers, as sign-off judges it (``constraints/func.sdc``, CLK_FT).
The mean ``clk_ft`` arrival at those registers, with the 5% derate, is not yet measured for run 40 (``make measure``, see Clocks).
The top's ``clk_ft`` tree must reach the block's pin early by that latency (Clocks).
The timing models carry these arcs with the tree latency included, so top-level timing on the models checks the whole path.

Clocks
------

The three clocks are asynchronous (Specification, Clocks, resets and modes).

========  ==========  ==================  =====================================================
clock     period      pin                 sinks
========  ==========  ==================  =====================================================
clk_core  9.615 ns    south, x 1,670.95   22,858 register pins and 28 SRAM clock pins
clk_ft    10.0 ns     north, x 1,670.03   260 register pins
clk_cfg   40.0 ns     west, y 1,052.98    69 register pins
========  ==========  ==================  =====================================================

The register pins per clock are run 40's scan chain lengths, since every register of the block is a scan flop (``build/base/reports/scan_chains.rpt`` and ``floorplan.rpt``, 23,187 flops).
The SRAM clock pins are ``clk0`` and ``clk1`` of the 14 macros.
The number of ``clk_core`` sinks behind clock gates is not yet measured for run 40.
Each clock has a separate tree inside the block, from a clkbuf_4 at the row nearest its pin (Specification, Clock ports), and ``clk_core`` runs through a placed trunk to eight taps (Specification, Clock trees).

The block is timed with a buf_2 driving each clock pin, as all inputs are (``constraints/func.sdc``; the locked port limits name that driver).
The top must drive each clock pin no slower than that: at most 0.20 ns of transition at the pin at ss, 0.12 ns at tt and 0.09 ns at ff, in both modes.
Each clock pin's load is the wire to the clkbuf_4 and its input (0.002 pF).
The pin loads of run 40's timing models, and the slews at each clkbuf_4 with the SDC's buf_2, are not yet measured.
The hand-off SDC states ``set_max_transition -clock_path 0.250`` on each clock.
The hand-off Liberty states the edge above as each clock pin's ``max_transition`` at its corner (``VIEW_CLOCK_TRANSITION`` in ``flow/views.mk``), and the model check fails where it differs (Design review, Clock structure, C2).

The timing models give the clock latency that the top must allow for as the earliest and latest arrival at the block's registers over the input transition at the pin (rising-edge ``min_clock_tree_path`` and ``max_clock_tree_path``), derates included (Timing models).
These latencies are not yet measured for run 40, since its timing models are not yet written.

``make measure`` reads the trees on OpenRCX's extraction, with a buf_2 driving each clock pin and the 5% derate, at the register and SRAM clock pins (``build/base/reports/clocks_CORNER.rpt``).
The latencies and skews of ``make measure`` are not yet measured for run 40.

``make measure`` holds the register and SRAM clock pins to the clock-pin slew aim of Specification, Clock trees (``signoff/pending``, ``clock_pin_slew``).
The SRAM clock pins' distance from the mean register latency, and the clock-pin slews against that aim, are not yet measured for run 40.
Sign-off's clock-pin limit of 150 ps at tt counts the register clock pins only.
Sign-off's insertion delay, skew, port skew and clock-pin slew are not yet measured for runs 40 to 42.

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

The strap ends come from ``build/base/reports/supply_pins.rpt`` of run 40.
Both ends of each strap must be joined, since the block's IR drop is judged with all 106 ends fed.
The top's met5 straps stop at the block's edges, because the abstract blocks met5 over the die.

The static IR drop limit is 3% per rail, 54.0 mV of 1.80 V (``signoff/gibsons_chan.limits.toml``, ``ir_drop_pct``).
Drops of the two levels add, so the top's grid may drop per rail to the strap ends of each instance at most 54.0 mV less the block's own drop.
The block's IR drop, and so the top's share, is not yet measured for runs 40 to 42.
The block's power on the workload, with its macro and clock shares and its current per rail, is not yet measured for runs 40 to 42.
The macro power rests on the SRAMs' typical view and is an estimate.

Scan and test ports
-------------------

The block has full scan with 8 chains. Interface, Scan, gives shift mode and the scan pins' use and external delays.

=======  ========  ===============  ========================================
chain    clock     flops per chain  pins
=======  ========  ===============  ========================================
0 to 3   clk_core  3,810            ``scan_in[3:0]``, ``scan_out[3:0]``
4 and 5  clk_core  3,809            ``scan_in[5:4]``, ``scan_out[5:4]``
6        clk_ft    260              ``scan_in[6]``, ``scan_out[6]``
7        clk_cfg   69               ``scan_in[7]``, ``scan_out[7]``
=======  ========  ===============  ========================================

Chain lengths come from ``build/base/reports/scan_chains.rpt`` of run 40.
``make scan-flush`` shifts a pattern through each chain of the final netlist (Verification, Own checks).
No chain crosses a clock domain, so the chains hold no lockup latch.
The top can chain the two instances' chains of one clock or bring out all 16 chains.

Registers
---------

Interface, Register port, gives the handshake of the register port, the outcome of a request dropped before ``cfg_ack`` rises, and the outcome of each reset during an access.
Interface, Registers, gives the register map and the outcome of requests that meet.
The register port's inputs and outputs are timed on ``clk_cfg`` with 16 ns each way (``constraints/func.sdc``, CLK_CFG: REGISTER PORT).
``chan_cfg`` takes ``cfg_we``, ``cfg_addr`` and ``cfg_wdata[15:0]`` into its request registers on ``clk_cfg``, and the core reads them only after the synchronized request, so no path runs from a register port pin into ``clk_core`` (Path exceptions).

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

The functional constraints set three groups of exceptions (``constraints/func.sdc``):

* RESETS: each path from ``rst_core_n``, ``rst_ft_n`` and ``rst_cfg_n`` is bounded to 4.8 ns in ``func``, where the pins reach only their synchronizers, and to 20 ns in ``shift``, where they reach every flop of their domain. The bound ignores clock latency, and the pins take no removal check.
* TRACKER UPDATE RESERVE: the tracker update's result registers (``*u_update.p0_wdata*/D``) are held 1.5 ns inside the ``clk_core`` period in the base, and ``constraints/eco_func.sdc`` times them to the full period in the ECO and third revisions.
* CROSSINGS BETWEEN CLK_CFG AND CLK_CORE: each register-to-register path from ``clk_cfg`` to ``clk_core``, and from ``clk_core`` to ``clk_cfg``, is bounded to one ``clk_core`` period (9.615 ns) without clock latency, and takes no hold check. This covers the paths from ``chan_cfg``'s request registers (``req_core``, ``req_we``, ``req_addr``, ``req_wdata``) into the core, and from the core's held read word into ``cfg_rdata``.

No exception names a register port pin.
The register port's inputs reach only ``clk_cfg`` registers in ``chan_cfg``, and ``cfg_ack`` and ``cfg_rdata`` are ``clk_cfg`` registers (``rtl/chan_cfg.sv``), so the crossing bounds start and end inside the block.
The exceptions that reach the ports in runs 40 to 42 are not yet found, since their views are not yet built.
The reset bound ignores clock latency.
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
``make views`` is not yet run on runs 40 to 42, so their model checks are not yet made.

Constraints
~~~~~~~~~~~

Each mode's SDC is written from a session that read the mode's constraints on the final database with both corners, so helper procedures and sourced files are resolved into ports, pins and clocks.
Port delays keep their reference pin, the register nearest the mean clock arrival.
Each file is read back in a new session on ``gibsons_chan.v`` with the ss and ff SPEF, and the check fails on any message while reading, an unmatched object among them, or a worst or total slack that differs from the mode's own SDC by more than 1 ps (``check/sdc_MODE.rpt``).
The read-backs of runs 40 to 42 are not yet run.
They time with the layout tool's timer (Flow timing against sign-off, Timer).
The views' SDC keeps the ``set_driving_cell`` of the functional constraints, as the block was signed off with it.

The ECO revision
----------------

The ECO revision adds the hysteresis margin and the overrun flag to the base (Specification, Engineering changes).
Run 41 builds both ECO steps on run 40's database after stage 5_eco3 (Specification, Layout stages after routing), and its sign-off configuration is ``signoff/gibsons_chan_eco.toml``.
Its sign-off run, with the ``frozen`` check against run 40's pins, pin order, outline and clock tree, is not yet made.
Its views come from ``make views BUILD=build/eco``, and its timing models, SDC, latencies and IR drop must be taken from there and from its sign-off run.

* Registers 0x10 (HYST) and 0x11 (OVRN), reserved and read as 0 in the base, hold the step margin and the sticky overrun flag, and the ID register's revision field reads 0x02 (Interface, Registers).
* The 14 new flops join existing clock leaves and scan chains, so ``clk_core`` has 14 more sinks than the base and the chains grow by those flops.
* The cells that steps 1 and 2 add or move on run 40's layout are not yet counted for run 41 (``build/eco/reports/6_eco1_cells.rpt``, ``6_eco2_cells.rpt``), against the limit of 300.
* Sign-off's frozen figures of the whole revision are not yet measured for run 41. In runs 34 and 35 its count of cells added left out the one antenna diode that the steps placed (Runs, Release 1.5, ECO 3 cell count).
* The clock-pin slews of ``make measure`` are not yet measured for run 41.

The third revision
~~~~~~~~~~~~~~~~~~

The third revision adds work-conserving dispatch (ECO 3) to the ECO revision (Specification, Work-conserving dispatch).
Run 42 builds step 6_eco3 on run 41's routed database, and its sign-off configuration is ``signoff/gibsons_chan_eco3.toml``.
Its sign-off run, with the ``frozen`` check against run 41, is not yet made.
Its views come from ``make views`` with the third revision's settings (Views).

* ECO 3 adds no register, so registers, scan chains and clock sinks are the ECO revision's. The ID register's revision field reads 0x03.
* The cells that step 6_eco3 adds or moves are not yet counted for run 42 (``build/eco3/reports/6_eco3_cells.rpt``), against the limit of 300.
* Sign-off's frozen figures and the clock-pin slews of ``make measure`` are not yet measured for run 42.

Sign-off's figures of runs 40 to 42 (insertion delay, skew, port skew, clock-pin slew, slack in both modes, registers, IR drop and power) are not yet measured, since none of the three has a finished whole sign-off run yet.
