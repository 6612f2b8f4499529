# Ilsan-WGC

Ilsan-WGC is the width and gap checker of an HDI substrate inspection
processor. It fits the edge points of the edge-extraction front end into
segments, files them in a grid of 32-pixel buckets held in nine SRAM macros,
tests every new segment against the facing segments of its 3x3 bucket
neighborhood in two distance lanes, and reports widths and gaps below the
rules on a 64-bit stream. Rules and counters sit behind AXI4-Lite. The block
is closed flat on IHP SG13G2 for a 15-year grade at a 125 C junction, and is
handed to chip integration as a hard macro, in two speed grades built from
the same RTL, constraints, scripts and floorplan, one functional change of
the first, one metal-only change of that, a low-power drop-in, and a
derivative for a wider line:

- `wgc`, the released grade, at 115 MHz (8.695 ns) for a 460 Mpixel/s line;
- `wgc125` at 125 MHz (8.0 ns) for a 500 Mpixel/s line;
- `wgc_eco1`, `wgc` with counters that each start clears, so that they
  count one image, and `VERSION` 0x57470002 (the views of `wgc` and
  `wgc125` read 0x57470001 and keep counters that only the core reset
  clears). It is patched into the routed
  layout of `wgc` with no cell of it moved, and keeps its abstract and pin
  order byte for byte. Its RTL, model, cases and bench are the patches in
  `eco/wgc_eco1`, applied to a copy in the build folder.
- `wgc_eco2`, `wgc_eco1` with the read-only `CONFIG` register at 0x40, which
  gives the sizes the block was built with, and `VERSION` 0x57470003. It is
  made in metal only on the routed layout of `wgc_eco1`, from spare cells:
  no cell is added, moved, removed or resized, and only Metal1 to Metal3
  and their vias change. Its patches are in `eco/wgc_eco2`, applied after
  those of `wgc_eco1`.
- `wgc_lp`, the low-power drop-in of `wgc` at 115 MHz: the same RTL,
  constraints, outline, floorplan, pins and pin order, and an abstract
  that differs only in antenna figures. Synthesis gates the clocks of
  5,685 of its 7,418 registers, and its own settings recover the slack
  that `wgc` kept. It uses 32.57 mW on the workload against 56.36 mW, and
  815,101 um2 of standard cells against 920,904 um2, and leaves every free
  spare pin reachable for a metal-only change (*wgc_lp: power and area
  recovered at 115 MHz*). It is for chips whose power budget is tight. Its
  later clock tree moves the port timing of its Liberty views, so a chip
  that swaps it in times its ports again with them.
- `wgc8k`, the derivative for an inspection line of 8,192 pixels at the
  same 460 Mpixel/s and 115 MHz: the function of `wgc_eco2` with 256
  bucket columns, a 16-bit x, 1,024-word slot banks and occupancy memory,
  its own `CONFIG` layout and `VERSION` 0x57471003, and `wgc_lp`'s
  level settings, on a 3,169.92 x 2,113.02 um L of its own with the SE
  banks as two pairs side by side. The line width is one build setting,
  `LINE_PIXELS` (4,096 by default), that reaches the RTL, model, bench and
  cases; its CONFIG and VERSION lines are the patches in
  `derivative/wgc8k`, applied after those of `wgc_eco2`. **`wgc8k` is not
  signed off yet**: its RTL is frozen and it has had one whole sign-off
  run on its routed layout (see Status).

Each level is flat, so its flat timing is the sign-off's own timing.

Both grades carry spare cells for late changes: 63 groups of 15 (inverters,
NAND, NOR, AND-OR, OR-AND, multiplexer, XOR, a buffer, a scan flip-flop and
ties), 51 on a 240 um hexagonal grid and 12 in the capture channels, so
that every standard cell lies within 150 um of a group (*Ilsan-WGC
specification*, Spare cells). After the base layers are made, a small change takes spares
off their ties and wires them in, and only metal masks are made again, as
`wgc_eco2` shows.

![Routed layout of wgc](runs/layout.png)

The L-shaped die with the NW and SE stacks of slot banks, the capture
channels with their routing bands and the capture flip-flops along the
memory pins, the occupancy memory at the inner corner, the spare groups as
small blocks in the otherwise empty rows and beside the channels' routing
bands, and the notch left to the front end (the release 2.2 layout of
`wgc`, commit 0457192; fill and decap cells not drawn). The layout of `wgc125` is in
[runs/layout_wgc125.png](runs/layout_wgc125.png), the cells that `wgc_eco1`
added, among the register block's rows, in
[runs/wgc_eco1_region.png](runs/wgc_eco1_region.png), and
the spares that `wgc_eco2` wired in, in green, in
[runs/wgc_eco2_region.png](runs/wgc_eco2_region.png) (groups 01, 09, 10
and 17; groups 18 and 26, east and north of the picture, hold the other
two), all from the release 2.2 run, whose layouts release 3.0 rebuilt
unchanged. The layout of `wgc_lp` is in
[runs/layout_wgc_lp.png](runs/layout_wgc_lp.png), from the layout that
the release 3.0 run rebuilt byte for byte. The layout of `wgc8k`, with its
SE banks as two pairs side by side and the street between them, is in
[runs/layout_wgc8k.png](runs/layout_wgc8k.png), from its first full pass
(run wgc8k-2, commit 5b953d1).

## Status

