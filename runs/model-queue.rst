Event queue estimate
====================

The queue estimate of the budgets comes from this run of the event-level queue model at
the default settings (peak threshold 6, ring threshold 6, strip width 16), at commit
a83bbbb.

Command::

    python3 -m model.queue

The model draws 4,000 events from the frozen generator (seed 2000) and resamples them
for one million Poisson arrivals at 40 kHz (seed 2001). For every event it takes from the
model the kept hits, the candidates sent and kept, the rings taken and reported, the hits
per board, the flagged cell-planes of every tile after the suppression inside the tile
(``walk_counts``) and the candidates in the order the peak finder sends them. The stage
times, in core cycles, are those of the RTL:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Source
   * - link frame
     - 8 + 4 per hit characters at 24 Mcharacters/s, 2 idles between frames
     - link frame format
   * - receiver to the builder's take
     - 24
     - planned, unchanged
   * - adoption, first event of a run only
     - no take until ``EVENT_TIMEOUT`` (1,875) after the first frame reaches the builder,
       then 4 per frame and one per hit
     - event builder, ``back_to_back``
   * - vote
     - 12 per kept hit + 12, from the first frame with hits, never ahead of the hits taken
     - plane 6 of the default radii, ``back_to_back_running``
   * - scan
     - 268, two snapshot halves
     - ``peak_scan`` and the plane latency
   * - walk
     - 16 + sum over tiles of max(f, 2) + 31 + candidates + 1, plus 257 while the next
       scan writes before the last read
     - ``sim/tb/peak_scan_timing.py``, worst difference 7.9 % on 46 walks
   * - candidate intake
     - 3 per kept beat, 1 per dropped beat, 33 more after each replacement in a full list
       of 32, two buffers
     - ``arbiter_candidates``
   * - arbiter
     - ``arbiter_cycles_measured``: 12 + 4 per candidate + one per row of every candidate
       recounted in a pass + 24.5 per pass + 3.75 per row of every taken ring
     - fit of the arbiter testbench (``runs/arbiter-ooc.rst``)
   * - output frame
     - (4 + 2 words per ring) characters at 24 Mcharacters/s + 3
     - output frame format, ``back_to_back``

The scan of an event starts when its vote has ended and the walk of the event two before
has made its last read. Its walk starts when its scan has ended and the arbiter has taken
every candidate of the event before. Latency runs from the event's last hit word at the
receiver pins (the latest stamp over its frames) to the end of its output frame, and a
result is flagged when the age of its stamp reaches 98 us as the output link loads its
header. The builder's time-out never fires, because every board sends every frame.

Output::

    model sample: 4000 events (seed 2000, peak threshold 6), mean kept hits 33.20, candidates sent 11.53, kept 10.21, rings 1.80, busiest link 9.36 hits
    walk alone: mean 95, 99.9th percentile 658, max 1066 cycles; flagged cell-planes mean 34.1; candidate intake mean 56, max 865 cycles
    arbiter cycle function: arbiter_cycles_measured
    events 1000000 at 40 kHz, seed 2001
    bank occupancy 36.4 %
    latency from the last hit word: mean 19.33 us, 99.9th percentile 79.67 us, max 124.72 us
    latency from the event time: mean 20.99 us, 99.9th percentile 83.91 us, max 128.77 us
    results past 100 us: 43 (4.30e-05), flagged late 53, late and not flagged 0
    walk from the end of the scan to the last beat taken: mean 178, 99.9th percentile 2246 cycles; held by a scan 19763 walks, mean 238 cycles
    worst link fifo 88 of 512 words, worst hit store 396 of 512 hits, dropped 0
    burst, four overlapping rings, four times: results after 35.9, 45.5, 55.0, 64.6 us from the last hit word (39.9, 53.9, 67.9, 81.9 from the event), walks 910, 910, 910, 910 cycles, dropped 0
    burst, four overlapping rings, four times, all on one board: results after 37.5, 40.4, 43.3, 46.2 us from the last hit word (48.2, 62.2, 76.2, 90.2 from the event), walks 910, 910, 910, 910 cycles, dropped 0
    burst, rings 4 to 5 cells apart, four events: results after 33.0, 45.6, 58.2, 67.6 us from the last hit word (37.0, 51.7, 67.4, 79.7 from the event), walks 643, 693, 824, 620 cycles, dropped 0
    burst, rings 4 to 5 cells apart, four more: results after 35.3, 48.7, 58.4, 73.1 us from the last hit word (39.0, 55.3, 67.6, 84.2 from the event), walks 714, 885, 609, 961 cycles, dropped 0
    burst, four rings anywhere, four events: results after 29.7, 40.7, 50.2, 63.3 us from the last hit word (32.2, 44.6, 56.5, 71.4 from the event), walks 319, 249, 197, 199 cycles, dropped 0
    burst, back_to_back, builder running: results after 36.0, 45.8, 57.1, 67.3 us from the last hit word (39.7, 52.0, 67.2, 80.1 from the event), walks 844, 400, 804, 723 cycles, dropped 0
    burst, back_to_back, opening the run: results after 60.2, 69.9, 81.3, 91.4 us from the last hit word (63.9, 76.2, 91.3, 104.2 from the event), walks 844, 400, 804, 723 cycles, dropped 0
    elapsed 251 s

