#!/usr/bin/env python3
"""Reference model of wgc"""
import os

from gen_trig import cos_table, sin_table

MARKER = 0xFFFF_FFFF_FFFF_FFFF

# Blank stretch in a point stream: no point for the clk_core cycles in the
# word's low 32 bits
BLANK = 0xFFFF_FFFF_0000_0000

# Line width from the build setting
LINE_PIXELS = int(os.environ.get("WGC_LINE_PIXELS", "4096"))
if LINE_PIXELS not in (4096, 8192):
    raise ValueError(f"WGC_LINE_PIXELS is {LINE_PIXELS}, not 4096 or 8192")

# Coordinate width and bucket columns
X_BITS = (LINE_PIXELS * 8 - 1).bit_length()
LINE_END = (1 << X_BITS) - 1
COLUMNS = LINE_PIXELS // 32
ROW_SLOTS = 4
BANKS = 8
LENGTH_LIMIT = 65536

# A strip of 32 lines takes LINE_PIXELS * 8 clk_core cycles to scan at four
# pixels a cycle. The band empties after 64 strips' time with no segment to
# file. A stretch within CLOSE cycles of that has no single outcome, since the
# writer's wait and the stretch at the ports differ by a few cycles.
STRIP_CYCLES = LINE_PIXELS * 8
BAND_EXPIRY_CYCLES = 64 * STRIP_CYCLES
CLOSE = 256

KIND_WIDTH = 0
KIND_GAP = 1
KIND_FULL = 2
KIND_OUT_OF_BAND = 3

COUNTER_NAMES = ("POINTS", "SEGMENTS", "CANDIDATES", "WIDTH_VIOL",
                 "GAP_VIOL", "REFUSED", "OUT_OF_BAND")

# Column and row offsets in read order
NEIGHBORHOOD = ((0, 0), (-1, -1), (0, -1), (1, -1), (-1, 0), (1, 0),
                (-1, 1), (0, 1), (1, 1))

COS = [cos_table(angle) for angle in range(256)]
SIN = [sin_table(angle) for angle in range(256)]


def blank_word(cycles):
    if not 0 < cycles < 1 << 32:
        raise ValueError(f"a blank stretch of {cycles} cycles does not fit")
    return BLANK | cycles


def is_blank(word):
    return word != MARKER and word >> 32 == BLANK >> 32


class Rules:
    def __init__(self, width_min, gap_min, cutoff, chord_tol, facing_tol):
        self.width_min = width_min
        self.gap_min = gap_min
        self.cutoff = cutoff
        self.chord_tol = chord_tol
        self.facing_tol = facing_tol

    def words(self):
        return [self.width_min, self.gap_min, self.cutoff, self.chord_tol,
                self.facing_tol]


class Point:
    def __init__(self, x, y, normal, tag, last=False):
        self.x = x
        self.y = y
        self.normal = normal
        self.tag = tag
        self.last = last

    def word(self):
        return (self.x | self.y << 16 | self.normal << 32 | self.tag << 40
                | int(self.last) << 56)

    @staticmethod
    def from_word(word):
        x = word & LINE_END
        return Point(x, (word >> 16) & 0xFFFF, (word >> 32) & 0xFF,
                     (word >> 40) & 0xFFFF, bool((word >> 56) & 1))

    def bucket(self):
        return (self.x >> 8, self.y >> 8)


class Segment:
    def __init__(self, first, end, count):
        self.first = first
        self.end = end
        self.count = count

    def column(self):
        return self.first.x >> 8

    def row(self):
        return self.first.y >> 8

    def record(self):
        return {
            "ax": self.first.x & 0xFF,
            "ay": self.first.y & 0xFF,
            "bx": self.end.x & 0xFF,
            "by": self.end.y & 0xFF,
            "normal": self.first.normal,
            "tag": self.first.tag,
        }


def cross(u, w):
    return u[0] * w[1] - u[1] * w[0]


def signed8(value):
    value &= 0xFF
    return value - 256 if value >= 128 else value


def offset_vector(point, first):
    return ((point.x & 0xFF) - (first.x & 0xFF),
            (point.y & 0xFF) - (first.y & 0xFF))


def point_bounds(vector, tolerance):
    if abs(vector[0]) >= abs(vector[1]):
        offset = (0, tolerance)
    else:
        offset = (tolerance, 0)
    below = (vector[0] - offset[0], vector[1] - offset[1])
    above = (vector[0] + offset[0], vector[1] + offset[1])
    if cross(below, above) >= 0:
        return below, above
    return above, below


