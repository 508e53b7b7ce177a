Radius plane out of context
===========================

One radius plane (``radius_plane`` with ``PLANE = 6``, the plane with the longest lane
lists) is synthesized with ``yosys read_slang`` and ``synth_ecp5 -nowidelut`` and placed
and routed alone with ``nextpnr-ecp5 --85k --package CABGA554 --speed 7
--out-of-context --freq 100``. The plane runs on ``clk_core`` at 75 MHz in the tile, so
the 100 MHz constraint leaves a third of margin for the placement of eight planes beside
the peak finder. ``flow/ooc_plane.sh heap`` and ``flow/ooc_plane.sh static``, run from
the repository root, place three seeds side by side and fail when any seed misses
100 MHz. A copy of the script set to 160 MHz failed as expected (152.1 MHz on seed 1).

Results
-------

.. list-table:: Final netlist, three seeds per placer
   :header-rows: 1

   * - Placer
     - Seed
     - Fmax (MHz)
     - Placer wirelength
     - Place (s)
     - Route (s)
   * - heap
     - 1
     - 152.1
     - 16,595
     - 9.0 + 25.6
     - 6.9
   * - heap
     - 2
     - 144.5
     - 17,705
     - 10.7 + 26.7
     - 7.5
   * - heap
     - 3
     - 150.2
     - 18,404
     - 9.5 + 23.4
     - 8.8
   * - static
     - 1
     - 148.9
     - 12,248
     - 23.2
     - 7.8
   * - static
     - 2
     - 141.8
     - 13,038
     - 18.9
     - 7.3
   * - static
     - 3
     - 143.5
     - 15,571
     - 3.4
     - 7.7

Heap placement is the analytic placer followed by the annealing refinement. Synthesis
takes 13 s, and three seeds side by side take 60 s of wall time with heap and 78 s with
static. The static placer gives about a quarter less wirelength and 3 to 5 MHz less
Fmax on this block.

.. list-table:: Utilization of one plane
   :header-rows: 1

   * - Resource
     - Used
     - Share of the plane budget
   * - LUT4, total
     - 3,780
     - 3,900
   * - LUT4, logic
     - 2,472
     -
   * - LUT4, carry (318 CCU2C)
     - 636
     -
   * - LUT4, distributed RAM (112 DPR16X4)
     - 672
     -
   * - FF
     - 2,265
     -
   * - DP16KD
     - 16
     - 16

The distributed RAM holds the sixteen lane lists (64 DPR16X4), the hit FIFO of 64 hits
(16) and the sixteen skid buffers of 16 entries (32).

Critical paths
--------------

On the final netlist the bank loop is no longer the worst path. The worst seed (heap 2)
ends in the host readback of the pattern lists, through the lane read address
multiplexer, the distributed RAM and the 16:1 lane multiplexer::

    clk-to-q  0.46  0.46 Source issue_TRELLIS_FF_Q.Q
    routing   1.64  2.10 Net issue (48,6) -> (29,5)
    logic     0.21  2.31 Source lanes.read_index_LUT4_Z_1.F
    routing   1.14  3.46 Net lanes.read_index[1] (29,5) -> (30,6)
    logic     0.21  3.66 Source lanes.lane[15].list.0.1$DPRAM_COMB0.F
    ...
    setup     0.00  6.92 Source lanes.pattern_read_data_TRELLIS_FF_Q_3.DI
    1.50 ns logic, 5.42 ns routing

The best seed (heap 1) ends in the room flag of one skid buffer (skid count, carry
chain, compare), 6.57 ns. The bank loop runs from the EBR output register through one
LUT and an eight-bit carry chain into the write data of port B. With the output
register the EBR clock-to-output is 0.80 ns instead of 4.80 ns without it (speed 7), and
that choice is what lets the loop close with room at 100 MHz.

Changes between runs
--------------------

.. list-table:: Heap placer, seed 1 unless a range is given
   :header-rows: 1

   * - Netlist
     - LUT4
     - FF
     - Fmax (MHz)
     - Worst path
   * - first build: 4:1 rotation multiplexers, sweep counter in every bank
     - 4,006 (from the synthesis counts)
     - 2,416
     - 125.1
     - hit FIFO count from the last-entry compare of the sequencer
   * - barrel rotation, one sweep counter, registered last-entry flag
     - 3,656
     - 2,221
     - 138.4
     - bank loop, EBR output through two LUT levels and the carry chain
   * - one LUT behind the EBR output, single carry chain
     - 3,775
     - 2,221
     - 148.2
     - clear select, one register shared by all sixteen banks
   * - clear select taken from each bank's own pop (final)
     - 3,780
     - 2,265
     - 144.5 to 152.1
     - pattern readback or skid room flag
   * - final, with the two-level select kept instead
     - 3,683
     - 2,265
     - 132.0 to 138.8
     - bank loop

The first build spent three LUT4 per bit on every 4:1 rotation multiplexer, because
``-nowidelut`` leaves no PFU multiplexer. Two levels of 2:1 multiplexers per rotation
use two, and together with one shared sweep counter this saved 350 LUT4. Its worst path
ran from the sequencer's entry compare through the FIFO read into the FIFO count, which
the registered last-entry flag removed.

The bank loop first had the forwarding select as two LUT levels between the EBR output
and the carry chain. Since the selects are one-hot, the new count is now the sum of the
masked bank word and the masked forwarded count plus one, in one carry chain, so the
EBR output passes a single LUT. This costs about 100 LUT4 per plane and gives 12 MHz.

Synthesis merged the clear select of all sixteen banks into one register, because every
bank derives it from ``scan_read`` and the sweep. That register then drove every loop
adder of the plane and became the worst path. The clear select is now taken from each
bank's own pop, which synthesis cannot merge.

Failed and unchecked
--------------------

The stub generator ``scripts/gen_blackbox.py`` gives the DP16KD stub inputs only, and
synthesis then drops the sixteen EBRs. The plane flow reads the project's own DP16KD
model as a black box instead (``--blackboxed-module DP16KD``), because this read_slang
refuses ``--ignore-unknown-modules``.

nextpnr reports no hold analysis for these runs, so hold is unchecked here. Out of
context the ports carry no input or output delay, so the paths from ``scan_address``,
``scan_read`` and ``hit_valid`` into the banks and the hit FIFO are not judged against
the units that drive them, and ``scan_counts`` leaves straight from the EBR output
registers. In the tile these paths run to the peak finder and the event builder and
must be checked on the first routed top level. There, synthesis will also merge the
identical control registers of the eight planes (sweep counter, scan controls), which
makes them chip-wide nets.

Configuration values
--------------------

Once every register carries its configuration value, yosys no longer merges the
read-address register of a distributed RAM into its read port ("address FF has
fully-defined init value, not supported"). The skid memories of the accumulator banks
then keep their address registers in front of the DPR16X4 instead of a data register
behind it, and the whole design synthesizes to 512 fewer flip-flops and 512 fewer LUT4 in
those memories. ``flow/ooc_plane.sh static`` was run on commit 6071a39 and on the
configuration values (commit bb5b5d6), three seeds each side by side:

.. list-table:: Radius plane out of context at 100 MHz, static placer (MHz)
   :header-rows: 1

   * - RTL
     - Seed 1
     - Seed 2
     - Seed 3
   * - commit 6071a39
     - 155.76
     - 161.73
     - 155.04
   * - configuration values, commit bb5b5d6
     - 164.99
     - 155.96
     - 157.65

The spread of the two sets overlaps, so the change was taken without a change to the
banks. The plane flow does not fold control sets, and hold was not checked.
