module apb_bridge (
  input  logic        pclk,
  input  logic        preset,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        reset,
  output logic        reg_request,
  output logic        reg_request_next,
  output logic        reg_write,
  output logic [11:2] reg_address,
  output logic [31:0] reg_write_data,
  input  logic        reg_response,
  input  logic [31:0] reg_read_data,
  input  logic        reg_error,

  input  logic        scan_en
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } state_t;

  state_t      state;
  logic        request;
  logic        hold_write;
  logic [11:2] hold_address;
  logic [31:0] hold_write_data;

  logic        acknowledge;
  logic        active;
  logic        response_error;
  logic [31:0] response_data;

  logic        request_seen;
  logic        acknowledge_seen;
  logic        active_seen;
  logic        clk_reset_seen;

  // crossings
  sync_bit u_request_sync (
    .clk     (clk),
    .data_in (request),
    .data_out(request_seen)
  );

  sync_bit u_acknowledge_sync (
    .clk     (pclk),
    .data_in (acknowledge),
    .data_out(acknowledge_seen)
  );

  sync_bit u_active_sync (
    .clk     (pclk),
    .data_in (active),
    .data_out(active_seen)
  );

  sync_bit u_reset_sync (
    .clk     (pclk),
    .data_in (reset),
    .data_out(clk_reset_seen)
  );

  // clk domain reset as seen from pclk
  // the reset is held for three pclk cycles beyond its synchronized end, so a
  // transfer that starts in the five pclk cycles after rst_n rises may fail.
  // from the sixth edge every transfer is accepted.
  logic [1:0] reset_hold;
  logic       blocked;

  always_ff @(posedge pclk) begin
    if (clk_reset_seen) begin
      reset_hold <= 2'd3;
    end else if (preset) begin
      reset_hold <= 2'd0;
    end else if (reset_hold != 2'd0) begin
      reset_hold <= reset_hold - 2'd1;
    end
  end

  assign blocked = clk_reset_seen || reset_hold != 2'd0;

  // response flops are gated by the registered reset, so pready falls on
  // the same edge that resets the slave
  logic ready;
  logic error;

  assign apb_pready = ready && !preset;
  assign apb_pslverr = error && !preset;

  // a transfer is open from its setup phase until pready is seen
  logic open;
  logic start;

  assign open = apb_psel && !(apb_penable && apb_pready);
  assign start = state == IDLE && open && !blocked;

  // apb slave
  // after preset the bridge waits in RELEASE until the clk side has finished
  // any access that was in flight, so the handshake starts again from idle.
  always_ff @(posedge pclk) begin
    if (preset) begin
      state <= RELEASE;
      request <= 1'b0;
      ready <= 1'b0;
      error <= 1'b0;
    end else begin
      ready <= 1'b0;
      error <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            request <= 1'b1;
            state <= REQUEST;
          end else if (open) begin
            ready <= 1'b1;
            error <= 1'b1;
          end
        end

        REQUEST: begin
          if (blocked) begin
            request <= 1'b0;
            ready <= 1'b1;
            error <= 1'b1;
            state <= RELEASE;
          end else if (acknowledge_seen) begin
            request <= 1'b0;
            ready <= 1'b1;
            error <= response_error;
            state <= RELEASE;
          end
        end

        default: begin
          if (!active_seen) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // request fields stay put while the request is up
  logic hold_clk;
  logic read_clk;

  clock_gate u_hold_gate (
    .clk      (pclk),
    .enable   (preset || start),
    .scan_en  (scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write <= apb_pwrite;
    hold_address <= apb_paddr;
    hold_write_data <= apb_pwdata;
  end

  clock_gate u_read_gate (
    .clk      (pclk),
    .enable   (preset || (state == REQUEST && acknowledge_seen)),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    apb_prdata <= response_data;
  end

  // clk side
  // an access is taken only after the request has been seen low since reset,
  // so a request left up across rst_n is not carried out.
  logic armed;
  logic accept;

  assign accept = request_seen && armed && !active;
  assign reg_request_next = accept;

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
      active <= 1'b0;
      acknowledge <= 1'b0;
      reg_request <= 1'b0;
    end else begin
      reg_request <= 1'b0;

      if (!request_seen) begin
        armed <= 1'b1;
      end

      if (accept) begin
        active <= 1'b1;
        reg_request <= 1'b1;
      end

      if (reg_response) begin
        acknowledge <= 1'b1;
      end

      if (!request_seen && acknowledge) begin
        acknowledge <= 1'b0;
        active <= 1'b0;
      end
    end
  end

  logic capture_clk;
  logic response_clk;

  clock_gate u_capture_gate (
    .clk      (clk),
    .enable   (reset || accept),
    .scan_en  (scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    reg_write <= hold_write;
    reg_address <= hold_address;
    reg_write_data <= hold_write_data;
  end

  clock_gate u_response_gate (
    .clk      (clk),
    .enable   (reset || reg_response),
    .scan_en  (scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_error <= reg_error;
    response_data <= reg_read_data;
  end

endmodule
