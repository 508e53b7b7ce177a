Pin and bank plan
=================

The tile uses 83 of the 259 user I/O of the LFE5U-85F in the CABGA554 package: 57
single-ended pins and 13 LVDS pairs. The left and right banks run at 2.5 V and carry
the experiment clock, the eight input links and the four output lanes. The top banks run
at 3.3 V and carry RGMII, the 25 MHz oscillator and the SDRAM. The bottom bank 4 carries
the slow management pins, because the bottom edge has no clock-capable pin and bank 8 is
the configuration bank.

Pins are taken from the Trellis package database of the device, which gives each ball
its bank, its PIO (A to D) and its dedicated function. The constraint file is
``constraints/pins.lpf``. It holds one ``LOCATE`` and one ``IOBUF`` per port, and the
ports of a bus are named by bit (``link_rx[3]``). An LVDS port is named once and placed on
the true pin of its pair, and the complement ball is implied by ``IO_TYPE=LVDS``.

Banks
-----

.. list-table:: Bank plan
   :header-rows: 1
   :name: bank-plan

   * - Bank
     - Side
     - VCCIO (V)
     - Ports
   * - 0
     - top
     - 3.3
     - ``clk_osc``, ``rgmii_rxc``, ``rgmii_rx_ctl``, ``rgmii_rxd[3:0]``, ``rgmii_txc``,
       ``rgmii_tx_ctl``, ``rgmii_txd[3:0]``
   * - 1
     - top
     - 3.3
     - ``sdram_clk``, ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``,
       ``sdram_we_n``, ``sdram_ba[1:0]``, ``sdram_a[12:0]``, ``sdram_dqm[1:0]``,
       ``sdram_dq[15:0]``
   * - 2
     - right
     - 2.5
     - none
   * - 3
     - right
     - 2.5
     - ``link_rx[7:4]``, ``trig_tx[3:0]``
   * - 4
     - bottom
     - 3.3
     - ``phy_mdc``, ``phy_mdio``, ``phy_reset_n``, ``led[1:0]``
   * - 6
     - left
     - 2.5
     - ``clk_exp``, ``link_rx[3:0]``
   * - 7
     - left
     - 2.5
     - none

Banks 2 and 7 carry no port of this design and are supplied at 2.5 V, so a later
revision can add LVDS pairs there without a board change. Each side places its links in
one bank next to its lower PLL. An IDDRX2F or ODDRX2F is clocked by the edge clock of its
own bank, so one ECLKSYNCB per side serves every link of that side (bank 6 ECLK0 on the
left, bank 3 ECLK0 on the right), and PLL A and PLL C reach these edge clocks by their
dedicated corner paths.

Differential pins
-----------------

Only the A/B pairs of the left and right banks have true LVDS output drivers, so the four
output lanes are on A/B pairs of bank 3. LVDS inputs can use A/B or C/D pairs. They are
terminated on chip with ``DIFFRESISTOR=100``, so the board carries no termination
resistors. The experiment clock uses the C/D pair W2/W3, which is the GPLL input of the
lower-left PLL. DQS pins and the VREF pins are left free.

Clock inputs
------------

.. list-table:: Clock inputs
   :header-rows: 1
   :name: clock-inputs

   * - Port
     - Ball
     - Function
     - Reason
   * - ``clk_exp``
     - W2
     - LLC_GPLL0T_IN
     - GPLL input of PLL A, true pin of a C/D pair
   * - ``clk_osc``
     - A2
     - ULC_GPLL1T_IN
     - GPLL input of PLL B in bank 0
   * - ``rgmii_rxc``
     - A12
     - PCLKT0_0
     - primary clock input of bank 0

The reference of PLL A and PLL C is the selected clock ``clk_ref``, which reaches their
CLKI through general routing (see the clock and reset plan). The GPLL placement of
``clk_exp`` still gives the shortest pad-to-fabric path on the left side and keeps the
dedicated input available. ``clk_osc`` drives PLL B through its dedicated input and PLL D
through general routing.

I/O settings
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - IO_TYPE
     - Settings
   * - ``clk_exp``, ``link_rx``
     - LVDS
     - ``DIFFRESISTOR=100``
   * - ``trig_tx``
     - LVDS
     -
   * - ``clk_osc``, ``rgmii_rxc``, ``rgmii_rx_ctl``, ``rgmii_rxd``
     - LVCMOS33
     -
   * - ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd``, all ``sdram_*``
     - LVCMOS33
     - ``SLEWRATE=FAST DRIVE=8``
   * - ``phy_mdc``, ``phy_reset_n``
     - LVCMOS33
     - ``SLEWRATE=SLOW DRIVE=4``
   * - ``phy_mdio``
     - LVCMOS33
     - ``SLEWRATE=SLOW DRIVE=4 PULLMODE=UP``
   * - ``led``
     - LVCMOS33
     - ``SLEWRATE=SLOW DRIVE=8``

