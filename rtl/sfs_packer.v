// Packer: pairs the samples of a dwell into bank words and keeps the bank states
//
// A marker takes the filling bank again (the dwell there is cut short), or else
// a free bank, or is dropped as an overrun. The next 1,024 samples are packed two
// per word, and the bank is full after the last one. Every marker outcome goes to
// the quarter-rate control as one event. The control marks a bank busy from the
// start of its search to the end of its SFFI replay, which also ends its full state.
module sfs_packer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        sample_valid,
  input  wire        sample_dwell,
  input  wire [7:0]  sample_i,
  input  wire [7:0]  sample_q,
  input  wire [1:0]  bank_busy,
  output reg         word_toggle,
  output reg         word_bank,
  output reg  [8:0]  word_addr,
  output reg  [31:0] word_data,
  output reg  [1:0]  bank_full,
  output reg         event_toggle,
  output reg  [1:0]  event_kind,
  output reg         event_bank
);

  localparam [1:0] EVENT_START = 2'd0;
  localparam [1:0] EVENT_CANCEL = 2'd1;
  localparam [1:0] EVENT_OVERRUN = 2'd2;

  // Input registers
  reg       in_valid;
  reg       in_dwell;
  reg [7:0] in_i;
  reg [7:0] in_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_dwell <= 1'b0;
    end else begin
      in_valid <= sample_valid;
      in_dwell <= sample_dwell;
    end
  end

  always @(posedge clk) begin
    in_i <= sample_i;
    in_q <= sample_q;
  end

  // Bank choice on a marker
  reg        filling;
  reg        fill_bank;
  reg        last_bank;
  reg  [9:0] count;
  reg [15:0] lower;

  wire [1:0] filling_banks = {filling && fill_bank, filling && !fill_bank};
  wire [1:0] free_banks = ~(bank_full | bank_busy | filling_banks);
  wire       marker = in_valid && in_dwell;
  wire       new_bank = (free_banks == 2'b11) ? !last_bank : free_banks[1];
  wire       take_bank = filling ? fill_bank : new_bank;
  wire       accepted = marker && (filling || free_banks != 2'b00);
  wire       store = accepted || (in_valid && !in_dwell && filling);
  wire       store_bank = accepted ? take_bank : fill_bank;
  wire [9:0] store_index = accepted ? 10'd0 : count;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling <= 1'b0;
      fill_bank <= 1'b0;
      last_bank <= 1'b1;
      count <= 10'd0;
      bank_full <= 2'b00;
      word_toggle <= 1'b0;
      word_bank <= 1'b0;
      word_addr <= 9'd0;
      event_toggle <= 1'b0;
      event_kind <= EVENT_START;
      event_bank <= 1'b0;
    end else begin
      bank_full <= bank_full & ~bank_busy;

      if (marker) begin
        event_toggle <= !event_toggle;
        event_bank <= take_bank;
        if (filling) begin
          event_kind <= EVENT_CANCEL;
        end else if (free_banks != 2'b00) begin
          event_kind <= EVENT_START;
        end else begin
          event_kind <= EVENT_OVERRUN;
        end
      end

      if (accepted) begin
        filling <= 1'b1;
        fill_bank <= take_bank;
        last_bank <= take_bank;
      end

      if (store) begin
        count <= store_index + 10'd1;
        if (store_index[0]) begin
          word_toggle <= !word_toggle;
          word_bank <= store_bank;
          word_addr <= store_index[9:1];
        end
        if (store_index == 10'd1023) begin
          filling <= 1'b0;
          bank_full[store_bank] <= 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (store && !store_index[0]) begin
      lower <= {in_q, in_i};
    end
    if (store && store_index[0]) begin
      word_data <= {in_q, in_i, lower};
    end
  end

endmodule
