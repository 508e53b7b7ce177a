Release 2.1
===========

``make full`` in a clean clone of commit 81c82bf, with build/ empty and an empty HOME, on
the 15-core build machine. The commit adds to release 2.0 the ring-rule settings as
registers (``RANK_BAND``, ``SHARE_BAND``, ``REPORT_THRESHOLD``), the clause 22 MDIO master
with ``MDIO_COMMAND`` and ``MDIO_STATUS``, the register file's status flag for the
protocol engine's access word, ``VERSION`` 0x00020100, and the formal check of the
control-set folding among the release steps. The ``LOCATE`` lines of
``constraints/pins.lpf`` and all of ``constraints/clocks.lpf`` are those of release 2.0;
the ``IOBUF`` line of ``phy_mdio`` gained ``SLEWRATE=SLOW DRIVE=4`` for the bidirectional
pin. The run ended with ``7 passed, 0 failed, 2 known failures`` after 61.7 minutes.

.. code-block:: text

   Murphi models                   passed    257 s
   synthesis of the whole design   passed    535 s   45,002 LUT4 and 473 folded, 47,763 flip-flops
   CI steps                        passed    396 s   31 passed, 0 failed, 2 known failures
   folding equivalence             passed    426 s   47,763 flip-flops matched and proved
   long top-level runs             passed    257 s   57 passed, 0 failed, 1 known failure
   release checks                  passed   1545 s   cell check, netlist smoke test, four-state run, coverage
   place and route on four seeds   passed   1965 s   seeds 1, 2, 3 and 4 meet every clock and hold
   bitstream of the committed seed passed      3 s   seed 1, 1,786,930 bytes
   rate runs at 40 kHz             passed   1228 s   rate bars met

The CI steps and the long runs count as known failures only those of the README:
``reset_right`` in the top-level testbench and ``test_chosen_rule_takes_the_real_rings``
among the model's tests.

Place and route
---------------

.. code-block:: text

   clock         target  seed 1      seed 2      seed 3      seed 4
   sclk_link_l     60     69.28       62.70       68.26       64.62
   sclk_link_r     60     83.58       72.01       80.26       72.42
   clk_core        75     80.18       75.82       80.55       84.45
   clk_sub         40    267.95      304.04      294.64      207.51
   clk_eth        125    134.50      143.64      133.23      132.68
   rgmii_rxc      125    199.96      142.73      155.06      132.78
   clk_sdram      100    118.96      130.75      134.88      119.63
   hold                   met         met         met         met
   worst hold slack     0.228 ns    0.228 ns    0.228 ns    0.228 ns
   clk_eth slack        0.565 ns    1.038 ns    0.494 ns    0.463 ns
   router2 iterations     376          93          85          80
   run time             1874 s      1413 s      1429 s      1337 s

Seed 1 is the committed seed. Its worst setup slacks are 0.861 ns on clk_core (the peak
finder's found planes), 0.565 ns on clk_eth (an operation address enable in the protocol
engine) and 1.594 ns on clk_sdram. The thinnest margin of the release is clk_core on seed 2,
0.143 ns on the peak finder's candidate lists. Every seed gave the figures of the
twenty-fourth run, which routed the same netlist (``runs/full-run-24.rst``).

.. image:: release-2.1.png

The picture shows seed 1 as routed.

nextpnr packed 67,782 of 83,640 logic cells (81 %) and 47,763 flip-flops, with 1,309
DPR16X4, 193 DP16KD and 37 MULT18X18D. Synthesis left 1,051 of 5,856 CCU2C carry outputs
without a reader, and the folding gave 473 flip-flops of single-member control sets a LUT4
each. On seed 1 the MDIO routes were 3.42 ns (MDC), 4.84 ns (MDIO drive) and 2.94 ns
(MDIO input) in the SDF (``doc/io_budget.rst``).

Release checks
--------------

.. code-block:: text

   folding equivalence  47,763 flip-flops matched by name and proved, 267,869 $equiv cells,
                        0 unproven, 410 s in yosys
   cell check           narrow, wide and folded netlists of cell_mix 40,237 comparisons each,
                        ram_mix 32,096
   netlist smoke        basic on the folded netlist equals the model
   four-state run       no unknown on the 17 ports of its report, on 1,110 handshake signals
                        or on the MDIO drive
   line coverage        96.6 % (4,664 of 4,828 lines)

The folding check was seen to fail on a folded LUT with one row flipped
(``make -f sim/signoff.mk equivalence-plant``, run by hand on release 2.0's netlists,
``runs/fold-equivalence.rst``).

Rate runs
---------

20,000 events at 40 kHz at the reset values of the ring-rule registers: none missing,
late or dropped, mean latency 19.12 us, 99.9th percentile 78.47 us, longest 97.34 us,
busiest plane 35.2 %, and the four back-to-back events after 60.17, 70.59, 80.97 and
91.22 us. These are the figures of release 2.0, because at the reset values the arbiter
takes the same cycles and every output word is the same.

Before and after
----------------

.. code-block:: text

                          release 2.0 (20196ed)        release 2.1 (81c82bf)
   LUT4 before folding    44,886                       45,002
   flip-flops             47,426                       47,763
   packed logic cells     67,617 (80 %)                67,782 (81 %)
   seeds meeting all      1, 2, 3                      1, 2, 3, 4
   clk_eth slack (1-4)    0.460, 0.681, 0.089, -       0.565, 1.038, 0.494, 0.463 ns
   clk_core slack (1-4)   2.631, 0.871, 0.696, -       0.861, 0.143, 0.918, 1.491 ns
   worst hold slack       0.228 ns                     0.228 ns
   bitstream              1,775,154 bytes              1,786,930 bytes
   line coverage          96.5 % of 4,701              96.6 % of 4,828
   rate: mean, 99.9th,    19.12, 78.47, 97.34 us       19.12, 78.47, 97.34 us
   longest latency

The closure of release 2.1 took two attempts. The first design (``runs/full-run-23.rst``)
routed on seed 2 alone, which missed clk_eth by 0.03 ns through the access word's
set-reset. The register file's status flag removed that gate, and the second netlist
routed on all four seeds with the rip-up (``runs/full-run-24.rst``), which this run
reproduced. Router2's divergence on the planes and the peak finder is not addressed and
can return with any change of the netlist.
