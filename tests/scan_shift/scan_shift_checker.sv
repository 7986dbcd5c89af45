// Pseudo-random shift through a set of scan chains, with each chain's length measured from its output
`timescale 1ns/1ps

module scan_shift_checker #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // Bits compared at the expected length, and the fewest that a measured length may rest on
  localparam int WINDOW = 600;
  localparam int LEAST  = 256;

  int          length [CHAINS];
  logic [15:0] lfsr [CHAINS];
  logic        sent [CHAINS][];
  logic        seen [CHAINS][];
  int          cycles;
  int          failed = 0;

  // The input is unknown until the first bit, so in a chain cut at one flop the output turns known
  // as many cycles after the start as there are flops from the cut to the end
  initial scan_in = 'x;

  // Smallest lag at which every bit seen is the bit sent that many cycles before, or -1
  function automatic int measured_length(int chain);
    for (int lag = 0; lag <= cycles - LEAST; lag++) begin
      bit match = 1'b1;
      for (int cycle = lag; cycle < cycles && match; cycle++)
        if (seen[chain][cycle] !== sent[chain][cycle - lag])
          match = 1'b0;
      if (match)
        return lag;
    end
    return -1;
  endfunction

  initial begin
    automatic int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        $fatal(1, "scan_shift: no +length%0d", chain);
      if (length[chain] < 1)
        $fatal(1, "scan_shift: chain %0d has length %0d", chain, length[chain]);
      if (length[chain] > longest)
        longest = length[chain];
      lfsr[chain] = 16'hACE1 + 16'(chain * 977);
    end

    // Room past the longest chain for a chain that turns out longer than the layout log says
    cycles = longest + WINDOW + LEAST;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
    end

    // Shift
    // The output is sampled and the next bit driven at the falling edge, half a period from both
    // the rising edge that shifts and the lockup latches' opening.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
        scan_in[chain] = lfsr[chain][0];
        sent[chain][cycle] = lfsr[chain][0];
      end
    end

    // Results
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int measured = measured_length(chain);
      automatic int wrong = 0;
      automatic int first_wrong = -1;
      automatic int first_known = -1;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (first_known < 0 && !$isunknown(seen[chain][cycle]))
          first_known = cycle;
        if (cycle >= length[chain] && seen[chain][cycle] !== sent[chain][cycle - length[chain]]) begin
          if (first_wrong < 0)
            first_wrong = cycle;
          wrong++;
        end
      end
      if (measured == length[chain] && wrong == 0) begin
        $display("chain %0d: length %0d, measured %0d, %0d bits compared, pass", chain, length[chain], measured,
                 cycles - length[chain]);
      end else begin
        failed++;
        $display("chain %0d: length %0d, measured %0s, %0d of %0d bits wrong from bit %0d (cycle %0d), known output from cycle %0d, FAIL",
                 chain, length[chain], measured < 0 ? "none" : $sformatf("%0d", measured), wrong,
                 cycles - length[chain], first_wrong - length[chain], first_wrong, first_known);
      end
    end

    if (failed == 0)
      $display("scan_shift: %0d chains pass their bits through at their layout length", CHAINS);
    else
      $error("scan_shift: %0d of %0d chains wrong", failed, CHAINS);
    $finish;
  end

endmodule
