# Gibsons-CHAN

Gibsons-CHAN is the Doppler-tracking overlap-save channelizer of a low-orbit IoT gateway SoC.
It takes one 52 MS/s complex feed on `clk_core` (104 MHz), forms a 1,024-point spectrum every 512 samples, and cuts an 8-bin window for each open burst through six window lanes.
A burst tracker of 1,024 entries moves each window as Doppler walks the burst across bins.
The block is one flat level on sky130hd with 14 SRAM macros and about 92,000 cells. ECO 1 (hysteresis margin) and ECO 2 (overrun flag) are the two functional ECOs that the block requirements ask for, and make the ECO revision (run 41) from the base (run 40).
ECO 3 (work-conserving dispatch) follows as a third revision (run 42), built on the ECO revision's layout.

<img src="runs/layout.png" alt="Routed layout of the base, run 40" width="400">

## Targets and results

Figures are sign-off's (`runs/signoff/run40.txt`, `run41.txt`, `run42.txt`) unless a row names another source.
The three runs take the RTL of commit 38272e9; runs 40 and 41 take the scripts of commit beeeced, and run 42 the splice of commit 01b22ac. Runs 33 to 35 of release 1.5 hold the RTL before it.

| target | base, run 40 | ECO revision, run 41 | third revision, run 42 |
|---|---|---|---|
| setup at ss, 9.615 ns | +0.451 ns | +0.070 ns | +0.070 ns |
| hold at ff | +0.116 ns | +0.116 ns | +0.116 ns |
| shift mode at 25 MHz, setup at ss | +8.232 ns | +8.231 ns | +8.231 ns |
| size, about 90,000 cells | 92,070, 6 lanes | 90,016 | 92,412 |
| outline: 2:1, at most 5.87 mm2 as locked at RTL freeze | 3,426.08 x 1,713.04 um, 5.869 mm2 (frozen); 52.6% at start (`make check-floorplan`) | unchanged (frozen) | unchanged (frozen) |
| DRC, LVS, router, antenna | 0, pass, 0, pass | 0, pass, 0, pass | 0, pass, 0, pass |
| slew, capacitance, fanout | pass | pass | pass |
| static IR drop, 3% a rail | 0.75% | 0.75% | 0.75% |
| throughput, 768 bursts per 1,024-clock block | 768 windows on the bench's sets; not on the worst placements (Status) | 768 windows on the bench's sets | 768 windows on the bench's sets |
| report bound, 5 clocks | 4 clocks | 4 clocks | 4 clocks |
| coverage, 90% of lines and branches | 99.5%, 99.4% | 99.8%, 99.7% | 99.9%, 99.7% |
| mutants, 85% of 30, 70% of 20 in control | 87%, 75% | 87%, 75% | 87%, 75% |
| final netlist equals the RTL | pass | pass | pass |
| ECO size, at most 300 cells added or moved (step counts) | | ECO 1 256, ECO 2 262 | ECO 3 279 |

## Status

The `signoff` command gives SIGNOFF PASS for the base (run 40, 29 checks), the ECO revision (run 41, 30 checks, `frozen` among them) and the third revision (run 42, 30 checks, `frozen` among them).
The design is not signed off: `make measure` fails at ss on all three layouts (the same 10 pins over their limits in each mode); `make views`, `make scan-flush` and `make equiv-final` pass on all three, and `make check-floorplan` on the base. The items below stand open.

Function defects of runs 33 to 35:

- A burst's beats leave in block order after an output stall (`chan_out`, commit b593e57; `tests/top/stallorder`).
- A TRK_ENTRY request dropped before its acknowledge gets none, and the next request waits for it (`chan_cfg`, commit 4c43354; `tests/top/cfgdrop`).
- No read data loaded during the core reset's arrival reaches `cfg_rdata` (commits 4c43354 and 38272e9, and since 5afef11 through the reset value of `req_taken`).
- Open: 768 open bursts are not all served in every block for the worst placements of their ids in the sweep order (`dispatch_worst_placement`; `make dense-miss`). The sizing that serves them (L = 272, Q = 385) takes the base to 116,810 cells and a die of 6.66 mm2, over the locked outline (runs 36 and 37; Specification, Size and sizing).

Function defects of runs 40 to 42, mended in the RTL after them; the three layouts are not yet rebuilt from these commits:

- No register request is taken while `rst_cfg_n` is low (`chan_cfg`, commit e05d832; `tests/top/cfgtake`).
- `cfg_ack` moves only at `clk_cfg` edges: after `rst_core_n` falls it is low from the third edge, and a rise at the first two carries its own access's read data (`chan_cfg` and `chan_regs`, commit 5afef11; `tests/top/cfgdrop`).

The items of `signoff/pending`:

- clock-pin slew (`clock_pin_slew`): 0.175 ns at ss on `u_tracker.u_trk0.u_macro/clk0` against 0.150 ns, run 40.
- clock-path limit (`clock_path_limit`): 9 pins of the `clk_core` trunk's north-west branch at 0.256 to 0.257 ns at ss against 0.250 ns, run 40.
- `clk_core` insertion (`clock_insertion`): 3.669 ns at ss against 3.0 ns, run 40.
- `clk_core` skew (`clock_skew`): 0.329 ns at ss against the 0.30 ns aim, run 40.
- clock power (`clock_power`): 54.8 mW on the workload against 52.7 mW, run 40.
- global route without overflow (`global_route_overflow`): 4,394 tracks after the clock tree, run 40, which detailed routing clears with 0 violations.
- the worst placements of 768 open bursts (`dispatch_worst_placement`), above.

Every ECO script and patch in the tree is part of the build: ECO 1 and ECO 2 make run 41, and ECO 3 makes run 42 (`make eco3-finish`).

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
