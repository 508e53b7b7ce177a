// link diagnostics, reset counts and the spy ring across resets

typedef class Tests;

localparam int EYE_TAPS = 128;
localparam int EYE_TAP_STEP = 25;
// a delayed edge less than this before a sampling edge gives a random bit (IDDRX2F model)
localparam int EYE_APERTURE = 150;
localparam int DIAG_DEAD_LINK = 2;
localparam int DIAG_SILENT_LINK = 5;
localparam int DIAG_DROP_LINK = 0;
// A scan of a link that never comes up ends after its 128 taps of 72 characters, 384.0 us,
// or after the comma check that follows, at most 437.3 us from its start (specification,
// Link receiver). The check ends at most 51.2 us after the sweep.
localparam longint SCAN_PERIOD_LOW = 64'd384_000_000;
localparam longint SCAN_PERIOD_HIGH = 64'd437_300_000;
localparam longint SCAN_CHECK_LONGEST = 64'd51_200_000;
localparam logic [31:0] SPY_RESET_MARKER = 32'hB000_0000;

// ends of the tap sweeps of every link, where its delay line reaches the last tap, and the
// tap at each rise of link up
longint scan_sweeps [LINK_COUNT][$];
int up_tap [LINK_COUNT] = '{default: -1};

// clk_core edges of the core's access port: the last edge taken in reset and the edges at
// which the access sequencer takes a request from its synchronizer
int core_edge = 0;
int core_reset_last = -1;
int core_taken[$];
int first_cycle_hold = 0;

// words that the SDRAM writer takes from the spy FIFO, and the record among them that is
// being copied; ring positions count from the power-up, which starts the ring at 0
int spy_taken = 0;
int spy_record_first = -1;
int spy_record_left = 0;
int spy_cut_first[$];
int spy_cut_left[$];
logic [31:0] spy_cut_header[$];
logic [31:0] spy_header = '0;
bit spy_resetting = 1'b0;

// RESET_COUNT[0 to 4] and MDIO_COUNT that the requests so far must have given
logic [31:0] counts_expected [6];

// resets of the SDRAM and Ethernet domains, counted as they begin
int sdram_resets = 0;
int eth_resets = 0;
longint sdram_reset_time = -1;

always @(posedge dut.reset_sdram) begin
  sdram_resets++;
  sdram_reset_time = $time;
end

always @(posedge dut.reset_eth) eth_resets++;

