Twenty-fourth full-size place and route
=======================================

Synthesis and ``make pnr`` of commit 03bb8d9 on the 15-core build machine, the second
closure attempt of release 2.1. The commit adds to the twenty-third run's design the
register file's status flag for the protocol engine's access word and the drive setting
of ``phy_mdio``. The same netlist was routed twice from the same placements, once with the
flow's router options (``--tmg-ripup``) and once without them, to see what the rip-up does
on this design. With the rip-up every clock and hold met on all four seeds. No other
release step was run.

.. code-block:: text

   synthesis   45,002 LUT4, 5,856 CCU2C, 47,763 flip-flops, 193 DP16KD, 37 MULT18X18D,
               473 flip-flops folded into a LUT
   packed      67,782 of 83,640 logic cells (81 %)

.. image:: full-run-24.png

The picture shows seed 1 as routed with the rip-up.

.. code-block:: text

   with --tmg-ripup (the flow's setting)
   clock         target  seed 1      seed 2      seed 3      seed 4
   sclk_link_l     60     69.28       62.70       68.26       64.62
   sclk_link_r     60     83.58       72.01       80.26       72.42
   clk_core        75     80.18       75.82       80.55       84.45
   clk_eth        125    134.50      143.64      133.23      132.68
   rgmii_rxc      125    199.96      142.73      155.06      132.78
   clk_sdram      100    118.96      130.75      134.88      119.63
   hold                   met         met         met         met
   router2 iterations     376          93          85          80
   run time             2174 s      1430 s      1479 s      1336 s

   without --tmg-ripup
   clk_eth        125    128.42      143.64   **120.80**  **109.96**
   router2 iterations      95         203          90          65
   run time             1366 s      1644 s          -           -

The worst hold slack was 0.228 ns on every seed with the rip-up. Without the rip-up seeds 3
and 4 missed clk_eth on one long route each, 6.35 ns between two neighbouring tiles from
the register file's write pick on seed 3 and 5.32 ns from a protocol engine state bit on
seed 4, which the rip-up re-routed. Its cost is run time on a seed that converges late:
seed 1 took 376 router2 iterations and 2,174 s with it against 95 and 1,366 s without, and
it was the closest any converging seed has come to the 2,700 s stop of ``make pnr``. The
stop was therefore raised to 3,600 s, which changes no routed result and bounds a seed
that does not converge at one hour.

The twenty-third run's netlist routed on one seed and this one on all four, with 12 LUT4
fewer and 1 flip-flop more in this one. The difference between the two runs lies in the placements,
not in the design's size, as in the runs before release 2.0.
