The project's own checks
========================

The project checks with its own short scripts only what the sign-off
command does not: the scan shift through every chain, the four-state check
of the control outputs, the floorplan and scan targets, the clock figures
and trunk report, the grade comparison, and the equivalence of the placed
netlist in CI. Each was seen to fail once on a bad input.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
     - Route-3 (commit a2cb515)
   * - Four-state check (``make xcheck``, ``make xcheck-netlist``)
     - the divider toggle's reset turned into a hold, in a copy of the RTL
     - ``xcheck: cycle 6: unknown control output 0000000000000x00``, then
       ``BENCH FAIL``, exit 1
     - passes on the RTL and on the routed netlist
   * - Equivalence (``make equiv-place``)
     - one ``sg13g2_nand2_1`` of the synthesized netlist changed to
       ``sg13g2_nor2_1``
     - ``Verdict: NOT-EQUIVALENT (exit 1)``, ``equiv: FAIL``
     - passes on the placed netlist with scan
   * - Scan shift (``make scan-sim``)
     - a netlist with one flip-flop of chain 2 bypassed
     - 25 errors and ``BENCH FAIL`` (*Scan and clock tree, first layout*)
     - 992 shifts, 526 bits checked, 0 errors
   * - Scan structure (``make check-scan``)
     - one scan data input cut
     - 5 failures, among them a chain ending on ``u_regs.idle_meta``
     - passes: 8 chains of 927 and 928 flip-flops
   * - Floorplan (``make check-floorplan``)
     - a DEF with one slot bank flipped (*Floorplan check*)
     - orientation failure, exit 1
     - passes, utilization 0.567 of the L
   * - Clock report (``make clock-report``)
     - the first routed layout, whose trunks ran on Metal2 and Metal3
     - 286 trunk failures (*Clock tree on the L-shaped floorplan*)
     - passes at slow and fast: 224 trunk nets, all on Metal4 and Metal5 at
       0.4 um, stubs within 3 um of their pins
   * - Grade comparison (``make grade``)
     - a data transition of 3 ns (*Grade check*)
     - exit 1 on 12 looser values
     - 39 values, none looser
   * - Routing overflow (``make check-routing``)
     - route-7's congestion reports (commit dc60c6f)
     - ``check_overflow: FAIL ... congestion.rpt: 5 gcell edges over by 5
       tracks``, exit 1
     - added after route-3; passes on route-8 (*Routing overflow at the
       channel mouths*, third round)
   * - Global-route report (``make groute``)
     - the clock-tree SDC of ``wgc`` with both clocks and every line that
       names them removed, in a scratch work folder
     - ``groute_report: FAIL slow bank_read: no path`` and 25 more ``FAIL``
       lines (the hold lines on ``STA-2200``), and the recipe's ``! grep -q``
       test exits 1. The ``all`` class alone still reports, on the reset
       ports' maximum delay.
     - added after route-3; passes on the ``wgc`` layout of release 1.2 with
       its own SDC: 28 report lines, none of them ``FAIL``
   * - Change against its base (``make LEVEL=wgc_eco1 equiv-change``)
     - the same two routed netlists with only the counters masked
       (``CHANGE_MASK=--counters-only``), so that the ``VERSION`` read is
       compared
     - ``Verdict: NOT-EQUIVALENT (exit 1)`` at ``s_axi_rdata[0]``, the two
       read data bits named as differing, ``equiv_netlists: FAIL``
     - added in release 1.3; passes with both masks: ``EQUIVALENT (exit 0)``
   * - Change's abstract and pin order (``make LEVEL=wgc_eco1
       check-change-views``)
     - ``wgc125``'s abstract against ``wgc``'s
     - ``cmp``: differ at line 26 (a pin's antenna ratio), exit 1
     - added in release 1.3; ``wgc_eco1``'s abstract and pin order equal
       ``wgc``'s byte for byte
   * - Change's configuration (``make LEVEL=wgc_eco1 check-change-config``)
     - the configuration with one removed cell taken out of ``except``
     - ``check_change_config: FAIL the patch removes _37318_, which ...
       does not except``, exit 1
     - added in release 1.3; 46 removed cells excepted, a ceiling of 685 for
       a patch of 457
   * - Counter-clear assertions (``make LEVEL=wgc_eco1 start-check``)
     - a scratch copy of the patched bench that forces the points count to 1
       in the cycle before the third start
     - ``count input 10000000000 in the cycle before the start``, exit 1; the
       port-level bench alone said ``BENCH PASS`` on that run
     - added in release 1.3; 12 runs pass, 154 starts (release 1.3 counted 155; its own logs sum to 154)
   * - Spare cells (``make check-floorplan``, ``make check-spares``)
     - a placed DEF of ``wgc`` with one group removed, two cells of another
       removed, one spare input untied and one output connected (*Spare
       cells in the base layout*)
     - ``FAILED (26)``, exit 1, and still failing with the two changed
       spares listed as used; since commit 1357ac5, the release 2.0 layout
       of ``wgc``, which has no groups in the channels: ``FAILED (6)``,
       2,800 cells over 150 um, the farthest at 821.2 um
     - release 2.1 builds: 945 spares in 63 groups, every cell within
       150 um of a group (145.4 um in ``wgc``, 142.5 um in ``wgc125``)
   * - Clock wires a change must hold (``make check-wires``)
     - the release 1.3 layouts of ``wgc`` and ``wgc_eco1``, whose router
       rewired clock leaf nets
     - ``compare_wires: FAIL 14 clock nets differ``, exit 1
     - ``wgc_eco1`` and ``wgc_eco2``: 0 clock nets differ
   * - Shapes on Metal4 and above (``make LEVEL=wgc_eco2 check-wires``)
     - ``wgc`` against ``wgc_eco1``, a change that is not metal-only
     - ``compare_wires: FAIL 3843 shapes on Metal4,Metal5,TopMetal1,TopVia1,Via4
       differ``, exit 1
     - ``wgc_eco2``: 0 shapes differ
   * - Cells of a metal-only change (``make LEVEL=wgc_eco2 check-cells``)
     - ``wgc`` against ``wgc_eco1``
     - ``compare_cells: 1296 cells added``, ``1073 cells removed``, ``125
       cells resized``, ``FAIL``, exit 1
     - ``wgc_eco2``: 0 added, removed, resized or moved
   * - ``wgc_eco2`` against ``wgc_eco1`` (``make LEVEL=wgc_eco2
       equiv-change``)
     - ``CHANGE_MASK='--leave config'``, which compares the ``CONFIG`` read
     - ``Verdict: NOT-EQUIVALENT (exit 1)``, ``equiv_netlists: FAIL``
     - passes with both reads masked
   * - Configuration of a metal-only change (``make LEVEL=wgc_eco2
       check-change-config``)
     - a copy of ``signoff/wgc_eco2.toml`` with a ``nets_rerouted`` ceiling
       of 0
     - ``check_change_config: FAIL ...: the nets_rerouted ceiling is 0; the
       patch changes 61 nets``, exit 1
     - passes: 61 nets for a patch that changes 61
   * - Each clock's own slack (``scripts/clock_slack.py``, in ``make
       signoff-level``)
     - a clock name that no report holds (``clk_fast``)
     - ``clock_slack: FAIL no paths of clk_fast in the reports``, exit 1
     - reads ``clk_core`` and ``clk_reg`` from every level's reports

