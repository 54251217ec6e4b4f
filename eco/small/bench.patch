diff -ru a/tb/gen_bench_cases.py b/tb/gen_bench_cases.py
--- a/tb/gen_bench_cases.py
+++ b/tb/gen_bench_cases.py
@@ -224,6 +224,43 @@
 
 
 # =============================================================================
+# Images of the small-image flag
+# =============================================================================
+
+# A lone seed ringed at distance 2 by own sums of -2,000, so that no
+# neighbour seeds, with boundary pixels beside it at the seed's window.
+# npix is one more than the count of boundary pixels.
+def lone_seed(name, boundary):
+    image = Image(name)
+    centre = model.pixel_index(16, 16)
+    start = model.first_start(model.WINDOW_POSITIONS) + 3
+    lit = [(centre, 1000)] + [(model.pixel_index(row, column), charge)
+                              for (row, column), charge in boundary]
+    for pixel, charge in lit:
+        for i in range(model.WINDOW_LENGTH):
+            image.samples[pixel][start + i] = charge // 4
+    ring = set()
+    for pixel in model.NEIGHBOURS[centre]:
+        ring.update(model.NEIGHBOURS[pixel])
+    ring -= set(model.NEIGHBOURS[centre]) | {centre}
+    for pixel in ring:
+        image.samples[pixel] = [-500] * model.SAMPLES
+    return image
+
+
+# The corner pixel's two neighbours seed on its charge alone, so npix is 3
+# with a single charged pixel (no spread): the flag follows npix, not the
+# image class.
+def small_images():
+    return [
+        lone_seed("small_one_pixel", []),
+        lone_seed("small_two_pixels", [((16, 17), 200)]),
+        lone_seed("small_three_pixels", [((16, 17), 200), ((15, 16), 320)]),
+        pulses("small_corner_three", [(0, 0)], 600),
+    ]
+
+
+# =============================================================================
 # Images of the saturation revision
 # =============================================================================
 
@@ -359,7 +396,8 @@
         "fabric_reset": (showers([3, 1]), THRESHOLDS[:6], "cross", True),
         "framing": (showers([4, 5, 6, 7]), THRESHOLDS[:1], "cross", False),
         "images": ([model_case(name) for name in IMAGE_CASES]
-                   + extreme_images() + faint_images(), THRESHOLDS[:1], "own", False),
+                   + extreme_images() + faint_images() + small_images(),
+                   THRESHOLDS[:1], "own", False),
         "thresholds": (showers([0, 1, 2, 3]), THRESHOLDS, "cross", True),
         "ahb": (showers([4, 5]), THRESHOLDS[:1], "cross", False),
         "stream": (showers(range(8)), THRESHOLDS[:6], "cross", False),
@@ -466,9 +504,9 @@
     for image in images:
         thresh = image.thresh if pairing == "own" else thresholds[0]
         record = model.decode_record(record_of(image, thresh, cache))
-        print("%-12s %-30s npix %4d seeds %4d size %7d flags %x"
+        print("%-12s %-30s npix %4d seeds %4d size %7d flags %x small %d"
               % (name, image.name, record["npix"], record["seeds"],
-                 record["size"], record["flags"]))
+                 record["size"], record["flags"], record["small"]))
 
 
 def main(argv=None):
diff -ru a/tb/ipe_tb_pkg.sv b/tb/ipe_tb_pkg.sv
--- a/tb/ipe_tb_pkg.sv
+++ b/tb/ipe_tb_pkg.sv
@@ -83,6 +83,18 @@
 
   localparam int CASE_WORDS = 1 << 19;
 
+  // A patched copy of the sources holds its own cases, written from its own
+  // model, so case paths are taken from the folder above this file.
+  function automatic string case_path(string path);
+    string here;
+    string tail;
+    here = `__FILE__;
+    tail = "tb/ipe_tb_pkg.sv";
+    if (here.len() <= tail.len() || here.substr(here.len() - tail.len(), here.len() - 1) != tail)
+      return path;
+    return {here.substr(0, here.len() - tail.len() - 1), path};
+  endfunction
+
   typedef struct {
     int           offset;
     logic [31:0]  seed;
@@ -113,12 +125,14 @@
     int image_count;
     int thresh_count;
     int record_count;
+    string file;
 
+    file = case_path(path);
     for (int i = 0; i < CASE_WORDS; i++)
       case_words[i] = '1;
-    $readmemh(path, case_words);
+    $readmemh(file, case_words);
     if (case_words[0] === '1 || $isunknown(case_words[0])) begin
-      fail("cases", $sformatf("cannot read %s", path));
+      fail("cases", $sformatf("cannot read %s", file));
       return 0;
     end
     image_count  = int'(case_words[0][15:0]);
@@ -156,11 +170,11 @@
     end
 
     if (case_words[position] !== 64'h454E_445F_4341_5345) begin
-      fail("cases", $sformatf("%s does not end where its count word says", path));
+      fail("cases", $sformatf("%s does not end where its count word says", file));
       return 0;
     end
     $display("NOTE %s: %0d images, %0d thresholds, %0d records from %s",
-             test_name, image_count, thresh_count, record_count, path);
+             test_name, image_count, thresh_count, record_count, file);
     return 1;
   endfunction
 
@@ -338,7 +352,8 @@
     `IPE_TB_FIELD("npix",           26,  16)
     `IPE_TB_FIELD("saturated",      37,  27)
     `IPE_TB_FIELD("flags",          41,  38)
-    `IPE_TB_FIELD("reserved0",      47,  42)
+    `IPE_TB_FIELD("small",          42,  42)
+    `IPE_TB_FIELD("reserved0",      47,  43)
     `IPE_TB_FIELD("mean_time",      63,  48)
     `IPE_TB_FIELD("size",           89,  64)
     `IPE_TB_FIELD("reserved1",      95,  90)
diff -ru a/tb/ipe_tb_record_checker.sv b/tb/ipe_tb_record_checker.sv
--- a/tb/ipe_tb_record_checker.sv
+++ b/tb/ipe_tb_record_checker.sv
@@ -75,6 +75,11 @@
                                current.number, current.image, current.cycle0, allowed,
                                record_diff(words, best_want)));
     end
+
+    // Small-image flag from word 0 alone
+    if (words[42] !== (words[26:16] < 11'd3))
+      fail("record", $sformatf("event %0d (image %0d, cycle 0 at %0d): small flag %b with npix %0d",
+                               current.number, current.image, current.cycle0, words[42], words[26:16]));
   endtask
 
   // -------------------------------------------------------------------------
