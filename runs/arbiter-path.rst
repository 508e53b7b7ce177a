Arbiter state path
==================

Release 2.2 met clk_core (75 MHz, 13.33 ns) on seed 2 by 0.162 ns. The path runs inside
the ring arbiter, from its emitter state to its main state register, and is mostly
routing (``pnr.log`` of seed 2 in the release run, critical path of
``$glbnet$clk_core``, ``Info:`` and the ``Sink`` lines left out):

.. code-block:: text

   clk-to-q  0.46  0.46 Source trigger.arbiter.emit_state_TRELLIS_FF_Q.Q
    routing  1.57  2.03 Net trigger.arbiter.beat_data_LUT4_B_Z[1] (120,41) -> (120,30)
      logic  0.21  2.24 Source trigger.arbiter.candidates.release_event_LUT4_Z.F
    routing  1.39  3.63 Net trigger.arbiter.clear (120,30) -> (120,24)
      logic  0.21  3.84 Source trigger.arbiter.candidates.full_LUT4_C_D_LUT4_Z.F
    routing  0.78  4.62 Net trigger.arbiter.candidates.full_LUT4_C_D[3] (120,24) -> (120,24)
      logic  0.21  4.83 Source trigger.arbiter.candidates.full_LUT4_C.F
    routing  2.60  7.43 Net trigger.arbiter.candidates.full_LUT4_C_Z[2] (120,24) -> (123,66)
      logic  0.21  7.64 Source trigger.arbiter.candidates.full_LUT4_C_Z_LUT4_D.F
    routing  2.43 10.07 Net trigger.arbiter.best_valid_LUT4_C_Z_LUT4_Z_D[1] (123,66) -> (122,31)
      logic  0.21 10.27 Source trigger.arbiter.fetch_LUT4_C_1_Z_LUT4_Z.F
      ...
      logic  0.21 13.05 Source trigger.arbiter.best_valid_LUT4_C_Z_LUT4_Z_D_LUT4_D_Z_LUT4_D_Z_LUT4_Z_5.F
    routing  0.12 13.17 Net trigger.arbiter.best_valid_LUT4_C_Z_LUT4_Z_D_LUT4_D_Z_LUT4_D_Z[9] (121,29) -> (121,29)
      setup  0.00 13.17 Source trigger.arbiter.state_TRELLIS_FF_Q_8.DI
   2.33 ns logic, 10.84 ns routing

Cause
-----

The source attributes of the LUTs name only the LUT map of yosys, so each LUT was
identified by its inputs and its truth table in the synthesized netlist of release 2.2.
Yosys recodes ``state`` and ``emit_state`` to one-hot registers, in which
``emit_state_TRELLIS_FF_Q`` is the ``EMIT_IDLE`` bit and ``state_TRELLIS_FF_Q_8`` the
``PASS`` bit. The path has nine LUTs behind the clock-to-output (9 x 0.21 + 0.46 =
2.33 ns).

.. list-table::
   :header-rows: 1

   * - LUTs
     - Site
     - RTL signal (``ring_arbiter.sv`` unless named)
   * - 1
     - (120,30)
     - ``emit_start``, which is ``FINISH`` and ``EMIT_IDLE``. Its net ``clear`` also
       carries ``release_event``, ``descriptor_pop`` and the clear of the strip unit
   * - 2
     - (120,24)
     - ``WAIT`` and ``clear_done`` of ``arbiter_strip``, which is ``!clearing && !clear``
   * - 3
     - (120,24)
     - and ``event_full``, the full bit of the working buffer of ``arbiter_candidates``
   * - 4
     - (123,66)
     - and ``descriptor_count != 0``, giving ``event_begin``
   * - 5 to 9
     - (122,31), (121,29)
     - next state of the one-hot ``state`` with the reset, into the ``PASS`` bit

Enumerated over all twelve register bits that they read, LUTs 1 to 4 give exactly the
``event_begin`` of the RTL. Three things in the RTL make the path.

