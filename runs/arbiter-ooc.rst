Ring arbiter out of context
===========================

The ring arbiter was placed and routed alone to see how much margin its recount datapath,
its hit sharing and its candidate search leave above the 75 MHz core clock. The target
was 100 MHz, a third above the core clock, with every port left unplaced. The third
full-size run had the arbiter at -2.01 ns within the whole design.

Commands, from the repository root::

    yosys -p 'read_slang --top ring_arbiter --blackboxed-module DP16KD --blackboxed-module MULT18X18D
              sim/models/DP16KD.sv sim/models/MULT18X18D.sv rtl/tile_pkg.sv rtl/arbiter_ram.sv
              rtl/arbiter_square.sv rtl/arbiter_multiply.sv rtl/arbiter_divide.sv
              rtl/arbiter_members.sv rtl/arbiter_compete.sv
              rtl/arbiter_hit_store.sv rtl/arbiter_candidates.sv rtl/arbiter_recount.sv
              rtl/arbiter_strip.sv rtl/ring_arbiter.sv;
              hierarchy -check -top ring_arbiter;
              synth_ecp5 -nowidelut -top ring_arbiter -json build/arbiter/ring_arbiter.json'
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq F
                 --json build/arbiter/ring_arbiter.json --seed N --placer static --router router2

The two quality files exist from commit 9167202 on and are left out for earlier commits.

Ring-rule settings
------------------

In release 2.1 the arbiter takes ``RANK_BAND``, ``SHARE_BAND`` and ``REPORT_THRESHOLD`` as
ports and copies them, with ``RING_THRESHOLD`` and ``STRIP_WIDTH``, into registers of its
own in the cycle that begins an event. The copies replace the constants as operands of
the band roots and of the report decision. Release 2.0 (commit bf208cf) and the change
(commit 54635d2) were exported clean and synthesized with the commands above (yosys
0.69, nextpnr-0.11.1), and each netlist was placed at 100 MHz on seeds 1 to 8, four runs
side by side, 50 to 95 s each.

.. list-table::
   :header-rows: 1

   * - Resource
     - Release 2.0
     - Settings
     - Growth
   * - LUT4
     - 1,993
     - 2,007
     - 14
   * - CCU2C
     - 1,021
     - 1,029
     - 8
   * - TRELLIS_DPR16X4
     - 264
     - 264
     - 0
   * - logic cells, LUT4 + 2 CCU2C + 2 DPR16X4
     - 4,563
     - 4,593
     - 30 (0.7 %)
   * - TRELLIS_COMB (nextpnr)
     - 6,181
     - 6,211
     - 30
   * - FF
     - 2,472
     - 2,505
     - 33
   * - DP16KD, MULT18X18D
     - 2, 35
     - 2, 35
     - 0

The flip-flops are the five settings of the event (32) and the registered report
decision. The first netlist of the change (commit d7b5405) compared the ring's count
with ``REPORT_THRESHOLD`` between the ring index and the enables of the ring count and the
ring buffer, and seed 3 missed on that path::

    Info:   clk-to-q  0.46  0.46 Source report_index_TRELLIS_FF_Q_2_DI_LUT4_A_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
    Info:      setup  0.00  10.23 Source rings_TRELLIS_FF_Q_1.CE
    Info: 2.27 ns logic, 7.96 ns routing
    ERROR: Max frequency for clock 'clock': 97.77 MHz (FAIL at 100.00 MHz)

Release 2.0 has the same path with the constant 8 (seed 1, to the write enable of the ring
buffer). Commit 54635d2 registers the decision in the wait cycle that every ring index
already has, which adds no cycle. Its seeds 1 to 4 gave 95.78, 103.23, 97.77 and
101.08 MHz with the first netlist.

.. list-table::
   :header-rows: 1

   * - Seed
     - Release 2.0 (MHz)
     - Settings (MHz)
     - Worst path with the settings
   * - 1
     - 94.80
     - 99.33
     - candidate cursor through the circle table to the rank band limits
   * - 2
     - 98.21
     - 92.04
     - state through the circle table to the rank band limits
   * - 3
     - 103.96
     - 96.20
     - best slot through the circle table to the multiplier of ``r16 n``
   * - 4
     - 91.28
     - 91.78
     - candidate keys to the enable of the weakest-key search
   * - 5
     - 105.19
     - 101.48
     - weakest key of the candidate list to its enable
   * - 6
     - 103.05
     - 97.05
     - candidate cursor through the circle table to the rank band limits
   * - 7
     - 101.18
     - 101.48
     - candidate keys to the enable of the weakest-key search
   * - 8
     - 104.61
     - 100.91
     - candidate keys to the weakest key

