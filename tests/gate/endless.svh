// Clocks forever and never reaches $finish

initial idle_inputs();
always #500 core_clk = ~core_clk;
