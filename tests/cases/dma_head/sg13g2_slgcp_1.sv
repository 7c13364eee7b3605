module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic latched;

  // enable latch, open while CLK is low
  always_latch begin
    if (!CLK) begin
      latched <= GATE | SCE;
    end
  end

  assign GCLK = CLK & latched;

endmodule
