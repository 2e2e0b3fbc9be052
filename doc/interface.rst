Gibsons-CHAN interface
======================

``gibsons_chan`` takes complex samples and tracker reports, and gives one output beat per window.
A register port on ``clk_cfg`` sets it up, and a 129-bit feed-through on ``clk_ft`` crosses it.
Specification, Transform arithmetic and Window lanes, gives the arithmetic that produces the output samples.

Ports
-----

=================  =====  ======  =========  ======  ==========================================
port               bits   dir     clock      edge    meaning
=================  =====  ======  =========  ======  ==========================================
clk_core           1      in                 south   104 MHz
rst_core_n         1      in      async      west    core reset, active low
clk_cfg            1      in                 west    25 MHz
rst_cfg_n          1      in      async      west    register port reset, active low
smp_valid          1      in      clk_core   west    sample valid
smp_data           32     in      clk_core   west    {I[15:0], Q[15:0]}
cfg_req            1      in      clk_cfg    west    access request level
cfg_we             1      in      clk_cfg    west    1 write, 0 read
cfg_addr           8      in      clk_cfg    west    register address
cfg_wdata          32     in      clk_cfg    west    write data
cfg_ack            1      out     clk_cfg    west    access acknowledge level
cfg_rdata          32     out     clk_cfg    west    read data, valid while cfg_ack is high
scan_en            1      in      all        west    scan shift enable
test_mode          1      in      all        west    test mode
scan_in            8      in      all        west    scan chain inputs
scan_out           8      out     all        west    scan chain outputs
rpt_valid          1      in      clk_core   east    report valid
rpt_data           28     in      clk_core   east    {op[1:0], id[9:0], arg[15:0]}
rpt_ready          1      out     clk_core   east    report ready
out_valid          1      out     clk_core   east    output beat valid
out_data           144    out     clk_core   east    one window, see Output
out_ready          1      in      clk_core   east    output beat ready
clk_ft             1      in                 north   100 MHz feed-through clock
rst_ft_n           1      in      async      north   feed-through reset, active low
ft_in              129    in      clk_ft     north   feed-through input, bit 0 westmost
ft_out             129    out     clk_ft     south   feed-through output, bit 0 westmost
=================  =====  ======  =========  ======  ==========================================

A transfer on a valid/ready pair happens at a rising edge of ``clk_core`` at which both are high.

Samples
-------

``smp_valid`` has no ready.
A sample is accepted at an edge where ``smp_valid`` is high, unless the previous edge accepted a sample.
That second sample is dropped and counted in ERRORS[15:0].
Samples are ignored, and not counted, while the core is in reset.
After ``rst_core_n`` rises, the third ``clk_core`` edge is the first that can accept a sample.

Position p of spectrum m leaves the transform 52 + (p mod 2) clocks after the edge that accepts sample x[512m + 511 + floor(p/2)].
The latency holds for any feed, since each sample makes exactly two stream slots.
At a full feed a spectrum takes 1,024 clocks.

Reports
-------

``rpt_ready`` is a register.
It is low while the core is in reset, during the 512-clock clear of the tracker that follows, for one clock after each accepted report, and for one clock while an indirect tracker read takes its slot.
It is also low while the sweep needs every slot of a tracker memory (Specification, Sweep): to visit that memory's open entries before the next window's first step, or to keep jobs queued for the lanes of the open window.
This happens when reports or indirect reads have taken many of that memory's slots in the window, under overload (more than 128 x N_LANES open ids, or ``out_ready`` low), and for a few clocks at a time at any load while fewer than 8 jobs of the open window are queued; it ends when the sweep ends or no longer needs the slots.
Under overload it can last as long as the sweep runs free, which is hundreds of clocks.
In the runs of ``tests/top/dense`` (Verification, Dense bench) it lasts up to 23 clocks in a row with 128 x N_LANES open ids and reports at the highest rate, and up to 188 clocks with 644 ids at 4 lanes.
After ``rst_core_n`` rises, ``rpt_ready`` rises at the 515th ``clk_core`` edge.
A report accepted at edge a is applied to its entry at edge a+4 or a+5.
It affects every window job of its id that a lane starts in clock a+5 or later (``lane_start`` high in that clock), including jobs already queued for the current window, waiting in a preload register, or loaded into a next-job register in the clock of its E3.
A start in clock a+4 shows the report when the report took its memory's slot at once, and does not when the report waited one clock for it (Specification, Update pipeline).
A start in clock a+3 or earlier never shows it.
A close does not stop a start in those clocks, so the closed burst gets that beat, with the old base.
Specification, Reports, gives the operations.

