Host tool against the simulated tile
====================================

The host runs start the top-level testbench built with its UDP bridge and run ``richctl``
unchanged against it on 127.0.0.1 (README, Building and testing). They were run with
``make -f sim/host.mk BUILD=build host HOST_JOBS=3`` on commit 15d36f6, which holds the
eye readout, the counts and spy rules of release 2.2 and the tool, on 3 of the 15 cores
beside other work. The simulation ran at 40 to 50 us of simulated time per second, so the
tool's time-out of 150 us of simulated time was 3.0 to 3.8 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Wall time
     - Figures
   * - ``host_bringup``
     - 49 passed
     - 141 s
     - 6,167 writes in 103 executed requests, each executed once; map and pattern load
       (4,096 and 2,064 entries with read-back) 119 s; longest request 89.7 us
   * - ``host_impaired``
     - 49 passed
     - 240 s
     - requests 14 dropped, 2 duplicated, 3 delayed; replies 14 dropped, 1 duplicated,
       6 delayed; 11 requests sent more than once, 6,167 writes each executed once
   * - ``host_mdio_replace``
     - 8 passed
     - 9 s
     - first write resolved from ``MDIO_COUNT`` and the tag, second reported unknown
       (``MDIO_COUNT`` from 1 to 3); the PHY model saw each write once
   * - ``host_service``
     - 17 passed
     - 31 s
     - 2 drain requests beside the spy writer of ``rate_hang``: 64.43 and 64.59 us
   * - ``host_plant_replay``
     - 4 passed
     - 7 s
     - fails in the testbench as it must:
       ``write of 00000010 = 00000007 executed 2 times, requested 1 times``

The five runs took 4.0 minutes of wall time after a build of 2.5 minutes, so they are
steps of ``make test``.

Service time
------------

``host_service`` times each drain request of 256 + 102 ``SPY`` words from the request's
last bit at the receive pins to the reply's last bit at the transmit pins, against 111.9 us.
On the spy read path of commit f05b9ae, one word read per access, the run failed, and the
reads in groups of eight (commit 6f5e51f) brought it inside the bar:

.. list-table::
   :header-rows: 1

   * - Spy read path
     - Beside the writer of ``rate_hang``
     - Writer idle
   * - single words (f05b9ae)
     - 112.66 to 116.40 us, FAIL
     - 109.50 us
   * - groups of eight (6f5e51f)
     - 64.43 to 64.59 us
     - 64.28 us

Datagrams dropped while a request is held
-----------------------------------------

The protocol engine drops a datagram that arrives between the end of a request and the
start of its reply (``rtl/eth_protocol.sv``, ``pending``). Neither the specification nor
the interface states it. The drain of ``host_service`` with three sessions
(``python3 sim/host_runs.py --testbench build/sim/tile_host/obj/Vtile_tb --out
build/sim/host/service3 host_service --sessions 3``) lost 2 of its 3 opens and 1 drain
request without any impairment, each costing a time-out, and took 10.0 s against 5.7 s
with one session:

.. code-block:: text

   richctl: no reply to command 1 session 0x00000000 sequence 0, sent again
   richctl: no reply to command 1 session 0x00000000 sequence 0, sent again
   richctl: no reply to command 2 session 0x00000015 sequence 1, sent again
   tile_tb: udp bridge: 60 datagrams to the tile, 57 back, 0 replies lost on purpose, 3 not answered

Three sessions therefore do not keep three requests at the tile. A second request that
reaches the tile while a drain request is served (64.5 us) is lost and waits for the
tool's time-out. One session carries 1,432 bytes per round trip, so the mean spy rate of
6.4 MB/s needs a round trip of at most 224 us, host and network 159 us beside the tile's
64.5 us, and twice the rate needs 112 us, 47 us beside the tile. The throughput budget of
the drain does not hold on this engine.

Three drain sessions with the request queue
-------------------------------------------

The request queue (specification, section Request queue) keeps a datagram that arrives
while the engine holds a request. The run ``host_service3`` drains as ``host_service``
does, with three sessions before and after the end of the streams, and also fails unless
the UDP bridge counts no datagram without a reply and the tool logs no request sent again.
Its time-out is 450 us of simulated time, three times that of the other runs, because a
request of one session can wait for those of the other two. A try with 150 us passed as
well, on the queue of commit a895462.

