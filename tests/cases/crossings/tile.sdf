(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (VENDOR "nextpnr")
  (PROGRAM "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT clocks.pll_b/CLKOP bridge.config_request_TRELLIS_FF_Q/CLK (1500:1600:1700) (1500:1600:1700))
        (INTERCONNECT clocks.pll_b/CLKOP bridge.status_sync[0]_TRELLIS_FF_Q/CLK (1500:1600:1700) (1500:1600:1700))
        (INTERCONNECT clocks.pll_b/CLKOP mdio.mdio_sync[0]_TRELLIS_FF_Q/CLK (1500:1600:1700) (1500:1600:1700))
        (INTERCONNECT clocks.pll_b/CLKOP clocks.monitor.lock_stage[1]_TRELLIS_FF_Q/CLK (1500:1600:1700) (1500:1600:1700))
        (INTERCONNECT clocks.pll_b/CLKOP clocks.monitor.exp_sync[0]_TRELLIS_FF_Q/CLK (1500:1600:1700) (1500:1600:1700))
        (INTERCONNECT clocks.pll_a/CLKOS core.request_sync[0]_TRELLIS_FF_Q/CLK (1200:1300:1400) (1200:1300:1400))
        (INTERCONNECT clocks.pll_a/CLKOS core.ready_TRELLIS_FF_Q/CLK (1200:1300:1400) (1200:1300:1400))
        (INTERCONNECT clocks.pll_a/CLKOS core.copy_TRELLIS_FF_Q/CLK (1200:1300:1400) (1200:1300:1400))
        (INTERCONNECT bridge.config_request_TRELLIS_FF_Q/Q core.request_sync[0]_TRELLIS_FF_Q/M (2000:2200:2400) (2000:2200:2400))
        (INTERCONNECT bridge.config_request_TRELLIS_FF_Q/Q core.copy_TRELLIS_FF_Q/M (3000:3300:3600) (3000:3300:3600))
        (INTERCONNECT core.ready_TRELLIS_FF_Q/Q bridge.status_sync[0]_TRELLIS_FF_Q/M (1800:1900:2000) (1800:1900:2000))
        (INTERCONNECT core.ready_TRELLIS_FF_Q/Q core.copy_TRELLIS_FF_Q/CE (400:450:500) (400:450:500))
        (INTERCONNECT phy_mdio$tr_io/O mdio.mdio_sync[0]_TRELLIS_FF_Q/M (2500:2700:2900) (2500:2700:2900))
        (INTERCONNECT clocks.pll_b/LOCK clocks.monitor.lock_stage[1]_TRELLIS_FF_Q/M (3500:3700:3900) (3500:3700:3900))
        (INTERCONNECT clk_exp$tr_io/O clocks.monitor.exp_sync[0]_TRELLIS_FF_Q/M (8000:8500:9000) (8000:8500:9000))
        (INTERCONNECT clocks.pll_a/CLKOS store.memory/CLKB (1200:1300:1400) (1200:1300:1400))
        (INTERCONNECT clocks.pll_c/CLKOP clocks.edge_sync_r/ECLKI (100:100:100) (100:100:100))
        (INTERCONNECT clocks.pll_b/CLKOS2 spy.buffer.0\$DPRAM_COMB0/WCK (1300:1400:1500) (1300:1400:1500))
        (INTERCONNECT bridge.config_request_TRELLIS_FF_Q/Q spy.buffer.0\$DPRAM_COMB0/A (900:1000:1100) (900:1000:1100))
        (INTERCONNECT spy.buffer.0\$DPRAM_COMB0/F bridge.status_sync[0]_TRELLIS_FF_Q/CE (300:350:400) (300:350:400))
        (INTERCONNECT clocks.edge_sync_r/ECLKO clocks.divider_r/CLKI (100:100:100) (100:100:100))
        (INTERCONNECT clocks.divider_r/CDIVX store.memory/CLKA (900:1000:1100) (900:1000:1100))
      )
    )
  )
  (CELL
    (CELLTYPE "ECLKSYNCB")
    (INSTANCE clocks.edge_sync_r)
    (DELAY
      (ABSOLUTE
        (IOPATH ECLKI ECLKO (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "CLKDIVF")
    (INSTANCE clocks.divider_r)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CDIVX (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "DP16KD")
    (INSTANCE store.memory)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKB DOB0 (3000:3200:3400) (3000:3200:3400))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DIA0) (posedge CLKA) (100:110:120) (0:0:0))
      (SETUPHOLD (posedge ADB5) (posedge CLKB) (100:110:120) (0:0:0))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE bridge.config_request_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (215:241:268))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (215:241:268))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE bridge.status_sync\[0\]_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (215:241:268))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (215:241:268))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE mdio.mdio_sync\[0\]_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (215:241:268))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (215:241:268))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE clocks.monitor.lock_stage\[1\]_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (215:241:268))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (215:241:268))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE clocks.monitor.exp_sync\[0\]_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (215:241:268))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (215:241:268))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE core.request_sync\[0\]_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (215:241:268))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (215:241:268))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE core.ready_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (215:241:268))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (215:241:268))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE core.copy_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (379:419:460) (379:419:460))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (215:241:268))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (215:241:268))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE spy.buffer.0\$DPRAM_COMB0)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (176:192:208) (176:192:208))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge WD) (posedge WCK) (0:0:0) (185:222:260))
      (SETUPHOLD (negedge WD) (posedge WCK) (0:0:0) (185:222:260))
    )
  )
)
