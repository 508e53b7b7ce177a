Event builder out of context
============================

The event builder (``event_builder`` with ``builder_map``) was synthesized alone and
placed and routed out of context at 100 MHz, a margin over the 75 MHz of ``clk_core``.
The DP16KD behavioural model was read as a black box::

    yosys -p 'read_slang --top event_builder --blackboxed-module DP16KD \
        sim/models/DP16KD.sv rtl/builder_map.sv rtl/event_builder.sv;
        synth_ecp5 -nowidelut -top event_builder -json event_builder.json'
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json event_builder.json \
        --out-of-context --freq 100 --seed N

.. list-table:: Final result
   :header-rows: 1

   * - Seed
     - Fmax after placement (MHz)
     - Fmax after routing (MHz)
   * - 1
     - 103.57
     - 106.53
   * - 2
     - 100.61
     - 104.22

.. list-table:: Synthesis
   :header-rows: 1

   * - Cell
     - Count
   * - LUT4
     - 1,973
   * - CCU2C
     - 918
   * - TRELLIS_FF
     - 2,115
   * - DP16KD
     - 4

Counted as LUT4, with a CCU2C as two, the builder takes about 3,800 LUT4 against the
architecture's estimate of 2,600. The 32 link counters of 32 bits take 1,024 of the
flip-flops and about half of the carry cells. The synthesized netlist holds the identity
map in the INITVAL parameters of its four DP16KD, checked by a script that decodes every
18-bit word of the JSON netlist (4 blocks of 1,024 entries, all matched).

The first version closed at 26.6 MHz. Its next event number came from a sequential
minimum over the eight links, fed by the subtraction ``number - E`` and followed by the
addition back to ``E`` in one cycle. The fixes came one path at a time.

.. list-table:: Timing history on seed 1
   :header-rows: 1

   * - Change
     - Fmax (MHz)
   * - first version
     - 26.6
   * - head numbers compared one cycle after they appear, minimum as a tree
     - 45.1
   * - adoption and step trees fed only from registers, two levels per cycle
     - 56.3
   * - idle flag per drain counter, spy decision moved to a setup cycle after the header
     - 73.2
   * - loss test registered, last beat and descriptor leave a cycle after the close
     - 82.3
   * - map entry registered straight out of the EBR
     - 91.2
   * - compare flags registered, missed-event counter updated a cycle late
     - 74.3
   * - compare trees one level per cycle, adoption offsets compared unsigned with the
       sign bit flipped
     - 106.5

The 74.3 MHz row had the adoption tree as its critical path after a placement change.
The last critical path on seed 2 runs from the registered loss test through the
survivor set and the close decision into the miss counters (9.6 ns).

The close and the adoption now wait until the set of heads has been still for four
cycles, so that the registered trees have caught up. This adds up to five cycles to every
event, against 1,875 cycles between events at 40 kHz.

Hold times were not examined, and no other seed was run. The in-context placement inside
the full design has not been run by this record.
