Quality word in the arbiter testbench
=====================================

``ring_arbiter_tb`` checks the quality word on events whose rings and hits are placed by
hand. ``sim/tb/vectors/quality_vectors.py`` writes them in the testbench's vector format,
and its expected words come from its own reference of the arbiter rules (recount, select,
strip, sharing, report threshold) and of the quality formula, not from the model. The
values worked by hand (20 for the moved hit of the design review instead of 35, 0 for the
exact circle, 194 for 128 members at the largest ``|e|``, the rounding ties, 65535 for
``r16 = 0``) are asserted in the script and in ``tests/test_quality_cases.py``. That test
also requires the model's ring words to equal the reference's, and the reference to give
the expected words of the examples in ``tests/cases/quality``.

.. list-table:: Quality events
   :header-rows: 1

   * - Event
     - Rings reported (count:quality)
     - Purpose
   * - exact
     - 12:0
     - twelve hits exactly on (512, 512, 160)
   * - eight_hits
     - 8:102
     - a ring of exactly eight hits; a taken ring of seven is dropped
   * - eight_rings_21, eight_rings_22
     - eight rings, 62 to 117
     - eight rings, and a ninth candidate left by the limit
   * - moved, moved_first
     - 10:20, 8:85
     - the hit of the design review, last and first in the hit order
   * - moved_twice
     - 10:20, 8:87, 8:97
     - the hit moves from A to B to C
   * - dropped_owner
     - 10:105
     - a hit of A goes to a ring that is then dropped
   * - sharing_tie
     - 10:58, 8:94
     - equal ``|e|`` about two rings, kept by the first
   * - rounding_tie
     - 10:21, 9:20
     - ``8 S / (r16 n)`` of exactly 20.5, and 20.497
   * - rounding_step
     - 9:20
     - ``16 S + r16 n`` one below a multiple of ``2 r16 n`` (r16 161)
   * - smallest_radius, zero_radius
     - 20:109, 8:65535
     - r16 32 (radius 2) and r16 0 (a radius register of 0)
   * - largest_error, largest_count
     - 128:194, 128:150
     - r16 496 with 128 copies of the hit at ``|e|`` 12,048, and 128 distinct hits

The quality set holds the eleven directed events and then the same in reverse order. The
limits set runs three events with the default radius registers and six more with
registers (0, 2, 10, 13, 17, 21, 26, 31), changed between events. ``sim/tb/ring_quality_runs.sh``
runs the quality set with 30 % stalls and without gaps, the limits set, and a core reset
placed in one event at a time: every 5th cycle from 0 to 200 after the last candidate of
``moved`` and every 25th from 0 to 1,200 after that of ``eight_rings_21``, then after
words 0, 1, 4 and 8 of ``eight_rings_21``. On the RTL of quality-rtl, 34 of the 49 resets
of ``eight_rings_21`` and 27 of the 41 of ``moved`` fall before the last word of that
event, so the event is sent again after the reset. 97 runs in all.

Results
-------

``make -f sim/units.mk BUILD=... ring_arbiter_tb``, with the testbench and vectors of
commit f1f8976:

.. list-table::
   :header-rows: 1

   * - RTL
     - Quality runs
     - Words
   * - main (28427a7), quality 0
     - 0 of 97 pass
     - quality set: 60 errors in 84 words, every ring word with a nonzero quality;
       limits set: 9 errors in 20 words
   * - main, expected quality set to 0
     - 97 of 97 pass
     - the reset and the radius switch alone do not fail
   * - quality-rtl (9167202), merged at 8d9244b
     - 97 of 97 pass
     - the model and stress runs pass as before

.. code-block:: text

   event 4 ring 0: quality 0, expected 65535
   event 9 ring 0: quality 0, expected 20
   ring_arbiter_tb quality runs: 97 passed, 0 failed

Planted faults
--------------

F09 to F11 were drawn over the quality logic with
``python3 scripts/faults.py draw --seed 9 --rtl 3 --flow 0 --rtl-files arbiter_divide.sv,arbiter_multiply.sv``
and committed (0df47bd) before they were run with
``python3 scripts/faults.py run --build ... --only F09,F10,F11 --jobs 2``.

.. code-block:: text

   F09 MISSED (44 s, unit:ring_arbiter_tb): rtl/arbiter_divide.sv: shift <= {sum[7:0], 4'd1};
   F10 caught (36 s, unit:ring_arbiter_tb): rtl/arbiter_divide.sv: invert_bit
   F11 caught (35 s, unit:ring_arbiter_tb): rtl/arbiter_divide.sv: invert_bit

F09 divides ``16 S + 1`` instead of ``16 S``. The rounded quotient changes only when
``16 S + r16 n`` lies exactly one below a multiple of ``2 r16 n``, which needs ``r16`` and
``n`` odd, and no event held such a ring, so F09 is a missed fault and not an equivalent
one. The event ``rounding_step`` (r16 161, n 9, S 3,713) was added for it (a758d7c). The
second run caught all three, F09 by ``rounding_step`` alone:

.. code-block:: text

   event 9 ring 0: quality 21, expected 20
   F09 caught (46 s, unit:ring_arbiter_tb): rtl/arbiter_divide.sv: constant_plus_one
   F10 caught (39 s, unit:ring_arbiter_tb): rtl/arbiter_divide.sv: invert_bit
   F11 caught (36 s, unit:ring_arbiter_tb): rtl/arbiter_divide.sv: invert_bit

F10 and F11 fail the model run of the bench already, before the quality runs.

Top-level testbench and summary lines
-------------------------------------

On the merged tree every frame of ``basic`` first failed the frame check of ``tile_tb``,
which still required bits 22:0 of a ring word to be zero:

.. code-block:: text

   tile_tb: FAIL frame 0100 at 647359 ns: reserved or quality bits set in ring word 2: ...

The check now takes bits 22:16 only (6098f6a), and the quality is compared with the model's
word as before. ``make -f sim/sim.mk BUILD=... SIM_JOBS=2 all`` on that commit, 9.3 minutes:

.. code-block:: text

   KNOWN FAIL reset_right (exit 1, 36 s) test reset_right case basic: FAIL, 5 frames received of 5 expected, 2 errors, ...
   known failures, listed in the README: reset_right
   33 passed, 0 failed, 1 known failure

The step runner of ``make test`` and ``make full``, given the model tests, that summary and
``ring_arbiter_tb`` as steps:

.. code-block:: text

   == [  0.0 min] top-level testbench: KNOWN FAILURE in 1 s, 33 passed, 0 failed, 1 known failure
   == [  0.2 min] unit ring_arbiter_tb: passed in 11 s
   == [  0.5 min] model tests: KNOWN FAILURE in 27 s, 175 passed, 1 xfailed in 26.64s
   1 passed, 0 failed, 2 known failures

Before this change the same results read ``1 passed, 0 failed`` from the testbench summary
and ``3 passed, 0 failed`` from the step runner (``tests/test_summary_lines.py``, 15 of its
18 tests fail on the earlier scripts).

Not run
-------

``make test`` and ``make full`` were not run as a whole, and the whole fault table
(``make faults``) was not run on the merged tree, only F09 to F11. Radii above 496
sixteenths, which the radius registers cannot give, were not tested.
