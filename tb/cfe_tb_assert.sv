`timescale 1ns / 1ps

// Checks on the signals of three units that the ports cannot show, bound in for our own builds only

// FEC combine: a flit misses a share when a partition holding a lane below the flit's width gave
// none with its last word. Partition P holds lanes 2P and 2P+1.
module cfe_tb_combine_check
  import cfe_pkg::*;
(
  input logic             clk,
  input logic             rst_n,
  input logic             flit_last,
  input logic [2:0]       flit_width,
  input logic [PARTS-1:0] rx_syn_valid,
  input logic             shares_missing
);

  logic             last_q = 1'b0;
  logic [2:0]       width_q;
  logic [PARTS-1:0] shares_q;

  always_ff @(posedge clk) begin
    if (rst_n && last_q) begin
      share_of_every_partition_below_width: assert (shares_missing == |(holding(width_q) & ~shares_q))
        else $error("flit of width code %0d with shares %02h counted as %0s", width_q, shares_q,
                    shares_missing ? "missing a share" : "complete");
    end
    last_q <= rst_n && flit_last;
    width_q <= flit_width;
    shares_q <= rx_syn_valid;
  end

  function automatic logic [PARTS-1:0] holding(input logic [2:0] width_code);
    for (int part = 0; part < PARTS; part++) begin
      holding[part] = 2 * part < (1 << width_code);
    end
  endfunction

endmodule

// Register block: a core reset holds the handshake in reset for at least 20 cycles, and the
// answer toggle is cleared after the tenth of them, so that hclk sees it back at 0. We look one
// cycle later than the clear can first be seen.
module cfe_tb_handshake_check (
  input logic clk,
  input logic core_in_reset,
  input logic answer_toggle
);

  int cycles = 0;
  bit seen_out = 1'b0;

  always_ff @(posedge clk) begin
    if (core_in_reset && cycles >= 12) begin
      answer_cleared_in_handshake_reset: assert (!answer_toggle)
        else $error("answer toggle still 1 in cycle %0d of the handshake reset", cycles + 1);
    end
    if (seen_out && !core_in_reset && cycles > 0) begin
      handshake_reset_twenty_cycles: assert (cycles >= 20)
        else $error("handshake reset ended after %0d cycles", cycles);
    end
    cycles <= core_in_reset ? cycles + 1 : 0;
    seen_out <= seen_out || !core_in_reset;
  end

endmodule

// Reset window of a crossing side: it opens at the first reset edge, and the side zeroes its own
// pointer four edges into the window. The first window after power-up is left out, because the
// window's age settles only while that reset lasts.
module cfe_tb_window_check (
  input logic clk,
  input logic active,
  input logic clear_pointer
);

  int edges = 0;
  bit seen_closed = 1'b0;

  always_ff @(posedge clk) begin
    if (seen_closed && clear_pointer) begin
      pointer_cleared_four_edges_into_window: assert (active && edges >= 3)
        else $error("pointer cleared after edge %0d of the reset window", edges + 1);
    end
    edges <= active ? edges + 1 : 0;
    seen_closed <= seen_closed || (edges > 0 && !active);
  end

endmodule

bind cfe_fec_combine cfe_tb_combine_check u_check (.*);
bind cfe_reg_block cfe_tb_handshake_check u_check (.*);
bind cfe_reset_window cfe_tb_window_check u_check (.*);