The testbench built from commit 73deabd, before the queue, fails the run as the drain above
did:

.. code-block:: text

   FAIL every datagram answered at the tile: tile_tb: udp bridge: 60 datagrams to the tile, 57 back, 0 replies lost on purpose, 3 not answered
   FAIL no request sent again by the tool (3 lines; richctl: no reply to command 1 session 0x00000000 sequence 0, sent again; richctl: no reply to command 1 session 0x00000000 sequence 0, sent again; richctl: no reply to command 2 session 0x00000015 sequence 1, sent again)
   host_service3: FAIL, 18 checks passed, 2 failed, 49 s

.. list-table::
   :header-rows: 1

   * - RTL
     - Datagrams to the tile, back, not answered
     - Sent again
     - First drain
     - Run
   * - 73deabd, no queue
     - 60, 57, 3
     - 3
     - 25.3 s
     - FAIL, 49 s
   * - 47859bd, queue of 2,048 bytes
     - 60, 60, 0
     - 0
     - 5.6 s
     - PASS, 19 checks, 35 s

All six runs were made again with ``make -s -f sim/host.mk BUILD=<folder> host
HOST_JOBS=3`` on commit 47859bd (the RTL of ba7c5a5 and the drain's sessions in one
thread), in 4.4 minutes on a testbench already built. A run on the tool before that change
gave the same checks and times within 17 s, with 7.4 s for the first drain.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Wall time
   * - ``host_bringup``
     - 49 passed
     - 159 s
   * - ``host_impaired``
     - 49 passed
     - 266 s
   * - ``host_mdio_replace``
     - 8 passed
     - 11 s
   * - ``host_service``
     - 17 passed, drain requests 64.98 to 65.14 us
     - 33 s
   * - ``host_service3``
     - 19 passed, drain requests 65.05 to 65.06 us
     - 35 s
   * - ``host_plant_replay``
     - 4 passed, fails in the testbench as it must
     - 9 s

``host_impaired`` counted one datagram not answered at the tile (146 to the tile, 145
back), which that run does not check. Its duplicated and delayed requests include writes
of 1,468 bytes, and a copy of such a request that arrives while the first still waits does
not fit the queue beside it. That cause was not traced.

Link test through the tool
--------------------------

``host_linktest`` runs ``richctl linktest`` against the testbench with every output lane
looped into an input link, as in the top-level link tests. Lanes 0 to 3 drive links 1, 3,
5 and 7 through a transport delay of 40.5 bit times, and the link model leaves those links
silent (plusarg ``+loop_lanes``). The tool waits until ``status`` shows the core ready and
every link up on the lanes' idles, starts the run, and then runs

::

   richctl linktest --loop 0:1 --loop 1:3 --loop 2:5 --loop 3:7 --stop-run
                    --interval I --duration 5I --hold-wait T

where ``I`` is 50 us of simulated time at the speed seen when the bridge came up and ``T``
is the tool's time-out. The tool stops the run itself. Twelve byte masks (01 80 18 FF 5A
24 81 03 C0 7E 10 99, 35 bits) are put on the loop of lane 2
(``+loop_masks=2:01,80,...``), each on a data character of the pattern at least 80
characters after the one before, and only where the changed byte leaves the running
disparity as it was. Link 5 therefore sees exactly the masked decoded bits as errors, which
is what the specification counts.

.. list-table::
   :header-rows: 1

   * - Check
     - Bound
   * - reads printed at the interval
     - at least 3, characters growing, 4 of 4 locked at the last
   * - after the tool ends
     - run off, no event held, ``LINK_TEST`` reads 0, a run start is accepted
   * - every looped link's row
     - named with its lane, locked, no loss of lock, no drop, at least 2,000 characters
   * - bit errors of links 1, 3 and 7
     - 0
   * - bit errors of link 5
     - 35, the bits masked on the loop
   * - rate column
     - ``errors / (8 x characters)``, or ``3 / (8 x characters)`` marked ``<`` with no
       error, within the rounding of three digits
   * - characters of each link
     - at most the data characters of the pattern that the testbench received from its
       lane, and at most 300 fewer (the 16 of the lock, up to 31 before the first comma,
       and the 233 of the 10 us that a snapshot may lag)
   * - testbench
     - every mask put on the loop, each lane's pattern started once and free of faults,
       every datagram answered

