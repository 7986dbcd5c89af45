// Replay of a bank as the circular stream of each hypothesis, then the SFFI symbols
//
// A search streams one word per half-rate cycle for each of the eight
// hypotheses: word 511 (its upper sample only), then words 0 to 511 once per
// pass, then the first TAPS/2 words again, the last one without its upper
// sample. The read tags follow the memory latency and a fast-domain serializer
// sends the lower sample on the first fast edge after the half-rate edge and
// the upper one on the next. The SFFI replay reads one sample every second
// half-rate cycle, so the top gets at most one symbol per quarter-rate cycle.
module sfs_replay (
  input  wire        clk_half,
  input  wire        rst_half_n,
  input  wire        clk_fast,
  input  wire        rst_fast_n,
  input  wire        search_go,
  input  wire        search_bank,
  input  wire [15:0] search_freq,
  input  wire [11:0] search_step,
  input  wire        sffi_go,
  input  wire [9:0]  sffi_start,
  input  wire [15:0] sffi_freq,
  output reg         read_enable,
  output reg         read_bank,
  output reg  [8:0]  read_addr,
  input  wire [31:0] read_data,
  output reg         elem_valid,
  output reg         elem_first,
  output reg         elem_sffi,
  output reg  [7:0]  elem_i,
  output reg  [7:0]  elem_q,
  output reg  [15:0] elem_freq
);

  import sfs_pkg::*;

  localparam [11:0] LAST_WORD = 12'(PASSES * 512 + TAPS / 2);

  // Commands from the quarter-rate control
  reg        search_seen;
  reg        sffi_seen;
  wire       search_event = (search_go != search_seen);
  wire       sffi_event = (sffi_go != sffi_seen);

  // Read sequencer
  reg        searching;
  reg        sffi_running;
  reg        sffi_slot;
  reg [2:0]  hypothesis;
  reg [11:0] word;
  reg [11:0] step;
  reg [9:0]  sample;
  reg [4:0]  symbol;

  reg        tag_low;
  reg        tag_high;
  reg        tag_first;
  reg        tag_sffi;

  always @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      search_seen <= 1'b0;
      sffi_seen <= 1'b0;
      searching <= 1'b0;
      sffi_running <= 1'b0;
      sffi_slot <= 1'b0;
      hypothesis <= 3'd0;
      word <= 12'd0;
      step <= 12'd0;
      sample <= 10'd0;
      symbol <= 5'd0;
      read_enable <= 1'b0;
      read_bank <= 1'b0;
      read_addr <= 9'd0;
      elem_freq <= 16'd0;
      tag_low <= 1'b0;
      tag_high <= 1'b0;
      tag_first <= 1'b0;
      tag_sffi <= 1'b0;
    end else begin
      search_seen <= search_go;
      sffi_seen <= sffi_go;
      read_enable <= 1'b0;
      tag_low <= 1'b0;
      tag_high <= 1'b0;
      tag_first <= 1'b0;
      tag_sffi <= 1'b0;

      if (search_event) begin
        searching <= 1'b1;
        hypothesis <= 3'd0;
        word <= 12'd0;
        read_bank <= search_bank;
        step <= search_step;
        elem_freq <= search_freq;
      end else if (searching) begin
        read_enable <= 1'b1;
        read_addr <= word[8:0] - 9'd1;
        tag_low <= (word != 12'd0);
        tag_high <= (word != LAST_WORD);
        tag_first <= (word == 12'd0);
        if (word == LAST_WORD) begin
          word <= 12'd0;
          hypothesis <= hypothesis + 3'd1;
          elem_freq <= elem_freq + {4'd0, step};
          if (hypothesis == 3'd7) begin
            searching <= 1'b0;
          end
        end else begin
          word <= word + 12'd1;
        end
      end

      if (sffi_event) begin
        sffi_running <= 1'b1;
        sffi_slot <= 1'b0;
        sample <= sffi_start;
        symbol <= 5'd0;
        elem_freq <= sffi_freq;
      end else if (sffi_running) begin
        sffi_slot <= !sffi_slot;
        if (!sffi_slot) begin
          read_enable <= 1'b1;
          read_addr <= sample[9:1];
          tag_low <= !sample[0];
          tag_high <= sample[0];
          tag_first <= (symbol == 5'd0);
          tag_sffi <= 1'b1;
          sample <= sample + 10'd1;
          symbol <= symbol + 5'd1;
          if (symbol == 5'd31) begin
            sffi_running <= 1'b0;
          end
        end
      end
    end
  end

  // Tags delayed to meet the registered memory output
  reg tag_low_wait;
  reg tag_high_wait;
  reg tag_first_wait;
  reg tag_sffi_wait;
  reg data_low;
  reg data_high;
  reg data_first;
  reg data_sffi;

  always @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      tag_low_wait <= 1'b0;
      tag_high_wait <= 1'b0;
      tag_first_wait <= 1'b0;
      tag_sffi_wait <= 1'b0;
      data_low <= 1'b0;
      data_high <= 1'b0;
      data_first <= 1'b0;
      data_sffi <= 1'b0;
    end else begin
      tag_low_wait <= tag_low;
      tag_high_wait <= tag_high;
      tag_first_wait <= tag_first;
      tag_sffi_wait <= tag_sffi;
      data_low <= tag_low_wait;
      data_high <= tag_high_wait;
      data_first <= tag_first_wait;
      data_sffi <= tag_sffi_wait;
    end
  end

  // Half-rate phase seen from the fast domain
  reg  half_toggle;
  reg  half_seen;
  wire lower_slot = (half_toggle != half_seen);

  always @(posedge clk_half or negedge rst_half_n) begin
    if (!rst_half_n) begin
      half_toggle <= 1'b0;
    end else begin
      half_toggle <= !half_toggle;
    end
  end

  // Serializer
  always @(posedge clk_fast or negedge rst_fast_n) begin
    if (!rst_fast_n) begin
      half_seen <= 1'b0;
      elem_valid <= 1'b0;
      elem_first <= 1'b0;
      elem_sffi <= 1'b0;
    end else begin
      half_seen <= half_toggle;
      if (lower_slot) begin
        elem_valid <= data_low;
        elem_first <= data_first;
      end else begin
        elem_valid <= data_high;
        elem_first <= data_first && !data_low;
      end
      elem_sffi <= data_sffi;
    end
  end

  always @(posedge clk_fast) begin
    if (lower_slot) begin
      elem_i <= read_data[7:0];
      elem_q <= read_data[15:8];
    end else begin
      elem_i <= read_data[23:16];
      elem_q <= read_data[31:24];
    end
  end

endmodule
