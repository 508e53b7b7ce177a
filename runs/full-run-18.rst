Eighteenth full-size place and route
====================================

``make full`` in a clean clone of commit 5862bde, with build/ empty, on the 15-core build
machine. The commit adds to the seventeenth run's design the first four fixes listed in
that run's record: the planes' copies of the peak finder's sequencer, the SDRAM
sequencer's registered wait flags, kept copies for the ARP reply's shift enable, and kept
reset synchronizers. Router2 converged on all four seeds, and seeds 2 and 4 met every clock
and hold; the committed seed 1 did not.

.. code-block:: text

   Murphi models                   passed    307 s
   synthesis of the whole design   passed    692 s   44,759 LUT4, 47,179 flip-flops
   CI steps                        passed    361 s   23 passed, 0 failed, 2 known failures
   long top-level runs             passed    252 s   51 passed, 0 failed, 1 known failure
   place and route on four seeds   FAILED   2249 s   seeds 2 and 4 meet every clock and hold
   bitstream of the committed seed passed      5 s   seed 1, which misses two clocks
   release checks                  passed   2085 s   netlist smoke test, four-state run, coverage
   rate runs at 40 kHz             stopped           after place and route, to free the cores
                                                     for the next run; the design's rate
                                                     logic is that of the seventeenth run

Synthesis gave 44,759 LUT4, 5,840 CCU2C, 1,309 DPR16X4, 193 DP16KD and 37 MULT18X18D, and
nextpnr packed 67,021 of 83,640 logic cells (80 %).

.. image:: full-run-18.png

The picture shows seed 4 as routed.

.. code-block:: text

   clock         target  seed 1      seed 2      seed 3      seed 4
   sclk_link_l     60     72.42       66.33       70.90       70.96
   sclk_link_r     60     79.09       76.48       82.15       79.74
   clk_core        75   **71.19**     83.63       77.97       87.21
   clk_sub         40    244.86      337.15      296.65      301.11
   clk_eth        125   **80.24**    137.78     **107.99**    129.89
   rgmii_rxc      125    188.18      143.84      150.56      183.35
   clk_sdram      100    109.03      147.12      113.37      118.48
   hold                   met         met         met         met
   run time             2108 s      1788 s      1802 s      1891 s

clk_core has 1.38 ns of slack on seed 2, 1.87 ns on seed 4 and 0.51 ns on seed 3. clk_sdram
met on every seed.

Causes
------

Read from ``setup.txt`` of each seed and from ``scripts/setup_report.py`` on its SDF.

.. code-block:: text

   seed 1  clk_eth    protocol.access_address/CE         -4.463 ns   the register file's
           done pulse, one gate and a 9.2 ns route to the 32 enables of the access address;
           behind it register file decodes with routes of 4.5 to 9 ns (plane_quad_r -1.80,
           is_core_compare -1.53, state -1.48)
           clk_core   plane_slot[0].bank[8] address/ADA6  -0.714 ns   the plane's scan_read
           copies merged into one register by synthesis, 9.3 ns into bank 8's address select
   seed 3  clk_eth    registers.radius[2]/CE             -1.260 ns   reset_power over a 7.6 ns
           route into the enables of the radius settings

The netlist showed two intended copies merged by synthesis despite ``keep``: the eight
sequencer copies of the peak finder, written as unpacked arrays in one always_ff per
generate iteration, and the four one-bit scan_read copies of each plane, written in one
loop. A test module gave the rule: one-bit copies written in one always_ff loop are merged,
copies in separate always_ff blocks and multi-bit copies are not.

Fixes after this run
--------------------

- The sequencer copies are packed arrays in one kept always_ff (a synthesis of
  ``peak_scan`` alone gives all 88 copy flip-flops), and the scan_read copies are separate
  always_ff blocks (four in a synthesis of ``radius_plane`` alone); commits 9ce4c54 and
  866fb8a.
- The protocol engine acts on a registered copy of the done pulse; the register file holds
  status and read data from done to the next request (commit 866fb8a).
- The settings take the power reset from a kept register of their own (commit b95514a).
