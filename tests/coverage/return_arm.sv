// Coverage count of a function arm that ends in return

module return_arm;
  int taken = 0;

  function automatic logic pick(input logic [3:0] value);
    if (!value[0]) begin
      return 1'b0;
    end
    return value[2];
  endfunction

  logic [3:0] value;
  logic picked;

  always_comb picked = pick(value);

  initial begin
    for (int step = 0; step < 16; step++) begin
      value = 4'(step);
      #1;
      if (!value[0]) taken++;
    end
    $display("return arm taken %0d times", taken);
    $finish;
  end
endmodule
