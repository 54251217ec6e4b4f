diff -ru a/model/ipe_model.py b/model/ipe_model.py
--- a/model/ipe_model.py
+++ b/model/ipe_model.py
@@ -489,10 +489,12 @@
     check(fits_unsigned(saturated, 11), "saturated count wider than 11 bits")
     check(fits_unsigned(seeds, 11), "seed count wider than 11 bits")
     check(fits_unsigned(fields["size"], 26), "size wider than 26 bits")
+    small = int(npix < 3)
     word0 = ((event_number & 0xFFFF)
              | npix << 16
              | saturated << 27
              | flags << 38
+             | small << 42
              | fields["mean_time"] << 48)
     word1 = (fields["size"]
              | fields["cog_x"] << 32
@@ -515,7 +517,8 @@
         "npix": (word0 >> 16) & 0x7FF,
         "saturated": (word0 >> 27) & 0x7FF,
         "flags": (word0 >> 38) & 0xF,
-        "reserved0": (word0 >> 42) & 0x3F,
+        "small": (word0 >> 42) & 1,
+        "reserved0": (word0 >> 43) & 0x1F,
         "mean_time": (word0 >> 48) & 0xFFFF,
         "size": word1 & 0x3FF_FFFF,
         "reserved1": (word1 >> 26) & 0x3F,
