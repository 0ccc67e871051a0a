Schio-FHS design review
=======================

Before design work the plan was reviewed against the requirements alone, by
working concrete cases through it (Schio-FHS plan review). Its findings are
R1 to R13. A second review of the plan, after those fixes, found S1 to S5.
Release 1.1, which lets the frame size change between lists, was reviewed
against the RTL of release 1.0 before its RTL was written. Its rows are F1
onwards. Each row gives the failing case, the fix now in Schio-FHS plan and Schio-FHS
interface, and the testbench run or layout check that covers it. Testbench
runs are named by their plusarg.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Sorter full, 64 carriers on one deadline. A descriptor for a new list
       is taken and waits in intake for a sorter entry. The next one, for the
       head list, waits behind it with a write of the head, so the head never
       pops. A bank out of slots hangs the same way.
     - serious
     - Intake decides at acceptance. ``desc_tready`` needs a free sorter entry
       and two free slots in every bank for each descriptor in flight and the
       next one.
     - ``+test=sorter_fill``, which must drain completely
   * - R2
     - The header is 34 to 36 bytes, so beat 2 needs payload. A request
       registered in cycle 3 gets its payload in cycle 8 or 9, and the frame
       has an idle beat or misses the 7-cycle limit. One request at a time
       carries 82-byte frames at only 85 Gb/s.
     - serious
     - First request registered in cycle 1, beat 0 in cycle 6. Up to four
       requests outstanding. Stalls on ``mac_tready`` and ``plreq_ready`` are
       not counted.
     - RTL assertion in every run, for lists whose first frame starts at
       its first decision, ``+test=short_frames`` (IQ latency 4, and
       1 to 4 at random), ``+test=workload`` for the line rate
   * - R3
     - Intake uses both list-memory ports at one descriptor a cycle, and a pop
       needs the read port too. A pop that waits for a 1,000-descriptor burst
       waits 1.24 us.
     - serious
     - The pop takes the read port for one cycle and intake loses it (about
       0.2%). The close is a flop.
     - ``+test=intake_burst``, pop latency and intake rate
   * - R4
     - List open state was kept in the list memory, which a core reset does
       not clear. A descriptor for a list open before the reset appends to a
       freed slot and is never sorted, so slots leak and lists cross-link.
     - serious
     - Open bits are flops cleared by the core reset.
     - ``+test=core_reset``, with descriptors for every list open before the
       reset
   * - R5
     - An air reset clears the count and the valid flag, but each bit resolves
       separately. The count 0x5A3C71 (Gray 0x772249) read with its low half
       already cleared decodes as 0x5A3FFF, 910 ticks ahead, while valid still
       reads 1. The sorter keeps old keys, and cfg can see a capture that
       never happened.
     - serious
     - A sample is taken only if equal to the last or the last plus one, else
       the time is invalid. While invalid nothing pops and ``desc_tready`` is
       low. On return every sorter list is dropped and counted. The cfg side
       never sees a capture from an air reset.
     - ``+test=air_reset``, ``+test=reset_sweep`` (each cycle of a capture
       transfer), ``+test=crossing_resets`` (each quarter core cycle of a
       Gray sample). The air_reset and reset_sweep runs power up from a random
       state, which only their first reset meets. The simulation changes all
       Gray bits at one edge, so a half-cleared word is not produced there and
       rests on the 600 ps bound (S4)
   * - R6
     - ``mac_tready`` low for 20 ms, or ``RATE`` at 0. The head's key passes
       2^23 ticks and reads as 17 ms ahead. It leaves 34 ms late, and keys
       inserted meanwhile break the order.
     - serious
     - A sweep sets a sticky expired bit, one entry a cycle. Expired lists pop
       without credit and the walker drops them while the builder is stalled.
     - ``+test=drop_storm``, every list dropped and counted, none sent late
   * - R7
     - One counter accumulator. Late one-frame lists of carriers 3 and 9
       dropped two cycles apart collide in its write-back and a count is lost.
       Intake drops come at up to one a cycle.
     - serious
     - Eight-entry update queue merging by carrier, pops held while it is
       full. Intake drops in flop counters by cause.
     - ``+test=drop_storm``, every carrier's counters exact
   * - R8
     - A 64-bit byte counter read as two words is torn by an update between
       the reads (2^32 too high).
     - minor
     - A read of the low word latches the high word.
     - ``+test=registers`` reads the byte counter as two words around an
       update. A low-word wrap needs about 2^32 bytes and is not reached in
       a short run, so the latch is seen only with a high word of 0
   * - R9
     - A core reset alone cuts a frame on the MAC stream, and the IQ buffer
       still delivers the rest of an old request.
     - minor
     - The MAC transmit path and the IQ buffer's read side are reset with
       ``core_rst_n`` (Schio-FHS integration notes). The bench's models obey
       that.
     - ``+test=core_reset``, reset in mid-frame, next frame complete
   * - R10
     - With each ready signal on its interface's budget, an input-to-output
       path in one cycle has 86 ps.
     - minor
     - Every output comes from a register and every input goes into one.
     - Sign-off timing, port paths in ``func``, placed and routed runs
   * - R11
     - ``SORT_DEPTH`` was said to move the size 3,500 cells either way. At
       220 cells an entry, 24 entries remove 1,760 and 48 add 3,520.
     - minor
     - Corrected. The estimate is corrected, the design not padded or cut.
     - Cell count at the first synthesis and at the chosen depth
   * - R12
     - IR drop was to be judged at typical, while every target is set at SS
       (3% is 18.9 mV at 0.63 V). The memory views already draw 2.2 mW each.
     - minor
     - Judged at SS. The 5 and 2 mW are added to the views' power.
     - Sign-off power grid and IR drop at SS
   * - R13
     - With ``scan_en`` held at 1 by case analysis, a clock gate passes no
       edge in the timer, so the flow never repairs shift hold behind gates
       that sign-off times at FF.
     - minor
     - The flow reads one SDC with ``scan_en`` free, and the sign-off modes
       hold it.
     - Sign-off timing, ``shift`` mode, hold at FF
   * - S1
     - 24 interleaved lists with their tails in one bank, while the walker
       reads that bank every fourth cycle. The bank takes 18 of 24 writes, and
       a four-entry write queue overflows.
     - serious
     - 16 entries, and ``desc_tready`` also needs queue room for each
       descriptor in flight and the next one.
     - ``+test=queue_worst`` (44 lists with their tails in one bank take four
       rounds of appends while a long list is walked, and intake must be held
       back for queue room), ``+test=stall_cases``, ``+test=intake_burst``, and
       the store queue check, whose walker reads one bank in every cycle
   * - S2
     - A frame is found late in cycle 5, after its payload request has left.
       Its payload still arrives and would start the next frame.
     - serious
     - Lateness is judged once, when the first beat is loaded into the MAC
       output register. A late frame's payload is discarded up to its
       ``tlast``.
     - ``+test=stall_cases`` (a requested frame found late)
   * - S3
     - After a MAC stall of 20 ms the frames already queued from a popped
       list read their deadlines as 14 ms ahead and are sent about 20 ms
       late.
     - serious
     - Each queued frame has a sticky late bit, updated every cycle and set
       while the air time is invalid.
     - ``+test=stall_cases`` (frames of a popped list during a stall)
   * - S4
     - With one core period as the Gray bus's maximum delay, bits can differ
       by more than 2034.5 - 1241.2 = 793 ps. One sample reads n, the next
       n + 2, and the step check drops every pending list.
     - serious
     - ``set_max_delay`` of 600 ps on the bus.
     - Sign-off timing on the extracted layout at SS and FF, and the
       crossing check. Without the bound, setup at SS fails (a planted
       fault of release runs)
   * - S5
     - The walker counted one drop per descriptor of a dropped list and the
       builder one per frame, so drop counts depended on the path.
     - minor
     - The walker counts ``ceil(PRB count / PRB_PER_FRAME)`` per descriptor.
     - ``+test=stall_cases`` and ``+test=drop_storm``
   * - F1
     - A distributed unit writes ``PRB_BYTES`` while a 273-PRB section is in
       the splitter. ``PRB_PER_FRAME`` reads 0 for up to 16 ``cfg_clk``
       cycles, so the splitter ends the section in one frame of 273 PRBs
       (13,138 bytes, against MTU + 18 = 1,518). The new ``PRB_BYTES`` and
       ``COMP`` also enter the byte counts, header length and payload
       alignment of frames already being built, and a list dropped meanwhile
       counts one frame a descriptor.
     - serious
     - The frame size is taken only at a list boundary. Writes wait as a
       pending change and pops wait while it is pending. Once no list is in
       flight the three registers change together, and ``PRB_PER_FRAME`` is
       recomputed before pops resume (Schio-FHS interface, Frame size
       changes).
     - ``+test=size_changes`` (writes at random cycles during multi-frame
       lists and drops, every frame checked against the reference model);
       release 1.0's behaviour planted as a fault that this run catches
   * - F2
     - Carrier 0 has symbol 5 (48-byte PRBs) and symbol 6 (28-byte PRBs)
       waiting in the sorter when the host writes ``PRB_BYTES`` = 28. Symbol
       5 is popped after the change and its 48-byte data go out as 28-byte
       PRBs. The host cannot see pops, so the switch depends on timing.
     - serious
     - The frame size is bound at the pop, and the interface says so with
       the host's procedure: write after the last old-format list is popped
       and before the first new-format window opens. Binding at list open
       would need a frame-size tag in the list table and the sorter, which
       is beyond an ECO of release 1.0.
     - Interface text. ``+test=size_changes`` checks each list against the
       frame size in force at its pop
   * - F3
     - The host moves to 9-bit BFP by writing ``PRB_BYTES`` = 28 and then
       ``COMP`` = 0x9101 0.5 us later. The first write is taken alone and
       lists popped between the writes go out with 28-byte PRBs and no
       udCompHdr.
     - serious
     - ``FRAME_SIZE`` (0x02C) holds ``MTU``, ``PRB_BYTES`` and ``COMP`` in
       one word, so a write of it is one change. It has no clock gate of its
       own and adds no clock tree cell.
     - ``+test=size_changes`` writes ``FRAME_SIZE`` as well as the single
       registers
   * - F4
     - A ``COMP`` write is answered at the cfg edge at which a pending
       ``PRB_BYTES`` change is taken. The change copies the old ``COMP``,
       the pending flag clears, and frames go out without udCompHdr while
       ``COMP`` reads back the new value.
     - serious
     - A write answered at the edge of the change, or later, makes a new
       change. In the RTL the write's set of the pending flag wins over the
       clear.
     - ``+test=size_changes`` (writes at every cfg cycle offset of a
       change)
   * - F5
     - A pop planned before the write is made in the first core cycle after
       the response. That list keeps the old values, so the change waits for
       it, but the bound promised pops 32 cfg cycles after the write.
     - serious
     - The 20-cycle bound counts from the lists in flight at the first
       write, the one popped in the first core cycle after the response
       included.
     - ``+test=size_changes`` measures every wait against both bounds
   * - F6
     - A cfg reset holds the frame-size change, and with it every pop, for
       as long as it is asserted. Release 1.0 stopped only sends. The text
       did not say so.
     - minor
     - Stated: no pop while the cfg reset is asserted, drops included, and
       pops resume within 20 cfg cycles after the release and the lists in
       flight leaving.
     - ``+test=size_resets`` (a cfg reset with a change pending, and a
       cfg reset of 200 cycles while a list leaves, one passes its deadline
       and one waits). The first 1.1 RTL missed the 20-cycle bound after
       the long reset by 27 core cycles, because it divided twice; the
       corrected RTL meets it (Schio-FHS plan, Release 1.1 testbench)
   * - F7
     - Row F1 said the four values change together, the interface that the
       three registers change and ``PRB_PER_FRAME`` follows.
     - minor
     - One wording in both.
     - Documents
   * - F8
     - Release 1.0 text in the plan and integration notes still said that
       ``PRB_PER_FRAME`` reads 0 after a write and that a dropped
       descriptor then counts 1.
     - minor
     - Rewritten for release 1.1, with release 1.0's behaviour named as
       such.
     - Documents
   * - F9
     - A list whose deadline passes near a write may be dropped with either
       frame size, and the bench cannot see the pop at the ports.
     - minor
     - The bench reads the window's pop, so each list's frame size is known
       exactly.
     - ``+test=size_changes``, exact drop counts
   * - F10
     - Release 1.0: the pacing charge takes ``frame_length[13:0]``, while an
       ``MTU`` of up to 16,383 allows frames of 16,401 bytes. With ``MTU`` =
       16,382 and ``PRB_BYTES`` = 167 each frame is charged 16,384 bytes too
       little.
     - minor
     - No RTL change. The interface limits ``MTU`` to 16,365.
     - Interface and integration notes (known limits)

