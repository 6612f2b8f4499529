wgc_lp: power and area recovered at 115 MHz
===========================================

``wgc_lp`` is the low-power drop-in of ``wgc``. It has the same RTL,
constraints, grade, outline, floorplan, pins, scan plan and spare plan,
and differs only in settings that the same scripts read. Its goals are
50.7 mW of power on the workload and 828,800 um2 of standard cells, each
10% under release 2.2's ``wgc``. Its whole sign-off at commit 70f2b30 reads
32.57 mW and 815,101 um2, 42% and 11% under ``wgc``, with ``SIGNOFF
PASS``, every own check passing and every free spare left reachable.

Where the power goes in wgc
---------------------------

``make power-report`` times the finished layout at the typical corner
with the views' own typical parasitics and the pin activity that the
level's sign-off run simulated on the workload, and sorts every
instance's power by group and by unit. For release 2.2's ``wgc`` (the
layout of commit 0457192, which this tree rebuilds byte for byte):

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
     - Share
   * - Clock tree buffers and their nets
     - 1,279
     - 4.701
     - 7.408
     - 12.109
     - 28.6%
   * - Memory clock branch and clock gates
     - 25
     - 0.193
     - 0.131
     - 0.324
     - 0.8%
   * - Flip-flop clock pins
     - 7,481
     - 17.902
     -
     - 17.902
     - 42.3%
   * - Registers, the rest of the flip-flops
     - 7,481
     - 1.170
     - 0.408
     - 1.578
     - 3.7%
   * - Combinational logic
     - 48,531
     - 1.176
     - 3.760
     - 4.936
     - 11.7%
   * - Slot banks (8 x 512x64)
     - 8
     - 5.083
     - 0.007
     - 5.090
     - 12.0%
   * - Occupancy memory (512x16)
     - 1
     - 0.299
     -
     - 0.300
     - 0.7%
   * - Leakage, every cell
     -
     -
     -
     - 0.092
     - 0.2%
   * - Total
     -
     -
     -
     - 42.330
     - 100%

By unit, the query with its capture and candidate storage takes 15.94 mW
(37.7%), the slot banks and occupancy memory 5.86 mW, the clock tree
shared by several units 4.68 mW, the bucket writer 4.28 mW, the fitter
3.64 mW, the lanes 2.91 and 2.75 mW, the registers 1.40 mW, the reporter
0.59 mW and the spares 0.18 mW. A cell that layout added goes to the unit
of the cells that it drives.

The report's total is 24.9% under sign-off's 56.36 mW, which misses the
2% that a breakdown should agree within. The cause is one kind of Liberty
group. Each flip-flop's clock pin, and a few other input pins, has
state-dependent internal-power groups and one without a condition. The
layout tool weights that last group by the share of time that no
condition covers, as a default. Sign-off's power engine adds it at full
weight beside the others, so each clock edge of a flip-flop counts about
twice. The report models this pin by pin at the measured rates, duties
and slews: counted as sign-off counts, the flip-flops' clock pins add
13.647 mW, their other pins 0.232 mW and other cells' pins 0.030 mW, and
the total becomes 56.239 mW, 0.2% under sign-off. Counted so, the clock
tree cells give 12.435 against 12.436 mW, the flip-flops 33.364 against
33.480 mW, the other cells 5.047 against 5.050 mW and the memories 5.393
against 5.393 mW. The goals are judged on sign-off's figure, so this
record compares sign-off's count with them and gives the report's count
beside it. Which reading of the Liberty is right does not change which
measures pay, since the flip-flops' clock pins lead by either count.

Either way the flip-flops are the largest share: 33.5 mW of sign-off's
56.36 mW (17.9 mW by the report) goes to clocking 7,481 scan flip-flops on
every cycle. Of the 7,418 design registers, 6,206 load under an enable,
yet synthesis had gated the clock of only 120 bits. The clock tree takes
12.4 mW, 7.6 of it in 1,021 leaf buffers (``sg13g2_buf_2``, at most eight
flip-flops each) and 4.6 mW in 205 ``sg13g2_buf_8`` and 47
``sg13g2_buf_16`` above them. The memories take 5.4 mW. Combinational
logic takes only 5.0 mW, 2.4 mW of it in repair buffers.

