r24: release 1.3 from a fresh clone
===================================

Run r24 is the hand-off run of release 1.3: a fresh clone of commit e34f125,
the release commit, with an empty build folder and an empty home folder,
then::

    make signoff THREADS=8 SIGNOFF_ARGS=--release

It rebuilt release 1.2's layout from commit d140939 (``ECO-BASE PASS``),
synthesized the patched RTL, ran the change stage, release 1.2's ECO and finish
stages and the views, and signed off with the release bars in 17 minutes. The
final DEF is the same, byte for byte, as that of run r23 (SHA-256
``58d97d68e2868fb3...``), so the figures of the README, which come from r23,
are this layout's. After the run, ``make eco-figures`` in the same clone rewrote
the committed pictures, pin table and input-requirements table without a byte
of difference.

Sign-off
--------

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 182 s
         note: placement: frozen.except allows 233 changes
         note: clock_tree: frozen.except allows 113 changes
   PASS  drc          3 of 3 items passed, 441 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: density was not checked
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_sample_rate_msps=499.25 synth_cells=37218 cell_area_um2=8.5041e+05
   power_mw=54.317 period_ns=7.142 setup_slack_ns=0.50391 hold_slack_ns=0.13167
   SIGNOFF PASS messina_pac_eco: 31 passed; not applicable: rebuilt, levels, faults

The record check found the 16 recorded figures of run r23 again, so the release
commit signs off as it is checked out. The ``[frozen]`` check applied and
passed against release 1.2's final DEF. In this release run the DRC deck left
out the kit's extra rules. Run r23 ran the deck with them on the same GDS and
found 0 markers.

Own checks
----------

.. code-block:: text

   FROZEN-EXCEPTIONS PASS: 8 register patterns, 12 leaf buffers, 233 removed cells
   POWER-WITH-GLITCHES PASS: 62.567 mW within 65.35 mW
   YIELD 851 trunk nets with the spacing rule, 13223 trunk shapes, 151603 shapes compared, 0 closer than 0.420/0.420 um
   SCAN-TIMING PASS (slow and fast)
   SCAN PASS: 8 chains, 6953 flops, 12 lockup latches, 2721 cycles, 14823 output bits and 15900062 flop states checked
   XCHECK PASS: 2 of 2 runs
   VIEWS PASS: 7 points within tolerance
   CHANGE-PATHS PASS (slow and fast)
   WRAP PASS

The make target ended with exit code 0.

Not run
-------

Metal density and fill, dynamic IR drop and at-speed capture were not checked,
as the README lists.
