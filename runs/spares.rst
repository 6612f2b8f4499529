Spare cells in the base layout
==============================

Both grades now carry spare cells for metal-only changes, placed as the
specification describes them (*Spare cells* and *Spare grid*). The groups
are made by ``flow/spares.tcl`` after global placement, and checked by
``scripts/check_spares.tcl`` in ``make check-floorplan`` on the placed
layout and in ``make check-spares`` on the finished one (in these runs both
were still part of ``check-floorplan``). The runs below start from commit ef74e72 with these
changes not yet committed. Every build ran at ``THREADS=4``, two builds at a
time at most, and the flow gave the same results when it was run again.

Commands, for each grade (``LEVEL=wgc`` and ``LEVEL=wgc125``)::

    make LEVEL=wgc THREADS=4 eco
    make LEVEL=wgc THREADS=4 check-floorplan check-scan
    make LEVEL=wgc THREADS=4 equiv-place
    make LEVEL=wgc THREADS=4 early
    signoff run signoff/wgc.toml --only slack,electrical -j 4 --out build/wgc/so_quick
    make LEVEL=wgc THREADS=4 scan-sim

The figures "before" come from the same commands on ef74e72 without the
changes, in the same build folder, before the spares were added. Their
sign-off run read a copy of ``signoff/wgc.toml`` (and ``wgc125.toml``) whose
DEF path led to the saved layout.

Plan and result
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Result, both grades
   * - Group
     - 14 cells in the planned mix
     - 14 cells in two rows, 26.4 x 7.56 um, FIRM
   * - Groups
     - 40 to 45, about 1% of the cells
     - 53 (742 spares, 1.3% of the 55,755 cells of ``wgc``)
   * - Grid
     - 240 x 207.9 um, first point at (120, 103.95) um
     - as planned, with the points within half a spacing of the die
   * - Points
     -
     - 103; 46 on free rows, 7 moved in, 50 without a group
   * - Distance to a group
     - every standard cell within 150 um
     - cells outside the capture channels within 135.9 um; channel cells up
       to 824.9 um
   * - Spare flip-flops
     - on the clock of the logic around them
     - ``wgc`` 49 on ``clk_core`` and 4 on ``clk_reg``, ``wgc125`` 50 and 3

Three figures of the plan could not hold, and the specification now says
so. The grid's hexagons over the free rows alone come to 43, and the points
along the edges of the die, the stacks and the occupancy memory bring the
count to 53, so 40 to 45 groups cannot reach every row. The capture
channels take no group, yet their capture flip-flops and memory ties stand
up to 825 um along a channel from its mouth, so the 150 um figure holds
outside the channels only. The check reports the channel cells apart.

The rule that drops a point was changed. Taken on the cells of global
placement, as planned, it dropped the points over the empty rows at the
top of the west leg, and the placement repair then put two buffers there,
181.1 and 194.6 um from every group (``load_slew11283`` and
``load_slew11972`` in ``wgc``). A point off the free rows now keeps its
group only if the group reaches a free row place, sampled every 4.8 um,
that no group reaches yet. A first grid without the points on the west
edge and above the north edge left port buffers 216 um and 383 um from
a group.

Each spare flip-flop takes the reset that its domain's flip-flops take from
the synchronizer. The nearest flip-flop with a live reset is often a
synchronizer stage on the raw reset port, and a spare on that port would
be released asynchronously, so resets from a port are passed over.

Spares by type
--------------

.. list-table::
   :header-rows: 1

   * - Cell
     - In a group
     - ``wgc``
     - ``wgc125``
   * - ``sg13g2_inv_1``
     - 2
     - 106
     - 106
   * - ``sg13g2_nand2_1``
     - 2
     - 106
     - 106
   * - ``sg13g2_nor2_1``
     - 2
     - 106
     - 106
   * - ``sg13g2_a21oi_1``
     - 1
     - 53
     - 53
   * - ``sg13g2_o21ai_1``
     - 1
     - 53
     - 53
   * - ``sg13g2_mux2_1``
     - 2
     - 106
     - 106
   * - ``sg13g2_xor2_1``
     - 1
     - 53
     - 53
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 53
     - 53
   * - ``sg13g2_tielo``
     - 1
     - 53
     - 53
   * - ``sg13g2_tiehi``
     - 1
     - 53
     - 53

