Design review
=============

The plan was reviewed twice by readers who had only the requirements and the plan.
Each row gives the failing case, its severity, the fix now in Specification, and the test or run that covers it.
Rows R1 to R11 come from the first review and rows S1 to S6 from the second.
The dispatch rules (Specification, Sweep, Dispatch, Size and sizing and Work-conserving dispatch) had a third review against Interface, Reports, Output and Registers, by readers who had only the requirements and the plan and worked each case by hand.
Rows T1 to T5 give its faults and rows T6 to T11 its open points.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Without a job queue the sweep drops open ids while lanes are busy, and 6 lanes serve 576 to 690 windows per block instead of 768.
     - serious
     - Job queue between sweep and lanes, sweep ahead of the read window, next-job register per lane, depth from the model.
     - ``model/size_queue.py``; bench runs ``workload`` and ``sets``
   * - R2
     - Forwarding of distances 1 and 2 only misses the write that lands in the same edge as a read of the same word.
     - serious
     - Three-deep forwarding (E3, E4, E5) through a 4-way select; same-edge reads are never used.
     - tracker unit bench (distances -4 to +4); bench run ``reports``
   * - R3
     - One update stage cannot take the sweep and a report in the same clock.
     - serious
     - One update pipeline per memory.
     - tracker unit bench; bench run ``workload``
   * - R4
     - Reports queued behind the sweep's slots wait up to 6 clocks.
     - serious
     - ``rpt_ready`` drops for one clock after each report; the report's address reaches the face register in its own clock when the slot is free; the sweep alternates memories every step.
     - RTL assertion in ``chan_tracker``; bench runs ``reports`` and ``latency`` (``FIGURE report_latency``)
   * - R5
     - The output order of the transform is {rev9(p[9:1]), p[0]}, not rev10(p).
     - serious
     - Banks and addresses come from b = {rev9(p[9:1]), p[0]}.
     - model tests (DFT and bin-1 tone); bench run ``tone1``
   * - R6
     - The tracker update stage carries 0.7 to 1.1 mm of wire round the macro.
     - serious
     - Update logic sits in the band below the read port of TRK0 and TRK1, which stand at the east ends of the edge rows; the result register's path to the port-0 pins takes the next clock. The reserve is a bound in ``constraints/func.sdc``: 8.115 ns (1.5 ns) up to commit b64e42e, 6.115 ns (3.5 ns) from commit 8c36f11, and 5.815 ns (3.8 ns) from commit cca8853, since ECO 1 adds about 3.7 ns to the path (Runs, Runs 56 to 58).
     - routed timing of the update stage at ss: +0.55 ns against the bound (Runs, Runs 12 to 14: slew, reset trees and the feed-through pins); sign-off slack, which times the bound, passes in run 15
   * - R7
     - The outline was sized before scan, and the east half is short of area.
     - serious
     - 52% applies to the cell area after the scan-flop swap. TRK0 and TRK1 moved from the band into the edge rows, so the band east of FFT512 holds only logic; the lanes have no regions.
     - floorplan utilization report (52.0%); 200 um density map at placement, whose peak of 67.1% (run 16) is over the 65% aim
   * - R8
     - A core reset acknowledges a register read in flight with reset data.
     - serious
     - ``rst_core_n`` is synchronized into ``clk_cfg`` and clears the acknowledge synchronizer and ``cfg_ack`` synchronously; ``cfg_rdata`` is captured on the synchronized acknowledge.
     - register-port unit bench; bench run ``cfgreset``
   * - R9
     - A 13-bit offset at 2^-13 bin has no headroom for the hysteresis range.
     - serious (ECO revision)
     - Offset LSB 2^-12 bin, steps at +2048 and -2048, saturating sums.
     - model step-rule tests; bench run ``slew``
   * - R10
     - The indirect tracker read has no port slot under saturating reports.
     - minor
     - A pending indirect read holds ``rpt_ready`` low for one report slot of its memory.
     - tracker unit bench; bench run ``trkread``
   * - R11
     - Macro pin sides were placed on the top and bottom edges only.
     - minor
     - The floorplan script reads the pin sides from the LEF; macro gaps are at least 30 um, and the TRK0 and TRK1 port-0 corners face the east die margin.
     - detailed route with no violation (runs 8 to 12); global route still reports overflow in the row gaps, 4,750 tracks in run 16
   * - S1
     - Jobs waiting in the queue keep the base of the sweep's read, so a report is not bypassed to dispatch within 5 clocks, and a reopened id can go out with an old window.
     - serious
     - At each report's E3 every waiting job of that id takes the new base or is cancelled on a close.
     - tracker unit bench; bench run ``reports``
   * - S2
     - The output beat does not show in which block a window stepped by one bin.
     - serious
     - The beat carries base[1:0] in place of the top two bits of the block count.
     - bench run ``slew``
   * - S3
     - Bit-reversed sweep order bunches strided id sets, so a 64-entry queue overflows.
     - serious
     - Sweep order h = (317 (s >> 1) + R) mod 512; strided sets are sized in the model.
     - ``model/size_queue.py``; bench run ``sets``
   * - S4
     - A gap in the feed lets the sweep run ahead of a stalled transform and fill the queue.
     - serious
     - The sweep advances one step per transform position and holds while the transform stalls.
     - bench run ``gaps``; model gap test
   * - S5
     - The overrun condition misses jobs dropped when the window closes.
     - serious (ECO revision)
     - The condition also fires when a window closes with its own jobs still waiting.
     - tracker unit bench: 1,024 open ids raise it (``sets_all``); four bursts with the output held for one block and then for twelve (``overrun``), in which ``dsp_overrun`` is checked in every clock against the jobs still waiting at each window close; the ECO revision's bench reads the flag with 40 bursts and ``out_ready`` low through a window (run ``gaps``, then ``overrun``)
   * - S6
     - ``rst_core_n`` clears ``cfg_ack`` asynchronously while the host samples it.
     - serious
     - ``rst_core_n`` reaches the request registers and ``cfg_ack`` through the two flops of ``core_ready`` and clears them at a ``clk_cfg`` edge; ``cfg_ack`` is low from the third edge (Specification, Register port).
     - register port unit bench (``cfg_ack`` moves only at ``clk_cfg`` edges outside ``rst_cfg_n``, and is low from the third edge of a core reset); ``tests/top/cfgdrop``; bench runs ``resets`` and ``cfgreset``
   * - T1
     - A close or update whose E3 falls between a job's E3 into a preload register and the flush (a close of id 100 at E3 in clock -12) was not named as reaching that job, so the job could start in clock 0 with its burst closed or its old base.
     - text
     - The RTL compares the preload registers (``preload_match`` in ``chan_dispatch``) and carries a close or a new base through the flush. Specification, Dispatch, names the preload registers and the flush clock. Interface, Reports, names the preload register.
     - ``test_reports_on_preloaded_loaded_and_started_jobs_match_the_rtl`` (``model/rtl_check/tb_sweep.sv`` on ``rtl/``: a close and an open on a preloaded job 3 clocks after its E3 and in its flush clock, starts compared by id, block and base); ``test_report_hit_comparison_fails_on_a_wrong_rule[PreloadBlindDispatch]``
   * - T2
     - An update or open at E3 in the clock that loads its job from the queue was not stated to reach the loaded job, so the job could start with the old base.
     - text
     - The load takes the report's base (``a_update`` and ``b_update`` in ``chan_dispatch``), for the second job of a double load too. Specification, Dispatch, states it.
     - ``test_reports_on_preloaded_loaded_and_started_jobs_match_the_rtl`` (opens at E3 in two load clocks); ``test_report_hit_comparison_fails_on_a_wrong_rule[LoadKeepsBaseDispatch]``
   * - T3
     - Third revision. The close of the only queued job of the open window would keep ``current_count`` at 1 to the window's end, so no move would take a stuck job to a free lane and the job would be dropped.
     - moderate
     - The job is not lost: the pointer passes the canceled entry in the clock after the close's E3 without a load, and Specification, Dispatch, now states this. The moves are still held in the close's clock and the next one, against Interface, Output, third revision. In the model's pattern ``held8`` with closes of the last queued job this starts one job a round late (clock 5128 in place of 5120), and no job was dropped in those patterns. Specification, Work-conserving dispatch, states the case. The RTL is not changed and the defect stands open.
     - ``test_dispatch_with_close_reports_matches_the_rtl[eco3]`` (``model/rtl_check/tb_dispatch.sv``, 30 clocks with held moves); ``test_close_comparison_fails_on_the_earlier_eco3_rule``
   * - T4
     - Third revision. A close of the lowest stuck job at E3 in a move clock spends the move on that job, so another stuck job moves a clock later. Worked from the RTL and not run: at 3 lanes with the close in clock 1015, that job misses the last start clock, is dropped and sets OVRN.
     - minor
     - None in the RTL, and the defect stands open. ``stuck`` in ``chan_dispatch`` does not exclude the lane whose job the clock's close cancels. Specification, Work-conserving dispatch, states the move and the case.
     - ``test_move_of_a_cancelled_stuck_job_matches_the_rtl`` (closes aimed at the lowest of two or more stuck jobs in move clocks of the patterns ``held8`` and ``held10``); ``test_move_close_comparison_fails_on_a_move_past_the_cancelled_job`` (``tests/cases/dispatch/eco3_move_skips_cancelled.patch``)
   * - T5
     - ECO steps gave 1,124 cells "at 52 slots" for a queue of 24 slots.
     - minor
     - Specification, ECO steps, gives the figure as a trial at commit 76d5f3d with the 52-slot queue, and says that no trial has been run at 24 slots.
     - read as written (Runs, ECO 3: work-conserving dispatch)
   * - T6
     - Does a lane start a job whose close reaches E3 in the clock of the start?
     - text
     - It does. ``lane_start`` has no cancel term, the beat leaves with the old base, and the lane takes a new job in the same clock, so it keeps its start clocks. Interface, Reports, states the outcome of a start in clocks a+3 and a+4.
     - ``test_reports_on_preloaded_loaded_and_started_jobs_match_the_rtl`` (a close and an open at E3 in start clocks); ``test_report_hit_comparison_fails_on_a_wrong_rule[CancelledStartDispatch]``
   * - T7
     - The open window between the flush and the opening was not defined.
     - text
     - ``current_parity`` (``open_parity``) changes at the edge that ends the flush, and loads resume in the next clock. Specification, Dispatch, states it.
     - ``test_dispatch_matches_the_rtl_job_by_job`` and ``test_sweep_matches_the_rtl_job_by_job`` (``open_parity``, ``queue_count`` and ``preload_room`` in every clock, and every start)
   * - T8
     - The flush's position under a gap feed, what it passes and clears, and the count that a job at E3 in the flush clock sees were not stated.
     - text
     - Specification, Dispatch, gives the flush as the clock after position 1017, at any feed, and its edge: registers from the preload registers or empty, the closing window's entries passed, ``current_count`` from the next window's count, and a job at E3 in the flush clock queued against the count before the flush.
     - ``test_dispatch_matches_the_rtl_job_by_job`` (188 late drops in the 'eco' rule's runs, with ``dsp_overrun`` compared in every clock); ``test_sweep_matches_the_rtl_job_by_job`` (gap feed). No run was checked to hold a job at E3 in the flush clock with the queue full.
   * - T9
     - Is the queue full before or after the clock's loads?
     - text
     - Before: ``queue_full`` reads ``queue_count`` at the start of the clock. Specification, Dispatch, states it.
     - ``test_dispatch_matches_the_rtl_job_by_job`` (5 jobs refused by a full queue in clocks whose loads pop, in the 'eco' rule's runs)
   * - T10
     - Does the port hold's count of 8 queued jobs include canceled entries?
     - text
     - It does: ``queue_short`` in ``chan_tracker`` reads ``queue_count``. Specification, Sweep, states it.
     - ``test_sweep_matches_the_rtl_job_by_job`` (``rpt_ready`` in every clock, with closes); no count was made of the clocks in which canceled entries decide the hold
   * - T11
     - "The lowest free lane" in the base, which has no free lanes.
     - text
     - Specification, Dispatch, says the lowest empty lane.
     - read as written

Engineering changes
-------------------

The plan's section on the two engineering changes (HYST, OVRN) had a review of its own, by a reader who had only the requirements and the plan.
Rows E1 to E8 give its findings.
The fixes stand in Specification, Engineering changes, in Interface, Registers, and in the patches in ``eco/``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - With m >= 1 the sat13 clip discards up to 1,904 offset LSBs (0.46 bin) of a report. At m = 15, offset 3,967 and arg +127 the sum 5,999 is clipped to 4,095 and gives center + 1 with offset -1, where the sum gives offset 1,903.
     - serious
     - The ECO revision adds offset and addend in 14 bits with no clip. The sum lies in -6,016 to 5,999, and the offset after a step in -2,048 to 2,047. The base never reaches its clip (sums in -4,096 to 4,079), so m = 0 from reset gives the base's results.
     - model tests of the sum range, the review case, the band edges and m = 0 against the base rule; bench run ``tone1``, then ``hyst`` (offset -T with arg +127 and -128 at m = 1 and 15, and 240 random updates checked for center x 4096 + offset following the sum). Both bench checks fail on the clipped patch.
   * - E2
     - Patch 2 makes the overrun logic of ``chan_dispatch`` live, which synthesis removed from the base netlist, but the plan listed only ``chan_regs`` and ``gibsons_chan`` and gave no cell count.
     - moderate
     - ``chan_dispatch`` is named as a changed unit, and the cell and flop counts of each patch from synthesis are given with their spread between runs. The spread (180 cells in ``u_dispatch``) exceeds patch 2's logic there, so its count waits for the ECO on the routed database.
     - synthesis of the base, of patch 1 and of patches 1 and 2 (Specification, Engineering changes, Cost); the ECO on the routed database and the equivalence of its netlist are not run yet
   * - E3
     - The read value of bits outside the listed fields (CTRL[31:1], STATUS[3:1] and [31:8], TRK_ID[31:10], COEFn[31:16]) is not stated.
     - moderate
     - One rule from the base RTL of ``chan_regs``: such bits read 0 and a write to them is ignored.
     - bench run ``cfgreset`` (all-ones writes to CTRL, TRK_ID, COEF0 to COEF7, HYST and OVRN, read back against the field masks)
   * - E4
     - The outcome of ``rst_cfg_n`` alone while a HYST or OVRN write is in the crossing and not yet performed is not stated.
     - moderate
     - The host still holds ``cfg_req`` by the base register-port rule, so the core performs the write once and ``cfg_ack`` rises after the reset.
     - bench run ``cfgreset`` (``rst_cfg_n`` pulsed in each of 10 ``clk_cfg`` cycles of a HYST write, then a read of HYST); no OVRN case
   * - E5
     - "t is positive and either t[12] is set" cannot hold for the 13-bit t, whose bit 12 is its sign.
     - minor
     - The compare is restated on the 14-bit sum s, with s[13] as the sign.
     - model test of the bit compare against s >= T and s < -T for every s in 14 bits and every m
   * - E6
     - "passes T" reads as t > T.
     - minor
     - The window moves up when s >= T and down when s < -T.
     - model test of the band edges for every margin
   * - E7
     - "A write to a read-only register is ignored, except ERRORS" contradicts OVRN (RO, W).
     - minor
     - OVRN is added to the exception.
     - bench run ``gaps``, then ``overrun`` (writes of 0 and 1 to OVRN[0])
   * - E8
     - The ID register is the same in both revisions, so a driver cannot tell them apart.
     - minor
     - ID[15:8] reads revision 0x02 in the ECO revision (patch 2) and 0x01 in the base.
     - every bench run of the ECO revision reads ID 0x474302nn

Clock structure
---------------

The plan's sections on the clock ports, the clock-path limit and the clock gate copies (Specification, Clock trees) had a review of their own before the layout was taken, by a reader who had the requirements, the architecture, the earlier findings and those sections.
Rows C1 to C9 give its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - The constraints gave the clock ports an input transition of 0.150 ns in place of the buf_2 driving cell; sign-off's port-driver check fails every input without ``set_driving_cell``, and the locked limits name buf_2 for every port, clocks too.
     - serious
     - Every input keeps the buf_2 (``constraints/func.sdc``, ``set_driving_cell ... [all_inputs]``). Each clock port drives a clkbuf_4 (0.002 pF) at the row point nearest its pin, which drives a clkbuf_16 beside it (``flow/cts.tcl``, CLOCK PORTS); both cells and both nets are held, and the nets are routed on met3 and met4. Specification, Clock ports, states the buf_2 and the two cells in place of the 0.150 ns input transition and the single clkbuf_16; Integration notes, Clocks, states the same.
     - sign-off checks ``constrained`` and ``electrical`` (runs 33 and 34: pass); the port nets read 0.191 to 0.201 ns at ss (run 33, Integration notes, Clocks)
   * - C2
     - The hand-off views give the clock pins a ``max_transition`` of 0.985 to 0.999 ns, so a top that drives a clock pin with a slow edge passes its own timing unseen.
     - moderate
     - Integration notes, Clocks, states the block's timing assumption at each clock pin (the buf_2 with the pin's load) and the edge that the top must keep at each corner. ``VIEW_CLOCK_TRANSITION`` in ``flow/views.mk`` holds that edge: 0.20 ns at ss, 0.12 ns at tt and 0.09 ns at ff. ``flow/views_model.tcl`` finds the clock pins as the ports that are clock sources, one corner a session, and ``scripts/views_model_derates.py`` writes the corner's edge as each clock pin's ``max_transition`` in ``gibsons_chan_CORNER.lib``. The model check (``flow/views_timing.tcl``, ``check/model_CORNER.rpt``) reads each clock pin's limit back in OpenSTA and fails where it differs from the edge or is missing.
     - ``make views`` on a copy of run 33's final layout (``build/base/finish/final.*``): the ss, tt and ff models give ``clk_core``, ``clk_ft`` and ``clk_cfg`` 0.2, 0.12 and 0.09 ns, and the three model checks pass; ``make views-bad`` fails its third case as it must, ``clk_core`` at 1.000 ns and ``clk_ft`` with no limit (``check/bad_clock_pins_ss.rpt``, from ``tests/cases/views/clock_pin_limits.py``). The views of runs 33 and 34 in ``build/base/views`` and ``build/eco/views`` were written before this and still give about 1.0 ns.
   * - C3
     - The 0.250 ns derivation rests on sign-off's 150 ps at tt, which counts register clock pins only; the ss/tt slew ratio of the tree's cells runs from 1.49 to 1.72.
     - minor
     - The plan states 0.250 ns as the block's own limit on every tree pin, with its reason, and keeps 0.150 ns at register and SRAM clock pins in ``make measure``.
     - ``make measure`` at ss, tt and ff (run 33)
   * - C4
     - With the lane gates at the taps (2.32 to 2.37 ns on run 24's trunk), 3.0 ns of insertion leaves about 0.6 ns for the gate, its copy's tree and the tree to the gate; the plan gave no estimate.
     - serious
     - The trunk takes pieces of up to 450 um (6 stages from the foot to a tap, against 12), and each tap has a net of its own for the gates and copies. The aim is not met; the plan and ``signoff/pending`` give the figure and the attempts.
     - tree-stage attempts A1 to A3 and runs 28 to 33 (Runs, Release 1.3: the clock structure)
   * - C5
     - A copy stands at the mean place of its group, which can lie in a macro or a fence; legalization may then move it far from its registers.
     - moderate
     - Not changed. On run 33 the gates and copies stand 15.8 um on average from the middle of their registers; legalization put ``g_lane[3].u_lane.u_gate.u_cell_c2`` 191 um away.
     - gate distances on run 33 (Runs, Release 1.3: the clock structure, Before and after)
   * - C6
     - The copies of one lane gate join north and south taps, which part at the root, so a path inside a lane carries the derates on about 2 ns of clock on each side.
     - minor
     - Tried: every copy of a gate at the tap nearest the gate's registers gave a later tree (3.965 ns mean arrival at ss against 3.723 ns) and was not taken. Setup at the tree stage is repaired with 0.4 ns of margin.
     - tree-stage trial u; run 28 (+0.382 ns, a path inside lane 5); run 33 (+0.584 ns)
   * - C7
     - The copies' clock pins toggle whether their lane is busy or idle; the plan gave no clock power figure.
     - minor
     - Clock power is read from sign-off on the workload.
     - sign-off ``power`` figure ``clock_power_mw``: 56.6 mW in run 32 against 52.7 mW in run 24; no idle-lane case is run
   * - C8
     - Each copy's SCE joins the gate's own ``scan_en`` leaf, which then spans up to 1.6 x 0.9 mm; sign-off never times SCE, since ``scan_en`` is held by case analysis.
     - minor
     - Not changed. The flow repairs ``scan_en`` slew with the case analysis lifted (``flow/eco.tcl``).
     - ``make scan-flush`` (run 33); OpenROAD's slew check of the routed DEF
   * - C9
     - The subsection on the trunk still gave the lane gates' branch and 47 cells.
     - minor
     - The subsection gives the trunk as built.
     - Specification, Trunk from the south edge

Third revision: work-conserving dispatch
----------------------------------------

The rule of the third revision (Specification, Work-conserving dispatch; Interface, Output) and its first patch had a review of their own before the layout was taken, by a reader who had the requirements, those sections and ``eco/eco3/1_dispatch.patch``.
The reader worked cases (a) to (i) clock by clock on a harness of ``chan_dispatch``, ``chan_lane`` and ``chan_out`` of both revisions and found no fault in them: a full lane with a preloaded job at the window's first clock, a report for a job that moves, a lane that stops being full in the flush clock, a reset in mid-traffic, several stuck jobs, a stuck job beside a valid head, OVRN with a stuck job, ``out_ready`` always high, and the patch's assertions.
Rows D1 to D11 give its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - The first rule never loaded a full lane's empty register, so a spell of ``out_ready`` low left 52 jobs waiting where the ECO revision kept 58; the queue then refused 6 more jobs a spell (harness: 402 refusals against 317 in 64 windows).
     - serious
     - A load goes to the lowest free lane, else, with no lane free, to the lowest empty register, as in the ECO revision; the queue pops as in the ECO revision. A job in a full lane's register moves to a free lane while the queue holds no job of the open window.
     - bench run ``backpressure``, then ``dispatch``: drops per window equal the model's in all 7 patterns, 12 jobs in the third revision against 68 in the ECO revision (``make dispatch-before``); ``model/size_queue.py --backpressure``
   * - D2
     - "Full" was defined by results in the documents and by jobs started and not taken (``owed`` = 5) in the RTL.
     - moderate
     - Both documents define a full lane as one with 5 jobs started and not taken.
     - ``make dispatch-after``: the probe takes "full" from ``owed`` = 5 in each lane
   * - D3
     - The interface's drop condition ("dropped only if every lane held 5 results or a job of its own") fails on a fill in the last start clock, a fill into a lane still reading, one fill per clock, and preloaded jobs.
     - moderate
     - The plan states the rule at the registers and the drop condition with the last start clock (the clock that emits the 1,017th position); the interface states the outcome at the ports.
     - ``make dispatch-after``: no dropped job waited through two clocks with a free lane and no fill, in 7 patterns
   * - D4
     - A fill goes to the lowest free lane even while that lane is still reading, and a higher lane may then stand idle; the rule is not work-conserving in that case (the ECO revision behaves the same).
     - minor
     - Not changed; Specification, Work-conserving dispatch, Outcome, states the case.
     - none: the case is listed in Verification, Known weaknesses
   * - D5
     - No figure for the cost or the timing of the new path from each lane's ``owed`` through ``lane_full`` into the fill and the queue; the ECO revision has +0.058 ns of setup.
     - moderate
     - The fill logic is spliced in front of the old nets (step 6_eco3, ``scripts/eco_splice.py``): 165 cells created, 251 added or moved; the select of the moved fields reads ``current_count`` alone, so the late ``head_valid`` selects nothing.
     - step 6_eco3 on the ECO revision's routed database: setup +0.051 ns at ss after repair (``build/eco3/route/6_eco3.rpt``); the third revision's sign-off run
   * - D6
     - The plan did not say how the third revision relates to the two delivered revisions, and the patch table, the ID row and the HYST and OVRN rows named two revisions only.
     - moderate
     - Specification, Engineering changes, Work-conserving dispatch, and Interface, Registers, name the third revision, its patches, ID 0x03 and that it adds no register.
     - read as written
   * - D7
     - The heading "Work-conserving dispatch" did not render, for want of a blank line.
     - minor
     - Blank line added.
     - docutils reads doc/plan.rst with no warning
   * - D8
     - "With ``out_ready`` high no lane is full" needed its condition and its reason.
     - minor
     - The plan states it from reset, with the reason (one start each 8 clocks, each result taken within N_LANES + 1 clocks), and that lanes stay full for up to about 20 clocks after a spell.
     - bench runs of the ECO revision's bench in the third revision (768 windows per block, the 5-clock bound)
   * - D9
     - The overrun flag's text said that ``out_ready`` low sets the flag only through a window close; a queue that fills while the lanes are full also sets it.
     - minor
     - Specification, Overrun flag, names both.
     - bench run ``gaps``, then ``overrun``
   * - D10
     - The cause overstated where the ECO revision loses jobs, and the sizing section's claim that the model's rules are the RTL's no longer held for the third revision.
     - minor
     - The cause names the case (a spell that ends shortly before the last start clock); the model holds both rules (``Dispatch(rule='eco3')``) and is compared with the RTL start by start.
     - ``python3 -m pytest -q model`` (the RTL comparisons in ``model/rtl_check``)
   * - D11
     - "Close" meant the last start clock in one place and position 0 of spectrum m+2 in another.
     - moderate
     - The third revision's text uses the last start clock, defined where it is used.
     - read as written

Output order, register port and dispatch sizing
-----------------------------------------------

Three changes to ``rtl/`` after the freeze had a review of their own before the layouts of runs 38 to 42 were taken, by a reader who had the requirements, Interface, Specification and the RTL: the start-order grant of ``chan_out`` (commit b593e57), the register port's full handshake (commit 4c43354), and a sizing of L = 272 and Q = 385 for the worst placement of open ids (commit 66164a2, since reverted).
The reader ran a bench of ``chan_out`` with a lane model (N_LANES 2, 6 and 7, four ``out_ready`` patterns, a core reset in mid-run, with assertions on) and found no fault in the start-order grant: no result out of start order, lost or duplicated, and the worst take edge with ``out_ready`` high at t+32 for N_LANES = 6, against the bound t+37.
Rows M1 to M10 give its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - At L = 272 and Q = 385 the base synthesizes to 116,810 cells, and its floorplan at 52% takes a die of 6.66 mm2, against the locked outline of at most 5.87 mm2.
     - serious
     - The sizing is not taken. The sweep visits only open entries, with back-pressure from the queue, at L = 24, M = 10 and Q = 24 (Specification, Sweep; Size and sizing).
     - ``make dense``; ``make dispatch-size``; the floorplan report of the trial (Runs, Output order, register port and dispatch sizing)
   * - M2
     - ``eco/eco3/splice_roles.py`` and ``eco/eco3/fill_splice.sv`` hold the widths of the 52-slot queue (6-bit pointers and counts), so at 385 slots the splice would read a count of 64 as empty.
     - serious at Q = 385
     - Both files hold the widths of the 24-slot queue (5-bit pointers and counts). A change of QUEUE_DEPTH must change both files.
     - the reader's bench of the splice at counts 63, 64 and 65
   * - M3
     - The locked bench times the sweep at a lead of 47, so at L = 272 its ``gaps`` and ``hystsweep`` timing would be 225 positions off, and still pass.
     - minor at L = 272
     - None. At L = 24 the sweep of open entries starts 23 positions after the bench's lead of 47 and ends before the bench's last step, so the windows that the bench counts as swept wholly with dispatch on or off are so swept; the bench's 12 tests pass.
     - top-level bench, all 12 tests, on the three revisions
   * - M4
     - The Specification and the model stated L = 47 and Q = 52 while the RTL held 272 and 385.
     - minor
     - The RTL holds L = 24, M = 10 and Q = 24, and Specification, Size and sizing, states them.
     - read as written
   * - M5
     - The lead bound of 272 comes from a search over kinds of placement, with no margin at that lead, and not from a proof.
     - note
     - Specification, Size and sizing, says so.
     - ``python3 model/size_queue.py --worst``
   * - M6
     - A window-m job still queued when window m+1's sweep steps its entry's center takes the stepped base from a later update report of that id.
     - note
     - None: Specification, Dispatch, states that a report replaces a waiting job's base with the new entry's base. Interface, Reports, does not state this case; at L = 24 it can meet at most 17 positions of a window.
     - open
   * - M7
     - A request raised while ``rst_cfg_n`` is low is taken and performed before the reset ends, where the requirements ask that no port accept a transfer while the logic behind it is in reset.
     - minor
     - No request is taken while the port's reset ``rst_n`` is asserted, and a request held through it is taken at the first ``clk_cfg`` edge after it (Specification, Register port).
     - register port unit bench, test ``cfg_reset_request``; ``tests/top/cfgtake`` (a write of CTRL = 0 held through a 30 us ``rst_cfg_n`` with dispatch running, and TRK_ENTRY reads that take no tracker slot in the reset)
   * - M8
     - ``rst_core_n`` falling within the setup time of the ``clk_cfg`` edge at which ``cfg_ack`` would rise clears ``held``, ``req_open`` and ``ack_seen`` asynchronously into ``cfg_ack``'s next state, which can then resolve high after the reset fell.
     - minor
     - ``rst_core_n`` alone clears the request registers and ``cfg_ack`` at a ``clk_cfg`` edge through ``core_ready``, and the asynchronous reset of the request state and the acknowledge synchronizer asserts only while both resets are; ``rst_cfg_n`` alone clears only ``cfg_ack`` and ``cfg_rdata`` at once (Specification, Register port).
     - register port unit bench (the acknowledge synchronizer is not cleared as one reset falls alone, ``cfg_ack`` moves only at ``clk_cfg`` edges); ``tests/top/probe``
   * - M9
     - "Falls at the third ``clk_cfg`` edge at the latest" could be the fourth, where the core-ready synchronizer resolves high.
     - note
     - Interface, Register port, gives edge 3, or edge 4 when ``rst_core_n`` falls within a setup time of edge 1.
     - register port unit bench and ``tests/top/cfgdrop`` check edge 3; a zero-delay run cannot show the late resolution
   * - M10
     - The header comments of ``tb/gibsons_chan_tb.sv`` still describe the round-robin grant.
     - note
     - None: the file is locked.
     - open
   * - M11
     - A lane whose start state holds ``lane_ready`` = 1 and ``owed`` = 0 keeps its clock gate closed. With ``rst_n`` low from time 0 its flops see neither a falling reset edge nor a clock edge and keep their start state, so its results are wrong (lane 5 held ``read_entry`` = 4 and ``entry_filled`` = 0x0af2a after the reset, in sign-off's mutants build at seed 3 of ``test=resets``).
     - serious
     - The lane clock gate is open while ``rst_n`` is low (commit fcfa3dd; Specification, Window lanes).
     - lanes unit bench, run ``+start_ready`` (every lane starts ready with nothing owed, from a random start state; 16 of 16 seeds failed before the fix); ``make bad-copies`` (``tests/cases/lanes/gate_closed_in_reset.patch``); sign-off's mutants check


Interface statements
--------------------

Nine statements were added to Interface and Specification for a reader who had to guess at them.
Seven (window 0, the tracker clear, canceled jobs, the first sample, ``rpt_ready``, late jobs and the register access time) were measured first on ``rtl/`` in all three revisions by short runs of a bench outside the repository, at 9.615 ns and 40.0 ns, and read in the RTL.
STATUS's reset value was read in ``chan_tracker`` and ``chan_regs``.
The lane counts are derived in Specification, Size and sizing (``model/size_queue.py``), and ``tests/top/dense`` serves 128 x N_LANES ids at each lane count from 2 to 7.
Two statements held only with conditions, which rows S1 and S2 give.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - A close cancels a waiting job at the edge after its E3, and the window-close count of clock c+2 reads the registered valid bits, so a close whose E3 falls in clocks c+1 to c+5 still lets its job set OVRN.
     - note
     - None: Interface, Registers, states that a close after clock c comes too late.
     - 24 trials a revision with every waiting id closed: E3 at c-7 to c set no flag (15 trials), E3 at c+1 to c+5 set it (9 trials)
   * - S2
     - A canceled job keeps its queue slot until it reaches the queue head, since the count falls only on a pop, so jobs of closed bursts can fill the queue and a new job of an open burst is refused.
     - minor
     - None: Specification, Dispatch, and Interface, Registers, state it. It stands open.
     - queue count 52 with 22 valid and 30 canceled slots; job of id 766 refused, ``dsp_overrun`` high, OVRN read 1

Sweep of open entries
---------------------

The sweep that visits only open entries (commit ba82abb), with its back-pressure from the queue and its budget, had a review of its own before layout, by a reader who had the requirements, Specification, Interface, ``rtl/chan_tracker.sv``, ``rtl/chan_tracker_update.sv``, ``rtl/chan_dispatch.sv``, ``rtl/gibsons_chan.sv`` and the patches in ``eco/``.
The reader ran a top-level bench outside the repository on the three revisions, with a model of each entry's center, a count of each id's visits per window at E3, and counts of lost jobs, refused jobs and idle lanes.
These cases held.
Every open id was visited exactly once in each of 68 windows (R = 1 to 68, first positions at both ends of a group) for random, consecutive-step and contiguous sets, also while other ids were closed, reopened and moved at the highest report rate.
Every lane start in clock a+5 or later showed the report accepted at edge a, in 107,000 starts against 73,000 reports.
128 x N_LANES open ids were served in every block at 2, 6 and 7 lanes, and 960 or 1,024 random ids gave 768 beats a block at 6 lanes, also with reports at the highest rate.
Window 0 gave no beat and no overrun.
After a core reset 5, 300 or 900 clocks into a sweep, every block was served.
A ``rst_cfg_n`` pulse during a sweep with TRK_ENTRY reads changed nothing.
CTRL[0] = 0 for 300 to 900 clocks of a sweep lost jobs only in that block and did not set the overrun condition.
Gaps of 1,024 clocks that stop the transform at positions 449, 939, 995, 1,009, 1,019 and 15 lost no job of 768 open ids.
``out_ready`` low for 60 to 3,000 clocks lost jobs only in the blocks it touched, and for 60 to 400 clocks as many as the RTL before ba82abb.
The ECO revision's bench passes its 12 runs on this RTL, ``make xcheck`` passes, and ``tests/top/probe``, ``stallorder`` and ``cfgdrop`` pass on the base.
``make synth`` gives 93,856 cells (``u_tracker`` 6,590, ``u_dispatch`` 2,972), against 92,070 for the RTL before ba82abb (1,788 and 5,033), and its estimate misses ``clk_core`` by 0.19 ns on a path from ``out_ready`` into ``u_out``.
One net, from the open bit of the port-0 face registers, drives the D pins of all 1,024 ``open_bits`` flops.
The layout timing of that net and of the search was not run, nor was a scan shift through the new flops.
Rows W1 to W6 give the faults found.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - W1
     - A spilled report blocks the sweep on its memory in the next clock, so reports to TRK0 at the highest rate (one every 2 clocks) leave the sweep one TRK0 visit every other clock, and 512 TRK0 entries take a whole window. The budget counts one visit a clock, and a late sweep delays the next window's sweep (``start_wait``), so the delay carries on. At 6 lanes with the 512 even ids open and updates (op 1, arg 0) to them at the highest rate, each window's sweep still runs at the next first step. One TRK_ENTRY read every 4,000 clocks then gives 511 and 510 beats in blocks 1 to 15, where 512 are due. Back-to-back reads give 500, 487, ... 339, and the assertion ``!(first_step & start_wait)`` in ``chan_tracker`` fails at the first step of window 43. Under overload the same updates make the beats fall to 690 a block at 6 lanes (the 512 even ids and the odd ids 1 to 775) and to 145 of 256 at 2 lanes (the 512 even ids). The RTL before ba82abb gives 512, 768 and 256 beats in every block on these inputs.
     - serious
     - Fixed (commits d4b80b9 and f87acca): ``rpt_ready`` is held low while a memory with entries left needs every slot, by the positions left or by a short queue (Specification, Sweep; row V1).
     - ``tests/top/dense`` runs with traffic ``trk0`` (``make dense``, in CI), which fail on the RTL before the fix (Verification, Dense bench)
   * - W2
     - ``remaining`` is the open count less the window's visits, so an id opened behind the pointer counts as an entry left until the window ends. At 6 lanes with 900 ids open, reports at the highest rate close an open id that the sweep has not reached and open a closed id that it has passed, in turn (771 to 900 ids open, 711 to 723 open entries visited in each window). The sweep then issues on both memories with the queue full (window 5: ``remaining`` 177 with 186 positions left, after its last visit), loses 713 jobs and has 184 refused in 11 blocks, and ends early. The lanes then stand idle with the queue empty for about 1,000 lane clocks a block, and blocks 1 to 11 give 631 to 640 beats where all their jobs could start. The same report rule on the RTL before ba82abb gives 694 to 717 beats from 714 to 734 jobs.
     - moderate
     - Fixed (commit d4b80b9): each memory counts the open bits at or after its pointer (``left``), and an open or close at E3 changes the count only when its bit lies there (Specification, Sweep).
     - ``tests/top/dense`` runs with traffic ``churn`` and ``close`` (``make dense``, in CI), which fail on the RTL before the fix; the tracker unit bench compares ``left`` with its own count in every clock
   * - W3
     - ``job_lost`` sets ``dsp_overrun`` whatever CTRL[0] is, and Interface, Registers, does not list the sweep's lost jobs (visits of a late window, TRK1's job of a dual issue) among the events that set OVRN. ECO revision, W1's case with back-to-back reads: CTRL[0] = 0 is written in window 1's sweep and reads 0, and OVRN is cleared at window 3's first step. Window 3's late visits give 35 pulses of ``dsp_overrun``, and OVRN reads 1 at window 4's first step, against "Jobs that the sweep yields while CTRL[0] is 0 are not queued, so they never set the flag".
     - minor (ECO revision)
     - ``chan_dispatch`` takes ``job_lost`` only with ``ctrl_enable``, and the sweep issues on both memories when dispatch is disabled and its entries left need every clock. Interface, Registers, gives the lost-job events and the edge at which they set OVRN.
     - tracker unit bench, test ``idle_all`` (every id open, dispatch disabled, no overrun)
   * - W4
     - The project's checks still hold the sweep before ba82abb (one id a position, L = 47, Q = 52). ``tests/unit/tracker`` fails its 11 tests (``hazards``: 3,981 errors, the first "lane 4 started id 427 with no waiting job in window 1"), and its bench leaves ``queue_count``, ``preload_room``, ``open_parity`` and ``job_lost`` unconnected. The third revision's bench run ``+test=backpressure +eco=dispatch`` fails, since pattern ``bursts_tail`` drops 0,0,0,0 where ``tests/cases/dispatch/patterns.txt`` expects 0,5,1,0 from ``model/chan_model.py`` at L = 47 and Q = 52. So ``make dispatch-after`` and ``make dispatch-before`` fail, and ``make test`` runs each of these checks. Row D1's gain (12 drops against 68) reads 6 against 8 on this RTL.
     - serious
     - ``tb_tracker.sv`` drives the new ports and checks the visits of open entries, ``model/chan_model.py`` models this sweep, and ``patterns.txt`` takes the model's drops (the third revision 6 in all, the ECO revision 8). ``make dispatch-before`` asks for no pattern with fewer drops on the ECO revision and more in all.
     - ``make dispatch-after``; ``make dispatch-before``; ``tests/unit/tracker/run.sh``; ``make test-model``
   * - W5
     - Specification, Sweep, says "L, Q and M are set in Size and sizing", but Size and sizing still says "The design uses L = 47 and Q = 52", names ``make dense-miss`` and ``make dense-mend`` (gone since commit 006407f) and sets no M. ``rtl/gibsons_chan.sv`` holds SWEEP_LEAD = 24, SWEEP_MARGIN = 10 and QUEUE_DEPTH = 24. Verification, the README's open item and Work-conserving dispatch, Cost ("the 52-slot read multiplexer"), state the old sizing too.
     - minor
     - Size and sizing derives L, Q and M for this sweep; Verification, the README and Work-conserving dispatch state the 24-slot queue.
     - read as written
   * - W6
     - Interface, Reports: a report accepted at edge a "affects every window job of its id that a lane starts at edge a+5 or later". A report that spills reaches dispatch's registers at edge a+5, so a job that a lane takes at edge a+5 (``lane_start`` in clock a+4) keeps the old base. One run with 512 even ids, whose reports at the highest rate close, reopen and move entries, gives 5 such starts. Every start with ``lane_start`` in clock a+5 or later shows the report, which is the reading of the top-level bench's latency run.
     - note
     - Interface, Reports, says "in clock a+5 or later".
     - bench outside the repository, 11 blocks; top-level bench, test ``latency``

Entries left and the port hold
------------------------------

The mend of rows W1 and W2 (commit d4b80b9: the entries left of each memory, no plan after a search ends, the port hold on the positions left, and the open-bit clock gates) had a review of its own before layout, by a reader who had the requirements, Specification, Interface, the design review and the RTL.
The reader ran a top-level bench outside the repository on the base at 2 to 7 lanes, with a check in every clock that ``left`` equals the open bits at or after the pointer, a count of each id's visits per window, the open-bit copy against the reports, and the 5-clock report bound.
These cases held.
80 runs with opens and closes at the highest rate (2, 6 and 7 lanes, M = 10 and M = 0) gave no error in 164,656 opens and closes at E3, among them 82 in a sweep's first clock, 18 at a resumed start, 30,780 in a refill clock, 448 in a skip clock, 78 at a search's end and 161 after it, 23,243 in phase 1 and 37 in late windows.
Mutants of the count and of a gate enable were caught.
With 768 ids, 900 ids and 1,024 ids at 6 lanes and no-change updates to even ids at the highest rate, every block had its 768 beats, with and without TRK_ENTRY reads back to back, and row W1's case gave 512 beats in each of 59 blocks.
Every TRK_ENTRY read took at most 7 ``clk_cfg`` cycles.
From a random start state all 1,024 open bits were 0 after the clear.
Rows V1 to V6 give the faults found.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - V1
     - The hold on the positions left does not follow the lanes' start rate. With the entries left in one memory and reports to it at the highest rate, the sweep makes one visit every other clock and the 24-entry queue runs dry before the hold begins. 6 lanes, 512 even ids and 256 odd ids at 256 consecutive TRK1 bit positions, no-change updates to even ids: 766 to 759 beats in some blocks, where 768 are due. 4 lanes, 512 even ids, the same updates and TRK_ENTRY reads back to back: 504 of 512. 5 lanes, 512 even and 128 odd ids: 619 to 622 of 640.
     - serious
     - ``rpt_ready`` is also held while fewer than 8 jobs of the open window are queued and a memory has entries left (commit f87acca; Specification, Sweep, and Size and sizing, The port hold).
     - the reader's bench: 768, 512 and 640 beats in every block of these cases after the fix
   * - V2
     - ``rpt_ready`` is held while the sweep waits for room in the queue, where the memory's slot is idle. With ``out_ready`` low for 7,000 clocks and a gap in the feed, 6 lanes and 512 even ids, it stayed low 3,555 clocks in a row, 3,071 of them while the sweep waited for room. Interface, Reports, said the hold happens only when reports or reads have taken many slots.
     - moderate
     - The hold applies only while the sweep may plan (commit f87acca). Interface, Reports, states that the hold also comes under overload.
     - the reader's bench: 483 clocks in a row after the fix in the same case, the sweep's free stretch after the gap; ``tests/top/dense`` prints the longest stretch of each run
   * - V3
     - ``pointer_next`` and ``searched_next`` were used ahead of their declarations, which the four-state check's reader refuses, so ``make xcheck`` and ``make bad-copies`` failed.
     - moderate
     - Declared ahead of their use (commit 6b0f30c).
     - ``make xcheck``
   * - V4
     - ``make test`` failed on the commit: the tracker unit bench allowed ``rpt_ready`` low only after a report or for a read, its ``late`` test made its late window by reports that the hold now stops, and two broken copies of ``make bad-copies`` no longer applied.
     - moderate
     - The tracker unit bench keeps its own count of the entries left and allows ``rpt_ready`` low after the hold's condition by that count, and the broken copies follow the RTL (Verification).
     - ``make unit-tests``, ``make bad-copies``
   * - V5
     - The eighth of the positions left is only in the hold, and indirect reads are not held. 2 lanes, 512 even ids (overload), TRK_ENTRY reads back to back and no reports: the sweep runs free for 328 clocks and is still on at the next first step in 11 of 15 blocks (one clock, no visit lost). With opens, closes and updates at the highest rate and ``out_ready`` low for 600 clocks of each window, every window is late, with 46 to 54 late visits, each a lost job.
     - minor
     - None. Reads in the budget would start the free stretch earlier under back-pressure and lose jobs that the lanes could take. Specification, Size and sizing, and Verification, Known weaknesses, state it.
     - the reader's bench, 15 windows
   * - V6
     - Specification, Sweep, said Size and sizing derives the eighth, where it did not; Specification, Clock trees, and the scan text named only the lane and transform gates; ``signoff/pending`` said no clock gate holds the open-bit flops.
     - minor
     - Written (Specification, Size and sizing, The port hold; Clock trees; Scan), and ``signoff/pending`` follows the layout.
     - read as written

