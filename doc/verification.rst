Gibsons-CHAN verification
=========================

``gibsons_chan`` is verified in three revisions: the base, the ECO revision (ECO 1 and ECO 2) and the third revision (ECO 3).
Sign-off runs the self-checking testbench on the RTL and the netlists, with coverage and mutants, and proves each netlist equal to the RTL.
Unit benches, a four-state check, the dispatch probe, mutant proofs, the clock report, the scan shift, the floorplan check and the views' checks cover the rest (Own checks).
The figures below come from the whole sign-off runs 33 (base), 34 (ECO revision) and 35 (third revision), excerpted in ``runs/signoff/run33.txt``, ``run34.txt`` and ``run35.txt`` and recorded in ``runs/signoff.csv``.
Releases 1.4 and 1.5 rebuilt the three layouts from a clean clone with the same figures (Runs, Release 1.4; Runs, Release 1.5).

Testbench
---------

The top-level testbench is ``tb/gibsons_chan_tb.sv``.
It checks the output beats, the reports and the feed-through edges against its own reference, and prints ``BENCH PASS`` only when no check failed.
A run that checks no output beat (``cfgreset`` excepted) or fewer than 100 ``clk_ft`` edges of the feed-through fails.
Sign-off's bench check runs the 12 runs that ``design.json`` lists: ``workload``, ``latency``, ``reports``, ``slew``, ``sets``, ``backpressure``, ``input``, ``resets``, ``cfgreset``, ``trkread``, ``tone1`` and ``gaps``.
The ``workload`` run is the sustained workload: it prints ``FIGURE block_cycles``, ``lanes`` and ``windows_per_block``, and its activity gives sign-off's power figure.
The ``latency`` run prints ``FIGURE report_latency``.
In every run the bench fails a ``cfg_ack`` that rises without ``cfg_req``, before the core leaves reset, or at the third or a later ``clk_cfg`` edge after ``rst_core_n`` falls.
It has no dropped request, and it allows a rise at the first and second edge after ``rst_core_n`` falls, as Interface, Register port, does.
``tb/gibsons_chan_tb.sv`` is a locked file, so dropped TRK_ENTRY reads and core resets in a handshake are tested at the ports by ``tests/top/cfgdrop`` (Register port bench), and requests raised while ``rst_cfg_n`` is low by ``tests/top/cfgtake`` (Register port reset bench).
Sign-off's gatesim check runs the bench on the synthesized and the final netlist, and passes in runs 33, 34 and 35.

Sign-off's bench, coverage and mutant figures:

===========================  =====================  ===========  ===========  ===========
figure                       specification          run 33       run 34       run 35
===========================  =====================  ===========  ===========  ===========
block_cycles                 1,024                  1024         1024         1024
windows per block            128 a lane, 6 lanes    768          768          768
report_latency (clocks)      5 at most              4            4            4
lines covered                90%                    99.5%        99.8%        99.8%
branches covered             90%                    99.4%        99.7%        99.7%
mutants killed               85% of 30              28 (93%)     28 (93%)     28 (93%)
control mutants killed       70% of 20              15 (75%)     15 (75%)     14 (70%)
===========================  =====================  ===========  ===========  ===========

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - What it runs
   * - ``make test-function``
     - sign-off's lock, design, bench, coverage and mutant checks on the base
   * - ``make test-eco-bench``, ``make test-eco-function``
     - the bench alone, and the bench with coverage and mutants, on the ECO revision's patched copy (``make eco-src``)
   * - ``make test-eco3-bench``, ``make test-eco3-function``
     - the same on the third revision's patched copy (``make eco3-src``)

ECO revision and third revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model (``model/chan_model.py``) holds the base's step rule (``step_rule_base``, with sat13), the ECO revision's rule (``step_rule``, 14-bit sum, margin) and the flag.
Its tests run the ECO rule against the base rule for all base offsets and addends at m = 0.
They show that a form of the ECO rule that clips the sum with sat13 fails the check that center x 4096 + offset follows the sum.

The ECO revision's bench is the base bench with ``eco/3_bench.patch``.
It runs all base runs, three of them with a margin, and four ECO tests after a base test.

==============================  ================================================================================
run                             ECO checks
==============================  ================================================================================
workload, latency               base behavior at margin 0, and ``FIGURE report_latency`` at most 5
reports, slew, sets             the base runs with margins 7, 3 and 11, each beat and entry against the bench's reference
hyst (after tone1)              each margin at s = T-16, T, -T, -T-16, T-16+2032 and -T-2048, with exact entries
hyst (after tone1)              offset -T with arg +127 and -128 at margins 1 and 15, with exact entries
hyst (after tone1)              240 random updates at random margins, center x 4096 + offset against the sum, and the offset inside the band
hyst (after tone1)              dithering at margins 0 and 2 (12 and 0 moves in 12 updates)
hystsweep (after trkread)       each margin, sweep steps to t = T-1, T, -T and -T-1, exact bases in the two windows after the slew is set, beats and entries against the reference
inflight (after input)          a margin write at edges a-3 to a+5 of an update accepted at edge a
overrun (after gaps)            40 bursts with ``out_ready`` high and low through a window, 800 bursts with dispatch enabled and disabled, clears at and around the set edge, each reset alone
cfgreset                        HYST and OVRN reads and writes, and a write of 16
cfgreset                        all-ones writes to CTRL, TRK_ID, COEF0 to COEF7, HYST and OVRN, read back against the field masks
cfgreset                        ``rst_cfg_n`` in each of 10 ``clk_cfg`` cycles of a HYST write, and ID reads revision 0x02
==============================  ================================================================================

The hysteresis test reaches an offset of T - 1 only through the sweep (run ``hystsweep``), because a report moves the offset in steps of 16.
So the sums from T - 1 with arg +127 and -128 are checked in the model and not in the bench.

The third revision's bench is the ECO revision's with ``eco/eco3/2_bench.patch``.
It keeps all runs of the ECO revision's bench, expects ID revision 0x03, and adds the run ``dispatch`` after the base run ``backpressure`` (the design takes 12 runs at most).

==============================  ================================================================================
run                             third-revision checks
==============================  ================================================================================
backpressure, then dispatch     7 ``out_ready`` patterns from ``tests/cases/dispatch/patterns.txt`` (low before the last start clock, across it, in bursts, held over windows), each from its own core reset with a full feed; the jobs dropped in each window, counted at the ports as open bursts less beats of that block, equal the model's count exactly
cfgreset                        ID reads revision 0x03
==============================  ================================================================================

``make test-eco-bench`` and ``make test-eco3-bench`` run in ``make test``, so CI runs the benches of all three revisions.

Dispatch test
~~~~~~~~~~~~~

The model's count comes from ``Dispatch`` in ``model/chan_model.py`` with ``rule='eco3'`` and an ``out_ready`` pattern.
It models the third revision's rule, the preload registers, the flush and the output side: 5 result entries a lane, the start-order grant, the FIFO and ``out_ready`` a clock.
Its start log equals the RTL's, start by start, for the rules of the ECO and the third revision (``model/rtl_check``).
The model's sweep follows the entries left and the port hold of ``chan_tracker``, and ``test_sweep_matches_the_rtl_job_by_job`` compares its jobs, updates, acceptances of reports and clocks of ``rpt_ready`` low with those of ``model/rtl_check/tb_sweep.sv`` in 13 cases, among them 900 ids with a report offered every other clock and a 6-lane placement with 496 of its ids in TRK0 under TRK0 reports; three wrong models of the port hold must each differ from the RTL.
With the sweep of open entries the third revision drops 6 jobs in all (window 4 of ``held10``) against the ECO revision's 8 (2 more in ``held8``, both of them jobs that waited while a free lane stood idle), in the model and in the bench on each revision's RTL (``make dispatch-after``, ``make dispatch-before``).
The model's third revision drops no more jobs than the ECO revision in each back-pressure run of ``model/test_chan_model.py`` (``test_eco3_never_drops_more_jobs_than_eco``).
With ``out_ready`` high it keeps 768 windows per block and the 5-clock report bound.

