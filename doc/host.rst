Host tool
=========

``richctl`` brings a tile up, tests its links and drains its spy buffer over the host
protocol (specification, sections "Registers", "Host protocol", "PHY management", "Spy
buffer" and "Link test mode"). It is a Python package in ``host/richctl`` that uses only
the standard library of Python 3.11, so nothing is installed beyond Python itself. It is
run from a checkout as

::

   PYTHONPATH=host python3 -m richctl [options] COMMAND ...

or with ``python3 -m richctl`` from inside ``host/``. The same package is a library
(section Library) on which the command line is built.

Every command opens its own session with the tile from a UDP socket of its own, carries
out its requests and closes the session. The spy drain opens up to three sessions side by
side, which leaves one of the tile's four client entries for control.

Options
-------

The options below come before the command.

.. list-table::
   :header-rows: 1

   * - Option
     - Default
     - Meaning
   * - ``--host ADDRESS``
     - 192.168.10.20
     - the tile's IPv4 address (``IP_ADDRESS`` of ``eth_udp``)
   * - ``--port PORT``
     - 50200
     - the tile's UDP port
   * - ``--timeout SECONDS``
     - 0.2
     - wait for a reply before the request is sent again
   * - ``--retries COUNT``
     - 5
     - transmissions of one request after the first, and attempts of a command whose
       earlier attempt is known not to have run
   * - ``--verbose``
     -
     - print every retransmission, renewed session and ignored datagram on stderr

A register is named as in the specification's register map, with its indices in brackets
(``CONTROL``, ``RADIUS[3]``, ``LINK_COUNT[2][1]``, ``MAP[0x123]``), or given as an
address (``0x0168``). Numbers are decimal or hexadecimal with ``0x``.

Commands
--------

Identity and status
~~~~~~~~~~~~~~~~~~~

``id`` reads ``ID`` and ``VERSION``. It fails with exit code 4 when ``ID`` is not
0x52494348 or ``VERSION`` is older than 0x00020200, because the reset and frame counts
that the tool relies on came with that version.

::

   $ python3 -m richctl id
   ID       0x52494348
   VERSION  0x00020300

A tile of version 0x00020200 passes ``id`` and serves every command but ``linktest``,
which needs 0x00020300 and fails on it with exit code 4. Its ``status`` prints no count
of request drops and shows ``event held`` as ``no``, because that version has neither
``REQUEST_DROPS`` nor ``STATUS`` bit 24.

``status`` reads ``STATUS``, ``CONTROL``, ``VERSION`` and ``REQUEST_DROPS`` in one
request and decodes them. The link columns list link 0 first. ``event held`` is
``STATUS`` bit 24, and ``request drops`` counts the datagrams that the tile dropped
because its request queue was full.

::

   $ python3 -m richctl status
   STATUS         0x0000ff7b
   run            off
   core ready     yes
   clock good     yes
   substitute     no
   PLL lock       A B C D
   link up        1 1 1 1 1 1 1 1
   link active    0 0 0 0 0 0 0 0
   event held     no
   request drops  3

Registers
~~~~~~~~~

``read REGISTER [COUNT]`` reads one register, or ``COUNT`` consecutive words from it with
block reads. Each word is printed as name, address and value.

::

   $ python3 -m richctl read RADIUS[0] 3
   RADIUS[0]  0x00000020  0x00000008
   RADIUS[1]  0x00000021  0x00000009
   RADIUS[2]  0x00000022  0x0000000a

``write REGISTER VALUE`` writes one register and prints nothing. Writes of
``MDIO_COMMAND`` and of ``CONTROL`` with any of bits 1 to 5 set are refused here with exit
code 2, because they are not idempotent. They go through ``phy`` and ``reset``.

::

   $ python3 -m richctl write PEAK_THRESHOLD 7

Channel map and patterns
~~~~~~~~~~~~~~~~~~~~~~~~

``load FILE ...`` writes every entry of one or more table files (section File formats),
in file order, and then reads every entry back and compares. ``verify FILE ...`` only
reads back and compares. Both print one line per file with the number of entries, and
every mismatch as name, address, expected and read values. Maps and patterns are refused
by the tile while the run bit is on, so ``load`` checks ``CONTROL`` bit 0 first and stops
with exit code 1 when it is set. ``verify`` of patterns is refused during a run as well.

The model writes the default tables, or those of a test case, with

::

   $ python3 -m model.tables --map map.txt --patterns patterns.txt
   $ python3 -m model.tables --case radii_9_16 --map map.txt --patterns patterns.txt
   $ PYTHONPATH=host python3 -m richctl load map.txt patterns.txt
   map.txt: 4096 entries written, 4096 read back, 0 differ
   patterns.txt: 2064 entries written, 2064 read back, 0 differ

The configuration file of a test case (``tests/cases/NAME/config.txt``) has the same
format and is loaded the same way.

Run control
~~~~~~~~~~~

``start`` and ``stop`` set and clear the run bit (``CONTROL`` bit 0) and read it back.
The reset bits are written as 0, so neither command starts a reset. The tile refuses a
start with status 2 while a bit of ``LINK_TEST`` is set or a link domain still sees one,
and ``start`` then fails with exit code 1.

Domain resets
~~~~~~~~~~~~~

``reset DOMAIN ...`` pulses the reset of each named domain through ``CONTROL`` bits 1 to
5. Domains are ``core``, ``left``, ``right``, ``sdram`` and ``ethernet`` (``RESET_COUNT``
index 0 to 4). The run bit is written back as it was read. After a core reset the command
waits for ``STATUS`` bit 0 (core ready) for up to ``--ready-wait`` seconds (1.0 by
default), unless ``--no-wait`` is given.

::

   $ python3 -m richctl reset core sdram
   core      done  RESET_COUNT[0] 0x00000000 -> 0x00000001
   sdram     done  RESET_COUNT[3] 0x00000000 -> 0x00000001
   core ready after 0.2 ms

A reset pulse is not idempotent, so it follows the rule of section Lost replies.

Counters and link eyes
~~~~~~~~~~~~~~~~~~~~~~

``counters`` reads every core counter and ``LINK_EYE`` in one request, so the figures are
one snapshot, and prints one row per link. The eye columns are those of ``LINK_EYE`` (up,
the outcome of the last scan, the number of good taps, the first and last tap of the
widest run, and the chosen tap). The outcome is printed as ``none`` (no scan has ended),
``up``, ``no-tap`` (no good tap) or ``comma`` (comma check failed). The counter columns
are ``LINK_COUNT[i][0..3]`` (taken, dropped, old, missed), ``RECEIVER_COUNT[i][0..4]``
(released, code, crc, length, overflow), ``LINK_SCANS`` and ``LINK_DROPS``. The core
counters are answered with status 1 while the core is in reset or in its clear sweep,
and the command then fails with exit code 1.

::

   $ python3 -m richctl counters
   link up eye good first last chosen scans drops taken dropped old missed released code crc length overflow
      0  1 up    41    38   78     58     0     0     0       0   0      0        0    0   0      0        0
   ...
      7  1 up    41    38   78     58     0     0     0       0   0      0        0    0   0      0        0
   EVENTS_OUT 0
   LATE_COUNT 0
   SPY_GAPS   0

Link test
~~~~~~~~~

``linktest`` measures the bit error rate of input links and output lanes with the test
pattern of the specification (section Link test mode). An input link is checked by its
own receiver. An output lane is checked by the input link that it is looped into, on the
bench or on another tile, so a lane looped back into this tile is named with its link.

.. list-table::
   :header-rows: 1

   * - Option
     - Default
     - Meaning
   * - ``--links LIST``
     -
     - input links to check, as ``0,2-4`` or ``all``
   * - ``--lanes LIST``
     -
     - output lanes that send the pattern without a link of this tile to check them
   * - ``--loop LANE:LINK``
     -
     - lane ``LANE`` is looped into link ``LINK``; both are put into test mode and the
       link's row names the lane (repeatable)
   * - ``--interval SECONDS``
     - 1.0
     - time between two reads of the counts
   * - ``--duration SECONDS``
     -
     - length of the test; without it the test runs until an interrupt
   * - ``--stop-run``
     -
     - clear the run bit first instead of refusing
   * - ``--hold-wait SECONDS``
     - 1.0
     - longest wait for ``STATUS`` bit 24 to clear before the start, and for the link
       domains to see their bits clear after the end

The tool first checks that ``VERSION`` is 0x00020300 or later and that ``LINK_TEST``
reads 0 in its written and its seen bits, so it never takes over another client's test.
With the run bit on it stops with exit code 1, or with ``--stop-run`` it clears the run
bit. It then waits until ``STATUS`` bit 24 is clear, because the tile refuses
``LINK_TEST`` with status 2 while it holds an event, and writes ``LINK_TEST`` once with
every bit of the test. That write clears the counts of the links.

At every interval one request reads words 0 to 5 of ``TEST_COUNT`` for every link
tested, word 0 first, so each link's words come from one snapshot, and then
``LINK_TEST``. A line on stdout gives the time since the start, the links locked, and the
sums of the characters and bit errors. A read that the core answers with status 1 (core
reset) is skipped and reported, and the counts go on through the reset. At the end of the
duration, or at an interrupt, the tool writes ``LINK_TEST`` as 0, waits until bits 27:16
show the link domains' bits clear, reads the counts once more, and prints one row per
link:

::

   $ python3 -m richctl linktest --links 0-3 --loop 0:4 --duration 3 --stop-run
   test 1.0 s  locked 5 of 5  characters 116352532  bit errors 0
   test 2.0 s  locked 5 of 5  characters 232744970  bit errors 5
   test 3.0 s  locked 5 of 5  characters 349040205  bit errors 5
   link source characters errors losses drops state        rate
      0 link     69827063      0      0     0 locked < 5.37e-09
      1 link     69827063      0      0     0 locked < 5.37e-09
      2 link     69827063      5      0     0 locked   8.95e-09
      3 link     69827063      0      0     0 locked < 5.37e-09
      4 lane 0   69827063      0      0     0 locked < 5.37e-09
   rate: decoded-bit errors per data bit, errors / (8 x characters)
   '<': no error seen, upper limit at 95 % confidence, 3 / (8 x characters)

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``characters``
     - data characters checked while locked, extended past the wrap of the 40-bit count
   * - ``errors``
     - bit errors, as the decoded bits that differ (8 for a code or disparity error)
   * - ``losses``
     - losses of lock after 8 mismatches in a window of 64
   * - ``drops``
     - times the link went down during the test
   * - ``state``
     - the checker at the last read before the end: ``locked``, ``unlocked``, or
       ``no-bit`` when the link domain did not see its test bit (no link clock)
   * - ``rate``
     - ``errors / (8 x characters)``, or with no error ``3 / (8 x characters)`` marked
       ``<``, and ``>`` when the bit errors have saturated

The rate counts decoded-bit errors per data bit, which is larger than the line's bit
error rate by up to the error multiplication of 8b/10b. The state is taken before the
end because the checker unlocks when its bit clears, while the counts are kept and read
after it. A lane given with ``--lanes`` alone gets the line ``lanes 3 sent the pattern,
to be checked at the far end``.

The characters count wraps at 2^40. Between two reads the tool adds 2^40 when a count is
smaller than at the read before. A link checks at most 23.25e6 data characters per
second (31 of 32 characters at 24 Mcharacters/s), and the tool takes 25e6 as the bound,
so an interval must be shorter than 2^40 / 25e6 = 43,980 s. A count that has advanced
since the previous read by more than the bound allows has been restarted by another
client's write of ``LINK_TEST``, and the command fails with exit code 4. So does a read of
``LINK_TEST`` whose written bits are no longer those of the test. The tool then clears
``LINK_TEST`` and stops. When a link domain still sees its bit after ``--hold-wait``
(its link clock is missing), the rows are printed and the command fails with exit code 3,
because the tile refuses a run start until every bit is seen clear.

PHY registers
~~~~~~~~~~~~~

``phy read PHY REGISTER`` and ``phy write PHY REGISTER VALUE`` run one clause 22
management frame through ``MDIO_COMMAND`` and ``MDIO_STATUS``. The tool waits until no
frame is in progress, writes the command in a request that first reads ``MDIO_COUNT``,
then reads ``MDIO_STATUS`` until ``busy`` is clear and the operation and addresses are its
own. A read prints the value. Bit 30 (no response) fails the command with exit code 1.
``--mdio-wait SECONDS`` (1.0 by default) bounds each wait for ``busy`` to clear.

::

   $ python3 -m richctl phy read 1 2
   phy 1 register 2  0x0141
   $ python3 -m richctl phy write 1 0 0x1340

Spy drain
~~~~~~~~~

``drain FILE`` drains the spy ring into ``FILE`` until it is stopped (interrupt, or one of
the limits below), and keeps the committed pointer in ``FILE.commit``. Options:

.. list-table::
   :header-rows: 1

   * - Option
     - Default
     - Meaning
   * - ``--sessions N``
     - 3
     - sessions side by side, 1 to 3, each with one request in flight
   * - ``--pass-words N``
     - 262144
     - most 32-bit words read in one pass
   * - ``--interval SECONDS``
     - 0.05
     - wait before the next pass when a pass found no whole record
   * - ``--report SECONDS``
     - 1.0
     - time between fill reports
   * - ``--duration SECONDS``
     -
     - stop after this time
   * - ``--until-empty``
     -
     - stop after the first pass that finds no whole record
   * - ``--new``
     -
     - start a new file, replacing ``FILE`` and ``FILE.commit``

A pass reads ``SPY_WRITE`` and ``SPY_READ``, reads the unread words from ``SPY_READ`` on in
ring order, appends the whole records to the file, flushes it to disk, and only then
writes ``SPY_READ`` at the end of the last whole record. The request of that write also
reads both pointers again for the next pass. A record cut by the end of the
pass is read again by the next pass. Each fill report is one line on stdout, and the last
line gives the mean rate of the whole run:

::

   $ python3 -m richctl drain run17.spy --duration 3
   fill 0.05 MB (0.1 %)  drained 5.16 MB/s  file 5.2 MB  records 236208 gaps 1
   fill 0.04 MB (0.1 %)  drained 1.44 MB/s  file 6.9 MB  records 311838 gaps 1
   fill 0.02 MB (0.1 %)  drained 2.76 MB/s  file 8.4 MB  records 379921 gaps 1  (whole run)

The fill is the unread part of the ring at the start of the last pass, in MB of 10^6
bytes and as a share of the 33.55 MB (32 MiB) ring. The rate is that of the words
committed since the previous report, and ``records`` and ``gaps`` count the frame records
and gap markers (resets included) committed by this run. A warning is printed on stderr at
a report when the fill is above one pass and larger than at the previous report (or than
at the first pass), because the drain then does not keep up:

::

   warning: spy fill growing, 4.20 MB (12.5 %), up 0.52 MB since the last report

``decode FILE`` prints the records of a drain file, one per line, and ``--hits`` adds
each hit word. ``--summary`` prints only the totals.

::

   $ python3 -m richctl decode run17.spy --hits
   gap reset
   frame link 4 event 0xfc44 hits 7
     board 4 channel 251 time 0xf23f
     board 4 channel 261 time 0x7edc
   ...
   $ python3 -m richctl decode run17.spy --summary
   words 2089495 frames 379921 hits 1709573 gaps 0 skipped 0 resets 1

In the summary ``gaps`` counts the gap markers of the tap (``skipped`` 1 or more) and
``resets`` those with ``skipped`` 0.

File formats
------------

Table files
~~~~~~~~~~~

A table file holds register and memory writes, one a line, as two hexadecimal numbers,
the address and the value (``00001000 00001000``). ``0x`` prefixes are allowed, text from
``#`` to the end of a line is a comment, and blank lines are skipped. Entries are written
in file order. The model writes two such files:

.. list-table::
   :header-rows: 1

   * - File
     - Entries
   * - channel map
     - ``MAP[a]`` at 0x1000 + a for every a from 0 to 4095, 4096 lines
   * - patterns
     - ``RADIUS[p]`` and ``VOTE_CYCLES[p]`` for the eight planes, then ``PATTERN[p][l][e]``
       at 0x2000 + 256 p + 16 l + e for every plane, lane and entry, 2064 lines

Drain file
~~~~~~~~~~

A drain file holds the spy words as read from the ring, each as four bytes, most
significant byte first. It begins and ends on a record boundary. A frame record is a
header word ``{4'hA, 1'b0, link[2:0], event[15:0], count[7:0]}`` followed by ``count``
hit words in the link format (board in bits 31:29, channel in 28:20, time in 15:0). A gap
marker is ``{4'hB, 12'b0, skipped[15:0]}``, and ``skipped`` 0 marks a core or SDRAM
reset. Any other word at a record start makes the file malformed.

Committed pointer
~~~~~~~~~~~~~~~~~

``FILE.commit`` is one line of text with four fields:

::

   pointer=0x0a1b2c length=1048576 previous=0x09f000 previous_length=1040384

``pointer`` is the ``SPY_READ`` value that the drain has written or is about to write,
and ``length`` the file length in bytes that corresponds to it. ``previous`` and
``previous_length`` are those of the commit before. Pointers are in the units of
``SPY_READ``, 16-bit words of the SDRAM. The file is replaced whole (written beside it and
renamed) after the drain file has been flushed and before ``SPY_READ`` is written.

Starting a drain
~~~~~~~~~~~~~~~~

A drain on a file that does not exist starts a new file at the tile's ``SPY_READ``, which
lies on a record boundary because every reader commits on one. On an existing file the
drain truncates the file to ``length`` and reads ``SPY_READ``:

.. list-table::
   :header-rows: 1

   * - ``SPY_READ``
     - Action
   * - equals ``pointer``
     - the last commit landed; the drain continues
   * - equals ``previous``
     - the drain stopped between its commit file and the ``SPY_READ`` write; it writes
       ``SPY_READ`` = ``pointer`` to finish the commit
   * - any other value, or the write above is refused
     - the ring was reset or drained by another reader since the last commit; the drain
       reports it and continues from the tile's ``SPY_READ``

An existing drain file without its ``.commit`` file is refused (exit code 2), unless
``--new`` is given.

Exit codes
----------

.. list-table::
   :header-rows: 1

   * - Code
     - Meaning
   * - 0
     - done
   * - 1
     - the tile refused an operation (its status is printed), the run bit blocked a load
       or a link test, another test holds ``LINK_TEST``, or a PHY gave no response
   * - 2
     - usage error, unknown register name, unreadable or malformed input file
   * - 3
     - no reply after every retransmission, a reply that breaks the protocol (status 2 on
       every transmission, status 3), a command known not to have run after ``--retries``
       attempts, a core not ready within ``--ready-wait``, or an event held or a test bit
       still seen after ``--hold-wait``
   * - 4
     - check failed: a verify mismatch, a wrong ``ID`` or ``VERSION``, a tile without the
       link test, link test counts restarted or a test changed by another client, a
       malformed drain file
   * - 5
     - unknown outcome of a reset pulse or a management frame (section Lost replies)
   * - 6
     - the drain saw a ring reset or a refused spy access; the file stays decodable

An interrupt (Ctrl-C) stops the drain at the end of its pass with exit code 0, and ends a
link test with its last read and its rows, with exit code 0.

Failures
--------

Lost datagrams
~~~~~~~~~~~~~~

A request that gets no reply within ``--timeout`` is sent again with the same bytes and
sequence number, which the tile answers from its cached reply without running it again.
After ``--retries`` retransmissions the command fails with exit code 3, and the session is
dropped, so the next request opens a new one. A reply is taken only when it comes from
the tile's address and port and its command, session and sequence are those of the
request in flight. Other datagrams, duplicates and replies to earlier requests are
ignored. A reply with status 2 is ignored in the same way, because a delayed copy of an
older request draws it, and the retransmission brings the real reply.

Replaced sessions
~~~~~~~~~~~~~~~~~

A reply with status 1 means that the tile no longer holds the session (a fifth client
took the entry, or the Ethernet domain was reset). The tool opens a new session. A request
of reads and plain writes is then sent again in the new session, because running it twice
leaves the same state, and the tool reads back what it needs afterwards (``load``
verifies, the drain reads both pointers at every pass). A request that holds a reset
pulse or an ``MDIO_COMMAND`` write is resolved as below.

Lost replies
~~~~~~~~~~~~

A write of ``MDIO_COMMAND`` and a ``CONTROL`` write with a reset bit are not idempotent.
The tool reads the count that such a command advances (``MDIO_COUNT`` or
``RESET_COUNT[d]``) in one request, then sends the command in a request whose first
operation reads that count again. When the reply is lost for good (no reply after every
retransmission, or status 1), the tool opens a new session and reads the count and
``MDIO_STATUS``, waiting until ``busy`` is clear:

.. list-table::
   :header-rows: 1

   * - Count since the first read
     - Outcome
   * - unchanged
     - the command did not run, and it is sent again as a new attempt
   * - one more, and for ``MDIO_COMMAND`` the tag of ``MDIO_STATUS`` (operation,
       addresses, and the data of a write) equals the command
     - the command ran
   * - one more, with another tag
     - another client's frame ran and this one did not; it is sent again
   * - two or more
     - unknown outcome, exit code 5, with both counts printed

A reset of several domains is one write, so it has run only when every named count has
advanced by one, and not run when any of them is unchanged. A command is never sent again
without this decision, and at most ``--retries`` attempts are made. When the count cannot be read at all, the outcome is unknown as well. A second
client that sends a command with the same tag between the reads makes the outcome look
as if this one ran, which leaves the PHY in the same state. When the tag of a completed
read is overwritten by another client's frame before the tool reads it, the read is run
again, because its data is lost.

An Ethernet reset ends every session, so its reply may be lost and the next request
gets status 1. The count decides it as above.

Spy ring resets
~~~~~~~~~~~~~~~

An SDRAM reset empties the ring by moving ``SPY_READ`` to ``SPY_WRITE``, and the writer
starts again there with a gap marker of ``skipped`` 0. A pass that overlaps the reset
sees either a spy read refused with status 4 or its ``SPY_READ`` write refused with
status 4. The drain then discards the pass: it truncates the file to the last commit,
restores the commit file, reports the reset on stderr and continues from the tile's new
``SPY_READ``. The file then goes on with the gap marker, so the reset is visible in the
stream, and the records of the discarded pass are lost with the rest of the ring. The
command ends with exit code 6 when this has happened at least once. A core reset leaves
the pointers alone, and the writer marks it with a gap marker of ``skipped`` 0.

A drain that stops between its flush and its ``SPY_READ`` write (a crash, a lost tile)
leaves the file longer than the commit. The next drain truncates it, so no word is lost
or repeated and the file ends on a record boundary.

Throughput
----------

At 40 kHz the spy tap writes 6.4 MB/s (specification, section Budgets, Link and output
bandwidth). A drain request
carries a block read of 256 words and one of 102 words of the ``SPY`` window, whose reply
is 16 + 12 + 1,024 + 12 + 408 = 1,472 bytes, the largest allowed, with 1,432 bytes of spy
data. A session keeps one request in flight, because a retransmission relies on the one
cached reply of its entry, so each session carries 1,432 bytes per round trip ``T``. The
round trip counts the host, the network and the tile's service time. Three sessions
carry 3 x 1,432 = 4,296 bytes per ``T``:

.. list-table::
   :header-rows: 1

   * - Rate
     - Round trip that carries it
   * - 6.4 MB/s, the mean spy rate
     - T <= 4,296 B / 6.4 MB/s = 671 us
   * - 12.8 MB/s, to drain a backlog at twice the mean rate
     - T <= 4,296 B / 12.8 MB/s = 336 us

The tile serves such a request within 111.9 us (1,432 B at 12.8 MB/s), so three
requests in a row take 336 us of tile time. The round trips above are an assumption on
the host and the network, which the tool cannot check. It measures the drained rate and
reports the fill, whose growth shows when the assumption fails. A pass also ends with one
round trip for its commit, which is also the pointer read of the next pass, and with two
flushes to disk (the file and the commit file). No spy read is in flight meanwhile. The
default pass of 262,144 words takes 733 requests, or 245 round trips of three sessions,
so the commit round trip adds 0.4 %. With passes of 65,536 words the ends of the passes
took a fifth of the drain's time under load, so the default pass is four times longer.

The drain keeps its sessions in one thread. Their sockets are non-blocking and a selector
waits on all of them, a session sends its next request as soon as its reply is in, and
the pass is scanned for whole records while the later replies are on their way. The data
of the block reads stays in the bytes of the replies, which are already the big-endian
words of the drain file.

The host's own share was measured with the rate tests of ``tests/test_host_tool.py``
against the protocol responder on the loopback address (a full ring of 3.90 MB, default
passes), nine runs of three sessions in each row, on the shared 15-core machine with
Python 3.11 (``runs/host-drain-share.rst``, section One thread for the sessions):

.. list-table::
   :header-rows: 1

   * - Machine
     - Drained rate
     - Round trip of three sessions
     - Processor time per MB
   * - other jobs at a load of about 3.5
     - 11.4 to 20.5 MB/s
     - 209 to 376 us
     - 73 to 99 ms
   * - 14 more busy processes (load 8 to 16)
     - 7.7 to 11.3 MB/s
     - 379 to 555 us
     - 66 to 84 ms

The processor time is that of the whole tool process, of which about 110 ms (28 ms per
MB of these runs) is the start of Python and the package. Under load the drain carries
the mean rate of 6.4 MB/s with a fifth to spare. On a quiet machine it reached the
12.8 MB/s of a backlog drain in eight of the nine runs. The responder is a Python process
on the same machine and not a model of the tile's timing, so these runs show nothing
about the tile's rate.

Library
-------

The command line is built on five modules, which tests and scripts can use directly.
Every exception of the package derives from ``richctl.client.RichctlError``.

``richctl.client``
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Name
     - Description
   * - ``Client(host="192.168.10.20", port=50200, *, timeout=0.2, retries=5, local=("", 0),
       log=None)``
     - one session from one UDP socket, bound to ``local``; ``log`` receives notes on
       retransmissions, renewed sessions and ignored datagrams; a context manager that opens
       on entry and closes on exit
   * - ``Client.open() -> int``
     - opens a session (replacing the client's own, if any) and returns its number
   * - ``Client.close()``
     - sends a close request, waits for its reply as for any request but does not fail
       without one, and closes the socket
   * - ``Client.transact(operations) -> list[Result]``
     - sends one request (opening a session first if there is none) and returns one
       ``Result`` per operation, whatever its status; raises ``ValueError`` when the
       request or its reply would exceed 1,472 bytes
   * - ``Client.submit(operations, *, unpack=True)``, ``Client.poll() -> list[Result] | None``
     - the two halves of ``transact`` for a caller that waits on several clients at once:
       ``submit`` sends one request and leaves it in flight (``RuntimeError`` when one
       already is), and ``poll`` reads what waits on the socket without blocking and returns
       the results once the matching reply is in, else ``None``. ``poll`` sends the request
       again when its time-out has passed and opens a new session on status 1, with the
       rules and exceptions of ``transact``. With ``unpack=False`` the ``words`` of block
       reads stay empty and ``raw`` holds their data
   * - ``Client.pending``, ``Client.socket``
     - the request in flight (``None`` when there is none), whose ``deadline`` is the
       ``time.monotonic()`` time of its next retransmission, and the client's non-blocking
       UDP socket, to be watched for reading
   * - ``Client.execute(operations) -> list[Result]``
     - as ``transact`` for any number of operations, split into requests by ``pack``
   * - ``Client.read(address) -> int``, ``Client.write(address, value)``,
       ``Client.read_block(address, count) -> list[int]``
     - one access (a block read of any length is split); raises ``OperationRefused`` on
       a status other than 0
   * - ``Client.check(result) -> Result``
     - returns the result, or raises ``OperationRefused`` on a status other than 0
   * - ``Client.session``, ``Client.sequence``
     - the open session number (``None`` when none) and the last sequence number sent
   * - ``Client.counts``
     - a dict of ``requests``, ``retransmissions``, ``ignored`` (datagrams) and
       ``sessions`` (opened)
   * - ``Operation(kind, address, data=0, count=1)``
     - one operation; ``Operation.read(address)``, ``Operation.write(address, value)`` and
       ``Operation.block_read(address, count)`` build them; ``request_bytes`` (12),
       ``reply_bytes`` (12, plus 4 per word of a block read) and ``idempotent`` (false for
       a write of ``MDIO_COMMAND`` and a ``CONTROL`` write with any of bits 1 to 5 set)
   * - ``Result``
     - ``kind``, ``status``, ``count``, ``address``, ``data`` (read data, or the write data),
       ``words`` (the words of a block read, else empty) and ``raw`` (the bytes of a block
       read as received, big-endian words, else empty)
   * - ``Reply``
     - ``command``, ``session``, ``sequence``, ``status`` and ``results`` of a decoded reply
   * - ``pack(operations) -> list[list[Operation]]``
     - splits operations in order into requests whose request and reply both fit 1,472
       bytes
   * - ``encode_request(command, session, sequence, operations) -> bytes``,
       ``decode_reply(datagram, unpack=True) -> Reply``
     - the wire format; ``decode_reply`` raises ``ProtocolError`` on a malformed datagram
       and leaves ``words`` empty with ``unpack=False``
   * - ``READ``, ``WRITE``, ``BLOCK_READ``; ``OPEN``, ``TRANSACT``, ``CLOSE``; ``PORT``,
       ``HOST``, ``LIMIT`` (1,472)
     - constants
   * - ``RichctlError``
     - base class
   * - ``NoReply``
     - no reply after every retransmission; the session is dropped
   * - ``ProtocolError``
     - a malformed reply, reply status 3, or status 2 on every transmission
   * - ``SessionRenewed``
     - status 1 on a request that is not idempotent; a new session is already open, and
       ``operations`` holds the request's operations
   * - ``OperationRefused``
     - an operation answered with a status other than 0; ``result`` holds it
   * - ``OutcomeUnknown``
     - raised by ``richctl.tile`` when the counts do not decide a command

``richctl.registers``
~~~~~~~~~~~~~~~~~~~~~

Generated from the specification's register map by ``scripts/gen_registers.py``.

.. list-table::
   :header-rows: 1

   * - Name
     - Description
   * - ``Register``
     - named tuple of ``name``, ``base``, ``access``, ``reset``, ``shape`` (the range of each
       index, empty for a single register) and ``strides`` (the address step of each index)
   * - ``REGISTERS``
     - dict from name to ``Register``, in the order of the register map
   * - ``address(name) -> int``
     - address of ``NAME``, ``NAME[i]`` or ``NAME[i][k]``; raises ``KeyError`` for an unknown
       name and ``IndexError`` for an index out of range
   * - ``name_of(address) -> str``
     - the name with indices of an address, or its hexadecimal value when no register has it
   * - ``SPY_BASE``, ``SPY_WORDS``
     - 0x01000000 and 2^23, the ``SPY`` window

``richctl.tile``
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Name
     - Description
   * - ``Tile(client, *, attempts=None, ready_wait=1.0, mdio_wait=1.0, log=None)``
     - bring-up operations on an open ``Client``; ``attempts`` bounds the attempts of a
       command that is not idempotent (the client's retries when ``None``), the waits are in
       seconds, and ``log`` receives notes on lost replies
   * - ``identity() -> tuple[int, int]``
     - ``ID`` and ``VERSION``
   * - ``status() -> Status``
     - ``STATUS`` and ``CONTROL`` decoded, with ``VERSION`` and, from 0x00020300 on,
       ``REQUEST_DROPS``
   * - ``read(register) -> int``, ``write(register, value)``
     - by name or address; ``write`` raises ``ValueError`` for ``MDIO_COMMAND`` and reset
       bits of ``CONTROL``
   * - ``load(entries)``, ``verify(entries) -> list[tuple[int, int, int]]``
     - write a list of ``(address, value)`` pairs; read them back and return the mismatches
       as ``(address, expected, read)``
   * - ``start()``, ``stop()``
     - set or clear the run bit
   * - ``reset(domains, wait=True) -> dict[str, tuple[int, int]]``
     - pulse the named domains' resets; returns each domain's ``RESET_COUNT`` before and
       after; raises ``OutcomeUnknown``; with ``wait`` it waits for core ready after a core
       reset
   * - ``wait_core_ready() -> float``
     - waits for ``STATUS`` bit 0 and returns the seconds waited
   * - ``counters() -> Counters``
     - one snapshot of the core counters and eyes
   * - ``phy_read(phy, register) -> int``, ``phy_write(phy, register, value)``
     - one management frame; raises ``OutcomeUnknown`` and, on no response,
       ``OperationRefused``
   * - ``Status``
     - ``value``, ``run``, ``core_ready``, ``clock_good``, ``substitute``, ``pll_lock`` (4
       booleans), ``link_up`` and ``link_active`` (8 booleans each), ``event_held``,
       ``version`` and ``request_drops`` (``None`` before 0x00020300);
       ``decode_status(value, control=0)``
   * - ``Eye``
     - ``up``, ``outcome`` (0 to 3), ``good_taps``, ``first``, ``last``, ``chosen``;
       ``decode_eye(value)``
   * - ``Counters``
     - ``link_count[i][k]``, ``receiver_count[i][k]``, ``events_out``, ``late_count``,
       ``spy_gaps``, ``eyes[i]`` (``Eye``), ``link_scans[i]``, ``link_drops[i]``
   * - ``DOMAINS``
     - ``("core", "left", "right", "sdram", "ethernet")``, index d of ``RESET_COUNT``
   * - ``OLDEST_VERSION``, ``CURRENT_VERSION``
     - 0x00020200, the oldest ``VERSION`` that ``id`` accepts, and 0x00020300
   * - ``read_table(path) -> list[tuple[int, int]]``
     - parse a table file; raises ``ValueError`` naming the line
   * - ``register_address(register) -> int``
     - address of a name with indices, a number in text, or an integer
   * - ``mdio_command(operation, phy, register, data=0) -> int``
     - the ``MDIO_COMMAND`` word of a frame (operation 1 write, 2 read)

``richctl.linktest``
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Name
     - Description
   * - ``LinkTest(tile, links=(), lanes=(), loops=None, *, hold_wait=1.0, rate=25e6)``
     - the test of section Link test on a ``Tile``; ``loops`` maps a lane to the link it
       is looped into, and ``rate`` bounds the data characters per second of one link
   * - ``LinkTest.prepare(stop_run=False)``, ``LinkTest.start()``
     - the checks, the stop of the run and the wait for no event; the ``LINK_TEST`` write
   * - ``LinkTest.read(running=True) -> dict | None``
     - one read of every link's counts, ``LinkCounts`` by link, or ``None`` when the core
       was not ready
   * - ``LinkTest.stop() -> int``
     - clears ``LINK_TEST``, waits for the seen bits, reads the counts once more and
       returns the bits still seen
   * - ``LinkTest.results() -> list[LinkResult]``
     - one row per link: ``link``, ``source``, ``characters`` (extended), ``bit_errors``,
       ``losses``, ``drops``, ``state``
   * - ``LinkCounts``, ``decode_counts(words)``
     - ``characters`` (40 bits), ``bit_errors``, ``losses``, ``drops``, ``locked`` and
       ``seen`` of words 0 to 5 of ``TEST_COUNT[i]``
   * - ``CharacterCount(link, rate=25e6)``, ``CharacterCount.add(value, sent, received) -> int``
     - the characters of one link extended across wraps, from reads sent and answered at
       ``time.monotonic()`` times; raises ``LinkTestCheck`` on a restarted count
   * - ``error_rate(bit_errors, characters) -> tuple[float | None, bool]``
     - the rate and whether it is the upper limit at 95 % confidence
   * - ``link_list(text, size, what)``, ``loop_map(pairs)``
     - parse ``0,2-4`` or ``all``, and ``LANE:LINK`` pairs; raise ``ValueError``
   * - ``LinkTestCheck``
     - a tile without the link test, or counts that contradict the test

``richctl.drain``
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Name
     - Description
   * - ``FrameRecord``
     - ``link``, ``event``, ``hits`` (list of hit words)
   * - ``GapMarker``
     - ``skipped``; ``reset`` is true when ``skipped`` is 0
   * - ``decode(words) -> tuple[list, int]``
     - the whole records at the start of ``words`` and the number of words they take; a
       record cut at the end is left out; raises ``DrainFormatError`` on a word that starts
       no record
   * - ``scan(words, start=0) -> tuple[int, int, int]``
     - as ``decode`` from word ``start`` on, without building records: the word after the
       last whole record, and the frame records and gap markers from ``start``
   * - ``words_of(data) -> array``
     - the 32-bit words of big-endian bytes (a drain file, the ``raw`` of a block read) as
       an ``array`` of type ``I``, which ``decode`` and ``scan`` take
   * - ``read_drain(path) -> list``
     - every record of a drain file; raises ``DrainFormatError`` on a malformed or cut file
   * - ``ring_segments(read_pointer, words) -> list[tuple[int, int]]``
     - ``(window word, count)`` pieces of ``words`` 32-bit words from ``read_pointer`` in
       ring order, split at the wrap
   * - ``Drain(path, *, host, port, sessions=3, timeout=0.2, retries=5, pass_words=262144,
       new=False, log=None, client_log=None)``
     - the drain of section Spy drain, with its sessions open from the first pass; ``log``
       receives warnings and resets (stderr when ``None``), ``client_log`` the clients'
       notes; a context manager
   * - ``Drain.run_pass() -> PassReport``
     - one pass; ``PassReport`` has ``fill`` (unread words at its start), ``words``
       (words committed), ``records``, ``gaps``, ``reset`` (the pass was discarded) and
       ``growing``
   * - ``Drain.run(duration=None, until_empty=False, interval=0.05, report=1.0, out=None) -> int``
     - passes until a limit or an interrupt, with the report lines to ``out`` (stdout when
       ``None``); returns the exit code (0 or 6)
   * - ``Drain.commit``
     - the last ``Commit`` (``pointer``, ``length``, ``previous``, ``previous_length``)
   * - ``DrainFormatError``
     - malformed drain data
   * - ``SpyReset``
     - raised inside a pass for a refused spy access; ``run_pass`` turns it into a
       discarded pass

Simulated tile
--------------

The top-level Verilator testbench built with its UDP bridge (``make -f sim/host.mk
host_build``) serves the tool on the loopback address in place of a tile. The bridge
wraps each datagram into an Ethernet, IPv4 and UDP frame on the RGMII receive pins and
returns the tile's replies from the transmit pins. Each socket of the tool becomes a
simulated client of its own, with the MAC address 02:00:00:01:00:``n``, the IPv4 address
192.168.11.1 + ``n`` and the UDP port 41000 + ``n`` for the ``n``-th socket seen, and
its first datagram follows an ARP request of that client. The tool is run with
``--host 127.0.0.1 --port PORT`` and a ``--timeout`` of about 150 us of simulated time,
because the simulation runs at about 40 us per second.

::

   $ build/sim/tile_host/obj/Vtile_tb +test=host +case=host_tables +cases=tests/cases \
       +udp_port_file=port +timeout_us=200000 &
   $ PYTHONPATH=host python3 -m richctl --host 127.0.0.1 --port $(cat port) --timeout 4 id

The testbench releases the case's links once the tool has set the run bit and every link
is up, and compares every output frame with the model's. The datagram ``stop`` ends the
simulation, after which the testbench prints what the bridge saw and its verdict.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Meaning
   * - ``+udp_port=N``, ``+udp_port_file=FILE``
     - UDP port of the bridge (0, the default, takes a free one) and a file to write it to
   * - ``+udp_seed=N``
     - seed of the impairments
   * - ``+udp_drop=N``, ``+udp_duplicate=N``
     - datagrams dropped and duplicated, in per mille, in each direction
   * - ``+udp_delay=N``, ``+udp_delay_us=T``
     - datagrams delayed, in per mille, each by up to ``T`` us of simulated time
   * - ``+udp_poll_ns=N``
     - time between two polls of the socket (2,000 ns)
   * - ``+udp_stop=TEXT``
     - the datagram that ends the simulation (``stop``)
   * - ``+no_streams``
     - the links send idles only, and the testbench waits for the stop datagram
   * - ``+lose_mdio_reply``, ``+replace_clients=N``, ``+rival_mdio``
     - lose the tile's reply to every request that writes ``MDIO_COMMAND``, after which
       ``N`` simulated clients (4) open sessions; at the second loss the first of them also
       writes ``MDIO_COMMAND`` until the tile accepts it
   * - ``+service_bar_ns=N``
     - fail when a drain request of 256 + 102 ``SPY`` words takes longer than ``N`` ns
       from its last bit at the receive pins to the last bit of its reply
   * - ``+plant_replay``
     - a simulated client sends the operations of the tool's first executed write request
       again, which the bridge's count of executions must find

The bridge counts every write that reaches the register file and compares the counts
with the writes of the requests that the tile executed, so a request run twice fails the
run. It also prints the datagrams that the tile left unanswered, because the tile drops a
datagram that arrives while it holds a request, from the request's end until its reply
starts. The runs of ``make host`` are described in the README.
