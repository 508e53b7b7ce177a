Release 1.2
===========

Release 1.2 is commit cf037ef, cloned into an empty folder on a new build machine and run
with ``make full`` (``scripts/run_full.py``, 5,722 s on 15 cores): ``5 passed, 3 failed``.

.. image:: release-1.2.png

The picture shows seed 1.

Steps
-----

.. code-block:: text

   synthesis of the whole design   passed   319 s
   CI steps                        FAILED   21 passed, 1 failed: model tests, "No module
                                            named pytest" (the machine's Python had no
                                            pytest; make full does not install it, .ci/run does)
   Murphi models                   FAILED   "rumur: not found" (not installed on this machine)
   long top-level runs             passed   49 passed, 0 failed (reset_right listed)
   release checks                  passed   cells, netlist smoke test, four-state, coverage
   rate runs at 40 kHz             passed   974 s
   place and route on four seeds   FAILED   clk_eth missed on seeds 1 to 3, seed 4 stopped
   bitstream of the committed seed passed   seed 1, 1,732,238 bytes; seed 1 misses clk_eth

The two tool failures are of the machine, not of the design; neither step was run again
here, so neither is a pass of this release.

Place and route (MHz)
---------------------

.. code-block:: text

   clock         target  seed 1   seed 2   seed 3
   clk_core        75     81.55    80.83    78.56
   clk_eth        125   **110.80 **122.56 **124.86
   clk_sdram      100    126.87   105.60   106.69
   sclk_link_l     60     74.26    80.41    76.86
   sclk_link_r     60     76.65    77.27    80.04
   rgmii_rxc      125    203.50   183.59   185.36
   clk_sub         40    312.79   348.19   328.08
   hold                   met      met      met   (reference select 0.400/0.443/0.590 ns)
   run time               799 s    912 s    809 s

Seed 4 did not converge: router2's overuse grew from 2,837 to 4,023 wires between
iterations 153 and 156, and it was stopped by hand. clk_core, missed in release 1.1
(62.17 MHz), and sclk_link_l, missed in the seventh run (54.21 MHz), are met on all three
routed seeds.

Limit of clk_eth
----------------

.. code-block:: text

   seed 1  bridge.registers.reset_power -> OR of reset and reset_power (LUT)
             -> write_data reset input             9.02 ns, 8.00 ns routing
   seed 3  bridge.registers.reset_power -> reset OR -> access_done reset input
                                                   8.01 ns, 6.78 ns routing
   seed 2  bridge.protocol.streaming -> produce -> next_valid -> current_word enable
                                                   8.16 ns, 7.07 ns routing

The register file's sequencer took the OR of its two resets through a LUT into the reset
inputs of about a hundred registers. The commit after this release gives the register
file registered copies of that reset and of its handshake reset (tile testbench 32 passed,
Ethernet bridge unit test passed); it has not been placed and routed.
