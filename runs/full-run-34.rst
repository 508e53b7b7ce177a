Full run 34: the spy tap's gap marker count, stopped after a host tool test failed
===============================================================================

``make full`` in a clean clone of commit fab016f, with build/ empty and an empty HOME, on
the 15-core build machine. Against run 33 the RTL differs in the spy tap alone: a frame
is not copied while frames skipped with no room for a gap marker wait for one (commit
eb3299e, ``runs/spy-gap-count.rst``). The tree also adds the tests of that rule.

Synthesis gives 46,793 LUT4 (13 more than run 33), 6,195 CCU2C, 1,319 DPR16X4, 49,902
flip-flops, 196 DP16KD and 37 MULT18X18D, and nextpnr packs 68,256 of 83,640 logic cells.

Place and route
---------------

.. code-block:: text

   clock         target  seed 1      seed 2      seed 3      seed 4
   sclk_link_l     60     65.89       70.12         -           -
   sclk_link_r     60     83.39       78.43         -           -
   clk_core        75     81.46       78.11         -           -
   clk_sub         40    311.82      283.21         -           -
   clk_eth        125    125.58      128.53         -           -
   rgmii_rxc      125    194.02      232.34         -           -
   clk_sdram      100    135.61      139.00         -           -
   hold                  met (0.228) met (0.228)    -           -
   crossings             50 rows met 50 rows met    -           -
   placer estimate
     clk_core             76.49       84.31       79.04       76.11
     clk_eth             138.89      116.01      136.30       99.00
     clk_sdram           143.62      153.28      128.82      152.53
   router2            legal at it. 104  legal at it. 389  time-out  time-out
   run time (s)          1,923       2,846       3,600       3,600

The committed seed 1 and seed 2 meet every clock, hold and all 50 crossing bounds. The
thinnest margin is clk_eth on seed 1, 0.037 ns at ``bridge.registers.spy_advance``, whose
path spends 5.94 ns on one route of ``spy_read_pointer[1]`` between tiles three columns
apart. On seed 2 clk_eth has 0.220 ns, at ``bridge.protocol.port_copy[0]``, after a
placer estimate of 116.01 MHz. Seeds 3 and 4 were stopped by the 60-minute time-out with
7,925 and 8,792 overused wires, seed 3 in the peak finder's lists and the planes, seed 4
in the arbiter's recount and the planes, where seed 4's placement had missed clk_eth at
99.00 MHz. PLL B's lock reached the Ethernet resets in 5.25 ns on seed 1 and 11.38 ns on
seed 2, against the bound of 16 ns (seed 2 would have failed the bound of one
``clk_eth`` period used before run 33).

.. image:: full-run-34.png

The picture shows the committed seed 1.

Other steps
-----------

.. code-block:: text

   == [  6.0 min] Murphi models: passed in 362 s
   == [ 14.3 min] synthesis of the whole design: passed in 857 s
   == [ 25.7 min] folding equivalence: passed in 683 s
   == [ 45.7 min] CI steps: FAILED (exit 1) in 1886 s, see build/ci/CI_steps.log
   == [ 56.9 min] long top-level runs: KNOWN FAILURE in 671 s, 77 passed, 0 failed, 1 known failure
   == [ 74.4 min] place and route on four seeds: passed in 3606 s
   == [ 74.5 min] bitstream of the committed seed: passed in 6 s

The CI steps ended ``53 passed, 1 failed, 2 known failures``. The failed step was the host
tool tests, where ``test_linktest_reports_bits_still_seen_and_the_run_stays_refused`` got
exit code 0 instead of 3:

.. code-block:: text

   >       assert result.returncode == 3 and "0x008 still seen" in result.stderr
   E       assert (0 == 3)
   FAILED tests/test_host_linktest.py::test_linktest_reports_bits_still_seen_and_the_run_stays_refused
   1 failed, 214 passed, 1 xpassed in 66.28s (0:01:06)

The test stopped link 3's domain 0.2 s after launching the tool. On the loaded machine
the tool had not started the test by then, so the domain never saw its bit and the tool
found nothing still seen. Run alone at a load of about 4 the test failed in 3 of 9 tries,
and ``test_linktest_fails_when_another_client_restarts_or_ends_the_test[1]``, timed the
same way, failed in 3 of 6 at a load of about 14. Commit b23a3f8 makes the responder's
actions wait for the tool's start (the domain stops once it has seen the test, the other
actions count from the tool's first ``LINK_TEST`` write), with the assertions unchanged.
The tile's RTL and netlist are not affected.

The run was stopped by hand after the bitstream step, because it could no longer pass,
and run 35 was started from commit b23a3f8. The release checks and the rate runs of run
34 did not run. The other CI steps passed, among them ``event_builder_tb`` and the
top-level testbench (56 passed, 0 failed, 1 known failure, ``reset_right``), with
``spy_gaps_no_room`` in 57 s.

Trial beside the run
--------------------

The netlist of commit eb3299e was placed and routed in a clean clone on seeds 1 to 8
before this run, with ``make -j8 SEEDS="1 2 3 4 5 6 7 8" pnr``. Its netlist was byte for
byte equal to run 34's. Its seeds 1 to 4 were stopped when run 34 started, and seeds 5
to 8 ran on at the lowest priority:

.. code-block:: text

   clock         seed 5      seed 6      seed 7      seed 8
   clk_core        -          78.44       83.26        -
   clk_eth         -         141.76      126.25        -
   clk_sdram       -         116.58      136.15        -
   sclk_link_l/r   -       63.12/77.27 72.10/77.78     -
   hold            -           met         met         -
   crossings       -       50 rows met 50 rows met     -
   placer estimate clk_core 66.98, clk_eth 125.28 (seed 5); clk_eth 122.10 (seed 8)
   router2       time-out    legal       legal      time-out
   run time (s)   3,600      2,312       1,817       3,600

.. image:: spy-tap-trial.png

The picture shows the trial's seed 7. Of the eight seeds of this netlist (1 to 4 in run
34, 5 to 8 in the trial), four routed and met every clock (1, 2, 6 and 7), and clk_eth
is the thinnest clock on three of them (0.037, 0.220 and 0.079 ns on seeds 1, 2 and 7).
