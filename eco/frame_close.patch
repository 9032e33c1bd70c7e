Frame close, release 1.2's change: a descriptor that completes with cpl_fail closes its lane's open SPI frame.
The model, its cases and the testbench follow the change. The frame_close case takes the bench's twelfth run in
place of repairs and carries the repairs run's sequences too, since a bench holds at most twelve runs.

--- a/rtl/pae_expander.sv
+++ b/rtl/pae_expander.sv
@@ -445,6 +445,11 @@
     end
 
     // Flags to the scheduler
+    // A descriptor that fails closes an open SPI frame, so that the next SHIFT opens a new one.
+    logic fail_next;
+
+    assign fail_next = end_now && (void_kind || ((kind == KIND_WAIT) && !wait_done));
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             active <= 1'b0;
@@ -466,8 +471,8 @@
                 wait_parity <= !wait_parity;
             end
             complete <= end_now;
-            fail <= end_now && (void_kind || ((kind == KIND_WAIT) && !wait_done));
-            if (end_now && last_now && (kind == KIND_SHIFT) && word[28]) begin
+            fail <= fail_next;
+            if ((end_now && last_now && (kind == KIND_SHIFT) && word[28]) || fail_next) begin
                 frame_open <= 1'b0;
             end else if (shift_cycle && (protocol == PROTOCOL_SPI)) begin
                 frame_open <= 1'b1;
--- a/model/pae_model.py
+++ b/model/pae_model.py
@@ -186,8 +186,9 @@
 def wait_outcome(record, ratio, limit, phase_strobe, protocol, frame_open, cpol):
     """Expected completion of a WAIT whose device follows its program."""
     mode, first_ready = record["device"]
+    # The limit may run out inside the capture restart, whose length only the run shows
     if mode in (DEVICE_AFTER_RESTART, DEVICE_RESTART_IN_WAIT):
-        return FAIL_NO
+        return FAIL_EITHER
     first_clock = 1 - idle_clock_level(protocol, cpol)
     polls = (limit + ratio - 1) // ratio + 1
     for poll in range(polls):
@@ -227,6 +228,8 @@
         self.ratio = 2
         self.limit = 65536
         self.frame_open = 0
+        self.frame_after_fail = 0
+        self.decider = None
         self.records = []
         self.short_ones = 0
 
@@ -325,23 +328,27 @@
             "slip": max(state.short_ones - 1, 0),
             "rule_slots": ((1 << len(targets)) - 1) & ~((1 << dep_targets) - 1),
         }
-        record["idle_in"] = self.idle_pair(state.protocol, state.frame_open)
+        # Frame states if the deciding WAIT ends ready (first) and if it fails (second)
+        frames = (state.frame_open, state.frame_after_fail)
+        protocol = state.protocol
+        record["idle_in"] = self.idle_pair(protocol, frames[0])
         # A SHIFT paused by a capture restart is inside its own SPI frame
-        pause_frame = 1 if (state.protocol == SPI and kind_bits == 0) else state.frame_open
-        record["idle_pause"] = self.idle_pair(state.protocol, pause_frame)
+        pause_frames = [1 if (protocol == SPI and kind_bits == 0) else frame for frame in frames]
+        record["idle_pause"] = self.idle_pair(protocol, pause_frames[0])
+        record["idle_pause_fail"] = self.idle_pair(protocol, pause_frames[1])
 
         if void or (kind_bits == 3 and (word >> 28) & 1):
             record["kind"] = KIND_VOID
             record["fail"] = FAIL_YES
-            vectors = [pack(idle_states(state.protocol, state.frame_open, cpol))]
+            vector_sets = [[pack(idle_states(protocol, frame, cpol))] for frame in frames]
         elif kind_bits == 3:
             record["kind"] = KIND_HOLD
             length = (word & 0xFFFF) + 1
-            vectors = [pack(idle_states(state.protocol, state.frame_open, cpol))] * length
+            vector_sets = [[pack(idle_states(protocol, frame, cpol))] * length for frame in frames]
         elif kind_bits == 2:
             record["kind"] = KIND_CONFIG
