PHY management tests
====================

The MDIO master of release 2.1 is checked against a clause 22 PHY model
(``sim/models/phy_model.sv``) at two levels: the unit testbench ``mdio_master_tb``, which
runs the master with the register file under Icarus, and two top-level tests of
``tile_tb``, which reach the master through the host protocol. The model also sits on
``phy_mdc`` and ``phy_mdio``, behind the board's pull-up, in every other top-level test,
and each of its errors fails the test.

PHY model
---------

The model has 32 registers with fixed reset values, an address and a presence that a
testbench can change, and drives read data at a random time from 0 to 300 ns after the
rising edge of MDC (each end of the range an eighth of the time). It counts as an error
every rule of the standard's frame that a station breaks:

.. list-table::
   :header-rows: 1

   * - Rule
     - Error when
   * - preamble
     - fewer than 32 ones before the start bits
   * - start and operation
     - start bits other than 01, operation 00 or 11
   * - turnaround of a write
     - bits other than 10
   * - turnaround of a read
     - MDIO low in the first bit, or the station's drive on in the first bit or in the data
   * - contention
     - the station's drive on while the PHY drives (and an unknown pin under Icarus)
   * - MDC
     - high or low for less than 160 ns, a period under 400 ns, an unknown level
   * - MDIO timing
     - a change by the station less than 10 ns before or after a rising edge of MDC

The first section of ``mdio_master_tb`` drives the model from a station of its own that
breaks one rule at a time (a preamble of 31, start 00, operations 11 and 00, write
turnarounds 11 and 00, a read turnaround and read data driven by the station, MDC high
and low for 150 ns, a period of 390 ns, setup and hold of 5 ns) and fails unless the model
names each error. Good frames, a write read back and a read of another address (all
ones) must give none. All 13 cases pass under Icarus. The same station runs under
Verilator, where the model first reported setup errors on good frames: after a zero
delay, Verilator 5.046 shows a net change to event controls only at the next event. The
model and the station therefore skip zero delays.

Unit testbench
--------------

``make -f sim/units.mk mdio_master_tb`` builds the register file, the master and the model
with ``iverilog -g2012`` and runs the testbench three times: with the random read delay,
and with the delay fixed at 484 ns and at 492 ns. The master samples the pin on the
clk_eth edge 488 ns after the rising edge of MDC, so the first fixed run must pass and the
second must fail with wrong read data. Accesses are made as the protocol engine makes
them, and an Ethernet reset lasts 16 clk_eth cycles, as in the clock and reset unit.

.. list-table::
   :header-rows: 1

   * - Check
     - Content
   * - ``model``
     - the broken station above
   * - ``pins``
     - MDC, the MDIO drive and MDIO_STATUS never unknown after the power-up reset
   * - ``power_up``
     - both MDIO registers 0 after power-up, MDC running within 66 cycles of its end
   * - ``single``
     - reads and writes of registers 0, 2, 3, 16, 21 and 31 at PHY addresses 1, 30 and 17,
       with data 0000, FFFF, 8001 and others; reads of an address no PHY answers and of
       an absent PHY give bit 30 and FFFF; a write to an absent PHY changes nothing;
       MDIO_COMMAND reads back the last command accepted
   * - ``refusals``
     - operations 0 and 3 refused with status 4, and a read and a write during a frame
       refused with status 5; neither changes MDIO_COMMAND, MDIO_STATUS or the frame, and
       busy reads as set right after a command is accepted
   * - ``back_to_back``
     - 18 frames, each command offered in every access slot until it is accepted
   * - ``reset``
     - CONTROL's Ethernet reset written in bit 40 of a write frame: the frame completes,
       the register holds the value, MDIO_STATUS read from the first cycle after the reset
       describes the write, and a read of the register follows
   * - ``mdc``
     - every high and low phase of MDC 256 ns
   * - ``phy``
     - no error of the model on the master's frames
   * - ``status_load``
     - the fields of MDIO_STATUS change only in the cycle in which busy clears
   * - ``frame_edges``
     - the first falling edge of a frame 16 to 520 ns after the edge that accepted its
       command, busy clearing at the falling edge after the 64th bit, and frames that
       follow at once one MDC period apart (33 ones)

Every frame is compared with the command accepted for it: operation, addresses and data
on the pins, and MDIO_STATUS equal to ``{0, no response, 00, operation, PHY address,
register address, data}`` of that frame. ``refusals`` also covers operations 0 and 3
during a frame (status 5), a command with bits 31:28 set (ignored, read back as 0) and a
write of MDIO_STATUS (status 3), and ``pins`` MDC low and MDIO released during the
power-up reset. ``reset`` also requires the reset request within 4,163 cycles of the last
command accepted. A check named in ``+known_failing=`` counts as a listed failure, and
fails the run if it passes. None is listed.

