Ethernet bridge timing runs
===========================

``eth_bridge`` (MAC, ARP, IPv4, UDP, host protocol, register file) was synthesized alone
and placed and routed out of context with ``clock_eth``, ``clock_eth90`` and ``clock_rx``
at 167 MHz, a third above the 125 MHz at which they run:

.. code-block:: text

   yosys -p 'read_slang --top eth_bridge --blackboxed-module DP16KD sim/models/DP16KD.sv
       sim/models/IDDRX1F.sv sim/models/ODDRX1F.sv rtl/tile_pkg.sv rtl/default_patterns_pkg.sv
       rtl/eth_crc32.sv rtl/eth_rgmii.sv rtl/eth_mac_rx.sv rtl/eth_mac_tx.sv rtl/eth_arp.sv
       rtl/eth_udp.sv rtl/eth_protocol.sv rtl/register_file.sv rtl/eth_bridge.sv;
       synth_ecp5 -nowidelut -top eth_bridge -json eth_bridge.json'
   nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json eth_bridge.json --out-of-context
       --pre-pack clocks.py --seed N --placer static --router router2

``clocks.py`` holds ``ctx.addClock(name, 167.0)`` for the three clocks, because an LPF in
out-of-context mode asks for a pin on every port. Out-of-context packing rejects an
ODDRX1F whose output is not a top-level port, so the runs read the simulation models of
IDDRX1F and ODDRX1F, which puts the DDR registers into the fabric. The figures cover the
logic between fabric registers and block RAM, not the RGMII pins. The seeds ran two at a
time.

Cause and fix
-------------

On the RTL of commit f98c6a6 the bridge reached 126.9 and 120.2 MHz. In the third
full-size run the failing paths of the bridge were of two kinds: long decision cones in
the protocol engine (1,330 endpoints, -2.78 ns) and the reset, which reached every
register of UDP and ARP through a combinational OR and a fan-out of about 3,000 (572
endpoints, -2.28 ns). Out of context the worst paths ran from byte counters through
position decodes into the checksum sums (``udp.index`` to ``udp.ip_sum``, 7.88 ns, 6.17
ns of it routing) and from the request address through the 48-bit client compare
(``protocol.request_ip`` to ``protocol.hit``, 8.32 ns).

The fixes, in the order in which the runs asked for them:

- The reset is registered once per unit in the bridge and again per part of the
  protocol engine, and registers that only hold data (addresses, words, compares of
  fields) have no reset, so the reset of the protocol engine reaches its control
  registers only.
- UDP and ARP place header bytes by one-hot positions and by zone flags that are set and
  cleared at fixed positions. UDP sums every byte in its own lane, counts the UDP length
  twice and starts from the protocol number, so the pseudo header needs no adder after
  the frame. Transmit headers shift out of a 64-bit group register.
- The protocol engine registers its input and compares request bytes with the constants
  it needs on the way in. The client and session compares are split by byte and
  registered, the client choice has its own stage, each multi-cycle step has its own
  one-hot phase, the outcome is decided outside the state case, and memory writes take
  a source register and two data stages. Engine data registers sit in a block of their
  own, so the state bits reach only the control registers.
- The CRC of the receiver and of the request operations takes the part of each byte with
  the byte, leaving the state part alone in the loop. The receiver checks its FCS two
  cycles after the last byte, and its frame FIFO takes full from registers one entry
  early, so it holds 15 entries.
- The reply stream and the ARP reply leave through an output register and a spare
  register, so the ready of the MAC stops there. The stream also carries its last flag,
  so UDP counts no payload bytes, and the grant of the transmit arbiter is the valid of
  the MAC.
- The register file decodes, reads and range-checks in registers that run in every
  cycle from the held address, picks the reply a stage early, writes settings one cycle
  after the busy check (holding back the acknowledge of a copy requested in that cycle)
  and loads its reply registers on flags that follow the EXECUTE, CORE and SPY states.

``eth_bridge_tb`` passed after each step (135 checks).

Results
-------

