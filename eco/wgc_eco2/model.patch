--- a/model/wgc_model.py
+++ b/model/wgc_model.py
@@ -31,6 +31,14 @@
 BAND_EXPIRY_CYCLES = 64 * STRIP_CYCLES
 CLOSE = 256
 
+# Bucket edge and pixel, in the 1/8 pixel of point coordinates
+BUCKET = 256
+PIXEL = 8
+
+# CONFIG fields from bit 0 up, each a plain count: lanes, row slots in the band,
+# bucket columns, records a bucket holds, bucket edge in pixels
+CONFIG_WIDTHS = (4, 4, 8, 8, 8)
+
 KIND_WIDTH = 0
 KIND_GAP = 1
 KIND_FULL = 2
@@ -67,7 +75,7 @@
                      (word >> 40) & 0xFFFF, bool((word >> 56) & 1))
 
     def bucket(self):
-        return (self.x >> 8, self.y >> 8)
+        return (self.x // BUCKET, self.y // BUCKET)
 
 
 class Segment:
@@ -77,10 +85,10 @@
         self.count = count
 
     def column(self):
-        return self.first.x >> 8
+        return self.first.x // BUCKET
 
     def row(self):
-        return self.first.y >> 8
+        return self.first.y // BUCKET
 
     def record(self):
         return {
@@ -358,6 +366,19 @@
         return [self.counters[name] & 0xFFFF_FFFF for name in COUNTER_NAMES]
 
 
+def config_word(lanes):
+    """CONFIG of a build with the given number of distance lanes"""
+    sizes = (lanes, ROW_SLOTS, COLUMNS, BANKS, BUCKET // PIXEL)
+    word = 0
+    shift = 0
+    for size, width in zip(sizes, CONFIG_WIDTHS):
+        if not 0 < size < 1 << width:
+            raise ValueError(f"size {size} does not fit a {width}-bit field")
+        word |= size << shift
+        shift += width
+    return word
+
+
 def run(words, rule_sets):
     """Run a point stream with markers; the core is stopped at the end
 
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -15,7 +15,7 @@
 CASE_DIR = os.path.normpath(os.path.join(os.path.dirname(
     os.path.abspath(__file__)), "..", "tests", "cases"))
 LANES = 2
-BUCKET = 256
+BUCKET = model.BUCKET
 LINE_END = model.LINE_END
 
 
@@ -1141,6 +1141,13 @@
     write_case("sparse", list(SPARSE_RULES), words_of(points))
 
 
+# CONFIG as the model's sizes give it, for the bench's register test
+def config_case():
+    word = model.config_word(LANES)
+    write_file(os.path.join(CASE_DIR, "config.reg"), 1, hex_lines([word], 8))
+    print(f"config: {word:08X} with {LANES} lanes")
+
+
 def main():
     os.makedirs(CASE_DIR, exist_ok=True)
     print(f"writing cases to {CASE_DIR}")
@@ -1155,6 +1162,7 @@
     unchecked_case()
     dense_case()
     sparse_case()
+    config_case()
 
 
 if __name__ == "__main__":
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -207,6 +207,36 @@
 check("a start with no points leaves every counter 0",
       not any(checker.counter_values()) and len(checker.reports) == 1)
 
+# Sizes that CONFIG reports
+print("config: bucket grid, banks and the packed word")
+check("a bucket is 32 pixels on a side",
+      Point(model.BUCKET - 1, model.BUCKET - 1, 0, 1).bucket() == (0, 0)
+      and Point(model.BUCKET, model.BUCKET, 0, 1).bucket() == (1, 1)
+      and model.BUCKET // model.PIXEL == 32)
+check("the columns span the x range",
+      Point(0x7FFF, 0, 0, 1).bucket()[0] == model.COLUMNS - 1
+      and model.COLUMNS * model.BUCKET == 0x8000)
+points = []
+for index in range(model.BANKS + 1):
+    points += edge(2 + index, 2, 25, 0, 0x30 + index)
+check("a bucket holds one record for each slot bank",
+      counters(run(points[:-2]))["REFUSED"] == 0
+      and counters(run(points))["REFUSED"] == 1)
+word = model.config_word(2)
+fields = []
+for width in model.CONFIG_WIDTHS:
+    fields.append(word & ((1 << width) - 1))
+    word >>= width
+check("fields of two lanes", fields == [2, 4, 128, 8, 32])
+check("two lanes read 0x20088042", model.config_word(2) == 0x20088042)
+check("four lanes change the lowest field alone",
+      model.config_word(4) == 0x20088044)
+try:
+    model.config_word(16)
+    check("sixteen lanes do not fit", False)
+except ValueError:
+    check("sixteen lanes do not fit", True)
+
 # Workload at the lane limit
 print("workload: five facing candidates in every segment after the first strip")
 import gen_cases
