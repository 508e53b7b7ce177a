Sixth full-size place and route
===============================

Netlist of commit 2416be9, which adds to the fifth run a register stage for the arbiter's
hit input, a register per plane on the host port, threshold copies in the peak finder's
suppress step and a one-level page decode in the register file. ``make pack`` gives
66,879 of 83,640 logic cells (79 %). Seeds 1 to 4 ran with ``make -j4 pnr``, and seeds 5
and 6 with the same nextpnr command beside them to see how often router2 converges.

.. image:: full-run-6.png

The picture shows seed 1 in the colours of the first run's record.

.. list-table:: Routed (MHz)
   :header-rows: 1

   * - Clock
     - Target
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 6
   * - clk_core
     - 75
     - **72.75**
     - **58.71**
     - **66.82**
     - **69.80**
   * - clk_eth
     - 125
     - **109.08**
     - 130.53
     - **116.86**
     - **120.60**
   * - clk_sdram
     - 100
     - 112.92
     - 102.70
     - 130.96
     - 134.39
   * - sclk_link_l
     - 60
     - 72.53
     - 72.25
     - 79.62
     - 69.76
   * - sclk_link_r
     - 60
     - 76.92
     - 80.06
     - 74.00
     - 89.01
   * - rgmii_rxc
     - 125
     - 171.76
     - 183.99
     - 170.62
     - 162.34
   * - run time
     -
     - 1,453 s
     - 1,662 s
     - 1,570 s
     - 1,725 s

Four of six seeds routed, and the hold check passed on seeds 1, 2 and 3. Router2 had 1,515
overused wires on seed 4 at iteration 43 and 1,783 on seed 5 at iteration 90 when they were
stopped.

Causes
------

.. code-block:: text

   seed 2  trigger.plane_slot[3].plane_unit            -3.699 ns  one reset register for
                                                                 all planes, 11.8 ns route
   seed 2  trigger.peaks.cell_planes, after_issue      -1.800 ns  peak finder walk
   seed 3  trigger.plane_slot[5].plane_unit            -1.633 ns  the same reset register
   seed 3  bridge.registers.core_write_data (LSR)      -0.557 ns  handshake reset on 47
                                                                 data registers
   seed 6  trigger.peaks.first_cell                    -0.993 ns  peak finder walk
   seed 1  trigger.peaks.after_issue                   -0.412 ns  peak finder walk
   seed 1  spy_access.spy_read_valid (LSR)             -1.168 ns  reset crossing decode,
                                                                 four LUT levels

* The per-plane and per-receiver reset copies of commit 7d1f8dc were bits of one register
  vector, and synthesis merged them into a single register whatever their keep
  attribute, so one register drove every plane across the device. They are now one-bit
  registers of their own blocks, which synthesis keeps apart (commit 11ec220).
* The peak finder's walk was the slowest core unit. Its walk, window and list stages were
  rebuilt a cycle ahead, which brings it to 110 and 103 MHz alone with unchanged
  candidates and walk times (``runs/peak-scan-ooc.rst``, merged in commit b1dd2d7).
* The reset crossing decodes ``count != 0`` from a register of its own (commit 11ec220).
* The address and data registers of a core access in the register file carry no reset,
  so the handshake reset drives three control registers (commit 02c7d6a).
