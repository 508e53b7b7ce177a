Gap marker count of a long stretch with no room
===============================================

While the spy ring is full the writer stops, the spy FIFO fills to its last word, and
every frame that the builder takes is skipped with no room even for a gap marker. At
40 kHz on eight links that is 320,000 frames a second, so a stretch passes 65,535 frames
in about 0.2 s. In the tap of commit 3479823 the count of waiting frames and the marker's
field were 16 bits wide:

- a stretch of 65,535 frames gave the next frame a marker of 65,536, written as 0, which
  reads as the reset marker ``0xB0000000`` and counts no frame;
- a stretch of 65,536 frames wrapped the count to 0, so the next frame that fitted was
  copied, and the stretch was counted in ``SPY_GAPS`` and in no marker.

The waiting count is now 32 bits wide and wraps with ``SPY_GAPS``. A marker carries at
most 65,535 frames, and the rest keep waiting, so the next frames are skipped too and
their markers carry the rest (commit 06e718d, specification, Event builder and Spy
buffer). The marker format is unchanged.

Test
----

``event_builder_tb`` test ``builder_spy_long_stretch`` runs twice, for stretches of
65,535 and 65,536 frames. With the tap enabled and the free count at 0, the eight links
send events of empty frames, each closed and delivered; a stretch of 65,535 ends with the
frames of links 0 to 6 of the next event. The free count then becomes 64, the rest of the
open event is sent, and one more event of eight empty frames. The test compares every
spy word, checks the records and markers against the frames taken and ``spy_gaps``, and
fails on any marker of 0 frames.

Both forms were run with ``make -f sim/units.mk BUILD=build event_builder_tb``.

.. list-table::
   :header-rows: 1

   * - Stretch
     - Tap of commit 3479823
     - Mended tap (commit 06e718d)
   * - 65,535
     - fails: ``spy word 0 is b0000000, expected b000ffff``, ``spy word 1 is a0203100,
       expected b0000002``, ``markers count 0 frames, spy_gaps 65536``, ``spy word 0 is a
       marker of 0 frames from the tap``
     - passes: markers ``0xB000FFFF`` and ``0xB0000002``, then 7 records
   * - 65,536
     - fails: ``spy word 0 is a0403200, expected b000ffff``, ``markers count 0 frames,
       spy_gaps 65536``, ``8 frames recorded and 0 counted by markers, 65544 taken``
     - passes: markers ``0xB000FFFF`` and ``0xB0000003``, then 6 records

The whole unit testbench simulates 7 ms in 4.4 s of Verilator on the mended tap, and
every other test of it passed.

The top-level spy tests were run on commit 06e718d with ``make -f sim/sim.mk BUILD=build``
and their result files: ``spy_gaps`` (25 markers adding up to ``SPY_GAPS`` 25),
``spy_gaps_no_room`` (233 records and 119 markers adding up to ``SPY_GAPS`` 127, as before
the change), ``spy``, ``spy_core_reset`` and ``spy_sdram_reset`` passed. None of them
reaches a stretch of 65,535 frames.

Not run: a stretch long enough to wrap the 32-bit count (2^32 frames, about 3.7 hours
at 320,000 frames a second). It wraps with ``SPY_GAPS``, so the markers still add up to
``SPY_GAPS`` modulo 2^32, which is the specification's rule; this is found by reading the
RTL.
