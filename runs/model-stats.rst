Ring extraction statistics
==========================

The ring extraction settings were chosen from these runs, all on 10,000 events of the
frozen event generator (seed 1000, mean 32.9 hits and 3.01 rings per event, 14,701
reference rings). Each grid point evaluates the same events. Matching is the rule of the
ring extraction settings: center within 2 cells, radius within 1.5 cells.

Commands::

    python3 -m model.stats --events 10000 --peak 5 6 --ring 6 7 8 --strip 12 16 24 --quiet
    python3 -m model.stats --events 10000 --peak 5 --ring 5 6 7 --strip 16 24 --octants 4 --quiet
    python3 -m model.stats --events 10000 --unvote --quiet
    python3 -m model.stats --events 10000

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Best setting (peak, ring, strip)
     - Efficiency
     - Fakes per event
   * - 1. live pattern count, threshold and strip grid
     - 5, 6, 12
     - 90.84 % (13354/14701)
     - 0.1883
   * - 1. same, ring threshold 7
     - 5, 7, 12
     - 85.78 %
     - 0.1036
   * - 1. same, ring threshold 8
     - 5, 8, 24
     - 71.66 %
     - 0.0506
   * - 2. octant coverage, 4 of 8 octants in the strip band
     - 5, 5, 16
     - 91.43 %
     - 0.2099
   * - 2. same
     - 5, 6, 16
     - 89.48 %
     - 0.1357
   * - 3. un-vote of stripped hits and rescan
     - 5, 6, 12
     - 92.71 % (13630/14701)
     - 0.1945

Peak thresholds 5 and 6 gave identical lines at every ring threshold of 6 and above,
so the default peak threshold is 6. Strip widths of 12, 16 and 24 trade less than a point
of efficiency against 0.01 to 0.02 fakes per event. An earlier grid on 2,000 events with
the tighter matching of 1.5 and 1.0 cells gave at most 90.8 % at 1.04 fakes per event
(peak 4, ring 4, strip 8) and at best 0.0955 fakes at 71.6 %.

Octant coverage was first tried on the live pattern hits of each candidate (1,000
events), where it cut the efficiency to 70 % at 5 octants and 44 % at 6 because a clipped
ring covers few octants and the pattern members of a ring are only six or seven hits.
Counting octants over the live hits in the strip band about the refined center gave the
figures above. It lowers the fakes at equal efficiency by about a quarter.

Un-voting the stripped hits and rescanning after every ring gained 1.9 points of
efficiency at the same fake rate. It was not adopted, because every rescan holds the
banks for another 256 cycles: with two rings per event on average the banks would be busy
about 1,200 of the 1,875 cycles between events, far above the 40 % occupancy budget.

Result
------

Both targets are missed. The best efficiency is 92.7 % with un-voting and 91.4 % without (target 95 %) and the lowest fake
rate at an efficiency above 85 % is 0.10 per event (target 0.02). The chosen defaults are
peak 6, ring 6, strip 12 with the live pattern count and no further measure: 90.84 %
and 0.188 fakes per event. The cause is the width of the pattern annulus. One cell about
an integer center holds only about two thirds of the hits of a smeared ring, so a ring of
ten hits counts six or seven, which chance alignments of an average event also reach. Of
the 1,347 misses, 741 are rings of 10 or 11 hits and 294 have another ring's center within
8 cells. Five misses are in events where nothing was found.