The groups stand at the same places in both grades, since the rows,
blockages and grid are the same. Seven were moved off their grid point,
among them (lines shortened)::

    spares: spare_41 at (1427.04, 1171.80) um, 32.1 um from grid point (1440.00, 1143.45), 11 gates, clk_core (8 of 8 nearest), reset net9117 from _40344_
    spares: spare_46 at (804.48, 1553.58) um, 97.7 um from grid point (720.00, 1559.25), 11 gates, clk_core (8 of 8 nearest), reset net9105 from _40344_
    spares: 53 groups, 7 of them moved off their grid point, 50 points dropped; 0 free row places out of reach

Checks of the finished ``wgc`` layout::

    check_spares: 742 spares, 0 inputs off their tie, 0 outputs connected
    check_spares: 742 spares compared with build/wgc/flow/results/ihp-sg13g2/wgc/eco/spares.txt, 0 missing or changed
    check_spares: 52086 cells within 135.7 um of a group (limit 150 um), the farthest rebuffer16723
    check_spares: 2889 cells in 6 channels, the farthest 824.9 um from a group (u_slot_bank\[7\].u_ram.u_macro_1212), not held to the limit
    check_spares: PASSED

The list at placement holds every spare's master, place and orientation,
and the finished layouts of both grades match it, with every input still
on its tie. In the finished databases all 742 spares and the 53 tie nets
are held (dont_touch) and FIRM. The routed ECO found nothing to change on a
spare; it now stops if a repair adds, resizes or removes one.

Placement and timing
--------------------

Sign-off slack is at slow for setup and at fast for hold, in the functional
mode, by path group. Release 1.3 is the
README's column (commit a2d947b, eight threads), given for reference; the
skew bound of the clock tree came after it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wgc`` 1.3
     - ``wgc`` before
     - ``wgc`` spares
     - ``wgc125`` 1.3
     - ``wgc125`` before
     - ``wgc125`` spares
   * - Setup, ``clk_core`` (ns)
     - +0.413
     - +1.297
     - +1.104
     - +0.749
     - +0.588
     - +0.820
   * - Setup, ``clk_reg`` (ns)
     - met
     - +1.769
     - +1.989
     - met
     - +1.262
     - +1.229
   * - Hold, ``clk_core`` (ns)
     - +0.126
     - +0.119
     - +0.123
     - +0.106
     - +0.130
     - +0.117
   * - Hold, ``clk_reg`` (ns)
     -
     - +0.142
     - +0.105
     -
     - +0.142
     - +0.118
   * - Worst data slew at slow (ns)
     - 0.779
     - 0.705
     - 0.710
     - 0.728
     - 0.773
     - 0.710
   * - Utilization, placed
     - 56.7%
     - 56.7%
     - 57.0%
     - 56.6%
     - 56.6%
     - 56.9%
   * - Cells before fill, routed
     - 55,932
     - 55,254
     - 55,755
     - 54,774 (placed)
     - 55,228
     - 55,576
   * - Spares
     - 0
     - 0
     - 742
     - 0
     - 0
     - 742

No pin is over its slew, capacitance or fanout limit in either grade. The
worst setup path of ``wgc`` is the query's storage write from its write
pointer before and after (``write_pointer[2]`` to ``storage[0][0][45]``,
then ``write_pointer[0]`` to ``storage[1][6][29]``), a 6.8 ns decode that
crosses the query block from (1040, 764) to (1527, 318) um. No group lies
on that route, and global placement is the same with and without spares,
which come after it. The 0.19 ns that ``wgc`` lost on this path and the
0.23 ns that ``wgc125`` gained on its worst one therefore come from the
repairs that follow legalization, not from the groups. The spares add
742 cells and 9,905 um2. The other cells fell by 241 in ``wgc`` and by 394
in ``wgc125``, among them 81 and 171 hold buffers and 80 and 48 buffers of
the other repairs.

