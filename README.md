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
the first, and one metal-only change of that:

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

Each level is flat, so its flat timing is the sign-off's own timing.

Both grades carry spare cells for late changes: 51 groups of 15 (inverters,
NAND, NOR, AND-OR, OR-AND, multiplexer, XOR, a buffer, a scan flip-flop and
ties) on a 240 um hexagonal grid, so that every standard cell outside the
capture channels lies within 150 um of a group (*Ilsan-WGC specification*,
Spare cells). After the base layers are made, a small change takes spares
off their ties and wires them in, and only metal masks are made again, as
`wgc_eco2` shows.

![Routed layout of wgc](runs/layout.png)

The L-shaped die with the NW and SE stacks of slot banks, the capture
channels with their routing bands and the capture flip-flops along the
memory pins, the occupancy memory at the inner corner, the spare groups as
small blocks in the otherwise empty rows, and the notch left to the front
end (the release 2.0 layout of `wgc`, commit 0de5a8e; fill and decap cells
not drawn). The layout of `wgc125` is in
[runs/layout_wgc125.png](runs/layout_wgc125.png), the cells that `wgc_eco1`
added, among the register block's rows, in
[runs/wgc_eco1_region.png](runs/wgc_eco1_region.png) (release 1.3), and
the spares that `wgc_eco2` wired in, in green, in
[runs/wgc_eco2_region.png](runs/wgc_eco2_region.png) (release 2.0; group 11,
east of the picture, holds the other two).

## Status