``phy_mdio`` is bidirectional. The tile pulls it low or releases it, so it has the drive
of the other slow outputs, and the board's pull-up gives the ones. The I/O cell's pull-up
only keeps the line defined on a board without one.

The constraint file also states the supply of every bank (``BANK n VCCIO v V``).
nextpnr ignores these lines and derives the bank supply from the I/O types, so the check
below compares both with the bank plan.

Pins
----

.. list-table:: Pin table
   :header-rows: 1
   :name: pin-table

   * - Port
     - Ball
     - Bank
     - Pair
     - I/O type
     - Dedicated function
   * - ``clk_exp``
     - W2
     - 6
     - CD (W2, W3)
     - LVDS
     - LLC_GPLL0T_IN
   * - ``link_rx[0]``
     - V3
     - 6
     - AB (V3, W1)
     - LVDS
     - -
   * - ``link_rx[1]``
     - T2
     - 6
     - CD (T2, R1)
     - LVDS
     - -
   * - ``link_rx[2]``
     - P2
     - 6
     - AB (P2, P1)
     - LVDS
     - -
   * - ``link_rx[3]``
     - R3
     - 6
     - CD (R3, P3)
     - LVDS
     - -
   * - ``link_rx[4]``
     - U26
     - 3
     - CD (U26, T26)
     - LVDS
     - -
   * - ``link_rx[5]``
     - T25
     - 3
     - CD (T25, R26)
     - LVDS
     - -
   * - ``link_rx[6]``
     - R24
     - 3
     - CD (R24, P24)
     - LVDS
     - -
   * - ``link_rx[7]``
     - W22
     - 3
     - CD (W22, W21)
     - LVDS
     - -
   * - ``trig_tx[0]``
     - V24
     - 3
     - AB (V24, W26)
     - LVDS
     - -
   * - ``trig_tx[1]``
     - P25
     - 3
     - AB (P25, P26)
     - LVDS
     - -
   * - ``trig_tx[2]``
     - T24
     - 3
     - AB (T24, U24)
     - LVDS
     - -
   * - ``trig_tx[3]``
     - W23
     - 3
     - AB (W23, V21)
     - LVDS
     - -
   * - ``clk_osc``
     - A2
     - 0
     - -
     - LVCMOS33
     - ULC_GPLL1T_IN
   * - ``rgmii_rxc``
     - A12
     - 0
     - -
     - LVCMOS33
     - PCLKT0_0
   * - ``rgmii_rx_ctl``
     - A11
     - 0
     - -
     - LVCMOS33
     - -
   * - ``rgmii_rxd[0]``
     - A10
     - 0
     - -
     - LVCMOS33
     - -
   * - ``rgmii_rxd[1]``
     - B10
     - 0
     - -
     - LVCMOS33
     - -
   * - ``rgmii_rxd[2]``
     - C10
     - 0
     - -
     - LVCMOS33
     - -
   * - ``rgmii_rxd[3]``
     - D10
     - 0
     - -
     - LVCMOS33
     - -
   * - ``rgmii_txc``
     - E10
     - 0
     - -
     - LVCMOS33
     - -
   * - ``rgmii_tx_ctl``
     - D9
     - 0
     - -
     - LVCMOS33
     - -
   * - ``rgmii_txd[0]``
     - C9
     - 0
     - -
     - LVCMOS33
     - -
   * - ``rgmii_txd[1]``
     - E8
     - 0
     - -
     - LVCMOS33
     - -
   * - ``rgmii_txd[2]``
     - D8
     - 0
     - -
     - LVCMOS33
     - -
   * - ``rgmii_txd[3]``
     - C8
     - 0
     - -
     - LVCMOS33
     - -
   * - ``sdram_dq[0]``
     - E13
     - 1
     - -
     - LVCMOS33
     - PCLKT1_1
   * - ``sdram_dq[1]``
     - E14
     - 1
     - -
     - LVCMOS33
     - PCLKC1_1
   * - ``sdram_dq[2]``
     - D13
     - 1
     - -
     - LVCMOS33
     - PCLKT1_0
   * - ``sdram_dq[3]``
     - D14
     - 1
     - -
     - LVCMOS33
     - PCLKC1_0
   * - ``sdram_dq[4]``
     - C13
     - 1
     - -
     - LVCMOS33
     - GR_PCLK1_0
   * - ``sdram_dq[5]``
     - C14
     - 1
     - -
     - LVCMOS33
     - GR_PCLK1_1
   * - ``sdram_dq[6]``
     - B13
     - 1
     - -
     - LVCMOS33
     - -
   * - ``sdram_dq[7]``
     - B14
     - 1
     - -
     - LVCMOS33
     - -
   * - ``sdram_dq[8]``
     - A14
     - 1
     - -
     - LVCMOS33
     - -
   * - ``sdram_dq[9]``
     - A15
     - 1
     - -
     - LVCMOS33
     - -
   * - ``sdram_dq[10]``
     - D16
     - 1
     - -
     - LVCMOS33
     - -
   * - ``sdram_dq[11]``
     - E16
     - 1
     - -
     - LVCMOS33
     - -
   * - ``sdram_dq[12]``
     - B16
     - 1
     - -
     - LVCMOS33
     - -
   * - ``sdram_dq[13]``
     - C16
     - 1
     - -
     - LVCMOS33
     - -
   * - ``sdram_dq[14]``
     - A16
     - 1
     - -
     - LVCMOS33
     - -
   * - ``sdram_dq[15]``
     - A17
     - 1
     - -
     - LVCMOS33
     - -
   * - ``sdram_dqm[0]``
     - B17
     - 1
     - -
     - LVCMOS33
     - -
   * - ``sdram_dqm[1]``
     - C17
     - 1
     - -
     - LVCMOS33
     - -
   * - ``sdram_clk``
     - D17
     - 1
     - -
     - LVCMOS33
     - -
   * - ``sdram_cke``
     - E17
     - 1
     - -
     - LVCMOS33
     - -
   * - ``sdram_cs_n``
     - C18
     - 1
     - -
     - LVCMOS33
     - -
   * - ``sdram_ras_n``
     - D18
     - 1
     - -
     - LVCMOS33
     - -
   * - ``sdram_cas_n``
     - E19
     - 1
     - -
     - LVCMOS33
     - -
   * - ``sdram_we_n``
     - D19
     - 1
     - -
     - LVCMOS33
     - -
   * - ``sdram_ba[0]``
     - C19
     - 1
     - -
     - LVCMOS33
     - -
   * - ``sdram_ba[1]``
     - B19
     - 1
     - -
     - LVCMOS33
     - -
   * - ``sdram_a[0]``
     - A18
     - 1
     - -
     - LVCMOS33
     - -
   * - ``sdram_a[1]``
     - A19
     - 1
     - -
     - LVCMOS33
     - -
   * - ``sdram_a[2]``
     - A21
     - 1
     - -
     - LVCMOS33
     - -
   * - ``sdram_a[3]``
     - A22
     - 1
     - -
     - LVCMOS33
     - -
   * - ``sdram_a[4]``
     - B21
     - 1
     - -
     - LVCMOS33
     - -
   * - ``sdram_a[5]``
     - C21
     - 1
     - -
     - LVCMOS33
     - -
   * - ``sdram_a[6]``
     - D21
     - 1
     - -
     - LVCMOS33
     - -
   * - ``sdram_a[7]``
     - E21
     - 1
     - -
     - LVCMOS33
     - -
   * - ``sdram_a[8]``
     - C22
     - 1
     - -
     - LVCMOS33
     - -
   * - ``sdram_a[9]``
     - D22
     - 1
     - -
     - LVCMOS33
     - -
   * - ``sdram_a[10]``
     - A23
     - 1
     - -
     - LVCMOS33
     - -
   * - ``sdram_a[11]``
     - B23
     - 1
     - -
     - LVCMOS33
     - -
   * - ``sdram_a[12]``
     - A25
     - 1
     - -
     - LVCMOS33
     - URC_GPLL1C_IN
   * - ``phy_mdc``
     - AA22
     - 4
     - -
     - LVCMOS33
     - -
   * - ``phy_mdio``
     - AA23
     - 4
     - -
     - LVCMOS33
     - -
   * - ``phy_reset_n``
     - AB24
     - 4
     - -
     - LVCMOS33
     - -
   * - ``led[0]``
     - AA24
     - 4
     - -
     - LVCMOS33
     - -
   * - ``led[1]``
     - AB25
     - 4
     - -
     - LVCMOS33
     - -

Check
-----

``scripts/check_pins.py`` compares ``constraints/pins.lpf`` with the package database and
with the tables above. It takes the port list from the top level
(``--top rtl/rich_tile.sv``) or from a port list file (``--ports``, one
``direction name[msb:lsb]`` per line) and fails on any of the following:

* a port bit without exactly one ``LOCATE`` and one ``IOBUF`` with an ``IO_TYPE``, or a
  constraint for a port that does not exist
* a ball that is not in the CABGA554 package, or that is used twice, including the
  complement ball of an LVDS pair
* an I/O type whose supply differs from the bank plan, or a ``BANK`` line that differs
  from it
* an LVDS output that is not on the A pin of an A/B pair of a left or right bank, or an
  LVDS input that is not on the A or C pin of a left or right bank
* an LVDS input without ``DIFFRESISTOR=100``, or a drive setting on an input
* a clock input that is not on its planned GPLL or PCLK pin
* a row of the pin table that differs from the constraint file or the database
* a line of the constraint file that it cannot parse

``tests/test_pins.py`` runs the check on the committed files and on the planted faults
in ``tests/cases/pins/``, each of which must fail for its stated reason.
