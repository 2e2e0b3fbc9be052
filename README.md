# Gibsons-CHAN

Gibsons-CHAN is the Doppler-tracking overlap-save channelizer of a low-orbit IoT gateway SoC.
It takes one 52 MS/s complex feed on `clk_core` (104 MHz), forms a 1,024-point spectrum every 512 samples, and cuts an 8-bin window for each open burst out of it through six window lanes.
Each window gives 4 samples, so each burst's stream runs at 406.25 kS/s.
A burst tracker of 1,024 entries moves each window as Doppler walks the burst across bins.
The block is one flat level on sky130hd with 14 SRAM macros and about 92,000 cells.
It comes in three revisions: the base; the ECO revision, with a hysteresis margin on the window step (HYST, 0x10) and a sticky overrun flag (OVRN, 0x11), made as two ECOs on the base's routed database; and the third revision, with work-conserving dispatch (ECO 3, ID revision 0x03), made as one more ECO on the ECO revision's routed database.

![Routed layout](runs/layout.png)

The picture is the routed layout of the base, run 33 (commit 1d0337a, `runs/runs.rst`), drawn by `make measure`: macro rows along the north and south edges ending in the tracker memories TRK0 and TRK1, FRM and FFT512 at the west end of the band among the transform's logic, the crossbar, lanes and output in the band to the east, and the feed-through channel in the middle.
`clk_core` enters at the foot of the channel on the south edge.

![clk_core tree](runs/clk_core_tree.png)

The second picture is run 33's `clk_core` tree, drawn by `make measure` (`flow/clock_picture.tcl`): the trunk in red from the clock port's two cells up the channel to the eight taps, the clock gates and their copies marked G, and the tree builder's nets in green (its last nets to the register pins are left out).

The current layouts are run 33 (base, commit 1d0337a), run 34 (ECO revision, commit f8019c9) and run 35 (third revision, commit 76d5f3d).
Each gives SIGNOFF PASS at every target of the requirements in its whole sign-off run, the base with 29 checks and the other two with 30, recorded in `runs/signoff.csv` (`runs/signoff/run33.txt`, `run34.txt`, `run35.txt`).
Release 1.4 (commit f5042e6, tagged `release-1.4`) is the last recorded release; its three layouts equal runs 33, 34 and 35 (`runs/runs.rst`, Release 1.4).
The project's own clock-pin check (`make measure`) fails at ss on two SRAM clock pins of every revision and on one leaf of the ECO and third revisions.
The design is not signed off against the plan's 0.150 ns at those pins, its 3.0 ns insertion aim or its clock power aim (Open below; `signoff/pending`).

## Targets and results

Figures name their run in `runs/runs.rst` and the commit of their inputs.
Sign-off figures come from the whole runs of `signoff run signoff/gibsons_chan.toml` (base, run 33), `signoff run signoff/gibsons_chan_eco.toml` (ECO revision, run 34) and `signoff run signoff/gibsons_chan_eco3.toml` (third revision, run 35), excerpted in `runs/signoff/` with their worst paths and recorded in `runs/signoff.csv`.
The flow's figures come from its final report, `build/*/reports/6_final_timing.rpt`: OpenSTA in OpenROAD on the final DEF and OpenRCX's extraction, each mode and corner in a session of its own (`flow/final_timing.tcl`, commit 8c3ef77; `runs/flow_timing.rst`).

