Twenty-third full-size place and route
======================================

Synthesis and ``make pnr`` of the first design of release 2.1: commit 7d1d5d7 (the
ring-rule settings as registers) merged with commit 6b62beb (the MDIO master), on the
15-core build machine beside other work. Its RTL is that of commit d19d498 but for
comments, and its ``constraints/pins.lpf`` lacks the drive setting of ``phy_mdio`` that
d19d498 adds. No other release step was run. It is the first of the closure attempts of
release 2.1. Seed 2 routed and missed clk_eth by 0.03 ns, and router2 did not converge on
the other three seeds.

.. code-block:: text

   synthesis   45,014 LUT4, 5,856 CCU2C, 47,762 flip-flops, 193 DP16KD, 37 MULT18X18D,
               473 flip-flops folded into a LUT
   packed      67,794 of 83,640 logic cells (81 %); release 2.0 packed 67,617

.. image:: full-run-23.png

The picture shows seed 2 as routed.

.. code-block:: text

   clock         target  seed 1      seed 2      seed 3      seed 4
   sclk_link_l     60       -         72.45       -           -
   sclk_link_r     60       -         83.42       -           -
   clk_core        75       -         79.14       -           -
   clk_eth        125       -      **124.53**     -           -
   rgmii_rxc      125       -        161.68       -           -
   clk_sdram      100       -        141.52       -           -
   hold                     -         met         -           -
   run time             2700 s      1302 s      2700 s      2700 s

Causes
------

.. code-block:: text

   seed 1  router2  8,418 overused wires at iteration 46, rising: trigger.peaks.plane[],
                    the plane units, trigger.peaks.plane_counts[]
   seed 2  clk_eth  bridge.protocol.access_word_TRELLIS_FF_Q_8/LSR   -0.030 ns
                    access_status (0.61) -> status gate (1.59) -> 6.23 ns route -> LSR
   seed 3  router2  10,292 overused wires at iteration 53, rising: trigger.arbiter.recount,
                    the plane units, trigger.peaks.lists
   seed 4  router2  4,966 overused wires and 5,589 failing arcs at iteration 343 after
                    timing-driven rip-up: trigger.arbiter.recount, the plane units

On seed 2 four of the 32 flip-flops of the protocol engine's access word were placed 21
rows from the status gate that drives their set-reset, which the register file's status
register feeds. The register file now gives the engine a registered status flag, equal to
``access_status == 0`` in every cycle (the bridge testbench checks that), so the set-reset
net starts at a register (commit 03bb8d9). The seeds that did not converge congested the
centre of the device, where the placer had gathered the peak finder's slices among the
planes, as in the diverging seeds of earlier runs. The arbiter's recount lanes were among
the most overused net groups on seeds 3 and 4, which no earlier run showed. Release 2.0
routed three of four seeds of a netlist 128 LUT4 and 336 flip-flops smaller.
