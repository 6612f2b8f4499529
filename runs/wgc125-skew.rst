wgc125: flip-flop clock skew
============================

At the slow corner the ``clk_core`` flip-flops of ``wgc125`` spread over
0.227 ns, against 0.155 ns in ``wgc``. This record finds where that spread
comes from and gives the setting for the next rebuild. The layouts read here
are those of release 1.2 (commit 4726ff3) in ``build/wgc125`` and
``build/wgc``. Their clock report logs (``build/LEVEL/clock_report_slow.log``,
written by ``make LEVEL=LEVEL clock-report`` in the release run) give the
figures of *Release 1.2* to the last digit. No flow script, constraint or
Makefile line has changed since that commit, and nothing was rebuilt for
this record.

Readings
--------

The clock arrival at every flip-flop and memory clock pin was read from the
finished DEF with the views' slow parasitics by a new script,
``scripts/clock_sinks.tcl``. It follows each sink up the tree to the port
and prints the cells, wires, gates and branch on the way, with the
distribution by depth, leaf, module and branch. For ``wgc125``::

    DEF=build/wgc125/flow/results/ihp-sg13g2/wgc/eco/6_final.def \
    SPEF=build/wgc125/views/wgc_slow.spef SDC=constraints/wgc_func.sdc \
    CORNER=slow GRADE_DIR=build/grade THREADS=4 WGC_CORE_PERIOD=8.0 \
        $(PNR_EXE) -no_init -exit scripts/clock_sinks.tcl

``wgc`` was read the same way from ``build/wgc`` with ``WGC_CORE_PERIOD=8.695``.
``PDK_ROOT`` and ``FLOW_HOME`` come from the environment, as for the build.
Each run took under 2 s. The group totals equal the clock report's for
``clk_core`` and ``clk_reg`` flip-flops and for the memories.

The earliest and the latest flip-flop of ``wgc125``, with the tree above the
latest (lines shortened):

.. code-block:: text

   clock_sinks: clk_core flip-flops: 7270 pins, 1.698 to 1.924 ns, mean 1.812 ns, spread 0.227 ns
   clock_sinks: clk_core flip-flops earliest u_regs.counter[3][20]$_DFF_PP0_/CLK  1.698 ns at (30.3, 387.2) um, depth 10, leaf clkbuf_leaf_698_clk_core (sg13g2_buf_8, 8 sinks, 360.5 um of wire, 90.0 um away)
   clock_sinks: clk_core flip-flops latest u_query.capture_data[468]$_DFF_P_/CLK  1.924 ns at (2074.0, 735.0) um, depth 10, leaf clkbuf_leaf_496_clk_core (sg13g2_buf_2, 8 sinks, 144.1 um of wire, 84.3 um away)
   clock_sinks:   cell                       master         in (ns) out (ns) sinks wire (um) place (um)
   clock_sinks:   clkbuf_0_clk_core          sg13g2_buf_16    0.086    0.251     1     307.1 (1307.7, 1166.1)
   clock_sinks:   clkbuf_1_0_0_clk_core      sg13g2_buf_16    0.260    0.393     2     486.0 (1162.7, 996.0)
   clock_sinks:   clkbuf_2_0_0_clk_core      sg13g2_buf_8     0.404    0.564     2     355.6 (1155.6, 814.6)
   clock_sinks:   clkbuf_3_1_0_clk_core      sg13g2_buf_8     0.578    0.754     2     400.7 (1388.9, 689.8)
   clock_sinks:   clkbuf_4_2_0_clk_core      sg13g2_buf_8     0.776    0.944     1     225.7 (1720.6, 633.2)
   clock_sinks:   clkbuf_5_4_0_clk_core      sg13g2_buf_16    0.953    1.098     2     696.4 (1807.8, 500.8)
   clock_sinks:   clkbuf_6_7_0_clk_core      sg13g2_buf_8     1.115    1.264     2     257.1 (1967.3, 678.5)
   clock_sinks:   clkbuf_7_24_0_clk_core     sg13g2_buf_2     1.274    1.419     1      60.1 (2195.0, 674.3)
   clock_sinks:   clkbuf_8_15__f_clk_core    sg13g2_buf_4     1.421    1.642     6     326.2 (2138.6, 678.5)
   clock_sinks:   clkbuf_leaf_496_clk_core   sg13g2_buf_2     1.654    1.919     8     144.1 (2045.8, 678.9)
   clock_sinks:   u_query.capture_data[468]$_DFF_P_/CLK   sink  1.924

