// Node compare

module tte_node_compare
  import tte_pkg::*;
(
  input  logic [FEATURES*8-1:0] features,
  input  logic [$clog2(FEATURES)-1:0] feature_index,
  input  logic [7:0] threshold,
  input  logic default_right,
  input  logic forest,
  output logic go_right
);

  logic [7:0] value;
  logic missing;
  logic below;
  logic equal;

  assign value = features[feature_index*8 +: 8];
  assign missing = value == FEATURE_MISSING;
  assign below = $signed(value) < $signed(threshold);
  assign equal = value == threshold;
  assign go_right = missing ? default_right : ~(below | (forest & equal));

endmodule