Lines from the run with the chosen settings, which prints every miss and fake::

    miss event     4: ring (12.57, 13.46) r 15.39 hits 11, event hits  38 rings 4, nearest center  18.9; found (13.31, 49.00, r 8.38, n 7), (30.06, 23.81, r 9.12, n 6)
    miss event     6: ring (54.77, 31.01) r 15.50 hits 14, event hits  72 rings 7, nearest center  21.9; found (35.94, 10.12, r 9.12, n 12), (32.06, 59.94, r 12.12, n 10), (49.81, 52.19, r 11.19, n 9), (53.12, 33.00, r 13.00, n 8), (8.12, 46.12, r 8.12, n 7)
    miss event    47: ring (11.96,  9.71) r  7.55 hits 10, event hits  60 rings 4, nearest center   6.1; found (26.00, 50.88, r 12.12, n 13), (12.06, 16.00, r 14.31, n 13), (36.94, 44.00, r 10.06, n 9)
    miss event    48: ring (12.99, 38.12) r 14.81 hits 13, event hits  39 rings 4, nearest center  26.0; found (26.19, 6.94, r 8.12, n 8), (15.00, 37.06, r 13.19, n 7)
    miss event    52: ring (28.73, 45.57) r  9.45 hits 10, event hits  69 rings 6, nearest center   9.8; found (51.88, 14.31, r 8.06, n 10), (55.00, 37.81, r 14.94, n 10), (23.00, 37.31, r 14.12, n 9), (41.19, 30.00, r 14.31, n 7)
    miss event    55: ring (29.30, 35.84) r 10.64 hits 11, event hits  51 rings 6, nearest center  17.4; found (28.06, 55.88, r 8.19, n 8), (27.12, 35.81, r 9.00, n 8), (41.00, 5.06, r 12.19, n 8)
    fake event     6: (53.12, 33.00) r 13.00 n 8 plane 5; true rings (54.8, 31.0, r 15.5, 14), (1.7, 52.3, r 12.3, 5), (5.8, 33.2, r 10.9, 5), (32.0, 60.3, r 12.2, 12), (36.0, 10.3, r 9.4, 14), (49.5, 52.3, r 11.2, 13), (5.8, 31.2, r 15.4, 7)
    fake event     6: (8.12, 46.12) r 8.12 n 7 plane 0; true rings (54.8, 31.0, r 15.5, 14), (1.7, 52.3, r 12.3, 5), (5.8, 33.2, r 10.9, 5), (32.0, 60.3, r 12.2, 12), (36.0, 10.3, r 9.4, 14), (49.5, 52.3, r 11.2, 13), (5.8, 31.2, r 15.4, 7)
    fake event    26: (36.06, 54.06) r 9.00 n 6 plane 1; true rings (33.6, 56.0, r 11.0, 9)
    fake event    46: (6.12, 20.94) r 11.12 n 6 plane 3; true rings (4.2, 20.9, r 12.6, 8), (5.6, 63.6, r 10.0, 6), (18.7, 58.7, r 14.0, 10), (37.8, 8.8, r 11.5, 10), (33.4, 16.8, r 12.4, 12)

Not checked: the statistics use the model only. Nothing here has been compared with the
RTL, which the testbench cases cover.

Circle fit and shared hits
--------------------------

A classification of the current rule on 3,000 events (seed 1000) showed where its misses
and fakes come from. Of 396 misses, 162 had their hits stripped by a ring taken earlier,
132 were taken with a center 2 to 4 cells off, 20 with the radius off, and only 40 had no
usable candidate. Of 573 fakes, 221 were ghosts made of the hits of several rings, and
most of the rest were displaced copies of a ring that was then counted as missed. The
refined center of the best candidate is good (95 % within 1.3 cells), so the center
errors come from taking the wrong local maximum of a ring, often a smaller-radius circle
that touches a ring of radius 15 or more from inside, and stripping about it.

Three measures aimed at these causes were added to the model as options (defaults off):

* ``recenter``: the taken candidate is re-centred by an algebraic circle fit to its live
  hits (three passes, gather band 24, then 12 sixteenths), and the ring is emitted and
  stripped about the fitted circle.
* ``rank="fit"``: every kept candidate is fitted once to all hits before the loop and is
  ranked by the live count in a band of ``rank_width`` about its fitted circle.
* ``report_threshold``: after the loop every hit is given to the taken ring with the
  smallest ``|d^2 - r^2| / r`` within the rank band, the rings are recounted, and only
  rings that keep the threshold are reported. This removes ghosts whose hits belong to
  rings taken after them.

Commands::

    python3 -m model.stats --events 10000 --seed 1000 --rank fit --rank-width 12 --report 0 8 9 10 --quiet
    python3 -m model.stats --events 10000 --seed 2000 --rank fit --rank-width 12 --report 0 8 9 10 --quiet
    python3 -m model.stats --events 10000 --seed 1000 --recenter --rank-width 12 --ring 5 --report 0 8 9 --quiet
    python3 -m model.stats --events 10000 --seed 2000 --recenter --rank-width 12 --ring 5 --report 0 8 9 --quiet

