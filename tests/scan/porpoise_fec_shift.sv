`timescale 1ns/1ps

module porpoise_fec_shift;

`include "chains.svh"

  localparam realtime PERIOD = 10ns;
  localparam int PORTS = 9;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  wire [PORTS-1:0] scan_out;

  wire ctl_in_ready;
  wire [31:0] ctl_out_data;
  wire ctl_out_valid;
  wire ctl_out_last;
  wire [127:0] dec_data;
  wire dec_valid;
  wire [1:0] dec_row;
  wire [7:0] dec_word;
  wire [7:0] dec_mfas;
  wire dec_locked;
  wire [15:0] dec_corrected;
  wire [15:0] dec_uncorrectable;
  wire trig_fire;

  porpoise_fec dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(1'b1),
    .rx_data(128'd0),
    .rx_valid(1'b0),
    .dec_data(dec_data),
    .dec_valid(dec_valid),
    .dec_row(dec_row),
    .dec_word(dec_word),
    .dec_mfas(dec_mfas),
    .dec_locked(dec_locked),
    .dec_corrected(dec_corrected),
    .dec_uncorrectable(dec_uncorrectable),
    .trig_fire(trig_fire),
    .ctl_in_data(32'd0),
    .ctl_in_valid(1'b0),
    .ctl_in_last(1'b0),
    .ctl_in_ready(ctl_in_ready),
    .ctl_out_data(ctl_out_data),
    .ctl_out_valid(ctl_out_valid),
    .ctl_out_last(ctl_out_last),
    .ctl_out_ready(1'b0),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks at 100 MHz, the fabric clock a quarter period behind
  always #(PERIOD / 2) core_clk = !core_clk;
  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) fabric_clk = !fabric_clk;
  end

  // each chain fills with the pattern, and then at least CHECKED bits of it arrive at the output
  localparam int CHECKED = 256;
  localparam int CYCLES = LONGEST + CHECKED;
  localparam int SNAPSHOTS = 32;

  int errors [CHAINS];
  int checked [CHAINS];
  int first_error [CHAINS];
  logic seen [CHAINS];
  int misplaced [CHAINS];
  int first_misplaced [CHAINS];
  int finished = 0;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire clock = chain_fabric(chain) ? fabric_clk : core_clk;
    logic sent [CYCLES];
    int cycle = 0;
    int unsigned state = 32'h1 + chain;

    initial begin
      errors[chain] = 0;
      checked[chain] = 0;
      first_error[chain] = -1;
      seen[chain] = 1'b0;
      misplaced[chain] = 0;
      first_misplaced[chain] = -1;
    end

    // sample the output of the last edge, then present the next bit
    always @(negedge clock) begin
      if (cycle < CYCLES) begin
        if (cycle >= chain_length(chain)) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[cycle - chain_length(chain)] ^ chain_inverted(chain))) begin
            errors[chain]++;
            if (first_error[chain] < 0) begin
              first_error[chain] = cycle;
              seen[chain] = scan_out[chain];
            end
          end
        end

        // in the last cycles every flop holds the bit sent one cycle per place before, inverted
        // once per flop, which ties the listed order to the netlist
        if (cycle >= CYCLES - SNAPSHOTS) begin
          for (int position = 0; position < chain_length(chain); position++) begin
            if (chain_state[chain][position] !== (sent[cycle - 1 - position] ^ ((position + 1) % 2))) begin
              misplaced[chain]++;
              if (first_misplaced[chain] < 0) begin
                first_misplaced[chain] = position;
              end
            end
          end
        end

        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        sent[cycle] = state[0];
        scan_in[chain] = state[0];
        cycle++;
        if (cycle == CYCLES) begin
          finished++;
        end
      end
    end
  end

  initial begin
    int failed;
    int bits;
    wait (finished == CHAINS);
    failed = 0;
    bits = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bits += checked[chain];
      if (errors[chain] > 0) begin
        $display("shift: error chain %0d (%0d flops): %0d of %0d bits wrong, first at cycle %0d (read %b)",
                 chain, chain_length(chain), errors[chain], checked[chain], first_error[chain], seen[chain]);
      end
      if (misplaced[chain] > 0) begin
        $display("shift: error chain %0d (%0d flops): %0d of %0d flop states differ from their listed place, first at position %0d",
                 chain, chain_length(chain), misplaced[chain], SNAPSHOTS * chain_length(chain), first_misplaced[chain]);
      end
      if (errors[chain] > 0 || misplaced[chain] > 0) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("shift: pass, %0d chains, %0d bits checked at the expected inversion, every flop at its listed place", CHAINS, bits);
    end else begin
      $display("shift: fail, %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
