Ilsan-WGC integration notes
===========================

``wgc`` is delivered as a hard macro for IHP SG13G2, in two speed grades:
``wgc`` at 115 MHz and ``wgc125`` at 125 MHz (see `Speed grades`_), as
``wgc_lp``, a drop-in of ``wgc`` at lower power (see `Low-power drop-in
wgc_lp`_), as
``wgc_eco1``, the layout of ``wgc`` with counters that count one image (see
`Functional change wgc_eco1`_), and as ``wgc_eco2``, the layout of
``wgc_eco1`` with the ``CONFIG`` register, changed in metal only (see
`Metal-only change wgc_eco2`_). Both grades carry spare cells for such
changes (see `Spare cells`_). The derivative ``wgc8k`` for an 8,192-pixel
line is a block of its own (see `Derivative wgc8k`_). It is an
L-shaped block whose northeast notch is left free for the edge-extraction
front end. This document gives what the chip must provide around it. The ports and
registers are in *Ilsan-WGC interface*, and the function, floorplan and
clocking are in *Ilsan-WGC specification*.

Speed grades
------------

The two grades come from the same RTL, constraints, scripts and floorplan,
and only their clocks and one placement keep-out differ. Outline, pins,
the abstract but for its antenna figures, supply pins, port budgets and the
scan chains' ports are the same, and so is the cell name
``wgc``. Their layouts were placed and routed each at its own period, so
the views of one grade do not serve the other: take all of a grade's views
from its own folder.

.. list-table::
   :header-rows: 1

   * - Item
     - ``wgc``
     - ``wgc125``
   * - ``clk_core``, ``clk_reg``
     - 8.695 ns (115 MHz), 17.39 ns (57.5 MHz)
     - 8.0 ns (125 MHz), 16.0 ns (62.5 MHz)
   * - Views
     - ``build/wgc/views/``, from ``make final``
     - ``build/wgc125/views/``, from ``make LEVEL=wgc125 final``
   * - Layout of commit
     - d5780a6
     - 8085caf
   * - Setup and hold slack at sign-off
     - +1.203 ns (slow), +0.131 ns (fast)
     - +0.703 ns (slow), +0.101 ns (fast)
   * - ``clk_reg``'s own setup and hold slack
     - +2.250 ns (slow), +0.142 ns (fast)
     - +1.492 ns (slow), +0.101 ns (fast)
   * - Functional Liberty views: minimum period met with, worst hold
     - 1.000 ns at slow, +0.061 ns at fast (``s_axi_rvalid``)
     - 0.530 ns at slow, +0.039 ns at fast (``scan_in[5]``)
   * - ``clk_core`` insertion at the flip-flops, slow and fast
     - 2.007 to 2.289 ns, 0.818 to 0.939 ns
     - 1.964 to 2.248 ns, 0.818 to 0.900 ns
   * - Memory clock pins, slow and fast
     - 0.630 to 0.911 ns, 0.251 to 0.433 ns
     - 0.618 to 0.876 ns, 0.252 to 0.418 ns
   * - Power on the workload, typical
     - 56.16 mW
     - 61.47 mW
   * - Static IR drop, VDD and VSS
     - 0.106% (1.27 mV), 0.089%
     - 0.110% (1.33 mV), 0.073%
   * - Parasitics, total wire capacitance at slow, typical, fast
     - 632.1, 564.4, 496.7 pF
     - 625.1, 558.1, 491.1 pF

Both grades shift scan at 25 MHz with the same shift views' budgets, and
both pass the same test bench at their own period. Both were placed and
routed with a strip 80 um wide west of the occupancy memory kept free of
cells, ``wgc`` from commit d5780a6 and ``wgc125`` from commit 8085caf, whose
layout also keeps cells off a corridor 20 um wide west of the SE stack's
mouths. The figures above are from the sign-off of these layouts
(*Scan-out gates*). The clock tree of both grades was built with a 0.15 ns
skew limit, which the tree builder spends on timing (*wgc125: flip-flop
clock skew*). In these layouts the flip-flops' clock arrivals spread
0.282 ns in ``wgc`` and 0.284 ns in ``wgc125`` at slow.

Low-power drop-in wgc_lp
------------------------

``wgc_lp`` has the function, clocks, outline, pins, pin order, supply pins,
port budgets and scan ports of ``wgc``, and its abstract equals that of
``wgc`` in everything but the antenna figures. You can swap it in for
``wgc`` without changing the floorplan or the chip's constraints, but take
all of its views from its own folder (``build/wgc_lp/views/``, from ``make
LEVEL=wgc_lp final``). Its netlist gates the clock of 5,781 of the 7,439
register bits with 749 integrated clock gates (``sg13g2_slgcp_1``), which
``scan_en`` opens in shift, so the block draws much less power, and its
clock tree is later.

