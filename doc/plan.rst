Gibsons-CHAN specification
==========================

Gibsons-CHAN is the Doppler-tracking overlap-save channelizer of the gateway SoC.
It takes one uplink feed of 52 MS/s complex samples on ``clk_core`` (104 MHz), forms a 1,024-point spectrum every 512 new samples, and cuts an 8-bin window out of it for each open burst.
Each window gives 4 output samples, so a burst's stream runs at 406.25 kS/s.
The burst tracker moves each window as Doppler walks the burst across bins.
The block is one flat level, top module ``gibsons_chan``, on sky130hd with 14 SRAM macros.

This document is the specification. doc/interface.rst gives what is seen at the ports and registers.
Where the architecture plan and this document differ, this document holds.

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
Every value is 16-bit I and 16-bit Q, two's complement.
``>>>`` is an arithmetic shift right, that is a floor division by a power of two.
Twiddle factors are W_S^i = exp(-j 2 pi i / S), held as wr = round(16384 cos(2 pi i / S)) and wi = round(-16384 sin(2 pi i / S)), with Python's round (halves to even).
A complex product with a twiddle is cmul(d, W) = ((dr wr - di wi) >>> 14, (dr wi + di wr) >>> 14), computed at full width.
cmul with W = 1 and W = -j is exact, so those stages need no multiplier.

Stage 1 runs when a sample of block m arrives.
For n = 0 to 511, u = x[512(m-1)+n] is read from the framer memory FRM and v = x[512m+n] is the new sample.

* a[n] = (u + v) >>> 2
* b[n] = cmul((u - v) >>> 2, W_1024^n)

The scale of 1/4 in stage 1 keeps every later magnitude under 2^15 / sqrt(2), so no stage overflows at full-scale input.
Stage 1 emits a[n] and then b[n] in consecutive stream slots, so the stream after it carries position q = 2n + 0 for a[n] and 2n + 1 for b[n].

Stages 2 to 10 run the same 512-point decimation-in-frequency transform on the sequence a and on the sequence b.
For S = 512, 256, ..., 2 and every group of S elements starting at g, for i = 0 to S/2 - 1, with x = s[g+i] and y = s[g+i+S/2]:

* s[g+i] = (x + y) >>> 1
* s[g+i+S/2] = cmul((x - y) >>> 1, W_S^i)

In the interleaved stream these stages pair positions 512, 256, ..., 2 apart.
The delays are held in FFT512 (512x32), FFT256A (256x32) and FFT256B (128 of its 256 words); the delays of 64 positions and less are flip-flops.
Each flip-flop delay line runs on its own ``chan_clk_gate``, open in the stream slots, so its 64 to 2,048 flops need no enable.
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
A lane may start a window job in a clock only while at most 1,017 positions of spectrum m+1 have been emitted, counting the current clock.
So a lane that starts on the window's first clock and then every 8 clocks serves exactly 128 windows at a full feed.
A gap in the feed lengthens the window, and lanes may then serve more than 128 windows each.
Jobs of the window that have not started when it closes are dropped for that block.

Crossbar
~~~~~~~~

A free-running 3-bit phase r counts clocks modulo 8.
In a clock with phase r, bank j serves lane (j - r) mod 8, and lane l reads bank (l + r) mod 8.
Slots of lanes N_LANES to 7 are idle.
A lane whose window starts at base bin B reads from bank j the bin b = B + ((j - B) mod 8), at address {m mod 2, b[9:3]} (bins wrap modulo 1024).
Over 8 clocks each lane visits every bank once, and no two lanes meet on a bank.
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
The result is one 144-bit word: {id[9:0], base[1:0], block[3:0], z_4, z_5, z_6, z_7}, each z as {I[15:0], Q[15:0]}.
base[1:0] lets the demodulator see the block in which its window stepped by one bin.
sat16 clips to -32768 and 32767.
Each lane has its own clock gate (``chan_clk_gate``), open while the lane holds a job or a result.

Output
~~~~~~

``chan_out`` takes lane results round-robin into a 4-entry FIFO of 144-bit words and presents them on ``out_valid``/``out_data``.
The round-robin priority starts at the lane above the one granted last and stays where it is through clocks with no grant.
A grant decided in clock c raises that lane's ``res_ready`` in clock c+1, and the result is taken at the edge that ends it.
The lane whose result is taken at the end of clock c is passed over by clock c's grant, and clock c gives no grant when the FIFO holds 4 words after the edge that ends it.
``tests/unit/out`` checks these rules in every clock; the order is not seen at the port (doc/interface.rst, Output).
A full FIFO holds the lanes' results.
Each lane keeps up to 5 results, so that 7 lanes that finish in the same clock can still restart every 8 clocks, and a lane with 5 results waiting takes no new job.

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

Each memory has its own pipeline, one operation per clock.
In stage E0 the operation's address loads the port-1 face register.
In E1 the macro reads.
In E2 the read data is registered at the port-1 face.
In E3 the update (forward select, offset add, boundary compare, center step, bypass select) loads its result into the port-0 face register at the macro's port-0 pins, and the result is handed to dispatch.
In E4 the macro writes.
A read of a word in the same edge as its write returns unknown data and is never used.
The results of the three older operations on the same memory (in E3, E4 and E5) are forwarded into E3 by a 4-way select.

A report accepted at edge a loads the face register at edge a when its memory's slot is free, else at edge a+1.
Its entry is written at edge a+4 or a+5, and its effect reaches dispatch one edge earlier.
``rpt_ready`` is registered and low for one clock after each accepted report, so the port takes at most one report every two clocks.

Sweep
~~~~~

The sweep visits every id once per window, alternating TRK0 and TRK1, one id per transform position.
It holds while the transform is stalled, so a gap in the feed loses no window.
Step s (0 to 1023) of a window visits id = {h, s[0]} with h = (317 (s >> 1) + R) mod 512.
R is the window's rotation: R = w mod 512, where w counts windows from the one that reads the discarded spectrum 0.
The stride 317 spreads contiguous and strided id sets evenly over the window.
Each open entry gets its slew added by the step rule and yields the job {id, base, parity, block}.
The sweep for the window of spectrum m starts L positions before that window opens, so jobs wait in the queue when it opens.

Dispatch
~~~~~~~~

Jobs enter a queue of depth Q.
Each lane has a next-job register, so all lanes start on the window's first clock.
A job that finds the queue full is not dispatched that block.
At each report's E3, dispatch compares the report's id with every waiting job, in the queue and in the next-job registers.
An update or open replaces the job's base with the new entry's base; a close cancels the job.
A report accepted at edge a therefore affects every job of its id that a lane starts at edge a+5 or later.
Dispatch keeps an internal overrun condition: a window that closes with a job of its own still waiting, or a job that found the queue full.
It is the registered signal ``dsp_overrun``, high for one clock two clocks after the clock that emits the 1,018th position of spectrum m+1 when a job of window m still waits, and one clock after a job finds the queue full.
L and Q are set by the model (see Size and sizing).
In the base and the ECO revision the queue head and the preloaded jobs go to next-job registers whatever the state of the lane's results; the third revision changes this (Engineering changes, Work-conserving dispatch).

