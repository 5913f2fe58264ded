// Control and status registers on clk_ch, answering ring requests.
module svd_regs #(
  parameter int LMS_TAPS = 5
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Ring request, held on clk_ring until answered
  input  logic         request_toggle,
  input  logic         request_write,
  input  logic [6:0]   request_address,
  input  logic [63:0]  request_data,
  input  logic         reset_ack,
  input  logic         ring_reset,
  output logic         response_toggle,
  output logic [2:0]   response_status,
  output logic [63:0]  response_data,
  output logic         ch_reset_flag,

  // Configuration
  output logic         cfg_enable,
  output logic         cfg_two_reader,
  output logic         cfg_adapt_enable,
  output logic         cfg_loop_enable,
  output logic [3:0]   cfg_mu_shift,
  output logic [3:0]   cfg_kp_shift,
  output logic [3:0]   cfg_ki_shift,
  output logic [2:0]   cfg_main_tap,
  output logic [16:0]  cfg_nco_step,
  output logic [7:0]   cfg_preamble_len,
  output logic [7:0]   cfg_sam_window,
  output logic [3:0]   cfg_tid_bits_m1,
  output logic [4:0]   cfg_burst_units_m1,
  output logic [15:0]  cfg_sam_pattern,
  output logic [11:0]  cfg_slicer_level,

  // Status
  input  logic         wedge_start,
  input  logic         wedge_active,
  input  logic         writeback_pending,
  input  logic         seed_read_pending,
  input  logic [7:0]   dropped_count,
  input  logic [7:0]   aborted_count,

  // Zone SRAM access
  output logic         zone_host_request,
  output logic         zone_host_write,
  output logic [3:0]   zone_host_select,
  output logic [7:0]   zone_host_address,
  output logic [127:0] zone_host_write_data,
  input  logic         zone_host_done,
  input  logic [127:0] zone_host_read_data,

  // Coefficient SRAM access
  output logic         coef_host_request,
  output logic         coef_host_write,
  output logic [1:0]   coef_host_select,
  output logic [6:0]   coef_host_address,
  output logic [63:0]  coef_host_write_data,
  input  logic [63:0]  coef_host_read_data
);

  localparam logic [2:0] STATUS_OK          = 3'd0;
  localparam logic [2:0] STATUS_BUSY        = 3'd1;
  localparam logic [2:0] STATUS_ABORTED     = 3'd3;
  localparam logic [2:0] STATUS_BAD_ADDRESS = 3'd4;

  localparam logic [6:0] ADDRESS_ID          = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL     = 7'h01;
  localparam logic [6:0] ADDRESS_NCO_STEP    = 7'h02;
  localparam logic [6:0] ADDRESS_FIELDS      = 7'h03;
  localparam logic [6:0] ADDRESS_STATUS      = 7'h04;
  localparam logic [6:0] ADDRESS_MEM_ADDR    = 7'h05;
  localparam logic [6:0] ADDRESS_MEM_DATA_HI = 7'h06;
  localparam logic [6:0] ADDRESS_MEM_WRITE   = 7'h07;
  localparam logic [6:0] ADDRESS_MEM_READ    = 7'h08;

  localparam logic [63:0] ID_VALUE       = 64'h5356_0001_0000_0000 | 64'(LMS_TAPS);
  localparam logic [63:0] FIELDS_MASK    = 64'h0FFF_FFFF_1F0F_FFFF;
  localparam logic [63:0] FIELDS_RESET   = 64'h0100_A5F0_030F_2040;
  localparam logic [16:0] NCO_STEP_RESET = 17'h10000;

  // CROSSINGS
  logic request_synced;
  logic ack_synced;
  logic ring_reset_seen;
  logic pending;

  svd_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (request_toggle),
    .q   (request_synced)
  );

  svd_sync #(.WIDTH(1)) u_ack_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (reset_ack),
    .q   (ack_synced)
  );

  svd_sync #(.WIDTH(1)) u_ring_reset_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (ring_reset),
    .q   (ring_reset_seen)
  );

  assign pending = request_synced != response_toggle;

  // RESET FLAG
  // The flag stays up until the ring side has shown that it saw it and no
  // forwarded request is left, so a request sent before the reset is
  // answered ABORTED and never executed.
  always_ff @(posedge clk) begin
    if (rst) begin
      ch_reset_flag <= 1'b1;
    end else if (ack_synced & ~pending) begin
      ch_reset_flag <= 1'b0;
    end
  end

  // REGISTERS
  logic [18:0] control;
  logic [16:0] nco_step;
  logic [63:0] fields;
  logic [11:0] mem_addr;
  logic [63:0] mem_data_hi;
  logic [15:0] wedge_count;

  assign cfg_enable = control[0];
  assign cfg_two_reader = control[1];
  assign cfg_adapt_enable = control[2];
  assign cfg_loop_enable = control[3];
  assign cfg_mu_shift = control[7:4];
  assign cfg_kp_shift = control[11:8];
  assign cfg_ki_shift = control[15:12];
  assign cfg_main_tap = control[18:16];
  assign cfg_nco_step = nco_step;
  assign cfg_preamble_len = fields[7:0];
  assign cfg_sam_window = fields[15:8];
  assign cfg_tid_bits_m1 = fields[19:16];
  assign cfg_burst_units_m1 = fields[28:24];
  assign cfg_sam_pattern = fields[47:32];
  assign cfg_slicer_level = fields[59:48];

  // MEMORY WINDOW
  logic [3:0] mem_select;
  logic [7:0] mem_word;
  logic       select_coef;
  logic       select_og;
  logic       select_seed;
  logic [7:0] mem_word_stepped;

  assign mem_select = mem_addr[11:8];
  assign mem_word = mem_addr[7:0];
  assign select_coef = mem_select < 4'd3;
  assign select_og = mem_select[3:1] == 3'b010;
  assign select_seed = mem_select[3:2] == 2'b10;
  assign mem_word_stepped = select_coef ? {1'b0, mem_word[6:0] + 7'd1} : mem_word + 8'd1;

  // REQUEST DECODE
  typedef enum logic [1:0] {
    IDLE,
    WAIT_COEF,
    WAIT_ZONE
  } state_t;

  state_t state;
  state_t state_next;
  logic   decode;
  logic   memory_access;
  logic   respond;
  logic   respond_raw;
  logic   zone_request;
  logic   coef_request;
  logic   [2:0] status_next;
  logic   [63:0] data_next;
  logic   write_control;
  logic   write_nco_step;
  logic   write_fields;
  logic   write_mem_addr;
  logic   write_mem_data_hi;
  logic   step_address;
  logic   load_data_hi;

  assign decode = (state == IDLE) & pending;
  assign memory_access = (request_write & (request_address == ADDRESS_MEM_WRITE))
                       | (~request_write & (request_address == ADDRESS_MEM_READ));

  always_comb begin
    state_next = state;
    respond_raw = 1'b0;
    status_next = STATUS_OK;
    data_next = '0;
    write_control = 1'b0;
    write_nco_step = 1'b0;
    write_fields = 1'b0;
    write_mem_addr = 1'b0;
    write_mem_data_hi = 1'b0;
    step_address = 1'b0;
    load_data_hi = 1'b0;
    zone_request = 1'b0;
    coef_request = 1'b0;

    case (state)
      IDLE: begin
        if (decode & ch_reset_flag) begin
          respond_raw = 1'b1;
          status_next = STATUS_ABORTED;
        end else if (decode & memory_access) begin
          if (select_coef & wedge_active) begin
            respond_raw = 1'b1;
            status_next = STATUS_BUSY;
          end else if (select_coef) begin
            coef_request = 1'b1;
            if (request_write) begin
              respond_raw = 1'b1;
              step_address = 1'b1;
            end else begin
              state_next = WAIT_COEF;
            end
          end else if (select_og | select_seed) begin
            zone_request = 1'b1;
            state_next = WAIT_ZONE;
          end else begin
            respond_raw = 1'b1;
            status_next = STATUS_BAD_ADDRESS;
          end
        end else if (decode) begin
          respond_raw = 1'b1;
          case (request_address)
            ADDRESS_ID: begin
              data_next = ID_VALUE;
              status_next = request_write ? STATUS_BAD_ADDRESS : STATUS_OK;
            end
            ADDRESS_CONTROL: begin
              data_next = {45'd0, control};
              write_control = request_write;
            end
            ADDRESS_NCO_STEP: begin
              data_next = {47'd0, nco_step};
              write_nco_step = request_write;
            end
            ADDRESS_FIELDS: begin
              data_next = fields;
              write_fields = request_write;
            end
            ADDRESS_STATUS: begin
              data_next = {24'd0, aborted_count, dropped_count, 5'd0, seed_read_pending,
                           writeback_pending, wedge_active, wedge_count};
              status_next = request_write ? STATUS_BAD_ADDRESS : STATUS_OK;
            end
            ADDRESS_MEM_ADDR: begin
              data_next = {52'd0, mem_addr};
              write_mem_addr = request_write;
            end
            ADDRESS_MEM_DATA_HI: begin
              data_next = mem_data_hi;
              write_mem_data_hi = request_write;
            end
            default: begin
              status_next = STATUS_BAD_ADDRESS;
            end
          endcase
          if (request_write) begin
            data_next = '0;
          end
        end
      end

      WAIT_COEF: begin
        respond_raw = 1'b1;
        step_address = 1'b1;
        data_next = coef_host_read_data;
        state_next = IDLE;
      end

      WAIT_ZONE: begin
        if (zone_host_done) begin
          respond_raw = 1'b1;
          step_address = 1'b1;
          load_data_hi = select_seed & ~request_write;
          if (~request_write) begin
            data_next = zone_host_read_data[63:0];
          end
          state_next = IDLE;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Nothing is issued or answered in a reset cycle
  assign respond = respond_raw & ~rst;
  assign zone_host_request = zone_request & ~rst;
  assign coef_host_request = coef_request & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  assign zone_host_write = request_write;
  assign zone_host_select = mem_select;
  assign zone_host_address = mem_word;
  assign zone_host_write_data = {mem_data_hi, request_data};

  assign coef_host_write = request_write;
  assign coef_host_select = mem_select[1:0];
  assign coef_host_address = mem_word[6:0];
  assign coef_host_write_data = request_data;

  // CONFIGURATION BANK
  logic config_enable;
  logic config_clk;

  assign config_enable = rst | write_control | write_nco_step | write_fields;

  svd_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_enable),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      control <= '0;
      nco_step <= NCO_STEP_RESET;
      fields <= FIELDS_RESET;
    end else begin
      if (write_control) begin
        control <= request_data[18:0];
      end
      if (write_nco_step) begin
        nco_step <= request_data[16:0];
      end
      if (write_fields) begin
        fields <= request_data & FIELDS_MASK;
      end
    end
  end

  // MEMORY WINDOW BANK
  logic window_enable;
  logic window_clk;

  assign window_enable = rst | write_mem_addr | write_mem_data_hi | step_address;

  svd_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (window_enable),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (rst) begin
      mem_addr <= '0;
      mem_data_hi <= '0;
    end else begin
      if (write_mem_addr) begin
        mem_addr <= request_data[11:0];
      end else if (step_address) begin
        mem_addr[7:0] <= mem_word_stepped;
      end
      if (write_mem_data_hi) begin
        mem_data_hi <= request_data;
      end else if (load_data_hi) begin
        mem_data_hi <= zone_host_read_data[127:64];
      end
    end
  end

  // WEDGE COUNT
  always_ff @(posedge clk) begin
    if (rst) begin
      wedge_count <= '0;
    end else if (wedge_start) begin
      wedge_count <= wedge_count + 16'd1;
    end
  end

  // RESPONSE
  logic response_clk;

  svd_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (respond),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_status <= status_next;
    response_data <= data_next;
  end

  // The toggle moves only while both the clk_ch and the clk_ring resets
  // are asserted, so that no request is replayed or lost.
  always_ff @(posedge clk) begin
    if (rst & ring_reset_seen) begin
      response_toggle <= 1'b0;
    end else if (respond) begin
      response_toggle <= request_synced;
    end
  end

endmodule
