Eighth full-size place and route
================================

``make full`` in a clean clone of commit b68ebc4 (the peak finder's ``all_voted``
register, four copies per column group of its delay selects, 32-bit scan band selects),
with build/ empty. It is a full run, not a release: seed 2 missed two clocks and the run
was stopped by hand after the place and route step, before the rate runs.

The machine that ran it was replaced before the run was recorded: its logs, summary table
and placement picture were lost. The figures below were read off the run's reports while
it went on and noted at once; nothing else of this run is kept.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Outcome
     - Time
   * - Murphi models
     - passed
     - 298 s
   * - Synthesis
     - 43,661 LUT4, 5,767 CCU2C, 38,400 flip-flops, 193 DP16KD; 65,643 of 83,640 logic
       cells after packing
     - 691 s
   * - CI steps
     - 22 passed
     - 6.7 min
   * - Long top-level runs
     - passed
     - 275 s
   * - Release checks
     - passed: line coverage 96.2 % (4,215 of 4,380), cell check, netlist smoke test,
       four-state run
     - 2,005 s
   * - Rate runs
     - not run (stopped by hand)
     -

Routed (MHz)
------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Target
     - Seed 1
     - Seed 2
   * - clk_core
     - 75
     - 80.82
     - **66.01**
   * - clk_eth
     - 125
     - 138.72
     - **114.40**
   * - clk_sdram
     - 100
     - 126.29
     - 108.45
   * - sclk_link_l
     - 60
     - 79.26
     - 79.12
   * - sclk_link_r
     - 60
     - 84.95
     - 84.93
   * - rgmii_rxc
     - 125
     - 183.12
     - 153.23
   * - clk_sub
     -
     - 309.50
     - 319.90
   * - hold
     -
     - met
     - not noted
   * - run time
     -
     - 1,495 s
     - 1,588 s

Seed 1 met every clock and hold. Its worst setup paths ended at a plane's bank memory data
input (clk_core, 0.960 ns slack), the reply memory address (clk_eth, 0.791 ns) and the
SDRAM controller (2.082 ns). Seeds 3 and 4 were still diverging when the run was stopped
at about 41 minutes (overuse 3,024 at iteration 34 and 3,250 at iteration 19).

Causes on seed 2
----------------

.. code-block:: text

   clk_core  registers.pattern_write_data -> plane_slot[6].port_data
             one route of 14.69 ns from the core registers to plane 6
   clk_eth   spare_valid -> produce -> next_valid (LSR)
             3.69 ns route from the output pair, then four LUT levels into a reset

Both are fixed in commit cfae9cd: each plane's pattern write and its data take a third
register beside the plane, and the reply stream's word buffer takes its own registered
copy of ``spare_valid``.
