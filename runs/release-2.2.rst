Release 2.2
===========

``make full`` in a clean clone of commit 0f75d36, with build/ empty and an empty HOME, on
the 15-core build machine. The commit adds to release 2.1 the link eye readout
(``LINK_EYE``, ``LINK_SCANS``, ``LINK_DROPS``), the management frame count and the reset
count of every domain (``MDIO_COUNT``, ``RESET_COUNT``), the spy pointers kept through an
SDRAM reset with a marker after every reset, spy reads in groups of eight, the request
queue in front of the protocol engine, registered holds of the MAC's receive FIFO,
``VERSION`` 0x00020200, the host tool ``richctl`` with its guide, the protocol responder
and the host runs of the tool against the simulated tile. The ``LOCATE`` lines of
``constraints/pins.lpf``, all of ``constraints/clocks.lpf`` and the flow settings are
those of release 2.1. The run ended with ``7 passed, 0 failed, 2 known failures`` after 58.8 minutes.

.. code-block:: text

   Murphi models                   passed    265 s
   synthesis of the whole design   passed    547 s   46,249 LUT4 and 515 folded, 49,288 flip-flops
   folding equivalence             passed    423 s   49,288 flip-flops matched and proved
   CI steps                        passed    780 s   45 passed, 0 failed, 2 known failures
   long top-level runs             passed    399 s   65 passed, 0 failed, 1 known failure
   place and route on four seeds   passed   1553 s   seeds 1, 2, 3 and 4 meet every clock and hold
   bitstream of the committed seed passed      3 s   seed 1, 1,814,163 bytes
   release checks                  passed   1822 s   cell check, netlist smoke test, four-state run, coverage
   rate runs at 40 kHz             passed   1424 s   rate bars met

The CI steps and the long runs count as known failures only those of the README:
``reset_right`` in the top-level testbench and ``test_chosen_rule_takes_the_real_rings``
among the model's tests. The CI steps include the host tool's tests against the responder
(165 passed, and the twice-mean drain rate test passed at 20.26 MB/s, so it counted as an
unexpected pass), the six host runs against the simulated tile and the planted faults
F30, F32 and F33 of the request queue, each caught by ``eth_request_queue_tb``.

Host runs
---------

.. code-block:: text

   host_bringup        49 checks passed   185 s
   host_impaired       49 checks passed   273 s
   host_mdio_replace    8 checks passed    11 s
   host_service        17 checks passed    37 s
   host_service3       19 checks passed    38 s
   host_plant_replay    4 checks passed     8 s, the testbench fails as it must

In ``host_service3`` the tool drained with three sessions, and every datagram was
answered at the tile with no retransmission.

Place and route
---------------

.. code-block:: text

   clock         target  seed 1      seed 2      seed 3      seed 4
   sclk_link_l     60     80.60       66.31       76.49       75.76
   sclk_link_r     60     74.97       77.53       84.63       79.88
   clk_core        75     87.28       75.92       82.06       82.16
   clk_sub         40    280.50      313.48      325.73      279.96
   clk_eth        125    125.16      143.43      130.19      129.20
   rgmii_rxc      125    150.85      175.59      180.60      170.24
   clk_sdram      100    124.73      141.18      120.53      111.41
   hold                   met         met         met         met
   worst hold slack     0.228 ns    0.228 ns    0.228 ns    0.228 ns
   clk_core slack       1.876 ns    0.162 ns    1.147 ns    1.162 ns
   clk_eth slack        0.010 ns    1.028 ns    0.319 ns    0.260 ns
   router2 iterations     120         135          78         143
   run time             1417 s      1417 s      1342 s      1461 s

Seed 1 is the committed seed. Its thinnest margin is clk_eth, 0.010 ns at a settings
read register of the register file (``bridge.registers.setting_high_r``), and the
thinnest of the release is clk_core on seed 2, 0.162 ns at the arbiter's state. Every
seed gave the figures and the router2 iterations of a place-and-route trial of commit
a775d1d, the same RTL, made before the release run.

.. image:: release-2.2.png

The picture shows seed 1 as routed.

nextpnr packed 69,685 of 83,640 logic cells (83 %) and 49,288 flip-flops, with 1,317
DPR16X4, 194 DP16KD and 37 MULT18X18D. Synthesis left 1,094 of 6,096 CCU2C carry outputs
without a reader, and the folding gave 515 flip-flops of single-member control sets a LUT4
each.

Closure
-------

Release 2.2 closed on its fourth attempt. The first netlist (commit 9c8bd5f,
``runs/full-run-26.rst``) met on seed 1 only, and seeds 3 and 4 missed clk_core in the
peak finder by 0.093 and 0.020 ns. The change of those two paths met on seed 2 only
(``runs/full-run-27.rst``). The netlist with the request queue met on seed 2 only, seed 1
missed rgmii_rxc by 1.31 ns on the MAC's receive hold and seeds 3 and 4 diverged
(``runs/full-run-28.rst``). Registering the holds gave this netlist, which routed on all
four seeds without a failing arc in the rip-up. The change touched only the MAC, so the
divergence of the earlier netlists on the planes and the peak finder was not removed, and
it can return with any other change of the netlist.

Release checks
--------------

.. code-block:: text

   folding equivalence  49,288 flip-flops matched by name and proved, 275,225 $equiv cells,
                        0 unproven, 404 s in yosys
   cell check           narrow, wide and folded netlists of cell_mix 40,237 comparisons each,
                        ram_mix 32,096
   netlist smoke        basic on the folded netlist equals the model (248 s)
   four-state run       no unknown on the 18 ports of its report, on 1,155 handshake signals
                        or on the MDIO drive; 15 data fields listed with their reasons, 8 of
                        them the request queue's replayed byte and sender
   line coverage        96.8 % (4,923 of 5,086 lines); request queue 95.3 % (81 of 85),
                        MAC receive 95.4 % (103 of 108)

Rate runs
---------

20,000 events at 40 kHz at the reset values of the ring-rule registers: none missing,
late or dropped, mean latency 19.12 us, 99.9th percentile 78.47 us, longest 97.34 us,
busiest plane 35.2 %, and the four back-to-back events after 60.17, 70.59, 80.97 and
91.22 us. These are the figures of release 2.1, because none of the changes touches the
trigger path and every output word is the same.

Before and after
----------------

.. code-block:: text

                          release 2.1 (81c82bf)        release 2.2 (0f75d36)
   LUT4 before folding    45,002                       46,249
   flip-flops             47,763                       49,288
   DP16KD                 193                          194
   packed logic cells     67,782 (81 %)                69,685 (83 %)
   seeds meeting all      1, 2, 3, 4                   1, 2, 3, 4
   clk_eth slack (1-4)    0.565, 1.038, 0.494, 0.463   0.010, 1.028, 0.319, 0.260 ns
   clk_core slack (1-4)   0.861, 0.143, 0.918, 1.491   1.876, 0.162, 1.147, 1.162 ns
   worst hold slack       0.228 ns                     0.228 ns
   bitstream              1,786,930 bytes              1,814,163 bytes
   line coverage          96.6 % of 4,828                96.8 % of 5,086
   rate: mean, 99.9th,    19.12, 78.47, 97.34 us       19.12, 78.47, 97.34 us
   longest latency
   make full              61.7 minutes                 58.8 minutes
