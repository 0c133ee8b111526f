Integration notes
=================

Messina-PAC is delivered as one hard macro, ``messina_pac``, in IHP SG13G2, and
the chip carries one copy. This page gives what the chip needs to place,
connect, time and test it. The ports and registers are specified in the page
*Messina-PAC interface*, and the design in *Messina-PAC design specification*.

Changes by release
------------------

Release 1.6
~~~~~~~~~~~

Release 1.6 is a change in metal alone on release 1.4, which holds release 1.5's
change and one more. The sequencer now sees the FIFO's synchronized ``rst_adc_n``
level one ``clk_core`` cycle later, from a flop beside the accept, so that an
input loss never falls in the cycle of an accept. A window whose last beat was
accepted and counted in ``ACCEPTED`` before ``rst_adc_n`` took effect now
completes with its event, where release 1.5 could count that beat and still
abandon the window. The ports, registers and ``ID`` (revision 0x03) are release
1.5's, so software cannot tell the two releases apart. Every cell, filler and
pin shape, the outline, the ports and the power grid's top layers are release
1.4's. The change rewires 12 spare cells on Metal1 to Metal5. The chip team must
take these from release 1.6:

- the GDS, the netlist, the SPEF and Liberty views and the abstract, since
  wires changed and a second spare flop joined the functional netlist,
- new scan patterns, because spare flop ``spare_g05_sdfrbpq_1_0`` now holds
  the level and sits in chain 3 after ``u_seq.lane_tag[10]``. Chain 3 holds
  871 flops and the others 869 or 870, 6,955 in all, so a shift needs 871
  cycles.

Release 1.5
~~~~~~~~~~~

Release 1.5 is a change in metal alone on release 1.4. It adds ``STATUS`` bit 5,
``EVENT_NEW``, and raises ``ID``'s revision field to 0x03 (interface page,
sections "Search and events" and "Registers"). Every cell, filler and pin shape, the outline,
the ports and the power grid's top layers (TopVia1, TopMetal1, TopVia2,
TopMetal2) are those of release 1.4. The change rewires 11 spare cells on
Metal1 to Metal5, so the masks of Metal1 to Metal5 and Via1 to Via4 are new. The
chip team must take these from release 1.5:

- the GDS, the netlist, the SPEF and Liberty views and the abstract, since
  wires changed and one flop was added to the functional netlist,
- new scan patterns, because spare flop ``spare_g47_sdfrbpq_1_0`` now holds
  ``EVENT_NEW`` and sits in chain 3 between ``u_code.code_rotated[47]`` and
  ``u_code.code_rotated[17]``. The chains hold 869 or 870 flops each, 6,954
  in all, so a shift still needs 870 cycles.

Software can tell release 1.5 from release 1.4 by ``ID``'s revision field.

Release 1.4
~~~~~~~~~~~

Release 1.4 is a new layout of release 1.3's design, with spare cells for
changes in metal alone. The function, the registers, the ports, the pin shapes
and their order, the outline, the layers and every budget are as in release
1.3, and the sign-off's ``[frozen]`` check compares ports, pins, pin order and
outline with release 1.2's layout, which release 1.3 kept. The chip team must
take these from release 1.4:

- the GDS, the netlist, the SPEF and Liberty views and the abstract, since
  every cell and wire has a new place,
- new scan patterns, because the chains were stitched again and hold 869 or
  870 flops each. A shift needs 870 cycles.

The hand-off netlist holds the 2,759 spare cells in 89 groups, named
``spare_g<NN>_...``. They drive nothing, and their inputs are tied low by
their own tie cells. The chip's own checks must take them as they are: the
spare flops are outside the scan chains, with their clock, scan and reset pins
tied low, and a netlist comparison finds no compare point behind them. The
picture shows the groups over the layout. The specification's section "Spare
cells" gives the plan and how a change uses them.

.. image:: images/spares.png
   :width: 600
   :alt: Spare cell groups over the layout, with the macro strip along the south edge

Release 1.3
~~~~~~~~~~~

Release 1.3 added the read-only register ``EVENT_TIME`` at word address 0x00C
and raised ``ID``'s revision field to 0x02 (interface page, sections "Event
time" and "Registers"), as a change on release 1.2's routed layout.

The derivative messina_pac_w32
------------------------------