Requests that meet on one entry:

* Two reports on one id are applied in the order accepted.
* A report and the sweep on one id are applied in the order of their E3 stages, each on the other's result, so neither is lost. A report whose E3 comes after the sweep's E3 still changes a job that has not started.
* An open whose E3 comes after the sweep has passed its id in the visit order (Specification, Sweep) gives the burst its first window in the next block.
* Window m's visit of an entry reaches E3 from 7 clocks after the transform emits position 1,000 of spectrum m (1024 - L, L = 24) to 5 clocks after it emits that position of spectrum m+1, and at least 2 clocks before its job starts. A later visit, of a late sweep, yields no job and sets the overrun condition (OVRN in the ECO and third revisions, while CTRL[0] is 1). A report or open whose E3 falls in that span meets the visit in either order.
* An indirect tracker read returns the entry as of its own E3, after every report accepted at least 4 clocks before its slot.

Output
------

``out_data`` is {id[9:0], base[1:0], block[3:0], z4, z5, z6, z7}, each z as {I[15:0], Q[15:0]} (bits 143:134, 133:132, 131:128, 127:96, 95:64, 63:32, 31:0).
``out_valid`` stays high and ``out_data`` stays stable until the beat is taken.
A burst's beats leave in block order, and a burst gets at most one beat per block.
The order of beats within a block is free.
A window started by a lane in clock t leaves on ``out_valid`` in clock t+27 when the FIFO is empty, ``out_ready`` is high and no other result waits.
Two bounds hold for each beat, because a result waits at most for the FIFO's 4 words and for the results of windows started before it or in the same clock:

* A window started by a lane in clock t is taken by edge t + 31 + N_LANES when ``out_ready`` is high from clock t - 1,024 on.
* Each beat of window m is among the first 4 + 5 x N_LANES beats taken after edge k + 28, where k is the last start clock of window m (Specification, Read window).

While ``out_ready`` is low the 4-entry FIFO and then the lanes fill.
Jobs not started when the window closes are dropped, and a dropped job leaves its burst without a beat of that block.

In the third revision (ID[15:8] = 0x03) dispatch is work-conserving (Specification, Work-conserving dispatch):

* A full lane (Specification, Output) holds a job only while no other lane can take it. A free lane takes a waiting job, from the queue or from a full lane, in the clock in which it is free.
* With ``out_ready`` high from reset the beats are those of the ECO revision, beat for beat.
* After a spell of ``out_ready`` low, fewer jobs are lost where full lanes held jobs that idle lanes could have started. The bench counts the lost jobs of both revisions on the same input and the same ``out_ready`` patterns (Verification, Dispatch test).
* Jobs that still do not start by the window's last start clock are dropped, as in the ECO revision, and OVRN records it.
* A burst's beats still leave in block order, the order of beats within a block stays free, and a burst still gets at most one beat per block.

Register port
-------------

The host raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable, and keeps them stable until ``cfg_ack`` rises.
The block performs the access and raises ``cfg_ack``, with ``cfg_rdata`` valid on a read.
The host drops ``cfg_req``, and the block drops ``cfg_ack`` at the first ``clk_cfg`` edge at which ``cfg_req`` is low.
The host raises ``cfg_req`` again only after ``cfg_ack`` is low.
The block takes a request, and samples ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``, at the first ``clk_cfg`` edge at which ``cfg_req`` is high, the previous access has finished in the core and neither reset holds the port (below).
At the rated clocks ``cfg_ack`` rises 3 ``clk_cfg`` cycles after the first edge at which ``cfg_req`` is high, and at most 7 for TRK_ENTRY, outside resets and the tracker clear.
A request raised as soon as ``cfg_ack`` falls takes 4 cycles, and 6 or 7 for TRK_ENTRY, since the previous access is still finishing in the core.
The register port's unit bench (``make unit-tests``) runs both kinds of request at the rated clocks and reports 3 to 4 cycles, and at most 7 for TRK_ENTRY (FIGURE ack_cycles and entry_cycles, counted there from the first edge as 1).

