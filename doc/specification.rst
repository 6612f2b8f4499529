Ilsan-WGC specification
=======================

Ilsan-WGC checks the conductor edges of an HDI substrate image against a
minimum width and a minimum gap. Edge points from the edge-extraction front
end are fitted into straight segments. Each segment is filed in a grid of
32-pixel buckets and tested against the facing segments already filed in its
3x3 bucket neighborhood. A pair of facing segments closer than the cutoff is
measured, and a distance below the width rule (normals apart) or the gap rule
(normals together) is reported.

Pairs beyond the cutoff are ignored. This is the spacing model for facing
parallel wire segments of *Performance-Driven Compaction for Analog Integrated
Circuits* (Felt et al., section 3.2, Coupling Constraints), in which minimum
spacings are kept only between the closest parallel segments of two nets and
pairs further apart than the coupling distance of interest add no constraint.

The block is the level ``wgc``. It is implemented flat on IHP SG13G2 at
115 MHz and delivered to chip integration as a hard macro. The level
``wgc125`` is the same block at 125 MHz, for an inspection line of
500 Mpixel/s: the same RTL, constraints, scripts and floorplan, with only
the clock periods changed (see `Speed grades`_). Ports and registers
are given in the interface document (*Ilsan-WGC interface*), which you need
beside this one to verify the block.

The level ``wgc8k`` is the block for an inspection line whose camera gives
8,192 pixels a line at the same 460 Mpixel/s. It has the function of
``wgc_eco2`` (see `Counters per image`_ and `Configuration register`_) at
twice the line width: 256 bucket columns, a 16-bit x coordinate, and slot
banks and an occupancy memory twice as deep. Its clocks, grade,
constraints, port list, pin sides, ``LANES`` = 2, slot schedule, rules,
resets, counters, register map and rates are those of ``wgc``. The
sections below give what differs in paragraphs of their own. The line
width is one build setting, ``LINE_PIXELS`` (4,096 by default, 8,192 for
``wgc8k``), which reaches the RTL and the testbench as the define
``WGC_LINE_PIXELS`` and the reference model and case generator as the
environment variable of that name. At the default the RTL elaborates
exactly as in the released levels, whose netlists and layouts do not
change. ``wgc8k`` builds from the sources of ``wgc_eco2`` at 8,192 pixels,
with the patches in ``derivative/wgc8k`` for its ``CONFIG`` layout and
``VERSION``, and lays them out on a floorplan of its own (see `Floorplan of
wgc8k`_).

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Fitter
     - ``wgc_fitter``
     - Fits the point stream into segments, one point a cycle.
   * - Bucket writer
     - ``wgc_bucket_writer``
     - Segment queue, band and valid bits, the 10-cycle slot, occupancy
       read and write, slot-bank write, refusal.
   * - Query unit
     - ``wgc_query``
     - 384 capture flip-flops at the bank pins, eight facing tests a cycle,
       candidate queue with its credit rule.
   * - Distance lanes
     - ``wgc_lane`` (``LANES`` copies)
     - One endpoint-to-segment test a cycle, four tests a pair.
   * - Reporter
     - ``wgc_reporter``
     - Merges violation and unchecked records onto the report stream.
   * - Registers
     - ``wgc_regs``
     - AXI4-Lite slave, rules, counters, the core's copy of the rules.
   * - Clocks and resets
     - ``wgc_clocks``
     - Register-clock divider gate, ``reg_phase``, reset synchronizers and
       scan bypass.
   * - Wrappers
     - ``wgc_slot_ram_4096``, ``wgc_occupancy_ram_4096`` (``_8192`` in
       ``wgc8k``), ``wgc_clock_gate``, ``wgc_reset_sync``
     - The SRAM macros, the clock gate cell and the two-flop reset
       synchronizer. The memory wrappers are named for the line width,
       and ``wgc`` takes the pair that the width names, so that the
       default build keeps the instance names of the released levels.

``LANES`` is a parameter of ``wgc`` from 2 to 4, set to 2 by the first
synthesis (see `Size`_).

Coordinates and fixed point
---------------------------

All lengths are in units of 1/8 pixel. An x coordinate has 15 bits (12
integer, 3 fraction) and covers the 4,096-pixel line. A y coordinate has 16
bits (13 integer, 3 fraction) and wraps every 8,192 lines on a continuous
scan, so the block never compares two y values directly, only their
difference modulo 2\ :sup:`16`.

In ``wgc8k`` an x coordinate has 16 bits (13 integer, 3 fraction) and
covers the 8,192-pixel line, and the edge point carries it in all of
``pt_data[15:0]``.

A normal is an 8-bit angle in 1/256 of a turn. Angle ``a`` stands for the
unit vector ``(cos(2*pi*a/256), sin(2*pi*a/256))`` in the x-y frame of the
image. A normal points from the conductor into the space.

The lanes use a 9-bit signed table of the unit vector, scaled by 128::

    COS(a) = round(128 * cos(2*pi*a/256))
    SIN(a) = round(128 * sin(2*pi*a/256))

Rounding is half away from zero. The table is generated from the reference
model into ``rtl/wgc_trig_pkg.sv``.

For two vectors ``u`` and ``w``, ``cross(u, w) = u.x*w.y - u.y*w.x``.

Buckets and records
-------------------

A bucket is 32 x 32 pixels. For a point ``(x, y)`` the bucket column is
``x[14:8]`` (0 to 127), the bucket row is ``y[15:8]`` (0 to 255, wrapping) and
the offsets within the bucket are ``x[7:0]`` and ``y[7:0]``. In ``wgc8k``
the column is ``x[15:8]`` (0 to 255).

Every segment lies in one bucket (see `Fitter`_), and is filed in that
bucket. A filed segment is held as a 64-bit record:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - ``ax``, x offset of the first end point
   * - 15:8
     - ``ay``, y offset of the first end point
   * - 23:16
     - ``bx``, x offset of the last end point
   * - 31:24
     - ``by``, y offset of the last end point
   * - 39:32
     - ``normal``
   * - 55:40
     - ``tag``, the contour tag
   * - 63:56
     - zero

Fitter
------

The fitter keeps one open segment: its first point ``F`` (position, normal
and tag), its last point ``E`` and a point count ``n``. It also keeps a cone
of directions from ``F``, as two vectors ``lo`` and ``hi``, which can be
empty. The tolerance ``t`` is the core's copy of ``CHORD_TOL``.

Each accepted point ``P`` is handled in one step:

1. With a segment open, ``P`` closes it when ``P.tag`` differs from
   ``F.tag``, when ``P`` lies in another bucket than ``F``, or when the cone
   is not empty and ``P`` is outside it. The closed segment is ``(F, E)``.
   ``P`` then opens a new segment.
2. With no segment open, ``P`` opens one: ``F = E = P``, ``n = 1``, empty
   cone.
3. Otherwise ``P`` joins the segment: ``E = P``, ``n = n + 1``, and the cone
   is narrowed by ``P``.