Equivalence and scan
--------------------

The placed netlists of both grades, with the 53 spare flip-flops, are
proved equal to the RTL (``equiv: PASS``), and the early sign-off passes
its lock, exceptions, constrained and sdc checks. ``check_scan`` traces
eight chains of 933 to 934 flip-flops with the spares on them, with no
chain ending on a synchronizer's first stage. The shift simulation of the
routed netlist probes all 53 spare flip-flops::

    scan_shift_tb: 2930 shifts, 15977 bits checked at scan_out, 18405275 flip-flop samples checked, 0 errors
    BENCH PASS

The check on a bad layout
-------------------------

A copy of ``wgc``'s placed DEF was spoiled in the layout tool's database
(group 20 removed, ``spare_05_xor0`` and ``spare_05_mux1`` removed,
``spare_10_nand0/A`` taken off its tie, ``spare_12_inv1/Y`` put on a new
net) and written as ``bad_place.def``. The check fails it (exit 1; the
list of the 16 missing cells shortened)::

    DEF=bad_place.def SPARES=build/wgc/flow/results/ihp-sg13g2/wgc/base/spares.txt \
        $(PNR_EXE) -no_init -exit scripts/check_spares.tcl

    check_spares: FAIL group 05 has 1 of 2 sg13g2_mux2_1, 0 of 1 sg13g2_xor2_1
    check_spares: FAIL spare_10_nand0/A is not on the group's tielo
    check_spares: FAIL spare_12_inv1/Y drives bad_load, and no change uses it
    check_spares: 726 spares, 1 inputs off their tie, 1 outputs connected
    check_spares: FAIL spare_05_mux1 (sg13g2_mux2_1) of the placed layout is missing
    ...
    check_spares: FAIL 742 spares at placement and 726 now
    check_spares: FAIL _41445_ stands 165.2 um from the nearest group
    ...
    check_spares: FAIL 786 of 50457 cells stand over 150 um from every group, the farthest fanout12685 at 225.0 um
    check_spares: FAILED (26)

With ``USED`` naming ``spare_10_nand0`` and ``spare_12_inv1`` as used by a
change and no ``SPARES`` list, the two tie failures go, and the check still
fails on group 05 and the far cells (``FAILED (7)``).

Not checked
-----------

- ``wgc_eco1`` was not rebuilt. Its patch is made on ``wgc``'s routed
  database, which now holds the spares, and its derivation does not know
  them: a constant that the patch needs could be matched to a spare's held
  tie net, which the database refuses to change.
- The full sign-off (DRC, LVS, antennas, IR drop, power, equivalence of the
  routed netlists) and the hand-off view checks were not run.
- Each tie cell drives 12 inputs over the 26 um group. Placement repair
  warns about it (``RSZ-9918``, 53 constant outputs) and leaves it so.
- Through ``check-floorplan``, each grade's part of ``make ci`` now builds
  the routed layout, about 3 minutes more for each grade.

A buffer in each group
----------------------

The figures above are those of the first mix, 14 cells a group. The first
layouts of ``wgc_eco2`` showed that a size-1 spare cannot drive a changed
net across the groups within the transition limit (*wgc_eco2: metal-only
change*), so each group gained an ``sg13g2_buf_4`` in its upper row. The
group is now 30.24 um wide, so a few grid points find no place: the
rebuilt grades carry 51 groups of 15 cells, 765 spares, in the same grid.
On the rebuilt ``wgc125`` (main build folder, four threads)::

    check_spares: 765 spares, 0 inputs off their tie, 0 outputs connected
    check_spares: 765 spares compared with build/wgc125/flow/results/ihp-sg13g2/wgc/eco/spares.txt, 0 missing or changed
    check_spares: 52143 cells within 147.5 um of a group (limit 150 um), the farthest load_slew11398
    check_spares: PASSED

The sign-off figures of the rebuilt grades, against release 1.3, are in
*Release 2.0*.

Groups in the capture channels
------------------------------

