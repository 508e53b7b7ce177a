First full-size place and route
===============================

The whole tile (``rich_tile``, all eight links, eight planes, peak finder, arbiter,
output link, Ethernet bridge, SDRAM controller and clocks) was synthesized with
``synth_ecp5 -nowidelut`` and placed and routed with ``nextpnr-ecp5 --85k --package
CABGA554 --speed 7`` and the committed constraint files, ``--placer static``, on four
seeds with router1 and one seed with router2. The netlist is from the tree of commit
27a14ec with the first compact peak finder. Timing was not met, and the run decided the
fixes listed below.

.. image:: full-run-1.png

The picture shows seed 4: planes in red, peak finder in orange, arbiter in green,
builder in blue, Ethernet bridge in cyan, output link in magenta, receivers in purple,
the rest in grey.

Results
-------

.. list-table:: Utilization, seed 4
   :header-rows: 1

   * - Resource
     - Used
     - Available
   * - TRELLIS_COMB (LUT4 and carry halves)
     - 60,772
     - 83,640
   * - TRELLIS_FF
     - 31,115
     - 83,640
   * - TRELLIS_RAMW (distributed RAM)
     - 1,084
     - 10,455
   * - DP16KD
     - 179
     - 208
   * - MULT18X18D
     - 34
     - 156
   * - EHXPLLL
     - 4
     - 4
   * - TRELLIS_IO
     - 70
     - 365

.. list-table:: Post-route maximum frequency (MHz)
   :header-rows: 1

   * - Clock
     - Target
     - Seed 4, router1
     - Seed 5, router2
   * - clk_core
     - 75
     - 42.03 (fail)
     - 50.48 (fail)
   * - clk_eth
     - 125
     - 100.14 (fail)
     - 83.53 (fail)
   * - clk_sdram
     - 100
     - 106.15
     - 85.01 (fail)
   * - sclk_link_l
     - 60
     - 80.19
     - 74.59
   * - sclk_link_r
     - 60
     - 81.87
     - 79.38
   * - rgmii_rxc
     - 125
     - 192.05
     - 182.85

The edge clocks, ``clk_eth90`` and ``clk_sdram_ph`` clock only I/O registers, and
``clk_ref`` only feeds PLL references, so nextpnr gives no register-to-register figure
for them. Seeds 1 and 3 were stopped after 28 minutes in router1 with more than 200,000
arcs left. Seed 4 took 2,983 s in all and seed 5 with router2 1,519 s, so later runs use
router2.

``scripts/hold_check.py`` on the seed 4 SDF found four hold violations, all in the
reference select: -0.929 ns between the two ``clk_exp`` enable stages and -0.111 ns
between the two ``clk_sub`` stages. Every other clock had a worst hold slack of at least
0.228 ns over 169,000 register endpoints. nextpnr reported no hold violation, because
these two clocks ran on general routing, where its analysis gives no skew.

Causes and fixes
----------------

``scripts/setup_report.py`` listed every failing endpoint. In clk_core, 1,796 endpoints of
the builder and 526 of the receivers failed. The worst path (-10.5 ns) started at the core
reset, crossed the device to the FIFO of receiver 2 at the left pins, and came back to the
builder through 11 levels of logic::

    Info:    routing  7.56  8.02 Net reset_core (94,33) -> (5,91)
    Info:    routing  5.94 14.57 Net trigger.receiver[2].receiver.read_held (5,91) -> (101,61)
    Info:      setup  0.36 23.79 Source trigger.builder.misses[1]_TRELLIS_FF_Q_7.LSR

The receivers sit at the pins on both sides and the builder between them, so every frame
now passes a two-entry register stage in front of the builder (``stream_register``). The
router2 seed showed the same kind of failure on the scan address, which ran unregistered
from the peak finder to all 128 bank ports (-6.4 ns in plane 2); each plane now
registers it, and the counts return three cycles after the read. The host pattern address
ran into the lane read port that the vote shares (-1.0 ns); the planes register it, and
the core registers wait one more cycle for a pattern read.

In clk_eth the Gray decode of the spy write pointer, a 23-level exclusive-or chain, fed a
subtraction in the register file (-2.0 ns); the decoded value is now registered. In
clk_sdram the ring-space compare decided the next write in the same cycle (-1.8 ns on
seed 5); it is registered, which is safe because a write is followed by at least five
cycles of recovery. The reference-select flip-flops are clocked through DCCA so that the
global network removes the skew behind the hold violations.

Not checked in this run: the routed delays of the clock crossings, which are read from
the next run, and the Ethernet protocol engine's paths at 125 MHz (-0.64 ns), which are
still open.