-            vectors = [pack(idle_states(state.protocol, state.frame_open, cpol))]
-            if state.protocol == SPI and state.frame_open and ((word >> 27) & 3) != SPI:
+            vector_sets = [[pack(idle_states(protocol, frame, cpol))] for frame in frames]
+            if protocol == SPI and max(frames) and ((word >> 27) & 3) != SPI:
                 raise ValueError("protocol change inside an open SPI frame")
             state.protocol = (word >> 27) & 3
             state.ratio = clamp_ratio((word >> 20) & 0x7F)
@@ -349,31 +356,33 @@
             state.limit = {0: 65536, 1: 2}.get(limit, limit)
         elif kind_bits == 0:
             record["kind"] = KIND_SHIFT
-            vectors = expand_shift(state.protocol, state.ratio, lane_bits, word)
-            if state.protocol == SPI:
-                state.frame_open = 0 if (word >> 28) & 1 else 1
+            vector_sets = [expand_shift(protocol, state.ratio, lane_bits, word)] * 2
         else:
             record["kind"] = KIND_WAIT
             wait_kind = (word >> 27) & 3
             record.update(wait_kind=wait_kind, level=(word >> 26) & 1, pin=(word >> 22) & 0xF,
                           limit=state.limit,
                           strobe_phase=strobe_phase(lane_bits, state.ratio),
-                          first_clock=1 - idle_clock_level(state.protocol, cpol))
+                          first_clock=1 - idle_clock_level(protocol, cpol))
             if device is not None:
                 record["device"] = device
-            vectors = poll_vectors(wait_kind, state.protocol, state.frame_open, lane_bits,
-                                   state.ratio)
-            record["fail"] = wait_outcome(record, state.ratio, state.limit,
-                                          record["strobe_phase"], state.protocol,
-                                          state.frame_open, cpol)
-
-        record["length"] = len(vectors)
-        record["expected_cycles"] = len(vectors)
-        if record["kind"] == KIND_WAIT:
-            record["expected_cycles"] = wait_cycles(record, state.ratio, state.limit,
-                                                    record["strobe_phase"], state.protocol,
-                                                    state.frame_open, cpol)
-        record["vector_base"] = self.store_vectors(vectors)
+            vector_sets = [poll_vectors(wait_kind, protocol, frame, lane_bits, state.ratio)
+                           for frame in frames]
+            outcomes = set()
+            for frame in frames:
+                outcomes.add((wait_outcome(record, state.ratio, state.limit, record["strobe_phase"],
+                                           protocol, frame, cpol),
+                              wait_cycles(record, state.ratio, state.limit, record["strobe_phase"],
+                                          protocol, frame, cpol)))
+            if len(outcomes) != 1:
+                raise ValueError("WAIT whose outcome depends on an undecided SPI frame")
+            record["fail"], record["expected_cycles"] = outcomes.pop()
+
+        record["length"] = len(vector_sets[0])
+        if record["kind"] != KIND_WAIT:
+            record["expected_cycles"] = record["length"]
+        record["vector_base"] = self.store_vectors(vector_sets[0])
+        record["vector_base_fail"] = self.store_vectors(vector_sets[1])
 
         # One-cycle descriptors in the run of one- and two-cycle ones, each a cycle of possible slip
         if record["expected_cycles"] == 1:
@@ -381,8 +390,29 @@
         elif record["expected_cycles"] > 2:
             state.short_ones = 0
 
+        # Frame after the descriptor. A failing descriptor closes the frame from its next vector on.
+        # A WAIT of run-time outcome in an open frame leaves two states, and its cpl_fail picks one.
+        record["frame_decides"] = 0
+        if record["kind"] == KIND_SHIFT:
+            if protocol == SPI:
+                frames = (0, 0) if (word >> 28) & 1 else (1, 1)
+        elif record["fail"] == FAIL_YES:
+            frames = (0, 0)
+        elif record["fail"] == FAIL_EITHER and frames[0]:
+            if state.decider is not None:
+                raise ValueError("WAIT of run-time outcome while an earlier one decides the SPI frame")
+            frames = (1, 0)
+            record["frame_decides"] = 1
+        state.frame_open, state.frame_after_fail = frames
+        if frames[0] == frames[1]:
+            state.decider = None
+        elif record["frame_decides"]:
+            state.decider = len(self.records)
+        record["frame_settled"] = int(state.decider is None)
+
         record["ratio_after"] = state.ratio
