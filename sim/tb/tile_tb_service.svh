typedef class Tests;

// spy drain service time, from the request's last bit at the receive pins to the reply's
// last bit at the transmit pins

// 1,432 bytes of spy data in at most 111.9 us (12.8 MB/s)
localparam int SERVICE_FIRST_WORDS = 256;
localparam int SERVICE_SECOND_WORDS = 102;
localparam longint SERVICE_LIMIT_PS = 111_900_000;
int service_requests = 4;
// event of the case before which the ring is left to fill
int service_fill_event = 36;

// ends of the frames on the pins, where the control line falls after the last nibble
longint request_end_time = 0;
longint reply_end_time = 0;

always @(negedge host_rx_ctl) request_end_time = $time;
always @(negedge host_tx_ctl) reply_end_time = $time;

class ServiceTests;

  static task test_service();
    config_write_t extra[$];
    config_write_t spy_on;
    logic [31:0] drained[$];
    longint worst = 0;
    longint total = 0;
    int records, skipped;
    spy_on.address = REG_SPY_CONTROL;
    spy_on.data = 32'h1;
    extra.push_back(spy_on);
    void'($value$plusargs("service_requests=%d", service_requests));
    void'($value$plusargs("service_fill_event=%d", service_fill_event));
    Tests::start_tile(extra);
    Tests::wait_until(Tests::event_time(service_fill_event));

    for (int request = 0; request < service_requests; request++) begin
      logic [31:0] write_pointer, read_pointer;
      int first;
      OpReply replies[$];
      int reply;
      longint sent, served;
      Host::reg_read_checked(REG_SPY_WRITE, write_pointer);
      Host::reg_read_checked(REG_SPY_READ, read_pointer);
      if ((write_pointer - read_pointer) / 2 < SERVICE_FIRST_WORDS + SERVICE_SECOND_WORDS) begin
        Checks::check_fail($sformatf("request %0d: %0d unread spy words, fewer than one request takes", request,
                                     (write_pointer - read_pointer) / 2));
        break;
      end
      first = int'(read_pointer / 2);

      Host::host_transact('{op_block(REG_SPY + first, SERVICE_FIRST_WORDS),
                            op_block(REG_SPY + first + SERVICE_FIRST_WORDS, SERVICE_SECOND_WORDS)},
                          replies, reply, 1000);
      sent = request_end_time;
      served = reply_end_time;
      if (reply != 0 || replies.size() != 2 || replies[0].status != STATUS_DONE || replies[1].status != STATUS_DONE
          || replies[0].words.size() != SERVICE_FIRST_WORDS || replies[1].words.size() != SERVICE_SECOND_WORDS) begin
        Checks::check_fail($sformatf("request %0d: reply status %0d", request, reply));
        break;
      end
      if (served <= sent) begin
        Checks::check_fail($sformatf("request %0d: reply end %0d ps not after the request end %0d ps", request, served,
                                     sent));
        break;
      end
      foreach (replies[0].words[i]) drained.push_back(replies[0].words[i]);
      foreach (replies[1].words[i]) drained.push_back(replies[1].words[i]);
      $display("tile_tb: spy request %0d at word %0d served in %0.2f us, %0.2f MB/s", request, first,
               real'(served - sent) / 1.0e6, 1432.0 / (real'(served - sent) / 1.0e6));
      total += served - sent;
      if (served - sent > worst) worst = served - sent;
      Host::reg_write_checked(REG_SPY_READ, read_pointer + 2 * (SERVICE_FIRST_WORDS + SERVICE_SECOND_WORDS));
    end

    if (total > 0) begin
      $display("tile_tb: spy service, %0d requests, longest %0.2f us (%0.2f MB/s), mean %0.2f us, limit %0.1f us",
               service_requests, real'(worst) / 1.0e6, 1432.0 / (real'(worst) / 1.0e6),
               real'(total) / 1.0e6 / service_requests, real'(SERVICE_LIMIT_PS) / 1.0e6);
      if (worst > SERVICE_LIMIT_PS)
        Checks::check_fail($sformatf("spy request served in %0.2f us, above the limit of %0.1f us (12.8 MB/s)",
                                     real'(worst) / 1.0e6, real'(SERVICE_LIMIT_PS) / 1.0e6));
    end

    // the words drained are whole records and gap markers from the ring's start, up to a
    // record that the last request cut
    begin
      int at = 0;
      int last_start = 0;
      while (at < drained.size()) begin
        last_start = at;
        at += drained[at][31:28] == 4'hA ? 1 + int'(drained[at][7:0]) : 1;
      end
      if (at > drained.size())
        while (drained.size() > last_start) void'(drained.pop_back());
    end
    Tests::spy_check(drained, 1'b0, records, skipped);
    $display("tile_tb: spy words drained hold %0d records and %0d skipped frames", records, skipped);

    Tests::wait_streams_end();
    Checks::check_common(1, 0);
    Checks::check_exact();
    Tests::check_status_end();
  endtask

endclass
