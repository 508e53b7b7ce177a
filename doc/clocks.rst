Clock and reset plan
====================

Four PLLs produce every clock of the tile. PLL B and PLL D run from the local 25 MHz
oscillator and are never disturbed by the experiment clock. PLL A and PLL C run from the
reference ``clk_ref``, which is the experiment clock while it is good and the substitute
``clk_sub`` from PLL D otherwise, so the link and core clocks keep running when the
experiment clock is lost. The clocks, their frequencies and their users are listed in the
clock table of the specification (section Clocks). ``constraints/clocks.lpf`` is generated
from that table by ``scripts/gen_clocks.py``. The unit is ``clock_reset`` with its
submodules ``clock_monitor``, ``reference_select``, ``edge_clock_start``, ``reset_sync``
and ``time_base``.

PLLs
----

Each PLL is fixed to its corner by a ``BEL`` attribute. nextpnr ignores the ``LOC``
attribute on EHXPLLL, and without the ``BEL`` attribute it placed PLL D in the upper-left
corner because it shares ``clk_osc`` with PLL B. Every PLL takes its feedback from CLKOP.

.. list-table:: PLL settings
   :header-rows: 1

   * - PLL
     - Site
     - Reference
     - CLKI_DIV
     - CLKFB_DIV
     - PFD (MHz)
     - VCO (MHz)
   * - A
     - ``X2/Y94/EHXPLL_LL``
     - ``clk_ref``, 40 MHz, general routing
     - 1
     - 3
     - 40
     - 600
   * - B
     - ``X1/Y4/EHXPLL_UL``
     - ``clk_osc``, 25 MHz, GPLL input A2
     - 1
     - 5
     - 25
     - 500
   * - C
     - ``X124/Y94/EHXPLL_LR``
     - ``clk_ref``, 40 MHz, general routing
     - 1
     - 3
     - 40
     - 600
   * - D
     - ``X125/Y4/EHXPLL_UR``
     - ``clk_osc``, 25 MHz, general routing
     - 5
     - 8
     - 5
     - 600

.. list-table:: PLL outputs
   :header-rows: 1

   * - PLL
     - Output
     - DIV
     - CPHASE
     - FPHASE
     - Frequency (MHz)
     - Phase
     - Net
   * - A
     - CLKOP
     - 5
     - 4
     - 0
     - 120
     - 0
     - ECLKSYNCB of bank 6, then ``eclk_link_l``
   * - A
     - CLKOS
     - 8
     - 7
     - 0
     - 75
     - 0
     - ``clk_core``
   * - B
     - CLKOP
     - 4
     - 3
     - 0
     - 125
     - 0
     - ``clk_eth``
   * - B
     - CLKOS
     - 4
     - 4
     - 0
     - 125
     - 90 degrees (2 ns)
     - ``clk_eth90``
   * - B
     - CLKOS2
     - 5
     - 4
     - 0
     - 100
     - 0
     - ``clk_sdram``
   * - B
     - CLKOS3
     - 5
     - 4 + P / 8
     - P mod 8
     - 100
     - P x 250 ps
     - ``clk_sdram_ph``
   * - C
     - CLKOP
     - 5
     - 4
     - 0
     - 120
     - 0
     - ECLKSYNCB of bank 3, then ``eclk_link_r``
   * - D
     - CLKOP
     - 15
     - 14
     - 0
     - 40
     - 0
     - ``clk_sub``

A phase of zero is ``CPHASE = DIV - 1``. Each further CPHASE step delays the output by one
VCO period and each FPHASE step by an eighth of one, as in the open ECP5 tools. ``P`` is
the parameter ``SDRAM_PHASE`` of ``clock_reset`` in eighths of a VCO period (250 ps, or 9
degrees at 100 MHz), set from the SDRAM timing budget. The PFD and VCO frequencies are
inside the ranges of the *ECP5 and ECP5-5G Family Data Sheet*, section sysCLOCK PLL Timing,
taken here as 3.125 to 400 MHz and 400 to 800 MHz (assumed, not checked against the
document).

Reference select
----------------

