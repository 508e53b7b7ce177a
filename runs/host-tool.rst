Host tool against the protocol responder
========================================

The host tool ``richctl`` is tested in CI against ``tests/responder``, a second
implementation of the tile's side of the host protocol in Python. It serves a UDP socket
on the loopback address with the four client entries, the session and sequence table, the
cached replies and their CRC-32, and the 1,472-byte limits of the specification (section
Host protocol), and it holds the registers, the channel map, the patterns, the MDIO master
with a table of PHY registers, the reset pulses with their counts and the spy ring with its
writer. It counts how often each write ran and each request was executed, and it can lose,
duplicate and hold back requests and replies from a seed. It is not a model of the tile's
timing: an access takes no time, a management frame lasts a set time (32.8 us by default),
and an SDRAM reset moves the read pointer at once.

The tests run with ``make host-test``, a CI step of its own. The figures below are from the
tool at commit 8d80b6d and at commit 2665c61 (after its drain walks the record headers
alone), each with the responder of this record, on the shared 15-core machine.

Protocol tests
--------------

``tests/test_host_responder.py`` sends raw datagrams and checks every row of the session
table (no entry, another session, ``S + 1``, ``S`` with the same and with another CRC-32,
older and later sequence numbers, the wrap of ``S``), the close, a restarted client, a
fifth client that takes the least recently used entry, requests and replies at and above
1,472 bytes, malformed bodies and headers, the register rules and the spy ring. 40 passed.

Each check was seen failing on a changed copy of the responder:

.. list-table::
   :header-rows: 1

   * - Change
     - Failed test
   * - a replayed request is executed again
     - ``test_same_sequence_same_crc_replayed_not_executed``
   * - an open replaces the most recently used entry
     - ``test_fifth_client_replaces_least_recently_used``, ``test_refused_requests_do_not_touch_entry``
   * - limit raised to 1,476 bytes
     - ``test_reply_limit`` (256 + 103 words)

A well-formed request is 16 + 12 n bytes, 1,468 or 1,480 near the limit, so the request
limit is checked at 1,480 bytes.

Tool tests
----------

``tests/test_host_tool.py`` runs the command line as a subprocess and the library in the
test's own process. The impaired runs lose 10 % of the datagrams in each direction,
duplicate 2 % and hold back 5 % by 1 to 80 ms, with a time-out of 50 ms in the tool.

.. list-table::
   :header-rows: 1

   * - Test
     - What must hold
   * - bring-up under impairments
     - ``id``, ``status``, ``load`` and ``verify`` of a map and patterns, writes, PHY
       writes and reads, ``start``, ``reset``, ``counters``, ``stop``, an Ethernet reset,
       and 400 single writes from the library; every write ran exactly once, every reset
       domain was pulsed once and every management frame ran once
   * - drain under impairments
     - a drain of 1 s while the writer adds records, then a drain until empty; the file
       equals the written stream and every ``SPY_READ`` value was written once
   * - drain across the wrap
     - the ring starts 20,000 words before its end and two other clients open sessions
       every 20 requests, so drain sessions are replaced; the file equals the stream
   * - drain killed before its commit
     - the responder kills the tool when its ``SPY_READ`` write arrives, once before the
       write runs and once after, with the reply lost; the next drain finishes the commit
       and the file equals the stream
   * - drain killed at chosen times
     - six kills at 0.3 to 0.7 s under impairments while the writer runs; the final file
       equals the stream
   * - SDRAM reset in a pass
     - a reset before the commit and one during the reads; exit code 6, the file starts with
       the reset's gap marker and holds exactly what the ring kept
   * - gap markers and a core reset
     - markers with frames skipped and the core reset's marker are kept in the file
   * - file without its commit
     - refused with exit code 2, the file and ``SPY_READ`` untouched
   * - lost reply of a PHY write (H5)
     - the reply lost with another client's frame in between gives an unknown outcome;
       a reply lost alone, or lost for good by time-out, is resolved as run; a request
       lost with another client's frame in between is sent again; the command runs exactly
       once in every case, and exit code 5 from the command line
   * - lost reply of a reset pulse
     - resolved from ``RESET_COUNT``, pulsed once
   * - ``write`` of ``CONTROL`` reset bits or ``MDIO_COMMAND``
     - refused by the tool, nothing sent

