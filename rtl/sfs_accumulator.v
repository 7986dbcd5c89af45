// Accumulator of segment sums per offset, with the peak tracker of the last pass
//
// Each half-rate cycle takes one pair of sums (an even offset and the odd one
// after it) and adds them to the running sums in two two-port memories, even
// offsets in one and odd in the other. The offset order of every pass is fixed,
// so the read of a pair is issued two pairs ahead from the position counters.
// The first pass writes without reading. During the last pass the largest
// in-phase sum over offsets 0 to 768 is kept, and the peak toggle flips with
// the final update of the hypothesis.
module sfs_accumulator (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        pair_valid,
  input  wire        pair_first,
  input  wire [15:0] even_i,
  input  wire [15:0] even_q,
  input  wire [15:0] odd_i,
  input  wire [15:0] odd_q,
  output reg         peak_toggle,
  output reg  [9:0]  peak_offset,
  output reg  [15:0] peak_i,
  output reg  [15:0] peak_q
);

  import sfs_pkg::*;

  localparam [8:0] HALF_TAPS = 9'(TAPS / 2);
  localparam [2:0] LAST_PASS = 3'(PASSES - 1);

  // Input pair and its position
  reg        in_valid;
  reg  [2:0] in_pass;
  reg  [8:0] in_index;
  reg  [8:0] in_addr;
  reg [15:0] in_even_i;
  reg [15:0] in_even_q;
  reg [15:0] in_odd_i;
  reg [15:0] in_odd_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_pass <= 3'd0;
      in_index <= 9'd0;
      in_addr <= 9'd0;
    end else begin
      in_valid <= pair_valid;
      if (pair_valid) begin
        if (pair_first) begin
          in_pass <= 3'd0;
          in_index <= 9'd0;
          in_addr <= 9'd0;
        end else begin
          in_index <= in_index + 9'd1;
          if (in_index == 9'd511) begin
            in_pass <= in_pass + 3'd1;
            in_addr <= in_addr + 9'd1 - HALF_TAPS;
          end else begin
            in_addr <= in_addr + 9'd1;
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    in_even_i <= even_i;
    in_even_q <= even_q;
    in_odd_i <= odd_i;
    in_odd_q <= odd_q;
  end

  // Read two pairs ahead, so the data arrives with its pair
  wire       near_pass_end = (in_index >= 9'd510);
  wire [8:0] read_addr = in_addr + 9'd2 - (near_pass_end ? HALF_TAPS : 9'd0);
  wire       read_enable = in_valid && (in_pass != 3'd0 || near_pass_end)
                        && !(in_pass == LAST_PASS && near_pass_end);

  // Memories, {Q, I}
  wire [31:0] read_even;
  wire [31:0] read_odd;
  reg         write_valid;
  reg  [8:0]  write_addr;
  reg  [31:0] write_even;
  reg  [31:0] write_odd;

  sfs_sram_tp512x32 u_even (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_even),
    .write_enable (write_valid),
    .write_addr   (write_addr),
    .write_data   (write_even)
  );

  sfs_sram_tp512x32 u_odd (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_odd),
    .write_enable (write_valid),
    .write_addr   (write_addr),
    .write_data   (write_odd)
  );

  // Add to the running sums
  wire        first_pass = (in_pass == 3'd0);
  wire [31:0] base_even = first_pass ? 32'd0 : read_even;
  wire [31:0] base_odd = first_pass ? 32'd0 : read_odd;
  wire [15:0] sum_even_i = base_even[15:0] + in_even_i;
  wire [15:0] sum_even_q = base_even[31:16] + in_even_q;
  wire [15:0] sum_odd_i = base_odd[15:0] + in_odd_i;
  wire [15:0] sum_odd_q = base_odd[31:16] + in_odd_q;

  reg         write_last_pass;
  reg         write_pass_start;
  reg         write_final;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_last_pass <= 1'b0;
      write_pass_start <= 1'b0;
      write_final <= 1'b0;
    end else begin
      write_valid <= in_valid;
      write_last_pass <= in_valid && (in_pass == LAST_PASS);
      write_pass_start <= (in_index == 9'd0);
      write_final <= in_valid && (in_pass == LAST_PASS) && (in_index == 9'd511);
    end
  end

  always @(posedge clk) begin
    write_addr <= in_addr;
    write_even <= {sum_even_q, sum_even_i};
    write_odd <= {sum_odd_q, sum_odd_i};
  end

  // Peak over offsets 0 to 768, which the last pass visits in rising order
  wire [9:0]  even_offset = {write_addr, 1'b0};
  wire [9:0]  odd_offset = {write_addr, 1'b1};
  wire        even_in_range = (even_offset <= 10'd768);
  wire        odd_in_range = (odd_offset <= 10'd768);
  wire [15:0] held_i = write_pass_start ? 16'h8000 : peak_i;
  wire        even_wins = even_in_range && ($signed(write_even[15:0]) > $signed(held_i));
  wire [15:0] after_even_i = even_wins ? write_even[15:0] : held_i;
  wire        odd_wins = odd_in_range && ($signed(write_odd[15:0]) > $signed(after_even_i));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_toggle <= 1'b0;
    end else if (write_final) begin
      peak_toggle <= !peak_toggle;
    end
  end

  always @(posedge clk) begin
    if (write_last_pass) begin
      if (odd_wins) begin
        peak_offset <= odd_offset;
        peak_i <= write_odd[15:0];
        peak_q <= write_odd[31:16];
      end else if (even_wins) begin
        peak_offset <= even_offset;
        peak_i <= write_even[15:0];
        peak_q <= write_even[31:16];
      end else if (write_pass_start) begin
        peak_i <= 16'h8000;
      end
    end
  end

  // A read never meets a sum still on its way to memory, so there is no bypass
  always @(posedge clk) begin
    if (read_enable && in_valid) begin
      assert (read_addr != in_addr);
    end
    if (read_enable && write_valid) begin
      assert (read_addr != write_addr);
    end
  end

endmodule
