Clock structure of clk_core
===========================

Run 16 builds the ``clk_core`` tree with the tree builder alone, from a pin on the west edge.
At ss its registers see 4.5 ns of insertion delay, and sign-off reads 0.418 ns of skew with the 5% derates, since the derates act on every branch that two registers do not share.
Run 17 tried a trunk from a pin in the middle of the south edge to eight taps and to the lane clock gates (Specification, Clock trees, Trunk from the south edge).
The trial took sign-off's clock latency from 4.503 to 3.856 ns and its skew from 0.418 to 0.330 ns, and it failed sign-off on one setup path, on 15 slew pins and on one port buffer.
Run 20 took the same pin and trunk on the floorplan of Global-route overflow: three attempts, Attempt 3: no density raise for routability, and a met2 budget of its own in the gaps, with the ECO stage's setup repaired again after its slew buffers, and passed the whole sign-off run (Runs, Run 20: the clock trunk, signed off).
The trunk (``flow/clock_trunk.tcl``), the pin and the tree stage's reports are part of the flow from commit 0b25b79.

The trial started from run 16's database at pin placement (commit 90250f7), with three changes in a worktree of its own:

* the pin placement put ``clk_core`` on met2 at x 1,670.95 um of the south edge;
* a trunk script, sourced by ``flow/cts.tcl`` before the tree builder, built the trunk and moved the sinks to it, and ``flow/cts.tcl`` listed the trunk's leaves and each gate's registers in ``4_cts_timing.rpt``;
* ``flow/eco.tcl`` named each round's antenna diodes after the round.

The last change stays in the flow.
The trial's second ECO round stopped on a name that the first round had taken (``invalid command name "NULL"`` at ``eco.tcl`` line 56), since each round counted its diodes from 0; run 16's second round had no diode to add.

Commands, from the worktree::

    make cts BUILD=build/base THREADS=4
    make finish measure BUILD=build/base THREADS=4
    signoff run signoff/gibsons_chan.toml --only slack,clocks,electrical --out build/signoff/clock

Tree builder settings
---------------------

Before the full run, three settings were tried at the tree stage on run 16's scan database, with the pin moved in the same session.
Figures are rising arrivals at ss on placement estimates.

=======================================  ==============  ====================  ====================
setting                                  tap drivers     ungated registers     lane registers
=======================================  ==============  ====================  ====================
clkbuf_16 H, ``-clk_nets`` taps, gates   3.37 to 3.49    4.66 to 4.74 (mean)   6.93 to 7.07 (mean)
clkbuf_16 H, no ``-clk_nets``            3.3 to 3.4      5.64 to 5.80          5.64 to 5.80
clkinv_16 H and lane branch, held        2.32 to 2.37    3.81 to 3.96          3.81 to 3.96
=======================================  ==============  ====================  ====================

With ``-clk_nets`` the tree builder built one tree on each listed net and balanced none against another, so the lane registers arrived 2.2 ns after the ungated ones; that tree stage ended at -0.349 ns of setup at ss after repair.
Without the list it kept the trunk's held cells and balanced every register, gated or not.
A clkbuf_16 took 0.33 to 0.40 ns a stage over 280 to 450 um, and a trunk of 11 such stages took 3.4 ns to the taps.
The trunk's nets need ``dont_touch`` as well as its cells: without it, the tree builder put 0.9 ns of buffers between the port and the first inverter.
The tree builder alone from the south pin gave a mean register arrival of 4.32 ns in that session; a run of the flow with the pin moved and no trunk gave 4.378 ns, with +0.207 ns of setup at ss against run 16's +0.363 ns at the tree stage.

Before and after
----------------

Run 16's figures come from its own reports and ``runs/signoff/run16.txt``, the trial's from its ``build/base/reports`` and ``build/signoff/clock``.
Tree-stage figures are from ``4_cts_timing.rpt`` on placement estimates, ``make measure`` figures from ``clocks_ss.rpt``, ``clocks_ff.rpt`` and ``clocks_tt.rpt`` on the final extracted layout.

=====================================================  =====================  =====================
figure                                                 run 16                 trial
=====================================================  =====================  =====================
``clk_core`` pin                                       west, y 740.18         south, x 1,670.95
mean register arrival, ss, tree stage (ns)             4.476                  3.904
latency min to max, ss, tree stage, derated (ns)       4.018 to 4.528         3.463 to 4.051
latency min to max, ff, tree stage, derated (ns)       1.576 to 1.828         1.417 to 1.660
tree builder's own skew estimate (ps)                  75.1                   127.2
clock cells of clk_core at the tree stage              2,824                  2,718 and the trunk's 47
clk_core setup WNS, ss, tree stage (ns)                +0.363                 +0.113
hold WNS, ff, tree stage (ns)                          +0.100                 +0.101
min / mean / max latency, ss, final (ns)               4.427 / 4.622 / 4.803  3.916 / 4.022 / 4.229
latency spread at the sinks, ss / ff / tt (ns)         0.377 / 0.125 / 0.212  0.312 / 0.133 / 0.196
register skew, derates and CRPR, ss / ff (ns)          0.558 / 0.187          0.507 / 0.200
worst register or SRAM clock-pin slew, ss / ff / tt    0.136 / 0.061 / 0.083  0.137 / 0.064 / 0.086
worst slew on another tree pin, ss (ns)                0.397                  0.380
setup WNS, ss, after detailed route (ns)               -0.141                 +0.090
setup WNS, ss, final (ns)                              +0.023                 -0.503
hold WNS, ff, final (ns)                               +0.113                 +0.125
global-route overflow after the tree (tracks)          4,750                  5,575
sign-off clock_latency_ns                              4.503                  3.856
sign-off clock_skew_ns                                 0.418                  0.330
sign-off port_skew_ns                                  0.205                  0.173
sign-off clock_slew_ps                                 79.3                   83.7
sign-off setup, func, ss (ns)                          +0.056                 -0.425
sign-off hold, func, ff (ns)                           +0.109                 +0.112
=====================================================  =====================  =====================