.. list-table::
   :header-rows: 1

   * - Item
     - ``wgc``
     - ``wgc_lp``
   * - Layout of commit
     - d5780a6
     - d5780a6
   * - Power on the workload, typical
     - 56.16 mW
     - 32.35 mW
   * - Standard-cell area, cells placed
     - 932,787 um2, 58,144
     - 822,535 um2, 43,500
   * - Setup and hold slack at sign-off
     - +1.203 ns (slow), +0.131 ns (fast)
     - +0.420 ns (slow), +0.122 ns (fast)
   * - ``clk_reg``'s own setup and hold slack
     - +2.250 ns (slow), +0.142 ns (fast)
     - +0.654 ns (slow), +0.144 ns (fast)
   * - ``clk_core`` insertion at the flip-flops, slow and fast
     - 2.007 to 2.289 ns, 0.818 to 0.939 ns
     - 2.844 to 3.176 ns, 1.045 to 1.162 ns
   * - Static IR drop, VDD
     - 0.106% (1.27 mV)
     - 0.063% (0.75 mV)
   * - Parasitics, total wire capacitance at slow, typical, fast
     - 632.1, 564.4, 496.7 pF
     - 519.5, 463.8, 408.2 pF

The figures are from the sign-off of both layouts (*Scan-out gates*).

The port budgets are unchanged, but the later tree moves the Liberty
views' port timing. At the slow corner the outputs' clock-to-output delays
are 0.54 to 1.12 ns later (``rpt_*`` 0.54 to 0.93 ns, ``s_axi_*`` 0.75 to
1.07 ns, ``reg_phase`` 1.12 ns), the inputs' hold requirements 0.28 to
1.02 ns larger and their setup requirements 0.01 to 1.27 ns smaller (those
of the resets up to 1.63 ns). At the fast corner the changes are about a
third of that: outputs up to 0.36 ns later and hold requirements up to
0.33 ns larger. ``scan_out`` is up to 1.06 ns later at slow, within the
10 ns shift budget. These figures compare the functional views of both
levels, and the shift views for ``scan_out``, at their sharpest clock and
smallest load (``scripts/port_timing.py``), both from the layouts of
commit d5780a6. If the chip closes its ports against the views of ``wgc``,
time them again with those of ``wgc_lp``.

The power falls because the clock of a gated register runs only in the
cycles that load it. It is 32.35 mW by sign-off's count and 26.25 mW by
the project's power report, which counts one Liberty group of the
flip-flops' clock pins as a default rather than in full (*wgc_lp: power
and area recovered at 115 MHz*). Both counts give ``wgc`` and ``wgc_lp``
in the same way, so use either, but not a mix.

Free spares of ``wgc_lp`` have their Metal2 access kept open: no other
net's wire covers a free spare pin (`Spare cells`_).

Derivative wgc8k
----------------

``wgc8k`` is a block of its own for an 8,192-pixel line: the ports and
port budgets of ``wgc``, the registers of ``wgc_eco2`` with its own
``CONFIG`` and ``VERSION``, the wider report and edge-point x of
*Ilsan-WGC interface* (Line width of 8,192 pixels), and a larger outline
with its own pin positions. It is not a drop-in of any released level.
Take its views from ``build/wgc8k/views/`` (``make LEVEL=wgc8k final``).

.. list-table::
   :header-rows: 1

   * - Item
     - ``wgc8k``, layout of commit 1e48ca1
   * - Die, bounding box of the L
     - 3,169.92 x 2,113.02 um, notch 1,268.16 x 952.56 um, inner corner
       at (1,901.76, 1,160.46)
   * - Pins
     - 68 on the notch's inner edge (8.18 um apart), 66 reports on the
       south edge from 1,117.80 to 1,497.80 um, 133 on the west edge at
       4.01 um from 20 um up
   * - ``clk_core`` insertion at the flip-flops, slow
     - 2.94 to 3.32 ns (median 3.16 ns), memory clock pins 0.67 to
       0.91 ns
   * - Setup and hold slack at sign-off
     - +0.516 ns (slow), +0.115 ns (fast)
   * - Power on the workload, typical
     - 39.05 mW

