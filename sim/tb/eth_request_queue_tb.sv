`timescale 1ps/1ps
module eth_request_queue_tb;

  // specification, section Request queue: its size, and what it holds in all
  localparam int QUEUE_BYTES = 2048;
  localparam int HELD = 2048;
  localparam int SENDER_BYTES = 12;
  localparam int LONGEST = 1472;
  // the end of a datagram and the next first byte are 59 cycles apart at the least in
  // eth_bridge_tb (interframe gap, preamble and headers), the last byte and its end 7
  localparam int SPACING = 59;
  localparam int TAIL = 7;
  // specification, section Request queue: delay of an idle queue
  localparam int IDLE_DELAY = 31;
  localparam int QUIET_LIMIT = 200000;
  // the register file lowers hold as it requests the Ethernet reset, which reaches the queue
  // three edges later through the clock and reset unit and the bridge's reset register
  localparam int HOLD_TO_RESET = 3;
  localparam int REQUESTED_RESET = 16;
  // specification, section Request queue: a byte is written while the bytes held three
  // edges before are 2,045 or fewer, and each replayed byte frees its place as it leaves
  localparam int ROOM_LAG = 3;
  localparam int ROOM_LIMIT = 2045;
  // drop_full is high in the cycle after the edge that drops a datagram for room
  localparam int DROP_LAG = 0;

  logic clock = 1'b0;
  logic reset = 1'b1;
  logic hold = 1'b0;
  logic payload_valid = 1'b0, payload_end = 1'b0, payload_good = 1'b0;
  logic [7:0] payload_data = '0;
  logic [47:0] source_mac = '0;
  logic [31:0] source_ip = '0;
  logic [15:0] source_port = '0;
  logic request_ready;
  logic request_valid, request_end, request_good;
  logic [7:0] request_data;
  logic [47:0] request_mac;
  logic [31:0] request_ip;
  logic [15:0] request_port;
  logic drop_full;

  eth_request_queue dut (
    .clock, .reset, .hold,
    .payload_valid, .payload_data, .payload_end, .payload_good, .source_mac, .source_ip, .source_port,
    .request_ready, .request_valid, .request_data, .request_end, .request_good,
    .request_mac, .request_ip, .request_port, .drop_full
  );

  initial forever #4000 clock = ~clock;

  int cycle = 0;
  int errors = 0;
  int checks = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) $display("%t FAIL cycle %0d: %s", $time, cycle, message);
  endfunction

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition) fail(message);
  endfunction

  class Datagram;
    int id;
    int epoch;
    byte unsigned bytes[$];
    logic [95:0] sender;
    bit good;
    int first_at = -1;
    int end_at = -1;
    int spacing;
    int tail;
    // fate: 0 open, 1 replayed, 2 dropped, 3 lost to a reset
    int fate = 0;
    int replay_first_at = -1;
    int replay_end_at = -1;
    bit idle_at_arrival;
    // earlier datagrams not yet replayed whole at the first byte, and not yet started after the end
    Datagram before_first[$];
    Datagram before_end[$];
    bit end_noted;
    int noted_at = -1;
    // verdict of the reference model: 0 none, 1 kept, 2 dropped for room
    int verdict = 0;
    int verdict_at = -1;
    int written = 0;
    int freed = 0;

    function int space();
      return bytes.size() + SENDER_BYTES;
    endfunction
  endclass

  // engine model: two register stages on entry, a request held from its end until its reply
  // leaves, and request_ready registered from the next values, as in the protocol engine
  logic engine_reset = 1'b1;
  logic stage_valid = 1'b0, stage_end = 1'b0, engine_valid = 1'b0, engine_end = 1'b0;
  logic receiving = 1'b0, pending = 1'b0;
  int execute_left = 0;
  int accept_percent = 85;
  int execute_min = 1, execute_max = 20000;
  bit execute_manual = 1'b0;
  bit engine_release = 1'b0;
  int engine_taken = 0, engine_rejected = 0, engine_overruns = 0;
  initial request_ready = 1'b0;

  function automatic int execute_time();
    case ($urandom_range(9))
      0, 1, 2, 3: return $urandom_range(100 < execute_max ? 100 : execute_max, execute_min);
      4, 5, 6, 7: return $urandom_range(3000 < execute_max ? 3000 : execute_max, execute_min);
      default: return $urandom_range(execute_max, execute_min);
    endcase
  endfunction

  always @(posedge clock) begin
    bit receiving_next, pending_next, accept;
    accept = 1'b0;
    receiving_next = receiving;
    if (engine_valid) receiving_next = 1'b1;
    if (engine_end || engine_reset) receiving_next = 1'b0;
    pending_next = pending;
    if (engine_end && !pending && !engine_reset) begin
      accept = $urandom_range(99) < accept_percent;
      if (accept) begin
        pending_next = 1'b1;
        engine_taken++;
      end else begin
        engine_rejected++;
      end
    end
    if (pending && (execute_manual ? engine_release : execute_left == 0)) pending_next = 1'b0;
    if (engine_reset) pending_next = 1'b0;

    // a first byte while a request is held is what the engine would drop
    if (engine_valid && !receiving && pending && !engine_reset) begin
      engine_overruns++;
      fail("a datagram reached the engine while it held a request");
    end

    if (accept) execute_left <= execute_time();
    else if (pending && execute_left > 0) execute_left <= execute_left - 1;
    receiving <= receiving_next;
    pending <= pending_next;
    request_ready <= !engine_reset && !receiving_next && !pending_next;
    engine_reset <= reset;
    if (engine_reset) begin
      stage_valid <= 1'b0;
      stage_end <= 1'b0;
      engine_valid <= 1'b0;
      engine_end <= 1'b0;
    end else begin
      stage_valid <= request_valid;
      stage_end <= request_end;
      engine_valid <= stage_valid;
      engine_end <= stage_end;
    end
  end

  // datagrams
  Datagram outbox[$];
  Datagram open_list[$];
  Datagram by_sender[logic [95:0]];
  Datagram sending;
  Datagram driven;
  Datagram replayed_now;
  Datagram in_flight[$];
  int next_id = 0;
  int epoch = 0;
  int byte_index = 0;
  int tail_left = 0;
  int quiet = 1 << 20;
  bit reset_request = 1'b1;
  bit reset_before = 1'b1;
  bit hold_request = 1'b0;
  bit hold_window = 1'b0;

  // replay in progress
  byte unsigned replay_bytes[$];
  bit replaying = 1'b0;
  int replay_first = -1;
  int last_byte_at = -1;
  bit ready_before = 1'b0;
  bit hold_before = 1'b0;
  int ready_rise = -1;
  int sender_hold_left = 0;
  logic [95:0] sender_held;

  // figures
  int sent_good = 0, sent_bad = 0, replayed = 0, dropped_full = 0, dropped_unpromised = 0, kept_unpromised = 0;
  int lost_reset = 0, abandoned = 0, resets = 0, first_cycle_sends = 0;
  int waiting_peak = 0, bytes_peak = 0, spacing_closest = 1 << 30, longest_kept = 0;
  int idle_delay_low = 1 << 30, idle_delay_high = -(1 << 30), idle_delays = 0;
  int ready_to_byte_low = 1 << 30, ready_to_byte_high = 0;
  int hold_cycles = 0;
  int judged_kept = 0, judged_dropped = 0, unjudged = 0, trailer_drops = 0, model_differs = 0;
  int short_resets = 0;
  int drop_pulses = 0;

  // reference model of the fill, one step per clock edge
  int model_fill = 0;
  int fill_history[ROOM_LAG];
  Datagram model_writing;
  bit model_overflow = 1'b0;
  Datagram model_trailer;
  int trailer_left = 0;
  Datagram model_kept[$];
  int drop_due[$];

  function automatic void model_verdict(input Datagram d, input int verdict);
    d.verdict = verdict;
    d.verdict_at = cycle;
    if (verdict == 1) model_kept.push_back(d);
    if (verdict == 2) drop_due.push_back(cycle);
  endfunction

  // one drop_full pulse for every datagram that the model drops for room, and no other
  function automatic void check_drop_full;
    if (drop_full === 1'b1) begin
      drop_pulses++;
      if (drop_due.size() > 0 && cycle - drop_due[0] <= DROP_LAG) begin
        checks++;
        void'(drop_due.pop_front());
      end else begin
        fail("drop_full with no datagram dropped for room");
      end
    end
    while (drop_due.size() > 0 && cycle - drop_due[0] > DROP_LAG) begin
      fail($sformatf("datagram dropped for room at cycle %0d without drop_full", drop_due[0]));
      void'(drop_due.pop_front());
    end
  endfunction

  // inputs as the edge took them, and the replayed end that the edge raised
  task automatic model_step;
    bit room;
    if (reset) begin
      if (drop_full === 1'b1) fail("drop_full in a reset");
      drop_due.delete();
      model_fill = 0;
      foreach (fill_history[i]) fill_history[i] = 0;
      model_writing = null;
      model_overflow = 1'b0;
      model_trailer = null;
      trailer_left = 0;
      model_kept.delete();
      replayed_now = null;
      return;
    end
    room = fill_history[ROOM_LAG - 1] <= ROOM_LIMIT;

    // sender bytes after the end
    if (model_trailer != null) begin
      if (room) begin
        model_fill++;
        model_trailer.written++;
        if (--trailer_left == 0) begin
          model_verdict(model_trailer, 1);
          model_trailer = null;
        end
      end else begin
        model_fill -= model_trailer.written;
        model_verdict(model_trailer, 2);
        trailer_drops++;
        model_trailer = null;
        trailer_left = 0;
      end
    end

    // payload bytes
    if (payload_valid && driven != null) begin
      if (model_writing != driven) begin
        model_writing = driven;
        model_overflow = 1'b0;
      end
      if (!model_overflow && room) begin
        model_fill++;
        driven.written++;
      end else begin
        model_overflow = 1'b1;
      end
    end
    if (payload_end && driven != null) begin
      if (model_writing == driven && payload_good && !model_overflow) begin
        model_trailer = driven;
        trailer_left = SENDER_BYTES;
      end else begin
        if (model_writing == driven) model_fill -= driven.written;
        if (payload_good) model_verdict(driven, 2);
      end
      model_writing = null;
      model_overflow = 1'b0;
    end

    // Every edge of a replay frees one place, a payload byte as it leaves and then the
    // twelve sender bytes, the last in the edge of the end.
    if ((request_valid === 1'b1 || request_end === 1'b1 || replaying) && model_kept.size() > 0) begin
      model_fill--;
      model_kept[0].freed++;
    end

    // a kept datagram that the replay passes was not kept by the queue
    if (replayed_now != null) begin
      while (model_kept.size() > 0 && model_kept[0] != replayed_now) begin
        model_fill -= model_kept[0].space() - model_kept[0].freed;
        void'(model_kept.pop_front());
      end
      if (model_kept.size() > 0) begin
        if (replayed_now.freed != replayed_now.space())
          fail($sformatf("datagram %0d of %0d bytes replayed in %0d edges", replayed_now.id, replayed_now.space(),
                         replayed_now.freed));
        model_fill -= replayed_now.space() - replayed_now.freed;
        void'(model_kept.pop_front());
      end
      replayed_now = null;
    end

    for (int i = ROOM_LAG - 1; i > 0; i--) fill_history[i] = fill_history[i - 1];
    fill_history[0] = model_fill;
    check_drop_full();
  endtask

  function automatic Datagram send(input int length, input bit good = 1'b1, input int spacing = SPACING);
    Datagram d = new();
    d.id = next_id++;
    for (int i = 0; i < length; i++) d.bytes.push_back(8'($urandom));
    do d.sender = {$urandom, $urandom, $urandom}; while (by_sender.exists(d.sender));
    d.good = good;
    d.spacing = spacing;
    // frames shorter than 60 bytes are padded, so short payloads end later
    d.tail = TAIL + (length < 18 ? 18 - length : 0) + ($urandom_range(3) == 0 ? $urandom_range(4) : 0);
    outbox.push_back(d);
    return d;
  endfunction

  function automatic int waiting_space(input Datagram list[$]);
    int total = 0;
    foreach (list[i]) if (list[i].fate == 1) total += list[i].space();
    return total;
  endfunction

  // The model's verdict decides every outcome. Apart from it, a datagram must be kept if the
  // datagrams that could still hold space when its first byte came leave it room within the
  // 2,048 bytes promised, and dropped if those that had not started their replay when it
  // ended leave it none within the 2,048 bytes of the queue.
  function automatic void judge(input Datagram d);
    int most, least, waiting;
    bit skipped;
    string outcome;
    most = waiting_space(d.before_first);
    least = 0;
    waiting = 0;
    skipped = 1'b0;
    foreach (d.before_end[i]) begin
      if (d.before_end[i].fate != 1) continue;
      if (d.before_end[i].replay_first_at >= 0 && d.before_end[i].replay_first_at <= d.noted_at && !skipped) begin
        skipped = 1'b1;
        continue;
      end
      least += d.before_end[i].space();
      waiting++;
    end
    outcome = "dropped";
    if (d.fate == 1) outcome = "kept";
    if (d.verdict == 0) begin
      unjudged++;
      fail($sformatf("datagram %0d of %0d bytes %s, the model has no verdict", d.id, d.bytes.size(), outcome));
    end else begin
      string verdict;
      verdict = "drops it for room";
      if (d.verdict == 1) verdict = "keeps it";
      check(d.verdict == d.fate,
            $sformatf("datagram %0d of %0d bytes %s, the model %s (%0d bytes written, cycle %0d)", d.id, d.bytes.size(),
                      outcome, verdict, d.written, d.verdict_at));
      if (d.verdict != d.fate) model_differs++;
      else if (d.fate == 1) judged_kept++;
      else judged_dropped++;
    end
    if (d.fate == 1) begin
      if (least + d.space() > bytes_peak) bytes_peak = least + d.space();
      if (waiting + 1 > waiting_peak) waiting_peak = waiting + 1;
      check(least + d.space() <= QUEUE_BYTES,
            $sformatf("datagram %0d of %0d bytes kept, but %0d bytes were waiting at its end", d.id, d.bytes.size(), least));
      if (most + d.space() > HELD) kept_unpromised++;
      if (d.bytes.size() > longest_kept) longest_kept = d.bytes.size();
    end else if (d.fate == 2) begin
      check(most + d.space() > HELD,
            $sformatf("datagram %0d of %0d bytes dropped, but at most %0d bytes were waiting at its first byte",
                      d.id, d.bytes.size(), most));
      if (least + d.space() <= QUEUE_BYTES) dropped_unpromised++;
      else dropped_full++;
    end
  endfunction

  // outputs of the queue after the last edge
  task automatic check_outputs;
    if (reset_before) begin
      if (request_valid !== 1'b0 || request_end !== 1'b0)
        fail("replay in the cycle after a reset edge");
      replaying = 1'b0;
      replay_bytes.delete();
      sender_hold_left = 0;
      return;
    end

    if (request_valid === 1'b1 && request_end === 1'b1)
      fail("byte and end in one cycle");
    if (hold === 1'b1 && (request_valid === 1'b1 || request_end === 1'b1))
      fail("replay while hold is high");
    if (hold_window && request_valid === 1'b1)
      fail("byte replayed between the fall of hold and the reset");
    if (sender_hold_left > 0) begin
      if ({request_mac, request_ip, request_port} !== sender_held)
        fail("sender changed within three cycles of the end");
      sender_hold_left--;
    end

    if (request_valid === 1'b1) begin
      if (!replaying) begin
        replaying = 1'b1;
        replay_first = cycle;
        if (!ready_before)
          fail("replay started while request_ready was low");
        if (hold_before)
          fail("replay started while hold was high");
      end else if (last_byte_at != cycle - 1) begin
        fail("gap between the bytes of a replay");
      end
      last_byte_at = cycle;
      replay_bytes.push_back(request_data);
    end

    if (request_end === 1'b1) begin
      if (!replaying)
        fail("end without a replayed byte");
      else
        replay_done();
      replaying = 1'b0;
      replay_bytes.delete();
    end

    if (request_ready === 1'b1 && hold === 1'b0 && !(ready_before && !hold_before)) ready_rise = cycle;
    ready_before = request_ready === 1'b1;
    hold_before = hold === 1'b1;
  endtask

  task automatic replay_done;
    logic [95:0] sender;
    Datagram d;
    sender = {request_mac, request_ip, request_port};
    sender_held = sender;
    sender_hold_left = 3;
    if (request_good !== 1'b1)
      fail("replayed end without good");
    if (!by_sender.exists(sender)) begin
      fail($sformatf("replay of %0d bytes from sender %h matches no datagram", replay_bytes.size(), sender));
      return;
    end
    d = by_sender[sender];
    if (d.epoch != epoch) begin
      fail($sformatf("datagram %0d from before a reset replayed after it", d.id));
      return;
    end
    if (!d.good) begin
      fail($sformatf("datagram %0d with good = 0 replayed", d.id));
      return;
    end
    if (d.fate == 1) begin
      fail($sformatf("datagram %0d replayed twice", d.id));
      return;
    end
    if (d.fate != 0) begin
      fail($sformatf("datagram %0d replayed out of order", d.id));
      return;
    end
    if (replay_bytes != d.bytes)
      fail($sformatf("datagram %0d of %0d bytes replayed as %0d bytes that differ", d.id, d.bytes.size(),
                     replay_bytes.size()));
    else
      checks++;

    // earlier open datagrams were dropped
    while (open_list.size() > 0 && open_list[0] != d) begin
      open_list[0].fate = 2;
      judge(open_list[0]);
      void'(open_list.pop_front());
    end
    if (open_list.size() == 0) begin
      fail($sformatf("datagram %0d replayed before it was sent", d.id));
      return;
    end
    void'(open_list.pop_front());
    replayed_now = d;
    d.fate = 1;
    d.replay_first_at = replay_first;
    d.replay_end_at = cycle;
    begin
      int latency;
      latency = d.replay_first_at - (ready_rise > d.end_at ? ready_rise : d.end_at);
      if (latency < ready_to_byte_low) ready_to_byte_low = latency;
      if (latency > ready_to_byte_high) ready_to_byte_high = latency;
    end
    judge(d);
    replayed++;
    if (d.first_at >= 0 && d.idle_at_arrival) begin
      int delay = d.replay_end_at - d.end_at - d.bytes.size();
      if (delay < idle_delay_low) idle_delay_low = delay;
      if (delay > idle_delay_high) idle_delay_high = delay;
      idle_delays++;
    end
  endtask

  // inputs for the next edge
  task automatic drive_inputs;
    bit first_cycle;
    int spacing;
    first_cycle = reset_before && !reset_request;
    driven = null;
    reset = reset_request;
    hold = hold_request;
    payload_valid = 1'b0;
    payload_end = 1'b0;
    payload_good = 1'b0;

    if (reset_request) begin
      if (!reset_before) begin
        resets++;
        epoch++;
        foreach (open_list[i]) begin
          open_list[i].fate = 3;
          lost_reset++;
        end
        open_list.delete();
      end
      if (sending != null) begin
        abandoned++;
        sending = null;
      end
      quiet = 0;
      reset_before = 1'b1;
      return;
    end

    // a spacing below the line rate's only at the first cycle after a reset
    spacing = outbox.size() == 0 ? 0 : outbox[0].spacing < SPACING ? SPACING : outbox[0].spacing;
    if (sending == null && outbox.size() > 0 && (quiet >= spacing || first_cycle)) begin
      sending = outbox.pop_front();
      sending.epoch = epoch;
      sending.first_at = cycle;
      if (first_cycle) first_cycle_sends++;
      if (quiet < spacing_closest && !first_cycle) spacing_closest = quiet;
      {source_mac, source_ip, source_port} = sending.sender;
      by_sender[sending.sender] = sending;
      foreach (open_list[i]) sending.before_first.push_back(open_list[i]);
      sending.idle_at_arrival = open_list.size() == 0 && !replaying && request_ready === 1'b1 && !hold_request;
      byte_index = 0;
    end

    if (sending != null) begin
      if (byte_index < sending.bytes.size()) begin
        payload_valid = 1'b1;
        driven = sending;
        payload_data = sending.bytes[byte_index];
        byte_index++;
        tail_left = sending.tail;
      end else if (tail_left > 1) begin
        tail_left--;
        payload_data = 8'($urandom);
      end else begin
        payload_end = 1'b1;
        driven = sending;
        payload_good = sending.good;
        sending.end_at = cycle;
        if (sending.good) begin
          sent_good++;
          open_list.push_back(sending);
          in_flight.push_back(sending);
        end else begin
          sent_bad++;
        end
        sending = null;
        quiet = 0;
      end
    end else begin
      quiet++;
      payload_data = 8'($urandom);
      // the sender fields change in the next frame's header, well after the end
      if (quiet == 20) {source_mac, source_ip, source_port} = {$urandom, $urandom, $urandom};
      if (outbox.size() > 0 && quiet == spacing - 8) {source_mac, source_ip, source_port} = outbox[0].sender;
    end

    // waiting datagrams once the sender bytes are written
    while (in_flight.size() > 0 && (cycle - in_flight[0].end_at >= SENDER_BYTES + 2 || sending != null)) begin
      Datagram d = in_flight.pop_front();
      if (d.epoch == epoch) begin
        foreach (open_list[i]) if (open_list[i] != d && open_list[i].id < d.id) d.before_end.push_back(open_list[i]);
        d.end_noted = 1'b1;
        d.noted_at = cycle;
      end
    end
    reset_before = 1'b0;
  endtask

  always @(negedge clock) begin
    check_outputs();
    model_step();
    drive_inputs();
    if (hold) hold_cycles++;
    cycle++;
  end

  task automatic run(input int cycles);
    repeat (cycles) @(posedge clock);
  endtask

  // every datagram sent and the queue quiet, then the open ones count as dropped
  task automatic settle;
    int calm;
    int start;
    calm = 0;
    start = cycle;
    while (calm < 400) begin
      @(posedge clock);
      if (outbox.size() == 0 && sending == null && !replaying && !pending && request_ready === 1'b1
          && !request_valid && in_flight.size() == 0)
        calm++;
      else
        calm = 0;
      if (cycle - start > QUIET_LIMIT) begin
        fail("queue not quiet");
        break;
      end
    end
    while (open_list.size() > 0) begin
      open_list[0].fate = 2;
      judge(open_list[0]);
      void'(open_list.pop_front());
    end
  endtask

  task automatic wait_sent;
    while (outbox.size() > 0 || sending != null) @(posedge clock);
    run(SENDER_BYTES + 4);
  endtask

  task automatic wait_pending;
    int start;
    start = cycle;
    while (!pending && cycle - start < 10000) @(posedge clock);
    if (!pending) fail("engine never took a request");
  endtask

  // datagrams not yet begun are never sent
  task automatic apply_reset(input int cycles);
    reset_request = 1'b1;
    run(cycles);
    outbox.delete();
    reset_request = 1'b0;
  endtask

  function automatic string fate_name(input Datagram d);
    return d.fate == 1 ? "replayed" : d.fate == 2 ? "dropped" : d.fate == 3 ? "lost to a reset" : "open";
  endfunction

  // fate -1 is left open
  task automatic expect_fates(input string name, input Datagram list[$], input int fates[$]);
    bit same;
    string text;
    same = list.size() == fates.size();
    text = "";
    foreach (list[i]) begin
      string kind;
      kind = list[i].good ? "" : " bad";
      if (i < fates.size() && fates[i] >= 0 && list[i].fate != fates[i]) same = 1'b0;
      text = {text, $sformatf(" %0d%s %s", list[i].bytes.size(), kind, fate_name(list[i]))};
    end
    check(same, {name, ":", text});
    $display("%s:%s", name, text);
  endtask

  // an engine that holds the first datagram until released
  task automatic busy_engine;
    accept_percent = 100;
    execute_manual = 1'b1;
    engine_release = 1'b0;
  endtask

  task automatic release_engine;
    engine_release = 1'b1;
    run(2);
    execute_manual = 1'b0;
    engine_release = 1'b0;
    execute_min = 1;
    execute_max = 40;
  endtask

  // the first datagram is held by the engine until the others have arrived
  task automatic busy_case(input string name, input int lengths[$], input int fates[$]);
    Datagram list[$];
    busy_engine();
    list = {send(lengths[0])};
    wait_sent();
    wait_pending();
    for (int i = 1; i < lengths.size(); i++)
      list.push_back(send(lengths[i] < 0 ? -lengths[i] : lengths[i], lengths[i] > 0,
                          SPACING + ($urandom_range(1) ? 0 : $urandom_range(400))));
    wait_sent();
    run($urandom_range(2000, 10));
    release_engine();
    settle();
    expect_fates(name, list, fates);
  endtask

  task automatic phase_done(input string name);
    $display("%s: %0d errors, cycle %0d", name, errors, cycle);
  endtask

  int length_table[$] = '{1, 2, 17, 18, 40, 41, 100, 511, 1000, 1353, 1471, 1472};
  int shortest_reset;

  initial begin
    int seed;
    int datagrams;
    Datagram list[$];
    int fates[$];
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("datagrams=%d", datagrams)) datagrams = 20000;
    if (!$value$plusargs("shortest_reset=%d", shortest_reset)) shortest_reset = 1;
    void'($urandom(seed));

    run(8);
    reset_request = 1'b0;
    run(20);

    // idle queue, engine answering at once
    accept_percent = 100;
    execute_min = 1;
    execute_max = 1;
    foreach (length_table[i]) begin
      Datagram d;
      d = send(length_table[i], 1'b1, 2000);
      wait_sent();
      settle();
      $display("idle delay: length %0d, end %0d cycles after the input end (length + %0d), first byte %0d cycles after it",
               d.bytes.size(), d.replay_end_at - d.end_at, d.replay_end_at - d.end_at - d.bytes.size(),
               d.replay_first_at - d.end_at);
      check(d.fate == 1 && d.replay_end_at - d.end_at == d.bytes.size() + IDLE_DELAY,
            $sformatf("idle delay of a datagram of %0d bytes is length + %0d, the specification gives length + %0d",
                      d.bytes.size(), d.replay_end_at - d.end_at - d.bytes.size(), IDLE_DELAY));
    end
    phase_done("idle delay");

    // back to back at the line rate into an engine that answers at once
    execute_min = 1;
    execute_max = 20;
    for (int i = 0; i < 200; i++) void'(send($urandom_range(i % 2 ? 60 : LONGEST, 1)));
    wait_sent();
    settle();
    phase_done("back to back, quick engine");

    // examples of the specification beside a request executed; a negative length is a bad datagram
    busy_case("three of 670 bytes, then 1 byte", '{40, 670, 670, 670, 1}, '{1, 1, 1, 1, 2});
    busy_case("670, 670 and 671 bytes fill 2,047, then 1 byte", '{40, 670, 670, 671, 1}, '{1, 1, 1, 1, 2});
    busy_case("670, 670 and 672 bytes fill 2,048, then 1 byte", '{40, 670, 670, 672, 1}, '{1, 1, 1, 1, 2});
    busy_case("three of 671 bytes", '{40, 671, 671, 671}, '{1, 1, 1, 2});
    busy_case("1,472 and two of 269 bytes, a bad one, then 1 byte", '{1472, 1472, 269, -300, 269, 1},
              '{1, 1, 1, 0, 1, 2});
    busy_case("1,472 bytes twice, then two of 269 bytes", '{40, 1472, 1472, 269, 269}, '{1, 1, 2, 1, 1});
    busy_case("1,472 bytes, 553 bytes over the size, a bad one, then 552 bytes to the brim and 1 byte",
              '{40, 1472, 553, -1472, 552, 1}, '{1, 1, 2, 0, 1, 2});
    busy_case("two drain requests and a control request of 1,472 bytes beside a drain request",
              '{40, 40, 40, 1472}, '{1, 1, 1, 1});
    busy_case("three drain requests beside a control request of 1,472 bytes", '{1472, 40, 40, 40}, '{1, 1, 1, 1});
    busy_case("1,472 and two of 270 bytes, 2,048 in all", '{40, 1472, 270, 270}, '{1, 1, 1, 1});
    busy_case("1,472, 270 and 271 bytes, 2,049 in all", '{40, 1472, 270, 271}, '{1, 1, 1, 2});
    busy_case("a request of 1,012 bytes and its duplicate", '{40, 1012, 1012}, '{1, 1, 1});
    busy_case("a request of 1,013 bytes and its duplicate", '{40, 1013, 1013}, '{1, 1, 2});
    phase_done("capacity of the specification");

    // random waiting datagrams of at most 2,048 bytes, then one over, one to the brim and one more
    for (int round = 0; round < 80; round++) begin
      int lengths[$];
      int used, over, brim, more;
      lengths = '{$urandom_range(LONGEST, 1)};
      fates = '{1};
      used = 0;
      for (int i = 0; i < 3; i++) begin
        int length;
        length = round % 4 == 0 ? 670 : round % 4 == 1 && i == 0 ? $urandom_range(LONGEST, 1000)
               : $urandom_range(670, round % 4 == 2 ? 1 : 400);
        if (used + length + SENDER_BYTES > HELD) length = HELD - used - SENDER_BYTES;
        if (length < 1) break;
        lengths.push_back(length);
        fates.push_back(1);
        used += length + SENDER_BYTES;
      end
      over = QUEUE_BYTES - used - SENDER_BYTES + 1;
      if (over < 1) over = 1;
      if (over <= LONGEST) begin
        lengths.push_back(round % 3 == 0 ? -over : over);
        fates.push_back(round % 3 == 0 ? 0 : 2);
      end
      brim = HELD - used - SENDER_BYTES;
      if (brim > LONGEST) brim = LONGEST;
      if (brim >= 1) begin
        lengths.push_back(brim);
        fates.push_back(1);
        used += brim + SENDER_BYTES;
      end
      more = 1;
      lengths.push_back(more);
      fates.push_back(used + more + SENDER_BYTES <= HELD ? 1 : 2);
      busy_case($sformatf("round %0d", round), lengths, fates);
    end
    phase_done("waiting datagrams up to 2,048 bytes");

    // hold while a request is executed: nothing more leaves, and the reset empties the queue
    for (int round = 0; round < 6; round++) begin
      busy_engine();
      list = {send(40)};
      wait_sent();
      wait_pending();
      list = {list, send($urandom_range(670, 1)), send($urandom_range(670, 1))};
      if (round % 2) begin
        run($urandom_range(200));
        hold_request = 1'b1;
      end
      wait_sent();
      hold_request = 1'b1;
      run(round == 0 ? 20000 : $urandom_range(3000));
      release_engine();
      run(round == 0 ? 20000 : $urandom_range(3000, 10));
      check(list[1].fate == 0 && list[2].fate == 0, "waiting datagrams not replayed while hold is high");
      list.push_back(send($urandom_range(200, 1)));
      wait_sent();
      check(list[3].fate == 0, "datagram that arrives while hold is high not replayed");
      // a datagram cut by the reset in some rounds
      if (round % 3 == 0) begin
        list.push_back(send(LONGEST));
        while (sending == null || byte_index < 100 * round + 50) @(posedge clock);
      end

      // hold falls as the reset is requested, and the reset follows
      hold_request = 1'b0;
      hold_window = 1'b1;
      run(HOLD_TO_RESET);
      reset_request = 1'b1;
      run(1);
      hold_window = 1'b0;
      run($urandom_range(REQUESTED_RESET + 4, REQUESTED_RESET) - 1);
      reset_request = 1'b0;
      list.push_back(send($urandom_range(300, 1), 1'b1, 0));
      list.push_back(send($urandom_range(LONGEST, 1)));
      wait_sent();
      settle();
      fates = '{1, 3, 3, 3};
      if (round % 3 == 0) fates.push_back(0);
      fates.push_back(1);
      fates.push_back(1);
      expect_fates($sformatf("hold round %0d: executed, two waiting, one during hold, reset, two after", round),
                   list, fates);
    end
    phase_done("hold and reset");

    // resets at every stage of a datagram: bytes, sender, replay, execution
    for (int round = 0; round < 400; round++) begin
      int at;
      accept_percent = 85;
      execute_min = 1;
      execute_max = round % 2 ? 200 : 4000;
      for (int i = 0; i < 6; i++) void'(send($urandom_range(i % 3 ? 80 : LONGEST, 1), $urandom_range(9) != 0,
                                                SPACING + $urandom_range(i % 2 ? 0 : 200)));
      at = $urandom_range(round % 4 == 0 ? 200 : 9000, 1);
      run(at);
      apply_reset(round % 5 == 0 ? shortest_reset + round / 5 % 2 : $urandom_range(20, shortest_reset));
      if (round % 2) void'(send($urandom_range(LONGEST, 1), 1'b1, 0));
      wait_sent();
      settle();
    end
    phase_done("resets in mid-traffic");

    // Resets of one and two cycles while the queue holds nearly its size, its start flag is
    // set or a replay runs; the datagrams sent from the first cycle after the reset must find
    // an empty queue and be replayed whole.
    for (int round = 0; round < 200 && shortest_reset < 3; round++) begin
      int cycles, first_length;
      cycles = shortest_reset + round % 2;
      busy_engine();
      list = {send($urandom_range(200, 1))};
      wait_sent();
      wait_pending();
      list.push_back(send(LONGEST));
      list.push_back(send($urandom_range(HELD - LONGEST - 2 * SENDER_BYTES, 300)));
      wait_sent();
      run($urandom_range(200, 1));
      if (round % 4 >= 2) begin
        release_engine();
        run($urandom_range(round % 4 == 2 ? 60 : 1600, 1));
      end
      apply_reset(cycles);
      short_resets++;
      first_length = round % 3 == 0 ? LONGEST : $urandom_range(LONGEST, 1);
      list.push_back(send(first_length, 1'b1, 0));
      list.push_back(send($urandom_range(LONGEST - first_length > 40 ? LONGEST - first_length : 40, 1)));
      accept_percent = 100;
      execute_manual = 1'b0;
      execute_min = 1;
      execute_max = 40;
      wait_sent();
      settle();
      check(list[3].fate == 1 && list[4].fate == 1,
            $sformatf("datagrams of %0d and %0d bytes sent from the first cycle after a reset of %0d cycles replayed whole (%s, %s)",
                      list[3].bytes.size(), list[4].bytes.size(), cycles, fate_name(list[3]), fate_name(list[4])));
      expect_fates($sformatf("reset of %0d cycles, round %0d", cycles, round), list,
                   '{1, round % 4 >= 2 ? -1 : 3, round % 4 >= 2 ? -1 : 3, 1, 1});
    end
    phase_done("resets of one and two cycles");

    // random traffic
    accept_percent = 85;
    execute_min = 1;
    execute_max = 20000;
    for (int i = 0; i < datagrams; i++) begin
      int length, spacing;
      case ($urandom_range(9))
        0, 1, 2: length = $urandom_range(64, 1);
        3, 4: length = LONGEST;
        5: length = $urandom_range(LONGEST, 1300);
        default: length = $urandom_range(LONGEST, 1);
      endcase
      case ($urandom_range(9))
        0, 1, 2: spacing = SPACING;
        3, 4, 5, 6: spacing = SPACING + $urandom_range(500);
        default: spacing = SPACING + $urandom_range(5000);
      endcase
      void'(send(length, $urandom_range(9) != 0, spacing));
      if (i % 1000 == 999) begin
        wait_sent();
        if (i % 3000 == 2999) begin
          run($urandom_range(3000));
          apply_reset($urandom_range(20, shortest_reset));
        end
        execute_max = i % 2000 == 999 ? 400 : 20000;
      end
      while (outbox.size() > 4) @(posedge clock);
    end
    wait_sent();
    settle();
    phase_done("random traffic");

    $display("datagrams: %0d good, %0d bad, %0d replayed, %0d dropped for room; beyond the 2,048 bytes promised: %0d kept, %0d dropped; %0d lost to %0d resets (%0d of 1 or 2 cycles in their own phase), %0d cut by a reset",
             sent_good, sent_bad, replayed, dropped_full, kept_unpromised, dropped_unpromised, lost_reset, resets,
             short_resets, abandoned);
    $display("model: %0d kept and %0d dropped for room as judged, %0d differ, %0d unjudged; %0d dropped at their sender bytes; %0d drop_full pulses",
             judged_kept, judged_dropped, model_differs, unjudged, trailer_drops, drop_pulses);
    $display("queue: at most %0d datagrams waiting in %0d bytes, longest kept %0d bytes, %0d first bytes in the first cycle after a reset, closest spacing %0d cycles",
             waiting_peak, bytes_peak, longest_kept, first_cycle_sends, spacing_closest);
    $display("engine: %0d requests taken, %0d rejected, %0d datagrams while a request was held; first byte %0d to %0d cycles after the later of the end and request_ready high with hold low; hold high %0d cycles",
             engine_taken, engine_rejected, engine_overruns, ready_to_byte_low, ready_to_byte_high, hold_cycles);
    if (idle_delays > 0)
      $display("idle queue: end delayed by length + %0d to %0d cycles over %0d datagrams", idle_delay_low, idle_delay_high,
               idle_delays);
    check(idle_delays > 0 && idle_delay_low == IDLE_DELAY && idle_delay_high == IDLE_DELAY,
          $sformatf("every idle delay is length + %0d", IDLE_DELAY));

    check(unjudged == 0, $sformatf("%0d outcomes unjudged", unjudged));
    if (sent_good < datagrams || dropped_full == 0 || drop_pulses == 0 || (shortest_reset < 3 && short_resets == 0)
        || trailer_drops == 0 || lost_reset == 0 || abandoned == 0 || first_cycle_sends < 100
        || bytes_peak < HELD || spacing_closest != SPACING || longest_kept != LONGEST || engine_rejected == 0)
      fail("stimulus missed a case it should cover");
    if (errors == 0) $display("PASS eth_request_queue_tb: %0d checks, %0d cycles", checks, cycle);
    else $display("FAIL eth_request_queue_tb: %0d errors, %0d checks, %0d cycles", errors, checks, cycle);
    $finish;
  end

  initial begin
    #2s;
    $display("FAIL eth_request_queue_tb: time-out at cycle %0d", cycle);
    $finish;
  end

endmodule