Register port
-------------

The register port runs a four-phase handshake on ``clk_cfg``.
``chan_cfg`` holds the ``clk_cfg`` side and ``chan_regs`` the ``clk_core`` side.
``cfg_req`` is synchronized into ``clk_core`` by two flops.
On its rising edge ``chan_regs`` performs the access in one clock, holds the read data in a ``clk_core`` register and raises its acknowledge level.
The level is synchronized back by two ``clk_cfg`` flops.
``cfg_ack`` and ``cfg_rdata`` are ``clk_cfg`` registers; ``cfg_rdata`` captures the held read data in the edge at which ``cfg_ack`` rises.
``rst_core_n`` is also synchronized into ``clk_cfg`` by two flops, and while the core is in reset that signal synchronously clears the acknowledge synchronizer and ``cfg_ack``.
So ``cfg_ack`` changes only at a ``clk_cfg`` edge.
An indirect tracker read (register TRK_ENTRY) takes one report slot of its memory by holding ``rpt_ready`` low, and returns its data within 10 ``clk_core`` clocks of the request reaching the tracker.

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
Each reset is active low, asserted asynchronously and released through ``chan_rst_sync`` in its own domain.
In test mode (``test_mode`` = 1) the reset pins drive the flops directly.

======================  ===============  ===========================================================
reset                   minimum length   effect of this reset alone
======================  ===============  ===========================================================
rst_core_n              160 ns           all clk_core state returns to idle; the FFT restarts and discards its first spectrum; lanes and output FIFO empty; tracker entries close; ``rpt_ready``, ``out_valid`` and ``cfg_ack`` stay low until the core is ready; core registers return to their reset values
rst_cfg_n               160 ns           the clk_cfg front end returns to idle; a core access already started completes once and is not repeated; core registers keep their values
rst_ft_n                40 ns            the feed-through registers clear and ``ft_out`` is 0
======================  ===============  ===========================================================

160 ns is four ``clk_cfg`` cycles, which covers the two-flop synchronizer of ``rst_core_n`` into ``clk_cfg`` and the clear that follows.

Modes are ``func`` and ``shift``.
In ``shift`` every clock runs at 40.0 ns with ``scan_en`` = 1 and ``test_mode`` = 1.
The lane clock gates and the six delay-line clock gates of the transform take ``scan_en`` as their test enable.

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
The bank write path, in clocks from ``spec_valid`` to the port-0 face register, is longer than the read path from a lane's address to the port-1 face register.
With the start rule above, no read of spectrum m then meets a write of spectrum m+2.

Other internal signals: ``smp_drop`` (framer to registers, one clock per dropped sample); ``coef`` (8 x 16 bits, registers to lanes); ``ctrl_enable`` (registers to dispatch); ``trk_rd_req``, ``trk_rd_id``, ``trk_rd_done``, ``trk_rd_data`` (registers to tracker, indirect read); ``trk_ready`` and ``rpt_bad_op`` (tracker to registers).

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
Inputs come from face registers; the wrapper registers read data at the first rising edge after it leaves the macro, two edges after the address.
The macros have typical timing only and take a 10% derate.
Every chip select and write enable comes from a face register that ``rst_core_n`` clears at once, so no macro is accessed while the core is in reset.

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
sweep position emitted to the job's E3                       7
lane start to ``out_valid`` (empty FIFO)                     27
===========================================================  =========

The bank write path is exactly one clock longer than the read path.
One clock more would let a lane started on the window's first clock read bin 1023 in the clock it is written; one clock less would let a lane's last legal read meet the first write of spectrum m+2.

Size and sizing
---------------

Cells are counted at the first synthesis, and N_LANES is then set within 2 to 7 to the value nearest 90,000 cells.
The first synthesis, at N_LANES = 6, gave 96,490 cells and 23,222 registers.

===========  ======  ============
unit         cells   area (um2)
===========  ======  ============
u_fft        41,888  422,418
g_lane (6)   38,009  492,571
u_dispatch   6,432   84,695
u_out        4,537   46,262
u_tracker    1,816   24,166
u_xbar       1,263   13,727
u_banks      825     23,898
u_regs       749     8,761
u_ft         258     6,456
u_framer     231     6,132
u_cfg        74      1,249
other        408     2,959
===========  ======  ============

One lane was about 6,300 cells, so N_LANES = 5 first came nearest 90,000.
Gating the transform's delay lines then removed about 4,000 enable muxes and their buffers, and the synthesis at N_LANES = 5 gave 83,844 cells with 5,940 per lane.
N_LANES = 6 is then the nearest to 90,000, at about 90,400 cells, and it is the planned value.
With 6 lanes the block serves 768 windows per 1,024-clock block, 128 per lane.

The sweep lead L and the queue depth Q come from ``model/size_queue.py``, which runs a clock-level model of the sweep, queue, next-job registers and lanes at a full feed and with gaps.
It takes 768 contiguous ids, 16 random sets of 768, 768 strided ids (id[2:0] in 0 to 5), all 1,024 ids, 8 adjacent ids and one lone burst over 2,048 blocks.
For 6 lanes the model needs L - D >= 39 and Q >= 52 for any D from 2 to 8, where D = 7 in the RTL is the delay from a sweep position to its job's E3.
The design uses L = 47 and Q = 52.

The model's dispatch rules are those of the RTL:

* Decisions in a clock use the registered state after its edge.
* A job of window m becomes dead in the clock in which the 1,018th position of spectrum m+1 is emitted, and leaves the queue head and any next-job register then.
* A lane starts if it has been free for 8 clocks since its last start and its next-job register holds a live job of the open window.
* One job per clock moves from the queue head to the lowest lane whose register was empty or dead.
* A job from E3 is refused if the registered occupancy is Q or more.

These are the rules of the base and the ECO revision, with ``out_ready`` high. The third revision's rule and the output side (5 result entries a lane, the round-robin FIFO, ``out_ready`` a clock) are modelled in ``Dispatch`` with ``rule='eco3'`` and an ``out_ready`` pattern, which also models the preload registers and the flush; its start log equals the RTL's, start by start, for both rules (``model/rtl_check``). The third revision keeps L and Q, since a full lane's empty register still takes a load when no lane is free.

Floorplan
---------

The die is a 2:1 rectangle of 3,426.08 x 1,713.04 um.
The core is inset 45 um on every side, and that margin is a routing channel with no rows.
The standard-cell area after the scan-flop swap is 1,199,512 um2, which is 52.0% of the core less the macros (``flow/floorplan.tcl`` grows the die in 0.92 um steps until the ratio holds).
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
  Row N is mirrored in y and row S stands as drawn, so every read port faces the band and every write port faces an edge channel, which carries the transform's write bus.