Release 2.0
-----------

Release 2.0 gates the clock of each memory port by its enable (Schio-FHS
plan, Release 2.0: power). We reviewed the gated memory wrappers against
the RTL that uses the memories, the clock tree of layout trial 3 with the
east memories re-planned at 80 / 37 ps, the ``func`` and ``shift``
constraints and the power estimate, looking for faults at mode changes,
resets, scan shift, the gate enables, hold at FF and the skew schedule.
Trial 3 was timed from its final DEF and SPEF in OpenROAD at SS and FF in
both modes, and the bench ran on copies of the RTL with other memory
models (``make memory-read-check``, ``make memory-gating-compare`` and
``make list-collision-check``). The twelve runs of ``design.json`` also
ran in Verilator as sign-off builds the bench, and the own clock, scan and
reset checks ran on trial 3. Sign-off's run on trial 3 was read, not
repeated. It passes every check but ``record``, which has no row for 2.0
yet, with 34.35 mW of workload power, +202.2 ps of setup slack at SS and
+12.2 ps of hold slack at FF.

The three serious findings are P1 to P3. None of them is a fault of the
gates themselves. P1 and P2 concern what the release's figure shows, and
P3 is a dependence on the two-port memory that release 1.1 already had,
now with a clock of its own on each port.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The saving is the memory views' charge for idle edges. The views
       charge 1.345 pJ at every clock edge whatever the enable, and the
       gates remove that charge in the 95% to 99% of cycles in which a
       memory is idle. Sign-off's run on trial 3 gives 34.35 mW against
       51.5 mW for release 1.1, and each memory's clock pin now draws its
       duty times 2.166 mW (0.108 mW for the counter memory at 4.96%). A
       memory whose chip enable already stops its array would save 0.06 to
       0.9 mW by the plan's own estimate, so in silicon the block stays
       near 50 mW. The duties are those of the workload run alone.
     - serious
     - Open. The release text and the integration notes must say that the
       goal is met against the views' charge per edge and that a real
       memory would save under a tenth of it. Measure (b) of the plan is
       the one that saves power in silicon.
     - A power run on run-time copies of the four memory views in which
       the clock-pin energy holds only while the enable is high, and the
       25 fF pin alone is charged otherwise, on the 1.1 layout and on
       trial 3. Not run
   * - P2
     - No check sees a memory clock gate that stays open. With the counter
       memory's gate enable held high, all twelve runs of ``design.json``
       pass, since the ports cannot change. An open pin costs 2.06 to
       2.15 mW and the goal has 6.85 mW of headroom on trial 3, so up to
       three of the eight pins can stay open and sign-off still passes.
       The fault ``memory_gate_late`` covers a gate that opens late, on
       the single-port memories only.
     - serious
     - Each gate now asserts that its edge comes with its enable
       (``fhs_sram_sp``, ``fhs_sram_2p``), and ``make power-gate-check``
       fails when a memory clock pin in sign-off's power run toggles in
       more cycles than its enable is high.
     - Fault ``memory_gate_open`` (every single-port gate held open),
       caught by the bench through the assertion;
       ``make power-gate-check`` in ``make signoff``, with its bad input in
       ``make power-gate-check-cases``
   * - P3
     - Two lists share a list-table word (slots 0 and 1, or 2 and 3, of a
       carrier). When intake reads one open list while the descriptor two
       ahead writes the other, or a pop reads one while intake writes the
       other, the read and the masked write meet at one row and one edge.
       The design takes the unwritten half of that read as valid, and its
       forwarding covers the same list only. The model returns the old
       word, which a register file need not do on a read and write
       collision. In 2.0 the read and write clocks come from two gates,
       0.7 ps apart at SS on trial 3. The runs of ``design.json`` reach
       such a read 10 times, never for an open list. The new test
       ``list_halves`` appends to lists (40, 0), (41, 0), (40, 1) and
       (41, 1) in turn, one descriptor a cycle. It passes with the model,
       and with a register file that returns noise on a collision 22 of
       its 44 appends read a wrong tag and are dropped as collisions
       (``DROP_COLLISION`` reads 0x16).
     - serious
     - Open. Read the macro's collision behaviour from its data sheet. If
       it may corrupt the row, intake must forward the other half of the
       word as well and the pop must not meet a write of its word, which
       is an RTL change.
     - ``make list-collision-check``, which fails on the 2.0 RTL and stays
       out of every suite until this is resolved. The pop side is not
       exercised
   * - P4
     - The plan keeps every memory pin 100 / 53 ps early behind its gate,
       because the hold of the memory inputs rests on that offset. Trial 3
       has the east memories at 80 / 37 ps and the counter memory at 70.1
       / 26.6 ps, 10 ps short of its plan within the 15 ps tolerance. Hold
       at the memory inputs keeps +28.2 ps at FF (header memory,
       ``wd_in[4]`` from ``u_regs.hdr_wdata[4]``), and the skew schedule
       still describes release 1.1. The east list is kept twice, as a
       pattern of the skew plan and as ``CLOCK_OFFSET_EAST_GROUPS`` of the
       clock tree settings.
     - minor
     - Plan and skew schedule written for 2.0 with the east row and its
       reason. The row now reads 75 / 32 ps (run 33). The east list is
       still kept in both places.
     - Own clock check (passes on trial 3), sign-off hold at FF
   * - P5
     - ``scan_en`` reaches the eight new gates, 109 others and every scan
       flop, and is timed in no mode, being held by case analysis in both
       and given no budget in the flow's constraints. A slow tree could
       still change a gate's test enable after the capture edge of a scan
       test.
     - minor
     - A budget on ``scan_en`` against the shift clock in a mode that
       leaves it free.
     - Sign-off slack in that mode
   * - P6
     - The list memory's read and write gates have no planted fault.
       Either one opening a cycle late fails all twelve runs, so the fault
       would cost nothing.
     - minor
     - ``memory_read_gate_late`` added beside ``memory_gate_late``. The
       write gate has none.
     - Sign-off faults
   * - P7
     - In shift the test enable opens every memory, which then takes the
       enables and addresses that the chains present at each shift edge. A
       scan test therefore overwrites the header table, as it did in 1.1
       with the clocks ungated. The interface says only that no reset
       initialises the table.
     - minor
     - Integration notes: the host writes the header table again after a
       scan test.
     - Documents
   * - P8
     - The plan charges each gate 0.23 uW, the mean of ``ICGx1`` gates.
       The layout uses ``ICGx5`` SLVT gates, which draw 0.97 to 1.40 uW
       each on trial 3 (0.33 uW of it leakage), 8.5 uW for all eight.
     - minor
     - The plan's table names the ``ICGx5`` gates. The total is
       negligible.
     - Sign-off power, instance report

