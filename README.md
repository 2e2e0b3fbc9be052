# Gibsons-CHAN

Gibsons-CHAN is the Doppler-tracking overlap-save channelizer of a low-orbit IoT gateway SoC.
It takes one 52 MS/s complex feed on `clk_core` (104 MHz), forms a 1,024-point spectrum every 512 samples, and cuts an 8-bin window for each open burst through six window lanes.
A burst tracker of 1,024 entries moves each window as Doppler walks the burst across bins.
The block is one flat level on sky130hd with 14 SRAM macros and about 93,000 cells (93,343 in the base's synthesis of the present RTL).
ECO 1 (hysteresis margin) and ECO 2 (overrun flag) are the two functional ECOs that the block requirements ask for, and make the ECO revision from the base.
ECO 3 (work-conserving dispatch) follows as a third revision, built on the ECO revision's layout.

<img src="runs/layout.png" alt="Routed layout of the base, run 44" width="400">

## Present RTL and its layout

The present RTL (commit a9fe2f1 and later) mends three function defects:

- The sweep visits only open entries, with back-pressure from the queue, so every set of up to 128 x N_LANES open ids is served in every block at each lane count from 2 to 7: 6 lanes serve 768 bursts per 1,024-clock block (Specification, Sweep; Size and sizing; `make dense`).
- No register request is taken while `rst_cfg_n` holds the port (Interface, Register port; `tests/top/cfgtake`).
- `cfg_ack` changes only at `clk_cfg` edges after `rst_core_n` falls (Interface, Register port; `tests/unit/cfg`, `tests/top/cfgdrop`).

Run 44 lays out the base of this RTL with the scripts of commit d1d259e (Runs, Run 44). Its figures are the flow's final report and `make measure`'s:

| target | base, run 44 |
|---|---|
| setup at ss, 9.615 ns | +0.587 ns |
| hold at ff | +0.114 ns |
| shift mode at 25 MHz, setup at ss | +2.111 ns |
| size, about 90,000 cells | 93,343, 6 lanes |
| outline: 2:1, at most 5.87 mm2 as locked at RTL freeze | 3,426.08 x 1,713.04 um, 5.869 mm2 (frozen); 53.5% at start |
| clock-path slew at ss, 0.250 ns | 0.230 ns (`clk_core`), 0.240 ns (`clk_ft`) |
| global-route overflow | 566 tracks |
| throughput, 768 bursts per 1,024-clock block | every set of ids (`make dense`, 29 runs at 2 to 7 lanes) |

## Status

The design is not signed off.

- Run 44's whole sign-off run passed 26 checks and stopped before drc, mutants, levels, goals, faults and record; it wrote no report (`base_signoff`).
- Sign-off's mutants check fails on the present RTL: with no mutant on, the bench's run `test=resets` at a random reset does not pass on the RTL as the check reads it, while the RTL itself passes (`mutants_yosys_reading`). CI (`make test`) fails on this check.
- The ECO revision and the third revision are laid out on the base of commit 2f9b407, with 239, 204 and 223 cells added or moved in steps 6_eco1, 6_eco2 and 6_eco3, but are not signed off (`eco_revision_layout`, `third_revision_layout`).
- `make measure` fails at ss on TRK0 and FFT256A clk0 (0.172 and 0.159 ns against 0.150 ns, `clock_pin_slew`).
- `clk_core` skew 0.385 ns against the 0.30 ns aim (`clock_skew`); mean register latency 3.911 ns (`clock_insertion`); clock power not read (`clock_power`); overflow 566 tracks (`global_route_overflow`).
- Two findings of the sweep's review stand open: reports at the highest rate to the one memory that holds all open ids make the sweep overrun its window, and an id opened behind the sweep's pointer counts as left to visit (Design review, Sweep of open entries, W1 and W2; Verification, Known weaknesses).

Runs 40, 41 and 42 hold SIGNOFF PASS for the base, the ECO revision and the third revision of the RTL of commit 38272e9, before these mends (`runs/signoff/run40.txt`, `run41.txt`, `run42.txt`; ECO 1 256, ECO 2 262 and ECO 3 279 cells added or moved).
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
