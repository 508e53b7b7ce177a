Eleventh full-size place and route
==================================

``make full`` in a clean clone of commit 9bf581b (RTL of commit 171bf54: the register
file's own copy of the core decode for COMPARE and the protocol engine's oldest client as
an OR of the age compares), with build/ empty, on the 15-core build machine. It ended with
``7 passed, 1 failed`` after 78.6 minutes. Seed 4 met every clock and hold, seed 1 (the
committed seed) missed clk_core by 0.022 ns, seed 3 missed clk_core, and seed 2 did not
route. It is a full run, not a release.

.. code-block:: text

   Murphi models                   passed    325 s
   synthesis of the whole design   passed    752 s   43,674 LUT4, 38,513 flip-flops
   CI steps                        passed    383 s
   long top-level runs             passed    256 s
   release checks                  passed   1928 s   coverage 96.2 % (4,230 of 4,395 lines)
   place and route on four seeds   FAILED   2703 s   seed 4 meets every clock and hold
   bitstream of the committed seed passed      6 s   packs seed 1, which misses clk_core
   rate runs at 40 kHz             passed   1655 s   rate bars met

nextpnr packed 65,656 of 83,640 logic cells (78 %). The rate runs gave the same figures
as the tenth run: none late or dropped, busiest plane 35.2 %, mean latency 18.65 us, 99.9th
percentile 77.67 us, longest 96.18 us, burst 59.46 to 90.47 us. The bitstream step checks
only that the committed seed routed, so it packed seed 1 although that seed misses
clk_core. The bitstream is not a release image.

.. image:: full-run-11.png

The picture shows seed 4, drawn by ``make pnr`` from its placement dump.

.. code-block:: text

   clock         target  seed 1      seed 2     seed 3      seed 4
   sclk_link_l     60     77.88       -          77.94       73.16
   sclk_link_r     60     78.70       -          84.40       87.72
   clk_core        75   **74.88**     -        **65.67**     81.01
   clk_sub         40    312.30       -         301.66      284.17
   clk_eth        125    126.63       -         130.04      126.73
   rgmii_rxc      125    179.47       -         178.79      188.79
   clk_sdram      100    122.32       -         121.05      133.56
   hold                   met         -          met         met
   run time             1510 s   2700 s stop   1733 s      1533 s

All three routed seeds met clk_eth, which the two changes of commit 171bf54 had aimed at.
Seed 2 had 132 overused wires at iteration 269 when it was stopped.

Causes of the clk_core misses
-----------------------------

.. code-block:: text

   seed 1  trigger.peaks.suppress.flags[114]/DI                  -0.022 ns
   seed 3  registers.pattern_write_data[10] -> plane_slot[5].port_data[2]/M
                                                                 -1.895 ns, one 14.77 ns route

On seed 3 the register file's one pattern data register feeds the first register of every
plane slot, so the extra register stage of commit cfae9cd beside each plane does not shorten
the route from the register file. A copy of the pattern data per plane at the register
file, or a stage between the two, is the next fix. On seed 1 the limit is in the peak
finder's suppress step, whose congestion is described in ``runs/full-run-9.rst``. Neither
was changed before this record.
