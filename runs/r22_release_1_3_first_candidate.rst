r22: first release 1.3 candidate
================================

Run r22 built release 1.3 for the first time from a fresh clone of commit
0065c39, with an empty build folder and an empty home folder::

    make signoff THREADS=8 SIGNOFF_ARGS=--record

It rebuilt release 1.2's layout from commit d140939, found its final DEF at
release 1.2's SHA-256 (``ECO-BASE PASS``), synthesized the patched RTL, ran the
change stage, release 1.2's ECO and finish stages and the views, and signed off
in 39 minutes. The sign-off passed, and the four-state reset check failed.

Sign-off
--------

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed        (862 KLayout rules, the kit's extra rules included)
   PASS  lvs          10 of 10 items passed
   SIGNOFF PASS messina_pac_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Own checks
----------

.. code-block:: text

   ID read returned 50ac0203, expected 50ac010w with w from 3 to 5
   XCHECK FAIL: rtl, 0 of 5 outputs unknown in 1003 samples, 1 register read errors
   XCHECK FAIL: netlist, 0 of 5 outputs unknown in 1003 samples, 1 register read errors

The four-state reset check reads ``ID`` once after reset and expected release
1.2's revision. The check is a test of the project's own, so its release 1.3
copy, which expects revision 0x02, joined the patch, and make runs that copy
for release 1.3 while the frozen design keeps the original. Both runs then
passed on r22's RTL and final netlist. Every other own check passed, and the
final DEF (SHA-256 ``58d97d68e2868fb3...``) is the same as that of the local
build on the same commit, so the change stage repeats exactly at 8 threads.

Before this run
---------------

Two faults of the change flow were found on the way, on local builds:

- The first patch was taken against release 1.2's synthesized netlist and
  joined to the database by instance name. The sign-off's equivalence check
  failed all 32 reply-word registers, because release 1.2's repairs had rebuilt
  gates under their synthesis names, so a name led to a net of another
  function. The patch is now taken against the netlist of the routed database
  itself, and ``scripts/eco_patch.py`` simulates the patched database at every
  joined pin before it writes the patch.
- Release 1.2's ECO stage, run after the change, resized start cells in its
  hold repair and then let the legalizer move them (one 88 µm). The change
  stage now marks every start cell dont-touch in the database, which the later
  repairs keep to.
