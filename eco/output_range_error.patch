diff --git a/design.json b/design.json
index 8d3402b..6a586bb 100644
--- a/design.json
+++ b/design.json
@@ -65,7 +65,7 @@
     "plusargs": [
       "+test=workload",
       "+test=backpressure +seed=3",
-      "+test=widths",
+      "+test=widths +range_error",
       "+test=configs",
       "+test=tallmesh",
       "+test=window",
diff --git a/model/README.rst b/model/README.rst
index df9517d..9d7be7a 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -40,6 +40,8 @@ error when a neighbour row of a site, after the phase carry and before the windo
 Above the pixels it keeps the shadow and active sets of the interface specification. An armed stripe copies
 the shadow set, an unarmed stripe or a start between shadow writes keeps the previous active set and raises
 ``UNARMED_START``, and a first stripe without ``ARM`` is refused because the active set has no reset value.
+An armed stripe also raises ``OUTPUT_RANGE_ERROR`` when its shadow set asks for more column pairs than the
+stripe has (``(OUT_START >> 1) + (OUT_WIDTH >> 1) > (WIDTH >> 1)``), whatever the clamps make of the range.
 ``run_case`` takes a mesh, an optional second mesh, the stripes with their flags and the raw stripes, and
 returns the RGB beats and the status bits that each stripe raises.
 
@@ -54,13 +56,14 @@ The self-test checks phase rounding with its carry, mesh rounding, the stepping,
 edge, the row window and its clamp, mirrored edges, gains, saturation in the demosaic and in sharpening, and
 the beat layout. For the output range it checks the clamp formulas on legal and illegal values, the reset
 values at every width, the pixels and flags of inner ranges against the whole stripe, the mirror at the walk's
-edge, and a row window that ignores mesh columns outside the walk. The neighbour-row bound is checked on 300
-random stripes whose vertical mesh fields sit 5/256 to 11/256 of a row below a whole row, one in three of
-them uniform, so that many phases carry. The bound's last row ``y + hi + 2`` is exact (36 of those stripes
-read it), and the self-test sees the check raise on a bound one row shorter there. The first row
-``y + lo - 2`` has one row of slack, since no site reads above ``y + lo - 1``. The self-test exits with status
-1 on any wrong value. ``scripts/check_vectors.sh`` runs the self-test, regenerates every case and fails on any
-byte that differs from ``tests/cases/`` and on any missing or extra file.
+edge, and a row window that ignores mesh columns outside the walk. ``OUTPUT_RANGE_ERROR`` is checked at 32 and
+33 pairs of 32, on odd and clamped fields and on the reset values, and is raised by arming alone. The
+neighbour-row bound is checked on 300 random stripes whose vertical mesh fields sit 5/256 to 11/256 of a row
+below a whole row, one in three of them uniform, so that many phases carry. The bound's last row ``y + hi + 2``
+is exact (36 of those stripes read it), and the self-test sees the check raise on a bound one row shorter there.
+The first row ``y + lo - 2`` has one row of slack, since no site reads above ``y + lo - 1``. The self-test exits
+with status 1 on any wrong value. ``scripts/check_vectors.sh`` runs the self-test, regenerates every case and
+fails on any byte that differs from ``tests/cases/`` and on any missing or extra file.
 
 Test vectors
 ------------
@@ -86,7 +89,7 @@ plain hex with one word a line.
    * - ``stripes.hex``
      - one of 72 digits a stripe
      - nine 32-bit words, leftmost first: flags, ``GEOMETRY``, ``POSITION``, ``MESH_CONFIG``, ``GAIN_RG``,