.. list-table:: Maximum frequency of clock_eth after routing, target 167 MHz (MHz)
   :header-rows: 1

   * - RTL
     - Seed 1
     - Seed 2
   * - commit f98c6a6, before
     - 126.92
     - 120.18
   * - commit 69590d8, one-hot header positions, registered checks and write sources
     - 145.65
     - 137.91
   * - commit 7dc9cd2, reset per part, crc byte part, output and spare registers
     - 161.21
     - 175.96
   * - commit e48ee76, engine data apart from the state machine
     - 170.15
     - 181.49
   * - commit b37a042, the same with an if/else choice of the next state
     - 163.99
     - not run
   * - commit d04c7e8, ARP output and spare registers, copies of wide selects
     - 177.05
     - 181.09
   * - commit 20196ed (release 2.0), folded by ``flow/control_sets.py``, ``--tmg-ripup``
     - 183.89
     - 178.25

``clock_rx`` reached 167.76 and 145.58 MHz before and 236.85 and 182.52 MHz on commit
d04c7e8. On that commit seeds 3 and 4 gave 164.10 and 169.95 MHz for ``clock_eth`` (199.92
and 201.49 MHz for ``clock_rx``). The last runs end with:

.. code-block:: text

   Info: Max frequency for clock 'clock_eth': 177.05 MHz (PASS at 167.00 MHz)      seed 1
   Source protocol.stream_length_TRELLIS_FF_Q_2.Q -> protocol.stream_words_TRELLIS_FF_Q_6.DI
   1.58 ns logic, 4.07 ns routing
   Info: Max frequency for clock 'clock_eth': 181.09 MHz (PASS at 167.00 MHz)      seed 2
   Source transmit.count_TRELLIS_FF_Q_1.Q -> transmit.state_TRELLIS_FF_Q_4.DI
   1.50 ns logic, 4.02 ns routing
   ERROR: Max frequency for clock 'clock_eth': 164.10 MHz (FAIL at 167.00 MHz)     seed 3
   Source protocol.write_from_TRELLIS_FF_Q_8.Q -> protocol.step_word_low_TRELLIS_FF_Q_11.DI
   0.88 ns logic, 5.22 ns routing

.. list-table:: Utilisation after placement, seed 1
   :header-rows: 1

   * - RTL
     - Logic LUT4
     - Carry LUT4
     - DFF
     - DP16KD
   * - commit f98c6a6
     - 3,280
     - 878
     - 2,985
     - 4
   * - commit d04c7e8
     - 2,862
     - 768
     - 3,783
     - 4

Release 2.0
-----------

The bridge of release 2.0 (registered ARP produce decision, registered take and client
choice, setting data copies) was synthesized as above, folded by ``flow/control_sets.py``
(77 of its 4,120 flip-flops) and placed and routed with ``--tmg-ripup`` on four seeds side
by side. ``clock_eth`` reached 183.89, 178.25, 181.79 and 170.94 MHz and ``clock_rx``
192.83, 224.06, 202.06 and 201.90 MHz on seeds 1 to 4, all above 167 MHz, with 4,093
logic cells and 4,120 flip-flops. In the full device the same bridge met 125 MHz with
0.089 to 0.681 ns of slack on the three routed seeds (``runs/release-2.0.rst``).

Release 2.1, MDIO master
------------------------

The bridge with the MDIO master and its two registers was run as above, with
``rtl/mdio_master.sv`` added to the sources, folded by ``flow/control_sets.py`` and placed
and routed with ``--tmg-ripup`` on four seeds side by side (about 45 s each). On the tools
of this build (yosys 0.69+post, nextpnr 0.11.1) the release 2.0 RTL did not give the
figures of the section above: the same netlist size (4,120 flip-flops, 77 folded) reached
162.15, 152.63, 171.85 and 169.75 MHz, with 4,197 logic LUT4 after packing against the
4,093 logic cells recorded there. The release 2.0 RTL was therefore run again beside each
new commit, and every row below comes from these tools. A second method, closer to the
full flow, maps the constant comparisons with ``flow/compare_map.ys`` before
``synth_ecp5`` and disconnects unread carry outputs with ``flow/carry_outputs.py`` after
the folding.

