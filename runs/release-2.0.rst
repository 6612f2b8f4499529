Release 2.0
===========

Release 2.0 puts spare cells into the base layout of both grades, rebuilds
``wgc_eco1`` on the new ``wgc`` with every clock net held, and adds
``wgc_eco2``, the first metal-only change, on the routed ``wgc_eco1``.
Every figure here comes from the release 2.0 run: ``make signoff`` in a
clean checkout of commit 0de5a8e, beside the specification's lock, with an
empty build folder, at eight threads. For ``wgc``, ``wgc125``, ``wgc_eco1``
and ``wgc_eco2`` in turn it built the level (each change from the database
of its base, which the same run had built), its views, the whole sign-off
with ``--record``, each clock's own slack and every own check. It took
131 minutes (7,872 s), 115 of them in the four DRC runs (1,536 s for
``wgc``, 1,509 s for ``wgc125``, 1,891 s for ``wgc_eco1`` and 1,942 s for
``wgc_eco2``), and ``make`` exited 2, because ``wgc_eco2``'s verdict is
not SIGNOFF PASS. Four DRC runs fit one session on this machine.

Its verdicts::

    SIGNOFF PASS wgc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff: wgc: SIGNOFF PASS and every own check passed
    SIGNOFF PASS wgc125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff: wgc125: SIGNOFF PASS and every own check passed
    SIGNOFF PASS wgc_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff: wgc_eco1: SIGNOFF PASS and every own check passed
    OPEN  goals        6 of 7 items passed, 0 s
    SIGNOFF OPEN wgc_eco2 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
    signoff: the verdict is not SIGNOFF PASS

``wgc``, ``wgc125`` and ``wgc_eco1`` are signed off. ``wgc_eco2`` is not:
its one open item is the goal ``cells_added``, which sign-off gives as 5
against a ceiling of 0. The 5 are the spare buffers that the change wires
into nets; sign-off's own placement and base-layer checks of the same run
found 0 changes, and the own cell check found 0 cells added, removed, moved
or resized, fill included. The item stands in ``signoff/pending`` as the
command's error. Every other item of ``wgc_eco2`` passed (frozen with its
base layers and layers, equivalence with the twice-patched RTL, DRC, LVS,
antennas, slack, electrical, ``nets_rerouted`` 61 of 61), and every own
check of the four levels passed, those of ``wgc_eco2`` included (the
commands ran with ``make -k``, so the checks ran after the verdict).

The lock check compared the four configurations' limits, the locked RTL
patch of ``wgc_eco1``, the locked RTL and the locked bench with the
specification's lock and found them equal. ``runs/signoff.csv`` gained its
``wgc_eco2`` rows from ``--record``, and the rows of the other levels were
written again with their new figures.

A first run of the same kind, at commit 0b559ba, was stopped after
``wgc125``: ``wgc`` passed in full and ``wgc125`` gave SIGNOFF PASS, but
its own overflow check failed on a congestion report that held one marker
of an earlier incremental pass, which the router itself called old
(GRT-1279; the final route had no overflow). Commit 0de5a8e drops such
markers before each final or incremental route. ``wgc`` and ``wgc125`` gave
the same figures in both runs.

What changed since release 1.3
------------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Commit
     - Record
   * - The locked limits of ``wgc_eco2`` and the locked RTL patch of
       ``wgc_eco1``
     - cd1952b
     -
   * - The spare plan and the ``CONFIG`` register in the specification;
       the register restated after its review
     - 7520bcc, b3b40b9
     - *Ilsan-WGC specification*, Spare cells and Configuration register
   * - The clock tree's 0.15 ns skew limit, through a tool hook
     - 46433dc, ef74e72
     - *wgc125: flip-flop clock skew*
   * - The ECO scripts share their steps; the functional change holds
       every clock net's wires and keeps new cells off clock wires
     - 4d3dbc3
     - *wgc_eco1: counters per image*, this record
   * - The patches of ``wgc_eco2`` and its review
     - 12c76cd
     - *Ilsan-WGC design review*
   * - Spare cells in both grades, ``wgc_eco1`` on them, the metal-only
       stage and its sign-off configuration
     - 5b4d291
     - *Spare cells in the base layout*, *wgc_eco2: metal-only change*
   * - The cell comparison of a metal-only change; the open
       ``cells_added`` item of ``wgc_eco2``
     - 9ebc3df
     - *wgc_eco2: metal-only change*
   * - Old global-route markers dropped before a route
     - 0de5a8e
     - this record

Before and after
----------------

