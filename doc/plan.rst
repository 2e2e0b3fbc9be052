Gibsons-CHAN specification
==========================

Gibsons-CHAN is the Doppler-tracking overlap-save channelizer of the gateway SoC.
It takes one uplink feed of 52 MS/s complex samples on ``clk_core`` (104 MHz), forms a 1,024-point spectrum every 512 new samples, and cuts an 8-bin window out of it for each open burst.
Each window gives 4 output samples, so a burst's stream runs at 406.25 kS/s.
The burst tracker moves each window as Doppler walks the burst across bins.
The block is one flat level, top module ``gibsons_chan``, on sky130hd with 14 SRAM macros.

What is seen at the ports and registers is specified in Interface.
The internals and the derivations are given here.

Data path
---------

Samples and blocks
~~~~~~~~~~~~~~~~~~

A sample is ``smp_data`` = {I[15:0], Q[15:0]}, both two's complement.
The framer accepts at most one sample every two clocks.
Block m holds the 512 samples x[512m] to x[512m+511].
Spectrum m is the 1,024-point DFT of the previous block followed by block m, that is of x[512(m-1)] to x[512m+511].
After a core reset the first spectrum (m = 0) has no previous block, so it is computed from the framer memory's stale contents and marked discarded.
No window is cut from a discarded spectrum.

Transform arithmetic
~~~~~~~~~~~~~~~~~~~~

The transform is a radix-2 decimation-in-frequency pipeline.
Each value is 16-bit I and 16-bit Q, two's complement.
``>>>`` is an arithmetic shift right, that is a floor division by a power of two.
Twiddle factors are W_S^i = exp(-j 2 pi i / S), held as wr = round(16384 cos(2 pi i / S)) and wi = round(-16384 sin(2 pi i / S)), with Python's round (halves to even).
A complex product with a twiddle is cmul(d, W) = ((dr wr - di wi) >>> 14, (dr wi + di wr) >>> 14), computed at full width.
cmul with W = 1 and W = -j is exact, so those stages need no multiplier.

Stage 1 runs when a sample of block m arrives.
For n = 0 to 511, u = x[512(m-1)+n] is read from the framer memory FRM and v = x[512m+n] is the new sample.

* a[n] = (u + v) >>> 2
* b[n] = cmul((u - v) >>> 2, W_1024^n)

The scale of 1/4 in stage 1 keeps each later magnitude under 2^15 / sqrt(2), so no stage overflows at full-scale input.
Stage 1 emits a[n] and then b[n] in consecutive stream slots, so the stream after it carries position q = 2n + 0 for a[n] and 2n + 1 for b[n].

Stages 2 to 10 run the same 512-point decimation-in-frequency transform on the sequence a and on the sequence b.
For S = 512, 256, ..., 2 and every group of S elements starting at g, for i = 0 to S/2 - 1, with x = s[g+i] and y = s[g+i+S/2]:

* s[g+i] = (x + y) >>> 1
* s[g+i+S/2] = cmul((x - y) >>> 1, W_S^i)

In the interleaved stream these stages pair positions 512, 256, ..., 2 apart.
The delays are held in FFT512 (512x32), FFT256A (256x32) and FFT256B (128 of its 256 words).
The delays of 64 positions and less are flip-flops.
Each flip-flop delay line runs on a separate ``chan_clk_gate``, open in the stream slots, so its 64 to 2,048 flops need no enable.
After the last stage, stream position p (0 to 1023) carries bin b = {rev9(p[9:1]), p[0]}, where rev9 reverses 9 bits.
The output is the DFT divided by 2048, less the floor rounding of each stage.

The model ``model/chan_model.py`` computes exactly these values.

Spectrum banks
~~~~~~~~~~~~~~

Bin b of spectrum m goes to bank B(b mod 8) at address {m mod 2, b[9:3]}.
Position p therefore writes bank {p[8], p[9], p[0]}, and the first 256 positions of a spectrum write B0 and B1 only.
Port 0 of each bank takes the transform's writes through a shared write bus with a chip select per bank.
Port 1 serves the crossbar.
The transform writes spectrum m+1 while the lanes read spectrum m.

Read window
~~~~~~~~~~~

The read window of spectrum m opens in the clock in which the transform emits position 0 of spectrum m+1, and closes in the clock in which it emits position 0 of spectrum m+2.
With a full feed the window is 1,024 clocks long.
A lane may start a job of window m in a clock in which the transform emits position 1016 or an earlier position of spectrum m+1, or emits nothing and last emitted such a position (``LAST_START_POS`` = 1016 in ``chan_dispatch``).
The last start clock of window m is the last such clock.
At a full feed it is the clock that emits the 1,017th position of spectrum m+1.
So a lane that starts on the window's first clock and then every 8 clocks serves exactly 128 windows at a full feed.
A gap in the feed lengthens the window, and lanes may then serve more than 128 windows each.
Jobs of the window that have not started when it closes are dropped for that block.

Crossbar
~~~~~~~~

A free-running 3-bit phase r counts clocks modulo 8.
In a clock with phase r, bank j serves lane (j - r) mod 8, and lane l reads bank (l + r) mod 8.
Slots of lanes N_LANES to 7 are idle.
A lane whose window starts at base bin B reads from bank j the bin b = B + ((j - B) mod 8), at address {m mod 2, b[9:3]} (bins wrap modulo 1024).
Over 8 clocks each lane visits each bank once, and no two lanes meet on a bank.
Address and read data are registered at the bank face, once in the crossbar, and at the lane, so the read latency is fixed.

Window lanes
~~~~~~~~~~~~

A job is {id[9:0], base[9:0], parity, block[3:0]}, where parity = m mod 2 and block = m mod 16 of the spectrum read.
The lane gathers the bins X_i = bin (base + i) mod 1024 for i = 0 to 7.
It weights each with coefficient c_i (signed Q1.15, register COEFi): y_i = sat16((X_i c_i) >>> 15) for I and Q separately.
It runs the 8-point inverse transform in three radix-2 decimation-in-frequency stages, S = 8, 4, 2, with the same form as the forward stages: the sum (x + y) >>> 1, and the difference (x - y) >>> 1 multiplied by V_S^i = exp(+j 2 pi i / S).
The multiplications are exact rotations except for (1+j)/sqrt(2) and (-1+j)/sqrt(2), which use k(t) = (t >>> 1) + (t >>> 3) + (t >>> 4) + (t >>> 6) + (t >>> 8):

* times 1: (dr, di)
* times j: (-di, dr)
* times (1+j)/sqrt(2): (k(dr - di), k(dr + di))
* times (-1+j)/sqrt(2): (k(-dr - di), k(dr - di))

The intermediate sums dr - di, dr + di and -dr - di are formed at 17 bits before k, and k's result is taken to 16 bits.
The output z_n for n = 0 to 7 is (1/8) sum_i y_i exp(+j 2 pi i n / 8), less rounding.
The lane keeps z_4 to z_7.
When base and parity are both odd, it negates them (sat16, so -32768 gives 32767), which undoes the sign flip of an odd bin shift at a hop of 512.
The result is one 144-bit word in the format of ``out_data`` (Interface, Output).
Its field base[1:0] lets the demodulator see the block in which its window stepped by one bin.
sat16 clips to -32768 and 32767.
Each lane has a separate clock gate (``chan_clk_gate``), open while the lane holds a job or a result and while ``rst_n`` is low.
The gate's enable comes from flops behind the gate, so it must be open in reset: a lane whose start state is ready with nothing owed would otherwise get no clock edge, and a reset that is low from power-up has no falling edge, so its flops would keep their start state.

Output
~~~~~~

``chan_out`` takes lane results in the order in which their jobs started into a 4-entry FIFO of 144-bit words, and presents them on ``out_valid``/``out_data`` (Interface, Output).
Every lane takes 25 clocks from a start to its result, so results complete in start order.
``chan_out`` registers ``lane_start`` from ``chan_dispatch`` and pushes the start mask (N_LANES bits) of each clock with a start into a FIFO of 5 x N_LANES masks.
The head holds the lanes of the oldest mask that are not granted yet.
Only head lanes are granted, lowest lane first, since the jobs that start in one clock are of one window.
The next mask becomes the head at the edge at which the last lane of the head is granted, so the grants of two masks can fall in consecutive clocks.
Each mask holds a start whose result ``chan_out`` has not taken, and a lane holds at most 5 such starts, so the mask FIFO never overflows.
Assertions in ``chan_out`` check that the mask FIFO does not overflow, and that each head lane not taken in the clock shows a valid result whenever some lane shows a valid result that is not granted.
A grant decided in clock c raises that lane's ``res_ready`` in clock c+1, and the result is taken at the edge that ends it.
The lane whose result is taken at the end of clock c is passed over by clock c's grant, and clock c gives no grant when the FIFO holds 4 words after the edge that ends it.
So each burst's beats leave the port in block order, and beats of one block leave in the order of their starts.
The two bounds of Interface, Output, hold.
With ``out_ready`` high a result waits for at most N_LANES - 1 results of jobs started in its clock or in the 7 clocks before it, since a lane starts at most once in 8 clocks.
After a stall a result waits for at most the 4 words of the FIFO and the 5 x N_LANES results that the lanes hold.
A full FIFO holds the lanes' results.
Each lane keeps up to 5 results, so that 7 lanes that finish in the same clock can still restart every 8 clocks.
A lane is full when 5 of its jobs are started and not taken by ``chan_out`` (``owed`` = 5 in ``chan_lane``, which counts jobs in flight and results waiting).
A full lane starts no job until ``chan_out`` takes one of its results (Engineering changes, Work-conserving dispatch).

Burst tracker and dispatch
--------------------------

Entries
~~~~~~~

The tracker holds 1,024 entries of 32 bits: {open[31], slew[30:23], offset[22:10], center[9:0]}.
The offset is signed, with an LSB of 2^-12 bin, so its 13 bits span -1 to +1 bin.
The slew is signed, in offset LSBs per block.
TRK0 holds even ids and TRK1 odd ids, at address id[9:1].
After a core reset the tracker writes 0 (closed) to all 1,024 entries in 512 clocks, and ``rpt_ready`` stays low until this ends.

Update
~~~~~~