``event_begin`` can only be true in ``WAIT`` and ``emit_start`` only in ``FINISH``, but
the ``!clear`` term of ``clear_done`` puts the emitter into ``event_begin``. The net
``clear`` has 12 loads between rows 24 and 80.

``event_begin`` was also the clear of ``arbiter_compete``, the synchronous reset of its
eight ring counts, its error gain and its store flag. The net has 78 loads, 67 of them in
``arbiter_compete`` and 53 at x 123 and 124, y 56 to 73. The placer put LUT 4 among them,
so the path goes out to (123,66) and back in 5.03 ns of routing.

``if (begin_pass) state <= PASS`` stood ahead of the ``case`` of the state machine. Yosys
takes ``begin_pass`` as an input of the extracted machine and lists a transition to
``PASS`` from nine of the ten other states (all but ``CHOOSE``, whose item always sets the
state), for example from ``WAIT`` with ``begin_pass`` and without ``event_begin``, 54
transitions in all. ``begin_pass`` is only true in ``PREPARE`` and
``STRIP``, which the one-hot logic cannot see, so ``event_begin`` reaches the ``PASS``
bit through five more LUTs.

Fix
---

Three changes in ``ring_arbiter.sv``, none of which moves a cycle or changes an output
word:

- The ``clear_done`` term of ``event_begin`` becomes ``clear_done || state == FINISH``.
  In ``WAIT`` it is ``clear_done`` as before, and the emitter leaves the event start.
- ``arbiter_compete`` is cleared from a register a cycle after ``event_begin``. Nothing
  writes its counts, gain or sums before the first ring of ``COMPETE``, many cycles
  after ``PREPARE`` begins, and the counts of the event before are read in ``REPORT``,
  before ``FINISH``.
- The move to ``PASS`` is made in the ``PREPARE`` and ``STRIP`` items, on the two halves
  of ``begin_pass``. The extracted machine has 42 transitions, none to ``PASS`` from
  another state.

``arbiter_strip`` could drop the ``!clear`` term of ``clear_done`` itself, because its
only reader is ``event_begin``. That file was left as it is.

Out of context
--------------

The arbiter of main at 5c9e29a (the RTL of release 2.2) and of this change were each
synthesized alone with the whole design's steps, the comparison map, the control-set
folding and the carry outputs, and placed and routed at 100 MHz on seeds 1 to 4, one or
two at a time (yosys 0.69, nextpnr-0.11.1)::

    yosys -p 'read_slang --top ring_arbiter --blackboxed-module DP16KD --blackboxed-module MULT18X18D
              sim/models/DP16KD.sv sim/models/MULT18X18D.sv rtl/tile_pkg.sv rtl/arbiter_ram.sv
              rtl/arbiter_square.sv rtl/arbiter_multiply.sv rtl/arbiter_divide.sv
              rtl/arbiter_members.sv rtl/arbiter_compete.sv rtl/arbiter_hit_store.sv
              rtl/arbiter_candidates.sv rtl/arbiter_recount.sv rtl/arbiter_strip.sv
              rtl/ring_arbiter.sv;
              hierarchy -check -top ring_arbiter; script flow/compare_map.ys;
              synth_ecp5 -nowidelut -top ring_arbiter -json ring_arbiter.mapped.json'
    python3 flow/control_sets.py ring_arbiter.mapped.json ring_arbiter.folded.json --top ring_arbiter
    python3 flow/carry_outputs.py ring_arbiter.folded.json ring_arbiter.json --top ring_arbiter
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 100
                 --json ring_arbiter.json --seed N --placer static --router router2 --tmg-ripup
                 --sdf timingN.sdf

The state column is the worst setup slack over the bits of the one-hot state,
from ``scripts/setup_report.py`` on the SDF with every register clock at 100 MHz.