`wgc8k`: **RTL freeze, first full pass, not signed off.** Its RTL is frozen
at commit 1ab175d: the line-width setting, the 1,024-word memory
wrappers, the CONFIG layout 1 and `VERSION` 0x57471003 of
`derivative/wgc8k`, and the latency assertion built at 8,192 pixels. The
die's bounding box from the freeze netlist is 3,169.92 x 2,113.02 um
(6,698,104 um2), the outline goal in `signoff/wgc8k.toml`. The first full
pass (run wgc8k-2, `make LEVEL=wgc8k eco` at commit 5b953d1) was signed off
twice on its routed GDS. The first whole run failed only `rtl`, on the
latency check's hierarchical names; after the check was rewritten inside
its assertion (1ab175d), the second whole run ended with `SIGNOFF PASS`
(29 checks passed, DRC 3,094 s) on the same layout. The level is still not
signed off, because three of its own checks miss. They stand in
`signoff/pending` with their figures: one clock trunk with 6.8 um at single width, the Liberty
views' hold budgets of up to 19 `s_axi` outputs, and the functional slow
view's minimum period by 0.030 ns (*wgc8k: first full pass*). The last
comes from the standard-cell Liberty, not the extraction: the views read
the kit's revision 0.1.4, sign-off and the layout flow the platform's
older copy 0.1.3 (*Standard-cell Liberty revisions*). Closure and the
release of `wgc8k` are the next work.

Closed for `wgc8k`:

- The line width is one setting, and at the default the five released
  levels build byte-equal to release 3.0: synthesized netlists, and
  finished layouts by `make compare-release` against a build of 15135b9,
  from a clean clone at eight threads. Their sign-off figures equal
  release 3.0's, all 94 of `wgc`, `wgc125` and `wgc_lp` and all 99 of
  `wgc_eco1` and `wgc_eco2` (`scripts/compare_figures.py`): every check
  but DRC in one run each, and DRC in a run of its own for each level,
  one level at a time, each passing with 0 violations in 1,439 to
  1,703 s. Five DRC runs side by side had run out of memory first. Every
  own check of the five passes at 02aced5. The ECO patches keep their
  changed lines (`make compare-patches`).
- The bench's 8,192-pixel build passes its twelve runs, with
  `FIGURE cycles_per_segment` 10.00 at 4.72 candidates, the new cases at
  columns 128 to 255, across x = 4,096 pixels, at both line ends, on the
  recycled row's 256 valid bits and on `CONFIG` and `VERSION`, every reset
  in the upper half of the line, and the latency assertion in every run.
  Coverage and mutants meet the bars of `wgc`.
- Placed timing at slow is -0.017 ns before routing, within 5% of the
  period, after setup repair at placement; the capture-to-filter paths
  keep 2.3 ns from the farthest pins, so no register stage was added
  (*wgc8k: trial netlist and placement*).
- The SE street and every mouth carry their nets with tracks to spare,
  and no net crosses the west channel's closed end (*wgc8k: floorplan*).
- `wgc_lp`'s extra hold buffers are traced: its location-only scan order
  joins two clock branches in 4,185 of 7,443 links. `wgc8k` orders its
  chains by clock gate, and has 798 hold buffers against `wgc_lp`'s 992.

Release 3.0: **all five levels are signed off**, with the new low-power
drop-in `wgc_lp`. The release run, one `make signoff` in a clean checkout
of commit 6dc4d9c with an empty build folder at eight threads, took
166 minutes (9,932 s) and ended with `SIGNOFF PASS` for `wgc`,
`wgc125`, `wgc_eco1`, `wgc_eco2` and `wgc_lp`, every own check of the
five levels passing, and `make signoff` passing (*Release 3.0*). The four
released levels' layouts equal release 2.2's (DEF byte for byte, GDS but
for its dates) and so do all their sign-off figures. `signoff/pending` was
empty at that release, and now holds only `wgc8k`'s three rows.

Closed in release 3.0:

- `wgc_lp` meets both of its goals: 32.57 mW on the workload against the
  50.7 mW goal (56.36 mW for `wgc`), and 815,101 um2 of standard cells
  against 828,800 um2 (920,904 um2). Synthesis now gates the clocks of
  5,685 registers, once the reset and scan-mode ports are timed for it in
  synthesis alone; the global-route setup margin is derived (0.35 ns),
  power recovery gives the slack above it to smaller cells, and the clock
  tree leaves out `sg13g2_buf_16`. Its setup slack is +0.747 ns (*wgc_lp:
  power and area recovered at 115 MHz*).
- `wgc_lp` leaves every free spare reachable: its base route and routed
  ECO keep a Metal2 track open over each spare pin that no net reaches,
  and no spare is shut in, for 137 um of wire on `wgc`.
- `wgc_lp`'s pin order equals `wgc`'s byte for byte, and its abstract
  differs only in 2,354 antenna lines (`runs/wgc_lp-drop-in.txt`).
- Power and area are broken down by group, unit and kind of cell
  (`make power-report`, `make area-report`).
- The spare placement and the scan stitch sort cells by one definition
  of their kinds (`flow/cell_kinds.tcl`), with the released layouts
  unchanged.

Closed in release 2.2:

