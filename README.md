# Gibsons-CHAN

Gibsons-CHAN is the Doppler-tracking overlap-save channelizer of a low-orbit IoT gateway SoC.
It takes one 52 MS/s complex feed on `clk_core` (104 MHz), forms a 1,024-point spectrum every 512 samples, and cuts an 8-bin window for each open burst through six window lanes, 406.25 kS/s a burst.
A burst tracker of 1,024 entries moves each window as Doppler walks the burst across bins.
The block is one flat level on sky130hd with 14 SRAM macros and about 92,000 cells, in three revisions:

| revision | change | layout |
|---|---|---|
| base | | run 33 |
| ECO revision | hysteresis margin (HYST, 0x10) and sticky overrun flag (OVRN, 0x11), two ECO steps on the base's routed database | run 34 |
| third revision | work-conserving dispatch (ECO 3, ID revision 0x03), one ECO step on the ECO revision's routed database | run 35 |

Every target of the requirements passes sign-off in all three revisions: SIGNOFF PASS in runs 33, 34 and 35 and in release 1.4.
Four aims of the plan are missed: the 0.150 ns clock-pin slew at ss, the 3.0 ns `clk_core` insertion, the clock power aim and global route without overflow (Status).

<img src="runs/layout.png" alt="Routed layout of the base, run 33" width="560">

The routed base, run 33 (commit 1d0337a), drawn by `make measure`: macro rows along the north and south edges, the transform at the west end of the band, the crossbar, lanes and output to the east, and the feed-through channel in the middle.

## Targets and results

Figures are sign-off's, from the whole runs 33, 34 and 35 (`runs/signoff/run33.txt`, `run34.txt`, `run35.txt`; `runs/signoff.csv`), with 29, 30 and 30 checks passed.