The trial
~~~~~~~~~

Every standard cell is to lie within 150 um of a spare group. The release
2.0 layouts meet that outside the capture channels only: the channels' capture flip-flops, memory ties and repair
buffers stand up to 825 um from a group. A trial gave each channel groups
of its own. It was kept on the branch ``channel-spares`` (commit 3fad7c3)
and is **not** in the flow of the main line, because its layouts missed the
transition limit at sign-off and its metal-only change altered a Metal4
shape (below). The runs were made in the main build folder at eight
threads (``wgc125`` at four), from the branch's files before they were
committed.

What the trial changes:

- ``flow/spares.tcl``: each channel with rows takes the fewest groups whose
  reach covers every row place of the channel, measured from the farthest
  row across the band, evenly along it, on the two rows next to the routing
  band (the capture flip-flops keep the rows nearest their pins), on
  alternate sides. The channel groups are numbered after the grid's, so the
  grid groups keep their names. Their flip-flop takes the clock of the
  facing memories' clock pins, since the capture flip-flops come to the
  channel only later.
- ``scripts/check_spares.tcl`` holds the channel cells to the 150 um limit.
- ``scripts/shut_spares.tcl`` lists the spares with a pin whose Metal2
  tracks are covered over the pin's height by other nets' wires, and the
  spare assignment of a metal-only change leaves them out (see below; this
  part is in the main line too, since commit 24fabe0).
- The configurations of the two changes are renewed from their patches on
  the new base.

Results on ``wgc`` and ``wgc125``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wgc`` trial
     - ``wgc125`` trial
   * - Groups, spares
     - 63 groups (12 in the four channels with rows, three each), 945
     - the same
   * - Farthest cell from a group
     - 145.4 um (56,047 cells), channel cells 131.2 um (2,945)
     - 142.5 um (56,109 cells), channel cells 129.7 um (3,001)
   * - Capture flip-flops from their pins
     - 392 within 36.2 um (as release 2.0)
     - not read
   * - Scan chains
     - 8 chains of 935 to 936
     - not read
   * - Flow's routed slack (setup, hold)
     - +1.176, +0.096 ns
     - +0.719, +0.092 ns
   * - Sign-off transition at slow
     - 2 pins over: 0.891 ns at ``load_slew21181/A`` (limit 0.8)
     - 1 pin over: 0.801 ns at ``load_slew20738/A``
   * - Sign-off setup, hold
     - +0.963 (``clk_reg`` +1.718), +0.115 ns; whole sign-off: DRC, LVS,
       antennas, IR drop and equivalence pass, SIGNOFF FAIL on the
       transition and on the recorded setup (0.963 against 1.332 ns)
     - +0.502, +0.116 ns (``--only parasitics,electrical,slack``)
   * - Own checks (``make own-checks``)
     - all pass
     - all pass

The spare check fails the release 2.0 layout of ``wgc``, which has no
channel groups, as it should::

    check_spares: FAIL 2800 of 55364 cells stand over 150 um from every group, the farthest u_slot_bank\[7\].u_ram.u_macro_1212 at 821.2 um
    check_spares: 2903 of them in 6 channels, the farthest 821.2 um from a group (u_slot_bank\[7\].u_ram.u_macro_1212)
    check_spares: FAILED (6)

The two pins over the transition limit in ``wgc`` are a chain of two
``buf_1`` repair buffers from the mouth of the lower SE channel, at
(1804, 722) um, to (2278, 730) um inside it, on the upper rows next to the
band, where the trial puts group 56 at (2211, 730) um. The flow's own
check on its extraction found no pin over the limit; sign-off reads
0.891 ns. ``wgc`` lost 0.37 ns of setup against release 2.0 (+1.331 ns) and
``wgc125`` 0.49 ns (+0.993 ns). The channel groups therefore need their own closure work
before they can go into the flow.

The metal-only change on the trial base:

- The first run stopped in the router: ``spare_17_mux0/X`` had no access
  point, because a Metal2 signal wire (``u_regs.counter[5][20]``) ran
  over the whole pin, and ``spare_18_tiehi0/L_HI`` had none for the same
  reason (``eco1_00729_``). With every other net held, the router cannot
  move them. In the base route, a free spare's open output has no access
  kept for it.
- ``scripts/shut_spares.tcl`` finds such pins before the assignment: 28 of
  the 945 spares on the trial base, both of the above among them. On the
  release 2.0 layout of ``wgc_eco1`` it finds 26 of 765, none of them
  among the 36 cells that the release change uses, which routed.
- With them left out, the change used 30 spares in six groups and routed
  60 nets with 0 markers, no cell added, removed, moved or resized, 0
  clock nets changed and no pin over a limit in the flow's check (setup
  +0.506 ns from +1.026 ns, hold +0.092 ns). It failed the wire comparison:
  ``eco1_00693_``, an old data input that the patch takes, had a
  Via3–Metal4–Via3 jog in the start, which the reroute on Metal2 and
  Metal3 removed, so the Metal4 mask would change. The stage destroys a
  taken net's wires and routes it again; keeping its wiring from Metal4
  up is the open part.

None of the trial's layouts was signed off whole.

Into the flow
~~~~~~~~~~~~~

The trial's groups went into the main line with three fixes, one for each
miss, each found from the trial's reports (main build folder, eight
threads, the same results as the release 2.1 run below):

- Transition (commit dc8f0ce). The pin over the limit was the input of a
  ``buf_1`` repair buffer at the far end of 486 um of wire along the SE
  channel, from a ``buf_1`` at the channel's mouth, into the write data of
  two memories. The flow's extraction read 0.793 ns there and sign-off
  0.891 ns. The routed ECO now counts the data pins over 85% of the
  0.8 ns limit and runs the electrical repair with a 15% slew margin when
  there are any: it sized the driver up to ``buf_2``, and sign-off then
  read at most 0.749 ns in both grades. In ``wgc125`` it sized up the
  inverter before ``load_slew20738``.
- Setup (commit 9129ffd). The worst path of ``wgc`` was a query path,
  ``u_query.filter_mask[0]`` to ``u_query.storage[1][0][38]``, and far from
  the channels. Read in the flow's timer on both layouts, the same
  endpoint had 2.43 ns of slack in release 2.0 and 1.00 ns in the trial:
  in the trial its select net ran through a chain of nine fanout buffers,
  mostly ``buf_1`` (2.1 ns), where release 2.0 had one buffer. Placement
  and repair differ everywhere once the groups are added, and the repair
  at global route stopped at zero slack, so whatever slack the buffering
  left was signed off: 308 endpoints were under 1.4 ns in the trial
  against 63 in release 2.0. The repair at global route now works to a
  margin, 1.45 ns in ``wgc`` and 1.1 ns in ``wgc125`` (about the release
  2.0 layouts' slack there, 1.40 and 1.03 ns). In ``wgc`` it found 120
  endpoints under the margin and brought them all over it (4,035 gates
  resized, 694 buffers removed and 1,940 inserted, 0.3% more cell area);
  the flow's routed slack rose from 1.176 to 1.369 ns, and sign-off's from
  0.963 to 1.191 ns. In ``wgc125`` it found 292 and stopped short of the
  margin at 1.05 ns, at the memories' read data into the capture
  flip-flops (3,663 resized, 744 removed, 1,744 inserted, 0.3% more
  area); sign-off's slack rose from 0.502 to 1.010 ns.
- The Metal4 jog of a taken net (commit d1e9103). The metal-only stage now
  keeps a changed net's segments above Metal3 and the vias that reach up
  to them, gives the net a pin on the lower enclosure of one kept via for
  the router to reach, and writes the kept paths back at the end, joined
  to the new route there. Two simpler attempts failed first: writing the
  kept paths back apart from the new route (the layout tool's extraction
  refused a net with metal that reaches no pin) and writing them back as
  fill (sign-off's frozen layers then found the ``Via3`` gone and a fill
  shape new on Metal4). The attempts are in *wgc_eco2: metal-only
  change*.

