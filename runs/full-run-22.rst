Twenty-second full-size place and route
=======================================

``make full`` in a clean clone of commit 09a3d58, with build/ empty, on the 15-core build
machine. The commit adds to the twenty-first run's design a registered produce decision in
the ARP, a registered take condition and a checked access word in the protocol engine, and
copies of the write data for the settings. Seeds 3 and 4 met every clock and hold; the
committed seed 1 did not route.

.. code-block:: text

   Murphi models                   passed    240 s
   synthesis of the whole design   passed    401 s   44,881 LUT4, 47,424 flip-flops
   CI steps                        passed    259 s   23 passed, 0 failed, 2 known failures
   long top-level runs             passed    227 s   51 passed, 0 failed, 1 known failure
   release checks                  passed   1376 s   cell check, netlist smoke test, four-state run, coverage
   place and route on four seeds   stopped           seed 1 stopped by hand, see below
   bitstream of the committed seed not run
   rate runs at 40 kHz             not run

Seed 1 had 367 overused wires at router2's iteration 632 and was rising when the run was
stopped by hand, about 31 minutes into place and route, to free the cores for the next
run; the bitstream and the rate runs were therefore not made. Synthesis gave 5,840 CCU2C,
1,309 DPR16X4, 193 DP16KD and 37 MULT18X18D, and nextpnr packed 67,141 of 83,640 logic
cells (80 %). Line coverage was 96.5 % (4,534 of 4,699 lines), the four-state run found no
unknown on the 17 ports of its report and 1,110 handshake signals, and the netlist smoke
test passed.

.. image:: full-run-22.png

The picture shows seed 3 as routed.

.. code-block:: text

   clock         target  seed 1      seed 2      seed 3      seed 4
   sclk_link_l     60       -         83.75       70.83       74.63
   sclk_link_r     60       -         80.95       86.13       76.68
   clk_core        75       -         81.77       80.69       86.21
   clk_sub         40       -        155.18      320.20      258.13
   clk_eth        125       -      **116.16**    132.50      127.62
   rgmii_rxc      125       -        177.94      171.79      179.12
   clk_sdram      100       -        137.55      132.47      124.77
   hold                     -         met         met         met
   run time             stopped     1245 s      1175 s      1092 s

Causes
------

.. code-block:: text

   seed 1  router2      367 overused wires at iteration 632, rising: the planes and the
           peak finder's candidate lists (found_planes, found_first, found_second, row)
   seed 2  clk_eth  bridge.protocol.chosen_select/DI   -0.609 ns   the client choice: the
           entry ages over a 3.4 ns route and six LUT levels to the chosen entry

The misses of the twenty-first run (the ARP's decision loop, pending through take, the
status check on the memory's output, the write data's route to a radius setting) did not
recur; the worst clk_eth endpoints of seeds 3 and 4 were the reply stream's word enable
(0.453 and 0.164 ns of slack).
