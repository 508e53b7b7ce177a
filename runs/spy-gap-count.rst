Gap marker count after a frame with no room
===========================================

A frame that the spy tap skips while the spy FIFO has no room even for a gap marker is
counted in ``SPY_GAPS`` and waits in the tap's count for the next marker. The tap of
commit 11ce34a copied the next frame that fitted and cleared that count, so the waiting
frames reached no marker. A probe at the ports with the FIFO full to its last word
between small frames read ``SPY_GAPS`` 147 against markers adding up to 138, and 139
against 134, 70 against 66 and 97 against 93 with other random sizes. The same happens
when the ring is full and the host frees space: the first frame that fits got a record,
and the frames lost while the ring was full were in ``SPY_GAPS`` only.

The tap now copies a frame only when no count waits. Otherwise the frame is skipped too,
and its marker counts it with the waiting frames (commit eb3299e, specification, Event
builder). The change adds 13 LUT4 in synthesis (46,793 against 46,780 in run 33).

Tests
-----

Both tests were run on the tap of commit 11ce34a and on the mended tap, with ``make -f
sim/units.mk BUILD=build event_builder_tb`` and ``make -s -f sim/sim.mk BUILD=build
build/sim/results/spy_gaps_no_room.exit``.

.. list-table::
   :header-rows: 1

   * - Test
     - Before the mend
     - After the mend
   * - ``event_builder_tb``, ``builder_spy``
     - fails: ``spy_gaps 2, expected 3``, ``spy word 5 is a0000500, expected b0000002``,
       ``markers count 1 frames, spy_gaps 2``
     - passes
   * - ``event_builder_tb``, ``builder_spy_no_room``
     - fails: ``spy word 0 is a3002f02, expected b0000004``, ``markers count 2 frames,
       spy_gaps 5``, ``11 frames recorded and 2 counted by markers, 16 taken``
     - passes
   * - top-level ``spy_gaps_no_room`` on the case ``spy_no_room``
     - fails: ``SPY_GAPS 124, the gap markers add up to 122``, 236 records and 122
       skipped frames against 360 good frames
     - passes in 61 s: 233 records and 119 markers adding up to ``SPY_GAPS`` 127

``builder_spy`` had a frame with no room followed by frames that fit since D3, but it
expected the lost count (``SPY_GAPS`` 2 with markers adding up to 1) and compared only its
first five words. It now compares every word and checks the markers against
``spy_gaps``. ``builder_spy_no_room`` sends three frames with no room and then one that
fits (one marker of 4), a frame with no room followed by one with room for a marker only
(a marker of 2), and frames that need every free word.

The case ``spy_no_room`` sends four rounds 80 us apart, each of one frame of 180 to 255
hits and ten events of 0 to 8 hits per link, with every hit outside the hit window so
that no plane holds the builder, and an event of empty frames 60 us after the last round.
The test fails unless some frames were skipped without a marker of their own and a frame
that fits was set up while they waited. Both figures are 8 and 2 before and after the
mend, so the case reaches the situation with little margin, and only empty frames
reached it. The count of setups reads the builder's internal signals and is left out of
the netlist build.

``spy_gaps``, ``spy`` and ``basic`` passed with the mended tap. In the CI steps of full
run 34 (commit fab016f) ``event_builder_tb`` passed, and the top-level testbench gave 56
passed, 0 failed and 1 known failure, ``spy_gaps_no_room`` among them (57 s).

Not run: a stretch of more than 65,535 frames with no room for a marker. The tap's count
is 16 bits wide, as is the marker's field, so such a stretch wraps the count (a known
issue). The stretch was run later, with the count's mend, in
``runs/spy-gap-long-stretch.rst``.
