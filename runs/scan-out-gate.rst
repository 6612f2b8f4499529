Scan-out gates
==============

The four-state check of ``wgc125``'s routed netlist (layout of commit
2e5d60a, *Occupancy memory corner and the change's margin*) found
``scan_out[1]`` unknown after reset. With ``scan_en`` low a chain's output
carried its last flip-flop, and that layout ended chain 1 on a lane
register without reset. Each chain now reaches its port through an AND gate
on ``scan_mode``, every level was laid out again, and the four-state check
looks at all eight scan outputs.

Cause
-----

The RTL ties ``scan_out`` to 0, and the stitching after global placement
connected each chain's last flip-flop straight to the port's buffer. Which
flip-flop ends a chain follows from placement, so the check passed or
failed by layout. With the check widened to all eight outputs, the routed
netlists from before this change fail it (the simulator on
``tb/wgc_xcheck_tb.sv``):

.. code-block:: text

   wgc (fe9f4d0)     xcheck: cycle 0: unknown control output 000000000000000xx00000
                     xcheck: 400 cycles with an unknown control output
   wgc125 (2e5d60a)  scan_out[1] unknown in all 400 cycles (two-bit check)

In ``wgc`` the unknown outputs are ``scan_out[5]`` and ``scan_out[6]``,
whose chains end on a query filter candidate register and a query storage
register, neither with a reset.

Fix
---

``flow/scan_stitch.tcl`` puts an ``sg13g2_and2_1`` (``scan_out_gate0`` to
``scan_out_gate7``) between each chain's last flip-flop and the port's
buffer, where that buffer stands at the scan ports, and drives the gates'
other input from ``scan_mode`` through one buffer
(``scan_out_enable_buffer``). Outside scan mode ``scan_out`` then reads 0,
as in the RTL; in scan mode the gate passes the chain (commit d5780a6). The
scan structure check follows each chain through its gate and fails a chain
that reaches its port through none: on the placed layout of ``wgc`` from
before the change all eight chains fail it. The shift bench's probe script
reads the gate's data input.

Sign-off's equivalence compares the netlist with ``scan_mode`` and
``scan_en`` at 0 and leaves the scan outputs out, so it does not see the
gates. In the functional mode ``scan_mode`` is held at 0, and the scan
outputs are constant there.

Layouts
-------

Every level was laid out again from commit d5780a6 at eight threads, two
side by side, about 4.5 minutes each, from the synthesized netlists of the
previous layouts, whose inputs had not changed. ``wgc``, ``wgc_lp`` and
``wgc8k`` routed without overflow. ``wgc125``'s final global route ended
over on four gcell edges, by five tracks, at the lower corner of the upper
SE mouth, west of the channel between banks 6 and 7 (x 1,814 to 1,829 um,
y 655 to 670 um), where the layouts of 8de0c90 had overflowed too:

.. code-block:: text

   comment: capacity:11 usage:13 congestion:2
   bbox = (1821.6000, 662.4000) - (1828.8000, 669.6000)

The capture nets leave the mouth west into logic packed up to the 20 um
halo (the area west of the mouth read 113% of what detailed routing can
fill), and the nets beside the mouth run north and south through the halo
column, where the vertical capacity is down to 11. The router held five
tracks over from its ninth round to its fourteenth and stopped.

``wgc125`` now keeps cells off a corridor 20 um wide west of each SE mouth,
from a halo below the channel to a halo above it, as ``wgc8k`` does beside
its NW mouths (``MOUTH_CORRIDOR``, commit 8085caf). A trial at global route
in a scratch clone ended clean in the third round at +0.889 ns of setup,
and so did the layout itself. The floorplan check counts the corridor's
cells; the layout without it has 232 there. The other levels keep their
layouts of d5780a6: ``wgc``, ``wgc_lp``, ``wgc8k`` and both changes were
built again at commit e1d9f4e in a second clone and compared with them
(``make compare-release``), and each DEF is byte-equal and each GDS equal
but for its dates.

The flow's own figures of the layouts signed off:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ns, slow, routed)
     - Hold (ns)
     - Overflow
     - Routing markers
   * - ``wgc``
     - +1.495
     - +0.097 (+0.004 before the ECO, which put delay cells in front of
       ``rpt_ready``, ``scan_in[2]`` and ``scan_in[0]`` and added 84 hold
       buffers)
     - 0
     - 0
   * - ``wgc125`` (8085caf)
     - +0.992
     - +0.055
     - 0
     - 0
   * - ``wgc_eco1``
     - +1.284 (549 cells added, 42 removed, 0 moved or resized, in three
       rounds; the patch of 419 cells read +0.404 ns before repair)
     - +0.097
     - 0 in each round
     - 0
   * - ``wgc_eco2``
     - +1.092 (36 spares, 62 nets routed)
     - +0.097
     - 0
     - 0
   * - ``wgc_lp``
     - +0.529
     - +0.110
     - 0
     - 0
   * - ``wgc8k``
     - +0.530
     - +0.112
     - 0
     - 0

``wgc_eco2`` now uses group 26's multiplexer for ``s_axi_rdata`` bit 29,
since group 18's, which it used before, is shut in by other nets' wires on
the new ``wgc_eco1``; group 26's tie nets bring the rerouted nets from 60
to 62, and the configurations follow the new patches (commit e1d9f4e).

Sign-off
--------

