wgc8k: floorplan
================

``wgc8k``'s banks are 336.46 um tall against 191.34 um, so a stack of two
pairs is 1,519.72 um tall. Its outline, from the same script and the same
rules as ``wgc`` (52% starting utilization, W = 1.5 H, the notch of 40% by
45%), is a 3,169.92 x 2,113.02 um L whose SE leg is only 1,160.46 um tall.
The NW stack still hangs from the north edge in the west leg, but the SE
banks stand as two pairs side by side on the south edge, with a street one
channel wide between them (*Ilsan-WGC specification*, Floorplan of
wgc8k). The macro script takes this arrangement whenever the stack is
taller than the SE leg, so ``wgc``'s floorplan is unchanged: its placed,
routed and finished layouts stay byte-equal to release 3.0's.

Runs
----

The trial runs took the first netlist through global route at four
threads in a scratch build; runs wgc8k-1 and wgc8k-2 are ``make LEVEL=wgc8k
eco`` at eight threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Global route
   * - trial, closure on Metal2 to Metal5
     - 922dfab
     - the west pair's channel closed at its east end by a 2 um
       obstruction on every signal layer
     - overflow 2, at both ends of the strip
   * - trial, Metal3 and Metal5 closure
     - db01480
     - the closure on the horizontal layers only, on which signals leave
       a channel
     - overflow of 1 to 3 tracks beside the NW mouths, in three runs
   * - trial, corridor
     - 685631a
     - a 20 um corridor east of the NW mouths' keep-outs kept free of cells
     - no overflow, WNS +0.635 ns
   * - wgc8k-1
     - b826f4f
     - the above, at eight threads
     - no overflow, WNS +0.647 ns, hold +0.118 ns (fast)
   * - wgc8k-2
     - 5b953d1
     - setup repair at placement (*wgc8k: trial netlist and placement*)
     - no overflow, WNS +0.587 ns, hold +0.107 ns (fast)

The obstruction on Metal2 and Metal4 took two vertical tracks from the
street's west edge where the strip meets it, and the router overflowed
there. Signals leave a channel on Metal3 and Metal5, so the closure needs
only those layers, and no net crosses it in any later run. The NW stack
is 1,520 um tall, and the upper pair's signals run south past the lower
pair's mouth to the logic at the inner corner. With cells packed against
the mouth keep-outs that gap overflowed by one to three tracks; the
corridor keeps it open.

A spare group placed in the rows below the occupancy memory's read pins
had pushed one of its capture flip-flops 40.3 um from its pin, over the
placed check's 40 um. The spare grid now leaves those rows to the capture
flip-flops (commit 1b7d996), and the farthest stands 35.6 um away.

Crossings
---------

``make LEVEL=wgc8k check-crossings`` counts, on the final global route of
run wgc8k-2, the nets across each mouth and the street, with clock nets
on their rule's tracks and the tracks derated by the global-route
adjustments:

.. list-table::
   :header-rows: 1

   * - Place
     - Layers
     - Signals
     - Clock nets
     - Tracks taken
     - Tracks after adjustment
   * - NW upper mouth (bank 0)
     - Metal3, Metal5
     - 158
     - 4
     - 166
     - 337
   * - NW lower mouth (bank 2)
     - Metal3, Metal5
     - 177
     - 3
     - 183
     - 337
   * - SE west mouth (bank 5)
     - Metal3, Metal5
     - 147
     - 3
     - 153
     - 337
   * - SE east mouth into the street (bank 7)
     - Metal3, Metal5
     - 151
     - 4
     - 158
     - 337
   * - Street, most crowded at y = 475 um
     - Metal2, Metal4
     - 185
     - 8
     - 199
     - 251
   * - West channel's closed end
     - Metal3, Metal5
     - 0
     - 0
     -
     -

One channel width carries the street with 52 tracks to spare, so it was
not widened. The plan's counts of about 211 signals a mouth assumed the
flat 12.15 tracks a row of ``wgc``'s derivation; the check counts the
band, free rows and capture rows as the router sees them, 337 tracks after
the adjustments.

Pins
----

The 133 west pins lie below the NW stack's halo at 4.01 um (review
finding D3 asks for at most 4.39 um). The plan's 4.32 um, nine Metal3
tracks, does not fit the edge between the stack's halo and the south
edge's corner margin, so the pitch follows the port count, as it does in
``wgc`` (5.62 um).

Checks seen to fail
-------------------

``scripts/check_floorplan.tcl`` passes ``wgc`` and ``wgc8k``, and fails a
``wgc8k`` placed layout with bank 7 moved 10 um west (orientation, stacks
and keep-outs), a trial layout with the east pair moved 10 um, and one
with the Metal3 closure removed. ``scripts/check_crossings.tcl`` fails a
trial global route in which six nets crossed the closed channel end.
