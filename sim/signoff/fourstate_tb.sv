`timescale 1ps/1ps
module fourstate_tb;

  logic clk_exp = 1'b0;
  logic clk_osc = 1'b0;
  logic rgmii_rxc = 1'b0;
  logic [7:0] link_rx = 8'h00;
  logic rgmii_rx_ctl = 1'b0;
  logic [3:0] rgmii_rxd = 4'h0;

  wire [3:0] trig_tx;
  wire rgmii_txc, rgmii_tx_ctl;
  wire [3:0] rgmii_txd;
  wire sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0] sdram_ba, sdram_dqm;
  wire [12:0] sdram_a;
  wire [15:0] sdram_dq;
  wire phy_mdc, phy_mdio, phy_reset_n;
  wire [1:0] led;

  rich_tile dut (
    .clk_exp(clk_exp),
    .link_rx(link_rx),
    .trig_tx(trig_tx),
    .clk_osc(clk_osc),
    .rgmii_rxc(rgmii_rxc),
    .rgmii_rx_ctl(rgmii_rx_ctl),
    .rgmii_rxd(rgmii_rxd),
    .rgmii_txc(rgmii_txc),
    .rgmii_tx_ctl(rgmii_tx_ctl),
    .rgmii_txd(rgmii_txd),
    .sdram_clk(sdram_clk),
    .sdram_cke(sdram_cke),
    .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n),
    .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba),
    .sdram_a(sdram_a),
    .sdram_dqm(sdram_dqm),
    .sdram_dq(sdram_dq),
    .phy_mdc(phy_mdc),
    .phy_mdio(phy_mdio),
    .phy_reset_n(phy_reset_n),
    .led(led)
  );

  sdram_model memory (
    .clk(sdram_clk),
    .cke(sdram_cke),
    .cs_n(sdram_cs_n),
    .ras_n(sdram_ras_n),
    .cas_n(sdram_cas_n),
    .we_n(sdram_we_n),
    .ba(sdram_ba),
    .a(sdram_a),
    .dqm(sdram_dqm),
    .dq(sdram_dq)
  );

  // board pull-up of the management data line
  pullup (phy_mdio);

  // board clocks
  always #12500 clk_exp = !clk_exp;
  always #20000 clk_osc = !clk_osc;
  always #4000 rgmii_rxc = !rgmii_rxc;

  // every domain reset of the top level, released when all read 0
  wire [6:0] resets = {dut.reset_power, dut.reset_core, dut.reset_link_l, dut.reset_link_r,
                       dut.reset_eth, dut.reset_rx, dut.reset_sdram};
  wire released = resets === 7'b0;

  // Link streams come from a test case and start when the resets are released. Until
  // then, and after the stream ends, the links send idle commas of alternating disparity.
  string case_folder;
  realtime stream_start = 0.0;
  bit stream_go = 1'b0;

  localparam realtime BIT_TIME = 41666.667 / 10.0;

  for (genvar link = 0; link < 8; link++) begin : transmitter
    initial begin
      integer file, fields;
      logic [9:0] code;
      logic [9:0] idle [2];
      longint unsigned bit_count;
      bit from_file;
      idle[0] = 10'h0FA;
      idle[1] = 10'h305;
      file = 0;
      from_file = 1'b0;
      bit_count = 0;
      forever begin
        if (stream_go && !from_file && file == 0) begin
          file = $fopen($sformatf("%s/link%0d.txt", case_folder, link), "r");
          if (file == 0) $fatal(1, "fourstate_tb: cannot open %s/link%0d.txt", case_folder, link);
          from_file = 1'b1;
        end
        code = idle[(bit_count / 10) % 2];
        if (from_file) begin
          fields = $fscanf(file, "%h", code);
          if (fields != 1) begin
            $fclose(file);
            from_file = 1'b0;
            code = idle[(bit_count / 10) % 2];
          end
        end
        for (int b = 9; b >= 0; b--) begin
          link_rx[link] = code[b];
          bit_count++;
          #(bit_count * BIT_TIME - $realtime);
        end
      end
    end
  end

  // optional progress lines for long runs
  initial begin
    integer progress_us;
    if ($value$plusargs("progress_us=%d", progress_us))
      forever begin
        #(progress_us * 1000000.0);
        $display("fourstate_tb: %0d us, resets %b", $time / 1000000, resets);
      end
  end

  // run: wait for the release, settle, then dump the window that the checker reads
  string dump_file;
  integer settle_ns, window_ns, release_limit_ns;

  initial begin
    if (!$value$plusargs("case=%s", case_folder)) case_folder = "tests/cases/basic";
    if (!$value$plusargs("dump=%s", dump_file)) dump_file = "fourstate.vcd";
    if (!$value$plusargs("settle_ns=%d", settle_ns)) settle_ns = 1000;
    if (!$value$plusargs("window_ns=%d", window_ns)) window_ns = 20000;
    if (!$value$plusargs("release_limit_ns=%d", release_limit_ns)) release_limit_ns = 1000000;

    fork
      wait (released);
      begin
        #(release_limit_ns * 1000.0);
        $display("fourstate_tb: FAIL, resets %b not released after %0d ns", resets, release_limit_ns);
        $finish;
      end
    join_any
    disable fork;
    $display("fourstate_tb: resets released at %0t ps", $time);
    stream_go = 1'b1;

    #(settle_ns * 1000.0);
    $display("fourstate_tb: window starts at %0t ps", $time);
    $dumpfile(dump_file);
    $dumpvars(0, fourstate_tb.dut);
    #(window_ns * 1000.0);
    $dumpflush;
    if (resets !== 7'b0) $display("fourstate_tb: note, resets %b asserted again in the window", resets);
    $display("fourstate_tb: window ends at %0t ps", $time);
    $finish;
  end

endmodule
