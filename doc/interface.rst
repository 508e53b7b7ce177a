RICH ring-finder tile interface
==============================

This document gives what is seen at the tile's pins, on its links and at its registers,
with enough detail to verify the tile from outside. Field layouts are those of the
specification (sections "Link frame", "Output frame", "Registers" and "Host protocol"),
and pin locations are in the pin and bank plan.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Standard
     - Function
   * - ``clk_exp``
     - in
     - LVDS, 100 ohm on-chip termination
     - 40 MHz experiment clock
   * - ``link_rx[7:0]``
     - in
     - LVDS, 100 ohm on-chip termination
     - front-end links, 240 Mb/s 8b/10b, board i on link i
   * - ``trig_tx[3:0]``
     - out
     - LVDS
     - trigger output lanes, 240 Mb/s 8b/10b
   * - ``clk_osc``
     - in
     - LVCMOS33
     - 25 MHz local oscillator
   * - ``rgmii_rxc``, ``rgmii_rx_ctl``, ``rgmii_rxd[3:0]``
     - in
     - LVCMOS33
     - RGMII receive, 125 MHz, data on both edges
   * - ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd[3:0]``
     - out
     - LVCMOS33
     - RGMII transmit, TXC shifted 90 degrees from the data
   * - ``sdram_clk``, ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``,
       ``sdram_we_n``, ``sdram_ba[1:0]``, ``sdram_a[12:0]``, ``sdram_dqm[1:0]``
     - out
     - LVCMOS33
     - x16 SDR SDRAM command and address, 100 MHz
   * - ``sdram_dq[15:0]``
     - inout
     - LVCMOS33
     - SDRAM data
   * - ``phy_mdc``, ``phy_mdio``, ``phy_reset_n``
     - out, inout, out
     - LVCMOS33
     - PHY management (clause 22, MDC 1.95 MHz, MDIO driven low or released to the
       board's pull-up) and PHY reset, which follows the power-up reset
   * - ``led[1:0]``
     - out
     - LVCMOS33
     - bit 0 core ready and run, bit 1 any link down or clock loss

Trigger data
------------

An event enters as eight link frames and leaves as one output frame. Output frames leave
in event-number order. An event that the builder skipped leaves no frame, and the next
frame counts it in its lost-event field. A frame whose last bit leaves more than
``LATE_LIMIT`` microseconds after the last bit of its event's last hit word arrived (of
its end-of-event word when the event has no hits) carries the late flag. A frame whose
latency is under ``LATE_LIMIT - 3`` microseconds never carries it, and in between either
outcome is allowed. ``LATE_COUNT`` counts the late frames. The ring words of a frame
follow the order in which the rings were taken, strongest first at each step.

