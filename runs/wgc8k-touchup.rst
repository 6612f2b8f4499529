wgc8k: touch-up after the routed ECO
====================================

The layout of ``wgc8k`` from commit d5780a6 (*Scan-out gates*) passed
sign-off, but two of its own checks missed: the clock report found a piece
of a clock trunk under the trunk rule's width, and the view check found the
slow shift-mode Liberty view short of one output's hold budget. Both are
mended by a touch-up stage on the routed database, after the routed ECO and
before the finished layout is written (``flow/eco_touchup.tcl``, commits
c631bf6 and 1e48ca1; aeab9ed changes a comment only). Only ``wgc8k`` runs
it (``ECO_TOUCHUP``), so no other level's layout changes. The overflow
check of such a level reads the touch-up's congestion report too (commit
d3b9005); it passes on ``wgc8k``, and fails when a report with one gcell
edge over is put in its place.

The misses
----------

The own checks of the layout of d5780a6, as run at commit 295ca4c:

.. code-block:: text

   clock_report: FAIL trunk clknet_10_9__f_clk_core has 1.4 um at 0.2 um on Metal5 away from every pin
   clock_report: FAIL trunk clknet_10_9__f_clk_core has 0.2 um at 0.2 um on Metal5 away from every pin
   check_liberty (shift, slow): FAIL port s_axi_rvalid misses its hold budget through the view by 0.001 ns

**Trunk.** The trunk runs east on Metal5 on the track at y 418.74 um and
turns down into Metal4 at x 2,317.9 um. Another net's Metal4 wire stands
in that column up to y 419.26 um, so the trunk has to reach a higher track
first, and the detailed router changed track by a wrong-way piece of Metal5
at x 2,299.6 um (y 418.6 to 420.1 um), drawn at the layer's 0.2 um where
the trunk rule asks for 0.4 um. The rest of the trunk was at 0.4 um.

**Outputs.** In shift mode the AXI outputs' flip-flops stand behind the
clock divider's gate. ``s_axi_rvalid``'s flip-flop shares the first four
levels of the tree with the reference flip-flop (1.47 ns late at slow), and
the block's own timing gives that shared part reconvergence credit
(0.222 ns at slow, ``make port-path``); a Liberty
view cannot carry it, so the view read the output's hold 0.001 ns under its
budget, where the block read +0.223 ns. The next two outputs read +0.007
(``s_axi_bresp[1]``) and +0.039 ns (``s_axi_bresp[0]``) in that view.

The touch-up
------------

The stage reads the ECO's routed database and does two things:

- For each output listed in ``ECO_DELAY_PORTS`` it times the output's hold
  without reconvergence credit, in the flow's functional session at both
  corners, and where that lies under the ECO's hold margin (0.05 ns) it puts
  the smallest delay cell that reaches the margin in place of the port's
  buffer (``sg13g2_dlygate4sd1_1``, ``sd2`` or ``sd3``). ``wgc8k`` lists
  the three outputs above. The functional session reads them lower than
  the views do (``s_axi_rvalid`` -0.048 ns against +0.035 ns through the
  fast functional view), so the margin is met with room in the views.
- It finds each trunk piece under the rule's width that is neither a pin
  stub nor a via patch, in the clock report's terms, puts an obstruction on
  that layer over the piece, and routes the trunk again with the nets
  around it, from a box that grows each round (25 um along the layer and
  5 um across in the first). The obstructions stay for the rest of the
  stage, so the router cannot change track at the same place again, and
  are taken out before the database is written. It routes with the spare
  pins' keep-outs, as the ECO does, and fails after six rounds.

A trial on a copy of ``wgc8k``'s ECO in a scratch clone found that
rerouting alone, in boxes up to 15 um round the piece, gave the same jog
three times; with the obstructions the router moved the jog west by about
half a micron a round and came clean in the fourth.

Runs
----

