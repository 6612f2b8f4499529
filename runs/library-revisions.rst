Standard-cell Liberty revisions
===============================

Two Liberty files of each corner of the kit's standard cells are on the
machine, and the project reads both:

- the kit's own (``libs.ref/sg13g2_stdcell/lib``), header revision 0.1.4,
  read by synthesis, the hand-off views and every own timing check;
- the layout flow's platform copy, header revision 0.1.3, read by the
  layout steps and by sign-off, which takes its corners from the platform.

They differ in their delay and transition tables throughout, and revision
0.1.4 gives each input pin a rise and fall capacitance range where 0.1.3
gives one value; a timer takes the top of the range for the late paths.

How it showed
-------------

``wgc8k``'s functional slow Liberty view misses its minimum period by
0.030 ns (``signoff/pending``, ``wgc8k-views-period``), and the read-back
of its hand-off SDC reads -0.034 ns of setup at slow where sign-off reads
+0.213 ns. The first-pass record put this down to the project's own
extraction. That was wrong:

- Timed with sign-off's own slow SPEF in place of the views' SPEF, the
  hand-off netlist and SDC read the same -0.034 ns, on the same endpoint
  (``u_bucket_writer.read_live``).
- The two reports of that path, the view read-back's and sign-off's, have
  the same clock path, the same derates (1.113 and 1.05 late, 0.95
  early), the same uncertainty and nearly the same reconvergence credit
  (0.234 and 0.221 ns). The data path arrives 0.231 ns later in the
  read-back, spread over every cell: the launch flip-flop's output load
  reads 28.4 fF against 26.5 fF, and its inverter 0.218 against 0.204 ns.
- With the platform's Liberty in place of the kit's, the same read-back
  gives +0.212 ns of setup and +0.374 ns of hold, sign-off's figures.

Both files belong to the same kit release on this machine; which revision
a chip times with is the chip's choice. The block was closed to sign-off's
revision.

Figures
-------

``make library-revisions`` (``scripts/library_revisions.tcl``) times each
level's hand-off netlist, SPEF and functional SDC at slow and at fast, once
with each revision, and prints the worst setup and hold slack. The figures
below were run at commit 61f9992 on the finished layouts and views of the
five released levels, whose DEF files are byte-equal to those of the
clean-clone build that equals release 3.0, and of ``wgc8k``'s run wgc8k-2
(commit 5b953d1).

.. list-table:: Worst slack of the functional views (ns)
   :header-rows: 1

   * - Level
     - Setup at slow, 0.1.4
     - Setup at slow, 0.1.3
     - Hold at slow, 0.1.4
     - Hold at slow, 0.1.3
     - Hold at fast, 0.1.4
     - Hold at fast, 0.1.3
   * - ``wgc``
     - 0.939
     - 1.154
     - 0.316
     - 0.365
     - 0.099
     - 0.117
   * - ``wgc125``
     - 0.800
     - 1.054
     - 0.282
     - 0.314
     - 0.071
     - 0.099
   * - ``wgc_lp``
     - 0.418
     - 0.747
     - 0.300
     - 0.323
     - 0.105
     - 0.128
   * - ``wgc_eco1``
     - 0.657
     - 0.929
     - 0.293
     - 0.347
     - 0.097
     - 0.115
   * - ``wgc_eco2``
     - 0.496
     - 0.807
     - 0.300
     - 0.355
     - 0.086
     - 0.107
   * - ``wgc8k``
     - -0.034
     - 0.212
     - 0.325
     - 0.374
     - 0.104
     - 0.122

At slow the kit's revision reads 0.21 to 0.33 ns less setup slack and
0.023 to 0.055 ns less hold slack; at fast, 0.018 to 0.028 ns less hold
slack. The platform's figures equal sign-off's to within 2 ps at slow
(``wgc`` 1.154 against 1.156 ns, ``wgc_lp`` 0.747, ``wgc8k`` 0.212
against 0.213 ns).
Every released level keeps positive setup and hold slack on either
revision. ``wgc8k`` misses setup at slow by 0.034 ns on the kit's
revision, on one path, and passes on the platform's.

What was not done: the layout flow was not run on the kit's revision, and
sign-off was not given the kit's files as its corners, so no level is
signed off on revision 0.1.4. The typical corner and the shift mode were
not compared.