.. list-table::
   :header-rows: 1

   * - Rule (peak 6, strip 12)
     - Seed 1000
     - Seed 2000
   * - live pattern count, ring 6 (default)
     - 90.84 %, 0.188
     - 90.30 %, 0.210
   * - band count 16, ring 8
     -
     - 93.63 %, 0.100
   * - 4. recentred, ring 5
     - 93.97 %, 0.192
     - 93.70 %, 0.212
   * - 4. recentred, ring 5, report 8
     - 93.18 %, 0.083
     - 92.85 %, 0.091
   * - 5. fitted band 12, ring 6
     - 96.87 %, 0.114
     - 97.05 %, 0.118
   * - 5. fitted band 12, ring 6, report 8
     - 96.55 %, 0.070
     - 96.58 %, 0.072
   * - 5. fitted band 12, ring 6, report 9
     - 95.09 %, 0.043
     - 95.19 %, 0.044

The fit halves the displaced takes and the sharing of hits removes about 40 % of the
fakes, so ranking by the fitted band count with a report threshold of 9 meets the
efficiency target on both samples. It is rejected all the same, because it fails the
ghost-circle event: the plane-15 ghost is fitted, ranked first with 17 hits, keeps 10
after the hits are shared out and is reported, and the ring of ten hits beneath it is
lost (``test_fitted_band_ranking_takes_the_ghost``). Ranking by the pattern count and
only re-centring the taken ring keeps the ghost out
(``test_recentred_rule_takes_the_real_rings``) but stays at 93 % and 0.08 fakes per event.

Both targets are still missed. The best figures are 95.1 % at 0.043 fakes per event
(rejected rule) and 93.2 % at 0.083 with a rule that handles the ghost event. At the
0.043 point the remaining fakes on 3,000 events are ghosts of three or more overlapping
rings taken before the rings they borrow from (about 55 %) and fits of rings of radius
14.5 to 15.5 that settle on an inscribed circle 2 to 4 cells off (about 25 %). Both need
the right ring to be ranked ahead of a larger circle that crosses it, which a band count
cannot do and the pattern count does only at the cost of the center errors. Not tried:
an azimuthal test on the fitted ring (a feature study predicts about 20 % fewer fakes for
1 % of efficiency), and a fit with an exact geometric radius.

Shared hits and the built rule
------------------------------

Eleven further methods aimed at the two causes above were tried, each against the fitted
band rule with its hit sharing changed to the raw error ``|d^2 - r^2|`` (which a compare
can build without a divider) and two fit passes. Every method was tuned on the first
1,500 events of seed 1000 and then run on 10,000 events of seed 1000 and of seed 5000,
which had not been used before. All arithmetic is integer, as the arbiter would compute
it. The commands run on commit 754851c::

    python3 -m model.stats --events 10000 --seed S --rank fit --rank-width 12 --strip 12 --fit-passes 2 --report 9 --quiet
    python3 -m model.stats --events 10000 --seed S --rank fit --rank-width 12 --strip 12 --fit-passes 2 --report 9 --compete scaled --quiet
    python3 -m model.stats --events 10000 --seed S --rank fit --rank-width 12 --strip 12 --fit-passes 2 --report 9 --compete 4,8,12 --quiet
    python3 -m model.study METHOD --seed S
    python3 -m model.stats --events 10000 --seed S --ring 6 7 --strip 12 16 --report 7 8 9 --quiet
    python3 -m model.stats --events 10000 --seed S --rank-width W --strip 12 16 --report 8 --quiet