These concerns were settled by runs and came out clean.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Concern
     - Run
     - Result
   * - Read data used after the cycle of its read, which a macro with a
       stopped clock might not hold
     - ``make memory-read-check``
     - All twelve runs pass with read data valid only in the cycle after a
       read. Data valid only in the second cycle fails the workload run
       (assertion at ``fhs_desc_store.sv:429``). The design never relies
       on held read data
   * - Same ports cycle for cycle as release 1.1
     - ``make memory-gating-compare``
     - Every output port equal at every clock edge in all twelve runs
       (29,370 to 158,759 samples a run), the core, cfg and air reset runs
       and the random starts included. A gate that opens a cycle late
       changes the workload run's ports at its 1,984th sample
   * - An enable that comes from a memory's own read data
     - Timing paths on trial 3 from every memory output to every gate
     - Only the list memory reaches the bank gates, through the walker's
       follow from the list count. No memory reaches its own gate
   * - Gate enable against the early gate clock, and hold at the gates
     - Timing on trial 3, func at SS and FF
     - Worst setup +330.7 ps at SS (bank 1, from
       ``u_regs.cfg_prb_per_frame[1]``), where the plan estimated about
       180 ps. The follow from the list count has +435.7 ps at SS and
       +661.9 ps at FF. Worst hold at a gate +158.2 ps at FF
   * - Glitches on a gated clock
     - Reading the kit's gate and the constraints
     - The gate latches its enable and test enable while the clock is low,
       so neither can cut or add a pulse, and no exception touches them
   * - Hold at the memory inputs at FF, in func and in shift
     - Timing on trial 3, shift with run-time library copies in which the
       gates pass the clock
     - East memories +28.2 (header), +38.8 (counter), +43.2 and +55.6 ps
       (banks 2 and 3), west ones +31.5 to +58.2 ps, the same in both
       modes
   * - Memory reads and the walker's pointer from bank to bank
     - Timing on trial 3, func at SS and FF
     - Read paths to flops at least +364.2 ps setup at SS and +76.7 ps
       hold. Memory to memory at least +442.2 ps setup at SS and +154.1 ps
       hold at FF
   * - Resets and random starts with gated clocks
     - The twelve runs in the simulator and in Verilator, own reset check
       on the RTL and on trial 3's netlist, own scan check on trial 3
     - All pass. The eight chains shift 1,873 to 3,604 bits each

