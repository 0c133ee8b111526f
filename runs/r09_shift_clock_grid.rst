r09: one test clock in shift, a grid without Metal4 stripes, the SRAM clock lead
================================================================================

Run r09 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit
9e097ec, with an empty build folder. It rebuilt every stage, the hand-off views
and the full sign-off, and then the project's own checks. The layout is the
same, byte for byte in its DEF, as the trial build from the working tree that
the partial sign-off runs below were made on.

Shift mode as one test clock
----------------------------

Up to r08 the crossing bounds and hold false paths between the three clocks
applied in both modes. In shift the chip drives all three clock pins from one
test clock, so those exceptions hid the hold checks of every scan hop from one
domain to the next and of every scan port on a chain that started or ended
outside ``clk_core``. The ``shift`` constraints now give the three clocks one
period and waveform and leave the crossing bounds to ``func``
(``constraints/crossings.sdc``). Read on the r08 layout, they showed the misses
at once. The two chains that ended in ``clk_reg`` launched ``scan_out`` from a
flop clocked about 1.4 ns before ``clk_core``'s mean arrival:

.. code-block:: text

   scan_out[4] 38.498 -0.725 u_bridge.request_wdata[30]$_DFFE_PP_/Q scan_out[4]
   scan_out[3] 38.413 -0.659 u_bridge.request_wdata[11]$_DFFE_PP_/Q scan_out[3]
   scan_out[2] 38.000 -0.273 u_rst_adc.release_q[1]$_DFF_PN0_/Q scan_out[2]
   SCAN-TIMING FAIL: 5 items negative or untimed

Two changes fix this at the cause. Scan stitching now starts and ends every
chain on a ``clk_core`` flop and puts the other domains' flops in one segment
inside it, so the scan ports are timed against the clock of the flop that they
meet. Five chains now cross a domain, with a lockup latch each way (ten in
all, five before). The tree and route stages then repair hold in ``shift`` as
well, after the functional repair (162 hold buffers after the tree, 67 on the
global routes). The sign-off asked for no new crossing entry in ``shift``,
where it searches no crossings because every flop takes its scan input.

``make scan-timing`` (worst item of each kind, ns):

.. list-table::
   :header-rows: 1

   * - Item
     - r08 slow setup / hold
     - r08 fast hold
     - r09 slow setup / hold
     - r09 fast hold
   * - ``scan_in``
     - +36.53 / +0.326
     - +0.090
     - +36.39 / +0.445
     - +0.166
   * - ``scan_out``
     - +36.89 / -0.725
     - -0.301
     - +36.65 / +0.623
     - +0.220
   * - Into a lockup latch
     - +19.07 / +0.416
     - +0.138
     - +17.51 / +0.495
     - +0.155
   * - Out of a lockup latch
     - +17.21 / +20.9
     - +20.2
     - +17.44 / +19.0
     - +19.6

Every scan port and lockup hop, in ns, with the setup path's start and end.
The r08 figures read the r08 layout, rebuilt from commit b4d7678, with the
current ``shift`` constraints and ``scripts/scan_timing.tcl``. Lockup latches
are numbered anew in r09, which has ten where r08 had five. A lockup latch's
output hop has about half a period of hold slack, since the latch is open while
the clock is low.

r08 layout (``SCAN-TIMING FAIL: 5 items negative or untimed`` at both corners):

