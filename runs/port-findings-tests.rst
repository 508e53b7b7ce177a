Tests of the findings at the ports
==================================

The tests of design review rows D1 to D3 were run on the RTL before each fix and after
it, with ``make -f sim/sim.mk BUILD=build <test>.exit``. The RTL before the fixes of D1
and D3 is commit 68ba1ae, and the RTL before the fix of D2 is commit 6071a39, which
already carries the fixes of D1 and D3.

.. list-table::
   :header-rows: 1

   * - Test
     - Before the fix
     - After the fix
   * - ``late_reference`` (D1)
     - fails: frames 2401 to 2403 leave 28,338, 27,838 and 27,796 ns after their last hit
       word at ``LATE_LIMIT`` 25 without the late flag
     - passes: the earliest flagged frame leaves 27,796 ns after its last hit word
   * - ``spy_gaps`` (D3)
     - fails: ``SPY_GAPS`` reads 25 while the gap markers add up to 95 (markers reading
       1, 2, 3 up to 9)
     - passes: 7 records and 25 markers of 1, ``SPY_GAPS`` 25
   * - ``powerup_1`` to ``powerup_3`` (D2)
     - fail on all three seeds: ``LINK_TEST`` reads 0x0C000000, 0x0B000000 or 0x03000000
       up to 148 us, ``LINK_SCANS`` 2 and ``LINK_DROPS`` 1 on 6 or 7 links, 7 to 12 map
       and pattern words differ from their defaults, MDC high (seed 2) or ``phy_mdio``
       driven low (seed 1) at 0 ns, 35,257 lost events in the first frame (seed 3), a
       malformed Ethernet frame at 230 ns from ``eth_mac_tx`` (seed 3) and
       ``RECEIVER_COUNT[0][1]`` at 1 (seed 2)
     - pass on all three seeds, each about 110 s
   * - ``event_builder_tb``
     - the testbench, changed to expect the stamp of the frames with hits, fails on the
       RTL of commit 68ba1ae with 3 errors, at the empty frames that follow hits in events
       0x0002, 0x0003 and 0x0005 (``event 0005 stamp 000324, expected 00030b``)
     - passes

The latency check of the top-level testbench took the latest end-of-event word as the
last hit word under Verilator 5.046, so it measured 7.9 us on ``late_reference`` where the
pins give 28.3 us, and it could not have seen D1. It now searches the hit words and the
end-of-event words in two loops, and ``plant_late`` measures 238.2 us where it measured
237.5 us.

``make init-check`` (D2) failed on commit 6071a39 with 6,438 flip-flops and 74 arrays
without their configuration value, and on planted copies without the value of
``finish_wait``, with ``sdram_dqm`` starting at 0 and without the values of ``radius``.
A yosys error and a missing synthesis log fail it as well. In the CI steps of full run 32
it passes with 0 of 6,836 registers without their value (``runs/full-run-32.rst``).

The crossing check (D4) fails in ``tests/test_crossing_check.py`` on a delay over its
bound, a missing row, an unlisted crossing and a row whose bound differs from its clock
periods, among 18 cases. On the routed SDF of seed 1 of commit 68ba1ae it reported an
unlisted crossing when the run bit's row was removed and a missing row for a pattern
that matches no register.

Not run: ``spy_gaps`` sees markers of one frame each, so the rule for a frame skipped
while the FIFO has no room for a marker is not exercised.