- `wgc_eco2`'s sign-off. Release 2.1's Metal3 minimum-area marker is gone:
  the metal-only stage gives a reconnected net's route a pin on every kept
  via's lower enclosure (2b7e8b0), and the router leaves its own patch
  there. Sign-off's `cells_added` had read 5 against 0 since release 2.0,
  kept open as the command's error. It was not the command's error: each
  group's `tiehi` stood with no pin connected, which a netlist reads as no
  cell, so the five ties that the change connected for its constant 1
  counted as added. Each `tiehi` now drives its own net (`spare_GG_high`,
  no load) in the base, and the change moves inputs onto that net
  (0457192): `cells_added` is 0, with `cells_removed`, `cells_moved` and
  `cells_resized` 0, the base layers and every layer from Metal4 up
  unchanged, and no clock net rerouted (*wgc_eco2: metal-only change*, The
  groups' constant-1 nets). The own spare check fails a tie on no net, and
  fails the release 2.1 layout on all 63 groups.
- Which flip-flops of `wgc125` arrive latest: query capture and storage
  flip-flops in the capture band, behind four stages of the smallest clock
  buffer; the clock report now lists the earliest and latest flip-flops
  (*Release 2.2*, Clock skew of wgc125).

Closed in release 2.1:

- Every standard cell of both grades now lies within 150 um of a spare
  group, in the capture channels too: each of the four channels with rows
  has three groups on the rows beside its routing band, 63 groups and 945
  spares in all (145.4 um at most in `wgc`, 142.5 um in `wgc125`; channel
  cells 131.2 and 129.7 um, against up to 827 um in release 2.0). The own
  spare check holds channel cells to the reach and fails the release 2.0
  layout (*Spare cells in the base layout*, Groups in the capture
  channels).
- The first layouts with them missed the transition limit and lost 0.37
  and 0.49 ns of setup. The routed ECO now holds data pins 15% under the
  slew limit, and the repair at global route works to a setup margin
  (1.45 ns in `wgc`, 1.1 ns in `wgc125`) instead of zero: setup was +1.191
  and +1.010 ns at sign-off in release 2.1.
- The metal-only stage keeps a changed net's wiring from Metal4 up, joined
  to its new route, so `wgc_eco2` on the new base changes no Metal4 shape;
  it leaves out spares whose pins held wires shut in, and its spare
  assignment repeats exactly (*wgc_eco2: metal-only change*).
- The functional change repeats its repair while a data pin stands over
  85% of the slew limit, which a new gate 340 um from its load had broken
  at sign-off (*wgc_eco1: counters per image*).

Closed in release 2.0: spares in both grades, the 0.15 ns skew limit of
the tree, `wgc_eco1` rebuilt with every clock net held, `wgc_eco2` in
metal only, and the review of release 1.3 (*Release 2.0*). Closed before:
`wgc_eco1` (*wgc_eco1: counters per image*), `wgc125` and the capture
flip-flops at their pins (*wgc125: closure*), no overflow in any global
route (*Routing overflow at the channel mouths*), the routed ECO stage
(*Routed ECO stage*), the views and their read-back (*Views read-back*,
*Hand-off views, release 1.1*), bench closure (*Bench closure*), the
extraction tables (*Extraction tables against the metal stack*) and decap
in the fill (*Decap in the fill*).

Open: nothing of the specification. No limit of the specification is
misstated.

Known weaknesses of the tests and views:

- Six mutants of the draws that were run survive, each unobservable at the
  block's ports for the reason given in *Bench closure* (unused occupancy
  bits, a comparison that no count can change, a read response computed one
  cycle earlier from the same held address, and others).
- The idle half of the S6 sweep is always accepted; only its busy half sees
  both outcomes.
- The bench is not run on the gate-level netlist beyond sign-off's own gate
  simulation.
- The kit's three other extraction tables (`ihp-sg13g2.{max,nom,min}.magic.rules`)
  read 2.7 to 3.7 times the hand figures of Sakurai and Tamaru's formulas
  on coupled minimum Metal2 and Metal4 wires, where the platform's table,
  which sign-off and the views use, lies within 13% below and 15% above
  them. The block is timed on the platform's table only. Only straight
  minimum wires were compared, and the kit has only a typical stack, so
  sign-off's 1.12 and 0.88 scaling is not checked against a stack.
- The hand-off SDC files are proved equal to the project's constraints in
  the layout tool's timer. Their reference pins were not compared with
  those that sign-off picks in its own session.
- A direct equivalence proof of the routed netlist against the RTL stays
  undecided after 20 minutes, so it is proved through the placed netlist.
- The 0.15 ns skew limit of the clock tree did not narrow the routed skew:
  the `clk_core` flip-flops spread 0.217 ns in `wgc` and 0.296 ns in
  `wgc125` at slow (0.155 and 0.227 ns in release 1.3). The builder spends
  the limit on timing, and the spare flip-flops change its clusters; the
  limit without spares gave 0.175 ns in `wgc` (*wgc125: flip-flop clock
  skew*). In `wgc125` the latest flip-flops sit behind four stages of
  `sg13g2_buf_2`; a trial without that buffer narrowed the skew to
  0.259 ns but made every flip-flop 0.2 ns later and cost setup, and was
  not taken (*Release 2.2*, Clock skew of wgc125). No skew target is set.
- The change's patch reuses a routed net on equal random values where its
  cone has more than 16 inputs; a wrong reuse on plain random values was
  caught only by sign-off's equivalence. The patch is proved afterwards,
  not by its derivation.
- The functional change now routes with every clock net held, and keeps
  its new cells off the clock wires on Metal1 and Metal2, so some new cells
  stand farther from the cells they connect to than the placer would put
  them.
- On the release 2.2 base, `wgc_eco1`'s `clk_reg` setup fell from +1.517
  to +1.237 ns (`wgc_eco2`: from +0.954 to +0.804 ns): the carry chain of a
  counter into the read data arrives 0.28 ns later, because the base's
  repair sized and remapped its cells differently. Why the repair chose so
  was not looked into (*Release 2.2*).
