Model checking
--------------

The link protocol at the event builder and the vote read-modify-write pipeline of a
plane are checked with two Murphi models in ``formal/``, explored exhaustively by rumur.
``make model`` runs ``make -C formal``, which checks each model and then each of its
weakened variants. The design (variant 0) must pass, and every variant must fail with
its own property. Either outcome otherwise fails the target, and so does a run that
takes longer than 300 s. The variants keep each counterexample that the models found,
and each has a directed RTL test.

Link protocol at the builder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``formal/builder_protocol.m`` holds the boards, the link FIFOs and the builder rules of
the event builder section. Boards send one frame per trigger, in trigger order. A frame
can be lost on the way or dropped whole by a full FIFO, a board can fall silent for good
while its link stays aligned, ``link_up`` can fall and rise on any link, and after every
link is down the boards can return any number of events later. The builder examines the
head of each FIFO, takes, discards or keeps frames by the signed difference, closes
events when every waited link is in or on the time-out, counts misses up to
``LOSS_LIMIT``, reactivates links and adopts the smallest returning number when no link
is active.

.. list-table:: Size of the link protocol model
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - links
     - 3, symmetric
     - 8
   * - FIFO
     - 2 whole frames
     - 512 words
   * - event numbers
     - modulo 8 for the builder, modulo 16 for the checks
     - modulo 2^16
   * - ``LOSS_LIMIT``
     - 2
     - 4 (register)
   * - silent boards
     - at most 1
     - any
   * - trigger lead
     - 3 events over the builder and over the oldest frame in flight
     - unbounded

The model checks the following properties.

* Data. A frame is taken only into its own event, compared with the full number so
  that an aliased number is caught, and no link gives two frames to one event.
* Order. The next event is always newer than the one that closed, so events leave in
  increasing order and never twice.
* Ownership. A frame in flight lies within half the builder's number range of the
  current event, every FIFO holds increasing numbers, and an event that holds a frame has
  its time-out running.
* Progress. From every reachable state a close is reachable (a rumur liveness
  property), and no state is stuck. The case of every link lost in the middle of a frame,
  with the boards returning many events later, is part of this: the builder adopts the
  returning numbers and closes events again.

The model leaves out hits, the channel map, the spy tap, the counters, the dropped bit
and the run bit, whose effect on the builder is that of every link going down. Time is
not modelled. The time-out can expire at any moment after it starts, which covers every
``EVENT_TIMEOUT`` and every frame delay. The receiver releases only whole good frames,
so a frame cut by a link loss is a lost frame. Numbers are stored relative to the next
trigger to remove the translation symmetry. While nothing is in flight and no event is
open, the builder's number is carried along with the trigger once it lags by three
events. This stands for the real builder, which closes the events of that gap on the
time-out once frames return.

The model settled the following points, which the event builder section states as
rules. A link is waited for in an event when it was active at the event's start or was
taken in by adoption. A reactivated link delivers a frame for the current event if it
has one, but the close does not wait for it. The close condition ignores links whose
``link_up`` is low, so an event in which every link is lost closes at once with the
frames it has. Frames at the head of a link whose ``link_up`` is low, or while the run
bit is off, are discarded and never reactivate the link. When no link is active and no
event is open the builder stops comparing with its old number, which after a long outage
can be more than half the range away, and adopts instead.

.. list-table:: Link protocol counterexamples
   :header-rows: 1

   * - Variant
     - Weakened rule
     - Failure
     - RTL test
   * - 1
     - no time-out
     - liveness: a silent board on an aligned link holds the event open for good
     - ``builder_silent_link_timeout``
   * - 2
     - a frame newer than the current event is taken instead of kept at the head
     - data: frame taken into another event
     - ``builder_frames_out_of_order``
   * - 3
     - event numbers compared unsigned instead of by signed difference
     - order: after the number wraps an event closes behind its predecessor
     - ``builder_number_wrap``
   * - 4
     - no adoption, the builder keeps comparing with its old number
     - ownership: after an outage the returning frames lie outside half the range of the
       builder's number
     - ``builder_all_links_return``

