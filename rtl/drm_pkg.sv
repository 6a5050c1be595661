// Shared types and sizes of the de-rate-matcher
package drm_pkg;

  // Buffer geometry
  localparam int NCB_MAX = 12672;
  localparam int NCB_EFF_MIN = 128;
  localparam int ZC_MAX = 384;
  localparam int E_MAX = 131071;
  localparam int LANES = 16;
  localparam int BANK_LANES = 32;
  localparam int BANKS = 2;
  localparam int BANK_WORDS = 256;
  localparam int STREAMS = 8;

  // Codeblock descriptor, tag in the low bits
  typedef struct packed {
    logic [8:0] zc;
    logic [13:0] filler_len;
    logic [13:0] filler_start;
    logic [13:0] ncb;
    logic [13:0] k0;
    logic [3:0] qm;
    logic [16:0] e;
    logic [7:0] tag;
  } cb_desc_t;

endpackage
