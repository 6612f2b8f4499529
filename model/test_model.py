#!/usr/bin/env python3
"""Reference model checks"""
import sys

sys.dont_write_bytecode = True

import wgc_model as model
from wgc_model import Point, Rules

RULES = Rules(width_min=48, gap_min=48, cutoff=64, chord_tol=4,
              facing_tol=16)

results = {"passed": 0, "failed": 0}


def check(name, condition):
    status = "passed" if condition else "FAILED"
    results["passed" if condition else "failed"] += 1
    print(f"  {status}: {name}")


def edge(x, y_top, y_bottom, normal, tag):
    """A straight vertical piece of two points, x and y in pixels"""
    return [Point(x * 8, y_top * 8, normal, tag),
            Point(x * 8, y_bottom * 8, normal, tag, last=True)]


def run(points, rules=RULES):
    return model.run([point.word() for point in points], [rules])


def counters(checker):
    return dict(zip(model.COUNTER_NAMES, checker.counter_values()))


# Report fields as (lowest bit, width) at each line width
REPORT_FIELDS = {
    4096: {"x": (0, 15), "y": (15, 16), "tag": (31, 16), "filed_tag": (47, 8),
           "distance": (55, 7), "kind": (62, 2)},
    8192: {"x": (0, 16), "y": (16, 16), "tag": (32, 16), "filed_tag": (48, 7),
           "distance": (55, 7), "kind": (62, 2)},
}[model.LINE_PIXELS]


def expected_report(x, y, tag, filed_tag, distance, kind):
    values = {"x": x, "y": y, "tag": tag, "filed_tag": filed_tag,
              "distance": distance, "kind": kind}
    word = 0
    for name, (low, width) in REPORT_FIELDS.items():
        word |= (values[name] & ((1 << width) - 1)) << low
    return word


# Width between the two edges of one conductor
print("width: edges 5 pixels apart, normals apart")
checker = run(edge(10, 2, 25, 128, 0x11) + edge(15, 2, 25, 0, 0x22))
check("one candidate", counters(checker)["CANDIDATES"] == 1)
check("one width violation", counters(checker)["WIDTH_VIOL"] == 1)
check("report word", checker.reports
      == [expected_report(120, 16, 0x22, 0x11, 40, model.KIND_WIDTH)])

# Width at the rule and one below
print("width: at the rule and one below")
at_rule = [Point(80, 16, 128, 1), Point(80, 200, 128, 1, last=True),
           Point(128, 16, 0, 2), Point(128, 200, 0, 2, last=True)]
check("48 not reported", run(at_rule).reports == [])
below = [Point(80, 16, 128, 1), Point(80, 200, 128, 1, last=True),
         Point(127, 16, 0, 2), Point(127, 200, 0, 2, last=True)]
check("47 reported", run(below).reports
      == [expected_report(127, 16, 2, 1, 47, model.KIND_WIDTH)])

# Gap with the normals swapped
print("gap: same edges, normals together")
checker = run(edge(10, 2, 25, 0, 0x11) + edge(15, 2, 25, 128, 0x22))
check("one gap violation", counters(checker)["GAP_VIOL"] == 1
      and counters(checker)["WIDTH_VIOL"] == 0)
check("report word", checker.reports
      == [expected_report(120, 16, 0x22, 0x11, 40, model.KIND_GAP)])

# Distance one above the cutoff
print("cutoff: 65 eighths apart")
wide = Rules(width_min=100, gap_min=100, cutoff=64, chord_tol=4,
             facing_tol=16)
near = [Point(80, 16, 128, 1), Point(80, 200, 128, 1, last=True),
        Point(144, 16, 0, 2), Point(144, 200, 0, 2, last=True)]
far = [Point(80, 16, 128, 1), Point(80, 200, 128, 1, last=True),
       Point(145, 16, 0, 2), Point(145, 200, 0, 2, last=True)]
checker = run(near, wide)
check("64 kept and reported", checker.reports
      == [expected_report(144, 16, 2, 1, 64, model.KIND_WIDTH)])
checker = run(far, wide)
check("65 dropped", checker.reports == []
      and counters(checker)["CANDIDATES"] == 1)

# One-point piece
print("one-point piece")
checker = run([Point(80, 16, 128, 1, last=True)]
              + edge(15, 2, 25, 0, 0x22))
check("dropped and not counted", counters(checker)["SEGMENTS"] == 1
      and counters(checker)["POINTS"] == 3)
check("not filed", counters(checker)["CANDIDATES"] == 0)