Both the sweep and the update report use one step rule.
Let t = sat13(offset + addend), where sat13 clips to -4096 and 4095.

* t >= 2048: center = (center + 1) mod 1024 and offset = t - 4096.
* t < -2048: center = (center - 1) mod 1024 and offset = t + 4096.
* otherwise offset = t.

The window's base bin is base = (center - 4) mod 1024, taken after the update.

Reports
~~~~~~~

A report is ``rpt_data`` = {op[1:0], id[9:0], arg[15:0]}.

======  ======  ===================================================================
op      name    effect on entry id
======  ======  ===================================================================
0       open    {open = 1, slew = 0, offset = 0, center = arg[9:0]}
1       update  slew = arg[15:8]; the step rule with addend = 16 x sext(arg[7:0])
2       close   the entry becomes 0
3       none    no change; counted in register ERRORS
======  ======  ===================================================================

An update or close of a closed entry changes nothing but the stored word as stated.
An update of a closed entry leaves it closed.

Update pipeline
~~~~~~~~~~~~~~~

Each memory has a separate pipeline, one operation per clock.
In stage E0 the operation's address loads the port-1 face register.
In E1 the macro reads.
In E2 the read data is registered at the port-1 face.
In E3 the update (forward select, offset add, boundary compare, center step, bypass select) loads its result into the port-0 face register at the macro's port-0 pins, and the result is handed to dispatch.
In E4 the macro writes.
A read of a word in the same edge as its write returns unknown data and is never used.
The results of the three older operations on the same memory (in E3, E4 and E5) are forwarded into E3 by a 4-way select.

A report accepted at edge a loads the face register at edge a when its memory's slot is free, else at edge a+1.
So its E3 falls at edge a+3 or a+4, when its effect reaches dispatch, and its write (E4) one edge later.
Interface, Reports, gives ``rpt_ready`` and the outcome of a report at the ports.

Sweep
~~~~~

The sweep visits each open entry once per window and yields its job.
It adds the entry's slew by the step rule and yields the job {id, base, parity, block}.
The sweep of window 0 steps the open entries but yields no job, so window 0 never sets OVRN.

The visit order is that of step s = 0 to 1023, which stands for id {h, s[0]} with h = (317 (s >> 1) + R) mod 512.
R is the window's rotation: R = w mod 512, where w counts windows from the one that reads the discarded spectrum 0.
Closed ids are skipped, so the order only decides which jobs come first, and under overload which are lost.

Each memory has a copy of its 512 open bits (``open_bits`` in ``chan_tracker``), written at each report's E3 and cleared with the entries after reset.
Bit k of the copy holds address 317 k mod 512, so the visit order of a memory is the bit order from bit 21 R mod 512 to bit 511 and then from bit 0 (317 x 21 = 1 mod 512).
Each memory searches its copy from a pointer, one group of 32 bits per clock.
It holds the next open bit found in a plan register, and moves the pointer past it.
A clock whose group holds no open bit after the pointer moves the pointer to the next group that holds one.
In each clock the plan with the earlier step goes to E0 on its memory, and the other waits.
A spilled report or an indirect read on that memory takes the slot first, and the other memory's plan goes instead.
So a report still reaches E0 at edge a or a+1, and an indirect read takes its slot in the clock it asks for it.

The sweep for the window of spectrum m starts L positions before that window opens (its first step).
If the previous window's sweep is still running then, it starts when that sweep ends.
The first job of a window, when its open bit is in the window's first group, reaches E3 7 clocks after the first step's position is emitted.

The queue holds the sweep back.
A plan is made only when the queue count (current and next window), every sweep operation in flight to E3 and the new plan fit in Q.
For a window that is not open yet, the free preload registers take the first jobs and are not counted.
One plan is made per clock, the earlier step first, so the count is exact.

The queue does not hold the sweep when the entries left could not all be visited before the next window's first step.
Each memory counts its entries left (``left``): the open bits at or after its pointer in the window's order.
It takes the memory's open count when the sweep starts, and a plan lowers it by one.
An open or close at E3 changes it only when the entry's bit lies at or after the pointer, as the pointer stands after that clock.
An id opened behind the pointer therefore gets its first window in the next block, and an id closed behind it has had its visit.
A memory whose search has ended makes no plan, so an id opened after that waits for the next window too.
The entries left of a memory are ``left`` and its plan, if one waits (``entries_left``), and ``remaining`` is the sum over both memories.
The positions left are those still to be emitted before the next first step, and the sweep is held only while remaining + M is at most that many positions.
When it is not held and the queue has no room, both memories make a plan and issue in the same clock.
Two jobs that reach E3 in one clock then pass TRK0's to dispatch and lose TRK1's, which sets ``dsp_overrun``.
Window 0 and a late window (below) also issue on both memories.

A spilled report or an indirect read takes its memory's slot before the sweep, so reports to one memory at the highest rate leave its sweep every other slot.
``rpt_ready`` is therefore held low (``port_hold``) while the sweep may plan (the queue has room, or the sweep runs free) and a memory with entries left needs every slot.
That is the case when the memory's entries left, plus M and one eighth of the positions left, reach the positions left.
It is also the case when fewer than 8 jobs of the open window are queued, less than one round of the lanes at 7 lanes, because a sweep that makes one visit every other clock then lets the queue run dry.
That count is ``queue_count``, so it includes the canceled entries that the read pointer has not passed yet (Dispatch).
The sweep then has every slot of that memory but those of indirect reads, which are not held, so that TRK_ENTRY keeps its access time.
Size and sizing gives the reasons for the eighth and for the 8 jobs.

A window's sweep that has not ended at the next window's first step is late.
It visits its remaining entries and steps them, but yields no job, and each open entry it visits then sets ``dsp_overrun``.
L, Q and M are set in Size and sizing.

Dispatch
~~~~~~~~

Jobs enter a queue of depth Q.
Each lane has a next-job register, so all lanes start on the window's first clock.
A job of the next window that reaches E3 before the flush waits in a preload register, one per lane, while one is free.
A job that finds the queue full is not dispatched that block.
The queue is full when ``queue_count`` is Q at the start of the clock, so the loads of the same clock make no room for a job at E3.

At each report's E3, dispatch compares the report's id with each waiting job, in the queue, in the preload registers and in the next-job registers.
An update or open replaces the job's base with the new entry's base, and a close cancels the job.
Both take effect at the edge that ends the E3 clock.
A job that the E3 clock loads into a next-job register takes the new base, and so does the second job of a double load.
In the flush clock the report acts on the job that the flush moves into its next-job register: an update or open gives it the new base, and a close leaves that register empty.
A lane that starts a job in the E3 clock starts it with the old base, and a close does not stop that start.
A close clears a queued entry's valid bit (``slot_valid``) at the same edge.

The open window of dispatch is held in ``current_parity`` and given to the tracker as ``open_parity``.
It changes at the edge that ends the flush.
The flush is the clock after the one that emits position 1017 of the spectrum (its 1,018th position), at any feed.
At a full feed it is clock 1018 of the closing window, clock -6 of the next one.
In the flush clock no lane starts and no job is loaded.
At the edge that ends it:

* each next-job register takes its lane's preload register, or becomes empty when that preload register is empty, also when it held a job of the closing window;
* the preload registers become empty;
* the read pointer passes every entry of the closing window, valid or canceled, and ``current_count`` takes the next window's count;
* ``dsp_overrun`` rises when a job of the closing window still waits (below).

A job at E3 in the flush clock goes to the queue, not to a preload register, and the count before the flush decides whether it finds the queue full.
From the clock after the flush the entries of the new window are live, and the queue loads one job a clock.

The queue loads the next-job registers in every clock but the flush.
A live entry is a queued job of the open window that the close at this clock's E3 does not cancel.
A lane is empty when its next-job register holds no job, or when the close at this clock's E3 cancels the job in it.
The first live entry in queue order goes to the lowest empty lane.
In a clock whose close cancels the job of a next-job register, the second live entry goes to the second-lowest empty lane as well.
The read pointer passes the entries taken and the canceled entries in front of them, and ``queue_count`` falls by the entries passed.
In a clock without a load the pointer moves to the first valid entry of the open window, past the canceled entries in front of it, or past all of the open window's entries when none is valid.
So a canceled entry with no valid entry in front of it is passed in the clock after its close's E3, with or without a load.
A canceled job therefore keeps its queue slot, and counts toward Q, until the pointer passes it, and it takes no clock of its own.
So a close costs the lanes no load clock, and each lane starts in every clock 0, 8, ..., 1016 of its block while its window has a job that is not canceled.
Interface, Reports, gives the first lane start that a report affects.
A job that reaches dispatch after its window opened, with no other job of that window waiting, starts in clock E3 + 2, or by clock E3 + 8 when the lowest empty lane is still reading (E3 of the sweep visit that yields it, ``out_ready`` high).
Dispatch keeps an internal overrun condition: a window that closes with one of its jobs still waiting, a job that found the queue full, or a job lost by the sweep (Sweep).
It is the registered signal ``dsp_overrun``, high for one clock two clocks after the clock that emits the 1,018th position of spectrum m+1 when a job of window m still waits, and one clock after a job finds the queue full or is lost.
``chan_dispatch`` gives the tracker its queue count (``queue_count``), its free preload registers (``preload_room``) and the parity of the open window (``open_parity``).
The third revision changes how jobs fill the next-job registers (Engineering changes, Work-conserving dispatch).

Register port
-------------

