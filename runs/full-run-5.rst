Fifth full-size place and route
===============================

Netlist of commit f62e1f9: the statistics counters in one counter bank, the receivers'
8b/10b decode from block RAM tables, the core reset through one register per unit, a
register stage for the candidates from the peak finder to the arbiter, and the map and
lane words registered at the core registers. ``make pack`` gives 66,888 of 83,640 logic
cells (79 %) and 193 of 208 DP16KD. Place and route is ``make -j4 pnr`` (static placer,
router2, no regions).

.. image:: full-run-5.png

The picture shows seed 1 in the colours of the first run's record.

.. list-table:: Routed (MHz)
   :header-rows: 1

   * - Clock
     - Target
     - Seed 1
     - Seed 4
   * - clk_core
     - 75
     - 79.80
     - **69.91**
   * - clk_eth
     - 125
     - **110.02**
     - 130.74
   * - clk_sdram
     - 100
     - 109.67
     - 124.12
   * - sclk_link_l
     - 60
     - 67.59
     - 77.08
   * - sclk_link_r
     - 60
     - 79.59
     - 84.45
   * - rgmii_rxc
     - 125
     - 170.33
     - 158.50
   * - run time
     -
     - 1,443 s
     - 1,396 s

Both routed seeds pass the hold check. Router2 diverged on seeds 2 and 3, whose overuse
was 2,319 wires at iteration 58 and 4,800 at iteration 51 and still growing when they were
stopped, so at 79 % two seeds of four routed.

Causes
------

.. code-block:: text

   seed 4, clk_core
   trigger.plane_slot[7].hit_stage   -0.972 ns  reset_arbiter -> arbiter hit store ready ->
                                                hit_ready -> plane 7 stage (7.9 ns route)
   trigger.peaks.suppress            -0.595 ns  threshold register -> 128 comparators
                                                (11.6 ns route)
   trigger.plane_slot[4].plane_unit  -0.452 ns  pattern_write_data -> plane host register
                                                (13.3 ns route)
   seed 1, clk_eth
   bridge.registers.is_core          -1.089 ns  32-bit address page compares, 4 LUT levels
   bridge.protocol.current_word      -0.454 ns  3 LUT levels and 3.2 ns of routing

Commit 2416be9 answers each of them: the arbiter takes the hit broadcast through its own
register stage, so every ready that the builder combines is a register; each plane takes
the host port through a register of its own; each plane's group of comparators in the
suppress step has its own copy of the threshold; and the register file makes the wide
address page compares when it loads the address, leaving one LUT level for the decode.
The protocol engine's path is left to placement.

Floorplan
---------

Two seeds were also run with ``FLOORPLAN=1``. The static placer's strict legalization of
the regions did not end within 35 minutes at 79 % either, and both runs were stopped.
