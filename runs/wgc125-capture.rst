wgc125: first layout and capture placement
==========================================

The 125 MHz grade ``wgc125`` (8.0 ns core clock, 16.0 ns register clock)
was laid out first on the floorplan of release 1.1, and then with every
capture flip-flop placed beside its memory output pin. The same placement
was then taken by ``wgc``. The budget these layouts are read against is in
*Ilsan-WGC specification*, section Speed grades. All timing below is at the
slow corner (1.08 V, 125 C) with the grade's 1.113 late cell derate and
0.26 ns setup uncertainty.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What
   * - g125-first
     - 115903e
     - ``make LEVEL=wgc125 eco`` at four threads on the release 1.1
       floorplan, then ``signoff run signoff/wgc125.toml --only
       parasitics,slack,electrical,clocks``. An eight-thread global route of
       the same sources (commit 783afe7) gave the same global-route figures
       to the picosecond.
   * - g125-early-fix
     - trial on 115903e
     - capture flip-flops fixed at their pins before global placement
       (``flow/capture.tcl`` sourced at the end of the row cutting), to
       global route; also with the occupancy flip-flops left free, and with
       a partial placement blockage at the occupancy memory's corner
   * - g125-cap
     - d2b0b5d
     - ``make LEVEL=wgc125 groute`` and ``eco`` at eight threads, capture
       flip-flops moved to their pins after global placement, then the same
       sign-off checks as g125-first
   * - wgc-cap
     - d2b0b5d
     - ``make LEVEL=wgc groute`` at four threads and ``eco`` at six, then
       the same sign-off checks at 8.695 ns

Global-route figures come from the report that the flow writes after its
final global route (``groute_report:`` lines, flow parasitics, worst path of
each class). Sign-off figures come from sign-off's own extraction and
timing. Routed wire lengths come from ``make read-paths``
(``scripts/read_path_wires.tcl``), which adds up the routed wire from each
memory output to its capture flip-flops, buffers included.

First layout at 8.0 ns (g125-first)
-----------------------------------

The synthesis estimate met 8.0 ns with 0.03 ns to spare (44,134 cells),
with its latest path in a lane. The layout routed with no overflow in the
first or final global route (tightest area 104% at (1,195, 821) um, 0.1% of
the die above 100%).

Worst path by class at global route:

.. list-table::
   :header-rows: 1

   * - Class
     - Slack (ns)
     - Worst path
   * - Slot bank read
     - +0.419
     - ``u_slot_bank[6]`` ``A_DOUT[32]`` to ``capture_data[416]``, pin and
       flip-flop 1,234 um apart, four inverters (0.40 ns), access 7.233 ns
       into 30 fF, setup 0.316 ns, memory clock lead 0.629 ns
   * - Occupancy read
     - +0.787
     - ``A_DOUT[3]`` to ``occupancy_capture[3]``, 656 um apart
   * - Occupancy write
     - +4.686
     - ``ram_read`` to the occupancy ``A_MEN``
   * - Bank inputs
     - +3.071
     - ``ram_read`` to ``u_slot_bank[5]`` ``A_MEN``, 1,459 um
   * - ``pt_*`` in, out
     - +2.498, +2.598
     - ``pt_valid`` to ``pt_ready``'s register, 1,055 um
   * - ``rpt_*`` in, out
     - +1.319, +1.977
     - ``rpt_ready`` into the reporter, 617 um
   * - All
     - +0.419
     - the bank read above; worst hold +0.274 ns at slow, +0.117 ns at fast

At sign-off the layout met 8.0 ns: setup +0.265 ns, hold +0.110 ns at fast,
with electrical, parasitics, slack and clocks passing. Its worst path is a
bank read:

.. code-block:: text

   u_slot_bank[3].u_ram.u_macro/A_CLK           0.781  memory clock
   u_slot_bank[3].u_ram.u_macro/A_DOUT[34]      7.175  access, 6.9 fF
   rebuffer19372/X (sg13g2_buf_1)               0.498  84 fF, slew 0.533 ns
   u_query.capture_data[226]$_DFF_P_/D          8.476  arrival
   capture clock 1.471, uncertainty -0.260, setup -0.471 (at a 0.53 ns slew)
   slack                                        +0.265

The routed read wires of this layout run 322 to 812 um on average per bank
and up to 1,514 um (bank 7, four buffers); the occupancy memory's run 563 um
on average and up to 667 um.

