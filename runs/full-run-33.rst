Full run 33: release 2.3, third closure attempt
===============================================

``make full`` in a clean clone of commit 8d095cf, with build/ empty and an empty HOME, on
the 15-core build machine. Against run 32 the tree carries three changes for closure:

- each group of four lanes of the arbiter's recount has its own copy of the band limits
  (commit 50d4bb6, ``runs/recount-trial.rst``);
- ``flow/carry_inputs.py`` starts every carry chain with a constant carry input with a
  carry generator of its own, so nextpnr adds no feed-in CCU2C (commit 9c56f57,
  ``runs/carry-inputs.rst``);
- the walk's cell registers take a kept copy of ``advance``, the hit broadcast leaves from
  a register stage beside the builder, and the rows of PLL B's lock into the domain
  resets are bounded by the release order, two ``clk_eth`` periods (commit 33ca593).

The last change answers the carry trial, whose committed seed and seed 2 routed but missed
clk_core by 0.017 and 0.018 ns on the two paths named, and the crossing check on the
lock's route to the monitor's synchronizer (9.45 ns against one ``clk_eth`` period).
The same netlist was placed and routed once beforehand as a trial in a clean clone; its
seeds 1 and 4 gave the same clock, hold and crossing figures as below, and its seeds 2 and 3 were
stopped by hand when this run started. Synthesis of this run wrote a netlist byte for byte
equal to the trial's.

Synthesis gives 46,780 LUT4, 6,195 CCU2C, 1,319 DPR16X4, 49,902 flip-flops, 196 DP16KD and
37 MULT18X18D. All 1,271 chains with a constant carry input start with a generator (647
moved up by one half, 624 with their bottom half replaced, 285 sums moved to a LUT4), and
nextpnr packs 68,243 of 83,640 logic cells (81.6 %), 2,211 fewer than run 32.

Place and route
---------------

.. code-block:: text

   clock         target  seed 1      seed 2      seed 3      seed 4
   sclk_link_l     60     75.23         -           -         70.01
   sclk_link_r     60     75.88         -           -         72.74
   clk_core        75     84.94         -           -         87.31
   clk_sub         40    270.64         -           -        238.61
   clk_eth        125    142.55         -           -        141.04
   rgmii_rxc      125    182.82         -           -        203.13
   clk_sdram      100    109.57         -           -        117.26
   hold                  met (0.363)    -           -        met (0.295)
   crossings             50 rows met    -           -        50 rows met
   placer estimate
     clk_core             75.27       76.85       75.20       84.67
     clk_eth             124.18      104.79      107.17      120.92
     clk_sdram           119.09      116.14       97.57       96.96
   router2            legal at it. 187  time-out  time-out  legal at it. 122
   fewest overused wires     0        189 (48)    193 (46)       0
   run time (s)          2,270      3,600       3,600       1,867

The committed seed 1 and seed 4 meet every clock, hold and all 50 crossing bounds, so
release 2.3's closure rule (the committed seed and at least one other) is met. The
thinnest setup margins are clk_eth, 0.985 ns on seed 1 and 0.910 ns on seed 4, both at
``bridge.registers.is_core_compare``, and clk_sdram, 0.873 ns on seed 1 at
``sdram.ring_room``. clk_core has 1.560 ns on seed 1, at the enable of ``cell_planes``,
and 1.880 ns on seed 4. The bitstream of seed
1 packs (1,815,777 bytes).

Seeds 2 and 3 missed clk_eth (104.79 and 107.17 MHz) already in the placer's estimate, and
seed 3 also clk_sdram (97.57 MHz). Router2 brought their overuse down to 189 and 193
wires by iterations 48 and 46. It then rose again, to 10,841 and 3,800 wires with 2,790
and 386 failing arcs at the 60-minute time-out, on seed 2 in the arbiter's recount (59,127
overused wire-iterations over the last 32 iterations), the planes and the peak finder's
slices, and on seed 3 in the planes and the slices. The failing arcs come from the
placement, the case of the known issue Timing-driven rip-up on placement misses.

