Floorplan trials
================

Three region sets of ``flow/floorplan.py`` were placed and routed on full-size netlists
with ``--placer static --router router2`` and compared with the same netlist and seed
without regions (``FLOORPLAN=0``). The figures before routing are the placer's estimates.

First set: one core region
--------------------------

The receivers beside their banks, the Ethernet bridge beside bank 0, the SDRAM path beside
bank 1, and the builder, peak finder and arbiter in one region of x 30..96, y 32..80
(netlist of commit f98c6a6, seeds 1 and 2).

The first attempt never left legalization: a LUT of the spy crossing drove the D input of
a register-file flip-flop, nextpnr packs such a pair as one cluster, and the two cells had
different regions. With HeAP the same netlist stopped with "Unable to find legal placement
for cell 'spy_access.spy_read_valid_LUT4_B'". The script now gives a cluster one region.
After that fix the set placed, but with 65 % more wire than without regions (HPWL
838,000 against 508,000) and with clk_core estimated at 47.6 and 49.3 MHz against 51.4 to
55.6 MHz in the third full run. Router2 still had 36,000 overused wires after six
iterations (5,600 without regions), so the run was stopped.

Second set: a builder region
----------------------------

The core region was replaced by a builder region of x 44..80, y 60..84 beside both link
regions (netlist of main at commit 5593576, seed 1).

.. list-table:: Estimates after placement (MHz)
   :header-rows: 1

   * - Clock
     - Target
     - Regions
     - No regions
   * - clk_core
     - 75
     - 44.7
     - 52.6
   * - clk_eth
     - 125
     - 95.7
     - 90.1
   * - sclk_link_l
     - 60
     - 80.6
     - 61.4
   * - sclk_link_r
     - 60
     - 87.6
     - 89.2

Without regions the netlist routed to 63.3 MHz on clk_core and 101.8 MHz on clk_eth, with
sclk_link_l at 60.5 MHz, 0.1 ns above its target. With regions the router still had
22,000 overused wires after six iterations and 50 minutes, and the run was stopped.

The static placer solves its analytic placement without regard to the regions and moves
the constrained cells into them only when it legalizes (HPWL 754,000 against 530,000 after
legalization), so a region far from where the solver put a unit drags its nets across the
device. The regions at the pins paid for themselves on the link clocks and clk_eth, and the
region of a core unit did not, so the builder region was dropped.

Third set: regions at the pins only
-----------------------------------

Ethernet, SDRAM and the two link regions, on the netlist of main at commit 3cc3074 (with the
third peak finder and the pipelined Ethernet bridge), seed 1. The run without regions
estimated clk_core at 56.2 MHz, clk_eth at 93.6 MHz and sclk_link_l at 69.8 MHz, and then
did not route: router2 had 30,856 overused wires at iteration 53, nearly three hours after the start, when it
was stopped. That netlist fills 76,312 of 83,640 logic cells (91 %).

.. image:: floorplan-trial-2.png

The picture shows the routed trial without regions of the second set (commit 5593576) in
the colours of the full-run records.

With regions, the placer reached its final strict legalization of 61,819 cells 6 minutes
after the start and was still in it 49 minutes later, when the run was stopped; the
netlist fills 76,312 of 83,640 logic cells (91 %). A release run with the regions on was
stopped for the same reason, and the release flow runs without them (``FLOORPLAN=0``).

Fourth set: regions at the pins, 79 % fill
------------------------------------------

The same four regions on the netlist of commit f62e1f9 (66,888 of 83,640 logic cells),
beside the fifth full-size run. With the static placer, seeds 1 and 2 reached strict
legalization of 57,747 cells and were still in it 35 minutes later, when they were stopped.
With the heap placer (``--placer heap``, seed 1), which keeps regions in its analytic
placement, the run stopped with an error after four minutes:

.. code-block:: text

   ERROR: Unable to find legal placement for cell 'bridge.protocol.entry_equal[3]_TRELLIS_FF_Q_4_DI_LUT4_Z'
   of type 'TRELLIS_COMB' after 10001 attempts, check constraints and utilisation.

The Ethernet region holds 3,965 of the bridge's logic cells in 47 x 23 tiles, and the
placer had filled its free tiles with other units before it came to the bridge. The regions
stay off in the release flow.
