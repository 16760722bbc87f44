// Behavioural model of the ASAP7 ICGx1 clock gate cell for Verilator, which drops the timing checks that drive the kit view's delayed inputs.
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
