Gibsons-CHAN integration notes
==============================

``gibsons_chan`` is a hard block on sky130hd with 14 SRAM macros.
It comes in three revisions: the base, the ECO revision and the third revision.
Run 57 lays out the base of the present RTL (commit 351c0ad and later) at the outline frozen at RTL freeze (commit 717d287), with the scripts of commit cca8853.
Run 57's whole sign-off run gives SIGNOFF PASS with 29 checks (``runs/signoff/run57.txt``).
``make measure`` fails on run 57 at ss on seven clock pins (TRK0 clk0 0.170 ns, FFT256B clk0 0.157 ns and five tracker flops at 0.158 to 0.159 ns, against 0.150 ns); every clock tree pin is under 0.250 ns (0.248 ns).
``make views``, ``make scan-flush``, ``make equiv-final`` (59 s) and ``make drawn-cuts-check`` on run 57 pass, the views' model check at ss, tt and ff (Model check).
Run 59 lays out the ECO revision on run 57 with the scripts of commit 6cbe6fc: ECO 1 adds 231 cells and moves 2, ECO 2 adds 84 and moves 1, and its whole sign-off run gives SIGNOFF PASS with 30 checks (``runs/signoff/run59.txt``).
``make measure`` fails on run 59 at ss on 19 clock pins at 0.157 to 0.170 ns against 0.150 ns, the base's seven among them.
The third revision has no layout of the present RTL (run 60; Runs, Runs 59 and 60).
Runs 52 and 55 are the base and the ECO revision of the RTL before the dispatch mend (commit f87acca), each with SIGNOFF PASS.
``rpt_ready`` is also held low while the sweep needs every slot of a tracker memory (Interface, Reports), so a demodulator that waits on it must not take a long low stretch as a fault.

Runs 40 to 42 hold the three revisions of the RTL of commit 38272e9, before the sweep of open entries, the register port's mended resets and the lane clock gate that opens in reset.
The figures of these notes are those of runs 40 to 42 where they name no run. The pin, floorplan and grid scripts and the constraints have not changed since commit beeeced.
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
blocked in the LEF     nwell, pwell, li1 and met1 to met5 over        ``gibsons_chan.lef``, run 40
                       the whole die
=====================  =============================================  ==============================================

The abstract blocks each layer that the block uses over the whole die, so the top routes no signal and no strap across an instance.
The margin between the die edge and the core holds no rows and carries the block's wiring to its pins.
The tables below hold for the block placed as drawn (R0).
A mirror in x (MY) would swap the west and east edges, which face the sample source and the demodulators.

Pins
----

Each signal pin is one shape on the die edge: 0.30 um wide and 0.80 um deep on met3, 0.14 um wide and 0.49 um deep on met2 (``build/base/floorplan/2_6_scan_swap.def``, run 40).
The table lists each port group with the span of its pin centers along its edge, from ``build/base/reports/pins.rpt`` of run 40.
``gibsons_chan.pins.rpt`` of run 40's views gives the same spans, edges and layers.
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
``make measure`` puts the mean ``clk_ft`` arrival at the 260 ``clk_ft`` register pins, with the 5% derate, at 2.503 ns after the ``clk_ft`` pin at ss, 1.405 ns at tt and 0.943 ns at ff, in run 40 (``make measure``, ``build/base/reports/clocks_CORNER.rpt``; see Clocks).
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
15,012 of the 22,886 ``clk_core`` sinks lie behind clock gates, in run 40 (``build/base/reports/clocks_ss.rpt``).
Each clock has a separate tree inside the block, from a clkbuf_4 at the row nearest its pin (Specification, Clock ports), and ``clk_core`` runs through a placed trunk to eight taps (Specification, Clock trees).

The block is timed with a buf_2 driving each clock pin, as all inputs are (``constraints/func.sdc``; the locked port limits name that driver).
The top must drive each clock pin no slower than that: at most 0.20 ns of transition at the pin at ss, 0.12 ns at tt and 0.09 ns at ff, in both modes.
Each clock pin's load is the wire to the clkbuf_4 and its input (0.002 pF), as run 40's timing models give it (``gibsons_chan_CORNER.lib``):

