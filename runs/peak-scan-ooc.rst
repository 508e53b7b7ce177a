Peak scan out of context
========================

``peak_scan`` replaces ``peak_array`` with the same ports. The scan still reads the sixteen
banks of all eight planes in lockstep, one tile address per cycle for 256 cycles, and
``scan_own`` falls in the same cycle as before. Each plane writes its counts, with one hot
flag per cell (count at least ``PEAK_THRESHOLD``), into a snapshot of four DP16KD, one per
cell column ``x mod 4``, both ports writing two rows each. A 16 x 16 bit LUT RAM records
which tiles hold a hot cell in any plane. After the scan a walker visits only the hot
tiles, reads their hot flags in one cycle, and for every hot cell and hot plane runs three
slots of one shared engine. Each slot reads the 3 x 3 window of one plane (the candidate's
own plane, then ``p - 1``, then ``p + 1``) through one 8:1 plane multiplexer, so the
suppression test, the sums ``S``, ``Sx``, ``Sy`` and the raw counts ``c_lo`` and ``c_hi``
come from the same read. Passing cells enter a 16-entry queue, are refined by three
restoring dividers (five quotient steps for x and y, nine for r) and are inserted one list
entry per cycle into a sorted list of eight per plane. The lists are then sent.

Synthesis is ``read_slang --top peak_scan --blackboxed-module DP16KD sim/models/DP16KD.sv
rtl/scan_*.sv rtl/peak_scan.sv``, ``synth_ecp5 -nowidelut -top peak_scan`` and ``stat``.
Place and route is ``nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context
--freq 100 --placer static --seed N`` with seeds 1 to 3 side by side.

Results
-------

Logic cells are counted as LUT4 + 2 CCU2C + 2 TRELLIS_DPR16X4.

.. list-table::
   :header-rows: 1

   * - Build
     - LUT4
     - CCU2C
     - DPR16X4
     - Logic cells
     - FF
     - DP16KD
     - MULT18X18D
     - Fmax seeds 1 / 2 / 3 (MHz)
   * - ``peak_array`` (``runs/peak-ooc.rst``)
     - 25,004
     - 4,876
     - 1,408
     - 37,572
     - 22,510
     - 0
     - 2
     - 63.48 / 64.55 / not run
   * - a, first version
     - 2,798
     - 757
     - 75
     - 4,462
     - 2,120
     - 32
     - 3
     - 47.99 / 45.39 / 44.20
   * - b, refinement split over three register stages
     - 2,729
     - 757
     - 75
     - 4,393
     - 2,169
     - 32
     - 3
     - 67.17 / 66.13 / 67.65
   * - c, radius registers unpacked before indexing
     - 2,697
     - 757
     - 75
     - 4,361
     - 2,169
     - 32
     - 2
     - 91.33 / 86.41 / 87.11

The area limits (8,000 logic cells, 8,000 FF, 48 MULT18X18D, 32 DP16KD) hold. The
100 MHz target is not met: the best seed of build c reaches 91.33 MHz.

Processing time
---------------

Times are cycles from the fall of ``scan_own`` to the acceptance of the last candidate
beat, with the output always ready, from ``sim/tb/peak_scan_tb.sv``.

.. list-table::
   :header-rows: 1

   * - Event
     - Candidates
     - Cycles
   * - eight model events at threshold 6 (20 to 45 hits)
     - 0 to 25
     - 35 to 480, mean 203
   * - 64 voted hits, threshold 5
     - 54
     - 1,802
   * - 128 voted hits, threshold 4
     - 64
     - 14,452
   * - dense counts 0 to 3, threshold 2
     - 64
     - 54,901
   * - every cell hot (threshold 0)
     - 1 and 64
     - 103,719 and 103,790

The walk costs about five cycles per hot tile, one per hot cell and three per hot cell and
plane, so a scan in which every cell of every plane is hot takes 103,700 cycles. The
refinement takes 16 cycles per candidate and the queue lets the walk run ahead of it. A
plane holds at most 1,024 candidates (one per 2 x 2 block), so no event takes more than
103,700 + 16 x 8,192, under 240,000 cycles (3.2 ms at 75 MHz).

Cause and fix
-------------