Release 2.0 added the derivative beside release 1.5, and release 2.2 holds it
beside release 1.6 of the eight-macro block.
The derivative ``messina_pac_w32`` keeps each bank's sums in one two-port
256x32 macro instead of a pair of 256x16 macros, and has four macros instead of
eight. Its ports, registers, ``ID`` and function are release 1.6's, and its cell
in the hand-off views is also named ``messina_pac``, so that the chip can take
either block in the same place of its netlist. The chip carries one of them.
Note that the derivative departs from the customer's specification, which names
eight 256x16 macros (design review, finding W1).

The chip team must take everything from the derivative's own hand-off:

- the outline, 1874.88 x 1171.80 µm (2.197 mm²), with the core at
  1872.96 x 1164.24 µm,
- the pins, which sit on the same edges and layers and in the same order as the
  eight-macro block's, at other positions (table below),
- the supply straps, 23 a net on TopMetal1, and the reserved Metal5 tracks,
  698 of them at y = 0.00 + k x 1.68 µm,
- the Liberty views, SPEF, netlist, GDS and abstract, and scan patterns for
  its own chains (8 chains of 869 or 870 flops, 6,954 in all).

.. include:: pin_table_w32.rst

The derivative's port requirements, from its Liberty views, are:

.. include:: port_requirements_w32.rst

The derivative's clock insertion delay (run r40, ``make clock-report``) is:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow: insertion, spread (ns)
     - Fast: insertion, spread (ns)
   * - ``clk_core`` flops
     - 1.770 to 1.922, 0.152
     - 0.691 to 0.756, 0.065
   * - ``clk_core`` SRAM clock pins
     - 1.602 to 1.645, 0.190 to 0.233 before the flops' mean
     - 0.622 to 0.644, 0.079 to 0.101 before the flops' mean
   * - ``clk_adc``
     - 1.331 to 1.401, 0.071
     - 0.530 to 0.567, 0.037
   * - ``clk_reg``
     - 0.817 to 0.824, 0.007
     - 0.329 to 0.336, 0.007

Its static IR drop is 2.28 mV on ``VDD`` and 1.86 mV on ``VSS`` (0.19% of the
supply) at 53.41 mW, and about 61.4 mW with the glitch estimate (run r40), so
the chip's grid up to the pins has 2.81% left. ``make BLOCK=messina_pac_w32
views`` writes its views to ``build/messina_pac_w32/handoff`` under the same
file names as the eight-macro block's, and the view check found its Liberty
within 2.4 ps of the flat timing at the same seven points (run r40).

The speed grade messina_pac_f166
--------------------------------

Release 2.1 adds the speed grade ``messina_pac_f166``, the eight-macro block with
``clk_core`` at 166.4 MHz (6.0096 ns), so that the chip can derive the core
clock from its 499.2 MHz clock divided by three. Its outline, pins, pin order,
supply straps on TopMetal1 and the 718 reserved Metal5 tracks are the
eight-macro block's, which release 2.1's sign-off checked against release 1.4's
layout (``frozen``), so the chip can take either grade in the same place. Its
ports, registers, ``ID`` and function are release 1.6's, and its cell is also
named ``messina_pac``. ``clk_adc`` and ``clk_reg`` keep their periods, and
``clk_core`` stays asynchronous to both.

Release 2.2's speed grade is release 2.1's layout with the mend of release 1.6
as a change in metal alone: one spare flop, ``spare_g05_sdfrbpq_1_0``, in chain
3 after ``u_seq.lane_tag[7]`` (chain 3 holds 871 flops, 6,955 in all), and new
masks for Metal1 to Metal5 and Via1 to Via4. The chip team must take the
Liberty views, SPEF, netlist, GDS, abstract and scan patterns from the grade's
own hand-off (``make speed-change`` writes them to
``build/speed/messina_pac_f166/handoff``). The pin table is the eight-macro
block's. The Liberty views time ``clk_core``
at 6.0096 ns, and the grade's port requirements are:

.. include:: port_requirements_f166.rst