# Ninth segment in one bucket
print("refusal: nine segments in one bucket")
points = []
for index in range(8):
    points += edge(2 + index, 2, 25, 0, 0x30 + index)
points += edge(12, 2, 25, 128, 0x40)
points += edge(20, 2, 25, 128, 0x41)
checker = run(points)
values = counters(checker)
check("ninth and tenth refused", values["REFUSED"] == 2)
check("refused segments checked", values["CANDIDATES"] == 16
      and values["GAP_VIOL"] == 3)
check("unchecked report", expected_report(96, 16, 0x40, 0, 0,
                                          model.KIND_FULL) in checker.reports)
check("violation of the refused segment",
      expected_report(96, 16, 0x40, 0x37, 24, model.KIND_GAP)
      in checker.reports)

# Out of band
print("out of band: row 5 after row 7")
checker = run(edge(10, 7 * 32 + 2, 7 * 32 + 25, 0, 1)
              + edge(12, 5 * 32 + 2, 5 * 32 + 25, 128, 2))
values = counters(checker)
check("counted", values["OUT_OF_BAND"] == 1 and values["CANDIDATES"] == 0)
check("unchecked report", checker.reports
      == [expected_report(96, (5 * 32 + 2) * 8, 2, 0, 0,
                          model.KIND_OUT_OF_BAND)])
checker = run(edge(10, 7 * 32 + 2, 7 * 32 + 25, 0, 1)
              + edge(12, 6 * 32 + 2, 6 * 32 + 25, 128, 2))
check("row R-1 is in band", counters(checker)["OUT_OF_BAND"] == 0
      and counters(checker)["CANDIDATES"] == 1)

# Entering rows are cleared
print("band: a jump of three rows clears the slots that enter")
checker = run(edge(10, 2 * 32 + 2, 2 * 32 + 25, 128, 1)
              + edge(40, 3 * 32 + 2, 3 * 32 + 25, 128, 2)
              + edge(15, 6 * 32 + 2, 6 * 32 + 25, 0, 3))
check("record of row 2 not read in row 6",
      counters(checker)["CANDIDATES"] == 0 and checker.reports == [])

# Blank stretches
# Segment A in row 20, then the pairs after 127 and 255 blank strips, in the
# rules of the band's own inputs
print("band: blank stretches of 127 and 255 strips")
BLANK_RULES = Rules(width_min=64, gap_min=64, cutoff=128, chord_tol=4,
                    facing_tol=16)
segment_a = [Point(7780, 5220, 64, 1), Point(7840, 5220, 64, 1, last=True)]
segment_b1 = [Point(7780, 37988, 64, 2), Point(7840, 37988, 64, 2, last=True)]
segment_b2 = [Point(7780, 37993, 192, 3),
              Point(7840, 37993, 192, 3, last=True)]
segment_b = [Point(7780, 5225, 192, 4), Point(7840, 5225, 192, 4, last=True)]


def blank_run(parts, rules=BLANK_RULES):
    words = []
    for part in parts:
        if isinstance(part, int):
            words.append(model.blank_word(part))
        else:
            words += [point.word() for point in part]
    return model.run(words, [rules])


checker = blank_run([segment_a, 127 * model.STRIP_CYCLES, segment_b1,
                     segment_b2])
values = counters(checker)
check("rows 148 after 127 blank strips are checked",
      values["OUT_OF_BAND"] == 0 and values["GAP_VIOL"] == 1)
check("gap of B2 against B1 at distance 5", checker.reports
      == [expected_report(7780, 37993, 3, 2, 5, model.KIND_GAP)])
checker = blank_run([segment_a, 255 * model.STRIP_CYCLES, segment_b])
check("row 20 after 255 blank strips reads no record of A",
      checker.reports == [] and counters(checker)["CANDIDATES"] == 0)
checker = blank_run([segment_a, 63 * model.STRIP_CYCLES, segment_b])
check("row 20 after 63 strips' time still reads A",
      checker.reports == [expected_report(7780, 5225, 4, 1, 5,
                                          model.KIND_GAP)])
checker = blank_run([segment_a, 63 * model.STRIP_CYCLES,
                     [Point(7780, 5220 - 2 * 256, 192, 5),
                      Point(7840, 5220 - 2 * 256, 192, 5, last=True)]])
check("row 18 after 63 strips' time is out of band",
      counters(checker)["OUT_OF_BAND"] == 1)