4. After that, the open segment is closed when ``P.last`` is set, or when
   ``|E - F|^2 >= 65536`` (its length reaches one bucket, 32 pixels).

A falling ``ENABLE`` closes the open segment too. A closed segment with
``n = 1`` is dropped without a record and is not counted. Every other closed
segment is passed on and counted in ``SEGMENTS``. Its normal and tag are those
of ``F``.

Closing at a bucket edge keeps every segment inside one bucket, so its end
points fit the record's 8-bit offsets. A segment is at most one bucket tall
and wide, so any point of another segment within 16 pixels of it lies in
the 3x3 neighborhood of its bucket.

**Cone.** With ``v = P - F``, the tolerance offset is ``o = (0, t)`` when
``|v.x| >= |v.y|`` and ``o = (t, 0)`` otherwise. The two bounds are
``a = v - o`` and ``b = v + o``, ordered so that ``cross(lo_P, hi_P) >= 0``::

    (lo_P, hi_P) = (a, b)  if cross(a, b) >= 0
                   (b, a)  otherwise

``P`` is inside a cone ``(lo, hi)`` when ``cross(lo, v) >= 0`` and
``cross(v, hi) >= 0``. When ``P`` joins the segment with ``v != 0``, the cone
is narrowed::

    empty cone:  lo = lo_P, hi = hi_P
    otherwise:   lo = lo_P if cross(lo, lo_P) > 0 else lo
                 hi = hi_P if cross(hi_P, hi) > 0 else hi

A point equal to ``F`` (``v = 0``) leaves the cone as it is. Because the
offset is taken along the minor axis, the tolerance is up to 1.41 times
``CHORD_TOL`` at 45 degrees. The cone stays below 180 degrees, since the
major component of ``v`` is at least 1 whenever ``v != 0``.

Band
----

The bucket writer holds a rolling band of four bucket rows. Row ``q`` lives
in row slot ``q mod 4``, and bucket ``(q, c)`` has the address
``{q[1:0], c[6:0]}`` (9 bits) in every slot bank and in the occupancy memory.
A valid bit for each address (512 flip-flops) says whether the occupancy
word of that bucket is live. With the bit clear, the bucket's count is 0,
whatever the memory holds.

In ``wgc8k`` the address is ``{q[1:0], c[7:0]}`` (10 bits), there are 1,024
valid bits, and a row slot that enters the band has its 256 valid bits
cleared in one cycle. Everything else in this section holds as written,
with 1,024 valid bits in place of 512.

``R`` is the newest row filed, and rows ``R-2`` to ``R+1`` are held. For a
segment in row ``r`` the row distance is ``d = (r - R) mod 256``, read as a
signed 8-bit number:

.. list-table::
   :header-rows: 1

   * - Case
     - Action
   * - band not started or emptied
     - ``R = r``, all 512 valid bits are cleared, the band is started, and
       the segment is checked and filed.
   * - ``d`` is -1 or 0
     - The segment is checked and filed.
   * - ``d`` from 1 to 127
     - The rows ``R+2`` to ``R+1+d`` enter the band, and the valid bits of
       their slots are cleared (all four slots when ``d >= 4``). Then
       ``R = r``, and the segment is checked and filed.
   * - ``d`` from -128 to -2
     - The segment is out of band. It is reported unchecked with kind 3,
       counted in ``OUT_OF_BAND``, and neither checked nor filed.

The band is not started after a core reset and after each start of the core
(see `Rules and start`_), so the first segment sets its own origin and no
record of an earlier image is read.

The band is emptied when the bucket writer has had no segment to file for
2^21 consecutive ``clk_core`` cycles (2^22 in ``wgc8k``), the scan time of
64 strips. It is then not started, as after a start, and the next segment
sets its own origin. Because the scan paces the strips (see `Input
order`_), a jump of 128 rows or more, which ``d`` would read as a step back
or as a near row, always finds the band emptied, and the segments of the
same, the next or an earlier strip always take their action from the
table. Clearing every row slot that enters, and emptying the band after a
long blank stretch, keeps blank strips from bringing back old records.

Slot schedule
-------------

A segment that is checked gets one slot of at least 10 ``clk_core`` cycles.
The slot reads the occupancy memory and all eight slot banks at one address
a cycle, for nine buckets in this order of column and row offsets::

    (0,0), (-1,-1), (0,-1), (+1,-1), (-1,0), (+1,0), (-1,+1), (0,+1), (+1,+1)

A neighbor whose column lies outside 0 to 127 (0 to 255 in ``wgc8k``) is
skipped and gives no candidates. After the reads, the slot writes the record into bank
``count`` at the home address, writes ``count + 1`` into the occupancy
memory and sets the home bucket's valid bit, where ``count`` is the home
bucket's count as read. A home bucket that holds 8 records refuses the
segment. The segment is still checked against its neighborhood, but it is
not filed. It is reported unchecked with kind 2 and counted in
``REFUSED``.

The valid bits that a band step clears are cleared in the cycle of the
previous slot's write. A clear wins over that write's valid bit. The next
slot reads after that write, so consecutive segments in one bucket see each
other's counts without forwarding, and a segment is never its own
candidate.

A read is issued only when the candidate queue has room for eight
candidates for each read in flight, including the new one. So a full queue
stretches the slot between reads.

Facing test
-----------

For the new segment ``N`` (normal ``nN``) and a filed segment ``S`` (normal
``nS``) read from a bucket with count ``k``, ``S`` is a candidate when its
bank index is below ``k`` and::

    |((nN - nS - 128) mod 256) as signed 8-bit| <= FACING_TOL

Each candidate is counted in ``CANDIDATES`` and queued with both segments
and the bucket offset ``(dc, dr)`` of ``S``.

Distance test
-------------

A lane takes one pair from the queue, in queue order, and spends four
cycles on it. Both segments are placed in the frame of ``N``'s bucket: the
end points of ``N`` are its offsets, and those of ``S`` are its offsets plus
``(256*dc, 256*dr)``.

**Rule.** With ``m = (AS + BS) - (AN + BN)``, the gap rule applies when
``COS(nN)*m.x + SIN(nN)*m.y > 0`` (the normal of ``N`` points towards
``S``, so the space lies between them). Otherwise the width rule applies.

**Endpoint tests.** The four tests are ``AN`` and ``BN`` against ``S``, and
``AS`` and ``BS`` against ``N``. For a point ``P`` against segment
``(A, B)`` with normal ``a``, and ``d = P - A``, ``e = B - A``::

    nd = COS(a)*d.x + SIN(a)*d.y        normal offset, times 128
    td = -SIN(a)*d.x + COS(a)*d.y       position along the segment, times 128
    te = -SIN(a)*e.x + COS(a)*e.y       length of the segment, times 128
    valid = (0 <= td <= te) or (te <= td <= 0)
    D = |nd| >> 7                       distance in 1/8 pixel

