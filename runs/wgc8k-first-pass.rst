wgc8k: first full pass
======================

This record takes ``wgc8k`` from its frozen RTL through the clock tree,
routing, the routed ECO and GDS (run wgc8k-2, ``make LEVEL=wgc8k eco`` at
commit 5b953d1, eight threads) to two whole sign-off runs of its routed
layout and its own checks. It is not signed off: the second sign-off run
gives ``SIGNOFF PASS``, but three of the project's own checks miss, and
those misses stand in ``signoff/pending``.

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at slow
     - Hold WNS at fast
     - Other
   * - Placement, setup repaired
     - -0.017 ns (memory reads on ideal clocks)
     - -
     - 46,079 instances, 0.557 of the L
   * - Clock tree
     - +0.853 ns (wgc8k-1)
     - +0.120 ns
     - memory lead at least 2.30 ns at slow
   * - Global route
     - +0.587 ns
     - +0.107 ns
     - no overflow, crossings within their tracks
   * - Detailed route and routed ECO
     - +0.382 ns
     - +0.067 ns
     - 0 router violations; 6 cell changes for 4 slew pins and one clock
       driver at 0.382 ns

The routed ECO of wgc8k-1, which placed without setup repair, read +0.638
ns and +0.088 ns. Repair at placement bought the placement target and cost
0.26 ns after routing, where both runs meet timing.

Sign-off
--------

The first whole run (commit 54b8cb5) passed 28 checks and failed ``rtl``:
sign-off's reading of the RTL keeps each lane as a module and refused the
hierarchical names with which the latency check's own wires looked into
the lanes. The check now keeps every term inside its assertion, which that
reading leaves out (commit 1ab175d), and ``--only rtl``
passes; the synthesized netlist of ``wgc8k`` and that of ``wgc`` came out
byte for byte as before. The whole run was repeated on the same layout at
commit 1ab175d and ended with ``SIGNOFF PASS``: 29 checks passed, DRC took
3,094 s, and every figure equals the first run's.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wgc8k``
     - ``wgc_lp``, release 3.0
   * - Setup, functional, slow
     - +0.213 ns (``clk_core``), +1.217 ns (``clk_reg``)
     - +0.747 ns
   * - Hold, fast
     - +0.122 ns
     - +0.128 ns
   * - Scan shift
     - setup +26.748 ns (slow), hold +0.122 ns (fast)
     - setup +26.659 ns, hold +0.128 ns
   * - Clock latency, skew
     - 3.73 ns, 0.605 ns
     - 2.49 to 2.77 ns, 0.280 ns
   * - IR drop
     - 0.051%
     - 0.062%
   * - Power on the workload
     - 39.97 mW (typical)
     - 32.57 mW
   * - Standard-cell area
     - 891,337 um2
     - 815,101 um2
   * - Cells
     - 35,567 synthesized, 48,679 placed
     - 30,991, 42,632
   * - Die bounding box
     - 6,698,104 um2 (3,169.92 x 2,113.02 um)
     - 4,575,184 um2
   * - DRC, LVS, antennas
     - 0 (DRC 2,647 s)
     - 0
   * - Rate
     - 10.00 cycles a segment at 4.72 candidates
     - 10.00 at 4.72
   * - Coverage, mutants
     - 99.87% lines, 99.43% branches; 28 of 30, 20 of 20
     - 99.87%, 99.42%; 27 of 30, 20 of 20

The two mutants that survive are those of ``wgc`` and ``wgc_eco2`` (the
reporter's held count without reset, and bit 2 of the capture count in the
slot-7 facing comparison), which no test at the ports can tell, as the
record *Bench closure* shows.

Own checks
----------

Floorplan, placement, spares (1,365 in 91 groups, every cell within
134.2 um, 0 shut in), scan (eight chains of 996 and 997 flip-flops, every
one shifted), the four-state check on the RTL and on the routed netlist,
overflow, crossings, decap, read paths, grid feed points, equivalence of
the placed and routed netlists and the constraint views pass. These miss:

.. list-table::
   :header-rows: 1

   * - Check
     - Miss
     - Cause as read
   * - Clock report
     - trunk ``clknet_16_30__f_clk_core`` has 6.8 um of Metal5 at the
       default 0.2 um, away from every pin
     - a detour of the router on one trunk; the other 1,154 trunks are at
       double width and spacing
   * - Liberty views
     - the slow views miss the hold budget of 7 ``s_axi`` outputs in
       ``func`` (up to 0.119 ns, ``s_axi_rresp[0]``) and 12 in ``shift``
       (up to 0.143 ns), and 5 at fast in ``shift`` (up to 0.034 ns)
     - the register clock's outputs leave earlier against the mean
       arrival, which the 3.7 ns tree moves; sign-off's own port and skew
       checks pass. Traced later with ``make port-path``: the block's own
       timing of ``s_axi_rresp[0]`` credits the clock path that its
       flip-flop shares with the reference flip-flop (to
       ``clkbuf_2_2__f__00540_``, 3.7 ns) with 0.577 ns of reconvergence
       pessimism at slow in ``func`` and 0.252 ns in ``shift``, and
       reads +0.459 and +0.112 ns; a Liberty view carries no such credit,
       and reads 0.578 and 0.255 ns less. ``wgc_lp``'s credit on the
       same port is 0.331 ns
   * - Liberty views
     - the functional slow view's minimum period at ``clk_core`` misses
       by 0.030 ns
     - the views read the kit's standard-cell Liberty (revision 0.1.4),
       on which the worst path has -0.034 ns at slow; sign-off reads the
       layout flow platform's copy (revision 0.1.3) and +0.213 ns. This
       row first put the gap down to the project's own extraction, which
       was wrong: sign-off's own SPEF gives the same -0.034 ns
       (*Standard-cell Liberty revisions*)

Hold buffers
------------

``wgc_lp`` has 992 hold buffers against 385 in ``wgc``. ``make hold-trace``
follows each from its start through the buffers to its endpoint, and names
the clock branch of both ends: the clock gate that drives the flip-flop's
clock, or the root.

.. list-table::
   :header-rows: 1

   * - Layout
     - Hold buffers
     - Scan links across two branches
     - Scan inputs, gated to gated
     - Data inputs, gated to gated
     - Input ports
   * - ``wgc``, release 3.0
     - 385
     - 164 of 7,426
     - 0
     - 55
     - 55
   * - ``wgc_lp``, release 3.0
     - 992
     - 4,185 of 7,443
     - 428
     - 55
     - 114
   * - ``wgc_lp`` with chains by branch (trial, not kept)
     - 533
     - 1,175 of 7,443
     - 137
     - 82
     - 111
   * - ``wgc8k``, run wgc8k-2
     - 798
     - 1,051 of 7,902
     - 116
     - 198
     - 113

The cause in ``wgc_lp`` is the scan order. The chains are stitched by
location, and with 737 clock gates a chain passes from one gated branch to
another in more than half of its links. A scan link has no logic, so any
later arrival at the capturing branch is a hold path, and 428 of those
links took hold buffers. Gathering each gate's flip-flops where the chain
first meets them (``SCAN_BY_BRANCH``, set for ``wgc8k``) cut the crossings
to a quarter and the hold buffers to 533 in a trial of ``wgc_lp``, which
stays as released. In ``wgc8k`` the scan inputs between gated branches
fall to 116. What is left is mostly data paths between gated branches
with no logic between them (45 from the bucket writer's current segment
into the query's segment registers, 40 from the rules into the core's
copy, 32 inside the lanes). Those want the tree to balance its gated
branches, whose flip-flops arrive over 0.66 ns at slow, and that was not
tried.

Power of the registers
----------------------

Apart from their clock pins, the registers took 1.58 mW in ``wgc`` and
2.00 mW in ``wgc_lp``, and take 2.03 mW in ``wgc8k`` (``make
power-report``). Their outputs toggle exactly as often in both released
levels (2.281e10 edges a second over all 7,481 Q pins), but their data
inputs toggle twice as often in ``wgc_lp`` (4.554e10 against 2.281e10).
In ``wgc`` an enabled register holds its value through a multiplexer in
front of its D pin, which therefore moves only when the register loads.
Clock gating removes that multiplexer, so the D pin follows the logic in
front of it in every cycle, loaded or not, and each edge costs the
flip-flop's input internal power. The clock pins save far more (6.4 mW
against 17.9 mW in ``wgc``).