Since these runs the defaults of ``model.stats`` are the built rule. The commands of
attempts 1 to 3 above give their figures with ``--rank pattern --report 0 --strip 12``
added, and those of attempts 4 and 5 with ``--strip 12 --fit-passes 3 --compete scaled``.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Seed 1000
     - Seed 5000
   * - 6. fitted band 12, raw sharing, report 9
     - 95.13 %, 0.0424
     - 95.04 %, 0.0429
   * - 6. same, sharing by ``|d^2 - r^2| / r``
     - 95.08 %, 0.0422
     - 95.05 %, 0.0423
   * - 6. same, sharing by nested bands of 4, 8 and 12
     - 94.29 %, 0.0381
     - 94.24 %, 0.0383
   * - 7. ``prune``: drop the weakest ring and share again until all keep 9
     - 95.27 %, 0.0445
     - 95.21 %, 0.0445
   * - 8. ``swap``: 7 and exchange of a taken ring for an untaken one while more hits
       are explained
     - 95.34 %, 0.0442
     - 95.31 %, 0.0434
   * - 9. ``add``: 8 and rings added while more hits are explained
     - 95.72 %, 0.0916
     - 95.60 %, 0.0872
   * - 10. ``coverage``: at least 6 of 16 azimuth sectors in the held hits, unless 11
       hits are held
     - 94.01 %, 0.0352
     - 93.96 %, 0.0349
   * - 11. ``search``: hill climb of a two-band score in place of the algebraic fit
     - 92.71 %, 0.0524
     - 92.75 %, 0.0521
   * - 12. ``refit``: each taken ring fitted again to the hits it holds, until none
       moves
     - 96.00 %, 0.0401
     - 96.13 %, 0.0421
   * - 13. ``kernel``: rank by the hits in bands of 12 and 6, a hit in both counting twice
     - 93.61 %, 0.0276
     - 93.57 %, 0.0327
   * - 14. ``rerun``: rings dropped by the sharing are retired and the selection runs
       again
     - 95.29 %, 0.0530
     - 95.12 %, 0.0534
   * - 15. ``geometric``: radius from the mean member distance
     - 95.12 %, 0.0425
     - 95.01 %, 0.0432
   * - 16. ``lazy``: each pass fits only the three strongest by the refined band
     - 95.04 %, 0.0405
     - 94.95 %, 0.0436
   * - 17. refined band 16, raw sharing 12, report 8, strip 16 (built)
     - 93.01 %, 0.0725
     - 92.73 %, 0.0770

Of the rules with a fit, re-fitting each taken ring to the hits it holds (12) is nearest
to both targets on the confirming sample and the two-band rank (13) has the fewest fakes.
None reaches 0.02 fakes per event, and every one needs a circle fit of each candidate.
The fitted band rule (6) was built in the arbiter (commit c4cd21b): three solvers of the
normal equations, each with a split 31 x 25 multiplier, two restoring dividers and a
digit-by-digit square root, behind a serializer of the member hits. It matched the model
word for word on the unit testbench, but it took 900 cycles per event on average (275
before) and synthesized to 5,750 LUT4, 2,403 CCU2C, 6,680 FF and 51 multipliers. With
those stage times the queue estimate (``python3 -m model.queue --measured``) gave a mean
latency of 46.1 us, 5.8 % of the results later than 100 us, a hit store filled to 779 of
512 hits and the fourth of four back-to-back events after 121 us. The fits are the cost,
54 cycles per candidate on the testbench. Fitting only a short list of candidates (16)
stays within a tenth of a point of the full fit, but its two fit passes would then wait
on each other in every pass, about 200 cycles each with the solver's 85-cycle latency;
this is an estimate, the method was not built.

The built rule (17) keeps the hit sharing and drops the fit. Each candidate is ranked by
its live hits in a band of 16 sixteenths about the peak finder's refined circle, and the
taken rings share the hits before a report threshold of 8. Rank bands of 12 and 20 gave
92.52 % and 0.085, and 92.51 % and 0.078, with strip 16 on seed 1000. Report thresholds
of 7 and 9 give 95.30 % and 0.133, and 88.56 % and 0.041. Among the grid the choice
weighs one point of efficiency against 0.01 fakes per event: strip 16 and ring 6 come
nearest on both samples, ahead of ring 7 (92.50 %, 0.067 and 92.28 %, 0.073) and strip 12
(93.23 %, 0.081 and 92.97 %, 0.086).

The confirming run prints every miss and fake (``python3 -m model.stats --events 10000
--seed 5000``, 1,054 misses and 770 fakes). A classification of them on the same events
gave these causes:

* 465 misses had a candidate within the matching tolerance that was not taken, because a
  displaced circle of the same ring was ranked first and stripped its hits.
* 307 were taken and dropped by the report threshold, 239 of them holding 7 hits.
* 233 had only candidates two to four cells off, and 49 had no candidate near.
* 773 of the 1,054 misses are rings of ten or eleven hits.
* 541 fakes are displaced copies of a true ring (512 of them with the ring missed), 227
  are ghosts of several rings or noise, and 2 are second reports of a found ring.

