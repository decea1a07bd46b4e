// Shared constants of the header processing engine.
package hpe_pkg;

  // SCHEDULE OFFSETS (cycles from the first beat's handshake)
  localparam int OFF_HDR_START = 1;     // first beat in the ingress register
  localparam int OFF_RECORD    = 9;     // header record from ingress
  localparam int OFF_WALK      = 7;     // parse-graph fetch of entry 0
  localparam int OFF_STEP0     = 10;    // extraction step 0
  localparam int STEPS         = 24;
  localparam int OFF_TAKE      = 14;    // core takes the packet (f)
  localparam int OFF_RUN       = 38;    // program start
  localparam int OFF_DEADLINE  = 141;   // f + 127
  localparam int OFF_DB_READ   = 144;   // delay-buffer read of beat 0
  localparam int OFF_EDIT      = 149;   // edit-program fetch 0
  localparam int EDIT_FETCHES  = 24;
  localparam int OFF_OUT       = 191;   // output register loads beat 0
  localparam int LATENCY       = 192;   // first beat in to first beat out

  // FLOW-TABLE OPERATIONS
  localparam logic [2:0] FT_READ   = 3'd0;
  localparam logic [2:0] FT_LREAD  = 3'd1;
  localparam logic [2:0] FT_WRITE  = 3'd2;
  localparam logic [2:0] FT_UWRITE = 3'd3;
  localparam logic [2:0] FT_UNLOCK = 3'd4;

  // OUT_META STATUS BITS
  localparam int MB_HDR_TRUNC    = 56;
  localparam int MB_HDR_LONG     = 57;
  localparam int MB_PARSE_SHORT  = 58;
  localparam int MB_PARSE_CUT    = 59;
  localparam int MB_CORE_TIMEOUT = 60;
  localparam int MB_CORE_FAULT   = 61;
  localparam int MB_EDIT_CUT     = 62;
  localparam int MB_EDIT_SKIP    = 63;

  // CONFIGURATION ADDRESS MAP
  localparam logic [15:0] CFG_CTRL    = 16'h0000;
  localparam logic [15:0] CFG_STATUS  = 16'h0004;
  localparam logic [15:0] CFG_INFO    = 16'h0008;
  localparam logic [15:0] CFG_HDR_IN  = 16'h000C;
  localparam logic [15:0] CFG_HDR_OUT = 16'h0010;
  localparam logic [15:0] CFG_PARSE   = 16'h1000;   // 0x1000-0x13FF
  localparam logic [15:0] CFG_EDIT    = 16'h2000;   // 0x2000-0x23FF
  localparam logic [15:0] CFG_CORE    = 16'h4000;   // + 0x800 per core
  localparam logic [15:0] CFG_FLOW    = 16'h8000;   // 0x8000-0xFFFF

  // Older-than on 8-bit packet numbers, valid for packets less than 128 apart.
  function automatic logic pkt_older(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] diff;
    diff = b - a;
    return (diff != 8'd0) && !diff[7];
  endfunction

endpackage
