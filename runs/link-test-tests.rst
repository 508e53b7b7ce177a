Link test mode tests
====================

The link test mode is checked against the specification (section Link test mode and the
register rows of ``LINK_TEST``, ``TEST_COUNT``, ``STATUS`` bit 24 and ``CONTROL``) by two
unit testbenches and five directed tests of the top-level testbench. The figures below
were taken on commit 7289b83, which holds the RTL of the link checkers, the count stores
and the register file, with ``make -s -f sim/units.mk BUILD=<folder>`` for the unit
testbenches and ``make -s -f sim/sim.mk BUILD=<folder> all SIM_JOBS=3`` for the top level.

Pattern sender and checker model
--------------------------------

``links_tb_pkg`` holds the testbenches' own PRBS-7 pattern, written from the
specification, and a model of the checker. The sender starts from a chosen state with a
K28.5 and numbers its data characters from zero, and a test puts faults at chosen
numbers: bits flipped in the byte, a code error, a K28.5 in place of the character, or a
slip, where the character is not sent. A code error is sent as a code group of five ones
that is no character, so the running disparity stays as it was at both ends, chosen among
fourteen so that it makes no comma with its neighbours off the character grid. The first
bytes from the lanes' starting states (02 0C 28 F2 from 0x7F, 63 4B B9 95 from 0x6F)
were worked out by hand from the generator rule and agree with the package.

The model counts characters, decoded-bit errors, losses and drops as the specification
gives them. Where the specification leaves a choice open the model takes one reading,
and the RTL agrees with it in every run: an unlocked checker does not advance its
sequence on a code error or a K-code other than K28.5, the mismatch that unlocks the
checker does not seed it, and a start toggle clears the counts but leaves the lock.

Unit testbenches
----------------

``link_receiver_tb`` gained a pattern line and a count store of the receiver's side,
which it reads as the core's reader does: a snapshot request, then the halves of the six
words. Every read is compared with a model fed with the decoded characters, the up level
and the synchronized test bit inside the receiver, and must equal the model's counts of
one link cycle between 2 us before the request and the store's done, all fields
together. A second model fed with the characters sent gives the counts of the faults
independently of the receiver.

.. list-table::
   :header-rows: 1

   * - Phase
     - Checked
   * - test bit set on idles, then the sender switches on a link that is up
     - locked, 2,098 characters, no error
   * - seven bytes with 20 bits flipped, a code error, a comma in a data position
     - 34 bit errors = 20 + 8 + 6 for the comma against the byte it replaced, 9 mismatches
   * - a slip of one character
     - one loss, the lock regained, bit errors as the sent stream gives them
   * - four code errors within 256 characters, then a link reset
     - one drop each, the link up again on the pattern and the checker locked
   * - core reset
     - counts unchanged
   * - six frames sent with the test bit set
     - no frame counted, no word at the FIFO; the checker loses its lock on them
   * - a 200-hit frame in progress when the bit arrives, one frame after it
     - the first released and read out whole, the second not taken
   * - a new test on idles, then the pattern; the bit cleared
     - counts from zero; counts kept and unlocked after the bit clears
   * - counts deposited near their limits (``store.memory``, words 0 to 6 of the link)
     - characters wrap from 2^40 - 512, bit errors saturate at 2^32 - 1, losses and drops
       at 65,535

The snapshots lay at most 489 ns behind the store's done. The run takes 16 s after a
build of about 4.5 minutes. ``link_up`` rose 25 times, and the longest time from a link
reset or a fall of up to up is now 409.4 us, where the specification's section Link
receiver quotes 393 us: a link that comes up on the pattern waits for 16 commas that
come one in 32 characters.

``output_link_tb`` compares every code group of each lane in test mode with the
specification's stream from the lane's starting state under the line's running
disparity, 3,404 to 3,408 characters per lane, and checks that a new start toggle of
lanes 1 and 2 restarts only those lanes, that a link reset restarts all four, that a
cleared bit returns a lane to idles, and that ``lane_test_seen`` follows the bits within
20 link cycles. The bits are set at 14 points 4 link cycles apart inside a frame of eight
rings: every frame leaves whole and each lane's pattern begins after its end marker.
``results_empty`` is high with the crossing empty and never high for two cycles while a
frame is written or a word waits on the read side.

Top level
---------

Output lanes 0 to 3 are looped into links 1, 3, 5 and 7 through a transport delay of
40.5 bit times, and the link model drives the other links. The lane receiver checks each
lane's pattern from its starting state. A loop can replace a data character of the
pattern by one with masked bits when the running disparity after it stays the same, so
only the masked bits differ at the link. A model of the checker on every link takes the
characters that reach its pin, and each snapshot must lie between the model's count
10.5 us before the request left the host and its count at the reply.