A request dropped before ``cfg_ack`` rises:

* The block performs it once, a write included. A dropped TRK_ENTRY read lets the tracker read finish.
* It gives no acknowledge.
* The next request waits until that access has finished in the core, and is then performed and acknowledged with its own read data.

Resets at the register port, with edge 1 the first ``clk_cfg`` edge after the reset input changes:

* ``rst_core_n`` alone: ``cfg_ack`` and ``cfg_rdata`` change only at rising ``clk_cfg`` edges. ``cfg_ack`` is low from edge 3 after ``rst_core_n`` falls, or from edge 4 when ``rst_core_n`` falls within a setup time of edge 1, and stays low until the core leaves reset and performs a request again.
* Before that edge ``cfg_ack`` can still rise, at edge 1 or 2 (3 in the late case), only for an access that the core performed before the reset, and ``cfg_rdata`` then takes that access's read data. It falls by the bound above even while the host holds ``cfg_req``.
* ``cfg_rdata`` keeps its value through a core reset until ``cfg_ack`` rises again.
* After ``rst_core_n``, a request that the host still holds is performed again on the reset values, also when the core performed it before the reset, and ``cfg_ack`` rises for that access with its read data.
* ``rst_cfg_n``: ``cfg_ack`` and ``cfg_rdata`` clear at once and stay clear while ``rst_cfg_n`` is low.
* No request is taken at a ``clk_cfg`` edge from the fall of ``rst_cfg_n`` up to edge 2 after its rise. A request that the host holds, or raises, in that time is taken at edge 3 after ``rst_cfg_n`` rises (edge 4 when ``rst_cfg_n`` rises within a setup time of edge 1), then performed once and acknowledged with its own read data. The core performs nothing for it while ``rst_cfg_n`` is low.
* A request taken before ``rst_cfg_n`` fell completes once in the core and is not repeated. If the host still holds ``cfg_req`` after the reset, ``cfg_ack`` rises again with the same read data.

Registers
---------

Addresses are word addresses.
Unlisted addresses read 0 and ignore writes.
They are acknowledged like any other.
Bits outside a register's listed fields read 0, and a write to them is ignored (for example CTRL[31:1], STATUS[3:1] and [31:8], TRK_ID[31:10], COEFn[31:16], HYST[31:4] and OVRN[31:1]).

=======  =========  ======  ============  ==================================================================
address  name       access  reset         fields
=======  =========  ======  ============  ==================================================================
0x00     ID         RO      0x4743rrnn    [31:16] 0x4743, [15:8] revision rr (0x01 in the base, 0x02 in the ECO revision, 0x03 in the third revision), [7:0] N_LANES
0x01     CTRL       RW      0x00000001    [0] dispatch enable; when 0 the sweep still updates entries but queues no job
0x02     STATUS     RO      0x00000000    [0] core ready (tracker clear done); [7:4] block of the last window opened
0x03     ERRORS     RO, W   0x00000000    [15:0] samples dropped, [31:16] reports with op 3, both saturating
0x04     TRK_ID     RW      0x00000000    [9:0] id for TRK_ENTRY
0x05     TRK_ENTRY  RO                    the tracker entry of TRK_ID, read through the tracker pipeline
0x08     COEF0      RW      0x00007fff    [15:0] window coefficient 0, signed Q1.15
...      ...        ...     ...           ...
0x0F     COEF7      RW      0x00007fff    [15:0] window coefficient 7, signed Q1.15
0x10     HYST       RW      0x00000000    [3:0] step margin m, unit 1/32 bin (ECO and third revisions; RSVD0 in the base, reads 0, ignores writes)
0x11     OVRN       RO, W   0x00000000    [0] overrun, sticky (ECO and third revisions; RSVD1 in the base, reads 0, ignores writes)
=======  =========  ======  ============  ==================================================================