``make dispatch-after`` runs the test ``dispatch`` with the idle-lane probe (``DISPATCH_PROBE``), which reads ``chan_dispatch`` and each lane's ``owed``.
The probe fails on a dropped job that waited through two clocks in a row with a free lane and no fill, on any such clock, and on a fill into a full lane while a lane was free.
It checks its own drop count against the ports'.
It passes on the third revision with ``idle_drops`` 0 in all patterns.
``make dispatch-before`` runs the same bench on the ECO revision's RTL, where the probe must fail, no pattern may drop fewer jobs than the model gives for the third revision, and all patterns together must drop more.
Sign-off's bench reaches no signal inside the design, so the probe runs only in ``make test``.
Inside sign-off the rule is checked by the exact drop counts.

Unit benches
------------

``make unit-tests`` runs the unit benches in ``tests/unit/``.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Bench
     - Folder
     - Checks
   * - register port
     - ``tests/unit/cfg``
     - the request and acknowledge handshake, each register read against the bench's model, each reset alone, the indirect tracker read and the feed-through stages, from random start states (6 seeds), on the base and on the ECO and third revisions' copies (``REVISION`` 2 and 3 add HYST and the revision field of ID). TRK_ENTRY reads dropped after each of the 4 ``clk_cfg`` edges that follow the request, at 24 ``clk_core`` phases, with the next write checked in the core when ``cfg_ack`` rises. ``rst_core_n`` at 96 points 3.7 ns apart over the first 9 ``clk_cfg`` cycles of a request, with monitors that fail a change of ``cfg_ack`` away from a ``clk_cfg`` edge outside ``rst_cfg_n``, ``cfg_ack`` high from the third edge of a core reset, a rise at its first two edges for an access that the core had not acknowledged before the reset, and a clear of the acknowledge synchronizer by one reset alone. Requests raised after edge 1, 2 or 3 of ``rst_cfg_n`` (``cfg_reset_request``), with ``req_core`` checked low while ``rst_cfg_sync_n`` is low and high at the first edge after. Each mix of ``req_sync``, ``req_taken`` and ``trk_rd_req`` at their reset values, forced for 0.1 ns in each ``clk_core`` cycle of 24 accesses, with both load enables of ``rdata_hold`` checked low (``reset_arrival``). ``TEST=NAME`` runs one test alone
   * - transform
     - ``tests/unit/fft``
     - resets the core in traffic and checks each memory enable of the transform and framer in reset
   * - lanes
     - ``tests/unit/lanes``
     - a lane's gated clock stops in each clock in which the lane holds nothing and is ready. The run ``+start_ready`` (with ``+verilator+rand+reset+2``) forces every lane to the start state ``lane_ready`` = 1 and ``owed`` = 0 from a random start state, with ``rst_n`` low from time 0, and checks the lockstep results, so it fails when a lane's clock gate stays closed in reset (``tests/cases/lanes/gate_closed_in_reset.patch``, ``make bad-copies``)
   * - tracker and dispatch
     - ``tests/unit/tracker``
     - the S5 overrun test, with ``dsp_overrun`` checked in each clock against the jobs still waiting at each window close. In every clock of a sweep the bench counts each memory's open bits at or after the pointer, with its plan, and compares the count with ``u_tracker.left``; it computes the port hold from that count, the queue's room and the short queue, and fails a clock of ``rpt_ready`` low that no report, read or port hold explains, or a clock of ``rpt_ready`` high after a port hold. Its 14 tests pass on the present RTL, and ``make bad-copies`` runs it on broken copies of each term of the count and of the hold (``tests/cases/tracker/``)
   * - output
     - ``tests/unit/out``
     - the start-order grant of Specification, Output, in each clock, against a reference model, for 2, 6 and 7 lanes; lanes with a fixed 25-clock latency and at most 5 results each, phases of ``out_ready`` low that fill every lane, and several lanes that start in one clock; each result taken is checked to come from a start no earlier than the last one taken

Stall-order bench
-----------------

``make top-tests`` runs ``tests/top/stallorder`` on the RTL of the base, the ECO revision and the third revision.
The bench drives the ports of ``gibsons_chan`` alone: it opens bursts with slew 0, writes the coefficients of case ``tones`` and feeds the case at one sample every two clocks, each run from a core reset of its own.

=============================  ==========  ================================================================
run                            bursts      ``out_ready``
=============================  ==========  ================================================================
four bursts                    377, 711,   high through window 1, low for 18 windows (18,432 clocks) from the first clock of window 2
                               64, 902
one burst                      377         high through window 2, low for 20 windows (20,480 clocks) from the first clock of window 3
=============================  ==========  ================================================================

Each beat must equal the case's window line at its burst's base for one window m with block[3:0] = m mod 16, and come from a later window than the burst's beat before it.
A run fails when the results held at the end of its stall are fewer than the FIFO and one full lane keep (9) or more than the FIFO and all lanes keep (34), and the four-burst run fails when no job is dropped.
On the round-robin ``chan_out`` of runs 33 to 35 it fails in all three revisions, with ``beat of id 711 block 3 after its beat of block 7`` in the base and the ECO revision and ``beat of id 377 block 7 after its beat of block 12`` in the one-burst run of the third revision.

Register port bench
-------------------

``make top-tests`` runs ``tests/top/cfgdrop`` on the RTL of the base, the ECO revision and the third revision, with seeds 1 to 4.
The bench drives the ports of ``gibsons_chan`` with ``clk_core`` at 9.615 ns, ``clk_cfg`` at 40 ns and ``clk_ft`` at 10 ns, each started at a random phase from the seed.
It opens 8 bursts with slew 0 and feeds no samples, so each open entry reads ``{1, 8'h00, 13'h0000, center}``.
The host raises each request at a random point of a ``clk_cfg`` cycle.
Each read is checked against the bench's register model.
A monitor counts the accesses that ``chan_regs`` performs (``u_regs.access``, and ``u_regs.entry_done`` for TRK_ENTRY) and its tracker reads (rises of ``u_regs.trk_rd_req``).

==============================  ==============================================================================================
part                            checks
==============================  ==============================================================================================
dropped TRK_ENTRY reads         16 passes of TRK_ID written with an open burst's id, then a TRK_ENTRY read raised after edge c and dropped after edge c+1, c+2, c+3 or c+4; ``cfg_ack`` low up to the drop and at edge c+drop+1; exactly 1 tracker read for the dropped read
the accesses after a drop       a write of TRK_ID or a coefficient raised after edge c+drop+1, then reads of the written register, TRK_ENTRY of an open entry and ID; each with its own data; exactly 1 core write for each host write
core reset in a handshake       ``rst_core_n`` at 160 ns, falling at 97 points 3.7 ns apart over the first 9 ``clk_cfg`` cycles after a request is raised (reads of COEFn, TRK_ID, CTRL and TRK_ENTRY, writes of COEFn), after CTRL, TRK_ID and COEF0 to COEF7 are written with values other than their reset values; a request still held when the reset ends is acknowledged with the reset value, or leaves its write in place; every register is read back after the reset
every ``cfg_ack`` rise          fails a rise while the host holds no request, before the core has performed the request held (for TRK_ENTRY, before the tracker word returned), or after ``rst_core_n`` falls and before the core performs an access after the reset, except at the first two ``clk_cfg`` edges of the reset for a request that the core performed before it; a read so acknowledged must carry the value from before the reset
every ``cfg_ack`` change        fails a change away from a rising ``clk_cfg`` edge, and ``cfg_ack`` high after the third ``clk_cfg`` edge after ``rst_core_n`` falls, before the core performs an access after the reset
==============================  ==============================================================================================