The tree is about as long as ``wgc_lp``'s, about 1.1 ns longer than
``wgc``'s, so the chip's clock must allow for that insertion. The layout
is that of commit d5780a6 with a touch-up after its routed ECO: the port
buffers of ``s_axi_rvalid``, ``s_axi_bresp[1]`` and ``s_axi_bresp[0]`` are
delay cells, and one clock trunk was routed again. The Liberty views meet
every port's budget, the closest being ``s_axi_bvalid`` at +0.050 ns of
hold through the slow shift-mode view. A view carries no reconvergence
credit on the clock path that an output's flip-flop shares with the
reference flip-flop, which the block's own timing gives (0.222 ns on
``s_axi_rvalid`` in shift at slow); ``make port-path`` shows it for one
port.

Spare cells
-----------

Both grades carry 945 spare cells in 63 groups of 15: 51 groups on a 240 um
hexagonal grid over the standard-cell rows and 12 in the four capture
channels with rows, three in each, on the rows beside the routing band
(*Ilsan-WGC specification*, Spare cells). Every standard cell lies within
150 um of a group (148.7 um in ``wgc`` and 146.6 um in ``wgc125`` at most,
in the layouts of commits d5780a6 and 8085caf). A group holds two
inverters, two NAND, two NOR, an AND-OR and an OR-AND gate, two 2:1
multiplexers, an XOR gate, an ``sg13g2_buf_4``, a scan flip-flop, a
``tielo`` and a ``tiehi``, all named
``spare_GG_KINDN``; groups 01 to 51 are the grid's, 52 to 63 the
channels'. The list with each spare's master, place and orientation
is ``spares.txt`` beside the finished layout
(``build/LEVEL/flow/results/ihp-sg13g2/wgc/eco/spares.txt``).

- The gate inputs and the flip-flop's D are tied to the group's ``tielo``
  net (``spare_GG_low``), and the gate outputs are open. The ``tiehi``
  drives the group's constant-1 net (``spare_GG_high``), which has no load
  until a change moves an input onto it. Gates, ties and tie nets carry
  dont_touch, so that no repair removes, sizes or buffers them. Keep it so
  in any flow that reads the block.
- Each spare flip-flop is clocked from the tree of the logic around it and
  reset by that domain's synchronized reset. In both grades the
  flip-flops of groups 01, 09, 17, 19 and 25, around the register block,
  are on ``clk_reg`` and the other 58 on ``clk_core``. The channels' groups
  take the clock of the facing memories. The flip-flops sit on the scan
  chains, which is why the chains are 937 and 938 flip-flops long, and a
  chip's scan patterns must expect them to load and unload like any other
  flip-flop. In functional mode they hold 0 after reset.
- A late change to the block is made as ``wgc_eco2`` was: the change's
  RTL patch, a derived patch mapped onto the spares' types, and a route of
  the changed nets on Metal2 and Metal3 with every other net held. A
  changed net's own wiring from Metal4 up stays as it was, and the new
  route joins it. Only the metal masks Metal1 to Metal3 and Via1 and Via2
  are then made again.
- In ``wgc_lp`` every free spare can be wired in: its base route and
  routed ECO keep a Metal2 track open over each spare pin that no net
  reaches, and ``scripts/shut_spares.tcl`` finds none of its 945 spares
  shut in (``make LEVEL=wgc_lp check-spare-access``).
- In the other levels not every spare can be wired in without moving
  other wires. Their base route keeps no access for a free spare's open
  pins, so a Metal2 signal
  wire may run over a pin's whole height on every Metal2 track above it;
  with every other net held, the router then finds no access point for it.
  Read with ``scripts/shut_spares.tcl``, which the metal-only stage runs
  before its spare assignment, 36 spares of ``wgc``, 42 of ``wgc125``, 36 of
  ``wgc_eco1`` and 37 of ``wgc_eco2`` have such a pin (layouts of commit
  d5780a6, and 8085caf for ``wgc125``). In the channels' groups only
  ``spare_56_tiehi0`` and ``spare_62_tiehi0`` (``wgc`` and both changes) and
  ``spare_52_xor0`` and ``spare_62_tiehi0`` (``wgc125``) are among them.
  ``wgc_eco2`` has those of ``wgc_eco1`` and ``spare_10_inv0``, which its own
  wiring shut in, and none of them is among the spares that it uses. A next
  metal-only change on ``wgc_eco2`` leaves these out, unless it reroutes the
  covering net as well:
  ``spare_10_inv0``, ``spare_12_tiehi0``, ``spare_13_inv0``,
  ``spare_13_mux0``, ``spare_13_tiehi0``, ``spare_14_tiehi0``,
  ``spare_14_xor0``, ``spare_15_inv1``, ``spare_16_xor0``,
  ``spare_18_mux1``, ``spare_21_inv1``, ``spare_21_tiehi0``,
  ``spare_23_mux1``, ``spare_23_xor0``, ``spare_24_inv1``,
  ``spare_24_mux1``, ``spare_24_tiehi0``, ``spare_28_mux1``,
  ``spare_29_mux1``, ``spare_29_xor0``, ``spare_30_xor0``,
  ``spare_31_xor0``, ``spare_32_tiehi0``, ``spare_33_tiehi0``,
  ``spare_35_mux0``, ``spare_37_inv1``, ``spare_37_mux0``,
  ``spare_37_xor0``, ``spare_38_mux0``, ``spare_39_mux1``,
  ``spare_40_tiehi0``, ``spare_40_xor0``, ``spare_41_tiehi0``,
  ``spare_44_inv1``, ``spare_44_xor0``, ``spare_56_tiehi0`` and
  ``spare_62_tiehi0``. A ``tiehi`` in the list means that its group gives no
  constant 1.

