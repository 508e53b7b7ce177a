Request queue: the unanswered datagram of host_impaired
=======================================================

The host run ``host_impaired`` of release 2.2 counted one datagram that reached the tile
and got no reply (146 to the tile, 145 back), which that run does not check. It was
reproduced with the run's own seed and impairments on the RTL of commit 5c9e29a:

.. code-block:: text

   python3 sim/host_runs.py --testbench <build>/sim/tile_host/obj/Vtile_tb --out <folder> host_impaired
   Vtile_tb +test=host +case=host_tables +udp_seed=22 +udp_drop=100 +udp_duplicate=20 +udp_delay=20 +udp_delay_us=100

The run is not repeatable cycle for cycle, because the tool's time-outs are wall seconds
and the bridge draws its impairments in the order in which datagrams arrive. One of four
runs on that RTL left a datagram unanswered. To name it, three of the runs used a copy of
the testbench with ``$display`` probes on the bridge's sender and on the queue's pointers
and flags. The copy was not committed, and the probes change no signal.

The datagram
------------

The unanswered datagram was request 59 (``0x3b``) of session ``0x00000008`` from client 2
(UDP port 41002), a write of 121 map entries (1,468 bytes) during the load of the channel
map. Request 58, also 1,468 bytes, got no reply within the tool's time-out and was sent
again. A reply to it then arrived, the tool sent request 59 at once, and the bridge put it
on the wire right behind the resent copy of 58. The probe lines of that run, times in ps:

.. code-block:: text

   6116001553 probe: send start key 2/00000008/0000003a frame 1510 bytes
   6128271549 probe: send start key 2/00000008/0000003b frame 1510 bytes
   6128307989 probe: queue end port 41002 good 1 writing 1 overflow 0 write_at 3320 free_at 1852 commit_at 1852
   6128435989 probe: queue replay start read_at 1852
   6128779989 probe: queue first byte used 1480 room 1
   6133323989 probe: queue no room for a byte, used 2047 write_at 3900 free_at 1852 commit_at 3332
   6140299989 probe: queue replay end port 41002 free_at 3332
   6140579989 probe: queue end port 41002 good 1 writing 1 overflow 1 write_at 3900 free_at 3332 commit_at 3332
   probe: request 2/00000008/0000003b body 1452 copies 2 replies 1

and the tool's own lines:

.. code-block:: text

   richctl: no reply to command 2 session 0x00000008 sequence 58, sent again
   richctl: stray reply command 2 session 0x00000008 sequence 58 status 0 ignored
   richctl: no reply to command 2 session 0x00000008 sequence 59, sent again
   tile_tb: udp bridge: 146 datagrams to the tile, 145 back, 0 replies lost on purpose, 1 not answered
   tile_tb: udp bridge: longest request from its last bit at the pins to its reply's last bit 181339 ns

Cause
-----

Request 59 reached the queue 59 cycles after the end of the resent 58, the closest
spacing, and 43 cycles after the replay of 58 began. The queue freed a datagram's space
only at the end of its replay, 1,499 cycles after its input end, so the 1,480 bytes of 58
stayed held while 59 was written. The 569th byte of 59 found a fill of 2,046 bytes (1,480
and 566 of its own) against the limit of 2,045, and the datagram was dropped whole. The
engine answered the resent 58 from its cached reply, which the tool ignored as stray, and
59 was executed once when sent again. The suspicion of a duplicated 1,468-byte request was
close: the datagram that found the queue full was a new request behind a resent copy, not
a copy itself.

The drop followed the specification of release 2.2, which freed a datagram's space once
the engine had taken its last byte. Any request over about 1,000 bytes that follows
another at the closest spacing meets it. The first holds its length L + 12 bytes until
its replayed end, L + 31 cycles after its input end, and the second's byte i arrives
59 + i cycles after that end. The fill counts the second's bytes two cycles late, so the
largest fill seen before the space is freed is (L + 12) + (L - 29), and the second is
dropped when that passes 2,045, which is L >= 1,032. Had both datagrams to fit whole,
2 (L + 12) <= 2,048 would give 1,012 bytes, but the second's sender bytes and its last 29
payload bytes are counted only after the first is freed. In a
scratch testbench of the queue alone, a duplicate at the closest spacing into an idle
queue was kept at 1,031 bytes and dropped at 1,032.

Because the tool sends the next request as soon as a reply arrives, and a resent copy is
its ordinary answer to a lost reply, the case was treated as a fault (design review, row
H8) and the queue was changed rather than the drop specified.

Fix
---