On the RTL of ``8db6cc3``, before the register port change, all 4 seeds of all three revisions fail, with 72 to 104 failures in the drop part and none in the reset part, for example:

* ``cfg_ack rose while the host holds no request``
* ``cfg_ack rose for the write of address 0b before the core performed it``
* ``TRK_ENTRY of an open entry after a read dropped after edge c+4: address 05 reads 00005ac5, expected 800000ca``

On the RTL of ``91b174b``, before ``rst_core_n`` cleared ``cfg_ack`` at a ``clk_cfg`` edge, all 4 seeds of all three revisions fail in the reset part alone, with 10 to 13 failures such as ``cfg_ack changed to 0 3.083 ns after the last clk_cfg edge, 0.000 ns after rst_core_n fell``.

Register port reset bench
-------------------------

``make top-tests`` also runs ``tests/top/cfgtake`` on the RTL of the three revisions, with seeds 1 and 2.
The clocks and the host are those of the register port bench.
The bench opens 18 bursts with slew 0 and feeds random samples at one sample every two clocks with ``out_ready`` high, and asks for at least 34 beats in two blocks before the first reset.
In each part ``rst_cfg_n`` falls with the port idle and the host raises a request after the next ``clk_cfg`` edge and holds it.
A monitor fails an access that ``chan_regs`` performs (``u_regs.access``) or a tracker slot that it takes (a rise of ``u_regs.trk_rd_req``) while ``u_cfg.rst_n`` is low, and a take (a rise of ``u_cfg.req_core``) at any edge but the first after ``u_cfg.rst_n`` rises.

==============================  ==============================================================================================
part                            checks
==============================  ==============================================================================================
CTRL write in ``rst_cfg_n``     a write of CTRL = 0 raised in a 30 us ``rst_cfg_n``: at least 16 beats in the reset's last block, one core access after it, no beat in two blocks from three blocks after the acknowledge, and at least 34 beats in two blocks after CTRL = 1 is written again
12 shorter resets               ``rst_cfg_n`` low 160 ns to 3.16 us with a read of CTRL, a TRK_ENTRY read of an open entry or a coefficient write raised in it: one core access, the read's data, and the written coefficient read back
==============================  ==============================================================================================

On the RTL of ``91b174b`` both seeds of all three revisions fail, for example:

* ``chan_regs performed the write of 01 71.1 ns after rst_cfg_n fell, while the port's reset is asserted``
* ``0 beats in the last block of rst_cfg_n for 18 open bursts: dispatch stopped during the reset``
* ``a TRK_ENTRY read took its tracker slot 78.4 ns after rst_cfg_n fell, while the port's reset is asserted``

Dense bench
-----------

``make dense`` runs ``tests/top/dense`` on the RTL of the base, the ECO revision and the third revision.
The bench opens a set of ids before the feed, feeds one sample every two clocks with ``out_ready`` high, and checks blocks 1 to 11 (to 33 in one run).
A run can add report traffic during the feed (``+traffic``) and TRK_ENTRY reads through the register port (``+reads``).
Reports follow the valid/ready handshake, and only accepted reports count.

The bench follows the sweep through ``u_tracker``'s ``sweep_on``, ``start_position``, ``pointer`` and ``searched``.
A window's jobs are the ids open at its sweep's start, less the ids closed ahead of the pointer, with the ids opened ahead of it.
A close accepted at edge a cancels a job that no lane has started by clock a+5 (Interface, Reports), when the window can still start it then.
Lane starts are seen only through beats, which leave by edge t + 31 + N_LANES (Interface, Output).
A block fails when it has a beat of an id that is not among its jobs, a second beat of an id, a beat of a canceled job, a number of beats other than its jobs that are not canceled (at most 128 x N_LANES), or, with no more jobs than that, no beat of such a job.
A report too near the pointer, a sweep's start or the window's last start leaves its id uncertain, and the block's count must then lie in the range that the bench prints.

The 29 runs of sets take 128 x N_LANES ids at each lane count from 2 to 7 with no report after the opens: ids on consecutive steps of window 1's sweep (Specification, Sweep) from the step that puts them last in the window and from step 0, random sets (a linear congruential shuffle with seeds 1 to 3), and contiguous ids (at 6 lanes ids 0 to 767 and 256 to 1023, so each id is open in some run).
At 6 lanes they also take 307 ids on consecutive steps and 960 random ids, of which 768 are due in each block.
On the RTL before the sweep of open entries 17 of the first 28 runs fail, for example ``block 1 has 254 beats, due 307`` (6 lanes) and ``block 1 has 250 beats, due 256`` (2 lanes); on the present RTL all 29 pass.

The 13 runs with traffic load the sweep as Design review, Sweep of open entries, rows W1 and W2 describe.
Set ``even`` takes the even ids first and then the odd ids.
Traffic ``trk0`` holds ``rpt_valid`` high with updates that change nothing (op 1, arg 0) to even ids at random, and ``spread`` sends them to any id.
Traffic ``churn`` closes an open id at least 60 positions of its memory (120 steps) ahead of the pointer and opens a closed id at least 30 positions behind it, in turn, with 770 to 900 ids open.
Traffic ``close`` closes 900 ids in a random order from feed block 5, each at least 16 positions from the pointer.
Reads ``sparse`` come every 1,000 to 4,000 clocks and ``b2b`` back to back, with TRK_ID on an even open id.
Each run takes 12 windows, the bench's default, except the one that reaches the sweep's check on a second pending start, which needs 34.
The figures below are those of ``tests/top/dense/run.sh`` on the base at commit 674bbf2, the RTL before the entries left and the port hold, and the ECO revision and the third revision give the same beats in every run.
On the present RTL (commit f87acca) all 42 runs pass on the base, every block with its due beats, and the longest stretch of ``rpt_ready`` low is 23 clocks with 128 x N_LANES ids and 188 clocks with 644 ids at 4 lanes.

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - run (LANES:SET:IDS:FIRST:SEED:TRAFFIC:READS:WINDOWS:FROM)
     - beats of blocks 1 to 11
     - result at commit 674bbf2
   * - ``6:even:768:0:1:trk0:none:12:0``
     - 768 in each
     - pass
   * - ``6:even:768:0:1:trk0:sparse:12:0``
     - 767, 767, 767, 766, ... 764 of 768
     - fail (W1)
   * - ``4:even:512:0:1:trk0:sparse:12:0``
     - 511, 511, 511, 510, ... 508 of 512
     - fail (W1)
   * - ``7:even:896:0:1:trk0:sparse:12:0``
     - 895, 895, 895, 894, ... 892 of 896
     - fail (W1)
   * - ``6:even:768:0:1:trk0:b2b:12:0``
     - 738, 713, 682, 649, ... 433 of 768
     - fail (W1)
   * - ``6:even:768:0:1:trk0:b2b:34:0``
     - none printed
     - fail (W1): ``!(first_step & start_wait)`` in ``chan_tracker`` at 374.9 us
   * - ``6:even:900:0:1:trk0:none:12:0``
     - 760, 717, 700, 693, then 690 of 768
     - fail (W1)
   * - ``2:even:388:0:1:trk0:none:12:0``
     - 256, 223, 212, 209, ... 207 of 256
     - fail (W1)
   * - ``4:even:644:0:1:trk0:none:12:0``
     - 512, 424, 396, 380, ... 362 of 512
     - fail (W1)
   * - ``6:even:900:0:1:spread:none:12:0``
     - 768 in each
     - pass
   * - ``6:random:900:0:1:churn:none:12:0``
     - 698, 733, 749, 752, ... 751 of 768
     - fail (W2)
   * - ``7:random:900:0:2:churn:none:12:0``
     - 803 to 879, each its due count but for one job of block 4
     - fail (W2)
   * - ``7:contiguous:1024:0:1:close:none:12:5``
     - 896, 895, 766, 373, then 124, with 896, 896, 766 to 767, 373 to 376 and 124 due
     - fail (W2)

