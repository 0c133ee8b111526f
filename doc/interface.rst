Messina-PAC interface
=====================

This page specifies what is seen at the ports and registers of ``messina_pac``. A
testbench can be written from it alone. Widths that depend on the requantized sample
width are given for the parameter ``SAMPLE_W`` (3 to 5), which the ID register reports.

The page holds for the blocks of release 2.2: the eight-macro block (release 1.6) and the
derivative ``messina_pac_w32``, which keeps each bank's sums in one 256x32 macro
instead of a pair of 256x16 macros. The derivative has the same ports, register map,
reset values, latency and throughput, and reads the same ``ID``, so software and the
testbench see no difference. Its outline, the positions of its pins and its hand-off
views differ (integration notes, section "The derivative messina_pac_w32").

It also holds for the speed grade ``messina_pac_f166``, the eight-macro block with
``clk_core`` at 166.4 MHz (6.0096 ns) in the eight-macro block's outline and pins. Its
ports, registers, reset values, ``ID`` and every latency counted in ``clk_core`` cycles
are release 1.6's. What the page counts in ``clk_core`` cycles therefore takes 16% less
time. For example, a CIR read that meets the accumulation waits at most 12 cycles,
72 ns instead of 86 ns. Throughput stays 499.2 Msps, because chain A sets it, and the
core idles on about a quarter of its cycles instead of 11%.

Ports
-----

All ports are single-bit or packed vectors. Inputs are sampled on the rising edge of
the clock named in the table, and outputs change after that edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - north
     - Core clock, 140 MHz (7.142 ns), or 166.4 MHz (6.0096 ns) in the speed grade
   * - ``clk_adc``
     - in
     - 1
     -
     - north
     - Receive chain clock, 124.8 MHz (8.012 ns)
   * - ``clk_reg``
     - in
     - 1
     -
     - north
     - Register port clock, 64 MHz (15.625 ns)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - north
     - Core reset, active low
   * - ``rst_adc_n``
     - in
     - 1
     - async
     - north
     - Receive chain reset, active low
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - north
     - Register port reset, active low
   * - ``rxa_valid``
     - in
     - 1
     - ``clk_adc``
     - west
     - Chain A beat valid
   * - ``rxa_i``
     - in
     - 24
     - ``clk_adc``
     - west
     - Chain A in-phase samples, four of 6 bits
   * - ``rxa_q``
     - in
     - 24
     - ``clk_adc``
     - west
     - Chain A quadrature samples, four of 6 bits
   * - ``rxb_in``
     - in
     - 49
     - ``clk_adc``
     - west
     - Chain B sample bus in
   * - ``rxb_out``
     - out
     - 49
     - ``clk_adc``
     - east
     - Chain B sample bus out
   * - ``evt_valid``
     - out
     - 1
     - ``clk_core``
     - east
     - Acquisition event strobe
   * - ``evt_data``
     - out
     - 32
     - ``clk_core``
     - east
     - Acquisition event word
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - north
     - Register request
   * - ``reg_we``
     - in
     - 1
     - ``clk_reg``
     - north
     - Write (1) or read (0)
   * - ``reg_addr``
     - in
     - 12
     - ``clk_reg``
     - north
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - north
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - north
     - Request done, for one cycle
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - north
     - Read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - all
     - north
     - Scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - all
     - north
     - Scan mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - all
     - north
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - all
     - north
     - Scan chain outputs, low in the RTL

Each clock runs at its nominal frequency within 0.05%. Other frequencies are not
supported.

In functional mode ``scan_en`` and ``scan_mode`` are held low and ``scan_in`` is
ignored. From the assertion of a reset, the outputs of its domain are 0: ``evt_valid``
and ``evt_data`` for ``rst_core_n``, ``reg_ack`` and ``reg_rdata`` for ``rst_reg_n``,
and ``rxb_out`` for ``rst_adc_n``. ``scan_out`` is 0 in the RTL.

Receive chain A
---------------

A beat is taken on each rising edge of ``clk_adc`` with ``rxa_valid`` high. It holds
four complex samples, each component a 6-bit two's complement number. Sample ``k`` of
a beat (``k`` = 0 is the earliest) is ``rxa_i[6k+5:6k]`` and ``rxa_q[6k+5:6k]``.
There is no back-pressure. Beats may come in every ``clk_adc`` cycle.