The event outputs keep their 3.7 ns budget after the ``clk_core`` edge, which
leaves the block 2.09 ns from flop to pin at the new period. The tree leads the
SRAM clock pins by about 0.30 ns and ``u_code``'s flops by about 0.20 ns, so the
``clk_core`` spread is wider than in the eight-macro block. Its clock insertion
delay (run r40, ``make clock-report``) is:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow: insertion, spread (ns)
     - Fast: insertion, spread (ns)
   * - ``clk_core`` flops
     - 1.646 to 1.948, 0.301
     - 0.640 to 0.757, 0.117
   * - ``clk_core`` SRAM clock pins
     - 1.513 to 1.553, 0.298 to 0.338 before the flops' mean
     - 0.583 to 0.602, 0.127 to 0.145 before the flops' mean
   * - ``clk_adc``
     - 1.223 to 1.344, 0.122
     - 0.469 to 0.520, 0.051
   * - ``clk_reg``
     - 0.834 to 0.854, 0.020
     - 0.337 to 0.343, 0.006

Its static IR drop is 2.21 mV on ``VDD`` and 2.05 mV on ``VSS`` (0.18% of the
supply) at 56.55 mW, and about 64.5 mW with the glitch estimate (run r40), so
the chip's grid up to the pins has 2.82% left. The
view check found its Liberty within tolerance of the flat timing at the same
seven points.

Outline and pins
----------------

The block is a rectangle 1.6 times as wide, west to east, as it is tall. The
outline was fixed at RTL freeze at 1929.12 x 1205.82 µm (2.326 mm²), with the
core at 1927.20 x 1198.26 µm inside it. Chain A and chain B enter on the west
edge on Metal3, the event port and chain B leave on the east edge on Metal3,
and the register port, clocks, resets and scan sit on the north edge on
Metal4. The eight SRAM macros lie along the south edge inside the block, so the
south edge has no pins. The table below is generated from the hand-off abstract
(``make doc-figures``).

.. include:: pin_table.rst

Layers and routes across the block
----------------------------------

The block routes signals on Metal1 to Metal5, and its power grid on Metal5 and
TopMetal1, reached from the Metal1 rails through via stacks. TopMetal2 is left
free for the chip over the whole block, and the abstract carries nothing on it.

Every fourth Metal5 track is reserved for the chip's analog control and test
routes, which cross the block from east to west. In die coordinates the
reserved tracks lie at y = 0.00 + k x 1.68 µm (k = 0 to 717), each 0.20 µm
wide, 718 tracks in all. The block draws nothing on these tracks and keeps the
wide-metal spacing (0.24 µm) from them with its grid straps. The abstract
obstructs the rest of Metal5 shape by shape and leaves the reserved tracks open
(abstract check, run r25: 0 of 718 tracks covered or crowded). A chip route on
a reserved track must keep the kit's Metal5 width and spacing and must stay on
the track across the whole block, since the tracks on either side are the
block's. The chip must place the block on its own 0.42 µm Metal5 track grid, or
the open tracks will fall between the chip's tracks. Metal1 to Metal4 are
obstructed over the whole block except at the pins. On TopMetal1 the abstract
holds only the supply pins, and the chip must keep its own TopMetal1 clear of
the block apart from joining those pins.

Metal fill
----------

The block carries no metal fill and no density rules were run on it. Its
Metal5 straps, the grid's via pads and the routing give some density on every
layer, but the kit's density windows must be checked on the chip's merged GDS.
The chip may fill over the block on Metal1 to TopMetal2 as part of its own fill
step, with the block's GDS merged in, provided that the fill keeps the kit's
spacing to the block's shapes and leaves the reserved Metal5 tracks empty
unless a chip route uses them. Fill on the reserved tracks would block the
chip's own routes, and fill between the block's Metal5 straps and the reserved
tracks would break the wide-metal spacing that the straps rely on.

Supplies and IR drop
--------------------

The supply pins are the block's TopMetal1 straps, which run north to south over
the full height of the core, 24 for each net. Each strap is 3.20 µm wide, and
the straps of one net repeat every 80.64 µm, so the two nets alternate every
40.32 µm. The first ``VSS`` strap starts at x = 21.12 µm and the first ``VDD``
strap at x = 61.44 µm (the pin table gives each). The chip joins them from
TopMetal2 with its own straps and vias. The macros' array supply is joined to
``VDD`` inside the block.

