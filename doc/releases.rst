Release history
===============

Messina-PAC, the preamble acquisition correlator of the radio chip, has had
eight releases before release 2.2, each one a commit of this repository that
a fresh clone built and signed off with ``make signoff`` under the lock of its
day. Releases 1.0 to 1.5 are of the
eight-macro block ``messina_pac``, release 2.0 adds the derivative
``messina_pac_w32`` with four 256x32 macros, and release 2.1 the speed grade
``messina_pac_f166``. Release 2.2 holds release 1.6 of the eight-macro block.

.. list-table::
   :header-rows: 1
   :widths: 10 14 18 58

   * - Release
     - Commit
     - Runs
     - What it did
   * - 2.1
     - f6a2d17
     - r37, r38
     - Release 1.5 and the derivative rebuilt, and the first layout of the
       speed grade at 166.4 MHz
   * - 2.0
     - d82da5e
     - r32, r33
     - Release 1.5 rebuilt and signed off under the new lock, and the first
       layout of the derivative
   * - 1.5
     - 3450894
     - r29, r30
     - A change in metal alone on release 1.4 that adds ``EVENT_NEW``
   * - 1.4
     - 1908db9
     - r25, r27
     - A new layout of release 1.3's design with 89 groups of spare cells
   * - 1.3
     - e34f125
     - r23, r24
     - The event time stamp, made as a change on release 1.2's routed layout
   * - 1.2
     - d140939
     - r19, r20
     - The plan for the rotating code that trial layouts chose
   * - 1.1
     - adeae80
     - r15, r16, r21
     - A change of the lanes' storage to cut power
   * - 1.0
     - fa1bb48
     - r09, r10
     - The first release, whose RTL freeze fixed the outline

An earlier release is rebuilt from its commit with ``git checkout COMMIT`` and
``make signoff`` on a clean build folder.

Release 2.1
-----------

Release 2.1 is commit f6a2d17, which holds the ``runs/signoff.csv`` that its
candidate run r37 wrote (``make signoff SIGNOFF_ARGS=--record`` on a fresh clone
of commit 59dc682, 121 minutes). Run r38, ``--release`` on a fresh clone of
f6a2d17, rebuilt the same three final DEFs in 56 minutes.

- Release 1.5: rebuilt to run r29's final DEF (``e8739d691e086fb7...``), SIGNOFF
  PASS (30 passed in r37, 31 in r38).
- Derivative: rebuilt to run r32's final DEF (``1e11cfe4e8a4a0dd...``), SIGNOFF
  PASS (29 and 30 passed). ``make fold-proof``: equivalent.
- Speed grade ``messina_pac_f166``: its first layout, at 6.0096 ns in release
  1.5's outline, pins and pin order (final DEF ``794b971fee4ceb1c...``), with
  setup +0.149 ns at slow, hold +0.119 ns at fast, 56.54 mW and 64.52 mW with
  the glitch estimate. SIGNOFF OPEN with 26 passed in r37; the testbench's
  resets runs, coverage, mutants and gate-level simulation stayed open on the
  rows of ``signoff/pending`` (*Design review*, finding V7), and r38's release
  mode counted them as failures.

A fresh clone of f6a2d17 or of release 2.0's d82da5e now fails the lock check
against the current lock, whose testbench holds the sweep of ``rst_adc_n``
across a window's last beat, and d82da5e also lacks the speed grade's limits.
The current commit still builds release 2.1's speed grade from f6a2d17 (``make
speed-base``) as the base of its change in metal alone.

Release 2.0
-----------

Release 2.0 holds two blocks, signed off from one commit:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Block
     - Layout
     - Command
   * - ``messina_pac``, eight 256x16 macros
     - release 1.5's layout, unchanged, which is release 1.4's final layout
       rebuilt from its own commit with release 1.5's change in metal alone on
       it
     - ``make signoff-eight``, signed off with ``signoff/messina_pac_metal.toml``
   * - ``messina_pac_w32``, four 256x32 macros
     - the derivative's first layout, from the release's checkout
     - ``make signoff-derivative``, signed off with
       ``signoff/messina_pac_w32.toml``

