diff -ruN a/tb/firenzo_sfs_tb.sv b/tb/firenzo_sfs_tb.sv
--- a/tb/firenzo_sfs_tb.sv
+++ b/tb/firenzo_sfs_tb.sv
@@ -93,6 +93,7 @@
 
   // Case data
   string test_name;
+  string cases;
   string folder;
   logic [31:0] meta [8];
   logic [127:0] events [MAX_EVENTS];
@@ -144,7 +145,11 @@
     tick_delay = period_ns / 5.0;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
-    folder = {"tests/cases/", test_name, "/"};
+    if (!$value$plusargs("cases=%s", cases))
+      cases = "tests/cases/";
+    if (cases.getc(cases.len() - 1) != "/")
+      cases = {cases, "/"};
+    folder = {cases, test_name, "/"};
     for (int index = 0; index < 8; index++)
       meta[index] = 32'd0;
     $readmemh({folder, "meta.hex"}, meta);
@@ -196,7 +201,7 @@
                              record[61:60], record[59:52], record[51:49], record[48:39], record[38], record[37:33],
                              record[32], $signed(record[31:16]), $signed(record[15:0]));
       2'd1: return $sformatf("cancelled c%0d beam %0d", record[61:60], record[59:52]);
-      2'd2: return $sformatf("overrun c%0d", record[61:60]);
+      2'd2: return $sformatf("overrun c%0d beam %0d no entry %0d", record[61:60], record[59:52], record[51]);
       default: return $sformatf("dropped %0d", record[15:0]);
     endcase
   endfunction