The eight latest flip-flops (1.923 to 1.924 ns) are capture and filter
registers of ``u_query`` (``capture_data[403..405]``, ``[467..468]``,
``filter_candidate[6][28]``, ``[6][31]``, ``[7][30]``) on that one leaf, in
the east stack's channel near banks 6 and 7. Of the latest hundred,
38 are ``capture_data``, 22 ``u_reporter.skid`` and 18 ``filter_candidate``.
The eight earliest (1.698 ns) are ``u_regs.counter[3][17..21]``,
``u_clocks.toggle`` and the two ``u_clocks.u_por_sync`` flip-flops at the
west edge, on one ``sg13g2_buf_8`` leaf whose 360.5 um net reaches up to
195.8 um from it. Both paths are ten cells deep and share the first two
buffers. The late path then runs through three ``sg13g2_buf_8`` cells on
226 to 401 um of wire where the early one has ``sg13g2_buf_16``. It is
0.107 ns behind at the output of the fifth cell, 0.156 ns at the eighth and
0.227 ns at the leaf output. Neither path has a clock gate or a buffer that
the tree builder did not place.

The branches three levels below the root, and the inner tree cells (every
clock network cell that does not drive a sink), ``wgc125`` first (lines
shortened, with the grade in front)::

    wgc125  by branch at level 3: clkbuf_3_1_0_clk_core   1488 pins, 1.826 to 1.924 ns, mean 1.868 ns
    wgc125  by branch at level 3: clkbuf_3_0_0_clk_core   1952 pins, 1.719 to 1.879 ns, mean 1.832 ns
    wgc125  by branch at level 3: clkbuf_3_2_0_clk_core   2590 pins, 1.698 to 1.911 ns, mean 1.780 ns
    wgc125  by branch at level 3: clkbuf_3_3_0_clk_core   1240 pins, 1.738 to 1.845 ns, mean 1.779 ns
    wgc125  tree cells inner sg13g2_buf_4    128, stage 0.251 ns mean, 0.300 ns at most, output wire 239.7 um mean
    wgc125  tree cells inner sg13g2_buf_8     49, stage 0.170 ns mean, 0.224 ns at most, output wire 301.7 um mean
    wgc     by branch at level 3: clkbuf_3_2_0_clk_core   2024 pins, 1.948 to 2.032 ns, mean 1.996 ns
    wgc     by branch at level 3: clkbuf_3_1_0_clk_core   2038 pins, 1.923 to 2.060 ns, mean 1.983 ns
    wgc     by branch at level 3: clkbuf_3_0_0_clk_core   3208 pins, 1.906 to 2.009 ns, mean 1.955 ns
    wgc     tree cells inner sg13g2_buf_4      3, stage 0.191 ns mean, 0.212 ns at most, output wire 149.2 um mean
    wgc     tree cells inner sg13g2_buf_8    160, stage 0.168 ns mean, 0.229 ns at most, output wire 213.1 um mean

Cause
-----

The extra skew is in the tree as the tree builder made it. At the clock
tree step the builder's own estimate was 154.9 ps of skew for ``wgc125`` and
65.8 ps for ``wgc`` (``build/LEVEL/flow/logs/ihp-sg13g2/wgc/base/4_1_cts.log``).
Routing, the later repairs and extraction then added 72 ps in ``wgc125`` and
89 ps in ``wgc``, so they add no more to ``wgc125`` than to ``wgc``.

