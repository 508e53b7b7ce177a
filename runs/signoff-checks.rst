Release checks: netlist smoke test, four-state run and line coverage
=====================================================================

The three release checks, and a check of the cell models that the netlist run relies
on, run from ``sim/signoff.mk`` outside CI, with their outputs under ``build/signoff/``::

    make -f sim/signoff.mk BUILD=build cells       # cell models against RTL
    make -f sim/signoff.mk BUILD=build netlist     # smoke test on the synthesized netlist
    make -f sim/signoff.mk BUILD=build fourstate   # Icarus run from reset, no unknown control
    make -f sim/signoff.mk BUILD=build coverage    # line coverage of rtl/*.sv, target 90 %
    make -f sim/signoff.mk BUILD=build signoff     # all four, one PASS or FAIL line each

The targets ``cells-plant``, ``netlist-plant``, ``fourstate-plant`` and
``coverage-plant`` run each check on a bad input and pass only when the check fails on it
for the planted reason.

The runs recorded here were made while the RTL was still changing. The netlist and the
four-state runs therefore used copies of ``rtl/`` taken at one moment, and the copy used
under Icarus carried the changes listed below. Every figure names the input it came from.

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
       20,000 random cycles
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
     - no output port is x or z, no inout port is x, and no signal below the top level
       whose name holds the word valid, ready, request, acknowledge, req or ack is x or z
   * - ``coverage``
     - ``tile_tb`` is built with ``--coverage-line`` and runs every test of the ``all``
       set of ``sim/sim.mk``. ``verilator_coverage`` merges the runs and
       ``scripts/coverage_report.py`` counts the lines of ``rtl/*.sv`` only
     - at least 90 % of the lines that carry a coverage point were reached

A line counts as covered when its line coverage point was reached at least once (the
lcov ``DA`` record of the line is nonzero). Failing tests are counted, because the
coverage build writes its data before it exits on ``$fatal``, and the report lists the
exit code of every run.

Cell models
-----------

``synth_ecp5`` gives these cells for the whole design (netlist of the RTL copy of 13:01):

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Model
   * - LUT4
     - 58,443
     - ``sim/models/LUT4.sv``
   * - TRELLIS_FF
     - 51,139
     - ``sim/models/TRELLIS_FF.sv``
   * - CCU2C
     - 10,472
     - ``sim/models/CCU2C.sv``
   * - TRELLIS_DPR16X4
     - 2,417
     - ``sim/models/TRELLIS_DPR16X4.sv``
   * - DP16KD
     - 147
     - ``sim/models/DP16KD.sv``
   * - ODDRX1F, IDDRX1F
     - 45, 21
     - project models
   * - MULT18X18D
     - 34
     - ``sim/models/MULT18X18D.sv``
   * - IDDRX2F, ODDRX2F, DELAYF
     - 8, 4, 8
     - project models
   * - EHXPLLL, ECLKSYNCB, CLKDIVF
     - 4, 2, 2
     - project models
   * - ``$_TBUF_``
     - 16
     - ``sim/signoff/tbuf.sv`` (SDRAM data pins, left by yosys without ``-iopad``)

PFUMX and L6MUX21 appear only without ``-nowidelut``, so their models are checked by the
wide variant of ``cells``. No TRELLIS_IO is made, because the flow does not insert I/O
buffers. The flip-flops use CEMUX ``1``, ``CE`` and ``INV``, CLKMUX ``CLK`` and ``INV``,
SRMODE ``LSR_OVER_CE`` and ``ASYNC``, and REGSET ``RESET`` and ``SET``, and every one of
these settings occurs in the ``cells`` netlists. Every CCU2C has INJECT1 ``NO``.

The models follow the documented function of each cell. A flip-flop starts at its
REGSET value, which is the value it leaves configuration with and the way synth_ecp5
keeps initial values. The CCU2C sum is the LUT4 output of each half exclusive-or the carry
in. The carry out is the carry in where the LUT4 output (the propagate term) is 1, and
otherwise the two-input function of A and B in the lowest four INIT bits (the generate
term). The distributed RAM holds word w in ``INITVAL[4w+3:4w]``, reads without a clock and
writes on the WCK edge that WCKMUX selects.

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
   * - ``cells``, narrow and wide
     - ``cell_mix.sv``
     - pass, 40,237 comparisons each, 0 different
   * - ``cells-plant`` (CCU2C without its generate term)
     - ``cell_mix.sv``
     - check fails as intended, 40,221 of 40,237 comparisons different
   * - ``netlist``, inventory
     - RTL copy of 13:01 and ``rtl/`` of 15:20
     - fails, the same 3 problems in both (below)
   * - ``netlist``, smoke test ``basic``
     - RTL copy of 13:01 (first peak finder), DP16KD model with the two missing features added in the build
       folder
     - pass, 5 frames of 5, 0 errors, 371 us simulated in 147 s, build 24 min
   * - smoke test with a flip-flop model that ignores CE (the change ``netlist-plant``
       makes)
     - same
     - check fails as intended, no ARP reply within 1 ms, 0 frames of 5, time-out after
       4,000 us, exit 1
   * - ``fourstate``
     - ``rtl/`` at 15:40
     - fails, Icarus rejects the RTL (below)
   * - ``fourstate``
     - RTL copy of 12:46 (first peak finder), changed for Icarus
     - pass, 17 output ports and 1,073 handshake signals, none unknown in the window from
       152.6 us to 172.6 us
   * - ``fourstate`` on a planted copy (``core_acknowledge`` without reset)
     - same copy
     - check fails as intended, 4 signals unknown: ``dut.registers.core_acknowledge`` and
       its three synchronized copies in the bridge
   * - ``coverage``
     - ``rtl/`` at 13:58, all 22 tests of the ``all`` set, every one of them failing
     - 87.6 % (3,028 of 3,458 lines), target missed
   * - ``coverage``
     - ``rtl/`` at 16:05, all 24 tests of the ``all`` set, every one of them failing
     - 87.8 % (3,035 of 3,458 lines), target missed, 6.3 minutes on two jobs
   * - ``coverage-plant`` (smoke case ``basic`` alone)
     - ``rtl/`` at 15:00
     - check fails as intended, 81.6 % (2,820 of 3,458 lines)

Netlist
-------

``make -f sim/signoff.mk BUILD=build netlist`` on ``rtl/`` of 15:20 synthesized the
design in 8.5 minutes (81,635 cells, now with the compact peak finder: 39,330 LUT4,
34,210 TRELLIS_FF, 6,683 CCU2C, 1,080 TRELLIS_DPR16X4, 183 DP16KD, 36 MULT18X18D and two
DCCA) and stopped at the inventory, which reports::

    netlist_cells: DP16KD: DATA_WIDTH_A=36 not handled by the model (9 cells)
    netlist_cells: DP16KD: DATA_WIDTH_B=36 not handled by the model (9 cells)
    netlist_cells: DP16KD: initial contents set, but ignored by the model (4 cells)

All three come from the DP16KD model, which is not part of these checks. The nine 512 x 36
FIFO memories (eight link frame FIFOs and the output FIFO) are inferred, and yosys maps
each to one DP16KD in its pseudo dual-port x36 mode. In that mode port A writes and port
B reads. The write address is ``ADA13..ADA5``, ``ADA3..ADA0`` are the byte enables of the
four 9-bit lanes, the data are ``DIB17..0`` over ``DIA17..0``, and the read data leave on
``DOB17..0`` over ``DOA17..0``. The four blocks of the default channel map carry the map
in INITVAL, where the 9-bit word w lies at bit ``20 (w / 2) + 9 (w mod 2)`` of the
concatenation ``INITVAL_3F ... INITVAL_00`` (two words and two unused bits per 20 bits).
Both rules were read from small netlists and confirmed by running them against their RTL.
A 512 x 36 memory gave equal outputs on 20,000 random cycles, and every address of
initialized 4096 x 4, 512 x 9 and 4096 x 13 memories read back equal.

With a DP16KD model that has these two features, kept in the build folder only, the
smoke test passes on the netlist. The same model also makes the RTL smoke test pass: with
the project model the RTL run fails with ``MAP[000] reads 00000000 after power-up, the
default map gives 00001000``, because ``builder_map`` instantiates its DP16KD with the
identity map in INITVAL and the model ignores it.

Verilator needed 24 minutes to build the netlist testbench (10 minutes of Verilation,
14 minutes of C++ on one job) and 5.5 GB of memory. The first build, with the
``-fno-inline`` of ``sim/sim.mk``, was stopped after 36 minutes of Verilation and 12
minutes spent on the precompiled header, because every parameter set of a cell became a
class of its own (4,303 C++ files). The netlist build therefore inlines the cells and
compiles the C++ without optimization.

Four-state run
--------------

Icarus 13 rejects the present RTL. The constructs below were found on ``rtl/`` of 15:40
by changing each one in a copy and compiling again, and each needs a change in its own
file:

.. list-table::
   :header-rows: 1

   * - File
     - Construct
     - Icarus message
   * - ``default_patterns_pkg.sv`` (generated by ``model/patterns.py``), used in
       ``plane_lanes.sv`` and ``register_file.sv``
     - array parameters, unpacked or packed
     - ``sorry: unpacked array parameters are not supported yet``
   * - ``eth_mac_rx.sv``, ``eth_mac_tx.sv``, ``eth_protocol.sv`` (four places),
       ``link_deserializer.sv`` (two), ``sdram_controller.sv``, ``peak_scan.sv``
     - ``state <= c ? A : B`` with enum values
     - ``This assignment requires an explicit cast``
   * - ``register_file.sv``
     - ``configuration.radius[5*p +: 5] = ...`` (part select of a struct member)
     - ``sorry: Assignments to part selects of a struct member are not yet supported``
   * - ``peak_scan.sv``
     - ``(k == 0 || ...)`` with the genvar k in an input port expression
     - ``A reference to a net or variable (`k') is not allowed in a constant expression``
   * - ``peak_scan.sv`` (four places), ``scan_band.sv``, ``scan_neighbor.sv``
     - variable index into a multidimensional packed array
     - ``Array index expressions must be constant here``
   * - ``trigger_core.sv``
     - ``plane_stage_ready`` used before its declaration
     - ``Unable to bind wire/reg/memory``

The copy of 12:46 predates ``peak_scan`` and its ``scan_*`` units, so the present peak
finder has not been run under Icarus at all. The run takes about 6 minutes, most of it
the 152 us until the clock monitor releases the core and link resets.

Two project models needed attention. ``sim/models/MULT18X18D.sv`` failed under Icarus
(``%cmp/u operand width mismatch``) while its register selector took the setting as a
``string``. The model now takes a 32-bit vector and runs under both simulators, so no
variant is kept. ``sim/models/sdram_model.sv`` keeps its memory and its read beats in
associative arrays, which Icarus 13 does not have. ``sim/models/icarus/sdram_model.sv``
is the same model with a direct-mapped window of 64K words, each with an address tag,
and a ring of 16 read beats. A write that would evict another address is reported as a
model error. ``sim/signoff.mk`` takes a model from ``sim/models/icarus/`` where one of the
same name exists.

Coverage
--------

Every one of the 24 tests failed on the RTL of 16:05, all of them with the empty channel
map described under Netlist, so the figure of 87.8 % measures runs that find no rings.
The largest gaps were in ``ring_arbiter.sv`` (59 %), ``scan_lists.sv`` (58 %),
``scan_refine.sv`` (46 %), ``scan_round.sv`` (25 %) and ``encoder_8b10b.sv`` (24 %). The
uncovered lines are listed in ``build/signoff/coverage/uncovered.txt``. Files without
any coverage point (packages, ``rich_tile.sv`` with its wiring, ``arbiter_square.sv``
with its multiplier instances, and files no longer in the design) are listed as such.

Not run
-------

No check was run from a clean checkout or on one and the same state of ``rtl/``. The
``netlist`` smoke test with the tree's own DP16KD model was not run, because the inventory
stops it first. The targets ``netlist-plant`` and ``fourstate-plant`` were not run as
such, since they need the same fixes as the checks they plant into. Their faults were
run by hand through the same recipes: the flip-flop model on the netlist of 13:01 with the
completed DP16KD model, and the reset-less register on the Icarus copy of 12:46 through
``make -f sim/signoff.mk fourstate FOURSTATE_RTL=...``. ``cells-plant`` and
``coverage-plant`` were run as targets.