The bursts are four back-to-back copies of the stored events of four 64-hit rings
(``tests/cases/peak_scan/events.txt``) arriving together, with the boards of the default
channel map, and the four events of the top-level case ``back_to_back``. All but the last
meet a builder that has already adopted. Every target is met.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Target
     - Planned stage times
     - Walk quadratic in the hits
     - Commit 507d609
     - This run
   * - bank occupancy
     - at most 40 %
     - 36.3 %
     - 36.6 %
     - 36.2 %
     - 36.4 %
   * - mean latency
     -
     - 18.65 us
     - 24.53 us
     - 21.62 us
     - 19.33 us
   * - 99.9th percentile latency
     -
     - 61.53 us
     - 107.06 us
     - 83.49 us
     - 79.67 us
   * - results past 100 us
     - under 0.1 %
     - 3 in 10^6
     - 1,601 in 10^6
     - 70 in 10^6
     - 43 in 10^6
   * - late and not flagged
     - 0
     - 2 in 10^6
     - 167 in 10^6
     - 0
     - 0
   * - dropped events
     - 0
     - 0
     - 0
     - 0
     - 0
   * - fourth result of four 64-hit events
     - 100 us
     - 65.0 us
     - 76.5 us
     - 67.2 us (84.5 us from the event)
     - 64.6 us (81.9 us from the event)

The first two columns are the earlier records at commit f98c6a6 (``python3 -m
model.queue`` and ``--measured``, a live pattern count arbiter); their results late and
not flagged were counted jointly from the same simulations with the model of that
commit. They counted latency from
the event time, took one walk time per hit count, left out the hold of the walk and the
arbiter's intake, ran the burst with 20 candidates per event spread evenly over the boards,
and flagged from the age since the builder's close. With the hit-sharing arbiter and the
walk still quadratic, 0.22 % of the results were later than 100 us (commit 754851c).
The third column is the run of commit 507d609, which the same command repeats unchanged
on commit c4e8fb5. It started the vote at the close and added a planned 75 cycles to the
output frame. Its burst figures assumed a running builder throughout.

Against the top-level testbench
-------------------------------

The top-level case ``back_to_back`` sends four events of 64 hits and four rings back to
back. ``make -f sim/sim.mk BUILD=build SIM_JOBS=2 build/sim/results/back_to_back.exit``
passes on commit c4e8fb5 with a longest latency of 90.47 us. With the stage monitor below
and ``+latency_file`` the testbench gives 59.46, 69.84, 80.22 and 90.47 us from the last
hit to the trailer end. The model of commit 507d609 gave 39.8, 49.5, 60.9 and 71.0 us for the same events.
The first result was already 19.7 us later than modelled, and the gap stayed between
19.3 and 20.3 us. The later commits leave the RTL unchanged.