Release 2.1
-----------

Release 2.1 keeps the frame size in force for a list popped at a cfg
reset (Schio-FHS interface, Frame size changes). The registers take
``list_free = list_idle && !pop_plan`` in place of ``list_idle``, and the
change is to be made on the 2.0 layout as a metal-only patch: spare
``INVx1`` ``spare_09_1_4`` turns ``_011105_`` (the QN of
``u_window.list_idle``) back into ``list_idle``, and spare ``NAND2x1``
``spare_09_1_0`` combines it with ``net26`` (``!pop_plan``, from
``rebuffer26`` at x 66 um) to drive the B pins of ``_054973_`` and
``_084289_`` at x 153 um. We read the interface change, the RTL fix
against ``fhs_regs``, ``fhs_window``, ``fhs_reset_sync`` and the top, and
the patch against the 2.0 final DEF and netlist. We ran the cfg reset
check and the twelve bench runs on the fixed RTL, the lockstep runs
against release 1.1, the cfg reset testbench on the 2.0 routed netlist
with and without the patch, and OpenROAD timing of the patched path.

The patched path was timed on the 2.0 final DEF with sign-off's
extraction of run 33. The four nets that the patch touches (``net26``,
``_011105_`` and the two new ones) were added to that SPEF at the
platform's signal wire RC (32.3 ohm and 0.173 fF per um), with the
patch's connections made in the session. No routed or extracted form of
the patch exists yet, so every 2.1 timing figure below is an estimate.

