Release 2.2
===========

Release 2.2 gives each spare group's ``tiehi`` a net of its own, the
group's constant 1, and with it closes the last open item of the spares
and the metal-only change: all four levels are signed off. Every figure
here comes from the release 2.2 run: ``make signoff`` in a clean checkout
of commit 0457192, beside the specification's lock, with an empty build
folder, at eight threads. For ``wgc``, ``wgc125``, ``wgc_eco1`` and
``wgc_eco2`` in turn it built the level (each change from the database of
its base, which the same run had built), its views, the whole sign-off
with ``--record``, each clock's own slack and every own check. It took 146
minutes (8,754 s), 127 of them in the four DRC runs (2,045 s for ``wgc``,
1,747 s for ``wgc125``, 1,898 s for ``wgc_eco1`` and 1,936 s for
``wgc_eco2``), and ``make`` exited 0. The continuous integration ran
beside it for its first minutes.

Its verdicts::

    SIGNOFF PASS wgc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff: wgc: SIGNOFF PASS and every own check passed
    SIGNOFF PASS wgc125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff: wgc125: SIGNOFF PASS and every own check passed
    SIGNOFF PASS wgc_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff: wgc_eco1: SIGNOFF PASS and every own check passed
    SIGNOFF PASS wgc_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff: wgc_eco2: SIGNOFF PASS and every own check passed
    signoff: wgc wgc125 wgc_eco1 wgc_eco2: SIGNOFF PASS and every own check passed

``wgc_eco2`` passed with its base layers kept, every layer from Metal4 up
unchanged (frozen: 0 changes in each of its 12 items), ``cells_added``,
``cells_removed``, ``cells_moved`` and ``cells_resized`` 0, and
``nets_rerouted`` 60 of 60; the own wire comparison found 0 clock nets and
0 shapes from Metal4 up changed. ``signoff/pending`` is empty. The lock
check compared the four configurations' limits, the locked RTL patch of
``wgc_eco1``, the locked RTL and the locked bench with the specification's
lock and found them equal. ``runs/signoff.csv`` gained the four levels'
rows again from ``--record``.

What changed since release 2.1
------------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Commit
     - Record
   * - A pin on the lower enclosure of every kept via in the metal-only
       stage, which removes release 2.1's Metal3 minimum-area marker
     - 2b7e8b0
     - *wgc_eco2: metal-only change*, On the base with channel groups
   * - Each group's ``tiehi`` drives its own net, ``spare_GG_high``, with
       no load; the change moves inputs onto it; the spare check fails a
       tie on no net; ``wgc_eco1``'s removed cells renewed from its patch
     - 0457192
     - *wgc_eco2: metal-only change*, The groups' constant-1 nets

The second change is the one that the run tested. Sign-off's
``cells_added`` of ``wgc_eco2`` had read 5 in releases 2.0 and 2.1: a cell
with no pin connected reads as no cell in the netlist comparison, and the
change connected five groups' ties that had no net in the base. With the
net in the base, the figure is 0.

Before and after
----------------

Sign-off's figures and the own reports, release 2.1 (commit 494257f)
against release 2.2 (commit 0457192), slow corner for setup and
transitions, fast for hold:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wgc`` 2.1
     - ``wgc`` 2.2
     - ``wgc125`` 2.1
     - ``wgc125`` 2.2
   * - Setup slack, worst
     - +1.191 ns
     - +1.156 ns
     - +1.010 ns
     - +1.054 ns
   * - Hold slack, worst
     - +0.117 ns
     - +0.117 ns
     - +0.102 ns
     - +0.099 ns
   * - ``clk_reg``'s own setup slack
     - +2.158 ns
     - +2.066 ns
     - +1.639 ns
     - +1.627 ns
   * - Worst data transition
     - 0.722 ns
     - 0.737 ns
     - 0.759 ns
     - 0.724 ns
   * - Worst clock transition (own report)
     - 0.280 ns
     - 0.297 ns
     - 0.241 ns
     - 0.265 ns
   * - Power on the workload, typical
     - 56.33 mW
     - 56.36 mW
     - 59.31 mW
     - 59.30 mW
   * - Static IR drop, VDD
     - 0.136% (1.63 mV)
     - 0.127% (1.52 mV)
     - 0.116% (1.39 mV)
     - 0.105% (1.26 mV)
   * - Utilization, placed
     - 0.571
     - 0.571
     - 0.570
     - 0.570
   * - Cells placed and routed before fill
     - 57,265
     - 57,343
     - 57,149
     - 57,259
   * - ``clk_core`` flip-flop skew, slow and fast
     - 0.231, 0.092 ns
     - 0.217, 0.091 ns
     - 0.326, 0.133 ns
     - 0.296, 0.128 ns
   * - Longest memory read wire to its capture flip-flop
     - 32.0 um
     - 32.0 um
     - 32.1 um
     - 32.1 um
   * - Farthest standard cell from a spare group
     - 145.4 um
     - 145.4 um
     - 142.5 um
     - 142.9 um

The 63 new nets enter after global placement, with the spares, and the
later steps (detailed placement, repair, the clock tree and routing) then
come out differently, though the nets have no wire. Whether global
placement itself came out equal was not compared. Margins that shrank:

- Setup of ``wgc``, by 0.035 ns, within the 2% of the period that the
  record allows. Its worst path is now a query write pointer into the
  candidate storage (``u_query.write_pointer[2]`` to
  ``u_query.storage[0][1][24]``), a path of the same kind as in release
  2.1. ``clk_reg``'s own slack fell by 0.092 ns, to +2.066 ns.
