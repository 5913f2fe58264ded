// Two-entry asynchronous FIFO of result groups from clk_ch to clk_svc.
module svd_async_fifo (
  input  logic         write_clk,
  input  logic         write_rst,
  input  logic         read_clk,
  input  logic         read_rst,
  input  logic         scan_en,
  input  logic         write_valid,    // writes a whole group in this cycle
  input  logic [511:0] write_data,
  output logic         write_ready,    // a whole entry is free and the read side is out of reset
  output logic [63:0]  svc_data,
  output logic         svc_valid,
  input  logic         svc_ready
);

  logic [1:0] read_gray;

  // WRITE SIDE

  logic [1:0] write_binary;
  logic [1:0] write_gray;
  logic       write_step;
  logic [1:0] read_gray_synced;
  logic [1:0] read_binary_synced;
  logic       read_reset_seen;
  logic       write_clear;
  logic [1:0] entries_used;

  svd_sync #(.WIDTH(2)) u_read_gray_sync (
    .clk (write_clk),
    .rst (1'b0),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  svd_sync #(.WIDTH(1)) u_read_reset_sync (
    .clk (write_clk),
    .rst (1'b0),
    .d   (read_rst),
    .q   (read_reset_seen)
  );

  assign read_binary_synced = {read_gray_synced[1], read_gray_synced[1] ^ read_gray_synced[0]};

  // Pointers move only with both domains in reset together
  assign write_clear = write_rst & read_reset_seen;

  // The step of the previous write counts as done
  assign entries_used = write_binary + {1'b0, write_step} - read_binary_synced;

  assign write_ready = (entries_used < 2'd2) & ~read_reset_seen;

  // The entry is written in one cycle and the pointer steps in the next,
  // so the read side never sees a pointer ahead of its data.
  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_step <= 1'b0;
      write_binary <= 2'd0;
      write_gray <= 2'd0;
    end else begin
      write_step <= write_valid & ~write_rst;
      if (write_step) begin
        write_binary <= write_binary + 2'd1;
        write_gray <= (write_binary + 2'd1) ^ ((write_binary + 2'd1) >> 1);
      end
    end
  end

  // ENTRY STORAGE
  // Each entry is kept in two banks of four words, one clock gate a bank.
  logic         entry0_enable;
  logic         entry1_enable;
  logic         entry0_low_clk;
  logic         entry0_high_clk;
  logic         entry1_low_clk;
  logic         entry1_high_clk;
  logic [255:0] entry0_low;
  logic [255:0] entry0_high;
  logic [255:0] entry1_low;
  logic [255:0] entry1_high;

  assign entry0_enable = write_valid & ~write_rst & ~write_binary[0];
  assign entry1_enable = write_valid & ~write_rst & write_binary[0];

  svd_clock_gate u_entry0_low_gate (
    .clk       (write_clk),
    .enable    (entry0_enable),
    .scan_en   (scan_en),
    .gated_clk (entry0_low_clk)
  );

  svd_clock_gate u_entry0_high_gate (
    .clk       (write_clk),
    .enable    (entry0_enable),
    .scan_en   (scan_en),
    .gated_clk (entry0_high_clk)
  );

  svd_clock_gate u_entry1_low_gate (
    .clk       (write_clk),
    .enable    (entry1_enable),
    .scan_en   (scan_en),
    .gated_clk (entry1_low_clk)
  );

  svd_clock_gate u_entry1_high_gate (
    .clk       (write_clk),
    .enable    (entry1_enable),
    .scan_en   (scan_en),
    .gated_clk (entry1_high_clk)
  );

  always_ff @(posedge entry0_low_clk) begin
    entry0_low <= write_data[255:0];
  end

  always_ff @(posedge entry0_high_clk) begin
    entry0_high <= write_data[511:256];
  end

  always_ff @(posedge entry1_low_clk) begin
    entry1_low <= write_data[255:0];
  end

  always_ff @(posedge entry1_high_clk) begin
    entry1_high <= write_data[511:256];
  end

  // READ SIDE

  logic [1:0] read_binary;
  logic [1:0] write_gray_synced;
  logic [1:0] write_binary_synced;
  logic       write_reset_seen;
  logic       read_clear;
  logic       ready_port;
  logic       offered;
  logic       taken;
  logic       last_word;
  logic [2:0] word_index;
  logic [2:0] word_index_next;
  logic [1:0] read_binary_next;
  logic       offer_next;

  svd_sync #(.WIDTH(2)) u_write_gray_sync (
    .clk (read_clk),
    .rst (1'b0),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  svd_sync #(.WIDTH(1)) u_write_reset_sync (
    .clk (read_clk),
    .rst (1'b0),
    .d   (write_rst),
    .q   (write_reset_seen)
  );

  assign write_binary_synced = {write_gray_synced[1], write_gray_synced[1] ^ write_gray_synced[0]};

  assign read_clear = read_rst & write_reset_seen;

  // Ready is seen one cycle late through its port register, so a word is
  // offered every other cycle and its fate is known before the next offer.
  always_ff @(posedge read_clk) begin
    ready_port <= svc_ready;
  end

  assign taken = offered & ready_port;
  assign last_word = word_index == 3'd7;

  always_comb begin
    word_index_next = word_index;
    read_binary_next = read_binary;
    if (taken) begin
      word_index_next = word_index + 3'd1;
      if (last_word) begin
        read_binary_next = read_binary + 2'd1;
      end
    end
  end

  assign offer_next = ~svc_valid & (write_binary_synced != read_binary_next);

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary <= 2'd0;
      read_gray <= 2'd0;
    end else if (read_rst) begin
      // Flush by taking the synchronized write pointer
      read_binary <= write_binary_synced;
      read_gray <= write_gray_synced;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      word_index <= 3'd0;
      offered <= 1'b0;
      svc_valid <= 1'b0;
    end else begin
      word_index <= word_index_next;
      offered <= svc_valid;
      svc_valid <= offer_next;
    end
  end

  // Entry words are read only behind the synchronized write pointer
  logic [255:0] bank_words;

  always_comb begin
    case ({read_binary_next[0], word_index_next[2]})
      2'd0:    bank_words = entry0_low;
      2'd1:    bank_words = entry0_high;
      2'd2:    bank_words = entry1_low;
      default: bank_words = entry1_high;
    endcase
  end

  always_ff @(posedge read_clk) begin
    if (offer_next) begin
      svc_data <= bank_words[word_index_next[1:0] * 64 +: 64];
    end
  end

endmodule
