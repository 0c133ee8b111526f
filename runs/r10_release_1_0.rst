r10: release 1.0 from a fresh clone
===================================

Run r10 is the hand-off run of release 1.0: a fresh clone of commit fa1bb48,
an empty build folder and an empty home folder, then::

    make signoff THREADS=8 SIGNOFF_ARGS=--release

It rebuilt every stage from synthesis to GDS, wrote the hand-off views, ran the
full sign-off with the release bars and then the project's own checks. It took
12 minutes on 8 threads. The final DEF is the same, byte for byte, as that of
run r09 (SHA-256 ``de3d054d10306500...``), so the layout is unchanged. After
the run, ``make doc-figures`` in the same clone rewrote the committed pictures,
pin table and input-requirements table without a byte of difference.

The same command had run once before at commit 771975c, the first release
commit, before the input-requirements table and the full scan-timing tables
joined the documents. It gave the same sign-off result and figures. Release 1.0 is commit fa1bb48,
which changes only documents, scripts that write documents, and the tool notes
over 771975c.

Sign-off
--------

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 90 s
   PASS  slack        39 of 39 items passed, 116 s
   PASS  mutants      2 of 2 items passed, 250 s
   PASS  ir           2 of 2 items passed, 280 s
   PASS  lvs          10 of 10 items passed, 418 s
   PASS  drc          3 of 3 items passed, 432 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS messina_pac: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's figures with ``runs/signoff.csv``, which run
r09 wrote, and all 16 items passed: setup slack +1.196 ns, hold +0.108 ns,
826,751 µm² of standard cells, 78.4 mW, 499.25 Msps and 35,844 cells after
synthesis, as in r09. With the release bars the sign-off leaves out the kit's
extra DRC rules on a block of this size. Run r09 ran them on the same layout
with 0 markers.

Hand-off views
--------------

``make views`` wrote ``build/messina_pac/handoff``: the GDS that the sign-off
read, the LEF abstract, the Liberty and SPEF of the slow, typical and fast
corners (each corner in a session of its own), the netlist, the SDC of the
``func`` and ``shift`` modes, the yield-rules report and the view check.

.. code-block:: text

   PASS reserved_tracks: 0 shapes cover and 0 crowd 0 of 718 reserved tracks, of 13902 Metal5 shapes
   PASS empty_layers: 0 shapes on TopMetal2
   PASS signal_pins: 283 ports, 0 without a pin (), 0 with another direction (), 0 pins that are no port ()
   PASS pin_edges: 98 west, 82 east and 103 north pin shapes on their layers
   VIEWS PASS: 7 points within tolerance

Own checks
----------

.. code-block:: text

   PASS trunk_wire_other_layers_um: 0.00
   PASS reserved_track_shapes: 0
   PASS trunk_spacing_misses: 0
   PASS trunks_without_rule: 0
   PASS missing_padding: 0
   CLOCK clk_core flops 6636, insertion 1.959 to 2.132 ns, mean 2.046, spread 0.173 ns, SRAM clock pins 16 at 1.776 to 1.810 ns, -0.269 to -0.236 ns from the flops' mean
   SCAN-TIMING PASS
   SCAN PASS: 8 chains, 7098 flops, 10 lockup latches, 2712 cycles, 14606 output bits and 16104474 flop states checked
   XCHECK PASS: 2 of 2 runs

Not run
-------

Metal density was not checked, and the kit's extra DRC rules were left out by
the release bars (run r09 ran them). Everything else that the README lists as
open stays open.
