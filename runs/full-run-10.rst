Tenth full-size place and route
===============================

``make full`` in a clean clone of commit e8be5f1 (the protocol engine's data field loaded
from registered state flags, the router heat maps and placement dump in ``make pnr``, the
case ``back_to_back_running``), with build/ empty, on the 15-core build machine. Router2
converged on seeds 2 and 4, which met every clock but ``clk_eth`` and met hold, and not on
seeds 1 and 3 within the 45-minute stop, so no seed meets every clock and no bitstream was
packed. It is a full run, not a release.

.. code-block:: text

   Murphi models                   passed    346 s   builder 622,911 states, vote pipeline 357,096
   synthesis of the whole design   passed    733 s
   CI steps                        passed    449 s   22 passed, 0 failed (33 top-level tests)
   long top-level runs             passed    289 s   51 passed, 0 failed (reset_right listed)
   release checks                  passed   1679 s   cells, netlist, fourstate, coverage
   place and route on four seeds   FAILED   2706 s   seeds 2 and 4 routed, clk_eth missed
   bitstream of the committed seed FAILED      1 s   seed 1 not routed
   rate runs at 40 kHz             passed   1598 s   rate bars met

Synthesis gave 43,691 LUT4, 5,767 CCU2C, 1,290 DPR16X4, 38,513 flip-flops, 193 DP16KD
and 36 MULT18X18D, which nextpnr packed into 65,673 of 83,640 logic cells (78 %). Line
coverage was 96.2 % (4,229 of 4,394 lines), the netlist smoke test ``basic`` passed on the
synthesized netlist in 318 s, and the four-state run found no unknown value on 18 output
ports and 1,102 handshake signals.
The rate runs gave every output word equal to the model's, none late and none dropped,
busiest plane 35.2 %, mean latency 18.65 us, 99.9th percentile 77.67 us, longest 96.18
us, and the burst left at 59.46, 69.84, 80.22 and 90.47 us. The run took 74.3 minutes and
ended with ``6 passed, 2 failed``.

Place and route
---------------

.. image:: full-run-10.png

The picture shows seed 2, drawn by ``make pnr`` from its placement dump, with the tiles
that stayed overused in router2's iterations 102 to 153 outlined.

.. code-block:: text

   clock         target  seed 1      seed 2    seed 3      seed 4
   sclk_link_l     60    (73.36)     73.16    (89.11)      71.51
   sclk_link_r     60    (95.91)     82.58    (94.63)      82.64
   clk_core        75    (79.94)     83.49    (81.79)      78.11
   clk_sub         40   (258.80)    350.51   (404.69)     325.84
   clk_eth        125   (131.13)  **118.04**  (88.94)   **120.11**
   rgmii_rxc      125   (161.24)    188.64   (186.92)     150.90
   clk_sdram      100   (106.66)    115.43    (91.26)     130.72
   hold                    -         met        -          met
   run time             2700 s stop  1953 s  2700 s stop  1599 s

Figures in brackets are placer estimates of seeds that did not route. Seed 1 had its
fewest overused wires (347) at iteration 24 and 5,124 at the stop (iteration 64), seed 3
2,862 at iteration 17 and 6,444 at the stop (iteration 32); on both the most overused nets
were the peak finder's copy of the scan counts, the plane units and the count buses, as in
the ninth run. On the two seeds that routed, the peak finder lay in bands across the
device.

Causes of the clk_eth misses
----------------------------

.. code-block:: text

   seed 2  bridge.registers.no_register/DI                      -0.472 ns
             0.610  bridge.registers.is_core/Q
             7.317  ...no_register_..._LUT4_Z/A        6.71 ns route
             8.622  bridge.registers.no_register/DI
   seed 4  bridge.protocol.chosen_select[1]/DI                  -0.326 ns
             0.610  bridge.protocol.entry_age[0]/Q
             8.440  seven LUT levels of the client search
             8.476  bridge.protocol.chosen_select[1]/DI

In the register file one register of the core decode fed both the read data select and
the decisions of the COMPARE state, and the placer put it beside the first. Commit
171bf54 gives the decisions their own copy. In the protocol engine the search for the
oldest client took seven LUT levels. The ages of the four clients are always a permutation
of 0 to 3, so the same commit takes the oldest index as an OR of the four age compares.
``eth_bridge_tb`` passes with both changes and fails when the oldest index is taken from
the wrong entries. The changes were not placed and routed.