In release 2.0, ``make signoff`` runs both, one after the other, with ``make
fold-proof`` between them.

The derivative is the same design with four 256x32 macros, one a bank, in a
smaller outline. Each bank keeps a lag's I sum in the low half of a 32-bit word
and its Q sum in the high half, so it still reads and writes one lag in every
accept. The block's design file chooses the memory organization
(``design.json`` or ``design_w32.json``), since the testbench instantiates
``messina_pac`` and sets no parameter. Ports, registers, ``ID`` (0x50AC0303)
and function are release 1.5's, and one testbench serves both. The macros cover
385,066 µm² instead of 460,160 µm². The outline was fixed at the derivative's
RTL freeze from 52% of its own netlist and is 1874.88 x 1171.80 µm (2.197 mm²,
limit 2.235 mm²). The strip keeps two rows of two macros facing across one
channel, with gaps at the west edge, in the middle and at the east edge, which
run r31 chose over a single middle gap (*Messina-PAC design specification*,
section "The derivative messina_pac_w32"). The derivative departs from the
customer's specification, which names eight 256x16 macros (*Design review*,
finding W1).

.. image:: images/layout_w32.png
   :width: 600
   :alt: The derivative's routed layout: two rows of two 256x32 macros at the south edge

The derivative's worst clk_core setup path (+0.938 ns at the slow corner) runs
from the rotating code to lane 2, whose slot is farther from ``u_code`` than in
the eight-macro block. Its worst hold (+0.109 ns at the fast corner) is chain
B's first stage's scan link. Both are met.

Release 2.0 is commit d82da5e, which adds run r32's ``runs/signoff.csv``. Run
r32 was ``make signoff`` with ``--record`` on a fresh clone of commit b6ef470
with an empty build folder and an empty home folder. It rebuilt release 1.4
from its commit with its SHA-256, made release 1.5's change to the same final
DEF as r29 and signed it off under release 2.0's lock (SIGNOFF PASS, 30
passed). It then
built the derivative and signed it off (SIGNOFF PASS, 29 passed). The kit's
extra DRC rules and every own check passed on both blocks, and the run took 90
minutes.

Run r33 was ``make signoff`` with ``--release`` on a fresh clone of d82da5e
with an empty build folder and an empty home folder. It rebuilt both layouts to r32's final DEFs, proved the fold, and ended
in SIGNOFF PASS for both blocks (31 and 30 passed, the record checks among
them), with the views built and every own check passing, in 49 minutes. In
release mode the sign-off leaves out the kit's extra DRC rules, which r32 ran
with 0 markers. The commits after d82da5e add run records and the README's
note of the release commit and run.

Closed for release 2.0:

- The lock's limits of both blocks, and its bench and model, which equal the
  folded ``tb/`` and ``model/``, pass the sign-off's lock check.
- Release 1.5's patch is folded into the sources, and ``make fold-proof`` proves
  the eight-macro netlist equal to release 1.5's patched RTL.
- Release 1.5 is rebuilt to the same final DEF as r29 from release 1.4's own
  commit and signed off under release 2.0's lock (run r32).
- The derivative's plan was reviewed before its layout (findings W1 to W4), two
  strip arrangements were weighed through the clock tree (run r31), and its
  outline was fixed from its own netlist at 51.97%.
- The derivative is signed off with every own check passing (run r32), and the
  bench catches 30 of 30 and 20 of 20 mutants with 100% of lines and branches
  covered in both memory organizations.

Still open at release 2.0, or not checked by any run:

- The derivative departs from the customer's specification, whose sections
  Scope and Function name eight 256x16 macros, a pair for each bank (*Design
  review*, finding W1). The eight-macro block stays the one that meets them.
- The derivative's spare area is 4.57% of the standard-cell area, with 96
  groups, 7 more than the eight-macro block's because its lattice had to end on
  both edges of a narrower core.