Every drain test's comparison is with what the responder's writer put into the ring, less
what an SDRAM reset threw away unread. The guide offers no hook between the file write and
the commit, so the kill is made by the responder when the commit's ``SPY_READ`` write
arrives, which the guide orders after the flush and the commit file.

Five runs of the two files with the tool at 8d80b6d gave ``59 passed, 2 xfailed`` each, in
30.6 to 36.4 s, and one run with the tool at 2665c61 ``60 passed, 1 xfailed`` in 34.2 s. An
impaired bring-up executed 531 requests, with 78 requests and 68 replies lost, 11 of each
duplicated, 37 and 41 held back, 98 replayed from the cache and 23 late copies refused with
status 2.

Each tool check was seen failing on a changed copy of the tool:

.. list-table::
   :header-rows: 1

   * - Change
     - Failed test
   * - a status 2 reply makes the client resend its request with the sequence of the reply
     - bring-up under impairments (``0x1041 written 2 times``)
   * - a time-out opens a new session and sends the request again
     - lost reply of a PHY write, lost for good (``own command run 2 times``)
   * - ``SPY_READ`` written before the file and the commit file
     - drain killed before its commit, drain killed at chosen times
   * - the MDIO tag ignored after a lost reply
     - lost PHY write request with another client's frame in between

Drain rate
----------

The drain of 150,000 frame records (3.90 MB) from a full responder ring on loopback is
measured from the tool's own report line, so the start of the process is left out. Each
reply carries 1,432 bytes of spy data, and the round trip of a session is the sessions
times 1,432 bytes over the rate.

.. list-table::
   :header-rows: 1

   * - Tool
     - Sessions
     - Runs
     - Rate (MB/s)
     - Round trip of a session (us)
   * - 8d80b6d
     - 1
     - 5
     - 4.79 to 7.35
     - 195 to 299
   * - 8d80b6d
     - 3
     - 15
     - 4.29 to 6.19
     - 694 to 1,001
   * - 2665c61
     - 1
     - 8
     - 5.78 to 7.40
     - 194 to 248
   * - 2665c61
     - 2
     - 8
     - 6.53 to 8.95
     - 320 to 439
   * - 2665c61
     - 3
     - 24
     - 6.81 to 9.15
     - 470 to 631

The responder took 17 to 35 us of each request. At the mean spy rate of 6.4 MB/s three
sessions must complete a round trip within 671 us, and at 12.8 MB/s within 336 us, with
the network and the tile included. The first form of the drain missed both on the host
alone: it built an object for every record after the reads of each pass, and a profile of
a one-session drain gave 0.29 s of 0.97 s to that decoding. With the header walk, three
sessions reach the mean rate on the host alone with 6 % to spare in the slowest run, which
leaves about 40 to 200 us of the 671 us for the network and the tile, less than the tile's
336 us for three requests. Twice the mean rate is missed by a factor of 1.4 to 1.9.
``test_drain_carries_mean_spy_rate`` asserts the mean rate with three sessions and passes
with the tool at 2665c61, and ``test_drain_carries_twice_mean_spy_rate`` is a strict
expected failure. The processor time of the tool (136 to 186 ms per MB with three
sessions) is printed but not judged, because the session threads spend part of it on
other cores inside socket calls.

Note that the drained rate depends on the load of the machine. The mean-rate test can
fail when CI runs it beside synthesis and the testbenches, and such a failure is a real
miss of the host's share on that machine.

CI run
------

``make test`` was given its build folder for the first time in this run
(``CI_JOBS=3 make test BUILD=<folder>``), on a merge of this branch with main at 2665c61,
which holds the tool. It printed ``31 passed, 0 failed, 3 known failures`` in 27.7 minutes
on 3 cores, the host tool step ``153 passed, 1 xfailed in 33.10s`` with three sessions
draining at 8.44 to 8.69 MB/s beside the other steps, and nothing was written to
``build/``. Before the step list took the folder from make, ``tests/test_build_folder.py``
failed on it at ``make -s build/synth/ecp5_blackbox.sv``.

Not checked
-----------

The responder answers at once, so the tool's behaviour while a core reset lasts, during
the 32.8 us of a real management frame and during an SDRAM reset that is still held is
seen only where the tests set it. A request during an Ethernet reset is always answered
here. A reply to a request over 1,472 bytes is status 3 as the specification states, while
the tile's UDP receiver drops such a datagram unanswered. The tool is not run against the
simulated tile here.
