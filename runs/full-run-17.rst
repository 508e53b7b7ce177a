Seventeenth full-size place and route
=====================================

``make full`` in a clean clone of commit 3ca5b27, with build/ empty, on the 15-core build
machine. The commit adds to the sixteenth run's design the fixes of that run's misses: the
per-setting enable registers without a reset term, the spy FIFO's read-side hold from a
register, and a start value for the protocol engine's access registers. Seed 4 met every
clock and hold; the committed seed 1 did not.

.. code-block:: text

   Murphi models                   passed    284 s
   synthesis of the whole design   passed    608 s   44,823 LUT4, 47,173 flip-flops
   CI steps                        passed    327 s   23 passed, 0 failed, 2 known failures
   long top-level runs             passed    239 s   51 passed, 0 failed, 1 known failure
   release checks                  passed   1967 s   netlist smoke test, four-state run, coverage
   place and route on four seeds   FAILED   2704 s   seed 4 only meets every clock and hold
   bitstream of the committed seed passed      5 s   seed 1, which misses three clocks
   rate runs at 40 kHz             passed   1410 s   rate bars met

The run ended with ``5 passed, 1 failed, 2 known failures`` after 71.9 minutes. The rate
runs gave the figures of the fifteenth and sixteenth runs: 20,000 events, none late or
dropped, busiest plane 35.2 %, mean latency 19.12 us, 99.9th percentile 78.47 us, longest
97.34 us, and the four back-to-back events after 60.17, 70.59, 80.97 and 91.22 us.

Synthesis gave 44,823 LUT4, 5,845 CCU2C and 1,309 DPR16X4, 193 DP16KD and 37 MULT18X18D,
and nextpnr packed 67,097 of 83,640 logic cells (80 %).

.. image:: full-run-17.png

The picture shows seed 4 as routed.

.. code-block:: text

   clock         target  seed 1      seed 2      seed 3      seed 4
   sclk_link_l     60     78.16         -         75.09       65.51
   sclk_link_r     60     78.24         -         76.29       76.94
   clk_core        75   **71.60**       -         77.46       79.55
   clk_sub         40    350.51         -        300.57      331.79
   clk_eth        125  **114.25**       -       **101.51**    127.13
   rgmii_rxc      125    172.44         -        171.29      194.78
   clk_sdram      100   **88.22**       -        **98.85**    107.89
   hold                   met           -          met         met
   run time             1588 s     2700 s stop   1570 s      1689 s

Seed 2's router2 overuse fell to 120 wires at iteration 78 and rose to 3,888 by iteration
135, when the 45-minute stop ended it; the overused wires lay on the slices of the peak
finder and the planes' own nets. Seed 4's clk_core slack is 0.76 ns and seed 3's 0.42 ns.

Causes
------

Read from ``setup.txt`` of each seed and from ``scripts/setup_report.py`` on its SDF.

.. code-block:: text

   seed 1  clk_core   plane_slot[4].scan_address_near/M    -0.634 ns   one route of 13.5 ns
           from the peak finder's step register (X29/Y21) to plane 4's scan address copy
           (X14/Y71); plane 1's copy -0.158 ns on the same net
           clk_sdram  sdram.state/DI                       -1.335 ns   the 15-bit wait_count
           compare, then 4.9 and 2.9 ns routes through the spy read and write decisions
           clk_eth    bridge.arp.at/CE                     -0.753 ns   one route of 8.3 ns from
           the ARP input valid to a bit of the byte position register that the placer left
           at X12/Y30, 40 tiles from the others; next_valid_read/LSR -0.336, current_word/CE
           through word_enable -0.112, the port copies' address enables through stream_read
           -0.052
   seed 3  clk_eth    port_copy[0].stream_address_c/DI     -1.851 ns   one route of 9.1 ns from
           stream_base bit 1, left at X10/Y14 while the other bits lie at X89 to X90
           clk_eth    request_sequence/CE, request_op_count/CE   -1.64, -1.37 ns   7.1 and
           7.7 ns routes from collecting into the field enables
           clk_eth    registers.read_inside/DI             -1.228 ns   5.8 ns from the unread
           count's register into the range check's carry chain
           clk_eth    stream_words/CE, words_remain/CE     -1.223 ns   next_valid_read through
           three LUTs to the read counters' enables
           clk_sdram  sdram.state/DI                       -0.116 ns   the wait_count compare

Several of these paths end or start at single flip-flops that the placer left 40 to 100
tiles from the rest of their register. In the bridge about 130 flip-flops of registers of
three or more bits lie more than 20 tiles from their register's median on each of seeds 1,
3 and 4, most of them off the failing paths.

Fixes after this run
--------------------

The first four are in commit 5862bde, the last two in commit 783692a.

- Every plane takes the scan signals from a kept copy of the peak finder's sequencer,
  loaded from the same next state and step, so the route to a plane is cut at a register;
  ``peak_scan_tb`` compares the copies with the sequencer's outputs in every cycle.
- The SDRAM sequencer decides on registered flags for ``wait_count == 0`` and
  ``wait_count == T_ROW_CYCLE - T_RCD``; ``sdram_controller_tb`` compares them with the
  counter in every cycle.
- The ARP reply's 64-bit shift register takes its enable from kept copies of ``sending``
  and ``spare_valid``, which were on seed 3 of the sixteenth run's clk_eth path.
- The reset synchronizers keep their flip-flops, so the clock monitor's reset no longer
  shares the power reset's register in the register file (a 5.5 ns route on seed 4 of the
  sixteenth run).
- The reply stream's read decision and word enable are registers loaded from the next
  values of their inputs, and the request fields are enabled without ``collecting``;
  ``eth_bridge_tb`` compares the registered decisions with the decisions on present values
  and checks that every header zone implies ``collecting``, in every cycle.
- Both copies of the unread spy count are kept.

Each new check was seen to fail once on a broken copy or next value before it was kept.
