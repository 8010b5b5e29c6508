module porpoise_line_input (
  input  logic         clk,
  input  logic         reset,
  input  logic [127:0] rx_data,
  input  logic         rx_valid,
  output logic [127:0] line_data,
  output logic         line_valid
);

  always_ff @(posedge clk) begin
    line_data <= rx_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= rx_valid;
    end
  end

endmodule