-        record["idle_after"] = self.idle_pair(state.protocol, state.frame_open)
+        record["idle_after"] = self.idle_pair(state.protocol, frames[0])
+        record["idle_after_fail"] = self.idle_pair(state.protocol, frames[1])
         record["index"] = len(self.records)
         self.records.append(record)
         state.records.append(record)
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -13,7 +13,7 @@
 CASES = os.path.join(ROOT, "tests", "cases")
 
 MAGIC = 0x50414531
-RECW = 24
+RECW = 30
 
 OP_BEAT, OP_IDLE, OP_QUIET, OP_CORE_RESET, OP_CAP_RESET, OP_PHASE, OP_PE, OP_END = range(1, 9)
 
@@ -203,6 +203,12 @@
     words[20] = rec["word"]
     words[21] = rec["seq"]
     words[22], words[23] = rec["idle_pause"]
+
+    # Second set, for a lane whose SPI frame waits on the cpl_fail of a WAIT of run-time outcome
+    words[24] = vec_base + rec["vector_base_fail"]
+    words[25], words[26] = rec["idle_after_fail"]
+    words[27], words[28] = rec["idle_pause_fail"]
+    words[29] = rec["frame_decides"] | rec["frame_settled"] << 1
     return words
 
 
@@ -873,6 +879,20 @@
         case.shift(lane, 0x0A50 | lane, 1, 0)
         case.shift(lane, 0x0A60 | lane, 1, 0, dep=(target_lane, target))
         case.quiet(4)
+
+    # Waiters 65 to 112 descriptors behind their lane's head, one in every scoreboard entry, so that
+    # each entry's waiter distance counts down from above 63. Waiter k depends on HOLD k of lane 0,
+    # which ends after waiter k reaches the head, so every entry is the one that holds its lane.
+    first = case.seq(0)
+    case.hold(0, 500)
+    for _ in range(47):
+        case.hold(0, 12)
+    case.hold(1, 200)
+    for index in range(64):
+        case.shift(1, 0x0B00 | index, 0, 0)
+    for index in range(48):
+        case.shift(1, 0x0C00 | index, 0, 0, dep=(0, first + index))
+    case.quiet(4)
     return case
 
 
@@ -1385,8 +1405,8 @@
 
 # Highest ratio at which the bench follows an idle lane's restart flush under a select: it lets such
 # a flush start anywhere in about 95 cycles, and beyond these ratios it keeps more than its 64 timing
-# candidates for it.
-IDLE_FLUSH_MAX = {pm.JTAG: 64, pm.SPI: 64, pm.PARALLEL: 16, pm.I2C: 16}
+# candidates for it. The frame state makes more candidates here than in the base bench.
+IDLE_FLUSH_MAX = {pm.JTAG: 13, pm.SPI: 13, pm.PARALLEL: 10, pm.I2C: 10}
 
 
 def flush_select(case):
@@ -1440,8 +1460,172 @@
     case.quiet(10)
 
 