* Each row holds one of the transform's 256x32 at its west end and four banks.
  The read data of the two banks west of the channel cross the strip between the row and FRM or FFT512 to the crossbar, so each strip carries two banks' read data.
* TRK0 and TRK1 end the rows next to the report pins.
  TRK0 is turned by 180 degrees and TRK1 mirrored in x, so their read ports still face the band and their write corners face the east die margin, whose tracks carry the 47 write wires of each past the macro.
* FRM and FFT512 sit at the west end of the band beside the sample pins, 60 um apart, with their port-0 pins facing each other across a gap that holds no cells.
  The transform's logic fills the band around them.
  The crossbar, the lanes, dispatch and the output fill the band to the east, with no macro between the lanes and the output pins.
* Neighbours in a row stand 31.74 um apart, which leaves the feed-through channel 126.96 um wide (x 1,547.90 to 1,674.86 um, inside the middle third).
  A soft blockage 40 um deep keeps logic out of each gap's mouth on the band side.
* The feed-through registers are fenced into the channel inside the rows, stage 1 at row N and stage 2 at row S, and the fence holds nothing else but the clock drivers of B1 and B6, whose clk0 pins face the edge channels next to it.
* Row N macro tops lie 0.8 um above a multiple of 6.9 um, and so do row S macro tops, within 0.2 um.
* SRAM clock pins. Each SRAM's clk0 sits in its port-0 corner. FFT256A's and FFT256B's face the core's west end, and TRK0's and TRK1's lie on the east edge 41.7 um from the corner; the edge channels hold no rows, so their drivers stand about 400 um away.
  Three kinds of floorplan change gave these pins near rows, and none is taken (``runs/runs.rst``, Release 1.2 trials): strips of rows between FFT256A or FFT256B and the core edge took global route over capacity beside B3; FFT256A turned by 180 degrees and FFT256B mirrored in x face clk0 to the gap beside them (33.5 um), but TRK0, TRK1 or FFT256B clk0 then read 0.153 to 0.257 ns at ss; strips beside TRK0 and TRK1 took global route over capacity in the gaps to B2 and B7.
* Pins: ``smp_``, ``cfg_``, ``scan_``, ``test_mode``, ``clk_core``, ``rst_core_n``, ``clk_cfg`` and ``rst_cfg_n`` on the west edge, and ``rpt_`` and ``out_`` on the east edge, all on met3 within the band's height (y 470.00 to 1,233.36 um).
  The ``cfg_`` pins lie between the top of FRM and row N (y 1,056.50 to 1,233.36 um), since the register file sits east of FFT512 and the strip below FRM carries the transform.
  ``ft_in`` on the north edge and ``ft_out`` on the south edge lie on met2 at 0.92 um pitch over the channel, bit 0 westmost, each ``ft_out`` bit under its ``ft_in`` bit.

The first floorplan had TRK0 and TRK1 side by side in the band and FRM in row S.
The lanes' 864 result bits then crossed two strips of about 200 um beside the tracker memories, and global route overflowed by 12,554 tracks (``runs/runs.rst``, runs 5 and 6).
Up to run 16, row N held FFT256A and FFT256B and row S five banks, and the ``cfg_`` pins faced the strip below FRM.
That strip then carried the read data of B3 and B4 and the register port besides the transform, and it and the gaps of row S held most of the 5,427 tracks of global-route overflow (``runs/grt_attempts.rst``).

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
``clk_ft`` and ``clk_cfg`` each get a tree from the clkbuf_16 beside their north-edge or west-edge pin (``flow/cts.tcl``).
The tree builder aims at 150 ps of skew and 120 ps of slew at the register clock pins at ss, which leaves 30 ps under sign-off's 150 ps clock-pin limit for the routed wires.

* ``clk_core`` reaches the registers directly and through the clock gates: the six lane gates (``g_lane[*].u_lane.u_gate.u_cell``), the six transform delay-line gates (``u_fft.g_stage[*].u_butterfly.u_gate.u_cell``) and their copies (Clock gate copies, below).
* Each of the 28 SRAM clock pins gets its own driver at the nearest row before the tree is built, so that the tree builder balances the SRAM pins with the registers.
  FFT256A's clk0 faces the north core edge about 400 um from the nearest row, and gets a clkinv_8 into a clkinv_16.
  A driver within 12 um of the feed-through fence joins it, since rows stop 4 um short of a macro and the strip beside the fence holds no clkbuf_16.
* The three synchronized resets are rebuilt as buffer trees by location before the clock tree (``flow/fanout_tree.tcl``), with buf_4 for up to 24 loads at the leaves.
* After the tree, the SDC is read again with propagated clocks, and setup (ss) and hold (ff, 0.10 ns margin) are repaired.
* ``make measure`` reads latency, skew and slew at every pin of each tree at ss, ff and tt in both modes (``flow/measure_clocks.tcl``), and fails where a register or SRAM clock pin is over 0.150 ns or another tree pin over the SDC's clock-path limit.
  ``make measure-bad`` (in ``make test-checks``) sees it fail on a copy of the final layout whose B0 clk0 driver is a clkbuf_1 or clkinv_1, a pin within the limit on the layout itself.

Clock ports
~~~~~~~~~~~

The top drives each clock port from its own clock tree, not from a data buffer.
``constraints/func.sdc`` (and through it ``shift.sdc`` and ``eco_func.sdc``) gives every input, the clock ports included, the buf_2 driving cell (``set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]``).
The locked port limits name that driver for every port, clocks too (``signoff/gibsons_chan.limits.toml``, ``[[timing.port]]``), and sign-off's port-driver check fails an input without ``set_driving_cell`` (``doc/design_review.rst``, C1).
A buf_2 reaches the 0.250 ns clock-path limit at ss at about 0.03 pF.
``doc/integration.rst`` (Clocks) states the edge that the top must keep at each clock pin, with the pin's load.

* Each clock port drives a clkbuf_4 at the row point nearest its pin, and the clkbuf_4 drives a clkbuf_16 beside it (``flow/cts.tcl``, CLOCK PORTS).
  The row point is found from the port's pin shape and the rows by query.
  The port's net crosses the 45 um edge channel and the row's first sites: 55 to 61 um.
* The clkbuf_4's input is 0.002 pF, so the port's net stays under the limit with the buf_2: 0.191 ns (``clk_core``), 0.201 ns (``clk_ft``) and 0.201 ns (``clk_cfg``) at ss in run 33.
  A clkbuf_16 as the first cell (0.007 pF) read 0.231 ns at ss on placement estimates.
* ``clk_core``'s clkbuf_16 is the trunk's foot; it drives the first inverter of the feed up the channel (``flow/clock_trunk.tcl``).
  ``clk_ft``'s and ``clk_cfg``'s clkbuf_16 is the root of the tree that the builder makes; ``clk_ft``'s tree runs from it to its registers in the channel fence.
* Both cells, the port's net and the net between the two cells are held (``dont_touch``); the two nets are routed on met3 and met4.
  A port cell within 12 um of a fence joins the fence's group, as the SRAM clock drivers do.
