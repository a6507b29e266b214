// Clock gate with no latch on its enable, the bad case of the clock gate check

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  assign GCLK = CLK & (ENA | SE);
endmodule