========  ==============  ==============  ==============
clock     ss (pF)         tt (pF)         ff (pF)
========  ==============  ==============  ==============
clk_core  0.0124          0.0117          0.0109
clk_ft    0.0149          0.0139          0.0129
clk_cfg   0.0167          0.0154          0.0137
========  ==============  ==============  ==============

With a buf_2 driving each clock pin, ``make measure`` finds the slowest edge of ``clk_cfg`` at the input of its clkbuf_4 (``clk_cfg_port_buffer/A``), 0.216 ns at ss and 0.129 ns at tt, and the slowest edge of ``clk_ft`` at ff at ``clk_ft_port_buffer/A``, 0.088 ns, in run 40 (``build/base/reports/clocks_CORNER.rpt``).
Its reports give no other slew at a clkbuf_4.
The hand-off SDC states ``set_max_transition -clock_path 0.250`` on each clock.
The hand-off Liberty states the edge above as each clock pin's ``max_transition`` at its corner (``VIEW_CLOCK_TRANSITION`` in ``flow/views.mk``), and the model check fails where it differs (Design review, Clock structure, C2).

The timing models give the clock latency that the top must allow for as the earliest and latest arrival at the block's registers over the input transition at the pin (rising-edge ``min_clock_tree_path`` and ``max_clock_tree_path``), derates included (Timing models).
The next table gives run 40's models at an input transition of 0 ns and of about 1.0 ns.

=======  ========  =================  =================
corner   clock     earliest (ns)      latest (ns)
=======  ========  =================  =================
ss       clk_core  3.093 to 3.468     3.763 to 4.178
ss       clk_ft    2.018 to 2.394     2.264 to 2.679
ss       clk_cfg   2.087 to 2.462     2.328 to 2.743
tt       clk_core  1.715 to 1.922     2.127 to 2.355
tt       clk_ft    1.138 to 1.345     1.273 to 1.502
tt       clk_cfg   1.178 to 1.385     1.346 to 1.575
ff       clk_core  1.151 to 1.227     1.435 to 1.519
ff       clk_ft    0.766 to 0.843     0.858 to 0.943
ff       clk_cfg   0.787 to 0.864     0.900 to 0.984
=======  ========  =================  =================


``make measure`` reads the trees on OpenRCX's extraction, with a buf_2 driving each clock pin and the 5% derate, at the register and SRAM clock pins (``build/base/reports/clocks_CORNER.rpt``).
The next table gives run 40's figures, which are the same in modes ``func`` and ``shift``.
Latency and skew count the register and SRAM clock pins, gated registers included; skew is the latest less the earliest of them.
The tree slew is the slowest edge at any pin of the tree, the sink slew the slowest at a register or SRAM clock pin.

=======  ========  =====  ========  =========  ========  =========  ==========  ==========
corner   clock     sinks  min (ns)  mean (ns)  max (ns)  skew (ns)  tree slew   sink slew
                                                                    (ns)        (ns)
=======  ========  =====  ========  =========  ========  =========  ==========  ==========
ss       clk_core  22886  3.648     3.853      3.993     0.345      0.257       0.175
ss       clk_ft    260    2.484     2.503      2.517     0.033      0.205       0.111
ss       clk_cfg   69     2.575     2.585      2.597     0.022      0.216       0.076
tt       clk_core  22886  2.022     2.167      2.253     0.231      0.167       0.105
tt       clk_ft    260    1.395     1.405      1.411     0.016      0.122       0.061
tt       clk_cfg   69     1.447     1.468      1.492     0.044      0.129       0.047
ff       clk_core  22886  1.355     1.464      1.517     0.163      0.121       0.076
ff       clk_ft    260    0.937     0.943      0.948     0.011      0.088       0.044
ff       clk_cfg   69     0.963     0.977      0.993     0.030      0.094       0.035
=======  ========  =====  ========  =========  ========  =========  ==========  ==========

The SRAM clock pin farthest from the mean register latency of ``clk_core`` lies 0.155 ns before it at ss, 0.076 ns at tt and 0.055 ns at ff, in run 40.

