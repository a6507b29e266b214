// Draa-CFE shared constants and types

package cfe_pkg;

  // sizes
  localparam int LANES = 16;
  localparam int PARTS = 8;
  localparam int LANES_PER_PART = 2;
  localparam int WORD_BITS = 64;
  localparam int HALF_FLIT_BITS = 1024;
  localparam int FLIT_BYTES = 256;
  localparam int TLP_DWS = 59;

  // Elastic buffer depth per lane, even, 8 to 24
  localparam int EB_DEPTH = 16;

  // Deskew FIFO entries, and the fill that counts as full for the stall rule.
  // The entries above it take the words of a hold that ends in a stall.
  localparam int DESKEW_DEPTH = 16;
  localparam int DESKEW_FULL = 8;

  // scan chains
  localparam int PART_SCAN_CHAINS = 6;
  localparam int TOP_SCAN_CHAINS = 16;
  localparam int SCAN_CHAINS = PARTS * PART_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // block type on the tap PHY interface
  localparam logic [1:0] BTYPE_IDLE = 2'b00;
  localparam logic [1:0] BTYPE_OS_FIRST = 2'b01;
  localparam logic [1:0] BTYPE_DATA = 2'b10;
  localparam logic [1:0] BTYPE_OS_SECOND = 2'b11;

  // ordered-set identifiers, symbol 0 of the first word
  localparam logic [7:0] OS_ID_SKP = 8'h99;
  localparam logic [7:0] OS_ID_EIEOS = 8'h00;
  localparam logic [7:0] OS_ID_TS1 = 8'h1e;
  localparam logic [7:0] OS_ID_TS2 = 8'h2d;
  localparam logic [7:0] OS_ID_SDS = 8'he1;
  localparam logic [7:0] OS_ID_EIOS = 8'h66;

  // ordered-set event codes towards the top
  localparam logic [2:0] OS_EV_NONE = 3'd0;
  localparam logic [2:0] OS_EV_EIEOS = 3'd1;
  localparam logic [2:0] OS_EV_TS1 = 3'd2;
  localparam logic [2:0] OS_EV_TS2 = 3'd3;
  localparam logic [2:0] OS_EV_SDS = 3'd4;
  localparam logic [2:0] OS_EV_EIOS = 3'd5;

  // scrambler: x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1, seeds by lane number mod 8
  localparam logic [22:0] SCRAMBLER_TAPS = 23'h210125;

  function automatic logic [22:0] scrambler_seed(input int lane);
    case (lane % 8)
      0: return 23'h1dbfbc;
      1: return 23'h0607bb;
      2: return 23'h1ec760;
      3: return 23'h18c0db;
      4: return 23'h010f12;
      5: return 23'h19cfc9;
      6: return 23'h0277ce;
      default: return 23'h1bb807;
    endcase
  endfunction

  // FEC: three interleaved codewords over GF(2^8), x^8 + x^4 + x^3 + x^2 + 1
  localparam logic [8:0] GF_POLY = 9'h11d;
  localparam int CODEWORDS = 3;

  // trace capture: header matching, trigger sequencer and record ring
  localparam int HALF_DWS = HALF_FLIT_BITS / 32;
  localparam int SECOND_HALF_TLP_DWS = TLP_DWS - HALF_DWS;
  localparam int MATCHERS = 4;
  localparam int SEQ_LEVELS = 4;
  localparam int TRACE_BANKS = 16;
  localparam int BANK_ROWS = 128;
  localparam int RING_RECORDS = BANK_ROWS / 2;
  // Cycles by which the status bank writes behind the other banks. The
  // trigger mark of a flit's second half-flit is known just in time for it.
  localparam int STATUS_BANK_DELAY = 4;

endpackage