The pair's distance is the smallest ``D`` of its valid tests. A pair with no
valid test, or with a distance above ``CUTOFF``, is dropped. Otherwise its
distance is compared with ``WIDTH_MIN`` or ``GAP_MIN``, and a distance below
the rule is reported as a width violation (kind 0) or a gap violation (kind
1) and counted.

Reports
-------

Each report is a 64-bit record. Reports leave in the order in which they
are decided, so their order within a segment, and between segments in
flight, is free. The unchecked record of a refused segment can come before
or after the violations of that segment.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 14:0
     - x of the first point of ``N``
   * - 30:15
     - y of the first point of ``N``
   * - 46:31
     - tag of ``N``
   * - 54:47
     - low 8 bits of the tag of ``S`` (0 in an unchecked record)
   * - 61:55
     - distance in 1/8 pixel (0 in an unchecked record)
   * - 63:62
     - kind: 0 width, 1 gap, 2 unchecked (bucket full), 3 unchecked (out
       of band)

In ``wgc8k`` x takes one more bit and the tag of ``S`` one less, and the
record keeps its 64 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field in ``wgc8k``
   * - 15:0
     - x of the first point of ``N``
   * - 31:16
     - y of the first point of ``N``
   * - 47:32
     - tag of ``N``
   * - 54:48
     - low 7 bits of the tag of ``S`` (0 in an unchecked record)
   * - 61:55
     - distance in 1/8 pixel (0 in an unchecked record)
   * - 63:62
     - kind, as above

Rules and start
---------------

The rules stand in registers of the ``clk_reg`` domain. The core keeps its
own copy of them and of ``ENABLE``:

1. ``CTRL.ENABLE`` reaches the core through a two-flop synchronizer.
2. While the synchronized enable is high and the core is idle and stopped,
   the core copies the rules in one cycle.
3. Four cycles later the core starts if the synchronized enable is still
   high, and returns to stopped otherwise. Starting opens ``pt_ready`` and
   marks the band not started.
4. When the synchronized enable falls, the fitter closes its open segment,
   ``pt_ready`` falls and the core drains. It is stopped once idle.

So the rules never change under queued work, and a register reset during
the copy cannot start the core with a mixed copy, because ``ENABLE`` falls
within the four cycles.

A write to a rule register is taken only while ``CTRL.ENABLE`` is 0,
``STATUS.IDLE`` is 1 and the value is in range. The whole 32-bit word is
compared with the maximum. Otherwise the write returns SLVERR and changes
nothing. ``STATUS.IDLE`` is the core's idle signal passed
through a two-flop synchronizer on ``clk_reg``, and one registered accept bit
drives both the register write and the response.

The core is idle when it holds no point, open segment, queued segment, slot,
read in flight, candidate, lane pair or report.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
   * - ``clk_core``
     - port ``clk_core``, the pixel clock divided by four (460 Mpixel/s;
       500 Mpixel/s in ``wgc125``)
     - 8.695 ns (115 MHz); 8.0 ns (125 MHz) in ``wgc125``
   * - ``clk_reg``
     - ``clk_core`` through the divider clock gate
     - 17.39 ns (57.5 MHz); 16.0 ns (62.5 MHz) in ``wgc125``
   * - ``clk_core`` in scan shift
     - port ``clk_core``
     - 40 ns (25 MHz)

A toggle flip-flop on ``clk_core`` enables the clock gate on every other
cycle, so ``clk_reg`` is high for half a core period in every two, with
edges 1, 2 and 5 of ``clk_core``. The toggle is driven out as ``reg_phase``:
``clk_reg`` rises at the ``clk_core`` edges before which ``reg_phase`` is
high. The clocks are synchronous, and paths between them are timed, not
synchronized.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_core_n``
     - fitter, bucket writer, band, query, lanes, reporter, counters, the
       core's copies of the rules and of ``ENABLE``
     - 4 ``clk_core`` cycles
   * - ``rst_reg_n``
     - AXI4-Lite slave, rule registers, ``CTRL.ENABLE``, the idle
       synchronizer
     - 4 ``clk_reg`` cycles (8 ``clk_core`` cycles)
   * - ``rst_por_n``
     - the divider toggle
     - 4 ``clk_core`` cycles

Every reset is active low, asserts asynchronously and releases through a
two-flop synchronizer on its own clock. The lengths cover the two
synchronizer stages and leave two cycles of margin.

``rst_por_n`` is for power-up only, asserted with the other two. A reset of
one domain, or of both, leaves the register clock and ``reg_phase`` running.

**Core reset alone.** Everything in flight in the core is lost, and the
counters read 0. The rules and ``ENABLE`` are kept. While the core is in
reset, and until its synchronizer releases, ``pt_ready`` and ``rpt_valid``
are low. If ``ENABLE`` is 1, the core then copies the rules and starts with a
new band. AXI4-Lite keeps working. A counter read in the cycle that the
core reset asserts returns an undefined value.

**Register reset alone.** The AXI4-Lite slave drops what it holds and its
ready outputs are low until its synchronizer releases. ``ENABLE`` and the
rules return to their reset values. The core sees ``ENABLE`` fall, closes
its open segment and drains with the rules it started with, then stays
stopped until software enables it again.

**Both resets.** Both sides clear. The core starts after ``ENABLE`` is set
again.

In scan mode (``scan_mode`` = 1) the reset synchronizers are bypassed, the
register clock gate is held open, and every flip-flop shifts on
``clk_core``. The synchronizers of ``ENABLE``, ``IDLE`` and ``RUNNING`` are
not bypassed. Each chain reaches its ``scan_out`` pin through an AND gate
on ``scan_mode``, so outside scan mode ``scan_out`` reads 0, whatever the
chain's last flip-flop holds.

Throughput and latency
----------------------

A slot takes 10 cycles, so the sustained rate is one segment in 10 cycles.
With three lanes this holds while a neighborhood holds at most seven facing
candidates (five with two lanes, ten with four), since a pair takes a lane
for four cycles and seven pairs take 28 of the 30 lane cycles of a slot.
More candidates fill the candidate queue and stretch the slots, and the
back pressure reaches the fitter. Slots are not held back until older
segments are decided: the lanes work through the queue in order, and a
slot waits only for queue room.

With a lane free, a bucket read reaches its first distance decision within
10 cycles: read, capture, filter, queue and a lane pipeline of at most five
stages. In ``wgc8k`` an assertion in the RTL, elaborated only at 8,192
pixels, fails any bench run in which a read does not reach its first
decision within these 10 cycles, because the longer capture wires of its
floorplan may call for another register stage (see `Floorplan of wgc8k`_).
It checks only reads whose 10 cycles pass with the core reset released,
since a core reset loses the reads in flight.

``rpt_ready`` low fills the reporter, then the lanes, the candidate queue
and the segment queue, and finally drops ``pt_ready``.

Speed grades
------------