The routes of PLL B's lock into the Ethernet resets took 7.04 ns on seed 1 and 8.41 ns on
seed 4 against the bound of 16 ns. Under the former bound of one ``clk_eth`` period (8 ns)
seed 4 would have failed that row by 0.41 ns; seed 1 meets both. The bound was changed
before this run, on the carry trial's figures, with its derivation in the clock plan
(Clock crossings, Bounds). The crossing table of the clock plan takes seed 1's routed
delays.

.. image:: full-run-33.png

The picture shows the committed seed 1.

Other steps
-----------

.. code-block:: text

   == [  5.6 min] Murphi models: passed in 339 s
   == [ 14.3 min] synthesis of the whole design: passed in 857 s
   == [ 26.5 min] folding equivalence: passed in 730 s
   == [ 46.9 min] CI steps: KNOWN FAILURE in 1957 s, 54 passed, 0 failed, 2 known failures
   == [ 57.4 min] long top-level runs: KNOWN FAILURE in 629 s, 76 passed, 0 failed, 1 known failure
   == [ 74.4 min] place and route on four seeds: passed in 3606 s
   == [ 74.5 min] bitstream of the committed seed: passed in 8 s
   == [ 98.2 min] release checks: passed in 3080 s
   full time 107.3 min on 15 cores
   7 passed, 0 failed, 2 known failures

The folding proof, which now covers the carry generators with their carry inputs on one
net without a driver, matched and proved all 49,902 flip-flops (276,758 ``$equiv``
cells, 0 unproven). The CI steps took 32.6 minutes on 8 cores beside the other steps;
their known failures are the model's expected failure and ``reset_right``, and
``make init-check`` found 0 of 6,849 registers without their configuration value (24
listed exceptions, 75 arrays). The release checks passed: the cell check (the folded cell
mix now runs through the carry generators, 40,237 comparisons), the netlist smoke test
``basic`` on the netlist with the generators (419 s), the four-state run (0 failures on 18
ports and 1,177 handshake signals) and line coverage of 97.3 % (6,270 of 6,447 lines).
The rate runs passed their bars:

.. code-block:: text

   events 20000, frames 20000, missing 0, reported lost 0, streams 505.3 ms
   latency from the last hit to the trailer end, 20000 frames: mean 19.35 us, 99.9th percentile 78.68 us, max 97.55 us
   flagged late 0 (0.000 %), later than 100 us 0 (0.000 %), of them unflagged 0
   bank occupancy by plane (vote, scan, clear): ... busiest 35.2 %
   four back-to-back events: 0800 60.42 us, 0801 70.84 us, 0802 81.17 us, 0803 91.43 us
   rate bars met

The latencies are 0.00 to 0.04 us above run 32's. The broadcast stage delays every hit
beat by one ``clk_core`` cycle (13.3 ns); the rest of the difference was not traced.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 32 (commit 3c2eb28)
     - Run 33 (commit 8d095cf)
   * - packed logic cells
     - 70,454 (84.2 %)
     - 68,243 (81.6 %)
   * - feed-in CCU2C added by the packer
     - 1,271
     - 0
   * - seeds with a legal route
     - 4
     - 1 and 4
   * - seeds meeting every clock, hold and crossing bound
     - 4
     - 1 (committed) and 4
   * - clk_core, routed seeds
     - 80.47 MHz (seed 4)
     - 84.94 MHz (seed 1), 87.31 MHz (seed 4)
   * - clk_eth, routed seeds
     - 128.87 MHz (seed 4)
     - 142.55 MHz (seed 1), 141.04 MHz (seed 4)
   * - bitstream
     - none
     - 1,815,777 bytes (seed 1)
   * - mean and longest latency at 40 kHz
     - 19.33 us, 97.51 us
     - 19.35 us, 97.55 us

Not checked
-----------

Seeds 2 and 3 have no routed figures. Their placements were not looked into beyond the
placer's estimates and the congestion report. The hardware behaviour of a carry chain
whose ``CIN`` is left unconnected rests on yosys's CCU2C model and on the same property
of nextpnr's own feed-in; no device has run the bitstream.
