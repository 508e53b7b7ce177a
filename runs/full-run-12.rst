Twelfth full-size place and route
=================================

``make full`` in a clean clone of commit 16c52ed, with build/ empty, on the 15-core build
machine. The commit carries the quality word, the peak finder partitioned by plane
(``scan_slice``), the per-plane pattern copies of the core registers and the block RAM
site map of ``flow/ram_sites.py``, which ``make pnr`` applies by default. Router2 converged
on none of the four seeds within the 45-minute stop, so no seed has a timing report and no
bitstream was packed. It ended with ``4 passed, 2 failed, 2 known failures`` after 81.2
minutes. It is a full run, not a release.

.. code-block:: text

   Murphi models                   passed    290 s
   synthesis of the whole design   passed    655 s   43,857 LUT4, 45,285 flip-flops
   CI steps                        passed    403 s   23 passed, 0 failed, 2 known failures
   long top-level runs             passed    279 s   51 passed, 0 failed, 1 known failure
   release checks                  passed   1986 s   coverage 96.3 % (4,319 of 4,484 lines)
   place and route on four seeds   FAILED   2707 s   no seed routed
   bitstream of the committed seed FAILED      1 s   seed 1 not routed
   rate runs at 40 kHz             passed   1828 s   rate bars met

The CI steps' two known failures are ``reset_right`` in the top-level testbench and the
expected failure of the model's ``ghost_o1`` test. Synthesis gave 43,857 LUT4, 5,814
CCU2C, 1,306 DPR16X4, 193 DP16KD and 37 MULT18X18D, and nextpnr packed 66,041 of 83,640
logic cells (79 %) and 45,285 flip-flops (54 %). The same packing of commit ac56a14, which
has neither the quality word nor the slices, gave 65,553 logic cells and 38,660
flip-flops, and release 1.3 gave 65,589 logic cells.

The rate runs compared every output word, the quality field included, with the model's:
20,000 events at 40 kHz, none missing, late or dropped, busiest plane 35.2 %, mean latency
19.12 us, 99.9th percentile 78.47 us, longest 97.34 us, and the four back-to-back events
after 60.21, 70.63, 80.97 and 91.22 us. Against the tenth and eleventh runs (18.65, 77.67
and 96.18 us) the walk of the slices and the quality word add about 0.5 us to the mean and
1.2 us to the longest result.

.. image:: full-run-12.png

The picture shows seed 1 at its stop, drawn by ``make pnr`` from its placement dump, with
the tiles that stayed overused in the last third of router2's iterations outlined.

.. code-block:: text

   seed   iterations   overused wires at the stop   clk_core   clk_eth   clk_sdram   (placer estimates, MHz)
   1      48           8,684                        67.02      103.40     83.17
   2      50           8,388                        59.94       94.98     79.42
   3      47           7,974                        66.69      100.40     75.18
   4      44           8,066                        63.68      102.54    155.04

Overuse fell to 971 to 1,372 wires by iterations 18 to 22 on seeds 1 to 3 and then rose on
every seed.

Cause
-----

The site map puts each plane's four snapshot memories at the end of its half row nearer
the centre column gap, so that the window chain steps from slice to slice across the gap.
The placer therefore gathered all eight slices, both chains, the finder's centre at the
flags memory (row 46 at the gap) and most of the arbiter into one column about 50 tiles
wide down the middle of the device, and the overused tiles of every seed fill that column
from row 10 to row 85. ``scripts/congestion.py`` of seed 1, last third of the iterations:

.. code-block:: text

   overused wire-iterations 143523 on 2941 tiles
       38942  trigger.peaks.plane[]            (slices; counts_late alone about 14,000)
       15308  trigger.peaks.window_chain[]
        8993  trigger.arbiter.recount
        5813  trigger.arbiter.compete
        4692  trigger.peaks.plane_counts[]
        4650  trigger.peaks.band

Inside the slices the most overused nets were ``counts_late``, the one register that fed
both the snapshot's write data and the tile compares. The placer estimates of clk_sdram
and clk_eth also fell, because the planes fixed on row 22 and the finder's candidate
lists (about 4,000 cells, placed at the top right beside the SDRAM pins) took the area
that the SDRAM controller and the Ethernet bridge used before.

The same netlist without fixed sites (``make pnr RAM_SITES=0``, seeds 1 and 2, run beside
this one from a copy of its synthesis) did not converge either. Its placer estimates were
76.41 and 81.52 MHz for clk_core, and its overuse, again led by ``counts_late``, stood at
8,775 and 9,760 wires and rising at iterations 22 and 26, when the 45-minute stop ended
it, with the slices gathered near X35 to X41, Y68 to Y71.

What followed
-------------

Commit da8ad79 gives the snapshot a kept copy of the counts of its own, apart from the
register that feeds the compares. The next trials place that netlist with the same site
map, without fixed sites, and with the snapshots in the middle of each plane's half row.

Not checked
-----------

No seed routed, so there are no setup, hold, crossing or I/O reports for this commit, and
the route from the farthest slice to the finder's centre was not measured.