-       ``GAIN_B``, ``SHARPEN``, ``OUTPUT``, expected status bits 4:0
+       ``GAIN_B``, ``SHARPEN``, ``OUTPUT``, expected status bits 5:0
    * - ``raw.hex``
      - one of 25 digits a beat
      - ``{2'b00, raw_eol, raw_sos, raw_data}`` of every stripe in order
@@ -122,8 +125,13 @@ example when ``window`` stripe 1 no longer reaches ``Hb(y) - Lb(y-1) = 15``, the
        16 to 31
    * - ``widths``
      - columns 2 to 255 and 0 to 253 in the two 256-wide stripes, so the walk reaches both stripe edges
+   * - ``range_error``
+     - four 64-wide stripes with ``OUT_START`` and ``OUT_WIDTH`` of 48 and 18, 48 and 16, 47 and 19, and 60 and
+       6, which ask for 33, 32, 32 and 33 pairs. All emit columns 48 to 63 but stripe 3, which emits 46 to 63,
+       and stripes 1 and 4 expect ``OUTPUT_RANGE_ERROR``
    * - all others
-     - the reset value, the whole stripe
+     - the reset value, the whole stripe. Every armed stripe narrower than 256 then expects
+       ``OUTPUT_RANGE_ERROR``
 
 Cycle model
 -----------
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 6531a23..cf157d2 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -319,6 +319,15 @@ def case_victim_in_flight():
     return dict(seed=111, mesh=mesh, stripes=stripes)
 
 
+def case_range_error():
+    # OUTPUT sums of 33, 32, 32 and 33 pairs against 32: the first and last set OUTPUT_RANGE_ERROR, stripe 3
+    # has odd fields, and the clamps move stripe 4's range back inside the stripe.
+    mesh = build_mesh(0, radial(-4.8, 0.6, -0.6))
+    stripes = [stripe(config(64, 8, 200, 96, 0, bayer, (0x100, 0x100, 0x100), 32, output))
+               for bayer, output in ((0, (48, 18)), (1, (48, 16)), (2, (47, 19)), (3, (60, 6)))]
+    return dict(seed=112, mesh=mesh, stripes=stripes)
+
+
 CASES = {
     "workload": case_workload,
     "small": case_small,
@@ -331,6 +340,7 @@ CASES = {
     "lookup": case_lookup,
     "narrow": case_narrow,
     "victim_in_flight": case_victim_in_flight,
+    "range_error": case_range_error,
 }
 
 
@@ -480,6 +490,12 @@ def check_intent(name, data, results):
         counts = victim_search.count_in_flight(data["mesh"], [result.config for result in results])
         if not all(counts):
             problems.append(f"victims chosen again with a fill in flight, per stripe: {counts}")
+    if name == "range_error":
+        if [e & model.OUTPUT_RANGE_ERROR for e in expects] != [model.OUTPUT_RANGE_ERROR, 0, 0,
+                                                                model.OUTPUT_RANGE_ERROR]:
+            problems.append(f"OUTPUT_RANGE_ERROR per stripe {expects}")
+        if ranges != [(24, 32), (24, 32), (23, 32), (24, 32)]:
+            problems.append(f"output ranges {ranges}")
     if name == "workload":
         if any(e & model.WINDOW_CLAMP for e in expects):
             problems.append("WINDOW_CLAMP raised")
diff --git a/model/ldc_model.py b/model/ldc_model.py
index b8c657f..146bec9 100644
--- a/model/ldc_model.py
+++ b/model/ldc_model.py
@@ -32,7 +32,8 @@ UNARMED_START = 2
 MESH_WRITE_ERROR = 4
 FRAMING_ERROR = 8
 SHADOW_WRITE_ERROR = 16
-STATUS_STICKY = 0x1F
+OUTPUT_RANGE_ERROR = 32
+STATUS_STICKY = 0x3F
 
 WINDOW_BLOCK_ROWS = 16
 SAMPLE_MAX = 4095
@@ -109,6 +110,11 @@ class Config:
         end = max(first + OUTPUT_MIN_PAIRS, min(first + (self.out_width >> 1), pairs))
         return first, end
 
+    # Judged on the fields as written, in column pairs, whatever the clamps above make of them.
+    @property
+    def output_range_error(self):
+        return (self.out_start >> 1) + (self.out_width >> 1) > (self.width >> 1)
+
     @property
     def walk_pairs(self):
         first, end = self.output_pairs
@@ -532,6 +538,8 @@ def active_configs(stripes):
         status = 0
         if stripe.flags & FLAG_ARM and not stripe.flags & FLAG_HALF:
             active = Config.from_words(shadow)
+            if active.output_range_error:
+                status |= OUTPUT_RANGE_ERROR
         else:
             status |= UNARMED_START
         if active is None:
@@ -783,6 +791,26 @@ def selftest():
     expect("OUT_WIDTH past the stripe end", ranges(64, 40, 256), (20, 32, 19, 32))
     expect("OUT_START 511, OUT_WIDTH 511, width 16", ranges(16, 511, 511), (0, 8, 0, 8))
 
+    # OUTPUT_RANGE_ERROR on arming: pair sums against WIDTH / 2
+    def range_error(width, out_start, out_width):
+        return int(Config(width=width, out_start=out_start, out_width=out_width).output_range_error)
+
+    expect("range error 24 + 8 pairs of 32", range_error(64, 48, 16), 0)
+    expect("range error 24 + 9 pairs of 32", range_error(64, 48, 18), 1)
+    expect("range error, reset OUTPUT at width 256 and 252", (range_error(256, 0, 256), range_error(252, 0, 256)),
+           (0, 1))
+    expect("range error, odd OUT_START 47 and OUT_WIDTH 19", range_error(64, 47, 19), 0)
+    expect("range error, OUT_START 60 moved by the clamp", range_error(64, 60, 6), 1)
+    expect("range error, OUT_WIDTH 6 widened by the clamp", range_error(64, 0, 6), 0)
+    expect("range error, fields of 0xFFFFFFFF", int(Config.from_words((0x1FF,) + (0,) * 5 + (0xFFFF_FFFF,))
+                                                    .output_range_error), 1)
+    armed = Stripe(FLAG_ARM, Config(width=64, height=8, out_start=48, out_width=18).words())
+    exact = Stripe(FLAG_ARM, Config(width=64, height=8, out_start=48, out_width=16).words())
+    unarmed = Stripe(0, armed.words)
+    half = Stripe(FLAG_ARM | FLAG_HALF, armed.words)
+    raised = [status & OUTPUT_RANGE_ERROR for _, status in active_configs([exact, armed, unarmed, half, exact])]
+    expect("range error raised by arming only", tuple(raised), (0, OUTPUT_RANGE_ERROR, 0, 0, 0))
+
     # output range: pixels and beats against the whole stripe
     generator = np.random.default_rng(11)
     mesh = generator.integers(-600, 600, size=(MESH_ROWS, MESH_COLUMNS, 6))
diff --git a/rtl/ldc_ring_node.sv b/rtl/ldc_ring_node.sv
index 99c040f..cb4c2a2 100644
--- a/rtl/ldc_ring_node.sv
+++ b/rtl/ldc_ring_node.sv
@@ -158,14 +158,24 @@ module ldc_ring_node
     end
   end
 
+  // OUTPUT RANGE CHECK
+  // Judged in column pairs on the shadow set that the arming write finds.
+  logic       arm_write;
+  logic [8:0] range_end_pairs;
+  logic       range_error;
+
+  assign arm_write = write_done & (frame_address == ADDRESS_CONTROL) & ring_in_data[0];
+  assign range_end_pairs = {1'b0, shadow.out_start[8:1]} + {1'b0, shadow.out_width[8:1]};
+  assign range_error = arm_write & (range_end_pairs > {1'b0, shadow.width[8:1]});
+
   // STATUS
   // An event in the cycle of a write of 1 to its bit wins.
-  logic [4:0] sticky;
-  logic [4:0] sticky_set;
-  logic [4:0] sticky_clear;
+  logic [5:0] sticky;
+  logic [5:0] sticky_set;
+  logic [5:0] sticky_clear;
 
-  assign sticky_set = {shadow_failed, status_set | {1'b0, commit_failed, 2'b00}};
-  assign sticky_clear = (write_done && frame_address == ADDRESS_STATUS) ? ring_in_data[4:0] : 5'b00000;
+  assign sticky_set = {range_error, shadow_failed, status_set | {1'b0, commit_failed, 2'b00}};
+  assign sticky_clear = (write_done && frame_address == ADDRESS_STATUS) ? ring_in_data[5:0] : 6'b000000;
 
   always_ff @(posedge ring_clk) begin
     if (ring_rst) begin
@@ -264,7 +274,7 @@ module ldc_ring_node
     case (frame_address)
       ADDRESS_CONTROL: read_value[1:0] = {hold, arm};
       ADDRESS_STATUS: begin
-        read_value[4:0] = sticky;
+        read_value[5:0] = sticky;
         read_value[8] = core_busy;
         read_value[9] = hold & mesh_open_core;
       end
diff --git a/tb/Makefile b/tb/Makefile
index 892a632..cfbc36c 100644
--- a/tb/Makefile
+++ b/tb/Makefile
@@ -4,7 +4,7 @@ BUILD := $(ROOT)/build/tb
 # Each run is named by its plusargs joined with commas; the same list stands in design.json.
 RUNS = test=workload \
   test=backpressure,seed=3 \
-  test=widths \
+  test=widths,range_error \
   test=configs \
   test=tallmesh \
   test=window \
diff --git a/tb/ldc_tb.sv b/tb/ldc_tb.sv
index fb80dbd..b3c77a6 100644
--- a/tb/ldc_tb.sv
+++ b/tb/ldc_tb.sv
@@ -18,6 +18,7 @@ module ldc_tb;
   // REGISTER MAP
   localparam logic [7:0] REG_CONTROL      = 8'h00;
   localparam logic [7:0] REG_STATUS       = 8'h01;
+  localparam logic [7:0] REG_GEOMETRY     = 8'h02;
   localparam logic [7:0] REG_POSITION     = 8'h03;
   localparam logic [7:0] REG_GAIN_RG      = 8'h05;
   localparam logic [7:0] REG_SHARPEN      = 8'h07;
@@ -34,7 +35,8 @@ module ldc_tb;
   localparam logic [31:0] MESH_ERROR   = 32'h004;
   localparam logic [31:0] FRAMING      = 32'h008;
   localparam logic [31:0] SHADOW_ERROR = 32'h010;
-  localparam logic [31:0] STICKY       = 32'h01F;
+  localparam logic [31:0] RANGE_ERROR  = 32'h020;
+  localparam logic [31:0] STICKY       = 32'h03F;
   localparam logic [31:0] BUSY         = 32'h100;
   localparam logic [31:0] MESH_OPEN    = 32'h200;
 
@@ -134,6 +136,7 @@ module ldc_tb;
   int    ring_gap_pct = 10;
   bit    framing_test = 1'b0;
   bit    handover_test = 1'b0;
+  bit    range_error_test = 1'b0;
 
   // CASE DATA
   logic [31:0]  case_count [0:2] = '{default: '0};
@@ -994,6 +997,11 @@ module ldc_tb;
     beats = finish - first;
   endfunction
 
+  // OUTPUT_RANGE_ERROR rule of an arming write, in column pairs of the shadow fields
+  function automatic bit range_error_expected(logic [31:0] geometry, logic [31:0] output_word);
+    return int'(output_word[8:1]) + int'(output_word[24:17]) > int'(geometry[8:1]);
+  endfunction
+
   task automatic load_case();
     string folder;
     logic [31:0] geometry = '0;
@@ -1006,8 +1014,17 @@ module ldc_tb;
     int index;
     bit sos;
     bit eol;
+    bit range_flag;
+    int errors_before;
+    string cases_folder;
 
-    folder = $sformatf("tests/cases/%s/", case_name);
+    // A failure in an earlier case of the run must not stop this one from loading
+    errors_before = errors;
+    // A patched copy of the bench reads its own vectors, named by +cases
+    if (!$value$plusargs("cases=%s", cases_folder)) begin
+      cases_folder = "tests/cases";
+    end
+    folder = $sformatf("%s/%s/", cases_folder, case_name);
     foreach (raw_beat[i]) begin
       raw_beat[i] = '0;
     end
@@ -1039,7 +1056,7 @@ module ldc_tb;
     require_lines({folder, "rgb.hex"}, -1);
     require_lines({folder, "mesh.hex"}, -1);
     require_digits({folder, "stripes.hex"}, 72);
-    if (errors != 0) begin
+    if (errors != errors_before) begin
       return;
     end
     foreach (stripe_flags[i]) begin
@@ -1068,6 +1085,11 @@ module ldc_tb;
     for (int k = 0; k < stripe_count; k++) begin
       stripe_flags[k] = stripe_word(k, 0);
       stripe_expect[k] = stripe_word(k, 8) & STICKY;
+      range_flag = stripe_armed(k) && range_error_expected(stripe_word(k, 1), stripe_word(k, 7));
+      if (stripe_expect[k][5] !== range_flag) begin
+        fail($sformatf("case %s: stripe %0d expects OUTPUT_RANGE_ERROR %b, the rule gives %b (GEOMETRY %h, OUTPUT %h)",
+                       case_name, k + 1, stripe_expect[k][5], range_flag, stripe_word(k, 1), stripe_word(k, 7)));
+      end
       if (stripe_armed(k)) begin
         geometry = stripe_word(k, 1);
         position = stripe_word(k, 2);
@@ -1128,7 +1150,7 @@ module ldc_tb;
         end
       end
     end
-    if (errors != 0) begin
+    if (errors != errors_before) begin
       finish_bench();
     end
     $display("NOTE case %s: %0d stripes, %0d raw beats, %0d rgb beats", case_name, stripe_count, raw_total,
@@ -1653,6 +1675,87 @@ module ldc_tb;
     reg_check(REG_STATUS, 32'h0, STICKY | MESH_OPEN, "STATUS after the joint reset");
   endtask
 
+  // OUTPUT_RANGE_ERROR while idle, on WIDTH 64 with OUT_START 48: OUT_WIDTH 16 ends exactly at the stripe's
+  // edge (24 + 8 of 32 pairs) and OUT_WIDTH 18 one pair beyond it
+  task automatic range_error_registers();
+    localparam logic [31:0] GEOMETRY_64 = 32'h0008_0040;
+    localparam logic [31:0] OUTPUT_EXACT = 32'h0010_0030;
+    localparam logic [31:0] OUTPUT_OVER = 32'h0012_0030;
+    int id;
+
+    sequence_step = "OUTPUT_RANGE_ERROR at the stripe's edge";
+    reg_write_ok(REG_STATUS, STICKY);
+    reg_write_ok(REG_GEOMETRY, GEOMETRY_64);
+    reg_write_ok(REG_OUTPUT, OUTPUT_EXACT);
+    reg_write_ok(REG_CONTROL, ARM);
+    reg_check(REG_CONTROL, ARM, 32'hFFFF_FFFF, "CONTROL after arming 24 + 8 pairs of 32");
+    reg_check(REG_STATUS, 32'h0, STICKY | BUSY, "STATUS after arming 24 + 8 pairs of 32");
+
+    // shadow writes and CONTROL writes without ARM never set it
+    sequence_step = "OUTPUT_RANGE_ERROR without an arming write";
+    reg_write_ok(REG_STATUS, STICKY);
+    reg_write_ok(REG_CONTROL, 32'h0);
+    reg_write_ok(REG_OUTPUT, OUTPUT_OVER);
+    reg_write_ok(REG_GEOMETRY, 32'h0008_0020);
+    reg_write_ok(REG_GEOMETRY, GEOMETRY_64);
+    reg_write_ok(REG_CONTROL, ~ARM);
+    reg_check(REG_CONTROL, HOLD, 32'hFFFF_FFFF, "CONTROL after a write of all ones but ARM");
+    reg_write_ok(REG_CONTROL, 32'h0);
+    reg_check(REG_STATUS, 32'h0, STICKY | BUSY, "STATUS after shadow writes and CONTROL writes with ARM clear");
+
+    // A CONTROL header followed by a read header is answered done but never executed. The read's data word
+    // carries ARM, so a node that took it for the CONTROL frame would arm.
+    sequence_step = "CONTROL header followed by another header";
+    reg_write_ok(REG_STATUS, STICKY);
+    void'(push_header(1'b1, REG_CONTROL, ST_DONE, 1'b0));
+    void'(push_header(1'b0, REG_STATUS, ST_DONE, 1'b0));
+    id = push_entry(ENTRY_WORD, 1'b0, ARM, 1'b0, CHECK_FORWARD, 32'h0, STICKY, 4'b0000, REG_STATUS);
+    ring_wait(id);
+    reg_check(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after a CONTROL header without its data word");
+    reg_check(REG_STATUS, 32'h0, STICKY | BUSY, "STATUS after a CONTROL header without its data word");
+
+    // one pair beyond the edge
+    sequence_step = "OUTPUT_RANGE_ERROR one pair beyond the stripe's edge";
+    reg_write_ok(REG_CONTROL, ARM);
+    reg_check(REG_STATUS, RANGE_ERROR, STICKY | BUSY, "STATUS after arming 24 + 9 pairs of 32");
+    reg_check(REG_CONTROL, ARM, 32'hFFFF_FFFF, "CONTROL after arming 24 + 9 pairs of 32");
+    reg_check(REG_OUTPUT, OUTPUT_OVER, 32'hFFFF_FFFF, "OUTPUT after arming 24 + 9 pairs of 32");
+
+    // write of 1 to clear, and an event in the frame right after a clear
+    sequence_step = "OUTPUT_RANGE_ERROR cleared";
+    reg_write_ok(REG_STATUS, STICKY & ~RANGE_ERROR);
+    reg_check(REG_STATUS, RANGE_ERROR, STICKY | BUSY, "STATUS after writing 1 to the other sticky bits");
+    reg_write_ok(REG_STATUS, RANGE_ERROR);
+    reg_check(REG_STATUS, 32'h0, STICKY | BUSY, "STATUS after writing 1 to OUTPUT_RANGE_ERROR");
+    void'(reg_write_queued(REG_STATUS, RANGE_ERROR));
+    id = reg_write_queued(REG_CONTROL, ARM);
+    ring_wait(id);
+    reg_check(REG_STATUS, RANGE_ERROR, STICKY | BUSY, "STATUS after a clear and an arming write in the next frame");
+    void'(reg_write_queued(REG_CONTROL, ARM));
+    id = reg_write_queued(REG_STATUS, RANGE_ERROR);
+    ring_wait(id);
+    reg_check(REG_STATUS, 32'h0, STICKY | BUSY, "STATUS after an arming write and a clear in the next frame");
+
+    // a ring reset while it is set
+    sequence_step = "ring reset with OUTPUT_RANGE_ERROR set";
+    reg_write_ok(REG_CONTROL, ARM);
+    reg_check(REG_STATUS, RANGE_ERROR, STICKY | BUSY, "STATUS before the ring reset");
+    push_reset(1'b0);
+    ring_idle(8);
+    push_reset(1'b1);
+    ring_idle(8);
+    reg_check(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after the ring reset");
+    reg_check(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after the ring reset");
+    reg_check(REG_GEOMETRY, reset_value(int'(REG_GEOMETRY)), 32'hFFFF_FFFF, "GEOMETRY after the ring reset");
+    reg_check(REG_OUTPUT, reset_value(int'(REG_OUTPUT)), 32'hFFFF_FFFF, "OUTPUT after the ring reset");
+
+    // the reset values end exactly at WIDTH 256
+    reg_write_ok(REG_STATUS, STICKY);
+    reg_write_ok(REG_CONTROL, ARM);
+    reg_check(REG_STATUS, 32'h0, STICKY | BUSY, "STATUS after arming the reset values");
+    reg_write_ok(REG_CONTROL, 32'h0);
+  endtask
+
   // RUNS
   task automatic run_stripes();
     logic [31:0] injected [0:MAX_STRIPES-1];
@@ -1766,6 +1869,8 @@ module ldc_tb;
     reg_check(REG_MESH_ADDRESS, 32'(target), 32'hFFFF_FFFF, "MESH_ADDRESS after a commit during core reset");
     reg_write_ok(REG_STATUS, STICKY);
     reg_check(REG_STATUS, 32'h0, STICKY | MESH_OPEN, "STATUS cleared during the core reset");
+    // Stripe 2 was armed before this clear, so its OUTPUT_RANGE_ERROR is not seen after it
+    stripe_expect[1] &= ~RANGE_ERROR;
 
     // stripe 2's first beat is offered in the first cycle after rst_n rises
     raw_go[1] = 1'b1;
@@ -1913,6 +2018,11 @@ module ldc_tb;
     if (case_list.size() == 0) begin
       case_list.push_back(case_name);
     end
+    // The range error test goes first, on its own case, ahead of the run's cases
+    if ($test$plusargs("range_error")) begin
+      range_error_test = 1'b1;
+      case_list.push_front("range_error");
+    end
     $display("NOTE run %s on %0d case(s) from %s, seed %0d, core clock %0.3f ns, ring clock %0.3f ns", test_name,
              case_list.size(), case_list[0], seed, period_ns, ring_period_ns);
 
@@ -1934,11 +2044,16 @@ module ldc_tb;
         register_test();
       end
 
-      case (test_name)
-        "core_reset": run_core_reset();
-        "ring_reset": run_ring_reset();
-        default: run_stripes();
-      endcase
+      if (range_error_test && case_name == "range_error") begin
+        range_error_registers();
+        run_stripes();
+      end else begin
+        case (test_name)
+          "core_reset": run_core_reset();
+          "ring_reset": run_ring_reset();
+          default: run_stripes();
+        endcase
+      end
 
       // END OF CASE
       sequence_step = $sformatf("draining case %s", case_name);
diff --git a/tests/cases/conflicts/stripes.hex b/tests/cases/conflicts/stripes.hex
index fc97ed2..3ca6951 100644
--- a/tests/cases/conflicts/stripes.hex
+++ b/tests/cases/conflicts/stripes.hex
@@ -1,4 +1,4 @@
-000000010020008000a00100000000020100010000000100000000280100000000000000
-000000010020008002bc0400000000120100010000000100000000280100000000000000
-000000010020008005780700000000220100010000000100000000280100000000000000
-000000010020008003e80280000000320100010000000100000000280100000000000000
+000000010020008000a00100000000020100010000000100000000280100000000000020
+000000010020008002bc0400000000120100010000000100000000280100000000000020
+000000010020008005780700000000220100010000000100000000280100000000000020
+000000010020008003e80280000000320100010000000100000000280100000000000020
diff --git a/tests/cases/lookup/stripes.hex b/tests/cases/lookup/stripes.hex
index ead2657..8bbe9e4 100644
--- a/tests/cases/lookup/stripes.hex
+++ b/tests/cases/lookup/stripes.hex
@@ -1,8 +1,8 @@
-000000010020008000400000000000000100010000000100000000100100000000000000
-000000010020008000400004000000000100010000000100000000100100000000000000
-000000010020008000400008000000000100010000000100000000100100000000000000
-00000001002000800040000c000000000100010000000100000000100100000000000000
-00000001001000a000c80000000000000100010000000100000000100100000000000000
-00000001001000a000d80000000000000100010000000100000000100100000000000000
-00000001001000a000e80000000000000100010000000100000000100100000000000000
-00000001001000a000f80000000000000100010000000100000000100100000000000000
+000000010020008000400000000000000100010000000100000000100100000000000020
+000000010020008000400004000000000100010000000100000000100100000000000020
+000000010020008000400008000000000100010000000100000000100100000000000020
+00000001002000800040000c000000000100010000000100000000100100000000000020
+00000001001000a000c80000000000000100010000000100000000100100000000000020
+00000001001000a000d80000000000000100010000000100000000100100000000000020
+00000001001000a000e80000000000000100010000000100000000100100000000000020
+00000001001000a000f80000000000000100010000000100000000100100000000000020
diff --git a/tests/cases/meshwrite/stripes.hex b/tests/cases/meshwrite/stripes.hex
index 0be7be2..3f6ffa5 100644
--- a/tests/cases/meshwrite/stripes.hex
+++ b/tests/cases/meshwrite/stripes.hex
@@ -1,2 +1,2 @@
-000000010020004000600080000000010100014000000160000000600100000000000004
-000000030020004000600080000000010100014000000160000000600100000000000000
+000000010020004000600080000000010100014000000160000000600100000000000024
+000000030020004000600080000000010100014000000160000000600100000000000020
diff --git a/tests/cases/narrow/stripes.hex b/tests/cases/narrow/stripes.hex
index 89d8170..630f830 100644
--- a/tests/cases/narrow/stripes.hex
+++ b/tests/cases/narrow/stripes.hex
@@ -1,8 +1,8 @@
-000000010008001c00280040000000000100010000000100000000180100000000000000
-000000010008002000280044000000000100010000000100000000180100000000000000
-000000010008002400280048000000000100010000000100000000180100000000000000
-00000001000800280028004c000000000100010000000100000000180100000000000000
-000000010008002c00280050000000000100010000000100000000180100000000000000
-000000010008002400c8012c000000110100010000000100000000180100000000000000
-000000010008002400c8012c000000220100010000000100000000180100000000000000
-000000010008002400c8012c000000330100010000000100000000180100000000000000
+000000010008001c00280040000000000100010000000100000000180100000000000020
+000000010008002000280044000000000100010000000100000000180100000000000020
+000000010008002400280048000000000100010000000100000000180100000000000020
+00000001000800280028004c000000000100010000000100000000180100000000000020
+000000010008002c00280050000000000100010000000100000000180100000000000020
+000000010008002400c8012c000000110100010000000100000000180100000000000020
+000000010008002400c8012c000000220100010000000100000000180100000000000020
+000000010008002400c8012c000000330100010000000100000000180100000000000020
diff --git a/tests/cases/range_error/README.rst b/tests/cases/range_error/README.rst
new file mode 100644
index 0000000..d64b050
--- /dev/null
+++ b/tests/cases/range_error/README.rst
@@ -0,0 +1 @@
+The files in this folder are generated by ``python3 model/gen_cases.py``.
diff --git a/tests/cases/range_error/count.hex b/tests/cases/range_error/count.hex
new file mode 100644
index 0000000..d846a1a
--- /dev/null
+++ b/tests/cases/range_error/count.hex
@@ -0,0 +1,3 @@
+00000004
+00000100
+00000108
diff --git a/tests/cases/range_error/mesh.hex b/tests/cases/range_error/mesh.hex
new file mode 100644
index 0000000..3063f66
--- /dev/null
+++ b/tests/cases/range_error/mesh.hex
@@ -0,0 +1,221 @@
+033d045202e103d70285035c
+02c10337027302db02240280
+025502550213021301d001d0
+01fa01a601c20177018a0148
+01af0120017f0100014f00e0
+017500bb014c00a601220091
+014c006f0127006201020056
+013300330111002d00ef0028
+012b00000109000000e80000
+0133ffcd0111ffd300efffd8
+014cff910127ff9e0102ffaa
+0175ff45014cff5a0122ff6f
+01affee0017fff00014fff20
+01fafe5a01c2fe89018afeb8
+0255fdab0213fded01d0fe30
+02c1fcc90273fd250224fd80
+033dfbae02e1fc290285fca4
+026703d80223036b01de02fe
+01ff02cc01c7027d018e022d
+01a601fa017701c20148018a
+015a015a01330133010d010d
+011b00e300fc00ca00dc00b0
+00eb008d00d1007d00b7006e
+00c8005000b20047009c003e
+00b4002400a00020008c001c
+00ad0000009a000000860000
+00b4ffdc00a0ffe0008cffe4
+00c8ffb000b2ffb9009cffc2
+00ebff7300d1ff8300b7ff92
+011bff1d00fcff3600dcff50
+015afea60133fecd010dfef3
+01a6fe060177fe3e0148fe76
+01fffd3401c7fd83018efdd3
+0267fc280223fc9501defd02
+01ba037501890312015802b0
+01670275013f022f011801e9
+012001af0100017f00e0014f
+00e3011b00ca00fc00b000dc
+00b100b1009d009d008a008a
+008a0068007b005c006c0051
+006f0037006200310056002b
+005e00180054001500490012
+00580000004f000000450000
+005effe80054ffeb0049ffee
+006fffc90062ffcf0056ffd5
+008aff98007bffa4006cffaf
+00b1ff4f009dff63008aff76
+00e3fee500caff0400b0ff24
+0120fe510100fe8100e0feb1
+0167fd8b013ffdd10118fe17
+01bafc8b0189fcee0158fd50
+012f0327010d02ce00eb0274
+00f1023100d601f300bb01b5
+00bb017500a6014c00910122
+008d00eb007d00d1006e00b7
+0068008a005c007b0051006c
+004b004b00420042003a003a
+0036002400300020002a001c
+0029000e0025000c0020000b
+0025000000210000001d0000
+0029fff20025fff40020fff5
+0036ffdc0030ffe0002affe4
+004bffb50042ffbe003affc6
+0068ff76005cff850051ff94
+008dff15007dff2f006eff49
+00bbfe8b00a6feb40091fede
+00f1fdcf00d6fe0d00bbfe4b
+012ffcd9010dfd3200ebfd8c
+00bc02f000a7029c00920249
+00930201008201c80072018f
+006f014c0062012700560102
+005000c8004700b2003e009c
+0037006f00310062002b0056
+0024003600200030001c002a
+001600160014001400110011
+000e0007000c0006000b0005
+000b0000000a000000090000
+000efff9000cfffa000bfffb
+0016ffea0014ffec0011ffef
+0024ffca0020ffd0001cffd6
+0037ff910031ff9e002bffaa
+0050ff380047ff4e003eff64
+006ffeb40062fed90056fefe
+0093fdff0082fe380072fe71
+00bcfd1000a7fd640092fdb7
+005a02cf0050027f0046022f
+004501e4003d01ae00360178
+00330133002d0111002800ef
+002400b4002000a0001c008c
+0018005e0015005400120049
+000e0029000c0025000b0020
+0007000e0006000c0005000b
+000300030002000200020002
+000100000001000000010000
+0003fffd0002fffe0002fffe
+0007fff20006fff40005fff5
+000effd7000cffdb000bffe0
+0018ffa20015ffac0012ffb7
+0024ff4c0020ff60001cff74
+0033fecd002dfeef0028ff11
+0045fe1c003dfe520036fe88
+005afd310050fd810046fdd1
+000002c40000027500000227
+000001da000001a500000171
+0000012b00000109000000e8
+000000ad0000009a00000086
+000000580000004f00000045
+00000025000000210000001d
+0000000b0000000a00000009
+000000010000000100000001
+000000000000000000000000
+0000ffff0000ffff0000ffff
+0000fff50000fff60000fff7
+0000ffdb0000ffdf0000ffe3
+0000ffa80000ffb10000ffbb
+0000ff530000ff660000ff7a
+0000fed50000fef70000ff18
+0000fe260000fe5b0000fe8f
+0000fd3c0000fd8b0000fdd9
+ffa602cfffb0027fffba022f
+ffbb01e4ffc301aeffca0178
+ffcd0133ffd30111ffd800ef
+ffdc00b4ffe000a0ffe4008c
+ffe8005effeb0054ffee0049
+fff20029fff40025fff50020
+fff9000efffa000cfffb000b
+fffd0003fffe0002fffe0002
+ffff0000ffff0000ffff0000
+fffdfffdfffefffefffefffe
+fff9fff2fffafff4fffbfff5
+fff2ffd7fff4ffdbfff5ffe0
+ffe8ffa2ffebffacffeeffb7
+ffdcff4cffe0ff60ffe4ff74
+ffcdfecdffd3feefffd8ff11
+ffbbfe1cffc3fe52ffcafe88
+ffa6fd31ffb0fd81ffbafdd1
+ff4402f0ff59029cff6e0249
+ff6d0201ff7e01c8ff8e018f
+ff91014cff9e0127ffaa0102
+ffb000c8ffb900b2ffc2009c
+ffc9006fffcf0062ffd50056
+ffdc0036ffe00030ffe4002a
+ffea0016ffec0014ffef0011
+fff20007fff40006fff50005
+fff50000fff60000fff70000
+fff2fff9fff4fffafff5fffb
+ffeaffeaffecffecffefffef
+ffdcffcaffe0ffd0ffe4ffd6
+ffc9ff91ffcfff9effd5ffaa
+ffb0ff38ffb9ff4effc2ff64
+ff91feb4ff9efed9ffaafefe
+ff6dfdffff7efe38ff8efe71
+ff44fd10ff59fd64ff6efdb7
+fed10327fef302ceff150274
+ff0f0231ff2a01f3ff4501b5
+ff450175ff5a014cff6f0122
+ff7300ebff8300d1ff9200b7
+ff98008affa4007bffaf006c
+ffb5004bffbe0042ffc6003a
+ffca0024ffd00020ffd6001c
+ffd7000effdb000cffe0000b
+ffdb0000ffdf0000ffe30000
+ffd7fff2ffdbfff4ffe0fff5
+ffcaffdcffd0ffe0ffd6ffe4
+ffb5ffb5ffbeffbeffc6ffc6
+ff98ff76ffa4ff85ffafff94
+ff73ff15ff83ff2fff92ff49
+ff45fe8bff5afeb4ff6ffede
+ff0ffdcfff2afe0dff45fe4b
+fed1fcd9fef3fd32ff15fd8c
+fe460375fe770312fea802b0
+fe990275fec1022ffee801e9
+fee001afff00017fff20014f
+ff1d011bff3600fcff5000dc
+ff4f00b1ff63009dff76008a
+ff760068ff85005cff940051
+ff910037ff9e0031ffaa002b
+ffa20018ffac0015ffb70012
+ffa80000ffb10000ffbb0000
+ffa2ffe8ffacffebffb7ffee
+ff91ffc9ff9effcfffaaffd5
+ff76ff98ff85ffa4ff94ffaf
+ff4fff4fff63ff63ff76ff76
+ff1dfee5ff36ff04ff50ff24
+fee0fe51ff00fe81ff20feb1
+fe99fd8bfec1fdd1fee8fe17
+fe46fc8bfe77fceefea8fd50
+fd9903d8fddd036bfe2202fe
+fe0102ccfe39027dfe72022d
+fe5a01fafe8901c2feb8018a
+fea6015afecd0133fef3010d
+fee500e3ff0400caff2400b0
+ff15008dff2f007dff49006e
+ff380050ff4e0047ff64003e
+ff4c0024ff600020ff74001c
+ff530000ff660000ff7a0000
+ff4cffdcff60ffe0ff74ffe4
+ff38ffb0ff4effb9ff64ffc2
+ff15ff73ff2fff83ff49ff92
+fee5ff1dff04ff36ff24ff50
+fea6fea6fecdfecdfef3fef3
+fe5afe06fe89fe3efeb8fe76
+fe01fd34fe39fd83fe72fdd3
+fd99fc28fdddfc95fe22fd02
+fcc30452fd1f03d7fd7b035c
+fd3f0337fd8d02dbfddc0280
+fdab0255fded0213fe3001d0
+fe0601a6fe3e0177fe760148
+fe510120fe810100feb100e0
+fe8b00bbfeb400a6fede0091
+feb4006ffed90062fefe0056
+fecd0033feef002dff110028
+fed50000fef70000ff180000
+fecdffcdfeefffd3ff11ffd8
+feb4ff91fed9ff9efefeffaa
+fe8bff45feb4ff5afedeff6f
+fe51fee0fe81ff00feb1ff20
+fe06fe5afe3efe89fe76feb8
+fdabfdabfdedfdedfe30fe30
+fd3ffcc9fd8dfd25fddcfd80
+fcc3fbaefd1ffc29fd7bfca4
diff --git a/tests/cases/range_error/raw.hex b/tests/cases/range_error/raw.hex
new file mode 100644
index 0000000..3b7b1e8
--- /dev/null
+++ b/tests/cases/range_error/raw.hex
@@ -0,0 +1,256 @@
+18226688aa61d4eb5c753f5bc
+084d6247c56355015ac4f057b
+081862184163d4c75af4fa5ca
+08205cf7a85c75475814fa564
+0fffc05fba0004ca53f51a607
+0fffc18fffbbc5015734db519
+0e30ad2fffc278e69c590aa10
+0b3aa6adccaaa8e29ca8d4998
+0b3e8cdba786b6bf7b576f804
+0b3f852ac788a7247a76c975b
+05dd44161746d3953ea3bb487
+05fc4135744583fc3e23c7390
+000046b6104bf3773d538b466
+0ffbbb600000008e05e0933c3
+0086000000c0a00606e08f0dd
+209d0380280370a1023027026
+085e6548485e75415ae5375f4
+079a6398206475125604f55ac
+085662c7fd5ce4fd61d572545
+07f15af7e96104e55434f1598
+0ff2c07fffbe7a41b0d9dcae0
+0ff7c17fffc3aa1dad7a0ab01
+0e81ae8fffbd88de9ffa24b25
+0ab5891e4eab86d29658929a1
+0b7e857b3f86571880d75a7b4
+0aa6847b1d87d6f077672b7ca
+061a4ad5ed4783ef4893db412
+058b46d60b4a83693c835cfff
+00000ba58541a0004683dd407
+0fbcc22000013a1bafb028000
+00dd00f02bc0008601d000af8
+203c0340c10b506900601d0b2
+081e6267d760354858b51b585
+000b00000800e00b00f00e000
+000000000000000002601a000
+001500000200000001500e000
+07df5f20000009f4aea9fbaf2
+07e85f788463ca09ae6a11aec
+0e27a9d7a05779039979cbad8
+0b5c8abb978ad6f57c27269c6
+0afb858ace85173a7da6d9794
+0b498aeb9b8676fe79471480d
+059b4155b24330003eb3d63b1
+05e94a261e46e37b40839f44e
+00d506607006a01308b0693b8
+00ae0950e30a49ceada003006
+00a107e0900a1076029000b18
+20670960ee08504406c064073
+07aa5d48206944fb59b4f85c9
+001c00000001e00701d000000
+001c008018000000000000000
+002a00000000002f000000000
+07c95de0000004b84ea01d00f
+082a6438155c94e657e5495b8
+0ad4a887d15ec8e79d24b3573
+0b9c8acb5a8787388057337e6
+0aee864b7987e6e77886f67ca
+0b97872b7383c7177e673679c
+05a34505e74c93aa3a5392444
+01440df5ac4410b44483a7406
+00860950fd0d108908606d04a
+01530a80c60840720f508c09b
+006a0620de0ae03206602f044
+20d50d509d0540590a508407f
+17978fd76c9097777037b874b
+07a88ef7a59167e87377b7738
+07f68c77bd8c77ba7587c0721
+07fe8d47858cb7de74a7ef704
+00149107a78ef0027657c86fd
+001200000901802c03900003e
+001d00003301901f000041025
+001900002500200000000003b
+000000000600a00003202502c
+0002000007000030000000054
+0b349187a8941b3ba3081878c
+0b3dcfab3ed28b74a7bb6aa88
+03ccd46b53cfe4083ceb8ca5d
+03d84b03c948e3f83b5413394
+08d24b03e649544f3b74073be
+260171a6396df62c8418f3848
+0c1ee3e76787abd4af97a16d1
+0759df9c25e31762ae7c36ad6
+075787a7558577627147726ec
+079989f7818737af6e677f6ff
+00008d57778b90007097886ec
+000400004800000002e000007
+002b04303000b044000007005
+002e033000012000000000011
+0000007013000032006000012
+000400005102700000001f000
+078b9047738fe7bf7147b0746
+0b02cb27918cbb1fa0bb2770a
+0af7ce6b0acda38fa06b1ea2f
+008a43f35d4253e833539a352
+05ad6890fe10e5e80d83b8368
+25ab6725d86866085835fc558
+0c110006e681bc1db1970e691
+0715e18be6df574db1cc37b49
+0000dee01a85c000b0f0196c1
+0001e33000e3c000ae9000b3a
+0003dfe034db5000af6013b19
+0731df8023df876ab2d019ae9
+06e686c74f84777e6cd7616db
+072488b71584e7936a57816bf
+073686a75888773f6cc73e6ab
+071f8637318617796fe7706fb
+07278ba76d8c475a69a7b269b
+07908927428a2ab16d776b711
+07dd921ab68adad19ffac79d8
+006009a05f90d0a907806d7a3
+057163756308f57d5490780d4
+253f67352161a5634d65c1528
+06d27bf6c67c07056516e0631
+06a77ca6ef7ba6c76556f6640
+0000df00007f9010b2f000632
+0000dd4000dfb011b26028b18
+0004dcc011e10000ae3000ad4
+06a1ddc00fdee71daaf000b32
+06b87d67157f873367973b695
+06eb83a6b97fe72a68e72664c
+06cf7dc6f98177056bb74267a
+070882972480770a66a6f963a
+073f7e86c37f37246b26f46c3
+04434da42c4f644b6a1764677
+04364c74554f07bd6f544140c
+00688bf79f8da0130627d06fe
+04e35a54e75a753f4f1522077
+25175d94d860f5484c750d4b7
+154254d617553461538403643
+0b9b52f53860e7e7bb63ce53f
+0a7cb91a9fa927d0a88899a73
+0a45aa5b84a6915c13a7a9b38
+0f09f17ee8efbb0af19b2aede
+000cefbf25ed4b03ef9b4df26
+0037047019018af5efab04eef
+0eecef5ec2f11b18edfaedf05
+0ce5e28d3bd2955bd1ea6fd38
+071671d7f4d0a59c6f0539846
+07d46e869a7ad50d7e050a700
+06667ce6b16dc4da6925b569b
+065c66a77f66357862f4da7c7
+077860b64e77346c75349d664
+06007385fb61d4605f953261f
+25f25b36dc5ea4fd5db41d6f3
+05eb50959d6573ce61e3f358a
+050862b4f85443984d749051e
+0ac2aa05df4eb84ba887af604
+0b40a7eaa2b77780b55780a86
+004500001600000000002d000
+001f00e00200001001b015000
+004f02801f04100004003702d
+0009026000000000000000000
+0d49d35e53025a40d09992143
+0dc9d13d40e0952fdb5999d1b
+068f7bc6e6d045166af5a76ef
+06ad6db77e6855626a64977e7
+076868d6527c74a176a4da651
+060876064465648465755f68b
+060362c6f86405356064bd752
+26a25f35ca70b4186c54615cf
+052f63d5685673b855945b54d
+052d5685f354148155c3c7623
+05da5084fa5ea7785fb3bc52d
+0a29b49a8849f789a1a850a94
+0a69a17afaa71835a3c748b39
+0af7a1a9eeb2b014af375b9d5
+0a03aba9f39d0000032000009
+007507b1b29cd0e504a050154
+0e34d6706e13e997e3002802e
+0d14e0fcf5d0694cd1ba46ce8
+0ef9d09de7cfeadfcea956df1
+0ee2f17f13f04b25f04b22efa
+0ecdecaf2fef9b20f07b2bf0b
+064df12f10ee150bef4ad3f46
+070e5fe62a709467720475611
+25ef6cd60d5fc4595e954e5b5
+055954b6965524835423e9691
+060054653861538163c39d56d
+04de60d4f24c33a450f4664ea
+0a4d47c59949d867a513845b1
+0ad3a37a52b35761fff76ea87
+09e2b00a40a107169d77f7a1d
+09c09bbb159e57c19d5749adb
+0a7c9b29aaac7721a8a74d9c6
+0d53a5b95f96c9ab04e0f200a
+0cd6cfedddd2e9f4cd59b9e0e
+0f03cd2cc5dcdae8dc1973cfc
+0f13f27ebfedeb1deb9adff05
+0f07ec2f03ee4acaeefb03ec5
+0724f12f31efc4b3efeb06eb4
+061470362160e42e64f51b642
+25c46207346144fb5c6492713
+1bcab4ebadadd9a39caa4ba6f
+0b40a11b2dabe9f79ea9bb981
+0b8eb41ba6a989b79a3a24a34
+0b1ea12ae7a87a119d496a927
+0f03dc8ef9a57d1fcd2d0fa49
+0f11e16ecadf1ce4d16cccd13
+06cee27ed3e36579d0dcf5cef
+065b5ab5f06285d657b51451a
+068d67969e60454c56c5b05df
+060c56a62060d58054b51c52a
+065363568c5d852c575591600
+007853d5ab5ae13d0b80b04fe
+013518c1070b508908c12c14b
+009701006f0d412508708404f
+011c12d1370b00640bd0b9130
+232e2b333e08b35531807403a
+0b47a3faf4ad6a2ca039c59a7
+0bc0b65b7eaa8983a29a5ca3d
+0af2a3fb4daa4a049dd99b943
+0bc0b29b97a8998a9f2a52a99
+0027000000aa902100000095e
+000000000003c000000000007
+06010000220005d302b00c000
+06c26966ea5ad52357e5ef5d9
+06155635bb5c75f355853c50a
+00000226c05d252454b5ac5f4
+00080090260335965544fe519
+066f62701500054855659a5d9
+00c35035f95740f30ba0bf49d
+010618c10f0d707f0a511c13e
+03282ee04b0b332e0d309800d
+23c43a13c932c2f62ff3043ab
+0ba8afebbfa8898f9aaa75a71
+0f28a01b13ac7d090009da99b
+0f28dffee6debcbad07d06d1f
+0ae79d2af0a989f99d9977983
+0b6cae8b48a809949bba33a6f
+0610539622a6c5df58657891f
+06a165f6e45ff5495835e65dd
+05cd58c61361a5905a552751d
+06776546625b351952a5d85a7
+00080006045b500600e5264ff
+000000004500b000000036000
+05c1525050027562574000002
+065c6206655c94c451356f5ad
+030e7975d55900e80f706648f
+03b639f3c530e2be31c35335f
+27876d475f7613112e32c0276
+0b399d2b4eac2a1f9dd9b99a5
+0f0daf2ba4a8ecbc9ad9ffa60
+0ef4e27ef8e3acf1cd5d08cc1
+0b54b2ab72a8a98e9f69e0a35
+0ae59dbafcab2a109b299b966
+06bc6a1b6fa705325955bea1d
+05dd5636345cb5d255d5424df
+06a56206735a450055c5e15ee
+05e05435bc5e95d25375364f2
+065e66566a59501f01a5875bd
+05b155359859d000025012017
+065560065e5af4f553200003f
+08555015b757356b52a4b54ca
+0d4ccbed48c317587717945b6
+077bb9ccdec19718698650ac5
+28127bf7f574265c6ba713768
diff --git a/tests/cases/range_error/rgb.hex b/tests/cases/range_error/rgb.hex
new file mode 100644
index 0000000..351d7f9
--- /dev/null
+++ b/tests/cases/range_error/rgb.hex
@@ -0,0 +1,264 @@
+13a931f58b48050461e
+04e03d42343cd34c2f3
+000000000044532e0be
+000000087b00000063f
+000000000000000065c
+002400a04c069027047
+001002603502e00e05e
+205d09e0b301f041063
+040c3c15f84a34f1682
+02c417d0005ac4f94b7
+027f00000013f000000
+04b447fe8ca77ffff39
+01ca000000af8ffff9e
+005903608b03e001000
+0043000032054041072
+201d09f09d00d02f05a
+05323ca6963d435e582
+00830000004cf412377
+0035000000000000005
+0f37952f3bdecfffaa7
+0000000000de3fffaa7
+00bb0a00f001300005b
+002701505d0c90c20b2
+202f06706600801706f
+037b36f5a14ff4766a0
+011d00000016408a1d1
+03da00000000001c000
+0bc4dfefe8fffeaed8d
+0400000000fffe85d7e
+00690ac0e7000003000
+00690600c50cc0c4126
+203d03303e026039063
+00e700018d3bc2b2472
+002c00904806e000186
+0145000000011042075
+0fffad7b5bb2580b506
+0155000000b6383150a
+006f0720c702c03e08e
+00720610db07407f0c9
+205203703b06d052094
+013700007908f00d1ad
+007d0a50de06d06b097
+03050b90ef0a20c610e
+04690000001e2000000
+02c901808d1c1000000
+005f04d09b07908b09e
+00830920ea07d0860c3
+208903f06c09b0a10b9
+00460640b301a0001e6
+00970890c708607e0b3
+00cf08c0f409a0780be
+00a50700000f80c50f0
+003001b0b10380100d4
+005802b06d06503209e
+00ad0800c70820710a7
+207b0440920a00730ad
+006c0c310108b0e113c
+009006308509e0970b9
+00c707e0c508c084099
+009d0ec1531020ac118
+005b08e0e40610c5144
+007301806a059062095
+009409509f06605205e
+20a50f10d50d30e50e9
+1ca2ca1e3bcefa4bd05
+040e44c8f249726888c
+040b3a64983a135b44f
+03f73ab4834043ac4fa
+03ff38749340d3ba49b
+04bf83a62a1b52384b2
+08c47996f5814871893
+262a6127107d68758bf
+0cb1c9efffb57b42d0a
+01d43b36b379072ad28
+03f33d74963d138c47b
+04b93bf4923e23e94c4
+04c84203c93c6378457
+07f0aad9b63480bb3a2
+07325ed6216216ad6b8
+25c55976906946006eb
+0b36b5acfcae59d9c98
+03074347bd979a5eed0
+03402ef44314a2a428c
+04073963d737e32a4f4
+031f1273c84ad3ba3aa
+07188d476214400022c
+05e65596a56524b6569
+25f85756bb5de55261d
+0b58b86d40af6b2ccd6
+0b3ec47be7919acacbc
+02572ee2c13ce381387
+00bf0000ff26a293447
+000009822f20911c0e8
+05b966284b4193e66b5
+062960c6cb5cc5c7689
+25f25e369d5dd5cf68c
+0a18952a5cab8949b82
+0bc0c539e1b119bdb5a
+00000003267fd8998e6
+00a00891c2000016190
+001f140302000044000
+057f5836594b05b07e3
+05ab5156525764f562e
+254b49565852a4865f9
+0a01bafb6e7c993d8ec
+09277899e186c935908
+008c0001f88219daa67
+004705a0002390000fb
+05536996010c6000001
+059058b65d42352362a
+055452a63456552f61f
+254754067d55f54566d
+035c3ba5dc1a52ca413
+086e8858936e2720646
+08d06f47f0a667f49c1
+001204041814f0003f2
+06497605be05b000208
+05384e15f86464d95bd
+050449b6124f34965d9
+254b5276245214b9610
+00ae3bf45244845e4f2
+05f14205d95ec3244b4
+0d2e997d6d80071f913
+001706844653a60ba07
+06026017e12c420b5d0
+05004e65df5314ca5a5
+04ed4da5e45264b260f
+25355175f952c4eb5da
+16b859947f7736934f5
+067773e4de7468135e4
+06eb6a256f5475ee46a
+06cf6c14b770a6674dd
+064277449068777953d
+06a86495305575f0454
+069d65c4787185fa484
+05e06aa4276c471f4fd
+25b76514ef5145ad40d
+068862b4e07da71356c
+070b78454863b65f4f1
+067162f4a06426824f9
+064361c4de782700556
+06e578c4fd5f767a4ad
+06255e048f61a6a84b3
+06465ea4b072b64d4e2
+064f6da4975e3613471
+25265d34355b364f463
+07aa78a5f45cd738534
+07117535445106d351f
+06e973f5035b18375ec
+074a7ad5f1561735558
+067967f46b4f96fa515
+065c65a4a66e8762527
+069c64653265d6044a6
+061d61a46160e5a4456
+25e06914206576cb495
+05c55464cc66d67f74e
+05284b63d47806cf799
+05c26254f95ed5fd6ff
+052e4b443a5c55f2712
+054c4ad30170d6435ba
+06ae6f050a6496864af
+065f60648260561e48d
+061a5ae4667086594dd
+268a6bb4b55f9629484
+0c69fffc24f1efffcfd
+0c45fffc2bfb3fffd28
+0be0fffc14ea8fffd00
+0ca9fffc53f19fffd24
+081256b40bffffffd45
+065466e4746365fd234
+064165a45869471c50c
+068466c5575f0591440
+266a63546b6275d84cb
+0eedee6d04f1df0cb15
+0f13f35d3cefdf11b21
+0ea3ec4c95ec7eeab01
+0ffff18cfdee0ee9aed
+06c843e2a2ffffff979
+062060747d70769f4e3
+068f71a4da5eb63a468
+063361d4b75ec648487
+26ac5ef4916cd6424d8
+0f0aefdb20f0aeb5ae4
+0ed6edeaffed8ebfb03
+0edaed7ac9ebdeecafd
+0f0af37b0febdea4ab7
+09c85a73b0ffffffc25
+068764d51c67762a29d
+063966c41e65464b473
+062d65b48266a7224f3
+26746014fe62c589436
+0f22f16b37f25ebfafc
+0ed4f09af5ee3ebab0f
+0ee2f13af1ec2eebae7
+0ffff4ab2fefaebfae6
+071056635afffff38d2
+064a6205165bb57a494
+05f25c636b7036ca4a5
+072279858163573f481
+25685c44e75ca51f471
+11461070f912c1c2195
+008003200015319c0a0
+00400960580d407805e
+014117316807200006f
+00ff0940bc0f413712f
+000005a05412e09a0b9
+018700e08b242000071
+236334f46f379309350
+01761ac20f00006315b
+01150cb0bf1e01f5032
+007108f0b90c10d20d3
+007802d07f03a023023
+012b0ea0c90d90aa0a0
+00c700c0fa17c14706d
+033518e27510a0250c6
+232e2b13013e72e72ea
+01690000993f04184fa
+00000ae0c9150000000
+012011813111a182185
+005a0550130ca09708e
+000006d0000cc04e032
+036c3ae37214d1600bf
+046532936c39648a440
+23492cf2d03792ae2d6
+071477b52c6be6136cc
+00680ee25556f61249d
+018e1d823a0000b817d
+01531ab1b4200234047
+000a09c1a000008210d
+03423732bb273327277
+041b3ef3383a43752e7
+240b3de31a4393f32ae
+07555495676245905a1
+04ac4ed5d24dc4f24f3
+00650000333fb3b24cc
+000002d1091a0000000
+02ba3d34912d739143f
+01c92492322ef337344
+03851d71b53ed21420f
+240b23b23653d2ba29e
+069b64656b6796195b1
+06ab64855469361e5b1
+07488885c668b6a257c
+03a64e85cf85f9bb684
+043640160125231f560
+036d3d74813073b12f2
+08578e45f17c5888743
+281f78657c8577dd674
+056f44744f5e24794a0
+069e4794216964e2507
+0a6968461d7ce5694eb
+092167886e83b626687
+088858a77593b962b73
+067d6d96f463f48b5ae
+089d6fe7296b777976c
+281d5e25e578465067e
+05974444da62759b4ca
+080060351b5174fa49d
+0e33e9e77ff50f0abab
+0e20d5c9efebfde6b04
+0dbfdf9990faeebcfff
+07c892a74dd98e10ccb
+08067a972268274275a
+28127ce6ba8a78437ac
diff --git a/tests/cases/range_error/stripes.hex b/tests/cases/range_error/stripes.hex
new file mode 100644
index 0000000..9b759de
--- /dev/null
+++ b/tests/cases/range_error/stripes.hex
@@ -0,0 +1,4 @@
+0000000100080040006000c8000000000100010000000100000000200012003000000020
+0000000100080040006000c8000000100100010000000100000000200010003000000000
+0000000100080040006000c8000000200100010000000100000000200013002f00000000
+0000000100080040006000c8000000300100010000000100000000200006003c00000020
diff --git a/tests/cases/small/stripes.hex b/tests/cases/small/stripes.hex
index b95344e..ea81504 100644
--- a/tests/cases/small/stripes.hex
+++ b/tests/cases/small/stripes.hex
@@ -1,2 +1,2 @@
-000000010020004000200040000000010100018000000140000000300100000000000000
-000000010020004002c003800000003100f00120000001c0000000800100000000000000
+000000010020004000200040000000010100018000000140000000300100000000000020
+000000010020004002c003800000003100f00120000001c0000000800100000000000020
diff --git a/tests/cases/tallmesh/stripes.hex b/tests/cases/tallmesh/stripes.hex
index 012b6ee..017ecf3 100644
--- a/tests/cases/tallmesh/stripes.hex
+++ b/tests/cases/tallmesh/stripes.hex
@@ -1,2 +1,2 @@
-0000000100300040000001e0000000010100010000000100000000400100000000000000
-000000010030004002d00380000000010100010000000100000000400100000000000000
+0000000100300040000001e0000000010100010000000100000000400100000000000020
+000000010030004002d00380000000010100010000000100000000400100000000000020
diff --git a/tests/cases/victim_in_flight/stripes.hex b/tests/cases/victim_in_flight/stripes.hex
index 34a0692..751a679 100644
--- a/tests/cases/victim_in_flight/stripes.hex
+++ b/tests/cases/victim_in_flight/stripes.hex
@@ -1,2 +1,2 @@
-0000000100100040004000e0000000000100010000000100000000180100000000000000
-0000000100100040004000e0000000200100010000000100000000180100000000000000
+0000000100100040004000e0000000000100010000000100000000180100000000000020
+0000000100100040004000e0000000200100010000000100000000180100000000000020
diff --git a/tests/cases/widths/stripes.hex b/tests/cases/widths/stripes.hex
index 1fa9c38..5cbc422 100644
--- a/tests/cases/widths/stripes.hex
+++ b/tests/cases/widths/stripes.hex
@@ -1,4 +1,4 @@
-000000010010001000000000000000000100010000000100000000200100000000000000
+000000010010001000000000000000000100010000000100000000200100000000000020
 0000000100100100000001000000001001000110000001300000002000fe000200000000
-0000000100100010017001f0000000200120010000000100000000200100000000000000
+0000000100100010017001f0000000200120010000000100000000200100000000000020
 0000000100100100017000000000003001000140000000c00000002000fe000000000000
diff --git a/tests/cases/window/stripes.hex b/tests/cases/window/stripes.hex
index 0ea5ea1..1a7ac72 100644
--- a/tests/cases/window/stripes.hex
+++ b/tests/cases/window/stripes.hex
@@ -1,3 +1,3 @@
-000000010040004000a00040000000000100010000000100000000200100000000000000
-000000010040004000a00100000000000100010000000100000000200100000000000001
+000000010040004000a00040000000000100010000000100000000200100000000000020
+000000010040004000a00100000000000100010000000100000000200100000000000021
 000000010040010000a00400000000020100010000000100000000200100000000000001