Build a failed at 44 to 48 MHz on the refinement, where the plane number selected the
radii, the products ``c_hi (R[p+1] - R[p])`` and ``c_lo (R[p] - R[p-1])`` were formed and
subtracted in one cycle. Build b registers the radius steps, the products and the
difference in three stages. It still closed near 67 MHz, because ``radius[5*plane +: 5]``
was synthesized into a MULT18X18D computing ``5 * plane`` in front of a shifter::

  refine.plane_TRELLIS_FF_Q_1.Q -> ..._MULT18X18D_B9.B14 -> ..._MULT18X18D_B9.P0 -> refine.step_low

Build c unpacks the radii into an array first. Its critical path (10.7 to 10.8 ns of logic
and routing) is now the list insertion, from the plane and index registers through the
asynchronous list read, the 20-bit key compare and the LUT RAM write enable::

  Source lists.plane_TRELLIS_FF_Q_2.Q
  Sink lists.list.0.20$DPRAM_COMB3.WRE

The next step is to read list entry ``k + 1`` into a register while entry ``k`` is
compared and written, with separate read and write addresses on the LUT RAM, and to
register ``size[plane]`` when an insertion starts. This was not done.

Verification
------------

``sim/tb/vectors/peak_scan_vectors.py`` writes 19 events from ``model.tile.scan()``. The
testbench drives the scan side of the planes (counts two cycles after every read, reads
checked in order), compares the candidates of every event as a set with the model, checks
the last and empty beats and the hold of a waiting beat, runs nine events again with 30 %
output stalls, holds the next scan while the candidates of the last event wait at 95 %
stalls, and resets the unit in the scan, in the walk and in the candidate stream with
``vote_done`` still high, after which the same event must come out whole. All 19 events
and every directed test passed with Verilator 5.046. A copy of ``scan_evaluate`` with the
own-plane tie-break changed (centre compared, left neighbour skipped) failed every event
with candidates, and a missing vector folder fails the run.

Not run
-------

Hold time, the heap placer, a four-state run in Icarus, coverage, and any run inside the
full tile were not run. The unit has not been swapped into ``trigger_core``.

Second version
==============

Three changes were made in order, each passing the testbench before the next: the list
insertion was pipelined, the snapshot was split into two halves so that the next scan can
run while an event is walked, and the walk was rebuilt so that one hot cell and plane
costs one cycle. The synthesis and place-and-route commands are those above, with the
new files ``rtl/scan_band.sv``, ``rtl/scan_neighbor.sv`` and ``rtl/scan_flags.sv`` in the
file list.

List insertion
--------------

An insertion now registers the list size of its plane when it starts and reads entry
``k + 1`` into a register while entry ``k`` is compared, so the compare and the write
enable of the LUT RAM start from registers. This removed the insertion from the critical
path of build c, but the Fmax barely moved (build d below), because the next path was the
hot-tile mask written during the scan::

  Source threshold_TRELLIS_FF_Q_2.Q
  Sink hot_rows[0]_TRELLIS_FF_Q_224.M          12.18 ns

Snapshot halves
---------------

The top address bit of every snapshot memory selects one of two halves. A scan starts
when all planes report ``vote_done`` and fewer than two halves hold an event whose walk
has not yet issued its last read. The half is released then, before the last candidates
are refined and sent. The radius registers and the hot-tile masks are kept per half. The
lists still hold one event, so the walk of an event starts only when the candidates of
the one before have left.

The scan writes 144 bits per plane in every one of its 256 cycles, which takes both ports
of all four memories, so the walk cannot read the snapshot while a scan writes. The walk
therefore holds before each read for as long as the scan writes, and goes on afterwards.
Reads already made survive the writes, because a port in NORMAL write mode keeps its
output register. The banks are owned for the 256 read cycles plus the two-cycle return,
as before.

Walk
----

A hot cell is read once, and each of its hot planes ``p`` takes one cycle in which the
windows of planes ``p - 1``, ``p`` and ``p + 1`` are evaluated together. ``scan_band``
gates every plane onto one of three buses by ``p mod 3`` and turns the buses into place,
which costs about half of three plane multiplexers. ``scan_window`` takes the 3 x 3
window of plane ``p`` for the suppression test and the sums. ``scan_neighbor`` takes the
maximum of the window and the center count of ``p - 1`` and ``p + 1`` by masking the row
and the column group outside the window, so that no count is moved. The next cell is read
in the cycle of the last plane of the cell before.

