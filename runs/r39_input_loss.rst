r39: an input loss at a window's last beat, its mend and the three layouts
==========================================================================

Run r39 covers the testbench's new sweep of ``rst_adc_n`` across a window's last
beat, the mend in ``rtl/sample_fifo.sv``, and the way the mend reached each
block's layout. Every layout step ran at 8 threads in the checkout's build
folder. The candidate run of all three blocks from a fresh clone is run r40.

The failure on the unmended RTL
-------------------------------

The locked testbench's ``windows`` run ends with ``test_loss_race``, which asserts
``rst_adc_n`` from 6 to 54 ns after a single window's last beat is sampled, in 24
steps, and accepts either a completed window whose every beat ``ACCEPTED``
counted or an abandoned one that lost its last beat. On commit f3bf285 (the
copied testbench, the RTL of release 2.1) the simulator's run of the windows
test failed for every seed, period and memory organization tried::

   make sim BLOCK=B SEED=S BENCH_ARGS="+test=windows +seed=S +period_ns=P"

   BENCH FAIL at 479199.729 ns: input loss 25.6 ns after the last beat: ACCEPTED counted all 381 beats of the window, but it was abandoned
   CHECK input loss as a window's last beat is accepted (11 of 24 completed) failed

.. list-table::
   :header-rows: 1

   * - Block, period
     - Seed 1: failed steps, completed
     - Seed 2: failed steps, completed
   * - Eight-macro, 7.142 ns
     - 4, 11 of 24
     - 5, 10 of 24
   * - Eight-macro, 6.0096 ns
     - 4, 12 of 24
     - 4, 11 of 24
   * - Derivative, 7.142 ns
     - 4, 11 of 24
     - 5, 10 of 24
   * - Derivative, 6.0096 ns
     - 4, 12 of 24
     - 4, 11 of 24

Each failing step lies in the band where the word popped last before the
synchronized ADC level falls is accepted in the cycle in which the sequencer
first sees the level low: ``ACCEPTED`` counted it, and the sequencer dropped it
as an accept that meets an input loss.

The mend
--------

The FIFO now holds the synchronized level in a flop beside ``rd_valid``
(``adc_ready_held``, reset 0) and hands the sequencer its complement. An accept
is the pop of the cycle before, which needs the level up, so the sequencer never
sees the level newly down in the cycle of an accept. With the mend (commit
0b61f40) the same runs pass, the window completing in 13 of 24 steps at 7.142 ns
and in 15 or 16 at 6.0096 ns, for both seeds and both memory organizations. The
sign-off's bench, coverage and mutants of the eight-macro design passed on the
mended RTL (``make bench``: 12 of 12 bench items, mutants 2 of 2).

The eight-macro block: release 1.6 in metal alone
-------------------------------------------------

Release 1.6 is release 1.5's change and the mend on release 1.4's base layers
(``eco/release_1_6.tcl``, ``eco/release_1_6.patch``)::

   make metal-change THREADS=8
   signoff run signoff/messina_pac_metal.toml --only slack,power,frozen,goals --out build/metal/check-quick

The change file took a twelfth spare, the scan flop ``spare_g05_sdfrbpq_1_0``
54.7 µm from the sequencer's edge detector, on the leaf
``clknet_leaf_153_clk_core`` 25.1 µm away, and moved the edge detector's D and
the input-loss gate ``_32750_`` to its output. It rerouted 38 nets and added,
removed, resized and moved no cell. ``frozen`` passed against release 1.4, setup
was +1.133 ns at slow and hold +0.133 ns, and power 53.06 mW. The final DEF is
``ffd0a77c6b7b50da...``.

The speed grade: a new layout, then a change in metal alone
-----------------------------------------------------------

A new layout of the mended RTL at 6.0096 ns first failed the sign-off's
``electrical`` group: setup repair after the tree had removed ``rst_core_n``'s
input buffer, so the port met logic directly (``port_buffers``). With the port
nets held through setup repair (commit 44e609f) the layout passed electrical,
slack and power::

   make BLOCK=messina_pac_f166 finish THREADS=8
   signoff run signoff/messina_pac_f166.toml --only power,slack,electrical,timing --out build/messina_pac_f166/signoff-check
   make BLOCK=messina_pac_f166 power-estimate glitch-estimate STAGE=final SPEF=build/messina_pac_f166/signoff-check/parasitics/typ_1p20V_25C.spef

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (r37)
     - New layout
     - Change on release 2.1
   * - Setup at slow, hold at fast
     - +0.149, +0.119 ns
     - +0.227, +0.134 ns
     - +0.149, +0.119 ns
   * - Sign-off power
     - 56.54 mW
     - 57.13 mW
     - 56.55 mW
   * - Glitch estimate less plain estimate
     - 7.98 mW
     - 8.28 mW
     - see r40
   * - Power with glitches (goal 65.35 mW)
     - 64.52 mW
     - 65.41 mW
     - see r40

The new layout missed the glitch goal by 0.06 mW. Its power is within the spread
of about 1.3 mW between layouts of one design, and release 2.1's layout already
met every figure, so the mend went onto release 2.1's routed database as a
change in metal alone (``make speed-change``, ``eco/speed_grade_2_2.tcl``).
``make speed-base`` rebuilt release 2.1's speed grade from commit f6a2d17 to
r37's final DEF ``794b971fee4ceb1c...``. The change took one spare flop,
``spare_g05_sdfrbpq_1_0`` 65.0 µm from the edge detector, on the leaf
``clknet_leaf_182_clk_core`` 10.0 µm away, rerouted 8 nets, and moved the edge
detector's D and the input-loss gate ``_38175_``. The sign-off's ``equiv``,
``frozen`` (release 2.1's base layers, ports, pins, pin order, outline and the
grid's top layers), ``electrical``, ``slack`` and ``power`` passed. The change
report found 86 endpoints of paths through the touched nets at each corner.
None lost more than 0.067 ns of setup at slow against release 2.1 (the
sequencer's phase flops the worst at +1.108 ns), and the worst hold at fast
among them is +0.161 ns; the edge detector's D went from +0.273 to +0.224 ns. Its first attempt had failed, because it took a
free spare flop clocked from the freed tie net ``spare_g05_low_1`` for a flop on
a touched clock leaf; the report now skips tie nets. The final DEF is
``77d2ba02c69c81fa...``.

The derivative: a new layout
----------------------------

The derivative was laid out again from the mended sources with the held port
nets: setup +1.002 ns at slow, hold +0.140 ns, 53.41 mW, and 61.37 mW with the
glitch estimate (7.96 mW of glitches), against release 2.1's +0.938 ns,
+0.109 ns, 53.41 mW and 62.00 mW.

The register port's latency
---------------------------

``make reg-latency`` runs the testbench's windows and search runs (seed 1) with
a monitor beside them and fails a request over the interface page's bound of 8
``clk_reg`` cycles, a CIR read's wait apart. On the mended RTL the worst request
took 6 cycles at 7.142 ns (2,353 and 213 requests) and 5 at 6.0096 ns (2,347 and
213). ``make reg-latency-probe`` failed it on a bound of 4 cycles (159 of 213
requests over).
