Request queue tests
===================

The request queue in front of the protocol engine is checked by its own unit testbench,
``eth_request_queue_tb``, and at the pins by ``eth_bridge_tb`` and the host run
``host_service3``. The expected behaviour is that of the specification (section Request
queue) and of the interface (section Where requests meet). The figures below were taken
on the RTL of commit ba7c5a5, with ``make -s -f sim/units.mk BUILD=<folder>`` for the unit
testbenches.

Unit testbench
--------------

The testbench drives the queue's input as ``eth_udp`` does: payload bytes one per cycle,
an end pulse at least 7 cycles after the last byte (more for padded short frames), and the
sender's addresses stable from before the first byte until 20 cycles after the end. The
next first byte follows an end by at least 59 cycles. Both figures are the closest that
``eth_bridge_tb`` sees at the queue's input, and it fails if they shrink. An engine model
takes the replayed datagram through the engine's two input registers, holds an accepted
request for a random time (1 cycle to 20,000 cycles) and drives ``request_ready`` from its
next state as the engine does, so the signal falls in the third cycle after a replayed end.
A replayed byte that reaches the model while it holds a request is an error, as is a
replay that starts while ``request_ready`` is low or ``hold`` is high.

Datagrams are told apart by their senders. Each replay must match a datagram sent since
the last reset, byte for byte, in arrival order and once, and a datagram sent with good
= 0 must never appear. A datagram that is not replayed counts as dropped, and the
capacity rule is checked on every datagram:

.. list-table::
   :header-rows: 1

   * - Outcome
     - Error when
   * - dropped
     - the datagrams still waiting or being replayed at its first byte leave room for it
       within the 2,047 bytes that the specification promises
   * - kept
     - the datagrams that had not started their replay when it ended leave it no room
       within the 2,048 bytes of the queue

Between the two bounds the outcome is left open, because the specification does not say
when a replayed datagram frees its space.

.. list-table::
   :header-rows: 1

   * - Phase
     - Content
   * - idle delay
     - 12 datagrams of 1 to 1,472 bytes into an idle queue, the cycles from the input end
       to the replayed end compared with length + 30
   * - back to back
     - 200 datagrams at the closest spacing into an engine that answers within 20 cycles
   * - capacity
     - the examples of the specification beside a request held by the engine: three of
       670 bytes, 670 + 670 + 671 bytes (2,047), three of 671, 1,472 + 269 + 269, a second
       1,472 dropped, one over the size dropped whole and the next one to the brim kept,
       three drain requests beside a control request of 1,472 bytes; bad datagrams between
       them
   * - random waiting sets
     - 80 rounds of up to three waiting datagrams within 2,047 bytes, one over the size,
       one to the brim and one more
   * - hold
     - 6 rounds: ``hold`` rises while a request is held, waiting datagrams and one that
       arrives meanwhile stay in the queue, ``hold`` falls 3 cycles before a reset of 16
       to 20 cycles (as the register file and the clock and reset unit give it), and only
       datagrams sent after the reset are replayed
   * - resets
     - 400 rounds of random traffic cut by a reset of 3 to 20 cycles at any point of a
       datagram, its sender bytes, its replay or the engine's hold; in half of them a
       datagram starts in the first cycle after the reset
   * - random traffic
     - 20,000 datagrams of 1 to 1,472 bytes, one in ten bad, at spacings of 59 to 5,059
       cycles, with resets every 3,000
   * - every phase
     - the sender held for three cycles after each replayed end, no byte or end in the
       cycle after a reset edge, no gap inside a replay

Results on ba7c5a5, in 25 to 32 s of simulation after a build of about 30 s:

.. code-block:: text

   datagrams: 20228 good, 2270 bad, 14812 replayed, 2943 dropped for room; outcome left open: 941 kept, 2213 dropped; 260 lost to 412 resets, 162 cut by a reset
   queue: at most 20 datagrams waiting in 2048 bytes, longest kept 1472 bytes, 212 first bytes in the first cycle after a reset, closest spacing 59 cycles
   engine: 12662 requests taken, 2149 rejected, 0 datagrams while a request was held; first byte 5 to 20 cycles after the later of the end and request_ready high with hold low; hold high 55659 cycles
   idle queue: end delayed by length + 31 to 31 cycles over 3682 datagrams
   FAIL eth_request_queue_tb: 13 errors, 34900 checks, 35850841 cycles