The static IR drop limit is 3% of the supply on each rail, measured from the
TopMetal1 pins. At the workload's power (53.0 mW at the typical corner) the
block's own static drop is 2.21 mV on ``VDD`` and 1.84 mV on ``VSS``, at most
0.18% of the 1.2 V supply (run r25), computed by the sign-off command with ideal
supplies on the 24 TopMetal1 pins of each net. The chip's grid up to these pins
therefore has 2.82% of the supply left before the 3% is used up. The drop is
static only, and no dynamic drop was analyzed.

The workload's power by the sign-off command is 53.04 mW at the typical corner,
without glitches (run r25). The layout flow's estimate with cell delays puts the
glitches at 14.5% of the energy, about 8.0 mW, so 61.1 mW with glitches
(run r25, ``make power-with-glitches``), which the chip's supply budget should
allow for.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Clock
     - Frequency
     - Use
   * - ``clk_core``
     - 140 MHz
     - Correlator core, accumulators, search, registers
   * - ``clk_adc``
     - 124.8 MHz
     - Chain A input and chain B through bus, the same clock as those
       neighbors
   * - ``clk_reg``
     - 64 MHz
     - Register port, the same clock as the register master

The three clocks are asynchronous to each other in functional mode, and the
block assumes no phase relation between them. The core takes one chain A beat
per cycle and its FIFO absorbs only the difference in phase, so the clocks keep
the frequencies and tolerance that the interface page gives.

The clock trees start at the clock pins. The table gives the insertion delay
from each pin to the flops' clock pins, from the clock report of run r25
(``make clock-report``, with the hand-off SPEF of each corner). The port budgets
count from the mean of these arrivals, and the Liberty views give the arrivals
at the port registers for each corner.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow: insertion, spread (ns)
     - Fast: insertion, spread (ns)
   * - ``clk_core`` flops
     - 1.937 to 2.113, 0.176
     - 0.752 to 0.823, 0.071
   * - ``clk_core`` SRAM clock pins
     - 1.774 to 1.877, 0.148 to 0.251 before the flops' mean
     - 0.692 to 0.723, 0.073 to 0.104 before the flops' mean
   * - ``clk_adc``
     - 1.193 to 1.265, 0.071
     - 0.462 to 0.503, 0.041
   * - ``clk_reg``
     - 0.854 to 0.899, 0.046
     - 0.354 to 0.372, 0.018

The spare flops' clock pins are tied low and take no part in these figures.

The SRAM clock pins are clocked ahead of the ``clk_core`` flops on purpose,
which gives the macros' read path time and their inputs hold margin. The
design specification's section "Clock trees" gives the reason.

Test clocks
-----------

In shift (``scan_en`` and ``scan_mode`` high) the chip must drive all three
clock pins from one test clock at up to 25 MHz, rising together at the pins.
Six chains pass from one domain to another through lockup latches, and the
block's ``shift`` constraints time the three clocks as one clock with a common
waveform. Every scan hop, each lockup hop and each scan port are then timed
for setup and hold at the slow and fast corners (run r25: setup at least
+17.56 ns at the slow corner, and hold at least +0.181 ns at ``scan_in``,
+0.226 ns at ``scan_out`` and +0.143 ns into a lockup latch at the fast corner,
from ``make scan-timing``).

Capture (``scan_en`` low, ``scan_mode`` high) should be clocked at the shift
rate. Paths inside one domain are covered by the functional timing, whose
periods are shorter. Paths from one domain to another (the synchronizers'
first stages, the FIFO words and the register request and reply words) are not
timed for capture with a common clock. The pattern generator must therefore
either pulse one domain per capture cycle or treat every flop that captures
from another domain as unknown. At-speed capture is not covered by any of the
block's constraints.

Resets
------

Each clock has its own active-low reset (``rst_core_n``, ``rst_adc_n`` and
``rst_reg_n``), which can be asserted at any time without regard to the clocks.
They may come in any order and may overlap. Each domain releases its reset
through a two-stage synchronizer, so the logic behind a pin first acts at the
third rising edge of its own clock after the release. The interface page
(section "Resets") gives the effect of each reset alone and what the ports show
at each edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears alone
     - First active edge after release
   * - ``rst_core_n``
     - 4 ``clk_adc`` cycles (32.05 ns)
     - Core, registers, sequencer, search, FIFO read side. Register requests
       wait, chain B runs on.
     - ``clk_core`` edge 3
   * - ``rst_adc_n``
     - 4 ``clk_adc`` cycles (32.05 ns)
     - Chain A input, FIFO, chain B stages (``rxb_out`` is 0). The core sees an
       input loss.
     - ``clk_adc`` edge 3, ``rxb_out`` follows ``rxb_in`` from edge 4
   * - ``rst_reg_n``
     - 4 ``clk_reg`` cycles (62.5 ns)
     - The ``clk_reg`` side of the register port
     - ``clk_reg`` edge 3, ``reg_req`` first sampled at edge 4

