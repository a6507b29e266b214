// Scan shift through every chain, from an unknown start

localparam int MARGIN = 64;
localparam int SHIFTS = LONGEST_CHAIN + MARGIN;
localparam time SCAN_PERIOD = 10000;

bit pattern [CHAINS][SHIFTS];
logic [CHAINS-1:0] sampled [SHIFTS + 1];

initial begin
  int failures;
  int lfsr;

  idle_inputs();
  test_mode = 1'b1;
  scan_en = 1'b1;

  // a different sequence on every chain
  for (int chain = 0; chain < CHAINS; chain++) begin
    lfsr = 32'h1234_5678 ^ (chain * 32'h9E37_79B9);
    for (int shift = 0; shift < SHIFTS; shift++) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      pattern[chain][shift] = lfsr[0];
    end
  end

  // shift
  #(SCAN_PERIOD);
  sampled[0] = scan_out;
  for (int shift = 0; shift < SHIFTS; shift++) begin
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][shift];
    #(SCAN_PERIOD / 2) scan_clk = 1'b1;
    #(SCAN_PERIOD / 2) scan_clk = 1'b0;
    sampled[shift + 1] = scan_out;
  end

  // After edge t the chain's last flop holds the bit shifted in before edge t - length + 1,
  // so the first known bit at scan_out gives the length and its value the polarity.
  failures = 0;
  for (int chain = 0; chain < CHAINS; chain++) begin
    int length;
    int mismatches;
    bit inverts;
    string verdict;

    length = -1;
    for (int shift = 0; shift <= SHIFTS; shift++) begin
      if (!$isunknown(sampled[shift][chain])) begin
        length = shift;
        break;
      end
    end

    mismatches = 0;
    inverts = 1'b0;
    if (length > 0) begin
      inverts = sampled[length][chain] ^ pattern[chain][0];
      for (int shift = length; shift <= SHIFTS; shift++) begin
        if (sampled[shift][chain] !== (pattern[chain][shift - length] ^ CHAIN_INVERTS[chain])) mismatches++;
      end
    end

    verdict = (length == CHAIN_LENGTH[chain] && length > 0 && inverts == CHAIN_INVERTS[chain] && mismatches == 0)
              ? "PASS" : "FAIL";
    if (verdict == "FAIL") failures++;
    if (length < 0 && CHAIN_LENGTH[chain] == 0)
      $display("chain %2d  scan_out unknown after %0d shifts  no expected length, the trace found the chain broken  FAIL",
               chain, SHIFTS);
    else if (length < 0)
      $display("chain %2d  scan_out unknown after %0d shifts  expected %0d  FAIL", chain, SHIFTS, CHAIN_LENGTH[chain]);
    else
      $display("chain %2d  length %4d  expected %4d  polarity %s  expected %s  mismatches %0d  %s",
               chain, length, CHAIN_LENGTH[chain], inverts ? "inv" : "non", CHAIN_INVERTS[chain] ? "inv" : "non",
               mismatches, verdict);
  end

  if (failures == 0)
    $display("GATE SCAN PASS: %0d chains, %0d shifts", CHAINS, SHIFTS);
  else
    $display("GATE SCAN FAIL: %0d of %0d chains", failures, CHAINS);
  $finish;
end