The register port runs a four-phase handshake on ``clk_cfg``.
``chan_cfg`` holds the ``clk_cfg`` side and ``chan_regs`` the ``clk_core`` side.
``chan_cfg`` takes a request at the first ``clk_cfg`` edge that sees ``cfg_req`` high while the port's reset ``rst_n`` and the core's ``core_ready`` (below) allow it and no access is in flight.
The registers ``req_we``, ``req_addr`` and ``req_wdata`` load ``cfg_we``, ``cfg_addr`` and ``cfg_wdata[15:0]`` at every edge at which the port is idle, and hold them from the take on.
No register field is wider than 16 bits, so ``cfg_wdata[31:16]`` is not read.
It then raises ``req_core``, the only request that crosses into ``clk_core``, where two flops synchronize it.
On its rising edge ``chan_regs`` performs the access in one clock, holds the read data in a ``clk_core`` register and raises its acknowledge level ``ack_level``.
The level is synchronized back by two ``clk_cfg`` flops.
``req_core`` stays high until that acknowledge is seen, and a new ``req_core`` rises only when the synchronized acknowledge is low. A request taken while it is still high waits in ``req_wait``.
The handshake between ``chan_cfg`` and ``chan_regs`` is therefore four-phase as well, and every request taken is performed exactly once, also when the host drops it.
``cfg_ack`` rises at the edge at which the acknowledge is seen if the host still holds the request, and falls at the first edge at which ``cfg_req`` is low.
A request dropped before that edge gets no acknowledge.
``cfg_ack`` and ``cfg_rdata`` are ``clk_cfg`` registers that only ``rst_n`` clears, so they change only at a ``clk_cfg`` edge while ``rst_cfg_n`` is high.
``cfg_rdata`` captures the held read data in the edge at which ``cfg_ack`` rises.

``rst_core_n`` enters ``clk_cfg`` twice:

* Through a two-flop synchronizer (``core_ready``). While ``core_ready`` is low, ``req_core``, ``req_wait`` and ``held`` clear at each ``clk_cfg`` edge, no request is taken and ``cfg_ack`` is held low. ``core_ready`` is low from the second ``clk_cfg`` edge after ``rst_core_n`` falls, or the third when its first flop resolves late, so ``cfg_ack`` is low from the third edge, or the fourth. A request that the host still holds is taken again after the reset.
* Through a ``chan_rst_sync`` of its own (``core_rst_n``). The asynchronous reset of the request registers, the acknowledge synchronizer and ``core_ready`` is the OR of ``core_rst_n`` and ``rst_n``, so it asserts only while both resets are asserted, as at power-up. In test mode it takes the two reset pins, which reset these flops when both are low.

An acknowledge already in the synchronizer when ``rst_core_n`` falls can still raise ``cfg_ack`` at the first two edges, for an access that the core performed before the reset.
``cfg_rdata`` then takes that access's read data, because ``req_taken`` in ``chan_regs`` resets to its taken state and the reset's arrival cannot raise the load enable of ``rdata_hold``.
The core is in reset from the fall of ``rst_core_n`` until after the clear, and leaves it before ``core_ready`` rises, so no ``clk_core`` edge sees a ``req_core`` from before the reset, and ``req_we``, ``req_addr`` and ``req_wdata`` need no clear. Their reset values make a read of ID.

``rst_cfg_n`` clears ``cfg_ack`` and ``cfg_rdata`` through ``rst_n``, and no request is taken until ``rst_n`` is released, at the second ``clk_cfg`` edge after ``rst_cfg_n`` rises.
It leaves the request registers and the acknowledge synchronizer running, so a request that the core has performed is not taken again after ``rst_cfg_n``, and one in the crossing completes.
``rst_n`` falls between ``clk_cfg`` edges, so the take reaches one flop at any edge (``req_core``, or ``req_wait`` while the acknowledge before is still seen), and ``held`` sets one edge after the take. A take at the edge at which ``rst_n`` falls is then whole or none.
Interface, Register port, gives the outcome of each reset at the port.
An indirect tracker read (register TRK_ENTRY) takes one report slot of its memory (Interface, Reports), and returns its data within 10 ``clk_core`` clocks of the request reaching the tracker, outside the tracker clear.
A read that reaches the tracker during the clear waits for it to end and returns 0.

Feed-through
------------

``chan_ft`` carries ``ft_in`` to ``ft_out`` through two registers on ``clk_ft``, cleared by ``rst_ft_n``.
No other logic reads or drives it.

Clocks, resets and modes
------------------------

=========  =========  ========================================
clock      period     domain
=========  =========  ========================================
clk_core   9.615 ns   data path, tracker, dispatch, registers
clk_ft     10.0 ns    feed-through
clk_cfg    40.0 ns    register port front end
=========  =========  ========================================

The three clocks are asynchronous.
Each reset is active low, asserted asynchronously and released through ``chan_rst_sync`` in its domain.
In test mode (``test_mode`` = 1) the reset pins drive the flops directly.

======================  ===============  ===========================================================
reset                   minimum length   effect of this reset alone
======================  ===============  ===========================================================
rst_core_n              160 ns           the clk_core state returns to idle (below)
rst_cfg_n               160 ns           the clk_cfg front end returns to idle, and the core registers keep their values
rst_ft_n                40 ns            the feed-through registers clear and ``ft_out`` is 0
======================  ===============  ===========================================================

``rst_core_n`` alone has these effects:

* The transform restarts and discards its first spectrum.
* The lanes and the output FIFO empty.
* The tracker entries close.
* ``rpt_ready`` and ``out_valid`` stay low until the core is ready, and ``cfg_ack`` from the third ``clk_cfg`` edge after ``rst_core_n`` falls (Register port).
* The core registers return to their reset values.

160 ns is four ``clk_cfg`` cycles, which covers the two-flop synchronizer of ``rst_core_n`` into ``clk_cfg`` and the clear that follows.

Modes are ``func`` and ``shift`` (Interface, Scan).
The lane clock gates, the six delay-line clock gates of the transform and the 64 open-bit clock gates of the tracker take ``scan_en`` as their test enable.

Unit interfaces
---------------

All units but ``chan_cfg`` and ``chan_ft`` run on ``clk_core``.
A signal "in clock t" is the value held after edge t and sampled at edge t+1.

Transform output (``chan_fft`` to ``chan_banks``, ``chan_tracker`` and ``chan_dispatch``):

================  =====  ==============================================================
signal            bits   meaning
================  =====  ==============================================================
spec_valid        1      a position is emitted in this clock; registered
spec_pos          10     position p
spec_data         32     {I, Q} of bin {rev9(p[9:1]), p[0]}
spec_parity       1      m mod 2
spec_discard      1      high through the first spectrum after a core reset
================  =====  ==============================================================

Lane start (``chan_dispatch`` to ``chan_lane`` l):

================  =====  ==============================================================
signal            bits   meaning
================  =====  ==============================================================
lane_ready[l]     1      from the lane, registered: the lane accepts a start in this clock
lane_start[l]     1      from dispatch: the job below starts in this clock
lane_job_id       10     burst id
lane_job_base     10     base bin
lane_job_parity   1      m mod 2 of the spectrum read
lane_job_block    4      m mod 16 of the spectrum read
================  =====  ==============================================================

A lane started in clock t presents its 8 read addresses in clocks t+1 to t+8 and raises ``lane_ready`` again in clock t+8 unless its result path is held.
The bank write path and the read path are in Pipeline latencies.

Other internal signals:

=================================================  ========================  ==================================
signal                                             between                   use
=================================================  ========================  ==================================
smp_drop                                           framer to registers       one clock per dropped sample
coef                                               registers to lanes        8 x 16 bits, COEF0 to COEF7
ctrl_enable                                        registers to dispatch     CTRL[0]
trk_rd_req, trk_rd_id, trk_rd_done, trk_rd_data    registers and tracker     indirect tracker read
trk_ready, rpt_bad_op                              tracker to registers      STATUS[0] and the ERRORS count
req_core, req_we, req_addr, req_wdata              chan_cfg to registers     register request
ack_level, rdata_hold                              registers to chan_cfg     acknowledge and read data
=================================================  ========================  ==================================

Memories
--------

=========  ============================================  ===================  =============================
instance   path                                          port 0               port 1
=========  ============================================  ===================  =============================
FRM        u_framer.u_frm (512x32)                       read, then write     tied off
FFT512     u_fft.u_fft512 (512x32)                       write                read
FFT256A    u_fft.u_fft256a (256x32)                      write                read
FFT256B    u_fft.u_fft256b (256x32)                      write                read
B0 to B7   u_banks.u_bank0 to u_bank7 (256x32)           transform writes     crossbar reads
TRK0       u_tracker.u_trk0 (512x32)                     write-back, clear    update, sweep, indirect reads
TRK1       u_tracker.u_trk1 (512x32)                     write-back, clear    update, sweep, indirect reads
=========  ============================================  ===================  =============================

Each sits behind ``chan_sram_256x32`` or ``chan_sram_512x32``, whose macro instance is ``u_macro``.
Inputs come from face registers.
The wrapper registers read data at the first rising edge after it leaves the macro, two edges after the address.
The macros have typical timing only and take a 10% derate.
Each chip select and write enable comes from a face register that ``rst_core_n`` clears at once, so no macro is accessed while the core is in reset.

Pipeline latencies
------------------

===========================================================  =========
path                                                         clocks
===========================================================  =========
sample accepted to its stream slots (framer and stage 1)     9
stage 1 output to spectrum position emitted                  43
spectrum position emitted to port-0 face register of a bank  3
lane address to port-1 face register of a bank               2
lane address to read data at the lane                        5
first step's position emitted to the first job's E3          7
===========================================================  =========

Interface, Output, gives the latency from a lane start to ``out_valid``.
The bank write path is one clock longer than the read path.
One clock more would let a lane started on the window's first clock read bin 1023 in the clock it is written.
One clock less would let a lane's last legal read meet the first write of spectrum m+2.

Size and sizing
---------------

N_LANES is set within 2 to 7 to the value whose synthesis comes nearest 90,000 cells.
With the transform's delay lines gated, synthesis gives 83,844 cells at N_LANES = 5 (run 3, 5,940 a lane) and 89,887 at N_LANES = 6 (run 4).
So N_LANES = 6.
The base's netlist holds 95,214 cells and 23,683 registers (run 57), of which ``u_tracker`` takes about 6,300 with its open-bit copies and ``u_dispatch`` about 4,800 with its 24 queue entries and the search for their first two valid entries.

A lane starts a window in clocks 0, 8, ..., 1016 of its block, so it serves 128 windows a block, and N_LANES lanes serve 128 x N_LANES.
6 lanes serve 768 bursts per 1,024-clock block.
Every set of up to 128 x N_LANES open ids is served in every block at a full feed, for N_LANES 2 to 7.
With more open ids, 128 x N_LANES of them are served in every block, and each of the others is lost with ``dsp_overrun``.
Under overload the sweep hands dispatch only a few jobs beyond 128 x N_LANES and loses the rest at E3, so closes that cancel more waiting jobs than that leave the window fewer beats (Verification, Known weaknesses).