.. list-table:: Maximum frequency of clock_eth after routing, target 167 MHz (MHz)
   :header-rows: 1

   * - RTL and method
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - commit bf208cf (release 2.0 RTL), as above
     - 162.15
     - 152.63
     - 171.85
     - 169.75
   * - commit bf208cf, full-flow synthesis
     - 169.20
     - 182.15
     - 181.42
     - 164.99
   * - commit fff6ace, first master, as above
     - 164.45
     - 167.06
     - 169.64
     - 169.58
   * - commit fff6ace, full-flow synthesis
     - 178.35
     - 167.17
     - 176.74
     - 172.86
   * - commit 6b62beb, frame shift register, as above
     - 181.82
     - 164.53
     - 180.44
     - 173.88
   * - commit 6b62beb, full-flow synthesis
     - 166.22
     - 167.73
     - 169.09
     - 174.83

``clock_rx`` reached 189.97, 176.74, 224.42 and 215.61 MHz on commit 6b62beb as above, and
191.57 to 205.34 MHz with the full-flow synthesis. The master and its registers add 230
flip-flops (4,350 against 4,120) and 135 logic LUT4 (4,332 against 4,197).

Every seed's worst path lies in logic that release 2.0 already had (the protocol
engine's outcome and stream decisions, the transmit CRC and state, the register file's
settings read), except on the full-flow seed 4 of commit fff6ace:

.. code-block:: text

   Info: Max frequency for clock 'clock_eth': 172.86 MHz (PASS at 167.00 MHz)
   Source management.command_TRELLIS_FF_Q_27.Q -> management.bit_value_TRELLIS_FF_Q.DI
   1.71 ns logic, 4.08 ns routing

The select of the frame bit from the command took six LUT levels, so commit 6b62beb
shifts the bits out of a register whose load and shift are decided a cycle ahead of the
MDC step. On commit 6b62beb the arrivals at the endpoints of the MDIO logic, taken from
each seed's SDF by propagating its delays from every flip-flop with ideal clocks, are
at most 4.55 ns in the master, 4.55 ns in the register file's MDIO decode and read
path, and 4.2 to 5.1 ns at the Ethernet reset request, which now also waits for the
master, against 5.2 to 5.9 ns at the same request on the release 2.0 RTL with the first
method (period 5.99 ns). Two variants that were not committed, one with the shift
register alone and one that also took the master's idle flag into a register of its own
ahead of that request, gave 143.72 to 189.25 MHz on the same seeds, with their worst paths
again in the protocol engine and the MAC. The spread comes from the placement of those
units, not from the master.

These runs do not place the pins. The master's pins are in bank 4 at the bottom edge,
while the bridge lies along the top, so the routes from the master's flip-flops to
``phy_mdc`` and ``phy_mdio``, and from the master to the register file, are set only in a
full-size run. The pin paths are not timed by nextpnr and are budgeted in
``doc/io_budget.rst``. Every signal between the register file and the master, and into
the two pin flip-flops, goes from one flip-flop to another through at most one LUT, so a
long route there has most of the period to itself.

What still limits
-----------------

The longest paths have four or five LUT levels (the transmit CRC, the state of the MAC,
the client choice), and they met the target on all four seeds. What decides the slack is routing: on
every seed the worst paths are one or two LUTs behind a net of 3 to 5 ns, mostly a
register with a fan-out of 30 to 100 (the one-hot write sources of the protocol engine,
the reset copies, the grant of the arbiter). Which of these nets comes out long changes
from seed to seed, so seed 3 misses 167 MHz by 0.11 ns on ``protocol.write_from``. The
bridge still takes 3,630 LUT4, against the 3,000 that the requirements give it.

What was not checked
--------------------

