Thirteenth full-size place and route
====================================

``make full`` in a clean clone of commit ee60011, with build/ empty, on the 15-core build
machine. The commit carries the quality word, the partitioned peak finder with the
snapshot's own copy of the counts (commit da8ad79), the registered hold of the spy
crossing's clk_eth handshakes, and ``make pnr`` without fixed block RAM sites. Router2
converged on all four seeds, for the first time since release 1.2, but no seed met every
clock. It is a full run, not a release.

.. code-block:: text

   Murphi models                   passed    295 s
   synthesis of the whole design   passed    674 s   43,800 LUT4, 46,310 flip-flops
   CI steps                        passed    323 s   23 passed, 0 failed, 2 known failures
   long top-level runs             passed    255 s   51 passed, 0 failed, 1 known failure
   release checks                  passed   1854 s   coverage 96.3 % (4,323 of 4,488 lines)
   place and route on four seeds   FAILED   1711 s   all four routed, none meets every clock
   bitstream of the committed seed passed      5 s   packs seed 1, which misses clk_eth
   rate runs at 40 kHz             stopped   910 s   stopped by hand

The rate runs were stopped by hand after 910 s to free the machine for the next run, so
this run has no rate figures; the rate runs of the twelfth run cover the same behaviour,
because commits da8ad79 and ee60011 change no cycle of the design outside the spy crossing's
reset hold. The run ended with ``4 passed, 2 failed, 2 known failures`` after 54.9 minutes.

Synthesis gave 43,800 LUT4, 5,804 CCU2C, 1,306 DPR16X4, 193 DP16KD and 37 MULT18X18D.
nextpnr packed 65,960 of 83,640 logic cells (78 %, release 1.3 65,589) and 46,310
flip-flops (55 %). The bitstream step checks only that the committed seed routed, so the
image of seed 1 is not a release image.

.. image:: full-run-13.png

The picture shows seed 1 as routed.

.. code-block:: text

   clock         target  seed 1      seed 2      seed 3      seed 4
   sclk_link_l     60     81.88       64.74       65.37       65.41
   sclk_link_r     60     82.26       75.29       78.33     **53.44**
   clk_core        75     77.81       75.56     **72.70**     79.27
   clk_sub         40    247.83      336.70      317.86      247.10
   clk_eth        125  **103.85**  **123.76**  **121.77**    128.78
   rgmii_rxc      125    143.41      163.19      178.92      158.91
   clk_sdram      100    116.74      108.01      116.16      114.42
   hold                   met         met         met         met
   run time             1439 s      1597 s      1432 s      1586 s

Hold was met on every seed (worst 0.228 ns on clk_core). clk_core has 0.48 ns of slack on
the committed seed, against 1.07 ns on seed 1 of release 1.3 and a miss of 0.022 ns on the
eleventh run's seed 1.

Causes
------

.. code-block:: text

   seed 1  spy_access.spy_write_pointer[22]/DI            -1.629 ns   Gray decode, ten LUTs
           bridge.arp.address_expected_r[3]/LSR           -1.270 ns   routes of 3.6 and 4.0 ns
   seed 2  spy_access.spy_write_pointer[22]/DI            -0.080 ns
   seed 3  trigger.arbiter.candidates.scan_weakest_slot/CE -0.423 ns  candidate list compare
           bridge.protocol.reply_memory[3]/ADB12          -0.212 ns
   seed 4  trigger.receiver[7].receiver, length check to the FIFO's frame drop, placed
           between x 63 and 104 in the middle of the device (sclk_link_r 53.44 MHz)

The spy crossing decoded the write pointer from Gray code in two stages, which synthesis
mapped as a chain of ten LUTs. Commit a51d432 decodes it in three stages of one or two
LUTs each. The ARP path on seed 1 is two LUTs with long routes inside the bridge. On seed 3
the arbiter's candidate list, which also limits the arbiter out of context, sits at the
right edge. On seed 4 the placer put receiver 7's FIFO memory and logic in the middle of
the device, away from its right-side pins, which the block RAM site map had prevented
(``doc/floorplan.rst``). Neither of the last three was changed before this record.

Not checked
-----------

The route from the farthest slice to the finder's centre was not measured separately. A
peak finder endpoint is the worst clk_core endpoint only on seed 4 (the walk's
``cell_rest``, 0.718 ns of slack).
