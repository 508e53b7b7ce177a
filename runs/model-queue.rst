Event queue estimate
====================

The queue estimate of the budgets comes from this run of the event-level queue model at
the default ring extraction settings (peak 6, ring 6, strip 12).

Command::

    python3 -m model.queue

The model draws 4,000 events from the event generator (seed 2000), runs the ring
extraction on each for its kept hits, candidates and rings, and resamples them for one
million Poisson arrivals at 40 kHz. Stage times in core cycles: vote 12 per kept hit plus
a drain of 12, scan 256 plus 12, arbiter 48 plus ``ceil(hits / 16)`` per live candidate
per pass, receiver latency 24, output frame ``(4 + 2 words)`` characters at 24
Mcharacters/s plus 75. The builder time-out never fires because every board sends every
frame.

Output::

    model sample: 4000 events, mean kept hits 33.20, candidates 10.21, rings 2.06, busiest link 9.36 hits
    events 1000000 at 40 kHz, seed 2000
    bank occupancy 36.3 %
    latency from last hit: mean 18.65 us, 99.9th percentile 61.53 us, max 105.05 us
    results past 100 us: 3 (3.00e-06)
    results flagged late (age from close > 7350 cycles): 1
    worst link fifo 93 of 512 words, worst hit store 283 of 512 hits, dropped 0
    four back-to-back 64-hit 4-ring events, spread over 8 links: last result after 64.99 us, link fifo 27 words, hit store 128 hits, dropped 0
    four back-to-back 64-hit 4-ring events, all on one link: last result after 74.32 us, link fifo 65 words, hit store 128 hits, dropped 0
    elapsed 102 s

.. list-table::
   :header-rows: 1

   * - Quantity
     - Target
     - Peak 5 (first run)
     - Peak 6 (defaults)
   * - bank occupancy
     - at most 40 %
     - 36.3 %
     - 36.3 %
   * - mean latency
     -
     - 19.57 us
     - 18.65 us
   * - 99.9th percentile latency
     -
     - 62.40 us
     - 61.53 us
   * - results past 100 us
     - under 0.1 %
     - 4e-6
     - 3e-6
   * - dropped events
     - 0
     - 0
     - 0

The first run was made with a peak threshold of 5, which gave 17.1 candidates per event
against 10.2 at 6 and lengthened the arbiter. All targets are met in both.

The late flag counts the age from the close, so of the 3 results past 100 us from the last
hit only 1 was flagged. The link frame time before the close is not seen by the builder,
which the budgets record. The model is event-level: it does not simulate bank stalls, the
time-out, link errors or the clock-crossing FIFOs cycle by cycle, and the stage latencies
are estimates to be replaced by the RTL's when it exists.

Rerun with the stage times measured on the RTL
----------------------------------------------

The first estimate used planned stage times. The RTL measured a peak-finder walk after
the scan that grows with the event (131, 731 and 4,071 cycles at 32, 64 and 128 hits,
``runs/peak-scan-ooc.rst``) and an arbiter about 50 cycles slower per typical event than
assumed (``runs/arbiter-ooc.rst``). ``--measured`` puts both into the model: the walk as a
quadratic through the three measurements, the arbiter as the fit of its testbench (3
cycles per candidate, rows x live candidates + 13 per pass, 9 + rows per ring, 6 to
emit), and the two snapshot halves, so that a scan waits only for the walk before the
last one.

Command::

    python3 -m model.queue --measured

Output::

    bank occupancy 36.6 %
    latency from last hit: mean 24.53 us, 99.9th percentile 107.06 us, max 177.27 us
    results past 100 us: 1601 (1.60e-03)
    results flagged late (age from close > 7350 cycles): 1434
    worst link fifo 108 of 512 words, worst hit store 390 of 512 hits, dropped 0
    four back-to-back 64-hit 4-ring events, spread over 8 links: last result after 76.53 us
    four back-to-back 64-hit 4-ring events, all on one link: last result after 85.87 us

With the measured times the late fraction is 0.16 %, above the 0.1 % target; occupancy,
buffers, drops and the four back-to-back events stay inside their targets. The late
results are the events of 60 hits and more, whose walk grows with the square of the hit
count. The walk visits every cell at or above the threshold in every plane, and a large
event has many; a walk engine per plane, or a higher peak threshold for large events,
would shorten it. Neither was made.
