r20: release 1.2 from a fresh clone
===================================

Run r20 is the hand-off run of release 1.2: a fresh clone of commit d140939,
the release commit, with an empty build folder and an empty home folder,
then::

    make signoff THREADS=8 SIGNOFF_ARGS=--release

It rebuilt every stage from synthesis to GDS, wrote the hand-off views, ran the
full sign-off with the release bars and then the project's own checks. It took
13 minutes on 8 threads. The final DEF is the same, byte for byte, as that of
run r19 (SHA-256 ``f2429fe339c1f68a...``), so the figures of the README, which
come from r19, are this layout's. After the run, ``make doc-figures`` in the
same clone rewrote the committed pictures, pin table and input-requirements
table without a byte of difference.

Sign-off
--------

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   PASS  drc          3 of 3 items passed, 444 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: density was not checked
   figures: bench_sample_rate_msps=499.25 synth_cells=36887 die_area_um2=2.3262e+06
   core_area_um2=2.3093e+06 cell_area_um2=8.377e+05 wire_length_um=3.3765e+06
   power_mw=54.193 period_ns=7.142 setup_slack_ns=1.0514 hold_slack_ns=0.13167
   SIGNOFF PASS messina_pac: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the 16 recorded figures of run r19 in the clone's
``runs/signoff.csv`` and found them all again, so the release commit signs off
as it is checked out. In this release run the DRC deck left out the kit's extra
rules. Run r19 ran the deck with them on the same GDS and found 0 markers.

Own checks
----------

.. code-block:: text

   signoff_power_mw 54.193
   glitch_increment_mw 8.222
   power_with_glitches_mw 62.415
   POWER-WITH-GLITCHES PASS: 62.415 mW within 65.35 mW
   YIELD 848 trunk nets with the spacing rule, 12937 trunk shapes, 142427 shapes compared, 0 closer than 0.420/0.420 um
   SCAN-TIMING PASS (slow and fast)
   SCAN PASS: 8 chains, 6855 flops, 12 lockup latches, 2619 cycles, 14105 output bits and 15019733 flop states checked
   XCHECK PASS: 2 of 2 runs
   VIEWS PASS: 7 points within tolerance

The make target ended with exit code 0.

Not run
-------

Metal density and fill, dynamic IR drop and at-speed capture were not checked,
as the README lists.
