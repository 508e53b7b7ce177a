Budgets
-------

The core runs at 75 MHz, so the mean interval between events at 40 kHz is 1,875 core
cycles. The accumulator banks are the shared resource. An event holds them for its vote,
the kept hits times the slowest plane's ``VOTE_CYCLES`` (12, plane 14) plus the drain of
the lanes, skid buffers and loops, and then for the 256-cycle scan. With the model's mean
of 33.2 kept hits that is about 400 + 12 + 268 = 680 cycles, so the banks are busy 36 % of
the time. The arbiter works on one event while the banks vote the next. It needs
``ceil(hits / 16)`` cycles per live candidate per pass, one pass per ring and one more,
plus a fixed latency. The divider of the quality word then takes 13 cycles per reported
ring beside the next event's hit load and passes (section Cycles of the quality word).

Queue estimate
~~~~~~~~~~~~~~

``python3 -m model.queue`` simulates one million events at 40 kHz with Poisson arrivals,
each drawn from 4,000 events of the frozen generator (seed 2000). An event carries the
model's kept hits, candidates, rings taken and reported, its hits per board, the flagged
cell-planes of each tile of its scan and its candidates in the order they are sent. The
stage times are those of the RTL: the vote, which takes each frame's hits as the builder
takes the frame, and the 268-cycle scan on the banks, the walk of "Scan and candidates"
with its hold while the next scan writes, the arbiter's intake of the candidate beats (3
cycles for a kept beat, 1 for a dropped one and 33 more after a replacement in a full
list of 32), the arbiter's work (``arbiter_cycles_measured``), the quality word's final
sum write on the arbiter's loop and its divider beside it (``quality_cycles``), and the
output frame. The model follows the two snapshot halves, the lists of one event and the
arbiter's two candidate buffers. Latency is counted from the event's last hit word at
the receiver pins to the end of its output frame. The builder of the estimate has already
adopted, which it does once in a run (section Buffers for a burst). The figures are from
the last run in ``runs/model-queue.rst``, with the walk of the peak finder's slices and
the quality word, and that record also says how the model was built.

.. list-table:: Queue figures at 40 kHz
   :header-rows: 1

   * - Quantity
     - Target
     - Estimate
   * - bank occupancy
     - at most 40 %
     - 36.4 %
   * - mean latency
     -
     - 19.8 us
   * - 99.9th percentile latency
     -
     - 80.6 us
   * - results later than 100 us
     - under 0.1 %
     - 50 in 10^6, all flagged
   * - dropped events
     - 0
     - 0
   * - fullest link FIFO
     - 512 words
     - 88 words
   * - fullest arbiter hit store
     - 512 hits
     - 396 hits

The walk of a model event takes 106 cycles on average and 670 at the 99.9th percentile
when it starts at once. In the queue it waits for the intake of the event before, and
2.2 % of the walks are held by a scan for 245 cycles on average. Measured from the time
of the event at the front ends, which adds the wait of its frames behind earlier ones on
their links, the mean is 21.5 us and the 99.9th percentile 84.8 us.

Latency and the late flag
~~~~~~~~~~~~~~~~~~~~~~~~~

The latency of a result runs from the last bit of its event's last hit word at the input
pins to the last bit of its end marker at the output pins. The output link sees only the
age ``A = now - stamp``, a difference of two readings of the time base in whole ticks,
taken at the receiver when the last hit word is decoded and at the output link when the
header is loaded. The terms between the latency ``L`` and the age are bounded below.

.. list-table:: Terms of the late margin
   :header-rows: 1

   * - Term
     - Bound
     - Source
   * - pin to stamp: deserializer, alignment and decode of the last character
     - 0.40 us (24 ``sclk_link`` cycles)
     - assumed upper bound, to be replaced by the receiver's own figure
   * - header load to the last bit at the pins: 21 character slots of 41.7 ns, then the
       encoder, the lane shifter and the ODDRX2F
     - 1.00 us (983 ns for eight rings in ``output_link_tb``, ``make -f sim/units.mk
       output_link_tb`` at commit f4752de)
     - design and unit testbench
   * - difference of the synchronizer delays at the two ends: each reader sees a new
       count two to three of its cycles after the Gray register, plus its routing delay
     - 0.034 us (one ``sclk_link`` period and a routing difference below another)
     - design and the clock crossings table of the clock plan
   * - rate of the time base: oscillator tolerance over 100 us
     - 0.010 us (100 ppm)
     - assumed

The four terms add up to ``X = 1.44`` us. Because each end reads a whole count, the age
falls short of the elapsed time by less than one tick, and ``A > L - X - 1``. A result
with ``L > LATE_LIMIT`` therefore has ``A > LATE_LIMIT - 2.44`` us and, the age being an
integer, ``A >= LATE_LIMIT - 2``, so it is flagged. The rule holds as long as ``X``
stays at or below 2 us, which leaves 0.56 us spare.

