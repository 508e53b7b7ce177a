Router weights and further seeds
================================

The synthesized netlist of the ninth full run (commit cfae9cd, ``runs/full-run-9.rst``)
was placed and routed again with ``make -j8 pnr`` and ``make -j4 pnr`` of commit afc045b,
which keeps router2's heat maps and the placement of every seed, in two build folders side
by side on the build machine: seeds 1 to 8 with ``--router2-alt-weights`` added to the
nextpnr command in a local copy of the Makefile, and seeds 5 to 8 with the committed
settings. Each seed had the 45-minute stop of ``make pnr``.

.. image:: router-weights.png

The picture shows seed 5 with the committed settings, the only seed that routed. Its
peak finder (orange) lies in a band across the middle of the device, where on seeds 1 and
3 of the ninth run it formed one block at the centre (``runs/full-run-9.png``).

Outcome
-------

.. code-block:: text

   settings       seed   router2 at the stop      fewest overused wires
   committed      5      routed at iteration 44   0
   committed      6      iteration 74,  3,874     210 at iteration 39
   committed      7      iteration 384,   107     2 at iteration 163
   committed      8      iteration 49,  4,081     929 at iteration 19
   alt weights    1      iteration 190,   392     389 at iteration 188
   alt weights    2      iteration 166,   713     521 at iteration 157
   alt weights    3      iteration 91,    996     996 at iteration 91
   alt weights    4      iteration 45,  3,261     3,224 at iteration 44
   alt weights    5      iteration 365,     8     8 at iteration 365
   alt weights    6      iteration 230,   328     323 at iteration 228
   alt weights    7      iteration 115,   701     701 at iteration 115
   alt weights    8      iteration 154,   847     758 at iteration 146

With the committed settings, one seed of four routed, and seed 7 came within two overused
wires before it diverged like seeds 1 and 3 of the ninth run. With the alternative weights
the overuse fell on every seed, slowly and with no growth, but no seed routed within 45
minutes, and the fastest (seed 5) was still at eight overused wires after 365 iterations.
Over eight seeds the alternative weights are therefore slower than the present ones, and
the Makefile keeps router2's own weights. Their steady fall suggests that they would end
on more seeds given more time than the release run allows each seed.

Seed 5 with the committed settings
----------------------------------

Seed 5 routed in 1,526 s and met the hold check, but not ``clk_eth``:

.. code-block:: text

   sclk_link_l 75.13, sclk_link_r 84.15, clk_core 83.91, clk_sub 337.15,
   clk_eth 107.00 (FAIL), rgmii_rxc 140.83, clk_sdram 134.23 MHz; hold PASS

   bridge.protocol.data_field_TRELLIS_FF_Q_28/DI: -1.346 ns
        0.610  bridge.protocol.state_TRELLIS_FF_Q_23/Q
        3.565  ..._LUT4_D/F          state decode of the data field's load
        9.166  ..._LUT4_Z_25/D       5.60 ns route to one of its 32 inputs
        9.496  bridge.protocol.data_field_TRELLIS_FF_Q_28/DI

The protocol engine loaded its 32-bit data field from a decode of the state register,
whose single output reached the field over a long route. Commit e8be5f1 loads the field
from two registered flags, one high in READ_LAST and one in ACCESS_WAIT of a read
operation. ``eth_bridge_tb`` passes with the change and fails when the read flag follows
write operations instead.
