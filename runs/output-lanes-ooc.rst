Output lanes with the test pattern
==================================

The output link gains a PRBS-7 generator per lane, the synchronizers of the lane test bits
and their start toggles, and the ``results_empty`` flag on ``clk_core``. The link was
synthesized alone from the RTL of commit 5c9e29a (before) and of commit cd9da96 (after),
and placed and routed out of context with ``clock_link`` at 80 MHz and ``clock_core`` at
100 MHz, a third above the 60 and 75 MHz at which they run:

.. code-block:: text

   yosys -p 'read_slang --top output_link ecp5_blackbox.sv oddrx2f_stub.sv rtl/tile_pkg.sv
       rtl/sync_bits.sv rtl/reset_crossing.sv rtl/async_fifo.sv rtl/crc16.sv
       rtl/encoder_8b10b.sv rtl/output_link.sv;
       hierarchy -check -top output_link; script flow/compare_map.ys;
       synth_ecp5 -top output_link -nowidelut -json output_link.mapped.json'
   python3 flow/control_sets.py output_link.mapped.json output_link.folded.json --top output_link
   python3 flow/carry_outputs.py output_link.folded.json output_link.json --top output_link
   nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json output_link.json --out-of-context
       --pre-pack clocks.py --seed N --placer static --router router2 --tmg-ripup

Out-of-context packing refuses an ODDRX2F whose output is not a pad, and the simulation
model of the primitive clocks on both edges. The stub therefore takes the four serializer
inputs into flip-flops on ``SCLK`` and drives ``Q`` with their parity, so the figures cover
the fabric up to the serializer, and ``clock_edge`` has no load. The four seeds ran side by
side.

Results
-------

.. list-table:: Maximum frequency after routing (MHz)
   :header-rows: 1

   * - Seed
     - ``clock_link``, before
     - ``clock_link``, after
     - ``clock_core``, before
     - ``clock_core``, after
   * - 1
     - 88.68
     - 92.50
     - 113.38
     - 116.23
   * - 2
     - 86.43
     - 96.94
     - 106.39
     - 107.40
   * - 3
     - 91.40
     - 93.26
     - 100.02
     - 109.81
   * - 4
     - 92.50
     - 86.00
     - 108.60
     - 108.35

Every seed meets both targets before and after. The worst ``clock_link`` paths run from the
crossing's read pointer through the late decision into ``late_toggle``, and on seed 3 after
the change through the CRC. No worst path passes a generator. The worst ``clock_core``
path is the crossing's write side in all eight runs, from the synchronized read pointer
through the Gray decode and the full compare into the write enable:

.. code-block:: text

   Info: Max frequency for clock 'clock_core': 107.40 MHz (PASS at 100.00 MHz)     seed 2, after
   results.read_to_write.stage_2 -> results.committed (CE), 2.87 ns logic, 6.44 ns routing

The first form of ``results_empty`` (commit e3b9488) compared the binary read pointer with
the write pointer and took the write handshake as a term. It loaded that path, and seeds 2
and 3 gave 99.57 and 99.30 MHz on ``clock_core``. The committed form compares the Gray
write pointer with the synchronized Gray read pointer and takes the offered word
(``result_valid``) instead of the handshake. The flag then stays low while a word waits at
the input, which can only delay the moment at which the tile counts as empty.

The first generators kept a block position per lane and chose the comma themselves. That
form (commit 48bedde) took 1,194 cells and 445 flip-flops. The lanes now share one block
position, a lane joins at the next block, and the idle slots of the framing are the
pattern's commas, so only the data characters pass a new multiplexer input.

.. list-table:: Utilization
   :header-rows: 1

   * - RTL
     - LUT4 (yosys)
     - CCU2C (yosys)
     - TRELLIS_COMB (nextpnr)
     - TRELLIS_FF
   * - commit 5c9e29a
     - 772
     - 59
     - 1,047
     - 369
   * - commit 48bedde
     - 889
     - 70
     - 1,194
     - 445
   * - commit cd9da96
     - 877
     - 61
     - 1,162
     - 434

The change adds 115 packed cells and 65 flip-flops. The flip-flops are mostly the four
7-bit generator states, the shared 5-bit block position, the 16 synchronizer flip-flops,
the toggles taken, the lane flags and ``results_empty``.

What was not checked
--------------------

The serializers, the edge clock and the pins are not timed here, and hold times were not
analysed. The crossings of the test bits are bounded in the clock and reset plan (section
Clock crossings) and are not routed until the next full run. The full-size run with this RTL has not been made.
