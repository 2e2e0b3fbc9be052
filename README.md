# Gibsons-CHAN

Gibsons-CHAN is the Doppler-tracking overlap-save channelizer of a low-orbit IoT gateway SoC.
It takes one 52 MS/s complex feed on `clk_core` (104 MHz), forms a 1,024-point spectrum every 512 samples, and cuts an 8-bin window for each open burst out of it through six window lanes.
Each window gives 4 samples, so each burst's stream runs at 406.25 kS/s.
A burst tracker of 1,024 entries moves each window as Doppler walks the burst across bins.
The block is one flat level on sky130hd with 14 SRAM macros and about 90,000 cells.

![Placed layout](runs/layout.png)

The picture is the placed layout of run 4 (commit 38ded73, runs/runs.rst): macro rows along the north and south edges, the transform among its memories at the west end of the band, the tracker memories at the east end, and the feed-through channel in the middle third.

## Targets and results

Figures name their run in `runs/runs.rst` and the commit of their inputs.
The design is not signed off: no whole sign-off run has been made, and the current RTL has not routed.

| target | specification | measured | run, commit |
|---|---|---|---|
| clk_core setup at ss_100C_1v60 | 9.615 ns, slack >= 0 | +0.41 ns placed (ideal clocks); -0.144 ns routed on the older netlist | run 4, 38ded73; run 2, 91de3dc |
| hold at ff_n40C_1v95 | slack >= 0 | +0.073 ns routed on the older netlist | run 2, 91de3dc |
| size | about 90,000 cells | 89,887 cells, N_LANES = 6 | run 4, 38ded73 |
| outline | 2:1, 52% starting utilization | 3,420.56 x 1,710.28 um, 51.9% | run 4, 38ded73 |
| local density | under about 65% | 67.1% (200 um bins) | run 4, 38ded73 |
| global route | no overflow | fails, 40,428 tracks (GRT-0116) | run 5, 38ded73 |
| tracker update reserve | 1.5 ns at ss | bound of 8.115 ns met by +0.34 ns after the clock tree | run 4, 38ded73 |
| throughput | 1,024 clocks per block, 128 windows per lane | block_cycles 1024, 768 windows with 6 lanes | bench, 87f4c24 |
| report bound | 5 clocks | report_latency 4 | bench, 87f4c24 |
| coverage | 90% lines and branches | 99.5% lines, 99.4% branches | coverage check, c2c3be0 |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30 (93%); control 15 of 20 (75%) | mutants check, c2c3be0 |
| equivalence | synthesized netlist equals the RTL | proved in 37 s (`make equiv`) | fa2fcba |
| scan | every chain shifts | 8 chains flushed on the older netlist | run 2, 91de3dc |
| static IR drop | 3% per rail | not measured | |
| DRC, LVS, power | clean | not run | |

## Status

Closed: the specification, the reference model with its tests, the full-size RTL at six lanes, the twelve-run bench (passing in the sign-off bench check), coverage, the constraints by mode, and the flow from synthesis to placement.
The back-end stages (scan stitching, reset and clock trees, routing, fill, GDS) ran once to GDS on an older netlist (run 2).

Open:
- Global route of the current netlist fails beside TRK0 and TRK1 (run 5); the floorplan needs a change there.
- Setup misses by 0.144 ns in a transform multiplier after routing, with 0.6 to 0.7 ns of clock skew at ss (run 2).
- 30 SRAM read-data nets over the 1.0 ns slew limit, and the clock pin of FFT256A at 172 to 177 ps at ss (run 2).
- No whole sign-off run, no IR drop, DRC, LVS or power figure, no equivalence proof of a layout netlist (the synthesized netlist is proved with `golden_x: dont_care`, since the RTL reads arrays out of range in states that reset does not reach), and RTL freeze is not declared.
- The two functional ECOs (hysteresis margin, overrun flag) are not started.
- CI runs the flow through placement only, since no stage after it passes yet; the scan flush of a final netlist takes about 21 minutes and runs only in `make signoff`.
- The four-state check (`tests/xcheck`) misses a lost reset on a flag that only feeds an `if` condition (for example `sweep_armed` in `chan_tracker`); the random-start bench runs cover that case.
- The overrun condition kept for ECO 2 has no test with few bursts and `out_ready` low.

## Use

| command | what it does |
|---|---|
| `make test` | the test command: model tests, sign-off of lock, design, bench, coverage and mutants, the flow through placement with the early sign-off check, and the equivalence proof of the synthesized netlist |
| `make synth`, `make floorplan`, `make place` | synthesis and the layout stages through placement, into `build/base` |
| `make scan`, `make cts`, `make route`, `make finish` | scan stitching, clock and reset trees, routing, fill and GDS |
| `make measure`, `make check-floorplan`, `make scan-flush` | clock skew, latency and slew per corner; floorplan and scan targets; a shift through every chain of the final netlist |
| `make signoff` | every stage from a clean checkout, the measurements, and the whole sign-off run |

Each stage restarts only when the content of its inputs changes.
`build/` may be a link to a folder elsewhere.

The project needs the installed `signoff` command (the project's sign-off, configured in `signoff/gibsons_chan.toml` with the locked limits in `signoff/gibsons_chan.limits.toml`), the sky130A PDK with its SRAM macros in `$PDK_ROOT`, Verilator, KLayout and Python 3 with NumPy and pytest.
The synthesis, layout, simulation and equivalence tools and their versions are listed in `tools/README.rst`.

## Documents

| file | content |
|---|---|
| `doc/plan.rst` | the specification: data path arithmetic, tracker, dispatch, clocks, resets, memories, latencies, sizing, floorplan |
| `doc/interface.rst` | ports, handshakes, registers and the outcome of requests that meet |
| `doc/design_review.rst` | review findings with their fixes and tests |
| `runs/runs.rst` | the table of runs and the record of each run that decided something |
| `tools/README.rst` | tool versions and which tool runs each step |