``make measure`` holds every tree pin to the SDC's 0.250 ns on clock paths, and the register and SRAM clock pins to the clock-pin slew aim of Specification, Clock trees (0.150 ns at every corner).
It fails on run 40 at ss, in both modes, and passes at tt and ff:

* Its report lists 10 tree-pin entries of the trunk's north-west branch at 0.256 to 0.257 ns against 0.250 ns (``signoff/pending``, ``clock_path_limit``). They name 9 pins of ``clock_trunk_north_west_1_0_net``: input A of clkbuf_7_7 to clkbuf_7_12 and of clkbuf_leaf_0 and clkbuf_leaf_1, and output X of clkbuf_6_2, which the report lists twice.
* ``u_tracker.u_trk0.u_macro/clk0`` reads 0.175 ns against 0.150 ns (``signoff/pending``, ``clock_pin_slew``). It is the only register or SRAM clock pin over 0.150 ns.

Sign-off's clock-pin limit of 150 ps at tt counts the register clock pins only.
Sign-off's insertion delay, skew, port skew and clock-pin slew of run 40 stand in Sign-off figures.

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
The block drops 0.75% (13.5 mV of 1.80 V) from its strap ends at sign-off of run 40 (``runs/signoff/run40.txt``).
The top's grid may therefore drop at most 40.4 mV (2.24%) per rail to the strap ends of each instance: 54.0 mV less 13.522 mV, rounded down.
Sign-off of run 40 gives 311.3 mW on the workload at tt, 109.3 mW of it in the macros and 54.8 mW in the clock network, which is about 173 mA per rail for each instance (``runs/signoff/run40.txt``).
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
It passes on run 40, with each chain at the length above.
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
``make views`` on run 40 writes each file of the table below and passes each check (Model check).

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
* TRACKER UPDATE RESERVE: the tracker update's result registers (``*u_update.p0_wdata*/D``) are held 3.8 ns inside the ``clk_core`` period in the base, and ``constraints/eco_func.sdc`` times them to the full period in the ECO and third revisions.
* CROSSINGS BETWEEN CLK_CFG AND CLK_CORE: each register-to-register path from ``clk_cfg`` to ``clk_core``, and from ``clk_core`` to ``clk_cfg``, is bounded to one ``clk_core`` period (9.615 ns) without clock latency, and takes no hold check. This covers the paths from ``chan_cfg``'s request registers (``req_core``, ``req_we``, ``req_addr``, ``req_wdata``) into the core, and from the core's held read word into ``cfg_rdata``.

No exception names a register port pin.
The register port's inputs reach only ``clk_cfg`` registers in ``chan_cfg``, and ``cfg_ack`` and ``cfg_rdata`` are ``clk_cfg`` registers (``rtl/chan_cfg.sv``), so the crossing bounds start and end inside the block.
In run 40 one exception reaches the ports, the RESETS bound: from ``rst_core_n`` to ``clk_core`` and ``clk_cfg``, from ``rst_ft_n`` to ``clk_ft`` and from ``rst_cfg_n`` to ``clk_cfg`` (``gibsons_chan.top_exceptions.sdc``).
The reset bound ignores clock latency.
A model's setup arc already takes off the block's clock latency at the capturing register, so the file sets the bound less that latency.
This makes it differ by corner and by pin, and the file holds each value: in run 40, from 1.544 ns (``rst_core_n`` to ``clk_core`` at ss, 4.800 ns less 3.256 ns) to 4.026 ns (``rst_ft_n`` at ff, 4.800 ns less 0.774 ns).
A top that reads the netlist and SPEF instead of the models takes the exceptions from ``gibsons_chan.func.sdc``.

Model check
~~~~~~~~~~~

