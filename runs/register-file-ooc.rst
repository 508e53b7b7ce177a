Register file out of context
============================

Release 2.1 adds ``RANK_BAND``, ``SHARE_BAND`` and ``REPORT_THRESHOLD`` to the register
file on ``clk_eth``, where release 2.0 met 125 MHz by 0.089 ns on seed 3 of its full run.
Their decode is the existing one-hot settings select, widened by three targets, and their
range checks compare the whole write word. The checks are registered in DECODE from the
write data, which holds from IDLE, and joined with the target in GATHER, so COMPARE takes
one register (``setting_outside``) where it took a comparison of ``PEAK_THRESHOLD``
before. Read-back goes through a third group of the settings multiplexer, which holds
``SPY_CONTROL`` and the three new registers.

The register file was synthesized alone and placed and routed at 167 MHz, a third above
its clock, with the method of the Ethernet bridge runs (``runs/eth-ooc.rst``). Release
2.0 (commit bf208cf) and the change (commit 54635d2) were exported clean, and the seeds
of both ran side by side, 16 to 18 s each:

.. code-block:: text

   yosys -p 'read_slang --top register_file rtl/tile_pkg.sv rtl/default_patterns_pkg.sv
       rtl/register_file.sv; hierarchy -check -top register_file;
       synth_ecp5 -nowidelut -top register_file -json register_file.mapped.json'
   python3 flow/control_sets.py register_file.mapped.json register_file.folded.json --top register_file
   python3 flow/carry_outputs.py register_file.folded.json register_file.json --top register_file
   nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json register_file.json --out-of-context
       --pre-pack clocks.py --seed N --placer static --router router2 --tmg-ripup

``clocks.py`` holds ``ctx.addClock("clock", 167.0)``. The folding and the carry outputs
are the steps of the full flow. The whole bridge was run the same way, with the files,
clocks and folding of ``runs/eth-ooc.rst`` followed by ``flow/carry_outputs.py``.

Results
-------

.. list-table:: Maximum frequency of the register file's clock, target 167 MHz (MHz)
   :header-rows: 1

   * - Seed
     - Release 2.0
     - Ring-rule registers
     - Worst path with the registers
   * - 1
     - 185.46
     - 189.07
     - unread count to the read pointer's range check
   * - 2
     - 210.08
     - 192.75
     - read pointer to the advance of the read range
   * - 3
     - 202.63
     - 204.96
     - access address to the settings select
   * - 4
     - 179.15
     - 198.53
     - configuration request synchronizer to the done flag

.. list-table:: Utilization of the register file after placement
   :header-rows: 1

   * - RTL
     - LUT4 (yosys)
     - CCU2C (yosys)
     - TRELLIS_COMB (nextpnr)
     - FF
   * - release 2.0
     - 544
     - 72
     - 714
     - 967
   * - ring-rule registers
     - 579
     - 72
     - 749
     - 1,004

The 37 flip-flops are the three registers (18), their select and write strobe (6), the
range flags (6) and the wider read-back group (seven more than the spy enable copy it
replaces). Every seed meets 167 MHz with more than 20 MHz to spare. The only worst path
that touches the change is seed 3's, the settings select decoded from the held address,
a path that release 2.0 had for nine targets:

.. code-block:: text

   Info:   clk-to-q  0.46  0.46 Source address_TRELLIS_FF_Q_15.Q
   Info: 1.08 ns logic, 3.80 ns routing
   Info: Max frequency for clock 'clock': 204.96 MHz (PASS at 167.00 MHz)

.. list-table:: Ethernet bridge with the register file, target 167 MHz (MHz)
   :header-rows: 1

   * - Seed
     - Release 2.0, clock_eth
     - Ring-rule registers, clock_eth
     - Release 2.0, clock_rx
     - Ring-rule registers, clock_rx
   * - 1
     - 183.89
     - 186.46
     - 192.83
     - 223.26
   * - 2
     - 178.25
     - 181.98
     - 224.06
     - 197.98
   * - 3
     - 181.79
     - 180.47
     - 202.06
     - 207.94
   * - 4
     - 170.94
     - 169.23
     - 201.90
     - 193.05

