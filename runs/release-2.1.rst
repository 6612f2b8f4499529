Release 2.1
===========

Release 2.1 gives the capture channels spare groups of their own, so that
every standard cell of both grades lies within 150 um of a group, and
rebuilds ``wgc_eco1`` and ``wgc_eco2`` on that base. Every figure here
comes from the release 2.1 run: ``make signoff`` in a clean checkout of
commit 494257f, beside the specification's lock, with an empty build
folder, at eight threads. For ``wgc``, ``wgc125``, ``wgc_eco1`` and
``wgc_eco2`` in turn it built the level (each change from the database of
its base, which the same run had built), its views, the whole sign-off
with ``--record``, each clock's own slack and every own check.
It took 140 minutes (8,397 s), 122 of them in the four DRC runs (1,809 s
for ``wgc``, 1,735 s for ``wgc125``, 1,904 s for ``wgc_eco1`` and 1,883 s
for ``wgc_eco2``), and ``make`` exited 2, because ``wgc_eco2``'s verdict is
not SIGNOFF PASS. Four DRC runs fit one session on this machine.

Its verdicts::

    SIGNOFF PASS wgc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff: wgc: SIGNOFF PASS and every own check passed
    SIGNOFF PASS wgc125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff: wgc125: SIGNOFF PASS and every own check passed
    SIGNOFF PASS wgc_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff: wgc_eco1: SIGNOFF PASS and every own check passed
    FAIL  routing      5 of 6 items passed, 1368 s
            fail rules/Min_Area/Metal3: 1 in .../routing/violations.txt: eco1_00693_ at 260.640 441.000 um
    FAIL  drc          3 of 4 items passed, 1883 s
            fail rule/M3.d: 1 of 'Min. Metal3 area (µm²) = 0.144' at (260.64, 441.00) in wgc
    OPEN  goals        6 of 7 items passed, 0 s
    SIGNOFF FAIL wgc_eco2 (not signed off): 27 passed; failed: routing, drc; open: goals; not applicable: rebuilt, levels, faults, record
    signoff: the verdict is not SIGNOFF PASS

``wgc``, ``wgc125`` and ``wgc_eco1`` are signed off. ``wgc_eco2`` is not.
It failed on one Metal3 minimum-area marker, found by both the router's
check and DRC, on the net ``eco1_00693_``. The metal-only stage keeps this
taken net's Metal4 jog, with a ``Via3`` at each end, and gave its new
route a pin on the lower enclosure of one of the two vias only; the other
via's enclosure then stood alone on Metal3, below the layer's minimum
area. Its open item ``cells_added`` (5 against 0) stays in
``signoff/pending`` as the command's error. Every other item passed:
frozen with its base layers and every layer from Metal4 up (0 changes
each), equivalence with the twice-patched RTL, LVS, antennas, slack,
electrical, ``nets_rerouted`` 60 of 60. Every own check of the four levels
passed, those of ``wgc_eco2`` included (the commands ran with ``make -k``,
so the checks ran after the verdict).

The stage now gives the route a pin on every kept via's lower enclosure
(commit 2b7e8b0). On the main build folder the rebuilt ``wgc_eco2``
routes with 0 markers, the router leaves its minimum-area patch on the
second enclosure, and the wire and cell comparisons pass. Sign-off's frozen, routing, DRC,
parasitics, electrical and slack checks of the fixed layout pass (``--only``, own output folder, main build folder at 2b7e8b0: frozen 12 of 12, routing 0 violations, DRC 0 markers in 1,704 s, setup +0.957 ns, hold +0.117 ns; goals left only ``cells_added`` open, the other errors being figures that an ``--only`` run does not measure).
No whole sign-off and no release run has been made with the fix.

The lock check compared the four configurations' limits, the locked RTL
patch of ``wgc_eco1``, the locked RTL and the locked bench with the
specification's lock and found them equal. ``runs/signoff.csv`` gained the
four levels' rows again from ``--record``.

A first run of the same kind, at commit 0bba5bd, gave ``SIGNOFF PASS`` for
``wgc`` and ``wgc125`` with every own check, and then failed ``wgc_eco1``'s
transition check (10 pins over, 0.862 ns at worst). It was stopped there.
Commit 494257f repeats the functional change's repair while a data pin is
over 85% of the limit on the extracted wires (*wgc_eco1: counters per
image*, On the base with channel groups); it also moves the margin count of
the routed ECO into the shared ECO steps, and ``make eco`` at 494257f
rebuilt ``wgc``'s layout byte for byte. The second run's ``wgc`` and
``wgc125`` figures equal the first's.

What changed since release 2.0
------------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Commit
     - Record
   * - Spares shut in by held wires left out of a metal-only change
     - 24fabe0
     - *Spare cells in the base layout*, *wgc_eco2: metal-only change*
   * - The spare assignment made repeatable
     - aee4e71
     - *wgc_eco2: metal-only change*
   * - Data pins held 15% under the slew limit in the routed ECO
     - dc8f0ce
     - *Spare cells in the base layout*, Groups in the capture channels
   * - Spare groups in the capture channels; the spare check holds channel
       cells to the reach
     - 1357ac5
     - the same
   * - A changed net's wiring from Metal4 up kept in a metal-only change
     - d1e9103
     - *wgc_eco2: metal-only change*, On the base with channel groups
   * - Setup repaired at global route to a margin (1.45 ns ``wgc``, 1.1 ns
       ``wgc125``)
     - 9129ffd
     - *Spare cells in the base layout*, Groups in the capture channels
   * - ``wgc_eco1``'s exceptions renewed; its repair repeated over the
       slew margin
     - 0bba5bd, 494257f
     - *wgc_eco1: counters per image*
   * - The pending row of ``wgc_eco2``'s ``cells_added`` corrected
     - 213e739
     - *wgc_eco2: metal-only change*

