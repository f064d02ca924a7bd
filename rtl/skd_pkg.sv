package skd_pkg;

  // filter window size, 7 (planned) or 5
  // The 5x5 derivative sets SKD_KERNEL in its design description, since a
  // package parameter can't be overridden at elaboration.
`ifdef SKD_KERNEL
  parameter int KERNEL = `SKD_KERNEL;
`else
  parameter int KERNEL = 7;
`endif
  parameter int RADIUS = KERNEL / 2;
  parameter int PAIRS = (KERNEL * KERNEL - 1) / 2;

  // datapath latencies in clk cycles
  parameter int TENSOR_LATENCY = 4;
  parameter int STEER_LATENCY = 23;
  parameter int WEIGHTS_LATENCY = 3;
  parameter int ACCUMULATE_LATENCY = 2;
  parameter int NORMALIZE_LATENCY = 7;

  parameter int PIXEL_BITS = 12;
  parameter int MAX_WIDTH = 4096;
  parameter int WORD_PIXELS = 10;
  parameter int LINE_WORDS = 410;
  parameter int LINES = 6;

  // configuration defaults
  parameter logic [12:0] DEFAULT_WIDTH = 13'd4096;
  parameter logic [11:0] DEFAULT_HEIGHT = 12'd2160;
  parameter logic [5:0] DEFAULT_STRENGTH = 6'd16;
  parameter logic [5:0] DEFAULT_CLAMP = 6'd48;
  parameter logic [11:0] DEFAULT_EPS = 12'd16;

  typedef struct packed {
    logic [11:0] eps;
    logic [5:0] clamp;
    logic [5:0] strength;
    logic [11:0] height;
    logic [12:0] width;
  } config_t;

  typedef struct packed {
    logic [10:0] frame_count;
    logic excess_lines;
    logic early_sof;
    logic long_line;
    logic short_line;
  } status_t;

  parameter config_t DEFAULT_CONFIG = '{
    eps: DEFAULT_EPS,
    clamp: DEFAULT_CLAMP,
    strength: DEFAULT_STRENGTH,
    height: DEFAULT_HEIGHT,
    width: DEFAULT_WIDTH
  };

endpackage
