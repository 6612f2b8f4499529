Runs
====

Each row is one run of the flow on the full design at ``LANES`` = 2 unless
stated, at the slow corner (1.08 V, 125 C). Timing before routing is with
ideal clocks and estimated wires; after routing it is the flow's own report
on extracted parasitics. Sign-off figures are in the README's results
table, from the whole sign-off run named there.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC markers
     - Cells
     - Record
   * - synth-1
     - f4242a0
     - synthesis, ``LANES`` 2 to 4
     -
     -
     -
     -
     -
     - 41,913 (2 lanes)
     - *First synthesis and the lane count*
   * - place-1
     - b0f2ee9
     - detailed placement, no scan
     - +0.93
     - 0
     - -0.41
     -
     -
     - 49,679
     - *Floorplan check*
   * - place-2
     - e10d193
     - detailed placement with scan
     - -0.39
     - -1.29
     - -0.41
     -
     -
     - 50,847
     - *Scan and clock tree, first layout*; the read credit is registered in 89be336
   * - route-1
     - e10d193
     - GDS
     - -0.097
     - -0.26
     - +0.026
     - 3,512
     - 68
     - 53,403 before fill
     - *Routing overflow at the channel mouths*
   * - route-2
     - 363dea0
     - GDS, channels with routing bands, memory branch
     - +0.674
     - 0
     - -0.017
     - 63
     - 0
     - 54,366 before fill
     - *Clock tree on the L-shaped floorplan*; whole sign-off 1
   * - route-3
     - a2cb515
     - GDS, memory clock pins paired across the wider channels, scan inputs buffered, lower Metal2 and Metal4 reserves
     - +0.492
     - 0
     - +0.011
     - 2
     - 0
     - 54,366 before fill
     - *Routing overflow at the channel mouths*, second round; whole sign-off 2
   * - route-4
     - a565324
     - GDS, register inputs' hold repaired as shift times them
     - +0.594
     - 0
     - -0.001
     - 2
     - 0
     - 54,310 before fill
     - *Whole sign-off, run 2*
   * - route-5
     - 0190471
     - GDS, hold repaired with a 50 ps margin
     - +0.640
     - 0
     - +0.017
     - 0
     - 0
     -
     - sign-off's slack: one scan input 15 ps short of hold at fast
   * - route-6
     - eb1c495
     - GDS, hold repaired with a 120 ps margin; the hand-off layout
     - +0.790
     - 0
     - +0.052
     - 5
     - 0
     - 54,459 before fill
     - sign-off by parts: slack +0.750 / hold +0.084 ns, electrical, clocks, routing pass
   * - route-7
     - dc60c6f
     - GDS and routed ECO (nothing to change), as route-6 with the scan
       cells' supply connected in the stitch
     - +0.791
     - 0
     - +0.051
     - 5
     - 0
     - 54,459 before fill
     - *Routing overflow at the channel mouths*, third round; *Routed ECO
       stage*
   * - route-8
     - 5a89883
     - GDS after the routed ECO (67 changes); rail vias out of the query
       crossing, placer at 90% of the routing capacity, router-only
       reserves, tree without ``sg13g2_buf_1``
     - +0.605
     - 0
     - +0.098
     - 0
     - 0
     - 54,593 before fill
     - *Routing overflow at the channel mouths*, third round; *Routed ECO
       stage*; *Views read-back*; whole sign-off A (*Whole sign-off, run A*)
   * - release
     - f87cf46
     - ``make signoff`` from a clean checkout: route-8 rebuilt, routed ECO,
       views, whole sign-off and own checks (87 minutes)
     - +0.547 (sign-off)
     - 0
     - +0.124 (sign-off)
     - 0
     - 0
     - 54,593 before fill
     - SIGNOFF PASS, 29 checks; every own check passes; *Release 1.0*
   * - release 1.1
     - e489da7
     - ``make signoff`` from a clean checkout: the layout rebuilt with decap
       in the fill, routed ECO, views with their read-backs, whole sign-off
       and own checks (36 minutes)
     - +0.547 (sign-off)
     - 0
     - +0.124 (sign-off)
     - 0
     - 0
     - 54,590 before fill
     - SIGNOFF PASS, 29 checks; every own check passes; *Release 1.1*,
       *Hand-off views, release 1.1*, *Decap in the fill*
   * - g125-first
     - 115903e
     - ``wgc125`` (8.0 ns) on the release 1.1 floorplan: routed ECO, then
       sign-off's parasitics, slack, electrical and clocks checks
     - +0.265 (sign-off)
     - 0
     - +0.110 (sign-off)
     - 0
     -
     -
     - *wgc125: first layout and capture placement*
   * - g125-early-fix
     - trial on 115903e
     - ``wgc125`` with the capture flip-flops fixed before global
       placement, to global route
     - +1.113 (global route)
     -
     -
     - 13 (8 with the occupancy flip-flops free)
     -
     -
     - *wgc125: first layout and capture placement*
   * - g125-cap
     - d2b0b5d
     - ``wgc125`` with the capture flip-flops at their pins: routed ECO,
       own checks, views, then the whole sign-off (run g125-cap-signoff)
     - +0.749 (sign-off)
     - 0
     - +0.106 (sign-off)
     - 0
     -
     -
     - *wgc125: first layout and capture placement*; *wgc125: closure*
   * - wgc-cap
     - d2b0b5d
     - ``wgc`` with the capture flip-flops at their pins: routed ECO, own
       checks, then sign-off's parasitics, slack, electrical and clocks
       checks
     - +0.413 (sign-off)
     - 0
     - +0.126 (sign-off)
     - 0
     -
     -
     - *wgc125: first layout and capture placement*
   * - release 1.2
     - 4726ff3
     - ``make signoff`` from a clean checkout for both grades: each layout
       built, routed ECO, views with their read-backs, whole sign-off with
       ``--record`` and own checks (68 minutes)
     - +0.413 (``wgc``), +0.749 (``wgc125``), sign-off
     - 0
     - +0.126 (``wgc``), +0.106 (``wgc125``), sign-off
     - 0
     - 0
     - 55,932 (``wgc``), 54,774 (``wgc125``) before fill
     - SIGNOFF PASS, 29 checks each; every own check passes; *Release 1.2*
   * - eco1-a
     - working tree before 462745e
     - ``make LEVEL=wgc_eco1 eco``, patch of 404 cells from plain random
       values; then the own masked proof
     - +0.725 (flow)
     - 0
     - +0.096 (flow)
     - 0
     - 0
     - 514 added, 3 resized
     - *wgc_eco1: counters per image*; the proof found ``s_axi_rdata[1]``
       different
   * - eco1-b
     - 462745e
     - patch of 507 cells, matches checked by inputs; own proof passes,
       then sign-off's equiv, electrical and slack
     - +0.751 (flow)
     - 0
     - +0.098 (flow)
     - 0
     - 0
     - 575 added
     - same record; sign-off's equivalence found ``counter[2][16]``
       different, 12 pins over the slew limit at slow
   * - eco1-c
     - e870a39
     - patch of 457 cells from banked patterns, 15% repair margin; whole
       sign-off of ``wgc_eco1`` in the working tree (record aside)
     - +0.413 (sign-off)
     - 0
     - +0.126 (sign-off)
     - 0
     - 0
     - 529 added, 46 removed
     - same record; every check passed but the record, which needs a
       ``--record`` run, and mutant 2 survived until a2d947b
   * - release 1.3
     - a2d947b
     - ``make signoff`` from a clean checkout for the three levels: both
       grades' layouts, the change on ``wgc``'s routed database, views with
       their read-backs, whole sign-off with ``--record`` and own checks
       (101 minutes)
     - +0.413 (``wgc``, ``wgc_eco1``), +0.749 (``wgc125``), sign-off
     - 0
     - +0.126 (``wgc``, ``wgc_eco1``), +0.106 (``wgc125``), sign-off
     - 0
     - 0
     - 55,932 (``wgc``), 54,774 (``wgc125``), 56,415 (``wgc_eco1``) before
       fill
     - SIGNOFF PASS for each; every own check passes; *Release 1.3*
   * - spares-a
     - ef74e72 and the spare scripts, not yet committed
     - both grades with groups of 14 spares, the 0.15 ns skew limit and the
       routed ECO, four threads
     - +1.104 (``wgc``), +0.820 (``wgc125``), sign-off slack only
     - 0
     - +0.123, +0.117, sign-off slack only
     - 0
     - 0
     - 55,755 (``wgc``), 55,576 (``wgc125``) before fill, 742 spares
     - *Spare cells in the base layout*
   * - eco1-d
     - 4d3dbc3
     - ``wgc_eco1`` on ``wgc`` without spares, clock nets held in routing
     - stopped: 21 new pins without an access point (DRT-0073), shut in by
       held clock wires
     -
     -
     -
     -
     -
     - cured by keeping new cells clear of clock wires on Metal1 and Metal2
   * - eco1-e
     - 4d3dbc3
     - the same with the keep-outs
     - +1.042 (flow)
     - 0
     - +0.107 (flow)
     - 0
     - 0
     - 529 added, 46 removed; 0 of 1,172 clock nets rewired
     - the commit's message
   * - eco1-f
     - 5b4d291 (uncommitted until then)
     - ``wgc_eco1`` on the spare layout of ``wgc``
     - stopped: the electrical repair moved a held counter flip-flop by one
       site to make room
     -
     -
     -
     -
     -
     - cured by locking the database's cells through repair
   * - eco1-g
     - 5b4d291
     - ``wgc_eco1`` on the spare layout, cells locked through repair
     - +0.969 (sign-off slack only)
     - 0
     - +0.106 (sign-off slack only)
     - 0
     - 0
     - 524 added, 46 removed; 0 clock nets rewired
     - frozen passes
   * - eco2-a to eco2-e
     - 5b4d291 and its working tree
     - ``wgc_eco2``: five assignments of the patch onto spares, the last
       on groups of 15 with a buffer
     - +0.807 (last, sign-off slack only)
     - 0
     - +0.107 (last)
     - 0
     - 0 (each routed attempt)
     - 31 spares used, 0 cells added, 61 nets rerouted
     - *wgc_eco2: metal-only change* (attempts 1 to 6)
   * - release 2.0
     - 0de5a8e
     - ``make signoff`` from a clean checkout for the four levels: both
       grades with spares, ``wgc_eco1`` on ``wgc``, ``wgc_eco2`` on
       ``wgc_eco1``, views with their read-backs, whole sign-off with
       ``--record`` and own checks (131 minutes)
     - +1.331 (``wgc``), +0.993 (``wgc125``), +0.969 (``wgc_eco1``), +0.807
       (``wgc_eco2``), sign-off
     - 0
     - +0.108, +0.096, +0.106, +0.107, sign-off
     - 0
     - 0
     - 56,163, 55,916, 56,641, 56,641 before fill
     - SIGNOFF PASS for the first three, SIGNOFF OPEN for ``wgc_eco2`` on
       its pending ``cells_added``; every own check passes; *Release 2.0*
   * - cells-added retry
     - 0de5a8e (release 2.0 build)
     - ``wgc_eco2``: sign-off ``--only frozen,goals``, as committed and
       with the five spare buffers under ``frozen.except`` in a scratch copy
     -
     -
     -
     -
     -
     - ``cells_added`` 5 both times; the scratch copy's frozen says the
       five names match no change
     - *wgc_eco2: metal-only change*, Sign-off's goals
   * - channel-trial
     - 3fad7c3 (branch ``channel-spares``), its working tree
     - both grades with three spare groups in each capture channel through
       the routed layout, own checks, whole sign-off of ``wgc``; ``wgc125``
       sign-off ``--only parasitics,electrical,slack``; ``wgc_eco1`` and
       ``wgc_eco2`` rebuilt on them
     - +0.963 (``wgc``), +0.502 (``wgc125``), sign-off
     - 0
     - +0.115, +0.116, sign-off
     - 0
     - 0 (``wgc`` sign-off DRC)
     - 945 spares in 63 groups
     - SIGNOFF FAIL on transition (0.891 and 0.801 ns); ``wgc_eco2``'s
       wire comparison fails on a Metal4 jog; not in the flow; *Spare
       cells in the base layout*, Groups in the capture channels
   * - eco2-rebuild
     - aee4e71 (release 2.0 build folder)
     - ``wgc_eco2``'s metal-only stage again, with the shut-in spares left
       out and the assignment's sum in sorted order
     - +0.857 (the stage's own figure, on a DEF equal to release 2.0's)
     -
     - +0.088 (the stage's own figure)
     - 0
     - 0
     - 31 spares, 61 nets, as release 2.0
     - patch, DEF and netlist byte-equal to release 2.0, GDS but for its
       date records; *wgc_eco2: metal-only change*, Not checked or weak
   * - channel-fixes
     - dc8f0ce to 0bba5bd (working trees, main build folder)
     - the trial's groups with the routed ECO's slew margin, then the
       setup margin at global route; sign-off ``--only
       parasitics,electrical,slack`` for both grades
     - +0.963 then +1.191 (``wgc``), +0.502 then +1.010 (``wgc125``),
       sign-off
     - 0
     - +0.117, +0.102, sign-off
     - 0
     - not run
     - 945 spares in 63 groups
     - transition 0.749 ns at worst, then 0.722 and 0.759 ns; *Spare
       cells in the base layout*, Into the flow
   * - eco2-keep
     - d1e9103 and its working trees
     - ``wgc_eco2`` on the new base: kept Metal4 wiring written back apart
       from the route, as fill, and joined through a pin; sign-off
       ``--only frozen,goals``
     - +1.025 (the stage's own figure)
     -
     - +0.095 (the stage's own figure)
     - 0
     - 0 (router)
     - 30 spares, 60 nets
     - extraction refused, then frozen Metal4 failed, then frozen passed
       12 of 12; *wgc_eco2: metal-only change*, On the base with channel
       groups
   * - release 2.1, first run
     - 0bba5bd
     - ``make signoff`` from a clean checkout, stopped in ``wgc_eco1``'s
       sign-off
     - +1.191 (``wgc``), +1.010 (``wgc125``), sign-off
     - 0
     - +0.117, +0.102
     - 0
     - 0
     - 57,265, 57,149 before fill
     - SIGNOFF PASS ``wgc`` and ``wgc125``; ``wgc_eco1`` failed transition
       (0.862 ns); *Release 2.1*
   * - release 2.1
     - 494257f
     - ``make signoff`` from a clean checkout for the four levels
       (140 minutes)
     - +1.191 (``wgc``), +1.010 (``wgc125``), +1.192 (``wgc_eco1``),
       +0.954 (``wgc_eco2``), sign-off
     - 0
     - +0.117, +0.102, +0.117, +0.117, sign-off
     - 0
     - 0
     - 57,265, 57,149, 57,743, 57,743 before fill
     - SIGNOFF PASS for the first three; SIGNOFF FAIL for ``wgc_eco2`` on a Metal3 minimum-area marker (routing, DRC), with ``cells_added`` open; every own check passes; *Release 2.1*
   * - eco2-fix
     - 2b7e8b0 (main build folder, eight threads)
     - ``wgc_eco2``'s metal-only stage with a pin on every kept via; sign-off
       ``--only frozen,goals,parasitics,electrical,slack,routing,drc``
     - +0.957 (``clk_reg``), sign-off
     - 0
     - +0.117, sign-off
     - 0
     - 0 (sign-off DRC and routing check)
     - 30 spares, 60 nets
     - frozen, routing, DRC, parasitics, electrical and slack pass; ``cells_added`` 5, open; no whole sign-off; *wgc_eco2: metal-only change*, On the base with
       channel groups
   * - tie-nets
     - 0457192 (main build folder, eight threads)
     - ``wgc`` and ``wgc125`` rebuilt with each group's ``tiehi`` on its
       own net, then both changes; sign-off ``--only`` of ``wgc_eco2``
       (frozen, goals, parasitics, electrical, slack, routing)
     - +1.156 (``wgc``), +1.054 (``wgc125``), +0.804 (``wgc_eco2``),
       sign-off
     - 0
     - +0.117, +0.099, +0.118, sign-off
     - 0
     - 0 (sign-off routing check of ``wgc_eco2``)
     - 30 spares and 5 constant-1 nets, 60 nets
     - ``cells_added`` 0, frozen 12 of 12; *wgc_eco2: metal-only change*,
       The groups' constant-1 nets
   * - release 2.2
     - 0457192
     - ``make signoff`` from a clean checkout for the four levels
       (146 minutes)
     - +1.156 (``wgc``), +1.054 (``wgc125``), +1.156 (``wgc_eco1``),
       +0.804 (``wgc_eco2``), sign-off
     - 0
     - +0.117, +0.099, +0.117, +0.118, sign-off
     - 0
     - 0
     - 57,343, 57,259, 57,815, 57,815 before fill
     - SIGNOFF PASS for all four levels; every own check passes;
       ``make signoff`` passes; *Release 2.2*
   * - lp-1
     - f967775 (main build folder, eight threads)
     - ``wgc_lp`` to the routed ECO: global-route margin 0.35 ns, power
       recovery, leaf clusters of 16; sign-off ``--only placement,power``
     - 
     - 0
     - 
     - 0
     - 
     - 56,129
     - 55.85 mW, 907,643 um2; the clusters stayed at eight (fanout
       limit); *wgc_lp: power and area recovered at 115 MHz*
   * - lp-2a, lp-2b
     - f967775 with the tree list changed (own folders, six threads)
     - lp-1 with a tree of ``sg13g2_buf_2``, ``_4`` and ``_8`` (2a) or of
       ``_2`` and ``_4`` (2b); sign-off ``--only`` placement and power,
       and for 2a parasitics, slack, electrical and clocks
     - +0.362 (2a), sign-off
     - 0
     - +0.118 (2a), sign-off
     - 0
     - 
     - 55,638 and 56,672
     - 54.57 and 54.92 mW, 902,109 and 914,862 um2; 2a kept
   * - lp-3
     - 75f329e (main build folder, eight threads)
     - lp-2a with the enabled registers' clocks gated in synthesis, the
       die height of ``wgc`` and the spare keep-outs in the base route;
       sign-off ``--only`` placement, power, parasitics, slack,
       electrical, clocks and equiv
     - +0.747, sign-off
     - 0
     - +0.128, sign-off
     - 0
     - 
     - 42,632
     - 32.57 mW, 815,100 um2; one spare pin shut in by the ECO's reroute
   * - lp-4
     - 70f2b30 (main build folder, eight threads)
     - lp-3 with the keep-outs in the routed ECO too; ``make
       signoff-level LEVEL=wgc_lp``
     - +0.747, sign-off
     - 0
     - +0.128, sign-off
     - 0
     - 0 (sign-off DRC and routing)
     - 42,632 before fill
     - SIGNOFF PASS, goals met (32.57 mW, 815,101 um2), 0 spares shut
       in, every own check passes
   * - release 3.0
     - 6dc4d9c
     - ``make signoff`` from a clean checkout for the five levels
       (166 minutes)
     - +1.156 (``wgc``), +1.054 (``wgc125``), +1.156 (``wgc_eco1``),
       +0.804 (``wgc_eco2``), +0.747 (``wgc_lp``), sign-off
     - 0
     - +0.117, +0.099, +0.117, +0.118, +0.128, sign-off
     - 0
     - 0
     - 57,343, 57,259, 57,815, 57,815, 42,632 before fill
     - SIGNOFF PASS for all five levels; every own check passes;
       ``make signoff`` passes; the four released layouts and their
       figures equal release 2.2's; *Release 3.0*
   * - released levels at the default line width
     - 54b8cb5
     - synthesis and layout of ``wgc``, ``wgc125``, ``wgc_lp``, ``wgc_eco1``
       and ``wgc_eco2`` from a clean clone at eight threads
     - as release 3.0
     - 0
     - as release 3.0
     - 0
     - 0
     - as release 3.0
     - netlists byte-equal, layouts equal (DEF byte for byte, GDS but its
       dates) to a build of 15135b9; *wgc8k: first full pass*
   * - wgc8k trials
     - 922dfab to 685631a
     - global route of the first ``wgc8k`` netlist, four threads
     - +0.635 (last)
     - 0 (last)
     - -
     - 2, then 1 to 3, then 0
     - -
     - 46,079 placed
     - closure on Metal3 and Metal5 only, corridor beside the NW mouths;
       *wgc8k: floorplan*
   * - wgc8k-1
     - b826f4f
     - routed ECO and GDS of ``wgc8k``
     - -0.68 at placement, +0.647 at global route, +0.638 routed
     - -19.6 at placement, 0 routed
     - +0.088
     - 0
     - 0
     - 46,079 placed
     - placement misses 5% of the period; *wgc8k: trial netlist and
       placement*
   * - wgc8k-2
     - 5b953d1
     - routed ECO and GDS of ``wgc8k``, setup repair at placement
     - -0.017 at placement, +0.587 at global route, +0.382 routed
     - -2.3 at placement, 0 routed
     - +0.067
     - 0
     - 0
     - 46,079 placed, 48,679 routed before fill
     - the first full pass; *wgc8k: first full pass*
   * - wgc8k sign-off 1
     - 54b8cb5
     - whole sign-off of wgc8k-2's layout
     - +0.213, sign-off
     - 0
     - +0.122, sign-off
     - 0
     - 0
     - 48,679
     - SIGNOFF FAIL on ``rtl`` alone (hierarchical names in the latency
       check); three own checks miss; *wgc8k: first full pass*
   * - wgc8k sign-off 2
     - 1ab175d
     - whole sign-off of wgc8k-2's layout after the latency check's rewrite
     - +0.213, sign-off
     - 0
     - +0.122, sign-off
     - 0
     - 0
     - 48,679
     - SIGNOFF PASS (DRC 3,094 s), every figure as sign-off 1; three own
       checks miss and are pending; *wgc8k: first full pass*
   * - released levels, DRC again
     - 54b8cb5
     - DRC alone of the five released levels side by side
     - -
     - -
     - -
     - -
     - none finished
     - -
     - failed: the kernel stopped one deck each of ``wgc``, ``wgc125`` and
       ``wgc_lp`` when 47 GB ran out, the changes' runs were stopped by
       hand; *wgc8k: first full pass*
   * - ``wgc``, DRC again
     - 54b8cb5
     - DRC alone of ``wgc``'s finished layout
     - -
     - -
     - -
     - -
     - 0
     - -
     - DRC passes in 1,703 s; ``drc_violations`` equals release 3.0's
   * - ``wgc125``, ``wgc_lp``, ``wgc_eco1``, ``wgc_eco2``, DRC again
     - 02aced5 (layouts of 54b8cb5)
     - DRC of each finished layout, one level at a time
     - -
     - -
     - -
     - -
     - 0 each
     - -
     - DRC passes in 1,476, 1,439, 1,564 and 1,544 s; with the runs
       without DRC, 94 of 94 and 99 of 99 figures equal release 3.0's;
       *wgc8k: first full pass*
   * - library revisions
     - 61f9992
     - the hand-off views of the five released levels and of ``wgc8k``
       (run wgc8k-2) timed with both standard-cell Liberty revisions
     - -0.034 (``wgc8k``, kit's revision, slow)
     - -
     - +0.071 (``wgc125``, kit's revision, fast)
     - -
     - -
     - -
     - the kit's revision reads 0.21 to 0.33 ns less setup slack at slow;
       the platform's gives sign-off's figures; *Standard-cell Liberty
       revisions*
   * - band-1
     - 8de0c90
     - synthesis and layout of all six levels from a clean clone at eight
       threads, after the band's mend
     - +1.529, +0.961, +0.501, +0.367, +0.331, +0.531 routed (``wgc``,
       ``wgc125``, ``wgc_eco1``, ``wgc_eco2``, ``wgc_lp``, ``wgc8k``)
     - 0
     - +0.110, +0.080, +0.110, +0.110, +0.055, +0.106
     - 6 in ``wgc`` and ``wgc125``, 0 in the others (final global route)
     - 0
     - 57,443, 57,185, 57,978, 57,978, 43,884, 48,487 before fill
     - all six routed; *Band after blank stretches*
   * - band sign-off
     - layouts of 8de0c90, bench of 8f26af2
     - whole sign-off of each level with ``--record``, one at a time, and
       every own check (``make signoff-level``)
     - +1.246, +0.705, +0.283, +0.206, +0.235, +0.491, sign-off
     - 0
     - +0.118, +0.105, +0.123, +0.124, +0.112, +0.125, sign-off
     - as band-1
     - 0
     - as band-1
     - SIGNOFF PASS for five, ``wgc_eco1`` FAIL on ``frozen`` (its
       configuration's old exceptions), run again; the own overflow check
       fails for ``wgc`` and ``wgc125`` and the view read-back for both
       changes; ``wgc8k``'s bench checks run again with the final bench;
       *Band after blank stretches*
   * - band route trials
     - 1e55385, scratch copies
     - final global route of ``wgc`` with less of Metal3 in reserve, with
       spare groups off the halos' corners, and with a keep-out at the
       occupancy memory's corner
     - +1.667, +1.574, -
     - 0
     - -
     - 2, 5, not reached
     - -
     - -
     - none clears the overflow; the keep-out fails detailed placement;
       *Band after blank stretches*
   * - corner trials
     - b193b51 and scratch copies
     - ``wgc`` and ``wgc125`` through detailed routing at three threads,
       with cells kept off a square below the occupancy memory's lower left
       corner, a strip 60 um wide west of it, and a strip 80 um wide
     - +1.732, +1.154 at global route (strip of 80 um, bank reads)
     - -
     - -
     - 4 and 1, 1 and 0, 0 and 0 (final global route)
     - 0
     - -
     - the strip of 80 um taken; *Occupancy memory corner and the change's
       margin*
   * - corner-1
     - 2e5d60a, fe9f4d0
     - layouts of ``wgc`` and ``wgc125`` with the strip, from a clean clone
       at eight threads; ``wgc``'s routed ECO again at fe9f4d0 with delay
       cells at two scan inputs; both changes on the new ``wgc``
     - +1.366, +1.087, +0.967, +0.652 routed (``wgc``,
       ``wgc125``, ``wgc_eco1``, ``wgc_eco2``)
     - 0
     - +0.065, +0.052, +0.066, +0.066
     - 0 in every global route
     - 0
     - 57,697, 56,478, 58,232 placed; ``wgc_eco2`` as ``wgc_eco1``
     - *Occupancy memory corner and the change's margin*
   * - corner sign-off
     - layouts of corner-1
     - whole sign-off of each of the four levels with ``--record``, one at a
       time, and every own check (``make signoff-level``)
     - +1.042, +0.877, +0.762, +0.489, sign-off
     - 0
     - +0.115, +0.091, +0.115, +0.115, sign-off
     - as corner-1
     - 0
     - as corner-1
     - SIGNOFF PASS for all four; the own four-state check fails for
       ``wgc125`` on ``scan_out[1]``; ``wgc``'s first run at 2e5d60a failed
       its view check at ``scan_in[0]``; *Occupancy memory corner and the
       change's margin*
   * - gate-1
     - d5780a6
     - every level laid out again with the scan-out gates, from a clean
       clone at eight threads; both changes on the new ``wgc``
     - +1.495, +0.961 before its ECO, +1.284, +1.092, +0.529, +0.530
       routed (``wgc``, ``wgc125``, ``wgc_eco1``, ``wgc_eco2``, ``wgc_lp``,
       ``wgc8k``)
     - 0
     - +0.097, +0.061 before its ECO, +0.097, +0.097, +0.110, +0.112
     - 0, but ``wgc125`` 4 edges (5 tracks) in its final global route
     - 0
     - 58,144 placed for ``wgc``
     - ``wgc125`` not taken; *Scan-out gates*
   * - gate corridor trial
     - d5780a6, scratch copy
     - ``wgc125`` through global route with a corridor of 20 um kept free
       of cells west of the SE mouths
     - +0.889 at global route
     - -
     - -
     - 0 (final global route)
     - -
     - -
     - the corridor taken; *Scan-out gates*
   * - gate-2
     - 8085caf
     - ``wgc125`` laid out again with the corridor; the other levels built
       again at e1d9f4e and compared with gate-1
     - +0.992 routed
     - 0
     - +0.055
     - 0 in every global route
     - 0
     - 56,386 placed
     - the other levels' DEF files byte-equal, GDS equal but for dates;
       *Scan-out gates*
   * - gate sign-off
     - layouts of gate-1 and gate-2
     - whole sign-off of each of the six levels with ``--record``, one at a
       time, and every own check (``make signoff-level``), at 4022a86
       (``wgc``) and e1d9f4e; every level's own checks again at 295ca4c
     - +1.203, +0.703, +1.126, +1.073, +0.420, +0.516, sign-off (``wgc``,
       ``wgc125``, ``wgc_eco1``, ``wgc_eco2``, ``wgc_lp``, ``wgc8k``)
     - 0
     - +0.131, +0.101, +0.129, +0.129, +0.122, +0.115, sign-off
     - as gate-1 and gate-2
     - 0
     - 58,144, 56,386, 58,651, 58,651, 43,500, 48,905 placed
     - SIGNOFF PASS for all six; every own check passes but ``wgc8k``'s
       clock report and view check (pending); ``wgc125``'s first own-check
       run failed at the shift probe script; *Scan-out gates*
   * - touch-up-1
     - c631bf6
     - ``wgc8k``'s routed ECO of gate-1 and the touch-up after it: three
       output port buffers to delay cells, the narrow trunk routed again
       in four rounds
     - +0.530 routed
     - 0
     - +0.112
     - 0 (the ECO's incremental route)
     - 0
     - 48,905 placed
     - the spare access check failed (six spare cells shut in, the
       touch-up routed without the spare keep-outs); *wgc8k: touch-up after
       the routed ECO*
   * - touch-up-2
     - 1e48ca1
     - as touch-up-1, with the spare keep-outs
     - +0.530 routed
     - 0
     - +0.112
     - 0
     - 0
     - 48,905 placed
     - every own check passes; rebuilt at aeab9ed byte-equal
   * - touch-up sign-off
     - layout of touch-up-2
     - whole sign-off of ``wgc8k`` with ``--record`` and every own check
       (``make signoff-level``) at 1e48ca1
     - +0.516 sign-off
     - 0
     - +0.115 sign-off
     - as touch-up-2
     - 0
     - 48,905 placed
     - SIGNOFF PASS, every own check passes; *wgc8k: touch-up after the
       routed ECO*
