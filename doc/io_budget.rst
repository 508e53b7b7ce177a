External interface timing budgets
=================================

Each external interface is registered in the I/O cells, so its timing is set by the I/O
cell and pad delays, the clock phase chosen for it, and the figures of the part at the
other end. The I/O cell figures below are those of the nextpnr speed-7 timing database
(the ``cells.json`` of the ECP5 speed-7 timing data that nextpnr reads). Figures of the
external parts and of the board are assumed and are marked so. The clock insertion to
the I/O registers is 0.15 to 0.25 ns in the routed SDF of seed 1 of release 2.1
(``io.txt``, which ``make pnr`` writes with ``scripts/io_timing.py`` beside each seed's log,
and ``runs/release-2.1.rst``), the same as in the first full-size run and releases 1.1, 1.3
and 2.0, because nextpnr models the primary clock network with almost no delay. That figure
is not trusted for interfaces where insertion does not cancel. Every input and output but
the PHY management pins is registered in its I/O cell, so the SDF holds no routed path
between a pad and a register for them, and the pad figures below are the cell figures of
the timing database. The management pins leave and enter fabric flip-flops, because their
margins are hundreds of nanoseconds.

.. list-table:: I/O cell figures, speed 7 (ns, minimum to maximum)
   :header-rows: 1

   * - Path
     - Delay
   * - ODDRX1F clock to output
     - 0.861 to 0.865
   * - LVCMOS33 output buffer
     - 1.903 to 2.433
   * - LVCMOS33 input buffer
     - 0.956 to 1.055
   * - IDDRX1F setup and hold at the data input
     - 0.353 and 0.215
   * - LVDS input buffer
     - 0.465 to 0.467
   * - LVDS output buffer
     - 1.011 to 1.013
   * - IDDRX2F setup and hold against ECLK
     - 0.365 and 0.055

SDR SDRAM
---------

The controller runs on ``clk_sdram`` (100 MHz, 10 ns) and drives command, address and
data through ODDRX1F cells clocked by ``clk_sdram``. The SDRAM clock pin is driven by an
ODDRX1F clocked by ``clk_sdram_ph``, the same PLL's output shifted by 180 degrees (5 ns,
``SDRAM_PHASE`` of 20 steps of 250 ps). Both paths use the same cell types, so their
delays cancel except for the spread of the output buffer (0.53 ns) and an assumed 0.3 ns
between the two clock networks. The SDRAM figures are those of an assumed 133 MHz part at
CAS latency 3: tIS 1.5 ns, tIH 0.8 ns, tAC 5.4 ns, tOH 2.7 ns. The board adds an assumed
0.5 ns each way.

.. list-table:: SDRAM budget (ns)
   :header-rows: 1

   * - Check
     - Arithmetic
     - Margin
   * - command setup at the SDRAM
     - 5.0 - 0.53 - 0.3 - 1.5
     - 2.67
   * - command hold at the SDRAM
     - 10.0 - 5.0 - 0.53 - 0.3 - 0.8
     - 3.37
   * - read data setup at the capture edge four cycles after READ
     - 40.0 - 0.353 - 35.75
     - 3.90
   * - read data hold at that edge
     - 42.42 - 40.0 - 0.215
     - 2.21

The read window follows from the SDRAM clock edge at the pin, 3.26 to 3.79 ns after the
controller's edge plus the 5 ns phase. Data for CAS latency 3 is valid at the pin from
the second edge after the command edge plus tAC to the third edge plus tOH, and reaches
the input register 1.46 to 1.56 ns later, which gives a window of 35.75 to 42.42 ns after
the command edge. The input register takes it at 40 ns, four cycles after the command,
which is the controller's ``CAS_LATENCY + CAPTURE_DELAY`` with ``CAPTURE_DELAY`` 4
including the I/O register stages.

The controller waits 200 us (20,000 cycles) after configuration with ``sdram_cs_n`` high,
then precharges all banks, gives two refreshes and loads the mode register (bursts of two,
CAS latency 3). A later SDRAM reset repeats these four commands without the wait. Every
access opens one row and closes it by auto-precharge. The intervals at the pins are at
least those below, so the part must need no more (assumed).

.. list-table:: SDRAM command intervals (cycles of 10 ns, minimum)
   :header-rows: 1

   * - Figure
     - Interval
     - Cycles
   * - tRCD
     - ACTIVE to READ or WRITE
     - 2
   * - tRAS
     - ACTIVE to the start of a READ's auto-precharge, two cycles after the READ
     - 4
   * - tRC
     - ACTIVE to the next ACTIVE, and ACTIVE to REFRESH
     - 10 and 9
   * - tRP
     - PRECHARGE at initialisation to REFRESH
     - 3
   * - tRP
     - start of a READ's auto-precharge to the next ACTIVE or REFRESH
     - 9
   * - tWR and tRP
     - last write beat to the next ACTIVE or REFRESH
     - 6
   * - tRFC
     - REFRESH to the next command
     - 8
   * - tMRD
     - LOAD MODE REGISTER to the next command
     - 4

A refresh falls due every 750 cycles (7.5 us) and waits for the access in progress, at
most 27 cycles for a read of eight words, so two refreshes are at most 777 cycles
(7.77 us) apart. The SDRAM model of the testbenches drives read data with the tAC and tOH
above and checks tRCD and tRP of 15 ns, tRAS of 37 ns, tRC of 60 ns, tWR of 14 ns, tRFC
of 66 ns and the refresh interval, the figures of the assumed part.

RGMII
-----

