r29: release 1.5, a change in metal alone
==========================================

Run r29 is the release 1.5 candidate: a fresh clone of commit 81bd4e4 with an
empty build folder and an empty home folder, at 8 threads::

    make signoff THREADS=8 SIGNOFF_ARGS=--record

It rebuilt release 1.4's final layout from the checkout (``METAL-BASE PASS``,
SHA-256 ``ead81d96db317b56...``), took release 1.4's sources from commit
1908db9 with ``eco/release_1_5.patch``, made the change of
``eco/release_1_5.tcl`` on the final database and signed off the result with
``signoff/messina_pac_metal.toml``, in 50 minutes.

Trials before the candidate
---------------------------

The first change file took the reply bits' NAND3 inputs into a spare NAND4 and
held the change to Metal1 to Metal3. With the detailed router's top layer at
Metal3, it routed again 8,774 nets that have wire above it and ended at 7,529
violations after six passes, so the top layer stays at Metal5. With the top
layer at Metal5 and every touched net held to Metal2 and Metal3, the global
router rerouted the NAND3's input nets and the clock leaf on the lower layers
and the detailed router removed their Metal4 wire (34 segments of one bank data
net). The change file now merges each NAND3's output with an inverter and a
NAND2, so that only the short net into the reply register is routed again, and
only nets whose wire already lies on Metal1 to Metal3 are held there. The clock
leaves near the register file all have Metal4 wire, and the router extends the
one the flop joins on Metal4 and Metal5, so Metal1 to Metal5 and Via1 to Via4
are new masks.

.. code-block:: text

   METAL-CHANGE flop_clock spare_g47_sdfrbpq_1_0 clknet_leaf_172_clk_core arrival 1.985 earliest 1.910 latest 1.996
   METAL-CHANGE flop_reset spare_g47_sdfrbpq_1_0 net9440 root _33589_
   METAL-CHANGE flop_scan spare_g47_sdfrbpq_1_0 enable net12021 chain 3 position 131 link u_code.code_rotated\[47\] after u_code.code_rotated[47]$_DFF_P_ wire 47.0
   METAL-CHANGE 11 spares used, 30 nets touched
   METAL-CHANGE chains of 871, 871, 871, 872, 871, 869, 869, 872 elements
   METAL-CHANGE cells added 0, removed 0, resized 0, moved 0, fill changed 0, nets rerouted 30

Sign-off
--------

.. code-block:: text

   PASS  bench        12 of 12 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 7 of 22417 compare points rest on 20000 random cycles
   PASS  frozen       9 of 9 items passed
   PASS  slack        39 of 39 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS messina_pac_metal: 30 passed; not applicable: rebuilt, levels, faults, record

The ``[frozen]`` check kept the base layers, ports, pins, pin order, outline
and TopVia1 to TopMetal2 against release 1.4's rebuilt final DEF, and the goals
of 0 cells added, removed, resized and moved passed. The final DEF has SHA-256
``e8739d691e086fb7...``, the same as a local build at 8 threads and, with the
change stage alone, at 4 threads.

The project's own checks passed but one. Power with glitches is 61.076 mW
(goal 65.35), the yield-rules report is at zero, the clock report gives a
clk_core flop spread of 0.176 ns at the slow corner with the new flop inside
it, scan timing passes (setup at least +17.56 ns at slow, hold at least
+0.143 ns at fast), the four-state check reads ID 0x50AC0303 on the patched RTL
and on the netlist, the wrap test passes, the change report passes, and ``make
metal-change-probe`` fails its five bad change files. The scan shift
simulation failed:

.. code-block:: text

   SCAN FAIL: spare flop spare_g47_sdfrbpq_1_0: CLK is on clknet_leaf_172_clk_core, not on a tie of spare_g47

Its chain check took every spare flop as unused (design review, finding M2).
It now checks a spare flop that the chain report stitches as a chain flop, and
on r29's netlist it passes: ``SCAN PASS: 8 chains, 6954 flops, 12 lockup
latches``. The path report of the change ran in its first form, on the
endpoints behind the used spares alone (4). Its later form (finding M4) gives
145 endpoints on r29's layout, all with positive slack.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (r25)
     - Release 1.5 (r29)
   * - Power, with glitches
     - 53.04, 61.07 mW
     - 53.05, 61.08 mW
   * - Setup slack slow, typ, fast
     - +1.133, +2.492, +2.784 ns
     - +1.133, +2.492, +2.784 ns
   * - Hold slack fast, slow
     - +0.138, +0.425 ns
     - +0.133, +0.406 ns
   * - Registers, flops in chains
     - 6,953, 869 or 870 a chain
     - 6,954, 869 or 870 a chain
   * - Static IR drop
     - 0.18%
     - 0.18%
   * - Port-register skew
     - 0.069 ns
     - 0.069 ns
   * - Spares left
     - 2,759 (178 flops)
     - 2,748 (177 flops)

Nothing was run on DRC density or fill, which the project leaves to the chip.
