Release 3.0
===========

Release 3.0 adds ``wgc_lp``, the low-power drop-in of ``wgc``, and keeps
the four released levels as they were. Every figure here comes from the
release 3.0 run: ``make signoff`` in a clean checkout of commit 6dc4d9c,
beside the specification's lock, with an empty build folder, at eight
threads. For ``wgc``, ``wgc125``, ``wgc_eco1``, ``wgc_eco2`` and
``wgc_lp`` in turn it built the level (each change from the database of
its base, which the same run had built), its views, the whole sign-off
with ``--record``, each clock's own slack and every own check. It took
166 minutes (9,932 s), 143 of them in the five DRC runs
(1,778 s for ``wgc``, 1,726 s for ``wgc125``, 1,734 s for ``wgc_eco1``,
1,694 s for ``wgc_eco2`` and 1,673 s for ``wgc_lp``), and ``make`` exited
0. Five DRC runs fit one session
one after the other, so the levels were not run side by side.

Its verdicts::

    SIGNOFF PASS wgc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff: wgc: SIGNOFF PASS and every own check passed
    SIGNOFF PASS wgc125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff: wgc125: SIGNOFF PASS and every own check passed
    SIGNOFF PASS wgc_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff: wgc_eco1: SIGNOFF PASS and every own check passed
    SIGNOFF PASS wgc_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff: wgc_eco2: SIGNOFF PASS and every own check passed
    SIGNOFF PASS wgc_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff: wgc_lp: SIGNOFF PASS and every own check passed
    signoff: wgc wgc125 wgc_eco1 wgc_eco2 wgc_lp: SIGNOFF PASS and every own check passed

``signoff/pending`` is empty. The lock check compared the five
configurations' limits, the locked RTL patches of ``wgc_eco1`` and
``wgc_eco2``, the locked RTL and the locked bench with the specification's
lock and found them equal. ``--record`` wrote the five levels' rows of ``runs/signoff.csv`` again,
with the same figures as before.

The released levels unchanged
-----------------------------

Each released level's finished layout was compared with release 2.2's
build (``make compare-release REFERENCE=...``: the DEF byte for byte, the
GDS record by record with the dates of the library and its cells blanked),
and its sign-off figures with release 2.2's report
(``scripts/compare_figures.py``, which leaves out only the RTL simulation
time):

.. list-table::
   :header-rows: 1

   * - Level
     - DEF
     - GDS records, dates blanked
     - Sign-off figures equal
   * - ``wgc``
     - equal
     - 7,628,169, equal
     - 94 of 94
   * - ``wgc125``
     - equal
     - 7,645,720, equal
     - 94 of 94
   * - ``wgc_eco1``
     - equal
     - 7,696,979, equal
     - 99 of 99
   * - ``wgc_eco2``
     - equal
     - 7,700,893, equal
     - 99 of 99

The scripts that the four levels share changed in this release (the cell
kinds, the floorplan, the clock tree's cell list, the route, the routed
ECO and synthesis), each behind a setting that only ``wgc_lp`` gives or
with the same commands as before, and none of these comparisons found a
difference. ``wgc_lp``'s layout in this run equals that of the whole
sign-off at commit 70f2b30 that *wgc_lp: power and area recovered at 115
MHz* reports, by the same comparison, and its sign-off figures equal that
run's (94 of 94).

wgc_lp
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal or limit
     - ``wgc_lp``
     - ``wgc``
   * - Power on the workload, typical
     - at most 50.7 mW
     - 32.57 mW
     - 56.36 mW
   * - Standard-cell area
     - at most 828,800 um2
     - 815,101 um2
     - 920,904 um2
   * - Setup slack (slow), hold slack (fast)
     - at least 0
     - +0.747 ns, +0.128 ns
     - +1.156 ns, +0.117 ns
   * - Free spares shut in
     - none
     - 0 of 945
     - 28
   * - Pin order, abstract
     - as ``wgc``'s, antenna figures aside
     - byte-equal; 0 other lines differ, 2,354 antenna lines
     -

The record of the level gives the breakdowns, the attempts, the margins
given away and the candidates for a later RTL release.

What changed since release 2.2
------------------------------

- The level ``wgc_lp`` with its limits, goals and settings (f967775,
  a6e2458, 75f329e, 70f2b30), the power and area reports, the drop-in and
  spare access checks.
- One definition of the cell kinds for the scan stitch and the spare
  placement (7917b5c).
- Spare keep-outs in detailed routing and the routed ECO, behind a setting
  (4916592, 70f2b30).
- The layout and figure comparisons of this record (550b1b0, e3e6aa9),
  and continuous integration with ``wgc_lp``'s flow (550b1b0), which
  passed in 229 s in a fresh clone with an empty home folder.

Commits after 6dc4d9c change the records, the README, the integration
notes, the tools' notes and three scripts that only read finished results
(the power report's reconciliation, the port timing comparison and the
figure comparison). None of them changes a build step.

Not run, or open
----------------

- The continuous integration ran again on commit 24523f1 and passed in
  224 s in a fresh clone with an empty home folder.
- The power report in this run's own checks of ``wgc_lp`` still modelled
  only the flip-flops' clock pins; the pin-by-pin reconciliation in the
  level's record was run afterwards on the same layout and activity.
