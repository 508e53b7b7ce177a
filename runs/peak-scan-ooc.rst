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