Row Q1 is the fault that the release corrects. Q2 and Q3 are serious.
Q2 is the timing of the metal-only form, and Q3 keeps the release checks
from running at all.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Finding
     - Severity
     - Disposition
     - Test or run
   * - Q1
     - A cfg reset falls in the ``cfg_clk`` cycle whose closing edge
       claims a pop. At that edge ``list_idle`` does not yet show the pop
       planned in the core cycle before it, so the registers take the
       reset values and restart ``PRB_PER_FRAME`` under the popped list.
       Its 100-PRB section leaves as one 4,834-byte frame in place of
       frames of 1,474, 1,474, 1,474 and 514 bytes.
     - serious
     - Fixed by the new term ``!pop_plan`` in ``list_free``.
     - ``make cfg-reset-pop-check``: 2.0 RTL fails in phase 1 at offsets
       4 and 5 (4 faults), 2.1 RTL passes. The same testbench on the 2.0
       routed netlist fails at the same offsets, and passes with the
       patch made in a copy of the netlist (zero delay, 30 s)
   * - Q2
     - The patch puts ``pop_plan``, which reaches ``net26`` about 1,030 ps
       after the core clock edge at SS (clock tree included), in front of the six-stage apply logic
       of the cfg registers. The worst ``core_clk`` to ``cfg_clk`` setup
       at SS falls from +457.0 ps to +13.2 ps with an 89 um wire of its
       own from ``rebuffer26``, and to +28.3 ps where the new pin joins
       ``net26``'s existing route at ``_084299_`` (x 114 um, a 41 um
       branch). The path runs from ``u_sorter.data[0][2]`` through
       ``_058557_``, ``rebuffer26``, the NAND2 and ``_054973_`` to
       ``u_regs.cfg_prb_per_frame[3]``. With the flow's own SPEF the same
       estimate gives -8.1 and +8.3 ps. The added wire also costs the
       existing ``net26`` paths 12 to 14 ps (``claim`` +346.0 to +332.3 ps).
       A spare ``BUFx2`` on the wire makes the path slower, not faster.
     - serious
     - ECO: route and extract the patch and take sign-off's slack before
       it is committed. Connect the NAND2 to ``net26``'s trunk near x
       114 um rather than by a wire from the driver. No spare-cell repair
       was found. If the routed path misses, the fix needs a form that
       keeps the crossing registered, which is an RTL change and not a
       metal-only one. ``make pin-skew`` must then run on the patched
       layout, since this path now sets the SS limit for an early
       ``cfg_clk`` (about 36 ps at the pins by this estimate, against
       81.7 ps, not run)
     - Review timing in OpenROAD on the 2.0 final DEF, func at SS,
       sign-off's SPEF with the patched nets estimated. Under
       placement-estimated parasitics throughout: -25.7 ps without a
       buffer, -108.4 ps with ``spare_04_1_5`` and -65.8 ps with
       ``spare_07_1_5`` on the wire
   * - Q3
     - Commit 3c62768 changes ``doc/interface.rst``, which the release
       copies cover, without new patches. ``make release-tree-1.1`` stops
       with ``FAIL  the patched copy differs from release 1.1``
       (``doc/interface.rst: FAILED``), and ``make release-tree-1.0``
       with ``FAIL  releases/1.0.patch does not apply to this checkout``.
       ``make lockstep``, ``make ci-1.0``, ``make ci-1.1`` and
       ``make gds-1.1`` therefore fail, and with them ``make ci`` and
       ``make signoff``. With the RTL fix applied, both patches also fail
       on the RTL files that it changes.
     - serious
     - Run ``releases/write_patches.sh`` for the interface change in a
       commit of its own, and again in the commit that lands the 2.1
       RTL. Run ``make ci`` after each.
     - ``make release-tree-1.0``, ``make release-tree-1.1`` on the clean
       checkout of 3c62768
   * - Q4
     - The lockstep argument shows less than it seems to. With the fix,
       all twelve lockstep runs still equal release 1.1 on every port
       (645,547 ``core_clk`` edges), so no bench run puts a cfg reset's
       first edge on a pop claim, and the equality says nothing about the
       new term. That the term changes nothing outside a cfg reset
       follows from the window instead: ``eligible`` holds
       ``!frame_size_hold``, so no pop is planned in any state while a
       change is pending, and the fix's assertion restates this. We read
       that, and did not prove it. With the 2.1 RTL
       ``checks/lockstep_state.py`` also stops with ``FAIL  1 variables
       of lockstep_tb.pops.bench.dut have no twin, first
       u_regs.list_free``.
     - minor
     - Bench: the start-state script must accept ``list_free``, which
       holds no state. The README's "same ports as release 1.1, cycle
       for cycle" must name the cfg reset at a pop as the one difference.
     - ``make lockstep`` on the fixed RTL, with the release tree and
       start state built from the 2.0 files (a review workaround): twelve
       passes in 83 s
   * - Q5
     - The only run that sees the new term is outside every suite.
       ``tools/checks.mk`` keeps ``cfg-reset-pop-check`` out of
       ``own-checks`` because release 1.1 failed it. Sign-off's bench
       never resets at a pop, so a mutant that drops the term, which is
       the 2.0 RTL, survives it as ``!pop_plan`` in ``list_idle`` does.
     - minor
     - Bench: add ``cfg-reset-pop-check`` to ``own-checks`` and CI, and
       its cases to ``own-checks-cases``. The case still rejects the
       ``list_idle`` mutant on the 2.1 RTL.
     - ``make cfg-reset-pop-check-cases`` on 2.1: the mutant fails in
       phase 0 at offsets 5 and 6
   * - Q6
     - The resets paragraph still says that no list is popped while the
       reset is asserted. The new bullet describes such a pop: the list
       claimed at the reset's first ``cfg_clk`` edge, which comes up to two
       core cycles after ``cfg_rst_n`` falls.
     - minor
     - Interface: no list is popped after the reset's first ``cfg_clk``
       edge.
     - Document
   * - Q7
     - The new bullet says the popped list keeps its frame size when it
       is dropped as well. The testbench only sends lists. The walker
       reads ``PRB_PER_FRAME`` while it counts a dropped list's frames,
       so 2.0 would count one drop per descriptor there. Neither that nor
       the 20-cycle bound on the resume after such a list is measured.
     - minor
     - Bench: a dropped list in ``cfg_reset_pop_tb`` (a deadline that
       passes while the list waits), checked by its drop count and the
       resume time.
     - Not run