On ``wgc125``'s placement the builder made a shallower tree (9 to 11 cells
from the port, against 11 to 12) from weaker inner cells. Most inner cells
are ``sg13g2_buf_4``, at 0.251 ns a stage, where ``wgc``'s are
``sg13g2_buf_8`` at 0.168 ns. With slower stages, an uneven branch costs
more time. The branch ``clkbuf_3_1_0_clk_core`` takes 1,488 flip-flops to
the east stack's channels. On average it arrives 0.09 ns after the two
earliest branches, ``clkbuf_3_2_0_clk_core`` and ``clkbuf_3_3_0_clk_core``.
The distribution therefore has two humps (1.78 to 1.80 ns and 1.84 to 1.88 ns),
and its middle 80% spans 0.128 ns against 0.070 ns in ``wgc``. The spread
is not caused by a few stragglers.

The flow gives the builder no limit on skew, and without one this builder
does not hold the tree balanced. The skew does not serve setup either. The
latest hundred flip-flops keep at least 0.989 ns of setup slack at D, and a
trial build that ignored the data paths still left 143.8 ps.

These causes were ruled out by the readings:

- The register clock gate ``u_clocks.u_divider_gate`` drives only the 148
  ``clk_reg`` flip-flops (1.823 to 1.867 ns, their own clock).
- The 15 clock gates from synthesis (``clockgate$_1`` to ``_15``, eight
  flip-flops each) lengthen the late tail but do not set the skew. Their
  flip-flops arrive at 1.857 to 1.911 ns, 0.04 to 0.10 ns after the mean,
  where ``wgc``'s arrive at or before its mean. 22 of the latest hundred are
  ``u_reporter.skid`` flip-flops behind three of these gates, but none of the
  32 latest is behind a gate. A gate stage takes about as long in both
  grades (0.181 against 0.174 ns on average). The gated flip-flops are late
  because of the weak buffers around their gates. ``u_reporter.skid[15]``
  (1.911 ns), for example, has an ``sg13g2_buf_4`` taking 0.255 ns above its
  gate and another taking 0.197 ns below it.
- The leaf wires are short in delay. From leaf output to clock pin they
  take 2 to 3 ps on average for both the earliest and the latest hundred.
  The sinks farthest from their leaf buffer (up to 195.8 um) are among the
  earliest, and none of the latest hundred is more than 89.0 um from its
  leaf.
- No clock net carries a repair buffer. Every buffer on a clock path
  was placed by the tree builder or the memory branch.
- The sink count is the same. 7,088 of the 7,270 flip-flops sit on leaves of
  eight sinks, and ``wgc`` has 7,056.
- The memories' branch is unchanged, at 0.590 to 0.875 ns against 0.613 to
  0.884 ns in ``wgc``.

Fix
---

For the next rebuild, give the tree builder a skew limit of 0.15 ns, the
routed skew that ``wgc`` reaches. The limit is an option of the layout tool's
own tree command, which OpenROAD's lacks, so it goes in ``tools/`` in a
commit of its own. The following changes are needed:

- Add a hook ``tools/clock_tree_skew.tcl`` that sets the flow's ``CTS_ARGS``
  from the ``CTS_*`` settings of ``flow/config.mk`` with the limit added,
  because ``CTS_ARGS`` replaces the flow's option list.
- Name the hook in ``FLOW_TOOL_HOOKS`` (as ``WGC_TOOL_PRE_CTS``) and in
  ``FLOW_TOOL_SCRIPTS``.
- Have ``flow/cts_prepare.tcl`` source the hook when it is set, in the same
  way that ``flow/route_layers.tcl`` sources the trunk hook.
- Add ``FLOW_TOOL_SCRIPTS`` to ``CTS_KEY``, so that the tree is built again
  when the hook changes.

Both grades get the limit. Given a limit, the builder balances the tree
instead of leaving skew where it falls.

