Ring extraction settings
------------------------

The arbiter ranks candidates by their live pattern count, the number of live hits that
satisfy the pattern rule of the candidate's plane about its integer cell. The ghost-circle
event (test case ``ghost_o1``) shows why. A plane-15 maximum at (42, 38), refined to a
radius of 14.7, has a two-cell band that crosses all four rings of the event. Ranked by the
recount of that band it scores 17 hits, more than any real ring, and is taken first, after
which one ring of ten hits is lost. Ranked by the live pattern count it scores 10 and falls
behind the real rings, which are all found, and no ring is reported there.

.. list-table:: Ring extraction defaults
   :header-rows: 1

   * - Register
     - Default
     - Reason
   * - ``PEAK_THRESHOLD``
     - 6
     - equal to the ring threshold, because a live pattern count never exceeds the
       accumulator count, so a lower value only adds candidates that cannot be taken
   * - ``RING_THRESHOLD``
     - 6
     - the highest efficiency that the statistics give; 7 lowers the fake rate by half
       and loses five points of efficiency
   * - ``STRIP_WIDTH``
     - 12 (0.75 cell)
     - narrow enough to keep the hits of a ring that crosses the one taken, wide enough
       to remove the hits of the ring itself that the refinement leaves

Peak thresholds of 5 and 6 give identical figures at every ring threshold of 6 and
above. The figures below come from ``python3 -m model.stats`` on 10,000 events of the event
generator (seed 1000), recorded in ``runs/model-stats.rst``.

.. list-table:: Statistics of the candidate settings
   :header-rows: 1

   * - Peak, ring, strip
     - Measure
     - Efficiency
     - Fakes per event
   * - 6, 6, 12
     - live pattern count (chosen)
     - 90.8 %
     - 0.188
   * - 5, 6, 16
     - live pattern count
     - 90.0 %
     - 0.173
   * - 5, 7, 12
     - live pattern count
     - 85.8 %
     - 0.104
   * - 5, 8, 12
     - live pattern count
     - 74.8 %
     - 0.057
   * - 5, 5, 16
     - octant coverage of at least 4 of 8
     - 91.4 %
     - 0.210
   * - 5, 6, 12
     - un-vote of stripped hits and rescan
     - 92.7 %
     - 0.195

Neither target is met. Efficiency is at least 95 % on the reference rings and the fake
rate is below 0.02 per event in the requirements, and the best settings reach 90.8 % and
0.188. The cause is the pattern rule itself. Its annulus is one cell wide about an
integer center, while the photons of a ring scatter by the cell rounding and the radial
smear, so a ring of ten hits counts only six or seven. Chance alignments of the 33 hits of
an average event reach the same counts. Most misses are rings of ten or eleven hits, and
most fakes are second maxima of a ring already taken or arcs of crossing rings. Octant
coverage and un-voting with a rescan were tried as further measures, and neither reaches
the targets. Un-voting gains two points of efficiency but holds the banks for a rescan per
ring, which the occupancy budget does not allow, so the tile implements neither.

Re-centring the taken ring by a circle fit, ranking by the band count about the fitted
circle and sharing the hits among the taken rings before reporting were studied as
further measures (``runs/model-stats.rst``). Ranking by the fitted band count with a
report threshold of 9 reaches 95.1 % and 0.043 fakes per event, but it takes the ghost of
the ``ghost_o1`` case first and loses one of its rings, so it is not adopted. The arbiter
keeps the rule above.

Matching rule
~~~~~~~~~~~~~

The statistics count a reference ring as found when a reported ring has its center
within 2 cells and its radius within 1.5 cells of the true values. Reported rings are
paired with true rings closest first, each ring at most once. A reported ring that pairs
with no true ring is a fake, so a second report of one ring is a fake. A ring built from
the hits of a true ring with fewer than ten hits, or of a ring near another, is paired but
not counted in the efficiency.

The tolerances follow from the resolution of the method. A reported center can lie one
cell from the true one through the peak search and another cell for a ring clipped by the
grid edge, where the weighted window is one-sided. The radius is resolved to the plane
spacing of one cell, and a ring between two planes adds half a cell. With tolerances of
1.5 and 1.0 cells the chosen settings give 88.5 % and 0.276 fakes per event on 1,000 events,
because clipped rings then count once as missed and once as fake.

A reference ring has at least ten hits on the grid after merging, and its center lies at
least four cells from the center of every other true ring of the event.