.. code-block:: text

   item                   slow setup slow hold fast setup fast hold  path
   scan_in[0]                 36.797     0.326     37.391     0.090  scan_in[0] -> u_lane0.taps_i[89]/SCD
   scan_in[1]                 36.526     0.564     37.275     0.197  scan_in[1] -> u_lane0.taps_q[114]/SCD
   scan_in[2]                 36.594     0.488     37.298     0.170  scan_in[2] -> u_lane1.taps_i[108]/SCD
   scan_in[3]                 36.651     0.436     37.305     0.164  scan_in[3] -> u_bridge.u_request_sync.stage_q[0]/SCD
   scan_in[4]                 36.578     0.506     37.283     0.183  scan_in[4] -> u_bridge.cmd_wdata[11]/SCD
   scan_in[5]                 36.577     0.505     37.295     0.172  scan_in[5] -> u_lane2.taps_q[105]/SCD
   scan_in[6]                 36.562     0.533     37.281     0.193  scan_in[6] -> u_lane3.taps_q[114]/SCD
   scan_in[7]                 36.743     0.382     37.369     0.113  scan_in[7] -> u_lane3.taps_q[175]/SCD
   scan_out[0]                37.826    -0.137     37.826    -0.105  u_fifo.write_side_ready/Q -> scan_out[0]
   scan_out[1]                36.893     0.680     37.431     0.235  u_lane0.taps_i[116]/Q -> scan_out[1]
   scan_out[2]                38.000    -0.273     37.878    -0.143  u_rst_adc.release_q[1]/Q -> scan_out[2]
   scan_out[3]                38.413    -0.659     38.025    -0.282  u_bridge.request_wdata[11]/Q -> scan_out[3]
   scan_out[4]                38.498    -0.725     38.051    -0.301  u_bridge.request_wdata[30]/Q -> scan_out[4]
   scan_out[5]                36.998     0.596     37.467     0.207  u_lane3.taps_q[119]/Q -> scan_out[5]
   scan_out[6]                37.048     0.556     37.484     0.193  u_lane3.taps_q[105]/Q -> scan_out[6]
   scan_out[7]                37.728    -0.052     37.765    -0.054  u_rxb.stage2_q[43]/Q -> scan_out[7]
   scan_lockup_0_0/in         19.253     0.433     19.570     0.146  u_lane0.taps_q[97]/Q -> scan_lockup_0_0/D
   scan_lockup_0_0/out        17.763    21.128     18.978    20.274  scan_lockup_0_0/Q -> u_rxb.stage1_q[45]/SCD
   scan_lockup_2_1/in         19.223     0.455     19.558     0.154  u_lane1.taps_q[106]/Q -> scan_lockup_2_1/D
   scan_lockup_2_1/out        17.969    20.983     19.025    20.249  scan_lockup_2_1/Q -> u_rst_adc.release_q[0]/SCD
   scan_lockup_3_2/in         19.072     0.642     19.505     0.210  u_bridge.cmd_wdata[16]/Q -> scan_lockup_3_2/D
   scan_lockup_3_2/out        17.206    21.280     18.608    20.182  scan_lockup_3_2/Q -> u_bridge.reg_rdata[7]/SCD
   scan_lockup_4_3/in         19.186     0.463     19.544     0.154  u_lane2.taps_q[114]/Q -> scan_lockup_4_3/D
   scan_lockup_4_3/out        17.225    21.261     18.600    20.188  scan_lockup_4_3/Q -> u_bridge.request_wdata[23]/SCD
   scan_lockup_7_4/in         19.265     0.416     19.576     0.138  u_search.pass[156]/Q -> scan_lockup_7_4/D
   scan_lockup_7_4/out        18.022    20.914     19.067    20.198  scan_lockup_7_4/Q -> u_rxb.stage2_q[46]/SCD

r09 layout (``SCAN-TIMING PASS`` at both corners):

