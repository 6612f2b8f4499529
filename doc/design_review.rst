Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. A second review of the
plan followed, with cases worked by reading alone. Each row gives the
failing case, its severity, what was changed, and the bench run or flow run
that covers it. Bench runs are named by their plusargs (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With seven candidates in the last neighbor read, segment N is decided
       near cycle 27 while slot N+2 is due at 20, so holding slots until
       older segments are decided drops the rate to 13.5 cycles a segment.
     - high
     - Segments in flight are not limited. The lanes take the candidate
       queue in order, a slot waits only for queue room, and the report
       order is free.
     - ``workload``, with candidates in the home bucket and in late
       neighbors, prints ``cycles_per_segment``.
   * - R2
     - Line-ordered input changes tag at every point, and contour-ordered
       input runs the band past its own right side, so most segments are
       refused or unchecked.
     - high
     - The point stream is specified as strips one bucket row tall, with
       each contour piece together and a last-point flag.
     - ``stress`` and ``workload`` (multi-strip images with traces across
       strip edges), ``corner`` (an out-of-order segment is unchecked).
   * - R3
     - The y coordinate wraps, and a 12-bit row tag aliases after 4,096
       rows, so stale records come back.
     - high
     - Rows are modular and compared within a window of +/-128 rows. Row
       tags are replaced by 512 valid bits, cleared for every entering row
       slot and by a core reset.
     - ``corner`` (y wrap, a column left untouched for more than four rows
       and reused), gate-level runs from random memory contents.
   * - R4
     - Clearing ``ENABLE`` leaves the open segment waiting, so the core is
       never idle and every rule write returns SLVERR.
     - high
     - A falling ``ENABLE`` and the last flag close the open segment.
       ``STATUS.IDLE`` reports the drain, and rule writes are taken only
       while ``ENABLE`` is 0 and ``IDLE`` is 1.
     - ``restart`` (disable, poll, change a rule, enable, check against
       the model), ``regs`` (SLVERR while enabled), ``idle``.
   * - R5
     - A register reset alone clears the rules under a running core, and
       its asynchronous clear reaches core flip-flops.
     - high
     - The core holds its own copy of the rules, reset by the core reset
       only. A register reset clears ``ENABLE``, which reaches the core
       through a synchronizer, and the core drains with its old rules.
     - ``reg_reset`` (register reset with work queued, checked with the
       old rules, and an access in the first cycle after the reset),
       ``reset_sweep``.
   * - R6
     - The divider toggle restarts two or three core edges after a reset,
       so a chip register clock released by the same edge is off by one
       core cycle half the time.
     - medium
     - The toggle is reset by ``rst_por_n`` alone (see S4), and
       ``reg_phase`` is the phase reference for the chip.
     - Every run checks that ``reg_phase`` keeps toggling;
       ``core_reset``, ``reg_reset`` and ``reset_sweep`` reset in mid-traffic.
   * - R7
     - A 50 um channel with the default halo on both pin edges leaves two
       rows, where the pair's capture flip-flops and hold buffers need five.
     - high
     - Pin edges inside a channel carry a keep-out of one row, and the
       capture rows stand at the pin edges. The channel is 22 rows, with a
       12-row routing band in the middle for the signals that leave its
       mouth. Other macro edges keep 20 um. The floorplan script checks the
       stacks against the outline.
     - The floorplan script's own check, the first placement, and the
       floorplan check in CI.
   * - R8
     - Metal1 rails and Metal5 stripes run the same way, so most rails are
       not connected.
     - high
     - Rails join vertical TopMetal1 stripes by via stacks, and Metal5
       stripes cross the macros' Metal4 supply pins.
     - ``signoff run --early`` and the grid check on the placed design,
       the IR drop of the first full pass.
   * - R9
     - The SRAM pins' own transition limit of 0.5952 ns is tighter than the
       grade's 0.8 ns.
     - low
     - The grade keeps the tighter pin limit and lists those pins.
     - The grade comparison, seen to fail on a loose input.
   * - R10
     - ``LANES`` chosen by instance count could be two, which cannot carry
       seven candidates in 10 cycles.
     - medium
     - Not taken. The requirements give the candidate count for each lane
       count, so the workload's count follows ``LANES``.
     - ``workload`` at the chosen ``LANES``.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Blank strips let the band jump several rows, but only one row slot
       is cleared, so records 128 lines away are read as new.
     - high
     - Every row that enters the band has its slot cleared, all four when
       the band moves four rows or more.
     - ``corner`` (the band case: steps of 2, 3 and 5 rows), ``dense``
       (buckets reused with stale records above the live count).
   * - S2
     - Closing segments at 32 pixels less the cutoff splits full-height
       edges, so seven 5-pixel conductors in one bucket give 14 records and
       six refusals.
     - high
     - Segments close at bucket edges and at one bucket's length, so every
       segment lies in one bucket and the 3x3 read still covers a 16-pixel
       cutoff.
     - ``corner`` (the full case: seven 5-pixel conductors in one bucket
       over three strips, no refusal).
   * - S3
     - After a core reset or a restart the band keeps an old origin, so a
       mid-scan segment compares as out of band, or reads the previous
       image's records.
     - high
     - The band restarts after a core reset and at each start: the first
       segment sets ``R`` to its row and clears all 512 valid bits.
     - ``restart`` (new image in mid-scan rows), ``core_reset``.
   * - S4
     - With both resets asserted the divider stops, so a chip register
       clock derived from ``reg_phase`` stops and the chip cannot release
       its resets.
     - high
     - A separate ``rst_por_n`` resets the divider. Core and register
       resets, alone or together, leave it running.
     - ``core_reset`` (both resets together), ``reset_sweep`` (all three
       at their minimum lengths, ``reg_phase`` held at 0 only through
       ``rst_por_n``).
   * - S5
     - The core loads the rules on an enable that rises while it still
       drains, or while a register reset clears them, and starts with a
       mixed copy.
     - high
     - Rules are copied only while the core is idle and stopped, and the
       core starts only if the synchronized enable is still high four
       cycles after the copy.
     - ``restart`` (enable set again before idle), ``reset_sweep``
       (register reset in each cycle of an enable write).
   * - S6
     - A core reset changes ``IDLE`` asynchronously while the register
       domain decides a rule write, so part of the rule is written while the
       response is SLVERR.
     - high
     - ``IDLE`` passes a two-flop synchronizer on ``clk_reg``, and one
       registered accept bit drives both the write and the response.
     - ``reset_sweep`` (core reset in each cycle of an enable write, of a
       counter read and of a rule write with the core idle, and over 24
       cycles around a rule write with the core holding reports, so that
       ``IDLE`` rises under it; every write ends with OKAY and the new rule
       or SLVERR and the old one), ``idle`` (``IDLE`` polled through
       drains).

Review of the change wgc_eco1
-----------------------------

The change that clears the counters at each start was reviewed while its
RTL patch was still an uncommitted draft, by a reviewer who had no part in
it and was given only the change's text and the specification. The draft
was not changed by the review; the specification's wording was. The reviewer worked each case by
reading alone. The outcomes are now stated in *Ilsan-WGC specification*
(Counters per image) and in the interface's Where requests meet. Runs named
``restart`` are parts of that bench run in the patched testbench; the
assertions of ``make LEVEL=wgc_eco1 start-check`` are bound into the
register block and run over every bench run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Case
     - Severity
     - Outcome and text
     - Covered by
   * - C1
     - A count in the cycle of the clear.
     - high
     - Cannot occur: the core was idle at the copy and takes no point until
       it runs. The clear wins, which matters only in scan capture. Stated.
     - ``start-check`` (every count input 0 in that cycle, at 154 starts over
       the 12 runs; seen to fail on a forced count, which the port-level
       bench alone missed).
   * - C2
     - A counter read at, before and after the clear. The draft said reads
       use next values and that a read at the clear returns the old count,
       which the reviewer found contradictory as worded.
     - high
     - A read returns the count at one edge between handshake and data: at
       or before the clear the last image's count, after it the new image's.
       Never a mix within one read; eight reads may straddle two images.
       Restated by edges.
     - ``restart`` read sweep over 36 starts (POINTS and STALL_CYCLES at 12
       phases, the others at 2): 9 reads spanned a start, 3 gave the old
       count and 6 the new.
   * - C3
     - A start while the last image's reports are stalled.
     - medium
     - The start waits for idle. The stall cycles keep counting for the old
       image, and the start clears them. The host must read before writing
       1 to ``CTRL``. Stated.
     - ``restart`` (reports held 60 cycles: ``STATUS`` 00, no point taken,
       POINTS held, STALL_CYCLES counting).
   * - C4
     - ``ENABLE`` set again before ``IDLE`` rises.
     - medium
     - The drained image's counts are cleared at the start. Interface row
       and Starting and stopping step 6 added.
     - ``restart`` (every image of the read sweep is chained this way).
   * - C5
     - A start abandoned in the four-cycle wait.
     - medium
     - Clears nothing; the clear is tied to the edge at which the core
       runs. Stated.
     - ``restart`` (register reset swept after the enable write: offsets 0
       to 4 did not start and kept the counts, 5 and 6 started and read 0).
       Which offsets copied the rules is not visible at the ports.
   * - C6
     - A core reset during the start, in each cycle of the wait and of the
       clear.
     - low
     - The counters clear as in any core reset, and the start after it
       clears them again. Stated.
     - ``restart`` (core reset at 0 to 10 cycles after the enable write),
       ``start-check``.
   * - C7
     - A register reset during the start.
     - low
     - ``rst_reg_n`` never clears the counters. It abandons the start or,
       later, lets the core start and drain at once. Interface row added.
     - ``restart`` (the sweep of C5).
   * - C8
     - Scan shift and capture.
     - low
     - The counters hold pattern data after scan until ``rst_core_n``, like
       every core register. Stated.
     - ``make LEVEL=wgc_eco1 scan-sim`` (every chain of the changed netlist),
       sign-off's equivalence in functional mode.
   * - C9
     - Counter wrap across a clear.
     - low
     - Set by the text: 32 bits, wrap, and the clear takes all 32.
     - Not tested by a run: the bench does not preload a counter near its
       wrap. Listed as a weakness.
   * - C10
     - Reading after ``IDLE``, then re-enabling.
     - medium
     - The counters are not cleared when ``ENABLE`` falls; the drain's
       counts belong to the image. Once ``STATUS.RUNNING`` reads 1 the clear
       has happened. Stated.
     - ``restart`` (counts held 300 cycles after ``IDLE`` and through a
       write of all five rules).
   * - C11
     - Back-to-back images with no reset.
     - medium
     - Each image reads its own counts. Set by the text.
     - ``restart`` (four images, REFUSED, OUT_OF_BAND and STALL_CYCLES each
       nonzero in one and 0 in the next), ``start-check``.
   * - C12
     - ``CTRL`` written 1 while already 1, and a short 0-then-1 mid-image.
     - low
     - The first does nothing; the second drains, starts again and clears,
       which splits the image. Set by the text.
     - ``restart`` (``ENABLE`` set again before ``IDLE``); a write of 1
       while running is not swept.
   * - C13
     - Which edge is the start: ``pt_ready`` is registered.
     - low
     - The clear is at the edge at which the core runs, and ``pt_ready``
       opens one edge later. Stated.
     - ``start-check`` (counters 0 after the edge at which the run begins).
   * - C14
     - ``VERSION`` and the interface's register table.
     - low
     - 0x57470002 in ``wgc_eco1``, 0x57470001 in ``wgc`` and ``wgc125``.
       The table and the counter note now say so.
     - ``regs`` (VERSION read after both resets, with a late ``rready``,
       after refused writes).

Review of the change wgc_eco2
-----------------------------

The change that adds ``CONFIG`` was reviewed before any of its patches was
written, by a reviewer who had no part in it and was given only the
change's text, the specification with its spare plan, and the interface.
The reviewer worked each case by reading alone and counted the gates of a
minimal patch by hand. The specification and the interface were restated
after the review (*Ilsan-WGC specification*, Configuration register and
Spare cells; the interface's Registers and Where requests meet). Runs
named ``regs``, ``core_reset`` and ``reg_reset`` are bench runs of the
patched testbench; the layout items are targets of ``make
LEVEL=wgc_eco2``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Case
     - Severity
     - Outcome and text
     - Covered by
   * - R1
     - The field values against the specification, and their encoding.
     - low
     - Each field is the plain count; the bucket field is the edge in
       pixels and the row field the number of bucket columns. Stated.
     - The model's tests (each field against the sizes the model is built
       with); ``regs`` reads the value that the model writes for the cases.
   * - R2
     - "From the design's own parameters" was not defined, since only
       ``LANES`` is a parameter.
     - medium
     - The register block takes the sizes as parameters, which the top level
       derives from the widths its units are built with (column, row slot,
       bank write enables, record coordinate). One constant is new: three
       fraction bits of a coordinate. An elaboration check holds the value
       to 0x20088042 at ``LANES`` = 2. Stated.
     - Elaboration in synthesis, the lint and the simulators; the check was
       seen to stop elaboration with a column count of 129.
   * - R3
     - Address decode edges and aliasing.
     - high
     - All ten word address bits are decoded. Stated.
     - ``regs``: reads and writes at 0x40 to 0x43, every one-bit neighbour
       of 0x40, 0x3C, 0x7C, 0x80 and 0xFFC, with the core stopped, running
       and with counters loaded. Seen to fail with 0x44 aliased.
   * - R4
     - A widened "mapped" term could return ``CTRL`` or ``CONFIG``.
     - high
     - The patch sets the five data bits and clears the SLVERR bit on its
       own decode. Stated.
     - ``regs`` (``CONFIG`` read with ``ENABLE`` = 1 and non-default rules
       is exactly 0x20088042); seen to fail with ``CONFIG`` ORed with
       ``CTRL``.
   * - R5
     - The new terms must not reach a held response.
     - high
     - The terms are qualified by the read's load, as the derived patch
       shows (the read state is in every difference). Stated.
     - ``regs`` (a ``CTRL`` response held six cycles while 0x40 waits, and
       the reverse); a bench monitor that read data and response stay
       still while ``rvalid`` is 0. Seen to fail with ``CONFIG`` ORed into
       the held data.
   * - R6
     - A write to 0x40.
     - medium
     - SLVERR and no change, as in ``wgc_eco1``; the write path is not
       patched. Stated.
     - ``regs`` (all 16 ``wstrb`` values with varied ``awprot`` and data
       while a rule write is open, every register read before and after).
   * - R7
     - A read and a write taken in one cycle.
     - medium
     - The three combinations in the interface's table.
     - ``regs`` (each combination, checked to be taken in one cycle).
   * - R8
     - Reads during either reset.
     - medium
     - A pending response is dropped at ``rst_reg_n``, and ``rst_core_n``
       does not touch ``CONFIG``. Stated.
     - ``reg_reset`` and ``core_reset`` (resets swept over each cycle of a
       ``CONFIG`` read, a read waiting across the release, two reads during
       a 40-cycle core reset).
   * - R9
     - Response codes, ``arprot`` and how software finds ``CONFIG``.
     - low
     - OKAY at 0x40 to 0x43 for every ``arprot``; software checks
       ``VERSION`` first. Stated.
     - ``regs`` (all eight ``arprot`` values, ``VERSION`` exactly
       0x57470003).
   * - R10
     - ``VERSION`` bit 0 needs its own term.
     - high
     - The patch holds it: a decode of the ``VERSION`` word sets bit 0.
     - The derived patch (two differences, one of them the ``VERSION``
       read), ``equiv-change``, sign-off's equivalence.
   * - R11
     - Gate count against the spare mix.
     - high
     - The patch is 28 gates (7 multiplexers, 8 NAND, 10 NOR, one
       inverter), on 31 spares in six groups near the register block, with
       AND-OR and OR-AND gates standing in for NAND and NOR and five spare
       buffers on the long nets. The NAND and NOR counts were tight, as
       found: the first mapping spread over six groups and missed the
       transition limit, and a buffer joined the mix. The run record gives
       the counts and attempts.
     - ``make LEVEL=wgc_eco2 eco`` (the stage fails if a type runs out).
   * - R12
     - Spares used before, and how the spare check counts used ones.
     - high
     - ``wgc_eco1`` places new cells and uses no spare. The check counts a
       used spare toward the mix and reports it as used. Stated.
     - ``check-floorplan`` on the ECO layout with the patch's list of used
       spares.
   * - R13
     - Read path timing, the counter reads at one core period.
     - high
     - The counter paths keep one core period. Slack of the changed read
       data and response inputs before and after is in the run record.
     - Sign-off slack; the stage's own report of the changed paths.
   * - R14
     - Drive and transitions with only size-1 spares.
     - medium
     - No cell can be added, so the stage fails on any transition or
       capacitance miss.
     - Sign-off electrical; the stage's check after routing.
   * - R15
     - Routing layers: the text said Metal1 to Metal3.
     - medium
     - The changed nets route on Metal2 and Metal3; Metal1 keeps pins and
       rails. Stated.
     - Sign-off frozen layers (Metal4 and above), DRC, LVS and antennas;
       ``check-wires``.
   * - R16
     - Which existing nets change.
     - medium
     - The patch lists them: the old data inputs, the decode sources, the
       ties it releases and its new nets. The ceiling of rerouted nets is
       their number.
     - Sign-off goal ``nets_rerouted``; ``check-change-config``.
   * - R17
     - Equivalence and gate-level checks.
     - high
     - The routed netlist is proved against the twice-patched RTL's
       netlist by sign-off, and against ``wgc_eco1``'s routed netlist but for
       the two reads by the own masked proof.
     - Sign-off equiv, rtl and gatesim; ``equiv-change``.
   * - R18
     - Scan and the spare flip-flop.
     - medium
     - No flip-flop or scan net changes; the chains equal ``wgc_eco1``'s.
     - ``scan-sim`` and ``check-scan`` on the ECO layout.
   * - R19
     - "Near its loads" was not defined.
     - low
     - Each patch cell takes the nearest free spare to the middle of its
       loads and of the drivers it takes from. The distances are in the run
       record.
     - ``make LEVEL=wgc_eco2 eco`` (the patch log).

Review of the derivative wgc8k
------------------------------

The plan of ``wgc8k`` changes the memories, the outline and the floorplan,
so it was reviewed before any design work by a reviewer who had no part in
it and was given only the requirements, the released plan and the
derivative's plan. The reviewer worked cases by reading and arithmetic.
Checking D2 against the read budget also corrected the capture flip-flop's
setup in the plan to 0.30 ns, which leaves the 1024-deep read at -0.11 to
+0.05 ns with no clock lead (*Ilsan-WGC specification*, Memories).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The west SE pair spans x 1,502 to 2,287 um, so its pins east of
       x 1,895 um are nearer the inner corner through the street between
       the SE pairs than through its own mouth. With both pairs in it the
       street must carry about 313 signals, and the clock branches that
       reach the east channel only through it, against about 219 tracks.
       The same branches bring each mouth to about 217 of 219.
     - medium
     - The west pair's channel opens west only, and a routing blockage
       closes its east end, so the street carries only the east pair's
       signals. The street is counted on its own vertical layers, and is
       made two channels wide if one does not carry them.
     - The crossing counts of every mouth and of the street against their
       tracks at global route of ``wgc8k``, with no overflow (run record
       *wgc8k: floorplan*).
   * - D2
     - Placement cannot shorten capture to filter. The far corners of the
       NW and SE channels are 4.50 mm apart, so one of them is at least
       2.25 mm from the filter wherever it stands (2.46 mm at the inner
       corner, about 1.92 mm in ``wgc``).
     - medium
     - The path is budgeted at the trial placement, with the long capture
       nets on the upper signal layers. If it misses, a register stage at
       the inner corner is added in the 8,192-pixel build only, paid for
       by one lane stage, so a read still reaches its first decision in 10
       cycles.
     - The placed and routed timing of the capture-to-filter paths from the
       farthest pins (run record *wgc8k: trial netlist and placement*),
       and the RTL's latency assertion in every bench run at 8,192 pixels.
   * - D3
     - 133 pins on the west edge at the released 5.62 um pitch take 747 um,
       but only about 584 um is left below the NW stack.
     - low
     - The west pitch is set from the port table, at most 4.39 um (4.32 um,
       nine Metal3 tracks).
     - ``check-floorplan`` (pin sides and pitch) and the placed layout of
       ``wgc8k``.