The hot flags of every tile are also written, during the scan, into four further DP16KD
(``scan_flags``, two planes per memory), so the flags of the next hot tile are read while
the tile before is walked, and its first two hot cells are found before it is needed. The
snapshot no longer keeps a hot flag beside each count. A candidate whose list is already
full of stronger entries is dropped before refinement, and two refinement units share the
queue.

Results
-------

Builds d to i continue the table above (Fmax after routing).

.. list-table::
   :header-rows: 1

   * - Build
     - LUT4
     - CCU2C
     - DPR16X4
     - Logic cells
     - FF
     - DP16KD
     - MULT18X18D
     - Fmax seeds 1 / 2 / 3 (MHz)
   * - d, pipelined insertion
     - 2,726
     - 745
     - 75
     - 4,366
     - 2,274
     - 32
     - 2
     - 90.60 / 93.10 / 88.96
   * - e, two snapshot halves
     - 3,253
     - 751
     - 71
     - 4,897
     - 2,838
     - 32
     - 2
     - 86.01 / 95.08 / 85.43
   * - f, one cycle per hot cell and plane
     - 5,166
     - 1,034
     - 71
     - 7,376
     - 4,366
     - 32
     - 4
     - 114.25 / 104.53 / 108.27
   * - g, tile flags read ahead
     - 5,472
     - 1,050
     - 71
     - 7,714
     - 4,596
     - 36
     - 4
     - 90.99 / 95.82 / 93.69
   * - h, g with the next-tile search split and the last-plane flag registered
     - 5,499
     - 1,058
     - 71
     - 7,757
     - 4,606
     - 36
     - 4
     - 99.59 / 102.08 / 100.26
   * - i, h with the scan write flag registered
     - 5,465
     - 1,061
     - 71
     - 7,729
     - 4,607
     - 36
     - 4
     - 104.35 / 108.53 / 102.27

Build i meets 100 MHz on all three seeds and stays inside 8,000 logic cells, 8,000 FF,
40 DP16KD and 48 MULT18X18D. Its slowest seed runs from the registered scan write flag to
the snapshot read address (9.78 ns, 7.65 ns of it routing), and the other two from the
search for the first hot cell of the next tile (9.58 and 9.21 ns)::

  Source writing_TRELLIS_FF_Q.Q
  Sink ram_address_b_TRELLIS_FF_Q_15.DI        9.78 ns

Build f is the design before the tile flags were read ahead. It met 100 MHz with more
slack but takes a fifth longer on a 64-hit event.

On the way to build f the walk first missed at 82 to 85 MHz, on the search for the next
hot cell, the hot-tile mask and the full-list check. The next cell is now found in two
registered copies (the first hot cell, and the first after the cell being issued), the
tile mask is reduced in two stages, and the full-list check has its own register stage.
Build g missed at 91 to 96 MHz on the search for the second hot cell of the next tile,
which ran after the search for the first in one cycle, and on the last-plane test in
front of the read address::

  Source next_any_TRELLIS_FF_Q_2.Q
  Sink next_after_TRELLIS_FF_Q_9.DI            10.99 ns
  Source plane_mask_TRELLIS_FF_Q.Q
  Sink ram_address_b_TRELLIS_FF_Q_14.DI        10.67 ns

Build h searches the two cells in two cycles and registers the last-plane flag. Its
slowest seed then ran from the scan step counter, through the test of whether the scan
writes, to the read address (10.04 ns), so build i registers that flag too.

Processing time
---------------

Cycles from the fall of ``scan_own`` to the acceptance of the last candidate beat, output
always ready, from ``sim/tb/peak_scan_tb.sv``. Build d was run with the same vectors. Its
times equal those of build c within one cycle, because the insertion was never the
bottleneck.

