// Half-rate port controller for a top memory used from clk_quarter
//
// The quarter-rate side holds a request in registers for one clk_quarter
// cycle. The controller takes it on the first clk_half edge of that cycle,
// found by sampling a clk_quarter toggle, and the memory runs it on the
// second edge, so read data is in the wrapper register for the next
// clk_quarter edge but one.
module sfs_memory_port (
  input  wire        clk_half,
  input  wire        rst_half_n,
  input  wire        clk_quarter,
  input  wire        rst_quarter_n,
  input  wire        request,
  input  wire        write,
  input  wire [7:0]  addr,
  input  wire [63:0] wdata,
  output wire [63:0] rdata
);

  reg        quarter_toggle;
  reg        toggle_seen;
  reg        mem_enable;
  reg        mem_write;
  reg [7:0]  mem_addr;
  reg [63:0] mem_wdata;

  // Quarter phase
  always @(posedge clk_quarter or negedge rst_quarter_n) begin
    if (!rst_quarter_n) begin
      quarter_toggle <= 1'b0;
    end else begin
      quarter_toggle <= ~quarter_toggle;
    end
  end

  always @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= quarter_toggle;
    end
  end

  wire first_edge = quarter_toggle ^ toggle_seen;
  wire take = request & first_edge;

  // Request registers
  always @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      mem_enable <= 1'b0;
    end else begin
      mem_enable <= take;
    end
  end

  always @(posedge clk_half) begin
    if (take) begin
      mem_write <= write;
      mem_addr  <= addr;
      mem_wdata <= wdata;
    end
  end

  sfs_sram_sp256x64 u_sram (
    .clk   (clk_half),
    .enable(mem_enable),
    .write (mem_write),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (rdata)
  );

endmodule