nextpnr cannot route the output of a DCSC to the CLKI pin of a PLL: the DCSC drives only
the primary clock network, and the router stops with ``Failed to route arc 0.0 of net
'ref_clk', from X0/Y0/G_DCSOUT_DCS1 to X2/Y94/CLKI_PLL``. The PLLREFCS reference mux of the
PLL tile is not supported by nextpnr either. CLKI does accept general routing, and both
``clk_exp`` (from its pad) and ``clk_sub`` (from PLL D) reach it that way. The select is
therefore built in fabric by ``reference_select``.

The select has one enable per clock. Each enable passes two flip-flops on the falling edge
of its own clock and is set only after the other enable has dropped, so the output is
``(clk_exp and enable_exp) or (clk_sub and enable_sub)`` and never carries a shortened
pulse while both clocks run. A dead experiment clock cannot clear its own enable, so the
monitor clears it asynchronously (``force_sub``) when it has seen no ``clk_exp`` edge for
16 ``clk_eth`` cycles. The experiment clock is then stopped or too slow to matter, and the
substitute enable follows two falling edges of ``clk_sub`` later. The testbench measures
every pulse of ``clk_ref`` through loss, recovery and out-of-range cases, and the shortest
high or low time is 12.26 ns, which is half a period of the 2 % fast test clock.

The two enable flip-flops of each clock are clocked from one DCCA output. ``clk_exp``
reaches its DCCA from the pad over general routing, which the routed SDF gives with a
spread of up to 0.6 ns between its fastest and slowest corner. That route is common to
both flip-flops, so the hold check measures their clocks from the DCCA output
(``runs/reference-select-hold.rst``).

Because the select sits in front of the PLLs, the PLLs are never reset and the fallback of
holding the logic in reset for a full PLL relock is not needed. The link and core domains
are still held in reset around every switch, as the specification requires, because the
phase of ``clk_ref`` jumps.

Edge clocks
-----------

PLL A CLKOP reaches the ECLKSYNCB of bank 6 and PLL C CLKOP that of bank 3 over their
dedicated corner paths (``Promoted 'eclk_link_l' to bank 6 ECLK0``). A CLKDIVF with
``DIV "2.0"`` on each side gives ``sclk_link_l`` and ``sclk_link_r``, which nextpnr places
on primary clocks. Every link of a side is in the bank of its edge clock.

``edge_clock_start`` runs on ``clk_eth`` for each side. While the side is in reset it
holds STOP of the ECLKSYNCB and RST of the CLKDIVF. After the reset it releases RST at
cycle 8 and STOP at cycle 16, so the divider starts while the edge clock is stopped and all
IDDRX2F and ODDRX2F of the side see the same edge clock phase, and it releases the link
domain reset at cycle 31.

Time base
---------

``time_base`` divides ``clk_sub`` by 40 into microsecond ticks, counts them in 24 bits
and registers the count as a Gray code (``time_gray``). It runs from PLL D, which only the
oscillator drives, so a loss of ``clk_exp`` does not disturb it, and it has no reset. Its
readers each hold a ``time_base_sync`` in their own clock, listed in the clock crossings
below. One Gray bit changes every 40 ``clk_sub`` cycles, so a reader that samples
during a change sees either the old or the new count. A loss of lock of PLL D is not
handled here. If its output became irregular, the count could step wrongly, and frames in
flight could then carry a wrong late flag.

Clock monitor
-------------

The monitor runs on ``clk_eth`` with a reset taken from PLL B lock. It samples
``clk_exp`` through two flip-flops and counts its rising edges in windows of 4096
``clk_eth`` cycles (32.768 us). A 40 MHz clock gives 1310.72 edges per window, and the
window is good for counts of 1298 to 1323, as the specification states. Sampling at
125 MHz sees every level of a clock up to 62 MHz, and the count is exact to one edge.

``clk_core`` is divided by two in its own domain, and the monitor counts the rising edges
of the divided clock in the same windows. 37.5 MHz gives 1228.8 edges per window. The
range 1217 to 1240 keeps the measured frequency within 1 % of 75 MHz including the count
resolution of one edge (0.08 %).

