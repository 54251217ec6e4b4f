diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -61,7 +61,7 @@
     ],
     "inc": [],
     "data": [
-      "tests/cases/bench/*.hex"
+      "tests/cases/bench_saturation/*.hex"
     ],
     "seconds": 3,
     "timescale": "1ns/1ps",
@@ -74,7 +74,9 @@
       "+test=thresholds",
       "+test=ahb",
       "+test=stream +seed=1",
-      "+test=stream +seed=2"
+      "+test=stream +seed=2",
+      "+test=saturation",
+      "+test=stream +seed=3 +cases=stream_saturation"
     ]
   },
   "spec": "doc/specification.rst",
diff -ru a/tb/ipe_tb.sv b/tb/ipe_tb.sv
--- a/tb/ipe_tb.sv
+++ b/tb/ipe_tb.sv
@@ -966,7 +966,7 @@
     case_set = test_name;
     void'($value$plusargs("cases=%s", case_set));
     $display("NOTE %s: clk %0.3f ns, hclk %0.3f ns", test_name, period_ns, hclk_period_ns);
-    if (!load_cases({"tests/cases/bench/", case_set, ".hex"})) begin
+    if (!load_cases({"tests/cases/bench_saturation/", case_set, ".hex"})) begin
       $display("BENCH FAIL %s: no case file", test_name);
       $finish;
     end
@@ -978,6 +978,7 @@
       "fabric_reset": test_fabric_reset();
       "framing":      test_framing();
       "images":       test_images();
+      "saturation":   test_images();
       "thresholds":   test_thresholds();
       "ahb":          test_ahb();
       "stream":       test_stream();
diff -ru a/tb/ipe_tb_pkg.sv b/tb/ipe_tb_pkg.sv
--- a/tb/ipe_tb_pkg.sv
+++ b/tb/ipe_tb_pkg.sv
@@ -106,6 +106,7 @@
   record_t     records[$];
   logic [63:0] image_words [0:EVENT_WORDS-1];
   int          image_built = -1;
+  int          image_saturated[$];
 
   // File layout: a count word, the thresholds, the images and the records
   function automatic bit load_cases(string path);
@@ -142,6 +143,7 @@
       image.checksum  = case_words[position + 2];
       image.offset    = position + 3;
       images.push_back(image);
+      image_saturated.push_back(-1);
       position += 3 + image.entries;
     end
 
@@ -227,9 +229,26 @@
       checksum = checksum + image_words[k] * 64'(k + 1);
     if (checksum !== image.checksum)
       fail("cases", $sformatf("image %0d checksum %h, case file has %h", index, checksum, image.checksum));
+    image_saturated[index] = count_saturated();
     image_built = index;
   endfunction
 
+  // Pixels with any sample at full scale (+2,047), from the sample words
+  function automatic int count_saturated();
+    logic [191:0] vector;
+    int           count;
+    count = 0;
+    for (int pixel = 0; pixel < 1024; pixel++) begin
+      vector = {image_words[3 * pixel + 2], image_words[3 * pixel + 1], image_words[3 * pixel]};
+      for (int sample = 0; sample < 16; sample++)
+        if (vector[12 * sample +: 12] == 12'h7FF) begin
+          count++;
+          break;
+        end
+    end
+    return count;
+  endfunction
+
   function automatic int find_record(int image, logic [31:0] thresh);
     for (int i = 0; i < records.size(); i++)
       if (records[i].image == image && records[i].thresh == thresh)
diff -ru a/tb/ipe_tb_record_checker.sv b/tb/ipe_tb_record_checker.sv
--- a/tb/ipe_tb_record_checker.sv
+++ b/tb/ipe_tb_record_checker.sv
@@ -43,6 +43,13 @@
 
     if (!current_valid)
       return;
+
+    // Saturated pixels of the whole image, whatever the threshold word
+    if (image_saturated[current.image] >= 0 && int'(words[37:27]) != image_saturated[current.image])
+      fail("record", $sformatf("event %0d (image %0d, cycle 0 at %0d): saturated count %0d, the image has %0d",
+                               current.number, current.image, current.cycle0, words[37:27],
+                               image_saturated[current.image]));
+
     thresh_window(current.time0);
     matched = 0;
     best = -1;