These concerns were settled by runs or by reading, and came out clean.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Concern
     - Run
     - Result
   * - Bench runs with the fix and its assertion
     - ``make bench-check`` on the 2.1 RTL
     - All twelve runs pass, with the assertion compiled in
   * - Hold at FF on the new path, in both modes
     - Review timing at FF, func and shift, patched nets estimated
     - From ``pop_plan`` to the cfg registers +144.5 ps (``u_window.distance[23]``
       to ``u_regs.frame_size_pending``). The ``list_idle`` paths grow
       from +34.1 to +58.5 ps and the scan input on ``_011105_`` has
       +40.4 ps. The worst ``core_clk`` to ``cfg_clk`` hold stays
       +32.6 ps. Shift gives the same figures
   * - Setup at FF
     - Review timing at FF, func
     - +621.2 ps on the new path
   * - Resets and phases
     - ``make cfg-reset-pop-check`` on 2.1, reading the RTL
     - The reset falls at each of 24 core cycles around a pop in both
       phases, and every list keeps 30-PRB frames. After the reset's
       first edge ``frame_size_hold`` is high at every edge in reset, so
       the term acts at that edge alone. Every input of ``pop_plan`` is a
       core or cfg register, so no reset or air signal reaches the cfg
       registers through it. A core reset at the claim edge cancels the
       claim and delays the apply by one ``cfg_clk`` cycle
   * - Scan shift and capture
     - Reading ``fhs_regs`` and the shift timing above
     - In shift the test enable opens the frame-size gates and every cfg
       flop takes its scan input, so ``pop_plan`` toggling with the
       chains changes nothing. Capture hold on the new path is timed
       above
   * - Spares left for later changes
     - ``runs/spare_cells.txt`` without the two cells used
     - Group 09_1 keeps its NOR2, AOI22, OAI22, BUFx2, both SDFHx1 and
       its tie cell. The nearest free NAND2 is ``spare_10_1_0`` (15.3 um)
       and the nearest INV is ``spare_08_1_4`` (15.5 um), 68 of each left

Equivalence of the patched netlist with the 2.1 RTL was tried and not
reached. Equivalence checking, with the 2.0 synthesis stages as hints, ended
INCONCLUSIVE after 1,614 s of its 1,800 s budget, so the patch's logic
rests on the gate-level run of row Q1 and on reading the netlist, where
``_011105_`` drives only the two AOI21 pins and one scan input. Not run:
a routed and extracted patch, sign-off on it, ``make pin-skew`` on it,
the bench in Verilator with the 2.1 RTL, sign-off's mutants, a proof of
the assertion, and a reset asserted within the setup window of a
``cfg_clk`` edge, which 2.1 handles as 2.0 did.

After the review
~~~~~~~~~~~~~~~~

Each row was then taken up as its disposition says.

- Q2: the patch was routed and extracted before it was committed. The
  router joined the NAND2 to ``net26``'s existing route, as the row asks,
  and the ECO chose ``spare_08_1_4`` for the inverter and
  ``spare_09_1_0`` for the NAND2. The new path is the worst setup path at
  SS, with +15.0 ps in the flow's timing (layout run 36) and +38.7 ps in
  sign-off's (release run 39), so
  the metal-only form stands. ``make pin-skew`` runs on the patched layout
  in ``make signoff``, and the integration notes give its limits.
- Q3: the release patches were regenerated in the commits that landed the
  interface change's follow-ups and the RTL, and ``make release-tree-1.0``,
  ``release-tree-1.1`` and ``release-tree-2.0`` pass.
- Q4: the lockstep now compares 2.1 with release 2.0 on the twelve bench
  runs of 2.0's ``design.json``, and ``checks/lockstep_state.py`` knows
  ``u_regs.list_free`` and ``u_regs.pop_plan``. All twelve runs are equal,
  and both planted differences fail. That the term changes nothing
  outside a reset was later proven (Schio-FHS formal proofs, The 2.1 fix
  outside a cfg reset): the window plans no pop while pops are held, and
  under that rule the register block's apply equals 2.0's in every cycle
  out of reset.
- Q5: ``make cfg-reset-pop-check`` and its case are in ``own-checks``,
  ``own-checks-cases`` and CI, and the bench's ``cfg_reset_at_pop`` (run 7)
  catches the 2.0 behaviour as the fault ``cfg_reset_at_pop``.
- Q6: the interface now says that no list is popped after the reset's
  first ``cfg_clk`` edge.
- Q7: ``cfg_reset_at_pop`` sweeps a cfg reset around 16 drops as well. A
  drop claimed at the reset's first edge itself is reached at some seeds
  only, since ``air_clk`` sets when a drop is decided, and the run notes
  it rather than failing. ``cfg_reset_pop_tb`` still sends lists only.

Release 3.0
-----------

