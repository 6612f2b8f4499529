wgc_eco2: metal-only change
===========================

``wgc_eco2`` adds the read-only ``CONFIG`` register (*Ilsan-WGC
specification*, Configuration register) to the routed layout of
``wgc_eco1`` in metal only: the logic is built from spare cells that are
already placed, and no cell is added, moved, removed or resized. The runs
below were made at commit 5b4d291 and the uncommitted changes that followed
it, in the main build folder, at eight threads. The release 2.0 run
(commit 0de5a8e, a clean checkout) rebuilt the same patch, the same 31
spares, the same 61 nets and the same slack; its whole sign-off and own
checks are in *Release 2.0*.

The stage
---------

``make LEVEL=wgc_eco2 eco`` builds ``wgc_eco1`` through its routed database
first, then does the following:

1. It applies the patches of ``eco/wgc_eco1`` and ``eco/wgc_eco2`` to a copy
   of the RTL, model, cases and bench, and synthesizes the copy with the
   grade's script.
2. ``scripts/spare_patch.py derive`` simulates ``wgc_eco1``'s routed netlist
   and the new netlist on the same random values, as the functional change
   does. Seven register inputs differ: read data bits 0, 1, 6, 15, 19 and 29
   and the SLVERR bit of the read response. For each, the difference
   between the new and the routed value depends on 12 register outputs only
   (the ten bits of the read word address and the two read state bits),
   found by flipping each source of both cones. Over all 4,096 combinations
   of them, against eight random backgrounds of the rest, the difference is
   one row: the ``CONFIG`` read (``ar_word`` = 0x10 while the read is loaded)
   for six inputs, and the ``VERSION`` read for bit 0. Where it differs, the
   new value is a constant (1 for the data bits, 0 for SLVERR), so each
   input becomes a 2:1 multiplexer that selects the constant over the
   routed net. The patch is written as a module of its own.
3. Synthesis restricted to the spares' types (``tools/synth_spares.tcl``)
   maps it to 7 multiplexers, 8 NAND, 10 NOR and 1 inverter, and a tie of
   each kind.
