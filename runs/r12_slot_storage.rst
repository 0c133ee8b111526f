r12: sample slots and rotating code, slot gates without a tree
===============================================================

Run r12 is the first attempt of release 1.1, on commit a56efe3. The lanes keep
each sample in a slot written once per 127 accepts, under 508 slot gates, and
``u_code`` rotates a shared copy of the code instead (specification, section
"Matched-filter lanes"). The tree hook of this commit built trees only from the
clock ports and from gates with more than eight sinks, so that each slot gate
drove its six flops alone. The run was ``make signoff THREADS=8`` in the working
build.

Synthesis gave 38,064 cells (35,852 in release 1.0), and the floorplan started
at 53.68% in the frozen outline.

Flow estimate against sign-off
------------------------------

``make power-estimate`` gives the layout tool's power of a stage with the
workload's port activity, typical corner. It reads the scan flops' internal
power 26 to 37% below sign-off (tool notes), so only its differences count. The
placed stage has no clock tree yet.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Stage
     - Release 1.0 (r11 layout)
     - r12
   * - Placement, estimate
     - 52.42 mW
     - 41.89 mW
   * - Clock tree, estimate
     - 66.80 mW
     - 55.79 mW
   * - Global route, estimate
     - 66.82 mW
     - 56.48 mW
   * - Sign-off, ``power_mw``
     - 78.36 mW
     - 63.02 mW

Sign-off power by group (``make power-breakdown``):

.. list-table::
   :header-rows: 1
   :widths: 44 16 16 24

   * - Group
     - r11
     - r12
     - Change
   * - Lane sample storage
     - 24.84
     - 0.77
     - -24.07
   * - Clock-tree buffers
     - 15.49
     - 13.01
     - -2.48
   * - Lanes' other flops, with ``u_code``
     - 12.81
     - 14.87
     - +2.06
   * - Combinational logic
     - 11.13
     - 13.16
     - +2.03
   * - Other buffers and delay cells
     - 1.98
     - 7.92
     - +5.94
   * - Other flops
     - 7.13
     - 7.15
     - +0.02
   * - SRAM macros
     - 4.77
     - 4.78
     - +0.01
   * - Clock gates
     - 0.20
     - 1.36
     - +1.16
   * - Total
     - 78.36
     - 63.02
     - -15.34

The tap-line gates' trees (7.41 mW) are gone, but the clk_core tree above the
gates grew from 2.84 to 5.27 mW and the trees under the lanes' stage gates from
3.74 to 5.34 mW, almost all of it in ``sg13g2_buf_8`` cells (219 of 294 and 364
of 390). The rotating code bus now switches::

    Bus of 254 flops matching u_code\.code_rotated: 1,923 nets, 7,517 sinks, 93.15 pF of wire

Its 1,631 buffers take 4.75 mW in the clock-tree estimate, which is most of the
growth of the other buffers.

Sign-off
--------

.. code-block:: text

   FAIL  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.41291 ns (at least 0),
           u_code.code_rotated[13]$_DFF_P_/Q to u_lane3.u_tree_q.stage1_heap[30]$_DFF_P_/D;
           13 of 15570 endpoints miss, by 1.84 ns in all
   FAIL  clocks       20 of 22 items passed
           fail slew/func/typ_1p20V_25C: 342.56 ps (at most 150),
           u_lane3.g_slot[47].slot_i[2]$_SDFF_PP0_/CLK; 1410 of 7369 pins over

Power, 63.02 mW, also missed the 62.7 mW goal, which ``signoff/pending`` lists,
and the record check found the figures changed from ``runs/signoff.csv``, as
it must for a new layout. The verdict was SIGNOFF FAIL with 26 checks passed.
DRC, LVS, routing, IR drop (static) and the mutant and coverage checks passed.

Cause
-----

A slot's six flops feed the I and the Q tree, so the placer puts them apart, and
it does not pull a clock net together. A slot gate (``sg13g2_slgcp_1``) driving
its flops alone therefore saw up to 343 ps of slew at the typical corner. The
tree builder also balanced the gated trees against the gates' own delay with
chains of single-fanout buffers. ``u_code``'s rotate gate reached its flops at
3.51 ns, 0.84 ns after the lane's first stage captured, which took that much
from the rotating code's path. That path also ran from a flop with the smallest
drive into 144 fF (0.95 ns), and a hold buffer sat at its end.

Trials at the clock tree and global route
-----------------------------------------

Each trial started from r12's placed database on three threads, in a build folder
of its own.

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - Trial
     - Estimate
     - Setup (flow, slow)
     - Note
   * - r12 as run (slot gates alone)
     - 55.79 mW at the tree
     - +0.40 ns at global route
     -
   * - Tree buffers ``buf_4`` and ``buf_2`` only
     - 55.73 mW at the tree
     -
     - 53,456 cells, more buffers and hold cells
   * - Release 1.0's tree hook, a buffer under every gate
     - 53.06 mW at the tree
     -
     - 871 trunk nets
   * - The same, at global route
     - 52.83 mW
     - +1.09 ns
     -
   * - The same, with ``repair_timing -recover_power 100``
     - 52.78 mW
     - +0.39 ns
     - 0.05 mW for 0.70 ns

A buffer under each slot gate costs area and 508 short trunk nets, but its tree
is cheaper than the chains that balance unbuffered gates, the slew is sharp, and
setup at global route gains 0.69 ns. Power recovery in the repair found almost
nothing to give, since the logic is already at the smallest sizes, and it is
not used.

Next
----

Run r13 takes release 1.0's tree hook back and puts the FIFO entries and the
bridge's request, command and reply words on gated clocks (0.88 mW and about
0.7 mW of flops in run r11, clocked in every cycle through an enable).

Also seen
---------

- The mutant check passed with two survivors in control logic: the reset of
  ``u_lane0.beat_valid`` taken out, and the bridge's ``take_command`` inverted in
  the logic of ``cmd_addr``. The testbench is locked, so both are listed in the
  README.
- The register-read path of finding F2 (``cmd_addr`` to ``reply_word``) was
  +0.513 ns in this run, not the worst path.
