// Dwell-to-dwell timing and frequency loop
//
// Four carrier units track their dwells, and this module serves them from
// one beam-state memory and one CORDIC. Dwell ends, cancels and overruns are
// queued in the order in which the top registers them (carrier 0 first
// within a cycle), and one engine turns each into its report record,
// applying the loop update to the beam state for a dwell that ended with its
// peaks and SFFI. After reset the beam table is cleared before any window.
module sfs_loop (
  input  wire         clk,
  // The assertions' disable iff samples rst_n on the clock
  /* verilator lint_off SYNCASYNCNET */
  input  wire         rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  wire [3:0]   dwell_start,
  input  wire [3:0]   dwell_cancel,
  input  wire [3:0]   dwell_bank,
  input  wire [3:0]   window_ready,
  input  wire [3:0]   peak_valid,
  input  wire [3:0]   peak_bank,
  input  wire [11:0]  peak_hyp,
  input  wire [39:0]  peak_offset,
  input  wire [63:0]  peak_i,
  input  wire [63:0]  peak_q,
  input  wire [3:0]   sffi_valid,
  input  wire [3:0]   sffi_bank,
  input  wire [3:0]   sffi_last,
  input  wire [47:0]  sffi_data,
  input  wire [3:0]   overrun,

  output wire [3:0]   window_valid,
  output wire [3:0]   window_bank,
  output wire [63:0]  window_freq,
  output wire [47:0]  window_step,
  output wire [31:0]  window_beam,

  input  wire [11:0]  step_setting,
  input  wire [15:0]  lock_threshold,
  input  wire [3:0]   miss_limit,
  input  wire [3:0]   loop_shift,

  output reg          cleared,
  input  wire [3:0]   entry_valid,
  input  wire [31:0]  entry_beam,
  output wire [3:0]   entry_take,

  output reg          beam_request,
  output reg          beam_write,
  output reg  [7:0]   beam_addr,
  output reg  [63:0]  beam_wdata,
  input  wire [30:0]  beam_rdata,

  output wire         record_valid,
  output reg  [63:0]  record_data,
  input  wire         record_ready
);

  // Carrier units
  wire [3:0]  read_request;
  wire [31:0] read_beam;
  reg  [3:0]  read_grant;
  wire [3:0]  read_return;
  wire [3:0]  angle_request;
  reg  [3:0]  angle_start;
  wire [3:0]  angle_done;
  wire [63:0] best_i;
  wire [63:0] best_q;
  wire [11:0] best_hyp;
  wire [39:0] best_offset;
  wire [3:0]  end_event;
  wire [3:0]  cancel_event;
  wire [3:0]  overrun_event;
  wire [3:0]  update_ready;
  wire [31:0] done_beam;
  wire [63:0] done_freq;
  wire [63:0] estimate;
  wire [3:0]  sffi_row_valid;
  wire [19:0] sffi_row;
  reg  [3:0]  update_done;
  wire [31:0] cancel_beam;
  reg  [3:0]  cancel_taken;

  wire        cordic_done;
  wire [15:0] cordic_angle;
  reg  [1:0]  cordic_owner;

  reg         tag_valid;
  reg  [1:0]  tag_carrier;
  reg         tag_return;
  reg  [1:0]  tag_return_carrier;

  genvar part;
  generate
    for (part = 0; part < 4; part = part + 1) begin : gen_carrier
      assign read_return[part] = tag_return && (tag_return_carrier == part);
      assign angle_done[part]  = cordic_done && (cordic_owner == part);

      sfs_loop_carrier u_carrier (
        .clk            (clk),
        .rst_n          (rst_n),
        .dwell_start    (dwell_start[part]),
        .dwell_cancel   (dwell_cancel[part]),
        .dwell_bank     (dwell_bank[part]),
        .window_ready   (window_ready[part]),
        .peak_valid     (peak_valid[part]),
        .peak_bank      (peak_bank[part]),
        .peak_hyp       (peak_hyp[3*part +: 3]),
        .peak_offset    (peak_offset[10*part +: 10]),
        .peak_i         (peak_i[16*part +: 16]),
        .peak_q         (peak_q[16*part +: 16]),
        .sffi_valid     (sffi_valid[part]),
        .sffi_bank      (sffi_bank[part]),
        .sffi_last      (sffi_last[part]),
        .sffi_data      (sffi_data[12*part +: 12]),
        .overrun        (overrun[part]),
        .window_valid   (window_valid[part]),
        .window_bank    (window_bank[part]),
        .window_freq    (window_freq[16*part +: 16]),
        .window_step    (window_step[12*part +: 12]),
        .window_beam    (window_beam[8*part +: 8]),
        .step_setting   (step_setting),
        .cleared        (cleared),
        .entry_valid    (entry_valid[part]),
        .entry_beam     (entry_beam[8*part +: 8]),
        .entry_take     (entry_take[part]),
        .read_request   (read_request[part]),
        .read_beam      (read_beam[8*part +: 8]),
        .read_grant     (read_grant[part]),
        .read_return    (read_return[part]),
        .read_freq      (beam_rdata[15:0]),
        .angle_request  (angle_request[part]),
        .angle_start    (angle_start[part]),
        .angle_done     (angle_done[part]),
        .angle          (cordic_angle),
        .best_i         (best_i[16*part +: 16]),
        .best_q         (best_q[16*part +: 16]),
        .best_hyp       (best_hyp[3*part +: 3]),
        .best_offset    (best_offset[10*part +: 10]),
        .end_event      (end_event[part]),
        .cancel_event   (cancel_event[part]),
        .overrun_event  (overrun_event[part]),
        .update_ready   (update_ready[part]),
        .done_beam      (done_beam[8*part +: 8]),
        .done_freq      (done_freq[16*part +: 16]),
        .estimate       (estimate[16*part +: 16]),
        .sffi_row_valid (sffi_row_valid[part]),
        .sffi_row       (sffi_row[5*part +: 5]),
        .update_done    (update_done[part]),
        .cancel_beam    (cancel_beam[8*part +: 8]),
        .cancel_taken   (cancel_taken[part])
      );
    end
  endgenerate

  // Shared CORDIC, lowest carrier first
  reg        cordic_busy;
  reg        cordic_start;
  reg [1:0]  cordic_next;

  always @(*) begin
    cordic_next = 2'd0;
    if (angle_request[0]) begin
      cordic_next = 2'd0;
    end else if (angle_request[1]) begin
      cordic_next = 2'd1;
    end else if (angle_request[2]) begin
      cordic_next = 2'd2;
    end else begin
      cordic_next = 2'd3;
    end
  end

  wire cordic_launch = ~cordic_busy & (|angle_request);

  always @(*) begin
    angle_start = 4'd0;
    angle_start[cordic_next] = cordic_launch;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_busy  <= 1'b0;
      cordic_start <= 1'b0;
      cordic_owner <= 2'd0;
    end else begin
      cordic_start <= cordic_launch;
      if (cordic_launch) begin
        cordic_busy  <= 1'b1;
        cordic_owner <= cordic_next;
      end else if (cordic_done) begin
        cordic_busy <= 1'b0;
      end
    end
  end

  sfs_cordic u_cordic (
    .clk   (clk),
    .rst_n (rst_n),
    .start (cordic_start),
    .in_i  (best_i[16*cordic_owner +: 16]),
    .in_q  (best_q[16*cordic_owner +: 16]),
    .done  (cordic_done),
    .angle (cordic_angle)
  );

  // Event queue, one entry per cycle with events, three bits per carrier
  localparam DEPTH = 16;

  reg  [11:0] queue [0:DEPTH-1];
  reg  [3:0]  queue_head;
  reg  [3:0]  queue_tail;
  reg  [4:0]  queue_count;
  reg  [11:0] current;

  wire [11:0] arriving;

  generate
    for (part = 0; part < 4; part = part + 1) begin : gen_arriving
      assign arriving[3*part]     = end_event[part];
      assign arriving[3*part + 1] = cancel_event[part];
      assign arriving[3*part + 2] = overrun_event[part];
    end
  endgenerate

  wire push = |arriving;
  wire [11:0] finished;
  wire current_last = ((current & ~finished) == 12'd0);
  wire load = (queue_count != 5'd0) && current_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= 4'd0;
      queue_tail  <= 4'd0;
      queue_count <= 5'd0;
      current     <= 12'd0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 4'd1;
      end
      if (load) begin
        queue_head <= queue_head + 4'd1;
        current    <= queue[queue_head];
      end else begin
        current <= current & ~finished;
      end
      queue_count <= queue_count + {4'd0, push} - {4'd0, load};
    end
  end

  always @(posedge clk) begin
    if (push) begin
      queue[queue_tail] <= arriving;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(push && (queue_count == DEPTH) && !load));

  // Next event of the current entry
  reg [3:0] token;

  integer bit_index;

  always @(*) begin
    token = 4'd0;
    for (bit_index = 11; bit_index >= 0; bit_index = bit_index - 1) begin
      if (current[bit_index]) begin
        token = bit_index[3:0];
      end
    end
  end

  reg [1:0] token_carrier;
  reg [1:0] token_kind;

  always @(*) begin
    case (token)
      4'd0, 4'd1, 4'd2: token_carrier = 2'd0;
      4'd3, 4'd4, 4'd5: token_carrier = 2'd1;
      4'd6, 4'd7, 4'd8: token_carrier = 2'd2;
      default:          token_carrier = 2'd3;
    endcase
    case (token)
      4'd0, 4'd3, 4'd6, 4'd9:  token_kind = 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10: token_kind = 2'd1;
      default:                 token_kind = 2'd2;
    endcase
  end

  // Engine
  localparam [2:0] ENGINE_IDLE    = 3'd0;
  localparam [2:0] ENGINE_REQUEST = 3'd1;
  localparam [2:0] ENGINE_DATA    = 3'd2;
  localparam [2:0] ENGINE_UPDATE  = 3'd3;
  localparam [2:0] ENGINE_RECORD  = 3'd4;

  reg [2:0]  engine_state;
  reg [1:0]  engine_carrier;
  reg [1:0]  engine_kind;
  reg [30:0] beam_state;

  wire token_present = (current != 12'd0);
  wire engine_read = cleared && (engine_state == ENGINE_IDLE) && token_present && (token_kind == 2'd0)
                   && update_ready[token_carrier];
  wire engine_write = (engine_state == ENGINE_UPDATE);

  assign record_valid = (engine_state == ENGINE_RECORD);

  reg [11:0] finished_mask;

  always @(*) begin
    finished_mask = 12'd0;
    if (record_valid && record_ready) begin
      finished_mask[3*engine_carrier + engine_kind] = 1'b1;
    end
  end

  assign finished = finished_mask;

  // Loop update
  wire [15:0] state_freq   = beam_state[15:0];
  wire [9:0]  state_timing = beam_state[25:16];
  wire        state_locked = beam_state[26];
  wire [3:0]  state_misses = beam_state[30:27];

  wire [15:0] update_best_i   = best_i[16*engine_carrier +: 16];
  wire [2:0]  update_hyp      = best_hyp[3*engine_carrier +: 3];
  wire [9:0]  update_offset   = best_offset[10*engine_carrier +: 10];
  wire [7:0]  update_beam     = done_beam[8*engine_carrier +: 8];
  wire        update_row_ok   = sffi_row_valid[engine_carrier];
  wire [4:0]  update_row      = update_row_ok ? sffi_row[5*engine_carrier +: 5] : 5'd0;

  wire        hit        = $signed(update_best_i) >= $signed(lock_threshold);
  wire [15:0] correction = estimate[16*engine_carrier +: 16] - done_freq[16*engine_carrier +: 16];
  wire [3:0]  shift      = state_locked ? loop_shift : 4'd0;
  wire [15:0] step       = $signed(correction) >>> shift;
  wire [3:0]  missed     = (state_misses == 4'd15) ? 4'd15 : state_misses + 4'd1;

  wire [15:0] next_freq   = hit ? state_freq + step : state_freq;
  wire [9:0]  next_timing = hit ? update_offset : state_timing;
  wire [3:0]  next_misses = hit ? 4'd0 : missed;
  wire        next_locked = hit | (state_locked & (missed < miss_limit));

  wire [63:0] next_state = {33'd0, next_misses, next_locked, next_timing, next_freq};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state   <= ENGINE_IDLE;
      engine_carrier <= 2'd0;
      engine_kind    <= 2'd0;
      update_done    <= 4'd0;
      cancel_taken   <= 4'd0;
    end else begin
      update_done  <= 4'd0;
      cancel_taken <= 4'd0;
      case (engine_state)
        ENGINE_IDLE: begin
          engine_carrier <= token_carrier;
          engine_kind    <= token_kind;
          if (engine_read) begin
            engine_state <= ENGINE_REQUEST;
          end else if (token_present && (token_kind != 2'd0)) begin
            engine_state <= ENGINE_RECORD;
          end
        end
        ENGINE_REQUEST: begin
          engine_state <= ENGINE_DATA;
        end
        ENGINE_DATA: begin
          engine_state <= ENGINE_UPDATE;
        end
        ENGINE_UPDATE: begin
          engine_state <= ENGINE_RECORD;
          update_done[engine_carrier] <= 1'b1;
        end
        default: begin
          if (record_ready) begin
            engine_state <= ENGINE_IDLE;
            if (engine_kind == 2'd1) begin
              cancel_taken[engine_carrier] <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  // Records
  always @(posedge clk) begin
    if (engine_state == ENGINE_DATA) begin
      beam_state <= beam_rdata;
    end
    if (engine_state == ENGINE_UPDATE) begin
      record_data <= {2'd0, engine_carrier, update_beam, update_hyp, update_offset, update_row_ok,
                      update_row, next_locked, update_best_i, next_freq};
    end else if (engine_state == ENGINE_IDLE) begin
      if (token_kind == 2'd1) begin
        record_data <= {2'd1, token_carrier, cancel_beam[8*token_carrier +: 8], 52'd0};
      end else begin
        record_data <= {2'd2, token_carrier, 60'd0};
      end
    end
  end

  // Beam table clear after reset
  reg [7:0] clear_addr;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_addr <= 8'd0;
      cleared    <= 1'b0;
    end else if (!cleared) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'd255) begin
        cleared <= 1'b1;
      end
    end
  end

  // Beam memory requests: clear, then the engine, then window reads
  reg       window_read;
  reg [1:0] window_carrier;

  always @(*) begin
    window_read    = cleared && !engine_read && !engine_write && (|read_request);
    window_carrier = 2'd0;
    if (read_request[0]) begin
      window_carrier = 2'd0;
    end else if (read_request[1]) begin
      window_carrier = 2'd1;
    end else if (read_request[2]) begin
      window_carrier = 2'd2;
    end else begin
      window_carrier = 2'd3;
    end
    read_grant = 4'd0;
    read_grant[window_carrier] = window_read;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_request       <= 1'b0;
      tag_valid          <= 1'b0;
      tag_carrier        <= 2'd0;
      tag_return         <= 1'b0;
      tag_return_carrier <= 2'd0;
    end else begin
      beam_request       <= !cleared || engine_read || engine_write || window_read;
      tag_valid          <= window_read;
      tag_carrier        <= window_carrier;
      tag_return         <= tag_valid;
      tag_return_carrier <= tag_carrier;
    end
  end

  always @(posedge clk) begin
    if (!cleared) begin
      beam_write <= 1'b1;
      beam_addr  <= clear_addr;
      beam_wdata <= 64'd0;
    end else if (engine_read) begin
      beam_write <= 1'b0;
      beam_addr  <= done_beam[8*token_carrier +: 8];
    end else if (engine_write) begin
      beam_write <= 1'b1;
      beam_addr  <= update_beam;
      beam_wdata <= next_state;
    end else begin
      beam_write <= 1'b0;
      beam_addr  <= read_beam[8*window_carrier +: 8];
    end
  end

endmodule
