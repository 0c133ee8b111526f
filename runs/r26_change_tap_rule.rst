r26: change flow with clock gates tapped by arrival
===================================================

Run r26 made release 1.3's change again on release 1.2's layout, with the
change stage's new rule for clock gates, to see whether it keeps the new flops
within the tree's spread. It ran in a local build of commit ec3e124 with the
change to ``flow/change.tcl`` and the Makefile that the next commit holds::

    git show 7c03568:eco/event_time.patch > build/event_time.patch
    make eco-signoff ECO_BASE_COMMIT=d140939476fe82dead339089b0e6f913e5c24abd \
      ECO_BASE_DEF_SHA256=f2429fe339c1f68af869886d2844d2b9a1d141b1af802a90a963580e28e945c9 \
      ECO_PATCH=build/event_time.patch THREADS=8

Two runs gave the same final DEF (SHA-256 ``579f6003a8038342...``). The sources
came from commit d140939 with the patch applied, and synthesis gave release
1.3's netlist.

Cause and fix
-------------

In release 1.3 (run r23) the three new clock gates joined ``clk_core`` leaf
nets, so their flops were clocked a gate and a leaf buffer behind the rest of
the tree. The change stage now measures each gate's delay to its flops on the
estimate, tries the 12 nets of the tree whose arrival is nearest the flops'
mean less that delay, and keeps the trial whose flops land nearest the mean
without widening the tree. All three gates joined trunk nets:

.. code-block:: text

   CHANGE clock_gate u_regfile.u_event_time_gate.u_cell net clknet_2_2__f_clk_core trunk arrival 0.608 target 0.686 flops 1.841 mean 1.907 spread 0.084 growth 0.014 distance 117.1
   CHANGE clock_gate u_regfile.u_kept_time_gate.u_cell net clknet_5_10_0_clk_core trunk arrival 1.189 target 1.209 flops 1.893 mean 1.907 spread 0.098 growth 0.000 distance 155.7
   CHANGE clock_gate u_regfile.u_window_time_gate.u_cell net clknet_4_2_0_clk_core trunk arrival 0.995 target 0.975 flops 1.970 mean 1.909 spread 0.098 growth 0.009 distance 271.0
   CHANGE cells added 606, removed 233, resized 0, moved 0, nets rerouted 1156
   CHANGE 0 router violations

Results
-------

Clock arrival at the slow corner, from the final DEF and the hand-off SPEF, in
ns:

.. list-table::
   :header-rows: 1

   * - Layout
     - Other clk_core flops (6,395)
     - The 96 new flops
     - New flops after the mean
   * - Release 1.3 (run r23)
     - mean 1.972, 1.599 to 2.060
     - 2.411 to 3.086
     - +0.44 to +1.11
   * - Run r26
     - mean 1.984, 1.656 to 2.091
     - 1.984 to 2.174
     - +0.00 to +0.19

At the fast corner the new flops arrive at 0.741 to 0.801 ns, inside the other
flops' 0.661 to 0.821 ns (release 1.3: 0.947 to 1.170 ns). The ECO stage then
added 126 hold cells (106 in ``func``, 20 in ``shift``) against 300 in release
1.3, because hold entering it was +0.25 ns at slow and +0.09 ns at fast, not
-0.75 and -0.29 ns.

The sign-off passed 30 checks, ``frozen``, ``equiv``, ``rtl``, ``drc`` and
``lvs`` among them, and failed the record check alone, since the recorded
figures are release 1.3's (setup +0.329 ns against the recorded +0.504 ns).
The worst setup path is now the ``event_time`` gate's enable, whose clock
arrives about 1 ns earlier than before (``make change-paths``: +0.172 ns at
the slow corner, against +1.144 ns). Hold is at least +0.121 ns at the fast
corner. The three trunks that the gates joined have no wire off Metal4 and
Metal5 and no spacing miss on the final layout.

What is left
------------

- The ``window_time`` flops land 0.02 to 0.08 ns past the tree's latest flop,
  because no net near their gate has the right arrival, and the estimate puts
  the new flops about 0.08 ns earlier than extraction does.
- The yield report takes a net that reaches a clock gate's pin as a leaf, so
  it no longer checks the three joined trunks. The change stage and the ECO
  stage check them.
- The rule was tried on this one change only.
