Design review
=============

Before design work started, the plan that became *Messina-PAC design
specification* was reviewed by working concrete cases through it step by step:
area and pin counts against the floorplan, budgets across boundaries and
corners, the clock and power plans, and the hazards of the design itself. Each
finding got a fix in the plan and a test or run that covers it. Findings R1 to
R9 came from the first pass, and S1 to S6 from a second pass over the revised
plan. Release 1.1 changed the lanes' storage to cut power, and findings P1 to
P5 come from the same review of that change. F1 and F2 come from a review of
release 1.0 itself, and G1 to G4 from a review of release 1.1. For release 1.2
a plan that gave every lane its own copy of the rotating code was reviewed
first (C1 to C9), and trial layouts then replaced it by the plan that release
1.2 carries, whose review gave T1 to T5. The plan of release 1.3, the event time
stamp and its engineering change on release 1.2's routed layout, was reviewed
before its RTL was written and gave E1 to E12, and a review of release 1.2
gave H1. A review of release 1.3 gave J1 and J2, and the spare cell plan of
release 1.4 was reviewed before its layout by working seven late changes and
hazards through it, which gave K1 to K13. A review of release 1.4 gave L1 to L3,
and the plan of release 1.5, a change in metal alone on release 1.4, was reviewed
before its layout by working its cases through the interface, the specification
and the spare mapping, which gave the M findings. The plan of the derivative
``messina_pac_w32`` (one 256x32 macro a bank, its floorplan candidates and its
outline) was reviewed before its layout against the kit's views of the 256x32
and release 1.4's layout, which gave W1 to W4. A review of release 2.0 gave N1 to
N3. The plan of the speed grade ``messina_pac_f166`` (clk_core at 6.0096 ns) was
reviewed before any work on it, which gave V1 to V5, and the plan as built, with
its constraints, clock leads and flow settings, was reviewed again before its
layout was committed, against the placement trial's reports and the locked
testbench run at the new period, which gave V6 to V11.

