r05: full sign-off passes
=========================

With the four fixes of r04, the layout built from commit 48d1562 (build folder
``build/r05``) passed every check of the sign-off command:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  rtl          7 of 7 items passed
   PASS  crossings    10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   figures: bench_sample_rate_msps=499.25 synth_cells=35844 die_area_um2=2.3262e+06
     cell_area_um2=8.0957e+05 power_mw=75.488 period_ns=7.142
     setup_slack_ns=1.0548 hold_slack_ns=0.055735
   SIGNOFF PASS messina_pac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own scan shift simulation and four-state reset check passed on
its final netlist. The yield-rules report did not:

.. code-block:: text

   FAIL trunk_wire_other_layers_um: 795.57
   PASS reserved_track_shapes: 0
   PASS missing_padding: 0

Two clock trunks, the root of bank 0's magnitude gate and a stage gate of lane
1, ended in long Metal4 runs on ``sg13g2_buf_2`` leaves. Those runs broke the
Metal4 antenna ratio (200.92 against 200 on one pin), and the router's antenna
repair rerouted both nets on Metal2 and Metal3 without regard to their layer
setting. A new ECO stage on the routed database gives such leaves the next
buffer size and reroutes the trunks on their own layers (run r06).
