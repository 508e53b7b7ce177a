typedef class LinkTests;

// front-end link transmitters: one code group per slot of CHAR_TIME on a common slot grid,
// each link with its own phase, a slow triangular wander and the case's drift

longint link_origin = EXP_HALF;
longint link_release_slot = -1;
longint link_release_time = 0;
// idle gaps inserted between events, in ascending order of code group
int link_pause_at[$];
int link_pause_slots[$];
bit link_running [LINK_COUNT];
bit link_silent [LINK_COUNT];
longint link_phase [LINK_COUNT];
int link_wander [LINK_COUNT];
longint link_wander_period [LINK_COUNT];
longint link_edges [LINK_COUNT];
// lines that send D21.5 in every slot, which decodes at any alignment and holds no comma
bit link_no_comma [LINK_COUNT];
// every link without wander, so that its eye stands still through a scan
bit links_still = 1'b0;
// links in test mode send the pattern of their sender in place of the case streams; the
// running disparity of every line is kept for the switch, and a sender asked to stop
// sends until the disparity suits the next idle of the slot grid
links_tb_pkg::PatternSender link_sender [LINK_COUNT];
bit link_sender_stop [LINK_COUNT];
bit link_positive [LINK_COUNT];

class Links;

  static function longint link_slot_time(longint slot);
    return link_origin + slot * CHAR_TIME;
  endfunction

  static function longint link_slot_now();
    return ($time - link_origin) / CHAR_TIME;
  endfunction

  // slot of a code group of the case files, counting the pause
  static function longint link_index_slot(int index);
    longint slot;
    slot = link_release_slot + index;
    foreach (link_pause_at[k])
      if (index >= link_pause_at[k]) slot += link_pause_slots[k];
    return slot;
  endfunction

  static function longint link_index_time(int index);
    return Links::link_slot_time(Links::link_index_slot(index));
  endfunction

  // time at which the last bit of code group `index` has left link `link`'s pin
  static function longint link_pin_end(int link, int index);
    longint start;
    start = Links::link_index_time(index);
    return start + link_phase[link] + Links::link_offset(link, start) + CHAR_TIME;
  endfunction

  static function longint link_end_time();
    return Links::link_index_time(link_codes[0].size());
  endfunction

  static function logic [9:0] link_code_at(int link, longint slot);
    longint index;
    int size;
    int position;
    size = link_codes[link].size();
    if (link_release_slot < 0 || slot < link_release_slot)
      return (slot % 2 == 0) ? 10'h0FA : 10'h305;
    index = slot - link_release_slot;
    foreach (link_pause_at[k]) begin
      if (index < link_pause_at[k]) break;
      if (index < link_pause_at[k] + link_pause_slots[k]) begin
        position = link_pause_at[k] + ((index - link_pause_at[k]) % 2 == 0 ? 0 : 1);
        return link_codes[link][position];
      end
      index -= link_pause_slots[k];
    end
    if (index < size) begin
      position = index;
      return link_codes[link][position];
    end
    position = size - 2 + ((index - size) % 2 == 0 ? 0 : 1);
    return link_codes[link][position];
  endfunction

  static function longint link_offset(int link, longint time_now);
    real offset;
    real position;
    offset = 0.0;
    if (link_wander_period[link] > 0) begin
      position = real'(time_now % link_wander_period[link]) / real'(link_wander_period[link]);
      offset = link_wander[link] * (position < 0.5 ? 4.0 * position - 1.0 : 3.0 - 4.0 * position);
    end
    if (link_release_slot >= 0 && time_now > link_release_time)
      offset += case_drift_ppm * 1.0e-6 * real'(time_now - link_release_time);
    return longint'(offset);
  endfunction


  // release the case streams at an even slot a little ahead of every transmitter
  static function void link_release();
    link_release_slot = Links::link_slot_now() + 6;
    if (link_release_slot % 2 != 0) link_release_slot++;
    link_release_time = Links::link_slot_time(link_release_slot);
  endfunction

endclass

// Lines and the processes that wait on class state live in module scope and poll, because
// a write from a class method does not wake a process that waits on the written variable.
task automatic link_transmit(int link);
  longint slot;
  while (!link_running[link]) #10ns;
  slot = Links::link_slot_now() + 2;
  if (slot % 2 != 0) slot++;
  forever begin
    logic [9:0] code;
    longint base;
    base = Links::link_slot_time(slot) + link_phase[link] + Links::link_offset(link, Links::link_slot_time(slot));
    if (link_sender[link] != null && link_sender_stop[link] && link_positive[link] == slot[0])
      link_sender[link] = null;
    if (link_sender[link] != null) begin
      code = link_sender[link].next_group();
      link_positive[link] = link_sender[link].positive;
      LinkTests::pattern_sent(link, link_sender[link].last_sent, base + CHAR_TIME);
    end else begin
      code = link_no_comma[link] ? 10'b1010101010 : Links::link_code_at(link, slot);
      if ($countones(code) != 5) link_positive[link] = $countones(code) > 5;
    end
    if (link_silent[link]) begin
      if (base + CHAR_TIME > $time) #(base + CHAR_TIME - $time);
    end else begin
      for (int b = 0; b < 10; b++) begin
        if (code[9 - b] != link_rx[link]) begin
          longint edge_time;
          edge_time = base + b * BIT_TIME;
          if (edge_time > $time) #(edge_time - $time);
          link_rx[link] = code[9 - b];
          link_edges[link]++;
        end
      end
    end
    slot++;
  end
endtask
