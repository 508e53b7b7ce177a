Release checks and CI time
==========================

The three release checks, and a check of the cell models that the netlist run relies
on, run from ``sim/signoff.mk`` outside CI, with their outputs under ``build/signoff/``::

    make -f sim/signoff.mk BUILD=build cells       # cell models against RTL
    make -f sim/signoff.mk BUILD=build netlist     # smoke test on the synthesized netlist
    make -f sim/signoff.mk BUILD=build fourstate   # Icarus run from reset, no unknown control
    make -f sim/signoff.mk BUILD=build coverage    # line coverage of rtl/*.sv, target 90 %
    make -f sim/signoff.mk BUILD=build signoff     # all four, one PASS or FAIL line each

The targets ``cells-plant`` (which also runs ``ram-plant``), ``netlist-plant``,
``fourstate-plant`` and ``coverage-plant`` run each check on a bad input and pass only
when the check fails on it for the planted reason. ``JOBS`` (default 3) sets the cores
that the Verilator builds and the coverage runs use.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Method
     - Passes when
   * - ``cells``
     - ``sim/signoff/cell_mix.sv`` (adders, comparators, counters with synchronous and
       asynchronous resets and enables, falling-edge registers, a wide multiplexer,
       distributed RAM with initial contents) is synthesized by ``synth_ecp5`` with and
       without ``-nowidelut``, and the netlist runs beside the RTL under Verilator on
       20,000 random cycles. ``sim/signoff/ram_mix.sv`` does the same for block RAM: a
       512 x 36 memory with a write enable per 9-bit lane, written and read on two
       unrelated clocks, and initialized 4096 x 4, 512 x 9, 4096 x 13 and 512 x 36
       memories, read at every address before the random cycles
     - every output is equal in every comparison
   * - ``netlist``
     - ``make synth``, then ``scripts/netlist_cells.py`` lists the cells of
       ``build/synth/rich_tile.json`` and refuses any cell without a model or with a
       setting that its model does not handle, yosys writes the netlist as Verilog, and
       ``sim/tb/tile_tb.sv`` runs the smoke tests of ``sim/sim.mk`` on it
     - the inventory has no problem and every smoke test prints ``1 passed, 0 failed``
   * - ``fourstate``
     - ``sim/signoff/fourstate_tb.sv`` runs the top level under Icarus with the primitive
       models, idle Ethernet, the SDRAM model and the link streams of the ``basic`` case
       from the release of all seven domain resets. From 1 us after the release it dumps
       20 us, which ``scripts/fourstate_check.py`` reads
     - no output port is x or z, no inout port is x, no signal of
       ``sim/signoff/fourstate_controls.txt`` (the MDIO drive ``phy_mdio_low``) is x or z,
       and no signal below the top level whose name holds the word valid, ready, request,
       acknowledge, req or ack is x or z.
       The signals in ``sim/signoff/fourstate_data.txt`` hold such a word but carry data.
       They are reported with their state and not counted, and an entry that names no such
       signal in the dump fails the check
   * - ``coverage``
     - ``tile_tb`` is built with ``--coverage-line`` on ``rtl/`` only and runs every test
       of the ``all`` set of ``sim/sim.mk``. ``verilator_coverage`` merges the runs that
       pass and ``scripts/coverage_report.py`` counts the lines of ``rtl/*.sv``
     - at least 90 % of the lines that carry a coverage point were reached

A line counts as covered when its line coverage point was reached at least once (the
lcov ``DA`` record of the line is nonzero). A failing run is not counted, because its
outputs are wrong, and the report lists it with its exit code.

Cell models
-----------

``synth_ecp5`` gives these cells for the whole design (``make synth`` on the RTL of commit
a0d992f, 83,227 cells):

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Model
   * - LUT4, TRELLIS_FF, CCU2C
     - 39,815, 35,318, 6,682
     - ``sim/models/LUT4.sv``, ``TRELLIS_FF.sv``, ``CCU2C.sv``
   * - TRELLIS_DPR16X4
     - 1,080
     - ``sim/models/TRELLIS_DPR16X4.sv``
   * - DP16KD
     - 183
     - ``sim/models/DP16KD.sv``
   * - MULT18X18D
     - 36
     - ``sim/models/MULT18X18D.sv``
   * - ODDRX1F, IDDRX1F, IDDRX2F, ODDRX2F, DELAYF
     - 45, 21, 8, 4, 8
     - project models
   * - EHXPLLL, ECLKSYNCB, CLKDIVF, DCCA
     - 4, 2, 2, 2
     - project models
   * - ``$_TBUF_``
     - 16
     - ``sim/signoff/tbuf.sv`` (SDRAM data pins, left by yosys without ``-iopad``)

PFUMX and L6MUX21 appear only without ``-nowidelut``, so their models are checked by the
wide variant of ``cells``. No TRELLIS_IO is made, because the flow does not insert I/O
buffers. The flip-flops use CEMUX ``1``, ``CE`` and ``INV``, CLKMUX ``CLK`` and ``INV``,
SRMODE ``LSR_OVER_CE`` and ``ASYNC``, and REGSET ``RESET`` and ``SET``, and every one of
these settings occurs in the ``cells`` netlists. Every CCU2C has INJECT1 ``NO``.

A flip-flop starts at its REGSET value, which is the value it leaves configuration with
and the way synth_ecp5 keeps initial values. The CCU2C sum is the LUT4 output of each
half exclusive-or the carry in. The carry out is the carry in where the LUT4 output (the
propagate term) is 1, and otherwise the two-input function of A and B in the lowest four
INIT bits (the generate term). The distributed RAM holds word w in ``INITVAL[4w+3:4w]``,
reads without a clock and writes on the WCK edge that WCKMUX selects.

The block RAMs of the design use six settings:

.. list-table::
   :header-rows: 1

   * - Cells
     - Width A / B
     - Output registers A / B
     - Use
   * - 128
     - 9 / 9
     - yes / no
     - accumulator banks
   * - 36
     - 18 / 18
     - yes / yes
     - peak finder snapshot and flags
   * - 9
     - 36 / 36
     - no / no
     - link frame FIFOs and spy FIFO, inferred
   * - 4
     - 9 / 9
     - no / yes
     - Ethernet protocol engine
   * - 4
     - 18 / 18
     - no / no
     - channel map, with initial contents
   * - 2
     - 18 / 18
     - no / yes
     - arbiter

The x36 cells are the pseudo dual-port mode. Port A writes ``{DIB17..0, DIA17..0}`` at
``ADA13..ADA5`` and takes the write enables of its four 9-bit lanes from ``ADA3..ADA0``
(``ADA0`` for bits 8..0), and port B reads the word at ``ADB13..ADB5`` onto
``{DOB17..0, DOA17..0}``. The model keeps the memory as 2,048 words of 9 bits, so an x36
word w is words 4w to 4w+3 and lines up with the x18 and x9 views of the same block. The
inventory accepts width 36 only on both ports, with WEA tied high and WEB tied low, which
is how synth_ecp5 connects it. The ECP5 memory usage guide was not found in the
documentation available here, so the rule was read from the connections that synth_ecp5
makes and confirmed by the ``ram_mix`` check, in which a swapped lane order fails.

INITVAL_00 to INITVAL_3F hold 1,024 words of 18 bits in 20-bit slots, and the 9-bit word
w lies at bit ``20 (w / 2) + 9 (w mod 2)`` of their concatenation. The model loads them,
and the ``ram_mix`` check compares every address of the initialized x4, x9 and x36
memories with the RTL. A block whose INITVAL are all zero starts unknown, so that a read
of a word never written shows up in simulation.

The inventory removes the parameters that yosys gives DP16KD (the pin multiplexers such
as ``CLKAMUX = "CLKA"``, ``WID = 0``) and the GSR parameter of IDDRX1F and ODDRX1F, after
checking that each has its neutral value, because Verilator stops with an internal error
on a parameter that the module does not declare.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - ``cells``, narrow, wide and RAM
     - ``cell_mix.sv``, ``ram_mix.sv``, commit 7d5ac48
     - pass, 40,237 comparisons in each ``cell_mix`` run and 32,096 in ``ram_mix``, 0
       different. ``ram_mix`` also passes under Icarus, with four-state comparison
   * - ``cells-plant`` (CCU2C without its generate term)
     - same
     - check fails as intended, 40,221 of 40,237 comparisons different
   * - ``ram-plant`` (x36 lane enables in reverse order)
     - same
     - check fails as intended, 23,678 of 32,096 comparisons different
   * - ``ram_mix`` with a model that swaps the two 9-bit halves of each INITVAL slot, by hand
     - same
     - fails on the initial contents at address 0
   * - ``netlist``, inventory
     - commit a0d992f
     - pass, 17 cell types, 0 problems
   * - ``netlist``, smoke test ``basic``
     - commit a0d992f
     - pass, 5 frames of 5, 0 errors, 371 us simulated in 155 s. The whole check took 15
       minutes on 3 jobs, 7.8 of them in Verilator
   * - ``netlist-plant`` (flip-flop model that ignores its clock enable)
     - commit 7d5ac48
     - check fails as intended, no ARP reply within 1 ms, run of 1,401 s, 40 minutes in all
   * - ``netlist``, smoke test ``basic``
     - commit 7d5ac48 without a0d992f (default patterns as functions with a case)
     - fails, 5 frames of 5 but no ring in any of them (below)
   * - ``fourstate``
     - commit 7d5ac48
     - fails, Icarus rejects the RTL (below), so the run does not start
   * - ``fourstate``
     - RTL of commit 3a40b0d, check of commit 9134a24
     - pass, 18 output ports known (``sdram_dq`` z while released, never x), 1,074
       handshake signals known, 7 data fields of the protocol engine unknown and not
       counted. 172.6 us simulated in 5.7 minutes on one core
   * - ``fourstate-plant`` (``core_acknowledge`` of ``core_registers.sv`` without its
       reset)
     - same
     - check fails as intended, 4 handshake signals unknown, ``core_acknowledge`` and
       the three that follow it into the Ethernet bridge, 4.4 minutes
   * - ``coverage``
     - commit cd5cc0c, the 23 passing tests of the ``all`` set (``reset_right`` fails and is
       not counted)
     - 93.6 % (3,313 of 3,538 lines), target met, 6.8 minutes on 4 jobs
   * - ``coverage-plant`` (smoke case ``basic`` alone)
     - same
     - check fails as intended, 88.4 % (3,126 of 3,538 lines)

Netlist
-------

Three faults stopped the netlist smoke test, one after the other. The inventory refused
the nine x36 block RAMs, which the model did not handle, and the channel map's INITVAL,
which the model loaded but the inventory still listed as ignored. The recipe then ran
Verilator without building the model, and the run reported a FAIL with exit code 127. The
recipe now runs the generated makefile at ``-O0`` on ``JOBS`` jobs.

The first full run failed: every frame arrived with its header but without rings. The
lane lists of the radius planes had come out of synthesis without their contents, 128 of
the 512 lane RAM cells with any nonzero INITVAL against 486 in a netlist of the earlier
package. To get past Icarus, the default patterns had become functions with a case, and
read_slang evaluates such a case as zero when the function is called from an initial
block, while Verilator and Icarus read it correctly, so every RTL test had passed. The
package now holds each table as one packed vector read by a part select, which all three
tools read correctly, and the netlist smoke test passes.

Four-state run
--------------

Icarus 13 rejected these lines of commit 7d5ac48:

.. list-table::
   :header-rows: 1

   * - File and line
     - Construct
     - Icarus message
   * - ``eth_mac_rx.sv`` 121, ``eth_mac_tx.sv`` 74, ``eth_protocol.sv`` 542, 602, 637
       and 654, ``link_deserializer.sv`` 228 and 323, ``peak_scan.sv`` 396
     - ``state <= c ? A : B`` with enum values
     - ``This assignment requires an explicit cast``
   * - ``register_file.sv`` 100 and 101
     - ``configuration.radius[5*p +: 5] = ...``, part select of a struct member
     - ``sorry: Assignments to part selects of a struct member are not yet supported``
   * - ``peak_scan.sv`` 128, 221, 285 and 508, ``scan_band.sv`` 24 to 27,
       ``scan_neighbor.sv`` 39, 40 and 43
     - variable index into a multidimensional packed array
     - ``A reference to a net or variable ... is not allowed in a constant expression``
   * - ``peak_scan.sv`` 556, 558, 560 and 561
     - the genvar ``k`` in port expressions of ``scan_refine``
     - ``A reference to a net or variable (`k') is not allowed in a constant expression``

By commit 3a40b0d every one of them had been rewritten in its own unit, and
``iverilog -g2012`` builds the top level with the primitive models without an error. The
build log holds 340 notes ``sorry: constant selects in always_* processes are not fully
supported``, 192 of them from the multiplier model. Icarus then makes the block sensitive
to the whole vector, which adds evaluations of a combinational block but changes none of
its values, so the recipe still filters these notes.

The first run on that RTL failed on seven signals of the protocol engine:
``request_command``, ``request_session``, ``request_sequence``, ``request_op_count``,
``request_mac``, ``request_ip`` and ``request_port``. They hold the fields and the sender
of the received request, are loaded only while a request comes in and have no reset.
The compares that read them run freely, but their results are sampled only in the states
that follow a complete request. With idle Ethernet no request arrives, so the fields stay
unknown for the whole window. The name rule had taken them for handshakes. Because they
are data, no reset was added. They are listed with that reason in
``sim/signoff/fourstate_data.txt``, and the report still shows their state. An entry that
names no handshake signal in the dump fails the check, so the list cannot outlive a
rename, and so does an entry without a reason. Both were tried by hand on the dump of
the passing run (an extra entry ``bridge.protocol.request_gone``, and a bare name), and
both gave exit code 1.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - commit 7d5ac48
     - no build, Icarus errors
   * - RTL of commit 3a40b0d, check of commit 3a40b0d
     - fail, 7 of 1,081 handshake signals unknown, all of them request fields
   * - RTL of commit 3a40b0d, check of commit 9134a24
     - pass, 1,074 handshake signals known, 7 data fields not counted
   * - ``fourstate-plant``, same
     - check fails as intended on ``registers.core_acknowledge``

Lines of the passing run (``make -f sim/signoff.mk BUILD=build fourstate``)::

    fourstate_tb: resets released at 151626084 ps
    fourstate_tb: window ends at 172626084 ps
    fourstate_check: 18 output ports, 1074 handshake signals, 7 data fields not checked, 0 failures
    sdram_dq         inout      ok, z while released

The resets of the core and both link sides are released at 151.6 us, after the other
four (``resets 0111000`` at 50, 100 and 150 us), and the window runs from 1 us to 21 us
after that. With idle Ethernet no request or register access takes place, so the check
shows the control logic after reset and at the start of the link traffic, not under
load. The runs were made in a working tree of that commit, not in a clean clone, and the
signoff target as a whole was not run.

The check reads names only. A one-off look at the same dump, which is not part of the
check, found no x during the window on any enable, chip select or reset pin of the 174
DP16KD and 32 MULT18X18D instances (2,694 pins) or on the 39 signals named ``state`` or
ending in ``_state``. The RAMs that the RTL leaves to inference have no such pins in the
RTL run and were not looked at. At the end of the window 13,283 signals were still unknown, 9,146 of them
one bit wide, mostly RAM addresses and outputs, multiplier pipelines and flags computed
from them. They were not examined one by one. Some are flags inside a unit, such as
``slot_settled`` in the ring arbiter, whose indices are cleared on the way into the state
that reads them rather than by reset. The DP16KD model takes an x on ``WEA`` or ``CEA``
as 0, so an unknown write enable would not show up as a corrupted memory, only through
the pin itself.

Coverage
--------

The least covered files are ``encoder_8b10b.sv`` (23.8 %, 15 of 63 lines),
``builder_map.sv`` (27.3 %, 3 of 11), ``link_deserializer.sv`` (65.9 %, 122 of 185),
``link_receiver.sv`` (87.0 %) and ``register_file.sv`` (91.5 %). The uncovered lines of the
first two are the bodies of functions: the code tables of the encoder, called from
continuous assignments, and the constant function that builds the INITVAL of the channel
map. Their line points stay at zero although the functions are used (every output word
is compared, and the map reads back its initial contents), so the figure understates
those two files. In ``link_deserializer.sv`` the eye scan, which starts when a link fails
its check after reset, and the delay-line step pulses are never reached. Files without any
coverage point are the two packages, ``rich_tile.sv``, ``arbiter_ram.sv``,
``arbiter_square.sv``, ``scan_flags.sv`` and ``scan_snapshot.sv``, which hold only wiring
and primitive instances. The uncovered lines are listed in
``build/signoff/coverage/uncovered.txt``.

As one C++ file at ``-O1``, the coverage model did not finish compiling after 22 minutes,
because the primitive models and the testbench were instrumented too. Only ``rtl/`` is
instrumented now (``sim/signoff/coverage.vlt``), and the C++ is compiled in parts on
``JOBS`` jobs.

CI time
-------

CI ran its steps one after the other: the unit and top-level testbenches (15 minutes),
synthesis (8.5 minutes), the pack step and five planted faults, three of which built and
ran the top-level testbench (about 3.5 minutes each). ``scripts/run_tests.py`` now starts
each step as soon as the steps it needs are done and a core is free. Synthesis starts
first, the top-level testbench is built once and its tests run as jobs of their own, each
unit testbench and each planted fault is a step, and the pack step follows synthesis. A
planted fault runs the cheapest check that catches it. F03 and F07 are caught by
``ring_arbiter_tb`` in about 40 seconds. F02 is not caught by ``event_builder_tb``, whose
output FIFO never fills, so it keeps lint and the top-level smoke case. F04 and F05 keep
the pin and clock check.

.. list-table::
   :header-rows: 1

   * - Run
     - Time
     - Longest step
   * - ``HOME=$(mktemp -d) bash .ci/run`` in a clean clone of commit 5dfd9de, steps in
       sequence
     - 35 minutes
     - testbenches, 15 minutes
   * - same, clean clone of commit 7d5ac48, 15 cores, load average 23 to 25 from other
       jobs
     - 12.3 minutes, ``20 passed, 0 failed``
     - synthesis, 11.9 minutes; every other step had ended after 7.5 minutes
   * - ``env -u HOME bash .ci/run``, clean clone of commit 9ae0624, load average 17 to 21
       and a netlist build on 3 cores beside it
     - 14.1 minutes, ``20 passed, 0 failed``
     - synthesis, 13.7 minutes; the rest had ended after 9.1 minutes

In the 12.3-minute run the top-level tests took about three times as long as on a quiet
machine (``basic`` 39 s against 13 s), and ``link_receiver_tb`` (6.5 minutes) and F02
(7 minutes) were the next longest steps. Synthesis sets the CI time, and about a third of
it is spent in ``memory_libmap`` (200 of 517 seconds in one run).

The runner was seen to fail on made-up steps: one failing step, one step that needs it,
and an uncounted failing job ahead of a summary step. It reported both counted failures,
still ran the summary, and ended with ``3 passed, 2 failed`` and exit code 1. A planted
fault that its check misses fails its step, as F02 did on ``event_builder_tb``
(``faults: 1 planted faults not caught``).
