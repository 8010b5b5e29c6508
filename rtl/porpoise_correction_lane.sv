module porpoise_correction_lane
  import porpoise_gf_pkg::*;
#(
  parameter int CODEWORD = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        loc_valid,
  input  logic        loc_bank,
  input  logic [3:0]  loc_codeword,
  input  logic [71:0] start_lambda,
  input  logic [63:0] start_omega,
  input  logic        loc_uncorrectable,
  input  logic        lane_valid,
  input  logic [1:0]  lane_load,
  input  logic        lane_step,
  input  logic        lane_blank,
  input  logic [7:0]  read_byte,
  output logic [7:0]  lane_data,
  output logic [7:0]  lane_error,
  output logic        lane_corrected,
  output logic        lane_uncorrectable
);

  // the inverse and the forney product work in the composite field gf((2^4)^2),
  // where an inverse needs about a third of the cells of a 256-entry table

  // gf(2^4) on z^4+z+1
  function automatic logic [3:0] subfield_multiply(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] product;
    logic [3:0] shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < 4; i++) begin
      product = product ^ (shifted & {4{b[i]}});
      shifted = {shifted[2:0], 1'b0} ^ (shifted[3] ? 4'h3 : 4'h0);
    end
    return product;
  endfunction

  function automatic logic [63:0] subfield_inverse_table();
    logic [63:0] table_bits;
    table_bits = '0;
    for (int a = 1; a < 16; a++) begin
      for (int b = 1; b < 16; b++) begin
        if (subfield_multiply(4'(a), 4'(b)) == 4'h1) begin
          table_bits[4*a +: 4] = 4'(b);
        end
      end
    end
    return table_bits;
  endfunction

  // y^2 = y + c, with c of trace 1 so that y^2+y+c has no root in gf(2^4)
  function automatic logic [3:0] composite_constant();
    logic [3:0] constant;
    logic [3:0] trace;
    logic [3:0] power;
    constant = '0;
    for (int c = 15; c > 0; c--) begin
      power = 4'(c);
      trace = power;
      for (int i = 0; i < 3; i++) begin
        power = subfield_multiply(power, power);
        trace = trace ^ power;
      end
      if (trace == 4'h1) begin
        constant = 4'(c);
      end
    end
    return constant;
  endfunction

  function automatic logic [7:0] linear_map(input logic [63:0] columns, input logic [7:0] value);
    logic [7:0] result;
    result = '0;
    for (int j = 0; j < 8; j++) begin
      result = result ^ (columns[8*j +: 8] & {8{value[j]}});
    end
    return result;
  endfunction

  // column j is the image in gf(2^8) of composite bit j (bits 3:0 low, 7:4 high)
  function automatic logic [63:0] from_composite_columns(input logic [3:0] constant);
    logic [7:0]  root4;
    logic [7:0]  root2;
    logic [7:0]  constant_image;
    logic [7:0]  power;
    logic [7:0]  candidate;
    logic [63:0] columns;
    root4 = '0;
    for (int x = 255; x > 0; x--) begin
      candidate = 8'(x);
      if ((gf_mul(gf_mul(candidate, candidate), gf_mul(candidate, candidate)) ^ candidate) == 8'h01) begin
        root4 = candidate;
      end
    end
    constant_image = '0;
    power = 8'h01;
    for (int i = 0; i < 4; i++) begin
      if (constant[i]) begin
        constant_image = constant_image ^ power;
      end
      power = gf_mul(power, root4);
    end
    root2 = '0;
    for (int x = 255; x > 0; x--) begin
      candidate = 8'(x);
      if ((gf_mul(candidate, candidate) ^ candidate) == constant_image) begin
        root2 = candidate;
      end
    end
    power = 8'h01;
    for (int i = 0; i < 4; i++) begin
      columns[8*i +: 8] = power;
      columns[8*(i+4) +: 8] = gf_mul(power, root2);
      power = gf_mul(power, root4);
    end
    return columns;
  endfunction

  function automatic logic [63:0] inverse_columns(input logic [63:0] columns);
    logic [63:0] inverse;
    inverse = '0;
    for (int j = 0; j < 8; j++) begin
      for (int c = 0; c < 256; c++) begin
        if (linear_map(columns, 8'(c)) == 8'(1 << j)) begin
          inverse[8*j +: 8] = 8'(c);
        end
      end
    end
    return inverse;
  endfunction

  localparam logic [63:0] SUBFIELD_INVERSE = subfield_inverse_table();
  localparam logic [3:0]  COMPOSITE_CONSTANT = composite_constant();
  localparam logic [63:0] FROM_COMPOSITE = from_composite_columns(COMPOSITE_CONSTANT);
  localparam logic [63:0] TO_COMPOSITE = inverse_columns(FROM_COMPOSITE);

  function automatic logic [7:0] composite_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [3:0] high;
    logic [3:0] low;
    logic [3:0] middle;
    high = subfield_multiply(a[7:4], b[7:4]);
    low = subfield_multiply(a[3:0], b[3:0]);
    middle = subfield_multiply(a[7:4] ^ a[3:0], b[7:4] ^ b[3:0]);
    return {middle ^ low, subfield_multiply(high, COMPOSITE_CONSTANT) ^ low};
  endfunction

  // zero maps to zero
  function automatic logic [7:0] composite_inverse(input logic [7:0] a);
    logic [3:0] norm;
    logic [3:0] norm_inverse;
    norm = subfield_multiply(subfield_multiply(a[7:4], a[7:4]), COMPOSITE_CONSTANT) ^ subfield_multiply(a[3:0], a[7:4] ^ a[3:0]);
    norm_inverse = SUBFIELD_INVERSE[4*norm +: 4];
    return {subfield_multiply(a[7:4], norm_inverse), subfield_multiply(a[7:4] ^ a[3:0], norm_inverse)};
  endfunction

  // locator store, one bank per row parity, holding the terms of position 254
  logic [1:0]       store_write;
  logic [1:0][71:0] store_lambda;
  logic [1:0][63:0] store_omega;
  logic [1:0]       store_flag;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        bank_clock;
    logic [71:0] lambda_q;
    logic [63:0] omega_q;
    logic        flag_q;

    assign store_write[b] = loc_valid && loc_codeword == 4'(CODEWORD) && loc_bank == 1'(b);

    porpoise_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (store_write[b] | reset),
      .test_enable (test_enable),
      .gated_clk   (bank_clock)
    );

    always_ff @(posedge bank_clock) begin
      if (reset) begin
        lambda_q <= '0;
        omega_q <= '0;
        flag_q <= 1'b0;
      end else begin
        lambda_q <= start_lambda;
        omega_q <= start_omega;
        flag_q <= loc_uncorrectable;
      end
    end

    assign store_lambda[b] = lambda_q;
    assign store_omega[b] = omega_q;
    assign store_flag[b] = flag_q;
  end

  // chien terms: lambda_i x^i and omega_i x^(i+16) at x = alpha^(w+1)
  // the selects are cleared in reset, so the terms clear without a gate on every bit
  logic             term_clock;
  logic [8:0][7:0]  lambda_term;
  logic [7:0][7:0]  omega_term;
  logic [8:0][7:0]  lambda_next;
  logic [7:0][7:0]  omega_next;
  logic             flag_term;

  for (genvar i = 0; i < 9; i++) begin : g_lambda_step
    assign lambda_next[i] = ({8{lane_load[0]}} & store_lambda[0][8*i +: 8])
                          | ({8{lane_load[1]}} & store_lambda[1][8*i +: 8])
                          | ({8{lane_step}} & gf_scale(lambda_term[i], i));
  end

  for (genvar i = 0; i < 8; i++) begin : g_omega_step
    assign omega_next[i] = ({8{lane_load[0]}} & store_omega[0][8*i +: 8])
                         | ({8{lane_load[1]}} & store_omega[1][8*i +: 8])
                         | ({8{lane_step}} & gf_scale(omega_term[i], i + 16));
  end

  porpoise_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (lane_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (term_clock)
  );

  always_ff @(posedge term_clock) begin
    lambda_term <= lambda_next;
    omega_term <= omega_next;
    flag_term <= (lane_load[0] & store_flag[0]) | (lane_load[1] & store_flag[1]) | lane_blank | (lane_step & flag_term);
  end

  // sum stage
  logic [7:0] lambda_even;
  logic [7:0] lambda_odd;
  logic [7:0] omega_value;
  logic [7:0] odd_sum;
  logic [7:0] omega_sum;
  logic       apply_sum;
  logic       flag_sum;
  logic [7:0] data_sum;

  assign lambda_even = lambda_term[0] ^ lambda_term[2] ^ lambda_term[4] ^ lambda_term[6] ^ lambda_term[8];
  assign lambda_odd = lambda_term[1] ^ lambda_term[3] ^ lambda_term[5] ^ lambda_term[7];

  always_comb begin
    omega_value = '0;
    for (int i = 0; i < 8; i++) begin
      omega_value = omega_value ^ omega_term[i];
    end
  end

  always_ff @(posedge clk) begin
    odd_sum <= linear_map(TO_COMPOSITE, lambda_odd);
    omega_sum <= linear_map(TO_COMPOSITE, omega_value);
    apply_sum <= lambda_even == lambda_odd && !flag_term;
    flag_sum <= flag_term;
    data_sum <= read_byte;
  end

  // inverse stage
  logic [7:0] odd_inverse;
  logic [7:0] omega_held;
  logic       apply_held;
  logic       flag_held;
  logic [7:0] data_held;

  always_ff @(posedge clk) begin
    odd_inverse <= composite_inverse(odd_sum);
    omega_held <= omega_sum;
    apply_held <= apply_sum;
    flag_held <= flag_sum;
    data_held <= data_sum;
  end

  // forney product
  always_ff @(posedge clk) begin
    lane_error <= {8{apply_held}} & linear_map(FROM_COMPOSITE, composite_multiply(omega_held, odd_inverse));
    lane_corrected <= apply_held;
    lane_uncorrectable <= flag_held;
    lane_data <= data_held;
  end

endmodule
