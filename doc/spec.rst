Messina-PAC design specification
================================

Messina-PAC finds the HRP UWB preamble in receive chain A. Four polyphase
matched-filter lanes correlate the sample stream with a programmed length-127
ternary code, four accumulator banks sum every lag over a window of 2 to 32
symbols in SRAM, and a search unit reports the first path and the peak of each
window as a 32-bit event. A register port loads the code and the thresholds and
reads the finished window back as the channel impulse response (CIR). Chain B's
sample bus passes straight through the block on two register stages that belong
to its neighbor.

The block is hardened flat as one level, ``messina_pac``, in IHP SG13G2 at
140 MHz. It holds about 31,000 standard cells and eight two-port SRAM macros. At
that size a flat layout runs in minutes, so the block has no partition views and
no budget splits between levels.

Everything that is seen at the ports and registers is specified in the page
*Messina-PAC interface*. This page refers to its sections by name and does not
repeat their numbers or rules.

Units
-----

Every unit is one module in one file. SRAMs, clock gates and synchronizers are
used only through their wrappers.

.. list-table::
   :header-rows: 1
   :widths: 16 22 16 46

   * - Unit
     - Instance
     - Clock
     - Contents
   * - ``messina_pac``
     - top
     - all
     - Wiring between the units
   * - ``rxa_input``
     - ``u_rxa``
     - clk_adc
     - Requantizer and beat register
   * - ``sample_fifo``
     - ``u_fifo``
     - clk_adc, clk_core
     - Asynchronous FIFO of 8 words in flops, Gray pointers, overrun toggle
   * - ``rxb_pipe``
     - ``u_rxb``
     - clk_adc
     - Chain B, two register stages
   * - ``mf_lane``
     - ``u_lane0`` to ``u_lane3``
     - clk_core
     - Sample slots, ternary terms, compressor trees, final adder
   * - ``mf_code``
     - ``u_code``
     - clk_core
     - Rotating code, slot pointer and slot write enables, shared by the lanes
   * - ``mf_track``
     - ``u_track``
     - clk_core
     - Valid bits and tags of the lane pipeline, shared by the lanes
   * - ``acq_seq``
     - ``u_seq``
     - clk_core
     - Fill, symbol, lag and window counters, live half
   * - ``acc_bank``
     - ``u_bank0`` to ``u_bank3``
     - clk_core
     - Two macros, read, add and write, magnitude and compare
   * - ``peak_search``
     - ``u_search``
     - clk_core
     - Peak, pass vector, first path, noise floor, threshold, event
   * - ``reg_bridge``
     - ``u_bridge``
     - clk_reg, clk_core
     - Request, reply and busy crossing
   * - ``reg_file``
     - ``u_regfile``
     - clk_core
     - Registers, decode, code bus, CIR readout
   * - ``sram_2p_256x16``
     - two in each bank
     - clk_core
     - Wraps ``RM_IHPSG13_2P_256x16_c2_bm_bist`` with the BIST inputs tied off
       and ``A_DLY`` and ``B_DLY`` tied to 1
   * - ``clock_gate``
     -
     - any
     - Wraps ``sg13g2_slgcp_1``, test enable on ``scan_en``
   * - ``sync_cell``
     -
     - any
     - Two-flop synchronizer
   * - ``reset_sync``
     -
     - any
     - Reset synchronizer, bypassed in ``scan_mode``

Data flow
---------

.. code-block:: text

   rxa_* -> u_rxa -> u_fifo -> u_lane0..3 -> u_bank0..3 -> u_search -> evt_*
                        |        ^  ^  ^           ^    |
                        |        |  |  +-- u_code  |    | CIR words
                        v        |  |        ^     |    |
                      u_seq -----+  |        |     |    |
                 (accept, lag, half,|        | code|    |
                  symbol flags)     |        |     |    |
                        |        u_track ----|-----+    |
                        +------> (valid bits,|tags)     |
                                             |          |
                                          u_regfile <---+
                                             ^
                                             v
                          reg_* <-----> u_bridge

   rxb_in -> u_rxb stage 1 (west) ............ u_rxb stage 2 (east) -> rxb_out

Input stage and FIFO
~~~~~~~~~~~~~~~~~~~~

``u_rxa`` requantizes each valid beat on clk_adc, as the section "Receive
chain A" of the interface page defines, and writes the four complex samples
(8 x ``SAMPLE_W`` bits) into ``u_fifo``. The FIFO holds 8 words in flops with
Gray-coded pointers. A beat that finds it full is dropped and toggles the
overrun flag, which reaches the core through a toggle synchronizer. Its edge
detector is flushed together with the FIFO, and a reset raises no false
overrun.

The write pointer reaches clk_core through three flops, and the core pops a word
in the cycle after it becomes visible. A beat therefore spends 21 to 29 ns in
the FIFO, which is up to four beats at 8.012 ns. The write side sees the read
pointer three clk_adc edges late, so it counts at most about six words in
use and does not find the FIFO full at the nominal clocks.

Accept and bubbles
~~~~~~~~~~~~~~~~~~

The core pops one word in every clk_core cycle in which the FIFO is not empty,
and that cycle is called an accept. Sample ``p`` of the word goes to lane ``p``.
Since 140 MHz is faster than 124.8 MHz, about one cycle in nine
(1 - 124.8 / 140 = 10.9%) has no accept. That cycle is a bubble.

From the FIFO on, the core is a fixed-latency pipeline without stalls. A
valid bit travels with each word, and the lag index, the half and the first and
last symbol flags travel with it. The four phases run east from the FIFO to
their lanes through one register stage.

Matched-filter lanes
~~~~~~~~~~~~~~~~~~~~

Each lane keeps the last 127 samples of its phase, I and Q, in 127 sample
slots. The slots never shift. An accept writes one slot in every lane, the one
that the slot pointer in ``u_code`` names, and the pointer then steps on, from
126 back to 0. The pointer clears on ``rst_core_n``. Each slot has a clock gate
of its own, so an accept clocks 6 flops of a lane, where a shifting tap line
clocked all 762.

The code moves instead of the samples. ``u_code`` holds a rotating copy of the
code, 127 two-bit coefficients, that steps by one coefficient on every accept,
so that each slot always meets the coefficient of its sample's age. After the
accept of beat ``n``, slot ``s`` holds the sample of ``n - a``, where
``a = (n - s) mod 127`` is its age in accepts, and it meets ``c_k`` with
``k = 126 - a``. The slot written last therefore meets ``c_126``, as the newest
tap did. On the next accept each slot takes the coefficient of the slot below
it, and slot 0 takes that of slot 126.

When the accept that writes slot 126 arrives, the rotation has come full circle
and ``k`` equals ``s`` in every slot. On that accept the copy loads the code from
the register file instead of rotating, so a new code reaches the lanes within
127 accepts and the copy needs neither a reset nor a load on START. The fill
after a START or an input loss is 127 accepts, so it always contains that load.
For example, after the accept that writes slot 5, slot 5 meets ``c_126``, slot 4
meets ``c_125``, and slot 6, whose sample is the oldest, meets ``c_0``.

``u_code`` decodes the pointer once into 127 slot enables and 16 group enables,
and drives them and the rotating code east and west along the lanes from the
north centre. A slot's gate is open for as long as the pointer holds it, bubbles
included. In a bubble the slot just past the last write takes the last sample a
second time, which is harmless, because the next accept overwrites it before
any tree stage samples the slots again. The enables therefore need no accept
and change only when the pointer moves. All four lanes use the same copy,
because they take their accepts together.

A flop whose clock is held low still charges its internal nodes when its data
pin moves. The samples therefore reach each group of eight slots (the last group
holds seven) through AND gates that are open only while the pointer is in that
group, so the data pins of the other 119 slots of a lane stay low.

Slot ``s`` meets coefficient ``k`` through the same ternary terms as before.
Every term is the sample, its bitwise inverse or zero. The +1 that completes
each negation is added once per tree as a constant, the number of -1
coefficients, which the register file computes when the code is written and
which the rotation does not change. The 127 terms and the constant make 128
rows, which need eleven levels of 3:2 compressors. The tree is cut where it is
narrowest that timing allows, into three stages of four, four and three levels,
and the final carry-propagate adder takes a fourth cycle of its own to give
``y_p`` in ``SAMPLE_W`` + 7 bits. The library has no full-adder cell, so each
compressor maps to XOR gates and majority logic.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Register
     - After level
     - Bits a tree at 3 bits
     - Release 1.1
   * - Stage 1
     - 4
     - 79
     - 115, after level 3
   * - Stage 2
     - 8
     - 23
     - 30, after level 7
   * - Stage 3
     - 11
     - 15
     - 15
   * - Result
     - final adder
     - 10
     - 10

The eight trees therefore hold 936 stage flops rather than 1,280. The first
stage takes the rotating code from ``u_code`` across the lane region. At the
slow corner a code bit leaves its flop about 0.35 ns after the clock and
reaches the far terms through two or three inverters about 1.8 ns later, and
the term and four levels take about 3.2 ns more. The worst such path keeps
+1.051 ns (run r19), and it is the block's worst setup path.

The valid bits and tags of the lane pipeline are the same in all four lanes,
because the lanes take their accepts together, so one copy in ``u_track``
carries them. Its tag register loads on the accept, and each later tag register
and each lane's stage gate loads on the valid bit that arrives with its data,
not on the accept. The lane latency is therefore fixed at five cycles, as
before, and a bubble delays no result. Each bank takes its read and result
tags from ``u_track``, which sits above the middle of the macro strip beside
``u_seq``.

Window sequencing
~~~~~~~~~~~~~~~~~

``u_seq`` counts accepts. A START puts it into the fill state, and it then runs
windows of ``N`` symbols as the section "Correlation and windows" of the
interface page defines. It marks the first and last symbol of each window and
owns the live-half bit.

The live half flips when a window's last beat is accepted, and not when a window
starts. A window abandoned by a STOP or an input loss leaves the bit alone, so
the next window reuses the abandoned half, and the half that is being read out
is not written.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - State
     - Work
     - Next
   * - Idle
     - ``RUNNING`` is low and configuration can be written
     - Fill on a START
   * - Fill
     - 127 accepts fill the sample slots, and no lag is written
     - Window after 127 accepts, fill again on an input loss
   * - Window
     - ``m`` runs 0 to 126 in every symbol, ``s`` runs 0 to ``N`` - 1
     - Window again in continuous mode, drain in single mode or on a STOP,
       fill on an input loss
   * - Drain
     - No new lags, the last write-backs, search, event and noise-floor update
       finish
     - Idle once all of them are done

``RUNNING`` is high in all states but idle, so configuration stays locked until
the last window's write-backs, search, event and noise-floor update are
complete, also after a STOP. A host that reads ``RUNNING`` low finds the final
results.

A STOP abandons the window in progress. Its write-backs still land in the live
half, which is not published, and the drain waits for them. Whether a STOP
that meets a window's last beat completes the window is given in the section
"Where requests meet" of the interface page.

An input loss (the synchronized ADC-reset level) abandons the window in progress
in the same way, but acquisition stays running. The sequencer goes back to fill
in the same mode, refills the sample slots with 127 beats once beats are accepted
again, and then starts a new window.

Accumulator banks
~~~~~~~~~~~~~~~~~

Bank ``p`` owns two ``sram_2p_256x16`` macros, one for I and one for Q. Address
bit 7 selects the half and bits 6:0 hold ``m``. Port B reads and port A writes.
The accumulate runs on clock edges as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Action
   * - t
     - Port B captures the read address {live half, ``m``}
   * - t to t+1
     - Read data leaves the macro 5.39 ns after the edge
   * - t+1
     - Read data is registered in flops next to the macro's pins
   * - t+1 to t+2
     - Add the lane result, saturate, clear-select and drive port A
   * - t+2
     - Port A writes {live half, ``m``}

The write follows its read by exactly two cycles, inside the limit of four that
the block implementation specification sets. It can't be one, because the
macro's access takes 5.39 ns of the 7.142 ns cycle and leaves no room for the
add. It need not be three, because the add, saturation and select fit in the
second cycle with about 5 ns to spare. A fixed two also keeps the write address
a plain two-flop copy of the read address, bubbles included, since nothing
stalls.

The read is issued two stages ahead of the lane's output, so the lane result and
the registered read data meet in the add cycle. A lag is read again only 127
accepts later, so no read meets a pending write to its lag. In the first symbol
of a window the clear-select writes the lane result alone, and the macros need
no clearing. In the last symbol the write values also go to a magnitude stage,
which registers ``|I|`` and ``|Q|`` and then adds them, so the magnitude reaches
``u_search`` three cycles after the write. The compare with the threshold is
made in ``u_search``.