Functional change wgc_eco1
--------------------------

``wgc_eco1`` replaces ``wgc`` in a chip that was integrated with ``wgc``. It
is patched into the routed layout of ``wgc``, so its outline, pins, pin
order, abstract, supply pins, port budgets, clock tree and scan chains are
those of ``wgc``: its ``wgc.lef`` and ``wgc_pins.txt`` are byte for byte
those of ``wgc`` (``make LEVEL=wgc_eco1 final`` checks both), and the chip's
floorplan does not change. Take its views from ``build/wgc_eco1/views/``,
from ``make LEVEL=wgc_eco1 final``.

What changes for the chip:

- Each start of the core clears the eight counters, so that software reads
  one image's counts after ``STATUS.IDLE`` without a core reset (see
  *Ilsan-WGC specification*, Counters per image). Read them before writing 1
  to ``CTRL`` again.
- ``VERSION`` reads 0x57470002. The views of ``wgc`` and ``wgc125`` carry
  0x57470001 and counters that only ``rst_core_n`` clears.
- 549 cells were added (419 of the patch, 130 of its repair) and 42
  removed, nearly all in the rows of the register block; no other cell
  moved or changed size, and no spare was used. Every clock net keeps its
  wires, but new signal wires beside them shift a few clock arrivals: the
  ``clk_reg`` flip-flops arrive up to 0.011 ns later than in ``wgc`` at
  slow, while the ``clk_core`` flip-flops keep their range.
- The counter paths that the patch lengthened leave +1.126 ns of setup at
  slow on sign-off's Liberty revision and +0.815 ns on the kit's revision,
  from which the views are written, so the functional slow view meets its
  minimum period with 0.820 ns to spare (see `Corners`_).