- The spare buffers were the only way found to keep the metal-only
  change's long nets within the transition limit; every other spare is
  size 1. The assignment of spares is a seeded local search, not an
  optimum.
- The flow's extraction reads data transitions up to 12% under sign-off's
  on long wires. The routed ECO and the functional change therefore hold
  data pins 15% under the limit; a base or change that the margin does
  not cover could still miss at sign-off.
- The repair at global route works to a setup margin set per grade
  (1.45 and 1.1 ns) from the release 2.0 layouts' slack, not derived from
  the specification; in `wgc125` it stops short of it at a bank read.
  Only `wgc_lp`'s margin (0.35 ns) is derived, from the 0.27 ns by which
  the flow's routed timing of `wgc` read more slack than sign-off.
- In each channel the middle spare group stands beside bit 10's pin of the
  bank on its side, whose capture flip-flop then stands 29 to 32 um along
  the row (within the 40 um of the placed check).
- The base route of the four released levels keeps no access for a free
  spare's open pins (only `wgc_lp`'s does): in the
  release 2.2 layouts 28 to 32 spares of each level have a pin whose
  Metal2 tracks other nets' wires cover. The metal-only stage finds them
  first (`scripts/shut_spares.tcl`) and its assignment leaves them out;
  the integration notes list those of `wgc_eco2` for the next change.
- A changed net's kept wiring from Metal4 up can become a stub of the
  net (12.2 um of Metal4 on `eco1_00693_` in `wgc_eco2`). Its first
  version left a kept via's Metal3 enclosure alone, below minimum area,
  which only sign-off's DRC and routing check found: the flow's own route
  reported 0 markers, since the via was written back after routing.
- The port-level bench cannot tell a clear one edge late from the right
  edge, since the interface leaves a read's sampling edge free; only the
  bound assertions catch it. Which offsets of the register-reset sweep
  copied the rules is not visible at the ports. No counter is preloaded
  near its wrap. The sparse case's images are checked only as a whole at
  the end of the idle run.
- The counter-clear assertions run in the simulator only, not in the
  sign-off's bench, which must not reach inside the block.
- `wgc_lp`'s synthesis times the reset and scan-mode ports as core inputs
  so that it may gate clocks, while layout and sign-off time them by the
  constraints' maximum delay. Sign-off passes on the constraints, but
  synthesis built the reset paths against another budget.
- `wgc_lp` has 992 hold buffers against 385 in `wgc`, most of them on
  scan data inputs between registers behind different clock gates. They
  are now traced path by path (`make hold-trace`): its location-only scan
  order crosses between gated branches in 4,185 of 7,443 links, and 428
  of those took buffers. `wgc_lp` stays as released with them; the chain
  order by branch is used in `wgc8k` only (*wgc8k: first full pass*, Hold
  buffers). Its tree is later (2.49 to 2.77 ns at the
  flip-flops, slow) and spreads 0.280 ns, and its views' port timing moves
  with it (*Ilsan-WGC integration notes*, Low-power drop-in wgc_lp).
- Sign-off's power counts a Liberty group without a condition in full
  beside the state-dependent groups of the same pin, where the layout tool
  counts it as a default; on the flip-flops' clock pins that is 13.6 mW of
  `wgc`'s 56.36 mW. The goals are judged on sign-off's figure; the power
  report gives both counts and reconciles them within 0.3%.
- Synthesis, the hand-off views and the own timing checks read the kit's
  standard-cell Liberty (header revision 0.1.4); the layout steps and
  sign-off read the layout flow platform's copy (revision 0.1.3), whose
  tables and pin capacitances differ. Every level was closed on 0.1.3. On
  0.1.4 the views read 0.21 to 0.33 ns less setup slack at slow and up to
  0.028 ns less hold slack at fast; the released levels keep positive
  slack on both, and `wgc8k` misses setup at slow by 0.034 ns on 0.1.4
  (`make library-revisions`, *Standard-cell Liberty revisions*). No level
  was signed off on 0.1.4.
- The specification once counted 512 capture flip-flops; the netlist has
  384 at the banks, since the top 16 bits of a record are never read, and
  the specification now says so.

## Targets and results

Every figure comes from the release 3.0 run, `make signoff` in a clean
checkout of commit 6dc4d9c with an empty build folder at eight threads
(166 minutes (9,932 s) for the five levels), unless the row says otherwise.
The four released levels' layouts and sign-off figures equal release
2.2's (*Release 3.0*). Sign-off's figures of the five levels are also in
`runs/signoff.csv`.

