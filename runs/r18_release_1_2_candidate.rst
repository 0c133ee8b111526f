r18: first release 1.2 candidate
================================

Run r18 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a fresh clone
of commit f614c40 with an empty build folder and an empty home folder. The RTL
has the tree registers after levels 4 and 8 and one valid and tag pipeline in
``u_track`` (run record r17, trial I), and the flow repairs hold once more on
extracted parasitics in the ECO stage. The run took 28 minutes, 23 of them in
the DRC deck. It signed off, but CI then failed its floorplan check on the
scan chains' balance (below), so run r19 on the fixed stitch is the release
candidate.

First attempt
-------------

The same command on commit a2b85c4 was stopped after the checks below, before
the DRC deck:

.. code-block:: text

   FAIL  crossings    9 of 10 items passed
         fail reset/rst_core_n: rst_adc_n to u_rst_adc.release_q[0]: stage 1 of 2
         (u_rst_adc.release_q[0]) must feed one flip-flop of its own clock and
         nothing else, and feeds scan_lockup_1_3, u_rst_adc.release_q[1]
   FAIL  slack        36 of 39 items passed
         fail setup/func/slow_1p08V_125C: -1.8039 ns, scan_lockup_2_5/Q to
         u_bridge.u_busy_sync.stage_q[1]$_DFF_PP1_/SCD

Both came from scan stitching. One chain ran from a ``clk_adc`` segment
straight into a ``clk_reg`` one through a lockup latch. No crossing constraint
exists between those two clocks, and a scan flop's data-pin setup is timed in
``func`` too, so the hop was timed as a synchronous path across clocks. Each
other domain's segment now joins the ``clk_core`` path at a flop of its own.
The other chain handed over from the reset synchronizer's first stage, because
the placement repair had put inverter pairs between the synchronizer and its
tie cell, and the test for a constant source stopped at the first inverter. It
now passes inverters, and a synchronizer stage ahead of the last moves to the
chain of the stage that it feeds (18 stages moved in r18). Commit f614c40
holds both fixes.

Result
------

.. code-block:: text

   figures: bench_sample_rate_msps=499.25 synth_cells=36887 die_area_um2=2.3262e+06
   core_area_um2=2.3093e+06 cell_area_um2=8.3797e+05 wire_length_um=3.3617e+06
   power_mw=53.838 period_ns=7.142 setup_slack_ns=0.80524 hold_slack_ns=0.12466
   SIGNOFF PASS messina_pac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   power_with_glitches_mw 61.883
   POWER-WITH-GLITCHES FAIL: the goal is met, but signoff/pending still lists power_with_glitches_mw

Every sign-off check passed. DRC found 0 markers (density not checked), LVS
matched with the SRAMs as black boxes, IR drop was 2.21 mV on ``VDD`` and
1.99 mV on ``VSS`` (0.18%), coverage 100% of lines and 99.5% of branches, and
mutants 30 of 30 over all modules and 20 of 20 in control logic. The equivalence
check proved all 6,855 registers and 115 outputs. The project's own checks
passed: yield report all 0 (859 trunk nets, 0 spacing misses, 0 of 9,774
padded cells without padding), clock report, scan timing, the scan shift
simulation (8 chains, 6,855 flops, 12 lockup latches) and the four-state check.
The view check found the Liberty within 3.2 ps of the flat timing at its seven
points. The only failure of the make target was the pending row of the new
figure, whose goal the run met, and release 1.2 removes it.

The final DEF has SHA-256 ``763651be9e2ae315...``.

Power
-----

.. code-block:: text

   signoff_power_mw 53.838
   estimate_without_glitches_mw 48.067
   estimate_with_glitches_mw 56.111
   glitch_share_pct 14.3
   glitch_increment_mw 8.045
   power_with_glitches_mw 61.883
   goal_mw 65.35

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Group (mW, sign-off)
     - r15
     - r18
     - Change
   * - Sample slots
     - 0.82
     - 0.77
     - -0.05
   * - Clock-tree buffers
     - 11.71
     - 9.85
     - -1.86
   * - Lanes' other flops, with ``u_code`` and ``u_track``
     - 14.93
     - 11.14
     - -3.79
   * - Combinational logic
     - 13.09
     - 13.33
     - +0.24
   * - Other flops
     - 6.35
     - 6.34
     - -0.01
   * - Other buffers and delay cells
     - 6.32
     - 6.27
     - -0.05
   * - SRAM macros
     - 4.78
     - 4.77
     - -0.01
   * - Clock gates
     - 1.36
     - 1.36
     - 0.00
   * - Total
     - 59.36
     - 53.84
     - -5.52