.. list-table::
   :header-rows: 1

   * - Item
     - ``wgc``
     - ``wgc_eco1``
   * - Setup and hold slack at sign-off
     - +1.203 ns (slow), +0.131 ns (fast)
     - +1.126 ns (slow; the query's candidate count into a counter),
       +0.129 ns (fast)
   * - ``clk_reg``'s own setup slack, slow
     - +2.250 ns
     - +1.354 ns (a core-clock count into the read data)
   * - ``clk_core`` insertion at the flip-flops, slow and fast
     - 2.007 to 2.289 ns, 0.818 to 0.939 ns
     - 2.007 to 2.289 ns, 0.819 to 0.939 ns
   * - Flip-flop skew, slow and fast
     - 0.282 ns, 0.121 ns
     - 0.282 ns, 0.121 ns
   * - Memory clock pins, slow and fast
     - 0.630 to 0.911 ns, 0.251 to 0.433 ns
     - the same
   * - Power on the workload, typical
     - 56.16 mW
     - 56.21 mW
   * - Static IR drop, VDD
     - 0.106% (1.27 mV)
     - 0.106% (1.27 mV)
   * - Cells placed before fill
     - 58,144
     - 58,651

The change was made on the routed layout of ``wgc`` of commit d5780a6, so
both columns are layouts of commit d5780a6, and it was signed off with its
configuration of commit e1d9f4e. The figures are from their sign-off
(*Scan-out gates*).

Metal-only change wgc_eco2
--------------------------

``wgc_eco2`` replaces ``wgc_eco1`` once the base layers of a chip with
``wgc_eco1`` are made: only metal and via masks are made again. It adds the
read-only ``CONFIG`` register at 0x40 and reads ``VERSION`` 0x57470003 (see
*Ilsan-WGC specification*, Configuration register); nothing else changes.
Its outline, pins, pin order, abstract, supply pins, clock tree, scan chains
and every cell with its place are those of ``wgc_eco1``, and its ``wgc.lef``
and ``wgc_pins.txt`` are byte for byte those of ``wgc``. Take its views from
``build/wgc_eco2/views/``, from ``make LEVEL=wgc_eco2 final``.

The masks that change, read from the GDS files of ``wgc_eco1`` and
``wgc_eco2`` layer by layer (``make LEVEL=wgc_eco2 masks``):

.. list-table::
   :header-rows: 1

   * - Layer
     - Change
   * - Metal1 (8/0)
     - only the landing pads of new Via1 cuts
   * - Via1 (19/0)
     - cuts of the spares' new pins
   * - Metal2 (10/0), Metal3 (30/0)
     - the rewired nets' wires
   * - Via2 (29/0)
     - cuts between them
   * - all others, Activ to TopMetal1
     - none; no cell, fill cell or via above Via2 differs

The spares used, all in groups around the register block and its read data
flip-flops (groups by number, as in ``spares.txt``):

.. list-table::
   :header-rows: 1

   * - Group (lower left, um)
     - Spares
   * - 01 (105, 98)
     - 2 NAND, 2 NOR, AND-OR, OR-AND, XOR, buffer
   * - 09 (0, 306)
     - 2 NAND, 2 NOR, AND-OR, OR-AND, buffer
   * - 10 (225, 306)
     - NAND, NOR, AND-OR, OR-AND, 2 multiplexers, buffer
   * - 11 (465, 306)
     - multiplexer
   * - 17 (105, 514)
     - NAND, NOR, 2 multiplexers, buffer
   * - 18 (345, 514)
     - multiplexer
   * - 26 (225, 726)
     - multiplexer

The constant-1 nets of six groups (01, 09, 10, 17, 18 and 26), driven by
their ``tiehi`` cells, give the rewired gates their constant 1. The seven
multiplexers drive the seven read data and response bits that change, and
the four buffers drive the patch's long nets. The change reroutes 62 nets,
and the other 909 spares are untouched.

.. list-table::
   :header-rows: 1

   * - Item
     - ``wgc_eco1``
     - ``wgc_eco2``
   * - Setup and hold slack at sign-off
     - +1.126 ns (slow), +0.129 ns (fast)
     - +1.073 ns (slow), +0.129 ns (fast)
   * - ``clk_reg``'s own setup slack, slow
     - +1.354 ns
     - +1.073 ns (the query's candidate count, read through a spare
       multiplexer)
   * - Power on the workload, typical
     - 56.21 mW
     - 56.21 mW
   * - Static IR drop, VDD
     - 0.106% (1.27 mV)
     - 0.106% (1.27 mV)
   * - Clock nets and shapes on Metal4 and above
     - held as the start
     - the same as ``wgc_eco1``

The change was made on the routed layout of ``wgc_eco1`` from the base of
commit d5780a6, so both columns are layouts of commit d5780a6, and it was
signed off with its configuration of commit e1d9f4e. The figures are from
their sign-off (*Scan-out gates*).

Views
-----

``make views`` builds every view of the routed layout of ``wgc`` into
``build/wgc/views/``, and ``make final`` builds them and reads them back (see
`Read-back`_). ``make LEVEL=wgc125 views`` and ``make LEVEL=wgc125 final`` do
the same for ``wgc125`` in ``build/wgc125/views/``. The files and the cell
are named ``wgc`` in both grades.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``wgc.gds``
     - the routed layout merged with the kit's cell and memory layouts
   * - Abstract
     - ``wgc.lef``
     - the L as outline, pins as routed, obstructions on Metal1 to Metal5
       and TopMetal1, supply pins on TopMetal1
   * - Timing, functional
     - ``wgc_func_slow.lib``, ``wgc_func_typ.lib``, ``wgc_func_fast.lib``
     - one corner each, functional mode with the grade
   * - Timing, scan shift
     - ``wgc_shift_slow.lib``, ``wgc_shift_fast.lib``
     - one corner each, shift mode with the grade
   * - Parasitics
     - ``wgc_slow.spef``, ``wgc_typ.spef``, ``wgc_fast.spef``
     - extracted from the routed layout, with the wire capacitance of each
       corner as signed off
   * - Netlist for timing
     - ``wgc.v``
     - the routed netlist with scan and every cell, fill and antenna
       diodes included
   * - Netlist for simulation
     - ``wgc_sim.v``
     - the same netlist without fill, decap, tap and antenna cells
   * - Constraints
     - ``wgc_func_slow.sdc`` to ``wgc_shift_fast.sdc``
     - plain SDC for each mode and corner, as signed off, with the grade's
       derates and limits and the port budgets' reference pins written out
   * - Grade comparison
     - ``grade_comparison.rst``
     - the grade's derates and transition limits against the kit
   * - Pin order
     - ``wgc_pins.txt``
     - edge, order, layer and place of every signal pin
   * - Scan chains
     - ``wgc_scan_chains.txt``
     - chain, position and instance of every scan flip-flop

The abstract gives the L on the overlap layer, so a tool that reads it
sees the notch as free. Every obstruction lies inside the L, and the notch
holds no obstruction or pin of the block. Metal1 to Metal5 are obstructed
over the whole L, except for a window on Metal3 from each notch pin to the
notch edge. TopMetal1 is obstructed between the supply pins and kept
1.64 um (its minimum spacing) clear of them, so the chip's TopMetal2 straps
can drop vias anywhere along the stripes. TopMetal2 carries nothing. The
supply pins are the TopMetal1 stripes as routed, and they end up to
0.63 um beyond the south and north edges of the die.

Corners
~~~~~~~

Each timing view is written in a session of its own with one mode and one
corner loaded, because a session with several corners gives every view the
slow corner's clock-to-output delays. The session reads the routed database,
the corner's Liberty and the corner's SPEF, and then the mode's constraints
with the grade of the corner and without the input drivers, since a view
counts its driver into every arc. In the release 2.0 views of ``wgc``
(functional mode), ``pt_ready``'s clock-to-output at the smallest load
reads 1.250 ns at fast, 1.927 ns at typical and 3.151 ns at slow, and in
the release 2.2 views ``s_axi_rdata[0]``'s reads 0.951, 1.423 and
2.272 ns, so the fast view carries its own delays.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - Memories
     - Wire capacitance of the SPEF
   * - slow
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - 1.12 times the platform's table
   * - typ
     - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - the platform's table
   * - fast
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - 0.88 times the platform's table

The SPEF files are extracted from the routed layout with the platform's
table (``rcx_patterns.rules``) and the via resistance of the technology LEF,
and the slow and fast files carry 1.12 and 0.88 times its wire capacitance.
They hold the parasitics that sign-off timed, so use them as they are.

The cells' Liberty files of the table are the kit's own
(``libs.ref/sg13g2_stdcell/lib``, header revision 0.1.4), and the Liberty
views are written from them. Sign-off and the layout steps time the block
with the layout flow platform's copy of the same corners, an older revision
(0.1.3) with other tables and single-valued pin capacitances, and every
level was closed on it. On the kit's revision each level reads less
slack (``make library-revisions``, ``build/LEVEL/library_revisions.txt``):

.. list-table::
   :header-rows: 1

   * - Level, layout of commit
     - Setup slack less at slow
     - Hold slack less at fast
   * - ``wgc``, d5780a6
     - 0.206 ns
     - 0.025 ns
   * - ``wgc125``, 8085caf
     - 0.176 ns
     - 0.033 ns
   * - ``wgc_eco1``, d5780a6
     - 0.310 ns
     - 0.023 ns
   * - ``wgc_eco2``, d5780a6
     - 0.330 ns
     - 0.025 ns
   * - ``wgc_lp``, d5780a6
     - 0.319 ns
     - 0.020 ns
   * - ``wgc8k``, 1e48ca1
     - 0.313 ns
     - 0.011 ns

Every level keeps positive slack on both revisions. The least on the
kit's revision is +0.100 ns, in ``wgc_lp`` at a fitter queue register at
slow, and among both grades and both changes it is +0.525 ns, in
``wgc125`` at a filter mask register at slow (see *Standard-cell Liberty
revisions* and *Scan-out gates* in the run records).
Time the chip and the block with one revision throughout.

The kit carries three more tables in the same format
(``libs.tech/librelane/openrcx/ihp-sg13g2.max``, ``.nom`` and
``.min.magic.rules``). Checked against the kit's interconnect technology
file, the platform's table lies within 13% below and 15% above the hand
figures for minimum Metal2 and Metal4 wires, alone and between two
neighbours, while those three tables read 2.7 to 3.7 times them on coupled
wires, with their coupling capacitance 3.6 to 4.7 times too large (see
*Extraction tables against the metal stack* in the run records). Do not
time the block with them.

Using the timing views
~~~~~~~~~~~~~~~~~~~~~~

Use the functional views in the chip's functional mode and the shift views
in scan shift. Every arc of the timing views is related to ``clk_core``, the
only clock pin, because the register clock is made inside the block. Time each port
whose path runs between register-clock flip-flops inside and outside the
block (the AXI4-Lite data and handshakes) with a setup multicycle of 2 and a
hold multicycle of 1 against ``clk_core``. Ports between the register clock
and the core clock, such as the scan inputs that reach register-clock
flip-flops, keep one core cycle.

The setup and hold arcs of the views already carry the grade's derates, but
the delay arcs (clock to output) do not. Time the block with the grade
applied at the chip, whose cell-delay derates then reach the block's delay
arcs as those of any other cell, and which leave the check arcs alone.

The clock insertion delay of ``clk_core`` that the views give, for
balancing the chip's clock tree, is:

.. list-table::
   :header-rows: 1

   * - Grade and corner
     - Earliest pin (ns)
     - Latest pin (ns)
   * - ``wgc``, slow
     - 2.007
     - 2.289
   * - ``wgc``, fast
     - 0.818
     - 0.939
   * - ``wgc125``, slow
     - 1.964
     - 2.248
   * - ``wgc125``, fast
     - 0.818
     - 0.900

These are the clock arrivals at the ``clk_core`` flip-flops in the
project's clock report on the views' SPEF, from the layouts of commits
d5780a6 (``wgc``) and 8085caf (``wgc125``). The memories' clock pins
arrive earlier, on their own branch (see `Speed grades`_). The typical
corner was not reported.

Read-back
~~~~~~~~~

``make check-views`` reads each view back with the tool that uses it and
fails on any mismatch:

- The layout tool reads the abstract beside the routed DEF and compares
  every pin's direction, use, layer and shape, the outline, the
  obstructions of each layer, the notch and the window of each notch pin.
- KLayout reads the GDS and compares every master's instance count with
  the DEF, and sees device layers in every master.
- The pin order is read against the abstract: edge, layer, place and order
  of every signal pin.
- The three SPEF files must hold the same nets and resistance, and every
  net's capacitance at its corner's scale of the typical file.
- Each constraint file is read in an empty folder with an environment of
  ``PATH``, ``HOME`` and ``PDK_ROOT`` only, beside the netlist and the SPEF,
  and must give every endpoint the same slack as the project's own
  constraints.
- For each mode and corner, the layout tool times the block on the view's
  SPEF and then the Liberty view inside a top of one instance, with the port
  budgets of the limits file counted from the block's mean clock arrival. Every port
  that the block times must have its arcs in the view, meet its budget and
  read no more than 0.05 ns more slack through the view than in the block.
  The view's minimum period and pulse width at ``clk_core`` must be met.

``make equiv-final`` proves the placed netlist equal to the RTL and both
routed netlists equal to the placed one. A direct proof of the routed
netlist against the RTL ended undecided after 20 minutes, because repair
after placement remapped part of the fitter's logic. The scan shift
simulation of the routed netlist reads the chain description back (see
`Scan`_).

Supplies
--------

The block's supply pins are the vertical TopMetal1 stripes of ``VDD`` and
``VSS``. TopMetal2 above the block belongs to the chip. Run horizontal
TopMetal2 straps of each net across the block and drop vias to every
TopMetal1 stripe of that net that they cross. The TopMetal1 stripes stand
75.6 um apart for each net. The static drop inside the block was signed off
with feed points at the crossings of straps every 75.6 um for each net (VDD
at y = 18.9 um plus multiples of 75.6 um, VSS 37.8 um above them), 665 for
VDD and 651 for VSS, so use straps at least that dense. The chip's own drop
up to the TopMetal1 pins adds to the block's. The requirement of 3% per rail is
shared between the levels: keep the chip's drop to the block's pins within
3% less the block's own figure, which sign-off reads on the workload at the
typical corner (see `Speed grades`_). The changes read the figures of
``wgc``.

Inside the query crossing (x 1,330 to 1,480 um, y 620 to 860 um) the rails
have no via to the TopMetal1 stripes above them, to leave routing tracks.
They are fed along Metal1 from the stripes either side, and the block's
worst drop lies there. Nothing of this reaches the chip, whose straps land
on the TopMetal1 stripes as elsewhere.

The rows are filled with decap cells wherever they fit, and with fill cells
elsewhere. They add 3.37 nF between ``VDD`` and ``VSS`` at the typical
corner in ``wgc`` and 3.40 nF in ``wgc125`` (3.21 and 3.23 nF at slow), and
3.36 nF in both changes, with each cell's capacitance from a small-signal
run of the kit's cell netlists (``make decap-report``). In the release 1.1
layout they leaked 19.6 uW at slow in sign-off's power check run at that
corner, and 78.7 uW at the typical corner, where the kit's Liberty gives
them four times the leakage of the slow corner's lower supply (see *Decap
in the fill* in the run records).