.. code-block:: text

   item                   slow setup slow hold fast setup fast hold  path
   scan_in[0]                 36.434     0.636     37.249     0.217  scan_in[0] -> u_lane0.taps_i[89]/SCD
   scan_in[1]                 36.508     0.564     37.272     0.195  scan_in[1] -> u_lane0.taps_q[114]/SCD
   scan_in[2]                 36.541     0.537     37.286     0.182  scan_in[2] -> u_lane1.taps_i[108]/SCD
   scan_in[3]                 36.636     0.445     37.307     0.166  scan_in[3] -> u_bridge.u_request_sync.stage_q[0]/SCD
   scan_in[4]                 36.565     0.515     37.285     0.186  scan_in[4] -> u_bridge.cmd_wdata[11]/SCD
   scan_in[5]                 36.488     0.585     37.264     0.204  scan_in[5] -> u_lane2.taps_q[105]/SCD
   scan_in[6]                 36.543     0.533     37.287     0.182  scan_in[6] -> u_lane3.taps_q[114]/SCD
   scan_in[7]                 36.386     0.690     37.236     0.230  scan_in[7] -> u_lane3.taps_q[175]/SCD
   scan_out[0]                36.916     0.655     37.434     0.229  u_lane0.taps_q[97]/Q -> scan_out[0]
   scan_out[1]                36.875     0.690     37.421     0.240  u_lane0.taps_i[116]/Q -> scan_out[1]
   scan_out[2]                36.868     0.700     37.415     0.247  u_lane1.taps_q[106]/Q -> scan_out[2]
   scan_out[3]                36.650     0.912     37.354     0.306  u_bridge.cmd_wdata[16]/Q -> scan_out[3]
   scan_out[4]                36.958     0.623     37.448     0.220  u_lane2.taps_q[114]/Q -> scan_out[4]
   scan_out[5]                36.939     0.646     37.426     0.242  u_lane3.taps_q[119]/Q -> scan_out[5]
   scan_out[6]                36.961     0.628     37.434     0.236  u_lane3.taps_q[105]/Q -> scan_out[6]
   scan_out[7]                36.758     0.786     37.373     0.282  u_search.pass[156]/Q -> scan_out[7]
   scan_lockup_0_0/in         18.827     0.495     19.380     0.192  u_fifo.u_overrun_sync.stage_q[2]/Q -> scan_lockup_0_0/D
   scan_lockup_0_0/out        18.268    20.634     19.169    20.087  scan_lockup_0_0/Q -> u_rxb.stage1_q[45]/SCD
   scan_lockup_0_1/in         18.328     0.685     19.154     0.166  u_fifo.write_side_ready/Q -> scan_lockup_0_1/D
   scan_lockup_0_1/out        19.472    19.672     19.647    19.845  scan_lockup_0_1/Q -> u_fifo.u_adc_ready_sync.stage_q[1]/SCD
   scan_lockup_2_2/in         19.089     0.504     19.510     0.155  u_lane1.taps_i[297]/Q -> scan_lockup_2_2/D
   scan_lockup_2_2/out        18.311    20.613     19.165    20.099  scan_lockup_2_2/Q -> u_rst_adc.release_q[0]/SCD
   scan_lockup_2_3/in         18.394     0.669     19.173     0.166  u_rst_adc.release_q[1]/Q -> scan_lockup_2_3/D
   scan_lockup_2_3/out        19.431    19.693     19.641    19.841  scan_lockup_2_3/Q -> u_lane1.taps_i[309]/SCD
   scan_lockup_3_4/in         19.040     0.648     19.491     0.214  u_regfile.g_code[2].word_q[16]/Q -> scan_lockup_3_4/D
   scan_lockup_3_4/out        17.456    21.013     18.697    20.083  scan_lockup_3_4/Q -> u_bridge.reg_rdata[7]/SCD
   scan_lockup_3_5/in         17.514     1.220     18.682     0.217  u_bridge.request_wdata[11]/Q -> scan_lockup_3_5/D
   scan_lockup_3_5/out        20.066    19.093     19.866    19.633  scan_lockup_3_5/Q -> u_bridge.cmd_wdata[29]/SCD
   scan_lockup_4_6/in         18.889     0.563     19.425     0.181  u_bridge.cmd_wdata[28]/Q -> scan_lockup_4_6/D
   scan_lockup_4_6/out        17.439    21.035     18.707    20.077  scan_lockup_4_6/Q -> u_bridge.request_wdata[23]/SCD
   scan_lockup_4_7/in         17.617     1.087     18.716     0.174  u_bridge.request_wdata[30]/Q -> scan_lockup_4_7/D
   scan_lockup_4_7/out        20.181    19.012     19.905    19.606  scan_lockup_4_7/Q -> u_bridge.cmd_wdata[13]/SCD
   scan_lockup_7_8/in         19.031     0.505     19.483     0.173  u_search.pass[420]/Q -> scan_lockup_7_8/D
   scan_lockup_7_8/out        18.363    20.551     19.191    20.065  scan_lockup_7_8/Q -> u_rxb.stage2_q[46]/SCD
   scan_lockup_7_9/in         18.341     0.743     19.156     0.186  u_rxb.stage2_q[43]/Q -> scan_lockup_7_9/D
   scan_lockup_7_9/out        19.334    19.783     19.618    19.862  scan_lockup_7_9/Q -> u_search.pass[424]/SCD