The lanes' flops fell from 1,861 to 1,337 and took 3.79 mW with them, and their
gated trees 1.86 mW more. The sign-off figure fell by 5.52 mW against the
trials' 5.93 mW after the clock tree. The glitch increment fell from 8.53 to
8.05 mW, so most of the cut is in the sign-off figure itself.

First tree stage
----------------

The four-level first stage is now the block's worst setup path at the slow
corner, +0.805 ns (the first plan's review asked for at least +0.3 ns):

.. code-block:: text

   2.1023 ^ u_code.code_rotated[186]/CLK        code flop's gated clock
   2.4946 v u_code.code_rotated[186]/Q          0.392 clock to output
   4.3396 ^ rebuffer2482/Y                      three inverters across lane 0, 1.845
   7.7573 ^ u_lane0.u_tree_q.stage1_heap[39]/D  term and four levels, 3.418
   8.5625   required (stage-1 gate's clock at 9.053, 0.22 uncertainty, 0.341 setup)

The code reaches the far terms about 2.2 ns after its flop's clock. Stage 2
keeps +3.75 ns and stage 3 +4.58 ns.

Hold on extracted parasitics
----------------------------

Before the ECO's hold repair, the routed database extracted at the fast corner
gave +0.06 ns at ``u_bank2.u_sram_i.u_macro/A_ADDR[6]`` from
``u_track.result_tag[6]``, with the ``func`` constraints. The repair added or
resized 104 cells. The sign-off gives that pin +0.161 ns, bank 0's read address
+0.202 ns, and the block's worst fast hold is +0.125 ns at a chain B scan hop
(release 1.1: +0.044 ns at bank 0's read address).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
     - Release 1.1 setup, hold
   * - func
     - slow
     - +0.805
     - +0.449
     - +1.004, +0.263
   * - func
     - typ
     - +2.893
     - +0.260
     - +2.379, +0.113
   * - func
     - fast
     - +3.070
     - +0.125
     - +2.700, +0.044
   * - shift
     - slow
     - +17.499
     - +0.449
     - +17.49, +0.263
   * - shift
     - typ
     - +18.259
     - +0.260
     - not recorded, +0.113
   * - shift
     - fast
     - +18.682
     - +0.125
     - not recorded, +0.044

Setup here is the clocked register paths. The reset pins' one-period bound
(recovery) keeps +1.920 ns in shift and +1.542 ns in ``func`` at the slow
corner; run record r15 gave the former, +1.918 ns, as release 1.1's shift
figure. The setup figures at the typical and fast corners end at a lockup
latch's data pin in ``func``.

Chain balance
-------------

CI's floorplan check failed the stitch of f614c40:

.. code-block:: text

   FAIL scan_balance: lengths 854 856 857 872 845 857 857 857, spread 27 (at most 2)

The synchronizer stages that joined the chain of their next stage had made
the chains uneven. Each such stage is now exchanged for the nearest plain flop
of that chain (commit e7a9f04), which gives 856 or 857 flops a chain.

The power figure on bad inputs
------------------------------

``make power-with-glitches-probe`` on a copy of run r15's build, before this
run, gave::

   POWER-WITH-GLITCHES FAIL: cannot read .../probe/missing.rpt: No such file or directory
   POWER-WITH-GLITCHES FAIL: .../probe/unparsed_glitch.rpt holds no energy line
   power-with-glitches-probe: the figure fails both bad inputs

On release 1.1's layout the script gave 67.883 mW, with the row in
``signoff/pending`` that listed it.

Not run
-------

Metal density and fill, dynamic IR drop and at-speed capture were not checked.