Transmit data leaves ODDRX1F cells on ``clk_eth`` and TXC leaves an ODDRX1F on
``clk_eth90``, 2 ns later. An RGMII receiver needs 1.0 ns of setup and hold (assumed,
the RGMII figure for a PHY without internal delay on the transmit path). With the output
buffer spread of 0.53 ns and 0.3 ns between the two clock networks, setup and hold are
both 2.0 - 0.83 = 1.17 ns, a margin of 0.17 ns.

On receive, the PHY is assumed to delay RXC by 2 ns inside (RGMII-ID), so data is valid
1.2 ns before and after each RXC edge at the pins (assumed). RXC enters on a PCLK pin and
reaches the IDDRX1F cells through the primary clock network, while the data enters the
same cells directly. The capture edge therefore comes late by the clock insertion less
the data input delay. With nextpnr's 0.25 ns insertion the margins are 1.2 + 0.25 - 0.353
= 1.10 ns of setup and 1.2 - 0.25 - 0.215 = 0.74 ns of hold. If the real insertion were
2 ns longer, as is usual for a primary clock on this family, the hold would fail; the
data sheet's figure for primary clock insertion from a PCLK pin is not available here and
must be checked, and a DELAYG on each data input is the fix if it exceeds 1 ns.

LVDS links and output lanes
---------------------------

A link bit lasts 4.167 ns at 240 Mb/s. The receiver does not rely on a fixed phase: it
scans the DELAYF taps for the widest error-free run and samples in its center, so the
static skew of board, buffer and clock cancels. What remains is the eye width that the
scan must find.

.. list-table:: Link eye (ns)
   :header-rows: 1

   * - Item
     - Figure
   * - bit time
     - 4.167
   * - transmitter jitter and intersymbol interference (assumed)
     - 0.8
   * - IDDRX2F setup and hold
     - 0.42
   * - DELAYF tap step (assumed 25 ps) and slow drift between rescans (assumed 0.2)
     - 0.23
   * - remaining eye
     - 2.72

With 128 taps of an assumed 25 ps the scan covers 3.2 ns, more than the 2.72 ns eye, so
the center of the eye is always inside the scan range. The output lanes are generated
by ODDRX2F cells from the right edge clock; their far end is a receiver of the same kind,
which scans for the eye itself.

PHY management
--------------

MDC and MDIO leave flip-flops in the fabric that ``clk_eth`` (125 MHz, 8 ns) clocks, and
MDIO enters through two synchronizing flip-flops. MDC is high for 32 and low for 32
cycles, and MDIO changes at the edge at which MDC falls. The PHY figures are those of IEEE
802.3 clause 22 (sections "MDC (management data clock)" and "MDIO timing relationship to
MDC"): MDC high and low at least 160 ns, a period of at least 400 ns, MDIO setup and hold
of 10 ns about the rising edge of MDC at the PHY, and a PHY clock-to-output of 0 to 300 ns
for read data. The PHY is assumed to meet the standard's figures and no tighter ones.

The skew between the MDC and MDIO outputs, ``s = d_mdio - d_mdc``, and the delays of the
two pins each way are routed fabric delays, which a full-size run gives in its SDF. The
budget bounds them by a fabric route of at most 10 ns, the LVCMOS33 buffers of the table
above, and 0.5 ns of board each way, so ``|s| <= 11`` ns and a one-way pin delay is at
most 13 ns. On the committed seed of release 2.1 the routes in the SDF (slow figures) were
3.42 ns from the MDC flip-flop to its pin, 4.84 ns from the MDIO drive flip-flop through
the enable's inverter to its pin and 2.94 ns from the MDIO pin to the first synchronizer,
so ``s`` is 1.42 ns there, well inside the bound. The other seeds place these flip-flops
elsewhere, and the longest pad route of release 2.1, the experiment clock's sample on seed
4, is 10.64 ns, so the 10 ns bound is an assumption for the management pins and not a
limit of the device. The slow slew of both outputs is assumed to add at most 5 ns between
the rising and the falling delay of MDC.

.. list-table:: MDC and MDIO budget (ns)
   :header-rows: 1

   * - Check
     - Arithmetic
     - Margin
   * - MDC high against 160
     - 32 x 8 - 5 - 160
     - 91
   * - MDC low against 160
     - 32 x 8 - 5 - 160
     - 91
   * - MDC period against 400
     - 64 x 8 - 400
     - 112
   * - MDIO setup before MDC rises, against 10
     - 256 - 11 - 10
     - 235
   * - MDIO hold after MDC rises, against 10
     - 256 - 11 - 10
     - 235
   * - read data setup at the first synchronizer, PHY at 300
     - 488 - 300 - 13 - 13 - 0.4
     - 161.6
   * - read data hold at the first synchronizer, PHY at 0
     - 24 + 0 - 0.3
     - 23.7

The read sample is the first synchronizer's value at the edge three cycles before the edge
at which the MDC flip-flop rises, 488 ns after the rising edge before it. The PHY's data
reaches that flip-flop after the MDC delay, the PHY's clock-to-output and the MDIO input
delay, and it changes no earlier than the next rising edge, 24 ns after the sample, so the
read hold holds even with zero pin delays. The flip-flop's setup and hold (0.4 and 0.3 ns)
are assumed fabric figures.

A released MDIO rises through the board's pull-up, assumed to be 1.5 kohm against 50 pF
of pins and trace. Its rise from 10 to 90 percent takes 2.2 RC = 165 ns,
and the PHY samples a released bit 256 ns after the release (91 ns of margin). A second
turnaround bit that no PHY drives is sampled 744 ns after the release, so the no-response
flag does not depend on the rise time. The pull-up of the I/O cell (``PULLMODE=UP``) only
keeps the line defined where the board has none, and is too weak to meet the rise time.