The level ``wgc125`` is the block at 125 MHz: ``clk_core`` at 8.0 ns and
``clk_reg`` at 16.0 ns, divided from it as in ``wgc``. Everything else is
as for ``wgc``: the RTL with ``LANES`` = 2, the grade's derates,
transition limits and clock trunks, the uncertainties, scan shift at
25 MHz, the absolute port budgets (3.1 ns on ``pt_*``, 4.3 ns on ``rpt_*``
and the other ports, 7.8 ns each way on ``s_axi_*``), the outline, pins,
layers and floorplan, the 3% IR drop and the rate of at most 10 cycles a
segment at five candidates. The build takes the grade from ``LEVEL``
(``make LEVEL=wgc125``), and the functional constraints take the core period
from ``WGC_CORE_PERIOD``. Cycle counts do not change with the period, so a
slot still takes 10 cycles and a bucket read still reaches its first
distance decision within 10 cycles (80 ns at 125 MHz).

The 8.0 ns budget of the binding paths, at the slow corner with the grade's
late cell derate of 1.113 (1.05 for variation times 1.06 for aging) and the
0.26 ns setup uncertainty, leaves 7.74 ns a cycle plus any lead of the
launching clock:

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at 8.0 ns
   * - Slot bank read into its capture flip-flop
     - The memory's access time from its slow Liberty is 6.44 to 6.47 ns
       at the light load of a flip-flop beside the pin and a clock slew of
       0.05 to 0.1 ns (6.31 to 6.73 ns over the whole table), 7.17 to
       7.20 ns derated. The capture flip-flop's setup is 0.30 ns with a
       sharp data edge and 0.47 ns behind the 0.53 ns slew of a long wire.
       With the flip-flop at the pin the wire costs about 0.01 ns, so the
       slack is about 0.24 ns plus the memory clock lead; with the
       flip-flop at the channel mouth, a buffered wire of up to 1,500 um
       costs 0.5 ns and the slower setup 0.17 ns more, and the slack is the
       lead less 0.43 ns. The lead is about 0.7 ns at slow, so a capture
       flip-flop at its pin has about 0.9 ns to spare.
   * - Occupancy update
     - The count is read, captured, taken as the home count, incremented
       into the write data register and written back before the next
       slot's read (see `Slot schedule`_). Each step is one register to
       register cycle with no more than a 4-bit increment or a 3-to-8
       decode of the home count between, and no step is shared with
       another, so the loop closes in its cycles at any period that the
       memory read closes at.
   * - Bucket read to its first distance decision
     - Ten cycles: the read and its capture, the facing filter, the
       candidate queue and a lane pipeline of at most five stages. Each is
       a single cycle path; the longest lie in the lanes and the fitter,
       with about 1.0 ns to spare at global route in the layouts below.
   * - ``pt_*`` inputs and ``pt_ready``
     - 8.0 - 3.1 - 0.26 = 4.64 ns from the port, counted from the mean
       clock arrival at the port registers, for about 1,100 um of wire to
       the fitter and the flip-flop's setup.
   * - ``rpt_*``
     - 8.0 - 4.3 - 0.26 = 3.44 ns for up to 1,200 um between the reporter
       and the south edge pins.

The binding path of the release 1.1 layout of ``wgc``, a slot bank read
into a capture flip-flop 800 um away toward the channel mouth, had 0.547 ns
to spare at 8.695 ns and would miss by 0.148 ns at 8.0 ns. A first layout
at 8.0 ns with the flip-flops still toward the mouths met by 0.26 ns at
sign-off, as the budget above gives for its 0.69 ns lead. With the capture
flip-flops at the pins (see `Memories`_) the read has about 0.9 ns to
spare, and no change to the architecture is needed: no stage, latency,
hazard window or partition of the die differs between the grades. The
layouts and their figures are in the run record *wgc125: first layout and
capture placement*.

Counters per image
------------------

The level ``wgc_eco1`` is ``wgc`` with one functional change, made on the
routed layout of ``wgc`` after the layout was frozen: each start of the core
clears the eight counters, so that they count one image. ``VERSION`` reads
0x57470002 in ``wgc_eco1`` and 0x57470001 in ``wgc`` and ``wgc125``, which
keep counters that only ``rst_core_n`` clears. Nothing else differs. The
RTL, model, cases and testbench of the change are kept as patches in
``eco/wgc_eco1``, which the build applies to a copy.

The start is step 3 of `Rules and start`_: the last cycle of the four-cycle
wait, with the synchronized enable still high. The counters clear at the
``clk_core`` edge that ends it, the edge at which the core begins to run.
``pt_ready`` opens one edge later. A start abandoned in the wait clears nothing, and
neither does ``rst_reg_n``. After a core reset with ``ENABLE`` held at 1,
the core copies the rules and starts again, and that start clears the
counters too, which the reset has already cleared.

No count can fall in the cycle of the start. The core was idle when it
copied the rules, which means that it held no point, segment, report or
stalled report, and it takes no point until it runs. The testbench asserts
that every count input is 0 in that cycle. The clear takes precedence over
a count, which can matter only in scan capture. After scan shift the
counters hold pattern data until ``rst_core_n``, as every other register of
the core does.

The counters are not cleared when ``ENABLE`` falls. The counts of the drain
(the segment that the falling enable closes, its reports and their stall
cycles) belong to the image, and the counters keep them after ``IDLE`` rises,
until the next start. A counter read returns the count at one ``clk_core``
edge between the address handshake and the data (see *Ilsan-WGC
interface*, Where requests meet). If that edge is the edge of the clear or an
earlier one, the read returns the last image's count; if it is a later
edge, it returns the new image's count, from 0. A read never returns a mix of
the two, but eight reads that straddle a start can return counters of two
images. Read the counters after ``IDLE`` rises and before you write 1 to
``CTRL``. Once ``STATUS.RUNNING`` reads 1, the clear has happened.

Configuration register
----------------------

The level ``wgc_eco2`` is ``wgc_eco1`` with one more register: ``CONFIG``,
read-only at 0x40, which tells software the sizes that the block was built
with. It is made in metal only, on the routed layout of ``wgc_eco1``, from
spare cells (see `Spare cells`_). ``VERSION`` reads 0x57470003 in
``wgc_eco2``. Nothing else differs from ``wgc_eco1``. The RTL, model, cases
and testbench of the change are kept as patches in ``eco/wgc_eco2``, which
the build applies to a copy after those of ``wgc_eco1``.

``CONFIG`` reads 0x20088042:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 3:0
     - distance lanes (``LANES``)
     - 2
   * - 7:4
     - bucket rows in the band
     - 4
   * - 15:8
     - buckets in a row, the number of bucket columns (4,096 / 32 pixels)
     - 128
   * - 23:16
     - records a bucket holds, one for each slot bank
     - 8
   * - 31:24
     - bucket edge, in pixels (a bucket is square)
     - 32