These runs do not cover the RGMII pin timing, the crossings to ``clk_core`` and
``clk_sdram``, nor the route between the bridge and the reset unit, the spy crossing and
the core registers, which only a full-size run shows. The ports of an out-of-context
design are not timed, so ``reset_eth`` and ``reset_power``, which the register file takes
directly, are not timed here. The full-size run with this RTL has not been made.

Release 2.2, request queue
--------------------------

The request queue in front of the protocol engine (``rtl/eth_request_queue.sv``) was timed
with the bridge as in the release 2.1 section above, full-flow method (``--tmg-ripup``, the
folding and ``flow/carry_outputs.py``), four seeds side by side, against the bridge of
commit 73deabd exported the same way. ``clock_eth`` after routing, target 167 MHz:

.. list-table:: Maximum frequency of clock_eth after routing, target 167 MHz (MHz)
   :header-rows: 1

   * - RTL
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - commit 73deabd, without the queue
     - 172.68
     - 176.34
     - 168.07
     - 183.28
   * - commit eeeca3b, queue with a registered RAM byte
     - 169.52
     - 164.58
     - 165.70
     - 176.93
   * - commit ba7c5a5, registered start flag, no compare in the issue
     - 173.16
     - 162.26
     - 174.70
     - 174.89

The first form of the queue kept 4,096 bytes in two DP16KD that shared every input.
nextpnr's static placer left both at one site and stopped spreading at 16.7 % RAM overlap
on every seed (5,900 iterations before the runs were stopped), so the queue was cut to one
DP16KD of 2,048 x 9. On commit eeeca3b the worst path of seeds 1, 3 and 4 was in the
queue's reader: the 12-bit compare of the read pointer with the commit pointer in the
read enable, and the trailer's enable of 96 flip-flops. Commit ba7c5a5 starts a replay from
a registered flag and issues reads without a compare, and the trailer shifts in every
cycle. After it no seed's worst path lies in the queue. Seed 2 misses by 0.15 ns in the
protocol engine's reply decision, which the queue does not change:

.. code-block:: text

   ERROR: Max frequency for clock 'clock_eth': 162.26 MHz (FAIL at 167.00 MHz)   seed 2
   protocol.header_bad_r -> protocol.outcome (reset), 1.86 ns logic, 4.31 ns routing

The bridge grows from 4,559 to 4,836 LUT4, from 4,685 to 5,055 flip-flops and from 4 to 5
DP16KD (seed 1 after packing). As before, these runs do not time the pins or the
crossings.

Release 2.3, link test registers
--------------------------------

Release 2.2 closed ``clk_eth`` by 0.010 ns on its committed seed, at a settings read register
of the register file. The critical path report of that seed reads:

.. code-block:: text

   Source bridge.registers.read_select_TRELLIS_FF_Q.Q                    0.46
   Net bridge.registers.read_select[0] (91,24) -> (101,38)               5.04 routing
   setting_high_LUT4_Z_2_D_LUT4_Z_D_LUT4_Z -> setting_high_LUT4_Z_2_D_LUT4_Z
       -> setting_high_LUT4_Z_2                                          3 LUTs, 1.87 routing
   Sink bridge.registers.setting_high_r_TRELLIS_FF_Q_3.DI                7.99
   1.08 ns logic, 6.91 ns routing

One select register chose among the four settings of each of three groups, so it reached
56 multiplexer bits that lie beside the settings, which the placer pulls towards the core's
copy. Synthesis mapped each 4-to-1 choice as a chain of three LUTs with the select on all
three. The same chain appears out of context: on the bridge of commit 7bd1be6 every seed
traces ``setting_high_r`` or ``setting_low_r`` back to ``read_select`` through two or three
LUTs, with arrivals up to 5.53 ns of the 5.99 ns period. Commit 9f3c939 picks the settings
by one-hot selects, a set of four flip-flops of its own for each group, loaded from the
access address like the other selects. A select then enters only the first LUT of each bit
and drives at most 32 of them, and out of context every settings path passes one or two
LUTs.

