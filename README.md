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
  constraints, outline, macro placement, pins and pin order, and an
  abstract that differs only in antenna figures. Synthesis gates the
  clocks of 5,781 of its 7,439 register bits, and its own settings recover
  the slack that `wgc` kept. It uses 32.35 mW on the workload against
  56.16 mW, and 822,535 um2 of standard cells against 932,787 um2, and
  leaves every free spare pin reachable for a metal-only change (*wgc_lp:
  power and area recovered at 115 MHz*). It is for chips whose power budget is tight. Its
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
  `derivative/wgc8k`, applied after those of `wgc_eco2`.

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
bands, the strip kept free of cells west of the occupancy memory, and the
notch left to the front end (the layout of `wgc` from commit d5780a6; fill
and decap cells not drawn). The layout of `wgc125`, with the corridor kept
free of cells west of the SE mouths as well, is in
[runs/layout_wgc125.png](runs/layout_wgc125.png) (commit 8085caf). The
cells that `wgc_eco1` added, among the register block's rows, are in
[runs/wgc_eco1_region.png](runs/wgc_eco1_region.png), the spares that
`wgc_eco2` wired in, in green, in
[runs/wgc_eco2_region.png](runs/wgc_eco2_region.png) (36 spares in groups
01, 09, 10, 11, 17, 18 and 26), the layout of `wgc_lp` in
[runs/layout_wgc_lp.png](runs/layout_wgc_lp.png), and that of `wgc8k`,
with its SE banks as two pairs side by side and the street between them,
in [runs/layout_wgc8k.png](runs/layout_wgc8k.png), all from the layouts of
commit d5780a6 (`wgc8k`'s with the touch-up of commit 1e48ca1).

## Status

**Every level passes the sign-off command, and every own check passes.**
`signoff/pending` is empty.

The two own checks that `wgc8k`'s layout of commit d5780a6 missed are
mended by a touch-up stage on its routed database, after the routed ECO
(`flow/eco_touchup.tcl`, commits c631bf6 and 1e48ca1; *wgc8k: touch-up
after the routed ECO*):

- The clock report had found a wrong-way jog of Metal5 at the layer's
  0.2 um on the trunk `clknet_10_9__f_clk_core`, where the trunk rule asks
  for 0.4 um. The touch-up finds a trunk's pieces under the rule's width
  as the clock report counts them, puts an obstruction on each, and routes
  the trunk again with the nets round it. Rerouting alone gave the same
  jog; with the obstructions the trunk came clean in the fourth round, and
  now changes track through Metal4 at double width.
- The slow shift-mode Liberty view had missed `s_axi_rvalid`'s hold budget
  by 0.001 ns, since a view cannot carry the reconvergence credit (0.222 ns)
  that the block's own timing gives the clock path that the port's
  flip-flop shares with the reference flip-flop. The touch-up times
  `s_axi_rvalid`, `s_axi_bresp[1]` and `s_axi_bresp[0]`, the three outputs
  closest to their budget in that view, without that credit, and puts the
  smallest delay cell that reaches the ECO's 0.05 ns hold margin in place
  of each one's port buffer. Every view now meets every budget; the
  closest output is `s_axi_bvalid`, at +0.050 ns in the slow shift view.

`wgc8k` was signed off again on the touched-up layout at commit 1e48ca1:
`SIGNOFF PASS`, +0.516 ns of setup at slow and +0.115 ns of hold at fast,
as before, and every own check passes. Rebuilt at aeab9ed, whose change to
the stage is a comment, the layout is byte-equal. Only `wgc8k` runs the
touch-up, so the other levels keep their layouts and their sign-off of the
last round.

That round (*Scan-out gates*) mended an unknown scan output after reset at
its cause: each chain now reaches its port through an AND gate on
`scan_mode`, so `scan_out` reads 0 outside scan mode, as in the RTL, and
the four-state check looks at all eight scan outputs. Every level was laid
out again from commit d5780a6; `wgc125` keeps cells off a corridor 20 um
wide west of its SE mouths (commit 8085caf), where its global route had
overflowed. `wgc_eco1` was made again as the functional change on the new
database of `wgc`, and `wgc_eco2` in metal only on that of `wgc_eco1`.
Each of those layouts had one whole sign-off run with `--record` and its
own checks (`make signoff-level`), one level at a time, and each ended with
`SIGNOFF PASS`: `wgc` at commit 4022a86, the others at e1d9f4e; every
level's own checks were run again at 295ca4c, after two of them were made
stricter.

No release run (`make signoff` from a clean checkout) was made of these
layouts.

Earlier releases, what each closed, and the runs behind them are in the
run records (*Band after blank stretches*, *Release 3.0* and before,
*wgc8k: first full pass*).

No limit of the specification is misstated.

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
  those that sign-off picks in its own session. The flow and the views'
  check each pick their own reference register too: at `scan_in[0]` of
  `wgc` (2e5d60a) the views read 0.058 ns less hold slack than the routed
  ECO, and missed the port's budget by 0.004 ns. The ECO of `wgc` now holds
  the budgeted input ports to 0.12 ns, the main flow's hold margin; the
  other levels' ECOs do not, and rely on their views' check. `wgc8k`'s
  touch-up puts delay cells on three outputs that its views of the layout
  of d5780a6 read closest to their budget (*wgc8k: touch-up after the
  routed ECO*). The list is taken from that view check, not derived, and
  the touch-up judges it in the functional session only, without
  reconvergence credit; the shift views are judged by the view check
  afterwards.
- The touch-up routed `wgc8k`'s narrow trunk clean in its fourth round,
  with an obstruction on each narrow piece that the router drew, in boxes
  that grow each round; nothing bounds the rounds that another layout
  would need (the stage fails after six). The other levels do not run it,
  and rely on their clock reports, which find no trunk under its width.
- A direct equivalence proof of the routed netlist against the RTL stays
  undecided after 20 minutes, so it is proved through the placed netlist.
- No equivalence proof covers the scan outputs: the proofs hold `scan_mode`
  and `scan_en` at 0 and leave `scan_out` out. The scan-out gates are
  checked by the scan structure check (on the placed layout of a grade, the
  routed one of a change), the shift simulation and the four-state check of
  the routed netlist.
- The 0.15 ns skew limit of the clock tree did not narrow the routed skew:
  the `clk_core` flip-flops spread 0.282 ns in `wgc` (layout of d5780a6)
  and 0.284 ns in `wgc125` (8085caf) at slow (0.233 and 0.174 ns in the
  layouts before, 0.155 and 0.227 ns in release 1.3). The builder spends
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
- The functional change's repair aims at 0.6 ns of setup, a margin taken
  from one path of the layout of 8de0c90 (the flow read 0.218 ns more
  than sign-off there, and the kit's Liberty 0.306 ns less than the
  platform's); it is not derived for other paths. On that base it took
  the change from +0.501 to +1.209 ns in the flow. On the base of d5780a6
  the patch read +0.404 ns before repair and +1.284 ns after its three
  rounds, the last of which left two data pins above 85% of the slew
  limit (sign-off reads 0.751 ns against 0.8 ns at one of them). The change may not size or move the base's cells, so its repair can work on
  its own cells only.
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
- The base route of the four levels on `wgc`'s outline keeps no access
  for a free spare's open pins (only `wgc_lp`'s does): 36 spares of `wgc`
  and of `wgc_eco1`, 37 of `wgc_eco2` and 42 of `wgc125` have a pin whose
  Metal2 tracks other nets' wires cover (layouts of d5780a6 and 8085caf). The metal-only stage finds them
  first (`scripts/shut_spares.tcl`) and its assignment leaves them out;
  the integration notes list those of `wgc_eco2` for the next change.
- A changed net's kept wiring from Metal4 up can become a stub of the
  net (12.2 um of Metal4 on `eco1_00693_` in the release 2.2 `wgc_eco2`). Its first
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
- `wgc_lp` has 1,035 hold buffers against 404 in `wgc`, most of them on
  scan data inputs between registers behind different clock gates
  (`make hold-trace`, layouts of d5780a6): its location-only scan order
  crosses between clock branches in 4,344 of 7,464 links, and 510 of its
  hold-buffered endpoints lie between two gated branches. The chain order by branch is
  used in `wgc8k` only (*wgc8k: first full pass*, Hold buffers). Its tree
  is later (2.84 to 3.18 ns at the flip-flops, slow) and spreads
  0.332 ns, and its views' port timing moves with it (*Ilsan-WGC
  integration notes*, Low-power drop-in wgc_lp).
