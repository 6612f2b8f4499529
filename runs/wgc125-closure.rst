wgc125: closure
===============

The 125 MHz grade closed in one round: the layout with the capture
flip-flops at their pins (run g125-cap, commit d2b0b5d, see *wgc125: first
layout and capture placement*) passed every check of a whole sign-off but
the record, which had no row for the new level yet. The release 1.2 run
rebuilt the same layout from a clean checkout, with the same figures, and
signed it off with ``--record`` (*Release 1.2*).

Round 1: g125-cap
-----------------

Flow: ``make LEVEL=wgc125 eco`` at eight threads. The global route and the
routed ECO's reroute ended with no overflow. The routed ECO found two slew
violations on the routed database and mended them by resizing one buffer
(``load_slew19847``, ``sg13g2_buf_1`` to ``sg13g2_buf_2``), with no router
marker after it::

    eco: before: setup 0.960 ns, hold 0.076 ns, 2 slew, 0 capacitance and 0 fanout violations
    eco: repairs needed: electrical
    eco: resized load_slew19847 (sg13g2_buf_1 to sg13g2_buf_2)
    eco: 1 cell changes, 2 wires removed for rerouting
    eco: 0 routing markers after the ECO
    eco: after: setup 0.960 ns, hold 0.076 ns, 0 slew, 0 capacitance and 0 fanout violations

Sign-off: ``signoff run signoff/wgc125.toml`` (run g125-cap-signoff, 32
minutes, the DRC with the extra rules included)::

    SIGNOFF FAIL wgc125 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
    error run: runs/signoff.csv has no row for wgc125: run once with --record, and commit it

Every other check passed: function (bench, coverage, mutants, gate
simulation), logic (size, equivalence, RTL match, structure, crossings),
layout (placement, macros, grid, routing, antennas, power, IR drop), decks
(DRC with the extra rules, LVS) and timing (corners, parasitics, slack,
clocks, electrical, constraints, exceptions), and the goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - g125-cap-signoff
   * - Setup slack, functional, slow / typical / fast
     - +0.749 / +2.199 / +2.627 ns
   * - Hold slack, functional, slow / typical / fast
     - +0.332 / +0.225 / +0.106 ns
   * - Setup and hold slack, scan shift
     - +27.363 ns setup at slow, +0.107 ns hold at fast
   * - Transition, capacitance and fanout violations
     - none, at the grade's 0.8 ns data and 0.35 ns clock limits
   * - Clock slew at the registers (typical), flip-flop skew, port skew
     - 103 ps, 0.209 ns, 0.102 ns (sign-off's clocks figures)
   * - Power on the workload at 125 MHz, typical
     - 58.96 mW (leakage 0.093 mW)
   * - Static IR drop
     - 0.102% (1.23 mV)
   * - Rate
     - 10.00 cycles a segment at 4.72 candidates a segment
   * - DRC, LVS, router markers
     - 0, pass, 0
   * - Cells
     - 44,125 synthesized, 54,774 placed

The own checks of the same layout (``make LEVEL=wgc125 own-checks``) all
passed: floorplan, placement and capture positions, scan structure, overflow,
scan shift through every chain on the routed netlist, the four-state check
on the RTL and the routed netlist, the clock and trunk report, the decap
report, the read-path wires, the feed points against the committed list, the
grade comparison, and the views with their read-back and proofs.

Clock figures on the views' extracted parasitics (own clock report):

.. list-table::
   :header-rows: 1

   * - Figure
     - slow
     - fast
   * - ``clk_core`` flip-flop insertion, earliest to latest
     - 1.698 to 1.924 ns
     - 0.684 to 0.781 ns
   * - ``clk_core`` flip-flop skew
     - 0.227 ns
     - 0.096 ns
   * - ``clk_reg`` flip-flop skew
     - 0.044 ns
     - 0.018 ns
   * - Memory clock pins
     - 0.590 to 0.875 ns
     - 0.236 to 0.419 ns
   * - Memory lead over the flip-flops, mean
     - 1.006 ns
     - 0.358 ns
   * - Worst clock transition
     - 0.277 ns
     - 0.201 ns
   * - Trunk nets on Metal4 and Metal5, stubs
     - 241 trunk nets, stubs at 537 pins, 3 via patches, no exception
     -

The flip-flop skew at slow is 0.227 ns against 0.176 ns in release 1.1 of
``wgc``, with the latest flip-flop 0.112 ns after the mean. Which flip-flops
arrive latest was not looked into; the capture flip-flops now stand in the
channels, away from the rest. Skew is reported, not bounded, by the
requirements, and the sign-off clocks check passed.

Targets missed
--------------

None. No row was added to ``signoff/pending``.
