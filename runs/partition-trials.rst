Place and route trials of the partitioned peak finder
=====================================================

After the twelfth full run routed no seed, the netlist of commit da8ad79 (the snapshot of
each slice with a kept copy of the counts of its own) was placed and routed in three forms,
seeds 1 and 2 of each, side by side with a fourth netlist for comparison. Every trial used
``make pnr`` with a 50-minute stop (``PNR_TIMEOUT=3000``) from one synthesis per netlist,
eight nextpnr runs at once on the 15-core machine, the first 15 minutes beside the rate runs
of the twelfth run. The trials are place and route only, so they report no release steps.

.. list-table::
   :header-rows: 1

   * - Trial
     - Netlist and sites
     - Seed
     - Placer estimate clk_core / clk_eth / clk_sdram (MHz)
     - Fewest overused wires (iteration)
     - Result
   * - Y
     - da8ad79, site map of the twelfth run
     - 1
     - 64.80 / 79.90 / 75.99
     - 678 (25)
     - 3,688 at iteration 51, rising, stopped
   * -
     -
     - 2
     - 68.98 / 86.79 / 77.66
     - 839 (23)
     - 3,340 at iteration 41, rising, stopped
   * - Yn
     - da8ad79, no fixed sites (``RAM_SITES=0``)
     - 1
     - 71.42 / 79.90 / 101.07
     - 0 (42)
     - routed in 1,520 s
   * -
     -
     - 2
     - 69.30 / 99.64 / 95.58
     - 450 (34)
     - 5,313 at iteration 63, rising, stopped
   * - E
     - da8ad79, snapshots in the middle of each plane's half row
     - 1
     - 61.70 / 93.76 / 140.47
     - 9 (148)
     - 115 at iteration 269, between 9 and 120 since iteration 148, stopped
   * -
     -
     - 2
     - 61.17 / 82.69 / 131.20
     - 555 (39)
     - 1,803 at iteration 56, rising, stopped
   * - X
     - finder before the partition, with the quality word and the pattern copies, no fixed
       sites
     - 1
     - 84.70 / 104.01 / 104.95
     - 0 (70)
     - routed in 1,770 s
   * -
     -
     - 2
     - 74.92 / 104.11 / 82.68
     - 531 (34)
     - 1,575 at iteration 49, rising, stopped

Every seed that did not route was stopped by hand, before the 50-minute stop, once its
outcome was plain, to free the machine for the next full run. nextpnr packed the netlist of da8ad79 into 65,960 logic cells (78 %)
and 46,309 flip-flops, and trial X's into 65,947 and 38,844.

The routed seeds:

.. code-block:: text

   clock         target   Yn seed 1   X seed 1
   sclk_link_l     60       71.68       74.80
   sclk_link_r     60       72.69       80.79
   clk_core        75       77.92       75.44
   clk_sub         40      265.25      310.08
   clk_eth        125    **109.88**  **123.20**
   rgmii_rxc      125      183.12      166.06
   clk_sdram      100      120.37      126.82
   hold                     met         met

On Yn seed 1 the worst clk_core endpoint is a pattern read register of plane 4, with
0.500 ns of slack, and the peak finder is not among the limits. clk_eth is missed on
set-reset inputs::

   spy_access.spy_read_valid/LSR                -1.101 ns   bridge reset through the spy
                                                            crossing's hold, three LUTs, 9.1 ns
   bridge.protocol.next_valid/LSR               -0.534 ns
   bridge.protocol.spare_copy/LSR               -0.528 ns
   bridge.arp.address_expected_r[2]/LSR         -0.331 ns

Commit ee60011 registers the spy crossing's hold for its clk_eth handshakes. The other
three are synchronous conditions that synthesis maps onto set-reset inputs, with last
routes of 2.3 to 3.5 ns inside the bridge, and were not changed. On X seed 1 clk_core
keeps 0.078 ns at the suppress step, the limit of the eleventh run's seed 1, and clk_eth
misses by 0.117 ns at ``bridge.reset_mac``.

Reading
-------

With the snapshot's own copy of the counts, the partitioned finder routed without fixed
sites on one seed of two and met clk_core there with 0.5 ns to spare, the margin the
architecture aims at. Both site maps stayed at 450 to 840 overused wires and then
diverged, and the map of the twelfth run also lowered the placer's estimate of clk_eth and
clk_sdram, because planes fixed on row 22 and the finder's candidate lists, placed beside
the SDRAM pins, took the area of the Ethernet bridge and the SDRAM controller. Placing the
snapshots in the middle of each half row spread the slices (trial E seed 1 came within 9
overused wires), but the centre and the chain steps across the row then cost clk_core,
whose estimate fell to about 61 MHz on both seeds. ``make pnr`` therefore leaves the block
RAMs to the placer.

.. image:: partition-trials.png

The picture shows trial Yn seed 1 as routed.

Not checked
-----------

Only two seeds of each form were run, beside each other and beside the rate runs, so the
run times are longer than on a quiet machine. Trial E seed 1 was stopped while it still
moved between 9 and 120 overused wires, so whether it would have converged, and at what
clk_core, is not known.
