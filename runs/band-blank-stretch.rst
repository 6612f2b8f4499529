Band after blank stretches
==========================

Two faults of the RTL were found at the block's ports. Both are mended at
their cause, and every level that has a layout was laid out again from the
mended RTL (commit 8de0c90) and run through the whole sign-off, which
passes for every level; four of them miss an own check.

Strips after a long blank stretch
---------------------------------

The bucket writer takes the row distance ``d`` as the 8-bit difference of
bucket rows, as the Band table of *Ilsan-WGC specification* gives it. Rows
wrap every 256 (8,192 lines), and a strip without an edge point sends
nothing. After 127 blank strips, the next strip lies 128 rows on and reads
as ``d`` = -128: its segments were reported out of band (kind 3), and so
were those of every strip up to row 19 after the wrap, 4,064 lines
unchecked. After 255 blank strips the next strip reads as the old row 0 to
3 rows on, and its segments were checked against records of 8,192 lines
before. The reference model and the case generator followed the same
table, so no case had shown it.

The row alone cannot tell these apart from a segment of an earlier strip,
which the documents give an outcome of its own. The scan can: a line of
4,096 pixels takes 1,024 ``clk_core`` cycles at four pixels a cycle, and a
strip 32,768 (twice that in ``wgc8k``). The bucket writer now counts the
cycles in which the started band has no segment to file, and after 2^21 of
them (2^22 in ``wgc8k``), 64 strips' scan, the band is no longer started,
so the next segment sets its own origin. 21 flip-flops and their
incrementer were added (22 in ``wgc8k``). The specification's Band and
Input order state what the band relies on: no point reaches the block
before its strip has been scanned, and every point reaches it within the
scan of 32 further strips. Under that, a jump of 128 rows or more comes
after at least 96 strips' time and always finds the band emptied, and a
segment of the same or the next three strips comes within 35.

The model takes a blank word in a point stream (no point for the cycles in
its low 32 bits) and empties the band the same way. A stretch within 256
cycles of the expiry raises an error, since the writer's wait and the
stretch at the ports differ by a few cycles.

.. list-table::
   :header-rows: 1

   * - Check
     - Before the mend (8a25756)
     - After
   * - Model checks, 127, 255, 63 and 65 blank strips
     - 4 of 51 fail (model without the expiry)
     - 51 of 51 pass
   * - ``make blank-check``, ``wgc`` (14.6 million cycles)
     - FAIL, 9 errors: two kind-3 reports and ``OUT_OF_BAND`` 2 after 127
       strips, a gap report against A after 255
     - PASS in 68 to 71 s
   * - ``make LEVEL=wgc8k blank-check`` (29.2 million cycles)
     - FAIL, the same 9 errors
     - PASS in 146 s
   * - ``blank_short`` with the expiry cut to 32 strips
     - -
     - FAIL, the gap report against A is missing

The blank test is a bench run of its own (``+test=blank``), out of
sign-off's twelve runs, whose 40 seconds together it would exceed many
times in the gate-level simulation. CI runs it for ``wgc`` and ``wgc8k``.
The sign-off bench does not reach the expiry: its mutant of the expiry
stuck at 1 is caught (``reg_reset``), and one stuck at 0 would survive it.

Read latency after a core reset
-------------------------------

The read-latency assertion of the 8,192-pixel build looks 9 and 10 cycles
back, and its ``disable iff`` held it off only in the cycles in which the
synchronized core reset was low. A read issued just before a core reset
shorter than about ten cycles, whose pair the reset discarded, was judged after the
release and stopped the run. The assertion now also requires the reset to
have been released at each of the 10 edges before the edge it judges.

The ``core_reset`` run of the 8,192-pixel bench now resets the core for 5
cycles at each of 157 edges of a stream of facing reads (nine segments of
normal 192 in row 50, columns 19 to 21, and twelve of normal 64 in column
20, ``FACING_TOL`` 32), and after each release streams the whole case
again, whose reports and counters must match. On the RTL before the mend
it stops at offset 98 with "a bucket read did not reach its first
distance within 10 cycles"; the bench before it passed that RTL. With the
assertion's window cut to 8 cycles in a scratch copy of the mended RTL, 11
of the 12 runs fail, 208 of the ``core_reset`` run's misses from the new
sweep. The run grows from 4,696 to 89,944 cycles.