Each component ``v`` is requantized to ``SAMPLE_W`` bits by rounding half up and then
saturating symmetrically::

    r = (v + 2**(5 - SAMPLE_W)) >> (6 - SAMPLE_W)     # arithmetic shift
    r = min(max(r, -(2**(SAMPLE_W-1) - 1)), 2**(SAMPLE_W-1) - 1)

At ``SAMPLE_W`` = 4, for example, -32 and -31 give -7, 5 gives 1, 6 gives 2 and 31 gives
7.

The beats cross to the core through an 8-entry FIFO. The core takes one beat in every
``clk_core`` cycle in which the FIFO holds one, so at the nominal clocks the FIFO never
fills and every beat is accepted. A beat that arrives while the FIFO is full is dropped
and sets ``STATUS.OVERRUN``. The ``ACCEPTED`` register counts the accepted beats.

Accepted beats are numbered in the order of arrival. Sample ``p`` of accepted beat
``i`` is ``x_p(i)``, a complex number of requantized components, and belongs to lane
``p``.

Correlation and windows
-----------------------

The code ``c_0`` to ``c_126`` is ternary (-1, 0 or +1). For accepted beat ``i`` lane
``p`` computes, separately for the in-phase and quadrature components,

.. code-block:: text

    y_p(i) = sum over j = 0..126 of c_j * x_p(i - 126 + j)

so ``c_126`` multiplies the newest sample. ``y_p`` needs ``SAMPLE_W`` + 7 bits.

A START (see ``CTRL``) begins acquisition with the next accepted beat. The first 127
beats accepted after the START fill the lanes and belong to no window. The beats after
them form windows of ``N`` = ``WIN_LEN`` symbols of 127 beats each. In beat ``b`` of a
window (``b`` = 0 to ``127N - 1``) the symbol is ``s = b / 127`` and the lag index is
``m = b mod 127``, and lane ``p`` contributes to lag ``L = 4m + p`` (0 to 507). The
window's sums are

.. code-block:: text

    I_L = sum over s = 0..N-1 of Re y_p(i_s,m)
    Q_L = sum over s = 0..N-1 of Im y_p(i_s,m)

where ``i_s,m`` is the accepted beat with symbol ``s`` and lag index ``m``. Each sum is
16 bits. The sum is taken one symbol at a time, and each partial sum saturates at
+32,767 and -32,767. Saturation can only occur at ``SAMPLE_W`` = 5, since
``32 * 127 * (2**(SAMPLE_W-1) - 1)`` is 28,448 at 4 bits.

In continuous mode (``CTRL.SINGLE`` = 0) windows follow each other with no gap and no
new fill. In single mode the sequencer stops after the first window. A STOP abandons the
window in progress, whose sums are never published.

An input loss (``rst_adc_n`` asserted while acquisition runs) abandons the window in
progress and sets ``STATUS.INPUT_LOST``. Acquisition stays running. Once beats are
accepted again it fills the lanes with 127 beats and then starts a new window in the
same mode.

Search and events
-----------------

For each lag of a completed window the magnitude is ``M_L = |I_L| + |Q_L|`` (at most
65,534). The window's noise floor is the sum of all 508 magnitudes shifted right by 9
bits. It is stored in ``NOISE`` when the window completes, with or without an event.

A window compares every magnitude with a threshold ``T``. When a noise floor is valid,
``T = max(THR_MIN, min(65535, (NOISE * THR_SCALE) >> 4))``. Otherwise ``T = THR_MIN``.
The noise floor is valid once a window has completed, and becomes invalid after a core
reset, an input loss, and every accepted write to ``WIN_LEN`` or to a ``CODE`` word.
Only ``NOISE_VALID`` is cleared then, and ``NOISE`` keeps its value. A
STOP and a START keep it. The ``NOISE`` value that a window uses is the one stored by
the window that completed before it, since the registers that set ``T`` cannot change
while acquisition runs. Lag ``L`` passes when ``M_L > T``.

When no lag passes, the window raises no event and ``MISSED`` counts it. Otherwise the
peak lag ``P`` is the lag with the largest magnitude (the lowest lag wins a tie). The
first path is found by searching backward from the peak. For ``d`` from ``FP_SPAN``
down to 1, the first lag ``(P - d) mod 508`` that passes is the first path. If none of
them passes, the first path is ``P``. The backward search wraps past lag 0 because lag 0
is only where the window happened to start.

Example: ``FP_SPAN`` = 32, the peak at lag 12, and lags 500 and 506 passing. The search
looks at lags 488 to 507 and 0 to 11, finds 500 first, and reports 500.

