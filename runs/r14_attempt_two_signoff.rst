r14: second attempt with the padding and crossing fixes
=======================================================

Run r14 is ``make signoff THREADS=8`` from a fresh clone of commit 679dc86 with an
empty build folder: release 1.1's second attempt (run r13) with the router's
antenna cure by bridges, the padding repair after the global route's diodes,
the crossing entry for the gated FIFO words, and scan chains that leave no
synchronizer stage ahead of the last.

Result
------

The verdict was SIGNOFF FAIL with 28 checks passed, DRC (0 markers, 1,891 s)
and LVS among them. Two checks failed, and neither on the layout. The record
check compares the figures with ``runs/signoff.csv`` of release 1.0, so it must
fail for a new layout until a run records them. The goals check failed because
the power goal, 59.27 mW against 62.7 mW, was met while ``signoff/pending``
still listed it::

    fail pending/power_mw: nothing fails under the pending row messina_pac:goals:power_mw: remove the row The project's own checks
passed (yield report all 0, clock report, scan timing, scan shift simulation of
8 chains and 7,359 flops with 10 lockup latches, four-state check).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (r09)
     - r14
   * - Power, workload, typical corner
     - 78.36 mW
     - 59.27 mW
   * - Setup slack, func, slow
     - +1.196 ns
     - +0.783 ns
   * - Hold slack, fast
     - +0.108 ns
     - +0.088 ns
   * - Starting utilization in the frozen outline
     - 51.81%
     - 53.42%

The power by group (``make power-breakdown``) against run r11: tap lines 24.84
to 0.81 mW as sample slots, clock-tree buffers 15.49 to 11.88, lanes' other
flops with ``u_code`` 12.81 to 15.01, combinational logic 11.13 to 12.86, other
buffers and delay cells 1.98 to 6.17, other flops 7.13 to 6.40, clock gates 0.20
to 1.36, SRAM macros 4.77 to 4.77.

The worst setup path
--------------------

Finding F2 of the review of release 1.0 asks for the register-read path to be
mended where it arises if it is still the worst path after the power work. In
r13 it was not, at +1.238 ns. In this layout it is again the worst::

    0.4884  2.7983 v u_bridge.cmd_addr[1]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
    0.2154  3.0137 ^ _31606_/Y (sg13g2_nand2_2)
    0.0937  3.1074 v _31607_/Y (sg13g2_inv_2)
    0.4722  3.5795 ^ remap12938/Y (sg13g2_nand2_2)     212 fF
    0.3343  3.9139 v _32401_/Y (sg13g2_inv_4)
    ...
    0.2759  8.0201 v _32713_/Y (sg13g2_nand4_1)
    0.7834  slack (MET), u_bridge.reply_word[14]

The address decode takes the first 1.1 ns of the path, before the 20 words are
selected across the register file. The bridge holds ``cmd_addr`` from the
command's first cycle, and the reply is taken only in its second, so run r15
registers the decoded select in the first cycle.
