// Report memory as a 256-record queue in front of the report port
//
// Records from the loop are written into the memory and read back in order
// into the port register. A record holds its place in the count until it
// leaves the port, so that exactly 256 records wait at most. A record that
// finds the memory full is dropped and counted, and the count goes in as a
// kind 3 record as soon as there is room again.
module sfs_report (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        record_valid,
  input  wire [63:0] record_data,
  output wire        record_ready,

  output reg         report_valid,
  output reg  [63:0] report_data,
  input  wire        report_ready,

  output reg         mem_request,
  output reg         mem_write,
  output reg  [7:0]  mem_addr,
  output reg  [63:0] mem_wdata,
  input  wire [63:0] mem_rdata
);

  reg [8:0]  write_pointer;
  reg [8:0]  read_pointer;
  reg [8:0]  held;
  reg [15:0] dropped;
  reg        read_wait;

  // A read is started only while the port register is empty, which gives
  // one record every three cycles with report_ready high.
  wire in_flight  = (mem_request & ~mem_write) | read_wait;
  wire read_start = (write_pointer != read_pointer) & ~report_valid & ~in_flight;
  wire full       = (held == 9'd256);
  wire note_drops = ~read_start & (dropped != 16'd0) & ~full;

  assign record_ready = ~read_start & ~note_drops;

  wire store = record_valid & record_ready & ~full;
  wire drop  = record_valid & record_ready & full;
  wire write_start = store | note_drops;
  wire leave = report_valid & report_ready;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      read_pointer  <= 9'd0;
      held          <= 9'd0;
      dropped       <= 16'd0;
      mem_request   <= 1'b0;
      read_wait     <= 1'b0;
      report_valid  <= 1'b0;
    end else begin
      mem_request <= read_start | write_start;
      read_wait   <= mem_request & ~mem_write;
      if (write_start) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (read_start) begin
        read_pointer <= read_pointer + 9'd1;
      end
      held <= held + {8'd0, write_start} - {8'd0, leave};
      if (note_drops) begin
        dropped <= 16'd0;
      end else if (drop && (dropped != 16'hffff)) begin
        dropped <= dropped + 16'd1;
      end
      if (read_wait) begin
        report_valid <= 1'b1;
      end else if (leave) begin
        report_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (read_start) begin
      mem_write <= 1'b0;
      mem_addr  <= read_pointer[7:0];
    end else if (write_start) begin
      mem_write <= 1'b1;
      mem_addr  <= write_pointer[7:0];
      mem_wdata <= note_drops ? {2'd3, 46'd0, dropped} : record_data;
    end
    if (read_wait) begin
      report_data <= mem_rdata;
    end
  end

endmodule
