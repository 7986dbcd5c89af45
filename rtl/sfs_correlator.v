// Direct-form correlator of the differential products against one pass of the reference
//
// A delay line holds the last TAPS products and a pipelined adder tree sums the
// sign-weighted taps every cycle, so the coefficients of the next pass apply
// from one element to the next without refilling the line. A negative weight
// inverts its tap and the number of inverted taps is added after the tree,
// which completes the negation. The sum of an even offset is held for a second
// cycle so that the half-rate accumulator takes both sums of a pair on one edge.
module sfs_correlator (
  input  wire                     clk,
  input  wire                     rst_n,
  input  wire                     d_valid,
  input  wire                     d_first,
  input  wire [7:0]               d_i,
  input  wire [7:0]               d_q,
  input  wire [sfs_pkg::TAPS-1:0] next_signs,
  input  wire [6:0]               next_inverted,
  output reg                      load_toggle,
  output reg                      pair_valid,
  output reg                      pair_first,
  output reg  [15:0]              even_i,
  output reg  [15:0]              even_q,
  output reg  [15:0]              odd_i,
  output reg  [15:0]              odd_q
);

  import sfs_pkg::*;

  localparam integer GROUPS1 = (TAPS + 3) / 4;
  localparam integer GROUPS2 = (GROUPS1 + 3) / 4;
  localparam integer MASK_FROM = 256 - (PASSES - 1) * TAPS;
  localparam [6:0]   LINE_FULL = 7'(TAPS);
  localparam [2:0]   LAST_PASS = 3'(PASSES - 1);

  // Size checks: an odd TAPS would put two offsets of one parity into one half-rate cycle
  generate
    if (TAPS % 2 != 0) begin : g_odd_taps
      sfs_taps_must_be_even u_check ();
    end
    // Below 64 taps a search needs more than the four passes that ref_pass can name
    if (TAPS < 64 || TAPS > 96) begin : g_taps_range
      sfs_taps_must_be_64_to_96 u_check ();
    end
  endgenerate

  // Delay line. It shifts on every cycle without an enable, because the products
  // of a stream arrive on consecutive cycles. Idle values shifted in between two
  // streams are pushed out by the refill of the next one.
  reg [7:0] line_i [0:TAPS-1];
  reg [7:0] line_q [0:TAPS-1];

  always @(posedge clk) begin
    for (int k = 0; k < TAPS - 1; k++) begin
      line_i[k] <= line_i[k + 1];
      line_q[k] <= line_q[k + 1];
    end
    line_i[TAPS - 1] <= d_i;
    line_q[TAPS - 1] <= d_q;
  end

  // Stream position
  reg  [6:0] fill;
  reg  [9:0] position;
  reg  [2:0] pass;
  wire       line_full = (fill == LINE_FULL);
  wire [6:0] fill_next = d_first ? 7'd1 : (line_full ? fill : fill + 7'd1);
  wire       sum_due = d_valid && (fill_next == LINE_FULL);
  wire       opening = !line_full;
  wire [9:0] position_next = opening ? 10'd0 : position + 10'd1;
  wire [2:0] pass_next = opening ? 3'd0 : (position == 10'd1023 ? pass + 3'd1 : pass);
  reg        load_armed;
  wire       load = d_valid && !d_first && load_armed;

  // Coefficients, loaded with the first element of each pass. The load is
  // armed one element ahead because it fans out to every coefficient register.
  reg [TAPS-1:0] signs;
  reg [6:0]      inverted;

  reg            tap_valid;
  reg            tap_even;
  reg            tap_pair_first;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= 7'd0;
      position <= 10'd0;
      pass <= 3'd0;
      signs <= {TAPS{1'b0}};
      inverted <= 7'd0;
      load_toggle <= 1'b0;
      load_armed <= 1'b0;
      tap_valid <= 1'b0;
      tap_even <= 1'b0;
      tap_pair_first <= 1'b0;
    end else begin
      tap_valid <= sum_due;
      tap_even <= !position_next[0];
      tap_pair_first <= (position_next == 10'd1) && (pass_next == 3'd0);
      if (d_valid) begin
        fill <= fill_next;
        load_armed <= (fill_next == LINE_FULL - 7'd1) || (sum_due && position_next == 10'd1023);
      end
      if (sum_due) begin
        position <= position_next;
        pass <= pass_next;
      end
      if (load) begin
        signs <= next_signs;
        inverted <= next_inverted;
        load_toggle <= !load_toggle;
      end
    end
  end

  // Weighted taps, padded with zeros to whole groups
  wire [7:0] term_i [0:4*GROUPS1-1];
  wire [7:0] term_q [0:4*GROUPS1-1];

  genvar k;
  generate
    for (k = 0; k < 4 * GROUPS1; k++) begin : g_term
      if (k >= TAPS) begin : g_pad
        assign term_i[k] = 8'd0;
        assign term_q[k] = 8'd0;
      end else if (k < MASK_FROM) begin : g_plain
        assign term_i[k] = line_i[k] ^ {8{signs[k]}};
        assign term_q[k] = line_q[k] ^ {8{signs[k]}};
      end
    end

    // Chips beyond 255 of the last pass carry no weight
    if (MASK_FROM < TAPS) begin : g_mask
      reg last_pass;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          last_pass <= 1'b0;
        end else if (load) begin
          last_pass <= (pass_next == LAST_PASS);
        end
      end

      for (k = MASK_FROM; k < TAPS; k++) begin : g_maskable
        assign term_i[k] = (line_i[k] ^ {8{signs[k]}}) & {8{!last_pass}};
        assign term_q[k] = (line_q[k] ^ {8{signs[k]}}) & {8{!last_pass}};
      end
    end
  endgenerate

  // Tree stage 1: four taps per group
  reg [9:0] group1_i [0:4*GROUPS2-1];
  reg [9:0] group1_q [0:4*GROUPS2-1];
  reg       stage1_valid;
  reg       stage1_even;
  reg       stage1_pair_first;
  reg [6:0] stage1_inverted;

  function automatic [9:0] add4 (input [7:0] a, input [7:0] b, input [7:0] c, input [7:0] d);
    add4 = ({{2{a[7]}}, a} + {{2{b[7]}}, b}) + ({{2{c[7]}}, c} + {{2{d[7]}}, d});
  endfunction

  always @(posedge clk) begin
    for (int g = 0; g < 4 * GROUPS2; g++) begin
      if (g < GROUPS1) begin
        group1_i[g] <= add4(term_i[4*g], term_i[4*g+1], term_i[4*g+2], term_i[4*g+3]);
        group1_q[g] <= add4(term_q[4*g], term_q[4*g+1], term_q[4*g+2], term_q[4*g+3]);
      end else begin
        group1_i[g] <= 10'd0;
        group1_q[g] <= 10'd0;
      end
    end
    stage1_inverted <= inverted;
  end

  // Tree stage 2: four groups each
  reg [11:0] group2_i [0:7];
  reg [11:0] group2_q [0:7];
  reg        stage2_valid;
  reg        stage2_even;
  reg        stage2_pair_first;
  reg [6:0]  stage2_inverted;

  function automatic [11:0] add4_wide (input [9:0] a, input [9:0] b, input [9:0] c, input [9:0] d);
    add4_wide = ({{2{a[9]}}, a} + {{2{b[9]}}, b}) + ({{2{c[9]}}, c} + {{2{d[9]}}, d});
  endfunction

  always @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      if (g < GROUPS2) begin
        group2_i[g] <= add4_wide(group1_i[4*g], group1_i[4*g+1], group1_i[4*g+2], group1_i[4*g+3]);
        group2_q[g] <= add4_wide(group1_q[4*g], group1_q[4*g+1], group1_q[4*g+2], group1_q[4*g+3]);
      end else begin
        group2_i[g] <= 12'd0;
        group2_q[g] <= 12'd0;
      end
    end
    stage2_inverted <= stage1_inverted;
  end

  // Tree stage 3: up to eight groups, unused ones are constant zero (three levels above 64 taps)
  reg [15:0] stage3_i;
  reg [15:0] stage3_q;
  reg        stage3_valid;
  reg        stage3_even;
  reg        stage3_pair_first;
  reg [6:0]  stage3_inverted;

  function automatic [15:0] extend (input [11:0] value);
    extend = {{4{value[11]}}, value};
  endfunction

  always @(posedge clk) begin
    stage3_i <= ((extend(group2_i[0]) + extend(group2_i[1])) + (extend(group2_i[2]) + extend(group2_i[3])))
              + ((extend(group2_i[4]) + extend(group2_i[5])) + (extend(group2_i[6]) + extend(group2_i[7])));
    stage3_q <= ((extend(group2_q[0]) + extend(group2_q[1])) + (extend(group2_q[2]) + extend(group2_q[3])))
              + ((extend(group2_q[4]) + extend(group2_q[5])) + (extend(group2_q[6]) + extend(group2_q[7])));
    stage3_inverted <= stage2_inverted;
  end

  // Stage flags
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_even <= 1'b0;
      stage1_pair_first <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_even <= 1'b0;
      stage2_pair_first <= 1'b0;
      stage3_valid <= 1'b0;
      stage3_even <= 1'b0;
      stage3_pair_first <= 1'b0;
    end else begin
      stage1_valid <= tap_valid;
      stage1_even <= tap_even;
      stage1_pair_first <= tap_pair_first;
      stage2_valid <= stage1_valid;
      stage2_even <= stage1_even;
      stage2_pair_first <= stage1_pair_first;
      stage3_valid <= stage2_valid;
      stage3_even <= stage2_even;
      stage3_pair_first <= stage2_pair_first;
    end
  end

  // Inverted taps and output pair
  wire [15:0] sum_i = stage3_i + {9'd0, stage3_inverted};
  wire [15:0] sum_q = stage3_q + {9'd0, stage3_inverted};
  reg         even_written;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      even_written <= 1'b0;
    end else begin
      pair_valid <= stage3_valid && !stage3_even;
      pair_first <= stage3_valid && !stage3_even && stage3_pair_first;
      even_written <= stage3_valid && stage3_even;
    end
  end

  always @(posedge clk) begin
    if (stage3_valid && stage3_even) begin
      even_i <= sum_i;
      even_q <= sum_q;
    end
    if (stage3_valid && !stage3_even) begin
      odd_i <= sum_i;
      odd_q <= sum_q;
    end
  end

  // A stream without gaps, a load exactly at each pass start, and adjacent sums in every pair
  wire stream_open = (fill != 7'd0) && !(line_full && pass == LAST_PASS && position == 10'd1023);

  always @(posedge clk) begin
    if (stream_open && !d_first) begin
      assert (d_valid);
    end
    if (d_valid) begin
      assert (load == (sum_due && position_next == 10'd0));
    end
    if (stage3_valid && !stage3_even) begin
      assert (even_written);
    end
  end

endmodule
