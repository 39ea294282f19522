diff --git a/model/cbs_model.py b/model/cbs_model.py
index 34d727c..d1bc0bd 100755
--- a/model/cbs_model.py
+++ b/model/cbs_model.py
@@ -8,7 +8,9 @@ The arithmetic functions reproduce every intermediate of the lanes and the
 exact scorer. search_subband() gives one subband's result word, and Block
 replays an in_ stream with resets and gives the report words it must send.
 With rank_restriction set, Block models the revision cbs4_rank_eco, which
-takes packet type 6 as a rank restriction.
+takes packet type 6 as a rank restriction. With scale_check set as well, it
+models cbs4_scale_eco, which refuses a commit whose carrier's scales are all
+0 (ERR_SCALE).
 
     python3 model/cbs_model.py --selftest [--seed N --count N --lanes N]
     python3 model/cbs_model.py --example
@@ -50,6 +52,7 @@ ERR_FIELD     = 5
 ERR_ORDER     = 6
 ERR_COUNT     = 7
 ERR_EMPTY     = 8
+ERR_SCALE     = 9
 
 RANK_NORM     = (16384, 8192, 5461, 4096)
 ROOT_HALF     = 23170
@@ -727,9 +730,10 @@ class Block:
     the beats before it.
     """
 
-    def __init__(self, lanes=LANES_DEFAULT, rank_restriction=False):
+    def __init__(self, lanes=LANES_DEFAULT, rank_restriction=False, scale_check=False):
         self.lanes = lanes
         self.rank_restriction = rank_restriction
+        self.scale_check = scale_check
         self.tables = [[None] * ENTRIES for _ in range(lanes)]
         self.banks = [[None] * SUBBANDS for _ in range(BANKS)]
         self.results = []
@@ -893,6 +897,8 @@ class Block:
             self.error(ERR_COUNT, data)
         elif not any(self.active):
             self.error(ERR_EMPTY, data)
+        elif self.scale_check and not any(rank_scales(self.snr[carrier])):
+            self.error(ERR_SCALE, data)
         else:
             self.run_job(carrier, count)
             self.fill_select[carrier] ^= 1
@@ -1248,6 +1254,88 @@ def check_rank_stream(rng, lanes):
     return failures
 
 
+def check_zero_scales():
+    """Every scale of a carrier is 0 exactly when snr[15:2] is 0."""
+    return sum((not any(rank_scales(snr))) != (snr >> 2 == 0) for snr in range(1 << 16))
+
+
+def check_scale_stream(rng, lanes):
+    """Directed stream of the revision cbs4_scale_eco: commits below and at
+    snr 4, the codes that come first, the kept fill bank and a reset.
+
+    Without the check the same stream queues a job at every commit that
+    passes ERR_COUNT and ERR_EMPTY.
+    """
+    tables = [[pack_entry(r, 16 * lane + r, random_entry(rng, r).columns) for r in (1, 2, 3, 4)]
+              for lane in range(lanes)]
+    grams = [random_gram(rng) for _ in range(4)]
+    enable = [table_packet(lane, 0, [], 4)[0] for lane in range(lanes)]
+    disable = [table_packet(lane, 0, [], 0)[0] for lane in range(lanes)]
+
+    # No table yet, then no SNR packet since reset
+    stream = gram_packet(0, 0, grams[0]) + commit_packet(0, 1)
+    for lane in range(lanes):
+        stream += table_packet(lane, 0, tables[lane], 4)
+    stream += gram_packet(0, 0, grams[0]) + commit_packet(0, 1)
+
+    # snr 1 to 3 refused, 4 taken, all on one fill bank
+    for snr in (1, 2, 3, 4):
+        stream += snr_packet(1, snr) + gram_packet(1, 0, grams[1]) + commit_packet(1, 1)
+
+    # ERR_COUNT, ERR_LONG and ERR_EMPTY come first
+    stream += commit_packet(2, 0)
+    stream += gram_packet(2, 0, grams[2]) + commit_packet(2, 2)
+    stream += gram_packet(2, 0, grams[2]) + [(1, 0, PKT_COMMIT | (2 << 4) | (1 << 8)), (0, 1, 0)]
+    stream += gram_packet(2, 0, grams[2]) + commit_packet(2, 1)
+    stream += commit_packet(2, 1)
+    stream += disable + gram_packet(3, 0, grams[3]) + commit_packet(3, 1) + enable
+
+    # SNR packets of 0 and 3 beside valid ones, and a long one not applied
+    stream += snr_packet(3, 0) + snr_packet(3, 5000) + gram_packet(3, 0, grams[3])
+    stream += commit_packet(3, 1)
+    stream += snr_packet(3, 3) + gram_packet(3, 0, grams[0]) + commit_packet(3, 1)
+    stream += [(1, 0, PKT_SNR | (3 << 4) | (9000 << 16)), (0, 1, 0)]
+    stream += gram_packet(3, 0, grams[0]) + commit_packet(3, 1)
+    stream += snr_packet(3, 65535) + gram_packet(3, 0, grams[1]) + commit_packet(3, 1)
+    stream.append(RESET)
+
+    # snr cleared by the reset
+    stream += enable + gram_packet(1, 0, grams[2]) + commit_packet(1, 1)
+    stream += snr_packet(1, 4) + gram_packet(1, 0, grams[2]) + commit_packet(1, 1)
+
+    failures = 0
+    for check in (True, False):
+        block = Block(lanes, rank_restriction=True, scale_check=check).run(stream)
+        codes = [[unpack_error(w).code for w in segment.errors] for segment in block.segments]
+        jobs = [(job.carrier, job.bank, job.snr) for job in block.jobs]
+        if check:
+            expected_codes = [[ERR_EMPTY, ERR_SCALE, ERR_SCALE, ERR_SCALE, ERR_SCALE, ERR_COUNT,
+                               ERR_COUNT, ERR_LONG, ERR_SCALE, ERR_COUNT, ERR_EMPTY, ERR_SCALE,
+                               ERR_LONG, ERR_SCALE], [ERR_SCALE]]
+            expected_jobs = [(1, 2, 4), (3, 6, 5000), (3, 7, 65535), (1, 2, 4)]
+        else:
+            expected_codes = [[ERR_EMPTY, ERR_COUNT, ERR_COUNT, ERR_LONG, ERR_COUNT, ERR_EMPTY,
+                               ERR_LONG], []]
+            expected_jobs = [(0, 0, 0), (1, 2, 1), (1, 3, 2), (1, 2, 3), (1, 3, 4), (2, 4, 0),
+                             (3, 6, 5000), (3, 7, 3), (3, 6, 3), (3, 7, 65535), (1, 2, 0),
+                             (1, 3, 4)]
+        refused = [unpack_error(w) for w in block.errors if unpack_error(w).code == ERR_SCALE]
+        checks = [
+            codes == expected_codes,
+            jobs == expected_jobs,
+            all(e.type == PKT_COMMIT and bits(e.header, 8, 7) == 1 for e in refused),
+            [e.carrier for e in refused] == ([0, 1, 1, 1, 2, 3, 3, 1] if check else []),
+            len(block.results) == len(expected_jobs),
+            block.fill_select == ([0, 1, 0, 0] if check else [0, 0, 0, 0]),
+        ]
+        for number, passed in enumerate(checks):
+            if not passed:
+                print(f"FAIL scale stream check {number} at {lanes} lanes"
+                      f"{'' if check else ', without the check'}")
+        failures += checks.count(False)
+    return failures
+
+
 def check_monitor():
     """Gray conversion and the port word across enable changes and a reset."""
     failures = sum(gray_to_binary(binary_to_gray(v)) != v for v in range(1 << 12))
@@ -1378,6 +1466,15 @@ def selftest(seed, count, lane_counts):
     if rank_stream_failures:
         failures += 1
 
+    # Revision cbs4_scale_eco
+    zero_scale_failures = check_zero_scales()
+    if zero_scale_failures:
+        failures += 1
+        print(f"FAIL zero scales against snr[15:2] = 0: {zero_scale_failures} values")
+    scale_stream_failures = sum(check_scale_stream(rng, lanes) for lanes in lane_counts)
+    if scale_stream_failures:
+        failures += 1
+
     print(f"seed {seed}, {count} Gram matrices, {vectors} vectors "
           f"(rank 1 to 4: {ranks[1]} {ranks[2]} {ranks[3]} {ranks[4]})")
     print(f"B - C min {margin_low}, max {margin_high} (units 2^-10)")
@@ -1398,6 +1495,8 @@ def selftest(seed, count, lane_counts):
     print(f"subband search with exclusions: {exclusion_failures} failures, "
           f"{empty_subbands} subbands without a remaining hypothesis")
     print(f"rank restriction stream: {rank_stream_failures} failures")
+    print(f"zero scales against snr[15:2] = 0, all 65536 values: {zero_scale_failures} failures")
+    print(f"zero-scale commit stream: {scale_stream_failures} failures")
     print("PASS" if not failures else f"FAIL ({failures} checks)")
     return 0 if not failures else 1
 
diff --git a/tb/cbs_job_stall.sv b/tb/cbs_job_stall.sv
new file mode 100644
index 0000000..4ce5a76
--- /dev/null
+++ b/tb/cbs_job_stall.sv
@@ -0,0 +1,21 @@
+// ============================================================================
+// cbs_job_stall.sv : white-box hold of the ingress job queue
+// ============================================================================
+// Compiled only into the white-box build of cbs_tb (CBS_TB_JOB_STALL). It
+// reaches inside the block, which the design's own bench never does.
+
+module cbs_job_stall (
+  input logic hold
+);
+
+  // The decoder's view of the queue's ready is forced, so a commit waits at
+  // its header exactly as behind a full queue
+  always @(hold) begin
+    if (hold) begin
+      force cbs_tb.dut.u_cbs.u_ingress.job_queue_ready = 1'b0;
+    end else begin
+      release cbs_tb.dut.u_cbs.u_ingress.job_queue_ready;
+    end
+  end
+
+endmodule
diff --git a/tb/cbs_tb.sv b/tb/cbs_tb.sv
index 02270f9..168e6d6 100644
--- a/tb/cbs_tb.sv
+++ b/tb/cbs_tb.sv
@@ -8,8 +8,19 @@
 // ----------------------------------------------------------------------------
 // The design description sets exactly one level define. With none or more
 // the build stops at an undefined macro, because no level is a safe default.
-// The revision cbs4_rank_eco is the four-lane block with its own cases.
-`ifdef CBS_LEVEL_CBS4_RANK_ECO
+// The revisions cbs4_rank_eco and cbs4_scale_eco are the four-lane block
+// with their own cases.
+`ifdef CBS_LEVEL_CBS4_SCALE_ECO
+  `ifdef CBS_LEVEL_CBS
+    `cbs_tb_takes_only_one_level_define
+  `elsif CBS_LEVEL_CBS4
+    `cbs_tb_takes_only_one_level_define
+  `elsif CBS_LEVEL_CBS4_RANK_ECO
+    `cbs_tb_takes_only_one_level_define
+  `endif
+  `define CBS_TB_TOP    cbs4_top
+  `define CBS_TB_CASES  "tests/cases/cbs4_scale_eco/"
+`elsif CBS_LEVEL_CBS4_RANK_ECO
   `ifdef CBS_LEVEL_CBS
     `cbs_tb_takes_only_one_level_define
   `elsif CBS_LEVEL_CBS4
@@ -27,7 +38,7 @@
   `define CBS_TB_TOP    cbs_top
   `define CBS_TB_CASES  "tests/cases/"
 `else
-  `cbs_tb_needs_CBS_LEVEL_CBS_or_CBS_LEVEL_CBS4_or_CBS_LEVEL_CBS4_RANK_ECO
+  `cbs_tb_needs_one_level_define
 `endif
 
 module cbs_tb;
@@ -46,6 +57,7 @@ module cbs_tb;
   localparam logic [3:0] OP_WAIT    = 4'd5;
   localparam logic [3:0] OP_CONFIG  = 4'd6;
   localparam logic [3:0] OP_SPACING = 4'd7;
+  localparam logic [3:0] OP_STALL   = 4'd8;
   localparam logic [3:0] OP_EMPTY   = 4'hF;
 
   localparam logic [3:0] TRIGGER_BEAT  = 4'd0;
@@ -346,12 +358,12 @@ module cbs_tb;
     int          minimum;
   } window_t;
 
-  window_t windows [0:3];
+  window_t windows [0:4];
   longint  watchdog_cycles = 100000;
   longint  case_start      = 0;
 
   task automatic print_figures();
-    for (int k = 0; k < 4; k++) begin
+    for (int k = 0; k < 5; k++) begin
       if (windows[k].used) begin
         if (windows[k].last >= total_results || windows[k].last <= windows[k].first) begin
           fail($sformatf("figure %s: results %0d to %0d not all seen (%0d results)",
@@ -704,6 +716,47 @@ module cbs_tb;
     end
   endtask
 
+  // --------------------------------------------------------------------------
+  // Job queue hold (white-box)
+  // --------------------------------------------------------------------------
+  // The job queue cannot be full at a commit through the ports, so a stall
+  // record holds its ready low from inside the block while the beats after it
+  // go on. At the release the segment's words must be the record's, and
+  // in_ready low exactly when the held commit blocks the stream. Only the
+  // build with CBS_TB_JOB_STALL has the hold; the design's own runs fail a
+  // stall record.
+  logic stall_busy = 1'b0;
+  logic job_stall  = 1'b0;
+
+`ifdef CBS_TB_JOB_STALL
+  cbs_job_stall u_job_stall (
+    .hold (job_stall)
+  );
+`endif
+
+  task automatic hold_job_queue(input logic [127:0] data);
+    int   cycles;
+    int   results;
+    int   errors;
+    logic held;
+    cycles  = int'(data[47:16]);
+    results = int'(data[79:64]) + int'(data[55:48]);
+    errors  = int'(data[95:80]) + int'(data[63:56]);
+    held    = data[4];
+    stall_busy = 1'b1;
+    job_stall  = 1'b1;
+    repeat (cycles) @(negedge clk);
+    if (segment_results != results || segment_errors != errors) begin
+      fail($sformatf("job queue held %0d cycles: %0d results and %0d errors out, expected %0d and %0d",
+                     cycles, segment_results, segment_errors, results, errors));
+    end
+    if (in_ready !== !held) begin
+      fail($sformatf("job queue held %0d cycles: in_ready %b, expected %b", cycles, in_ready, !held));
+    end
+    job_stall  = 1'b0;
+    stall_busy = 1'b0;
+  endtask
+
   // --------------------------------------------------------------------------
   // Stimulus driver
   // --------------------------------------------------------------------------
@@ -813,7 +866,7 @@ module cbs_tb;
       // A spacing record leaves in_valid high between two beats
       if (record[159:156] != OP_BEAT && record[159:156] != OP_SPACING) begin
         in_valid = 1'b0;
-        while (reset_busy) begin
+        while (reset_busy || stall_busy) begin
           @(negedge clk);
         end
       end
@@ -862,8 +915,19 @@ module cbs_tb;
         OP_SPACING: begin
           expected_spacing = int'(data[15:0]);
         end
+        OP_STALL: begin
+`ifdef CBS_TB_JOB_STALL
+          fork
+            hold_job_queue(data);
+          join_none
+          #0;
+`else
+          fail($sformatf("stall record %0d needs the white-box build with CBS_TB_JOB_STALL", index));
+          return;
+`endif
+        end
         OP_CONFIG: begin
-          if (data[7:0] == CONFIG_WINDOW && data[15:8] < 4) begin
+          if (data[7:0] == CONFIG_WINDOW && data[15:8] < 5) begin
             windows[data[15:8]].used    = 1'b1;
             windows[data[15:8]].first   = data[31:16];
             windows[data[15:8]].last    = data[47:32];
@@ -966,6 +1030,7 @@ module cbs_tb;
     windows[1] = '{1'b0, "short_table_rate_pct", 0, 0, 0, 0};
     windows[2] = '{1'b0, "one_carrier_rate_pct", 0, 0, 0, 0};
     windows[3] = '{1'b0, "excluded_column_rate_pct", 0, 0, 0, 0};
+    windows[4] = '{1'b0, "scale_check_column_rate_pct", 0, 0, 0, 0};
     spans[0]   = '{1'b0, 0, 0, 0};
     spans[1]   = '{1'b0, 0, 0, 0};
   endtask
@@ -973,7 +1038,7 @@ module cbs_tb;
   // Every word of the last segment, then a quiet tail for extra words
   task automatic finish_case();
     in_valid = 1'b0;
-    while (reset_busy) @(negedge clk);
+    while (reset_busy || stall_busy) @(negedge clk);
     begin
       longint limit;
       limit = cycle + STALL_CYCLES;
diff --git a/tb/gen_cases.py b/tb/gen_cases.py
index 148d2c3..909078b 100644
--- a/tb/gen_cases.py
+++ b/tb/gen_cases.py
@@ -7,6 +7,7 @@
     python3 tb/gen_cases.py                 (from the project root; tests/cases)
     python3 tb/gen_cases.py --level cbs4    (tests/cases/cbs4)
     python3 tb/gen_cases.py --level cbs4_rank_eco    (tests/cases/cbs4_rank_eco)
+    python3 tb/gen_cases.py --level cbs4_scale_eco   (tests/cases/cbs4_scale_eco)
 
 --out DIR writes the files to DIR instead, for a comparison with the
 committed set.
@@ -29,6 +30,7 @@ LEVELS = {
     "cbs":  (3, os.path.join(ROOT, "tests", "cases")),
     "cbs4": (4, os.path.join(ROOT, "tests", "cases", "cbs4")),
     "cbs4_rank_eco": (4, os.path.join(ROOT, "tests", "cases", "cbs4_rank_eco")),
+    "cbs4_scale_eco": (4, os.path.join(ROOT, "tests", "cases", "cbs4_scale_eco")),
 }
 
 # The revision's cases are the released four-lane cases, with every type-6
@@ -36,6 +38,12 @@ LEVELS = {
 REVISION = "cbs4_rank_eco"
 RELEASED = LEVELS["cbs4"][1]
 
+# The scale-check revision's cases are the rank revision's, with the same
+# stimulus and the words of the scale-checked model, and its own cases
+SCALE = "cbs4_scale_eco"
+RANK_CASES = LEVELS[REVISION][1]
+SCALE_CHECK = False
+
 # Subband searches repeat when a reset is moved over its beats
 _searches = {}
 _search = model.search_subband
@@ -63,8 +71,9 @@ CASES = LEVELS["cbs"][1]
 
 def use_level(name, out=None):
     """Lane count, case folder and header command of one level."""
-    global COMMAND, LANES, LAST_LANE, LANE_PAIRS, DESCENDING, CASES
+    global COMMAND, LANES, LAST_LANE, LANE_PAIRS, DESCENDING, CASES, SCALE_CHECK
     LANES, CASES = LEVELS[name]
+    SCALE_CHECK = name == SCALE
     if out:
         CASES = os.path.abspath(out)
     LAST_LANE = LANES - 1
@@ -89,6 +98,7 @@ OP_MONITOR = 4
 OP_WAIT = 5
 OP_CONFIG = 6
 OP_SPACING = 7
+OP_STALL = 8
 
 TRIGGER_BEAT = 0
 TRIGGER_WORDS = 1
@@ -110,6 +120,7 @@ FIGURE_COLUMN_RATE = 0
 FIGURE_SHORT_TABLE_RATE = 1
 FIGURE_ONE_CARRIER_RATE = 2
 FIGURE_EXCLUDED_COLUMN_RATE = 3
+FIGURE_SCALE_COLUMN_RATE = 4
 
 # Rate limits: the sign-off goal, and a subband in at most 340 scorer cycles
 GOAL_COLUMN_RATE = 99.0
@@ -209,6 +220,11 @@ class Case:
     def spread(self, span, first, last, cycles, goal):
         self.commands.append(("spread", span, first, last, cycles, goal))
 
+    def stall(self, cycles, results=0, errors=0, held=True):
+        """Job queue held full for cycles (white-box bench only), then the
+        words of the segment and in_ready checked against the record."""
+        self.commands.append(("stall", cycles, results, errors, held))
+
     # Model stream
     def layout(self):
         """Beats in order, each reset's beat position and the earliest it may move to."""