An event raises ``evt_valid`` for one ``clk_core`` cycle, no later than 200 ``clk_core``
cycles after the window's last beat was accepted. ``evt_data`` holds the event word from
that cycle until the next event, and ``EVENT`` reads the same word. ``NOISE``,
``NOISE_VALID``, ``THRESHOLD``, ``WINDOWS``, ``MISSED`` and the CIR take a window's
results within the same 200 ``clk_core`` cycles.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:23
     - First-path lag
   * - 22:14
     - Peak lag
   * - 13:0
     - Peak magnitude shifted right by 2

``STATUS.EVENT_NEW`` tells a host that polls the register port whether ``EVENT`` holds a
word that it has not yet seen. The flag is set from the cycle in which ``evt_valid`` is
high, the same cycle in which ``evt_data`` and ``EVENT`` take the new word, and it stays
set until a write of 1 to ``STATUS`` bit 5 clears it. A host that polls should clear the
flag first and read ``EVENT`` after that. An event that comes after the clear sets the
flag again, so no event goes unseen. Reading ``EVENT`` first and clearing afterwards can
lose an event that arrives between the two accesses.

Event time
----------

``EVENT_TIME`` places an event in the accepted stream. For the event that
``EVENT`` holds, it gives the ``ACCEPTED`` count just after the last beat of the
window whose search raised the event, that is, the number of beats accepted from
the count's zero up to and including that beat, modulo 2\ :sup:`32`. Beats
accepted outside acquisition count too, as they do in ``ACCEPTED``.

