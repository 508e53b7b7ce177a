Full run 36: the gap marker count of a long stretch
===================================================

``make full`` in a clean clone of commit 06e718d, with build/ empty and an empty HOME, on
the 15-core build machine. Against run 35 the RTL differs in the spy tap alone: the count
of frames waiting for a gap marker is 32 bits wide and a marker carries at most 65,535
frames (``runs/spy-gap-long-stretch.rst``).

Synthesis gives 46,778 LUT4, 6,214 CCU2C, 1,319 DPR16X4, 49,918 flip-flops, 196 DP16KD and
37 MULT18X18D, and nextpnr packs 68,280 of 83,640 logic cells (81.6 %), 24 more than run
35.

Place and route
---------------

.. code-block:: text

   clock         target  seed 1      seed 2      seed 3      seed 4
   sclk_link_l     60     70.06         -         60.00 (miss)   -
   sclk_link_r     60     75.24         -         80.75         -
   clk_core        75     83.18         -         75.06         -
   clk_sub         40    273.45         -        306.94         -
   clk_eth        125    141.76         -        124.27 (miss)  -
   rgmii_rxc      125    221.98         -        235.68         -
   clk_sdram      100    135.96         -        117.51         -
   hold                  met (0.228)    -         met           -
   crossings             50 rows met    -         50 rows met   -
   placer estimate
     clk_core             66.98       64.59       73.58       64.89
     clk_eth             119.95      119.57      125.20      116.97
     clk_sdram           129.97      159.39      129.99      133.71
   router2            legal at it. 194  time-out  legal at it. 124  time-out
   fewest overused wires     0          242           0         1,370
   run time (s)          2,220       3,600       2,575       3,600

The committed seed 1 meets every clock, hold and all 50 crossing bounds, with margins of
1.311 ns on clk_core, 0.946 ns on clk_eth and 2.645 ns on clk_sdram. No other seed
meets, so the closure rule (the committed seed and at least one other) is **not met** by
this run.

- Seed 3 routed and missed two clocks. clk_eth missed by 0.047 ns at the register file's
  settings takes: the gate of ``setting_go`` (``config_acknowledge``, ``request_sync``
  and ``setting_write``) reached the reset inputs of the take registers over one route of
  5.84 ns, from column 86 to column 107. sclk_link_l missed by a few picoseconds (60.00
  MHz reported as a miss) on a path from receiver 0's deserializer into its FIFO's block
  RAM, eight LUT levels with a 5.23 ns route inside the receiver.
- Seeds 2 and 4 were stopped by the 60-minute time-out at router2 iterations 78 and 44,
  with 6,975 and 7,083 overused wires and their overuse growing, seed 2 most overused in
  the arbiter's recount and the planes, seed 4 in the peak finder's lists and the planes.

The route of PLL B's lock into the Ethernet resets took 9.22 ns on seed 1 against the
bound of 16 ns. The bitstream of seed 1 packs (1,815,552 bytes).

.. image:: full-run-36.png

The picture shows the committed seed 1.

Other steps
-----------

.. code-block:: text

   == [  5.8 min] Murphi models: passed in 350 s
   == [ 15.1 min] synthesis of the whole design: passed in 905 s
   == [ 27.1 min] folding equivalence: passed in 722 s
   == [ 48.3 min] CI steps: KNOWN FAILURE in 1994 s, 53 passed, 0 failed, 3 known failures
   == [ 59.6 min] long top-level runs: KNOWN FAILURE in 676 s, 77 passed, 0 failed, 1 known failure
   == [ 75.2 min] place and route on four seeds: FAILED (exit 2) in 3608 s
   == [ 75.3 min] bitstream of the committed seed: passed in 5 s
   == [100.1 min] release checks: passed in 3109 s
   == [110.3 min] rate runs at 40 kHz: passed in 2107 s
   failed step: place and route on four seeds
   full time 110.3 min on 15 cores
   6 passed, 1 failed, 2 known failures

The folding proof matched and proved all 49,918 flip-flops (277,137 ``$equiv`` cells, 0
unproven). The CI steps took 33.2 minutes on 8 cores beside the other steps, with the
known failures of run 35 (the model's expected failure, ``reset_right`` and the host
tool's expected failure); ``event_builder_tb`` with ``builder_spy_long_stretch`` passed,
as did the top-level ``spy_gaps`` and ``spy_gaps_no_room``. ``make init-check`` found 0
of 6,849 registers without their configuration value (24 listed exceptions, 75 arrays),
and 34 planted faults were caught.

The release checks passed: the cell check (40,237 comparisons on each of the three cell
mix netlists, 32,096 on the memory mix), the netlist smoke test ``basic`` (371 s), the
four-state run (0 failures on 18 ports and 1,177 handshake signals, 15 data fields
listed) and line coverage of 97.3 % (6,271 of 6,448 lines). The rate runs passed their
bars with the same figures as run 35, since the change does not touch the path of hits
to results:

.. code-block:: text

   latency from the last hit to the trailer end, 20000 frames: mean 19.35 us, 99.9th percentile 78.68 us, max 97.55 us
   flagged late 0 (0.000 %), later than 100 us 0 (0.000 %), of them unflagged 0
   bank occupancy by plane (vote, scan, clear): ... busiest 35.2 %
   four back-to-back events: 0800 60.42 us, 0801 70.84 us, 0802 81.17 us, 0803 91.43 us
   rate bars met
