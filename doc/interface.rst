Ilsan-WGC interface
===================

This document gives what is seen at the ports and registers of ``wgc``.
The function behind them is in *Ilsan-WGC specification*. The speed grade
``wgc125`` has the same ports and registers. The functional change
``wgc_eco1`` differs only in its counters, which each start clears, and in
its ``VERSION`` (see *Ilsan-WGC specification*, Counters per image). The
metal-only change ``wgc_eco2`` is ``wgc_eco1`` with the read-only ``CONFIG``
register at 0x40 and its own ``VERSION`` (see *Ilsan-WGC specification*,
Configuration register). The derivative ``wgc8k`` for an 8,192-pixel line
has the ports and registers of ``wgc_eco2``, with the differences given in
`Line width of 8,192 pixels`_.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 115 MHz
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``rst_reg_n``
     - in
     - 1
     - asynchronous
     - register reset, active low
   * - ``rst_por_n``
     - in
     - 1
     - asynchronous
     - power-on reset of the register-clock divider, active low
   * - ``pt_valid``
     - in
     - 1
     - ``clk_core``
     - an edge point is offered
   * - ``pt_data``
     - in
     - 64
     - ``clk_core``
     - the edge point
   * - ``pt_ready``
     - out
     - 1
     - ``clk_core``
     - the block takes the point
   * - ``rpt_valid``
     - out
     - 1
     - ``clk_core``
     - a report is offered
   * - ``rpt_data``
     - out
     - 64
     - ``clk_core``
     - the report
   * - ``rpt_ready``
     - in
     - 1
     - ``clk_core``
     - the receiver takes the report
   * - ``s_axi_*``
     -
     - 
     - ``clk_reg``
     - AXI4-Lite slave: ``awvalid``, ``awready``, ``awaddr[11:0]``,
       ``awprot[2:0]``, ``wvalid``, ``wready``, ``wdata[31:0]``,
       ``wstrb[3:0]``, ``bvalid``, ``bready``, ``bresp[1:0]``, ``arvalid``,
       ``arready``, ``araddr[11:0]``, ``arprot[2:0]``, ``rvalid``,
       ``rready``, ``rdata[31:0]``, ``rresp[1:0]``
   * - ``reg_phase``
     - out
     - 1
     - ``clk_core``
     - phase of ``clk_reg``
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode: reset synchronizers bypassed, register clock gate open
   * - ``scan_en``
     - in
     - 1
     - static in functional mode
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - ``clk_core`` in shift
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk_core`` in shift
     - scan chain outputs, 0 while ``scan_mode`` is 0

Every port is registered at the block edge, apart from the clock, the
resets and the static test inputs. Hold ``scan_mode`` and ``scan_en`` at 0
in functional operation.

Streams
-------

Both streams transfer a word at each rising edge of ``clk_core`` at which
valid and ready are both 1. A valid, once 1, stays 1 with its data unchanged
until the transfer. The block raises ``pt_ready`` without waiting for
``pt_valid``.

``pt_ready`` is 0 while the core is in reset, until its synchronizer
releases, and while the core is stopped. ``rpt_valid`` is 0 in core reset.

Edge point (``pt_data``)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 14:0
     - x, 1/8 pixel (0 to 4095.875 pixels)
   * - 15
     - ignored
   * - 31:16
     - y, 1/8 pixel, wrapping every 8,192 lines
   * - 39:32
     - normal, 1/256 turn, pointing from conductor to space
   * - 55:40
     - contour tag
   * - 56
     - last point of a contour piece
   * - 63:57
     - ignored

