// Search control: dwell events, windows, reference passes and the search sequence
//
// Marker events from the packer become dwell_start and dwell_cancel, and each
// announced dwell takes one window. A search starts once its bank is full and
// windowed (the older dwell first), runs the replay over the eight hypotheses
// and forwards their peaks. The best peak's angle then sets the frequency of
// the SFFI replay, whose 32 symbols go to the top one per cycle. The reference
// chips for the correlator's next pass are named on ref_pass and held here.
module sfs_search_ctl (
  input  wire                     clk,
  input  wire                     rst_n,
  input  wire                     clk_fast,
  input  wire                     rst_fast_n,
  input  wire                     event_toggle,
  input  wire [1:0]               event_kind,
  input  wire                     event_bank,
  input  wire [1:0]               bank_full,
  output reg  [1:0]               bank_busy,
  output reg                      dwell_start,
  output reg                      dwell_cancel,
  output reg                      dwell_bank,
  input  wire                     window_valid,
  input  wire                     window_bank,
  input  wire [15:0]              window_freq,
  input  wire [11:0]              window_step,
  output reg                      window_ready,
  output wire [1:0]               ref_pass,
  input  wire [sfs_pkg::TAPS-1:0] ref_chips,
  output reg                      peak_valid,
  output reg                      peak_bank,
  output reg  [2:0]               peak_hyp,
  output reg  [9:0]               peak_offset,
  output reg  [15:0]              peak_i,
  output reg  [15:0]              peak_q,
  output reg                      sffi_valid,
  output reg                      sffi_bank,
  output reg                      sffi_last,
  output reg  [11:0]              sffi_data,
  output reg  [1:0]               status,
  output reg  [sfs_pkg::TAPS-1:0] coef_signs,
  output reg  [6:0]               coef_inverted,
  input  wire                     load_toggle,
  input  wire                     acc_toggle,
  input  wire [9:0]               acc_offset,
  input  wire [15:0]              acc_i,
  input  wire [15:0]              acc_q,
  output reg                      search_go,
  output reg                      search_bank,
  output wire [15:0]              search_freq,
  output wire [11:0]              search_step,
  output reg                      sffi_go,
  output reg  [9:0]               sffi_start,
  output reg  [15:0]              sffi_freq,
  input  wire                     rot_valid,
  input  wire                     rot_sffi,
  input  wire [7:2]               rot_i,
  input  wire [7:2]               rot_q
);

  import sfs_pkg::*;

  localparam [1:0] EVENT_START = 2'd0;
  localparam [1:0] EVENT_CANCEL = 2'd1;
  localparam [1:0] EVENT_OVERRUN = 2'd2;

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] LAUNCH = 3'd1;
  localparam [2:0] PEAKS = 3'd2;
  localparam [2:0] ANGLE = 3'd3;
  localparam [2:0] SYMBOLS = 3'd4;

  localparam [2:0] LAST_PASS = 3'(PASSES - 1);
  localparam integer MASK_FROM = 256 - (PASSES - 1) * TAPS;

  // SFFI symbol capture in the fast domain
  reg        symbol_toggle;
  reg [11:0] symbol_hold;

  always @(posedge clk_fast or negedge rst_fast_n) begin
    if (!rst_fast_n) begin
      symbol_toggle <= 1'b0;
    end else if (rot_valid && rot_sffi) begin
      symbol_toggle <= !symbol_toggle;
    end
  end

  always @(posedge clk_fast) begin
    if (rot_valid && rot_sffi) begin
      symbol_hold <= {rot_q[7:2], rot_i[7:2]};
    end
  end

  // Events from the other domains
  reg  event_seen;
  reg  load_seen;
  reg  acc_seen;
  reg  symbol_seen;
  wire event_new = (event_toggle != event_seen);
  wire load_new = (load_toggle != load_seen);
  wire peak_new = (acc_toggle != acc_seen);
  wire symbol_new = (symbol_toggle != symbol_seen);

  // Reference for the next pass
  reg  [2:0]      pass_index;
  reg  [TAPS-1:0] chips;
  reg  [TAPS-1:0] counted;
  reg  [6:0]      ones;

  assign ref_pass = pass_index[1:0];

  always @(*) begin
    ones = 7'd0;
    for (int k = 0; k < TAPS; k++) begin
      counted[k] = chips[k] && !(pass_index == LAST_PASS && k >= MASK_FROM);
      ones = ones + {6'd0, counted[k]};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_seen <= 1'b0;
      pass_index <= 3'd0;
    end else begin
      load_seen <= load_toggle;
      if (load_new) begin
        pass_index <= (pass_index == LAST_PASS) ? 3'd0 : pass_index + 3'd1;
      end
    end
  end

  // Signs and their inverted count always come from one copy of ref_chips,
  // also when the reference changes in the middle of a pass
  always @(posedge clk) begin
    chips <= ref_chips;
    coef_signs <= chips;
    coef_inverted <= ones;
  end

  // Dwells and windows
  reg  [1:0]  announced;
  reg  [1:0]  windowed;
  reg         newest;
  reg  [2:0]  hold;
  reg         restart;
  reg         restart_bank;
  reg  [15:0] freq_bank [0:1];
  reg  [11:0] step_bank [0:1];
  reg  [2:0]  state;

  assign search_step = step_bank[search_bank];

  wire        window_take = window_valid && window_ready;
  wire        cancel_now = event_new && (event_kind == EVENT_CANCEL);
  wire        start_now = event_new && (event_kind == EVENT_START);
  wire        restart_now = restart && (hold == 3'd1);
  wire        finish;

  reg  [1:0]  announced_next;
  reg  [1:0]  windowed_next;
  wire [2:0]  hold_next = cancel_now ? 3'd4 : (hold != 3'd0 ? hold - 3'd1 : 3'd0);

  always @(*) begin
    announced_next = announced;
    windowed_next = windowed;
    if (window_take) begin
      windowed_next[window_bank] = 1'b1;
    end
    if (finish) begin
      announced_next[search_bank] = 1'b0;
      windowed_next[search_bank] = 1'b0;
    end
    if (start_now) begin
      announced_next[event_bank] = 1'b1;
      windowed_next[event_bank] = 1'b0;
    end
    if (cancel_now) begin
      announced_next[event_bank] = 1'b0;
      windowed_next[event_bank] = 1'b0;
    end
    if (restart_now) begin
      announced_next[restart_bank] = 1'b1;
      windowed_next[restart_bank] = 1'b0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_seen <= 1'b0;
      announced <= 2'b00;
      windowed <= 2'b00;
      newest <= 1'b1;
      hold <= 3'd0;
      restart <= 1'b0;
      restart_bank <= 1'b0;
      dwell_start <= 1'b0;
      dwell_cancel <= 1'b0;
      dwell_bank <= 1'b0;
      window_ready <= 1'b0;
      status[1] <= 1'b0;
    end else begin
      event_seen <= event_toggle;
      announced <= announced_next;
      windowed <= windowed_next;
      hold <= hold_next;
      window_ready <= (hold_next == 3'd0) && ((announced_next & ~windowed_next) != 2'b00);
      dwell_start <= start_now || restart_now;
      dwell_cancel <= cancel_now;
      status[1] <= event_new && (event_kind == EVENT_OVERRUN);
      if (start_now || cancel_now) begin
        dwell_bank <= event_bank;
      end else if (restart_now) begin
        dwell_bank <= restart_bank;
      end
      if (start_now) begin
        newest <= event_bank;
      end else if (restart_now) begin
        newest <= restart_bank;
      end
      if (cancel_now) begin
        restart <= 1'b1;
        restart_bank <= event_bank;
      end else if (restart_now) begin
        restart <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (window_take) begin
      freq_bank[window_bank] <= window_freq;
      step_bank[window_bank] <= window_step;
    end
  end

  // Search sequence
  wire [1:0]  eligible = bank_full & windowed;
  wire        pick = (eligible == 2'b11) ? !newest : eligible[1];
  reg  [2:0]  hypothesis;
  reg  [15:0] hypothesis_freq;
  reg  [9:0]  best_offset;
  reg  [15:0] best_i;
  reg  [15:0] best_q;
  reg  [15:0] best_freq;
  reg  [4:0]  symbol;
  reg         angle_start;
  wire        angle_done;
  wire [15:0] angle;

  wire        better = (hypothesis == 3'd0) || ($signed(acc_i) > $signed(best_i));
  wire [11:0] step_now = step_bank[search_bank];

  assign search_freq = hypothesis_freq;

  assign finish = (state == ANGLE && angle_done && best_offset > 10'd736)
               || (state == SYMBOLS && symbol_new && symbol == 5'd31);

  sfs_cordic u_cordic (
    .clk   (clk),
    .rst_n (rst_n),
    .start (angle_start),
    .in_i  (best_i),
    .in_q  (best_q),
    .done  (angle_done),
    .angle (angle)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      bank_busy <= 2'b00;
      search_go <= 1'b0;
      search_bank <= 1'b0;
      sffi_go <= 1'b0;
      acc_seen <= 1'b0;
      symbol_seen <= 1'b0;
      hypothesis <= 3'd0;
      symbol <= 5'd0;
      angle_start <= 1'b0;
      peak_valid <= 1'b0;
      peak_bank <= 1'b0;
      peak_hyp <= 3'd0;
      sffi_valid <= 1'b0;
      sffi_bank <= 1'b0;
      sffi_last <= 1'b0;
      status[0] <= 1'b0;
    end else begin
      acc_seen <= acc_toggle;
      symbol_seen <= symbol_toggle;
      angle_start <= 1'b0;
      peak_valid <= 1'b0;
      sffi_valid <= 1'b0;
      sffi_last <= 1'b0;

      case (state)
        IDLE: begin
          if (eligible != 2'b00) begin
            state <= LAUNCH;
            bank_busy[pick] <= 1'b1;
            search_bank <= pick;
            hypothesis <= 3'd0;
            status[0] <= 1'b1;
          end
        end

        // One cycle for the first hypothesis frequency, so no arithmetic follows a crossing
        LAUNCH: begin
          state <= PEAKS;
          search_go <= !search_go;
        end

        PEAKS: begin
          if (peak_new) begin
            peak_valid <= 1'b1;
            peak_bank <= search_bank;
            peak_hyp <= hypothesis;
            hypothesis <= hypothesis + 3'd1;
            if (hypothesis == 3'd7) begin
              state <= ANGLE;
              angle_start <= 1'b1;
            end
          end
        end

        ANGLE: begin
          if (angle_done) begin
            sffi_bank <= search_bank;
            if (best_offset > 10'd736) begin
              state <= IDLE;
              bank_busy[search_bank] <= 1'b0;
              status[0] <= 1'b0;
              sffi_valid <= 1'b1;
              sffi_last <= 1'b1;
            end else begin
              state <= SYMBOLS;
              sffi_go <= !sffi_go;
              symbol <= 5'd0;
            end
          end
        end

        SYMBOLS: begin
          if (symbol_new) begin
            sffi_valid <= 1'b1;
            sffi_last <= (symbol == 5'd31);
            symbol <= symbol + 5'd1;
            if (symbol == 5'd31) begin
              state <= IDLE;
              bank_busy[search_bank] <= 1'b0;
              status[0] <= 1'b0;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Peak, best hypothesis and SFFI data
  always @(posedge clk) begin
    if (state == LAUNCH) begin
      hypothesis_freq <= freq_bank[search_bank] - {2'd0, step_now, 2'd0};
    end else if (state == PEAKS && peak_new) begin
      hypothesis_freq <= hypothesis_freq + {4'd0, step_now};
    end

    if (state == PEAKS && peak_new) begin
      peak_offset <= acc_offset;
      peak_i <= acc_i;
      peak_q <= acc_q;
      if (better) begin
        best_offset <= acc_offset;
        best_i <= acc_i;
        best_q <= acc_q;
        best_freq <= hypothesis_freq;
      end
    end

    if (state == ANGLE && angle_done) begin
      sffi_start <= best_offset + 10'd256;
      sffi_freq <= best_freq + angle;
      sffi_data <= 12'd0;
    end

    if (state == SYMBOLS && symbol_new) begin
      sffi_data <= symbol_hold;
    end
  end

endmodule