- The derivative's hand-off cell is named ``messina_pac``, like the eight-macro
  block's, so a chip can take only one of the two.
- The change adds wire on Metal4 and Metal5, so nine masks are made again,
  because the clock leaves near the register file run there. ``tap`` still
  prefers a net on Metal1 to Metal3 however far it is (finding M5), and the
  flag's spares sit about 490 µm from the event time gate, whose enable lost
  0.21 ns of its 1.31 ns of setup slack (finding M3).
- Glitch power itself is hardly lower than in release 1.1 (8.0 mW in run
  r29), because the rotating code still reaches the terms late and at times
  that differ from bit to bit.
- Spare area is 4.25% of the standard-cell area, above the usual 2% (reasons in
  the specification).
- Metal density and fill are not checked, and no fill has been added. The
  integration notes say where the chip may fill.
- The static IR drop (0.18%) is computed with ideal supplies over the block's
  TopMetal1 pins. The chip's own drop comes on top and shares the 3% limit. No
  dynamic drop was analyzed.
- The slow and fast hand-off views use the typical extraction rules scaled by
  1.11 and 0.89, so their figures are estimates. The sign-off timing uses its
  own extraction.
- The sign-off router check holds the clock trunks to the LEF's spacing, not to
  their double-spacing rule. The project's yield-rules report measures the
  double spacing instead.
- Mutants that tie a stage gate's enable high, or move a tree cut, change no
  result at the ports (finding T5). The clocked fraction of each gate is not
  checked. With a second draw of the control mutants (seed 2), 3 of 20 survive
  in ``acc_bank`` and ``acq_seq``, as they do on release 1.4's bench.
