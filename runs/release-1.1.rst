Release 1.1
===========

Release 1.1 is commit f3f6dc4. It was cloned into an empty folder and built with
``make full`` (``scripts/run_full.py``), which ran synthesis, the CI steps, the Murphi
models, place and route on four seeds, the bitstream of the committed seed, the long
top-level runs, the release checks and the rate runs side by side on the 15 cores of the
build machine. A first clean-clone run of commit 02c7d6a, the same RTL and flow, stopped at
the netlist smoke test, whose testbench did not build on carry outputs that the
place-and-route netlist leaves unconnected. Commit f3f6dc4 gives the smoke test the
netlist as synthesis wrote it, and the run was made again. The two runs synthesized the
same netlist (equal JSON digests), and seed 1 placed and routed to the same figures in
both.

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
     - every unit at full width, 70 port bits on the planned balls; 40,003 LUT4, 7,796
       CCU2C, 1,290 DPR16X4, 36,781 flip-flops, 193 of 208 DP16KD, 36 of 156
       MULT18X18D, packed by nextpnr into 67,163 of 83,640 logic cells (80 %)
   * - Every clock met on the committed seed and one other, hold too, four seeds
       reported, no allow-fail option
     - **not met**
     - seed 1 routed in 2,325 s: every clock met but clk_core, 62.17 MHz of 75; hold
       met. Seeds 2 to 4 did not route (see "Place and route")
   * - Every port has its pin and I/O standard
     - met
     - ``make check`` in the CI steps
   * - Sustain 40 kHz: bank occupancy at most 40 %, under 0.1 % late, none dropped
     - met in simulation
     - ``make rate``: 20,000 events, every output word equal to the model's, none
       dropped, none late, busiest plane 35.2 % (see "Rate runs")
   * - Four back-to-back 64-hit, four-ring events, each within 100 us
     - met in simulation
     - burst of the rate target: 59.4, 69.8, 80.2 and 90.4 us from the last hit at the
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
       failure; ``link_drops`` and ``link_drops_phases`` now pass
   * - Ring finding: at least 95 % of rings, under 0.02 fakes per event
     - **not met**
     - 92.7 % and 0.077 on the confirming sample (``runs/model-stats.rst``)
   * - Murphi models of the builder protocol and the vote pipeline
     - pass
     - builder 622,911 states (33 s), vote pipeline 357,096 states (151 s); every
       planted model fault fails as expected
   * - CI: lint, top-level testbench against the model, synthesis, pack, three or more
       planted faults, about twenty minutes
     - met
     - ``22 passed, 0 failed`` in 10.2 minutes on 8 cores beside the other steps; F02,
       F03, F04, F05 and F08 caught, F01 and F06 equivalent, F07 retired
   * - Every clock crossing listed, synchronized and bounded in the routed delays
     - met on seed 1
     - ``doc/clocks.rst`` gives each crossing with its synchronizer and the routed delay
       of seed 1 (``crossings.txt``); the longest is 5.29 ns (core read data to
       ``clk_eth``), below the 8 ns period of the faster clock
   * - External interfaces with timing budgets and marked assumptions
     - documented
     - ``doc/io_budget.rst``; I/O clock insertion 0.15 to 0.25 ns in seed 1's SDF
   * - Testbench line coverage at least 90 %
     - met
     - 96.2 % (4,144 of 4,309 lines) on the passing top-level tests
   * - Smoke test on the synthesized netlist
     - **failed**
     - ``basic`` on the netlist differs from the model in two of five frames (see
       "Netlist smoke test")
   * - Four-state run from reset without unknown control outputs
     - met
     - 18 output ports and 1,100 handshake signals never unknown in the 20 us after
       reset; 7 request fields of the protocol engine listed as data
   * - Bitstream packs
     - met
     - ``make bit`` packed seed 1 in 9 s (1,729,960 bytes); seed 1 misses clk_core, so
       the bitstream is not a closed image
   * - Quality word after the release
     - not built
     - the field is zero

Place and route
---------------

.. image:: release-1.1.png

The picture shows seed 1 in the colours of the first full-size run's record.

``make pnr`` ran the four seeds side by side (static placer, router2, no regions). Seed 1
routed in 2,325 s:

.. code-block:: text

   seed 1 (committed): exit 1
     sclk_link_l    target   60.00 MHz  achieved   72.85 MHz  PASS
     sclk_link_r    target   60.00 MHz  achieved   72.84 MHz  PASS
     clk_core       target   75.00 MHz  achieved   62.17 MHz  FAIL
     clk_sub        target   40.00 MHz  achieved  316.46 MHz  PASS
     clk_eth        target  125.00 MHz  achieved  132.52 MHz  PASS
     rgmii_rxc      target  125.00 MHz  achieved  156.62 MHz  PASS
     clk_sdram      target  100.00 MHz  achieved  117.65 MHz  PASS
     hold: PASS

