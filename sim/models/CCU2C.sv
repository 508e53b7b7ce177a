`timescale 1ps/1ps
/* verilator lint_off WIDTHEXPAND */
module CCU2C #(
  parameter logic [15:0] INIT0 = 16'h0000,
  parameter logic [15:0] INIT1 = 16'h0000,
  parameter INJECT1_0 = "YES",
  parameter INJECT1_1 = "YES"
) (
  input  wire CIN,
  input  wire A0,
  input  wire B0,
  input  wire C0,
  input  wire D0,
  input  wire A1,
  input  wire B1,
  input  wire C1,
  input  wire D1,
  output wire S0,
  output wire S1,
  output wire COUT
);

  // Each half is a LUT4 whose output is the propagate term. The generate term is the
  // two-input function of A and B held in the lowest four INIT bits. The carry passes
  // when the half propagates and is replaced by the generate term otherwise. With
  // INJECT1 set to "YES" the half neither adds the incoming carry nor generates one.
  wire propagate0, propagate1;
  wire generate0, generate1;
  wire carry1;

  LUT4 #(.INIT(INIT0)) lut0 (.A(A0), .B(B0), .C(C0), .D(D0), .Z(propagate0));
  LUT4 #(.INIT(INIT1)) lut1 (.A(A1), .B(B1), .C(C1), .D(D1), .Z(propagate1));

  LUT4 #(.INIT({12'h000, INIT0[3:0]})) half_lut0 (.A(A0), .B(B0), .C(1'b0), .D(1'b0), .Z(generate0));
  LUT4 #(.INIT({12'h000, INIT1[3:0]})) half_lut1 (.A(A1), .B(B1), .C(1'b0), .D(1'b0), .Z(generate1));

  localparam bit INJECT0 = INJECT1_0 == "YES";
  localparam bit INJECT1 = INJECT1_1 == "YES";

  assign S0 = propagate0 ^ (INJECT0 ? 1'b0 : CIN);
  assign carry1 = propagate0 ? CIN : (INJECT0 ? 1'b0 : generate0);

  assign S1 = propagate1 ^ (INJECT1 ? 1'b0 : carry1);
  assign COUT = propagate1 ? carry1 : (INJECT1 ? 1'b0 : generate1);

endmodule