Both runs are of ``wgc8k`` at eight threads, from the routed database of
d5780a6's layout (synthesis, placement, tree and route were up to date).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - touch-up 1
     - c631bf6
     - port buffers of ``s_axi_rvalid`` and ``s_axi_bresp[1]`` swapped to
       ``sg13g2_dlygate4sd3_1``, of ``s_axi_bresp[0]`` to ``sd2``; the
       trunk clean in round 4 (58, 126, 228 and 286 nets routed again, 0
       markers); the spare access check then failed: pins of six spare
       cells (groups 24 and 31) had their Metal2 tracks covered, since the
       stage routed without the spare keep-outs
   * - touch-up 2
     - 1e48ca1
     - the same swaps and rounds with the keep-outs; every own check passes

The flow's timing did not move: +0.530 ns of setup and +0.112 ns of hold
before and after the touch-up, 0 slew, capacitance and fanout violations.
After it the three outputs read +0.164, +0.166 and +0.051 ns without
reconvergence credit. The trunk now leaves the track at y 418.74 um through
Metal4 at double width (x 2,296.8 um), runs east on Metal5 at y 417.9 um,
crosses to Metal4 and back once more at double width, and turns down at
x 2,317.9 um as before.

Own checks of touch-up 2 (``make LEVEL=wgc8k own-checks``):

.. code-block:: text

   clock_report: 1054 trunk nets, stubs at 1919 pins, 2169.5 um of stub wire and 4 via patches in all
   clock_report: PASS
   check_liberty (shift, slow): worst hold slack through the view 0.050 ns at s_axi_bvalid
   check_liberty (shift, slow): PASS
   check_liberty (func, fast): worst hold slack through the view 0.051 ns at s_axi_bvalid
   check-views: PASS

The scan, floorplan, spare, overflow, crossing, equivalence and four-state
checks pass as before. ``s_axi_bvalid`` is now the closest output in every
view, at +0.050 ns or more.

Sign-off
--------

``wgc8k`` had one whole sign-off run with ``--record`` and then every own
check (``make signoff-level``) on the layout of touch-up 2, at commit
1e48ca1:

.. code-block:: text

   SIGNOFF PASS wgc8k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: wgc8k: SIGNOFF PASS and every own check passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of d5780a6
     - Layout of touch-up 2
   * - Setup, slow (``clk_core``; ``clk_reg``)
     - +0.516 ns; +0.865 ns
     - +0.516 ns; +0.865 ns
   * - Hold, fast (``clk_core``; ``clk_reg``)
     - +0.115 ns; +0.148 ns
     - +0.115 ns; +0.148 ns
   * - Shift, slow setup and fast hold
     - +26.864 ns, +0.115 ns
     - +26.864 ns, +0.115 ns
   * - Port skew, ``clk_core``, functional, slow
     - 0.123 ns
     - 0.123 ns
   * - Power on the workload, typical
     - 39.05 mW
     - 39.05 mW
   * - Standard-cell area
     - 893,445 um2
     - 893,470 um2
   * - Placed and routed cells before fill
     - 48,905
     - 48,905
   * - Static IR drop, VDD and VSS
     - 0.048%, 0.074%
     - 0.048%, 0.074%
   * - DRC run time
     - 2,131 s
     - 2,143 s

The three delay cells add 25 um2 and no cell. The worst setup and hold
endpoints are those of d5780a6's layout (``u_bucket_writer.ram_addr[7]``
and ``u_bucket_writer.queue[2][19]``); setup there reads 0.2 ps less. Rebuilt
at commit aeab9ed, whose change to the stage is a comment, the layout's
DEF is byte-equal to that of 1e48ca1 and its GDS equal but for its dates
(``make compare-release``).

What was not run
----------------

- The touch-up judges the listed outputs in the flow's functional session
  only; the shift-mode views are judged by the view check afterwards. The
  list of outputs is taken from the view check of d5780a6's layout, not
  derived.
- The other levels do not run the touch-up; their clock reports find no
  trunk under its width and their views meet every budget.
- No release run (``make signoff`` from a clean checkout) was made.