The CIR is read from the other half, the readout half. It switches only when the
window's last write-back is in the macro. The last-lag flag (``m`` = 126 of the
last symbol) travels down the pipeline with the data, and the readout half takes
the finished half at the edge that writes that lag, in single mode too. The next
window's first clear-write into the old half comes at least one cycle later, so
a CIR read never returns a partial sum.

A CIR read uses port B in a cycle without an accumulate read. Such a cycle comes
with every bubble while acquisition runs, and in every cycle while it is
stopped.

Search unit
~~~~~~~~~~~

During a window's last symbol ``u_search`` takes four lags per accept from the
banks. The magnitudes are registered beside the unit first, because they travel
up to 1 mm from bank 0, and then compared in pairs and as a best of four in two
more stages. It keeps the largest magnitude with its lag, and a lag replaces the peak
only when it is strictly larger, with the lower lane first within an accept, so
the lower lag wins a tie. It sets one bit per lag in a 508-bit pass vector and
adds the 508 magnitudes into the noise sum.

After the last write-back it searches backward from the peak as the section
"Search and events" of the interface page defines. It examines 32 lags a
cycle, so the search ends at most 16 cycles after the last lag. That bound is
tighter than the event deadline, because with ``N`` = 2 the next window's last
symbol starts to rewrite the pass vector 127 accepts after this window's last
beat. The noise sum is kept in carry-save form and resolved in two cycles, so
the noise floor is stored about 14 cycles after the last accept. The threshold
is a register, fed by two 16 x 4 products of the noise floor and ``THR_SCALE``
and then clamped, and it follows the noise floor three cycles later. The unit
raises the event or counts a miss once the first path is found. When a window is abandoned during its
last symbol, the unit drops what it has gathered.

Register bridge and register file
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers live in clk_core, and ``u_bridge`` joins them to the clk_reg port
with a four-phase level handshake:

1. The clk_reg side captures the request word and raises its request level.
2. The core sees the level through a synchronizer, raises busy, executes the
   request, loads the reply word and raises its acknowledge level.
3. The clk_reg side sees the acknowledge, drives ``reg_ack`` with the reply for
   one cycle and drops its request level.
4. The core sees the request fall and drops its acknowledge and busy.

The request and reply words are held stable while their level is up, so they
cross as qualified data. They are not reset, because a reset could change a word
while the other side samples it.

After ``rst_reg_n`` alone the core may still be working on an old request, for
example a CIR read that waits for a free memory cycle. The busy level therefore
crosses to clk_reg through a synchronizer that resets to busy, and the clk_reg
side takes no request until it sees busy low. No old reply can then be taken for
a new request.

``u_regfile`` holds the map given in the section "Registers" of the interface
page and refuses configuration writes while ``RUNNING`` is high, so the code is
stable from a START to the end of the drain. It holds the code (127 two-bit
coefficients) for ``u_code`` and the negation constant for the lanes. For a
register read it decodes ``cmd_addr`` into a one-hot select of 20 bits (twelve
registers and eight code words, with ``EVENT_TIME``'s select in a flop of its
own since release 1.3) in the command's first cycle and registers it,
and the bridge takes the multiplexer's output as the reply in the second cycle,
so no address decode stands in the multiplexer's path. A write takes effect at
the end of the command's first cycle, the same cycle in which a read registers
its select, so a write of 1 to a ``STATUS`` flag clears it at the edge that also
takes a set from that cycle, and the set wins. For a CIR read it decodes
the lag, waits for a free cycle of the bank's port B, reads both macros at the
readout half and returns {Q, I}.

Release 1.5 adds ``STATUS.EVENT_NEW``. Its flop takes the search unit's
``event_raise``, the condition that loads the event word and raises
``evt_valid`` at the next edge, so the flag, ``EVENT`` and ``evt_valid`` change
at one edge. Its next state is ``event_raise | (flag & !(write & is_status &
cmd_wdata[5]))``, and ``rst_core_n`` clears it through the core's reset
synchronizer.

Event time
~~~~~~~~~~

Release 1.3 adds ``EVENT_TIME`` (section "Event time" of the interface page).
The event of a window is raised up to 200 cycles after the window's last beat,
while ``ACCEPTED`` moves on, so the count is taken at the last beat and carried
to the event in three registers of ``u_regfile``:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Register
     - Flops
     - Loads
   * - ``window_time``
     - 32
     - ``ACCEPTED`` in the cycle after a window's last beat is accepted, when the
       count already holds that beat
   * - ``event_time``
     - 32
     - ``window_time`` at the edge that loads the event word
   * - ``kept_time``
     - 32
     - ``event_time`` on a read of ``EVENT``
   * - ``time_kept``
     - 1
     - Set on the first read of ``EVENT`` after a core reset
   * - ``time_select``
     - 1
     - The read select of address 0x00C, beside ``read_select``

The last beat is marked by ``u_seq``'s output register towards the lanes
(``lane_valid`` and ``lane_tag``), which loads in every cycle. Its tag holds the
last-symbol flag and lag index 126 in exactly the cycle after that accept, bubbles
or not, and ``u_seq`` gives the decode to ``u_regfile`` as ``window_end``.
``u_search`` gives the condition that loads its event word as ``event_raise``, so
``event_time`` changes at the same edge as ``evt_data`` and ``EVENT``, and
``evt_valid`` gains no load. A read of ``EVENT`` keeps ``event_time`` in the
cycle in which the bridge takes the reply, so the kept time always belongs to
the word returned. ``EVENT_TIME`` returns ``kept_time`` once ``time_kept`` is
set, and ``event_time`` before.

``window_time`` is rewritten at the next window's last beat, at least 2 x 127
accepts and so at least 254 cycles later, after the event deadline of 200
cycles. A window that misses rewrites it and raises nothing, so ``event_time``
keeps the earlier event. A STOP, an input loss or a core reset before the last
beat leaves no last beat to mark.

Each of the three 32-bit registers is behind a ``clock_gate`` of its own, with
the load as the enable, as the code words are, and clears on ``rst_core_n``.
``time_kept`` sits on the free clock and clears on ``rst_core_n`` too, and
``time_select`` sits on the read select's gated clock. All 98 flops are
``clk_core`` scan flops, and nothing new crosses between clocks. Two new paths
are long: ``window_end`` from ``u_seq`` above the macro strip and
``event_raise`` from ``u_search`` to the gate enables beside ``u_regfile``, each
from a flop through a few gates and up to about 1 mm of wire in the whole cycle.
The others are short: a free-clock flop into a gated one (``ACCEPTED`` into
``window_time``), between the gated registers, and from them into the reply word
through one more term of the read multiplexer. Hold on the short ones is repaired
in layout, in both modes and at both corners, like any other.

``ACCEPTED`` is read-only and clears only on a core reset, so no bench run can
reach its wrap after 2\ :sup:`32` beats. ``make event-time-wrap`` instead
simulates the RTL with the count forced close to 2\ :sup:`32` after a core
reset, so that one window ends with the count at exactly 0 and the next one just
after the wrap, and after a second reset and force a window spans the wrap and
ends with a time below 127N. It checks ``EVENT_TIME`` and the first-path sample
against the placement of the path. It forces a signal inside the design,
which the sign-off bench may not, and it runs beside it, in CI and in
``make signoff``.

Lag and index conventions
-------------------------

Lags, beats and symbols are numbered as the section "Correlation and windows" of
the interface page defines. Inside the block they map onto lanes, banks and
macro addresses as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Symbol
     - Range
     - Meaning
   * - ``p``
     - 0 to 3
     - Sample phase, and the index of its lane and bank
   * - ``j``
     - 0 to 126
     - Code index
   * - ``k``
     - 0 to 126
     - Code index that a slot meets, 126 minus its sample's age
   * - slot
     - 0 to 126
     - Sample slot of a lane, written when the slot pointer holds it
   * - ``m``
     - 0 to 126
     - Lag index within a symbol, and macro address bits 6:0
   * - ``s``
     - 0 to ``N`` - 1
     - Symbol within a window
   * - ``L``
     - 0 to 507
     - Lag, ``4m + p``, held in bank ``L mod 4`` at address ``L div 4``
   * - half
     - 0 or 1
     - Macro address bit 7, live or readout

For example, the CIR word at address 0x2C9 is lag 201, which is 4 x 50 + 1. It
is read from ``u_bank1`` at address 50 of the readout half, I from one macro and
Q from the other.

Widths and bounds
-----------------

The widths follow from the largest requantized sample, 2\ :sup:`W-1` - 1, where
``W`` is ``SAMPLE_W`` (7 at 4 bits).

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Quantity
     - Bound
     - Width
   * - Lane result ``y_p``
     - 127 x 7 = 889 at 4 bits, and in general
       127 x (2\ :sup:`W-1` - 1) < 2\ :sup:`W+6`
     - ``SAMPLE_W`` + 7 (11 at 4 bits)
   * - Window sum
     - 32 x 889 = 28,448 at 4 bits, 12,192 at 3 bits, 60,960 at 5 bits
     - 16, saturation generated only at 5 bits
   * - Magnitude
     - 2 x 32,767 = 65,534
     - 16, unsigned
   * - Noise sum
     - 508 x 65,534 = 33,291,272 < 2\ :sup:`25`
     - 25
   * - Noise floor
     - 0 to 65,022 (0 to 56,451 at 4 bits)
     - 16
   * - Threshold product
     - 65,022 x 255 / 16 = 1,036,288 < 2\ :sup:`20`
     - 20, then clamped to 16
   * - Event magnitude
     - 65,534 / 4 = 16,383
     - 14
   * - Lag
     - 0 to 507
     - 9

At 3 and 4 bits the longest window stays below 32,767, so the saturation stage
is left out by a generate on ``SAMPLE_W``. At 5 bits a window can saturate from
18 symbols on, and the symmetric saturation keeps -32,768 out of the sums, so
the magnitude stays below 65,536. The blocks are built at 3 bits, so the
testbench's runs never reach the stage. ``make saturation`` builds the RTL at 5
bits and drives one path a lane, whose sums end on ±32,768 and on ±32,767
exactly, saturate at full scale, or saturate and then turn back, in I and in Q
and with both signs. It compares every CIR word, register and event of the two
windows with the reference model.

Throughput and sizing
---------------------

The core takes four samples in every accept, so it can take 4 x 140 = 560 Msps
against the 499.2 Msps of chain A. That holds at any ``SAMPLE_W``.

The testbench's sustained workload offers chain A beats every 8.012 ns and
reports the rate as

.. code-block:: text

   sample_rate_msps = 4 * accepted beats / (offered beats * 8.012 ns)

with the accepted count read from ``ACCEPTED``. It must be at least 499.2 Msps,
and the run also fails on any lost beat or overrun. The fill symbol and the
drain stay out of the time base, because the offered rate itself is only
499.25 Msps.

``SAMPLE_W`` (3 to 5, planned 4) is the parameter that moves size most. It sets
the width of the FIFO, the sample storage and the trees. Trial synthesis counts the
cells at 4 bits, and the width is then set within 3 to 5 to come nearest to
about 31,000 cells. Synthesis gave 44,750 cells at 4 bits, 35,286 at 3 and 54,062 at
5, so the block is built at 3 bits. The outline follows from that and is fixed
at RTL freeze. Release 1.0 synthesized to 35,844 cells with 7,098 flops, and
release 1.1 to 37,419 cells with 7,379 flops (run r15), release 1.2 to
36,887 cells with 6,855 flops (run r19), and release 1.3's RTL to 37,218 cells
with 6,953 flops (runs r23 and r25), well inside the ceiling of 62,000. Release
1.4's layout adds 2,759 spare cells, which synthesis never sees.

Power
-----

The power limit is 62.7 mW at the typical corner, over the whole workload run
of the testbench in ``func``. Sign-off computes it from the simulated activity
of the final netlist with the extracted parasitics. That activity comes from a
run without cell delays, so it leaves glitches out.

Release 1.0 drew 78.36 mW, and ``scripts/power_breakdown.py`` sums the
sign-off's power of each instance by group (run r11). A flop that is clocked
takes about 8.1 µW whatever its data, and one behind a closed gate about
0.2 µW, so the power follows the number of flops clocked in a cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Group
     - Release 1.0
     - Why it switches
   * - Tap lines, 3,048 flops
     - 24.84 mW
     - Every tap shifts on about 89% of the cycles
   * - Clock-tree buffers
     - 15.49 mW
     - 7.41 mW of it under the four tap-line gates, 3.74 mW under the lanes'
       stage gates
   * - Lanes' stage and tag registers, 1,600 flops
     - 12.81 mW
     - Loaded on the valid bit, so on about 89% of the cycles
   * - Combinational logic
     - 11.13 mW
     - Mostly the trees, whose terms change on every accept
   * - Other flops, 2,460
     - 7.13 mW
     - FIFO, search, banks, chain B, registers
   * - SRAM macros
     - 4.77 mW
     - One read and one write an accept
   * - Other buffers and delay cells
     - 1.98 mW
     - Repair and hold buffers
   * - Clock gates
     - 0.20 mW
     -