-def case_repairs():
-    case = Case("repairs", "stale polls, descriptors queued into a restart and selects during a flush", 21)
+def frame_sequences(case, lane, protocol, ratio, pin):
+    """Failed and ready descriptors inside and outside an open frame on one lane."""
+    other = (lane + 1) % 4
+    case.config(lane, protocol, ratio, 40)
+
+    # Failed WAIT with the next SHIFT right behind it, which opens a new frame at once
+    case.shift(lane, 0x5A01, 2, 0)
+    case.wait(lane, pm.WAIT_LEVEL, pin, 1, (pm.DEVICE_NEVER, 0))
+    case.shift(lane, 0x5A02, 1, 0)
+    case.hold(lane, 3)
+    case.shift(lane, 0x5A03, 1, 1)
+
+    # Failed WAIT with a HOLD behind it
+    case.shift(lane, 0x5A04, 2, 0)
+    case.wait(lane, pm.WAIT_LEVEL, pin, 1, (pm.DEVICE_NEVER, 0))
+    case.hold(lane, 4)
+    case.shift(lane, 0x5A05, 1, 0)
+    case.hold(lane, 2)
+    case.shift(lane, 0x5A06, 0, 1)
+
+    # Sender's VOID, with a HOLD and with a SHIFT right behind it
+    case.shift(lane, 0x5A07, 1, 0)
+    case.void(lane)
+    case.hold(lane, 3)
+    case.shift(lane, 0x5A08, 1, 0)
+    case.void(lane)
+    case.shift(lane, 0x5A09, 1, 0)
+    case.hold(lane, 2)
+    case.shift(lane, 0x5A0A, 0, 1)
+
+    # VOIDs of a forward dependency, on the descriptor itself and on another lane
+    case.shift(lane, 0x5A0B, 1, 0)
+    case.shift(lane, 0x5A0C, 1, 0, dep=(lane, case.seq(lane)))
+    case.hold(lane, 3)
+    case.shift(lane, 0x5A0D, 1, 0)
+    case.hold(lane, 6, dep=(other, case.seq(other) + 5))
+    case.hold(lane, 3)
+    case.shift(lane, 0x5A0E, 0, 1)
+
+    # WAIT that ends ready keeps the frame open
+    case.shift(lane, 0x5A0F, 1, 0)
+    case.wait(lane, pm.WAIT_LEVEL, pin, 1, (pm.DEVICE_FROM_POLL, 1))
+    case.hold(lane, 3)
+    case.shift(lane, 0x5A10, 0, 1)
+
+    # Failed WAIT and VOID with no frame open
+    case.wait(lane, pm.WAIT_LEVEL, pin, 1, (pm.DEVICE_NEVER, 0))
+    case.hold(lane, 3)
+    case.void(lane)
+    case.hold(lane, 2)
+    case.shift(lane, 0x5A11, 0, 1)
+
+    # Ready instants in each of the last 6 cycles of the limit inside an open frame. The frame
+    # closes exactly when the WAIT completes with cpl_fail, which the HOLD behind it shows.
+    for late in range(1, 7):
+        limit = ratio + case.strobe_phase(lane) + 14 + late
+        case.config(lane, protocol, ratio, limit)
+        case.shift(lane, 0x5A20 | late, 1, 0)
+        case.allow_either(case.wait(lane, pm.WAIT_LEVEL, pin, 1, (pm.DEVICE_FROM_POLL, 1)))
+        case.hold(lane, 3)
+        case.shift(lane, 0x5A30 | late, 0, 1)
+    case.config(lane, protocol, ratio, 40)
+
+
+def restart_sequences(case, lane, protocol, ratio, pin, offset):
+    """rst_capN_n in mid-frame, each restart with a transfer in its first cycle after."""
+    # The SHIFT ahead of each WAIT runs two bus cycles. A delay of 2 * ratio + 12 cycles asserts the
+    # reset a few cycles into the WAIT's polls. One of ratio + ratio // 2 - 2 asserts it in the SHIFT's
+    # last bus cycle, so that the WAIT is issued as the lane stops and shows no poll before the restart.
+    polling = 2 * ratio + 12
+    issued = ratio + ratio // 2 - 2
+
+    # The limit runs out inside the restart, so the frame closes while the lane is held
+    for delay in (polling, issued):
+        case.config(lane, protocol, ratio, 30)
+        case.quiet(4)
+        case.shift(lane, 0x6A01, 1, 0)
+        case.wait(lane, pm.WAIT_LEVEL, pin, 1, (pm.DEVICE_NEVER, 0))
+        case.hold(lane, 40)
+        case.shift(lane, 0x6A02, 1, 1)
+        case.cap_reset(lane, delay, 20, running=True, off_assert=offset,
+                       off_deassert=(offset + 6100) % 12000)
+        case.quiet(4)
+
+    # A device that answers from the first poll after the restart. With a short limit the WAIT
+    # fails inside the restart, with a long one it ends ready, and cpl_fail tells which.
+    for limit in (30, 400):
+        case.config(lane, protocol, ratio, limit)
+        case.quiet(4)
+        case.shift(lane, 0x6A03, 1, 0)
+        case.wait(lane, pm.WAIT_LEVEL, pin, 1, (pm.DEVICE_RESTART_IN_WAIT, 0))
+        case.hold(lane, 6)
+        case.shift(lane, 0x6A04, 1, 1)
+        case.cap_reset(lane, polling, 20, running=limit > 100, off_assert=offset,
+                       off_deassert=(offset + 3300) % 12000)
+        case.quiet(4)
+
+    # A HOLD in an open frame across the restart, then a VOID and a HOLD
+    case.config(lane, protocol, ratio, 40)
+    case.shift(lane, 0x6A05, 1, 0)
+    case.hold(lane, 12)
+    case.void(lane)
+    case.hold(lane, 20)
+    case.shift(lane, 0x6A06, 0, 1)
+    case.cap_reset(lane, polling, 6, running=True, off_assert=offset, off_deassert=(offset + 9700) % 12000)
+    case.quiet(4)
+
+
+def case_frame_close():
+    case = Case("frame_close", "a failed descriptor closes an open SPI frame, with every protocol beside it, "
+                "and the function repairs' sequences", 20)
+    for lane, base in enumerate((28.0, 52.0, 77.0, 19.0)):
+        case.pe(lane, base, 4.0)
+    case.tset(21, [pm.lane_timing(0, 1, 0, 0), pm.lane_timing(1, 3, 1, 0),
+                   pm.lane_timing(0, 2, 0, 1), pm.lane_timing(2, 4, 0, 0)])
+    case.select(21)
+    pins = {pm.PARALLEL: 9, pm.SPI: 2, pm.I2C: 5, pm.JTAG: 3}
+
+    # Every protocol at once, then SPI on other lanes and at other ratios
+    passes = [[(pm.SPI, 2), (pm.PARALLEL, 3), (pm.I2C, 4), (pm.JTAG, 5)],
+              [(pm.JTAG, 3), (pm.SPI, 5), (pm.PARALLEL, 2), (pm.SPI, 11)]]
+    for setups in passes:
+        for lane, (protocol, ratio) in enumerate(setups):
+            frame_sequences(case, lane, protocol, ratio, pins[protocol])
+        case.quiet(4)
+
+    # A failed WAIT with nothing queued behind it leaves its lane idle with the frame closed
+    for lane, (protocol, ratio) in enumerate(passes[1]):
+        case.shift(lane, 0x5B00 | lane, 1, 0)
+        case.wait(lane, pm.WAIT_LEVEL, pins[protocol], 1, (pm.DEVICE_NEVER, 0))
+    case.quiet(12)
+    for lane in range(4):
+        case.shift(lane, 0x5B10 | lane, 1, 1)
+    case.quiet(4)
+
+    # Capture restarts, one lane at a time, on SPI and on the other protocols
+    offsets = (5100, 300, 11900, 8800)
+    for lane, (protocol, ratio) in enumerate(passes[1]):
+        restart_sequences(case, lane, protocol, ratio, pins[protocol], offsets[lane])
+
+    # rst_core_n while every lane holds an open frame or runs a WAIT in one
+    for lane, (protocol, ratio) in enumerate(passes[0]):
+        case.config(lane, pm.SPI, ratio, 3000)
+        case.shift(lane, 0x7A00 | lane, 2, 0)
+        if lane % 2:
+            case.wait(lane, pm.WAIT_LEVEL, pins[pm.SPI], 1, (pm.DEVICE_NEVER, 0))
+        case.hold(lane, 300)
+    case.core_reset(60, 5, running=True, off_assert=4300, off_deassert=7100)
+    for lane in range(4):
+        case.shift(lane, 0x7B00 | lane, 1, 1)
+    case.phase()
+
+    # After the core reset: a transfer at once, then SPI with the frame closed by the reset
+    for lane in range(4):
+        case.shift(lane, 0x7C00 | lane, 1, 0)
+    case.select(21)
+    for lane, (protocol, ratio) in enumerate(passes[1]):
+        case.config(lane, pm.SPI, ratio, 40)
+        case.hold(lane, 3)
+        case.shift(lane, 0x7D00 | lane, 1, 0)
+        case.wait(lane, pm.WAIT_LEVEL, pins[pm.SPI], 1, (pm.DEVICE_NEVER, 0))
+        case.hold(lane, 3)
+        case.shift(lane, 0x7E00 | lane, 0, 1)
+    case.quiet(10)
+
+    # The function repairs' sequences, since the bench holds at most twelve runs
     stale_ready(case)
     restart_queue(case)
     flush_select(case)