The release also adds ``REQUEST_DROPS`` to the counts' pick, ``LINK_TEST`` to the MDIO
pick (both as one-hot choices of registers), ``STATUS`` bit 24 in a constant field, the
``TEST_COUNT`` decode and the refusals of ``LINK_TEST`` and of a run start. Two decodes were
made shallower on the way. The ``TEST_COUNT`` page is compared with the address load
(commit 4801144), because the wider core decode was the worst path of seed 3
(``registers.address`` to ``is_core_compare``, 6.14 ns). The read-only decode takes the
first page and the ``SPY_WRITE`` address from the address load as well (commit 5589a59),
since it ran through five LUTs to ``is_read_only`` (6.06 ns on seed 1 before the change,
5.99 ns with ``REQUEST_DROPS`` added).

The bridge was run as in the release 2.1 section, full-flow method, four seeds side by side,
with ``--sdf``. The arrivals at the register file's endpoints were taken from each seed's
SDF by propagating its delays from every flip-flop with ideal clocks. Before the change the
queue's ``drop_full`` has no reader, so synthesis removes its logic, and those cells count
in the change.

.. list-table:: Maximum frequency of clock_eth after routing, target 167 MHz (MHz)
   :header-rows: 1

   * - RTL
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - commit 5c9e29a (release 2.2 queue)
     - 169.15
     - 165.18
     - 162.73
     - 170.27
   * - commit 7bd1be6 (queue of release 2.3), before
     - 164.96
     - 167.67
     - 173.04
     - 167.67
   * - commit 5589a59, after
     - 159.62
     - 167.42
     - 177.05
     - 166.09

.. list-table:: Latest arrival in the register file (ns, period 5.99 ns)
   :header-rows: 1

   * - RTL
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - settings read, commit 7bd1be6
     - 4.58
     - 5.00
     - 4.71
     - 5.53
   * - settings read, commit 5589a59
     - 3.74
     - 3.91
     - 4.01
     - 3.29
   * - any endpoint, commit 7bd1be6
     - 6.06 (``is_read_only``)
     - 5.00 (``setting_high_r``)
     - 5.62 (``setting_select``)
     - 5.57 (``ethernet_reset_pending``)
   * - any endpoint, commit 5589a59
     - 5.81 (``reply_window``)
     - 5.59 (``spy_write_address``)
     - 5.11 (``test_count_page``)
     - 5.57 (``reply_data``)

After the change no seed's worst path lies in the register file. Seeds 1 and 4 miss 167 MHz
in the protocol engine's outcome decision, and before the change seed 1 missed in the
register file itself:

.. code-block:: text

   ERROR: Max frequency for clock 'clock_eth': 159.62 MHz (FAIL at 167.00 MHz)   seed 1, after
   protocol.state -> protocol.outcome (reset), 1.86 ns logic, 4.41 ns routing
   ERROR: Max frequency for clock 'clock_eth': 164.96 MHz (FAIL at 167.00 MHz)   seed 1, before
   registers.address -> registers.is_read_only, 1.50 ns logic, 4.56 ns routing

``clock_rx`` reached 204.50, 201.21, 193.20 and 204.29 MHz before and 171.00, 203.13,
193.65 and 188.54 MHz after. The bridge grows from 4,913 to 5,084 packed logic cells
(TRELLIS_COMB, seed 2) and from 5,056 to 5,170 flip-flops, and synthesis gives 3,734 LUT4
and 547 CCU2C against 3,605 and 528. The 171 cells are mostly the 32-bit ``REQUEST_DROPS``
counter and its place in the counts' pick, ``LINK_TEST`` in the MDIO pick, the start
toggles and the address-load compares. The output link adds 115 cells (a separate record,
Output lanes with the test pattern), so the two units take 286 of the release's 1,400.

These runs do not time the crossings of the new bits, which the clock and reset plan
bounds, nor the route from the settings to the core's copy, which only a full-size run
shows. Whether the one-hot picks remove the 0.010 ns margin of the full device has not
been checked, because the full-size run with this RTL has not been made.

