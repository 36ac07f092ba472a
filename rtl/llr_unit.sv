module llr_unit
  import ldm_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     port_reset,
  input  logic                     scan_en,
  input  logic [2:0]               scale,
  input  logic                     core16,
  input  logic                     enh64,
  input  logic [LANES-1:0]         result_valid,
  input  logic [LANES-1:0][RESULT_COPIES-1:0] result_valid_copy,
  output logic [LANES-1:0]         result_ready,
  input  cell_result_t [LANES-1:0] result_in,
  output logic                     m_llr_core_tvalid,
  output logic [79:0]              m_llr_core_tdata,
  input  logic                     m_llr_core_tready,
  output logic                     m_llr_enh_tvalid,
  output logic [111:0]             m_llr_enh_tdata,
  input  logic                     m_llr_enh_tready,
  output logic                     idle
);

  localparam int RAW_WIDTH = METRIC_WIDTH + 2;

  // lane arbitration
  // a result is taken only when no cell is in the pipeline and neither
  // queue holds a beat behind its head, so every queue has room for it
  logic           computing;
  logic           core_back_valid;
  logic           enh_back_valid;
  logic           room;
  logic           accept;
  logic [LANES-1:0] select;
  cell_result_t   result;

  assign room = !computing && !core_back_valid && !enh_back_valid;

  assign result_ready = room ? select : '0;

  // the lanes are served in turn, from the lane after the one served last, so that a finished
  // result waits for at most one result of each other lane; every group below keeps its own copy
  // of the last lane served, so no register drives the whole operand multiplexer
  (* keep *)
  logic [LANES-1:0] served;

  always_comb begin
    select = '0;
    for (int step = LANES; step >= 1; step--) begin
      for (int l = 0; l < LANES; l++) begin
        if (served[l] && result_valid[(l + step) % LANES])
          select = LANES'(1) << ((l + step) % LANES);
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset)
      served <= LANES'(1) << (LANES - 1);
    else if (room && |result_valid)
      served <= select;
  end

  // a random start can hold any state, so the checks wait for the first reset
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk)
    reset_seen <= reset_seen || reset;

  // the operands are selected with the lanes' copies of their valid registers, one copy for each
  // hypothesis bit and one for the index, found and ml bits, so that no register drives the whole
  // multiplexer; every copy equals its valid register (assertion in the search lane)
  cell_result_t [RESULT_COPIES-1:0] result_copy;

  for (genvar c = 0; c < RESULT_COPIES; c++) begin : result_group
    logic [LANES-1:0] group_valid;
    logic [LANES-1:0] group_select;

    (* keep *)
    logic [LANES-1:0] group_served;

    for (genvar l = 0; l < LANES; l++) begin : lane_valid
      assign group_valid[l] = result_valid_copy[l][c];
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (reset)
        group_served <= LANES'(1) << (LANES - 1);
      else if (room && |group_valid)
        group_served <= group_select;
    end

    always_ff @(posedge clk) begin
      if (!reset)
        assert (!reset_seen || (group_served == served && group_select == select));
    end

    always_comb begin
      group_select = '0;
      result_copy[c] = '0;
      for (int step = LANES; step >= 1; step--) begin
        for (int l = 0; l < LANES; l++) begin
          if (group_served[l] && group_valid[(l + step) % LANES])
            group_select = LANES'(1) << ((l + step) % LANES);
        end
      end
      for (int l = 0; l < LANES; l++) begin
        if (group_select[l])
          result_copy[c] = result_copy[c] | result_in[l];
      end
    end
  end

  assign result = result_copy[HYP_BITS];

  assign accept = |(result_valid & result_ready);

  // rounded difference per bit
  logic [HYP_BITS-1:0][PRIOR_WIDTH-1:0] prior;
  logic [PRIOR_WIDTH:0] half;
  logic [HYP_BITS-1:0][RAW_WIDTH-1:0] rounded;
  logic [HYP_BITS-1:0][RAW_WIDTH-1:0] rounded_next;

  assign half = scale == 3'd0 ? '0 : (PRIOR_WIDTH+1)'(1) << (scale - 3'd1);

  for (genvar a = 0; a < 4; a++) begin : axis_prior
    assign prior[5*a] = result_copy[5*a].prior_core[2*a];
    assign prior[5*a+1] = result_copy[5*a+1].prior_core[2*a+1];
    assign prior[5*a+2] = result_copy[5*a+2].prior_enh[3*a];
    assign prior[5*a+3] = result_copy[5*a+3].prior_enh[3*a+1];
    assign prior[5*a+4] = result_copy[5*a+4].prior_enh[3*a+2];
  end

  for (genvar b = 0; b < HYP_BITS; b++) begin : bit_difference
    logic [RAW_WIDTH-1:0] minuend;
    logic [RAW_WIDTH-1:0] subtrahend;
    logic [RAW_WIDTH-1:0] offset;

    assign minuend = result_copy[b].ml_bits[b] ? RAW_WIDTH'(result_copy[b].ml_metric) : RAW_WIDTH'(result_copy[b].minimum[b]);
    assign subtrahend = result_copy[b].ml_bits[b] ? RAW_WIDTH'(result_copy[b].minimum[b]) : RAW_WIDTH'(result_copy[b].ml_metric);
    assign offset = RAW_WIDTH'(half) - RAW_WIDTH'($signed(prior[b]));
    assign rounded_next[b] = minuend - subtrahend + offset;
  end

  logic compute_clk;
  logic [INDEX_WIDTH-1:0] index;
  logic [HYP_BITS-1:0] found;
  logic [HYP_BITS-1:0] ml_bits;

  clock_gate compute_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (compute_clk)
  );

  always_ff @(posedge compute_clk) begin
    rounded <= rounded_next;
    index <= result.index;
    found <= result.found;
    ml_bits <= result.ml_bits;
  end

  always_ff @(posedge clk) begin
    if (reset)
      computing <= 1'b0;
    else
      computing <= accept;
  end

  // shift, saturate and pack
  logic [HYP_BITS-1:0] used;
  logic [HYP_BITS-1:0][LLR_WIDTH-1:0] llr;
  logic [79:0]  core_word;
  logic [111:0] enh_word;

  assign used = {4{enh64, 2'b11, core16, 1'b1}};

  for (genvar b = 0; b < HYP_BITS; b++) begin : bit_llr
    logic signed [RAW_WIDTH-1:0] shifted;

    assign shifted = $signed(rounded[b]) >>> scale;

    always_comb begin
      if (!used[b])
        llr[b] = 8'h00;
      else if (!found[b])
        llr[b] = ml_bits[b] ? 8'h80 : 8'h7f;
      else if (shifted > RAW_WIDTH'(127))
        llr[b] = 8'h7f;
      else if (shifted < -RAW_WIDTH'(128))
        llr[b] = 8'h80;
      else
        llr[b] = shifted[LLR_WIDTH-1:0];
    end
  end

  for (genvar a = 0; a < 4; a++) begin : axis_word
    assign core_word[16*a +: 16] = {llr[5*a+1], llr[5*a]};
    assign enh_word[24*a +: 24] = {llr[5*a+4], llr[5*a+3], llr[5*a+2]};
  end

  assign core_word[79:64] = index;
  assign enh_word[111:96] = index;

  // output queues
  // tready decides whether the head moves on at the same edge as the
  // transfer, so it drives the load enable of the head register directly;
  // registered first, a beat would be offered twice
  logic [79:0]  core_back;
  logic [111:0] enh_back;
  logic         core_advance;
  logic         enh_advance;

  assign core_advance = !m_llr_core_tvalid || m_llr_core_tready;
  assign enh_advance = !m_llr_enh_tvalid || m_llr_enh_tready;

  always_ff @(posedge clk) begin
    if (port_reset)
      m_llr_core_tvalid <= 1'b0;
    else if (core_advance)
      m_llr_core_tvalid <= core_back_valid || computing;
  end

  always_ff @(posedge clk) begin
    if (reset)
      core_back_valid <= 1'b0;
    else if (core_advance)
      core_back_valid <= core_back_valid && computing;
    else if (computing)
      core_back_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (core_advance && (core_back_valid || computing))
      m_llr_core_tdata <= core_back_valid ? core_back : core_word;
    if (computing && (core_back_valid || !core_advance))
      core_back <= core_word;
  end

  always_ff @(posedge clk) begin
    if (port_reset)
      m_llr_enh_tvalid <= 1'b0;
    else if (enh_advance)
      m_llr_enh_tvalid <= enh_back_valid || computing;
  end

  always_ff @(posedge clk) begin
    if (reset)
      enh_back_valid <= 1'b0;
    else if (enh_advance)
      enh_back_valid <= enh_back_valid && computing;
    else if (computing)
      enh_back_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (enh_advance && (enh_back_valid || computing))
      m_llr_enh_tdata <= enh_back_valid ? enh_back : enh_word;
    if (computing && (enh_back_valid || !enh_advance))
      enh_back <= enh_word;
  end

  assign idle = !computing && !core_back_valid && !enh_back_valid && !m_llr_core_tvalid && !m_llr_enh_tvalid;

endmodule