Every check passes except the idle delay, which is length + 31 cycles against the
specification's length + 30. The delay was length + 29 on commit 4ec6aa8 (the
specification then gave length + 16, and the check failed there too), length + 30 on
eeeca3b, which added the register after the block RAM, and length + 31 since ba7c5a5,
whose registered ``queued`` flag costs one more cycle before a replay starts. The
specification was raised for eeeca3b only, so one of the two must change again. The
specification now gives length + 31 (0.57 us for a 40-byte request), the RTL stays as it
is, and the testbench expects length + 31 and passes on the merge of these tests into
main.

Planted faults
--------------

Each fault below was planted in a copy of the queue and run for 3,000 random datagrams
with the idle delay set to the RTL's length + 31, so that only the fault could fail it.
The unplanted copy passed with 8,576 checks.

.. list-table::
   :header-rows: 1

   * - Fault
     - First errors
   * - port B chip select 1 (F30)
     - queue not quiet, datagrams dropped into an empty queue
   * - read address decremented (F32)
     - replays that match no sender
   * - trailer never started (F33)
     - datagrams dropped into an empty queue
   * - room limit 2,040
     - datagrams dropped with 1,981 bytes waiting, the 670-byte example dropped
   * - ``hold`` ignored
     - replay while ``hold`` is high
   * - port and address swapped in the trailer
     - replays that match no sender
   * - bad datagrams kept
     - datagrams with good = 0 replayed
   * - read address kept through reset
     - datagrams from before a reset replayed after it

A tenth fault, ``settle`` of 0 after an end, passed. The engine's ``request_ready`` stays
low while it receives a datagram and two cycles after its end, so the queue cannot start
the next replay before the engine shows that it holds the request, and the wait is
redundant with this engine.

Resets shorter than three cycles
--------------------------------

The queue's ``room`` and ``queued`` flags are registered from the pointers without a reset.
A reset of 1 cycle left ``queued`` stale, and in 3,000 rounds 383 datagrams from before the
reset were replayed after it. A reset of 2 cycles left ``room`` stale, and a datagram that
started in the first cycle after it found no room in an empty queue (6 in 3,000 rounds).
Resets of 3 and 4 cycles passed. The queue's reset comes from the Ethernet domain's
synchronizer of three stages and a register, so it lasts at least three cycles, and a reset
requested through ``CONTROL`` lasts sixteen. The testbench therefore drives resets of 3
cycles and more, and the shorter ones are not reachable in the tile.

Bridge testbench
----------------

``eth_bridge_tb`` gained four cases at its pins, 168 checks in all, all passing on
ba7c5a5. The long request is a block read of 256 and one of 102 map words, answered 120 us
after its last bit.

.. list-table::
   :header-rows: 1

   * - Case
     - Checked
   * - three clients send while the long request is executed
     - no reply has started when the third request has arrived; four replies in arrival
       order; each request reads the map word that the one before wrote; three map writes
       in all
   * - three requests of 121 writes (1,468 bytes) while the long request is executed
     - the first waits and is executed, the other two get no reply and write nothing; each
       is executed once when sent again; 363 map writes in all
   * - a bad FCS and a bad UDP checksum between waiting requests
     - the requests before and after them answered in order, the bad frames neither
       answered nor executed, the request executed when sent again
   * - an Ethernet reset requested through ``CONTROL`` while two requests wait
     - the reply of the request that asked for it leaves whole, the waiting ones get no
       reply and write nothing, one reset pulse, the old sessions of three clients refused
       with status 1, a new session works

Against the RTL of commit 73deabd, before the queue, the first three cases and the
earlier case of a request during execution failed (11 errors), and the reset case passed,
since that engine dropped the waiting requests anyway. With ``hold`` ignored in the queue,
only the reset case failed (6 errors): the waiting requests were answered and executed
before the reset.

Not checked
-----------

The unit testbench does not check when the space of a datagram under replay is freed, so
2,213 drops and 941 keeps of the random traffic lie between its two bounds. The queue kept
1,472 + 270 + 270 bytes (2,048 in all), one byte more than the specification promises,
which the testbench prints and does not count. No test sends a request that is not a whole
number of operations, so the largest request at the pins is 1,468 bytes.

