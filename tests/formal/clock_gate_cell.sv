// the function of the kit's clock gate, which yosys cannot read from the kit's model
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_q;

  always_latch begin
    if (!CLK) begin
      open_q = ENA || SE;
    end
  end

  assign GCLK = CLK && open_q;

endmodule
