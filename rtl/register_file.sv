module register_file
  import tile_pkg::*;
#(
  parameter logic [7:0] PEAK_THRESHOLD_RESET = 8'd6,
  parameter logic [7:0] RING_THRESHOLD_RESET = 8'd6,
  parameter logic [5:0] STRIP_WIDTH_RESET = 6'd16,
  parameter logic [5:0] RANK_BAND_RESET = 6'd16,
  parameter logic [3:0] SHARE_BAND_RESET = 4'd12,
  parameter logic [7:0] REPORT_THRESHOLD_RESET = 8'd8,
  parameter int SPY_TIMEOUT_CYCLES = 4096
) (
  input  logic        clock,
  input  logic        reset_power,
  input  logic        reset,
  input  logic        reset_core,

  // accesses from the protocol engine
  input  logic        access_request,
  input  logic        access_write,
  input  logic [31:0] access_address,
  input  logic [31:0] access_write_data,
  output logic        access_done = 1'b0,
  output logic [2:0]  access_status = '0,
  output logic        access_good = 1'b1,
  output logic [31:0] access_read_data = '0,
  input  logic        bridge_idle,
  output logic        ethernet_reset_waiting,

  // clock and reset unit
  output logic [4:0]  reset_request = '0,
  input  logic [5:0]  clock_status,
  input  logic [7:0]  link_up,
  input  logic [7:0]  link_active,
  input  logic        core_ready,

  // configuration crossing
  output logic        run = 1'b0,
  output core_config_t configuration,
  input  logic        config_request,
  output logic        config_acknowledge = 1'b0,

  // core access crossing
  output logic        core_request = 1'b0,
  output logic        core_write = 1'b0,
  output logic [13:0] core_address = '0,
  output logic [31:0] core_write_data = '0,
  input  logic        core_acknowledge,
  input  logic [31:0] core_read_data,
  input  logic        core_status,

  // spy buffer
  input  logic [23:0] spy_write_pointer,
  output logic [23:0] spy_read_pointer = '0,
  input  logic        spy_reset,
  output logic        spy_read_request = 1'b0,
  output logic [23:0] spy_read_address = '0,
  input  logic [31:0] spy_read_data,
  input  logic        spy_read_valid,

  // mdio master
  output logic        mdio_start = 1'b0,
  output logic [27:0] mdio_write_data = '0,
  input  logic [27:0] mdio_command,
  input  logic [31:0] mdio_status,

  // link test
  output logic [11:0] link_test = '0,
  output logic [11:0] link_test_start = '0,
  input  logic [11:0] link_test_seen,
  input  logic        events_held,

  // request queue
  input  logic        request_dropped
);
  localparam logic [2:0] DONE = 3'd0;
  localparam logic [2:0] NOT_READY = 3'd1;
  localparam logic [2:0] REFUSED = 3'd2;
  localparam logic [2:0] NO_REGISTER = 3'd3;
  localparam logic [2:0] OUT_OF_RANGE = 3'd4;
  localparam logic [2:0] FRAME_IN_PROGRESS = 3'd5;

  // lower peak thresholds make the peak finder's walk too long for 40 kHz
  localparam logic [7:0] PEAK_THRESHOLD_FLOOR = 8'd5;

  // synchronizers
  logic [1:0] core_reset_sync = '0, core_ready_sync = '0, request_sync = '0, acknowledge_sync = '0, spy_reset_sync = '0;
  logic [21:0] status_sync [2];
  initial foreach (status_sync[i]) status_sync[i] = '0;
  logic [11:0] seen_sync [2];
  initial foreach (seen_sync[i]) seen_sync[i] = '0;
  logic [1:0] held_sync = '0;
  logic [4:0] stop_wait = '0;
  logic held = 1'b0;

  always_ff @(posedge clock) begin
    core_reset_sync <= {core_reset_sync[0], reset_core};
    core_ready_sync <= {core_ready_sync[0], core_ready};
    request_sync <= {request_sync[0], config_request};
    acknowledge_sync <= {acknowledge_sync[0], core_acknowledge};
    spy_reset_sync <= {spy_reset_sync[0], spy_reset};
    status_sync[0] <= {link_active, link_up, clock_status};
    status_sync[1] <= status_sync[0];
    seen_sync[0] <= link_test_seen;
    seen_sync[1] <= seen_sync[0];
    held_sync <= {held_sync[0], events_held};
  end

  // the write pointer comes from the spy crossing at the far side of the device and is taken
  // into a register first; a pointer one cycle old only narrows the readable range
  logic [23:0] spy_write_seen = '0;

  always_ff @(posedge clock) spy_write_seen <= spy_write_pointer;

  // both ends of each handshake with the core are held in reset while either domain is
  // Both resets, and the handshake reset, reach the access logic through registers of
  // their own: an OR of the two resets in front of the sequencer's registers took a 4 ns
  // route and a LUT into their reset inputs, which missed clk_eth. Each is set and
  // released a cycle after its sources; every other party of the register file is in
  // reset or waits for a handshake in that cycle.
  logic handshake_reset, reset_local;

  initial begin
    handshake_reset = 1'b1;
    reset_local = 1'b1;
  end

  always_ff @(posedge clock) begin
    handshake_reset <= reset | reset_power | core_reset_sync[1];
    reset_local <= reset | reset_power;
  end

  // settings, cleared by the power-up reset only
  logic [7:0]  peak_threshold = 8'h06, ring_threshold = 8'h06, stall_test = '0, report_threshold = 8'h08;
  logic [5:0]  strip_width = 6'h10, rank_band = 6'h10;
  logic [3:0]  share_band = 4'hc;
  logic [15:0] event_timeout = 16'h0753, late_limit = 16'h0064, window_low = '0, window_high = '1;
  logic [3:0]  loss_limit = 4'h4;
  logic        spy_enable = 1'b0;
  // Packed, so that each setting's take is its enable and reset_settings its set-reset.
  // Unpacked arrays become a memory whose reset and take ports synthesis ORs into every
  // enable.
  logic [PLANES-1:0][4:0] radius;
  logic [PLANES-1:0][4:0] vote_cycles;

  initial
    for (int i = 0; i < PLANES; i++) begin
      radius[i] = 5'(8 + i);
      vote_cycles[i] = default_patterns_pkg::default_vote_cycles(i);
    end
  logic [5*PLANES-1:0] radius_bits, vote_cycles_bits;

  for (genvar p = 0; p < PLANES; p++) begin : plane_bits
    assign radius_bits[5*p +: 5] = radius[p];
    assign vote_cycles_bits[5*p +: 5] = vote_cycles[p];
  end

  always_comb begin
    configuration.peak_threshold = peak_threshold;
    configuration.ring_threshold = ring_threshold;
    configuration.strip_width = strip_width;
    configuration.event_timeout = event_timeout;
    configuration.loss_limit = loss_limit;
    configuration.late_limit = late_limit;
    configuration.window_low = window_low;
    configuration.window_high = window_high;
    configuration.stall_test = stall_test;
    configuration.spy_enable = spy_enable;
    configuration.rank_band = rank_band;
    configuration.share_band = share_band;
    configuration.report_threshold = report_threshold;
    configuration.radius = radius_bits;
    configuration.vote_cycles = vote_cycles_bits;
  end

  typedef enum logic [2:0] {IDLE, DECODE, GATHER, COMPARE, EXECUTE, CORE, CORE_RELEASE, SPY} state_t;
  (* fsm_encoding = "auto" *) state_t state = IDLE;

  // address decode
  logic [23:0] address = '0;
  logic low_page = 1'b0, first_page = 1'b0, spy_write_address = 1'b0, core_map_page = 1'b0, core_pattern_page = 1'b0, spy_page = 1'b0, test_count_page = 1'b0;
  logic decode_setting, decode_counter, decode_core, decode_read_only;
  logic is_setting = 1'b0, is_counter = 1'b0, is_core = 1'b0, is_core_compare = 1'b0, is_pattern = 1'b0, is_spy = 1'b0, spy_in_range = 1'b0, spy_inside = 1'b0, is_read_only = 1'b0, is_control = 1'b0, is_spy_read = 1'b0;
  logic valid = 1'b0;
  logic is_mdio_command = 1'b0, is_mdio_write = 1'b0, is_link_test = 1'b0;

  assign decode_setting = low_page && address[9:6] == 4'h0
                          && ((address[5:4] == 2'b01 && address[3:0] <= 4'hB) || address[5:4] == 2'b10);
  assign decode_counter = low_page && (address[9:5] == 5'b01000
                          || (address[9:2] == 8'b01001000 && address[1:0] != 2'b11)
                          || address[9:6] == 4'b0101
                          || (test_count_page && address[2:1] != 2'b11));
  assign decode_core = decode_counter || core_map_page || core_pattern_page;
  assign decode_read_only = spy_write_address
                            || (first_page && (address[5:0] == REG_ID[5:0] || address[5:0] == REG_VERSION[5:0]
                                || address[5:0] == REG_STATUS[5:0] || address[5:0] == REG_MDIO_STATUS[5:0]
                                || address[5:0] == REG_MDIO_COUNT[5:0] || address[5:0] == REG_REQUEST_DROPS[5:0]
                                || (address[5:3] == REG_RESET_COUNT[5:3] && address[2:0] <= 3'd4)));


  // read data, chosen by the two low address bits in DECODE and by the next two in GATHER, from
  // copies of the low address bits that serve the read multiplexers alone, one per group
  logic [3:0] plane_select = '0;
  logic [1:0] system_select = '0, group_select = '0;

  (* keep *) always_ff @(posedge clock)
    if (state == IDLE)
      group_select <= access_address[3:2];

  (* keep *) always_ff @(posedge clock)
    if (state == IDLE)
      plane_select <= access_address[3:0];

  (* keep *) always_ff @(posedge clock)
    if (state == IDLE)
      system_select <= access_address[1:0];

  // The settings are picked by one-hot selects, a set of its own for each group of four, so
  // a select enters only the first LUT of each bit. One binary select for all three groups
  // reached the settings over a 5.0 ns route and then passed three LUTs in a chain, the
  // thinnest clk_eth margin of release 2.2 (setting_high_r, 0.010 ns on seed 1).
  logic [3:0] low_pick = '0, high_pick = '0, ring_pick = '0;

  (* keep *) always_ff @(posedge clock)
    if (state == IDLE)
      low_pick <= 4'b0001 << access_address[1:0];

  (* keep *) always_ff @(posedge clock)
    if (state == IDLE)
      high_pick <= 4'b0001 << access_address[1:0];

  (* keep *) always_ff @(posedge clock)
    if (state == IDLE)
      ring_pick <= 4'b0001 << access_address[1:0];

  // the MDIO registers and LINK_TEST reach the reply through the plane path, bit 4 set
  logic mdio_select = 1'b0;
  logic [2:0] mdio_pick = '0;

  (* keep *) always_ff @(posedge clock)
    if (state == IDLE) begin
      mdio_select <= access_address[4];
      mdio_pick <= {access_address[2], !access_address[2] && access_address[0], !access_address[2] && !access_address[0]};
    end

  // The counts reach the reply through a pick of their own, in two registered steps from
  // one-hot selects of their own: a choice of the first four reset counts beside one of the
  // fifth, the frame count and REQUEST_DROPS, then one of the two.
  logic [3:0] quad_pick = '0;
  logic [2:0] fifth_pick = '0;
  logic count_fifth = 1'b0;
  logic [31:0] mdio_count = '0, request_drops = '0;
  logic [31:0] reset_count [5];
  initial foreach (reset_count[i]) reset_count[i] = '0;

  (* keep *) always_ff @(posedge clock)
    if (state == IDLE) begin
      quad_pick <= 4'b0001 << access_address[1:0];
      fifth_pick <= {access_address[3], !access_address[3] && access_address[0], !access_address[3] && !access_address[0]};
      count_fifth <= !access_address[3] || access_address[2];
    end

  logic [31:0] system_data, spy_data, test_data;
  logic [15:0] setting_low;
  logic [31:0] setting_high;
  logic [4:0]  plane_quad [4];
  logic [7:0]  setting_ring;
  logic [31:0] system_data_r = '0, spy_data_r = '0, setting_high_r = '0, setting_data_r = '0;
  logic [15:0] setting_low_r = '0;
  logic [7:0]  setting_ring_r = '0;
  logic [4:0]  plane_quad_r [4];
  initial foreach (plane_quad_r[i]) plane_quad_r[i] = '0;
  logic [31:0] plane_data_r = '0, mdio_data_r = '0, count_data_r = '0, count_quad_r = '0, count_fifth_r = '0;
  logic count_fifth_r_pick = 1'b0;

  always_comb begin
    case (system_select)
      2'd0: system_data = TILE_ID;
      2'd1: system_data = TILE_VERSION;
      2'd2: system_data = {31'h0, run};
      default: system_data = {7'h0, held, status_sync[1][21:6], 1'b0, status_sync[1][5:0], core_ready_sync[1]};
    endcase
    setting_low = ({16{low_pick[0]}} & {8'h0, peak_threshold})
                  | ({16{low_pick[1]}} & {8'h0, ring_threshold})
                  | ({16{low_pick[2]}} & {10'h0, strip_width})
                  | ({16{low_pick[3]}} & event_timeout);
    setting_high = ({32{high_pick[0]}} & {28'h0, loss_limit})
                   | ({32{high_pick[1]}} & {16'h0, late_limit})
                   | ({32{high_pick[2]}} & {window_high, window_low})
                   | ({32{high_pick[3]}} & {24'h0, stall_test});
    setting_ring = ({8{ring_pick[0]}} & {7'h0, spy_enable})
                   | ({8{ring_pick[1]}} & {2'h0, rank_band})
                   | ({8{ring_pick[2]}} & {4'h0, share_band})
                   | ({8{ring_pick[3]}} & report_threshold);
    for (int q = 0; q < 4; q++)
      plane_quad[q] = q < 2 ? radius[4 * (q % 2) + int'(plane_select[1:0])] : vote_cycles[4 * (q % 2) + int'(plane_select[1:0])];
    spy_data = {8'h0, system_select[0] ? spy_read_pointer : spy_write_seen};
    test_data = {4'h0, seen_sync[1], 4'h0, link_test};
  end

  logic write = 1'b0;
  logic [31:0] write_data = '0;

  // the reader may free space only up to the write pointer; the range checks are subtractions
  // whose borrow is the result, so they map onto the carry chain
  logic [23:0] read_advance = '0, spy_advance = '0, unread = '0;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] read_borrow, spy_borrow;
  /* verilator lint_on UNUSEDSIGNAL */
  logic read_inside = 1'b0;

  // a second copy of the unread count for the second subtraction
  logic [23:0] unread_spy = '0;

  // Both copies are kept: on seed 3 of the seventeenth full run, with keep on the second
  // only, the read range check took its operand from that register over a 5.8 ns route,
  // so synthesis had merged the two.
  (* keep *) always_ff @(posedge clock) unread <= spy_write_seen - spy_read_pointer;
  (* keep *) always_ff @(posedge clock) unread_spy <= spy_write_seen - spy_read_pointer;

  assign read_borrow = {1'b0, unread} - {1'b0, read_advance};
  assign spy_borrow = {1'b0, spy_advance} - {1'b0, unread_spy};

  // one-hot targets of a settings write, decoded in DECODE
  logic [11:0] setting_select = '0;
  logic [PLANES-1:0] radius_select = '0, vote_select = '0;

  // the outcome of EXECUTE by class, taken in COMPARE, where only the core, the settings copy and
  // the ready synchronizer can still change it
  logic no_register = 1'b0, core_access = 1'b0, core_refused = 1'b0, spy_out = 1'b0, spy_read = 1'b0, setting_refused = 1'b0, setting_write = 1'b0;
  logic read_pointer_refused = 1'b0, read_pointer_write = 1'b0, control_write = 1'b0, control_refused = 1'b0;
  logic test_write = 1'b0, test_refused = 1'b0, test_busy = 1'b0;
  logic setting_outside = 1'b0, threshold_refused = 1'b0;
  logic plain_write, reply_window = 1'b0, serving_core = 1'b0, serving_spy = 1'b0;
  logic [31:0] reply_data = '0;
  logic [23:0] pointer_value = '0;
  logic reply_from_core = 1'b0;

  logic [11:0] timeout = '0;
  logic timeout_end = 1'b0;
  logic config_busy, setting_go;
  logic ethernet_reset_pending = 1'b0;

  assign ethernet_reset_waiting = ethernet_reset_pending;

  // settings do not change while the core copies them
  assign config_busy = config_acknowledge || request_sync[1];
  assign setting_go = setting_write && !config_busy;

  // Range checks. The write data holds from IDLE, so its compares are registered in DECODE
  // and joined with the target in GATHER, and COMPARE takes one register. The ring-rule
  // settings compare the whole 32-bit word, not their field.
  logic peak_low = 1'b0, upper_clear = 1'b0, rank_outside = 1'b0, share_outside = 1'b0, report_outside = 1'b0;

  always_ff @(posedge clock) begin
    peak_low <= write_data[7:0] < PEAK_THRESHOLD_FLOOR;
    upper_clear <= write_data[31:8] == 24'h0;
    rank_outside <= write_data[7:6] != 2'b00 || write_data[5:0] == 6'h0;
    share_outside <= write_data[7:4] != 4'h0 || write_data[3:0] == 4'h0;
    report_outside <= write_data[7:0] == 8'h0 || (write_data[7] && write_data[6:0] != 7'h0);
    setting_outside <= (setting_select[0] && peak_low)
                       || (setting_select[9] && (!upper_clear || rank_outside))
                       || (setting_select[10] && (!upper_clear || share_outside))
                       || (setting_select[11] && (!upper_clear || report_outside));
  end

  // The write itself lands one cycle after the check, and the acknowledge of a copy that is
  // requested in that cycle waits one cycle more, so a copy never meets a changing setting.
  logic setting_strobe = 1'b0;

  always_ff @(posedge clock)
    setting_strobe <= !reset && !reset_power && setting_go;

  // The same strobe, one register for each target, so the enable of each setting comes
  // straight from a register and not from a gate behind one register for all of them (a
  // radius register's enable reached it over a 5.2 ns route behind that gate on seed 2 of
  // the thirteenth full run).
  logic [11:0] setting_take = '0;
  logic [PLANES-1:0] radius_take = '0, vote_take = '0;

  // They carry no reset term: the settings themselves are cleared by reset_power with
  // priority, and an Ethernet reset without it comes only from CONTROL, which waits until
  // the bridge is idle, so it never meets a settings write (reset_power reached these
  // registers through two gates as a set-reset over a 3.6 ns route on seed 3 of the
  // sixteenth full run).
  //
  // The takes load from setting_go_early, a register equal to setting_go in every cycle
  // (eth_bridge_tb checks it), so the gate of setting_go does not sit in front of their
  // spread reset inputs: the gate's output reached them over a 5.8 ns route and missed
  // clk_eth on seed 3 of full run 36. It is loaded from the next values of
  // setting_write (the sequencer below) and of config_busy (request_sync and the
  // acknowledge of the handshake at the end of this module).
  logic setting_go_early = 1'b0;
  logic setting_write_next, config_busy_next;

  always_comb begin
    setting_write_next = setting_write;
    if (state == COMPARE)
      setting_write_next = plain_write && is_setting && !run && !setting_outside;
    else if (state == EXECUTE)
      setting_write_next = setting_write && config_busy;
    if (reset_local)
      setting_write_next = 1'b0;
  end

  assign config_busy_next = (!handshake_reset && request_sync[1] && !setting_strobe) || request_sync[0];

  always_ff @(posedge clock)
    setting_go_early <= setting_write_next && !config_busy_next;

  always_ff @(posedge clock) begin
    setting_take <= setting_go_early ? setting_select : '0;
    radius_take <= setting_go_early ? radius_select : '0;
    vote_take <= setting_go_early ? vote_select : '0;
  end

  // The settings take their data from registers of their own, loaded in every cycle from
  // write_data, one for each plane's radius and vote cycles and one for the other settings,
  // so the route from the register file's write data to a setting that the placer pulls
  // towards the core is cut in two (write_data reached a radius setting over a 7.8 ns route
  // on seed 3 of the twenty-first full run). write_data holds from IDLE to the end of the
  // access and the takes come two cycles after it at the earliest, so a copy equals
  // write_data whenever it is taken; the bridge testbench checks that in every take.
  logic [31:0] setting_data = '0;
  logic [PLANES-1:0][4:0] plane_data = '0;

  (* keep *) always_ff @(posedge clock) setting_data <= write_data;

  for (genvar p = 0; p < PLANES; p++) begin : plane_copy
    (* keep *) always_ff @(posedge clock) plane_data[p] <= write_data[4:0];
  end

  // The settings take the power reset from a register of their own, a cycle later, so it
  // starts beside them (reset_power reached the radius enables over a 7.6 ns route on seed 3
  // of the eighteenth full run). The bridge leaves reset no earlier, so no write meets it.
  logic reset_settings;

  initial reset_settings = 1'b1;

  (* keep *) always_ff @(posedge clock) reset_settings <= reset_power;

  always_ff @(posedge clock) begin
    if (reset_settings) begin
      run <= 1'b0;
      peak_threshold <= PEAK_THRESHOLD_RESET;
      ring_threshold <= RING_THRESHOLD_RESET;
      strip_width <= STRIP_WIDTH_RESET;
      rank_band <= RANK_BAND_RESET;
      share_band <= SHARE_BAND_RESET;
      report_threshold <= REPORT_THRESHOLD_RESET;
      event_timeout <= 16'd1875;
      loss_limit <= 4'd4;
      late_limit <= 16'd100;
      window_low <= 16'h0000;
      window_high <= 16'hFFFF;
      stall_test <= 8'd0;
      spy_enable <= 1'b0;
      for (int p = 0; p < PLANES; p++) begin
        radius[p] <= 5'(8 + p);
        vote_cycles[p] <= default_patterns_pkg::default_vote_cycles(p);
      end
      spy_read_pointer <= '0;
      link_test <= '0;
      link_test_start <= '0;
    end else begin
      if (control_write)
        run <= write_data[0];
      if (test_write) begin
        link_test <= setting_data[11:0];
        link_test_start <= link_test_start ^ setting_data[11:0];
      end
      if (read_pointer_write)
        spy_read_pointer <= pointer_value;
      if (setting_take[0]) peak_threshold <= setting_data[7:0];
      if (setting_take[1]) ring_threshold <= setting_data[7:0];
      if (setting_take[2]) strip_width <= setting_data[5:0];
      if (setting_take[3]) event_timeout <= setting_data[15:0];
      if (setting_take[4]) loss_limit <= setting_data[3:0];
      if (setting_take[5]) late_limit <= setting_data[15:0];
      if (setting_take[6]) {window_high, window_low} <= setting_data;
      if (setting_take[7]) stall_test <= setting_data[7:0];
      if (setting_take[8]) spy_enable <= setting_data[0];
      if (setting_take[9]) rank_band <= setting_data[5:0];
      if (setting_take[10]) share_band <= setting_data[3:0];
      if (setting_take[11]) report_threshold <= setting_data[7:0];
      for (int p = 0; p < PLANES; p++) begin
        if (radius_take[p]) radius[p] <= plane_data[p];
        if (vote_take[p]) vote_cycles[p] <= plane_data[p];
      end
      if (spy_reset_sync[1])
        spy_read_pointer <= spy_write_seen;
    end
  end

  assign plain_write = !is_core_compare && !is_spy && valid && write && !is_read_only;

  // a run start waits until every link domain has seen its test bit clear
  always_ff @(posedge clock)
    test_busy <= link_test != '0 || seen_sync[1] != '0;

  // The builder sees the run bit clear about ten clk_eth cycles late and can take an event
  // until then, whose events_held comes back some cycles later still. The tile therefore
  // counts as holding an event for 32 cycles after the run bit clears, so a LINK_TEST write
  // cannot pass between the stop and that event.
  always_ff @(posedge clock) begin
    if (reset_settings || run)
      stop_wait <= reset_settings ? 5'd0 : 5'd31;
    else if (stop_wait != '0)
      stop_wait <= stop_wait - 5'd1;
    held <= held_sync[1] || (!run && stop_wait != '0);
  end

  // the decisions of COMPARE take their own copy of the core decode, because the one register
  // that also feeds the read data select reached them over a 6.7 ns route
  (* keep *) always_ff @(posedge clock)
    is_core_compare <= decode_core;

  // The decode and the read data run in every cycle from the address, which holds from IDLE to
  // the next access, and from settings that only this sequencer changes, so they need neither
  // an enable nor a reset and are ready one and two cycles after IDLE.
  always_ff @(posedge clock) begin
    is_setting <= decode_setting;
    is_counter <= decode_counter;
    is_core <= decode_core;
    is_pattern <= core_pattern_page;
    is_read_only <= decode_read_only;
    is_spy <= spy_page;
    spy_in_range <= address[23] == 1'b0;
    is_control <= low_page && address[9:0] == REG_CONTROL[9:0];
    is_spy_read <= low_page && address[9:0] == REG_SPY_READ[9:0];
    is_mdio_command <= low_page && address[9:0] == REG_MDIO_COMMAND[9:0];
    is_mdio_write <= is_mdio_command && write;
    is_link_test <= low_page && address[9:0] == REG_LINK_TEST[9:0];
    valid <= is_setting || is_read_only || is_control || is_spy_read || is_mdio_command || is_link_test;
    system_data_r <= system_data;
    spy_data_r <= spy_data;
    setting_low_r <= setting_low;
    setting_high_r <= setting_high;
    setting_ring_r <= setting_ring;
    for (int q = 0; q < 4; q++)
      plane_quad_r[q] <= plane_quad[q];
    for (int k = 0; k < 12; k++)
      setting_select[k] <= address[5:0] == 6'(16 + k);
    for (int p = 0; p < PLANES; p++) begin
      radius_select[p] <= address[5:0] == 6'(32 + p);
      vote_select[p] <= address[5:0] == 6'(40 + p);
    end
    read_advance <= pointer_value - spy_read_pointer;
    spy_advance <= {address[22:0], 1'b0} - spy_read_pointer;

    case (group_select)
      2'd0: setting_data_r <= {16'h0, setting_low_r};
      2'd1: setting_data_r <= setting_high_r;
      default: setting_data_r <= {24'h0, setting_ring_r};
    endcase
    mdio_data_r <= ({32{mdio_pick[0]}} & {4'h0, mdio_command})
                   | ({32{mdio_pick[1]}} & mdio_status)
                   | ({32{mdio_pick[2]}} & test_data);
    plane_data_r <= mdio_select ? mdio_data_r : {27'h0, plane_quad_r[plane_select[3:2]]};
    count_quad_r <= ({32{quad_pick[0]}} & reset_count[0])
                    | ({32{quad_pick[1]}} & reset_count[1])
                    | ({32{quad_pick[2]}} & reset_count[2])
                    | ({32{quad_pick[3]}} & reset_count[3]);
    count_fifth_r <= ({32{fifth_pick[0]}} & mdio_count)
                     | ({32{fifth_pick[1]}} & request_drops)
                     | ({32{fifth_pick[2]}} & reset_count[4]);
    count_fifth_r_pick <= count_fifth;
    count_data_r <= count_fifth_r_pick ? count_fifth_r : count_quad_r;
    read_inside <= !read_borrow[24];
    spy_inside <= spy_borrow[24];
  end

  // The reply sources are picked by selects of which each byte of the reply has its own copy,
  // each an always_ff of its own so that synthesis keeps them apart (one select register for
  // all 32 bits reached them over a 5.5 ns route on seed 2 of the nineteenth full run). The
  // reply of a spy read comes later or is zero, that of a core access comes from the core.
  logic [3:0] pick_write = '0, pick_spy = '0, pick_plane = '0, pick_setting = '0, pick_system = '0, pick_count = '0;
  logic count_address;

  assign count_address = address[4] && (address[3] || address[1]);

  for (genvar b = 0; b < 4; b++) begin : pick_copy
    (* keep *) always_ff @(posedge clock) begin
      pick_write[b] <= write;
      pick_spy[b] <= !write && !(is_spy && !is_core) && address[9];
      pick_plane[b] <= !write && !(is_spy && !is_core) && !address[9] && address[5] && !count_address;
      pick_count[b] <= !write && !(is_spy && !is_core) && !address[9] && address[5] && count_address;
      pick_setting[b] <= !write && !(is_spy && !is_core) && !address[9] && !address[5] && address[4];
      pick_system[b] <= !write && !(is_spy && !is_core) && !address[9] && !address[5] && !address[4];
    end
  end

  logic [31:0] reply_next, plane_reply;

  assign plane_reply = plane_data_r;

  always_comb
    for (int b = 0; b < 4; b++)
      reply_next[8*b +: 8] = (pick_write[b] ? write_data[8*b +: 8] : 8'h0)
                             | (pick_spy[b] ? spy_data_r[8*b +: 8] : 8'h0)
                             | (pick_plane[b] ? plane_reply[8*b +: 8] : 8'h0)
                             | (pick_setting[b] ? setting_data_r[8*b +: 8] : 8'h0)
                             | (pick_system[b] ? system_data_r[8*b +: 8] : 8'h0)
                             | (pick_count[b] ? count_data_r[8*b +: 8] : 8'h0);

  // a copy of the low write data for the read pointer, apart from the wide fan-out of write_data
  (* keep *) always_ff @(posedge clock)
    if (state == IDLE)
      pointer_value <= access_write_data[23:0];

  // The protocol engine holds the address, the direction and the data of an access from
  // before its request until it is done, so they are loaded in every cycle of IDLE and the
  // request only moves the state: the request reached these enables over a 5.3 ns route
  // on seed 4 of the fifteenth full run.
  always_ff @(posedge clock) begin
    if (reset_local) begin
      address <= '0;
      low_page <= 1'b0;
      first_page <= 1'b0;
      spy_write_address <= 1'b0;
      core_map_page <= 1'b0;
      core_pattern_page <= 1'b0;
      test_count_page <= 1'b0;
      spy_page <= 1'b0;
      write <= 1'b0;
      write_data <= '0;
    end else if (state == IDLE) begin
      address <= access_address[23:0];
      low_page <= access_address[31:10] == 22'h0;
      first_page <= access_address[31:6] == 26'h0;
      spy_write_address <= access_address == REG_SPY_WRITE;
      // the wide page compares are made with the address load, so the decode after
      // it is one LUT level deep
      core_map_page <= access_address[31:12] == 20'h00001;
      core_pattern_page <= access_address[31:11] == 21'h000004;
      test_count_page <= access_address[31:6] == REG_TEST_COUNT[31:6];
      spy_page <= access_address[31:24] == REG_SPY[31:24];
      write <= access_write;
      write_data <= access_write_data;
    end
  end

  // The spy address follows the access address from IDLE on, four cycles and more ahead of
  // the request, so the crossing compares it with its buffer before the request arrives.
  always_ff @(posedge clock)
    spy_read_address <= {address[22:0], 1'b0};

  // the spy crossing's valid pulse is registered here, because the crossing sits by the
  // SDRAM controller (a 4.5 ns route into the state decode on seed 1 of the fifteenth full
  // run); its data holds until the next read, and it waits for the request to drop
  logic spy_valid_near = 1'b0;

  always_ff @(posedge clock)
    spy_valid_near <= !reset_local && spy_read_valid;

  // MDIO commands
  // The master is started from a copy of the write data. Its busy flag is taken into a
  // register that also counts the start pulse as busy, so neither the check in COMPARE nor
  // the Ethernet reset sees the master idle while a frame starts. The flag clears a cycle
  // after the master's, which only delays them.
  logic mdio_idle_seen = 1'b0, mdio_operation_bad = 1'b0;
  logic mdio_refused = 1'b0, mdio_operation_refused = 1'b0;

  (* keep *) always_ff @(posedge clock) mdio_write_data <= write_data[27:0];

  always_ff @(posedge clock) begin
    mdio_idle_seen <= !mdio_status[31] && !mdio_start;
    mdio_operation_bad <= mdio_write_data[27] == mdio_write_data[26];
  end

  // Frame and reset counts, cleared by the power-up reset only. They advance in EXECUTE, at
  // the edge that ends the access, so a later operation of the same request reads the new
  // value. Their enables come from the registered decisions of COMPARE.

  always_ff @(posedge clock) begin
    if (reset_settings) begin
      mdio_count <= '0;
      request_drops <= '0;
      for (int d = 0; d < 5; d++)
        reset_count[d] <= '0;
    end else begin
      if (mdio_start)
        mdio_count <= mdio_count + 32'd1;
      if (request_dropped)
        request_drops <= request_drops + 32'd1;
      for (int d = 0; d < 5; d++)
        if (control_write && write_data[d + 1])
          reset_count[d] <= reset_count[d] + 32'd1;
    end
  end

  // access sequencer
  always_ff @(posedge clock) begin
    if (reset_local) begin
      state <= IDLE;
      no_register <= 1'b0;
      core_access <= 1'b0;
      core_refused <= 1'b0;
      spy_out <= 1'b0;
      spy_read <= 1'b0;
      setting_refused <= 1'b0;
      setting_write <= 1'b0;
      threshold_refused <= 1'b0;
      read_pointer_refused <= 1'b0;
      read_pointer_write <= 1'b0;
      control_write <= 1'b0;
      control_refused <= 1'b0;
      test_write <= 1'b0;
      test_refused <= 1'b0;
      reply_data <= '0;
      reply_from_core <= 1'b0;
      access_done <= 1'b0;
      reply_window <= 1'b0;
      serving_core <= 1'b0;
      serving_spy <= 1'b0;
      spy_read_request <= 1'b0;
      timeout <= '0;
      timeout_end <= 1'b0;
      reset_request <= '0;
      ethernet_reset_pending <= 1'b0;
      mdio_start <= 1'b0;
      mdio_refused <= 1'b0;
      mdio_operation_refused <= 1'b0;
    end else begin
      access_done <= 1'b0;
      reset_request[3:0] <= '0;

      // the ethernet reset waits until the reply that requested it has left and no
      // management frame runs
      reset_request[4] <= 1'b0;
      if (ethernet_reset_pending && bridge_idle && state == IDLE && mdio_idle_seen) begin
        reset_request[4] <= 1'b1;
        ethernet_reset_pending <= 1'b0;
      end

      case (state)
        IDLE:
          if (access_request)
            state <= DECODE;

        DECODE:
          state <= GATHER;

        GATHER:
          state <= COMPARE;

        COMPARE: begin
          no_register <= (is_core_compare && write && is_counter) || (is_spy && !is_core_compare && write)
                         || (!is_core_compare && !is_spy && !valid) || (!is_core_compare && !is_spy && valid && write && is_read_only);
          core_access <= is_core_compare && !(write && is_counter);
          core_refused <= (write || is_pattern) && run;
          spy_out <= !is_core_compare && is_spy && !write && (!spy_in_range || !spy_inside);
          spy_read <= !is_core_compare && is_spy && !write && spy_in_range && spy_inside;
          setting_refused <= plain_write && is_setting && run;
          setting_write <= plain_write && is_setting && !run && !setting_outside;
          threshold_refused <= plain_write && is_setting && !run && setting_outside;
          read_pointer_refused <= plain_write && !is_setting && is_spy_read && !read_inside;
          read_pointer_write <= plain_write && !is_setting && is_spy_read && read_inside;
          control_write <= plain_write && !is_setting && !is_spy_read && is_control && !(write_data[0] && test_busy);
          control_refused <= plain_write && !is_setting && !is_spy_read && is_control && write_data[0] && test_busy;
          test_write <= plain_write && !is_setting && is_link_test && !run && !held;
          test_refused <= plain_write && !is_setting && is_link_test && (run || held);
          mdio_refused <= is_mdio_write && !mdio_idle_seen;
          mdio_operation_refused <= is_mdio_write && mdio_idle_seen && mdio_operation_bad;
          mdio_start <= is_mdio_write && mdio_idle_seen && !mdio_operation_bad;
          reply_data <= reply_next;
          reply_from_core <= !write;
          state <= EXECUTE;
          reply_window <= 1'b1;
        end

        EXECUTE: begin
          state <= IDLE;
          reply_window <= 1'b0;
          access_done <= 1'b1;
          no_register <= 1'b0;
          core_access <= 1'b0;
          spy_out <= 1'b0;
          spy_read <= 1'b0;
          setting_refused <= 1'b0;
          setting_write <= 1'b0;
          threshold_refused <= 1'b0;
          read_pointer_refused <= 1'b0;
          read_pointer_write <= 1'b0;
          control_write <= 1'b0;
          control_refused <= 1'b0;
          test_write <= 1'b0;
          test_refused <= 1'b0;
          mdio_start <= 1'b0;
          mdio_refused <= 1'b0;
          mdio_operation_refused <= 1'b0;
          if (core_access && core_ready_sync[1] && !core_refused) begin
            access_done <= 1'b0;
            state <= CORE;
            serving_core <= 1'b1;
            reply_window <= 1'b1;
          end
          if (spy_read) begin
            access_done <= 1'b0;
            state <= SPY;
            serving_spy <= 1'b1;
            reply_window <= 1'b1;
            timeout <= '0;
            timeout_end <= SPY_TIMEOUT_CYCLES == 1;
          end
          if (setting_write && config_busy) begin
            access_done <= 1'b0;
            setting_write <= 1'b1;
            state <= EXECUTE;
            reply_window <= 1'b1;
          end
          if (control_write) begin
            reset_request[3:0] <= write_data[4:1];
            if (write_data[5])
              ethernet_reset_pending <= 1'b1;
          end
        end

        // core accesses end only after the acknowledge has dropped again; the reply is loaded
        // in every cycle of CORE and SPY, and the one of the last cycle stays
        CORE:
          if (!core_ready_sync[1] || (core_request && acknowledge_sync[1])) begin
            state <= CORE_RELEASE;
            serving_core <= 1'b0;
            reply_window <= 1'b0;
          end

        CORE_RELEASE:
          if (!acknowledge_sync[1]) begin
            access_done <= 1'b1;
            state <= IDLE;
          end

        SPY: begin
          spy_read_request <= 1'b1;
          timeout <= timeout + 12'd1;
          timeout_end <= timeout == 12'(SPY_TIMEOUT_CYCLES - 2);
          if ((spy_read_request && spy_valid_near) || timeout_end) begin
            spy_read_request <= 1'b0;
            access_done <= 1'b1;
            state <= IDLE;
            serving_spy <= 1'b0;
            reply_window <= 1'b0;
          end
        end

        default: ;
      endcase
    end
  end

  // The reply registers load in EXECUTE, CORE and SPY, on flags that follow those states apart
  // from the wide fan-out of the state register. In CORE and SPY they load in every cycle and the
  // value of the last cycle stays.
  logic [2:0] execute_status;

  always_comb begin
    execute_status = DONE;
    if (no_register)
      execute_status = NO_REGISTER;
    if (core_access)
      execute_status = !core_ready_sync[1] ? NOT_READY : REFUSED;
    if (spy_out || read_pointer_refused || threshold_refused)
      execute_status = OUT_OF_RANGE;
    if (setting_refused || control_refused || test_refused)
      execute_status = REFUSED;
    if (mdio_operation_refused)
      execute_status = OUT_OF_RANGE;
    if (mdio_refused)
      execute_status = FRAME_IN_PROGRESS;
  end

  always_ff @(posedge clock) begin
    if (reset_local) begin
      access_status <= DONE;
      access_read_data <= '0;
    end else if (reply_window) begin
      if (serving_spy) begin
        access_status <= spy_read_request && spy_valid_near ? DONE : OUT_OF_RANGE;
        access_read_data <= spy_read_request && spy_valid_near ? spy_read_data : '0;
      end else if (serving_core) begin
        access_status <= !core_ready_sync[1] || core_status ? NOT_READY : DONE;
        access_read_data <= !core_ready_sync[1] ? '0 : reply_from_core ? core_read_data : reply_data;
      end else begin
        access_status <= execute_status;
        access_read_data <= reply_data;
      end
    end
  end

  // The protocol engine clears its copy of the read data on a failed status through the
  // set-reset of 32 flip-flops. That net is driven by this flag, which equals
  // access_status == DONE in every cycle, so no gate sits between the register and the far
  // flip-flops (a 6.2 ns route behind that gate missed clk_eth by 0.03 ns in a trial run).
  (* keep *) always_ff @(posedge clock) begin
    if (reset_local)
      access_good <= 1'b1;
    else if (reply_window) begin
      if (serving_spy)
        access_good <= spy_read_request && spy_valid_near;
      else if (serving_core)
        access_good <= core_ready_sync[1] && !core_status;
      else
        access_good <= execute_status == DONE;
    end
  end

  // the address and data of a core access are read only with its request, so they carry
  // no reset and the handshake reset drives the control registers alone
  always_ff @(posedge clock)
    if (state == DECODE) begin
      core_address <= address[13:0];
      core_write_data <= write_data;
    end

  // core access and configuration handshakes, eth end
  always_ff @(posedge clock) begin
    if (handshake_reset) begin
      core_request <= 1'b0;
      core_write <= 1'b0;
      config_acknowledge <= 1'b0;
    end else begin
      if (state == DECODE)
        core_write <= write;
      core_request <= state == CORE && core_ready_sync[1] && !(core_request && acknowledge_sync[1]);
      config_acknowledge <= request_sync[1] && !setting_strobe;
    end
  end
endmodule
