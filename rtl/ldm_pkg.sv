package ldm_pkg;

  // sizing
  localparam int LANES = 2;
  localparam int SLOTS = 6;
  localparam int MAX_BUDGET = 50 * LANES;
  localparam int TILE_CELLS = 256;

  // formats
  localparam int SAMPLE_WIDTH = 12;
  localparam int TARGET_WIDTH = 14;
  localparam int CENTRE_WIDTH = 13;
  localparam int RECIP_WIDTH = 16;
  localparam int METRIC_WIDTH = 16;
  localparam int PRIOR_WIDTH = 6;
  localparam int LLR_WIDTH = 8;
  localparam int INDEX_WIDTH = 16;
  localparam int HYP_BITS = 20;
  // copies of a lane's result valid register: one for each hypothesis bit's operands and one for the rest
  localparam int RESULT_COPIES = HYP_BITS + 1;
  localparam int TABLE_LEVELS = 32;
  localparam int LABEL_WIDTH = 5;
  localparam int CORE_BITS = 8;
  localparam int ENH_BITS = 12;

  // register ring
  localparam logic [6:0] RING_NODE_ADDRESS = 7'h2a;
  localparam logic [15:0] RING_IDENTIFICATION = 16'h4a44;

  typedef logic signed [SAMPLE_WIDTH-1:0] sample_t;
  typedef logic [METRIC_WIDTH-1:0] metric_t;

  // configuration in force in the core
  typedef struct packed {
    logic [TABLE_LEVELS-1:0][SAMPLE_WIDTH-1:0] value_i;
    logic [TABLE_LEVELS-1:0][LABEL_WIDTH-1:0] label_i;
    logic [TABLE_LEVELS-2:0][SAMPLE_WIDTH-1:0] midpoint_i;
    logic [TABLE_LEVELS-1:0][SAMPLE_WIDTH-1:0] value_q;
    logic [TABLE_LEVELS-1:0][LABEL_WIDTH-1:0] label_q;
    logic [TABLE_LEVELS-2:0][SAMPLE_WIDTH-1:0] midpoint_q;
    logic [5:0] levels;
    logic core16;
    logic enh64;
    logic [2:0] scale;
    logic [6:0] budget;
  } search_config_t;

  // one cell as loaded into a lane slot
  typedef struct packed {
    logic [INDEX_WIDTH-1:0] index;
    logic [ENH_BITS-1:0][PRIOR_WIDTH-1:0] prior_enh;
    logic [CORE_BITS-1:0][PRIOR_WIDTH-1:0] prior_core;
    logic [RECIP_WIDTH-1:0] recip22;
    logic [RECIP_WIDTH-1:0] recip11;
    logic [SAMPLE_WIDTH-1:0] r12i;
    logic [SAMPLE_WIDTH-1:0] r12r;
    logic [SAMPLE_WIDTH-1:0] r22;
    logic [SAMPLE_WIDTH-1:0] r11;
    logic [SAMPLE_WIDTH-1:0] y2q;
    logic [SAMPLE_WIDTH-1:0] y2i;
    logic [SAMPLE_WIDTH-1:0] y1q;
    logic [SAMPLE_WIDTH-1:0] y1i;
  } cell_context_t;

  // one finished cell
  typedef struct packed {
    logic [INDEX_WIDTH-1:0] index;
    logic [ENH_BITS-1:0][PRIOR_WIDTH-1:0] prior_enh;
    logic [CORE_BITS-1:0][PRIOR_WIDTH-1:0] prior_core;
    logic [HYP_BITS-1:0] ml_bits;
    logic [HYP_BITS-1:0] found;
    logic [HYP_BITS-1:0][METRIC_WIDTH-1:0] minimum;
    logic [METRIC_WIDTH-1:0] ml_metric;
  } cell_result_t;

endpackage
