package acq_pkg;

  // sizing
  localparam int LANES = 4;
  localparam int BEATS = 128;
  localparam int BLOCKS = 20;
  localparam int MAX_INTERVALS = 64;
  localparam int MIN_INTERVALS = 2;
  localparam int BIN_BITS = 9;
  localparam int KEY_BITS = 18;
  localparam int LIST_DEPTH = 8;

  // fixed latency from the dwell's last accepted beat to the first report beat
  localparam int REPORT_LATENCY = 16;

  // sign bits of one block, 1 means multiply by -1
  localparam int SIGN_PILOT_A = 0;
  localparam int SIGN_PILOT_B = 1;
  localparam int SIGN_DATA_A_H0 = 2;
  localparam int SIGN_DATA_A_H1 = 3;
  localparam int SIGN_DATA_B_H0 = 4;
  localparam int SIGN_DATA_B_H1 = 5;

  typedef struct packed {
    logic valid;
    logic first_block;
    logic last_block;
    logic last_dwell;
    logic first_interval;
    logic second_interval;
    logic [6:0] beat;
    logic [5:0] signs;
  } beat_tag_t;

endpackage