- Data transition of ``wgc``, by 0.015 ns, at a load buffer
  (``load_slew10488/A``, 0.737 ns), 0.063 ns inside the limit.
- Clock transition, by 0.017 ns in ``wgc`` and 0.024 ns in ``wgc125``, at
  the same pin as before, the input of the memory branch's buffer
  ``memory_clock_stack1_1``, still 0.053 and 0.085 ns inside the 0.35 ns
  limit. Why the tree drives it more slowly was not looked into.
- Hold of ``wgc125``, by 0.003 ns, to +0.099 ns.
- Reach of ``wgc125``'s spares, by 0.4 um, to 142.9 um (limit 150 um); the
  farthest cell is a load buffer that the repair placed.
- ``wgc_eco1``'s ``clk_reg`` setup, from +1.517 to +1.237 ns, and
  ``wgc_eco2``'s, from +0.954 to +0.804 ns (the worst setup of that
  level). The worst ``clk_reg`` path of ``wgc_eco1`` is now the carry
  chain of ``u_bucket_writer.out_of_band_count`` into read data bit 31,
  35 cells with the launching flip-flop, +1.237 ns. In release 2.1 the same
  path had 33 cells and +1.525 ns, 0.008 ns behind the worst
  (``u_fitter.segment_count``, 23 cells, +1.517 ns). Its data arrives
  0.28 ns later: the base's repair sized and remapped the chain's cells
  differently (several ``sg13g2_nand2_2`` are now ``sg13g2_nand2_1``, a
  buffer after the flip-flop is now a pair of inverters, and one remapped
  stage is now two). Why the repair chose so was not
  looked into. In ``wgc_eco2`` the same path ends through the spare
  multiplexer of group 26 (0.390 ns) in read data bit 29.

The abstract and pin order of ``wgc`` were compared with release 2.1's.
``wgc_pins.txt`` is byte-equal. ``wgc.lef`` differs in antenna figures
alone (478 changed lines); the pins, their shapes, the obstructions and the
outline are equal. The chip's floorplan and pin placement therefore do not
change; its antenna check must read the new abstract.

The changes
-----------

``wgc_eco1`` on the new ``wgc``: a patch of 458 cells, 522 cells added, 50
removed (the ``[frozen]`` exceptions renewed from the new patch), 0 moved
or resized, 1,165 nets rerouted, 0 clock nets with other wires than at the
start, in three repair rounds; setup +1.156 ns, hold +0.117 ns.

``wgc_eco2`` on ``wgc_eco1``: 30 spares in six groups (01, 09, 10, 17, 18
and 26) and the constant-1 nets of five groups (01, 09, 10, 17 and 26), 30
new nets, 7 register pins moved, 60 nets rerouted; 29 spares of
``wgc_eco1``'s layout were left out as shut in by held wires. The farthest
cell that a used spare connects to is 670.1 um away (x plus y), between
the multiplexers of groups 09 and 26 on the buffered select of the
``CONFIG`` read. The taken net ``eco1_00693_`` keeps its Metal4 jog, joined
to its new route. The masks Metal1 (Via1 landings only), Via1, Metal2,
Via2 and Metal3 changed, and 29 layers are unchanged (``make LEVEL=wgc_eco2
masks``). Setup +0.804 ns on ``clk_reg``, hold +0.118 ns, worst data
transition 0.753 ns as in ``wgc_eco1``.

Clock skew of wgc125
--------------------

Release 2.1 left open which flip-flops of ``wgc125`` arrive latest. The
clock report now lists the arrival percentiles and the earliest and latest
flip-flops (commit 8be828c, after the release commit). ``make
clock-report`` at commit 9caf3aa in the release run's checkout and build
folder rebuilt nothing, passed for all four levels, and gave the release's
skews (0.296 ns for ``wgc125`` and 0.217 ns for ``wgc`` at slow) with these
lines:

- ``wgc125``: the ``clk_core`` flip-flops arrive from 1.807 to 2.103 ns at
  slow; 1% of them by 1.881 ns, the median at 1.966 ns, 99% by 2.090 ns,
  so the middle 98% spread 0.209 ns. The latest are query capture and
  storage flip-flops in the capture band (around (2140, 700) and
  (1220, 620) um), the earliest the spare flip-flops and fitter
  flip-flops on the top leaf (around (1430, 1550) um).
- ``wgc``: 1.775 to 1.992 ns, the middle 98% 0.117 ns.

Traced from the root, the latest branches of ``wgc125`` end in four stages
of ``sg13g2_buf_2`` (0.21 to 0.28 ns each at slow), while the earliest end
in an ``sg13g2_buf_8`` and an ``sg13g2_buf_16`` stage (0.22 and 0.18 ns);
both have ten stages. ``wgc``'s latest branch has one ``sg13g2_buf_2``, at the
leaf. A trial of ``wgc125`` with ``sg13g2_buf_2`` taken out of the tree's
buffer list (a scratch checkout of commit 0457192 with only that list
changed, at four threads, not kept; compared with the main build folder's
layout of the same commit at eight threads) gave a skew of
0.259 ns and a middle 98% of 0.176 ns, but every flip-flop 0.2 ns later
(1.351 ns of memory lead against 1.168), setup 1.027 against 1.070 ns and
hold 0.080 against 0.089 ns after the routed ECO. It was not taken: no
skew target is set, and the later tree cost 0.043 ns of setup.
