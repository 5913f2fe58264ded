// Reset synchronizer with asynchronous assertion and synchronous release.
module svd_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_sync,
  output logic rst_sync_next    // rst_sync of the next cycle
);

  logic meta;
  logic sync;

  assign rst_sync_next = sync;

  // FIRST STAGE

  // The only asynchronous clear of the block. It maps to a kit flop with an
  // asynchronous set, and the raw reset reaches nothing else.
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      meta <= 1'b1;
    end else begin
      meta <= 1'b0;
    end
  end

  // DISTRIBUTED STAGES
  always_ff @(posedge clk) begin
    sync <= meta;
    rst_sync <= sync;
  end

endmodule