No worst path of the change passes through a setting or its copy. They lie in the circle
table and the candidate list, like those of release 2.0, whose worst paths on seeds 2 to
5 run through the circle table as well. The mean falls from 100.3 to 97.5 MHz, less than
the spread between seeds (91.3 to 105.2 MHz for release 2.0), and three of eight seeds
meet 100 MHz against five. Every run meets the 75 MHz of the core clock. Seed 1::

    Info:   clk-to-q  0.46  0.46 Source cursor_slot_TRELLIS_FF_Q_5.Q
    Info:      setup  0.00  10.07 Source bound_high_TRELLIS_FF_Q_8.DI
    Info: 1.71 ns logic, 8.36 ns routing
    ERROR: Max frequency for clock 'clock': 99.33 MHz (FAIL at 100.00 MHz)

The settings cost no cycle at their reset values. The unit testbench run one event at a
time (``+serial``) on the 1,500 model events of ``arbiter_vectors.py model --events 1500
--seed 11`` gave the same cycle count for every event on release 2.0 and on commit
54635d2, and the budget events still take 351 and 2,524 cycles. The largest sharing event
of the specification (section Ring arbiter, Sharing cycles) took 714 cycles from its last
candidate to its last word at ``SHARE_BAND`` 12 and 1,675 at 15, 961 more, with a copy of
the testbench that takes the three settings from plusargs. The same copy matched the
model on 150 model events at each of five other settings (rank, sharing and report of
8/15/1, 63/1/128, 1/15/4, 24/6/12 and 40/15/2). Hold, the ports and the whole design were
not timed here.

Quality word
------------

The arbiter of commit 9167202 adds the quality word to every ring word. Release 1.3
(commit d6fcd22, whose arbiter is also that of main at 28427a7) was synthesized from a
worktree with the same commands and the same tools (yosys 0.69, nextpnr-0.11.1). Seeds 1
and 2 ran side by side at 100 MHz and seed 3 after them, each about 1:30 on one core.

.. list-table::
   :header-rows: 1

   * - Resource
     - Release 1.3
     - Quality word
     - Growth
   * - LUT4
     - 1,850
     - 2,003
     - 153
   * - CCU2C
     - 983
     - 1,021
     - 38
   * - TRELLIS_DPR16X4
     - 248
     - 264
     - 16
   * - logic cells, LUT4 + 2 CCU2C + 2 DPR16X4
     - 4,312
     - 4,573
     - 261 (6.1 %)
   * - TRELLIS_COMB (nextpnr)
     - 5,850
     - 6,191
     - 341 (5.8 %)
   * - FF
     - 2,288
     - 2,472
     - 184
   * - DP16KD
     - 2
     - 2
     - 0
   * - MULT18X18D
     - 34
     - 35
     - 1

The limit is a tenth of the release's logic cells, 594 on the 5,940 of the architecture
and 585 on the 5,850 TRELLIS_COMB measured here, so the growth of 341 meets it either
way. Synthesized alone, the sharing unit (``arbiter_compete``) grows by 22 CCU2C, 49 LUT4
and 6 DPR16X4 (105 cells) for the error sums, and the divider (``arbiter_divide``) takes
16 CCU2C and 72 LUT4 (104 cells). The rest is the operand store of the divider (10
DPR16X4) and its control. The new MULT18X18D forms ``r16 n``, which would take an estimated
200 cells in LUTs.

The sums are kept by subtracting on a move rather than by a pass over the best-error
entries after the sharing. The pass would save the gain register and the end write but
needs its own sum memory with a cleared flag per ring, a hit counter and a second
address into the best-error memory, an estimated 85 cells by the same count against the
105 above (not synthesized). It would also add one cycle per kept hit (33 on average,
128 at most) before the first division, and it would race the next event's hit load,
which clears the same entries. Subtracting adds no cycle to the results.

.. list-table::
   :header-rows: 1

   * - Seed
     - Release 1.3 (MHz)
     - Quality word (MHz)
     - Worst path of the quality word
   * - 1
     - 81.77
     - 95.31
     - weakest key of the candidate list to its block RAM address
   * - 2
     - 98.32
     - 101.63
     - candidate keys to the enable of the weakest-key search
   * - 3
     - 102.01
     - 102.04
     - candidate keys to the weakest slot

