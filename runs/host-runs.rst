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

Not run
-------

The runs were not made under the full load of ``make test`` on all cores, where the
simulation is slower while the time-outs are set from its speed at the start. The tool's
drain rate against the tile was not measured, because the simulation is about 25,000 times
slower than the tile.
