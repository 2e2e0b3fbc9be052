Design review
=============

The plan was reviewed twice by readers who had only the requirements and the plan.
Each row gives the failing case, its severity, the fix now in doc/plan.rst, and the test or run that covers it.
Rows R1 to R11 come from the first review and rows S1 to S6 from the second.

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
     - Update logic sits in the band below the read port of TRK0 and TRK1, which stand at the east ends of the edge rows; the result register's path to the port-0 pins takes the next clock. The 1.5 ns reserve is an 8.115 ns bound in ``constraints/func.sdc``.
     - routed timing of the update stage at ss: +0.55 ns against the bound (``runs/runs.rst``, run 12); sign-off slack, which times the bound, passes in run 15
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
     - tracker unit bench: 1,024 open ids raise it (``sets_all``); four bursts with the output held for one block and then for twelve (``overrun``), in which ``dsp_overrun`` is checked in every clock against the jobs still waiting at each window close
   * - S6
     - ``rst_core_n`` clears ``cfg_ack`` asynchronously while the host samples it.
     - serious
     - ``rst_core_n`` reaches the ``clk_cfg`` side through two flops and clears it synchronously.
     - register-port unit bench; bench run ``cfgreset``