Every replayed byte frees its place as it leaves: the read side moves ``free_at`` with
each byte that reaches the output register, where it moved only at the replayed end.
A datagram that arrives during the replay of another gains one byte of space per cycle
as it fills one, so its fill stays at or below 1,484 bytes when nothing else waits. The
specification (section Request queue) now gives the fill rule by cycle, with the cycle in
which each byte is written and freed and the two-cycle lag of the room check, so that a
testbench can judge every drop and keep. The waiting datagrams that the queue holds are
2,048 bytes in all with their sender bytes, one byte more than the 2,047 that release 2.2
promised. The duplicate of a request that still waits behind another needs the space of
both and is dropped above 1,012 bytes.

The same commits give the fill, room and start flags a reset, so a reset of one cycle
empties the queue, and add ``drop_full``, one ``clk_eth`` pulse for each datagram whose
frame passed every check but which found no room, for ``REQUEST_DROPS`` in the register
file.

After the fix the same sequence occurred in one of the three runs with probes: a resent 1,468-byte request
57 and the next request 58 right behind it, 43 cycles after the replay began. Request 58
found 1,441 bytes held instead of 1,480 and was kept and answered:

.. code-block:: text

   5864435989 probe: queue replay start read_at 412
   5864779989 probe: queue first byte used 1441 room 1
   5876299989 probe: queue replay end port 41002 free_at 1892
   5876579989 probe: queue end port 41002 good 1 writing 1 overflow 0 write_at 3360 free_at 1892 commit_at 1892
   5888571989 probe: queue replay end port 41002 free_at 3372

.. list-table:: ``host_impaired``, seed 22, on 3 of 15 cores
   :header-rows: 1

   * - RTL
     - Runs
     - Datagrams to the tile, back, not answered
     - Requests executed, sent more than once
     - Longest request (us)
     - Checks
   * - commit 5c9e29a, before
     - 4
     - 146, 145, 1 in one run; 146, 146, 0 in three
     - 98 or 99, 10 to 12
     - 181.34 in the run with the drop, 91.69 to 91.70 in the others
     - 49 passed in each, 274 to 304 s
   * - commit ea2df5e, after
     - 4
     - 149, 149, 0 in two; 146, 146, 0 in two
     - 98 or 99, 10 to 13
     - 91.70 to 93.57
     - 49 passed in each, 263 to 285 s

The longest request of the run with the drop is request 59, timed from its first copy to
its reply, so it includes the tool's time-out. The fourth run after the fix was part of
all six host runs (``make -s -f sim/host.mk BUILD=<folder> host HOST_JOBS=3``, 6.8 minutes
with the build), which passed with every datagram answered in each, and drain requests of
64.98 to 65.14 us in ``host_service`` and ``host_service3``.

Checks of the rule and of the resets
------------------------------------

The fill rule of the specification was checked against the RTL of commit ea2df5e in a
scratch copy of ``eth_request_queue_tb`` that computes the fill from the queue's ports
alone (bytes valid at the input, the sender bytes after each end, ``request_valid`` and
the 12 cycles after the last replayed byte) and compares it with ``write_at - free_at``
and ``drop_full`` in every cycle. Its resets were shortened to 1 to 20 cycles. Over the
whole testbench (35,850,698 cycles out of reset) the fill and the drop pulses agreed in every cycle,
with 3,715 full drops. An error in the probe's own lag showed up first as 13.6 million
mismatches, so the comparison does fail when the rule is wrong. This copy is not a test of
record, and the cases of the freed space, the short resets and the drop count in
``eth_request_queue_tb`` are still to be written.

A scratch testbench filled the queue with two waiting datagrams (2,046 bytes, so the room
flag was low), applied a reset, and sent a datagram of 100 bytes from the first cycle
after it:

.. list-table::
   :header-rows: 1

   * - Reset
     - Commit 5c9e29a
     - Commit ea2df5e
   * - 1 cycle
     - the stale start flag replayed 502 bytes of old contents and no end in the 500
       cycles that followed, the new datagram was lost
     - the new datagram replayed whole, nothing else
   * - 2 cycles
     - the stale room flag refused the new datagram's first byte, nothing replayed
     - the new datagram replayed whole
   * - 3 cycles
     - the new datagram replayed whole
     - the new datagram replayed whole

Unit testbenches as they stand
------------------------------

``make -s -f sim/units.mk BUILD=<folder> eth_request_queue_tb``, before and after:

.. code-block:: text

   5c9e29a: datagrams: 20228 good, 2270 bad, 14812 replayed, 2943 dropped for room; outcome left open: 941 kept, 2213 dropped; 260 lost to 412 resets, 162 cut by a reset
   5c9e29a: PASS eth_request_queue_tb: 34900 checks, 35850841 cycles
   ea2df5e: datagrams: 20273 good, 2195 bad, 16293 replayed, 3511 dropped for room; outcome left open: 3871 kept, 193 dropped; 276 lost to 412 resets, 169 cut by a reset
   ea2df5e: PASS eth_request_queue_tb: 36410 checks, 35854714 cycles

