Peak finder partitioned by plane
================================

In the full-size runs after release 1.3, router2's lasting overuse sat on the peak
finder's 1,024-bit copy of the scan counts, its suppression and the snapshot read buses
into ``scan_band``, which the placer gathered into one block near the device centre,
fed by the count buses of all eight planes. The eleventh full run missed ``clk_core`` by
0.022 ns at ``peaks.suppress.flags[114]`` (``runs/full-run-11.rst``).

The storage is now divided by plane. Each plane has a ``scan_slice`` with its copy of the
counts, its snapshot (two halves, four DP16KD) and the flags of its cells. Slice ``p``
registers the counts of plane ``p + 1`` from that slice, makes the 16 pair compares of the
two planes and returns their outcomes through a register. The tile flags and the gated
window reads go to the centre on two chains of registers between adjacent slices, 0 to 3
up and 7 to 4 down. Each slice holds its own part back by the number of slices beyond it,
so both chains deliver a tile or a window complete in one cycle. On the window chain slice
``p`` ORs its read into lane ``p mod 3``, and ``scan_band`` merges the two chains and turns
the lanes into place. Commands and plane gates reach every slice through two registers.
The walk, the tile flag memories, the evaluation, the refinement and the lists stay one
copy in ``peak_scan``, whose ports are unchanged.

The window reads of the nearer slices are not delayed, because their memory ports are
shared with the scan writes, which arrive from the planes in the same cycle in every
slice. Each slice delays its gated read instead, which costs flip-flops and no LUT.

The 32 snapshot memories are named ``trigger.peaks.plane[P].slice.snapshot.group[G].memory``
with ``P`` the plane (0 to 7) and ``G`` the column group (0 to 3), where they were
``trigger.peaks.plane[P].snapshot.group[G].memory``.

Method
------

Synthesis and place and route follow ``runs/peak-scan-ooc.rst``:

.. code-block:: sh

   yosys -p 'read_slang --top peak_scan --blackboxed-module DP16KD sim/models/DP16KD.sv \
       rtl/scan_*.sv rtl/peak_scan.sv; synth_ecp5 -nowidelut -top peak_scan -json x.json; stat'
   yosys -p 'read_slang --top scan_slice -G PLANE=3 --blackboxed-module DP16KD sim/models/DP16KD.sv \
       rtl/scan_slice.sv rtl/scan_snapshot.sv rtl/scan_suppress.sv; synth_ecp5 -nowidelut -top scan_slice \
       -json x.json; stat'
   nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json x.json --out-of-context \
       --freq 100 --seed N --placer static --router router2

Seeds 1 to 3 ran side by side. The slice alone was built for plane 3, which has the longest
delays and a lane that merges two planes. Its chain and link ports are free out of context,
so nothing in it is trimmed as it is at the chain ends in the tile. Logic cells are LUT4 +
2 CCU2C + 2 DPR16X4. TRELLIS_COMB is nextpnr's count after packing.

Results
-------

.. list-table::
   :header-rows: 1

   * - Build (commit)
     - LUT4
     - CCU2C
     - DPR16X4
     - Logic cells
     - TRELLIS_COMB
     - FF
     - DP16KD
     - MULT18X18D
     - Fmax seeds 1 / 2 / 3 (MHz)
   * - ``peak_scan`` before (28427a7)
     - 10,009
     - 782
     - 122
     - 11,817
     - 12,803
     - 7,056
     - 36
     - 2
     - 101.98 / 102.94 / 102.68
   * - ``peak_scan`` a, slices (de64c63)
     - 10,109
     - 782
     - 122
     - 11,917
     - 12,903
     - 13,305
     - 36
     - 2
     - 87.15 / 91.17 / 93.11
   * - ``peak_scan`` b, compares registered (428b74c)
     - 9,918
     - 782
     - 122
     - 11,726
     - 12,712
     - 13,497
     - 36
     - 2
     - 101.29 / 97.69 / 101.57
   * - ``peak_scan`` c, one plane gate register (121e4d6)
     - 9,915
     - 782
     - 122
     - 11,723
     - 12,709
     - 13,497
     - 36
     - 2
     - 98.38 / 101.48 / 100.11
   * - ``scan_slice`` alone, a
     - 811
     - 0
     - 0
     - 811
     - 813
     - 1,396
     - 4
     - 0
     - 121.11 / 140.61 / 143.84
   * - ``scan_slice`` alone, b and c
     - 845
     - 0
     - 0
     - 845
     - 847
     - 1,420
     - 4
     - 0
     - 178.73 / 190.44 / 184.20

