r41: release 2.2 with --release from a fresh clone
==================================================

Run r41 is ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on a fresh clone of
the release commit 37b0a2b, with an empty build folder and an empty home folder.
It took 71 minutes::

   METAL-BASE PASS: the final DEF is release 1.4's (ead81d96db317b56...)
   METAL-CHANGE PASS: the final DEF is release 1.6's (ffd0a77c6b7b50da...)
   SIGNOFF PASS messina_pac_metal: 31 passed; not applicable: rebuilt, levels, faults
   Verdict: EQUIVALENT (exit 0)
   SIGNOFF PASS messina_pac_w32: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SPEED-BASE PASS: the final DEF is release 2.1's (794b971fee4ceb1c...)
   SPEED-CHANGE PASS: the final DEF is the speed grade's (77d2ba02c69c81fa...)
   SIGNOFF FAIL messina_pac_f166 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults

The three final DEFs are run r40's, the derivative's ``f06be5794f4ab2b6...``
among them, and the record checks passed against r40's ``runs/signoff.csv``.
Release 1.6 and the derivative are signed off. The speed grade fails only on the
four checks that stay open on the rows of ``signoff/pending`` in a whole run,
since release mode counts them (*Design review*, finding V7), so ``make signoff``
ended with exit status 2.

Every own check passed on the three blocks: power with glitches (61.083,
61.367 and 64.526 mW), the clock reports, scan timing, the scan shift
simulation (8 chains, 6,955 flops), the four-state check with ID 0x50AC0303,
the wrap test, the spare checks, the views, ``make metal-report`` (212
endpoints), ``make speed-report`` (86 endpoints), ``make macro-paths``,
``make power-compare`` (116.7 and 119.4 pJ per accepted sample), the floorplan
check of release 2.1's layout and ``make resets-standin``.