Three sizes set the sweep (Sweep) and the queue (Dispatch).
They do not follow N_LANES in the RTL.

================  ======  ==============================================================================================
parameter         value   meaning
================  ======  ==============================================================================================
``SWEEP_LEAD``    L = 24  positions from a window's first step to its opening
``QUEUE_DEPTH``   Q = 24  queue entries, within which back-pressure keeps the queue and the sweep's jobs in flight
``SWEEP_MARGIN``  M = 10  the sweep plans in every clock once the entries left plus M exceed the positions left
================  ======  ==============================================================================================

Clock 0 below is the opening of window m, the clock in which position 0 of spectrum m+1 is emitted, at a full feed.
The derivation rests on these timings of the RTL:

* The tracker sees the first step, position 1024 - L, in clock 1 - L. The sweep plans its first entry in the next clock and issues it in the one after, so its job k (k = 0, 1, ...) reaches E3 in clock k + 7 - L when no clock is lost.
* A job at E3 in clock c is loaded into a next-job register in clock c + 1 at the earliest, and its lane starts it in c + 2.
* The flush is clock -6. A job at E3 before it waits in a preload register, and the queue loads one job a clock into the next-job registers from clock -5.
* Round r of the lanes (r = 0 to 127) starts in clock 8 r. The N jobs of round r >= 1 are loaded in clocks 8 (r - 1) + 1 to 8 (r - 1) + N.
* The tracker sees the next window's first step in clock 1025 - L. A sweep still running then is late.

The sweep issues one entry a clock, whatever the ids, except in the few clocks that group changes cost.
Each memory searches one 32-bit group of its open-bit copy a clock and finds its next open entry in that clock while the group holds one.
When the pointer's group holds none, the pointer moves to the next group with an open bit, and the memory finds nothing in that clock.
One plan is made each clock, the earlier step first, so the clock is lost only when the other memory finds nothing in the same clock or has nothing left.
A memory leaves at most 16 groups in a window, and the wrap to group 0 of phase 1 can cost one clock more.
While back-pressure holds the sweep, a memory whose group holds no open bit moves on, so clocks are lost only where the sweep runs free, at its start and in its last clocks.

The lead.
All N lanes start in clock 0 when job N - 1 reaches E3 by clock -2, so L >= N + 8 + d, where d counts the clocks lost before job N - 1.
The first plan comes at most 2 clocks late, since the first group and group 0 of phase 1 may hold no open bit.
Each later job comes at most one clock after the one before it, and one clock more at the wrap, so d <= N + 2 and L >= 2 N + 10.
That is 24 at N_LANES = 7.
From L >= N + 13 + d all N first jobs wait in the preload registers.
Below it the loads from clock -5 fill the other next-job registers.

The queue.
Back-pressure keeps ``queue_count`` plus the sweep's jobs in flight (plans and the 4 stages to E3) within Q, so the sweep plans at most Q jobs ahead of the loads.
Its last plan must come by clock 1023 - L - M.
Round 0 comes from the preload registers, so Q >= 127 N - loads(1023 - L - M), where loads(t) = N floor((t - 1) / 8) + min(N, (t - 1) mod 8) counts the loads before clock t.
At L = 24 and M = 10 this gives Q >= 4 N - min(N, 4), which is 6, 9, 12, 16, 20 and 24 for N_LANES 2 to 7.
The model's least Q is at most 2 below the bound for N_LANES 2 to 7 at (L, M) = (16, 0), (24, 10) and (32, 5) (``test_depth_bound_serves_and_is_within_two_of_the_least``).

