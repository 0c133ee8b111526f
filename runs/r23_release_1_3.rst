r23: release 1.3
================

Run r23 is the release 1.3 candidate: a fresh clone of commit b50061b with an
empty build folder and an empty home folder, then::

    make signoff THREADS=8 SIGNOFF_ARGS=--record

It rebuilt release 1.2's layout from commit d140939 and checked its final DEF
(``ECO-BASE PASS``, SHA-256 ``f2429fe339c1f68a...``), synthesized the patched
RTL, joined the patch to release 1.2's routed database, ran release 1.2's ECO
and finish stages and the views, checked the ``[frozen]`` exceptions against
the change stage's report, and signed off in 37 minutes. The final DEF
(SHA-256 ``58d97d68e2868fb3...``) is the same as that of run r22 and of the
local build, so the change repeats exactly at 8 threads.

The change
----------

.. code-block:: text

   ECO-PATCH 335 joined pins of the patched database simulate as the new netlist
   ECO-PATCH 101 new registers, 32 changed register pins, 228 patch gates, 329 new nets
   CHANGE 233 cells removed
   CHANGE 643 pins joined, 114 of them to a net at its fanout limit
   CHANGE 12 leaf buffers under 3 new clock gates
   CHANGE 98 new flops stitched, chains of 858, 857, 861, 891, 891, 891, 857, 859 elements
   CHANGE 264 buffers from the repair of the new logic
   CHANGE cells added 601, removed 233, resized 0, moved 0, nets rerouted 1146
   CHANGE 0 router violations
   ECO 0 shape pairs closer than 0.420/0.420 um to a clock trunk after the ECO
   FROZEN-EXCEPTIONS PASS: 8 register patterns, 12 leaf buffers, 233 removed cells

The patch holds the 98 flops and 3 clock gates of ``EVENT_TIME`` and 228 gates
of the new synthesis, and it moves the data pins of the 32 reply-word
registers, whose multiplexer gained a term. The 233 removed cells are release
1.2's reply-word multiplexer and the repair buffers that served only it. Pins
that join a full net of release 1.2 (114, most on the scan-enable and reset
trees) are buffered by the repair that follows, with every release 1.2 cell
held. The chains that took the new flops are chains 3, 4 and 5 (32, 32 and 34),
each through the link that added least wire among the shortest chains, at most
98 µm of wire a flop.

Release 1.2's ECO stage then repaired hold on the extracted parasitics of both
corners in both modes (fast clk_core hold +0.09 ns before, +0.14 ns after) and
rerouted one net beside a clock trunk, so the sign-off counts 901 cells added,
233 removed, none resized or moved, and 2,253 nets routed again.

Sign-off
--------

.. code-block:: text

   PASS  frozen       7 of 7 items passed
         note: placement: frozen.except allows 233 changes
         note: clock_tree: frozen.except allows 113 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 7 of 22414 compare points rest on 20000 random cycles
   PASS  gatesim      14 of 14 items passed
   PASS  mutants      2 of 2 items passed          (30 of 30, 20 of 20)
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 1697 s  (862 KLayout rules, the kit's extra rules included)
         note: density was not checked
   figures: bench_sample_rate_msps=499.25 synth_cells=37218 cell_area_um2=8.5041e+05
   power_mw=54.317 period_ns=7.142 setup_slack_ns=0.50391 hold_slack_ns=0.13167
   cells_added=901 cells_removed=233 cells_resized=0 cells_moved=0 nets_rerouted=2253
   SIGNOFF PASS messina_pac_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Worst paths of the change
-------------------------

From ``make change-paths`` on the final layout and the hand-off SPEF of each
corner, in functional mode. Setup and hold slack in ns:

.. list-table::
   :header-rows: 1

   * - Paths
     - Slow setup
     - Slow hold
     - Fast setup
     - Fast hold
   * - Into the new flops
     - +3.080
     - +0.486
     - +5.509
     - +0.179
   * - From the new flops
     - +0.688
     - +0.471
     - +4.778
     - +0.162
   * - Into the new gates' enables
     - +1.144
     - +1.306
     - +4.658
     - +0.406
   * - Into the reply word
     - +0.468
     - +1.482
     - +4.592
     - +0.471

The worst setup path of the block moved from the first tree stage (+1.051 ns
in release 1.2) to the reply word, from ``read_select[19]`` through the new
multiplexer to ``reply_word[14]``. The 96 flops behind the new gates are
clocked up to 1.1 ns after the tree's mean at the slow corner, because their
gates hang on leaves of a tree that the change did not balance again.

Own checks
----------

.. code-block:: text

   signoff_power_mw 54.317
   glitch_increment_mw 8.249
   power_with_glitches_mw 62.567
   POWER-WITH-GLITCHES PASS: 62.567 mW within 65.35 mW
   YIELD 851 trunk nets with the spacing rule, 13223 trunk shapes, 151603 shapes compared, 0 closer than 0.420/0.420 um
   SCAN-TIMING PASS (slow and fast)
   SCAN PASS: 8 chains, 6953 flops, 12 lockup latches, 2721 cycles, 14823 output bits and 15900062 flop states checked
   XCHECK PASS: 2 of 2 runs
   VIEWS PASS: 7 points within tolerance
   CHANGE-PATHS PASS (slow and fast)
   WRAP PASS

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r19)
     - Release 1.3 (r23)
   * - Power, and with glitches (mW)
     - 54.19, 62.42
     - 54.32, 62.57
   * - Setup slow, typ, fast (ns)
     - +1.051, +2.740, +2.979
     - +0.504, +2.755, +2.986
   * - Hold fast, slow (ns)
     - +0.132, +0.396
     - +0.132, +0.391
   * - Cells placed, cell area (µm²)
     - 46,098, 837,703
     - 46,766, 850,411
   * - Scan flops, longest chain
     - 6,855, 857
     - 6,953, 891
   * - Static IR drop
     - 0.22%
     - 0.22%

Checks seen failing
-------------------

Each check that release 1.3 added was run once on a bad input, in a scratch
clone of the same commit:

.. code-block:: text

   make eco-base ECO_BASE_COMMIT=0123456789abcdef0123456789abcdef01234567
   ECO-BASE FAIL: this checkout does not hold commit 0123456789abcdef0123456789abcdef01234567 (release 1.2)
   make eco-base ECO_BASE_DEF_SHA256=0000...0000
   ECO-BASE FAIL: the rebuilt final DEF has SHA-256 f2429fe339c1f68a..., not release 1.2's 0000...0000
   make wrap-probe
   WRAP FAIL at 8322.945 ns: window after the wrap: EVENT_TIME reads 0, the window's last beat brought ACCEPTED to 254
   event-time-wrap-probe: the wrap test fails release 1.2's RTL

The exception check failed on the configuration's first, empty list
(``FROZEN-EXCEPTIONS FAIL: signoff/messina_pac_eco.toml does not list the
change's exceptions``), and the four-state reset check failed on the new ``ID``
in run r22.

Not run
-------

Metal density and fill, dynamic IR drop and at-speed capture were not checked,
as the README lists. The chains were not balanced again.