def inside_cone(cone, vector):
    low, high = cone
    return cross(low, vector) >= 0 and cross(vector, high) >= 0


def narrow_cone(cone, vector, tolerance):
    low_point, high_point = point_bounds(vector, tolerance)
    if cone is None:
        return (low_point, high_point)
    low, high = cone
    if cross(low, low_point) > 0:
        low = low_point
    if cross(high_point, high) > 0:
        high = high_point
    return (low, high)


def facing(normal_new, normal_filed, tolerance):
    return abs(signed8(normal_new - normal_filed - 128)) <= tolerance


def endpoint_distance(point, start, end, normal):
    dx = point[0] - start[0]
    dy = point[1] - start[1]
    ex = end[0] - start[0]
    ey = end[1] - start[1]
    normal_offset = COS[normal] * dx + SIN[normal] * dy
    along = -SIN[normal] * dx + COS[normal] * dy
    length = -SIN[normal] * ex + COS[normal] * ey
    valid = (0 <= along <= length) or (length <= along <= 0)
    return abs(normal_offset) >> 7, valid


def measure_pair(segment, record, column_offset, row_offset):
    """Return (kind, distance) of a pair, or (kind, None) with no valid test"""
    new_a = (segment.first.x & 0xFF, segment.first.y & 0xFF)
    new_b = (segment.end.x & 0xFF, segment.end.y & 0xFF)
    filed_a = (record["ax"] + 256 * column_offset,
               record["ay"] + 256 * row_offset)
    filed_b = (record["bx"] + 256 * column_offset,
               record["by"] + 256 * row_offset)
    new_normal = segment.first.normal
    filed_normal = record["normal"]

    # Pick the rule from the side of the filed segment
    middle_x = filed_a[0] + filed_b[0] - new_a[0] - new_b[0]
    middle_y = filed_a[1] + filed_b[1] - new_a[1] - new_b[1]
    toward = COS[new_normal] * middle_x + SIN[new_normal] * middle_y
    kind = KIND_GAP if toward > 0 else KIND_WIDTH

    # Take the smallest valid endpoint test
    tests = (
        endpoint_distance(new_a, filed_a, filed_b, filed_normal),
        endpoint_distance(new_b, filed_a, filed_b, filed_normal),
        endpoint_distance(filed_a, new_a, new_b, new_normal),
        endpoint_distance(filed_b, new_a, new_b, new_normal),
    )
    distances = [distance for distance, valid in tests if valid]
    if not distances:
        return kind, None
    return kind, min(distances)


# Report fields above x
#
# The filed tag keeps only the low bits that fit below the distance, 8 at
# 4,096 pixels and 7 at 8,192.
Y_SHIFT = X_BITS
TAG_SHIFT = Y_SHIFT + 16
FILED_TAG_SHIFT = TAG_SHIFT + 16
DISTANCE_SHIFT = 55
FILED_TAG_MASK = (1 << (DISTANCE_SHIFT - FILED_TAG_SHIFT)) - 1


def report_word(segment, kind, filed_tag=0, distance=0):
    return (segment.first.x
            | segment.first.y << Y_SHIFT
            | segment.first.tag << TAG_SHIFT
            | (filed_tag & FILED_TAG_MASK) << FILED_TAG_SHIFT
            | distance << DISTANCE_SHIFT
            | kind << 62)