Each field is the plain count, not the count less one and not a power of
two. The values come from the sizes that the RTL is built with, not from a
typed constant: ``LANES`` of the top level, the width of the band's row
slot, the width of the bucket column, the number of slot banks and the
pixel bits of a bucket. An assertion at elaboration holds the assembled
value to 0x20088042, since the layout of ``wgc_eco2`` exists only at
``LANES`` = 2.

A read of 0x40 to 0x43 (address bits 1:0 are ignored) returns OKAY with
``CONFIG``, whatever ``arprot`` is. The decode uses all ten word address
bits, so no other address in the block's 4 KB reads ``CONFIG``. A write to
0x40 returns SLVERR and changes nothing, as it already does in
``wgc_eco1``, so the write path is not changed. Addresses from 0x44 up stay
unmapped: a read returns SLVERR with data 0, and a write SLVERR. A read of
``CONFIG`` is taken and answered like any other read, and its response is
held until ``rready`` like any other. ``rst_core_n`` does not touch it.
Software that finds ``VERSION`` below 0x57470003 must not rely on
``CONFIG``, which is unmapped there.

``wgc8k`` has 256 bucket columns, which the 8-bit column field cannot
hold, so its ``CONFIG`` has a second layout, and its ``VERSION`` says which
layout software reads. ``VERSION`` bits 15:12 give the ``CONFIG`` layout, 0
for the layout above and 1 for that of ``wgc8k``, and bits 11:0 the function
revision, 3 for the function of ``wgc_eco2``. ``VERSION`` reads 0x57471003
in ``wgc8k``, and ``CONFIG`` reads 0x80810042:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field in layout 1
     - Value in ``wgc8k``
   * - 3:0
     - distance lanes (``LANES``)
     - 2
   * - 7:4
     - bucket rows in the band
     - 4
   * - 19:8
     - bucket columns (8,192 / 32 pixels)
     - 256
   * - 25:20
     - records a bucket holds, one for each slot bank
     - 8
   * - 31:26
     - bucket edge, in pixels
     - 32

Every field is again a plain count, taken from the sizes that the RTL is
built with, and an assertion at elaboration holds the value to 0x80810042
at ``LANES`` = 2. The address, decode, responses and reset behavior of
``CONFIG`` and ``VERSION`` are those of ``wgc_eco2``.

In the layout the change adds logic only in front of the read data and
response flip-flops: a decode of the CONFIG and ``VERSION`` word addresses
from the accepted read address, qualified by the read's load, which sets
bits 1, 6, 15, 19 and 29 and clears the SLVERR bit on a CONFIG read, and
sets bit 0 on a ``VERSION`` read. The read data paths keep their timing
class: a counter read is still a path of one core period into the read
data, and nothing is added between the read data flip-flops and the pins.
``wgc_eco1`` used no spare, since it placed new cells of its own.

Input order
-----------

The front end delivers edge points in strips one bucket row (32 lines)
tall, strip after strip in row order. Within a strip the points of one
contour piece arrive together, in order along the contour, with one tag,
and the last point of a piece carries the last flag. So every segment of a
strip is filed in that strip's bucket row. A strip without an edge point
(a blank strip) sends nothing, so the band can move several rows at once.

The band tells the strips that passed by the scan's pace, which it relies
on. A line of 4,096 pixels takes 1,024 ``clk_core`` cycles at four pixels a
cycle, and a strip 32,768 (2,048 and 65,536 in ``wgc8k``). No point of a
strip reaches the block before the strip has been scanned, and every point
reaches it within the scan time of 32 further strips. A segment of an
earlier strip is legal input: one row back it is checked and filed, and two
to 128 rows back it is reported unchecked with kind 3, as the Band table
gives.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Count
   * - ``u_slot_bank[0..7]``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - 8
   * - ``u_occupancy``
     - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - 236.8 x 191.34
     - 1

All memory outputs are captured by flip-flops with no logic in front of
them, and each capture flip-flop stands beside its own output pin, in both
grades. A record's top 16 bits (the spare byte and the upper tag byte) are
never read, so each bank has 48 capture flip-flops, 384 in all. The
occupancy memory's four count bits each have two, one in the query unit and
one in the bucket writer. ``flow/capture.tcl`` finds each flip-flop from its
pin's net after global placement and fixes it in the nearest free row on the
pin side, before the scan chains are stitched and the cells are legalized.
``scripts/check_placed.tcl`` fails a placed layout in which a capture
flip-flop's centre lies more than 40 um (x plus y) from its pin. The bank
flip-flops stand within 13 um of their pins, and the occupancy ones, behind
that memory's 20 um halo, within 36 um. ``A_DLY`` is tied high, and the
BIST ports are tied off in the wrappers. The memory clock pins take an early branch of the clock tree.

In ``wgc8k`` every memory is twice as deep, at the same width and the same
pin edge:

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro in ``wgc8k``
     - Size (um)
     - Clock to output at slow
   * - ``u_slot_bank[0..7]``
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - 784.48 x 336.46
     - 7.27 to 7.41 ns (8.09 to 8.25 ns derated)
   * - ``u_occupancy``
     - ``RM_IHPSG13_1P_1024x16_c2_bm_bist``
     - 236.8 x 336.46
     - 7.12 to 7.25 ns (7.92 to 8.07 ns derated)

The deeper arrays are slower, and the read no longer closes without the
memory clock's lead. A bank read into its capture flip-flop has 8.695 ns
less the 0.26 ns setup uncertainty and the flip-flop's setup of about
0.30 ns, 8.14 ns, against the derated 8.09 to 8.25 ns of the access (the
late derate is 1.113, 1.05 for variation times 1.06 for aging). With the
clock at the macro and at the flip-flop at one time the slack is -0.11 to
+0.05 ns. The memory clock branch must therefore lead the capture
flip-flops by at least 0.6 ns at the slow corner, counted from the late
arrival at the macro's clock pin to the early arrival at the capture
flip-flop's, for about 0.5 ns of slack. Counted so, the tree of ``wgc``
gives about 0.7 ns (1.09 ns between the mean arrivals). The occupancy read
is 0.16 ns faster and closes with the same lead. The capture flip-flops
still stand at their pins with nothing in front of them.

The lead is paid for on the memory inputs, whose setup is counted against
the early macro clock. Their Liberty figures are those of the 512-deep
macros: address setup -0.74 to -0.20 ns, ``A_MEN`` setup 0.31 to 0.85 ns
and data-in hold 0.52 to 1.05 ns. The address and enable registers in the
bucket writer drive eight banks up to about 3 mm apart, so those paths
have one cycle less the lead, the setup and about 2.5 mm of buffered wire,
and the hold buffers on the data inputs stay as in ``wgc``. No 125 MHz
grade of ``wgc8k`` is planned, since the read leaves no room for it.

Size
----

The first synthesis of the full design counted 46,809 instances at
``LANES`` = 3, 42,360 at 2 and 53,862 at 4 (*First synthesis and the lane
count* in the run records). Two lanes come nearest the planned 33,000, so
``LANES`` is 2, and the workload runs at five facing candidates a
neighborhood. The count stays 27% above the plan, mostly in the query
unit's candidate queue.

