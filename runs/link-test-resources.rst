Link test mode, receiver side: resources and timing
===================================================

Release 2.2 packs 69,685 logic cells (nextpnr's ``TRELLIS_COMB``, which counts each LUT4,
two cells per CCU2C and the distributed RAM), and release 2.3 may add at most 1,400. The
receiver side (eight checkers, their count storage, the ``TEST_COUNT`` reader and
``events_held``) was given 1,000 of them.

Every unit below was synthesized alone with the steps of the full flow and placed and
routed out of context, with ``sclk_link`` at 80 MHz and ``clk_core`` at 100 MHz, a third
above the 60 and 75 MHz at which they run. Seeds 1 to 3 ran side by side:

.. code-block:: text

   yosys -p 'read_slang --top UNIT ecp5_blackbox.sv rtl/tile_pkg.sv rtl/default_patterns_pkg.sv
       rtl/*.sv; hierarchy -check -top UNIT; script flow/compare_map.ys;
       synth_ecp5 -top UNIT -nowidelut -json UNIT.mapped.json'
   python3 flow/control_sets.py UNIT.mapped.json UNIT.folded.json --top UNIT
   python3 flow/carry_outputs.py UNIT.folded.json UNIT.json --top UNIT
   nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json UNIT.json --out-of-context
       --pre-pack clocks.py --seed N --placer static --router router2 --tmg-ripup

``clocks.py`` adds ``clock`` or ``clock_link`` at 80 MHz and ``clock_core`` at 100 MHz,
and ``clock`` at 100 MHz for the core units. ``link_receiver`` cannot run out of context
because its DELAYF must sit on a pad, so it ran as a top level with ``serial_in`` on U26
and the two clocks as ``FREQUENCY PORT`` constraints, with ``--lpf-allow-unconstrained``
and ``--allow-fabric-eclk`` as in the earlier receiver runs. "Before" is the RTL of
commit 5c9e29a, "after" that of commit 6102ca5 (for the event builder that of commit
6fca394, unchanged since).

Sizing before the design was fixed
----------------------------------

The first checker kept its pending counts in 8, 11, 3 and 2 bits and used binary counters
for the block position and the runs. Synthesized alone it gave 75 LUT4, 19 CCU2C and 54
flip-flops (148 cells in the yosys count), 113 logic cells. The first count store kept the
four links' counts in one DP16KD per side and took the pending counts through a 4:1
multiplexer, with a freeze of the link for a snapshot: 108 LUT4, 16 CCU2C, 80 flip-flops
(205 cells), 140 logic cells.

.. list-table:: First versions, multiplied out
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - Flip-flops
     - Logic cells
     - DP16KD
   * - checker x 8
     - 600
     - 152
     - 432
     - 904
     - 0
   * - count store x 2 (one per side)
     - 216
     - 32
     - 160
     - 280
     - 2

That is 1,184 cells before the reader in the core, over the share of 1,000. The first
complete design, which already had the offers below and the first reader, packed 71,096
cells in the whole tile (+1,411). A store per link would have cost
eight adders and eight DP16KD. The counts therefore stay in one block RAM per side, and
these changes cut the logic:

* The checkers hand their pending counts over through an output register that is zero
  except in the cycle after a take, so the store ORs the four offers instead of
  multiplexing them. A take clears the pending counts by a synchronous reset.
* The store visits every link once in 108 cycles, which bounds the pending counts to 6, 8,
  2 and 1 bits. Between two takes there are at most 54 characters, of which at most 23
  mismatch while locked (up to 15 in a locked period across two windows, a relock of at
  least 17 characters, then up to 8 more), so at most 207 bit errors, 2 losses of lock and
  1 drop.
* The run of matches and the window share one 7-bit LFSR, and the block position is a
  16-bit Johnson counter, which removes two carry chains per checker.
* The snapshot is written by the store into spare words of its own block RAM during the
  next visit of the link, with the two halves of each ``TEST_COUNT`` word at adjacent
  addresses, so the reader in the core needs neither a freeze nor a 107-bit copy with a
  six-way multiplexer. The first reader added 204 cells to ``core_registers``, the final
  one 69.

Results
-------

.. list-table:: Final units
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - Flip-flops
     - TRELLIS_COMB
     - DP16KD
   * - ``link_checker``
     - 83
     - 7
     - 74
     - 106
     - 0
   * - ``test_count_store``
     - 78
     - 9
     - 74
     - 101
     - 1
   * - ``core_registers`` before
     - 512
     - 32
     - 603
     - 589
     - 0
   * - ``core_registers`` after
     - 567
     - 36
     - 621
     - 658
     - 0
   * - ``link_receiver`` before
     - 610
     - 90
     - 430
     - 849
     - 2
   * - ``link_receiver`` after
     - 688
     - 97
     - 510
     - 948
     - 2
   * - ``event_builder`` before
     - 1,849
     - 466
     - 1,247
     - 3,014
     - 4
   * - ``event_builder`` after
     - 1,848
     - 466
     - 1,248
     - 3,013
     - 4

.. list-table:: Maximum frequency after routing (MHz)
   :header-rows: 1

   * - Unit and clock (target)
     - Seed 1
     - Seed 2
     - Seed 3
   * - ``link_checker`` ``clock`` (80)
     - 126.52
     - 126.07
     - 111.10
   * - ``test_count_store`` ``clock_link`` (80)
     - 146.35
     - 141.26
     - 138.14
   * - ``test_count_store`` ``clock_core`` (100)
     - 580.72
     - 589.62
     - 597.73
   * - ``core_registers`` before (100)
     - 190.84
     - 184.88
     - 162.42
   * - ``core_registers`` after (100)
     - 153.87
     - 167.42
     - 162.97
   * - ``link_receiver`` before, ``clock_link`` (80)
     - 100.58
     - 99.64
     - 96.70
   * - ``link_receiver`` after, ``clock_link`` (80)
     - 95.56
     - 92.06
     - 93.40
   * - ``link_receiver`` before, ``clock_core`` (100)
     - 121.82
     - 129.65
     - 113.78
   * - ``link_receiver`` after, ``clock_core`` (100)
     - 137.27
     - 137.68
     - 113.03
   * - ``event_builder`` before (100)
     - 110.01
     - 127.24
     - 116.32
   * - ``event_builder`` after (100)
     - 115.94
     - 125.57
     - 115.81

Every unit meets its clock on every seed. The worst checker path (seed 3) runs from the
sequence state through the compare and the lock decision into the enable of the run
register, 9.0 ns of which 6.9 ns is routing. The store's runs from the slot count through
the 16-bit add into the saturation of the written word (7.2 ns), and the reader's worst
path (seed 1) ends in ``snapshot_valid`` (6.5 ns). The receiver's worst ``sclk_link``
paths are in the deserializer (the state into the decode table's address, 10.9 ns on seed
2) and the frame parser, as before the change, and none of them passes the checker.

Whole tile
----------

Until the register file drove ``LINK_TEST``, this branch tied it to zero, so synthesis
removed most of the checkers. The figures of this side alone therefore come from a copy
of the RTL in which ``rich_tile`` loads the twelve test bits and toggles from two
configuration registers and ORs ``link_test_seen`` and ``events_held`` into a light, so
that nothing is removed. Those additions are 24 flip-flops and a few LUTs.

.. list-table:: Packed logic cells of the whole tile
   :header-rows: 1

   * - RTL
     - TRELLIS_COMB
     - Added
     - DP16KD
   * - release 2.2 (commit 5c9e29a)
     - 69,685
     - 0
     - 194
   * - offers, store with a freeze, reader with a 107-bit copy
     - 71,096
     - 1,411
     - 196
   * - snapshot written by the store, first half-word reader
     - 70,883
     - 1,198
     - 196
   * - LFSR and Johnson counters, leaner reader (commit 6fca394)
     - 70,794
     - 1,109
     - 196
   * - 8-bit pending bit errors and waits (commit 6102ca5)
     - 70,868
     - 1,183
     - 196

The last two rows differ by little in the RTL (the units lost 31 cells out of context) but
by 74 cells in the tile, so the synthesis of the whole tile varies by several tens of
cells from one netlist to the next. Either way the receiver side adds more than its share
of 1,000, by 109 to 183 cells. The eight checkers account for 800 to 850 of them (106
cells each out of context, 99 inside the receiver), the two stores for about 200 and the
reader for 69. The share is not met. The largest remaining items per checker are the bit
error count (the pending adder with its bit count, about 24 cells), the sequence with its
compare and the reseeding multiplexer (25 cells) and the lock and window control. A
checker shared by two links of a side in alternate cycles might save about 300 cells (an
estimate, not synthesized). Built later, it saved 3 cells per pair (section Sharing a
checker between two links).

``make pack`` of this branch after the merge of the register file and output link, which
also carries the request queue's drop count, gives the figure that counts for the release:

.. list-table:: make pack of the branch
   :header-rows: 1

   * - Commit
     - TRELLIS_COMB
     - Against 71,085
   * - 54ed7de
     - 71,136
     - 51 over
   * - a977c5a (initial values of the store)
     - 71,114
     - 29 over
   * - 6102ca5
     - 71,043 (84.9 %)
     - 42 under

Release 2.3 so far thus adds 1,358 of its 1,400 cells, with 196 DP16KD and 50,365
flip-flops. The register file and the output link report about 290 cells of their own
(``runs/eth-ooc.rst``, ``runs/output-lanes-ooc.rst``), which puts this side near 1,070.

Sharing a checker between two links
-----------------------------------

Two links of a side can share one checker because each link brings at most two
characters in five ``sclk_link`` cycles. In the shared checker the links take turns, one
per cycle. The state of the link whose turn it is sits in a front register, is checked
there together with the link's waiting character, and goes to a back register, while the
other link's state moves from back to front. A character waits one or two cycles for its
link's turn. A fall of the link's active level or a start toggle that comes before the
character is applied ahead of it, and one that comes with or after it is applied behind
it. Each link keeps its own block position, drop flag and clear flag. A take must fall in
the link's own turn, because the offer is formed from the checked state. That holds with
a turn toggle that runs from configuration like the store's round, because a visit lasts
27 cycles and the store takes links 0 and 2 in odd cycles and links 1 and 3 in even ones.

Three versions were synthesized alone with the flow's steps above. The first is the
design just described. The second keeps each link's state in registers of its own and
reads the link of the turn through a multiplexer. The third shares only the pending
counts, with their bit count and adders, and leaves the lock, the window and the
sequence of each link on its live characters.

.. list-table:: Two links, synthesized alone
   :header-rows: 1

   * - Checkers
     - LUT4
     - CCU2C
     - Flip-flops
     - TRELLIS_COMB
   * - two ``link_checker`` (2 x 106)
     - 172
     - 14
     - 148
     - 212
   * - one shared, state in turns
     - 189
     - 7
     - 178
     - 209
   * - one shared, own registers and a multiplexer
     - 232
     - 7
     - 178
     - 252
   * - shared pending counts only
     - 209
     - 7
     - 176
     - 229

.. list-table:: Maximum frequency of ``clock`` after routing, out of context (MHz, target 80)
   :header-rows: 1

   * - Checkers
     - Seed 1
     - Seed 2
     - Seed 3
   * - one ``link_checker``
     - 126.52
     - 126.07
     - 111.10
   * - one shared, state in turns
     - 103.05
     - 95.69
     - 104.23

Sharing saves the seven CCU2C of one checker and nothing else. The checker's logic is
shallow, about one LUT4 per state bit besides the bit count, so the multiplexer that
brings the link of the turn to the shared logic costs about as much as the logic it
shares. State that takes turns must be held by a LUT in every turn without a character
(three turns in five), where a checker of its own uses the flip-flops' enable. The best
version saves 3 cells per pair, about 12 in the tile, far from the 300 that were
estimated. The shared checker meets 80 MHz on all three seeds, and its worst path (seed
2, 10.45 ns of which 7.54 ns is routing) runs from a waiting character through the
compare, the bit count and the bit error adder into the back register.

The version with the state in turns was compared with two copies of ``link_checker`` in
a testbench of its own that is not kept, over 400,000 cycles for each of seeds 1 to 3,
with random characters, errors, link falls, test bits and takes in each link's turn. The
totals of the offers were equal for both links on every seed while no test was started.
With a start every 3,000 cycles on average they were not (seeds 1 to 5). A character that
arrives in the cycle of a take is offered by ``link_checker`` at once, but by the shared
checker at the next take, so a start before that take discards it. The shared checker
counted 27 to 38 characters fewer per link, and a few bit errors and losses fewer.

The RTL was therefore left unchanged, and the receiver side still adds more than its
share of 1,000 cells. ``make pack`` of commit 9b39e87, which has the same RTL, gives
71,061 ``TRELLIS_COMB`` (85.0 %), 50,347 flip-flops and 196 DP16KD. The shared versions were not run in ``link_receiver_tb`` or the
top-level testbench, and the store was not given the turn toggle. The second and third
versions were not simulated.

What was not checked
--------------------

Hold times, the IDDRX2F capture and the clock crossings were not analysed in these runs.
``trigger_core`` and ``rich_tile`` were not placed alone, because each is most of the
tile; their changes are the stores' register stages, the count of events inside the core
and wiring.
The counts of the whole tile come from ``nextpnr-ecp5 --pack-only``, without placement.
The stores sit beside the receivers in these runs only as far as the placer put them;
their routes to the core registers are seen first in the next full run.
