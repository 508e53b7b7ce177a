Ring extraction settings
------------------------

The arbiter ranks the candidates by their live hits in a band of ``RANK_BAND`` sixteenths
about the refined circle, strips a band of ``STRIP_WIDTH`` about each ring it takes, and
reports a ring only when it holds at least ``REPORT_THRESHOLD`` hits after the taken rings
have shared the hits within a band of ``SHARE_BAND``. Every one of these is a register,
so the rule can be tuned to the running conditions without a new image. The defaults
below are the values of release 2.0, whose rank band (16), sharing band (12) and report
threshold (8) were fixed in the RTL.

.. list-table:: Ring extraction defaults
   :header-rows: 1

   * - Register
     - Default
     - Reason
   * - ``PEAK_THRESHOLD``
     - 6
     - a threshold of 5 gives 17.1 candidates per event against 10.2, which lengthens
       the peak finder's walk and every pass of the arbiter. Values below 5 are refused,
       because the walk and the arbiter's candidate intake then miss the latency target
       at 40 kHz (Budgets)
   * - ``RING_THRESHOLD``
     - 6
     - 7 lowers the fake rate by 5 to 7 % and loses half a point of efficiency
   * - ``STRIP_WIDTH``
     - 16 (one cell)
     - nearest to both targets on the tuning and the confirming sample; 12 keeps a
       quarter of a point more efficiency at 0.01 more fakes per event
   * - ``RANK_BAND``
     - 16 (one cell)
     - the rank band of the chosen rule in the table below
   * - ``SHARE_BAND``
     - 12
     - the sharing band of the chosen rule. The range ends at 15 so that the quality
       divider's twelve-bit quotient holds at a refined radius of one sixteenth (section
       Ring arbiter, Quality word)
   * - ``REPORT_THRESHOLD``
     - 8
     - 7 gives 95.3 % at 0.133 fakes per event, 9 gives 88.6 % at 0.041. A threshold of
       0 would report a ring without members, so the range starts at 1

The figures below come from ``python3 -m model.stats`` on 10,000 events of the event
generator, tuned on seed 1000 and confirmed on seed 5000 (``runs/model-stats.rst``). One
point of efficiency was weighed against 0.01 fakes per event in the choice.

.. list-table:: Statistics of the ring extraction rules
   :header-rows: 1

   * - Rule
     - Seed 1000
     - Seed 5000
   * - live pattern count, strip 12 (the previous rule)
     - 90.84 %, 0.188
     - 90.44 %, 0.196
   * - band 16, sharing, report 7
     - 95.30 %, 0.133
     -
   * - band 16, sharing, report 8 (chosen)
     - 93.01 %, 0.073
     - 92.73 %, 0.077
   * - band 16, sharing, report 9
     - 88.56 %, 0.041
     -
   * - fitted circle, band 12, sharing, report 9 (not built)
     - 95.13 %, 0.042
     - 95.04 %, 0.043

Neither target is met. Efficiency is at least 95 % on the reference rings and the fake
rate is below 0.02 per event in the requirements, and the chosen rule reaches 92.7 % and
0.077 on the confirming sample. The report threshold trades one against the other, and
no threshold reaches both. Most misses are rings of ten or eleven hits that lose their
hits to a displaced circle of the same ring taken before them, or keep only seven hits
after the sharing. Most fakes are those displaced circles, two to four cells from the ring
they copy. A circle fit of every candidate removes a third of the misses and almost half
of the fakes and reaches 95.0 % and 0.043, but it needs two fits per candidate, about 900
arbiter cycles per event and nearly three times the logic, which the latency and resource
budgets do not allow.

The ghost-circle event (test case ``ghost_o1``) is a listed miss. Its plane-15 maximum at
(42, 38), refined to a radius of 14.7, has 17 hits in its band, more than any real ring,
and is taken first. Its strip removes hits of the ring of ten hits beneath it, which then
stays below the ring threshold. The sharing leaves the ghost fewer than 8 hits, so no ring
is reported there, but the ring of ten hits is lost and two of the three rings of ten or
more hits are found.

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