Release 2.3, receive stage and settings enables
-----------------------------------------------

Two single paths of the bridge set margins of full runs 30 and 31. Seed 4 of run 31 missed
rgmii_rxc by about 0.06 ns from ``bridge.rgmii.rx_data`` through the valid, the frame FIFO's
full decode and the error into ``bridge.receive.bad``, five LUTs. The thinnest met margin of
both runs (clk_eth, 0.221 and 0.136 ns) was the enable of the settings registers
``bridge.registers.radius[4]`` and ``radius[0]``, fed from ``reset_settings``. Out of context
the same cones appear on commit 6071a39. On every seed the worst clock_rx path starts at an
RGMII input register (``rgmii.rx_data`` to ``receive.bad`` through five LUTs on seeds 1 and
4, to the enable of ``delay_count`` on seeds 2 and 3), and the enable of every radius and
vote cycles register is a LUT of ``reset_settings`` and the register's take.

The enable comes from synthesis. The radius and vote cycles settings were unpacked arrays,
which yosys took as memories with a write port for the reset and one for the take of each
element, and the mapping of those memories to flip-flops ORed the two ports into every
enable. The scalar settings of the same block were already flip-flops with their take on the
enable and ``reset_settings`` on the set-reset. Commit 0f03830 declares the two arrays
packed, so all settings now map that way, with no LUT between a register and the enable or
set-reset of any setting. The statements are unchanged, and so is the behaviour at the
registers and ports. A first attempt, not committed, set every take during the power-up
reset and chose the reset value under the take. Yosys maps the ECP5 flip-flop's synchronous
set-reset as overriding its enable, so that form moved the gate onto the set-reset (an AND of
the take and ``reset_settings``) and put a multiplexer in front of each scalar setting,
41 LUT4 more than commit 6071a39.

Commit c9edf3f gives the MAC's frame logic an input stage: the byte, the valid (held low
during the receive hold), the error and the compare of the low seven bits with 0x55, which
the preamble and the start byte share. The deepest path from the RGMII input registers is
now that compare, two LUTs, and every other path from them ends at the stage. The frame
FIFO's write enable is two LUTs behind the stage, and ``bad`` four. The frame logic works
one clk_rx cycle (8 ns) later.

Runs
~~~~

The bridge was synthesized and folded as in the full flow and placed and routed out of
context at 167 MHz on four seeds side by side, on commit 6071a39 and on the two commits
above:

.. code-block:: text

   yosys -p 'read_slang --top eth_bridge --blackboxed-module DP16KD sim/models/DP16KD.sv
       sim/models/IDDRX1F.sv sim/models/ODDRX1F.sv rtl/tile_pkg.sv rtl/default_patterns_pkg.sv
       rtl/eth_crc32.sv rtl/eth_rgmii.sv rtl/eth_mac_rx.sv rtl/eth_mac_tx.sv rtl/eth_arp.sv
       rtl/eth_udp.sv rtl/eth_request_queue.sv rtl/eth_protocol.sv rtl/register_file.sv
       rtl/mdio_master.sv rtl/eth_bridge.sv; hierarchy -check -top eth_bridge;
       script flow/compare_map.ys; synth_ecp5 -nowidelut -top eth_bridge -json eth_bridge.mapped.json'
   python3 flow/control_sets.py eth_bridge.mapped.json eth_bridge.folded.json --top eth_bridge
   python3 flow/carry_outputs.py eth_bridge.folded.json eth_bridge.json --top eth_bridge
   nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json eth_bridge.json --out-of-context
       --pre-pack clocks.py --placer static --router router2 --tmg-ripup --seed N --sdf eth_bridge.sdf

nextpnr reports no path on ``clock_eth90``, which drives only the transmit clock's DDR
register.
The arrivals below come from each seed's SDF, propagated from every flip-flop with ideal
clocks, against the period of 5.99 ns.