Release 1.1 keeps each sample in its slot and moves the code instead (section
"Matched-filter lanes"). An accept then clocks 24 slot flops and the 254 flops
of the rotating code, where it clocked 3,048 tap flops. The rotating code bus
reaches all 4 x 2 x 3 terms of each coefficient, on the long wires that carried
the static code in release 1.0, and now switches on most accepts. Its wires
held about 106 pF in release 1.0 (typical extraction), so at about 0.4
transitions a cycle they take some 6 mW, with their buffers on top.

A slot flop whose clock is held low still takes about 0.02 pJ for each move of
its data pin. Fed straight from the lane's sample register, the 3,048 slot flops
would take about 3.7 mW that way, and their wires another 1.4 to 2.2 mW. The
group enables keep all but 48 data pins of a lane still.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Change
     - Estimate
   * - Sample storage, clocked only when written
     - -24.2 mW
   * - Clock trees under the tap-line gates removed
     - -7.4 mW
   * - Rotating code flops and their gate's tree
     - +2.7 mW
   * - Rotating code bus and its buffers
     - +6 to +8 mW
   * - 508 slot gates and their load on the clk_core tree
     - +2 to +4 mW
   * - Data pins of the open group, and the sample bus to 16 groups a lane
     - +0.5 to +1 mW
   * - Terms that change with the code rather than the samples (0.455
       against 0.34 changes an accept in the workload)
     - +0.5 to +1 mW
   * - Release 1.1
     - 58.9 to 63.5 mW

The estimate leaves little margin, so the layout flow's own power estimate
judges each step at placement and global route, and the clock trees and the
repair steps are tuned by their power as well (run records r12 onward).

The release 1.1 layout (run r15) draws 59.36 mW, 24.2% below release 1.0. Its
sample slots take 0.82 mW, the clock-tree buffers 11.71 mW, the lanes' other
flops with ``u_code`` 14.93 mW, the combinational logic 13.09 mW and the other
buffers, most of them on the rotating code bus, 6.32 mW. Three steps beyond the
plan got there. A buffer under every slot gate gave sharper and cheaper trees
than gates that drove their flops alone (runs r12 and r13). The FIFO entries
and the bridge's words are clocked only when written, and the register file's
read select is registered (runs r13 to r15). Power recovery in the repair steps
gave 0.05 mW for 0.70 ns of setup slack and is not used.

Release 1.1 moved no pipeline register, but it lengthened the first tree
stage's cone by the code bus. The terms take the rotating code from ``u_code``
across the lane region, 1 to 2.5 ns after the clock, while a slot sits beside
its terms, and a term can then switch several times in an accept. The sign-off
figure does not count this, so the glitch power of both releases is estimated
by a replay of the workload's clock edges with cell delays. It is 14.0% of the
energy in release 1.1 against 4.8% in release 1.0 (8.5 against 3.3 mW, run
records r13 and r15). Added to the sign-off figures, that leaves a cut of 16.9%
rather than 24.2%.

Release 1.2 is judged with glitches counted. ``scripts/power_with_glitches.py``
adds to the sign-off figure the glitch increment of the same final layout,
which is the layout flow's estimate with glitches minus its estimate without
them, on the sign-off's typical SPEF and the workload's activity. The goal is
65.35 mW, 80% of release 1.0's 81.69 mW by the same measure, and the sign-off
figure must stay within 62.7 mW.

The code bus costs release 1.1 its buffers (most of the 6.32 mW of other
buffers), the switching of about 92 pF of wire, and most of its glitch power.
Trial layouts weighed ways of giving the terms their coefficients from nearby
against the flops and clock trees that they add, with the flow's estimates at
placement and after the clock tree (run record r17). A copy of
the rotating code in every lane cut the glitch power by about a third and took
the buffers off the bus, but its 762 flops and their trees cost more than
that. A copy for each pair of lanes, or a floorplan that mixes the lanes, did
no better. The first stage, though, had room for a fourth level behind the
bus, and the lanes carried four equal copies of their valid bits and tags.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Trial, against release 1.1 (flow estimates after the clock tree, mW)
     - Without glitches
     - With glitches
   * - Release 1.1
     - 53.09
     - 61.03
   * - A rotating copy in every lane
     - +4.75
     - +1.85
   * - A copy in every lane, stage registers after levels 4 and 8
     - +1.65
     - -0.62
   * - A copy for each pair of lanes, registers after levels 4 and 8
     - -2.03
     - -2.24
   * - One copy, registers after levels 4 and 8
     - -3.86
     - -4.88
   * - One copy, registers after levels 4 and 8, one valid and tag pipeline
     - -5.93
     - -7.68

Release 1.2 takes the last row. It keeps release 1.1's code bus, moves the
first two tree registers to the narrower levels 4 and 8 (344 flops fewer), and
carries the lanes' valid bits and tags once in ``u_track`` (180 flops fewer).
The flow's estimate reads a flop's internal power about 30% below the
sign-off's, so the sign-off figure was expected to fall by a little more than
the estimate's 5.9 mW. Of the last step, most is the 180 flops and their tree
leaves (about 1.5 mW in the estimate), and the rest is within the spread
between trial layouts.

The release 1.2 layout (run r19) draws 54.19 mW by the sign-off, 30.8% below
release 1.0. The flow's estimate on the sign-off's typical SPEF gives 48.41 mW
without glitches and 56.64 mW with them, so the glitch increment is 8.22 mW
(14.5% of the energy) and the figure with glitches is 62.42 mW, 23.6% below
release 1.0's 81.69 mW. The glitch power itself fell by only 0.3 mW against
release 1.1, since the code bus still reaches the terms late and skewed. The
cut comes from the flops and clock trees that no longer switch.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Group (mW, sign-off)
     - Release 1.1 (r15)
     - Release 1.2 (r19)
     - Change
   * - Sample slots
     - 0.82
     - 0.77
     - -0.05
   * - Clock-tree buffers
     - 11.71
     - 10.21
     - -1.50
   * - Lanes' other flops, with ``u_code`` and ``u_track``
     - 14.93
     - 11.14
     - -3.79
   * - Combinational logic
     - 13.09
     - 13.32
     - +0.23
   * - Other flops
     - 6.35
     - 6.33
     - -0.02
   * - Other buffers and delay cells
     - 6.32
     - 6.29
     - -0.03
   * - SRAM macros
     - 4.78
     - 4.77
     - -0.01
   * - Clock gates
     - 1.36
     - 1.36
     - 0.00
   * - Total
     - 59.36
     - 54.19
     - -5.17

Release 1.3's change draws 54.32 mW, 0.13 mW more than release 1.2, and
62.57 mW with glitches (run r23). Release 1.4's new layout of the same design
draws 53.04 mW, and 61.07 mW with glitches (run r25), with shorter wires
(3.30 m against 3.45 m) and the event time's flops on a balanced tree. The
spares' leakage is 0.48 µW. The 96 event time flops are clocked only on a
window's end, an event or a read of ``EVENT``.

Clocks and modes
----------------

The three clocks are asynchronous to each other.

.. list-table::
   :header-rows: 1
   :widths: 16 18 16 16 16 18

   * - Clock
     - Func period
     - Shift period
     - Setup uncertainty
     - Hold uncertainty
     - Logic
   * - clk_core
     - 7.142 ns
     - 40 ns
     - 0.22 ns
     - 0.05 ns
     - FIFO read side, lanes, banks, search, registers
   * - clk_adc
     - 8.012 ns
     - 40 ns
     - 0.25 ns
     - 0.25 ns
     - Input stage, FIFO write side, chain B
   * - clk_reg
     - 15.625 ns
     - 40 ns
     - 0.5 ns
     - 0.5 ns
     - clk_reg side of the bridge

There are two modes, and the constraints, limits and sign-off configuration use
their names. In ``func`` both ``scan_en`` and ``scan_mode`` are 0. In ``shift``
both are 1 and all three clocks run at 25 MHz under the same names, with the
same waveform, because the chip drives them from one test clock. The crossing
bounds of ``func`` do not apply in ``shift``, where every flop takes its scan
input, and the lockup hops and scan ports get full setup and hold checks. Setup is
timed at the slow corner (1.08 V, 125 °C) and hold at the slow and fast corners,
with derates of 5% early and late on cells and nets.

All signals between domains go through these crossings.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - From, to
     - Signal
     - Scheme
   * - clk_adc to clk_core
     - FIFO write pointer
     - Gray code, three flops
   * - clk_core to clk_adc
     - FIFO read pointer
     - Gray code, three flops
   * - clk_adc to clk_core
     - FIFO words
     - Qualified by the write pointer
   * - clk_adc to clk_core
     - Overrun
     - Toggle synchronizer, flushed with the FIFO
   * - clk_adc to clk_core
     - ADC reset level
     - Two flops
   * - clk_core to clk_adc
     - Core reset level
     - Two flops
   * - clk_reg to clk_core
     - Request level
     - Two flops
   * - clk_reg to clk_core
     - Request word
     - Qualified by the request level
   * - clk_core to clk_reg
     - Acknowledge and busy levels
     - Two flops each, busy resets to 1
   * - clk_core to clk_reg
     - Reply word
     - Qualified by the acknowledge level

Resets
------

Each domain's reset is asserted asynchronously and released through a
``reset_sync`` on that domain's clock. In ``scan_mode`` the synchronizers are
bypassed, so the reset pins drive the flops directly. A reset reaches another
domain only as a synchronized level, which that domain applies as a synchronous
flush. It never clears running logic of another clock asynchronously. The FIFO
stays flushed on both sides while either side's reset level is seen, and starts
again only when both sides have left reset.

The effect of each reset and its minimum length are given in the section
"Resets" of the interface page. The lengths suffice for these reasons.

``rst_adc_n``
   The ADC side clears at once. The core must see the level, and 32.1 ns spans
   at least four clk_core edges, so even if the first capture is metastable the
   core sees the level for three cycles or more. The synchronized level blocks
   the pop directly. The write pointer's synchronizer has one flop more than the
   level's, so the core sees the level no later than the cleared pointer. No
   stale word is popped. The sequencer takes the level one clk_core cycle later,
   from a flop beside ``rd_valid``. An accept is the pop of the cycle before,
   which needs the level up, so an accept and an input loss never fall in one
   cycle: the word popped last before the level falls is accepted, counted in
   ``ACCEPTED`` and added to its window before the loss. A window whose last
   beat was accepted completes, and one that needed one more beat is abandoned.

``rst_core_n``
   The core clears at once. The ADC side must flush the FIFO's write side, and
   32.1 ns spans at least four clk_adc edges, which again leaves three clean
   samples. The clk_reg side need not see this reset. It keeps its request
   level and word up, and the core executes the request once after leaving
   reset.

``rst_reg_n``
   Only clk_reg logic clears. The request level falls at once, and within four
   clk_core cycles (28.6 ns) the core has either taken the request and raised
   busy or never will. That is well inside 62.5 ns, so when the clk_reg side
   leaves reset, with its busy synchronizer preset to busy, the level it samples
   is already final.

Any two or all three resets may overlap, since each domain's flush is held while
any level that it depends on is seen.

Clock gating
------------

All gates are ``clock_gate`` instances with the test enable on ``scan_en``, so
all flops shift in scan.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Gated group
     - Enable
   * - Sample slot ``s`` of each lane (6 flops)
     - The slot pointer holds ``s``
   * - Tag register in ``u_track``, rotating code and slot pointer
     - The accept
   * - Each later pipeline stage in lanes, ``u_track`` and banks
     - The valid bit from ``u_track`` that arrives with that stage's data
   * - ``u_search``
     - From the first beat of a last symbol to the event or miss
   * - Register groups
     - A write to the group
   * - ``window_time``, ``event_time``, ``kept_time``
     - A window's last beat, an event, a read of ``EVENT``

Only the groups in the first two rows use the accept. A later stage gated on the
accept would load a cycle late after a bubble and add its result into the wrong
lag.