A window result is acted on one cycle after the window ends. A separate counter declares
``clk_exp`` dead after 16 ``clk_eth`` cycles (128 ns) without an edge, which switches the
reference at once instead of after up to two windows.

.. list-table:: Monitor states
   :header-rows: 1

   * - State
     - Reference
     - Link and core domains
     - Leaves when
   * - hold on substitute
     - ``clk_sub``
     - held in reset
     - a good ``clk_exp`` window (to hold on experiment), or a full steady window
       (to run on substitute)
   * - run on substitute
     - ``clk_sub``
     - running
     - a good ``clk_exp`` window (to hold on experiment), or a lock drop (to hold on
       substitute)
   * - hold on experiment
     - ``clk_exp``
     - held in reset
     - a dead or bad ``clk_exp`` window (to hold on substitute), or a full steady window
       (to run on experiment)
   * - run on experiment
     - ``clk_exp``
     - running
     - a dead or bad ``clk_exp`` window (to hold on substitute), or a lock drop (to hold
       on experiment)

A steady window is a full window that starts after the state was entered, during which
PLL A and PLL C (and PLL D while the substitute is in use) report lock throughout and the
``clk_core`` count is in range. After reset the monitor starts in hold on substitute.

Resets
------

Every domain has its own reset, asserted asynchronously and released on its own clock by
a three-stage ``reset_sync``. Its flip-flops are initialized to one at configuration, so
each domain starts in reset before its clock runs. The sources are registered on
``clk_eth`` before they reach the asynchronous inputs. A soft reset bit of ``CONTROL``
is stretched to 16 ``clk_eth`` cycles.

.. list-table:: Domain resets
   :header-rows: 1

   * - Reset
     - Clock
     - Asserted by
   * - ``reset_power``
     - ``clk_eth``
     - PLL B not locked (power-up reset of the configuration registers and the run bit)
   * - ``reset_eth``
     - ``clk_eth``
     - PLL B not locked, ``CONTROL`` bit 5
   * - ``reset_rx``
     - ``clk_rx``
     - PLL B not locked, ``CONTROL`` bit 5
   * - ``reset_sdram``
     - ``clk_sdram``
     - PLL B not locked, ``CONTROL`` bit 4
   * - ``reset_core``
     - ``clk_core``
     - PLL B not locked, monitor hold, ``CONTROL`` bit 1
   * - ``reset_link_l``
     - ``sclk_link_l``
     - PLL B not locked, monitor hold, ``CONTROL`` bit 2, then the edge clock start
   * - ``reset_link_r``
     - ``sclk_link_r``
     - PLL B not locked, monitor hold, ``CONTROL`` bit 3, then the edge clock start

The receive domain has no bit of its own and follows the Ethernet reset. The monitor and
the reference select are reset only by PLL B lock, so an Ethernet reset leaves the
reference and the hold state untouched.

The spy FIFO's write side takes its hold from a register beside the FIFO, because
``reset_core`` comes from the register file across the device and its route reached the
FIFO's write enable in one cycle (seed 4 of the fourteenth full run, ``runs/full-run-14.rst``).
The write pointer therefore clears one ``clk_core`` cycle after the core reset begins and
counts again one cycle later than before. The read side does the same on ``clk_sdram``,
because the SDRAM reset reached the spy FIFO's read registers through the reset crossing's
gates on seed 4 of the sixteenth full run (``runs/full-run-16.rst``). The reset crossing
itself keeps its combinational hold outputs for the other FIFOs.

Clock crossings
---------------

Every crossing of the design is listed below. The delay column gives the routed delay of
the crossing path, from the launching clock's source to the capturing register (for a
FIFO, the slowest bit of its pointer buses), in the routed SDF of seed 1 of release 2.1
(``runs/release-2.1.rst``), which ``make pnr`` writes with
``scripts/setup_report.py --crossings`` to ``crossings.txt`` beside the seed's log. Rows
that this report does not list, because their source is a pad or a PLL output and not a
register, take the figure of nextpnr's critical path report in the log of the seeds named
in the row (the pad) or are not timed (the PLL outputs). nextpnr reports only the longest
pad path into ``clk_eth``, which is the experiment clock's, so the MDIO input takes the
route from its pad to the first flip-flop in the same SDF. Every figure is below the
period of the faster clock of its pair, so a Gray pointer or a held bus is never two values
apart at the capture, except the sampled experiment clock: the monitor counts the edges
of a free-running waveform, and a fixed delay from the pad only shifts those edges, so it
has no bound.

