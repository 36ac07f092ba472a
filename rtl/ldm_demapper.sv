module ldm_demapper
  import ldm_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         s_cell_tvalid,
  input  logic         s_cell_tlast,
  input  logic [111:0] s_cell_tdata,
  output logic         s_cell_tready,

  input  logic         s_prior_core_tvalid,
  input  logic [63:0]  s_prior_core_tdata,
  output logic         s_prior_core_tready,

  input  logic         s_prior_enh_tvalid,
  input  logic [87:0]  s_prior_enh_tdata,
  output logic         s_prior_enh_tready,

  output logic         m_llr_core_tvalid,
  output logic [79:0]  m_llr_core_tdata,
  input  logic         m_llr_core_tready,

  output logic         m_llr_enh_tvalid,
  output logic [111:0] m_llr_enh_tdata,
  input  logic         m_llr_enh_tready,

  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic                   core_port_reset;
  logic                   core_reset;
  logic                   ring_port_reset;
  logic                   ring_reset;

  logic                   fill_room;
  logic                   next_free;
  logic [8:0]             fill_cells;
  logic                   cell_write;
  logic                   cell_close;
  logic [63:0]            vector_word;
  logic [63:0]            channel_word;
  logic [INDEX_WIDTH-1:0] first_index;

  logic [1:0]             bank_open;
  logic [1:0]             bank_closed;
  logic [1:0][8:0]        bank_cells;
  logic [1:0]             core_complete;
  logic [1:0]             enh_complete;
  logic                   core_write;
  logic                   core_bank;
  logic [7:0]             core_position;
  logic                   core_done;
  logic [63:0]            core_word;
  logic                   enh_write;
  logic                   enh_bank;
  logic [7:0]             enh_position;
  logic                   enh_done;
  logic [87:0]            enh_word;

  logic                   search_ready;
  logic [8:0]             search_cells;
  logic                   tile_start;
  logic                   tile_release;
  logic                   read;
  logic [7:0]             read_position;
  logic [63:0]            vector_data;
  logic [47:0]            channel_data;
  logic [63:0]            core_data;
  logic [87:0]            enh_data;

  logic [LANES-1:0]       context_valid;
  logic [LANES-1:0]       context_ready;
  cell_context_t [LANES-1:0] context_out;
  logic [LANES-1:0]       result_valid;
  logic [LANES-1:0][RESULT_COPIES-1:0] result_valid_copy;
  logic [LANES-1:0]       result_ready;
  cell_result_t [LANES-1:0] result_out;
  logic [LANES-1:0]       lane_idle;
  logic                   llr_idle;

  logic [409:0]           committed;
  logic                   request;
  logic                   acknowledge_sync;
  logic                   configured_sync;
  logic [1:0]             mismatch_sync;
  logic [1:0]             mismatch;
  logic                   mismatch_clear;
  logic                   hold_dispatch;
  logic                   drained;
  logic                   load;
  logic                   build;
  logic                   build_done;
  logic                   configured;
  search_config_t         search_config;

  // resets
  reset_sync core_resets (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .port_reset (core_port_reset),
    .reset      (core_reset)
  );

  reset_sync ring_resets (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .port_reset (ring_port_reset),
    .reset      (ring_reset)
  );

  // ingress
  cell_ingress cells (
    .clk           (core_clk),
    .reset         (core_reset),
    .port_reset    (core_port_reset),
    .s_cell_tvalid (s_cell_tvalid),
    .s_cell_tlast  (s_cell_tlast),
    .s_cell_tdata  (s_cell_tdata),
    .s_cell_tready (s_cell_tready),
    .fill_room     (fill_room),
    .next_free     (next_free),
    .fill_cells    (fill_cells),
    .cell_write    (cell_write),
    .cell_close    (cell_close),
    .vector_word   (vector_word),
    .channel_word  (channel_word),
    .first_index   (first_index)
  );

  prior_ingress #(
    .PRIORS (CORE_BITS)
  ) core_priors (
    .clk            (core_clk),
    .reset          (core_reset),
    .port_reset     (core_port_reset),
    .s_prior_tvalid (s_prior_core_tvalid),
    .s_prior_tdata  (s_prior_core_tdata),
    .s_prior_tready (s_prior_core_tready),
    .first_index    (first_index),
    .bank_open      (bank_open),
    .bank_closed    (bank_closed),
    .bank_cells     (bank_cells),
    .bank_done      (core_complete),
    .prior_write    (core_write),
    .prior_bank     (core_bank),
    .prior_position (core_position),
    .prior_done     (core_done),
    .prior_word     (core_word)
  );

  prior_ingress #(
    .PRIORS (ENH_BITS)
  ) enh_priors (
    .clk            (core_clk),
    .reset          (core_reset),
    .port_reset     (core_port_reset),
    .s_prior_tvalid (s_prior_enh_tvalid),
    .s_prior_tdata  (s_prior_enh_tdata),
    .s_prior_tready (s_prior_enh_tready),
    .first_index    (first_index),
    .bank_open      (bank_open),
    .bank_closed    (bank_closed),
    .bank_cells     (bank_cells),
    .bank_done      (enh_complete),
    .prior_write    (enh_write),
    .prior_bank     (enh_bank),
    .prior_position (enh_position),
    .prior_done     (enh_done),
    .prior_word     (enh_word)
  );

  // tiles
  tile_store tiles (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .fill_room     (fill_room),
    .next_free     (next_free),
    .fill_cells    (fill_cells),
    .cell_write    (cell_write),
    .cell_close    (cell_close),
    .vector_word   (vector_word),
    .channel_word  (channel_word),
    .bank_open     (bank_open),
    .bank_closed   (bank_closed),
    .bank_cells    (bank_cells),
    .core_complete (core_complete),
    .enh_complete  (enh_complete),
    .core_write    (core_write),
    .core_bank     (core_bank),
    .core_position (core_position),
    .core_done     (core_done),
    .core_word     (core_word),
    .enh_write     (enh_write),
    .enh_bank      (enh_bank),
    .enh_position  (enh_position),
    .enh_done      (enh_done),
    .enh_word      (enh_word),
    .search_ready  (search_ready),
    .search_cells  (search_cells),
    .tile_start    (tile_start),
    .tile_release  (tile_release),
    .read          (read),
    .read_position (read_position),
    .vector_data   (vector_data),
    .channel_data  (channel_data),
    .core_data     (core_data),
    .enh_data      (enh_data)
  );

  tile_dispatcher dispatcher (
    .clk            (core_clk),
    .reset          (core_reset),
    .search_ready   (search_ready),
    .search_cells   (search_cells),
    .tile_start     (tile_start),
    .tile_release   (tile_release),
    .read           (read),
    .read_position  (read_position),
    .vector_data    (vector_data),
    .channel_data   (channel_data),
    .core_data      (core_data),
    .enh_data       (enh_data),
    .context_valid  (context_valid),
    .context_ready  (context_ready),
    .context_out    (context_out),
    .lane_idle      (lane_idle),
    .llr_idle       (llr_idle),
    .configured     (configured),
    .hold_dispatch  (hold_dispatch),
    .drained        (drained),
    .mismatch_clear (mismatch_clear),
    .mismatch       (mismatch)
  );

  // search
  for (genvar l = 0; l < LANES; l++) begin : lanes
    search_lane lane (
      .clk           (core_clk),
      .reset         (core_reset),
      .scan_en       (scan_en),
      .search_config (search_config),
      .context_valid (context_valid[l]),
      .context_ready (context_ready[l]),
      .context_in    (context_out[l]),
      .result_valid  (result_valid[l]),
      .result_valid_copy (result_valid_copy[l]),
      .result_ready  (result_ready[l]),
      .result_out    (result_out[l]),
      .idle          (lane_idle[l])
    );
  end

  // llr streams
  llr_unit llr_output (
    .clk               (core_clk),
    .reset             (core_reset),
    .port_reset        (core_port_reset),
    .scan_en           (scan_en),
    .scale             (search_config.scale),
    .core16            (search_config.core16),
    .enh64             (search_config.enh64),
    .result_valid      (result_valid),
    .result_valid_copy (result_valid_copy),
    .result_ready      (result_ready),
    .result_in         (result_out),
    .m_llr_core_tvalid (m_llr_core_tvalid),
    .m_llr_core_tdata  (m_llr_core_tdata),
    .m_llr_core_tready (m_llr_core_tready),
    .m_llr_enh_tvalid  (m_llr_enh_tvalid),
    .m_llr_enh_tdata   (m_llr_enh_tdata),
    .m_llr_enh_tready  (m_llr_enh_tready),
    .idle              (llr_idle)
  );

  // configuration
  ring_node ring (
    .clk              (ring_clk),
    .reset            (ring_reset),
    .port_reset       (ring_port_reset),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .committed        (committed),
    .request          (request),
    .acknowledge_sync (acknowledge_sync),
    .configured_sync  (configured_sync),
    .mismatch_sync    (mismatch_sync)
  );

  config_sync handshake (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .ring_clk         (ring_clk),
    .request          (request),
    .acknowledge_sync (acknowledge_sync),
    .configured_sync  (configured_sync),
    .mismatch_sync    (mismatch_sync),
    .mismatch         (mismatch),
    .mismatch_clear   (mismatch_clear),
    .hold_dispatch    (hold_dispatch),
    .drained          (drained),
    .load             (load),
    .build            (build),
    .build_done       (build_done),
    .configured       (configured)
  );

  level_table levels (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .committed     (committed),
    .load          (load),
    .build         (build),
    .build_done    (build_done),
    .search_config (search_config)
  );

  // scan is stitched in the layout
  assign scan_out = 16'h0000;

endmodule
