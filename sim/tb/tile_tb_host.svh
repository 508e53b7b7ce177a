// register access over the host protocol, one request at a time

class OpReply;
  logic [7:0] kind;
  logic [7:0] status;
  logic [15:0] count;
  logic [31:0] address;
  logic [31:0] data;
  logic [31:0] words[$];
endclass

localparam int STATUS_DONE = 0;
localparam int STATUS_NOT_READY = 1;
localparam int STATUS_REFUSED = 2;
localparam int STATUS_NO_REGISTER = 3;
localparam int STATUS_OUT_OF_RANGE = 4;
localparam int STATUS_NO_REPLY = -1;

host_client_t host_client = '{mac: 48'h02_00_00_00_00_10, ip: 32'hC0_A8_0A_01, port: 16'd40000};
logic [31:0] host_session = 0;
logic [31:0] host_sequence = 0;
bit host_busy = 1'b0;
int host_errors = 0;
int host_requests = 0;

class HostRequest;
  bit open;
  host_ops_t ops;
  int timeout_us;
  bit done;
  int status;
  OpReply replies[$];
endclass

HostRequest host_queue[$];
host_bytes_t host_raw_queue[$];
int host_raw_sent = 0;
bit host_raw_sending = 1'b0;
int host_completed = 0;

class Host;

  static function void host_error(string text);
    host_errors++;
    $display("%t tile_tb: host: %s", $time, text);
  endfunction

  static task host_lock();
    while (host_busy) #10ns;
    host_busy = 1'b1;
  endtask

  static task host_unlock();
    host_busy = 1'b0;
  endtask

  // waits for the reply of one request, skipping stray frames; ok is 0 on time-out
  static task host_wait_reply(input logic [7:0] command, input logic [31:0] sequence_number, output bit ok,
                              input int timeout_us);
    longint deadline;
    deadline = $time + longint'(timeout_us) * 1000000;
    ok = 1'b0;
    while (!ok && $time < deadline) begin
      bit found;
      host_reply(host_client, found, int'((deadline - $time) / 1000000) + 1);
      if (!found) break;
      if (reply_command == (command | 8'h80) && (command == HOST_OPEN || reply_session == host_session)
          && (reply_sequence == sequence_number || reply_status != 0))
        ok = 1'b1;
      else
        $display("%t tile_tb: host: stray reply command %02h session %08h sequence %0d skipped", $time,
                 reply_command, reply_session, reply_sequence);
    end
  endtask

  static function void host_parse(host_ops_t ops, output OpReply replies[$], output bit ok);
    int offset = 0;
    ok = 1'b1;
    if (reply_op_count != 16'(ops.size())) begin
      ok = 1'b0;
      return;
    end
    foreach (ops[i]) begin
      OpReply op;
      op = new;
      if (offset + 12 > reply_body.size()) begin
        ok = 1'b0;
        return;
      end
      op.kind = reply_body[offset];
      op.status = reply_body[offset + 1];
      op.count = {reply_body[offset + 2], reply_body[offset + 3]};
      op.address = reply_word(offset + 4);
      op.data = reply_word(offset + 8);
      offset += 12;
      if (op.kind == HOST_BLOCK) begin
        for (int w = 0; w < int'(op.count); w++) begin
          op.words.push_back(reply_word(offset));
          offset += 4;
        end
      end
      if (op.kind != ops[i].kind || op.address != ops[i].address)
        ok = 1'b0;
      replies.push_back(op);
    end
  endfunction


  static task host_call(HostRequest request);
    host_queue.push_back(request);
    while (!request.done) @(host_completed);
  endtask

  // a frame sent at once, without waiting for the request in progress
  static task host_raw(host_bytes_t frame);
    host_raw_queue.push_back(frame);
    while (host_raw_queue.size() != 0 || host_raw_sending) @(host_raw_sent);
  endtask

  static task host_open(output bit ok, input int timeout_us = 50);
    HostRequest request;
    request = new;
    request.open = 1'b1;
    request.timeout_us = timeout_us;
    Host::host_call(request);
    ok = request.status == 0;
  endtask

  // one transact request; status is the reply status, or STATUS_NO_REPLY
  static task host_transact(input host_ops_t ops, output OpReply replies[$], output int status,
                            input int timeout_us = 100);
    HostRequest request;
    request = new;
    request.open = 1'b0;
    request.ops = ops;
    request.timeout_us = timeout_us;
    Host::host_call(request);
    status = request.status;
    replies = request.replies;
  endtask

  static task reg_access(input host_op_t op, output logic [31:0] data, output int status,
                         input int timeout_us = 100);
    OpReply replies[$];
    int reply;
    Host::host_transact('{op}, replies, reply, timeout_us);
    data = 32'hDEAD_BEEF;
    if (reply != 0) begin
      status = STATUS_NO_REPLY;
      Host::host_error($sformatf("request for %08h: reply status %0d", op.address, reply));
    end else begin
      status = replies[0].status;
      data = replies[0].data;
    end
  endtask

  static task reg_read(input logic [31:0] address, output logic [31:0] data, output int status);
    Host::reg_access(op_read(address), data, status);
  endtask

  static task reg_write(input logic [31:0] address, input logic [31:0] data, output int status);
    logic [31:0] echo;
    Host::reg_access(op_write(address, data), echo, status);
  endtask

  // writes that must be carried out
  static task reg_write_checked(input logic [31:0] address, input logic [31:0] data);
    int status;
    Host::reg_write(address, data, status);
    if (status != STATUS_DONE)
      Host::host_error($sformatf("write %08h = %08h: status %0d", address, data, status));
  endtask

  static task reg_read_checked(input logic [31:0] address, output logic [31:0] data);
    int status;
    Host::reg_read(address, data, status);
    if (status != STATUS_DONE)
      Host::host_error($sformatf("read %08h: status %0d", address, status));
  endtask

endclass

// One process sends every request, so that the host tasks are expanded once. It runs in
// module scope, like every process that drives the tile's pins.
task automatic host_server();
  forever begin
    HostRequest request;
    bit ok;
    logic [31:0] number;
    while (host_queue.size() == 0) #10ns;
    request = host_queue.pop_front();
    Host::host_lock();
    if (request.open) begin
      host_send(host_udp_frame(host_client, HOST_TILE_MAC, HOST_TILE_IP, HOST_TILE_PORT,
                               host_request(HOST_OPEN, 0, 0, request.ops), 0));
      Host::host_wait_reply(HOST_OPEN, 0, ok, request.timeout_us);
      request.status = ok ? reply_status : STATUS_NO_REPLY;
      if (ok && reply_status == 0) begin
        host_session = reply_session;
        host_sequence = 0;
      end
    end else begin
      number = host_sequence + 1;
      host_requests++;
      host_send(host_udp_frame(host_client, HOST_TILE_MAC, HOST_TILE_IP, HOST_TILE_PORT,
                               host_request(HOST_TRANSACT, host_session, number, request.ops), 0));
      Host::host_wait_reply(HOST_TRANSACT, number, ok, request.timeout_us);
      request.status = ok ? reply_status : STATUS_NO_REPLY;
      if (ok && reply_status == 0) begin
        host_sequence = number;
        Host::host_parse(request.ops, request.replies, ok);
        if (!ok) Host::host_error("reply operations do not match the request");
      end
    end
    Host::host_unlock();
    request.done = 1'b1;
    host_completed++;
  end
endtask

task automatic host_raw_sender();
  forever begin
    host_bytes_t frame;
    while (host_raw_queue.size() == 0) #10ns;
    frame = host_raw_queue.pop_front();
    host_raw_sending = 1'b1;
    host_send(frame);
    host_raw_sending = 1'b0;
    host_raw_sent++;
  end
endtask
