`timescale 1ns/1ps

module ldm_demapper_tb;

  localparam int MAX_CELLS = 2048;
  localparam int MAX_TILES = 1024;
  localparam int MAX_WRITES = 256;
  localparam int FRAME_SLOTS = 65536;
  localparam int INDEX_HISTORY = 4096;
  localparam int STALL_LIMIT = 40000;
  localparam int OVERTAKEN_LIMIT = 30;
  localparam logic [6:0] NODE = 7'h2a;
  localparam logic [15:0] IDENTIFICATION = 16'h4a44;
  localparam logic [7:0] COMMIT = 8'h1c;

  localparam int FRAME_PENDING = 0;
  localparam int FRAME_DONE = 1;
  localparam int FRAME_LOST = 2;

  localparam int FATE_UNKNOWN = 0;
  localparam int FATE_FORWARDED = 1;
  localparam int FATE_DROPPED = 2;

  localparam int PRIOR_FREE = 0;
  localparam int PRIOR_BEHIND = 1;

  localparam bit [1:0] CONFIG_A = 2'b01;
  localparam bit [1:0] CONFIG_B = 2'b10;
  localparam bit [1:0] CONFIG_EITHER = 2'b11;

  // clocks

  real core_period = 1.004694;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = !core_clk;
  end

  // odd phase, so the two clocks never line up
  initial begin
    #3.217;
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  // design under test

  logic s_cell_tvalid = 1'b0;
  logic s_cell_tlast = 1'b0;
  logic [111:0] s_cell_tdata = '0;
  logic s_cell_tready;
  logic s_prior_core_tvalid = 1'b0;
  logic [63:0] s_prior_core_tdata = '0;
  logic s_prior_core_tready;
  logic s_prior_enh_tvalid = 1'b0;
  logic [87:0] s_prior_enh_tdata = '0;
  logic s_prior_enh_tready;
  logic m_llr_core_tvalid;
  logic [79:0] m_llr_core_tdata;
  logic m_llr_core_tready = 1'b0;
  logic m_llr_enh_tvalid;
  logic [111:0] m_llr_enh_tdata;
  logic m_llr_enh_tready = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic [15:0] scan_out;

  ldm_demapper dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .s_cell_tvalid       (s_cell_tvalid),
    .s_cell_tlast        (s_cell_tlast),
    .s_cell_tdata        (s_cell_tdata),
    .s_cell_tready       (s_cell_tready),
    .s_prior_core_tvalid (s_prior_core_tvalid),
    .s_prior_core_tdata  (s_prior_core_tdata),
    .s_prior_core_tready (s_prior_core_tready),
    .s_prior_enh_tvalid  (s_prior_enh_tvalid),
    .s_prior_enh_tdata   (s_prior_enh_tdata),
    .s_prior_enh_tready  (s_prior_enh_tready),
    .m_llr_core_tvalid   (m_llr_core_tvalid),
    .m_llr_core_tdata    (m_llr_core_tdata),
    .m_llr_core_tready   (m_llr_core_tready),
    .m_llr_enh_tvalid    (m_llr_enh_tvalid),
    .m_llr_enh_tdata     (m_llr_enh_tdata),
    .m_llr_enh_tready    (m_llr_enh_tready),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .scan_en             (1'b0),
    .scan_in             (16'h0000),
    .scan_out            (scan_out)
  );

  // random numbers

  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    int unsigned value;
    if (limit <= 1)
      return 0;
    value = random32();
    return int'(value % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // verdict

  int error_count = 0;
  string first_error = "";
  string test_name = "";

  bit finished = 1'b0;

  task automatic end_run();
    if (finished)
      return;
    finished = 1'b1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s", first_error);
    $finish;
  endtask

  function automatic void fail(string message);
    if (finished)
      return;
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= 12)
      $display("%0t ERROR %s", $time, message);
  endfunction

  always @(error_count)
    if (error_count >= 12)
      end_run();

  string layer_name [2] = '{"core", "enhanced"};

  // number formats

  function automatic int signed_field(logic [31:0] value, int width);
    int shifted;
    shifted = int'(value << (32 - width));
    return shifted >>> (32 - width);
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // vectors of the current case

  string case_name = "";
  int cell_count = 0;
  int config_a_count = 0;
  int config_b_count = 0;
  int total_cells = 0;
  logic [31:0] count_words [0:2];
  logic [112:0] cell_words [0:MAX_CELLS-1];
  logic [63:0] prior_core_words [0:MAX_CELLS-1];
  logic [87:0] prior_enh_words [0:MAX_CELLS-1];
  logic [79:0] expect_core_a [0:MAX_CELLS-1];
  logic [79:0] expect_core_b [0:MAX_CELLS-1];
  logic [111:0] expect_enh_a [0:MAX_CELLS-1];
  logic [111:0] expect_enh_b [0:MAX_CELLS-1];
  logic [23:0] config_a_writes [0:MAX_WRITES-1];
  logic [23:0] config_b_writes [0:MAX_WRITES-1];
  int position_of_index [0:65535];
  bit directed [0:MAX_CELLS-1];
  logic [19:0] directed_bits [0:MAX_CELLS-1];

  // scoreboard

  bit accepted [0:MAX_CELLS-1];
  bit lost [0:MAX_CELLS-1];
  bit received_core [0:MAX_CELLS-1];
  bit received_enh [0:MAX_CELLS-1];
  bit [1:0] allowed_configs [0:MAX_CELLS-1];
  bit [1:0] cell_match [0:MAX_CELLS-1];
  int tile_of [0:MAX_CELLS-1];
  int open_cells = 0;
  int lost_cells = 0;

  int tile_count = 0;
  bit tile_open = 1'b0;
  int tile_cells [0:MAX_TILES-1];
  int tile_done [0:MAX_TILES-1];
  bit [1:0] tile_match [0:MAX_TILES-1];
  longint tile_last_cycle [0:MAX_TILES-1];
  longint tile_cycle_sum [0:MAX_TILES-1];

  bit first_path_check = 1'b0;
  bit order_check = 1'b1;
  bit scenario_open = 1'b0;
  longint scenario_start = 0;
  int sign_bits_checked = 0;
  int full_scale_bits = 0;
  int first_path_bits = 0;

  // overtaking at the LLR ports
  bit overtake_check = 1'b0;
  int accept_total = 0;
  int accept_sequence [0:MAX_CELLS-1];
  int overtaken_max = 0;
  int overtaken_worst_layer = 0;
  int overtaken_worst_position = 0;
  int overtaken_over_limit = 0;

  // core side state

  longint core_cycle = 0;
  int core_edges = 0;
  logic [2:0] core_sync = 3'b111;
  bit core_port_reset = 1'b0;
  bit core_logic_reset = 1'b0;
  bit core_in_reset = 1'b0;
  int core_resets = 0;
  longint progress_cycle = 0;

  int stream_first = 0;
  int cell_next = 0;
  int cell_stop = 0;
  bit cell_offered = 1'b0;
  bit cell_offered_last = 1'b0;
  int cell_gap_percent = 0;
  longint cell_accept_cycle = 0;
  int rate_period = 0;
  int rate_first = 0;
  longint rate_start = 0;
  bit force_offer = 1'b0;
  int tile_length = 0;

  int prior_next [2] = '{0, 0};
  int prior_stop [2] = '{0, 0};
  bit prior_offered [2] = '{1'b0, 1'b0};
  int prior_gap_percent [2] = '{0, 0};
  int prior_mode [2] = '{PRIOR_FREE, PRIOR_FREE};
  int prior_lag = 300;

  int llr_ready_percent [2] = '{100, 100};
  int ready_period = 0;
  int ready_phase = 0;
  bit llr_stall [2] = '{1'b0, 1'b0};
  bit force_ready = 1'b0;

  bit seen_cell_ready = 1'b0;
  bit seen_prior_ready [2] = '{1'b0, 1'b0};
  bit seen_llr_valid [2] = '{1'b0, 1'b0};
  logic [79:0] seen_llr_core = '0;
  logic [111:0] seen_llr_enh = '0;

  // stream state since the last core reset
  int epoch_cells = 0;
  logic [15:0] epoch_index [0:INDEX_HISTORY-1];
  logic [15:0] first_index = '0;
  bit prior_synchronised [2] = '{1'b0, 1'b0};
  int prior_beats [2] = '{0, 0};
  int prior_discarded [2] = '{0, 0};
  bit expect_mismatch [2] = '{1'b0, 1'b0};
  bit [1:0] accept_configs = CONFIG_A;
  bit [1:0] accept_configs_after_reset = CONFIG_A;

  // ring side state

  typedef struct packed {
    logic [15:0] word;
    logic header;
    logic probe;
    logic [31:0] frame;
  } ring_item_t;

  longint ring_cycle = 0;
  int ring_edges = 0;
  logic [2:0] ring_sync = 3'b111;
  bit ring_port_reset = 1'b0;
  bit ring_logic_reset = 1'b0;
  bit ring_in_reset = 1'b0;
  int ring_resets = 0;

  ring_item_t ring_queue [$];
  ring_item_t ring_presented;
  bit ring_presenting = 1'b0;
  int header_reset_mark = 0;
  int ring_gap_percent = 0;
  int foreign_percent = 0;

  // fork with join_none and a count, because the sign-off build splits a
  // joined fork's synchronization away from its use
  int forked;
  int foreign_frames = 0;
  int probes = 0;

  int frame_total = 0;
  int frame_state [0:FRAME_SLOTS-1];
  int header_fate [0:FRAME_SLOTS-1];
  logic [15:0] frame_reply [0:FRAME_SLOTS-1];
  bit frame_shadow [0:FRAME_SLOTS-1];

  bit pair_header = 1'b1;
  logic [15:0] pair_word = '0;
  int pair_frame = 0;

  logic [15:0] shadow [0:31];

  // configuration registers

  function automatic logic [15:0] register_mask(int address);
    if (address < 8'h18)
      return 16'hffff;
    case (address)
      8'h18: return 16'h0fff;
      8'h19: return 16'h00ff;
      8'h1a: return 16'h0007;
      8'h1b: return 16'h0003;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] table_entry(int value, int label);
    logic [15:0] entry;
    entry[11:0] = value[11:0];
    entry[15:12] = label[3:0];
    return entry;
  endfunction

  function automatic logic [15:0] reset_value(int address);
    int core_values [4] = '{-486, -162, 162, 486};
    int core_labels [4] = '{0, 1, 3, 2};
    int enh_values [8] = '{-553, -395, -237, -79, 79, 237, 395, 553};
    int enh_labels [8] = '{0, 1, 3, 2, 6, 7, 5, 4};
    if (address < 8'h08)
      return table_entry(core_values[address % 4], core_labels[address % 4]);
    if (address < 8'h18)
      return table_entry(enh_values[address % 8], enh_labels[address % 8]);
    case (address)
      8'h18: return 16'h0120;
      8'h19: return 16'h0064;
      8'h1a: return 16'h0002;
      8'h1b: return 16'h0003;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic void reset_shadow();
    for (int address = 0; address < 32; address++)
      shadow[address] = reset_value(address);
  endfunction

  // superposed level tables

  int level_value [0:1][0:31];
  int level_label [0:1][0:31];
  int level_middle [0:1][0:30];
  int level_count = 0;
  bit config_core16 = 1'b1;
  bit config_enh64 = 1'b1;

  function automatic void build_tables();
    int core_levels;
    int enh_levels;
    int gain;
    int raw_value [32];
    int raw_label [32];
    int rank;
    config_core16 = shadow[8'h1b][0];
    config_enh64 = shadow[8'h1b][1];
    core_levels = config_core16 ? 4 : 2;
    enh_levels = config_enh64 ? 8 : 4;
    level_count = core_levels * enh_levels;
    gain = int'(shadow[8'h18][11:0]);
    for (int axis = 0; axis < 2; axis++) begin
      for (int c = 0; c < core_levels; c++)
        for (int e = 0; e < enh_levels; e++) begin
          logic [15:0] core_entry;
          logic [15:0] enh_entry;
          int value;
          core_entry = shadow[axis * 4 + c];
          enh_entry = shadow[8 + axis * 8 + e];
          value = signed_field(32'(core_entry[11:0]), 12) + ((gain * signed_field(32'(enh_entry[11:0]), 12)) >>> 9);
          raw_value[c * enh_levels + e] = clamp(value, -2048, 2047);
          raw_label[c * enh_levels + e] = {27'd0, enh_entry[14:12] & (config_enh64 ? 3'b111 : 3'b011), core_entry[13:12] & (config_core16 ? 2'b11 : 2'b01)};
        end
      for (int j = 0; j < level_count; j++) begin
        rank = 0;
        for (int i = 0; i < level_count; i++)
          if (raw_value[i] < raw_value[j] || (i < j && raw_value[i] == raw_value[j]))
            rank++;
        level_value[axis][rank] = raw_value[j];
        level_label[axis][rank] = raw_label[j];
      end
      for (int k = 0; k < level_count - 1; k++)
        level_middle[axis][k] = (level_value[axis][k] + level_value[axis][k + 1]) >>> 1;
    end
  endfunction

  function automatic int reciprocal(int diagonal);
    if (diagonal <= 0)
      return 0;
    return clamp((1 << 20) / diagonal, 0, 65535);
  endfunction

  function automatic int first_child(int axis, int target, int inverse);
    int centre;
    int child;
    centre = clamp((target * inverse) >>> 11, -4096, 4095);
    child = 0;
    for (int k = 0; k < level_count - 1; k++)
      if (centre > level_middle[axis][k])
        child++;
    return child;
  endfunction

  // the first leaf is the only one within a budget of four nodes
  function automatic logic [19:0] first_path(int position);
    logic [111:0] cell_data;
    int y1i, y1q, y2i, y2q, r11, r22, r12r, r12i;
    int inverse11, inverse22;
    int child, u0, u1, target;
    logic [19:0] bits;
    cell_data = cell_words[position][111:0];
    y1i = signed_field(32'(cell_data[11:0]), 12);
    y1q = signed_field(32'(cell_data[23:12]), 12);
    y2i = signed_field(32'(cell_data[35:24]), 12);
    y2q = signed_field(32'(cell_data[47:36]), 12);
    r11 = signed_field(32'(cell_data[59:48]), 12);
    r22 = signed_field(32'(cell_data[71:60]), 12);
    r12r = signed_field(32'(cell_data[83:72]), 12);
    r12i = signed_field(32'(cell_data[95:84]), 12);
    inverse11 = reciprocal(r11);
    inverse22 = reciprocal(r22);

    child = first_child(0, y2i, inverse22);
    u0 = level_value[0][child];
    bits[14:10] = level_label[0][child][4:0];

    child = first_child(1, y2q, inverse22);
    u1 = level_value[1][child];
    bits[19:15] = level_label[1][child][4:0];

    target = clamp(y1i - ((r12r * u0 - r12i * u1) >>> 9), -8192, 8191);
    child = first_child(0, target, inverse11);
    bits[4:0] = level_label[0][child][4:0];

    target = clamp(y1q - ((r12i * u0 + r12r * u1) >>> 9), -8192, 8191);
    child = first_child(1, target, inverse11);
    bits[9:5] = level_label[1][child][4:0];
    return bits;
  endfunction

  // -1 marks an entry that the modulation does not use
  function automatic int entry_bit(int layer, int entry);
    int axis;
    int position;
    if (layer == 0) begin
      axis = entry / 2;
      position = entry % 2;
      if (position >= (config_core16 ? 2 : 1))
        return -1;
      return 5 * axis + position;
    end
    axis = entry / 3;
    position = entry % 3;
    if (position >= (config_enh64 ? 3 : 2))
      return -1;
    return 5 * axis + 2 + position;
  endfunction

  // case loading

  task automatic load_case(string name);
    string folder;
    int handle;
    int index;
    folder = {"tests/cases/", name, "/"};
    handle = $fopen({folder, "count.hex"}, "r");
    if (handle == 0) begin
      fail($sformatf("case %s has no vectors in %s", name, folder));
      end_run();
    end
    $fclose(handle);
    $readmemh({folder, "count.hex"}, count_words);
    cell_count = int'(count_words[0]);
    config_a_count = int'(count_words[1]);
    config_b_count = int'(count_words[2]);
    if (cell_count < 1 || cell_count > MAX_CELLS - 256 || config_a_count > MAX_WRITES || config_b_count > MAX_WRITES) begin
      fail($sformatf("case %s: counts %0d, %0d, %0d are out of range", name, cell_count, config_a_count, config_b_count));
      end_run();
    end
    $readmemh({folder, "cells.hex"}, cell_words);
    $readmemh({folder, "prior_core.hex"}, prior_core_words);
    $readmemh({folder, "prior_enh.hex"}, prior_enh_words);
    $readmemh({folder, "expect_core_a.hex"}, expect_core_a);
    $readmemh({folder, "expect_enh_a.hex"}, expect_enh_a);
    $readmemh({folder, "expect_core_b.hex"}, expect_core_b);
    $readmemh({folder, "expect_enh_b.hex"}, expect_enh_b);
    if (config_a_count > 0)
      $readmemh({folder, "config_a.hex"}, config_a_writes);
    if (config_b_count > 0)
      $readmemh({folder, "config_b.hex"}, config_b_writes);
    case_name = name;
    total_cells = cell_count;

    for (int i = 0; i < 65536; i++)
      position_of_index[i] = -1;
    for (int position = 0; position < cell_count; position++) begin
      index = int'(cell_words[position][111:96]);
      if (position_of_index[index] >= 0)
        fail($sformatf("case %s: cells %0d and %0d share index %0d", name, position_of_index[index], position, index));
      position_of_index[index] = position;
      if (expect_core_a[position][79:64] != cell_words[position][111:96] || expect_enh_a[position][111:96] != cell_words[position][111:96] ||
          expect_core_b[position][79:64] != cell_words[position][111:96] || expect_enh_b[position][111:96] != cell_words[position][111:96])
        fail($sformatf("case %s: expected words of cell %0d do not carry its index", name, position));
      directed[position] = 1'b0;
    end
    reset_scoreboard();
  endtask

  function automatic void reset_scoreboard();
    for (int position = 0; position < MAX_CELLS; position++) begin
      accepted[position] = 1'b0;
      lost[position] = 1'b0;
      received_core[position] = 1'b0;
      received_enh[position] = 1'b0;
    end
    open_cells = 0;
    lost_cells = 0;
  endfunction

  // directed cells are noiseless symbols on well separated levels with zero priors, so their
  // first leaf is the ML hypothesis, with metric zero and known bits

  task automatic add_directed_cells(int count, output int first, output int stop);
    int position;
    int index;
    int choices [32];
    int choice_count;
    int axis_table;
    int pick;
    int value;
    int sample [4];
    logic [19:0] bits;
    logic [111:0] cell_data;
    int gap;
    // every other leaf must clear the rounding of the LLR scale, so levels need this margin
    gap = 1;
    while ((((2 * gap) * (2 * gap)) >> 8) <= ((1 << shadow[8'h1a][2:0]) >> 1))
      gap++;
    gap += 4;
    first = total_cells;
    for (int n = 0; n < count; n++) begin
      position = total_cells;
      total_cells++;
      do
        index = int'(random32() & 32'hffff);
      while (position_of_index[index] >= 0);
      position_of_index[index] = position;

      for (int axis = 0; axis < 4; axis++) begin
        axis_table = axis % 2;
        choice_count = 0;
        for (int k = 0; k < level_count; k++) begin
          value = level_value[axis_table][k];
          if ((k == 0 || value - level_value[axis_table][k - 1] >= gap) &&
              (k == level_count - 1 || level_value[axis_table][k + 1] - value >= gap) &&
              value >= -1023 && value <= 1023) begin
            choices[choice_count] = k;
            choice_count++;
          end
        end
        if (choice_count == 0) begin
          fail($sformatf("directed cells: no level is %0d away from its neighbours", gap));
          end_run();
        end
        pick = choices[random_below(choice_count)];
        sample[axis] = 2 * level_value[axis_table][pick];
        bits[5 * axis +: 5] = level_label[axis_table][pick][4:0];
      end

      cell_data[11:0] = sample[0][11:0];
      cell_data[23:12] = sample[1][11:0];
      cell_data[35:24] = sample[2][11:0];
      cell_data[47:36] = sample[3][11:0];
      cell_data[59:48] = 12'd1024;
      cell_data[71:60] = 12'd1024;
      cell_data[95:72] = 24'd0;
      cell_data[111:96] = index[15:0];
      cell_words[position] = {n == count - 1, cell_data};
      prior_core_words[position] = {index[15:0], 48'd0};
      prior_enh_words[position] = {index[15:0], 72'd0};
      directed[position] = 1'b1;
      directed_bits[position] = bits;
    end
    stop = total_cells;
  endtask

  // core reset synchronizer model, three stages with the handshake registers on the second

  always @(posedge core_clk) begin
    core_port_reset = !core_sync[1];
    core_logic_reset = !core_sync[2];
    core_sync = {core_sync[1:0], core_rst_n};
    core_cycle++;
    if (core_edges < 4)
      core_edges++;
  end

  // inputs change and outputs are read on the falling edge, so the bench has no race with
  // the design on any kind of netlist
  always @(negedge core_clk) begin
    if (core_edges >= 4)
      check_core_edge();
    sample_core_outputs();
    drive_core_inputs();
  end

  function automatic void check_core_edge();
    if (core_logic_reset) begin
      if (seen_cell_ready || seen_prior_ready[0] || seen_prior_ready[1] || seen_llr_valid[0] || seen_llr_valid[1])
        fail($sformatf("core cycle %0d: a tready or tvalid output is high while the core logic is in reset", core_cycle));
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        enter_core_reset();
      end
      return;
    end
    core_in_reset = 1'b0;

    if (s_prior_core_tvalid && seen_prior_ready[0])
      take_prior(0, s_prior_core_tdata[63:48]);
    if (s_prior_enh_tvalid && seen_prior_ready[1])
      take_prior(1, s_prior_enh_tdata[87:72]);
    if (s_cell_tvalid && seen_cell_ready)
      take_cell();
    if (seen_llr_valid[0] && m_llr_core_tready)
      take_llr(0, {32'd0, seen_llr_core});
    if (seen_llr_valid[1] && m_llr_enh_tready)
      take_llr(1, seen_llr_enh);
  endfunction

  function automatic void enter_core_reset();
    for (int position = 0; position < total_cells; position++)
      if (accepted[position] && !lost[position] && !(received_core[position] && received_enh[position])) begin
        lost[position] = 1'b1;
        lost_cells++;
      end
    open_cells = 0;
    tile_open = 1'b0;
    epoch_cells = 0;
    accept_configs = accept_configs_after_reset;
    core_resets++;
    for (int layer = 0; layer < 2; layer++) begin
      prior_synchronised[layer] = 1'b0;
      prior_beats[layer] = 0;
      expect_mismatch[layer] = 1'b0;
      prior_offered[layer] = 1'b0;
      // stale priors first, so the block has to find the first cell's index
      if (cell_next < cell_stop)
        prior_next[layer] = (cell_next - 3 > stream_first) ? cell_next - 3 : stream_first;
      else
        prior_next[layer] = prior_stop[layer];
    end
  endfunction

  function automatic void take_cell();
    int position;
    int tile;
    position = cell_next;
    if (!tile_open) begin
      if (tile_count >= MAX_TILES) begin
        fail("too many tiles for the bench");
        return;
      end
      tile_cells[tile_count] = 0;
      tile_done[tile_count] = 0;
      tile_match[tile_count] = CONFIG_EITHER;
      tile_last_cycle[tile_count] = 0;
      tile_cycle_sum[tile_count] = 0;
      tile_count++;
      tile_open = 1'b1;
    end
    tile = tile_count - 1;
    accepted[position] = 1'b1;
    accept_sequence[position] = accept_total;
    accept_total++;
    allowed_configs[position] = accept_configs;
    cell_match[position] = CONFIG_EITHER;
    tile_of[position] = tile;
    tile_cells[tile]++;
    if (s_cell_tlast || tile_cells[tile] == 256)
      tile_open = 1'b0;
    if (epoch_cells == 0)
      first_index = s_cell_tdata[111:96];
    epoch_index[epoch_cells % INDEX_HISTORY] = s_cell_tdata[111:96];
    epoch_cells++;
    open_cells++;
    cell_next++;
    cell_offered = 1'b0;
    cell_accept_cycle = core_cycle;
    progress_cycle = core_cycle;
  endfunction

  function automatic void take_prior(int layer, logic [15:0] index);
    string name;
    name = layer_name[layer];
    if (!prior_synchronised[layer]) begin
      if (epoch_cells == 0)
        fail($sformatf("core cycle %0d: a %s prior was accepted before any cell since the core reset", core_cycle, name));
      else if (index == first_index) begin
        prior_synchronised[layer] = 1'b1;
        prior_beats[layer] = 1;
      end
      else
        prior_discarded[layer]++;
    end
    else begin
      if (prior_beats[layer] >= epoch_cells)
        fail($sformatf("core cycle %0d: %s prior beat %0d was accepted before its cell", core_cycle, name, prior_beats[layer]));
      else if (index != epoch_index[prior_beats[layer] % INDEX_HISTORY])
        expect_mismatch[layer] = 1'b1;
      prior_beats[layer]++;
    end
    prior_next[layer]++;
    prior_offered[layer] = 1'b0;
    progress_cycle = core_cycle;
  endfunction

  function automatic void take_llr(int layer, logic [111:0] word);
    logic [15:0] index;
    int position;
    string name;
    name = layer_name[layer];
    index = (layer == 0) ? word[79:64] : word[111:96];
    position = position_of_index[index];
    progress_cycle = core_cycle;
    if (position < 0) begin
      fail($sformatf("%s LLR beat with index %0d, which no cell of case %s carries", name, index, case_name));
      return;
    end
    if (!accepted[position]) begin
      fail($sformatf("%s LLR beat for cell %0d (index %0d), which has not been sent", name, position, index));
      return;
    end
    if (lost[position]) begin
      fail($sformatf("%s LLR beat for cell %0d (index %0d), which a core reset should have removed", name, position, index));
      return;
    end
    if ((layer == 0) ? received_core[position] : received_enh[position]) begin
      fail($sformatf("second %s LLR beat for cell %0d (index %0d)", name, position, index));
      return;
    end
    if (overtake_check)
      count_overtaken(layer, position);
    if (layer == 0)
      received_core[position] = 1'b1;
    else
      received_enh[position] = 1'b1;
    check_llr(layer, position, word);
    if (received_core[position] && received_enh[position]) begin
      int tile;
      tile = tile_of[position];
      open_cells--;
      tile_done[tile]++;
      tile_cycle_sum[tile] += core_cycle;
      if (core_cycle > tile_last_cycle[tile])
        tile_last_cycle[tile] = core_cycle;
    end
  endfunction

  // cells accepted after this one whose beat on the same stream has already left
  function automatic void count_overtaken(int layer, int position);
    int overtaken;
    overtaken = 0;
    for (int other = 0; other < total_cells; other++)
      if (accepted[other] && !lost[other] && accept_sequence[other] > accept_sequence[position] &&
          ((layer == 0) ? received_core[other] : received_enh[other]))
        overtaken++;
    if (overtaken > OVERTAKEN_LIMIT)
      overtaken_over_limit++;
    if (overtaken > overtaken_max) begin
      overtaken_max = overtaken;
      overtaken_worst_layer = layer;
      overtaken_worst_position = position;
    end
  endfunction

  function automatic void check_llr(int layer, int position, logic [111:0] word);
    bit [1:0] match;
    int tile;
    if (directed[position]) begin
      check_sign(layer, position, word);
      return;
    end
    if (first_path_check)
      check_first_path(layer, position, word);
    if (layer == 0) begin
      match[0] = word[79:0] == expect_core_a[position];
      match[1] = word[79:0] == expect_core_b[position];
    end
    else begin
      match[0] = word == expect_enh_a[position];
      match[1] = word == expect_enh_b[position];
    end
    match &= allowed_configs[position];
    if (match == 2'b00) begin
      report_mismatch(layer, position, word);
      return;
    end
    cell_match[position] &= match;
    if (cell_match[position] == 2'b00)
      fail($sformatf("cell %0d: its core and enhanced LLRs follow different configurations", position));
    tile = tile_of[position];
    if ((tile_match[tile] & match) == 2'b00 && tile_match[tile] != 2'b00)
      fail($sformatf("tile %0d mixes configurations: cell %0d matches only %s, earlier cells only %s",
                     tile, position, config_name(match), config_name(tile_match[tile])));
    tile_match[tile] &= match;
  endfunction

  function automatic string config_name(bit [1:0] configs);
    case (configs)
      CONFIG_A: return "A";
      CONFIG_B: return "B";
      CONFIG_EITHER: return "A or B";
      default: return "none";
    endcase
  endfunction

  function automatic void report_mismatch(int layer, int position, logic [111:0] word);
    logic [111:0] expected;
    int entries;
    string which;
    string note;
    bit other;
    if (allowed_configs[position][0]) begin
      expected = (layer == 0) ? {32'd0, expect_core_a[position]} : expect_enh_a[position];
      which = "A";
    end
    else begin
      expected = (layer == 0) ? {32'd0, expect_core_b[position]} : expect_enh_b[position];
      which = "B";
    end
    if (layer == 0)
      other = (which == "A") ? word[79:0] == expect_core_b[position] : word[79:0] == expect_core_a[position];
    else
      other = (which == "A") ? word == expect_enh_b[position] : word == expect_enh_a[position];
    if (allowed_configs[position] == CONFIG_EITHER)
      note = ", and B neither";
    else if (other)
      note = (which == "A") ? ", the word is that of configuration B" : ", the word is that of configuration A";
    else
      note = "";
    entries = (layer == 0) ? 8 : 12;
    for (int entry = 0; entry < entries; entry++)
      if (word[8 * entry +: 8] != expected[8 * entry +: 8]) begin
        fail($sformatf("case %s cell %0d (index %0d, tile %0d): %s LLR entry %0d is %0d, expected %0d under configuration %s%s",
                       case_name, position, cell_words[position][111:96], tile_of[position], layer_name[layer],
                       entry, $signed(word[8 * entry +: 8]), $signed(expected[8 * entry +: 8]), which, note));
        $display("    got      %h", (layer == 0) ? word[79:0] : word);
        $display("    expected %h", (layer == 0) ? expected[79:0] : expected);
        return;
      end
    fail($sformatf("case %s cell %0d: %s LLR word differs from configuration %s outside the LLR entries",
                   case_name, position, layer_name[layer], which));
  endfunction

  // sign rule
  function automatic void check_sign(int layer, int position, logic [111:0] word);
    int entries;
    int bit_number;
    int llr;
    bit ml_bit;
    entries = (layer == 0) ? 8 : 12;
    for (int entry = 0; entry < entries; entry++) begin
      bit_number = entry_bit(layer, entry);
      llr = signed_field(32'(word[8 * entry +: 8]), 8);
      if (bit_number < 0) begin
        if (llr != 0)
          fail($sformatf("directed cell %0d: unused %s LLR entry %0d is %0d", position, layer_name[layer], entry, llr));
        continue;
      end
      ml_bit = directed_bits[position][bit_number];
      sign_bits_checked++;
      if (llr == 127 || llr == -128)
        full_scale_bits++;
      if (ml_bit ? (llr >= 0) : (llr <= 0))
        fail($sformatf("directed cell %0d: %s LLR entry %0d is %0d although its ML bit is %0d",
                       position, layer_name[layer], entry, llr, ml_bit));
    end
  endfunction

  // with a budget of four nodes no bit has a counter-hypothesis, so every used LLR is at full scale
  function automatic void check_first_path(int layer, int position, logic [111:0] word);
    logic [19:0] bits;
    int entries;
    int bit_number;
    int llr;
    int expected;
    bits = first_path(position);
    entries = (layer == 0) ? 8 : 12;
    for (int entry = 0; entry < entries; entry++) begin
      bit_number = entry_bit(layer, entry);
      llr = signed_field(32'(word[8 * entry +: 8]), 8);
      expected = (bit_number < 0) ? 0 : (bits[bit_number] ? -128 : 127);
      if (bit_number >= 0)
        first_path_bits++;
      if (llr != expected)
        fail($sformatf("budget-limited cell %0d: %s LLR entry %0d is %0d, the first leaf gives %0d",
                       position, layer_name[layer], entry, llr, expected));
    end
  endfunction

  function automatic void sample_core_outputs();
    if (core_edges >= 4 && !core_port_reset) begin
      if (seen_llr_valid[0] && !m_llr_core_tready && (!m_llr_core_tvalid || m_llr_core_tdata != seen_llr_core))
        fail($sformatf("core cycle %0d: m_llr_core dropped tvalid or changed tdata while tready was low", core_cycle));
      if (seen_llr_valid[1] && !m_llr_enh_tready && (!m_llr_enh_tvalid || m_llr_enh_tdata != seen_llr_enh))
        fail($sformatf("core cycle %0d: m_llr_enh dropped tvalid or changed tdata while tready was low", core_cycle));
    end
    seen_cell_ready = s_cell_tready;
    seen_prior_ready[0] = s_prior_core_tready;
    seen_prior_ready[1] = s_prior_enh_tready;
    seen_llr_valid[0] = m_llr_core_tvalid;
    seen_llr_valid[1] = m_llr_enh_tvalid;
    seen_llr_core = m_llr_core_tdata;
    seen_llr_enh = m_llr_enh_tdata;
  endfunction

  function automatic bit cell_turn();
    if (force_offer)
      return 1'b1;
    if (rate_period > 0)
      return core_cycle >= rate_start + longint'(cell_next - rate_first) * rate_period;
    return !chance(cell_gap_percent);
  endfunction

  function automatic bit prior_turn(int layer);
    if (force_offer)
      return 1'b1;
    if (rate_period > 0)
      return core_cycle >= rate_start + longint'(prior_next[layer] - rate_first) * rate_period;
    if (prior_mode[layer] == PRIOR_BEHIND && cell_next < cell_stop && cell_next < prior_next[layer] + prior_lag &&
        core_cycle - cell_accept_cycle < 300)
      return 1'b0;
    return !chance(prior_gap_percent[layer]);
  endfunction

  function automatic void drive_core_inputs();
    // the last cell before the stop point closes its tile, and tlast stays as offered
    if (!cell_offered && cell_next < cell_stop && cell_turn()) begin
      cell_offered = 1'b1;
      cell_offered_last = cell_words[cell_next][112] || cell_next == cell_stop - 1 ||
                          (tile_length > 0 && (cell_next - stream_first + 1) % tile_length == 0);
    end
    s_cell_tvalid = cell_offered;
    if (cell_offered) begin
      s_cell_tdata = cell_words[cell_next][111:0];
      s_cell_tlast = cell_offered_last;
    end
    else begin
      s_cell_tdata = {random32(), random32(), random32(), random32()};
      s_cell_tlast = random32() % 2 == 0;
    end

    for (int layer = 0; layer < 2; layer++)
      if (!prior_offered[layer] && prior_next[layer] < prior_stop[layer] && prior_turn(layer))
        prior_offered[layer] = 1'b1;
    s_prior_core_tvalid = prior_offered[0];
    s_prior_core_tdata = prior_offered[0] ? prior_core_words[prior_next[0]] : {random32(), random32()};
    s_prior_enh_tvalid = prior_offered[1];
    s_prior_enh_tdata = prior_offered[1] ? prior_enh_words[prior_next[1]] : {random32(), random32(), random32()};

    if (ready_period > 0) begin
      m_llr_core_tready = force_ready || (!llr_stall[0] && core_cycle % ready_period == ready_phase);
      m_llr_enh_tready = force_ready || (!llr_stall[1] && core_cycle % ready_period == ready_phase);
    end
    else begin
      m_llr_core_tready = force_ready || (!llr_stall[0] && chance(llr_ready_percent[0]));
      m_llr_enh_tready = force_ready || (!llr_stall[1] && chance(llr_ready_percent[1]));
    end
  endfunction

  // ring side

  always @(posedge ring_clk) begin
    ring_port_reset = !ring_sync[1];
    ring_logic_reset = !ring_sync[2];
    ring_sync = {ring_sync[1:0], ring_rst_n};
    ring_cycle++;
    if (ring_edges < 4)
      ring_edges++;
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= 4)
      check_ring_edge();
    drive_ring();
  end

  function automatic void lose_frame(int frame);
    if (frame_state[frame % FRAME_SLOTS] == FRAME_PENDING)
      frame_state[frame % FRAME_SLOTS] = FRAME_LOST;
  endfunction

  // the word presented at the last edge is on ring_out now, or was lost in a ring reset
  function automatic void check_ring_edge();
    bit valid;
    bit reply;
    valid = ring_in_valid;
    if (ring_logic_reset) begin
      if (!ring_in_reset) begin
        ring_in_reset = 1'b1;
        ring_resets++;
        reset_shadow();
      end
      pair_header = 1'b1;
    end
    else
      ring_in_reset = 1'b0;

    if (ring_port_reset) begin
      if (ring_out_valid)
        fail($sformatf("ring cycle %0d: ring_out_valid is high while the ring port is in reset", ring_cycle));
      if (valid) begin
        lose_frame(ring_presented.frame);
        if (ring_presented.header)
          header_fate[ring_presented.frame % FRAME_SLOTS] = FATE_DROPPED;
      end
      return;
    end
    if (ring_logic_reset) begin
      // the port leaves reset one cycle ahead of the node, so a word here may pass or not, and
      // a word that passes is the first header after the reset
      if (ring_out_valid && !(valid && ring_out_data == ring_in_data))
        fail($sformatf("ring cycle %0d: ring_out carries %h at the end of a ring reset", ring_cycle, ring_out_data));
      if (!valid)
        return;
      if (!ring_out_valid) begin
        lose_frame(ring_presented.frame);
        if (ring_presented.header)
          header_fate[ring_presented.frame % FRAME_SLOTS] = FATE_DROPPED;
        return;
      end
    end

    if (ring_out_valid != valid) begin
      if (valid)
        fail($sformatf("ring cycle %0d: word %h was not forwarded one cycle later", ring_cycle, ring_in_data));
      else
        fail($sformatf("ring cycle %0d: ring_out carries %h with no word one cycle earlier", ring_cycle, ring_out_data));
      if (valid)
        lose_frame(ring_presented.frame);
      return;
    end
    if (!valid)
      return;

    if (pair_header) begin
      if (ring_out_data != ring_in_data)
        fail($sformatf("ring cycle %0d: header %h was forwarded as %h", ring_cycle, ring_in_data, ring_out_data));
      if (!ring_presented.header)
        fail($sformatf("ring cycle %0d: the node pairs ring words out of step", ring_cycle));
      header_fate[ring_presented.frame % FRAME_SLOTS] = FATE_FORWARDED;
      pair_word = ring_in_data;
      pair_frame = ring_presented.frame;
      pair_header = 1'b0;
      return;
    end

    reply = pair_word[15] && pair_word[14:8] == NODE;
    if (!reply && ring_out_data != ring_in_data)
      fail($sformatf("ring cycle %0d: data word %h of frame %h was forwarded as %h", ring_cycle, ring_in_data, pair_word, ring_out_data));
    if (ring_presented.header || ring_presented.frame != pair_frame)
      fail($sformatf("ring cycle %0d: the node pairs ring words out of step", ring_cycle));
    else begin
      frame_state[pair_frame % FRAME_SLOTS] = FRAME_DONE;
      frame_reply[pair_frame % FRAME_SLOTS] = ring_out_data;
      if (!pair_word[15] && pair_word[14:8] == NODE && frame_shadow[pair_frame % FRAME_SLOTS] && pair_word[7:0] < 8'h1c)
        shadow[pair_word[7:0]] = ring_in_data & register_mask(int'(pair_word[7:0]));
    end
    pair_header = 1'b1;
  endfunction

  function automatic int queue_frame(bit read, logic [6:0] node, logic [7:0] address, logic [15:0] data, bit probe, bit updates_shadow);
    int frame;
    ring_item_t item;
    frame = frame_total;
    frame_total++;
    frame_state[frame % FRAME_SLOTS] = FRAME_PENDING;
    frame_shadow[frame % FRAME_SLOTS] = updates_shadow;
    header_fate[frame % FRAME_SLOTS] = FATE_UNKNOWN;
    item.frame = frame;
    item.probe = probe;
    item.header = 1'b1;
    item.word = {read, node, address};
    ring_queue.push_back(item);
    item.header = 1'b0;
    item.word = data;
    ring_queue.push_back(item);
    return frame;
  endfunction

  function automatic void queue_foreign_frame();
    logic [6:0] node;
    do
      node = 7'(random32());
    while (node == NODE);
    foreign_frames++;
    void'(queue_frame(random32() % 2 == 0, node, 8'(random32()), 16'(random32()), 1'b0, 1'b0));
  endfunction

  function automatic void drive_ring();
    bit allowed;
    ring_item_t item;
    allowed = ring_sync[1] && ring_sync[2];
    ring_presenting = 1'b0;

    // the rest of a frame whose header went in before a ring reset is dropped
    while (ring_queue.size() > 0 && !ring_queue[0].header && header_reset_mark != ring_resets) begin
      lose_frame(ring_queue[0].frame);
      void'(ring_queue.pop_front());
    end

    if (ring_queue.size() == 0 && allowed && ring_rst_n && foreign_percent > 0 && chance(foreign_percent))
      queue_foreign_frame();
    // a probe's data word follows only a header that was seen to pass
    if (ring_queue.size() > 0 && ring_queue[0].probe && !ring_queue[0].header &&
        header_fate[ring_queue[0].frame % FRAME_SLOTS] == FATE_DROPPED) begin
      lose_frame(ring_queue[0].frame);
      void'(ring_queue.pop_front());
    end
    if (ring_queue.size() > 0) begin
      bit ready;
      item = ring_queue[0];
      if (item.probe)
        ready = item.header ? ring_rst_n : (allowed && header_fate[item.frame % FRAME_SLOTS] == FATE_FORWARDED);
      else
        ready = allowed && (ring_rst_n || !item.header) && !chance(ring_gap_percent);
      if (ready) begin
        void'(ring_queue.pop_front());
        ring_presented = item;
        ring_presenting = 1'b1;
        if (item.header)
          header_reset_mark = ring_resets;
      end
    end
    ring_in_valid = ring_presenting;
    ring_in_data = ring_presenting ? ring_presented.word : 16'(random32());
  endfunction

  // ring transactions

  task automatic wait_frame(int frame, output bit ok);
    int waited;
    waited = 0;
    while (frame_state[frame % FRAME_SLOTS] == FRAME_PENDING) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("ring frame %0d was never forwarded", frame));
        end_run();
      end
    end
    ok = frame_state[frame % FRAME_SLOTS] == FRAME_DONE;
  endtask

  task automatic ring_write(logic [7:0] address, logic [15:0] data);
    void'(queue_frame(1'b0, NODE, address, data, 1'b0, 1'b1));
  endtask

  // a write that the node must ignore, so the shadow keeps its value
  task automatic ring_write_ignored(logic [7:0] address, logic [15:0] data);
    void'(queue_frame(1'b0, NODE, address, data, 1'b0, 1'b0));
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value, output bit ok);
    int frame;
    frame = queue_frame(1'b1, NODE, address, 16'(random32()), 1'b0, 1'b0);
    wait_frame(frame, ok);
    value = frame_reply[frame % FRAME_SLOTS];
  endtask

  task automatic flush_now();
    int waited;
    waited = 0;
    while (ring_queue.size() > 0 || (frame_total > 0 && frame_state[(frame_total - 1) % FRAME_SLOTS] == FRAME_PENDING)) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 20000) begin
        fail("ring frames were never forwarded");
        end_run();
      end
    end
  endtask

  // reads offered in the first two ring cycles after a ring reset ends, the first falling on the
  // port's reset and the second on the node's
  task automatic ring_probe();
    ring_item_t item;
    while (ring_queue.size() > 0 && !ring_queue[0].header) begin
      lose_frame(ring_queue[0].frame);
      void'(ring_queue.pop_front());
    end
    item.probe = 1'b1;
    for (int i = 0; i < 2; i++) begin
      item.frame = frame_total;
      frame_state[frame_total % FRAME_SLOTS] = FRAME_PENDING;
      frame_shadow[frame_total % FRAME_SLOTS] = 1'b0;
      header_fate[frame_total % FRAME_SLOTS] = FATE_UNKNOWN;
      frame_total++;
      item.header = 1'b0;
      item.word = 16'(random32());
      ring_queue.push_front(item);
      item.header = 1'b1;
      item.word = {1'b1, NODE, 8'h1f};
      ring_queue.push_front(item);
    end
    probes++;
  endtask

  task automatic read_now(input logic [7:0] address, output logic [15:0] value);
    bit ok;
    ring_read(address, value, ok);
    if (!ok) begin
      fail($sformatf("read of register %h was lost", address));
      end_run();
    end
  endtask

  task automatic status_now(output logic [15:0] status);
    read_now(COMMIT, status);
    if (status[15:7] != 9'd0)
      fail($sformatf("status %h has unused bits set", status));
    if (status[0] != (status[1] || status[2] || status[3]))
      fail($sformatf("status %h: busy does not equal pending or request or acknowledge", status));
  endtask

  task automatic idle_now(string what);
    logic [15:0] status;
    longint start;
    start = ring_cycle;
    forever begin
      status_now(status);
      if (!status[0] && status[4])
        break;
      if (ring_cycle - start > 30000) begin
        fail($sformatf("%s: the block did not reach configured and idle (status %h)", what, status));
        end_run();
      end
    end
  endtask

  task automatic commit_now(string what);
    ring_write(COMMIT, 16'(random32()));
    idle_now(what);
    build_tables();
    expect_mismatch = '{1'b0, 1'b0};
  endtask

  task automatic restore_now();
    flush_now();
    for (int address = 0; address < 8'h1c; address++)
      if (shadow[address] != reset_value(address))
        ring_write(8'(address), reset_value(address));
  endtask

  task automatic stage_config(bit second);
    logic [23:0] write;
    for (int i = 0; i < (second ? config_b_count : config_a_count); i++) begin
      write = second ? config_b_writes[i] : config_a_writes[i];
      ring_write(write[23:16], write[15:0]);
    end
  endtask

  task automatic readback_now(string what, int stop = 8'h1c);
    logic [15:0] value;
    flush_now();
    for (int address = 0; address < stop; address++) begin
      read_now(8'(address), value);
      if (value != shadow[address])
        fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, shadow[address]));
    end
    read_now(8'h1f, value);
    if (value != IDENTIFICATION)
      fail($sformatf("%s: identification reads %h", what, value));
  endtask

  task automatic configure_now(bit with_b, string what);
    restore_now();
    stage_config(1'b0);
    if (with_b)
      stage_config(1'b1);
    flush_now();
    commit_now(what);
    readback_now(what);
  endtask

  // register map
  task automatic registers_now();
    logic [15:0] value;

    read_now(8'h1f, value);
    if (value != IDENTIFICATION)
      fail($sformatf("identification reads %h", value));
    ring_write(8'h1f, 16'h1234);
    read_now(8'h1f, value);
    if (value != IDENTIFICATION)
      fail($sformatf("identification reads %h after a write", value));

    for (int i = 0; i < 6; i++) begin
      logic [7:0] address;
      address = (i == 0) ? 8'h1d : (i == 1) ? 8'h1e : (i == 2) ? 8'h20 : (i == 3) ? 8'h3f : (i == 4) ? 8'h9c : 8'hff;
      ring_write(address, 16'hffff);
      read_now(address, value);
      if (value != 16'h0000)
        fail($sformatf("unlisted register %h reads %h", address, value));
    end

    ring_write(8'h19, 16'hffff);
    ring_write(8'h1a, 16'hffff);
    ring_write(8'h1b, 16'hffff);
    ring_write(8'h18, 16'hffff);
    ring_write(8'h05, 16'h5a5a);

    // frames for other nodes
    for (int i = 0; i < 24; i++) begin
      logic [6:0] node;
      node = (i % 3 == 0) ? NODE ^ 7'h01 : (i % 3 == 1) ? NODE ^ 7'h40 : 7'(random32());
      if (node == NODE)
        node = 7'h00;
      void'(queue_frame(i % 2 == 0, node, (i % 4 < 2) ? 8'h19 : 8'(i), 16'(random32()), 1'b0, 1'b0));
    end
    ring_gap_percent = 30;
    readback_now("register map");
    ring_gap_percent = 0;
    $display("ring registers: map, masks, identification and 24 frames for other nodes checked");
  endtask

  // streams

  task automatic start_stream(int first, int stop);
    @(posedge core_clk);
    if (!scenario_open) begin
      scenario_open = 1'b1;
      scenario_start = core_cycle;
    end
    stream_first = first;
    cell_next = first;
    cell_stop = stop;
    prior_next = '{first, first};
    prior_stop = '{stop, stop};
    cell_accept_cycle = core_cycle;
    progress_cycle = core_cycle;
  endtask

  // holding the stream keeps cells back for after a reset
  task automatic hold_stream(int hold);
    @(posedge core_clk);
    cell_stop = hold;
    prior_stop = '{hold, hold};
  endtask

  task automatic release_stream(int stop);
    @(posedge core_clk);
    cell_stop = stop;
    prior_stop = '{stop, stop};
  endtask

  function automatic bit stream_done();
    return cell_next >= cell_stop && prior_next[0] >= prior_stop[0] && prior_next[1] >= prior_stop[1] &&
           !cell_offered && !prior_offered[0] && !prior_offered[1] && open_cells == 0;
  endfunction

  task automatic wait_drain(string what);
    forever begin
      @(posedge core_clk);
      if (stream_done())
        break;
      if (core_cycle - progress_cycle > STALL_LIMIT) begin
        fail($sformatf("%s: no transfer for %0d cycles (cells %0d of %0d sent, priors %0d and %0d, %0d cells waiting for LLRs)",
                       what, STALL_LIMIT, cell_next, cell_stop, prior_next[0], prior_next[1], open_cells));
        end_run();
      end
    end
  endtask

  function automatic void set_traffic(int cell_gap, int prior_gap, int ready);
    cell_gap_percent = cell_gap;
    prior_gap_percent = '{prior_gap, prior_gap};
    llr_ready_percent = '{ready, ready};
    prior_mode = '{PRIOR_FREE, PRIOR_FREE};
    rate_period = 0;
  endfunction

  function automatic void random_traffic();
    cell_gap_percent = random_below(60);
    for (int layer = 0; layer < 2; layer++) begin
      prior_gap_percent[layer] = random_below(60);
      llr_ready_percent[layer] = 40 + random_below(60);
    end
    prior_mode = '{PRIOR_FREE, PRIOR_FREE};
    rate_period = 0;
  endfunction

  // end of scenario checks
  task automatic close_now(string what, int first, int stop, int first_tile, bit check_status = 1'b1);
    int cells;
    int tiles_a;
    int tiles_b;
    int tiles_either;
    int lost_here;
    bit seen_b;
    logic [15:0] status;
    wait_drain(what);
    cells = 0;
    lost_here = 0;
    for (int position = first; position < stop; position++)
      if (lost[position])
        lost_here++;
      else if (accepted[position]) begin
        cells++;
        if (!(received_core[position] && received_enh[position]))
          fail($sformatf("%s: cell %0d has no LLR beat on one stream", what, position));
      end
    tiles_a = 0;
    tiles_b = 0;
    tiles_either = 0;
    seen_b = 1'b0;
    for (int tile = first_tile; tile < tile_count; tile++) begin
      if (tile_match[tile] == CONFIG_A) begin
        tiles_a++;
        if (seen_b && order_check)
          fail($sformatf("%s: tile %0d is processed under A after a tile under B", what, tile));
      end
      else if (tile_match[tile] == CONFIG_B) begin
        tiles_b++;
        seen_b = 1'b1;
      end
      else
        tiles_either++;
    end
    if (check_status) begin
      repeat (8) @(posedge ring_clk);
      status_now(status);
      if (status[0] || !status[4])
        fail($sformatf("%s: status %h after the stream, expected configured and idle", what, status));
      if (status[5] != expect_mismatch[0] || status[6] != expect_mismatch[1])
        fail($sformatf("%s: status %h, expected index mismatch bits core %0d enhanced %0d", what, status, expect_mismatch[0], expect_mismatch[1]));
    end
    $display("%s: %0d cells checked in %0d tiles (A %0d, B %0d, either %0d), %0d lost in core resets, %0d core cycles",
             what, cells, tile_count - first_tile, tiles_a, tiles_b, tiles_either, lost_here, core_cycle - scenario_start);
    scenario_open = 1'b0;
    if (error_count > 0)
      end_run();
  endtask

  task automatic run_cells(string what, int first, int stop, bit [1:0] configs);
    int first_tile;
    accept_configs = configs;
    accept_configs_after_reset = configs;
    first_tile = tile_count;
    start_stream(first, stop);
    close_scenario(what, first, stop, first_tile);
  endtask

  // the test code reaches the ring and the scenario checks through one service process, since
  // the simulator copies a timed task into every place that calls it

  typedef enum int {
    DO_CONFIGURE, DO_COMMIT, DO_WAIT_IDLE, DO_READBACK, DO_STATUS, DO_READ, DO_FLUSH, DO_RESTORE, DO_REGISTERS, DO_CLOSE
  } action_t;

  action_t service_action;
  string service_text;
  int service_arguments [4];
  logic [15:0] service_value;
  bit service_busy = 1'b0;

  task automatic call(action_t action, string text = "", int first = 0, int second = 0, int third = 0, int fourth = 0);
    service_action = action;
    service_text = text;
    service_arguments = '{first, second, third, fourth};
    service_busy = 1'b1;
    wait (!service_busy);
  endtask

  initial forever begin
    wait (service_busy);
    case (service_action)
      DO_CONFIGURE: configure_now(service_arguments[0] != 0, service_text);
      DO_COMMIT: commit_now(service_text);
      DO_WAIT_IDLE: idle_now(service_text);
      DO_READBACK: readback_now(service_text, service_arguments[0]);
      DO_STATUS: status_now(service_value);
      DO_READ: read_now(8'(service_arguments[0]), service_value);
      DO_FLUSH: flush_now();
      DO_RESTORE: restore_now();
      DO_REGISTERS: registers_now();
      DO_CLOSE: close_now(service_text, service_arguments[0], service_arguments[1], service_arguments[2], service_arguments[3] != 0);
    endcase
    service_busy = 1'b0;
  end

  task automatic configure(bit with_b, string what);
    call(DO_CONFIGURE, what, with_b);
  endtask

  task automatic commit(string what);
    call(DO_COMMIT, what);
  endtask

  task automatic wait_idle(string what);
    call(DO_WAIT_IDLE, what);
  endtask

  task automatic check_readback(string what, int stop = 8'h1c);
    call(DO_READBACK, what, stop);
  endtask

  task automatic read_status(output logic [15:0] status);
    call(DO_STATUS);
    status = service_value;
  endtask

  task automatic read_register(input logic [7:0] address, output logic [15:0] value);
    call(DO_READ, "", address);
    value = service_value;
  endtask

  task automatic ring_flush();
    call(DO_FLUSH);
  endtask

  task automatic restore_defaults();
    call(DO_RESTORE);
  endtask

  task automatic check_ring_registers();
    call(DO_REGISTERS);
  endtask

  task automatic close_scenario(string what, int first, int stop, int first_tile, bit check_status = 1'b1);
    call(DO_CLOSE, what, first, stop, first_tile, check_status);
  endtask

  // reset pulses, away from the edges of their own clock

  task automatic core_reset(int cycles);
    @(negedge core_clk);
    #(core_period * (0.05 + 0.004 * random_below(100)));
    core_rst_n = 1'b0;
    #(core_period * cycles + 0.01);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset(int cycles);
    @(negedge ring_clk);
    #(1.0 + 0.03 * random_below(100));
    ring_rst_n = 1'b0;
    #(10.0 * cycles + 0.01);
    ring_rst_n = 1'b1;
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    reset_shadow();
    forked = 0;

    // the resets run starts with both resets at their minimum length, the core released first
    if (test_name == "resets") begin
      fork
        begin
          #(3.0 * core_period + 0.01);
          core_rst_n = 1'b1;
          forked++;
        end
        begin
          #(30.01);
          ring_rst_n = 1'b1;
          forked++;
        end
      join_none
    end
    else begin
      #(40.0);
      fork
        begin
          begin
            @(negedge ring_clk);
            #(1.7);
            ring_rst_n = 1'b1;
          end
          forked++;
        end
        begin
          begin
            @(negedge core_clk);
            #(core_period * 0.2);
            core_rst_n = 1'b1;
          end
          forked++;
        end
      join_none
    end

    wait (forked == 2);
    wait_idle("power-up");
    build_tables();
  endtask

  // modulation pairs under backpressure

  task automatic test_modulation();
    string names [4] = '{"mod_qpsk_16", "mod_qpsk_64", "mod_16qam_16", "mod_16qam_64"};
    check_ring_registers();
    foreach (names[i]) begin
      load_case(names[i]);
      configure(1'b0, names[i]);
      random_traffic();
      foreign_percent = 10;
      ring_gap_percent = 20;
      run_cells(names[i], 0, cell_count, CONFIG_A);
      foreign_percent = 0;
      ring_gap_percent = 0;
    end
  endtask

  // partial tiles and prior timing

  task automatic test_partial();
    load_case("partial");
    configure(1'b0, "partial");

    set_traffic(60, 0, 90);
    run_cells("partial, priors ahead", 0, cell_count, CONFIG_A);

    reset_scoreboard();
    set_traffic(0, 0, 90);
    prior_mode = '{PRIOR_BEHIND, PRIOR_BEHIND};
    run_cells("partial, priors behind", 0, cell_count, CONFIG_A);

    reset_scoreboard();
    set_traffic(40, 40, 60);
    run_cells("partial, priors interleaved", 0, cell_count, CONFIG_A);
  endtask

  // budget limits, saturated metrics and searches that run out below the budget

  task automatic test_budget();
    string names [4] = '{"budget_low", "budget_edge", "saturated", "exhausted"};
    foreach (names[i]) begin
      load_case(names[i]);
      configure(1'b0, {names[i], " A"});
      random_traffic();
      run_cells({names[i], " under A"}, 0, cell_count, CONFIG_A);
      if (config_b_count > 0) begin
        stage_config(1'b1);
        ring_flush();
        commit({names[i], " B"});
        check_readback({names[i], " B"});
        reset_scoreboard();
        random_traffic();
        run_cells({names[i], " under B"}, 0, cell_count, CONFIG_B);
      end
    end
  endtask

  // configuration changes

  task automatic test_config_change();
    logic [15:0] status;
    int first_tile;
    int second_end;
    load_case("config_change");
    configure(1'b0, "config_change A");
    accept_configs = CONFIG_EITHER;
    accept_configs_after_reset = CONFIG_EITHER;
    first_tile = tile_count;

    // two tiles in, LLR outputs stalled
    second_end = 0;
    for (int tiles = 0, cells = 0; tiles < 2 && second_end < cell_count; ) begin
      second_end++;
      cells++;
      if (cell_words[second_end - 1][112] || cells == 256) begin
        tiles++;
        cells = 0;
      end
    end
    set_traffic(10, 10, 80);
    llr_stall = '{1'b1, 1'b1};
    start_stream(0, cell_count);
    cell_stop = second_end;
    prior_stop = '{second_end, second_end};
    wait (seen_llr_valid[0] && seen_llr_valid[1]);
    repeat (2000) @(posedge core_clk);
    if (!(m_llr_core_tvalid && m_llr_enh_tvalid))
      fail("config_change: the LLR outputs do not hold finished cells while stalled");

    // commit B while the block cannot drain
    stage_config(1'b1);
    ring_write(COMMIT, 16'h0001);
    read_status(status);
    if (status[2:0] != 3'b101 || status[3] || !status[4])
      fail($sformatf("config_change: status %h after a commit while stalled, expected busy and request only", status));

    // second commit held pending
    for (int i = 0; i < config_b_count && i < 4; i++)
      ring_write(config_b_writes[i][23:16], config_b_writes[i][15:0]);
    ring_write(COMMIT, 16'h0001);
    read_status(status);
    if (status[2:0] != 3'b111 || !status[4])
      fail($sformatf("config_change: status %h after a second commit, expected busy, pending and request", status));
    ring_write_ignored(8'h1a, shadow[8'h1a] ^ 16'h0005);
    ring_write_ignored(8'h19, shadow[8'h19] ^ 16'h0033);
    ring_write_ignored(8'h1b, shadow[8'h1b] ^ 16'h0001);
    ring_write_ignored(8'h00, shadow[8'h00] ^ 16'h0f0f);
    ring_write_ignored(8'h18, shadow[8'h18] ^ 16'h0100);
    ring_write(COMMIT, 16'h0001);
    check_readback("config_change writes while pending");
    read_status(status);
    if (status[2:0] != 3'b111)
      fail($sformatf("config_change: status %h after a third commit, expected busy, pending and request", status));
    $display("config_change: status during the stalled commit and the pending commit checked");

    // release the outputs
    llr_stall = '{1'b0, 1'b0};
    wait_idle("config_change B");
    build_tables();
    expect_mismatch = '{1'b0, 1'b0};

    // last tile after both commits
    @(posedge core_clk);
    cell_stop = cell_count;
    prior_stop = '{cell_count, cell_count};
    close_scenario("config_change", 0, cell_count, first_tile);
    if (tile_count - first_tile < 3)
      fail("config_change: fewer than three tiles");
    else begin
      if (tile_match[first_tile] != CONFIG_A)
        fail($sformatf("config_change: first tile is under %s, expected A", config_name(tile_match[first_tile])));
      for (int tile = first_tile + 1; tile < tile_count; tile++)
        if (tile_match[tile] != CONFIG_B)
          fail($sformatf("config_change: tile %0d is under %s, expected B from the next tile boundary on", tile - first_tile, config_name(tile_match[tile])));
    end
    if (error_count > 0)
      end_run();
  endtask

  // ring resets during commits

  task automatic test_ring_reset();
    logic [15:0] status;
    longint start;
    int handshake;
    int position;
    int first_tile;
    int offset;
    int outcome_a;
    int outcome_b;
    int outcome;
    int kept;
    load_case("config_change");
    configure(1'b0, "ring_reset A");
    check_ring_registers();
    order_check = 1'b0;
    restore_defaults();
    stage_config(1'b0);
    ring_flush();

    // idle handshake length
    ring_write(COMMIT, 16'h0001);
    start = ring_cycle;
    forever begin
      read_status(status);
      if (!status[0])
        break;
      if (ring_cycle - start > 2000) begin
        fail("ring_reset: an idle commit did not complete");
        end_run();
      end
    end
    handshake = int'(ring_cycle - start);
    $display("ring_reset: an idle commit handshake takes about %0d ring cycles", handshake);

    position = 0;
    outcome_a = 0;
    outcome_b = 0;
    for (offset = -1; offset <= handshake + 3; offset++) begin
      int frame;
      bit second;
      second = (offset % 2) == 0;
      restore_defaults();
      stage_config(1'b0);
      if (second)
        stage_config(1'b1);
      ring_flush();
      frame = queue_frame(1'b0, NODE, COMMIT, 16'h0001, 1'b0, 1'b0);
      queue_status_reads(4);
      // offset -1 falls on the commit's data word
      while (ring_queue.size() > 0 && ring_queue[0].frame == frame && ring_queue[0].header)
        @(posedge ring_clk);
      if (offset >= 0) begin
        while (frame_state[frame % FRAME_SLOTS] == FRAME_PENDING)
          @(posedge ring_clk);
        repeat (offset) @(posedge ring_clk);
      end
      ring_reset(3);
      ring_probe();
      wait_idle("ring_reset sweep");
      check_readback("ring_reset sweep", 8'h02);

      // outcome tile
      if (position + 6 > cell_count)
        position = 0;
      reset_cells(position, position + 6);
      first_tile = tile_count;
      accept_configs = CONFIG_EITHER;
      accept_configs_after_reset = CONFIG_EITHER;
      random_traffic();
      start_stream(position, position + 6);
      close_scenario($sformatf("ring_reset offset %0d", offset), position, position + 6, first_tile, 1'b0);
      if (tile_match[first_tile] == CONFIG_A)
        outcome_a++;
      else if (tile_match[first_tile] == CONFIG_B)
        outcome_b++;
      position += 6;
    end
    $display("ring_reset: %0d offsets of an idle commit swept, the core kept A %0d times and B %0d times", handshake + 5, outcome_a, outcome_b);

    // the core copies only once its LLR unit drains, so B is committed while the LLR outputs
    // are stalled and the ring reset is swept over the ring cycles after their release, coarsely
    // until the core keeps B and then in every cycle around that point
    if (position + 30 > cell_count)
      position = 0;
    kept = -1;
    for (offset = 0; offset <= 120 && kept < 0; offset += 8) begin
      drain_commit(position, offset, outcome);
      if (outcome == 2)
        kept = offset;
    end
    if (kept < 0)
      fail("ring_reset: the core never kept B with a ring reset up to 120 ring cycles after the release");
    outcome_a = 0;
    outcome_b = 0;
    for (offset = kept - 9; offset <= kept + 2; offset++) begin
      drain_commit(position, offset, outcome);
      if (outcome == 1)
        outcome_a++;
      else if (outcome == 2)
        outcome_b++;
    end
    $display("ring_reset: ring resets 0 to %0d ring cycles after the release of the outputs, first kept at %0d; around it A was kept %0d times and B %0d times",
             kept, kept, outcome_a, outcome_b);
    if (outcome_a == 0)
      fail("ring_reset: no ring reset landed before the core's copy");

    // later commits still work
    order_check = 1'b1;
    if (position + 16 > cell_count)
      position = 0;
    configure(1'b0, "ring_reset later commit A");
    reset_cells(position, position + 8);
    run_cells("ring_reset, commit of A afterwards", position, position + 8, CONFIG_A);
    configure(1'b1, "ring_reset later commit B");
    reset_cells(position + 8, position + 16);
    run_cells("ring_reset, commit of B afterwards", position + 8, position + 16, CONFIG_B);
  endtask

  // result 1 means the core kept A, 2 that it took B
  task automatic drain_commit(int position, int offset, output int result);
    int frame;
    int first_tile;
    real release_at;
    configure(1'b0, "commit while draining, A");
    stage_config(1'b1);
    ring_flush();
    reset_cells(position, position + 30);
    first_tile = tile_count;
    accept_configs = CONFIG_A;
    accept_configs_after_reset = CONFIG_A;
    set_traffic(0, 0, 100);
    llr_stall = '{1'b1, 1'b1};
    start_stream(position, position + 24);
    wait (seen_llr_valid[0] && seen_llr_valid[1]);
    repeat (300) @(posedge core_clk);
    frame = queue_frame(1'b0, NODE, COMMIT, 16'h0001, 1'b0, 1'b0);
    while (frame_state[frame % FRAME_SLOTS] == FRAME_PENDING)
      @(posedge ring_clk);
    @(negedge ring_clk);
    release_at = 1.0 + random_below(800) / 100.0;
    forked = 0;
    fork
      begin
        begin
          #(release_at);
          llr_stall = '{1'b0, 1'b0};
        end
        forked++;
      end
      begin
        begin
          #(release_at + 10.0 * offset);
          ring_reset(3);
          ring_probe();
        end
        forked++;
      end
    join_none
    wait (forked == 2);
    wait_idle("commit while draining");
    check_readback("commit while draining", 8'h02);
    wait_drain("commit while draining");
    accept_configs = CONFIG_EITHER;
    start_stream(position + 24, position + 30);
    close_scenario($sformatf("commit while draining, ring reset at %0d", offset), position, position + 30, first_tile, 1'b0);
    result = (tile_match[tile_count - 1] == CONFIG_A) ? 1 : (tile_match[tile_count - 1] == CONFIG_B) ? 2 : 0;
  endtask

  task automatic queue_status_reads(int count);
    for (int i = 0; i < count; i++)
      void'(queue_frame(1'b1, NODE, COMMIT, 16'h0000, 1'b0, 1'b0));
  endtask

  function automatic void reset_cells(int first, int stop);
    for (int position = first; position < stop; position++) begin
      accepted[position] = 1'b0;
      lost[position] = 1'b0;
      received_core[position] = 1'b0;
      received_enh[position] = 1'b0;
    end
  endfunction

  // core resets during commits

  task automatic test_core_reset();
    int offsets [4] = '{0, 2, 5, 11};
    int position;
    int first_tile;
    int frame;
    logic [15:0] status;
    load_case("config_change");
    position = 0;

    foreach (offsets[i]) begin
      configure(1'b0, "core_reset A");
      reset_cells(position, position + 48);
      first_tile = tile_count;
      accept_configs = CONFIG_EITHER;
      accept_configs_after_reset = CONFIG_B;
      random_traffic();
      start_stream(position, position + 48);
      hold_stream(position + 16);
      wait (cell_next >= position + 16);
      stage_config(1'b1);
      ring_flush();
      frame = queue_frame(1'b0, NODE, COMMIT, 16'h0001, 1'b0, 1'b0);
      while (frame_state[frame % FRAME_SLOTS] == FRAME_PENDING)
        @(posedge ring_clk);
      repeat (offsets[i]) @(posedge ring_clk);
      force_offer = 1'b1;
      release_stream(position + 48);
      core_reset(3 + random_below(12));
      repeat (20) @(posedge core_clk);
      force_offer = 1'b0;
      wait_idle("core_reset during commit");
      close_scenario($sformatf("core reset %0d ring cycles after a commit", offsets[i]), position, position + 48, first_tile);
      position += 48;
    end

    // core reset during staging writes
    configure(1'b0, "core_reset staging A");
    reset_cells(position, position + 48);
    first_tile = tile_count;
    accept_configs = CONFIG_A;
    accept_configs_after_reset = CONFIG_A;
    random_traffic();
    start_stream(position, position + 48);
    hold_stream(position + 16);
    wait (cell_next >= position + 16);
    ring_gap_percent = 50;
    stage_config(1'b1);
    repeat (config_b_count) @(posedge ring_clk);
    release_stream(position + 48);
    core_reset(3);
    ring_flush();
    ring_gap_percent = 0;
    wait_idle("core_reset during staging writes");
    close_scenario("core reset during staging writes", position, position + 48, first_tile);
    check_readback("core_reset staging B");
    commit("core_reset staging B");
    position += 48;
    reset_cells(position, position + 24);
    run_cells("commit of B after the core reset", position, position + 24, CONFIG_B);
    position += 24;

    // core reset with a commit pending
    configure(1'b0, "core_reset pending A");
    reset_cells(position, cell_count);
    first_tile = tile_count;
    accept_configs = CONFIG_EITHER;
    accept_configs_after_reset = CONFIG_B;
    set_traffic(10, 10, 80);
    llr_stall = '{1'b1, 1'b1};
    start_stream(position, cell_count);
    hold_stream(position + 260);
    wait (seen_llr_valid[0] && seen_llr_valid[1]);
    repeat (500) @(posedge core_clk);
    stage_config(1'b1);
    ring_write(COMMIT, 16'h0001);
    ring_write(COMMIT, 16'h0001);
    read_status(status);
    if (status[2:0] != 3'b111)
      fail($sformatf("core_reset: status %h with a commit pending, expected busy, pending and request", status));
    ring_write_ignored(8'h1a, shadow[8'h1a] ^ 16'h0003);
    ring_write_ignored(8'h08, shadow[8'h08] ^ 16'h00f0);
    force_offer = 1'b1;
    release_stream(cell_count);
    core_reset(3 + random_below(8));
    repeat (20) @(posedge core_clk);
    force_offer = 1'b0;
    llr_stall = '{1'b0, 1'b0};
    wait_idle("core_reset with a commit pending");
    check_readback("core_reset pending B");
    build_tables();
    close_scenario("core reset with a commit pending", position, cell_count, first_tile);
  endtask

  // resets in mid-traffic

  task automatic test_resets();
    int first_tile;
    bit same_reset;
    load_case("workload");
    configure(1'b0, "resets");
    accept_configs = CONFIG_A;
    accept_configs_after_reset = CONFIG_A;
    random_traffic();
    foreign_percent = 10;

    // core reset alone
    first_tile = tile_count;
    start_stream(0, 300);
    hold_stream(160);
    wait (cell_next >= 120);
    force_offer = 1'b1;
    force_ready = 1'b1;
    release_stream(300);
    core_reset(3 + random_below(30));
    repeat (12) @(posedge core_clk);
    force_offer = 1'b0;
    force_ready = 1'b0;
    close_scenario("core reset alone in mid-traffic", 0, 300, first_tile);
    $display("core reset alone: %0d stale core priors and %0d stale enhanced priors discarded", prior_discarded[0], prior_discarded[1]);
    if (prior_discarded[0] == 0 || prior_discarded[1] == 0)
      fail("core reset alone: no stale prior was discarded");

    // ring reset alone, with frames in flight
    lost_cells = 0;
    first_tile = tile_count;
    start_stream(300, 600);
    wait (cell_next >= 400);
    for (int i = 0; i < 6; i++)
      ring_write(8'h19 + 8'(i % 3), reset_value(8'h19 + i % 3));
    queue_status_reads(6);
    repeat (5) @(posedge ring_clk);
    ring_reset(3 + random_below(6));
    ring_probe();
    ring_flush();
    check_readback("ring reset alone");
    close_scenario("ring reset alone in mid-traffic", 300, 600, first_tile);
    if (lost_cells != 0)
      fail("ring reset alone: cells were lost");

    // minimum lengths, alone and together
    first_tile = tile_count;
    for (int kind = 0; kind < 3; kind++) begin
      int first;
      first = 600 + kind * 100;
      start_stream(first, first + 100);
      hold_stream(first + 40);
      wait (cell_next >= first + 20);
      force_offer = 1'b1;
      queue_status_reads(4);
      release_stream(first + 100);
      case (kind)
        0: core_reset(3);
        1: ring_reset(3);
        default: begin
          forked = 0;
          fork
            begin
              core_reset(3);
              forked++;
            end
            begin
              ring_reset(3);
              forked++;
            end
          join_none
          wait (forked == 2);
        end
      endcase
      if (kind > 0)
        ring_probe();
      repeat (12) @(posedge core_clk);
      force_offer = 1'b0;
      wait_drain("minimum resets");
    end
    wait_idle("minimum resets");
    check_readback("minimum resets", 8'h04);
    close_scenario("core, ring and both resets at minimum length", 600, 900, first_tile);

    // both resets from configuration B, in either order
    load_case("config_change");
    restore_defaults();
    stage_config(1'b0);
    ring_flush();
    same_reset = 1'b1;
    for (int address = 0; address < 8'h1c; address++)
      if (shadow[address] != reset_value(address))
        same_reset = 1'b0;
    if (!same_reset) begin
      load_case("workload");
      $display("both resets: configuration A of config_change is not the reset set, so workload vectors are used");
    end
    order_check = 1'b0;
    for (int step = 0; step < 8; step++) begin
      int first;
      int core_cycles;
      bit ring_first;
      real delay;
      ring_first = step % 2 == 1;
      first = step * 36;
      core_cycles = ring_first ? 3 : 3 + random_below(30);
      delay = ring_first ? 8.0 * (step / 2) + random_below(400) / 100.0 : random_below(int'(core_cycles * core_period * 100.0)) / 100.0;
      configure(same_reset, "both resets, before");
      reset_cells(first, first + 36);
      first_tile = tile_count;
      accept_configs = same_reset ? CONFIG_B : CONFIG_A;
      accept_configs_after_reset = CONFIG_A;
      start_stream(first, first + 36);
      hold_stream(first + 18);
      wait (cell_next >= first + 10);
      stage_config(1'b1);
      $display("both resets: %s reset first, the other %0.1f ns later, core reset of %0d cycles",
               ring_first ? "ring" : "core", delay, core_cycles);
      force_offer = 1'b1;
      release_stream(first + 36);
      forked = 0;
      fork
        begin
          begin
            if (ring_first)
              #(delay);
            core_reset(core_cycles);
          end
          forked++;
        end
        begin
          begin
            if (!ring_first)
              #(delay);
            ring_reset(3 + random_below(4));
            ring_probe();
          end
          forked++;
        end
      join_none
      wait (forked == 2);
      repeat (12) @(posedge core_clk);
      force_offer = 1'b0;
      ring_flush();
      wait_idle("both resets");
      check_readback("both resets");
      build_tables();
      close_scenario("both resets", first, first + 36, first_tile);
    end
    foreign_percent = 0;
    order_check = 1'b1;
  endtask

  // prior index mismatches

  task automatic test_mismatch();
    logic [15:0] status;
    int first;
    int stop;
    load_case("mismatch");
    configure(1'b0, "mismatch");

    // a warm-up tile keeps the case's priors away from the resynchronisation after reset
    add_directed_cells(8, first, stop);
    run_cells("mismatch warm-up", first, stop, CONFIG_A);

    random_traffic();
    accept_configs = CONFIG_A;
    run_cells("mismatch", 0, cell_count, CONFIG_A);
    if (!expect_mismatch[0] || !expect_mismatch[1])
      fail("mismatch: the vectors carry no wrong prior index on one of the layers");

    commit("mismatch recommit");
    read_status(status);
    if (status[6:5] != 2'b00)
      fail($sformatf("mismatch: status %h, the sticky bits must clear when the core takes a configuration", status));
    $display("mismatch: sticky bits set by the stream and cleared by a commit");
  endtask

  // sustained workload

  task automatic test_workload();
    int first_tile;
    real cycles_per_cell;
    real mean_figure;
    int rate_period_used;
    load_case("workload");
    configure(1'b0, "workload");
    accept_configs = CONFIG_A;
    accept_configs_after_reset = CONFIG_A;
    set_traffic(0, 0, 100);
    first_tile = tile_count;
    @(posedge core_clk);
    rate_period = 50;
    rate_first = 0;
    rate_start = core_cycle + 4;
    rate_period_used = rate_period;
    start_stream(0, cell_count);
    close_scenario("workload", 0, cell_count, first_tile);
    rate_period = 0;
    if (tile_count - first_tile < 6) begin
      fail("workload: fewer than six tiles");
      end_run();
    end

    // the source closes tile k at the cell offered 256 * (k + 1) - 1 periods after the start
    for (int tile = 0; tile < 6; tile++) begin
      longint closed;
      closed = rate_start + longint'(256 * (tile + 1) - 1) * rate_period_used;
      $display("workload: tile %0d, last LLR beat %0d cycles after its last cell was offered", tile + 1, tile_last_cycle[first_tile + tile] - closed);
    end
    cycles_per_cell = real'(tile_last_cycle[first_tile + 5] - tile_last_cycle[first_tile + 1]) / 1024.0;
    mean_figure = real'(tile_cycle_sum[first_tile + 5] / tile_done[first_tile + 5] - tile_cycle_sum[first_tile + 1] / tile_done[first_tile + 1]) / 1024.0;
    $display("workload: mean LLR cycles of tiles 2 and 6 give %0.2f cycles per cell", mean_figure);
    $display("FIGURE cycles_per_cell %0.2f", cycles_per_cell);
    if ($rtoi(cycles_per_cell * 100.0 + 0.5) > 5000)
      fail($sformatf("workload: %0.2f cycles per cell, above the rated 50", cycles_per_cell));
  endtask

  // service order of the lanes under a slow consumer

  task automatic test_order();
    int first_tile;
    int cells;
    load_case("workload");
    configure(1'b0, "order");
    accept_configs = CONFIG_A;
    accept_configs_after_reset = CONFIG_A;
    set_traffic(0, 0, 100);

    // both streams take one beat in every 150 cycles, a third of the rate at which the lanes
    // finish cells, so finished results wait in both lanes for the whole run
    cells = 200;
    tile_length = 40;
    ready_period = 150;
    ready_phase = random_below(ready_period);
    overtake_check = 1'b1;
    first_tile = tile_count;
    start_stream(0, cells);
    close_scenario("order", 0, cells, first_tile);
    overtake_check = 1'b0;
    if (tile_count - first_tile != cells / tile_length)
      fail($sformatf("order: %0d tiles, expected %0d of %0d cells", tile_count - first_tile, cells / tile_length, tile_length));
    tile_length = 0;

    $display("order: ready in cycle %0d of every %0d, worst %s beat of cell %0d (index %0d) overtaken by %0d cells accepted after it",
             ready_phase, ready_period, layer_name[overtaken_worst_layer], overtaken_worst_position,
             cell_words[overtaken_worst_position][111:96], overtaken_max);
    $display("FIGURE overtaken_max %0d", overtaken_max);
    if (overtaken_max > OVERTAKEN_LIMIT)
      fail($sformatf("order: the %s LLR beat of cell %0d left after %0d cells accepted after it, more than %0d (%0d beats over the limit)",
                     layer_name[overtaken_worst_layer], overtaken_worst_position, overtaken_max, OVERTAKEN_LIMIT, overtaken_over_limit));
    ready_period = 0;
  endtask

  // LLR signs of known ML bits

  task automatic test_sign();
    int first;
    int stop;
    load_case("budget_low");
    configure(1'b0, "sign budget_low");
    first_path_check = 1'b1;
    random_traffic();
    run_cells("sign, budget-limited cells", 0, cell_count, CONFIG_A);
    first_path_check = 1'b0;
    $display("sign: %0d used bits of budget-limited cells checked at full scale with the first leaf's sign", first_path_bits);

    restore_defaults();
    ring_flush();
    commit("sign reset configuration");
    add_directed_cells(96, first, stop);
    random_traffic();
    run_cells("sign, directed cells", first, stop, CONFIG_A);
    $display("sign: %0d used bits of directed cells checked, %0d of them at full scale", sign_bits_checked, full_scale_bits);
    if (first_path_bits == 0 || sign_bits_checked == 0 || full_scale_bits == 0)
      fail("sign: no full-scale bit was checked");
  endtask

  // sequence

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if (random_state == 0)
      random_state = 32'h1;
    $display("test %s, seed %0d, core_clk period %0.6f ns", test_name, seed, core_period);
    power_up();
    case (test_name)
      "modulation": test_modulation();
      "partial": test_partial();
      "budget": test_budget();
      "config_change": test_config_change();
      "ring_reset": test_ring_reset();
      "core_reset": test_core_reset();
      "resets": test_resets();
      "mismatch": test_mismatch();
      "workload": test_workload();
      "sign": test_sign();
      "order": test_order();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    $display("%s: %0d core cycles, %0d ring cycles, %0d frames for other nodes, %0d probes after ring resets, %0.1f us simulated",
             test_name, core_cycle, ring_cycle, foreign_frames, probes, $realtime / 1000.0);
    end_run();
  end

  // watchdog
  initial begin
    #(1_500_000.0);
    fail("watchdog: the run did not finish within 1.5 ms of simulated time");
    end_run();
  end

endmodule