class Checker:
    def __init__(self, rules):
        self.rules = rules
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.reports = []
        self.log = []
        self.valid = [False] * (ROW_SLOTS * COLUMNS)
        self.occupancy = [0] * (ROW_SLOTS * COLUMNS)
        self.banks = [[None] * (ROW_SLOTS * COLUMNS) for _ in range(BANKS)]
        self.open = False
        self.start(rules)

    # Start and stop
    def start(self, rules):
        self.rules = rules
        self.band_started = False
        self.newest_row = 0

    def stop(self):
        if self.open:
            self.close_segment()

    def wait(self, cycles):
        """No point for cycles; the band empties after 64 strips' time"""
        if abs(cycles - BAND_EXPIRY_CYCLES) < CLOSE:
            raise ValueError(f"a blank stretch of {cycles} cycles is within "
                             f"{CLOSE} of the band's {BAND_EXPIRY_CYCLES}")
        if cycles >= BAND_EXPIRY_CYCLES:
            self.band_started = False

    # Fitter
    def take_point(self, point):
        self.counters["POINTS"] += 1
        if self.open:
            first = self.first
            vector = offset_vector(point, first)
            if (point.tag != first.tag
                    or point.bucket() != first.bucket()
                    or (self.cone is not None
                        and not inside_cone(self.cone, vector))):
                self.close_segment()

        if not self.open:
            self.open = True
            self.first = point
            self.end = point
            self.count = 1
            self.cone = None
        else:
            vector = offset_vector(point, self.first)
            self.end = point
            self.count += 1
            if vector != (0, 0):
                self.cone = narrow_cone(self.cone, vector,
                                        self.rules.chord_tol)

        span = offset_vector(self.end, self.first)
        if point.last or span[0] ** 2 + span[1] ** 2 >= LENGTH_LIMIT:
            self.close_segment()

    def close_segment(self):
        self.open = False
        if self.count < 2:
            return
        self.counters["SEGMENTS"] += 1
        self.handle_segment(Segment(self.first, self.end, self.count))

    # Band
    def band_step(self, row):
        """Move the band for a segment in row; False when out of band"""
        if not self.band_started:
            self.band_started = True
            self.newest_row = row
            self.valid = [False] * (ROW_SLOTS * COLUMNS)
            return True
        distance = signed8(row - self.newest_row)
        if distance in (-1, 0):
            return True
        if distance < -1:
            return False
        for step in range(2, 2 + min(distance, ROW_SLOTS)):
            slot = (self.newest_row + step) % ROW_SLOTS
            for column in range(COLUMNS):
                self.valid[slot * COLUMNS + column] = False
        self.newest_row = row
        return True

    # Segment queue to reporter
    def handle_segment(self, segment):
        entry = {"segment": segment, "row": segment.row(),
                 "column": segment.column(), "candidates": [],
                 "outcome": "filed"}
        self.log.append(entry)
        if not self.band_step(segment.row()):
            entry["outcome"] = "out_of_band"
            self.counters["OUT_OF_BAND"] += 1
            self.reports.append(report_word(segment, KIND_OUT_OF_BAND))
            return

        home_count, candidates = self.read_neighborhood(segment)
        entry["candidates"] = [(offset, record["tag"])
                               for record, offset in candidates]
        for record, (column_offset, row_offset) in candidates:
            self.check_pair(segment, record, column_offset, row_offset)

        if home_count >= BANKS:
            entry["outcome"] = "refused"
            self.counters["REFUSED"] += 1
            self.reports.append(report_word(segment, KIND_FULL))
            return
        self.file_record(segment, home_count)

    # Query and facing test
    def read_neighborhood(self, segment):
        column = segment.column()
        row = segment.row()
        home_count = 0
        candidates = []
        for column_offset, row_offset in NEIGHBORHOOD:
            neighbor_column = column + column_offset
            if not 0 <= neighbor_column < COLUMNS:
                continue
            neighbor_row = (row + row_offset) & 0xFF
            address = (neighbor_row % ROW_SLOTS) * COLUMNS + neighbor_column
            count = self.occupancy[address] if self.valid[address] else 0
            if (column_offset, row_offset) == (0, 0):
                home_count = count
            for bank in range(count):
                record = self.banks[bank][address]
                if facing(segment.first.normal, record["normal"],
                          self.rules.facing_tol):
                    self.counters["CANDIDATES"] += 1
                    candidates.append((record, (column_offset, row_offset)))
        return home_count, candidates

    # Bucket writer
    def file_record(self, segment, home_count):
        address = (segment.row() % ROW_SLOTS) * COLUMNS + segment.column()
        self.banks[home_count][address] = segment.record()
        self.occupancy[address] = home_count + 1
        self.valid[address] = True

    # Distance lane and reporter
    def check_pair(self, segment, record, column_offset, row_offset):
        kind, distance = measure_pair(segment, record, column_offset,
                                      row_offset)
        if distance is None or distance > self.rules.cutoff:
            return
        if kind == KIND_GAP:
            limit = self.rules.gap_min
            counter = "GAP_VIOL"
        else:
            limit = self.rules.width_min
            counter = "WIDTH_VIOL"
        if distance < limit:
            self.counters[counter] += 1
            self.reports.append(report_word(segment, kind, record["tag"],
                                            distance))

    def counter_values(self):
        return [self.counters[name] & 0xFFFF_FFFF for name in COUNTER_NAMES]


def run(words, rule_sets):
    """Run a point stream with markers; the core is stopped at the end"""
    checker = Checker(rule_sets[0])
    next_set = 1
    for word in words:
        if word == MARKER:
            checker.stop()
            checker.start(rule_sets[next_set])
            next_set += 1
        elif is_blank(word):
            checker.wait(word & 0xFFFF_FFFF)
        else:
            checker.take_point(Point.from_word(word))
    checker.stop()
    return checker
