Floorplan
=========

The floorplan fixes the block RAMs of the radius planes, of the peak finder and of the units
at the pins to sites of their own, and leaves every logic cell to the placer. Each plane
with its snapshot memories takes half of one block RAM row, in radius order, and the link,
Ethernet and spy memories sit beside their pins. ``flow/ram_sites.py`` binds the memories
before placement (``--pre-place``) on every seed of ``make pnr``, and ``make pnr
RAM_SITES=0`` leaves them to the placer. The rectangular regions of ``flow/floorplan.py``
are off (Regions below).

The sites are laid out for the peak finder partitioned by plane, in which each plane's
slice holds its snapshot beside its banks and the window passes between adjacent slices.
On the netlist of today's finder, which reads all eight snapshots and all eight count
buses in one block, no seed routed with them (Trial below).

Device grid
-----------

nextpnr numbers the tiles of the LFE5U-85F in columns ``x`` from 0 (left) to 126 and rows
``y`` from 0 (top) to 95. Rows 0 and 95 and columns 0 and 126 hold the I/O. The block
RAM rows are ``y`` = 22, 46, 70 and 82 and the multiplier rows are ``y`` = 10, 34 and 58.
Every block RAM row holds 52 DP16KD sites, four in every nine columns, 28 of them at ``x`` =
4 to 64 left of the centre column gap and 24 at ``x`` = 69 to 120 right of it. RGMII sits
on the top edge between ``x`` = 20 and 65 (bank 0, ``rgmii_rxc`` at tile X65/Y0), the SDRAM
on the top edge between ``x`` = 76 and 121 (bank 1). The input links reach the left edge at
``y`` = 83 to 92 (bank 6) and the right edge at ``y`` = 80 to 89 (bank 3), beside the output
lanes at ``y`` = 80 to 92. The pin plan gives the balls.

Block RAM sites
---------------

.. list-table:: Sites of ``flow/ram_sites.py`` (tile columns ``x``, both ends included)
   :header-rows: 1

   * - Row
     - Left of the gap
     - Right of the gap
   * - ``y`` = 22
     - plane 0 at 4..46, free 49..55, Ethernet reply memories 0 to 3 at 58..64
     - spy FIFO at 69, free 71..75, plane 1 at 78..120
   * - ``y`` = 46
     - free 4..10, plane 3 at 13..55, flags memory at 58..64
     - plane 2 at 69..111, arbiter candidates and hit store at 114..116, free 118..120
   * - ``y`` = 70
     - free 4..10, builder map at 13..19, plane 4 at 22..64
     - plane 5 at 69..111, receivers 6 and 7 at 114..120
   * - ``y`` = 82
     - receivers 0 to 3 at 4..19, plane 7 at 22..64
     - plane 6 at 69..111, receivers 5 and 4 at 114..120

A plane's four snapshot memories take the four sites at its end nearer the gap, and its
banks 0 to 15 follow outwards. A receiver's FIFO and decode table take two adjacent sites,
the FIFO nearer the gap. The two memories of the statistics counters are left to the
placer, which has 17 free sites.

Each plane with its snapshot takes twenty DP16KD, so two planes fill 40 of the 52 sites of
a row. Half a row keeps a plane's sixteen banks within 43 columns, so the dispatch that
fans each pattern over them and the gathering of their counts stay in one half of the
device's width. Interleaving the two planes of a row would have put every plane beside its
neighbour in radius, but stretched each plane's dispatch over the whole row.

The planes follow radius order from row to row, and the order turns at every row. Planes 0
and 1, 2 and 3, 4 and 5, and 6 and 7 meet at the gap of their row, and planes 1 and 2, 3
and 4, and 5 and 6 lie above each other on the same side. Every step of the window chain
(0, 1, 2, 3 to the centre and 7, 6, 5, 4 to the centre) and every count exchange between
planes p and p + 1 then spans one gap or one row pitch, at most 24 rows. The snapshots sit
at the end of each plane nearer the gap, where the chain passes from row to row, so the
slices of a row are no more than 32 columns apart.

The centre of the finder lies between planes 3 and 4. The flags memory takes the four
sites at the gap of row 46, between the snapshots of planes 3 and 2, and the multiplier row
``y`` = 58, which the refiner can use, lies halfway between rows 46 and 70. The farthest
slices are those of planes 0 and 1 on row 22, 36 rows above the multiplier row.

Planes 0 and 1 leave the middle of row 22 to the Ethernet reply memories and the spy FIFO,
which lie there between the RGMII pins and the SDRAM pins. Row 82 holds the memories of the
four left links and of the two lowest right links (4 and 5), and links 6 and 7 take the
right end of row 70. The builder's map and the arbiter's two memories are fixed as well,
because the placer otherwise spread them over whichever free edge sites lay nearest
(Trial). The map sits beside the left links, and the arbiter on the free sites nearest to
the output lanes.