@@ -1460,7 +1644,7 @@
     "extremes": case_extremes,
     "mix_a": lambda: case_mix("mix_a", 101),
     "mix_b": lambda: case_mix("mix_b", 202),
-    "repairs": case_repairs,
+    "frame_close": case_frame_close,
 }
 
 
@@ -1469,7 +1653,8 @@
     for name in names or CASE_BUILDERS:
         case = CASE_BUILDERS[name]()
         either = [r for r in case.model.records
-                  if r["fail"] == pm.FAIL_EITHER and not r.get("either_ok")]
+                  if r["fail"] == pm.FAIL_EITHER and not r.get("either_ok")
+                  and r["device"][0] not in (pm.DEVICE_AFTER_RESTART, pm.DEVICE_RESTART_IN_WAIT)]
         if either:
             raise ValueError("%s: %d waits end in the either-outcome window" % (name, len(either)))
         records, words = case.write()
--- a/tb/ullswater_pae_tb.sv
+++ b/tb/ullswater_pae_tb.sv
@@ -4,7 +4,7 @@
 module ullswater_pae_tb;
 
   localparam int MEM_WORDS = 1 << 21;
-  localparam int RECW = 24;
+  localparam int RECW = 30;
   localparam int MAXCAND = 64;
   localparam int NEVER = 32'h3fffffff;
   localparam int BEFORE = -32'h3fffffff;