The edge counts hold for a release at least 1 ns from the clock's rising
edges. A release closer to an edge can act one edge later. In ``scan_mode`` the
block's reset synchronizers are bypassed, so the reset pins must be held high
during shift and capture.

Port timing
-----------

The port budgets below are the chip's share of each cycle. An input delay is the
time that the chip's launching register and wiring may take, and an output
delay is the time that the chip's receiving side needs. Both are counted from
the mean clock arrival at the block's port registers, so the chip balances its
registers against the block's clock insertion delay, which the Liberty view
gives for each corner. Minimum input and output delays are 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 18 38 14 15 15

   * - Interface
     - Ports
     - Clock
     - Input delay
     - Output delay
   * - Chain A
     - ``rxa_valid``, ``rxa_i``, ``rxa_q``
     - ``clk_adc``
     - 3.2 ns
     -
   * - Through bus
     - ``rxb_in``, ``rxb_out``
     - ``clk_adc``
     - 3.6 ns
     - 3.6 ns
   * - Event
     - ``evt_valid``, ``evt_data``
     - ``clk_core``
     -
     - 3.7 ns
   * - Register port
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - ``clk_reg``
     - 8.6 ns
     - 8.6 ns

Until the neighbors are stated, each input is taken as driven by an
``sg13g2_buf_2`` and each output as loaded with 10 fF. If a neighbor drives more
weakly or loads a port more heavily, the port timing must be checked again.

Scan ports are timed in both modes against ``clk_core``, with 2.0 ns for the
tester's input delay and output delay, because every chain starts and ends on a
``clk_core`` flop.

The Liberty views turn these budgets into setup and hold requirements at the
block's pins, counted from the clock edge at the block's clock pin, so they
include the clock insertion delay. The table gives the worst port of each
interface, setup from the slow view and hold from the fast one, with ideal
edges and with 0.174 ns edges on both the clock and the data pin. A positive
hold requirement is the time after the clock edge at the block's clock pin for
which the chip must keep an input stable. A negative one leaves that much room
before the edge. The table is generated from the views of run r25 by
``make doc-figures``; the slow and fast views are estimates (section
"Hand-off views").

.. include:: port_requirements.rst

Chain A and the through bus need at most 0.03 ns of hold at the pins at the
fast corner (with 0.174 ns edges), which the chip's launching flops on
``clk_adc`` meet once they are balanced to the block's insertion delay, as the
budgets assume. The register port needs none. ``scan_in`` needs up to 0.43 ns,
since the block's ``clk_core`` flops are clocked about 0.8 ns after the pin at
the fast corner.

Through bus
-----------

Chain B's 49-bit sample bus enters at ``rxb_in`` on the west edge and leaves at
``rxb_out`` on the east edge, exactly two ``clk_adc`` cycles later. The two
register stages belong logically to the data demodulator's chain, but they are
placed in the block, the first within 100 µm of the west pins and the second
within 100 µm of the east pins. Both clear on ``rst_adc_n``, and their flops are
part of the block's scan chains. The bus does not depend on any other clock or
reset of the block.

Scan
----

The block has full scan with eight chains of about 870 flops, from
``scan_in[7:0]`` to ``scan_out[7:0]``. ``scan_en`` selects shift and also opens
every clock gate, and ``scan_mode`` bypasses the reset synchronizers. Both are
held low in functional mode.

Each chain starts and ends on a ``clk_core`` flop. Six chains take in a
segment of ``clk_adc`` or ``clk_reg`` flops, entered and left from ``clk_core``
through a lockup latch each way, so twelve latches in all (run r25). The
chains hold 869 or 870 flops each in release 1.4. The two spare flops that
release 1.6 uses are in chain 3, which then holds 871, and the other 176 spare
flops are in none of them. The section "Test clocks" above gives how
shift and capture are to be clocked. A simulation of the final netlist shifts
patterns through all eight chains (``make scan-sim``).