The clock report on route-3 read estimated wire parasitics, since the
sign-off's extraction of that layout was not yet there, so its skew and
insertion figures are estimates.

The placed-design check (``scripts/check_placed.tcl``, part of ``make
check-floorplan`` in CI) holds the placed DEF to legal, fixed macros inside
the die, a legal placement and supply pins that all reach the grid. Its
first run, on route-6's placement, failed on a real fault::

    check_placed: FAIL scan_in_buffer0/VDD is on no supply net
    check_placed: 16 supply pins on no net
    check_placed: FAILED (1)

The scan input buffers that the stitch adds had no supply until a later
step of the flow connected them, so the stitch now connects them itself,
and the check passes on the placement of the fixed script.

Since commit b769d28 the floorplan, placement and scan checks and the clock
report run on the layout tool, which reads the same DEF; each passed on
route-7's placement as it had on the open tool.

``make signoff`` fails unless the verdict is SIGNOFF PASS and every own
check passes, and runs the own checks in either case. It was run once on
route-7 (commit dc60c6f) with a configuration holding an unknown key::

    SIGNOFF ERROR: unknown setting unknown_key; 'signoff help settings' lists them
    signoff: the verdict is not SIGNOFF PASS
    check_overflow: FAIL build/flow7/reports/ihp-sg13g2/wgc/base/congestion.rpt: 5 gcell edges over by 5 tracks
    make[1]: *** [Makefile:231: own-checks] Error 2
    signoff: an own check failed
    make: *** [Makefile:222: signoff] Error 1