Where the area goes in wgc
--------------------------

``make area-report`` compares the synthesized netlist with the finished
one, cell by cell, with the kit's Liberty areas. Fill and decap are left
out; the total agrees with sign-off's 920,904 um2, which counts the cells'
LEF footprints, to 1,603 um2 (two masters whose Liberty area differs from
their footprint).

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area change (um2)
   * - Synthesized standard cells
     - 44,079
     - 703,151 in all
   * - Scan flip-flop swaps (``dfrbpq`` to ``sdfrbpq``)
     - 7,159
     - +103,965
   * - Flip-flop upsizes
     - 257
     - +6,062
   * - Combinational upsizes and downsizes
     - 635 and 1,019
     - +2,067 and -3,037
   * - Synthesized buffers and logic that repair removed
     - 3,816
     - -35,108
   * - Setup repair buffers (``rebuffer``)
     - 4,616
     - +32,563
   * - Fanout buffers (Liberty's fanout limit of 8)
     - 2,848
     - +21,219
   * - Slew and load buffers
     - 2,324
     - +20,773
   * - Rebuilt logic (``remap``)
     - 1,792
     - +17,030
   * - Ties
     - 2,626
     - +19,058
   * - Clock tree buffers and memory branch
     - 1,288
     - +16,448
   * - Spares
     - 945
     - +12,688
   * - Hold buffers
     - 385
     - +3,576
   * - Port buffers
     - 229
     - +1,880
   * - Finished standard cells
     - 57,316
     - 922,360 in all

The scan flip-flops alone are 471,000 um2 of the 920,904 (7,418 of them
at 63.5 um2). With the scan plan kept, a cut of 92,100 um2 has to come
from the synthesized logic and from what layout adds around it.

Plan of measures
----------------

The plan was drawn from the breakdowns above and the flow's logs; it was
written down after the level's first run, whose settings are its first
two measures. Each estimate is against release 2.2's ``wgc``.

.. list-table::
   :header-rows: 1

   * - Measure
     - Estimated saving
     - Estimated from
   * - Derive the global-route setup margin instead of 1.45 ns
     - 9,000 um2, 0.2 mW
     - the repair at global route grew the cells by 9,190 um2 (design area
       2,157,456 to 2,166,646 um2) and sized 2,550 cells up, for a final
       slack of +1.156 ns
   * - Recover power after the global-route repair, down to that margin
     - 10,000 um2, 0.3 mW
     - 31,191 cells kept as synthesized (289,529 um2) and 2.4 mW in repair
       buffers, on paths with over a nanosecond of slack
   * - Larger leaf clusters (16 flip-flops)
     - 1.5 mW
     - 1,021 leaf buffers take 7.6 mW
   * - Smaller cells above the leaves (no ``sg13g2_buf_16``)
     - 1.5 mW
     - 205 ``sg13g2_buf_8`` and 47 ``sg13g2_buf_16`` take 4.6 mW
   * - Gate the clocks of enabled registers in synthesis
     - 15 to 20 mW and 60,000 um2
     - 6,206 of 7,418 registers load under an enable; their clock pins take
       about 28 mW by sign-off's count, and their feedback multiplexers
       stand in the synthesized logic
   * - Hold buffers at the fast corner
     - 3,600 um2 at most, 0.01 mW
     - 385 hold cells; not taken, the gain is too small
   * - The 15% slew margin
     - none
     - the routed ECO of ``wgc`` found no data pin over 85% of the slew
       limit; kept
   * - Shorter wires on the most active nets
     - under 1 mW
     - all data switching together is 3.8 mW; not taken

Attempts
--------

Each run built ``wgc_lp`` from synthesis to the routed ECO at eight (six
for runs 2a and 2b) threads, and was judged by sign-off's ``placement``
and ``power`` checks and, for the runs that were kept, by its ``slack``,
``electrical`` and ``clocks`` checks.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - Power (mW)
     - Cell area (um2)
     - Setup, hold (ns)
     - Result
   * - release 2.2 ``wgc``
     - global-route margin 1.45 ns
     - 56.36
     - 920,904
     - +1.156, +0.117
     -
   * - 1 (f967775)
     - margin 0.35 ns, power recovery after the repair, leaf clusters of 16
     - 55.85
     - 907,643
     -
     - -0.51 mW and -13,261 um2. The leaf clusters stayed at eight: the
       tree builder caps them at the Liberty's fanout limit of 8, so that
       setting was dropped
   * - 2a
     - run 1, tree of ``sg13g2_buf_2``, ``_4`` and ``_8``
     - 54.57
     - 902,109
     - +0.362, +0.118
     - clock power 12.44 to 10.92 mW; kept
   * - 2b
     - run 1, tree of ``sg13g2_buf_2`` and ``_4``
     - 54.92
     - 914,862
     -
     - 1,348 tree buffers, 3.0 ns insertion; not kept
   * - synthesis trials
     - clock-gate threshold 4 and 2 bits, a power weight, registers not
       kept, arrays as registers, an SDC without the reset exceptions
     -
     -
     -
     - still 120 bits gated (see below)
   * - 3 (75f329e)
     - run 2a, enabled registers' clocks gated in synthesis, die height of
       ``wgc``, spare pins kept open
     - 32.57
     - 815,100
     - +0.747, +0.128
     - both goals met
   * - 3 with the ECO's keep-outs (70f2b30)
     - as run 3
     - 32.57
     - 815,101
     - +0.747, +0.128
     - the level as signed off

Runs 1 and 2a recover 1.8 mW and 18,800 um2, about a third of the power
goal and a fifth of the area goal. Layout alone reaches only the
power outside the flip-flops and memories, under a third of the total, and
none of the area of the scan flip-flops and of the logic that synthesis
built.

Synthesis gates a register's enable only where the clear of that register
is timed or is a reset. In ``wgc`` nearly every clear passes the scan
bypass of a reset synchronizer (``scan_mode ? rst_n : stable``), and the
constraints time neither ``scan_mode`` (held by case analysis) nor the
reset ports (bounded by a maximum delay, an exception). So synthesis kept
the multiplexer of every enable computed from registers with such a clear,
and gated only the 120 bits whose enable comes from a timed port. The
query built alone, whose clear is its plain reset port, got 380 gates for
2,936 bits. For ``wgc_lp`` the synthesis script alone drops the setup
exception from the reset ports and gives them and ``scan_mode`` an input
delay within the 4.3 ns reset budget. The constraints of layout and
sign-off stay as they are. Synthesis then gates 5,685 bits with 737 gates
(``u_query`` 3,005 bits, every candidate storage bit among them,
``u_fitter`` 635, each lane 555, ``u_bucket_writer`` 510, ``u_reporter``
257, ``u_regs`` 168 on the core clock) and the netlist falls from 44,088
to 31,000 cells and from 703,457 to 605,469 um2. The scan stitch opens
every inferred gate with ``scan_en``.

The synthesized netlist being smaller, the outline script would have
shrunk the die and no longer fitted the slot bank stacks, so ``wgc_lp``
gives the die height of ``wgc`` (1,746.36 um), from which the script
draws the same L of 2,619.84 x 1,746.36 um.

Margins given away
------------------

- The global-route setup margin is 0.35 ns instead of 1.45 ns. The flow's
  routed timing of ``wgc`` read 1.423 ns where sign-off read 1.156 ns, so
  the flow reads about 0.27 ns more slack than sign-off; 0.35 ns holds
  that and the ECO's own 0.05 ns. Power recovery then gives away the slack
  above it. Sign-off reads +0.747 ns of setup slack (a fitter cone register
  into its queue count), against +1.156 ns for ``wgc``.
- The clock tree without ``sg13g2_buf_16``, and behind 737 clock gates,
  is later and spreads wider: the ``clk_core`` flip-flops see the clock
  at 2.487 to 2.768 ns at slow (1.775 to 1.992 ns in ``wgc``), with 0.280
  ns of skew (0.217 ns). The ports' clock-to-output delays grow with it
  (*Ilsan-WGC integration notes*, Low-power drop-in wgc_lp).
- Kept as in ``wgc``: the 15% slew margin of the routed ECO, the hold
  margin of 0.12 ns, the 0.33 ns clock slew aim and the 0.15 ns skew
  limit of the tree builder.

Where the power goes in wgc_lp
------------------------------

The same report on the signed-off layout of ``wgc_lp``, with the activity
of its own sign-off run:

.. list-table::
   :header-rows: 1

   * - Group
     - ``wgc`` (mW)
     - ``wgc_lp`` (mW)
   * - Clock tree buffers and their nets
     - 12.109
     - 7.139
   * - Memory clock branch
     - 0.277
     - 0.275
   * - Clock gates and their nets
     - 0.047
     - 1.812
   * - Flip-flop clock pins
     - 17.902
     - 6.416
   * - Registers, the rest of the flip-flops
     - 1.578
     - 2.004
   * - Combinational logic
     - 4.936
     - 3.166
   * - Slot banks and occupancy memory
     - 5.390
     - 5.390
   * - Leakage
     - 0.092
     - 0.098
   * - Total, this report
     - 42.330
     - 26.299
   * - Total, counted as sign-off counts the default groups
     - 56.239
     - 32.473
   * - Total, sign-off
     - 56.359
     - 32.571

By unit the query falls from 15.94 to 6.61 mW, the bucket writer from 4.28
to 2.56 mW, the fitter from 3.64 to 1.78 mW, the lanes from 2.91 and 2.75
to 2.40 and 2.35 mW, the registers from 1.40 to 0.86 mW, the reporter
from 0.59 to 0.35 mW and the shared clock tree from 4.68 to 3.22 mW. The
memories (5.84 mW) and the spares (0.23 mW) stay as they were. The
registers' own share, apart from their clock pins, grows from 1.58 to
2.00 mW; why was not looked into.

Before and after
----------------

``wgc`` is release 2.2's run; ``wgc_lp`` is the whole sign-off and own
checks at commit 70f2b30 (the clock figures from the own clock report on
the views' parasitics, the cell kinds from ``make area-report``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wgc``
     - ``wgc_lp``
   * - Power on the workload, sign-off (typical)
     - 56.36 mW
     - 32.57 mW (-42.2%)
   * - Clock, sequential, combinational, memories (sign-off)
     - 12.44, 33.48, 5.05, 5.39 mW
     - 9.36, 14.55, 3.28, 5.39 mW
   * - Power, own report
     - 42.33 mW
     - 26.30 mW
   * - Standard-cell area
     - 920,904 um2
     - 815,101 um2 (-11.5%)
   * - Cells synthesized, placed before fill
     - 44,079, 57,343
     - 30,991, 42,632
   * - Clock gates
     - 16
     - 738
   * - Clock tree and memory branch buffers
     - 1,279 and 9
     - 1,277 and 9
   * - Setup repair, fanout, slew and load buffers
     - 4,616, 2,848, 2,324
     - 2,990, 1,560, 2,280
   * - Rebuilt logic, ties, hold buffers
     - 1,792, 2,626, 385
     - 548, 2,602, 992
   * - Setup slack (slow), hold slack (fast)
     - +1.156 ns, +0.117 ns
     - +0.747 ns, +0.128 ns
   * - Worst data slew (slow)
     - 0.737 ns
     - 0.754 ns
   * - Flip-flop skew, slow and fast
     - 0.217, 0.091 ns
     - 0.280, 0.107 ns
   * - ``clk_core`` insertion at the flip-flops, slow
     - 1.775 to 1.992 ns
     - 2.487 to 2.768 ns
   * - Static IR drop, VDD
     - 0.127%
     - 0.060%
   * - Signal wire length, vias
     - 3,534,374 um, 432,578
     - 2,926,945 um, 345,943
   * - Free spares shut in
     - 28
     - 0

The hold buffers grow from 385 to 992. They drive 594 scan data inputs
and 181 data inputs. The scan chains run by location across registers
behind different clock gates, so a chain's neighbours now see clocks that
differ more, which is the likely cause; it was not traced path by path.

.. image:: layout_wgc_lp.png
   :alt: Routed layout of wgc_lp

The routed layout of ``wgc_lp`` at commit 70f2b30 (fill and decap not
drawn), on the floorplan of ``wgc``.


Spare pins
----------

In release 2.2, 28 to 32 free spares per level have a pin whose Metal2
tracks other nets' wires cover. ``wgc_lp`` puts a Metal2 routing
obstruction, one wire wide, on one track over each spare pin that no net
routes to (819 gate outputs and ``tiehi`` pins), before detailed routing
of the base and of the routed ECO, and takes it away after routing, so
that no written layout holds it. The track chosen stays a wire width and a
spacing clear of the routed pins beside it; on the ``xor2`` output, which
meets its only track in a 0.2 um bar, it runs over the rest of the pin's
box. ``scripts/shut_spares.tcl`` then finds 0 of 945 spares shut in on
``wgc_lp`` (``make check-spare-access``, which fails ``wgc`` on 28). On
``wgc`` the same step cost 137 um of wire (0.004%) and 162 vias, the global
route is the same file, and the router ended with no violation. The first
ECO of ``wgc_lp`` ran without the keep-outs, rerouted 10 nets and shut in
one ``tiehi`` pin (``spare_24_tiehi0``), so the ECO now keeps them too.

Drop-in
-------

``make LEVEL=wgc_lp check-drop-in``, one of the level's own checks,
compares the views with those of ``wgc``. The pin order is byte-equal.
The abstract has 3,700 lines against 4,176, and apart from the antenna
figures no line differs. 1,415 antenna lines of ``wgc``'s abstract and 939
of ``wgc_lp``'s have no equal in the other, 2,354 in all (594 partial
metal areas, 594 partial metal side areas, 250 each of the two maximum
area ratios, 180 diffusion areas, 178 partial cut areas, 156 maximum cut
ratios and 152 gate areas). They are listed pin by pin in
``runs/wgc_lp-drop-in.txt``; they follow from other cells at the pins
and other wires to them.

Candidates for a later RTL release
----------------------------------

- Read only the slot banks that a query needs. All eight banks are enabled
  together on 28% of the cycles (``A_MEN``), and a read costs 68.9 pJ to
  the bank against none when idle. The banks take 5.09 mW, so each bank
  left idle on a read saves up to an eighth of that.
- Gate the clocks of the registers that synthesis still leaves free:
  1,733 bits (837 in ``u_query``, 572 in ``u_bucket_writer``, the
  ``clk_reg`` side of ``u_regs``) with their share of the tree.
- Take the scan bypass out of the reset synchronizers' clear path, or give
  the clear its own timed path, so that synthesis gates the enables
  without a script of its own.
- Hold the lanes' operands when no candidate is in flight. The lanes now
  take about 2.9 mW each, most of it in registers that clock gating has
  already stilled, so the gain is under 1 mW.

Not done, and weaknesses
------------------------

- Sign-off's power counts a Liberty group without a condition in full
  beside the state-dependent groups of the same pin. This record gives
  sign-off's figures for the goals. By the report's count ``wgc_lp`` reads
  26.30 mW against 42.33 mW for ``wgc``, 38% lower.
- The reconciled totals leave about 0.1 mW in the flip-flops on both
  levels, which comes from their output pins' groups and is not modelled.
- The power report reads the kit's typical Liberty, while sign-off reads
  the flow platform's copy, an older release whose power tables differ
  in some combinational cells (not in the flip-flops and clock gates).
- The power report's clock-pin share rests on the layout tool's weighting
  of that group; clock gates and memory clock pins are not split.
- The reconciliation above comes from the report as of commit d3da314,
  run on the same layouts and activity as the release run's own report,
  which still modelled the clock pins alone (wgc_lp -3.0%).
- The activity comes from sign-off's run of the workload, without cell
  delays, so glitch power is left out on both counts.
- Global placement of ``wgc_lp`` was not compared with that of ``wgc``.