| Target | Requirement | `wgc`, 115 MHz | `wgc125`, 125 MHz | `wgc_eco1`, 115 MHz | `wgc_eco2`, 115 MHz | `wgc_lp`, 115 MHz | Source |
|---|---|---|---|---|---|---|---|
| Core clock setup, functional | 8.695 ns for `wgc`, 8.0 ns for `wgc125`, 0.26 ns uncertainty, grade derates, slack >= 0 at every corner | +1.156 ns (slow; a query write pointer into the candidate storage) | +1.054 ns (slow; a bank read into its capture flip-flop) | +1.156 ns (slow; as `wgc`) | +0.804 ns (slow; `clk_reg`, a counter read through a spare multiplexer) | +0.747 ns (slow; a fitter cone register into its queue count) | sign-off slack |
| Register clock, its own worst slack | 17.39 ns / 16.0 ns, 0.52 ns uncertainty | setup +2.066 ns (slow), hold +0.117 ns (fast) | setup +1.627 ns, hold +0.130 ns | setup +1.237 ns, hold +0.117 ns | setup +0.804 ns, hold +0.118 ns | setup +0.823 ns (slow), hold +0.140 ns (fast) | sign-off slack, read per clock from its reports (`clock_slack.txt`) |
| Hold, every corner and mode | 0.05 ns uncertainty, slack >= 0 | +0.117 ns (fast) | +0.099 ns (fast) | +0.117 ns (fast) | +0.118 ns (fast) | +0.128 ns (fast) | sign-off slack |
| Scan shift | 40 ns, 10 ns budgets each way | setup +27.299 ns (slow), hold +0.117 ns (fast) | setup +27.495 ns, hold +0.100 ns | setup +27.295 ns, hold +0.117 ns | setup +27.295 ns, hold +0.118 ns | setup +26.659 ns (slow), hold +0.128 ns (fast) | sign-off slack |
| Capture flip-flops at the memory pins | each beside its output pin | 392 within 36.2 um of their pins; bank read wires 14.3 to 17.9 um on average, at most 32.0 um (bit 10 beside a channel group), no buffer | 392 within 36.2 um; 14.3 to 17.9 um, at most 32.1 um, no buffer | as `wgc` | as `wgc_eco1` | 392 within 36.2 um; 14.3 to 17.9 um, at most 31.6 um, no buffer | own placed check and read-path report |
| Transition, capacitance, fanout | 0.8 ns data, 0.35 ns clock, fanout 8 | no pin over; worst data slew 0.737 ns (slow, a load buffer input) | no pin over; 0.724 ns | no pin over; 0.753 ns (a counter register input) | no pin over; 0.753 ns (the same pin) | no pin over; 0.754 ns (a load buffer input) | sign-off electrical |
| Clock transition on extracted wires | 0.35 ns at slow | 0.297 ns slow, 0.216 ns fast (a memory branch buffer input) | 0.265 ns slow, 0.190 ns fast (the same pin) | 0.297 ns slow, 0.216 ns fast | 0.297 ns slow, 0.216 ns fast | 0.250 ns slow, 0.177 ns fast (the same pin) | own clock report, on the views' SPEF |
| Clock | built tree, sharp edges, port registers near the mean | register clock slew 100.0 ps at typical (limit 150), port skew 0.120 ns at slow | 103.2 ps, port skew 0.102 ns | 100.0 ps, port skew 0.105 ns | as `wgc_eco1`, port skew 0.105 ns | 103.1 ps, port skew 0.078 ns | sign-off clocks |
| Flip-flop skew and memory clock lead | skew as small as the tree gives; memories early | clk_core flip-flops 0.217 ns slow, 0.091 ns fast; clk_reg 0.014 / 0.009 ns; memories lead by 1.087 ns slow, 0.410 ns fast on average | 0.296 / 0.128 ns; 0.058 / 0.023 ns; 1.168 / 0.420 ns | 0.199 / 0.085 ns; 0.040 / 0.013 ns; 1.088 / 0.411 ns | 0.199 / 0.085 ns; 0.040 / 0.013 ns; 1.088 / 0.411 ns | 0.280 / 0.107 ns; 0.075 / 0.035 ns; 1.782 / 0.654 ns | own clock report, on the views' SPEF |
| Clock insertion, clk_core flip-flops | reported for the chip's tree | 1.775 to 1.992 ns slow, 0.728 to 0.819 ns fast; memory pins 0.611 to 0.893 / 0.244 to 0.424 ns | 1.807 to 2.103 ns slow, 0.714 to 0.842 ns fast; memory pins 0.609 to 0.876 / 0.240 to 0.410 ns | 1.792 to 1.991 ns slow, 0.734 to 0.819 ns fast; memory pins as `wgc` | as `wgc_eco1` | 2.487 to 2.768 ns slow, 0.979 to 1.070 ns fast (tree without `sg13g2_buf_16`, behind 737 clock gates); memory pins 0.650 to 0.891 / 0.250 to 0.406 ns | own clock report, on the views' SPEF |
| Clock trunks | Metal4 and Metal5, double width and spacing, no exception | 256 trunk nets, all on Metal4 and Metal5, stubs at 568 pins (739.8 um), 3 via patches | 274 trunk nets, stubs at 669 pins (757.2 um), 1 via patch | as `wgc` | as `wgc` | 1,023 trunk nets, stubs at 1,878 pins (2,104.1 um), 1 via patch | own clock report |
| Grade | only tightens the kit | 39 values: 33 tighten, 6 equal the memories' own limits (shared by all levels) | same | same | same | same | grade comparison |
| Routing overflow before detailed routing | none | none (final global route, ECO) | none | none (all three rounds of the incremental route) | none (its incremental route) | none (final global route, ECO) | own overflow check |
| DRC with the extra rules, LVS, antennas | no error | pass (862 KLayout rules, 2,045 s), LVS, antennas | pass (1,747 s), LVS, antennas | pass (1,898 s), LVS, antennas | pass (1,936 s), LVS, antennas | pass (1,869 s), LVS, antennas | sign-off |
| Static IR drop | 3% per rail | 0.127% VDD (1.52 mV), 0.093% VSS | 0.105% VDD (1.26 mV), 0.087% VSS | 0.127% VDD (1.52 mV), 0.093% VSS | the same as `wgc_eco1` | 0.060% VDD (0.71 mV), 0.062% VSS | sign-off ir |
| Power on the workload | reported, at the grade's clock; `wgc_lp` at most 50.7 mW | 56.36 mW at typical, 0.092 mW of it leakage | 59.30 mW | 56.39 mW | 56.40 mW | **32.57 mW** (goal 50.7 mW), 0.098 mW of it leakage; 26.30 mW by the own power report | sign-off power |
| Standard-cell area | reported; `wgc_lp` at most 828,800 um2 | 920,904 um2 | 916,032 um2 | 924,880 um2 | 924,880 um2 | **815,101 um2** | sign-off placement and goals; own area report |
| Free spares reachable | `wgc_lp`: no free spare pin shut in by other nets' Metal2 | 28 spares shut in (listed) | 32 | 29 | 31 | 0 | `scripts/shut_spares.tcl`; `make check-spare-access` for `wgc_lp` |
| Decap | in the fill where it fits, or a reason | 3.458 nF at typical, 3.292 nF at slow | 3.473 nF, 3.306 nF | 3.447 nF, 3.281 nF | the same | 3.790 nF, 3.607 nF | own decap report |
| Sustained rate | at most 10 cycles a segment at 5 candidates (2 lanes) | 10.00 cycles a segment at 4.72 candidates a segment | 10.00 at 4.72 | 10.00 at 4.72, patched bench | 10.00 at 4.72, patched bench | 10.00 at 4.72 | sign-off bench, locked bench of release 1.1 |
| Coverage | 90% lines and branches | 99.87% lines, 99.42% branches | same | 99.87% lines, 99.42% branches, patched bench | 99.87% lines, 99.42% branches, patched bench | same as `wgc` | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 100% (20 of 20) | 90%, 100% | 90% (27 of 30), 100% (20 of 20), patched bench | 93% (28 of 30), 100% (20 of 20), patched bench | 90%, 100% | sign-off mutants |
| Equivalence | netlist equal to the RTL | pass; placed netlist proved equal to the RTL, routed netlists to the placed one | same | pass; routed netlist equal to `wgc`'s but for the counters and the `VERSION` read (own masked proof) | pass; routed netlist equal to `wgc_eco1`'s but for the `CONFIG` and `VERSION` reads (own masked proof) | pass, as `wgc`, with the clock gates proved as enables | sign-off equiv and rtl, own netlist proofs |
| Utilization | 50% to 60% of the L | 57.1% after placement | 57.0% | 57.9% of the routed layout without fill | the same | 54.3% after placement | own floorplan check |
| Die | L, 1.5:1, notch 40% x 45%, at most 4,575,200 um2 bounding box | 2,619.84 x 1,746.36 um, box 4,575,184 um2 | same | same | same | same as `wgc` | sign-off goals |
| Size | about 33,000 instances | 44,079 synthesized, 57,343 placed and routed before fill | 44,125 synthesized, 57,259 placed | 44,467 synthesized from the patched RTL, 57,815 placed and routed before fill | 44,465 synthesized from the twice-patched RTL, 57,815 as `wgc_eco1` | 30,991 synthesized, 42,632 placed and routed before fill | sign-off size and placement |
| Spare cells | the planned mix in every group, every standard cell within 150 um of a group | 945 in 63 groups of 15 (12 in the channels); within 145.4 um, channel cells 131.2 um; all unchanged from placement, tied, each `tiehi` on its group's constant-1 net with no load | same groups; within 142.9 um, channel cells 129.7 um | the same 945, all free and tied; within 145.4 um | 35 used (30 gates and 5 ties' constant-1 nets), the rest free and tied; every group's mix in place | the same 945 in 63 groups; within 144.8 um, channel cells 130.3 um | own spare check |
| Scan chains | eight, every flip-flop | 8 chains of 935 to 936 flip-flops, the 63 spare flip-flops among them; every flip-flop sampled at every one of 2,936 shifts, 0 errors | same | same chains; 2,936 shifts on the changed netlist, 0 errors | same chains; 2,936 shifts, 0 errors | same chains; 2,936 shifts, 0 errors, 737 clock gates opened by `scan_en` | own scan checks |
| Four-state check | no control output unknown after reset | passes on the RTL and the routed netlist | same | same | same | same | own four-state check |
| Views | read back by the tools that use them | abstract, pin order, GDS, SPEF, five Liberty views and six plain SDC files pass; routed netlists proved equal to the placed one | same | same, and the abstract and pin order byte-equal to `wgc`'s | same, and the abstract and pin order byte-equal to `wgc`'s | same, the pin order byte-equal to `wgc`'s and the abstract equal but for 2,354 antenna lines | own view read-back |
| Hand-off constraints | stand alone, same slack as the project's | every endpoint equal in both modes at three corners | same | same | same | same | own SDC read-back |
| Hand-off parasitics | the corners that sign-off timed | 650.0 / 580.4 / 510.7 pF at slow / typical / fast | 606.9 / 541.9 / 476.9 pF | 661.9 / 591.0 / 520.1 pF | 663.0 / 591.9 / 520.9 pF | 505.6 / 451.5 / 397.3 pF | own SPEF read-back, sign-off parasitics |
| Extraction table | consistent with the metal stack | platform's table within 13% below to 15% above Sakurai and Tamaru on minimum Metal2 and Metal4 wires (commit b710c59) | same table | same table | same table | same table | `make extraction-tables` |
| Change: database kept | ports, pins, pin order, outline, placement and clock tree of the start; for `wgc_eco2` also the base layers and every layer from Metal4 up | | | kept (start `wgc`'s routed database) | kept, base layers and Metal4, Via4, Metal5, TopVia1 and TopMetal1 too (start `wgc_eco1`'s routed database) |  | sign-off frozen |
| Change: cells | `wgc_eco1`: none moved or resized, removed cells listed, at most 687 added; `wgc_eco2`: none added, removed, moved or resized, at most 60 nets rerouted | | | 0 moved, 0 resized, 50 removed (listed), 522 added; 1,165 nets rerouted | 0 added, removed, moved or resized; 60 nets rerouted |  | sign-off goals; own cell check |
| Change: clock wires | no clock net rewired | | | 0 of the clock nets differ | 0 clock nets differ; 0 shapes from Metal4 up |  | own wire comparison (`check-wires`) |
| Change: counter clear | counters 0 after each start, no count in the cycle of the clear | | | 154 starts over the 12 bench runs, no assertion failed | 155 starts, no assertion failed |  | own assertions (`start-check`) |

