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
| `doc/floorplan.rst` | device grid, block RAM sites and their trial, the region script and why its regions are off |
| `doc/io_budget.rst` | timing budgets of the SDRAM, RGMII and LVDS interfaces |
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
records. Release 1.3 is commit d6fcd22, run with `make full` from a clean clone
(`runs/release-1.3.rst`): `8 passed, 0 failed` in 75.9 minutes; every clock and hold met on
seeds 1 (committed) and 2, seeds 3 and 4 not routed within 45 minutes. The rows below give
release 1.3 unless they name another run.

The RTL on main has changed since release 1.3 and is not released. Four later clean-clone
runs of `make full` did not meet every clock on two seeds: commit b68ebc4 met every clock
and hold on seed 1 and missed clk_core and clk_eth on seed 2 (`runs/full-run-8.rst`),
commit cfae9cd routed on no seed (`runs/full-run-9.rst`), and commit e8be5f1 routed on
seeds 2 and 4 with every clock and hold met but clk_eth, 118.04 and 120.11 MHz
(`runs/full-run-10.rst`). Commit 171bf54 fixed those clk_eth causes, and its run (commit
9bf581b, `runs/full-run-11.rst`) met clk_eth on all three seeds that routed. Seed 4 met every
clock and hold there, but the committed seed 1 missed clk_core by 0.022 ns (74.88 MHz) and
seed 3 reached 65.67 MHz, so that run is no release either.