The block carries no metal fill, and sign-off did not check its metal
density. The chip's metal fill and its density check must cover the
block's area.

Clocks
------

Drive ``clk_core`` from the pixel clock divided by four, at 115 MHz
(8.695 ns) for ``wgc`` and at 125 MHz (8.0 ns) for ``wgc125``. Its pin is on the notch's inner edge, beside the edge-point pins.

The block makes its own register clock of 57.5 MHz (62.5 MHz in ``wgc125``) by gating ``clk_core`` on
every other cycle, and drives the phase out as ``reg_phase``. The AXI4-Lite
master must run on a clock that rises at the ``clk_core`` edges before which
``reg_phase`` is 1. Derive that clock from ``reg_phase``, or check the phase
of your own divided clock against it after power-up. ``reg_phase`` keeps
toggling through core and register resets, so a chip register clock derived
from it never stops while the block is reset.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - When to assert it
     - Minimum length
   * - ``rst_por_n``
     - at power-up only, together with the other two
     - 4 ``clk_core`` cycles
   * - ``rst_core_n``
     - to clear the checking pipeline and the counters
     - 4 ``clk_core`` cycles
   * - ``rst_reg_n``
     - to clear the register interface and the rules
     - 8 ``clk_core`` cycles

All three assert asynchronously and are released inside the block through
synchronizers, so the chip needs no reset synchronizer of its own for them.
``clk_core`` must run while a reset is released.

