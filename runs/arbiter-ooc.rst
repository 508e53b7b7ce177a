Ring arbiter out of context
===========================

The ring arbiter was placed and routed alone to see how much margin its recount datapath
and candidate search leave above the 75 MHz core clock. The target was 100 MHz, a third
above the core clock, with every port left unplaced.

Commands, from the repository root::

    yosys -p 'read_slang --top ring_arbiter --blackboxed-module DP16KD --blackboxed-module MULT18X18D
              sim/models/DP16KD.sv sim/models/MULT18X18D.sv rtl/tile_pkg.sv rtl/arbiter_ram.sv
              rtl/arbiter_square.sv rtl/arbiter_hit_store.sv rtl/arbiter_candidates.sv
              rtl/arbiter_recount.sv rtl/arbiter_strip.sv rtl/ring_arbiter.sv;
              hierarchy -check -top ring_arbiter;
              synth_ecp5 -nowidelut -top ring_arbiter -json build/arbiter/ring_arbiter.json'
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 100
                 --json build/arbiter/ring_arbiter.json --seed N [--placer static]

Synthesis takes 14 s. Each nextpnr run takes about one minute on one core, and the four
runs below went side by side, three at a time.

Utilization
-----------

.. list-table::
   :header-rows: 1

   * - Resource
     - Yosys
     - nextpnr
     - Estimate in the requirements
   * - LUT4
     - 1,039 LUT4 and 859 CCU2C (2,757 LUT4)
     - 3,741 TRELLIS_COMB
     - 2,800
   * - Distributed RAM
     - 93 TRELLIS_DPR16X4
     - 93 TRELLIS_RAMW
     -
   * - FF
     - 1,783
     - 1,783
     -
   * - EBR
     - 2 DP16KD
     - 2
     - 2
   * - MULT18X18D
     - 32
     - 32
     - 32

The recount datapath alone (``arbiter_recount``, synthesized as its own top) is 720 CCU2C,
339 LUT4, 48 TRELLIS_DPR16X4 and 963 FF. Each of its sixteen lanes has two 12-bit
subtractors, a 22-bit adder and two 22-bit comparators, so the carry chains of the lanes
make up most of the unit. The distributed RAM holds the working copy of the hits
(48), the candidate keys (12), the event descriptors (13), the ring words (11), the
pattern limits (5) and the stripped marks (4). The TRELLIS_COMB count of nextpnr includes
the 372 LUTs of the distributed RAM. The other 612 above the yosys LUT4 equivalent were
not traced.

Timing
------

The netlist is the same for all four runs.

.. list-table::
   :header-rows: 1

   * - Seed
     - Placer
     - Fmax (MHz)
     - Run time
   * - 1
     - heap
     - 124.01
     - 1:07
   * - 2
     - heap
     - 115.92
     - 1:16
   * - 3
     - heap
     - 133.26
     - 0:58
   * - 1
     - static
     - 118.65
     - 1:18

Every run meets 100 MHz. The worst path of each run is the search for the weakest kept
candidate, from the key RAM through a 23-bit comparison into the enables of the search
registers (seed 2)::

    clk-to-q  0.46  0.46 Source candidates.keys.0.6_DO_TRELLIS_FF_Q_DI_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_2.Q
       setup  0.00  8.63 Source candidates.scan_weakest_key_TRELLIS_FF_Q_8.CE
    2.85 ns logic, 5.77 ns routing

Failed runs and fixes
---------------------

The first netlist did not route. Constant zeros on the cascade inputs (SRIA, SRIB) of
the 32 multipliers could not be reached by the router (``Failed to find a route for arc
362 of net $PACKER_GND_NET``) in any of three runs. The cascade inputs and the unused
clock, enable and reset pins of the multipliers are now left open.

The second netlist routed at 63.00 MHz (seed 1). Its worst path was the table of pattern
limits, where the radius multiplexer, a shift-and-add square and the limit adders sat in
one cycle. The square is now a 32-entry table and the refresh is three stages deep.

The third netlist routed at 91.73 MHz (seed 1) and 98.68 MHz (seed 2). Both candidate
store reads started at the DP16KD output without its output register, whose clock-to-out
of 5.05 ns left about 5 ns for the comparison that followed. Both block RAMs now use
``REGMODE_B = "OUTREG"``, and the hit store and the recount issue were given one more
cycle of read latency.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Seed 1
     - Seed 2
     - Worst path
   * - constant cascade inputs
     - did not route
     - did not route
     - (66.53 MHz estimated after placement)
   * - single-cycle limit table
     - 63.00
     -
     - limit table refresh
   * - block RAM without output register
     - 91.73
     - 98.68
     - candidate RAM output to the strip root
   * - final
     - 124.01
     - 115.92
     - weakest-candidate search

The generated black-box file of the project (``scripts/gen_blackbox.py``) declares no
outputs on DP16KD, which left both block RAMs without drivers in the first synthesis.
The runs above read the simulation models as black boxes instead.

Not checked
-----------

Hold time is not reported by nextpnr for this run. The ports are unplaced, so the paths to
and from the neighboring units are not timed, and the clock is the single 100 MHz
default rather than the generated constraint file.
