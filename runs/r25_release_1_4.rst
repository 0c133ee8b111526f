r25: release 1.4
================

Run r25 is the release 1.4 candidate: a fresh clone of commit 5f19fb6 with an
empty build folder and an empty home folder, then::

    make signoff THREADS=8 SIGNOFF_ARGS=--record

It rebuilt release 1.2's layout from commit d140939 for the ``[frozen]``
start and checked its final DEF (``REBUILD PASS``, SHA-256
``f2429fe339c1f68a...``), synthesized the sources, which now hold release 1.3,
laid them out with the ordinary flow and its spare cells, built the views,
signed off and ran the project's own checks, in 45 minutes. The final DEF
(SHA-256 ``ead81d96db317b56...``) is the same as that of two local builds at 8
threads. The commits after 5f19fb6 change no file that the layout reads.

Layout
------

.. code-block:: text

   SPARES 89 groups of 65 x 4 sites placed and fixed
   SPARES 4628 inputs tied in 89 groups
   PLACE unconstrained endpoints: 0
   CTS 799 trunk nets with the double-spacing rule, 1226 leaf nets
   ROUTE 89 diodes, 0 padded cells placed again clear of them
   ROUTE antenna round 1: 0 nets over the ratio
   ROUTE 0 router violations
   ECO 70 new or resized cells from the hold repair on extracted parasitics
   ECO 0 clock trunks with wire off Metal4/Metal5 after the ECO
   ECO 0 shape pairs closer than 0.420/0.420 um to a clock trunk after the ECO

The 89 diodes that the route stage counts are the spare groups' own, with
their pins open. The chains hold 869 or 870 flops each, with 12 lockup
latches, and the spare flops stay outside them.

Sign-off
--------

.. code-block:: text

   PASS  frozen       4 of 4 items passed           (ports, pins, pin_order, outline: 0 changes)
   PASS  equiv        6 of 6 items passed           (6953 of 6953 registers)
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 7 of 22414 compare points rest on 20000 random cycles
   PASS  structure    7 of 7 items passed
   PASS  lvs          10 of 10 items passed         (137528 instances, 49501 nets, 285 ports)
   PASS  drc          3 of 3 items passed, 1910 s   (862 KLayout rules, the kit's extra rules included)
         note: density was not checked
   PASS  mutants      2 of 2 items passed           (30 of 30, 20 of 20)
   PASS  coverage     3 of 3 items passed           (lines 100%, branches 99.48%)
   figures: bench_sample_rate_msps=499.25 synth_cells=37218 cell_area_um2=8.8132e+05
   power_mw=53.043 period_ns=7.142 setup_slack_ns=1.1334 hold_slack_ns=0.13798
   SIGNOFF PASS messina_pac: 30 passed; not applicable: rebuilt, levels, faults, record

The spares need no exception. The equivalence and RTL checks compare 6,953
registers, the synthesized netlist's, and find no compare point behind the
178 spare flops. The structure check lists no constant output, undriven net
or unread input among them, and LVS matches their open pins.

Own checks
----------

.. code-block:: text

   SPARES PASS: 12 checks
   PASS reach worst 95.6 um from u_regfile.kept_time\[26\]$_DFF_PP0_ at (1248.7, 1200.2) to spare_g59, 99th percentile 82.8 um, limit 100.0 um
   PASS leakage 2759 spares leak 481321.2 x 1pW = 0.481 uW in sg13g2_stdcell_typ_1p20V_25C
   power_with_glitches_mw 61.065
   POWER-WITH-GLITCHES PASS: 61.065 mW within 65.35 mW
   YIELD 799 trunk nets with the spacing rule, 11745 trunk shapes, 133708 shapes compared, 0 closer than 0.420/0.420 um
   CLOCK clk_core flops 6491, insertion 1.937 to 2.113 ns, mean 2.025, spread 0.176 ns
   SCAN-TIMING PASS (slow and fast)
   SCAN PASS: 8 chains, 6953 flops, 12 lockup latches, 2658 cycles, 14319 output bits and 15463037 flop states checked
   XCHECK PASS: 2 of 2 runs
   VIEWS PASS: 7 points within tolerance
   WRAP PASS

The floorplan check on the same layout (``make floorplan-check``, local build)
passes its 23 checks, among them ``scan_chains: 8 chains hold 6953 of 6953 scan
flops, 178 spare flops tied outside them``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r23)
     - Release 1.4 (r25)
   * - Power, and with glitches (mW)
     - 54.32, 62.57
     - 53.04, 61.07
   * - Setup slow, typ, fast (ns)
     - +0.504, +2.755, +2.986
     - +1.133, +2.492, +2.784
   * - Hold fast, slow (ns)
     - +0.132, +0.391
     - +0.138, +0.425
   * - Logic cells placed, spares, cell area (µm²)
     - 46,766, none, 850,411
     - 46,324, 2,759, 881,325
   * - Longest chain, shift cycles
     - 891
     - 870
   * - clk_core flops' clock spread at slow (ns)
     - 1.487, the 96 new flops up to 3.086 ns
     - 0.176
   * - Static IR drop
     - 0.22%
     - 0.18%

The worst setup path is again the first tree stage of a lane (+1.133 ns), no
longer the reply word, since the tree now clocks the event time's flops with
the rest. The typical and fast setup figures are the event port's output
paths.

Checks seen failing
-------------------

Each check that release 1.4 added was run once on a bad input:

.. code-block:: text

   make spare-probe
   FAIL incomplete_groups 1 of 89 groups incomplete: spare_g01 missing 1 sg13g2_xor2_1
   FAIL untied_inputs 1 of 4715 inputs off the plan: spare_g01_sdfrbpq_1_0/D floating
   spare-probe: the report fails the layout on the missing spare and the floating input
   CHECK_PLACED_DEF=<placed DEF without spare_g01_sdfrbpq_1_0/CLK on its tie> make floorplan-check
   FAIL scan_chains: 8 chains hold 6953 of 6954 scan flops, 175 spare flops tied outside them

The second ran on the layout of the first spare plan (88 groups, 176 spare
flops).

Not run
-------

Metal density and fill, dynamic IR drop and at-speed capture were not checked,
as the README lists. No change has yet been made in metal alone with the
spares.