``host_plant_linktest`` runs the same with ``+plant_loop_error``, which puts one mask of
one bit more on the loop than the run expects, and passes only if the tool prints 36 bit
errors on link 5 where the run put 35. The run itself fails on that plusarg
(``python3 sim/host_runs.py --testbench build/sim/tile_host/obj/Vtile_tb --out
build/sim/host/planted host_linktest --plusarg +plant_loop_error``, commit 10269ea):

.. code-block:: text

       5 lane 2       5710     36      0     0 locked   7.88e-04
   FAIL link 5 from lane 2: 36 bit errors, the 35 decoded bits of 12 masks on the loop
   host_linktest: FAIL, 29 checks passed, 1 failed, 23 s

The rate check was seen failing on rows of that output with a changed value, a wrong mark
and an error count without its rate. The bounds on the characters failed on every link
with the least set to 100,000 and the margin to 20 (5,477 checked of 5,504 sent). The
testbench failed with masks that no test used (``2 masks not put on the loop of lane 2``)
and with a mask of ``100`` (``loop mask 100 is not 01 to ff``). The first version of the run started the test before
the links were up (``link up 0 0 0 0 0 0 0 0``), and the tool printed 0 characters and
``unlocked`` on every row with exit code 0. The run failed on the reads, the characters
and the 35 bit errors, and the testbench showed the masks spent on the lane while link 5
was down. The run now waits for the links.

All ten host runs were made with ``make -s -f sim/host.mk BUILD=build host HOST_JOBS=3``
on commit 10269ea, in 6.8 minutes with the build of the testbench, at 33 to 50 us of
simulated time per second. The two new runs add under a minute on three jobs, so they are
steps of ``make test``.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Wall time
     - Figures
   * - ``host_linktest``
     - 30 passed
     - 28 s
     - interval 1.50 s, duration 7.50 s; links 1, 3, 5 and 7 checked 7,802 characters
       each of the 7,828 that each lane sent; link 5 35 bit errors, rate 5.61e-04; the
       others 0, limit 4.81e-05
   * - ``host_plant_linktest``
     - 30 passed
     - 23 s
     - link 5 36 bit errors in 5,307 characters, rate 8.48e-04, as planted
   * - the other eight runs
     - 5 to 52 passed each
     - 8 to 271 s
     -

On every run the links counted 25 to 27 characters fewer than their lane sent, the lock
and the characters still on the loop when the checker saw its bit clear. The tool waits
1 ms of host time after the bits are seen clear before its last read, for the 10 us that
a snapshot may lag. Against the simulated tile that is 0.03 to 0.05 us, so the last read
came sooner than the specification guarantees a complete snapshot, and its counts still
came within 27 characters of the lane's.

An interrupt of the tool was tried by hand, outside the runs, on the same testbench with
the loops of lanes 0 and 2. Four tests without ``--duration`` were interrupted 1.1 to 3.3 s
after the tool started, one of them with the run on and ``--stop-run``. Each printed its
rows and exited with 0, and ``LINK_TEST`` read 0 after it. Two interrupts came while a read
was in flight, and the tool opened a new session for the stop and ignored the late reply of
that read. In two tests no read had completed before the interrupt, and their rows show the
state as ``-``, which the state column of the tool's manual does not list. With masks of 12 bits on lane 2 the first test printed
12 bit errors in 843 characters.

Only the looped links were tested. The links of the link model in test mode, a test
through resets and a clock loss, the wrap of the characters count, code errors, commas and
slips on the loop (so no loss of lock) and the ``no-bit`` state were not run through the
tool. The tool exits with 0 when no link locked and no character was checked, so only its
rows show such a test.

Not run
-------

The runs were not made under the full load of ``make test`` on all cores, where the
simulation is slower while the time-outs are set from its speed at the start. The tool's
drain rate against the tile was not measured, because the simulation is about 25,000 times
slower than the tile.