@@ -247,13 +263,13 @@ class Case:
         return [c for c in self.commands if c[0] == "reset"]
 
     def run_model(self, moves=None):
-        block = model.Block(LANES, rank_restriction=self.revision)
+        block = model.Block(LANES, rank_restriction=self.revision, scale_check=SCALE_CHECK)
         block.run(self.stream(moves))
         return block
 
     def word_counts(self):
         """Words of the current segment given by the beats before each command."""
-        block = model.Block(LANES, rank_restriction=self.revision)
+        block = model.Block(LANES, rank_restriction=self.revision, scale_check=SCALE_CHECK)
         counts = []
         for command in self.commands:
             if command[0] == "beat":
@@ -373,6 +389,10 @@ def encode(command, counts=(0, 0)):
         return (OP_CONFIG << 156) | data
     if kind == "spacing":
         return (OP_SPACING << 156) | command[1]
+    if kind == "stall":
+        _, cycles, results, errors, held = command
+        data = (int(held) << 4) | (cycles << 16) | (results << 48) | (errors << 56)
+        return (OP_STALL << 156) | data | seen
     if kind == "watchdog":
         return (OP_CONFIG << 156) | CONFIG_WATCHDOG | (command[1] << 32)
     if kind == "spread":
@@ -1629,23 +1649,28 @@ def random_bad_packet(rng, count):
 # ----------------------------------------------------------------------------
 # 11 Input timing around dropped packets (four lanes only)
 # ----------------------------------------------------------------------------
