wgc_eco1: counters per image, patched into the routed wgc
==========================================================

``wgc_eco1`` is ``wgc`` of release 1.2 with one functional change: each start
of the core clears the eight counters, and ``VERSION`` reads 0x57470002
(*Ilsan-WGC specification*, Counters per image). The change was made on the
routed database of ``wgc`` after the layout was frozen. The RTL, constraints
and flow scripts of ``wgc`` are unchanged, so ``make`` rebuilds that database
exactly, and the change starts from it.

The stage
---------

``make LEVEL=wgc_eco1 eco`` does the following, after ``wgc``'s routed
database (``build/wgc/.../eco/6_final.odb``):

1. It applies ``eco/wgc_eco1/*.patch`` to a copy of the RTL, model, cases
   and bench, and synthesizes the patched RTL with ``wgc``'s synthesis
   script and settings. The patched netlist has 44,476 instances against
   44,088: 44,467 standard cells and the 9 memories against 44,079 and 9,
   with the same 7,418 flip-flops under the same names and no new clock
   gate. Sign-off's ``synth_cells`` and the README count the standard
   cells alone (44,467); an earlier version of this record set the
   instance count of the one netlist against the cell count of the other.
2. ``scripts/change_patch.py`` simulates the routed netlist and the patched
   one on the same random values of every port, register and memory output
   (eight banks of 1,024 patterns, each bank with its own chance of a 1),
   with ``scan_en`` and ``scan_mode`` at 0. A register whose data input
   differs is changed: the 256 counter bits and read data bits 0 and 1.
   Each changed fan-in is copied from the patched netlist down to nets that
   the routed netlist already has. A routed net is reused only if it depends
   on the same inputs and, for up to 16 of them, agrees on every
   combination. A wider match is taken on the random values, and not where
   nearly all of them are equal. The changed pins are moved onto the copy,
   and routed cells left driving nothing are removed.
3. ``flow/eco_change.tcl`` takes the fill out, makes the new cells and nets,
   moves the pins, removes the dead cells and puts each new cell at the
   middle of the cells it connects to. It legalizes only the new cells,
   with every cell of the database locked. Repair then runs on the new nets
   with the database's cells held (no size change), at a 15% slew and
   capacitance margin. The touched nets are routed incrementally, then fill
   and supplies follow. A second round repairs what the routed parasitics
   still show.
4. The flow writes the final database, GDS and netlists as for ``wgc``.

The routed database of ``wgc`` stays the frozen start of sign-off
(``signoff/wgc_eco1.toml``), with ``ports``, ``pins``, ``pin_order``,
``outline``, ``placement`` and ``clock_tree`` kept.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
     - What it changed
   * - Patch from plain random values, scan inputs random
     - 281 changed pins, among them the 15 clock gates' test enables and the
       eight scan outputs, which the RTL ties low
     - ``scan_en`` and ``scan_mode`` held at 0, scan outputs left out
   * - Patch of 404 cells, any net of equal random values reused; first
       layout resized three routed inverters
     - the own proof of the routed netlists (masked, see below) found
       ``s_axi_rdata[1]`` different: a net that is 1 too rarely for the
       4,096 patterns to show had been reused
     - reuse only nets with the same inputs, checked exhaustively up to 16
       inputs; routed cells held during repair
   * - Patch of 507 cells
     - own proof passes, but sign-off's equivalence found
       ``u_regs.counter[2][16]`` different from the patched netlist: an adder
       net whose carry differs only on long carry chains had been reused
     - eight banks of patterns with different chances of a 1
   * - Patch of 457 cells, repair at no margin
     - sign-off's electrical check failed 12 pins at the slow corner,
       worst 0.852 ns on a new net (limit 0.8), where the flow read none
       over: sign-off scales the slow corner's wire capacitance by 1.12
     - 15% repair margin on the new nets; a second round after routing
   * - Patch of 457 cells, 15% margin (this layout)
     - every check of the change passes (below)
     -

Two own checks needed changes to read a routed layout of a change: the
floorplan check counted fill cells into the utilization (0.923), and now
leaves them out; the patched bench read the unpatched case files from the
project's root, and now takes the copy's from ``+cases=``.

The change
----------

The patch has 457 cells. Repair added 52 slew and 20 fanout buffers and
resized some of the patch's own cells (19 of its 25 ``buf_2`` to ``buf_1``,
four ``nor2_1`` to ``nor2_2``), so 529 cells were added, none of the routed
database's cells moved or resized, and 46 removed. By type in the final
layout:

.. list-table::
   :header-rows: 1

   * - Cells added
     - Count
   * - ``and2_1``
     - 165
   * - ``buf_1`` (71 from repair, 20 of the patch)
     - 91
   * - ``o21ai_1``
     - 74
   * - ``nor2_1``
     - 72
   * - ``nand2_1``
     - 39
   * - ``nor2b_1``
     - 33
   * - ``xor2_1``
     - 9
   * - ``a22oi_1``
     - 7
   * - ``buf_2``
     - 6
   * - others (``or2``, ``nor2_2``, ``nand2b``, ``inv``, ``and3``,
       ``nand4``, ``nand3``, ``and4``, ``xnor2``, ``nor4``, ``nor2b_2``,
       ``nand2_2``, ``buf_4``, ``a221oi``, ``a21oi``)
     - 33

The removed cells are the old fan-in of the two read data bits and of
counter bits whose every load moved to the patch. They are listed under
``[frozen] except`` in ``signoff/wgc_eco1.toml``, and
``make LEVEL=wgc_eco1 check-change-config`` holds that list to the patch.

.. image:: wgc_eco1_region.png

510 of the 529 cells lie in 96.6 to 501.4 um by 395.8 to 541.6 um, the rows
of the register block (highlighted above, wires not drawn; ``make
LEVEL=wgc_eco1 change-picture``). The other 19 are repair buffers on nets
that run to the count sources, within 1,716 x 669 um of the die.

The incremental route reworked 1,031 nets in the first round and 43 in the
second; sign-off counts 1,189 nets rerouted against the start. Global
routing ended without overflow in both rounds, and detailed routing with no
marker.

Checks
------

The figures of this section are those of the release 1.3 run, which
*Release 1.3* gives in full.
``SIGNOFF PASS wgc_eco1: 30 passed``, with the frozen items and the
change's goals, and every own check passed. Before and after, against the
sign-off of ``wgc`` in the same run:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wgc``
     - ``wgc_eco1``
   * - Setup slack, slow (worst path)
     - +0.413 ns (candidate queue read)
     - +0.413 ns (the same path)
   * - Hold slack, fast
     - +0.126 ns
     - +0.126 ns
   * - Worst data slew, slow (limit 0.8 ns)
     - 0.779 ns
     - 0.754 ns, at a counter's new data input
   * - Worst clock transition, slow and fast (limit 0.35 ns)
     - 0.262 ns, 0.189 ns
     - 0.262 ns, 0.189 ns
   * - ``clk_core`` flip-flops, slow: insertion and skew
     - 1.906 to 2.060 ns, 0.155 ns
     - 1.920 to 2.060 ns, 0.140 ns
   * - ``clk_core`` flip-flops, fast: insertion and skew
     - 0.797 to 0.891 ns, 0.094 ns
     - 0.798 to 0.891 ns, 0.094 ns
   * - Timing view, functional: setup at slow, hold at fast
     - +1.426 ns, +0.070 ns
     - +1.447 ns, +0.072 ns
   * - Power on the workload, typical
     - 55.33 mW
     - 55.35 mW
   * - Static IR drop, VDD and VSS
     - 0.095%, 0.094%
     - 0.095%, 0.094%
   * - Wire capacitance at slow
     - 636.3 pF
     - 647.8 pF
   * - Utilization of the routed layout without fill
     - 57.3%
     - 57.4%

The frozen figures: ports, pins, pin order, outline, placement (46 listed
removals) and clock tree kept; 529 cells added, 46 removed, 0 resized, 0
moved, 1,189 nets rerouted. The goals hold them to 0 moved, 0 resized, at
most 46 removed and at most 685 added.

The router rewired 14 clock leaf nets beside the patch
(``clknet_leaf_524_clk_core`` to ``_542_``, ``_62_`` to ``_73_`` and two of the
register clock), although no clock cell, place or sink changed. The
register block's flip-flops therefore arrive up to 0.021 ns later than in
``wgc`` at slow, which raises the earliest arrival from 1.906 to 1.920 ns and
lowers the skew. Sign-off's frozen clock tree compares cells, places and
sinks, not wires. Holding those wires would need a routing session that
treats them as fixed, which the router's incremental mode does not offer.

The own masked proof (``make LEVEL=wgc_eco1 equiv-change``) ties each
counter flip-flop's data input to its output and holds read data bits 0
and 1 while the read address is that of ``VERSION``, in copies of both
routed netlists, and proves the copies equal. It was seen to fail with only
the counters masked (``NOT-EQUIVALENT`` at ``s_axi_rdata[0]``).

Not checked: the hold-off of the clock leaf wires described above, and the
change's effect on the timing views beyond the worst slack through them.

On the base with channel groups
-------------------------------

Release 2.1 rebuilds ``wgc_eco1`` from the same patches on the ``wgc`` with
spare groups in the capture channels (*Spare cells in the base layout*,
Groups in the capture channels). The patch has 458 cells and removes 50,
four of them buffers of the setup repair at global route whose only loads
the patch moves (commit 0bba5bd renews the ``[frozen]`` exceptions).

Its first sign-off in a release run (clean checkout of 0bba5bd) failed the
transition limit: 10 pins over, the worst 0.862 ns at the D input of
``u_regs.counter[2][17]``. The new gate ``eco1_38884_`` (``nor2_1``) stood
at (423, 503) um, beside the other loads of its first input, while its
second input came from (87, 484) um and its load stood at (85, 488) um:
366 um of wire on its output. The flow's extraction read 0.780 ns there,
under the limit, so the stage stopped after one round. Since commit
494257f a round is repeated while a data pin stands over 85% of the limit
on the extracted wires, as the routed ECO of the grades does. The stage now
takes three rounds (12 pins over 85% after the first, 1 after the second,
0 after the third), adds 528 cells, and sign-off's electrical check passes
(worst data transition 0.760 ns; ``--only parasitics,electrical,slack``,
main build folder, eight threads). The release 2.1 run at 494257f is in
*Release 2.1*. The new gate still stands far from its second input and its load: the
later rounds put repair buffers on its nets (``load_slew24992`` drives its
output's 366 um now) rather than move it.
