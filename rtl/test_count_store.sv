module test_count_store (
  input  logic clock_link,
  input  logic [79:0] offers,
  output logic [3:0] take,

  input  logic clock_core,
  input  logic snapshot,
  input  logic [1:0] snapshot_link,
  output logic snapshot_done,
  input  logic [3:0] read_word,
  output logic [16:0] read_data = '0
);

  // Words 0 to 7 of link i are at 8 i: the characters in 16-bit parts (word 2 bits 39:32),
  // the bit errors (word 4 bit 16 is set once they saturate), the losses of lock, the
  // drops and the flags. The snapshot from 32 on holds the low half of TEST_COUNT word k
  // at 32 + 2 k and the high half at 33 + 2 k. The high halves that are always zero are
  // never written. Everything is cleared at configuration only.
  (* ram_style = "block" *) logic [16:0] memory [48];

  initial
    for (int i = 0; i < 48; i++) memory[i] = '0;

  // The round visits every link for nine slots of three cycles and carries no reset, so
  // a link reset never loses a pending count. Slot s reads word s in its first cycle and
  // writes word s - 1 in its second, and in the third also to the snapshot when the visit
  // takes one.
  /* verilator lint_off PROCASSINIT */
  logic [1:0] link = '0;
  logic [3:0] slot = '0;
  logic [1:0] phase = '0;
  (* async_reg = "true" *) logic [1:0] request_seen = '0;
  logic copy = 1'b0;
  logic copied = 1'b0;
  /* verilator lint_on PROCASSINIT */

  logic visit_end;

  assign visit_end = phase == 2'd2 && slot == 4'd8;

  always_ff @(posedge clock_link) begin
    phase <= phase == 2'd2 ? 2'd0 : phase + 2'd1;
    if (phase == 2'd2) begin
      slot <= slot == 4'd8 ? 4'd0 : slot + 4'd1;
      if (slot == 4'd8)
        link <= link + 2'd1;
    end
  end

  // a link is taken in the last cycle of the visit before its own
  for (genvar l = 0; l < 4; l++) begin : takes
    assign take[l] = visit_end && link == 2'(l - 1);
  end

  // snapshot requests
  // The link of a request is steady while the request is up. The next whole visit of that
  // link writes the snapshot, and done follows until the request falls.
  always_ff @(posedge clock_link) begin
    request_seen <= {request_seen[0], snapshot};
    if (visit_end) begin
      if (copy)
        copied <= 1'b1;
      copy <= request_seen[1] && !copied && link + 2'd1 == snapshot_link;
    end
    if (!request_seen[1])
      copied <= 1'b0;
  end

  // pending counts of the next link, from the one offer that is not zero
  logic [19:0] offer;
  /* verilator lint_off PROCASSINIT */
  logic taken = 1'b0;
  logic [5:0] take_characters = '0;
  logic [7:0] take_errors = '0;
  logic [1:0] take_losses = '0;
  logic [1:0] take_flags = '0;
  logic take_drops = 1'b0;
  logic take_clear = 1'b0;
  /* verilator lint_on PROCASSINIT */

  assign offer = offers[19:0] | offers[39:20] | offers[59:40] | offers[79:60];

  always_ff @(posedge clock_link) begin
    taken <= take != 0;
    if (taken)
      {take_clear, take_flags, take_drops, take_losses, take_errors, take_characters} <= offer;
  end

  // read, add, write
  logic [5:0] address;
  logic [16:0] memory_out = '0;
  logic [16:0] sum;
  logic [15:0] addend;
  logic [2:0] word;
  logic [3:0] half;
  logic [16:0] stored = '0, write_data = 17'h0ffff;
  logic carry = 1'b0, write;

  always_comb begin
    case (word)
      3'd3: half = 4'd4;
      3'd4: half = 4'd5;
      3'd5: half = 4'd6;
      3'd6: half = 4'd8;
      3'd7: half = 4'd10;
      default: half = {1'b0, word};
    endcase
  end

  assign word = 3'(slot - 4'd1);
  assign address = phase == 2'd0 ? {1'b0, link, slot[2:0]} : phase == 2'd1 ? {1'b0, link, word} : {2'b10, half};
  assign write = slot != 0 && (phase == 2'd1 || (phase == 2'd2 && copy));

  always_ff @(posedge clock_link) begin
    if (write)
      memory[address] <= write_data;
    if (phase == 2'd0)
      memory_out <= memory[address];
  end

  // a cleared link adds to zero, and word 7 takes the flags alone
  always_ff @(posedge clock_link)
    if (take_clear || slot == 4'd7)
      stored <= '0;
    else if (phase == 2'd1)
      stored <= memory_out;

  always_comb begin
    case (slot[2:0])
      3'd0: addend = 16'(take_characters);
      3'd3: addend = 16'(take_errors);
      3'd5: addend = 16'(take_losses);
      3'd6: addend = 16'(take_drops);
      3'd7: addend = 16'(take_flags);
      default: addend = 16'(carry);
    endcase
  end

  assign sum = {1'b0, stored[15:0]} + {1'b0, addend};

  // Losses and drops saturate at 16 bits. The bit errors keep a saturated flag, and the
  // TEST_COUNT reader gives all ones while it is set. Word 2 wraps at 8 bits.
  logic saturate;

  assign saturate = phase == 2'd2 && (slot == 4'd5 || slot == 4'd6) && sum[16];

  always_ff @(posedge clock_link) begin
    if (phase == 2'd2) begin
      carry <= sum[16];
      write_data[16] <= slot == 4'd4 && (stored[16] || sum[16]);
    end
    if (saturate)
      write_data[15:0] <= '1;
    else if (phase == 2'd2)
      write_data[15:0] <= {sum[15:9], sum[8] && slot != 4'd2, sum[7:0]};
  end

  // core side
  (* async_reg = "true" *) logic [1:0] done_seen = '0;
  logic [5:0] read_address = 6'h20;

  always_ff @(posedge clock_core) begin
    done_seen <= {done_seen[0], copied};
    read_address <= {2'b10, read_word};
    read_data <= memory[read_address];
  end

  assign snapshot_done = done_seen[1];

endmodule
