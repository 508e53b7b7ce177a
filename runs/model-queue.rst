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
