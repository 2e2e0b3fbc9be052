# Gibsons-CHAN

Gibsons-CHAN is the Doppler-tracking overlap-save channelizer of a low-orbit IoT gateway SoC.
It takes one 52 MS/s complex feed on `clk_core` (104 MHz), forms a 1,024-point spectrum every 512 samples, and cuts an 8-bin window for each open burst out of it through six window lanes.
Each window gives 4 samples, so each burst's stream runs at 406.25 kS/s.
A burst tracker of 1,024 entries moves each window as Doppler walks the burst across bins.
The block is one flat level on sky130hd with 14 SRAM macros and about 92,000 cells.

![Routed layout](runs/layout.png)

The picture is the routed layout of run 16 (commit 913a300, `runs/runs.rst`), drawn by `make measure`: macro rows along the north and south edges ending in the tracker memories TRK0 and TRK1, FRM and FFT512 at the west end of the band among the transform's logic, the crossbar, lanes and output in the band to the east, and the feed-through channel in the middle third.

## Targets and results

Figures name their run in `runs/runs.rst` and the commit of their inputs; sign-off figures come from `signoff run signoff/gibsons_chan.toml`, excerpted in `runs/signoff/`, and flow figures from the flow's own reports.
The design is signed off at this revision: run 16 (commit 913a300) gives SIGNOFF PASS with 29 checks passed and 5 not applicable (frozen, rebuilt, levels, faults, record), and the project's own scripts pass on the same layout (`make measure`, `make check-floorplan`, `make scan-flush`). The open items below are targets of the specification that sign-off does not judge.

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup, ss_100C_1v60 | slack >= 0 at 9.615 ns | sign-off +0.056 ns; flow +0.023 ns | 16 |
| hold, ff_n40C_1v95 | slack >= 0 | sign-off +0.109 ns; flow +0.113 ns | 16 |
| shift mode, 40 ns clocks | slack >= 0 | sign-off setup +8.923 ns at ss, hold +0.109 ns at ff | 16 |
| size | about 90,000 cells | 91,659 cells at synthesis, 22,956 registers, N_LANES = 6 | 16 |
| outline | 2:1, 52% starting utilization | 3,426.08 x 1,713.04 um; 52.0% at the start, 55.4% placed, 58.4% final (`make measure`) | 16 |
| local density | under about 65% | 67.1% peak in 200 um bins at placement | 16 |
| global route | no overflow on met1 to met4 | 4,750 tracks over after the clock tree, in the row gaps; detailed route 0 violations | 16 |
| DRC deck, LVS, router | clean | 0 DRC deck, LVS passes, 0 router violations | 16 |
| antenna | clean | passes; the ECO rounds added 1 diode | 16 |
| slew, capacitance, fanout | SDC and Liberty limits | passes in both modes at every corner (44 to 86 slew misses before the slew buffers, runs 11 and 14) | 16 |
| static IR drop | 3% per rail, fed at the met5 strap ends | 0.75% (13.4 mV) | 16 |
| power on the workload | reported | 306.3 mW (macros 109.4 mW, clock 52.0 mW, leakage 0.17 mW at tt) | 16 |
| clk_core tree at ss | 150 ps skew target; 0.150 ns at clock pins | insertion 4.50 ns; skew 0.418 ns and port skew 0.205 ns as sign-off reads them (derates included); arrival spread 0.38 ns and worst clock-pin slew 0.136 ns at ss (`make measure`) | 16 |
| tracker update reserve | 1.5 ns at ss | 8.115 ns bound met by +0.55 ns (flow, run 12); timed by sign-off's slack check | 12, 16 |
| throughput | 1,024 clocks per block, 128 windows per lane | block_cycles 1024, 768 windows with 6 lanes | 16 |
| report bound | 5 clocks | report_latency 4 | 16 |
| coverage | 90% lines and branches | 99.5% lines, 99.4% branches | 16 |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30 (93%); control 16 of 20 (80%) | 16 |
| equivalence | final netlist equals the RTL | sign-off equiv and rtl pass; `make equiv-final` proves the stitched final netlist | 16 |
| scan | every chain shifts | 8 chains (3,777 or 3,776 flops on chains 0 to 5, 260 on chain 6, 39 on chain 7) shift through the final netlist (`make scan-flush`) | 16 |

## Status

RTL freeze is declared at commit 71462a9 (`doc/plan.rst`, RTL freeze).

