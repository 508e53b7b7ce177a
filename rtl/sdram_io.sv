module sdram_io (
  input  logic clock,
  input  logic clock_pin,

  input  logic cke,
  input  logic cs_n,
  input  logic ras_n,
  input  logic cas_n,
  input  logic we_n,
  input  logic [1:0] ba,
  input  logic [12:0] a,
  input  logic [1:0] dqm,
  input  logic [15:0] dq_out,
  input  logic dq_enable,
  output logic [15:0] dq_in,

  output logic sdram_clk,
  output logic sdram_cke,
  output logic sdram_cs_n,
  output logic sdram_ras_n,
  output logic sdram_cas_n,
  output logic sdram_we_n,
  output logic [1:0] sdram_ba,
  output logic [12:0] sdram_a,
  output logic [1:0] sdram_dqm,
  inout  wire  [15:0] sdram_dq
);

  // clock pin from the phase-shifted clock
  ODDRX1F clock_out (.D0(1'b1), .D1(1'b0), .SCLK(clock_pin), .RST(1'b0), .Q(sdram_clk));

  // command, address and data leave from the I/O registers so their clock-to-pad is fixed
  localparam int OUTPUTS = 1 + 1 + 1 + 1 + 1 + 2 + 13 + 2;
  logic [OUTPUTS-1:0] command_bits;
  logic [OUTPUTS-1:0] command_pins;

  assign command_bits = {cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm};
  assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm} = command_pins;

  for (genvar i = 0; i < OUTPUTS; i++) begin : command_out
    ODDRX1F register (.D0(command_bits[i]), .D1(command_bits[i]), .SCLK(clock), .RST(1'b0), .Q(command_pins[i]));
  end

  // data lines
  logic [15:0] data_pins;
  logic [15:0] rising;
  // the data is single rate; the falling-edge samples of the input registers are unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] falling;
  /* verilator lint_on UNUSEDSIGNAL */
  logic enable_pins = 1'b0;

  always_ff @(posedge clock) enable_pins <= dq_enable;

  for (genvar i = 0; i < 16; i++) begin : data
    ODDRX1F data_out (.D0(dq_out[i]), .D1(dq_out[i]), .SCLK(clock), .RST(1'b0), .Q(data_pins[i]));
    assign sdram_dq[i] = enable_pins ? data_pins[i] : 1'bz;
    IDDRX1F data_capture (.D(sdram_dq[i]), .SCLK(clock), .RST(1'b0), .Q0(rising[i]), .Q1(falling[i]));
  end

  assign dq_in = rising;

endmodule
