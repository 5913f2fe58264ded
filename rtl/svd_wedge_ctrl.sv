// Wedge state, symbol slots, field sequence and the wedge's own result words.
module svd_wedge_ctrl (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         fmt_servo_gate,
  input  logic         fmt_wedge_start,
  input  logic [8:0]   fmt_zone,
  input  logic         cfg_enable,
  input  logic         cfg_two_reader,
  input  logic [7:0]   cfg_preamble_len,
  input  logic [7:0]   cfg_sam_window,
  input  logic [3:0]   cfg_tid_bits_m1,
  input  logic [4:0]   cfg_burst_units_m1,
  input  logic [15:0]  cfg_sam_pattern,
  output logic         wedge_starting,     // cycle S, from the port registers
  output logic         nco_advance,
  input  logic         symbol_carry,
  input  logic         step_clamped,
  input  logic [2:0]   theta_clamped,
  input  logic [2:0]   afe_valid_port,     // copies of the afe_valid port register
  output logic         symbol_valid5,      // the slot at edge 5 holds a symbol
  output logic         symbol_valid8,
  output logic         symbol_first8,      // the slot at edge 8 is the first of a wedge
  output logic         symbol_first10,
  output logic [1:0]   symbol_tag9,
  output logic [9:0]   slot_present,       // slot at edges 0 to 9, for the pipeline clock gates
  output logic [9:0]   symbol_valid,
  input  logic [1:0]   taps_tag,
  input  logic         decision8,
  output logic         adapt_field8,       // a symbol whose field adapts
  output logic         adapt8,             // the same, with its tag equal to the taps' tag
  output logic         tid_symbol8,
  output logic         tid_first8,
  output logic         burst_symbol8,
  output logic [1:0]   burst_index8,
  output logic [2:0]   burst_phase8,
  output logic         burst_last8,
  output logic         burst_pending,      // the next symbol at edge 8 may be a burst symbol
  input  logic [2:0]   dft_saturated9,
  input  logic         tap_saturated10,    // registered, of the symbol at edge 10
  input  logic [47:0]  tau_now,            // tau_r[20:5] of readers 0..2
  input  logic [15:0]  step_now,           // step register bits 16..1
  output logic         wedge_active,
  output logic         wedge_start,
  output logic         wedge_abort,
  output logic [8:0]   wedge_zone,
  output logic         wedge_bank_next,    // wedge_zone[8] of the next cycle
  output logic [1:0]   wedge_tag,
  output logic         wedge_end,
  output logic         assemble,           // cycle G+11
  output logic         result_valid,
  output logic [63:0]  result_word0,
  output logic [63:0]  result_word6,       // valid in cycle G+12
  output logic [63:0]  result_word7,
  output logic [7:0]   result_gap_count    // word 5 bits 63 to 56
);

  localparam int RING = 6;

  typedef enum logic [2:0] {
    FIELD_PREAMBLE,
    FIELD_SEARCH,
    FIELD_TRACK,
    FIELD_BURST,
    FIELD_END
  } field_t;

  // PORT REGISTERS
  logic        gate_port;
  logic        start_port;
  logic [8:0]  zone_port;

  always_ff @(posedge clk) begin
    gate_port <= fmt_servo_gate;
    start_port <= fmt_wedge_start;
    zone_port <= fmt_zone;
  end

  // WEDGE STATE
  logic [15:0] started_count;
  logic [15:0] wedge_number;

  assign wedge_starting = start_port & gate_port & cfg_enable;
  assign nco_advance = wedge_starting | (gate_port & wedge_active);
  assign wedge_end = wedge_active & ~gate_port;

  always_ff @(posedge clk) begin
    if (rst) begin
      wedge_active <= 1'b0;
      wedge_start <= 1'b0;
      wedge_abort <= 1'b0;
      wedge_tag <= 2'd0;
      started_count <= 16'd0;
    end else begin
      wedge_active <= wedge_starting | (gate_port & wedge_active);
      wedge_start <= wedge_starting;
      wedge_abort <= wedge_starting & wedge_active;
      if (wedge_starting) begin
        wedge_tag <= wedge_tag + 2'd1;
        started_count <= started_count + 16'd1;
      end
    end
  end

  assign wedge_bank_next = wedge_starting ? zone_port[8] : wedge_zone[8];

  always_ff @(posedge clk) begin
    if (wedge_starting) begin
      wedge_zone <= zone_port;
      wedge_number <= started_count;
    end
  end

  // SLOT PIPELINE
  logic [10:0] symbol_first;
  logic [9:0]  slot_step_clamped;
  logic [9:0]  slot_theta_clamped;
  logic [9:0]  slot_afe_gap;
  logic [9:1][1:0] slot_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_present <= '0;
      symbol_valid <= '0;
      symbol_first <= '0;
    end else begin
      slot_present <= {slot_present[8:0], nco_advance};
      symbol_valid <= {symbol_valid[8:0], nco_advance & symbol_carry};
      symbol_first <= {symbol_first[9:0], wedge_starting};
    end
  end

  // The tag of the slot at edge 0 is the wedge tag register itself.
  always_ff @(posedge clk) begin
    slot_step_clamped <= {slot_step_clamped[8:0], step_clamped};
    slot_theta_clamped <= {slot_theta_clamped[8:0], |theta_clamped};
    slot_afe_gap <= {slot_afe_gap[8:0], ~&afe_valid_port};
    slot_tag <= {slot_tag[8:1], wedge_tag};
  end

  assign symbol_tag9 = slot_tag[9];
  assign symbol_valid5 = symbol_valid[5];
  assign symbol_valid8 = symbol_valid[8];
  assign symbol_first8 = symbol_first[8];
  assign symbol_first10 = symbol_first[10];

  // FIELD LENGTHS
  logic [4:0] track_symbols;
  logic [7:0] burst_symbols;

  assign track_symbols = {cfg_tid_bits_m1, 1'b1};
  assign burst_symbols = {cfg_burst_units_m1, 3'b111};

  // FIELD MACHINE AT EDGE 8
  // The marker slot restarts the machine for its wedge. A preamble that has
  // reached its length hands the next symbol to the search, or to the end
  // field with a timeout when the search window is 0.
  field_t      field;
  logic [7:0]  field_count;
  logic [1:0]  field_burst;
  logic [14:0] decision_history;
  field_t      stored_field;
  logic [7:0]  stored_count;
  logic [1:0]  stored_burst;
  logic [14:0] stored_history;
  logic        preamble_done;
  field_t      current_field;
  logic [7:0]  current_count;
  logic [15:0] history_next;
  logic        mark_found;
  logic        last_of_search;
  logic        last_of_track;
  logic        last_of_burst;
  field_t      next_field;
  logic [7:0]  next_count;
  logic [1:0]  next_burst;
  logic        event_found;
  logic        event_timeout;
  logic        event_track;
  logic        event_bursts;

  always_comb begin
    if (symbol_first[8]) begin
      stored_field = FIELD_PREAMBLE;
      stored_count = 8'd0;
      stored_burst = 2'd0;
      stored_history = 15'd0;
    end else begin
      stored_field = field;
      stored_count = field_count;
      stored_burst = field_burst;
      stored_history = decision_history;
    end
  end

  assign preamble_done = (stored_field == FIELD_PREAMBLE) && (stored_count == cfg_preamble_len);

  always_comb begin
    if (!preamble_done) begin
      current_field = stored_field;
      current_count = stored_count;
    end else if (cfg_sam_window != 8'd0) begin
      current_field = FIELD_SEARCH;
      current_count = 8'd0;
    end else begin
      current_field = FIELD_END;
      current_count = 8'd0;
    end
  end

  assign history_next = {stored_history, decision8};
  assign mark_found = history_next == cfg_sam_pattern;
  assign last_of_search = current_count + 8'd1 == cfg_sam_window;
  assign last_of_track = stored_count[4:0] == track_symbols;
  assign last_of_burst = stored_count == burst_symbols;

  always_comb begin
    next_field = current_field;
    next_count = current_count + 8'd1;
    next_burst = stored_burst;
    event_found = 1'b0;
    event_timeout = preamble_done & (cfg_sam_window == 8'd0);
    event_track = 1'b0;
    event_bursts = 1'b0;
    case (current_field)
      FIELD_SEARCH: begin
        if (mark_found) begin
          next_field = FIELD_TRACK;
          next_count = 8'd0;
          event_found = 1'b1;
        end else if (last_of_search) begin
          next_field = FIELD_END;
          next_count = 8'd0;
          event_timeout = 1'b1;
        end
      end
      FIELD_TRACK: begin
        if (last_of_track) begin
          next_field = FIELD_BURST;
          next_count = 8'd0;
          next_burst = 2'd0;
          event_track = 1'b1;
        end
      end
      FIELD_BURST: begin
        if (last_of_burst) begin
          next_count = 8'd0;
          next_burst = stored_burst + 2'd1;
          if (stored_burst == 2'd3) begin
            next_field = FIELD_END;
            event_bursts = 1'b1;
          end
        end
      end
      FIELD_END: begin
        next_count = 8'd0;
      end
      default: begin
      end
    endcase
  end

  field_t     field_update;
  logic [7:0] count_update;

  assign field_update = symbol_valid[8] ? next_field : stored_field;
  assign count_update = symbol_valid[8] ? next_count : stored_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      field <= FIELD_END;
      field_count <= 8'd0;
      field_burst <= 2'd0;
      decision_history <= 15'd0;
    end else begin
      field <= field_update;
      field_count <= count_update;
      if (symbol_valid[8]) begin
        field_burst <= next_burst;
        decision_history <= history_next[14:0];
      end else begin
        field_burst <= stored_burst;
        decision_history <= stored_history;
      end
    end
  end

  // ADAPTING FIELD, ONE CYCLE AHEAD
  // The timing error waits on this test, so whether the next symbol at edge 8
  // lies in an adapting field is found from the machine's next state and
  // registered.
  logic adapting_ahead;
  logic adapting_next;
  logic start_adapts;

  assign start_adapts = (cfg_preamble_len != 8'd0) || (cfg_sam_window != 8'd0);

  always_comb begin
    if (symbol_first[7]) begin
      adapting_next = start_adapts;
    end else begin
      case (field_update)
        FIELD_PREAMBLE: adapting_next = (count_update != cfg_preamble_len) || (cfg_sam_window != 8'd0);
        FIELD_SEARCH: adapting_next = 1'b1;
        FIELD_TRACK: adapting_next = 1'b1;
        default: adapting_next = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      adapting_ahead <= 1'b0;
    end else begin
      adapting_ahead <= adapting_next;
    end
  end

  // SYMBOL USE AT EDGE 8
  logic adapting_field;

  assign adapting_field = current_field == FIELD_PREAMBLE || current_field == FIELD_SEARCH || current_field == FIELD_TRACK;
  assign adapt_field8 = symbol_valid[8] & adapting_ahead;

  // The early test agrees with the field test while the field registers stay unchanged.
  assert property (@(posedge clk) disable iff (rst) symbol_valid[8] && $stable(cfg_preamble_len) && $stable(cfg_sam_window) |-> adapting_ahead == adapting_field);

  assign adapt8 = adapt_field8 & (slot_tag[8] == taps_tag);
  // A track ID or burst symbol never follows the marker or a finished preamble directly.
  assign tid_symbol8 = symbol_valid[8] & ~symbol_first[8] & (field == FIELD_TRACK);
  assign tid_first8 = ~stored_count[0];
  assign burst_symbol8 = symbol_valid[8] & ~symbol_first[8] & (field == FIELD_BURST);
  assign burst_index8 = stored_burst;
  assign burst_phase8 = stored_count[2:0];
  assign burst_last8 = last_of_burst;
  assign burst_pending = (field == FIELD_BURST) | symbol_first[8];

  // WEDGE FLAGS AND COUNTS AT EDGE 9
  logic [3:0]  field_events9;
  logic        found_flag;
  logic        timeout_flag;
  logic        track_flag;
  logic        bursts_flag;
  logic        step_flag;
  logic        theta_flag;
  logic        tap_flag;                   // at edge 10
  logic        dft_flag;
  logic        gap_flag;
  logic [7:0]  gap_cycles;
  logic [31:0] gate_cycles;
  logic [31:0] symbol_count;
  logic [31:0] gate_cycles_base;
  logic [31:0] symbol_count_base;
  logic [7:0]  gap_cycles_base;
  logic [3:0]  gap_events;
  logic [3:0]  gap_events_base;
  logic        gap_run_ends;
  logic [7:0]  flags_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      field_events9 <= 4'd0;
    end else begin
      field_events9[0] <= symbol_valid[8] & event_found;
      field_events9[1] <= symbol_valid[8] & event_timeout;
      field_events9[2] <= symbol_valid[8] & event_track;
      field_events9[3] <= symbol_valid[8] & event_bursts;
    end
  end

  // A saturated tap update is known at edge 10, so its flag restarts there.
  always_ff @(posedge clk) begin
    if (symbol_first[10]) begin
      tap_flag <= tap_saturated10;
    end else begin
      tap_flag <= tap_flag | tap_saturated10;
    end
  end

  always_comb begin
    if (symbol_first[9]) begin
      flags_base = 8'd0;
      gate_cycles_base = 32'd0;
      symbol_count_base = 32'd0;
      gap_cycles_base = 8'd0;
      gap_events_base = 4'd0;
    end else begin
      flags_base = {gap_flag, dft_flag, theta_flag, step_flag, bursts_flag, track_flag, timeout_flag, found_flag};
      gate_cycles_base = gate_cycles;
      symbol_count_base = symbol_count;
      gap_cycles_base = gap_cycles;
      gap_events_base = gap_events;
    end
  end

  // A gap is counted in its last cycle, which is the wedge's last or is followed by a valid one.
  assign gap_run_ends = slot_afe_gap[9] & ~(slot_present[8] & ~symbol_first[8] & slot_afe_gap[8]);

  // The flags and counts load only for a slot at edge 9, so their clock
  // runs for exactly those cycles, from a copy of slot_present[9].
  logic flags_open;
  logic flags_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      flags_open <= 1'b0;
    end else begin
      flags_open <= slot_present[8];
    end
  end

  svd_clock_gate u_flags_gate (
    .clk       (clk),
    .enable    (flags_open),
    .scan_en   (scan_en),
    .gated_clk (flags_clk)
  );

  always_ff @(posedge flags_clk) begin
    if (slot_present[9]) begin
      found_flag <= flags_base[0] | field_events9[0];
      timeout_flag <= flags_base[1] | field_events9[1];
      track_flag <= flags_base[2] | field_events9[2];
      bursts_flag <= flags_base[3] | field_events9[3];
      step_flag <= flags_base[4] | slot_step_clamped[9];
      theta_flag <= flags_base[5] | slot_theta_clamped[9];
      dft_flag <= flags_base[6] | (|dft_saturated9);
      gap_flag <= flags_base[7] | slot_afe_gap[9];
      if (gate_cycles_base != 32'hFFFF_FFFF) begin
        gate_cycles <= gate_cycles_base + 32'd1;
      end else begin
        gate_cycles <= gate_cycles_base;
      end
      if (symbol_valid[9] && symbol_count_base != 32'hFFFF_FFFF) begin
        symbol_count <= symbol_count_base + 32'd1;
      end else begin
        symbol_count <= symbol_count_base;
      end
      if (slot_afe_gap[9] && gap_cycles_base != 8'hFF) begin
        gap_cycles <= gap_cycles_base + 8'd1;
      end else begin
        gap_cycles <= gap_cycles_base;
      end
      if (gap_run_ends && gap_events_base != 4'hF) begin
        gap_events <= gap_events_base + 4'd1;
      end else begin
        gap_events <= gap_events_base;
      end
    end
  end

  // WEDGE END RING
  // Wedges may end every other cycle, so up to six ends can be waiting for
  // their results, which are formed 11 cycles after each end.
  logic [10:0] end_delay;
  logic [2:0]  write_slot;
  logic [2:0]  read_slot;
  logic [2:0]  last_slot;                  // entry of the wedge that ended last
  logic [2:0]  staged_slot;                // entry of the group staged in G + 12
  logic [24:0] ring_word;
  logic [24:0] ring_entry [RING];
  logic [24:0] ring_read;
  logic [RING-1:0] ring_clock;
  logic [63:0] loop_state;
  logic        capture;
  logic [RING-1:0] entry_held;
  logic [63:0] entry_state [RING];
  logic        read_held;
  logic [63:0] read_state;

  assign ring_word = {wedge_number, wedge_zone};
  assign last_slot = (write_slot == 3'd0) ? 3'(RING - 1) : write_slot - 3'd1;
  assign staged_slot = (read_slot == 3'd0) ? 3'(RING - 1) : read_slot - 3'd1;
  assign loop_state = {step_now, cfg_two_reader ? 16'd0 : tau_now[47:32], tau_now[31:0]};

  // The loops restart in S + 1, so a start that comes before the last ended
  // wedge's group is staged in G + 12 keeps a copy of its loop state from
  // cycle S. An aborting start has no ended wedge of its own behind it.
  assign capture = wedge_starting & ~wedge_active & (|end_delay[10:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      end_delay <= '0;
      write_slot <= 3'd0;
      read_slot <= 3'd0;
      result_valid <= 1'b0;
    end else begin
      end_delay <= {end_delay[9:0], wedge_end};
      result_valid <= end_delay[10];
      if (wedge_end) begin
        write_slot <= (write_slot == 3'(RING - 1)) ? 3'd0 : write_slot + 3'd1;
      end
      if (end_delay[10]) begin
        read_slot <= (read_slot == 3'(RING - 1)) ? 3'd0 : read_slot + 3'd1;
      end
    end
  end

  assign assemble = end_delay[10];

  for (genvar entry = 0; entry < RING; entry++) begin : ring
    logic        write_enable;
    logic        capture_enable;
    logic [24:0] stored;
    logic        held;
    logic [63:0] held_state;

    assign write_enable = wedge_end & (write_slot == 3'(entry));
    assign capture_enable = capture & (last_slot == 3'(entry));

    svd_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_enable | capture_enable),
      .scan_en   (scan_en),
      .gated_clk (ring_clock[entry])
    );

    // An end and a start never share a cycle, as one needs the gate low and the other high.
    always_ff @(posedge ring_clock[entry]) begin
      if (write_enable) begin
        stored <= ring_word;
        held <= 1'b0;
      end else if (capture_enable) begin
        held <= 1'b1;
        held_state <= loop_state;
      end
    end

    assign ring_entry[entry] = stored;
    assign entry_held[entry] = held;
    assign entry_state[entry] = held_state;
  end

  always_comb begin
    ring_read = ring_entry[0];
    for (int entry = 1; entry < RING; entry++) begin
      if (read_slot == 3'(entry)) begin
        ring_read = ring_entry[entry];
      end
    end
  end

  // Word 6 is read in G + 12, when the read slot has moved on by one.
  always_comb begin
    read_held = entry_held[0];
    read_state = entry_state[0];
    for (int entry = 1; entry < RING; entry++) begin
      if (staged_slot == 3'(entry)) begin
        read_held = entry_held[entry];
        read_state = entry_state[entry];
      end
    end
  end

  // RESULT WORDS 0, 6 AND 7
  logic        result_clock;
  logic [15:0] end_number;
  logic [8:0]  end_zone;
  logic [9:0]  flag_word;

  assign end_number = ring_read[24:9];
  assign end_zone = ring_read[8:0];

  assign flag_word = {gap_flag, cfg_two_reader, dft_flag, tap_flag, theta_flag, step_flag, bursts_flag, track_flag, timeout_flag, found_flag};

  svd_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (end_delay[10]),
    .scan_en   (scan_en),
    .gated_clk (result_clock)
  );

  logic [9:0]  result_flags;
  logic [8:0]  result_zone;
  logic [15:0] result_number;
  logic [3:0]  result_gap_events;

  always_ff @(posedge result_clock) begin
    if (end_delay[10]) begin
      result_flags <= flag_word;
      result_zone <= end_zone;
      result_number <= end_number;
      result_word7 <= {symbol_count, gate_cycles};
      result_gap_count <= gap_cycles;
    end
  end

  // The gap-event count takes a free-running clock with an enable.
  always_ff @(posedge clk) begin
    if (end_delay[10]) begin
      result_gap_events <= gap_events;
    end
  end

  assign result_word6 = read_held ? read_state : loop_state;

  // Bits 52 and 53 of word 0 are the result unit's.
  assign result_word0 = {result_gap_events, result_flags[9:4], 2'b00, result_flags[3:0], 23'd0, result_zone, result_number};

endmodule