Sign-off's figures and the own clock report, release 1.3 (commit a2d947b)
against release 2.0 (commit 0de5a8e), slow corner for setup and
transitions, fast for hold:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wgc`` 1.3
     - ``wgc`` 2.0
     - ``wgc125`` 1.3
     - ``wgc125`` 2.0
   * - Setup slack, worst
     - +0.413 ns
     - +1.331 ns
     - +0.749 ns
     - +0.993 ns
   * - Hold slack, worst
     - +0.126 ns
     - +0.108 ns
     - +0.106 ns
     - +0.096 ns
   * - ``clk_reg``'s own setup slack
     - +1.678 ns
     - +1.904 ns
     - +1.265 ns
     - +1.425 ns
   * - ``clk_reg``'s own hold slack
     - +0.143 ns
     - +0.108 ns
     - +0.126 ns
     - +0.096 ns
   * - Worst data transition
     - 0.779 ns
     - 0.754 ns
     - 0.728 ns
     - 0.699 ns
   * - Worst clock transition (own report)
     - 0.262 ns
     - 0.263 ns
     - 0.277 ns
     - 0.273 ns
   * - Power on the workload, typical
     - 55.33 mW
     - 55.76 mW
     - 58.96 mW
     - 59.38 mW
   * - Static IR drop, VDD
     - 0.095%
     - 0.079%
     - 0.102%
     - 0.101%
   * - Utilization, placed
     - 0.567
     - 0.570
     - 0.566
     - 0.569
   * - Cells placed and routed before fill
     - 55,932
     - 56,163
     - 54,774
     - 55,916
   * - ``clk_core`` flip-flop skew, slow and fast
     - 0.155, 0.094 ns
     - 0.289, 0.156 ns
     - 0.227, 0.096 ns
     - 0.255, 0.111 ns

Margins that shrank, and why:

- Hold, in both grades: the worst hold path is now ``clk_reg``'s, between
  register-block flip-flops whose clock arrivals spread wider under the
  skew limit. The flow repairs hold to 0.12 ns at its own estimate, and
  sign-off's extraction reads 0.108 and 0.096 ns.
- Flip-flop skew, in both grades: the tree builder spends the 0.15 ns limit
  on timing, and the spare flip-flops change its clusters in the sparse
  corners (*wgc125: flip-flop clock skew*). Setup gained 0.92 and 0.24 ns.
- Power, by 0.4 mW in each grade: the 51 spare flip-flops and their clock
  leaves, which toggle with the clock although their data is held at 0.
- Cells: the 765 spares, and repair that differs with the new placement
  (``wgc``: +231 cells, so 534 fewer repair cells; ``wgc125``: +1,142, so
  377 more).

The abstract and pin order were compared with release 1.3's for ``wgc``.
``wgc_pins.txt`` is byte-equal. ``wgc.lef`` differs in its antenna figures
alone (``ANTENNAPARTIALMETALAREA`` and the like, 1,635 lines): the pins,
their shapes, the obstructions and the outline are equal. The antenna
figures follow the routed wire that each pin's net carries inside the
block, which the new placement changed. The chip's floorplan and pin
placement therefore do not change; its antenna check must read the new
abstract.

The changes
-----------

``wgc_eco1`` on the new ``wgc``: the same patch of 457 cells, 524 cells
added, 46 removed (the ``[frozen]`` exceptions renewed from the new patch),
0 moved or resized, 1,179 nets rerouted, and 0 of 1,172 clock nets with
other wires than at the start. ``wgc_eco2`` on ``wgc_eco1``: 31 spares in
six groups, 61 nets rerouted, 0 clock nets and 0 shapes from Metal4 up
changed, the masks Metal1 (Via1 landings only), Via1, Metal2, Via2 and
Metal3 changed and 29 layers unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wgc_eco1``
     - ``wgc_eco2``
   * - Setup slack, worst
     - +0.969 ns
     - +0.807 ns
   * - ``clk_reg``'s own setup and hold slack
     - +0.970 ns, +0.106 ns
     - +0.807 ns, +0.107 ns
   * - Worst data transition
     - 0.754 ns
     - 0.754 ns
   * - Power on the workload, typical
     - 55.79 mW
     - 55.79 mW
   * - Static IR drop, VDD and VSS
     - 0.079%, 0.075%
     - 0.079%, 0.075%
   * - ``clk_core`` flip-flop skew, slow and fast
     - 0.276, 0.156 ns
     - 0.276, 0.156 ns
   * - Cells synthesized, placed before fill
     - 44,467, 56,641
     - 44,465, 56,641

The counter-clear assertions counted 154 starts over ``wgc_eco1``'s 12
bench runs, the same as release 1.3's logs; that release's records said
155. ``wgc_eco2``'s bench has one start more (155), in its reset tests.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of commit 9ebc3df with an empty home folder
took 233 s and passed, with the two grades' flows and both changes'
copies, synthesis and early sign-off side by side at four threads each,
while the release's first run began on the same machine.

Not run
-------

- The typical corner's clock insertion was not reported.
- Power was signed off at the typical corner only.
- A smaller skew limit, or a tree that leaves the spare flip-flops out of
  its balance, was not tried.