The cause is the builder's adoption window. The case sends its burst as the first traffic
of the run, so the builder has no active link when the first frame arrives. It then
adopts the smallest event number among the frames that arrive within one time-out of the
first (event builder, ``EVENT_TIMEOUT`` of 1,875 cycles or 25 us by default) and takes no
frame before. The first frame of the burst ends 0.34 us after the start and the first
take follows at 25.63 us, when the last frame of the fourth event (13.09 us) has long
arrived. The first vote therefore starts 21.5 us later than modelled, and because the
banks then stay busy through the burst, every later event inherits the delay. The model
left the adoption out and assumed a builder that was already running. The RTL does what
the specification states, so it is unchanged.

Two smaller errors of the model appeared in the same comparison. The model started the
vote of an event at its close, while the planes vote each frame's hits as soon as the
builder takes the frame. And the planned 75 cycles after the output frame's character
slots are 3 in the RTL, since the trailer ends 703 to 716 ns after the last result word
for frames of four rings, of which 667 ns are the frame's slots. The model now adopts
the first event of a run when asked to (``simulate(..., adopt=True)``), votes from the
first frame with hits, never ahead of the hits taken, and ends the output stage 3 cycles
after the slots. The 40 kHz run does not adopt, since a run adopts only its first event.

The stage times were read from a monitor included in a copy of ``sim/tb/tile_tb.sv`` and
built like ``sim/sim.mk`` builds the testbench. It printed each builder take and close,
the first vote issue and the ``vote_done`` of every plane, the scan, walk and candidate
beats of the peak finder, the arbiter's states and result words and the output link's
header load, through hierarchical references, and ran ``+test=plain +case=back_to_back``
and ``+case=back_to_back_running`` with ``+latency_file``. The monitor is not committed.
Times are in us from the start of the first frames of the burst (1,200 idles after the
streams start). Plane 6 is the slowest plane and ends every vote.

.. list-table:: ``back_to_back``, stage times of the four events (us)
   :header-rows: 1

   * - Stage
     - Testbench
     - Model, commit 507d609
     - Model, this run
   * - last hit word at the pins
     - 3.92, 6.50, 10.25, 13.00
     - 3.71, 6.29, 10.04, 12.79
     - 3.71, 6.29, 10.04, 12.79
   * - first vote
     - 25.82, 39.72, 53.56, 67.41
     - 4.32, 18.29, 32.27, 46.24
     - 25.65, 39.63, 53.60, 67.57
   * - vote done
     - 36.20, 50.04, 63.88, 77.74
     - 14.72, 28.69, 42.67, 56.64
     - 36.05, 50.03, 64.00, 77.97
   * - scan end
     - 39.70, 53.54, 67.38, 81.23
     - 18.29, 32.27, 46.24, 60.21
     - 39.63, 53.60, 67.57, 81.55
   * - last candidate taken
     - 50.46, 58.28, 77.55, 90.34
     - 29.55, 37.60, 56.96, 69.85
     - 50.88, 58.93, 78.29, 91.19
   * - arbiter start
     - 50.48, 63.48, 77.58, 90.58
     - 29.55, 41.85, 56.96, 69.85
     - 50.88, 63.18, 78.29, 91.19
   * - last result word
     - 62.67, 75.63, 89.77, 102.75
     - 41.85, 54.15, 69.26, 82.15
     - 63.18, 75.48, 90.59, 103.49
   * - trailer end
     - 63.38, 76.34, 90.47, 103.47
     - 43.51, 55.81, 70.93, 83.82
     - 63.89, 76.19, 91.30, 104.19
   * - latency from the last hit
     - 59.46, 69.84, 80.22, 90.47
     - 39.80, 49.52, 60.88, 71.03
     - 60.18, 69.90, 81.26, 91.40

