Full run 35: the spy tap's gap marker count
===========================================

``make full`` in a clean clone of commit b23a3f8, with build/ empty and an empty HOME, on
the 15-core build machine. Against run 33 the RTL differs in the spy tap alone: a frame
is not copied while frames skipped with no room for a gap marker wait for one (commit
eb3299e, ``runs/spy-gap-count.rst``). The tree adds the tests of that rule and takes the
timed actions of the host tool's link test tests from the tool's start (commit b23a3f8),
after one of them failed in run 34 (``runs/full-run-34.rst``). Synthesis wrote a netlist
byte for byte equal to run 34's, and seeds 1 and 2 gave the same routes and figures as
there.

Synthesis gives 46,793 LUT4, 6,195 CCU2C, 1,319 DPR16X4, 49,902 flip-flops, 196 DP16KD and
37 MULT18X18D, and nextpnr packs 68,256 of 83,640 logic cells (81.6 %), 13 more than run
33 and 2,829 under the 71,085 allowed for release 2.3.

Place and route
---------------

.. code-block:: text

   clock         target  seed 1      seed 2      seed 3      seed 4
   sclk_link_l     60     65.89       70.12         -           -
   sclk_link_r     60     83.39       78.43         -           -
   clk_core        75     81.46       78.11         -           -
   clk_sub         40    311.82      283.21         -           -
   clk_eth        125    125.58      128.53         -           -
   rgmii_rxc      125    194.02      232.34         -           -
   clk_sdram      100    135.61      139.00         -           -
   hold                  met (0.228) met (0.228)    -           -
   crossings             50 rows met 50 rows met    -           -
   placer estimate
     clk_core             76.49       84.31       79.04       76.11
     clk_eth             138.89      116.01      136.30       99.00
     clk_sdram           143.62      153.28      128.82      152.53
   router2            legal at it. 104  legal at it. 389  time-out  time-out
   fewest overused wires     0           0         413        3,446
   run time (s)          1,944       2,826       3,600       3,600

The committed seed 1 and seed 2 meet every clock, hold and all 50 crossing bounds, so the
closure rule (the committed seed and at least one other) is met. The margins are thin.
clk_eth has 0.037 ns on seed 1, at ``bridge.registers.spy_advance``, whose path spends
5.94 ns on one route of ``spy_read_pointer[1]`` between tiles three columns apart, and
0.220 ns on seed 2, at ``bridge.protocol.port_copy[0]``, whose placement the placer had
estimated at 116.01 MHz. clk_core has 1.057 ns on seed 1 and 0.531 ns on seed 2. The
bitstream of seed 1 packs (1,813,775 bytes).

Seeds 3 and 4 were stopped by the 60-minute time-out at router2 iterations 74 and 33,
with 6,604 and 8,224 overused wires, seed 3 in the peak finder's lists and the planes,
seed 4 in the arbiter's recount and the planes. Seed 4's placement had missed clk_eth at
99.00 MHz. The route of PLL B's lock into the Ethernet resets took 5.25 ns on seed 1 and
11.38 ns on seed 2, against the bound of 16 ns; seed 2 would have failed the bound of one
``clk_eth`` period used before run 33. The crossing table of the clock plan takes seed 1's
routed delays.

.. image:: full-run-35.png

The picture shows the committed seed 1, whose placement is the same as in run 34.

Other steps
-----------

.. code-block:: text

   == [  5.1 min] Murphi models: passed in 307 s
   == [ 14.1 min] synthesis of the whole design: passed in 847 s
   == [ 26.3 min] folding equivalence: passed in 733 s
   == [ 47.1 min] CI steps: KNOWN FAILURE in 1977 s, 53 passed, 0 failed, 3 known failures
   == [ 59.2 min] long top-level runs: KNOWN FAILURE in 730 s, 77 passed, 0 failed, 1 known failure
   == [ 74.2 min] place and route on four seeds: passed in 3607 s
   == [ 74.3 min] bitstream of the committed seed: passed in 6 s
   == [100.4 min] release checks: passed in 3200 s
   == [110.6 min] rate runs at 40 kHz: passed in 2184 s
   full time 110.6 min on 15 cores
   7 passed, 0 failed, 2 known failures

The folding proof matched and proved all 49,902 flip-flops (277,091 ``$equiv`` cells, 0
unproven). The CI steps took 33.0 minutes on 8 cores beside the other steps. Their known
failures are the model's expected failure, ``reset_right``, and the host tool's expected
failure ``test_drain_carries_twice_mean_spy_rate``, which failed here and passed in run
34. ``event_builder_tb`` and the top-level tests ``spy_gaps`` and ``spy_gaps_no_room``
passed, and the host tool tests passed with their link test tests timed from the tool's
start. ``make init-check`` found 0 of 6,849 registers without their configuration value
(24 listed exceptions, 75 arrays), and 34 planted faults were caught.

The release checks passed: the cell check (40,237 comparisons on each of the three cell mix netlists,
32,096 on the memory mix), the netlist smoke test ``basic`` on the netlist with the
carry generators (409 s), the four-state run (0 failures on 18 ports and 1,177 handshake
signals, 15 data fields listed) and line coverage of 97.3 % (6,270 of 6,447 lines). The
rate runs passed their bars with the same figures as run 33, since the tap's change does
not touch the path of hits to results:

.. code-block:: text

   events 20000, frames 20000, missing 0, reported lost 0, streams 505.3 ms
   latency from the last hit to the trailer end, 20000 frames: mean 19.35 us, 99.9th percentile 78.68 us, max 97.55 us
   flagged late 0 (0.000 %), later than 100 us 0 (0.000 %), of them unflagged 0
   bank occupancy by plane (vote, scan, clear): ... busiest 35.2 %
   four back-to-back events: 0800 60.42 us, 0801 70.84 us, 0802 81.17 us, 0803 91.43 us
   rate bars met

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 33 (commit 8d095cf)
     - Run 35 (commit b23a3f8)
   * - LUT4 after synthesis
     - 46,780
     - 46,793
   * - packed logic cells
     - 68,243 (81.6 %)
     - 68,256 (81.6 %)
   * - seeds meeting every clock, hold and crossing bound
     - 1 (committed) and 4
     - 1 (committed) and 2
   * - thinnest clk_eth margin on a seed that meets
     - 0.910 ns (seed 4)
     - 0.037 ns (seed 1)
   * - clk_core, seeds that meet
     - 84.94 and 87.31 MHz
     - 81.46 and 78.11 MHz
   * - bitstream
     - 1,815,777 bytes
     - 1,813,775 bytes
   * - markers against ``SPY_GAPS`` in ``spy_gaps_no_room``
     - 122 against 124 (test added after run 33)
     - 127 and 127
   * - mean and longest latency at 40 kHz
     - 19.35 us, 97.55 us
     - 19.35 us, 97.55 us
