// Formatter and AFE side of the bench, driving the clk_ch ports.
`timescale 1ns/1ps
module svd_tb_channel (
  input  logic        clk_ch,
  output logic [20:0] afe_sample,
  output logic        afe_valid,
  output logic        fmt_servo_gate,
  output logic        fmt_wedge_start,
  output logic [8:0]  fmt_zone
);

  localparam logic [15:0] SAM_PATTERN = 16'hA5F0;
  localparam int PREAMBLE_LENGTH = 64;
  localparam int BURST_LENGTH = 32;

  real quarter_ns;
  real gate_fall_ns = 0.0;

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    quarter_ns = period_ns / 4.0;
    afe_sample = '0;
    afe_valid = 1'b1;
    fmt_servo_gate = 1'b0;
    fmt_wedge_start = 1'b0;
    fmt_zone = '0;
  end

  // PORT CYCLES
  task automatic cycle(input logic gate, input logic start, input logic [8:0] zone,
                       input logic valid, input logic [20:0] sample);
    @(posedge clk_ch);
    #(quarter_ns);
    if (fmt_servo_gate && !gate)
      gate_fall_ns = $realtime + 3.0 * quarter_ns;
    fmt_servo_gate = gate;
    fmt_wedge_start = start;
    fmt_zone = zone;
    afe_valid = valid;
    afe_sample = sample;
  endtask

  task automatic idle(input longint count, input logic valid = 1'b1);
    for (longint index = 0; index < count; index++)
      cycle(1'b0, 1'b0, 9'd0, valid, 21'd0);
  endtask

  function automatic logic [20:0] all_readers(input int value);
    logic [6:0] field;
    field = value[6:0];
    return {field, field, field};
  endfunction

  // SERVO FRAME
  // Sample i of a frame counts from the start cycle. The layout follows the
  // FIELDS value that the directed runs write: 64 preamble symbols, the mark,
  // 16 track ID bits and four bursts of 32 symbols. With one symbol a cycle and
  // the equalizer weight on tap 0, the fields of the decisions line up with it.
  function automatic int frame_sample(input int index, input logic [15:0] gray);
    int offset;
    int phase;
    int bit_index;
    int cosine [8];
    cosine = '{32, 22, 0, -22, -32, -22, 0, 22};
    if (index < PREAMBLE_LENGTH)
      return ((index % 4 + 4) % 4 < 2) ? 32 : -32;
    offset = index - PREAMBLE_LENGTH;
    if (offset < 16)
      return SAM_PATTERN[15 - offset] ? 32 : -32;
    offset = offset - 16;
    if (offset < 32) begin
      bit_index = 15 - offset / 2;
      phase = offset % 2;
      return (gray[bit_index] ^ (phase == 1)) ? 32 : -32;
    end
    offset = offset - 32;
    if (offset < BURST_LENGTH)
      return cosine[offset % 8];
    offset = offset - BURST_LENGTH;
    if (offset < BURST_LENGTH)
      return 0;
    offset = offset - BURST_LENGTH;
    if (offset < BURST_LENGTH)
      return cosine[offset % 8] / 2;
    return 0;
  endfunction

  // Preamble first fills the delay line, then the gate opens with the start
  // pulse. afe_valid is low in gap_count dropouts of gap_length gate-high
  // cycles each, gap_pitch cycles apart, from gap_cycle on, and a negative
  // gap_cycle keeps it high. Frame samples from 240 on are 0, so a dropout
  // there changes only afe_gap, the gap count and the gap-event count.
  task automatic frame_wedge(input logic [8:0] zone, input logic [15:0] gray,
                             input int gate_cycles, input int gap_cycle, input int gap_length = 1,
                             input int gap_count = 1, input int gap_pitch = 0);
    int value;
    for (int index = -80; index < 0; index++)
      cycle(1'b0, 1'b0, 9'd0, 1'b1, all_readers(frame_sample(index, gray)));
    for (int index = 0; index < gate_cycles; index++) begin
      value = frame_sample(index, gray);
      cycle(1'b1, index == 0, zone, in_dropout(index, gap_cycle, gap_length, gap_count, gap_pitch) ? 1'b0 : 1'b1,
            all_readers(value));
    end
    cycle(1'b0, 1'b0, 9'd0, 1'b1, 21'd0);
  endtask

  // A wedge of constant samples, which the taps adapt to.
  task automatic plain_wedge(input logic [8:0] zone, input int gate_cycles, input int value,
                             input int gap_cycle = -1, input int gap_length = 1,
                             input int gap_count = 1, input int gap_pitch = 0);
    for (int index = 0; index < gate_cycles; index++)
      cycle(1'b1, index == 0, zone, in_dropout(index, gap_cycle, gap_length, gap_count, gap_pitch) ? 1'b0 : 1'b1,
            all_readers(value));
    cycle(1'b0, 1'b0, 9'd0, 1'b1, 21'd0);
  endtask

  function automatic bit in_dropout(input int index, input int gap_cycle, input int gap_length,
                                    input int gap_count, input int gap_pitch);
    int offset;
    offset = index - gap_cycle;
    if (gap_cycle < 0 || offset < 0)
      return 1'b0;
    if (gap_count <= 1 || gap_pitch <= 0)
      return offset < gap_length;
    return offset / gap_pitch < gap_count && offset % gap_pitch < gap_length;
  endfunction

  // Gate-high cycles with no start pulse, to continue a wedge.
  task automatic gate_high(input int count, input int value, input logic valid = 1'b1);
    for (int index = 0; index < count; index++)
      cycle(1'b1, 1'b0, 9'd0, valid, all_readers(value));
  endtask

  task automatic start_pulse(input logic [8:0] zone, input int value, input logic valid = 1'b1);
    cycle(1'b1, 1'b1, zone, valid, all_readers(value));
  endtask

endmodule
