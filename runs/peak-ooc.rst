Peak finder out of context
==========================

The peak finder (``peak_array`` with its eight ``peak_plane`` instances, the merge and the
shared refinement) was synthesized and placed alone, without pins, to see its size and speed
before it joins the tile. Synthesis is ``read_slang`` of ``peak_window``, ``peak_select``, ``peak_plane``,
``peak_refine``, ``peak_merge`` and ``peak_array`` from ``rtl/``, with
``sim/models/MULT18X18D.sv`` as a black box, then ``synth_ecp5 -nowidelut -top peak_array``.
Place and route is ``nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context
--freq 100 --placer static`` with the seed given below. The 100 MHz target is a third above
the 75 MHz core clock. Runs were made on the shared machine with at most three jobs at once,
so the wall times are only a guide.

Runs
----

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - LUT4
     - CCU2C
     - DPR16X4
     - FF
     - MULT18X18D
     - TRELLIS_COMB
     - Seed
     - Fmax (MHz)
     - Wall time
   * - a
     - first version
     - 23,904
     - 4,879
     - 1,408
     - 20,071
     - 2
     - 46,882
     - 1
     - routing failed
     - 18 min
   * - b
     - refinement pipelined, plane heads registered, unused multiplier inputs left open
     - 24,927
     - 4,855
     - 1,408
     - 22,314
     - 2
     - 47,759
     - 1
     - 69.24
     - 13 min 27 s
   * - c
     - divider step on the borrow of one subtraction, list sizes summed as trees
     - 24,918
     - 4,876
     - 1,408
     - 22,469
     - 2
     - 47,808
     - 1 / 2
     - 63.48 / 64.55
     - 12 min 24 s / 12 min 19 s
   * - d
     - planes served in turn, pop registered
     - 25,004
     - 4,876
     - 1,408
     - 22,510
     - 2
     - 47,894
     - 1 / 2
     - 69.97 / 73.08
     - 15 min 39 s / 22 min 21 s
   * - e
     - block tags derived from the feed index in every plane
     - 25,040
     - 4,876
     - 1,408
     - 22,510
     - 2
     - 47,930
     - 1
     - 73.33
     - 13 min 55 s
   * - f
     - list clear registered in every plane
     - 25,065
     - 4,876
     - 1,408
     - 22,511
     - 2
     - 47,955
     - 1
     - 64.63
     - 13 min 18 s
   * - g
     - every plane counts the feed tiles itself
     - 25,258
     - 4,929
     - 1,408
     - 22,805
     - 2
     - 48,306
     - 1 / 2
     - 76.70 / 84.02
     - 16 min 28 s / 14 min 22 s

Peak memory of nextpnr was 1.7 GB in every run.

Cause and fix
-------------

Build a failed in the router after 18 minutes with ``Failed to find a route for arc 140 of
net $PACKER_GND_NET``. The two multipliers had their C, shift and unused clock-enable inputs
tied to zero. With those inputs left open (build b) the same seed routed. Seed 2 and a heap
placer run of build a were stopped to free cores and give no result.

Build b closed at 69.24 MHz. Its critical path (14.44 ns, 5.03 ns logic and 9.41 ns routing)
ran from ``merge.refine.partial[0]`` through the three division steps of one cycle back to
``partial[0]``. Each step compared and then subtracted, two carry chains in series. Build c
takes the quotient bit from the borrow of a single subtraction and also replaced the chained
additions of the list sizes by registered trees.

Build c then failed on a different path, 15.75 ns with 13.63 ns of routing, from the merge's
plane index through the eight-way head-valid selection, the refinement's ready and the pop
back into a list's head index on the far side of the array::

  Source merge.plane_TRELLIS_FF_Q_2
  long route 2.70 -> plane[6].finder.head_ready_LUT4_C_Z_LUT4_Z_1
  long route 3.85 -> plane[7].finder.pop_LUT4_Z
  Sink plane[7].finder.lane[3].list.head_index_TRELLIS_FF_Q_1_DI

Build d registers the choice of plane and the pop, and serves the planes in turn so that a
plane has six cycles to bring up its next head while the others are served.