Release 3.0 lays out release 2.1's netlist on a die 15% smaller, 210.6 by
105.3 um, with the same ports on the same edges in the same order
(Schio-FHS plan, Release 3.0: area). We read that section against the 2.1
baseline in the plan's Floorplan, Power grid, Spare cells and Skew
schedule sections, and the flow settings and hook scripts that carry it
out. We looked for faults at the south pins and the strip under the
banks, in the next-pointer loop and the sorter's key fan-out, in the skew
schedule and hold at FF, in the drop at the header memory, in the spread
of the spares and in what the top level receives. The first 3.0 layout
(commit 5d1b2bb, in ``build/pnr``) was read from its databases, logs and
reports, and compared with release 2.0's layout as ``make gds-2.0``
rebuilds it, which stands on 2.1's floorplan. On copies of the 3.0
results we ran the layout check, ``make clock-check``, ``skew-paths``,
``cell-check`` and ``pin-skew``, OpenROAD timing of the bank-to-bank loop,
the key fan-out and the ``cfg_clk`` to ``core_clk`` hold paths with the
flow's SPEF at SS and FF, and Python measurements on the DEF files
(placement density, track use per layer, strap positions, spare spread).
Sign-off's run of the same layout (``build/signoff/l1``) was read, not
repeated.

Sign-off passes on this layout, with setup +205.7 ps at SS, hold +12.3 ps
at FF, 34.5 mW of workload power, 1.31% of drop on VDD and DRC clean on
the 49 windows it drew. The flow's own gates in the plan's What would show
the plan fails also pass. The two serious findings are therefore not
faults that sign-off reports. A1 is a clock limit that the NIC's top level
must now meet, and A2 is DRC that no run has looked at, in the places this
floorplan made tighter.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Finding
     - Severity
     - Disposition
     - Test or run
   * - A1
     - The clock pin skew that the top may leave between ``cfg_clk`` and
       ``core_clk`` shrinks. At FF ``cfg_clk`` may now reach its pin at most
       30.4 ps earlier than ``core_clk``, where release 2.1 allowed 37.4 ps
       (Schio-FHS integration notes, Changes in release 2.1). The later limit
       is 25.7 ps (2.1: 25.1), and at SS the limits are 74.6 ps later and 64.3
       ps earlier. The earlier limit is set by hold from ``cfg_clk`` to
       ``core_clk``, 27.2 ps at ``u_builder.u_merge.carry[16]`` from
       ``u_regs.cfg_comp_hdr[0]``, and 48 of the 1,386 such endpoints have
       less than 37.4 ps. For the top, the plan's Release 3.0 section covers
       the outline and the pins, not the clock pins. A NIC tree balanced to
       2.1's figure can bring ``cfg_clk`` up to 7 ps too early, and hold then
       fails at FF in flat timing.
     - serious
     - Keep 2.1's limit in the block by repairing hold on the ``cfg_clk`` to
       ``core_clk`` paths to about 40 ps in the ECO, which their setup can pay
       for (633.8 ps at FF, and 168.3 ps at SS with ``cfg_clk`` 77.3 ps late).
       Otherwise the integration notes and the NIC's clock constraints must
       carry 30.4 ps before the top is timed again. ``make pin-skew`` reruns
       on every later 3.0 layout.
     - ``make pin-skew`` on the 3.0 final DEF and SPEF. OpenROAD hold at FF on
       the same files for the endpoint count
   * - A2
     - DRC has been judged on a fifth of the die. Sign-off cuts the new die
       into 22 by 11 windows of its 10 um grid (242) and ran the deck on 49.
       Of the south pins, 27 have a supply strap pair on their M5 track and
       are reached by a jog in the margin below the core. They lie in 18
       windows of row 0, of which the draw checked 9. Under the bank row 4 of
       11 windows of row 0 and 3 of 11 of row 1, which holds the street, were
       checked, and none of the four top-row windows over banks 1 and 2, where
       M6 is most used (A3). ``make drc-seeds`` and ``make drc-windows``
       cannot add to this. ``DRC_GRID`` is set nowhere, so
       ``checks/drc_windows.py`` gets the die size and then a folder where it
       expects the column count, and ``DRC_SEEDS`` were chosen for 2.0's 23 by
       12 windows.
     - serious
     - Set ``DRC_GRID`` to 22 11, or derive it from ``DIE_SIZE`` and the 10 um
       window. Read the windows of further draws before their deck runs, as
       for 2.1, and keep seeds that reach rows 0 and 1 under the banks and the
       top row over banks 1 and 2. Run ``make drc-seeds`` and record the
       coverage map before the release.
     - Sign-off drc (run l1, its window files mapped at 22 by 11). ``make
       drc-windows`` as committed
   * - A3
     - Routing demand did not land where the plan expects it. In track use of
       signal wire per 5 um square of the final DEF, the strip under the banks
       is near 2.0 (M4 41.9% against 39.4%, M6 34.4% against 31.0%), and the
       west region rose most (M3 31.2% against 21.9%, M6 18.2% against 9.6%).
       The street band under banks 1 and 2 carries M4 at 73% (2.0: 64%). M6
       across banks 1 and 2 reaches 94% of its tracks in 2.5 um squares along
       the die's north edge and just inside the bank row's south edge (2.0: at
       most 89%). Global routing leaves 2.7% of the die above what detailed
       routing can fill (2.0: 0.5%), tightest at bank 2's pins (110.6, 98.0 to
       112.9, 100.3 um, 120%), and 532 mm of wire against the plan's 523. Its
       final report has no overflow (7 tracks after the second extra pass),
       and the router left no violation.
     - minor
     - Watch the M6 band over banks 1 and 2. A later change whose nets cross
       it has few tracks left, so a metal-only ECO there should be routed
       before it is committed. The plan's Routing demand should name the west
       region and the M6 band.
     - ``5_1_grt.log``. Review measurement of track use on both final DEFs.
       Sign-off routing, 6 of 6
   * - A4
     - The tree meets its limits with less room than the plan says. The
       insertion delay rose to 307.6 ps at SS (2.0: 297.9 ps), where the plan
       expects a fall of a few ps, and six of the seven memory feeds take four
       or five SLVT stages (2.0: two or three). After the ECO trim the header
       memory stays 7.5 ps earlier than its FF plan (39.5 against 32 ps). The
       insert-key feed starts at ``clknet_leaf_0_core_clk``, whose driver
       stands 58.2 um from the feed's last buffer, 1.8 um inside
       ``CLOCK_OFFSET_KEY_REACH``. The comment in ``cts.mk`` speaks of the
       first two levels at 42 to 55 um, and Tools, Clock tree still gives 40
       um. That net also clocks the sorter's entry gate, so the key paths keep
       a long common path, and the 60 um reach is sound for timing (key
       fan-out +245.0 ps at SS, hold +69.5 ps at FF).
     - minor
     - Watch. A placement that moves that driver 2 um further leaves no source
       within reach, and the clock step stops with FLW-0952. Note the achieved
       insertion and feed lengths in the plan, and bring the ``cts.mk``
       comment and the README in line with the run.
     - ``make clock-check`` (SS and FF pass). The clock step's feed lines in
       ``4_1_cts.log``, ``6_clock.rpt``
   * - A5
     - The top's power hook-up changes more than the plan says. The M9 supply
       pins keep 2.1's offsets and 10.8 um pitch, with 18 VDD straps (x =
       12.42 + 10.8k um) and 19 VSS straps (x = 7.02 + 10.8k um) against 20
       and 21. The width is 19.5 pitches (2.1: 21.2), so in two instances
       abutted east to west the second's VSS straps fall on the first's VDD
       positions. The bump figures of the integration notes (Feeding the
       straps) are 2.1's, and ``make ir-feed`` has not run on 3.0. The
       integration notes still describe release 2.1. The south pins moved by
       7.7 to 10.6 um west and the west pins by 4.6 um south.
     - minor
     - The NIC's floorplan places the two instances on the 10.8 um grid (5.4
       um apart) or feeds each from its own bumps. Run ``make ir-feed`` on the
       release layout, and write Changes in release 3.0 in the integration
       notes with the outline, the pin table, the strap counts, the bump
       figures and the clock pin limits of A1.
     - Review measurement of the M9 straps in both final DEFs. ``make
       ir-feed`` (not run)

