r21: release 1.1 as checked out
===============================

Run r21 checks that release 1.1 now has a commit that signs off as it is
checked out. It is a fresh clone of commit adeae80, which adds run r16's
``runs/signoff.csv`` to 1d654f9, with an empty build folder and an empty home
folder, then::

    make signoff THREADS=8

It rebuilt release 1.1 from synthesis to GDS in 34 minutes, 30 of them in the
DRC deck with the kit's extra rules.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   figures: bench_sample_rate_msps=499.25 synth_cells=37419 die_area_um2=2.3262e+06
   core_area_um2=2.3093e+06 cell_area_um2=8.77e+05 wire_length_um=3.4581e+06
   power_mw=59.357 period_ns=7.142 setup_slack_ns=1.0045 hold_slack_ns=0.043805
   SIGNOFF PASS messina_pac: 30 passed; not applicable: frozen, rebuilt, levels, faults

The final DEF is the same as that of runs r15 and r16 (SHA-256
``aa7993b2d63054e0...``), and the record check found all 16 recorded figures
again. The make target ended with exit code 0, with the project's own checks
of that commit passing. The control mutant that survived in release 1.1
(``u_lane0.beat_valid`` never reset) survived again, as its run records list.
