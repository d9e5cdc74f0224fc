package fec_pkg;

  // code and frame
  localparam int FIELD_POLY = 'h11d;
  localparam int WORDS = 255;
  localparam int LANES = 128;
  localparam int TILES = 16;
  localparam int COMPONENTS_PER_TILE = 16;
  localparam int ERASURE_SLOTS = 4;

  // decode pipeline
  localparam int CHIEN_P = 24;
  localparam int CHIEN_CYCLES = (255 + CHIEN_P - 1) / CHIEN_P;
  localparam int ISSUE_INTERVAL = (CHIEN_CYCLES > 4) ? CHIEN_CYCLES : 4;
  localparam int DECODE_FIXED_DEPTH = 10;
  localparam int DECODE_LATENCY = DECODE_FIXED_DEPTH + CHIEN_CYCLES;
  localparam int FLIP_LIST_SIZE = 6;
  localparam int QUEUE_DEPTH = 16;
  localparam int MAX_PASSES = 4;

  // frame schedule, in cycles after the last word is in the input register
  localparam int WINDOW_START = 5;
  localparam int WINDOW = 250;
  localparam int FLIP_READ_START = 255;
  localparam int LATENCY = 260;

endpackage
