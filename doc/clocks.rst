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

Every crossing of the design is a row of the table below, which is the file
``doc/crossings.csv``. A row gives the launching and capturing clocks, the synchronizer,
the capturing registers as patterns of instance names in the routed netlist (``*`` stands
for any text), and the bound of the routed delay as a sum of periods of the clock table
in the specification (section Clocks) and in ns. A row whose source has no clock names the
pad (``phy_mdio``) or the PLL lock output (``lock_a`` to ``lock_d``) instead.

The routed delay of a crossing is the latest arrival at one of its capturing registers,
counted from the launching clock's source (the PLL output or the clock pad), so it includes
the insertion delay of the launching clock. From a pad or a lock output it is counted from
that pin. ``make pnr`` runs ``scripts/crossing_check.py`` on each seed's routed SDF, and it
writes every row's bound, routed delay, margin and longest path to ``crossings.txt`` beside
the seed's log. The seed fails when a routed delay exceeds its bound, when a listed row has
no measured delay, or when a path between two clock sources matches no row, and
``scripts/pnr_summary.py`` does not count it as meeting timing. A path that matches several
rows belongs to the row of the longest pattern. The routed delays of the table are those
of the committed seed 1 of full run 37 (``runs/full-run-37.rst``). They are a
record of that layout, and the check reads only the bounds.

``clk_eth`` and ``clk_eth90`` come from one PLL with a fixed phase, and so do
``clk_sdram`` and ``clk_sdram_ph``. Paths between them are timed as related clocks and are
not crossings. The same holds for each edge clock and its divided clock inside the IDDRX2F
and ODDRX2F. ``clk_core`` and ``sclk_link_l`` share the VCO of PLL A but have no common
period short enough to time, so the FIFO between them is treated as asynchronous.

Bounds
~~~~~~

A Gray pointer, a toggle and the input of a two-flop synchronizer are bounded by one
period of the faster clock of their pair, so a pointer or a held bus is never two values
apart at the capture. The ``phy_mdio`` pad has no clock of its own and takes the period of
the clock that captures it.

The lock of PLL B sets the synchronizers of the power reset, of the monitor's reset and of
every domain reset asynchronously, so its routed delay puts no two values apart at a
capture and only moves the releases. When the lock returns, each domain's synchronizer is
still held by its reset source, and the sources release two ``clk_eth`` registers after
the monitor's reset (``sources_reset``, then the source itself). A routed delay of at most
two ``clk_eth`` periods (16 ns) from the lock to every one of these synchronizers
therefore keeps the power reset and the monitor's reset released no later than any domain
reset, whatever the skew between the routes, and each of the lock's rows has that bound.
Up to a trial layout of commit 9c56f57 these rows took one period of the capturing clock,
which that layout exceeded by 1.45 ns on the route to the monitor's synchronizer, 100
columns from PLL B (``runs/carry-inputs.rst``).

The clock monitor is the exception. It acts on the locks only
as levels that must hold for a whole window of 4096 ``clk_eth`` cycles, and the recovery
budget below already counts the window in progress when lock is reported, so the bound of
the locks into the monitor is one window (32.8 us). Their route from a PLL in a corner of
the device can take more than one ``clk_eth`` period. The FIFO resets share one row with the period of ``clk_eth``,
the fastest clock of any FIFO. A held bus whose derivation below gives no longer bound
takes the period of the faster clock as well.

The last flip-flop of a ``reset_sync`` is named after the reset net that it drives, which
synthesis takes from one of the ports that the net reaches (``bridge.registers.reset_core``
for ``reset_core``). The reset rows therefore name it by that net.

The address and data of a four-phase handshake need less. The register file loads them at
least one ``clk_eth`` cycle before it raises the request, and the core registers take them
only when the request has passed its two-flop synchronizer, so their bound is one
``clk_eth`` period and one ``clk_core`` period, 21.3 ns. The configuration copy is held the
same way, because the register file raises its acknowledge at least one ``clk_eth`` cycle
after the last setting write and takes no setting while the request or the acknowledge is
high. The core registers keep a copy of the pattern address and data for every plane, which
the placer puts towards its plane.

The eye result of each link crosses the same way. The receiver loads the 31 bits at the
end of a scan and raises the request two ``sclk_link`` cycles later, and the core takes
them one ``clk_core`` cycle after the request has left its two-flop synchronizer, so
their bound is two ``sclk_link`` periods and one ``clk_core`` period, 46.7 ns. The result
then holds for at least 384 us, the length of a scan. The request, the acknowledge and the
up level are single bits and need only the synchronizer. None of these registers has a
reset, so a reset on either side cannot start or cut a transfer.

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
write them. The read data therefore need no bound, and the RAM has no routed path between
its ports. The request and done are synchronized by two flip-flops without reset, so no
reset can cut the handshake. The spy read buffer is a LUT RAM that is read in the same way,
on ``clk_eth`` after the done of a spy read has passed its synchronizer. The check accepts
such a row when it finds a RAM of the pattern that is written on one of the row's clocks
and read on another.

The link number of a snapshot request passes the same two registers as the request. It
changes at the latest in the ``clk_core`` cycle in which the request rises and stays until
done has fallen. The link side compares it only when the request has left its
synchronizer, at least two ``sclk_link`` edges after the first edge that can take the
request, so its bound is two ``sclk_link`` periods, 33.3 ns.

The sampled experiment clock has no bound. The monitor counts the edges of a free-running
waveform, and a fixed delay from the pad only shifts those edges. Its routed delay is
measured and reported all the same.

.. csv-table:: Clock crossings
   :file: crossings.csv
   :header-rows: 1
   :name: clock-crossings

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
