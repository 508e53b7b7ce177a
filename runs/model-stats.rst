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
