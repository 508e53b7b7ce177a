Floorplan
=========

The released flow leaves the placement of every cell to nextpnr's placer. The I/O of each
interface is fixed by the pin plan, and the units that talk to pins are drawn towards their
banks by their pad paths. Two forms of floorplan are kept as scripts that ``make pnr`` runs
before placement (``--pre-place``) and that are off by default: the block RAM sites of
``flow/ram_sites.py`` (``make pnr RAM_SITES=1``) and the rectangular regions of
``flow/floorplan.py`` (``make pnr FLOORPLAN=1``). Both made closure worse in their trials,
as the sections below record.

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

With ``RAM_SITES=1``, ``flow/ram_sites.py`` fixes the block RAMs of the radius planes, of
the peak finder and of the units at the pins to the sites below and leaves every logic cell
to the placer.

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
(Trials of the sites). The map sits beside the left links, and the arbiter on the free sites nearest to
the output lanes.

Cell names
----------

The script takes the DP16KD cells of the netlist and matches their names with the
patterns below (Python ``re.search``). The snapshot pattern relies only on the plane index
and the word ``snapshot``, so the snapshot may move from the finder into a slice of its
plane (``trigger.peaks.plane[3].slice.snapshot.group[1].memory``). The memories of one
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

Trials of the sites
-------------------

Five attempts were placed and routed with fixed block RAM sites, two on the netlist before
the peak finder was partitioned and three on the partitioned finder. None converged.

.. list-table:: Attempts with fixed sites (placer estimates in MHz, overused wires of router2)
   :header-rows: 1

   * - Attempt
     - Netlist
     - Seeds
     - clk_core estimate
     - Fewest overused wires
     - Routed
     - Record
   * - planes, snapshots and flags memory only
     - commit 28427a7, finder before the partition
     - 1 to 4
     - 55.20 to 61.18
     - 1,393 to 2,193
     - none
     - ``runs/bram-floorplan-trial.rst``
   * - the map above
     - commit 28427a7
     - 1 to 4
     - 62.55 to 70.35
     - 543 to 967
     - none
     - ``runs/bram-floorplan-trial.rst``
   * - the map above
     - commit 16c52ed, partitioned finder
     - 1 to 4
     - 59.94 to 67.02
     - 971 to 1,372
     - none
     - ``runs/full-run-12.rst``
   * - the map above
     - commit da8ad79, snapshot with its own copy of the counts
     - 1, 2
     - 64.80, 68.98
     - 678, 839
     - none
     - ``runs/partition-trials.rst``
   * - snapshots in the middle of each plane's half row
     - commit da8ad79
     - 1, 2
     - 61.70, 61.17
     - 9, 555
     - none
     - ``runs/partition-trials.rst``

Without fixed sites the same netlists routed: seeds 1, 3 and 4 of commit 28427a7 in the
eleventh full run and seed 1 of commit da8ad79 with clk_core at 77.92 MHz, and then all four
seeds of commit ee60011 and seeds 1, 3 and 4 of commit a51d432 in the thirteenth and
fourteenth full runs (``runs/full-run-13.rst``, ``runs/full-run-14.rst``).

On the finder before the partition the overuse stayed on its 1,024-bit copy of the scan
counts, its suppress step and its band selection, which the sites drew into one strip at
``x`` = 49 to 76, because every count bus and every snapshot read runs into the finder's
centre. On the partitioned finder the map gathered all eight slices, both window chains,
the finder's centre at the flags memory and most of the arbiter into the column at the gap,
and the overused tiles filled that column from row 10 to row 85. The planes fixed on row
22, with the finder's candidate lists pushed to the top edge, also took the area of the
Ethernet bridge and the SDRAM controller, whose estimates fell to 75 to 104 MHz and 76 to 83
MHz. Moving the snapshots to the middle of each half row spread the slices over two
columns, but put a chain step across every row and pulled the centre between them, and
clk_core fell to about 61 MHz in the placer's estimate.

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
feed-in CCU2C in front of every chain whose ``CIN`` port is on a net, a constant net
included, which costs two logic cells per chain. Comparisons with a constant are mapped to
LUTs (``flow/compare_map.ys``) for that reason.

Synthesis ties the carry input of most chains to a constant: 1,271 of the 6,195 CCU2C
of the netlist of commit 50d4bb6 head such a chain, and their feed-ins took 2,542 logic
cells. ``flow/carry_inputs.py`` therefore starts each of these chains with a carry
generator of its own and leaves its ``CIN`` unconnected, so that the packer adds no
feed-in. The generator is one half of a CCU2C whose LUT4 is 0 wherever it is read, so the
half never passes the carry of the slice before it, and whose two-input generate term
(``INIT[3:0]`` of A and B) gives the carry that the chain needs; nextpnr's own feed-in
rests on the same property of the half. Where the chain's top half is unused (neither its
sum nor the carry out has a reader) and no carry between its cells has another reader,
the halves move up by one and the bottom half becomes a generator of the constant. In the
other chains the bottom half's C and D are constants, so the carry that it passes on
depends on A and B alone; the bottom half becomes a generator of that carry, and its sum,
where it has a reader, moves to a LUT4 of its own. On that netlist 651 chains were moved
and 620 had their bottom half replaced, with 285 sums moved to a LUT4, and nextpnr packed
68,219 logic cells against 70,476 (``runs/carry-inputs.rst``).

