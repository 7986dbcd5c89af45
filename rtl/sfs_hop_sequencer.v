// Hop schedules, four entries for each carrier
module sfs_hop_sequencer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        cleared,
  input  wire        hop_valid,
  input  wire [15:0] hop_data,
  output reg         hop_ready,
  input  wire [3:0]  entry_take,
  output wire [3:0]  entry_valid,
  output wire [31:0] entry_beam
);

  reg [7:0] slot [0:15];
  reg [1:0] read_index  [0:3];
  reg [1:0] write_index [0:3];
  reg [2:0] count       [0:3];

  wire       accept  = hop_valid & hop_ready;

  // hop_data[13:8] carries no information
  /* verilator lint_off UNUSEDSIGNAL */
  wire [5:0] ignored = hop_data[13:8];
  /* verilator lint_on UNUSEDSIGNAL */
  wire [1:0] carrier = hop_data[15:14];

  reg [3:0] room;

  integer c;

  // Room after this cycle's transfers
  always @(*) begin
    for (c = 0; c < 4; c = c + 1) begin
      room[c] = (count[c] + {2'b00, accept && (carrier == c[1:0])} - {2'b00, entry_take[c]}) < 3'd4;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_ready <= 1'b0;
      for (c = 0; c < 4; c = c + 1) begin
        read_index[c]  <= 2'd0;
        write_index[c] <= 2'd0;
        count[c]       <= 3'd0;
      end
    end else begin
      hop_ready <= cleared & (&room);
      for (c = 0; c < 4; c = c + 1) begin
        if (accept && (carrier == c[1:0])) begin
          write_index[c] <= write_index[c] + 2'd1;
        end
        if (entry_take[c]) begin
          read_index[c] <= read_index[c] + 2'd1;
        end
        count[c] <= count[c] + {2'b00, accept && (carrier == c[1:0])} - {2'b00, entry_take[c]};
      end
    end
  end

  // Schedule storage
  always @(posedge clk) begin
    if (accept) begin
      slot[{carrier, write_index[carrier]}] <= hop_data[7:0];
    end
  end

  genvar part;
  generate
    for (part = 0; part < 4; part = part + 1) begin : gen_head
      localparam [1:0] INDEX = part;

      assign entry_valid[part] = (count[part] != 3'd0);
      assign entry_beam[8*part +: 8] = slot[{INDEX, read_index[part]}];
    end
  endgenerate

endmodule
