r32: release 2.0 candidate, both blocks
=======================================

Run r32 is the candidate of release 2.0: ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` on a fresh clone of commit b6ef470, with an empty build
folder and an empty home folder, under the lock that adds the derivative's
limits and the folded bench and model. It built and signed off release 1.5 of
the eight-macro block and then the derivative ``messina_pac_w32``, one after
the other, in 90 minutes, and wrote ``runs/signoff.csv`` for both.

Release 1.5
-----------

``make metal-base`` rebuilt release 1.4 with make in a copy of commit 1908db9,
and the change flow of this checkout made the change on it::

   METAL-BASE PASS: the final DEF is release 1.4's (ead81d96db317b56...)
   METAL-CHANGE cells added 0, removed 0, resized 0, moved 0, fill changed 0, nets rerouted 30
   METAL-CHANGE PASS: the final DEF is release 1.5's (e8739d691e086fb7...)
   SIGNOFF PASS messina_pac_metal: 30 passed; not applicable: rebuilt, levels, faults, record

Every group ran with the folded bench and model, which equal release 1.5's
patched copy, and ``frozen`` with ``base_layers`` passed against release 1.4's
rebuilt layout. The own checks passed as in run r29 (61.076 mW with glitches,
yield rules at zero, scan shift simulation of 8 chains and 6,954 flops,
four-state check with ID 0x50AC0303, wrap test, spare report, 145 changed
endpoints met, the five change probes). The figures are r29's.

The derivative
--------------

The derivative's flow ran from synthesis (36,925 cells) to its views in the
outline fixed at its RTL freeze. Its final DEF (SHA-256 ``1e11cfe4e8a4a0dd...``)
is the same as the local build of the same commit at 8 threads::

   SIGNOFF PASS messina_pac_w32: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 1718 s
   PASS  lvs          10 of 10 items passed, 455 s
   POWER-WITH-GLITCHES PASS: 62.000 mW within 65.35 mW
   SPARES PASS: 13 checks
   PASS reach worst 95.1 um from u_search.pass\[257\]$_DFF_P_ at (1865.0, 224.9) to spare_g87
   PASS macro_positions: two rows of two on the south edge, gaps 156.00 155.30 156.00 um, channel 103.61 um

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (eight macros)
     - Derivative (four macros)
   * - Workload power, typical corner
     - 53.05 mW (limit 62.7)
     - 53.41 mW (limit 54.5)
   * - SRAM macros' power
     - 4.77 mW
     - 4.51 mW
   * - Clock-tree power
     - 10.92 mW
     - 11.43 mW
   * - Power with glitches
     - 61.08 mW
     - 62.00 mW
   * - Setup slack, slow / typ / fast
     - +1.133 / +2.492 / +2.784 ns
     - +0.938 / +2.466 / +2.768 ns
   * - Hold slack, fast / slow
     - +0.133 / +0.406 ns
     - +0.109 / +0.354 ns
   * - Read data out of the macros, slow (hand-off views)
     - +1.277 ns
     - +1.024 ns
   * - Macro inputs: setup at slow, hold at fast (hand-off views)
     - +1.289, +0.142 ns
     - +1.395, +0.150 ns
   * - SRAM clock lead at slow
     - 0.148 to 0.251 ns
     - 0.139 to 0.157 ns
   * - Port-register skew
     - 0.069 ns
     - 0.056 ns
   * - Die
     - 1929.12 x 1205.82 µm, 2,326,171 µm²
     - 1874.88 x 1171.80 µm, 2,196,984 µm²
   * - Utilization at the floorplan / final
     - 52.39% / 58.09%
     - 51.97% / 58.20%
   * - Static IR drop, VDD / VSS
     - 2.21 / 1.84 mV (0.18%)
     - 2.47 / 2.01 mV (0.21%)
   * - Cells placed, standard-cell area
     - 49,083, 881,325 µm²
     - 49,149, 883,943 µm²
   * - Spares
     - 89 groups, 2,759 cells, 4.25%
     - 96 groups, 2,976 cells, 4.57%
   * - Scan
     - 6,954 flops, 8 chains of 869 or 870
     - 6,954 flops, 8 chains of 869 or 870

The two figures from the hand-off views come from ``make macro-paths`` (its
script, ``scripts/macro_paths.tcl``, was written after r32 and run on r32's
build folders). The read path lost 0.25 ns against the eight-macro block, close
to the 0.18 ns that the 256x32's slower table costs (design review), and the
data pins' hold, the subject of finding W2, kept +0.150 ns at the fast corner
with the flow's ordinary margins.

Worst paths
-----------

From the sign-off's own reports (``python3 scripts/worst_paths.py
build/messina_pac_w32/signoff/timing/func``), the worst path of each clock in
``func``:

.. list-table::
   :header-rows: 1
   :widths: 12 10 9 30 39

   * - Check
     - Clock
     - Slack (ns)
     - Start
     - End
   * - Setup, slow
     - clk_core
     - 0.938
     - ``u_code.code_rotated[87]``
     - ``u_lane2.u_tree_q.stage1_heap[14]``
   * - Setup, slow
     - clk_adc
     - 2.473
     - ``rxb_in[41]``
     - ``u_rxb.stage1_q[41]``
   * - Setup, slow
     - clk_reg
     - 4.212
     - ``reg_wdata[4]``
     - ``u_bridge.request_wdata[4]``
   * - Hold, fast
     - clk_core
     - 0.135
     - ``u_lane0.g_slot[2].slot_i[1]``
     - ``u_lane0.g_slot[1].slot_i[1]``
   * - Hold, fast
     - clk_adc
     - 0.109
     - ``u_rxb.stage1_q[20]``
     - ``u_rxb.stage1_q[13]`` (scan input)
   * - Hold, fast
     - clk_reg
     - 0.173
     - ``reg_req``
     - ``u_bridge.request_pending``

The worst clk_core setup path is the rotating code into lane 2's first tree
stage, which now sits in the second lane slot from the west, farther from
``u_code`` at the north centre than in the eight-macro block. In ``shift``,
clocked paths keep at least +17.33 ns at the slow corner and the scan ports and
lockup hops at least +0.151 ns of hold at the fast corner (``make
scan-timing``).

Not run
-------

``make fold-proof`` joined ``make signoff`` after r32 started, so r32 did not
run it. It passed on the same sources before (equivalent, with the certificate
checked), and the release run repeats it. The kit's extra DRC rules ran on both
blocks with 0 markers.