Closed:
- The flow from synthesis to GDS: floorplan, macro and pin placement, power grid, scan stitching, reset and clock trees, routing, two ECO rounds on the routed database (antenna diodes, slew buffers, slew, setup and hold repair), fill and GDS.
- The whole sign-off run of the final layout (run 16, `runs/signoff/run16.txt`) gives SIGNOFF PASS; the earlier whole runs are in `runs/runs.rst` (run 11 failed five checks, run 15 passed with two SRAM clock pins over the flow's own 0.150 ns limit).
- `make test` (CI) runs the flow through the ECO rounds and GDS, the floorplan and scan check, sign-off's layout and timing checks on the result, and the equivalence proofs of the synthesized and the final netlist.

Open:
- Global route reports 4,750 tracks of overflow in the 31.7 um row gaps after the clock tree; detailed route clears it with no violation. Wider gaps moved the overflow into the feed-through channel (run 13).
- Local density peaks at 67.1%, over the 65% aim.
- The layout tool's antenna check and timer miss what OpenROAD's find (a driver's diffusion credit; slew on nets that no timed path crosses); `scripts/antenna_check.tcl` and `scripts/slew_check.tcl` stand in, and the ECO rounds act on their lists.
- The two functional ECOs (hysteresis margin, overrun flag) are specified (`doc/plan.rst`, Engineering changes) and written as patches in `eco/` with their testbench runs; `make eco-src` builds the patched copy in `build/eco/src`, checked by `signoff/gibsons_chan_eco.toml`. Their layout on the routed database is not done.

Known weaknesses of the checks:
- Sign-off's mutant check still counts six survivors of run 16. The table in Mutants below gives what answers each; `chan_lane.sv:115` and `chan_fft.sv:273` are still open, with proofs that end with no answer.
- Sign-off's mutant check no longer sees `chan_out.sv:95` ('grant != 0' stuck at 1) caught, since the round-robin order is checked by the output unit's bench (`tests/unit/out`) and not at the port, where `doc/interface.rst` leaves the order free. With the round-robin check moved, `signoff run --only mutants` on the run-16 draw gives 28 of 30 and 15 of 20 in control (75%, the bar is 70%), against 16 of 20 in run 16.
- `make equiv` and `make equiv-final` prove the netlists with `golden_x: dont_care`, since the RTL reads arrays out of range (dispatch slots, lane result entries) in states that reset does not reach. The mutant proofs take the same setting.
- The bench infers the sweep rotation from the set of the first N_LANES beats of block 1, which rests on the sweep and dispatch rules of `doc/plan.rst` and not on `doc/interface.rst`.
- The tracker unit bench emulates the lanes and the output FIFO, so its S5 run (`overrun`) checks dispatch against that model and not against the RTL of the lanes and `chan_out`.

## Mutants

Run 16's mutant check (`runs/signoff/run16.txt`) left six mutants alive. Each change stands as a patch in `tests/cases/mutants/`.
A kill is a check that passes on `rtl/` (`make unit-tests`) and fails on a copy with the patch, naming the fault (`make bad-copies`).
A proof runs the equivalence tool on a port view of the mutated module against the same view of the module as written (`make mutant-proofs`, `tools/mutant_equiv.sh`). After the reset, each power-up of the mutant must act as one of the original, with registers free, `golden_x: dont_care`, and data outputs counted only under their valid.

| mutant | change | outcome | make target |
|---|---|---|---|
| `chan_lane.sv:42`, `g_lane[2]` | `~lane_ready` stuck at 1 in `gate_en`, so lane 2's clock gate stays open | killed: the lanes unit bench checks that a lane's gated clock stops in every clock in which the lane holds nothing and is ready (`doc/plan.rst`, Window lanes), and fails with `lane 2 holds nothing, and its clock ran` | `make bad-copies` (`lane_gate_en.patch`) |
| `chan_lane.sv:115`, `g_lane[1]` | `next_en` stuck at 1, so `rd_addr`, `tag_pos` and `tag_coef` load in every clock | open: the proof of `lane_read_view` (read address counted only under `rd_en`) ends with no answer at a 300 s budget (`EQUIV_WALL_S=300`), because no relation between the registers is found. The change shows only on the banks' address pins while their port 1 is off, which no bench sees | `make mutant-proofs-open` |
| `chan_fft_butterfly_ram.sv:99`, `u_butterfly128` | `write_en` never reset, so FFT256B is written at the first edge of a core reset | killed: the transform's unit bench resets the core in traffic and checks every memory enable of the transform and framer in reset (`doc/plan.rst`, Memories), and fails with `memory enables 00000010` | `make bad-copies` (`butterfly128_write_en.patch`) |
| `chan_fft_butterfly_ram.sv:99`, `u_butterfly512` | the same in FFT512 | killed as above, with `memory enables 00100000` | `make bad-copies` (`butterfly512_write_en.patch`) |
| `chan_fft.sv:273` | `if (stream_valid[9])` always taken, so `spec_pos`, `spec_data`, `spec_parity` and `spec_discard` load in every clock | open: the proof of `fft_output_view` (position fields counted only under `spec_valid`) ends with no answer at a 300 s budget (`EQUIV_WALL_S=300`), because no relation between the registers is found. The units that take these outputs read them only under `spec_valid` (`chan_banks.sv`, `chan_dispatch.sv`, `chan_tracker.sv`; read, not proved), so no bench sees the change | `make mutant-proofs-open` |
| `chan_sram_256x32.sv:34`, `u_bank7` | `p1_read_pending` stuck at 1, so `p1_rdata` loads in every clock | proved for `sram_read_view`, in which port 1's read data counts in the clock after its registering edge. The crossbar and the lanes read it only then (`chan_xbar.sv`, `chan_lane.sv`; read, not proved). The proof fails, as it must, on an inverted read enable | `make mutant-proofs` |
| `chan_out.sv:95` (caught in run 16) | `grant != 0` stuck at 1, so the priority returns to lane 0 after a clock with no grant | killed by the output unit's bench, which checks the round-robin rule of `doc/plan.rst` (Output) in every clock, and fails with `res_ready 000100, lane 5 due` | `make bad-copies` (`out_grant_priority.patch`) |

## Use

| command | what it does |
|---|---|
| `make test` | the test command: model tests; the project's own checks (`make test-checks`); sign-off of lock, design, bench, coverage and mutants; the flow through routing, the ECO stage and GDS; the floorplan and scan check; sign-off's layout and timing checks on the routed layout; the equivalence proofs of the synthesized and the final netlist |
| `make synth`, `make floorplan`, `make place` | synthesis and the layout stages through placement, into `build/base` |
| `make scan`, `make cts`, `make route`, `make eco`, `make finish` | scan stitching, clock and reset trees, routing, the ECO stage on the routed database, fill and GDS |
| `make measure`, `make check-floorplan`, `make scan-flush` | clock skew, latency and slew per corner, utilization, the congestion map and the layout picture; floorplan and scan targets; a shift through every chain of the final netlist |
| `make equiv`, `make equiv-final` | equivalence of the synthesized and of the final netlist to the RTL |
| `make views` | the hand-off views of the final layout (GDS, LEF, Liberty at ss, tt and ff, netlist, SPEF, SDC of each mode) and their checks, into `$(BUILD)/views`; `BUILD=build/eco` for the ECO revision |
| `make signoff` | every stage from a clean checkout, the measurements and the scan flush, and the whole sign-off run |
| `make test-checks` | the project's own checks below (part of `make test`); about 3 minutes from an empty build folder, most of it in building the benches |
| `make xcheck` | the four-state check: no control output unknown after reset, and no register that the RTL resets unknown in reset or after it |
| `make unit-tests` | the unit benches of the register port, transform, lanes, tracker and dispatch, and output |
| `make bad-copies` | each check above on a changed copy of the RTL, where it must fail and name the fault: `sweep_armed` without its reset, the overrun condition without its window-close term, and four mutants |
| `make mutant-proofs`, `make mutant-proofs-open` | the equivalence proofs of surviving mutants; the second holds the proofs that end with no answer, and runs outside CI |

Each stage restarts only when the content of its inputs changes.
`build/` may be a link to a folder elsewhere.

The project needs the installed `signoff` command (the project's sign-off, configured in `signoff/gibsons_chan.toml` with the locked limits in `signoff/gibsons_chan.limits.toml`), the sky130A PDK with its SRAM macros in `$PDK_ROOT`, OpenROAD (pictures and the antenna check), Verilator, Icarus Verilog, KLayout and Python 3 with NumPy and pytest.
The synthesis, layout, simulation and equivalence tools and their versions are listed in `tools/README.rst`.

## Documents

| file | content |
|---|---|
| `doc/plan.rst` | the specification: data path arithmetic, tracker, dispatch, clocks, resets, memories, latencies, sizing, floorplan, power grid and clock trees |
| `doc/interface.rst` | ports, handshakes, registers and the outcome of requests that meet |
| `doc/design_review.rst` | review findings with their fixes and tests |
| `doc/integration.rst` | outline, pins, clocks, resets, supplies, scan and views for chip integration |
| `runs/runs.rst` | the table of runs and the record of each run that decided something |
| `runs/signoff/` | excerpts of the whole sign-off run's report |
| `tools/README.rst` | tool versions and which tool runs each step |
