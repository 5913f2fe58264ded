// Register ring framing on clk_ring and the request side of the clk_ch handshake.
module svd_ring_if (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // Handshake with clk_ch
  output logic        request_toggle,
  output logic        request_write,
  output logic [6:0]  request_address,
  output logic [63:0] request_data,
  output logic        reset_ack,
  input  logic        response_toggle,
  input  logic [2:0]  response_status,
  input  logic [63:0] response_data,
  input  logic        ch_reset_flag,
  input  logic        ch_reset
);

  localparam logic [2:0] STATUS_OK        = 3'd0;
  localparam logic [2:0] STATUS_NOT_READY = 3'd2;

  // PORT REGISTERS
  // Two further stages cover the release time of the reset synchronizer,
  // so the byte taken at the first edge after the reset ends is framed.
  logic [7:0] in_data  [3];
  logic       in_valid [3];

  always_ff @(posedge clk) begin
    in_data[0] <= ring_in_data;
    in_valid[0] <= ring_in_valid;
    for (int stage = 1; stage < 3; stage++) begin
      in_data[stage] <= in_data[stage - 1];
      in_valid[stage] <= in_valid[stage - 1];
    end
  end

  // CROSSINGS
  logic response_synced;
  logic flag_synced;
  logic ch_reset_seen;

  svd_sync #(.WIDTH(1)) u_response_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (response_toggle),
    .q   (response_synced)
  );

  svd_sync #(.WIDTH(1)) u_flag_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (ch_reset_flag),
    .q   (flag_synced)
  );

  svd_sync #(.WIDTH(1)) u_ch_reset_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (ch_reset),
    .q   (ch_reset_seen)
  );

  // The acknowledge lags the synchronized flag by a cycle, and requests are
  // forwarded only once both are low. A request toggle thus always reaches
  // clk_ch before the acknowledge that could clear a later flag.
  always_ff @(posedge clk) begin
    reset_ack <= flag_synced;
  end

  // FRAMING
  logic [3:0]  frame_count;      // 0 waits for a command, 1 to 8 count data bytes
  logic [6:0]  frame_address;
  logic [55:0] frame_data;       // data bytes 0 to 6, byte 0 lowest once complete
  logic        byte_valid;
  logic        frame_end;

  assign byte_valid = in_valid[2] & ~rst;
  assign frame_end = byte_valid & (((frame_count == 4'd0) & ~in_data[2][7]) | (frame_count == 4'd8));

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_count <= 4'd0;
    end else if (byte_valid) begin
      if (frame_end) begin
        frame_count <= 4'd0;
      end else begin
        frame_count <= frame_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (byte_valid) begin
      if (frame_count == 4'd0) begin
        frame_address <= in_data[2][6:0];
      end else begin
        frame_data <= {in_data[2], frame_data[55:8]};
      end
    end
  end

  // REQUEST
  logic outstanding;
  logic response_wanted;
  logic response_arrived;
  logic transmit_busy;
  logic ring_busy;
  logic not_ready;
  logic forward;
  logic answer_not_ready;
  logic discard;
  logic request_clk;

  assign outstanding = request_toggle != response_synced;
  assign response_arrived = response_wanted & ~outstanding;
  assign not_ready = flag_synced | reset_ack;
  assign ring_busy = outstanding | response_wanted | transmit_busy;
  assign discard = frame_end & ring_busy;
  assign answer_not_ready = frame_end & ~ring_busy & not_ready;
  assign forward = frame_end & ~ring_busy & ~not_ready;

  svd_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (forward),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  // Held for clk_ch until the response, and never reset
  always_ff @(posedge request_clk) begin
    request_write <= frame_count == 4'd8;
    request_address <= (frame_count == 4'd0) ? in_data[2][6:0] : frame_address;
    request_data <= {in_data[2], frame_data};
  end

  // The toggle moves only while both the clk_ring and the clk_ch resets
  // are asserted, so that no request is replayed or lost.
  always_ff @(posedge clk) begin
    if (rst & ch_reset_seen) begin
      request_toggle <= 1'b0;
    end else if (forward) begin
      request_toggle <= ~request_toggle;
    end
  end

  // A ring reset forgets the request, so its response is dropped
  always_ff @(posedge clk) begin
    if (rst) begin
      response_wanted <= 1'b0;
    end else if (forward) begin
      response_wanted <= 1'b1;
    end else if (response_arrived) begin
      response_wanted <= 1'b0;
    end
  end

  // RESPONSE
  logic        overrun;
  logic        send_status;
  logic [2:0]  send_code;
  logic        send_data;
  logic [3:0]  bytes_left;
  logic [63:0] transmit_data;

  assign send_status = response_arrived | answer_not_ready;
  assign send_code = answer_not_ready ? STATUS_NOT_READY : response_status;
  assign send_data = response_arrived & ~request_write & (response_status == STATUS_OK);
  assign transmit_busy = bytes_left != 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      overrun <= 1'b0;
    end else if (send_status) begin
      overrun <= discard;
    end else if (discard) begin
      overrun <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bytes_left <= 4'd0;
      ring_out_valid <= 1'b0;
    end else if (send_status) begin
      bytes_left <= send_data ? 4'd8 : 4'd0;
      ring_out_valid <= 1'b1;
    end else if (transmit_busy) begin
      bytes_left <= bytes_left - 4'd1;
      ring_out_valid <= 1'b1;
    end else begin
      ring_out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send_status) begin
      ring_out_data <= {overrun, 4'd0, send_code};
      transmit_data <= response_data;
    end else if (transmit_busy) begin
      ring_out_data <= transmit_data[7:0];
      transmit_data <= {8'd0, transmit_data[63:8]};
    end
  end

endmodule