Bits 15:0 of every ring word hold the ring's quality, the mean distance of its member hits
from its circle in 1/256 of a cell, rounded to the nearest integer. It is computed from the
hits that the ring holds after the sharing, as the specification defines it (section "Ring
arbiter", Quality word), which also gives its range. A tile whose ``VERSION`` reads
0x00010000 sends zero in this field.

A frame that arrives on link ``i`` while the run bit is off is discarded and counted in
``LINK_COUNT[i][2]``. A link frame that fails its checks is dropped whole and never
contributes a hit. The event it belonged to is marked with that link missing.

Ring-rule settings
------------------

``RANK_BAND`` (1 to 63 sixteenths, reset 16), ``SHARE_BAND`` (1 to 15 sixteenths, reset
12) and ``REPORT_THRESHOLD`` (1 to 128 members, reset 8) set the ring rule of the arbiter
(specification, section "Ring arbiter"). They are configuration registers like
``STRIP_WIDTH``: refused with status 2 while the run bit is on, carried into the core's
copy, and restored in the core after a core reset. A write whose 32-bit value lies outside
the range is refused with status 4. At the reset values every output word is that of a
tile whose ``VERSION`` reads 0x00020000.

PHY management
--------------

A host reads or writes a PHY register by writing ``MDIO_COMMAND`` and reading
``MDIO_STATUS`` until ``busy`` (bit 31) is clear and the operation and addresses in bits
27:16 equal those of its command. Bits 15:0 then hold the register's value (a read) or the
value written (a write). Bit 30 set after a read means that no PHY drove the turnaround,
and the data is then all ones from the pull-up. A frame takes 32.8 us, and a command waits
16 to 520 ns for its first falling edge. The MDIO registers work during a run and while
the core is in reset.

Reset and frame counts
----------------------

``MDIO_COUNT`` (0x0032) counts the writes of ``MDIO_COMMAND`` that were accepted, and
``RESET_COUNT[d]`` (0x0038 + d) counts the writes of ``CONTROL`` that requested a reset of
domain ``d`` (0 core, 1 left links, 2 right links, 3 SDRAM, 4 Ethernet, the domain of
``CONTROL`` bit ``d + 1``). Both are 32-bit counts that wrap, are cleared only by the
power-up reset and work during a run and while the core is in reset. A count advances at
the end of the write's access, so in one request a read before the write returns the old
count and a read after it the new one. A refused write is not counted, and neither is a
reset from another source (clock loss, loss of PLL lock).

A client sends a write that it must not repeat in a request that first reads the count
that the write advances, for example a read of ``RESET_COUNT[0]`` followed by a write of
``CONTROL`` with bit 1 set. When the reply is lost and the session is replaced, the
client reads the count again. A count equal to the one it read means that the write was
not carried out, and it may send it again. A count larger by one means that the write was
carried out, or that another client's write was and its own was not, so a client that
shares the tile also reads ``MDIO_STATUS`` (operation and addresses) or the state that its
write changes, and reports the outcome as unknown when the counts cannot tell. A count
larger by more than one always needs that report.

Receiver counters
-----------------

Each link receiver counts the frames it has ended by outcome. The counts are core
counters: they are read like ``LINK_COUNT``, through a core access that is answered with
status 1 while the core is in reset or in its clear sweep.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Clearing
   * - 0x0140 + 5 i + k
     - RECEIVER_COUNT[i][k]
     - 31:0, count modulo 2^32
     - 0
     - core reset only (CONTROL bit 1, clock loss, power-up); kept through link resets and
       reads

``i`` is the link (0 to 7) and ``k`` the outcome (0 to 4), so the 40 counts fill 0x0140 to
0x0167 and one block read of 40 words returns them all. A write to any of them is answered
with status 3. The link eye registers follow at 0x0168 to 0x017F (section Link eye).

.. list-table::
   :header-rows: 1

   * - k
     - Outcome
     - Frame on the link
   * - 0
     - released
     - a good frame that fitted in the receiver FIFO (``n`` hits take ``n + 2`` of its
       512 words); the builder gets its header and hits
   * - 1
     - code error
     - a code or disparity error between K27.7 and the last CRC character, a K-code other
       than K27.7, K28.5 or K29.7 there, K29.7 after the end marker, or the link going
       down during the frame
   * - 2
     - CRC error
     - the hit count matches the hit words and the CRC does not match
   * - 3
     - length error
     - K27.7 or K28.5 before the last CRC character, K29.7 inside a hit word, more than
       255 hit words, or a hit count in the end-of-event word that differs from the
       number of hit words
   * - 4
     - overflow
     - a frame that passed every check and did not fit in the free space of the FIFO

A frame that K27.7 cuts is counted as a length error, and the K27.7 starts the next frame.
A frame is not counted while its link is down, nor when a link or core reset cuts it.
A read whose core access starts at least 105 ``clk_core`` cycles (1.4 us) after the decode
of the frame's last character counts the frame. A read that comes sooner returns the count
before or after it.

Link eye
--------

Every alignment of a link scans the 128 delay taps, steps to the center of the widest run
of good taps and checks for 16 commas there. Each scan ends with an outcome, and the tile
keeps the result of the last scan of every link in ``LINK_EYE[i]``, with counts of the
scans and of the times the link went down beside it. All three are core registers, read
through a core access that is answered with status 1 while the core is in reset or in its
clear sweep. A write to any of them is answered with status 3.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Content
     - Value after configuration
     - Clearing
   * - 0x0168 + i
     - LINK_EYE[i]
     - result of the last scan of link ``i`` (fields below)
     - 0, bit 31 the present up level
     - none; kept through core, link and Ethernet resets and clock loss
   * - 0x0170 + i
     - LINK_SCANS[i]
     - scans ended, whatever their outcome, modulo 2^32
     - 0
     - core reset only
   * - 0x0178 + i
     - LINK_DROPS[i]
     - times the link went down, modulo 2^32
     - 0
     - core reset only

.. list-table:: ``LINK_EYE[i]`` fields
   :header-rows: 1

   * - Bits
     - Field
     - Content
   * - 31
     - up
     - the link is up now (as ``STATUS`` bit ``8 + i``)
   * - 30:29
     - outcome
     - 0 no scan ended since configuration, 1 up, 2 no good tap, 3 comma check failed
       (16 commas not within 1,024 characters, or 4 code errors in the check)
   * - 28:21
     - good taps
     - good taps of the scan, 0 to 128, in the widest run or not
   * - 20:14
     - last
     - last tap of the widest run of good taps
   * - 13:7
     - first
     - first tap of the widest run of good taps (the first of two equal runs)
   * - 6:0
     - chosen
     - ``first + (last - first) / 2`` rounded down, the tap the receiver stepped to

With outcome 2 bits 28:0 are 0. A scan ends at the end of the tap sweep when no tap is
good, and at the end of the comma check otherwise, so a scan takes 384 to 437 us. A link
that does not come up scans again at once, and its ``LINK_SCANS`` grows by about 2,300 to
2,600 each second while ``LINK_EYE`` shows the last of these scans. ``LINK_DROPS`` counts
a loss of the link (4 code errors within 256 characters or 4096 characters without a
comma) and a link reset while the link is up. After a drop the outcome stays 1 until the
next scan ends.

At bring-up one block read of 24 words at 0x0168 returns the eyes and both counts of all
eight links. A link that is up with a narrow run (``last - first`` small) has a marginal
pair. A link with outcome 2 sees no usable eye at any tap, and one with outcome 3 has an
eye but no commas at its center, which points at the sender or at a run too narrow to
hold the alignment. Reading the block twice, some seconds apart, tells a link that keeps
rescanning from one that scanned once.

A core reset clears ``LINK_SCANS`` and ``LINK_DROPS`` but keeps every ``LINK_EYE``, and a
scan that ends during the reset updates ``LINK_EYE`` but may be missing from
``LINK_SCANS``. A link reset starts a new scan and leaves ``LINK_EYE`` unchanged until that
scan ends. It counts as a drop if the link was up. A read of ``LINK_EYE[i]`` while a scan
of link ``i`` ends returns the result of that scan or of the one before, the order is
free, and the fields always come from one scan. Bit 31 follows the up level on its own,
so for up to 0.1 us after a link comes up it can show up beside the previous result. A
scan or a drop is counted by a read whose core access starts 1.5 us after it or later.

Link test
---------

A link test measures the error rate of an input link or an output lane with the PRBS-7
pattern of the specification (section Link test mode). A host stops the run, waits until
``STATUS`` bit 24 is clear, and writes ``LINK_TEST`` with a bit for each input link
(bits 7:0) and output lane (bits 11:8) to test. The write starts a new test of every
link or lane whose bit it sets, and the counts of those links start from zero. A write
during a run or while the tile holds an event is refused with status 2. While a bit of
``LINK_TEST`` is set, or bits 27:16 of its read still show a bit, a write of ``CONTROL``
that sets the run bit is refused with status 2. A test runs on through core, link and
Ethernet resets and through a clock loss, and only the power-up reset ends it.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Clearing
   * - 0x0034
     - LINK_TEST
     - 11:0 test bits as written, 27:16 as seen in the link domains
     - power-up reset only
   * - 0x0180 + 8 i
     - TEST_COUNT[i][0]
     - 31:0 characters checked, bits 31:0; the read takes the snapshot of link i
     - configuration and the start of a test of link i
   * - 0x0181 + 8 i
     - TEST_COUNT[i][1]
     - 7:0 characters checked, bits 39:32
     - as above
   * - 0x0182 + 8 i
     - TEST_COUNT[i][2]
     - 31:0 bit errors, saturating
     - as above
   * - 0x0183 + 8 i
     - TEST_COUNT[i][3]
     - 15:0 losses of lock, saturating
     - as above
   * - 0x0184 + 8 i
     - TEST_COUNT[i][4]
     - 15:0 drops of the link during the test, saturating
     - as above
   * - 0x0185 + 8 i
     - TEST_COUNT[i][5]
     - bit 0 locked, bit 1 test bit seen by the link
     - follows the checker

The counts are core registers, answered with status 1 while the core is in reset or in
its clear sweep, and when a link clock has stopped for longer than the read waits for it
(3.4 us). A host reads words 0 to 5 of a link in one request, word 0 first, so
that every word comes from one snapshot. The snapshot holds every character checked 10 us
or more before the read and none after its reply, and a read 10 us or more after the
reply to the starting write shows only the new test. The error rate is
``bit errors / (8 x characters)``, counted on decoded bits, and with no error seen its
upper limit at 95 % confidence is ``3 / (8 x characters)``. The characters count wraps at
2^40, 12.7 hours at 24 Mcharacters/s, so a host reads it at least that often and adds
2^40 for each wrap. An output lane is checked by the input link that it is looped into,
on this tile or another.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two votes for one cell in one plane, at any spacing
     - both are counted
   * - a frame for event ``E`` and a frame for ``E + 1`` on one link, back to back
     - each is taken into its own event, the second waits at the head of the FIFO
   * - a frame of an event that has already closed
     - discarded and counted in ``LINK_COUNT[i][2]``
   * - a returning link's first frame at the head of its FIFO in the cycle of a close
     - the close acts without it; a frame of the closing event is discarded and counted
       in ``LINK_COUNT[i][2]``, a frame of the next event is taken into it. One cycle
       earlier the link rejoins the closing event instead
   * - a read of ``RECEIVER_COUNT[i][k]`` while a frame of link ``i`` ends
     - returns the count before or after that frame, the order is free
   * - a read of ``LINK_COUNT[i][k]`` whose core access starts less than 100 ``clk_core``
       cycles after the builder takes, discards or misses what it counts
     - returns the count before or after it, the order is free
   * - a host write to a configuration register, the map or a pattern, or a read of a
       pattern, while the run bit is on
     - refused with operation status 2, nothing is written
   * - a host write to the run bit while the run is on
     - carried out; writes of other bits of ``CONTROL`` are carried out too
   * - a core access (map, pattern, core counter) while the core is in reset or in its
       clear sweep
     - answered with operation status 1, nothing is done; this takes precedence over the
       refusal during a run
   * - a core access that meets a core reset during its handshake
     - answered with operation status 1; a write is then either done or not done, and
       the host must read it back
   * - a spy read of a word inside the unread range while the writer is adding words
     - returns the stored word; the writer never writes inside the unread range
   * - a spy read of a word outside the unread range
     - answered with operation status 4 and read data 0
   * - a read of ``SPY_WRITE`` while the writer is adding a frame record
     - returns the pointer before or after the whole record, never one inside it
   * - a write of ``SPY_READ`` outside the range from the current read pointer to the
       write pointer
     - refused with operation status 4
   * - a write of ``SPY_READ`` equal to the current read pointer
     - accepted, nothing is freed
   * - an SDRAM reset between a read of ``SPY_WRITE`` and a write of ``SPY_READ`` computed
       from it
     - the reset moves ``SPY_READ`` to ``SPY_WRITE`` and the write is refused with operation
       status 4, unless it equals the new read pointer; the first word at the new read
       pointer is the gap marker ``0xB0000000``
   * - a spy read or a write of ``SPY_READ`` while the SDRAM is in reset
     - the unread range is empty: a read is answered with status 4, a write is refused
       unless it equals the current read pointer
   * - a core reset or an SDRAM reset while a frame record is copied into the ring
     - the record is dropped, and the gap marker ``0xB0000000`` follows the last whole
       record; ``SPY_WRITE`` stays on a record boundary
   * - a read of ``MDIO_COUNT`` or ``RESET_COUNT[d]`` in the request of the write that
       advances it
     - a read before the write returns the count before it, a read after the write the
       count after it
   * - writes of ``CONTROL`` or ``MDIO_COMMAND`` by two clients
     - each accepted write advances its count by one, in the order in which the writes
       are carried out
   * - a write of ``PEAK_THRESHOLD`` whose bits 7:0 are below 5 while the run bit is off
     - refused with operation status 4, nothing is written
   * - a write of ``RANK_BAND``, ``SHARE_BAND`` or ``REPORT_THRESHOLD`` outside its range
       while the run bit is off
     - refused with operation status 4, nothing is written; during a run the status is 2
   * - a write of ``MDIO_COMMAND`` while a management frame is in progress
     - refused with operation status 5, the frame in progress and ``MDIO_STATUS`` are
       unchanged
   * - a write of ``MDIO_COMMAND`` with operation 0 or 3
     - refused with operation status 4 when no frame is in progress, with status 5 while
       one is
   * - two clients' management frames in turn
     - each frame runs whole in the order accepted; ``MDIO_STATUS`` names the frame whose
       data it holds, so each client matches its own
   * - an Ethernet reset requested through ``CONTROL`` during a management frame
     - the frame completes, then the reset takes place; ``MDIO_STATUS`` keeps the
       frame's result through the reset
   * - a duplicate of the last request of a session (same sequence number and
       operations)
     - the cached reply is sent again, nothing is executed
   * - a delayed copy of an older request of a session
     - refused with reply status 2 and the expected sequence number
   * - requests of two clients interleaved
     - each client's sequence is checked against its own entry, the order between
       clients is free
   * - a request that arrives while another is executed
     - waits in the request queue and is executed after it, in arrival order
   * - a datagram that finds the request queue full
     - dropped whole without a reply and counted in ``REQUEST_DROPS``, the waiting
       requests are kept; the queue holds waiting requests of 2,048 bytes in all, each
       counted with 12 bytes more than its length, and a request being replayed frees
       its bytes as they leave (specification, section Request queue)
   * - a request of more than 1,472 bytes
     - dropped without a reply, because it cannot reach the tile unfragmented
   * - a restarted client that opens a new session on the same address and port
     - gets a new session number, the old session's cached reply is never sent to it
   * - a fifth client opening a session while four entries are in use
     - takes the least recently used entry; the displaced client's next request is
       refused with reply status 1
   * - any request during an Ethernet reset
     - not answered; after the reset every earlier session is refused with status 1

Settings seen by an event
-------------------------

An event sees the configuration copy that the core held when the run bit was last set.
Because writes of configuration registers, maps and patterns are refused during a run,
the values the host reads back are the values in use. After a core reset in a run, the
copy is reloaded from the configuration registers before the core is ready again, and
the first output frame after the reset carries the resync flag.

Links and clocks
----------------

A link is up after its receiver has scanned all delay taps, set the tap to the center of
the widest error-free run and found 16 commas without a code error there. This happens
after power-up, after every link reset and after every loss of the link, and takes at
most 437 us on a good line. A link that is down is marked missing in every event until it
is up again and delivers a good frame. The clock monitor declares the experiment clock
lost when a 32.8 us window counts it outside 40 MHz plus or minus 1 %. While it is lost,
Ethernet and the registers keep working and the link and core domains are held in reset.
The tile realigns without help, and the first output frame after recovery carries the
resync flag and the number of events lost.