Lines from the confirming run::

    peak  6 ring  6 strip 16 rank=band/16 report 8 share 12 raw efficiency  92.73 % (13435/14489)  fakes/event 0.0770 (770)
    miss event    16: ring (49.75, 16.42) r 15.47 hits 10, event hits  14 rings 1, nearest center   inf; found (48.12, 16.88, r 13.88, n 8)
    miss event    27: ring (41.92, 40.51) r  8.94 hits 10, event hits  53 rings 5, nearest center  17.0; found (28.94, 48.19, r 11.06, n 12), (0.88, 21.75, r 13.94, n 12), (42.19, 7.94, r 11.75, n 10)
    miss event  3533: ring ( 3.54, 41.36) r 14.00 hits 10, event hits  41 rings 4, nearest center  14.3; found (18.94, 13.94, r 14.75, n 9), (14.12, 31.81, r 10.94, n 10)
    fake event     3: (7.00, 61.94) r 9.00 n 8 plane 1; true rings (11.3, 51.9, r 10.6, 7), (26.1, 4.7, r 11.6, 8), (6.1, 63.6, r 10.5, 8), (4.7, 45.6, r 8.1, 3)
    fake event    16: (48.12, 16.88) r 13.88 n 8 plane 6; true rings (49.7, 16.4, r 15.5, 10)
    fake event    57: (18.19, 24.12) r 12.88 n 12 plane 5; true rings (35.2, 11.3, r 11.9, 17), (30.5, 1.9, r 13.1, 8), (14.1, 23.7, r 9.0, 11), (6.1, 33.5, r 11.6, 10), (5.4, 48.2, r 14.4, 10)

Both targets are still missed. The built rule reaches 92.73 % and 0.077 fakes per event on
the confirming sample, against 90.44 % and 0.196 for the previous rule. What limits it is
the refined circle: the peak finder's center is a centroid of the accumulator window,
so a ring of ten hits that crosses another is ranked on a circle that can be two cells
off, and only a circle fit corrects that. A fit of every candidate reaches the efficiency
target but not the fake target, and it is out of the latency and resource budgets.
The ghost-circle event is a listed miss of the built rule (``test_chosen_rule_takes_the_real_rings``
is an expected failure): the ghost is taken first and strips the ring of ten hits, and
the sharing drops the ghost but cannot bring the ring back.

The queue estimate with the stage times of the built arbiter (``python3 -m
model.queue --measured``, commit 754851c) against the record of the pattern rule
(``runs/model-queue.rst``):

.. list-table::
   :header-rows: 1

   * - Quantity
     - Target
     - Pattern rule
     - Hit sharing
   * - mean arbiter cycles per event (testbench)
     -
     - about 275
     - 298
   * - mean latency from the last hit
     -
     - 24.53 us
     - 25.69 us
   * - 99.9th percentile latency
     -
     - 107.06 us
     - 111.04 us
   * - results later than 100 us
     - under 0.1 %
     - 0.16 %
     - 0.22 %
   * - fullest arbiter hit store
     - 512 hits
     - 390
     - 401
   * - fourth of four back-to-back events, spread over 8 links
     - 100 us
     - 76.53 us
     - 77.75 us

The late fraction was above its target before and rises by 0.06 points, because the large
events that the peak finder's walk already delays spend 10 % longer in the arbiter.

Not checked: the classification of misses and fakes and the fit cost figures come from
the model and the unit testbench only. Methods 7 to 16 were not built.

Quality of the reported rings
-----------------------------

The quality word of every reported ring was taken from the model of commit 410f60e with
the chosen rule, on the tuning and the confirming sample, by commit 6947895::

    python3 -m model.stats --quiet
    python3 -m model.stats --quiet --seed 5000

Percentiles are by nearest rank, in 1/256 of a cell. These are figures of the model, not
targets.

.. list-table::
   :header-rows: 1

   * - Sample
     - Matched rings
     - Median
     - 90th percentile
     - Fake rings
     - Median
     - 90th percentile
   * - seed 1000
     - 17,175
     - 72
     - 93
     - 725
     - 78
     - 103
   * - seed 5000
     - 17,122
     - 72
     - 93
     - 770
     - 80
     - 106

Efficiency and fakes are unchanged by the quality word (93.01 % and 0.0725 on seed 1000,
92.73 % and 0.0770 on seed 5000). The fakes sit only 6 to 8 above the matched rings at
the median and 10 to 13 at the 90th percentile, so the quality word alone separates them
poorly. Why the fakes fit their hits nearly as well as the matched rings was not examined.
