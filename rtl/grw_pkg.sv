// ----------------------------------------------------------------------------
// grw_pkg.sv    Shared widths, codes and packet descriptor
// ----------------------------------------------------------------------------

package grw_pkg;

  // Stream widths
  localparam int DATA_W      = 512;
  localparam int KEEP_W      = 64;
  localparam int USER_W      = 128;
  localparam int COUNT_W     = 7;
  localparam int BEAT_WORDS  = 16;
  localparam int SCAN_CHAINS = 32;

  // Sideband fields
  localparam int USER_APPEND   = 102;
  localparam int USER_TMPL_LSB = 96;

  // Frames in the header path, each with a descriptor slot
  localparam int HEADER_SLOTS  = 6;

  // Cycles from the staging of a table command to its access, long enough
  // for the request synchronizer to show a request that fell at the staging
  localparam int COMMAND_SETTLE = 4;

  // Option limits
  localparam int MAX_OPTIONS   = 32;
  localparam int MAX_OPT_WORDS = 63;

  // View words 13 to 31 of a frame's first chunk, which can hold option words
  localparam int FIRST_OPTION_WORDS = 19;

  // Frame outcome
  localparam logic [1:0] KIND_GENEVE     = 2'd0;
  localparam logic [1:0] KIND_NOT_GENEVE = 2'd1;
  localparam logic [1:0] KIND_ERROR      = 2'd2;

  // Per-word edit code
  localparam logic [1:0] CODE_KEEP      = 2'd0;
  localparam logic [1:0] CODE_DELETE    = 2'd1;
  localparam logic [1:0] CODE_OVERWRITE = 2'd2;

  // Rule actions
  localparam logic [1:0] ACTION_KEEP      = 2'd0;
  localparam logic [1:0] ACTION_DELETE    = 2'd1;
  localparam logic [1:0] ACTION_OVERWRITE = 2'd2;

  // Power sequencer states
  localparam logic [3:0] STATE_OFF          = 4'd0;
  localparam logic [3:0] STATE_WAKE         = 4'd1;
  localparam logic [3:0] STATE_RESET_UP     = 4'd2;
  localparam logic [3:0] STATE_ISOLATED_ON  = 4'd3;
  localparam logic [3:0] STATE_BYPASS_DRAIN = 4'd4;
  localparam logic [3:0] STATE_ON           = 4'd5;
  localparam logic [3:0] STATE_DRAIN        = 4'd6;
  localparam logic [3:0] STATE_ISOLATE      = 4'd7;
  localparam logic [3:0] STATE_RESET_DOWN   = 4'd8;
  localparam logic [3:0] STATE_CLOCK_OFF    = 4'd9;
  localparam logic [3:0] STATE_REQUEST      = 4'd10;

  // Packet descriptor, action stage to length and edit
  typedef struct packed {
    logic [1:0]          kind;
    logic                ipv6;
    logic [1:0]          vlans;
    logic [4:0]          opt_start;
    logic [5:0]          old_len;
    logic [5:0]          new_len;
    logic [63:0][3:0]    code;
    logic [FIRST_OPTION_WORDS-1:0][2:0] first_control;
    logic [FIRST_OPTION_WORDS-1:0][4:0] first_shift;
    logic [4:0]          first_deleted;
    logic                append;
    logic [5:0]          tmpl_row;
    logic [3:0]          tmpl_len;
    logic [15:0]         opt_csum;
    logic [15:0]         tmpl_sum;
    logic [15:0]         ip_len;
    logic [15:0]         ip_csum;
    logic [15:0]         udp_len;
    logic [15:0]         udp_csum;
    logic [15:0]         gw0;
    logic [USER_W-1:0]   user;
    logic                taken;
  } descriptor_t;

  // Header path beat control, parser to action
  typedef struct packed {
    logic                valid;
    logic                first;
    logic                complete;
    logic [1:0]          kind;
    logic [2:0]          slot;
    logic [2:0]          beat;
    logic [4:0]          opt_start;
    logic [6:0]          opt_end;
    logic [15:0]         area;
    logic                walk_error;
    logic                last_pass;
  } header_beat_t;

endpackage
