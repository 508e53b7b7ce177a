Carry generators: full-size trial
=================================

nextpnr-ecp5 puts a feed-in CCU2C in front of every carry chain whose ``CIN`` port is on a
net, and synthesis ties that port to a constant in most chains. In the routed netlist of
seed 4 of full run 32, 1,271 of the 1,426 CCU2C that the packer added were such feed-ins
(``INIT0`` 0x000A, ``A0`` on the constant net) and 155 were feed-outs, so the feed-ins took
2,542 of the 70,454 logic cells. ``flow/carry_inputs.py`` (commit 9c56f57) starts each of
these chains with a carry generator of its own and leaves ``CIN`` unconnected
(``doc/floorplan.rst``, Logic cells).

Netlist and proofs
------------------

The script ran on the folded netlist of commit 50d4bb6 (the recount trial's synthesis,
the RTL of main at 9c56f57) and nextpnr packed the result with ``--pack-only``.

.. code-block:: text

   carry_inputs.py: 1271 of 1271 chains with a constant carry input start with a carry
   generator, 651 of them moved up by one half and 620 with their bottom half replaced
   (285 sums moved to a LUT4); kept: none

   logic cells (TRELLIS_COMB)     before 70,476 (84.3 %)    after 68,219 (81.6 %)
   LUT4 before packing            before 47,301             after 47,586

The folding proof (``flow/fold_check.tcl``) of the netlist of synthesis against the folded
netlist with the generators, their carry inputs on one net without a driver, passed, and
the planted generator of ``make -f sim/signoff.mk carry-plant`` failed it:

.. code-block:: text

   flip-flops: 49872 before, 49872 after folding, 49872 matched by name
   $equiv cells: 276546, unproven 0            run time: 486 s
   carry-plant: $equiv cells: 276546, unproven 2, run time: 519 s
   carry-plant: the check failed on the broken carry generator

The netlist smoke test ``basic`` passed on the netlist with the generators (340 s), the
cell check's folded cell mix (three chains, one moved, two replaced, one sum moved)
passed with 40,237 comparisons, and ``tests/test_carry_inputs.py`` passed its 7 cases.

Place and route
---------------

``make pnr`` of that netlist on seeds 1 to 4 side by side, with nothing else running for
the first 40 minutes. It is a trial of the flow change on the RTL of 50d4bb6, not a
release run. Router2 reached a legal route on three seeds, against one of four in run 32
and none in the recount trial.

.. code-block:: text

   seed                         1             2             3             4
   fewest overused wires        0 (it. 127)   0 (it. 171)   0 (it. 119)   999 (it. 25)
   state at the end             routed        routed        timing rip-up diverged, 10,739
                                                            at the time-out at it. 54
   run time (s)                 1,751         1,850         3,600         3,600
   placer estimate (MHz)
     clk_core                   79.07         71.42         74.08         78.13
     clk_eth                    123.09        128.73        91.80         128.82
   routed (MHz)
     clk_core (75)              74.91         74.90         -             -
     clk_eth (125)              127.36        133.37        -             -
     rgmii_rxc (125)            231.05        201.17        -             -
     clk_sdram (100)            126.14        135.96        -             -
     sclk_link_l, _r (60)       78.41, 75.60  79.12, 79.88  -             -
   hold                         met (0.228)   met           -             -
   crossings                    49 of 50      49 of 50      -             -

Seeds 1 and 2 missed clk_core by 0.017 and 0.018 ns, on two long routes of single-cycle
paths, after router2 had reported no failing arc:

.. code-block:: text

   seed 1  trigger.peaks.advance -> waiting -> closing -> cell_planes CE
           0.88 ns logic, 12.47 ns routing; advance at (62,18), the walk's cells at (5,29)
   seed 2  trigger.builder.out_read -> out_beat read (2 LUT) -> plane_slot[1].hit_stage
           1.08 ns logic, 12.27 ns routing; the read at (99,61), plane 1's stage at (27,11)

On both seeds the crossing check failed the row of PLL B's lock into the Ethernet resets,
then bounded by one ``clk_eth`` period. PLL B sits in the upper left corner beside the
oscillator pin, and the monitor's and the power reset's synchronizers were placed beside
the Ethernet bridge and the clock monitor, which these layouts put in the right half:

.. code-block:: text

   seed 1  pll_b/LOCK -> monitor_reset_sync LUT (7.99) -> stages LSR   9.45 ns against 8.00
   seed 2  pll_b/LOCK -> monitor_reset_sync LUT (7.46) -> power_sync   8.63 ns against 8.00

Commit 33ca593 answers all three. The walk's cell registers take a kept copy of
``advance``; the hit broadcast leaves from a register stage beside the builder; and the
lock rows take the bound that the release order needs, two ``clk_eth`` periods, derived in
the clock plan (Clock crossings, Bounds). With that bound both seeds' crossings pass.
Seed 3's and seed 4's placements were not looked into further, and no bitstream was
packed. The placement of seed 1 is ``carry-inputs.png``.