.. list-table::
   :header-rows: 1

   * - Event
     - Hot cells and planes
     - Build d
     - Build f
     - Build i
   * - eight model events at threshold 6, mean (worst)
     - 0 to 63
     - 203 (480)
     - 141 (315)
     - 131 (289)
   * - 64 voted hits, threshold 5
     - 343
     - 1,842
     - 867
     - 731
   * - 128 voted hits, threshold 4
     - 3,667
     - 14,458
     - 5,144
     - 4,071
   * - 128 hits packed into 21 columns, threshold 6
     - 7,618
     - 24,817
     - 8,300
     - 7,721
   * - every cell hot (threshold 0), 1 and 64 candidates
     - 32,768
     - 103,719 and 103,794
     - 34,346 and 34,416
     - 32,787 and 32,857

The walk of build i costs one cycle per hot cell and plane. The flags of a tile take about
seven cycles to read and search, which is hidden behind the walk of the tile before
unless that tile has fewer hot cells and planes. The candidates still queued when the walk
ends are then refined and sent, one cycle per beat. At threshold 0 every cell and plane is hot, so no walk takes
longer than about 32,800 cycles (437 us). Refinement takes 7.5 cycles per candidate with
two units and runs during the walk. It can fall behind only when more than one local
maximum in 7.5 hot cells and planes enters its list. There is at most one local maximum
in every 2 x 2 x 2 block of cells and planes, 4,096 in all, so in the worst case it adds
no more than 4,096 x 7.5 = 30,700 cycles. At threshold 6 an event of 128 hits casts at
most 128 x 572 votes over the eight default patterns, so it has at most 12,200 hot cells
and planes and its walk takes at most about 14,000 cycles. The packed event above, the worst arrangement found among blocks of 3 to
39 columns, has 7,618.

Four back-to-back events of 64 hits keep the banks for 64 x 12 + 12 + 256 = 1,036 cycles
each, longer than the 731 cycles of a walk, so no scan waits for a free half. The fourth
event's candidates have left about 4 x 1,036 + 731 = 4,875 cycles after the vote of the
first event started, which leaves about 2,600 of the 7,500 cycles for the arbiter and the
output. A 128-hit event keeps the banks for 128 x 12 + 12 + 256 = 1,804 cycles, and its
candidates have left 1,804 + 4,071 = 5,875 cycles (78 us) after its vote started. These
are arithmetic from the figures above, not runs of the tile.

Verification
------------

The vectors gained one event (128 packed hits at threshold 6), so the testbench now runs
20. The hold test was replaced by an overlap test: event 18 (every cell hot) is scanned,
event 15 is requested at once and must start its scan within two cycles and end it
before the first candidate of event 18, and event 16 is then requested and must wait
while both halves are busy. A scan that starts on the half being walked fails the test,
and the three events must come out whole and in order at 95 % output stalls. All 20
events and every directed test passed with Verilator 5.046, also through
``make -f sim/units.mk peak_scan_tb``, and
``verilator --lint-only -Wall`` is clean. Three planted faults were caught on build i: a
scan that waits for the previous event to drain failed the overlap test (97 errors), a
scan that ignores the busy halves started on the half being walked and corrupted event 18
(33 errors), and a high-plane test of ``>`` instead of ``>=`` failed 458 comparisons.

Not run
-------

Hold time, the heap placer, a four-state run in Icarus, coverage and any run inside the
full tile were not run. The four back-to-back events were not simulated. The
specification's budget table still says that the scan of the next event waits until the
arbiter has taken the candidates of the one before, which no longer holds.

Third version
=============

The walk of build i took one cycle per hot cell and plane, so clustered rings set its
time: four overlapping rings of 64 hits have 1,039 hot cell-planes and took 1,326 cycles,
1,582 when the next scan wrote during the walk. Refinement (two units of 16 cycles) and
list insertion (up to 10 cycles) were the next limits behind it.

The third version cuts the cells the walk visits and removes both limits:

* While the scan word is in hand, every hot cell is compared with its neighbours inside
  the same 4 x 4 tile: left, right, above, below and the same cell of planes ``p - 1``
  and ``p + 1`` (``scan_suppress``, 304 compares of 8 bits). A cell that one of them beats
  under the candidate rule cannot pass the full test and is not flagged. The overlapping
  64-hit event keeps 495 flagged cell-planes of 1,039, the packed 128-hit block 274 of
  7,618.
* The tile fetch keeps up to four tiles between the flag read and the walk, so a tile
  with one flagged cell costs about two cycles instead of seven.