The address and data of a four-phase handshake need less. The register file loads them at
least one ``clk_eth`` cycle before it raises the request, and the core registers take them
only when the request has passed its two-flop synchronizer, so their bound is one
``clk_eth`` period and one ``clk_core`` period, 21.3 ns. The core registers keep a copy of
the pattern address and data for every plane, which the placer puts towards its plane. The
routed delay of that bus is 6.01 ns on seed 1 of release 2.1, inside that bound and below
the 8 ns of ``clk_eth`` as well.

The eye result of each link crosses the same way. The receiver loads the 31 bits at the
end of a scan and raises the request two ``sclk_link`` cycles later, and the core takes
them one ``clk_core`` cycle after the request has left its two-flop synchronizer, so
their bound is two ``sclk_link`` periods and one ``clk_core`` period, 46.7 ns. The result
then holds for at least 384 us, the length of a scan. The request, the acknowledge and the
up level are single bits and need only the synchronizer. None of these registers has a
reset, so a reset on either side cannot start or cut a transfer. The routed delays of
these rows come from the next full run.

The bits of ``LINK_TEST`` and their start toggles are levels that change only when a write
of the register is accepted. Each bit is synchronized on its own by two flip-flops without
reset, so no reset of either side starts, stops or restarts a test. A lane bit and its
toggle change in the same ``clk_eth`` cycle and can arrive one ``sclk_link_r`` cycle
apart. The lane holds its generator at the start of a block until it takes its bit and
restarts it on the toggle, so either order begins the pattern with a comma and the lane's
starting state, at most one comma late. Their bound is one ``sclk_link_r`` period,
16.7 ns. The bits as the link and lane domains see them and ``events_held`` come back to
``clk_eth`` through the same kind of synchronizer. The register file compares them only as
levels, so their bound is one ``clk_eth`` period, 8 ns. The run bit reaches the builder
about ten ``clk_eth`` cycles after it clears, and an event that the builder takes until
then shows in the synchronized ``events_held`` about seven cycles later, so the register
file counts the tile as holding an event for 32 cycles after a stop.

The test bits and start toggles of the eight links reach ``sclk_link_l`` and
``sclk_link_r`` in the same way, through synchronizers in their receivers. Two accepted
writes of ``LINK_TEST`` are at least one 12-byte operation (96 ns) apart, more than the
two ``sclk_link`` periods (33.3 ns) in which a receiver sees a flip of a toggle, so no
start is lost. The counts of a link test cross through the block RAM of each side's count
store. The store writes a snapshot of one link into words of its own on request and raises
done, and the core reads those words only while done is high, when the link side does not
write them, so the read data need no bound. The link number of a request passes the same
two registers as the request and is steady from before the request rises until done has
fallen, so the link side takes it only after the request has left its synchronizer. The
request and done are synchronized by two flip-flops without reset, so no reset can cut
the handshake. The routed delays of these rows come from the next full run.

