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
| `doc/host.rst` | the host tool `richctl` (`host/richctl`): commands, library, file formats, exit codes, failure handling and drain throughput |
| `runs/` | records of the runs that decided something, failed ones included |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It checks the pins, the clock constraints and the device arguments, lints the RTL with
Verilator and read_slang, runs the model's tests under pytest, runs the host tool's tests
against the protocol responder (`tests/responder`, `make host-test`), runs the unit
testbenches and the top-level testbench (its power-up runs on a second build whose registers
without an initial value start at random), synthesizes the whole design with `synth_ecp5`,
checks that every register has its configuration value (`make init-check`), runs the
nextpnr pack step, the planted-fault check and the host runs (`make host`, below),
and ends with a line `N passed, N failed` counting those steps. A step that passes while its
own summary counts a listed failure (the top-level testbench with `reset_right`, the model
tests with their expected failure) is counted apart, as in `20 passed, 0 failed, 2 known
failures`, and named above that line.

Outside CI:

| Target | Runs |
|---|---|
| `make model` | the Murphi models of the builder protocol and the vote pipeline (rumur, about 5 minutes) |
| `make rate` | 20,000 events of the generator at 40 kHz through the tile in Verilator, ten parts on ten cores, with the figures against the bars (about 40 minutes) |
| `make full` | every release step side by side (`scripts/run_full.py`): synthesis, the CI steps, the Murphi models, place and route on four seeds with the hold and crossing checks, the bitstream of the committed seed, the formal check of the control-set folding on the full netlist, the long top-level runs, the release checks (netlist smoke test, four-state run, line coverage) and the rate runs, each reported, ending with `N passed, N failed` and the known failures counted apart as in `make test` |
| `python3 -m model.stats`, `python3 -m model.queue` | the ring-finding statistics and the queue estimate |

The host runs (`sim/host.mk`, `sim/host_runs.py`) start the top-level testbench built
with its UDP bridge (`sim/tb/udp_bridge.cpp`) and run `richctl` unchanged against it on
127.0.0.1, with the tool's time-outs set to 150 us of simulated time. `host_bringup` brings
the tile up from power-on with the tables of the case `host_tables`, runs its events with
every output word compared, and checks the counters, link eyes, a PHY register and the
drained spy records against the case, the PHY model and the model's records.
`host_impaired` does the same with 10 % of the datagrams dropped, 2 % duplicated and 2 %
delayed by up to 100 us. `host_mdio_replace` loses the reply to a PHY write while four
other clients take the entries, `host_service` times drain requests beside the spy writer
of the case `rate_hang` against 111.9 us, `host_service3` drains the same case with three
sessions and requires every datagram to be answered without a retransmission, and
`host_plant_replay` must fail because a write runs twice. The bridge counts every write that reaches the register file against the
requests that the tile executed, so a write run twice fails the run.

`build/` holds every output, or the folder given to make as `BUILD=<folder>`, also for
`make test` and `make full`. Each stage is redone when the content of its inputs changes,
not their dates.

## Status

The figures below come from the commits and runs named with them. `runs/` holds the
records. The current layout is run 37 (`make full` of commit fc98821 from a clean clone
with an empty HOME, `runs/full-run-37.rst`): `7 passed, 0 failed, 2 known failures` in 114.6
minutes, with every clock, hold and crossing bound met on the committed seed 1 and on
seed 2. It is release 2.3 with the spy tap's two gap marker mends (design review rows D5
and D6): a frame is not copied while frames skipped with no room for a marker wait for
one (commit eb3299e), and the count of waiting frames is 32 bits wide with at most 65,535
frames in a marker (commit 06e718d). Run 36 (commit 06e718d) met every clock only on the
committed seed; seed 3 missed clk_eth by 0.047 ns at the register file's settings takes,
which commit fc98821 loads from a register (`runs/full-run-36.rst`). Run 35 (commit
b23a3f8) laid out the first mend, and run 34 (commit fab016f) gave the same netlist and was
stopped after a host tool test raced the tool's start-up (`runs/full-run-35.rst`,
`runs/full-run-34.rst`). Release 2.3 was closed by run 33 (commit
8d095cf, `runs/full-run-33.rst`), with every clock met on seeds 1 and 4, and release 2.2
(commit 0f75d36, `runs/release-2.2.rst`) is the closed release before it. Release 2.3
adds the link test mode (PRBS-7 on the eight input links and the four output lanes,
`LINK_TEST`, `TEST_COUNT`, `STATUS` bit 24, `richctl linktest`), a request queue that
frees each replayed byte and counts its full drops in `REQUEST_DROPS`, the register
file's one-hot settings selects, the arbiter's event start without the emitter, and
VERSION 0x00020300, which the mends leave unchanged. It also carries the fixes of the
findings at the ports (design review rows D1 to D6): the late reference of an event with
empty frames, the configuration value of every register, the gap marker counts and the
check of every clock crossing against its bound, and two timing fixes of the Ethernet
bridge (the MAC's receive input stage and packed settings).

Two earlier attempts missed release 2.3's closure rule. Run 30 (commit acfc7cc) met every
clock on seed 2 alone and run 32 (commit 3c2eb28) on seed 4 alone (`runs/full-run-30.rst`,
`runs/full-run-32.rst`); run 31, run 30's logic with a four-state fix, was not counted. Run 33 added the
recount's band limit copies (commit 50d4bb6, `runs/recount-trial.rst`), the carry
generators of `flow/carry_inputs.py`, which remove the 1,271 feed-in CCU2C of the packer
and bring the design from 70,454 to 68,243 logic cells (commit 9c56f57,
`runs/carry-inputs.rst`), the walk's own `advance` copy and a broadcast stage beside the
builder (commit 33ca593). The same commit bounds the rows of PLL B's lock into the domain
resets by the release order, two `clk_eth` periods, where one period of the capturing
clock stood before; seed 4 of run 33 and seed 2 of run 35 would have failed the former
bound of the Ethernet resets' row, by 0.41 and 3.38 ns (`doc/clocks.rst`, Clock
crossings). The rows below give run 37 (commit fc98821) unless they name another run. The
`LOCATE` lines of `constraints/pins.lpf`, all of `constraints/clocks.lpf` and the
place-and-route settings are those of release 2.1. No ECO or metal-change script or patch
exists in the tree, so none is kept for an earlier layout; run 37 needed none.