Clock power was not read for the trial; run 16's sign-off gave 52.0 mW for the clocks on the workload at tt.

Sign-off's lines on the trial (the clocks check passed, 22 of 22 items)::

    FAIL  slack        44 of 45 items passed, 309 s
            fail setup/func/ss_100C_1v60: -0.42499 ns (at least 0), u_fft.u_rotator512.g_multiply.u_cmul.ir_high[0]$_DFF_P_/Q
            to u_fft.u_rotator512.g_multiply.u_cmul.out_data[11]$_DFF_P_/D; 1 of 58717 endpoints miss, by 0.425 ns in all
    FAIL  electrical   16 of 19 items passed, 307 s
            fail slew/func/ss_100C_1v60: 15 pins over; worst scan_en_buf_0_20/A 1.26 ns (at most 1), load_slew32938/A 1.236 ns (at most 1)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[7]

Cause
-----

The failing path runs from a multiplier register of ``u_fft.u_rotator512`` in the row gap below FRM (531.8, 231.2 um) to its output register above FRM (638.9, 1,060.8 um).
Run 16 has the same two registers in nearly the same places, and meets.
In the trial the slew check after routing listed the net's driver (``u_cmul._4718_``, a clkinv_4), each ECO round put a buffer after it once its own setup repair was done, and the rounds' slew repair hung a chain of load buffers on the long wire: 2.34 ns of buffers in all.
The worst setup slack at ss was +0.299 ns before the first ECO round, -0.264 ns after it and -0.491 ns after the second, on one endpoint each time (``5_eco.rpt``, ``5_eco2.rpt``).
The clock adds to it: the launch register takes the south-west tap and the capture register the north-west one, which split at the trunk's root, so the derates act on about 3 ns of clock on each side and the launch clock arrives 0.469 ns after the capture clock, CRPR included.
The transform's logic wraps round FRM and FFT512, and an H whose first split separates the strips above and below them puts the two ends of every such path on branches that split at the root.

The 15 slew misses are four ``scan_en`` tree buffers (up to 1.26 ns), five cells of the same buffer chain, the ``rst_ft_n`` port, an antenna load gate, a read-data register of bank 3 and three write-address enables of bank 3 (1.02 to 1.24 ns against 1.0 ns).
None is on the clock, and neither is the missing buffer on ``scan_in[7]``. Run 16 has none of these misses; the trial placed the design again with the moved pin, and its repairs and ECO rounds left them.

What was not done
-----------------

* The insertion aim of 3.0 ns is not reached by any setting tried. A lane register sees the clock about 1.8 ns after its gate's clock pin, and the trunk reached the gates' branch at 1.94 ns.
* A grouping of the taps by unit, which would keep each multiplier's registers on one tap, was not tried.
* The ECO stage's slew buffers are not followed by a setup repair; that is left as it is.
* The sign-off checks other than slack, clocks and electrical were not run on the trial.

Run 20
------

Run 20 (commit 0b25b79) builds the trunk of the trial on the new floorplan, from the same scripts, and takes the layout through both ECO rounds and finish.
Its worst setup slack before the ECO rounds was +0.298 ns, and the rounds kept it, since setup is now repaired again after the slew buffers.

=============================================  ==========  ==========  ==========
figure                                         run 16      trial       run 20
=============================================  ==========  ==========  ==========
mean register latency, ``make measure`` (ns)   4.622       4.022       4.023
latency spread at the sinks (ns)               0.377       0.312       0.351
worst register or SRAM clock-pin slew (ns)     0.136       0.137       0.136
sign-off clock latency (ns)                    4.503       3.856       3.858
sign-off clock skew (ns)                       0.418       0.330       0.324
sign-off port skew (ns)                        0.205       0.173       0.152
sign-off setup, func, ss (ns)                  +0.056      -0.425      +0.581
sign-off hold, func, ff (ns)                   +0.109      +0.112      +0.107
clock power (mW)                               52.0                    52.7
=============================================  ==========  ==========  ==========

The figures come from ``make measure`` (``build/base/reports/clocks_ss.rpt``) and the whole sign-off run (``runs/signoff/run20.txt``).
The aims of 3.0 ns of insertion and 0.30 ns of sign-off skew are missed by 0.86 ns and 0.024 ns.

