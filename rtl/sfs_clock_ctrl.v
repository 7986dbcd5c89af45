// Clock block at the centre of the top band
//
// clk_fast and clk_ring each pass a scan mux, so that clk_scan drives every
// flop in test mode. Five trios of identical clock gates sit on the fast
// trunk, one beside each partition and one for the top. In each trio one
// gate is always open and the other two open on every second and every
// fourth edge, from enables that one shared divider registers.
module sfs_clock_ctrl (
  input  wire       clk_fast,
  input  wire       clk_scan,
  input  wire       clk_ring,
  input  wire       test_mode,
  input  wire       scan_en,
  output wire [3:0] search_clk_fast,
  output wire [3:0] search_clk_half,
  output wire [3:0] search_clk_quarter,
  output wire       top_clk_half,
  output wire       top_clk_quarter,
  output wire       ring_clk
);

  wire trunk;
  wire top_clk_fast;
  wire half_enable;
  wire quarter_enable;
  wire [4:0] gated_fast;
  wire [4:0] gated_half;
  wire [4:0] gated_quarter;

  // Scan muxes
  sfs_clock_mux u_fast_mux (
    .clk0    (clk_fast),
    .clk1    (clk_scan),
    .select  (test_mode),
    .clk_out (trunk)
  );

  sfs_clock_mux u_ring_mux (
    .clk0    (clk_ring),
    .clk1    (clk_scan),
    .select  (test_mode),
    .clk_out (ring_clk)
  );

  // Divider, clocked like any other top flop on clk_fast
  sfs_clock_divider u_divider (
    .clk            (top_clk_fast),
    .half_enable    (half_enable),
    .quarter_enable (quarter_enable)
  );

  // Gate trios, 0 to 3 beside the partitions and 4 at the centre
  genvar trio;
  generate
    for (trio = 0; trio < 5; trio = trio + 1) begin : gen_trio
      sfs_clock_gate u_fast (
        .clk         (trunk),
        .enable      (1'b1),
        .test_enable (scan_en),
        .gated_clk   (gated_fast[trio])
      );

      sfs_clock_gate u_half (
        .clk         (trunk),
        .enable      (half_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_half[trio])
      );

      sfs_clock_gate u_quarter (
        .clk         (trunk),
        .enable      (quarter_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_quarter[trio])
      );
    end
  endgenerate

  assign top_clk_fast       = gated_fast[4];
  assign search_clk_fast    = gated_fast[3:0];
  assign search_clk_half    = gated_half[3:0];
  assign search_clk_quarter = gated_quarter[3:0];
  assign top_clk_half       = gated_half[4];
  assign top_clk_quarter    = gated_quarter[4];

endmodule
