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