The clock tree step was tried, with and without the limit, on each grade's
``3_place.odb`` in a scratch session of the layout tool outside the build.
That scratch script is not kept in the repository. It read both corners'
libraries as the flow does, with ``3_place.sdc`` and the platform's
``setRC.tcl``. Then it ran ``flow/cts_prepare.tcl``, the tree command with
the flow's options, detailed placement and ``flow/cts.tcl`` with the flow's
repair (hold margin 0.12 ns), all at the placement estimate. Without the
limit it reproduced the flow log's figures for both grades exactly (for
``wgc125`` 1,165 buffers, 154.9 ps, 136 setup and 263 hold endpoints, 259
hold buffers and the same memory arrivals).

Figures
-------

Readings of the release 1.2 layouts, slow corner. Figures marked (S) are
from ``scripts/clock_sinks.tcl`` as above, (R) from the release run's
clock report logs, and (L) from the flow's clock tree log.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wgc`` (8.695 ns)
     - ``wgc125`` (8.0 ns)
   * - ``clk_core`` flip-flops, earliest to latest, mean (S, R)
     - 1.906 to 2.060 ns, 1.975 ns
     - 1.698 to 1.924 ns, 1.812 ns
   * - ``clk_core`` flip-flop skew (S, R)
     - 0.155 ns
     - 0.227 ns
   * - 10% to 90% of the flip-flops (S)
     - 1.937 to 2.007 ns
     - 1.746 to 1.874 ns
   * - Earliest flip-flops (S)
     - ``u_regs.counter[3][18]`` and neighbours at (105, 425) um, 12 cells
       deep, ``sg13g2_buf_8`` leaf with 476.5 um of wire
     - ``u_regs.counter[3][20]`` and neighbours at (30, 387) um, 10 cells
       deep, ``sg13g2_buf_8`` leaf with 360.5 um of wire
   * - Latest flip-flops (S)
     - ``u_bucket_writer.live_bits[3][3]`` and neighbours at (601, 735) um,
       11 cells deep, ``sg13g2_buf_2`` leaf with 90.9 um of wire
     - ``u_query.capture_data[468]`` and neighbours at (2074, 735) um, 10
       cells deep, ``sg13g2_buf_2`` leaf with 144.1 um of wire
   * - Cells from port to flip-flop (S)
     - 11 to 12
     - 9 to 11
   * - Branch means three levels below the root (S)
     - 1.955 to 1.996 ns
     - 1.779 to 1.868 ns
   * - Inner tree cells, ``buf_2``, ``buf_4``, ``buf_8``, ``buf_16`` (S)
     - 4, 3, 160, 50
     - 24, 128, 49, 23
   * - Flip-flops behind the 15 synthesis clock gates (S)
     - 1.931 to 1.972 ns
     - 1.857 to 1.911 ns
   * - ``clk_reg`` flip-flops, skew (S, R)
     - 1.945 to 2.009 ns, 0.063 ns
     - 1.823 to 1.867 ns, 0.044 ns
   * - Memory clock pins (S, R)
     - 0.613 to 0.884 ns
     - 0.590 to 0.875 ns
   * - Repair buffers on clock nets (S)
     - none
     - none
   * - Tree builder's estimate, latency and skew (L)
     - 1.629 to 1.695 ns, 65.8 ps
     - 1.455 to 1.610 ns, 154.9 ps

The trial of the clock tree step, at the placement estimate:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wgc``, as built
     - ``wgc``, 0.15 ns limit
     - ``wgc125``, as built
     - ``wgc125``, 0.15 ns limit
   * - Tree builder's skew
     - 65.8 ps
     - 80.1 ps
     - 154.9 ps
     - 81.9 ps
   * - Tree builder's latency
     - 1.629 to 1.695 ns
     - 1.786 to 1.866 ns
     - 1.455 to 1.610 ns
     - 1.786 to 1.868 ns
   * - Tree builder's depth
     - 11 to 12
     - 11 to 12
     - 9 to 11
     - 11 to 13
   * - ``clk_core`` flip-flop spread after the step, slow
     - 0.066 ns
     - 0.086 ns
     - 0.177 ns
     - 0.095 ns
   * - Memory lead over the capture flip-flops
     - 1.068 to 1.258 ns
     - 1.159 to 1.349 ns
     - 0.925 to 1.114 ns
     - 1.188 to 1.375 ns
   * - Setup and hold worst slack after the step's repair
     - +1.40 ns, +0.12 ns
     - +1.55 ns, +0.12 ns
     - +0.88 ns, +0.12 ns
     - +1.06 ns, +0.12 ns
   * - Hold buffers
     - 301
     - 313
     - 259
     - 249

