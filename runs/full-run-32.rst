Full run 32: release 2.3, second closure attempt
================================================

``make full`` in a clean clone of commit 3c2eb28, with build/ empty and an empty HOME, on
the 15-core build machine. Against run 31 the RTL carries the fixes of the findings at the
ports (design review rows D1 to D4) and the two structural timing fixes that run 31 asked
for:

- the event builder keeps the stamp of the frames with hits, and a gap marker counts the
  frames since the tap's previous word;
- every register carries its configuration value, checked by ``make init-check``;
- the MAC takes the RGMII bytes through an input stage, so no path from the RGMII
  registers passes more than two LUTs (``runs/eth-ooc.rst``);
- the radius and vote-cycle settings are packed, so their take is the enable and
  ``reset_settings`` the set-reset (``runs/eth-ooc.rst``);
- ``make pnr`` checks every clock crossing against its bound (``scripts/crossing_check.py``).

Synthesis gives 46,736 LUT4, 6,195 CCU2C, 1,319 DPR16X4, 49,740 flip-flops, 196 DP16KD and
37 MULT18X18D, and nextpnr packs 70,454 of 83,640 logic cells (84.2 %), 607 fewer than
runs 30 and 31. Most of the drop comes from the configuration values: yosys keeps the
read-address register of a distributed RAM with an initial value out of the read port,
which removes 512 flip-flops and 512 LUT4 from the skid memories of the accumulator banks
(``runs/plane-ooc.rst``).

Place and route
---------------

.. code-block:: text

   clock         target  seed 1      seed 2      seed 3      seed 4
   sclk_link_l     60       -           -           -         72.97
   sclk_link_r     60       -           -           -         82.09
   clk_core        75       -           -           -         80.47
   clk_sub         40       -           -           -        304.14
   clk_eth        125       -           -           -        128.87
   rgmii_rxc      125       -           -           -        198.85
   clk_sdram      100       -           -           -        123.20
   hold                     -           -           -         met (0.228 ns)
   crossings                -           -           -         50 rows met
   placer estimate
     clk_core             79.01       75.15       69.29
     clk_eth             132.52      104.01      120.92
   router2        iteration 90   iteration 33  iteration 40  iteration 85
   overused wires     12,637      17,461       7,274          0
   arcs failing        3,710       1,534         957          0
   run time          time-out    time-out    time-out       2157 s

Seed 4 meets every clock, hold and every crossing bound. Its thinnest margins are clk_eth,
0.240 ns at ``bridge.registers.reply_data``, and clk_core, 0.906 ns at the address of the
arbiter's candidate memory. rgmii_rxc reaches 198.85 MHz against 124.07 on seed 4 of run
31, so the MAC's input stage removed that miss. The settings enables no longer appear
among the worst clk_eth paths.

Seeds 1 (committed), 2 and 3 were stopped by the 60-minute time-out of ``make pnr`` with
their overused wires rising. On seed 1 they lay in the arbiter's recount (51,363
overused wire-iterations over the last 30 iterations), the planes (30,354) and the peak
finder's lists (22,319). The placement of seed 1 met every clock in the placer's
estimate, but the router's detours made 3,710 arcs fail timing, which the timing-driven
rip-up (``--tmg-ripup``) kept tearing up. Seeds 2 and 3 missed clk_eth (104.01 and
120.92 MHz) and seed 3 also clk_core (69.29 MHz) already in the placer's estimate. Those
are the arcs that the rip-up cannot mend, the case recorded in the known issues
(Timing-driven rip-up on placement misses). Release 2.3's closure rule, the committed
seed and at least one other, is therefore not met.

.. image:: full-run-32.png

The picture shows seed 1 at the time-out, with its overused tiles marked.

Other steps
-----------

.. code-block:: text

   == [  5.0 min] Murphi models: passed in 297 s
   == [ 13.2 min] synthesis of the whole design: passed in 794 s
   == [ 22.2 min] folding equivalence: passed in 540 s
   == [ 43.4 min] CI steps: KNOWN FAILURE in 1811 s, 54 passed, 0 failed, 2 known failures
   == [ 52.2 min] long top-level runs: KNOWN FAILURE in 529 s, 76 passed, 0 failed, 1 known failure
   == [ 73.3 min] place and route on four seeds: FAILED (exit 2) in 3606 s
   == [ 73.3 min] bitstream of the committed seed: FAILED (exit 2) in 1 s