``wgc8k`` synthesizes to 35,567 standard cells and the nine memories,
7,884 of them flip-flops behind 736 clock gates, with 659,565 um2 of
cells. That is 8% above the 33,000 of its plan and 15% above ``wgc_lp``'s
30,991, mostly in the bucket writer, whose 1,024 valid bits and their
read and clear logic add about 2,400 cells where the plan counted 5%.
The planned size of ``wgc8k`` is therefore 35,600 instances. The
specification's cell ceiling of 66,000 is unchanged.

Spare cells
-----------

Both grades carry spare cells, so that a small change after the base layers
are made can be made in metal only: the change takes spares off their ties
and wires them in, and no cell is added, moved or removed. The spares are
layout only. The RTL and the synthesized netlist do not hold them.

The mix follows the logic that late changes are likely to touch: the
register decode and read multiplexers, the control and state machines, and
their enables. An address decode is a tree of two-input NAND and NOR gates
with inverters. A read multiplexer bit or a next-state term gains one
AND-OR or OR-AND term. A 2:1 multiplexer selects a new value for a register,
and with one input tied it adds an AND or an OR to an existing net. An XOR
gate changes a polarity or compares a bit. A change that needs a new state
bit takes a spare flip-flop. The design itself is built mostly of
inverters, AND-OR-invert and OR-AND-invert gates and two-input NAND and NOR
gates (8,724 ``inv_1``, 8,270 ``a22oi_1``, 3,842 ``o21ai_1``, 2,780
``nand2_1``, 1,649 ``a21oi_1`` and 1,526 ``nor2_1`` in the release 1.3
layout of ``wgc``), and the spares are the smallest sizes of the same kinds.

.. list-table::
   :header-rows: 1

   * - Cell
     - In a group
     - Use
   * - ``sg13g2_inv_1``
     - 2
     - the polarity of a decode term or an enable
   * - ``sg13g2_nand2_1``
     - 2
     - decode terms of one bits, enables
   * - ``sg13g2_nor2_1``
     - 2
     - decode terms of zero bits, enables
   * - ``sg13g2_a21oi_1``
     - 1
     - AND-OR: one more term in a read multiplexer bit or a next state
   * - ``sg13g2_o21ai_1``
     - 1
     - OR-AND: a qualified condition or a gated clear
   * - ``sg13g2_mux2_1``
     - 2
     - a register's new value or a read multiplexer bit; with one input
       tied, an AND or OR into an existing net
   * - ``sg13g2_xor2_1``
     - 1
     - a compare bit or a polarity change
   * - ``sg13g2_buf_4``
     - 1
     - drives a changed net across a few hundred um, which a size-1 spare
       cannot do within the 0.8 ns transition limit
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - a new state bit, reset and on a scan chain
   * - ``sg13g2_tielo``
     - 1
     - ties every spare input of the group low
   * - ``sg13g2_tiehi``
     - 1
     - the constant 1 that a change may need; it drives the group's net
       ``spare_GG_high``, which has no load

A group has 15 cells. The grid below gives 51 groups, and the capture
channels 12 more, 63 groups and 945 spares in both grades, which is 1.7%
of the cells of ``wgc``'s routed layout before fill. The first estimate of
1% of the cells, or 40 to 45 groups, was too low for the grid: the free
rows alone cover 2.14 mm2, or 43 of its hexagons, and the points along the
die edges, the stacks and the occupancy memory add the rest. The channels'
rows lie in the memories' halos, where the grid places no group, and need
groups of their own (see `Spare grid`_). The buffer joined the mix after the first layout of ``wgc_eco2``: its
decode took NAND and NOR gates from six groups up to 400 um apart, and a
size-1 gate driving six loads across them reached 1.13 ns of transition
(*wgc_eco2: metal-only change* in the run records).

The spare inputs are tied to the group's ``tielo`` and the spare gate
outputs are open. The ``tiehi`` drives a net of its own with no load, the
group's constant 1, so that a metal-only change only moves input pins onto
an existing net. A tie cell on no net at all is no cell in a netlist: a
netlist comparison of a change that then connects it counts it as added.
The gates, the ties and the tie nets are held against
every repair, resizing and removal. The spare flip-flop is left to the clock
tree builder, since a held flip-flop stops it. It is clocked by the clock of
the logic around it (``clk_core`` or ``clk_reg``, the root net of that
domain, found from the eight nearest functional flip-flops), and has D tied
low. Its reset is the domain's reset as the nearest flip-flops take it from
the synchronizer, never the raw reset port, which only the synchronizer
stages take. It is stitched into the scan chains like every other
flip-flop, so the scan check sees it and a change that uses it keeps it
testable. Its scan pins therefore stay off the held tie net. It is held too
once the tree is built. No step of the flow, no repair and no change may
remove, resize, buffer through or reuse a spare, except a change that is
written to use it.

The groups stand on a hexagonal grid over the standard-cell rows and in
the capture channels (see `Spare grid`_), so that every standard cell lies
within 150 um of a group, and a change finds the cells it needs near its
loads. In a channel, the rows nearest the memory pins are kept for the
capture flip-flops, and the groups stand on the rows beside the routing
band.

Floorplan
---------

The block is an L. Its bounding box is 1.5 times as wide as it is tall, and
a notch of 40% of the width and 45% of the height is cut from the northeast
corner, where the front end stands. The core is the whole die, so the
memory stacks can stand flush with the die edges. The floorplan script
(``flow/floorplan.tcl``) sizes the L from the netlist that it is given: it
adds up the cell and macro areas after linking, divides them by the starting
utilization of 0.52 and solves 0.82 W H = A for W = 1.5 H. The height is then
rounded up to whole rows (3.78 um) and the width to whole sites (0.48 um). The
figures below come from the synthesis with ``LANES`` = 2, and the script
recomputes them from every netlist.

Each stack holds four slot banks as two pairs. In a pair the upper bank is
placed R0 and the lower one MX, so that their pin edges face each other
across a capture channel. The pairs stand back to back, two rows apart,
because their back edges carry no pins. The NW stack hangs from the north
edge at the west edge, with its channel mouths open to the east, and the SE
stack stands on the south edge at the east edge, with its mouths open to the
west. The occupancy memory is placed R0 against the notch's inner edge, with
its lower right corner at the inner corner, so that its pins face the query
logic below it. Every macro edge inside the die that faces logic has a 20 um
halo. In ``wgc`` and ``wgc125`` a hard blockage also keeps cells off a strip
80 um wide west of the occupancy memory, from 80 um below its lower edge up
to the top of its halo. The nets from the capture rows under the notch to
the query logic west of the memory, and those from above the memory to
below it, turn round its lower left corner and run north beside it; with
cells up against the halo, the final global routes of both grades ended
one track over on six gcell edges there. ``wgc_lp`` and ``wgc8k`` have no
strip, and route without overflow. A soft blockage 20 um deep keeps global
placement out of each channel mouth, and it is made hard before
legalization, which ignores soft blockages. The row under the notch's bottom edge, east of the inner corner,
is removed, because its upper rail would lie on that edge of the die, where
the grid generator draws no rail.