A mistake on the way: the first r09 trial stitched a chain so that a
synchronizer's first stage (``u_fifo.u_overrun_sync.stage_q[0]``) fed a
lockup latch, and the sign-off's crossing check failed it. Every flop that
hands a chain to another domain or to ``scan_out`` is now kept off such stages.

Sign-off
--------

The run took 31 minutes on 8 threads, 25 of them in DRC. Excerpt of its log:

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 75 s
   PASS  slack        39 of 39 items passed, 98 s
   PASS  mutants      2 of 2 items passed, 226 s
           note: survivor 94 (control): rtl/reg_bridge.sv:145: u_bridge.take_command inverted [...] in the logic of u_bridge.cmd_addr
   PASS  routing      6 of 6 items passed, 236 s
   PASS  ir           2 of 2 items passed, 246 s
   PASS  lvs          10 of 10 items passed, 390 s
   PASS  drc          3 of 3 items passed, 1509 s
           note: density was not checked
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_sample_rate_msps=499.25 synth_cells=35844 die_area_um2=2.3262e+06 [...] power_mw=78.356 period_ns=7.142 setup_slack_ns=1.196 hold_slack_ns=0.10829
   SIGNOFF PASS messina_pac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks then passed on the same build:

.. code-block:: text

   PASS trunk_wire_other_layers_um: 0.00
   PASS reserved_track_shapes: 0
   PASS trunk_spacing_misses: 0
   PASS trunks_without_rule: 0
   PASS missing_padding: 0
   VIEWS PASS: 7 points within tolerance
   CLOCK PASS: 3 clocks reported in .../reports/clock_report_slow.rpt
   SCAN-TIMING PASS
   SCAN PASS: 8 chains, 7098 flops, 10 lockup latches, 2712 cycles, 14606 output bits and 16104474 flop states checked
   XCHECK PASS: 2 of 2 runs

``runs/signoff.csv`` holds the figures that ``--record`` wrote: setup slack
+1.196 ns, hold +0.108 ns, 826,751 µm² of standard cells, 78.4 mW at the typical
corner, 499.25 Msps, 35,844 cells after synthesis.

Reset release edges
-------------------

Run record r07 left the reset synchronizer's bypass inverted as a survivor,
since the testbench only checked a bound that a two-stage synchronizer gives.
The interface specification now states, for each reset, the rising edge of its
own clock after the pin's release at which the logic first acts (edge 3, and
``reg_req`` first sampled at edge 4), and the testbench releases each reset
well away from a clock edge and checks that edge exactly (commit c09722c).

.. list-table::
   :header-rows: 1

   * - Mutant check
     - r08
     - r09
   * - All modules
     - 29 of 30
     - 30 of 30
   * - Control logic
     - 19 of 20
     - 19 of 20
   * - ``u_rst_adc.scan_mode`` inverted
     - survives
     - caught by run ``resets``
   * - ``u_bridge.take_command`` inverted (``cmd_addr``)
     - survives
     - survives, equivalent for every legal stimulus (run record r07)

The figures of r09 are from the sign-off's mutant check in this run. The coverage
check passes, and the one branch that it lists as uncovered is the reset
synchronizer's scan bypass, which the functional testbench holds off.

Grid without Metal4 stripes
---------------------------