There are 4 x 127 = 508 slot gates. Each drives the six flops of one slot, I
and Q, through one buffer of the tree, which switches only when the slot is
written. Its clock pin takes the place of six flop clock pins on the clk_core
tree. A slot's I and Q flops sit beside different trees, so a gate that drove
them alone saw slow edges (run r12), and the buffer costs about 12,000 µm² and
one short clock trunk a slot. A gate's enable comes from ``u_code`` across the
lane region, and it has most of the cycle, because it leaves the pointer's
flops and passes only a decoder.

Floorplan
---------

The outline is a rectangle 1.6 times as wide, west to east, as it is tall. It
starts at 52% utilization, counted as the cells of the netlist as placed (scan
flops included, padding not) plus the macros, over the core area. At RTL freeze
the netlist held 736,389 µm² of cells with scan flops, which gives a core of
1927.20 x 1198.26 µm (51.81%) and a die of 1929.12 x 1205.82 µm. The table
below gives the plan's estimate at 4 bits.

Release 1.1 keeps that outline, which the die-area limit holds, and adds the
slot gates, the rotating code and its reload multiplexers, the decoders and the
group gates to it, with the gated FIFO and bridge words and the registered
read select, 38,138 µm² more than at RTL freeze (774,527 µm² with scan flops in
run r15). It therefore starts at 53.47% rather than 52%. Release 1.2 removes
524 flops from the lanes and starts at 52.05% (741,825 µm² with scan flops, run
r19), and release 1.3's netlist starts at 52.39% (run r25's netlist). The
spare cells of release 1.4 add 37,464 µm² at placement. The floorplan check
holds the frozen outline and reports the starting utilization of the netlist
that it is given.

Metal5 runs east to west and is the only signal layer over a macro, because the
macros block Metal1 to Metal4. No signal can cross a macro from north to south,
so the floorplan keeps all north-south routes out of the macros.

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - Size
     - Derivation
     - Value
   * - Macro
     - kit abstract
     - 419.95 x 136.97 µm
   * - Macro area
     - 8 x 57,520 µm²
     - 460,160 µm²
   * - Cells at ``SAMPLE_W`` = 4
     - estimate
     - about 0.75 mm²
   * - Core area
     - (0.75 + 0.46) mm² / 0.52
     - about 2.33 mm²
   * - Core outline
     - 1.6 : 1
     - about 1,930 x 1,206 µm
   * - Macro strip width
     - 4 x 419.95 + 3 x 40
     - 1,799.8 µm
   * - Narrowest core for the strip
     - 1,800 x 1,125 µm
     - 2.025 mm²
   * - Fewest cells for the strip
     - 0.52 x 2.025 - 0.460
     - 0.59 mm²
   * - Channel rows
     - (90 - 2 x 10) / 3.78
     - 18
   * - Strip height
     - 2 x 136.97 + 90, plus the north halo
     - about 380 µm

Macro strip
   The eight macros sit at the south edge in two rows of four, facing each other
   across one channel about 90 µm high. The halos are 10 µm on the pin edges and
   about 20 µm elsewhere, which leaves 18 rows for the bank logic. The south row
   holds the I macros, mirrored with their pins up, on the core's south edge.
   The north row holds the Q macros with their pins down. Column ``p``, counted
   from the west, holds bank ``p``, and its logic fills the channel between its
   two macros. The outer columns sit flush with the core's west and east edges.
   The three gaps between columns, at least 40 µm each, carry the lane-to-bank
   buses and the readout buses into the channel on Metal2 to Metal4, and the
   clock trunk on Metal4. Placement blockages keep the mouths of the gaps
   free. The core must
   therefore be at least 1,800 µm wide, which holds while the cells as placed
   take at least 0.59 mm². The outline frozen at ``SAMPLE_W`` = 3 has a core
   1,927.20 µm wide (die 1,929.12 x 1,205.82 µm), so the strip fits with room to
   spare.

Narrow fallback
   If the chosen ``SAMPLE_W`` gives fewer cells, the macros go in two columns of
   four rows with two channels, about 880 x 760 µm, at the south centre, and the
   lanes sit beside and above them.

Lanes
   Lane ``p`` fills the region above column ``p``, so its bus drops straight
   into its bank's channel through the adjacent gap.

West
   The chain A pins, ``u_rxa``, ``u_fifo`` and chain B's first stage sit at the
   west edge, about halfway up the lane region.

North centre
   The register port pins, ``u_bridge``, ``u_regfile``, the code registers and
   ``u_code`` sit at the north centre. The rotating code bus and the slot write
   enables run east and west along the lanes.

East
   ``u_search`` sits above the east end of the strip, with the event flops at
   the east edge beside the event pins. Chain B's second stage sits at the east
   edge beside ``rxb_out``.

Chain B
   The bus runs straight west to east on Metal3 and Metal5 through the lane
   region. The first stage is within 100 µm of the west pins and the second
   within 100 µm of the east pins.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Edge
     - Pins
     - Layer
   * - West
     - ``rxa_valid``, ``rxa_i``, ``rxa_q``, ``rxb_in``
     - Metal3
   * - East
     - ``rxb_out``, ``evt_valid``, ``evt_data``
     - Metal3
   * - North
     - Register port, clocks, resets, scan
     - Metal2 or Metal4
   * - Top
     - Supplies
     - TopMetal1

The picture below shows the placement of the final layout of run r25, each unit
in its own colour, made by ``make doc-figures`` from the routed DEF. Synthesis
leaves most gates unnamed, so the script gives such a gate the unit of the named
cells that its nets reach. The data flow reads from the west: chain A's input
stage and FIFO at the west pins, the four lanes from west to east above their
banks, each bank's logic in the channel between its two macros, the search unit
above the east end of the strip beside the event pins, and the register file at
the north centre under the register port, with ``u_code`` spread below it
towards the lanes. ``u_seq`` and ``u_track`` sit above the middle gap of the
strip, and part of ``u_track``'s tag logic is pulled into bank 2's channel,
where the tags are read. Chain B's two stages sit at the west and east pins.

.. image:: images/placement.png
   :width: 700
   :alt: Placement by unit: lanes above the macro strip, bank logic in the
         channel, search in the east, register file at the north centre

Power grid
----------

The grid has Metal1 rails along the rows, Metal5 straps running east to west,
and TopMetal1 straps running north to south. The block's supply pins are the
TopMetal1 straps, and TopMetal2 stays empty. The Metal5 straps also cross the
macros and join their Metal4 supply pins (``VDD``, ``VDDARRAY`` and ``VSS``,
spelled with a trailing ``!`` in the kit's abstract), with ``VDDARRAY`` on the
block's ``VDD``.

Every fourth Metal5 track is reserved, so the pattern repeats every
4 x 0.42 = 1.68 µm. A strap must sit between two reserved tracks with the wide
metal spacing (0.24 µm) on both sides, which leaves 1.68 - 0.20 - 2 x 0.24 =
1.00 µm. The straps are therefore at most 0.99 µm wide, on a pitch that is a
multiple of 1.68 µm. The reserved tracks carry a routing obstruction over the
whole block.

The rails join the grid where they cross a TopMetal1 strap of their own net,
every 80.64 µm along each rail. Each crossing carries a via stack from Metal1 to
TopMetal1, with a Metal5 pad (0.70 x 0.62 µm) under the TopVia1 cut. The rails
are 3.78 µm apart, which is nine Metal5 tracks, so each rail moves one track
further through the four-track pattern. A pad straight above a rail clears the
reserved tracks (0.24 µm to each) only where the rail lies midway between two of
them, which is one rail in four. At the other rails the stack takes a short
north-south Metal4 piece in its via stack. Via1 to Via3 lift the rail to Metal4,
the piece runs 0.42 to 1.68 µm to the nearest place midway between reserved
tracks that is clear of the other net's Metal5 straps, and Via4 and TopVia1
stand there. Run r19 built 1,456 straight stacks and 4,375 stepped ones.

A few short rails in the gaps between macro columns cross no TopMetal1 strap of
their net. Each of these (121 in run r19) gets one stack at its middle, whose
Metal4 piece runs to the nearest Metal5 strap of its net (at most 14.7 µm) and
lands in it with Via4. There is no other Metal4 in the grid, so Metal4 is left
to signals and clock trunks. No pad sits on a reserved track.

The static IR drop limit is 3% on each rail, with the TopMetal1 pins as the
sources.

Clock trees
-----------

Clock trunks (every clock net above the leaf buffers) run on Metal4 and Metal5
at double spacing, on a non-default rule and a layer range of their own. A leaf
net is one that reaches a clock pin of a register, a lockup latch, a macro or a
clock gate, since the gates are sinks of the tree like the registers. Leaf
buffers drive at most 8 sinks. A long Metal4 trunk that ends on a small leaf
buffer can break the Metal4 antenna ratio, and the router's antenna repair then
moves the whole trunk to lower layers. An ECO stage on the routed database finds
such trunks, gives their leaves the next buffer size and reroutes them on Metal4
and Metal5.

The router treats the trunk rule's spacing as a cost and falls back to the
default spacing next to a trunk's via stack above a pin. The same ECO stage then
measures every trunk shape against the metal around it, makes the rule's
spacing hard and routes each neighbour closer than 0.42 µm again. A neighbour
that comes back is routed once more with obstructions, for that round only, on
the bands beside the trunk piece between the layer's minimum spacing and the
rule's. The stage fails if any pair is left.

clk_core
   Enters at the north centre and runs a Metal5 spine east to west across the
   lane region. Metal4 branches run down each lane column and through the gaps
   to the macros' clock pins in the channel.

clk_adc
   Enters at the north-west, serves the input stage, the FIFO's write side and
   chain B's first stage, and runs a trunk to the east edge for chain B's second
   stage.

clk_reg
   Stays around the register file at the north centre.

Port budgets count from the mean clock arrival at the port registers.

SRAM clock lead
   The macros' clock pins are clocked ahead of the clk_core flops. Two paths
   bound the macros. The read path runs from a macro's read data to the bank's
   registered read data, and the accumulate path ends at the write pins. In run
   r08, with the macros close to the flops' mean arrival, the read path had
   +1.07 ns at the slow corner and the accumulate path +1.44 ns. Hold at the
   macro inputs set the block's hold margin at the fast corner (+0.056 ns). An
   early macro clock gives the read path time and the inputs hold margin, and
   takes time from the accumulate path, so the tree builds a lead of 0.15 ns
   into the macro clock pins as skew (``sram_clock_lead`` in the flow settings).
   The figures of each run are in the clock report (``make clock-report``).

Yield rules
-----------

The product line's yield rules only tighten the kit's rules.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Rule
     - How the script derives it from the kit
   * - Clock trunks on Metal4 and Metal5 at double spacing
     - Layer names and minimum spacing (0.21 µm, so 0.42 µm) from the
       technology abstract
   * - One site (0.48 µm) of padding on each side of scan flops, full adders
       and cells with five or more signal pins
     - Scan cells from the Liberty, and pins other than supplies counted in
       the cell abstract. The library has no full adder.
   * - Every fourth Metal5 track reserved
     - Metal5 pitch and offset from the technology abstract
   * - TopMetal2 left to the chip
     - Top routing layer Metal5, grid on Metal5 and TopMetal1

All flops are scan flops after insertion, and all of them are padded. A report
on the routed database counts these, and each must be zero:

- clock-trunk wire on layers other than Metal4 and Metal5,
- pairs of a clock-trunk shape on Metal4 or Metal5 and any other metal on the
  same layer (signal and supply wires, via pads, macro pins and obstructions)
  closer than 0.42 µm,
- clock trunks without the double-spacing rule,
- block shapes on reserved tracks,
- missing padding.

Wire by which a trunk reaches a pin of its own cells, within 2 µm of the cell,
belongs to the via stack and does not count as trunk wire off Metal4 and
Metal5. The spacing count has no such exception: a trunk's via pads and short
Metal4 pieces above its pins keep 0.42 µm too.

Scan
----

There are eight chains, balanced and stitched by placement. The sample slots alone hold 4 x 127 x 2 x 3 = 3,048 flops at
``SAMPLE_W`` = 3. Flops are swapped to scan flops after the floorplan, and the
chains are stitched after a first global placement. The scan ports stand in the
RTL with ``scan_out`` tied low, and the scan netlist rewires them. Each chain
reaches its ``scan_out`` through an AND with ``scan_mode``, so the port stays low
in functional mode, as in the RTL. Release 1.2 has 6,855 flops at 3 bits, so
the chains hold 856 or 857 each. A synchronizer stage ahead of the last is
exchanged into the chain of the stage that it feeds, for the nearest flop of
that chain that is no synchronizer stage, so the counts stay equal.

Release 1.3's engineering change added 98 flops beside ``u_regfile`` without
stitching the chains again, so three of its chains held 889, 889 and 891
flops and the others 856 or 857 (run r23). Release 1.4 lays the design out
anew and stitches its 6,953 flops into chains of 869 or 870. The spare flops
stay outside the chains (section "Spare cells").

- Every chain starts and ends on a clk_core flop, so the scan ports are timed
  against clk_core. The flops of another domain in the chain form one segment,
  placed where the clk_core path passes nearest to them, with a lockup latch
  (``sg13g2_dllrq_1``) at each change of domain. Each such segment joins the
  clk_core path at a flop of its own, so that no hop runs between clk_adc and
  clk_reg, for which no crossing constraint exists. In run r19 five chains
  cross a domain, one of them both other domains, with 12 latches in all.
- No chain leaves a synchronizer stage ahead of the last for ``scan_out`` or for
  another domain, because that route would load a flop that must resolve
  metastability or pass it on.
- Chain B's flops join the chains.
- The clock gates' test enable is ``scan_en``.

In shift the three clocks are timed as one test clock. The layout flow repairs
hold in ``shift`` too, after the tree and on the global routes, and
``make scan-timing`` reports the setup and hold slack of every scan port and
lockup hop at the slow and fast corners.

A shift simulation runs patterns through all eight chains on the final netlist.

Spare cells
-----------

Once a block's base layers are taped out, a late fix can only rewire metal and
vias, and it needs cells that are already there. From release 1.4 the layout
holds groups of spare cells, spread over the core, which such a fix connects
by metal alone. Synthesis never sees them. The plan is ``flow/spare_plan.tcl``,
which both the flow and the spare report read.

Where a late change is likely
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Most fixes after tape-out are small changes of control, not of the datapath,
and they are most likely in these places, in this order:

- the register file and bridge (a new field, a changed reset value, a read
  multiplexer term, a gated register with its compare),
- the search unit and its thresholds (an inverted condition, or a compare
  whose operands must be swapped),
- the sequencer (window and lane-tag decodes),
- the event path from the search unit to ``evt_*``,
- an odd gate in a lane's valid path, a bank's port logic or the FIFO.

A change of the lanes' tree or the banks' adders would need more cells than
spares can give, and it would need new base layers anyway. So would an
off-by-one compare built anew: ``>`` against ``>=`` on the 16-bit thresholds
needs an equality term, about 30 cells a lane. It can be made by swapping the
comparator's operands and inverting its result (``a >= b`` is the inverse of
``b > a``), where the comparator's input gates read nothing else.

