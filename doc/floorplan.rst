Floorplan
=========

The floorplan keeps each unit that talks to pins beside its bank, so that its pad paths
and its local clock stay short, and leaves the core units to the placer. It is applied by
``flow/floorplan.py``, which nextpnr runs before placement (``--pre-place``) on every seed
of ``make pnr``, through nextpnr's rectangular region constraints.

The regions are off in the released flow (``FLOORPLAN=0``, the default of the Makefile),
and ``make pnr FLOORPLAN=1`` applies them. With the design at 91 % of the logic cells, the
static placer's final legalization of the regions below did not end within 49 minutes on
a trial netlist, while the same netlist without regions placed in about 25 minutes. At
79 % it did not end within 35 minutes either, and the heap placer, which keeps the regions
during its analytic placement, found no legal place for a bridge cell in the Ethernet
region (``runs/floorplan-trials.rst``). The placement picture of each full-size run record shows
where the placer put the units without regions.

Device grid
-----------

nextpnr numbers the tiles of the LFE5U-85F in columns ``x`` from 0 (left) to 126 and rows
``y`` from 0 (top) to 95. Rows 0 and 95 and columns 0 and 126 hold the I/O. The block
RAM rows are ``y`` = 22, 46, 70 and 82 (52 DP16KD each) and the multiplier rows are
``y`` = 10, 34 and 58. RGMII sits on the top edge between ``x`` = 20 and 65 (bank 0), the
SDRAM on the top edge between ``x`` = 76 and 121 (bank 1), and the links and output lanes
on the left and right edges between ``y`` = 80 and 92 (banks 6 and 3). The pin plan gives
the balls.

Regions
-------

.. list-table::
   :header-rows: 1

   * - Region
     - Tiles (x, y, inclusive)
     - Cells
     - Reason
   * - ``ethernet``
     - 20..66, 1..23
     - ``bridge``, ``registers``
     - the RGMII pins and the receive clock are in bank 0; the region takes the block RAM
       row 22 for the bridge's four DP16KD
   * - ``sdram``
     - 80..118, 1..23
     - ``sdram``, ``spy_access``, ``spy_words``
     - the SDRAM pins are in bank 1; the spy FIFO's DP16KD is in row 22
   * - ``links_left``
     - 1..34, 66..94
     - receivers 0 to 3 and the far register stage of their frames
     - bank 6 with the edge clock of the left links; block RAM rows 70 and 82 hold the
       link FIFOs
   * - ``links_right``
     - 88..125, 66..94
     - receivers 4 to 7, the far stages of their frames and the output link
     - bank 3 with the edge clock of the right links and the output lanes

A region restricts its cells and leaves the rest of the device free, so the planes, the
peak finder, the arbiter and the builder can still use the free tiles inside a region.
Cells are matched by their hierarchical names. A cell that the packer made without a
hierarchical name takes the region of most of its neighbours on nets of at most 16
users. A carry chain, a LUT RAM slice and a LUT with the flip-flop on its output are
placed by nextpnr as one cluster, so the whole cluster takes the region of most of its
members. The script stops with an error when a rule names no cell, because a renamed
unit would otherwise lose its region without notice. It writes the number of cells of
each kind that it constrained to ``floorplan.txt`` beside each seed's log.
With ``FLOORPLAN=0`` the script constrains nothing and says so in that file.

Core regions
------------

Regions for the core units were tried and dropped. nextpnr's static placer does not
respect regions in its analytic phase and moves the constrained cells into their
regions only when it legalizes, which lengthened the wiring and the clk_core paths
(``runs/floorplan-trials.rst``).

Logic cells
-----------

The placer and the router need free logic cells to work with. At 91 % of the logic cells
router2 did not converge on any seed, at 85 % it converged on one seed of four, so the
design is kept well below that (``runs/full-run-4.rst``). Two properties of
nextpnr-ecp5's packer count here. It puts a feed-out CCU2C after every carry chain whose
last ``COUT`` port is connected, even to a net without a reader, so
``flow/carry_outputs.py`` leaves such ports unconnected after synthesis. It also puts a
feed-in CCU2C in front of every chain whose carry input is a constant, which costs two
logic cells per chain and is left as it is. Comparisons with a constant are mapped to LUTs
(``flow/compare_map.ys``) for the same reason.

Congestion
----------

At 78 % of the logic cells the router's trouble is local. ``make pnr`` keeps router2's heat
maps (``--router2-heatmap``) and a dump of the placement taken before routing
(``flow/placement_dump.py``) beside each seed's log, draws the placement picture from that
dump with the tiles that stayed overused in the last third of the iterations outlined, and
writes ``congestion.txt`` with the net groups, units and tiles that stayed overused
(``scripts/congestion.py``). The summary of a seed that did not route lists its three most
overused net groups.

On the seeds that did not route in the ninth full run, the overuse stayed on the peak
finder's copy of the scan counts (``counts`` in ``peak_scan``), on the count buses from the
planes and in the suppress step, which the placer had put in one block near the centre of
the device, where the 1,024 count bits of all eight planes meet. On the seed that routed
in the trial that followed, the peak finder lay in a band across the device
(``runs/full-run-9.rst``, ``runs/router-weights.rst``).
