r30: release 1.5 from a fresh clone
===================================

Run r30 checks release 1.5 as a new user gets it: a fresh clone of the release
commit 3450894, with an empty build folder and an empty home folder, at 8
threads::

    make signoff THREADS=8 SIGNOFF_ARGS=--release

It took 30 minutes and ended with exit 0.

.. code-block:: text

   METAL-BASE PASS: the final DEF is release 1.4's (ead81d96db317b563364d344a351f7c34a517fa8571181553795e062665b1dce)
   METAL-CHANGE cells added 0, removed 0, resized 0, moved 0, fill changed 0, nets rerouted 30
   PASS  frozen       9 of 9 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       16 of 16 items passed
   PASS  drc          3 of 3 items passed
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS messina_pac_metal: 31 passed; not applicable: rebuilt, levels, faults

The final DEF has SHA-256 ``e8739d691e086fb7...``, the same as run r29's, and
the record check found r29's figures. In release mode the sign-off leaves out
the kit's extra DRC rules, as in run r27; run r29 ran them on the same layout
with 0 markers.

Every own check passed: power with glitches 61.076 mW, the yield-rules report
at zero, the clock and scan-timing reports, the scan shift simulation (8
chains, 6,954 flops, 12 lockup latches), the four-state check on the patched
RTL and the netlist, the wrap test, the change report (the same file as r29's),
the change's path report (145 endpoints at each corner) and the change flow's
five probes. ``make metal-figures`` on r30's build left the document figures
and tables unchanged.
