module eth_mac_tx (
  input  logic       clock,
  input  logic       reset,
  input  logic       data_valid,
  output logic       data_ready = 1'b0,
  input  logic [7:0] data,
  input  logic       data_last,
  output logic [7:0] tx_data = '0,
  output logic       tx_enable = 1'b0,
  output logic       idle
);
  localparam int MINIMUM_BYTES = 60;
  localparam int GAP_BYTES = 12;

  typedef enum logic [2:0] {IDLE, PREAMBLE, PAYLOAD, PAD, FCS, GAP} state_t;
  (* fsm_encoding = "auto" *) state_t state = IDLE;
  logic [5:0] count = '0;
  logic [31:0] crc = '1, crc_next;
  logic [7:0] held = '0;
  logic held_last = 1'b0;
  // set once the byte in PAYLOAD is the sixtieth or a later one
  logic long_enough = 1'b0;

  // Each byte is taken one cycle before it is sent, so the fcs sees only registers. The source
  // must present a byte in every cycle from the start frame delimiter to the last byte.
  logic taking;

  assign taking = (state == PREAMBLE && count == 6'd7) || (state == PAYLOAD && !held_last);
  assign idle = state == IDLE;

  // data_ready equals taking, one register instead of a decode on the way to the enables
  always_ff @(posedge clock)
    if (data_ready) begin
      held <= data;
      held_last <= data_last;
    end else if (state == PAYLOAD && held_last)
      held <= 8'h00;

  // held is cleared after the last byte, so the padding enters the fcs as zeros without a gate
  eth_crc32 fcs (.crc_in(crc), .data(held), .crc_out(crc_next));

  always_ff @(posedge clock) begin
    if (reset) begin
      state <= IDLE;
      count <= '0;
      crc <= '1;
      long_enough <= 1'b0;
      data_ready <= 1'b0;
      tx_data <= '0;
      tx_enable <= 1'b0;
    end else begin
      // registered ready, high in exactly the cycles in which taking is high
      data_ready <= (state == PREAMBLE && count == 6'd6) || (taking && !data_last);

      case (state)
        IDLE: begin
          tx_enable <= 1'b0;
          tx_data <= 8'h00;
          count <= '0;
          if (data_valid)
            state <= PREAMBLE;
        end

        PREAMBLE: begin
          tx_enable <= 1'b1;
          tx_data <= count == 6'd7 ? 8'hD5 : 8'h55;
          count <= count + 6'd1;
          crc <= '1;
          if (count == 6'd7) begin
            state <= PAYLOAD;
            count <= '0;
            long_enough <= 1'b0;
          end
        end

        PAYLOAD: begin
          tx_data <= held;
          crc <= crc_next;
          if (count != 6'd63)
            count <= count + 6'd1;
          if (count == 6'(MINIMUM_BYTES - 2))
            long_enough <= 1'b1;
          if (held_last) begin
            state <= PAD;
            if (long_enough) begin
              state <= FCS;
              count <= '0;
            end
          end
        end

        PAD: begin
          tx_data <= 8'h00;
          crc <= crc_next;
          count <= count + 6'd1;
          if (count == 6'(MINIMUM_BYTES - 1)) begin
            state <= FCS;
            count <= '0;
          end
        end

        FCS: begin
          tx_data <= ~crc[7:0];
          crc <= {8'h00, crc[31:8]};
          count <= count + 6'd1;
          if (count == 6'd3) begin
            state <= GAP;
            count <= '0;
          end
        end

        GAP: begin
          tx_enable <= 1'b0;
          tx_data <= 8'h00;
          count <= count + 6'd1;
          if (count == 6'(GAP_BYTES - 1))
            state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end
endmodule