The worst path of every run with the quality word lies in the candidate list
(``arbiter_candidates``), which is unchanged, so the quality logic is not on it. The
release itself misses 100 MHz on seeds 1 and 2 with these tools, on the candidate list
(seed 1) and on the circle table to the recount bounds (seed 2). Seed 1 of the quality
word::

    Info:   clk-to-q  0.46  0.46 Source candidates.weakest_key_TRELLIS_FF_Q_15.Q
    Info:      setup  0.23  10.49 Source candidates.memory.memory.ADA4
    Info: 1.93 ns logic, 8.56 ns routing
    ERROR: Max frequency for clock 'clock': 95.31 MHz (FAIL at 100.00 MHz)

Every run meets the 75 MHz of the core clock. The quality word was not placed in the whole
design, and neither hold nor the ports were timed (section Not checked).

Cycles were measured with ``ring_arbiter_tb +serial`` on the same 1,500 model events
(``sim/tb/vectors/arbiter_vectors.py model --events 1500 --seed 11``) at both commits,
with a copy of the testbench that also prints the cycle of each header beat. The header
beat follows the end of the arbiter's loop. It comes 1.4 cycles later on average in an
event that takes a ring (0 to 5 cycles), because the sharing waits for the final write of
the error sums. The last ring word comes a further 2.2 + 10.1 cycles per reported ring
later (least-squares fit, rms error 1.2 cycles), which is the divider's 13 cycles per
ring less the report and the emission that it overlaps. The budget events of
``arbiter_vectors.py budget`` take 351 and 2,524 cycles from the last candidate to the
last word, against 317 and 2,439 in release 1.3.

Hit sharing
-----------

The arbiter of commit 754851c ranks by a band about the refined circle and shares the hits
among the taken rings (``runs/model-stats.rst``). Seeds 1 and 2 ran side by side at
100 MHz, and seed 3 at 75 MHz after them. Synthesis takes about 20 s and each nextpnr run
about two minutes on one core.

.. list-table::
   :header-rows: 1

   * - Resource
     - Pattern rule (yosys, nextpnr)
     - Hit sharing (yosys, nextpnr)
     - Estimate in the requirements
   * - LUT4
     - 1,039 LUT4 and 859 CCU2C, 3,741 TRELLIS_COMB
     - 1,881 LUT4 and 1,007 CCU2C, 5,937 TRELLIS_COMB
     - 2,800
   * - Distributed RAM
     - 93 TRELLIS_DPR16X4
     - 248 TRELLIS_DPR16X4
     -
   * - FF
     - 1,783
     - 2,267
     -
   * - EBR
     - 2 DP16KD
     - 2 DP16KD
     - 2
   * - MULT18X18D
     - 32
     - 34
     - 32

The new distributed RAM holds a copy of the hits for the member reads (128 x 12), the
best error and ring of every hit (128 x 19), the circles and rank bands of the candidates
(32 x 89) and the sharing bands of the taken rings (8 x 66). The two new multipliers
square the offsets of each member hit in the sharing unit. The pattern limit table of
the previous rule is gone.

.. list-table::
   :header-rows: 1

   * - Seed
     - Target (MHz)
     - Fmax (MHz)
     - Run time
     - Worst path
   * - 1
     - 100
     - 102.83
     - 1:49
     - state through the circle table to the band limits of the recount issue
   * - 2
     - 100
     - 104.05
     - 1:53
     - candidate intake decision to the candidate RAM address
   * - 3
     - 75
     - 93.58
     - 2:00
     - search for the weakest kept candidate

Every run meets its target. Seed 1 at 100 MHz::

    Info:   clk-to-q  0.46  0.46 Source state_TRELLIS_FF_Q_3.Q
    Info:      setup  0.00  9.73 Source bound_high_TRELLIS_FF_Q_20.DI
    Info: 1.50 ns logic, 8.23 ns routing

The first netlist of the sharing arbiter did not meet 100 MHz. Each row below is one
netlist, routed on seeds 1 and 2 side by side, with the change that led to the next.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Seed 1
     - Seed 2
     - Worst path
   * - read, compare and write of a hit's best error in one cycle
     - 68.51
     - 72.51
     - best-error RAM read through the compare to its write port
   * - entry read a cycle ahead of the compare, the update forwarded
     - 91.51
     - 81.33
     - member mask through the priority encoder and the hit RAM to the beat register
   * - member hit read from the registered index
     - 101.60
     - 84.20
     - error compare to the write address of the best-error RAM
   * - write registered, entry read two cycles ahead with the pending write forwarded
     - 102.21
     - 93.00
     - ring index through the taken-slot RAM and the circle table to the band limits
   * - slot of the ring registered, one wait cycle per ring (final)
     - 102.83
     - 104.05
     - as in the table above