``clk_exp``, ``clk_ref``, ``clk_osc``, the edge clocks, ``clk_eth90`` and
``clk_sdram_ph`` reach only PLL, buffer, gearbox or forwarded-clock pins and clock no
register of the fabric; the summary says so for each.

Router2 did not converge on seeds 2 to 4. In the first clean-clone run, with the same
netlist, their overuse was still growing when they were stopped 50 minutes after the
start (seed 3 888 wires at iteration 87, seed 4 1,082 at iteration 102, seed 2 4,187 at
iteration 11). In this run they followed the same course and were stopped by hand 43
minutes after the start, before the 90-minute time-out of ``make pnr``, so that the rate
runs could have their cores:

.. code-block:: text

   seed 2: iter=10  overused=4490
   seed 3: iter=84  overused=868
   seed 4: iter=100 overused=890

The setup report of seed 1 names the peak finder's walk as the limit of clk_core:

.. code-block:: text

   clocks.pll_a/CLKOS  trigger.peaks.spare_after ...   -2.752 ns
   clocks.pll_a/CLKOS  trigger.peaks.found_first ...   -1.837 ns
   clocks.pll_a/CLKOS  trigger.plane_slot[5].plane_pattern_data ... (M)  -1.462 ns
   clocks.pll_a/CLKOS  trigger.peaks.band               -0.816 ns

The search for the second flagged cell of a tile (``spare_after`` from ``found_any``)
passes six LUT levels with up to 4.5 ns of routing between them: the peak finder, which
reaches 103 to 110 MHz alone, spreads over most of the device at full size because its
snapshot memories and the scan bus from the 128 banks do. The host port of the lane lists
still takes 14 ns of routing from the core registers to the farthest plane.

Three attempts since release 1.0 are recorded with cause and fix (``runs/full-run-4.rst``
to ``runs/full-run-6.rst``). clk_core reached 79.8 MHz on seed 1 of the fifth run and
62.2 MHz here; clk_eth reached 132.5 MHz here. The fill went from 91 % to 80 %, and the
share of seeds that routed from none of four to between one and four of six.

Netlist smoke test
------------------

``make -f sim/signoff.mk netlist`` ran ``basic`` on the synthesized netlist for 352 s. Three
frames match the model and two do not:

.. code-block:: text

   FAIL frame 2 (0102): ring word 1 6bec024028800000, expected 6859024c24800000
       seen     0102200000000000 6bec024028800000 6859024c24800000 000000000000c151
       expected 0102200000000000 6859024c24800000 6bec024028800000 00000000000004ea
   FAIL frame 3 (0103): ring word 1 54dff3102e000000, expected 54dff31032000000
       seen     0103200000000000 54dff3102e000000 78ee026829000000 0000000000004f67
       expected 0103200000000000 54dff31032000000 78ee026825000000 0000000000002179

Frame 2 carries the same two rings in the other order, and in frame 3 the two rings share
their common hits the other way (recounts 46 and 41 against 50 and 37). The RTL passes
``basic`` and all other long runs. The peak finder and the arbiter were each synthesized
alone and simulated as netlists against their unit testbenches (``peak_scan_tb``, 59
events; ``ring_arbiter_tb``, 300 model and 200 stress events), and both passed, so the
difference comes from the whole design's netlist and was not found. The netlist smoke
test passed on release 1.0 after commit c90877c; the changes since then that reach the
ring words are the peak finder's walk and lists, the register stages in front of the
arbiter and the planes, and the reset tree. One explanation was not checked: in the
netlist simulation the clocks pass through the cell models of the PLLs and clock buffers,
so the link FIFOs may hand frames to the builder in another cycle and order, and the
arbiter may break ties by the order of the hits.

Rate runs
---------

``make rate`` played 20,000 events of the frozen generator at 40 kHz Poisson (ten parts of
2,000 events with seeds 40000 to 40009, each from power-up) and the burst of four
back-to-back 64-hit, four-ring events through the tile in Verilator, on ten cores in 1,775 s
at about 31 us of tile time per second. Every part and the burst passed, so every output
word equals the model's::

   events 20000, frames 20000, missing 0, reported lost 0, streams 505.3 ms
   latency from the last hit to the trailer end, 20000 frames: mean 18.61 us, 99.9th percentile 77.67 us, max 96.13 us
   flagged late 0 (0.000 %), later than 100 us 0 (0.000 %), of them unflagged 0
   bank occupancy by plane (vote, scan, clear): 22.1 %, 28.4 %, 28.4 %, 25.2 %, 28.4 %, 28.4 %, 35.2 %, 28.4 %; busiest 35.2 %
   four back-to-back events: 0800 59.42 us, 0801 69.80 us, 0802 80.17 us, 0803 90.38 us
   rate bars met

The rate runs use the default settings with no link errors and no stalls. The whole
``make full`` took 85.2 minutes and ended with ``6 passed, 2 failed`` (place and route, and
the release checks through the netlist smoke test).

Not run or not checked
----------------------

The floorplan regions were not used (``runs/floorplan-trials.rst``). The queue model was
not compared again with the RTL. The quality word is not built.
