# Gibsons-CHAN

Gibsons-CHAN is the Doppler-tracking overlap-save channelizer of a low-orbit IoT gateway SoC.
It takes one 52 MS/s complex feed on `clk_core` (104 MHz), forms a 1,024-point spectrum every 512 samples, and cuts an 8-bin window for each open burst through six window lanes.
A burst tracker of 1,024 entries moves each window as Doppler walks the burst across bins.
The block is one flat level on sky130hd with 14 SRAM macros and about 94,000 cells (93,797 in the base's synthesis of the present RTL).
ECO 1 (hysteresis margin) and ECO 2 (overrun flag) are the two functional ECOs that the block requirements ask for, and make the ECO revision from the base.
ECO 3 (work-conserving dispatch) follows as a third revision, built on the ECO revision's layout.

<img src="runs/layout.png" alt="Routed layout of the base, run 52" width="400">

## Present RTL and its layout

- The sweep visits only open entries, with back-pressure from the queue, so every set of up to 128 x N_LANES open ids is served in every block at each lane count from 2 to 7: 6 lanes serve 768 bursts per 1,024-clock block (Specification, Sweep; Size and sizing; `make dense`).
- Each tracker memory counts its entries left at or after the sweep's pointer, and `rpt_ready` is held low while a memory's sweep needs every slot, so reports and indirect reads at the highest rate do not make the sweep lose jobs (Interface, Reports; `make dense`, 13 runs with report traffic).
- The sweep's 1,024 open-bit flops sit behind 64 clock gates.
- Synthesis builds each module alone with the ports of its RTL, so an ECO revision's synthesis keeps the base's cells and nets in every module that its patches leave alone (Tools).
- The base keeps 3.5 ns of setup slack on the tracker update's result registers for ECO 1's compare (`constraints/func.sdc`), and each complex multiplier's cells keep a free site on each side in placement (Specification, Floorplan).
- The ECO steps' routing keeps new vias clear of the contacts that a cell's drawn layout holds and its LEF view leaves out (`flow/eco_functional.tcl`, `scripts/drawn_cuts.py`; 22 cells of sky130_fd_sc_hd, every scan flop with a set or reset among them).

Run 52 lays out the base of this RTL with the scripts of commit 8c36f11, and its whole sign-off run gives SIGNOFF PASS with 29 checks (`runs/signoff/run52.txt`; Runs, Runs 52 to 54).
Run 55 lays out the ECO revision on it with the scripts of commit 31920ab. Its whole sign-off run gives SIGNOFF PASS with 30 checks: setup +0.047 ns at ss, hold +0.117 ns, drc with no violation, mutants 90% and 70% in control (`runs/signoff/run55.txt`; Runs, Run 55).
The base's stage 5_eco3 gives the same database with the scripts of commit 31920ab, and the stages after it are unchanged.

| target | base, run 52 | ECO revision, run 55 |
|---|---|---|
| setup at ss, 9.615 ns | +0.058 ns | +0.047 ns |
| hold at ff | +0.117 ns | +0.117 ns |
| shift mode at 25 MHz, setup at ss | +5.574 ns | +5.574 ns |
| size, about 90,000 cells | 93,797, 6 lanes | 93,424 (its synthesis) |
| outline: 2:1, at most 5.87 mm2 as locked at RTL freeze | 3,426.08 x 1,713.04 um, 5.869 mm2 (frozen); 53.2% at start | frozen |
| clock-path slew at ss, 0.250 ns | 0.227 ns (`clk_core`), `make measure` | 0.229 ns (`clk_core`), `make measure` |
| `clk_core` skew, aim 0.30 ns | 0.296 ns (sign-off), 0.437 ns over every register and SRAM pin (`make measure`) | 0.303 ns (sign-off), 0.444 ns over every register and SRAM pin (`make measure`) |
| `clk_core` insertion delay, aim 3.0 ns | 3.759 ns (sign-off) | 3.762 ns (sign-off) |
| clock power on the workload, aim under 52.7 mW | 56.3 mW (sign-off) | 56.4 mW (sign-off) |
| register and SRAM clock-pin slew, 0.150 ns | 0.167 ns (TRK1 clk0), 0.162 ns (FFT256B clk0), 0.155 ns (five open-bit flops), the others under it | the base's seven, and 0.161 ns on the ECO flop `u_regs.hyst_margin[0]` and five `u_banks` flops of its leaf |
| global-route overflow after the tree | 1,528 tracks | |
| throughput, 768 bursts per 1,024-clock block | every set of ids, with and without report traffic (`make dense`, 42 runs at 2 to 7 lanes) | |
| ECO 1 and ECO 2, at most 300 cells added or moved each | | 271 and 78 |
| ECO 3, at most 300 cells added or moved | | 392 on run 53 (run 54, scripts of commit f895db6), over the limit; not run on run 55 |

## Status

The base (run 52) and the ECO revision (run 55) are signed off, each with SIGNOFF PASS. The third revision is not.

- The third revision's step adds 375 cells and moves 17 on run 53, against the limit of 300, so `make eco3-finish` stops at its cell count (run 54, with the scripts of commit f895db6; `third_revision_signoff`). It has not run on run 55. Its splice misses its timing budget, and the repair's buffers that close setup take the step over the limit.
- `make measure` fails on the base at ss on seven clock pins: TRK1 clk0 0.167 ns, FFT256B clk0 0.162 ns and five open-bit flops at 0.155 ns against 0.150 ns (`clock_pin_slew`). On the ECO revision (run 55) it fails on these seven and on six more at 0.161 ns: the ECO flop `u_regs.hyst_margin[0]` and five `u_banks` flops of the leaf that it joins. Its skew over every register and SRAM pin is 0.437 ns against the 0.30 ns aim (`clock_skew`); run 49 read 0.299 ns.
- The base's `clk_core` insertion delay is 3.759 ns against the 3.0 ns aim (`clock_insertion`; ECO revision 3.762 ns); clock power 56.3 mW against run 24's 52.7 mW (`clock_power`; ECO revision 56.4 mW); the ECO revision's sign-off skew is 0.303 ns against the 0.30 ns aim (`clock_skew`); global-route overflow after the tree 1,528 tracks, where run 46 read 443 (`global_route_overflow`).

Runs 40, 41 and 42 hold SIGNOFF PASS for the three revisions of the RTL of commit 38272e9, before the sweep of open entries (`runs/signoff/run40.txt`, `run41.txt`, `run42.txt`).
Every ECO script and patch in the tree is part of the build.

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