At 7 lanes the churn leaves 791 to 880 jobs a window, fewer than the 896 that the lanes serve, and seeds 1 and 3 to 8 give every job its beat in blocks 1 to 23.

The 14 runs of closes of waiting jobs check that a close costs the lanes no start clock (Specification, Dispatch).
The bench reads ``u_dispatch``'s ports and its ``drop`` signal through the hierarchy.
A window's due count is then its jobs that reach dispatch, less those dropped on a full queue and those that a close cancels while they wait, and at most 128 x N_LANES.
Each block must give exactly its due count of beats, one lane start for each beat, and no flushed job while the due count is at most 128 x N_LANES.
Traffic ``lateclose`` (Input A) opens 1,024 ids at 7 lanes and closes open ids in a random order at the highest rate from position 974 of feed block 8.
Traffic ``tailhit`` takes 128 x N_LANES + 128 ids and closes jobs that wait in the queue and in the next-job registers from position 974 to 1011 of every window.
Traffics ``churnover`` and ``churnhit`` are ``churn`` above 128 x N_LANES ids, and ``churnhit`` closes waiting jobs ahead of the pointer.
Traffic ``nexthit`` closes, once a window, the job of a next-job register while the round's last lane is still empty, which leaves 897 or 898 jobs due at 7 lanes.
The figures are those of ``tests/top/dense/run.sh`` on the working tree of commit 351c0ad (after) and on the RTL of commit ae51cc0 (before), on all three revisions.

.. list-table::
   :header-rows: 1
   :widths: 40 34 26

   * - runs
     - before (commit ae51cc0)
     - after (commit 351c0ad)
   * - ``lateclose`` at 7 lanes, seeds 2, 7 and 9
     - 895 beats with 896 due, in one block each
     - 896
   * - ``tailhit`` at 2 to 7 lanes
     - 3 to 9 of 9 blocks short by 1 to 3 beats (254 of 256 to 887 of 888)
     - every block its due count
   * - ``churnhit`` at 6 and 7 lanes
     - 11 and 9 blocks short (765 of 766, 890 of 891)
     - every block its due count
   * - ``nexthit`` at 7 lanes, 2 runs
     - 895 of 896 in 9 and 8 blocks
     - 896
   * - ``churnover`` at 7 lanes
     - pass
     - pass

On the RTL before, 5 to 196 lane starts a run fall off the clocks 0, 8, ..., 1016, and after none does.
A copy of the mended RTL with the second load tied off passes every run but the two ``nexthit`` runs, which fail with 895 of 896 beats.
A copy in which a cancelled first entry costs a load clock passes all 56 runs, since no run closes the first live entry in the clock that loads it (Known weaknesses).
In these windows the sweep hands dispatch 128 x N_LANES + 2 to 6 jobs and loses the rest at E3, so a block with more open ids than 128 x N_LANES can give fewer beats once closes cancel waiting jobs, for example 762 beats at 6 lanes with about 870 ids open (Known weaknesses).

Probe bench
-----------

``tests/top/probe/tb_probe.sv`` is a second bench of ``gibsons_chan``.
It drives the ports as the stall-order bench does, with 48 bursts opened after each core reset, and checks rules of the specification on signals inside ``dut``.
``make probe`` runs it on the RTL of the base, the ECO revision and the third revision, and ``make probe-bad`` on four mutated copies of ``rtl/``.
One run simulates 192 us and takes 0.25 s of run time after a 45 s build, and passes in all three revisions (``make probe`` at commit e1145b4).

==============================  ==========================================================================  =====================================
rule (Specification)            check                                                                       fired on the base
==============================  ==========================================================================  =====================================
Window lanes, clock gate        ``g_lane[l].u_lane.gate_en`` low in each clock with no ``lane_start``,      15,336 to 16,589 clocks a lane
                                ``lane_ready`` high and ``owed`` 0, sampled at the falling edge
Read window, dropped jobs       no ``u_dispatch`` slot valid with ``slot_parity`` equal to the closing      3 flushes with jobs of the closing
                                window's ``current_parity`` in the clock after ``flush``                    window in the queue
Resets, ``rst_core_n``          ``write_en`` of ``u_butterfly512``, ``u_butterfly256`` and                  3 falls with a write enable high,
                                ``u_butterfly128`` at 0 1 ns after ``rst_core_n`` falls, and at each        185 cycles in reset
                                falling ``clk_core`` edge while it is low
Register port, acknowledge      ``u_cfg.u_ack_sync.stage1`` and ``q`` at 0 1 ns after both resets fall,      2 falls of each reset alone and 1 of
                                and ``q`` still 1 1 ns after one reset falls alone with ``q`` at 1           both with ``q`` at 1 (commit 5afef11)
==============================  ==========================================================================  =====================================

``out_ready`` is low for three blocks from block 3 of the first run, so the lanes fill and jobs stay in the queue at the flushes.
The core reset falls twice in traffic at a clock in which ``u_butterfly128.write_en`` is high.
Each reset in a handshake (``rst_cfg_n`` alone twice, ``rst_core_n`` alone twice, then both) falls 2 ns after a falling ``clk_cfg`` edge at which ``u_ack_sync.q`` is 1, during a read of ID.
The bench fails when a kind of check never fires, when fewer than two core resets fall with a write enable high, and on its 2 ms watchdog.
It reads signals inside ``dut``, so it does not run on a netlist, and it is not an ``[[extra_bench]]`` of the sign-off configurations.
Sign-off's mutant check builds each bench against a flattened copy of the design, in which these hierarchical names do not exist.
With the bench added as ``[[extra_bench]]`` to ``signoff/gibsons_chan.toml`` at commit e1145b4 (a change not kept), ``signoff run signoff/gibsons_chan.toml --only lock,design,bench,coverage,mutants`` passed design, bench and coverage, and ended the mutant check with ERROR: ``the bench does not build: Can't find definition of 'rst_n' in dotted variable/method: 'dut.rst_n'``.
The mutants of the table below that the probe bench kills therefore stay survivors of sign-off's mutant check where sign-off draws them.

Four-state check
----------------

``make xcheck`` runs a short four-state simulation of the RTL (``tests/xcheck/``).
It fails on a control output that is unknown after reset, and on a register that the RTL resets that is unknown in reset or after it.

Mutants
-------

Each mutant that sign-off's mutant check left alive stands as a patch in ``tests/cases/mutants/`` (Design history, Mutants).
A kill is a check that passes on ``rtl/`` (``make unit-tests``) and fails on a copy with the patch, naming the fault (``make bad-copies``).
A proof runs the equivalence checker on a port view of the mutated module against the same view of the module as written (``make mutant-proofs``, ``tools/mutant_equiv.sh``).
After the reset, each power-up of the mutant must act as one of the original, with registers free, ``golden_x: dont_care``, and data outputs counted only under their valid.

