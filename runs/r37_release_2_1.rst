r37: release 2.1's candidate, three blocks from one commit
==========================================================

Run r37 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a fresh clone of
commit 59dc682, with an empty build folder and an empty home folder. It took
121 minutes and built and signed off the three blocks one after the other::

   METAL-BASE PASS: the final DEF is release 1.4's (ead81d96db317b56...)
   METAL-CHANGE PASS: the final DEF is release 1.5's (e8739d691e086fb7...)
   SIGNOFF PASS messina_pac_metal: 30 passed; not applicable: rebuilt, levels, faults, record
   Verdict: EQUIVALENT (exit 0)
   SIGNOFF PASS messina_pac_w32: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN messina_pac_f166 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults, record

Release 1.5 and the derivative were rebuilt to their released final DEFs
(e8739d69... and ``1e11cfe4e8a4a0dd...``) with the core period taken from
their design files, and both signed off with the kit's extra DRC rules and
every own check passing (61.076 and 62.000 mW with glitches). The run wrote
``runs/signoff.csv`` for the three blocks.

The speed grade's final DEF is ``794b971fee4ceb1c...``, the same as run r36's.
Its sign-off passed every check but four, which stay open on the rows of
``signoff/pending``: the two resets runs of the locked testbench fail its own
stimulus check at 6.0096 ns (design review, finding V7), so coverage and
mutants cannot run and the gate-level resets runs fail alike. ``frozen`` passed
against release 1.4's layout with ports, pins, pin order, outline and TopVia1
to TopMetal2. DRC with the extra rules found 0 markers and LVS was clean. Every
own check passed: 64.519 mW with glitches, the yield rules at zero, the clock
report, scan timing at both corners, the scan shift simulation of 8 chains, the
four-state check with ID 0x50AC0303, the wrap test at 6.0096 ns, 13 of 13
spare checks, the floorplan check and ``make macro-paths``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (r29, again in r37)
     - Speed grade
   * - clk_core
     - 7.142 ns
     - 6.0096 ns
   * - func setup: slow, typical, fast
     - +1.133, +2.492, +2.784 ns
     - +0.149, +1.320, +1.620 ns
   * - func hold: slow, typical, fast
     - +0.406, +0.244, +0.133 ns
     - +0.415, +0.260, +0.119 ns
   * - Reset pins' bound in shift, slow
     - +2.712 ns at 7.142 ns
     - +1.359 ns at 6.0096 ns
   * - Scan shift: clocked paths at slow, scan ports and lockup hops' hold at fast
     - +17.56 ns, +0.143 ns
     - +17.53 ns, +0.148 ns
   * - Port-register skew
     - 0.069 ns
     - 0.075 ns
   * - Read data at slow, data-pin hold at fast (``make macro-paths``)
     - +1.277 ns, +0.142 ns
     - +0.222 ns, +0.144 ns
   * - Macro inputs' setup at slow, macro clock lead at slow
     - +1.289 ns, 0.148 to 0.251 ns
     - +0.304 ns, 0.317 ns
   * - Die, utilization at the floorplan and final
     - 2,326,171 µm², 52.39%, 58.09%
     - 2,326,171 µm², 52.33%, 58.02%
   * - Static IR drop, VDD and VSS
     - 2.21, 1.84 mV (0.18%)
     - 2.21, 2.05 mV (0.18%)
   * - Yield rules: trunk wire off Metal4 and Metal5, reserved tracks, spacing, padding
     - 0, 0, 0, 0
     - 0 (323.67 µm of pin access exempt), 0, 0, 0
   * - Throughput
     - 499.25 Msps
     - 499.25 Msps
   * - Power, with glitches
     - 53.05, 61.08 mW
     - 56.54, 64.52 mW
   * - Energy per accepted sample
     - 116.7 pJ
     - 119.4 pJ
   * - Cells synthesized, placed
     - 49,083 placed
     - 37,128, 49,061
   * - Flops, chains
     - 6,954, 8 of 869 or 870
     - 6,954, 8 of 869 or 870
   * - Spares
     - 89 groups, 2,759 cells, 4.25%, 95.6 µm
     - 89 groups, 2,759 cells, 4.26%, 96.4 µm
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers, clean
   * - Mutants, coverage
     - 30 of 30, 20 of 20, 100%, 100%
     - open at 6.0096 ns; stand-in (resets at 7.142 ns): 100%, 100%, 100%, 100%

