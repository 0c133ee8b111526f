r19: release 1.2 candidate, recorded
====================================

Run r19 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a fresh clone
of commit e7a9f04 with an empty build folder and an empty home folder. Over run
r18 it has the scan stitch that keeps the chains at 856 or 857 flops, which
changes placement and everything after it. ``.ci/run`` passed on the same
commit in 284 s. The run took 32 minutes, 26 of them in the DRC deck, and wrote
the ``runs/signoff.csv`` that release 1.2 commits. This is the layout of
release 1.2.

Result
------

.. code-block:: text

   figures: bench_sample_rate_msps=499.25 synth_cells=36887 die_area_um2=2.3262e+06
   core_area_um2=2.3093e+06 cell_area_um2=8.377e+05 wire_length_um=3.3765e+06
   power_mw=54.193 period_ns=7.142 setup_slack_ns=1.0514 hold_slack_ns=0.13167
   SIGNOFF PASS messina_pac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   power_with_glitches_mw 62.415
   POWER-WITH-GLITCHES PASS: 62.415 mW within 65.35 mW

Every sign-off check passed, and the make target ended with exit code 0. DRC
found 0 markers (density not checked), LVS matched with the SRAMs as black
boxes, IR drop was 2.24 mV on ``VDD`` and 2.58 mV on ``VSS`` (0.22%),
coverage 100% of lines and 99.5% of branches, and mutants 30 of 30 over all
modules and 20 of 20 in control logic. The project's own checks passed: yield
report all 0 (848 trunk nets, 0 spacing misses, 0 of 9,772 padded cells
without padding), clock report, scan timing, the scan shift simulation
(8 chains, 6,855 flops, 12 lockup latches) and the four-state check. The view
check found the Liberty within 2.4 ps of the flat timing at its seven points.
``make doc-figures`` then wrote the committed pictures and tables.

The final DEF has SHA-256 ``f2429fe339c1f68a...``.

Power
-----

.. code-block:: text

   signoff_power_mw 54.193
   estimate_without_glitches_mw 48.414
   estimate_with_glitches_mw 56.636
   glitch_share_pct 14.5
   glitch_increment_mw 8.222
   power_with_glitches_mw 62.415
   goal_mw 65.35

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Group (mW, sign-off)
     - r15
     - r19
     - Change
   * - Sample slots
     - 0.82
     - 0.77
     - -0.05
   * - Clock-tree buffers
     - 11.71
     - 10.21
     - -1.50
   * - Lanes' other flops, with ``u_code`` and ``u_track``
     - 14.93
     - 11.14
     - -3.79
   * - Combinational logic
     - 13.09
     - 13.32
     - +0.23
   * - Other flops
     - 6.35
     - 6.33
     - -0.02
   * - Other buffers and delay cells
     - 6.32
     - 6.29
     - -0.03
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
     - 54.19
     - -5.17

Against release 1.0 the sign-off figure is 30.8% lower and the figure with
glitches 23.6% lower (81.69 to 62.42 mW). Run r18's layout gave 53.84 and
61.88 mW, so the two candidates differ by 0.35 and 0.53 mW, about the spread
that run record r17 found between trial layouts.

First tree stage
----------------

The block's worst setup path at the slow corner is again a first-stage path,
at +1.051 ns:

.. code-block:: text

   2.0314 ^ u_code.code_rotated[65]/CLK          code flop's gated clock
   2.3720 v u_code.code_rotated[65]/Q            0.341 clock to output
   4.1570 v rebuffer3306/Y                       two inverters towards lane 2, 1.785
   7.3421 ^ u_lane2.u_tree_i.stage1_heap[29]/D   term and four levels, 3.185
   8.3935   required (stage-1 gate's clock at 8.922, 0.22 uncertainty, 0.345 setup)

Hold on extracted parasitics
----------------------------

Before the ECO's hold repair, the routed database extracted at the fast corner
gave +0.08 ns at ``u_bank2.u_sram_q.u_macro/B_ADDR[3]`` from
``u_track.stage2_tag[3]``, with the ``func`` constraints. The repair added or
resized 180 cells. The sign-off gives that pin +0.266 ns, and the block's
worst fast hold is +0.132 ns, on a chain A input register path in ``u_rxa``
(release 1.1: +0.044 ns at bank 0's read address).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - func
     - slow
     - +1.051
     - +0.396
   * - func
     - typ
     - +2.740
     - +0.255
   * - func
     - fast
     - +2.979
     - +0.132
   * - shift
     - slow
     - +17.377
     - +0.396
   * - shift
     - typ
     - +18.180
     - +0.255
   * - shift
     - fast
     - +18.629
     - +0.132

The reset pins' one-period bound (recovery) keeps +2.076 ns in ``func`` and
+2.505 ns in shift at the slow corner. In shift every scan port and lockup hop
passed at both corners (hold at least +0.180 ns at ``scan_in``, +0.222 ns at
``scan_out`` and +0.152 ns into a lockup latch at the fast corner). The setup
figures at the typical and fast corners end at a lockup latch's data pin in
``func``.

Clock insertion at the slow corner is 1.884 to 2.056 ns on the clk_core flops,
with the SRAM clock pins 0.204 to 0.246 ns ahead of their mean, and the
port-register skew is 0.048 ns.

Not run
-------

Metal density and fill, dynamic IR drop and at-speed capture were not checked.
