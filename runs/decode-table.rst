Link receiver decode table
==========================

Each link receiver decoded its character twice, once for each running disparity, with a
``decoder_8b10b`` that encodes the result again to check it. The whole decode is a
function of the 10-bit character, so it now comes from ``decode_table``, a ROM of 1024
entries of 15 bits in one DP16KD per receiver. The ROM is filled at elaboration from
functions in the module. Its address is the value that the character register used to be
loaded with, so the block RAM's address register takes the place of that register and
every register after it keeps its timing.

Wrong table from synthesis
--------------------------

The first version (commit b63fcb5) read its 5b/6b and 3b/4b tables through ``case``
statements in the functions called from the initial block. Verilator and Icarus filled the table correctly,
and ``link_receiver_tb`` and the tile tests passed, but yosys-slang unrolls that block and
took the default item of every ``case``. The synthesized table had its data bits tied to
``8'hFF`` and wrong flags in 470 of the 1024 entries. The error showed only when the table
was synthesized alone and its netlist was simulated against the RTL for every code:

.. code-block:: text

   netlist compare: 1024 codes, 916 mismatches, 470 in the upper 7 bits

The tables are now packed constants read by part-select, and the two inverse tables are
localparams from constant functions. The same netlist comparison then gave no mismatch.
Loops in those functions are avoided as well, because the unrolled block has a limit of
4000 loop passes (``unroll limit of 4000 exhausted`` when the inverse tables were searched
inside the block).

Equivalence with the old decoder
--------------------------------

The three comparisons below were run once on commit f1ae648. Their testbenches are not
part of the repository.

.. list-table::
   :header-rows: 1

   * - Comparison
     - Result
   * - table against the two ``decoder_8b10b`` instances, every output, all 1024 codes,
       Icarus and Verilator
     - no difference (464 codes are valid for at least one disparity); a copy of the
       table of commit b63fcb5 with the 5b/6b code of D.21 changed gave 12 mismatches
   * - table synthesized alone (``synth_ecp5 -nowidelut``, one DP16KD) against the RTL,
       all 1024 codes
     - no difference
   * - new ``link_deserializer`` against the one of commit 9718475, same serial stream,
       every output compared every ``sclk_link`` cycle, three seeds of 2.4 million cycles
       with clean, noisy and very noisy stretches, disparity flips, bit slips and link
       resets
     - no difference; the planted D.21 table gave 1.8 million differing cycles

The deserializer comparison used a copy of the IDDRX2F model whose aperture draws depend
on the time only, so that both instances see the same samples.

The smoke test ``basic`` also passed on the synthesized netlist of the whole design
(the netlist flow of ``sim/signoff.mk`` on the ``make synth`` output of commit f1ae648),
so the eight tables in block RAM decode the link streams.

Synthesis
---------

``make synth`` and ``make pack`` of the whole design, cell counts from
``build/synth/utilization.txt`` and logic cells from the packer's utilisation:

.. list-table::
   :header-rows: 1

   * - Cell
     - Commit 9718475
     - Commit f1ae648
     - Change
   * - LUT4
     - 42,471
     - 41,325
     - -1,146
   * - CCU2C
     - 8,675
     - 8,634
     - -41
   * - DP16KD
     - 183
     - 191
     - +8
   * - TRELLIS_FF
     - 38,242
     - 38,122
     - -120
   * - logic cells after packing (of 83,640)
     - 74,151 (88 %)
     - 72,859 (87 %)
     - -1,292

That is 143 LUT4, 5 CCU2C, 15 flip-flops and about 160 logic cells per receiver. The gain
is well below the estimate of about 430 logic cells per receiver from the two decoders
taken apart, because synthesis had already shared most of their logic. All eight tables
are mapped to block RAM (``mapping memory ... deserializer.decode.rom via $__DP16KD_`` in
the synthesis log).

Receiver timing
---------------

``link_receiver`` was synthesized and placed alone as in the link timing record, with the
same unit-level options and ``receiver.lpf`` (``clock_link`` at 80 MHz, ``clock_core`` at
100 MHz):

.. code-block:: text

   yosys -p 'read_slang --top link_receiver ecp5_blackbox.sv rtl/tile_pkg.sv rtl/crc16.sv
     rtl/sync_bits.sv rtl/reset_crossing.sv rtl/decode_table.sv rtl/link_deserializer.sv
     rtl/frame_fifo.sv rtl/link_receiver.sv;
     synth_ecp5 -nowidelut -top link_receiver -json receiver.json'
   nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json receiver.json --lpf receiver.lpf
     --lpf-allow-unconstrained --allow-fabric-eclk --freq 80 --seed N --placer static
     --router router2

.. list-table:: Maximum frequency (MHz) and cells
   :header-rows: 1

   * - Run
     - clock_link (target 80)
     - clock_core (target 100)
     - TRELLIS_COMB
     - TRELLIS_FF
     - DP16KD
   * - commit 9718475, seed 1
     - 82.56
     - 105.50
     - 1167
     - 550
     - 1
   * - commit 9718475, seed 2
     - 82.32
     - 116.33
     - 1167
     - 550
     - 1
   * - commit f1ae648, seed 1
     - 103.35
     - 124.46
     - 1017
     - 535
     - 2
   * - commit f1ae648, seed 2
     - 98.00
     - 119.49
     - 1017
     - 535
     - 2

The runs of commit 9718475 repeat the figures of the link timing record exactly. The
decode no longer sets the ``clock_link`` limit. The critical paths now run through the
frame parser:

.. code-block:: text

   seed 1 clock_link:  deserializer.symbol_data -> fifo.memory DIA16          9.68 ns
   seed 2 clock_link:  crc -> length check -> byte_index and word enable      10.20 ns

What was not checked
--------------------

``decoder_8b10b`` stays in ``rtl/``, because ``output_link_tb`` uses it to check the
encoder of the output link. Place and route of the whole tile was not run. The block RAM
rows of the link regions in the floorplan now also hold the eight decode tables, which
was not tried with the regions on.