Each model is read back in OpenSTA and compared with the flat block at its corner (``check/model_CORNER.rpt``).
The flat block is timed in the layout tool with the revision's functional constraints, their derates and their exceptions included.
The model is timed with the same clocks, uncertainty and loads, and with ``gibsons_chan.top_exceptions.sdc``.
Each port is timed at 0 ns against the clocks of its port delays, and the resets, which have none, start unclocked.
The port groups are found by query: each bus or single port at each clock at which the flat block times a path from or to it.
For each group, the bit with the worst flat slack is timed on the model, for setup and for hold where the group has them, and for a rising and a falling edge at the port apart.
A slack is the worst over every path group.
This matters at the reset inputs: ``rst_core_n`` reaches ``clk_cfg`` at the clear pins of ``u_cfg.u_core_rst`` (a recovery check, in the asynchronous group) and at the D pin of ``u_cfg.u_core_ready_sync.stage1`` (a setup check under the reset bound, in the path delay group).
The model holds both in one setup arc, whose rising constraint is the worse of the two and whose falling constraint is the D pin's alone.
The check fails where that slack differs from the flat block's by more than 5 ps, where one side has a path that the other lacks, and where the model's clock tree latency differs from the flat block's by more than 5 ps.
The report also gives the largest difference over all bits.
``make views-bad`` runs the check on four bad inputs (Verification, Own checks).

The model check passes on run 40 at ss, tt and ff (``check/model_CORNER.rpt``).
Each corner has 26 port groups with 93 checks of their worst bits, 12 clock tree latencies and 3 clock pin limits.
The largest difference is 3 ps at the groups' worst bits and 4 ps over 2,173 bit checks.
The reset checks from ``rst_core_n`` to ``clk_cfg`` read as follows (slack in ns, flat block and model).

======  ===============  ===============
corner  falling edge     rising edge
======  ===============  ===============
ss      3.933 / 3.932    4.329 / 4.329
tt      4.380 / 4.380    4.567 / 4.566
ff      4.551 / 4.551    4.658 / 4.658
======  ===============  ===============

The falling edge binds at each corner, at the D pin of ``u_cfg.u_core_ready_sync.stage1``.
The recovery check at ``u_cfg.u_core_rst`` reads 5.029, 4.899 and 4.853 ns.
``make views-bad`` on run 40's views fails as it must on each of its four inputs (Verification, Own checks).

Constraints
~~~~~~~~~~~

Each mode's SDC is written from a session that read the mode's constraints on the final database with both corners, so helper procedures and sourced files are resolved into ports, pins and clocks.
Port delays keep their reference pin, the register nearest the mean clock arrival.
Each file is read back in a new session on ``gibsons_chan.v`` with the ss and ff SPEF, and the check fails on any message while reading, an unmatched object among them, or a worst or total slack that differs from the mode's own SDC by more than 1 ps (``check/sdc_MODE.rpt``).
The read-backs time with the layout tool's timer (Flow timing against sign-off, Timer).
Both read-backs of run 40 pass with no message while reading: ``func`` gives +0.450 ns of setup and +0.115 ns of hold, ``shift`` +8.232 ns and +0.115 ns, equal to the modes' own SDC (``check/sdc_func.rpt``, ``check/sdc_shift.rpt``).
The views' SDC keeps the ``set_driving_cell`` of the functional constraints, as the block was signed off with it.

The ECO revision
----------------

The ECO revision adds the hysteresis margin and the overrun flag to the base (Specification, Engineering changes).
Run 59 builds both ECO steps on run 57's database after stage 5_eco4 (Specification, Layout stages after routing), and its sign-off configuration is ``signoff/gibsons_chan_eco.toml``.
Its whole sign-off run gives SIGNOFF PASS with 30 checks passed (``runs/signoff/run59.txt``); the ``frozen`` check finds no change of pins, pin order, outline or clock tree against run 57, and counts 313 cells added, 232 removed, 3 resized and 2 moved over both steps, with 2,176 nets rerouted.
Its views come from ``make views BUILD=build/eco``, and its timing models, SDC, latencies and IR drop must be taken from there and from its sign-off run.

