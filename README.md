# RICH ring-finder trigger tile

Production image of an eight-radius RICH ring-finder trigger tile for the Lattice
LFE5U-85F in the CABGA554 package at speed grade 7, built with Yosys (read_slang),
nextpnr-ecp5 and ecppack. The tile receives the hits of each event from eight front-end
boards on 240 Mb/s LVDS links, votes every hit into circle-center accumulators for eight
radii, finds rings by peak search and hit stripping, and sends center, radius and count
of each ring on four LVDS lanes. A host sets registers, loads the channel map and the
circle patterns, and drains a hit spy buffer in SDR SDRAM over RGMII Gigabit Ethernet.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | units, formats, rules, registers, host protocol, resets, settings, budgets, model checking |
| `doc/interface.rst` | what is seen at the pins, links and registers, and the outcome where requests meet |
| `doc/pinout.rst` | pin and bank plan |
| `doc/clocks.rst` | clock and reset plan, clock crossings |
| `doc/floorplan.rst` | device grid, the block RAM site map and its trials, the region script and why both are off, the control-set folding and the router's timing-driven rip-up |
| `doc/io_budget.rst` | timing budgets of the SDRAM, RGMII, LVDS and PHY management interfaces |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `runs/` | records of the runs that decided something, failed ones included |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It checks the pins, the clock constraints and the device arguments, lints the RTL with
Verilator and read_slang, runs the model's tests under pytest, runs the unit testbenches
and the top-level testbench, synthesizes the whole design with `synth_ecp5`, runs the
nextpnr pack step and the planted-fault check, and ends with a line `N passed, N failed`
counting those steps. A step that passes while its own summary counts a listed failure (the
top-level testbench with `reset_right`, the model tests with their expected failure) is
counted apart, as in `20 passed, 0 failed, 2 known failures`, and named above that line.

Outside CI:

| Target | Runs |
|---|---|
| `make model` | the Murphi models of the builder protocol and the vote pipeline (rumur, about 5 minutes) |
| `make rate` | 20,000 events of the generator at 40 kHz through the tile in Verilator, ten parts on ten cores, with the figures against the bars (about 40 minutes) |
| `make full` | every release step side by side (`scripts/run_full.py`): synthesis, the CI steps, the Murphi models, place and route on four seeds with the hold check, the bitstream of the committed seed, the long top-level runs, the release checks (netlist smoke test, four-state run, line coverage) and the rate runs, each reported, ending with `N passed, N failed` and the known failures counted apart as in `make test` |
| `python3 -m model.stats`, `python3 -m model.queue` | the ring-finding statistics and the queue estimate |

`build/` holds every output. Each stage is redone when the content of its inputs changes,
not their dates.

## Status

The figures below come from the commits and runs named with them. `runs/` holds the
records. Release 2.0 is commit 20196ed, run with `make full` from a clean clone
(`runs/release-2.0.rst`): `6 passed, 0 failed, 2 known failures` in 53.1 minutes; every
clock and hold met on seeds 1 (committed), 2 and 3, and router2 did not converge on seed 4
within the 45-minute time-out. Release 2.0 adds to release 1.3 the ring quality word in
bits 15:0 of every ring word, with VERSION raised to 0x00020000, and the peak finder's
storage partitioned by plane (`scan_slice`). `constraints/pins.lpf` and
`constraints/clocks.lpf` are those of release 1.3. The rows below give release 2.0 unless
they name another run; release 1.3 (commit d6fcd22, `runs/release-1.3.rst`) is named where
it is compared.