The testbench prints a named check for each finding that it covers, in the run
selected by ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The first path was taken as the lowest passing lag. With the first path
       at lag 500 and the peak wrapped round to lag 12, the event reported 12.
     - high
     - A 508-bit pass vector and a backward search from the peak over
       ``FP_SPAN`` lags that wraps past lag 0.
     - Bench run ``search``, check R1 (first path 500 with peak 12, and a
       wrapped late echo)
   * - R2
     - The tree stages were gated on the accept while the valid bit, the lag and
       the macro read ran at fixed latency. At the real clock ratio about half
       the results reached the bank a cycle late and were added into the wrong
       lag.
     - high
     - Only the tap line is gated on the accept. Each later stage loads on the
       valid bit that arrives with its data, and the lag, half and symbol flags
       travel with it.
     - Bench run ``workload``, check R2 (every lag of several windows against
       the model)
   * - R3
     - With a toggle handshake in the bridge, ``rst_core_n`` alone left the two
       sides out of phase. A request could hang, an idle bridge could replay
       the last START, or a new write could be acknowledged and never done.
     - high
     - A four-phase level handshake, request and reply words that are not
       reset, and a clk_reg side that waits for the core's acknowledge to be
       low.
     - Bench run ``resets``, check R3 (each reset in every phase of a transfer)
   * - R4
     - Single mode always used ``THR_MIN``, since every window followed a START,
       so noise alone passed in nearly every window. A CIR read in continuous
       mode could never be made consistent, because 508 reads outlast the
       longest window.
     - medium
     - The noise floor is kept across STOP and START and dropped only after a
       core reset, an input loss or a new code or window length. A whole CIR is
       read in single mode or after a STOP.
     - Bench run ``windows``, check R4
   * - R5
     - The macro strip as first drawn needed a core 1,830 to 1,870 µm wide. The
       outline frozen at ``SAMPLE_W`` = 3 has a core 1,927.20 µm wide.
     - high
     - Outer macro columns flush with the core's edges and gaps of at least
       40 µm, so the strip needs 1,800 µm. Below 0.59 mm² of cells the macros
       go in two columns of four.
     - Floorplan run at the chosen width, and the CI floorplan check of macro
       positions and gaps
   * - R6
     - A 70 µm channel with 20 µm halos left seven rows (11,100 µm²) per bank,
       while the bank logic with its delay cells needs 7,200 to 9,100 µm² and
       must reach 424 Metal2 pins.
     - medium
     - A 90 µm channel with 10 µm halos on the pin edges (18 rows), and delay
       cells budgeted on every macro input, data included.
     - Density and congestion of the channel in the first placement run, and
       hold into the macros at slow and fast in the placement and sign-off
       timing runs
   * - R7
     - The threshold product needs 20 bits and wrapped against 16-bit
       magnitudes, giving false events. At ``SAMPLE_W`` = 5, I = Q = -32,768
       gave a magnitude that wrapped to 0. Windows over 32 symbols overflow at
       4 bits.
     - low
     - Symmetric saturation to ±32,767, a threshold clamped to 65,535, and a
       window length register that accepts only 2 to 32 and flags a refused
       write.
     - Bench run ``search``, check R7 (``THR_SCALE`` = 255 on a large noise
       floor, window lengths 1 and 33); ``make saturation`` for the
       saturation at ``SAMPLE_W`` = 5 (sums ending on ±32,768 and ±32,767, at
       full scale, and turning back from saturation, in I and Q)
   * - R8
     - A reset carried into another domain by asynchronous assertion changed
       the accept in mid-cycle for flops of that domain that stay out of reset,
       such as the accepted-beat counter, the sequencer and clock-gate latches.
     - low
     - A reset reaches another domain only as a synchronized level, applied as
       a synchronous flush. The FIFO stays flushed while either reset is seen.
     - Bench run ``resets``, check R8 (each reset in every cycle of a FIFO
       transfer, from a random start state), and the crossing check on the
       netlist
   * - R9
     - The offered rate is only 499.25 Msps, so a time base that counted the
       fill symbol or the drain pulled a 100 µs run below the goal, to 494.2.
     - low
     - The rate is counted over offered beats only, with the accepted count from
       the core's counter, and the run fails on any lost beat or overrun.
     - Bench run ``workload``, check R9 and the figure ``sample_rate_msps``
   * - S1
     - After ``rst_reg_n`` alone the register side could take a new request
       while the core still waited for a memory cycle to finish the old CIR
       read. The old reply then answered the new request.
     - high
     - The core's busy level crosses to clk_reg through a synchronizer that
       resets to busy, and the port takes no request until busy is low.
     - Bench run ``resets``, check S1
   * - S2
     - The CIR readout half followed the live half by a fixed delay, so it
       could switch before the window's last lags were written, and a read
       could return a partial sum.
     - high
     - The readout half switches on the last-lag flag carried down the pipeline,
       once that write-back is in the macro, in single mode too.
     - Bench run ``windows``, check S2
   * - S3
     - Acquisition counted as stopped while its last window was still in the
       lanes and the search. A code write could corrupt that window, and the
       host could read the previous event.
     - medium
     - ``RUNNING`` stays high, and configuration locked, until the last
       window's write-backs, search, event and noise-floor update are done,
       also after a STOP.
     - Bench run ``windows``, check S3
   * - S4
     - The Metal1 rails run parallel to the Metal5 straps, and one rail in four
       lies under a reserved track, where a stacked via would leave a Metal5
       pad.
     - medium
     - Each rail reaches the straps through short north-south Metal4 pieces in
       its via stack, so pads sit only between reserved tracks.
     - Power grid in the floorplan run, the CI floorplan check, and the yield
       report on the routed database (shapes on reserved tracks)
   * - S5
     - Asserting ``rst_adc_n`` cleared the write pointer, and the core could see
       the new pointer before the reset, pop stale FIFO words and complete a
       window with them.
     - high
     - The synchronized ADC-reset level blocks the pop directly, and the write
       pointer's synchronizer is one flop longer than the level's.
     - Bench run ``resets``, check S5
   * - S6
     - The plan did not say whether acquisition resumes after an input loss.
     - low
     - Acquisition stays running, refills the lanes with 127 beats and starts a
       new window in the same mode.
     - Bench run ``resets``, check S6
   * - P1
     - The power estimate left out the data pins of the 3,048 slot flops, which
       take about 0.02 pJ a move with their clock held low, and the sample bus
       to all of them, about 5 to 6 mW together, and its total was misadded.
       Corrected, it reached 62.5 to 68 mW against the 62.7 mW limit.
     - high
     - The samples reach each group of eight slots through AND gates that are
       open only while the pointer is in the group. The estimate is corrected,
       and the glitch power of both releases is estimated with cell delays.
     - Sign-off power of each release 1.1 run and its breakdown by group
       (run records r12 onward)
   * - P2
     - The CI floorplan check holds 52% starting utilization within 0.5
       points, but release 1.1 adds about 41,000 µm² into the frozen outline,
       which starts it at about 53.6%.
     - medium
     - The outline stays frozen, as the die-area limit holds it. The check
       holds the frozen outline and reports the starting utilization.
     - CI floorplan check, and the die-area goal in each sign-off run
   * - P3
     - The plan did not say that the slot pointer resets. Without a reset it
       stays unknown in a four-state simulation, and so do all 127 enables.
     - low
     - The pointer clears on ``rst_core_n``.
     - Four-state check and every bench run
   * - P4
     - The accept in the slot enables is redundant. Without it the pointed slot
       takes the last sample again in a bubble, and the next accept overwrites
       it before a tree stage samples, so a mutant that drops the term
       survives every run.
     - low
     - The enables are decoded from the pointer alone.
     - Mutant check
   * - P5
     - The tree builder put a buffer under each of 64 small gates in a trial,
       about 12,000 µm² at 508 gates, and each gate-to-buffer net would count
       as a clock trunk on Metal4 and Metal5.
     - low
     - A net that reaches a clock gate counts as a leaf. Slot gates that drove
       their six flops alone, tried in run r12, broke the clock slew limit
       (343 ps against 150 ps) and cost 2.9 mW in the flow's estimate, so each
       slot gate keeps its buffer, and the area and the 508 short trunks are
       counted in the plan.
     - Runs r12 and r13: sign-off clock check, clock report and yield report
   * - F1
     - The README named release 1.0 by a tag, which a clone of the repository
       does not hold, so the claim could not be checked.
     - low
     - Releases are named by their commit in the README and the run records.
     - README and run records r10 onward
   * - F2
     - The worst setup path of release 1.0 (+1.196 ns, slow corner) spent
       1.121 ns in one ``sg13g2_nand2_2`` that drove the register file's read
       multiplexer select from ``cmd_addr[0]``. In the first release 1.1
       layout with every other change, run r14, the same path was again the
       worst, at +0.783 ns.
     - medium
     - The read select is decoded and registered in the command's first cycle,
       while ``cmd_addr`` holds still, and the reply is taken in the second.
     - Run r15: the path before and after, and every bench run's register
       reads
   * - G1
     - Release 1.1's glitch power, from the flow's replay with cell delays, is
       8.5 mW against 3.3 mW in release 1.0, so with glitches counted the cut
       is 16.9% (81.69 to 67.88 mW), not the 20% that the release was for. The
       specification also said that the change lengthened no cone.
     - medium
     - ``scripts/power_with_glitches.py`` adds the glitch increment to the
       sign-off figure, with a goal of 65.35 mW. Trial layouts weighed code
       copies against tree cuts, and release 1.2 moves the first two tree
       registers and shares the lanes' valid bits and tags. The Power section
       says what the code bus adds to the first stage.
     - Run records r17 and r19: ``make power-with-glitches``
   * - G2
     - The fast-corner hold slack fell from +0.108 to +0.044 ns, at bank 0's
       read address from the lane's tag register, and rested on the 0.15 ns
       margin of the repairs, because the global-route estimate gave the
       path's long net 111 fF where extraction finds 63 fF.
     - low
     - The ECO stage extracts both corners and repairs hold once more on the
       extracted parasitics with a margin of 0.08 ns, port nets left out.
     - Run r19: the path before and after, sign-off hold at the fast corner
   * - G3
     - The README listed power under the closed items while the figure with
       glitches missed its goal.
     - low
     - The README lists the power job as open, with its figure, until
       ``power_with_glitches_mw`` meets its goal.
     - README
   * - G4
     - The README named release 1.1 by commit 1d654f9, but a clean checkout of
       that commit fails the record check, because its ``runs/signoff.csv``
       still held release 1.0's figures.
     - low
     - The release commit holds the figures that a ``--record`` run of the
       candidate wrote, and a fresh clone of it is then signed off with
       ``--release``. Release 1.1 is named by adeae80, which holds run r16's
       figures.
     - Runs r20 (release 1.2's hand-off) and r21 (release 1.1 as checked
       out)
   * - C1
     - The plan's power table for a code copy in every lane added up to less
       than its rows, left out the 762 reload multiplexers and priced the
       copies' flops and trees below the specification's own figures. Corrected,
       it reached 60.8 to 65.4 mW with glitches against the 65.35 mW goal.
     - high
     - Trial layouts before any RTL, with the flow's estimates with and
       without glitches. A copy in every lane cost 1.85 mW more than release
       1.1, and the plan was dropped.
     - Run record r17, trials A to C
   * - C2
     - A fourth compressor level ahead of the first register had no glitch
       estimate, while the glitches start in that cone.
     - medium
     - Cuts after levels 3, 4 and 5 were laid out and estimated with glitches.
       The fourth level gave fewer flops whose data pins glitch, and less
       glitch power in all.
     - Run record r17, trials A, B, C, G and J
   * - C3
     - A copy's bit drives the terms of two trees that the placer sets apart,
       so it cannot sit beside all of them.
     - medium
     - Measured in trial A: the bus's buffers went, but the copies' flops and
       their tree leaves cost more.
     - Run record r17, trial A
   * - C4
     - The plan's flop counts for the lanes and the chain lengths were stale.
     - low
     - The specification gives release 1.2's counts from its synthesis.
     - Run r19: synthesis and the scan shift simulation
   * - C5
     - The plan gave no cell count or starting utilization.
     - low
     - The sizing and floorplan sections give them for release 1.2.
     - Run r19: floorplan check
   * - C6
     - The budget row put the final adder into the third stage, which would
       make the lane four cycles long.
     - low
     - The final adder keeps its own cycle, as the RTL has it.
     - Bench run ``workload``
   * - C7
     - Copies could differ by one rotation step after a core reset near a
       clock edge or after a scan test, until the next reload.
     - low
     - No longer applies: release 1.2 keeps one rotating code in ``u_code``.
     -
   * - C8
     - The copies' reload flag was a decode that could pulse across the die.
     - low
     - No longer applies: the reload stays inside ``u_code``.
     -
   * - C9
     - The ports cannot show where the tree is cut, so a mutant that moves a
       cut survives, and the flop saving is checked by nothing.
     - low
     - The specification gives the register widths a tree, and the run record
       compares the synthesized flop count with them.
     - Run r19: synthesis flop count
   * - T1
     - A first stage of four levels behind the code bus was shown to meet setup
       only after the clock tree, with estimated wires. Release 1.1's figures
       proved about +0.05 ns for it.
     - medium
     - The routed and extracted sign-off decides. The fallback is the first
       register after level 3 and the second after level 8.
     - Run r19: setup at the slow corner on the stage-1 registers
   * - T2
     - The trial record was missing, and the step from sharing the valid bits
       and tags was larger than its 180 flops explain.
     - medium
     - Run record r17 gives every trial by stage and the breakdown. The Power
       section says that the step is mostly the flops and their leaves, and
       that the rest is within the spread between trials.
     - Run record r17
   * - T3
     - The Scan, Clock gating and Floorplan sections still described release
       1.1.
     - low
     - Updated from release 1.2's run.
     - Run r19: scan shift simulation and floorplan check
   * - T4
     - The valid bits to 16 lane gates and ``read_tag`` to the far banks' read
       address had no budget.
     - low
     - Two rows in Timing budgets.
     - Run r19: setup and hold at both corners
   * - T5
     - A stage gate enable stuck at 1, in a lane or in ``u_track``, loads a
       value that no later stage takes before it is overwritten, and a cut at
       another level gives the same sums. Such mutants survive, and one stuck
       shared enable would cost about 1.1 mW unseen.
     - low
     - Listed as equivalent at the ports. The flop count is compared with the
       register widths. The clocked fraction of each gate is not checked.
     - Mutant check in run r19
   * - E1
     - Each new clock gate drives its 32 flops through four leaf buffers, so the
       gate's net is a clock trunk. Routed as a plain net, it could land on
       Metal1 to Metal3, and the route stage's antenna cure moves a Metal4 trunk
       on small leaves to lower layers. The yield-rules report would then count
       trunk wire off its layers.
     - high
     - The change stage gives the three nets the trunk rule and Metal4 and
       Metal5 guides, and release 1.2's ECO stage, which runs after it, checks
       every trunk's layers and mends them.
     - Run r23: yield-rules report, trunk wire off its layers
   * - E2
     - Rerouted nets beside the trunks near ``u_regfile`` can come closer than
       the trunk spacing next to a via stack, where the router falls back to the
       default spacing.
     - high
     - Release 1.2's ECO stage runs in full after the change, with its trunk
       spacing measurement and reroutes, and fails on any pair left.
     - Run r23: ECO stage and yield-rules report, trunk spacing misses
   * - E3
     - ``evt_valid`` at the east edge would select between ``window_time`` and
       ``event_time`` for about 65 loads 1.45 mm away, unbuffered, and the
       change had no buffering or setup repair.
     - high
     - ``u_search`` gives the condition that loads the event word
       (``event_raise``), and ``event_time`` loads at the same edge, so the time
       needs no select and ``evt_valid`` gains no load. The change stage buffers
       the nets that the patch loads and repairs its setup paths, with the
       release 1.2 cells held.
     - Run r23: slew, capacitance and fanout checks, setup at both corners,
       hand-off view check on ``evt_*``
   * - E4
     - The plan gave ``time_kept`` no reset, so a time kept before a core reset
       could be returned after it.
     - medium
     - ``time_kept`` clears on ``rst_core_n``.
     - Bench run ``event_time``, check of the kept time after a core reset
   * - E5
     - A new gate or ``time_kept`` joined to a leaf behind a register-group gate
       would be clocked only on writes to that group, and the ``[frozen]``
       exception for the added sink would admit it.
     - medium
     - Clock pins join only leaf nets of their own clock's tree, found from
       the clock port or the read-select gate through buffers alone, and only
       with fewer than 8 sinks.
     - Sign-off gate-level simulation of every bench run on the final netlist
       in run r23
   * - E6
     - All 98 new flops by least wire go into the one or two chains that pass
       ``u_regfile``, and one chain would reach about 955 flops.
     - medium
     - Each flop takes the shortest chain among the links within 100 µm of
       the least added wire. The chains hold 856 to 891 flops, and the Scan
       section gives the lengths.
     - Run r23: scan shift simulation through all eight chains
   * - E7
     - New flops are clocked about 0.1 ns after their leaves at the fast corner,
       so their scan hops miss hold in shift unless it is repaired.
     - medium
     - Release 1.2's ECO stage repairs hold on extracted parasitics in both
       modes at both corners after the change.
     - Run r23: hold in ``shift`` at both corners and ``make scan-timing``
   * - E8
     - After a START in running traffic the first fill beat, and with it every
       ``EVENT_TIME``, could not be predicted from the interface page.
     - medium
     - Rows in "Where requests meet" bound the first fill beat by ``ACCEPTED``
       reads around the START, and state that times in continuous mode differ
       by multiples of 127N.
     - Bench run ``event_time``, formula check against the path's placement
   * - E9
     - With an ``EVENT_TIME`` read that cleared the kept time, a read dropped
       by ``rst_reg_n`` and requested again returned a newer event's time.
     - medium
     - ``EVENT_TIME`` reads have no side effect. The kept time stays until the
       next ``EVENT`` read or a core reset.
     - Bench run ``event_time``, repeated ``EVENT_TIME`` read
   * - E10
     - The source of ``window_end`` was named loosely. Decoded from the
       sequencer's counters it would be high ahead of the last accept and give
       ``T - 1``.
     - low
     - The specification names ``u_seq``'s output register towards the lanes,
       which loads in every cycle and shows the last beat in exactly the next
       cycle.
     - Bench run ``event_time``, formula check with bubbles
   * - E11
     - The interface did not say which kept time a second ``EVENT`` read
       leaves, what a time of 0 after an event means, or how far apart two
       events may be for their difference, and the wrap test's offset never
       ended a window at a count of 0.
     - low
     - Wording fixed on the interface page. The wrap test ends one window at
       a count of exactly 0 and a later one below 127N.
     - ``make event-time-wrap``
   * - E12
     - The base is built from commit d140939, which a checkout without history
       lacks.
     - low
     - None. The change must land on the released layout, so the base is that
       commit's own files, checked by the final DEF's SHA-256, and the target
       says so when the commit is missing.
     - ``make eco-base`` in runs r22 to r24
   * - H1
     - The specification and the interface page said that people had done what
       the design does or what trials found ("we weighed", "we call", "we
       avoid", "we then set", "we count").
     - low
     - Reworded in the design's own terms ("Trial layouts weighed", "that
       cycle is called an accept").
     - Documents of release 1.3
   * - J1
     - ``rtl/``, ``tb/`` and ``model/`` still held release 1.2, and release
       1.3's design existed only as a patch applied to a copy in the build
       folder. A reader of the sources saw the wrong design, and the next
       change would have stacked a patch on a patch.
     - medium
     - The patch is folded into the sources and removed. The change flow
       takes its base commit, the base's SHA-256 and its patch as parameters,
       and takes the base commit's own sources.
     - Bench runs, wrap test and its probe on the folded sources; synthesis
       gives release 1.3's netlist byte for byte; ``make signoff`` in run r25
   * - J2
     - The change's three clock gates hung on leaf nets, so their 96 flops
       were clocked up to 1.1 ns after the tree's mean at the slow corner
       (run r23), and the ECO stage added about 300 hold cells to the change.
     - low
     - Release 1.4 is a new layout, whose tree takes the new flops with the
       rest. For the next change, the change stage taps a new gate on the net
       of the tree whose arrival, plus the gate's own delay to its flops,
       keeps them within the tree's spread.
     - ``make clock-report`` in run r25; release 1.3's change made again with
       the new rule
   * - K1
     - No flow makes a change in metal alone. Every step of the change flow
       adds or resizes cells (new instances and ties, leaf buffers, repair
       buffers, diodes, fill, the ECO stage's hold repair), and no sign-off
       configuration keeps the base layers.
     - high
     - A metal-only flow (``flow/metal_change.tcl``, ``make metal-signoff``)
       takes free spares of the nearest complete groups through a change file,
       lifts ``dont_touch`` from them and their tie nets while it rewires,
       reroutes only the touched nets and fails rather than add a cell. Its
       configuration's ``[frozen]`` table keeps the base layers.
     - Run r28: lane 0's pass condition in the search unit inverted on release
       1.4's database, with 0 cells added, removed, resized or moved. ``make
       metal-change-probe`` (a master that no group holds, a new cell)
   * - K2
     - A group had no delay cell, so hold could not be repaired in metal. A
       ``buf_2`` adds about 0.07 ns at the fast corner, a new ``clk_reg``
       flop needs 0.5 ns of hold uncertainty, and release 1.3's change took
       about three hold cells a register.
     - high
     - Two ``sg13g2_dlygate4sd3_1`` in every group, about 0.3 ns each at the
       fast corner.
     - ``make spare-report`` (cell types) in run r25
   * - K3
     - A spare clock gate alone reaches the 150 ps clock slew limit with about
       12 fF of wire, while the flops of an 8-bit register span four groups.
     - medium
     - The specification has the gate drive its flops through the group's
       ``buf_4``, with the gate-to-buffer net as a clock trunk.
     - Specification, section "Spare cells". No change has used it yet
   * - K4
     - Reach was measured to the nearest group only, while a register fix
       needs the flops of four groups.
     - medium
     - The spare report gives the distance to the first, second and fourth
       nearest group by region, and the specification states it.
     - ``make spare-report`` in run r25 (register file: fourth group at about
       120 µm at the median)
   * - K5
     - The mix did not follow release 1.3's own change, whose 228 gates were
       mostly NAND3, NAND4 and A22OI, which no group held.
     - medium
     - One ``a22oi_1``, one ``nand3_1`` and one ``nand4_1`` in every group
     - ``make spare-report`` (cell types) in run r25
   * - K6
     - The plan did not say where a used flop's reset goes, and no group had a
       logic 1.
     - medium
     - One ``sg13g2_tiehi`` in every group. The specification names the reset
       source for each domain.
     - ``make spare-report`` (unloaded outputs) in run r25
   * - K7
     - Only three groups lay within 100 µm of an ungated ``clk_reg`` leaf with
       room, and the plan gave no figure by domain.
     - medium
     - One more group at the register port, and the specification says which
       groups serve ``clk_reg`` and ``clk_adc``.
     - ``make spare-report`` (regions, and the ``clock_reach`` check with its
       table by clock, which fails when no group reaches a clock's leaves)
   * - K8
     - A new wire longer than about 240 µm below the joining layer breaks the
       antenna ratio at a spare's input, and the flow's cures (diodes, larger
       buffers) change base layers.
     - medium
     - One ``sg13g2_antennanp`` in every group with its pin open, and the
       specification gives the lengths.
     - ``make spare-report`` (open inputs) in run r25
   * - K9
     - The sign-off had not judged a layout with spares: 178 registers that
       the synthesized netlist lacks and about 2,000 open outputs.
     - medium
     - Full sign-off of the release 1.4 layout
     - Run r25
   * - K10
     - The route stage's diode spacing and antenna resizing and the ECO
       stage's trunk resizing could move or resize a spare, and CI checks the
       spares only after placement.
     - low
     - The three loops pass over fixed and ``dont_touch`` cells. ``make
       signoff`` runs the spare report on the final DEF.
     - ``make spare-report`` (fixed, cell types) in run r25
   * - K11
     - The plan listed an off-by-one compare, which needs about 30 cells a lane.
     - low
     - The specification says that it is made by swapping the comparator's
       operands.
     - Specification, section "Spare cells"
   * - K12
     - The plan gave no timing guidance, while the likely regions hold paths
       with about 1 ns of setup slack.
     - low
     - The specification gives the delay of one spare stage with its wires.
     - Specification, section "Spare cells"
   * - K13
     - A change must lift ``dont_touch`` from the spare and its tie net
       before it moves a pin, which the plan did not say.
     - low
     - One sentence in the specification, and the step in the metal-only
       flow of K1
     - Specification, section "Spare cells"
   * - L1
     - The metal-only flow had no command for a spare flop's clock, reset and
       scan pins, so the change that the specification expects first, a
       register in the register file, could not be made with it. Run r28 used
       only an inverter.
     - medium
     - Commands ``spare_flop_clock``, ``spare_flop_reset``,
       ``spare_flop_scan`` and ``spare_flop``. The flow fails a used spare
       flop whose clock, reset, scan enable or scan input is still on a tie,
       and one whose clock joins a gated leaf or a full one.
     - ``make metal-change-probe``; release 1.5's change file and its
       sign-off
   * - L2
     - ``make metal-signoff`` ran only the layout and logic groups, and
       ``metal-source`` took the checkout's sources. A metal-only change had
       never been signed off with its bench, model, mutants, coverage and
       gate-level simulation, and its sources depended on what was checked
       out.
     - medium
     - ``make signoff`` rebuilds release 1.4, checks its SHA-256, takes
       release 1.4's own sources from its commit with the patch, and runs
       every group of the sign-off on the change.
     - Release 1.5's sign-off from a fresh clone
   * - L3
     - The specification said that a released patch is folded into the
       sources. For a change in metal alone that would leave no sources that
       build the base layers that the release stands on.
     - low
     - A metal-only release keeps its patch in ``eco/`` until the next new
       layout.
     - Specification, section "Engineering changes"
   * - M1
     - The first patch changed ``rtl/reg_file.sv`` alone. The model kept
       revision 0x02 and no ``STATUS`` bit 5, and the wrap test and the
       four-state check compared the ID with 0x50AC02. On the patched RTL the
       four-state check failed ("ID read returned 50ac0303, expected
       50ac020w"), so no row of "Where requests meet" on ``EVENT_NEW`` was
       tested and CI could not pass.
     - high
     - The patch in ``eco/`` carries the model (revision 0x03 and the flag),
       the bench's checks of every new row, and the ID of the wrap test and
       the four-state check.
     - Bench run ``event_time`` with its ``EVENT_NEW`` checks, ``make
       event-time-wrap`` and ``make xcheck`` on the patched copy; mutants and
       coverage at 30 of 30, 20 of 20, 100% and 100%
   * - M2
     - The scan shift simulation stopped on release 1.5's netlist, because
       its chain check required every spare flop to keep its clock and scan
       pins on its ties ("spare flop spare_g47_sdfrbpq_1_0: CLK is on
       clknet_leaf_172_clk_core"). Equivalence runs with ``scan_en`` low, so
       nothing else covered chain 3's new link.
     - medium
     - A spare flop that the chain report stitches is checked as a chain
       flop. Every other spare flop keeps the tie check.
     - ``make scan-sim`` on release 1.5's netlist (8 chains, 6,954 flops,
       869 or 870 each)
   * - M3
     - The flag's spares are taken beside ``overrun_flag``, about 490 µm from
       the event time gate whose enable is ``event_raise``. The tap adds
       about 490 µm of wire, much of it on Metal4 and Metal5, and the gate's
       enable loses 0.21 ns of setup slack at the slow corner (1.31 to
       1.10 ns).
     - low
     - Not changed. The enable keeps 1.10 ns, and Metal4 and Metal5 are new
       masks for the clock leaf in any case. Spares between the gate and the
       reply word would shorten the branch in a later change.
     - Change report (wire by net and layer) and the change's path report
       against release 1.4
   * - M4
     - The change's path report listed only endpoints of paths through a used
       spare's output, not the other loads of the tapped nets (the gate enable
       of M3) nor the flops on the joined clock leaf (hold at
       ``code_neg_count[1]``'s scan input falls from 0.19 to 0.17 ns at the
       fast corner).
     - low
     - The report takes the endpoints of every path through a touched net and
       the data inputs of the flops on a touched clock leaf, at both corners,
       each against release 1.4. Nets that the router only moved are judged
       by the sign-off's timing alone.
     - ``make metal-report`` on release 1.5
   * - M5
     - ``spare_flop_clock`` tried every leaf routed on Metal1 to Metal3 before
       any other, however far. In the trial it tried 19 leaves 410 to
       1,479 µm away before the leaf at 86 µm, and one at 507 µm missed the
       spread by only 0.037 ns. Taken, it would have needed about 500 µm of
       clock wire, twice the antenna length of the section "Spare cells".
       ``tap`` orders its nets the same way.
     - low
     - ``spare_flop_clock`` tries only leaves within the spares' reach of
       100 µm, nearest first. ``tap`` is unchanged and stays open: the change
       report shows the length of every tapped net.
     - Release 1.5's change made again with the new order: the same leaf and
       the same routed DEF
   * - W1
     - The customer's specification names eight two-port 256x16 macros as
       placed, a pair for each bank, and the derivative has four 256x32. It
       meets neither sentence of Scope and Function, and the chip carries one
       Messina-PAC.
     - medium
     - None in the design. The derivative is delivered beside the eight-macro
       block, which stays the one that meets Scope and Function, and its
       specification section, the integration notes and the README state the
       departure. Accepting it is the customer's decision.
     - The derivative's specification section and the README's open items
   * - W2
     - The hold budget of the macro inputs was not moved. The 256x32 needs
       0.365 ns of hold at ``A_DIN`` at the fast corner and 0.982 ns at the
       slow one, 0.078 and 0.221 ns more than the 256x16. On release 1.4's
       layout the worst data pin (bank 1, ``A_DIN[14]``, one delay cell,
       +0.150 ns at fast) would read +0.071 ns, under the flow's hold margins.
     - low
     - No budget change. Hold repair works on each pin's own requirement from
       the 256x32's views, with the same 0.15 ns margin in the flow and 0.08 ns
       in the ECO stage, and places the delay cells in the bank's half of the
       channel.
     - Hold cells on the macro inputs at the clock tree stage of both
       candidates (run r31), and the sign-off's hold slack into ``A_DIN`` at
       the fast corner (run r32)
   * - W3
     - Three spare groups a channel, as in release 1.4, under a 702.83 µm
       macro leave a cell 101.6 to 108 µm from the nearest group, over the
       reach of 100 µm.
     - low
     - Four groups in each half of the channel, at one, three, five and seven
       eighths of the macro's width, and in each gap a group below, beside and
       above the channel (72 µm at worst).
     - Spare report on the placed layout in CI and on the final layout
       (run r32)
   * - W4
     - The outline arithmetic of the plan took release 1.2's netlist
       (741,800 µm²) and applied 1.6:1 to the core, which gives a die of
       1.591:1, outside the floorplan check's tolerance of 0.002.
     - low
     - The outline is sized from the derivative's own netlist at its RTL
       freeze, with the die at 1.6:1 as in the eight-macro block: 748,164 µm²
       of cells with scan flops, core 1,872.96 x 1,164.24 µm (51.97%), die
       1,874.88 x 1,171.80 µm.
     - Floorplan check in CI
   * - N1
     - The README of release 2.0 held 28,000 characters, three pictures and a
       results table of eight columns, so the current release's figures were
       hard to find among those of six earlier ones.
     - medium
     - The README is short again. It opens with the design, one layout picture
       and a table of targets against the results of the current release's
       three blocks, and the history of every release moves to the release
       history document.
     - README of release 2.1
   * - N2
     - The hand-off cells of all three blocks are named ``messina_pac``, so a
       chip library can hold only one of them.
     - low
     - None. The chip carries one block and the testbench instantiates
       ``messina_pac``. The item stays open in the README.
     - README's open items
   * - N3
     - A sentence of the derivative's review said that the outline passes the
       die limit only above a cell area, the opposite of what was meant.
     - low
     - The sentence says that the die would exceed its limit above that area.
     - This document
   * - V1
     - The rotating code's bus into the first tree stage kept +1.133 ns at
       7.142 ns on release 1.4's layout, which is +0.001 ns at 6.0096 ns, and
       other layouts would miss by up to 0.19 ns. The fallback, a tree cut
       after level 3, adds about 288 flops and 3 mW.
     - high
     - A placement trial at the new period before the layout, and a clock lead
       of 0.20 ns on ``u_code``'s 261 flops, built by the tree as skew, with
       the code's own inputs checked (over 1.0 ns after the tree). The cut is
       not taken.
     - Run r34 (the bus at +0.10 ns after the tree without the lead, +0.48 ns
       with it), and the sign-off timing of the speed grade, whose worst
       setup path is this bus
   * - V2
     - With release 1.5's glitch increment of 8.0 mW, the goal of 65.35 mW
       with glitches holds the sign-off figure to about 57.3 mW, while the
       plan expected about 56 mW before closure and only reported the glitch
       figure.
     - medium
     - The goal binds for the speed grade, and each closure step is weighed by
       the layout tool's power at the clock tree stage.
     - Power with glitches of the speed grade (runs r35 and r36)
   * - V3
     - The die-area goal alone passes an outline turned on its side, moved or
       reordered pins, or moved TopMetal1 straps.
     - medium
     - ``[frozen]`` keeps ports, pins, pin order, outline and TopVia1 to
       TopMetal2 against release 1.4's layout, which ``make metal-base``
       rebuilds.
     - ``frozen`` in the speed grade's sign-off
   * - V4
     - The crossing bounds of the FIFO's Gray pointers and the register
       handshake, and the reset bounds, were one period of 7.142 ns. At
       6.0096 ns a pointer can step on edges 6.01 ns apart while the bound
       admits 7.142 ns of skew, so two values can be in flight at once.
     - medium
     - Every bound that counts one core period takes the level's period from
       ``constraints/core_period.sdc``, and the other two blocks keep
       7.142 ns with their constraints unchanged as the timer reads them.
     - The speed grade's constraints as the sign-off reads them (every
       crossing and reset bound at 6.0096 ns), and its crossing check
   * - V5
     - A register stage in a lane, the code, the search unit or the register
       file changes the derivative's netlist, which then no longer rebuilds
       to its released layout, and one that adds latency fails the fold
       proof.
     - medium
     - An RTL change of the speed grade would live in files that only its
       design file lists. None was needed. ``make signoff`` checks the final
       DEFs of release 1.5 and of the derivative by their SHA-256.
     - ``make signoff`` with the three blocks, ``make fold-proof``
   * - V6
     - The plan held the power that follows the accepts constant, but the
       sign-off averages power over the whole workload run, which is 4.1%
       shorter at the new clock (140.77 against 146.58 µs for the same
       beats), because the register traffic between the bursts is faster. The
       estimate is then about 57.4 mW against a ceiling of about 57.0 mW.
       The trial's tree was also larger than release 1.5's (1,513 against
       1,328 clock buffers).
     - high
     - The power at the clock tree stage judges the leads. The first layout,
       with a macro lead of 0.45 ns, signed off at 58.12 mW and 65.99 mW with
       glitches. A lead of 0.30 ns builds 1,328 clock buffers, 1.57 mW less at
       the tree stage, and keeps the read path at about the code bus's slack.
     - Run r34 (tree-stage power of four lead settings), run r35 (first
       layout), run r36 (second layout: 56.54 mW, 64.52 mW with glitches)
   * - V7
     - The locked testbench places the rst_core_n release edge 1.0 to 7.012 ns
       into a clk_adc cycle. A clk_adc beat lies on both sides of it only if
       that phase is between 8.012 - T and T ns (T the core period), which
       always holds at 7.142 ns but not at 6.0096 ns, where two of the four
       releases in each resets run fail the testbench's own stimulus check.
       The edge-3 rule is then not tested for those releases at the new
       period.
     - medium
     - The testbench does not change in this release. The two resets runs of
       the speed grade, their gate-level runs, and its coverage and mutants,
       which cannot run while they fail, are pending rows. The stand-in runs
       the bench, coverage and mutants of both memory organizations at
       6.0096 ns with the resets runs at 7.142 ns. A later testbench should
       take the phase between 8.012 - T + 1 and T - 1 ns.
     - ``signoff/pending``, ``make bench-standin`` in CI
   * - V8
     - The specification cited the trial run before its record existed, and
       the trial's stage reports summed slack by clock only, so reset
       recovery and the reset pins' bound were not seen before sign-off.
     - low
     - The trial has a run record with the macro paths at both corners and
       the built leads. The sign-off times the asynchronous group in both
       modes at every corner.
     - Run record r34, the speed grade's sign-off timing
   * - V9
     - The interface page gave clk_core only as 140 MHz and did not mention
       the speed grade, and the CIR wait in core cycles named no clock.
     - low
     - The interface page and the integration notes state the grade's clock
       and what its cycle counts take in time.
     - Interface page, integration notes
   * - V10
     - The comments of the speed grade's flow settings did not match the
       values they justified.
     - low
     - The comments give the measured reason for each lead.
     - ``flow/messina_pac_f166.tcl``
   * - V11
     - The specification's crossing table gave the FIFO read pointer two
       flops, while the RTL and the sign-off configuration use three.
     - low
     - The table and the FIFO's text say three.
     - Crossing check of the sign-off

The review of release 1.5's plan also found these cases sound. A set and a
clear in one cycle leave the flag set, because the spares build
``event_raise | (flag & !(write & is_status & cmd_wdata[5]))``. A read whose
reply is taken at the edge that sets the flag returns 0 with the old event
word, and the next read returns 1. ``RUNNING`` holds through ``window_done``,
which is high in the cycle after ``event_raise``, so no read returns
``RUNNING`` = 0 before that event's flag. The flop's reset comes from the same
reset tree as ``overrun_flag`` (the scan-mode reset multiplexer), and neither
``rst_reg_n`` nor ``rst_adc_n`` reaches it. In release 1.4's netlist ``_04151_``
is ``event_raise``, ``_01954_`` is ``!(write & is_status)``, ``net3819`` is
``!(cmd_we | cir_req)``, and ``_03512_`` and ``_03578_`` are the whole reply
bits 5 and 8. No tapped net has more than 8 loads, and none is an ``evt_*``
port net. On the extracted views the new flop's clock arrives within the
clk_core spread at both corners, and the reply bits keep 1.22 ns (bit 8) and
1.77 ns (bit 5) of setup slack at the slow corner. The hand-off views of
release 1.4 and of the change show the same hold misses at the first scan
input of eight chains, which the views time against a scan input delay of 0
(integration notes, section "Port timing": ``scan_in`` needs up to 0.43 ns of hold at the pins).

The review of the derivative's plan also found these cases sound. When only
one half of a word saturates, that half is written as the clamp and the other
keeps its sum, because both halves are computed apart and the whole word is
written in every accept (at 3 bits no saturation is built, since the sums stay
within 12,192). The read path loses 0.180 ns at every point of the slow table
(5.319 ns clock to output at 0.1 ns slew and 10 fF), so release 1.4's +1.109 ns
becomes about +0.92 ns and the clock lead need not grow. ``A_DIN`` setup gains
0.22 ns, which pays for the longer write-back of a lag whose bank sits across
the channel (about 1,200 µm from lane 2 to bank 2, against 660 µm before). The
CIR read, the priority of port B, the readout half and the window swap are the
same logic on one address. The four-state check sees no unknown control
output, because the first symbol writes without reading. A 154 µm gap gives
about 385 usable vertical tracks on each of Metal2 and Metal4 for at most about
208 wires. The die would exceed its limit only above about 764,750 µm² of
cells, 2% over the frozen netlist.

The review of the speed grade's plan also found these cases sound, on the
placement trial's clock tree stage at the slow corner unless another is named.
The macro's read keeps 6.0096 - 0.22 - 0.32 - 5.38 = +0.09 ns before wire and
lead, and the built lead more than covers the wire. Hold from ``B_DOUT`` at the
fast corner keeps about +1.0 ns, because the fastest clock to output is 1.73 ns
with the early derate and the lead is at most 0.58 ns. The code's own inputs
keep at least +1.01 ns with the code lead. The search unit keeps +0.33 ns
(``scaled_noise``), its four-lag compare +1.33 ns and its pass vector +0.95 ns.
The register file's reply word keeps +0.68 ns, and it crosses to clk_reg at
least two clk_reg periods after it is loaded, far inside its 6.0096 ns bound.
Every clock-gate enable keeps at least +0.70 ns (the event-time gate). The core
idles on 25% of its cycles, and the write side sees a pop at most
4 x 6.0096 + 3 x 8.012 = 48.1 ns after its push, 6 of the FIFO's 8 entries, so
it never finds the FIFO falsely full. The overrun and workload runs pass at
6.0096 ns. rst_adc_n's 32.05 ns span at least five clk_core edges, and the
two-stage reset synchronizers need no change. The event output leaves
6.0096 - 3.7 - 0.22 = 2.09 ns from flop to pin. Scan shift at 25 MHz is
unchanged. Throughput stays 499.25 Msps. Every testbench check that counts in
nanoseconds scales with the core period or uses another clock's, apart from the
release placement of finding V7, and the workload, windows, search,
chain_b_overrun and event_time runs pass at 6.0096 ns.

The first pass also corrected three budgets without a failing case. The macro's
clock to data out reaches 5.39 ns at the corner of its table, not 5.27 ns, which
leaves about 0.8 ns for the wire to the read-data flops. The first lane stage
is limited to three compressor levels because the code bus takes up to 1.5 ns.
Macro input hold reaches 1.0 ns at slow with realistic slews.
