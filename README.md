# Ilsan-WGC

Ilsan-WGC is the width and gap checker of an HDI substrate inspection
processor. It fits the edge points of the edge-extraction front end into
segments, files them in a grid of 32-pixel buckets held in nine SRAM macros,
tests every new segment against the facing segments of its 3x3 bucket
neighborhood in two distance lanes, and reports widths and gaps below the
rules on a 64-bit stream. Rules and counters sit behind AXI4-Lite. The block
is closed flat on IHP SG13G2 for a 15-year grade at a 125 C junction, and is
handed to chip integration as a hard macro, in two speed grades built from
the same RTL, constraints, scripts and floorplan:

- `wgc`, the released grade, at 115 MHz (8.695 ns) for a 460 Mpixel/s line;
- `wgc125` at 125 MHz (8.0 ns) for a 500 Mpixel/s line.

Each grade is one flat level, so its flat timing is the sign-off's own
timing.

![Routed layout of wgc](runs/layout.png)

The L-shaped die with the NW and SE stacks of slot banks, the capture
channels with their routing bands and the capture flip-flops along the
memory pins, the occupancy memory at the inner corner, and the notch left
to the front end (the release 1.2 layout of `wgc`, commit 4726ff3; fill
and decap cells not drawn). The layout of `wgc125` is in
[runs/layout_wgc125.png](runs/layout_wgc125.png).

## Status

Both grades are **signed off**. The release 1.2 run, one `make signoff` in a
clean checkout of commit 4726ff3 with an empty build folder at eight
threads, ended with `SIGNOFF PASS wgc: 29 passed` and `SIGNOFF PASS wgc125:
29 passed`, and every own check of both grades passed, so `make signoff`
exited 0 (*Release 1.2*). `signoff/pending` is empty.

Closed in release 1.2:

- `wgc125`, the same block at 125 MHz, is built from the same RTL and
  scripts (`make LEVEL=wgc125 ...`) against the specification's locked
  limits for it, and `make signoff` signs off both grades (*wgc125:
  closure*). The locked test bench of release 1.1 passes unchanged on both.
- The 8.0 ns budget of the binding paths is derived in the specification
  (section Speed grades) and read against a first layout at 8.0 ns (*wgc125:
  first layout and capture placement*). No architecture change was needed.
- Every capture flip-flop stands beside its memory output pin in both
  grades: the bank read paths run at most 20 um with no buffer, where they
  ran up to 1,514 um through four buffers (same record). The placed-layout
  check fails a capture flip-flop over 40 um from its pin.