* Before, the ports drove 115 um (``clk_core``), 470 um (``clk_ft``) and 63 um (``clk_cfg``) to their first cells, 0.286, 0.892 and 0.232 ns at ss in run 27, with the SDC's buf_2 as the driver.
* The buf_2 and the clkbuf_4 cost insertion delay: against a 0.150 ns edge at the pin, the buf_2 adds 0.36 ns at the foot (trials o and w), and the clkbuf_4 about 0.1 ns more (runs 28 to 33; ``runs/runs.rst``, Release 1.3).

Clock-path limit
~~~~~~~~~~~~~~~~

``constraints/func.sdc`` states ``set_max_transition 0.250 -clock_path [all_clocks]``.
It is the block's own limit on every pin of the trees: buffers, inverters, clock gates and their copies, SRAM clock drivers, register and SRAM clock pins.
Sign-off's clock-pin limit is 150 ps at tt, on the register clock pins.
A tree pin's slew at ss is about 1.67 times its slew at tt (run 27, FFT256A clk0: 0.160 ns at ss, 0.096 ns at tt; the tree cells' Liberty tables give 1.49 to 1.72), so 0.250 ns at ss keeps a pin near 0.150 ns at tt.
The register and SRAM clock pins keep the plan's own 0.150 ns aim at every corner in ``make measure``.

* The hand-off SDC (``make views``) carries the limit on each clock, so the top reads it.
* ``make measure`` reads the limit from the SDC and checks every tree pin against it at ss, tt and ff in both modes.
* The tree builder aims its own nets at 0.200 ns during the build (``flow/cts.tcl``), and after routing the ECO stage gives a larger driver to each tree net over 0.230 ns (``flow/eco.tcl``); in run 28, with neither, 35 tree pins read up to 0.314 ns at ss.
* Run 33 reads 0.220 ns at the worst tree pin at ss, and run 34 (the ECO revision) 0.220 ns; both pass at tt and ff.

Clock gate copies
~~~~~~~~~~~~~~~~~

A clock gate whose registers are many and spread wide gets copies, each over a compact group of its registers (``flow/gate_clones.tcl``, sourced by ``flow/cts.tcl`` before the trunk is built).