The Makefile runs the script after ``flow/control_sets.py`` and before
``flow/carry_outputs.py`` and writes its counts to ``carry_inputs.txt``. The netlist smoke
test runs on its output. The formal check of the folding (``make -f sim/signoff.mk
equivalence``, below) proves the netlist of synthesis equal to the folded netlist with the
generators, whose carry inputs are there tied to one net without a driver instead of being
left unconnected, so the proof holds for any carry that the slice before a chain passes
on. The nets between the cells of a moved chain carry other bits than before, so the
script hides their names, and the proof matches them with nothing. ``make -f sim/signoff.mk
carry-plant`` lets the first generator pass the carry of the slice before it where its
LUT4 reads bit 15 and must leave that carry unproven; the cell check runs the small cell
mix through the script as well (three chains, of each kind), and ``tests/test_carry_inputs.py``
proves the cell mix, fails the planted generator and refuses malformed netlists.

Control sets
------------

The two flip-flops of an ECP5 slice share their clock, clock enable and set-reset. A
flip-flop whose control set has no other member needs a slice whose other flip-flop is
free, and the static placer's final legalization, which moves the cells still overlapping
after its analytic placement (about a tenth of the logic at this fill) to free places
nearby, put such flip-flops more than 20 tiles from their logic in 8 to 11 % of the cases,
against 2 to 4 % for the others. ``flow/control_sets.py`` therefore gives every flip-flop
of a single-member control set its enable and synchronous set-reset through a LUT4 in
front of it, with its own enable tied high and its set-reset low. The synthesis rule of the
Makefile runs it on the netlist of yosys before ``flow/carry_outputs.py`` and writes the
count to ``control_sets.txt``: 475 flip-flops and as many LUT4 on the netlist of the
twenty-first run. Folded, those flip-flops lay within 20 tiles of their logic in 96 % of
the cases (``runs/control-set-trials.rst``). Flip-flops with an asynchronous set-reset or
an inverted clock are left alone. The netlist smoke test runs on the folded netlist, the
cell check compares a small design folded in full with its RTL, and ``fold-plant`` shows
that check failing on a folding that swaps the enable.

The folding is also proved formally on the full netlist. ``make -f sim/signoff.mk
equivalence`` runs ``flow/fold_check.tcl`` in yosys on the netlist of synthesis
(``rich_tile.mapped.json``) and the folded one with the carry generators of
``flow/carry_inputs.py`` (Logic cells, above), and ``make full`` runs it as a step of its
own once synthesis has ended. Both netlists are flattened
through the ECP5 cell models of the installed yosys (``ecp5/cells_sim.v`` in its share
folder), so that every LUT4, CCU2C, PFUMX, L6MUX21 and TRELLIS_FF becomes logic and each
flip-flop is named after its cell. ``equiv_make`` then merges the flip-flops, block RAMs,
distributed RAMs, multipliers, clock and I/O cells and tri-state buffers that have the same
name, type and parameters in both netlists. Their state is thereby shared, and what
remains to prove are their inputs: the next state (data, enable and set-reset) and clock
of every flip-flop, folded or not, and every input of the other merged cells. Every net
that both netlists name is a cut point, whose readers see one free value, and
``equiv_simple`` proves each ``$equiv`` cell over the logic back to the nearest cut points.
Because the merged flip-flops make every obligation combinational, no induction is needed.
One SAT problem of the whole design (``equiv_induct``) had 11 million variables and found
no base case within four minutes. Without the cut points, or with cells that still read a
hidden alias of their net, the proofs ran back to the flip-flops and took 42 minutes or
more (``runs/fold-equivalence.rst``).

The check fails on an unproven ``$equiv`` cell, on a flip-flop or black box without a
partner of the same name, on a missing netlist, on an error of yosys and after its
30-minute time-out. It writes ``summary.txt`` and lists the flip-flops that were not
proved in ``unproven.txt``. The netlists of release 2.0 (commit 20196ed) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Flip-flops before and after the folding
     - 47,426 and 47,426
   * - LUT4 before and after the folding
     - 44,886 and 45,357
   * - Flip-flops matched by name and proved
     - 47,426 and 47,426
   * - ``$equiv`` cells proved
     - 266,413 of 266,413
   * - Run time on one core
     - 366 s alone, 492 s beside ``make test`` on eight cores
   * - Peak memory
     - 5.8 GB

``equivalence-plant`` flips the row with data high and present state, enable and
set-reset low in the first folded LUT whose data input is a net, and passes only when the check then leaves exactly
that flip-flop unproven. ``tests/test_fold_equivalence.py`` runs the check on the small
cell mix folded in full, once with its enables and set-resets inverted, and on a flipped
LUT row, a folding that drops the inversion of the set-reset, a renamed flip-flop and a
missing netlist. The proof takes the two netlists' flip-flops to hold equal values and
shows that their next values are equal. Initial values are not compared, and the folding
does not change them.

Routing
-------

``make pnr`` runs router2 with ``--tmg-ripup``, so that the nets of arcs that miss their
clock are ripped up and routed again with their criticality. On one placement it raised
clk_eth from 121.80 to 135.41 MHz in the same run time. When a miss comes from the
placement instead, the router keeps ripping up the failing arcs until ``make pnr``'s
time-out, and the summary reports the seed as not routed, with its overused wires and
failing arcs at the stop (``runs/control-set-trials.rst``).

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
