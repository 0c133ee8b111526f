r11: release 1.0 power by group
===============================

Run r11 is the baseline of release 1.1, whose goal is the workload run's power
at 62.7 mW or less at the typical corner. It rebuilt release 1.0 from a fresh
clone of commit 9142306 (the design of fa1bb48 and its run records) with an
empty build folder::

    make signoff THREADS=8

The final DEF has the same SHA-256 as that of run r09 (``de3d054d10306500...``),
so this is the release 1.0 layout. The clone predates the power limit, so its
lock check failed against the new limits file, and the run is used only for its
power tables. The sign-off's power is 78.36 mW (``power_mw``), computed from the
workload's activity in a run without cell delays and the typical extraction.

``scripts/power_breakdown.py`` sums the sign-off's per-instance table
(``power/instances.tsv`` in the sign-off folder) by group, and traces every
clock buffer up to the clock or the gate above it in the final netlist
(``make power-breakdown``, which ``make signoff`` now runs). The option ``--bus``
gives the wire capacitance of the nets that a group of flops drives, through
its buffers, from the SPEF.

By group
--------

.. list-table::
   :header-rows: 1
   :widths: 32 10 12 46

   * - Group
     - Cells
     - Power (mW)
     - What switches, and why
   * - Tap lines (``taps_i``, ``taps_q``)
     - 3,048
     - 24.84
     - Every tap is clocked on each accept, about 89% of the cycles, and its
       data moves one tap. 22.32 mW of it is the flops' internal power.
   * - Clock-tree buffers
     - 1,583
     - 15.49
     - 7.41 mW in the 554 buffers under the four tap-line gates, 3.74 mW
       under the lanes' stage and tag gates, 2.84 mW in the clk_core tree
       above the gates, 1.10 mW on clk_adc
   * - Lanes' stage and tag registers
     - 1,600
     - 12.81
     - Loaded on the valid bit that travels with the data, so also on about
       89% of the cycles. The first stage alone holds 920 flops (7.80 mW).
   * - Combinational logic
     - 27,372
     - 11.13
     - Mostly the terms and compressors, whose inputs change on every accept
   * - Other flops
     - 2,460
     - 7.13
     - FIFO 1.47 mW, search 1.23, banks 1.05, chain B 0.97, register file
       0.76, bridge 0.66, input stage 0.48, sequencer 0.45
   * - SRAM macros
     - 8
     - 4.77
     - One accumulate read and one write each accept
   * - Other buffers and delay cells
     - 7,571
     - 1.98
     - Repair, hold and port buffers
   * - Clock gates
     - 48
     - 0.20
     -
   * - Total
     -
     - 78.36
     -

Two figures set the plan. A flop that is clocked takes 8.15 µW on average
whatever its data (tap flops 8.15, first-stage flops 8.47), while a flop behind
a gate that rarely opens takes 0.11 µW (the code registers). A clock gate takes
6.46 µW when open most cycles and 2.10 µW when mostly closed. The power thus
follows the number of flops that are clocked each cycle.

The code bus, which the rotating code of release 1.1 will drive, was static in
release 1.0::

    Bus of 254 flops matching u_regfile\.g_code: 1,948 nets, 7,628 sinks, 105.71 pF of wire

against 3.80 pF for the 381 tap flops of the I line of lane 0.

Checks on the script
--------------------

The script fails on a table with an unparsed field, on a netlist instance that
has no row, and on a row whose parts do not add up. It was run once with the
row of ``u_lane0.taps_i[5]`` taken out, and once with one field replaced by
text, and failed both times with exit 1.