The builder closes the events at 27.00, 34.63, 48.39 and 62.37 us. The later closes wait
for room in the plane hit FIFOs, where the hit beats of the last three events wait 563,
979 and 974 cycles. The model does not follow this hold, but the votes of those events
wait for the scan before them in any case, so the hold does not reach the results.

The new top-level case ``back_to_back_running`` sends the same four events 100 us after
one event of two rings, so they meet a running builder. ``make -f sim/sim.mk BUILD=build
SIM_JOBS=1 SIM_ARGS=+latency_file=FILE build/sim/results/back_to_back_running.exit``
passes at commit 4a4e5f4 and gives 35.34, 45.67, 56.09 and 66.30 us, 24.1 us less for the
first event than when the burst opens the run.

.. list-table:: Latency of the four events from the last hit (us)
   :header-rows: 1

   * - Burst
     - Testbench
     - Model, commit 507d609
     - Model, this run
   * - ``back_to_back``, opening the run
     - 59.46, 69.84, 80.22, 90.47
     - 39.80, 49.52, 60.88, 71.03
     - 60.18, 69.90, 81.26, 91.40
   * - ``back_to_back_running``, builder running
     - 35.34, 45.67, 56.09, 66.30
     - 39.80, 49.52, 60.88, 71.03
     - 36.04, 45.76, 57.12, 67.26

The model now lies 0.06 to 1.04 us above the testbench on both. What remains is mostly
the walk with the arbiter's intake, whose last candidate is taken 0.4 to 0.9 us later in
the model. The arbiter fit is 0.11 to 0.15 us long per event here, and the arbiter's
load of the next event's hits after a result (66 cycles) is left out.

A burst that opens the run waits up to one ``EVENT_TIMEOUT`` longer than on a running
builder. The bursts of the budgets are given for a running builder, and ``back_to_back``,
which opens the run, still leaves its fourth result 9.5 us inside the limit. The adoption
could end early once every usable link holds a frame at its head, because the boards send
their events in order and no later frame on those links can carry a smaller number. That
would change the specification and was not made.

At commit 4a4e5f4, ``python3 -m pytest -q tests`` gives 101 passed and the one expected
failure, and ``make -f sim/sim.mk BUILD=build SIM_JOBS=2 all`` gives 33 passed, 0 failed,
with ``reset_right`` the listed failure. The long runs, the rate runs and the rest of
``make test`` were not run.

Quality word
------------

The quality word adds two stage times to the arbiter (``quality_cycles`` and
``Stages.quality_loop``, commit ee4e34b). Both come from ``ring_arbiter_tb +serial`` on
1,500 model events at the commits before and after the quality word
(``runs/arbiter-ooc.rst``, Quality word). The final write of the error sums holds the
arbiter's loop for 1.4 cycles on average in an event that takes a ring. The divider holds
only the event's ring words, by 2.2 + 10.1 cycles per reported ring, and the next
event's report waits until those words have left. The same command as above ran at
commit 28427a7 (before) and at ee4e34b (after), 240 s each on one core.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Target
     - Before
     - With the quality word
   * - bank occupancy
     - at most 40 %
     - 36.4 %
     - 36.4 %
   * - mean latency
     -
     - 19.33 us
     - 19.63 us
   * - 99.9th percentile latency
     -
     - 79.67 us
     - 80.31 us
   * - longest latency
     -
     - 124.72 us
     - 125.85 us
   * - results past 100 us
     - under 0.1 %
     - 43 in 10^6
     - 48 in 10^6
   * - flagged late, late and not flagged
     - all late flagged
     - 53, 0
     - 58, 0
   * - ``back_to_back``, builder running
     - 100 us
     - 36.0, 45.8, 57.1, 67.3 us
     - 36.6, 46.4, 57.7, 67.8 us
   * - ``back_to_back``, opening the run
     - 100 us
     - 60.2, 69.9, 81.3, 91.4 us
     - 60.8, 70.5, 81.8, 92.0 us
   * - ``overlap_64`` four times
     - 100 us
     - 35.9, 45.5, 55.0, 64.6 us
     - 36.2, 45.8, 55.3, 64.9 us