### wgc8k, first full pass (not signed off)

The figures come from the first full pass of `wgc8k` (run wgc8k-2, commit
5b953d1) and its second whole sign-off run at commit 1ab175d, unless the row
says otherwise. The targets are those of `wgc` (*wgc8k: first full pass*).

| Target | Requirement | `wgc8k`, 115 MHz | Source |
|---|---|---|---|
| Core clock setup, functional | 8.695 ns, 0.26 ns uncertainty, grade derates, slack >= 0 | +0.213 ns (slow); `clk_reg` +1.217 ns | sign-off slack |
| Hold, every corner and mode | slack >= 0 | +0.122 ns (fast) | sign-off slack |
| Scan shift | 40 ns | setup +26.748 ns (slow), hold +0.122 ns (fast) | sign-off slack |
| Placed timing before routing | within about 5% of the period at slow | -0.017 ns (memory reads on ideal clocks) | flow, placement report |
| Memory clock lead | at least 0.6 ns at slow, late at the memory against early at the capture flip-flop | 2.30 to 2.51 ns | flow, after the tree |
| Capture to filter (review D2) | closes without a register stage | 2.3 ns to spare from the far end of the east SE pair, 2.5 mm of wire | flow, at global route |
| Mouths and street (review D1) | within their tracks, nothing through the closed end | mouths 153 to 183 of 337, street 199 of 251, closed end 0 | own crossing check |
| West pins (review D3) | at most 4.39 um | 4.01 um | own floorplan check |
| Clock | built tree, port registers near the mean | insertion 3.56 to 4.22 ns at slow, skew 0.605 ns, port skew 0.077 ns | sign-off clocks, own clock report |
| Clock trunks | double width and spacing, no exception | 1,154 of 1,155; one trunk with 6.8 um at 0.2 um (**pending**) | own clock report |
| Views | read back | abstract, pin order, GDS, SPEF, constraints pass; Liberty views miss the hold budget of up to 19 `s_axi` outputs and the slow period by 0.030 ns (**pending**) | own view read-back |
| Static IR drop | 3% per rail | 0.051% | sign-off ir |
| DRC, LVS, antennas | no error | pass | sign-off |
| Sustained rate | at most 10 cycles a segment | 10.00 at 4.72 candidates | sign-off bench, 8,192-pixel bench |
| Coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 | 99.87%, 99.43%; 93% (28 of 30), 100% (20 of 20) | sign-off |
| Power on the workload | reported | 39.97 mW at typical | sign-off power |
| Standard-cell area | reported | 891,337 um2 | sign-off placement |
| Size | planned 35,600 instances, at most 66,000 | 35,567 synthesized, 48,679 placed and routed before fill | sign-off size |
| Die | L, 1.5:1, notch 40% x 45%, 52% at the floorplan | 3,169.92 x 2,113.02 um, 6,698,104 um2; 0.519 at the floorplan, 0.557 placed | sign-off goals, own floorplan check |
| Spares, scan | 150 um reach; eight chains | 1,365 in 91 groups, within 134.2 um, none shut in; 8 chains of 996 and 997, every one shifted | own checks |
| Hold buffers | traced | 798 (`wgc_lp` 992), 116 on scan inputs between gated branches (428) | `make hold-trace` |

