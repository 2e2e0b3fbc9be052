Flow timing against sign-off
============================

On the same final layout the flow's final report read setup about 0.28 ns under sign-off's: run 20 +0.298 ns against +0.581 ns, run 23 -0.296 ns (TNS -2.927 ns) against +0.007 ns.
The ECO steps and the base's ECO rounds repaired against that reading.
This record gives the cause, the change, and the endpoints before and after it.

Method
------

``scripts/flow_timing_paths.tcl`` takes the flow's 20 worst setup endpoints at ss on run 23's final layout (commit cfd3f16) and writes their paths in the layout tool's timer in three readings.
``scripts/flow_timing_compare.py`` compares each path with sign-off's timing folder of run 23 (``timing/func/ss_100C_1v60``): the slack from ``sta.tsv`` at every endpoint, and the terms of the paths that ``setup.rpt`` holds (9 of the 20).
``scripts/spef_compare.py`` compares the flow's SPEF files with sign-off's.
The tables are in ``runs/flow_timing_run23.txt``, which the first two scripts generate.
Sign-off's folder of run 23 was later overwritten by run 26's, so only that file's header was written again, by the generator's ``--rewrite-header``, and its table stands as commit 45d5f76 added it.

=======  ================================================  ====================================================
reading  parasitics                                        order
=======  ================================================  ====================================================
before   the layout tool's extraction (flow/finish.tcl     constraints, then parasitics
         at commit f3bbf1a)
middle   OpenROAD's OpenRCX (``flow/extract.tcl``)         constraints, then parasitics
after    OpenROAD's OpenRCX (``flow/extract.tcl``)         parasitics, constraints, parasitics again
=======  ================================================  ====================================================

Terms
-----

Sign-off's timing folder reads the layout as follows (its ``sta.tcl``, ``sta.log.cmd`` and ``parasitics/*.tcl``, read, not run):
OpenROAD's OpenRCX extracts each corner from the final DEF with the kit's per-cut via resistance and ``define_process_corner -ext_model_index 0``; the timer reads one corner a session, the SPEF file before and after the constraints, with propagated clocks and on-chip variation.

The terms of the 9 paths that sign-off's ``setup.rpt`` holds, flow before the change against sign-off (``runs/flow_timing_run23.txt``):

==========================  ================================  ====================================================
term                        difference, before - sign-off     cause
==========================  ================================  ====================================================
data path delay             +0.256 to +0.473 ns               8.2% more wire capacitance in the layout tool's extraction
load on the data path       +26 to +78 fF (+5 to +12%)        the same
launch clock latency        -0.042 ns (registers)             the clock tree's wires read other values
capture clock latency       -0.031 to -0.034 ns               the same
CRPR                        -0.003 ns                         the same
setup time                  -0.010 to +0.004 ns               slews at the endpoint
port reference latency      +0.088 ns (``cfg_addr``)          other parasitics, and the reference pin chosen
                                                              before the parasitics were read
derates, uncertainty        equal                             the same constraints
==========================  ================================  ====================================================

Endpoint 4 (``u_tracker.g_memory[1].u_update.p0_wdata[1]``) is left out of the setup time range: sign-off's ``setup.rpt`` holds its path for the other data edge (setup time -0.496 ns against -0.325 ns, data path 7.916 ns against 8.389 ns).

The SPEF files of run 23's final layout, over the 114,085 nets that both hold (``scripts/spef_compare.py``):

======  =========================================  ============================  ================================
corner  capacitance, layout tool against OpenRCX   capacitance per net, median   wire resistance per net, median
======  =========================================  ============================  ================================
ss      1,186.659 pF against 1,096.452 pF          1.236                         0.969
ff      933.921 pF against 886.697 pF              1.197                         0.979
======  =========================================  ============================  ================================

The layout tool's extraction engine is its own (Tools, Extraction).
It keeps 1,939,477 couplings where OpenRCX keeps 1,325,142 at 0.1 fF.
Its older engine versions gave 1,109.5 pF at ss, still 1.2% over OpenRCX, with 2.6% less resistance, and were not taken.

Cause
-----

- The parasitics: the layout tool's extraction reads 8.2% more capacitance at ss than OpenRCX from the same rules file.
  The middle reading (OpenRCX, constraints first) moves every endpoint to within 9 ps of sign-off; the tracker paths to within 1 ps.
- The order: with the constraints read before the parasitics, ``at_mean_arrival`` (``constraints/func.sdc``, PORT BUDGETS) chooses the ports' reference pins from a tree without extracted wires, and the ports' nets keep the loads of that reading.
  The ``cfg_addr`` paths read 8 ps under sign-off in the middle reading and within 1 ps in the after reading.