One group
~~~~~~~~~

The mix follows release 1.3's netlist, in which NAND2, inverters, NOR2, XOR
and XNOR, AND-OR-invert cells and ``sg13g2_sdfrbpq_1`` make up most of the
logic, with ``sg13g2_slgcp_1`` as the only clock gate. It also follows release
1.3's own change, a register file change of the kind expected first, whose 228
gates were mostly NAND3, NAND4 and A22OI (123 of them), and its hold repair,
which took about three delay cells for each new register.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Cell
     - Count
     - Why
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - The design's scan flop with reset. A register fix mostly needs more
       than one bit, so an 8-bit register takes the flops of four groups.
   * - ``sg13g2_slgcp_1``
     - 1
     - The design's clock gate, for a new gated register
   * - ``sg13g2_dlygate4sd3_1``
     - 2
     - Hold. One adds about 0.3 ns at the fast corner, against 0.07 ns for a
       ``buf_2``, and a new flop on a short path or on ``clk_reg``, whose hold
       uncertainty is 0.5 ns, needs it.
   * - ``sg13g2_mux2_1``
     - 1
     - Read select
   * - ``sg13g2_a22oi_1``, ``sg13g2_nand3_1``, ``sg13g2_nand4_1``
     - 1 each
     - A read multiplexer term, and the decodes of a new register address
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - An inverted condition, or one bit of a compare
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - AND-OR and OR-AND terms, the library's commonest complex gates
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - General logic, and the AND tree of a compare
   * - ``sg13g2_inv_1``, ``sg13g2_inv_2``
     - 2, 1
     - Polarity fixes
   * - ``sg13g2_buf_2``, ``sg13g2_buf_4``
     - 1 each
     - A long new wire or a fanout split, and the ``buf_4`` as the leaf
       buffer under a spare gate
   * - ``sg13g2_tiehi``
     - 1
     - A logic 1, for the reset pin of a used flop or a constant term
   * - ``sg13g2_antennanp``
     - 1
     - A diode for a new wire that breaks the antenna ratio, its pin left open
   * - ``sg13g2_tielo``
     - 7
     - The group's own ties, at most 8 inputs each (the Liberty's fanout limit)

A group takes four rows, 65 sites (31.2 µm) wide and 15.12 µm tall, and
420.9 µm² of cells. Each flop stands between other cells of its row with one
free site on each side, the yield rules' padding, so that no logic cell can
abut it.

Connections
~~~~~~~~~~~

Every input of a group's cells is tied low by one of its seven tie cells, the
nearest with room, and every output is left unconnected. The diode's pin stays
open. All inputs are low, so every spare holds a known state: each flop is held
in reset with Q low, and each clock gate's output is low. The spares and their
tie nets are ``dont_touch``, so a change must lift that from the cells and
nets it rewires first.

The spare flops stay outside the scan chains, with their clock, scan enable,
scan input and reset tied low as well. The two choices compare as follows.

- Clock power. A flop on a ``clk_core`` leaf draws about 8 µW of clock power
  (8.15 µW for a clocked flop in run r11), so 178 spares would cost about
  1.4 mW. That is half of what is left between power with glitches and its
  goal.
- Domains. A fix in ``clk_reg`` or ``clk_adc`` needs a flop of that domain.
  A spare already on a ``clk_core`` leaf would first have to be cut from it.
  A tied spare joins any domain's leaf net the same way, by one new wire from
  its clock pin, on an ungated leaf that drives fewer than 8 sinks.
- Test. A tied spare is not tested until it is used, and a fix that uses
  one must also stitch it into a chain, again by metal: the scan input from
  a neighbour in a chain of the same domain, the scan enable from
  ``scan_en``'s nearest buffer, and its output into the link that it breaks.
  The chains' coverage of the logic does not change.
- Sign-off. Tied flops are not in the synthesized netlist, drive nothing and
  have constant inputs, so the equivalence and RTL checks find no compare
  point behind them, and the scan shift simulation and chain checks pass them
  over by name, after checking that their clock and scan pins sit on their
  group's ties.

A used flop takes its domain's reset from the nearest net of that reset's
buffer tree with room, or the group's ``tiehi`` where the register needs no
reset. An asynchronous reset to 1 is made with an inverter at D and one at Q.

The ``clk_reg`` flops sit along the north edge by the register port, and so
do its ungated leaves. The groups at the bridge and the register port serve
it. ``clk_adc`` leaves lie along the west edge by chain A's pins and beside
chain B's second stage, with the groups of the field's west column and the
input group. The spare report lists, for each clock, the complete groups
within 100 µm of an ungated leaf with fewer than 8 sinks. On run r25's layout
they are 43 for ``clk_core``, 11 for ``clk_adc`` and 5 for ``clk_reg``, so a
``clk_reg`` fix can take up to 10 spare flops.

A spare gate drives its flops through the group's ``buf_4``, since the gate
alone would reach the 150 ps clock slew limit with about 12 fF of wire. The
net from the gate to the buffer is then a clock trunk, which takes the trunk
rule and the Metal4 and Metal5 guides. The flops of one register come from as
few groups as reach allows.

A new wire that joins a spare on Metal2 or Metal3 may be about 240 µm long
before it breaks the antenna ratio at an ``inv_1`` or ``nand2_1`` input, and
180 µm at a clock gate's enable. A longer one climbs to the highest layer at
its receiving end, or takes the group's diode.

Number and spread
~~~~~~~~~~~~~~~~~

A fix must find a complete group close enough that its new wires stay short.
The limit is 100 µm from the centre of any logic cell to the outline of the
nearest complete group. That sets the number of groups: a staggered lattice
over the field above the macro strip, six rows (137.67 µm apart, starting at
376 µm) alternately of 10 and 11 groups at a pitch of 192.72 µm, three groups
in the channel under each macro column (at one sixth, one half and five
sixths of its width), and one in each gap between the columns, below and
above the channel. Eight more groups sit where a change is most likely:
two in the register file, one at the bridge and one at the register port, two
in the search unit and its event path, one at the sequencer, and one beside
the chain A input pins on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Region
     - Groups
     - Note
   * - Field above the strip
     - 71
     - 63 on the lattice and 8 extra
   * - Macro strip
     - 18
     - 12 in the channel, 6 in the gaps
   * - Register file and bridge
     - 7
     - 3 on the lattice, 4 extra, so 14 flops
   * - Search unit and event path
     - 6
     - 4 on the lattice, 2 extra
   * - Sequencer
     - 3
     - 2 on the lattice, 1 extra

The 89 groups hold 2,759 cells and 37,464 µm², 4.3% of the standard-cell area
(run r25). That is about twice the usual 2%, for three reasons. The macro
strip splits the core, so the strip's channel and gaps need groups of their
own. The flops, which a register fix cannot do without, are 30% of a group's
area, and the delay cells, without which no new register meets hold, another
8%. Their leakage is about 0.5 µW at the typical corner, and the power figures
count it.

A fix that needs more of one cell than a group holds takes the next groups
too. The spare report gives, for each region, the distance from its logic
cells to the first, second and fourth nearest group. In the register file the
fourth group lies about 120 µm away at the median (run r25), so the wires of
an 8-bit register fix are longer than those of a one-gate fix.

Timing of a fix
~~~~~~~~~~~~~~~

One spare stage with 100 µm of wire at each end takes about 0.3 to 0.5 ns at
the slow corner (an ``a21oi_1`` into 39 fF takes about 0.45 ns, an ``inv_1``
about 0.24 ns). The register file holds paths with about 1.2 ns of setup
slack at the slow corner (its counters, in the flow's final timing of run
r25), so a fix on them can take at most two spare stages. A new flop must meet hold against
its clock's spread and uncertainty, with the group's delay cells where the
path is short.

Placement
~~~~~~~~~

The placement stage places the groups before global placement. Each starts
at its planned centre and takes the nearest free place, in steps of a row and
of ten sites, that keeps clear of macros, their halos, hard blockages, the
chain B fences and other groups. Every spare is fixed, so no later stage moves
it, and the logic places around it. Every spare but the flops is also
``dont_touch``, so no repair resizes, buffers or removes it. The flops are
left free, because the tree builder stops on a ``dont_touch`` flop, and with
their pins tied no repair has reason to touch them. The route stage's diode
spacing and antenna resizing and the ECO stage's trunk resizing pass over
fixed and ``dont_touch`` cells. The ties are wired after the placement stage's
tie repair, which would otherwise replace a group's ties by one tie next to
each input.

``make spare-report`` reads the final DEF against the plan. It reports the
groups by region and the cells by type, checks that each spare's inputs are on
its own group's ties (at most 8 each) or open where the plan says so, its
outputs unloaded, its flop pins as planned, its padding free and its place
fixed, gives the farthest logic cell from a complete group and the groups
within reach of each clock's leaves, with a picture of the spares over the
layout. CI runs it on the placed layout, where the clock check cannot run
before the tree is built and is reported as not run, and ``make spare-probe``
shows it failing on a copy of that layout with one spare removed and one spare
input left floating.

A change in metal alone uses the spares through the metal-only flow of the
section "Engineering changes".

Timing budgets
--------------

All budgets are at the slow corner (1.08 V, 125 °C).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Path
     - Budget
   * - Macro read
     - 5.39 ns clock to data out at the largest slew and load of the kit's
       table. With the 5% derate, the flop's setup, the clock skew and 0.22 ns
       uncertainty it leaves about 0.8 ns for the wire, so the read-data flops
       sit within 30 µm of the pins.
   * - Accumulate write
     - Read-data flop, 16-bit add, saturate and select into ``DIN``. The
       macro's setup is negative, and about 5 ns is free.
   * - Macro input hold
     - Up to 1.0 ns at slow and 0.35 ns at fast. Each macro input driven from
       a flop (address, enables and data) gets delay cells, and the channel
       must hold them.
   * - Lane tree stage
     - About four compressor levels (two XORs each, about 0.9 ns a level).
       The first stage has four behind the rotating code bus, which takes up to
       about 2.2 ns from the code flops' clock, and the third has three, with
       the final adder in a cycle of its own.
   * - Lane stage gate enable
     - A valid bit from a ``u_track`` flop to the latch of up to 16 gates in
       the lanes, up to about 1.5 mm away, in the whole cycle less the gate's
       setup (up to 0.37 ns)
   * - Bank read address
     - ``read_tag`` from a ``u_track`` flop to the macros' port B address up
       to about 1.25 mm away, through the read select and the pins' delay
       cells, in the cycle less 0.22 ns and the 0.15 ns macro clock lead
   * - Chain A in
     - 8.012 - 3.2 - 0.25 = 4.56 ns to the first flop
   * - Chain B
     - 8.012 - 3.6 - 0.25 = 4.16 ns in and out, and 8.012 - 0.25 = 7.76 ns for
       the 1.8 mm between stages
   * - Event out
     - 7.142 - 3.7 - 0.22 = 3.22 ns from the event flops to the pin
   * - Register port
     - 15.625 - 8.6 - 0.5 = 6.525 ns, about 6.5 ns each way

