Full run 31: release 2.3, second run
====================================

``make full`` in a clean clone of commit 73cb2b8, with build/ empty and an empty HOME, on
the 15-core build machine, started while the rate runs of run 30 were still going. The
RTL differs from run 30's only in the two count stores, which are named instances instead
of a generate loop, so that the four-state run builds under Icarus
(``runs/full-run-30.rst``). The logic is the same, and the netlist is placed anew. This
run is therefore not a separate closure attempt by design; it checks the fixed commit.

Place and route
---------------

.. code-block:: text

   clock         target  seed 1      seed 2      seed 3      seed 4
   sclk_link_l     60     65.21        -           -          74.54
   sclk_link_r     60     82.41        -           -          83.10
   clk_core        75     79.88        -           -          75.72
   clk_sub         40    301.48        -           -         346.14
   clk_eth        125    127.16        -           -         139.47
   rgmii_rxc      125    178.60        -           -         124.07  FAIL
   clk_sdram      100    122.71        -           -         129.20
   hold                   met          -           -          met
   router2        iteration 154    diverged    diverged   iteration 136
   run time             1793 s    time-out    time-out       1683 s

Seed 1, the committed seed, meets every clock and hold. Its thinnest margin is clk_eth,
0.136 ns at a clock enable of a settings register (``bridge.registers.radius[0]``), the
path that also set seed 2's margin in run 30 (0.221 ns), fed from the register file's
``reset_settings``. clk_core is met by 0.815 ns at a receiver FIFO's block RAM address and
clk_sdram by 1.851 ns. Seed 4 routed but misses rgmii_rxc (124.07 MHz, about 0.06 ns)
on the MAC's receive path from ``bridge.rgmii.rx_data`` through the receive FIFO's full
decode and ``rx_error`` into ``bridge.receive.bad``, five LUTs and their routes in the
``rgmii_rxc`` domain. Seeds 2 and 3 diverged (8,673 and 10,943 overused wires at iterations 55
and 39, 18,695 and 18,662 when the time-out of ``make pnr`` stopped them at iterations 60
and 47). Release 2.3's closure rule, the
committed seed and at least one other, is therefore not met by 0.06 ns on seed 4.

nextpnr packed the same 71,061 logic cells as run 30.

.. image:: full-run-31.png

The picture shows seed 1 as routed.

Other steps
-----------

Synthesis, the folding proof, the CI steps (``53 passed, 0 failed, 2 known failures``) and
the long runs (``70 passed, 0 failed, 1 known failure``) passed. The release checks passed:
the cell check, the netlist smoke test, line coverage of 96.7 % (5,235 of 5,412 lines) and
the four-state run (0 failures on 18 ports and 1,169 handshake signals). The bitstream of
seed 1 packed (1,844,049 bytes). The rate runs had not ended when this record was written.

Cause and next attempt
----------------------

Two margins of release 2.3's RTL come from single paths that a design change can remove:
the receive path of the MAC in the ``rgmii_rxc`` domain, whose full and error decode lies
between two registers, and the clock enables of the settings registers, which
``reset_settings`` reaches across the register file. Registering the receive decode and
giving the settings' power-up load a path without the shared enable are the next attempt,
timed out of context before a clean-clone run.
