r34: the speed grade at placement and after the tree
====================================================

Run r34 took the speed grade ``messina_pac_f166`` through placement and the
clock tree at 6.0096 ns, before its layout was committed, to plan the clock
leads. Every trial used the folded sources in release 1.5's outline, pins and
macro places. Slack is from ``make macro-paths PATHS_STAGE=place`` or ``cts``
and from the timer's endpoint list at the slow corner, with placement estimates
of the wires. Power is the layout tool's estimate at the clock tree stage on the
workload run at 6.0096 ns (``make power-estimate glitch-estimate STAGE=5_cts``)::

   make BLOCK=messina_pac_f166 place cts THREADS=8
   SRAM_CLOCK_LEAD=-0.30 make BLOCK=messina_pac_f166 BUILD=build/f166_t1 cts THREADS=4

With ideal clocks at placement the worst path was the rotating code into lane
3's first tree stage, -0.05 ns before repair. The code bit's flop drove 0.16 pF
at 1.0 ns of slew, which the tree stage's repair later fixed. The read data out
of the macros kept +0.110 ns and the macro inputs +1.379 ns. The placed layout's
power estimate, before any clock tree, was 40.38 mW, and 48.27 mW with
glitches.

.. list-table::
   :header-rows: 1

   * - After the tree, slow corner
     - A: 0.15, 0
     - B: 0.45, 0.20
     - C: 0.30, 0.20
     - D: 0.15, 0
   * - Threads
     - 8
     - 8
     - 4
     - 4
   * - Read data from ``B_DOUT``
     - -0.086 ns
     - +0.327 ns
     - +0.208 ns
     -
   * - Macro inputs setup
     - +0.918 ns
     - +0.726 ns
     - +0.787 ns
     -
   * - Macro lead built, mean
     - 0.171 ns (bank 3: 0.00)
     - 0.536 ns
     - 0.334 ns
     -
   * - Code bus into the first stage
     - +0.10 ns
     - +0.48 ns
     - +0.42 ns
     -
   * - clk_core clock buffers
     -
     - 1,513
     - 1,328
     - 1,335
   * - Power, with glitches
     -
     - 52.25, 59.82 mW
     - 50.68, 58.40 mW
     - 51.13, 59.20 mW

The first column of each heading is the macro lead and the second the code
lead, in ns. A is the eight-macro block's setting, and its tree left bank 3's
pair with no lead at all, so the read path missed. B took the first layout
(run r35). C and D show that the tree costs power with the macro lead, not with
the code lead: a 0.45 ns lead takes 185 more clock buffers and 1.6 mW, while
0.30 ns costs nothing over the eight-macro setting. With lead B the code's own
inputs kept +1.01 ns, the event-time gate's enable +0.70 ns and the search unit
+0.33 ns. Hold into the macro inputs kept +0.116 ns at the fast corner after
the tree's repair. Power at D was not measured at 8 threads, and the tree stage
of A was not estimated. Setting C built at 8 threads (the layout that was
kept, run r36) gives the same tree-stage figures as at 4 threads: +0.208 ns,
0.334 ns of lead, 50.68 and 58.40 mW.
