module search_lane
  import ldm_pkg::*;
(
  input  logic           clk,
  input  logic           reset,
  input  logic           scan_en,
  input  search_config_t search_config,
  input  logic           context_valid,
  output logic           context_ready,
  input  cell_context_t  context_in,
  output logic           result_valid,
  output logic [RESULT_COPIES-1:0] result_valid_copy,
  input  logic           result_ready,
  output cell_result_t   result_out,
  output logic           idle
);

  typedef logic [HYP_BITS-1:0][METRIC_WIDTH-1:0] minimum_t;

  typedef struct packed {
    logic [1:0]                          level;
    logic [6:0]                          count;
    logic [4:0]                          issue_index;
    logic [SAMPLE_WIDTH-1:0]             issue_value;
    logic [LABEL_WIDTH-1:0]              issue_label;
    logic [2:0][CENTRE_WIDTH-1:0]        centre;
    logic [2:0][4:0]                     next_child;
    logic [2:0][5:0]                     lower;
    logic [2:0][5:0]                     upper;
    logic [2:0]                          more;
    logic [CENTRE_WIDTH-1:0]             leaf_centre;
    logic [2:0][METRIC_WIDTH-1:0]        parent;
    logic [2:0][LABEL_WIDTH-1:0]         path_label;
    logic [24:0]                         cancel_i;
    logic [24:0]                         cancel_q;
    logic [TARGET_WIDTH-1:0]             target_i;
    logic [TARGET_WIDTH-1:0]             target_q;
  } search_state_t;

  typedef struct packed {
    logic [METRIC_WIDTH-1:0] ml_metric;
    logic [HYP_BITS-1:0]     ml_bits;
    logic                    ml_found;
    minimum_t                minimum;
    logic [HYP_BITS-1:0]     found;
  } metric_state_t;

  typedef struct packed {
    logic [4:0]              next;
    logic [SAMPLE_WIDTH-1:0] value;
    logic [5:0]              lower;
    logic [5:0]              upper;
    logic                    more;
  } sibling_t;

  // what stage 0 takes from the slot it issues from
  typedef struct packed {
    logic [1:0]                  level;
    logic [6:0]                  count;
    logic [4:0]                  index;
    logic [SAMPLE_WIDTH-1:0]     value;
    logic [LABEL_WIDTH-1:0]      label;
    logic [CENTRE_WIDTH-1:0]     leaf_centre;
    logic [SAMPLE_WIDTH-1:0]     diagonal;
    logic [SAMPLE_WIDTH-1:0]     r12r;
    logic [SAMPLE_WIDTH-1:0]     r12i;
    logic [CENTRE_WIDTH-1:0]     centre;
    logic [5:0]                  lower;
    logic [5:0]                  upper;
    logic [2:0][LABEL_WIDTH-1:0] path_label;
    logic [4:0][PRIOR_WIDTH-1:0] prior;
    metric_state_t               metric;
  } issue_view_t;

  // axis of each tree level: levels 0 to 3 search axes 2, 3, 0, 1
  localparam logic [3:0][1:0] LEVEL_AXIS = {2'd1, 2'd0, 2'd3, 2'd2};

  logic [4:0] used;
  logic [HYP_BITS-1:0] used_bits;
  logic [6:0] budget;
  logic [5:0] levels;
  logic [2:0] scale;
  logic [TABLE_LEVELS-2:0] midpoint_used;

  // local copies of the small configuration fields
  // the configuration changes only during a build, while every lane is idle, and the next cell reaches
  // the lane several cycles after the build ends, so a copy is always current when a cell uses it
  always_ff @(posedge clk) begin
    used <= {search_config.enh64, 1'b1, 1'b1, search_config.core16, 1'b1};
    budget <= search_config.budget;
    levels <= search_config.levels;
    scale <= search_config.scale;
    for (int k = 0; k < TABLE_LEVELS - 1; k++)
      midpoint_used[k] <= k < 32'(search_config.levels) - 1;
  end

  assign used_bits = {4{used}};

  logic [SLOTS-1:0] slot_busy;
  logic [SLOTS-1:0] slot_finished;
  search_state_t slot_state [SLOTS];
  metric_state_t slot_metric [SLOTS];
  cell_context_t slot_cell [SLOTS];

  // prefetched cell
  logic start_ready;
  logic start_ready_next;
  logic start_take;
  cell_context_t start_cell;
  logic [CENTRE_WIDTH-1:0] start_centre;
  logic [4:0] start_first;
  logic [SAMPLE_WIDTH-1:0] start_value;
  logic [LABEL_WIDTH-1:0] start_label;

  search_lane_start start (
    .clk           (clk),
    .reset         (reset),
    .midpoint      (search_config.midpoint_i),
    .midpoint_used (midpoint_used),
    .value         (search_config.value_i),
    .label         (search_config.label_i),
    .context_valid (context_valid),
    .context_ready (context_ready),
    .context_in    (context_in),
    .take          (start_take),
    .ready         (start_ready),
    .ready_next    (start_ready_next),
    .prefetched    (start_cell),
    .centre        (start_centre),
    .first         (start_first),
    .first_value   (start_value),
    .first_label   (start_label)
  );

  // stage 0: issue

  // slot_ready is the readiness of each slot registered from its next state, so the pick starts at flip-flops
  logic [SLOTS-1:0] slot_ready;
  logic [SLOTS-1:0] slot_leaf;
  logic [SLOTS-1:0] later;
  logic pick_any;
  logic [SLOTS-1:0] pick_select;
  logic [2:0] pick_slot;

  always_comb begin
    pick_select = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_ready[s])
        pick_select = SLOTS'(1) << s;
    end
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_ready[s] && later[s])
        pick_select = SLOTS'(1) << s;
    end
  end

  always_comb begin
    pick_slot = 3'd0;
    for (int s = 0; s < SLOTS; s++) begin
      if (pick_select[s])
        pick_slot = pick_slot | 3'(s);
    end
  end

  assign pick_any = |slot_ready;

  // leaf burst enumerator, one per lane because a burst holds the issue port
  logic burst_issue;
  logic [2:0] burst_slot;
  logic [SLOTS-1:0] burst_select;
  logic burst_flag;
  logic [6:0] burst_count;
  logic [CENTRE_WIDTH-1:0] burst_centre;
  logic signed [5:0] burst_lower;
  logic [5:0] burst_upper;
  logic [SAMPLE_WIDTH-1:0] burst_lower_value;
  logic [SAMPLE_WIDTH-1:0] burst_upper_value;
  logic [LABEL_WIDTH-1:0] burst_lower_label;
  logic [LABEL_WIDTH-1:0] burst_upper_label;
  logic burst_take_lower;
  logic burst_start;
  logic signed [13:0] burst_twice_centre;
  logic signed [13:0] burst_sum;
  logic [4:0] burst_lower_read;
  logic [4:0] burst_upper_read;

  assign burst_twice_centre = {burst_centre, 1'b0};
  assign burst_sum = 14'($signed(burst_lower_value)) + 14'($signed(burst_upper_value));
  assign burst_take_lower = !burst_lower[5] && (!(burst_upper < levels) || burst_twice_centre < burst_sum);

  logic issue;
  logic issue_copy;
  logic [SLOTS-1:0] issue_select;
  logic [2:0] issue_slot;
  logic [1:0] issue_level;
  logic [4:0] issue_index;
  logic [SAMPLE_WIDTH-1:0] issue_value;
  logic [LABEL_WIDTH-1:0] issue_label;
  logic [SLOTS-1:0] issue_hit;
  issue_view_t slot_view [SLOTS];
  issue_view_t issue_view;

  assign issue = burst_issue || pick_any;
  assign issue_select = burst_issue ? burst_select : pick_select;
  assign issue_slot = burst_issue ? burst_slot : pick_slot;
  assign issue_copy = !burst_issue && |(pick_select & slot_finished);
  assign issue_hit = issue_select;

  always_comb begin
    issue_view = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (issue_select[s])
        issue_view = issue_view | slot_view[s];
    end
  end

  assign issue_level = burst_issue ? 2'd3 : issue_view.level;
  assign burst_start = !burst_issue && |(pick_select & slot_leaf);

  always_comb begin
    if (burst_issue) begin
      issue_index = burst_take_lower ? burst_lower[4:0] : burst_upper[4:0];
      issue_value = burst_take_lower ? burst_lower_value : burst_upper_value;
      issue_label = burst_take_lower ? burst_lower_label : burst_upper_label;
    end
    else begin
      issue_index = issue_view.index;
      issue_value = issue_view.value;
      issue_label = issue_view.label;
    end
  end

  assign burst_lower_read = (burst_start ? issue_index : burst_lower[4:0]) - 5'd1;
  assign burst_upper_read = (burst_start ? issue_index : burst_upper[4:0]) + 5'd1;

  logic stage5_valid;
  logic stage5_copy;
  logic [2:0] stage5_slot;
  logic [SLOTS-1:0] stage5_select;
  logic [SLOTS-1:0] stage5_select_ml;
  logic [HYP_BITS-1:0][SLOTS-1:0] stage5_select_minimum;
  logic [1:0] stage5_level;
  logic stage5_flagged;

  // next burst state, so that burst_issue is a flip-flop
  logic burst_active_next;
  logic burst_flag_next;
  logic [6:0] burst_count_next;
  logic signed [5:0] burst_lower_next;
  logic [5:0] burst_upper_next;

  assign burst_active_next = burst_start || burst_issue;

  always_comb begin
    burst_lower_next = burst_lower;
    burst_upper_next = burst_upper;
    burst_count_next = burst_count;
    if (burst_start) begin
      burst_lower_next = $signed({1'b0, issue_index}) - 6'sd1;
      burst_upper_next = {1'b0, issue_index} + 6'd1;
      burst_count_next = issue_view.count + 7'd1;
    end
    else if (burst_issue) begin
      burst_count_next = burst_count + 7'd1;
      if (burst_take_lower)
        burst_lower_next = burst_lower - 6'sd1;
      else
        burst_upper_next = burst_upper + 6'd1;
    end
  end

  always_comb begin
    burst_flag_next = burst_flag;
    if (burst_start)
      burst_flag_next = 1'b0;
    else if (stage5_valid && stage5_level == 2'd3 && stage5_slot == burst_slot && stage5_flagged)
      burst_flag_next = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      burst_issue <= 1'b0;
      burst_flag <= 1'b0;
      later <= SLOTS'('b111110);
    end
    else begin
      burst_issue <= burst_active_next && (!burst_lower_next[5] || burst_upper_next < levels) && burst_count_next != budget && !burst_flag_next;
      burst_flag <= burst_flag_next;
      if (!burst_issue && pick_any)
        later <= ~(pick_select | (pick_select - SLOTS'(1)));
    end
  end

  always_ff @(posedge clk) begin
    burst_lower <= burst_lower_next;
    burst_upper <= burst_upper_next;
    burst_count <= burst_count_next;
    if (burst_start) begin
      burst_slot <= pick_slot;
      burst_select <= pick_select;
      burst_centre <= issue_view.leaf_centre;
      burst_lower_value <= search_config.value_q[burst_lower_read];
      burst_lower_label <= search_config.label_q[burst_lower_read];
      burst_upper_value <= search_config.value_q[burst_upper_read];
      burst_upper_label <= search_config.label_q[burst_upper_read];
    end
    else if (burst_issue) begin
      if (burst_take_lower) begin
        burst_lower_value <= search_config.value_q[burst_lower_read];
        burst_lower_label <= search_config.label_q[burst_lower_read];
      end
      else begin
        burst_upper_value <= search_config.value_q[burst_upper_read];
        burst_upper_label <= search_config.label_q[burst_upper_read];
      end
    end
  end

  logic stage1_valid;
  logic stage1_copy;
  logic [2:0] stage1_slot;
  logic [1:0] stage1_level;
  logic [SAMPLE_WIDTH-1:0] stage1_value;
  logic [SAMPLE_WIDTH-1:0] stage1_diagonal;
  logic [SAMPLE_WIDTH-1:0] stage1_r12r;
  logic [SAMPLE_WIDTH-1:0] stage1_r12i;
  logic [LABEL_WIDTH-1:0] stage1_label;
  metric_state_t stage1_metric;
  logic [CENTRE_WIDTH-1:0] stage1_centre;
  logic [5:0] stage1_lower;
  logic [5:0] stage1_upper;
  logic [2:0][LABEL_WIDTH-1:0] stage1_path_label;
  logic [4:0][PRIOR_WIDTH-1:0] stage1_prior;

  always_ff @(posedge clk) begin
    if (reset)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= issue;
  end

  always_ff @(posedge clk) begin
    stage1_copy <= issue_copy;
    stage1_slot <= issue_slot;
    stage1_level <= issue_level;
    stage1_value <= issue_value;
    stage1_diagonal <= issue_view.diagonal;
    stage1_r12r <= issue_view.r12r;
    stage1_r12i <= issue_view.r12i;
    stage1_label <= issue_label;
    stage1_metric <= issue_view.metric;
    stage1_centre <= issue_view.centre;
    stage1_lower <= issue_view.lower;
    stage1_upper <= issue_view.upper;
    stage1_path_label <= issue_view.path_label;
    stage1_prior <= issue_view.prior;
  end

  // stage 1: products, penalty, sibling values

  logic [4:0][PRIOR_WIDTH-1:0] prior1;
  logic [7:0] penalty1;
  logic [HYP_BITS-1:0] hypothesis1;

  assign prior1 = stage1_prior;

  // a prior adds its magnitude when the label bit disagrees with its sign
  always_comb begin
    penalty1 = '0;
    for (int p = 0; p < 5; p++) begin
      if (used[p] && prior1[p] != '0 && stage1_label[p] != prior1[p][PRIOR_WIDTH-1]) begin
        if (prior1[p][PRIOR_WIDTH-1])
          penalty1 = penalty1 + 8'(-$signed(prior1[p]));
        else
          penalty1 = penalty1 + 8'(prior1[p]);
      end
    end
  end

  always_comb begin
    hypothesis1 = '0;
    for (int level = 0; level < 4; level++) begin
      if (level == 32'(stage1_level))
        hypothesis1[5 * LEVEL_AXIS[level] +: 5] = stage1_label;
      else if (level < 32'(stage1_level))
        hypothesis1[5 * LEVEL_AXIS[level] +: 5] = stage1_path_label[level];
    end
  end

  logic stage2_valid;
  logic stage2_copy;
  logic [2:0] stage2_slot;
  logic [1:0] stage2_level;
  logic [LABEL_WIDTH-1:0] stage2_label;
  logic [HYP_BITS-1:0] stage2_hypothesis;
  logic signed [23:0] stage2_product;
  logic signed [23:0] stage2_cross_r;
  logic signed [23:0] stage2_cross_i;
  logic [7:0] stage2_penalty;
  logic [CENTRE_WIDTH-1:0] stage2_centre;
  logic [5:0] stage2_lower;
  logic [5:0] stage2_upper;
  logic [SAMPLE_WIDTH-1:0] stage2_lower_value;
  logic [SAMPLE_WIDTH-1:0] stage2_upper_value;
  logic signed [TARGET_WIDTH-1:0] stage2_target;
  logic signed [TARGET_WIDTH-1:0] stage2_next_base;
  logic [24:0] stage2_base_i;
  logic [24:0] stage2_base_q;

  always_ff @(posedge clk) begin
    if (reset)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= stage1_valid;
  end

  always_ff @(posedge clk) begin
    stage2_copy <= stage1_copy;
    stage2_slot <= stage1_slot;
    stage2_level <= stage1_level;
    stage2_label <= stage1_label;
    stage2_hypothesis <= hypothesis1;
    stage2_product <= $signed(stage1_diagonal) * $signed(stage1_value);
    stage2_cross_r <= $signed(stage1_r12r) * $signed(stage1_value);
    stage2_cross_i <= $signed(stage1_r12i) * $signed(stage1_value);
    stage2_penalty <= penalty1;
    stage2_centre <= stage1_centre;
    stage2_lower <= stage1_lower;
    stage2_upper <= stage1_upper;
    if (stage1_level[0]) begin
      stage2_lower_value <= search_config.value_q[stage1_lower[4:0]];
      stage2_upper_value <= search_config.value_q[stage1_upper[4:0]];
    end
    else begin
      stage2_lower_value <= search_config.value_i[stage1_lower[4:0]];
      stage2_upper_value <= search_config.value_i[stage1_upper[4:0]];
    end
  end

  // target and cancellation operands of stage 2, taken from the slot here to keep its multiplexer out of the residual
  always_ff @(posedge clk) begin
    case (stage1_level)
      2'd0: stage2_target <= 14'($signed(slot_cell[stage1_slot].y2i));
      2'd1: stage2_target <= 14'($signed(slot_cell[stage1_slot].y2q));
      2'd2: stage2_target <= slot_state[stage1_slot].target_i;
      default: stage2_target <= slot_state[stage1_slot].target_q;
    endcase
    if (stage1_level == 2'd0) begin
      stage2_next_base <= 14'($signed(slot_cell[stage1_slot].y2q));
      stage2_base_i <= 25'($signed({slot_cell[stage1_slot].y1i, 9'h1ff}));
      stage2_base_q <= 25'($signed({slot_cell[stage1_slot].y1q, 9'h1ff}));
    end
    else begin
      stage2_next_base <= slot_state[stage1_slot].target_q;
      stage2_base_i <= slot_state[stage1_slot].cancel_i;
      stage2_base_q <= slot_state[stage1_slot].cancel_q;
    end
  end

  logic [METRIC_WIDTH-1:0] stop_radius;
  logic [METRIC_WIDTH-1:0] skip_radius;

  search_lane_radius radius (
    .clk         (clk),
    .minimum     (stage1_metric.minimum),
    .found       (stage1_metric.found),
    .ml_metric   (stage1_metric.ml_metric),
    .ml_bits     (stage1_metric.ml_bits),
    .ml_found    (stage1_metric.ml_found),
    .hypothesis  (hypothesis1),
    .level       (stage1_level),
    .used        (used),
    .scale       (scale),
    .stop_radius (stop_radius),
    .skip_radius (skip_radius)
  );

  // stage 2: residual, cancellation, next sibling

  logic signed [14:0] shifted2;
  logic signed [16:0] difference2;
  logic signed [TARGET_WIDTH-1:0] residual2;
  logic signed [24:0] cancel_i2;
  logic signed [24:0] cancel_q2;
  logic signed [25:0] sum_i2;
  logic signed [25:0] sum_q2;
  logic signed [TARGET_WIDTH-1:0] target_i2;
  logic signed [TARGET_WIDTH-1:0] target_q2;
  logic signed [TARGET_WIDTH-1:0] next_target2;
  sibling_t sibling2;

  function automatic logic signed [TARGET_WIDTH-1:0] saturate_target(logic signed [16:0] value);
    if (value > 17'sd8191)
      return 14'sd8191;
    else if (value < -17'sd8192)
      return -14'sd8192;
    else
      return value[TARGET_WIDTH-1:0];
  endfunction

  assign shifted2 = 15'(stage2_product >>> 9);
  assign difference2 = 17'(stage2_target) - 17'(shifted2);
  assign residual2 = saturate_target(difference2);

  // levels 0 and 1 fold y1 - ((r12 * u0 + r12 * u1) >>> 9) into one shift:
  // the 511 turns the floor of the subtracted term into the floor of the sum
  assign cancel_i2 = stage2_base_i - 25'(stage2_cross_r);
  assign cancel_q2 = stage2_base_q - 25'(stage2_cross_i);
  assign sum_i2 = 26'($signed(stage2_base_i)) + 26'(stage2_cross_i);
  assign sum_q2 = 26'($signed(stage2_base_q)) - 26'(stage2_cross_r);
  assign target_i2 = saturate_target(17'(sum_i2 >>> 9));
  assign target_q2 = saturate_target(17'(sum_q2 >>> 9));

  assign next_target2 = (stage2_level == 2'd1) ? target_i2 : stage2_next_base;

  logic sibling_lower_ok2;
  logic sibling_upper_ok2;
  logic sibling_take_lower2;
  logic signed [13:0] sibling_sum2;

  assign sibling_lower_ok2 = !stage2_lower[5];
  assign sibling_upper_ok2 = stage2_upper < levels;
  assign sibling_sum2 = 14'($signed(stage2_lower_value)) + 14'($signed(stage2_upper_value));
  assign sibling_take_lower2 = sibling_lower_ok2 && (!sibling_upper_ok2 || $signed({stage2_centre, 1'b0}) < sibling_sum2);
  assign sibling2.more = sibling_lower_ok2 || sibling_upper_ok2;
  assign sibling2.next = sibling_take_lower2 ? stage2_lower[4:0] : stage2_upper[4:0];
  assign sibling2.value = sibling_take_lower2 ? stage2_lower_value : stage2_upper_value;
  assign sibling2.lower = sibling_take_lower2 ? stage2_lower - 6'd1 : stage2_lower;
  assign sibling2.upper = sibling_take_lower2 ? stage2_upper : stage2_upper + 6'd1;

  logic stage3_valid;
  logic stage3_copy;
  logic [2:0] stage3_slot;
  logic [1:0] stage3_level;
  logic [LABEL_WIDTH-1:0] stage3_label;
  logic [HYP_BITS-1:0] stage3_hypothesis;
  logic signed [TARGET_WIDTH-1:0] stage3_residual;
  logic [7:0] stage3_penalty;
  logic [24:0] stage3_interference_i;
  logic [24:0] stage3_interference_q;
  logic signed [TARGET_WIDTH-1:0] stage3_next_target;
  sibling_t stage3_sibling;
  logic [METRIC_WIDTH-1:0] stage3_parent;
  logic [RECIP_WIDTH-1:0] stage3_recip;

  always_ff @(posedge clk) begin
    if (reset)
      stage3_valid <= 1'b0;
    else
      stage3_valid <= stage2_valid;
  end

  always_ff @(posedge clk) begin
    stage3_copy <= stage2_copy;
    stage3_slot <= stage2_slot;
    stage3_level <= stage2_level;
    stage3_label <= stage2_label;
    stage3_hypothesis <= stage2_hypothesis;
    stage3_residual <= residual2;
    stage3_penalty <= stage2_penalty;
    stage3_interference_i <= (stage2_level == 2'd0) ? cancel_i2 : 25'(target_i2);
    stage3_interference_q <= (stage2_level == 2'd0) ? cancel_q2 : 25'(target_q2);
    stage3_next_target <= next_target2;
    stage3_sibling <= sibling2;
    stage3_parent <= (stage2_level == 2'd0) ? '0 : slot_state[stage2_slot].parent[stage2_level - 2'd1];
    stage3_recip <= (stage2_level == 2'd0) ? slot_cell[stage2_slot].recip22 : slot_cell[stage2_slot].recip11;
  end

  // stage 3: square in three parts, centre product in two

  logic signed [6:0] residual_high3;
  logic [6:0] residual_low3;
  logic [METRIC_WIDTH-1:0] parent3;
  logic [RECIP_WIDTH-1:0] recip3;

  assign residual_high3 = stage3_residual[13:7];
  assign residual_low3 = stage3_residual[6:0];
  assign parent3 = stage3_parent;
  assign recip3 = stage3_recip;

  logic stage4_valid;
  logic stage4_copy;
  logic [2:0] stage4_slot;
  logic [1:0] stage4_level;
  logic [LABEL_WIDTH-1:0] stage4_label;
  logic [HYP_BITS-1:0] stage4_hypothesis;
  logic [12:0] stage4_square_high;
  logic signed [14:0] stage4_square_cross;
  logic [5:0] stage4_square_low;
  logic [METRIC_WIDTH-1:0] stage4_parent;
  logic [METRIC_WIDTH:0] stage4_parent_penalty;
  logic signed [22:0] stage4_centre_high;
  logic signed [22:0] stage4_centre_low;
  logic [24:0] stage4_interference_i;
  logic [24:0] stage4_interference_q;
  sibling_t stage4_sibling;
  logic [LABEL_WIDTH-1:0] stage4_sibling_label;
  logic [SLOTS-1:0] stage4_select;

  always_ff @(posedge clk) begin
    if (reset)
      stage4_valid <= 1'b0;
    else
      stage4_valid <= stage3_valid;
  end

  always_ff @(posedge clk) begin
    stage4_copy <= stage3_copy;
    stage4_slot <= stage3_slot;
    stage4_level <= stage3_level;
    stage4_label <= stage3_label;
    stage4_hypothesis <= stage3_hypothesis;
    stage4_square_high <= 13'(residual_high3 * residual_high3);
    stage4_square_cross <= 15'(residual_high3 * $signed({1'b0, residual_low3}));
    stage4_square_low <= 6'((14'(residual_low3) * 14'(residual_low3)) >> 8);
    stage4_parent <= parent3;
    stage4_parent_penalty <= 17'(parent3) + 17'(stage3_penalty);
    stage4_centre_high <= $signed(stage3_next_target) * $signed({1'b0, recip3[15:8]});
    stage4_centre_low <= $signed(stage3_next_target) * $signed({1'b0, recip3[7:0]});
    stage4_interference_i <= stage3_interference_i;
    stage4_interference_q <= stage3_interference_q;
    stage4_sibling <= stage3_sibling;
    stage4_sibling_label <= stage3_level[0] ? search_config.label_q[stage3_sibling.next] : search_config.label_i[stage3_sibling.next];
    for (int s = 0; s < SLOTS; s++)
      stage4_select[s] <= 32'(stage3_slot) == s;
  end

  // stage 4: metric sums and next centre

  logic signed [19:0] distance4;
  logic [20:0] partial_sum4;
  logic [20:0] full_sum4;
  logic signed [30:0] centre_product4;
  logic signed [19:0] centre_shifted4;
  logic [CENTRE_WIDTH-1:0] centre4;
  logic [TABLE_LEVELS-2:0] above4;
  logic [HYP_BITS-1:0] live_bits4;

  assign distance4 = 20'({stage4_square_high, 6'd0}) + 20'(stage4_square_cross) + 20'(stage4_square_low);
  assign partial_sum4 = 21'(stage4_parent) + 21'(distance4);
  assign full_sum4 = 21'(stage4_parent_penalty) + 21'(distance4);
  assign centre_product4 = 31'(stage4_centre_high) * 31'sd256 + 31'(stage4_centre_low);
  assign centre_shifted4 = 20'(centre_product4 >>> 11);

  always_comb begin
    if (centre_shifted4 > 20'sd4095)
      centre4 = 13'h0fff;
    else if (centre_shifted4 < -20'sd4096)
      centre4 = 13'h1000;
    else
      centre4 = centre_shifted4[CENTRE_WIDTH-1:0];
  end

  // the next level searches the q table after levels 0 and 2
  always_comb begin
    for (int k = 0; k < TABLE_LEVELS - 1; k++) begin
      if (stage4_level[0])
        above4[k] = midpoint_used[k] && ($signed(centre4) > $signed({search_config.midpoint_i[k][SAMPLE_WIDTH-1], search_config.midpoint_i[k]}));
      else
        above4[k] = midpoint_used[k] && ($signed(centre4) > $signed({search_config.midpoint_q[k][SAMPLE_WIDTH-1], search_config.midpoint_q[k]}));
    end
  end

  assign live_bits4 = slot_metric[stage4_slot].ml_bits;

  // budget and backtrack target, read here because stage 5 of this node sees the same slot state
  search_state_t state4;
  logic backtrack_valid4;
  logic [1:0] backtrack_level4;
  logic [4:0] backtrack_index4;

  always_comb begin
    state4 = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (stage4_select[s])
        state4 = state4 | slot_state[s];
    end
  end

  always_comb begin
    backtrack_valid4 = 1'b0;
    backtrack_level4 = 2'd0;
    for (int level = 0; level < 3; level++) begin
      if (level < 32'(stage4_level) && state4.more[level]) begin
        backtrack_valid4 = 1'b1;
        backtrack_level4 = 2'(level);
      end
    end
  end

  assign backtrack_index4 = state4.next_child[backtrack_level4];

  logic [LABEL_WIDTH-1:0] stage5_label;
  logic [HYP_BITS-1:0] stage5_hypothesis;
  logic [METRIC_WIDTH-1:0] stage5_distance;
  logic [METRIC_WIDTH-1:0] stage5_metric;
  logic [CENTRE_WIDTH-1:0] stage5_centre;
  logic [TABLE_LEVELS-2:0] stage5_above;
  logic [24:0] stage5_interference_i;
  logic [24:0] stage5_interference_q;
  sibling_t stage5_sibling;
  logic [HYP_BITS-1:0] stage5_differ_live;
  logic [HYP_BITS-1:0] stage5_differ_previous;
  logic stage5_follows_leaf;
  logic [LABEL_WIDTH-1:0] stage5_sibling_label;
  logic stage5_budget_spent;
  logic stage5_backtrack_valid;
  logic [1:0] stage5_backtrack_level;
  logic [4:0] stage5_backtrack_index;
  logic [SAMPLE_WIDTH-1:0] stage5_backtrack_value;
  logic [LABEL_WIDTH-1:0] stage5_backtrack_label;

  always_ff @(posedge clk) begin
    if (reset)
      stage5_valid <= 1'b0;
    else
      stage5_valid <= stage4_valid;
  end

  always_ff @(posedge clk) begin
    stage5_copy <= stage4_copy;
    stage5_slot <= stage4_slot;
    stage5_level <= stage4_level;
    stage5_label <= stage4_label;
    stage5_hypothesis <= stage4_hypothesis;
    stage5_distance <= (partial_sum4 > 21'(16'hffff)) ? '1 : partial_sum4[METRIC_WIDTH-1:0];
    stage5_metric <= (full_sum4 > 21'(16'hffff)) ? '1 : full_sum4[METRIC_WIDTH-1:0];
    stage5_centre <= centre4;
    stage5_above <= above4;
    stage5_interference_i <= stage4_interference_i;
    stage5_interference_q <= stage4_interference_q;
    stage5_sibling <= stage4_sibling;
    stage5_differ_live <= used_bits & (stage4_hypothesis ^ live_bits4);
    stage5_differ_previous <= used_bits & (stage4_hypothesis ^ stage5_hypothesis);
    stage5_follows_leaf <= stage5_valid && stage5_level == 2'd3 && stage5_slot == stage4_slot;
    stage5_sibling_label <= stage4_sibling_label;
    stage5_budget_spent <= state4.count == budget;
    stage5_backtrack_valid <= backtrack_valid4;
    stage5_backtrack_level <= backtrack_level4;
    stage5_backtrack_index <= backtrack_index4;
    if (backtrack_level4[0]) begin
      stage5_backtrack_value <= search_config.value_q[backtrack_index4];
      stage5_backtrack_label <= search_config.label_q[backtrack_index4];
    end
    else begin
      stage5_backtrack_value <= search_config.value_i[backtrack_index4];
      stage5_backtrack_label <= search_config.label_i[backtrack_index4];
    end
  end

  // slot select and its copies
  // the select is registered again for the ml metric and for each minimum, so that no register drives
  // more than 21 operand bits, and keep stops synthesis from merging the equal registers
  (* keep *)
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      stage5_select[s] <= 32'(stage4_slot) == s;
      stage5_select_ml[s] <= 32'(stage4_slot) == s;
      for (int b = 0; b < HYP_BITS; b++)
        stage5_select_minimum[b][s] <= 32'(stage4_slot) == s;
    end
  end

  // stage 5: tests, update, next node

  metric_state_t metric5;
  logic leaf5;
  logic over_skip5;
  logic last5;
  logic budget_spent5;
  logic next_valid5;
  logic [1:0] next_level5;
  logic descend5;
  logic final5;
  logic [4:0] first5;
  logic signed [5:0] first_lower5;
  logic [5:0] first_upper5;
  logic [SAMPLE_WIDTH-1:0] first_value5;
  logic [LABEL_WIDTH-1:0] first_label5;
  logic [4:0] next_index5;
  logic [SAMPLE_WIDTH-1:0] next_value5;
  logic [LABEL_WIDTH-1:0] next_label5;
  logic advance5;
  logic final_direct;
  logic load_direct;
  logic result_free;
  logic direct_free;

  // a one-hot select keeps the slot decode out of the update loop
  always_comb begin
    metric5 = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (stage5_select[s]) begin
        metric5.ml_bits = metric5.ml_bits | slot_metric[s].ml_bits;
        metric5.ml_found = metric5.ml_found | slot_metric[s].ml_found;
      end
      if (stage5_select_ml[s])
        metric5.ml_metric = metric5.ml_metric | slot_metric[s].ml_metric;
      for (int b = 0; b < HYP_BITS; b++) begin
        if (stage5_select_minimum[b][s]) begin
          metric5.minimum[b] = metric5.minimum[b] | slot_metric[s].minimum[b];
          metric5.found[b] = metric5.found[b] | slot_metric[s].found[b];
        end
      end
    end
  end

  assign leaf5 = stage5_level == 2'd3;
  assign budget_spent5 = stage5_budget_spent;

  // a burst's last leaf is the one with no leaf of its slot behind it
  assign last5 = !leaf5 || !(stage4_valid && stage4_level == 2'd3 && stage4_slot == stage5_slot);

  assign first_lower5 = $signed({1'b0, first5}) - 6'sd1;
  assign first_upper5 = {1'b0, first5} + 6'd1;

  // the midpoints rise with k, so stage5_above is a run of ones and the first child sits where it ends
  // the index and the table entry are taken from that edge, which is quicker than a population count
  logic [TABLE_LEVELS-1:0] first_edge5;

  assign first_edge5 = {1'b0, stage5_above} ^ {stage5_above, 1'b1};

  always_comb begin
    first5 = '0;
    for (int k = 0; k < TABLE_LEVELS; k++) begin
      if (first_edge5[k])
        first5 = first5 | 5'(k);
    end
  end

  // the next level searches the q table after levels 0 and 2
  always_comb begin
    first_value5 = '0;
    first_label5 = '0;
    for (int k = 0; k < TABLE_LEVELS; k++) begin
      if (first_edge5[k]) begin
        first_value5 = first_value5 | (stage5_level[0] ? search_config.value_i[k] : search_config.value_q[k]);
        first_label5 = first_label5 | (stage5_level[0] ? search_config.label_i[k] : search_config.label_q[k]);
      end
    end
  end

  logic reset_seen;

  always_ff @(posedge clk) begin
    if (!reset && stage5_valid && descend5)
      assert (!reset_seen || first_edge5 != '0 && (first_edge5 & (first_edge5 - TABLE_LEVELS'(1))) == '0);
  end

  // next node of the slot, with its table entry ready for the slot's next turn
  always_comb begin
    if (descend5) begin
      next_valid5 = 1'b1;
      next_level5 = stage5_level + 2'd1;
      next_index5 = first5;
      next_value5 = first_value5;
      next_label5 = first_label5;
    end
    else if (!leaf5 && !stage5_flagged && stage5_sibling.more) begin
      next_valid5 = 1'b1;
      next_level5 = stage5_level;
      next_index5 = stage5_sibling.next;
      next_value5 = stage5_sibling.value;
      next_label5 = stage5_sibling_label;
    end
    else begin
      next_valid5 = stage5_backtrack_valid;
      next_level5 = stage5_backtrack_level;
      next_index5 = stage5_backtrack_index;
      next_value5 = stage5_backtrack_value;
      next_label5 = stage5_backtrack_label;
    end
  end

  search_lane_tests tests (
    .distance        (stage5_distance),
    .metric          (stage5_metric),
    .stop_radius     (stop_radius),
    .skip_radius     (skip_radius),
    .valid           (stage5_valid),
    .copy            (stage5_copy),
    .leaf            (leaf5),
    .last            (last5),
    .budget_spent    (budget_spent5),
    .more            (stage5_sibling.more),
    .backtrack_valid (stage5_backtrack_valid),
    .direct_free     (direct_free),
    .result_free     (result_free),
    .flagged         (stage5_flagged),
    .over_skip       (over_skip5),
    .descend         (descend5),
    .final_node      (final5),
    .final_direct    (final_direct),
    .load_direct     (load_direct)
  );

  // the end-of-cell decision of the tests module is the one that the next node above implies
  always_ff @(posedge clk) begin
    if (!reset)
      assert (!reset_seen || final5 == (stage5_valid && (stage5_copy || (last5 && (budget_spent5 || !next_valid5)))));
  end
  assign advance5 = stage5_valid && last5 && !stage5_copy;

  // end of cell at a leaf
  // A leaf has no child or sibling of its own, so its end test needs no stage 5 compare.
  logic leaf_final5;

  assign leaf_final5 = last5 && (budget_spent5 || !stage5_backtrack_valid);

  always_ff @(posedge clk) begin
    if (!reset && stage5_valid && leaf5)
      assert (!reset_seen || !stage5_copy && final5 == leaf_final5);
  end

  // metric update, a one-cycle loop through the slot's 21 registers
  logic previous_took;
  logic [HYP_BITS-1:0] differ5;
  metric_state_t update5;
  logic took5;

  // a leaf right behind one that took the ml sees that leaf's bits as the ml bits
  assign differ5 = (stage5_follows_leaf && previous_took) ? stage5_differ_previous : stage5_differ_live;

  search_lane_update update (
    .ml_metric      (metric5.ml_metric),
    .ml_bits        (metric5.ml_bits),
    .ml_found       (metric5.ml_found),
    .minimum        (metric5.minimum),
    .found          (metric5.found),
    .metric         (stage5_metric),
    .hypothesis     (stage5_hypothesis),
    .differ         (differ5),
    .next_ml_metric (update5.ml_metric),
    .next_ml_bits   (update5.ml_bits),
    .next_minimum   (update5.minimum),
    .next_found     (update5.found),
    .took           (took5)
  );

  assign update5.ml_found = 1'b1;

  always_ff @(posedge clk) begin
    previous_took <= stage5_valid && leaf5 && took5;
  end

  // result register and cell turnover
  logic load_empty;
  logic [SLOTS-1:0] empty_select;
  logic [SLOTS-1:0] load;
  logic [SLOTS-1:0] stage5_hit;
  search_state_t load_state;
  logic result_valid_next;

  // result_free and direct_free are registered a cycle ahead, so the result register's own
  // flip-flop and its fanout stay out of the slot load enables
  assign load_empty = start_ready && !load_direct && !(&slot_busy);
  assign start_take = load_direct || load_empty;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_free <= 1'b1;
      direct_free <= 1'b0;
    end
    else begin
      result_free <= !result_valid_next;
      direct_free <= !result_valid_next && start_ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset)
      assert (!reset_seen || result_free == !result_valid && direct_free == (!result_valid && start_ready));
  end

  always_comb begin
    empty_select = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!slot_busy[s])
        empty_select = SLOTS'(1) << s;
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      stage5_hit[s] = stage5_valid && stage5_select[s];
      load[s] = (load_direct && stage5_select[s]) || (load_empty && empty_select[s]);
    end
  end

  always_comb begin
    load_state = '0;
    load_state.issue_index = start_first;
    load_state.issue_value = start_value;
    load_state.issue_label = start_label;
    load_state.centre[0] = start_centre;
    load_state.next_child[0] = start_first;
    load_state.lower[0] = $signed({1'b0, start_first}) - 6'sd1;
    load_state.upper[0] = {1'b0, start_first} + 6'd1;
    load_state.more[0] = 1'b1;
  end

  assign result_valid_next = final_direct || (result_valid && !result_ready);

  always_ff @(posedge clk) begin
    if (reset)
      result_valid <= 1'b0;
    else
      result_valid <= result_valid_next;
  end

  // copies of the result valid register for the output unit's lane select, one for each group of
  // about 40 operand bits there; each is a register of its own with keep, which stops synthesis
  // from merging the equal registers (the bits of one vector register were merged)
  for (genvar c = 0; c < RESULT_COPIES; c++) begin : valid_copy
    (* keep *)
    logic copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (reset)
        copy <= 1'b0;
      else
        copy <= result_valid_next;
    end

    assign result_valid_copy[c] = copy;
  end

  always_ff @(posedge clk) begin
    if (!reset)
      assert (!reset_seen || result_valid_copy == {RESULT_COPIES{result_valid}});
  end

  always_ff @(posedge clk) begin
    if (final_direct) begin
      result_out.index <= slot_cell[stage5_slot].index;
      result_out.prior_enh <= slot_cell[stage5_slot].prior_enh;
      result_out.prior_core <= slot_cell[stage5_slot].prior_core;
      result_out.ml_bits <= leaf5 ? update5.ml_bits : metric5.ml_bits;
      result_out.found <= leaf5 ? update5.found : metric5.found;
      result_out.minimum <= leaf5 ? update5.minimum : metric5.minimum;
      result_out.ml_metric <= leaf5 ? update5.ml_metric : metric5.ml_metric;
    end
  end

  // every node in flight belongs to a slot that is still searching, or copies a finished one
  always_ff @(posedge clk) begin
    if (!reset && stage5_valid)
      assert (!reset_seen || slot_busy[stage5_slot] && (stage5_copy || !slot_finished[stage5_slot]));
  end

  assign idle = !(|slot_busy) && context_ready && !result_valid;

  // slots, each on its own gated clock

  for (genvar s = 0; s < SLOTS; s++) begin : slot
    logic enable;
    logic gated_clock;
    logic metric_write;
    logic metric_clock;
    logic context_clock;
    logic busy;
    logic done;
    logic waiting;
    logic busy_next;
    logic done_next;
    logic waiting_next;
    logic [1:0] sibling_level;
    logic [1:0] axis;
    search_state_t state;
    metric_state_t metric;
    cell_context_t cell_data;
    logic ml_found;
    logic [HYP_BITS-1:0] ml_bits;
    logic [HYP_BITS-1:0] found;
    logic [METRIC_WIDTH-1:0] ml_metric;
    minimum_t minimum;

    // a direct load always comes with stage5_hit, so the enable leaves out final5 and the result state
    assign enable = reset || issue_hit[s] || stage5_hit[s] || (start_ready && empty_select[s]);

    // The ml metric and the minima take every leaf of the slot but one that ends its cell with a direct load.
    // Their gate decodes this from flip-flops, because the register enable that synthesis would gate them on
    // waits for the stage 5 compares.
    assign metric_write = stage5_hit[s] && leaf5 && !(direct_free && leaf_final5);

    clock_gate gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clock)
    );

    clock_gate metric_gate (
      .clk         (clk),
      .enable      (metric_write),
      .test_enable (scan_en),
      .gated_clk   (metric_clock)
    );

    // The context is written on the slot's loads alone. Behind the slot gate, synthesis would gate it
    // again on that enable and the placement stage would AND the two enables on the way to the copies.
    clock_gate context_gate (
      .clk         (clk),
      .enable      (load[s]),
      .test_enable (scan_en),
      .gated_clk   (context_clock)
    );

    always_comb begin
      busy_next = busy;
      done_next = done;
      waiting_next = waiting;
      if (load[s]) begin
        busy_next = 1'b1;
        done_next = 1'b0;
        waiting_next = 1'b0;
      end
      else if (stage5_hit[s] && last5) begin
        waiting_next = 1'b0;
        if (final5) begin
          busy_next = !final_direct;
          done_next = !final_direct;
        end
      end
      else if (issue_hit[s]) begin
        waiting_next = 1'b1;
      end
    end

    always_ff @(posedge gated_clock) begin
      if (reset) begin
        busy <= 1'b0;
        done <= 1'b0;
        waiting <= 1'b0;
      end
      else begin
        busy <= busy_next;
        done <= done_next;
        waiting <= waiting_next;
      end
    end

    // a finished slot is ready once the result register is free, and sends a copy node down the pipeline to reach it
    always_ff @(posedge clk) begin
      if (reset)
        slot_ready[s] <= 1'b0;
      else
        slot_ready[s] <= busy_next && !waiting_next && (!done_next || !result_valid_next);
    end

    always_ff @(posedge gated_clock) begin
      if (load[s]) begin
        state <= load_state;
      end
      else if (stage5_hit[s] && advance5) begin
        state.level <= next_level5;
        state.issue_index <= next_index5;
        state.issue_value <= next_value5;
        state.issue_label <= next_label5;
        if (!leaf5) begin
          state.next_child[stage5_level] <= stage5_sibling.next;
          state.lower[stage5_level] <= stage5_sibling.lower;
          state.upper[stage5_level] <= stage5_sibling.upper;
          state.more[stage5_level] <= stage5_sibling.more;
        end
        if (descend5) begin
          if (stage5_level == 2'd2) begin
            state.leaf_centre <= stage5_centre;
          end
          else begin
            state.centre[stage5_level + 2'd1] <= stage5_centre;
            state.next_child[stage5_level + 2'd1] <= first5;
            state.lower[stage5_level + 2'd1] <= first_lower5;
            state.upper[stage5_level + 2'd1] <= first_upper5;
            state.more[stage5_level + 2'd1] <= 1'b1;
          end
          state.parent[stage5_level] <= stage5_metric;
          state.path_label[stage5_level] <= stage5_label;
          if (stage5_level == 2'd0) begin
            state.cancel_i <= stage5_interference_i;
            state.cancel_q <= stage5_interference_q;
          end
          if (stage5_level == 2'd1) begin
            state.target_i <= stage5_interference_i[TARGET_WIDTH-1:0];
            state.target_q <= stage5_interference_q[TARGET_WIDTH-1:0];
          end
        end
      end
      else if (issue_hit[s]) begin
        state.count <= state.count + 7'd1;
      end
    end

    always_ff @(posedge gated_clock) begin
      if (load[s]) begin
        ml_found <= 1'b0;
        ml_bits <= '0;
        found <= '0;
      end
      else if (stage5_hit[s] && leaf5) begin
        ml_found <= update5.ml_found;
        ml_bits <= update5.ml_bits;
        found <= update5.found;
      end
    end

    always_ff @(posedge metric_clock) begin
      ml_metric <= update5.ml_metric;
      minimum <= update5.minimum;
    end

    assign metric.ml_metric = ml_metric;
    assign metric.ml_bits = ml_bits;
    assign metric.ml_found = ml_found;
    assign metric.minimum = minimum;
    assign metric.found = found;

    always_ff @(posedge context_clock)
      cell_data <= start_cell;

    // view for stage 0, decoded from the slot's own registers in parallel with the pick
    assign sibling_level = (state.level == 2'd3) ? 2'd2 : state.level;
    assign axis = LEVEL_AXIS[state.level];

    assign slot_leaf[s] = !done && state.level == 2'd3;
    assign slot_view[s].level = done ? 2'd0 : state.level;
    assign slot_view[s].count = state.count;
    assign slot_view[s].index = state.issue_index;
    assign slot_view[s].value = state.issue_value;
    assign slot_view[s].label = state.issue_label;
    assign slot_view[s].leaf_centre = state.leaf_centre;
    assign slot_view[s].diagonal = state.level[1] ? cell_data.r11 : cell_data.r22;
    assign slot_view[s].r12r = cell_data.r12r;
    assign slot_view[s].r12i = cell_data.r12i;
    assign slot_view[s].centre = state.centre[sibling_level];
    assign slot_view[s].lower = state.lower[sibling_level];
    assign slot_view[s].upper = state.upper[sibling_level];
    assign slot_view[s].path_label = state.path_label;
    assign slot_view[s].prior[0] = cell_data.prior_core[2 * axis];
    assign slot_view[s].prior[1] = cell_data.prior_core[2 * axis + 1];
    assign slot_view[s].prior[2] = cell_data.prior_enh[3 * axis];
    assign slot_view[s].prior[3] = cell_data.prior_enh[3 * axis + 1];
    assign slot_view[s].prior[4] = cell_data.prior_enh[3 * axis + 2];
    assign slot_view[s].metric = metric;

    assign slot_busy[s] = busy;
    assign slot_finished[s] = done;
    assign slot_state[s] = state;
    assign slot_metric[s] = metric;
    assign slot_cell[s] = cell_data;
  end

  // a random start can hold any state, so the checks wait for the first reset
  initial reset_seen = 1'b0;

  always_ff @(posedge clk)
    reset_seen <= reset_seen || reset;

endmodule