- The sign-off RTL-to-netlist comparison is not a full proof for 7 of its
  compare points (bits of the code's negative-tap count in the register file),
  which rest on 20,000 random cycles. The comparisons run with ``scan_en`` and
  ``scan_mode`` low and leave ``scan_out`` out, and the scan shift simulation
  of the final netlist covers the chains.
- The crossing check takes ``rst_core_n`` as listed with a reason, without
  verifying it.
- Capture across clock domains is not timed, and at-speed capture is not
  covered. The integration notes say how capture is to be clocked.
- The Liberty views time the ports against the clock pins, so their input hold
  requirements include the insertion delay. The integration notes give the
  figures.

A fresh clone of d82da5e now fails the lock check against the current lock,
because the lock also holds the speed grade's limits and pins the derivative's
die to 2,196,900 to 2,197,100 µm². Release 2.0 stays as it was, since its
layouts and figures are rebuilt unchanged from the current commit.

Release 1.5
-----------

Release 1.5 is a change in metal alone on release 1.4's base layers. It adds
``STATUS`` bit 5, ``EVENT_NEW`` (set by every event, write 1 to clear), and
raises ``ID``'s revision to 0x03 (*Messina-PAC interface*, sections "Search and
events", "Registers" and "Where requests meet"). The block is one flat level
with ``SAMPLE_W`` = 3 (37,218 standard cells and the eight macros after
synthesis, 6,953 flops) and 89 groups of spare cells for changes in metal
alone. Release 1.5 uses 11 of them for one more flag and flop.

Release 2.0 folds the patch into ``rtl/``, ``tb/``, ``model/`` and the own
tests, and ``make fold-proof`` proves the eight-macro netlist of the folded RTL
equal to release 1.5's patched RTL. Release 1.5's own build is unchanged:

- ``make metal-base`` builds release 1.4's final layout and views with make in a
  copy of release 1.4's commit 1908db9, and checks the final DEF's SHA-256
  (``ead81d96db317b56...``).
- ``make metal-source`` applies ``eco/release_1_5.patch`` to a copy of release
  1.4's own sources.
- ``make metal-change`` makes the change of ``eco/release_1_5.tcl`` on release
  1.4's routed database with the commands of ``flow/metal_change.tcl``, and
  checks the final DEF's SHA-256 against run r29's (``e8739d691e086fb7...``).

The sign-off's ``[frozen]`` table keeps release 1.4's base layers, ports, pins,
pin order and outline and the power grid's top layers (TopVia1 to TopMetal2),
and its goals are 0 cells added, removed, resized and moved. The project's own
checks, the spare report with the change's list of used spares, the change
report (``make metal-report``) and the change flow's probes follow.

Release 1.5 is commit 3450894 (runs r29 and r30). A fresh clone of 3450894 now
fails the sign-off's lock check against the current lock, because the lock
holds the derivative's limits and the bench and model as folded, which that
commit's ``tb/`` and ``model/`` do not equal. Release 2.0 builds the same
layout, with the same final DEF as r29, and signs it off under its own lock,
so release 1.5 stays as it was.

Its figures come from run r29, ``make signoff`` with ``--record`` on a fresh
clone of commit 81bd4e4 with an empty build folder and an empty home folder.
The run gave SIGNOFF PASS (30 passed, ``frozen`` with ``base_layers`` among
them), with the views built and checked, in 50 minutes. Of the own checks, the
scan shift simulation failed on the used spare flop, whose chain check then
took every spare flop as unused (*Design review*, finding M2). The corrected
check passes on r29's netlist. The commits after 81bd4e4 hold that fix, the
change's fuller path report (M4), the clock-leaf order of the flop command
(M5), which gives the same routed DEF, and the documents.

The change, as ``make metal-report`` gave it in run r29:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Spares used
     - 11 from groups 47, 58 and 83: 1 ``sdfrbpq_1``, 4 ``inv_1``, 4
       ``nand2_1``, 1 ``nand3_1``, 1 ``a21oi_1``
   * - Cells added, removed, resized, moved, and fillers changed
     - 0, 0, 0, 0, and 0
   * - Nets touched
     - 30, and 8 neighbours moved by the router
   * - Wire added, removed
     - 2,696.5 µm (Metal2 821.7, Metal3 1,285.9, Metal4 189.4, Metal5
       394.1, Metal1 5.4), 513.4 µm
   * - Masks changed
     - Metal1 to Metal5 and Via1 to Via4, with the base layers and TopVia1 to
       TopMetal2 unchanged (GDS XOR against release 1.4)
   * - Changed paths
     - 145 endpoints, all met, with reply bit 8 setup from 2.133 to 1.216 ns
       (slow) and the worst hold loss 0.056 ns
   * - Spares left
     - 2,748, 177 of them flops, and 86 of 89 groups untouched
   * - Scan chains
     - 6,954 flops, 869 or 870 a chain, with the new flop in chain 3

.. image:: images/metal_change.png
   :width: 600
   :alt: Release 1.5's spares and new wires over release 1.4's layout

Closed for release 1.5:

- The change is made in metal alone, with 0 cells added, removed, resized or
  moved and the base layers and the grid's top layers kept (``frozen`` in run
  r29).
- The bench checks ``EVENT_NEW`` in every case of the interface page, and on
  the patched copy catches 30 of 30 and 20 of 20 mutants with 100% of lines and
  100% of branches covered (run r29). The wrap test and the four-state check
  read ID 0x50AC0303.
- Equivalence and the RTL check prove the changed netlist against the patched
  RTL's synthesis and the patched RTL (6,954 registers), and the gate-level
  simulation of the sign-off passes on it.
- The metal-only flow has commands for a spare flop's clock, reset and scan
  pins, and fails a flop left on its ties, a clock on a gated leaf and a clock
  on a full leaf (``make metal-change-probe``, findings L1 and L2). The patch
  stays in ``eco/`` (finding L3).
- Every target of release 1.4 is measured again on the changed layout, and the
  review of the change's plan (findings M1 to M5) is in the design review.

Release 1.4
-----------

Release 1.4 is commit 1908db9 (runs r25 and r27). It is a new layout of release
1.3's design with 89 groups of 31 spare cells, 2,759 in all and 4.25% of the
standard-cell area (*Messina-PAC design specification*, section "Spare cells").
Its make rebuilds release 1.2 as the ``[frozen]`` start and builds release 1.4
with the ordinary flow.