The simulator does not stop at a failed assertion: it prints the bench's
``BENCH PASS`` and exits with status 1. The blank test, the scan shift
simulation and the four-state checks read that status now, and each was
seen to fail on a simulator run that exits 1 after ``BENCH PASS``.

Layouts
-------

Every level was synthesized and laid out again at commit 8de0c90 in a
clean clone at eight threads: ``wgc``, ``wgc125``, ``wgc_lp`` and ``wgc8k``
as full layouts, ``wgc_eco1`` as the functional change on the new routed
database of ``wgc``, and ``wgc_eco2`` in metal only on the new one of
``wgc_eco1``. Their scripts, settings and patches are those of release
3.0. A full layout took 7 to 8 minutes, two side by side, and each change
about a minute and a half. The flow's own figures:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ns, slow, routed)
     - Hold (ns)
     - Overflow
     - Routing markers
   * - ``wgc``
     - +1.529
     - +0.110
     - 0
     - 0
   * - ``wgc125``
     - +0.961
     - +0.080
     - 0
     - 0
   * - ``wgc_lp``
     - +0.331
     - +0.055
     - 0
     - 0
   * - ``wgc_eco1``
     - +0.501 (578 cells added, 43 removed, 0 moved or resized)
     - +0.110
     - 0
     - 0
   * - ``wgc_eco2``
     - +0.367 (92 spare pins, 58 nets routed)
     - +0.110
     - 0
     - 0
   * - ``wgc8k``
     - +0.531
     - +0.106
     - 0
     - 0

Global-route overflow at the occupancy memory
---------------------------------------------

The final global routes of ``wgc`` and ``wgc125`` end with overflow, which
the own overflow check fails, though their detailed routes end with 0
violations and sign-off's routing and DRC checks pass. ``wgc_lp`` and
``wgc8k`` route clean. At release 3.0, built again here at 8a25756, the
final route of ``wgc`` was clean, with one edge over at an intermediate
route.

.. list-table::
   :header-rows: 1

   * - Level
     - Edges over, one track each
     - Where
   * - ``wgc``
     - 6 (capacities 10 to 25)
     - x 1,318 to 1,339 um, y 929 to 965 um, at the occupancy memory's lower
       left corner (1,335.2, 960.12)
   * - ``wgc125``
     - 6 (capacities 10 to 26)
     - 4 at the same corner, 2 at (1,822 to 1,836, 662 to 677) um, the
       west mouth of bank 7

The nets over the corner run between the logic west of the memory, in the
gap beside the NW stack, and the query and capture logic below it, and
into the memory's leftmost pins on its bottom edge. The initial route of
the stage already overflowed there (4 edges in ``wgc``), before any repair.
Three trials on ``wgc``:

.. list-table::
   :header-rows: 1

   * - Trial
     - Final global route
   * - A second route with 0.2 of Metal3 kept from the router instead of 0.3
     - 2 edges over, at the same corner; the horizontal capacity there
       rose from 25 to 26 tracks only (commit 1e55385, taken back in
       6929d8a)
   * - Spare groups kept a halo's width off every halo corner (group 35
       stood at 1,305 to 1,335 um, 930 to 937 um), scratch copy
     - 5 edges over, at the same corner
   * - A soft placement keep-out of three halos at the memory's lower left
       corner, scratch copy
     - not reached: detailed placement failed its check, since a capture
       flip-flop fixed beside the memory's pins (``u_query.capture_count[0]``)
       lies under the keep-out once the legalizer hardens it

So neither the router's reserve nor the spare group is the cause, and the
corner also holds the capture flip-flops of the memory's leftmost pins.
``wgc_eco1`` and ``wgc_eco2`` are made on the layout of ``wgc`` as it is,
and the overflow stays open in ``signoff/pending``. A fix in the
floorplan moves every level's layout, and so needs every level laid out
and signed off again.