@@ -120,6 +120,9 @@
     int since;
     int last_r;
     int last_t;
+    int frame_fail;
+    int frame_r;
+    int frame_check;
   } cand_t;
 
   typedef struct packed {
@@ -243,6 +246,8 @@
   int polls_ready;
   int polls_total;
   int waits_failed;
+  int frames_closed;
+  int frames_kept;
   int restarts_seen;
   int ready_low_cycles;
   int beats_taken;
@@ -275,8 +280,8 @@
     return (rw(r, 0) >> 8) & 255;
   endfunction
 
-  function automatic int rvbase(int r);
-    return rw(r, 2);
+  function automatic int rvbase(int r, int frame_fail);
+    return rw(r, (frame_fail != 0) ? 24 : 2);
   endfunction
 
   function automatic int rvlen(int r);
@@ -299,12 +304,21 @@
     return mem[rec_base + r * RECW + 7 + cpol];
   endfunction
 
-  function automatic logic [31:0] ridle_after(int r, int cpol);
-    return mem[rec_base + r * RECW + 9 + cpol];
+  function automatic logic [31:0] ridle_after(int r, int cpol, int frame_fail);
+    return mem[rec_base + r * RECW + ((frame_fail != 0) ? 25 : 9) + cpol];
   endfunction
 
-  function automatic logic [31:0] ridle_pause(int r, int cpol);
-    return mem[rec_base + r * RECW + 22 + cpol];
+  function automatic logic [31:0] ridle_pause(int r, int cpol, int frame_fail);
+    return mem[rec_base + r * RECW + ((frame_fail != 0) ? 27 : 22) + cpol];
+  endfunction
+
+  // A WAIT of run-time outcome inside an open SPI frame decides the frame by its cpl_fail
+  function automatic int rframe_decides(int r);
+    return rw(r, 29) & 1;
+  endfunction
+
+  function automatic int rframe_settled(int r);
+    return (rw(r, 29) >> 1) & 1;
   endfunction
 
   function automatic int rratio_after(int r);
@@ -419,10 +433,10 @@
 
   // Idle vectors of a lane before its descriptor d
 
-  function automatic logic [31:0] idle_before(int lane, int d);
+  function automatic logic [31:0] idle_before(int lane, int d, int frame_fail);
     if (d == 0)
       return 32'haaaaaaaa;
-    return ridle_after(lane_list[lane][d - 1], lane_cpol(lane));
+    return ridle_after(lane_list[lane][d - 1], lane_cpol(lane), frame_fail);
   endfunction
 
   function automatic int ratio_before(int lane, int d);
@@ -433,8 +447,8 @@
 
   function automatic logic [31:0] idle_now(int lane, cand_t c);
     if (c.paused != 0)
-      return ridle_pause(lane_list[lane][c.d], lane_cpol(lane));
-    return idle_before(lane, c.d);
+      return ridle_pause(lane_list[lane][c.d], lane_cpol(lane), c.frame_fail);
+    return idle_before(lane, c.d, c.frame_fail);
   endfunction
 
   // Successor generation
@@ -458,7 +472,16 @@
     out.push_back(s);
   endfunction
 
-  function automatic void finish_descriptor(ref cand_t n, input int r, input int t, input int ready);
+  function automatic void finish_descriptor(ref cand_t n, input int r, input int t, input int ready,
+                                            input int fail);
+    // Frame set for the vectors that follow, and the cpl_fail that must confirm it
+    if (rframe_decides(r) != 0) begin
+      n.frame_fail = fail;
+      n.frame_r = r;
+      n.frame_check = fail;
+    end else if (rframe_settled(r) != 0) begin
+      n.frame_fail = 0;
+    end
     n.last_r = r;
     n.last_t = t;
     n.mode = M_GAP;
@@ -513,7 +536,7 @@
         if (n.after < AFTER_CAP)
           n.after++;
       end
-      v = mem[rvbase(r) + ((n.poll - 1) & 1) * ratio + n.bus];
+      v = mem[rvbase(r, n.frame_fail) + ((n.poll - 1) & 1) * ratio + n.bus];
       if (n.bus == rsp(r))
         strobe = S_POLL;
       n.bus = (n.bus + 1) % ratio;
@@ -525,8 +548,18 @@
       spoll = n.poll - 1;
       safter = n.after - 1;
       sinwait = n.inwait - 1;
+
+      // A ready that ends the WAIT in its limit's last cycle may still complete it with cpl_fail
+      if (ready != 0 && limit_end != 0) begin
+        cand_t failed;
+        failed = n;
+        finish_descriptor(failed, r, t, 0, 1);
+        push(out, failed, (strobe == S_POLL) ? drop_strobe(v) : v, rtset(r), S_NONE, started, r + 1, 1,
+             resume);
+        out[out.size() - 1].desc = 1;
+      end
       if (last)
-        finish_descriptor(n, r, t, ready);
+        finish_descriptor(n, r, t, ready, fail);
 
       // A poll cut by a ready shows no strobe in its last cycle. One cut by its limit shows it only
       // when the next descriptor does not follow at once, which the next cycle tells.
@@ -549,12 +582,12 @@
         out[out.size() - 1].sinwait = sinwait;
       end
     end else begin
-      v = mem[rvbase(r) + n.pos];
+      v = mem[rvbase(r, n.frame_fail) + n.pos];
       n.pos++;
       last = (n.pos == rvlen(r)) ? 1 : 0;
       fail = (kind == K_VOID) ? 1 : 0;
       if (last)
-        finish_descriptor(n, r, t, 0);
+        finish_descriptor(n, r, t, 0, fail);
       push(out, n, v, rtset(r), S_NONE, started, last ? r + 1 : 0, fail, resume);
       out[out.size() - 1].desc = 1;
     end
@@ -589,7 +622,7 @@
   function automatic void end_paused(int lane, ref cand_t n, input int t);
     int mode;
     mode = n.mode;
-    finish_descriptor(n, lane_list[lane][n.d], t, 0);
+    finish_descriptor(n, lane_list[lane][n.d], t, 0, 1);
     n.mode = (mode == M_RESUME) ? M_GAP : mode;
     n.paused = 0;
   endfunction
@@ -672,7 +705,7 @@
     int not_at_once;
     int head_first;
     int head_last;
-    idle = idle_before(lane, c.d);
+    idle = idle_before(lane, c.d, c.frame_fail);
     at_once = (c.next_rule == NEXT_AT_ONCE && t == c.prev_end + 1) ? 1 : 0;
     not_at_once = (c.next_rule == NEXT_NOT_AT_ONCE && t == c.prev_end + 1) ? 1 : 0;
     c.next_rule = NEXT_FREE;
@@ -753,6 +786,27 @@
       run_vector(lane, n, t, r + 1, (binding != 0 && c.prev_ready != 0) ? t - (c.prev_end - 5) : 0,
                  out);
     end
+
+    // A WAIT issued as the restart begins shows no poll, but its limit counts from this cycle on
+    if (targets_done != 0 && t >= smin && not_at_once == 0 && c.restart == 1 && t >= rs_assert[lane] + 1 &&
+        rkind(r) == K_WAIT) begin
+      n = c;
+      n.mode = M_HOLD;
+      n.paused = 1;
+      n.restart = 2;
+      n.hold_start = t;
+      n.start = t;
+      n.pos = 0;
+      n.bus = 0;
+      n.poll = 0;
+      n.ready_end = -1;
+      n.limit_off = 0;
+      n.inwait = -1000000;
+      n.prev_end = 0;
+      n.prev_ready = 0;
+      n.since = BEFORE;
+      push(out, n, ridle_pause(r, lane_cpol(lane), n.frame_fail), -1, S_NONE, r + 1, 0, 0, 0);
+    end
     if ((targets_done == 0 || t < smax) && at_once == 0)
       push(out, c, idle, -1, S_NONE, 0, 0, 0, 0);
   endfunction
@@ -1046,6 +1100,7 @@
       c.since = BEFORE;
       c.ready_end = -1;
       c.last_r = -1;
+      c.frame_r = -1;
       cand[lane][0] = c;
       ncand[lane] = 1;
       acc_count[lane] = 0;
@@ -1192,6 +1247,12 @@
             ok = 0;
           end
         end
+        if (c.frame_r >= 0 && cpl_cycle[c.frame_r] != NEVER) begin
+          if (cpl_failed[c.frame_r] != c.frame_check)
+            ok = 0;
+          keep[i].c.frame_r = -1;
+          keep[i].c.frame_check = 0;
+        end
         if (ok != 0)
           valid.push_back(keep[i]);
       end
@@ -1329,9 +1390,10 @@
             if (cpl_cycle[r] - end_last[r] > cpl_lat_max)
               cpl_lat_max = cpl_cycle[r] - end_last[r];
           end
-          // Either outcome is allowed for a ready instant in the last 6 cycles of the limit
+          // Either outcome is allowed for a ready instant in the last 6 cycles of the limit, and for a
+          // WAIT whose limit may run out in a capture restart, but the vectors must show the same one
           expect_fail = rfail(r);
-          if (expect_fail != 2 && (outcome[r] & (cpl_failed[r] != 0 ? 2 : 1)) == 0)
+          if ((outcome[r] & (cpl_failed[r] != 0 ? 2 : 1)) == 0)
             error($sformatf("lane %0d descriptor %0d: cpl_fail %0d disagrees with its vectors",
                             lane, check_index[lane], cpl_failed[r]));
           if (expect_fail != 2 && expect_fail != cpl_failed[r])
@@ -1339,6 +1401,12 @@
                             lane, check_index[lane], rw(r, 20), cpl_failed[r], expect_fail));
           if (cpl_failed[r] != 0 && rkind(r) == K_WAIT)
             waits_failed++;
