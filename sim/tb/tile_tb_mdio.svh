// PHY management through the host protocol, against the PHY model on phy_mdc and phy_mdio

typedef class Tests;

localparam int STATUS_FRAME_IN_PROGRESS = 5;

// a second client with its own session
host_client_t mdio_clients [2] = '{'{mac: 48'h02_00_00_00_00_10, ip: 32'hC0_A8_0A_01, port: 16'd40000},
                                   '{mac: 48'h02_00_00_00_00_11, ip: 32'hC0_A8_0A_02, port: 16'd40001}};
logic [31:0] mdio_sessions [2];
logic [31:0] mdio_sequences [2];
int mdio_client = 0;

class MdioTests;

  static function logic [31:0] command_word(logic [1:0] operation, logic [4:0] phy_address, logic [4:0] register_address,
                                            logic [15:0] data);
    return {4'h0, operation, phy_address, register_address, data};
  endfunction

  // requests go out with the identity and session of one client at a time
  static task use_client(int which);
    mdio_clients[mdio_client] = host_client;
    mdio_sessions[mdio_client] = host_session;
    mdio_sequences[mdio_client] = host_sequence;
    host_client = mdio_clients[which];
    host_session = mdio_sessions[which];
    host_sequence = mdio_sequences[which];
    mdio_client = which;
  endtask

  static task command(input logic [31:0] word, output int status);
    logic [31:0] echo;
    Host::reg_access(op_write(REG_MDIO_COMMAND, word), echo, status);
  endtask

  // the command again while a frame is in progress
  static task command_accepted(input logic [31:0] word, output int refusals);
    int status;
    refusals = 0;
    for (int attempt = 0; attempt < 100; attempt++) begin
      MdioTests::command(word, status);
      if (status == STATUS_DONE) return;
      if (status != STATUS_FRAME_IN_PROGRESS) begin
        Checks::check_fail($sformatf("MDIO_COMMAND %08h: status %0d", word, status));
        return;
      end
      refusals++;
    end
    Checks::check_fail($sformatf("MDIO_COMMAND %08h refused 100 times", word));
  endtask

  // A status with busy clear must name the last frame that the PHY saw and hold its data.
  static function void check_status(logic [31:0] status);
    int last;
    logic [31:0] expected;
    last = phy.frames - 1;
    if (last < 0) begin
      Checks::check_fail($sformatf("MDIO_STATUS %08h before any frame", status));
      return;
    end
    expected = {1'b0, phy.log_operation[last] == 2'b10 && !phy.log_answered[last], 2'b00, phy.log_operation[last],
                phy.log_phy[last], phy.log_register[last], phy.log_data[last]};
    if (status !== expected)
      Checks::check_fail($sformatf("MDIO_STATUS %08h, the last frame on the pins gives %08h", status, expected));
  endfunction

  static task status_idle(output logic [31:0] status);
    int reply;
    for (int attempt = 0; attempt < 200; attempt++) begin
      Host::reg_read(REG_MDIO_STATUS, status, reply);
      if (reply == STATUS_DONE && !status[31]) begin
        MdioTests::check_status(status);
        return;
      end
    end
    Checks::check_fail("MDIO_STATUS busy for 200 reads");
  endtask

  // a command and MDIO_STATUS until it names that command
  static task transfer(input logic [31:0] word, output logic [31:0] status);
    int refusals;
    MdioTests::command_accepted(word, refusals);
    for (int attempt = 0; attempt < 10; attempt++) begin
      MdioTests::status_idle(status);
      if (status[27:16] == word[27:16]) return;
    end
    Checks::check_fail($sformatf("MDIO_STATUS never names the command %08h", word));
  endtask

  static task expect_read(input logic [4:0] phy_address, input logic [4:0] register_address, input logic [15:0] data,
                          input bit answered);
    logic [31:0] status;
    MdioTests::transfer(MdioTests::command_word(2'b10, phy_address, register_address, 16'h0), status);
    if (status[15:0] !== data || status[30] !== !answered)
      Checks::check_fail($sformatf("read of PHY %0d register %0d: MDIO_STATUS %08h, expected data %04h and bit 30 %b",
                                   phy_address, register_address, status, data, !answered));
  endtask

  static task expect_write(input logic [4:0] phy_address, input logic [4:0] register_address, input logic [15:0] data);
    logic [31:0] status;
    MdioTests::transfer(MdioTests::command_word(2'b01, phy_address, register_address, data), status);
    if (status[30] !== 1'b0 || status[15:0] !== data)
      Checks::check_fail($sformatf("write of PHY %0d register %0d: MDIO_STATUS %08h", phy_address, register_address,
                                   status));
    if (phy.registers[register_address] !== data)
      Checks::check_fail($sformatf("PHY register %0d holds %04h, written %04h", register_address,
                                   phy.registers[register_address], data));
  endtask

  // Client A's read is accepted, client B's is refused until A's frame ends and then
  // accepted. B takes its result, and A, which finds B's frame named in MDIO_STATUS, does
  // not take that data and reads again.
  static task two_clients();
    logic [31:0] read_a, read_b, status;
    int refusals, status_b, first;
    bit ok;
    read_a = MdioTests::command_word(2'b10, phy.address, 5'd1, 16'h0);
    read_b = MdioTests::command_word(2'b10, phy.address, 5'd2, 16'h0);
    MdioTests::use_client(1);
    Host::host_open(ok);
    if (!ok) Checks::check_fail("client B opened no session");
    MdioTests::use_client(0);
    first = phy.frames;

    MdioTests::command_accepted(read_a, refusals);
    MdioTests::use_client(1);
    MdioTests::command(read_b | 32'h0C00_0000, status_b);
    if (status_b != STATUS_FRAME_IN_PROGRESS)
      Checks::check_fail($sformatf("client B's command of operation 3 during client A's frame: status %0d, expected 5",
                                   status_b));
    MdioTests::command(read_b, status_b);
    if (status_b != STATUS_FRAME_IN_PROGRESS)
      Checks::check_fail($sformatf("client B's command during client A's frame: status %0d, expected 5", status_b));
    MdioTests::command_accepted(read_b, refusals);
    $display("tile_tb: client B's read accepted after %0d more refusals", refusals);
    MdioTests::status_idle(status);
    if (status[27:16] != read_b[27:16] || status[15:0] !== phy.registers[2])
      Checks::check_fail($sformatf("client B finds MDIO_STATUS %08h after its read of register 2 (%04h)", status,
                                   phy.registers[2]));

    MdioTests::use_client(0);
    MdioTests::status_idle(status);
    if (status[27:16] == read_a[27:16])
      Checks::check_fail($sformatf("client A finds its own read in MDIO_STATUS %08h after client B's frame", status));
    else
      $display("tile_tb: client A finds client B's frame in MDIO_STATUS %08h and reads again", status);
    MdioTests::transfer(read_a, status);
    if (status[15:0] !== phy.registers[1])
      Checks::check_fail($sformatf("client A reads %04h from register 1, the PHY holds %04h", status[15:0],
                                   phy.registers[1]));

    if (phy.frames != first + 3)
      Checks::check_fail($sformatf("%0d frames for the two clients, expected 3", phy.frames - first));
    else if (phy.log_register[first] != 5'd1 || phy.log_register[first + 1] != 5'd2 || phy.log_register[first + 2] != 5'd1)
      Checks::check_fail($sformatf("registers %0d, %0d and %0d read, expected 1, 2 and 1", phy.log_register[first],
                                   phy.log_register[first + 1], phy.log_register[first + 2]));
  endtask

  // Host accesses of PHY registers during a run, the output compared word for word.
  static task test_access();
    config_write_t none[$];
    int status;
    longint begin_time, end_time;
    Tests::start_tile(none);
    Tests::wait_until(Tests::event_time(1));
    begin_time = $time;

    MdioTests::expect_write(phy.address, 5'd4, 16'h0DE1);
    MdioTests::expect_read(phy.address, 5'd4, 16'h0DE1, 1'b1);
    MdioTests::expect_read(phy.address, 5'd3, phy.registers[3], 1'b1);
    MdioTests::expect_read(phy.address ^ 5'd8, 5'd3, 16'hFFFF, 1'b0);
    for (int operation = 0; operation < 4; operation += 3) begin
      MdioTests::command(MdioTests::command_word(operation, phy.address, 5'd4, 16'h0BAD), status);
      if (status != STATUS_OUT_OF_RANGE)
        Checks::check_fail($sformatf("MDIO_COMMAND with operation %0d: status %0d, expected 4", operation, status));
    end
    MdioTests::two_clients();
    end_time = $time;
    $display("tile_tb: %0d PHY frames from %0t to %0t ns, streams from %0t to %0t ns", phy.frames, begin_time / 1000,
             end_time / 1000, link_release_time / 1000, Links::link_end_time() / 1000);
    if (end_time > Links::link_end_time())
      Checks::check_fail("the PHY accesses outlasted the link streams");

    Tests::wait_streams_end();
    Checks::check_common(1, 0);
    Checks::check_exact();
    Tests::check_counters();
    Tests::check_status_end();
  endtask

  // An Ethernet reset requested in the middle of a write frame waits for the frame, which
  // completes, and an access that arrives from the first cycle after the reset is answered.
  static task test_reset_eth();
    config_write_t none[$];
    logic [31:0] status, data;
    longint reset_time, write_end, reply_time;
    int index, refusals, position;
    bit ok;
    Tests::start_tile(none);
    Tests::wait_until(Tests::event_time(1));

    index = phy.frames;
    MdioTests::command_accepted(MdioTests::command_word(2'b01, phy.address, 5'd0, 16'h1140), refusals);
    wait (phy.frames == index && phy.position >= 36);
    fork
      begin
        wait (dut.reset_eth == 1'b1);
        reset_time = $time;
      end
    join_none
    Host::reg_write_checked(REG_CONTROL, 32'h21);
    reply_time = $time;
    position = phy.position;
    if (phy.frames != index || position < 0)
      Checks::check_fail("the write frame ended before the reset request was answered");
    $display("tile_tb: Ethernet reset requested, answered at %0t ns in bit %0d of the write frame", reply_time / 1000,
             position);

    // both Ethernet resets, clk_eth and receive, have ended
    wait (dut.reset_eth == 1'b1);
    wait (dut.reset_eth == 1'b0 && dut.reset_rx == 1'b0);
    $display("tile_tb: Ethernet reset %0t to %0t ns, a session opened from its end", reset_time / 1000, $time / 1000);
    Host::host_open(ok);
    if (!ok) Checks::check_fail("no session opened from the end of the Ethernet reset");
    if (phy.frames < index + 1) begin
      Checks::check_fail("the write frame did not complete before the Ethernet reset");
    end else begin
      write_end = phy.log_end[index];
      $display("tile_tb: write frame ends at %0t ns, the Ethernet reset begins %0t ns later", write_end / 1000,
               (reset_time - write_end) / 1000);
      if (reset_time < write_end)
        Checks::check_fail("the Ethernet reset began before the write frame ended");
      if (reset_time - write_end > 1000000)
        Checks::check_fail("the Ethernet reset began more than 1 us after the write frame ended");
      if (phy.log_register[index] != 5'd0 || phy.log_data[index] != 16'h1140 || phy.registers[0] !== 16'h1140)
        Checks::check_fail($sformatf("PHY register 0 holds %04h after the write of 1140 met the reset", phy.registers[0]));
    end

    // MDIO_STATUS keeps the write's result, and the next frame runs whole
    Host::reg_read_checked(REG_MDIO_STATUS, status);
    if (status !== {4'h0, 2'b01, phy.address, 5'd0, 16'h1140})
      Checks::check_fail($sformatf("MDIO_STATUS %08h after the Ethernet reset, the write gave %08h", status,
                                   {4'h0, 2'b01, phy.address, 5'd0, 16'h1140}));
    MdioTests::expect_read(phy.address, 5'd0, 16'h1140, 1'b1);
    Host::reg_read_checked(REG_CONTROL, data);
    if (!data[0]) Checks::check_fail("run bit cleared by the Ethernet reset");

    Tests::wait_streams_end();
    Checks::check_common(1, 0);
    Checks::check_exact();
    Tests::check_counters();
    Tests::check_status_end();
  endtask

endclass