These areas were measured and came out clean.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Concern
     - Run
     - Result
   * - South pins and the strip under the banks
     - Layout check on ``3_place.def``. Review measurement of placement
       density under the banks. Sign-off routing and slack
     - All 410 south pins where the pin table puts them, on M5. The strip is
       placed to 60.6% (2.0: 47.8%), at the placer's target, and cells cover
       11% of the street. Port paths pass at every corner
   * - Next-pointer loop and key fan-out
     - OpenROAD on the final DEF with the flow's SPEF, SS and FF. ``make
       skew-paths``
     - Worst loop leg bank 3 to bank 0, +674.8 ps at SS on 147 um of wire
       through channel 2, the north edge and channel 1. Hold of the loop at FF
       at least +152.2 ps. Key to every sorter compare +245.0 ps at SS
   * - Skew schedule and hold at FF
     - ``make clock-check``, ``make cell-check``, sign-off slack
     - Every offset within 10.8 ps of its plan after the tree and within 7.5
       ps at the end. Spread 33.2 ps, insertion 307.6 ps at SS. Hold buffers
       3.60% of the cell area (1.50% after the tree). Sign-off hold +12.3 ps
       at FF
   * - Drop at the header memory
     - Sign-off ir (run l1). Strap positions from the final DEFs
     - 1.31% on VDD and 1.27% on VSS at the header memory (2.1: 1.24% and
       1.26%). The memory keeps its place against the M5 straps only. Over it
       the VDD and VSS straps of M7 and M9 change places, one M6 pair crosses
       it where 2.1 had two and a VSS M8 strap lies on its north edge, and the
       drop still stays near 2.1's
   * - Spread of the spares
     - Layout check, and every row end on ``3_place.def`` and ``6_final.def``
     - 69 groups of 552 spares. The farthest point on a row lies 22.9 um from
       an ``SDFHx1`` at (166.8, 103.1 um), beside the counter memory (the
       check's 2.7 um sampling reads 21.9 um)
   * - The plan's own gates
     - ``3_place_slack.rpt``, ``5_1_grt.log``, ``4_cts_clock.rpt``, layout
       check
     - Placed slack +147.4 ps, no global-routing overflow at the end, every
       offset within 15 ps at the tree step, 69 spare groups. Die 22,176 um2,
       and sign-off frozen keeps ports and pin order

Not run: ``make ir-feed``, further DRC draws, the hand-off views and
their check, and the TT corner in the own checks. The measurement
scripts of this review are not committed.

After the review
~~~~~~~~~~~~~~~~

- A1: the ECO stage now times and repairs the layout with ``cfg_clk``'s
  source 30 ps early and then 30 ps late (``ECO_CFG_SKEW``), so that the
  paths between the two clocks keep that much more hold than the repair's
  own 10 ps. In layout run 43 it added 1,827 hold buffers where run 42's
  ECO added 1,394, hold buffers came to 3.90% of the cell area, and with
  sign-off's parasitics ``cfg_clk`` may reach its pin 58.3 ps earlier or
  55.1 ps later than ``core_clk`` at FF, more than 2.1's 37.4 and 25.1 ps.
  Setup at SS stays at +191.9 ps in sign-off.
- A2: ``DRC_GRID`` is derived from the die (22 by 11). The windows of 60
  seeds were read before their deck ran: together they reach about 210 of
  the 242 windows. Ten further draws of the seeds that add most ran on
  layout run 43, all clean, and with the release draw they check 186
  windows; the 56 others, nearly all over the memories, were not checked
  (release record, run 44).
- A3: the plan's Routing demand now names the west region and the M6 band
  over banks 1 and 2.
- A4: the comment in ``flow/cts.mk`` gives 42 to 58 um, and the plan's
  Clock tree gives the insertion and feeds that the run reached.
- A5: ``make ir-feed`` ran on layout run 43, whose DEF the release rebuilt
  (run 45), and the integration notes
  describe release 3.0, its strap counts and how two instances must stand
  against the 10.8 um strap pitch.
