Runs
====

One row a run that decided something. Slack is in ns at the slow corner
(1.08 V, 125 C) for clk_core, the worst clock, with 5% derates and the
specification's uncertainty. Hold is the worst hold slack over the corners.
Placement rows use ideal clocks and estimated wires. Sign-off rows use the
sign-off command's own extraction. Area is the standard-cell area as placed,
without the 460,164 µm² of the eight macros (the derivative's four macros take
385,067 µm²). Power is the sign-off's figure for
the workload run at the typical corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (µm²)
     - Power (mW)
   * - `r01 <r01_trial_synthesis.rst>`_
     - 204aab4
     - synthesis at 3, 4 and 5 bits
     -
     -
     -
     -
     -
     - 615,000 (3 bits)
     -
   * - `r02 <r02_first_placement.rst>`_
     - 963ec67
     - placement
     - -3.06
     - -31.50
     - -0.06 (clk_reg)
     -
     -
     - 713,529
     -
   * - `r03 <r03_pipelined_search.rst>`_
     - cbb40af
     - placement
     - -1.49
     - -10.00
     - -0.16 (clk_reg)
     -
     -
     - 736,389
     -
   * - `r04 <r04_first_full_signoff.rst>`_
     - cbb40af
     - sign-off, FAIL on 5 checks
     - -0.357
     - -1.68
     - 0.059
     - 0
     - 0
     - 814,412
     -
   * - `r05 <r05_full_signoff.rst>`_
     - 48d1562
     - sign-off PASS, yield report 795.57 µm
     - 1.055
     - 0
     - 0.056
     - 0
     - 0
     - 809,573
     - 75.49
   * - `r06 <r06_trunk_eco.rst>`_
     - 1e243cf
     - sign-off PASS after the trunk ECO, yield report 0
     - 1.055
     - 0
     - 0.056
     - 0
     - 0
     - 809,594
     - 75.49
   * - `r08 <r08_trunk_spacing.rst>`_
     - 972e592
     - sign-off PASS after the trunk spacing repair, yield report 0
     - 1.053
     - 0
     - 0.056
     - 0
     - 0
     - 809,594
     - 75.5
   * - `r09 <r09_shift_clock_grid.rst>`_
     - 9e097ec
     - sign-off PASS with one test clock in shift and a grid without Metal4
       stripes, from a fresh clone; own checks pass
     - 1.196
     - 0
     - 0.108
     - 0
     - 0
     - 826,751
     - 78.36
   * - `r10 <r10_release_1_0.rst>`_
     - fa1bb48
     - release 1.0: sign-off PASS with the release bars from a fresh clone of
       commit fa1bb48, figures equal to r09's, views built, own checks pass
     - 1.196
     - 0
     - 0.108
     - 0
     - 0
     - 826,751
     - 78.36
   * - `r11 <r11_power_baseline.rst>`_
     - 9142306
     - release 1.0 rebuilt, power by group as the baseline of release 1.1
     - 1.196
     - 0
     - 0.108
     - 0
     - 0
     - 826,751
     - 78.36
   * - `r12 <r12_slot_storage.rst>`_
     - a56efe3
     - sign-off FAIL: slot storage with slot gates driving their flops alone,
       clock slew and setup misses
     - -0.413
     - -1.84
     - 0.087
     - 0
     - 0
     - 908,292
     - 63.02
   * - `r13 <r13_tree_buffers_gated_words.rst>`_
     - e2a6db6
     - sign-off FAIL on crossings: a buffer under every gate, gated FIFO and
       bridge words
     - 1.174
     - 0
     - 0.084
     - 0
     - 0
     - 876,399
     - 59.20
   * - `r14 <r14_attempt_two_signoff.rst>`_
     - 679dc86
     - sign-off passes all checks but the record; register-read path again the
       worst
     - 0.783
     - 0
     - 0.088
     - 0
     - 0
     - 882,560
     - 59.27
   * - `r15 <r15_read_select.rst>`_
     - 33c390b
     - release 1.1 layout: all sign-off checks pass but the record and the
       met goal's pending row; registered read select
     - 1.004
     - 0
     - 0.044
     - 0
     - 0
     - 877,003
     - 59.36
   * - `r16 <r16_release_1_1.rst>`_
     - 1d654f9
     - release 1.1: sign-off PASS with ``--record`` from a fresh clone, same
       DEF as r15, views built, own checks pass
     - 1.004
     - 0
     - 0.044
     - 0
     - 0
     - 877,003
     - 59.36
   * - `r17 <r17_code_trials.rst>`_
     - 85b53ca
     - trial layouts: code copies, mixed lanes, tree cuts, shared valid bits
       (flow estimates with and without glitches)
     - +0.27 to +1.30 (after the tree)
     -
     -
     -
     -
     -
     - 53.35 to 78.19 with glitches (estimate)
   * - `r18 <r18_release_1_2_candidate.rst>`_
     - f614c40
     - first release 1.2 candidate: sign-off PASS, then CI's chain balance
       failed; a first attempt on a2b85c4 failed crossings and slack on two
       scan hops
     - 0.805
     - 0
     - 0.125
     - 0
     - 0
     - 837,970
     - 53.84 (61.88 with glitches)
   * - `r19 <r19_release_1_2.rst>`_
     - e7a9f04
     - release 1.2: sign-off PASS with ``--record`` from a fresh clone, views
       built, own checks and CI pass
     - 1.051
     - 0
     - 0.132
     - 0
     - 0
     - 837,703
     - 54.19 (62.42 with glitches)
   * - `r20 <r20_release_1_2_handoff.rst>`_
     - d140939
     - release 1.2: sign-off PASS with ``--release`` from a fresh clone, same
       DEF as r19, record check passed, own checks pass
     - 1.051
     - 0
     - 0.132
     - 0
     - 0
     - 837,703
     - 54.19 (62.42 with glitches)
   * - `r21 <r21_release_1_1_checkout.rst>`_
     - adeae80
     - release 1.1 as checked out: sign-off PASS, record check passed, same
       DEF as r15 and r16
     - 1.004
     - 0
     - 0.044
     - 0
     - 0
     - 877,003
     - 59.36
   * - `r22 <r22_release_1_3_first_candidate.rst>`_
     - 0065c39
     - first release 1.3 candidate, the change on release 1.2's layout:
       sign-off PASS with ``--record``, then the four-state reset check
       failed on the new ``ID`` revision
     - 0.504
     - 0
     - 0.132
     - 0
     - 0
     - 850,411
     - 54.32 (62.57 with glitches)
   * - `r23 <r23_release_1_3.rst>`_
     - b50061b
     - release 1.3: sign-off PASS with ``--record`` from a fresh clone, views
       built, own checks pass
     - 0.504
     - 0
     - 0.132
     - 0
     - 0
     - 850,411
     - 54.32 (62.57 with glitches)
   * - `r24 <r24_release_1_3_handoff.rst>`_
     - e34f125
     - release 1.3: sign-off PASS with ``--release`` from a fresh clone, same
       DEF as r23, ``frozen`` and record checks passed, own checks pass
     - 0.504
     - 0
     - 0.132
     - 0
     - 0
     - 850,411
     - 54.32 (62.57 with glitches)
   * - `r25 <r25_release_1_4.rst>`_
     - 5f19fb6
     - release 1.4: sign-off PASS with ``--record`` from a fresh clone, views
       built, own checks and spare report pass
     - 1.133
     - 0
     - 0.138
     - 0
     - 0
     - 881,325 (37,464 of spares)
     - 53.04 (61.07 with glitches)
   * - `r26 <r26_change_tap_rule.rst>`_
     - ec3e124 and the tap rule
     - release 1.3's change made again, its clock gates tapped by arrival:
       sign-off passes all but the record check
     - 0.329
     - 0
     - 0.121
     - 0
     - 0
     -
     -
   * - `r27 <r27_release_1_4_handoff.rst>`_
     - 1908db9
     - release 1.4: sign-off PASS with ``--release`` from a fresh clone, same
       DEF as r25, ``frozen`` and record checks passed, own checks pass
     - 1.133
     - 0
     - 0.138
     - 0
     - 0
     - 881,325 (37,464 of spares)
     - 53.04 (61.07 with glitches)
   * - `r28 <r28_metal_change_dry_run.rst>`_
     - ab9c928 and the metal-only mode
     - a metal-only change on release 1.4 (lane 0's pass condition inverted by
       a spare): sign-off of layout and logic passes, 0 cells added, removed,
       resized or moved
     - 1.133
     - 0
     - 0.138
     - 0
     - 0
     - 881,325 (37,464 of spares)
     -

   * - `r29 <r29_release_1_5.rst>`_
     - 81bd4e4
     - release 1.5 candidate, a change in metal alone on release 1.4: sign-off
       PASS (30 passed) with ``--record``, 11 spares, 0 cells added, removed,
       resized or moved; the scan shift simulation failed on the used spare
       flop until its chain check was corrected
     - 1.133
     - 0
     - 0.133
     - 0
     - 0
     - 881,325 (37,464 of spares)
     - 53.05 (61.08 with glitches)

   * - `r30 <r30_release_1_5_handoff.rst>`_
     - 3450894
     - release 1.5: sign-off PASS with ``--release`` from a fresh clone, same
       DEF as r29, ``frozen``, goals and record checks passed, own checks pass
     - 1.133
     - 0
     - 0.133
     - 0
     - 0
     - 881,325 (37,464 of spares)
     - 53.05 (61.08 with glitches)
   * - `r31 <r31_derivative_floorplans.rst>`_
     - 508fe53
     - derivative ``messina_pac_w32``: two strip arrangements through the clock
       tree, three gaps (kept) against one middle gap
     - 0.76 (0.19 placed)
     - 0
     - 0.15
     -
     -
     -
     -
   * - `r32 <r32_release_2_0.rst>`_
     - b6ef470
     - release 2.0 candidate, both blocks with ``--record``: release 1.5 rebuilt
       to r29's DEF, sign-off PASS (30 passed); derivative sign-off PASS (29
       passed), own checks pass
     - 0.938
     - 0
     - 0.109
     - 0
     - 0
     - 883,943 (40,410 of spares)
     - 53.41 (62.00 with glitches)
   * - `r33 <r33_release_2_0_handoff.rst>`_
     - d82da5e
     - release 2.0: both blocks with ``--release`` from a fresh clone, sign-off
       PASS (31 and 30 passed), same DEFs as r32, fold proof, own checks pass
     - 0.938
     - 0
     - 0.109
     - 0
     - 0
     - 883,943 (40,410 of spares)
     - 53.41 (62.00 with glitches)
   * - `r34 <r34_speed_grade_trials.rst>`_
     - d900fbb
     - speed grade at 6.0096 ns: placement and four clock-lead trials through the
       clock tree
     - 0.21 (tree)
     - 0
     - 
     - 
     - 
     - 
     - 50.68 to 52.25 (tree estimate)
   * - `r35 <r35_speed_grade_first_layout.rst>`_
     - d900fbb, working tree
     - speed grade's first layout (macro lead 0.45 ns): sign-off FAIL on the
       pending gate-level runs and record, 65.99 mW with glitches over the goal
     - 0.239
     - 0
     - 0.124
     - 0
     - 0
     - 888,314
     - 58.12 (65.99 with glitches)
   * - `r36 <r36_speed_grade_second_layout.rst>`_
     - 5997998, working tree
     - speed grade with a 0.30 ns macro lead: power and slack groups
     - 0.149
     - 0
     - 0.119
     - 
     - 
     - 
     - 56.54 (64.52 with glitches)
   * - `r37 <r37_release_2_1.rst>`_
     - 59dc682
     - release 2.1 candidate, three blocks with ``--record``: release 1.5 PASS
       (30), derivative PASS (29), fold proof, speed grade OPEN (26 passed, four
       pending rows), own checks pass
     - 0.149
     - 0
     - 0.119
     - 0
     - 0
     - 879,723 (speed grade)
     - 56.54 (64.52 with glitches)
   * - `r38 <r38_release_2_1_handoff.rst>`_
     - f6a2d17
     - release 2.1: three blocks with ``--release`` from a fresh clone, release
       1.5 PASS (31), derivative PASS (30), speed grade FAIL on its four pending
       rows only (27 passed), same DEFs as r37, own checks pass
     - 0.149
     - 0
     - 0.119
     - 0
     - 0
     - 879,723 (speed grade)
     - 56.54 (64.52 with glitches)
   * - `r39 <r39_input_loss.rst>`_
     - f3bf285 to ce2dba3
     - input loss at a window's last beat: the windows run failing on the old
       RTL and passing on the mend; release 1.6 in metal alone, the speed
       grade's new layout (65.41 mW with glitches) and its change in metal
       alone on release 2.1, the derivative's new layout
     - 0.149
     - 0
     - 0.119
     - 0
     - 
     - 
     - 56.55 (speed grade)
   * - `r40 <r40_release_2_2.rst>`_
     - ce2dba3
     - release 2.2 candidate, three blocks with ``--record``: release 1.6 PASS
       (30), derivative PASS (29), fold proof, speed grade OPEN (26 passed, four
       pending rows); power-compare stopped on a make variable
     - 0.149
     - 0
     - 0.119
     - 0
     - 0
     - 879,723 (speed grade)
     - 56.55 (64.53 with glitches)
   * - `r41 <r41_release_2_2_handoff.rst>`_
     - 37b0a2b
     - release 2.2: three blocks with ``--release`` from a fresh clone, release
       1.6 PASS (31), derivative PASS (30), speed grade FAIL on its four pending
       rows only (27 passed), same DEFs as r40, own checks pass
     - 0.149
     - 0
     - 0.119
     - 0
     - 0
     - 879,723 (speed grade)
     - 56.55 (64.53 with glitches)

``signoff.csv`` holds the figures of the last full sign-off run of each
configuration, written by its ``--record`` option (``messina_pac_metal`` for
release 1.6, ``messina_pac_w32`` for the derivative and ``messina_pac_f166`` for the
speed grade).

Run r07 (``r07_mutant_survivors.rst``) changed only the testbench and reached
no layout stage.
