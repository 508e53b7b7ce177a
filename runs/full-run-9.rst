Ninth full-size place and route
===============================

``make full`` in a clean clone of commit cfae9cd (a third register per plane on the
pattern write and its data, a copy of ``spare_valid`` for the reply stream's word buffer),
with build/ empty, on the 15-core build machine. It ended with ``6 passed, 2 failed``
after 80.6 minutes: router2 converged on none of the four seeds within the 45-minute stop,
so no seed has a timing figure and no bitstream was packed. It is a full run, not a
release.

.. code-block:: text

   Murphi models                   passed    356 s   builder 622,911 states, vote pipeline 357,096
   synthesis of the whole design   passed    726 s
   CI steps                        passed    426 s   22 passed, 0 failed
   long top-level runs             passed    318 s   49 passed, 0 failed (reset_right listed)
   release checks                  passed   2048 s   cells, netlist, fourstate, coverage
   place and route on four seeds   FAILED   2702 s   no seed routed
   bitstream of the committed seed FAILED      1 s   seed 1 not routed
   rate runs at 40 kHz             passed   1634 s   rate bars met

Synthesis gave 43,676 LUT4, 5,767 CCU2C, 1,290 DPR16X4, 38,512 flip-flops, 193 DP16KD
and 36 MULT18X18D, which nextpnr packed into 65,658 of 83,640 logic cells (78 %). Line
coverage was 96.2 % (4,224 of 4,389 lines). The rate runs gave every output word equal to
the model's, none late and none dropped, busiest plane 35.2 %, mean latency 18.65 us,
99.9th percentile 77.67 us, longest 96.18 us, and the burst left at 59.46, 69.84, 80.22
and 90.47 us.

Place and route
---------------

.. image:: full-run-9.png

The picture shows the placement of seed 1 in the colours of the first full-size run's
record, with the tiles that were overused in router2's iterations 163 to 244 outlined. It
was drawn with ``scripts/placement_png.py`` from a second run of the same netlist and
seed with ``--router2-heatmap`` and ``flow/placement_dump.py``, whose placer and router
reports equal those of this run line for line through router iteration 120; that run
stopped at iteration 244 after 40 minutes.

.. code-block:: text

   seed   router2 at the stop       fewest overused wires   placer estimate clk_core, clk_eth
   1      iteration 257, 1,673      5 at iteration 142      87.37, 122.19 MHz
   2      iteration 65,  2,859      298 at iteration 32     74.90,  72.50 MHz
   3      iteration 212, 2,606      8 at iteration 128      72.13, 108.94 MHz
   4      iteration 48,  2,155      661 at iteration 29     76.88, 137.63 MHz

Seeds 1 and 3 came within 5 and 8 overused wires of a legal route and then diverged:
their overuse grew again with every iteration until the stop. Seeds 2 and 4 never came
below a few hundred.

Where the overuse stays
-----------------------

``scripts/congestion.py`` on the heat maps of seed 1 and seed 3 (second runs, as above)
names the same nets in both:

.. code-block:: text

   seed 1, iterations 163 to 244             seed 3, iterations 137 to 205
     3517  trigger.peaks.counts[]              2810  trigger.peaks.counts[]
     1940  trigger.plane_slot[].plane_unit     1629  trigger.plane_slot[].plane_unit
     1481  trigger.scan_counts[]               1200  trigger.scan_counts[]
      731  trigger.peaks.band                   746  trigger.peaks.suppress
      705  trigger.peaks.suppress               469  trigger.peaks.plane[]

The overused tiles lie around X 40 to 54, Y 30 to 56, where the peak finder's suppress
step sits. Its 1,024-bit copy of the scan counts (``counts`` in ``peak_scan``) feeds 128
threshold tests and 304 neighbour comparisons, so every count bit feeds up to seven
comparisons inside a few dozen tiles, and the counts of all eight planes arrive there from banks
spread over the whole device. The few wires that seeds 1 and 3 could not free at their
best iterations were on these nets, on a receiver's FIFO memory inputs (X78/Y82) and on
a carry chain of the SDRAM controller at the right edge (X120/Y19).

Why router2 diverges
--------------------

Router2 raises the weight of present congestion by a fixed step in every iteration
without bound and keeps the weight of the congestion history at one, so after a hundred
iterations the present weight dominates. The last contested wires then change hands
between nets from one iteration to the next, and each exchange reroutes the nets around
them, which is the growth seen after iteration 142 on seed 1. The option
``--router2-alt-weights`` holds the present weight constant and lets the history decide.
A trial of that option on this netlist is recorded in ``runs/router-weights.rst``.
