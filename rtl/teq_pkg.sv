package teq_pkg;

  // sizing
  parameter int LANES = 2;

  // burst format
  parameter int SLOT_SYMBOLS = 2048;
  parameter int MAX_SYMBOLS = 6144;
  parameter int PRE_LEN = 32;
  parameter logic [63:0] PRE_PATTERN = 64'h95d4_83a6_086d_1ec5;
  parameter int HISTORY_LEN = 68;

  // equalizer
  parameter int FF_TAPS = 12;
  parameter int FB_TAPS = 4;
  parameter int TAPS = FF_TAPS + FB_TAPS;
  parameter int CURSOR = 8;
  parameter int LMS_DELAY = 4;
  parameter int WINDOW_LEN = FF_TAPS + LMS_DELAY;

  // widths
  parameter int SMP_W = 10;
  parameter int ROT_W = 11;
  parameter int TAP_W = 12;
  parameter int OPD_W = 10;
  parameter int PROD_W = TAP_W + OPD_W + 1;
  parameter int ACC_W = PROD_W + 4;
  parameter int Y_W = 14;
  parameter int U_W = 9;
  parameter int VAR_W = 12;
  parameter int EXT_W = 5;
  parameter int LLR_W = 6;
  parameter int PHASE_W = 16;
  parameter int LOOP_ERR_W = 12;
  parameter int LOOP_FREQ_W = 24;
  parameter int LOOP_PHASE_W = 32;
  parameter int WORD_W = 11;
  parameter int SYM_IDX_W = 13;

  // decision levels, unit of 256 at the equalizer output
  parameter int LEVEL_UNIT = 256;
  parameter int FB_UNIT = 64;

  // carrier loop
  parameter int LOOP_ERR_LIMIT = 1536;
  parameter int LOOP_STAGE_1 = 256;
  parameter int LOOP_STAGE_2 = 1024;
  parameter int LOOP_CENTRE = 16;
  parameter logic [3:0] LOOP_OFF = 4'd15;

  // frequency acquisition, three runs from w0 = 0, +ACQ_STEP and -ACQ_STEP
  parameter int ACQ_LEN = 1024;
  parameter int ACQ_SCORED = 512;
  parameter int ACQ_STEP_W = 7;
  parameter int ACQ_DIST_W = 24;

  // bit deinterleaver, pi(j) = 1021 j mod 4D, written as 4 * 255 + 1
  parameter int INTERLEAVE_STEP = 1021;
  parameter int INTERLEAVE_WORDS = 85;

endpackage