.. list-table::
   :header-rows: 1

   * - Seed
     - Release 2.2 (MHz)
     - State slack (ns)
     - This change (MHz)
     - State slack (ns)
   * - 1
     - 100.57
     - 1.144
     - 107.00
     - 3.342
   * - 2
     - 103.91
     - 2.189
     - 105.70
     - 3.883
   * - 3
     - 101.84
     - 1.576
     - 99.71
     - 2.870
   * - 4
     - 102.75
     - 2.794
     - 105.29
     - 3.983

Every run meets the 75 MHz of the core clock, and the state endpoints gain 1.2 to 2.2 ns.
Seed 3 of the change misses 100 MHz by 0.03 ns in the weakest-key search of the
candidate list, which the change does not touch. The same search is the worst path of
seeds 1 and 2 of the change and of seed 2 of release 2.2, and ``runs/arbiter-ooc.rst``
found it at the top in release 2.1 as well.
Seed 3 of release 2.2::

    Info:   clk-to-q  0.46  0.46 Source cursor_slot_TRELLIS_FF_Q.Q
    Info:      setup  0.00  9.82 Source bound_low_TRELLIS_FF_Q_21.DI
    Info: 1.50 ns logic, 8.32 ns routing

and of the change::

    Info:   clk-to-q  0.46  0.46 Source candidates.keys.0.5_DO_2_TRELLIS_FF_Q_DI_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
    Info:      setup  0.00 10.03 Source candidates.weakest_key_TRELLIS_FF_Q_1.DI
    Info: 2.92 ns logic, 7.11 ns routing

The change has 1,985 LUT4 against 2,003, 2,506 flip-flops against 2,505 (the clear
register) and 6,014 TRELLIS_COMB in nextpnr against 6,032. CCU2C, distributed RAM, block
RAM and multipliers are unchanged.

Whole design
------------

The whole design synthesized with ``make synth`` gives 46,251 LUT4, 6,101 CCU2C and 49,289
flip-flops against 46,249, 6,096 and 49,288 in the netlist of release 2.2 (commit
0f75d36), with the same 515 folded flip-flops. The cells named in the arbiter are 1,973
LUT4, 1,012 CCU2C and 2,508 flip-flops against 1,979, 1,012 and 2,507. The rest of the
difference lies in other units, whose mapping moves by a few cells between the two
syntheses.

Counted in the two folded netlists, the deepest LUT path into ``state`` falls from 9 to 8
LUTs, and the emitter reaches ``state`` through at most 5 LUTs (``COMPETE_DRAIN`` to
``REPORT``, through ``emit_free`` and ``report_begin``) against 9. The 8 now run from
``settled_index`` through ``slot_settled``, ``ring_room`` and ``row_issue`` into the
``COMPETE`` bit, a path of 7 LUTs in release 2.2.

The netlist of the change was placed and routed with the Makefile's settings on seed 2
(``make BUILD=build build/pnr/seed2/report.json``, 1,413 s, 84 router2 iterations). Every clock and hold are met. clk_core reaches 81.44 MHz, and the state
register keeps 3.803 ns of slack (``scripts/setup_report.py`` on the routed SDF, every
endpoint listed), where release 2.2 had 0.162 ns. The worst clk_core endpoint is now the
link eye word of ``core_registers``, and the worst of the arbiter is 1.696 ns, at a reset
of the result register.

.. code-block:: text

   clock         target  release 2.2, seed 2   this change, seed 2
   sclk_link_l     60         66.31                73.59
   sclk_link_r     60         77.53                77.92
   clk_core        75         75.92                81.44
   clk_eth        125        143.43               129.50
   rgmii_rxc      125        175.59               144.34
   clk_sdram      100        141.18               131.35
   clk_core slack             0.162 ns             1.054 ns
   clk_eth slack              1.028 ns             0.278 ns
   arbiter slack              0.162 ns             1.696 ns
   state slack                0.162 ns             3.803 ns
   worst hold slack           0.228 ns             0.228 ns

   Info:   clk-to-q  0.46  0.46 Source registers.pattern_address_TRELLIS_FF_Q_8.Q
   Info:      setup  0.00 12.28 Source registers.eye_word_TRELLIS_FF_Q_9.DI
   Info: 1.29 ns logic, 10.99 ns routing

