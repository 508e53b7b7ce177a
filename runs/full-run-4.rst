Fourth full-size place and route
================================

The release 1.0 netlist filled 91 % of the logic cells, and router2 diverged on all four
seeds. Three changes brought the fill to 85 % before this run (netlist of commit 8095dea):

* The 128 bank stall comparators became one per plane, whose outcome every bank takes
  one cycle later than the bank before it.
* ``synth_ecp5 -cmp2softlogic`` maps comparisons with a constant to LUTs.
* ``flow/carry_outputs.py`` leaves unread carry outputs unconnected. nextpnr-ecp5 ends
  every carry chain whose last ``COUT`` is connected with a feed-out CCU2C, whether the net
  has a reader or not, and synthesis left 1,365 such chains. The packed release netlist
  went from 75,851 to 73,123 logic cells with this change alone.

nextpnr also puts a feed-in CCU2C in front of every chain whose carry input is a constant
(1,742 chains, 3,484 logic cells, in the release netlist). That cost is left in place,
because removing it would rest on a carry-in behaviour of the chain head that was not
checked here.

.. list-table:: Packing (``make pack``)
   :header-rows: 1

   * - Netlist
     - LUT4
     - CCU2C
     - Logic cells of 83,640
   * - release 1.0 (eebb947)
     - 43,186
     - 9,158
     - 76,312 (91 %)
   * - this run (8095dea)
     - 42,466
     - 8,580
     - 71,146 (85 %)

.. image:: full-run-4.png

The picture shows seed 3 in the colours of the first run's record.

Results
-------

Only seed 3 routed, in 2,033 s. Router2 diverged on seeds 1, 2 and 4, whose overuse grew
to 8,472, 3,067 and 2,483 wires by iterations 84, 52 and 87, and those runs were stopped.

.. list-table:: Seed 3, routed (MHz)
   :header-rows: 1

   * - Clock
     - Target
     - Achieved
   * - clk_core
     - 75
     - 56.51
   * - clk_eth
     - 125
     - 106.58
   * - clk_sdram
     - 100
     - 121.95
   * - sclk_link_l
     - 60
     - 68.74
   * - sclk_link_r
     - 60
     - 82.27
   * - rgmii_rxc
     - 125
     - 147.84

The hold check of the routed SDF passed (``scripts/hold_check.py``, worst slack 0.394 ns
on ``rgmii_rxc``).

Causes
------

``scripts/setup_report.py`` lists every failing endpoint of the routed SDF. Its worst
groups on seed 3 were:

.. code-block:: text

   clocks.pll_a/CLKOS  trigger.receiver[3].receiver     134 endpoints, worst   -4.364 ns
   clocks.pll_a/CLKOS  trigger.plane_slot[1].plane_unit 186 endpoints, worst   -2.816 ns
   clocks.pll_a/CLKOS  registers.counter_read_...         2 endpoints, worst   -2.220 ns
   clocks.pll_b/CLKOP  bridge.registers.reply_data_...    2 endpoints, worst   -1.383 ns
   clocks.pll_a/CLKOS  trigger.arbiter.candidates        84 endpoints, worst   -1.152 ns
   clocks.pll_a/CLKOS  trigger.peaks.after_issue_...      2 endpoints, worst   -0.503 ns

* The core reset left its synchronizer beside the register file and reached the FIFO
  crossings of the receivers and the hit FIFOs of the planes through 10.5 ns of routing
  before any logic. Each core unit now takes the reset through a register of its own
  (commit 7d1f8dc).
* The 72-to-1 read mux of the 32-bit statistics counters took 15 ns. The counters moved
  into one counter bank in block RAM (``counter_bank``), which also freed about 4,000
  logic cells.
* Candidates from the peak finder entered the arbiter's list logic straight from the
  peak finder's registers across the device. A register stage now sits between them
  (commit f62e1f9), and the map and lane words are registered at the core registers
  before their read mux.
* In ``clk_eth`` the reply mux of the register file took 7.1 ns of routing over three
  tiles beside the SDRAM controller, where the device was most congested, and the UDP and
  protocol parts lay apart. This is a placement matter, taken up with the floorplan.
* The peak finder's walk (``after_issue``) misses by 0.5 ns inside the unit.

The receivers' 8b/10b decode moved into a block RAM table in the same step
(``runs/decode-table.rst``). Together these bring the packed netlist of commit f62e1f9 to
66,888 logic cells (79 %).
