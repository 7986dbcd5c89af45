// Memory selection rules and the segment sum entry, checked inside the design beside either testbench
`timescale 1ns/1ps

// Bench state that the memory rules and latency probes inside the design read
package rule_state;

  int      resets;
  bit      reset_low;
  bit      judging;
  real     period_ns = 5.555;
  logic    quarter_clock;
  int      errors;
  int      checked_reads;
  int      checked_writes;
  bit      reported;

  // Accesses of the memory pairs of one partition, by their common path
  realtime pair_time [string];
  string   pair_owner [string];
  logic [31:0] pair_access [string];

  function automatic int find(input string text, input string part);
    for (int index = 0; index + part.len() <= text.len(); index++)
      if (text.substr(index, index + part.len() - 1) == part)
        return index;
    return -1;
  endfunction

  function automatic void fail(input string where, input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %s at %.3f ns: %s", where, $realtime, message);
  endfunction

  // Two accesses that must not meet, or must match, in one cycle of a pair of memories
  function automatic void pair_check(input string key, input string self, input logic [31:0] access,
                                     input bit must_match);
    if (pair_time.exists(key) && pair_time[key] == $realtime && pair_owner[key] != self) begin
      if (must_match && pair_access[key] != access)
        fail(key, $sformatf("%s and %s differ in one cycle (%08h, %08h)", self, pair_owner[key], access,
                            pair_access[key]));
      if (!must_match)
        fail(key, $sformatf("%s and %s are both read in one cycle", self, pair_owner[key]));
    end
    pair_time[key] = $realtime;
    pair_owner[key] = self;
    pair_access[key] = access;
  endfunction

endpackage

// rst_n, clk_quarter and the clk_fast period as the design sees them, and the summary line
module bench_state_watch (
  input wire clk_fast,
  input wire clk_quarter,
  input wire rst_n
);

  import rule_state::*;

  realtime last_edge;

  initial
    last_edge = 0;

  always @(rst_n) begin
    if (rst_n === 1'b0) begin
      resets++;
      reset_low = 1'b1;
    end else if (rst_n === 1'b1 && resets > 0) begin
      reset_low = 1'b0;
      judging = 1'b1;
    end
  end

  always @(clk_quarter)
    quarter_clock = clk_quarter;

  always @(posedge clk_fast) begin
    if (last_edge > 0)
      period_ns = $realtime - last_edge;
    last_edge = $realtime;
  end

  final begin
    if (!reported)
      $display("memory rules: %0d reads and %0d writes checked, %0d errors", checked_reads, checked_writes, errors);
    reported = 1'b1;
  end

endmodule

bind sfs_search bench_state_watch u_watch (
  .clk_fast    (clk_fast),
  .clk_quarter (clk_quarter),
  .rst_n       (rst_n)
);

// Dwell bank rules at the memory's pins, checked on the falling edge before each access
module dwell_bank_rules (
  input wire       clk,
  input wire       select,
  input wire       write,
  input wire       read,
  input wire [8:0] addr,
  input wire       bist
);

  import rule_state::*;

  localparam int STREAM_WORDS = sfs_pkg::PASSES * 512 + sfs_pkg::TAPS / 2 + 1;
  localparam int IDLE = 0;
  localparam int SEARCH = 1;
  localparam int SYMBOLS = 2;

  string path;
  string key;
  int    bank;
  int    state;
  int    hypothesis;
  int    word;
  int    symbol;
  int    first_word;
  int    start_parity;
  int    last_write;
  bit    searched;
  int    resets_seen;

  initial begin
    path = $sformatf("%m");
    key = path.substr(0, find(path, "dwell_buffer") - 1);
    bank = find(path, "bank[1]") >= 0 ? 1 : 0;
    state = IDLE;
    last_write = -1;
    searched = 1'b0;
    resets_seen = 0;
  end

  task automatic read_access();
    int expected;
    checked_reads++;
    pair_check({key, "read"}, path, 32'(bank), 1'b0);
    case (state)
      IDLE: begin
        if (addr == 9'd511) begin
          state = SEARCH;
          hypothesis = 0;
          word = 1;
        end else if (searched && addr >= 9'd128 && addr <= 9'd496) begin
          state = SYMBOLS;
          searched = 1'b0;
          symbol = 1;
          first_word = int'(addr);
          start_parity = -1;
        end else begin
          fail(path, $sformatf("read of word %0d outside a search or SFFI replay", addr));
        end
      end
      SEARCH: begin
        expected = word == 0 ? 511 : (word - 1) % 512;
        if (int'(addr) != expected)
          fail(path, $sformatf("hypothesis %0d reads word %0d at stream position %0d, expected %0d", hypothesis,
                               addr, word, expected));
        word++;
        if (word == STREAM_WORDS) begin
          word = 0;
          hypothesis++;
          if (hypothesis == 8) begin
            state = IDLE;
            searched = 1'b1;
          end
        end
      end
      default: begin
        if (symbol % 2 == 1 || symbol >= 64) begin
          fail(path, $sformatf("SFFI replay reads in two cycles in a row or past its 32 symbols"));
        end else begin
          if (start_parity < 0)
            start_parity = int'(addr) - first_word;
          expected = first_word + (start_parity + symbol / 2) / 2;
          if (start_parity > 1 || int'(addr) != expected)
            fail(path, $sformatf("SFFI symbol %0d reads word %0d", symbol / 2, addr));
        end
        symbol++;
      end
    endcase
  endtask

  always @(negedge clk) begin
    if (resets != resets_seen) begin
      resets_seen = resets;
      state = IDLE;
      searched = 1'b0;
      last_write = -1;
    end
    if (judging) begin
      if ($isunknown(select) || (select && ($isunknown({write, read, addr}) || bist !== 1'b0)))
        fail(path, "unknown or BIST control pins");
      else if (select && reset_low)
        fail(path, "selected while rst_n is low");
      else if (select && write) begin
        checked_writes++;
        if (read !== 1'b0)
          fail(path, "read and write enabled together");
        if (state != IDLE)
          fail(path, "written while a search or SFFI replay reads it");
        if (int'(addr) != 0 && int'(addr) != last_write + 1)
          fail(path, $sformatf("word %0d written after word %0d", addr, last_write));
        last_write = int'(addr);
        searched = 1'b0;
        state = IDLE;
      end else if (select) begin
        if (read !== 1'b1)
          fail(path, "selected with neither read nor write enabled");
        read_access();
      end else if (state == SEARCH) begin
        fail(path, $sformatf("search stream stops at hypothesis %0d position %0d", hypothesis, word));
        state = IDLE;
      end else if (state == SYMBOLS) begin
        if (symbol % 2 == 0)
          fail(path, $sformatf("SFFI replay stops at symbol %0d", symbol / 2));
        symbol++;
        if (symbol >= 64)
          state = IDLE;
      end
    end
  end

endmodule

// Accumulator memory rules: port B writes each hypothesis's passes, port A reads three cycles ahead
module accumulator_rules (
  input wire       clk,
  input wire       read_select,
  input wire       read_write,
  input wire       read_read,
  input wire [8:0] read_addr,
  input wire       write_select,
  input wire       write_write,
  input wire       write_read,
  input wire [8:0] write_addr,
  input wire       bist
);

  import rule_state::*;

  localparam int PASS_WRITES = 512;
  localparam int STREAM_WRITES = sfs_pkg::PASSES * PASS_WRITES;

  string path;
  string key;
  bit    streaming;
  int    count;
  bit    read_seen [3];
  int    read_word [3];
  int    resets_seen;

  initial begin
    path = $sformatf("%m");
    key = path.substr(0, find(path, "accumulator") - 1);
    streaming = 1'b0;
    count = 0;
    read_seen = '{1'b0, 1'b0, 1'b0};
    resets_seen = 0;
  end

  always @(negedge clk) begin
    bit read;
    bit write;
    int expected;
    if (resets != resets_seen) begin
      resets_seen = resets;
      streaming = 1'b0;
      read_seen = '{1'b0, 1'b0, 1'b0};
    end
    read = read_select === 1'b1;
    write = write_select === 1'b1;
    if (judging) begin
      pair_check({key, "pair"}, path, {12'd0, read, write, read ? read_addr : 9'd0, write ? write_addr : 9'd0},
                 1'b1);
      if ($isunknown({read_select, write_select}) || (read && $isunknown(read_addr))
          || (write && $isunknown(write_addr)) || bist !== 1'b0)
        fail(path, "unknown or BIST control pins");
      else if ((read || write) && reset_low)
        fail(path, "selected while rst_n is low");
      if (read && (read_write !== 1'b0 || read_read !== 1'b1))
        fail(path, "port A selected without a plain read");
      if (write && (write_write !== 1'b1 || write_read !== 1'b0))
        fail(path, "port B selected without a plain write");

      if (write) begin
        checked_writes++;
        if (!streaming) begin
          streaming = 1'b1;
          count = 0;
        end
        expected = (count % PASS_WRITES - (count / PASS_WRITES) * sfs_pkg::TAPS / 2 + 4 * PASS_WRITES) % PASS_WRITES;
        if (int'(write_addr) != expected)
          fail(path, $sformatf("write %0d of a hypothesis goes to word %0d, expected %0d", count, write_addr,
                               expected));
        if (count >= PASS_WRITES && (!read_seen[2] || read_word[2] != int'(write_addr)))
          fail(path, $sformatf("write %0d of a hypothesis (word %0d) without its read three cycles before", count,
                               write_addr));
        if (count < PASS_WRITES && read_seen[2])
          fail(path, $sformatf("first-pass write %0d follows a read", count));
        count++;
        if (count == STREAM_WRITES)
          streaming = 1'b0;
      end else begin
        if (streaming)
          fail(path, $sformatf("writes stop after %0d of a hypothesis's %0d", count, STREAM_WRITES));
        if (read_seen[2])
          fail(path, $sformatf("read of word %0d with no write three cycles later", read_word[2]));
        streaming = 1'b0;
      end
      if (read)
        checked_reads++;
    end
    read_seen[2] = read_seen[1];
    read_word[2] = read_word[1];
    read_seen[1] = read_seen[0];
    read_word[1] = read_word[0];
    read_seen[0] = judging && read;
    read_word[0] = int'(read_addr);
  end

endmodule

bind RM_IHPSG13_1P_512x32_c2_bm_bist dwell_bank_rules u_rules (
  .clk    (A_CLK),
  .select (A_MEN),
  .write  (A_WEN),
  .read   (A_REN),
  .addr   (A_ADDR),
  .bist   (A_BIST_EN)
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist accumulator_rules u_rules (
  .clk          (A_CLK),
  .read_select  (A_MEN),
  .read_write   (A_WEN),
  .read_read    (A_REN),
  .read_addr    (A_ADDR),
  .write_select (B_MEN),
  .write_write  (B_WEN),
  .write_read   (B_REN),
  .write_addr   (B_ADDR),
  .bist         (A_BIST_EN | B_BIST_EN)
);

// Beam and report memory rules: one access per clk_quarter cycle, on its edge, the clear after each
// reset, and report records read in the order written
module port_memory_rules (
  input wire        clk,
  input wire        select,
  input wire        write,
  input wire        read,
  input wire [7:0]  addr,
  input wire [63:0] data,
  input wire        bist
);

  import rule_state::*;

  string path;
  bit    beam;
  bit    pending;
  int    half_cycle;
  int    last_access;
  int    cleared;
  int    written;
  int    taken;
  int    resets_seen;

  initial begin
    path = $sformatf("%m");
    beam = find(path, "beam_memory") >= 0;
    pending = 1'b0;
    half_cycle = 0;
    last_access = -100;
    cleared = 0;
    written = 0;
    taken = 0;
    resets_seen = 0;
  end

  always @(negedge clk) begin
    half_cycle++;
    pending = 1'b0;
    if (resets != resets_seen) begin
      resets_seen = resets;
      cleared = 0;
      written = 0;
      taken = 0;
    end
    if (judging) begin
      if ($isunknown(select) || (select && ($isunknown({write, read, addr}) || bist !== 1'b0)))
        fail(path, "unknown or BIST control pins");
      else if (select && reset_low)
        fail(path, "selected while rst_n is low");
      else if (select) begin
        pending = 1'b1;
        if (read !== !write)
          fail(path, "read enable is not the inverse of write enable");
        if (beam && cleared < 256) begin
          if (write !== 1'b1 || int'(addr) != cleared || data !== 64'd0)
            fail(path, $sformatf("access %0d after reset is not the clear of entry %0d", cleared, cleared));
          if (cleared > 0 && half_cycle - last_access != 2)
            fail(path, "the clear skips a clk_quarter cycle");
          cleared++;
        end else if (!beam && write) begin
          if (int'(addr) != written % 256 || written - taken >= 256)
            fail(path, $sformatf("record %0d written to entry %0d with %0d unread", written, addr, written - taken));
          written++;
        end else if (!beam) begin
          if (int'(addr) != taken % 256 || taken >= written)
            fail(path, $sformatf("record %0d read from entry %0d with %0d written", taken, addr, written));
          taken++;
        end
        if (write)
          checked_writes++;
        else
          checked_reads++;
        last_access = half_cycle;
      end
    end
  end

  // The access happens on the next rising edge, which must also be a clk_quarter edge
  always @(posedge clk) begin
    if (pending) begin
      #(period_ns / 10.0);
      if (quarter_clock !== 1'b1)
        fail(path, "accessed on a clk_half edge that is not a clk_quarter edge");
    end
  end

endmodule

bind RM_IHPSG13_1P_256x64_c2_bm_bist port_memory_rules u_rules (
  .clk    (A_CLK),
  .select (A_MEN),
  .write  (A_WEN),
  .read   (A_REN),
  .addr   (A_ADDR),
  .data   (A_DIN),
  .bist   (A_BIST_EN)
);

// Each pair of segment sums enters the accumulator's input register within one clk_fast period
module segment_entry_rules (
  input wire        clk,
  input wire        pair_valid,
  input wire [15:0] even_i,
  input wire [15:0] even_q,
  input wire [15:0] odd_i,
  input wire [15:0] odd_q,
  input wire        in_valid,
  input wire [15:0] in_even_i,
  input wire [15:0] in_even_q,
  input wire [15:0] in_odd_i,
  input wire [15:0] in_odd_q
);

  import rule_state::*;

  string   path;
  realtime launched;
  bit      waiting;
  int      launch_resets;

  initial begin
    path = $sformatf("%m");
    waiting = 1'b0;
  end

  always @(pair_valid) begin
    if (pair_valid === 1'b1) begin
      launched = $realtime;
      launch_resets = resets;
      waiting = 1'b1;
    end else if (waiting) begin
      // A reset clears the pair together with rst_n, so the verdict waits for the bench to note it
      #(period_ns / 10.0);
      if (waiting && judging && resets == launch_resets)
        fail(path, "a pair of segment sums left the correlator without entering the accumulator");
      waiting = 1'b0;
    end
  end

  always @(posedge clk) begin
    logic [63:0] sums;
    if (pair_valid === 1'b1 && waiting) begin
      waiting = 1'b0;
      sums = {even_i, even_q, odd_i, odd_q};
      if ($realtime - launched > 1.1 * period_ns)
        fail(path, $sformatf("segment sums entered the accumulator %.3f ns after the correlator's output",
                             $realtime - launched));
      #(period_ns / 10.0);
      if (judging && resets == launch_resets && (in_valid !== 1'b1 || {in_even_i, in_even_q, in_odd_i, in_odd_q} !== sums))
        fail(path, "the accumulator's input register did not take the pair of sums");
    end
  end

endmodule

bind sfs_accumulator segment_entry_rules u_entry (
  .clk        (clk),
  .pair_valid (pair_valid),
  .even_i     (even_i),
  .even_q     (even_q),
  .odd_i      (odd_i),
  .odd_q      (odd_q),
  .in_valid   (in_valid),
  .in_even_i  (in_even_i),
  .in_even_q  (in_even_q),
  .in_odd_i   (in_odd_i),
  .in_odd_q   (in_odd_q)
);