| target (specification) | base, run 33 | ECO revision, run 34 | third revision, run 35 |
|---|---|---|---|
| setup at ss_100C_1v60, 9.615 ns | +0.584 ns | +0.058 ns | +0.052 ns |
| hold at ff_n40C_1v95 | +0.114 ns | +0.114 ns | +0.114 ns |
| shift mode, setup at ss | +9.001 ns | +8.988 ns | +8.988 ns |
| size, about 90,000 cells | 91,659 cells, 6 lanes | 90,213 cells | 89,307 cells |
| outline, 2:1, at most 5.87 mm2 | 3,426.08 x 1,713.04 um, 5.869 mm2 | the same (`[frozen]`) | the same (`[frozen]`) |
| utilization at the start, 52% | 52.0% | the base's placement | the ECO revision's placement |
| DRC, LVS, router, antenna | 0, pass, 0, pass | 0, pass, 0, pass | 0, pass, 0, pass |
| slew, capacitance, fanout | pass | pass | pass |
| static IR drop, 3% a rail | 0.76% (13.6 mV) | 0.76% (13.7 mV) | 0.76% (13.7 mV) |
| clock-pin slew at tt, 150 ps | 83.7 ps | 94.7 ps | 94.7 ps |
| throughput, 1,024 clocks a block | 1,024 clocks, 768 windows | 1,024 clocks, 768 windows | 1,024 clocks, 768 windows |
| report bound, 5 clocks | 4 clocks | 4 clocks | 4 clocks |
| coverage, 90% of lines and branches | 99.5%, 99.4% | 99.8%, 99.7% | 99.8%, 99.7% |
| mutants, 85% of 30, 70% of 20 in control | 93%, 75% | 93%, 75% | 93%, 70% |
| final netlist equals the RTL | pass | pass | pass |
| every scan chain shifts | 8 chains | 8 chains | 8 chains |
| ECO size, at most 300 cells added or moved | | ECO 1 288, ECO 2 252 | ECO 3 251 (239 added, 12 moved; sign-off's 238 leaves out one antenna diode) |
| power on the workload | 310.9 mW | 311.2 mW | 311.4 mW |

The plan's aims:

| aim | base, run 33 | ECO revision, run 34 | third revision, run 35 |
|---|---|---|---|
| clock-pin slew 0.150 ns at every corner (`make measure`) | missed, 0.173 ns at ss | missed, 0.173 ns at ss | missed, 0.173 ns at ss |
| `clk_core` insertion under 3.0 ns at ss | missed, 3.727 ns | missed, 3.733 ns | missed, 3.733 ns |
| `clk_core` skew under 0.30 ns at ss | 0.222 ns | 0.227 ns | 0.236 ns |
| clock power under run 24's 52.7 mW | missed, 56.4 mW | missed, 56.5 mW | missed, 56.6 mW |
| no global-route overflow on met1 to met4 | missed, 2,754 tracks | the base's, with incremental routes | the base's, with incremental routes |
| ECO setup margin, 50 ps at ss | | +0.058 ns | +0.052 ns |

## Status

Release 1.4 gives SIGNOFF PASS for the three revisions against the limits of `signoff/gibsons_chan.limits.toml`, each with the record check.
`make signoff` exits 2, since `make measure` fails at ss in each revision, and every other own check passes.
The design is not signed off against the plan's clock-pin slew, insertion and clock power aims.
The four open items stand in `signoff/pending`:

- `clock_pin_slew`: 0.173 ns at ss on `u_tracker.u_trk1.u_macro/clk0` against 0.150 ns (run 33), and 11 pins in runs 34 and 35.
- `clock_insertion`: 3.727 ns at ss against 3.0 ns (run 33).
- `clock_power`: 56.4 mW on the workload against 52.7 mW (run 33).
- `global_route_overflow`: 2,754 tracks after the clock tree (run 33); detailed routing ends with 0 violations.

RTL freeze is at commit 71462a9 (`doc/plan.rst`, RTL freeze).
The ECO revisions' RTL and bench changes are patches in `eco/` and `eco/eco3/`, applied to a copy, so `rtl/` stays as frozen.

| release | commit | tag | layouts |
|---|---|---|---|
| 1.0 | 7870ddf | | runs 20 and 23 |
| 1.1 | 35e8e9d | `release-1.1` | runs 24 and 26 |
| 1.2 | ba325e4 | `release-1.2` | runs 24 and 26 |
| 1.3 | 5202bc4 | `release-1.3` | runs 33 and 34 |
| 1.4 | f5042e6 | `release-1.4` | runs 33, 34 and 35 |

The figures above come from runs 33, 34 and 35 (commits 1d0337a, f8019c9 and 76d5f3d), which release 1.4 rebuilt from a clean clone with equal figures (`runs/runs.rst`, Release 1.4).

## Use

| command | what it does |
|---|---|
| `make test` | the test command, which CI runs (`.ci/run`): two makes side by side, one with the base's flow through GDS, sign-off's early, layout and timing checks, the floorplan and scan check and both equivalence proofs, the other with the model tests, sign-off's bench, coverage and mutants of the base, the benches of the ECO and third revisions and the own checks |
| `make synth`, `make place`, `make finish` | synthesis, and the layout stages through placement or through fill and GDS, into `build/base` |
| `make measure`, `make check-floorplan`, `make scan-flush` | clock report and layout picture; floorplan and scan targets; a shift through every chain |
| `make equiv`, `make equiv-final` | equivalence of the synthesized and of the final netlist to the RTL |
| `make views` | hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC |
| `make eco-finish`, `make eco3-finish` | the ECO revision and the third revision, into `build/eco` and `build/eco3` |
| `make test-checks` | the project's own checks (`doc/verification.rst`) |
| `make -j3 signoff` | the three revisions from a clean checkout, with own checks and whole sign-off runs; `SIGNOFF_FLAGS=--release` for a release |

The layouts, own checks and whole sign-off runs of the ECO and third revisions run in `make signoff` and not in CI.
Each stage restarts only when the content of its inputs changes, and `build/` may be a link to a folder elsewhere.

The project needs the machine's `signoff` command (the project's sign-off, configured in `signoff/gibsons_chan.toml`, `signoff/gibsons_chan_eco.toml` and `signoff/gibsons_chan_eco3.toml`), the sky130A PDK with its SRAM macros in `$PDK_ROOT`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy and pytest.
`tools/README.rst` names the tools for synthesis, the router, the simulator and the equivalence checker, with their versions and the step that each runs.

## Documents

| file | content |
|---|---|
| [`doc/plan.rst`](doc/plan.rst) | the specification, with floorplan, power grid and clock trees |
| [`doc/interface.rst`](doc/interface.rst) | ports, handshakes, registers and the outcome of requests that meet |
| [`doc/integration.rst`](doc/integration.rst) | outline, pins, clocks, resets, supplies, scan and views for chip integration |
| [`doc/design_review.rst`](doc/design_review.rst) | review findings with their fixes and tests |
| [`doc/verification.rst`](doc/verification.rst) | benches, coverage, mutants and proofs, own checks, equivalence, known weaknesses |
| [`runs/runs.rst`](runs/runs.rst) | the table of runs and the record of each run that decided something |
| [`runs/history.rst`](runs/history.rst) | design history by topic, with pointers to the run records |
| [`tools/README.rst`](tools/README.rst) | tool versions and which tool runs each step |