Vote pipeline
~~~~~~~~~~~~~

``formal/vote_pipeline.m`` follows one plane cycle by cycle: the lane output register,
the skid buffer and the four loop stages of every bank, the bank contents, the
forwarding compare, the hold, the end of the vote and the scan with its clear behind.
The lane votes of each cycle are chosen freely, which covers every pattern and every
rotation, so lane ``l`` feeds bank ``l``. The stalls of each bank are also free.

.. list-table:: Loop timing assumed by the vote pipeline model
   :header-rows: 1

   * - Cycle
     - Stage
     - Action
   * - ``t``
     - read
     - address on EBR port A, latched at the end of the cycle
   * - ``t + 1``
     - EBR output
     - data out (no output register), forwarding selects the newest count
   * - ``t + 2``
     - add
     - count + 1 registered
   * - ``t + 3``
     - write
     - count written on port B at the end of the cycle, seen by a read latched from
       the end of ``t + 4``

A read latched on the same edge as a write to its address is taken to return the old
count, so the EBR output stage compares its address with the add stage, the write stage
and the write of the previous cycle, newest first, and forwards that count. A vote moves
from the lane output register straight into the read stage when its skid buffer is empty
and its bank is ready. Otherwise it waits in the skid buffer, and the lanes hold while
any skid buffer is occupied, which needs two entries per bank. The scan reads an address
in cycle ``s``, writes zero on port B in ``s + 1`` and presents the count in ``s + 2``.
Voting resumes after ``scan_own`` falls and the last clear has landed.

.. list-table:: Size of the vote pipeline model
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - banks per plane
     - 2
     - 16
   * - addresses per bank
     - 2
     - 256
   * - ``VOTE_CYCLES``
     - 2
     - 4 to 16
   * - hits per event
     - up to 2
     - up to 128
   * - skid buffer
     - 2 entries
     - as built
   * - count
     - modulo 8, at most 4 votes per bank and event
     - 8 bits

The model checks that the scan reads for every cell exactly the number of votes the
event sent to it (data), that no vote is in flight once the scan owns the banks and none
is written during the scan (finding O3 of the design review), that no skid buffer
overflows, and that every event reaches its scan (progress).

It leaves out the pattern tables and the rotation, the hit FIFO depth, the clear sweep
after reset (the start state is swept), the other seven planes and the peak finder. The
end of the vote that it checks is the one in the radius plane section: the last beat
read, and no vote left in the lanes, the lane output registers, the skid buffers or the
read, output, add and write stages. The register that holds the write of the previous
cycle need not be empty, because the scan starts one cycle after ``vote_done`` at the
earliest.

.. list-table:: Vote pipeline counterexamples
   :header-rows: 1

   * - Variant
     - Weakened rule
     - Failure
     - RTL test
   * - 1
     - ``vote_done`` looks only at the lanes and the skid buffers
     - the scan starts with votes in the loop stages, which land after the clear
     - ``plane_vote_done_drain``
   * - 2
     - no compare with the write of the previous cycle
     - a second vote three cycles behind the first to the same cell reads the count
       before the first write and one vote is lost
     - ``plane_vote_spacing``
   * - 3
     - skid buffer of one entry
     - two stalled cycles in a row overflow the skid buffer
     - ``plane_bank_stall_hold``

The test ``plane_vote_spacing`` sends pairs of votes to one cell at spacings of 1 to 5
cycles. The test ``plane_vote_done_drain`` ends an event with a hit whose last vote is
issued in the last cycle of the hit and checks the count of that cell in the scan and
zero in the next event, as in finding O3. The test ``plane_bank_stall_hold`` stalls one
bank for two and more cycles in a row while all lanes vote.
