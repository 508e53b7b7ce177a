module trigger_core
  import tile_pkg::*;
(
  input  logic clock_core,
  input  logic reset_core,
  input  logic clock_link_left,
  input  logic clock_edge_left,
  input  logic reset_link_left,
  input  logic clock_link_right,
  input  logic clock_edge_right,
  input  logic reset_link_right,
  input  logic [23:0] time_gray,

  input  logic [LINKS-1:0] serial_in,
  output logic [LANES-1:0] lane_out,

  input  core_config_t config_copy,
  input  logic run,

  input  logic map_write,
  input  logic [11:0] map_address,
  input  logic [12:0] map_write_data,
  output logic [12:0] map_read_data,
  input  logic [PLANES-1:0] pattern_write,
  input  logic [PLANES*8-1:0] pattern_address,
  input  logic [PLANES*13-1:0] pattern_write_data,
  output logic [PLANES*13-1:0] pattern_read_data,

  output logic sweep_done,
  output logic [LINKS-1:0] link_up,
  output logic [LINKS-1:0] link_active,
  output logic [LINKS*32-1:0] link_eye,
  output logic counters_ready,
  input  logic counter_request,
  input  logic [6:0] counter_index,
  output logic counter_valid,
  output logic [31:0] counter_data,
  output logic [31:0] spy_gaps,
  output logic frame_sent,
  output logic late_event,

  output logic spy_write,
  output logic [31:0] spy_data,
  input  logic [9:0] spy_free,

  input  logic [11:0] link_test,
  input  logic [11:0] link_test_start,
  output logic [11:0] link_test_seen,
  output logic events_held = 1'b0,
  input  logic test_snapshot,
  input  logic [2:0] test_link,
  input  logic [3:0] test_word,
  output logic test_done = 1'b0,
  output logic [16:0] test_data = '0
);

  // Core reset tree. The synchronized reset drives one register per unit, so the route
  // across the device from the synchronizer ends at a register and no unit's logic sits
  // behind it. Every unit leaves reset in the same cycle. Each copy is a one-bit register
  // of its own block with the keep attribute, because synthesis merges equal bits of one
  // register vector whatever its attributes.
  logic [LINKS-1:0] reset_receiver = '0;
  logic [PLANES-1:0] reset_plane = '0;
  logic reset_builder = 1'b0, reset_peaks = 1'b0, reset_arbiter = 1'b0, reset_output = 1'b0, reset_counters = 1'b0;

  for (genvar link = 0; link < LINKS; link++) begin : receiver_reset
    (* keep *) always_ff @(posedge clock_core) reset_receiver[link] <= reset_core;
  end

  for (genvar plane = 0; plane < PLANES; plane++) begin : plane_reset
    (* keep *) always_ff @(posedge clock_core) reset_plane[plane] <= reset_core;
  end

  (* keep *) always_ff @(posedge clock_core) begin
    reset_builder <= reset_core;
    reset_peaks <= reset_core;
    reset_arbiter <= reset_core;
    reset_output <= reset_core;
    reset_counters <= reset_core;
  end

  // time base in each link clock domain
  logic [23:0] time_now_left;
  logic [23:0] time_now_right;

  time_base_sync left_time (.clock(clock_link_left), .time_gray(time_gray), .time_now(time_now_left));
  time_base_sync right_time (.clock(clock_link_right), .time_gray(time_gray), .time_now(time_now_right));

  // link receivers
  logic [LINKS*5-1:0] frame_events;
  logic [LINKS-1:0] frame_valid;
  logic [LINKS-1:0] frame_read;
  logic [LINKS*36-1:0] frame_word;
  logic [LINKS-1:0] scan_ended;
  logic [LINKS-1:0] link_drops;
  logic [LINKS-1:0] test_take;
  logic [LINKS*20-1:0] test_offer;

  for (genvar link = 0; link < LINKS; link++) begin : receiver
    localparam bit RIGHT = link >= LINKS / 2;

    // The side's link reset reaches each receiver through a register of its own, which
    // is set at once like the synchronizer before it and released a cycle later, so no
    // receiver logic sits behind the route across the side.
    logic clock_side, reset_side, reset_near;
    logic [30:0] eye;

    assign clock_side = RIGHT ? clock_link_right : clock_link_left;
    assign reset_side = RIGHT ? reset_link_right : reset_link_left;

    (* keep *) always_ff @(posedge clock_side or posedge reset_side)
      if (reset_side)
        reset_near <= 1'b1;
      else
        reset_near <= 1'b0;

    link_receiver #(.LINK(link)) receiver (
      .serial_in(serial_in[link]),
      .clock_link(clock_side),
      .clock_edge(RIGHT ? clock_edge_right : clock_edge_left),
      .reset_link(reset_near),
      .time_now(RIGHT ? time_now_right : time_now_left),
      .clock_core(clock_core),
      .reset_core(reset_receiver[link]),
      .frame_valid(frame_valid[link]),
      .frame_read(frame_read[link]),
      .frame_word(frame_word[36*link +: 36]),
      .link_up(link_up[link]),
      .frame_events(frame_events[5*link +: 5]),
      .eye(eye),
      .eye_load(scan_ended[link]),
      .link_drop(link_drops[link]),
      .link_test(link_test[link]),
      .link_test_start(link_test_start[link]),
      .test_seen(link_test_seen[link]),
      .test_take(test_take[link]),
      .test_offer(test_offer[20*link +: 20])
    );

    // last eye result, kept through every reset
    /* verilator lint_off PROCASSINIT */
    logic [30:0] eye_copy = '0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clock_core)
      if (scan_ended[link]) eye_copy <= eye;

    assign link_eye[32*link +: 32] = {link_up[link], eye_copy};
  end

  // link test counts, one store per side
  // The stores sit beside the receivers, so the requests reach them, and their words come
  // back, through two registers each way; the TEST_COUNT reader allows for them.
  logic test_snapshot_middle = 1'b0;
  logic [2:0] test_link_middle = '0, test_link_far = '0;
  logic [3:0] test_word_middle = '0, test_word_far = '0;
  logic [1:0] test_snapshot_far = '0, test_done_far, test_done_middle = '0;
  logic [16:0] test_data_far [2];
  logic [16:0] test_data_middle [2];
  initial foreach (test_data_middle[i]) test_data_middle[i] = '0;

  always_ff @(posedge clock_core) begin
    test_snapshot_middle <= test_snapshot;
    test_link_middle <= test_link;
    test_word_middle <= test_word;
    test_snapshot_far <= {test_snapshot_middle && test_link_middle[2], test_snapshot_middle && !test_link_middle[2]};
    test_link_far <= test_link_middle;
    test_word_far <= test_word_middle;
    for (int half = 0; half < 2; half++)
      test_data_middle[half] <= test_data_far[half];
    test_done_middle <= test_done_far;
    test_data <= test_data_middle[test_link_far[2]];
    test_done <= test_done_middle[test_link_far[2]];
  end

  test_count_store left_store (
    .clock_link(clock_link_left),
    .offers(test_offer[79:0]),
    .take(test_take[3:0]),
    .clock_core(clock_core),
    .snapshot(test_snapshot_far[0]),
    .snapshot_link(test_link_far[1:0]),
    .snapshot_done(test_done_far[0]),
    .read_word(test_word_far),
    .read_data(test_data_far[0])
  );

  test_count_store right_store (
    .clock_link(clock_link_right),
    .offers(test_offer[159:80]),
    .take(test_take[7:4]),
    .clock_core(clock_core),
    .snapshot(test_snapshot_far[1]),
    .snapshot_link(test_link_far[1:0]),
    .snapshot_done(test_done_far[1]),
    .read_word(test_word_far),
    .read_data(test_data_far[1])
  );

  // The receivers sit at the pins on both sides, so their frames reach the builder through
  // two register stages. Both stages are two-entry buffers whose in_ready is a register,
  // so no ready passes through them.
  logic [LINKS-1:0] frame_valid_near;
  logic [LINKS-1:0] frame_ready_near;
  logic [LINKS*36-1:0] frame_word_near;
  logic [LINKS-1:0] link_up_near = '0;

  for (genvar link = 0; link < LINKS; link++) begin : frame_stage
    logic middle_valid;
    logic middle_ready;
    logic [35:0] middle_word;

    // one stage beside the receiver's block RAM, one beside the builder
    stream_register #(.WIDTH(36)) far_stage (
      .clock(clock_core),
      .reset(reset_receiver[link]),
      .in_valid(frame_valid[link]),
      .in_ready(frame_read[link]),
      .in_data(frame_word[36*link +: 36]),
      .out_valid(middle_valid),
      .out_ready(middle_ready),
      .out_data(middle_word)
    );

    stream_register #(.WIDTH(36)) near_stage (
      .clock(clock_core),
      .reset(reset_builder),
      .in_valid(middle_valid),
      .in_ready(middle_ready),
      .in_data(middle_word),
      .out_valid(frame_valid_near[link]),
      .out_ready(frame_ready_near[link]),
      .out_data(frame_word_near[36*link +: 36])
    );
  end

  always_ff @(posedge clock_core) link_up_near <= link_up;

  // Run and the settings are quasi-static, but they fan out across the device. Every unit
  // gets its own registered copy, kept apart from the others' by the keep attribute.
  logic builder_run = 1'b0;
  logic [15:0] builder_timeout = '0;
  logic [3:0] builder_loss_limit = '0;
  logic [15:0] builder_window_low = '0, builder_window_high = '0;
  logic builder_spy_enable = 1'b0;

  (* keep *) always_ff @(posedge clock_core) begin
    builder_run <= run;
    builder_timeout <= config_copy.event_timeout;
    builder_loss_limit <= config_copy.loss_limit;
    builder_window_low <= config_copy.window_low;
    builder_window_high <= config_copy.window_high;
    builder_spy_enable <= config_copy.spy_enable;
  end

  // event builder
  logic hit_valid;
  logic hit_ready;
  logic [HIT_WIDTH-1:0] hit_data;
  logic event_valid;
  logic event_ready;
  logic [EVENT_WIDTH-1:0] event_data;
  logic [LINKS*4-1:0] link_events;
  logic builder_holding;

  event_builder builder (
    .clock(clock_core),
    .reset(reset_builder),
    .frame_valid(frame_valid_near),
    .frame_read(frame_ready_near),
    .frame_word(frame_word_near),
    .link_up(link_up_near),
    .run(builder_run),
    .event_timeout(builder_timeout),
    .loss_limit(builder_loss_limit),
    .window_low(builder_window_low),
    .window_high(builder_window_high),
    .spy_enable(builder_spy_enable),
    .map_write(map_write),
    .map_address(map_address),
    .map_write_data(map_write_data),
    .map_read_data(map_read_data),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_data(hit_data),
    .event_valid(event_valid),
    .event_ready(event_ready),
    .event_data(event_data),
    .spy_write(spy_write),
    .spy_data(spy_data),
    .spy_free(spy_free),
    .link_active(link_active),
    .link_events(link_events),
    .spy_gaps(spy_gaps),
    .holding(builder_holding)
  );

  // hit broadcast to the planes and the arbiter
  logic [PLANES-1:0] plane_hit_ready;
  logic [PLANES-1:0] plane_stage_ready;
  logic arbiter_hit_ready;

  // The broadcast leaves from a register stage beside the builder, so the word that
  // crosses the device to the planes starts at a register. Taken straight from the
  // builder's output buffer, it reached the hit stage of plane 1 over 12.3 ns of routes on
  // a full-size layout.
  logic broadcast_valid;
  logic broadcast_ready;
  logic [HIT_WIDTH-1:0] broadcast_data;

  stream_register #(.WIDTH(HIT_WIDTH)) broadcast_stage (
    .clock(clock_core),
    .reset(reset_builder),
    .in_valid(hit_valid),
    .in_ready(hit_ready),
    .in_data(hit_data),
    .out_valid(broadcast_valid),
    .out_ready(broadcast_ready),
    .out_data(broadcast_data)
  );

  // the arbiter takes the broadcast through a register stage as the planes do, so every
  // ready that the broadcast combines is a register
  logic arbiter_stage_ready;
  logic arbiter_hit_valid;
  logic [HIT_WIDTH-1:0] arbiter_hit_data;

  assign broadcast_ready = &plane_stage_ready && arbiter_stage_ready;

  stream_register #(.WIDTH(HIT_WIDTH)) arbiter_hit_stage (
    .clock(clock_core),
    .reset(reset_arbiter),
    .in_valid(broadcast_valid && broadcast_ready),
    .in_ready(arbiter_stage_ready),
    .in_data(broadcast_data),
    .out_valid(arbiter_hit_valid),
    .out_ready(arbiter_hit_ready),
    .out_data(arbiter_hit_data)
  );

  // radius planes
  logic [PLANES-1:0] plane_sweep_done;
  logic [PLANES-1:0] vote_done;
  // scan signals, each plane from its own copy of the peak finder's sequencer
  logic [7:0] plane_scan_own;
  logic [7:0] plane_scan_read;
  logic [63:0] plane_scan_address;
  logic [PLANES*128-1:0] scan_counts;

  // the broadcast reaches each plane through a register stage of its own, so the ready
  // that the builder combines is a register beside every plane
  logic [PLANES-1:0] plane_hit_valid;
  logic [PLANES-1:0][HIT_WIDTH-1:0] plane_hit_data;

  for (genvar plane = 0; plane < PLANES; plane++) begin : plane_slot
    logic [4:0] plane_vote_cycles = '0;
    logic [7:0] plane_stall_test = '0;

    (* keep *) always_ff @(posedge clock_core) begin
      plane_vote_cycles <= config_copy.vote_cycles[5*plane +: 5];
      plane_stall_test <= config_copy.stall_test;
    end

    // The host port comes from the core registers beside the Ethernet bridge, so each plane
    // takes it through registers of its own, which the placer can spread over the
    // distance. With the four cycles of the plane's own read, a pattern word reaches the core
    // registers eight cycles after the address, one ahead of their read. The write and its data take a third register,
    // because the core registers hold address and data for the whole access.
    logic port_write = 1'b0, middle_write = 1'b0, plane_pattern_write = 1'b0;
    logic [7:0] port_address = '0, plane_pattern_address = '0;
    logic [12:0] port_data = '0, middle_data = '0, plane_pattern_data = '0;

    (* keep *) always_ff @(posedge clock_core) begin
      port_write <= pattern_write[plane] && !reset_plane[plane];
      port_address <= pattern_address[8*plane +: 8];
      port_data <= pattern_write_data[13*plane +: 13];
      middle_write <= port_write && !reset_plane[plane];
      middle_data <= port_data;
      plane_pattern_write <= middle_write && !reset_plane[plane];
      plane_pattern_address <= port_address;
      plane_pattern_data <= middle_data;
    end

    stream_register #(.WIDTH(HIT_WIDTH)) hit_stage (
      .clock(clock_core),
      .reset(reset_plane[plane]),
      .in_valid(broadcast_valid && broadcast_ready),
      .in_ready(plane_stage_ready[plane]),
      .in_data(broadcast_data),
      .out_valid(plane_hit_valid[plane]),
      .out_ready(plane_hit_ready[plane]),
      .out_data(plane_hit_data[plane])
    );

    radius_plane #(.PLANE(plane)) plane_unit (
      .clock(clock_core),
      .reset(reset_plane[plane]),
      .hit_valid(plane_hit_valid[plane]),
      .hit_ready(plane_hit_ready[plane]),
      .hit_data(plane_hit_data[plane]),
      .vote_cycles(plane_vote_cycles),
      .stall_test(plane_stall_test),
      .pattern_write(plane_pattern_write),
      .pattern_address(plane_pattern_address),
      .pattern_write_data(plane_pattern_data),
      .pattern_read_data(pattern_read_data[13*plane +: 13]),
      .sweep_done(plane_sweep_done[plane]),
      .vote_done(vote_done[plane]),
      .scan_own(plane_scan_own[plane]),
      .scan_read(plane_scan_read[plane]),
      .scan_address(plane_scan_address[8*plane +: 8]),
      .scan_counts(scan_counts[128*plane +: 128])
    );
  end

  assign sweep_done = &plane_sweep_done;

  // peak finder
  logic [7:0] peak_threshold = '0;
  logic [PLANES*5-1:0] peak_radius = '0;

  (* keep *) always_ff @(posedge clock_core) begin
    peak_threshold <= config_copy.peak_threshold;
    peak_radius <= config_copy.radius;
  end

  logic candidate_valid;
  logic candidate_ready;
  logic [CANDIDATE_WIDTH-1:0] candidate_data;

  peak_scan peaks (
    .clock(clock_core),
    .reset(reset_peaks),
    .vote_done(vote_done),
    // the planes take the scan signals from their copies below; these serve the unit test
    /* verilator lint_off PINCONNECTEMPTY */
    .scan_own(),
    .scan_read(),
    .scan_address(),
    /* verilator lint_on PINCONNECTEMPTY */
    .plane_scan_own(plane_scan_own),
    .plane_scan_read(plane_scan_read),
    .plane_scan_address(plane_scan_address),
    .scan_counts(scan_counts),
    .peak_threshold(peak_threshold),
    .radius(peak_radius),
    .candidate_valid(candidate_valid),
    .candidate_ready(candidate_ready),
    .candidate_data(candidate_data)
  );

  // the candidates cross from the peak finder to the arbiter through a register stage
  logic candidate_valid_near;
  logic candidate_ready_near;
  logic [CANDIDATE_WIDTH-1:0] candidate_data_near;

  stream_register #(.WIDTH(CANDIDATE_WIDTH)) candidate_stage (
    .clock(clock_core),
    .reset(reset_arbiter),
    .in_valid(candidate_valid),
    .in_ready(candidate_ready),
    .in_data(candidate_data),
    .out_valid(candidate_valid_near),
    .out_ready(candidate_ready_near),
    .out_data(candidate_data_near)
  );

  // ring arbiter
  logic [7:0] arbiter_ring_threshold = '0;
  logic [5:0] arbiter_strip_width = '0;
  logic [5:0] arbiter_rank_band = '0;
  logic [3:0] arbiter_share_band = '0;
  logic [7:0] arbiter_report_threshold = '0;
  logic [PLANES*5-1:0] arbiter_radius = '0;

  (* keep *) always_ff @(posedge clock_core) begin
    arbiter_ring_threshold <= config_copy.ring_threshold;
    arbiter_strip_width <= config_copy.strip_width;
    arbiter_rank_band <= config_copy.rank_band;
    arbiter_share_band <= config_copy.share_band;
    arbiter_report_threshold <= config_copy.report_threshold;
    arbiter_radius <= config_copy.radius;
  end

  logic result_valid;
  logic result_ready;
  logic [RESULT_WIDTH-1:0] result_data;
  logic result_last;

  ring_arbiter arbiter (
    .clock(clock_core),
    .reset(reset_arbiter),
    .hit_valid(arbiter_hit_valid),
    .hit_ready(arbiter_hit_ready),
    .hit_data(arbiter_hit_data),
    .event_valid(event_valid),
    .event_ready(event_ready),
    .event_data(event_data),
    .candidate_valid(candidate_valid_near),
    .candidate_ready(candidate_ready_near),
    .candidate_data(candidate_data_near),
    .ring_threshold(arbiter_ring_threshold),
    .strip_width(arbiter_strip_width),
    .rank_band(arbiter_rank_band),
    .share_band(arbiter_share_band),
    .report_threshold(arbiter_report_threshold),
    .radius(arbiter_radius),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .result_last(result_last)
  );

  // trigger output link
  logic results_empty;

  output_link output_lanes (
    .clock_core(clock_core),
    .reset_core(reset_output),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .result_last(result_last),
    .frame_sent(frame_sent),
    .late_limit(config_copy.late_limit),
    .late_event(late_event),
    .clock_link(clock_link_right),
    .clock_edge(clock_edge_right),
    .reset_link(reset_link_right),
    .time_now(time_now_right),
    .lane_out(lane_out),
    .lane_test(link_test[11:8]),
    .lane_test_start(link_test_start[11:8]),
    .lane_test_seen(link_test_seen[11:8]),
    .results_empty(results_empty)
  );

  // events held
  // Every descriptor that the arbiter takes leaves as one output frame, whose last word
  // ends it here, so the count covers the planes, the peak finder and the arbiter.
  logic [3:0] events_inside = '0;


  always_ff @(posedge clock_core) begin
    if (reset_arbiter)
      events_inside <= '0;
    else
      events_inside <= events_inside + 4'(event_valid && event_ready)
                       - 4'(result_valid && result_ready && result_last);
    events_held <= builder_holding || broadcast_valid || events_inside != 0 || !results_empty;
  end

  // statistics counters: LINK_COUNT[i][k] at 4 i + k, RECEIVER_COUNT[i][k] at 32 + 5 i + k,
  // LINK_SCANS[i] at 72 + i and LINK_DROPS[i] at 80 + i
  counter_bank #(.COUNTERS(LINKS * 11)) counters (
    .clock(clock_core),
    .reset(reset_counters),
    .increment({link_drops, scan_ended, frame_events, link_events}),
    .ready(counters_ready),
    .read(counter_request),
    .read_index(counter_index),
    .read_valid(counter_valid),
    .read_data(counter_data)
  );

endmodule