Release 2.3: every datagram accounted
=====================================

The queue of release 2.2 freed a datagram's space at its replayed end, left its fill and
start flags without reset and counted no drop. The merged queue of release 2.3 frees every
place as its byte is replayed, takes the reset in all its flags and pulses ``drop_full``
for each datagram dropped for room (specification, section Request queue). The tests
below were written from that section and run first on the queue of release 2.2 (commit
5c9e29a) and then on the merged queue.

Host runs
---------

The UDP bridge of the host runs follows every datagram that it sends to the protocol port
through four points: the receive pins, the queue's input (``payload_end`` with the bytes
and sender compared), the queue's replay (``request_end``, bytes and sender compared) and
the engine's ``send_start``, up to the reply frame at the transmit pins. A datagram must
end in one of these outcomes, or the run fails and the bridge names it by number, client,
command, session, sequence, length and time at the pins:

.. list-table::
   :header-rows: 1

   * - Outcome
     - Accepted when
   * - answered
     - a reply frame to its client with its command leaves the tile within 40 us of the
       engine's start of the reply
   * - dropped, over 1,472 bytes
     - the datagram is longer than 1,472 bytes
   * - dropped, bad frame
     - the bridge sent the frame with a bad FCS on purpose
   * - dropped, queue full
     - the kept datagrams ahead of it held more than 2,048 bytes less its own space at
       its first byte, counting the places that their replay had freed by then and giving
       three cycles to the queue's lag
   * - lost to an Ethernet reset
     - ``reset_protocol`` was asserted while it was on its way or in the tile

A frame that the MAC or the UDP receiver refuses without the bridge having made it bad is
unaccounted.

After the stop datagram the bridge waits until nothing is on its way and the engine has
been idle for 20 us, so that late copies are accounted too. Each read of ``REQUEST_DROPS``
that a request executes is compared with the full-queue drops of the datagrams that
reached the queue before it (and at most those that arrived before its reply). Two runs
were added. ``host_queue_full`` makes the bridge send every request over 1,012 bytes three
times back to back, so that the third copy of each map write request finds the queue
full, and then reads ``REQUEST_DROPS``. The first of those requests is also sent once with
a bad FCS and once padded to 1,480 bytes, so that the other two rules are seen. ``host_plant_loss`` removes the third reply frame
of the tile before the bridge accounts it and must fail on that datagram.

The first run of the accounting on the queue of release 2.2 named the datagram that
``host_impaired`` had left unanswered. It was sequence 59 of a map load (121 writes, 1,468
bytes), which the queue dropped while another of 1,468 bytes held 1,480 bytes. That build
did not yet print which datagram it was. The record "Request queue: the unanswered
datagram of host_impaired" (section The datagram) shows it to be the resent copy of
request 58, whose replay had begun:

.. code-block:: text

   tile_tb: udp bridge: datagram 73 from 127.0.0.1:43372, transact session 00000008 sequence 59, 1468 bytes, sent at 6286004 ns: dropped by the request queue, full (1480 bytes waiting at its first byte, 1480 more needed)

The bridge accepted the drop as a rule of the specification, but the summary line of that
build counted it as unaccounted and the run failed. The counters of that line, advanced in
one loop of a class function, came out wrong under Verilator 5.046 for a reason that was not
found. They are now taken in loops of their own, and ``host_queue_full`` shows the
full-queue count. The run is not repeatable, since the tool's
time-outs are wall seconds, and a second run of the same build answered all 146
datagrams.

.. list-table:: Host runs, ``make -s -f sim/host.mk BUILD=build host HOST_JOBS=3``, datagrams answered
   :header-rows: 1

   * - Run
     - Queue of 5c9e29a (e1296d8)
     - Merged queue (491ba83)
     - Queue and register file merged (7eb4ee8)
   * - ``host_bringup``
     - PASS, 140
     - PASS, 137
     - PASS, 143, ``REQUEST_DROPS`` 0
   * - ``host_impaired``
     - PASS, 146 (an earlier run 145 and datagram 73 full)
     - PASS, 146
     - PASS, 149, ``REQUEST_DROPS`` 0
   * - ``host_mdio_replace``
     - PASS, 30
     - PASS, 30
     - PASS, 30
   * - ``host_service``
     - PASS, 55
     - PASS, 55
     - PASS, 55
   * - ``host_service3``
     - PASS, 59
     - PASS, 62
     - PASS, 57
   * - ``host_queue_full``
     - not run
     - 25 answered, 4 full, no ``REQUEST_DROPS`` to read
     - PASS, 25 answered, 4 full, ``REQUEST_DROPS`` 4
   * - ``host_plant_replay``
     - fails as it must, 5
     - fails as it must, 5
     - fails as it must, 5
   * - ``host_plant_loss``
     - fails as it must, 12 of 13
     - fails as it must, 12 of 13
     - fails as it must, 12 of 13

