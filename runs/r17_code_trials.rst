r17: trials for release 1.2, code copies against tree cuts
===========================================================

Release 1.1 (run r15) meets the sign-off power limit at 59.36 mW, but the flow's
replay with cell delays adds 8.53 mW of glitch power to it, 67.88 mW in all,
against a goal of 65.35 mW. The glitches and most of the 6.32 mW of other
buffers come from the rotating code bus, which carries ``u_code``'s 254 bits to
7,517 term inputs in four lanes. Run r17 is a set of trial layouts, each of one
way of cutting that cost, judged by the flow's own estimates before any RTL was
committed. Each trial is a copy of commit 85b53ca with its RTL or guide change,
taken through synthesis, placement, the clock tree and, for most, global and
detailed routing with ``THREADS=4``. ``make power-estimate`` and
``make glitch-estimate`` then gave the workload's power at the typical corner
without and with glitches at each stage. The estimate reads the scan flops'
internal power about 30% below sign-off, so only differences between trials
count, and a trial with more flops does a little worse at sign-off than here.

Trials
------

.. list-table:: Flow estimates in mW, without and with glitches
   :header-rows: 1
   :widths: 34 8 8 14 14 14 8

   * - Trial
     - Flops
     - Cells
     - Placement
     - Clock tree
     - Global route
     - Setup
   * - Release 1.1 (r15 layout)
     - 7,379
     - 37,427
     - 41.41 / 50.12
     - 53.09 / 61.03
     - 52.89 / 60.98
     - +1.17
   * - A: rotating copy in every lane
     - 8,141
     - 38,648
     - 43.47 / 48.48
     - 57.84 / 62.88
     - 58.06 / 63.14
     - +1.13
   * - B: A with registers after levels 4 and 8
     - 7,797
     - 38,444
     - 41.76 / 47.40
     - 54.74 / 60.41
     - 55.08 / 60.78
     - +1.11
   * - C: A with registers after levels 5 and 9
     - 7,565
     - 37,987
     - 40.14 / 46.18
     - 56.81 / 62.76
     - 57.13 / 63.16
     - +0.43
   * - D: release 1.1 with the lanes and ``u_code`` placed over one region
     - 7,379
     - 37,427
     - 50.18 / 63.82
     - 66.82 / 78.19
     -
     - +0.27
   * - E: copy for each pair of lanes, registers after levels 4 and 8
     - 7,290
     - 37,353
     - 39.79 / 47.32
     - 51.06 / 58.79
     - 51.16 / 58.73
     - +0.76
   * - G: one copy, registers after levels 4 and 8
     - 7,035
     - 37,580
     - 39.00 / 47.41
     - 49.23 / 56.15
     - 49.25 / 56.65
     - +1.13
   * - J: one copy, registers after levels 5 and 9
     - 6,803
     - 37,067
     - 37.68 / 46.16
     - 48.58 / 55.59
     -
     - +1.18
   * - I: G with one valid and tag pipeline for the lanes
     - 6,855
     - 36,827
     - 38.08 / 45.99
     - 47.16 / 53.35
     - 47.08 / 53.62
     - +1.30

Setup is the flow's worst clk_core slack after the clock tree at the slow
corner, in ns. Trials F and H were B and E with the shared pipeline of trial I
(58.82 and 57.16 mW with glitches after the clock tree). Trial D mixed the lanes
so that the same slot of all four could sit together, and the placer spread
every tree over the whole region instead.

Where the copies lose
---------------------

Trial A against release 1.1 after the clock tree, by group
(``scripts/power_breakdown.py`` on the estimate's table):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Group (mW, without glitches)
     - Release 1.1
     - A
     - Change
   * - Lanes' other flops, with the code
     - 11.17
     - 15.49
     - +4.32
   * - Clock-tree buffers
     - 11.94
     - 14.96
     - +3.02
   * - Combinational logic
     - 13.16
     - 14.00
     - +0.84
   * - Other buffers and delay cells
     - 6.26
     - 2.43
     - -3.83
   * - Glitch increment
     - 7.94
     - 5.04
     - -2.90

The copies do what they were meant to do. The bus's buffers go, and the glitch
power falls by about a third. But each of the 762 added flops costs about
5.7 µW in the estimate (8.1 µW at sign-off) and about 4 µW of clock tree under
its lane's tag gate, which spans the whole lane, so the copies cost 7.3 mW
against 6.7 mW saved. With glitches, trial A is 1.85 mW worse than release 1.1.

The glitches that remain sit in the trees. In trial B, 1.03 mW of the 5.67 mW
increment is internal power of the stage-1 flops, whose data pins move several
times an accept, and most of the rest is in XOR, XNOR and majority gates of the
compressor levels. Release 1.1 has 1.50 mW in its stage-1 flops and the same
kind of spread. A deeper first stage glitches more a flop, but it has fewer
flops, and trial G's increment (6.92 mW) is below release 1.1's.

Choice
------

The first stage kept +1.54 ns after the clock tree with four levels behind the
shared code bus (trial G), so the bus did not need a copy to allow the deeper
cut. The cut after levels 4 and 8 removes 344 flops, and one valid and tag
pipeline in place of four equal ones removes 180 more (trial I). Trial J's
fifth level gains 0.6 mW over G, about the spread between runs, for 0.9 ns of
the first stage's slack, and is not taken. Release 1.2 takes trial I, which is
7.68 mW below release 1.1 with glitches after the clock tree and 7.36 mW after
global routing.

Trial I passed the bench runs ``workload``, ``resets``, ``windows``, ``search``
and ``chain_b_overrun`` on its RTL before the plan was reviewed and the RTL
committed (05de93b).

Not run
-------

No trial reached sign-off. Trials A to J ran once each, so differences below
about 1 mW between them are within the spread that the clock-tree builder gives
from one netlist to the next (trial C's tree took 523 cells on the clk_core
root against 279 in trial B).
