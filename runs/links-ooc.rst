Link receiver and output link timing runs
=========================================

Each unit was synthesized alone with ``synth_ecp5 -nowidelut`` and placed and routed
alone for the LFE5U-85F, CABGA554, speed 7, with the clocks a third above their
operating frequency: ``clock_link`` at 80 MHz (``sclk_link`` runs at 60 MHz) and
``clock_core`` at 100 MHz (``clk_core`` runs at 75 MHz). The edge clock was not timed.

Out-of-context runs
-------------------

``nextpnr-ecp5 --out-of-context`` stops in packing for both units, because the I/O
primitives must sit on a real pad:

.. code-block:: text

   ERROR: DELAYF 'deserializer.delay_line' must be connected directly to top level input or output
   ERROR: ODDRX2F 'lane[3].serializer' Q output must be connected only to a top level output

The units were therefore run as top levels with their LVDS pins placed from
``constraints/pins.lpf`` (``serial_in`` on U26, the site of link 4, and ``lane_out`` on
V24, P25, T24 and W23). Three options that the release flow never uses were needed for
these unit runs only: ``--lpf-allow-unconstrained`` lets nextpnr place the other ports,
``--allow-fabric-eclk`` routes the edge clock from an unplaced input pin through fabric,
and the clocks come from ports instead of ECLKSYNCB and CLKDIVF. The figures below are
for the logic between registers; the IDDRX2F and ODDRX2F capture timing is not covered.

Receiver boundary loop
----------------------

The first receiver run failed at 80 MHz. The critical path ran from the IDDRX2F output
through the four comma compares, the choice of the character boundary and the 4:1
character multiplexer, 13 logic levels in 13.4 ns:

.. code-block:: text

   ERROR: Max frequency for clock '$glbnet$clock_link$TRELLIS_IO_IN': 72.62 MHz (FAIL at 80.00 MHz)
   clk-to-q  0.50  0.50 Source serial_in$tr_io$IOL.RXDATA0
   routing   2.46  2.96 Net deserializer.bits[0] (126,89) -> (121,66)

The comma flags depend only on the bit stream, so they are now computed one cycle ahead
and registered with the bits. The boundary loop then starts from registers next to it.
The receiver latency grows by one ``sclk_link`` cycle. The link testbench passed again
after the change.

.. list-table:: Maximum frequency (MHz)
   :header-rows: 1

   * - Run
     - clock_link (target 80)
     - clock_core (target 100)
   * - receiver, before, seed 1
     - 72.62 (fail)
     - 120.44
   * - receiver, after, seed 1
     - 97.45
     - 103.83
   * - receiver, after, seed 2
     - 99.27
     - 124.24
   * - output link, seed 1
     - 108.35
     - 138.31

The critical paths after the change are:

.. code-block:: text

   receiver clock_link:  fifo.read_to_link.stage_2 -> fifo.memory ADA3   10.26 ns
   receiver clock_core:  fifo.read_pointer -> fifo.memory ADB5           9.63 ns
   output clock_link:    crc -> crc (64-bit CRC step)                    9.23 ns

Utilization
-----------

.. list-table::
   :header-rows: 1

   * - Unit
     - TRELLIS_COMB
     - TRELLIS_FF
     - LUT RAM (RAMW)
     - DP16KD
     - IOLOGIC
   * - link_receiver
     - 1004
     - 432
     - 0
     - 1
     - 1
   * - output_link
     - 900
     - 323
     - 17
     - 0
     - 4

Yosys reports 658 LUT4 and 122 CCU2C for the receiver and 742 LUT4 and 23 CCU2C for the
output link. The output link is inside its budget of 1,200 LUT4. The receiver is not:
the budget is 4,400 LUT4 for eight receivers, 550 each, and one receiver takes about
1,000 logic cells, so eight need about 8,000. This is an open item.

What was not checked
--------------------

Only the seeds in the table were run. Hold times, the IDDRX2F and ODDRX2F interface
timing, the edge clock and the clock-domain crossings were not analysed here. The runs
used the unit as the top level, so placement next to the rest of the tile was not seen.
