Size and sizing (draft)
=======================

This draft replaces the derivation of the sweep lead L and the queue depth Q in Specification, Size and sizing.
The lane count and its figures stay as they are there.
The requirements ask 6 lanes to serve 768 bursts per 1,024-clock block, and they exclude no set of ids.
So L and Q are derived here over every placement of up to 768 open ids in the sweep order.

The figures come from ``python3 model/size_queue.py --worst`` (197 s on 3 processes), which runs ``chan_model.Dispatch`` with the preload registers, the flush and ``out_ready`` high.
That model gives the same start clock, lane and id as ``chan_dispatch`` for every job at a full feed (Verification, Dispatch test).
The bench figures come from ``make dense-miss`` and ``make dense-mend`` (``tests/top/dense``), and the cell counts from ``make dispatch-size``.

The sweep as built
------------------

Clocks count from the window's first clock, clock 0, at a full feed.

* Step s of the window's sweep is emitted in clock s - L, and its job reaches dispatch in clock s - (L - D), with D = 7.
* A job in the queue moves to a next-job register one clock after it arrives at the earliest, and its lane can start it one clock after that.
* One job moves per clock, to the lowest empty next-job register, whether its lane is reading or idle.
* A lane starts at most once in 8 clocks, from clock 0 to clock 1016 (Read window). So 6 lanes start 768 jobs only if every lane starts in clock 0 and every 8 clocks after it.
* The 6 preload registers take the window's first jobs while the window before is open, and move them to the next-job registers at its flush, in clock -6.
* A job that finds Q jobs in the queue is refused.

A gap in the feed holds the sweep and lengthens the window, so we take the full feed as the worst case.
The gap-feed cases of ``model/size_queue.py`` (contiguous, random and strided sets of 768, two seeds) also pass at L = 272 and Q = 385, for N_LANES = 6 and D = 7.

Each id's step falls by 42 from one window to the next.
The step of id {h, b} in window R is 2 (21 (h - R) mod 512) + b, since 317 x 21 = 6,657 = 13 x 512 + 1.
So a fixed set of ids keeps its placement from window to window, shifted 42 steps earlier modulo 1,024.
A set on consecutive steps stays on consecutive steps in every window.

Lead: ids at the end of the order
---------------------------------

The lead is bound by n ids on steps 1024 - n to 1023, where every job arrives as late as any placement of n ids allows.
Job k arrives in clock 1024 - n + k - (L - D), one job a clock.
If every lane started in step, job k = 6j + r would start in clock 8j, or 2 clocks after it arrives where that is later, and the last job must start by clock 1016:

   L - D >= 2 floor((n - 1) / 6) + 9

This is 263 at n = 768, so L >= 270 at D = 7.

The load rule needs more where fewer than 768 ids leave the lanes room to start one at a time.
When the first jobs arrive about clock 0, each lane starts as its job comes.
The next job then loads into the lowest empty next-job register, which belongs to a lane that started a clock before and reads for 7 more clocks, while a higher lane stands idle.
That lane runs up to 7 clocks late for the rest of the window.

===  ===========  ==================  ======================
ids  steps        L, lanes in step    L, model (least)
===  ===========  ==================  ======================
750  274 to 1023  264                 268
756  268 to 1023  266                 270
761  263 to 1023  268                 272
762  262 to 1023  268                 272
763  261 to 1023  270                 271
768  256 to 1023  270                 270
===  ===========  ==================  ======================

The model's least L is the smallest from which every larger L up to 275 serves the block.
Over the 171 blocks of 750 to 768 ids that end at steps 1015 to 1023, the largest is L = 272, for 761 ids from step 263 and 762 ids from step 262.
So the sweep as built needs

   L - D >= 265, L >= 272 at D = 7.

At L = 272 the run also serves 4,000 random placements near this worst case (a block at the end of the order, with holes and up to 12 single ids before it, seed 21).
This bound comes from a search and not from a proof, and a placement outside the searched kinds could need more.

Queue: ids at the start of the order
------------------------------------

