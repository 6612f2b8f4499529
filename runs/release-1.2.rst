Release 1.2
===========

Release 1.2 adds the 125 MHz grade ``wgc125`` beside ``wgc`` and places
every capture flip-flop beside its memory output pin in both. Every figure
here comes from the release 1.2 run: ``make signoff`` in a clean checkout of
commit 4726ff3, beside the specification's lock, with an empty build
folder, at eight threads. For each grade in turn it built synthesis, the
layout, the routed ECO and the views, ran the whole sign-off with
``--record`` and every own check. It took 68 minutes (4,068 s), 57 of them
in the two DRC runs (1,700 s for ``wgc`` and 1,744 s for ``wgc125``), and
``make`` exited 0.

Its verdicts::

    SIGNOFF PASS wgc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff: wgc: SIGNOFF PASS and every own check passed
    SIGNOFF PASS wgc125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff: wgc125: SIGNOFF PASS and every own check passed
    signoff: wgc wgc125: SIGNOFF PASS and every own check passed

The lock check compared both configurations' limits and the locked test
bench with the specification's lock and found them equal. The sign-off
figures of both grades are in ``runs/signoff.csv``.

A first release run had started at commit f05541b; it was stopped during
``wgc``'s sign-off, before any verdict, because the layout-reading scripts
were then factored into one helper (commit 4726ff3), and the run was
started again from that commit in a fresh clone with an empty build folder.

What changed since release 1.1
------------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Commit
     - Record
   * - The specification's locked limits for ``wgc125`` and the locked
       bench
     - c6c59c7
     - 
   * - Either grade from the same sources (``LEVEL``), the core period from
       ``WGC_CORE_PERIOD``, ``design_wgc125.json`` generated, the
       global-route report by path class
     - 783afe7, 115903e
     - *wgc125: first layout and capture placement*
   * - Capture flip-flops moved to their memory pins after global
       placement, and the placed-layout check of their positions
     - d2b0b5d
     - *wgc125: first layout and capture placement*
   * - The 8.0 ns budget in the specification, the read-path report
     - dcd32b1
     - *wgc125: first layout and capture placement*
   * - The hand-off SDC writer's rule for the period comment
     - af88cbd
     - *wgc125: closure*
   * - CI for both grades, side by side
     - fe603c2
     - *The project's own checks*
   * - One helper reads a layout for the layout scripts
     - 4726ff3
     -

The RTL is unchanged since release 1.1. The shared scripts changed, so
``wgc`` was rebuilt and signed off again in this run.

Figures of the release 1.2 run
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wgc`` (8.695 ns)
     - ``wgc125`` (8.0 ns)
   * - Setup slack, slow
     - +0.413 ns
     - +0.749 ns
   * - Hold slack, fast
     - +0.126 ns
     - +0.106 ns
   * - Scan shift, setup at slow, hold at fast
     - +27.255 ns, +0.126 ns
     - +27.363 ns, +0.107 ns
   * - Worst data slew at slow (limit 0.8 ns)
     - 0.779 ns
     - 0.728 ns
   * - Power on the workload, typical; leakage
     - 55.33 mW; 0.093 mW
     - 58.96 mW; 0.093 mW
   * - Static IR drop, VDD and VSS
     - 0.095% (1.14 mV), 0.094%
     - 0.102% (1.23 mV), 0.098%
   * - Cells synthesized, placed
     - 44,079, 55,932
     - 44,125, 54,774
   * - Wire capacitance at slow, typical, fast
     - 636.3, 568.1, 499.9 pF
     - 597.4, 533.4, 469.4 pF
   * - ``clk_core`` flip-flop insertion, slow
     - 1.906 to 2.060 ns, skew 0.155 ns
     - 1.698 to 1.924 ns, skew 0.227 ns
   * - ``clk_core`` flip-flop insertion, fast
     - 0.797 to 0.891 ns, skew 0.094 ns
     - 0.684 to 0.781 ns, skew 0.096 ns
   * - Memory lead over the flip-flops, slow and fast (mean)
     - 1.159 ns, 0.447 ns
     - 1.006 ns, 0.358 ns
   * - Worst clock transition, slow and fast (limit 0.35 ns)
     - 0.262 ns, 0.189 ns
     - 0.277 ns, 0.201 ns
   * - Capture flip-flops, farthest from their pin
     - 35.7 um (392 flip-flops)
     - 35.7 um (392 flip-flops)
   * - Bank read wire per bank, mean and longest
     - 14.3 to 17.2 um, 20.1 um
     - 14.4 to 17.2 um, 20.2 um
   * - Decap
     - 3.509 nF typical, 3.340 nF slow
     - 3.538 nF, 3.367 nF
   * - Rate (locked bench, workload)
     - 10.00 cycles a segment
     - 10.00 cycles a segment

``wgc125``'s figures equal those of its development layout (runs g125-cap
and g125-cap-signoff, *wgc125: closure*) to the last digit: the layout
rebuilt the same. ``wgc``'s routed ECO, which ran at four and six threads
in run wgc-cap, read the same slack before and after at eight threads here.

The bank read slack of ``wgc`` is not among the paths that sign-off
reports. Timed by the layout tool on the hand-off views (netlist, slow SPEF
and slow functional SDC), the worst bank read has 1.727 ns to spare in
``wgc`` and 0.930 ns in ``wgc125``, where that timing reads the worst path
0.18 ns lower than sign-off in both (0.235 against 0.413 ns, 0.576 against
0.749 ns).

Read-back
---------

Every own check of both grades passed: floorplan, placement and capture
positions, scan structure, global-route overflow, scan shift through every
chain of the routed netlist (2,912 shifts, 0 errors, in both), the
four-state check on the RTL and the routed netlist, the clock and trunk
report, the decap and read-path reports, the feed points, the grade
comparison (39 values, 33 tighten, 6 equal the memories' own limits) and
the views with their read-back and proofs. The SDC read-back, each grade::

    wgc    check_sdc_views: func_slow     0.234936   0.234936   0.330535   0.330535     16812            22 PASS
    wgc    check_sdc_views: shift_fast   28.795121  28.795121   0.087466   0.087466     15749             0 PASS
    wgc125 check_sdc_views: func_slow     0.576288   0.576288   0.273808   0.273808     16815            22 PASS
    wgc125 check_sdc_views: shift_fast   28.828379  28.828379   0.079396   0.079396     15752             0 PASS

Continuous integration
----------------------

``.ci/run`` in a fresh clone of commit fe603c2 with an empty home folder
took 211 s, with the two grades' flows through placement side by side at
four threads each. The run of the commit before, with ``wgc125``'s bench
run ahead of the flows, took 256 s.

Not run
-------

- The typical corner's clock insertion was not reported.
- Power was signed off at the typical corner only; decap leakage at slow was
  not run again for this release.