* Refinement is one pipelined unit of 13 stages (``scan_refine`` with pipelined
  ``scan_round``), and the lists insert systolically: stage ``k`` holds the ``k``-th
  strongest entry of every plane, and an entry moves one stage per cycle (``scan_lists``).
  Both take one candidate per cycle, so the candidate queue and the walk's throttle are
  gone.

The snapshot and its freeze stay. A second snapshot to write the next scan into would
take 32 more DP16KD, and the tile uses 183 of 208. A 36-bit layout that writes through
one port would leave the other port free for the walk, but its words are aligned to
tile rows, so half of the windows would need a second read; that costs more walk time
than the freeze, which now meets only walks longer than the next event's vote.

Processing time
---------------

Cycles from the fall of ``scan_own`` to the acceptance of the last candidate beat, output
always ready, from ``sim/tb/peak_scan_tb.sv`` on commit 2a18cd6 (build i compiled with
the same testbench and vectors). The four-ring events are those of
``tests/cases/peak_scan/events.txt``, all at threshold 6.

.. list-table::
   :header-rows: 1

   * - Event
     - Flagged cell-planes
     - Build i
     - Third version
   * - eight model events at threshold 6, mean (worst)
     - 0 to 49
     - 131 (289)
     - 72 (139)
   * - four rings of 32 hits (4 events)
     - 3 to 19
     - 91 to 155
     - 58 to 85
   * - four rings of 64 hits (4 events)
     - 49 to 116
     - 300 to 458
     - 145 to 220
   * - four rings of 64 hits, centres 4 to 5 cells apart (8 events)
     - 201 to 341
     - 659 to 1,021
     - 315 to 447
   * - four overlapping rings of 64 hits
     - 495
     - 1,326
     - 591
   * - the same, next scan 400 cycles after its own
     - 495
     - 1,582
     - 848
   * - four rings of 128 hits (4 events)
     - 401 to 501
     - 1,192 to 1,245
     - 544 to 623
   * - four rings of 128 hits, centres 4 to 5 cells apart (4 events)
     - 1,289 to 1,444
     - 3,630 to 4,493
     - 1,391 to 1,554
   * - four overlapping rings of 128 hits
     - 1,517
     - 4,942
     - 1,623
   * - 128 hits packed into 21 columns
     - 274
     - 7,721
     - 355
   * - 64 voted hits, threshold 5
     - 219
     - 731
     - 342
   * - 128 voted hits, threshold 4
     - 1,962
     - 4,071
     - 2,086
   * - every cell hot (threshold 0), 1 and 64 candidates
     - 256 and 5,810
     - 32,787 and 32,857
     - 534 and 5,927

The time is ``16 + sum over tiles of max(f, 2) + 31 + N + 1`` cycles, with ``f`` the
flagged cell-planes of a tile and ``N`` the candidates sent, plus the 257 cycles of a scan
that writes before the last read. ``sim/tb/peak_scan_timing.py`` compares this with the
RTL on 42 default-threshold events and four walks with a scan during them (46 walks) and
fails past 20 %; the worst difference is 7.9 % (a 64-hit event of 49 flagged
cell-planes, 152 cycles against 140). It failed as it should with a tile pace of 5 in the
model (85 %) and on build i (the overlapping 64-hit event with a scan during its walk,
1,582 cycles against a limit of 1,028).

Verification
------------

