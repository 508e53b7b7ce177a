Fourteenth full-size place and route
====================================

``make full`` in a clean clone of commit a51d432, with build/ empty, on the 15-core build
machine. The commit adds the spy crossing's three-stage Gray decode to the thirteenth
run's design. The committed seed 1 met every clock and hold, with clk_core at 79.97 MHz
(0.83 ns of slack), but no other seed did, so it is a full run, not a release.

.. code-block:: text

   Murphi models                   passed    319 s
   synthesis of the whole design   passed    661 s   43,845 LUT4, 46,337 flip-flops
   CI steps                        passed    341 s   23 passed, 0 failed, 2 known failures
   long top-level runs             passed    246 s   51 passed, 0 failed, 1 known failure
   release checks                  passed   1899 s   coverage 96.3 % (4,333 of 4,498 lines)
   place and route on four seeds   FAILED   2704 s   seed 1 meets every clock and hold
   bitstream of the committed seed passed      4 s   packs seed 1
   rate runs at 40 kHz             passed   1528 s   rate bars met

The run ended with ``5 passed, 1 failed, 2 known failures`` after 73.8 minutes. The rate
runs gave the figures of the twelfth run, every output word with its quality field equal
to the model's: 20,000 events, none late or dropped, busiest plane 35.2 %, mean latency
19.12 us, 99.9th percentile 78.47 us, longest 97.34 us, and the four back-to-back events
after 60.21, 70.63, 80.97 and 91.22 us.

Synthesis gave 43,845 LUT4, 5,799 CCU2C, 1,306 DPR16X4, 193 DP16KD and 37 MULT18X18D, and
nextpnr packed 65,993 of 83,640 logic cells (78 %) and 46,337 flip-flops (55 %).

.. image:: full-run-14.png

The picture shows seed 1 as routed.

.. code-block:: text

   clock         target  seed 1      seed 2      seed 3      seed 4
   sclk_link_l     60     71.19       -           71.30       71.26
   sclk_link_r     60     83.43       -           83.42       83.72
   clk_core        75     79.97       -         **70.78**   **73.01**
   clk_sub         40    303.77       -          331.24      318.37
   clk_eth        125    133.60       -         **104.10**    125.16
   rgmii_rxc      125    179.57       -          170.56      187.48
   clk_sdram      100    115.67       -          125.02      102.27
   hold                   met         -           met         met
   run time             1640 s   2700 s stop   1494 s      1402 s

Seed 2 did not route: its overuse fell to 950 wires at iteration 29 and rose to 4,389 at
iteration 48, when the 45-minute stop ended it, led by the planes' own nets
(``plane_slot[].plane_unit``) and the slices. Its placement had ended late, with the
release checks and the rate runs on the machine, so it had fewer iterations than the
others. On seed 1 the worst clk_core endpoint is the suppress compare of plane 5's slice
(0.828 ns of slack) and the worst clk_eth endpoint a reply memory address (0.515 ns), so
the spy crossing's decode no longer limits clk_eth there.

Causes on the other seeds
-------------------------

.. code-block:: text

   seed 3  plane_slot[4].plane_unit.lanes.pattern_read_data[1]/DI   -0.796 ns   host read of the
           lane lists, a 4.0 ns route to the distributed RAM
           bridge.protocol.spare_copy/CE                            -1.606 ns   two routes of 4.5 ns
   seed 4  spy_words.memory/ADA1                                    -0.363 ns   the builder's spy
           write decision through five LUTs to the spy FIFO's address

The three misses are single paths of one unit each, placed apart from the rest of their
unit, as on the thirteenth run: a plane's host read port, the protocol engine of the
Ethernet bridge and the spy FIFO's write side. None of them was changed before this
record.