Worst paths
-----------

From the sign-off's own reports (``python3 scripts/worst_paths.py --all-corners
--count 1 build/messina_pac_f166/signoff/timing/MODE``), the worst path of each
clock at each corner in ``func``:

.. list-table::
   :header-rows: 1
   :widths: 14 10 9 33 34

   * - Check, corner
     - Clock
     - Slack (ns)
     - Start
     - End
   * - Setup, slow
     - clk_core
     - 0.149
     - ``u_code.code_rotated[51]``
     - ``u_lane3.u_tree_i.stage1_heap[29]``
   * - Setup, slow
     - clk_adc
     - 2.488
     - ``rxb_in[29]``
     - ``u_rxb.stage1_q[29]``
   * - Setup, slow
     - clk_reg
     - 4.197
     - ``reg_wdata[23]``
     - ``u_bridge.request_wdata[23]``
   * - Setup, typical
     - clk_core
     - 1.319
     - ``u_search.event_word[23]``
     - ``evt_data[23]``
   * - Setup, typical
     - clk_adc
     - 3.007
     - ``u_rxb.stage2_q[46]``
     - ``scan_lockup_7_11``
   * - Setup, typical
     - clk_reg
     - 5.095
     - ``reg_wdata[7]``
     - ``u_bridge.request_wdata[7]``
   * - Setup, fast
     - clk_core
     - 1.620
     - ``u_search.event_word[23]``
     - ``evt_data[23]``
   * - Setup, fast
     - clk_adc
     - 3.270
     - ``u_rxb.stage2_q[46]``
     - ``scan_lockup_7_11``
   * - Setup, fast
     - clk_reg
     - 5.591
     - ``reg_wdata[7]``
     - ``u_bridge.request_wdata[7]``
   * - Hold, slow
     - clk_core
     - 0.415
     - ``u_bank1.stored_i[11]``
     - ``u_bank1.u_memory.u_sram_i.u_macro``
   * - Hold, slow
     - clk_adc
     - 0.651
     - ``u_rst_adc.release_q[1]``
     - ``scan_lockup_2_3``
   * - Hold, slow
     - clk_reg
     - 1.082
     - ``u_bridge.request_wdata[2]``
     - ``scan_lockup_4_9``
   * - Hold, typical
     - clk_core
     - 0.260
     - ``u_lane1.g_slot[91].slot_q[0]``
     - ``u_bank0.magnitude[13]``
   * - Hold, typical
     - clk_adc
     - 0.308
     - ``u_rst_adc.release_q[1]``
     - ``scan_lockup_2_3``
   * - Hold, typical
     - clk_reg
     - 0.487
     - ``reg_req``
     - ``u_bridge.request_pending``
   * - Hold, fast
     - clk_core
     - 0.130
     - ``u_lane1.u_tree_q.result[0]``
     - ``u_bank1.u_memory.u_sram_q.u_macro``
   * - Hold, fast
     - clk_adc
     - 0.119
     - ``u_rxb.stage1_q[13]``
     - ``u_rxb.stage1_q[14]``
   * - Hold, fast
     - clk_reg
     - 0.153
     - ``reg_wdata[20]``
     - ``u_bridge.request_wdata[20]``

Reset recovery keeps +0.919 ns at slow (``u_rst_core.release_q[1]`` to
``u_bank0.data_pending``). In ``shift`` the clocked paths keep at least
+17.55 ns at slow (clk_reg, ``u_bridge.reg_rdata[23]`` to a lockup latch), the
reset pins' bound of 6.0096 ns keeps +1.359 ns, and hold is as in ``func``.

Not run or open
---------------

The speed grade's testbench, coverage, mutants and gate-level resets runs stay
open, as above. The stand-in runs (``make bench-standin``, in CI) and ``make
resets-standin`` were added after commit 59dc682 and ran on run r36's build and
in CI. The candidate's commit had no ``make power-compare``, which ran on r37's
build folders afterwards with the figures above.
