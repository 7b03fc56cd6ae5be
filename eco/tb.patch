# ==========================================================================
# tb.patch
# Bench runs of the read grant
# ==========================================================================

--- a/tb/mau_tb.sv
+++ b/tb/mau_tb.sv
@@ -302,6 +302,7 @@
     logic        either;
     logic        first;
     logic        last;
+    logic        free;
     logic [31:0] job;
   } rsp_word_t;
 
@@ -313,10 +314,14 @@
   bit          rsp_armed  = 1'b0;
   bit          burst_active = 1'b0;
   logic [2:0]  burst_thread;
+  real         cycle_time   = 0.0;
+  logic [63:0] returned_word  [longint];
+  int          returned_count [int];
 
   always @(posedge clk) begin : edge_sample
     rsp_word_t expected;
     cycle = cycle + 1;
+    cycle_time = $realtime;
 
     if (req_valid && req_ready && offer_valid && !offer_taken) begin
       port_accept_cycle[offer.id]   = cycle;
@@ -334,7 +339,12 @@
           fail($sformatf("rsp word %h for thread %0d with no READ outstanding", rsp_data, rsp_thread));
         end else begin
           expected = rsp_expect[rsp_thread].pop_front();
-          if (rsp_data !== expected.value && !(expected.either && rsp_data === expected.other)) begin
+          if (!returned_count.exists(int'(expected.job)))
+            returned_count[int'(expected.job)] = 0;
+          returned_word[longint'(expected.job) * 64 + returned_count[int'(expected.job)]] = rsp_data;
+          returned_count[int'(expected.job)]++;
+          if (!expected.free && rsp_data !== expected.value
+              && !(expected.either && rsp_data === expected.other)) begin
             if (!job_errors.exists(int'(expected.job)))
               fail($sformatf("READ job %0d of thread %0d: word %h, expected %h%s", expected.job,
                              rsp_thread, rsp_data, expected.value,
@@ -434,6 +444,18 @@
     watch_on.delete(key);
   endfunction
 
+  // Last write into a row of any operand bank, for a result whose value is
+  // not known. -1 when the row was not written after the given cycle.
+  function automatic int last_row_write(input int row, input int unsigned since);
+    time latest = 0;
+    int  found;
+    foreach (write_time[key])
+      if (int'(key[70:64]) == row && write_time[key] > latest)
+        latest = write_time[key];
+    found = int'(cycle) - int'((cycle_time - real'(latest) / 1000.0) / period_ns);
+    return (latest != 0 && found > int'(since)) ? found : -1;
+  endfunction
+
   task automatic wait_write(input logic [70:0] key, input int limit, input string text);
     int unsigned start = cycle;
     while (watch_count[key] == 0) begin
@@ -715,13 +737,15 @@
   endfunction
 
   function automatic int expect_words(input int thread, input logic [63:0] values[$],
-                                      input logic [63:0] others[$], input bit either[$]);
+                                      input logic [63:0] others[$], input bit either[$],
+                                      input bit free = 1'b0);
     rsp_word_t word;
     int        job = next_job++;
     foreach (values[w]) begin
       word.value  = values[w];
       word.other  = others[w];
       word.either = either[w];
+      word.free   = free;
       word.first  = (w == 0);
       word.last   = (w == values.size() - 1);
       word.job    = 32'(job);
@@ -730,9 +754,11 @@
     return job;
   endfunction
 
-  // READ of a slot against words of the case memory, optionally either of two
+  // READ of a slot against words of the case memory, optionally either of
+  // two, or recorded only
   function automatic int read_check(input int thread, input int owner, input int slot,
-                                    input int size, input int offset, input int other_offset = -1);
+                                    input int size, input int offset, input int other_offset = -1,
+                                    input bit free = 1'b0);
     logic [63:0] values[$];
     logic [63:0] others[$];
     bit          either[$];
@@ -742,11 +768,51 @@
       others.push_back(other_offset >= 0 ? case_memory[other_offset + w] : '0);
       either.push_back(other_offset >= 0);
     end
-    job = expect_words(thread, values, others, either);
+    job = expect_words(thread, values, others, either, free);
     void'(issue(thread, read_command(size, owner, slot)));
     return job;
   endfunction
 
+  // Result that the interface specification leaves undefined: both result
+  // flags set
+  function automatic bit undefined_result(input case_t record);
+    return record.flags[FLAG_RESULT] && record.flags[FLAG_RESPONSE];
+  endfunction
+
+  // READ whose words are recorded but not compared
+  function automatic int read_free(input int thread, input int owner, input int slot,
+                                   input int size);
+    return read_check(thread, owner, slot, size, 0, -1, 1'b1);
+  endfunction
+
+  // READ of a record's result, compared unless it is undefined
+  function automatic int read_result(input case_t record, input int owner, input int slot);
+    return read_check(record.thread, owner, slot, size_of(record.command), record.r_offset, -1,
+                      undefined_result(record));
+  endfunction
+
+  // READ against a list of words
+  function automatic int read_expect(input int thread, input int owner, input int slot,
+                                     input logic [63:0] values[$]);
+    logic [63:0] others[$];
+    bit          either[$];
+    int          job;
+    foreach (values[w]) begin
+      others.push_back('0);
+      either.push_back(1'b0);
+    end
+    job = expect_words(thread, values, others, either);
+    void'(issue(thread, read_command(values.size() - 1, owner, slot)));
+    return job;
+  endfunction
+
+  function automatic void returned_words(input int job, ref logic [63:0] words[$]);
+    words.delete();
+    if (returned_count.exists(job))
+      for (int w = 0; w < returned_count[job]; w++)
+        words.push_back(returned_word[longint'(job) * 64 + w]);
+  endfunction
+
   task automatic wait_job(input int job, input string text, input int limit = JOB_TIMEOUT);
     int unsigned start = cycle;
     while (!job_done.exists(job)) begin
@@ -774,15 +840,13 @@
       return;
     end
     write_sources(record);
-    if (record.flags[FLAG_RESPONSE]) begin
-      job = read_check(record.thread, int'(record.command[15:13]), int'(record.command[18:16]),
-                       size, record.r_offset);
+    if (record.flags[FLAG_RESPONSE] && op_of(record.command) == OP_READ) begin
+      job = read_result(record, int'(record.command[15:13]), int'(record.command[18:16]));
       wait_job(job, describe(record));
     end else begin
       id = issue(record.thread, record.command);
       if (record.flags[FLAG_CHECK]) begin
-        job = read_check(record.thread, record.thread, dst_of(record.command), size,
-                         record.r_offset);
+        job = read_result(record, record.thread, dst_of(record.command));
         wait_job(job, describe(record));
       end else begin
         port_wait(id);
@@ -1027,11 +1091,13 @@
     int          size   = size_of(record.command);
     int          thread = record.thread;
     string       text   = describe(record);
+    bit          open   = undefined_result(record);
 
     write_sources(record);
     wait_cycles(8);
     key = case_key(record);
-    watch_arm(key);
+    if (!open)
+      watch_arm(key);
     rises = irq_rises[thread];
     check(irq[thread] === 1'b0, $sformatf("%s: irq[%0d] high before the command", text, thread));
 
@@ -1043,21 +1109,25 @@
     if (irq_rises[thread] == rises)
       fail($sformatf("%s: irq[%0d] not raised", text, thread));
 
-    job = read_check(thread, thread, dst_of(record.command), size, record.r_offset);
+    job = read_check(thread, thread, dst_of(record.command), size, record.r_offset, -1, open);
     id = port_next_id - 1;
     wait_job(job, text);
     read_delay[$sformatf("READ n=%0d", size)] = job_first[job] - 1 - port_accept_cycle[id];
-    if (watch_count[key] == 0) begin
+    if (open)
+      done = last_row_write((SLOT_WORDS * dst_of(record.command) + size) >> 1, accept);
+    else
+      done = watch_count[key] == 0 ? -1 : int'(watch_last[key]);
+    if (done < 0) begin
       fail($sformatf("%s: no write of the last result word seen", text));
     end else begin
       string name = $sformatf("%s n=%0d", op_name(op_of(record.command)), size);
-      done = watch_last[key];
       record_duration(name, done - accept);
       duration_spec[name] = spec_cycles(op_of(record.command), size) + 3;
       if (irq_rises[thread] != rises)
         record_latency(irq_rise_cycle[thread] - done, text);
     end
-    watch_off(key);
+    if (!open)
+      watch_off(key);
 
     apb_write(REG_IRQ_PENDING, 32'(1) << thread);
     wait_cycles(4);
@@ -1284,7 +1354,7 @@
   // ========================================================================
 
   task automatic run_shared();
-    load_cases("shared");
+    load_cases("eco_shared");
 
     // One modulus in context 0 for all
     apb_write(REG_CTX_ENABLE, 32'hFF);
@@ -1512,7 +1582,7 @@
     int unsigned stalls;
     logic [70:0] key;
 
-    load_cases("hazards");
+    load_cases("eco_hazards");
     apb_write(REG_CTX_ENABLE, 32'hFF);
 
     // Sources equal to the destination of another context's command in flight
@@ -2337,6 +2407,963 @@
   endtask
 
   // ========================================================================
+  // Run: read grant of the late change
+  // ========================================================================
+
+  localparam int TAG_TWIN       = 8'h10;
+  localparam int TAG_GATED      = 8'h11;
+  localparam int TAG_GATED_OFF  = 8'h12;
+  localparam int TAG_WRITER     = 8'h20;
+  localparam int TAG_READER     = 8'h21;
+  localparam int TAG_READ_DATA  = 8'h30;
+  localparam int TAG_READS      = 8'h31;
+  localparam int TAG_SWEEP      = 8'h40;
+  localparam int TAG_DISABLE    = 8'h41;
+  localparam int TAG_RESET      = 8'h42;
+  localparam int TAG_OWN_READ   = 8'h43;
+  localparam int TAG_FOREIGN    = 8'h44;
+  localparam int TAG_LOAD_TWIN  = 8'h50;
+  localparam int TAG_RELEASE    = 8'h51;
+  localparam int TAG_REWRITE    = 8'h52;
+  localparam int TAG_CLEAR      = 8'h53;
+
+  int          grant_zero_reads  = 0;
+  int          grant_cycle_delta = -1;
+  int          enable_delay      = -1;
+
+  function automatic bit is_foreign(input case_t record, input int field);
+    logic [63:0] command = record.command;
+    int          owner   = int'(command[13 + 6 * field +: 3]);
+    if (op_of(command) == OP_READ && field != 0)
+      return 1'b0;
+    if (op_of(command) == OP_SQR && field == 1)
+      return 1'b0;
+    return owner != record.thread;
+  endfunction
+
+  function automatic void record_delta(input int gated, input int own, input string text);
+    int delta = gated > own ? gated - own : own - gated;
+    if (delta > grant_cycle_delta)
+      grant_cycle_delta = delta;
+    check(delta == 0, $sformatf("%s: %0d cycles, %0d with own sources", text, gated, own));
+  endfunction
+
+  // Words of an operand that a NO_ISSUE record of an owner writes
+  function automatic int data_offset(input int tag, input int owner);
+    foreach (cases[i])
+      if (cases[i].tag == tag && cases[i].thread == owner && cases[i].flags[FLAG_NO_ISSUE])
+        return cases[i].a_offset;
+    abort($sformatf("no data record of context %0d with tag %0h", owner, tag));
+    return 0;
+  endfunction
+
+  function automatic void zero_read_seen(input int job);
+    if (!job_errors.exists(job))
+      grant_zero_reads++;
+  endfunction
+
+  // One command on an idle unit with IRQ set, read back against the model or
+  // against given words. Gives the cycles from acceptance to the last word.
+  task automatic grant_measure(input case_t record, input logic [63:0] expected[$],
+                               output int duration, output int job);
+    int    id;
+    int    accept;
+    int    done;
+    int    rises;
+    int    size   = size_of(record.command);
+    int    thread = record.thread;
+    int    dst    = dst_of(record.command);
+    string text   = describe(record);
+    string name   = $sformatf("%s n=%0d", op_name(op_of(record.command)), size);
+
+    write_sources(record);
+    wait_cycles(8);
+    rises = irq_rises[thread];
+    check(irq[thread] === 1'b0, $sformatf("%s: irq[%0d] high before the command", text, thread));
+    id = issue(thread, record.command);
+    port_wait(id);
+    accept = port_accept_cycle[id];
+    while (irq_rises[thread] == rises && cycle - accept < JOB_TIMEOUT)
+      @(negedge clk);
+    check(irq_rises[thread] != rises, $sformatf("%s: irq[%0d] not raised", text, thread));
+
+    if (expected.size() != 0)
+      job = read_expect(thread, thread, dst, expected);
+    else if (undefined_result(record))
+      job = read_free(thread, thread, dst, size);
+    else
+      job = read_check(thread, thread, dst, size, record.r_offset);
+    wait_job(job, text);
+
+    done = last_row_write((SLOT_WORDS * dst + size) >> 1, accept);
+    duration = done - accept;
+    if (done < 0) begin
+      fail($sformatf("%s: no write of the last result word seen", text));
+    end else begin
+      record_duration(name, duration);
+      duration_spec[name] = spec_cycles(op_of(record.command), size) + 3;
+      if (irq_rises[thread] != rises)
+        record_latency(irq_rise_cycle[thread] - done, text);
+    end
+    apb_write(REG_IRQ_PENDING, 32'(1) << thread);
+    wait_cycles(4);
+    check(irq[thread] === 1'b0, $sformatf("%s: irq[%0d] still high after W1C", text, thread));
+  endtask
+
+  // Each gated command after its twin, which has own sources with zeros in
+  // place of the foreign ones. An undefined result must equal the twin's.
+  task automatic grant_pairs(input bit modulus);
+    logic [63:0] twin_words[$];
+    logic [63:0] expected[$];
+    int          twin_duration = 0;
+    bit          selected = 1'b0;
+    foreach (cases[i]) begin
+      case_t record = cases[i];
+      bit    twin   = (record.tag == TAG_TWIN);
+      int    duration;
+      int    job;
+      if (twin)
+        selected = i + 1 < cases.size() && is_foreign(cases[i + 1], 2) == modulus;
+      if (!selected || !(twin || record.tag == TAG_GATED || record.tag == TAG_GATED_OFF))
+        continue;
+      expected.delete();
+      if (!twin && undefined_result(record)) begin
+        check(twin_words.size() == record.words, $sformatf("%s: no twin result", describe(record)));
+        expected = twin_words;
+      end
+      apb_write(REG_CTX_ENABLE, record.tag == TAG_GATED_OFF ? 32'(1) << record.thread : 32'hFF);
+      grant_measure(record, expected, duration, job);
+      if (twin) begin
+        twin_duration = duration;
+        returned_words(job, twin_words);
+      end else begin
+        record_delta(duration, twin_duration, describe(record));
+        zero_read_seen(job);
+        if (verbose)
+          $display("GRANT  %s: %0d cycles", describe(record), duration);
+      end
+    end
+    apb_write(REG_CTX_ENABLE, 32'hFF);
+  endtask
+
+  // A foreign source in a context whose command is in flight: each reader
+  // waits for the writer and then reads zeros
+  task automatic grant_in_flight();
+    int          list[$];
+    case_t       writer;
+    logic [70:0] writer_key;
+    logic [70:0] keys[$];
+    int          jobs[$];
+    int          id;
+    select_tag(TAG_WRITER, list);
+    writer = cases[list[0]];
+    select_tag(TAG_READER, list);
+    apb_write(REG_CTX_ENABLE, 32'hFF);
+    apb_write(REG_IRQ_ENABLE, 32'h00);
+    write_sources(writer);
+    foreach (list[i])
+      write_sources(cases[list[i]]);
+    wait_cycles(8);
+    writer_key = case_key(writer);
+    watch_arm(writer_key);
+    foreach (list[i]) begin
+      keys.push_back(case_key(cases[list[i]]));
+      watch_arm(keys[i]);
+    end
+    id = issue(writer.thread, writer.command);
+    port_wait(id);
+    wait_cycles(4);
+    foreach (list[i])
+      void'(issue(cases[list[i]].thread, cases[list[i]].command));
+    wait_write(writer_key, JOB_TIMEOUT, describe(writer));
+    foreach (list[i]) begin
+      case_t reader = cases[list[i]];
+      int    length = spec_cycles(op_of(reader.command), size_of(reader.command));
+      wait_write(keys[i], JOB_TIMEOUT, describe(reader));
+      check(int'(watch_first[keys[i]]) - length >= int'(watch_first[writer_key]),
+            $sformatf("%s: last word at cycle %0d, %0d cycles after the writer's, below its count %0d",
+                      describe(reader), watch_first[keys[i]],
+                      watch_first[keys[i]] - watch_first[writer_key], length));
+      watch_off(keys[i]);
+    end
+    watch_off(writer_key);
+    jobs.push_back(read_check(writer.thread, writer.thread, dst_of(writer.command),
+                              size_of(writer.command), writer.r_offset));
+    foreach (list[i])
+      jobs.push_back(read_check(cases[list[i]].thread, cases[list[i]].thread,
+                                dst_of(cases[list[i]].command), size_of(cases[list[i]].command),
+                                cases[list[i]].r_offset));
+    foreach (jobs[k]) begin
+      wait_job(jobs[k], "source in flight");
+      if (k > 0)
+        zero_read_seen(jobs[k]);
+    end
+    apb_write(REG_IRQ_PENDING, 32'hFF);
+    apb_write(REG_IRQ_ENABLE, 32'hFF);
+  endtask
+
+  // READs of slot 6 of every owner by one requester, or by all at once
+  // when the requester is -1, four to a queue
+  task automatic grant_reads_pass(input int requester, input int mask);
+    int list[$];
+    select_tag(TAG_READS, list);
+    apb_write(REG_CTX_ENABLE, mask);
+    for (int round = 0; round < THREADS / QUEUE_DEPTH; round++) begin
+      int jobs[$];
+      bit foreign[$];
+      foreach (list[i]) begin
+        case_t record = cases[list[i]];
+        int    owner  = int'(record.command[15:13]);
+        if ((requester >= 0 && record.thread != requester) || owner / QUEUE_DEPTH != round)
+          continue;
+        jobs.push_back(read_check(record.thread, owner, 6, size_of(record.command), record.r_offset));
+        foreign.push_back(owner != record.thread);
+      end
+      foreach (jobs[k]) begin
+        wait_job(jobs[k], $sformatf("READ of slot 6 with CTX_ENABLE %h", mask));
+        if (foreign[k])
+          zero_read_seen(jobs[k]);
+      end
+    end
+  endtask
+
+  // Every requester reads every owner's slot with all contexts enabled, with
+  // only itself enabled, and all requesters at once so that hand-overs
+  // alternate between contexts. The slots are written with every context
+  // disabled, since operand writes are not gated.
+  task automatic grant_reads();
+    int list[$];
+    int id;
+    apb_write(REG_CTX_ENABLE, 32'h00);
+    select_tag(TAG_READ_DATA, list);
+    foreach (list[i])
+      id = push_block(cases[list[i]].thread, 6, cases[list[i]].words, cases[list[i]].a_offset);
+    port_wait(id);
+    for (int pass = 0; pass <= 2 * THREADS; pass++)
+      grant_reads_pass(pass < 2 * THREADS ? pass % THREADS : -1,
+                       pass >= THREADS && pass < 2 * THREADS ? 32'(1) << (pass % THREADS) : 32'hFF);
+
+    // The grant is not enforced in test mode, so a foreign word may read
+    // either way there, and own words must be kept
+    apb_write(REG_CTX_ENABLE, 32'hFF);
+    @(negedge clk);
+    test_mode = 1'b1;
+    wait_cycles(4);
+    select_tag(TAG_READS, list);
+    foreach (list[i]) begin
+      case_t       record = cases[list[i]];
+      int          owner  = int'(record.command[15:13]);
+      logic [63:0] values[$];
+      logic [63:0] others[$];
+      bit          either[$];
+      int          job;
+      if (record.thread != 1 || (owner != 1 && owner != 6))
+        continue;
+      for (int w = 0; w <= size_of(record.command); w++) begin
+        values.push_back(case_memory[record.r_offset + w]);
+        others.push_back(case_memory[data_offset(TAG_READ_DATA, owner) + w]);
+        either.push_back(owner != 1);
+      end
+      job = expect_words(1, values, others, either);
+      void'(issue(1, record.command));
+      wait_job(job, "READ in test mode");
+    end
+    @(negedge clk);
+    test_mode = 1'b0;
+    wait_cycles(4);
+  endtask
+
+  // CTX_ENABLE[3] cleared while context 3 returns a READ, issued one cycle
+  // later at each step. The words must be the slot's contents up to some
+  // word and zeros from there on, and that word must follow from one fixed
+  // delay between psel and the clear in the core. A READ issued after the
+  // clear waits for the enable and then returns its contents.
+  task automatic grant_disable_sweep();
+    localparam int THREAD = 3;
+    int    list[$];
+    case_t record;
+    int    size;
+    int    words;
+    int    kept_seen[int];
+    int    held = 0;
+    int    first_held = -1;
+    int    accepts[$];
+    int    psels[$];
+    int    kept_words[$];
+    select_tag(TAG_SWEEP, list);
+    port_wait(push_block(THREAD, 4, cases[list[0]].words, cases[list[0]].a_offset));
+    record = cases[list[1]];
+    size   = size_of(record.command);
+    words  = size + 1;
+
+    for (int step = 0; step < 88 && held < 4; step++) begin
+      int          id;
+      int          job = -1;
+      int          psel_cycle = 0;
+      int          done_cycle = 0;
+      int          kept = 0;
+      bit          waiting;
+      logic [63:0] got[$];
+      string       text = $sformatf("CTX_ENABLE cleared in a READ, step %0d", step);
+      apb_write(REG_CTX_ENABLE, 32'hFF);
+      @(negedge pclk);
+      fork
+        begin
+          repeat (4) @(negedge pclk);
+          apb_write(REG_CTX_ENABLE, 32'hF7);
+          done_cycle = cycle;
+        end
+        begin
+          @(posedge psel);
+          psel_cycle = cycle;
+        end
+        begin
+          wait_cycles(step);
+          job = read_free(THREAD, THREAD, 4, size);
+          id  = port_next_id - 1;
+        end
+      join
+      wait_cycles(words + 40);
+      waiting = !job_done.exists(job);
+      if (waiting) begin
+        held++;
+        if (first_held < 0)
+          first_held = step;
+        apb_write(REG_CTX_ENABLE, 32'hFF);
+      end else if (first_held >= 0) begin
+        fail($sformatf("%s: handed over after an earlier READ was held", text));
+      end
+      wait_job(job, text);
+      returned_words(job, got);
+      while (kept < words && got[kept] === case_memory[record.r_offset + kept])
+        kept++;
+      for (int w = kept; w < words; w++)
+        if (got[w] !== '0) begin
+          fail($sformatf("%s: word %0d is %h after %0d kept words", text, w, got[w], kept));
+          break;
+        end
+      if (waiting) begin
+        check(kept == words, $sformatf("%s: READ held until enabled kept %0d of %0d words", text,
+                                       kept, words));
+        continue;
+      end
+      if (kept < words)
+        zero_read_seen(job);
+      kept_seen[kept] = 1;
+      accepts.push_back(port_accept_cycle[id]);
+      psels.push_back(psel_cycle);
+      kept_words.push_back(kept);
+
+      // Word w is sampled in the cycle after edge a + 4 + w, so the first
+      // zero word puts the clear at that edge
+      if (kept > 0 && kept < words) begin
+        int delay = port_accept_cycle[id] + 4 + kept - psel_cycle;
+        if (enable_delay < 0)
+          enable_delay = delay;
+        check(delay == enable_delay,
+              $sformatf("%s: clear %0d cycles after psel, %0d in the first split READ", text,
+                        delay, enable_delay));
+        check(psel_cycle + delay <= done_cycle,
+              $sformatf("%s: clear at cycle %0d, after the write completed at %0d", text,
+                        psel_cycle + delay, done_cycle));
+      end
+      if (verbose)
+        $display("GRANT  %s: accepted %0d, psel %0d, %0d words kept", text, port_accept_cycle[id],
+                 psel_cycle, kept);
+    end
+
+    // Reads that kept every word or none lie on the right side of the clear
+    check(enable_delay > 0, "CTX_ENABLE cleared in a READ: no step split a READ");
+    if (enable_delay > 0)
+      foreach (kept_words[k]) begin
+        int clear = psels[k] + enable_delay;
+        if (kept_words[k] == words)
+          check(accepts[k] + 3 + words < clear,
+                $sformatf("READ accepted at %0d kept every word, clear at %0d", accepts[k], clear));
+        else if (kept_words[k] == 0)
+          check(accepts[k] + 4 >= clear,
+                $sformatf("READ accepted at %0d kept no word, clear at %0d", accepts[k], clear));
+      end
+    for (int kept = 1; kept <= words; kept++)
+      check(kept_seen.exists(kept), $sformatf("CTX_ENABLE cleared in a READ: no step kept %0d words",
+                                              kept));
+    check(held > 0, "CTX_ENABLE cleared in a READ: no READ issued after the clear");
+    $display("GRANT  CTX_ENABLE clear reaches the grant %0d cycles after psel; %0d outcomes, %0d held",
+             enable_delay, kept_seen.size(), held);
+    apb_write(REG_CTX_ENABLE, 32'hFF);
+  endtask
+
+  // Command with CTX_ENABLE[t] of its context cleared offset cycles after its
+  // acceptance, and written again by the next APB write when asked: set, or
+  // with the bit still 0. The command is issued at a pclk phase that puts
+  // the clear at that offset.
+  int issue_lag = 2;
+
+  task automatic disable_in_load(input case_t record, input int offset, input bit set_again,
+                                 output int duration, output int cleared, output int set,
+                                 input bit keep_clear = 1'b0);
+    int    id;
+    int    accept;
+    int    done;
+    int    rises;
+    int    phase;
+    int    periods;
+    int    start;
+    int    thread = record.thread;
+    int    size   = size_of(record.command);
+    string text   = $sformatf("CTX_ENABLE[%0d] cleared %0d cycles into %s%s", thread, offset,
+                              describe(record),
+                              choose(set_again, choose(keep_clear, " and written again",
+                                                       " and set again"), ""));
+
+    apb_write(REG_CTX_ENABLE, 32'hFF);
+    write_sources(record);
+    wait_cycles(8);
+    rises = irq_rises[thread];
+
+    // psel rises on the pclk edge after the write starts, 8 cycles apart
+    phase   = ((enable_delay - issue_lag - offset) % 8 + 8) % 8;
+    periods = (phase + issue_lag + offset - enable_delay) / 8;
+    while (periods < 1) begin
+      phase   += 8;
+      periods += 1;
+    end
+    @(negedge pclk);
+    start = cycle;
+    fork
+      begin
+        wait_cycles(phase);
+        id = issue(thread, record.command);
+      end
+      begin
+        repeat (periods - 1) @(negedge pclk);
+        apb_write(REG_CTX_ENABLE, 32'hFF & ~(32'(1) << thread));
+        cleared = psel_rise_cycle + enable_delay;
+        if (set_again) begin
+          apb_write(REG_CTX_ENABLE, keep_clear ? 32'hFF & ~(32'(1) << thread) : 32'hFF);
+          set = psel_rise_cycle + enable_delay;
+        end
+      end
+    join
+    port_wait(id);
+    accept    = port_accept_cycle[id];
+    issue_lag = accept - start - phase;
+    cleared  -= accept;
+    set       = set_again ? set - accept : -1;
+
+    while (irq_rises[thread] == rises && cycle - accept < JOB_TIMEOUT)
+      @(negedge clk);
+    check(irq_rises[thread] != rises, $sformatf("%s: irq[%0d] not raised", text, thread));
+    done = last_row_write((SLOT_WORDS * dst_of(record.command) + size) >> 1, accept);
+    duration = done - accept;
+    if (done < 0) begin
+      fail($sformatf("%s: no write of the last result word seen", text));
+    end else begin
+      string name = $sformatf("%s n=%0d", op_name(op_of(record.command)), size);
+      record_duration(name, duration);
+      duration_spec[name] = spec_cycles(op_of(record.command), size) + 3;
+      if (irq_rises[thread] != rises)
+        record_latency(irq_rise_cycle[thread] - done, text);
+    end
+    expect_register(REG_IRQ_PENDING, 32'(1) << thread, 32'hFF, text);
+    expect_register(REG_BUSY, 32'h00, 32'hFF, text);
+    expect_register(REG_CTX_STATUS + 12'(4 * thread), {16'h0, 8'(issued[thread]), 8'h00}, 32'hFFFF,
+                    text);
+    expect_register(REG_ERROR, 32'h0, 32'h00FF_FFFF, text);
+    apb_write(REG_IRQ_PENDING, 32'(1) << thread);
+    if (verbose)
+      $display("GRANT  %s: clear at +%0d, set at +%0d, %0d cycles", text, cleared, set, duration);
+  endtask
+
+  // Three MULs of context 4: cleared after the load and set again, cleared
+  // in the load, cleared and set again in the load. Only the first has a
+  // result to compare, and the ADD queued behind the second waits for the
+  // enable.
+  task automatic grant_disable_load();
+    int          list[$];
+    case_t       multiply;
+    case_t       add;
+    logic [70:0] add_key;
+    int          offsets[3] = '{300, 20, 5};
+    bit          sets[3]    = '{1'b1, 1'b0, 1'b1};
+    int          load;
+    int          own = 0;
+    int          job;
+    select_tag(TAG_DISABLE, list);
+    multiply = cases[list[0]];
+    add      = cases[list[1]];
+    load     = 3 * ((size_of(multiply.command) + 2) / 2);
+    if (enable_delay < 0)
+      abort("CTX_ENABLE in a load: delay of the clear not measured");
+
+    for (int trial = 0; trial < 3; trial++) begin
+      int    duration;
+      int    cleared;
+      int    set;
+      string text = $sformatf("CTX_ENABLE[%0d] cleared at +%0d%s", multiply.thread, offsets[trial],
+                              choose(sets[trial], " and set again", ""));
+      disable_in_load(multiply, offsets[trial], sets[trial], duration, cleared, set);
+      $display("GRANT  %s: cleared at +%0d%s, load sampled +4 to +%0d, %0d cycles", text, cleared,
+               choose(sets[trial], $sformatf(", set at +%0d", set), ""), load + 3, duration);
+      if (trial == 0) begin
+        own = duration;
+        check(cleared > load + 3, $sformatf("%s: not after the load", text));
+        job = read_check(multiply.thread, multiply.thread, dst_of(multiply.command),
+                         size_of(multiply.command), multiply.r_offset);
+      end else begin
+        check(cleared > 4 && cleared <= load + 3 && (!sets[trial] || set <= load + 3),
+              $sformatf("%s: not in the load", text));
+        record_delta(duration, own, text);
+      end
+      if (trial == 1) begin
+        add_key = case_key(add);
+        watch_arm(add_key);
+        void'(issue(add.thread, add.command));
+        wait_cycles(400);
+        check(watch_count[add_key] == 0, "command of a context disabled in the load was handed over");
+        expect_register(REG_CTX_STATUS + 12'(4 * add.thread), 32'h1, 32'hF, "ADD queued while disabled");
+        apb_write(REG_CTX_ENABLE, 32'hFF);
+        wait_write(add_key, JOB_TIMEOUT, "ADD after the enable");
+        watch_off(add_key);
+        job = read_check(add.thread, add.thread, dst_of(add.command), size_of(add.command),
+                         add.r_offset);
+      end
+      if (trial != 2)
+        wait_job(job, text);
+      apb_write(REG_IRQ_PENDING, 32'hFF);
+    end
+  endtask
+
+  // Core reset in the load of a MUL and in a READ, then reads after it.
+  // The MUL's destination keeps its old contents.
+  task automatic grant_reset_load();
+    int    list[$];
+    case_t pattern;
+    case_t multiply;
+    case_t own_read;
+    case_t foreign_read;
+    int    falls[3] = '{6, 30, 10};
+    int    size;
+    int    row;
+    select_tag(TAG_RESET, list);
+    pattern  = cases[list[0]];
+    multiply = cases[list[1]];
+    select_tag(TAG_OWN_READ, list);
+    own_read = cases[list[0]];
+    select_tag(TAG_FOREIGN, list);
+    foreign_read = cases[list[0]];
+    size = size_of(multiply.command);
+    row  = (SLOT_WORDS * dst_of(multiply.command) + size) >> 1;
+    execute_case(pattern);
+
+    foreach (falls[trial]) begin
+      int    id;
+      int    job;
+      int    accept;
+      bit    reading = (trial == 2);
+      string text = $sformatf("rst_n falling %0d cycles into %s", falls[trial],
+                              choose(reading, "a READ", "the load of a MUL"));
+      apb_write(REG_CTX_ENABLE, 32'hFF);
+      apb_write(REG_IRQ_ENABLE, 32'hFF);
+      if (reading) begin
+        job = read_check(own_read.thread, own_read.thread, 1, size, own_read.r_offset);
+        id  = port_next_id - 1;
+      end else begin
+        write_sources(multiply);
+        wait_cycles(8);
+        id = issue(multiply.thread, multiply.command);
+      end
+      port_wait(id);
+      accept = port_accept_cycle[id];
+      while (cycle < accept + falls[trial])
+        @(posedge clk);
+      #(period_ns * 0.7);
+      pulse_rst(RST_MIN_NS, text);
+      recover_core(text);
+      check_reset_state(text);
+      while (cycle < accept + spec_cycles(OP_MUL, size) + 100)
+        @(negedge clk);
+      check(last_row_write(row, accept) < 0, $sformatf("%s: a result word was written", text));
+      check(irq === '0, $sformatf("%s: irq %h", text, irq));
+      expect_register(REG_IRQ_PENDING, 32'h0, 32'hFF, text);
+      expect_register(REG_BUSY, 32'h0, 32'hFF, text);
+      expect_register(REG_CTX_STATUS + 12'(4 * multiply.thread), 32'h0, 32'hFFFF, text);
+
+      // After the reset: a foreign READ with only its requester enabled,
+      // then the owner's destination and source
+      apb_write(REG_CTX_ENABLE, 32'(1) << foreign_read.thread);
+      job = read_check(foreign_read.thread, int'(foreign_read.command[15:13]), 1, size,
+                       foreign_read.r_offset);
+      wait_job(job, {text, ": foreign READ after the reset"});
+      zero_read_seen(job);
+      apb_write(REG_CTX_ENABLE, 32'(1) << multiply.thread);
+      job = read_check(multiply.thread, multiply.thread, dst_of(multiply.command), size,
+                       pattern.a_offset);
+      wait_job(job, {text, ": destination after the reset"});
+      job = read_check(own_read.thread, own_read.thread, 1, size, own_read.r_offset);
+      wait_job(job, {text, ": source after the reset"});
+    end
+  endtask
+
+  // presetn during an own and a foreign READ changes nothing
+  task automatic grant_apb_reset();
+    int    list[$];
+    case_t own_read;
+    int    jobs[$];
+    select_tag(TAG_RESET, list);
+    write_sources(cases[list[1]]);
+    select_tag(TAG_OWN_READ, list);
+    own_read = cases[list[0]];
+    select_tag(TAG_FOREIGN, list);
+    apb_write(REG_CTX_ENABLE, 32'hFF);
+    jobs.push_back(read_check(own_read.thread, own_read.thread, 1, size_of(own_read.command),
+                              own_read.r_offset));
+    foreach (list[i])
+      jobs.push_back(read_check(cases[list[i]].thread, int'(cases[list[i]].command[15:13]), 1,
+                                size_of(cases[list[i]].command), cases[list[i]].r_offset));
+    wait_cycles(6);
+    presetn = 1'b0;
+    #(PRESET_MIN_NS);
+    presetn = 1'b1;
+    foreach (jobs[k]) begin
+      wait_job(jobs[k], "READ across presetn");
+      if (k > 0)
+        zero_read_seen(jobs[k]);
+    end
+    expect_register(REG_CTX_ENABLE, 32'hFF, 32'hFF, "CTX_ENABLE after presetn");
+  endtask
+
+  // Edges of the CTX_ENABLE writes that the cases are made for: after a
+  // release the clear at h + 46, and in a rewrite the clear at a + 3, the
+  // hand-over edge, and the second write at a + 51
+  localparam int RELEASE_CLEAR = 46;
+  localparam int REWRITE_CLEAR = 3;
+  localparam int REWRITE_AGAIN = 51;
+
+  int handover_delay = -1;
+
+  // Words that a gated record must return: its own if its result is
+  // defined, else its twin's
+  function automatic void gated_words(input case_t record, input logic [63:0] twin_words[$],
+                                      ref logic [63:0] expected[$]);
+    expected.delete();
+    if (undefined_result(record))
+      expected = twin_words;
+    else
+      for (int w = 0; w < record.words; w++)
+        expected.push_back(case_memory[record.r_offset + w]);
+  endfunction
+
+  function automatic bit has_twin(input int index);
+    return index > 0 && cases[index - 1].tag == TAG_LOAD_TWIN
+           && cases[index - 1].thread == cases[index].thread;
+  endfunction
+
+  // ADD queued in its disabled context, released by setting the context's
+  // bit and cleared again by the next write. The hand-over follows the edge
+  // that sets the bit by two cycles, so the delay from psel to the edge of a
+  // CTX_ENABLE write is found here without the grant.
+  task automatic grant_release(input case_t record, input logic [63:0] expected[$]);
+    int          id;
+    int          job;
+    int          done;
+    int          rises;
+    int          handover;
+    int          delay;
+    int          set_psel;
+    int          clear_psel;
+    int          thread = record.thread;
+    int          size   = size_of(record.command);
+    logic [31:0] others = 32'hFF & ~(32'(1) << thread);
+    string       text   = $sformatf("CTX_ENABLE[%0d] set to hand over %s", thread, describe(record));
+
+    apb_write(REG_CTX_ENABLE, others);
+    write_sources(record);
+    rises = irq_rises[thread];
+    id = issue(thread, record.command);
+    port_wait(id);
+    wait_cycles(8);
+    apb_write(REG_CTX_ENABLE, 32'hFF);
+    set_psel = psel_rise_cycle;
+    apb_write(REG_CTX_ENABLE, others);
+    clear_psel = psel_rise_cycle;
+
+    while (irq_rises[thread] == rises && cycle - set_psel < JOB_TIMEOUT)
+      @(negedge clk);
+    check(irq_rises[thread] != rises, $sformatf("%s: irq[%0d] not raised", text, thread));
+    done     = last_row_write((SLOT_WORDS * dst_of(record.command) + size) >> 1, set_psel);
+    handover = done - spec_cycles(op_of(record.command), size);
+    delay    = handover - 2 - set_psel;
+    if (done < 0) begin
+      fail($sformatf("%s: no write of the last result word seen", text));
+    end else begin
+      check(clear_psel + delay - handover == RELEASE_CLEAR,
+            $sformatf("%s: clear at h + %0d, the case is made for h + %0d", text,
+                      clear_psel + delay - handover, RELEASE_CLEAR));
+      check(enable_delay < 0 || delay == enable_delay,
+            $sformatf("%s: the hand-over sees the write %0d cycles after psel, the grant %0d",
+                      text, delay, enable_delay));
+      check(handover_delay < 0 || delay == handover_delay,
+            $sformatf("%s: the hand-over sees the write %0d cycles after psel, before %0d", text,
+                      delay, handover_delay));
+      if (handover_delay < 0)
+        handover_delay = delay;
+    end
+
+    apb_write(REG_CTX_ENABLE, 32'hFF);
+    job = read_expect(thread, thread, dst_of(record.command), expected);
+    wait_job(job, text);
+    zero_read_seen(job);
+    apb_write(REG_IRQ_PENDING, 32'(1) << thread);
+    if (verbose)
+      $display("GRANT  %s: psel %0d cycles before the edge, clear at h + %0d", text, delay,
+               clear_psel + delay - handover);
+  endtask
+
+  // Each release after its twin, which runs with every context enabled
+  task automatic grant_releases();
+    logic [63:0] none[$];
+    logic [63:0] twin_words[$];
+    logic [63:0] expected[$];
+    int          list[$];
+
+    // A core reset in an earlier part leaves IRQ_ENABLE clear
+    apb_write(REG_IRQ_PENDING, 32'hFF);
+    apb_write(REG_IRQ_ENABLE, 32'hFF);
+    apb_write(REG_CTX_ENABLE, 32'hFF);
+    select_tag(TAG_RELEASE, list);
+    check(list.size() == THREADS, $sformatf("%0d releases, expected %0d", list.size(), THREADS));
+    foreach (list[k]) begin
+      int duration;
+      int job;
+      if (!has_twin(list[k])) begin
+        fail($sformatf("%s: no twin before it", describe(cases[list[k]])));
+        continue;
+      end
+      grant_measure(cases[list[k] - 1], none, duration, job);
+      returned_words(job, twin_words);
+      gated_words(cases[list[k]], twin_words, expected);
+      grant_release(cases[list[k]], expected);
+    end
+  endtask
+
+  // Each rewrite after its twin. The twin holds zeros only, so it goes
+  // through the same writes, and its ADD sets the issue lag for the gated
+  // one. Both are placed by the hand-over's delay, which the releases have
+  // checked against the grant's. The second write's cycle is the sampling
+  // cycle of A[30] and B[31], which a grant that took the write decode for
+  // the enable would pass.
+  task automatic grant_rewrites();
+    logic [63:0] twin_words[$];
+    logic [63:0] expected[$];
+    int          list[$];
+    int          twin_duration = 0;
+    select_tag(TAG_REWRITE, list);
+    check(list.size() == THREADS, $sformatf("%0d rewrites, expected %0d", list.size(), THREADS));
+    if (handover_delay < 0) begin
+      fail("CTX_ENABLE rewritten in a load: no delay from psel to the write");
+      return;
+    end
+    enable_delay = handover_delay;
+
+    foreach (list[k]) begin
+      if (!has_twin(list[k])) begin
+        fail($sformatf("%s: no twin before it", describe(cases[list[k]])));
+        continue;
+      end
+      for (int pass = 0; pass < 2; pass++) begin
+        case_t record = cases[list[k] - 1 + pass];
+        int    duration;
+        int    cleared;
+        int    again;
+        int    job;
+        disable_in_load(record, REWRITE_CLEAR, 1'b1, duration, cleared, again, 1'b1);
+        apb_write(REG_CTX_ENABLE, 32'hFF);
+        if (pass == 0) begin
+          twin_duration = duration;
+          job = read_result(record, record.thread, dst_of(record.command));
+        end else begin
+          check(cleared == REWRITE_CLEAR && again == REWRITE_AGAIN,
+                $sformatf("%s: writes at a + %0d and a + %0d, made for a + %0d and a + %0d",
+                          describe(record), cleared, again, REWRITE_CLEAR, REWRITE_AGAIN));
+          record_delta(duration, twin_duration, describe(record));
+          gated_words(record, twin_words, expected);
+          job = read_expect(record.thread, record.thread, dst_of(record.command), expected);
+        end
+        wait_job(job, describe(record));
+        if (pass == 0)
+          returned_words(job, twin_words);
+        else
+          zero_read_seen(job);
+      end
+    end
+    $display("GRANT  CTX_ENABLE in ADD loads: %0d releases, %0d rewrites, edge %0d cycles after psel",
+             THREADS, list.size(), handover_delay);
+  endtask
+
+  // Clear edges h + c of the MUL, SQR and SUB cleared in the load, as the
+  // cases are made for
+  function automatic int clear_edge(input int op);
+    case (op)
+      OP_MUL:  return 14;
+      OP_SQR:  return 10;
+      default: return 33;
+    endcase
+  endfunction
+
+  // MUL, SQR and SUB, each after its twin, with the bit of its context
+  // cleared in the load and not set again. The twin holds zeros in the
+  // words after the clear, so it goes through the same write.
+  task automatic grant_clears();
+    logic [63:0] twin_words[$];
+    logic [63:0] expected[$];
+    int          list[$];
+    int          twin_duration = 0;
+    select_tag(TAG_CLEAR, list);
+    check(list.size() == 3, $sformatf("%0d commands cleared in the load, expected 3", list.size()));
+    if (enable_delay < 0) begin
+      fail("CTX_ENABLE cleared in a MUL, SQR or SUB load: no delay from psel to the write");
+      return;
+    end
+
+    foreach (list[k]) begin
+      if (!has_twin(list[k])) begin
+        fail($sformatf("%s: no twin before it", describe(cases[list[k]])));
+        continue;
+      end
+      for (int pass = 0; pass < 2; pass++) begin
+        case_t record = cases[list[k] - 1 + pass];
+        int    clear  = 3 + clear_edge(op_of(record.command));
+        int    duration;
+        int    cleared;
+        int    again;
+        int    job;
+        disable_in_load(record, clear, 1'b0, duration, cleared, again);
+        apb_write(REG_CTX_ENABLE, 32'hFF);
+        if (pass == 0) begin
+          twin_duration = duration;
+          job = read_result(record, record.thread, dst_of(record.command));
+        end else begin
+          check(cleared == clear, $sformatf("%s: clear at a + %0d, made for a + %0d",
+                                            describe(record), cleared, clear));
+          record_delta(duration, twin_duration, describe(record));
+          gated_words(record, twin_words, expected);
+          job = read_expect(record.thread, record.thread, dst_of(record.command), expected);
+        end
+        wait_job(job, describe(record));
+        if (pass == 0)
+          returned_words(job, twin_words);
+        else
+          zero_read_seen(job);
+      end
+    end
+    $display("GRANT  CTX_ENABLE cleared in MUL, SQR and SUB loads: %0d commands", list.size());
+  endtask
+
+  // Each part runs in a process of its own, because Verilator inlines every
+  // task into its caller, and one process that holds them all takes many
+  // minutes to compile
+  localparam int PARTS = 10;
+
+  string grant_part;
+  bit    grant_start [PARTS] = '{default: 1'b0};
+  bit    grant_done  [PARTS] = '{default: 1'b0};
+  bit    pair_modes  [2]     = '{default: 1'b0};
+
+  initial begin : grant_control
+    int parts[$];
+    wait (grant_start[0]);
+    case (grant_part)
+      "grant_modulus": begin pair_modes[0] = 1'b1; parts = '{1}; end
+      "grant_sources": begin pair_modes[1] = 1'b1; parts = '{1, 2}; end
+      "grant_reads":   parts = '{3};
+      "grant_load":    parts = '{4, 5, 6};
+      "grant_rewrite": parts = '{7, 8, 9};
+      default:         begin pair_modes = '{1'b1, 1'b1}; parts = '{1, 2, 3, 4, 5, 6, 7, 8, 9}; end
+    endcase
+    load_cases("eco_grant");
+    apb_write(REG_CTX_ENABLE, 32'hFF);
+    apb_write(REG_IRQ_ENABLE, 32'hFF);
+    foreach (parts[k]) begin
+      grant_start[parts[k]] = 1'b1;
+      wait (grant_done[parts[k]]);
+    end
+    if (duration_min.size() != 0) begin
+      report_spread();
+      report_latency();
+    end
+    $display("FIGURE grant_zero_reads %0d", grant_zero_reads);
+    if (grant_cycle_delta >= 0)
+      $display("FIGURE grant_cycle_delta %0d", grant_cycle_delta);
+    check(grant_zero_reads > 0, "no foreign or inactive read seen");
+    check_idle('0, grant_part);
+    grant_done[0] = 1'b1;
+  end
+
+  initial begin : grant_pairs_part
+    wait (grant_start[1]);
+    for (int mode = 0; mode < 2; mode++)
+      if (pair_modes[mode])
+        grant_pairs(mode == 0);
+    grant_done[1] = 1'b1;
+  end
+
+  initial begin : grant_in_flight_part
+    wait (grant_start[2]);
+    grant_in_flight();
+    grant_done[2] = 1'b1;
+  end
+
+  initial begin : grant_reads_part
+    wait (grant_start[3]);
+    grant_reads();
+    grant_done[3] = 1'b1;
+  end
+
+  initial begin : grant_sweep_part
+    wait (grant_start[4]);
+    grant_disable_sweep();
+    grant_done[4] = 1'b1;
+  end
+
+  initial begin : grant_disable_part
+    wait (grant_start[5]);
+    grant_disable_load();
+    grant_done[5] = 1'b1;
+  end
+
+  initial begin : grant_reset_part
+    wait (grant_start[6]);
+    grant_apb_reset();
+    grant_reset_load();
+    grant_done[6] = 1'b1;
+  end
+
+  initial begin : grant_release_part
+    wait (grant_start[7]);
+    grant_releases();
+    grant_done[7] = 1'b1;
+  end
+
+  initial begin : grant_rewrite_part
+    wait (grant_start[8]);
+    grant_rewrites();
+    grant_done[8] = 1'b1;
+  end
+
+  initial begin : grant_clear_part
+    wait (grant_start[9]);
+    grant_clears();
+    grant_done[9] = 1'b1;
+  end
+
+  task automatic run_grant(input string part);
+    grant_part     = part;
+    grant_start[0] = 1'b1;
+    wait (grant_done[0]);
+  endtask
+
+  // ========================================================================
   // Main
   // ========================================================================
 
@@ -2352,6 +3379,7 @@
       "sizes":      watchdog_ns = 400000.0;
       "addsub":     watchdog_ns = 200000.0;
       "reset_apb":  watchdog_ns = 400000.0;
+      "grant":      watchdog_ns = 400000.0;
       default:      watchdog_ns = 150000.0;
     endcase
     watchdog_ns = watchdog_ns * period_ns / 1.25;
@@ -2364,7 +3392,7 @@
 
     case (test_name)
       "workload":   run_workload();
-      "sizes":      run_measured("sizes");
+      "sizes":      run_measured("eco_sizes");
       "addsub":     run_measured("addsub");
       "shared":     run_shared();
       "queue":      run_queue();
@@ -2377,6 +3405,8 @@
                       run_reset_core();
                     end
       "reset_apb":  run_reset_apb();
+      "grant", "grant_modulus", "grant_sources", "grant_reads", "grant_load", "grant_rewrite":
+                    run_grant(test_name);
       default:      abort($sformatf("unknown run %s", test_name));
     endcase
     finish_run();
