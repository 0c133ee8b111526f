r35: the speed grade's first layout
===================================

Run r35 built the speed grade with the leads of trial B of run r34 (macro
0.45 ns, code 0.20 ns) at 8 threads and signed it off from the working tree
(``make BLOCK=messina_pac_f166 signoff-layout``)::

   SIGNOFF FAIL messina_pac_f166 (not signed off): 26 passed; failed: gatesim, record; open: bench, coverage, mutants
   POWER-WITH-GLITCHES FAIL: 65.993 mW over 65.35 mW

Timing met at every corner in both modes. The worst setup path at the slow
corner was the code bus into lane 2's first stage at +0.239 ns, and the
worst hold +0.124 ns. The read data kept +0.386 ns and the macro inputs
+0.669 ns with 0.512 ns of lead built. ``frozen`` passed against release 1.4's
layout, DRC with the kit's extra rules found 0 markers, and LVS was clean.

The two failures were expected. The gate-level runs of the two resets runs fail
on the testbench's stimulus check as the RTL runs do, and their pending row was
added after the run started. The record check had no figures of the new level.

Power was the miss: 58.12 mW at sign-off against release 1.5's 53.05 mW, and
65.99 mW with glitches.

.. list-table::
   :header-rows: 1

   * - Share of the sign-off power
     - Release 1.5 (r29)
     - First layout
   * - clk_core tree above the gates
     - 5.01 mW
     - 7.26 mW
   * - clk_core clock gates
     - 1.34 mW
     - 1.62 mW
   * - Ungated clk_core flops
     - 2.81 mW
     - 3.38 mW
   * - Follows the accepts
     - 43.89 mW
     - 45.85 mW

The share that follows the accepts rose by 4.5%, close to the 4.1% by which the
workload run is shorter at 6.0096 ns. The tree above the gates rose by 45%
against the clock's 19%, because of its 185 extra buffers. The own checks after
the power figure were stopped, since the layout was replaced.
