diff --git a/tb/hsdsch_harq_tb.sv b/tb/hsdsch_harq_tb.sv
index f77473d..799b693 100644
--- a/tb/hsdsch_harq_tb.sv
+++ b/tb/hsdsch_harq_tb.sv
@@ -500,6 +500,25 @@ module hsdsch_harq_tb;
     end
   end
 
+  // ==========================================================================
+  // Soft-value range on the link
+  // ==========================================================================
+
+  function automatic bit soft_values_in_range(input logic [95:0] data);
+    for (int i = 0; i < SLOTS; i++) begin
+      for (int field = 0; field < 3; field++) begin
+        if (data[16*i + 15] && $signed(data[16*i + 5*field +: 5]) < -15) begin
+          return 1'b0;
+        end
+      end
+    end
+    return 1'b1;
+  endfunction
+
+  soft_range: assert property (@(posedge clk_core) disable iff (!rst_core_n)
+                               tdec_valid && tdec_ready |-> soft_values_in_range(tdec_data))
+    else fail($sformatf("soft value of -16 sent on the tdec link: %h", $sampled(tdec_data)));
+
   // ==========================================================================
   // AHB-Lite master
   // ==========================================================================
@@ -1194,6 +1213,7 @@ module hsdsch_harq_tb;
   // ==========================================================================
 
   initial begin
+    string       cases;
     string       directory;
     logic [31:0] identity;
     bit          error;
@@ -1201,7 +1221,10 @@ module hsdsch_harq_tb;
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
-    directory = {"tests/cases/", test_name, "/"};
+    if (!$value$plusargs("cases=%s", cases)) begin
+      cases = "tests/cases";
+    end
+    directory = {cases, "/", test_name, "/"};
     $readmemh({directory, "beats.hex"}, beat_memory);
     $readmemh({directory, "triples.hex"}, triple_memory);
     script = $fopen({directory, "script.txt"}, "r");
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 134422b..6220f7f 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -60,6 +60,9 @@ PART1_LEAD  = 110
 ANY     = -1
 UNKNOWN = 0
 
+# The one 5-bit code below the soft-value range
+LOWEST_CODE = -16
+
 
 # ============================================================================
 # One run
@@ -139,6 +142,34 @@ class Case:
                 values.append(self.random.randint(-3, 3))
         return values
 
+    def split(self, total, count):
+        """count LLRs that add up to total, as many at -8 as the total allows."""
+        values = []
+        for left in reversed(range(count)):
+            value = min(max(total, model.LLR_MIN), model.LLR_MAX)
+            value = max(value, total - model.LLR_MAX * left)
+            value = min(value, total - model.LLR_MIN * left)
+            values.append(value)
+            total -= value
+        self.random.shuffle(values)
+        return values
+
+    def aimed_llrs(self, p, aim, old):
+        """LLRs of w_k and the sum that aim(copies, old value) gives each IR position."""
+        sources = model.transmitted_sources(p)
+        copies = [[0] * n for n in p["npos"]]
+        for stream, position in sources:
+            copies[stream][position] += 1
+        targets = []
+        pending = {}
+        for stream in range(3):
+            targets.append([])
+            for position, count in enumerate(copies[stream]):
+                total = aim(count, old[stream][position] if old else 0)
+                targets[stream].append(total)
+                pending[(stream, position)] = self.split(total, count)
+        return [pending[source].pop() for source in sources], targets
+
     def arrange(self, beats, codes, order):
         """Send order of the beats; each code keeps its own order."""
         per_code = [[beat for beat in beats if beat[0] == code] for code in range(codes)]
@@ -162,7 +193,7 @@ class Case:
     # Transmission time intervals
 
     def prepare(self, process, tbs, mod16, codes, xrv, new, drop=False, order="code",
-                narrow=False, seq=None, keep=None, paired=True):
+                narrow=False, seq=None, keep=None, paired=True, aim=None):
         """Beats and expected outcome of one TTI, with its sequence number and tag."""
         self.tag = (self.tag + 1) % 16
         entry = self.table[process]
@@ -186,7 +217,10 @@ class Case:
 
         # Beats, from a stand-in descriptor when the real one is refused
         source = p if p["reject"] is None else model.params(1000, mod16, codes, 0, 19200, 0)
-        true_llrs = self.llrs(source["n_data"], narrow)
+        if aim is None:
+            true_llrs = self.llrs(source["n_data"], narrow)
+        else:
+            true_llrs, targets = self.aimed_llrs(p, aim, None if new else entry["region"])
         channel = model.channel_beats(source, true_llrs)
         tti["beat_first"] = len(self.beats)
         self.beats.extend(self.arrange(channel, codes, order)[:keep])
@@ -196,7 +230,9 @@ class Case:
         if tti["result"] == DONE:
             received = model.receive(p, channel)
             old = None if new else entry["region"]
-            region, triples, _ = model.combine(p, old, received, new)
+            region, triples, sums = model.combine(p, old, received, new)
+            if aim is not None and [[total for _, total in stream] for stream in sums] != targets:
+                raise ValueError(f"{self.name}: sums of seq {tti['seq']} miss their aim")
             tti["region"] = region
             tti["triple_first"] = len(self.triples)
             self.triples.extend(model.tdec_data([triple]) for triple in triples)
@@ -226,10 +262,10 @@ class Case:
         self.expect(tti["result"], tti["tag"], tti["process"], tti["seq"])
 
     def tti(self, process, tbs, mod16, codes, xrv, new, drop=False, order="code",
-            pace=PACE_EVEN, part2="early", late_at=0, narrow=False):
+            pace=PACE_EVEN, part2="early", late_at=0, narrow=False, aim=None):
         """A whole TTI: descriptors, beats, drain and completion."""
         tti = self.prepare(process, tbs, mod16, codes, xrv, new, drop, order, narrow,
-                           paired=part2 is not None)
+                           paired=part2 is not None, aim=aim)
         kind = "new data" if new else "retransmission"
         self.note(f"seq {tti['seq'] % 16}: process {process}, TBS {tbs}, "
                   f"{'16QAM' if mod16 else 'QPSK'} x {codes}, X_rv {xrv}, {kind}"
@@ -327,6 +363,19 @@ def rep137():
     case.tti(4, 4000, 1, 1, 1, False, order="round", pace=PACE_BURST, narrow=True)
     case.tti(5, 1300, 0, 1, 3, False, order="code", pace=PACE_BURST, narrow=True)
     case.tti(4, 600, 1, 2, 2, True, order="random", pace=PACE_BURST)
+
+    # Sums of exactly -16, then below -16, then a retransmission that takes the stored value below
+    # -16, at every position of all three streams. The decoder stalls let sums pile up into full
+    # beats, so each kind of sum reaches all three lanes. X_rv 0, 7 and 1 invert no bit, so every
+    # -8 arrives as sent.
+    case.config(3, 700, 600)
+    case.tti(3, 137, 1, 1, 0, True, order="random", pace=PACE_BURST,
+             aim=lambda copies, old: LOWEST_CODE)
+    case.tti(3, 137, 1, 1, 7, True, order="round", pace=PACE_BURST,
+             aim=lambda copies, old: case.random.randint(model.LLR_MIN * copies, LOWEST_CODE - 1))
+    case.tti(3, 137, 1, 1, 1, False, order="reverse", pace=PACE_BURST,
+             aim=lambda copies, old: case.random.randint(model.LLR_MIN * copies,
+                                                         LOWEST_CODE - 1 - old))
     case.emit("ready", READY_HIGH)
     return case
 