Points arrive in strips 32 lines tall, strip after strip, with each contour
piece's points together, in order along the contour and under one tag. Tags
of consecutive pieces must differ, or the last flag must close the first
piece. A strip without an edge point sends nothing. No point may arrive
before its strip has been scanned, and every point must arrive within the
scan time of 32 further strips (32 x 32 x 1,024 ``clk_core`` cycles at
four pixels a cycle). After 2^21 ``clk_core`` cycles (64 strips' time)
with no segment to file, the block empties its band, and the next segment
starts a new one in its own row. A segment of an earlier strip is legal
input: one row back it is checked and filed, and two to 128 rows back it is
reported unchecked with kind 3 and counted in ``OUT_OF_BAND``.

Report (``rpt_data``)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 14:0
     - x of the first point of the new segment
   * - 30:15
     - y of the first point of the new segment
   * - 46:31
     - tag of the new segment
   * - 54:47
     - low 8 bits of the tag of the filed segment (0 when unchecked)
   * - 61:55
     - distance, 1/8 pixel (0 when unchecked)
   * - 63:62
     - kind: 0 width violation, 1 gap violation, 2 unchecked (bucket
       full), 3 unchecked (out of band)

The order of reports is free: reports of one segment, and of segments in
flight together, can leave in any order. A test must compare reports as a
multiset.

Line width of 8,192 pixels
~~~~~~~~~~~~~~~~~~~~~~~~~~

``wgc8k`` has the same ports, widths, clocks and handshakes. Four things
differ. The edge point's x takes all of ``pt_data[15:0]`` (0 to 8191.875
pixels), so bit 15 is no longer ignored. The report takes one more bit of
x and one less of the filed segment's tag. ``CONFIG`` and ``VERSION`` read
other values, and ``VERSION`` bits 15:12 tell software which ``CONFIG``
layout it reads. A line takes 2,048 ``clk_core`` cycles, so the strip times
of the edge point double, and the band empties after 2^22 cycles with no
segment to file.

.. list-table::
   :header-rows: 1

   * - ``rpt_data`` bits
     - Field in ``wgc8k``
   * - 15:0
     - x of the first point of the new segment
   * - 31:16
     - y of the first point of the new segment
   * - 47:32
     - tag of the new segment
   * - 54:48
     - low 7 bits of the tag of the filed segment (0 when unchecked)
   * - 61:55
     - distance, 1/8 pixel (0 when unchecked)
   * - 63:62
     - kind, as above

.. list-table::
   :header-rows: 1

   * - Register
     - ``wgc_eco2``
     - ``wgc8k``
   * - ``VERSION`` (0x1C)
     - 0x57470003, ``CONFIG`` layout 0
     - 0x57471003, ``CONFIG`` layout 1
   * - ``CONFIG`` (0x40)
     - 0x20088042: 3:0 lanes (2), 7:4 rows in the band (4), 15:8 bucket
       columns (128), 23:16 records a bucket holds (8), 31:24 bucket edge
       in pixels (32)
     - 0x80810042: 3:0 lanes (2), 7:4 rows in the band (4), 19:8 bucket
       columns (256), 25:20 records a bucket holds (8), 31:26 bucket edge
       in pixels (32)

``VERSION`` bits 15:12 give the ``CONFIG`` layout and bits 11:0 the function
revision. Software that reads ``CONFIG`` must check both. Everything else
at the ports and registers, the register map, the outcomes where requests
meet, and every reset, is as in ``wgc_eco2``.

Register clock
--------------

``clk_reg`` rises at every other rising edge of ``clk_core``: at those
before which ``reg_phase`` is 1. AXI4-Lite signals change and are sampled
at those edges only. Derive the chip's register clock from ``reg_phase``, or
check its phase against it. ``reg_phase`` keeps toggling through core and
register resets and stops only in ``rst_por_n``.

AXI4-Lite
---------

The slave takes one write and one read at a time. A write is taken when
both ``awvalid`` and ``wvalid`` are 1, and ``awready`` and ``wready`` rise
together for one cycle. ``bvalid`` follows one cycle later and stays until
``bready``. A read is taken on ``arvalid``, and ``rvalid`` follows one cycle
later and stays until ``rready``. The slave takes no new write until the
response of the last is taken, and likewise for reads. ``awprot``,
``arprot`` and ``wstrb`` are ignored: every write writes the whole
register. Address bits 1:0 are ignored.

When a read and a write are taken in the same cycle, the read returns the
value from before the write.

