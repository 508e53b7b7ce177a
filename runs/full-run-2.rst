Second full-size place and route
================================

The netlist of commit 7bc631f's RTL (frames registered in front of the builder, the scan
address and the host pattern address registered in each plane, the Gray decode of the
spy pointer registered, the reference-select flip-flops on DCCA clocks) was placed and
routed like the first run, with ``--placer static --router router2`` on four seeds side by
side. Seed 2 finished in 1,328 s; seeds 1, 3 and 4 were stopped in routing once seed 2
had shown the next causes, to free the machine for the following run.

.. image:: full-run-2.png

.. list-table:: Seed 2
   :header-rows: 1

   * - Clock
     - Target (MHz)
     - Achieved (MHz)
     - Worst setup slack from the SDF (ns)
   * - clk_core
     - 75
     - 52.16 (fail)
     - -5.838
   * - clk_eth
     - 125
     - 88.69 (fail)
     - -3.275
   * - clk_sdram
     - 100
     - 86.63 (fail)
     - -1.543
   * - sclk_link_l
     - 60
     - 66.29
     - 1.582
   * - sclk_link_r
     - 60
     - 76.75
     - 3.638
   * - rgmii_rxc
     - 125
     - 170.07
     - 2.120

Utilization: 64,645 TRELLIS_COMB, 34,209 TRELLIS_FF, 1,080 TRELLIS_RAMW, 183 DP16KD, 36
MULT18X18D, 4 EHXPLLL, 70 I/O. The peak finder now has its second form, with a
double-buffered snapshot.

The hold check gave 0.228 ns or more on every clock but ``clk_exp``, where the two
enable stages of the reference select still miss by 0.118 ns (against 0.929 ns before the
DCCA); ``clk_sub`` now passes.

The worst clk_core path is one net, the stall-test setting, routed to all 128 banks::

    Info:   clk-to-q  0.46  0.46 Source registers.configuration_TRELLIS_FF_Q_93.Q
    Info:    routing 16.84 17.30 Net configuration[86] (86,41) -> (46,26)

``scripts/setup_report.py`` counted failing endpoints in the banks (166, from that net),
the builder's spy logic (184, from the free count of the spy FIFO beside the SDRAM
controller), the frame register stages (568, from the receivers' block RAM outputs at
the pins), the plane hit FIFOs and lanes (256, from the hit broadcast) and the builder's
own control (about 1,000). Registers that the eight planes hold alike had also been
merged by synthesis into single chip-wide registers, which undid part of the first fixes.

Fixes that followed: each plane keeps its own copy of the stall setting, the scan
address and the host port, marked ``keep`` so that synthesis does not merge them; the
hit broadcast reaches each plane through a two-entry register stage; frames pass two
register stages between the receivers and the builder; the builder registers the spy
free count and allows for the two words it may have written since; the Gray decode is
split over two stages. Still open from this run: the register file's setting write enable
at 125 MHz (-3.3 ns), the protocol engine (-2.6 ns), the SDRAM controller's write
decision (-1.5 ns) and the clk_exp hold violation.