The vectors grew to 56 events: the 20 of build i, the 30 four-ring events of
``tests/cases/peak_scan/events.txt`` (written by ``peak_scan_vectors.py --write-events``
from the model's generator), ties on bank, tile and plane borders with peaks at the grid
corners and in planes 0 and 7, twelve equal peaks with one stronger in one plane, and
two model events at thresholds 3 and 4. The candidates of every event equal
``model.tile.scan()`` as a set, with and without output stalls, through the overlap test
and the three resets. The overlapping 64-hit event is also walked with the next scan
requested 400 cycles after its own, and must end within the model's time plus a fifth.
A reversed tie rule across planes in ``scan_suppress`` failed 20 comparisons, and a limit
of 800 cycles on the walk of 846 cycles at commit 5db8658 failed the timed check.

All RTL of the unit compiles with ``iverilog -g2012`` (Icarus 13): the packed arrays with
more than one dimension are flat vectors with indexed part-selects, and the generate
loops connect whole nets. The testbench matches candidate sets without sorting, and under
``vvp`` it passes the 42 events and four timed walks of the timing set (commit 79a7111,
379 us simulated) with four-state values.

Not run
-------

A run of the tile with the third version (the four back-to-back events of ``overlap_64``
as a top-level case), hold time, the heap placer and coverage.

Walk and list loops at 100 MHz
==============================

Commit 59a5538 (build o with the wait for the last token) missed 100 MHz out of context
on both seeds, and in the fourth full-size run its walk missed even 75 MHz by 0.42 ns,
from ``cell_any`` through the subtraction for the lowest flagged cell, the 16-to-1 plane
multiplexer and the three-way choice into ``after_issue``. Every build below was run
with seeds 1 and 2 side by side:

.. code-block:: sh

   yosys -p 'read_slang --top peak_scan --blackboxed-module DP16KD sim/models/DP16KD.sv \
       rtl/scan_*.sv rtl/peak_scan.sv; synth_ecp5 -nowidelut -top peak_scan -json x.json; stat'
   nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json x.json --out-of-context \
       --freq 100 --seed N --placer static --router router2

Logic cells are LUT4 + 2 CCU2C + 2 TRELLIS_DPR16X4. Every build uses 36 DP16KD and 2
MULT18X18D.

.. list-table::
   :header-rows: 1

   * - Build (commit)
     - Change
     - LUT4
     - CCU2C
     - DPR16X4
     - Logic cells
     - FF
     - Fmax seeds 1 / 2 (MHz)
   * - before (59a5538)
     - build o and the wait for the last token
     - 6,483
     - 2,654
     - 122
     - 12,035
     - 5,719
     - 85.44 / 89.30
   * - p (a917019)
     - next cell and the cells after it in registers, window masks from the cell a cycle ahead
     - 5,929
     - 2,606
     - 122
     - 11,385
     - 5,592
     - 96.56 / 93.34
   * - q (344fa2d)
     - walk enable registered, list plane match registered
     - 5,938
     - 2,606
     - 122
     - 11,394
     - 5,599
     - 92.49 / 94.03
   * - r (not committed)
     - list compare a cycle ahead
     - 6,355
     - 2,825
     - 122
     - 12,249
     - 5,587
     - 89.51 / 86.78
   * - s (not committed)
     - list read addresses registered
     - 6,344
     - 2,826
     - 122
     - 12,240
     - 5,611
     - 91.48 / 85.48
   * - t (79259a0)
     - read address without the send request, one threshold copy per plane
     - 6,309
     - 2,826
     - 122
     - 12,205
     - 5,614
     - 102.28 / 94.86
   * - u (5b7af1b)
     - counts of port B gated by an inverted copy of the plane choice
     - 6,360
     - 2,825
     - 122
     - 12,254
     - 5,622
     - 105.26 / 93.94
   * - v (not committed)
     - walk state also kept as the flags waiting and closing
     - 6,346
     - 2,826
     - 122
     - 12,242
     - 5,623
     - 93.55 / 98.35
   * - w (8577da9)
     - first flagged cell chosen inside each row of four, then among the rows
     - 6,255
     - 2,826
     - 122
     - 12,151
     - 5,623
     - 110.05 / 103.20

Build w meets 100 MHz on both seeds with 12,151 logic cells, 116 (1.0 %) more than the
build before, and keeps 36 DP16KD and 2 MULT18X18D. Seed 2 has 0.31 ns to spare, so a
third seed may still miss.

Cause and fix
-------------

The walk now registers the next cell (``following``) and a mask of the flagged cells
after it (``cell_rest``). An issue finds the first cell of the mask and moves it up, and a
take loads both from the head tile, whose mask is formed as the tile enters the head.
This replaces three searches over the tile, each with a subtraction for the lowest bit,
and the choice among them, and the search left the critical path with build p. Seed 1 of
the build before failed elsewhere, on the grid-edge masks of ``scan_window`` and
``scan_neighbor``, which synthesis shared and drove across the device into the
synchronous resets of the masked counts (4.57 ns on one net). Both modules now take the
cell a cycle ahead of its band and register their masks and selects.

Build p failed on the walk enable, from ``phase`` through the scan write test and the
take into the mask register (3.32 ns on one net), and on the key compare of a list stage
through the write test and the bypass select into the place register. Build q registers
``advance`` from the next phase and the next scan writes, and registers the plane match
of every list stage behind stage 0. Both seeds then failed only in the lists::

  seed 1: Source lists.moving_TRELLIS_FF_Q_237.Q  Sink lists.stored_TRELLIS_FF_Q_259.DI
          2.56 ns logic, 8.22 ns routing

Build r makes the compare a cycle ahead. The entry that arrives next at stage ``k`` is the
entry or the place of stage ``k - 1``, and the place it meets is the read or the entry that
leaves stage ``k``. The four compares are made, and the one chosen by ``stronger[k - 1]``
and the bypass is registered as ``stronger[k]``, so the loop through the bypass starts at
a register. The read then fed a compare, and both seeds failed from the plane of the send
through the read address and the LUT RAM. Build s registers the read addresses behind
stage 0, which put the send request in front of them (seed 1, 10.93 ns from
``token_valid``). Its seed 2 failed on the threshold, one register that drove 128
compares of the scan (7.77 ns of routing on one net). Build t takes the plane of the send
as read address from the COUNT state on, because no read is used in the cycle of the
request, and gives every plane its own copy of the threshold. Synthesis merges identical
registers, so each copy holds the plane number XORed in. Build t met 100 MHz on seed 1,
and its seed 2 failed on the plane gating of ``scan_band``, where one register per plane
gates the 128 counts that the memories of the plane deliver::

  seed 2: Source delay_chosen_TRELLIS_FF_Q_3.Q  Sink band.high_TRELLIS_FF_Q_23.DI
          1.30 ns logic, 9.26 ns routing (6.06 ns on delay_chosen[3])

Build u gates the counts of port B with an inverted copy of the choice. Its seed 2 missed
on the walk control, from ``plane_last`` through five LUT levels of the issue and take
tests to the clock enable of ``cell_rest`` (1.51 ns logic, 9.15 ns routing). Build v keeps
the walk state also as two flags, ``waiting`` (W_WAIT) and ``closing`` (W_PLANE at the
last flagged plane), so that the issue and the take are one LUT level from registers. Both
its seeds then failed on the search for the first flagged cell, which synthesis had
mapped into seven LUT levels, in the tile fetch (seed 1, ``capture_any`` to
``found_first``) and in the walk (seed 2, ``cell_rest`` to ``following``). Build w chooses
the first cell inside each row of four cells and then among the four rows. Its slowest
paths are a list compare of the read and the take into the next cell::

  seed 1: Source lists.plane_TRELLIS_FF_Q.Q  Sink lists.stronger_TRELLIS_FF_Q.DI
          1.93 ns logic, 7.16 ns routing
  seed 2: Source head_valid_TRELLIS_FF_Q.Q  Sink following_TRELLIS_FF_Q_18.DI
          1.51 ns logic, 8.18 ns routing

Processing time
---------------

No candidate and no event changes its time. ``peak_scan_tb`` prints the same candidates
and cycles on builds p to w as on 59a5538 for all 59 events, for the event walked with a
scan 400 cycles after its own (848 cycles), and for the overlap and pair tests.
``sim/tb/peak_scan_timing.py`` gives the same times for its 46 walks on build w as on
59a5538 (worst 7.9 % from the model).

Verification
------------

``make -f sim/units.mk peak_scan_tb`` passes on every build of the table (Verilator
5.046), and ``make lint`` is clean. The testbench does not reach the bypass of the list
stages behind stage 0, because a copy of build t whose stages ignore it there still
passes. The new ``scan_lists`` was therefore run in lockstep with the one of 59a5538 in a
bench kept outside the repository, with random entries over one to three planes, 4,000
walks, output stalls and resets. No output differed in 255,393 cycles, and the copy that
ignores the bypass gave 5,572 mismatches. All RTL of the unit compiles with ``iverilog
-g2012``.

The tile testbench (``sim/tb/tile_tb.sv``, every output word compared with the model)
passes the cases ``basic``, ``back_to_back``, ``overlap_edge``, ``ghost_o1`` and
``rate_lost_rings`` and the directed test ``stall_overlap`` on build w (8577da9), each
with the same longest latency as on build t (for example 90,383 ns for
``back_to_back``). The other cases of ``sim/sim.mk`` were not run.

Not run
-------

Hold time, a third seed, the heap placer, the four-state run of ``peak_scan_tb`` under
Icarus, and a full-size run with build w were not run. The lockstep bench of the lists is
not in the repository, and ``peak_scan_tb`` still has no event in which passing cells of
one plane follow each other behind stage 0.

Tile fetch and band at full size
================================

In release 1.1 (seed 1) the peak finder held the five slowest paths of ``clk_core``, with
routes of 2.4 to 10 ns on single nets where its logic spreads between the planes'
memories::

  trigger.peaks.spare_after  -2.75 ns   found_any -> masked second search, 6 LUT levels
  trigger.peaks.found_first  -1.84 ns   capture_any -> first search (7.87 ns on one net)
  trigger.peaks.band         -0.82 ns   delay_skipped -> plane gating -> bus -> turn (10.1 ns)

Three builds followed, each run with seeds 1 and 2 side by side by the commands of the
section before, with 36 DP16KD and 2 MULT18X18D:

.. list-table::
   :header-rows: 1

   * - Build (commit)
     - Change
     - LUT4
     - CCU2C
     - DPR16X4
     - Logic cells
     - FF
     - Fmax seeds 1 / 2 (MHz)
   * - x (8e099ae and part of a9af32f)
     - suppression compares in LUTs, first two flagged cells found as masks a stage
       before their planes and places are picked
     - 10,077
     - 792
     - 122
     - 11,905
     - 5,577
     - 102.12 / 104.12
   * - y (not committed)
     - plane buses of ``scan_band`` registered before they are turned
     - 10,061
     - 793
     - 122
     - 11,891
     - 5,983
     - 97.70 / 104.12
   * - z (a9af32f)
     - walk plane masks cleared and tested without a subtraction
     - 10,078
     - 782
     - 122
     - 11,886
     - 5,983
     - 93.40 / 97.39

Cause and fix
-------------

The search for the second flagged cell of a tile masked the result of the first search
and searched again in the next stage, so its input was a LUT behind a register and
reached 16 places. Both cells are now found as one-hot masks from ``capture_any`` in one
stage, with the cells left after them, and the next stage only multiplexes their planes
and encodes their places. The 432 comparisons of ``scan_suppress`` were subtractions
mapped to carry chains. They are now written as priority chains and map to LUTs, which
takes 859 fewer logic cells after packing (5,195 against 6,054 for the unit alone,
``nextpnr-ecp5 --pack-only``), most of them carry feed-ins. The band's gated buses are
registered before the turn into place, a cycle that the window and neighbour units and
the token count absorb. Seed 1 of build y then missed on the walk's ``closing`` flag, where
``x & (x - 1)`` of the plane mask had become a carry chain behind the take::

  seed 1 (y): Source advance_TRELLIS_FF_Q.Q  Sink closing_TRELLIS_FF_Q.DI
              2.49 ns logic, 7.74 ns routing

Build z clears and tests the masks bit by bit. Its slowest paths are routing, the list
read address of stage 0 and the walk's next cell::

  seed 1 (z): Source lists.plane_TRELLIS_FF_Q.Q  2.12 ns logic, 8.58 ns routing
  seed 2 (z): Source cell_rest_TRELLIS_FF_Q_13.Q  1.71 ns logic, 8.56 ns routing

Build z misses the 100 MHz out-of-context target on both seeds (93.40 and 97.39 MHz),
below build w (110.05 and 103.20 MHz). More than four fifths of either path is routing
and the two seeds of build y differ by 6.4 MHz, so the loss is not traced to one change.
The full-size run decides, because the unit's 75 MHz clock is there.

Verification
------------

``make -f sim/units.mk peak_scan_tb`` passes on builds x, y and z (Verilator 5.046) and
``make lint`` is clean. The tile testbench (``make -f sim/sim.mk all``, every case and
directed test) passed on builds y and z with the pattern port change of eac75cc: 32
passed, 0 failed each time, with ``reset_right`` on the known list.