Hand-off views
--------------

The Makefile builds these views from a clean checkout of the block's repository.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Content
   * - GDS
     - The full layout, macros included, for the chip's merge
   * - LEF abstract
     - Outline, pins, and obstructions that leave the reserved Metal5 tracks
       and TopMetal2 open
   * - Liberty
     - Port timing and clock insertion delay at the slow, typical and fast
       corners
   * - Netlist with extracted timing
     - The routed gate-level netlist with its parasitics, for flat timing and
       gate-level simulation
   * - SPEF
     - The extracted parasitics of the routed block
   * - SDC
     - The block's constraints for the ``func`` and ``shift`` modes
   * - Yield-rules report
     - Clock-trunk wire on other layers, trunk shapes closer than 0.42 µm to
       other metal, trunks without the spacing rule, block shapes on reserved
       tracks and missing padding, counted on the routed database, all zero

``make views`` writes them to ``build/messina_pac/handoff``, with the GDS that
the sign-off reads, the SDC of each mode as one file (``messina_pac_func.sdc``
and ``messina_pac_shift.sdc``), the yield-rules report and the report of the
view check below. Each corner's Liberty and SPEF are written in a layout session
of their own, so that no other corner's delays enter them. The abstract check
runs on the LEF (run r25: 0 of 718 reserved tracks covered or crowded, no shape
on TopMetal2, 283 signal pins on their edges and layers).

The slow and fast SPEF and Liberty views are estimates. The kit's extraction
rules are typical only, so the views scale their resistance and capacitance by
1.11 for the slow corner and 0.89 for the fast one. The setup and hold tables
of the views already hold the block's 5% derates, while the clock-to-output
arcs are written without them. A chip-level run applies its own 5% cell derate
to the block's delay arcs, as to any cell, and must not derate its constraint
tables again. The models leave out the bounds on the crossings between clocks,
which the block's own sign-off times.

The views time the ports against the block's clock pins, not against the mean
arrival at the port registers, so a setup or hold requirement on an input
includes the clock insertion delay. ``make views`` checks the Liberty against
the block's flat timing at one point per interface, with the final layout,
that corner's SPEF and the views' constraints, and fails on a difference over
20 ps or 3%. Run r25 gave:

.. list-table::
   :header-rows: 1
   :widths: 30 8 16 14 14 10

   * - Point
     - Corner
     - Port
     - Liberty (ns)
     - Flat timing (ns)
     - Difference (ps)
   * - Chain A input setup
     - slow
     - ``rxa_q[14]``
     - 0.6394
     - 0.6394
     - -0.0
   * - Register input setup
     - slow
     - ``reg_wdata[10]``
     - 1.5960
     - 1.5959
     - 0.1
   * - Event clock to output, max
     - slow
     - ``evt_data[29]``
     - 3.0762
     - 3.0757
     - 0.5
   * - Through-bus clock to output, max
     - slow
     - ``rxb_out[21]``
     - 2.5531
     - 2.5504
     - 2.8
   * - Chain A input hold
     - fast
     - ``rxa_i[10]``
     - -0.0157
     - -0.0157
     - 0.1
   * - Through-bus input hold
     - fast
     - ``rxb_in[26]``
     - 0.0121
     - 0.0122
     - -0.1
   * - Event clock to output, min
     - fast
     - ``evt_valid``
     - 0.9507
     - 0.9505
     - 0.2

The clock-to-output rows read the Liberty arc with the 5% derate that a chip-level
session applies, late at the slow corner and early at the fast one. Before the
derate the arcs are 2.930 ns (``evt_data[29]``), 2.432 ns (``rxb_out[21]``) and
1.001 ns (``evt_valid``), against 3.220 ns (``evt_data[8]``), 2.603 ns
(``rxb_out[39]``) and 1.004 ns in release 1.3. The event port keeps its budget,
with 1.96 ns of setup slack at the slow corner in the sign-off.

The fast-corner input hold requirements in the table are what the chip must
give beyond a zero input delay at the block's clock pin. The chip meets them by
balancing its launching registers against the insertion delay that the views
give, as the port budgets above assume.
