Netlist smoke test of release 1.1
=================================

In release 1.1 the top-level test ``basic`` passed on the RTL and failed on the synthesized
netlist. Frame 2 carried its two rings in the other order, and in frame 3 one hit was
shared to the second ring instead of the first (counts 11 and 10 against 12 and 9; the
bytes 0x2e and 0x29 of the ring words hold the count and the upper plane bits). The
synthesized netlist was wrong, not the cell models, so the bitstream of that release
carries the same fault.

First difference
----------------

The release netlist and the RTL were run with a probe bench that prints the hit store
writes, the event descriptors, the nonzero scan counts, the peak finder's candidates, the
arbiter's candidate list and circles, the recount of every row, the strengths, the rings
taken, the sharing members and the result beats. The probes are not in the repository.
Everything up to the recount matched, at the same times and in the same cycles: 125 hits,
2,436 scan cycles with a nonzero count and 31 candidates. The clock phases, the
registers without reset and the block and distributed RAM models are therefore not the
cause. Bits 36:24 of the descriptor differ, but the arbiter does not read them and
synthesis removed them.

The first difference is the recount of the second row of candidate slot 0 (key 0x1b1b) in
event 0x0102, which has 20 hits, so that row holds lanes 0 to 3:

.. code-block:: text

   RTL      cnt 04 101b1b   done 0a 00 1b1b   slot 0 strength 10
   netlist  cnt 05 101b1b   done 0b 00 1b1b   slot 0 strength 11

Slot 1 (key 0x165a) also has strength 10. The RTL takes slot 1 first, because the tie goes
to the smaller key, and the netlist takes slot 0. In event 0x0103 (25 hits) the sharing of
the netlist gets an extra member with index 25, one past the last hit, which takes a
stale owner entry of the sharing table away from the first ring.

Cause
-----

``arbiter_strip`` and ``arbiter_members`` keep lane ``l`` of the last row when
``l < hit_count[3:0]``. Synthesis merges the two into 15 comparisons with the constant on
the left, and ``synth_ecp5 -cmp2softlogic`` maps them as ``l <= hit_count[3:0]``. The map
of yosys 0.69 (``+/cmp2softlogic.v``) swaps the operands of a comparison with a constant
left operand but sets the equal case for the original cell type, so every ``$lt``,
``$le``, ``$gt`` and ``$ge`` with a constant on the left has its equal case flipped. The
lane after the last hit of an event then counts as loaded, with whatever an earlier event
left in it. In a small module of 64 comparisons of a 4-bit value with the constants 0 to
15, synthesized with ``-cmp2softlogic`` and simulated for every value, ``l < x`` and
``l > x`` were also true for ``x = l``, while the comparisons with the constant on the
right were correct.

The flag entered the flow in commit 8095dea. The last smoke test that passed (the decode
branch at f1ae648) was synthesized without it, and the unit netlists of the peak finder
and the arbiter and the cell check were synthesized with ``synth_ecp5 -nowidelut`` alone,
so none of them saw the map.

Fix
---

``flow/compare_map.ys`` runs the steps that ``synth_ecp5`` runs ahead of its comparison
map, turns every comparison with a constant on the left round (``flow/compare_order.v``,
``5 < x`` becomes ``x > 5``) and then applies the yosys map, whose constant-on-the-right
branch is correct. ``flow/synth.tcl`` runs it ahead of ``synth_ecp5`` and no longer passes
``-cmp2softlogic``. Comparisons that become constant only later go to the carry chain as
before that flag. With the test module above, ``equiv_opt -assert script
flow/compare_map.ys`` proved all 64 outputs equal after ``prep`` and ``wreduce``.

The cell check now synthesizes ``cell_mix`` and ``ram_mix`` through the same map, and
``cell_mix`` has eight comparisons with a constant on either side, on 4-bit and 8-bit
fields so that equal values come up often. ``compare-plant`` (run by ``cells-plant``)
synthesizes it with ``synth_ecp5 -cmp2softlogic`` instead:

.. code-block:: text

   50000 mismatch: ... constant compare 01000010/10000010 ...
   cell_mix_tb: FAIL, 5162 of 40237 comparisons differ
   compare-plant: the check failed on the comparison map of synth_ecp5

Commands and results
--------------------

.. code-block:: text

   make BUILD=build synth
   make -f sim/signoff.mk BUILD=build JOBS=3 netlist
   make -f sim/signoff.mk BUILD=build cells cells-plant
   make -f sim/sim.mk BUILD=build build/sim/results/<test>.exit

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1 (synthesis of f3f6dc4)
     - Commit 1c66f68
   * - netlist smoke test ``basic``
     - FAIL, frames 2 and 3, 352 s
     - PASS, 5 of 5 frames, 293 s
   * - ``cells`` (narrow, wide, ram)
     - passes, without constant comparisons
     - passes, 40,237, 40,237 and 32,096 comparisons
   * - ``compare-plant``
     - none
     - fails as intended, 5,162 of 40,237
   * - LUT4, CCU2C of ``make synth``
     - 40,003, 7,796
     - 40,079, 7,795 (all other cell counts equal)

The RTL is unchanged. The RTL tests ``basic``, ``back_to_back``, ``overlap_edge``,
``truncation``, ``radii_9_16`` and ``stall`` passed on commit 3c9bf68.

Not run
-------

Place and route, the packer's logic-cell count and the timing of the new netlist were not
run, nor were ``netlist-plant``, the four-state run, coverage and the other tests. The
upstream map was not fixed, so any other use of ``-cmp2softlogic`` keeps the fault.