Result on the RTL of commit 51e135e (``11 passed, 0 failed``, about 13 s per run)::

    mdio_master_tb: Ethernet reset requested 4148 cycles after the last command was accepted
    mdio_master_tb: MDC high 256 to 256 ns, low 256 to 256 ns
    mdio_master_tb: 36 frames checked, 11073 commands refused while busy
    mdio_master_tb: read data 484 ns after the rising edge of MDC taken, 492 ns not taken

The first form of the testbench followed the earlier text of the specification, by which
the next command could start at the falling edge that ends a frame. On the RTL of commit
fff6ace it found busy clearing at that edge, so a command offered in every access slot
started its frame one MDC period later, with a preamble of 33 ones, and the check was
listed as failing. It also dated a change of a register one cycle late, at the edge at
which the testbench saw it. The specification now says that a frame ends at the falling
edge after its 64th bit and that frames are at least one MDC period apart, the testbench
dates every change to the edge that made it, and the check passes.

Top-level tests
---------------

.. list-table::
   :header-rows: 1

   * - Test
     - Content
     - Result
   * - ``mdio_access`` (case ``long_run``)
     - during the run: a write of 0DE1 to register 4 and its read, a read of register 3, a
       read of an address no PHY answers, operations 0 and 3 refused with status 4; then
       client A's read of register 1 is accepted, client B's command of operation 3 and
       its read of register 2 are refused with status 5, and the read is retried until
       accepted, B finds its own frame in MDIO_STATUS, A
       finds B's frame there, does not take its data and reads again. Every MDIO_STATUS
       with busy clear must equal the last frame that the model saw. The accesses must end
       before the link streams, and every output word is compared with the model
     - pass, 60 of 60 frames, 7 PHY frames from 618.6 to 871.7 us inside streams from 559.5
       to 1,298.5 us; B's read accepted after 15 more refusals, A finds ``08225a3c``
   * - ``mdio_reset_eth`` (case ``basic``)
     - CONTROL's Ethernet reset (with the run bit) requested in the address bits of a
       write of 1140 to register 0; the frame must complete before the reset, the PHY
       register must hold 1140, a session is opened from the end of both Ethernet resets,
       MDIO_STATUS must still describe the write and a read of the register follows, with
       every output word compared
     - pass; reply in bit 39 of the frame, the frame ends at 650,539 ns and the reset
       begins 288 ns later, the new session opens from 650,979 ns

Four-state run
--------------

``sim/signoff/fourstate_tb.sv`` ties ``phy_mdio`` to a pulled-up wire, and
``scripts/fourstate_check.py`` takes a list of control signals that must be known
throughout the window (``sim/signoff/fourstate_controls.txt``, the MDIO drive
``phy_mdio_low``). ``make -f sim/signoff.mk fourstate`` on the RTL of commit 51e135e::

    fourstate_check: 18 output ports, 1 control signals, 1110 handshake signals, 7 data fields not checked, 0 failures
    phy_mdc          output     ok
    phy_mdio         inout      ok
      fourstate_tb.dut.phy_mdio_low known, drive of phy_mdio, low or released to the pull-up

``make -f sim/signoff.mk fourstate-plant PLANT=reset_less_mdio_drive`` removes the resets of
the MDC divider and of the drive register; the check fails on ``phy_mdc``, ``phy_mdio``
and ``phy_mdio_low``, all unknown from the start of the window. The plant of
``core_acknowledge`` still fails as before.

Checks seen failing
-------------------

Each change below was made in a scratch copy of the checkout and run with the check named.
The unit runs used the RTL of commit 51e135e, the top-level runs that of commit fff6ace,
whose register file and bridge lines are the same.