Engineering changes
-------------------

A late change comes in one of two kinds. Once the base layers are taped out, a
fix is made in metal alone, from the spare cells of the section "Spare cells".
Before that, a change can add cells, and it is made on the routed database of
the released layout, so that the released cells, pins, outline and clock tree
stay where they are and only the change is placed and routed around them.
Release 1.3 was made the second way, on release 1.2.

The flow of the second kind takes the released commit, the SHA-256 of its final
DEF and the change to ``rtl/``, ``tb/``, ``model/`` and ``tests/`` as a patch::

    make eco-signoff ECO_BASE_COMMIT=C ECO_BASE_DEF_SHA256=S ECO_PATCH=FILE

The steps are:

1. Base. ``make eco-base`` extracts the released commit into ``build/eco/base``
   and builds its final layout there with its own make and 8 threads. The build
   stops unless the final DEF has the given SHA-256, and it fails with a message
   if the checkout does not hold that commit.
2. Sources. ``make eco-source`` takes the base commit's own sources, applies
   the patch to them in ``build/eco/source`` and writes a ``design.json`` that
   names the copies.
3. Synthesis of the patched RTL with the release's synthesis script and
   constraints. Its netlist is the sign-off's synthesized netlist.
4. Patch. ``scripts/eco_patch.py`` pairs the new netlist's gates with the
   base's synthesized netlist, starting from the registers, ports and macro
   pins, which keep their names. A new gate is paired with an old one of the
   same function whose inputs are paired. The unpaired gates in the fan-in
   cones of the new registers, and of the registers whose data input is
   unpaired, form the patch. It is written as a layout script that creates
   those cells, connects them to the nets that the paired cells drive in the
   routed database, and moves each changed register's data pin. Old gates left
   without a load are then removed, with the repair buffers that fed only them.
5. Placement. Fillers are removed and every base cell is locked. Each new cell
   starts at the mean position of the cells that it connects to, and the
   detailed placer legalizes it, with the yield rules' padding, in free sites.
6. Clock and scan. A new clock gate must not add its own delay to the tree's,
   so its clock pin joins the net of its root's tree whose arrival, plus the
   delay from a gate's clock pin to its flops, is closest to the mean arrival
   of the root's flops. New flops join ungated leaf nets near them that drive
   fewer than 8 sinks. Each new gate drives its flops through one leaf buffer
   for each group of 8 flops by position, and the net from the gate to them is
   a clock trunk, with the trunk rule and Metal4 and Metal5 guides. Other new
   pins join the nearest net of their driver's buffer tree that has room. New
   flops are scan flops. Each goes into a link between two ``clk_core``
   flops, none of them a synchronizer stage, taking the shortest chain among
   the links that add least wire, and the chain report is written again. A
   change with new flops in another domain needs that step extended first.
7. Routing. The changed nets lose their wires and are routed again by the
   incremental global router and the detailed router, with the trunk guides
   and the reserved-track obstructions, and antennas are repaired as in the
   route stage. The ECO stage then runs on the result: hold repair on the
   extracted parasitics of both corners in both modes, and the trunk layer and
   spacing checks with their reroutes. Fillers, the GDS and the views follow
   as in the finish and views steps.

The change's sign-off configuration ``signoff/messina_pac_eco.toml`` has the
release's limits, the patched design, and a ``[frozen]`` table whose start is
the base's final DEF. It keeps the ports, pins, pin order, outline, placement
and clock tree. Its exceptions name each removed cell and each sink added to
the base's clock tree, with the reason, and ``make eco-exceptions`` writes them
from the change stage's report. ``make eco-signoff`` checks that they are
those of the change just built before it signs off. The sign-off's equivalence
check against the patched RTL's synthesis and its check against the patched RTL
prove the patch. A change of this kind is a new layout, so once it is released
its patch is folded into the sources, and they hold the design that ships. A
change in metal alone is not folded in. Its release stands on the base layers
of the release before it, which only the unchanged sources rebuild, so its
patch stays in ``eco/`` until the next new layout takes it into the sources.

Changes in metal alone
~~~~~~~~~~~~~~~~~~~~~~

A change in metal alone starts from the released final database and a change
file, a short Tcl script that maps the RTL change onto spares by hand. The
checkout's sources, flow and make build the released layout, and the change's
RTL, bench, model and four-state check are a patch in ``eco/`` that make
applies to a copy of the released commit's own sources. Releases 1.5 and 1.6
are such changes on release 1.4, and ``make signoff`` runs these steps for
release 1.6:

1. Base. ``make metal-base`` builds release 1.4's final layout and views in
   ``build/messina_pac`` and stops unless the final DEF has release 1.4's
   SHA-256.
2. Sources. ``make metal-source`` extracts ``rtl/``, ``tb/``, ``model/`` and
   ``tests/`` of release 1.4's commit into ``build/metal/source``, applies
   ``eco/release_1_5.patch`` and then ``eco/release_1_6.patch``, and writes a
   ``design.json`` that names the copies. It fails if the checkout does not
   hold that commit.
3. Synthesis of the patched RTL, whose netlist the equivalence check compares
   with the changed layout.
4. Change. ``flow/metal_change.tcl`` opens release 1.4's final database and
   sources ``eco/release_1_6.tcl``, the change file, which sources release
   1.5's ``eco/release_1_5.tcl`` first. The finish stage and the views follow
   in ``build/metal/messina_pac``.
5. Sign-off of the changed layout with every group, the patched bench and
   model, and the project's own checks, followed by the spare report with the
   change's list of used spares and the change report.

The change file has these commands:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Command
     - Effect
   * - ``spare MASTER TARGET``
     - Takes the free spare of ``MASTER`` in the complete group nearest to
       ``TARGET``, an instance or a point ``{x y}`` in µm, and returns its
       name. A spare is free while its inputs are on its group's tie nets
       (the diode's pin on none) and its outputs drive nothing.
   * - ``spare_connect SPARE PIN NET``
     - Moves an input of a taken spare from its tie net, or its open output,
       to ``NET``
   * - ``pin_move INSTANCE PIN NET``
     - Moves a pin of a placed cell to ``NET``
   * - ``pin_net INSTANCE PIN``
     - Returns the net of a pin
   * - ``new_net NAME``
     - Makes an empty net, for a spare's output
   * - ``tap NET TARGET``
     - Returns the net of ``NET``'s buffer tree that has room for one more
       input and is nearest to ``TARGET``, preferring nets whose wire lies
       on Metal1 to Metal3
   * - ``spare_flop_clock SPARE DOMAIN``
     - Joins the flop's clock pin to the nearest ungated leaf net of the
       clock ``DOMAIN`` with fewer than 8 sinks at which its clock arrival
       lies within the spread of the domain's flops at the slow corner, on
       the placement estimate (design review, finding J2). Only leaves within
       the spares' reach of 100 µm are tried, nearest first.
   * - ``spare_flop_reset SPARE DOMAIN``
     - Joins the reset pin to the nearest net with room of the reset tree
       that serves most of the domain's flops
   * - ``spare_flop_scan SPARE DOMAIN``
     - Joins the scan enable to the nearest net of ``scan_en``'s tree with
       room, and puts the flop into the link between two of the domain's
       flops, none of them a synchronizer stage, that adds the least wire.
       The link's net must lie on Metal1 to Metal3. The flop's output must
       already be on its net. The chain report is written again with the
       flop in it.
   * - ``spare_flop SPARE DOMAIN``
     - The three above in turn

Each rewiring lifts ``dont_touch`` from the cell and both nets and sets it again
afterwards. An input never joins a net that already has 8 loads, the library's
fanout limit. A net that loses a pin is routed again whole, so its wire must
lie on Metal1 to Metal5. A net that only gains a pin keeps its wire, and the
router goes on from it to the new pin. New nets, and touched nets whose wire
lies on Metal1 to Metal3, are held to Metal2 and Metal3 by the router's
per-net layer setting. The trunks keep their rule, layers and guides, the
reserved-track obstructions stay, and fill stays where it is.

The flow fails if no complete group has a free spare of the master asked for,
if any cell is added, removed, resized or moved or a filler changes, if a
touched net has no driver or two, and on any router violation or antenna. It
fails a used spare flop whose clock, reset, scan enable or scan input is still
on a tie, and one whose clock is on a gated leaf or on a leaf of more than 8
sinks. It never adds a diode, since that is a base-layer change. A new net that
breaks the antenna ratio takes the group's ``sg13g2_antennanp`` through
``spare_connect`` instead. Hold is met with the groups' delay cells, which the
change file puts into a path, never with a new cell. ``make metal-change-probe``
shows the flow failing on a master that no group holds, on a change file that
makes a cell, on a spare flop left on its ties, and on a spare flop whose clock
joins a gated leaf or a leaf with 8 sinks.

The change's sign-off configuration ``signoff/messina_pac_metal.toml`` has the
release's limits and goals, the patched design, and the goals of 0 cells added,
removed, resized and moved. Its ``[frozen]`` table keeps release 1.4's base
layers, ports, pins, pin order and outline, and the layers that the change must
not touch (see the section "Release 1.5" below). Every group runs, with the
patched bench and model, so the bench, coverage, mutants and gate-level
simulation judge the changed function.

Release 1.5
~~~~~~~~~~~

Release 1.5 adds ``STATUS.EVENT_NEW`` and raises ``ID``'s revision to 0x03 in
metal alone on release 1.4. Its patch is ``eco/release_1_5.patch`` and its
change file ``eco/release_1_5.tcl``, which takes 11 spares from three groups:

- the flag: a scan flop, two inverters, a NAND2 and an A21OI of ``spare_g47``
  beside ``overrun_flag``. The flop's D is ``event_raise | (flag & !(write &
  is_status & cmd_wdata[5]))``, from the event time gate's enable (``event_raise``),
  the other flags' decode of a ``STATUS`` write and a buffered copy of
  ``cmd_wdata[5]``. ``spare_flop`` puts its clock on the ungated leaf
  ``clknet_leaf_172_clk_core`` 86 µm away, its reset on the core's reset tree
  and the flop into chain 3.
- ``STATUS`` bit 5: the NAND3 that ends the reply word's bit 5 keeps its
  inputs. An inverter and a NAND2 of ``spare_g83`` merge its output with a NAND3
  of ``read_select[2]``, the flag and the register-read qualifier
  ``!(cmd_we | cir_req)``, and the reply flop's D moves to the NAND2. Taking
  the NAND3's inputs into a NAND4 instead would have routed again three nets of
  up to 800 µm that run from the banks on Metal4.
- ``ID`` bit 8: the same merge on bit 8 with a NAND2 of ``read_select[0]`` and
  the qualifier, from ``spare_g83`` and ``spare_g58``.

We first held the change to Metal1 to Metal3, so that only five masks would be
made again. That does not work. The router routes again every net with wire
above its top layer, 8,774 nets in a trial. The leaves of the clock tree near
the register file run on Metal4 and Metal5, so the spare flop's clock must
join a net with wire there, and a net held to lower layers loses its upper
wire when the global router reroutes it. The change therefore lets nets that
only gain a pin keep their wire, holds new nets and nets already below Metal4
to Metal2 and Metal3, and lets the router extend the others on any signal layer.
The router also moves a few neighbouring wires to make way. Metal1 to Metal5
and Via1 to Via4 are new masks, and the sign-off keeps TopVia1, TopMetal1,
TopVia2 and TopMetal2, the power grid's top layers, with the base layers.