.. list-table::
   :header-rows: 1

   * - Test
     - Content
     - Figures
   * - ``link_test_loop``
     - all twelve bits set with the links up on idles; the link model switches after the
       write; 430 us without error; 12 masks on the loop of lane 2 and 7 bits, a code
       error and a comma from the sender of link 2; the bits cleared
     - 10,928 to 11,648 characters per link at 430 us, no error; 35 and 19 bit errors
       counted exactly; 14,557 pattern characters per lane; counts kept and unchanged
       20 us after the test; 24 snapshots within bounds
   * - ``link_test_resets``
     - 7 bit errors on link 2 and 5 on link 3, then a core reset, a left link reset, an
       Ethernet reset and a clock loss of 40 us, each read after
     - ``LINK_TEST`` reads 0x0FFF0FFF after each; bit errors 7 and 5 throughout; drops 2
       on links 0 to 3 and 1 on links 4 to 7; no loss; characters grow at every step;
       the lanes start again after each of the 2 releases of the right link domain
   * - ``link_test_refused``
     - the case ``back_to_back`` runs; the run stops once ``LINK_COUNT`` shows every frame
       taken, and ``LINK_TEST`` with the lane bits is written in the same request and
       every 2 us after
     - stop at 697.4 us with 2 frames out and bit 24 set; 4 refusals; accepted at
       723.7 us, after the last frame ended at 719.7 us; all 4 frames equal to the model's;
       patterns from 723.5 us
   * - ``link_test_run_refused``
     - run start with a link bit, a lane bit and all bits set; bits cleared and the run
       started in one request; lane 0's seen bit forced at the output link
       (``output_lanes.lane_test_seen``)
     - refused with status 2 while a bit is set or seen; with no bit seen on either side
       of the start it is accepted
   * - ``link_test_snapshot``
     - links 0 and 2 in test mode; six reads of every link; word 2 read alone before and
       after a snapshot of another link; words 6 and 7 and a write; a new test with a
       read in the same request and one 10 us later
     - every snapshot held all characters that reached the pin up to 3.0 us after its
       request left; 9 bit errors, then 9 from the old snapshot and 17 from a new one;
       status 3; 8 and 385 characters of the new test with no error

The five tests take 14 to 46 s each. With them the top-level testbench gave
``50 passed, 0 failed, 1 known failure`` (``reset_right``, listed before) in 8.6 minutes
on three jobs, every committed ``expected.txt`` unchanged.

Faults planted
--------------

Each check was seen failing once on a copy of the RTL of commit 9a80e4f with one change,
built and run outside the repository (the RTL changed afterwards only in the widths of
the pending bit errors and the reader's waits):

.. list-table::
   :header-rows: 1

   * - Change
     - Run
     - First failure
   * - ``held`` of the register file forced low
     - ``link_test_refused``
     - no event held at the stop, lane 0 sends a comma at pattern position 16
   * - run start refused on the written bits only, not the seen ones
     - ``link_test_run_refused``
     - run start while lane 0 still sees its bit: status 0
   * - words 1 to 5 read from the last snapshot of any link
     - ``link_test_snapshot``
     - word 2 of link 0 after a snapshot of link 2: 0 bit errors, 17 expected
   * - no drop counted in the checker
     - ``link_test_resets``
     - link 0 after the left link reset: 0 drops, 1 expected
   * - a code error counted as 7 bits
     - ``link_test_loop``, ``link_receiver_tb``
     - link 2: 18 bit errors, 19 expected; 33 against the model's 34
   * - the seventh mismatch of a window unlocks
     - ``link_receiver_tb``
     - the slip: 64 bit errors against the model's 68
   * - the checker advances its sequence unlocked instead of seeding it
     - ``link_receiver_tb``
     - no lock after the switch to the pattern (review row L2)
   * - the parser starts frames in test mode
     - ``link_receiver_tb``
     - frame word at the FIFO while the parser is held
   * - losses and drops do not saturate
     - ``link_receiver_tb``
     - 0 losses after the limit, the model 65,535
   * - a lane's starting state 0x7E - 16 k
     - ``output_link_tb``, ``link_test_loop``
     - first character after a comma is not the first of its pattern
   * - a lane takes its bit in any slot
     - ``output_link_tb``
     - frame not received, pattern begun inside the frame
   * - no restart on a new start toggle
     - ``output_link_tb``
     - lane 1 started 0 times on its new test

The frame-taking check of ``output_link_tb`` first set the bits at 3 + 23 k link cycles
into the frame, and the lane that takes its bit in any slot passed. The points were moved
4 cycles apart inside the frame's 55 cycles, and it fails.

Failures on the way
-------------------

A delayed non-blocking assignment (``<= #(delay)``) first formed the loop. In Verilator it
lost edges of the pattern, the looped links saw code errors from the lanes' switch on and
went down, while the lane receiver read the lanes without error. The loop now keeps its
edges in a queue. ``link_test_refused`` first stopped the run 3 us after the last frame of
the case had left the link model. The builder takes the frames of the four back-to-back
events only as the planes take their hits, so frames still in the FIFOs would have been
discarded by the stop; the run now stops when ``LINK_COUNT`` shows every frame taken. On
the RTL before its hand-over, ``STATUS`` bit 24 was clear with four events in the tile,
the write was accepted and the lanes sent their pattern in place of the results, which the
test reported; the RTL handed over passes.

Not checked
-----------

The counts of a run across the 2^40 wrap and at saturation are checked in the unit
testbench only, where they are deposited into the store. At the top level the characters
are checked against the bounds of a snapshot, not to the character. The far end of a lane
that is not reset with it (a lane whose right link domain is reset while the link it is
looped into stays up) is not run, so the loss of lock that a restarted lane causes there
is not checked. The outcome of results reaching a lane in test mode is not specified and
not run, because the register rules keep them apart. The netlist build of the top-level
testbench, the four-state run and the host runs were not run with these changes; the host
testbench was built.
