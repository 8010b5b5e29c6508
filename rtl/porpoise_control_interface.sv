module porpoise_control_interface (
  input  logic        clk,
  input  logic        reset,
  input  logic        core_reset,
  input  logic [31:0] ctl_in_data,
  input  logic        ctl_in_valid,
  input  logic        ctl_in_last,
  output logic        ctl_in_ready,
  output logic [31:0] ctl_out_data,
  output logic        ctl_out_valid,
  output logic        ctl_out_last,
  input  logic        ctl_out_ready,
  output logic        request,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  localparam logic [3:0] OPCODE_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_READ = 4'd2;
  localparam logic [3:0] STATUS_MALFORMED = 4'd2;
  localparam logic [3:0] STATUS_ABORTED = 4'd3;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_DATA,
    DISCARD,
    REQUEST,
    RESPOND
  } state_t;

  state_t state;
  state_t state_next;

  // both synchronizers reset to the busy value, so nothing starts before the core is seen idle
  logic acknowledge_seen;
  logic core_reset_seen;

  porpoise_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  porpoise_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in (core_reset),
    .sync_out (core_reset_seen)
  );

  // word decisions
  logic       accept_in;
  logic       accept_out;
  logic [3:0] header_opcode;
  logic       header_read;
  logic       header_write;
  logic       header_accept;
  logic       single_malformed;
  logic       discard_done;
  logic       launch;
  logic       abort;
  logic       answer;

  assign accept_in = ctl_in_valid && ctl_in_ready;
  assign accept_out = ctl_out_valid && ctl_out_ready;
  assign header_opcode = ctl_in_data[31:28];
  assign header_read = header_opcode == OPCODE_READ;
  assign header_write = header_opcode == OPCODE_WRITE;
  assign header_accept = accept_in && state == IDLE;
  assign single_malformed = header_accept && ctl_in_last && !header_read;
  assign discard_done = accept_in && ctl_in_last && state == DISCARD;
  assign launch = accept_in && ctl_in_last && ((state == IDLE && header_read) || state == WRITE_DATA);
  assign abort = state == REQUEST && core_reset_seen;
  assign answer = state == REQUEST && !core_reset_seen && acknowledge_seen;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (accept_in) begin
          if (ctl_in_last && header_read) begin
            state_next = REQUEST;
          end else if (ctl_in_last) begin
            state_next = RESPOND;
          end else if (header_write) begin
            state_next = WRITE_DATA;
          end else begin
            state_next = DISCARD;
          end
        end
      end
      WRITE_DATA: begin
        if (accept_in && ctl_in_last) begin
          state_next = REQUEST;
        end else if (accept_in) begin
          state_next = DISCARD;
        end
      end
      DISCARD: begin
        if (discard_done) begin
          state_next = RESPOND;
        end
      end
      REQUEST: begin
        if (abort || answer) begin
          state_next = RESPOND;
        end
      end
      RESPOND: begin
        if (accept_out && ctl_out_last) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      ctl_in_ready <= 1'b0;
      request <= 1'b0;
    end else begin
      state <= state_next;
      ctl_in_ready <= !core_reset_seen
                   && !acknowledge_seen
                   && (state_next == IDLE || state_next == WRITE_DATA || state_next == DISCARD);
      if (launch) begin
        request <= 1'b1;
      end else if (abort || answer) begin
        request <= 1'b0;
      end
    end
  end

  // the core samples these while the request is up, so they take no reset and
  // change only in the idle phase of the handshake
  logic hold_open;

  assign hold_open = !reset && !request && !acknowledge_seen;

  always_ff @(posedge clk) begin
    if (hold_open && header_accept) begin
      request_write <= ctl_in_data[28];
      request_address <= ctl_in_data[11:0];
    end
    if (hold_open && accept_in && state == WRITE_DATA) begin
      request_data <= ctl_in_data;
    end
  end

  // read data of the core
  logic [31:0] read_data;

  always_ff @(posedge clk) begin
    if (answer) begin
      read_data <= response_data;
    end
  end

  // response words
  // the header collects its fields while the request arrives
  always_ff @(posedge clk) begin
    if (reset) begin
      ctl_out_data <= '0;
      ctl_out_valid <= 1'b0;
      ctl_out_last <= 1'b0;
    end else begin
      ctl_out_valid <= state_next == RESPOND && !core_reset_seen;
      if (header_accept) begin
        ctl_out_data <= {header_opcode, single_malformed ? STATUS_MALFORMED : 4'd0, ctl_in_data[23:16], 4'd0,
                         ctl_in_data[11:0]};
        ctl_out_last <= 1'b1;
      end else if (discard_done) begin
        ctl_out_data[27:24] <= STATUS_MALFORMED;
      end else if (abort) begin
        ctl_out_data[27:24] <= STATUS_ABORTED;
      end else if (answer) begin
        ctl_out_data[27:24] <= {3'd0, response_error};
        ctl_out_last <= request_write || response_error;
      end else if (accept_out && !ctl_out_last) begin
        ctl_out_data <= read_data;
        ctl_out_last <= 1'b1;
      end
    end
  end

endmodule