- Sign-off's power counts a Liberty group without a condition in full
  beside the state-dependent groups of the same pin, where the layout tool
  counts it as a default; on the flip-flops' clock pins that is 5.1 mW of
  `wgc_lp`'s 32.35 mW (6.0 mW in all). The goals are judged on sign-off's figure; the power
  report gives both counts and reconciles them within 0.3%.
- Synthesis, the hand-off views and the own timing checks read the kit's
  standard-cell Liberty (header revision 0.1.4); the layout steps and
  sign-off read the layout flow platform's copy (revision 0.1.3), whose
  tables and pin capacitances differ. Every level was closed on 0.1.3. On
  0.1.4 the views of the layouts of d5780a6, 8085caf and `wgc8k`'s
  touch-up (1e48ca1, the same figures as before it) read 0.18 to
  0.33 ns less setup slack at slow and 0.011 to 0.033 ns less hold slack
  at fast; every level keeps positive slack on both, the least on 0.1.4
  being +0.100 ns (`wgc_lp`) and +0.203 ns (`wgc8k`) at slow (`make
  library-revisions`, *Standard-cell Liberty revisions*). No level was
  signed off on 0.1.4.
- The specification once counted 512 capture flip-flops; the netlist has
  384 at the banks, since the top 16 bits of a record are never read, and
  the specification now says so.