.. list-table:: Maximum frequency after routing, target 167 MHz (MHz)
   :header-rows: 1

   * - Clock and RTL
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - clock_eth, commit 6071a39
     - 171.32
     - 167.22
     - 166.31
     - 167.90
   * - clock_eth, commit 0f03830
     - 178.79
     - 166.92
     - 169.66
     - 171.64
   * - clock_rx, commit 6071a39
     - 204.42
     - 227.89
     - 199.68
     - 228.21
   * - clock_rx, commit 0f03830
     - 240.62
     - 225.58
     - 232.83
     - 233.05

.. list-table:: Latest arrival with setup at the endpoints of the two paths (ns)
   :header-rows: 1

   * - Endpoints and RTL
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - settings enables, commit 6071a39
     - 4.76
     - 5.01
     - 3.12
     - 4.00
   * - settings, any input, commit 0f03830
     - 3.08
     - 3.40
     - 3.90
     - 3.30
   * - ``receive.bad``, commit 6071a39
     - 4.89
     - 4.27
     - 4.76
     - 4.38
   * - ``receive.bad``, commit 0f03830
     - 2.86
     - 3.80
     - 3.97
     - 4.29
   * - input stage, commit 0f03830
     - 3.08
     - 2.40
     - 2.78
     - 3.09

After the change the settings' latest inputs are the set-resets from ``reset_settings``
(fan-out 468) and an enable arrives at most 3.10 ns after its take. No seed's worst clock_rx
path starts at an RGMII register:

.. code-block:: text

   Info: Max frequency for clock  'clock_rx': 240.62 MHz (PASS at 167.00 MHz)   seed 1
   receive.data_in -> receive.byte_part, 4 LUTs, 1.29 ns logic, 2.86 ns routing
   Info: Max frequency for clock  'clock_rx': 225.58 MHz (PASS at 167.00 MHz)   seed 2
   receive.read_gray_at_rx[0] -> receive.full, 4 LUTs, 1.29 ns logic, 3.14 ns routing
   Info: Max frequency for clock  'clock_rx': 232.83 MHz (PASS at 167.00 MHz)   seed 3
   receive.data_in -> receive.byte_part, 4 LUTs, 1.29 ns logic, 3.00 ns routing
   Info: Max frequency for clock  'clock_rx': 233.05 MHz (PASS at 167.00 MHz)   seed 4
   receive.hold_rx -> receive.crc (set-reset), 1 LUT, 1.02 ns logic, 3.27 ns routing

The worst clock_eth paths lie in logic that neither change touches: the register file's
``SPY_WRITE`` decode from ``protocol.access_address`` (seed 1, 5.59 ns), the grant into
``protocol.out_valid`` (seed 2, 5.99 ns, 0.08 MHz short of 167 MHz), ``udp.payload_end``
into ``queue.write_at`` (seed 3, 5.89 ns) and the transmit CRC (seed 4, 5.83 ns). On commit
6071a39 seed 3 missed 167 MHz by 0.69 MHz in ``protocol.out_valid`` as well.

.. list-table:: Cells after packing (TRELLIS_COMB, TRELLIS_FF)
   :header-rows: 1

   * - RTL
     - Logic cells
     - Flip-flops
   * - commit 6071a39
     - 5,087
     - 5,170
   * - input stage alone
     - 5,086
     - 5,181
   * - packed settings alone
     - 5,063
     - 5,168
   * - commit 0f03830, both
     - 5,052
     - 5,179

The input stage costs 11 flip-flops and no logic cell, and the packed settings save 24 logic
cells, the 16 enable ORs among them, so the bridge takes 35 logic cells fewer. In the full
flow (``make synth`` and the pack step) the whole design gives 71,111 packed logic cells and
50,358 flip-flops against 71,114 and 50,349 for commit 6071a39. The rest of the saving is
lost to synthesis changes elsewhere (6,200 CCU2C against 6,195). Commit 6071a39 itself packs
53 logic cells more than runs 30 and 31 (71,061), so both lie above the ceiling of 71,085 of
release 2.3.

Tests
~~~~~