The other clocks moved with the new placement, clk_eth by 0.75 ns of slack, as any change
of the netlist can move them (``runs/release-2.2.rst``, Closure).

Seed 1, the committed seed, did not route. Router2 was stopped by the 3,600 s time-out of
the Makefile at iteration 56 with 11,285 overused wires and 2,012 failing arcs, a number
that had grown since its low of 1,256 wires at iteration 23. After placement nextpnr
estimated clk_core at 57.90 MHz, against 76.08 MHz for seed 1 of release 2.2, which
converged in 120 iterations. A placement of seed 1 alone (``--no-route``, the Makefile's
placer settings) gives the same 57.90 MHz but no critical path, so the path behind the
estimate, and whether it lies in the arbiter, is not known.

Seed 3 placed with a clk_core estimate of 79.48 MHz (82.27 MHz in release 2.2), but
router2 went the same way, from a low of 1,198 overused wires at iteration 23 to 5,465
wires and 410 failing arcs at iteration 42, where the run was stopped by hand after 28
minutes to finish this record. Release 2.2 routed seed 3 in 78 iterations. Two of three
seeds of this netlist therefore did not route, and the change cannot go into a release
on the figures here. Whether the change itself or the ordinary spread between netlists
(``runs/release-2.2.rst``, Closure) moves router2 was not found out. Seed 4 was not run.

Tests
-----

``make -f sim/units.mk BUILD=build ring_arbiter_tb`` passes at both commits: the model and
stress runs, 97 quality runs and 19 ring-rule runs. All 117 logs of the change equal those
of release 2.2 line for line, cycle counts included (300 model events in 107,648 cycles,
200 stress events in 150,774). The 1,500 model events of ``arbiter_vectors.py model
--events 1500 --seed 11`` give the same cycles for every event at both commits, run one
at a time (``+serial``, 674,350 cycles) and back to back (535,791 cycles), and the budget
events of ``arbiter_vectors.py budget`` take 351 and 2,524 cycles from the last candidate,
the figures of the specification. The specification's cycle counts therefore stand.

The top-level plain cases and the ring cases pass with the testbench of
``sim/sim.mk``: the 19 cases of ``CASES`` (``ring_rule`` and ``host_tables`` among them),
``ring_registers`` and ``ring_reset_eth``, ``21 passed, 0 failed``, with the longest
latencies of the README (91,217 ns in ``back_to_back``, 67,090 ns in
``back_to_back_running``). The other 25 tests of ``make -f sim/sim.mk all`` give
``24 passed, 0 failed, 1 known failure``, the listed ``reset_right``, and the long runs
of ``make -f sim/sim.mk full`` that are not in ``all`` (every case with random link
phases, and ``stall_heavy``) give ``20 passed, 0 failed``.

Two copies of the change, not committed, were run with the same testbench. With the clear
of ``arbiter_compete`` held low, the model run fails at the third event (``event 2 word
1: got 086532cc5980001a``, ``too many errors``). With ``event_begin`` no longer waiting
for the strip unit's clear (``state == WAIT`` in place of ``state == FINISH``), every
unit run passes and only the back-to-back run of the 1,500 events differs, in 535,759
cycles instead of 535,791. The testbench compares words, not cycles, so a change that
only moves the start of an event is seen by the cycle comparison above and not by the
testbench alone.

Not checked
-----------

The out-of-context seeds ran two or one at a time, not four side by side, because the run
had two cores. Out of context, hold and the ports were not timed. The whole design was
placed and routed on seeds 1, 2 and 3 only (1 and 3 not routed), not through ``make
full``, so seed 4, the bitstream, the release checks, the host runs, the rate runs, the netlist smoke test and
the four-state run were not repeated.