Port timing
-----------

Every budget counts from the mean clock arrival at the block's port
registers, so the block's own clock insertion delay is already allowed for.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block, each way
   * - ``pt_*``
     - ``clk_core``
     - 3.1 ns, for the adjacent front end
   * - ``rpt_*``
     - ``clk_core``
     - 4.3 ns, for the DMA across the die
   * - ``s_axi_*``
     - ``clk_reg``
     - 7.8 ns
   * - ``reg_phase``
     - ``clk_core``
     - 4.3 ns
   * - all ports in scan shift
     - ``clk_core`` at 40 ns
     - 10 ns

Inputs were timed with an ``sg13g2_buf_4`` driver and outputs with a load of
25 fF.

The routed ECO of ``wgc`` holds every budgeted input port to at least
0.12 ns of hold slack, the main flow's hold margin, because the views time
a port from the mean clock arrival and can read less than the block. It put
a delay cell (``sg13g2_dlygate4sd1_1``) in front of ``rpt_ready``,
``scan_in[0]`` and ``scan_in[2]``, and both changes keep them. ``wgc125``
has no such margin.

Pins
----

The edge-point pins, ``clk_core`` and ``rst_core_n`` are on the notch's inner
vertical edge, the report pins on the south edge, and the AXI4-Lite pins,
``reg_phase``, ``rst_reg_n``, ``rst_por_n`` and the scan pins on the west edge.
Signal pins are on Metal3 and Metal4. The notch pins end 0.21 um inside the
notch edge, and the abstract leaves a window on Metal3 from each of them to
the edge, so route to them on Metal3 from the notch. Signals inside the block
use Metal2 to Metal5, and the supply grid uses Metal1 rails, Metal5 and
TopMetal1.

Scan
----

Hold ``scan_mode`` and ``scan_en`` at 0 in functional operation. In scan
mode the reset synchronizers are bypassed and the register clock gate is
held open, so every flip-flop shifts on ``clk_core`` at 25 MHz through eight
chains from ``scan_in[i]`` to ``scan_out[i]``. The chain order is written
with the views (``wgc_scan_chains.txt``: chain, position and instance), and
the scan shift simulation of the routed netlist checks it: it samples every
listed flip-flop at every shift, so each chain's order and length are those
of the netlist. Time the shift with the shift views and
``wgc_shift_*.sdc`` (``clk_core`` at 40 ns, ``scan_mode`` and ``scan_en``
at 1, resets released, 10 ns budgets each way).

Each chain reaches its ``scan_out`` pin through a two-input AND gate
(``scan_out_gate0`` to ``scan_out_gate7``) whose other input is
``scan_mode``, through one buffer (``scan_out_enable_buffer``). With
``scan_mode`` at 0 every ``scan_out`` pin therefore reads 0, as in the RTL,
whatever the last flip-flop of its chain holds; several of them have no
reset. In scan mode the gate passes the chain's last flip-flop.
