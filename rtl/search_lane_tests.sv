module search_lane_tests
  import ldm_pkg::*;
(
  input  logic [METRIC_WIDTH-1:0] distance,
  input  logic [METRIC_WIDTH-1:0] metric,
  input  logic [METRIC_WIDTH-1:0] stop_radius,
  input  logic [METRIC_WIDTH-1:0] skip_radius,
  input  logic                    valid,
  input  logic                    copy,
  input  logic                    leaf,
  input  logic                    last,
  input  logic                    budget_spent,
  input  logic                    more,
  input  logic                    backtrack_valid,
  input  logic                    direct_free,
  input  logic                    result_free,
  output logic                    flagged,
  output logic                    over_skip,
  output logic                    descend,
  output logic                    final_node,
  output logic                    final_direct,
  output logic                    load_direct
);

  // The stop and skip tests of stage 5 and the end-of-cell decision that follows from them, in a module
  // of their own so that synthesis maps them for delay: the decision drives the slot's load and state
  // enables, which reach clock gates across the lane.
  logic next_valid;

  assign flagged = distance > stop_radius;
  assign over_skip = metric > skip_radius;
  assign descend = !leaf && !flagged && !over_skip;

  // the slot has a next node if it descends, has a sibling left, or can backtrack
  assign next_valid = descend || (!leaf && !flagged && more) || backtrack_valid;

  assign final_node = valid && (copy || (last && (budget_spent || !next_valid)));
  assign final_direct = final_node && result_free;
  assign load_direct = final_node && direct_free;

endmodule
