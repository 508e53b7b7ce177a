Control-set and routing trials
==============================

Place-and-route trials on the synthesized netlist of commit 293e884, whose RTL is that of
the twenty-first full run, each seed alone with ``nextpnr-ecp5`` and the options of ``make
pnr``, two to four trials side by side on the 15-core build machine. Seed 1 without the
options below reproduced the twenty-first run's seed 1 exactly (clk_eth 105.30 MHz, the
same failing path), so the trials compare like with like on the same netlist.

Two changes were tried:

- ``--tmg-ripup``: router2 also rips up and re-routes the nets of arcs that fail their
  clock.
- Folding the flip-flops of single-member control sets (``flow/control_sets.py``): 475 of
  the 47,321 flip-flops had a clock, enable and set-reset that no other flip-flop shares;
  each takes its enable and synchronous set-reset from a LUT4 in front of it instead. The
  packed logic cells rose from 67,120 to 67,595 of 83,640.

.. code-block:: text

   trial     seed  folded  tmg-ripup  router2                      clk_core clk_eth clk_sdram  hold  run time
   s1base     1     no       no       converged                      76.93  105.30*   104.11   met    1033 s
   s1rip      1     no       yes      no overuse, 4 arcs failing       -       -        -       -     2552 s stop
                                      timing at iteration 992
   s3rip      3     no       yes      converged at iteration 56      78.68  135.41    134.26   met    1014 s
   cs_s1rip   1     yes      yes      converged at iteration 86      83.40  129.43    117.16   met    1070 s
   cs_s3rip   3     yes      yes      1,050 overused wires at          -       -        -       -     stopped
                                      iteration 113, rising
   cs_s3      3     yes      no       1,638 overused wires at          -       -        -       -     stopped
                                      iteration 135, rising

   * missed. The twenty-first full run gave seed 3 of this netlist clk_eth 121.80 MHz
   without tmg-ripup. s1rip, cs_s3rip and cs_s3 were stopped by hand.

On s1base and cs_s1rip every other clock met (links 72.20/80.97 and 77.97/73.97 MHz,
rgmii_rxc 165.32 and 162.58 MHz). On s3rip the links reached 76.03 and 76.80 MHz and
rgmii_rxc 194.21 MHz.

The picture shows cs_s1rip as placed.

.. image:: control-set-trials.png

Timing-driven rip-up
--------------------

On seed 3 the same placement gave clk_eth 121.80 MHz without the option (a 7.8 ns route
from the register file's write data to a radius setting) and 135.41 MHz with it, in the
same run time, so that miss was a route, not a distance. On seed 1 the miss is a distance:
the ARP's ``sending_wide`` flip-flop sat at tile X13/Y26 and the gate of its set-reset at
X58/Y8, and the router kept ripping up the four failing arcs until it was stopped. A
seed like that runs to ``make pnr``'s time-out with the option and is reported as not
routed, with its overused wires and failing arcs at the stop.

Control sets
------------

The trials measured, for every flip-flop, the distance in tiles from the median tile of the
cells on its data, enable, set-reset and output nets (nets of up to 64 users):

.. code-block:: text

   flip-flops                                   placement   more than 20 tiles away
   single-member control sets, not folded        s1base      51 of 475  (10.7 %)
                                                 s3rip       40 of 475   (8.4 %)
   the same flip-flops, folded                   cs_s1rip    15 of 436   (3.4 %)
                                                 cs_s3rip    19 of 436   (4.4 %)
   control sets of 3 to 8 members, not folded    s1base      67 of 3,166 (2.1 %)
   control sets of more than 64 members          s1base   1,443 of 36,056 (4.0 %)

(436 of the folded flip-flops have a net to another placed cell besides their own LUT.)
Folded, the former single-member flip-flops lie as close to their logic as the others.
The divergence of cs_s3rip was on the peak finder's nets and the planes, the congestion
that stops router2 on one or two seeds in most full runs. Seed 3 folded without the rip-up
(cs_s3) diverged as well, with 1,638 overused wires at iteration 135 and rising when it was
stopped by hand, so on that placement the rip-up was not the cause.

What was not run
----------------

Seeds 2 and 4 of these netlists were not run. The full run that followed, with both
changes, is ``runs/release-2.0.rst``.
