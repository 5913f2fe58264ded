// Position error of each reader by a restoring divider, and the burst cross-check.
module svd_position (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,           // one cycle, with the staged group stable from here
  input  logic         start_next,      // start of the next cycle, before the reset
  input  logic [191:0] bursts,          // words 2 to 4 of the group, with A, B, C and D of each reader
  input  logic [1:0]   track_low,       // track number bits 1 and 0
  input  logic         tid_complete,
  input  logic         two_reader,
  output logic [47:0]  pes,
  output logic [2:0]   cross_check,
  output logic [2:0]   pes_invalid,
  output logic         busy
);

  // One reader takes a load, a setup with the top quotient bit, 14 more
  // quotient bits and a finish
  localparam logic [4:0] PHASE_LOAD   = 5'd0;
  localparam logic [4:0] PHASE_SETUP  = 5'd1;
  localparam logic [4:0] PHASE_FINISH = 5'd16;

  logic [1:0]  reader;
  logic [4:0]  phase;
  logic        stepping;
  logic [63:0] reader_bursts;
  logic [15:0] burst_a;
  logic [15:0] burst_b;
  logic [15:0] burst_c;
  logic [15:0] burst_d;
  logic        reader_active;
  logic        negative;
  logic [16:0] a_minus_b;
  logic [16:0] b_minus_a;
  logic [16:0] divisor;
  logic [16:0] remainder;
  logic [14:0] quotient;
  logic        top_bit;
  logic [17:0] trial;
  logic [17:0] difference;
  logic        quotient_bit;
  logic [1:0]  quadrant;
  logic [1:0]  track_gray;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      reader <= 2'd0;
      phase <= PHASE_LOAD;
    end else if (start) begin
      busy <= 1'b1;
      reader <= 2'd0;
      phase <= PHASE_LOAD;
    end else if (busy) begin
      if (phase == PHASE_FINISH) begin
        phase <= PHASE_LOAD;
        reader <= reader + 2'd1;
        if (reader == 2'd2) begin
          busy <= 1'b0;
        end
      end else begin
        phase <= phase + 5'd1;
      end
    end
  end

  // The step enable is registered to keep the phase decode off the subtractor
  always_ff @(posedge clk) begin
    if (rst | start) begin
      stepping <= 1'b0;
    end else begin
      stepping <= busy & (phase >= PHASE_SETUP) & (phase < PHASE_FINISH - 5'd1);
    end
  end

  // DIVIDER CLOCK
  // The operands, the divider and the results load only at a start or while
  // busy. The enable is registered from start_next, start and busy, so the
  // gate is open in every such cycle.
  logic divider_open;
  logic divider_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      divider_open <= 1'b0;
    end else begin
      divider_open <= start_next | start | busy;
    end
  end

  svd_clock_gate u_divider_gate (
    .clk       (clk),
    .enable    (divider_open),
    .scan_en   (scan_en),
    .gated_clk (divider_clk)
  );

  // READER OPERANDS
  always_ff @(posedge divider_clk) begin
    if (busy & (phase == PHASE_LOAD)) begin
      case (reader)
        2'd0:    reader_bursts <= bursts[63:0];
        2'd1:    reader_bursts <= bursts[127:64];
        default: reader_bursts <= bursts[191:128];
      endcase
    end
  end

  assign burst_a = reader_bursts[15:0];
  assign burst_b = reader_bursts[31:16];
  assign burst_c = reader_bursts[47:32];
  assign burst_d = reader_bursts[63:48];
  assign reader_active = (reader != 2'd2) | ~two_reader;

  assign a_minus_b = {1'b0, burst_a} - {1'b0, burst_b};
  assign b_minus_a = {1'b0, burst_b} - {1'b0, burst_a};

  // RESTORING STEP
  // As |A - B| never exceeds A + B, the top quotient bit is set only when A
  // or B is 0, and then the remainder is 0.
  assign top_bit = (burst_a == 16'd0) | (burst_b == 16'd0);
  assign trial = {remainder, 1'b0};
  assign difference = trial - {1'b0, divisor};
  assign quotient_bit = ~difference[17];

  always_ff @(posedge divider_clk) begin
    if (busy & (phase == PHASE_SETUP)) begin
      negative <= a_minus_b[16];
      divisor <= {1'b0, burst_a} + {1'b0, burst_b};
      remainder <= top_bit ? 17'd0 : (a_minus_b[16] ? b_minus_a : a_minus_b);
      quotient <= {14'd0, top_bit};
    end else if (stepping) begin
      quotient <= {quotient[13:0], quotient_bit};
      remainder <= quotient_bit ? difference[16:0] : trial[16:0];
    end
  end

  // RESULTS
  assign quadrant = {burst_c >= burst_d, burst_a >= burst_b};
  assign track_gray = track_low ^ {1'b0, track_low[1]};

  always_ff @(posedge divider_clk) begin
    if (start) begin
      pes <= '0;
      cross_check <= '0;
      pes_invalid <= '0;
    end else if (busy & (phase == PHASE_FINISH) & reader_active) begin
      for (int index = 0; index < 3; index++) begin
        if (reader == 2'(index)) begin
          if (divisor == 17'd0) begin
            pes_invalid[index] <= 1'b1;
          end else if (negative) begin
            pes[index * 16 +: 16] <= -{1'b0, quotient};
          end else begin
            pes[index * 16 +: 16] <= {1'b0, quotient};
          end
          cross_check[index] <= tid_complete & (quadrant == track_gray);
        end
      end
    end
  end

endmodule