A channel is 22 rows high. From each pin edge inwards it has one free row
and four capture rows, and the 12 rows in the middle form a routing band.
The band has a hard placement blockage, and its rows are removed from the
west end of the channel through the mouth keep-out, so that it has neither
cells nor rails. Without rails it also has none of the via stacks that join
the rails to TopMetal1, which would take Metal3 and Metal5 tracks.

The band is sized from the signals that leave each mouth. A pair sends 128
captured bits out of its channel and takes in the 64 write data bits, the 9
address bits, 5 enables, the memory clock and a few scan nets, about 210
signals in all, and all of them cross the mouth on the horizontal layers
Metal3 and Metal5. Each of these layers has 9 tracks per row (0.42 um
pitch). The flow's global route at placement takes 0.4 of Metal3 and 0.1
of Metal5 away, so a row gives 13.5 tracks there. The band and the two free
rows give all of their tracks, and the eight capture rows are counted at
half, since their cell pins and rail via stacks take the rest. That is
(12 + 2 + 4) x 13.5 = 243 tracks for about 210 signals. The final global
route takes 0.3 of Metal3 and nothing of Metal5, and the crossing check
(``make check-crossings``) counts all 22 rows of a mouth as that route sees
them, 337 tracks. In the layout of ``wgc`` from commit d5780a6, 158 to 190
signals and 2 to 4 clock nets crossed each mouth, on 162 to 197 tracks,
with no overflow.

A capture row pair holds, for each bank, 48 scan flip-flops (about
3,300 um2) and 207 tie cells for the unused memory inputs (about 1,500 um2),
beside hold and clock buffers. The four capture rows on each side offer
11,860 um2, so they are about half full. The band keeps the placer from
filling the channel with query logic. With an open channel of 20 rows the
lower NW channel took the filter and queue registers too, and 326 nets
crossed its mouth.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - Cell area
     - 700,442 um2
     - synthesis with ``LANES`` = 2, without macros
   * - Macro area
     - 1,246,129 um2
     - 8 x 784.48 x 191.34 + 236.8 x 191.34 um
   * - L-shaped core
     - 3,751,330 um2
     - (cells + macros) / 0.52, rounded up to rows and sites
   * - Utilization
     - 0.519 at the floorplan, 0.566 placed
     - placed figure includes scan, tie cells and repair buffers
   * - Die bounding box
     - 2,619.84 x 1,746.36 um
     - W = 1.5 H, 462 rows
   * - Notch
     - 1,047.84 x 786.24 um
     - 0.40 W by 0.45 H, inner corner at (1,572.00, 960.12)
   * - West leg
     - 1,572.00 x 1,746.36 um
     - W less the notch
   * - SE leg
     - 1,047.84 x 960.12 um
     - below the notch
   * - Capture channel
     - 83.16 um
     - 22 rows: 1 free, 4 capture, 12 band, 4 capture, 1 free
   * - Routing band
     - 45.36 um
     - 12 rows; with the free and capture rows, 243 horizontal tracks at
       placement for about 210 crossing signals
   * - Pair
     - 465.84 um
     - 2 x 191.34 + 83.16
   * - Stack
     - 784.48 x 939.24 um
     - 2 x 465.84 + 7.56 (two rows between the pairs)
   * - SE stack against the SE leg
     - 20.88 um to spare
     - 960.12 - 939.24, a strip that is blocked
   * - NW stack against the west leg
     - 807.12 um below it for the west pins and registers
     - 1,746.36 - 939.24
   * - TopMetal1 stripes
     - 3.0 um, VDD and VSS alternating every 37.8 um
     - each net every 75.6 um (20 rows)
   * - Metal5 over the memories
     - 2.0 um, a VDD and VSS pair every 40 um
     - first stripe 8 um from the pin edge, 10% of Metal5 used

The pins are placed by ``flow/pins.tcl`` in even steps on the track grid. The
66 edge point pins, ``clk_core`` and ``rst_core_n`` lie on the notch's inner
edge above the occupancy memory (Metal3, 7.87 um apart), the 66 report pins on
the south edge between 400 and 20 um west of the inner corner (Metal4, 5.76 um
apart), and the 112 AXI4-Lite pins, ``reg_phase``, ``rst_reg_n``, ``rst_por_n``
and the scan pins on the west edge below the NW stack (Metal3, 5.62 um apart).
The router counts the region outside the L as an obstruction, so a pin that
touches the notch edge is a short. The notch pins therefore end 0.21 um (the
Metal3 minimum spacing) short of that edge, and the chip's wire must reach
across that strip to them.

Signals are routed on Metal2 to Metal5. Metal1 holds only the rails and the
cell pins, which are reached from Metal2.

The standard-cell rails on Metal1 run horizontally like Metal5, so they
reach the vertical TopMetal1 stripes through via stacks. The TopMetal1
stripes are the block's only supply pins, and nothing is drawn on TopMetal2.
Over each memory, horizontal Metal5 stripes cross its upright Metal4 supply
pins and join TopMetal1. ``VDD!`` reaches only 38.8 um in from the pin edge and
``VDDARRAY!`` covers the rest, so the first power stripe lies 8 um from the pin
edge, which is the bottom of an R0 memory and the top of an MX one. The
channels themselves carry no Metal5 stripe, and 90% of Metal5 over the
stacks is left to the clock trunks and the signals that cross them. At an
assumed 0.1 W/mm2 (an estimate, since no power has been measured yet), a
Metal1 rail fed every 75.6 um drops under 0.1 mV, and a TopMetal1 stripe fed
only at its two ends about 19 mV, 1.8% of 1.08 V. The chip's TopMetal2
straps feed the stripes at every crossing, so the sign-off drop is expected
well below that.

The macro script stops with a message when a stack, its mouths and the
occupancy memory do not fit the outline. ``scripts/check_floorplan.tcl``
holds a legally placed layout to this plan: utilization between 0.50 and
0.60, no cell in a halo, a channel mouth or a routing band, each port group
on its edge, every bank in a pin-facing pair across a channel of 80 to
86 um, the stacks flush with their edges, signals up to Metal5, and the grid
on Metal1 rails, Metal5 and TopMetal1 only.

Floorplan of wgc8k
~~~~~~~~~~~~~~~~~~