The scan shift and both four-state simulations passed in that run, and the
target ended with exit 2. Before that commit the target piped the command
through ``tee``, so a SIGNOFF FAIL ended with success.

Flow stages and their exit status
---------------------------------

Until release 1.0 the place, clock tree, route and ECO recipes piped the
flow through ``tee`` and ``grep ... || true``, so a stage that stopped on an
error was judged only by whether its result file existed. Since commit
930266d each recipe keeps the stage's whole log, shows its errors, warnings
and times, and stops with the flow's own exit status and the log's first
error line.

It was seen once with the ECO stage broken on purpose: ``make eco-run
ECO_CLOCK_SLEW=0.10 THREADS=4`` on the release 1.0 layout, in a scratch
checkout of that commit. With a clock slew target below what the largest
clock buffer gives, the ECO script stops, and the recipe stopped with it::

    Error: eco.tcl, 123 eco: no larger cell for clock driver memory_clock_root (sg13g2_buf_16), 0.134 ns at memory_clock_lone0_1/A
    make[1]: *** [/opt/orfs/flow/Makefile:839: run] Error 1
    flow: the eco stage failed with status 2 in build/flow/eco.log: Error: eco.tcl, 123 eco: no larger cell for clock driver memory_clock_root (sg13g2_buf_16), 0.134 ns at memory_clock_lone0_1/A
    make: *** [Makefile:135: eco-run] Error 2

Before the change the same fault ended the recipe on its ``grep -q "^eco:
done"`` line, without the flow's status. The place, clock tree and route
recipes share the same rule, and were not broken on purpose.

Checks added for the speed grades
---------------------------------

Each own check now runs for the grade that ``LEVEL`` names, and ``make
signoff`` runs all of them for both. These were added with ``wgc125``:

- The capture positions (``scripts/check_placed.tcl``, part of ``make
  check-floorplan``): every memory output that is read reaches flip-flop D
  pins whose cell centres lie within 40 um of the pin. It failed the first
  ``wgc125`` layout, placed before the capture script existed (run
  g125-first, commit 115903e)::

      check_placed: FAIL capture flip-flop u_bucket_writer.occupancy_capture\[3\]$_DFF_P_ stands 662.1 um from its pin u_occupancy.u_macro/A_DOUT[3]
      check_placed: FAIL 382 of 392 capture flip-flops stand over 30 um from their pins, the farthest 1431.4 um
      check_placed: FAILED (1)

  (its limit was then 30 um; the occupancy flip-flops, behind their
  memory's 20 um halo, stand up to 35.7 um away, so it is now 40 um). Its
  first version also failed on unread memory outputs, whose nets have no
  load, and now skips them.
- The generated design description of ``wgc125`` (``make check-levels``,
  in CI): ``scripts/level_design.py --check`` failed on a copy whose
  period and target differed (``level_design: FAIL ... differs from
  design.json at a 8.0 ns core clock; run it again``) and passes on the
  committed file.
- The feed points of the IR-drop check (``make power-sources``): both grades
  write theirs from their own routed grid and compare them with the list
  that both configurations include. With one feed point of the committed
  list moved by 1 um, ``make LEVEL=wgc125 power-sources`` stopped::

      power-sources: the feed points of wgc125 differ from signoff/wgc_sources.toml (build/wgc125/power_sources.toml)

  and it passes on the committed list.
- The routed read-path wires (``make read-paths``) are a report. It stops
  when a read path's net has no routed wire; its first version counted
  the unread outputs' one-pin nets as such (140 of them) and now skips
  them.
- The global-route report by path class (``make groute``, and in every
  route) prints a ``FAIL`` line for a class it cannot report, which fails
  the target. It was seen on constraints without a clock (see the
  table). Until release 1.3 the route target printed such a line without
  failing; it now fails on it too.
- The shut-in spares of a metal-only change (``scripts/shut_spares.tcl``,
  run by the metal-only stage): on the trial base of the branch
  ``channel-spares``, where the router had stopped on
  ``spare_17_mux0/X`` and ``spare_18_tiehi0/L_HI``, it listed both among
  28 spares; its first version, which counted any wire over any part of a
  pin, listed 574 and was replaced by the track-by-track test. It fails
  when the database holds no spares or no Metal2 tracks.
