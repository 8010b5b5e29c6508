// MATCH_UNITS is given by tests/xcheck/run: the value with which synthesis builds the block
module porpoise_fec_xcheck #(
  parameter int MATCH_UNITS = 0
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_HALF_PERIOD = 0.5ns;
  localparam realtime FABRIC_HALF_PERIOD = 2.0ns;
  localparam realtime FABRIC_PHASE = 1.37ns;
  localparam realtime RESET_TIME = 64ns;
  localparam int RESET_SEEN_EDGE = 2;
  localparam int KNOWN_FROM_EDGE = 3;
  localparam int SETTLE_CORE_CYCLES = 700;
  localparam int ACCESS_TIMEOUT = 200;
  localparam int REPORT_LIMIT = 10;
  localparam logic [3:0] OPCODE_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_READ = 4'd2;
  localparam logic [31:0] ID_VALUE = 32'h5046_4543;
  localparam logic [31:0] CONFIG_VALUE = (32'd580 << 16) | (32'd4 << 8) | 32'(MATCH_UNITS);
  localparam logic [31:0] UNIT_SET = (32'd1 << MATCH_UNITS) - 32'd1;
  localparam logic [11:0] FIRST_UNMAPPED_UNIT = 12'h100 + 12'(8 * MATCH_UNITS);

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic [127:0] rx_data = '0;
  logic         rx_valid = 1'b0;
  logic [127:0] dec_data;
  logic         dec_valid;
  logic [1:0]   dec_row;
  logic [7:0]   dec_word;
  logic [7:0]   dec_mfas;
  logic         dec_locked;
  logic [15:0]  dec_corrected;
  logic [15:0]  dec_uncorrectable;
  logic         trig_fire;
  logic [31:0]  ctl_in_data = '0;
  logic         ctl_in_valid = 1'b0;
  logic         ctl_in_last = 1'b0;
  logic         ctl_in_ready;
  logic [31:0]  ctl_out_data;
  logic         ctl_out_valid;
  logic         ctl_out_last;
  logic         ctl_out_ready = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  porpoise_fec #(
    .MATCH_UNITS (MATCH_UNITS)
  ) dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_rst_n),
    .rx_data           (rx_data),
    .rx_valid          (rx_valid),
    .dec_data          (dec_data),
    .dec_valid         (dec_valid),
    .dec_row           (dec_row),
    .dec_word          (dec_word),
    .dec_mfas          (dec_mfas),
    .dec_locked        (dec_locked),
    .dec_corrected     (dec_corrected),
    .dec_uncorrectable (dec_uncorrectable),
    .trig_fire         (trig_fire),
    .ctl_in_data       (ctl_in_data),
    .ctl_in_valid      (ctl_in_valid),
    .ctl_in_last       (ctl_in_last),
    .ctl_in_ready      (ctl_in_ready),
    .ctl_out_data      (ctl_out_data),
    .ctl_out_valid     (ctl_out_valid),
    .ctl_out_last      (ctl_out_last),
    .ctl_out_ready     (ctl_out_ready),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // clocks, asynchronous to each other
  always #(CORE_HALF_PERIOD) core_clk = !core_clk;

  initial begin
    #(FABRIC_PHASE);
    forever #(FABRIC_HALF_PERIOD) fabric_clk = !fabric_clk;
  end

  // failures
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("xcheck: error at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // control outputs, sampled mid-cycle from the third edge of their clock on
  int core_edges = 0;
  int fabric_edges = 0;
  int core_samples = 0;
  int fabric_samples = 0;

  always @(posedge core_clk) core_edges++;
  always @(posedge fabric_clk) fabric_edges++;

  always @(negedge core_clk) begin
    if (core_edges >= KNOWN_FROM_EDGE) begin
      core_samples++;
      if ($isunknown(dec_valid)) fail($sformatf("dec_valid is %b", dec_valid));
      if ($isunknown(dec_locked)) fail($sformatf("dec_locked is %b", dec_locked));
      if ($isunknown(trig_fire)) fail($sformatf("trig_fire is %b", trig_fire));
      if ($isunknown(scan_out)) fail($sformatf("scan_out is %b", scan_out));
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_edges >= KNOWN_FROM_EDGE) begin
      fabric_samples++;
      if ($isunknown(ctl_in_ready)) fail($sformatf("ctl_in_ready is %b", ctl_in_ready));
      if ($isunknown(ctl_out_valid)) fail($sformatf("ctl_out_valid is %b", ctl_out_valid));
      if ($isunknown(ctl_out_last)) fail($sformatf("ctl_out_last is %b", ctl_out_last));
      if (ctl_out_valid === 1'b1 && $isunknown(ctl_out_data)) fail($sformatf("ctl_out_data is %h while valid", ctl_out_data));
    end
  end

  // a gate whose enable lacks the reset passes unknown edges that still reset its registers
  // here, so the outputs alone would not show it; every gate is therefore checked to be open
  // while both synchronized resets are asserted
  `include "clock_gates.svh"

  logic released = 1'b0;
  int   gate_samples = 0;

  always @(negedge core_clk) begin
    if (core_edges >= RESET_SEEN_EDGE && fabric_edges >= RESET_SEEN_EDGE && !released) begin
      gate_samples++;
      for (int g = 0; g < CLOCK_GATES; g++) begin
        if (gate_enable[g] !== 1'b1) fail($sformatf("%s enable is %b in reset", gate_name[g], gate_enable[g]));
      end
    end
  end

  // random line data with rx_valid low, random request data with ctl_in_valid low
  always @(negedge core_clk) begin
    rx_data <= {$urandom, $urandom, $urandom, $urandom};
  end

  logic sending = 1'b0;

  always @(posedge fabric_clk) begin
    if (!sending) begin
      ctl_in_data <= $urandom;
      ctl_in_last <= $urandom;
    end
  end

  // response words
  logic [31:0] response [$];
  logic        response_last [$];

  always @(posedge fabric_clk) begin
    if (ctl_out_valid === 1'b1 && ctl_out_ready) begin
      response.push_back(ctl_out_data);
      response_last.push_back(ctl_out_last);
    end
  end

  task automatic send(input logic [31:0] data, input logic last);
    int waited;
    sending = 1'b1;
    @(negedge fabric_clk);
    ctl_in_data <= data;
    ctl_in_last <= last;
    ctl_in_valid <= 1'b1;
    waited = 0;
    do begin
      @(posedge fabric_clk);
      waited++;
    end while (ctl_in_ready !== 1'b1 && waited < ACCESS_TIMEOUT);
    if (waited >= ACCESS_TIMEOUT) begin
      fail($sformatf("request word %h not taken", data));
    end
    ctl_in_valid <= 1'b0;
    sending = 1'b0;
  endtask

  // header is the response header expected, words 2 for a header and a data word, 1 for a header alone
  task automatic expect_response(input logic [31:0] header, input int words, output logic [31:0] data);
    int waited;
    waited = 0;
    while (response.size() < words && waited < ACCESS_TIMEOUT) begin
      @(posedge fabric_clk);
      waited++;
    end
    data = 'x;
    if (response.size() < words) begin
      fail($sformatf("no response to request %h", header));
    end else begin
      if (response[0] !== header) fail($sformatf("response header %h, expected %h", response[0], header));
      if (response_last[0] !== (words == 1)) fail($sformatf("response header last is %b", response_last[0]));
      if (words == 2) begin
        data = response[1];
        if ($isunknown(data)) fail($sformatf("read data %h from address %h", data, header[11:0]));
        if (response_last[1] !== 1'b1) fail($sformatf("response data last is %b", response_last[1]));
      end
    end
    response.delete();
    response_last.delete();
  endtask

  int accesses = 0;

  task automatic read_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] header;
    logic [31:0] data;
    header = {OPCODE_READ, 4'd0, 8'(accesses), 4'd0, address};
    accesses++;
    send(header, 1'b1);
    expect_response(header, 2, data);
    if (!$isunknown(data) && data !== expected) fail($sformatf("address %h reads %h, expected %h", address, data, expected));
  endtask

  // unmapped: status 1, no data word
  task automatic read_unmapped(input logic [11:0] address);
    logic [31:0] header;
    logic [31:0] data;
    header = {OPCODE_READ, 4'd0, 8'(accesses), 4'd0, address};
    accesses++;
    send(header, 1'b1);
    expect_response({header[31:28], 4'd1, header[23:0]}, 1, data);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] header;
    logic [31:0] data;
    header = {OPCODE_WRITE, 4'd0, 8'(accesses), 4'd0, address};
    accesses++;
    send(header, 1'b0);
    send(value, 1'b1);
    expect_response(header, 1, data);
  endtask

  // reset, then a few accesses across the register map, which has MATCH_UNITS units
  initial begin
    if (MATCH_UNITS < 4 || MATCH_UNITS > 12) fail($sformatf("MATCH_UNITS is %0d, not 4 to 12", MATCH_UNITS));
    #(RESET_TIME);
    released = 1'b1;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;

    read_register(12'h000, ID_VALUE);
    read_register(12'h001, CONFIG_VALUE);
    read_register(12'h002, 32'd0);
    for (int c = 3; c <= 5; c++) begin
      read_register(12'(c), 32'd0);
    end
    for (int r = 'h10; r <= 'h14; r++) begin
      read_register(12'(r), 32'd0);
    end
    for (int r = 0; r < 6; r++) begin
      read_register(12'h100 + 12'(r), 32'd0);
      read_register(12'h100 + 12'(8 * (MATCH_UNITS - 1) + r), 32'd0);
      read_unmapped(FIRST_UNMAPPED_UNIT + 12'(r));
    end
    write_register(12'h011, 32'h0000_0FFF);
    read_register(12'h011, UNIT_SET);
    write_register(12'h011, 32'd0);
    read_register(12'h011, 32'd0);
    write_register(12'h010, 32'h0000_0301);
    read_register(12'h002, 32'h0000_0002);
    read_register(12'h010, 32'h0000_0301);
    write_register(12'h010, 32'd0);
    read_register(12'h002, 32'd0);

    // past the decoder latency, so that anything held in the pipeline reaches the outputs
    repeat (SETTLE_CORE_CYCLES) @(posedge core_clk);

    if (core_samples == 0 || fabric_samples == 0 || gate_samples == 0) fail("no samples taken");
    if (errors == 0) begin
      $display("xcheck: pass, no unknown control output in %0d core and %0d fabric samples, %0d clock gates open in %0d reset samples, %0d accesses answered",
               core_samples, fabric_samples, CLOCK_GATES, gate_samples, accesses);
    end else begin
      $display("xcheck: fail, %0d errors in %0d core, %0d fabric and %0d reset samples, %0d accesses",
               errors, core_samples, fabric_samples, gate_samples, accesses);
    end
    $finish;
  end

endmodule