Clock insertion delay at the slow corner is 1.937 to 2.113 ns on the clk_core
flops, the spare flop of release 1.5 among them, with the SRAM clock pins 0.148
to 0.251 ns ahead of the flops' mean. It is 1.193 to 1.265 ns on clk_adc and
0.854 to 0.899 ns on clk_reg (``make clock-report``, run r25). The integration
notes give the fast corner. The view check finds the Liberty within 2.8 ps of
the flat timing at seven points.

Release 1.3
-----------

Release 1.3 is commit e34f125 (runs r23 and r24). Its make rebuilds release 1.2
and makes the change on it.

The change flow that made release 1.3 stays for the next change that must add
cells (*Messina-PAC design specification*, section "Engineering changes"). Such
a change is made on a released layout with ``make eco-signoff
ECO_BASE_COMMIT=C ECO_BASE_DEF_SHA256=S ECO_PATCH=FILE``, in ``build/eco``, and
signed off with ``signoff/messina_pac_eco.toml``. Its ``[frozen]`` exceptions
are written by ``make eco-exceptions`` from the change stage's report.

Release 1.2
-----------

Release 1.2 is commit d140939 (runs r19 and r20).

Release 1.1
-----------

Release 1.1 is commit adeae80, which adds run r16's ``runs/signoff.csv`` to
1d654f9, the commit first named for it. A clean checkout of 1d654f9 fails the
record check, because its ``runs/signoff.csv`` still holds release 1.0's
figures. A fresh clone of adeae80 rebuilt the same layout as r16 and ended in
SIGNOFF PASS with the record check passing (run r21). Its figures come from run
r15.

Release 1.0
-----------

Release 1.0 is commit fa1bb48 (runs r09 and r10). Its limits file predates the
power goal, so the sign-off's lock check fails against the current lock, and
run r11 used that rebuild for its power tables only.

The core outline of the eight-macro block was set at release 1.0's RTL freeze
from 52% of that netlist and stays fixed at 1927.20 x 1198.26 µm (die 1929.12 x
1205.82 µm, 2.326 mm², 1.60:1).

Results of every release
------------------------

