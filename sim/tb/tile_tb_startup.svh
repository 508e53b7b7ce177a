// values seen after configuration, and gap markers of a spy FIFO kept full

// management pins while the power-up reset holds the PHY
int powerup_pin_faults = 0;
string powerup_pin_first = "";
bit powerup_released = 1'b0;

// builder setups of a frame that fits while frames skipped with no room for a marker wait
int spy_fit_waiting = 0;

`ifndef TILE_NETLIST
always @(posedge dut.trigger.builder.clock)
  if (!dut.trigger.builder.reset && dut.trigger.builder.setup && dut.trigger.builder.spy_enable &&
      dut.trigger.builder.spy_fits && dut.trigger.builder.skipped != 0)
    spy_fit_waiting++;
`endif

class Startup;

  static function void check_pins();
`ifndef TILE_NETLIST
    if (powerup_released || phy_reset_n) return;
    if (phy_mdc || dut.phy_mdio_low) begin
      if (powerup_pin_faults == 0)
        powerup_pin_first = $sformatf("MDC %b and phy_mdio %s at %0t ns", phy_mdc,
                                      dut.phy_mdio_low ? "driven low" : "released", $time / 1000);
      powerup_pin_faults++;
    end
`endif
  endfunction

  // reads of one block, in requests of up to 256 words
  static task read_block(input logic [31:0] address, input int count, output logic [31:0] words[$]);
    words.delete();
    for (int first = 0; first < count; first += 256) begin
      OpReply replies[$];
      int reply;
      int length;
      length = (count - first > 256) ? 256 : count - first;
      Host::host_transact('{op_block(address + first, length)}, replies, reply, 400);
      if (reply != 0 || replies.size() != 1 || replies[0].status != STATUS_DONE || replies[0].words.size() != length) begin
        Checks::check_fail($sformatf("block read of %0d words at %08h: reply %0d", length, address + first, reply));
        return;
      end
      foreach (replies[0].words[i]) words.push_back(replies[0].words[i]);
    end
  endtask

  // LINK_TEST is read with every poll of STATUS, from the first session until the core is
  // ready, because its seen bits come from the link domains before their clocks run
  static task wait_ready_test_clear(input int limit_us);
    longint deadline;
    int reads = 0;
    int wrong = 0;
    string first;
    string last;
    bit ready = 1'b0;
    logic [31:0] status = 32'hDEAD_BEEF;
    deadline = $time + longint'(limit_us) * 1000000;
    while (!ready && $time < deadline) begin
      OpReply replies[$];
      int reply;
      Host::host_transact('{op_read(REG_STATUS), op_read(REG_LINK_TEST)}, replies, reply);
      if (reply != 0 || replies.size() != 2 || replies[0].status != STATUS_DONE || replies[1].status != STATUS_DONE) begin
        Checks::check_fail($sformatf("STATUS and LINK_TEST read: reply %0d", reply));
        return;
      end
      reads++;
      status = replies[0].data;
      if (replies[1].data != 32'h0) begin
        if (wrong == 0) first = $sformatf("%08h at %0t ns", replies[1].data, $time / 1000);
        last = $sformatf("%08h at %0t ns", replies[1].data, $time / 1000);
        wrong++;
      end
      if ((status & 32'h0000_FF7F) == 32'h0000_FF7B)
        ready = 1'b1;
      else
        #5us;
    end
    if (!ready) Checks::check_fail($sformatf("tile not ready within %0d us, STATUS %08h", limit_us, status));
    if (wrong != 0)
      Checks::check_fail($sformatf("LINK_TEST non-zero in %0d of %0d reads with nothing written, first %s, last %s", wrong,
                                   reads, first, last));
    $display("tile_tb: core ready and every link up at %0t ns, LINK_TEST read %0d times from the first session",
             $time / 1000, reads);
  endtask

  // every word of the channel map and the patterns against the defaults
  static task check_tables();
    logic [31:0] words[$];
    int wrong = 0;
    longint begin_time;
    begin_time = $time;
    Startup::read_block(REG_MAP, 4096, words);
    foreach (words[a])
      if (words[a] != {19'h0, 1'b1, 12'(a)}) begin
        wrong++;
        if (wrong <= 8)
          Checks::check_fail($sformatf("MAP[%03h] reads %08h after configuration, the default map gives %08h", a, words[a],
                                       {19'h0, 1'b1, 12'(a)}));
      end
    Startup::read_block(REG_PATTERN, 2048, words);
    foreach (words[i])
      if (words[i] != {19'h0, default_patterns_pkg::default_pattern(i)}) begin
        wrong++;
        if (wrong <= 8)
          Checks::check_fail($sformatf("PATTERN[%0d][%0d][%0d] reads %08h after configuration, the default patterns give %08h",
                                       i / 256, (i / 16) % 16, i % 16, words[i],
                                       {19'h0, default_patterns_pkg::default_pattern(i)}));
      end
    $display("tile_tb: 4096 map words and 2048 pattern words read in %0t ns, %0d differ from the defaults",
             ($time - begin_time) / 1000, wrong);
  endtask

  // counts and pointers that configuration clears, read before the run
  static task check_counts();
    logic [31:0] words[$];
    OpReply replies[$];
    int reply;
    logic [31:0] addresses [$] = '{REG_CONTROL, REG_EVENT_TIMEOUT, REG_LOSS_LIMIT, REG_LATE_LIMIT, REG_HIT_WINDOW,
                                   REG_STALL_TEST, REG_SPY_CONTROL, REG_RANK_BAND, REG_SHARE_BAND, REG_REPORT_THRESHOLD,
                                   REG_MDIO_COMMAND, REG_MDIO_STATUS, REG_MDIO_COUNT, REG_REQUEST_DROPS,
                                   REG_RESET_COUNT, REG_RESET_COUNT + 1, REG_RESET_COUNT + 2, REG_RESET_COUNT + 3,
                                   REG_RESET_COUNT + 4, REG_EVENTS_OUT, REG_LATE_COUNT, REG_SPY_GAPS, REG_SPY_WRITE,
                                   REG_SPY_READ};
    logic [31:0] values [$] = '{32'h0, 32'd1875, 32'd4, 32'd100, 32'hFFFF_0000, 32'h0, 32'h0, 32'd16, 32'd12, 32'd8,
                                32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
                                32'h0, 32'h0, 32'h0};
    host_ops_t ops;
    for (int p = 0; p < 8; p++) begin
      addresses.push_back(REG_RADIUS + p);
      values.push_back(32'(8 + p));
    end
    foreach (addresses[i]) ops.push_back(op_read(addresses[i]));
    Host::host_transact(ops, replies, reply);
    if (reply != 0 || replies.size() != addresses.size()) begin
      Checks::check_fail($sformatf("register read: reply %0d", reply));
    end else begin
      foreach (replies[i])
        if (replies[i].status != STATUS_DONE || replies[i].data != values[i])
          Checks::check_fail($sformatf("register %08h reads %08h with status %0d after configuration, expected %08h",
                                       addresses[i], replies[i].data, replies[i].status, values[i]));
    end

    // a scan or a drop is counted by a read that starts 1.5 us after it
    #2us;
    Startup::read_block(REG_LINK_EYE, 24, words);
    if (words.size() == 24)
      for (int link = 0; link < LINK_COUNT; link++) begin
        if (words[link][31:29] != 3'b101)
          Checks::check_fail($sformatf("LINK_EYE[%0d] %08h after the first alignment, expected up with outcome 1", link,
                                       words[link]));
        if (words[8 + link] != 32'd1)
          Checks::check_fail($sformatf("LINK_SCANS[%0d] %0d after the first alignment, expected 1", link, words[8 + link]));
        if (words[16 + link] != 32'd0)
          Checks::check_fail($sformatf("LINK_DROPS[%0d] %0d after the first alignment, expected 0", link, words[16 + link]));
      end
    Startup::read_block(REG_LINK_COUNT, 32, words);
    foreach (words[i])
      if (words[i] != 32'h0)
        Checks::check_fail($sformatf("LINK_COUNT[%0d][%0d] %0d before the run", i / 4, i % 4, words[i]));
    Startup::read_block(32'h0000_0140, 5 * LINK_COUNT, words);
    foreach (words[i])
      if (words[i] != 32'h0)
        Checks::check_fail($sformatf("RECEIVER_COUNT[%0d][%0d] %0d before the first frame", i / 5, i % 5, words[i]));
    for (int link = 0; link < LINK_COUNT; link++) begin
      Startup::read_block(REG_TEST_COUNT + 8 * link, 6, words);
      foreach (words[k])
        if (words[k] != 32'h0)
          Checks::check_fail($sformatf("TEST_COUNT[%0d][%0d] %08h with no test run", link, k, words[k]));
    end
  endtask

  // Power-up from an arbitrary state of every register without a configuration value
  // (the random-start build). Bring-up, then the values that the documents give after
  // configuration, then the case with every word compared.
  static task test_powerup();
    config_write_t none[$];
    Tests::host_bring_up();
    Startup::wait_ready_test_clear(1500);
    Startup::check_counts();
    Startup::check_tables();
    Tests::apply_config(none);
    Tests::set_run();
    Links::link_release();
    occupancy_end = Links::link_end_time();
    $display("tile_tb: streams start at %0t ns, end at %0t ns", link_release_time / 1000, Links::link_end_time() / 1000);
    Tests::wait_streams_end();
    Checks::check_common(1, 0);
    Checks::check_exact();
    Tests::check_counters();
    Tests::check_status_end();
    if (received_frames.size() > 0)
      $display("tile_tb: first frame %04h reports %0d lost events", received_frames[0].words[0][63:48],
               received_frames[0].words[0][31:16]);
    if (!powerup_released)
      Checks::check_fail("phy_reset_n never released");
    if (powerup_pin_faults != 0)
      Checks::check_fail($sformatf("%0d changes of the management pins in the power-up reset leave MDC high or phy_mdio driven, first %s",
                                   powerup_pin_faults, powerup_pin_first));
  endtask

  // The spy FIFO stays full across several frames, so the tap writes gap markers in a row.
  // Every frame has a record or is counted in a marker, and the markers add up to SPY_GAPS.
  // With no_room the FIFO is left full to its last word, so some frames are skipped without
  // a marker of their own and a frame that fits is set up while they wait.
  static task test_spy_gaps(bit no_room = 1'b0);
    config_write_t extra[$];
    config_write_t spy_on;
    logic [31:0] pointer;
    logic [31:0] gaps;
    logic [31:0] words[$];
    int records, skipped;
    int markers = 0;
    int run = 0;
    int longest = 0;
    string counts = "";
    int i = 0;
    spy_on.address = REG_SPY_CONTROL;
    spy_on.data = 32'h1;
    extra.push_back(spy_on);
    Tests::start_tile(extra);
    Tests::wait_streams_end();
    Checks::check_common(1, 0);
    Checks::check_exact();
    Tests::check_counters();

    Host::reg_read_checked(REG_SPY_WRITE, pointer);
    Tests::spy_read_words(int'(pointer / 2), words);
    Tests::spy_check(words, 1'b1, records, skipped);
    while (i < words.size()) begin
      if (words[i][31:16] == 16'hB000) begin
        markers++;
        run++;
        if (run > longest) longest = run;
        counts = $sformatf("%s %0d", counts, words[i][15:0]);
        i++;
      end else begin
        run = 0;
        i += (words[i][31:28] == 4'hA) ? 1 + int'(words[i][7:0]) : 1;
      end
    end
    Host::reg_read_checked(REG_SPY_GAPS, gaps);
    $display("tile_tb: spy ring holds %0d words, %0d records, %0d gap markers (longest run %0d) counting%s, SPY_GAPS %0d",
             words.size(), records, markers, longest, counts, gaps);
    if (gaps != skipped)
      Checks::check_fail($sformatf("SPY_GAPS %0d, the gap markers add up to %0d", gaps, skipped));
    if (no_room) begin
      $display("tile_tb: %0d frames skipped without a marker of their own, %0d setups of a frame that fits while such frames wait",
               int'(gaps) - markers, spy_fit_waiting);
      if (int'(gaps) <= markers)
        Checks::check_fail("no frame was skipped without a marker, the case must fill the spy FIFO to its last word");
`ifndef TILE_NETLIST
      if (spy_fit_waiting == 0)
        Checks::check_fail("no frame that fits was set up while skipped frames waited for a marker");
`endif
    end else if (longest < 2) begin
      Checks::check_fail($sformatf("longest run of gap markers %0d, the case must keep the spy FIFO full for two frames",
                                   longest));
    end
    Tests::check_status_end();
  endtask

endclass

initial begin
  #1;
  Startup::check_pins();
end

always @(phy_mdc or phy_reset_n) begin
  Startup::check_pins();
  if (phy_reset_n) powerup_released = 1'b1;
end

`ifndef TILE_NETLIST
always @(dut.phy_mdio_low) Startup::check_pins();
`endif
