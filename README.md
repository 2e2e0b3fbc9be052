# Gibsons-CHAN

Gibsons-CHAN is the Doppler-tracking overlap-save channelizer of a low-orbit IoT gateway SoC.
It takes one 52 MS/s complex feed on `clk_core` (104 MHz), forms a 1,024-point spectrum every 512 samples, and cuts an 8-bin window for each open burst through six window lanes.
A burst tracker of 1,024 entries moves each window as Doppler walks the burst across bins.
The block is one flat level on sky130hd with 14 SRAM macros and about 92,000 cells. ECO 1 (hysteresis margin) and ECO 2 (overrun flag) are the two functional ECOs that the block requirements ask for, and make the ECO revision (run 34) from the base (run 33).
ECO 3 (work-conserving dispatch) follows as a third revision (run 35).

<img src="runs/layout.png" alt="Routed layout of the base, run 33" width="400">

## Targets and results

Figures are sign-off's (`runs/signoff/run33.txt`, `run34.txt`, `run35.txt`) unless a row names another source.

| target | base, run 33 | ECO revision, run 34 | third revision, run 35 |
|---|---|---|---|
| setup at ss, 9.615 ns | +0.584 ns | +0.058 ns | +0.052 ns |
| hold at ff | +0.114 ns | +0.114 ns | +0.114 ns |
| shift mode at 25 MHz, setup at ss | +9.001 ns | +8.988 ns | +8.988 ns |
| size, about 90,000 cells | 91,659, 6 lanes | 90,213 | 89,307 |
| outline: 2:1 at 52% start; about 5.3 mm2 estimated, at most 5.87 mm2 as locked at RTL freeze | 3,426.08 x 1,713.04 um, 5.869 mm2; 52.0% at start (`make check-floorplan`) | unchanged (frozen) | unchanged (frozen) |
| port budgets, uncertainty, constraints, `clk_ft` and `clk_cfg` timing, pin edges, signal layers | pass; pin edges and layers by `make check-floorplan` (release 1.4) | pass; pins unchanged (frozen) | pass; pins unchanged (frozen) |
| DRC, LVS, router, antenna | 0, pass, 0, pass | 0, pass, 0, pass | 0, pass, 0, pass |
| slew, capacitance, fanout | pass | pass | pass |
| static IR drop, 3% a rail | 0.76% | 0.76% | 0.76% |
| throughput, 1,024 clocks a block | 768 windows | 768 windows | 768 windows |
| report bound, 5 clocks | 4 clocks | 4 clocks | 4 clocks |
| coverage, 90% of lines and branches | 99.5%, 99.4% | 99.8%, 99.7% | 99.8%, 99.7% |
| mutants, 85% of 30, 70% of 20 in control | 93%, 75% | 93%, 75% | 93%, 70% |
| final netlist equals the RTL | pass | pass | pass |
| scan chains shift (`make scan-flush`, release 1.4) | 8 chains | 8 chains | 8 chains |
| ECO size, at most 300 cells added or moved (step counts) | | ECO 1 288, ECO 2 252 | ECO 3 251: 239 added (sign-off's 238 leaves out one antenna diode), 12 moved |

## Status

The design is not signed off: `make signoff` fails on `make measure` at ss; the `signoff` command gives SIGNOFF PASS in all three revisions.
Release 1.5 (commit f92f2ef) repeats the three SIGNOFF PASS verdicts from a clean clone, with layouts equal to runs 33, 34 and 35 byte for byte (Runs, Release 1.5).
Those runs and the figures above are of the RTL before the register port change that follows release 1.5 (Specification, Register port).
The changed RTL has passed sign-off's bench, coverage and mutant checks on the base and the bench check on the ECO and third revisions, and has not yet been through the flow.
The items of `signoff/pending`:

- clock-pin slew (`clock_pin_slew`): 0.173 ns at ss on `u_tracker.u_trk1.u_macro/clk0` against 0.150 ns, run 33, and 11 pins over in runs 34 and 35.
- `clk_core` insertion (`clock_insertion`): 3.727 ns at ss against 3.0 ns, run 33.
- clock power (`clock_power`): 56.4 mW on the workload against 52.7 mW, run 33.
- global route without overflow (`global_route_overflow`): 2,754 tracks after the clock tree, run 33, which detailed routing clears with 0 violations.

Specification, Clock trees and Floorplan, gives these aims with their reasons, and Specification, RTL freeze, the frozen commit.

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