4. ``spare_patch.py assign`` places each gate on a free spare, or on one
   that stands in with a tied input (a NAND or NOR from an AND-OR or OR-AND
   gate, an inverter from an XOR gate), starting near the registers and
   drivers it connects to, and a seeded search of moves and swaps shortens
   the wires. Nets longer than 250 um take the spare buffer beside their
   driver where one is free within 60 um.
   Since commit 24fabe0, spares with a pin that held wires shut in
   (``scripts/shut_spares.tcl``: every Metal2 track over the pin covered
   by other nets over the pin's height) are left out first; on the
   release 2.0 base that is 26 spares, none of which the patch had used,
   and the patch is the same (at aee4e71, below).
5. ``flow/eco_metal.tcl`` takes the spares' inputs off their group's tie,
   wires them to the patch nets, moves the seven register inputs onto the
   multiplexers, and checks that no cell changed. It routes the 61 changed
   nets on Metal2 and Metal3 with every other net held as special wires
   (``flow/eco_hold.tcl``), extracts, and fails on any transition,
   capacitance or fanout miss, which a metal-only change cannot repair.
   The layout has no metal fill, only fill cells, which are base layers and
   stay, so no fill is renewed.

The patched bench
-----------------

The patches of ``eco/wgc_eco2`` change two expectations of the bench that
``wgc_eco1``'s patches left, each with its reason in the bench:

- ``VERSION`` reads 0x57470003, not 0x57470002, because the version of the
  level changes.
- A read of 0x40 returns OKAY with ``CONFIG``, not SLVERR with data 0,
  because ``CONFIG`` is mapped there. A write to 0x40 still returns SLVERR.

No other check is dropped or eased. The new tests sit in the runs
``regs``, ``core_reset`` and ``reg_reset``, so the bench still has 12 runs,
and the bench takes the expected ``CONFIG`` from the model's sizes
(``tests/cases/config.reg``). One check was added to the bench's monitor:
read data and response stay still while ``rvalid`` is 0, which caught a
mutant of the response load that survived the first mutant run. The
patched copy passed lock, design and bench (12 runs), coverage (99.87% of
lines, 99.42% of branches) and mutants (28 of 30, 20 of 20 in control);
the two survivors lie outside the changed logic (a reporter count never
reset, a query capture bit inverted). Each new check was seen to fail on
a scratch copy of the RTL with ``CONFIG`` aliased at 0x44, a bit flipped,
``CONFIG`` ORed with ``CTRL`` or into a held response, writes to 0x40
accepted, or the decode taken from the write address.

Spares used
-----------

31 spares in six groups near the register block, and 5 of the groups'
ties for the constant 1:

.. list-table::
   :header-rows: 1

   * - Group (lower left, um)
     - Spares used
     - Role
   * - 01 (105, 98)
     - 2 NAND, 2 NOR, the AND-OR, the OR-AND, the XOR, the buffer
     - decode of the read word address, beside its register
   * - 09 (0, 306)
     - 2 NAND, 2 NOR, the AND-OR, the OR-AND, the buffer
     - decode of the read word address
   * - 10 (225, 306)
     - 1 NAND, 1 NOR, the AND-OR, the OR-AND, 2 multiplexers, the buffer
     - last decode stage of each read, read data bits 0 and 6
   * - 11 (465, 306)
     - 1 multiplexer, the buffer
     - the SLVERR bit
   * - 17 (105, 514)
     - 1 NAND, 1 NOR, 2 multiplexers, the buffer
     - read data bits 15 and 19, the read state
   * - 18 (345, 514)
     - 2 multiplexers
     - read data bits 1 and 29

By type: 7 multiplexers, 6 NAND, 6 NOR, 3 AND-OR and 3 OR-AND (standing in
for NAND and NOR), 1 XOR (standing in for an inverter) and 5 buffers. The
farthest cell that a used spare connects to is 567.9 um away (x plus y),
between the multiplexers of groups 11 and 17, which share the buffered
select of the ``CONFIG`` read. The spare check on the ECO layout takes the
36 used cells from ``spares_used.txt`` and still finds every group's full
mix.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - 1: spares of 14 cells (no buffer); patch synthesized with an
       inverter and a NAND on each register input (30 gates); each gate on
       the nearest free spare, outputs first
     - 7 transition misses, 1.13 ns at slow: the decode took NAND and NOR
       gates from six groups up to 400 um apart, and a size-1 NAND drove
       six loads across them
   * - 2: long nets split by cloning their drivers
     - not routed: clones cascaded, and nets of two loads spanned up to
       1,000 um
   * - 3: the multiplexer output stage (28 gates), a buffer added to each
       group (base layouts rebuilt), buffers near the middle of the loads
     - 6 misses, 1.04 ns: the weak part of the net now ran from its driver
       to a far buffer
   * - 4: stand-in types and the seeded search; buffers nearest the driver
     - 2 misses, 0.82 ns: one buffer stood 401 um from its driver, because
       its group's buffer had gone to another net
   * - 5: buffers only within 60 um of the driver
     - no miss; 61 nets routed with 0 markers
   * - 6: cloning again, after the search
     - not routed: spans rose to 4,900 um; set aside

Wires
-----

``make LEVEL=wgc_eco2 check-wires`` against ``wgc_eco1``'s routed DEF::

    compare_wires: 56623 nets in the start, 56659 in the final DEF
    compare_wires: 61 nets differ in wiring (25 rewired, 36 added, 0 removed)
    compare_wires: 0 clock nets differ
    compare_wires: 0 shapes differ on Metal4,Metal5,TopMetal1,TopVia1,Via4, in 0 nets
    compare_wires: PASS

The 61 nets are exactly the patch's: its 36 new nets (5 of them from a
group's tie for the constant 1), the 12 register outputs and 7 old data
inputs that it takes, and the 6 group ties that it takes spare inputs off.

Timing and limits
-----------------

Sign-off's slack and electrical checks (``--only``, eight threads), slow
corner for setup and transition, fast for hold:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wgc_eco1``
     - ``wgc_eco2``
   * - Setup, ``clk_core`` (ns)
     - +1.122
     - +1.102
   * - Setup, ``clk_reg`` (ns)
     - +0.970
     - +0.807
   * - Hold, ``clk_core`` (ns)
     - +0.111
     - +0.111
   * - Hold, ``clk_reg`` (ns)
     - +0.106
     - +0.107
   * - Transition, capacitance, fanout
     - no pin over
     - no pin over

``clk_reg``'s margin shrinks because its worst path, the ``GAP_VIOL``
counter read into read data bit 29, now passes the spare multiplexer of
group 18 (0.324 ns at slow) on its way to the register. It has one core
period, as every counter read has.

Sign-off's goals
----------------

The quick sign-off run passed frozen (ports, pins, pin order, outline,
placement, base layers, clock tree and the layers from Metal4 up, each with
0 changes) and equivalence with the twice-patched RTL's netlist, and gave
``nets_rerouted`` 61, the patch's ceiling. It gave ``cells_added`` 5 against
a ceiling of 0, while placement and base layers found 0 changes and every
cell of the start and the final layout has the same master and place. The 5
were taken to be the spare buffers that the change wires into nets (wrongly:
see The groups' constant-1 nets). That figure is taken
to be the sign-off command's error and stays open in ``signoff/pending``;
``make LEVEL=wgc_eco2 check-cells`` stands in (0 added, removed, moved or
resized, fill included). On a functional change it fails as it should::

    compare_cells: 176801 cells in the start, 177024 in the final DEF
    compare_cells: 1296 cells added
    compare_cells: 1073 cells removed
    compare_cells: 125 cells resized
    compare_cells: FAIL

(``wgc`` against ``wgc_eco1``: the added and removed cells are mostly fill
that the functional change placed again.)

The item was tried again on the release 2.0 build (clean checkout of
0de5a8e), with the same sign-off command (1.6d), ``--only frozen,goals``
with its own output folder:

- as committed: frozen 12 of 12 items passed, ``cells_added`` 5 (at most
  0), the other goals met;
- with a scratch copy of the configuration that names the five spare
  buffers (``spare_01_buf0``, ``spare_09_buf0``, ``spare_10_buf0``,
  ``spare_11_buf0``, ``spare_17_buf0``) under ``frozen.except``, with a
  reason: frozen fails with "5 frozen.except names that match no change",
  and ``cells_added`` is still 5.

The command's own comparison of the two layouts thus finds no change in
these five cells, while its figure counts them as added. The item stays
open with a ``tool:`` reason; the scratch copy was not kept.

On the base with channel groups
-------------------------------

Release 2.1 gives the capture channels spare groups of their own (*Spare
cells in the base layout*, Groups in the capture channels), and rebuilds
``wgc_eco1`` and ``wgc_eco2`` on that base from the same patches. The runs
below were made in the main build folder at eight threads, from the
commits named; the release 2.1 run rebuilt the same layouts (*Release
2.1*).

Attempts on this base:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - 1: the stage as in release 2.0 (trial base, branch
       ``channel-spares``)
     - stopped in the router: ``spare_17_mux0/X`` and
       ``spare_18_tiehi0/L_HI`` had no access point, each under a held
       Metal2 wire over its whole height
   * - 2: spares with such a pin left out (``scripts/shut_spares.tcl``,
       commit 24fabe0)
     - routed, 0 markers, no pin over a limit; the wire comparison failed:
       ``eco1_00693_``, an old data input that the patch takes for the
       multiplexer of read data bit 0, had a Via3–Metal4–Via3 jog in the
       start, which the route on Metal2 and Metal3 replaced, so the Metal4
       mask would change
   * - 3: the taken net's segments above Metal3 and the vias up to them
       read before its wire is removed, and written back after the route,
       apart from it
     - stopped at extraction: the layout tool's extractor refuses a net
       with metal that reaches no pin
   * - 4: the same shapes on Metal4 written back as fill instead
     - routed and extracted; sign-off's frozen layers failed on Metal4 with
       2 changes, the ``Via3`` of ``eco1_00693_`` gone and a fill shape
       new in its place
   * - 5: as 3, and the net given a pin on the Metal3 enclosure of one
       kept ``Via3`` while it is routed, so that the route reaches it; the
       pin is then removed and the kept paths written back where the
       route meets them (commit d1e9103)
     - routed, 0 markers; frozen 12 of 12 items passed, the wire
       comparison passed with 0 shapes changed from Metal4 up; in the
       release 2.1 run (on the ``wgc_eco1`` of commit 494257f) sign-off's
       routing check and DRC each found one Metal3 minimum-area marker at
       (260.64, 441.00) um: the ``Via3`` at the jog's other end stood on its
       lower enclosure alone
   * - 6: a Metal3 patch of minimum area along the layer's direction over
       that enclosure, kept clear while routing
     - not routed: 104 markers, the patch's box against held Metal3 wires
       of other nets
   * - 7: a pin on the lower enclosure of every kept via (commit
       2b7e8b0)
     - routed, 0 markers; the router leaves its own minimum-area patch on
       the second enclosure; the wire and cell comparisons pass;
       sign-off ``--only frozen,goals,parasitics,electrical,slack,routing,drc`` at 2b7e8b0 (main build folder): frozen 12 of 12, 0 routing violations, 0 DRC markers, setup +0.957 ns, ``cells_added`` still 5

On the ``wgc_eco1`` of commit 494257f the jog of ``eco1_00693_`` runs on
Metal4 from (260.64, 441.00) to (260.64, 453.18) um, with a ``Via3`` at
each end. In attempt 7 the route runs on Metal3 through the upper via and
ends on the lower one with the router's own Metal3 patch; the jog is a
stub of 12.2 um of the net's own wiring. Only this net had wiring above
Metal3 among the 25 taken nets. In attempt 5, on the earlier base, the
jog ran from (211.68, 440.58) to (211.68, 453.18) um; that layout was not
checked by DRC.

Spares used on this base, 30 gates in six groups and 5 ties:

.. list-table::
   :header-rows: 1

   * - Group (lower left, um)
     - Spares used
     - Role
   * - 01 (105, 98)
     - 2 NAND, 2 NOR, the AND-OR (as NOR), the OR-AND (as NAND), the XOR
       (as inverter), the buffer
     - decode of the read word address, beside its register
   * - 09 (0, 306)
     - 2 NAND, 2 NOR, the AND-OR and the OR-AND (as NOR), 2 multiplexers,
       the buffer
     - decode of the read word address; read data bits 15 and 19
   * - 10 (225, 306)
     - 1 NAND, 1 NOR, the AND-OR (as NAND), the OR-AND (as NOR), 2
       multiplexers, the buffer
     - last decode stage of each read; read data bits 0 and 6
   * - 17 (105, 514)
     - 1 NAND, 1 NOR, 1 multiplexer, the buffer
     - read data bit 1, the read state
   * - 18 (345, 514)
     - 1 multiplexer
     - the SLVERR bit
   * - 26 (225, 722)
     - 1 multiplexer
     - read data bit 29

The groups' ties for the constant 1 are those of 01, 09, 10, 17 and 26. By
type: 7 multiplexers, 6 NAND, 6 NOR, 3 AND-OR and 3 OR-AND standing in for
NAND and NOR, 1 XOR standing in for an inverter, and 4 buffers. The farthest
cell that a used spare connects to is 670.1 um away (x plus y), between
the multiplexers of groups 09 and 26, which share the buffered select of
the ``CONFIG`` read. 33 spares of ``wgc_eco1``'s layout were left out as
shut in; none of the groups in the channels is among them or among the
spares used. The change routes 60 nets: its 35 new nets, the 12 register
outputs and 7 old data inputs that it takes, and the 6 group ties that it
takes spare inputs off.

The groups' constant-1 nets
---------------------------

Sign-off's ``cells_added`` gave 5 on both bases, which the spare buffers
(4 on the second base) could not explain. The frozen check's own netlists
of the start and the final layout, in its output folder, have the same
177,880 cells. Of the groups' 63 ``tiehi`` cells, all 63 stood in the
start's netlist with no pin connected, as the fill and decap cells do,
and 58 in the final's: the change had connected the ties of groups 01, 09,
10, 17 and 26 for its constant 1. A cell with no connection reads as no
cell in the netlist comparison, so the five connected ties counted as
added. A scratch start (``wgc_eco1``'s routed DEF with each of the 63 ties
given a net of its own, no other change; not kept) confirmed it:
``--only frozen,goals`` then gave ``cells_added`` 0 and ``cells_removed``
58, the ties left unconnected in the final.

Commit 0457192 gives each group's ``tiehi`` a net of its own in the base,
``spare_GG_high``, with no load: a group's constant 1 is then an existing
net, and the change only moves spare inputs onto it. The patch lists a tie
whose net it uses among the spares used, and counts the net among those it
routes. The spare check accepts a tie on a net with no load, and fails a tie
on no net: on the release 2.1 layout of ``wgc`` it fails all 63 groups
(``check_spares: FAIL spare_01_tiehi0/L_HI is on no net, not the group's
constant-1 net`` and 62 more). The base's placement shifts with the new
nets, so ``wgc`` and ``wgc125`` are built again, and ``wgc_eco1``'s removed
cells are renewed from its patch (6 repair cells renamed).

On the rebuilt layouts (main build folder, eight threads, commit
0457192), ``--only frozen,goals,parasitics,electrical,slack,routing`` of
``wgc_eco2`` with its own output folder gave frozen 12 of 12, 0 routing
violations, ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` 0 and ``nets_rerouted`` 60 (at most 60); the pending row
is removed. The release 2.2 run rebuilt the same layouts, their DEF files
byte for byte, and signed them off (*Release 2.2*).

On this base the change uses the same 30 spare gates as on the base with
channel groups (the table above), and the constant-1 nets of groups 01,
09, 10, 17 and 26. It routes 60 nets: its 30 new nets, the 12 register
outputs and 7 old data inputs that it takes, the 6 groups' ``tielo`` nets
that it takes spare inputs off, and the 5 groups' constant-1 nets that it
moves inputs onto. 29 spares of ``wgc_eco1``'s layout were left out as shut
in. The farthest cell that a used spare connects to is 670.1 um away (x
plus y), between the multiplexers of groups 09 and 26. The taken net
``eco1_00693_`` keeps its Metal4 jog, joined to its new route. The picture
of the changed region is ``runs/wgc_eco2_region.png`` (release 2.2 run).

.. list-table::
   :header-rows: 1

   * - Figure (release 2.2 run)
     - ``wgc_eco1``
     - ``wgc_eco2``
   * - Setup, worst (sign-off, slow)
     - +1.156 ns
     - +0.804 ns, ``clk_reg``
   * - Setup, ``clk_reg`` (sign-off, slow)
     - +1.237 ns
     - +0.804 ns
   * - Hold, worst (sign-off, fast)
     - +0.117 ns
     - +0.118 ns
   * - Worst data transition (sign-off, slow)
     - 0.753 ns, ``u_regs.counter[7][27]``'s D
     - 0.753 ns, the same pin
   * - Flow's own figures before and after the stage
     - setup +1.328 ns, hold +0.096 ns
     - setup +0.856 ns, hold +0.096 ns, no pin over a limit

The worst ``clk_reg`` path runs from ``u_bucket_writer.out_of_band_count``
through the counter's carry chain into read data bit 29, 35 cells with the
launching flip-flop, the last of them the spare multiplexer of group 26
(0.390 ns). The chain is slower than on the release 2.1 base, where the
base's repair had sized it differently: on ``wgc_eco1``'s path into bit 31
its data arrives 0.28 ns later (*Release 2.2*).

Not checked or weak
-------------------

- Buffers were the only way found to meet the transition limit: the
  decode's sources and the read data registers stand about 300 um apart,
  and every other spare is size 1.
- The search is seeded, but until commit aee4e71 it did not repeat
  exactly: a swap's cost was summed over a set of nets, whose order
  follows the process's string hashing, so equal costs compared either
  way. Run eight times under different hash seeds on the release 2.0 base,
  it gave two different assignments; release 2.0 and the earlier runs
  recorded here had the same one of the two. With the sum in sorted order
  it gives that one under every seed tried, and ``make LEVEL=wgc_eco2 eco``
  at aee4e71 in the release 2.0 build folder rebuilt the release's patch,
  DEF and netlist byte for byte, and its GDS but for the 276 date records.
  The functional change's derivation gave the same patch under three
  seeds.
- The search is a local search: a
  better assignment may exist.
- The masks that change, read from the two GDS files, are in the
  integration notes.
