// Page decode cluster package

package pdc_pkg;

  // Sizing
  localparam int ROW_LANES = 4;
  localparam int DECODERS = 8;

  // Link and lane widths
  localparam int LINK_BITS = 128;
  localparam int VALUE_BITS = 64;
  localparam int LANE_SLOTS = 4;
  localparam int LANE_BITS = LANE_SLOTS * VALUE_BITS;

  // Page buffer and link credits
  localparam int BUFFER_WORDS = 256;
  localparam int LINK_CREDITS = 256;

  // Issue credit pools inside the decoder
  localparam int GATHER_QUEUE_GROUPS = 8;
  localparam int LANE_FIFO_GROUPS = 12;

  // Top staging FIFO and its credits to the decoder
  localparam int STAGE_ENTRIES = 6;

  // Dictionary
  localparam int DICT_ENTRIES = 1024;
  localparam int DICT_BANKS = 4;
  localparam int DICT_INDEX_BITS = 10;

  // Reset pipeline depth after the synchronizer, partition input stage included
  localparam int RESET_PIPE_STAGES = 3;

  // Scan chains
  localparam int DECODER_SCAN_CHAINS = 4;
  localparam int CLUSTER_SCAN_CHAINS = 16;

  // Page kinds (header byte 0)
  typedef enum logic [7:0] {
    KIND_PLAIN       = 8'd0,
    KIND_DICTIONARY  = 8'd1,
    KIND_HYBRID      = 8'd2,
    KIND_HYBRID_DICT = 8'd3,
    KIND_DELTA       = 8'd4
  } page_kind_t;

  // Error codes (stat_error_code)
  typedef enum logic [3:0] {
    ERR_NONE     = 4'd0,
    ERR_KIND     = 4'd1,
    ERR_WIDTH    = 4'd2,
    ERR_COUNT    = 4'd3,
    ERR_VARINT   = 4'd4,
    ERR_OVERRUN  = 4'd5,
    ERR_BLOCK    = 4'd6
  } error_code_t;

  // Group kinds between the decode core and the lane output
  typedef enum logic [2:0] {
    GROUP_VALUE       = 3'd0,
    GROUP_DELTA_FIRST = 3'd1,
    GROUP_DELTA       = 3'd2,
    GROUP_INDEX       = 3'd3,
    GROUP_DICT_WRITE  = 3'd4,
    GROUP_ERROR       = 3'd5
  } group_kind_t;

  // One issue group
  typedef struct packed {
    group_kind_t kind;
    logic [2:0] count;
    logic last;
    logic [DICT_INDEX_BITS-1:0] dict_base;
    logic [VALUE_BITS-1:0] min_delta;
    logic [LANE_SLOTS-1:0][VALUE_BITS-1:0] field;
  } group_t;

endpackage
