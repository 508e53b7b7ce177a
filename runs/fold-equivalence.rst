Equivalence of the control-set folding
======================================

The netlists of release 2.0 (commit 20196ed, its clean-clone ``make full``) were checked
with ``flow/fold_check.tcl``: ``rich_tile.mapped.json`` as synthesis wrote it and
``rich_tile.folded.json`` after ``flow/control_sets.py``, which folded 471 flip-flops.
Each run used one core of the 15-core build machine, which other jobs shared, and yosys
0.69. The method is described in ``doc/floorplan.rst`` (Control sets).

Result
------

``make -f sim/signoff.mk equivalence`` on those netlists, without its synthesis step:

.. code-block:: text

   flip-flops: 47426 before, 47426 after folding, 47426 matched by name
   LUT4: 44886 before, 45357 after folding
   cells without a partner: 0
   $equiv cells: 266413, unproven 0
   flip-flops proved: 47426, unproven: 0
   run time: 366 s
   equivalence: PASS

Peak memory was 5.8 GB. A second run of the committed script, beside ``make test`` on
eight cores and the plant below, took 492 s with the same figures. The only cells that
``equiv_simple`` met without a SAT model were the 16 tri-state buffers of the SDRAM data
bus, which were merged by name.

The plant
---------

``make -f sim/signoff.mk equivalence-plant`` flips one row of one folded LUT and must see
the check fail on that flip-flop alone. Its first form flipped the first folded LUT with a
0 in the row with data high and present state, enable and set-reset low, which was
``bridge.arp.address_expected_r_TRELLIS_FF_Q_2$fold``. Its data input is tied to 0, so the
row is never read, the check proved the netlists equal, and the plant target failed with
"the broken folding passed". The plant now takes the first such LUT whose data input is a
net (``bridge.arp.compare_expected_TRELLIS_FF_Q_1$fold``, INIT 1111111110101100 to
1111111110101110):

.. code-block:: text

   $equiv cells: 266413, unproven 1
   flip-flops proved: 47425, unproven: 1
   ERROR: Assertion failed: selection is not empty: equiv/t:$equiv
   equiv/bridge.arp.compare_expected_TRELLIS_FF_Q_1~Q$dff
   equivalence: FAIL (yosys exit 1)
   equivalence-plant: the check failed on the broken folding

Forms of the proof
------------------

The forms that were tried, the last one committed:

.. list-table::
   :header-rows: 1

   * - Form
     - Outcome
   * - ``proc`` after flattening
     - ``proc`` took 1,556 s on the processes of the 94,852 flattened flip-flop models, so
       the models are now processed before flattening (1.4 s)
   * - cell models read with ``-lib``
     - the LUT logic of the small cell mix vanished after flattening, because
       ``hierarchy`` does not derive whitebox modules for their parameters and every LUT4
       kept INIT 0, so the models are read as plain modules and the check asserts that
       every LUT4, CCU2C and TRELLIS_FF has its parameters
   * - ``equiv_simple`` without cut points
     - 64,436 of 294,317 ``$equiv`` cells proved 16 minutes into the run, stopped
   * - ``equiv_induct -seq 1`` with cut points
     - base case of 29,385,963 clauses over 11,333,379 variables still running after four
       minutes, stopped
   * - ``equiv_simple`` with cut points, no ``opt_clean``
     - passed in 2,529 s and 11.4 GB. Many cells read a hidden alias of their net, so
       ``equiv_make`` did not route them through the net's ``$equiv`` cell and their cones
       ran to the flip-flops (a CRC bit took 19 s on 852 cells)
   * - ``equiv_simple`` with cut points after ``opt_clean`` (committed)
     - passed in 366 s, 5.8 GB, of which ``equiv_simple`` took 173 s and ``opt_clean``
       55 s

The step as ``make full`` runs it
---------------------------------

``make test`` on commit 9e04568 synthesized the design again and gave netlists identical
to those of release 2.0 (same SHA-256 of both files). It ended with ``23 passed, 0 failed,
2 known failures`` in 12.0 minutes on 8 cores, on a machine that the two full-size checks
above and other jobs shared, with synthesis (707 s) as its longest step. The model tests,
which now include ``tests/test_fold_equivalence.py`` (about 6 s alone), took 27 s. ``make -s -f sim/signoff.mk
BUILD=build equivalence`` then ran as the ``make full`` step does, its synthesis step
finding the netlists up to date, and passed in 350 s with the figures above.

Not run
-------

A whole ``make full`` was not run, so the step's time beside place and route on four seeds
and the CI steps was not measured. The 30-minute time-out has about five times the run
time alone.
