Block RAM site trial
====================

Two site maps of ``flow/ram_sites.py`` were placed and routed on the netlist of main at
commit 28427a7 (RTL of commit 171bf54, the netlist of ``runs/full-run-11.rst``: 43,674
LUT4, 38,513 flip-flops, 65,656 of 83,640 logic cells). It was synthesized with ``make
synth`` into a build folder outside the checkout and routed with ``make -j4 pnr SEEDS="1 2
3 4"`` and the 45-minute stop, four seeds side by side. The first map (commit f6aba68)
fixed only the planes' banks, their snapshots and the flags memory, with the other units'
block RAMs left to the placer. The second (commit 0307536, the map of the floorplan
document) also fixed the link, Ethernet, spy, builder and arbiter memories. Router2
converged on no seed of either map, where the eleventh full run routed three of the same
four seeds without fixed sites.

.. image:: bram-floorplan-trial.png

The picture shows seed 1 of the first map, drawn by ``make pnr`` from its placement dump,
with the tiles overused in router2's iterations 26 to 39 outlined.

Cause
-----

The overuse stayed on the nets of today's peak finder and grew at the gap of row 46,
where the flags memory and the snapshots of planes 2 and 3 sit. ``congestion.txt`` of seed 1
(first map):

.. code-block:: text

   router2 iterations 26 to 39 of 39
   overused wire-iterations 77669 on 2130 tiles
   net groups, overused wire-iterations:
      17250  trigger.peaks.counts[]
       5558  trigger.peaks.band
       4469  trigger.peaks.suppress
       4185  trigger.scan_counts[]
       3887  trigger.peaks.data_b[]
       3560  trigger.peaks.data_a[]
       3326  trigger.peaks.walk_flags[]
   units on the overused tiles, weighted by overuse and cells:
     215835  trigger.peaks.suppress
      86586  trigger.peaks.band
   tiles, overused wire-iterations:
        298  X59/Y47
        291  X59/Y45
        280  X61/Y45

The second map ended the same way, seed 4 with the fewest overused wires of both trials:

.. code-block:: text

   router2 iterations 52 to 77 of 77
   overused wire-iterations 169361 on 2398 tiles
     40162  trigger.peaks.counts[]
     10339  trigger.peaks.band
      9675  trigger.peaks.suppress
   tiles: X60/Y39 402, X62/Y45 401, X59/Y40 399

Today's finder reads the counts of all eight planes into one 1,024-bit register for its
suppress step and reads all eight snapshots into one band selection. With the snapshots at
the gap of every row and the flags memory at the gap of row 46, the placer drew the suppress
step (4,030 cells) and the counts register into one strip of x = 49 to 76 and y = 25 to 84, and the band selection to the top of that strip (its cells centred
at X66/Y27 on seed 1). The count buses of all planes run along their rows into that strip,
and the snapshot reads run along it. Without fixed sites the same nets stayed overused in
one block near the centre (``runs/full-run-9.rst``), so the sites moved the problem into a
narrower column instead of removing it. The partitioned finder keeps the counts and the
snapshot reads inside each plane's slice and sends only the walked window along the chain,
which is what the map is laid out for.

With the first map the placer also spread the other units' block RAMs over the free sites
at the row ends: the FIFO of receiver 6 (right links) at X17/Y22 on seed 2, the decode
table of receiver 5 at X19/Y82 on seed 1, the Ethernet reply memories on three rows. That
cost sclk_link_r (41 to 64 MHz) and clk_eth (76 to 94 MHz) in the placer's estimate, and the
second map fixes those memories beside their pins. It raised the estimates of clk_core,
clk_eth and sclk_link_r on every seed and cut the fewest overused wires from 1,393 to 2,193
down to 543 to 967, but the overuse grew again after iteration 23 to 28 on every seed.
clk_sdram fell on three seeds, which was not looked into.

Figures
-------

.. code-block:: text

   placer estimate (MHz)   first map (f6aba68)            second map (0307536)
   seed                    1      2      3      4         1      2      3      4
   clk_core        75     55.20  61.18  59.92  58.92     70.35  62.55  66.35  66.04
   clk_eth        125     77.69  93.53  82.99  75.61     83.70 109.02 100.41  94.40
   clk_sdram      100     58.36 127.63 108.06 112.37    107.23  94.30  79.42  83.66
   sclk_link_l     60     99.15  70.10  63.45  95.36     90.38 107.53 103.84 106.83
   sclk_link_r     60     63.78  40.95  47.60  48.23     85.81  89.63  84.27  98.60
   rgmii_rxc      125    189.43 157.63 215.52 177.34    229.57 192.60 123.41 198.02

.. code-block:: text

   router2, overused wires        seed 1          seed 2          seed 3          seed 4
   eleventh full run, no sites    routed 1510 s   132 at it. 269  routed 1733 s   routed 1533 s
   first map, fewest (iteration)  2,064 (16)      1,663 (22)      1,393 (31)      2,193 (18)
   first map, at the stop         3,573 (39)      4,100 (40)      2,737 (47)      4,010 (34)
   second map, fewest             710 (24)        851 (28)        967 (23)        543 (25)
   second map, at the stop        6,241 (67)      5,887 (68)      5,959 (65)      6,349 (77)

The eleventh full run routed seeds 1, 3 and 4 with clk_core at 74.88, 65.67 and 81.01 MHz,
clk_eth at 126.63 to 130.04 MHz and the link clocks at 73.16 to 87.72 MHz. No seed of
either map has a routed timing figure, so the worst clk_core paths, hold and the clock
crossings could not be compared.

Far snapshots
-------------

No seed routed, so the route from the farthest snapshot to the finder's centre has no
routed delay. In the placement of the first map, seeds 1 and 3, the snapshots of planes 6
and 7 on row 82 lay 54 to 64 tiles (Manhattan) from the centre of the band selection, those
of planes 0 and 1 on row 22 only 7 to 17 tiles. Today's finder reads every snapshot in the
band selection directly, so this distance is the length of a path from a memory output
register to the selection's register. In the partitioned finder that path passes through
the registered chain, one slice at a time.

Not run or not checked
----------------------

No baseline without fixed sites was run beside the trial, and the eleventh full run kept
neither its placer estimates nor its overuse by iteration, so its routed figures are the
only comparison. The map was not tried on the partitioned finder, which is not on main.
Hold, the setup report and the crossings were not produced, because they need a routed
seed. ``make pnr`` stopped each seed with exit code 124 at 2,700 s.

The site check was seen to stop nextpnr (exit code 125) on a copy of the netlist in which
one snapshot memory of plane 5 was renamed to plane 9:

.. code-block:: text

   SiteError: ram sites: snapshot 5: 3 memories, 4 expected [...]; snapshot 9 is outside
   the site map: ['trigger.peaks.plane[9].snapshot.group[2].memory']
