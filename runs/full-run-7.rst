Seventh full-size place and route
=================================

Netlist of commit a9af32f (suppression comparisons in LUTs, two register stages on the
host pattern port, the peak finder's tile fetch as masks and the band's registered plane
buses), before the flow's own comparison map was merged. ``make pack`` gave 65,700 of
83,640 logic cells (78 %; CCU2C 7,796 to 5,757 against release 1.1). Seeds 1 to 4 ran
with ``make -j4 pnr``, static placer, router2.

The machine that ran it was replaced before the run was recorded: the logs, the summary
table and the placement picture were lost with it. The figures below are the ones read
off seed 4's report while the run went on; nothing else of this run is kept.

.. list-table:: Routed, seed 4 (MHz)
   :header-rows: 1

   * - Clock
     - Target
     - Seed 4
   * - clk_core
     - 75
     - 83.22
   * - clk_eth
     - 125
     - 144.80
   * - clk_sdram
     - 100
     - 142.27
   * - sclk_link_l
     - 60
     - **54.21**
   * - sclk_link_r
     - 60
     - 78.38
   * - rgmii_rxc
     - 125
     - 170.30

Hold was met on seed 4 (worst slack 0.228 ns); router2 took 362 s. Placer estimates of
clk_core were 74.0, 74.0 and 78.2 MHz on seeds 1 to 3, which were still routing (overuse
4,251 and 2,798 at iteration 24 on seeds 1 and 2, 575 at iteration 100 on seed 3) when
the machine stopped; their outcome is unknown.

Cause of the sclk_link_l miss
-----------------------------

.. code-block:: text

   clocks.link_l_sync.reset  ->  11 ns route across the left side
     -> trigger.receiver[2].fifo reset and write-hold logic
     -> crossing FIFO memory write enable and address   18.45 ns, 16.72 ns of it routing

The left side's link reset drove the receivers' FIFO logic straight from the one
synchronizer. The next run gives every receiver a register of its own on that reset, set
at once and released a cycle later, so the long route ends at a register
(``trigger_core``, receiver block).

A router2 congestion picture of seed 3 of the release 1.1 netlist showed the overuse that
did not go away around x 48 to 64, y 32 to 56, in the peak finders' nets, their count bus
to the snapshot the largest share (880 of 2,683 overused nets). The next run gives the
snapshot a copy of the counts of its own beside its block RAM.