Run r29 gave these figures (``make metal-report``). No cell was added,
removed, resized or moved, and no filler changed. The change touched 30 nets
and the router moved 8 more. It added 2,696.5 µm of wire (821.7 µm on Metal2,
1,285.9 µm on Metal3, 189.4 µm on Metal4 and 394.1 µm on Metal5) and removed
513.4 µm. Over the 145 endpoints of paths through the touched nets, reply bit 8
lost most setup slack at the slow corner (2.133 to 1.216 ns), the event time
gate's enable went from 1.310 to 1.104 ns, and no hold slack fell by more than
0.056 ns. The flag's flop has 0.135 ns of hold at its scan input at the fast
corner. After the change 2,748 spares are left, 177 of them flops, and 86 of the
89 groups are untouched.

.. image:: images/metal_change.png
   :width: 600
   :alt: Release 1.5's spares and new wires over release 1.4's layout

Release 1.6
~~~~~~~~~~~

Release 1.6 is release 1.5's change and one more, in metal alone on release
1.4. The sequencer's edge detector (``u_seq.adc_reset_prev``) and its
input-loss gate read the FIFO's synchronized ``rst_adc_n`` level, which also
feeds the pop. ``eco/release_1_6.tcl`` sources release 1.5's change file, takes
the scan flop ``spare_g05_sdfrbpq_1_0`` 54.7 µm from the edge detector, puts the
level on its D, and moves the edge detector's D and the gate's input to its
output ``u_fifo.adc_ready_held``, the register that ``rtl/sample_fifo.sv`` adds
(section "Resets"). ``spare_flop`` puts its clock on the ungated leaf
``clknet_leaf_153_clk_core`` 25.1 µm away, its reset on the core's reset tree,
and the flop into chain 3 after ``u_seq.lane_tag[10]``. ``eco/release_1_6.patch``
carries the RTL change and the testbench's sweep of ``rst_adc_n`` across a
window's last beat onto release 1.5's sources.

Run r40 gave these figures (``make metal-report``). No cell was added, removed,
resized or moved, and no filler changed. The two changes use 12 spares and
touch 38 nets, and the router moved 8 more. Against release 1.4 they add
3,808.4 µm of wire and remove 1,324.0 µm. Of the 212 endpoints of paths through
the touched nets, the mend's own have at least 0.152 ns of hold at the fast
corner (the edge detector's D 0.213 ns, the new flop's D 0.398 ns), and none
of the 212 has less than +1.083 ns of setup at slow. After the change 2,747
spares are left.

Release 1.3 was the last change made with the flow that adds cells. Its patch
added ``EVENT_TIME`` on release 1.2 (commit d140939, final DEF
``f2429fe339c1f68a...``), and run r23 gave these figures. The patch held 101 registers (98 flops and 3 clock gates)
and 228 gates of the new synthesis, and it moved the data pins of the 32
reply-word registers. Sweeping removed 233 cells of release 1.2, its old
reply-word multiplexer with the repair buffers that served it. The sign-off
counted 901 cells added, 233 removed, none resized or moved, and 2,253 nets
routed again. At that time the new gates joined leaf nets, so the 96 flops
behind them were clocked up to 1.1 ns after the tree's mean at the slow corner,
and the ECO stage added about 300 hold cells to the change. Step 6 now taps
each new gate higher in the tree for that reason (design review, finding J2).
The picture shows release 1.3's change over release 1.2's layout: the new
registers beside ``u_regfile`` at the north edge, the new multiplexer's gates
spread between the registers that it reads, and the buffers that the repairs
added.

.. image:: images/change.png
   :width: 600
   :alt: Cells that release 1.3's change added and removed, over release 1.2's layout

The derivative messina_pac_w32
------------------------------

The derivative ``messina_pac_w32`` is the same design with four two-port 256x32
macros (``RM_IHPSG13_2P_256x32_c2_bm_bist``, 702.83 x 136.97 µm) in place of
the eight 256x16. Each bank keeps a lag's I sum in the low half of a word and
its Q sum in the high half, so it still reads one lag and writes one lag in
every accept. Its function, ports, registers, ``ID``, latency and throughput
are release 1.6's, and the one testbench serves both blocks. It is a level of
its own, with its own limits (``signoff/messina_pac_w32.limits.toml``: power
at most 54.5 mW and die area at most 2,235,000 µm², the rest as for the
eight-macro block), outline, layout and hand-off views.

Note that the derivative departs from the customer's specification, whose
sections Scope and Function name eight 256x16 macros, a pair for each bank. The
eight-macro block stays the one that meets those sections (design review,
finding W1).

Memory organization
~~~~~~~~~~~~~~~~~~~

``acc_bank`` reaches its macros through ``acc_memory``, which has one file for
each organization. The block's design file chooses it, since the testbench
instantiates ``messina_pac`` and sets no parameter, and the top module and its
ports are the same in both.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Block
     - Design file
     - Store of a bank
     - Macros
   * - Eight-macro block
     - ``design.json``
     - ``rtl/memory_2x16/acc_memory.sv``
     - ``u_sram_i`` and ``u_sram_q``, two ``sram_2p_256x16``
   * - Derivative
     - ``design_w32.json``
     - ``rtl/memory_1x32/acc_memory.sv``
     - ``u_sram``, one ``sram_2p_256x32``

The 256x32 wrapper ties the write mask to all ones, the BIST pins low and
``A_DLY`` and ``B_DLY`` high, as the 256x16 wrapper does. Port A writes the
word ``{Q, I}`` of the lane result's lag and port B reads ``{Q, I}`` for the
accumulate and the CIR. I and Q of a lag are always written together, so no
mask is needed. A lag where only one half saturates writes that half as the
clamp and the other as its sum. Everything after the macro (the read-data
registers, the add and saturate, the clear-select, the readout half and the
window swap) is the eight-macro block's logic. The macro's data pins keep I
(bits 15 to 0) in its west half and Q in its east half, with the address,
clocks and enables between them.

Release 1.6's patches are folded into ``rtl/``, ``tb/``, ``model/`` and the own
tests, because the derivative is a new layout. ``make fold-proof`` proves the
netlist of the eight-macro RTL equal to release 1.6's RTL, which is release
1.4's with ``eco/release_1_5.patch`` and ``eco/release_1_6.patch`` applied.
Release 1.6's own build still takes release 1.4's sources from commit 1908db9
with the patches.

Floorplan
~~~~~~~~~

The strip stays at the south edge, in two rows of two macros facing across one
channel. Banks 0 and 1 sit in the south row, mirrored with their pins up, and
banks 2 and 3 in the north row with their pins down. Each bank's logic fills
the half of the channel at its own pins. Three gaps, at the west edge, in the
middle and at the east edge, carry the lane-to-bank buses, the readout buses
and the clock into the channel, and a 40 µm corridor in each gap beside the
channel is kept free of cells. The lanes stand over their banks' columns,
lanes 0 and 2 over the west column and lanes 1 and 3 over the east, so from
west to east the lane slots hold lanes 0, 2, 1 and 3.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Size
     - Eight-macro block
     - Derivative
   * - Macro
     - 419.95 x 136.97 µm
     - 702.83 x 136.97 µm
   * - Macro area
     - 8 x 57,520 = 460,160 µm²
     - 4 x 96,267 = 385,066 µm²
   * - Macros a row, rows
     - 4, 2
     - 2, 2
   * - Channel rows
     - 18, one bank a column
     - 22, 11 for each bank
   * - Channel between the pin edges
     - 88.49 µm
     - 103.61 µm
   * - Gaps
     - three between columns, 82.47 µm each
     - 156.00 µm (west edge), 155.30 µm (middle), 156.00 µm (east edge)
   * - Strip height
     - 362.43 µm
     - 377.55 µm
   * - Lane region above the strip and its halo
     - 815.8 µm
     - 766.7 µm
   * - Narrowest core for the strip
     - 1,800 µm (4 x 419.95 + 3 x 40)
     - 1,526 µm (2 x 702.83 + 3 x 40)

Run r31 weighed this arrangement (A) against one with the macros flush with the
core's edges and a single middle gap of 467 µm (B), through the clock tree.
A's lane-to-bank wire was 16.6 mm against 22.3 mm, because the outer lanes drop
through their own edge gaps, and it kept more setup out of the macros' read
data (+1.096 against +1.037 ns) and into their write pins (+1.623 against
+1.424 ns). Both needed about 85 hold cells on the 208 macro inputs, and
neither left notable congestion in the gaps.

The spare plan is release 1.4's in the derivative's strip (``flow/spare_plan_w32.tcl``).
Each half of the channel has four groups along its macro, each gap has a
group below, beside and above the channel, and the field's lattice has a pitch
of 187.29 µm, which divides the core's width so that its odd rows end on both
edges. That gives 96 groups. The first layout used a pitch of 192.72 µm, as in
the eight-macro block, and left a search cell at the east edge 161.5 µm from a
complete group.

Outline
~~~~~~~

The outline is counted as the eight-macro block's is and was fixed at the
derivative's RTL freeze, from its own netlist.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - Size
     - Derivation
     - Value
   * - Cells as placed, scan flops in, padding out
     - synthesis of ``design_w32.json``
     - 748,164 µm²
   * - Macros
     - 4 x 702.83 x 136.97 µm
     - 385,067 µm²
   * - Core
     - (748,164 + 385,067) µm² / 0.52, in rows and sites
     - 1,872.96 x 1,164.24 µm
   * - Starting utilization
     - 1,133,231 / 2,180,575 µm²
     - 51.97%
   * - Die
     - core plus 0.96 µm west and east and 3.78 µm south and north, 1.6:1
     - 1,874.88 x 1,171.80 µm
   * - Die area
     - limit 2,235,000 µm²
     - 2,196,955 µm²

The die stays under the limit while the cells as placed take at most about
764,000 µm², 2% above the frozen netlist. The spares (96 groups) are placed
inside the outline and are not counted in the starting utilization.

Results
~~~~~~~

Run r40 signed off release 2.2's new layout of the derivative with every own
check passing. Its figures beside release 1.6's, from the same run, are:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Eight-macro block
     - Derivative
   * - Workload power, typical corner
     - 53.06 mW
     - 53.41 mW
   * - SRAM macros' power
     - 4.77 mW
     - 4.51 mW
   * - Power with the glitch estimate
     - 61.08 mW
     - 61.37 mW
   * - Setup slack at slow, hold slack at fast
     - +1.133 ns, +0.133 ns
     - +1.002 ns, +0.140 ns
   * - Read data out of the macros at slow
     - +1.277 ns (run r32)
     - +1.055 ns
   * - Macro inputs, hold at fast
     - +0.142 ns (run r32)
     - +0.140 ns
   * - SRAM clock lead at slow
     - 0.148 to 0.251 ns (run r32)
     - 0.190 to 0.233 ns
   * - Die area
     - 2,326,171 µm²
     - 2,196,984 µm²
   * - Utilization at the floorplan, final
     - 52.39%, 58.09%
     - 52.02%, 58.40%
   * - Static IR drop
     - 0.18%
     - 0.19%

The macros' power fell by 0.26 mW, less than the 0.4 mW that the energies per
access promise, and the rest of the block took 0.61 mW more, so the workload's
power rose by 0.35 mW but stays within the derivative's 54.5 mW. The read path
lost 0.22 ns to the 256x32's longer clock to output, and the flow's clock lead
was kept, because the path still has over 1 ns at the slow corner. The macro
figures come from the hand-off views (``make macro-paths``); the eight-macro
block's were last measured so in run r32.

The speed grade messina_pac_f166
--------------------------------

The speed grade ``messina_pac_f166`` is the eight-macro block with clk_core at
166.4 MHz (6.0096 ns), the chip's 499.2 MHz clock divided by three, so that the
chip needs no separate 140 MHz source. It is a level of its own with its own
limits (``signoff/messina_pac_f166.limits.toml``), design file
(``design_f166.json``), flow settings (``flow/messina_pac_f166.tcl``) and build
folder (``build/messina_pac_f166``). Its released layout is release 2.1's with a
change in metal alone, built in ``build/speed/messina_pac_f166`` (section "The
input loss in metal alone" below).

What does not change: the RTL (the folded sources with ``acc_memory`` of
``rtl/memory_2x16/``), function, ports, registers, ``ID`` 0x50AC0303, latency
in core cycles, the macros, clk_adc and clk_reg with their periods, every
uncertainty, the port budgets, scan shift at 25 MHz, the hold margin of 50 ps,
the outline (die 1929.12 x 1205.82 µm), the pins and their order, the power
grid, the macros' places, the yield rules, full scan with lockup latches and
eight balanced chains, clock gating and the spare plan of release 1.4. The
block still treats clk_core as asynchronous to the other two clocks. The one
testbench judges all three blocks; it takes the core period from
``+period_ns``, which every run of the speed grade's design file passes.

What changes: clk_core's period, every bound that counts one core period, and
the layout, which release 2.1 laid out anew from the folded sources at the new
period.

Constraints
~~~~~~~~~~~

The constraints hold no core period of their own. ``constraints/core_period.sdc``
reads it from ``CLK_CORE_PERIOD``, which the make flow takes from the level's
design file and the sign-off from the level's mode variables, and stops where
it is not set. The functional clock, the crossing bounds of the FIFO's Gray
pointers and of the register handshake (``constraints/crossings.sdc``) and the
reset bounds (``constraints/common.sdc``) all use it. At 6.0096 ns two values
of a pointer that steps on edges 6.01 ns apart can no longer both be in flight
within the bound (design review, finding V4). The eight-macro block and the
derivative read 7.142 ns, and their constraints as the timer reads them are the
same as before, line for line (``write_sdc`` of the three modes compared).

Macro clock lead
~~~~~~~~~~~~~~~~

The macros' read path (``B_DOUT`` to the read-data flops ``stored_i`` and
``stored_q``) and the accumulate's write path (read-data flop, add, saturate,
clear-select, into ``A_DIN``) share the macros' clock. A lead ``L`` of the
macro clock pins on the flops moves slack from the write side to the read
side, ns for ns. The accumulate stays one cycle, as the requirements fix it.

