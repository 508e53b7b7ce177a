Fifteenth full-size place and route
===================================

``make full`` in a clean clone of commit ea6ee97, with build/ empty, on the 15-core build
machine. The commit adds to the fourteenth run's design the fixes of the paths that run
and the thirteenth missed: per-lane host index registers and a read from the fetch
registers in the plane lane lists, a credit queue between the reply word buffer and the
transmitter, per-lane port registers of the reply memory, a registered hold and a pointer
compare for the spy FIFO's write enable, one comparison per stage in the peak finder's
neighbour maxima, the arbiter scan's enable without an intake term, and a byte counter
for the ARP address compare. Seed 2 met every clock and hold; the committed seed 1 did
not, so it is a full run, not a release.

.. code-block:: text

   Murphi models                   passed    306 s
   synthesis of the whole design   passed    630 s   44,565 LUT4, 46,942 flip-flops
   CI steps                        passed    392 s   23 passed, 0 failed, 2 known failures
   long top-level runs             passed    256 s   51 passed, 0 failed, 1 known failure
   release checks                  passed   1958 s   coverage 96.4 % (4,381 of 4,546 lines)
   place and route on four seeds   FAILED   2704 s   seed 2 meets every clock and hold
   bitstream of the committed seed passed      6 s   packs seed 1
   rate runs at 40 kHz             passed   1435 s   rate bars met

The run ended with ``5 passed, 1 failed, 2 known failures`` after 73.6 minutes. The
bitstream step packed seed 1, which misses clk_eth. The rate runs compared every output
word with the model, quality field included: 20,000 events, none late or dropped, busiest
plane 35.2 %, mean latency 19.12 us, 99.9th percentile 78.47 us, longest 97.34 us, and the
four back-to-back events after 60.17, 70.59, 80.97 and 91.22 us.

Synthesis gave 44,565 LUT4, 5,835 CCU2C, 1,309 DPR16X4, 193 DP16KD and 37 MULT18X18D, and
nextpnr packed 66,813 of 83,640 logic cells (79 %) and 46,942 flip-flops (56 %), against
65,993 and 46,337 in the fourteenth run.

.. image:: full-run-15.png

The picture shows seed 1 as routed.

.. code-block:: text

   clock         target  seed 1      seed 2      seed 3      seed 4
   sclk_link_l     60     64.72       69.26       -           69.31
   sclk_link_r     60     84.80       83.34       -           85.65
   clk_core        75     82.90       83.09       -           80.39
   clk_sub         40    295.42      304.23       -          264.13
   clk_eth        125   **105.60**    128.11       -         **113.25**
   rgmii_rxc      125    214.04      177.53       -          162.97
   clk_sdram      100    104.57      117.73       -          110.11
   hold                   met         met         -           met
   run time             1438 s      1469 s   2700 s stop   1489 s

clk_core met on seeds 1, 2 and 4 with 1.27, 1.30 and 0.89 ns of slack, against 0.83 ns on
the best seed of the fourteenth run; none of the paths fixed for this run appears among
the worst. Seed 3 did not route: its overuse fell to 312 wires at iteration 37 and rose to
7,696 at iteration 66, when the 45-minute stop ended it, led by the slices
(``peaks.plane[]``), the planes' own nets and the counts links.

Causes on the other seeds
-------------------------

.. code-block:: text

   seed 1  bridge.registers.state/DI               -1.470 ns   the spy crossing's valid,
           4.5 ns from the crossing by the SDRAM controller, through the access state decode
           bridge.protocol.byte_part/DI            -1.197 ns   the UDP receiver's byte over a
           6.7 ns route into the protocol engine's byte CRC
           bridge.protocol.stream_words/CE         -1.099 ns   two routes of 3.8 and 2.8 ns in
           the word buffer's read decision
   seed 4  bridge.registers.address/CE             -0.830 ns   the protocol engine's access
           request over 2.9 and 5.3 ns routes to the load enable of the register file

Every miss is in the Ethernet bridge, which the placer lays in a strip along the top edge
between the RGMII pins and the SDRAM controller: on seed 1 the protocol engine spans
columns 70 to 118 and the register file columns 83 to 98 (tenth to ninetieth percentile of
its cells in ``placement.txt``).