The margin.
Once the entries left plus M exceed the positions left before the next first step, the sweep plans in every clock without waiting for room.
Its last issue comes one clock after its last plan, and the searches take up to two more clocks to end (to group 0 of phase 1, then to the first position's group).
So M >= 3 ends the sweep before the next window's first step when ``out_ready`` stops the lanes and back-pressure holds the sweep.
A larger M makes the sweep run ahead of the loads sooner and needs a larger Q.
M = 10 keeps the sweeps in time when clocks are lost in their last stretch under back-pressure.
``python3 model/size_queue.py --margin`` loses 2 to 10 consecutive clocks from each of clocks 940 to 996 (step 4) under two ``out_ready`` patterns at 6 and 7 lanes, and no window is late at M = 10, where 4 lost clocks make windows late at M = 3.

The port hold.
A spilled report or an indirect read takes its memory's slot before the sweep, and reports come at most every other clock, so a memory that holds all entries left of a window can lose half its slots.
Once the hold's condition holds, ``rpt_ready`` is low from the next clock, and a report accepted in this clock can still spill into the next, so the memory loses at most two more slots to reports.
Indirect reads are not held, and they come at most once in 7 ``clk_cfg`` cycles (Interface, Register port), 29 ``clk_core`` clocks, which is less than one slot in 8.
A memory that issues in every clock also loses a clock at each group with no open bit after the pointer.
M and one eighth of the positions left cover these clocks in the cases that ``tests/top/dense`` and the model's sweep runs take (Verification, Dense bench), where every window ends in time at 2 to 7 lanes.
The eighth is a bound by rate, not by a worst placement: indirect reads back to back in a sweep that runs free under overload (2 lanes, 512 even ids, 256 due) can still end it one clock after the next first step (Verification, Known weaknesses).
The second condition follows the lanes' start rate.
At 6 and 7 lanes the lanes take 6 or 7 jobs every 8 clocks, more than the one visit every other clock that a memory makes while reports take its other slots.
With the entries left in one memory, the queue then runs dry before the first condition holds.
Fewer than 8 queued jobs of the open window is less than one round at 7 lanes, and holding reports from there gives the sweep one visit a clock again before the next round.

``python3 model/size_queue.py`` gives the figures of this table from the model (``chan_model.Dispatch``, with the sweep, ``chan_dispatch``, the lanes and ``chan_out``, ``out_ready`` high, full feed).
It runs each placement of Worst placement at every rotation, then finds the least and the largest size at the worst rotations of each placement, with the other sizes at the RTL's.
The run takes 2,189 s on 3 processes.

=======  ====  ========  ========  ========  ========  ========  ========  ========  ======  =========  ======================
N_LANES  ids   L least   L bound   L most    Q least   Q bound   M least   M most    end     start      lost clocks a block,
                         2 N + 10                                                    margin  delay      burst and spread
=======  ====  ========  ========  ========  ========  ========  ========  ========  ======  =========  ======================
2        256   12        14        100       5         6         2         86        82      2          511 and 512
3        384   13        16        67        8         9         3         53        48      2          511 and 512
4        512   14        18        50        11        12        2         36        30      2          505 and 510
5        640   15        20        40        14        16        3         26        18      2          19 and 341
6        768   16        22        32        18        20        2         18        12      2          11 and 253
7        896   17        24        25        23        24        3         11        8       2          9 and 125
=======  ====  ========  ========  ========  ========  ========  ========  ========  ======  =========  ======================

* L least is N + 8 + 2, the formula with the start delay that the model finds. L most, Q least and M most hold the other two sizes at the RTL's.
* M least is the least M with no late window under the ``out_ready`` patterns of ``model/size_queue.py --backpressure``, for consecutive steps and for both memories with each group's last bit closed and group 0 empty.
* End margin is the fewest clocks from a sweep's end to the next window's first step, over every placement and rotation.
* Start delay is the most clocks lost before job N - 1 in a window, over the placements of 128 x N_LANES ids.
* Lost clocks a block are clocks in which the model takes both memories' slots, each as a report or an indirect read that meets the sweep on its memory while the other memory has no plan. Each such report costs the sweep one clock at most. The burst takes every other clock, the report port's highest rate, from the worst clock of the window; the spread takes them evenly over the block. 511 and 512 are every other clock of the block.

The RTL's L, Q and M lie within every range of the table for N_LANES 2 to 7.
At 7 lanes L most is 25, one above the RTL's L, and Q least is 23, one below the RTL's Q.

The same run sends no-change updates (op 1, arg 0) to TRK0's ids through the report port, which accepts them only while ``rpt_ready`` is high, beside the placements with the most ids in TRK0.
Its second table takes 16 such sets at N_LANES 2 to 7 over every rotation, with 511 reports offered a window, one every other clock: no set misses a job, and none is refused, late or lost at E3.
The port hold holds in at most 186 clocks of a window, and the port accepts 472 to 511 of the 511 reports offered.

=======  ============================  =================================
N_LANES  TRK0 reports a block served,  port hold, most clocks a window
         burst and spread
=======  ============================  =================================
2        511 and 512                   9
3        511 and 512                   11
4        511 and 512                   14
5        511 and 512                   153
6        511 and 512                   30
7        511 and 512                   109
=======  ============================  =================================

511 and 512 are the most that fit a block, so every lane count is served at the report port's highest rate.

Worst placement
~~~~~~~~~~~~~~~

The sweep yields the open entries in step order, so a placement of the ids changes only the clocks that the sweep loses at group changes.
Each window's first position moves by 21 bits (rotation R = w mod 512 at bit 21 R mod 512), so a run of 514 windows takes a placement at each of the 512 first positions once, each window after the one before it, as in the RTL.
``model/size_queue.py`` runs these placements of 128 x N_LANES ids over 514 windows at N_LANES 2 to 7, with L = 24, Q = 24 and M = 10:

=============================================================  ======================  ================
placement                                                      clocks lost a window,   start delay,
                                                               most                    most
=============================================================  ======================  ================
consecutive steps                                              2                       1
TRK0 alone, each group's last bit closed (2 and 3 lanes)       16                      1
TRK0 less each group's last bit, the rest in TRK1 (4 to 7)     13                      1
both memories, each group's last bit closed                    2                       1
the same with group 0 empty                                    3                       2
one id per group of TRK0, TRK1 from its first bit              5                       1
TRK1 alone, from its first bit (2 to 4 lanes)                  1                       1
sparse head, one id in each of TRK0's first groups             7                       1
sparse tail, one id in each of TRK0's last groups              2                       1
a random set                                                   2                       1
16 ids, one per group of TRK0                                  17                      7
=============================================================  ======================  ================

Every placement is served in each of the 512 counted windows at every lane count.
No job is refused, late or lost, and no window is late.
The most clocks lost in a window, 17, come from 16 ids one per group in one memory, whose 16 jobs need no lane in clock 0.
The least end margin is 8 clocks, at 7 lanes, for both memories with each group's last bit closed and group 0 empty, and for the sparse head.

Random sets of more than 128 x N_LANES ids get 128 x N_LANES starts in every block at N_LANES 2 to 7.
Every other job is lost at E3, refused by the full queue or dropped at the flush, each with ``dsp_overrun`` (``python3 model/size_queue.py``, blocks 1 to 5):

=======  ================  ============================  ============================  ============================
N_LANES  starts a block    jobs lost, 128 x N + 1 ids    jobs lost, 128 x N + 64 ids   jobs lost, 1,024 ids
=======  ================  ============================  ============================  ============================
2        256               5                             320                           3,840
3        384               5                             320                           3,200
4        512               5                             320                           2,560
5        640               5                             320                           1,920
6        768               5                             320                           1,280
7        896               5                             320                           640
=======  ================  ============================  ============================  ============================

The model agrees with the RTL job by job.
``model/rtl_check/tb_sweep.sv`` runs ``chan_tracker``, ``chan_dispatch``, the lanes and ``chan_out``, and ``test_sweep_matches_the_rtl_job_by_job`` (``python3 -m pytest -q model``) requires the model's lane starts (clock, lane, id, block, base), E3 jobs, report updates, ``dsp_overrun`` clocks and per-clock ``queue_count``, ``preload_room`` and ``open_parity``.
Its cases are 2, 6 and 7 lanes at the RTL's sizes and 6 lanes at Q = 12 and M = 0 (jobs lost at E3): worst and random placements, 960 ids, a gap feed, ``out_ready`` low 200 clocks a block, and 700 ids with updates, closes, opens and indirect reads during the feed.
``tests/top/dense`` (``bash tests/top/dense/run.sh``) gives each of blocks 1 to 11 its due beats on the RTL in all 28 sets at 2 to 7 lanes.
They are 128 x N_LANES ids on consecutive steps (the latest, and from step 0), random sets and contiguous ids, 307 ids on consecutive steps, and 960 random ids at 6 lanes, which get 768 beats a block.


Floorplan
---------

The die is a 2:1 rectangle of 3,426.08 x 1,713.04 um.
The core is inset 45.08 um on the west and east, 51.68 um on the south and 56.56 um on the north, and that margin is a routing channel with no rows (run 33's pins report, Integration notes, Outline).
The standard-cell area after the scan-flop swap is 1,199,499 um2 in run 33, 52.0% of the core less the macros (``build/base/reports/floorplan.rpt``).
``flow/floorplan.tcl`` grows the die in 0.92 um steps until the ratio holds.
The macro rows need almost the same width, so both bounds meet at this size.

The macros stand in two edge rows and a middle band.

====  ========================================================  =================
row   macros, west to east                                      orientation
====  ========================================================  =================
N     FFT256A, B3, B0, feed-through channel, B1, B2, TRK0       MX; TRK0 R180
band  FRM, FFT512, then logic to the east edge                  FRM MY; FFT512 R0
S     FFT256B, B4, B5, feed-through channel, B6, B7, TRK1       R0; TRK1 MY
====  ========================================================  =================

* Each 256x32 has port 1 (read data and most of its address pins) in one corner and port 0 in the opposite one.
  Row N is mirrored in y and row S stands as drawn, so all read ports face the band and all write ports face an edge channel, which carries the transform's write bus.
* Each row holds one of the transform's 256x32 at its west end and four banks.
  The read data of the two banks west of the channel cross the strip between the row and FRM or FFT512 to the crossbar, so each strip carries two banks' read data.
* TRK0 and TRK1 end the rows next to the report pins.
  TRK0 is turned by 180 degrees and TRK1 mirrored in x, so their read ports still face the band and their write corners face the east die margin, whose tracks carry the 47 write wires of each past the macro.
* FRM and FFT512 sit at the west end of the band beside the sample pins, 60 um apart, with their port-0 pins facing each other across a gap that holds no cells.
  The transform's logic fills the band around them, and the crossbar, the lanes, dispatch and the output fill the band to the east, with no macro between the lanes and the output pins.
* Neighbors in a row stand 31.74 um apart, which leaves the feed-through channel 126.96 um wide (x 1,547.90 to 1,674.86 um, inside the middle third).
  A partial blockage over each gap's whole length holds its cells to 30% of the gap's area, which leaves room for the write registers at the port-0 pins of the two macros beside it and for the SRAM clock drivers (``flow/macros.tcl``).
* The feed-through registers are fenced into the channel inside the rows, stage 1 at row N and stage 2 at row S, and the fence holds nothing else but the clock drivers of B1 and B6, whose clk0 pins face the edge channels next to it.
* Row N macro tops lie 0.8 um above a multiple of 6.9 um, and so do row S macro tops, within 0.2 um.
* Pins: ``smp_``, ``cfg_``, ``scan_``, ``test_mode``, ``rst_core_n``, ``clk_cfg`` and ``rst_cfg_n`` on the west edge, and ``rpt_`` and ``out_`` on the east edge, all on met3 within the band's height (y 470.00 to 1,233.36 um).
  The ``cfg_`` pins lie between the top of FRM and row N (y 1,056.50 to 1,233.36 um), since the register file sits east of FFT512 and the strip below FRM carries the transform.
  ``ft_in`` on the north edge and ``ft_out`` on the south edge lie on met2 at 0.92 um pitch over the channel, bit 0 westmost, each ``ft_out`` bit under its ``ft_in`` bit.
  ``clk_ft`` and ``rst_ft_n`` on the north edge and ``clk_core`` on the south edge lie on met2 just east of the feed-through pins (Trunk from the south edge).

Each SRAM's clk0 sits in its port-0 corner.
FFT256A's and FFT256B's face the core's west end, and TRK0's and TRK1's lie on the east edge near the corners, so their drivers stand 390 to 425 um away across the edge channels (run 33).
The floorplan keeps these four macros as drawn, since rows between them and the core edge take global route over capacity beside B3, B2 or B7 (Design history, Floorplan).

The cells of every complex multiplier (``u_cmul``, in the transform's input stage and each rotator) keep one free site on each side in placement (``flow/place.tcl``).
These multipliers have the most pins per area in the bands between the SRAM rows, and the global-route overflow gathered over them wherever the placer put them.

Global route aims at no overflow on met1 to met4, so that detailed routing needs no detour and the timing on global routes holds.
In run 57 global route overflows by 1,830 tracks after the clock tree, where run 46 read 443 and run 52 1,528, and detailed routing clears it with 0 violations (``signoff/pending``, ``global_route_overflow``).

Power grid
----------

* met1 rails follow the rows.
* met4 straps of 1.6 um run north-south every 54.4 um per net.
* met5 straps of 6 um run east-west every 60 um per net across the whole die, over the macros, and join the macros' met4 rings.
* The only supply pins are the met5 strap ends on the west and east edges, 2 um long: 26 for VDD and 27 for VSS on each edge (``build/base/reports/supply_pins.rpt``).
  Static IR drop is judged from those feed points.

Clock trees
-----------

``clk_core`` enters on the south edge and runs through a placed trunk to eight taps (``flow/clock_trunk.tcl``, below), and the tree builder balances the registers, the clock gates and their copies under it.
``clk_ft`` and ``clk_cfg`` each get a separate tree (clk_ft and clk_cfg, below).

The trees have four aims:

* Clock-pin slew of 0.150 ns at each register and SRAM clock pin at each corner, checked by ``make measure``, so that the SRAM pins and the slow corner also meet the figure of sign-off's clock-pin limit (Clock-path limit). Run 33 reads 0.173 ns at ss on TRK1 clk0 (``signoff/pending``, ``clock_pin_slew``).
* ``clk_core`` insertion delay of 3.0 ns at ss, since the 5% derate falls on the clock paths and the top must send each clock early by the block's latency. Run 33 reads 3.727 ns at sign-off (``signoff/pending``, ``clock_insertion``).
* ``clk_core`` skew under 0.30 ns at ss, since skew counts against setup and hold between registers. Run 33 reads 0.222 ns at sign-off (0.234 ns in ``make measure``). The tree builder is set tighter, to 150 ps of skew (``-max_skew``) and 0.120 ns of slew (``-max_slew``), because the routed wires add to both.
* Clock power under 52.7 mW on the workload, the figure of the tree without gate copies and tap nets (run 24), so that the present structure costs no more clock power. Run 33 reads 56.4 mW (``signoff/pending``, ``clock_power``), since the tree before the gates reaches 65 gates and copies across the band.

.. figure:: ../runs/clk_core_tree.png
   :width: 100%
   :alt: clk_core tree of run 33

   Run 33's ``clk_core`` tree, drawn by ``make measure`` (``flow/clock_picture.tcl``): the trunk in red from the clock port's two cells up the channel to the eight taps, the clock gates and their copies marked G, and the tree builder's nets in green (its last nets to the register pins are left out).

* ``clk_core`` reaches the registers directly and through the clock gates: the six lane gates (``g_lane[*].u_lane.u_gate.u_cell``), the six transform delay-line gates (``u_fft.g_stage[*].u_butterfly.u_gate.u_cell``), the 64 gates of the sweep's open-bit copies (``u_tracker.g_open[*].g_group[*].u_gate.u_cell``, one for each group of 16 addresses of a memory, open only for a write to the group) and their copies (Clock gate copies, below).
* Each of the 28 SRAM clock pins gets a separate driver at the nearest row before the tree is built, so that the tree builder balances the SRAM pins with the registers.
  An SRAM clock pin 100 um or more from the nearest row (FFT256A, FFT256B, TRK0 and TRK1 clk0) gets a clkinv_8 into a clkinv_16, whose edge is faster than a clkbuf_16's at that load.
  A driver within 12 um of the feed-through fence joins it, since rows stop 4 um short of a macro and the strip beside the fence holds no clkbuf_16.
* The three synchronized resets are rebuilt as buffer trees by location before the clock tree (``flow/fanout_tree.tcl``), with buf_4 for up to 24 loads at the leaves.
* After the tree, the SDC is read again with propagated clocks, and setup (ss) and hold (ff, 0.10 ns margin) are repaired.

Clock ports
~~~~~~~~~~~

The top drives each clock port from a clock tree, not from a data buffer.
``constraints/func.sdc`` (and through it ``shift.sdc`` and ``eco_func.sdc``) gives all inputs, the clock ports included, the buf_2 driving cell (``set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]``).
The locked port limits name that driver for all ports, clocks too (``signoff/gibsons_chan.limits.toml``, ``[[timing.port]]``), and sign-off's port-driver check fails an input without ``set_driving_cell`` (Design review, Clock structure, C1).
A buf_2 reaches the 0.250 ns clock-path limit at ss at about 0.03 pF.
Integration notes, Clocks, states the edge that the top must keep at each clock pin, with the pin's load.

* Each clock port drives a clkbuf_4 at the row point nearest its pin, found by query from the pin shape and the rows, and the clkbuf_4 drives a clkbuf_16 beside it (``flow/cts.tcl``, CLOCK PORTS).
  The port's net crosses the edge channel and the row's first sites.
* The clkbuf_4's input is 0.002 pF, so the port's net stays under the limit with the buf_2 (0.191 to 0.201 ns at ss, run 33).
* ``clk_core``'s clkbuf_16 is the trunk's foot. ``clk_ft``'s and ``clk_cfg``'s is the root of the tree that the builder makes.
* Both cells and both nets are held (``dont_touch``), and the nets are routed on met3 and met4. A port cell within 12 um of a fence joins the fence's group.
* The buf_2 at the port and the clkbuf_4 add insertion delay at the foot, against a sharp edge at the pin (Design history, Clock ports and clock-pin slew).

Clock-path limit
~~~~~~~~~~~~~~~~

``constraints/func.sdc`` states ``set_max_transition 0.250 -clock_path [all_clocks]``.
It is the block's limit on each pin of the trees: buffers, inverters, clock gates and their copies, SRAM clock drivers, register and SRAM clock pins.
Sign-off's clock-pin limit is 150 ps at tt, on the register clock pins.
The tree cells' Liberty tables give a slew at ss of 1.49 to 1.72 times the slew at tt, and TRK1 clk0 reads 0.173 ns at ss and 0.106 ns at tt in run 33.
So 0.250 ns at ss keeps a pin near 0.150 ns at tt.
The register and SRAM clock pins have the tighter aim of Clock trees.

* The hand-off SDC carries the limit on each clock (Integration notes, Clocks), and ``make measure`` checks each tree pin against it (Verification, Own checks).
* The tree builder aims its nets at 0.200 ns during the build, and its repair of the built tree keeps that limit (``flow/cts.tcl``).
  After routing the ECO stage gives a larger driver to each tree net over 0.230 ns, since the tree alone leaves some pins over the limit (``flow/eco.tcl``; Design history, Clock-path limit).
* A buffer or inverter of the tree that is already the largest of its family gets a copy on the same input instead, and the copy drives the half of the loads that lies farther from it (``flow/clock_network.tcl``).
  In run 40 a buf_16 drove eight loads over 493 um up the row gap beside B3 at 0.256 ns, and the repair left it as it was.

Clock gate copies
~~~~~~~~~~~~~~~~~

A clock gate whose registers are many and spread wide gets copies, each over a compact group of its registers (``flow/gate_clones.tcl``, sourced by ``flow/cts.tcl`` before the trunk is built).

* A gate with more than 256 registers behind it is split: its registers are halved by place, across the longer side of their bounding box, until each group holds at most 256.
  Each group gets a copy of the gate (sdlclkp, the gate's cell) at the group's middle, and the gate itself takes the first group.
  Each copy takes the gate's CLK, GATE and SCE nets, so that each copy opens on the same enable and the same test enable as the gate.
  A copy keeps the gate's name with the suffix ``_cN``.
* In run 33 each lane gate's 1,830 registers go to 8 groups of 228 or 229, the stage-0 delay-line gate's 2,048 to 8 groups of 256, stage 1's 1,024 to 4 and stage 2's 512 to 2. Stages 3 to 5 (256, 128, 64) keep one gate.
  That gives 53 copies, and 65 gates and copies in all.
* Each gate and copy joins its nearest tap, as the registers do, and the tree builder balances the gated registers against the ungated ones.
* The lanes' registers overlap in place, since each lane reads all eight banks through the crossbar. A region per lane would send the crossbar's reads from the far banks across the band in every lane, so copies are used, and they leave every register where it is placed.
* Each copy is the same cell on the same enable and test enable, so equivalence, the scan chains and shift mode are as with the gate (Verification, Equivalence proofs).
* Each GATE net gains up to 7 loads spread over the gate's registers. Repair after the tree buffers it, and sign-off times the enable at each copy's clock pin.
* On run 33 the gates and copies stand 15.8 um on average from the middle of their registers.
* The copies are made in the layout, so the RTL has none, and the ECO steps add no gate and no copy.

Trunk from the south edge
~~~~~~~~~~~~~~~~~~~~~~~~~

``clk_core`` has a pre-built trunk of clkinv_16 (``flow/clock_trunk.tcl``), derived in Clock structure of clk_core and sized in Runs, Release 1.3: the clock structure.

* Sinks. In run 33 ``clk_core`` has 22,685 sinks across the core width, and two thirds of them (15,012) sit behind 12 clock gates.
* Pin. ``clk_core`` stands on met2 one free track east of ``ft_out[128]`` on the south edge (x 1,670.95 um). The middle of the band lies 0.9 mm from this pin and 1.8 mm from a west-edge pin.
* Cells. At ss a clkinv_16 drives 0.10 pF in 0.14 to 0.15 ns with a 0.11 to 0.12 ns edge, and 0.17 pF in about 0.20 ns with a 0.18 ns edge (Liberty ss_100C_1v60).
  Met3 takes 0.215 fF/um, and a clkinv_16 input 0.038 pF.
  So pieces of at most 450 um make 0.14 pF into one inverter and 0.17 pF into two, under the 0.250 ns clock-path limit, with 6 stages from the foot to a tap.
  Shorter pieces need more stages and take the taps later (Design history, clk_core trunk).
  Where the stages from the foot to a tap are odd, the feed takes one more inverter, so each tap keeps the clock's polarity.
* Shape. From the clock port's two cells, 2 clkinv_16 run up the channel to a root at the middle of the band (896 um). An H of equal branches follows: 1 clkinv_16 for the 295 um up and down to the strips above and below the band macros, 2 for the 834 um east and west, and 1 for the 417 um to each of eight taps in the middle of each quarter of the core width.
  Each tap has two nets from one branch point, each driven by a separate clkinv_16: one for the registers and SRAM clock drivers, one for the clock gates and their copies.
  The trunk has 30 cells on met3 and met4, held with ``dont_touch``.
* Gates at the taps. On a separate net, the gates and copies are reached in a few levels, and that time runs beside the deeper tree of the ungated registers instead of after it.
* Tree builder. It runs without the tap nets as ``-clk_nets``, with the trunk's cells and nets held, so that it balances the gated registers against the ungated ones (Design history, clk_core trunk).

The insertion delay is over its aim (Clock trees) for these reasons.
In run 33 the taps see the clock 1.45 to 1.55 ns after the pin at ss on placement estimates.
Behind them the tree builder takes 1.7 to 2.0 ns, since it balances every register to its slowest branch, 6 to 13 levels deep.
A gated register sees the clock after its gate (0.35 to 0.45 ns) and the copy's tree of 3 to 6 levels.
Run 33's latency, skew and slew figures stand in Integration notes, Clocks.

The H splits at the root between the strips above and below the band macros.
The transform's logic wraps round FRM and FFT512, so a path round them has its ends on branches that split at the root, and the derates fall on about 3 ns of clock on each side (Clock structure of clk_core, Cause).
A path inside a lane can have its ends on copies at different taps.
So the repair on global routes keeps 0.4 ns of setup margin (``flow/route.tcl``).
It also holds the tracker update stage and the paths from ``cfg_addr`` to ``u_regs.rdata_hold`` 0.3 ns inside their SDC bounds, since the ECO revision adds logic there and its steps may only size cells (Design history, Repair margins and the global-route report).

clk_ft and clk_cfg
~~~~~~~~~~~~~~~~~~

In run 33 ``clk_ft`` has 260 registers, 258 of them in the channel fence beside its north-edge pin, and ``clk_cfg`` 39 registers of the register port and its reset synchronizer, near the west-edge port.
Each keeps a separate tree from its pin.
Both are asynchronous to ``clk_core`` and to each other, so no skew between trees is timed, and their port budgets count from the mean arrival at their registers.
A trunk would only add latency to their port paths, whose figures stand in Integration notes, Clocks.

Layout stages after routing
---------------------------

OpenROAD's antenna checker and timer judge each routed DEF (``scripts/antenna_check.tcl``, ``scripts/slew_check.tcl``), as sign-off's checks do, since the layout tool's check and timer pass some nets that these fail (Tools, Sessions in OpenROAD).
An ECO stage on the routed database (``flow/eco.tcl``) acts on their lists in two rounds:

* a diode at the row point nearest each gate pin over its antenna ratio;
* slew, setup (0.05 ns margin) and hold (0.05 ns margin) repair on the extracted wires;
* a larger driver, or a copy of the driver, for each clock tree net over 0.230 ns (Clock-path limit);
* a buf_8 after each driver of a net over the slew limit;
* legalization of the new and changed cells alone, and detailed routing of their nets.

The antenna check of the second round's result fails the build on any violation.
A third stage, 5_eco3, runs the ECO steps' script (``flow/eco_functional.tcl``) with an empty change list: only its repair rounds act, on the nets still over the slew or load limit with every other net held, up to five rounds, each routing what it changed.
Its slew check fails the build on any driver that it lists.

Each extraction that the flow's timing and repairs read after detailed routing is OpenROAD's OpenRCX on the written DEF, with the kit's per-cut via resistance, one session a corner (``flow/extract.tcl``, ``flow/extraction.tcl``): the same extraction as sign-off's.
Each stage reads the parasitics, then the constraints, then the parasitics again, so that the port budgets choose their reference pins on the extracted clock tree, as sign-off's timing does.
``flow/final_timing.tcl`` times the final layout in OpenSTA in OpenROAD, each mode and corner in a separate session (``$(BUILD)/reports/6_final_timing.rpt``).
The layout tool's extraction reads more capacitance from the same rules file, and timing on it lies under sign-off's (Flow timing against sign-off, Cause).
The routed tree is not evened out again: the layout tool's repair of a routed tree judges it on that tool's extraction, and in run 40 it took ``clk_core``'s skew from 347.8 to 397.9 ps and hold slack from 105.9 to 39.1 ps by its own count (Runs, Run 43: the clock tree and the row gaps on run 40's netlist).
The report after global route times a net on its placement estimate where its global-route estimate is over three times that and over 0.05 pF above it (``flow/route.tcl``), since global route runs some nets round an SRAM through the die margin that detailed routing takes up a gap (Runs, Global-route report).

ECO steps
---------

The ECO revision changes the base's routed database (``build/base/route/5_eco3.odb``) in one step per patch, in ``build/eco`` (``make eco-finish``, ``flow/eco_layout.mk``).
Step 1 takes the netlist synthesized from the first patch (``build/eco/eco1``), and step 2 the netlist of both patches (``build/eco/synth``).
The third revision changes the ECO revision's routed database (``build/eco/route/6_eco2.odb``) in step 6_eco3, in ``build/eco3`` (``make eco3-finish``).

* A revision's synthesis keeps the module border times (``-borders``) and the operator choices (``report_choices``, ``synthesize -like``) of the synthesis whose layout it changes: the base's for the ECO revision and its step 1 netlist, the ECO revision's for the third revision (``tools/synth.tcl``, ``flow/eco_layout.mk``).
  Operators that the patches leave alone are then built as before, so more nets of a changed cone carry an old net's function and join it.
  On run 57 this took ECO 1's new cones from 215 to 157 cells and the step from 281 added and 39 moved cells to 231 and 2 (Runs, Runs 59 and 60).
* ``scripts/eco_diff.py`` compares the netlist of the step's input database with the new netlist.
  Each net gets a signature from a bit-parallel simulation of 32,768 random vectors, with registers, input ports and macro outputs as leaves, named by register.
  A register, macro input or output port whose next-state function differs is changed. A new net whose signature an old net carries joins that old net, and the other nets of the changed cones come from new cells.
  In step 1 any net may join, and a new gate's net whose signature is the complement of an old net's takes one new inv_1 on that old net instead of a cone of its own.
  In step 2 only register, port and macro outputs join (``--join leaves``), and all gates of the changed cones are new, because random vectors cannot tell apart two gates that differ on one rare input pattern (Design history, ECO steps).
  Signatures that are constant over all vectors never join, so a rare decode is built anew rather than tied.
  The joins are a way to a small patch, not a proof (Verification, Equivalence proofs).
* Step 6_eco3 splices before it diffs, since ``scripts/eco_diff.py`` alone rebuilds the queue's read multiplexer and the input logic of all next-job registers. A trial at commit 76d5f3d, when the queue had 52 slots, built 1,124 cells that way (Runs, ECO 3: work-conserving dispatch). No such trial has been run on the 24-slot queue.
  ``scripts/eco_splice.py`` finds the old nets of the queue head, the head match, the loads and each ``next_valid`` flop's D by their function on 32,768 random vectors, in either polarity (``eco/eco3/splice_roles.py``), synthesizes ``eco/eco3/fill_splice.sv`` with those polarities for a 3.0 ns budget (the late inputs 0.5 ns), and moves the old pins to it.
  Where no net carries the head match, only its matches with ``upd_open`` and with its complement, the module compares the head id with the report itself (``MATCH_FORM``) and drives those two nets.
  The old gates left without loads in the fan-in of the replaced nets go with the old cones.
  ``scripts/eco_diff.py`` then builds what still differs, with gate joins (``u_regs.rdata_hold[8]``, ID 0x03).
* ``flow/eco_functional.tcl`` creates the new cells and registers, rewires the changed registers and removes the old cells left without loads.
  A new flop's clock, reset and scan-enable pins join the nearest copy of their net behind its buffers that already feeds the same pin of other flops, so they join existing leaves, never a trunk net that feeds clock gates, and no tree cell is added.
  A clock pin chooses among the leaves with a sink within 60 um of the nearest clock sink. A leaf's score is the worst slew at its sinks on the routed parasitics at ss, plus 20 ps for each new flop already on it, plus 0.5 ps for each um from the flop to its nearest sink, and the lowest score wins.
  Where the chosen leaf's driver stands more than 250 um from the new flop, the flop joins the leaf whose driver is nearest, each new flop already on a leaf counting as 100 um more, so that new flops do not pile onto the far end of one leaf.
  A new flop becomes its scan twin and enters the scan chain just before the nearest chain flop on its clock net, and the chain order file follows.
  A new flop that legalization moves more than 20 um chooses its leaves and its chain place again at its legal place.
* Each new cell belongs to the module instance of its netlist name (``u_regs``, ``u_tracker.g_memory[0].u_update``).
  It starts at the middle of that instance's old cells and moves to the mean place of the cells that it connects: the tap point of each old net or port nearest the instance, the changed registers, and the new cells of the same instance.
  A net between two instances (HYST from ``u_regs`` to the margin copies of both update pipelines) pulls neither end.
* A data pin on an old net joins the copy with the nearest tap. Where that tap is more than 300 um away, one new buf_8 at the tap feeds all far pins, so the old paths keep their delay.
* A new net from one module instance to another gets buf_8 repeaters that split the way from its driver to the middle of its far loads into equal segments of at most 450 um, and its new driver takes the _4 cell of its kind (HYST, about 1,300 um: sdfrtp_4 and two buf_8 per bit).
* A new gate whose net reads more than 0.6 ns of slew on the placement estimate takes the next size of its kind, up to three sizes, before the first repair; in each later round the same holds at 0.8 ns on the extracted wires. Sizing adds no cell, where a repair buffer counts against the step's limit.
* Repair runs on the changed nets alone: slew and load repair, and setup and hold repair by sizing only, with setup to 50 ps of slack at ss (``setup_margin``). Sizing adds no cell, so it fits under the 300-cell limit.
  A step's cells are a few hundred of the block's 93,000, so its sizing may give up to 20% of area for 1% of the period (``set_opt_config -area_per_period 20``), where the repair's default price of 1.2% stops short of the target.
  A changed path that sizing leaves failing has the old cells of its path sized next, and then may swap pins and take buffers on its changed nets, at the default price, since buffers count against the step's limit.
  A net over the slew limit joins the changed nets in the next round, whichever step made it, and the repair buffers it.
  In the first round, on estimated wires, the leaves that new flops join are held as well.
  Old cells are held, except the driver of each changed net, which repair may size, since the new logic can hang on an old driver too weak for its new load (Design history, ECO steps).
  The new and resized cells are legalized with all unchanged cells locked, and a resized old cell that legalization moves counts as moved.
  After routing the changed nets, up to three further rounds repair and route what extraction shows.
* OpenROAD's antenna and slew checks judge each step's DEF and fail on any violation.
  ``scripts/eco_count.py`` counts the cells that the step adds, removes, resizes and moves, and fails over 300 added or moved. Integration notes, The ECO revision, gives each step's count.
* The base's finish stage fills the last step's database and writes its GDS, netlist and parasitics.

The ECO revision's functional constraints (``constraints/eco_func.sdc``) are the base's, with the tracker update stage timed to the full ``clk_core`` period, since the hysteresis compare takes the 3.8 ns that the base keeps there.
The base's ``constraints/func.sdc`` holds the update's result registers 3.8 ns inside the period, above the 1.5 ns that the plan asks for at least, since ECO 1's compare and step select add about 3.7 ns to that path at ss once its new cells are laid out (Runs, Runs 56 to 58). In run 59 ECO 1's step ends at +0.042 ns of setup at ss over the whole block.

RTL freeze
----------

``rtl/`` was frozen as of commit 71462a9, and commit 90250f7 declares the freeze.
From the freeze on, each change to ``rtl/`` names its reason in the commit message: a report, a review finding or a failing test.
Five changes since then mend function defects in all three revisions. The base is laid out again from the first three (run 40), and the layouts do not yet hold the last two:

=======  ================================  ==========================================================================
commit   unit                              change
=======  ================================  ==========================================================================
b593e57  ``chan_out``, ``gibsons_chan``    results taken in the order of their jobs' starts (Output)
4c43354  ``chan_cfg``, ``chan_regs``       the core request owned by ``chan_cfg``, with a full handshake (Register port)
38272e9  ``chan_cfg``                      either reset clears ``cfg_ack`` at once (Register port)
e05d832  ``chan_cfg``                      no request is taken while ``rst_n`` is asserted (Register port)
5afef11  ``chan_cfg``, ``chan_regs``       ``rst_core_n`` clears the request state and ``cfg_ack`` at a ``clk_cfg`` edge, and ``req_taken`` resets to its taken state (Register port)
=======  ================================  ==========================================================================

Functional changes are patches applied to a copy (Engineering changes).
The clock gate copies are made in the layout (Clock gate copies), so ``rtl/`` holds no copy and the patches in ``eco/`` apply to it unchanged.

Engineering changes
-------------------

Three functional changes follow the freeze.
The first two are patches in ``eco/`` that make applies to a copy of the frozen RTL and testbench (``make eco-src``), and the ECO revision is built from that copy in ``build/eco``.
The third (ECO 3) is a pair of patches in ``eco/eco3/`` applied after them (``make eco3-src``), and the third revision is built in ``build/eco3`` (Work-conserving dispatch).
Macros, pins, clock trees and grid stay as they are, and each change adds or moves at most 300 cells.
The new registers are ``clk_core`` flops reset by ``rst_core_n``, like the registers around them.
Verification, ECO revision and third revision, gives the model tests and bench runs of the changes.

======  ==================  ==========  ========================================================
patch   change              register    units changed
======  ==================  ==========  ========================================================
1       hysteresis margin   HYST 0x10   ``chan_regs``, ``chan_tracker``, ``chan_tracker_update``, ``gibsons_chan``
2       overrun flag        OVRN 0x11   ``chan_regs`` (also ID revision 0x02), ``gibsons_chan``, ``chan_dispatch``
3       testbench runs                  ``tb/gibsons_chan_tb.sv``, ``design.json``
eco3/1  fill of free lanes  ID 0x00     ``chan_dispatch``, ``chan_lane``, ``gibsons_chan``, ``chan_regs`` (ID revision 0x03)
eco3/2  testbench runs                  ``tb/gibsons_chan_tb.sv``, ``design.json``
======  ==================  ==========  ========================================================

Patch 2 leaves the RTL of ``chan_dispatch`` as it is, but its netlist changes.
Nothing in the base reads ``dsp_overrun``, but synthesis builds ``chan_dispatch`` with the ports of its RTL (Tools, Synthesis), so the base's netlist keeps it and the lost-job flops ``u_tracker.sweep_lost_line[0]`` to ``[3]`` that feed it, and ECO 2 connects it to OVRN.

Hysteresis margin
~~~~~~~~~~~~~~~~~

A burst whose offset sits near half a bin makes the base step its center up and down in alternate blocks.
The margin m (HYST[3:0], 0 to 15, unit 1/32 bin = 128 offset LSBs) widens the band in which the center holds.
The step threshold is T = 2048 + 128 m offset LSBs, from 2,048 (half a bin) at m = 0 to 3,968 at m = 15.

In the ECO revision, both the sweep and the update report use this step rule.
Let s = offset + addend, formed in 14 bits and not clipped.

* s >= T: center = (center + 1) mod 1024 and offset = s - 4096.
* s < -T: center = (center - 1) mod 1024 and offset = s + 4096.
* otherwise offset = s.

The addend is the slew for the sweep and 16 x sext(arg[7:0]) for an update report, as in the base.
Open and close are unchanged.

Ranges:

* A stored offset lies in the band -T to T - 1 of the margin that last updated it, so within -3,968 to 3,967 (m = 15). A report adds -2,048 to 2,032 and the sweep -128 to 127. So s lies in -6,016 to 5,999, inside the 14-bit range of -8,192 to 8,191.
* After a step up the offset is s - 4096, in T - 4096 to 1,903. After a step down it is s + 4096, in -1,920 to 4095 - T. Both lie in -2,048 to 2,047, which is inside the band of every margin, so one update never needs a second step.
* Without a step the offset lies in -T to T - 1. No stored offset leaves the 13-bit field, so nothing wraps.
* An entry whose offset lies outside the band of a newly written, smaller margin steps at its next update (sweep or report), by the rule above, and its offset is then inside the new band.

With m = 0 held from reset, the ECO revision gives the base's results (Update; Interface, Registers).
The base clips its sum with sat13, to -4,096 and 4,095, but no base sum ever reaches the clip.
A base offset lies in -2,048 to 2,047, so a report's sum lies in -4,096 to 4,079 and a sweep's in -2,176 to 2,174.
From reset with m = 0 the ECO revision holds the same offsets and forms the same sums, so all entries and jobs are the same.
Only an offset left beyond 2,047 or below -2,048 by an earlier, larger margin gives a sum outside the base's range.
A clip there would discard up to 1,904 offset LSBs, or 0.46 bin, of a report (m = 15, offset 3,967, arg +127: s = 5,999 steps to offset 1,903, where a clip to 4,095 gives -1).

A compare with T needs no adder.
T is {0, 1, m, 0000000} in 14 bits.
s >= T holds when s[13] is 0 and either s[12] is 1 (s >= 4,096) or s[11] is 1 and s[10:7] >= m.
s < -T holds when s[13] is 1 and the same test passes on ~s = -s - 1, that is ~s[12] is 1, or ~s[11] is 1 and ~s[10:7] >= m.
After a step the offset is s[11:0] sign-extended, and without a step it is s[12:0].
Each update pipeline holds a copy of m (4 flops, loaded at each edge from HYST), so the compare at E3 reads a register next to the update logic and not the register file.
Both copies take a HYST write one edge after ``chan_regs`` performs it.
HYST is read through a term ORed into ``rdata_hold``'s data behind the read multiplexer, which gives 0 at 0x10.
A kept wire carries the base's data function of ``rdata_hold``, so the patched netlist holds it as one net, step 1 joins that net to the base's, and the multiplexer's cells stay as they are (ECO steps).
Interface, Registers, gives the margin that each report and sweep step applies.

Overrun flag
~~~~~~~~~~~~

The ECO revision holds the internal overrun condition ``dsp_overrun`` (Dispatch) in a sticky flag, OVRN[0], in ``chan_regs``.
At each ``clk_core`` edge the flag becomes 1 when ``dsp_overrun`` is high in the clock that ends there.
Interface, Registers, gives when the flag reads 1, its clear and its read.

Resets
~~~~~~

``rst_core_n`` also clears both margin copies, and clears the queue and the next-job registers without a window close.
``rst_cfg_n`` leaves the margin copies as they are.
Interface, Registers, gives the outcome of each reset at the register port.

Cost
~~~~

The cells that each change adds and moves are counted on the routed database, where the change is made as an ECO (Integration notes, The ECO revision).
Synthesis resolves a small change only loosely, so a count from synthesis does not measure it (Design history, Cost of the functional changes).
Patch 1 adds 12 flops (8 in ``u_tracker``, 4 in ``u_regs``) and patch 2 adds 2 (1 in ``u_regs``, 1 in ``u_dispatch``).

Work-conserving dispatch
~~~~~~~~~~~~~~~~~~~~~~~~

The third revision is the ECO revision with the patches of ``eco/eco3/`` (Engineering changes), built on the ECO revision's routed database (``make eco3-finish``).
It is a further revision of the same block beside the two delivered ones, signed off as they are, with a separate sign-off configuration (``signoff/gibsons_chan_eco3.toml``).
ECO 3 adds no register, so resets, the scan chains and the clock tree's sinks stay as in the ECO revision.

Cause.

* In the base and the ECO revision the queue's first live entry moves to the lowest lane whose next-job register is empty, and at the flush each preloaded job moves to its lane's next-job register, whether or not the lane is full (Output).
* After a spell of ``out_ready`` low the lanes hold different numbers of results, so some drain and stand idle while others stay full and hold jobs in their registers. Such a job is dropped when its window's last start clock passes, while an idle lane could have started it.

Rule.

* A lane is free when its next-job register is empty and it is not full (``lane_full``, a new output of ``chan_lane``).
* A job in the next-job register of a full lane is stuck. The flush makes a job stuck when it moves a preloaded job to a full lane. A load makes one when no lane is free (below).
* Loads take the empty lanes in this order: the free lanes by index, then the other empty lanes by index.
* A load takes place when the queue holds a live entry and some lane is empty (Dispatch). The first live entry goes to the first lane of that order. In a clock whose close cancels the job of a next-job register, the second live entry goes to the second lane of that order, as in the ECO revision.
* A move takes place while the queue holds no job of the open window (``current_count`` = 0), when a job is stuck and a lane is free. The lowest stuck job goes to the lowest free lane, and its old register empties at the same edge.
* A load needs a job in the queue, so a load and a move never fall in one clock.
* The queue's pointer moves as in the ECO revision. A load into a full lane's empty register keeps the queue's room as in the ECO revision. That job moves on when a lane becomes free.
* A moved job keeps its id and base. It belongs to the open window, so its parity is ``current_parity`` and its block ``window_block[current_parity]``.
* A report at E3 for a job that moves in that clock acts on the job in its new register: an update or open gives it the new base, and a close leaves the new register empty. So the report timing of Interface, Reports, still holds.
* The move takes the lowest stuck job also when the close at this clock's E3 cancels it. The free lane's register then stays empty, and another stuck job moves in the next clock at the earliest.
* The move waits for ``current_count`` = 0, and a canceled entry counts until the read pointer passes it (Dispatch). A close that cancels the last valid entry of the open window in the queue therefore holds the moves in its E3 clock and in the next one.
* The preload registers, the flush, the queue, the start rule and ``dsp_overrun`` are unchanged.

Outcome.

* With ``out_ready`` high from reset no lane becomes full. A lane starts at most one job each 8 clocks, and ``chan_out`` takes each result within N_LANES + 1 clocks of ``res_valid`` while the FIFO has room (Output).
* So each empty register is then a free lane and no job is stuck. Dispatch acts as in the ECO revision, with 768 windows per 1,024-clock block at 6 lanes and the 5-clock report bound.
* After a spell of ``out_ready`` low, a lane stays full until ``chan_out`` takes one of its results in start order (Output).
* Outside the flush clock, a free lane and a live queue entry, or a free lane and a stuck job with the queue empty, always give a fill in that clock (an assertion in ``chan_dispatch``). A stuck job waits while free lanes take the queue's jobs, which is the same work.
* The rule does not move a job from the register of a lane that is not full but still reading (up to 7 clocks). Such a job starts when that lane's reads end, even if another lane is idle meanwhile. The ECO revision behaves the same in this case.
* Two cases break the first point of Interface, Output, third revision, where a free lane takes a waiting job in the clock in which it is free.
* A close that cancels the last valid queue entry of the open window holds a move for 2 clocks (above). In the model's pattern ``held8`` with closes of the last queued job, id 256 of window 4 then starts in clock 5128, where a move in the close's clock starts it in clock 5120. No job was dropped by this in the model's close patterns.
* A close that cancels the lowest stuck job spends that clock's move on it (above). Worked from the RTL, and not run: at 3 lanes, with lanes 0 and 2 full to the window's end and holding stuck jobs, and lane 1 free and ready from clock 1015, a close of lane 0's job at E3 in clock 1015 leaves lane 1 empty. Lane 2's job moves in clock 1016, misses the last start clock, is dropped and sets OVRN.
* A job of window m is dropped at its window's end when it has not started by the window's last start clock (Read window).
* With ECO 3 this happens only when each lane was full or held another job in the clocks before, or when the job was loaded in one of the last clocks into a lane that could not start it in time.
* Jobs refused by a full queue are dropped as in the ECO revision.
* OVRN and dispatch's overrun condition are as in the ECO revision.

Cost.
On the ECO revision's routed database the fill logic is spliced in front of the old nets of the queue head and of each lane's load (ECO steps), so that the 24-slot read multiplexer and the next-job registers' input logic stay as they are.
