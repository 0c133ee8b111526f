r40: release 2.2's candidate, three blocks from one commit
==========================================================

Run r40 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a fresh clone of
commit ce2dba3, with an empty build folder and an empty home folder. It took
110 minutes and built and signed off the three blocks one after the other::

   METAL-BASE PASS: the final DEF is release 1.4's (ead81d96db317b56...)
   METAL-CHANGE PASS: the final DEF is release 1.6's (ffd0a77c6b7b50da...)
   SIGNOFF PASS messina_pac_metal: 30 passed; not applicable: rebuilt, levels, faults, record
   Verdict: EQUIVALENT (exit 0)
   SIGNOFF PASS messina_pac_w32: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SPEED-BASE PASS: the final DEF is release 2.1's (794b971fee4ceb1c...)
   SPEED-CHANGE PASS: the final DEF is the speed grade's (77d2ba02c69c81fa...)
   SIGNOFF OPEN messina_pac_f166 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults, record

Release 1.6 and the speed grade's change were rebuilt to run r39's final DEFs,
and the derivative's new layout to the same DEF as r39's (``f06be5794f4ab2b6...``).
The fold proof found the sources equal to release 1.6's patched RTL. DRC with the
kit's extra rules found 0 markers and LVS was clean on all three blocks. The run
wrote ``runs/signoff.csv`` for the three blocks.

The make ended with exit status 2, on one own report: ``make power-compare``,
called for the speed grade with the change's own build folder, found no folder
of release 1.6, because that folder is defined only in the top-level make. The
next commit passes it as ``COMPARE_BASE``, and the report then ran on r40's
builds (release 1.6 116.7 pJ and the speed grade 119.4 pJ per accepted sample).
Every other own check passed on all three blocks: power with glitches (61.083,
61.367 and 64.526 mW), the clock reports, scan timing, the scan shift
simulation of 8 chains and 6,955 flops, the four-state check with ID
0x50AC0303, the wrap test, the spare checks, the views, ``make metal-report``
(212 endpoints) and ``make speed-report`` (86 endpoints), ``make macro-paths``
on the derivative and the speed grade, the floorplan check of release 2.1's
layout, and ``make resets-standin``.

The speed grade's sign-off passed every check but the four that stay open on
the rows of ``signoff/pending`` (*Design review*, finding V7). ``frozen`` passed
against release 2.1's layout with its base layers, and the goals of 0 cells
added, removed, resized and moved passed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Derivative
     - Speed grade
   * - func setup: slow, typical, fast
     - +1.133, +2.492, +2.784 ns
     - +1.002, +2.447, +2.746 ns
     - +0.149, +1.320, +1.620 ns
   * - func hold: slow, typical, fast
     - +0.406, +0.244, +0.133 ns
     - +0.402, +0.263, +0.140 ns
     - +0.415, +0.260, +0.119 ns
   * - Scan shift: clocked paths at slow, scan ports and lockup hops' hold at fast
     - +17.56 ns, +0.143 ns
     - +17.50 ns, +0.166 ns
     - +17.53 ns, +0.148 ns
   * - Port-register skew
     - 0.069 ns
     - 0.067 ns
     - 0.075 ns
   * - Read data at slow, data-pin hold at fast (``make macro-paths``)
     - not run (+1.277, +0.142 ns in r32)
     - +1.055, +0.140 ns
     - +0.222, +0.144 ns
   * - Utilization, final
     - 58.09%
     - 58.40%
     - 58.02%
   * - Static IR drop, VDD and VSS
     - 2.21, 1.84 mV (0.18%)
     - 2.28, 1.86 mV (0.19%)
     - 2.21, 2.05 mV (0.18%)
   * - Yield rules
     - 0 (301.64 µm exempt), 0, 0, 0
     - 0 (356.49 µm exempt), 0, 0, 0
     - 0 (323.67 µm exempt), 0, 0, 0
   * - Power, with glitches
     - 53.06, 61.08 mW
     - 53.41, 61.37 mW
     - 56.55, 64.53 mW
   * - Cells synthesized, placed
     - 37,164, 49,083
     - 37,038, 49,697
     - 37,126, 49,061
   * - Flops, spares used
     - 6,955, 12
     - 6,955, 0
     - 6,955, 1
   * - Mutants, control mutants, lines, branches
     - 100%, 100%, 100%, 100%
     - 100%, 100%, 100%, 100%
     - open (pending rows)