checker = blank_run([segment_a, 65 * model.STRIP_CYCLES,
                     [Point(7780, 5220 - 2 * 256, 192, 5),
                      Point(7840, 5220 - 2 * 256, 192, 5, last=True)]])
check("row 18 after 65 strips' time starts the band",
      counters(checker)["OUT_OF_BAND"] == 0 and checker.reports == [])
try:
    blank_run([segment_a, model.BAND_EXPIRY_CYCLES - 1, segment_b])
    check("a stretch at the expiry has no single outcome", False)
except ValueError:
    check("a stretch at the expiry has no single outcome", True)
check("a blank word is no point and no marker",
      model.is_blank(model.blank_word(1))
      and not model.is_blank(model.MARKER)
      and not model.is_blank(segment_a[1].word()))

# Y wrap from row 255 to row 0
print("y wrap: a pair across the end of the y range")
upper = [Point(800, 0xFFF0, 64, 5), Point(900, 0xFFF0, 64, 5, last=True)]
lower = [Point(810, 0x0010, 192, 6), Point(890, 0x0010, 192, 6, last=True)]
checker = run(upper + lower)
values = counters(checker)
check("no out of band", values["OUT_OF_BAND"] == 0)
check("gap across the wrap", checker.reports
      == [expected_report(810, 0x10, 6, 5, 32, model.KIND_GAP)])

# Cone boundary
print("fitter: cone boundary, bucket edge and length")
on_edge = [Point(0, 0, 0, 7), Point(0, 80, 0, 7), Point(4, 160, 0, 7),
           Point(12, 240, 0, 7), Point(12, 250, 0, 7, last=True)]
check("point on the cone edge joins", counters(run(on_edge))["SEGMENTS"] == 1)
beyond = [Point(0, 0, 0, 7), Point(0, 80, 0, 7), Point(4, 160, 0, 7),
          Point(13, 240, 0, 7), Point(13, 250, 0, 7, last=True)]
check("point beyond it closes", counters(run(beyond))["SEGMENTS"] == 2)

# Cone narrowed by an earlier point
print("fitter: a bound of an earlier point outlives a later point's cone")
bounded = [Point(20, 2, 64, 10), Point(20, 62, 64, 10), Point(28, 122, 64, 10),
           Point(40, 242, 64, 10), Point(40, 244, 64, 10, last=True)]
fourth = model.offset_vector(bounded[3], bounded[0])
third = model.point_bounds(model.offset_vector(bounded[2], bounded[0]),
                           RULES.chord_tol)
check("fourth point inside the third point's own cone",
      model.inside_cone(third, fourth))
check("fourth point closes the narrowed cone",
      counters(run(bounded))["SEGMENTS"] == 2)

# Bucket edge
crossing = [Point(16, 200, 0, 8), Point(16, 255, 0, 8), Point(16, 256, 0, 8),
            Point(16, 300, 0, 8, last=True)]
check("row edge splits the piece", counters(run(crossing))["SEGMENTS"] == 2)

# Length limit
short = [Point(0, 0, 32, 9), Point(142, 213, 32, 9), Point(142, 213, 32, 9)]
checker = run(short)
check("no closing below 32 pixels", checker.log[0]["segment"].count == 3)
long = [Point(0, 0, 32, 9), Point(32, 254, 32, 9), Point(32, 254, 32, 9)]
checker = run(long)
check("closing at 32 pixels", checker.log[0]["segment"].count == 2
      and counters(checker)["SEGMENTS"] == 1)

# Workload at the lane limit
print("workload: five facing candidates in every segment after the first strip")
import gen_cases
checker = model.run(gen_cases.group_points(gen_cases.WORKLOAD_UNITS,
                                           gen_cases.GROUP_HEIGHT),
                    [gen_cases.WORKLOAD_RULES])
first_strip = [entry for entry in checker.log
               if entry["row"] == gen_cases.WORKLOAD_ROW + 1]
rest = checker.log[len(first_strip):]
check("first strip sent first", all(entry["row"] == gen_cases.WORKLOAD_ROW + 1
                                    for entry in checker.log[:len(first_strip)]))