The breakdown of ``wgc8k`` by group, at typical, against sign-off's 39.97
mW (39.87 mW by the report's full count, -0.3%):

.. list-table::
   :header-rows: 1

   * - Group
     - mW
     - Share
   * - Clock network (tree 9.31, memory branch 0.41, gates 1.80, flip-flop
       clock pins 7.78)
     - 19.30
     - 59.7%
   * - Registers without their clock pins
     - 2.03
     - 6.3%
   * - Combinational logic
     - 3.75
     - 11.6%
   * - Slot banks (8 x 1024x64) and occupancy memory
     - 7.11
     - 22.0%
   * - Leakage
     - 0.14
     - 0.4%

The 1,024-word banks take 6.70 mW against 5.09 mW, and the bucket writer
5.23 mW against 2.56 mW, for its 1,024 valid bits.

Released levels
---------------

At the default line width every released level builds as in release 3.0.
A clean clone of commit 54b8cb5 with an empty build folder at eight
threads synthesized and laid out ``wgc``, ``wgc125``, ``wgc_lp``,
``wgc_eco1`` and ``wgc_eco2`` with netlists byte-equal to a build of
15135b9 and finished layouts equal by ``make compare-release`` (DEF byte
for byte, GDS record by record with the dates blanked). That build of
15135b9 itself equals the release 3.0 run's. The later RTL change (the
latency check, built only at 8,192 pixels) left every level's synthesized
netlist byte-equal again. ``make compare-patches`` shows the eight ECO
patches' changed lines equal to release 3.0's. Sign-off's figures of the
released levels were compared with ``scripts/compare_figures.py`` from
runs of every check but DRC, at 54b8cb5: 93 of 94 figures equal for
``wgc``, ``wgc125`` and ``wgc_lp`` and 98 of 99 for ``wgc_eco1`` and
``wgc_eco2``, the one left being ``drc_violations``, which those runs did
not make. At HEAD (02aced5) ``wgc``'s bench, coverage and mutant figures
equal release 3.0's again, and every own check of all five levels passes
(views, scan shift, four-state, clock report, equivalence, the changes'
masked proofs, counter-clear assertions and wire and cell comparisons,
``wgc_lp``'s drop-in and power report).

DRC of the released levels was run again side by side for all five. The
kit's extra rules take up to about 3.5 GB a deck, several decks at a time,
and the machine's 47 GB ran out: the kernel stopped one deck of ``wgc``,
``wgc125`` and ``wgc_lp`` (``klayout exited with -9``), and the two
changes' runs were stopped by hand. Run alone afterwards, DRC of ``wgc``
passed with 0 violations in 1,703 s, as in release 3.0. The other four
were then run one at a time, each alone on the machine, from the same
clean clone at 02aced5 on the layouts built at 54b8cb5
(``signoff run signoff/LEVEL.toml --only drc``):

.. list-table::
   :header-rows: 1

   * - Level
     - DRC
     - Violations
     - Time
   * - ``wgc``
     - pass
     - 0
     - 1,703 s
   * - ``wgc125``
     - pass
     - 0
     - 1,476 s
   * - ``wgc_lp``
     - pass
     - 0
     - 1,439 s
   * - ``wgc_eco1``
     - pass
     - 0
     - 1,564 s
   * - ``wgc_eco2``
     - pass
     - 0
     - 1,544 s

The sign-off lines of the four runs, as printed::

    signoff 1.6d: wgc125 (block, ihp-sg13g2)
    PASS  drc          3 of 3 items passed, 1476 s
    signoff 1.6d: wgc_lp (block, ihp-sg13g2)
    PASS  drc          3 of 3 items passed, 1439 s
    signoff 1.6d: wgc_eco1 (block, ihp-sg13g2)
    PASS  drc          3 of 3 items passed, 1564 s
    signoff 1.6d: wgc_eco2 (block, ihp-sg13g2)
    PASS  drc          3 of 3 items passed, 1544 s

Each run ends ``SIGNOFF PARTIAL``, as any run of one check does. Each
level's figures of the run without DRC and of its DRC run, taken
together, equal release 3.0's by ``scripts/compare_figures.py``: 94 of 94
for ``wgc``, ``wgc125`` and ``wgc_lp``, and 99 of 99 for ``wgc_eco1``
and ``wgc_eco2``.