+          if (rframe_decides(r) != 0) begin
+            if (cpl_failed[r] != 0)
+              frames_closed++;
+            else
+              frames_kept++;
+          end
         end
         check_index[lane]++;
       end
@@ -1828,6 +1896,7 @@
     $display("%0d beats taken, desc_ready low in %0d cycles", beats_taken, ready_low_cycles);
     $display("polls %0d (ready %0d), waits failed %0d, capture resets %0d, cpl latency %0d to %0d, vec_valid after %0d",
              polls_total, polls_ready, waits_failed, restarts_seen, cpl_lat_min, cpl_lat_max, vec_valid_delay);
+    $display("SPI frames decided at run time: %0d closed by cpl_fail, %0d kept open", frames_closed, frames_kept);
     if ((flags & 1) != 0) begin
       if (fill_start == NEVER) begin
         error("workload: the four lanes never ran together");
@@ -1940,6 +2009,8 @@
     polls_ready = 0;
     polls_total = 0;
     waits_failed = 0;
+    frames_closed = 0;
+    frames_kept = 0;
     restarts_seen = 0;
     ready_low_cycles = 0;
     beats_taken = 0;
--- a/design.json
+++ b/design.json
@@ -96,7 +96,7 @@
       "+test=extremes",
       "+test=mix_a",
       "+test=mix_b",
-      "+test=repairs"
+      "+test=frame_close"
     ]
   },
   "spec": "doc/specification.rst",