On the present RTL (commit 351c0ad) sign-off's mutant check in run 57 kills 26 of 30 mutants of its draw (86.7%) and 14 of 20 in control (70%).
Its survivors are ``chan_dispatch.sv:192`` (``slot_live[7]`` stuck at 1 in the queue order), ``:225`` (``~live_two`` stuck at 1 in the second entry's pick) and ``:235`` (a bit of ``second_order`` stuck at 0), ``chan_fft_butterfly_ram.sv:99`` in ``u_butterfly128`` and ``u_butterfly512``, ``chan_lane.sv:43`` in lane 2, ``chan_lane.sv:116`` in lane 5, ``chan_fft.sv:273``, ``chan_sram_256x32.sv:34`` in bank 7 and ``chan_tracker.sv:198`` in ``g_open[0]``.
In run 56 the draw also left ``chan_sram_256x32.sv:21`` in bank 1 (83.3%, under the 85% bar); the locked bench's slew run at seed 3 kills it (a beat fits no allowed job), and that run replaces the slew run at seed 1.
The three dispatch survivors act only where the queue's second entry is used or a cancelled entry stands before the first, which the locked bench's runs do not reach; ``make bad-copies`` kills a related fault, the second load tied off (``tests/cases/mutants/dispatch_no_second_load.patch``), with the dense bench's ``nexthit`` run (block 1 has 895 beats, due 896), and none of the three has a kill of its own.
The open-bit copy's mutants survive on the top-level bench, and the dense bench kills them at the tracker's check of the entries left.

.. list-table::
   :header-rows: 1
   :widths: 18 24 42 16

   * - Mutant
     - Change
     - Outcome
     - Make target
   * - ``chan_tracker.sv:198``, ``g_open[0].g_group[6]``
     - ``select_low[13]`` stuck at 1 in the write of ``open_flags``, so a write to addresses 96 to 111 of TRK0 also writes address 109
     - Killed. The dense bench's close run (``7:contiguous:1024:0:1:close:none:12:5``) stops at the tracker's assertion that a memory's entries left are 0 when its search ends (``chan_tracker.sv:656``), since a close of another address of the group clears the open bit of an open entry
     - ``make bad-copies`` (``tests/cases/mutants/open_bit_group_write.patch``)
   * - ``chan_tracker.sv:184``, ``g_open[0].g_bit[142]`` (RTL of commit fcfa3dd)
     - ``write_memory[0]`` stuck at 0 in ``selected``, so TRK0's open bit of address 470 (id 940) is never written; on the present RTL the patch holds ``open_flags[6]`` of ``g_open[0].g_group[29]``
     - Killed. The dense bench's run of ids 256 to 1023 at 6 lanes stops at the tracker's assertion that a memory's entries left are 0 when its search ends (``chan_tracker.sv:656``). On the RTL of commit fcfa3dd it failed with ``open id 940 has no beat in block 1``. The top-level bench checks the number of beats of each block, not a beat of each open id.
     - ``make bad-copies`` (``open_bit_write.patch``)

.. list-table::
   :header-rows: 1
   :widths: 18 24 42 16

   * - Mutant
     - Change
     - Outcome
     - Make target
   * - ``chan_lane.sv:43``, ``g_lane[2]``
     - ``~lane_ready`` stuck at 1 in ``gate_en``, so lane 2's clock gate stays open
     - Killed. The lanes unit bench checks that a lane's gated clock stops in each clock in which the lane holds nothing and is ready (Specification, Window lanes), and fails with ``lane 2 holds nothing, and its clock ran``. The probe bench fails with ``lane 2 is idle and its clock gate is enabled``.
     - ``make bad-copies``, ``make probe-bad`` (``lane_gate_en.patch``)
   * - ``chan_lane.sv:116``, ``g_lane[1]``
     - ``next_en`` stuck at 1, so ``rd_addr``, ``tag_pos`` and ``tag_coef`` load in every clock
     - Open. The proof of ``lane_read_view`` (read address counted only under ``rd_en``) ends with no answer at a 300 s budget (``EQUIV_WALL_S=300``), because no relation between the registers is found. The change shows only on the banks' address pins while their port 1 is off, which no bench sees.
     - ``make mutant-proofs-open``
   * - ``chan_fft_butterfly_ram.sv:99``, ``u_butterfly128``
     - ``write_en`` never reset, so FFT256B is written at the first edge of a core reset
     - Killed. The transform's unit bench resets the core in traffic and checks each memory enable of the transform and framer in reset (Specification, Memories), and fails with ``memory enables 00000010``. The probe bench fails with ``u_fft.u_butterfly128.write_en is 1 1 ns after rst_core_n fell``.
     - ``make bad-copies``, ``make probe-bad`` (``butterfly128_write_en.patch``)
   * - ``chan_fft_butterfly_ram.sv:99``, ``u_butterfly512``
     - The same in FFT512
     - Killed as above, with ``memory enables 00100000``.
     - ``make bad-copies`` (``butterfly512_write_en.patch``)
   * - ``chan_fft.sv:273``
     - ``if (stream_valid[9])`` always taken, so ``spec_pos``, ``spec_data``, ``spec_parity`` and ``spec_discard`` load in every clock
     - Open. The proof of ``fft_output_view`` (position fields counted only under ``spec_valid``) ends with no answer at a 300 s budget (``EQUIV_WALL_S=300``), because no relation between the registers is found. The units that take these outputs read them only under ``spec_valid`` (``chan_banks.sv``, ``chan_dispatch.sv``, ``chan_tracker.sv``; read, not proved), so no bench sees the change.
     - ``make mutant-proofs-open``
   * - ``chan_sram_256x32.sv:34``, ``u_bank7``
     - ``p1_read_pending`` stuck at 1, so ``p1_rdata`` loads in every clock
     - Proved for ``sram_read_view``, in which port 1's read data counts in the clock after its registering edge. The crossbar and the lanes read it only then (``chan_xbar.sv``, ``chan_lane.sv``; read, not proved). The proof fails, as it must, on an inverted read enable.
     - ``make mutant-proofs``
   * - ``chan_out.sv:154``
     - ``room`` stuck at 1 in the head's update, so a head lane counts as granted in a clock in which a full FIFO gives no grant
     - Killed. The output unit's bench fails with ``res_ready 000000, lane 5 due`` when built without assertions, and the head assertion (``chan_out.sv:181``) fails when built with them. The mutant is written for the start-order grant.
     - ``make bad-copies`` (``out_head_no_grant.patch``)
   * - ``chan_out.sv:18``
     - ``ORDER_DEPTH`` of 4 x N_LANES masks in place of 5 x N_LANES
     - Killed. The mask FIFO's overflow assertion (``chan_out.sv:178``) fails in the output unit's bench. The mutant is written for the start-order grant.
     - ``make bad-copies`` (``out_order_depth.patch``)

   * - ``chan_dispatch.sv:188``
     - ``flush`` stuck at 0 in ``flush && slot_parity[slot] == current_parity``, so the flush no longer clears the closing window's queue slots
     - Killed. The probe bench checks that no queue slot holds a job of the closed window in the clock after the flush (Specification, Read window), and fails with ``8 queue slots hold jobs of the closed window in the clock after the flush``. Sign-off's mutant check leaves it alive on the top's bench, and cannot build the probe bench (Probe bench).
     - ``make probe-bad`` (``dispatch_flush_clear.patch``)
   * - ``chan_sync.sv:11``, ``u_cfg.u_ack_sync``
     - ``q`` never reset, so the synchronized acknowledge can stay high for one ``clk_cfg`` edge after both resets fall
     - Killed. The register port unit bench checks that both resets together clear the acknowledge synchronizer at once (Specification, Register port), and fails with ``acknowledge synchronizer not cleared as both resets are asserted``. Both resets also clear the request registers and ``cfg_ack``, so no port shows the change: on the RTL of commit 5afef11 sign-off's mutant check proves it equivalent (``signoff run signoff/gibsons_chan.toml --only coverage,mutants``: 27 of 30 caught, 16 of 20 in control, and its 7 survivors all among those of run 40). The probe bench reads the synchronizer's flops and fails with ``acknowledge synchronizer holds 01 1 ns after rst_core_n and rst_cfg_n fell`` on ``cfg_ack_sync_q_instance.patch``, which removes the reset of ``q`` in ``u_cfg.u_ack_sync`` alone and keeps the instance.
     - ``make bad-copies`` (``cfg_ack_sync_q.patch``), ``make probe-bad`` (``cfg_ack_sync_q_instance.patch``)

Run 40's mutant check on the base kills 26 of 30 mutants (87%) and 15 of 20 in control (75%); runs 33 and 34, on the RTL before the mends of the output order and the register port, killed 28 of 30 and 15 of 20.
Its survivors are ``chan_lane.sv:42`` (the lane clock gate's enable), ``chan_fft_butterfly_ram.sv:99`` in ``u_butterfly128`` and ``u_butterfly512`` (``write_en`` without its reset), ``chan_sram_256x32.sv:21`` (port 0's read enable of B1, whose read data no output uses), ``chan_sync.sv:11`` in ``u_cfg.u_ack_sync`` (``q`` without its reset), ``chan_fft.sv:273``, ``chan_sram_256x32.sv:34`` (B7) and ``chan_lane.sv:115`` in two lanes.
Of these, the unit benches and the probe bench kill the lane clock gate, both ``write_en`` and ``q``; the proof of ``chan_sram_256x32.sv:34`` holds; the proofs of ``chan_fft.sv:273`` and ``chan_lane.sv:115`` end with no answer and stay open; ``chan_sram_256x32.sv:21`` changes only a read that no output uses and has no test.
On the same RTL, sign-off's mutant check of the ECO revision's and the third revision's configurations, outside the recorded runs, kills 26 of 30 and 15 of 20 in each.
A sizing of L = 272 and Q = 385 (commit 7294ac1) left ``chan_dispatch.sv:188`` alive as well, 25 of 30, since no bench job of a closing window was left in its queue at a flush; at Q = 52 the top's bench kills it.

Mutant proofs
~~~~~~~~~~~~~

``make mutant-proofs`` runs the proofs that end with an answer, and is part of ``make test-checks``.
It proves ``sram_read_pending.patch`` against ``tests/cases/mutants/sram_read_view.sv``, and must fail on ``tests/cases/mutants/sram_read_inverted.patch``, a port-1 read enable that is inverted.
``make mutant-proofs-open`` holds the two proofs that end with no answer, and runs outside CI.
Tools, Mutant proofs, gives the steps of ``tools/mutant_equiv.sh``.

Surviving mutant of the third revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``chan_dispatch.sv:341`` (the fill's write of ``next_parity`` disabled) survives sign-off's mutant check in the third revision's configuration (run 35).
It is not equivalent at the module's ports.
``make mutant-proofs-eco3`` runs the proof of ``tests/cases/mutants/eco3_next_parity_fill.patch`` against ``tests/cases/mutants/dispatch_start_view.sv``, in which a lane's job fields count only in a clock with its ``lane_start``.
The proof ends in 5 s (``make mutant-proofs-eco3`` at commit e01f011) with ``NOT-EQUIVALENT`` and a difference at ``lane_job_seen[4]``, lane 0's job parity.
In the counterexample the reset leaves ``current_parity`` at 1, a job of block 7 (parity 1) fills lane 0 before the first flush, and lane 0 starts it with the power-up value of ``next_parity[0]``.
A second difference needs a first flush whose ``spec_parity`` is 1.
The top's bench cannot reach either state, because the transform, the tracker and dispatch share ``rst_core_n`` and the first spectrum and the first jobs have parity 0 (``chan_fft.sv``, ``chan_tracker.sv``; read, not proved).

The dispatch unit bench kills the mutant (``make dispatch-unit``, in ``make test-checks``).
``tests/unit/dispatch/tb_dispatch_unit.sv`` drives the third revision's ``chan_dispatch`` alone with 6 lanes and 52 slots, and checks at each ``lane_start`` the job's parity, block and base against the job sent, and that the lane was ready.
It starts jobs of parity 1 before a first flush, after a reset and after a flush of parity 0, and runs seven windows with some lanes full, so that loads, moves and fill writes all occur.
Each of its 3 seeds starts 705 to 748 jobs, 27 of them before a first flush, with 15 to 18 moves (``make dispatch-unit`` at commit f48ffcc).
With the mutant it fails with ``ERROR at 130000: lane 0 id 1 parity expected 1 seen 0``.
The bench sends no update, so base updates and cancels are not checked there, and it does not check which lane a job goes to.
Registers power up at random values (``+verilator+rand+reset+2``), so the bench also starts a phase after a flush of parity 0, which catches the mutant whatever the power-up value.

Test command
------------

``make test`` is the command that CI runs (``.ci/run``).
It starts two makes side by side:

* The flow make (``-j3``) runs ``test-flow`` (the early check, the layout checks, both equivalence proofs and ``make check-floorplan`` on the base), ``make measure-bad`` and ``make check-floorplan-bad``.
* The other make (``-j4``) runs ``test-function``, ``test-eco-bench``, ``test-eco3-bench``, ``dispatch-after``, ``test-model`` and the remaining checks of the project: ``xcheck``, ``unit-tests``, ``bad-copies``, ``mutant-proofs``, ``gate-copies-check``, ``eco-diff-copies-check``, ``dispatch-before``, ``dispatch-unit``, ``mutant-proofs-eco3``, ``top-tests``, ``dense``, ``probe`` and ``probe-bad``.

``make test-checks`` runs the same checks of the project alone.
``make scan-flush-bad`` runs in ``make signoff``, with the base's checks, and not in CI.

Own checks
----------

The table gives each check that the project writes, its bad input and what it is seen to fail with.
The checks marked CI run in ``make test``, and ``make measure-bad`` builds the base through ``make finish`` first.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - Check
     - Make target
     - Bad input
     - Seen to fail with
   * - Four-state check (CI)
     - ``make xcheck``, ``make bad-copies``
     - ``tests/cases/xcheck/sweep_armed_no_reset.patch`` (``sweep_armed`` without its reset)
     - ``XCHECK unknown register u_tracker.sweep_armed``
   * - Tracker bench, S5 overrun test (CI)
     - ``make unit-tests``, ``make bad-copies``
     - ``tests/cases/overrun/no_close_term.patch`` (the overrun condition without its window-close term)
     - ``dsp_overrun 0 at the close of window``
   * - Lanes, transform, output and register port benches (CI)
     - ``make unit-tests``, ``make bad-copies``
     - ``tests/cases/mutants/lane_gate_en.patch``, ``butterfly128_write_en.patch``, ``butterfly512_write_en.patch``, ``out_head_no_grant.patch``, ``out_order_depth.patch``, ``cfg_ack_sync_q.patch``
     - the messages of the mutant table (Mutants)
   * - Register port bench (CI)
     - ``make top-tests``; the bad input is run by hand with ``CFGDROP_DESIGN``
     - the RTL of ``8db6cc3`` in a copy, with that commit's ``eco/*.patch`` and ``eco/eco3/*.patch`` for the ECO and third revisions
     - ``cfg_ack rose for the write of address 0b before the core performed it`` on ``8db6cc3``, ``cfg_ack changed to 0 3.083 ns after the last clk_cfg edge`` on ``91b174b``, in all three revisions (Register port bench)
   * - Register port reset bench (CI)
     - ``make top-tests``; the bad input is run by hand with ``CFGTAKE_DESIGN``
     - the RTL of ``91b174b`` in a copy, with its ``eco/*.patch`` and ``eco/eco3/*.patch`` for the ECO and third revisions
     - ``0 beats in the last block of rst_cfg_n for 18 open bursts: dispatch stopped during the reset``, in all three revisions (Register port reset bench)
   * - Probe bench (CI)
     - ``make probe``, ``make probe-bad``
     - ``tests/cases/mutants/dispatch_flush_clear.patch``, ``lane_gate_en.patch``, ``butterfly128_write_en.patch``, ``cfg_ack_sync_q_instance.patch``
     - the probe bench's messages of the mutant table (Mutants)
   * - Mutant proof (CI)
     - ``make mutant-proofs``
     - ``tests/cases/mutants/sram_read_inverted.patch``
     - ``MUTANT PROOF FAIL``
   * - Clock report at ss (CI)
     - ``make measure``, ``make measure-bad``
     - ``tests/cases/measure/weak_sram_driver.tcl``, which gives B0 clk0 a clkbuf_1 or clkinv_1 driver on a copy of the final layout
     - ``over: u_banks.u_bank0.u_macro/clk0``, 0.373 ns with the clkbuf_1 on run 27 (Runs, Run 27: the base again)
   * - Gate copies read as their gate in ``make equiv-final`` (CI)
     - ``make gate-copies-check``
     - ``tests/cases/equiv/gate_copies_bad.v``, passes on ``gate_copies_good.v``
     - ``its GATE (d1) does not reach``
   * - Gate copies read as their gate in ``scripts/eco_diff.py`` (CI)
     - ``make eco-diff-copies-check``
     - ``tests/cases/eco/gate_copies_new_bad.v``, a copy with another enable, against ``gate_copies_old.v``; passes on ``gate_copies_new_good.v``
     - ``clock gate copy u_gate.u_cell_c1: its GATE differs from that of u_gate.u_cell``
   * - Dispatch probe (CI)
     - ``make dispatch-before``
     - the ECO revision's RTL with the third revision's bench patch, built in ``build/eco3_before``
     - ``dropped jobs waited while a free lane stood idle``; no pattern with fewer drops than the model's third-revision count, and more drops in all
   * - Dense bench (CI)
     - ``make dense``
     - the RTL before the sweep of open entries (commit 91b174b), where 17 of the 28 runs fail
     - ``BENCH FAIL: block 1 has 254 beats, due 307``, ``BENCH FAIL: open id 1 has no beat in block 1``
   * - Model check of the hand-off views
     - ``make views``, ``make views-bad``
     - the model as written, an exceptions file that sets nothing, a model with ``clk_core``'s ``max_transition`` at 1.0 ns and ``clk_ft``'s removed (``tests/cases/views/clock_pin_limits.py``), and a model whose setup arc from ``rst_core_n`` to ``clk_cfg`` has no falling constraint (``tests/cases/views/drop_constraint.py``)
     - ``FAIL`` lines in ``check/bad_raw_model_ss.rpt``, ``check/bad_no_exceptions_ss.rpt``, ``check/bad_clock_pins_ss.rpt`` and ``check/bad_reset_edge_ss.rpt`` (Integration notes, Model check), on run 40's views
   * - Floorplan and scan targets (CI)
     - ``make check-floorplan``, ``make check-floorplan-bad``
     - a copy of the floorplan with B0 turned R0 in place of MX (``tests/cases/floorplan/turn_macro.tcl``)
     - ``FAIL: u_banks.u_bank0.u_macro is R0, not MX``
   * - Scan shift through each chain
     - ``make scan-flush``, ``make scan-flush-bad`` (in ``make signoff``, not in CI)
     - a copy of the final netlist in which the fifth flop of chain 3 takes its scan input from the third (``tests/scan/run_flush.py --break-chain 3``)
     - ``chain 3: length N, expected M``, N one less than M

``make measure`` reads latency, skew and slew at each pin of each tree at ss, ff and tt in both modes (``flow/measure_clocks.tcl``).
It fails where a register or SRAM clock pin is over the clock-pin slew aim of Specification, Clock trees, or another tree pin is over the clock-path limit that it reads from the SDC (Specification, Clock-path limit).
In runs 33 and 34 the worst tree pin reads 0.220 ns at ss, and both runs pass at tt and ff.
``make measure`` fails at ss on each revision (Integration notes, Clocks and The ECO revision).

``make views-bad`` runs the model check at ss on its four bad inputs.
On run 24's views it fails as it must: the model as written misses the flat block by up to 0.375 ns at the outputs and 0.211 ns in clock tree latency, and without the exceptions file the ``cfg_*`` setup checks move by 22.51 to 22.57 ns, the reset checks lose their paths and the ``cfg_*`` hold checks appear.
On run 40's views it fails on each input: 51 checks of the model as written differ (up to 0.391 ns), the five reset checks lose their paths without the exceptions file, the two changed clock pins differ, and the copy without the falling constraint of ``rst_core_n`` at ``clk_cfg`` fails on that edge alone, with no path, while its rising edge lies within 5 ps.
The hand-off views carry the derates in all arcs, and the model check compares the worst bit of each port group with the derated flat block within 5 ps at ss, tt and ff (Integration notes, Views).
The timing models give each clock pin the edge that Integration notes, Clocks, asks of the top as its ``max_transition`` (``VIEW_CLOCK_TRANSITION`` in ``flow/views.mk``).
The model check reads it back (Design review, Clock structure, C2).

``make scan-flush`` shifts through the 8 chains of the final netlist, whose lengths Integration notes, Scan and test ports, gives.
It passes on the three revisions in releases 1.4 and 1.5 (Runs, Release 1.4; Runs, Release 1.5).

Equivalence proofs
------------------

``make equiv`` proves the synthesized netlist equal to the RTL, and ``make equiv-final`` the stitched final netlist.
Both run in ``make test`` on the base, and ``make signoff`` runs ``make equiv-final`` on each revision.
Sign-off's equiv check proves the final netlist, clock gate copies included, equal to the synthesized one, and its rtl check matches the final netlist to the RTL.
Both pass in runs 33, 34 and 35.

``make equiv-final`` reads each clock gate copy as its gate (``tools/equiv_gate_copies.py``).
Without that, the checker finds no partner for the copies' registers and ends without an answer (Design history, Equivalence of the gate copies).
The script merges a copy only where its CLK, GATE and SCE nets reach the gate's through buffers and inverters of the same parity.

==================  ==============================================================
revision            ``make equiv-final``
==================  ==============================================================
base, run 33        passes; 32 s in release 1.4
ECO revision        ``make equiv-final BUILD=build/eco`` passes; 44 s in release 1.4
third revision      passes in 45 s on run 42; 30 s on run 35     
==================  ==============================================================

The ECO steps compare each netlist with the patched RTL's synthesis by random simulation (``scripts/eco_diff.py``), and step 6_eco3 finds the old nets by their function on random vectors (``eco/eco3/splice_roles.py``).
Only the equivalence proofs show a result right, and they pass on both ECO revisions.

Known weaknesses
----------------

The weaknesses below are known and left as they are.

Bench and mutants:

* In the third revision's configuration sign-off's mutant check kills 14 of 20 control mutants (70%), on the bar (run 51).
  It leaves ``chan_dispatch.sv:353`` alive (``chan_dispatch.sv:341`` in run 35), which the top's bench cannot reach and the dispatch unit bench kills (Surviving mutant of the third revision).
* The dispatch unit bench takes a job whose parity differs from the spectrum that follows as outside the module's inputs: a flush tags preloaded jobs with ``flush_parity``, so jobs of parity 0 before a first flush of parity 1 start with parity 1. Its phase with a first flush of parity 1 sends no job of parity 0.
* The dispatch unit bench drives ``chan_dispatch`` with 52 slots, while the block has 24. At 24 slots its stimulus, made for 52, reaches no move in seeds 2 and 3 (``no move reached``), so the fill rule is checked there only at 52 slots and in the top's bench at 24.
* The dispatch unit bench sends no update, so base updates and cancels of waiting jobs are not checked there; a mutant that disables the update's write of ``next_base`` passes it. It does not check which lane a job goes to, and its lanes are a model in the bench, not ``chan_lane``.
* The bench infers the sweep rotation from the first N_LANES beats of block 1, which rests on the Specification and not on the Interface.
* The stall-order bench (``tests/top/stallorder``) feeds case ``tones``, which holds 12 windows, so the feed ends inside its 18- and 20-window stalls, no window opens after ``out_ready`` returns high, and no beat is held for 16 windows or more, where block[3:0] repeats.
  The top-level bench does not check the order of a burst's beats; ``tb/gibsons_chan_tb.sv`` is a locked file.
* The register port bench (``tests/top/cfgdrop``) reads signals inside ``chan_regs`` to count the core's accesses, so it runs only in ``make top-tests`` and not in sign-off's bench check or on a netlist.
  It drops TRK_ENTRY reads only, with no report or sample traffic, and resets only ``rst_core_n``. Verilator runs it in two states, so an unknown ``cfg_ack`` is not seen.
* The register port reset bench (``tests/top/cfgtake``) reads ``u_cfg`` and ``u_regs`` signals, so it too runs only in ``make top-tests``. It raises each request with the port idle, so a request in flight when ``rst_cfg_n`` falls is left to the unit bench and to the locked bench's ``resets`` and ``cfgreset`` runs.
* A zero-delay run has no metastability and no skew of a reset tree. That ``rst_n`` falling at a ``clk_cfg`` edge takes a request whole or not at all rests on the structure of ``chan_cfg`` (Specification, Register port), read and not simulated. The unit test ``reset_arrival`` forces the mixes of a reset that reaches the flops of ``chan_regs`` at different times, and does not run on a netlist.
* With the sweep of open entries the ECO revision and the third revision drop the same jobs in six of the seven patterns (none in five, 6 in ``held10``), so only ``held8`` tells the two rules apart. ``make dispatch-before`` asks that no pattern drop fewer jobs on the ECO revision and that the total be more (8 jobs against 6).
* Indirect reads are not held by the port hold, so TRK_ENTRY keeps its access time. Back to back, in a sweep that runs free under overload, they can end it after the next window's first step: at 2 lanes with 512 even ids and no reports one clock late in 11 of 15 blocks with no visit lost, and with opens, closes and updates at the highest rate and ``out_ready`` low for 600 clocks of each window late in every window, each late visit a lost job (Design review, Entries left and the port hold, V5).
* The port hold takes report slots from the demodulators under overload for as long as the sweep runs free, up to hundreds of clocks (Interface, Reports).
* The dense bench reads ``sweep_on``, ``start_position``, ``pointer`` and ``searched`` inside ``u_tracker`` to place each report against the sweep, so it runs on the RTL and not on a netlist. It sees lane starts only through beats, so a job lost before its id's close in the same window counts as canceled.
* No dense run closes the first live entry of the queue in the clock that loads it, so a copy of ``chan_dispatch`` in which such a close costs a load clock passes all 56 runs (Dense bench).
* Under overload the sweep hands dispatch only 2 to 6 jobs a window beyond 128 x N_LANES and loses the rest at E3 (Specification, Sweep). Closes that cancel more waiting jobs than that leave a window with fewer than 128 x N_LANES beats while more ids are open, for example 762 beats at 6 lanes with about 870 ids open and not closed (``6:random:896:0:1:tailhit``). Every job that reaches dispatch and is not canceled is served.
* The tracker unit bench emulates the lanes and the output FIFO, so its S5 run checks dispatch against that model and not against the RTL of the lanes and ``chan_out``.
* The ECO bench reaches offset T-1 only in the model's tests, and checks a register-port reset cut into a write for HYST only (Design review, Engineering changes, E1 and E4).
* The idle-lane probe runs only in ``make dispatch-after`` and ``make dispatch-before``.
  No report arrives during the dispatch patterns, and no job is refused by a full queue in them.
  The model's close reports stand in for the first (``model/rtl_check``).
* The third revision leaves one case of idle lanes.
  A fill goes to the lowest free lane while it is still reading, and a job in such a register waits for that lane's reads to end while a higher lane may be idle (Design review, Third revision: work-conserving dispatch, D4).
* The third revision holds its moves for two clocks after a close of the last queued job of the open window, since ``current_count`` counts the canceled entry until the pointer passes it (Design review, T3). In the model's pattern ``held8`` with such closes one job starts a round late, and no job is dropped there.
* In the third revision a move in the clock of a close takes the lowest stuck job even when that close cancels it, so the next stuck job moves a clock later, and at the window's end it can miss the last start clock (Design review, T4). This was worked from the RTL and not run to a drop.

Equivalence and ECO steps:

* ``make equiv`` and ``make equiv-final`` prove the netlists with ``golden_x: dont_care``, since the RTL reads arrays out of range (dispatch slots, lane result entries) in states that reset does not reach.
  The mutant proofs take the same setting.
* The gate copies that ``make equiv-final`` merges are proved by sign-off's equiv check alone.
* The ECO steps match new nets to old ones by random simulation (``scripts/eco_diff.py``).
  In step 2, gate matches gave ``u_dispatch.dsp_overrun`` a wrong next state that 32,768 vectors did not show, so step 2 matches register, port and macro outputs only.
* ``scripts/eco_diff.py`` reads the clock gate copies as their gate after checking on its random vectors that each copy's CLK, GATE and SCE carry the gate's functions.
  A copy whose inputs differ from the gate's only on a pattern that the random vectors miss passes the check.
* ``scripts/eco_diff.py`` and ``eco/eco3/splice_roles.py`` rarely see a head id equal to the report's id on their random vectors, so they cannot show the nets of that compare right.
  A second copy of the head match with the report's open bit was left on the queue head by an earlier splice, and only the equivalence proofs found it (Runs, Runs 38 to 42). ``make equiv-final`` and sign-off's ``equiv`` check are the checks of step 6_eco3.
* ``eco/eco3/splice_roles.py`` moves the loads of one polarity of each load and enable net. On run 59 timing repair had rebuilt two of them in the other polarity beside the old gate, and the third revision's step stops there (Runs, Runs 59 and 60).
* A canceled job keeps its queue slot until the queue's read pointer passes it, so jobs of closed bursts can fill the queue and a live job is refused (Design review, Interface statements, S2).
  No bench checks it.

Layout checks:

* The layout tool's antenna check and timer miss what OpenROAD's find (a driver's diffusion credit, and slew on nets that no timed path crosses).
  ``scripts/antenna_check.tcl`` and ``scripts/slew_check.tcl`` stand in, and the ECO rounds act on their lists (Tools, Sessions in OpenROAD).
* The repairs run in the layout tool, whose timer reads some state-dependent arcs slower than OpenSTA (o22ai_1 B2 to Y by 65 ps, fa_2 B to SUM by 121 ps, on run 24).
  On run 24 six of the 20 worst endpoints read 41 to 128 ps under sign-off in that timer (Tools, Timer, and Flow timing against sign-off, Timer).
  The repairs act early there, never late.
* The ECO stage's copy of a clock tree driver that is the largest of its family (``flow/clock_network.tcl``) was seen to act on run 40's final layout, outside the flow; in run 43 no tree net needed it, and no test case of its own covers it.
* The four SRAM clock pins 390 to 425 um from a row (FFT256A, FFT256B, TRK0 and TRK1 clk0) take a clkinv_8 into a clkinv_16 (``flow/cts.tcl``), and their slew follows the route, up to 0.173 ns at ss in run 33. A clkbuf_16 on such a pin reads worse (Design history, Floorplan).
* The tree builder aims its nets at 0.200 ns during the build (``flow/cts.tcl``), a setting of the flow and not of the SDC.
* The tree-stage settings (450 um pieces, copies of at most 256 registers, the builder's 0.200 ns aim) were chosen by trials on a placement with a 0.150 ns edge at the clock ports, which the buf_2 port driver later ruled out, so those trials compare among themselves only (Design history, clk_core trunk).
* The views' exceptions file holds bounds per corner, so a top session that times several corners at once cannot use one set.
  The file assumes that every path from a pin at one clock falls under the same exception, which holds here and is not checked (Integration notes, Views).
* ``make scan-flush-bad`` builds a second model of the whole netlist, so it runs in ``make signoff`` beside ``make scan-flush`` and not in CI.