At the slow corner the macro's clock to output is 5.07 ns, 5.38 ns with the
5% late derate and its load. With the uncertainty of 0.22 ns and the flop's
setup of 0.32 ns, the read path needs ``L`` of at least about
5.38 + 0.22 + 0.32 - 6.01 = -0.09 ns, less what the common clock path
returns, before wire. The placement trial at the new period (run r34) measured
the two sides with ``make macro-paths`` at each stage:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage (slow corner)
     - Read data
     - Macro inputs
     - Lead
   * - Placement, ideal clocks
     - +0.110 ns
     - +1.379 ns
     - none
   * - Clock tree, lead 0.15 ns planned
     - -0.086 ns
     - +0.918 ns
     - 0.171 ns (bank 3: 0.00 ns)
   * - Clock tree, lead 0.45 ns planned
     - +0.327 ns
     - +0.726 ns
     - 0.536 ns
   * - Clock tree, lead 0.30 ns, as built
     - +0.208 ns
     - +0.787 ns
     - 0.334 ns
   * - Final layout, lead 0.30 ns, hand-off views
     - +0.222 ns
     - +0.304 ns
     - 0.317 ns

With the eight-macro block's lead of 0.15 ns the read side misses, and the tree
left bank 3's pair with no lead at all. The plan took 0.45 ns
(``sram_clock_lead``), which the tree built as 0.45 to 0.58 ns on every macro,
and the two sides kept +0.33 and +0.73 ns at the clock tree stage. That lead cost
power, as the section "Closure" explains, and the layout leads by 0.30 ns. The
lead helps hold into the macro inputs too, which keep +0.144 ns at the fast
corner on the final layout.

Timing-driven placement already puts the read-data flops in the channel along
their macros' pin edges, at y = 151 to 155 µm over the I macros' pins and 208 to
215 µm under the Q macros', each bank's flops within its macro's width. So the
flow adds no placement constraint for them or for the bank's adders.

Rotating code
~~~~~~~~~~~~~

The rotating code's bus into the 632 first-stage flops of the eight trees is
the main risk (design review, finding V1): each code bit drives terms across a
lane region. At placement with ideal clocks the worst such path missed by
0.05 ns before repair, and at the clock tree stage with no code lead it kept
+0.10 ns. The speed grade leads the clock pins of ``u_code``'s 261 flops by
0.20 ns (``code_clock_lead``), which the tree builds as skew as it builds the
macro lead. The code's own inputs (its rotation, from ``u_code``'s own flops,
and its load from the register file) kept more than 1.0 ns with the lead, and
the bus +0.48 ns. The tree cut after level 3, the fallback, would add about
288 flops and 3 mW, which the glitch goal cannot take, and is not planned.

RTL
~~~

No RTL change is planned. A change would need a report as its reason, would
keep the latency that the testbench and the interface page state, would pass
the testbench's runs at 6.0096 ns and at 7.142 ns as the unchanged design does,
and would live in files that only ``design_f166.json`` lists, so that the
netlists of release 1.5 and of the derivative stay as released (design review,
finding V5).

Power estimate
~~~~~~~~~~~~~~

The core idles on a quarter of its cycles at 166.4 MHz (499.2 against
665.6 Msps) instead of 11%. A register behind a valid bit or an accept gate is
clocked as often per second as before, so the datapath, the rotating code and
the macros cost about the same, and what rises by 19% is what is clocked in
every cycle: the clock tree above the gates, the gates themselves and the
ungated flops. Release 1.5's 53.05 mW (run r29) then gives about 56 mW before
closure, within the limit of 62.7 mW. The glitch increment of about 8.0 mW
follows the accepts and stays, so the goal of 65.35 mW with glitches holds the
sign-off figure to about 57.3 mW (design review, finding V2), and each
closure step is weighed by its power. The larger leads lengthen the tree: the
flops' mean insertion grew from 2.27 to 2.52 ns at the slow corner.

Closure
~~~~~~~

The first layout (run r35) took the leads of the plan, 0.45 ns on the macros
and 0.20 ns on the code, and met timing at every corner in both modes, but its
power with glitches was 65.99 mW, over the goal of 65.35 mW (design review,
finding V6). Its tree above the gates drew 7.26 mW against release 1.5's
5.01 mW, 45% more where the clock alone gives 19%, because the macro lead
deepened the tree by 185 buffers. The layout tool's power at the clock tree
stage of four lead settings (run r34) showed that the code lead costs nothing
and that a macro lead of 0.30 ns builds the same tree as the eight-macro
block's 0.15 ns. The flow therefore leads the macros by 0.30 ns, which keeps the
read path at about the code bus's slack. No RTL change and no tree cut were
needed, and the routed layout needed no change after its ECO stage.

The worst path of each class at the slow corner, from the sign-off's
extraction in run r37, is:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Class
     - Release 1.5 at 7.142 ns
     - Speed grade at 6.0096 ns
   * - Rotating code into a lane's first tree stage
     - +1.133 ns
     - +0.149 ns
   * - Read data from ``B_DOUT`` (``make macro-paths``, hand-off views)
     - +1.277 ns
     - +0.222 ns
   * - Macro inputs, accumulate write (``make macro-paths``, hand-off views)
     - +1.289 ns
     - +0.304 ns

Every other class keeps more: reset recovery +0.92 ns, chain B's input
+2.49 ns on clk_adc and the register port +4.20 ns on clk_reg. The worst hold at the fast corner is +0.119 ns, on chain B's
registers, and +0.130 ns into the macro inputs, which the lead helps.

Note that the hand-off's slow SPEF, which scales typical extraction, puts the
code bus at -0.02 ns, so the chip team should time the block flat with the
sign-off's extraction or with the Liberty views, which hold only the port paths.

Power
~~~~~

The speed grade draws 56.55 mW at sign-off (run r40), 3.49 mW more than release
1.6, and 64.53 mW with the glitch estimate, within the goal of 65.35 mW. ``make
power-compare`` sums the sign-off's power of each instance by group and by what
sets its rate:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Share
     - Release 1.6
     - Speed grade
     - Change
   * - clk_core tree above the gates
     - 5.01 mW
     - 5.64 mW
     - +0.64 mW
   * - clk_core clock gates
     - 1.34 mW
     - 1.62 mW
     - +0.27 mW
   * - Ungated clk_core flops
     - 2.82 mW
     - 3.37 mW
     - +0.55 mW
   * - Clocked in every core cycle
     - 9.17 mW
     - 10.63 mW
     - +1.46 mW
   * - Follows the accepts
     - 43.89 mW
     - 45.92 mW
     - +2.02 mW

The share clocked in every cycle rose by 16%, a little under the clock's 19%,
because the tree above the gates is smaller than the eight-macro block's. The share that
follows the accepts rose by 4.6%, because the same 16,666 beats of the workload
run take 140.76 µs instead of 146.58 µs, so the same energy is spread over less
time. The combinational logic took 1.49 mW more, 1.0 mW of it beyond that
ratio, from the cells that repair sized up at the shorter period. Per accepted
sample the speed grade takes 119.4 pJ against release 1.6's 116.7 pJ, and with
glitches about 136 pJ against 134 pJ.

The input loss in metal alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2's mend of the input loss (section "Resets") needs one more flop. A
new layout of the mended sources met timing (setup +0.227 ns, hold +0.134 ns)
but drew 57.13 mW, and 65.41 mW with the glitch estimate, over the goal of
65.35 mW (run r39). Its 0.59 mW more than release 2.1 lies within the spread
between layouts of one design, and release 2.1's layout met every figure, so the
mend goes onto release 2.1's routed database as a change in metal alone, with
the flow and commands of the section "Changes in metal alone":

1. ``make speed-base`` builds release 2.1's speed grade and its views in a copy
   of its commit f6a2d17 and stops unless the final DEF has release 2.1's
   SHA-256 (``794b971fee4ceb1c...``).
2. The change's sources are the checkout's, which are release 2.1's with the
   mend, so no patch is needed. Synthesis of them gives the netlist that the
   equivalence check compares with the changed layout.
3. ``make speed-change`` opens release 2.1's final database and sources
   ``eco/speed_grade_2_2.tcl``. It takes the scan flop
   ``spare_g05_sdfrbpq_1_0`` 65.0 µm from the sequencer's edge detector, puts
   the synchronized level on its D, and moves the edge detector's D and the
   input-loss gate ``_38175_`` to its output ``u_fifo.adc_ready_held``.
   ``spare_flop`` puts its clock on the ungated leaf ``clknet_leaf_182_clk_core``
   10.0 µm away and the flop into chain 3 after ``u_seq.lane_tag[7]``. The
   finish stage and the views follow in ``build/speed/messina_pac_f166``.
4. ``make signoff-speed-grade`` signs the change off with every group and the
   project's own checks, reports the change against release 2.1 (``make
   speed-report``) and runs the floorplan check on release 2.1's layout.

The sign-off's ``[frozen]`` table keeps release 2.1's base layers, ports, pins,
pin order, outline and the power grid's top layers. Release 2.1's layout kept
release 1.4's ports, pins, pin order, outline and top layers (run r37), so the
speed grade still fits the eight-macro block's place in the chip. The goals
allow no cell added, removed, resized or moved. The change reroutes 8 nets.
Of the 86 endpoints of paths through them, none lost more than 0.067 ns of
setup at the slow corner against release 2.1, and the sequencer's phase flops
are the worst at +1.108 ns. At the fast corner the worst hold among them is
+0.161 ns, and the edge detector's D went from +0.273 to +0.224 ns (run r39).

Results
~~~~~~~

Run r40 built the three blocks of release 2.2 from one commit and signed them
off. The speed grade's figures beside release 1.6's are:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.6
     - Speed grade
   * - clk_core
     - 7.142 ns
     - 6.0096 ns
   * - Setup slack at slow, hold slack at fast
     - +1.133 ns, +0.133 ns
     - +0.149 ns, +0.119 ns
   * - Scan shift, clocked paths at slow and hold at fast
     - +17.56 ns, +0.143 ns
     - +17.53 ns, +0.148 ns
   * - Port-register skew
     - 0.069 ns
     - 0.075 ns
   * - Workload power, with glitches
     - 53.06 mW, 61.08 mW
     - 56.55 mW, 64.53 mW
   * - Energy per accepted sample
     - 116.7 pJ
     - 119.4 pJ
   * - Die, utilization at the floorplan and final
     - 2,326,171 µm², 52.39%, 58.09%
     - 2,326,171 µm², 52.33%, 58.02%
   * - Static IR drop
     - 0.18%
     - 0.18%
   * - Cells placed, spares
     - 49,083, 89 groups, 12 used
     - 49,061, 89 groups, 96.4 µm reach, 1 used
   * - DRC, LVS, yield rules
     - 0, clean, 0
     - 0, clean, 0

The speed grade's sign-off ends open, not passed. The locked testbench's two
resets runs fail its own stimulus check at 6.0096 ns (design review, finding
V7), so the sign-off cannot measure coverage and mutants, and the gate-level
resets runs fail alike. These four checks are rows of ``signoff/pending``. Every
other check of the resets runs passes at 6.0096 ns (``make resets-standin``),
and with the resets runs at 7.142 ns the bench, coverage and mutants of both
memory organizations pass at 6.0096 ns (``make bench-standin``: 100% of lines,
branches, mutants and control mutants).
