Release 1.3
===========

Release 1.3 is commit d6fcd22. It was cloned into an empty folder on the build machine
(15 cores) and built with ``make full`` (``scripts/run_full.py``), which first ran
``scripts/install_tools.sh`` (pytest and rumur, then a check of every flow tool) and then
every release step side by side. It ended with ``8 passed, 0 failed`` after 75.9 minutes
(4,553 s).

Since release 1.2 (commit cf037ef) the register file takes its power-up and handshake
resets through registers, the reply stream's word register takes its enable and select
from registers through one gate, ``make full`` installs pytest and rumur, and
``make pnr`` stops a seed after 45 minutes instead of 90.

Steps
-----

.. code-block:: text

   Murphi models                   passed    313 s
   synthesis of the whole design   passed    635 s
   CI steps                        passed    377 s   22 passed, 0 failed (6.3 min on 8 cores)
   long top-level runs             passed    252 s   49 passed, 0 failed (reset_right listed)
   release checks                  passed   1915 s   cells, netlist, fourstate, coverage
   place and route on four seeds   passed   2702 s   seeds 1 and 2 meet every clock and hold
   bitstream of the committed seed passed      8 s   seed 1, 1,719,681 bytes
   rate runs at 40 kHz             passed   1624 s   rate bars met

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Target of the requirements
     - Status
     - Figure and run
   * - Full size on the LFE5U-85F (CABGA554, speed 7) with real I/O
     - built
     - every unit at full width, 70 port bits on the planned balls; 43,621 LUT4, 5,762
       CCU2C, 1,290 DPR16X4, 38,351 flip-flops, 193 of 208 DP16KD, 36 of 156
       MULT18X18D, packed by nextpnr into 65,589 of 83,640 logic cells (78 %)
   * - Every clock met on the committed seed and one other, hold too, four seeds
       reported, no allow-fail option
     - met
     - seeds 1 (committed) and 2 meet every clock and hold; seeds 3 and 4 did not
       route within 45 minutes (see "Place and route")
   * - Every port has its pin and I/O standard
     - met
     - ``make check`` in the CI steps
   * - Sustain 40 kHz: bank occupancy at most 40 %, under 0.1 % late, none dropped
     - met in simulation
     - ``make rate``: 20,000 events, every output word equal to the model's, none
       dropped, none late, busiest plane 35.2 % (see "Rate runs")
   * - Four back-to-back 64-hit, four-ring events, each within 100 us
     - met in simulation
     - burst of the rate runs: 59.42, 69.84, 80.17 and 90.43 us from the last hit at the
       pins to the trailer end, no flag
   * - Each result within 100 us of its last hit or flagged late
     - met in simulation
     - every top-level test checks every frame; ``stall_heavy`` flags its results past
       100 us; ``plant_late`` and ``plant_flag`` fail as they must
   * - Link or clock loss: Ethernet stays up, events marked, realign within 1 ms
     - met in simulation
     - ``clock_loss``, ``link_loss``, ``reset_left``, ``reset_right_realign`` and
       ``eye_powerup`` pass
   * - Testbench matches every output word of the model
     - 49 of 50 long runs
     - ``reset_right`` (first form of the test, ends before the eye scan) is the listed
       failure
   * - Ring finding: at least 95 % of rings, under 0.02 fakes per event
     - **not met**
     - 92.7 % and 0.077 on the confirming sample (``runs/model-stats.rst``); not run
       again here
   * - Murphi models of the builder protocol and the vote pipeline
     - pass
     - builder 622,911 states (22 s), vote pipeline 357,096 states (147 s); every
       planted model fault fails as expected
   * - CI: lint, top-level testbench against the model, synthesis, pack, three or more
       planted faults, about twenty minutes
     - met
     - ``22 passed, 0 failed`` in 6.3 minutes on 8 cores beside the other steps; F02,
       F03, F04, F05 and F08 caught
   * - Every clock crossing listed, synchronized and bounded in the routed delays
     - met on seed 1
     - ``doc/clocks.rst`` gives each crossing with the routed delay of seed 1
       (``crossings.txt``); the longest register-to-register crossing is 4.80 ns (left
       link frames into ``clk_core``), below the 13.3 ns period of ``clk_core``. The
       pad of ``clk_exp`` reaches the clock monitor's sampling flip-flop in 10.60 ns,
       which only shifts the edges that the monitor counts
   * - External interfaces with timing budgets and marked assumptions
     - documented
     - ``doc/io_budget.rst``; I/O clock insertion 0.15 to 0.25 ns in seed 1's SDF
   * - Testbench line coverage at least 90 %
     - met
     - 96.2 % (4,210 of 4,375 lines) on the passing top-level tests
   * - Smoke test on the synthesized netlist
     - met
     - ``basic`` on the synthesized netlist equals the model (5 frames, 364 s)
   * - Four-state run from reset without unknown control outputs
     - met
     - 18 output ports and 1,101 checked signals never unknown in the window after
       reset
   * - Bitstream packs
     - met
     - ``make bit`` packed seed 1, which meets every clock and hold, in 8 s
       (1,719,681 bytes)
   * - Quality word after the release
     - not built
     - the field is zero