* A gate with more than 256 registers behind it is split: its registers are halved by place, across the longer side of their bounding box, until each group holds at most 256.
  Each group gets a copy of the gate (sdlclkp, the gate's own cell) at the group's middle; the gate itself takes the first group.
  Each copy takes the gate's CLK, GATE and SCE nets, so that every copy opens on the same enable and the same test enable as the gate.
  A copy keeps the gate's name with the suffix ``_cN``.
* Counts on run 27's placement: each lane gate's 1,830 registers go to 8 groups of 228 or 229; the stage-0 delay-line gate's 2,048 to 8 groups of 256; stage 1's 1,024 to 4; stage 2's 512 to 2; stages 3 to 5 (256, 128, 64) keep one gate.
  53 copies in all.
* The lane gates lose their own trunk branch; every gate and copy joins its nearest tap, as the registers do, and the tree builder balances the gated registers against the ungated ones.
* Why copies and not a region per lane: the lanes' registers overlap in place, since each lane reads all eight banks, four in each macro row, through the crossbar.
  A region per lane would hold each lane's 1,830 registers in a sixth of the band east of the channel, and the crossbar's reads from the far banks would cross the band in every lane; the gaps between the SRAMs already hold run 24's 2,648 tracks of overflow.
  Copies leave the placement of every register as it is.
* Equivalence: each copy is the same cell on the same enable, so a register behind a copy sees the same enabled clock as behind the gate.
  Sign-off's equiv and rtl checks prove clock gates as enables; ``make equiv-final`` proves the final netlist against the RTL.
* Scan and test: each copy's SCE is the gate's, so in shift mode every copy passes the clock as the gate does; the chains do not change.
  The four-state check and scan flush run on the final netlist, copies included.
* Timing: each GATE net gains up to 7 loads spread over up to 1.6 x 0.9 mm; repair after the tree buffers it, and sign-off times the enable at each copy's clock pin.
* The ECO steps put new flops on existing leaves of the new tree (ECO steps, below); they add no gate and no copy.
* No RTL change: the copies are made in the layout.

Trunk from the south edge
~~~~~~~~~~~~~~~~~~~~~~~~~

Run 16 built the ``clk_core`` tree with the tree builder alone from a west-edge pin, 4.5 ns of insertion at ss.
It has a pre-built trunk (``flow/clock_trunk.tcl``, first derivation in ``runs/clock_structure.rst``).
Run 17 tried the trunk on run 16's floorplan and missed setup on one path round FRM by 0.425 ns, after the ECO stage's slew buffers.
Run 20 took it on the floorplan of ``runs/grt_attempts.rst`` (FFT256B and B3 swapped), with setup repaired again after the slew buffers (``flow/eco.tcl``), and passed sign-off with shorter insertion, lower skew and more setup slack than run 16.
Release 1.3 keeps the floorplan, the H and the taps, and changes the foot, the pieces and the clock gates (``runs/runs.rst``, Release 1.3).

* Sinks. ``clk_core`` has 22,685 sinks across the whole core width, and two thirds of them (15,012) sit behind 12 clock gates.
  Each lane gate has 1,830 registers spread over 1.6 x 0.9 mm of the band east of the channel.
  Behind one gate they saw the clock about 1.8 ns after the gate's clock pin at ss, 0.33 to 0.41 ns of it in the gate (run 24).
* Pin. The middle of the band lies 0.9 mm from the middle of the south edge and 1.8 mm from the west-edge pin.
  ``clk_core`` stands on met2 one free track east of ``ft_out[128]`` on the south edge (x 1,670.95 um).
* Cells. At ss a clkinv_16 drives 0.10 pF in 0.14 to 0.15 ns with a 0.11 to 0.12 ns edge, and 0.17 pF in about 0.20 ns with a 0.18 ns edge (Liberty ss_100C_1v60).
  Met3 takes 0.215 fF/um, and a clkinv_16 input 0.038 pF.
  Pieces of at most 450 um make 0.14 pF into one inverter and 0.17 pF into two, under the 0.250 ns clock-path limit.
  Run 24's trunk used pieces of at most 240 um and an even count of inverters on every branch: 12 stages from the foot to a tap, against 6 now.
  A branch holds as few inverters as its length allows; where the stages from the foot to a tap are odd, the feed takes one more, so every tap keeps the clock's polarity.
* Shape. The clock port's clkbuf_4 and clkbuf_16 at the row nearest the pin (Clock ports, above), 2 clkinv_16 up the channel to a root at the middle of the band (896 um), then an H of equal branches: 1 clkinv_16 for the 295 um up and down to the strips above and below the band macros, 2 for the 834 um east and west, and 1 for the 417 um to each of eight taps in the middle of each quarter of the core width.
  Each tap has two nets from one branch point, each driven by its own clkinv_16: one for the registers and SRAM clock drivers, one for the clock gates and their copies.
  30 cells in all, on met3 and met4, held with ``dont_touch``.
* Gates at the taps. A gated register sees the clock after the gate and the gate's own tree.
  With the gates and copies on a net of their own at each tap, the tree builder reaches them in a few levels, and that time runs beside the deeper tree of the ungated registers instead of after it.
  Run 24's lane gates stood together at the mean place of all lane registers on a branch of their own; the copies stand amid their registers, so that branch is gone.
* Tree builder. With ``-clk_nets`` on the tap and gated nets, it built a tree on each and balanced none against another: the lane registers arrived 2.2 ns after the ungated ones.
  Without the list, and with the trunk's cells and nets held, it keeps the trunk and balances the gated registers against the ungated ones.

Run 16, the trial (run 17), run 20, run 24 (run 20's tree on OpenRCX's extraction) and run 33 (release 1.3), at ss on the final layout (``make measure``) and by sign-off:

=============================================  ==========  ==========  ==========  ==========  ==========
figure                                         run 16      run 17      run 20      run 24      run 33
=============================================  ==========  ==========  ==========  ==========  ==========
mean register latency (ns)                     4.622       4.022       4.023       4.052       3.913
latency spread at the sinks (ns)               0.377       0.312       0.351       0.371       0.234
register skew with derates and CRPR (ns)       0.558       0.507       0.493       0.507       0.411
worst register or SRAM clock-pin slew (ns)     0.136       0.137       0.136       0.160       0.173
worst other tree pin slew (ns)                                                     0.892       0.220
sign-off clock latency (ns)                    4.503       3.856       3.858       3.858       3.727
sign-off clock skew (ns)                       0.418       0.330       0.324       0.324       0.222
sign-off port skew (ns)                                                            0.152       0.077
sign-off clock power on the workload (mW)                                          52.7        56.4
sign-off setup, func, ss (ns)                  +0.056      -0.425      +0.581      +0.581      +0.584
=============================================  ==========  ==========  ==========  ==========  ==========

The ``make measure`` rows of runs 16 to 20 read the layout tool's extraction, those of runs 24 and 33 OpenRCX's.

The insertion delay does not reach 3.0 ns with this tree builder (``signoff/pending``, ``clock_insertion``).
In run 33 the taps see the clock 1.45 to 1.55 ns after the pin at ss on placement estimates, against 2.33 ns in run 24, and the tree builder takes 1.7 to 2.0 ns behind them: it balances every register to its slowest branch, and its trees below a tap run 6 to 13 levels deep.
A gated register sees the clock after its gate (0.35 to 0.45 ns) and the copy's own tree of 3 to 6 levels.
The SDC's buf_2 at the clock port, which the locked port limits name, takes 0.36 ns more at the foot than a 0.150 ns edge at the pin (``runs/runs.rst``, Release 1.3, trials o and w).
Run 20's trial failed on a path round FRM whose ends take taps on either side of the band macros, which split at the root; the derates fall on 3 ns of clock on each side.
The transform's logic wraps round FRM and FFT512, and with an H whose first split separates the two strips, every path round those macros has its ends on branches that split at the root.
Copies of one lane gate join the taps nearest their groups, so a path inside a lane can have its ends on trees that part after a tap: run 28's worst setup path ran inside lane 5 at +0.382 ns with 0.1 ns of repair margin.
The repair on global routes keeps 0.4 ns of setup margin (``flow/route.tcl``).

clk_ft and clk_cfg
~~~~~~~~~~~~~~~~~~

``clk_ft`` (260 registers, 258 of them in the channel fence beside its north-edge pin) and ``clk_cfg`` (39 registers of the register port and its reset synchronizer, near the west-edge port) keep trees of their own from their pins.
Both are asynchronous to ``clk_core`` and to each other, so no skew between trees is timed, and their port budgets count from their own registers' mean arrival.
A trunk would only add latency to their port paths, and their trees take 2.6 and 2.8 ns at ss on run 16's final layout.

Layout stages after routing
---------------------------

OpenROAD's antenna checker and timer judge each routed DEF (``scripts/antenna_check.tcl``, ``scripts/slew_check.tcl``), as sign-off's checks do, since the layout tool's own check and timer pass some nets that these fail (``tools/README.rst``, section Sessions in OpenROAD).
An ECO stage on the routed database (``flow/eco.tcl``) acts on their lists in two rounds:

* a diode at the row point nearest each gate pin over its antenna ratio;
* slew, setup (0.05 ns margin) and hold (0.05 ns margin) repair on the extracted wires;
* a buf_8 after each driver of a net over the slew limit;
* legalization of the new and changed cells alone, and detailed routing of their nets.

The antenna check of the second round's result fails the build on any violation.

Every extraction that the flow's timing and repairs read after detailed routing is OpenROAD's OpenRCX on the written DEF, with the kit's per-cut via resistance, one session a corner (``flow/extract.tcl``, ``flow/extraction.tcl``): the same extraction as sign-off's.
Each stage reads the parasitics, then the constraints, then the parasitics again, so that the port budgets choose their reference pins on the extracted clock tree, as sign-off's timing does.
``flow/final_timing.tcl`` times the final layout in OpenSTA in OpenROAD, each mode and corner in a session of its own (``$(BUILD)/reports/6_final_timing.rpt``).
The layout tool's own extraction reads 8.2% more capacitance at ss from the same rules file on run 23, and the flow's timing on it lay 0.28 to 0.30 ns under sign-off's on runs 20 and 23.
The layout tool's timer reads two state-dependent arcs up to 0.12 ns slower than OpenSTA on run 24 (``tools/README.rst``, sections Extraction, Timer and Sessions in OpenROAD).
The clock tree repair after routing (``flow/route.tcl``) still evens out the routed tree against the layout tool's own extraction, since it runs inside that tool.

ECO steps
---------

The ECO revision changes the base's routed database (``build/base/route/5_eco2.odb``) in one step per patch, in ``build/eco`` (``make eco-finish``, ``flow/eco_layout.mk``).
Step 1 takes the netlist synthesized from the first patch (``build/eco/eco1``), and step 2 the netlist of both patches (``build/eco/synth``).

* ``scripts/eco_diff.py`` compares the netlist of the step's input database with the new netlist.
  Each net gets a signature from a bit-parallel simulation of 32,768 random vectors, with registers, input ports and macro outputs as leaves, named by register.
  A register, macro input or output port whose next-state function differs is changed; a new net whose signature an old net carries joins that old net, and the other nets of the changed cones come from new cells.
  In step 1 any net may join, and a new gate's net whose signature is the complement of an old net's takes one new inv_1 on that old net instead of its own cone.
  In step 2 only register, port and macro outputs join (``--join leaves``), and every gate of the changed cones is new.
  Random vectors cannot tell apart two gates that differ on one rare input pattern: with gate joins, step 2 gave ``u_dispatch.dsp_overrun`` a next state that sign-off's equivalence check found different from the synthesized netlist, though all 32,768 vectors agreed.
  Sign-off's equiv check and ``make equiv-final`` prove every result; the joins are a way to a small patch, not a proof.
  Signatures that are constant over every vector never join, so a rare decode is built anew rather than tied.
  The same script also compares the two synthesized netlists, for the record (``build/eco/reports/6_eco*_netlist_diff.rpt``).
* ``flow/eco_functional.tcl`` creates the new cells and registers, rewires the changed registers and removes the old cells left without loads.
  A new flop's clock, reset and scan-enable pins join the nearest copy of their net behind its buffers that already feeds the same pin of other flops.
  So they join existing leaves of the clock, reset and scan-enable trees, never a trunk net that feeds clock gates, and no tree cell is added.
  A clock pin chooses among the leaves with a sink within 60 um of the nearest clock sink. The score of a leaf is the worst slew at its sinks on the routed parasitics at ss, plus 20 ps for each new flop already on it, plus 0.5 ps for each um from the flop to its nearest sink; the lowest score wins (run 23 in ``runs/runs.rst``: a leaf 73 um away reached 156 ps at ss).
  A clock leaf can span 700 um: where the chosen leaf has its driver more than 250 um from the new flop, the flop joins the leaf whose driver is nearest, each new flop already on a leaf counting as 100 um more (four margin copies on the far end of one leaf took its sinks to 206 ps of slew at tt).
  A new flop becomes its scan twin and enters the scan chain just before the nearest chain flop on its own clock net; the chain order file follows.
  A new flop that legalization moves more than 20 um from its first place chooses its clock, reset and scan-enable leaves and its chain place again at its legal place (run 22: ``u_regs.hyst_margin[0]`` moved 114.6 um from the leaf chosen for it).
* Each new cell belongs to the module instance of its netlist name (``u_regs``, ``u_tracker.g_memory[0].u_update``).
  It starts at the middle of that instance's old cells and moves to the mean place of the cells that it connects: the tap point of each old net or port nearest the instance, the changed registers, and the new cells of the same instance.
  A net between two instances (HYST from ``u_regs`` to the margin copies of both update pipelines) pulls neither end, so the HYST flops and read-mux cells stay beside ``u_regs`` and the margin copies beside their update logic.
  The step's report lists each new cell's module instance and start place.
* A data pin on an old net joins the copy with the nearest tap (load or driver).
  Where that tap is more than 300 um away, one new buf_8 at the tap feeds every far pin of that copy, so the old net keeps its length and the old paths through it keep their delay.
* A new net from one module instance to another gets one new buf_8 at the middle of its far loads, and its new driver takes the _4 cell of its kind (HYST: sdfrtp_4 and one buf_8 per bit between the two update pipelines).
* Repair runs on the changed nets alone; every other net is held.
  It is slew and load repair, and setup and hold repair by sizing only.
  Setup is repaired to 50 ps of slack at ss (``setup_margin``); sizing adds no cell, so it fits where the 300-cell limit leaves no room for buffers.
  A net over the slew limit joins the changed nets in the next round, whichever step made it, since a load that the repair sizes up can push a held net that feeds it over the limit (run 25, step 2: five pins at 1.002 ns on two held nets); its driver stays held, and the repair buffers the net.
  In the first round, on estimated wires, the clock, reset and scan-enable leaves that new flops join are held as well; the later rounds repair them if their extracted wires miss.
  The new and resized cells are legalized with every unchanged cell locked.
  Old cells are held, except the driver of each changed net, which repair may size: in run 33's ECO revision new loads on an old fa_1 of the tracker update stage took 1.4 ns, and with every old cell held steps 1 and 2 left that stage 0.103 and 0.104 ns short at ss.
  Legalization may move a resized old cell, which then counts as moved.
  After routing the changed nets, extraction shows what the estimates missed, and up to three further rounds repair and route what is left.
* OpenROAD's antenna and slew checks judge each step's DEF and fail on any violation.
  ``scripts/eco_count.py`` counts the cells that the step adds, removes, resizes and moves, and fails over 300 added or moved.
* The base's finish stage fills the last step's database and writes its GDS, netlist and parasitics.

The revision's functional constraints (``constraints/eco_func.sdc``) are the base's, with the tracker update stage timed to the full ``clk_core`` period, since the hysteresis compare takes the 1.5 ns that the base keeps there.

RTL freeze
----------

The RTL is frozen at commit 71462a9.
The whole sign-off run on the commit before it compared the routed netlist with the RTL and found two unpacked arrays of bank enables read differently from the netlist, and that commit holds them in packed vectors.
From the freeze on, every change to ``rtl/`` names its reason in the commit message: a report, a review finding or a failing test.
A functional ECO is a patch in ``eco/`` that make applies to a copy of the frozen RTL.
Release 1.3's clock gate copies are made in the layout (Clock gate copies), so ``rtl/`` is unchanged by it and the patches in ``eco/`` apply as before.

Engineering changes
-------------------

Two functional changes follow the freeze, and a third follows release 1.3.
Each of the first two is a patch in ``eco/`` that make applies to a copy of the frozen RTL and testbench (``make eco-src``), and the ECO revision is built from that copy in ``build/eco``.
The third (ECO 3) is a pair of patches in ``eco/eco3/`` applied after them (``make eco3-src``), and the third revision is built in ``build/eco3`` (Work-conserving dispatch).
Macros, pins, clock trees and grid stay as they are, and each change adds or moves at most 300 cells.
The new registers are ``clk_core`` flops reset by ``rst_core_n``, like their neighbours.

======  ==================  ==========  ========================================================
patch   change              register    units changed
======  ==================  ==========  ========================================================
1       hysteresis margin   HYST 0x10   ``chan_regs``, ``chan_tracker``, ``chan_tracker_update``
2       overrun flag        OVRN 0x11   ``chan_regs`` (also ID revision 0x02), ``gibsons_chan``, ``chan_dispatch``
3       testbench runs                  ``tb/gibsons_chan_tb.sv``, ``design.json``
eco3/1  fill of free lanes  ID 0x00     ``chan_dispatch``, ``chan_lane``, ``gibsons_chan``, ``chan_regs`` (ID revision 0x03)
eco3/2  testbench runs                  ``tb/gibsons_chan_tb.sv``, ``design.json``
======  ==================  ==========  ========================================================

Patch 2 leaves the RTL of ``chan_dispatch`` as it is, but its netlist changes.
Nothing in the base reads ``dsp_overrun``, so synthesis removed its logic from the frozen netlist, and the ECO revision builds it again.
The ID register reads revision 0x02 (ID[15:8]) in the ECO revision and 0x01 in the base, so a driver can tell them apart.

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

The window moves up when s >= T and down when s < -T.
The addend is the slew for the sweep and 16 x sext(arg[7:0]) for an update report, as in the base.
Open and close are unchanged.

Ranges:

* A stored offset lies in the band -T to T - 1 of the margin that last updated it, so within -3,968 to 3,967 (m = 15). A report adds -2,048 to 2,032 and the sweep -128 to 127. So s lies in -6,016 to 5,999, inside the 14-bit range of -8,192 to 8,191.
* After a step up the offset is s - 4096, in T - 4096 to 1,903. After a step down it is s + 4096, in -1,920 to 4095 - T. Both lie in -2,048 to 2,047, which is inside the band of every margin, so one update never needs a second step.
* Without a step the offset lies in -T to T - 1. No stored offset leaves the 13-bit field, so nothing wraps.
* An entry whose offset lies outside the band of a newly written, smaller margin steps at its next update (sweep or report), by the rule above, and its offset is then inside the new band.
* HYST takes cfg_wdata[3:0] only, so a write of 16 gives m = 0. There is no saturation of the field.

With m = 0 held from reset, the ECO revision gives exactly the base's results (Update).
The base clips its sum with sat13, to -4,096 and 4,095, but no base sum ever reaches the clip.
A base offset lies in -2,048 to 2,047, so a report's sum lies in -4,096 to 4,079 and a sweep's in -2,176 to 2,174.
From reset with m = 0 the ECO revision holds the same offsets and forms the same sums, so every entry and every job is the same.
Only an offset left beyond 2,047 or below -2,048 by an earlier, larger margin gives a sum outside the base's range.
A clip there would discard up to 1,904 offset LSBs, or 0.46 bin, of a report (m = 15, offset 3,967, arg +127: s = 5,999 steps to offset 1,903, where a clip to 4,095 gives -1).

A compare with T needs no adder.
T is {0, 1, m, 0000000} in 14 bits.
s >= T holds when s[13] is 0 and either s[12] is 1 (s >= 4,096) or s[11] is 1 and s[10:7] >= m.
s < -T holds when s[13] is 1 and the same test passes on ~s = -s - 1, that is ~s[12] is 1, or ~s[11] is 1 and ~s[10:7] >= m.
After a step the offset is s[11:0] sign-extended, and without a step it is s[12:0].
Each update pipeline holds its own copy of m (4 flops, loaded at every edge from HYST), so the compare at E3 reads a register next to the update logic and not the register file.

Timing of a margin write:

* HYST takes the written value at edge w, the ``clk_core`` edge at which ``chan_regs`` performs the write.
* The copies in both update pipelines take it at edge w+1.
* An E3 that loads its result into the port-0 face register at edge w+2 or later applies the new margin. An E3 at edge w+1 or earlier applies the old margin.
* A report accepted at edge a has its E3 at edge a+3, or a+4 when it waits one clock for the sweep's slot. So it applies the new margin when w <= a+1, the old margin when w >= a+3, and at w = a+2 the new margin only if it waited.
* The sweep steps of one window can therefore use two margins, the old one before the write and the new one after it. Every step uses exactly one of them.

Overrun flag
~~~~~~~~~~~~

Dispatch keeps an internal overrun condition, ``dsp_overrun`` (Dispatch).
It is high for one clock after either event below.

* A window closes with a job of its own still waiting in the queue or in a next-job register. The window closes in clock c, which emits the 1,018th position of the next spectrum, and ``dsp_overrun`` is high in clock c+2.
* A job from E3 finds the queue full in clock e, and ``dsp_overrun`` is high in clock e+1.

The ECO revision holds the condition in a sticky flag, OVRN[0], in ``chan_regs``.

* At each ``clk_core`` edge the flag becomes 1 when ``dsp_overrun`` is high in the clock that ends there. So the flag is 1 from edge c+3 after a window close and from edge e+2 after a refused job.
* A write with cfg_wdata[0] = 1 to OVRN clears the flag at the edge of the write. A write with cfg_wdata[0] = 0 changes nothing.
* A clear and a set at the same edge leave the flag at 1, so no overrun is lost.
* A read returns the flag as held before the edge of the read, and does not clear it.
* Jobs that the sweep yields while CTRL[0] is 0 are not queued, so they never set the flag.
* A result held by ``out_ready`` low does not set the flag by itself. It sets the flag when the lanes, being full, leave a job of the window unstarted when the window closes, or when jobs fill the queue while the lanes cannot start them and a new job finds it full.

Resets
~~~~~~

* ``rst_core_n`` alone clears HYST, both margin copies and the flag. Jobs lost by the reset itself do not set the flag, because the reset clears the queue and the next-job registers without a window close.
* ``rst_cfg_n`` alone leaves HYST, the margin copies and the flag as they are, like every other core register. A write to HYST or OVRN that the core has already performed is not performed again.
* A write still held by the host when ``rst_core_n`` ends is performed again on the reset values (doc/interface.rst, Register port). For OVRN this is a second clear. For HYST it sets the margin again.

Cost
~~~~

The figures come from three syntheses with the script of ``make synth``: the base and two patched copies of the frozen RTL (commit 90250f7), one with patch 1 and one with patches 1 and 2.
The counts below are per unit, from ``cell_counts.rpt`` of each run, and the flops are counted in each netlist.

=====  ==============  ========================  ===========
patch  unit            cells                     flops added
=====  ==============  ========================  ===========
1      ``u_tracker``   1,744 to 1,803 (+59)      8
1      ``u_regs``      707 to 711 (+4)           4
2      ``u_regs``      711 to 713 (+2)           1
2      ``u_dispatch``  5,254 to 5,206 (-48)      1
=====  ==============  ========================  ===========

The cell counts resolve a small change only loosely.
Synthesis gives ``u_dispatch`` 5,074 to 5,254 cells in three runs in which its RTL is the same, and the two copies of ``chan_tracker_update`` differ by 36 cells within one run.
So patch 2's logic in ``u_dispatch`` is not measured by these runs, and a full synthesis also moves unchanged units by up to 939 cells (``u_fft`` in five runs).
The cells that each change adds and moves are therefore counted on the routed database, where the change is made as an ECO.

Work-conserving dispatch
~~~~~~~~~~~~~~~~~~~~~~~~

The third revision is the ECO revision with ECO 3: ``eco/eco3/1_dispatch.patch`` (``chan_dispatch``, ``chan_lane``, ``gibsons_chan``, ``chan_regs``) and the bench patch ``eco/eco3/2_bench.patch``, applied after the patches of ``eco/`` (``make eco3-src``).
It is built in ``build/eco3`` on the ECO revision's routed database (``make eco3-finish``).
The requirements ask for the two delivered revisions; the third is a further revision of the same block, signed off as they are, with its own sign-off configuration (``signoff/gibsons_chan_eco3.toml``).
ECO 3 adds no register, so resets, the scan chains and the clock tree's sinks stay as in the ECO revision.

Cause.

* A lane is full when 5 of its jobs are started and not taken by ``chan_out`` (``owed`` = 5 in ``chan_lane``; ``owed`` counts jobs in flight and results waiting). A full lane starts no job until ``chan_out`` takes one of its results.
* In the base and the ECO revision the queue head moves to the lowest lane whose next-job register is empty, and at the flush each preloaded job moves to its lane's next-job register. Neither looks at whether the lane is full.
* A job in a full lane's register waits until ``chan_out`` takes one of that lane's results. ``chan_out`` takes results round-robin, so after a spell of ``out_ready`` low some lanes drain and stand idle while others stay full and hold jobs.
* Such a job is dropped when its window's last start clock passes, while an idle lane could have started it. This happens when a spell of ``out_ready`` low ends shortly before the last start clock.

Rule.

* A lane is free when its next-job register is empty and it is not full (``lane_full``, a new output of ``chan_lane``).
* A job in the next-job register of a full lane is stuck. The flush makes a job stuck when it moves a preloaded job to a full lane; a load makes one when no lane is free (below).
* In each clock but the flush clock, at most one job fills a next-job register:

  - a load: when the queue head is valid and some register is empty, the head goes to the lowest free lane, or, with no lane free, to the lowest empty register, as in the ECO revision;
  - a move: while the queue holds no job of the open window (``current_count`` = 0), when a job is stuck and a lane is free, the lowest stuck job goes to the lowest free lane, and its old register empties at the same edge. A load needs a job in the queue, so a load and a move never fall in one clock.

* The queue pops exactly as in the ECO revision. A load into a full lane's empty register keeps the queue's room as in the ECO revision; that job moves on when a lane becomes free.
* A moved job keeps its id and base. It belongs to the open window, so its parity is ``current_parity`` and its block ``window_block[current_parity]``.
* A report at E3 for a job that moves in that clock acts on the job in its new register: an update or open gives it the new base, and a close leaves the new register empty. So a report accepted at edge a still affects every job of its id that a lane starts at edge a+5 or later.
* The preload registers, the flush, the queue, the start rule and ``dsp_overrun`` are unchanged.

Outcome.

* With ``out_ready`` high from reset no lane reaches 5 jobs started and not taken: a lane starts at most one job each 8 clocks, and ``chan_out`` takes each result within N_LANES + 1 clocks of ``res_valid`` while the FIFO has room (Output). So every empty register is a free lane, no job is stuck, and dispatch acts as in the ECO revision: 768 windows per 1,024-clock block with 6 lanes, and the 5-clock report bound. After a spell of ``out_ready`` low, lanes stay full for up to about 20 clocks after ``out_ready`` rises.
* Outside the flush clock, a free lane and a valid queue head, or a free lane and a stuck job with the queue empty, always give a fill in that clock (an assertion in ``chan_dispatch``). A stuck job waits while free lanes take the queue's jobs, which is the same work; a free lane stands idle beside a waiting job only in a clock in which the queue head is a cancelled job, which pops in that clock.
* The rule does not move a job from the register of a lane that is not full but still reading (up to 7 clocks): such a job starts when that lane's reads end, even if another lane is idle meanwhile. The ECO revision behaves the same in this case.
* A job of window m is dropped at its window's end when it has not started by the last start clock (the clock that emits the 1,017th position of spectrum m+1). With ECO 3 this happens only when, in the clocks before, every lane was full or held a job of its own, or when the job was loaded in one of the last clocks into a lane that could not start it in time. Jobs refused by a full queue are dropped as before.
* OVRN is set by a window that closes with its own jobs waiting, in the queue or in a next-job register, and by a job that finds the queue full, as in the ECO revision.
* ID[15:8] reads 0x03.

Cost.
ECO 3 adds no register. On the ECO revision's routed database the fill logic is spliced in front of the old nets of the queue head and of each lane's load (step 6_eco3, below), so that the 52-slot read multiplexer and the next-job registers' input logic stay as they are.

Verification
~~~~~~~~~~~~

The model (``model/chan_model.py``) holds the base's step rule (``step_rule_base``, with sat13), the ECO revision's rule (``step_rule``, 14-bit sum, margin) and the flag.
Its tests run the ECO rule against the base rule for every base offset and every addend at m = 0, and show that the first, clipped form of the ECO rule fails the check that center x 4096 + offset follows the sum.
The ECO revision's testbench is the base testbench with ``eco/3_bench.patch``.
It runs every base run, three of them with a margin, and four ECO tests after a base test.

==============================  ================================================================================
run                             ECO checks
==============================  ================================================================================
workload, latency               base behaviour at margin 0; ``FIGURE report_latency`` at most 5
reports, slew, sets             the base runs with margins 7, 3 and 11, every beat and entry against the bench's reference
tone1, then hyst                every margin at s = T-16, T, -T, -T-16, T-16+2032 and -T-2048, exact entries; offset -T with arg +127 and -128 at margins 1 and 15, exact entries; 240 random updates at random margins, center x 4096 + offset against the sum and the offset inside the band; dithering at margins 0 and 2 (12 and 0 moves in 12 updates)
trkread, then hystsweep         every margin, sweep steps to t = T-1, T, -T and -T-1, exact bases in the two windows after the slew is set, beats and entries against the reference
input, then inflight            a margin write at edges a-3 to a+5 of an update accepted at edge a
gaps, then overrun              40 bursts with ``out_ready`` high and low through a window, 800 bursts with dispatch enabled and disabled, clears at and around the set edge, each reset alone
cfgreset                        HYST and OVRN reads and writes, a write of 16; all-ones writes to CTRL, TRK_ID, COEF0 to COEF7, HYST and OVRN read back against the field masks; ``rst_cfg_n`` in each of 10 ``clk_cfg`` cycles of a HYST write; ID reads revision 0x02
==============================  ================================================================================

The hysteresis test reaches an offset of T - 1 only through the sweep (run ``hystsweep``), because a report moves the offset in steps of 16.
So the sums from T - 1 with arg +127 and -128 are checked in the model and not in the testbench.

The third revision's testbench is the ECO revision's with ``eco/eco3/2_bench.patch``.
It keeps every run of the ECO revision's bench, expects ID revision 0x03, and adds the test ``dispatch`` after the base test ``backpressure`` (the design takes 12 runs at most).

==============================  ================================================================================
run                             third-revision checks
==============================  ================================================================================
backpressure, then dispatch     7 ``out_ready`` patterns from ``tests/cases/dispatch/patterns.txt`` (low before the last start clock, across it, in bursts, held over windows), each from its own core reset with a full feed; the jobs dropped in each window, counted at the ports as open bursts less beats of that block, equal the model's count exactly
cfgreset                        ID reads revision 0x03
==============================  ================================================================================

``make dispatch-after`` runs the test ``dispatch`` with ``DISPATCH_PROBE``, which reads ``chan_dispatch`` and each lane's ``owed``: it fails on a dropped job that waited through two clocks in a row with a free lane and no fill, on any such clock, and on a fill into a full lane while a lane was free, and checks its own drop count against the ports'.
Sign-off's bench reaches no signal inside the design, so the probe runs only in ``make test``.
``make dispatch-before`` runs the same bench on the ECO revision's RTL, where the probe must fail and every pattern must drop more jobs than the model gives for the third revision.
