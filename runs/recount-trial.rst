Recount band limits: full-size trial
====================================

On seed 1 of full run 32 router2 brought the overused wires down to about 250 and then
diverged, and the most congested nets at its stop were the recount's band limits: one
22-bit pair of registers whose every bit fed the comparators of all sixteen lanes
(``runs/full-run-32.rst``). Commit 50d4bb6 gives each group of four lanes its own copy of
the limits, loaded from the stage before, so the compare happens in the same cycle and no
limit bit fans out to more than four lanes. The copies carry a keep, as the pattern copies
of the core registers do, so that synthesis does not merge them. ``ring_arbiter_tb``
(19 ring-rule runs) and the top-level CI list (``55 passed, 0 failed, 1 known failure``)
pass on it.

The trial was ``make pnr`` in a clean clone of that commit, seed 1 first and seeds 2 to 4
side by side after it had started, with nothing else running. It is a trial of one
change, not a release run. nextpnr packs 70,476 logic cells, 22 more than run 32.

.. code-block:: text

   seed 1, overused wires by router2 iteration
   iteration      8      16     24     32     40     48     56     64     72     80
   run 32     6,255  1,442    528    315    250    346    433  1,016  2,278  4,897
   trial      5,164  1,153    540    270    164    136    160    234    392  1,081

On seed 1 the overuse fell to 136 wires at iteration 48, against 250 in run 32, and then
rose again. The recount no longer appears among the congested nets. At iteration 48 the
overuse lay in the peak finder's slices (101 wire-iterations), the planes (50) and the
peak finder's plane counts (23), and at iteration 86 in the same three groups (1,975,
1,633 and 1,026), with the peak finder's windows next. The placer's estimate of seed 1
gives clk_core 79.97 MHz and clk_eth 154.32 MHz.

Seed 1 reached its fewest overused wires, 132, at iteration 52 and was stopped by the
60-minute time-out at iteration 96 with 16,203. Seeds 2, 3 and 4 went the same way: their
fewest were 1,495 (iteration 22), 524 (iteration 31) and 3,978 (iteration 14), and they
had 13,021, 9,574 and 7,445 at iterations 49, 57 and 26, with the overuse rising, when
they were stopped by hand about 50 minutes in, a few minutes before their time-out. No
seed has timing figures after routing, and the crossing and hold checks did not run.

The change removes the recount from the congestion but does not by itself let router2
converge on seed 1. It is kept for the next attempt, whose remaining hot spot is the peak
finder's slices and windows beside the planes.
