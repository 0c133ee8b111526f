r27: release 1.4 from a fresh clone
===================================

Run r27 is the hand-off run of release 1.4: a fresh clone of the release
commit 1908db9 with an empty build folder and an empty home folder, then::

    make signoff THREADS=8 SIGNOFF_ARGS=--release

It rebuilt release 1.2's layout for the ``[frozen]`` start (``REBUILD PASS``,
SHA-256 ``f2429fe339c1f68a...``), laid out the design, built the views and
signed off in 22 minutes. The final DEF has the same SHA-256 as run r25's
(``ead81d96db317b56...``).

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 566 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: density was not checked
   PASS  record       16 of 16 items passed
   figures: power_mw=53.043 setup_slack_ns=1.1334 hold_slack_ns=0.13798
   SIGNOFF PASS messina_pac: 31 passed; not applicable: rebuilt, levels, faults

The record check found every figure as run r25 wrote it. The kit's extra DRC
rules ran in run r25 on the same GDS, with no marker. The own checks passed
as in r25:

.. code-block:: text

   POWER-WITH-GLITCHES PASS: 61.065 mW within 65.35 mW
   YIELD 799 trunk nets with the spacing rule, 11745 trunk shapes, 133708 shapes compared, 0 closer than 0.420/0.420 um
   SCAN-TIMING PASS (slow and fast)
   SCAN PASS: 8 chains, 6953 flops, 12 lockup latches, 2658 cycles, 14319 output bits and 15463037 flop states checked
   XCHECK PASS: 2 of 2 runs
   VIEWS PASS: 7 points within tolerance
   SPARES PASS: 12 checks
   WRAP PASS

``make doc-figures`` on the run's build left the layout, placement and spare
pictures, the pin table and the input-requirements table of the release commit
unchanged, byte for byte.
