Counter bank of 88 words
========================

The counter bank grows from 72 to 88 words for ``LINK_SCANS`` and ``LINK_DROPS``. Its round
is one word longer per counter, the slot decode gains a group of eight, and the sixteen
new counters bring their arrival registers and pending counts. The bank was synthesized
alone at 72 words from the RTL of commit 745fb11 and at 88 words from that of commit
e9a1c33, and placed and routed out of context with its clock at 100 MHz, a third above
the 75 MHz of ``clk_core``:

.. code-block:: text

   yosys -p 'read_slang --top counter_bank -G COUNTERS=88 ecp5_blackbox.sv
       rtl/tile_pkg.sv rtl/default_patterns_pkg.sv rtl/*.sv;
       hierarchy -check -top counter_bank; script flow/compare_map.ys;
       synth_ecp5 -top counter_bank -nowidelut -json counter_bank.mapped.json'
   python3 flow/control_sets.py counter_bank.mapped.json counter_bank.folded.json --top counter_bank
   python3 flow/carry_outputs.py counter_bank.folded.json counter_bank.json --top counter_bank
   nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json counter_bank.json --out-of-context
       --pre-pack clocks.py --seed N --placer static --router router2 --tmg-ripup

The run of commit 745fb11 leaves out ``-G COUNTERS=88`` and takes the module's default of
72, the size that ``trigger_core`` gave it. ``clocks.py`` holds
``ctx.addClock("clock", 100.0)``. Seeds 1 to 3 ran side by side, 22 to 26 s each.

Results
-------

.. list-table:: Maximum frequency after routing, target 100 MHz (MHz)
   :header-rows: 1

   * - Seed
     - 72 words (745fb11)
     - 88 words (e9a1c33)
   * - 1
     - 113.96
     - 112.96
   * - 2
     - 114.10
     - 114.04
   * - 3
     - 113.13
     - 115.73

Every seed meets 100 MHz before and after. The worst path is the same in all six runs:
the stored count from the round's block RAM output through the 32-bit add into ``sum``,
8.64 to 8.85 ns, most of it the carry chain. The longer round does not reach it.

.. list-table:: Utilization
   :header-rows: 1

   * - Words
     - LUT4 (yosys)
     - CCU2C (yosys)
     - TRELLIS_COMB (nextpnr)
     - TRELLIS_FF
     - DP16KD
   * - 72
     - 839
     - 236
     - 1,534
     - 625
     - 2
   * - 88
     - 1,012
     - 284
     - 1,851
     - 731
     - 2

The 106 flip-flops are the sixteen arrival registers, sixteen pending counts of 5 bits
and two more 5-bit group registers in the take multiplexer. Each copy of the counts stays in one
DP16KD in its 512 x 36 mode, here and in ``make synth`` of the whole tile, which maps
``count_memory`` and ``host_memory`` with ``$__PDPW16KD_`` each. ``counter_bank_tb`` at 88
words reports ready 91 cycles after reset falls, inside its limit of 96.

What was not checked
--------------------

Only seeds 1 to 3 were run, and hold times were not analysed. The pulses come from the
receivers on both sides of the device and are registered on arrival, and the route to
those registers is seen only in a full run.