.. list-table::
   :header-rows: 1

   * - Change
     - Check
     - Outcome
   * - register file starts the master and answers status 0 while a frame runs
     - ``mdio_master_tb``; ``mdio_access``
     - ``refusals``, ``back_to_back`` and ``reset`` fail; client B's command answered
       with status 0, A finds its own read, 2 frames instead of 3
   * - operation 0 or 3 during a frame not refused with status 5
     - ``mdio_master_tb``
     - ``refusals`` fails (status 0), and ``back_to_back``, ``reset`` and ``frame_edges``
       after it
   * - Ethernet reset without waiting for the master
     - ``mdio_master_tb``; ``mdio_reset_eth``
     - ``reset`` fails; the frame did not complete before the reset, MDIO_STATUS busy
       after it
   * - the master also reset by the Ethernet reset
     - ``mdio_reset_eth``
     - MDIO_STATUS 0 after the reset
   * - both changes above, so that the reset cuts the frame
     - ``mdio_reset_eth``
     - the model reports a second turnaround bit of 1 and then a preamble of 18 ones
   * - MDIO_STATUS data loaded when a command is accepted
     - ``mdio_master_tb``
     - ``status_load`` fails
   * - MDC high for 33 and low for 31 cycles
     - ``mdio_master_tb``
     - ``mdc`` fails
   * - the master drives the second turnaround bit of a read
     - ``mdio_master_tb``
     - ``phy`` (contention), ``single`` and ``back_to_back`` fail
   * - MDIO_STATUS without operation and addresses
     - ``mdio_master_tb``; ``mdio_access``
     - ``single``, ``refusals``, ``back_to_back`` and ``reset`` fail; every status differs
       from the frame on the pins
   * - sample one clk_eth cycle early, and one late
     - ``mdio_master_tb``
     - the run at 484 ns fails, and the run at 492 ns passes where it must fail
   * - MDC divider and MDIO drive without reset
     - ``mdio_master_tb``
     - ``pins`` fails
   * - ``mdio_access`` on case ``basic``, whose streams end at 739 us
     - ``mdio_access``
     - the PHY accesses outlasted the link streams

Planted faults
--------------

``scripts/faults.py draw --seed 2101 --rtl 3 --flow 0 --rtl-files mdio_master.sv --check
unit:mdio_master_tb`` drew three rows, committed before they were run. They were drawn as
F12 to F14 beside another draw of the same numbers over the ring-rule settings, and were
renumbered F17 to F19 when both were merged, with their lines and faults unchanged. All
three are caught, on the RTL of commit fff6ace and again on that of 51e135e:

.. list-table::
   :header-rows: 1

   * - Row
     - Fault
     - Checks that fail (RTL of 51e135e)
   * - F17
     - ``if (count != 6'd0) begin``, the end of a frame
     - ``pins`` (MDIO_STATUS loaded from the unreset sample register), ``single``,
       ``refusals``, ``back_to_back``, ``reset``
   * - F18
     - ``count <= 6'd2;``, a preamble of 31 bits
     - ``frame_edges``; the model counts the idle ones before a frame, so the short
       preamble of the frame itself is not its error
   * - F19
     - ``count <= count + 6'd2;``, every other bit
     - ``single``, ``frame_edges``

CI
--

``make test`` on commit a065ad4 (RTL of 51e135e, build folder linked from
``build``): ``27 passed, 0 failed, 2 known failures`` in 8.9 minutes on 15 cores, the
known failures being the model tests' expected failure and the top-level testbench's
``reset_right``. ``mdio_access`` took 29 s, ``mdio_reset_eth`` 17 s, the unit target 64 s
beside the other steps, and the three fault rows 23 to 95 s. On the RTL of fff6ace, with
``next_frame_edge`` listed, it gave ``26 passed, 0 failed, 3 known failures`` in 10.6
minutes. ``make test BUILD=<folder>`` does not work, because ``scripts/run_tests.py``
names ``build/`` in its targets.

``make -f sim/signoff.mk JOBS=6 signoff`` on commit a065ad4 passed all four checks in 16.3
minutes: the cell models, the smoke test ``basic`` on the synthesized and folded netlist
(the model's contention check is off there, because the drive register has no name in
the netlist), the four-state run, and line coverage of 96.6 % (4,622 of 4,786 lines) over
the passing tests, ``mdio_master.sv`` 59 of 59 lines and ``register_file.sv`` 345 of 347.
On the RTL of fff6ace it had passed in 17.4 minutes with the same coverage figure.
``fourstate-plant PLANT=reset_less_mdio_drive`` failed as intended on both.

Not run: ``make full``, place and route of the merged RTL, the rate runs.

Weaknesses
----------

The simulations have no pad or board delays, so the master's MDIO changes exactly on the
falling edge of MDC, and the setup and hold checks of the model cannot fail on the
master, only on the testbench's station. The budget of the pins is a matter for the I/O
timing. Under Verilator the model sees contention only through the drive signal that the
testbench connects. A short preamble of the master is not an error of the model when the
line was idle before the frame, because the PHY sees enough ones, so the testbench checks
the start of each frame against its command instead. Commands are offered in every
access slot of the register file, every five to six clk_eth cycles, not in every cycle.