-def decoder_costs(beats, revision=False):
+def decoder_costs(beats, revision=False, block=None):
     """Cycles each beat waits once seen, and idle cycles after it is taken.
 
     Only the packets of case_drop_header are covered: Gram packets in order
     with a free bank, table writes with good fields and no job outstanding,
     SNR packets and unknown types, all with room in the error queue. At the
-    revision a rank restriction packet is decoded as an SNR packet.
+    revision a rank restriction packet is decoded as an SNR packet. With a
+    model block at the state before the beats, one-beat commits are covered
+    too: a good one is decoded as an SNR packet, a malformed one as an
+    unknown type.
     """
     costs = []
     state, left = "outside", 0
     like_snr = (model.PKT_SNR, model.PKT_RANK) if revision else (model.PKT_SNR,)
 
-    def header(beat, wait):
+    def header(beat, wait, refused):
         _, last, data = beat
         kind = data & 0xF
         if kind in like_snr:
             return (wait, 1 if last else 2), "outside" if last else "drop", 0
+        if kind == model.PKT_COMMIT and last and block is not None:
+            return (wait, 2 if refused else 1), "outside", 0
         if kind == model.PKT_GRAM and not last:
             return (wait, 1), "gram_low", 0
         if kind == model.PKT_TABLE and not last and (data >> 24) & 0xFF:
@@ -1656,9 +1681,14 @@ def decoder_costs(beats, revision=False):
 
     for beat in beats:
         first, last, _ = beat
+        refused = False
+        if block is not None:
+            errors = len(block.errors)
+            block.run([beat])
+            refused = len(block.errors) > errors
         if first:
             wait = {"outside": 0, "drop": 1}.get(state, 2)
-            cost, state, left = header(beat, wait)
+            cost, state, left = header(beat, wait, refused)
         elif state == "outside":
             cost = (0, 0)
         elif state == "drop":
@@ -1679,14 +1709,14 @@ def decoder_costs(beats, revision=False):
     return costs
 
 
-def transfer_cycles(beats, revision=False):
+def transfer_cycles(beats, revision=False, block=None):
     """Cycle of each beat's transfer, counted from the first, with in_valid held high.
 
     The input skid buffer holds two beats and in_ready is high while it holds
     fewer. The decoder sees the oldest held beat from the cycle after its
     transfer and takes it by the rules of decoder_costs.
     """
-    costs = decoder_costs(beats, revision)
+    costs = decoder_costs(beats, revision, block)
     transfers = []
     held = 0
     taken = 0
@@ -2246,6 +2276,366 @@ def case_rank_sustained():
     return case
 
 
+# ----------------------------------------------------------------------------
+# 13 Zero-scale commit check (revision cbs4_scale_eco only)
+# ----------------------------------------------------------------------------
+# Cycles the white-box bench holds the job queue full at a commit
+QUEUE_HOLD_CYCLES = 300
+
+
+def scale_case(name, seed):
+    return Case(name, seed, revision=True)
+
+
+def error_codes(block):
+    return [model.unpack_error(word).code for word in block.errors]
+
+
+def case_scale_commits():
+    case = scale_case("scale_commits", 1301)
+    rng = case.rng
+    case.watchdog(250000)
+    case.ready(READY_RANDOM, percent=80, seed=1301)
+    case.noise = True
+    tables = [random_table(rng, count=12) for _ in range(LANES)]
+    load_tables(case, tables)
+    grams = lambda count: [model.random_gram(rng) for _ in range(count)]
+
+    # No SNR packet since reset, then snr 1 to 3, each refused and then
+    # taken on the same fill bank with snr 4 and above
+    for carrier in range(4):
+        gram_period(case, carrier, grams(2), snr=carrier if carrier else None)
+        gram_period(case, carrier, grams(2), snr=4 + 1000 * carrier)
+
+    # Every bit of snr[15:2] alone, and beside snr[1:0]
+    values = [1 << bit for bit in range(2, 16)]
+    values += [(1 << bit) | 3 for bit in (2, 7, 15)] + [0xFFFC, 0xFFFF, 5, 6, 7]
+    for number, snr in enumerate(values):
+        gram_period(case, number % 4, grams(1), snr=snr)
+
+    # The count is cleared and the fill bank is kept, not marked in use: the
+    # next Gram packets go to the same bank at once and a table write does
+    # not wait for a job
+    case.packet(model.snr_packet(2, 3))
+    for subband, word in enumerate(grams(2)):
+        case.packet(model.gram_packet(2, subband, word))
+    case.packet(model.commit_packet(2, 2))
+    case.packet(model.commit_packet(2, 2))
+    case.packet(model.gram_packet(2, 2, model.random_gram(rng)))
+    gram_period(case, 2, grams(3))
+    load_tables(case, tables)
+    gram_period(case, 2, grams(3), snr=40000)
+
+    # ERR_COUNT, ERR_LONG and ERR_EMPTY come first
+    case.packet(model.snr_packet(3, 1))
+    case.packet(model.commit_packet(3, 0))
+    case.packet(model.gram_packet(3, 0, model.random_gram(rng)))
+    case.packet(model.gram_packet(3, 1, model.random_gram(rng)))
+    case.packet(model.commit_packet(3, 1))
+    case.packet(model.gram_packet(3, 0, model.random_gram(rng)))
+    case.packet([(1, 0, model.PKT_COMMIT | (3 << 4) | (1 << 8)), (0, 1, rng.getrandbits(128))])
+    for lane in range(LANES):
+        case.packet([header_table(lane, 0, 0, 0)])
+    gram_period(case, 3, grams(1))
+    gram_period(case, 0, grams(1))
+    enable_tables(case, tables)
+    gram_period(case, 3, grams(1))
+
+    # SNR packets of 0 and below 4 beside valid ones, a long SNR packet that
+    # is not applied, and a restriction packet, which leaves snr as it is
+    case.packet(model.snr_packet(0, 0))
+    case.packet(model.snr_packet(0, 12000))
+    gram_period(case, 0, grams(1))
+    case.packet(model.snr_packet(0, 0))
+    gram_period(case, 0, grams(1))
+    case.packet([(1, 0, model.PKT_SNR | (30000 << 16)), (0, 1, 0)])
+    gram_period(case, 0, grams(1))
+    case.packet(model.snr_packet(0, 2))
+    case.packet(model.snr_packet(1, 30000))
+    case.packet(model.rank_packet(0, 0b0001))
+    gram_period(case, 0, grams(2))
+    gram_period(case, 1, grams(2))
+    gram_period(case, 0, grams(2), snr=5)
+
+    # Decoder timing with the carrier's other bank in use: a refused commit
+    # takes the stream for three cycles, as any malformed packet does, and
+    # the Gram packets after it go to the kept fill bank without a wait
+    case.wait_words()
+    case.noise = False
+    case.ready(READY_ALWAYS)
+    long_tables = [random_table(rng, columns=400) for _ in range(LANES)]
+    load_tables(case, long_tables)
+    gram_period(case, 1, grams(2), snr=20000)
+    case.wait_cycles(20)
+    first, second, third = (model.gram_packet(1, 0, word) for word in grams(3))
+    stream = (model.snr_packet(1, 2) + first + model.commit_packet(1, 1) + second
+              + model.snr_packet(2, 9) + model.commit_packet(1, 1) + model.commit_packet(1, 1)
+              + model.snr_packet(1, 2500) + third + model.commit_packet(1, 1))
+    for number, cycle in enumerate(transfer_cycles(stream, revision=True,
+                                                   block=case.run_model())):
+        if number:
+            case.spacing(cycle - previous)
+        case.beats([stream[number]], gap=0)
+        previous = cycle
+    case.wait_words()
+
+    # What the case must hold: each snr below 4 refused, snr 4 and every
+    # single bit of snr[15:2] taken, no job below snr 4
+    block = case.run_model()
+    codes = error_codes(block)
+    taken = {job.snr for job in block.jobs}
+    wanted = {4} | {1 << bit for bit in range(2, 16)}
+    if (not wanted <= taken or min(taken) < 4 or codes.count(model.ERR_SCALE) != 12
+            or model.ERR_EMPTY not in codes or model.ERR_LONG not in codes):
+        raise CaseError(f"scale_commits: snr {sorted(wanted - taken)} not taken, "
+                        f"{codes.count(model.ERR_SCALE)} refused commits")
+    return case
+
+
+def case_scale_reset():
+    case = scale_case("scale_reset", 1310)
+    rng = case.rng
+    case.watchdog(250000)
+    case.ready(READY_RANDOM, percent=70, seed=1310)
+    tables = [random_table(rng, count=12) for _ in range(LANES)]
+    load_tables(case, tables)
+    grams = lambda count: [model.random_gram(rng) for _ in range(count)]
+
+    # Reset in mid-traffic, with every carrier's snr valid and a refused
+    # commit queued among the jobs. After it a carrier's commit is ERR_EMPTY
+    # until a table write sets the active counts, then ERR_SCALE until its
+    # SNR packet.
+    for number, offset in enumerate((0, 37, 91, 150, 230)):
+        case.wait_words()
+        enable_tables(case, tables)
+        for carrier in range(4):
+            gram_period(case, carrier, grams(2), snr=rng.randrange(4, 1 << 16))
+        case.packet(model.snr_packet(number % 4, number % 4))
+        gram_period(case, number % 4, grams(1))
+        gram_period(case, (number + 2) % 4, grams(2), snr=rng.randrange(4, 1 << 16))
+        case.reset(TRIGGER_WORDS, offset=offset, words=1 + 2 * number)
+        carrier = (number + 1) % 4
+        gram_period(case, carrier, grams(1))
+        if number % 2:
+            case.packet(model.rank_packet(carrier, 0b0010))
+        enable_tables(case, tables)
+        gram_period(case, carrier, grams(2))
+        gram_period(case, carrier, grams(2), snr=rng.randrange(4, 1 << 16))
+        gram_period(case, (carrier + 1) % 4, grams(1))
+
+    # Refused commit as the last packet before a reset, in each cycle of its decode
+    for offset in range(4):
+        case.wait_words()
+        case.packet(model.snr_packet(2, 1))
+        case.packet(model.gram_packet(2, 0, model.random_gram(rng)))
+        case.packet(model.commit_packet(2, 1))
+        case.reset(TRIGGER_BEAT, offset=offset)
+        gram_period(case, 2, grams(1))
+        enable_tables(case, tables)
+        gram_period(case, 2, grams(1), snr=800)
+    case.wait_words()
+
+    # What the case must hold: ERR_EMPTY and then ERR_SCALE after each reset
+    block = case.run_model()
+    after = [error_codes_of(segment) for segment in block.segments[1:]]
+    if any(codes[:2] != [model.ERR_EMPTY, model.ERR_SCALE] for codes in after[:5]):
+        raise CaseError(f"scale_reset: words after the resets {after[:5]}")
+    return case
+
+
+def error_codes_of(segment):
+    return [model.unpack_error(word).code for word in segment.errors]
+
+
+def case_scale_carriers():
+    case = scale_case("scale_carriers", 1320)
+    rng = case.rng
+    case.watchdog(300000)
+    case.ready(READY_RANDOM, percent=75, seed=1320)
+    case.noise = True
+    tables = [random_table(rng, count=16) for _ in range(LANES)]
+    load_tables(case, tables)
+    choices = (0b0001, 0b0010, 0b0100, 0b1000, 0b0110, 0b1001, 0b0011)
+
+    # One carrier at a time holds snr below 4, with restriction packets of
+    # its own and Gram packets between the other carriers'. The others
+    # commit with restrictions that change their words.
+    for period in range(8):
+        zero = period % 4
+        others = [carrier for carrier in range(4) if carrier != zero]
+        snrs = {carrier: 1500 + 2000 * carrier for carrier in others}
+        case.packet(model.snr_packet(zero, rng.randrange(4)))
+        case.packet(model.rank_packet(zero, rng.choice(choices)))
+        words = {zero: [model.random_gram(rng) for _ in range(2)]}
+        for carrier in others:
+            exclusion = rng.choice(choices)
+            case.packet(model.rank_packet(carrier, exclusion))
+            case.packet(model.snr_packet(carrier, snrs[carrier]))
+            words[carrier] = [find_gram(rng, lambda word: differs(word, snrs[carrier], tables,
+                                                                  exclusion, [0]),
+                                        f"a subband that exclusion {exclusion:04b} changes")
+                              for _ in range(2)]
+        for subband in range(2):
+            for carrier in rng.sample(range(4), 4):
+                case.packet(model.gram_packet(carrier, subband, words[carrier][subband]))
+        for carrier in rng.sample(range(4), 4):
+            case.packet(model.commit_packet(carrier, 2))
+
+    # The restriction packets that rank_packets sends to carrier 3 without an
+    # SNR packet, whose commits this revision refuses, again with a valid snr:
+    # malformed ones are not applied, and one that cuts a Gram packet is
+    snr = 2500
+    case.packet(model.snr_packet(3, snr))
+    grams = [find_gram(rng, lambda word: differs(word, snr, tables, 0b0100,
+                                                 [0b0011, 0b1001, 0b1100]),
+                       "a subband that 0011, 1001 and 1100 change against 0100")
+             for _ in range(2)]
+    case.packet(model.rank_packet(3, 0b0100))
+    case.packet([(1, 0, model.PKT_RANK | (3 << 4) | (0b0011 << 16)), (0, 1, rng.getrandbits(128))])
+    case.packet(model.gram_packet(3, 0, grams[0]))
+    case.packet([(1, 0, model.PKT_RANK | (3 << 4) | (0b1001 << 16))])
+    case.packet(model.gram_packet(3, 1, grams[1]))
+    case.packet([(1, 0, model.PKT_RANK | (3 << 4) | (0b1100 << 16))]
+                + [(0, 0, rng.getrandbits(128)) for _ in range(3)] + [(0, 1, 0)])
+    case.packet(model.commit_packet(3, 2))
+    grams = [find_gram(rng, lambda word: differs(word, snr, tables, 0b0001, [0b0100]),
+                       "a subband that 0100 changes against 0001") for _ in range(2)]
+    low, _ = model.gram_beats(model.random_gram(rng))
+    case.packet([(1, 0, model.PKT_GRAM | (3 << 4)), (0, 0, low)])
+    case.packet(model.rank_packet(3, 0b0001))
+    gram_period(case, 3, grams)
+
+    # Each carrier again with a valid snr
+    for carrier in range(4):
+        gram_period(case, carrier, [model.random_gram(rng) for _ in range(2)], snr=3000)
+    case.wait_words()
+
+    # What the case must hold: a refused commit in every period, and most
+    # words of the other carriers changed by their restrictions
+    block = case.run_model()
+    refused = error_codes(block).count(model.ERR_SCALE)
+    changed = sum(job_word(job, subband, 0) != job_word(job, subband, job.exclusion)
+                  for job in block.jobs for subband in range(job.count))
+    exclusions = [job.exclusion for job in block.jobs if job.carrier == 3][-3:-1]
+    if refused != 8 or changed < 24 or exclusions != [0b0100, 0b0001]:
+        raise CaseError(f"scale_carriers: {refused} refused commits, {changed} words changed "
+                        f"by restrictions, carrier 3's last exclusions {exclusions}")
+    return case
+
+
+def case_scale_sustained():
+    case = scale_case("scale_sustained", 1340)
+    rng = case.rng
+    case.watchdog(200000)
+    case.ready(READY_RANDOM, percent=80, seed=0x3456712)
+
+    columns = WORKLOAD_COLUMNS
+    tables = workload_tables(rng, LANES)
+    for lane, table in enumerate(tables):
+        case.packet(table_beats(lane, table))
+
+    # In every period one carrier writes its Gram packets and is refused at
+    # snr below 4 before it commits them again with a valid snr
+    case.gaps(1, 3, 0.1)
+    total = 0
+    for period in range(4):
+        for carrier in range(4):
+            grams = [model.random_gram(rng) for _ in range(4)]
+            if carrier == period:
+                gram_period(case, carrier, grams, snr=rng.randrange(4))
+            gram_period(case, carrier, grams, snr=rng.randrange(2000, 65536))
+            total += len(grams)
+    case.window(FIGURE_SCALE_COLUMN_RATE, 0, total - 1, columns, GOAL_COLUMN_RATE)
+
+    refused = error_codes(case.run_model()).count(model.ERR_SCALE)
+    if refused != 4:
+        raise CaseError(f"scale_sustained: {refused} refused commits")
+    return case
+
+
+def case_scale_stall():
+    """White-box case: the bench holds the job queue full from inside the
+    block, which no sequence at the ports can do."""
+    case = scale_case("scale_stall", 1330)
+    rng = case.rng
+    case.watchdog(100000)
+    case.ready(READY_ALWAYS)
+    tables = [random_table(rng, count=8) for _ in range(LANES)]
+    load_tables(case, tables)
+
+    def held_commit(carrier, snr, count, errors, held):
+        case.packet(model.snr_packet(carrier, snr))
+        case.packet(model.gram_packet(carrier, 0, model.random_gram(rng)))
+        case.wait_words()
+        case.stall(QUEUE_HOLD_CYCLES, 0, errors, held)
+        case.packet(model.commit_packet(carrier, count))
+        other = (carrier + 1) % 4
+        case.packet(model.snr_packet(other, 700))
+        case.packet(model.gram_packet(other, 0, model.random_gram(rng)))
+        case.wait_words()
+
+    # A good commit and a refused one wait for the queue, and the refused
+    # one's word comes when it is released. ERR_COUNT and ERR_EMPTY are
+    # decided on the header beat without the wait.
+    held_commit(0, 9000, 1, 0, True)
+    held_commit(1, 2, 1, 0, True)
+    held_commit(2, 0, 1, 0, True)
+    held_commit(3, 9000, 2, 1, False)
+    held_commit(0, 3, 3, 1, False)
+    for lane in range(LANES):
+        case.packet([header_table(lane, 0, 0, 0)])
+    held_commit(1, 9000, 1, 1, False)
+    held_commit(2, 1, 1, 1, False)
+    enable_tables(case, tables)
+    held_commit(3, 4, 1, 0, True)
+    gram_period(case, 1, [model.random_gram(rng)], snr=9000)
+    case.wait_words()
+
+    codes = error_codes(case.run_model())
+    expected = [model.ERR_SCALE, model.ERR_SCALE, model.ERR_COUNT, model.ERR_COUNT,
+                model.ERR_EMPTY, model.ERR_EMPTY]
+    if codes != expected:
+        raise CaseError(f"scale_stall: codes {codes}")
+    return case
+
+
+# Word counts that reset and wait records carry, bits [95:64]
+COUNT_BITS = ((1 << 32) - 1) << 64
+
+
+def without_counts(record):
+    if record >> 156 in (OP_RESET, OP_WAIT):
+        return record & ~COUNT_BITS
+    return record
+
+
+def compare_rank_cases(names):
+    """The rank revision's cases at this revision: the stimulus must be equal
+    but for the word counts that reset and wait records carry, and the words
+    may differ only by the refused commits. Returns failures."""
+    failures = []
+    for name in names:
+        files = {}
+        for suffix in ("stim", "results", "errors"):
+            files[suffix] = [retype_check.records(os.path.join(folder, f"{name}_{suffix}.hex"))
+                             for folder in (RANK_CASES, CASES)]
+        rank_stim, scale_stim = files["stim"]
+        if [without_counts(r) for r in rank_stim] != [without_counts(r) for r in scale_stim]:
+            failures.append(f"{name}: stimulus differs from the rank revision's")
+            continue
+        recounted = sum(old != new for old, new in zip(rank_stim, scale_stim))
+        refused = sum(1 for line in files["errors"][1]
+                      if line >> 64 == TAG_WORD and line >> 57 & 0xF == model.ERR_SCALE)
+        results = [sum(1 for line in lines if line >> 64 == TAG_WORD) for lines in files["results"]]
+        same = files["results"][0] == files["results"][1] and files["errors"][0] == files["errors"][1]
+        if same != (refused == 0) or (same and recounted):
+            failures.append(f"{name}: words changed without a refused commit")
+        print(f"{name:18s} stimulus same, " + ("words same" if same else
+              f"{refused} ERR_SCALE words, {results[0] - results[1]} result words fewer, "
+              f"{recounted} records with new word counts"))
+    return failures
+
+
 # ----------------------------------------------------------------------------
 # Main
 # ----------------------------------------------------------------------------
@@ -2262,11 +2652,15 @@ def main(argv=None):
     if LANES > 3:
         cases.append(case_spread())
         cases.append(case_drop_header())
-    if args.level == REVISION:
+    if args.level in (REVISION, SCALE):
         for case in cases:
             case.retype()
         cases += [case_rank_exclusion(), case_rank_jobs(), case_rank_packets(), case_rank_reset(),
                   case_rank_sustained()]
+    carried = [case.name for case in cases]
+    if args.level == SCALE:
+        cases += [case_scale_commits(), case_scale_reset(), case_scale_carriers(),
+                  case_scale_sustained(), case_scale_stall()]
     for case in cases:
         case.write()
 
@@ -2275,6 +2669,12 @@ def main(argv=None):
         failures = retype_check.compare(RELEASED, CASES)
         if failures:
             raise CaseError(f"released cases changed beyond their type-6 headers: {failures[0]}")
+
+    # The rank revision's cases at this revision, against the committed ones
+    if args.level == SCALE:
+        failures = compare_rank_cases(carried)
+        if failures:
+            raise CaseError(f"rank revision's cases changed: {failures[0]}")
     return 0
 
 
