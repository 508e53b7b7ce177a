Nineteenth full-size place and route
====================================

``make full`` in a clean clone of commit 866fb8a, with build/ empty, on the 15-core build
machine. The commit adds to the eighteenth run's design the fixes listed in the seventeenth
and eighteenth runs' records that were not in that run: the registered read decision and
word enable of the reply stream, the request fields without ``collecting``, both unread
counts kept, the ARP output pair kept, the sequencer copies as packed arrays, the scan_read
copies in separate blocks, and the registered done pulse. The committed seed 1 met clk_core
for the first time since the seventeenth run and missed only clk_eth; no seed met every
clock.

.. code-block:: text

   Murphi models                   passed    308 s
   synthesis of the whole design   passed    696 s   44,824 LUT4, 47,306 flip-flops
   CI steps                        passed    402 s   23 passed, 0 failed, 2 known failures
   long top-level runs             passed    264 s   51 passed, 0 failed, 1 known failure
   release checks                  passed   1909 s   netlist smoke test, four-state run, coverage
   place and route on four seeds   FAILED   2706 s   no seed meets every clock
   bitstream of the committed seed passed      6 s   seed 1, which misses clk_eth
   rate runs at 40 kHz             stopped           after place and route, to free the cores
                                                     for the next run

Synthesis gave 44,824 LUT4 and 5,840 CCU2C, with the block RAMs and multipliers of the
seventeenth run, and nextpnr packed 67,086 of 83,640 logic cells (80 %). The netlist holds
all 88 flip-flops of the eight sequencer copies.

.. image:: full-run-19.png

The picture shows seed 1 as routed.

.. code-block:: text

   clock         target  seed 1      seed 2      seed 3      seed 4
   sclk_link_l     60     69.28       65.45         -           -
   sclk_link_r     60     82.95       78.47         -           -
   clk_core        75     77.71       80.31         -           -
   clk_sub         40    312.79      305.44         -           -
   clk_eth        125   **99.95**   **123.67**      -           -
   rgmii_rxc      125    189.65      155.23         -           -
   clk_sdram      100    115.04      110.34         -           -
   hold                   met         met           -           -
   run time             1733 s      2087 s    2700 s stop 2700 s stop

Seeds 3 and 4 reached their fewest overused wires (1,105 and 1,136) at iterations 27 and
30 and were stopped at 45 minutes; the overuse lay on the planes' own nets, the arbiter's
recount and the peak finder's slices. clk_core has 0.47 ns of slack on seed 1 and 0.88 ns
on seed 2.

Causes
------

.. code-block:: text

   seed 1  clk_eth  bridge.arp.sending_wide/LSR   -2.005 ns   the ARP output pair's
           spare_valid fed the shared produce decision over a 4.5 ns route, and that decision
           the shift register's copies over 3.9 ns; spare_valid/CE and spare_wide/CE -0.370 ns
           on the same decision
   seed 2  clk_eth  bridge.registers.reply_data/DI  -0.086 ns   the source select
           pick_system over a 5.5 ns route to the reply's byte multiplexers

Both are fixed in commit 4228a2e: the ARP takes its produce decision three times, each
from a register pair of its own that follows only its own decision, and each byte of the
reply has its own copy of the selects. ``eth_bridge_tb`` checks in every cycle that the
ARP's three pairs agree, and failed once on a pair whose clear condition was broken.
