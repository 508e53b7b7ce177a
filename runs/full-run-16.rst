Sixteenth full-size place and route
===================================

``make full`` in a clean clone of commit ae30999, with build/ empty, on the 15-core build
machine. The commit adds to the fifteenth run's design the fixes of that run's clk_eth
misses (a register stage for the datagram bytes and a kept copy of ``next_valid`` for the
read decision in the protocol engine; in the register file the access loaded in every
cycle of IDLE, the spy crossing's valid registered and one write enable register per
setting) and one scan address copy per group of four banks in each plane. No seed met
every clock, and the four-state release check failed.

.. code-block:: text

   Murphi models                   passed    334 s
   synthesis of the whole design   passed    725 s   44,743 LUT4, 47,172 flip-flops
   CI steps                        passed    439 s   23 passed, 0 failed, 2 known failures
   long top-level runs             passed    290 s   51 passed, 0 failed, 1 known failure
   release checks                  FAILED   2173 s   four-state run: one unknown signal
   place and route on four seeds   FAILED   2708 s   seeds 1 and 2 not routed
   bitstream of the committed seed FAILED      1 s   seed 1 not routed
   rate runs at 40 kHz             passed              rate bars met

The run ended with ``3 passed, 3 failed, 2 known failures`` after 81.6 minutes. The rate
runs gave the figures of the fifteenth run: 20,000 events, none late or dropped, busiest
plane 35.2 %, mean latency 19.12 us, 99.9th percentile 78.47 us, longest 97.34 us, and the
four back-to-back events after 60.17, 70.59, 80.97 and 91.22 us.

Synthesis gave 44,743 LUT4, 5,840 CCU2C and 1,309 DPR16X4, with the block RAMs and
multipliers of the fifteenth run, and nextpnr packed 67,005 of 83,640 logic cells (80 %).

.. image:: full-run-16.png

The picture shows seed 3 as routed.

.. code-block:: text

   clock         target  seed 1      seed 2      seed 3      seed 4
   sclk_link_l     60       -           -         72.67       65.42
   sclk_link_r     60       -           -         85.07     **57.49**
   clk_core        75       -           -         86.07       77.16
   clk_sub         40       -           -        200.88      262.33
   clk_eth        125       -           -       **106.45**    125.49
   rgmii_rxc      125       -           -        177.12      189.07
   clk_sdram      100       -           -        122.12     **83.90**
   hold                     -           -         met         met
   run time            2700 s stop 2700 s stop  1898 s      2075 s

Seed 1's overuse fell to 52 wires at iteration 111 and rose to 502 at iteration 158, and
seed 2 reached only iteration 34 (lowest overuse 1,069), both stopped at 45 minutes, led
by the slices, the planes' own nets and, on seed 2, the arbiter's recount. clk_core met on
both routed seeds, with 1.71 ns of slack on seed 3.

Causes
------

.. code-block:: text

   seed 3  bridge.registers.radius_take/LSR          -1.394 ns   the new per-setting enable
           registers took reset_power through two gates as a set-reset, 3.6 ns from its register
   seed 4  spy_words.read_data/LSR (clk_sdram)      -1.919 ns   the SDRAM-side reset from the
           register file, 4.6 ns, through the reset crossing's two gates into the spy FIFO's
           read registers
           sclk_link_r                              57.49 MHz    receiver 6 spread from
           (113,63) to (82,45)
   four-state run   bridge.registers.valid unknown at the start of the window: the register
           file now loads the access address in every cycle of IDLE, and the protocol
           engine's access address has no reset, so the address decode was unknown until the
           first access

The four-state check found the unknown that the IDLE load brought in, as it is meant to.
