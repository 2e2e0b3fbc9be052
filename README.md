# Gibsons-CHAN

Gibsons-CHAN is the Doppler-tracking overlap-save channelizer of a low-orbit IoT gateway SoC.
It takes one 52 MS/s complex feed on `clk_core` (104 MHz), forms a 1,024-point spectrum every 512 samples, and cuts an 8-bin window for each open burst through six window lanes.
A burst tracker of 1,024 entries moves each window as Doppler walks the burst across bins.
The block is one flat level on sky130hd with 14 SRAM macros and about 94,000 cells (93,784 in the base's synthesis of the present RTL).
ECO 1 (hysteresis margin) and ECO 2 (overrun flag) are the two functional ECOs that the block requirements ask for, and make the ECO revision from the base.
ECO 3 (work-conserving dispatch) follows as a third revision, built on the ECO revision's layout.

<img src="runs/layout.png" alt="Routed layout of the base, run 46" width="400">

## Present RTL and its layout

The present RTL (commit fcfa3dd and later) mends four function defects:

- The sweep visits only open entries, with back-pressure from the queue, so every set of up to 128 x N_LANES open ids is served in every block at each lane count from 2 to 7: 6 lanes serve 768 bursts per 1,024-clock block (Specification, Sweep; Size and sizing; `make dense`).
- No register request is taken while `rst_cfg_n` holds the port (Interface, Register port; `tests/top/cfgtake`).
- `cfg_ack` changes only at `clk_cfg` edges after `rst_core_n` falls (Interface, Register port; `tests/unit/cfg`, `tests/top/cfgdrop`).
- Each lane clock gate is open while `rst_n` is low, so a lane that starts ready with nothing owed still clears in a reset (Specification, Window lanes; `tests/unit/lanes`, run `+start_ready`).

Run 46 lays out the base of this RTL with the scripts of commit ada1a63, and its whole sign-off run gives SIGNOFF PASS with 29 checks (`runs/signoff/run46.txt`; Runs, Run 46).
Runs 47 and 48 lay out the ECO revision and the third revision on it (Runs, Runs 47 and 48).

| target | base, run 46 |
|---|---|
| setup at ss, 9.615 ns | +0.745 ns |
| hold at ff | +0.113 ns |
| shift mode at 25 MHz, setup at ss | +4.546 ns |
| size, about 90,000 cells | 93,784, 6 lanes |
| outline: 2:1, at most 5.87 mm2 as locked at RTL freeze | 3,426.08 x 1,713.04 um, 5.869 mm2 (frozen); 53.6% at start |
| clock-path slew at ss, 0.250 ns | 0.230 ns (`clk_core`), 0.200 ns (`clk_ft`), `make measure` |
| `clk_core` skew, aim 0.30 ns | 0.249 ns (sign-off), 0.399 ns over every register and SRAM pin (`make measure`) |
| register and SRAM clock-pin slew, 0.150 ns | 0.163 ns on FFT256A clk0, the others under it |
| global-route overflow | 443 tracks |
| throughput, 768 bursts per 1,024-clock block | every set of ids (`make dense`, 29 runs at 2 to 7 lanes) |
| ECO 1 and ECO 2, at most 300 cells added or moved each | 238 and 206 (run 47) |
| ECO 3, at most 300 cells added or moved | 218 (run 48) |

## Status

The base is signed off (run 46, SIGNOFF PASS). The ECO and third revisions are not.

- The ECO revision's sign-off run (run 47) passes 29 checks, frozen among them, and fails equiv alone: its proof leaves 44 registers of one complex multiplier of the transform (`u_fft.g_stage[2]...u_cmul`) undecided, a multiplier whose cells the layout keeps from the base while the revision's new synthesis builds it anew (`eco_revision_equiv`). The project's own proof of the final netlist against the revision's RTL passes (`make equiv-final`).
- The third revision's sign-off run (run 48) passes 28 checks, frozen among them, and fails equiv on the same multiplier and mutants, with 13 of 20 control mutants caught against 14 (`third_revision_signoff`). Its new survivor, ECO 3's fill write of `next_parity` disabled, differs only in states that the top-level bench cannot reach, and the dispatch unit bench kills it (`make dispatch-unit`).
- `make measure` on the ECO and third revisions reads 0.163 ns at 19 register clock pins in `u_tracker`, among them an ECO 1 flop, besides FFT256A clk0 (`clock_pin_slew`).
- `make measure` fails on the base at ss on FFT256A clk0 (0.163 ns against 0.150 ns, `clock_pin_slew`).
- The base's `clk_core` insertion delay is 3.720 ns against the 3.0 ns aim (`clock_insertion`); clock power 59.3 mW against run 24's 52.7 mW (`clock_power`); `make measure`'s skew over every register and SRAM clock pin 0.399 ns (`clock_skew`); overflow 443 tracks (`global_route_overflow`).
- Two findings of the sweep's review stand open: reports at the highest rate to the one memory that holds all open ids make the sweep overrun its window, and an id opened behind the sweep's pointer counts as left to visit (Design review, Sweep of open entries, W1 and W2; Verification, Known weaknesses).

Runs 40, 41 and 42 hold SIGNOFF PASS for the three revisions of the RTL of commit 38272e9, before these mends (`runs/signoff/run40.txt`, `run41.txt`, `run42.txt`).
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