Build d reached 69.97 and 73.08 MHz. Both critical paths are now broadcasts from the
sequencer across the whole array, almost all routing. Seed 1 (14.29 ns, 12.38 ns routing) runs
from the block row tag in ``peak_array`` to the candidate test and lane fields of plane 2,
and seed 2 (13.68 ns, 12.60 ns routing) from the list clear to the slot counts of plane 1::

  Source block_row[0]_TRELLIS_FF_Q_1
  long route 3.10 -> plane[0].finder.block_valid_LUT4_C_D_LUT4_Z
  long route 2.23 -> plane[2].finder.candidate_LUT4_Z_5_D_LUT4_Z
  Sink plane[2].finder.lane_fields[3]_TRELLIS_FF_Q_5

Build e derives the block tags from the feed index inside every plane. Its critical path
(13.64 ns, 10.68 ns routing) stayed within plane 1, from the registered head keys through the
two 20-bit comparisons of the four-way head choice to ``best_lane``. Seed 2 of build e was
stopped to free a core. Build f also registers the list clear in every plane and fell back to
64.63 MHz, on a path from ``plane[4].finder.tag_row`` through the candidate tests of planes 2
and 7 (15.47 ns, 13.56 ns routing). Synthesis had merged the eight identical tag registers
into one, so the broadcast remained. Build g gives every plane its own tile counter, started
by a single registered pulse. A counter that feeds back on itself is not merged with its
copies.

Build g, the version in the repository, reached 76.70 and 84.02 MHz. It meets the 75 MHz
core clock on both seeds in isolation but misses the 100 MHz target. The two critical paths
are local now. Seed 1 (13.04 ns, 11.33 ns routing) reads a list's payload RAM through the
head index and slot pointer of plane 7 into the plane's head register, and seed 2 (11.90 ns,
7.48 ns routing) is again the three division steps of one cycle::

  Source plane[7].finder.lane[3].list.head_index
  long route 4.45 -> plane[7].finder.lane[3].list.slot_pointer[6]_LUT4_B_Z_LUT4_D_Z_LUT4_Z
  long route 3.88 -> plane[7].finder.lane[3].list.payload.0.2$DPRAM_COMB3
  Sink plane[7].finder.head_payload_TRELLIS_FF_Q_100

The next steps would register the slot pointer of the head before the RAM read, which costs a
cycle of the head pipeline, and take two quotient bits per cycle in a second divider so that a
candidate still leaves every four cycles. Neither was made.

Size
----

The unit uses far more than its budget of 6,400 LUT4 and 48 multipliers. Synthesized on its
own (build d), one plane takes 2,909 LUT4, 593 CCU2C, 176 DPR16X4 and 2,592 flip-flops. Of
these the four candidate lists take 1,296 LUT4, 128 CCU2C and 160 DPR16X4, and the line buffer
97 LUT4 and 16 DPR16X4. The merge with the refinement takes 2,048 LUT4, 240 CCU2C, 767
flip-flops and the two multipliers (build c).

The largest parts follow from the scan rate. Every cycle a plane receives 16 cells, and each
cell needs its 3 x 3 maximum with the tie-break position and three comparisons (threshold,
plane p - 1, plane p + 1). With shared pairs the maxima cost 60 compare-and-select operations
of 8 bits per plane and cycle, and the comparisons 48 more, about 1,500 LUT4 and 460 CCU2C
per plane before any candidate is kept. A 4 x 4 block can hold four candidates, one per 2 x 2
quarter, so each plane keeps four sorted lists of eight. Their payloads (the 4 x 4 counts
around the quarter, the counts of planes p - 1 and p + 1, and the cell) sit in 16-entry LUT
RAM, and reading them back needs wide multiplexers, which ``-nowidelut`` builds from LUT4
alone.

At 48,306 TRELLIS_COMB (build g) the unit alone fills 58 % of the device. Together with the
47,800 LUT4 budgeted for the other units it would exceed the 83,640 LUT4 of the LFE5U-85F, so
the unit cannot be integrated as it stands.

Not run
-------

Hold time, the heap placer on builds b to g, a third seed and any run inside the full tile
were not run. The figures per module come from separate synthesis of ``peak_plane``
(``PLANE=3``), ``peak_select``, ``peak_window`` and ``peak_merge`` with the same options.

Outcome
-------

At 48,306 logic cells the unit alone took 58 % of the device and the tile no longer fit
the LFE5U-85F. It was replaced by the snapshot peak finder ``peak_scan`` (run record
``runs/peak-scan-ooc.rst``), which reads the banks in the same 256 cycles, copies the
counts into block RAM and evaluates only the cells at or above the threshold. The RTL of
this first unit is not kept in the repository.
