Ethernet bridge timing runs
===========================

``eth_bridge`` (MAC, ARP, IPv4, UDP, host protocol, register file) was synthesized alone
with ``synth_ecp5 -nowidelut`` and placed and routed alone with ``nextpnr-ecp5 --85k
--package CABGA554 --speed 7 --out-of-context``. ``clock_eth``, ``clock_eth90`` and
``clock_rx`` were constrained to 166 MHz, a third above the 125 MHz at which they run. The
clocks were given by a pre-pack script (``ctx.addClock``), because an LPF in
out-of-context mode asks for a pin on every port.

Out-of-context packing rejects the RGMII primitives:

.. code-block:: text

   ERROR: ODDRX1F 'rgmii.transmit_data[3].drive' Q output must be connected only to a top level output

The runs therefore read the simulation models of IDDRX1F and ODDRX1F in place of the
primitives, which puts the DDR registers into the fabric. The figures cover the logic
between fabric registers and block RAM. The capture and launch timing at the RGMII pins
is not covered by these runs.

Cause and fix
-------------

The first run reached 85 MHz. The worst path ran from the request checks (body CRC,
sequence, operation count) through the decision of the protocol engine into the clock
enables of most engine registers, 11.8 ns with 8.0 ns of routing. The decision now takes
three registered steps: comparisons, a one-hot outcome, then the actions.

The next limits came one at a time, each a long path from a register into a wide
multiplexer or a clock enable:

- the register-file read multiplexer decoded the full 32-bit address. Reads now select on
  the low address bits in two registered stages, and the page checks are registered when
  the address is taken.
- the reply memory was read without its output register, at 5.05 ns clock-to-output
  (``protocol.memory.0.1.DOB0``). The four DP16KD are now instantiated with
  ``REGMODE_B = "OUTREG"`` and every read is planned three cycles ahead.
- the ready of the MAC ran through the transmit arbiter and ``eth_udp`` into the reply
  stream. The MAC now takes each byte one cycle before it sends it and drives a
  registered ready.
- the header checks of ``eth_udp`` and ``eth_arp`` compared the byte with a value chosen
  by the byte index in the same cycle. The comparison is now made one cycle later.
- the transmit header byte was a 42-way choice by position. ``eth_udp`` now keeps the
  next byte and the next group of eight bytes in registers, and ``eth_arp`` looks its
  byte up one position ahead.

The UDP checksum sums, the spy read-pointer range check, the length checks and the
payload flag of ``eth_udp`` were also moved behind registers. The testbench passed after each change.

Results
-------

.. list-table:: Maximum frequency of clock_eth, target 166 MHz (MHz)
   :header-rows: 1

   * - Run
     - Seed 1
     - Seed 2
     - Seed 3
   * - first run
     - 85.00
     -
     -
   * - decision registered, register decode in two stages
     - 109.93
     -
     -
   * - block RAM output register, registered MAC ready
     - 133.17
     -
     -
   * - header compares and sums registered, one-hot outcome
     - 146.09
     - 159.52
     -
   * - transmit header from registered groups, page decode registered
     - 164.20
     - 161.16
     - 148.65
   * - payload flag registered (the committed RTL)
     - 151.10
     - 157.41
     - 164.80

``clock_rx`` passed in every run (189.90 to 220.41 MHz in the last three). The only
crossings inside the bridge are the Gray pointers and resets of the receive FIFO between
``clock_rx`` and ``clock_eth``, reported at 1.17 to 1.45 ns of routed delay.

The last runs end with lines such as:

.. code-block:: text

   ERROR: Max frequency for clock 'clock_eth': 151.10 MHz (FAIL at 166.00 MHz)    seed 1
   Source protocol.request_ip_TRELLIS_FF_Q_26.Q -> protocol.hit_TRELLIS_FF_Q_3.DI
   1.50 ns logic, 5.12 ns routing
   ERROR: Max frequency for clock 'clock_eth': 157.41 MHz (FAIL at 166.00 MHz)    seed 2
   Source protocol.entry_age[2]_TRELLIS_FF_Q_1.Q -> protocol.client_slot_TRELLIS_FF_Q_2.DI
   1.50 ns logic, 4.85 ns routing
   ERROR: Max frequency for clock 'clock_eth': 164.80 MHz (FAIL at 166.00 MHz)    seed 3
   Source receive.frame_data_TRELLIS_FF_Q_6.Q -> arp.unicast_TRELLIS_FF_Q.CE
   1.29 ns logic, 4.78 ns routing

Utilisation of the last run (seed 1):

.. code-block:: text

   Total LUT4s:      4147/83640     4%
       logic LUTs:   3299/83640     3%
       carry LUTs:    830/83640     0%
   Total DFFs:      2959/83640     3%
   DP16KD:             4/   208     1%
   TRELLIS_RAMW:       3/ 10455     0%

The 4,147 LUT4 exceed the 3,000 that the requirements give the Ethernet bridge. The
protocol engine takes 1,685 logic LUT4 and 158 carry cells, ``eth_udp`` 630 and 172,
the register file 548 and 42, ``eth_arp`` 199 and 15, the MAC transmitter 135 and 6 and
the MAC receiver 121 and 6 (each synthesized alone).

What failed and what was not checked
------------------------------------

``clock_eth`` does not reach 166 MHz on any seed. The best seed reaches 164.80 MHz and
the worst 151.10 MHz, 21 % above the 125 MHz at which the clock runs. The last worst
paths lie in the client lookup (address compare into the hit flags), the choice of the
least recently used slot and the ARP address check. Each has five to seven logic levels,
and about three quarters of the delay is routing in a block that the out-of-context
placer spreads without pins, so they are to be judged again on the placed top level, where
the bridge sits next to the RGMII pins of bank 0. The 166 MHz target stays open.

The stubs that ``scripts/gen_blackbox.py`` writes for ``read_slang`` declare the DP16KD
data outputs (``DOA0`` to ``DOB17``) as inputs, and synthesis then drops the four block
RAMs with a driver conflict on their outputs. These runs used a copy of the stubs with
those ports turned into outputs, kept in the build folder.

Not covered by these runs: the RGMII pin timing and hold at the pins, the block RAM and
logic of ``core_registers`` (on ``clk_core``), and the routed delay of the configuration
and core access handshakes between ``clk_eth`` and ``clk_core``.
