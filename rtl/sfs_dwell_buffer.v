// Dwell buffer: two bank memories, written from the packer and read by the replay
module sfs_dwell_buffer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        word_toggle,
  input  wire        word_bank,
  input  wire [8:0]  word_addr,
  input  wire [31:0] word_data,
  input  wire        read_enable,
  input  wire        read_bank,
  input  wire [8:0]  read_addr,
  output wire [31:0] read_data
);

  // Word capture from the fast domain
  reg        word_seen;
  reg        write_enable;
  reg        write_bank;
  reg [8:0]  write_addr;
  reg [31:0] write_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_seen <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      word_seen <= word_toggle;
      write_enable <= (word_toggle != word_seen);
    end
  end

  always @(posedge clk) begin
    write_bank <= word_bank;
    write_addr <= word_addr;
    write_data <= word_data;
  end

  // Bank ports
  wire [31:0] bank_data [0:1];

  genvar b;
  generate
    for (b = 0; b < 2; b++) begin : g_bank
      wire writing = write_enable && (write_bank == b);
      wire reading = read_enable && (read_bank == b);

      sfs_sram_sp512x32 u_memory (
        .clk   (clk),
        .enable(writing || reading),
        .write (writing),
        .addr  (writing ? write_addr : read_addr),
        .wdata (write_data),
        .rdata (bank_data[b])
      );
    end
  endgenerate

  assign read_data = bank_data[read_bank];

  // The filling bank is never the one being replayed
  always @(posedge clk) begin
    if (write_enable && read_enable) begin
      assert (write_bank != read_bank);
    end
  end

endmodule
