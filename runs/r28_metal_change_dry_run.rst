r28: metal-only change, dry run
===============================

Run r28 tries the metal-only change mode on release 1.4's routed layout, with a
change of the kind the spare plan expects first in the search unit: an inverted
pass condition. Lane 0 now passes at or below the threshold::

    assign pass_group[0] = !(in_magnitude[0] > threshold);

The change is deliberate and not for release. It was run at 4 threads on a
local build of release 1.4, whose final DEF (SHA-256 ``ead81d96db317b56...``)
is that of run r25, with::

    make metal-signoff METAL_START=build/messina_pac/final THREADS=4 \
      METAL_CHANGE=tests/metal_change/lane0_pass.tcl METAL_PATCH=tests/metal_change/lane0_pass.patch

The change
----------

In release 1.4's netlist the compare of lane 0 ends in ``_34484_``
(``sg13g2_a22oi_1``), whose output ``_04800_`` drives only the D pin of
``u_search.pass[504]``. The change file takes the free ``inv_1`` of the nearest
complete group, puts it between the two and moves the flop's D pin to the
inverter's output.

.. code-block:: text

   METAL-CHANGE 799 clock trunk nets, 718 obstructions on Metal5
   METAL-CHANGE 89 of 89 spare groups complete
   METAL-CHANGE spare_g08_inv_1_0 taken for u_search.pass[504]$_DFF_P_, its group 66.3 um away
   METAL-CHANGE 1 spares used, 3 nets touched: spare_g08_low_5 _04800_ pass_lane0_inverted
   METAL-CHANGE cells added 0, removed 0, resized 0, moved 0, fill changed 0, nets rerouted 3
   PASS trunk_wire_other_layers_um: 0.00
   PASS reserved_track_shapes: 0
   PASS trunk_spacing_misses: 0

The router found no violation and the antenna check none. The final DEF
(SHA-256 ``7f81ee7be5c56252...``) differs from release 1.4's in the three nets
alone, and every component line is the same. The change and finish stages took
under a minute. Four runs from the same start, on commits 36a258a, 1908db9 and
ab9c928 with this flow, gave the same DEF and netlist, and the sign-off below
judged that DEF.

Sign-off
--------

The bench, coverage, mutants and gatesim groups were not run, because the bench
and model still hold release 1.4's function and would fail on the change. The
other groups of the layout and the logic were:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       5 of 5 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 7 of 22414 compare points rest on 20000 random cycles
   PASS  routing      6 of 6 items passed
   PASS  clocks       22 of 22 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 2062 s
   cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3
   SIGNOFF PARTIAL messina_pac_metal (not signed off): 11 passed

The worst slack of every mode and corner is the same as release 1.4's, from a
slack-only run of its own configuration on the same layout. The changed path
gains the inverter, and its wire from the compare to the flop grows from 52 to
211 µm. Slack at ``u_search.pass[504]/D`` in ns, from OpenSTA on the sign-off's
extracted SPEF, in functional mode:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.4
     - Change
   * - Worst setup, slow corner
     - 1.133
     - 1.133
   * - Worst hold, fast corner
     - 0.138
     - 0.138
   * - Setup at ``pass[504]/D``, slow corner
     - 2.435
     - 1.797
   * - Hold at ``pass[504]/D``, fast corner
     - 0.396
     - 0.449

Bad inputs
----------

``make metal-change-probe`` runs the change on two bad change files. Both fail
before anything is routed:

.. code-block:: text

   METAL-CHANGE-ERROR: no complete spare group holds a free sg13g2_mux4_1
   METAL-CHANGE-ERROR: 1 cells added: pass_lane0_inverter
   METAL-CHANGE-ERROR: .../tests/metal_change/new_cell.tcl changes cells, which needs new base layers

Not run, and open
-----------------

- The spare report failed the changed layout on 2 of its checks, since it read
  every spare against the plan's ties: ``spare_g08_inv_1_0/A driven by
  _34484_/Y`` and ``spare_g08_inv_1_0/Y drives u_search.pass[504]/D``. After
  the run the report took the change's list of used spares (``--used``), which
  ``make metal-change`` passes, and it passes all its checks on the same DEF
  with ``spare_g08_inv_1_0`` listed as used.
- No hand-off views were built for the change, and the scan shift and
  four-state checks were not run on its netlist. The change uses no flop, so
  the chains are as in release 1.4.
- The change file has no command for a spare flop's scan stitching or clock
  leaf. A change that uses a flop must move those pins itself.