On commit 2fe498b ``eth_bridge_tb`` passes with 181 checks (175 before its two new checks).
They compare the configuration port with the reset values of the register map after every
cycle of ``reset_settings`` (40 cycles in the run), and they write all 28 settings, apply a
power-up reset alone for 20 cycles and read every setting back through the host. The old
testbench passes on a copy of the register file without the vote cycles' reset, and the new
one fails on it (40 cycles of 40 differ, 8 registers read wrongly). It also fails on a copy
that loads the radii only under their take, where the testbench's earlier read of one radius
fails as well. ``eth_request_queue_tb`` passes. The CI list of ``sim/sim.mk`` (``make -f
sim/sim.mk all``) gives ``49 passed, 1 failed, 1 known failure``, with ``reset_eth``,
``ring_registers``, ``ring_reset_eth``, ``mdio_access``, ``mdio_reset_eth``,
``host_tables``, ``reset_counts``, ``core_first_cycle`` and ``spy_service`` among the
passes. ``link_drops`` fails with ``frame 0c05 flagged late 74841 ns after its last hit,
below the 97 us bound``, exactly so on commit 6071a39 as well. ``spy_service`` serves its
four drain requests in 64.90, 65.42, 65.71 and 65.08 us on both commits, so the cycle of
the input stage leaves the figures of the specification's Service rate section as they
are. The specification and the interface give no receive latency in clk_rx cycles.

The MAC of commit 6071a39 and the new one were also run side by side in a throwaway
testbench on the same receive stream (3,000 frames per seed with varied preambles, missing
start bytes, short frames, wrong FCS, byte errors and idle gaps of one cycle and more), with
clk_eth slightly faster than clk_rx. On five seeds the words that both give to clk_eth
(bytes, ends and good flags) are the same, 2,175 to 2,241 frame ends each; a copy that
ignores the error flag differs. With clk_eth slower than clk_rx, so that the FIFO overflows,
or with random receive and Ethernet resets, the outputs differ in the frames that meet an
overflow or a reset (46 to 69 of about 2,200 frames with 90 to 105 resets), because those
outcomes depend on the cycle at which the other domain acts, which moves by one clk_rx
cycle against the stream.

Full-size trial
~~~~~~~~~~~~~~~

``make synth`` and ``make -j4 pnr`` were run on commit 2fe498b in the working tree, not from
a clean clone, beside other work on the build machine. No seed routed within the time-out of
60 minutes. Router2 stopped at iterations 45, 55, 28 and 38 of seeds 1 to 4 with 16,787,
9,578, 16,538 and 16,040 overused wires, rising since about iteration 30. The most overused
groups are those of the earlier divergences (``trigger.plane_slot[].plane_unit``,
``trigger.peaks.plane[]``, ``trigger.arbiter.recount``), and no group of the bridge is among
the first ten. The run therefore gives no routed figure for rgmii_rxc or clk_eth, only the
placer's estimates (rgmii_rxc 143.1, 189.8, 256.2 and 143.0 MHz). The pack of 71,111 logic
cells lies 50 above those of runs 30 and 31, at which router2 converged on one or two seeds
of four.

What stays thin and what was not run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the receive domain the longest paths are now four LUTs: the byte part of the FCS behind
the input stage, which synthesis chains through four LUTs although each bit is an XOR of at
most eight inputs, ``bad`` behind the stage, and the full decode behind the read pointer's
synchronizer. ``reset_settings`` still reaches 468 set-resets directly and the enables of
the five reset counts and ``stop_wait`` through LUTs, since ``reset_count`` is an unpacked
array as well. These runs do not place the pins, so the route from the RGMII input
registers, whose DDR captures sit at the top edge, and the route from the settings to the
core's copy are set only in a full-size run that routes. Hold was checked only by nextpnr's
own report out of context. The four-state run (``make -f sim/signoff.mk fourstate``) passes with 0
failures on 18 ports and 1,170 handshake signals. The netlist smoke test and the host runs
of ``sim/host.mk`` were not run on these commits.
