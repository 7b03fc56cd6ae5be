// ==========================================================================
// asap7_sequential.sv
// Scan flop and clock gate models of ASAP7
// ==========================================================================

// Liberty describes the clock gate by a state table, which the model
// generator does not read. The scan flops are written here as well, so that
// the cell under test in the scan simulation does not rest on the generator.

// --------------------------------------------------------------------------
// Clock gates
// --------------------------------------------------------------------------

module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK)
      enable <= ENA | SE;
  end

  assign GCLK = CLK & enable;

endmodule

module ICGx1_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK)
      enable <= ENA | SE;
  end

  assign GCLK = CLK & enable;

endmodule

module ICGx4_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK)
      enable <= ENA | SE;
  end

  assign GCLK = CLK & enable;

endmodule

// --------------------------------------------------------------------------
// Scan flops
// --------------------------------------------------------------------------

// Only QN is brought out, so the captured bit appears inverted.

module SDFHx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  input  logic SE,
  input  logic SI,
  output logic QN
);

  logic state;

  always_ff @(posedge CLK)
    state <= SE ? SI : D;

  assign QN = ~state;

endmodule

module SDFHx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  input  logic SE,
  input  logic SI,
  output logic QN
);

  logic state;

  always_ff @(posedge CLK)
    state <= SE ? SI : D;

  assign QN = ~state;

endmodule

module SDFHx3_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  input  logic SE,
  input  logic SI,
  output logic QN
);

  logic state;

  always_ff @(posedge CLK)
    state <= SE ? SI : D;

  assign QN = ~state;

endmodule

module SDFHx4_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  input  logic SE,
  input  logic SI,
  output logic QN
);

  logic state;

  always_ff @(posedge CLK)
    state <= SE ? SI : D;

  assign QN = ~state;

endmodule

module SDFHx1_ASAP7_75t_SL (
  input  logic CLK,
  input  logic D,
  input  logic SE,
  input  logic SI,
  output logic QN
);

  logic state;

  always_ff @(posedge CLK)
    state <= SE ? SI : D;

  assign QN = ~state;

endmodule

module SDFHx2_ASAP7_75t_SL (
  input  logic CLK,
  input  logic D,
  input  logic SE,
  input  logic SI,
  output logic QN
);

  logic state;

  always_ff @(posedge CLK)
    state <= SE ? SI : D;

  assign QN = ~state;

endmodule

module SDFHx3_ASAP7_75t_SL (
  input  logic CLK,
  input  logic D,
  input  logic SE,
  input  logic SI,
  output logic QN
);

  logic state;

  always_ff @(posedge CLK)
    state <= SE ? SI : D;

  assign QN = ~state;

endmodule

module SDFHx4_ASAP7_75t_SL (
  input  logic CLK,
  input  logic D,
  input  logic SE,
  input  logic SI,
  output logic QN
);

  logic state;

  always_ff @(posedge CLK)
    state <= SE ? SI : D;

  assign QN = ~state;

endmodule