Each level had one whole sign-off run with ``--record`` and then every
own check (``make signoff-level``), one level at a time: ``wgc`` in the
first clone at commit 4022a86, the others in the second at e1d9f4e, whose
changes from d5780a6 and 8085caf are in the documents and the changes'
configurations only. Before and after are the sign-off figures of the
layouts of fe9f4d0 (``wgc``, both changes), 2e5d60a (``wgc125``) and
8de0c90 (``wgc_lp``, ``wgc8k``).

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (ns, slow), before and after
     - Hold (ns, fast), before and after
     - Power (mW)
     - DRC (s)
     - Own checks
   * - ``wgc``
     - SIGNOFF PASS (29 checks)
     - +1.042, +1.203
     - +0.115, +0.131
     - 56.16
     - 2,188
     - all pass
   * - ``wgc125``
     - SIGNOFF PASS (29)
     - +0.877, +0.703
     - +0.091, +0.101
     - 61.47
     - 2,105
     - the shift simulation's probe script failed (below); all pass at
       295ca4c
   * - ``wgc_eco1``
     - SIGNOFF PASS (30)
     - +0.762, +1.126
     - +0.115, +0.129
     - 56.21
     - 2,524
     - all pass; the views read +0.815 ns on the kit's Liberty
   * - ``wgc_eco2``
     - SIGNOFF PASS (30)
     - +0.489, +1.073 (``clk_reg``, ``s_axi_rdata`` bit 29 through a
       spare multiplexer)
     - +0.115, +0.129
     - 56.21
     - 2,240
     - all pass; +0.742 ns on the kit's Liberty
   * - ``wgc_lp``
     - SIGNOFF PASS (29)
     - +0.235, +0.420
     - +0.112, +0.122
     - 32.35
     - 1,759
     - all pass; +0.100 ns on the kit's Liberty
   * - ``wgc8k``
     - SIGNOFF PASS (29)
     - +0.491, +0.516
     - +0.125, +0.115
     - 39.05
     - 2,131
     - the clock report and the view check fail (below, pending)

``wgc125``'s first run of its own checks stopped at the shift simulation:

.. code-block:: text

   chain_probe: FAIL scan_out_gate0 is a sg13g2_and2_1 that scan_mode drives on 0 inputs, not one

Timing repair had replaced the gates' enable buffer with two inverters
(``scan_mode`` through an ``sg13g2_inv_2`` and an ``sg13g2_inv_1``), and
the probe script looked through buffers only. It and the scan structure
check now trace ``scan_mode`` through buffers and inverters and require an
even count of inversions (commit 295ca4c); both fail on a copy of the
layout whose gates take ``scan_mode`` inverted. Two checks were made
stricter at the same time: the four-state check requires every scan output
to read 0 outside scan mode (commit 2d77316; it fails on a copy of
``wgc``'s netlist whose enable buffer is fed a constant 1), and the
overflow check of ``wgc_eco1`` counts a missing round report as clean only
where the change's log shows that round's route ended (commit c1ccd2f).
Every level's own checks were run again at 295ca4c, from a third clone
sharing the second one's build folder (``wgc`` on its byte-equal copy
there), and every one passes but two of ``wgc8k``'s, which failed in its
sign-off run too and stand in ``signoff/pending``:

.. code-block:: text

   clock_report: FAIL trunk clknet_10_9__f_clk_core has 1.4 um at 0.2 um on Metal5 away from every pin
   clock_report: FAIL trunk clknet_10_9__f_clk_core has 0.2 um at 0.2 um on Metal5 away from every pin
   check_liberty (shift, slow): FAIL port s_axi_rvalid misses its hold budget through the view by 0.001 ns

The trunk is at the rule's 0.4 um elsewhere (244.2 um of Metal5, 88.3 um
of Metal4); the two pieces are a wrong-way jog of the detailed router on
Metal5 at x 2,299.6 um, y 418.6 to 420.1 um (the clock report now prints
the place of each such piece), as on one trunk of ``wgc8k``'s first pass. On ``s_axi_rvalid`` the block's own
timing reads +0.223 ns of hold in shift at slow, 0.222 ns of it the
reconvergence credit on the clock path that the port's flip-flop shares
with the reference flip-flop (``make port-path``), which a Liberty view
cannot carry. The layout of 8de0c90 passed both. Neither was mended here.

The changes' slack rose on the new base (``wgc_eco1`` +1.126 against
+0.762 ns, ``wgc_eco2`` +1.073 against +0.489 ns), while ``wgc125``'s fell
to +0.703 ns on a bank's capture flip-flop into its filter mask, and the
clock figures of ``wgc`` spread wider (flip-flop skew 0.282 against
0.233 ns at slow, worst clock transition 0.316 against 0.246 ns, port skew
0.170 against 0.085 ns), all within their limits.

What was not run
----------------

- No release run (``make signoff`` from a clean checkout with an empty
  build folder) was made of these layouts.
- ``make blank-check`` and ``make extraction-tables`` were not run again;
  the RTL, the tables and the metal stack did not change.
- The mouth crossings were counted for ``wgc`` (``make check-crossings``,
  158 to 190 signals on 162 to 197 of 337 tracks) and, among its own
  checks, ``wgc8k`` only.
- No equivalence proof covers the scan outputs: sign-off's proofs hold
  ``scan_mode`` and ``scan_en`` at 0 and leave ``scan_out`` out. The gates
  are checked by the scan structure check on the placed layout (on the
  routed one for the changes), by the shift simulation and by the
  four-state check of the routed netlist.
- While ``wgc_eco2``'s sign-off ran, its change picture was drawn, which
  wrote its patched source folder again with the same content; the input
  hashes that sign-off recorded still match.
