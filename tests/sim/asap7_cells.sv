// Behavioral models of the ASAP7 cells that the RTL instantiates, for simulation only

// Clock gate: the enable latch is open while CLK is low
module ICGx2_ASAP7_75t_L (
  input logic CLK,
  input logic ENA,
  input logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