The r08 grid ran a 1.0 µm Metal4 stripe over the full height under every
TopMetal1 strap. The rails now join each TopMetal1 strap of their net through a
via stack at the crossing, with a short north-south Metal4 piece only where a
pad straight above the rail would sit on or beside a reserved track. Rails in
the macro gaps that cross no strap of their net run a Metal4 piece to the
nearest Metal5 strap instead. The first trial had 5,952 Metal3 minimum-area
markers at the stacks (0.70 x 0.20 µm pads, 0.14 µm² against 0.144) and 24
TopMetal1 width markers where a top rail's pad ran past the strap's end. Wider
Metal3 enclosures and a pad place inside the strap cleared both.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08 (risers)
     - r09 (via stacks)
   * - Metal4 in the grid
     - 48 stripes, full height
     - 4,375 pieces of 0.42 to 1.68 µm, 121 of up to 14.7 µm
   * - Static IR drop (sign-off)
     - 0.21% VDD, 0.19% VSS
     - 0.19% VDD (2.30 mV), 0.19% VSS (2.23 mV)
   * - Global-route overflow
     - 0
     - 0
   * - Router violations
     - 0
     - 0
   * - DRC markers
     - 0
     - 0
   * - Shapes on reserved tracks (yield report)
     - 0
     - 0

SRAM clock lead
---------------

In r08 the ``clk_core`` report gave 1.625 to 2.135 ns of insertion, and the
0.51 ns included clock gates and the SRAM clock pins. Over the flops alone the
spread was 0.288 ns at the slow corner and 0.131 ns at the fast one, and the
SRAM clock pins sat 0.03 to 0.18 ns ahead of the flops without any intent. The
worst ``clk_core`` paths through the macros were the read path (+1.07 ns, from
``u_bank1.u_sram_i`` to ``u_bank1.stored_i``) and the accumulate path into the
write pins (+1.44 ns), and hold at the macro inputs set the block's hold margin
(+0.056 ns at the fast corner). An early macro clock helps the read path and
the input hold and costs the accumulate path, so the tree now builds a lead of
0.15 ns into the macro clock pins as skew. Hold repair also keeps 0.15 ns in
hand, because the extracted fast corner read the macros' address pins up to
0.065 ns tighter than the repair's estimate.

.. list-table::
   :header-rows: 1

   * - ``clk_core`` (ns)
     - r08 slow
     - r08 fast
     - r09 slow
     - r09 fast
   * - Flops, insertion
     - 1.846 to 2.135
     - 0.701 to 0.832
     - 1.959 to 2.132
     - 0.765 to 0.822
   * - Flops, spread
     - 0.288
     - 0.131
     - 0.173
     - 0.057
   * - SRAM clock pins from the flops' mean
     - about -0.18 to -0.03
     - about -0.07 to -0.02
     - -0.269 to -0.236
     - -0.122 to -0.104
   * - Worst setup / hold, sign-off
     - +1.053 / +0.056
     -
     - +1.196 / +0.108
     -

Worst paths
-----------

From the sign-off run's own reports (``python3 scripts/worst_paths.py
build/messina_pac/signoff/timing/func``), the three worst of each clock in
``func``, setup at the slow corner and hold at the fast one:

.. list-table::
   :header-rows: 1
   :widths: 11 9 8 28 28 16

   * - Check
     - Clock
     - Slack (ns)
     - Start
     - End
     - Largest stage
   * - Setup, slow
     - clk_adc
     - 2.352
     - ``u_fifo.write_side_ready``
     - ``scan_lockup_0_1``
     - sg13g2_dlygate4sd3_1 0.634 ns
   * - Setup, slow
     - clk_adc
     - 2.365
     - ``u_rxb.stage2_q[43]``
     - ``scan_lockup_7_9``
     - sg13g2_dlygate4sd3_1 0.655 ns
   * - Setup, slow
     - clk_adc
     - 2.424
     - ``u_rst_adc.release_q[1]``
     - ``scan_lockup_2_3``
     - sg13g2_dlygate4sd3_1 0.616 ns
   * - Setup, slow
     - clk_core
     - 1.196
     - ``u_bridge.cmd_addr[0]``
     - ``u_bridge.reply_word[17]``
     - sg13g2_nand2_2 1.121 ns
   * - Setup, slow
     - clk_core
     - 1.331
     - ``u_lane2.result_tag[8]``
     - ``u_bank2.last_q[15]``
     - sg13g2_a22oi_1 0.507 ns
   * - Setup, slow
     - clk_core
     - 1.395
     - ``u_bank3.stored_q[2]``
     - ``u_bank3.last_q[15]``
     - sg13g2_sdfrbpq_1 0.859 ns
   * - Setup, slow
     - clk_reg
     - 4.280
     - ``reg_wdata[29]``
     - ``u_bridge.request_wdata[29]``
     - sg13g2_dlygate4sd3_1 0.674 ns
   * - Setup, slow
     - clk_reg
     - 4.306
     - ``reg_wdata[6]``
     - ``u_bridge.request_wdata[6]``
     - sg13g2_dlygate4sd3_1 0.673 ns
   * - Setup, slow
     - clk_reg
     - 4.316
     - ``reg_wdata[31]``
     - ``u_bridge.request_wdata[31]``
     - sg13g2_dlygate4sd3_1 0.654 ns
   * - Hold, fast
     - clk_adc
     - 0.123
     - ``u_rxb.stage1_q[6]``
     - ``u_rxb.stage1_q[10]``
     - sg13g2_sdfrbpq_1 0.212 ns
   * - Hold, fast
     - clk_adc
     - 0.131
     - ``u_rxb.stage1_q[16]``
     - ``u_rxb.stage1_q[15]``
     - sg13g2_sdfrbpq_1 0.210 ns
   * - Hold, fast
     - clk_adc
     - 0.139
     - ``u_rxb.stage2_q[18]``
     - ``u_rxb.stage2_q[7]``
     - sg13g2_dlygate4sd2_1 0.148 ns
   * - Hold, fast
     - clk_core
     - 0.108
     - ``u_lane1.stage2_tag[5]``
     - ``u_bank1.u_sram_q.u_macro``
     - sg13g2_sdfrbpq_1 0.232 ns
   * - Hold, fast
     - clk_core
     - 0.111
     - ``u_lane1.stage2_tag[5]``
     - ``u_bank1.u_sram_i.u_macro``
     - sg13g2_sdfrbpq_1 0.232 ns
   * - Hold, fast
     - clk_core
     - 0.117
     - ``u_lane0.result_tag[0]``
     - ``u_bank0.u_sram_q.u_macro``
     - sg13g2_sdfrbpq_1 0.232 ns
   * - Hold, fast
     - clk_reg
     - 0.140
     - ``u_bridge.request_addr[5]``
     - ``u_bridge.request_pending``
     - sg13g2_dlygate4sd3_1 0.291 ns
   * - Hold, fast
     - clk_reg
     - 0.156
     - ``u_bridge.request_addr[4]``
     - ``u_bridge.request_wdata[0]``
     - sg13g2_dlygate4sd3_1 0.298 ns
   * - Hold, fast
     - clk_reg
     - 0.169
     - ``reg_addr[10]``
     - ``u_bridge.request_addr[10]``
     - sg13g2_dlygate4sd3_1 0.246 ns

Register names are given without the synthesis cell suffix. The reset recovery
paths, timed as a group of their own, have +1.519 ns at the slow corner and
+0.230 ns of removal at the fast one.

The worst ``clk_core`` setup path runs from the command address in the
register bridge to the reply word, where one NAND gate drives the read
multiplexer's select across the register file (1.12 ns of the path). A copy of
the address register for the read select, or decoding it one cycle earlier,
would be tried next. The bank paths (read data to ``last_q``) are limited by
the macros' access time and would gain from a larger SRAM lead, at the cost of
the accumulate path. The ``clk_adc`` and ``clk_reg`` setup paths carry hold
buffers and have over 2 ns to spare. Hold is closest at the SRAM address and
data inputs at the fast corner, where the macros' hold time is 0.34 ns, and on
the scan hops between neighbouring flops of chain B's first stage.

Documents and limits
--------------------

The locked limits, with the outline fixed at RTL freeze as a goal on
``die_area_um2`` (2,326,000 to 2,326,200 µm²), are copied unchanged into
``signoff/`` (commit a3af74c), and this run meets the goal at 2,326,171 µm².
The design specification's floorplan section and the design review table give
the frozen core width of 1,927.20 µm, and run record r05 names its build folder
``build/r05``.

Not run or not closed
---------------------

Metal density and fill were not checked. The slow and fast views rest on the
scaled typical extraction. The items listed in the README's status stay as
they were.