Build c has 94 fewer logic cells than before and 6,441 more flip-flops: 2,304 in the
window chains, 1,728 in the slices' waits for them (192 of these for the flags), 896 in
the count links from the planes above, 432 for the registered compares, 440 in the
command registers, 320 in the flag chains and the rest in short pipelines. The counts
keep two copies of 1,024 bits, now both in the slices, where one was in the middle.

Cause and fix
-------------

Build a missed 100 MHz on every seed in the slices' suppression. In one cycle the
threshold and count registers fed up to nine LUT levels of compares and flag terms, and
the routes from the count register, which sits at the snapshot memories, were long::

  seed 1: Source plane[4].slice.threshold_near_TRELLIS_FF_Q_7.Q  Sink plane[4].slice.suppress.flags_TRELLIS_FF_Q_3.DI
          2.12 ns logic, 9.35 ns routing
  seed 3: Source plane[3].slice.counts_late_TRELLIS_FF_Q_102.Q   Sink plane[3].slice.suppress.flags_TRELLIS_FF_Q_9.DI
          1.71 ns logic, 9.03 ns routing

The same compares were on the slowest path of seed 3 before the change (``thresholds``
to ``suppress.flags``, 2.12 ns logic, 7.61 ns routing). Build b registers every compare and
forms the flags in the next cycle. That cycle replaces the one in which the flags waited
for the outcome from the slice below, so the flags reach the centre in the same cycle as in
build a, and synthesis maps the split form into 191 fewer LUT4. The slice alone then runs
at 178 to 190 MHz, limited by the threshold register's route to its sixteen compares.

Build b meets 100 MHz on seeds 1 and 3. Seed 2 misses by 0.24 ns in the walk's search for
the next flagged cell, which this change did not touch, with one route of 5.61 ns. Seed 3
runs from the lists::

  seed 2: Source cell_rest_TRELLIS_FF_Q.Q  Sink following_TRELLIS_FF_Q_17.DI
          1.50 ns logic, 8.74 ns routing
  seed 3: Source lists.stronger_TRELLIS_FF_Q_7.Q  Sink lists.stored_TRELLIS_FF_Q_51.DI
          1.29 ns logic, 8.55 ns routing

Build c drops the four copies of the plane gate in each slice, which synthesis had merged
into one. Its netlist has three LUT4 fewer than build b's, and its seeds land on either
side of 100 MHz. Seed 1 misses by 0.16 ns in the list insertion, unchanged since before,
and seed 2 is limited by a slice's compare, where the count register beside the memories
drives the compares through a 4.70 ns route::

  seed 1: Source lists.plane_TRELLIS_FF_Q.Q  Sink lists.stronger_TRELLIS_FF_Q_7.DI
          2.73 ns logic, 7.44 ns routing
  seed 2: Source plane[5].slice.counts_late_TRELLIS_FF_Q_8.Q  Sink plane[5].slice.suppress.right_larger_TRELLIS_FF_Q_1.DI
          1.92 ns logic, 7.94 ns routing

Every slowest path of builds b and c is more than three quarters routing, at 10 ns
against the 13.3 ns of ``clk_core``. The whole unit therefore sits at 100 MHz within
2 %, where it was at 102 to 103 MHz before, while each slice alone has more than 78 %
to spare. Writing the snapshot from the first count register and comparing from the
second would free the compares from the memories' routes, at one more cycle of the scan's
hold on the walk; this was not tried.

Whole design
------------

``make synth`` and ``make pack`` of the whole design, before on commit 28427a7 and after on
commit 8966bf9 (the RTL of build b):