Place and route
---------------

.. image:: release-1.3.png

The picture shows seed 1 in the colours of the first full-size run's record.

``make pnr`` ran the four seeds side by side (static placer, router2, no regions, the
45-minute stop). Summary of ``scripts/pnr_summary.py``, achieved MHz:

.. code-block:: text

   clock         target  seed 1   seed 2   seed 3      seed 4
   sclk_link_l     60     72.63    66.56   (75.32)     (63.82)
   sclk_link_r     60     90.14    85.30   (87.95)     (91.55)
   clk_core        75     81.57    75.49   (74.81)     (76.03)
   clk_sub         40    188.08   308.45  (398.41)    (200.20)
   clk_eth        125    135.69   138.01  (100.46)    (122.04)
   rgmii_rxc      125    184.13   141.36  (163.11)    (175.28)
   clk_sdram      100    108.92   114.25  (106.43)    (121.29)
   hold                   met      met     -           -
   run time              1517 s   1737 s  2700 s stop 2700 s stop

Figures in brackets are placer estimates of seeds that did not route. ``clk_exp``,
``clk_ref``, ``clk_osc``, the edge clocks, ``clk_eth90`` and ``clk_sdram_ph`` reach only
PLL, buffer, gearbox or forwarded-clock pins and clock no register of the fabric; the
summary says so for each. The worst hold slack of both routed seeds is 0.228 ns
(``clk_core``); the reference select's enable flip-flops, clocked from ``clk_exp``, have
0.400 ns (seed 1) and 0.396 ns (seed 2).

Router2 did not converge on seeds 3 and 4: at the stop its overuse was 6,191 wires at
iteration 53 (seed 3) and 3,938 at iteration 113 (seed 4), both still growing. The same
netlist was placed and routed on seeds 5 and 6 in a second build folder beside this run;
neither converged in 45 minutes (6,974 wires at iteration 57 and 2,240 at iteration 30).
Two of six seeds route this netlist.

Worst setup slack per clock source in ``setup.txt``:

.. code-block:: text

   seed 1  clk_core  1.073 ns  vote_done of plane 2 -> peak finder waiting -> thresholds CE
                               (1.08 ns logic, 11.18 ns routing)
           clk_eth   0.630 ns  reply stream spare_valid -> produce -> current_word LSR
           clk_sdram 0.819 ns  sdram.write_word CE
   seed 2  clk_core  0.087 ns  peak finder delay_chosen -> band bus -> bus_late
                               (0.88 ns logic, 12.37 ns routing, 9.21 ns in one net)
           clk_eth   0.754 ns  reply stream streaming -> read address -> reply memory
           clk_sdram 1.247 ns  sdram.dq_out CE

Both ``clk_core`` limits are long routes inside the peak finder, which spreads over much of
the device with its snapshot memories; seed 2 meets ``clk_core`` by 0.09 ns.

Rate runs
---------

``make rate`` played 20,000 events of the frozen generator at 40 kHz Poisson (ten parts of
2,000 events with seeds 40000 to 40009, each from power-up) and the burst of four
back-to-back 64-hit, four-ring events through the tile in Verilator, on ten cores in
1,623 s. Every part and the burst passed, so every output word equals the model's::

   events 20000, frames 20000, missing 0, reported lost 0, streams 505.3 ms
   latency from the last hit to the trailer end, 20000 frames: mean 18.63 us, 99.9th percentile 77.67 us, max 96.18 us
   flagged late 0 (0.000 %), later than 100 us 0 (0.000 %), of them unflagged 0
   bank occupancy by plane (vote, scan, clear): 22.1 %, 28.4 %, 28.4 %, 25.2 %, 28.4 %, 28.4 %, 35.2 %, 28.4 %; busiest 35.2 %
   four back-to-back events: 0800 59.42 us, 0801 69.84 us, 0802 80.17 us, 0803 90.43 us
   rate bars met

The rate runs use the default settings with no link errors and no stalls.

Not run or not checked
----------------------

The floorplan regions were not used (``runs/floorplan-trials.rst``). The ring-finding
statistics and the queue model were not run again. The quality word is not built.