## Building

You need the IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`), OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Verilator, KLayout, ImageMagick (for the picture), Python 3 and Tcl, the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), and the sign-off command `signoff`,
which is the project's sign-off. Only its verdict SIGNOFF PASS signs the
design off.

Every target but `ci`, `signoff`, `cases` and `compare-patches` builds one
level: `wgc` by default, `wgc125` with `LEVEL=wgc125`, `wgc_lp` with
`LEVEL=wgc_lp`, a change with `LEVEL=wgc_eco1` or `LEVEL=wgc_eco2`, or the
derivative with `LEVEL=wgc8k`, which builds from a patched copy in
`build/wgc8k/source/` at `LINE_PIXELS` = 8192. A level's results are in `build/LEVEL/`; the grade's
timing bounds from the kit are shared in `build/grade/`. For a change,
`make eco` builds its base through the routed database first (`wgc` for
`wgc_eco1`, and `wgc_eco1` for `wgc_eco2`), and the placement and routing
targets of a grade do not apply.

| Command | Result |
|---|---|
| `make ci` | The test command: model checks and the generated files, the four-state check, lock, design, bench, coverage and mutants of `wgc`, lock, design and bench of `wgc125`, each grade's flow through placement with its floorplan and scan checks, equivalence of the placed netlist with the RTL, and the early sign-off, and for `wgc_eco1` and `wgc_eco2` the patched copy's lock, design and bench and the early sign-off of its synthesized netlist. `wgc_lp`'s flow runs beside the grades' with the same checks, and so does `wgc8k`'s, after its patched copy's lock, design and bench. The model checks and generated cases cover both line widths. |
| `make synth` | The synthesized netlist in `build/LEVEL/synth/`. |
| `make place` | The design through detailed placement, with its picture. |
| `make groute` | The design through global routing, with the worst path of each class (memory reads and writes, query, lanes, fitter, ports) in the flow's reports. |
| `make final` | The routed design after the ECO and the hand-off views in `build/LEVEL/views/` (GDS, LEF, SPEF at three corners, Liberty and plain SDC for each mode and corner, netlists for timing and simulation, scan chains and pin order), read back and proved equal. |
| `make read-paths` | The routed wire from each memory output to its capture flip-flops. |
| `make extraction-tables` | The kit's extraction tables compared with hand figures from its metal stack, on a test layout. |
| `make LEVEL=wgc_eco1 eco` | The patched copy in `build/wgc_eco1/source/`, its synthesis, the patch (`patch.json`) and the changed routed layout, from `wgc`'s routed database. |
| `make LEVEL=wgc_eco1 final` | The change's views, read back, with its masked proof against `wgc`'s routed netlist (`equiv-change`), the abstract and pin order compared with `wgc`'s (`check-change-views`), the configuration held to the patch (`check-change-config`) and the counter-clear assertions over every bench run (`start-check`). |
| `make LEVEL=wgc_eco1 change-picture` | The picture of the region that the change added cells to. |
| `make LEVEL=wgc_eco2 eco` | The twice-patched copy in `build/wgc_eco2/source/`, its synthesis, the patch mapped onto spares (`patch.json`, `spares_used.txt`) and the rewired routed layout, from `wgc_eco1`'s routed database. |
| `make LEVEL=wgc_eco2 final` | As for `wgc_eco1`, with the masked proof against `wgc_eco1`'s routed netlist but for the `CONFIG` and `VERSION` reads, the clock nets and every shape on Metal4 and above compared with the start (`check-wires`), the cells compared with the start (`check-cells`) and the mask layers that differ between the two GDS files (`masks`). |
| `make check-spares` | The spare cells of the finished layout against their list at placement, their ties and the 150 um reach. |
| `make power-report`, `make area-report` | Power by group and by unit at typical on the level's sign-off workload activity, against sign-off's figure, and cell area by kind of change against the synthesized netlist (`build/LEVEL/power_report.txt`, `area_report.txt`). |
| `make LEVEL=wgc_lp check-drop-in`, `check-spare-access` | `wgc_lp`'s pin order and abstract against `wgc`'s (`build/wgc_lp/drop_in.txt` lists the antenna lines that differ), and no free spare shut in. Both are among its own checks. |
| `make compare-release REFERENCE=DIR` | The level's finished layout against another build folder's, DEF byte for byte and GDS with its dates blanked. |
| `make signoff` | For `wgc`, `wgc125`, `wgc_eco1`, `wgc_eco2`, `wgc_lp` and `wgc8k` in turn: the whole build from synthesis (each change from the database of its base, which it builds), the whole sign-off with `--record`, each clock's own worst slack from its reports (`clock_slack.txt`), and every own check. It fails unless every verdict is SIGNOFF PASS and every own check passes. `make signoff-level LEVEL=...` does one level. |
| `make cases` | The test cases, regenerated from the reference model: `tests/cases/` at 4,096 pixels and `tests/cases/line8192/` from `wgc8k`'s patched model. |
| `make LEVEL=wgc8k eco`, `final` | `wgc8k`'s patched copy, synthesis at 8,192 pixels, layout on its own floorplan, routed ECO and views. |
| `make LEVEL=wgc8k check-crossings` | The nets across every channel mouth, the street and the closed channel end against their tracks, on the final global route. |
| `make hold-trace` | Each hold buffer traced to its endpoint and the clock branches of both ends (`build/LEVEL/hold_trace.txt`). |
| `make port-path PORT=NAME` | One port's worst setup and hold path in the routed block, clock paths expanded, with the reconvergence credit that a timing view cannot carry (`PORT_MODE`, `PORT_CORNER`; `build/LEVEL/port_path.txt`). |
| `make library-revisions` | The hand-off views' worst setup and hold slack at slow and fast with the kit's standard-cell Liberty and with the layout flow platform's copy (`build/LEVEL/library_revisions.txt`); it compares and judges nothing. |
| `make compare-patches` | The ECO patches' removed and added lines against release 3.0's (`PATCHES_FROM=REVISION` for another). |

Continuous integration runs `.ci/run`, which installs what the build needs
and calls `make ci`. It took 278 s in a fresh clone with an empty home
folder at commit 7fb41fe, the flows of the two grades, of `wgc_lp` and of
`wgc8k` and both changes' synthesis and checks running side by side at
four threads each, while a DRC run of sign-off ran on the same machine,
against an aim of 20 minutes (366 s at eccf523 beside a whole sign-off of
`wgc8k`; 229 s at 550b1b0 without `wgc8k`). The whole `make signoff` took 166 minutes (9,932 s) at eight
threads for the five levels in the release 3.0 run, 143 of them in
the five DRC runs. DRC's time varies with the machine: it has taken 25 to
231 minutes a level at eight threads, so allow up to twenty hours for the
five.

Stages are redone when the content of their inputs changes. `build/` holds
every result and is never committed.

## Documents

- [Specification](doc/specification.rst): function, arithmetic, clocks, resets and floorplan.
- [Interface](doc/interface.rst): ports, streams and registers.
- [Design review](doc/design_review.rst): the review findings and what covers them.
- [Integration notes](doc/integration.rst): what the chip must provide.
- [Runs](runs/runs.rst): the run table and the records of the runs.