.. list-table:: Clock crossings
   :header-rows: 1
   :name: clock-crossings

   * - From
     - To
     - Signal
     - Type
     - Unit
     - Routed delay (ns)
   * - ``sclk_link_l``
     - ``clk_core``
     - frames of links 0 to 3
     - async FIFO with Gray pointers
     - ``link_receiver``
     - 4.06 (write pointer, frame events, ``link_up``), 1.73 (read pointer back)
   * - ``sclk_link_r``
     - ``clk_core``
     - frames of links 4 to 7
     - async FIFO with Gray pointers
     - ``link_receiver``
     - 1.73 (write pointer, frame events, ``link_up``), 1.68 (read pointer back)
   * - ``sclk_link_l``, ``sclk_link_r``
     - ``clk_core``
     - ``link_up``
     - two-flop level sync
     - ``link_receiver``
     - 4.06 (left), 1.73 (right), with the frames
   * - ``sclk_link_l``, ``sclk_link_r``
     - ``clk_core``
     - eye result of the last scan (31 bits held, request), acknowledge back
     - four-phase handshake, two-flop sync each way, no reset
     - ``link_receiver``, copy in ``trigger_core``
     - not yet routed; bound 46.7 ns for the result (below)
   * - ``sclk_link_l``, ``sclk_link_r``
     - ``clk_core``
     - up level for ``LINK_DROPS``
     - two-flop level sync, no reset
     - ``link_receiver``
     - not yet routed
   * - ``clk_eth``
     - ``sclk_link_l``, ``sclk_link_r``
     - ``LINK_TEST`` bits 7:0, the test bit of each link
     - two-flop level sync, no reset
     - ``link_receiver``
     - not yet routed; bound 16.7 ns (above)
   * - ``clk_eth``
     - ``sclk_link_l``, ``sclk_link_r``
     - start toggles of ``LINK_TEST`` bits 7:0
     - toggle, two-flop sync, no reset
     - ``link_receiver``
     - not yet routed; bound 16.7 ns, flips at least 96 ns apart (above)
   * - ``clk_core``
     - ``sclk_link_l``, ``sclk_link_r``
     - snapshot request of ``TEST_COUNT``, with the link number steady
     - two-flop level sync, no reset
     - ``test_count_store``
     - not yet routed; the link number as a held bus (above)
   * - ``sclk_link_l``, ``sclk_link_r``
     - ``clk_core``
     - snapshot done
     - two-flop level sync, no reset
     - ``test_count_store``
     - not yet routed
   * - ``sclk_link_l``, ``sclk_link_r``
     - ``clk_core``
     - snapshot words of ``TEST_COUNT``
     - block RAM, written on the link port and read on the core port only while done is
       high
     - ``test_count_store``
     - no bound needed (above)
   * - ``clk_core``
     - ``sclk_link_r``
     - result words with ``LATE_LIMIT``
     - async FIFO with Gray pointers
     - ``output_link``
     - 1.44 (results), 1.45 (read pointer back)
   * - ``sclk_link_r``
     - ``clk_core``
     - late frame (``late_event``)
     - toggle, two-flop sync
     - ``output_link``
     - 1.04
   * - ``clk_sub``
     - ``sclk_link_l``, ``sclk_link_r``
     - time base ``time_gray``
     - Gray code, two-flop sync per bit
     - ``time_base_sync``
     - 1.71 (``sclk_link_l``), 1.71 (``sclk_link_r``)
   * - ``clk_eth``
     - ``clk_core``
     - configuration copy
     - four-phase handshake
     - register bridge
     - 4.58
   * - ``clk_eth``
     - ``clk_core``
     - map, pattern and counter accesses
     - four-phase handshake
     - register bridge
     - 6.01 (request, address, data and strobes), 3.28 (read data, ``access_status`` and
       ``access_good`` back)
   * - ``clk_eth``
     - ``clk_core``
     - run bit
     - two-flop level sync
     - register bridge
     - 1.68
   * - ``clk_core``
     - ``clk_eth``
     - core ready, link up and link active status
     - two-flop level sync
     - register bridge
     - 2.63
   * - ``clk_core``
     - ``clk_eth``
     - ``events_held`` (``STATUS`` bit 24)
     - two-flop level sync, no reset
     - register bridge
     - not yet routed; bound 8 ns (above)
   * - ``clk_eth``
     - ``sclk_link_r``
     - ``LINK_TEST`` bits 11:8 and their start toggles
     - two-flop level sync per bit, no reset
     - ``output_link``
     - not yet routed; bound 16.7 ns (above)
   * - ``sclk_link_l``, ``sclk_link_r``
     - ``clk_eth``
     - test bits as the link and lane domains see them (``LINK_TEST`` bits 27:16)
     - two-flop level sync per bit, no reset
     - register bridge
     - not yet routed; bound 8 ns (above)
   * - ``clk_eth``
     - ``clk_core``
     - ``reset_eth``, holding the core end of the handshakes
     - two-flop level sync
     - register bridge
     - 2.76
   * - ``clk_core``
     - ``clk_eth``
     - ``reset_core``, holding the Ethernet end of the handshakes
     - two-flop level sync
     - register bridge
     - 2.25
   * - ``clk_core``
     - ``clk_sdram``
     - spy words
     - async FIFO with Gray pointers
     - ``sdram_controller``
     - 1.44 (reset), 1.95 (pointers), 2.02 (read pointer back)
   * - ``clk_eth``
     - ``clk_sdram``
     - spy reads and ``SPY_READ``
     - four-phase handshake; the words of a read group are written into the crossing's
       eight-word buffer on ``clk_sdram`` before done rises and read on ``clk_eth`` after
       it is synchronized
     - ``sdram_controller``
     - 2.99 (to clk_eth), 2.28 (to clk_sdram) in release 2.1; the buffer not yet routed
   * - ``clk_sdram``
     - ``clk_eth``
     - ``SPY_WRITE``
     - two-phase handshake of a held value, running without a reset
     - ``sdram_controller``
     - not yet routed
   * - ``clk_sdram``
     - ``clk_eth``
     - ``reset_sdram``, moving ``SPY_READ`` to ``SPY_WRITE``
     - two-flop level sync
     - register bridge
     - 1.74
   * - ``clk_eth``
     - ``clk_sdram``
     - ``reset_power``, clearing the ring pointers
     - two-flop level sync
     - ``sdram_controller``
     - not yet routed
   * - ``clk_rx``
     - ``clk_eth``
     - received bytes
     - async FIFO with Gray pointers
     - ``eth_bridge``
     - 1.61 (to clk_eth), 1.67 (back)
   * - either side of each FIFO above and of the spy reads
     - the other side
     - FIFO reset
     - two-flop level sync
     - ``reset_crossing``, ``eth_bridge`` (received bytes)
     - at most 1.96
   * - ``clk_exp``
     - ``clk_eth``
     - sampled experiment clock
     - two-flop level sync
     - ``clock_monitor``
     - 8.30 (seed 1) and 9.37 (seed 2), pad to first flip-flop
   * - ``clk_core``
     - ``clk_eth``
     - divided core clock
     - two-flop level sync
     - ``clock_monitor``
     - 1.24
   * - PLL A to D
     - ``clk_eth``
     - LOCK
     - two-flop level sync
     - ``clock_monitor``
     - not timed (PLL output)
   * - ``clk_eth``
     - ``clk_exp``, ``clk_sub``
     - reference select
     - two-flop level sync
     - ``reference_select``
     - 1.73 (``clk_exp``), 1.60 (``clk_sub``)
   * - ``clk_exp``
     - ``clk_sub``
     - enables of the select
     - two-flop level sync
     - ``reference_select``
     - 3.46 and 1.62 back
   * - ``clk_eth``
     - ``clk_core``
     - ``reset_core``
     - two-flop level sync (reset)
     - ``clock_reset``
     - 3.34
   * - ``clk_eth``
     - ``sclk_link_l``, ``sclk_link_r``
     - ``reset_link_l``, ``reset_link_r``
     - two-flop level sync (reset)
     - ``clock_reset``
     - 1.54, 1.91
   * - ``clk_eth``
     - ``clk_sdram``
     - ``reset_sdram``
     - two-flop level sync (reset)
     - ``clock_reset``
     - 2.83
   * - ``clk_eth``
     - ``clk_rx``
     - ``reset_rx``
     - two-flop level sync (reset)
     - ``clock_reset``
     - 2.07
   * - ``phy_mdio`` pad (the PHY, clocked by MDC)
     - ``clk_eth``
     - read data and turnaround of a management frame
     - two-flop sync (``mdio_sync``), sampled 188 ns after the latest change and 24 ns
       before the earliest
     - ``mdio_master``
     - 2.94, pad to first flip-flop

