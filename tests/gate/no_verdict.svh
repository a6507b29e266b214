// Runs and ends cleanly without a verdict line

initial begin
  idle_inputs();
  #10000;
  $display("the run ends here");
  $finish;
end
