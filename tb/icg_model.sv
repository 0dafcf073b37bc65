// Four-state model of the kit's clock-gating cell for Icarus runs.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  // The latch starts closed, and while it holds X no edge passes. Icarus
  // would otherwise clock the flops behind it on a 0 to X edge and reset
  // them, which hides a gate that reset does not force open.
  logic open_latch = 1'b0;

  always_latch begin
    if (!CLK) begin
      open_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & (open_latch === 1'b1);

endmodule
