Full run 37: the settings takes from a register
===============================================

``make full`` in a clean clone of commit fc98821, with build/ empty and an empty HOME, on
the 15-core build machine. Against run 36 (``runs/full-run-36.rst``) the RTL differs in
the register file alone: the settings takes load from ``setting_go_early``, a register
equal to ``setting_go`` in every cycle, instead of from the gate of ``setting_go``, which
had reached their reset inputs over a 5.84 ns route and missed clk_eth by 0.047 ns on
seed 3 of run 36. ``eth_bridge_tb`` checks the equality in every cycle. The spy tap is
that of run 36, with the gap marker count of a long stretch
(``runs/spy-gap-long-stretch.rst``).

Before this run the same commit's netlist was placed and routed on seeds 1 to 4 in a
trial (``make synth`` and ``make pnr`` in a clean clone). Run 37's netlist is byte for
byte equal to the trial's, and seeds 1 to 3 gave the same figures; the trial's seed 4 was
stopped by hand at router2 iteration 41 when this run started.

Synthesis gives 46,885 LUT4, 6,220 CCU2C, 1,319 DPR16X4, 49,919 flip-flops, 196 DP16KD and
37 MULT18X18D, and nextpnr packs 68,398 of 83,640 logic cells (81.8 %), 118 more than run
36 and 2,687 under the 71,085 allowed for release 2.3. The change adds one flip-flop;
synthesis gives 107 more LUT4 than in run 36, which were not traced to their source.

Place and route
---------------

.. code-block:: text

   clock         target  seed 1      seed 2      seed 3         seed 4
   sclk_link_l     60     78.31       65.37       73.75           -
   sclk_link_r     60     79.90       77.45       80.81           -
   clk_core        75     83.27       77.79       74.40 (miss)    -
   clk_sub         40    334.22      236.91      295.25           -
   clk_eth        125    135.65      148.35      128.55           -
   rgmii_rxc      125    231.00      195.39      219.68           -
   clk_sdram      100    119.29      132.49      118.86           -
   hold                  met (0.228) met (0.228) met (0.228)      -
   crossings             50 rows met 50 rows met 50 rows met      -
   placer estimate
     clk_core             82.34       74.11       69.36          70.40
     clk_eth              92.98      118.88      114.32         128.73
     clk_sdram           133.71      113.26      133.71         127.55
   router2            legal at it. 104  legal at it. 103  legal at it. 86  time-out
   fewest overused wires     0           0           0          1,285
   run time (s)          2,000       2,060       1,805          3,600

The committed seed 1 and seed 2 meet every clock, hold and all 50 crossing bounds, so the
closure rule (the committed seed and at least one other) is met.

- Seed 1: clk_core 1.324 ns at ``trigger.peaks.closing``, clk_eth 0.628 ns at
  ``bridge.protocol.entry_equal[0]``, clk_sdram 1.617 ns. The placer had estimated clk_eth
  at 92.98 MHz; router2's rip-up of failing arcs brought it to 135.65 MHz.
- Seed 2: clk_core 0.478 ns at a suppress register of plane 3's slice in the peak finder,
  clk_eth 1.259 ns at ``bridge.registers.setting_select``, clk_sdram 2.452 ns.
- Seed 3 routed and missed clk_core by 0.108 ns on a path from the arbiter's state through
  the circle slot select, the circle store and the radius into the multiplier's A input,
  with a last route of 3.62 ns into the DSP block.
- Seed 4 was stopped by the 60-minute time-out at router2 iteration 50 with 11,217
  overused wires and its overuse growing, most overused in the arbiter's recount, the
  peak finder's lists and the planes; its fewest were 1,285 at iteration 22.

The thinnest crossing margins are 3.37 ns on seed 1 (``SPY_READ`` value and read
address) and 3.65 ns on seed 2 (management frame read data). The route of PLL B's lock
into the Ethernet resets took 8.07 ns on seed 1 and 10.21 ns on seed 2, against the bound
of 16 ns. The crossing table of the clock plan takes seed 1's routed delays. The
bitstream of seed 1 packs (1,822,814 bytes).

.. image:: full-run-37.png

The picture shows the committed seed 1.

Other steps
-----------

.. code-block:: text

   == [  5.8 min] Murphi models: passed in 349 s
   == [ 15.3 min] synthesis of the whole design: passed in 917 s
   == [ 26.7 min] folding equivalence: passed in 686 s
   == [ 45.7 min] CI steps: KNOWN FAILURE in 1823 s, 54 passed, 0 failed, 2 known failures
   == [ 56.2 min] long top-level runs: KNOWN FAILURE in 631 s, 77 passed, 0 failed, 1 known failure
   == [ 75.4 min] place and route on four seeds: passed in 3606 s
   == [ 75.5 min] bitstream of the committed seed: passed in 8 s
   == [ 93.9 min] release checks: passed in 2893 s
   == [114.6 min] rate runs at 40 kHz: passed in 2355 s
   full time 114.6 min on 15 cores
   7 passed, 0 failed, 2 known failures

The folding proof matched and proved all 49,919 flip-flops (277,199 ``$equiv`` cells, 0
unproven). The CI steps took 30.4 minutes on 8 cores beside the other steps. Their known
failures are the model's expected failure and ``reset_right``; the host tool's expected
failure ``test_drain_carries_twice_mean_spy_rate`` passed here (215 passed, 1 xpassed), as
in run 33, and failed as expected in runs 35 and 36. ``eth_bridge_tb`` passed with its
check of ``setting_go_early`` in every cycle, and ``event_builder_tb`` with
``builder_spy_long_stretch``; the top-level testbench gave 56 passed, 0 failed and 1 known
failure, ``spy_gaps`` and ``spy_gaps_no_room`` among them. ``make init-check`` found 0 of
6,850 registers without their configuration value (24 listed exceptions, 75 arrays), and
34 planted faults were caught.

The release checks passed: the cell check (40,237 comparisons on each of the three cell
mix netlists, 32,096 on the memory mix), the netlist smoke test ``basic`` (323 s), the
four-state run (0 failures on 18 ports and 1,177 handshake signals, 15 data fields
listed) and line coverage of 97.3 % (6,282 of 6,459 lines). The rate runs passed their
bars with the same figures as runs 35 and 36:

.. code-block:: text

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
     - Run 35 (commit b23a3f8)
     - Run 36 (commit 06e718d)
     - Run 37 (commit fc98821)
   * - packed logic cells
     - 68,256 (81.6 %)
     - 68,280 (81.6 %)
     - 68,398 (81.8 %)
   * - seeds meeting every clock, hold and crossing bound
     - 1 (committed) and 2
     - 1 (committed)
     - 1 (committed) and 2
   * - thinnest clk_eth margin on a seed that meets
     - 0.037 ns (seed 1)
     - 0.946 ns (seed 1)
     - 0.628 ns (seed 1)
   * - thinnest clk_core margin on a seed that meets
     - 0.531 ns (seed 2)
     - 1.311 ns (seed 1)
     - 0.478 ns (seed 2)
   * - bitstream
     - 1,813,775 bytes
     - 1,815,552 bytes
     - 1,822,814 bytes
   * - mean and longest latency at 40 kHz
     - 19.35 us, 97.55 us
     - 19.35 us, 97.55 us
     - 19.35 us, 97.55 us