Cell names
----------

The script takes the DP16KD cells of the netlist and matches their names with the
patterns below (Python ``re.search``). The snapshot pattern relies only on the plane index
and the word ``snapshot``, so the snapshot may move from the finder into a slice of its
plane (``trigger.peaks.plane[3].snapshot.group[1].memory`` today). The memories of one
group are ordered by the indices in their names after the match.

.. list-table::
   :header-rows: 1

   * - Memories
     - Pattern
     - Expected
   * - banks
     - ``plane\w*\[(\d+)\]\..*\bbank\[(\d+)\]\.``
     - one for every plane 0 to 7 and bank 0 to 15
   * - snapshots
     - ``(?:plane|slice)\w*\[(\d+)\]\..*\bsnapshot\b``
     - four for every plane
   * - flags
     - ``flags``
     - four
   * - link FIFOs
     - ``receiver\[(\d+)\]\..*\bfifo\b``
     - one for every receiver 0 to 7
   * - decode tables
     - ``receiver\[(\d+)\]\..*\bdecode\b``
     - one for every receiver
   * - Ethernet reply memories
     - ``\breply_memory\[(\d+)\]``
     - one for every index 0 to 3
   * - spy FIFO
     - ``\bspy_words\.``
     - one
   * - builder map
     - ``\bbuilder\..*\bmap\.``
     - four
   * - arbiter
     - ``\barbiter\..*\b(candidates|hit_store)\.``
     - one of each

The script stops nextpnr with an error, and ``make pnr`` then reports the seed as not
routed, when a group has more or fewer memories than the table says, when a name matches
two patterns or lies outside the map (a ninth plane, a fifth reply memory), when the device
has other than four block RAM rows of 28 and 24 sites, or when a site is already taken.
``tests/test_ram_sites.py`` checks these cases under pytest. The script writes
``ram_sites.txt`` beside each seed's log, with one line per row and then the site of every
memory. With ``RAM_SITES=0`` it fixes nothing and says so in that file. The script and the
setting are both part of the place-and-route stamp, so a change of either places again.

Trial
-----

The sites were placed and routed on the netlist of main at commit 28427a7, the netlist of
the eleventh full run, with ``make -j4 pnr SEEDS="1 2 3 4"`` and the 45-minute stop
(``runs/bram-floorplan-trial.rst``). The first map fixed only the planes, the snapshots and
the flags memory (commit f6aba68), the second is the map above (commit 0307536). Router2
converged on no seed of either, where the eleventh full run without fixed sites routed
seeds 1, 3 and 4. The fixed sites therefore make closure of today's netlist worse.

.. list-table:: Trial figures (placer estimates in MHz, overused wires of router2)
   :header-rows: 1

   * - Map
     - clk_core
     - clk_eth
     - sclk_link_r
     - Fewest overused wires
     - Routed
   * - none (eleventh full run)
     - 74.88, 65.67, 81.01 routed
     - 126.63 to 130.04 routed
     - 78.70 to 87.72 routed
     - 132 at the stop on seed 2
     - seeds 1, 3, 4
   * - planes, snapshots, flags
     - 55.20 to 61.18
     - 75.61 to 93.53
     - 40.95 to 63.78
     - 1,393 to 2,193
     - none
   * - all of the table above
     - 62.55 to 70.35
     - 83.70 to 109.02
     - 84.27 to 98.60
     - 543 to 967
     - none

The overuse stayed on the nets of today's peak finder: its 1,024-bit copy of the scan
counts, its suppress step, its band selection of the snapshot reads and the count buses.
With the snapshots at the gap of every row and the flags memory at the gap of row 46, the
placer drew these into one strip at ``x`` = 49 to 76 down most of the device's height, and
the count buses of all planes and the reads of all snapshots run into it. The second map
kept the link and Ethernet memories beside their pins, which the placer had spread over the
row ends with the first, but did not change the finder's strip. The map is laid out for the
partitioned finder, whose slices keep the counts and the snapshot reads beside their banks.

The next attempt is the second map on the partitioned finder, with the chain's steps and the
route from the slices of planes 0 and 1 to the centre read from the setup report. Until
that netlist is on main, ``make pnr RAM_SITES=0`` places as the eleventh full run did.

Regions
-------

``flow/floorplan.py`` can keep each unit that talks to pins beside its bank through
nextpnr's rectangular region constraints. The regions are off (``FLOORPLAN=0``, the default
of the Makefile), and ``make pnr FLOORPLAN=1`` applies them. With the design at 91 % of the
logic cells, the static placer's final legalization of the regions below did not end
within 49 minutes on a trial netlist, while the same netlist without regions placed in
about 25 minutes. At 79 % it did not end within 35 minutes either, and the heap placer,
which keeps the regions during its analytic placement, found no legal place for a bridge
cell in the Ethernet region (``runs/floorplan-trials.rst``).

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
