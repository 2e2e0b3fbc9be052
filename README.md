# Gibsons-CHAN

Gibsons-CHAN is the Doppler-tracking overlap-save channelizer of a low-orbit IoT gateway SoC.
It takes one 52 MS/s complex feed on `clk_core` (104 MHz), forms a 1,024-point spectrum every 512 samples, and cuts an 8-bin window for each open burst through six window lanes.
A burst tracker of 1,024 entries moves each window as Doppler walks the burst across bins.
The block is one flat level on sky130hd with 14 SRAM macros and about 95,000 cells (95,214 in the base's synthesis of the present RTL).
ECO 1 (hysteresis margin) and ECO 2 (overrun flag) are the two functional ECOs that the block requirements ask for, and make the ECO revision from the base.
ECO 3 (work-conserving dispatch) follows as a third revision, built on the ECO revision's layout.

<img src="runs/layout.png" alt="Routed layout of the base, run 57" width="400">

## Present RTL and its layout

- The sweep visits only open entries, with back-pressure from the queue, so every set of up to 128 x N_LANES open ids is served in every block at each lane count from 2 to 7: 6 lanes serve 768 bursts per 1,024-clock block (Specification, Sweep; Size and sizing; `make dense`).
- Each tracker memory counts its entries left at or after the sweep's pointer, and `rpt_ready` is held low while a memory's sweep needs every slot, so reports and indirect reads at the highest rate do not make the sweep lose jobs (Interface, Reports).
- A close costs the lanes no load clock: the queue gives its first two valid entries of the open window, a second lane loads in a clock whose close cancels a next-job register's job, and the read pointer passes cancelled entries with the entries taken. Each lane starts in every clock 0, 8, ..., 1016 while its window has a job that is not cancelled (Specification, Dispatch; `make dense`, 14 runs of closes of waiting jobs).
- The sweep's 1,024 open-bit flops sit behind 64 clock gates.
- Synthesis builds each module alone with the ports of its RTL, so an ECO revision's synthesis keeps the base's cells and nets in every module that its patches leave alone (Tools).
- The base keeps 3.8 ns of setup slack on the tracker update's result registers for ECO 1's compare (`constraints/func.sdc`), and each complex multiplier's cells keep a free site on each side in placement (Specification, Floorplan).
- Every routing stage keeps vias clear of the contacts that a cell's drawn layout holds and its LEF view leaves out (`flow/drawn_cuts.tcl`, `scripts/drawn_cuts.py`; 22 cells of sky130_fd_sc_hd), and `make drawn-cuts-check` measures each routing stage's vias against them.

Run 57 lays out the base of this RTL with the scripts of commit cca8853, and its whole sign-off run gives SIGNOFF PASS with 29 checks (`runs/signoff/run57.txt`; Runs, Runs 56 to 58).
Run 59 takes the ECO revision's two steps on run 57 with the scripts of commit 6cbe6fc, whose ECO syntheses build each operator as the base's synthesis built it (`synthesize -like`), and its whole sign-off run gives SIGNOFF PASS with 30 checks (`runs/signoff/run59.txt`; Runs, Runs 59 and 60).
The third revision has no layout of the present RTL (run 60).

| target | base, run 57 | ECO revision, run 59 |
|---|---|---|
| setup at ss, 9.615 ns | +0.052 ns | +0.034 ns |
| hold at ff | +0.108 ns | +0.108 ns |
| shift mode at 25 MHz, setup at ss | +7.887 ns | +7.924 ns |
| size, about 90,000 cells | 95,214, 6 lanes | 95,145 in synthesis, 6 lanes |
| outline: 2:1, at most 5.87 mm2 as locked at RTL freeze | 3,426.08 x 1,713.04 um, 5.869 mm2 (frozen) | frozen |
| clock-path slew at ss, 0.250 ns | 0.248 ns (`clk_core`), `make measure` | 0.248 ns (`clk_core`), `make measure` |
| `clk_core` skew, aim 0.30 ns | 0.451 ns (sign-off), 0.473 ns over every register and SRAM pin (`make measure`) | 0.456 ns (sign-off), 0.478 ns (`make measure`) |
| `clk_core` insertion delay, aim 3.0 ns | 3.718 ns (sign-off) | 3.720 ns (sign-off) |
| clock power on the workload, aim under 52.7 mW | 53.4 mW (sign-off) | 53.5 mW (sign-off) |
| register and SRAM clock-pin slew, 0.150 ns | 0.170 ns (TRK0 clk0), 0.157 ns (FFT256B clk0) and five tracker flops at 0.158 to 0.159 ns, the others under it | the base's seven and 12 `u_regs` and `u_banks` flops at 0.159 ns, `u_regs.hyst_margin[2]` among them |
| global-route overflow after the tree | 1,830 tracks | frozen |
| throughput, 768 bursts per 1,024-clock block | every set of ids, with and without report traffic and with closes of waiting jobs (`make dense`, 56 runs at 2 to 7 lanes) | the same runs |
| ECO 1 and ECO 2, at most 300 cells added or moved each | | 233 for ECO 1 (231 added, 2 moved), 85 for ECO 2 (84 added, 1 moved) |
| ECO 3, at most 300 cells added or moved | | not laid out (run 60) |

## Status

The base (run 57) and the ECO revision (run 59) of the present RTL are signed off with SIGNOFF PASS. The third revision of the present RTL is not laid out.

- The third revision's step on run 59 stops in its roles file (`eco/eco3/splice_roles.py`): timing repair of the ECO revision rebuilt the load of the second job into lane 4 and the enable of lane 1 in both polarities, and the splice drives one polarity only (`third_revision_signoff`). A trial with complement outputs on the splice module, not kept, created 273 cells and read -3.570 ns of setup at ss after its first route, and was stopped (Runs, Runs 59 and 60).
- The design review of the dispatch rules (Design review, rows T1 to T11) leaves two defects of the third revision open: a move is held for two clocks after a close of the last queued job (T3), and a move in the clock of a close can take the stuck job that the close cancels (T4).
- `make measure` fails on run 57 at ss on seven clock pins at 0.157 to 0.170 ns against 0.150 ns, and on run 59 on 19 (`clock_pin_slew`). Its skew over every register and SRAM pin is 0.473 ns on run 57 and 0.478 ns on run 59, against the 0.30 ns aim (`clock_skew`). The sign-off figures of insertion delay and clock power stand in `signoff/pending` with their aims (`clock_insertion`, `clock_power`), and the overflow after the tree is 1,830 tracks, where run 46 read 443 (`global_route_overflow`).

Runs 52 and 55 hold SIGNOFF PASS for the base and the ECO revision of the RTL of commit f87acca, before the mend of the dispatch (`runs/signoff/run52.txt`, `run55.txt`); runs 40, 41 and 42 for the three revisions of commit 38272e9.
The ECO scripts and patches in the tree are all part of the build; `make eco3-finish` stops in the third revision's roles file.

| release | commit | layouts |
|---|---|---|
| 1.0 | 7870ddf | runs 20 and 23 |
| 1.1 | 35e8e9d | runs 24 and 26 |
| 1.2 | ba325e4 | runs 24 and 26 |
| 1.3 | 5202bc4 | runs 33 and 34 |
| 1.4 | f5042e6 | runs 33, 34 and 35 |
| 1.5 | f92f2ef | runs 33, 34 and 35 |

## Commands

| command | what it does |
|---|---|
| `make test` | the test command, which CI runs (`.ci/run`); Verification, Test command, lists its parts |
| `make finish` | the base through GDS, in `build/base` |
| `make dense` | the dense-set bench on the three revisions |
| `make eco-finish`, `make eco3-finish` | the ECO and third revisions, in `build/eco` and `build/eco3` |
| `make views` | hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC |
| `make -j3 signoff` | the three revisions from a clean checkout, with sign-off and the project's checks; `SIGNOFF_FLAGS=--release` for a release |

## Documents

- Specification ([`doc/plan.rst`](doc/plan.rst))
- Interface ([`doc/interface.rst`](doc/interface.rst))
- Integration notes ([`doc/integration.rst`](doc/integration.rst))
- Verification ([`doc/verification.rst`](doc/verification.rst))
- Design review ([`doc/design_review.rst`](doc/design_review.rst))
- Runs ([`runs/runs.rst`](runs/runs.rst))
- Design history ([`runs/history.rst`](runs/history.rst))
- Clock structure of clk_core ([`runs/clock_structure.rst`](runs/clock_structure.rst))
- Flow timing against sign-off ([`runs/flow_timing.rst`](runs/flow_timing.rst))
- Global-route overflow: three attempts ([`runs/grt_attempts.rst`](runs/grt_attempts.rst))
- Tools ([`tools/README.rst`](tools/README.rst))

## Tools

Tools ([`tools/README.rst`](tools/README.rst)) names the tool of each step, with its version.
The project also needs the machine's `signoff` command, the sky130A PDK with its SRAM macros in `$PDK_ROOT` (default `/opt/pdk`), and the sky130hd platform files under `$FLOW_HOME` (default `/opt/orfs/flow`).
