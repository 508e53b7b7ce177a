Twenty-sixth full-size place and route
======================================

Synthesis and ``make pnr`` of commit 9c8bd5f, the RTL of format version 0x00020200 (the
link eye readout with its scan and drop counters, the reset and frame counts, the spy ring
rules across resets and the spy reads in groups of eight), with the flow and constraints of
release 2.1. This was the first closure attempt of release 2.2. No other release step was
run.

.. code-block:: text

   synthesis   46,091 LUT4, 6,072 CCU2C, 48,917 flip-flops, 193 DP16KD,
               510 flip-flops folded into a LUT
   packed      69,466 of 83,640 logic cells (83 %)
   release 2.1 45,002 LUT4, 5,856 CCU2C, 47,763 flip-flops, 67,782 logic cells (81 %)

.. image:: full-run-26.png

The picture shows seed 1, the committed seed.

.. code-block:: text

   clock         target  seed 1      seed 2      seed 3      seed 4
   sclk_link_l     60     78.16          -        72.21       80.78
   sclk_link_r     60     81.72          -        84.20       80.25
   clk_core        75     76.99          -      **74.48**   **74.89**
   clk_eth        125    126.31          -       132.82      125.96
   rgmii_rxc      125    196.27          -       127.75      165.21
   clk_sdram      100    123.21          -       114.67      127.75
   hold                   met            -        met         met
   router2 iterations      85     58 at stop       135         284
   run time             1217 s      3600 s      1280 s      1479 s

Seed 1 met every clock and hold, with 0.344 ns of clk_core slack and 0.083 ns of clk_eth
slack (``bridge.protocol.next_word``). Seed 2 did not converge: 17,270 overused wires at the
60-minute stop. Seeds 3 and 4 routed and missed clk_core in the peak finder, which the
release does not change:

.. code-block:: text

   seed 3  -0.093 ns at trigger.peaks.found_rest   0.610 capture_any Q, 6.547 after a
           5.94 ns route, then six LUT levels of lowest() to found_rest
   seed 4  -0.020 ns at trigger.peaks.closing      0.610 advance Q, 4.467 after a 3.86 ns
           route, then the walk's next-state logic to closing

The release rule needs the committed seed and at least one other, so this netlist does not
close. An earlier synthesis of the same units before their last register-file and spy
changes routed seeds 2 and 3 and diverged on seeds 1 and 4 in the peak finder and plane
slots, with and without ``--tmg-ripup``; that netlist was not kept.