.. list-table::
   :header-rows: 1

   * - Build
     - LUT4
     - CCU2C
     - DPR16X4
     - FF
     - DP16KD
     - MULT18X18D
     - TRELLIS_COMB after packing
   * - before (28427a7)
     - 43,674
     - 5,767
     - 1,290
     - 38,513
     - 193
     - 36
     - 65,656 (78.5 %)
   * - after (8966bf9)
     - 43,781
     - 5,766
     - 1,290
     - 44,954
     - 193
     - 36
     - 65,761 (78.6 %)

The whole design grows by 105 packed logic cells. In the unit alone synthesis gave 91 fewer,
so the difference lies in how the flattened design is mapped, not in the peak finder's own
logic. The flip-flops rise by 6,441 to 53 % of the device.

Walk time
---------

Every walk takes 12 cycles more: the tile flags reach the centre 6 cycles later, so the
walk starts 6 cycles later, and a window reaches the evaluation 6 cycles later. An event
without a flagged cell takes 16 cycles instead of 10. A scan now holds the walk for 264
cycles, from one cycle earlier than before to the last write of the tile flag memories, in
place of 257. ``peak_scan_tb`` gives exactly 12 cycles more for each of its 63 events, for
example 592 to 604 cycles for ``overlap_64`` and 849 to 868 with a scan 400 cycles after
its own. The walk constants of ``model/queue.py`` follow (22, 37, 16, 264 and a hold from
the fifth cycle after the request, where they were 16, 31, 10, 257 and the sixth), and
``sim/tb/peak_scan_timing.py`` then passes with a worst difference of 7.9 % on 46 walks.

The queue estimate with these constants (``python3 -m model.queue``, commit 428b74c)::

    walk alone: mean 106, 99.9th percentile 670, max 1078 cycles; flagged cell-planes mean 34.1; candidate intake mean 56, max 865 cycles
    bank occupancy 36.4 %
    latency from the last hit word: mean 19.50 us, 99.9th percentile 79.95 us, max 124.98 us
    latency from the event time: mean 21.16 us, 99.9th percentile 84.14 us, max 129.02 us
    results past 100 us: 45 (4.50e-05), flagged late 55, late and not flagged 0
    walk from the end of the scan to the last beat taken: mean 191, 99.9th percentile 2254 cycles; held by a scan 21812 walks, mean 245 cycles
    worst link fifo 88 of 512 words, worst hit store 396 of 512 hits, dropped 0
    burst, four overlapping rings, four times: results after 36.1, 45.6, 55.2, 64.7 us from the last hit word (40.1, 54.1, 68.0, 82.0 from the event), walks 922, 922, 922, 922 cycles, dropped 0
    burst, back_to_back, opening the run: results after 60.3, 70.1, 81.4, 91.6 us from the last hit word (64.0, 76.3, 91.5, 104.4 from the event), walks 856, 412, 816, 735 cycles, dropped 0

Against ``runs/model-queue.rst`` the mean latency rises by 0.17 us and the results past
100 us from 43 to 45 in 10^6, all of them flagged.

Verification
------------

On commits 428b74c and 3355048 (the RTL of build c) ``make lint`` is clean,
``make -f sim/units.mk peak_scan_tb`` passes (63 events, every candidate equal to the
model's, list bypass at all eight stages), and the top-level testbench
(``make -f sim/sim.mk SIM_JOBS=3 all``) ends with ``33 passed, 0 failed`` and
``reset_right`` on the known list. In both runs ``back_to_back`` leaves its last result
90,592 ns after its last hit and ``back_to_back_running`` 66,465 ns. ``python3 -m pytest -q
tests`` passes (102 passed, 1 expected failure). Its new test of the walk against the
formula of the specification failed with the drain of 31 cycles and with the hold of 257
cycles.

Not run
-------

The rate runs (``make rate``) were not run and must be run again, because every walk takes
12 cycles more. No full-size place and route, hold analysis or trial placement was run, so
the route from the farthest slice to the centre and the effect on router2 are unchecked.
The floorplan does not yet fix the snapshot sites. The netlist smoke test and the
four-state run were not run, and ``peak_scan_tb`` was not run under Icarus, although
``peak_scan`` with the new units compiles with ``iverilog -g2012``. The slice was timed for
plane 3 only.
