typedef class Tests;

localparam logic [31:0] RING_VERSION = 32'h0002_0300;
localparam logic [31:0] RING_ADDRESS [3] = '{32'h0000_0019, 32'h0000_001A, 32'h0000_001B};
localparam logic [31:0] RING_RESET [3] = '{16, 12, 8};
localparam logic [31:0] RING_LOWEST [3] = '{1, 1, 1};
localparam logic [31:0] RING_HIGHEST [3] = '{63, 15, 128};
// values outside the ranges whose low bits would give a legal field
localparam logic [31:0] RING_ALIAS [3] = '{65, 17, 257};

// Register file accesses by clk_eth cycle, counted from the first cycle in which the
// register file's end of the core handshake is out of reset. Each sample is taken at a
// rising edge and describes the cycle that the edge ends.
int ring_cycle = 0;
int ring_reset_cycle = -1;
int ring_release_cycle = -1;
bit ring_handshake_before = 1'b0;
int ring_access_cycle[$];
logic [31:0] ring_access_address[$];

`ifndef TILE_NETLIST
always @(posedge dut.bridge.registers.clock) begin
  ring_cycle++;
  if (dut.bridge.registers.handshake_reset && !ring_handshake_before) ring_reset_cycle = ring_cycle;
  if (!dut.bridge.registers.handshake_reset && ring_handshake_before) ring_release_cycle = ring_cycle;
  ring_handshake_before = dut.bridge.registers.handshake_reset;
  if (dut.bridge.registers.state == 0 && dut.bridge.registers.access_request) begin
    ring_access_cycle.push_back(ring_cycle);
    ring_access_address.push_back(dut.bridge.registers.access_address);
  end
end
`endif