Capture flip-flops fixed before global placement (g125-early-fix)
-----------------------------------------------------------------

Fixed at their pins before global placement, the 392 capture flip-flops
took the bank read to +1.113 ns at global route, but the placer then spread
the query and lane logic over the area between the NW stack and the
occupancy memory that it had left open, the placed wire grew by about 5%
(global-route demand 466,771 to 497,592 tracks) and the final global route
overflowed by 13 tracks, at the occupancy memory's lower left corner
(1,288 to 1,339 um, 914 to 965 um). With the occupancy flip-flops left
free, 8 tracks overflowed, at the lower NW mouth (785 to 842 um, 986 to
1,001 um) and the same corner, so the occupancy flip-flops were not the
cause. A partial placement blockage at that corner stopped legalization
(the mouth script hardens the blockages and the check then finds cells in
it). The placement itself was the cause, so the flip-flops are now moved
after global placement instead.

Capture flip-flops at their pins (g125-cap, wgc-cap)
----------------------------------------------------

``flow/capture.tcl`` runs after global placement, before the scan stitch
and legalization: it finds the flip-flops on each memory output's net and
fixes each in the nearest free row on the pin side. The rest of the
placement stays as the placer left it, and the legalizer moves the cells
that stood on the new spots. ``scripts/check_placed.tcl`` failed g125-first's
placement (382 of 392 capture flip-flops over 40 um from their pins, the
farthest 1,431 um) and passes these.

.. list-table::
   :header-rows: 1

   * - Figure
     - g125-first
     - g125-cap
     - wgc-cap (8.695 ns)
   * - Bank read slack, global route
     - +0.419 ns
     - +0.962 ns
     - +1.754 ns
   * - Bank read path, global route
     - 1,234 um, four inverters
     - 18 um, none
     - 18 um, none
   * - Bank read slack, sign-off
     - +0.265 ns
     - +0.963 ns
     - not among the worst reported
   * - Bank read, sign-off path
     - buffer output slew 0.533 ns, setup 0.471 ns
     - D slew 0.055 ns, setup 0.310 ns, access 7.177 ns into 7.3 fF
     -
   * - Routed read wire per bank, mean and longest
     - 322 to 812 um, up to 1,514 um
     - 14.4 to 17.2 um, up to 20.2 um, no buffer
     - 14.3 to 17.2 um, up to 20.1 um, no buffer
   * - Occupancy read wire, longest
     - 667 um
     - 51 um
     - 49 um
   * - Worst setup, global route
     - +0.419 ns (bank read)
     - +0.962 ns (bank read)
     - +0.853 ns (fitter)
   * - Worst setup, sign-off
     - +0.265 ns (bank read)
     - +0.749 ns (candidate queue read)
     - +0.413 ns (candidate queue read)
   * - Worst hold, sign-off (fast)
     - +0.110 ns
     - +0.106 ns
     - +0.126 ns
   * - Overflow, first and final global route and ECO
     - 0
     - 0
     - 0
   * - Global-route demand, tightest area
     - 466,771 tracks, 104%
     - 467,746 tracks, 106% at (1,195, 806) um
     - 487,283 tracks, 111% at (1,382, 806) um

No gcell at the channel mouths overflowed in either grade. Each read bit
still crosses its mouth once, now on its capture flip-flop's output instead
of the memory's; the number of nets crossing each mouth was not counted.

With the read at its pin, the worst path of both grades at sign-off is the
candidate queue's read (``u_query.read_pointer[0]`` to ``u_query.pair``).
In ``wgc`` it has 0.413 ns to spare, less than the 0.547 ns of release 1.1's
bank read; the flow repaired ``wgc125`` harder at its shorter period.

Decision for wgc
----------------

``wgc`` takes the same placement: the script is shared, the specification
states it for both grades, and ``wgc`` keeps every target (setup +0.413 ns
and hold +0.126 ns at sign-off in wgc-cap, no overflow). Its read paths now
have far more slack than its limiting path.

No architecture change
----------------------

The 8.0 ns budget closes with the capture flip-flops at their pins, and no
pipeline stage, latency, hazard window or partition of the die changed, so
the plan was not reviewed again (*Ilsan-WGC design review* is unchanged).

Not run or not checked
----------------------

- The g125-early-fix trials were taken to global route only.
- wgc-cap ran at four and six threads; the release run rebuilds ``wgc`` at
  eight.
- The bank read slack of wgc-cap at sign-off was not among the paths that
  sign-off reports, so it is not given.