A write to a read-only register is acknowledged and ignored, except ERRORS, which a write clears, and OVRN in the ECO and third revisions, which a write with bit 0 set clears.
An error in the same clock as that write leaves its field at 1.
A coefficient written while lanes run takes effect at the next window job that starts.

The base holds RSVD0 and RSVD1 at 0x10 and 0x11, and the ECO and third revisions hold HYST and OVRN there.
The other registers are the same in all three revisions, except the revision field of ID.

HYST[3:0] is the margin m of the step rule (Specification, Hysteresis margin).
A write takes cfg_wdata[3:0], so m runs from 0 to 15 and a write of 16 gives 0.

Timing of a HYST write performed at ``clk_core`` edge w:

* An update (sweep step or report) whose E3 loads its result at edge w+2 or later uses the new margin, and one at edge w+1 or earlier uses the old margin.
* A report accepted at edge a, whose E3 falls as Specification, Update pipeline, gives, uses the new margin when w <= a+1 and the old one when w >= a+3. At w = a+2 it uses the new margin only when it waited one clock for the sweep's slot.
* The sweep steps of one window can use two margins, the old one before the write and the new one after it. Each step uses one of them.

OVRN[0] is a sticky flag of dispatch's overrun condition (Specification, Overrun flag).
Let c be the clock in which the transform emits the 1,018th position of spectrum m+1.

* Window m, when one of its jobs is still not started then, in the queue or in a next-job register, sets the flag from edge c+3.
* A job that finds the dispatch queue full at its E3 in clock e sets the flag from edge e+2.
* An open entry whose job the sweep loses at its E3 in clock e (Specification, Sweep: the second of two jobs at one E3, or a visit of a late window) sets the flag from edge e+2, while CTRL[0] is 1.
* A write with cfg_wdata[0] = 1 clears the flag at the edge of the write. A write with cfg_wdata[0] = 0 changes nothing.
* A clear and a set at the same edge leave the flag at 1, so no overrun is lost.
* A read returns the flag as held before the edge of the read, and does not clear it.
* Jobs that the sweep yields while CTRL[0] is 0 are not queued, so they never set the flag.
* A job canceled by a close whose E3 falls in clock c or earlier never sets the flag. A close whose E3 falls after clock c comes too late to keep its job from setting the flag.
* A canceled job keeps its queue slot until the queue's read pointer passes it (Specification, Dispatch), so jobs of closed bursts can hold the sweep back, and a job that the sweep then sends without room finds the queue full and sets the flag.
* A result held by ``out_ready`` low does not set the flag by itself. It sets the flag when the lanes, being full, leave a job of the window unstarted when the window closes, or when jobs fill the queue while the lanes cannot start them and a new job finds it full.

Resets and the ECO registers:

* ``rst_core_n`` alone: HYST and OVRN return to 0, and the jobs that the reset discards do not set OVRN.
* A write to HYST or OVRN still held by the host when ``rst_core_n`` ends is performed again on the reset values (Register port). For OVRN this is a second clear. For HYST it sets the margin again.
* ``rst_cfg_n`` alone: HYST and OVRN keep their values. A write that the core has performed is not performed again.
* ``rst_cfg_n`` alone while a write to HYST or OVRN is in the crossing and not yet performed: the host still holds ``cfg_req`` (Register port), so the core performs the write once, on the values it holds, and ``cfg_ack`` rises after the reset. A HYST write sets the margin and an OVRN write with bit 0 set clears the flag, as without the reset.

Feed-through
------------

``ft_out`` is ``ft_in`` delayed by two ``clk_ft`` edges.
While ``rst_ft_n`` is low, ``ft_out`` is 0.

Scan
----

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and all clocks run at 25 MHz.
Chains 0 to 5 hold the ``clk_core`` flops, chain 6 the ``clk_ft`` flops and chain 7 the ``clk_cfg`` flops.
In functional use ``scan_en``, ``test_mode`` and ``scan_in`` are 0, and ``scan_out`` is 0 in the RTL.
Each ``scan_in`` and ``scan_out`` pin takes 40% of its chain's clock period as external delay, against the mean clock arrival at the registers: 3.846 ns on chains 0 to 5, 4 ns on chain 6 and 16 ns on chain 7 in functional use, and 16 ns on all chains in ``shift``.