``wgc8k``'s outline follows the same rules from its own netlist: an L whose
bounding box is 1.5 times as wide as tall, the notch of 40% by 45% for the
front end, 52% starting utilization and the core as the whole die. Its
taller banks no longer stack under the notch, so the script that places
the memories arranges the SE banks as two pairs side by side whenever a
stack of two pairs is taller than the SE leg. The figures come from the
trial netlist, whose synthesis the RTL freeze keeps (*wgc8k: trial netlist
and placement* in the run records).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - Cell area
     - 659,747 um2
     - synthesis at 8,192 pixels with ``wgc_lp``'s clock gating, without
       macros
   * - Macro area
     - 2,191,243 um2
     - 8 x 784.48 x 336.46 + 236.8 x 336.46 um, 1.76 times ``wgc``'s
   * - L-shaped core
     - 5,490,106 um2
     - (cells + macros) / 0.52, rounded up to rows and sites; 0.519 at the
       floorplan
   * - Die bounding box
     - 3,169.92 x 2,113.02 um (6,698,104 um2)
     - W = 1.5 H, 559 rows
   * - Notch
     - 1,268.16 x 952.56 um
     - inner corner at (1,901.76, 1,160.46)
   * - Pair
     - 756.08 um tall
     - 2 x 336.46 + 83.16, the channel of ``wgc``
   * - NW stack
     - 784.48 x 1,519.72 um
     - from the north edge down to 593.30 um, mouths open east
   * - SE banks
     - two pairs side by side, 1,652.12 um wide
     - 2 x 784.48 + 83.16 (the street), flush with the east and south
       edges, from x = 1,517.80 um; the stack (1,519.72 um) is taller than
       the SE leg (1,160.46 um)
   * - Street
     - 83.16 x 756.08 um
     - one channel wide, between the pairs, from the south edge to the top
       of the banks
   * - West pins
     - 133 at 4.01 um, 20 to 553.30 um
     - the edge below the NW stack's halo shared by the port count,
       within the 4.39 um that the review allows (5.62 um in ``wgc``)

The east pair's channel opens west into the street, and the street opens
north into the region below the notch, where the query logic stands. The
west pair's channel opens west only. A routing obstruction 2 um wide on
Metal3 and Metal5, the layers on which signals leave a channel, closes its
east end, so that the street carries only the east pair's signals
(finding D1 in the design review). With Metal2 and Metal4 closed too, the
street's edge lost two vertical tracks at both ends of the strip and the
global route overflowed there. The street keeps the channel's rows: its
capture, hold and spare cells stand in it, and its vertical layers,
Metal2 and Metal4, carry the east pair's signals and clock branches north.
The NW stack's upper pair sends its signals south past the lower pair's
mouth, so a corridor 20 um wide east of the NW mouths' keep-outs is kept
free of cells in this arrangement.

The occupancy memory stands R0 with its lower right corner at the inner
corner, pins down, and the 66 edge-point pins with ``clk_core`` and
``rst_core_n`` lie above it on the notch's inner edge (68 pins, 8.18 um
apart). The 66 report pins lie on the south edge west of the SE banks,
from 1,117.80 to 1,497.80 um (5.76 um apart). The grid, the capture rows,
halos, keep-outs and routing bands are those of ``wgc``, with the Metal5
stripes over the taller banks. Spare groups keep the 150 um reach over the
larger die, in the channels and the street too, and none stands in the
rows below the occupancy memory's read pins, where its capture flip-flops
belong.

``scripts/check_floorplan.tcl`` holds a placed ``wgc8k`` to this
arrangement: the pairs side by side with the east pair flush east and a
street of 80 to 86 um, the west channel's closure, the occupancy memory at
the inner corner with its pins down, banks R0 or MX only, the corridor
free of cells, and each pin group on its edge at its pitch.
``scripts/check_crossings.tcl`` counts, on the final global route, the
nets that cross each channel mouth on Metal3 and Metal5 and the street on
Metal2 and Metal4 against their tracks, and the nets through a closed
channel end, of which there must be none.

Spare grid
~~~~~~~~~~

The spare groups stand on a hexagonal grid. Its points are 240 um (500
sites) apart along a row of the grid, and the rows of the grid are 207.9 um
(55 cell rows) apart, each shifted by half a step against the last. A point
of such a grid is at most 138.6 um from any place between its points. The
first row of points lies 103.95 um above the south edge, and its first
point 120 um east of the west edge. The grid takes every point within half
a step or half a pitch of the die, so it also has a point on the west edge
in every other row and a row of points 20.79 um above the north edge.
In a first run without them, port buffers on the west edge stood up to
216 um from a group, and one at the north end of the notch edge 383 um.
The south edge lies half a pitch below the first row, so a place on it is
up to 158.8 um from a point, but less than 150 um from the nearest group's
outline.

A group is placed, as a block of two rows 26.4 um wide, at the free place
nearest its grid point. A free place lies on the rows and clear of the
memories, their 20 um halos, the capture channels with their mouth
keep-outs, the blockages (the routing bands and the blocked strip of the
SE leg among them) and the other groups. A grid point on a free row keeps
its group there. Any other point (on a memory, in a halo or a channel, or
outside the L) moves to the nearest free place, nearest first, and keeps
its group only if the group reaches a free row place that no group reaches
yet. Otherwise it gets no group, as in the strip above the SE stack and
beyond the memories at the die edges. The rule is taken on the free rows,
sampled every 4.8 um, and not on the cells of global placement, because
repair, the clock tree and hold repair put cells into rows that were empty
at global placement. Taken on the cells, it left two buffers of the
placement repair 181 and 195 um from every group in ``wgc``.

Each capture channel with rows then takes groups of its own, since the
grid gives none in it and its capture flip-flops, memory ties and repair
buffers would otherwise stand up to 825 um from a group. They stand evenly
along the channel on the two rows next to the routing band, on alternate
sides of it, so that the capture flip-flops keep the rows nearest their
pins. A group there reaches 58.6 um across the band to the farthest row,
and so 135.5 um along the channel; the 824 um of each of the four
channels with rows takes three groups. The channels' groups are numbered
after the grid's (``spare_52`` to ``spare_63``), so that the grid's
groups keep their names. Their flip-flop takes the clock of the facing
memories' clock pins, since the capture flip-flops come to the channel
only later. The script stops if a channel row place is left out of reach.
A first layout with them put a ``buf_1`` driving 486 um of wire into a
channel, which sign-off read at 0.891 ns of transition; the routed ECO
therefore holds data pins 15% under the 0.8 ns limit.

``flow/spares.tcl`` finds the rows, memories, halos, channels and
blockages by query, places the groups after global placement, before the
capture flip-flops and the scan chains, and fixes them, so that
legalization moves the logic around them. It writes the list of spares
(``spares.txt``) beside the results. ``scripts/check_spares.tcl`` reports
the spares by type and group and the largest distance from a standard
cell's centre to the nearest group's outline, and fails a placed or
routed layout in any of these cases:

- a group has fewer cells of a type than the mix;
- a standard cell, in a capture channel or not, is more than 150 um from
  every group (cells in the channels are reported apart too);
- a spare input is off its group's ``tielo``, a spare gate output is
  connected, or the ``tiehi`` drives no net or a net with a load, unless the
  spare is listed as used by a change (a used spare still counts toward the
  mix, and is reported as used);
- given the list written at placement, a spare is missing or has another
  master, place or orientation.