- Both grades' views are written and read back, CI runs both grades' flows
  through placement with their checks, proofs and early sign-off, and the
  own checks cover both (*The project's own checks*).

Closed before: no overflow in any global route (*Routing overflow at the
channel mouths*), the routed ECO stage (*Routed ECO stage*), the views and
their read-back (*Views read-back*, *Hand-off views, release 1.1*), bench
closure (*Bench closure*), the extraction tables (*Extraction tables against
the metal stack*) and decap in the fill (*Decap in the fill*).

Open: nothing of the specification's limits. The weaknesses below stay listed.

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
- `wgc`'s setup margin fell from +0.547 ns in release 1.1 to +0.413 ns: with
  the reads at their pins its worst path is now the candidate queue's read,
  which the flow repaired less at 8.695 ns than at 8.0 ns.
- The `clk_core` flip-flop skew of `wgc125` at slow is 0.227 ns, against
  0.155 ns in `wgc`; which flip-flops arrive latest was not looked into.
- The specification once counted 512 capture flip-flops; the netlist has
  384 at the banks, since the top 16 bits of a record are never read, and
  the specification now says so.

## Targets and results

Every figure comes from the release 1.2 run, `make signoff` in a clean
checkout of commit 4726ff3 with an empty build folder at eight threads
(68 minutes for both grades), unless the row says otherwise. Sign-off's
figures of both grades are also in `runs/signoff.csv`.

| Target | Requirement | `wgc`, 115 MHz | `wgc125`, 125 MHz | Source |
|---|---|---|---|---|
| Core clock setup, functional | 8.695 ns for `wgc`, 8.0 ns for `wgc125`, 0.26 ns uncertainty, grade derates, slack >= 0 at every corner | +0.413 ns (slow; candidate queue read) | +0.749 ns (slow; candidate queue read) | sign-off slack |
| Register clock | 17.39 ns / 16.0 ns, 0.52 ns uncertainty | met (within the slack above) | met (within the slack above) | sign-off slack |
| Hold, every corner and mode | 0.05 ns uncertainty, slack >= 0 | +0.126 ns (fast, functional and shift) | +0.106 ns (fast, functional) | sign-off slack |
| Scan shift | 40 ns, 10 ns budgets each way | setup +27.255 ns (slow), hold +0.126 ns (fast) | setup +27.363 ns (slow), hold +0.107 ns (fast) | sign-off slack |
| Capture flip-flops at the memory pins | each beside its output pin | 392 within 35.7 um of their pins; bank read wires 14.3 to 17.2 um on average, at most 20.1 um, no buffer; bank read +1.727 ns in the views' timing | 392 within 35.7 um; 14.4 to 17.2 um, at most 20.2 um, no buffer; bank read +0.963 ns at sign-off, +0.930 ns in the views' timing | own placed check and read-path report; sign-off slack (wgc125); the layout tool's timing of the views (both) |
| Transition, capacitance, fanout | 0.8 ns data, 0.35 ns clock, fanout 8 | no pin over; worst data slew 0.779 ns, capacitance 14.5 of 64 fF, fanout 8 of 8 (slow) | no pin over; 0.728 ns, 13.2 of 64 fF, 8 of 8 (slow) | sign-off electrical |
| Clock transition on extracted wires | 0.35 ns at slow | 0.262 ns slow, 0.189 ns fast (a memory branch buffer input) | 0.277 ns slow, 0.201 ns fast (the same buffer) | own clock report, on the views' SPEF |
| Clock | built tree, sharp edges, port registers near the mean | register clock slew 102.8 ps at typical (limit 150), port skew 0.067 ns at slow | 103.1 ps, port skew 0.102 ns | sign-off clocks |
| Flip-flop skew and memory clock lead | skew as small as the tree gives; memories early | clk_core flip-flops 0.155 ns slow, 0.094 ns fast; clk_reg 0.063 / 0.028 ns; memories lead by 1.159 ns slow, 0.447 ns fast on average | 0.227 / 0.096 ns; 0.044 / 0.018 ns; 1.006 / 0.358 ns | own clock report, on the views' SPEF |
| Clock insertion, clk_core flip-flops | reported for the chip's tree | 1.906 to 2.060 ns slow, 0.797 to 0.891 ns fast; memory pins 0.613 to 0.884 / 0.244 to 0.419 ns | 1.698 to 1.924 ns slow, 0.684 to 0.781 ns fast; memory pins 0.590 to 0.875 / 0.236 to 0.419 ns | own clock report, on the views' SPEF |
| Clock trunks | Metal4 and Metal5, double width and spacing, no exception | 234 trunk nets, all on Metal4 and Metal5, stubs at 531 pins (638.0 um), 3 via patches | 241 trunk nets, stubs at 537 pins (664.2 um), 3 via patches | own clock report |
| Grade | only tightens the kit | 39 values: 33 tighten, 6 equal the memories' own limits (shared by both grades) | same | grade comparison |
| Routing overflow before detailed routing | none | none (first and final global route, ECO) | none | own overflow check |
| DRC with the extra rules, LVS, antennas | no error | pass (862 KLayout rules, 1,700 s), LVS, antennas | pass (862 rules, 1,744 s), LVS, antennas | sign-off |
| Static IR drop | 3% per rail | 0.095% VDD (1.14 mV), 0.094% VSS | 0.102% VDD (1.23 mV), 0.098% VSS | sign-off ir |
| Power on the workload | reported, at the grade's clock | 55.33 mW at typical, 0.093 mW of it leakage | 58.96 mW, 0.093 mW leakage | sign-off power |
| Decap | in the fill where it fits, or a reason | 3.509 nF at typical, 3.340 nF at slow | 3.538 nF, 3.367 nF | own decap report |
| Sustained rate | at most 10 cycles a segment at 5 candidates (2 lanes) | 10.00 cycles a segment at 4.72 candidates a segment | 10.00 at 4.72 | sign-off bench, locked bench of release 1.1 |
| Coverage | 90% lines and branches | 99.87% lines, 99.42% branches | same | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 100% (20 of 20) | 90%, 100% | sign-off mutants |
| Equivalence | netlist equal to the RTL | pass; placed netlist proved equal to the RTL, routed netlists to the placed one | same | sign-off equiv and rtl, own netlist proofs |
| Utilization | 50% to 60% of the L | 56.7% after placement | 56.6% | own floorplan check |
| Die | L, 1.5:1, notch 40% x 45%, at most 4,575,200 um2 bounding box | 2,619.84 x 1,746.36 um, box 4,575,184 um2 | same | sign-off goals |
| Size | about 33,000 instances | 44,079 synthesized, 55,932 placed and routed before fill | 44,125 synthesized, 54,774 placed | sign-off size and placement |
| Scan chains | eight, every flip-flop | 8 chains of 927 to 928 flip-flops; every flip-flop sampled at every one of 2,912 shifts, 0 errors | same | own scan checks |
| Four-state check | no control output unknown after reset | passes on the RTL and the routed netlist | same | own four-state check |
| Views | read back by the tools that use them | abstract, pin order, GDS, SPEF, five Liberty views and six plain SDC files pass; routed netlists proved equal to the placed one | same | own view read-back |
| Hand-off constraints | stand alone, same slack as the project's | every endpoint equal to 1 fs in both modes at three corners | same | own SDC read-back |
| Hand-off parasitics | the corners that sign-off timed | 636.295 / 568.120 / 499.946 pF at slow / typical / fast | 597.371 / 533.367 / 469.363 pF | own SPEF read-back, sign-off parasitics |
| Extraction table | consistent with the metal stack | platform's table within 13% below to 15% above Sakurai and Tamaru on minimum Metal2 and Metal4 wires (commit b710c59) | same table | `make extraction-tables` |

## Building

You need the IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`), OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Verilator, KLayout, ImageMagick (for the picture), Python 3 and Tcl, the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), and the sign-off command `signoff`,
which is the project's sign-off. Only its verdict SIGNOFF PASS signs the
design off.

Every target but `ci`, `signoff` and `cases` builds one grade: `wgc` by
default, or `wgc125` with `LEVEL=wgc125`. A grade's results are in
`build/LEVEL/`; the grade's timing bounds from the kit are shared in
`build/grade/`.

| Command | Result |
|---|---|
| `make ci` | The test command: model checks and the generated files, the four-state check, lock, design, bench, coverage and mutants of `wgc`, lock, design and bench of `wgc125`, and each grade's flow through placement with its floorplan and scan checks, equivalence of the placed netlist with the RTL, and the early sign-off. |
| `make synth` | The synthesized netlist in `build/LEVEL/synth/`. |
| `make place` | The design through detailed placement, with its picture. |
| `make groute` | The design through global routing, with the worst path of each class (memory reads and writes, query, lanes, fitter, ports) in the flow's reports. |
| `make final` | The routed design after the ECO and the hand-off views in `build/LEVEL/views/` (GDS, LEF, SPEF at three corners, Liberty and plain SDC for each mode and corner, netlists for timing and simulation, scan chains and pin order), read back and proved equal. |
| `make read-paths` | The routed wire from each memory output to its capture flip-flops. |
| `make extraction-tables` | The kit's extraction tables compared with hand figures from its metal stack, on a test layout. |
| `make signoff` | For both grades in turn: the whole build from synthesis, the whole sign-off with `--record`, and every own check. It fails unless both verdicts are SIGNOFF PASS and every own check of both passes. `make signoff-level LEVEL=...` does one grade. |
| `make cases` | The test cases, regenerated from the reference model. |

Continuous integration runs `.ci/run`, which installs what the build needs
and calls `make ci`. It took 208 s in a fresh clone with an empty home
folder at commit bd12573 (211 s at fe603c2), the two grades' flows running side by side at four
threads each (222 s for `wgc` alone at release 1.1), against an aim of 20
minutes. The whole `make signoff` took 68 minutes at eight threads
for both grades in the release 1.2 run, 57 of them in the two DRC
runs. DRC's time varies with the machine: it has taken 28 to 231 minutes a
grade at eight threads, so allow up to eight hours for both.

Stages are redone when the content of their inputs changes. `build/` holds
every result and is never committed.

## Documents

- [Specification](doc/specification.rst): function, arithmetic, clocks, resets and floorplan.
- [Interface](doc/interface.rst): ports, streams and registers.
- [Design review](doc/design_review.rst): the review findings and what covers them.
- [Integration notes](doc/integration.rst): what the chip must provide.
- [Runs](runs/runs.rst): the run table and the records of the runs.
