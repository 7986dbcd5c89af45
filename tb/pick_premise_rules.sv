// Premise of the top's control mutant 95, checked inside the design beside either testbench, with the
// premise rules (premise_rules.sv), whose error count and messages it shares
`timescale 1ns/1ps

// Search launches of the quarter-rate control. pick chooses between the banks only when both are full
// and windowed in IDLE. A bank fills only while the other is not filling, and windows come in dwell
// order, so the older dwell is always eligible first and is launched at once.
module pick_premise_rules (
  input wire       clk,
  input wire       rst_n,
  input wire [2:0] state,
  input wire [1:0] eligible
);

  import premise_state::*;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] LAUNCH = 3'd1;

  string      path;
  bit         waiting;
  logic [1:0] offered;
  int         launches;
  int         overlaps;

  initial begin
    path = $sformatf("%m");
    waiting = 1'b0;
    launches = 0;
    overlaps = 0;
  end

  // Sampled at the rising edge, as the control takes them, because bank_full comes from the clk_fast
  // packer and can change after the falling edge of the gated clk_quarter
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      waiting = 1'b0;
    end else if ($isunknown(state) || $isunknown(eligible)) begin
      fail(path, "unknown state or eligible");
      waiting = 1'b0;
    end else begin
      if (eligible == 2'b11)
        overlaps++;

      // A launch shows as LAUNCH one edge after IDLE saw a bank eligible
      if (waiting && state == LAUNCH) begin
        launches++;
        if (offered == 2'b11)
          fail(path, "search launched with both banks full and windowed, so pick chooses between them");
      end
      waiting = state == IDLE && eligible != 2'b00;
      offered = eligible;
    end
  end

  final
    $display("pick premise: %s, %0d cycles with both banks eligible, %0d errors of all premises",
             exercised(launches, "launches"), overlaps, errors);

endmodule

bind sfs_search_ctl pick_premise_rules u_pick_premise (
  .clk      (clk),
  .rst_n    (rst_n),
  .state    (state),
  .eligible (eligible)
);
