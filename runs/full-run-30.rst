Full run 30: release 2.3, first attempt
=======================================

``make full`` in a clean clone of commit acfc7cc, with build/ empty and an empty HOME, on
the 15-core build machine. The commit adds to release 2.2 the link test mode (checkers in
the receivers, one count store per side, ``LINK_TEST``, ``TEST_COUNT``, lane generators,
``STATUS`` bit 24), the request queue that frees replayed bytes, ``REQUEST_DROPS``, the
register file's one-hot settings selects, the arbiter's event start without the emitter
(``runs/arbiter-path.rst``) and ``VERSION`` 0x00020300. The ``LOCATE`` lines of
``constraints/pins.lpf``, all of ``constraints/clocks.lpf`` and the flow settings are those
of release 2.2. Closure failed: only seed 2 met every clock, and the committed seed 1
did not route.

.. code-block:: text

   Murphi models                   passed    235 s
   synthesis of the whole design   passed    534 s   47,339 LUT4, 6,200 CCU2C, 50,347 flip-flops, 196 DP16KD
   folding equivalence             passed    467 s   50,347 flip-flops proved, 0 unproven
   CI steps                        passed   1251 s   53 passed, 0 failed, 2 known failures
   long top-level runs             passed    459 s   70 passed, 0 failed, 1 known failure
   place and route on four seeds   FAILED   3604 s   seed 2 meets every clock and hold, 1, 3 and 4 not routed
   bitstream of the committed seed FAILED      0 s   seed 1 not routed
   release checks                  FAILED   1647 s   cells, netlist smoke test and coverage pass, the four-state run did not build
   rate runs at 40 kHz             passed   2015 s   rate bars met, the figures of release 2.2

The run ended with ``4 passed, 3 failed, 2 known failures`` after 90.8 minutes. The rate
runs gave the figures of release 2.2 at the reset values: 20,000 frames, mean latency 19.12
us, 99.9th percentile 78.47 us, longest 97.34 us, none late, busiest plane 35.2 %. The
known failures are those of the README (``reset_right``, and
``test_chosen_rule_takes_the_real_rings`` among the model's tests). The CI steps include
the planted faults F34 to F44 of the new lines (F39, F40 and F41 shown equivalent) and the
ten host runs.

Place and route
---------------

nextpnr packed 71,061 of 83,640 logic cells (85.0 %) against release 2.2's 69,685 and the
ceiling of 71,085 for release 2.3, with 50,347 flip-flops, 196 DP16KD and 37 MULT18X18D.

.. code-block:: text

   clock         target  seed 1      seed 2      seed 3      seed 4
   sclk_link_l     60      -          73.38        -           -
   sclk_link_r     60      -          79.31        -           -
   clk_core        75      -          81.61        -           -
   clk_sub         40      -         219.64        -           -
   clk_eth        125      -         128.55        -           -
   rgmii_rxc      125      -         168.07        -           -
   clk_sdram      100      -         135.83        -           -
   hold                    -          met          -           -
   router2 stop        iteration 77  converged   iteration 40  iteration 43
   overused wires      12,141        0           18,836        24,523
   run time           3600 s (cut)  1415 s      3600 s (cut)  3600 s (cut)

Seed 2 met clk_eth by 0.221 ns at a settings register's clock enable
(``bridge.registers.radius[4]``, from ``reset_settings``) and clk_core by 1.079 ns at a
reset input of the arbiter's result word; its worst hold slack is 0.228 ns. The seeds
that diverged were stopped by the time-out of ``make pnr`` with their most overused
groups in the planes, the arbiter's recount and the peak finder's lists, the groups of
the earlier divergences; no link test unit is among them.

.. image:: full-run-30.png

The picture shows seed 2 as routed.

Four-state run
--------------

Icarus did not elaborate ``trigger_core``: the generate loop of the two count stores
connected output ports to selects indexed by its genvar, which Icarus took as a variable
(``A reference to a net or variable (`side') is not allowed in a constant expression``).
Commit 09c7c0b writes the two stores as named instances; the four-state run then passes
with 0 failures on 18 ports and 1,169 handshake signals, and ``lint``, ``basic``,
``link_test_loop`` and ``link_test_snapshot`` pass on it. That change, like any RTL
change, gives the next run another placement.

Cause and next attempt
----------------------

The release adds 1,376 logic cells, and the fill of 85.0 % is the one at which router2
converged on one seed of four before (``doc/floorplan.rst``). The receiver side of the
link test mode is about 100 cells over its share (``runs/link-test-resources.rst``), and
its checkers are 800 to 860 of its cells. A checker shared by two links of a side was
then synthesized in three versions and saves at most 3 cells per pair, because the
multiplexing of each link's state costs what the sharing saves
(``runs/link-test-resources.rst``), so it was not adopted. A reduction of the release's
cells elsewhere, or the routing of the planes and the peak finder, remains for the next
attempt.
