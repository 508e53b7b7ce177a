Spy drain service time
======================

The top-level test ``spy_service`` sends four drain requests, each a block read of 256
and one of 102 ``SPY`` words (a 1,472-byte reply with 1,432 bytes of spy data), while the
links carry 60 events of the 40 kHz rate generator (``scripts/rate_case.py``, seed 40040,
written into the build folder) with the spy tap on. The first request starts once 36
events have passed, so the ring holds more than the four requests take. The time of a
request runs from the fall of ``rgmii_rx_ctl`` after its last nibble to the fall of
``rgmii_tx_ctl`` after the reply's last nibble, and the bar is 111.9 us (12.8 MB/s).

.. code-block:: text

   make -f sim/sim.mk BUILD=<build> <build>/sim/results/spy_service.exit

Attempts
--------

.. list-table:: Longest of the four requests
   :header-rows: 1

   * - Commit
     - Read path
     - Requests (us)
     - Longest (us)
     - Rate (MB/s)
   * - f05b9ae
     - one word per request to the controller, its own row activation each
     - 112.49, 118.65, 114.34, 117.39
     - 118.65
     - 12.07
   * - 6f5e51f
     - groups of eight words in one open row into a buffer of the spy crossing
     - 64.49, 64.77, 64.90, 64.72
     - 64.90
     - 22.07

On the first read path a word took 264 to 272 ns: about 80 ns from the protocol
engine's request to the controller's (the register file's four decision cycles, the
crossing's registers and the synchronizer), 130 ns in the controller (command slot,
activate, two cycles to the column, the read and eight cycles of CAS latency and
capture), 16 to 22 ns for done to return, 16 ns for the register file's done and the rest
in the engine. A spy write or a refresh in front added up to 80 ns. The SDRAM row
activation and the clock crossing per word were the limit, not the engine.

The fix reads the rest of the word's aligned group of eight with one activation and a
read command every two cycles, and the crossing answers the group's later words on
``clk_eth``. Measured at the register file's done pulses of one request: 313 of the 357
intervals are 104 ns (13 ``clk_eth`` cycles, the engine and register file alone), 44 are
fills of 416 to 496 ns, and one of 168 ns is the second operation's header. The request
takes 0.31 us to its first access, 176 ns from the last access to the reply's first bit,
and 12.21 us for the 1,526 bytes of the reply. The specification (section Host protocol,
Service rate) derives a worst case of 70.1 us from these figures. The engine's 13 cycles
per word are now the largest share.

The same run is 39 passed, 0 failed and the known failure ``reset_right`` in
``make -f sim/sim.mk all`` at commit 6f5e51f.

Not checked: the test runs one client, so the requests of other clients and the drain's
``SPY_WRITE`` and ``SPY_READ`` accesses between requests are not counted in the figure,
and neither is the network. The netlist has not been simulated with the test.