Responses are OKAY (0) or SLVERR (2). A read of an unmapped address returns
SLVERR with data 0. A write to a read-only or unmapped address returns
SLVERR.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``CTRL``
     - RW
     - 0
     - 0: ``ENABLE``
   * - 0x04
     - ``STATUS``
     - RO
     - 0
     - 0: ``IDLE``, 1: ``RUNNING``
   * - 0x08
     - ``WIDTH_MIN``
     - RW, rule
     - 16
     - 7:0, 1/8 pixel, at most 128
   * - 0x0C
     - ``GAP_MIN``
     - RW, rule
     - 16
     - 7:0, 1/8 pixel, at most 128
   * - 0x10
     - ``CUTOFF``
     - RW, rule
     - 64
     - 7:0, 1/8 pixel, at most 128 (16 pixels)
   * - 0x14
     - ``CHORD_TOL``
     - RW, rule
     - 4
     - 7:0, 1/8 pixel, at most 32
   * - 0x18
     - ``FACING_TOL``
     - RW, rule
     - 16
     - 7:0, 1/256 turn, at most 32
   * - 0x1C
     - ``VERSION``
     - RO
     - 0x57470001; 0x57470002 in ``wgc_eco1``; 0x57470003 in ``wgc_eco2``
     - 31:0
   * - 0x20
     - ``POINTS``
     - RO
     - 0
     - points taken on ``pt``
   * - 0x24
     - ``SEGMENTS``
     - RO
     - 0
     - segments of two points or more
   * - 0x28
     - ``CANDIDATES``
     - RO
     - 0
     - facing candidates queued
   * - 0x2C
     - ``WIDTH_VIOL``
     - RO
     - 0
     - width violations reported
   * - 0x30
     - ``GAP_VIOL``
     - RO
     - 0
     - gap violations reported
   * - 0x34
     - ``REFUSED``
     - RO
     - 0
     - segments refused by a full bucket
   * - 0x38
     - ``OUT_OF_BAND``
     - RO
     - 0
     - segments out of band
   * - 0x3C
     - ``STALL_CYCLES``
     - RO
     - 0
     - cycles with ``rpt_valid`` 1 and ``rpt_ready`` 0
   * - 0x40
     - ``CONFIG``, ``wgc_eco2`` only
     - RO
     - constant 0x20088042
     - 3:0 distance lanes (2), 7:4 bucket rows in the band (4), 15:8
       bucket columns in a row (128), 23:16 records a bucket holds (8),
       31:24 bucket edge in pixels (32)

Unused bits read 0. Addresses from 0x40 up are unmapped in ``wgc``,
``wgc125`` and ``wgc_eco1``, and from 0x44 up in ``wgc_eco2``. The counters are
32 bits wide and wrap. In ``wgc`` and ``wgc125`` they are cleared only by the
core reset. In ``wgc_eco1`` each start of the core clears them too, at the
``clk_core`` edge at which the core begins to run, so that they count one
image.

``STATUS.IDLE`` is 1 when the core holds no point, segment, candidate or
report. The core's idle signal is registered once on ``clk_core`` and then
passes through a two-flop synchronizer on ``clk_reg``. Counted from the
``clk_core`` edge at which the drain's last report is transferred, a
``STATUS`` response first presented at the eighth edge after it or later
reads ``IDLE`` 1, and one presented at the seventh or earlier reads 0.
``IDLE`` reads 0 after a register reset until the fourth ``clk_reg`` edge
after ``rst_reg_n`` rises, two cycles for the reset's synchronizer and two
for the idle synchronizer, so a rule write taken before the sixth
``clk_reg`` edge after ``rst_reg_n`` rises is refused. In a ``STATUS``
read taken from the third ``clk_reg`` edge after ``rst_core_n`` falls
until the core reset's synchronizer releases, it reads 0, so a rule write
taken from the fourth returns SLVERR.

``STATUS.RUNNING`` passes through the same kind of synchronizer. It reads 1
from the start of the core until the core sees ``ENABLE`` fall, also while
back pressure holds ``pt_ready`` low, and 0 while the core drains.

