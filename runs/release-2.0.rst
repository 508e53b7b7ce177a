Release 2.0
===========

``make full`` in a clean clone of commit 20196ed, with build/ empty and an empty HOME, on
the 15-core build machine. The commit carries the ring quality word, the peak finder
partitioned by plane, and, beside the twenty-second run's design, the control-set folding
of ``flow/control_sets.py``, router2's timing-driven rip-up (``--tmg-ripup``) and a
registered client choice in the protocol engine. ``constraints/pins.lpf`` and
``constraints/clocks.lpf`` are those of release 1.3. The run ended with ``6 passed, 0
failed, 2 known failures`` after 53.1 minutes.

.. code-block:: text

   Murphi models                   passed    231 s
   synthesis of the whole design   passed    425 s   44,886 LUT4 and 471 folded, 47,426 flip-flops
   CI steps                        passed    242 s   23 passed, 0 failed, 2 known failures
   long top-level runs             passed    209 s   51 passed, 0 failed, 1 known failure
   release checks                  passed   1309 s   cell check, netlist smoke test, four-state run, coverage
   place and route on four seeds   passed   2702 s   seeds 1, 2 and 3 meet every clock and hold
   bitstream of the committed seed passed      3 s   seed 1, 1,775,154 bytes
   rate runs at 40 kHz             passed   1213 s   rate bars met

The two known failures are those of the README: ``reset_right`` in the top-level
testbench and ``test_chosen_rule_takes_the_real_rings`` among the model's tests.

Place and route
---------------

.. code-block:: text

   clock         target  seed 1      seed 2      seed 3      seed 4
   sclk_link_l     60     73.76       79.40       69.31         -
   sclk_link_r     60     79.46       86.15       80.22         -
   clk_core        75     93.44       80.24       79.13         -
   clk_sub         40    265.46      297.53      323.94         -
   clk_eth        125    132.63      136.63      126.41         -
   rgmii_rxc      125    155.04      151.81      188.61         -
   clk_sdram      100    119.43      111.67      127.08         -
   hold                   met         met         met           -
   worst hold slack     0.228 ns    0.228 ns    0.228 ns        -
   run time             1102 s      1080 s      1204 s      2700 s stop

Seed 1 is the committed seed. Its worst setup slacks are 2.631 ns on clk_core (the
arbiter's result data), 0.460 ns on clk_eth (a client address compare) and 1.627 ns on
clk_sdram. Seed 3 meets clk_eth by 0.089 ns, on the register file's read data. Router2 did
not converge on seed 4: it stopped at the time-out after iteration 155 with 9,944 overused
wires and 2,181 arcs failing timing, most of the overuse on the planes, the peak finder's
slices and plane counts, and the receivers.

.. image:: release-2.0.png

The picture shows seed 1 as routed.

nextpnr packed 67,617 of 83,640 logic cells (80 %) and 47,426 flip-flops, with 1,309
DPR16X4, 193 DP16KD and 37 MULT18X18D. Synthesis left 1,052 of 5,840 CCU2C carry outputs
without a reader, and the folding gave 471 flip-flops of single-member control sets a LUT4
each.

Release checks
--------------

.. code-block:: text

   cell check        narrow, wide and folded netlists of cell_mix 40,237 comparisons each, ram_mix 32,096
   netlist smoke     basic on the folded netlist equals the model (197 s)
   four-state run    no unknown on the ports of its report or on 1,110 handshake signals
   line coverage     96.5 % (4,536 of 4,701 lines)

The folded cell check was also seen to fail on a folding that swaps the enable
(``make -f sim/signoff.mk fold-plant``, run by hand before this run).

Rate runs
---------

20,000 events at 40 kHz: none missing, late or dropped, mean latency 19.12 us, 99.9th
percentile 78.47 us, longest 97.34 us, busiest plane 35.2 %, and the four back-to-back
events after 60.17, 70.59, 80.97 and 91.22 us, the figures of the seventeenth and
twenty-first runs.

Changes since the twenty-second run
-----------------------------------

.. code-block:: text

   twenty-second run (09a3d58)   seed 1 did not route, seed 2 clk_eth 116.16 MHz (client choice),
                                 seeds 3 and 4 every clock and hold
   release 2.0 (20196ed)         seeds 1, 2 and 3 every clock and hold, seed 4 did not route

The trials on the twenty-first run's netlist that led to the folding and the rip-up are
in ``runs/control-set-trials.rst``. Neither change addresses router2's divergence on the
planes and the peak finder, which stopped seed 1 of the twenty-second run and seed 4 here.
