Third full-size place and route
===============================

The netlist of the RTL of commit 5dfd9de (planes with their own copies of the stall
setting, the scan address and the host port, a register stage per plane on the hit
broadcast, two register stages between the receivers and the builder, the spy free count
registered in the builder, a two-stage Gray decode) was placed and routed with
``--placer static --router router2`` on four seeds side by side. Timing is not met on any
seed. Seeds 2 and 3 finished in 1,850 s and 1,647 s; seeds 1 and 4 were still routing when
this record was written, and their figures below are the placer's estimates.

.. image:: full-run-3.png

The picture shows seed 3 in the colours of the first run's record.

.. list-table:: Maximum frequency (MHz)
   :header-rows: 1

   * - Clock
     - Target
     - Seed 2
     - Seed 3
     - Seed 1 (placed)
     - Seed 4 (placed)
   * - clk_core
     - 75
     - 47.07
     - 55.57
     - 51.41
     - 54.44
   * - clk_eth
     - 125
     - 104.09
     - 92.77
     - 99.10
     - 78.22
   * - clk_sdram
     - 100
     - 112.16
     - 99.79
     - 96.01
     - 97.15
   * - sclk_link_l
     - 60
     - 65.53
     - 63.40
     - 65.75
     - 65.39
   * - sclk_link_r
     - 60
     - 77.20
     - 76.19
     - 75.06
     - 80.49
   * - rgmii_rxc
     - 125
     - 163.80
     - 173.97
     - 176.83
     - 149.52

Seed 3 uses 65,210 TRELLIS_COMB, 35,318 TRELLIS_FF, 1,080 TRELLIS_RAMW, 183 DP16KD, 36
MULT18X18D, 4 EHXPLLL, 10 DCCA and 70 I/O. The bitstream was not packed from this run.

The hold check on seed 3 passes every clock but ``clk_exp`` by at least 0.363 ns; the two
enable stages of the reference select miss by 0.190 ns.

Compared with the second run, the planes went from the worst block (-5.8 ns, 166
endpoints) to -0.98 ns, and clk_sdram met its target on seed 2. The worst clk_core path on
seed 3 now runs from ``core_ready`` through the builder's run gate and eleven levels of its
event-closing logic::

    Info:   clk-to-q  0.46  0.46 Source registers.core_ready_TRELLIS_FF_Q.Q
    Info:    routing  3.95  4.41 Net core_ready (57,42) -> (102,57)
    Info:    routing  2.62 17.42 Net trigger.builder.waited_..._LUT4_D_Z[2] (107,33) -> (98,63)
    Info:      setup  0.00 17.99 Source trigger.builder.head_seen_TRELLIS_FF_Q_2.DI

Failing endpoints by block on seed 3 (``scripts/setup_report.py``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Block
     - Endpoints
     - Worst slack (ns)
   * - clk_core
     - event builder
     - 1,508
     - -4.66
   * - clk_core
     - frame register stages
     - 1,048
     - -4.12
   * - clk_core
     - peak finder
     - 736
     - -3.56
   * - clk_core
     - ring arbiter
     - 26
     - -2.01
   * - clk_core
     - planes
     - 156
     - -0.98
   * - clk_eth
     - protocol engine
     - 1,330
     - -2.78
   * - clk_eth
     - UDP and ARP
     - 572
     - -2.28
   * - clk_eth
     - spy crossing
     - 80
     - -1.96
   * - clk_sdram
     - spy FIFO read port
     - 1
     - -0.02

What remains is the builder's event-closing decision, which is one deep cone of logic
that closed alone at 104 MHz but spreads over the device with its inputs, the paths into
the frame stages and the peak finder's walk, and the Ethernet protocol engine, which
closed alone at 151 to 165 MHz. The next steps are a pipelined close decision in the
builder, a floorplan that keeps the builder, the peak finder and the arbiter together
between the EBR rows, and the same for the Ethernet bridge beside bank 0. These were not
made.