In the other direction the age exceeds the elapsed time by less than one tick plus the
synchronizer and rate terms (0.044 us), and every frame lasts at least 0.3 us from the
header load (header and trailer).
A flagged result has ``L > LATE_LIMIT - 3 - 0.044 + 0.3`` us, so no result under
``LATE_LIMIT - 3`` us is flagged (97 us by default), while results between about 97.3
and 100 us may be. The path from the last hit to the header load includes the 256-cycle
scan (3.4 us), so an age is never negative.

Every result that the queue estimate above counts as later than 100 us is flagged under
this rule, and the estimate flags 10 more in 10^6 that leave just under 100 us.

Buffers for a burst
~~~~~~~~~~~~~~~~~~~

The requirement is four back-to-back events of 64 hits and four rings without loss.

.. list-table:: Buffer depths for four back-to-back 64-hit events
   :header-rows: 1

   * - Buffer
     - Depth
     - Worst need
   * - link FIFO
     - 512 words
     - 4 x (64 + 2) = 264 words, with every hit of all four events on one board
   * - plane hit FIFO
     - 64 hits
     - one event of 64 hits; the builder holds the next event when it is full
   * - arbiter hit store
     - 512 hits
     - 4 x 64 = 256 hits; 4 x 128 = 512 at the hit limit
   * - peak finder snapshot and lists
     - two halves, one event of candidates
     - the walk of the next event waits until the arbiter has taken the candidates; its
       scan waits only for a free half

The banks are then busy 4 x (64 x 12 + 12 + 268) = 4,192 cycles, 56 us. The bursts below
use the 64-hit events of four rings in ``tests/cases/peak_scan/events.txt``, among them
four copies of the event of four overlapping rings (``overlap_64``, 495 flagged
cell-planes, 42 candidates, hits on boards 1 to 4). The walk of each event with the
arbiter's intake of its candidates takes 209 to 973 cycles, less than the 1,048 cycles of
the next event's vote and scan, so the walks do not queue and no scan writes during one.

.. list-table:: Latency of four back-to-back 64-hit events in the queue estimate
   :header-rows: 1

   * - Events
     - From the last hit word (us)
     - From the event (us)
   * - ``overlap_64`` four times
     - 36.4, 45.9, 55.5, 65.0
     - 40.4, 54.4, 68.4, 82.3
   * - ``overlap_64`` four times, all hits on one board
     - 38.0, 40.9, 43.8, 46.7
     - 48.7, 62.7, 76.7, 90.6
   * - ``near_64_0`` to ``near_64_3`` (centres 4 to 5 cells apart)
     - 33.7, 46.3, 58.9, 68.3
     - 37.8, 52.4, 68.1, 80.5
   * - ``near_64_4`` to ``near_64_7``
     - 36.1, 49.4, 59.1, 73.9
     - 39.8, 56.0, 68.3, 85.0
   * - ``rings_64_0`` to ``rings_64_3`` (centres anywhere)
     - 30.4, 41.4, 50.8, 63.8
     - 33.0, 45.4, 57.2, 71.9
   * - events of ``back_to_back``
     - 36.8, 46.5, 57.9, 68.0
     - 40.5, 52.8, 67.9, 80.8
   * - events of ``back_to_back``, opening the run
     - 60.9, 70.7, 82.0, 92.1
     - 64.6, 77.0, 92.0, 104.9

Every result leaves within 100 us of its last hit, and none is dropped. With all hits on
one board its four frames of 264 characters take 44 us on the link, which is the
difference between the two columns.

The builder of a run that has not yet adopted an event takes no frame until one
``EVENT_TIMEOUT`` (25 us by default) after the first frame reaches it (section Event
builder), so a burst that opens the run waits up to that much longer, as in the last row.
The top-level cases ``back_to_back`` (opening the run) and ``back_to_back_running``
(after one earlier event) send these four events. Before the quality word and the slices
the tile left them after 59.5, 69.8, 80.2 and 90.5 us and after 35.3, 45.7, 56.1 and 66.3 us
(``runs/model-queue.rst``). With the slices and the quality word the last of each burst
leaves after 91.2 and 67.1 us in the top-level testbench, and the model lies 0.9 us above
both.

Link and output bandwidth
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Bandwidths at 40 kHz
   :header-rows: 1

   * - Path
     - Capacity
     - Load
   * - one input link
     - 24 Mcharacters/s
     - 4 hits x 4 + 8 + 2 idles = 26 characters per event, 1.04 Mcharacters/s (4.3 %),
       of which 0.64 MB/s are hit words
   * - output link
     - 4 x 24 Mcharacters/s = 96 MB/s
     - header, 2.06 rings and trailer = 32.5 bytes per event, 1.3 MB/s, or 12.1 character
       slots per event with framing (2.0 % of the slots)
   * - spy stream
     - 140 MB/s (SDRAM at 70 %)
     - 8 frame records of (1 + 4 hits) words = 160 bytes per event, 6.4 MB/s (4.6 %)

The spy figure counts every frame's record header, so the 32 MB ring fills in 5.2 s when
the host does not read it, against the 6 s of the requirements, which counts the hit words
alone (5.1 MB/s). The mean ring count of the output link is the model's, not the
generator's three, because a ring is only reported once found.