Release 2.0: **`wgc`, `wgc125` and `wgc_eco1` are signed off; `wgc_eco2` is
not**. The release run, one `make signoff` in a clean checkout of commit
0de5a8e with an empty build folder at eight threads, took 131 minutes (7,872 s) and ended
with `SIGNOFF PASS wgc`, `SIGNOFF PASS wgc125`, `SIGNOFF PASS wgc_eco1` and
`SIGNOFF OPEN wgc_eco2`; every own check of the four levels passed, and `make signoff`
exited 2, as it must while a level is not signed off (*Release 2.0*).
`signoff/pending` holds one row: `wgc_eco2`'s `cells_added`, which sign-off
gives as 5, the spare buffers that the change wires in, while its own
placement and base-layer checks find no cell changed. The row's reason
starts with `tool:`, and `make LEVEL=wgc_eco2 check-cells` stands in (0
added, removed, moved or resized, fill included). Tried again after the
release on the same sign-off command (1.6d): the figure is still 5, and
with the five buffers named under `frozen.except` the command answers that
they match no change (*wgc_eco2: metal-only change*, Sign-off's goals).

After the release, the main line changed only the metal-only stage: it
now leaves out spares whose pins held wires shut in (commit 24fabe0), and
its spare assignment no longer depends on the process's string hashing
(aee4e71), which had let it give either of two assignments from the same
inputs. At aee4e71, `make LEVEL=wgc_eco2 eco` in the release build folder
rebuilt the release's patch, DEF and netlist byte for byte, so the release
2.0 figures below stand for it; no whole sign-off was run after the release.
A trial of spare groups in the capture channels is kept apart on the branch
`channel-spares` (see the weaknesses).

Closed in release 2.0:

- Both grades carry 765 spare cells in 51 groups of 15 on a hexagonal grid,
  every standard cell outside the capture channels within 150 um of a group
  (at most 148.5 um), placed by `flow/spares.tcl` after global placement,
  tied, held against every repair, and the 51 spare flip-flops on the scan
  chains (*Spare cells in the base layout*). The own spare check fails a
  layout below the mix, beyond 150 um, with a free spare untied or loaded,
  or with a spare moved since placement.
- The clock tree of both grades has a 0.15 ns skew limit; its routed effect
  is measured (*wgc125: flip-flop clock skew*).
- `wgc_eco1` is rebuilt on the new `wgc` from the same patches, and its
  routing holds every clock net: 0 of 1,172 clock nets differ from the start
  (`make check-wires`, which found 14 on the release 1.3 route). The ECO
  scripts share their steps in `flow/eco_common.tcl`.
- `wgc_eco2` adds the `CONFIG` register in metal only, on the routed
  `wgc_eco1`: 31 spares in six groups, 61 nets rerouted on Metal2 and
  Metal3, no cell added, moved, removed or resized, 0 clock nets and 0
  shapes from Metal4 up changed (*wgc_eco2: metal-only change*). It was
  reviewed before its patches were written (*Ilsan-WGC design review*).
- The review of release 1.3: the record of `wgc_eco1` now says that 44,476
  counts the instances with the 9 memories and 44,467 the standard cells
  alone; the table below gives `clk_reg`'s own slack for each level.

Closed before: `wgc_eco1` (*wgc_eco1: counters per image*), `wgc125` and
the capture flip-flops at their pins (*wgc125: closure*), no overflow in
any global route (*Routing overflow at the channel mouths*), the routed ECO
stage (*Routed ECO stage*), the views and their read-back (*Views
read-back*, *Hand-off views, release 1.1*), bench closure (*Bench
closure*), the extraction tables (*Extraction tables against the metal
stack*) and decap in the fill (*Decap in the fill*).

Open: `wgc_eco2`'s sign-off, on the one pending row above. No limit of the
specification is misstated.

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
  the `clk_core` flip-flops spread 0.289 ns in `wgc` and 0.255 ns in
  `wgc125` at slow (0.155 and 0.227 ns in release 1.3). The builder spends
  the limit on timing, and the spare flip-flops in the sparse corners
  change its clusters; the limit without spares gave 0.175 ns in `wgc`
  (*wgc125: flip-flop clock skew*). No skew target is set, and setup gained.
- The change's patch reuses a routed net on equal random values where its
  cone has more than 16 inputs; a wrong reuse on plain random values was
  caught only by sign-off's equivalence. The patch is proved afterwards,
  not by its derivation.
- The functional change now routes with every clock net held, and keeps
  its new cells off the clock wires on Metal1 and Metal2, so some new cells
  stand farther from the cells they connect to than the placer would put
  them.
- `wgc_eco2` is not signed off: sign-off's `cells_added` counts the 5
  spare buffers that the change wires in, while its placement and base
  layer checks find no change. The item stays open as the command's error
  in `signoff/pending`, and `make LEVEL=wgc_eco2 check-cells` stands in.
- The spare buffers were the only way found to keep the metal-only
  change's long nets within the transition limit; every other spare is
  size 1. The assignment of spares is a seeded local search, not an
  optimum.
- The capture channels hold no spares; their capture flip-flops and
  memory ties stand up to 827 um from a group (release 2.0, `wgc125`).
  A trial on the branch `channel-spares` (3fad7c3) gave each channel three
  groups and met the 150 um reach everywhere (145.4 um in `wgc`), but its
  layouts missed the transition limit at sign-off (0.891 ns in `wgc`,
  0.801 ns in `wgc125`) and lost 0.37 and 0.49 ns of setup, so it is not
  in the flow (*Spare cells in the base layout*, Groups in the capture
  channels).
- The base route keeps no access for a free spare's open pins: in the
  release 2.0 layouts 25 to 33 spares of each level have a pin whose Metal2
  tracks other nets' wires cover, and a metal-only change that takes one
  stops in the router, as the trial's change did. Since commit 24fabe0 the
  metal-only stage finds them first (`scripts/shut_spares.tcl`) and the
  spare assignment leaves them out; on the release 2.0 base the patch is
  unchanged. The integration notes list them for `wgc_eco2`. The same trial showed that the metal-only stage routes a
  taken net again from scratch, so a net with wires on Metal4 in the start
  would change that mask.
- `flow/spares.tcl` sorts cells by kind with its own copy of the scan
  stitch's rules.
- The port-level bench cannot tell a clear one edge late from the right
  edge, since the interface leaves a read's sampling edge free; only the
  bound assertions catch it. Which offsets of the register-reset sweep
  copied the rules is not visible at the ports. No counter is preloaded
  near its wrap. The sparse case's images are checked only as a whole at
  the end of the idle run.
- The counter-clear assertions run in the simulator only, not in the
  sign-off's bench, which must not reach inside the block.
- The specification once counted 512 capture flip-flops; the netlist has
  384 at the banks, since the top 16 bits of a record are never read, and
  the specification now says so.

## Targets and results

Every figure comes from the release 2.0 run, `make signoff` in a clean
checkout of commit 0de5a8e with an empty build folder at eight threads
(131 minutes (7,872 s) for the four levels), unless the row says otherwise. Sign-off's
figures of the four levels are also in `runs/signoff.csv`.

| Target | Requirement | `wgc`, 115 MHz | `wgc125`, 125 MHz | `wgc_eco1`, 115 MHz | `wgc_eco2`, 115 MHz | Source |
|---|---|---|---|---|---|---|
| Core clock setup, functional | 8.695 ns for `wgc`, 8.0 ns for `wgc125`, 0.26 ns uncertainty, grade derates, slack >= 0 at every corner | +1.331 ns (slow; candidate queue write) | +0.993 ns (slow) | +0.969 ns (slow) | +0.807 ns (slow; `clk_reg`, a counter read through a spare multiplexer) | sign-off slack |
| Register clock, its own worst slack | 17.39 ns / 16.0 ns, 0.52 ns uncertainty | setup +1.904 ns (slow), hold +0.108 ns (fast) | setup +1.425 ns, hold +0.096 ns | setup +0.970 ns, hold +0.106 ns | setup +0.807 ns, hold +0.107 ns | sign-off slack, read per clock from its reports (`clock_slack.txt`) |
| Hold, every corner and mode | 0.05 ns uncertainty, slack >= 0 | +0.108 ns (fast, `clk_reg`) | +0.096 ns (fast, `clk_reg`) | +0.106 ns (fast, `clk_reg`) | +0.107 ns (fast, `clk_reg`) | sign-off slack |
| Scan shift | 40 ns, 10 ns budgets each way | setup +26.992 ns (slow), hold +0.108 ns (fast) | setup +27.348 ns, hold +0.097 ns | setup +26.991 ns, hold +0.106 ns | setup +26.991 ns, hold +0.107 ns | sign-off slack |
| Capture flip-flops at the memory pins | each beside its output pin | 392 within 36.2 um of their pins; bank read wires 14.3 to 17.3 um on average, at most 20.5 um, no buffer | 392 within 36.2 um; 14.3 to 17.2 um, at most 20.5 um, no buffer | as `wgc` | as `wgc_eco1` | own placed check and read-path report |
| Transition, capacitance, fanout | 0.8 ns data, 0.35 ns clock, fanout 8 | no pin over; worst data slew 0.754 ns (slow) | no pin over; 0.699 ns | no pin over; 0.754 ns | no pin over; 0.754 ns | sign-off electrical |
| Clock transition on extracted wires | 0.35 ns at slow | 0.263 ns slow, 0.189 ns fast (a memory branch buffer input) | 0.273 ns slow, 0.197 ns fast | 0.263 ns slow, 0.189 ns fast | 0.263 ns slow, 0.189 ns fast | own clock report, on the views' SPEF |
| Clock | built tree, sharp edges, port registers near the mean | register clock slew 103.2 ps at typical (limit 150), port skew 0.147 ns at slow | 102.7 ps, port skew 0.086 ns | 104.4 ps, port skew 0.120 ns | 104.4 ps, port skew 0.120 ns | sign-off clocks |
| Flip-flop skew and memory clock lead | skew as small as the tree gives; memories early | clk_core flip-flops 0.289 ns slow, 0.156 ns fast; clk_reg 0.025 / 0.009 ns; memories lead by 1.288 ns slow, 0.493 ns fast on average | 0.255 / 0.111 ns; 0.051 / 0.023 ns; 1.355 / 0.495 ns | 0.276 / 0.156 ns; 0.046 / 0.016 ns; 1.293 / 0.494 ns | 0.276 / 0.156 ns; 0.045 / 0.015 ns; 1.293 / 0.494 ns | own clock report, on the views' SPEF |
| Clock insertion, clk_core flip-flops | reported for the chip's tree | 1.926 to 2.215 ns slow, 0.769 to 0.925 ns fast; memory pins 0.610 to 0.868 / 0.245 to 0.410 ns | 2.053 to 2.308 ns slow, 0.823 to 0.934 ns fast; memory pins 0.604 to 0.868 / 0.241 to 0.410 ns | 1.939 to 2.215 ns slow, 0.769 to 0.925 ns fast; memory pins as `wgc` | as `wgc_eco1` | own clock report, on the views' SPEF |
| Clock trunks | Metal4 and Metal5, double width and spacing, no exception | 245 trunk nets, all on Metal4 and Metal5, stubs at 558 pins (647.8 um), 5 via patches | 253 trunk nets, stubs at 581 pins (678.1 um), 2 via patches | as `wgc` | as `wgc` | own clock report |
| Grade | only tightens the kit | 39 values: 33 tighten, 6 equal the memories' own limits (shared by all levels) | same | same | same | grade comparison |
| Routing overflow before detailed routing | none | none (final global route, ECO) | none | none (both rounds of the incremental route) | none (its incremental route) | own overflow check |
| DRC with the extra rules, LVS, antennas | no error | pass (862 KLayout rules, 1,536 s), LVS, antennas | pass (1,509 s), LVS, antennas | pass (1,891 s), LVS, antennas | pass (1,942 s), LVS, antennas | sign-off |
| Static IR drop | 3% per rail | 0.079% VDD (0.95 mV), 0.075% VSS | 0.101% VDD (1.21 mV), 0.099% VSS | 0.079% VDD (0.95 mV), 0.075% VSS | the same | sign-off ir |
| Power on the workload | reported, at the grade's clock | 55.76 mW at typical, 0.092 mW of it leakage | 59.38 mW, 0.092 mW leakage | 55.79 mW, 0.092 mW leakage | 55.79 mW, 0.092 mW leakage | sign-off power |
| Decap | in the fill where it fits, or a reason | 3.485 nF at typical, 3.318 nF at slow | 3.498 nF, 3.330 nF | 3.473 nF, 3.306 nF | the same | own decap report |
| Sustained rate | at most 10 cycles a segment at 5 candidates (2 lanes) | 10.00 cycles a segment at 4.72 candidates a segment | 10.00 at 4.72 | 10.00 at 4.72, patched bench | 10.00 at 4.72, patched bench | sign-off bench, locked bench of release 1.1 |
| Coverage | 90% lines and branches | 99.87% lines, 99.42% branches | same | 99.87% lines, 99.42% branches, patched bench | 99.87% lines, 99.42% branches, patched bench | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 100% (20 of 20) | 90%, 100% | 90% (27 of 30), 100% (20 of 20), patched bench | 93% (28 of 30), 100% (20 of 20), patched bench | sign-off mutants |
| Equivalence | netlist equal to the RTL | pass; placed netlist proved equal to the RTL, routed netlists to the placed one | same | pass; routed netlist equal to `wgc`'s but for the counters and the `VERSION` read (own masked proof) | pass; routed netlist equal to `wgc_eco1`'s but for the `CONFIG` and `VERSION` reads (own masked proof) | sign-off equiv and rtl, own netlist proofs |
| Utilization | 50% to 60% of the L | 57.0% after placement | 56.9% | 57.6% of the routed layout without fill | the same | own floorplan check |
| Die | L, 1.5:1, notch 40% x 45%, at most 4,575,200 um2 bounding box | 2,619.84 x 1,746.36 um, box 4,575,184 um2 | same | same | same | sign-off goals |
| Size | about 33,000 instances | 44,079 synthesized, 56,163 placed and routed before fill | 44,125 synthesized, 55,916 placed | 44,467 synthesized from the patched RTL, 56,641 placed and routed before fill | 44,465 synthesized from the twice-patched RTL, 56,641 as `wgc_eco1` | sign-off size and placement |
| Spare cells | the planned mix in every group, every standard cell within 150 um of a group outside the channels | 765 in 51 groups of 15; within 147.6 um; all unchanged from placement, tied | same groups; within 148.5 um | the same 765, all free and tied; within 148.5 um | 36 used (31 gates and 5 ties), the rest free and tied; every group's mix in place | own spare check |
| Scan chains | eight, every flip-flop | 8 chains of 933 to 934 flip-flops, the 51 spare flip-flops among them; every flip-flop sampled at every one of 2,930 shifts, 0 errors | same | same chains; 2,930 shifts on the changed netlist, 0 errors | same chains; 2,930 shifts, 0 errors | own scan checks |
| Four-state check | no control output unknown after reset | passes on the RTL and the routed netlist | same | same | same | own four-state check |
| Views | read back by the tools that use them | abstract, pin order, GDS, SPEF, five Liberty views and six plain SDC files pass; routed netlists proved equal to the placed one | same | same, and the abstract and pin order byte-equal to `wgc`'s | same, and the abstract and pin order byte-equal to `wgc`'s | own view read-back |
| Hand-off constraints | stand alone, same slack as the project's | every endpoint equal to 1 fs in both modes at three corners | same | same | same | own SDC read-back |
| Hand-off parasitics | the corners that sign-off timed | 641.460 / 572.732 / 504.004 pF at slow / typical / fast | 598.312 / 534.207 / 470.102 pF | 652.980 / 583.018 / 513.056 pF | 653.988 / 583.918 / 513.848 pF | own SPEF read-back, sign-off parasitics |
| Extraction table | consistent with the metal stack | platform's table within 13% below to 15% above Sakurai and Tamaru on minimum Metal2 and Metal4 wires (commit b710c59) | same table | same table | same table | `make extraction-tables` |
| Change: database kept | ports, pins, pin order, outline, placement and clock tree of the start; for `wgc_eco2` also the base layers and every layer from Metal4 up | | | kept (start `wgc`'s routed database) | kept, base layers and Metal4, Via4, Metal5, TopVia1 and TopMetal1 too (start `wgc_eco1`'s routed database) | sign-off frozen |
| Change: cells | `wgc_eco1`: none moved or resized, removed cells listed, at most 685 added; `wgc_eco2`: none added, removed, moved or resized, at most 61 nets rerouted | | | 0 moved, 0 resized, 46 removed (listed), 524 added; 1,179 nets rerouted | 0 removed, moved or resized; 61 nets rerouted; sign-off's `cells_added` 5, the wired-in spare buffers (open, see Status), own check 0 added | sign-off goals; own cell check |
| Change: clock wires | no clock net rewired | | | 0 of 1,172 clock nets differ | 0 clock nets differ; 0 shapes from Metal4 up | own wire comparison (`check-wires`) |
| Change: counter clear | counters 0 after each start, no count in the cycle of the clear | | | 154 starts over the 12 bench runs, no assertion failed | 155 starts, no assertion failed | own assertions (`start-check`) |

## Building

You need the IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`), OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Verilator, KLayout, ImageMagick (for the picture), Python 3 and Tcl, the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), and the sign-off command `signoff`,
which is the project's sign-off. Only its verdict SIGNOFF PASS signs the
design off.

Every target but `ci`, `signoff` and `cases` builds one level: `wgc` by
default, `wgc125` with `LEVEL=wgc125`, or a change with `LEVEL=wgc_eco1` or
`LEVEL=wgc_eco2`. A level's results are in `build/LEVEL/`; the grade's
timing bounds from the kit are shared in `build/grade/`. For a change,
`make eco` builds its base through the routed database first (`wgc` for
`wgc_eco1`, and `wgc_eco1` for `wgc_eco2`), and the placement and routing
targets of a grade do not apply.

| Command | Result |
|---|---|
| `make ci` | The test command: model checks and the generated files, the four-state check, lock, design, bench, coverage and mutants of `wgc`, lock, design and bench of `wgc125`, each grade's flow through placement with its floorplan and scan checks, equivalence of the placed netlist with the RTL, and the early sign-off, and for `wgc_eco1` and `wgc_eco2` the patched copy's lock, design and bench and the early sign-off of its synthesized netlist. |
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
| `make signoff` | For `wgc`, `wgc125`, `wgc_eco1` and `wgc_eco2` in turn: the whole build from synthesis (each change from the database of its base, which it builds), the whole sign-off with `--record`, each clock's own worst slack from its reports (`clock_slack.txt`), and every own check. It fails unless every verdict is SIGNOFF PASS and every own check passes. `make signoff-level LEVEL=...` does one level. |
| `make cases` | The test cases, regenerated from the reference model. |

Continuous integration runs `.ci/run`, which installs what the build needs
and calls `make ci`. It took 233 s in a fresh clone with an empty home
folder at commit 9ebc3df, the two grades' flows and both changes'
synthesis and checks running side by side at four threads each (227 s at
release 1.3 with one change), against an aim of 20 minutes. The whole
`make signoff` took 131 minutes at eight threads for the four levels in the
release 2.0 run, 115 of them in the four DRC runs. DRC's time varies with
the machine: it has taken 25 to 231 minutes a level at eight threads, so
allow up to fifteen hours for the four.

Stages are redone when the content of their inputs changes. `build/` holds
every result and is never committed.

## Documents

- [Specification](doc/specification.rst): function, arithmetic, clocks, resets and floorplan.
- [Interface](doc/interface.rst): ports, streams and registers.
- [Design review](doc/design_review.rst): the review findings and what covers them.
- [Integration notes](doc/integration.rst): what the chip must provide.
- [Runs](runs/runs.rst): the run table and the records of the runs.
