// Add, compare and select for one state of the track ID detector.
module svd_acs (
  input  logic [15:0]  stay_metric,
  input  logic [12:0]  stay_branch,
  input  logic [15:0]  cross_metric,
  input  logic [12:0]  cross_branch,
  output logic [15:0]  metric,
  output logic         crossed         // the path from the other state won
);

  logic [16:0] stay_sum;
  logic [16:0] cross_sum;
  logic [15:0] stay_total;
  logic [15:0] cross_total;

  assign stay_sum = {1'b0, stay_metric} + {4'd0, stay_branch};
  assign cross_sum = {1'b0, cross_metric} + {4'd0, cross_branch};
  assign stay_total = stay_sum[16] ? 16'hFFFF : stay_sum[15:0];
  assign cross_total = cross_sum[16] ? 16'hFFFF : cross_sum[15:0];

  // A tie keeps the state's own path.
  assign crossed = cross_total < stay_total;
  assign metric = crossed ? cross_total : stay_total;

endmodule
