Twenty-eighth full-size place and route
=======================================

Synthesis and ``make pnr`` of commit ba7c5a5, the RTL of the twenty-sixth run with the
request queue in front of the protocol engine, timed out of context first
(``runs/eth-ooc.rst``). The flow and the constraints are those of release 2.1. This was
the third closure attempt of release 2.2. No other release step was run.

.. code-block:: text

   synthesis   46,222 LUT4, 6,101 CCU2C, 49,286 flip-flops, 194 DP16KD
   packed      69,670 of 83,640 logic cells (83 %)
   26th run    46,091 LUT4, 6,072 CCU2C, 48,917 flip-flops, 193 DP16KD, 69,466 cells

.. image:: full-run-28.png

The picture shows seed 2, the only seed that routed.

.. code-block:: text

   clock         target  seed 1       seed 2      seed 3        seed 4
   sclk_link_l     60    (80.10)      71.64       (72.63)       (80.55)
   sclk_link_r     60    (95.17)      70.09       (96.48)       (91.47)
   clk_core        75    (68.64)      81.56       (64.53)       (69.63)
   clk_eth        125    (95.55)     142.35      (124.10)      (119.96)
   rgmii_rxc      125    (83.66)     188.08       (91.77)      (127.89)
   clk_sdram      100   (165.56)     135.92      (128.75)      (136.65)
   hold                    -          met           -             -
   router2        1,246 iterations    57       50, diverged   44, diverged
   run time        3600 s          1258 s        3600 s        3600 s

Figures in parentheses are the placer's estimates of seeds that did not route. Seed 2
met every clock and hold, with 1.072 ns of clk_core slack and 0.975 ns of clk_eth slack.
Seeds 3 and 4 diverged on the planes and the peak finder (18,478 and 17,578 overused
wires at the stop, most of them on ``plane_slot[].plane_unit``, ``peaks.plane[]``,
``arbiter.recount`` and ``peaks.plane_counts[]``), as in the earlier runs.

Seed 1 reached a legal route at iteration 91 and then spent the rest of the hour in the
timing-driven rip-up with 0 overused wires and 21 to 55 failing arcs, so it ended
without a report. The same placement routed without ``--tmg-ripup`` in 91 iterations
and missed only rgmii_rxc, by 1.31 ns:

.. code-block:: text

   seed 1 without --tmg-ripup: clk_core 77.97, clk_eth 135.37, clk_sdram 138.91,
   sclk_link_l 81.84, sclk_link_r 77.48 MHz, rgmii_rxc 115.09 MHz (FAIL at 125)

   0.46  bridge.receive.reset_rx Q          at (121,2)
   3.09  route to bridge.receive.hold_rx    at (75,5)
   0.21  hold_rx = reset_rx | Ethernet reset seen on clk_rx
   3.78  route to the FCS state             at (12,3)
   8.69  bridge.receive.crc LSR             1.23 ns logic, 7.46 ns routing

The MAC's receive logic was spread from x 11 to x 85 along the top edge, with the reset
flip-flop at the right corner. Without the rip-up seed 2 gave the same figures, and
seeds 3 and 4 diverged as well (4,070 and 5,028 overused wires at iterations 35 and 38,
rising, when they were stopped), so the rip-up is not the cause of the divergence.

The queue's block RAM was placed at (114,46) on seed 1, 6.73 ns of routing away from its
write register at (53,7), which the placer's clk_eth estimate of 95.55 MHz reflects; on
seed 2 it was at (89,22) beside the engine's four reply memories.

Outcome: one seed of four, so this netlist does not close. Commit a775d1d registers the
two holds of the MAC's frame FIFO, so that the route from each reset and the fan-out of
the hold get a cycle each.
