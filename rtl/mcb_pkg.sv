// Nardoo-MCB shared sizes and types
package mcb_pkg;

  // carriers and buffer
  localparam int CARRIERS = 8;
  localparam int BANKS = 8;
  localparam int LINE_BYTES = 16;
  localparam int LINES = 1024;
  localparam int LINE_AW = 10;
  localparam int BYTE_AW = 14;
  localparam int ROW_AW = 7;

  // fragments
  localparam int SEQ_W = 14;
  localparam int LEN_W = 16;
  localparam int MAX_FRAG_PAYLOAD = 512;
  localparam int TAG_W = 4;

  // frames and credits
  localparam int PROFILE_W = 5;
  localparam int BEATS_W = 12;
  localparam int MIN_FRAME_BEATS = 64;
  localparam int MAX_FRAME_BEATS = 2048;
  localparam int CREDIT_W = 16;

  // descriptor queue
  localparam int DESCS = 64;
  localparam int DESC_AW = 6;
  localparam int PKT_LEN_W = 14;

  // read path latency from grant to data at the engine
  localparam int READ_LATENCY = 3;

  // fragment header fields
  localparam int HDR_SEQ_LSB = 18;
  localparam int HDR_FIRST_BIT = 17;
  localparam int HDR_LAST_BIT = 16;

  // restart mark: first flag set, length zero, sequence zero
  localparam logic [31:0] RESTART_HEADER = 32'h0002_0000;

  typedef struct packed {
    logic [SEQ_W-1:0] seq;
    logic first;
    logic last;
    logic [LEN_W-1:0] len;
    logic [BYTE_AW-1:0] addr;
    logic [TAG_W-1:0] tag;
  } frag_t;

  typedef struct packed {
    logic [2:0] carrier;
    logic [BEATS_W-1:0] beats;
    logic restart;
  } frame_t;

  function automatic logic [31:0] frag_header(frag_t frag);
    frag_header = {frag.seq, frag.first, frag.last, frag.len};
  endfunction

endpackage