Sign-off
--------

Each level had one whole sign-off run with ``--record`` and then every own
check (``make signoff-level``), one level at a time, in the clone. The
clone followed the branch while the runs went on; from commit 8f26af2 on,
nothing that sign-off reads changed but the changes' configurations.
``wgc8k``'s run began before the blank test and its reset sweep came in,
so its bench, coverage, mutants and gate-level simulation were run again
at 8f26af2 with the final bench (``--only``), and pass: 28 of 30 mutants
and 20 of 20 in control caught, 99.87% of lines and 99.44% of branches.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Power (mW)
     - DRC (s)
     - Own checks
   * - ``wgc``
     - SIGNOFF PASS
     - +1.246
     - +0.118
     - 55.87
     - 1,985
     - overflow check fails (6 edges)
   * - ``wgc125``
     - SIGNOFF PASS
     - +0.705
     - +0.105
     - 61.29
     - 2,054
     - overflow check fails (6 edges)
   * - ``wgc_eco1``
     - SIGNOFF FAIL (``frozen``), then SIGNOFF PASS (DRC 1,637 s)
     - +0.283
     - +0.123
     - 55.92
     - 1,720
     - views fail on the kit's Liberty (0.020 ns)
   * - ``wgc_eco2``
     - SIGNOFF PASS
     - +0.206
     - +0.124
     - 55.92
     - 1,599
     - views fail on the kit's Liberty (0.020 ns)
   * - ``wgc_lp``
     - SIGNOFF PASS
     - +0.235
     - +0.112
     - 32.41
     - 1,724
     - all pass
   * - ``wgc8k``
     - SIGNOFF PASS
     - +0.491
     - +0.125
     - 38.93
     - 2,488
     - all pass

The first run of ``wgc_eco1`` failed ``frozen``: its configuration still
excepted the 50 cells that the patch had removed from the base of release
3.0, where the patch on the new base removes 43 others. The own
configuration check failed on the same names and on the ceilings, which
follow the patch: 655 added cells for its 437 (687 for 458 before) and 58
rerouted nets for ``wgc_eco2`` (60 before). The configurations now carry
the new patches' figures (5ed1de8 and the commit after it), and the second
run of ``wgc_eco1`` ends with ``SIGNOFF PASS``. ``wgc_eco2``'s run had held
the old ceiling of 60 rerouted nets and measured 58; a run of ``goals``
alone cannot judge the new ceiling, since it measures no figure, so only
the own configuration check holds it.

Setup fell most in the changes and in ``wgc_lp``. In ``wgc_eco1`` the worst
path runs from the query's candidate count through the counter's carry
chain of the change into ``CANDIDATES`` bit 29 (+0.283 ns, +1.156 ns at
release 3.0), and on the kit's Liberty revision its slow view misses its
minimum period by 0.020 ns, as does ``wgc_eco2``'s, which stays open in
``signoff/pending``. In
``wgc_lp`` the worst path is a reset recovery check of a spare flip-flop
(+0.235 ns), the worst data path +0.563 ns. ``wgc8k``'s tree came out 0.8
to 1.2 ns shorter than in its first pass, and with it the Liberty views
now meet every port's hold budget and the slow period (0.200 ns to spare
on the kit's revision); why the first pass built the longer tree was not
traced.

On the kit's Liberty revision 0.1.4 the views read 0.08 to 0.32 ns less
setup slack at slow and 0.016 to 0.032 ns less hold slack at fast than on
the platform's 0.1.3 (``make library-revisions``); every level keeps
positive slack on both but the two changes, which read -0.023 ns
(``wgc_eco1``) and -0.111 ns (``wgc_eco2``, a counter read through a
spare multiplexer) at slow on 0.1.4.

What was not run
----------------

- No release run (``make signoff`` from a clean checkout with an empty
  build folder) was made of these layouts.
- ``make extraction-tables`` was not run again; the tables and the metal
  stack did not change.
- The blank test is not among sign-off's bench runs (see above), and the
  8,192-pixel reset sweep uses 5-cycle resets only.