The folding proof matched and proved all 49,740 flip-flops (278,329 ``$equiv`` cells, 0
unproven). The CI steps took 30.2 minutes on 8 cores beside the other steps. Among them
``make init-check`` found 0 of 6,836 registers without their configuration value (24
listed exceptions, 75 arrays), ``late_reference``, ``spy_gaps`` and ``powerup_1`` to
``powerup_3`` passed, and every planted fault was caught. The long runs include
``late_reference_phases``. No bitstream was packed, because the committed seed did not
route.

The release checks passed: the cell check, the netlist smoke test (``basic`` on the
synthesized and folded netlist), the four-state run (0 failures on 18 ports and 1,170
handshake signals) and line coverage of 97.3 % (6,261 of 6,438 lines). The rate runs
passed their bars:

.. code-block:: text

   events 20000, frames 20000, missing 0, reported lost 0, streams 505.3 ms
   latency from the last hit to the trailer end, 20000 frames: mean 19.33 us, 99.9th percentile 78.68 us, max 97.51 us
   flagged late 0 (0.000 %), later than 100 us 0 (0.000 %), of them unflagged 0
   bank occupancy by plane (vote, scan, clear): ... busiest 35.2 %
   four back-to-back events: 0800 60.38 us, 0801 70.80 us, 0802 81.17 us, 0803 91.43 us
   rate bars met

Every latency is about 0.21 us longer than in release 2.2 and run 30 (mean 19.12 us,
burst 60.17 to 91.22 us). The testbench now measures from the last hit word at the pins,
where it took the latest end-of-event word before (``runs/port-findings-tests.rst``), and
no change of this run moves an output frame, so the shift is taken to be the
measurement's. The rate runs were not repeated with the old testbench to show it.

``make full`` ended with ``5 passed, 2 failed, 2 known failures`` in 106.0 minutes, the
two failures being place and route and the bitstream.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 31 (commit 73cb2b8)
     - Run 32 (commit 3c2eb28)
   * - packed logic cells
     - 71,061 (85.0 %)
     - 70,454 (84.2 %)
   * - seeds that routed
     - 1 and 4
     - 4
   * - seeds meeting every clock and hold
     - 1
     - 4
   * - rgmii_rxc, worst routed seed
     - 124.07 MHz (seed 4)
     - 198.85 MHz (seed 4)
   * - clk_eth, routed seeds
     - 127.16 MHz (seed 1), 139.47 MHz (seed 4)
     - 128.87 MHz (seed 4)
   * - clk_core, routed seeds
     - 79.88 MHz (seed 1), 75.72 MHz (seed 4)
     - 80.47 MHz (seed 4)
   * - crossings checked
     - none
     - 50 rows met on seed 4

Route without the timing-driven rip-up
--------------------------------------

To tell congestion from the rip-up, seeds 1 to 3 were placed and routed again on run 32's
netlist without ``--tmg-ripup``, with the flow's other arguments, beside the run's later
steps. The placements are the same, and the overused wires followed the same course:

.. code-block:: text

   seed   fewest overused wires           at the stop
          with rip-up    without          without rip-up
   1      250 (iter 40)  243 (iter 54)    4,660 at iteration 86
   2      4,653 (iter 14) 4,653 (iter 14) 9,760 at iteration 25
   3      1,754 (iter 22) 1,700 (iter 24) 2,609 at iteration 31

These runs were stopped by hand after about 36 minutes, with their overuse rising. On
seed 1 router2 brings the overuse down to about 250 wires and cannot clear that last
hot spot with or without the rip-up, so the divergence comes from congestion in the
arbiter's recount, the planes and the peak finder's lists, and not from the rip-up alone.
Among the most congested nets of seed 1 at its stop were the recount's band limits, one
22-bit pair fanned out to the comparators of all sixteen lanes, the arbiter's beat data
and the peak finder's list index and heads.

Not checked
-----------

The committed seed has no routed figures, so no bitstream, crossing table or hold figure
of it exists. The crossing table of the clock plan takes seed 4's routed delays.