class RingRule;

  static function bit ring_register(logic [31:0] address);
    return address >= RING_ADDRESS[0] && address <= RING_ADDRESS[2];
  endfunction

  static task expect_values(logic [31:0] values [3], string when);
    logic [31:0] data;
    foreach (RING_ADDRESS[r]) begin
      Host::reg_read_checked(RING_ADDRESS[r], data);
      if (data != values[r])
        Checks::check_fail($sformatf("%08h reads %08h %s, expected %08h", RING_ADDRESS[r], data, when, values[r]));
    end
  endtask

  static task expect_write(logic [31:0] address, logic [31:0] data, int expected, string when);
    int status;
    Host::reg_write(address, data, status);
    if (status != expected)
      Checks::check_fail($sformatf("write %08h = %08h %s: status %0d, expected %0d", address, data, when, status, expected));
  endtask

  // Writes outside each range, of 0, one above, a value whose low bits are legal and a legal
  // value with bit 31 set, are refused with status 4 and leave the register as it was.
  static task refused_outside(logic [31:0] values [3]);
    foreach (RING_ADDRESS[r]) begin
      logic [31:0] outside [4];
      outside = '{0, RING_HIGHEST[r] + 1, RING_ALIAS[r], 32'h8000_0000 | values[r]};
      foreach (outside[k])
        RingRule::expect_write(RING_ADDRESS[r], outside[k], STATUS_OUT_OF_RANGE, "outside the range");
    end
    RingRule::expect_values(values, "after writes outside the range");
  endtask

  static task legal_ends();
    logic [31:0] data;
    foreach (RING_ADDRESS[r]) begin
      logic [31:0] legal [3];
      legal = '{RING_LOWEST[r], RING_HIGHEST[r], RING_HIGHEST[r] - 1};
      foreach (legal[k]) begin
        RingRule::expect_write(RING_ADDRESS[r], legal[k], STATUS_DONE, "inside the range");
        Host::reg_read_checked(RING_ADDRESS[r], data);
        if (data != legal[k])
          Checks::check_fail($sformatf("%08h reads %08h, written %08h", RING_ADDRESS[r], data, legal[k]));
      end
    end
  endtask

  // A request that resets the core and then accesses the ring-rule registers. The protocol
  // engine starts an operation every 16 clk_eth cycles, so the accesses after the write to
  // CONTROL fall during the core reset and in the first cycles after its end, as near to
  // its first cycle as that spacing allows.
  static task reset_request(logic [31:0] control, host_ops_t accesses, output OpReply replies[$]);
    host_ops_t ops;
    int reply;
    int from;
    int during = 0;
    int after = -1;
    string offsets = "";
    ops.push_back(op_write(REG_CONTROL, control));
    foreach (accesses[i]) ops.push_back(accesses[i]);
    from = ring_access_cycle.size();
    Host::host_transact(ops, replies, reply);
    if (reply != 0 || replies.size() != ops.size()) begin
      Checks::check_fail($sformatf("core reset request: reply status %0d", reply));
      return;
    end
    if (replies[0].status != STATUS_DONE) Checks::check_fail("core reset write refused");
    replies.pop_front();
    for (int i = from; i < ring_access_cycle.size(); i++) begin
      int offset;
      if (!RingRule::ring_register(ring_access_address[i])) continue;
      offset = ring_access_cycle[i] - ring_release_cycle;
      offsets = {offsets, $sformatf(" %0d", offset)};
      if (offset < 0 && ring_access_cycle[i] >= ring_reset_cycle) during++;
      else if (offset >= 0 && after < 0) after = offset;
    end
    $display("tile_tb: ring-rule accesses at%s clk_eth cycles from the first cycle after the core reset, which lasted %0d cycles",
             offsets, ring_release_cycle - ring_reset_cycle);
    if (during == 0 || after < 0 || after >= 16)
      Checks::check_fail($sformatf("ring-rule accesses do not span the end of the core reset:%s", offsets));
  endtask

  // a request sent from the first cycle after the core reset, as the host sees it
  static task first_after_core_reset(logic [31:0] values [3]);
    OpReply replies[$];
    int reply;
    int read_index [3] = '{0, 2, 3};
    wait (dut.reset_core == 1'b1);
    @(negedge dut.reset_core);
    Host::host_transact('{op_read(RING_ADDRESS[0]), op_write(RING_ADDRESS[1], 3), op_read(RING_ADDRESS[1]),
                          op_read(RING_ADDRESS[2])}, replies, reply);
    if (reply != 0 || replies.size() != 4) begin
      Checks::check_fail($sformatf("request after the core reset: reply status %0d", reply));
      return;
    end
    if (replies[1].status != STATUS_REFUSED)
      Checks::check_fail($sformatf("SHARE_BAND write after the core reset in the run: status %0d", replies[1].status));
    foreach (read_index[r])
      if (replies[read_index[r]].status != STATUS_DONE || replies[read_index[r]].data != values[r])
        Checks::check_fail($sformatf("%08h after the core reset: status %0d data %08h, expected %08h", RING_ADDRESS[r],
                                     replies[read_index[r]].status, replies[read_index[r]].data, values[r]));
    $display("tile_tb: ring-rule request from the first cycle after the core reset answered");
  endtask

  static function logic [31:0] case_value(int r);
    logic [31:0] value;
    value = RING_RESET[r];
    foreach (case_config[i])
      if (case_config[i].address == RING_ADDRESS[r]) value = case_config[i].data;
    return value;
  endfunction

  // Reset values, refusals outside the ranges, the range ends, the case's values written
  // in a core reset before the run and kept through a core reset in the run, where every
  // write is refused with status 2. Frames after the second reset must be the model's at
  // the case's settings.
  static task test_registers();
    logic [31:0] data;
    logic [31:0] values [3];
    OpReply replies[$];
    longint when;
    longint fault_begin;
    longint recovered;
    bit ok;
    logic [31:0] status;
    config_write_t none[$];
    foreach (values[r]) values[r] = RingRule::case_value(r);
    Tests::add_pause(disturb - 1, settle_us);

    Tests::host_bring_up();
    Tests::wait_ready(1500, when);
    Host::reg_read_checked(REG_VERSION, data);
    if (data != RING_VERSION) Checks::check_fail($sformatf("VERSION reads %08h, expected %08h", data, RING_VERSION));
    RingRule::expect_values(RING_RESET, "after power-up");
    RingRule::refused_outside(RING_RESET);
    RingRule::legal_ends();
    Tests::apply_config(none);
    RingRule::refused_outside(values);

    // the case's values written from inside a core reset before the run
    foreach (RING_ADDRESS[r]) RingRule::expect_write(RING_ADDRESS[r], RING_HIGHEST[r], STATUS_DONE, "before the core reset");
    RingRule::reset_request(32'h2, '{op_write(RING_ADDRESS[0], values[0]), op_write(RING_ADDRESS[1], values[1]),
                                     op_write(RING_ADDRESS[2], values[2])}, replies);
    foreach (replies[i])
      if (replies[i].status != STATUS_DONE)
        Checks::check_fail($sformatf("write %08h across the core reset before the run: status %0d", replies[i].address,
                                     replies[i].status));
    RingRule::expect_values(values, "after the core reset before the run");
    Tests::wait_ready(800, when);

    Tests::set_run();
    Links::link_release();
    occupancy_end = Links::link_end_time();
    $display("tile_tb: streams start at %0t ns, end at %0t ns", link_release_time / 1000, Links::link_end_time() / 1000);

    // writes in the run, in and outside the ranges
    Tests::wait_until(Tests::event_time(1));
    foreach (RING_ADDRESS[r]) begin
      RingRule::expect_write(RING_ADDRESS[r], RING_LOWEST[r], STATUS_REFUSED, "in the run");
      RingRule::expect_write(RING_ADDRESS[r], 0, STATUS_REFUSED, "in the run");
      RingRule::expect_write(RING_ADDRESS[r], RING_ALIAS[r], STATUS_REFUSED, "in the run");
    end
    RingRule::expect_values(values, "after writes in the run");

    // core reset in the run
    Tests::wait_until(Tests::event_time(disturb) - 500000);
    Tests::check_frames_out();
    fault_begin = $time;
    $display("tile_tb: core reset requested at %0t ns", $time / 1000);
    fork RingRule::first_after_core_reset(values); join_none
    RingRule::reset_request(32'h3, '{op_write(RING_ADDRESS[0], 1), op_read(RING_ADDRESS[0]), op_write(RING_ADDRESS[1], 1),
                                     op_read(RING_ADDRESS[1]), op_write(RING_ADDRESS[2], 1), op_read(RING_ADDRESS[2])},
                            replies);
    foreach (replies[i]) begin
      int r;
      r = int'(replies[i].address - RING_ADDRESS[0]);
      if (i % 2 == 0 && replies[i].status != STATUS_REFUSED)
        Checks::check_fail($sformatf("write %08h across the core reset in the run: status %0d", replies[i].address,
                                     replies[i].status));
      if (i % 2 == 1 && (replies[i].status != STATUS_DONE || replies[i].data != values[r]))
        Checks::check_fail($sformatf("read %08h across the core reset in the run: status %0d data %08h, expected %08h",
                                     replies[i].address, replies[i].status, replies[i].data, values[r]));
    end
    Tests::poll_status(32'h0000_FF7F, 32'h0000_FF7B, 1, 800, ok, status);
    recovered = $time;
    if (!ok) Checks::check_fail($sformatf("tile not ready within 800 us of the core reset, STATUS %08h", status));
    $display("tile_tb: ready again %0t ns after the core reset", (recovered - fault_begin) / 1000);

    Tests::wait_streams_end(60);
    RingRule::expect_values(values, "at the end");
    Checks::check_common(1, 0);
    Checks::check_rules(fault_begin, recovered, 8'h00, 1'b1, 1'b1);
    Tests::check_status_end();
  endtask

  // An Ethernet reset in the run keeps the registers and the core's settings. A request of
  // the old session from the first cycle after the reset is refused and writes nothing.
  static task test_reset_eth();
    config_write_t none[$];
    logic [31:0] values [3];
    OpReply replies[$];
    int reply;
    bit ok;
    foreach (values[r]) values[r] = RingRule::case_value(r);
    Tests::add_pause(disturb - 1, settle_us);
    Tests::start_tile(none);
    Tests::wait_until(Tests::event_time(disturb) - 500000);
    Tests::check_frames_out();
    $display("tile_tb: Ethernet reset requested at %0t ns", $time / 1000);
    fork
      begin
        wait (dut.reset_eth == 1'b1);
        wait (dut.reset_eth == 1'b0 && dut.reset_rx == 1'b0);
        Host::host_transact('{op_write(RING_ADDRESS[0], 2), op_write(RING_ADDRESS[1], 2), op_write(RING_ADDRESS[2], 2)},
                            replies, reply, 20);
        if (reply != 1)
          Checks::check_fail($sformatf("old session at the first cycle after the Ethernet reset: reply status %0d, expected 1",
                                       reply));
      end
    join_none
    Host::reg_write_checked(REG_CONTROL, 32'h21);
    #1us;
    wait (!host_busy);
    #5us;
    Host::host_open(ok);
    if (!ok) Checks::check_fail("no session after the Ethernet reset");
    RingRule::expect_values(values, "after the Ethernet reset");
    foreach (RING_ADDRESS[r]) RingRule::expect_write(RING_ADDRESS[r], RING_LOWEST[r], STATUS_REFUSED, "after the Ethernet reset");
    RingRule::expect_values(values, "after writes refused in the run");
    Tests::wait_streams_end();
    Checks::check_common(1, 0);
    Checks::check_exact();
    Tests::check_counters();
    Tests::check_status_end();
  endtask

endclass