``clk_eth`` and ``clk_eth90`` come from one PLL with a fixed phase, and so do
``clk_sdram`` and ``clk_sdram_ph``. Paths between them are timed as related clocks and are
not crossings. The same holds for each edge clock and its divided clock inside the IDDRX2F
and ODDRX2F. ``clk_core`` and ``sclk_link_l`` share the VCO of PLL A but have no common
period short enough to time, so the FIFO between them is treated as asynchronous.

Clock loss and recovery
-----------------------

On loss the monitor declares ``clk_exp`` dead after 16 ``clk_eth`` cycles and two
synchronizer cycles (0.15 us), switches the reference and holds the link and core
domains. PLL A and PLL C see a gap of about eight reference periods. The domains are
released after the PLLs report lock and a full steady window has passed, and the core
then runs on the substitute. Ethernet, the register bridge and the SDRAM are not
affected.

Recovery is counted from the first good edge of the returning experiment clock to the
release of the link and core domains. The remaining time up to 1 ms belongs to the link
receivers (comma check at the kept tap, or eye scan) and to the next event boundary, as
derived in the budgets of the specification.

.. list-table:: Recovery time
   :header-rows: 1

   * - Step
     - Time (us)
     - Source
   * - window in progress when the clock returns
     - 32.8
     - 4096 cycles of 125 MHz
   * - one full good window
     - 32.8
     - specification
   * - reference switch (two falling edges of each clock)
     - 0.1
     - design
   * - pull-in of PLL A and PLL C after the phase step
     - 100
     - assumed
   * - window in progress when lock is reported
     - 32.8
     - design
   * - full steady window
     - 32.8
     - design
   * - edge clock start and reset release
     - 0.3
     - 31 ``clk_eth`` cycles and three ``sclk_link`` cycles
   * - total to release of the link and core domains
     - 231.6
     -