diff -ruN a/tb/sfs_loop_tb.sv b/tb/sfs_loop_tb.sv
--- a/tb/sfs_loop_tb.sv
+++ b/tb/sfs_loop_tb.sv
@@ -0,0 +1,546 @@
+// Unit testbench of sfs_loop: record order for events in one cycle and behind a stalled record port
+`timescale 1ns/1ps
+
+module sfs_loop_tb;
+
+  localparam int TIMEOUT = 2000;
+
+  logic         clk;
+  logic         rst_n;
+  logic [3:0]   dwell_start;
+  logic [3:0]   dwell_cancel;
+  logic [3:0]   dwell_bank;
+  logic [3:0]   peak_valid;
+  logic [3:0]   peak_bank;
+  logic [11:0]  peak_hyp;
+  logic [39:0]  peak_offset;
+  logic [63:0]  peak_i;
+  logic [63:0]  peak_q;
+  logic [3:0]   sffi_valid;
+  logic [3:0]   sffi_bank;
+  logic [3:0]   sffi_last;
+  logic [47:0]  sffi_data;
+  logic [3:0]   overrun;
+  wire  [3:0]   window_valid;
+  wire  [3:0]   window_bank;
+  wire  [63:0]  window_freq;
+  wire  [47:0]  window_step;
+  wire  [31:0]  window_beam;
+  wire          cleared;
+  logic [3:0]   entry_valid;
+  logic [31:0]  entry_beam;
+  wire  [3:0]   entry_take;
+  wire          beam_request;
+  wire          beam_write;
+  wire  [7:0]   beam_addr;
+  wire  [63:0]  beam_wdata;
+  logic [63:0]  beam_rdata;
+  wire          record_valid;
+  wire  [63:0]  record_data;
+  logic         record_ready;
+
+  sfs_loop dut (
+    .clk            (clk),
+    .rst_n          (rst_n),
+    .dwell_start    (dwell_start),
+    .dwell_cancel   (dwell_cancel),
+    .dwell_bank     (dwell_bank),
+    .window_ready   (4'hF),
+    .peak_valid     (peak_valid),
+    .peak_bank      (peak_bank),
+    .peak_hyp       (peak_hyp),
+    .peak_offset    (peak_offset),
+    .peak_i         (peak_i),
+    .peak_q         (peak_q),
+    .sffi_valid     (sffi_valid),
+    .sffi_bank      (sffi_bank),
+    .sffi_last      (sffi_last),
+    .sffi_data      (sffi_data),
+    .overrun        (overrun),
+    .window_valid   (window_valid),
+    .window_bank    (window_bank),
+    .window_freq    (window_freq),
+    .window_step    (window_step),
+    .window_beam    (window_beam),
+    .step_setting   (12'd3000),
+    .lock_threshold (16'd2500),
+    .miss_limit     (4'd2),
+    .loop_shift     (4'd2),
+    .cleared        (cleared),
+    .entry_valid    (entry_valid),
+    .entry_beam     (entry_beam),
+    .entry_take     (entry_take),
+    .beam_request   (beam_request),
+    .beam_write     (beam_write),
+    .beam_addr      (beam_addr),
+    .beam_wdata     (beam_wdata),
+    .beam_rdata     (beam_rdata[30:0]),
+    .record_valid   (record_valid),
+    .record_data    (record_data),
+    .record_ready   (record_ready)
+  );
+
+  initial begin
+    clk = 1'b0;
+    forever #10 clk = ~clk;
+  end
+
+  // Beam-state memory, read data one cycle after the registered request
+  logic [63:0] beam_memory [256];
+
+  always @(posedge clk) begin
+    if (beam_request) begin
+      if (beam_write)
+        beam_memory[beam_addr] <= beam_wdata;
+      else
+        beam_rdata <= beam_memory[beam_addr];
+    end
+  end
+
+  // Hop schedules, one queue of beams for each carrier. A take is sampled on the falling edge and
+  // the queue moves just after the rising one, with the other stimulus.
+  logic [7:0] schedule [4][$];
+  logic [3:0] taken;
+
+  always @(negedge clk)
+    taken = entry_take;
+
+  task automatic offer();
+    for (int carrier = 0; carrier < 4; carrier++) begin
+      entry_valid[carrier] = schedule[carrier].size() > 0;
+      entry_beam[8*carrier +: 8] = entry_valid[carrier] ? schedule[carrier][0] : 8'd0;
+    end
+  endtask
+
+  task automatic send(input int carrier, input int beam);
+    schedule[carrier].push_back(8'(beam));
+    offer();
+  endtask
+
+  // Records and the event queue's entries as the loop registers them
+  int errors;
+  int cycle;
+  int last_transfer;
+  int end_delay;
+  int end_seen;
+  int queue_most;
+  logic [63:0] records [$];
+  logic [11:0] arrivals [$];
+
+  always @(posedge clk) begin
+    cycle++;
+    if (rst_n && dut.end_event[0] && end_seen < 0)
+      end_seen = cycle;
+    if (rst_n && int'(dut.queue_count) > queue_most)
+      queue_most = int'(dut.queue_count);
+    if (record_valid && record_ready)
+      records.push_back(record_data);
+    if (rst_n && dut.push)
+      arrivals.push_back(dut.arriving);
+  end
+
+  function automatic string describe(input logic [63:0] record);
+    return $sformatf("kind %0d carrier %0d beam %0d", record[63:62], record[61:60], record[59:52]);
+  endfunction
+
+  // Stimulus is driven just after a clock edge, so the loop registers it at the next one
+  task automatic tick(input int count = 1);
+    repeat (count) begin
+      @(posedge clk);
+      #1;
+      for (int carrier = 0; carrier < 4; carrier++)
+        if (taken[carrier] && schedule[carrier].size() > 0)
+          void'(schedule[carrier].pop_front());
+      offer();
+      dwell_start = 4'd0;
+      dwell_cancel = 4'd0;
+      peak_valid = 4'd0;
+      sffi_valid = 4'd0;
+      sffi_last = 4'd0;
+      overrun = 4'd0;
+    end
+  endtask
+
+  task automatic start(input int carrier, input int bank);
+    dwell_start[carrier] = 1'b1;
+    dwell_bank[carrier] = 1'(bank);
+  endtask
+
+  task automatic cancel(input int carrier, input int bank);
+    dwell_cancel[carrier] = 1'b1;
+    dwell_bank[carrier] = 1'(bank);
+  endtask
+
+  task automatic search_end(input int carrier, input int bank);
+    sffi_valid[carrier] = 1'b1;
+    sffi_last[carrier] = 1'b1;
+    sffi_bank[carrier] = 1'(bank);
+    sffi_data[12*carrier +: 12] = 12'd0;
+  endtask
+
+  // Eight hypotheses' peaks of one bank's search, the best on hypothesis 5
+  task automatic peaks(input logic [3:0] carriers, input int bank);
+    for (int hypothesis = 0; hypothesis < 8; hypothesis++) begin
+      for (int carrier = 0; carrier < 4; carrier++) begin
+        if (carriers[carrier]) begin
+          peak_valid[carrier] = 1'b1;
+          peak_bank[carrier] = 1'(bank);
+          peak_hyp[3*carrier +: 3] = 3'(hypothesis);
+          peak_offset[10*carrier +: 10] = 10'(100 + hypothesis);
+          peak_i[16*carrier +: 16] = hypothesis == 5 ? 16'd4000 : 16'd1000;
+          peak_q[16*carrier +: 16] = 16'd300;
+        end
+      end
+      tick();
+    end
+  endtask
+
+  // Every carrier in the list has its window offered and taken for the bank
+  task automatic windows(input logic [3:0] carriers, input int bank);
+    int waited;
+    logic [3:0] seen;
+    seen = 4'd0;
+    waited = 0;
+    while ((seen & carriers) != carriers && waited < TIMEOUT) begin
+      for (int carrier = 0; carrier < 4; carrier++)
+        if (window_valid[carrier] && window_bank[carrier] == 1'(bank))
+          seen[carrier] = 1'b1;
+      tick();
+      waited++;
+    end
+    if ((seen & carriers) != carriers) begin
+      $display("ERROR cycle %0d: no window for carriers %b bank %0d", cycle, carriers & ~seen, bank);
+      errors++;
+    end
+  endtask
+
+  // The engine's records from here on must be exactly these, in this order
+  task automatic expect_records(input string name, input logic [63:0] wanted [$], input logic [11:0] arrival);
+    int waited;
+    bit together;
+    waited = 0;
+    while (records.size() < wanted.size() && waited < TIMEOUT) begin
+      tick();
+      waited++;
+    end
+    tick(8);
+
+    // The stimulus must have put every event of the check into one entry of the event queue
+    together = 1'b0;
+    foreach (arrivals[index])
+      if (arrivals[index] == arrival)
+        together = 1'b1;
+    if (!together) begin
+      $display("ERROR %s: no event queue entry %03h, entries seen:", name, arrival);
+      foreach (arrivals[index])
+        $display("  %03h", arrivals[index]);
+      errors++;
+    end
+
+    if (records.size() != wanted.size()) begin
+      $display("ERROR %s: %0d records, expected %0d", name, records.size(), wanted.size());
+      errors++;
+    end
+    foreach (wanted[index]) begin
+      if (index >= records.size())
+        break;
+      if (records[index][63:52] !== wanted[index][63:52]) begin
+        $display("ERROR %s: record %0d is %s, expected %s", name, index, describe(records[index]),
+                 describe(wanted[index]));
+        errors++;
+      end else begin
+        $display("%s: record %0d %s", name, index, describe(records[index]));
+      end
+    end
+    records.delete();
+    arrivals.delete();
+  endtask
+
+  function automatic logic [63:0] record(input int kind, input int carrier, input int beam);
+    return {2'(kind), 2'(carrier), 8'(beam), 52'd0};
+  endfunction
+
+  // Beams waiting in a carrier unit's beam queue
+  function automatic int beam_places(input int carrier);
+    case (carrier)
+      0:       return int'(dut.gen_carrier[0].u_carrier.cancel_count);
+      1:       return int'(dut.gen_carrier[1].u_carrier.cancel_count);
+      2:       return int'(dut.gen_carrier[2].u_carrier.cancel_count);
+      default: return int'(dut.gen_carrier[3].u_carrier.cancel_count);
+    endcase
+  endfunction
+
+  initial begin
+    errors = 0;
+    cycle = 0;
+    queue_most = 0;
+    rst_n = 1'b0;
+    record_ready = 1'b1;
+    dwell_start = 4'd0;
+    dwell_cancel = 4'd0;
+    dwell_bank = 4'd0;
+    peak_valid = 4'd0;
+    peak_bank = 4'd0;
+    peak_hyp = 12'd0;
+    peak_offset = 40'd0;
+    peak_i = 64'd0;
+    peak_q = 64'd0;
+    sffi_valid = 4'd0;
+    sffi_bank = 4'd0;
+    sffi_last = 4'd0;
+    sffi_data = 48'd0;
+    overrun = 4'd0;
+    beam_rdata = 64'd0;
+    taken = 4'd0;
+    offer();
+    repeat (4) @(posedge clk);
+    #1 rst_n = 1'b1;
+    while (!cleared)
+      tick();
+    tick(4);
+
+    // Four carriers end their searches in one cycle. Their estimates are in long before the SFFI
+    // row, so the updates are ready together, and the cycles from the last transfer to the end
+    // event are taken as the search's end for the checks below.
+    for (int carrier = 0; carrier < 4; carrier++) begin
+      send(carrier, 8'h10 + carrier);
+      start(carrier, 0);
+    end
+    tick();
+    windows(4'hF, 0);
+    peaks(4'hF, 0);
+    tick(80);
+    for (int carrier = 0; carrier < 4; carrier++)
+      search_end(carrier, 0);
+    end_seen = -1;
+    last_transfer = cycle;
+    tick();
+    expect_records("four ends", '{record(0, 0, 8'h10), record(0, 1, 8'h11), record(0, 2, 8'h12), record(0, 3, 8'h13)},
+                   12'b001_001_001_001);
+    end_delay = end_seen - last_transfer;
+    $display("search end %0d cycles after the last SFFI transfer", end_delay);
+    if (end_seen < 0 || end_delay < 2) begin
+      $display("ERROR: no end event after the last SFFI transfer");
+      errors++;
+      end_delay = 2;
+    end
+
+    // Carrier 1's search in bank 1 ends in the cycle in which it cancels the dwell in bank 0, which
+    // has its entry. The cancel is driven so that its event falls in the end's cycle.
+    send(1, 8'h21);
+    start(1, 1);
+    tick();
+    windows(4'b0010, 1);
+    send(1, 8'h22);
+    start(1, 0);
+    tick();
+    windows(4'b0010, 0);
+    peaks(4'b0010, 1);
+    tick(80);
+    search_end(1, 1);
+    tick(end_delay - 2);
+    cancel(1, 0);
+    tick();
+    expect_records("end and cancel", '{record(0, 1, 8'h21), record(1, 1, 8'h22)}, 12'b000_000_011_000);
+
+    // A cancel after the last SFFI transfer but before the update is ready comes first
+    if (end_delay > 4) begin
+      send(2, 8'h23);
+      start(2, 1);
+      tick();
+      windows(4'b0100, 1);
+      send(2, 8'h24);
+      start(2, 0);
+      tick();
+      windows(4'b0100, 0);
+      peaks(4'b0100, 1);
+      tick(80);
+      search_end(2, 1);
+      tick(end_delay / 2);
+      cancel(2, 0);
+      tick();
+      expect_records("cancel before the update", '{record(1, 2, 8'h24), record(0, 2, 8'h23)}, 12'b000_001_000_000);
+    end else begin
+      $display("ERROR: the search ends %0d cycles after its last SFFI transfer, so no cancel fits before it",
+               end_delay);
+      errors++;
+    end
+
+    // Kind 1 and kind 2 of different carriers in one cycle: carrier 0 cancels a dwell with its entry
+    // while an overrun of carrier 2 takes the entry sent for it
+    send(0, 8'h31);
+    start(0, 1);
+    overrun[2] = 1'b1;
+    tick();
+    windows(4'b0001, 1);
+    cancel(0, 1);
+    tick();
+    send(2, 8'h32);
+    tick();
+    expect_records("cancel and overrun", '{record(1, 0, 8'h31), record(2, 2, 8'h32)}, 12'b000_100_000_010);
+
+    // The kinds the other way round: an overrun of carrier 1 and a cancel of carrier 3
+    send(3, 8'h41);
+    start(3, 0);
+    overrun[1] = 1'b1;
+    tick();
+    windows(4'b1000, 0);
+    cancel(3, 0);
+    tick();
+    send(1, 8'h42);
+    tick();
+    expect_records("overrun and cancel", '{record(2, 1, 8'h42), record(1, 3, 8'h41)}, 12'b010_000_100_000);
+
+    // Four updates ready in one cycle, then twelve takes of cancelled dwells back to back, one a cycle
+    // as the hop port gives them, and each carrier's cancel of its newest dwell after its fourth
+    // entry. The event queue must hold them all.
+    for (int carrier = 0; carrier < 4; carrier++) begin
+      send(carrier, 8'h58 + carrier);
+      start(carrier, 0);
+    end
+    tick();
+    windows(4'hF, 0);
+    for (int rank = 0; rank < 4; rank++) begin
+      for (int carrier = 0; carrier < 4; carrier++)
+        start(carrier, 1);
+      tick();
+      if (rank < 3) begin
+        for (int carrier = 0; carrier < 4; carrier++)
+          cancel(carrier, 1);
+        tick();
+      end
+    end
+    peaks(4'hF, 0);
+    tick(80);
+    for (int carrier = 0; carrier < 4; carrier++)
+      search_end(carrier, 0);
+    tick(end_delay);
+    for (int rank = 0; rank < 4; rank++) begin
+      for (int carrier = 0; carrier < 4; carrier++) begin
+        send(carrier, 8'h60 + 16 * carrier + rank);
+        tick();
+      end
+    end
+    tick(4);
+    for (int carrier = 0; carrier < 4; carrier++) begin
+      cancel(carrier, 1);
+      tick();
+    end
+    begin
+      logic [63:0] wanted [$];
+      for (int carrier = 0; carrier < 4; carrier++)
+        wanted.push_back(record(0, carrier, 8'h58 + carrier));
+      for (int rank = 0; rank < 3; rank++)
+        for (int carrier = 0; carrier < 4; carrier++)
+          wanted.push_back(record(1, carrier, 8'h60 + 16 * carrier + rank));
+      for (int carrier = 0; carrier < 4; carrier++)
+        wanted.push_back(record(1, carrier, 8'h63 + 16 * carrier));
+      expect_records("burst behind four updates", wanted, 12'b001_001_001_001);
+    end
+    $display("event queue held at most %0d entries", queue_most);
+
+    // Carrier 2 fills its beam queue to eight places while the record port is held off. Carrier 0's
+    // overrun comes first and holds the engine in its record, so none of carrier 2's beams leaves
+    // before the port is released.
+    record_ready = 1'b0;
+    overrun[0] = 1'b1;
+    tick();
+    send(0, 8'hA0);
+    tick(4);
+    for (int round = 0; round < 2; round++) begin
+      for (int place = 0; place < 4; place++) begin
+        if ((place + round) % 2 == 0) begin
+          overrun[2] = 1'b1;
+          tick();
+        end else begin
+          start(2, place / 2);
+          tick();
+          cancel(2, place / 2);
+          tick();
+        end
+      end
+      for (int place = 0; place < 4; place++) begin
+        send(2, 8'hA1 + 4 * round + place);
+        tick();
+      end
+    end
+    tick(4);
+    if (beam_places(2) != 8) begin
+      $display("ERROR eight beams: carrier 2 holds %0d beams, expected 8", beam_places(2));
+      errors++;
+    end
+    record_ready = 1'b1;
+    begin
+      logic [63:0] wanted [$];
+      wanted.push_back(record(2, 0, 8'hA0));
+      for (int round = 0; round < 2; round++)
+        for (int place = 0; place < 4; place++)
+          wanted.push_back(record((place + round) % 2 == 0 ? 2 : 1, 2, 8'hA1 + 4 * round + place));
+      expect_records("eight beams", wanted, 12'b000_100_000_000);
+    end
+
+    // The event queue fills to its 32 entries while the record port is held off: eight cancelled
+    // dwells on each carrier take their entries one a cycle, carrier by carrier. Carrier 3's search
+    // ends first, and the engine holds its record, so that the queue keeps all 32. The second round
+    // takes the carriers in reverse, so that no entry equals the one 16 places before it.
+    record_ready = 1'b0;
+    send(3, 8'hB3);
+    start(3, 0);
+    tick();
+    windows(4'b1000, 0);
+    peaks(4'b1000, 0);
+    tick(80);
+    search_end(3, 0);
+    tick(end_delay + 8);
+    for (int round = 0; round < 2; round++) begin
+      for (int place = 0; place < 4; place++) begin
+        for (int carrier = 0; carrier < 4; carrier++)
+          start(carrier, 1);
+        tick();
+        for (int carrier = 0; carrier < 4; carrier++)
+          cancel(carrier, 1);
+        tick();
+      end
+      for (int rank = 0; rank < 4; rank++) begin
+        int carrier;
+        carrier = round == 0 ? rank : 3 - rank;
+        for (int place = 0; place < 4; place++) begin
+          send(carrier, 8'hC0 + 16 * carrier + 4 * round + place);
+          tick();
+        end
+      end
+    end
+    tick(4);
+    if (int'(dut.queue_count) != 32) begin
+      $display("ERROR full event queue: %0d entries, expected 32", int'(dut.queue_count));
+      errors++;
+    end
+    for (int carrier = 0; carrier < 4; carrier++) begin
+      if (beam_places(carrier) != 8) begin
+        $display("ERROR full event queue: carrier %0d holds %0d beams, expected 8", carrier, beam_places(carrier));
+        errors++;
+      end
+    end
+    record_ready = 1'b1;
+    begin
+      logic [63:0] wanted [$];
+      wanted.push_back(record(0, 3, 8'hB3));
+      for (int round = 0; round < 2; round++) begin
+        for (int rank = 0; rank < 4; rank++) begin
+          int carrier;
+          carrier = round == 0 ? rank : 3 - rank;
+          for (int place = 0; place < 4; place++)
+            wanted.push_back(record(1, carrier, 8'hC0 + 16 * carrier + 4 * round + place));
+        end
+      end
+      expect_records("full event queue", wanted, 12'b000_000_000_010);
+    end
+
+    if (errors == 0)
+      $display("LOOP BENCH PASS");
+    else
+      $display("LOOP BENCH FAIL, %0d errors", errors);
+    $finish;
+  end
+
+endmodule
