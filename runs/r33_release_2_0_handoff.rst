r33: release 2.0 from a fresh clone
===================================

Run r33 is ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on a fresh clone of
the release commit d82da5e, with an empty build folder and an empty home folder.
It took 49 minutes and ended with every step passing::

   METAL-BASE PASS: the final DEF is release 1.4's (ead81d96db317b56...)
   METAL-CHANGE PASS: the final DEF is release 1.5's (e8739d691e086fb7...)
   SIGNOFF PASS messina_pac_metal: 31 passed; not applicable: rebuilt, levels, faults
   Verdict: EQUIVALENT (exit 0)
   SIGNOFF PASS messina_pac_w32: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.5 passed ``frozen`` with ``base_layers``, its goals (0 cells added,
removed, resized or moved) and the record check, with its own checks (61.076 mW
with glitches, yield rules at zero, the scan shift simulation, the four-state
check with ID 0x50AC0303, the wrap test, the spare report, the change report and
the five change probes). The fold proof showed the eight-macro netlist of the
folded RTL equal to release 1.5's patched RTL, with the certificate checked. The
derivative's final DEF is r32's (``1e11cfe4e8a4a0dd...``), its record check
passed, and its own checks passed with r32's figures (62.000 mW with glitches,
yield rules at zero, 8 chains in the scan shift simulation, the four-state check,
the wrap test, 13 of 13 spare checks, 23 of 23 floorplan checks, read data
+1.024 ns and data-pin hold +0.150 ns from ``make macro-paths``). The views of
both blocks were built and checked.

``make BLOCK=messina_pac_w32 doc-figures`` and ``make metal-figures`` on r33's
build left the committed pictures and tables unchanged. In release mode the
sign-off leaves out the kit's extra DRC rules, which r32 ran on the same two
layouts with 0 markers.
