module scan_lists (
  input  logic clock,
  input  logic reset,
  input  logic clear,
  input  logic entry_valid,
  output logic entry_ready,
  input  logic [52:0] entry,
  output logic idle,
  output logic [7:0] full,
  output logic [7:0][19:0] tail,
  input  logic send,
  output logic sent,
  output logic candidate_valid,
  input  logic candidate_ready,
  output logic [56:0] candidate_data
);

  typedef enum logic [1:0] {WAIT, INSERT, SEND, LAST} state_t;
  state_t state;

  // eight entries per plane, strongest first: count, y, x, x16, y16, r16
  logic [49:0] list [64];
  logic [5:0] read_address, write_address;
  logic [49:0] list_entry;
  logic list_write;
  logic [49:0] list_in;
  logic [3:0] size [8];
  logic [6:0] total;

  always_ff @(posedge clock)
    if (list_write)
      list[write_address] <= list_in;
  assign list_entry = list[read_address];

  // insertion, one list entry per cycle
  // Entry k + 1 is read into head while entry k is compared, and the list size is taken
  // when the insertion starts, so that the compare runs from registers only.
  logic [2:0] plane;
  logic [3:0] index;
  logic [3:0] limit;
  logic [49:0] fresh, head, carry;
  logic moving;
  logic stronger;

  // weakest entry of every list, so that a weaker candidate of a full list can be dropped
  // before it is refined
  always_ff @(posedge clock)
    if (list_write && write_address[2:0] == 3'd7)
      tail[plane] <= list_in[49:30];

  always_comb
    for (int p = 0; p < 8; p++)
      full[p] = size[p] == 4'd8;

  function automatic logic [19:0] key(input logic [19:0] value);
    key = {value[19:12], ~value[11:0]};
  endfunction

  assign stronger = key(fresh[49:30]) > key(head[49:30]);
  assign entry_ready = state == WAIT && !send;
  assign idle = state == WAIT;

  always_comb begin
    case (state)
      WAIT: read_address = {entry[52:50], 3'd0};
      INSERT: read_address = {plane, 3'(index + 4'd1)};
      default: read_address = {plane, index[2:0]};
    endcase
    write_address = {plane, index[2:0]};
    list_in = moving ? carry : fresh;
    list_write = 1'b0;
    if (state == INSERT)
      if (index != limit)
        list_write = moving || stronger;
      else
        list_write = limit != 4'd8;
  end

  // output
  logic [6:0] remaining;

  always_ff @(posedge clock) begin
    sent <= 1'b0;
    if (candidate_ready)
      candidate_valid <= 1'b0;
    if (reset) begin
      state <= WAIT;
      candidate_valid <= 1'b0;
      for (int p = 0; p < 8; p++)
        size[p] <= '0;
      total <= '0;
    end else begin
      if (clear) begin
        for (int p = 0; p < 8; p++)
          size[p] <= '0;
        total <= '0;
      end
      case (state)
        WAIT:
          if (send) begin
            plane <= '0;
            index <= '0;
            remaining <= total;
            state <= SEND;
          end else if (entry_valid) begin
            plane <= entry[52:50];
            fresh <= entry[49:0];
            head <= list_entry;
            limit <= size[entry[52:50]];
            moving <= 1'b0;
            index <= '0;
            state <= INSERT;
          end
        INSERT:
          if (index != limit) begin
            if (moving || stronger) begin
              carry <= head;
              moving <= 1'b1;
            end
            head <= list_entry;
            index <= index + 4'd1;
          end else begin
            if (limit != 4'd8) begin
              size[plane] <= limit + 4'd1;
              total <= total + 7'd1;
            end
            state <= WAIT;
          end
        SEND:
          if (!candidate_valid || candidate_ready) begin
            if (remaining == '0) begin
              candidate_valid <= 1'b1;
              candidate_data <= {2'b11, 55'd0};
              state <= LAST;
            end else if (index < size[plane]) begin
              candidate_valid <= 1'b1;
              candidate_data <= {remaining == 7'd1, 1'b0, plane, list_entry[35:30],
                                 list_entry[41:36], list_entry[49:42], 2'b00, list_entry[29:0]};
              remaining <= remaining - 7'd1;
              index <= index + 4'd1;
              if (remaining == 7'd1)
                state <= LAST;
            end else begin
              plane <= plane + 3'd1;
              index <= '0;
            end
          end
        LAST:
          if (candidate_ready) begin
            sent <= 1'b1;
            state <= WAIT;
          end
      endcase
    end
  end

endmodule
