// Behaviour of the kit's clock gate model, as the gate-level runs rely on it

`timescale 1ps/1ps

`ifndef ICG_CELL
`define ICG_CELL ICGx1_ASAP7_75t_R
`endif
`define ICG_NAME(cell) `"cell`"

module icg_check;

  logic clk;
  logic enable;
  logic scan_enable;
  wire gated_clk;
  int failures;
  int gated_edges;

  `ICG_CELL dut (.CLK(clk), .ENA(enable), .SE(scan_enable), .GCLK(gated_clk));

  always @(gated_clk) gated_edges++;

  task automatic expect_gated(logic value, string what);
    if (gated_clk !== value) begin
      $display("FAIL %s: GCLK is %b, expected %b", what, gated_clk, value);
      failures++;
    end
  endtask

  // half periods of 500 ps; each step checks GCLK in the middle of a phase
  task automatic low_phase();
    clk = 1'b0;
    #250;
  endtask

  task automatic high_phase();
    clk = 1'b1;
    #250;
  endtask

  initial begin
    int edges;

    clk = 1'b0;
    enable = 1'bx;
    scan_enable = 1'b0;
    #250;
    expect_gated(1'b0, "clock low with an unknown enable");

    // scan enable alone opens the gate
    enable = 1'b0;
    scan_enable = 1'b1;
    #250;
    repeat (3) begin
      high_phase();
      expect_gated(1'b1, "scan_en high, clock high");
      #250;
      low_phase();
      expect_gated(1'b0, "scan_en high, clock low");
      #250;
    end

    // closed
    low_phase();
    scan_enable = 1'b0;
    #250;
    repeat (3) begin
      high_phase();
      expect_gated(1'b0, "gate closed, clock high");
      #250;
      low_phase();
      #250;
    end

    // enable rising in the high phase waits for the next one
    high_phase();
    enable = 1'b1;
    #100;
    expect_gated(1'b0, "enable rising while the clock is high");
    #150;
    low_phase();
    #250;
    high_phase();
    expect_gated(1'b1, "enable taken in the low phase");

    // enable falling in the high phase keeps the pulse whole
    enable = 1'b0;
    #100;
    expect_gated(1'b1, "enable falling while the clock is high");
    #150;
    low_phase();
    #250;
    high_phase();
    expect_gated(1'b0, "enable low taken in the low phase");
    #250;

    // a short enable pulse inside the high phase never reaches the output
    low_phase();
    #250;
    edges = gated_edges;
    high_phase();
    enable = 1'b1;
    #100 enable = 1'b0;
    #100;
    if (gated_edges != edges) begin
      $display("FAIL enable pulse inside the high phase: GCLK moved %0d times", gated_edges - edges);
      failures++;
    end

    if (failures == 0) $display("ICG PASS: %s", `ICG_NAME(`ICG_CELL));
    else $display("ICG FAIL: %s, %0d findings", `ICG_NAME(`ICG_CELL), failures);
    $finish;
  end

endmodule