The middle column ran with the bridge of commit e1296d8, ``host_queue_full`` with that of
87929b2. The eight runs on 7eb4ee8 took 4.4 minutes on three cores after a build of 2.5
minutes. On commit 0b2ba0a, with the later changes of both branches (a comment in the queue,
the held flag of the register file), the eight runs passed again with 140, 149, 30, 58, 62
and 25 datagrams answered, ``host_queue_full`` with 4 full drops and ``REQUEST_DROPS`` 4,
and ``eth_request_queue_tb`` and ``eth_bridge_tb`` gave the figures below. On commit
4d444ac, where ``host_queue_full`` also sends the bad frame and the padded request, the
eight runs passed with 146, 149, 30, 58 and 62 datagrams answered, and
``host_queue_full`` accounted 31 datagrams: 25 answered, 4 full drops, the bad frame and
the request of 1,480 bytes dropped by their rules, ``REQUEST_DROPS`` 4. The figures
differ from run to run because the tool's time-outs and drain intervals are wall seconds.

The planted loss fails the run on the datagram whose reply was removed:

.. code-block:: text

   tile_tb: udp bridge: plant: reply frame 3 of the tile to a tool removed before it is accounted
   tile_tb: FAIL udp bridge: datagram 2 from 127.0.0.1:52736, close session 00000006 sequence 2, 16 bytes, sent at 66008 ns: answered by the engine, but no reply left the tile
   tile_tb: udp bridge: 13 datagrams to the tile accounted: 12 answered, 0 dropped by a full request queue, 0 dropped by other rules, 1 unaccounted

Unit testbench
--------------

``eth_request_queue_tb`` now holds a reference model of the fill, stepped once per clock
edge from the inputs that the edge took and the replay that it raised. A byte is written
when the fill three edges earlier (``F(t - 2)`` of the specification) is 2,045 or less, a
datagram that loses a byte or a sender byte is dropped and leaves the fill, and each edge
of a replay frees one place, the last in the edge of ``request_end``. The model gives every
datagram a verdict, kept or dropped for room, and the testbench compares it with the
queue's outcome. The count of outcomes without a verdict is printed and must be 0.
``drop_full`` must be high in exactly the cycle after each drop for room and in no other.
The capacity checks of the promise (now 2,048 bytes) stay beside the model, with cases at
2,048 and 2,049 bytes and the duplicate of a waiting request of 1,012 bytes (kept) and
1,013 bytes (dropped).

Resets of 1 and 2 cycles are driven in every fifth round of the reset phase and in random
traffic, and a phase of 200 rounds of their own cuts a queue that holds nearly its size,
has its start flag set or is replaying. A datagram of up to 1,472 bytes follows in the
first cycle after the reset and another after it. Both must be replayed whole, and nothing
from before the reset may be replayed. ``+shortest_reset=3`` leaves out resets under three
cycles, so that the model can be judged on the queue of release 2.2 alone.

.. list-table:: ``eth_request_queue_tb``, seed 1
   :header-rows: 1

   * - Queue
     - Testbench
     - Result
   * - 5c9e29a, resets of 3 cycles or more
     - 04443ad, space freed at the replayed end
     - PASS, 14,812 kept and 5,156 dropped as judged, 0 differ, 0 unjudged
   * - 5c9e29a
     - 04443ad
     - FAIL, 2,342 errors: datagrams from before a reset replayed after it, replays of
       stale bytes after resets of 1 cycle
   * - 5c9e29a with the room limit at 2,046 (planted)
     - 04443ad, resets of 3 cycles or more
     - FAIL, 307 outcomes differ from the model
   * - merged (ff455a7)
     - ff455a7
     - PASS, 62,448 checks in 37,142,051 cycles: 17,059 kept and 3,578 dropped as
       judged, 0 differ, 0 unjudged, 3,590 ``drop_full`` pulses
   * - 5c9e29a, ``drop_full`` tied low
     - ff455a7
     - FAIL, 9,494 errors: 3,470 outcomes differ (space freed at the end, not per byte),
       errors in the short resets, every drop without ``drop_full``
   * - merged, room limit at 2,046 (planted)
     - ff455a7
     - FAIL, 15,785 errors: 374 outcomes differ, replays that match no datagram
   * - merged, ``drop_full`` also for bad frames (planted)
     - ff455a7
     - FAIL, 367 errors: ``drop_full`` with no datagram dropped for room

