Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the
plan. Each row gives the failing case they showed, its severity, the fix now in the
specification, and the test or run that covers it. A second reading of the plan added the
cases R1 to R6. The peak finder was later changed from a sixteen-cell evaluation during
the scan to a snapshot of the counts with a walk over the cells at or above the
threshold, because the first form did not fit the device; its own review gave the cases
P1 to P5. A status says whether the named tests and runs pass on the current design.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 16 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - O1
     - A ghost circle of plane 15 whose wide band crosses four real rings recounts 14
       hits, is taken first and strips three real rings.
     - serious
     - Rank by the live pattern count, strip with the refined band, thresholds from the
       model's statistics with the generator frozen first. The rule built later ranks by
       a band about the refined circle and shares the hits among the taken rings.
     - ``tests/test_model_ghost.py``, testbench case ``ghost_o1``, ``runs/model-stats.rst``
     - fails with the rule built later: the ghost is not reported, but the ring of ten
       hits beneath it is lost (known issues); the statistics targets are missed
   * - O2
     - A restarted run-control script numbers its request 1 again and receives the
       cached reply of an earlier request.
     - serious
     - Client entries keyed by address and port, replay only on equal sequence number and
       body CRC, sessions opened by the host.
     - ``eth_bridge_tb`` checks of the restarted client and the interleaved clients
     - passes
   * - O3
     - A vote still in the loop when the scan starts is lost and lands after the clear.
     - moderate
     - The vote ends only when every FIFO, lane, skid buffer and loop stage is empty.
     - Murphi ``vote_pipeline`` (the RTL's loop stage for stage, one bank),
       ``radius_plane_tb`` tests ``plane_vote_done_drain`` and ``plane_single_vote_drain``
     - passes
   * - O4
     - Radius refinement from the neighbor planes' maxima gives 12.05 for a 12.5 ring.
     - moderate
     - Neighbor planes pass raw counts and the refinement uses them.
     - ``tests/test_model_tile.py`` refinement tests, ``peak_scan_tb`` against the model
     - passes
   * - L1
     - A full spy ring or an SDRAM reset holds the builder and overflows the link FIFOs.
     - serious
     - The tap copies a frame only when it fits and otherwise writes a gap marker.
     - ``event_builder_tb`` test ``builder_spy``
     - passes
   * - L2
     - An aligned link that sends no frame deadlocks the builder.
     - serious
     - Event time-out, missing marks, loss after ``LOSS_LIMIT`` misses, rejoin.
     - Murphi ``builder_protocol``, ``event_builder_tb`` test ``builder_silent_link_timeout``, testbench case ``silent_link``
     - passes
   * - L3
     - Resetting the PLL on clock loss cannot meet the 1 ms recovery.
     - serious
     - PLLs are never reset; a substitute reference keeps them locked.
     - ``clock_reset_tb``, top-level test ``clock_loss``, routed run ``runs/full-run-1.rst``
     - passes in simulation; the PLL pull-in time is assumed
   * - L4
     - A core reset clears a toggle handshake and the bridge confirms a write it never
       made.
     - serious
     - Four-phase handshakes reset at both ends, ``core not ready`` status during reset
       and sweep.
     - ``eth_bridge_tb`` check of a core reset in the middle of 60 map writes
     - passes
   * - L5
     - An Ethernet reset changes the trigger settings in mid-run.
     - serious
     - Core copy of the settings, loaded only with the run off, writes refused in a run,
       monitor reset from PLL B lock.
     - ``eth_bridge_tb`` Ethernet reset checks, top-level test ``reset_eth``
     - passes
   * - L6
     - A delayed duplicate moves the spy read pointer back.
     - moderate
     - Only ``S + 1`` executes, ``SPY_READ`` refused outside the unread range.
     - ``eth_bridge_tb`` checks of the delayed duplicate and the SPY_READ range
     - passes
   * - B1
     - The clock plan needed PLL corners the pins do not give.
     - serious
     - Experiment clock on the lower-left GPLL input pair, one PLL per side.
     - ``scripts/check_pins.py``, routed run ``runs/full-run-1.rst``
     - passes
   * - B2
     - The recovery time cannot be derived from the PLL lock time.
     - serious
     - As L3.
     - As L3
     - as L3
   * - B3
     - SDRAM read capture on the pin-clock phase has no valid edge.
     - moderate
     - Capture on ``clk_sdram`` or with DELAYG on DQ, figures from the SDRAM budget.
     - SDRAM budget in the external interface timing budgets, ``sdram_controller_tb``, top-level test ``spy``
     - passes in simulation with assumed SDRAM figures
   * - B4
     - A planted fault in a clock constraint or a device argument passes CI.
     - moderate
     - Clock constraints generated from the clock table and checked, device arguments
       checked against the manifest.
     - ``make faults`` in CI, rows F04 and F05
     - passes

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 16 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - After all links are lost for 10 ms, the returning frames are hundreds of events
       ahead and none matches the builder's event number, so the tile hangs.
     - serious
     - Any good frame reactivates its link, which is waited for from the next event on.
       With no link active the builder adopts the smallest returning event number.
     - Murphi ``builder_protocol``, ``event_builder_tb`` test ``builder_all_links_return``
     - passes
   * - R2
     - A dead experiment clock never releases the glitch-free select, and the core runs
       unreset from a drifting PLL.
     - serious
     - The monitor forces the select and holds link and core in reset until the PLLs are
       steady, then the core sweeps and reports the lost events.
     - ``clock_reset_tb`` dead-clock case, top-level test ``clock_loss``
     - passes
   * - R3
     - A core reset in a run clears the core's settings and nothing reloads them.
     - serious
     - The copy is reloaded after every core reset before core ready.
     - ``eth_bridge_tb`` check of the reload after a core reset in a run, top-level test ``reset_core``
     - passes
   * - R4
     - Hits leave the link FIFO before their frame's event number and CRC are known.
     - serious
     - The receiver releases only whole good frames, header ahead of the hits.
     - ``link_receiver_tb`` fault frames, testbench case ``link_errors``
     - passes
   * - R5
     - The arbiter and the refinement ignore the radii that the host loads.
     - serious
     - A radius register per plane, used by the recount, refinement, strip band and
       output, and a rule for legal radius sets.
     - ``tests/test_model_cases.py``, testbench case ``radii_9_16``
     - passes
   * - R6
     - A restarted host program on a fixed port is given an old reply from the replay
       cache, and a full client table is not specified.
     - serious
     - Open request with a fresh session number, LRU replacement, displaced sessions
       refused.
     - ``eth_bridge_tb`` checks of the restarted client and the fifth client
     - passes

Peak finder review
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 16 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - P1
     - Four back-to-back copies of a 64-hit event of four overlapping rings (1,039 hot
       cell-planes) walk 1,326 cycles each, every walk stops while a later scan writes,
       and the fourth result leaves 112 us after its last hit.
     - serious
     - Hot cells that a neighbour in their own tile beats are dropped during the scan,
       the tile fetch runs four tiles ahead, refinement and list insertion take one
       candidate per cycle. The walk of that event takes 604 cycles, 868 with a scan
       during it. The freeze stays, because a second snapshot needs 32 more DP16KD.
     - ``peak_scan_tb`` timed walk of ``overlap_64``, bursts of ``python3 -m model.queue``
     - passes in the unit and the queue estimate; no top-level case of the burst
   * - P2
     - The fourth result of that burst leaves after 112 us with an age from the
       builder's close of 6,945 cycles, under ``LATE_LIMIT``, so it is not flagged, and
       167 results in 10^6 of the measured queue estimate are late and not flagged.
     - serious
     - The output link flags a result late from the time of the event's last hit word at
       the receiver pins, the latest stamp over its frames, when
       ``now - stamp >= LATE_LIMIT - 2`` us.
     - every top-level test checks the late limit of every frame, ``stall_heavy``; the
       queue estimate counts late results without the flag
     - passes: in the long runs of release 1.0 every test checks the limit, ``stall_heavy``
       flags its three results past 100 us (longest 168.3 us), and ``plant_late`` fails as
       it must; the queue estimate has none late and not flagged
   * - P3
     - The budgets' walk time is a quadratic in the hit count through three points at
       three thresholds. It is 2.4 to 3.4 times too long for 128 hits of rings and noise,
       too short for clustered rings, leaves out the freeze, and the budgets' burst and
       latency figures contradict each other.
     - moderate
     - The walk time is a function of the flagged cell-planes per tile and the freeze,
       calibrated on the RTL and stated in the specification. The queue model takes the
       model's counts of every event, and the budgets come from one run of it.
     - ``sim/tb/peak_scan_timing.py`` (fails past 20 %), ``runs/model-queue.rst``
     - passes, worst difference 7.9 %
   * - P4
     - Event A is walked in half 0, event B has been scanned into half 1, and event C's
       planes assert ``vote_done``. The specification does not say when C is scanned,
       that the lists hold one event, that the walk stops while a scan writes, or how
       long a walk takes.
     - moderate
     - "Scan and candidates" states the two halves, the scan start condition, the
       release at the last read, the lists of one event, the 264-cycle freeze and the
       walk time. The budgets' burst row is corrected.
     - ``peak_scan_tb`` overlap test and timed walks
     - passes; no tile-level assertion on ``scan_own``
   * - P5
     - ``PEAK_THRESHOLD`` has no floor. At 2 the walk of a typical event exceeds the
       1,875-cycle mean interval, at 0 one walk takes 32,787 cycles.
     - minor
     - Writes below 5 are refused with status 4. A walk cap with a mark would drop
       candidates that the model keeps and needs a header bit through the arbiter and
       the output link. The queue estimate misses the latency target at 4 (0.37 % late)
       and 3 (12.7 %) and meets it at 5 (0.026 %).
     - ``eth_bridge_tb`` check of a write of 4, queue estimates at thresholds 3 to 6
     - passes

Changes for fill and timing
---------------------------

The design was reduced and pipelined to route at full size. These changes keep the
architecture, and each finding below came with a case that failed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 16 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - C1
     - A FIFO reset crossing passed ``reset || count != 0`` straight into its
       synchronizer, and the decode of a counting register can glitch low for a moment,
       releasing the other side's hold.
     - moderate
     - Each side's level is registered before it crosses, and ``count != 0`` is a register
       of its own.
     - found by reading; ``link_receiver_tb``, ``output_link_tb`` and
       ``sdram_controller_tb`` pass after the change, none can show the glitch
     - no test of the glitch
   * - C2
     - A link reset within the eight cycles in which a frame's end character leaves the
       serializers cut the frame, but the output link had already counted it as sent, so
       the next frame reported one lost event too few.
     - moderate
     - The frame counts as sent only after those cycles, and a link reset inside them
       puts back the number of the frame before.
     - ``output_link_tb`` link-reset trials (failed before the fix)
     - passes
   * - C3
     - The decode table filled at elaboration through functions with ``case`` statements
       synthesized with the default item of every ``case`` (916 of 1024 codes wrong),
       while the RTL simulated correctly.
     - serious
     - Tables as packed constants read by part-select, no ``case`` in functions that an
       initial block calls.
     - netlist smoke test ``basic`` on the synthesized design, ``runs/decode-table.rst``
     - passes
   * - C4
     - The counter bank was to receive pulses at least 20 cycles apart, but a stream of
       K27.7 characters gives a length error every 3.1 cycles and discards of waiting
       short frames come 4 cycles apart.
     - moderate
     - Pending counts of 5 bits, which hold 31 pulses of one counter per round of 72
       cycles.
     - ``counter_bank_tb`` after its 20-cycle phase pulses one counter every 3 cycles,
       all counters every 3 to 4 cycles as K27.7 streams and discards, and all counters
       in bursts of 31 pulses in 72 cycles, and reads every count back exactly (run
       record "Counter bank at fast pulse spacing")
     - passes on seeds 1 to 6. Pending counts of 3 or 4 bits, or saturating at 30,
       fail the fast phases and not the 20-cycle phase
   * - C5
     - 128 bank stall comparators cost about 1,900 logic cells at 91 % fill.
     - minor
     - One sequence and comparator per plane, bank b taking the outcome b cycles later.
     - ``radius_plane_tb`` bank stall test: skid buffers reach 15 of 16 entries, votes
       all counted
     - passes
   * - C6
     - A second register stage on the host pattern port, needed for its route across the
       device, would leave a pattern read sampled in the cycle its word arrives, and no
       tile test read a pattern word back.
     - moderate
     - The core registers take a read one state later (``ACCESS_SETTLE``), seven cycles
       after the address and one after the word.
     - ``config_refused`` writes, reads back and restores a word of every plane before
       the run; it failed with a read taken right after the address
     - passes
   * - C7
     - The 432 comparisons of the peak finder's suppression were carry chains, about 860
       logic cells of feed-ins and fixed columns at 80 % fill.
     - minor
     - Comparisons written as priority chains, which map to LUTs.
     - ``peak_scan_tb`` reversed-tie fault, netlist smoke test ``basic``
     - ``peak_scan_tb`` passes
   * - C8
     - ``synth_ecp5 -cmp2softlogic`` maps a comparison with the constant on the left with
       its equal case flipped, so the arbiter kept the lane after an event's last hit and
       the netlist took the rings of frame 2 of ``basic`` in the other order.
     - serious
     - The flow turns such comparisons round and maps them itself ahead of
       ``synth_ecp5``, without that flag.
     - netlist smoke test ``basic``, ``cells`` with constant comparisons and
       ``compare-plant``, ``runs/netlist-smoke.rst``
     - passes
   * - C9
     - One link reset register of each side fed the FIFO logic of its four receivers
       over an 11 ns route, and ``sclk_link_l`` missed its 60 MHz at 54.2 MHz in the
       seventh full-size run.
     - moderate
     - Each receiver takes the side's link reset through a register of its own, kept
       apart from its twins in synthesis.
     - place and route of release 1.2 and release 1.3, ``runs/release-1.3.rst``;
       ``link_receiver_tb`` and the top-level resets
     - passes: ``sclk_link_l`` 72.6 and 66.6 MHz on the routed seeds of release 1.3
   * - C10
     - The register file ORed its power-up and Ethernet resets in a LUT into about a
       hundred reset inputs, which limited ``clk_eth`` to 110.8 and 124.9 MHz on two
       seeds of release 1.2.
     - moderate
     - The register file takes both resets and its handshake reset through registers.
     - place and route of release 1.3, ``runs/release-1.3.rst``; ``eth_bridge_tb`` and
       the top-level resets
     - passes: ``clk_eth`` 135.7 and 138.0 MHz on the routed seeds of release 1.3
   * - C11
     - The reply stream's word register took its enable through three LUT levels from
       ``streaming`` and limited ``clk_eth`` to 122.6 MHz on a seed of release 1.2.
     - moderate
     - Enable and select come from registers through one gate; a finishing word with no
       successor loads a word whose contents are not used.
     - ``eth_bridge_tb`` replies, top-level tests ``spy`` and ``config_refused``, place
       and route of release 1.3
     - passes

Second release
--------------

The sections of the plan on the ring quality word and on the peak finder's placement after
release 1.3 were read against the requirements and the specification of release 1.3, by
reading and arithmetic only. Statuses give the state of the named tests and runs on main.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 16 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - Q1
     - Partitioning the peak finder with only refined candidates leaving each plane's
       slice needs an evaluator and a refiner in every slice, about 800 to 1,000 logic
       cells and two multipliers each. Seven more copies take the fill from 65,589 to about
       72,000 of 83,640 logic cells (86 %), where router2 converged on one seed of four.
     - serious
     - One walk, one evaluator and one refiner between planes 3 and 4. The slices keep the
       snapshots and the hot-cell flags, assemble the walked window and pass it over a
       registered chain between adjacent slices. The route from the farthest slice is
       checked on a trial placement before the block RAM sites are fixed, and the fill
       stays near 78 %.
     - ``peak_scan_tb``, every top-level test, the peak finder out of context
       (``runs/peak-partition-ooc.rst``), the packed fill and place and route of the full runs
     - passes: ``peak_scan_tb`` and every top-level test with unchanged candidates. In
       release 2.0 clk_core met on seeds 1, 2 and 3 with 2.63, 0.87 and 0.70 ns of slack,
       and every other clock and hold met on those seeds. Router2 did not converge on seed
       4, whose overuse lay on the planes and the peak finder's slices. The design packs
       into 67,617 logic cells (80 %) (``runs/release-2.0.rst``). The full runs between
       release 1.3 and release 2.0 are ``runs/full-run-13.rst`` to ``runs/full-run-22.rst``
   * - Q2
     - A quality sum kept beside the provisional owner keeps the errors of hits that move
       to a later ring. Rings A (r16 = 160) and B share a hit with errors 3,000 and 400.
       With ten members and a true sum of 4,000, A is reported with q = 35 instead of 20.
     - serious
     - The sum follows each hit's final owner and its error with that owner. Widths at the
       largest reachable r16 of 496: errors up to 12,048, a sum of 21 bits, a dividend of 25
       bits and a divisor of 17 bits.
     - ``ring_arbiter_tb`` quality runs (moved hit, twice moved hit, dropped owner),
       ``tests/test_model_quality.py``, every top-level test
     - passes: 97 quality runs of ``ring_arbiter_tb``, the model's tests and every
       top-level test (``runs/quality-tests.rst``, ``runs/full-run-12.rst``), and in the
       CI steps and long runs of release 2.0 (``runs/release-2.0.rst``)
   * - Q3
     - Eighty divider cycles ahead of each event's beats delay every later event of a burst,
       because the arbiter is the bottleneck of back-to-back events. The fourth event rises
       by 3.1 us with four rings each, and release 1.3's longest latency of 96.2 us would
       pass the late flag's guaranteed clear bound of 97 us.
     - moderate
     - The divider works beside the beats or the next event's hit load, off the arbiter's
       loop. The bound comes from the queue model with the divider in the arbiter's stage
       and from the rate runs.
     - ``python3 -m model.queue``, ``tests/test_model_queue.py``, ``make rate``
     - passes in the model: results 0.3 to 0.6 us later and no growth along a burst
       (``runs/model-queue.rst``); the rate runs of ``runs/full-run-12.rst`` and of release
       2.0 gave no late or dropped event, with the longest latency 97.34 us, flagged by
       neither (``runs/release-2.0.rst``)
   * - Q4
     - Twelve hits exactly on the circle (512, 512, 160) give a quality of zero, the value
       that release 1.x always sends, and the VERSION register would not tell them apart.
     - minor
     - The VERSION register's reset value is raised and documented.
     - ``ring_arbiter_tb`` exact circle case, the top-level VERSION read
     - passes: the exact circle gives 0 and VERSION reads 0x00020000, and 0x00020100 from
       release 2.1

Release 2.1
-----------

The section of the plan on the ring-rule settings, the MDIO master and the folding check was
read against the requirements and the specification and RTL of release 2.0, by reading and
arithmetic only. No fault was found in the MDC and MDIO timing figures, the reset values of
the new registers, the core copy's handshake or the folding check.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 16 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - M1
     - An Ethernet reset in the middle of a management frame leaves the PHY, which has no
       time-out, holding part of a write. A write of 0x1140 to BMCR cut after 26 us is
       completed by the next preamble's ones, BMCR becomes 0x1FFF (power-down and isolate)
       and the RGMII link is lost, with ``phy_reset_n`` following the power-up reset only.
     - serious
     - A frame is never cut. The master and its registers follow the power-up reset only,
       and a reset requested through ``CONTROL`` waits until the master is idle as well as
       the bridge, at most 4,163 cycles (33.3 us) after the last command accepted.
     - ``mdio_master_tb`` (Ethernet reset in a write frame), top-level ``mdio_reset_eth``
       with the PHY model
     - passes: the frame completes and the PHY model's register holds 0x1140 before the reset, in the CI steps and long runs of release 2.1 (``runs/release-2.1.rst``, ``runs/mdio-tests.rst``)
   * - M2
     - The quotient bound of the quality divider assumed the smallest legal radius, but
       ``RADIUS`` takes every 5-bit value. With ``r16 = 16`` and a sharing band of 63, eight
       hits at (4, 2) from the centre give 16 S / (r16 n) = 4,864, past the twelve-bit
       quotient, where the rule gives 2,432.
     - serious
     - ``SHARE_BAND`` takes 1 to 15, so the quotient stays at most 32 B + 16 B^2 / r16 =
       4,080 for every ``r16 >= 1`` and the divider is kept. Writes outside the range are
       refused with status 4, the whole word compared.
     - ``ring_arbiter_tb`` vectors ``share_1`` and ``share_15`` (largest quotient at
       ``r16 = 1``, q = 2,040), top-level ``ring_registers`` (0, 16 and 17 refused)
     - passes: q = 2,040 at ``r16 = 1`` and band 15 equals the model, and the refusals hold, in the CI steps and long runs of release 2.1
   * - M3
     - The sharing step passes the members one a cycle, and their number grows with the
       band. Eight concentric rings of 16 hits at radii 8 to 15 with a band of 63 give 704
       member beats against about 128 at 12.
     - minor
     - The cycle formula and the rate runs hold at the default band. The specification
       bounds the extra cycles at the largest band, 15 T ceil(h / 16), at most 960 cycles
       (12.8 us), and names the event that reaches it. Results delayed past the late limit
       are flagged.
     - ``ring_arbiter_tb`` vectors ``sharing_12`` and ``sharing_15``, which measure the
       cycles against the bound
     - passes: the largest sharing event takes 960 cycles more at band 15 than at 12 to its header, against the bound of 960, in the CI steps of release 2.1; the rate runs of release 2.1 at the default band meet their bars
   * - M4
     - ``MDIO_STATUS`` held no tag. Client A starts a read of BMSR, client B's read of
       register 2 is accepted after it ends, and A takes register 2's data for BMSR.
     - minor
     - ``MDIO_STATUS`` holds the operation and the PHY and register addresses of the frame
       whose data it holds, loaded together when the frame ends.
     - ``mdio_master_tb`` (status fields matched to each frame), top-level ``mdio_access``
       (two clients' reads in turn)
     - passes: each client takes the data of its own frame, in the CI steps and long runs of release 2.1
   * - M5
     - A report threshold of 0 reports a ring whose every hit a later ring has won, with
       n = 0 and 65535 from the divider where the rule gives 0/0.
     - minor
     - ``REPORT_THRESHOLD`` takes 1 to 128, and a write of 0 is refused with status 4.
     - ``ring_arbiter_tb`` vector ``report_1`` (an emptied ring is not reported), top-level
       ``ring_registers`` (0 and 129 refused)
     - passes: the emptied ring is not reported and 0 is refused, in the CI steps and long runs of release 2.1

Release 2.2
-----------

The section of the plan on the host tool and the link diagnostics was read against the
requirements and the specification of release 2.1, by concrete cases and arithmetic.
The status of each row names its test or run in release 2.2 (``runs/release-2.2.rst``),
whose CI steps, long runs and host runs passed in a clean clone of commit 0f75d36. H7 and
H8 were found by the host runs against the simulated tile, after the plan was fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 16 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - H1
     - One 256-word block read per request carries 6.4 MB/s with three sessions only
       while the round trip stays under 480 us; at 600 us the 32 MB ring fills in about
       26 s, and a tile target equal to the mean spy rate never recovers a backlog.
     - serious
     - A request carries a 256-word and a 102-word block read (1,432 bytes of data), the
       tile serves them at 12.8 MB/s or more, the round-trip bounds are stated, and the
       tool warns while the unread fill grows. The controller reads groups of eight words
       in one open row.
     - top-level ``spy_service``, host run ``host_service``, ``tests/test_host_tool.py``
       drain rates
     - tile met in simulation: 64.90 us against 111.9 us (22.07 MB/s), 118.65 us before the
       group reads (``runs/spy-service.rst``), 64.90 to 65.71 us with the request queue,
       ``host_service`` and ``host_service3`` pass in release 2.2;
       the tool's drain on loopback carries the mean rate under load and twice it only on a
       quiet machine (``runs/host-drain-share.rst``, README known issues)
   * - H2
     - A link that never comes up kept its reset or an old eye in ``LINK_EYE``, because
       the core copied the eye only when the link came up.
     - serious
     - The receiver holds the result of every scan with its outcome, crossed by a
       four-phase handshake, and the bank counts scans and drops.
     - ``link_receiver_tb`` eye trials, top-level ``link_eye`` (dead line and a line
       without commas)
     - passes in release 2.2
   * - H3
     - ``SPY_READ`` committed inside a record made a restarted drain decode wrong counts
       from a cut record, and a crash before the commit repeated the tail in the file.
     - serious
     - The tool commits at the end of the last whole record and truncates the file to the
       commit on restart. The ring holds only whole records and markers, and a record cut
       by a core reset is replaced by the reset marker.
     - top-level ``spy_core_reset``, ``tests/test_host_tool.py`` (drain killed between its
       file write and its commit)
     - passes in release 2.2
   * - H4
     - An SDRAM reset zeroed both pointers, so a drain in progress spliced new records
       into old ones and its stale ``SPY_READ`` write freed the reset's gap marker.
     - serious
     - The pointers are cleared only by the power-up reset, an SDRAM reset moves the read
       pointer to the write pointer and the writer resumes with a marker, so the stale
       write is refused and the tool discards the pass.
     - top-level ``spy_sdram_reset`` and ``reset_sdram``, ``tests/test_host_tool.py``
       (SDRAM reset during a pass)
     - passes in release 2.2; a write during the 130 ns reset is not tested through the
       host
   * - H5
     - After a lost reply and a replaced session a client could not tell whether its
       PHY write or reset pulse ran, so it repeated it or gave it up.
     - serious
     - ``MDIO_COUNT`` and ``RESET_COUNT[d]``, cleared only at power-up, read in the same
       request before the command; an unknown outcome is reported when the counts are
       ambiguous.
     - top-level ``reset_counts``, host run ``host_mdio_replace``, outcome tests in
       ``tests/test_host_outcomes.py``
     - passes in release 2.2: the PHY model sees each write once, one outcome resolved and one
       reported unknown
   * - H6
     - With 88 words the bank's first round after a core reset ends after the bound of
       80 cycles.
     - minor
     - The bound is derived again: ready 91 cycles after the reset, within 96, 165 cycles
       inside the planes' clear sweep.
     - ``counter_bank_tb``
     - passes in release 2.2: ready after 91 cycles
   * - H7
     - The protocol engine dropped a datagram that arrived while it held a request, so
       the three drain sessions of H1 kept one request at the tile, not three. A drain
       with three sessions against the simulated tile lost 2 of 3 opens and a request
       and took 10.0 s against 5.7 s with one session.
     - serious
     - A request queue of 2,048 bytes in front of the engine keeps the waiting requests
       of three drain sessions and a control client in arrival order, and the engine
       takes the next as its reply starts. An Ethernet reset requested through ``CONTROL`` holds the queue.
     - ``eth_request_queue_tb``, ``eth_bridge_tb`` (requests during execution, full
       queue, Ethernet reset with requests waiting), host run ``host_service3``
     - passes in release 2.2: ``eth_request_queue_tb`` 34,900 checks, ``eth_bridge_tb`` 168, and
       ``host_service3`` answers all 60 datagrams with no retransmission, where the engine
       without the queue left 3 of 60 unanswered (``runs/request-queue-tests.rst``,
       ``runs/host-runs.rst``)
   * - H8
     - A queued datagram kept all its space until its replay ended. In ``host_impaired``
       the tool sent a 1,468-byte map load (sequence 58) again after its time-out, and
       the next one (sequence 59) reached the queue 59 cycles behind that copy, 43
       cycles after its replay began. Its 569th byte found 2,046 bytes held (the copy's
       1,480 and 566 of its own) against the limit of 2,045, so it was dropped, went
       unanswered at the tile and cost the tool a second time-out. In an idle queue the
       duplicate of any request of 1,032 bytes or more, following it at the closest
       spacing, was dropped the same way.
     - minor
     - Every replayed byte frees its place as it leaves, so a request that arrives during
       the replay of another finds room unless other requests wait. The fill rule is
       given by cycle, full drops are counted in ``REQUEST_DROPS``, and the fill and start
       flags take the reset.
     - host run ``host_impaired``, ``eth_request_queue_tb`` (freed space, short resets,
       drop count)
     - ``host_impaired`` answers every datagram in the runs after the fix
       (``runs/request-queue-trace.rst``); ``eth_request_queue_tb`` judges every keep and
       drop with 0 unjudged, passes resets of 1 and 2 cycles and checks every
       ``drop_full`` pulse, and the host runs account for every datagram
       (``runs/request-queue-tests.rst``)

Release 2.3
-----------

The section of the plan on the link test mode and the request queue was read against the
requirements, the plan and the specification of release 2.2, by cases in ordinary
operation, at resets and mode changes, and against the budgets. The status of each row
names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 16 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - L1
     - One request writes ``CONTROL`` with the run off and then ``LINK_TEST`` with a lane
       bit. The write was accepted at once, while four back-to-back events taken before
       the stop still left 60 to 91 us later. The lane sent the pattern in place of part
       of a frame, the far end saw CRC errors, and the framing counted those events as
       sent, so none was marked lost.
     - serious
     - ``LINK_TEST`` is accepted only while the run is off and the tile holds no event
       (``STATUS`` bit 24, held for 32 cycles after a stop), the output link takes a
       lane's bit only between frames, and a run start is refused until every link
       domain has seen its bit clear.
     - top-level ``link_test_refused`` and ``link_test_run_refused``, ``output_link_tb``
       (the bit set at 14 points inside a frame)
     - passes in the CI steps of full run 30, commit acfc7cc (``runs/link-test-tests.rst``,
       ``runs/full-run-30.rst``)
   * - L2
     - The checker seeded only when the link came up. A sender switched to the pattern
       on a link that stays up left a stale seed, so the checker never saw 16 matches
       and every count stayed 0. A lane looped into a link on the bench failed the same
       way.
     - serious
     - An unlocked checker seeds again from every mismatching data character, and the
       locked flag is readable in ``TEST_COUNT[i][5]``.
     - ``link_receiver_tb`` (the sender switches on a link that is up), top-level
       ``link_test_loop``
     - passes in the CI steps of full run 30, commit acfc7cc (``runs/link-test-tests.rst``,
       ``runs/full-run-30.rst``)
   * - L3
     - ``LINK_TEST`` was a setting, whose core copy a core reset clears and reloads, so
       the link domain saw the bit set again and cleared the counts; a 1 ms clock loss
       in a long test with 7 errors showed a clean link, and ``LINK_DROPS`` lost the drop
       to the core reset.
     - serious
     - ``LINK_TEST`` lives on ``clk_eth`` and only the power-up reset clears it; its bits
       and start toggles reach the link domains through synchronizers without reset, the
       counts clear only on a start toggle or at configuration, and the checker counts
       its own link's drops during the test.
     - top-level ``link_test_resets`` (core, left link and Ethernet resets and a clock
       loss in one test)
     - passes in the CI steps of full run 30: counts kept, 2 drops on links 0 to 3 and 1 on
       links 4 to 7 (``runs/link-test-tests.rst``)
   * - L4
     - The plan's checkers, held snapshots and core copy came to about 2,480 packed cells
       (86.3 %), past the fill of 85 % at which router2 converged on one seed of four.
     - serious
     - At most 1,400 added cells (71,085 in all); one checker was synthesized alone before
       the design was fixed, the counts live in one DP16KD per side with small pending
       counts, and a snapshot is written into spare words of the same block RAM.
     - ``runs/link-test-resources.rst``, the packed cells of the release run
     - met: full run 37 packs 68,398 cells (81.8 %), 2,687 under the ceiling, after the
       carry generators removed the packer's 1,271 feed-ins, and meets every clock on the
       committed seed and seed 2; seed 3 missed clk_core by 0.108 ns and router2 did not
       converge on seed 4 within the time-out; the receiver side adds about 1,100 cells
       against its share of 1,000 (``runs/full-run-37.rst``, ``runs/full-run-33.rst``,
       ``runs/link-test-resources.rst``)

Findings at the ports
---------------------

The rows below were found by driving the tile at its ports and judging what came out
against the requirements, the specification and the interface document, after release
2.3's RTL was built. The fixes of D1 to D4 change the RTL and the flow, so they were
laid out together in the release run of release 2.3. D5 was found after that run, and
its fix was laid out in full run 35. D6 was found after run 35, and its fix was laid out
in full runs 36 and 37.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 16 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - D1
     - At ``LATE_LIMIT`` 25, boards 0 and 1 send about 20 hits and boards 2 to 7 send
       empty frames 19 to 22 us later. The results left 28 to 30 us after their last hit
       word without the late flag, because the builder kept the stamp of the latest
       frame, and an empty frame is stamped at its end-of-event word.
     - serious
     - The builder keeps the latest stamp of the frames with hits, and that of the empty
       frames only while no frame of the event carries a hit (specification, Event
       builder and Late flag).
     - top-level ``late_reference``, ``event_builder_tb`` (the empty frames of events
       0x0002, 0x0003 and 0x0005)
     - passes in the CI steps and long runs of full run 32; both tests fail on the RTL
       before the fix (``runs/port-findings-tests.rst``)
   * - D2
     - From a random initial state (Verilator ``--x-initial unique``) the first output
       frame reported up to 42,161 lost events, 3 to 12 map and pattern words differed
       from their defaults, links counted two scans and a drop after the first alignment,
       and ``LINK_TEST`` read non-zero with nothing written, because registers without a
       reset started at arbitrary values.
     - serious
     - Every register takes its reset value, or 0 where it has none, at configuration.
       ``scripts/init_check.py`` fails on a flip-flop without its configuration value.
     - top-level ``powerup_1`` to ``powerup_3`` on the random-start build, ``make
       init-check``
     - passes in the CI steps of full run 32 (0 of 6,836 registers without their value);
       all three runs fail on the RTL before the fix (``runs/port-findings-tests.rst``)
   * - D3
     - With the spy FIFO full for several frames in a row the gap markers read 1, 2, 3,
       4 and added up to 53 while ``SPY_GAPS`` read 21, because the count of a marker ran
       from the last frame record.
     - minor
     - A marker counts the frames skipped since the tap's previous word (specification,
       Event builder).
     - top-level ``spy_gaps`` on the case ``spy_full``
     - passes in the CI steps of full run 32; fails on the RTL before the fix, 95 in the
       markers against 25 in ``SPY_GAPS`` (``runs/port-findings-tests.rst``)
   * - D4
     - The routed delays of the clock crossings were printed but never compared with
       bounds, and several rows of the clock plan had no routed figure.
     - serious
     - The bounds are data (``doc/crossings.csv``), and ``make pnr`` fails a seed on
       which a delay exceeds its bound, a listed crossing has no path or a path between
       two clock sources matches no row (``scripts/crossing_check.py``).
     - ``tests/test_crossing_check.py``, the crossing check of every seed of the release
       run
     - met on the committed seed 1 and on seed 2 of full run 37 (50 rows); the rows of
       PLL B's lock into the domain resets take two ``clk_eth`` periods, derived from the
       release order, since the carry trial (``runs/full-run-37.rst``,
       ``runs/carry-inputs.rst``)
   * - D5
     - With the spy FIFO full to its last word between small frames, ``SPY_GAPS`` read
       147 while the gap markers added up to 138, because a frame that fitted was copied
       and cleared the count of frames skipped with no room for a marker.
     - minor
     - No frame is copied while such a count waits. The next frame is skipped too, and
       its marker counts it with them (specification, Event builder).
     - ``event_builder_tb`` tests ``builder_spy`` and ``builder_spy_no_room``, top-level
       ``spy_gaps_no_room`` on the case ``spy_no_room``
     - passes in the CI steps of full runs 34 and 35 (markers adding up to ``SPY_GAPS``
       127); all three tests fail on the tap before the mend, ``spy_gaps_no_room`` with
       122 in the markers against 124 in ``SPY_GAPS`` (``runs/spy-gap-count.rst``)
   * - D6
     - With the spy FIFO kept without room for 65,535 frames, the next frame's marker
       counted 65,536 in a 16-bit field and read as the reset marker ``0xB0000000``;
       after 65,536 frames the count had wrapped to 0, the next frame was copied, and the
       stretch was in ``SPY_GAPS`` and in no marker.
     - minor
     - The waiting count is 32 bits wide, as ``SPY_GAPS``, and a marker carries at most
       65,535 frames; the rest wait for the markers of the next frames (specification,
       Event builder and Spy buffer).
     - ``event_builder_tb`` test ``builder_spy_long_stretch``, stretches of 65,535 and
       65,536 frames
     - passes in the CI steps of full runs 36 and 37: markers of 65,535 and 2,
       and of 65,535 and 3; fails on the tap before the mend with a marker of 0 and with
       no marker (``runs/spy-gap-long-stretch.rst``, ``runs/full-run-36.rst``)