| Target | Status | Figure and source |
|---|---|---|
| Full size on the LFE5U-85F, real I/O | built | all units at full width, 70 port bits on their planned balls; the synthesized netlist of release 1.3 has 43,621 LUT4, 5,762 CCU2C, 1,290 DPR16X4, 38,351 flip-flops, 193 DP16KD and 36 MULT18X18D, which nextpnr packs into 65,589 of 83,640 logic cells (78 %) |
| Every clock met, hold too | met on two of four seeds | release 1.3, seed 1 (committed): clk_core 81.57, clk_eth 135.69, clk_sdram 108.92, sclk_link_l 72.63, sclk_link_r 90.14, rgmii_rxc 184.13 MHz; seed 2: 75.49, 138.01, 114.25, 66.56, 85.30, 141.36 MHz; hold met on both (worst 0.228 ns); seeds 3 and 4 did not route within 45 minutes (`runs/release-1.3.rst`) |
| Bitstream packs | met | `make bit` of release 1.3 packed seed 1, which meets every clock and hold (1,719,681 bytes) |
| Pins and banks | met | `make check`: 70 port bits on the planned balls, bank, pair and clock-pin checks pass |
| Top-level testbench against the model | 49 of 50 pass, 1 listed | long runs of release 1.3 (`make full`): 49 passed, `reset_right` listed. Every test checks the late rule from the last hit at the pins |
| Ring finding at least 95 % efficiency, under 0.02 fakes per event | **not met** | 92.7 % and 0.077 fakes per event with the built rule on the confirming sample (seed 5000), 93.0 % and 0.073 on the tuning sample (`python3 -m model.stats`, commit 754851c, `runs/model-stats.rst`) |
| 40 kHz, bank occupancy at most 40 %, under 0.1 % late, no drop | met in simulation | rate runs of release 1.3 (`make rate`, 20,000 events at 40 kHz Poisson in Verilator, every output word equal to the model's): busiest plane 35.2 %, none late, none dropped, mean latency 18.63 us, 99.9th percentile 77.67 us, longest 96.18 us (`runs/release-1.3.rst`); queue estimate 36.4 % and 43 in 10^6 late, all flagged (`runs/model-queue.rst`, commit a83bbbb) |
| Four back-to-back 64-hit events inside 100 us | met in simulation | burst of the rate runs of release 1.3: 59.42, 69.84, 80.17 and 90.43 us from the last hit at the pins to the trailer end, with the burst opening the run; the same events after an earlier one (`back_to_back_running`, commit 4a4e5f4) 35.34 to 66.30 us; queue estimate of four overlapping-ring events 64.6 us on a running builder (`runs/model-queue.rst`) |
| Late flag from the last hit | met in simulation | every top-level test checks every frame; `stall_heavy` flags its results past 100 us; `plant_late` and `plant_flag` fail as they must (release 1.3) |
| Recovery from clock or link loss within 1 ms | met in simulation | `clock_loss` and `link_loss` pass in release 1.3; every link scans its eye before it is up, about 390 us (`runs/tile-tb.rst`); the PLL pull-in is an assumed figure (`doc/clocks.rst`) |
| Murphi models of the builder protocol and the vote pipeline | pass | `make model` in release 1.3: builder 622,911 states, vote pipeline 357,096 states, every planted model fault fails as expected (`runs/model-check.rst`) |
| Planted faults caught in CI | met | CI steps of release 1.3: F02, F03, F04, F05 and F08 caught; F01 and F06 equivalent, F07 retired with its deleted logic (`tests/faults.tsv`) |
| CI within 20 minutes | met | CI steps of release 1.3: `22 passed, 0 failed` in 6.3 minutes on 8 cores beside the other release steps; `make test` in a separate checkout of commit b1dd2d7 on 10 cores: `22 passed, 0 failed` in 9.5 minutes |
| Line coverage at least 90 % | met | 96.2 % (4,210 of 4,375 lines) on the passing top-level tests of release 1.3 |
| Four-state run from reset | met | passes in release 1.3: no unknown output port or handshake after reset (18 ports, 1,101 signals checked) (`runs/signoff-checks.rst`) |
| Netlist smoke test | met | release 1.3: `basic` on the synthesized netlist equals the model (`runs/release-1.3.rst`); it failed in release 1.1 on the comparison map of `synth_ecp5 -cmp2softlogic`, which the flow no longer uses (`runs/netlist-smoke.rst`) |

## Known issues

| Item | Reason |
|---|---|
| Timing of the RTL after release 1.3 | on main (RTL of commit 171bf54) only seed 4 of four met every clock and hold. The committed seed 1 missed clk_core by 0.022 ns in the peak finder's suppress step. Seed 3 reached 65.67 MHz, because one pattern data register in the register file feeds all eight plane slots over routes up to 14.8 ns. Seed 2 did not route. Release 1.3 remains the release (`runs/full-run-11.rst`) |
| Thin clk_core margin | release 1.3 meets clk_core by 0.09 ns on seed 2 (75.49 MHz) and by 1.07 ns on seed 1; both limits are routes of 9 to 11 ns inside the peak finder, which spreads over much of the device with its snapshot memories (`runs/release-1.3.rst`). A change of the netlist can move either seed across the limit |
| Constant comparisons from synthesis | the comparison map of `synth_ecp5 -cmp2softlogic` (yosys 0.69) flips the equal case of a comparison whose constant is on the left, which made the netlist smoke test of release 1.1 fail; the flow turns such comparisons round and maps them itself (`flow/compare_map.ys`), and the cell check compares constant comparisons on both sides (`runs/netlist-smoke.rst`). Releases 1.2 and 1.3 were synthesized with that map |
| Router2 convergence | at 78 % of the logic cells router2 converges on some seeds only: on seeds 1 and 2 of release 1.3 and not on seeds 3 to 6 of that netlist, on none of seeds 1 to 4 of the netlist of commit cfae9cd (`runs/full-run-9.rst`) and on one of seeds 5 to 8 of the same netlist (`runs/router-weights.rst`). The overuse that stays is on the peak finder's copy of the scan counts, the count buses from the planes and the suppress step, where the placer puts them in one block near the device centre; on the seed that routed they lay in a band across the device. Seeds that came within 2 to 8 overused wires then diverged, because router2 raises its present-congestion weight in every iteration without bound. `--router2-alt-weights` kept the overuse falling on all eight seeds tried but routed none within the 45-minute stop of `make pnr`, so the Makefile keeps router2's own weights. `make pnr` keeps the heat maps and names the congested nets of every seed (`doc/floorplan.rst`, Congestion) |
| Packer's feed-in cells | nextpnr-ecp5 adds a CCU2C in front of every carry chain with a constant carry input, about 3,500 logic cells in all; removing them would rest on an unchecked carry-in of the chain head (`doc/floorplan.rst`) |
| Block RAM sites on today's peak finder | `make pnr` fixes the block RAMs of the planes, the snapshots, the flags memory and the units at the pins to the sites of `doc/floorplan.rst`, which are laid out for the peak finder partitioned by plane. On the netlist of main (RTL of commit 171bf54) router2 converged on none of seeds 1 to 4 with either of two site maps, because the finder's copy of all counts, its suppress step and its band selection gathered in one strip at the gap of the rows, where the eleventh full run routed three seeds without fixed sites (`runs/bram-floorplan-trial.rst`). `make pnr RAM_SITES=0` places as before |
| Floorplan regions off | the static placer's legalization with the regions did not end at 91 % or at 79 %, and the heap placer found no legal place for the Ethernet bridge inside its region (`runs/floorplan-trials.rst`), so `make pnr` runs with `FLOORPLAN=0` |
| Ring-finding statistics | the built rule (band about the refined circle, hits shared among the taken rings, report threshold 8) gives 92.7 % efficiency and 0.077 fakes per event on the confirming sample against 95 % and 0.02; seventeen attempts are recorded in `runs/model-stats.rst`. A circle fit of every candidate reaches 95.0 % and 0.043 but needs about 900 arbiter cycles per event and nearly three times the logic, which the latency and resource budgets do not allow. What limits the built rule is the refined circle, which can lie two cells off a ring of ten hits that crosses another |
| `ghost_o1` loses a ring | the built rule takes the ghost first, its strip removes hits of the ring of ten hits beneath it, and the sharing then drops the ghost but cannot bring the ring back; two of the three rings of ten or more hits are reported (`test_chosen_rule_takes_the_real_rings` is an expected failure) |
| `reset_right` fails | the test keeps its first form, which sends the next event about 120 us after the right links leave reset, before their eye scan (about 390 us) ends, so the tile has not resumed when the case ends. `reset_right_realign`, the same reset with a pause, passes. The builder race seen earlier (a rejoining link's first frame in the cycle of a close) cannot occur in the pipelined close, which admits no reactivation in its closing cycle, but no test puts a frame in that cycle |
| Reset-crossing glitch | the glitch that the reset crossing's registered levels remove cannot be shown in simulation (design review, C1) |
| ROM contents from synthesis | yosys-slang fills a ROM from an initial block with the default item of every `case` in the functions it calls, while simulation fills it correctly; the decode table and the lane lists use part-selects, and only the netlist smoke test checks synthesized ROM contents (`runs/decode-table.rst`) |
| Arbiter settings fixed in the RTL | the rank band (16 sixteenths), the sharing band (12) and the report threshold (8) of the ring rule are constants, not registers |
| Queue model against the RTL | the 19 us that the model lacked on `back_to_back` were the builder's adoption window: the case opens the run, so the builder takes no frame until one `EVENT_TIMEOUT` (25 us) after the first, as the specification states. With the adoption, the vote from the first frame taken and the measured output stage, the model lies 0.06 to 1.04 us above the tile on `back_to_back` (91.4 against 90.5 us for the fourth event) and on `back_to_back_running` (67.3 against 66.3 us). The receiver latency is still a planned figure, and the builder's hold on full plane hit FIFOs is not modelled (`runs/model-queue.rst`) |
| Assumed figures | DELAYF tap step 25 ps, PLL pull-in 100 us and lock time 15 ms, oscillator tolerance 100 ppm, SDRAM and PHY timing, board delays: none was checked against a data sheet here. The RGMII receive hold depends on the primary clock insertion, which nextpnr models as 0.25 ns (`doc/io_budget.rst`). A loss of PLL D lock can make the time base step wrongly (specification, late rule) |
| Four-state run | it covers 20 us after reset with idle Ethernet and checks ports and signals with handshake names only (`runs/signoff-checks.rst`) |
| Resources against the estimates | receivers about 1,020 logic cells each with one DP16KD decode table (estimate 550 and one EBR), arbiter 5,940 logic cells (2,800) and 34 multipliers (32) in release 1.3, one multiplier more with the quality word, peak finder 12,151 (6,400) with 36 DP16KD (0); the estimates were not targets |
| Quality word | built in the arbiter (sums by subtraction on a move, one serial divider beside the loop, specification, Cycles of the quality word). Out of context it adds 341 of the 5,850 TRELLIS_COMB of release 1.3 and one MULT18X18D, and meets 100 MHz on seeds 2 and 3 and 95.31 MHz on seed 1, where the unchanged candidate list limits it as in the release (`runs/arbiter-ooc.rst`). `make synth` of the whole design at commit 2f134f4 passes with 43,780 LUT4, 5,805 CCU2C, 1,306 DPR16X4, 193 DP16KD and 37 MULT18X18D, but it was not placed or routed with it, and the rate runs and the long top-level runs were not repeated |
| PHY management | no MDIO master; the PHY runs on its strapped settings |
