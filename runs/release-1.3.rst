Release 1.3
===========

Release 1.3 adds ``wgc_eco1``, the first functional change, beside the two
grades of release 1.2: counters that each start clears, patched into the
routed database of ``wgc`` (*wgc_eco1: counters per image*). Every figure
here comes from the release 1.3 run: ``make signoff`` in a clean checkout of
commit a2d947b, beside the specification's lock, with an empty build
folder, at eight threads. For ``wgc``, ``wgc125`` and ``wgc_eco1`` in turn it
built the level (the change from the ``wgc`` database that the same run had
built), its views, the whole sign-off with ``--record`` and every own check.
It took 101 minutes (6,084 s), 89 of them in the three DRC runs
(1,686 s for ``wgc``, 1,734 s for ``wgc125`` and 1,906 s for
``wgc_eco1``), and ``make`` exited 0.

Its verdicts::

    SIGNOFF PASS wgc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff: wgc: SIGNOFF PASS and every own check passed
    SIGNOFF PASS wgc125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff: wgc125: SIGNOFF PASS and every own check passed
    SIGNOFF PASS wgc_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff: wgc_eco1: SIGNOFF PASS and every own check passed
    signoff: wgc wgc125 wgc_eco1: SIGNOFF PASS and every own check passed

The lock check compared the three configurations' limits, the locked RTL
and the locked bench with the specification's lock and found them equal.
``runs/signoff.csv`` gained its ``wgc_eco1`` rows from ``--record``; the rows
of ``wgc`` and ``wgc125`` were written again unchanged.

What changed since release 1.2
------------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Commit
     - Record
   * - The locked limits of ``wgc_eco1``
     - 363d16e
     -
   * - The change as a level: patched copy, patch derivation, the stage on
       the routed database, its configuration with the frozen start and
       goals
     - 462745e, e870a39
     - *wgc_eco1: counters per image*
   * - The specification and interface of the change, the review of the
       change
     - 723f30c, 6e83301
     - *Ilsan-WGC specification*, Counters per image
   * - The change's model, cases and bench as patches, the counter-clear
       assertions, each image's counters checked
     - aea94b6, a2d947b
     - *wgc_eco1: counters per image*
   * - The floorplan check leaves fill and decap out of the utilization
     - d1c04ae
     - *The project's own checks*
   * - The route target fails on a global-route report ``FAIL`` line; the
       read-path script names no tool
     - e870a39, 6ac302e
     - *The project's own checks*
   * - The cause of ``wgc125``'s skew
     - 4bba2a8
     - *wgc125: flip-flop clock skew*

The RTL, constraints and flow scripts of ``wgc`` are unchanged since
release 1.2, so its routed database rebuilt the same. Two shared scripts
changed, neither of them read by the flow: the floorplan check, which
counted the fill of a routed layout into the utilization and now leaves it
out (``wgc``'s placed layout reads 0.567 as before), and the Makefile's route
target, which now also fails on a ``FAIL`` line of the global-route report.
``wgc`` and ``wgc125`` were signed off again in this run, and their
figures equal those of release 1.2.

Figures of the release 1.3 run
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wgc`` (8.695 ns)
     - ``wgc125`` (8.0 ns)
     - ``wgc_eco1`` (8.695 ns)
   * - Setup slack, slow
     - +0.413 ns
     - +0.749 ns
     - +0.413 ns
   * - Hold slack, fast
     - +0.126 ns
     - +0.106 ns
     - +0.126 ns
   * - Power on the workload, typical
     - 55.33 mW
     - 58.96 mW
     - 55.35 mW
   * - Static IR drop, VDD
     - 0.095%
     - 0.102%
     - 0.095%
   * - Cells synthesized
     - 44,079
     - 44,125
     - 44,467
   * - ``clk_core`` flip-flop insertion and skew, slow
     - 1.906 to 2.060 ns, 0.155 ns
     - 1.698 to 1.924 ns, 0.227 ns
     - 1.920 to 2.060 ns, 0.140 ns
   * - Change: cells added, removed, resized, moved; nets rerouted
     -
     -
     - 529, 46, 0, 0; 1,189

The other figures of ``wgc`` and ``wgc125`` are those of *Release 1.2*;
the README's table gives every figure of the three levels.

Read-back
---------

Every own check of the three levels passed. For ``wgc_eco1`` these are the
floorplan and placed-layout checks on its routed layout, the scan structure
and the shift through every chain of its routed netlist, the four-state
check on the patched RTL and the routed netlist, the overflow check of both
rounds of its incremental route, the clock and trunk report on its views'
parasitics, the decap, read-path and feed-point reports, the grade
comparison, its views with their read-back, the masked proof against
``wgc``'s routed netlist, the abstract and pin order against ``wgc``'s, the
configuration against the patch and the counter-clear assertions:

.. code-block:: text

   check_floorplan: PASS utilization: (906895 cells + 1246129 macros) / 3751330 L core = 0.574, target 0.50 to 0.60
   check_scan: PASS
   check_overflow: PASS
   scan_shift_tb: 2912 shifts, 15886 bits checked at scan_out, 18165754 flip-flop samples checked, 0 errors
   xcheck: no control output was unknown after reset
   clock_report: clk_core flip-flops skew 0.140 ns
   clock_report: PASS
   decap_capacitance: total 3.497 nF at typ, 3.329 nF at slow
   check-views: PASS
   equiv_netlists: PASS
   check-change-views: the abstract equals that of wgc
   check-change-views: the pin order equals that of wgc
   check_change_config: PASS 46 removed cells, each excepted; a ceiling of 685 added cells for a patch of 457
   start-check: PASS 12 runs

Continuous integration
----------------------

``.ci/run`` in a fresh clone of commit 6e83301 with an empty home folder
took 221 s, with the two grades' flows and the change's synthesis and
checks side by side at four threads each, while a sign-off ran on the same
machine. At the release's record commit 6ac2d8b, with the machine otherwise
idle, it took 227 s and passed.

Not run
-------

- The typical corner's clock insertion was not reported.
- The skew bound for ``wgc125`` was tried on the placed layouts only.
- Power was signed off at the typical corner only.