`ifndef TILE_NETLIST
for (genvar i = 0; i < LINK_COUNT; i++) begin : scan_watch
  always @(posedge dut.trigger.receiver[i].receiver.deserializer.delay_line.CFLAG) scan_sweeps[i].push_back($time);
  always @(posedge dut.link_up[i]) up_tap[i] = dut.trigger.receiver[i].receiver.deserializer.delay_line.tap;
end

always @(posedge dut.clk_core) begin
  core_edge++;
  if (dut.registers.reset)
    core_reset_last = core_edge;
  else if (dut.registers.access_state == 0 && dut.registers.request_sync[1])
    core_taken.push_back(core_edge);
end

always @(posedge dut.clk_sdram)
  if (dut.spy_read) begin
    if (spy_record_left > 0) begin
      spy_record_left--;
    end else if (dut.spy_word[31:28] == 4'hA) begin
      spy_record_first = spy_taken;
      spy_record_left = dut.spy_word[7:0];
      spy_header = dut.spy_word;
    end
    spy_taken++;
  end

// The record in copy when the core reset begins. The reset empties the spy FIFO, so the
// words that follow begin a new record.
always @(posedge dut.reset_core) begin
  if (spy_resetting) begin
    spy_cut_first.push_back(spy_record_left > 0 ? spy_record_first : -1);
    spy_cut_left.push_back(spy_record_left);
    spy_cut_header.push_back(spy_record_left > 0 ? spy_header : 32'h0);
  end
  spy_record_left = 0;
end

// Holds the core reset from the edge at which the bridge raises a core request until the
// core's synchronizer has the request, so the core's first cycle out of reset meets it. A
// CONTROL reset cannot do this, because the bridge holds its end of the handshake in reset
// three clk_eth cycles after the core reset begins and raises no request until the core
// is ready again.
task automatic core_reset_at_request();
  wait (dut.core_request == 1'b0);
  wait (dut.core_request == 1'b1);
  force dut.reset_core = 1'b1;
  first_cycle_hold = 0;
  do begin
    @(posedge dut.clk_core);
    first_cycle_hold++;
    #1;
  end while (!dut.registers.request_sync[1] && first_cycle_hold < 8);
  release dut.reset_core;
endtask
`else
task automatic core_reset_at_request();
endtask
`endif

class Diag;

  // LINK_EYE, LINK_SCANS and LINK_DROPS of every link in one request
  static task read_links(output logic [31:0] eye [LINK_COUNT], output logic [31:0] scans [LINK_COUNT],
                         output logic [31:0] drops [LINK_COUNT]);
    OpReply replies[$];
    int reply;
    Host::host_transact('{op_block(REG_LINK_EYE, 3 * LINK_COUNT)}, replies, reply);
    if (reply != 0 || replies.size() != 1 || replies[0].status != STATUS_DONE || replies[0].words.size() != 3 * LINK_COUNT) begin
      Checks::check_fail($sformatf("link register read: reply %0d", reply));
      foreach (eye[i]) begin
        eye[i] = 32'hDEAD_BEEF;
        scans[i] = 32'hDEAD_BEEF;
        drops[i] = 32'hDEAD_BEEF;
      end
      return;
    end
    for (int i = 0; i < LINK_COUNT; i++) begin
      eye[i] = replies[0].words[i];
      scans[i] = replies[0].words[LINK_COUNT + i];
      drops[i] = replies[0].words[2 * LINK_COUNT + i];
    end
  endtask

  static function string eye_text(logic [31:0] eye);
    return $sformatf("up %0d outcome %0d, %0d good taps, run %0d to %0d, chosen %0d", eye[31], eye[30:29], eye[28:21],
                     eye[13:7], eye[20:14], eye[6:0]);
  endfunction

  // A tap is bad when the delayed bit edge falls inside the sampling aperture before an edge
  // clock edge. The sampling edges lie on the grid of the side's edge clock, every BIT_TIME.
  static function bit tap_bad(int link, int tap);
    longint relative;
    longint ahead;
    relative = link_origin + link_phase[link] - side_release[link >= LINK_COUNT / 2 ? 1 : 0];
    ahead = -(relative + EYE_TAP_STEP * tap);
    ahead = ((ahead % BIT_TIME) + BIT_TIME) % BIT_TIME;
    return ahead < EYE_APERTURE;
  endfunction

  // The widest run of the model's eye. On a line with commas the tap after the closed
  // part is bad as well when the comma alignment moves there, so that run may start one
  // tap later, and the counts allow for it.
  static function void model_eye(int link, output int first, output int last, output int good);
    int low = -1;
    int high = -1;
    good = 0;
    for (int tap = 0; tap < EYE_TAPS; tap++)
      if (Diag::tap_bad(link, tap)) begin
        if (low < 0) low = tap;
        high = tap;
      end else begin
        good++;
      end
    if (low < 0) begin
      first = 0;
      last = EYE_TAPS - 1;
    end else if (low >= EYE_TAPS - 1 - high) begin
      first = 0;
      last = low - 1;
    end else begin
      first = high + 1;
      last = EYE_TAPS - 1;
    end
  endfunction

  static function void check_eye(int link, logic [31:0] eye, int outcome, bit up, string when);
    int first, last, good;
    string name;
    name = $sformatf("link %0d %s: LINK_EYE %08h (%s)", link, when, eye, Diag::eye_text(eye));
    if (eye[31] != up) Checks::check_fail($sformatf("%s, expected up %0d", name, up));
    if (eye[30:29] != 2'(outcome)) Checks::check_fail($sformatf("%s, expected outcome %0d", name, outcome));
    if (outcome == 2) begin
      if (eye[28:0] != 29'h0) Checks::check_fail($sformatf("%s, expected no taps", name));
      return;
    end
    Diag::model_eye(link, first, last, good);
    if (int'(eye[13:7]) < first - 1 || int'(eye[13:7]) > first + 1 || int'(eye[20:14]) < last - 1 || int'(eye[20:14]) > last + 1)
      Checks::check_fail($sformatf("%s, the line's eye has its widest run from %0d to %0d", name, first, last));
    if (int'(eye[6:0]) != int'(eye[13:7]) + (int'(eye[20:14]) - int'(eye[13:7])) / 2)
      Checks::check_fail($sformatf("%s, chosen tap is not the centre of the run", name));
    if (int'(eye[28:21]) < good - 1 || int'(eye[28:21]) > good)
      Checks::check_fail($sformatf("%s, the line's eye has %0d good taps", name, good));
  endfunction

  // STATUS with the core ready and every link up but those given
  static task wait_links_up(input bit [LINK_COUNT-1:0] down, input int limit_us, output longint when);
    bit ok;
    logic [31:0] status;
    logic [31:0] value;
    value = 32'h0000_FF7B & ~(32'(down) << 8);
    Tests::poll_status(32'h0000_FF7F, value, 5, limit_us, ok, status);
    when = $time;
    if (!ok) Checks::check_fail($sformatf("STATUS %08h after %0d us, expected %08h", status, limit_us, value));
  endtask

  static function int sweeps_between(int link, longint from, longint to);
    int count = 0;
    foreach (scan_sweeps[link][i])
      if (scan_sweeps[link][i] > from && scan_sweeps[link][i] <= to) count++;
    return count;
  endfunction

  // The eyes after power-up against the link model; a dead line and a line without commas
  // never come up, show their outcome and keep scanning; a link that stops and restarts
  // adds one drop; a link reset keeps the eyes until the next scans end and counts a drop of
  // each link that was up; a core reset keeps the eyes and clears the counters.
  static task test_link_eye();
    logic [31:0] eye [LINK_COUNT], scans [LINK_COUNT], drops [LINK_COUNT];
    logic [31:0] eye_before [LINK_COUNT], scans_before [LINK_COUNT], drops_before [LINK_COUNT];
    bit [LINK_COUNT-1:0] never_up;
    longint when, first_read, second_read, read_begin;
    bit ok;
    logic [31:0] status;
    never_up = (1 << DIAG_DEAD_LINK) | (1 << DIAG_SILENT_LINK);
    links_still = 1'b1;
    link_silent[DIAG_DEAD_LINK] = 1'b1;
    link_no_comma[DIAG_SILENT_LINK] = 1'b1;

    Tests::host_bring_up();
    Diag::wait_links_up(never_up, 1500, when);
    for (int attempt = 0; attempt < 40; attempt++) begin
      Diag::read_links(eye, scans, drops);
      if (scans[DIAG_DEAD_LINK] != 0 && scans[DIAG_SILENT_LINK] != 0) break;
      #20us;
    end

    // power-up
    for (int link = 0; link < LINK_COUNT; link++) begin
      $display("tile_tb: link %0d after power-up: %s, %0d scans, %0d drops", link, Diag::eye_text(eye[link]), scans[link],
               drops[link]);
      if (link == DIAG_DEAD_LINK) Diag::check_eye(link, eye[link], 2, 1'b0, "with a dead line");
      else if (link == DIAG_SILENT_LINK) Diag::check_eye(link, eye[link], 3, 1'b0, "without commas");
      else begin
        Diag::check_eye(link, eye[link], 1, 1'b1, "after power-up");
        if (up_tap[link] != int'(eye[link][6:0]))
          Checks::check_fail($sformatf("link %0d came up at tap %0d, LINK_EYE gives %0d", link, up_tap[link], eye[link][6:0]));
        if (scans[link] != 1) Checks::check_fail($sformatf("link %0d: LINK_SCANS %0d after power-up, expected 1", link, scans[link]));
      end
      if (drops[link] != 0) Checks::check_fail($sformatf("link %0d: LINK_DROPS %0d after power-up", link, drops[link]));
    end
    first_read = $time;
    scans_before = scans;

    // a link stopped for 10 us goes down once and comes back after a scan
    link_silent[DIAG_DROP_LINK] = 1'b1;
    #10us;
    link_silent[DIAG_DROP_LINK] = 1'b0;
    Tests::poll_status(32'h1 << (8 + DIAG_DROP_LINK), 32'h1 << (8 + DIAG_DROP_LINK), 5, 600, ok, status);
    if (!ok) Checks::check_fail($sformatf("link %0d not up again within 600 us of its restart", DIAG_DROP_LINK));
    Diag::read_links(eye, scans, drops);
    $display("tile_tb: link %0d stopped for 10 us: %s, %0d scans, %0d drops", DIAG_DROP_LINK, Diag::eye_text(eye[DIAG_DROP_LINK]),
             scans[DIAG_DROP_LINK], drops[DIAG_DROP_LINK]);
    if (eye[DIAG_DROP_LINK][31:29] != 3'b101)
      Checks::check_fail($sformatf("link %0d: LINK_EYE %08h after its restart, expected up with outcome 1", DIAG_DROP_LINK,
                                   eye[DIAG_DROP_LINK]));
    for (int link = 0; link < LINK_COUNT; link++) begin
      int expected;
      expected = link == DIAG_DROP_LINK ? 1 : 0;
      if (drops[link] != expected)
        Checks::check_fail($sformatf("link %0d: LINK_DROPS %0d after link %0d stopped, expected %0d", link, drops[link],
                                     DIAG_DROP_LINK, expected));
    end
    if (scans[DIAG_DROP_LINK] != 2)
      Checks::check_fail($sformatf("link %0d: LINK_SCANS %0d after its restart, expected 2", DIAG_DROP_LINK,
                                   scans[DIAG_DROP_LINK]));

    // the two links that never come up keep scanning
    Tests::wait_until(first_read + 64'd1_200_000_000);
    read_begin = $time;
    Diag::read_links(eye, scans, drops);
    second_read = $time;
    for (int link = 0; link < LINK_COUNT; link++) begin
      int ended, ended_late;
      if (!never_up[link]) continue;
      // a scan ends at its sweep's end or at most the comma check later
      ended = Diag::sweeps_between(link, first_read, read_begin - SCAN_CHECK_LONGEST);
      ended_late = Diag::sweeps_between(link, first_read - SCAN_CHECK_LONGEST, second_read);
      $display("tile_tb: link %0d: LINK_SCANS from %0d to %0d in %0t ns, %0d to %0d scans ended on the line", link,
               scans_before[link], scans[link], (second_read - first_read) / 1000, ended, ended_late);
      if (scans[link] - scans_before[link] < ended || scans[link] - scans_before[link] > ended_late)
        Checks::check_fail($sformatf("link %0d: LINK_SCANS grew by %0d, %0d to %0d scans ended", link,
                                     scans[link] - scans_before[link], ended, ended_late));
      if (scans[link] - scans_before[link] < 2)
        Checks::check_fail($sformatf("link %0d: LINK_SCANS grew by %0d in 1.2 ms", link, scans[link] - scans_before[link]));
      for (int i = 1; i < scan_sweeps[link].size(); i++) begin
        longint period;
        period = scan_sweeps[link][i] - scan_sweeps[link][i - 1];
        if (period < SCAN_PERIOD_LOW || period > SCAN_PERIOD_HIGH)
          Checks::check_fail($sformatf("link %0d rescans after %0t ns", link, period / 1000));
      end
      if (scan_sweeps[link].size() > 1)
        $display("tile_tb: link %0d rescans every %0t ns", link,
                 (scan_sweeps[link][scan_sweeps[link].size() - 1] - scan_sweeps[link][0]) / (scan_sweeps[link].size() - 1) / 1000);
    end
    Diag::check_eye(DIAG_DEAD_LINK, eye[DIAG_DEAD_LINK], 2, 1'b0, "later");
    Diag::check_eye(DIAG_SILENT_LINK, eye[DIAG_SILENT_LINK], 3, 1'b0, "later");

    // left link reset: the eyes stay until the new scans end, and each link that was up drops once
    eye_before = eye;
    scans_before = scans;
    drops_before = drops;
    Host::reg_write_checked(REG_CONTROL, 32'h4);
    #30us;
    Diag::read_links(eye, scans, drops);
    for (int link = 0; link < LINK_COUNT / 2; link++) begin
      if (eye[link][30:0] != eye_before[link][30:0] || eye[link][31])
        Checks::check_fail($sformatf("link %0d: LINK_EYE %08h during the scan after a link reset, %08h before it", link,
                                     eye[link], eye_before[link]));
      if (!never_up[link] && scans[link] != scans_before[link])
        Checks::check_fail($sformatf("link %0d: LINK_SCANS %0d during the scan after a link reset, %0d before it", link,
                                     scans[link], scans_before[link]));
    end
    Diag::wait_links_up(never_up, 600, when);
    Diag::read_links(eye, scans, drops);
    for (int link = 0; link < LINK_COUNT; link++) begin
      int drops_added, scans_added;
      if (never_up[link]) continue;
      drops_added = link < LINK_COUNT / 2 ? 1 : 0;
      scans_added = drops_added;
      if (link < LINK_COUNT / 2) Diag::check_eye(link, eye[link], 1, 1'b1, "after the left link reset");
      else if (eye[link] != eye_before[link])
        Checks::check_fail($sformatf("link %0d: LINK_EYE %08h after the left link reset, %08h before it", link, eye[link],
                                     eye_before[link]));
      if (drops[link] != drops_before[link] + drops_added || scans[link] != scans_before[link] + scans_added)
        Checks::check_fail($sformatf("link %0d: LINK_DROPS %0d and LINK_SCANS %0d after the left link reset, %0d and %0d before it",
                                     link, drops[link], scans[link], drops_before[link], scans_before[link]));
    end
    if (drops[DIAG_DEAD_LINK] != 0)
      Checks::check_fail($sformatf("link %0d: LINK_DROPS %0d, its line was never up", DIAG_DEAD_LINK, drops[DIAG_DEAD_LINK]));

    // core reset: the eyes stay, the counters start from zero
    eye_before = eye;
    Host::reg_write_checked(REG_CONTROL, 32'h2);
    Diag::wait_links_up(never_up, 100, when);
    Diag::read_links(eye, scans, drops);
    for (int link = 0; link < LINK_COUNT; link++) begin
      if (never_up[link]) begin
        if (eye[link][31:29] != eye_before[link][31:29] || scans[link] > 1 || drops[link] != 0)
          Checks::check_fail($sformatf("link %0d after a core reset: LINK_EYE %08h, LINK_SCANS %0d, LINK_DROPS %0d", link,
                                       eye[link], scans[link], drops[link]));
        continue;
      end
      if (eye[link] != eye_before[link] || scans[link] != 0 || drops[link] != 0)
        Checks::check_fail($sformatf("link %0d after a core reset: LINK_EYE %08h (%08h before), LINK_SCANS %0d, LINK_DROPS %0d",
                                     link, eye[link], eye_before[link], scans[link], drops[link]));
    end
    $display("tile_tb: link registers checked after power-up, a stop, a left link reset and a core reset");
  endtask

  // RESET_COUNT[0 to 4] and MDIO_COUNT in one request
  static task read_counts(output logic [31:0] counts [6]);
    OpReply replies[$];
    int reply;
    Host::host_transact('{op_block(REG_RESET_COUNT, 5), op_read(REG_MDIO_COUNT)}, replies, reply);
    if (reply != 0 || replies.size() != 2 || replies[0].status != STATUS_DONE || replies[1].status != STATUS_DONE
        || replies[0].words.size() != 5) begin
      Checks::check_fail($sformatf("count read: reply %0d", reply));
      counts = '{default: 32'hDEAD_BEEF};
      return;
    end
    for (int d = 0; d < 5; d++) counts[d] = replies[0].words[d];
    counts[5] = replies[1].data;
  endtask

  static function string counts_text(logic [31:0] counts [6]);
    return $sformatf("RESET_COUNT %0d %0d %0d %0d %0d, MDIO_COUNT %0d", counts[0], counts[1], counts[2], counts[3], counts[4],
                     counts[5]);
  endfunction

  static function void expect_counts(logic [31:0] counts [6], logic [31:0] expected [6], string when);
    if (counts != expected)
      Checks::check_fail($sformatf("%s %s, expected %s", Diag::counts_text(counts), when, Diag::counts_text(expected)));
  endfunction

  // A CONTROL write between two reads of the counts in one request. The reads after the
  // write already see its pulses.
  static function string control_name(logic [31:0] control);
    string names [5] = '{"core", "left link", "right link", "SDRAM", "Ethernet"};
    string text;
    text = "";
    for (int d = 0; d < 5; d++)
      if (control[d + 1]) text = {text, text == "" ? "" : " and ", names[d]};
    return text == "" ? $sformatf("CONTROL write of %08h", control) : {text, " reset"};
  endfunction

  static task control_pulse(input logic [31:0] control);
    OpReply replies[$];
    int reply;
    string name;
    logic [31:0] earlier [6], after [6];
    name = Diag::control_name(control);
    Host::host_transact('{op_block(REG_RESET_COUNT, 5), op_read(REG_MDIO_COUNT), op_write(REG_CONTROL, control),
                          op_block(REG_RESET_COUNT, 5), op_read(REG_MDIO_COUNT)}, replies, reply);
    if (reply != 0 || replies.size() != 5) begin
      Checks::check_fail($sformatf("%s request: reply %0d", name, reply));
      return;
    end
    foreach (replies[i])
      if (replies[i].status != STATUS_DONE)
        Checks::check_fail($sformatf("%s request: operation %0d status %0d", name, i, replies[i].status));
    for (int d = 0; d < 5; d++) begin
      earlier[d] = replies[0].words[d];
      after[d] = replies[3].words[d];
    end
    earlier[5] = replies[1].data;
    after[5] = replies[4].data;
    Diag::expect_counts(earlier, counts_expected, {"before the ", name});
    for (int d = 0; d < 5; d++)
      if (control[d + 1]) counts_expected[d]++;
    Diag::expect_counts(after, counts_expected, {"after the ", name, " in the same request"});
    $display("tile_tb: CONTROL %08h (%s): %s", control, name, Diag::counts_text(after));
  endtask

  // Each reset pulse of CONTROL adds one to its own count, in the request that writes it;
  // MDIO_COUNT adds one for every command accepted and follows the frames at the PHY; the
  // counts survive every domain reset and a clock loss, which they do not count.
  static task test_reset_counts();
    logic [31:0] counts [6];
    logic [31:0] data, status_word;
    int status;
    longint when;
    OpReply replies[$];
    int reply;
    bit ok;
    int resets_before;
    Tests::host_bring_up();
    Tests::wait_ready(1500, when);
    counts_expected = '{default: 0};
    Diag::read_counts(counts);
    Diag::expect_counts(counts, counts_expected, "after power-up");

    // read-only, and nothing above the fifth count
    Host::reg_write(REG_MDIO_COUNT, 32'h0, status);
    if (status != STATUS_NO_REGISTER) Checks::check_fail($sformatf("write of MDIO_COUNT: status %0d, expected 3", status));
    for (int d = 0; d < 5; d++) begin
      Host::reg_write(REG_RESET_COUNT + d, 32'h0, status);
      if (status != STATUS_NO_REGISTER) Checks::check_fail($sformatf("write of RESET_COUNT[%0d]: status %0d, expected 3", d, status));
    end
    for (int a = 5; a < 8; a++) begin
      Host::reg_read(REG_RESET_COUNT + a, data, status);
      if (status != STATUS_NO_REGISTER) Checks::check_fail($sformatf("read of %08h: status %0d, expected 3", REG_RESET_COUNT + a, status));
    end

    // one domain at a time; the count stays when the reset has ended
    for (int d = 0; d < 4; d++) begin
      Diag::control_pulse(32'h1 << (d + 1));
      #20us;
      Diag::read_counts(counts);
      Diag::expect_counts(counts, counts_expected, {"20 us after the ", Diag::control_name(32'h1 << (d + 1))});
    end
    Diag::control_pulse(32'h18);
    Diag::control_pulse(32'h0);
    Diag::control_pulse(32'h1);
    Diag::control_pulse(32'h0);
    #20us;

    // management frames: the count of the same request moves with the accepted command
    // only, and a refused command counts nothing
    begin
      logic [31:0] read_bmsr;
      int first;
      read_bmsr = MdioTests::command_word(2'b10, phy.address, 5'd1, 16'h0);
      first = phy.frames;
      Host::host_transact('{op_read(REG_MDIO_COUNT), op_write(REG_MDIO_COMMAND, read_bmsr), op_read(REG_MDIO_COUNT),
                            op_write(REG_MDIO_COMMAND, read_bmsr), op_write(REG_MDIO_COMMAND, read_bmsr & ~32'h0C00_0000),
                            op_read(REG_MDIO_COUNT)}, replies, reply);
      if (reply != 0 || replies.size() != 6) begin
        Checks::check_fail($sformatf("management request: reply %0d", reply));
      end else begin
        int statuses [6] = '{0, 0, 0, STATUS_FRAME_IN_PROGRESS, STATUS_FRAME_IN_PROGRESS, 0};
        logic [31:0] seen [3];
        foreach (statuses[i])
          if (replies[i].status != statuses[i])
            Checks::check_fail($sformatf("management request: operation %0d status %0d, expected %0d", i, replies[i].status,
                                         statuses[i]));
        seen = '{replies[0].data, replies[2].data, replies[5].data};
        if (seen[0] != counts_expected[5] || seen[1] != counts_expected[5] + 1 || seen[2] != counts_expected[5] + 1)
          Checks::check_fail($sformatf("MDIO_COUNT %0d, %0d and %0d around an accepted and two refused commands, expected %0d, %0d and %0d",
                                       seen[0], seen[1], seen[2], counts_expected[5], counts_expected[5] + 1, counts_expected[5] + 1));
        counts_expected[5]++;
      end
      MdioTests::status_idle(status_word);
      if (phy.frames != first + 1) Checks::check_fail($sformatf("%0d frames at the PHY for one command", phy.frames - first));
      MdioTests::command(read_bmsr | 32'h0C00_0000, status);
      if (status != STATUS_OUT_OF_RANGE) Checks::check_fail($sformatf("command of operation 3: status %0d, expected 4", status));
      MdioTests::expect_write(phy.address, 5'd4, 16'h0DE1);
      MdioTests::expect_read(phy.address, 5'd4, 16'h0DE1, 1'b1);
      MdioTests::expect_read(phy.address ^ 5'd8, 5'd2, 16'hFFFF, 1'b0);
      counts_expected[5] += 3;
      Diag::read_counts(counts);
      Diag::expect_counts(counts, counts_expected, "after four management frames");
      if (counts[5] != phy.frames)
        Checks::check_fail($sformatf("MDIO_COUNT %0d, the PHY saw %0d frames since power-up", counts[5], phy.frames));
    end

    // Ethernet reset: its count is seen in the request, and every count survives the reset
    resets_before = eth_resets;
    Diag::control_pulse(32'h20);
    #1us;
    wait (!host_busy);
    for (int i = 0; i < 100 && (eth_resets == resets_before || dut.reset_eth || dut.reset_rx); i++) #100ns;
    if (eth_resets == resets_before) Checks::check_fail("no Ethernet reset within 10 us of its request");
    #5us;
    Host::host_open(ok);
    if (!ok) Checks::check_fail("no session after the Ethernet reset");
    Diag::read_counts(counts);
    Diag::expect_counts(counts, counts_expected, "after the Ethernet reset");

    // a clock loss resets the core and the links, which is not counted
    exp_stopped = 1'b1;
    #40us;
    exp_stopped = 1'b0;
    Tests::wait_ready(1200, when);
    Diag::read_counts(counts);
    Diag::expect_counts(counts, counts_expected, "after a clock loss");
    if (counts[5] != phy.frames)
      Checks::check_fail($sformatf("MDIO_COUNT %0d at the end, the PHY saw %0d frames", counts[5], phy.frames));
    $display("tile_tb: counts at the end: %s, %0d frames at the PHY", Diag::counts_text(counts), phy.frames);
  endtask

  // spy words from a ring position, in block reads of 256
  static task read_ring(input int first, input int count, output logic [31:0] words[$]);
    words.delete();
    for (int offset = 0; offset < count; offset += 256) begin
      OpReply replies[$];
      int reply;
      int length;
      length = count - offset > 256 ? 256 : count - offset;
      Host::host_transact('{op_block(REG_SPY + first + offset, length)}, replies, reply, 400);
      if (reply != 0 || replies.size() != 1 || replies[0].status != STATUS_DONE) begin
        Checks::check_fail($sformatf("spy block read at %0d: reply %0d status %0d", first + offset, reply,
                                     replies.size() == 1 ? int'(replies[0].status) : -1));
        return;
      end
      foreach (replies[0].words[i]) words.push_back(replies[0].words[i]);
    end
  endtask

  // ring positions at which records and gap markers begin, and the end of the last whole one
  static function void record_starts(logic [31:0] words[$], int first, output int starts[$], output int whole_end);
    int i = 0;
    starts.delete();
    whole_end = first;
    while (i < words.size()) begin
      starts.push_back(first + i);
      if (words[i][31:28] == 4'hA) i += 1 + int'(words[i][7:0]);
      else i++;
      if (i <= words.size()) whole_end = first + i;
    end
  endfunction

  static function bit on_boundary(int position, int starts[$], int whole_end);
    foreach (starts[i])
      if (starts[i] == position) return 1'b1;
    return position == whole_end;
  endfunction

  static function int markers(logic [31:0] words[$]);
    int count = 0;
    int i = 0;
    while (i < words.size()) begin
      if (words[i] == SPY_RESET_MARKER) count++;
      if (words[i][31:28] == 4'hA) i += 1 + int'(words[i][7:0]);
      else i++;
    end
    return count;
  endfunction

  static function config_write_t spy_on();
    config_write_t write;
    write.address = REG_SPY_CONTROL;
    write.data = 32'h1;
    return write;
  endfunction

  // A drain reads SPY_WRITE and words of the ring, the SDRAM is reset, and the drain then
  // writes the SPY_WRITE that it had read. The write is refused, the read pointer stays at
  // the gap marker that the reset left, and the ring decodes from there.
  static task test_spy_sdram_reset();
    config_write_t extra[$];
    logic [31:0] read_pointer, write_pointer, stale, later, after, data;
    logic [31:0] first_pass[$], words[$];
    int status, records, skipped, whole_end, resets_before;
    int starts[$];
    longint reset_begin;
    extra.push_back(Diag::spy_on());
    Tests::start_tile(extra);

    // first pass of the drain
    Tests::wait_until(Tests::event_time(4));
    Host::reg_read_checked(REG_SPY_READ, read_pointer);
    Host::reg_read_checked(REG_SPY_WRITE, stale);
    Diag::read_ring(int'(read_pointer / 2), int'((stale - read_pointer) / 2), first_pass);
    Diag::record_starts(first_pass, int'(read_pointer / 2), starts, whole_end);
    if (whole_end != int'(stale / 2))
      Checks::check_fail($sformatf("SPY_WRITE %0d inside a record, the records end at %0d", stale / 2, whole_end));
    Tests::spy_check(first_pass, 1'b0, records, skipped);
    $display("tile_tb: drain read SPY_READ %0d and SPY_WRITE %0d, %0d records", read_pointer, stale, records);

    // the writer moves on before the reset, so the drain's value is stale
    later = stale;
    for (int attempt = 0; attempt < 40 && later == stale; attempt++) begin
      #5us;
      Host::reg_read_checked(REG_SPY_WRITE, later);
    end
    if (later == stale) Checks::check_fail("the spy writer did not move within 200 us");
    resets_before = sdram_resets;
    Host::reg_write_checked(REG_CONTROL, 32'h11);
    for (int i = 0; i < 100 && (sdram_resets == resets_before || dut.reset_sdram); i++) #100ns;
    if (sdram_resets == resets_before) Checks::check_fail("no SDRAM reset within 10 us of its request");
    reset_begin = sdram_reset_time;
    #2us;
    Host::reg_read_checked(REG_SPY_READ, after);
    Host::reg_read_checked(REG_SPY_WRITE, write_pointer);
    $display("tile_tb: SDRAM reset at %0t ns: SPY_WRITE %0d before it, SPY_READ %0d and SPY_WRITE %0d after it", reset_begin / 1000,
             later, after, write_pointer);
    if (after < later || after > write_pointer)
      Checks::check_fail($sformatf("SPY_READ %0d after the SDRAM reset, outside the write pointer's %0d to %0d", after, later,
                                   write_pointer));

    // the stale commit frees nothing
    Host::reg_write(REG_SPY_READ, stale, status);
    if (status != STATUS_OUT_OF_RANGE)
      Checks::check_fail($sformatf("SPY_READ write of %0d read before the SDRAM reset: status %0d, expected 4", stale, status));
    Host::reg_read_checked(REG_SPY_READ, data);
    if (data != after) Checks::check_fail($sformatf("SPY_READ %0d after the refused write, %0d before it", data, after));

    // the reset's marker is the first word at the read pointer
    for (int attempt = 0; attempt < 40 && write_pointer == after; attempt++) begin
      #5us;
      Host::reg_read_checked(REG_SPY_WRITE, write_pointer);
    end
    Host::reg_access(op_read(REG_SPY + after / 2), data, status, 400);
    if (status != STATUS_DONE || data != SPY_RESET_MARKER)
      Checks::check_fail($sformatf("first word at SPY_READ %0d after the SDRAM reset: status %0d, %08h, expected %08h", after, status,
                                   data, SPY_RESET_MARKER));

    Tests::wait_streams_end();
    Checks::check_common(1, 0);
    Checks::check_exact();
    Tests::check_counters();

    // the ring from the read pointer decodes, with one reset marker at its start
    Host::reg_read_checked(REG_SPY_READ, data);
    if (data != after) Checks::check_fail($sformatf("SPY_READ %0d at the end, %0d after the reset", data, after));
    Host::reg_read_checked(REG_SPY_WRITE, write_pointer);
    Diag::read_ring(int'(after / 2), int'((write_pointer - after) / 2), words);
    Diag::record_starts(words, int'(after / 2), starts, whole_end);
    if (whole_end != int'(write_pointer / 2))
      Checks::check_fail($sformatf("SPY_WRITE %0d inside a record, the records end at %0d", write_pointer / 2, whole_end));
    if (words.size() == 0 || words[0] != SPY_RESET_MARKER)
      Checks::check_fail($sformatf("ring at SPY_READ begins with %08h", words.size() == 0 ? 32'hDEAD_BEEF : words[0]));
    if (Diag::markers(words) != 1)
      Checks::check_fail($sformatf("%0d reset markers after one SDRAM reset", Diag::markers(words)));
    Tests::spy_check(words, 1'b0, records, skipped);
    $display("tile_tb: ring from SPY_READ %0d to SPY_WRITE %0d holds %0d records and gap markers for %0d frames", after,
             write_pointer, records, skipped);
    Host::reg_write(REG_SPY_READ, write_pointer, status);
    if (status != STATUS_DONE) Checks::check_fail($sformatf("SPY_READ write of SPY_WRITE %0d: status %0d", write_pointer, status));
    Tests::check_status_end();
  endtask

  // A core reset while the SDRAM writer copies a record. The cut record is not kept, its
  // place holds the reset marker, every record from the read pointer to SPY_WRITE decodes,
  // and every SPY_WRITE read during the run lies on a record boundary.
  static task test_spy_core_reset();
    config_write_t extra[$];
    logic [31:0] pointer, read_pointer;
    logic [31:0] samples[$];
    logic [31:0] words[$];
    int starts[$];
    int whole_end, records, skipped, resets, cut;
    logic [31:0] cut_header;
    bit place_known = 1'b1;
    longint fault_begin, recovered;
    longint when;
    extra.push_back(Diag::spy_on());
    Tests::start_tile(extra);
    Tests::wait_until(Tests::event_time(2));
    fault_begin = -1;
    resets = 0;
    cut = -1;

    // the reset request goes out when the tap starts an event's records, so that it lands
    // while the writer copies them; a reset that found no record in copy is tried again
    spy_resetting = 1'b1;
    for (int event_index = 3; event_index < 12 && cut < 0; event_index++) begin
      int taken;
      Tests::wait_until(Tests::event_time(event_index));
      taken = spy_taken;
      while (spy_taken == taken) #100ns;
      if (fault_begin < 0) fault_begin = $time;
      Host::reg_write_checked(REG_CONTROL, 32'h3);
      resets++;
      Host::reg_read_checked(REG_SPY_WRITE, pointer);
      samples.push_back(pointer);
      if (spy_cut_first.size() != resets) begin
        Checks::check_fail("core reset not seen on the core's reset");
        break;
      end
      $display("tile_tb: core reset %0d at %0t ns: %0d words of record %08h left to copy", resets, $time / 1000,
               spy_cut_left[resets - 1], spy_cut_header[resets - 1]);
      // With one word left the writer may still take it before the hold reaches it, so such a
      // reset is not counted as a cut, and the ring positions after it are no longer known.
      if (spy_cut_left[resets - 1] == 1) place_known = 1'b0;
      if (spy_cut_first[resets - 1] >= 0 && spy_cut_left[resets - 1] >= 2) begin
        cut = resets - 1;
        cut_header = spy_cut_header[cut];
      end
      Tests::wait_ready(100, when);
      recovered = when;
      for (int i = 0; i < 4; i++) begin
        #1us;
        Host::reg_read_checked(REG_SPY_WRITE, pointer);
        samples.push_back(pointer);
      end
    end
    spy_resetting = 1'b0;
    if (cut < 0) Checks::check_fail($sformatf("none of %0d core resets met a record in copy", resets));

    for (int i = 0; i < 20; i++) begin
      #5us;
      Host::reg_read_checked(REG_SPY_WRITE, pointer);
      samples.push_back(pointer);
    end
    // the resets fall inside events, whose frames they cut on some links, so those events
    // may mark any link missing
    Tests::wait_streams_end(60);
    Checks::check_common(1, 0);
    Checks::check_rules(fault_begin, recovered, 8'hFF, 1'b1, 1'b1);

    Host::reg_read_checked(REG_SPY_READ, read_pointer);
    Host::reg_read_checked(REG_SPY_WRITE, pointer);
    Diag::read_ring(int'(read_pointer / 2), int'((pointer - read_pointer) / 2), words);
    Diag::record_starts(words, int'(read_pointer / 2), starts, whole_end);
    if (whole_end != int'(pointer / 2))
      Checks::check_fail($sformatf("SPY_WRITE %0d inside a record, the records end at %0d", pointer / 2, whole_end));
    foreach (samples[i])
      if (!Diag::on_boundary(int'(samples[i] / 2), starts, whole_end))
        Checks::check_fail($sformatf("SPY_WRITE %0d read during the run lies inside a record", samples[i] / 2));
    for (int i = 0; i < starts.size(); i++) begin
      int place;
      place = starts[i] - int'(read_pointer / 2);
      if (cut >= 0 && words[place] == cut_header)
        Checks::check_fail($sformatf("the record %08h cut by the core reset is kept at ring word %0d", cut_header, starts[i]));
    end

    // The ring position of a word is the number of words taken before it and one marker for
    // each earlier reset that cut nothing, so the place of the cut record is known.
    if (cut >= 0 && place_known) begin
      int place;
      place = spy_cut_first[cut] + cut - int'(read_pointer / 2);
      if (place < 0 || place >= words.size() || words[place] != SPY_RESET_MARKER)
        Checks::check_fail($sformatf("ring word %0d, where the cut record began, holds %08h, expected the reset marker",
                                     place + int'(read_pointer / 2), place >= 0 && place < words.size() ? words[place] : 32'hDEAD_BEEF));
      else
        $display("tile_tb: the reset marker is at ring word %0d, where the cut record %08h began", place + int'(read_pointer / 2),
                 cut_header);
    end
    if (Diag::markers(words) != resets)
      Checks::check_fail($sformatf("%0d reset markers in the ring after %0d core resets", Diag::markers(words), resets));
    Tests::spy_check(words, 1'b0, records, skipped);
    $display("tile_tb: ring from %0d to %0d: %0d records, gap markers for %0d frames, %0d reset markers, %0d SPY_WRITE samples on boundaries",
             read_pointer / 2, pointer / 2, records, skipped, Diag::markers(words), samples.size());
    Tests::check_status_end();
  endtask

  // A core read whose request reaches the core's access port in the first clk_core cycle
  // after a core reset. The bridge raises the request, the testbench holds the core in
  // reset from that edge until the request has passed the core's synchronizer, and the
  // offset is counted from the port's own signals.
  static task test_core_first_cycle();
    longint when;
    logic [31:0] data;
    int status;
    int offset = -1;
    logic [11:0] entry = 12'h123;
    Tests::host_bring_up();
    Tests::wait_ready(1500, when);
    Host::reg_read_checked(REG_MAP + entry, data);
    if (data != Tests::map_expected(entry))
      Checks::check_fail($sformatf("MAP[%03h] reads %08h, expected %08h", entry, data, Tests::map_expected(entry)));

    for (int attempt = 0; attempt < 3 && offset != 0; attempt++) begin
      int taken_before;
      taken_before = core_taken.size();
      fork core_reset_at_request(); join_none
      Host::reg_access(op_read(REG_MAP + entry), data, status);
      offset = -1;
      for (int i = taken_before; i < core_taken.size(); i++)
        if (core_taken[i] > core_reset_last) begin
          offset = core_taken[i] - (core_reset_last + 1);
          break;
        end
      $display("tile_tb: core read of MAP[%03h] reached the core %0d clk_core cycles after a core reset of %0d cycles ended: status %0d, data %08h",
               entry, offset, first_cycle_hold, status, data);
      if (status != STATUS_NOT_READY || data != 0)
        Checks::check_fail($sformatf("core read in the first cycle after a core reset: status %0d data %08h, expected status 1 and 0",
                                     status, data));
      Tests::wait_ready(100, when);
      Host::reg_read_checked(REG_MAP + entry, data);
      if (data != Tests::map_expected(entry))
        Checks::check_fail($sformatf("MAP[%03h] reads %08h once the core is ready, expected %08h", entry, data,
                                     Tests::map_expected(entry)));
      Host::reg_read_checked(REG_LINK_COUNT, data);
    end
    if (offset != 0)
      Checks::check_fail($sformatf("no core access reached the core in its first cycle after a core reset, offset %0d", offset));
  endtask

endclass
