Host share of the spy drain
===========================

The spy drain of ``richctl`` was timed against the protocol responder of the tests on the
loopback address, to find how much of the round-trip budget of the host tool guide
(section Throughput) the host itself takes. The responder's ring was filled first and
left full, so its writer only counted gaps, and each drain ran 12 passes of 65,536 words
(3.15 MB). The figures are the user and system time of the tool's process
(``resource.getrusage``), Python 3.11.7, on a machine shared with other jobs (load about
1.8 on 15 cores). Each form was run twice.

Cause and fix
-------------

The first form of a pass built a ``FrameRecord`` or ``GapMarker`` object for every record
only to find the end of the last whole record and to count the records. With three
sessions it took about 200 ms of processor time per MB, so one core would carry about
5 MB/s, below the mean spy rate of 6.4 MB/s. The pass now walks the header words alone
(``scan``), and ``decode`` is kept for the ``decode`` command and the library.

.. list-table::
   :header-rows: 1

   * - Form
     - Sessions
     - Processor time per MB
     - Drained rate
   * - objects per record
     - 3
     - 198 and 204 ms
     - 4.88 and 4.80 MB/s
   * - header walk
     - 3
     - 143 and 127 ms
     - 7.24 and 7.99 MB/s
   * - header walk
     - 1
     - 90 and 81 ms
     - 6.82 and 7.91 MB/s

With three sessions one core carries 7 to 8 MB/s, and with one session 11 to 12 MB/s,
because the three threads of the sessions add their own switching. Both cover the mean
rate but not the 12.8 MB/s at which the host tool guide drains a backlog, so the tool
does not reach that rate on this machine. ``decode_reply`` of a full 1,472-byte reply
takes 10.8 us and ``scan`` of its 358 words 8.5 us, so most of the time per request
(about 180 us with three sessions) lies in the socket calls, the threads and the
interpreter around them.

Not checked
-----------

The responder is a Python process on the same machine and not a model of the tile's
timing, so these runs say nothing about the round trip of the tile or of a network. The
drain was not timed on another host or with another Python version. An earlier timing
with the responder's writer running gave far lower drained rates (1.8 to 2.8 MB/s),
because the writer and the server share one interpreter there.

One thread for the sessions
---------------------------

In ``make test`` on commit 3a2c43a the rate test of three sessions
(``test_drain_carries_mean_spy_rate``) measured 5.76 MB/s beside two place-and-route
runs, below the mean spy rate of 6.4 MB/s. The drain was therefore profiled
(``cProfile`` and wall-clock timers around its steps) and timed in a process of its own
against the responder, which leaves out the start of Python. The ring held 3.90 MB, the tool was that of commit 73deabd, and other
jobs kept the machine at a load of about 3.5.

Cause
~~~~~

With three sessions the drain used 117 to 135 ms of processor time per MB and drained
7.6 to 8.2 MB/s, so its process was busy for the whole drain and its one interpreter set
the rate. Each session was a thread that blocked in ``recvfrom``, and each reply had to
wake its thread and win the interpreter lock from the others. The 2,755 requests gave
7,048 to 7,657 voluntary and 640 to 845 involuntary context switches, against about
2,850 and 9 to 80 with one session, which used 81 to 104 ms per MB. Each reply was also
unpacked into integers (``decode_reply`` takes 10.9 us for a full reply), added to the
pass's list, walked for record heads (8.6 us per reply) and packed again for the file
(11.2 us per reply). Under load a further share went to the ends of the passes. With
passes of 65,536 words and the new fetch below, the flushes, the commit and the request
lists took 115 and 98 ms of drains of 534 and 502 ms, the flushes alone 2.1 to 2.4 ms
each.

Fix
~~~

The client keeps its request in flight on a non-blocking socket (``submit`` and
``poll``), and ``transact`` drives the same steps, so the retransmission of the same
bytes, the renewal on status 1, the matching of replies and the retry limit are one piece
of code. The drain waits on the sockets of all its sessions with one selector in one
thread and sends a session's next request as soon as its reply is in. The block read data
stays in the bytes of the replies. As the replies come in, in ring order, their bytes are
turned into an ``array`` of words by one byte swap and walked from record head to record
head (12.9 us per reply), and the file receives the joined bytes up to the last whole
record. The default pass grew from 65,536 to 262,144 words, so the ends of the passes
weigh a quarter as much.

Results
~~~~~~~

The drain in a process of its own, three runs per row:

.. list-table::
   :header-rows: 1

   * - Tool
     - Sessions
     - Pass words
     - Drained rate
     - Processor time per MB
     - Context switches, voluntary and involuntary
   * - 73deabd
     - 1
     - 65,536
     - 6.11 to 7.84 MB/s
     - 81 to 104 ms
     - 2,822 to 2,893 and 9 to 80
   * - 73deabd
     - 3
     - 65,536
     - 7.58 to 8.22 MB/s
     - 117 to 135 ms
     - 7,048 to 7,657 and 640 to 845
   * - 3f19f10
     - 1
     - 262,144
     - 9.24 to 10.36 MB/s
     - 66 to 76 ms
     - 2,387 to 2,764 and 4 to 8
   * - 3f19f10
     - 3
     - 65,536
     - 13.38 to 17.25 MB/s
     - 48 to 54 ms
     - 190 to 208 and 0 to 4
   * - 3f19f10
     - 3
     - 262,144
     - 17.42 to 20.05 MB/s
     - 42 to 52 ms
     - 63 to 140 and 0 to 4

The rate tests (``python3 -m pytest -q -s tests/test_host_tool.py -k rate``) were run
three times with each tool in turn, the tool of 73deabd through ``RICHCTL_HOST``, first
at the load of about 3.5 and then with 14 more processes that only spin
(``python3 -c 'while 1: pass'``), with the load average at 8 to 16 during the runs. Each run
has one test each of one and two sessions and three of three sessions. The processor
time includes the start of the tool, about 110 ms or 28 ms per MB.

.. list-table::
   :header-rows: 1

   * - Tool
     - Machine
     - Sessions
     - Drained rate
     - Round trip
     - Processor time per MB
     - Runs at 6.4 and 12.8 MB/s or more
   * - 73deabd
     - load 3.5
     - 3
     - 6.59 to 7.68 MB/s
     - 559 to 652 us
     - 156 to 179 ms
     - 9 and 0 of 9
   * - 3f19f10
     - load 3.5
     - 3
     - 11.42 to 20.51 MB/s
     - 209 to 376 us
     - 73 to 99 ms
     - 9 and 8 of 9
   * - 73deabd
     - 14 busy processes
     - 3
     - 4.00 to 6.31 MB/s
     - 681 to 1,074 us
     - 118 to 152 ms
     - 0 and 0 of 9
   * - 3f19f10
     - 14 busy processes
     - 3
     - 7.74 to 11.33 MB/s
     - 379 to 555 us
     - 66 to 84 ms
     - 9 and 0 of 9
   * - 73deabd
     - load 3.5
     - 1
     - 6.48 to 6.98 MB/s
     - 205 to 221 us
     - 113 to 120 ms
     -
   * - 3f19f10
     - load 3.5
     - 1
     - 9.40 to 10.02 MB/s
     - 143 to 152 us
     - 95 to 111 ms
     -
   * - 73deabd
     - 14 busy processes
     - 1
     - 4.77 to 8.31 MB/s
     - 172 to 300 us
     - 92 to 112 ms
     -
   * - 3f19f10
     - 14 busy processes
     - 1
     - 7.53 to 8.68 MB/s
     - 165 to 190 us
     - 82 to 95 ms
     -

Lines of the loaded runs, 73deabd and then 3f19f10::

   drain rate, 3 session(s): 3.90 MB at 4.00 MB/s, round trip 1074 us, tool 151 ms of processor time per MB (6.60 MB/s), 2755 requests, responder 22 us per request
   drain rate, 3 session(s): 3.90 MB at 7.74 MB/s, round trip 555 us, tool 84 ms of processor time per MB (11.93 MB/s), 2733 requests, responder 24 us per request

Under load the slowest of the nine runs now carries the mean rate with a fifth to spare.
In instrumented runs under the same load a ``sendto`` took 40 to 49 us of wall time
against about 13 us of processor time, because the responder's thread that it wakes takes
the processor, and the drain waited 70 and 89 ms of its 421 and 405 ms in the selector. ``tests/test_host_sessions.py`` checks the sessions side by side against the
responder. Each of its checks was seen failing on a changed copy of the tool: a
retransmission with a new sequence number, no check of the reply's source or sequence,
one session only, status 1 answered in the old session, a malformed word reported before
a refused read, every scan from the start of the pass, requests in flight abandoned after
an error, block reads always unpacked, and a second request allowed in flight. The host
tests (``python3 -m pytest -q tests/test_host_*.py``) gave 165 passed and 1 expected
failure under load.

Not checked
~~~~~~~~~~~

``test_drain_carries_twice_mean_spy_rate`` is a strict expected failure, and it passed in
eight of the nine quiet runs, so the host tests fail on its unexpected pass on a quiet
machine and pass under load. Against the simulated tile the five host runs passed with
this tool (``make -f sim/host.mk host HOST_JOBS=3`` on commit 50d49ab, 6.5 minutes with
the build), but ``host_service`` drains there with one session, because the tile of
that commit drops a request that arrives while it executes another, so three sessions
side by side have not met the tile. The load was made on a machine shared with other
jobs, so it is not repeatable run for run. No other
host, operating system or Python version was tried, and the responder on the same machine
says nothing about the round trip of the tile or of a network.
