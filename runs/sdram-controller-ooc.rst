SDRAM controller out of context
===============================

Release 2.2 changes the SDRAM controller in two ways. The spy writer keeps a write address
of its own ahead of the published write pointer, counts the words of each frame record
and publishes the pointer at the end of a record, writes a gap marker after a hold, and
keeps both pointers through an SDRAM reset, with a power-up reset of its own from a
two-flop synchronizer. The host reader reads the words from the requested address to the
end of its group of eight in one open row, a read command every two cycles, through a
delay line of the read pulses that replaces the capture counter.

The controller was synthesized alone and placed and routed at 133 MHz, a third above
``clk_sdram``, with the steps of the register file runs (``runs/register-file-ooc.rst``),
from main at commit 745fb11 and from the change (commit 6f5e51f, unchanged since). The
eight runs went three at a time:

.. code-block:: text

   yosys -p 'read_slang --top sdram_controller rtl/sdram_controller.sv;
       hierarchy -check -top sdram_controller;
       synth_ecp5 -nowidelut -top sdram_controller -json sdram_controller.mapped.json'
   python3 flow/control_sets.py sdram_controller.mapped.json sdram_controller.folded.json --top sdram_controller
   python3 flow/carry_outputs.py sdram_controller.folded.json sdram_controller.json --top sdram_controller
   nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json sdram_controller.json --out-of-context
       --pre-pack clocks.py --seed N --placer static --router router2 --tmg-ripup

``clocks.py`` holds ``ctx.addClock("clock", 133.0)``.

Results
-------

.. list-table:: Maximum frequency of ``clock``, target 133 MHz (MHz)
   :header-rows: 1

   * - Seed
     - Commit 745fb11
     - Release 2.2
   * - 1
     - 162.71
     - 155.91
   * - 2
     - 164.42
     - 155.09
   * - 3
     - 151.93
     - 147.58
   * - 4
     - 160.49
     - 162.52

.. list-table:: Utilization of the controller
   :header-rows: 1

   * - RTL
     - LUT4 (yosys)
     - CCU2C (yosys)
     - TRELLIS_COMB (nextpnr)
     - FF
   * - commit 745fb11
     - 201
     - 37
     - 293
     - 213
   * - release 2.2
     - 351
     - 41
     - 456
     - 268

Every seed meets 133 MHz by 14.6 MHz or more. The worst path is the same before and
after on every seed: the ring-space compare of a write address against the read
pointer into ``ring_room``, a subtraction and a 23-bit zero test. Before, it started at
``write_pointer``; now it starts at ``write_next``, the writer's own address:

.. code-block:: text

   Info:   clk-to-q  0.46  0.46 Source write_next_TRELLIS_FF_Q_8.Q
   Info: 2.23 ns logic, 4.55 ns routing
   Info: Max frequency for clock 'clock': 147.58 MHz (PASS at 133.01 MHz)

The 55 flip-flops are the writer's address (23), the record count (8), the marker and
hold flags, the power-up synchronizer, the read count and the two delay lines of the
read pulses.

Not checked: the ports are not timed out of context, so the routes to the pins' I/O
registers, the read pointer from the spy crossing and the power-up reset are not
covered, and nor is hold. The full-size run with this RTL has not been made.