Before and after
----------------

Sign-off's figures and the own reports, release 2.0 (commit 0de5a8e)
against release 2.1 (commit 494257f), slow corner for setup and
transitions, fast for hold:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wgc`` 2.0
     - ``wgc`` 2.1
     - ``wgc125`` 2.0
     - ``wgc125`` 2.1
   * - Setup slack, worst
     - +1.331 ns
     - +1.191 ns
     - +0.993 ns
     - +1.010 ns
   * - Hold slack, worst
     - +0.108 ns
     - +0.117 ns
     - +0.096 ns
     - +0.102 ns
   * - ``clk_reg``'s own setup slack
     - +1.904 ns
     - +2.158 ns
     - +1.425 ns
     - +1.639 ns
   * - Worst data transition
     - 0.754 ns
     - 0.722 ns
     - 0.699 ns
     - 0.759 ns
   * - Worst clock transition (own report)
     - 0.263 ns
     - 0.280 ns
     - 0.273 ns
     - 0.241 ns
   * - Power on the workload, typical
     - 55.76 mW
     - 56.33 mW
     - 59.38 mW
     - 59.31 mW
   * - Static IR drop, VDD
     - 0.079% (0.95 mV)
     - 0.136% (1.63 mV)
     - 0.101% (1.21 mV)
     - 0.116% (1.39 mV)
   * - Utilization, placed
     - 0.570
     - 0.571
     - 0.569
     - 0.570
   * - Cells placed and routed before fill
     - 56,163
     - 57,265
     - 55,916
     - 57,149
   * - ``clk_core`` flip-flop skew, slow and fast
     - 0.289, 0.156 ns
     - 0.231, 0.092 ns
     - 0.255, 0.111 ns
     - 0.326, 0.133 ns
   * - Longest memory read wire to its capture flip-flop
     - 20.5 um
     - 32.0 um
     - 20.5 um
     - 32.1 um
   * - Farthest standard cell from a spare group
     - 821 um (in a channel)
     - 145.4 um
     - 827 um (in a channel)
     - 142.5 um

Margins that shrank, and why:

- Setup of ``wgc``, by 0.14 ns (within the 2% of the period that the
  record allows): the channel groups change placement and repair
  everywhere, and the first layout with them lost 0.37 ns through a chain
  of nine fanout buffers on a query select net. The repair at global route
  now works to a margin and brought it back to 1.191 ns (*Spare cells in
  the base layout*, Groups in the capture channels).
- Data transition of ``wgc125``, by 0.06 ns, still 0.041 ns inside the
  limit: the routed ECO now sizes up any driver whose pin the flow reads
  over 0.68 ns, and sign-off reads up to 12% more than the flow.
- Clock transition of ``wgc``, by 0.017 ns, at the input of the memory
  branch's buffer, still 0.07 ns inside the 0.35 ns limit.
- Power of ``wgc``, by 0.57 mW: the 12 more spare flip-flops and their
  clock leaves, and the buffers of the setup repair (1,940 inserted, 694
  removed).
- IR drop, to 0.136% in ``wgc`` (limit 3%): the worst point moved to a
  clock leaf buffer at (1401.7, 661.8) um, in the query logic, about 100 um
  from release 2.0's. An 80 um square around it holds 280 cells against
  248 in release 2.0, 18 more of them repair buffers. The grid is
  unchanged.
- Cells, by about 1,100 in each grade: the 180 channel spares and the
  setup repair's buffers.
- ``clk_core`` skew of ``wgc125``, to 0.326 ns at slow: the tree builder
  spends its 0.15 ns limit on timing, and the 12 channel flip-flops change
  its clusters; which flip-flops arrive latest was not looked into. ``wgc``
  narrowed to 0.231 ns. No skew target is set.
- Read wires: bit 10 of banks 1, 3, 4 and 6 now runs 29 to 32 um to its
  capture flip-flop. The middle group of each channel stands beside that
  bit's pin on its side of the band, and the flip-flop moves along the row
  to make room. The flip-flops stay within 36.2 um of their pins (the
  check's limit is 40 um), with no buffer on the wire. In ``wgc125`` this
  bit of bank 4 is the worst bank read at global route (1.051 ns, 30 um
  apart), where the setup repair stopped short of its 1.1 ns margin; at
  sign-off the worst path of both grades is a query path (``u_query.filter_mask[0]``
  into ``u_query.storage``), 1.191 and 1.010 ns.

The abstract and pin order of ``wgc`` were compared with release 2.0's.
``wgc_pins.txt`` is byte-equal. ``wgc.lef`` differs in its antenna figures
alone (1,616 lines): the pins, their shapes, the obstructions and the
outline are equal. The chip's floorplan and pin placement therefore do not
change; its antenna check must read the new abstract.

The changes
-----------

``wgc_eco1`` on the new ``wgc``: a patch of 458 cells, 528 cells added, 50
removed (the ``[frozen]`` exceptions renewed from the new patch), 0 moved
or resized, 1,190 nets rerouted, 0 clock nets with other wires than at the
start, in three repair rounds. ``wgc_eco2`` on ``wgc_eco1``: 30 spares in
six groups and 5 ties, 60 nets rerouted, 0 clock nets and 0 shapes from
Metal4 up changed, the masks Metal1 (Via1 landings only), Via1, Metal2,
Via2 and Metal3 changed and 29 layers unchanged (*wgc_eco2: metal-only
change*, On the base with channel groups). Setup of ``wgc_eco2`` is
+0.954 ns, on ``clk_reg``: a counter read into the read data passes a
spare multiplexer, as in release 2.0 (+0.807 ns there).