- Derates, uncertainty, CRPR settings and libraries agree; the SRAM Liberty copy that the flow reads (``scripts/macro_views.py``) drops only the 0.04 ns slew limit and changes no delay.
  The two timers differ on some state-dependent arcs, which the paths of run 23's table do not cross (Timer below).

Timer
-----

The same comparison on the base's final layout of run 24 (commit 45d5f76, ``runs/flow_timing_run24.txt``) leaves a third cause.
With OpenRCX's parasitics read as sign-off reads them, 14 of the 20 worst endpoints lie within 1 ps of sign-off, and 6 lie 41 to 128 ps under it, all in ``u_fft.g_stage[2].g_rotate.u_rotator.g_multiply.u_cmul`` behind ``u_twiddle.w_im[3]``.
On that path the layout tool's timer and OpenSTA read the same pins, slews and loads, and the layout tool's delays are longer on two arcs:

=================================================  ===========  ============  ==========
arc (ss, same input slew and load)                 layout tool  OpenSTA       difference
=================================================  ===========  ============  ==========
``remap24383`` o22ai_1, B2 rise to Y fall          0.334 ns     0.270 ns      +0.065 ns
``u_cmul._5205_`` fa_2, B fall to SUM rise         1.234 ns     1.113 ns      +0.121 ns
=================================================  ===========  ============  ==========

Both arcs are state-dependent in the Liberty file; the two timers evaluate them differently.
The difference makes the layout tool's reading lower than sign-off's, so repairs in the layout tool act on these paths early, never late.

Change
------

- ``flow/extract.tcl`` runs OpenRCX in OpenROAD on a written DEF, one session a corner (about 35 s for three corners side by side).
- ``flow/extraction.tcl`` holds the procedures that the stages call: ``extract_corners``, ``read_corner_spefs`` and ``read_constraints_on_routed`` (parasitics, constraints, parasitics again).
- ``flow/route.tcl``, ``flow/eco.tcl``, ``flow/eco_functional.tcl`` (each repair round) and ``flow/finish.tcl`` extract with it; every SPEF file of the flow is OpenRCX's, and the repairs read it as sign-off's timing reads it.
- ``flow/final_timing.tcl`` times the final layout in OpenSTA in OpenROAD, each mode and corner in a session of its own, from the final DEF and SPEF, with on-chip variation (``build/*/reports/6_final_timing.rpt``).
  The layout tool's timer stays in the repairs, which run in that tool.
- On run 23's final layout the three SPEF files that ``flow/extract.tcl`` writes equal sign-off's byte for byte below their headers, and on run 24's the ss file too.
- ``scripts/flow_timing_compare.py`` fails on a cut path file: ``runs/flow_timing_run23.txt``'s first input cut at 30,000 bytes ends it with "the path of line 309 has no slack line".

Results
-------

Run 23's final layout, ECO revision (the layout tool's timer for the before and after columns; the tracker and register-port paths have no arc of the table above):

======================  ===========  ==========  ==========
figure                  before       after       sign-off
======================  ===========  ==========  ==========
setup WNS at ss, func   -0.296 ns    +0.007 ns   +0.007 ns
setup TNS at ss, func   -2.927 ns    0           0
hold WNS at ff, func    +0.110 ns    +0.107 ns   +0.107 ns
setup WNS at ss, shift  -1.205 ns    +9.865 ns   +9.865 ns
======================  ===========  ==========  ==========

The largest difference over the 20 endpoints after the change is 0.8 ps.
The shift row's "before" figure timed ``constraints/shift.sdc`` on top of the functional constraints; the after figure times shift alone.

Run 24's final layout, base (the flow's final report, ``build/base/reports/6_final_timing.rpt``, against sign-off run 24):

======================  =============================  ==========
figure                  flow, final report (OpenSTA)   sign-off
======================  =============================  ==========
setup WNS at ss, func   +0.581 ns                      +0.581 ns
hold WNS at ff, func    +0.107 ns                      +0.107 ns
setup WNS at ss, shift  +9.877 ns                      +9.877 ns
hold WNS at ff, shift   +0.107 ns                      +0.107 ns
======================  =============================  ==========

The layout tool's timer on the same files reads +0.541 ns at ss in ``func`` (``runs/flow_timing_run24.txt``, endpoint 1).

Left as it is
-------------

- The clock tree repair after routing (``flow/route.tcl``) evens out the routed tree against the layout tool's own extraction, since it runs inside that tool and cannot call OpenROAD (Tools, Extraction).
- Repairs on estimated wires (``estimate_parasitics``) before detailed routing keep their margins.
- The repairs read the layout tool's timer, which lies up to 128 ps under OpenSTA on paths through the arcs above.
