// Shared sizes and token codes of the thread-trace unit.
package ttu_pkg;

  // SIZES
  localparam int NUM_SIMD      = 4;
  localparam int WINDOW_DEPTH  = 14;   // range 8 to 14, set from the first synthesis
  localparam int EVENT_W       = 48;
  localparam int TOKEN_W       = 64;
  localparam int TIME_W        = 48;
  localparam int LEN_W         = 3;    // token bytes minus one
  localparam int WORD_W        = 128;
  localparam int BUF_WORDS     = 512;
  localparam int PTR_W         = 10;   // word index and wrap bit
  localparam int DELTA_LONG_MAX = 2047;
  localparam int ANCHOR_AT     = 1920;

  // TOKEN FORMS (byte 0 bits 5:3)
  localparam logic [2:0] FORM_SYS    = 3'd0;  // PAD, ANCHOR, LOSS by low bits
  localparam logic [2:0] FORM_REPEAT = 3'd1;
  localparam logic [2:0] FORM_STEP   = 3'd2;
  localparam logic [2:0] FORM_MED3   = 3'd3;
  localparam logic [2:0] FORM_MED4   = 3'd4;
  localparam logic [2:0] FORM_MED5   = 3'd5;
  localparam logic [2:0] FORM_LONG   = 3'd6;
  localparam logic [2:0] FORM_TIME   = 3'd7;

  // SYSTEM TOKEN KINDS (byte 0 bits 2:0 with FORM_SYS)
  localparam logic [2:0] SYS_PAD     = 3'd0;
  localparam logic [2:0] SYS_ANCHOR  = 3'd1;
  localparam logic [2:0] SYS_LOSS    = 3'd2;

endpackage