| target | specification | base, run 33 | ECO revision, run 34 | third revision, run 35 |
|---|---|---|---|---|
| clk_core setup, ss_100C_1v60 | slack >= 0 at 9.615 ns | sign-off +0.584 ns; flow +0.584 ns | sign-off +0.058 ns, in the tracker update stage (`u_tracker.g_memory[1].u_update`); flow +0.058 ns | sign-off +0.052 ns; step 6_eco3 +0.051 ns |
| hold, ff_n40C_1v95 | slack >= 0 | sign-off +0.114 ns; flow +0.114 ns | sign-off +0.114 ns; flow +0.114 ns | sign-off +0.114 ns |
| shift mode, 40 ns clocks | slack >= 0 | sign-off setup +9.001 ns at ss, hold +0.114 ns at ff; flow +9.001 ns and +0.114 ns | sign-off setup +8.988 ns at ss, hold +0.114 ns at ff; flow +8.988 ns and +0.114 ns | sign-off setup +8.988 ns at ss, hold +0.114 ns at ff |
| size | about 90,000 cells | 91,659 cells at synthesis, 22,956 registers, N_LANES = 6 | 90,213 cells in the patched RTL's synthesis; the layout is the base's with the two ECO steps | 89,307 cells in the patched RTL's synthesis; the layout is the ECO revision's with step 6_eco3 |
| outline | die at most 5,870,000 um2, width over height 1.98 to 2.02 | 3,426.08 x 1,713.04 um (5.869 mm2, 2.00) | the same, kept by `[frozen]` | the same, kept by `[frozen]` |
| utilization | 52% at the start | 52.0% at the start, 55.0% placed, 59.1% final (`make measure`) | the base's placement, with 515 cells added, 250 removed, 13 resized and 14 moved by the two ECO steps (sign-off's frozen figures) | the ECO revision's placement, with 238 cells added, 18 removed, 22 resized and 12 moved by ECO 3 |
| DRC deck, LVS, router | clean | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 |
| antenna | clean | pass | pass | pass |
| slew, capacitance, fanout | SDC and Liberty limits | pass in both modes at every corner | pass | pass |
| static IR drop | 3% per rail | 0.76% (13.6 mV) | 0.76% (13.7 mV) | 0.76% (13.7 mV) |
| power on the workload | reported | 310.9 mW (macros 109.3 mW, clock 56.4 mW) | 311.2 mW (macros 109.3 mW, clock 56.5 mW) | 311.4 mW (clock 56.6 mW) |
| clock-pin slew | 150 ps at tt (sign-off) | sign-off 83.7 ps at tt | sign-off 94.7 ps at tt | sign-off 94.7 ps at tt |
| throughput | 1,024 clocks per block, 128 windows per lane | block_cycles 1024, 768 windows with 6 lanes | block_cycles 1024, 768 windows | block_cycles 1024, 768 windows |
| report bound | 5 clocks | report_latency 4 | report_latency 4 with the new update | report_latency 4 |
| coverage | 90% lines and branches | 99.5% lines, 99.4% branches | 99.8% lines, 99.7% branches | 99.8% lines, 99.7% branches |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30 (93%); control 15 of 20 (75%) | 28 of 30 (93%); control 15 of 20 (75%) | 28 of 30 (93%); control 14 of 20 (70%) |
| equivalence | final netlist equals the RTL | sign-off equiv and rtl pass, the clock gate copies among them; `make equiv-final` proves the stitched final netlist with each copy read as its gate | sign-off equiv and rtl pass; `make equiv-final BUILD=build/eco` passes, each copy read as its gate | sign-off equiv and rtl pass; `make equiv-final` passes (30 s) |
| scan | every chain shifts | 8 chains (3,777 or 3,776 flops on chains 0 to 5, 260 on chain 6, 39 on chain 7) shift through the final netlist (`make scan-flush`) | 8 chains shift through the final netlist (`make scan-flush BUILD=build/eco`); run 26's chains hold 3,781, 3,776, 3,777, 3,776, 3,781, 3,780, 260 and 39 flops | 8 chains shift through the final netlist, of the ECO revision's lengths |
| ECO size | at most 300 cells added or moved per ECO | | ECO 1: 288 added or moved (steps' count); ECO 2: 252. Sign-off's frozen figures for the whole revision: 515 added, 250 removed, 13 resized, 14 moved (the steps' own frozen runs were not made for run 34) | ECO 3: 251 added or moved (step's count: 239 added, 12 moved, 22 resized, 18 removed) |

The plan's aims and the project's own checks:

| aim or check | plan | base, run 33 | ECO revision, run 34 | third revision, run 35 |
|---|---|---|---|---|
| global route | no overflow on met1 to met4 before detailed routing | 2,754 tracks over after the clock tree, in the row gaps (`signoff/pending`; run 24: 2,648); detailed route 0 violations | incremental routes of the ECO steps | the ECO revision's, with step 6_eco3's incremental route |
| local density | under 65% | not recorded for run 33; run 20: 63.6% peak in 200 um bins at placement (`runs/runs.rst`, Run 20) | placement of the base | placement of the base |
| clk_core insertion and skew at ss | under 3.0 ns and under 0.30 ns | sign-off latency 3.727 ns (aim missed, `signoff/pending`), skew 0.222 ns, port skew 0.077 ns (run 24: 3.858, 0.324 and 0.152 ns) | sign-off latency 3.733 ns, skew 0.227 ns, port skew 0.074 ns | sign-off latency 3.733 ns, skew 0.236 ns, port skew 0.073 ns |
| clock-pin slew at every corner (`make measure`) | 0.150 ns at register and SRAM clock pins, 0.250 ns at every other tree pin | fails at ss on two SRAM clock pins: `u_tracker.u_trk1.u_macro/clk0` 0.173 ns, `u_fft.u_fft256b.u_macro/clk0` 0.155 ns; every other tree pin within its limit at ss, tt and ff (0.220 ns at the worst); tt and ff pass | fails at ss on the base's two SRAM pins and on nine register clock pins of one `u_tracker.g_memory[1].u_update` leaf (0.154 ns) that ECO 1's flops joined; every other tree pin within its limit; tt and ff pass | fails at ss on the same 11 pins as the ECO revision (0.173, 0.155 and 0.154 ns); tt and ff pass |
| clock power on the workload | under run 24's 52.7 mW | 56.4 mW (aim missed, `signoff/pending`) | 56.5 mW | 56.6 mW |
| tracker update stage | 1.5 ns kept in the base for the hysteresis compare | the stage meets its bound of 8.115 ns (the period less 1.5 ns) in sign-off's slack check | timed to the full period (`constraints/eco_func.sdc`); it meets it in sign-off's slack check | as in the ECO revision; it meets it in sign-off's slack check |
| ECO setup margin | 50 ps at ss on the changed paths (`flow/eco_functional.tcl`) | | +0.058 ns at the worst changed path at sign-off, in the tracker update stage; with every old cell held the steps left it 0.104 ns short (run 33's ECO revision) | +0.052 ns at sign-off, `cfg_addr[6]` to `u_regs.rdata_hold[2]`, in the cone of the ID read that ECO 3 changes; step 6_eco3 +0.051 ns |

## Status

RTL freeze is declared at commit 71462a9 (`doc/plan.rst`, RTL freeze).
The ECO revision's RTL and bench changes are the patches in `eco/`, which `make eco-src` applies to a copy; the third revision's are those and the patches in `eco/eco3/` (`make eco3-src`). `rtl/` and the base's scripts are unchanged by them.

Releases, each made from a clean clone with an empty HOME by `make -j2 signoff SIGNOFF_FLAGS=--release` (`-j3` for release 1.4; `runs/runs.rst`, Release 1.0 to Release 1.4; excerpts in `runs/signoff/release*.txt`):

| release | commit | time | sign-off, base and ECO revision | own checks | layouts |
|---|---|---|---|---|---|
| 1.0 | 7870ddf | 2 h 0 min | SIGNOFF PASS (30, 31 checks) with the record check | all pass; `make measure` read the layout tool's extraction | runs 20 and 23 |
| 1.1 | 35e8e9d, `release-1.1` | 1 h 54 min | SIGNOFF PASS (30, 31) with the record check | all but `make measure` at ss pass | runs 24 and 26 |
| 1.2 | ba325e4, `release-1.2` | 1 h 33 min | SIGNOFF PASS (30, 31) with the record check | all but `make measure` at ss pass | runs 24 and 26 |
| 1.3 | 5202bc4, `release-1.3` | 2 h 9 min | SIGNOFF PASS (30, 31) with the record check | all but `make measure` at ss pass | runs 33 and 34 |
| 1.4 | f5042e6, `release-1.4` | 2 h 37 min, `make -j3` | SIGNOFF PASS (30, 31, 31) for the base, ECO and third revisions, each with the record check | all but `make measure` at ss pass | runs 33, 34 and 35 |

Closed:
- The base, run 33 (commit 1d0337a): floorplan, macro and pin placement, power grid, scan, reset trees, the `clk_core` trunk and trees, routing, two ECO rounds on the routed database (antenna diodes and buffers, slew buffers, slew, setup and hold repair), fill and GDS. Its whole sign-off run gives SIGNOFF PASS (29 checks, `runs/signoff/run33.txt`); on release 1.3's rebuild of it `make check-floorplan`, `make scan-flush`, `make views` and `make equiv-final` pass.
- Release 1.3's clock structure (`doc/plan.rst`, Clock trees; `runs/runs.rst`, Release 1.3), reviewed before it was built (`doc/design_review.rst`, C1 to C9). Every input, the clock ports too, keeps the SDC's buf_2 driver, which the locked port limits name (C1). Each clock port drives a clkbuf_4 and a clkbuf_16 at the row nearest its pin, and its net reads 0.191 to 0.201 ns at ss (run 33; 0.232 to 0.892 ns in run 27 with the same buf_2). The SDC and the hand-off SDC state `set_max_transition 0.250 -clock_path` on every clock, and `make measure` finds every tree pin within it at ss, tt and ff in both modes (runs 33 and 34, 0.220 ns at the worst). The nine clock gates with more than 256 registers have 53 copies amid their registers (`flow/gate_clones.tcl`); the trunk takes 450 um pieces and a net for the gates at each tap; tree nets over 0.230 ns after routing get larger drivers (`flow/eco.tcl`). Sign-off skew is 0.222 ns and port skew 0.077 ns in run 33, against 0.324 and 0.152 ns in run 24.
- The flow's timing reads what sign-off reads: every stage after detailed routing extracts with OpenRCX, and the final report is OpenSTA's, each mode and corner in a session of its own (`runs/flow_timing.rst`). In runs 33 and 34 the final report gives sign-off's slacks in `func` and `shift` (table above).
- The two ECOs: specified in `doc/plan.rst` (Engineering changes) and `doc/interface.rst`, reviewed (`doc/design_review.rst`, E1 to E8), modelled, patched, tested by the ECO revision's bench (`make test-eco-bench`, in CI), and laid out as two scripted steps on the base's routed database (`make eco-finish`, `doc/plan.rst` ECO steps). The steps repair the changed paths to 50 ps of setup slack at ss by sizing, the old driver of each changed net included (`flow/eco_functional.tcl`), and read the layout's clock gate copies as their gate (`scripts/eco_diff.py`).
- The third revision, run 35 (commit 76d5f3d) on run 34's routed database (`doc/plan.rst`, Work-conserving dispatch; `runs/runs.rst`, Release 1.4). A lane with 5 jobs started and not taken (`lane_full`) gets a load only when no lane is free, and a job in such a lane's register moves to a free lane while the queue holds no job of the open window; ID[15:8] reads 0x03. The rule was reviewed before it was built (`doc/design_review.rst`, D1 to D11) and is modelled start by start against the RTL (`model/chan_model.py`, `model/rtl_check`). On 7 `out_ready` patterns the bench counts 12 jobs dropped against the ECO revision's 68, each window's count equal to the model's, and with `out_ready` high it keeps 768 windows per block and the 5-clock report bound. Step 6_eco3 splices 156 cells of fill logic in front of the old queue-head and lane-load nets (`scripts/eco_splice.py`, `eco/eco3/fill_splice.sv`), where `scripts/eco_diff.py` alone built 1,124 cells: 251 cells added or moved, no flop added, no tree cell touched (`[frozen]`), setup +0.052 ns at sign-off. Its whole sign-off run gives SIGNOFF PASS (30 checks, `runs/signoff/run35.txt`); `make scan-flush`, `make views` and `make equiv-final` pass on it, and `make measure` fails at ss on the ECO revision's 11 pins.
- The ECO revision, run 34 (commit f8019c9) on run 33's routed database: steps of 288 and 252 cells added or moved; sign-off's frozen figures for the whole revision are 515 cells added, 250 removed, 13 resized and 14 moved. New flops join existing `clk_core` leaves and scan chains, and `[frozen]` keeps pins, pin order, outline and clock tree. Its whole sign-off run gives SIGNOFF PASS (30 checks) with setup +0.058 ns at ss (`runs/signoff/run34.txt`); `make scan-flush`, `make views` and `make equiv-final` pass on it.
- The route stage's report after global route reads true: 21 nets that global route detours far round an SRAM (over 3 times and 0.05 pF above their placement estimate) are timed on their placement estimate there, and run 33's worst estimate endpoint reads +0.568 ns against -1.836 ns before and +0.587 ns after detailed routing; the routed database is unchanged (`flow/route.tcl`; `runs/runs.rst`, Release 1.4, Global-route report).
- The hand-off views of each revision (`make views`): the timing models carry the derates in every arc, the model check compares the worst bit of each of 26 port groups with the derated flat block within 5 ps at ss, tt and ff, and the block's path exceptions stand in `gibsons_chan.top_exceptions.sdc` (`doc/integration.rst`, Views).
- The timing models give each clock pin the edge that `doc/integration.rst` (Clocks) asks of the top as its `max_transition`: 0.20, 0.12 and 0.09 ns at ss, tt and ff (`VIEW_CLOCK_TRANSITION` in `flow/views.mk`); the model check reads it back and `make views-bad` sees it fail on 1.0 ns and on a missing limit (`doc/design_review.rst`, C2; run 35's views and a copy of run 33's).
- The project's own checks: the four-state check reads every reset register, four of six surviving mutants are killed or proved (Mutants below), the S5 overrun test runs in the tracker bench, the output order is checked in the output unit's bench, `make measure-bad` sees `make measure` fail on a weakened SRAM clock driver (`tests/cases/measure/weak_sram_driver.tcl`), and `make gate-copies-check` sees `tools/equiv_gate_copies.py` fail on a copy with another enable; each of these checks is seen to fail on its bad copy (`make test-checks`, in CI).

Open:
- Global route overflows by 2,754 tracks in the 31.74 um gaps between the SRAMs after the clock tree (run 33; 2,648 in run 24), against the plan's aim of no overflow on met1 to met4 before detailed routing. Three attempts (`runs/grt_attempts.rst`) took it from 5,427; the logic that placement puts into the gaps is the area that the 65% density aim needs, and release 1.3's tap nets and gate copies add 106 tracks. Detailed routing clears it with 0 violations (`signoff/pending`, `global_route_overflow`).
- The `clk_core` insertion delay is 3.727 ns at ss against the plan's 3.0 ns aim (run 33; 3.733 ns in run 34), after three attempts at the tree stage (`runs/runs.rst`, Release 1.3; `signoff/pending`, `clock_insertion`). The skew aim of 0.30 ns is met (0.222 ns, run 33).
- Clock power is 56.4 mW on the workload (run 33; 56.5 mW in run 34) against the aim of staying under run 24's 52.7 mW (`signoff/pending`, `clock_power`).
- `make measure` fails at ss on SRAM clock pins: `u_tracker.u_trk1.u_macro/clk0` 0.173 ns and `u_fft.u_fft256b.u_macro/clk0` 0.155 ns against the plan's 0.150 ns at every corner (run 33; 0.106 and 0.095 ns at tt, where sign-off's 150 ps limit applies and passes). FFT256A, FFT256B, TRK0 and TRK1 clk0 face the core's corners 390 to 425 um from the nearest row (`runs/sram_clock_slews_run33.txt`); the slowest of the four moves from run to run (FFT256A 0.160 ns in run 24). Twenty floorplan trials for release 1.2 did not close it (`runs/runs.rst`, Release 1.2 trials), and release 1.3 made none. In the ECO and third revisions (runs 34 and 35) nine register clock pins of one leaf in `u_tracker.g_memory[1].u_update` read 0.154 ns at ss too, where ECO 1's new flops joined that leaf; the ECO steps add and resize no tree cell (`[frozen]`). The item stands in `signoff/pending` as `clock_pin_slew`.

Known weaknesses of the checks:
- Sign-off's mutant check counts 28 of 30 and 15 of 20 in control. `chan_lane.sv:115` and `chan_fft.sv:273` stay open, with proofs that end with no answer (Mutants below); `chan_out.sv:95` is caught by the output unit's bench, not at the port.
- `make equiv` and `make equiv-final` prove the netlists with `golden_x: dont_care`, since the RTL reads arrays out of range (dispatch slots, lane result entries) in states that reset does not reach. The mutant proofs take the same setting.
- The bench infers the sweep rotation from the first N_LANES beats of block 1, which rests on `doc/plan.rst` and not on `doc/interface.rst`.
- The tracker unit bench emulates the lanes and the output FIFO, so its S5 run checks dispatch against that model and not against the RTL of the lanes and `chan_out`.
- The ECO steps match new nets to old ones by random simulation (`scripts/eco_diff.py`); only the equivalence checks show a result right. In step 2, gate matches gave `u_dispatch.dsp_overrun` a wrong next state that 32,768 vectors did not show, so step 2 matches register, port and macro outputs only.
- The ECO bench reaches offset T-1 only in the model's tests, and checks a register-port reset cut into a write for HYST only (`doc/design_review.rst`, E1 and E4).
- The repairs run in the layout tool, whose timer reads some state-dependent arcs slower than OpenSTA (o22ai_1 B2 to Y by 65 ps, fa_2 B to SUM by 121 ps); on run 24 six of the 20 worst endpoints read 41 to 128 ps under sign-off in that timer (`tools/README.rst`, section Timer; `runs/flow_timing.rst`, Timer). The repairs act early there, never late.
- The clock tree repair after routing (`flow/route.tcl`) evens out the routed tree on the layout tool's own extraction (`tools/README.rst`, section Extraction).
- The four SRAM clock pins about 400 um from a row (FFT256A, FFT256B, TRK0 and TRK1 clk0) take a clkinv_8 into a clkinv_16 (`flow/cts.tcl`), and their slew follows the route: 0.133 to 0.160 ns at ss in run 24, 0.139 to 0.173 ns in run 33. Where a clkbuf_16 drove such a pin (trials T12 to T19), the tree builder ended its net with an inverter pair at the driver's end, whose last net did not keep the met3-met4 rule, and the pins read 0.153 to 0.257 ns (`runs/runs.rst`, Release 1.2 trials).
- The views' exceptions file holds bounds per corner, so a top session that times several corners at once cannot use one set; the file assumes that every path from a pin at one clock falls under the same exception, which holds here and is not checked (`doc/integration.rst`, Views).
- `make equiv-final` reads each clock gate copy as its gate (`tools/equiv_gate_copies.py`), since the checker found no partner for the copies' registers and ended without an answer after 900 s on runs 32 and 33 (with `cloned_gates: allow` and `clock_gates: as_enables` as well). The script merges a copy only where its CLK, GATE and SCE nets reach the gate's through buffers and inverters of the same parity (seen to fail on `tests/cases/equiv/gate_copies_bad.v`, `make gate-copies-check`); the copies themselves are proved by sign-off's equiv check, which passes.
- `scripts/eco_diff.py` reads the copies as their gate too, after checking on its random vectors that each copy's CLK, GATE and SCE carry the gate's functions. The check stops on `tests/cases/eco/gate_copies_new_bad.v`, a copy with another enable, and passes on `tests/cases/eco/gate_copies_new_good.v`, each against `tests/cases/eco/gate_copies_old.v` (`make eco-diff-copies-check`, in `make test-checks`). A copy whose inputs differ from the gate's only on a pattern that the random vectors miss passes the check.
- The tree builder aims its own nets at 0.200 ns during the build (`flow/cts.tcl`), a setting of the flow and not of the SDC; the trial that showed it worked on a different placement (trials zb and zc, `runs/runs.rst`, Release 1.3).
- Trials a to w of release 1.3 ran on the placement of a synthesis with a 0.150 ns input edge at the clock ports, which the locked port driver then ruled out; their figures compare among themselves only.
- In the base and the ECO revision, a full lane still takes jobs into its next-job register, and such jobs are dropped at the window's end while other lanes may be free; OVRN reports it in the ECO revision, and the third revision's dispatch is work-conserving.
- The third revision's idle-lane probe reads `chan_dispatch` and the lanes' `owed`, which sign-off's bench may not reach, so it runs only in `make dispatch-after` and `make dispatch-before` (in `make test`); inside sign-off the rule is checked by the exact drop counts. No report arrives during the dispatch patterns, and no job is refused by a full queue in them; the model's close reports stand in for the first (`model/rtl_check`).
- The third revision leaves one case of idle lanes: a fill goes to the lowest free lane while it is still reading, and a job in such a register waits for that lane's reads to end while a higher lane may be idle (`doc/design_review.rst`, D4).
- In the model, the third revision drops one job more than the ECO revision in one of 38 back-pressure runs (991 against 990, one queue refusal after a stall); the test stands as a strict xfail in `model/test_chan_model.py`.
- Sign-off's mutant check in the third revision's configuration counts control mutants at 14 of 20 (70%), on the bar. It leaves `chan_dispatch.sv:341` alive (the fill's write of `next_parity`): every flush writes all six `next_parity` registers with the open window's parity and every fill writes the same value, so no run can tell it from the RTL; no proof was made.
- Step 6_eco3 finds the old nets by their function on random vectors (`eco/eco3/splice_roles.py`); the spliced netlist is compared with the patched RTL's synthesis by `scripts/eco_diff.py` and the final netlist is proved by `make equiv-final` and sign-off's equiv and rtl checks, which pass.

Seen and left alone:
- The layout tool's antenna check and timer miss what OpenROAD's find (a driver's diffusion credit; slew on nets that no timed path crosses); `scripts/antenna_check.tcl` and `scripts/slew_check.tcl` stand in, and the ECO rounds act on their lists (`tools/README.rst`, section Sessions in OpenROAD).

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
| `make test` | the test command: model tests; the project's own checks (`make test-checks`); sign-off of lock, design, bench, coverage and mutants; the ECO revision's and the third revision's benches (`make test-eco-bench`, `make test-eco3-bench`, `make dispatch-after`); the flow through routing, the ECO stage and GDS; the floorplan and scan check; sign-off's layout and timing checks on the routed layout; the equivalence proofs of the synthesized and the final netlist |
| `make synth`, `make floorplan`, `make place` | synthesis and the layout stages through placement, into `build/base` |
| `make scan`, `make cts`, `make route`, `make eco`, `make finish` | scan stitching, clock and reset trees, routing, the ECO stage on the routed database, fill and GDS |
| `make measure`, `make check-floorplan`, `make scan-flush` | clock skew, latency and slew per corner, utilization, the congestion map, the layout picture and the clk_core tree picture; floorplan and scan targets; a shift through every chain of the final netlist |
| `make finish` | also writes the final timing report, `$(BUILD)/reports/6_final_timing.rpt`: OpenSTA per mode and corner on OpenRCX's extraction |
| `make equiv`, `make equiv-final` | equivalence of the synthesized and of the final netlist to the RTL |
| `make views` | the hand-off views of the final layout (GDS, LEF, Liberty at ss, tt and ff with the derates, netlist, SPEF, SDC of each mode, the top's exceptions file) and their checks, into `$(BUILD)/views`; `BUILD=build/eco` for the ECO revision; `make views-bad` shows the model check failing on three bad inputs |
| `make -j3 signoff` | the three revisions from a clean checkout: the base's stages, its own checks (`make measure`, `make check-floorplan`, `make scan-flush`, `make views`, `make equiv-final`) and its whole sign-off run; the ECO revision's steps and the same checks beside it, then the third revision's; then the ECO revision's and the third revision's whole sign-off runs, one at a time. `SIGNOFF_FLAGS=--release` for a release |
| `make eco-src`, `make eco-synth` | the frozen RTL and bench with the patches of `eco/` applied, in `build/eco/src`, and its synthesis |
| `make eco-finish` | the two ECO steps on the base's routed database (`flow/eco_layout.mk`), then fill and GDS, into `build/eco`; each step fails over 300 cells added or moved |
| `make test-eco-bench`, `make test-eco-function` | sign-off's bench, and coverage and mutants, on the ECO revision's patched copy |
| `make eco3-src`, `make eco3-finish` | the third revision's patched copy in `build/eco3/src`; its step 6_eco3 on the ECO revision's routed database, then fill and GDS, into `build/eco3` (other targets take `BUILD=build/eco3 ECO_BUILD=build/eco3 ECO_REVISION=3`) |
| `make test-eco3-bench`, `make test-eco3-function` | sign-off's bench, and coverage and mutants, on the third revision's patched copy |
| `make dispatch-after`, `make dispatch-before` | the dispatch test with the idle-lane probe on the third revision (passes) and on the ECO revision's RTL (must fail, and drop more in every pattern) |
| `make test-checks` | the project's own checks below (part of `make test`); `make measure-bad` in it builds the base through `make finish` first |
| `make measure-bad` | `make measure` at ss on a copy of the final layout whose B0 clk0 driver is a clkbuf_1 or clkinv_1; passes only when the check fails and names the pin |
| `make sram-slews` | the slew of each SRAM clock pin at ss, tt and ff with its driver and distance, in `$(BUILD)/reports/sram_clock_slews.txt` |
| `make xcheck` | the four-state check: no control output unknown after reset, and no register that the RTL resets unknown in reset or after it |
| `make unit-tests` | the unit benches of the register port, transform, lanes, tracker and dispatch, and output |
| `make bad-copies` | each check above on a changed copy of the RTL, where it must fail and name the fault: `sweep_armed` without its reset, the overrun condition without its window-close term, and four mutants |
| `make mutant-proofs`, `make mutant-proofs-open` | the equivalence proofs of surviving mutants; the second holds the proofs that end with no answer, and runs outside CI |

CI (`.ci/run`, `make test`) runs the benches of all three revisions, the idle-lane probe on the third and on the ECO revision's RTL, and the base's flow; the layouts, own checks and whole sign-off runs of the ECO and third revisions run only in `make signoff`. A clean-clone run of `.ci/run` on commit f5042e6 with an empty HOME passed in 48 minutes.
Each stage restarts only when the content of its inputs changes.
`build/` may be a link to a folder elsewhere.

The project needs the installed `signoff` command (the project's sign-off, configured in `signoff/gibsons_chan.toml` with the locked limits in `signoff/gibsons_chan.limits.toml`), the sky130A PDK with its SRAM macros in `$PDK_ROOT`, OpenROAD (extraction, the final timing report, pictures, the antenna and slew checks), Verilator, Icarus Verilog, KLayout and Python 3 with NumPy and pytest.
The synthesis, layout, simulation and equivalence tools and their versions are listed in `tools/README.rst`.

## Documents

| file | content |
|---|---|
| `doc/plan.rst` | the specification: data path arithmetic, tracker, dispatch, clocks, resets, memories, latencies, sizing, floorplan, power grid and clock trees |
| `doc/interface.rst` | ports, handshakes, registers and the outcome of requests that meet |
| `doc/design_review.rst` | review findings with their fixes and tests |
| `doc/integration.rst` | outline, pins, clocks, resets, supplies, scan and views for chip integration |
| `runs/runs.rst` | the table of runs and the record of each run that decided something |
| `runs/signoff/` | excerpts of the whole sign-off runs' reports with their worst paths (releases 1.0 to 1.4, runs 33 to 35, and earlier runs), written by `scripts/signoff_excerpt.py` |
| `runs/grt_attempts.rst`, `runs/clock_structure.rst` | the global-route attempts and the clock structure, with their figures |
| `runs/flow_timing.rst` | the flow's timing against sign-off's: cause, change and endpoints before and after; the headers of `runs/flow_timing_run23.txt` and `runs/flow_timing_run24.txt` are written by `scripts/flow_timing_compare.py` (run 23's header alone, with `--rewrite-header`, since its sign-off timing folder is gone) |
| `eco/` | the two ECO patches of the RTL and the bench patch, and the make include that applies them; `eco/eco3/` the third revision's RTL and bench patches and the module and roles file of its splice |
| `tools/README.rst` | tool versions and which tool runs each step |