- The band's blank test (`make blank-check`, 14.6 million idle cycles,
  29.2 million at 8,192 pixels) is not among sign-off's twelve bench runs,
  so sign-off's bench never reaches the band's expiry: a mutant holding
  the expiry at 0 would survive sign-off's mutants, though the blank test
  fails the RTL without the expiry. The model cannot decide a blank stretch within 256 cycles of
  the expiry, and no case has one.
- The band relies on the front end's pace (*Ilsan-WGC specification*,
  Input order): a point held back for more than 32 strips' scan could
  arrive after the band has emptied and be checked against nothing.
- The 8,192-pixel `core_reset` run sweeps 5-cycle core resets only, not the
  4-cycle minimum, and takes 89,944 of its 100,000-cycle watchdog.
- Only `wgc` and `wgc125` keep cells off the strip west of the occupancy
  memory, and only `wgc125` off the corridor west of the SE mouths; the
  other levels route without overflow without them. The strip's width
  (80 um) was found by three trials at global route and the corridor's
  (20 um) by one, as in `wgc8k`'s corridor beside the NW mouths; neither is
  derived, and a level that overflows there again needs them widened or
  given.
- `wgc_lp`'s standard-cell area is 822,535 um2 against its 828,800 um2
  goal, 7,434 um2 more than at release 3.0, and its synthesis gives 31,960
  cells against 30,991; why synthesis added cells beyond the band's 21
  flip-flops and their incrementer was not looked into.

## Targets and results