The fitted-band arbiter of commit c4cd21b was synthesized only: 5,750 LUT4, 2,403 CCU2C,
6,680 FF, 176 TRELLIS_DPR16X4, 4 DP16KD and 51 MULT18X18D. It was not placed, because the
queue estimate had already ruled it out.

Pattern rule
------------

The runs below are those of the arbiter that ranked by the live pattern count, with the
file list of its time (``arbiter_recount``, ``arbiter_strip`` and no sharing unit) and the
default heap placer.

Utilization
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Resource
     - Yosys
     - nextpnr
     - Estimate in the requirements
   * - LUT4
     - 1,039 LUT4 and 859 CCU2C (2,757 LUT4)
     - 3,741 TRELLIS_COMB
     - 2,800
   * - Distributed RAM
     - 93 TRELLIS_DPR16X4
     - 93 TRELLIS_RAMW
     -
   * - FF
     - 1,783
     - 1,783
     -
   * - EBR
     - 2 DP16KD
     - 2
     - 2
   * - MULT18X18D
     - 32
     - 32
     - 32

The recount datapath alone (``arbiter_recount``, synthesized as its own top) is 720 CCU2C,
339 LUT4, 48 TRELLIS_DPR16X4 and 963 FF. Each of its sixteen lanes has two 12-bit
subtractors, a 22-bit adder and two 22-bit comparators, so the carry chains of the lanes
make up most of the unit. The distributed RAM holds the working copy of the hits
(48), the candidate keys (12), the event descriptors (13), the ring words (11), the
pattern limits (5) and the stripped marks (4). The TRELLIS_COMB count of nextpnr includes
the 372 LUTs of the distributed RAM. The other 612 above the yosys LUT4 equivalent were
not traced.

Timing
~~~~~~

The netlist is the same for all four runs.

.. list-table::
   :header-rows: 1

   * - Seed
     - Placer
     - Fmax (MHz)
     - Run time
   * - 1
     - heap
     - 124.01
     - 1:07
   * - 2
     - heap
     - 115.92
     - 1:16
   * - 3
     - heap
     - 133.26
     - 0:58
   * - 1
     - static
     - 118.65
     - 1:18

Every run meets 100 MHz. The worst path of each run is the search for the weakest kept
candidate, from the key RAM through a 23-bit comparison into the enables of the search
registers (seed 2)::

    clk-to-q  0.46  0.46 Source candidates.keys.0.6_DO_TRELLIS_FF_Q_DI_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_2.Q
       setup  0.00  8.63 Source candidates.scan_weakest_key_TRELLIS_FF_Q_8.CE
    2.85 ns logic, 5.77 ns routing

Failed runs and fixes
~~~~~~~~~~~~~~~~~~~~~

The first netlist did not route. Constant zeros on the cascade inputs (SRIA, SRIB) of
the 32 multipliers could not be reached by the router (``Failed to find a route for arc
362 of net $PACKER_GND_NET``) in any of three runs. The cascade inputs and the unused
clock, enable and reset pins of the multipliers are now left open.

The second netlist routed at 63.00 MHz (seed 1). Its worst path was the table of pattern
limits, where the radius multiplexer, a shift-and-add square and the limit adders sat in
one cycle. The square is now a 32-entry table and the refresh is three stages deep.

The third netlist routed at 91.73 MHz (seed 1) and 98.68 MHz (seed 2). Both candidate
store reads started at the DP16KD output without its output register, whose clock-to-out
of 5.05 ns left about 5 ns for the comparison that followed. Both block RAMs now use
``REGMODE_B = "OUTREG"``, and the hit store and the recount issue were given one more
cycle of read latency.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Seed 1
     - Seed 2
     - Worst path
   * - constant cascade inputs
     - did not route
     - did not route
     - (66.53 MHz estimated after placement)
   * - single-cycle limit table
     - 63.00
     -
     - limit table refresh
   * - block RAM without output register
     - 91.73
     - 98.68
     - candidate RAM output to the strip root
   * - final
     - 124.01
     - 115.92
     - weakest-candidate search

The generated black-box file of the project (``scripts/gen_blackbox.py``) declares no
outputs on DP16KD, which left both block RAMs without drivers in the first synthesis.
The runs above read the simulation models as black boxes instead.

Not checked
-----------

Hold time is not reported by nextpnr for this run. The ports are unplaced, so the paths to
and from the neighboring units are not timed, and the clock is the single 100 MHz
default rather than the generated constraint file.