| Target | Status | Figure and source |
|---|---|---|
| Full size on the LFE5U-85F, real I/O | built | all units at full width, 70 port bits on their planned balls; synthesis gives 44,886 LUT4, 5,840 CCU2C, 1,309 DPR16X4, 47,426 flip-flops, 193 DP16KD and 37 MULT18X18D, the control-set folding adds 471 LUT4, and nextpnr packs 67,617 of 83,640 logic cells (80 %); release 1.3 packed 65,589 (78 %) |
| Every clock met, hold too | met on three of four seeds | seed 1 (committed): clk_core 93.44, clk_eth 132.63, clk_sdram 119.43, sclk_link_l 73.76, sclk_link_r 79.46, rgmii_rxc 155.04 MHz; seed 2: 80.24, 136.63, 111.67, 79.40, 86.15, 151.81 MHz; seed 3: 79.13, 126.41, 127.08, 69.31, 80.22, 188.61 MHz; hold met on all three (worst 0.228 ns); seed 4 not routed, 9,944 overused wires at the time-out (`runs/release-2.0.rst`) |
| Bitstream packs | met | `make bit` packed seed 1 (1,775,154 bytes) |
| Pins and banks | met | `make check`: 70 port bits on the planned balls, bank, pair and clock-pin checks pass |
| Top-level testbench against the model | 50 of 51 pass, 1 listed | long runs: `51 passed, 0 failed, 1 known failure`, `reset_right` listed. Every test compares every output word, the quality field included, and checks the late rule from the last hit at the pins |
| Ring finding at least 95 % efficiency, under 0.02 fakes per event | **not met** | 92.7 % and 0.077 fakes per event with the built rule on the confirming sample (seed 5000), 93.0 % and 0.073 on the tuning sample (`python3 -m model.stats`, commit 754851c, `runs/model-stats.rst`) |
| 40 kHz, bank occupancy at most 40 %, under 0.1 % late, no drop | met in simulation | `make rate`: 20,000 events at 40 kHz Poisson in Verilator, every output word equal to the model's, busiest plane 35.2 %, none late, none dropped, mean latency 19.12 us, 99.9th percentile 78.47 us, longest 97.34 us; release 1.3: 18.63, 77.67 and 96.18 us; queue estimate with the slices and the quality word 36.4 % and 50 in 10^6 late, all flagged (`runs/model-queue.rst`, commit d6f5a1b) |
| Four back-to-back 64-hit events inside 100 us | met in simulation | burst of the rate runs: 60.17, 70.59, 80.97 and 91.22 us from the last hit at the pins to the trailer end, with the burst opening the run; the same events after an earlier one (`back_to_back_running`, commit d6f5a1b) end at 67.1 us; release 1.3: 59.42 to 90.43 us (`doc/spec/budgets.rst`) |
| Late flag from the last hit | met in simulation | every top-level test checks every frame; `stall_heavy` flags its results past 100 us; `plant_late` and `plant_flag` fail as they must |
| Per-ring quality word | met | bits 15:0 of the ring word (specification, Quality word); the model's tests, 97 quality runs of `ring_arbiter_tb` and every top-level test and rate run compare it; the arbiter grows by 341 of 5,850 logic cells out of context (5.8 %) and one MULT18X18D (`runs/arbiter-ooc.rst`); median and 90th percentile of matched rings 72 and 93, of fake rings 80 and 106 in 1/256 cell on the confirming sample (`runs/model-stats.rst`) |
| Recovery from clock or link loss within 1 ms | met in simulation | `clock_loss` and `link_loss` pass; every link scans its eye before it is up, about 390 us (`runs/tile-tb.rst`); the PLL pull-in is an assumed figure (`doc/clocks.rst`) |
| Murphi models of the builder protocol and the vote pipeline | pass | `make model`: builder 622,911 states, vote pipeline 357,096 states, every planted model fault fails as expected (`runs/model-check.rst`) |
| Planted faults caught in CI | met | F02, F03, F04, F05 and F08 caught, and F09, F10 and F11 in the quality word's divider; F01 and F06 equivalent, F07 retired with its deleted logic (`tests/faults.tsv`, `runs/quality-tests.rst`) |
| CI within 20 minutes | met | CI steps of release 2.0: `23 passed, 0 failed, 2 known failures` in 4.0 minutes on 8 cores beside the other release steps; `make test` in a clean clone of commit c528516 (release 2.0's RTL and flow) with an empty HOME on 15 cores: `23 passed, 0 failed, 2 known failures` in 8.8 minutes |
| Line coverage at least 90 % | met | 96.5 % (4,536 of 4,701 lines) on the passing top-level tests; release 1.3: 96.2 % |
| Four-state run from reset | met | no unknown on the ports of its report or on 1,110 handshake signals after reset; it failed on commit ae30999, whose register file loaded an access address without reset (`runs/full-run-16.rst`), fixed in c2863c9 (`runs/signoff-checks.rst`) |
| Netlist smoke test | met | `basic` on the synthesized and folded netlist equals the model, quality field included; the cell check compares the narrow, wide and folded netlists of a small design with its RTL; the smoke test failed in release 1.1 on the comparison map of `synth_ecp5 -cmp2softlogic`, which the flow no longer uses (`runs/netlist-smoke.rst`) |

## Known issues

| Item | Reason |
|---|---|
| Timing margins and seeds | release 2.0 meets every clock and hold on seeds 1, 2 and 3, and router2 did not converge on seed 4 (`runs/release-2.0.rst`). The margins are thin on some seeds: clk_eth is met by 0.089 ns on seed 3 and by 0.460 ns on the committed seed. The runs between release 1.3 and release 2.0 (`runs/full-run-17.rst` to `runs/full-run-22.rst`) met every clock and hold on one or two seeds each but never on the committed seed; their misses were mostly a single route of 4 to 9 ns between registers of one unit, in the Ethernet bridge above all, each fixed in the run after. Trials on one netlist showed two causes, which release 2.0 addresses in the flow (`runs/control-set-trials.rst`, `doc/floorplan.rst`): routes that router2 left long, which `--tmg-ripup` re-routes, and flip-flops of single-member control sets that the placer's legalization left far from their logic, which `flow/control_sets.py` folds. Any change of the netlist moves the placement of every seed, so a later netlist can miss on other seeds |
| Timing-driven rip-up on placement misses | when a seed's failing arcs come from the placement, router2 with `--tmg-ripup` keeps ripping them up until `make pnr`'s 45-minute time-out, and the seed is reported as not routed, with its overused wires and failing arcs at the stop but without timing figures (seed 1 of the twenty-first run's netlist stopped with 0 overused wires and 4 failing arcs, `runs/control-set-trials.rst`). nextpnr-ecp5 0.11 has no option that bounds those iterations |
| Constant comparisons from synthesis | the comparison map of `synth_ecp5 -cmp2softlogic` (yosys 0.69) flips the equal case of a comparison whose constant is on the left, which made the netlist smoke test of release 1.1 fail; the flow turns such comparisons round and maps them itself (`flow/compare_map.ys`), and the cell check compares constant comparisons on both sides (`runs/netlist-smoke.rst`). Releases 1.2 and 1.3 were synthesized with that map |
| Router2 convergence | with the partitioned peak finder and no fixed block RAM sites router2 converged on all four seeds of the thirteenth run (1,432 to 1,597 s) on seeds 1, 3 and 4 of the fourteenth (1,402 to 1,640 s), on seeds 1, 2 and 4 of the fifteenth, on seeds 3 and 4 of the sixteenth, on seeds 1, 3 and 4 of the seventeenth, on all four of the eighteenth, on seeds 1 and 2 of the nineteenth, on seeds 2, 3 and 4 of the twentieth and on seeds 1, 2 and 3 of the twenty-first, on seeds 2, 3 and 4 of the twenty-second and on seeds 1, 2 and 3 of release 2.0, against two of six seeds of release 1.3's netlist, none of four of commit cfae9cd (`runs/full-run-9.rst`), none of six of commit 16c52ed, whose slices fed the snapshot and the compares from one counts register (four with fixed sites, two without, `runs/full-run-12.rst`), and one of two of commit da8ad79 without fixed sites (`runs/partition-trials.rst`). Router2 raises its present-congestion weight without bound, so a seed that does not converge diverges; `--router2-alt-weights` routed none of eight seeds within 45 minutes (`runs/router-weights.rst`). The seeds that diverge do so on the planes and the peak finder's slices, plane counts and candidate lists (seed 1 of the twenty-second run, seed 4 of release 2.0). `make pnr` keeps the heat maps and names the congested nets of every seed (`doc/floorplan.rst`, Congestion) |
| Packer's feed-in cells | nextpnr-ecp5 adds a CCU2C in front of every carry chain with a constant carry input, about 3,500 logic cells in all; removing them would rest on an unchecked carry-in of the chain head (`doc/floorplan.rst`) |
| Block RAM sites off | the site map of `flow/ram_sites.py` (two planes per block RAM row in radius order, snapshots at the centre gap, the units at the pins beside their banks) and a second map with the snapshots in the middle of each half row routed on none of the seeds of five attempts, two on the finder before the partition and three on the partitioned finder, each with its figures in `doc/floorplan.rst` (Trials of the sites). The map gathered the slices, the chains, the finder's centre and the arbiter in the column at the gap. `make pnr` therefore leaves the block RAMs to the placer (`RAM_SITES=0`), which on seed 4 of the thirteenth run put receiver 7's memories in the middle of the device and on seed 4 of the sixteenth spread receiver 6 far enough to miss sclk_link_r. A map that fixes only the memories of the units at the pins was not tried |
| Floorplan regions off | the static placer's legalization with the regions did not end at 91 % or at 79 %, and the heap placer found no legal place for the Ethernet bridge inside its region (`runs/floorplan-trials.rst`), so `make pnr` runs with `FLOORPLAN=0` |
| Ring-finding statistics | the built rule (band about the refined circle, hits shared among the taken rings, report threshold 8) gives 92.7 % efficiency and 0.077 fakes per event on the confirming sample against 95 % and 0.02; seventeen attempts are recorded in `runs/model-stats.rst`. A circle fit of every candidate reaches 95.0 % and 0.043 but needs about 900 arbiter cycles per event and nearly three times the logic, which the latency and resource budgets do not allow. What limits the built rule is the refined circle, which can lie two cells off a ring of ten hits that crosses another |
| `ghost_o1` loses a ring | the built rule takes the ghost first, its strip removes hits of the ring of ten hits beneath it, and the sharing then drops the ghost but cannot bring the ring back; two of the three rings of ten or more hits are reported (`test_chosen_rule_takes_the_real_rings` is an expected failure) |
| `reset_right` fails | the test keeps its first form, which sends the next event about 120 us after the right links leave reset, before their eye scan (about 390 us) ends, so the tile has not resumed when the case ends. `reset_right_realign`, the same reset with a pause, passes. The builder race seen earlier (a rejoining link's first frame in the cycle of a close) does not occur in the pipelined close: `builder_rejoin_at_close` in `event_builder_tb` puts that frame one cycle before, in and one cycle after a close timed from the same event without it, and passes. A frame of the closing event joins it one cycle before, because its reactivation holds off the close; in or after the close cycle it is discarded and counted, and its link is waited for in the next event (specification, Event builder) |
| Reset-crossing glitch | the glitch that the reset crossing's registered levels remove cannot be shown in simulation (design review, C1) |
| ROM contents from synthesis | yosys-slang fills a ROM from an initial block with the default item of every `case` in the functions it calls, while simulation fills it correctly; the decode table and the lane lists use part-selects, and only the netlist smoke test checks synthesized ROM contents (`runs/decode-table.rst`) |
| Sharing band above its default | the arbiter's cycle formula, the queue estimate and the rate runs hold at the default `SHARE_BAND` of 12. At 15 the member serializer can take up to 960 cycles (12.8 us) more per event, reached by the largest sharing event of the specification (section Ring arbiter, Sharing cycles); results that this delays past `LATE_LIMIT` are flagged |
| Queue model against the RTL | the 19 us that the model lacked on `back_to_back` were the builder's adoption window: the case opens the run, so the builder takes no frame until one `EVENT_TIMEOUT` (25 us) after the first, as the specification states. With the adoption, the vote from the first frame taken and the measured output stage, the model lies 0.06 to 1.04 us above the tile on `back_to_back` and `back_to_back_running`; with the slices and the quality word it gives 92.1 and 68.0 us for the fourth event against 91.2 and 67.1 us in the top-level testbench (commit d6f5a1b). The receiver latency is still a planned figure, and the builder's hold on full plane hit FIFOs is not modelled (`runs/model-queue.rst`) |
| Assumed figures | DELAYF tap step 25 ps, PLL pull-in 100 us and lock time 15 ms, oscillator tolerance 100 ppm, SDRAM and PHY timing, board delays: none was checked against a data sheet here. The RGMII receive hold depends on the primary clock insertion, which nextpnr models as 0.25 ns (`doc/io_budget.rst`). A loss of PLL D lock can make the time base step wrongly (specification, late rule) |
| Four-state run | it covers 20 us after reset with idle Ethernet and checks ports, the MDIO drive and signals with handshake names only (`runs/signoff-checks.rst`) |
| Resources against the estimates | receivers about 1,020 logic cells each with one DP16KD decode table (estimate 550 and one EBR), arbiter 5,940 logic cells (2,800) and 34 multipliers (32) in release 1.3, one multiplier more with the quality word, peak finder 12,151 (6,400) with 36 DP16KD (0); the partitioned peak finder out of context 11,723 logic cells and 13,497 flip-flops, 6,441 flip-flops more than before, most of them in the window chains and their alignment (`runs/peak-partition-ooc.rst`); the estimates were not targets |
| MDIO pin timing | the management pins leave and enter fabric flip-flops, and their routed delays, on which the MDC and MDIO margins of `doc/io_budget.rst` rest, come only from a full-size run, none of which has been made with the MDIO master; the budget bounds them by assumption |
