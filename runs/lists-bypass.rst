List bypass of the peak finder
==============================

Each stage of ``scan_lists`` reads the place of the entry that arrives in the next cycle.
When the entry leaving a stage writes that place and the next entry is of the same plane,
the read is stale, and the stage takes the leaving entry instead (``same``). At stage 0
the plane match is made against ``entry`` directly, behind it the match is the register
``follows``. The bypass is therefore taken whenever two candidates of one plane enter the
lists in consecutive cycles and the first of them writes a place that the second then
reaches. Peaks on the even cells of one plane are never neighbours, so the four of a tile
are flagged, pass the candidate rule and are walked back to back.

Test
----

``peak_scan_tb`` gets four events after the 59 it had, all checked against the model's
candidate lists like the others. Twelve peaks of plane 3 in descending order of count
write the empty places of stages 0 to 7 one after the other, and twelve of plane 7 in
ascending order push every stored entry down through the stages. The other two cover
every even cell, one with counts that rise along the walk in planes 1, 4 and 6, the
other with counts 1 to 4 in plane 2, whose ties are broken by ``(y, x)`` against the walk
order. The bench counts, per stage, the cycles in which ``same`` is set while the next
entry is valid and moves into that stage, and fails such an event when a stage has no
count. Without the +timing option it also fails when no such event was run.

Run with ``make -f sim/units.mk BUILD=build peak_scan_tb`` on the RTL of f5ab74c. The 59
earlier events have the same vectors as before, and ``sim/tb/peak_scan_timing.py`` still
passes (46 walks, worst difference 8.5 %).

.. code-block:: text

   event 59: list bypass taken at stages 0 to 7: 1 1 1 1 1 1 1 1, 0 errors
   event 60: list bypass taken at stages 0 to 7: 11 10 9 8 7 6 5 4, 0 errors
   event 61: list bypass taken at stages 0 to 7: 18 30 38 44 51 56 60 63, 0 errors
   event 62: list bypass taken at stages 0 to 7: 2 3 5 7 8 10 10 11, 0 errors
   list bypass, all tests, stages 0 to 7: 62 87 92 108 118 125 120 112
   PASS: peak_scan, 63 events

Bad input
---------

Two temporary copies of ``scan_lists.sv`` were run with the same bench and vectors and
were not committed. In the first, the stages behind stage 0 ignore the bypass
(``same`` is 0 there). In the second, those stages keep the compare of the bypass but take
the stored place from the stale read. The second one only shows when the arriving entry
is stronger than the one it meets, so it passes the descending run and the rising
counts.

.. code-block:: text

   ERROR 546715000: event 59: 7 candidates, expected 8
   ERROR 546715000: event 59: candidate 30803b020000b0 missing
   event 59: list bypass taken at stages 0 to 7: 1 0 0 0 0 0 0 0, 12 errors
   ERROR 550215000: event 60: candidate 72803a0a0000f0 missing
   event 60: list bypass taken at stages 0 to 7: 11 10 9 8 7 6 5 4, 3 errors

.. list-table::
   :header-rows: 1

   * - Lists
     - Events 59 to 62
     - Earlier events
     - Result
   * - as committed
     - every list equal to the model
     - pass
     - passes, 63 events
   * - bypass ignored behind stage 0
     - all four fail, 38 errors, no bypass counted behind stage 0
     - 21 events fail
     - 92 errors
   * - stale place taken behind stage 0
     - events 60 and 62 fail (plane 7 loses counts 58, 56 and 54)
     - 27 events fail
     - 52 errors

The bench of f5ab74c, before this change, also fails the first copy (54 errors, the first
of them in event 4). The earlier finding that the bench does not reach the bypass was
made on an earlier form of the peak finder, and the walk has changed since. Why the earlier
events now reach it was not looked into. No fault was found in the committed lists.

Not run
-------

The top-level testbench, the rest of ``make test`` and an Icarus run of the bench were
not run, because the RTL is unchanged.