The pull-in figure is assumed. The PLLs are not reset, and the reference keeps its
frequency to within the two oscillator tolerances, so only the phase step of at most one
reference period (25 ns) has to be pulled in. The data sheet gives no figure for that. It
gives only the lock time from reset, tLOCK in the *ECP5 and ECP5-5G Family Data Sheet*,
section sysCLOCK PLL Timing, taken here as 15 ms maximum (assumed, not checked against the
document). If a PLL reports loss of lock on the switch and then needs the full tLOCK, the
recovery cannot meet 1 ms. The lock behaviour of the PLLs on a reference phase step must
therefore be measured on the first board before the 1 ms figure is claimed.

Simulation
----------

``sim/tb/clock_reset_tb.sv`` runs ``clock_reset`` with the behavioural models in
``sim/models``. The PLL model derives its outputs from the measured reference period,
stops them when the reference stops for 2.5 periods, and reports lock a set delay after
the reference has been steady for four periods. The run uses a lock delay of 20 us, so its
times show the sequence and not the silicon figures. ``make -f sim/tb/clock_reset.mk
clock_reset_sim`` builds it with Icarus and fails unless the testbench prints its pass
line.

.. list-table:: Testbench results (lock delay 20 us)
   :header-rows: 1

   * - Case
     - Result
   * - power-up with ``clk_exp`` present
     - core out of reset at 151.4 us
   * - ``clk_exp`` stops low
     - substitute selected after 0.15 us, core running on ``clk_sub`` after 63.5 us
   * - ``clk_exp`` returns
     - selected after 64.5 us, link and core released after 130.3 us
   * - ``clk_exp`` stuck high
     - forced switch, core running on ``clk_sub``
   * - ``clk_exp`` at 40.3 MHz (+0.75 %)
     - stays good and selected
   * - ``clk_exp`` at 40.8 MHz (+2 %)
     - rejected within two windows, switched back at 40 MHz
   * - shortest ``clk_ref`` pulse
     - 12.26 ns high and low
   * - soft reset of each domain
     - only that domain is reset, and the receive domain follows Ethernet
   * - reset release
     - every reset leaves within 1 ns after a rising edge of its own clock
   * - Ethernet during all clock events
     - ``reset_eth`` and ``reset_power`` stay low
   * - time base through all clock events
     - 842 ticks, each 1000.0 ns after the last and one Gray bit and one count apart; a
       copy synchronized to ``sclk_link_r`` never more than one tick behind (17,895
       samples)
