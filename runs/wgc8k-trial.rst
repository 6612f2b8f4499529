wgc8k: trial netlist and placement
==================================

``wgc8k`` is the sources of ``wgc_eco2`` built at 8,192 pixels, with the
CONFIG layout and ``VERSION`` of ``derivative/wgc8k``, synthesized with
``wgc_lp``'s clock gating (``make LEVEL=wgc8k synth``). This record counts
its first netlist against the plan, and budgets its placed timing and its
capture-to-filter paths before routing.

Size
----

The first netlist (commit 763aaeb, which the builds of runs wgc8k-1 and
wgc8k-2 reproduced byte for byte) against ``wgc_lp``'s synthesis and the
plan:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wgc8k``
     - ``wgc_lp``
     - Plan
   * - Standard cells
     - 35,567, and 9 memories
     - 30,991
     - about 33,000
   * - Flip-flops
     - 7,884
     - 7,418
     - 7,418 and 512 valid bits
   * - Clock gates
     - 736
     - 738
     -
   * - Cell area
     - 659,565 um2
     - 605,301 um2
     - about 640,000 um2
   * - Capture flip-flops
     - 384 (47 a bank and 8 at the occupancy memory)
     - 392 (48 a bank)
     - 384

The count is 8% over the plan and 15% over ``wgc_lp``. Synthesized alone,
the bucket writer grows by 2,409 cells from 4,096 to 8,192 pixels, while
the query unit shrinks a little: the 1,024 valid bits, their nine reads
a slot and the 256-bit clear cost about three times what the plan allowed
for them. The specification now plans 35,600 instances (*Ilsan-WGC
specification*, Size). Each bank keeps one capture flip-flop fewer,
because only the low 7 bits of the filed tag reach a report.

Placement
---------

The trial placement ran with ``wgc_lp``'s level settings and the floorplan
of *wgc8k: floorplan*. Timing is at the slow corner with scan inserted, the
clock gates in place, the grade's derates and the 0.26 ns uncertainty, on
ideal clocks and estimated wires, from the flow's placement report.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - WNS at placement
     - TNS
     - Worst path
   * - wgc8k-1
     - b826f4f
     - -0.68 ns
     - -19.6 ns
     - ``u_bucket_writer.step[2]`` to ``ram_addr[6]``
   * - wgc8k-2
     - 5b953d1
     - -0.017 ns
     - -2.3 ns
     - bank 4's read into ``u_query.capture_data[266]``

The first run missed the target of about 5% of the period (0.43 ns). Its
worst path is the neighbor select of the slot address: ``step[2]``
decoded by an ``and2_2`` drives five ``inv_1`` stages of 0.4 to 0.5 ns
each into the address arithmetic. Synthesis leaves the buffering of its
widest selects to layout (its note FLOW-045 names seven such nets), and
the flow's placement step repairs only slew and capacitance, so setup was
first repaired after the clock tree, where this run read +0.853 ns. The
fix is a setup repair right after the placement's own repair, switched on
for ``wgc8k`` by ``PLACE_REPAIR`` (``flow/place_repair.tcl``). It sized
3,569 cells up and 1,634 down and left 376 endpoints at -0.017 ns: the
memory reads into their capture flip-flops, which close only with the
memory clock's lead and so cannot close on ideal clocks. After the tree
the lead is 2.30 to 2.51 ns at slow (late at the memory's clock pin
against early at its first capture flip-flop), against the 0.6 ns that the
read budget needs.

Capture to filter (finding D2)
------------------------------

The far channel ends are what placement cannot shorten. The flow reports,
at global route, each memory's worst path from its capture flip-flops to a
register (``flow/groute_capture.tcl``), at slow:

.. list-table::
   :header-rows: 1

   * - Memory
     - Slack (wgc8k-2)
     - Ends apart
     - Wire
   * - ``u_slot_bank[0]``, NW upper, far west end
     - 3.209 ns
     - 1,432 um
     - 1,298 um
   * - ``u_slot_bank[1]``
     - 3.069 ns
     - 1,380 um
     - 1,488 um
   * - ``u_slot_bank[2]``
     - 3.825 ns
     - 681 um
     - 875 um
   * - ``u_slot_bank[3]``
     - 3.757 ns
     - 643 um
     - 551 um
   * - ``u_slot_bank[4]``, SE west pair
     - 3.127 ns
     - 1,458 um
     - 1,491 um
   * - ``u_slot_bank[5]``
     - 3.302 ns
     - 1,378 um
     - 1,637 um
   * - ``u_slot_bank[6]``, SE east pair, through the street
     - 2.325 ns
     - 2,301 um
     - 2,482 um
   * - ``u_slot_bank[7]``
     - 2.703 ns
     - 2,237 um
     - 2,449 um
   * - ``u_occupancy``
     - 4.706 ns
     - 716 um
     - 456 um

Each path ends at the facing filter's mask registers near the inner
corner. The longest, 2.5 mm of buffered wire from the east pair's far end
through the street, keeps 2.3 ns, so the register stage that the plan
held in reserve is not needed and the RTL keeps its pipeline. The RTL's
latency assertion, built at 8,192 pixels, passes in every bench run: a
bucket read reaches its first distance decision within 10 cycles, the
first distance coming 8 cycles after the read. With its window cut to 8
cycles in a scratch copy, 11 of the 12 bench runs fail on it.

What was not run
----------------

No timing-driven placement was tried, since the flow places with it off
on this kit (the scan flip-flops are swapped in after the floorplan).
