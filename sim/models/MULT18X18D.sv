// behavioural model of the ECP5 MULT18X18D; the C input, shift chains and cascade are not modelled
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */
module MULT18X18D #(
  parameter REG_INPUTA_CLK = "NONE",
  parameter REG_INPUTA_CE = "CE0",
  parameter REG_INPUTA_RST = "RST0",
  parameter REG_INPUTB_CLK = "NONE",
  parameter REG_INPUTB_CE = "CE0",
  parameter REG_INPUTB_RST = "RST0",
  parameter REG_INPUTC_CLK = "NONE",
  parameter REG_INPUTC_CE = "CE0",
  parameter REG_INPUTC_RST = "RST0",
  parameter REG_PIPELINE_CLK = "NONE",
  parameter REG_PIPELINE_CE = "CE0",
  parameter REG_PIPELINE_RST = "RST0",
  parameter REG_OUTPUT_CLK = "NONE",
  parameter REG_OUTPUT_CE = "CE0",
  parameter REG_OUTPUT_RST = "RST0",
  parameter CLK0_DIV = "ENABLED",
  parameter CLK1_DIV = "ENABLED",
  parameter CLK2_DIV = "ENABLED",
  parameter CLK3_DIV = "ENABLED",
  parameter HIGHSPEED_CLK = "NONE",
  parameter GSR = "ENABLED",
  parameter CAS_MATCH_REG = "FALSE",
  parameter SOURCEB_MODE = "B_SHIFT",
  parameter MULT_BYPASS = "DISABLED",
  parameter RESETMODE = "SYNC"
) (
  input  logic A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  logic B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  logic C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  logic SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  logic CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
  input  logic SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7,
  input  logic SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
  input  logic SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7,
  input  logic SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
  output logic SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7,
  output logic SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
  output logic SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7,
  output logic SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
  output logic ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5,
  output logic ROA4, ROA3, ROA2, ROA1, ROA0,
  output logic ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5,
  output logic ROB4, ROB3, ROB2, ROB1, ROB0,
  output logic ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5,
  output logic ROC4, ROC3, ROC2, ROC1, ROC0,
  output logic P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19,
  output logic P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
  output logic SIGNEDP
);

  // register controls by name, e.g. "CLK2" picks CLK2
  function automatic logic pick(input logic [31:0] name, input logic [3:0] lines);
    case (name)
      "CLK0", "CE0", "RST0": return lines[0];
      "CLK1", "CE1", "RST1": return lines[1];
      "CLK2", "CE2", "RST2": return lines[2];
      "CLK3", "CE3", "RST3": return lines[3];
      default: return 1'b0;
    endcase
  endfunction

  logic [3:0] clocks, enables, resets;
  assign clocks = {CLK3, CLK2, CLK1, CLK0};
  assign enables = {CE3, CE2, CE1, CE0};
  assign resets = {RST3, RST2, RST1, RST0};

  logic [17:0] a_in, b_in, c_in;
  assign a_in = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  assign b_in = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  assign c_in = {C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0};

  // one optional register per stage
  logic clock_a, clock_b, clock_pipeline, clock_output;
  logic enable_a, enable_b, enable_pipeline, enable_output;
  logic reset_a, reset_b, reset_pipeline, reset_output;
  assign clock_a = pick(REG_INPUTA_CLK, clocks);
  assign clock_b = pick(REG_INPUTB_CLK, clocks);
  assign clock_pipeline = pick(REG_PIPELINE_CLK, clocks);
  assign clock_output = pick(REG_OUTPUT_CLK, clocks);
  assign enable_a = pick(REG_INPUTA_CE, enables);
  assign enable_b = pick(REG_INPUTB_CE, enables);
  assign enable_pipeline = pick(REG_PIPELINE_CE, enables);
  assign enable_output = pick(REG_OUTPUT_CE, enables);
  assign reset_a = pick(REG_INPUTA_RST, resets);
  assign reset_b = pick(REG_INPUTB_RST, resets);
  assign reset_pipeline = pick(REG_PIPELINE_RST, resets);
  assign reset_output = pick(REG_OUTPUT_RST, resets);


  logic [18:0] a_register, b_register;
  logic [18:0] a_stage, b_stage;
  logic [35:0] product, pipeline_register, pipeline_stage, output_register;
  logic signed_pipeline, signed_output;

  always @(posedge clock_a or posedge (RESETMODE == "ASYNC" && reset_a))
    if (reset_a) a_register <= '0;
    else if (enable_a) a_register <= {SIGNEDA, a_in};

  always @(posedge clock_b or posedge (RESETMODE == "ASYNC" && reset_b))
    if (reset_b) b_register <= '0;
    else if (enable_b) b_register <= {SIGNEDB, b_in};

  assign a_stage = REG_INPUTA_CLK == "NONE" ? {SIGNEDA, a_in} : a_register;
  assign b_stage = REG_INPUTB_CLK == "NONE" ? {SIGNEDB, b_in} : b_register;

  always_comb begin
    logic signed [18:0] a_wide, b_wide;
    a_wide = {a_stage[18] & a_stage[17], a_stage[17:0]};
    b_wide = {b_stage[18] & b_stage[17], b_stage[17:0]};
    product = 36'(a_wide * b_wide);
  end

  always @(posedge clock_pipeline or posedge (RESETMODE == "ASYNC" && reset_pipeline))
    if (reset_pipeline) {signed_pipeline, pipeline_register} <= '0;
    else if (enable_pipeline) {signed_pipeline, pipeline_register} <= {a_stage[18] | b_stage[18], product};

  assign pipeline_stage = REG_PIPELINE_CLK == "NONE" ? product : pipeline_register;

  always @(posedge clock_output or posedge (RESETMODE == "ASYNC" && reset_output))
    if (reset_output) {signed_output, output_register} <= '0;
    else if (enable_output)
      {signed_output, output_register} <= {REG_PIPELINE_CLK == "NONE" ? a_stage[18] | b_stage[18]
                                                                      : signed_pipeline,
                                           pipeline_stage};

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
          P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0}
    = REG_OUTPUT_CLK == "NONE" ? pipeline_stage : output_register;
  assign SIGNEDP = REG_OUTPUT_CLK != "NONE" ? signed_output
                 : REG_PIPELINE_CLK != "NONE" ? signed_pipeline : a_stage[18] | b_stage[18];

  assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5,
          ROA4, ROA3, ROA2, ROA1, ROA0} = a_stage[17:0];
  assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5,
          ROB4, ROB3, ROB2, ROB1, ROB0} = b_stage[17:0];
  assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5,
          ROC4, ROC3, ROC2, ROC1, ROC0} = c_in;
  assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7,
          SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = a_stage[17:0];
  assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7,
          SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = b_stage[17:0];

endmodule
