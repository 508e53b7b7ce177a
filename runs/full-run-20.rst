Twentieth full-size place and route
===================================

``make full`` in a clean clone of commit 4228a2e, with build/ empty, on the 15-core build
machine. The commit adds to the nineteenth run's design the settings' own power-reset
register (commit b95514a) and the fixes of that run's clk_eth misses: the ARP's three
self-contained produce decisions and the register file's per-byte reply selects. No seed
met every clock, and the committed seed 1 did not route.

.. code-block:: text

   Murphi models                   passed    320 s
   synthesis of the whole design   passed    681 s   44,897 LUT4, 47,320 flip-flops
   CI steps                        passed    325 s   23 passed, 0 failed, 2 known failures
   long top-level runs             passed    221 s   51 passed, 0 failed, 1 known failure
   release checks                  passed   1748 s   netlist smoke test, four-state run, coverage
   place and route on four seeds   FAILED   2705 s   no seed meets every clock; seed 1 not routed
   bitstream of the committed seed FAILED      1 s   seed 1 not routed
   rate runs at 40 kHz             stopped           after place and route, to free the cores
                                                     for the next run

Synthesis gave 44,897 LUT4 and 5,835 CCU2C, and nextpnr packed 67,145 of 83,640 logic
cells (80 %).

.. image:: full-run-20.png

The picture shows seed 4 as routed.

.. code-block:: text

   clock         target  seed 1      seed 2      seed 3      seed 4
   sclk_link_l     60       -         69.26       65.82       61.22
   sclk_link_r     60       -         82.10       81.48       83.84
   clk_core        75       -       **72.62**   **69.79**     86.33
   clk_sub         40       -        294.38      306.56      233.59
   clk_eth        125       -      **107.46**  **103.12**   **108.26**
   rgmii_rxc      125       -        164.39      192.86      176.18
   clk_sdram      100       -        130.79      114.59      118.12
   hold                     -         met         met         met
   run time            2700 s stop   1553 s      1636 s      1399 s

Seed 1's overuse fell to 8 wires at iteration 133 and stayed between 8 and several hundred
until the 45-minute stop at iteration 592, on the peak finder's candidate registers
(``found_planes``, ``found_first``, ``found_second``) and the planes' own nets.

Causes
------

.. code-block:: text

   seed 2  clk_eth   protocol.next_valid/LSR          -1.306 ns   4.1 and 3.7 ns routes around
           two gates; protocol.in_operations/CE -1.280 ns from pending through take (5.5 ns)
           clk_core  plane 1 bank 12 memory/DIB4      -0.437 ns   the bank's select_older
           register 7.9 ns from its own count adder
   seed 3  clk_eth   registers.access_read_data/DI    -1.697 ns   core_ready_sync over 4.0 and
           4.0 ns routes into the read data select
           clk_core  plane 3 bank 11 skid not_empty/DI  -0.995 ns   the plane's sweeping flag
           7.7 ns into the bank's pop decision, then the skid count
           clk_core  peaks.found_second/DI            -0.960 ns   the candidate capture flag
           over routes of 4.6 and 3.7 ns around five gates
   seed 4  clk_eth   clocks.core_source/DI            -1.237 ns   the clock monitor's reset
           register 8.4 ns from the reset sources

Most of these paths have one route of 4 to 9 ns between registers of one unit, which the
placer spread; they differ from seed to seed and from run to run. Commit 0b69354 gives the
reset sources their own copy of the monitor's reset.
