Link receiver with the eye readout
==================================

The receiver gains the held result of every ended scan (31 bits), its good tap count, the
link-side end of the eye handshake and a registered ``link_up``, and on its ``clk_core``
side the request and up-level synchronizers and the acknowledge. It was placed and routed
alone before and after the change, with ``clock_link`` at 80 MHz and ``clock_core`` at
100 MHz, a third above the 60 and 75 MHz at which they run. "Before" is the RTL of
commit 745fb11, "after" that of commit e9a1c33, each exported with ``git archive``.

The unit cannot run with ``--out-of-context``, because its DELAYF must sit on a pad
(section Out-of-context runs of ``runs/links-ooc.rst``). It therefore ran as a top level
with ``serial_in`` on U26 (link 4, LVDS, 100 ohm), as the earlier receiver runs did, with
``--lpf-allow-unconstrained`` and ``--allow-fabric-eclk``, which the release flow never
uses. The synthesis takes the steps of ``flow/synth.tcl`` and the folding of the full flow:

.. code-block:: text

   yosys -p 'read_slang --top link_receiver ecp5_blackbox.sv rtl/tile_pkg.sv
       rtl/default_patterns_pkg.sv rtl/*.sv; hierarchy -check -top link_receiver;
       script flow/compare_map.ys; synth_ecp5 -top link_receiver -nowidelut
       -json link_receiver.mapped.json'
   python3 flow/control_sets.py link_receiver.mapped.json link_receiver.folded.json --top link_receiver
   python3 flow/carry_outputs.py link_receiver.folded.json link_receiver.json --top link_receiver
   nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json link_receiver.json
       --lpf receiver.lpf --lpf-allow-unconstrained --allow-fabric-eclk
       --seed N --placer static --router router2 --tmg-ripup

``receiver.lpf`` places ``serial_in`` and sets ``FREQUENCY PORT`` of ``clock_link`` to
80 MHz and of ``clock_core`` to 100 MHz. Seeds 1 to 3 ran side by side, 16 to 35 s each.

Results
-------

.. list-table:: Maximum frequency after routing (MHz)
   :header-rows: 1

   * - Seed
     - clock_link before (target 80)
     - clock_link after
     - clock_core before (target 100)
     - clock_core after
   * - 1
     - 94.05
     - 100.58
     - 125.39
     - 121.82
   * - 2
     - 87.20
     - 99.64
     - 113.38
     - 129.65
   * - 3
     - 99.80
     - 96.70
     - 127.39
     - 113.78

Every seed meets both clocks before and after. The worst ``clock_link`` paths after the
change run from the deserializer state through the choice of the character boundary into
the address of the decode table (9.94 to 10.34 ns, 6 logic levels, about 8 ns of it
routing), and the worst ``clock_core`` paths from the FIFO's write pointer synchronizer to
the FIFO's read address (7.71 to 8.79 ns). Before the change the worst ``clock_link``
paths were in the frame parser (``crc`` or ``word`` to ``length_bad`` and the enables of
``hits`` and ``word``, 10.02 to 11.47 ns). No worst path touches the eye registers.

.. list-table:: Utilization
   :header-rows: 1

   * - RTL
     - LUT4 (yosys)
     - CCU2C (yosys)
     - TRELLIS_COMB (nextpnr)
     - TRELLIS_FF
     - DP16KD
   * - before
     - 578
     - 82
     - 795
     - 379
     - 2
   * - after
     - 610
     - 90
     - 849
     - 430
     - 2

The 51 flip-flops are the held result (31), the good tap count (8), the handshake (pending,
request, two acknowledge synchronizer stages, two request synchronizer stages and the
acknowledge), the up-level synchronizer and its last value for the drop (3), the scan end
flag and the registered ``link_up``. The 54 logic cells are the tap count, the last-tap
sum and the load enables. For eight receivers that is 408 flip-flops and about 430 logic
cells. The core copy (8 x 31 flip-flops) and the read choice in ``core_registers`` are not
in this run. They show in ``make synth`` of the whole tile and its packing
(``nextpnr-ecp5 --pack-only``):

.. list-table:: Whole tile
   :header-rows: 1

   * - RTL
     - LUT4 (yosys)
     - CCU2C (yosys)
     - TRELLIS_FF
     - TRELLIS_COMB (packed)
     - DP16KD
   * - 745fb11
     - 45,048
     - 5,856
     - 47,763
     - 67,824 (81 %)
     - 193
   * - e9a1c33
     - 45,548
     - 5,963
     - 48,557
     - 68,636 (82 %)
     - 193

The 794 flip-flops are the eight receivers (408), the core copies (248), the counter bank
(106, ``runs/counter-bank-ooc.rst``) and the registered eye word of the read choice (32).

What was not checked
--------------------

Only seeds 1 to 3 were run. Hold times, the IDDRX2F capture, the edge clock and the clock
crossings were not analysed. In this run the held result is a port of the unit, so the
route of the eye result to the core copy is not seen; its bound is in the clock and reset
plan (section Clock crossings) and its routed delay comes from the next full run.