| Target | Status | Figure and source |
|---|---|---|
| Full size on the LFE5U-85F, real I/O | built | all units at full width, 70 port bits on their planned balls. Run 37 (commit fc98821): synthesis gives 46,885 LUT4, 6,220 CCU2C, 1,319 DPR16X4, 49,919 flip-flops, 196 DP16KD and 37 MULT18X18D, and nextpnr packs 68,398 of 83,640 logic cells (81.8 %), 2,687 under the 71,085 allowed for release 2.3; run 36 packed 68,280, run 35 68,256, run 33 68,243, run 32 70,454 and release 2.2 69,685 with the packer's feed-ins (`runs/full-run-37.rst`, `runs/full-run-36.rst`, `runs/full-run-35.rst`, `runs/full-run-33.rst`, `runs/full-run-32.rst`) |
| Every clock met, hold too | met on seeds 1 (committed) and 2 | run 37 (commit fc98821): seed 1 clk_core 83.27, clk_eth 135.65, clk_sdram 119.29, sclk_link_l 78.31, sclk_link_r 79.90, rgmii_rxc 231.00 MHz, hold 0.228 ns; seed 2 clk_core 77.79, clk_eth 148.35, clk_sdram 132.49, sclk_link_l 65.37, sclk_link_r 77.45, rgmii_rxc 195.39 MHz, hold 0.228 ns; thinnest margins clk_core 0.478 ns and clk_eth 1.259 ns on seed 2, clk_eth 0.628 ns on seed 1; seed 3 routed and missed clk_core by 0.108 ns, seed 4 was stopped by the 60-minute time-out (`runs/full-run-37.rst`). Run 36 (commit 06e718d): only the committed seed 1 met (clk_core 83.18, clk_eth 141.76 MHz); seed 3 missed clk_eth by 0.047 ns and sclk_link_l by a few picoseconds, seeds 2 and 4 were stopped by the time-out (`runs/full-run-36.rst`). Run 35 (commit b23a3f8): seeds 1 and 2, clk_eth 125.58 and 128.53 MHz (`runs/full-run-35.rst`). Release 2.2, seeds 1 to 4: clk_core 87.28, 75.92, 82.06, 82.16 and clk_eth 125.16, 143.43, 130.19, 129.20 MHz (`runs/release-2.2.rst`) |
| Bitstream packs | met | run 37 packs seed 1 (1,822,814 bytes); run 36 1,815,552 bytes; run 35 1,813,775 bytes; run 32 packed none, because its committed seed did not route; release 2.2 1,814,163 bytes |
| Pins and banks | met | `make check`: 70 port bits on the planned balls, bank, pair and clock-pin checks pass |
| Top-level testbench against the model | 77 of 78 pass, 1 listed | long runs of run 37: `77 passed, 0 failed, 1 known failure`, `reset_right` listed; the CI steps of run 37: `56 passed, 0 failed, 1 known failure`, with `late_reference`, `spy_gaps`, `spy_gaps_no_room` and `powerup_1` to `powerup_3` among them. Every test compares every output word, the quality field included, and checks the late rule from the last hit at the pins |
| Ring finding at least 95 % efficiency, under 0.02 fakes per event | **not met** | 92.7 % and 0.077 fakes per event with the built rule on the confirming sample (seed 5000), 93.0 % and 0.073 on the tuning sample (`python3 -m model.stats`, commit 754851c, `runs/model-stats.rst`) |
| 40 kHz, bank occupancy at most 40 %, under 0.1 % late, no drop | met in simulation | `make rate` of run 37 at the reset values of the ring-rule registers: 20,000 events at 40 kHz Poisson in Verilator, every output word equal to the model's, busiest plane 35.2 %, none late, none dropped, mean latency 19.35 us, 99.9th percentile 78.68 us, longest 97.55 us, as in runs 33, 35 and 36; run 32: 19.33, 78.68 and 97.51 us, about 0.21 us above releases 2.0 to 2.2 and run 30 since the testbench measures from the last hit word; the broadcast stage of run 33 adds one `clk_core` cycle per hit beat (`runs/full-run-33.rst`, `runs/full-run-32.rst`); queue estimate with the slices and the quality word 36.4 % and 50 in 10^6 late, all flagged (`runs/model-queue.rst`, commit d6f5a1b) |
| Four back-to-back 64-hit events inside 100 us | met in simulation | burst of the rate runs of run 37: 60.42, 70.84, 81.17 and 91.43 us, as in runs 33, 35 and 36, from the last hit word at the pins to the trailer end, with the burst opening the run (run 32: 60.38 to 91.43 us; release 2.2: 60.17 to 91.22 us, measured from the latest end-of-event word); the same events after an earlier one (`back_to_back_running`, commit d6f5a1b) end at 67.1 us; release 1.3: 59.42 to 90.43 us (`doc/spec/budgets.rst`) |
| Late flag from the last hit | met in simulation | every top-level test checks every frame against `LATE_LIMIT` from the last hit word at the pins; `late_reference` flags every result of events whose empty frames end 19 to 22 us after their hits at `LATE_LIMIT` 25 and fails on the RTL before the fix (review row D1, `runs/port-findings-tests.rst`); `stall_heavy` flags its results past 100 us; `plant_late` and `plant_flag` fail as they must |
| Per-ring quality word | met | bits 15:0 of the ring word (specification, Quality word); the model's tests, 97 quality runs of `ring_arbiter_tb` and every top-level test and rate run compare it; the arbiter grows by 341 of 5,850 logic cells out of context (5.8 %) and one MULT18X18D (`runs/arbiter-ooc.rst`); median and 90th percentile of matched rings 72 and 93, of fake rings 80 and 106 in 1/256 cell on the confirming sample (`runs/model-stats.rst`) |
| Ring-rule settings as registers | met | `RANK_BAND` (1 to 63, reset 16), `SHARE_BAND` (1 to 15, reset 12) and `REPORT_THRESHOLD` (1 to 128, reset 8), refused with status 4 outside their range and with status 2 during a run (specification, Registers); at the reset values every committed expected word and the statistics are unchanged (commit 6c13ca7); `ring_rule` runs 12 events at 24, 15 and 10 with every word equal to the model's, `ring_registers` and `ring_reset_eth` check values, refusals and resets, and `ring_arbiter_tb` runs the range ends and the largest sharing event, 960 cycles over band 12 against the bound of 960 (`tests/cases/ring_bands`); the arbiter grows by 30 logic cells out of context, 91.8 to 101.5 MHz on eight seeds against 91.3 to 105.2 (`runs/arbiter-ooc.rst`), the register file alone reaches 189 to 205 MHz at a 167 MHz target (`runs/register-file-ooc.rst`) |
| PHY management | met in simulation | clause 22 MDIO master on clk_eth, MDC at 1.95 MHz (specification, PHY management); `mdio_master_tb` with a PHY model that checks the frame and the MDC and MDIO timing, `mdio_access` (a PHY register written and read during a run, two clients matched by `MDIO_STATUS`) and `mdio_reset_eth` (an Ethernet reset in a write frame waits for it) pass (`runs/mdio-tests.rst`); the bridge with the master out of context at 167 MHz: 166.22 to 174.83 MHz with the full flow's synthesis, one seed 0.03 ns short (`runs/eth-ooc.rst`); routed MDIO pin delays of seed 1 inside the budget (`doc/io_budget.rst`) |
| Host tool brings up, runs and drains the tile | met in simulation | `richctl` unchanged against the top-level testbench over its UDP bridge, in the CI steps of release 2.2: `host_bringup` 49 checks (identity, tables loaded and verified, settings, run, every output word of the case equal to the model's, counters, link eyes, a PHY read and the drained spy records equal to the model's), `host_impaired` 49 with 10 % of datagrams dropped and 2 % duplicated, `host_mdio_replace` 8 (one PHY frame for a write whose reply was lost), `host_service` 17, `host_service3` 19 (three drain sessions, every datagram answered) and `host_plant_replay` failing as it must; the tool's tests against the responder 165 passed (`runs/host-runs.rst`, `runs/host-tool.rst`); in the CI steps of run 30 the ten host runs pass, `host_bringup` 52 checks, `host_impaired` 52, `host_mdio_replace` 9, `host_service` 18, `host_service3` 20, `host_queue_full` 9, `host_linktest` 30, and `host_plant_replay`, `host_plant_loss` and `host_plant_linktest` each failing as it must, and the tool's tests against the responder give 215 passed |
| Spy drain served at 12.8 MB/s or more | met in simulation | `spy_service` serves a 1,472-byte drain reply in 64.90 to 65.71 us against 111.9 us (21.8 to 22.1 MB/s) beside the 40 kHz spy stream, with the request queue; bound 70.68 us (specification, Service rate); the tool alone drains 20.26 and 20.57 MB/s on loopback in the CI steps of release 2.2, and the network round trip is an assumption (`doc/host.rst`) |
| Link test mode | met in simulation | PRBS-7 on every input link and output lane (specification, Link test mode). `link_receiver_tb` checks lock after the sender switches on a link that is up (review row L2), exact counts for flipped bits, a code error, a comma in a data position and a slip that loses and regains the lock, drops, the parser held, and the wrap and saturations by near-limit values in the count store; `output_link_tb` compares every code group of each lane with the pattern (about 3,400 characters per lane) and sets the bits at 14 points inside a frame; the top-level `link_test_loop`, `link_test_resets` (L3), `link_test_refused` (L1), `link_test_run_refused` and `link_test_snapshot` pass in run 30 (`runs/link-test-tests.rst`). Through the tool, `host_linktest` counts the 35 bit errors injected on one looped lane exactly and 0 on the other three, 7,802 of the 7,828 characters sent per link, and `host_plant_linktest` fails as it must (`runs/host-runs.rst`) |
| Request queue accounts for every datagram | met in simulation | the host runs account for every datagram at the bridge as answered or dropped by a rule, and `host_plant_loss` fails on a removed reply; `eth_request_queue_tb` judges 17,059 keeps and 3,578 drops with 0 unjudged, passes resets of 1 and 2 cycles and checks 3,590 `drop_full` pulses; `host_queue_full` reads `REQUEST_DROPS` 4 after its 4 full drops; the unanswered datagram of release 2.2 is traced (review row H8, `runs/request-queue-trace.rst`, `runs/request-queue-tests.rst`) |
| Link eye, scan and drop counts, reset and frame counts, spy ring across resets | met in simulation | `link_receiver_tb` eye trials, `link_eye`, `reset_counts`, `spy_sdram_reset`, `spy_core_reset` and `counter_bank_tb` (ready after 91 cycles against 96) pass in release 2.2 (design review rows H2 to H6) |
| Control-set folding and carry generators proved | met | `make -f sim/signoff.mk equivalence`, a step of `make full`: all 49,919 flip-flops of run 37 matched by name between the netlist of synthesis and the folded netlist with the carry generators, whose carry inputs lie on one net without a driver, and their next state proved in yosys, 277,199 `$equiv` cells, 0 unproven, 651 s beside the other steps; `equivalence-plant` leaves exactly the flip-flop of a flipped LUT row unproven (`runs/fold-equivalence.rst`), and `carry-plant` leaves a planted generator that passes the carry before it unproven (2 cells, `runs/carry-inputs.rst`) |
| Recovery from clock or link loss within 1 ms | met in simulation | `clock_loss` and `link_loss` pass; every link scans its eye before it is up, about 390 us (`runs/tile-tb.rst`); the PLL pull-in is an assumed figure (`doc/clocks.rst`) |
| Murphi models of the builder protocol and the vote pipeline | pass | `make model` in release 2.2: builder 622,911 states, vote pipeline 357,096 states, every planted model fault fails as expected (`runs/model-check.rst`) |
| Planted faults caught in CI | met | in the CI steps of run 37 every row is caught as in runs 30, 32, 33, 35 and 36 (F23 follows its rewritten line); F34 and F35 in the request queue, F36 to F38 in the link checker and count store, F42 in the output lanes, F43 in the `TEST_COUNT` reader and F44 in the register file caught since run 30; F39, F40 and F41 shown equivalent and listed with their reasons; F40, F41 and F44 were missed by the check named at their draw, and F44 takes `eth_bridge_tb`, which now reads `MDIO_COUNT` beside a non-zero `REQUEST_DROPS` (`tests/faults.tsv`) |
| CI within 20 minutes | **not met** on the build machine for the head | `make test` of commit be23324 (the RTL of run 37) in a clean clone with an empty HOME and an empty build folder on 15 cores, with nothing else running, twice: `53 passed, 0 failed, 3 known failures` in 25.8 minutes and `54 passed, 0 failed, 2 known failures` in 21.3 minutes (the host tool's expected failure passed in the second), with synthesis taking 1,315 and 1,131 s against 917 s in the synthesis step of run 37; the CI of the landing of commit 3479823 passed in 19.4 minutes (1,163 s); `make test` of commit b23a3f8 in a clean clone with an empty HOME and an empty build folder on 15 cores, with nothing else running: `53 passed, 0 failed, 3 known failures` in 19.7 minutes, 0.3 minutes inside the aim, with the top-level `spy_gaps_no_room` (about 1 minute) among its tests; the CI steps of run 37: `54 passed, 0 failed, 2 known failures` in 30.4 minutes on 8 cores beside the other release steps (the host tool's expected failure passed there); the CI steps of run 35: `53 passed, 0 failed, 3 known failures` in 33.0 minutes on 8 cores beside the other release steps; `make test` of commit 3c2eb28 in the working checkout on 15 cores, with a build folder holding a part of an interrupted run: `53 passed, 0 failed, 3 known failures` in 17.8 minutes; `make test` of commit 33ca593 in the working checkout beside synthesis and four place-and-route runs of a trial: `53 passed, 0 failed, 3 known failures` in 21.8 minutes; the CI steps of run 33: `54 passed, 0 failed, 2 known failures` in 32.6 minutes on 8 cores beside the other release steps (the host tool's expected failure passed there); release 2.2: 8.0 minutes alone |
| Line coverage at least 90 % | met | 97.3 % (6,282 of 6,459 lines) on the passing top-level tests of run 37; run 35: 97.3 %; run 33: 97.3 %; release 2.2: 96.8 % |
| Four-state run from reset | met | run 37 (commit fc98821): 0 failures on 18 ports and 1,177 handshake signals, with 15 data fields listed with their reasons; run 30's four-state run did not build, because Icarus rejected the count stores' generate loop, fixed in 09c7c0b; it failed on commit ae30999, whose register file loaded an access address without reset, fixed in c2863c9 (`runs/signoff-checks.rst`) |
| Every clock crossing listed, synchronized and bounded in the routed delays | met for release 2.3 | the 50 rows of `doc/crossings.csv` with their bounds, checked by `make pnr` on every seed (`scripts/crossing_check.py`, review row D4): every row within its bound on seeds 1 and 2 of run 37, with margins of at least 3.37 and 3.65 ns, the table's routed delays from seed 1; the rows of PLL B's lock into the domain resets are bounded by two `clk_eth` periods since commit 33ca593, derived from the release order, and seed 2's 10.21 ns into the Ethernet resets of run 37, seed 2's 11.38 ns of run 35 and seed 4's 8.41 ns of run 33 would have missed their former bound of 8 ns (`runs/full-run-37.rst`, `runs/full-run-35.rst`, `runs/full-run-33.rst`, `doc/clocks.rst`); releases up to 2.2 printed the routed delays without checking them against bounds |
| Configuration value of every register | met in simulation | `make init-check` finds 0 of 6,850 registers without their value in the CI steps of run 37; `powerup_1` to `powerup_3` bring the tile up from a random initial state with every output word equal to the model's, the map and patterns at their defaults, one scan and no drop on every link and `LINK_TEST` 0, and fail on the RTL before the fix (review row D2, `runs/port-findings-tests.rst`) |
| Gap markers add up to `SPY_GAPS` | met in simulation | `spy_gaps` drains the ring after four events that keep the spy FIFO full and finds 25 markers adding up to `SPY_GAPS` 25; it fails on the RTL before the fix with 95 (review row D3, `runs/port-findings-tests.rst`). `spy_gaps_no_room` leaves the FIFO full to its last word between small frames, so 8 frames find no room even for a marker and are counted in the marker of a later frame: 233 records and 119 markers adding up to `SPY_GAPS` 127 for 360 frames; it fails on the tap before the mend with 122 against 124, as do `builder_spy` and `builder_spy_no_room` of `event_builder_tb` (review row D5, `runs/spy-gap-count.rst`); all three pass in the CI steps of full runs 34 and 35. `builder_spy_long_stretch` of `event_builder_tb` keeps the FIFO without room for stretches of 65,535 and 65,536 frames and then gives it room: markers of 65,535 and 2, and of 65,535 and 3, add up to `spy_gaps`; it fails on the tap before the mend with a marker of 0 and with no marker, and passes in the CI steps of full runs 36 and 37 (review row D6, `runs/spy-gap-long-stretch.rst`) |
| Netlist smoke test | met | `basic` on the synthesized and folded netlist with the carry generators equals the model, quality field included (run 37, 323 s; run 35, 409 s; run 33, 419 s); the cell check compares the narrow, wide and folded netlists of a small design with its RTL, the folded one with its three carry chains started by generators; the smoke test failed in release 1.1 on the comparison map of `synth_ecp5 -cmp2softlogic`, which the flow no longer uses (`runs/netlist-smoke.rst`) |

## Known issues

| Item | Reason |
|---|---|
| Timing margins and seeds | run 37 (commit fc98821) met every clock, hold and crossing bound on the committed seed 1 and on seed 2, with clk_eth at 0.628 and 1.259 ns and clk_core at 1.324 and 0.478 ns; seed 3 routed and missed clk_core by 0.108 ns on a path from the arbiter's state into its multiplier, and seed 4 did not route within the time-out (`runs/full-run-37.rst`). The run before, run 36 (commit 06e718d), met on the committed seed alone: seed 3 missed clk_eth by 0.047 ns at the register file's settings takes, which run 37 loads from a register, and sclk_link_l by a few picoseconds on a path of eight LUT levels inside receiver 0 (`runs/full-run-36.rst`). A netlist change of a few cells moves every seed's placement, so which seeds meet changes from run to run: run 35 met on seeds 1 and 2 with clk_eth at 0.037 and 0.220 ns, and of eight seeds of its netlist four met every clock. The clk_eth paths that limit differ by seed (the register file's `spy_advance` and settings takes, the protocol's port copies, the request queue's write address) and spend most of their delay in routes across the bridge, which the placer spreads along the upper edge; only the settings takes were changed (`runs/full-run-35.rst`, `runs/full-run-34.rst`). Run 33, release 2.3 without the mends, met on seeds 1 and 4 with clk_eth at 0.985 and 0.910 ns. Run 30 (commit acfc7cc) met every clock on seed 2 alone and run 32 (commit 3c2eb28) on seed 4 alone. In the carry trial, whose netlist lacked run 33's closure fixes, seeds 1 and 2 routed and missed clk_core by 0.017 and 0.018 ns after router2 had reported no failing arc, so a seed can still end a few picoseconds short (`runs/full-run-33.rst`, `runs/carry-inputs.rst`, `runs/full-run-32.rst`) |
| Timing-driven rip-up on placement misses | when a seed's failing arcs come from the placement, router2 with `--tmg-ripup` keeps ripping them up until `make pnr`'s time-out, and the seed is reported as not routed, with its overused wires and failing arcs at the stop but without timing figures (seed 1 of the twenty-first run's netlist, `runs/control-set-trials.rst`; seed 4 of the twenty-third run at iteration 343; seed 1 of the twenty-eighth run, which had a legal route at iteration 91 and was still ripping up 21 to 55 failing arcs at iteration 1,246, `runs/full-run-28.rst`). The rip-up also lengthens a seed that converges late: seed 1 of release 2.1 took 376 router2 iterations with it and 95 without. The time-out was raised from 45 to 60 minutes for that reason. nextpnr-ecp5 0.11 has no option that bounds those iterations |
| Constant comparisons from synthesis | the comparison map of `synth_ecp5 -cmp2softlogic` (yosys 0.69) flips the equal case of a comparison whose constant is on the left, which made the netlist smoke test of release 1.1 fail; the flow turns such comparisons round and maps them itself (`flow/compare_map.ys`), and the cell check compares constant comparisons on both sides (`runs/netlist-smoke.rst`). Releases 1.2 and 1.3 were synthesized with that map |
| Router2 convergence | with the partitioned peak finder and no fixed block RAM sites router2 converged on all four seeds of the thirteenth run (1,432 to 1,597 s) on seeds 1, 3 and 4 of the fourteenth (1,402 to 1,640 s), on seeds 1, 2 and 4 of the fifteenth, on seeds 3 and 4 of the sixteenth, on seeds 1, 3 and 4 of the seventeenth, on all four of the eighteenth, on seeds 1 and 2 of the nineteenth, on seeds 2, 3 and 4 of the twentieth and on seeds 1, 2 and 3 of the twenty-first, on seeds 2, 3 and 4 of the twenty-second, on seeds 1, 2 and 3 of release 2.0, on seed 2 of the twenty-third, on all four of the twenty-fourth and of release 2.1 (the same netlist), on seeds 1, 3 and 4 of the twenty-sixth, on seed 2 of the twenty-seventh, on seeds 1 and 2 of the twenty-eighth (seed 1 with a legal route that the rip-up kept reworking) and on all four of release 2.2's netlist, against two of six seeds of release 1.3's netlist, none of four of commit cfae9cd (`runs/full-run-9.rst`), none of six of commit 16c52ed, whose slices fed the snapshot and the compares from one counts register (four with fixed sites, two without, `runs/full-run-12.rst`), and one of two of commit da8ad79 without fixed sites (`runs/partition-trials.rst`). Router2 raises its present-congestion weight without bound, so a seed that does not converge diverges; `--router2-alt-weights` routed none of eight seeds within 45 minutes (`runs/router-weights.rst`). The seeds that diverge do so on the planes and the peak finder's slices, plane counts and candidate lists (seed 1 of the twenty-second run, seed 4 of release 2.0, seeds 1, 3 and 4 of the twenty-third run, where the arbiter's recount lanes were among the most overused groups for the first time). With the carry generators (68,243 logic cells) router2 reached a legal route on seeds 1 to 3 of the carry trial and on seeds 1 and 4 of run 33; run 33's seeds 2 and 3 brought their overuse down to 189 and 193 wires and then diverged in the recount, the planes and the slices (`runs/carry-inputs.rst`, `runs/full-run-33.rst`). With the spy tap mend (68,256 cells) it converged on seeds 1, 2, 6 and 7 of eight, seed 2 only at iteration 389 after 2,826 s, and seeds 3, 4, 5 and 8 were stopped at the time-out, most overused in the planes, the peak finder and the recount (`runs/full-run-35.rst`, `runs/full-run-34.rst`). Run 36 (68,280 cells) converged on seeds 1 and 3 and diverged on seeds 2 and 4 (the recount, the peak finder's lists and the planes), and run 37 (68,398 cells) converged on seeds 1 to 3 and diverged on seed 4 (the recount, the lists and the planes) (`runs/full-run-36.rst`, `runs/full-run-37.rst`). `make pnr` keeps the heat maps and names the congested nets of every seed (`doc/floorplan.rst`, Congestion) |
| Carry generators | `flow/carry_inputs.py` starts every carry chain with a constant carry input with a half of its own whose LUT4 is 0 and whose generate term gives the carry, so nextpnr adds no feed-in (`doc/floorplan.rst`, Logic cells). The proof on the full netlist rests on yosys's CCU2C model, and that a half whose LUT4 is 0 passes no carry from the slice before it is taken from that model and from nextpnr's own feed-in, which rests on the same property; no device has run it. nextpnr still adds a feed-out CCU2C to the 155 chains whose carry out is read (`runs/carry-inputs.rst`) |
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
| MDIO pin timing | the management pins leave and enter fabric flip-flops, which nextpnr does not time to the pins. On the committed seed of release 2.1 the routes were 3.42, 4.84 and 2.94 ns, inside the 10 ns that the budget assumes; other seeds are not measured, and the PHY's figures, the buffers and the board are assumed (`doc/io_budget.rst`) |
| MDIO tests | the PHY model's setup and hold checks see zero-delay simulation, so they can fail only on a station that the testbench drives; under Verilator contention on `phy_mdio` is seen only through the master's drive signal, which the netlist smoke test lacks; a command accepted while an Ethernet reset waits, which lengthens the wait, is not tested (`runs/mdio-tests.rst`) |
| Host drain rate in CI | `test_drain_carries_mean_spy_rate` failed in `make test` on commit 3a2c43a at 5.76 MB/s against the mean spy rate of 6.4 MB/s, when the drain's sessions ran as threads, and again at 6.04 MB/s on commit cc20e02 with the one-thread drain, in a `make test` beside eight place-and-route runs of other trials. The sessions now share one thread and the CI step holds four cores; in the CI steps of release 2.2 three sessions carried 20.26 and 20.57 MB/s and the twice-mean test passed as well. The figure is the tool and the Python responder on one machine, so it still falls with the load of the machine (`runs/host-drain-share.rst`) |
| Request queue limits | the queue holds waiting requests of 2,048 bytes in all and frees each replayed byte as it leaves, so a second full-size request that waits beside another (2 x 1,484 bytes) is still dropped, counted in `REQUEST_DROPS` and sent again after the client's time-out, and so is the duplicate of a waiting request of more than 1,012 bytes. `eth_request_queue_tb` judges every keep and drop with 0 unjudged on one seed; the host runs judge a full-queue drop with three cycles given away for the queue's lag, match replies to requests by client and command within 40 us, and read internal signals of the bridge, so their accounting does not run on the netlist. The unanswered datagram of release 2.2's `host_impaired` was a new request behind a resent copy of a 1,468-byte request (review row H8); the original order of that run cannot be replayed, because the tool's time-outs are in wall-clock seconds (`runs/request-queue-trace.rst`, `runs/request-queue-tests.rst`) |
| Link test resources | the receiver side of the link test mode (eight checkers, two count stores, the reader in the core registers and `events_held`) adds about 1,100 logic cells against a share of 1,000 of the 1,400 that release 2.3 may add; the register file, the bridge and the lane generators add 286 of their 300 (`runs/link-test-resources.rst`, `runs/eth-ooc.rst`, `runs/output-lanes-ooc.rst`). A checker shared by two links in alternate cycles, synthesized alone, saves only 3 cells per pair (212 against 209), so it was not adopted |
| Link test limits | the pending counts are sized for at most one character in two `sclk_link` cycles and the count store's fixed round of 108 cycles, and no assertion checks either; the core registers wait 3.4 us for a snapshot against a worst case of 2.5 us; `events_held` takes one last result word per event that the arbiter accepted; the spacing of two start toggles (at least one 12-byte operation, 96 ns) is taken from the protocol, not measured. A clock loss resets the right link domain twice, so a lane restarts twice. A character checked in the cycle of a start toggle is dropped by the checker, while the testbench's model clears first and counts it; the specification does not say which test it belongs to, and no run has shown the difference. The top-level tests check the characters count against the snapshot's bounds, not exactly, and the wrap and the saturations only in `link_receiver_tb`, by writing near-limit values into the store; the far end's loss of lock after a lane restarts is not tested (`runs/link-test-tests.rst`) |
| Link test through the tool | `host_linktest` runs `richctl linktest` on the four lanes looped into links 1, 3, 5 and 7 only, since the link model sends no pattern in host mode, without resets, a wrap, code errors or slips; the tool exits 0 when no link locked, detects a restarted test only when a count falls, and takes 25 Mcharacters/s as the most a link can check (`runs/host-runs.rst`, `doc/host.rst`) |
| Core access in the first cycle after a core reset | `core_first_cycle` reaches the core 0 cycles after a core reset ends only with a 2-cycle core reset forced by the testbench on `reset_core`; a reset through `CONTROL` lasts 16 `clk_eth` cycles and the bridge refuses core accesses until the core is ready, so through `CONTROL` the access cannot land in the first cycle |
| Eye readout limits | nothing stops a result changing while it crosses to `clk_core`; a scan lasts at least 384 us against 0.3 us for the crossing, and the link domains are in reset during a clock loss. `LINK_SCANS` can be one short after a core reset. `link_eye` runs with the link wander at zero |
| Release 2.2 tests | the new top-level tests probe internal nets and do not run on the netlist; the SDRAM reset lasts about 130 ns, so a `SPY_READ` write during it is not tested through the host; the receiver out of context runs as a top level with `--lpf-allow-unconstrained --allow-fabric-eclk` because its DELAYF sits on a pad |
| Folding proof | the check assumes equal flip-flop states and proves equal next states, so initial values are not compared (the folding does not change them); it rests on yosys's own ECP5 cell models, and block RAMs, multipliers, distributed RAMs, clock and I/O cells and the SDRAM tri-state buffers are compared by name, type, parameters and inputs only (`runs/fold-equivalence.rst`) |
| Host drain rate | the drain of `richctl` reaches twice the mean spy rate (12.8 MB/s) against the responder on loopback in 8 of 9 runs at a load of 3.5 and in none of 9 runs with 14 busy processes beside it, so `test_drain_carries_twice_mean_spy_rate` is listed as an expected failure that may pass (`runs/host-drain-share.rst`). Against the tile, three sessions keep three requests at the tile since the request queue (`host_service3`); the network round trip is an assumption (`doc/host.rst`) |
| Configuration values | `scripts/init_check.py` takes each register's reset value from yosys's reading of the RTL (`opt_dff`), which can differ from what full synthesis maps, and does not compare an array's initial values with its reset; 24 flip-flops of the link receivers (`position`, `eye_outcome`, `eye_pending`) are listed exceptions because a constant load of theirs maps onto the set. The random-start runs `powerup_1` to `powerup_3` cover three seeds of one bring-up and the case `basic`. Initial values on the read-address registers of the distributed RAMs keep yosys from merging them into the read port, which changes the skid memories of the accumulator banks: the radius plane out of context reaches 165.0, 156.0 and 157.7 MHz on three seeds against 155.8, 161.7 and 155.0 before, at 100 MHz |
| Late reference test | `late_reference` runs at `LATE_LIMIT` 25 only |
| Gap marker tests | `spy_gaps_no_room` reaches frames skipped with no room for a marker in 8 frames and a frame that fits while they wait in 2 setups, all of them empty frames; a change of the builder's or the SDRAM's timing can stop the case reaching them, which fails the test rather than passing it. The count of those setups reads the builder's internal signals and does not run on the netlist (`runs/spy-gap-count.rst`) |
| CI time | `make test` of commit be23324 took 25.8 and 21.3 minutes alone on the build machine, against the aim of twenty minutes, while `make test` of commit b23a3f8 took 19.7 minutes; the head adds about 4 s of simulation to `event_builder_tb` and one check per cycle to `eth_bridge_tb`. The slowest steps are synthesis (1,131 to 1,315 s beside the other steps) and the planted faults F36 to F38 (626 to 704 s each), which end last. The spread between the two runs of the same commit was not traced, and no step was shortened |
| Crossing check limits | the routed delay of a crossing includes the launching clock's insertion delay, takes the SDF maximum and does not subtract the capturing clock's insertion; the last flip-flop of each reset synchronizer is found by the name of the reset net it drives, so a renamed net is reported as an unlisted crossing; the two memory rows are checked by structure, not by a delay; the check does not verify that a row's registers form a two-flop synchronizer. The PLL locks into the clock monitor are bounded by one monitor window (32.8 us), which the recovery budget counts, and not by a clock period, after the lock of PLL A reached the monitor in 8.36 ns on a layout of commit 68ba1ae. The lock of PLL B into the domain resets is bounded by two `clk_eth` periods, derived from the release order, after the carry trial routed it to the monitor's synchronizer in 9.45 ns against the one period that those rows took before; PLL B sits beside the oscillator pin in the upper left corner, and on run 33's seed 4 the route into the Ethernet resets took 8.41 ns (`doc/clocks.rst`) |
| Model vote direction | the model votes at (hx - dx, hy - dy) and the tile at (hx + dx, hy + dy) (specification, Grid, banks and patterns); they agree for the symmetric patterns of the rule, so the model cannot check a loaded pattern that is not symmetric |
| Odd `SPY_READ` writes | the specification gives `SPY_READ` as always even, but a write of an odd value inside the unread range is accepted and kept, and the spy crossing drops its bit 0 |
| Tool label of `LINK_COUNT[i][2]` | `richctl` and `doc/host.rst` label the count "old", while it also counts frames discarded while the run bit is off, the core is not ready or the link is down |
| SDRAM tRAS | the controller gives 40 ns from an activate to the auto-precharge of a one-word read; the assumed part needs 37 ns, and a part that needs more than 40 ns would fail (`doc/io_budget.rst`) |
| Receive clock paths | after the MAC's input stage, clk_rx still has paths of four LUTs (the FCS byte part, `bad` behind the stage and the receive FIFO's full decode); `reset_settings` drives 468 set-resets directly and reaches the enables of the reset counts and `stop_wait` through LUTs (`runs/eth-ooc.rst`) |
