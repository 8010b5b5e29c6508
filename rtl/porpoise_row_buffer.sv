module porpoise_row_buffer (
  input  logic         clk,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic       memory_enable;
  logic [7:0] memory_address;

  assign memory_enable = read_enable | write_enable;
  assign memory_address = write_enable ? write_address : read_address;

  fakeram_256x128 u_memory (
    .clk     (clk),
    .ce_in   (memory_enable),
    .we_in   (write_enable),
    .addr_in (memory_address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // single port: the row schedule never reads and writes one buffer in a cycle
  // unknown enables before the first reset are left to the macro model's own check
  always_ff @(posedge clk) begin
    assert ((read_enable & write_enable) !== 1'b1);
  end

endmodule