The queue is bound by 768 ids on steps 0 to 767, since every job then arrives as early as any placement allows and the lanes start at their full rate from clock 0.
The last job arrives in clock T = 767 - (L - D).
The lanes have started 6 ceil(T / 8) jobs before clock T, and min((T - 1) mod 8, 6) next-job registers have been loaded again since the last starts.
The other jobs wait in the queue, and the last job must find fewer than Q:

   Q >= 768 - 6 ceil(T / 8) - min((T - 1) mod 8, 6), T = 767 - (L - D)

This is about 186 + 0.75 (L - D), and Q >= 385 at L = 272.
The six next-job registers keep it about 6 under 192 + 0.75 (L - D).

=====  ======  ====================  ==================
L      L - D   occupancy, model      Q from the formula
=====  ======  ====================  ==================
47     40      215                   216
263    256     377                   378
270    263     383                   384
272    265     384                   385
280    273     390                   391
=====  ======  ====================  ==================

The model's largest occupancy met by a job is one under the formula at each lead in the run.
At L = 272, 2,000 random placements near this worst case (a block at the start, with holes and up to 12 single ids after it) meet no larger occupancy.

Two windows
~~~~~~~~~~~

Jobs of two windows share the queue from clock 1024 - (L - D) of the open window to its flush.
The open window's jobs then waiting are at most those its lanes can still start, and the next window's are its arrivals less the 6 held in the preload registers.
So the sum stays near L - D - 15.
Over fixed sets of 700, 740 and 768 ids on consecutive steps, at every 16th first step, the largest is 250 at L = 272 (6 jobs of the open window and 244 of the next, in clock 1009), for 768 ids from step 0 of the later window.
That is under the 384 of one window's start placement, so a single window binds Q.

Sizing
------

==============  =====  ============  ==============================
parameter       RTL    serves all    worst placement
==============  =====  ============  ==============================
SWEEP_LEAD, L   47     272           762 ids on steps 262 to 1023
QUEUE_DEPTH, Q  52     385           768 ids on steps 0 to 767
==============  =====  ============  ==============================

At L = 47 and Q = 52 the RTL misses.
``tests/top/dense`` opens ids on consecutive steps of window 1 before the feed, sends no report after them and counts the beats of blocks 1 to 11.
The model gives the same starts in every block.

=====  ==========  ===========================================  ======================
ids    first step  beats, blocks 1 to 11 (RTL and model)        model: refused, late
=====  ==========  ===========================================  ======================
307    717         254, then 284 in each block                  253, 30
768    466         625, 626, 626, 616, 607, 598, 629, 630 x 4   1,412, 189
=====  ==========  ===========================================  ======================

At L = 272 and Q = 385 (``tests/cases/sizing/mend_lead_depth.patch`` on a copy) both runs give every block all its beats.
On 400 random sets of 768 ids (``numpy`` ``default_rng(12345)``, rotation starts ``integers(0, 512, 400)``, 12 windows), ``dispatch_counts`` starts fewer than 768 jobs in 13 of 4,400 windows at L = 47 and Q = 52 (763 to 767 starts, none refused), and in none at L = 272 and Q = 385.
The earlier sizing cases (contiguous, random and strided ids) never place 768 ids on consecutive steps of one window, since the stride 317 spreads such id sets over the order.

``dispatch_counts`` has no preload registers.
It moves a job of the next window into an empty next-job register once no job of the open window waits, where ``chan_dispatch`` holds it in a preload register.
On the 768-id dense run it starts 622, 610 and 601 jobs in blocks 3 to 5, where the RTL starts 626, 616 and 607.

Cost
----

``chan_dispatch`` alone, mapped at ss by ``tools/synth_module.sh`` for clk_core with 0 ns port delays (``tests/cases/sizing/chan_dispatch.sdc``):

===========  ======  =========  ==========  =======================
QUEUE_DEPTH  cells   registers  area (um2)  clk_core slack estimate
===========  ======  =========  ==========  =======================
52           6,536   1,478      64,511      0.01 ns
385          40,767  8,819      394,244     0.14 ns
===========  ======  =========  ==========  =======================

Each queue entry holds an id, a base, a parity and a valid bit, and compares its id with each report at E3, so the queue grows by about 103 cells an entry.
The longer lead costs no cells.
The base's netlist holds 91,659 cells (run 33), so Q = 385 would take the block to about 125,900 cells, 40% over the requirements' figure of about 90,000.
Each engineering change adds or moves at most 300 cells, so this sizing cannot be made as an ECO.