Limits of 0.05, 0.07 and 0.10 ns gave ``wgc125`` the same balance (82 to
83 ps) with a deeper and later tree at 0.05 and 0.07 ns, so 0.15 ns costs no
balance. In the release layouts routing added 0.050 ns (``wgc125``) and
0.089 ns (``wgc``) to the spread after the step. If it adds the same with
the limit, both grades should route at about 0.14 to 0.18 ns.

Not checked
-----------

- No layout was built with the limit. The routed and extracted skew, the
  routed timing, the clock report, the own checks and sign-off with the
  limit were not run. The hook was not written, and the trial passed the
  option to the tree command directly.
- ``wgc`` loses a little with the limit (80.1 against 65.8 ps at the
  builder's estimate). A limit for ``wgc125`` alone would keep ``wgc``'s
  tree, at the price of a setting that differs between the grades.
- The limit makes the tree about 0.3 ns later, so the memories lead the
  capture flip-flops by about 0.25 ns more. Hold from the memory outputs at
  the fast corner was not checked on a routed layout.
- Only the slow corner was read. The script reads the typical and fast
  corners too (``CORNER``), but they were not run.

Routed with the limit (release 2.0)
-----------------------------------

The limit went in through ``tools/clock_tree_skew.tcl`` for both grades, in
the same rebuild that added the spare cells (*Spare cells in the base
layout*). The routed flip-flop skew did not fall. It rose in both grades.

.. list-table::
   :header-rows: 1

   * - ``clk_core`` flip-flops, slow
     - Builder's estimate
     - Routed skew (slow, fast)
     - Setup slack at sign-off
   * - ``wgc`` release 1.3 (no limit, no spares)
     - 65.8 ps
     - 0.155 ns, 0.094 ns
     - +0.413 ns
   * - ``wgc`` with the limit, no spares (``spares-a`` baseline, four threads)
     - 80.1 ps
     - 0.175 ns at slow (``scripts/clock_sinks.tcl`` on its sign-off DEF)
     - +1.297 ns (slack check only)
   * - ``wgc`` release 2.0 (limit and spares)
     - 99.3 ps
     - 0.289 ns, 0.156 ns
     - +1.331 ns
   * - ``wgc125`` release 1.3
     - 154.9 ps
     - 0.227 ns, 0.096 ns
     - +0.749 ns
   * - ``wgc125`` release 2.0
     - 143.3 ps
     - 0.255 ns, 0.111 ns
     - +0.993 ns

Two causes add up. The limit is a ceiling, not a target: the builder
balances to it and then spends the rest on timing, which the setup slack
shows (+0.92 ns in ``wgc``, +0.24 ns in ``wgc125``). And the spare
flip-flops, 47 of them on ``clk_core`` in the sparse corners of the west
leg and along the die edges, change how the builder clusters the sinks
there. In release 2.0 of ``wgc`` the eight earliest flip-flops (1.926 ns)
share one leaf buffer, ``clkbuf_leaf_85_clk_core``, at depth 11, with
450.5 um of leaf wire reaching from the clock divider's flip-flops at
(15, 134) um to register counters at (110, 410) um; the latest (2.215 ns)
are query storage flip-flops on depth-12 leaves. Between the 1% and 99%
quantiles the spread is 0.203 ns. The limit alone, without spares, gave
0.175 ns.

No skew target is set beyond "as small as the tree gives", and sign-off's
clock checks pass. A smaller limit (0.05 to 0.10 ns gave the same balance at
the builder's estimate) or a tree that leaves the spare flip-flops out of
the balance are the next steps; neither was run.
