r16: release 1.1 from a fresh clone
===================================

Run r16 is the hand-off run of release 1.1: a fresh clone of commit 1d654f9, an
empty build folder and an empty home folder, then::

    make signoff THREADS=8 SIGNOFF_ARGS=--record

It rebuilt every stage from synthesis to GDS, wrote the hand-off views, ran the
full sign-off, wrote ``runs/signoff.csv`` and then ran the project's own checks.
It took 35 minutes on 8 threads, 26 of them in the DRC deck with the kit's extra
rules. The final DEF is the same, byte for byte, as that of run r15
(SHA-256 ``aa7993b2d63054e0...``), so the figures of the README, which come
from r15, are this layout's. After the run, ``make doc-figures`` in the same
clone rewrote the committed pictures, pin table and input-requirements table
without a byte of difference.

Sign-off
--------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1560 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_sample_rate_msps=499.25 synth_cells=37419 die_area_um2=2.3262e+06
   core_area_um2=2.3093e+06 cell_area_um2=8.77e+05 wire_length_um=3.4581e+06
   power_mw=59.357 period_ns=7.142 setup_slack_ns=1.0045 hold_slack_ns=0.043805
   SIGNOFF PASS messina_pac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record was written by this run, so the record check had nothing to compare.
``signoff/pending`` no longer exists, since the power goal is met.

Own checks
----------

.. code-block:: text

   YIELD 864 trunk nets: 83255 um on Metal4/Metal5, 322.18 um of pin access within 2.0 um of a cell, 0.00 um elsewhere
   YIELD 864 trunk nets with the spacing rule, 13472 trunk shapes, 143718 shapes compared, 0 closer than 0.420/0.420 um
   YIELD 10323 padded cells, 0 without a free site on each side
   SCAN-TIMING PASS (slow and fast)
   SCAN PASS: 8 chains, 7379 flops, 12 lockup latches, 2817 cycles, 15165 output bits and 17387229 flop states checked
   XCHECK PASS: 2 of 2 runs

The make target ended with exit code 0.

Checks on the project's scripts
-------------------------------

The floorplan check now holds the frozen outline. Run on a copy of r14's placed
DEF with the top row taken out, it failed with::

    FAIL outline_frozen: core 1927.20 x 1194.48 um, frozen 1927.20 x 1198.26 um, 0 unknown cells

Not run
-------

Metal density and fill, dynamic IR drop, and at-speed capture were not checked,
as the README lists. The glitch estimate of this layout is that of run r15.
