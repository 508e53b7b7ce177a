Spy crossing and spy FIFO timing runs
=====================================

``spy_crossing`` (``clk_eth`` to ``clk_sdram``) and ``spy_fifo`` (``clk_core`` to
``clk_sdram``) were each synthesized alone and placed and routed out of context, a third
above their clocks: ``clock_eth`` at 167 MHz, ``clock_core`` at 100 MHz and
``clock_sdram`` at 133 MHz.

.. code-block:: text

   yosys -p 'read_slang --top spy_crossing rtl/reset_sync.sv rtl/reset_crossing.sv
       rtl/sync_bits.sv rtl/spy_crossing.sv;
       synth_ecp5 -nowidelut -top spy_crossing -json spy_crossing.json'
   nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json spy_crossing.json --out-of-context
       --pre-pack clocks.py --seed N --placer static --router router2

``spy_fifo`` ran the same way with its own top, and ``clocks.py`` holds one
``ctx.addClock`` per clock. The seeds ran two at a time.

Cause and fix
-------------

In the third full-size run the spy crossing failed on 80 ``clk_eth`` endpoints by up to
-1.96 ns, and every one of them was a reset pin. The hold of the crossing (``reset_eth``
or the stretched SDRAM reset, through two LUTs of ``reset_crossing``) reached 176
flip-flops on the Ethernet side, placed far from the reset unit. Out of context these
paths are not timed, because ``reset_eth`` is a port, and the crossing passed there at
over 200 MHz. Now only the six handshake registers take the hold directly. The 92
registers of the write pointer decode take a registered copy of it, which enters and
leaves the hold one cycle late, well inside a hold of sixteen cycles at least. The read
address, the read data and the held read pointer have no reset, because they count only
with their request or valid. The read pointer, the read request and the read address from
the register file, at the far side of the device, are registered on arrival.

The spy FIFO failed its ``clk_core`` side out of context (99.4 and 86.6 MHz): the Gray
decode of the read pointer ran through the subtraction for ``free`` into the enable of
the write pointer and on into its Gray code, 11.55 ns. On ``clk_sdram`` the decode of the
write pointer fed the compare that enables the block RAM read (``memory.0.0.CEB``), the
path that missed by 0.02 ns at full size. Each pointer is now decoded into a register
before it is compared or subtracted, which makes ``free`` one cycle more cautious and a
word one cycle later to read. The write Gray code follows the registered write pointer,
a cycle after the word is in the block RAM, and the fetch leaves out the hold, because
the hold clears the pointers and ``fetched`` at the same edge.

Results
-------

.. list-table:: Maximum frequency after routing (MHz), seeds 1 / 2
   :header-rows: 1

   * - Unit and clock
     - Target
     - Commit f98c6a6
     - Commit b37a042
   * - spy_crossing, clock_eth
     - 167
     - 209.56 / 203.17
     - 263.85 / 295.77
   * - spy_crossing, clock_sdram
     - 133
     - 244.14 / 227.01
     - 194.21 / 229.36
   * - spy_fifo, clock_core
     - 100
     - 99.40 / 86.57
     - 133.80 / 143.84
   * - spy_fifo, clock_sdram
     - 133
     - 145.31 / 139.84
     - 156.89 / 159.74

The worst paths of commit b37a042, seed 1:

.. code-block:: text

   spy_fifo clock_core   write_pointer_TRELLIS_FF_Q_2.Q -> memory.0.0.ADA1   7.47 ns
   spy_fifo clock_sdram  memory.0.0.DOA14 -> read_data_TRELLIS_FF_Q_7.M       6.37 ns (4.85 ns clock to output)

The crossing takes 91 LUT4 and 294 flip-flops (94 and 246 before), the FIFO 136 LUT4,
148 flip-flops and one DP16KD (137 and 127 before).

What still limits and what was not checked
-------------------------------------------

The read port of the FIFO is limited by the block RAM's clock-to-output of 4.85 ns,
because synthesis places the fetch register in the block RAM without its output register.
It has 1.1 ns of slack at 133 MHz on seed 1 (DOA14, 6.37 ns) and 1.2 ns on seed 2 (DOB7,
6.26 ns). The worst ``clk_sdram`` path of the crossing is the stretched reset inside
``reset_crossing``, three LUT levels into the hold of the SDRAM side (5.15 and 4.36 ns).
The routed delay between the register file and the crossing, and the reset paths from the
reset unit, show only in a full-size run, which has not been made with this RTL.

Release 2.2: record boundaries and read groups
----------------------------------------------

Release 2.2 replaces the Gray-coded ``SPY_WRITE`` and its three-stage decode by a
two-phase handshake of the held pointer, because the controller now publishes the pointer
a record at a time, and adds the eight-word read buffer (distributed RAM written on
``clk_sdram``), its group compares and the drop of the buffer when ``SPY_READ`` moves.
``spy_crossing`` ran as above, with ``--tmg-ripup``, from main at commit 745fb11 and from
commit 7338849, seeds 1 and 2 side by side.

.. list-table:: Maximum frequency after routing (MHz), seeds 1 / 2
   :header-rows: 1

   * - Clock
     - Target
     - Commit 745fb11
     - Release 2.2
   * - clock_eth
     - 167
     - 323.52 / 297.97
     - 202.92 / 222.22
   * - clock_sdram
     - 133
     - 263.64 / 276.93
     - 256.08 / 237.14

The crossing grows from 113 to 180 logic cells and keeps 322 flip-flops against 326,
and the buffer takes 8 distributed RAM cells. The ports are not timed here, so the route
of the buffer's read data to the register file and the handshakes' synchronizers are
left to the full-size run, which has not been made with this RTL.