The testbench's bounds still hold, because freeing space earlier only turns drops into
keeps within them, and more outcomes now fall between the bounds (3,871 keeps), which
only the new model of the freed space can judge. The testbench does not connect
``drop_full``.

``make -s -f sim/units.mk BUILD=<folder> eth_bridge_tb`` passes with 168 checks on both
commits. Its case of three 1,468-byte requests sent while a long request is executed
still drops the second and third, because the first waits instead of being replayed:

.. code-block:: text

   eth_bridge_tb: closest datagrams at the request queue 59 cycles from an end to the next first byte, 7 from a last byte to its end
   eth_bridge_tb: 168 checks, 0 errors, 0 bad frames
   eth_bridge_tb: PASS

The top-level tests ``basic``, ``reset_eth``, ``mdio_reset_eth``, ``ring_reset_eth``,
``spy`` and ``mdio_access`` pass on the changed queue (``make -s -f sim/sim.mk
BUILD=<folder>`` with each result file as target), the rest of ``make test`` was not run.

With ``-Wall``, Verilator reports the unconnected ``drop_full`` of the queue in
``eth_bridge`` (PINMISSING), so the lint of the whole design fails on this branch alone
until the bridge wires the pulse to the register file.

Out of context
--------------

The queue alone and the bridge were synthesized and placed and routed out of context at
167 MHz by the method of the release 2.2 section of ``runs/eth-ooc.rst`` (``read_slang``
with the DP16KD model as a black box, ``synth_ecp5 -nowidelut``, ``flow/control_sets.py``,
``flow/carry_outputs.py``, nextpnr-ecp5 with ``--placer static --router router2
--tmg-ripup``), three seeds side by side and then the fourth. For the queue alone the
clock is ``clock``. Before is commit 5c9e29a, after is commit ea2df5e.

.. list-table:: ``eth_request_queue`` alone, ``clock`` after routing, target 167 MHz (MHz)
   :header-rows: 1

   * - RTL
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - LUT4, flip-flops
   * - 5c9e29a
     - 201.29
     - 200.24
     - 196.85
     - 203.67
     - 281, 369
   * - ea2df5e
     - 209.56
     - 216.03
     - 207.00
     - 223.11
     - 278, 370

.. list-table:: ``eth_bridge``, ``clock_eth`` after routing, target 167 MHz (MHz)
   :header-rows: 1

   * - RTL
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - LUT4, flip-flops
   * - 5c9e29a
     - 167.70
     - 169.29
     - 164.04
     - 164.96
     - 4,820, 5,057
   * - ea2df5e
     - 170.47
     - 166.67
     - 172.41
     - 169.87
     - 4,828, 5,057

``clock_rx`` reached 210.08 to 231.96 MHz before and 213.72 to 225.33 MHz after. The
queue's worst path after the change runs from the write pointer through its increment
back into ``write_at`` (4.77 ns on seed 1). In the bridge the missing seeds lie outside the
queue, before in the MAC's transmit handshake and the register file's synchronized core
ready, after on seed 2 in the transmit handshake into the engine's output valid
(``transmit.data_ready`` to ``protocol.out_valid``, 6.00 ns, 0.01 ns short). After the
change one seed has its worst path in the queue, seed 3 at 172.41 MHz, from
``in_flight[2]`` through the last sender byte's decode to the reset of ``settle``, logic
that the change did not touch:

.. code-block:: text

   Source queue.in_flight_TRELLIS_FF_Q.Q -> queue.settle_TRELLIS_FF_Q_2.LSR
   1.44 ns logic, 4.36 ns routing
   Info: Max frequency for clock 'clock_eth': 172.41 MHz (PASS at 167.00 MHz)

In this branch ``eth_bridge`` leaves ``drop_full`` unconnected, so synthesis removes its
register from the bridge, which is why the bridge has no more flip-flops than before. The
register and its path to ``REQUEST_DROPS`` are timed only once the register file counts
the pulses. These runs do not time the pins or the crossings.

Not checked
-----------

The unanswered datagram was reproduced in one run of four, and the sequence that caused
it recurred in one of the three runs with probes after the fix. Other causes of an
unanswered datagram that did not occur in these eight runs are not excluded. The fill rule was compared with
the RTL only in the scratch copy of the unit testbench, and ``eth_request_queue_tb`` as
committed neither models the freed space nor drives resets of one or two cycles nor reads
``drop_full``. ``REQUEST_DROPS`` itself is not built in this branch. The full-size image
was not built and placed with these changes.