The merged run prints:

.. code-block:: text

   model: 17059 kept and 3578 dropped for room as judged, 0 differ, 0 unjudged; 81 dropped at their sender bytes; 3590 drop_full pulses
   PASS eth_request_queue_tb: 62448 checks, 37142051 cycles

Every pulse was paired with a drop of the model. There are 12 more pulses than judged
drops, because the testbench keeps a dropped datagram open until a later replay, and a reset
before that replay counts it as lost to the reset instead. The planted faults
F30, F32 and F33 of ``tests/faults.tsv`` name this testbench as their check.

Drop count
----------

``REQUEST_DROPS`` is checked at three levels. The unit testbench pairs every ``drop_full``
pulse with a drop for room of its model, as above. ``eth_bridge_tb`` reads the register
through the protocol:

.. list-table::
   :header-rows: 1

   * - Point of the test
     - ``REQUEST_DROPS``
   * - after the power-up reset
     - 0
   * - after three requests of 1,468 bytes beside a long request (two find the queue full)
     - 2
   * - after bad FCS and UDP checksum frames between waiting requests, and a request of
       1,480 bytes, which the UDP receiver drops
     - 2
   * - a write to it (status 3) and a read in the same request
     - 2
   * - after core resets and an Ethernet reset requested through ``CONTROL``
     - 2

It passes with 174 checks on commit 7eb4ee8. On the merged queue alone (ff455a7), whose
register file answers 0x0033 with status 3, five of the six new checks fail (the request
of 1,480 bytes is dropped there too). In the
host runs the bridge compares every read of the register with its own count of full-queue
drops. ``host_queue_full`` reads 4 after four full drops, ``host_bringup`` and
``host_impaired`` read 0. With the count planted to stay at 0 (an increment only while bit 0
of the count is set), ``host_queue_full`` failed:

.. code-block:: text

   tile_tb: FAIL udp bridge: REQUEST_DROPS read as 0 by datagram 27, but 4 to 4 datagrams were dropped by a full queue before it
   FAIL REQUEST_DROPS 0 equals the 4 datagrams dropped by a full queue, at least one per request

Planted faults
--------------

The rows of ``tests/faults.tsv`` on the queue (F30, F32 and F33, all checked by
``eth_request_queue_tb``) were run with ``python3 scripts/faults.py run --only
F30,F32,F33 --jobs 2`` on the merged queue and this testbench, and each was caught (173,
157 and 76 s). No row was drawn for the new lines of the queue, the bridge or the register
file.

Not checked
-----------

The host runs judge a full-queue drop against the 2,048 bytes that the specification
promises, with the places freed by a replay estimated from its first byte and three
cycles given away, so a drop within a few bytes of the limit is accepted there and judged
exactly only by the unit testbench. Only ``host_queue_full`` sends a bad frame and a
datagram over 1,472 bytes, one each, and no host run has an Ethernet reset after the bridge
is ready, so the outcome of a reset was not seen by the accounting. A reply is
matched by its client and command within 40 us of the engine's start of it, so of two
identical replies to copies of one request the bridge can name the wrong copy. The accounting relies on internal signals
of ``eth_bridge`` (``payload_*``, ``request_*``, ``send_start``), so it does not run on the
netlist. ``host_impaired`` was not repeated with its original order of datagrams, so the
drop of its datagram 73 was not shown to go away on the merged queue. The unit testbench
runs one seed. Resets of one and two cycles fail on the queue of release 2.2 and pass on
the merged queue only in simulation; the reset synchronizer of the tile still gives three
cycles or more.
