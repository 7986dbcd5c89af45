// Dwell bookkeeping of one partition for the loop
//
// Each bank has a context that follows its dwell from dwell_start through
// its hop entry, the beam-state read and the window offer to the end of its
// search. Dwells without an entry wait in a queue in dwell order, where a
// cancel only marks them, so that every dwell still takes its own entry.
// The best peak, the frequency estimate and the SFFI row of the last search
// are held here until the loop has applied the update.
module sfs_loop_carrier (
  input  wire        clk,
  // The assertions' disable iff samples rst_n on the clock
  /* verilator lint_off SYNCASYNCNET */
  input  wire        rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  wire        dwell_start,
  input  wire        dwell_cancel,
  input  wire        dwell_bank,
  input  wire        window_ready,
  input  wire        peak_valid,
  input  wire        peak_bank,
  input  wire [2:0]  peak_hyp,
  input  wire [9:0]  peak_offset,
  input  wire [15:0] peak_i,
  input  wire [15:0] peak_q,
  input  wire        sffi_valid,
  input  wire        sffi_bank,
  input  wire        sffi_last,
  input  wire [11:0] sffi_data,
  input  wire        overrun,

  output reg         window_valid,
  output reg         window_bank,
  output reg  [15:0] window_freq,
  output reg  [11:0] window_step,
  output reg  [7:0]  window_beam,

  input  wire [11:0] step_setting,
  input  wire        cleared,

  input  wire        entry_valid,
  input  wire [7:0]  entry_beam,
  output wire        entry_take,

  output wire        read_request,
  output wire [7:0]  read_beam,
  input  wire        read_grant,
  input  wire        read_return,
  input  wire [15:0] read_freq,

  output reg         angle_request,
  input  wire        angle_start,
  input  wire        angle_done,
  input  wire [15:0] angle,

  output reg  [15:0] best_i,
  output reg  [15:0] best_q,
  output reg  [2:0]  best_hyp,
  output reg  [9:0]  best_offset,

  output wire        end_event,
  output wire        cancel_event,
  output wire        overrun_event,

  output wire        update_ready,
  output reg  [7:0]  done_beam,
  output reg  [15:0] done_freq,
  output reg  [15:0] estimate,
  output wire        sffi_row_valid,
  output wire [4:0]  sffi_row,
  input  wire        update_done,

  output wire [7:0]  cancel_beam,
  input  wire        cancel_taken
);

  localparam [1:0] WINDOW_NONE    = 2'd0;
  localparam [1:0] WINDOW_READING = 2'd1;
  localparam [1:0] WINDOW_OFFERED = 2'd2;
  localparam [1:0] WINDOW_TAKEN   = 2'd3;

  // Partition inputs
  reg        start_held;
  reg        cancel_held;
  reg        bank_held;
  reg        peak_held;
  reg        peak_bank_held;
  reg [2:0]  peak_hyp_held;
  reg [9:0]  peak_offset_held;
  reg [15:0] peak_i_held;
  reg [15:0] peak_q_held;
  reg        sffi_held;
  reg        sffi_bank_held;
  reg        sffi_last_held;
  reg [11:0] sffi_data_held;
  reg        overrun_held;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_held   <= 1'b0;
      cancel_held  <= 1'b0;
      peak_held    <= 1'b0;
      sffi_held    <= 1'b0;
      overrun_held <= 1'b0;
    end else begin
      start_held   <= dwell_start;
      cancel_held  <= dwell_cancel;
      peak_held    <= peak_valid;
      sffi_held    <= sffi_valid;
      overrun_held <= overrun;
    end
  end

  always @(posedge clk) begin
    bank_held        <= dwell_bank;
    peak_bank_held   <= peak_bank;
    peak_hyp_held    <= peak_hyp;
    peak_offset_held <= peak_offset;
    peak_i_held      <= peak_i;
    peak_q_held      <= peak_q;
    sffi_bank_held   <= sffi_bank;
    sffi_last_held   <= sffi_last;
    sffi_data_held   <= sffi_data;
  end

  // Bank contexts
  reg [1:0]  alive;
  reg [1:0]  has_entry;
  reg [1:0]  window_state [0:1];
  reg [7:0]  beam         [0:1];
  reg [15:0] freq_used    [0:1];
  reg [11:0] step_used    [0:1];
  reg        newest;
  reg        read_bank;
  reg        done_pending;

  wire dwell_end       = sffi_held & sffi_last_held;
  wire cancel_live     = cancel_held & alive[bank_held];
  wire cancel_entered  = cancel_live & has_entry[bank_held];
  wire cancel_waiting  = cancel_live & ~has_entry[bank_held];

  // Entry queue
  reg [3:0] queue_valid;
  reg [3:0] queue_bank;
  reg [3:0] queue_cancel;

  wire [3:0] queue_match = queue_valid & ~queue_cancel & (bank_held ? queue_bank : ~queue_bank);
  wire [3:0] marked = queue_cancel | (cancel_waiting ? queue_match : 4'd0);

  wire take           = queue_valid[0] & entry_valid;
  wire take_cancelled = take & marked[0];
  wire take_live      = take & ~marked[0];
  wire take_bank      = queue_bank[0];

  assign entry_take = take;

  wire [3:0] popped_valid  = take ? {1'b0, queue_valid[3:1]} : queue_valid;
  wire [3:0] popped_bank   = take ? {1'b0, queue_bank[3:1]}  : queue_bank;
  wire [3:0] popped_cancel = take ? {1'b0, marked[3:1]}      : marked;
  wire [3:0] push_slot     = start_held ? (popped_valid ^ {popped_valid[2:0], 1'b1}) : 4'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid  <= 4'd0;
      queue_bank   <= 4'd0;
      queue_cancel <= 4'd0;
    end else begin
      queue_valid  <= popped_valid | push_slot;
      queue_bank   <= (popped_bank & ~push_slot) | (bank_held ? push_slot : 4'd0);
      queue_cancel <= popped_cancel & ~push_slot;
    end
  end

  // A carrier holds at most two live dwells, so the queue only fills when
  // cancelled dwells pile up behind an empty schedule.
  assert property (@(posedge clk) disable iff (!rst_n) !(start_held && popped_valid[3]));

  // Window read
  wire [1:0] need;

  assign need[0] = alive[0] & has_entry[0] & (window_state[0] == WINDOW_NONE);
  assign need[1] = alive[1] & has_entry[1] & (window_state[1] == WINDOW_NONE);

  wire candidate = (need[0] & need[1]) ? ~newest : need[1];
  wire other     = ~candidate;
  wire reading   = (window_state[0] == WINDOW_READING) | (window_state[1] == WINDOW_READING);

  // Same-carrier hold: an older live dwell, or an update not yet written,
  // on the same beam
  wire held = (alive[other] & (newest == candidate) & (beam[other] == beam[candidate]))
            | (done_pending & (done_beam == beam[candidate]));

  assign read_request = cleared & (|need) & ~window_valid & ~reading & ~held;
  assign read_beam    = beam[candidate];

  wire install = read_return & alive[read_bank] & (window_state[read_bank] == WINDOW_READING)
               & ~(cancel_live & (bank_held == read_bank));
  wire transfer = window_valid & window_ready;
  wire withdraw = window_valid & cancel_live & (window_bank == bank_held);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest    <= 1'b0;
      read_bank <= 1'b0;
    end else begin
      if (start_held) begin
        newest <= bank_held;
      end
      if (read_grant) begin
        read_bank <= candidate;
      end
    end
  end

  genvar bank;
  generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : gen_bank
      wire opening = start_held && (bank_held == bank);
      wire closing = (cancel_live && (bank_held == bank)) || (dwell_end && (sffi_bank_held == bank));

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          alive[bank]        <= 1'b0;
          has_entry[bank]    <= 1'b0;
          window_state[bank] <= WINDOW_NONE;
        end else if (opening || closing) begin
          alive[bank]        <= opening;
          has_entry[bank]    <= 1'b0;
          window_state[bank] <= WINDOW_NONE;
        end else begin
          if (take_live && (take_bank == bank)) begin
            has_entry[bank] <= 1'b1;
          end
          if (read_grant && (candidate == bank)) begin
            window_state[bank] <= WINDOW_READING;
          end
          if (read_return && (read_bank == bank)) begin
            window_state[bank] <= install ? WINDOW_OFFERED : WINDOW_NONE;
          end
          if (transfer && (window_bank == bank)) begin
            window_state[bank] <= WINDOW_TAKEN;
          end
        end
      end

      always @(posedge clk) begin
        if (take_live && (take_bank == bank)) begin
          beam[bank] <= entry_beam;
        end
        if (install && (read_bank == bank)) begin
          freq_used[bank] <= read_freq;
          step_used[bank] <= step_setting;
        end
      end
    end
  endgenerate

  // Window offer
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_bank  <= 1'b0;
    end else if (install) begin
      window_valid <= 1'b1;
      window_bank  <= read_bank;
    end else if (transfer || withdraw) begin
      window_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (install) begin
      window_freq <= read_freq;
      window_step <= step_setting;
      window_beam <= beam[read_bank];
    end
  end

  // Best peak of the search
  wire peak_better = (peak_hyp_held == 3'd0) || ($signed(peak_i_held) > $signed(best_i));
  reg  peaks_complete;
  reg  search_bank;

  always @(posedge clk) begin
    if (peak_held && peak_better) begin
      best_i      <= peak_i_held;
      best_q      <= peak_q_held;
      best_hyp    <= peak_hyp_held;
      best_offset <= peak_offset_held;
    end
    if (peak_held) begin
      search_bank <= peak_bank_held;
    end
  end

  // Frequency estimate, the best hypothesis first and its angle on top
  wire signed [3:0]  hyp_offset   = $signed({1'b0, best_hyp}) - 4'sd4;
  wire signed [15:0] step_product = hyp_offset * $signed({1'b0, step_used[search_bank]});
  wire [15:0]        hyp_freq     = freq_used[search_bank] + step_product;

  reg estimate_ready;
  reg row_ready;

  wire fht_done;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peaks_complete <= 1'b0;
      angle_request  <= 1'b0;
      estimate_ready <= 1'b0;
      row_ready      <= 1'b0;
      done_pending   <= 1'b0;
    end else begin
      peaks_complete <= peak_held && (peak_hyp_held == 3'd7);
      if (peaks_complete) begin
        angle_request <= 1'b1;
      end else if (angle_start) begin
        angle_request <= 1'b0;
      end
      if (update_done) begin
        estimate_ready <= 1'b0;
        row_ready      <= 1'b0;
        done_pending   <= 1'b0;
      end else begin
        if (angle_done) begin
          estimate_ready <= 1'b1;
        end
        if (fht_done) begin
          row_ready <= 1'b1;
        end
        if (dwell_end) begin
          done_pending <= 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (peaks_complete) begin
      estimate <= hyp_freq;
    end else if (angle_done) begin
      estimate <= estimate + angle;
    end
    if (dwell_end) begin
      done_beam <= beam[sffi_bank_held];
      done_freq <= freq_used[sffi_bank_held];
    end
  end

  // The next search of this partition sends its first peak thousands of
  // cycles later, so its update has been applied long before.
  assert property (@(posedge clk) disable iff (!rst_n) !(dwell_end && done_pending));

  assign update_ready = done_pending & estimate_ready & row_ready;

  // SFFI row
  sfs_fht u_fht (
    .clk          (clk),
    .rst_n        (rst_n),
    .symbol_valid (sffi_held),
    .symbol_last  (sffi_last_held),
    .symbol_data  (sffi_data_held),
    .done         (fht_done),
    .row          (sffi_row),
    .row_valid    (sffi_row_valid)
  );

  // Dwell events
  assign end_event     = dwell_end;
  assign cancel_event  = cancel_entered | take_cancelled;
  assign overrun_event = overrun_held;

  // Beams of cancelled dwells, waiting for their records
  reg [7:0] cancelled_beam [0:3];
  reg [1:0] cancel_read;
  reg [1:0] cancel_write;
  reg [2:0] cancel_count;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_read  <= 2'd0;
      cancel_write <= 2'd0;
      cancel_count <= 3'd0;
    end else begin
      if (cancel_event) begin
        cancel_write <= cancel_write + 2'd1;
      end
      if (cancel_taken) begin
        cancel_read <= cancel_read + 2'd1;
      end
      cancel_count <= cancel_count + {2'b00, cancel_event} - {2'b00, cancel_taken};
    end
  end

  always @(posedge clk) begin
    if (cancel_event) begin
      cancelled_beam[cancel_write] <= cancel_entered ? beam[bank_held] : entry_beam;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(cancel_event && (cancel_count == 3'd4)));

  assign cancel_beam = cancelled_beam[cancel_read];

endmodule
