r15: registered read select, the release 1.1 layout
====================================================

Run r15 is ``make signoff THREADS=8`` from a fresh clone of commit 33c390b with an
empty build folder. Over run r14 the register file decodes ``cmd_addr`` into a
one-hot read select of 20 bits in a command's first cycle and registers it, and
the bridge takes the read multiplexer's output as the reply in the second cycle,
as before. The flops are on a gate that opens for each command. Every bench run
passed on the RTL before the run. This is the layout of release 1.1.

Result
------

.. code-block:: text

   figures: bench_sample_rate_msps=499.25 synth_cells=37419 die_area_um2=2.3262e+06
   core_area_um2=2.3093e+06 cell_area_um2=8.77e+05 wire_length_um=3.4581e+06
   power_mw=59.357 period_ns=7.142 setup_slack_ns=1.0045 hold_slack_ns=0.043805
   SIGNOFF FAIL messina_pac (not signed off): 28 passed; failed: goals, record

As in run r14, only the record (new figures against release 1.0's
``runs/signoff.csv``) and the pending power row (the goal was met) failed. DRC
found 0 markers (1,737 s, density not checked), LVS matched with the SRAMs as
black boxes, IR drop was 2.40 mV on ``VDD`` and 1.83 mV on ``VSS`` (0.20%,
static, ideal supplies), coverage 100% of lines and 99.5% of branches, mutants
30 of 30 over all modules and 19 of 20 in control logic (the survivor is the
reset of ``u_lane0.beat_valid`` taken out). The project's own checks passed:
yield report all 0 (864 trunk nets, 0 µm off Metal4 and Metal5, 0 spacing
misses, 0 shapes on reserved tracks, 0 of 10,323 padded cells without padding),
clock report, scan timing (40 items at each corner), scan shift simulation of
8 chains and 7,379 flops with 12 lockup latches, and the four-state check on the
RTL and the final netlist. The view check found the Liberty within 2.5 ps of
the flat timing at its seven points.

Register-read path, before and after
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 38 20 20

   * - Run
     - Worst path to ``u_bridge.reply_word``
     - Slack (slow)
     - Block's worst
   * - r09 (release 1.0)
     - ``cmd_addr[0]``, 1.121 ns in one ``sg13g2_nand2_2``
     - +1.196 ns
     - this path
   * - r14
     - ``cmd_addr[1]``, 1.1 ns of address decode
     - +0.783 ns
     - this path
   * - r15
     - ``read_select[7]``
     - +1.091 ns
     - ``cir_req`` to ``reply_word[21]``, +1.004 ns

The registered select took the address decode out of the path and gained
0.31 ns on it. The reply's last multiplexer, which picks a CIR word when
``cir_req`` is high, now leads the block's worst path at +1.004 ns, above
release 1.0's worst path.

Slack
-----

Sign-off's worst slack over every timed path of each mode and corner (ns):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow
     - +1.004
     - +0.263
   * - func
     - typ
     - +2.379
     - +0.113
   * - func
     - fast
     - +2.700
     - +0.044
   * - shift
     - slow
     - +1.918
     - +0.263
   * - shift
     - typ
     - +3.903
     - +0.113
   * - shift
     - fast
     - +5.079
     - +0.044

In shift the clocked register paths have at least +17.49 ns at the slow
corner, and the smaller setup figure is the reset pins' one-period bound.
Every scan port and lockup hop passed at both corners (``make scan-timing``:
hold at least +0.151 ns into a lockup latch, +0.164 ns at ``scan_in`` and
+0.224 ns at ``scan_out`` at the fast corner).

The hold margin at the fast corner is +0.044 ns on top of the 0.05 ns hold
uncertainty, at the read-address pins of bank 0's macros, from the lane's tag
register. Release 1.0 had +0.108 ns at the same kind of pin. The flow repairs
hold with 0.15 ns in hand, and the extracted fast corner reads these pins about
0.1 ns tighter than the repair's estimate, as the specification's clock-tree
section notes for the macro inputs.

Power
-----

Sign-off power is 59.36 mW, 24.2% below release 1.0's 78.36 mW. By group
against run r11 (``make power-breakdown``):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Group (mW)
     - r11
     - r15
     - Change
   * - Tap lines, then sample slots
     - 24.84
     - 0.82
     - -24.02
   * - Clock-tree buffers
     - 15.49
     - 11.71
     - -3.78
   * - Lanes' other flops, with ``u_code``
     - 12.81
     - 14.93
     - +2.12
   * - Combinational logic
     - 11.13
     - 13.09
     - +1.96
   * - Other flops
     - 7.13
     - 6.35
     - -0.78
   * - Other buffers and delay cells
     - 1.98
     - 6.32
     - +4.34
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
     - 59.36
     - -19.00

Glitch estimate (``make glitch-estimate STAGE=final`` with the sign-off's typical
SPEF): 52.55 mW without glitches and 61.07 mW with them, a glitch share of
14.0% of the energy, against 65.66 and 68.99 mW (4.8%) for release 1.0. Added
to each release's sign-off figure, the glitch power takes release 1.0 to
81.69 mW and release 1.1 to 67.88 mW, a cut of 16.9%. Run record r13 gives the
cause.