Every figure comes from the layouts of commit d5780a6 (run gate-1;
`wgc125`'s of commit 8085caf, run gate-2), each level's whole sign-off with
`--record` (run gate sign-off, *Scan-out gates*) and its own checks as run
again at commit 295ca4c, unless the row says otherwise.
Sign-off's figures of every level are also in `runs/signoff.csv`.

| Target | Requirement | `wgc`, 115 MHz | `wgc125`, 125 MHz | `wgc_eco1`, 115 MHz | `wgc_eco2`, 115 MHz | `wgc_lp`, 115 MHz | Source |
|---|---|---|---|---|---|---|---|
| Core clock setup, functional | 8.695 ns for `wgc`, 8.0 ns for `wgc125`, 0.26 ns uncertainty, grade derates, slack >= 0 at every corner | +1.203 ns (slow; a query write pointer into a storage register) | +0.703 ns (slow; bank 3's capture flip-flop into its filter mask) | +1.126 ns (slow; the query's candidate count into a counter register) | +1.073 ns (slow; `clk_reg`, the query's candidate count read through a spare multiplexer) | +0.420 ns (slow; a fitter join candidate register into its queue count) | sign-off slack |
| Register clock, its own worst slack | 17.39 ns / 16.0 ns, 0.52 ns uncertainty | setup +2.250 ns (slow), hold +0.142 ns (fast) | setup +1.492 ns, hold +0.101 ns | setup +1.354 ns, hold +0.144 ns | setup +1.073 ns, hold +0.144 ns | setup +0.654 ns (slow), hold +0.144 ns (fast) | sign-off slack, read per clock from its reports (`clock_slack.txt`) |
| Hold, every corner and mode | 0.05 ns uncertainty, slack >= 0 | +0.131 ns (fast) | +0.101 ns (fast) | +0.129 ns (fast) | as `wgc_eco1` | +0.122 ns (fast) | sign-off slack |
| Scan shift | 40 ns, 10 ns budgets each way | setup +26.398 ns (slow), hold +0.131 ns (fast) | setup +26.656 ns, hold +0.102 ns | setup +26.396 ns, hold +0.129 ns | setup +26.395 ns, hold +0.129 ns | setup +26.565 ns (slow), hold +0.122 ns (fast) | sign-off slack |
| Capture flip-flops at the memory pins | each beside its output pin | 392 within 36.2 um of their pins; bank read wires 14.3 to 17.9 um on average, at most 32.0 um (bit 10 of bank 3), no buffer | 392 within 36.2 um; 14.3 to 18.0 um, at most 31.6 um, no buffer | as `wgc` | as `wgc_eco1` | 392 within 36.2 um; 14.4 to 18.0 um, at most 32.6 um, no buffer | own placed check and read-path report |
| Transition, capacitance, fanout | 0.8 ns data, 0.35 ns clock, fanout 8 | no pin over; worst data slew 0.719 ns (slow, a query filter candidate flip-flop's data input) | no pin over; 0.712 ns | no pin over; 0.751 ns (an input of a cell of the change) | no pin over; 0.775 ns (a spare multiplexer input of the change) | no pin over; 0.729 ns (a setup repair buffer input) | sign-off electrical |
| Clock transition on extracted wires | 0.35 ns at slow | 0.316 ns slow, 0.227 ns fast (a memory branch buffer input) | 0.296 ns slow, 0.210 ns fast | as `wgc` | as `wgc_eco1` | 0.337 ns slow, 0.245 ns fast | own clock report, on the views' SPEF |
| Clock | built tree, sharp edges, port registers near the mean | register clock slew 100.5 ps at typical (limit 150), port skew 0.170 ns at slow | 92.0 ps, port skew 0.079 ns | 100.5 ps, port skew 0.168 ns | as `wgc_eco1` | 105.7 ps, port skew 0.095 ns | sign-off clocks |
| Flip-flop skew and memory clock lead | skew as small as the tree gives; memories early | clk_core flip-flops 0.282 ns slow, 0.121 ns fast; clk_reg 0.076 / 0.033 ns; memories lead by 1.245 ns slow, 0.470 ns fast on average | 0.284 / 0.082 ns; 0.100 / 0.036 ns; 1.235 / 0.473 ns | 0.282 / 0.121 ns; 0.083 / 0.035 ns; 1.247 / 0.470 ns | 0.282 / 0.121 ns; 0.083 / 0.035 ns; 1.247 / 0.471 ns | 0.332 / 0.118 ns; 0.089 / 0.032 ns; 2.148 / 0.725 ns | own clock report, on the views' SPEF |
| Clock insertion, clk_core flip-flops | reported for the chip's tree | 2.007 to 2.289 ns slow, 0.818 to 0.939 ns fast; memory pins 0.630 to 0.911 / 0.251 to 0.433 ns | 1.964 to 2.248 ns slow, 0.818 to 0.900 ns fast; memory pins 0.618 to 0.876 / 0.252 to 0.418 ns | as `wgc` (0.819 ns at the earliest at fast) | as `wgc_eco1` | 2.844 to 3.176 ns slow, 1.045 to 1.162 ns fast (behind 750 clock gates); memory pins 0.620 to 0.940 ns slow | own clock report, on the views' SPEF |
| Clock trunks | Metal4 and Metal5, double width and spacing, no exception | 245 trunk nets, all on Metal4 and Metal5, stubs at 509 pins (644.6 um), 3 via patches | 260 trunk nets, stubs at 562 pins (703.7 um), 1 via patch | as `wgc` | as `wgc` | 1,029 trunk nets, stubs at 1,880 pins (2,064.9 um), 3 via patches | own clock report |
| Grade | only tightens the kit | 39 values: 33 tighten, 6 equal the memories' own limits (shared by all levels) | same | same | same | same | grade comparison |
| Routing overflow before detailed routing | none | none (final global route, ECO) | none (final global route, ECO), with the corridor west of the SE mouths | none (all three rounds of the incremental route) | none (its incremental route) | none (final global route, ECO) | own overflow check |
| DRC with the extra rules, LVS, antennas | no error | pass (862 KLayout rules, 2,188 s), LVS, antennas | pass (2,105 s), LVS, antennas | pass (2,524 s), LVS, antennas | pass (2,240 s), LVS, antennas | pass (1,759 s), LVS, antennas | sign-off |
| Static IR drop | 3% per rail | 0.106% VDD (1.27 mV), 0.089% VSS | 0.111% VDD (1.33 mV), 0.073% VSS | as `wgc` | as `wgc_eco1` | 0.063% VDD (0.75 mV), 0.112% VSS | sign-off ir |
| Power on the workload | reported, at the grade's clock; `wgc_lp` at most 50.7 mW | 56.16 mW at typical, 0.090 mW of it leakage | 61.47 mW | 56.21 mW | as `wgc_eco1` | **32.35 mW** (goal 50.7 mW), 0.097 mW of it leakage; 26.25 mW by the own power report | sign-off power |
| Standard-cell area | reported; `wgc_lp` at most 828,800 um2 | 932,787 um2 | 920,447 um2 | 937,011 um2 | as `wgc_eco1` | **822,535 um2** | sign-off placement and goals |
| Free spares reachable | `wgc_lp`: no free spare pin shut in by other nets' Metal2 | 36 spares shut in | 42 | as `wgc` (the same 36) | 37 | 0 | `scripts/shut_spares.tcl`; `make check-spare-access` for `wgc_lp` |
| Decap | in the fill where it fits, or a reason | 3.370 nF at typical, 3.208 nF at slow | 3.398 nF, 3.234 nF | 3.357 nF, 3.196 nF | as `wgc_eco1` | 3.768 nF, 3.587 nF | own decap report |
| Sustained rate | at most 10 cycles a segment at 5 candidates (2 lanes) | 10.00 cycles a segment at 4.72 candidates a segment | 10.00 at 4.72 | 10.00 at 4.72, patched bench | 10.00 at 4.72, patched bench | 10.00 at 4.72 | sign-off bench, locked bench of release 1.1 |
| Band after blank stretches | strips after any blank stretch checked | 127, 255 and 63 blank strips pass (14.6 million cycles) | same RTL | passes, patched bench | passes, patched bench | same RTL | `make blank-check` (run for *Band after blank stretches*; the RTL has not changed since) |
| Coverage | 90% lines and branches | 99.87% lines, 99.43% branches | same | 99.87% lines, 99.43% branches, patched bench | 99.87% lines, 99.43% branches, patched bench | same as `wgc` | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 100% (20 of 20) | 90%, 100% | 90% (27 of 30), 100% (20 of 20), patched bench | 93% (28 of 30), 100% (20 of 20), patched bench | 90%, 100% | sign-off mutants |
| Equivalence | netlist equal to the RTL | pass; placed netlist proved equal to the RTL, routed netlists to the placed one | same | pass; routed netlist equal to `wgc`'s but for the counters and the `VERSION` read (own masked proof) | pass; routed netlist equal to `wgc_eco1`'s but for the `CONFIG` and `VERSION` reads (own masked proof) | pass, as `wgc` | sign-off equiv and rtl, own netlist proofs |
| Utilization | 50% to 60% of the L | 57.1% after placement | 57.1% | 58.2% of the routed layout without fill | the same | 54.6% after placement | own floorplan check |
| Die | L, 1.5:1, notch 40% x 45%, at most 4,575,200 um2 bounding box | 2,619.84 x 1,746.36 um, box 4,575,184 um2 | same | same | same | same as `wgc` | sign-off goals |
| Size | about 33,000 instances | 44,011 synthesized, 58,144 placed and routed before fill | 43,820 synthesized, 56,386 placed | 44,350 synthesized from the patched RTL, 58,651 placed and routed before fill | 44,684 synthesized from the twice-patched RTL, 58,651 as `wgc_eco1` | 31,960 synthesized, 43,500 placed and routed before fill | sign-off size and placement |
| Spare cells | the planned mix in every group, every standard cell within 150 um of a group | 945 in 63 groups of 15 (12 in the channels); within 148.7 um, channel cells 130.5 um; all unchanged from placement and tied | same groups; within 146.6 um, channel cells 131.0 um | the same 945, all free and tied; within 148.7 um, channel cells 130.5 um | 36 used (30 gates and 6 tie cells, in groups 01, 09, 10, 11, 17, 18 and 26), the rest free and tied; every group's mix in place; within 148.7 um, channel cells 130.5 um | the same 945 in 63 groups; within 142.3 um, channel cells 130.1 um | own spare check |
| Scan chains | eight, every flip-flop | 8 chains of 937 to 938 flip-flops, the 63 spare flip-flops among them; every flip-flop sampled at every one of 2,942 shifts, 0 errors | same | same chains; 2,942 shifts on the changed netlist, 0 errors | same chains; 2,942 shifts, 0 errors | same chains; 2,942 shifts, 0 errors, 749 clock gates opened by `scan_en` and the divider gate by `scan_mode` | own scan checks |
| Four-state check | no control output unknown after reset | passes on the RTL and the routed netlist: no control output unknown, every `scan_out` 0 outside scan mode | as `wgc` | as `wgc` | as `wgc` | as `wgc` | own four-state check |
| Views | read back by the tools that use them | abstract, pin order, GDS, SPEF, five Liberty views and six plain SDC files pass; routed netlists proved equal to the placed one | same | abstract, pin order, GDS, SPEF, five Liberty views and six plain SDC files pass, the slow functional Liberty view with 0.820 ns to spare on its minimum period (kit's Liberty); the abstract and pin order byte-equal to `wgc`'s | as `wgc_eco1` | same as `wgc`, the pin order byte-equal to `wgc`'s and the abstract equal but for 1,880 antenna lines | own view read-back |
| Hand-off constraints | stand alone, same slack as the project's | every endpoint equal in both modes at three corners | same | same; the slow functional files read +0.815 ns of setup on the kit's Liberty | same; the slow functional files read +0.742 ns of setup on the kit's Liberty | same | own SDC read-back |
| Hand-off parasitics | the corners that sign-off timed | 632.1 / 564.4 / 496.7 pF at slow / typical / fast | 625.1 / 558.1 / 491.1 pF | 650.4 / 580.7 / 511.0 pF | 651.4 / 581.6 / 511.8 pF | 519.5 / 463.8 / 408.2 pF | own SPEF read-back, sign-off parasitics |
| Extraction table | consistent with the metal stack | platform's table within 13% below to 15% above Sakurai and Tamaru on minimum Metal2 and Metal4 wires (commit b710c59) | same table | same table | same table | same table | `make extraction-tables` |
| Change: database kept | ports, pins, pin order, outline, placement and clock tree of the start; for `wgc_eco2` also the base layers and every layer from Metal4 up |  |  | kept (start `wgc`'s routed database) | kept, base layers and Metal4, Via4, Metal5, TopVia1 and TopMetal1 too (start `wgc_eco1`'s routed database) |  | sign-off frozen |
| Change: cells | `wgc_eco1`: none moved or resized, removed cells listed, at most 628 added; `wgc_eco2`: none added, removed, moved or resized, at most 62 nets rerouted |  |  | 0 moved, 0 resized, 42 removed (listed), 549 added; 1,187 nets rerouted | 0 added, removed, moved or resized; 62 nets rerouted |  | sign-off goals; own cell check |
| Change: clock wires | no clock net rewired |  |  | 0 of the clock nets differ | 0 clock nets differ; 0 shapes from Metal4 up |  | own wire comparison (`check-wires`) |
| Change: counter clear | counters 0 after each start, no count in the cycle of the clear |  |  | 154 starts over the 12 bench runs, no assertion failed | 155 starts, no assertion failed |  | own assertions (`start-check`) |

### wgc8k

The figures come from `wgc8k`'s layout of commit d5780a6 with the touch-up
of commit 1e48ca1, and its whole sign-off and own checks at 1e48ca1 (run
touch-up sign-off, *wgc8k: touch-up after the routed ECO*). The targets are
those of `wgc` (*wgc8k: first full pass*).

| Target | Requirement | `wgc8k`, 115 MHz | Source |
|---|---|---|---|
| Core clock setup, functional | 8.695 ns, 0.26 ns uncertainty, grade derates, slack >= 0 | +0.516 ns (slow; a bucket-writer step register into its RAM address); `clk_reg` +0.865 ns | sign-off slack |
| Hold, every corner and mode | slack >= 0 | +0.115 ns (fast) | sign-off slack |
| Scan shift | 40 ns | setup +26.864 ns (slow), hold +0.115 ns (fast) | sign-off slack |
| Placed timing before routing | within about 5% of the period at slow | -0.017 ns (memory reads on ideal clocks) | flow, placement report |
| Memory clock lead | at least 0.6 ns at slow, late at the memory against early at the capture flip-flop | 1.60 to 1.74 ns | flow, after the tree |
| Capture to filter (review D2) | closes without a register stage | 3.1 ns to spare from the far end of the east SE pair, 2.2 mm of wire; the least, 2.9 ns, from bank 1 | flow, at global route |
| Mouths and street (review D1) | within their tracks, nothing through the closed end | mouths 150 to 185 of 337, street 195 of 242, closed end 0 | own crossing check |
| West pins (review D3) | at most 4.39 um | 4.01 um | own floorplan check |
| Clock | built tree, port registers near the mean | insertion 2.94 to 3.32 ns at slow, skew 0.380 ns, port skew 0.123 ns | sign-off clocks, own clock report |
| Clock trunks | double width and spacing, no exception | 1,054 trunk nets, all at double width on Metal4 and Metal5; stubs at 1,919 pins (2,169.5 um), 4 via patches | own clock report |
| Views | read back | abstract, pin order, GDS, SPEF, constraints and all five Liberty views pass; the closest port is `s_axi_bvalid`, +0.050 ns of hold through the slow shift view; the slow functional view meets its period with 0.200 ns | own view read-back |
| Routing overflow before detailed routing | none | none (final global route, ECO) | own overflow check |
| Static IR drop | 3% per rail | 0.048% VDD (0.58 mV), 0.074% VSS | sign-off ir |
| DRC, LVS, antennas | no error | pass (862 KLayout rules, 2,143 s), LVS, antennas | sign-off |
| Sustained rate | at most 10 cycles a segment | 10.00 at 4.72 candidates | sign-off bench, 8,192-pixel bench |
| Band after blank stretches | strips after any blank stretch checked | 127, 255 and 63 blank strips pass (29.2 million cycles) | `make LEVEL=wgc8k blank-check` (run for *Band after blank stretches*; the RTL has not changed since) |
| Coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 | 99.87%, 99.44%; 93% (28 of 30), 100% (20 of 20) | sign-off, final bench |
| Power on the workload | reported | 39.05 mW at typical | sign-off power |
| Standard-cell area | reported | 893,470 um2 | sign-off placement |
| Size | planned 35,600 instances, at most 66,000 | 35,870 synthesized, 48,905 placed and routed before fill | sign-off size |
| Die | L, 1.5:1, notch 40% x 45%, 52% at the floorplan | 3,169.92 x 2,113.02 um, 6,698,104 um2; 0.520 at the floorplan, 0.558 placed | sign-off goals, own floorplan check |
| Spares, scan | 150 um reach; eight chains | 1,365 in 91 groups, within 136.5 um, none shut in; 8 chains of 999 and 1,000, every flip-flop sampled at each of 3,128 shifts | own checks |
| Hold buffers | traced | 779 hold buffers; 76 of the endpoints they serve are scan inputs between gated branches | `make hold-trace` |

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
| `make ci` | The test command: model checks and the generated files, the four-state check, lock, design, bench, coverage and mutants of `wgc`, lock, design and bench of `wgc125`, each grade's flow through placement with its floorplan and scan checks, equivalence of the placed netlist with the RTL, and the early sign-off, and for `wgc_eco1` and `wgc_eco2` the patched copy's lock, design and bench and the early sign-off of its synthesized netlist. `wgc_lp`'s flow runs beside the grades' with the same checks, and so does `wgc8k`'s, after its patched copy's lock, design and bench. The model checks and generated cases cover both line widths, and the blank test runs for `wgc` and `wgc8k`. |
| `make blank-check` | The bench's blank test in the simulator on the level's RTL: the band after 127, 255 and 63 blank strips (about 70 s at 4,096 pixels, 150 s at 8,192). It is not among sign-off's bench runs. |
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
and calls `make ci`. It took 408 s in a fresh clone with an empty home
folder at commit fce9126, alone (679 s at 295ca4c beside a sign-off run),
the flows of the two grades, of `wgc_lp` and of `wgc8k`, both changes'
synthesis and checks and the two blank tests running side by side at four
threads each, against an aim of 20 minutes. A whole sign-off of one level
with its own checks took 31 to 45 minutes at eight threads in the gate
sign-off runs, DRC 1,759 to 2,524 s of it. DRC's time varies with the
machine: it has taken 25 to 231 minutes a level at eight threads, so allow
up to a day for the six levels.

## Documents

- [Specification](doc/specification.rst): function, arithmetic, clocks, resets and floorplan.
- [Interface](doc/interface.rst): ports, streams and registers.
- [Design review](doc/design_review.rst): the review findings and what covers them.
- [Integration notes](doc/integration.rst): what the chip must provide.
- [Runs](runs/runs.rst): the run table and the records of the runs.