* Registers 0x10 (HYST) and 0x11 (OVRN), reserved and read as 0 in the base, hold the step margin and the sticky overrun flag, and the ID register's revision field reads 0x02 (Interface, Registers).
* The 13 new flops join existing clock leaves and scan chains, so ``clk_core`` has 13 more sinks than the base and the chains grow by those flops.
* Step 1 adds or moves 233 cells and step 2 85, against the limit of 300, in run 59 (``build/eco/reports/6_eco1_cells.rpt``, ``6_eco2_cells.rpt``).

  ======  =====  =======  =======  =====  ===============
  step    added  removed  resized  moved  added or moved
  ======  =====  =======  =======  =====  ===============
  1       231    206      2        2      233
  2       84     27       1        1      85
  ======  =====  =======  =======  =====  ===============

* Step 2's 84 added cells include one antenna diode (diode_2). In runs 34 and 35 sign-off's frozen count of cells added left out the one antenna diode that the steps placed (Runs, Release 1.5, ECO 3 cell count).
* On run 59 ``make views`` passes at ss, tt and ff, with both SDC read-backs equal (setup +0.034 ns, hold +0.108 ns in ``func``), and ``make measure`` fails at ss on 19 clock pins, the base's seven and 12 ``u_regs`` and ``u_banks`` flops at 0.159 ns (Clocks).

The third revision
~~~~~~~~~~~~~~~~~~

The third revision adds work-conserving dispatch (ECO 3) to the ECO revision (Specification, Work-conserving dispatch).
Step 6_eco3 builds it on the ECO revision's routed database, its sign-off configuration is ``signoff/gibsons_chan_eco3.toml``, and its views come from ``make views`` with the third revision's settings (Views).
Run 42 builds step 6_eco3 on run 41's database, with the splice of commit 01b22ac. The third revision of the present RTL has no layout (run 60; Runs, Runs 59 and 60).
Its whole sign-off run gives SIGNOFF PASS with 30 checks passed (``runs/signoff/run42.txt``); the ``frozen`` check finds no change of pins, pin order, outline or clock tree against run 41, and counts 269 cells added, 19 removed, 14 resized and 10 moved, with 1,214 nets rerouted.

* ECO 3 adds no register, so registers, scan chains and clock sinks are the ECO revision's. The ID register's revision field reads 0x03.
* Step 6_eco3 adds 269 cells, moves 10, resizes 14 and removes 19 (``build/eco3/reports/6_eco3_cells.rpt``): 279 added or moved, against the limit of 300.
* On run 42 ``make views`` passes at ss, tt and ff, with both SDC read-backs equal (setup +0.069 ns, hold +0.115 ns in ``func``), ``make equiv-final`` and ``make scan-flush`` pass, and ``make measure`` fails at ss on the 11 entries of run 40 (Clocks).

Sign-off figures
----------------

The next table gives sign-off's figures of the base and the ECO revision of the present RTL (runs 57 and 59), and of the three revisions of commit 38272e9 (runs 40, 41 and 42), from ``runs/signoff/run57.txt``, ``run59.txt``, ``run40.txt``, ``run41.txt`` and ``run42.txt``.

======================================  ========  ========  ========  ========  ========
figure (sign-off)                       run 57    run 59    run 40    run 41    run 42
======================================  ========  ========  ========  ========  ========
``clk_core`` insertion delay, ss (ns)   3.718     3.720     3.669     3.674     3.675
clock skew, ss (ns)                     0.451     0.456     0.329     0.326     0.312
port skew, ss (ns)                      0.283     0.286     0.106     0.110     0.111
clock-pin slew at tt (ps)               98.2      98.5      88.7      89.0      88.9
setup, ``func``, ss (ns)                +0.052    +0.034    +0.451    +0.070    +0.070
hold, ``func``, ff (ns)                 +0.108    +0.108    +0.116    +0.116    +0.116
setup, ``shift``, ss (ns)               +7.887    +7.924    +8.232    +8.231    +8.231
registers                               23,683    23,696    23,187    23,201    23,201
IR drop (%)                             0.77      0.77      0.75      0.75      0.75
IR drop (mV)                            13.8      13.8      13.5      13.5      13.5
power at tt (mW)                        308.3     308.5     311.3     311.6     311.8
macro power (mW)                        109.3     109.3     109.3     109.3     109.3
clock power (mW)                        53.4      53.5      54.8      54.9      54.9
======================================  ========  ========  ========  ========  ========
