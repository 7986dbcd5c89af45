// Premises of the top's undecided mutants, checked inside the design beside either testbench
`timescale 1ns/1ps

// Counts and errors of the premise checks
package premise_state;

  int fill_streams;
  int fill_reads;
  int replay_streams;
  int replay_elements;
  int seen_releases;
  int seen_edges;
  int errors;
  bit reported;

  function automatic void fail(input string where, input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %s at %.3f ns: %s", where, $realtime, message);
  endfunction

  function automatic string exercised(input int count, input string unit);
    return count > 0 ? $sformatf("%0d %s", count, unit) : $sformatf("0 %s (not exercised)", unit);
  endfunction

endpackage

// Correlator fill. Its value reaches a register only through fill_next in a cycle with d_valid high
// and d_first low (fill, load_armed, tap_valid, position, pass). A d_first product sets fill_next to 1
// whatever fill holds, and tap_even and tap_pair_first matter only with tap_valid, which needs d_valid.
module fill_premise_rules (
  input wire clk,
  input wire rst_n,
  input wire d_valid,
  input wire d_first
);

  import premise_state::*;

  string path;
  bit    armed;
  bit    written;

  initial begin
    path = $sformatf("%m");
    armed = 1'b0;
    written = 1'b0;
  end

  always @(negedge rst_n) begin
    armed = 1'b1;
    written = 1'b0;
  end

  // Inputs settle after each rising edge, so the falling edge sees what the next one takes
  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      written = 1'b0;
    end else if (armed) begin
      if ($isunknown(d_valid) || (d_valid && $isunknown(d_first)))
        fail(path, "unknown d_valid or d_first");
      else if (d_valid && d_first) begin
        fill_streams++;
        written = 1'b1;
      end else if (d_valid) begin
        fill_reads++;
        if (!written)
          fail(path, "fill read by a product before a first product has written it since reset");
      end
    end
  end

endmodule

bind sfs_correlator fill_premise_rules u_fill_premise (
  .clk     (clk),
  .rst_n   (rst_n),
  .d_valid (d_valid),
  .d_first (d_first)
);

// Replay stream into the differential product. Each hypothesis streams the upper sample of word
// 511, both samples of PASSES * 512 + TAPS / 2 - 1 words and the lower sample of the last word, one
// element a cycle. previous_i holds whenever an element is not taken, so every taken element after
// a stream's first must follow a taken element directly.
module replay_premise_rules (
  input wire clk,
  input wire rst_n,
  input wire in_valid,
  input wire in_first,
  input wire in_sffi
);

  import premise_state::*;

  localparam int STREAM_ELEMENTS = 2 * (sfs_pkg::PASSES * 512 + sfs_pkg::TAPS / 2);

  string path;
  bit    armed;
  bit    streaming;
  bit    broken;
  int    element;

  initial begin
    path = $sformatf("%m");
    armed = 1'b0;
    streaming = 1'b0;
    broken = 1'b0;
    element = 0;
  end

  always @(negedge rst_n) begin
    armed = 1'b1;
    streaming = 1'b0;
    broken = 1'b0;
  end

  always @(negedge clk) begin
    bit take;
    if (rst_n !== 1'b1) begin
      streaming = 1'b0;
      broken = 1'b0;
    end else if (armed) begin
      if ($isunknown(in_valid) || (in_valid && $isunknown({in_first, in_sffi}))) begin
        fail(path, "unknown in_valid, in_first or in_sffi");
        streaming = 1'b0;
        broken = 1'b1;
      end else begin
        take = in_valid && !in_sffi;
        if (take && in_first) begin
          if (streaming)
            fail(path, $sformatf("replay stream restarts after element %0d of %0d", element, STREAM_ELEMENTS));
          streaming = 1'b1;
          broken = 1'b0;
          element = 1;
          replay_elements++;
        end else if (take) begin
          replay_elements++;
          if (streaming) begin
            element++;
            if (element == STREAM_ELEMENTS) begin
              streaming = 1'b0;
              replay_streams++;
            end
          end else if (!broken) begin
            // The rest of a broken stream is not reported element by element
            fail(path, "replay element taken outside a stream, its product uses a held previous_i");
            broken = 1'b1;
          end
        end else if (streaming) begin
          fail(path, $sformatf("replay stream stalls after element %0d of %0d (in_valid %b, in_sffi %b)", element,
                               STREAM_ELEMENTS, in_valid, in_sffi));
          streaming = 1'b0;
          broken = 1'b1;
        end
      end
    end
  end

endmodule

bind sfs_diff_product replay_premise_rules u_replay_premise (
  .clk      (clk),
  .rst_n    (rst_n),
  .in_valid (in_valid),
  .in_first (in_first),
  .in_sffi  (in_sffi)
);

// Seen registers of the quarter-rate control against the fast-domain toggles they copy, at each
// release of rst_fast_n, and at least one clk_quarter copy out of reset before that release. A seen
// register without its reset copies its toggle on every clk_quarter edge, in reset as well, so a copy
// of that kind must also match the real register at every edge at which the control runs.
module seen_premise_rules (
  input wire clk,
  input wire rst_n,
  input wire clk_fast,
  input wire rst_fast_n,
  input wire symbol_seen,
  input wire symbol_toggle,
  input wire load_seen,
  input wire load_toggle
);

  import premise_state::*;

  string path;
  bit    armed;
  bit    copy_due;
  int    copies;
  logic  fast_before;
  logic  symbol_before;
  logic  load_before;
  logic  symbol_unreset;
  logic  load_unreset;

  initial begin
    path = $sformatf("%m");
    armed = 1'b0;
    copy_due = 1'b0;
    copies = 0;
    fast_before = 1'bx;
  end

  always @(negedge rst_fast_n) begin
    armed = 1'b1;
    copies = 0;
  end

  // Sampled on the falling edge, since rst_n and rst_fast_n change only on rising edges or asynchronously
  always @(negedge clk)
    copy_due = rst_n === 1'b1 && rst_fast_n === 1'b0;

  always @(posedge clk)
    if (copy_due && rst_fast_n === 1'b0)
      copies++;

  // Copies without reset, from the toggles as they stand before each edge
  always @(negedge clk_fast) begin
    symbol_before = symbol_toggle;
    load_before = load_toggle;
  end

  always @(posedge clk) begin
    symbol_unreset = symbol_before;
    load_unreset = load_before;
  end

  always @(negedge clk) begin
    if (armed && rst_n === 1'b1) begin
      seen_edges++;
      if (symbol_seen !== symbol_unreset)
        fail(path, $sformatf("symbol_seen %b where a copy without reset holds %b, at a clk_quarter edge out of reset",
                             symbol_seen, symbol_unreset));
      if (load_seen !== load_unreset)
        fail(path, $sformatf("load_seen %b where a copy without reset holds %b, at a clk_quarter edge out of reset",
                             load_seen, load_unreset));
    end
  end

  // The toggles stay put until the next clk_fast edge, and clk_quarter rises only with clk_fast
  always @(rst_fast_n) begin
    bit leaving;
    leaving = armed && fast_before === 1'b0 && rst_fast_n === 1'b1;
    fast_before = rst_fast_n;
    if (leaving) begin
      @(negedge clk_fast);
      seen_releases++;
      if (symbol_seen !== symbol_toggle)
        fail(path, $sformatf("symbol_seen %b, symbol_toggle %b when the clk_fast domain leaves reset", symbol_seen,
                             symbol_toggle));
      if (load_seen !== load_toggle)
        fail(path, $sformatf("load_seen %b, load_toggle %b when the clk_fast domain leaves reset", load_seen,
                             load_toggle));
      if (copies == 0)
        fail(path, "no clk_quarter edge copies the toggles before the clk_fast domain leaves reset");
    end
  end

  final begin
    if (!reported)
      $display("premise rules: fill %s (%0d products), replay %s (%0d elements), seen copies %s (%0d edges), %0d errors",
               exercised(fill_streams, "streams"), fill_reads, exercised(replay_streams, "streams"), replay_elements,
               exercised(seen_releases, "releases"), seen_edges, errors);
    reported = 1'b1;
  end

endmodule

bind sfs_search_ctl seen_premise_rules u_seen_premise (
  .clk           (clk),
  .rst_n         (rst_n),
  .clk_fast      (clk_fast),
  .rst_fast_n    (rst_fast_n),
  .symbol_seen   (symbol_seen),
  .symbol_toggle (symbol_toggle),
  .load_seen     (load_seen),
  .load_toggle   (load_toggle)
);
