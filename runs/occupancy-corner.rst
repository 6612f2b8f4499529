Occupancy memory corner and the change's margin
===============================================

Two own checks failed on the layouts of commit 8de0c90 (*Band after blank
stretches*): the final global routes of ``wgc`` and ``wgc125`` ended one
track over at the occupancy memory's lower left corner, and the slow
functional views of ``wgc_eco1`` and ``wgc_eco2`` missed their minimum
period on the kit's standard-cell Liberty. Both are mended here. ``wgc``
and ``wgc125`` were laid out again with a strip kept free of cells west of
the occupancy memory, both changes were made again on the new ``wgc``, and
the four levels were run through the whole sign-off. ``wgc_lp`` and
``wgc8k`` keep their layouts.

Overflow at the occupancy memory's corner
-----------------------------------------

The six edges over in ``wgc`` carried 102 nets. Most of them run between
the rows under the notch, east of the memory's corner, and the query
logic west of the memory (AND-OR cells at x 1,000 to 1,310 um, y 940 to
1,110 um, fed from buffers at y 922 to 934 um). Eleven run from above the
memory (y 1,172 to 1,304 um) to below it, around its west side, since the
notch closes the east. All of them turn round the memory's lower left
corner (1,335.2, 960.12) and run north beside it, and the cells up against
its 20 um halo take the tracks that they would spread into. The router
ends a route once its only overflow lies within the layers' reserve, where
physical tracks are still free, so a route one track short there ends so,
and more rounds (30 or 100) gave the same result.

Trials in a scratch copy at three threads, from synthesis of the same
netlist, each through detailed routing:

.. list-table::
   :header-rows: 1

   * - Cells kept off
     - ``wgc``, final global route
     - ``wgc125``, final global route
   * - nothing (layouts of 8de0c90)
     - 6 edges over
     - 6 edges over
   * - a square of 60 um below the corner
     - 4 edges, 5 tracks, in the gcell column that the memory's west edge
       cuts
     - 1 edge
   * - a strip 60 um wide west of the memory, from 60 um below it to the
       top of its halo
     - 1 edge (capacity 10, usage 11, beside the memory's west edge)
     - none
   * - a strip 80 um wide, from 80 um below
     - none, in every route
     - none, in every route

The strip of 80 um is now a level setting of both grades
(``CORNER_KEEPOUT``, commit 2e5d60a), and the floorplan check counts the
cells inside it. ``wgc_lp`` and ``wgc8k`` route without overflow without it.
Their layouts were built again at commit 2abfeed in a scratch clone at
eight threads, and their routed ECO again at fe9f4d0, and compared with
the signed-off ones (``make compare-release``) after each: both DEF files
are byte-equal, and both GDS files equal but for their dates.

The change's views on the kit's Liberty
---------------------------------------

``wgc_eco1``'s worst path ran from the query's candidate count through
the base's carry chain and four cells of the change into ``CANDIDATES``
bit 29. Its last stages were size-1 cells on long wires:

.. code-block:: text

   eco1_38304_/X (sg13g2_xor2_1)      0.252
   load_slew24175/X (sg13g2_buf_1)    0.408   0.067 pF
   eco1_38744_/Y (sg13g2_nor2_1)      0.221
   load_slew24177/X (sg13g2_buf_1)    0.440   0.061 pF
   -0.023   slack (VIOLATED)           kit's Liberty, slow

The change's repair sizes and buffers only its own cells, and it ran only
below 0.05 ns of slack, so it had left these alone at +0.501 ns in the
flow's routed timing. Sign-off read +0.283 ns, and the views on the kit's
revision 0.1.4 -0.023 ns. The repair now aims at 0.6 ns (0.05 ns plus the
0.218 ns by which the flow read more than sign-off plus the 0.306 ns by
which the kit's Liberty read less than the platform's, on this path;
commit b193b51).

On the base of 8de0c90 the change then read +1.209 ns in the flow, and its
views +1.006 ns on the kit's Liberty and +1.102 ns on the platform's.
``wgc_eco2``'s worst view path, from the same candidate count through the
base's chain and a spare multiplexer into ``s_axi_rdata`` bit 29, rose
from -0.111 to +0.725 ns on the kit's Liberty, with the same patch of 28
spares. The commit message of b193b51 puts that gain down to the change's
loads being buffered off the base's chain; that was not traced.

On the new base of fe9f4d0 the patch read +0.411 ns before repair, and
the electrical repair alone left +0.968 ns, so the setup repair did not
run. Sign-off reads +0.762 ns on the same counter endpoint, and the views
+0.538 ns on the kit's Liberty. ``wgc_eco2``'s worst path is again the read
of ``s_axi_rdata`` bit 29 through a spare multiplexer: +0.489 ns at
sign-off and +0.239 ns on the kit's Liberty.

Layouts
-------

``wgc`` and ``wgc125`` were laid out from commit 2e5d60a in the clean clone
at eight threads, two side by side, in about 3.5 minutes each. Their
synthesized netlists were those of 8de0c90, whose inputs had not changed.
The changes took about a minute each. The eight-thread routes read
the same demand as the three-thread trials (503,763 and 492,163 tracks in
the final global routes of ``wgc`` and ``wgc125``).

``wgc``'s first sign-off (2e5d60a) passed, but its own view check failed:

.. code-block:: text

   check_liberty (func, fast): FAIL port scan_in[0] misses its hold budget through the view by 0.004 ns
   check_liberty (shift, fast): FAIL port scan_in[0] misses its hold budget through the view by 0.003 ns

The port's first flip-flop, ``u_reporter.skid[22]``, stands behind a clock
gate, 0.105 ns later than the reference register that the views' check
takes at the mean arrival. The routed ECO read +0.054 ns there and held
hold at 0.05 ns only. Its ports are now held to 0.12 ns, the main flow's
hold margin (commit fe9f4d0): the ECO put an ``sg13g2_dlygate4sd1_1`` in
front of ``scan_in[0]`` and ``scan_in[5]`` (+0.141 and +0.204 ns after),
and both changes were made again on that layout. The flow's own figures:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ns, slow, routed)
     - Hold (ns)
     - Overflow
     - Routing markers
   * - ``wgc``
     - +1.366
     - +0.065 (+0.054 before the port cells)
     - 0
     - 0
   * - ``wgc125``
     - +1.087
     - +0.052
     - 0
     - 0
   * - ``wgc_eco1``
     - +0.967 (578 cells added, 43 removed, 0 moved or resized; the patch
       of 436 cells read +0.411 ns before repair)
     - +0.066
     - 0
     - 0
   * - ``wgc_eco2``
     - +0.652 (30 spares, 60 nets routed)
     - +0.066
     - 0
     - 0

Sign-off
--------

Each of the four levels had one whole sign-off run with ``--record`` and
then every own check (``make signoff-level``), one level at a time, in the
clone at commit fe9f4d0 (``wgc125`` at 2abfeed, whose only change from
2e5d60a is in the changes' configurations). The changes' configurations
follow their new patches (2abfeed): the same 43 removed cells, five of
them under other names, a ceiling of 654 added cells for ``wgc_eco1``'s
436, and 60 rerouted nets for ``wgc_eco2``'s patch of 30 spares.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (ns, slow)
     - Hold (ns, fast)
     - Power (mW)
     - DRC (s)
     - Own checks
   * - ``wgc``
     - SIGNOFF PASS (29 checks)
     - +1.042
     - +0.115
     - 56.17
     - 1,588
     - all pass (the first run, at 2e5d60a, failed the view check)
   * - ``wgc125``
     - SIGNOFF PASS (29)
     - +0.877
     - +0.091
     - 61.67
     - 1,709
     - the four-state check of the routed netlist fails
   * - ``wgc_eco1``
     - SIGNOFF PASS (30)
     - +0.762
     - +0.115
     - 56.22
     - 1,698
     - all pass; the views meet the period with 0.538 ns on the kit's
       Liberty
   * - ``wgc_eco2``
     - SIGNOFF PASS (30)
     - +0.489 (``clk_reg``, ``s_axi_rdata`` bit 29 through a spare
       multiplexer)
     - +0.115
     - 56.22
     - 1,858
     - all pass; 0.239 ns on the kit's Liberty

``wgc125``'s four-state check of the routed netlist fails:

.. code-block:: text

   xcheck: cycle 0: unknown control output 00000000000000x0
   xcheck: 400 cycles with an unknown control output
   BENCH FAIL

The unknown bit is ``scan_out[1]``. With ``scan_en`` low a chain's output
carries its last flip-flop, and in this layout chain 1 ends on
``u_lane[1].u_unit.length[3]``, a lane register without reset that no
cycle of the check loads. On the layout of 8de0c90 the check passed.
The RTL ties ``scan_out`` to 0, so the RTL's check
passes. The check looks at ``scan_out[1:0]`` only; in ``wgc`` chains 0, 3,
4, 5 and 6 end on flip-flops without a reset, of which only chain 0's,
loaded every cycle, is checked. The miss stays open in
``signoff/pending``.

``wgc_lp``'s pin order still equals ``wgc``'s, and its abstract differs
from the new one only in 1,917 antenna lines (``runs/wgc_lp-drop-in.txt``,
2,001 before).

What was not run
----------------

- No release run (``make signoff`` from a clean checkout with an empty
  build folder) was made of these layouts.
- ``make blank-check`` and ``make extraction-tables`` were not run again;
  the RTL, the tables and the metal stack did not change.
- ``wgc_lp`` and ``wgc8k`` were not signed off again; their layouts are
  byte-equal to the signed-off ones.
- After ``wgc125``'s sign-off, a picture target ran its routed ECO stage
  again under the changed ECO script (no change, since ``wgc125`` sets no
  port margin): the DEF is byte-equal to the signed-off one, and the GDS
  differs only in its dates.
