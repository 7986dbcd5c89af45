// Configuration ring segment and the settings it publishes into clk_quarter
//
// The segment shifts on every ring clock. A load copies it into the ring
// settings register and flips a toggle, which clk_quarter synchronizes and
// answers by copying the settings across. The ring side flips the toggle
// once after its own reset, and the quarter side copies once after its
// reset, so that both resets leave the two domains in agreement.
module sfs_ring (
  input  wire         clk_ring,
  input  wire         rst_ring_n,
  input  wire         ring_in_data,
  input  wire         ring_in_load,
  output reg          ring_out_data,
  output reg          ring_out_load,
  input  wire         clk_quarter,
  input  wire         rst_quarter_n,
  output reg  [291:0] settings
);

  reg [291:0] segment;
  reg [291:0] ring_settings;
  reg         publish_toggle;
  reg         published;

  wire [291:0] segment_next = {ring_in_data, segment[291:1]};

  // Segment and output registers
  always @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      segment       <= 292'd0;
      ring_out_data <= 1'b0;
      ring_out_load <= 1'b0;
    end else begin
      segment       <= segment_next;
      ring_out_data <= segment[0];
      ring_out_load <= ring_in_load;
    end
  end

  // We take the settings on the load edge itself, from the value that the
  // segment takes on that edge. That is the same value a copy one cycle
  // later would see, and it saves a ring cycle on the way to clk_quarter.
  always @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_settings <= 292'd0;
    end else if (ring_in_load) begin
      ring_settings <= segment_next;
    end
  end

  // Publication toggle
  always @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      publish_toggle <= 1'b0;
      published      <= 1'b0;
    end else begin
      published <= 1'b1;
      if (ring_in_load || !published) begin
        publish_toggle <= ~publish_toggle;
      end
    end
  end

  // Quarter-rate copy
  wire toggle_synced;
  reg  toggle_seen;
  reg  republish;

  sfs_sync #(
    .WIDTH (1)
  ) u_toggle_sync (
    .clk   (clk_quarter),
    .rst_n (rst_quarter_n),
    .d     (publish_toggle),
    .q     (toggle_synced)
  );

  // The copy after rst_n is not qualified by the toggle. ring_settings only
  // moves on a load, and a load at that moment flips the toggle, which
  // brings a second, clean copy a few cycles later.
  always @(posedge clk_quarter or negedge rst_quarter_n) begin
    if (!rst_quarter_n) begin
      toggle_seen <= 1'b0;
      republish   <= 1'b1;
      settings    <= 292'd0;
    end else begin
      toggle_seen <= toggle_synced;
      republish   <= 1'b0;
      if (republish || (toggle_synced != toggle_seen)) begin
        settings <= ring_settings;
      end
    end
  end

endmodule