The bridge grows from 4,093 to 4,134 logic cells and from 4,120 to 4,157 flip-flops. Its
worst paths with the registers lie in the protocol engine (word enable, outcome) and the
transmit counter, as in release 2.0, and none passes through the register file. Seed 4
passes by 0.08 ns against 0.14 ns before, on the session compare to the outcome of the
protocol engine.

The release 2.0 figures are those of ``runs/eth-ooc.rst`` to the hundredth, but only with
``flow/carry_outputs.py`` after the folding. Without it the same netlist gave 162.15,
152.63, 171.85 and 169.75 MHz on seeds 1 to 4, and 4,197 logic cells, so the commands in
that record leave out a step of its runs.

Not checked
-----------

The ports of an out-of-context design are not timed, so the route from the settings to the
core's configuration copy, the resets and the spy pointer are not covered, and nor is
hold. The full-size run with this RTL has not been made.

Release 2.2: reset and frame counts
-----------------------------------

Release 2.2 adds ``MDIO_COUNT`` and ``RESET_COUNT[0..4]`` (six 32-bit counters advanced
from the registered decisions of EXECUTE), widens the core counter decode to 0x017F,
makes ``SPY_READ`` follow ``SPY_WRITE`` during an SDRAM reset and gives the spy crossing
the access address from IDLE on. The register file was run as above at 167 MHz, four
seeds, three at a time, from main at commit 745fb11 and from the change. The first form
(commit 6f5e51f) chose the count in one registered 6:1 select and fed it into the plane
path of the reply. That select, with its fan-out of 32 bits, became the worst path on
seeds 2 to 4 and took 170.71 MHz on seed 2:

.. code-block:: text

   Info:   clk-to-q  0.46  0.46 Source count_select_TRELLIS_FF_Q_1.Q
   Info: Max frequency for clock 'clock': 170.71 MHz (PASS at 167.00 MHz)

The second form (commit 7338849) chooses in two registered steps, a four-way choice of
the first four reset counts beside a two-way one of the fifth and the frame count, then
one of the two, and gives the counts a reply pick of their own. The reply OR keeps its
two LUT levels with a sixth pick. No worst path then touches the change.

.. list-table:: Maximum frequency of the register file's clock, target 167 MHz (MHz)
   :header-rows: 1

   * - Seed
     - Commit 745fb11
     - Counts, one select
     - Counts, two steps
     - Worst path with the counts in two steps
   * - 1
     - 206.78
     - 178.09
     - 188.75
     - write data to the ring-rule range flag
   * - 2
     - 196.70
     - 170.71
     - 199.68
     - access address to the core decode copy
   * - 3
     - 195.96
     - 180.12
     - 203.33
     - core access decision to the serving flag
   * - 4
     - 194.67
     - 178.03
     - 182.98
     - read pointer advance to the read range check

.. list-table:: Utilization of the register file
   :header-rows: 1

   * - RTL
     - LUT4 (yosys)
     - CCU2C (yosys)
     - TRELLIS_COMB (nextpnr)
     - FF
   * - commit 745fb11
     - 635
     - 72
     - 805
     - 1,106
   * - counts, two steps
     - 854
     - 168
     - 1,229
     - 1,403

The 297 flip-flops are the six counts (192), the count selects and picks (8) and the
three 32-bit registers of the two steps (96), with one more select copy. The counts'
incrementers take the 96 new carry cells.

Not checked: the ports are not timed out of context, so the routes of the spy address
to the crossing and of ``reset_sdram`` are not covered, and nor is hold. The Ethernet
bridge as a whole and the full-size run with this RTL have not been run.
