r38: release 2.1 from a fresh clone
===================================

Run r38 is ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on a fresh clone of
the release commit f6a2d17, with an empty build folder and an empty home folder.
It took 56 minutes::

   METAL-BASE PASS: the final DEF is release 1.4's (ead81d96db317b56...)
   METAL-CHANGE PASS: the final DEF is release 1.5's (e8739d691e086fb7...)
   SIGNOFF PASS messina_pac_metal: 31 passed; not applicable: rebuilt, levels, faults
   Verdict: EQUIVALENT (exit 0)
   SIGNOFF PASS messina_pac_w32: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL messina_pac_f166 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults

Release 1.5 and the derivative signed off in release mode with their record
checks, from the same final DEFs as runs r29 and r32, and every own check of
both passed (61.076 and 62.000 mW with glitches). The speed grade's final DEF is
r37's (``794b971fee4ceb1c...``) and its record check passed, so its figures are
r37's. In release mode the four pending rows count as failures, which is why the
speed grade fails here where r37 ended open: the locked testbench's two resets
runs fail its own stimulus check at 6.0096 ns (design review, finding V7), and
with them coverage, mutants and the gate-level resets runs. ``make`` exits 2 for
that reason alone.

Every own check of the speed grade passed: 64.519 mW with glitches, the yield
rules at zero, the clock report, scan timing at both corners, the scan shift
simulation of 8 chains, the four-state check with ID 0x50AC0303, the wrap test
at 6.0096 ns, 13 of 13 spare checks, the floorplan check, ``make macro-paths``
(read data +0.222 ns, data-pin hold +0.144 ns), ``make power-compare`` (119.4 pJ
per accepted sample against release 1.5's 116.7 pJ) and the views with their
check. ``make resets-standin``, which the target skipped after the sign-off's
failure, ran afterwards on r38's sign-off logs and passed (15 of 16 named checks
in each run, the 16th only on the stimulus check), and the target now runs it
whatever the sign-off's verdict. ``make BLOCK=messina_pac_f166 doc-figures`` on
r38's build left the committed pictures and tables unchanged.

In release mode the sign-off leaves out the kit's extra DRC rules, which r37 ran
on the same three layouts with 0 markers.
