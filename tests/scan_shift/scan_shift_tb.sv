// Scan shift through the four chains of the routed partition netlist
`timescale 1ns/1ps

module scan_shift_tb;

  logic       clk = 1'b0;
  logic [3:0] scan_in = '0;
  wire  [3:0] scan_out;
  int         length [4];
  int         cycle = 0;
  int         checked [4];
  int         errors = 0;
  logic       sent [4][0:4095];
  logic [15:0] lfsr [4];

  always #20.0 clk = ~clk;

  // Every clock pin shifts on the scan clock, as the top's gates give it in shift mode
  sfs_search dut (
    .clk_fast     (clk),
    .clk_half     (clk),
    .clk_quarter  (clk),
    .rst_n        (1'b1),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .sample_valid (1'b0),
    .sample_i     (8'd0),
    .sample_q     (8'd0),
    .sample_dwell (1'b0),
    .window_valid (1'b0),
    .window_bank  (1'b0),
    .window_freq  (16'd0),
    .window_step  (12'd0),
    .window_beam  (8'd0),
    .ref_chips    (64'd0),
    .dwell_start  (),
    .dwell_cancel (),
    .dwell_bank   (),
    .window_ready (),
    .ref_pass     (),
    .peak_valid   (),
    .peak_bank    (),
    .peak_hyp     (),
    .peak_offset  (),
    .peak_i       (),
    .peak_q       (),
    .sffi_valid   (),
    .sffi_bank    (),
    .sffi_last    (),
    .sffi_data    (),
    .status       ()
  );

  initial begin
    int total;
    for (int chain = 0; chain < 4; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        $fatal(1, "scan_shift: no +length%0d", chain);
      lfsr[chain] = 16'hACE1 + 16'(chain * 977);
      checked[chain] = 0;
    end
    total = 0;
    for (int chain = 0; chain < 4; chain++)
      if (length[chain] + 600 > total)
        total = length[chain] + 600;

    // Pseudo-random bits in, each compared with what left the chain's end one length later
    repeat (total) begin
      @(negedge clk);
      for (int chain = 0; chain < 4; chain++) begin
        if (cycle >= length[chain]) begin
          if (scan_out[chain] !== sent[chain][cycle - length[chain]]) begin
            errors++;
            if (errors < 8)
              $display("chain %0d cycle %0d: out %b, sent %b", chain, cycle, scan_out[chain],
                       sent[chain][cycle - length[chain]]);
          end
          checked[chain]++;
        end
        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
        scan_in[chain] = lfsr[chain][0];
        sent[chain][cycle] = lfsr[chain][0];
      end
      cycle++;
    end

    for (int chain = 0; chain < 4; chain++)
      $display("chain %0d: %0d flops, %0d bits compared", chain, length[chain], checked[chain]);
    if (errors == 0)
      $display("scan_shift: every chain passes its bits through unchanged");
    else
      $error("scan_shift: %0d bits wrong", errors);
    $finish;
  end

endmodule
