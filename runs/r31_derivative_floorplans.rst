r31: derivative floorplans weighed at placement
===============================================

Run r31 placed the derivative ``messina_pac_w32`` in two macro arrangements and
took both through the clock tree, to choose the strip before the outline and the
rest of the flow were fixed. Both used commit 508fe53's netlist (36,929 cells,
748,164 µm² with scan flops) in the frozen outline (core 1,872.96 x 1,164.24 µm)
at 4 threads, and ``scripts/strip_figures.tcl``, run in the layout tool with
``STRIP_STAGE=5_cts``, measured each one::

    make BLOCK=messina_pac_w32 cts THREADS=4
    ROW_GAPS="0 1 0" make BLOCK=messina_pac_w32 BUILD=build/w32_b cts THREADS=4

Candidate A is the plan's: two rows of two on the south edge, facing across one
channel of 22 rows, with three gaps of 156.00, 155.30 and 156.00 µm at the west
edge, in the middle and at the east edge. Candidate B has the same rows with the
macros flush with the core's west and east edges, and one gap of 467.3 µm in the
middle. The lanes stand over their banks' columns in both (lanes 0 and 2 west,
1 and 3 east).

Figures
-------

Slack is at the slow corner with placement estimates of the wires. The
lane-to-bank wire is the half-perimeter of every net that joins a lane's cells to
its bank's. Congestion counts the routing cells that the global router left over
capacity.

.. list-table::
   :header-rows: 1

   * - Figure
     - A (three gaps)
     - B (one gap)
   * - Lane-to-bank wire, placement
     - 28,764 µm
     - 29,858 µm
   * - Lane-to-bank wire, after the tree
     - 16,620 µm
     - 22,279 µm
   * - Read data setup from ``B_DOUT``, after the tree
     - +1.096 ns
     - +1.037 ns
   * - Macro inputs setup, after the tree
     - +1.623 ns
     - +1.424 ns
   * - Macro inputs hold, after the tree
     - +0.320 ns
     - +0.318 ns
   * - Hold cells on the 208 macro input pins
     - 84 on 72 pins
     - 87 on 69 pins
   * - Congested routing cells: gaps, strip, above
     - 4, 1, 15
     - 3, 7, 1
   * - clk_core setup, placement / after the tree
     - +0.19 / +0.76 ns
     - +0.89 / +1.04 ns
   * - Spare groups placed
     - 90
     - 84 (no edge gaps)

Decision
--------

Candidate A keeps the lane-to-bank wire 25% shorter after the tree, because the
outer lanes drop through their own edge gaps while in B every bus turns through
the middle gap. It also leaves more setup on both sides of the macros (+0.06 ns
out of ``B_DOUT`` and +0.20 ns into the write pins), which is where the 256x32's
longer clock to output bites. The hold cells on the macro inputs and the
congestion are alike. B's better clk_core figure comes from the reply word's
path to the bridge (A's worst at placement, +0.19 ns, from bank 0's readout to
the north centre) and from the search unit, neither of which the arrangement
decides, and A reaches +0.76 ns after the tree. The derivative uses A, and its
outline, floorplan and spare plan were fixed with it.
