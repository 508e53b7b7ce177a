Twenty-first full-size place and route
======================================

``make full`` in a clean clone of commit 0b69354, with build/ empty, on the 15-core build
machine. The commit adds to the twentieth run's design the reset sources' own copy of the
clock monitor's reset. Seed 2 met every clock and hold; the committed seed 1 met every
clock but clk_eth.

.. code-block:: text

   Murphi models                   passed    347 s
   synthesis of the whole design   passed    787 s   44,870 LUT4, 47,321 flip-flops
   CI steps                        passed    561 s   23 passed, 0 failed, 2 known failures
   long top-level runs             passed    379 s   51 passed, 0 failed, 1 known failure
   place and route on four seeds   FAILED   2706 s   seed 2 only meets every clock and hold
   bitstream of the committed seed passed      6 s   seed 1, which misses clk_eth
   release checks                  passed   2105 s   netlist smoke test, four-state run, coverage
   rate runs at 40 kHz             passed   1771 s   rate bars met

The run ended with ``5 passed, 1 failed, 2 known failures`` after 87.1 minutes. The rate
runs gave the figures of the fifteenth to seventeenth runs: 20,000 events, none late or
dropped, busiest plane 35.2 %, mean latency 19.12 us, 99.9th percentile 78.47 us, longest
97.34 us, and the four back-to-back events after 60.17, 70.59, 80.97 and 91.22 us.

Synthesis gave 44,870 LUT4, 5,835 CCU2C and 1,309 DPR16X4, with 193 DP16KD and 37
MULT18X18D, and nextpnr packed 67,120 of 83,640 logic cells (80 %). Line coverage was
96.5 % (4,511 of 4,676 lines), and the four-state run found no unknown on 18 output ports
and 1,109 handshake signals.

.. image:: full-run-21.png

The picture shows seed 2 as routed.

.. code-block:: text

   clock         target  seed 1      seed 2      seed 3      seed 4
   sclk_link_l     60     72.20       71.24       74.05         -
   sclk_link_r     60     80.97       71.64       77.47         -
   clk_core        75     76.93       80.47       80.97         -
   clk_sub         40    268.89      311.53      198.18         -
   clk_eth        125  **105.30**    128.24     **121.80**      -
   rgmii_rxc      125    165.32      165.13      194.21         -
   clk_sdram      100    104.11      142.03      126.20         -
   hold                   met         met         met           -
   run time             1872 s      2102 s      1875 s      2700 s stop

clk_core met on every routed seed, with 0.33 ns of slack on seed 1.

Causes
------

.. code-block:: text

   seed 1  clk_eth  bridge.arp.sending_wide/LSR       -1.497 ns   the shift register's own
           pair: sending_wide over 4.0 ns to its produce decision and 3.7 ns back to its
           set-reset; protocol.in_operations/CE -0.507 ns from pending through take (4.7 ns)
   seed 3  clk_eth  registers.radius[4]/M             -0.210 ns   one route of 7.8 ns from the
           register file's write data to a radius setting

The ARP's copies removed the crossing between its groups that seed 1 of the nineteenth run
missed on, but the shift register's own pair then lay on each side of a spread register,
so the loop through its decision still carries two long routes. No later full run was
made.