check("first strip within the first tenth, before the measured window",
      len(first_strip) < len(checker.log) // 10)
check("five in every later segment",
      all(len(entry["candidates"]) == 5 for entry in rest))
check("width and gap reports", {word >> 62 for word in checker.reports}
      == {model.KIND_WIDTH, model.KIND_GAP})

# Line width
print(f"line: {model.LINE_PIXELS} pixels, columns 0 and the last")
LAST = {4096: 127, 8192: 255}[model.LINE_PIXELS]
LINE_END = {4096: 0x7FFF, 8192: 0xFFFF}[model.LINE_PIXELS]
check("bucket columns and line end",
      model.COLUMNS == LAST + 1 and model.LINE_END == LINE_END)
point = Point.from_word(Point(LINE_END, 0xFFFF, 0xFF, 0xFFFF, True).word())
check("x at the line end read back in the last column",
      point.x == LINE_END and point.bucket() == (LAST, 255))
check("bit 15 of a point is x at 8,192 pixels and ignored at 4,096",
      Point.from_word(0x8123).x
      == {4096: 0x0123, 8192: 0x8123}[model.LINE_PIXELS])

# Report layout, one field at a time
ones = {"x": LINE_END, "y": 0xFFFF, "tag": 0xFFFF, "filed_tag": 0xFFFF,
        "distance": 127, "kind": 3}
for name, (low, width) in REPORT_FIELDS.items():
    values = dict.fromkeys(ones, 0)
    values[name] = ones[name]
    first = Point(values["x"], values["y"], 0, values["tag"])
    segment = model.Segment(first, first, 2)
    word = model.report_word(segment, values["kind"], values["filed_tag"],
                             values["distance"])
    check(f"report {name} in bits {low + width - 1}:{low}",
          word == ((1 << width) - 1) << low)

# Facing edges at the two line ends, only neighbors if the columns wrapped
line_ends = [Point(0, 16, 128, 1), Point(0, 200, 128, 1, last=True),
             Point(LINE_END - 15, 16, 0, 2),
             Point(LINE_END - 15, 200, 0, 2, last=True)]
check("columns 0 and the last do not read each other",
      counters(run(line_ends))["CANDIDATES"] == 0
      and counters(run(line_ends[2:] + line_ends[:2]))["CANDIDATES"] == 0)
inner = [Point(LAST * 256 - 20, 16, 128, 1),
         Point(LAST * 256 - 20, 200, 128, 1, last=True),
         Point(LAST * 256 + 12, 16, 0, 2),
         Point(LAST * 256 + 12, 200, 0, 2, last=True)]
checker = run(inner)
check("the last column reads the column before it",
      checker.log[1]["candidates"] == [((-1, 0), 1)]
      and checker.reports == [expected_report(LAST * 256 + 12, 16, 2, 1, 32,
                                              model.KIND_WIDTH)])

# Upper half of an 8,192-pixel line
if model.LINE_PIXELS == 8192:
    print("line: x from 4,096 pixels up")
    middle = [Point(0x8000 - 20, 16, 128, 0x181),
              Point(0x8000 - 20, 200, 128, 0x181, last=True),
              Point(0x8000 + 12, 16, 0, 0x182),
              Point(0x8000 + 12, 200, 0, 0x182, last=True)]
    checker = run(middle)
    check("column 128 reads column 127",
          checker.log[1]["column"] == 128
          and checker.log[1]["candidates"] == [((-1, 0), 0x181)])
    check("report x from 0x8000 and the filed tag's low 7 bits",
          checker.reports == [0x8000 + 12 | 16 << 16 | 0x182 << 32
                              | 0x01 << 48 | 32 << 55])
    aliases = [Point(20 * 256 + 100, 16, 128, 1),
               Point(20 * 256 + 100, 200, 128, 1, last=True),
               Point(148 * 256 + 120, 16, 0, 2),
               Point(148 * 256 + 120, 200, 0, 2, last=True)]
    check("columns 20 and 148 are apart",
          counters(run(aliases))["CANDIDATES"] == 0)

    # Bait in column 200, then a probe in its row slot after the band moved
    bait = edge(6412, 2 * 32 + 2, 2 * 32 + 25, 128, 1)
    filler = []
    for row in (3, 4, 5):
        filler += edge(40, row * 32 + 2, row * 32 + 25, 0, 0x10 + row)
    probe = edge(6417, 6 * 32 + 2, 6 * 32 + 25, 0, 2)
    near = edge(6417, 3 * 32 + 2, 3 * 32 + 25, 0, 2)
    check("bait in column 200 read from the next row",
          counters(run(bait + near))["CANDIDATES"] == 1)
    checker = run(bait + filler + probe)
    check("band advance clears column 200 of the recycled row",
          counters(checker)["CANDIDATES"] == 0 and checker.reports == [])

print(f"{results['passed']} passed, {results['failed']} failed")
sys.exit(1 if results["failed"] else 0)
