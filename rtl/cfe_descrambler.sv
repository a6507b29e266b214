// Parallel lane descrambler, 64 bits per cycle
//
// The 23-bit Galois LFSR is unrolled over a whole word: each keystream bit and each state bit 64 steps
// on is an XOR of state bits, with masks computed at elaboration from the serial definition. Data words
// are descrambled in full. SKP holds the LFSR, EIEOS reseeds it after its second word, and every other
// ordered set advances it, with symbols 1 to 13 of TS1 and TS2 descrambled. After a reset the LFSR is
// out of step with the transmitter's until the first EIEOS reseeds it, so until then only EIEOS words
// pass and out_of_step stays high.

module cfe_descrambler
  import cfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  lane_number,
  input  logic        in_valid,
  input  logic [1:0]  in_btype,
  input  logic [63:0] in_data,
  output logic        out_valid,
  output logic [1:0]  out_btype,
  output logic [2:0]  out_event,
  output logic [63:0] out_data,
  output logic        out_of_step
);

  typedef logic [63:0][22:0] key_masks_t;
  typedef logic [22:0][22:0] state_masks_t;

  // keystream bit i = XOR of the state bits in KEY_MASKS[i]
  function automatic key_masks_t make_key_masks();
    key_masks_t masks;
    logic [22:0] state;
    logic out_bit;
    masks = '0;
    for (int b = 0; b < 23; b++) begin
      state = 23'd1 << b;
      for (int i = 0; i < 64; i++) begin
        out_bit = state[22];
        masks[i][b] = out_bit;
        state = {state[21:0], 1'b0} ^ (out_bit ? SCRAMBLER_TAPS : 23'd0);
      end
    end
    return masks;
  endfunction

  // state bit r after 64 steps = XOR of the state bits in ADVANCE_MASKS[r]
  function automatic state_masks_t make_advance_masks();
    state_masks_t masks;
    logic [22:0] state;
    masks = '0;
    for (int b = 0; b < 23; b++) begin
      state = 23'd1 << b;
      for (int i = 0; i < 64; i++) begin
        state = {state[21:0], 1'b0} ^ (state[22] ? SCRAMBLER_TAPS : 23'd0);
      end
      for (int r = 0; r < 23; r++) begin
        masks[r][b] = state[r];
      end
    end
    return masks;
  endfunction

  localparam key_masks_t KEY_MASKS = make_key_masks();
  localparam state_masks_t ADVANCE_MASKS = make_advance_masks();

  // ordered-set kinds as far as the LFSR is concerned
  localparam logic [1:0] KIND_SKP = 2'd0;
  localparam logic [1:0] KIND_EIEOS = 2'd1;
  localparam logic [1:0] KIND_TRAINING = 2'd2;
  localparam logic [1:0] KIND_OTHER = 2'd3;

  logic [22:0] lfsr_q;
  logic [22:0] lfsr_next;
  logic [22:0] lfsr_advanced;
  logic [22:0] seed;
  logic [63:0] keystream;
  logic [63:0] descramble_mask;
  logic [1:0]  first_kind;
  logic [1:0]  os_kind_q;
  logic [1:0]  word_kind;
  logic        word_is_first;
  logic [2:0]  first_event;
  logic        word_is_eieos;
  logic        reseed;

  assign seed = scrambler_seed(int'(lane_number));

  // unrolled LFSR
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      keystream[i] = ^(lfsr_q & KEY_MASKS[i]);
    end
    for (int r = 0; r < 23; r++) begin
      lfsr_advanced[r] = ^(lfsr_q & ADVANCE_MASKS[r]);
    end
  end

  // Kind and event type come from symbol 0, which is never scrambled. A second word takes the kind
  // recorded from its first word.
  always_comb begin
    case (in_data[7:0])
      OS_ID_SKP: first_kind = KIND_SKP;
      OS_ID_EIEOS: first_kind = KIND_EIEOS;
      OS_ID_TS1: first_kind = KIND_TRAINING;
      OS_ID_TS2: first_kind = KIND_TRAINING;
      default: first_kind = KIND_OTHER;
    endcase
  end

  always_comb begin
    case (in_data[7:0])
      OS_ID_EIEOS: first_event = OS_EV_EIEOS;
      OS_ID_TS1: first_event = OS_EV_TS1;
      OS_ID_TS2: first_event = OS_EV_TS2;
      OS_ID_SDS: first_event = OS_EV_SDS;
      OS_ID_EIOS: first_event = OS_EV_EIOS;
      default: first_event = OS_EV_NONE;
    endcase
  end

  assign word_is_first = (in_btype == BTYPE_OS_FIRST);
  assign word_kind = word_is_first ? first_kind : os_kind_q;
  assign word_is_eieos = (in_btype == BTYPE_OS_FIRST || in_btype == BTYPE_OS_SECOND) && (word_kind == KIND_EIEOS);
  assign reseed = in_valid && (in_btype == BTYPE_OS_SECOND) && (word_kind == KIND_EIEOS);

  // LFSR step and descramble mask per word
  always_comb begin
    lfsr_next = lfsr_q;
    descramble_mask = '0;
    if (in_valid) begin
      if (in_btype == BTYPE_DATA) begin
        lfsr_next = lfsr_advanced;
        descramble_mask = '1;
      end else if (in_btype != BTYPE_IDLE) begin
        case (word_kind)
          KIND_SKP: lfsr_next = lfsr_q;
          KIND_EIEOS: lfsr_next = word_is_first ? lfsr_q : seed;
          KIND_TRAINING: begin
            lfsr_next = lfsr_advanced;
            descramble_mask = word_is_first ? {{56{1'b1}}, 8'h00} : {16'h0000, {48{1'b1}}};
          end
          default: lfsr_next = lfsr_advanced;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lfsr_q <= seed;
      os_kind_q <= KIND_OTHER;
      out_valid <= 1'b0;
      out_of_step <= 1'b1;
    end else begin
      lfsr_q <= lfsr_next;
      if (in_valid && word_is_first) begin
        os_kind_q <= first_kind;
      end
      out_valid <= in_valid && (in_btype != BTYPE_IDLE) && (!out_of_step || word_is_eieos);
      if (reseed) begin
        out_of_step <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    out_btype <= in_btype;
    out_event <= word_is_first ? first_event : OS_EV_NONE;
    out_data <= in_data ^ (keystream & descramble_mask);
  end

endmodule
