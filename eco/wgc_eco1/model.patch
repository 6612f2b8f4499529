--- a/model/wgc_model.py
+++ b/model/wgc_model.py
@@ -205,7 +205,6 @@
 class Checker:
     def __init__(self, rules):
         self.rules = rules
-        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
         self.reports = []
         self.log = []
         self.valid = [False] * (ROW_SLOTS * COLUMNS)
@@ -216,9 +215,11 @@
 
     # Start and stop
     def start(self, rules):
+        """Copy the rules, restart the band and clear the counters"""
         self.rules = rules
         self.band_started = False
         self.newest_row = 0
+        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
 
     def stop(self):
         if self.open:
@@ -358,17 +359,26 @@
 
 
 def run(words, rule_sets):
-    """Run a point stream with markers; the core is stopped at the end"""
+    """Run a point stream with markers; the core is stopped at the end
+
+    Each marker stops the core, which closes the open segment in the image
+    before it, and starts it again with the next rule set. The counters of
+    the checker returned are those of the last image, image_counters holds
+    those of every image, and its reports are those of all images.
+    """
     checker = Checker(rule_sets[0])
+    checker.image_counters = []
     next_set = 1
     for word in words:
         if word == MARKER:
             checker.stop()
+            checker.image_counters.append(checker.counter_values())
             checker.start(rule_sets[next_set])
             next_set += 1
         elif is_blank(word):
             checker.wait(word & 0xFFFF_FFFF)
         else:
             checker.take_point(Point.from_word(word))
     checker.stop()
+    checker.image_counters.append(checker.counter_values())
     return checker
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -103,16 +103,29 @@
     counters = checker.counter_values()
     write_file(base + ".cnt", len(counters), hex_lines(counters, 8))
 
-    # Print the summary
-    values = dict(zip(model.COUNTER_NAMES, counters))
+    # Write each image's counters where a stream has several images
+    if len(checker.image_counters) > 1:
+        images = [value for image in checker.image_counters for value in image]
+        write_file(base + ".img", len(images), hex_lines(images, 8))
+
+    # Print the summary of the whole stream
     kinds = collections.Counter(word >> 62 for word in checker.reports)
     markers = words.count(MARKER)
-    cycles = expected_cycles(checker, values["POINTS"]) + 40 * (markers + 1)
-    print(f"{name}: {values['POINTS']} points, {values['SEGMENTS']} segments, "
-          f"{values['CANDIDATES']} candidates, {len(checker.reports)} reports "
+    points = len(words) - markers
+    candidates = sum(len(entry["candidates"]) for entry in checker.log)
+    cycles = expected_cycles(checker, points) + 40 * (markers + 1)
+    print(f"{name}: {points} points, {len(checker.log)} segments, "
+          f"{candidates} candidates, {len(checker.reports)} reports "
           f"(width {kinds[0]}, gap {kinds[1]}, full {kinds[2]}, "
           f"out of band {kinds[3]}), {markers} markers, "
           f"about {cycles} cycles")
+
+    # The counters count the last image alone, since each start clears them
+    if markers:
+        values = dict(zip(model.COUNTER_NAMES, counters))
+        print(f"  counters of the last image: {values['POINTS']} points, "
+              f"{values['SEGMENTS']} segments, "
+              f"{values['CANDIDATES']} candidates")
     return checker
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -185,6 +185,28 @@
 check("closing at 32 pixels", checker.log[0]["segment"].count == 2
       and counters(checker)["SEGMENTS"] == 1)
 
+# Counters of one image
+print("start: each start clears the counters")
+image_one = (edge(10, 2, 25, 128, 0x11) + edge(15, 2, 25, 0, 0x22)
+             + [Point(200, 16, 0, 0x33), Point(200, 150, 0, 0x33)])
+image_two = edge(40, 2, 25, 0, 0x44) + edge(44, 2, 25, 128, 0x55)
+words = ([point.word() for point in image_one] + [model.MARKER]
+         + [point.word() for point in image_two])
+checker = model.run(words, [RULES, RULES])
+alone_one = run(image_one)
+alone_two = run(image_two)
+check("the stop at the marker closes the open piece in the first image",
+      len(checker.log) == 5 and counters(alone_one)["SEGMENTS"] == 3)
+check("counters of the second image alone",
+      counters(checker) == counters(alone_two)
+      and counters(checker)["POINTS"] == 4)
+check("reports of both images", checker.reports
+      == alone_one.reports + alone_two.reports)
+checker = model.run([point.word() for point in image_one] + [model.MARKER],
+                    [RULES, RULES])
+check("a start with no points leaves every counter 0",
+      not any(checker.counter_values()) and len(checker.reports) == 1)
+
 # Workload at the lane limit
 print("workload: five facing candidates in every segment after the first strip")
 import gen_cases
