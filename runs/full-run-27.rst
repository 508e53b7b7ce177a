Twenty-seventh full-size place and route
========================================

Synthesis and ``make pnr`` of the twenty-sixth run's design with one change in the peak
finder, the second closure attempt of release 2.2. The two paths that missed clk_core in
that run were shortened. The two lowest flagged cells of a fetched tile were cleared with
decrements (``x & (x - 1)``), which map to carry chains, instead of the LUT chain of
``lowest()``, and a kept copy of the walk enable drove the walk's state flags alone, so
that it could be placed beside them. ``peak_scan_tb`` and the top-level testbench passed
(39 passed, 0 failed, 1 known failure). No other release step was run.

.. code-block:: text

   synthesis   46,047 LUT4, 6,098 CCU2C, 48,974 flip-flops, 193 DP16KD
   packed      69,482 of 83,640 logic cells (83 %)

.. image:: full-run-27.png

The picture shows seed 2, the only seed that routed.

.. code-block:: text

   clock         target  seed 1      seed 2      seed 3      seed 4
   sclk_link_l     60        -        75.52          -           -
   sclk_link_r     60        -        78.39          -           -
   clk_core        75        -        81.00          -           -
   clk_eth        125        -       143.80          -           -
   rgmii_rxc      125        -       164.02          -           -
   clk_sdram      100        -       137.76          -           -
   hold                      -        met            -           -
   router2 iterations   82 at stop       81    33 at stop  44 at stop
   overused wires        13,397           0       12,130      14,581
   run time             3600 s      1463 s      3600 s      3600 s

Seed 2 met every clock and hold with 0.987 ns of clk_core slack (at ``peaks.walk``) and
1.046 ns of clk_eth slack. Seeds 1, 3 and 4 diverged and were stopped at 60 minutes, the
router's failing arcs growing with the overuse. The change moved the placement of every
seed, so seed 1, which had routed in the twenty-sixth run, now diverged. The change was
therefore not taken into main, and release 2.2 is not closed. A third attempt was not made.