Every event of a burst is 0.3 to 0.6 us later by its own divider, and the delays do not
add up along the burst, because the divider works beside the next event's load and
passes instead of on the loop, where its cycles would have added to every later event of
the burst. The other bursts move by the same 0.3 to 0.6 us (``doc/spec/budgets.rst``).

With the quality word::

    latency from the last hit word: mean 19.63 us, 99.9th percentile 80.31 us, max 125.85 us
    latency from the event time: mean 21.29 us, 99.9th percentile 84.61 us, max 129.89 us
    results past 100 us: 48 (4.80e-05), flagged late 58, late and not flagged 0

The top-level cases give the same picture at commit 92bc58f (``make -f sim/sim.mk
BUILD=B SIM_JOBS=1 SIM_ARGS=+latency_file=FILE`` on each result file). ``back_to_back``
leaves its events after 60.05, 70.47, 80.80 and 91.05 us (59.46, 69.84, 80.22 and 90.47
us before) and ``back_to_back_running`` after 35.92, 46.26, 56.67 and 66.92 us (35.34,
45.67, 56.09 and 66.30 us before), every event 0.58 to 0.63 us later. The model lies 0.03
to 1.03 us above the tile on both. The rate runs of the RTL were not repeated with the
quality word.

Peak threshold
--------------

The same model at 200,000 events from a sample of 1,000 (``python3 -m model.queue
--events 200000 --sample 1000 --peak-threshold T``) decided the floor of
``PEAK_THRESHOLD`` (commit 507d609; burst figures from the last hit word):

.. list-table::
   :header-rows: 1

   * - Threshold
     - Candidates sent
     - Walk alone, mean (cycles)
     - Bank occupancy
     - Past 100 us
     - Fourth result of ``overlap_64`` four times
   * - 3
     - 51.6
     - 743
     - 48.7 %
     - 12.7 %
     - 151.4 us
   * - 4
     - 38.0
     - 336
     - 37.9 %
     - 0.37 %
     - 126.4 us
   * - 5
     - 23.0
     - 167
     - 36.8 %
     - 0.026 %
     - 95.1 us (112.4 us from the event)
   * - 6
     - 12.1
     - 96
     - 36.7 %
     - 0.002 %
     - 67.2 us (84.5 us from the event)

Below 6 the walk and the arbiter's intake grow with the candidates, and at 4 the late
fraction exceeds 0.1 %, so writes below 5 are refused.

Not modelled
------------

The model is event-level. It does not simulate bank stalls, the builder's time-out, link
errors, resets, the builder's hold on full plane hit FIFOs or the clock-crossing FIFOs
cycle by cycle, and the receiver latency is a planned figure. The vote from the first
frame and the output figure were compared with the testbench only on the four events of
``back_to_back`` (frames of four rings). The peak threshold figures above were not re-run
with this model. No full-length RTL run of the queue model's events exists.

Slices and quality word together
--------------------------------

``python3 -m model.queue`` at commit d6f5a1b, which carries the walk of the peak finder's
slices (12 cycles more per walk, a scan hold of 264 cycles) and the quality word's stage
times, gave::

    latency from the last hit word: mean 19.80 us, 99.9th percentile 80.56 us, max 126.10 us
    results past 100 us: 50 (5.00e-05), flagged late 60, late and not flagged 0
    walk from the end of the scan to the last beat taken: mean 191, 99.9th percentile 2257 cycles
    burst, back_to_back, builder running: results after 36.8, 46.5, 57.9, 68.0 us
    burst, back_to_back, opening the run: results after 60.9, 70.7, 82.0, 92.1 us

The top-level testbench of the same commit left the last event of ``back_to_back`` after
91.2 us and that of ``back_to_back_running`` after 67.1 us, 0.9 us below the model on both.