Samples are numbered as they are accepted, four to a beat, so sample ``p`` of
accepted beat ``i`` (both counted from 0 at the count's zero) is sample
``4i + p``. With ``T`` = ``EVENT_TIME``, ``N`` the window length and ``F`` the
first-path lag of the event word, the window's first beat is accepted beat
``T - 127N``, and the first path's correlation in the window's first symbol ends
on sample

.. code-block:: text

    S = (4 * (T - 127 * N) + F) mod 2**34

``S`` is the newest sample of that correlation, the one that ``c_126``
multiplies. The code period of the first path that it matched starts with
``c_0`` on sample ``S - 504``, and the preamble repeats it every 508 samples.
``N`` is the ``WIN_LEN`` that the window ran with, which is the register's value
unless it was written after the window. The count wraps after 2\ :sup:`32`
beats, which is 34.4 s at one beat per ``clk_adc`` cycle, so ``S`` and the
difference of two events' ``S`` are taken modulo 2\ :sup:`34`.

For example, after a core reset with ``WIN_LEN`` = 8, a START executed before
the first beat is accepted lets beats 0 to 126 fill the lanes, and the window
takes beats 127 to 1,142. Its event then has ``T`` = 1,143. A first path at lag
100 gives ``S`` = 4 x (1,143 - 1,016) + 100 = 608, which is sample 0 of beat 152,
the beat of lag index 25 in the window's first symbol.

A read of ``EVENT`` also keeps the time of the word that it returns, and
``EVENT_TIME`` then returns the time kept by the latest read of ``EVENT``, even
when new events have been raised since. A host that reads ``EVENT`` and then
``EVENT_TIME`` therefore gets the two halves of one event. Reads of
``EVENT_TIME`` change nothing, so a repeated read returns the same time, and
reads and writes of other addresses change nothing either. Before the first read
of ``EVENT`` after a core reset, ``EVENT_TIME`` returns the time of the event
that ``EVENT`` holds in that cycle, which is 0 until the first event. A core
reset clears the kept time.

A window that completes without an event leaves ``EVENT_TIME`` alone. A window
abandoned by a STOP, an input loss or a core reset has no event and no time.
In continuous mode, with no STOP or input loss in between, the times of two
events differ by a multiple of 127N. A time of 0 after the first event means
that the window's last beat brought the count to 2\ :sup:`32`, and differences
of ``S`` modulo 2\ :sup:`34` are exact only for events less than 2\ :sup:`32`
beats apart.

Register port
-------------

The register port is a request and acknowledge handshake on ``clk_reg``. The master
raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``, and holds all four
until ``reg_ack`` is seen high. ``reg_ack`` is high for exactly one cycle, and for a read
``reg_rdata`` is valid in that cycle. The master then holds ``reg_req`` low for at least
one cycle before the next request. ``reg_rdata`` is 0 after a write, and it holds
the last reply from one ``reg_ack`` to the next. While ``reg_req`` is low the master may
change ``reg_we``, ``reg_addr`` and ``reg_wdata`` freely.

A request takes at most 8 ``clk_reg`` cycles from the edge that first samples ``reg_req``
high to the edge that raises ``reg_ack``. A CIR read while acquisition runs waits in
the core for a free memory cycle, which adds up to 12 ``clk_core`` cycles.

Registers
---------

Addresses are word addresses. Unlisted addresses read 0 and ignore writes. Writes to
read-only fields are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - 31:16, 15:8, 3:0
     - RO
     - 0x50AC, 0x03, ``SAMPLE_W``
     - Block code, revision, requantized sample width. Revision 0x03 is
       release 1.5 or 1.6, the changes in metal alone that add ``EVENT_NEW``.
       Release 1.4 reads 0x02. The derivative ``messina_pac_w32`` and the speed
       grade also read 0x03.
   * - 0x001
     - ``CTRL``
     - 0
     - W
     - 0
     - ``START``: begin acquisition (reads 0)
   * -
     -
     - 1
     - W
     - 0
     - ``STOP``: end acquisition, abandoning the window in progress (reads 0)
   * -
     -
     - 2
     - RW
     - 0
     - ``SINGLE``: 1 for one window per START, 0 for continuous windows
   * - 0x002
     - ``STATUS``
     - 0
     - RO
     - 0
     - ``RUNNING``: acquisition or its last window's search is in progress
   * -
     -
     - 1
     - W1C
     - 0
     - ``OVERRUN``: a chain A beat was dropped at a full FIFO
   * -
     -
     - 2
     - W1C
     - 0
     - ``INPUT_LOST``: ``rst_adc_n`` was asserted while the core was out of its own
       reset. An ``rst_adc_n`` that is already asserted when the core leaves its
       reset does not set it.
   * -
     -
     - 3
     - W1C
     - 0
     - ``REJECTED``: a write was refused
   * -
     -
     - 4
     - RO
     - 0
     - ``NOISE_VALID``: ``NOISE`` sets the threshold
   * -
     -
     - 5
     - W1C
     - 0
     - ``EVENT_NEW``: an event has loaded ``EVENT`` since the flag was last
       cleared
   * -
     -
     - 31:16
     - RO
     - 0
     - ``WINDOWS``: completed windows, with or without an event, modulo 65,536
   * - 0x003
     - ``WIN_LEN``
     - 5:0
     - RW
     - 8
     - Window length ``N`` in symbols, 2 to 32
   * - 0x004
     - ``THR_MIN``
     - 15:0
     - RW
     - 0x0100
     - Lowest threshold
   * - 0x005
     - ``THR_SCALE``
     - 7:0
     - RW
     - 0x40
     - Threshold factor over the noise floor, in sixteenths
   * - 0x006
     - ``FP_SPAN``
     - 8:0
     - RW
     - 32
     - Lags searched before the peak, 0 to 507
   * - 0x007
     - ``EVENT``
     - 31:0
     - RO
     - 0
     - Last event word
   * - 0x008
     - ``NOISE``
     - 15:0
     - RO
     - 0
     - Noise floor of the last completed window
   * - 0x009
     - ``THRESHOLD``
     - 15:0
     - RO
     - 0x0100
     - ``T`` as the next window will use it
   * - 0x00A
     - ``ACCEPTED``
     - 31:0
     - RO
     - 0
     - Accepted chain A beats, modulo 2\ :sup:`32`
   * - 0x00B
     - ``MISSED``
     - 15:0
     - RO
     - 0
     - Completed windows with no event, modulo 65,536
   * - 0x00C
     - ``EVENT_TIME``
     - 31:0
     - RO
     - 0
     - ``ACCEPTED`` after the last beat of the event's window (section "Event
       time")
   * - 0x010 to 0x017
     - ``CODE0`` to ``CODE7``
     - 31:0
     - RW
     - 0
     - Code coefficients, 16 a word
   * - 0x200 to 0x3FB
     - ``CIR``
     - 31:16, 15:0
     - RO
     -
     - ``Q_L`` and ``I_L`` of the last completed window, lag ``L`` at 0x200 + ``L``

``CODEw`` bits ``[2k+1:2k]`` hold ``c_(16w+k)``: 01 is +1, 11 is -1, and 00 and 10 are
0. ``CODE7`` bits 31:30 would hold ``c_127``, which does not exist. They read 0 and
ignore writes.

``WIN_LEN`` accepts only 2 to 32 and ``FP_SPAN`` only 0 to 507, judged on the whole
32-bit word. A write of another value is refused.

While ``STATUS.RUNNING`` is high, a write to ``CTRL`` with ``STOP`` = 1 stops
acquisition and leaves ``SINGLE`` unchanged. Every other write to ``CTRL``, and every write to ``WIN_LEN``,
``THR_MIN``, ``THR_SCALE``, ``FP_SPAN`` and the ``CODE`` words, is refused. A refused
write is acknowledged, changes nothing and sets ``STATUS.REJECTED``. Writes to
``STATUS`` are accepted at any time.

While ``RUNNING`` is low, a write to ``CTRL`` loads ``SINGLE`` from bit 2, and starts
acquisition when ``START`` = 1 and ``STOP`` = 0.

``RUNNING`` rises when a START is executed. It falls once the sequencer has stopped
and the last window's write-backs, search, event and noise-floor update are all done.
A host that reads ``RUNNING`` = 0 therefore finds the final ``EVENT``, ``NOISE``, counts
and CIR.

The CIR is read from the window that completed last. Its contents before the first
completed window after a reset are undefined. Only completed windows are ever visible: a
window's lags switch over together once its last sum is written.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - CIR read while a window completes
     - The word is the lag's sum from the window before or from the window that has
       just completed. Which one is free. It is never a partial sum.
   * - Whole CIR read in continuous mode
     - Words can come from different windows, because reading 508 words takes at least
       40 µs and the longest window lasts 32.6 µs. Read a whole CIR in single mode or
       after a STOP.
   * - CIR read against the accumulation
     - The accumulation has the memory first. The read waits for a cycle without an
       accumulate read, at most 12 ``clk_core`` cycles at the nominal clocks.
   * - STOP as a window completes
     - If the window's last beat was accepted before the STOP is executed, the window
       completes with its search and event. Otherwise it is abandoned. Either order is
       possible when the two meet.
   * - START while running
     - Refused, and ``REJECTED`` is set.
   * - ``START`` and ``STOP`` in one write
     - ``STOP`` wins: a running acquisition stops, and a stopped one does not start.
   * - Configuration write while running
     - Refused, and ``REJECTED`` is set.
   * - ``STATUS`` write-one-to-clear as a flag sets
     - The flag stays set.
   * - Write of 1 to ``EVENT_NEW`` in the cycle of an event
     - ``EVENT_NEW`` stays set, and ``EVENT`` holds the new event.
   * - ``STATUS`` read as an event is raised
     - The read returns ``EVENT_NEW`` as 0 or 1. Which one is free. It
       returns 1 exactly when an ``EVENT`` read in its place would return the
       new word. A read that returns 0 leaves the flag to set, so the next
       read returns 1.
   * - Event of the last window after ``STOP``
     - The window's event sets ``EVENT_NEW`` after the ``STOP`` executes and
       before ``RUNNING`` falls, so a read that returns ``RUNNING`` = 0 also
       returns that event's ``EVENT_NEW``.
   * - ``rst_core_n`` with ``EVENT_NEW`` set
     - The flag clears with the core's registers, and ``EVENT`` returns to 0.
       The first event after the reset ends sets it again. ``rst_reg_n`` and
       ``rst_adc_n`` leave it alone.
   * - ``EVENT`` read as an event is raised
     - The read returns the old or the new event word. Which one is free. The
       time that the read keeps for ``EVENT_TIME`` belongs to the word returned.
   * - New event between reads of ``EVENT`` and ``EVENT_TIME``
     - ``EVENT_TIME`` returns the time of the word that ``EVENT`` returned.
   * - ``EVENT_TIME`` read as an event is raised, before the first ``EVENT``
       read after a core reset
     - The read returns the old or the new event's time. Which one is free.
   * - ``rst_reg_n`` between reads of ``EVENT`` and ``EVENT_TIME``
     - The kept time is not affected. An ``EVENT_TIME`` read that executes
       twice (see the rows on ``rst_reg_n``) returns the same time both times.
   * - ``rst_reg_n`` during a read of ``EVENT``
     - A read that the core had begun completes there and keeps its word's
       time, although its reply is dropped. After ``rst_reg_n`` the host must
       read ``EVENT`` again before it reads ``EVENT_TIME``.
   * - START as chain A beats arrive
     - The first fill beat is the first beat accepted after the START executes.
       Its number lies between ``ACCEPTED`` read before the START is requested
       and ``ACCEPTED`` read after its ``reg_ack``. ``EVENT_TIME`` gives the
       exact figure afterwards, as ``T - 127N - 127``.
   * - Register request during ``rst_core_n``
     - The request waits unacknowledged until the core leaves reset, and then executes
       once, on the reset state. A request whose acknowledge had not reached the
       ``clk_reg`` side when the reset came is executed again in the same way.
   * - Register request during ``rst_reg_n``
     - ``reg_ack`` stays low. A request that the core had begun completes in the core
       and its reply is dropped. After the reset ends, the port takes a new request only
       once the core has finished the old one, so no reply can be taken for the wrong
       request.
   * - Request held high through ``rst_reg_n``
     - It is taken as a new request once the reset ends and the core has finished the
       old one, so it can execute twice.
   * - Register request during ``rst_adc_n``
     - Executes normally.
   * - ``rst_adc_n`` while a completed window is searched
     - The search finishes and its event is raised. Whether its noise floor is stored
       before or after the input loss clears it, and so whether ``NOISE_VALID`` is set
       afterwards, is free.

Resets
------

Each reset can be asserted at any time, asynchronously. Each domain releases its reset
through a synchronizer. A reset reaches another domain only as a synchronized level,
which that domain applies as a synchronous flush.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``rst_adc_n``
     - 4 ``clk_adc`` cycles (32.05 ns)
     - Chain A input, FIFO write side and chain B stages clear, so ``rxb_out`` is 0. The
       FIFO empties on both sides, and no stale beat is accepted. The core sets
       ``INPUT_LOST``, clears the noise floor, and if acquisition runs it abandons the
       window and refills. Beats offered during the reset are dropped, and the first
       beat taken after it is given below.
   * - ``rst_core_n``
     - 4 ``clk_adc`` cycles (32.05 ns)
     - Core, registers, sequencer, search and FIFO read side clear. The FIFO write side
       empties too and drops chain A beats until the core has left reset, as given
       below. Register requests wait (see above). Chain B is unaffected.
   * - ``rst_reg_n``
     - 4 ``clk_reg`` cycles (62.5 ns)
     - The ``clk_reg`` side of the register port clears. Acquisition, events and chain B
       are unaffected.

Each minimum covers the slowest clock that the reset must clear or be seen by: the core
reset must be seen by ``clk_adc``, the ADC reset by ``clk_core``, and the register reset
clears only ``clk_reg`` logic. Any two or all three resets may overlap.

Each synchronizer has two stages, so the logic behind a reset pin first acts at the
third rising edge of its own clock after the pin rises. Edges are counted from the
release, and the first rising edge after it is edge 1. The table gives what is then
seen at the ports. The counts are exact for a release at least 1 ns from every rising
edge of the clock concerned. A release closer to an edge can act one edge later,
because the synchronizer's first stage may then go metastable.

.. list-table::
   :header-rows: 1

   * - Reset
     - Logic first acts
     - Seen at the ports
   * - ``rst_core_n``
     - ``clk_core`` edge 3
     - ``ACCEPTED`` counts from 0 again. It counts every chain A beat sampled at a
       ``clk_adc`` edge after ``clk_core`` edge 3, and none sampled before it, provided
       that ``clk_core`` edge is at least 1 ns from every ``clk_adc`` edge.
   * - ``rst_adc_n``
     - ``clk_adc`` edge 3
     - The first chain A beat taken is the one sampled at edge 3, and every later beat
       is taken. ``rxb_out`` is 0 after edges 1 to 3, and after edge 4 it is
       ``rxb_in`` as sampled at edge 3.
   * - ``rst_reg_n``
     - ``clk_reg`` edge 3
     - ``reg_req`` is first sampled at edge 4, provided no request from before the
       reset is left in the core. A request raised earlier, or held through the reset,
       is answered like one raised just after edge 3.

The register port needs one edge more than its reset synchronizer because it takes no
request until it has seen the core idle, through a synchronizer that leaves reset
showing busy. For example, with ``rst_reg_n`` released 5 ns after a ``clk_reg`` edge
and ``reg_req`` already high, the port samples the request at the fourth edge after
the release and handles it from there like any other request.

Receive chain B
---------------

``rxb_out`` is ``rxb_in`` delayed by exactly two ``clk_adc`` cycles. Both stages clear
on ``rst_adc_n`` and start again after its release, at the edge given in the section
"Resets".