Release 1.0's figures come from run r09, release 1.1's from run r15, release
1.2's from run r19, release 1.3's from run r23, release 1.4's from run r25,
release 1.5's from run r29 and the derivative's from run r32.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.0 (r09)
     - Release 1.1 (r15)
     - Release 1.2 (r19)
     - Release 1.3 (r23)
     - Release 1.4 (r25)
     - Release 1.5 (r29)
     - Derivative W32 (r32)
   * - Workload power at the typical corner, at most 62.7 mW
     - 78.36 mW
     - 59.36 mW
     - 54.19 mW
     - 54.32 mW
     - 53.04 mW
     - 53.05 mW
     - 53.41 mW (the derivative's limit is 54.5 mW), SRAM macros 4.51 mW against 4.77 mW
   * - Power with the glitch estimate, at most 65.35 mW
     - 81.69 mW
     - 67.88 mW
     - 62.42 mW
     - 62.57 mW
     - 61.07 mW
     - 61.08 mW
     - 62.00 mW
   * - clk_core 140 MHz, slow 1.08 V 125 C, setup uncertainty 0.22 ns
     - setup slack +1.196 ns (slow), +2.449 (typ), +2.750 (fast)
     - +1.004 ns (slow), +2.379 (typ), +2.700 (fast)
     - +1.051 ns (slow), +2.740 (typ), +2.979 (fast)
     - +0.504 ns (slow), +2.755 (typ), +2.986 (fast)
     - +1.133 ns (slow), +2.492 (typ), +2.784 (fast)
     - +1.133 ns (slow), +2.492 (typ), +2.784 (fast)
     - +0.938 ns (slow), +2.466 (typ), +2.768 (fast)
   * - clk_core hold 50 ps, also at fast
     - hold slack +0.108 ns (fast), +0.381 ns (slow)
     - +0.044 ns (fast), +0.263 ns (slow)
     - +0.132 ns (fast), +0.396 ns (slow)
     - +0.132 ns (fast), +0.391 ns (slow)
     - +0.138 ns (fast), +0.425 ns (slow)
     - +0.133 ns (fast), +0.406 ns (slow)
     - +0.109 ns (fast), +0.354 ns (slow)
   * - clk_adc 124.8 MHz and clk_reg 64 MHz
     - met in the same slack check
     - met in the same slack check
     - met in the same slack check
     - met in the same slack check
     - met in the same slack check
     - met in the same slack check
     - met in the same slack check
   * - Scan shift at 25 MHz, one test clock
     - clocked paths at least +17.41 ns (slow), scan ports and lockup hops
       with worst hold +0.155 ns (fast)
     - at least +17.49 ns (slow), worst hold +0.151 ns (fast)
     - at least +17.37 ns (slow), worst hold +0.152 ns (fast)
     - at least +17.37 ns (slow), worst hold +0.151 ns (fast)
     - at least +17.52 ns (slow), worst hold +0.143 ns (fast)
     - at least +17.56 ns (slow), worst hold +0.143 ns (fast)
     - at least +17.33 ns (slow), worst hold +0.151 ns (fast)
   * - Port budgets (chain A 3.2 ns, through bus 3.6 ns, event 3.7 ns, register
       port 8.6 ns)
     - set as specified from the mean clock arrival, port-register skew
       0.090 ns
     - port-register skew 0.090 ns
     - port-register skew 0.048 ns
     - port-register skew 0.047 ns
     - port-register skew 0.069 ns
     - port-register skew 0.069 ns
     - port-register skew 0.056 ns
   * - Outline 1.6:1, fixed at RTL freeze (die-area goal)
     - 1929.12 x 1205.82 µm (1.5998), 51.81% at the floorplan, 55.73% final
     - same outline, 53.47% at the floorplan, 57.90% final
     - same outline, 52.05% at the floorplan, 56.20% final
     - same outline and cells, 56.75% final
     - same outline, 52.39% at the floorplan, 58.09% final
     - same outline and cells, 58.09% final
     - 1874.88 x 1171.80 µm (1.6000, 2,196,984 µm², limit 2,235,000), 51.97% at the floorplan, 58.20% final
   * - Pin edges and layers
     - west and east on Metal3, north on Metal4 (floorplan check)
     - unchanged
     - unchanged
     - unchanged (``[frozen]`` pins and pin order)
     - unchanged (``[frozen]`` pins and pin order)
     - unchanged (``[frozen]`` pins and pin order)
     - west and east on Metal3, north on Metal4, same order (floorplan check)
   * - Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1
     - no signal wire above Metal5, nothing on TopMetal2, no Metal4 stripes
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged, TopVia1 to TopMetal2 kept by ``[frozen]``
     - no signal wire above Metal5, nothing on TopMetal2
   * - Static IR drop 3% per rail
     - 0.19% (2.30 mV on VDD, 2.23 mV on VSS)
     - 0.20% (2.40 mV on VDD, 1.83 mV on VSS)
     - 0.22% (2.24 mV on VDD, 2.58 mV on VSS)
     - 0.22% (2.24 mV on VDD, 2.59 mV on VSS)
     - 0.18% (2.21 mV on VDD, 1.84 mV on VSS)
     - 0.18% (2.21 mV on VDD, 1.84 mV on VSS)
     - 0.21% (2.47 mV on VDD, 2.01 mV on VSS)
   * - Yield rules (trunk wire off Metal4 and Metal5, trunk spacing under
       0.42 µm, shapes on reserved tracks, missing padding)
     - 0 µm (303.76 µm of pin access within 2 µm exempt), 0, 0, 0
     - 0 µm (322.18 µm exempt), 0, 0, 0
     - 0 µm (378.20 µm exempt), 0, 0, 0
     - 0 µm (378.82 µm exempt), 0, 0, 0
     - 0 µm (301.64 µm exempt), 0, 0, 0
     - 0 µm (301.64 µm exempt), 0, 0, 0
     - 0 µm (347.66 µm exempt), 0, 0, 0
   * - Sustained throughput at least 499.2 Msps
     - 499.25 Msps
     - 499.25 Msps
     - 499.25 Msps
     - 499.25 Msps
     - 499.25 Msps
     - 499.25 Msps
     - 499.25 Msps
   * - About 31,000 cells (62,000 ceiling)
     - 35,844 after synthesis, 44,828 placed
     - 37,419 after synthesis, 47,309 placed
     - 36,887 after synthesis, 46,098 placed
     - 37,218 after synthesis, 46,766 placed
     - 37,218 after synthesis, 46,324 placed, and 2,759 spares
     - 46,324 placed as in release 1.4, 2,759 spares, 11 of them used
     - 36,925 after synthesis, 49,149 placed with 2,976 spares
   * - Full scan
     - 7,098 flops in 8 chains, 10 lockup latches
     - 7,379 flops in 8 chains, 12 lockup latches
     - 6,855 flops in 8 chains, 12 lockup latches
     - 6,953 flops in 8 chains of 856 to 891, 12 lockup latches
     - 6,953 flops in 8 chains of 869 or 870, 12 lockup latches, spare flops outside
     - 6,954 flops in 8 chains of 869 or 870, 12 lockup latches, one spare flop in chain 3
     - 6,954 flops in 8 chains of 869 or 870, 12 lockup latches, spare flops outside
   * - DRC and LVS, IHP decks with no waiver
     - 0 markers (density not checked), LVS clean (SRAMs as black boxes)
     - unchanged
     - unchanged
     - 0 markers with the kit's extra rules (density not checked), LVS clean
     - 0 markers with the kit's extra rules (density not checked), LVS clean
     - 0 markers with the kit's extra rules (density not checked), LVS clean
     - 0 markers with the kit's extra rules (density not checked), LVS clean
   * - Mutants and coverage with the testbench
     - 30 of 30 and 19 of 20 in control, 100% lines, 99.5% branches
     - unchanged
     - 30 of 30 and 20 of 20 in control, 100% lines, 99.5% branches
     - 30 of 30 and 20 of 20 in control, 100% lines, 99.5% branches
     - 30 of 30 and 20 of 20 in control, 100% lines, 99.5% branches
     - 30 of 30 and 20 of 20 in control, 100% lines, 100% branches
     - 30 of 30 and 20 of 20 in control, 100% lines, 100% branches (both organizations)
   * - Spare cell groups (none before release 1.4)
     - none
     - none
     - none
     - none
     - 89, of 31 cells each
     - 89, of 31 cells each
     - 96, of 31 cells each
   * - Spare cells by type
     -
     -
     -
     -
     - 178 flops, 89 clock gates, 178 delay cells, 1,513 logic cells, 89
       tie-high, 89 diodes, 623 tie-low
     - 11 used: 1 flop, 4 ``inv_1``, 4 ``nand2_1``, 1 ``nand3_1``, 1 ``a21oi_1``
     - 192 flops, 96 clock gates, 192 delay cells, 1,632 logic cells, 96 tie-high, 96 diodes, 672 tie-low
   * - Spare area share of the standard-cell area
     -
     -
     -
     -
     - 4.25% (37,464 µm²)
     - 4.25% (37,464 µm²)
     - 4.57% (40,410 µm²)
   * - Coverage: farthest logic cell from a complete group, about 100 µm
     -
     -
     -
     -
     - 95.6 µm
     - 95.6 µm
     - 95.1 µm
   * - Spare leakage at the typical corner
     -
     -
     -
     -
     - 0.48 µW
     - 0.48 µW
     - 0.52 µW
   * - Change in metal alone: nets touched, masks changed
     -
     -
     -
     -
     -
     - 30 nets and 8 moved, Metal1 to Metal5, Via1 to Via4
     -
   * - Spares left after the change
     -
     -
     -
     -
     - 2,759
     - 2,748, 177 of them flops, 86 groups untouched
     - 2,976
