package tile_pkg;

  // grid and planes
  localparam int GRID_BITS = 6;
  localparam int PLANES = 8;
  localparam int BANKS = 16;
  localparam int BANK_WORDS = 256;
  localparam int COUNT_BITS = 8;
  localparam int LANE_ENTRIES = 16;
  localparam int MAX_HITS = 128;
  localparam int MAX_RINGS = 8;
  localparam int MAX_CANDIDATES = 32;
  localparam int PLANE_CANDIDATES = 8;

  // links
  localparam int LINKS = 8;
  localparam int LANES = 4;
  localparam int LINK_FIFO_WORDS = 512;

  // stream widths
  localparam int HIT_WIDTH = 14;
  localparam int EVENT_WIDTH = 64;
  localparam int CANDIDATE_WIDTH = 57;
  localparam int RESULT_WIDTH = 64;
  localparam int FIFO_WORD_WIDTH = 36;
  localparam int PATTERN_WIDTH = 13;
  localparam int MAP_WIDTH = 13;

  // 8b/10b control characters
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K27_7 = 8'hFB;
  localparam logic [7:0] K29_7 = 8'hFD;

  // core configuration copy
  typedef struct packed {
    logic [7:0] peak_threshold;
    logic [7:0] ring_threshold;
    logic [5:0] strip_width;
    logic [15:0] event_timeout;
    logic [3:0] loss_limit;
    logic [15:0] late_limit;
    logic [15:0] window_low;
    logic [15:0] window_high;
    logic [7:0] stall_test;
    logic spy_enable;
    logic [5:0] rank_band;
    logic [3:0] share_band;
    logic [7:0] report_threshold;
    logic [PLANES*5-1:0] radius;
    logic [PLANES*5-1:0] vote_cycles;
  } core_config_t;

  // register addresses
  localparam logic [31:0] REG_ID = 32'h0000_0000;
  localparam logic [31:0] REG_VERSION = 32'h0000_0001;
  localparam logic [31:0] REG_CONTROL = 32'h0000_0002;
  localparam logic [31:0] REG_STATUS = 32'h0000_0003;
  localparam logic [31:0] REG_PEAK_THRESHOLD = 32'h0000_0010;
  localparam logic [31:0] REG_RING_THRESHOLD = 32'h0000_0011;
  localparam logic [31:0] REG_STRIP_WIDTH = 32'h0000_0012;
  localparam logic [31:0] REG_EVENT_TIMEOUT = 32'h0000_0013;
  localparam logic [31:0] REG_LOSS_LIMIT = 32'h0000_0014;
  localparam logic [31:0] REG_LATE_LIMIT = 32'h0000_0015;
  localparam logic [31:0] REG_HIT_WINDOW = 32'h0000_0016;
  localparam logic [31:0] REG_STALL_TEST = 32'h0000_0017;
  localparam logic [31:0] REG_SPY_CONTROL = 32'h0000_0018;
  localparam logic [31:0] REG_RANK_BAND = 32'h0000_0019;
  localparam logic [31:0] REG_SHARE_BAND = 32'h0000_001A;
  localparam logic [31:0] REG_REPORT_THRESHOLD = 32'h0000_001B;
  localparam logic [31:0] REG_RADIUS = 32'h0000_0020;
  localparam logic [31:0] REG_VOTE_CYCLES = 32'h0000_0028;
  localparam logic [31:0] REG_MDIO_COMMAND = 32'h0000_0030;
  localparam logic [31:0] REG_MDIO_STATUS = 32'h0000_0031;
  localparam logic [31:0] REG_MDIO_COUNT = 32'h0000_0032;
  localparam logic [31:0] REG_REQUEST_DROPS = 32'h0000_0033;
  localparam logic [31:0] REG_LINK_TEST = 32'h0000_0034;
  localparam logic [31:0] REG_RESET_COUNT = 32'h0000_0038;
  localparam logic [31:0] REG_LINK_COUNT = 32'h0000_0100;
  localparam logic [31:0] REG_EVENTS_OUT = 32'h0000_0120;
  localparam logic [31:0] REG_LATE_COUNT = 32'h0000_0121;
  localparam logic [31:0] REG_SPY_GAPS = 32'h0000_0122;
  localparam logic [31:0] REG_RECEIVER_COUNT = 32'h0000_0140;
  localparam logic [31:0] REG_LINK_EYE = 32'h0000_0168;
  localparam logic [31:0] REG_LINK_SCANS = 32'h0000_0170;
  localparam logic [31:0] REG_LINK_DROPS = 32'h0000_0178;
  localparam logic [31:0] REG_TEST_COUNT = 32'h0000_0180;
  localparam logic [31:0] REG_SPY_WRITE = 32'h0000_0200;
  localparam logic [31:0] REG_SPY_READ = 32'h0000_0201;
  localparam logic [31:0] REG_MAP = 32'h0000_1000;
  localparam logic [31:0] REG_PATTERN = 32'h0000_2000;
  localparam logic [31:0] REG_SPY = 32'h0100_0000;

  localparam logic [31:0] TILE_ID = 32'h5249_4348;
  localparam logic [31:0] TILE_VERSION = 32'h0002_0300;

endpackage