``CTRL`` can be written at any time. A rule register (``WIDTH_MIN`` to
``FACING_TOL``) takes a write only while ``ENABLE`` is 0, ``IDLE`` is 1 and
the value is in range, as they stand at the ``clk_reg`` edge before the
write's handshake. The whole 32-bit word is compared with the maximum,
so a word such as 0x105 is out of range. Otherwise the write returns SLVERR
and changes nothing.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Consecutive segments in one bucket
     - The second sees the first as filed, and the pair is tested.
   * - A rule write while ``ENABLE`` is 1 or the core is busy
     - SLVERR, and the rule is unchanged.
   * - ``ENABLE`` set again before ``IDLE`` rises
     - The core finishes its drain with its old copy of the rules, then
       copies the rules and starts.
   * - Reports of one segment, and of segments in flight together
     - Order free.
   * - A counter read in the cycle that ``rst_core_n`` asserts
     - The value is undefined.
   * - A counter read while the counter counts
     - Returns the value at one ``clk_core`` edge between the address
       handshake and the data; which edge is free. The value at an edge
       counts every event before that edge.
   * - ``wgc_eco1``: a count in the cycle of the start's clear
     - Cannot occur in functional mode, because the core is idle and not yet
       running. The testbench asserts it. In scan capture the clear wins.
   * - ``wgc_eco1``: a counter read whose edge is the edge of the clear or
       an earlier one
     - Returns the last image's count.
   * - ``wgc_eco1``: a counter read whose edge is later than the clear
     - Returns the new image's count, counted from 0. A read never returns
       a mix, but eight reads that straddle a start can return counters of
       two images.
   * - ``wgc_eco1``: ``ENABLE`` set again, or a start waiting for stalled
       reports, before the counters are read
     - The start waits until the core is idle, and the drained image's
       counts, stall cycles included, are read until then. The start then
       clears them.
   * - ``wgc_eco1``: a start abandoned in the four-cycle wait
     - The counters keep the last image's counts.
   * - ``wgc_eco1``: ``rst_core_n`` during the start
     - The counters clear as in any core reset. The start after the reset
       clears them again.
   * - ``wgc_eco1``: ``rst_reg_n`` during the start
     - The counters are kept. If ``ENABLE`` falls before the check, the start
       is abandoned. Otherwise the core starts, clears the counters, and
       drains at once.
   * - ``wgc_eco2``: a read of 0x40 to 0x43
     - OKAY with 0x20088042, for any ``arprot``, taken and answered like
       any read.
   * - ``wgc_eco2``: a ``CONFIG`` response held by ``rready`` while another
       read address waits, or another response held while 0x40 waits
     - The held response does not change.
   * - ``wgc_eco2``: a read of ``CONFIG`` and a write taken in one cycle
     - The read returns ``CONFIG``. A write to 0x40 returns SLVERR and a
       write elsewhere acts as usual.
   * - ``wgc_eco2``: a write to ``CONFIG``
     - SLVERR, and nothing changes, as for any read-only register.
   * - ``wgc_eco2``: a read or write from 0x44 up
     - SLVERR; a read returns data 0.
   * - ``wgc_eco2``: ``rst_reg_n`` with a ``CONFIG`` response pending
     - The response is dropped, as any is. The first read after the reset
       returns ``CONFIG``.
   * - ``wgc_eco2``: a read of ``CONFIG`` while ``rst_core_n`` is low
     - OKAY with 0x20088042.
   * - A read and a write taken in one cycle
     - The read returns the value from before the write.
   * - An AXI4-Lite request during ``rst_reg_n``
     - Not taken: ``awready``, ``wready`` and ``arready`` stay 0.

Starting and stopping
---------------------

To check an image:

1. Write the rules while ``ENABLE`` is 0 and ``IDLE`` is 1.
2. Write 1 to ``CTRL``. From a stopped, idle core, ``pt_ready`` is 1 from
   the ninth ``clk_core`` edge after the handshake of the write. A
   ``STATUS`` response presented at the fourteenth ``clk_core`` edge after
   the handshake or later reads ``RUNNING`` 1.
3. Send the points and take the reports.
4. Write 0 to ``CTRL``. ``pt_ready`` is last 1 at the fourth ``clk_core``
   edge after the handshake of the write, and the points taken up to then
   belong to the image. The fitter closes its open segment, and the core
   drains.
5. Wait for ``STATUS.IDLE``. All reports of the image have then left.
6. Read the counters. In ``wgc_eco1`` they hold this image's counts until
   the next start, so read them before you write 1 to ``CTRL`` again.

Each start restarts the band, so no record of an earlier image is read.
