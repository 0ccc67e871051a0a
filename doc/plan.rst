Schio-FHS plan
==============

Schio-FHS schedules the downlink U-plane traffic of one 100GbE fronthaul port
of the distributed-unit NIC, which holds two instances, one per port. The host
writes section descriptors into it. The block links them into lists by carrier
and symbol, orders the lists by air-time deadline and holds each list until its
transmit window opens. It then splits the sections into frames that fit the
MTU, writes their Ethernet, VLAN, eCPRI and U-plane headers, fetches the IQ
payload and sends the frames to the MAC at up to 16 bytes a cycle. A frame that
would leave at or after its deadline is dropped and counted.

The block is built flat, as one level ``schio_fhs``, in ASAP7 with the kit's
fakeram macros, at a core clock of 805.664 MHz with scheduled clock skew. What
it shows at its ports and registers is specified in Schio-FHS interface, and
this document does not repeat it. Here we describe how the block is built, and
derive the sizes and margins that the build rests on.

The RTL is frozen at commit eedf347 (see RTL freeze at the end).

None of the figures below was measured on a synthesized or placed design. They
are derived from the kit's Liberty and LEF files and from the estimates given
here. Figures that rest on the memories' typical-only views are marked as
estimates.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 60

   * - Unit
     - Module
     - Clock
     - Function
   * - Intake
     - ``fhs_intake``
     - core
     - Takes one descriptor a cycle, checks it, appends it to its list or
       opens a new list, forwards its own list updates still in flight, and
       inserts new lists into the sorter
   * - Descriptor store
     - ``fhs_desc_store``
     - core
     - Four 256x128 banks, a free-slot bitmap per bank, the write queue, bank
       arbitration and the next-pointer path
   * - List table
     - ``fhs_list_table``
     - core
     - Tail, count and tag of the 256 lists in the two-port memory
   * - Deadline sorter
     - ``fhs_sorter``
     - core
     - ``SORT_DEPTH`` entries (planned 32, accepted from 24 to 48) kept in
       deadline order, one insert and one pop a cycle, and the expiry sweep
   * - Window and pacing
     - ``fhs_window``
     - core
     - Pop decision, the byte-credit bucket
   * - List walker
     - ``fhs_walker``
     - core
     - Walks a popped list one descriptor a cycle, frees its slots and feeds
       the builder through a small descriptor queue
   * - Packet builder
     - ``fhs_builder``
     - core
     - PRB split, headers from the header memory, payload requests, lateness,
       byte-aligned merge onto the MAC stream
   * - Counters
     - ``fhs_counters``
     - core
     - Per-carrier packet, byte and drop counters in the counter memory, and
       the update queue
   * - Registers
     - ``fhs_regs``
     - cfg
     - AXI4-Lite slave, configuration and status, host access to the counter
       and header memories
   * - Air time
     - ``fhs_airtime``
     - air, core, cfg
     - 24-bit air-time counter, its Gray-coded crossing into the core, and the
       frame-start capture into cfg

Kit cells stay behind wrappers: ``fhs_sram_sp`` for the single-port macros,
``fhs_sram_2p`` for the two-port macro, ``fhs_clock_gate``, ``fhs_sync`` (a
two-stage synchronizer) and ``fhs_reset_sync``.

A descriptor goes from intake to the descriptor store and the list table, and a
new list also goes into the sorter. The window watches the sorter's head. When
it pops a list, the walker follows the list's next pointers through the banks
and hands each descriptor to the builder, which turns it into frames on the MAC
stream. The counters and the registers sit beside this path. For example, a
descriptor for carrier 5 and symbol slot 2 belongs to list 22 (``{5, 2}``).
If list 22 is not open, intake opens it, and the sorter takes a new entry with
the descriptor's deadline as its key and the descriptor's address as the list
head.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 20 10 20 34

   * - Instance
     - Macro
     - Size (um)
     - Ports
     - Contents
   * - ``u_desc_bank0`` to ``3``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - one, no write mask
     - Descriptor (96 bits) and next pointer (10 bits)
   * - ``u_list_mem``
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - one read, one write, bit mask
     - Two lists a word: tail (10), count (10), tag (12)
   * - ``u_count_mem``
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - one
     - Two words a carrier: packets and drops (32 + 32), bytes (64)
   * - ``u_header_mem``
     - ``fakeram7_64x28``
     - 14.63 x 6.0
     - one
     - VLAN ID (12) and eAxC ID (16) of each carrier

A descriptor address is ``{bank, row}`` (10 bits) and a list index is
``{carrier, symbol slot}`` (8 bits). All seven macros have a typical view only
(218 ps clock-to-output, 50 ps setup and hold, the same at every corner), and
the constraints derate them by 10% at every corner. The kit ships no
behavioural model for the fakeram7 macros and a model with the wrong ports for
the fakeregfile. The project therefore has models of all four types.

Clocks, resets and modes
------------------------

=============  ===================  ===============  ==========================
Clock          Period               Source           Relation
=============  ===================  ===============  ==========================
``core_clk``   1241.212 ps          port             Main clock, SerDes line
                                                     rate over 32
``cfg_clk``    2482.424 ps          port             ``core_clk`` over 2 outside
                                                     the block, rising edges
                                                     aligned
``air_clk``    2034.505 ps          port             Radio timebase,
                                                     asynchronous
``scan_clk``   10 ns                the three clock  Shift only
                                    ports
=============  ===================  ===============  ==========================

There are two modes, ``func`` and ``shift``, each with its own SDC. In shift
the chip's clock controller drives the shift clock onto all three clock pins,
so the block has no clock mux, and ``scan_en`` is 1 by case analysis. All
clocks have 35 ps of setup and 8 ps of hold uncertainty in both modes. The SDC
derates cells and nets by 5% early and late, and the memories by 10%.

``cfg_clk`` is defined on its port with its rising edge at 0. Paths between
``core_clk`` and ``cfg_clk`` are then timed as synchronous and get one core
period. The two trees are built to the same insertion delay, because any
difference between them is skew on those paths. The limits on the trees are
given with the skew schedule below.

Crossings
~~~~~~~~~

Only three things cross between asynchronous clocks. The air time goes from
``air_clk`` to ``core_clk`` as a 24-bit Gray code with a synchronized valid
flag. The frame-start capture goes from ``air_clk`` to ``cfg_clk`` as held data
with a synchronized toggle. The reset ports reach only their synchronizers.
Each of these paths has a ``set_max_delay -ignore_clock_latency`` and no hold
check.

The Gray bus gets a maximum delay of 600 ps, not one core period. The count
steps once per air period (2034.5 ps) and the core samples it every 1241.2 ps.
If two bits of the bus differ in delay by more than 2034.5 - 1241.2 = 793 ps,
one sample can still see an old bit while the next sample already sees a bit
that changed an air cycle later. The core then reads n and next n + 2. The step
check takes that for a broken time base, makes the air time invalid and drops
all pending lists when it returns. With one core period as the bound, the
bits could differ by up to 1241 ps. With 600 ps, 193 ps remain for the clock
spread between the bits' flops, jitter and the synchronizer's aperture. The 24
Gray flops and the 24 first synchronizer stages are placed as two tight
groups to keep the clock spread within each to a few picoseconds. The bound is
checked on the extracted layout at SS and FF.

The held frame-start capture and its toggle are bounded by one core period.
The air side keeps a capture in its hold register for 6 air cycles
(12.2 ns), which covers that bound and the four ``cfg_clk`` cycles (9.9 ns)
that the cfg side takes to load it. A pulse within those 6 cycles of the
previous capture is not captured.

Resets
~~~~~~

Each domain has an active-low reset port (``core_rst_n``, ``cfg_rst_n``,
``air_rst_n``) that reaches only reset synchronizers (``fhs_reset_sync``). A
synchronizer asserts its output at once and releases it on the second rising
edge of its clock after the port rises. All other flops take a synchronous
reset from it, because no ASAP7 scan flop has an asynchronous reset. What
each reset does alone is given in Schio-FHS interface, section Clocks and
resets.

The interface asks for at least 4 cycles of a reset's own clock. A synchronous
reset needs only one clock edge, and the synchronizer adds two more after the
release, so the length is set by what the reset must reach in the other
domains.

.. list-table::
   :header-rows: 1
   :widths: 12 44 30 14

   * - Reset
     - What must happen while it is held
     - Need
     - 4 cycles give
   * - ``core_rst_n``
     - Core flops with a reset clear at the first edge. The cfg side sees
       ``core_ready`` low, which stays low until the 128-cycle counter
       clear ends, and ends a counter or header access with SLVERR.
     - One core edge
     - 4.97 ns, 4 edges
   * - ``cfg_rst_n``
     - Registers return to their reset values. The core finishes or drops its
       half of a counter or header access: at most 3 more cycles of an update
       in progress, then 2 memory cycles and one to return, about 6 core
       cycles.
     - 6 core cycles (7.4 ns)
     - 9.93 ns, 8 core cycles
   * - ``air_rst_n``
     - The count restarts and the valid flag is low for the whole reset. The
       core must sample the flag low at least once. The air side returns the
       capture toggle to 0 one air cycle after the flag falls, and the cfg
       side, which samples the flag with the toggle, must take that return
       while it still sees the flag low, or it would report a capture.
     - Two core cycles plus setup (2.5 ns), and after the toggle returns, two
       cfg cycles plus setup (5.0 ns)
     - 8.14 ns

The tightest case is the air reset seen from the cfg side. The flag stays low
for at least 8.14 ns after the toggle returns, against the 5.0 ns needed.

Where a test claims the minimum length, the testbench holds the reset for
exactly 4 rising edges of its own clock, alone, in pairs or all three
together. Three runs also power up from a random state with all three resets
at that length. Other reset tests hold a reset longer (4 to 8 cycles, or 16 to
24 air cycles). The reset table under Verification gives the test for each
case and what stays uncovered.

Ports and budgets
-----------------

The ports, their timing and their protocols are specified in Schio-FHS
interface, section Ports. The budgets count from the mean clock arrival at the
port registers, and each interface's budget holds for all its signals, the
ready signal that runs against the stream included.

======================  =====  =====  ==========  ===========================
Interface               Pins   Clock  Budget      Edge
======================  =====  =====  ==========  ===========================
``desc_`` stream in     98     core   560 ps      south
``plreq_`` request out  34     core   560 ps      south
``pldat_`` stream in    131    core   620 ps      south
``mac_`` stream out     147    core   500 ps      south
``axil_`` registers     106    cfg    1100 ps     west
``air_frame_start``     1      air    900 ps in   west
clocks, resets          6                         west
``scan_``               17     scan   3000 ps     west
======================  =====  =====  ==========  ===========================

Minimum delays are 0 ps. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and
outputs load 5 fF in both modes. Every output comes straight from a register
and every input goes straight into one. An input-to-output path in one cycle
would have 1241.2 - 560 - 560 - 35 = 86 ps (``desc_tdata`` to
``desc_tready``, and the same for ``mac_tready`` to ``pldat_tready``), which no
logic fits. With registers at both ends, an input at 560 ps leaves about
1241 - 560 - 35 - 35 = 610 ps for the wire to its register, and the 500 ps
output leaves about 1241 - 500 - 35 - 96 = 610 ps from its register. In
``func`` the scan ports are timed on the clock of their chain at 40% of its
period, so that none is left unconstrained.

Operation
---------

Intake and lists
~~~~~~~~~~~~~~~~

The banks have no write mask, so intake appends without a read-modify-write of
the previous descriptor. Each open list owns one reserved empty slot at its
tail. An append writes the descriptor into that slot, with its next pointer set
to a freshly reserved slot, which becomes the new tail. A new list reserves two
slots. The reserved slot is taken from the bank after the previous one, so
that consecutive descriptors of a list rotate through the four banks and the
walker reads each bank every fourth cycle.

Intake decides at acceptance whether it can take a descriptor, so that no
descriptor ever waits inside the pipeline while it holds a write.
``desc_tready`` is a register and is high only while the sorter has a free
entry, every bank has two free slots for each descriptor in flight and the
next one, and the write queue has room for each descriptor in flight and the
next one. We check the worst case in all four banks because a descriptor's
bank is known only after its list-table read. A descriptor that ends up
needing fewer slots returns the rest when it is written.

Each bank serves one access a cycle and the walker has priority. Intake writes
wait in a write queue of 16 entries, which writes one entry into each bank
that the walker is not reading in that cycle.

A list enters the sorter with its first descriptor, keyed by that descriptor's
deadline and carrying its head pointer. Its tag is ``deadline[11:0]``, and a
later descriptor with another tag is dropped as a slot collision. The open bit
of each of the 256 lists is a flop that the core reset clears, and the list
memory is not read as valid after a reset.

Release
~~~~~~~

A list's window opens ``WINDOW`` ticks before its deadline. The window pops the
head when all of these hold:

- the air time is valid and the counter memory has been cleared,
- the head's window is open and the credit is not negative,
- the builder will be free within the pop-to-first-beat limit,
- the counter update queue has room.

The pop reads the list's tail and count from the list memory and clears its
open bit. A descriptor for that list index that arrives after the pop opens a
new list. A pop of list L waits while the intake pipeline or the write queue
holds a write of L.

Deadlines are compared modulo 2^24 ticks (34.13 ms). Intake drops a descriptor
whose deadline is now or has passed, or lies more than 2^22 ticks (8.53 ms)
ahead. Each key therefore enters the sorter within half the counter range of the
present.

Walk and build
~~~~~~~~~~~~~~

The walker reads one descriptor a cycle, frees its slot and passes it to the
builder's descriptor queue. The builder splits each descriptor into
``ceil(PRB count / PRB_PER_FRAME)`` frames, reads the carrier's VLAN ID and
eAxC ID from the header memory, sends one payload request per frame and merges
the returned payload behind the 34-byte header (36 with ``udCompHdr``) onto the
MAC stream. ``PRB_PER_FRAME`` is computed in the register block after each
change of the frame size, and the builder needs no divider. From release
1.1 a change is taken only between lists (see Release 1.1 below).
The builder keeps up to four payload requests outstanding, so that no idle
beat appears inside or between frames.

Pacing
~~~~~~

The bucket gains ``RATE / 2^16`` bytes a cycle up to ``DEPTH``. At 100 Gb/s
the MAC stream carries 12.5e9 / 805.664e6 = 15.515 bytes a cycle, and
``RATE`` resets to 15.515 x 2^16 = 0x0F83E1. Each frame debits its length plus
``OVERHEAD`` bytes, 24 by default (preamble and start delimiter 8, FCS 4,
inter-frame gap 12), when its first beat is loaded into the MAC output
register. The charge reaches the credit through three registers
(``first_loaded`` in the merge unit, the window's ``debit`` and ``credit``),
so a pop in the three cycles after the load does not see it. The credit can
therefore go negative by one list's bytes and the charge of one frame loaded
just before the pop.

With that overhead any frame length fits the datapath. A frame of L bytes
takes ceil(L/16) beats, at most (L + 15)/16 cycles, while the bucket allows
one every (L + 24)/15.515 cycles on average. The second is larger for any L,
because 15 x 15.515 < 24 x 16 and 1/16 < 1/15.515. For example, an 82-byte
frame takes 6 beats and is allowed one every 6.8 cycles, and a 1,474-byte frame
takes 93 beats against 96.5 cycles. The datapath moves 16 x 8 x 805.664e6 =
103.1 Gb/s. It keeps up with the paced rate as long as the builder leaves no
idle beat.

Counters
~~~~~~~~

The counters are updated once per list, because updating all three counters
of a carrier costs four memory cycles (read and write of two words). Updates
wait in an eight-entry queue that merges entries of the same carrier, and
pops stop while it is full. Descriptors dropped at intake are counted in flop
counters by cause. A host read of a carrier includes any queued update of it,
and a read of the low byte word latches the high word.

Store budgets
~~~~~~~~~~~~~

Descriptor slots
   There are 1,024 slots (4 x 256). An open list of n descriptors holds
   n + 1 slots, and up to ``SORT_DEPTH`` slots are reserved tails. With F
   descriptors in flight in intake, ``desc_tready`` falls once a bank has
   fewer than 2(F + 1) free slots. The lists rotate through the banks, which
   therefore fill about evenly, and intake stops with about 8(F + 1) slots
   free. With four in flight, for example, that is 40 slots, and with 32 open
   lists the store holds at least 1,024 - 40 - 32 = 952 descriptors.

Write queue
   The worst case we know is interleaved lists with their tails in one bank.
   Take 24 open lists whose tails are all in bank 0 and a host that sends one
   descriptor to each in turn. All 24 writes go to bank 0, one a cycle, while
   the walker reads bank 0 every fourth cycle. The bank takes 18 writes in
   those 24 cycles, so 6 wait, 7 counting the cycle in which a write enters
   the queue. The next 24 writes go to bank 1 while bank 0 drains, and the
   backlog does not build up from one round to the next. The same pattern
   peaks at 9 entries with 32 lists. The queue also keeps room for each
   descriptor in flight and the next one (5 with four in flight). Sixteen
   entries hold 9 + 5 = 14 at the planned depth, so intake runs at full rate
   in this case. At a depth of 48 the sorter keeps room for the four
   descriptors in flight, so at most 44 lists take appends at full rate. The
   pattern then peaks at 12 entries, and intake loses 2 cycles over four
   rounds of 44 appends (``+test=queue_worst``). Without the room term the
   queue still peaks at 12, so the term never decides whether a write is
   lost at the ports, only when intake is held back.
   Whatever the pattern, ``desc_tready`` keeps the queue from overflowing.
   Short lists whose heads sit in one bank can make the walker read that bank
   more often than every fourth cycle. A queued write then waits longer, and
   intake slows, but nothing is lost.

List memory ports
   At one descriptor a cycle intake uses the read port (tail, count and tag
   of the list) and the write port (the update) every cycle. A pop takes the
   read port in its cycle, and intake loses that cycle. For example, one
   symbol of a 100 MHz carrier is 273 PRBs, which take 28 bytes each with
   9-bit block floating point, about 7,650 bytes a list. At 100 Gb/s such
   lists end about every 490 cycles, and the pops cost about 0.2% of the
   intake rate.

Counter update queue
   One update takes four memory cycles. A sent list takes at least as many
   cycles as the beats of its frames, and a frame with a 48-byte PRB is
   82 bytes (6 beats). Sent traffic therefore keeps up. Dropped lists are
   walked without the builder. A list of n descriptors is reported n + 5
   cycles after its pop and the next pop follows the report, so dropped
   lists end at most one every eight cycles. The eight entries take a burst
   of eight carriers, merging repeats, before pops stop.

Special cases
~~~~~~~~~~~~~

Lateness
   A frame is judged late once, in the cycle its first beat is loaded into
   the MAC output register, which is after its payload request has left. A
   late frame is not sent. Its payload is read from ``pldat`` and discarded
   up to its ``tlast``, so that the next frame starts on its own payload, and
   the carrier's drop counter counts it.

Queued frames
   Each frame queued in the builder after a pop carries a sticky late bit.
   The bit is updated every cycle against the air time and is set while the
   air time is invalid. A MAC stall of 20 ms therefore cannot make a passed
   deadline look 14 ms ahead.

Expired lists
   A sweep checks one sorter entry a cycle and sets a sticky expired bit once
   the entry's deadline has passed, so no key ages past half the counter range
   while pops are held up (a MAC stalled for 20 ms, or a rate of 0). An
   expired list is popped without credit, and the walker drops it even while
   the builder is stalled.

Dropped lists
   The walker frees a dropped list's slots without payload requests or MAC
   beats and adds ``ceil(PRB count / PRB_PER_FRAME)`` per descriptor to the
   carrier's drop counter, the number of frames the builder would have made.
   It reads one descriptor a cycle, as for a sent list. Behind the bank read
   a divider of three stages, three quotient bits each, counts each
   descriptor's frames, and the report follows the last descriptor's data
   by five cycles. A dropped list of 8 descriptors of 511 PRBs at
   ``PRB_PER_FRAME`` 1 (4,088 frames) is thus read in 8 cycles and reported
   13 cycles after its pop.
   While ``PRB_PER_FRAME`` reads 0 each descriptor adds 1. In release 1.1
   that needs ``PRB_BYTES`` at 0 or an ``MTU`` shorter than the header,
   because no list is popped during a recompute. In release 1.0 it also
   happened during the recompute after a write or a cfg reset.

Air time
   The core takes a Gray sample only if it equals the last value or the last
   plus one. Any other sample, or the valid flag falling, makes the air time
   invalid. While it is invalid no list is popped, queued frames are marked
   late and ``desc_tready`` is low. When it becomes valid again all lists in
   the sorter belong to the old time base and are dropped and counted.

Core reset
   A core reset alone can cut a frame on the MAC stream. The MAC transmit path
   and the IQ buffer's read side must be reset with ``core_rst_n`` at the NIC
   level.

Pipeline and timing
-------------------

Pop to first beat
~~~~~~~~~~~~~~~~~

The first beat of a popped list must be on ``mac_tdata`` at most 7 cycles
after the pop, not counting cycles in which ``mac_tready`` or ``plreq_ready``
holds the block back. The header is 34 to 36 bytes, so the third beat of a
frame already carries payload, and the payload request has to leave first.

======  =================================================================
Cycle   Step
======  =================================================================
0       Pop. The head pointer goes to the banks and the carrier to the
        header memory
1       Descriptor and header words leave the memories. The first payload
        request is registered from the descriptor word
2       ``plreq_valid`` is high and the request is accepted
3 to 5  IQ buffer latency. At the end of cycle 5 header beat 0 is loaded
        into the MAC output register and lateness is judged. The frame's
        charge is taken from the credit at the end of cycle 7
6       Header beat 0 on ``mac_tdata``. The first payload beat arrives at
        the latest
7       Header beat 1
8       Beat 2, the last header bytes and the first payload bytes
======  =================================================================

Beat 0 is loaded in cycle 5 before any payload has arrived. This relies on the
IQ buffer's bound of 4 cycles from acceptance to first beat, which puts the
payload in the input register in time for beat 2. Beat 0 is out in cycle 6,
one cycle inside the limit. The designers look for more slack by reading the
head's first descriptor before the pop. An RTL assertion checks the limit in
all testbench runs.

Single-cycle loops
~~~~~~~~~~~~~~~~~~

Three loops must close in one period at SS with 5% OCV and 10% on the
memories. Flop figures are for ``SDFHx1`` (RVT, SS) at a light load, about
96 ps clock-to-output after derate and 35 ps setup.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Loop
     - Budget
     - Left for logic and wire
   * - Next pointer
     - 1241.2 - 218 x 1.1 (239.8) - 55 (setup, 50 x 1.1) - 35 = 911.4 ps.
       The memory clock offset is on both ends and cancels.
     - 911 ps, 868 ps before the 5% derate (estimate)
   * - Sorter compare and select
     - 1241.2 - 96 - 35 - 35 = 1,075 ps. The key register's early clock adds
       50 ps on the key's paths.
     - 1,075 ps, 1,125 ps from the key register
   * - Pacing credit
     - 1241.2 - 96 - 35 - 35 = 1,075 ps
     - 1,075 ps for add, clamp and subtract

The slots of a list rotate through the banks, so the next read of a list is
always in the following bank. The next pointer's row goes from one bank's
read data through the next bank's address mux into its address. The walker's
bank is known a cycle ahead, which keeps the write queue's choice out of the
loop.

The sorter compares the inserted key, fanned out to all entries, with each
entry's key modulo 2^24, and each entry then keeps its value, takes its
neighbour's or takes the new key. A pop in the same cycle shifts the other way.
The RTL compares an insert in its first cycle and places it in its second, so
the compare and the select each get a full period and the loop through the
entries holds only the select.

The credit is wider than it looks. It can fall by one list's bytes below zero,
and a list can reach about 2.9e8 bytes (1,023 descriptors of 511 one-PRB
frames, each with 36 header bytes, 255 payload bytes and 255 of overhead), so
the register needs 29 integer bits, a sign and 16 fraction bits. If add, clamp
and subtract in series do not fit, both outcomes of the clamp can be computed
at once and chosen by the compare, which leaves one adder and a mux in series.

The derate on the part of the clock tree that the two ends of a loop do not
have in common comes off these figures. With the registers of each loop placed
together it is small. Other long paths are pipelined in the RTL before the
first layout.

Skew schedule
~~~~~~~~~~~~~

The memory clock pins are clocked 100 ps early at SS. A read path then has
1241.2 - 239.8 - 35 - 35 + 100 = 1,031 ps (estimate), which pays for the
request length (``min(PRB count, PRB_PER_FRAME) x PRB_BYTES``) in cycle 1 of
the pop and for the header assembly. The paths into the memories lose the
100 ps and keep 1241.2 - 100 - 96 - 55 - 35 = 955 ps (estimate). Their address
and data registers sit in the channels next to the pins.

At FF the same tree gives about 53 ps. A memory input needs 50 x 1.1 + 8 = 63 ps
of hold. The 53 ps offset and the launching flop's 43 ps clock-to-output at FF
cover it with about 30 ps to spare, so the 805 memory inputs need almost no
hold buffers, where each would need about 22 ps without the offset. The read
side loses the 53 ps, but a memory's clock-to-output at FF is at least
218 x 0.9 = 196 ps. These figures are estimates.

The insert-key register (the deadline bits of intake's last stage, which drive
``sort_ins_key``) is clocked about 50 ps early at SS. That gives the key's
fan-out to the sorter entries 50 ps more, and the short path into the register
from the stage before pays for it. No offset is placed on a port
register, because sign-off holds registers on port paths within 5% of the
period of the mean arrival.

The final schedule is set from placed timing. Each offset must come within
15 ps of its plan, and none may exceed 150 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 28 10 10 16 16

   * - Offset
     - Paths served
     - Plan SS
     - Plan FF
     - Achieved SS
     - Achieved FF
   * - Clock pins of the seven memories, early
     - Memory reads to flops, hold at the memory inputs
     - 100 ps
     - 53 ps (estimate)
     - from the routed database
     - from the routed database
   * - Insert-key register (drives ``sort_ins_key``), early
     - Key fan-out to the entries' compare and select
     - 50 ps
     - 27 ps (estimate)
     - from the routed database
     - from the routed database
   * - Port registers
     - Port budgets
     - 0
     - 0
     - from the routed database
     - from the routed database

=============================================  =========  =======================
Tree figure                                    Limit      Achieved
=============================================  =========  =======================
``core_clk`` insertion delay, offsets aside    350 ps     from the routed database
Spread at the flops, offsets aside             80 ps      from the routed database
Hold-buffer area over cell area                8%         from the routed database
SLVT cells over all cells                      32%        from the routed database
=============================================  =========  =======================

Floorplan
---------

Outline
~~~~~~~

The outline is 2:1, long along the south edge. Releases 1.0 to 2.1 sized its
core for 53% utilization at the floorplan, counting the synthesized cells,
taps and macros, as derived below. From release 3.0 the die must be at most
22,279 um2, 15% below release 2.1's 26,211 um2, so that the NIC's next
floorplan can place its two instances. That bound sets the outline, and the
utilization follows from it (Release 3.0: area).

=======================================  ====================  ==========
Item                                     Arithmetic            um2
=======================================  ====================  ==========
Descriptor banks                         4 x 16.72 x 84.0      5,617.9
List memory                              8.36 x 33.6           280.9
Counter memory                           16.72 x 21.6          361.2
Header memory                            14.63 x 6.0           87.8
Macros                                                         6,348
Logic (48,500 cells at about 0.124 um2)                        6,000
Core at 53%                              12,348 / 0.53         23,298
=======================================  ====================  ==========

A 2:1 core of 23,298 um2 is sqrt(2 x 23,298) = 215.9 um wide, so the core is
216 x 108 um (400 rows of 0.27 um), at 52.9%. The die adds 4.32 um east and
west and 2.16 um north and south, 224.64 x 112.32 um. The macro sizes come from
their abstracts and the logic area is the estimate of the Size section, so the
outline is recomputed from the first synthesis. The 53% counts the synthesized
cells only. Scan flops, the clock tree and timing repair add to it later.

Macros
~~~~~~

The kit's memories have all their pins on the left edge, on M4. Each is
placed flush with the north edge and turned so that its pins face the logic
that uses them. Coordinates are of the lower left corner, in the core, and the
placement script snaps them to the site grid.

=================  =======  =========  ======  ===============================
Instance           x (um)   y (um)     Orient  Pins face
=================  =======  =========  ======  ===============================
``u_list_mem``     38.56    74.40      R0      Intake, to the west
``u_desc_bank0``   48.00    24.00      MY      Channel 1, to the east
``u_desc_bank1``   80.72    24.00      R0      Channel 1, to the west
``u_desc_bank2``   97.44    24.00      MY      Channel 2, to the east
``u_desc_bank3``   130.16   24.00      R0      Channel 2, to the west
``u_count_mem``    150.00   86.40      MY      Counters, to the east
``u_header_mem``   150.00   79.32      MY      Builder, to the east
=================  =======  =========  ======  ===============================

The banks are mirrored in pairs so that each pair's pins face a common channel
16 um wide, which holds that pair's address mux, write data and read
registers. The bank row then takes 4 x 16.72 + 2 x 16 = 98.9 um of the 102 um
between x = 48 and 150 um. Banks 1 and 2 abut on their pinless edges. The
banks leave a strip 24 um high along the south edge beneath them.

Regions
~~~~~~~

At about 0.124 um2 a cell, the units fill their regions as follows.

=================================  ========  ============================  =====
Region                             Free um2  Units                         Fill
=================================  ========  ============================  =====
West, x 0 to 48                    4,900     Intake, sorter, registers,    46%
                                             air time (18,000 cells)
Middle, channels and south strip   5,400     Descriptor store              18%
                                             (8,000 cells)
East, x 150 to 216                 6,680     Builder, walker, window,      42%
                                             counters (22,500 cells)
=================================  ========  ============================  =====

The three add up to the 16,980 um2 left beside the macros, which the logic
fills to 35% on average.

Intake and the sorter fill the west part, between the ``desc`` pins and the
banks. The AXI4-Lite logic and the synchronizers lie along the west edge. The
walker, window and builder fill the east part above the ``pldat`` and ``mac``
pins, with the counters next to the counter memory. The middle region is light
on purpose. It holds the store's queue and bitmaps, the ``pldat`` input
registers in the south strip, and the hold and repair buffers that the channels
need. The west part may spill into the strip under bank 0.

Pins
~~~~

=====  =================================================  ====  ==========  =========
Edge   Ports, in order                                    Pins  Core edge   Mean pitch
=====  =================================================  ====  ==========  =========
South  desc 98, plreq 34, pldat 131, mac 147, west to     410   216 um      0.527 um
       east
West   AXI4-Lite 106, clocks 3, resets 3, frame start 1,  130   108 um      0.831 um
       scan 17
=====  =================================================  ====  ==========  =========

South pins are on M5 and west pins on M4, both with a 48 nm track. The pin
table places them on whole tracks, 10 tracks (0.48 um) apart on the south edge
and 12 tracks (0.576 um) on the west. Consecutive groups of pins stand 60
tracks (2.88 um) apart, and each row is centred on its die edge. The south row
then spans 203.5 um and the west row 81.2 um.

Each stream port's bits follow the order of the block it faces, ``desc`` and
``plreq`` ascending from west to east, ``pldat`` and ``mac`` descending. The
pin table is a hand-off view.

Signals are routed on M1 to M7. M8 and M9 carry power only.

Power grid
----------

The grid has rails on M1 and M2, straps on M5 and M6 over the whole core and
the macros (pairs every 5.4 um), and a mesh on M7, M8 and M9 (pairs every
10.8 um). M6 and M8 both run east to west, so the M7 straps join them. The
straps of M9 are the block's supply pins (``VDD``, ``VSS``). The memories'
supply pins are M4 stripes across their full width, which the M5 straps
cross.

Static IR drop must stay within 3% per rail, 18.9 mV at 0.63 V, judged at SS
where the other targets are set, with the activity of the workload run. To
what each memory's view draws in that run, the analysis adds 5 mW for each
256x128 memory and 2 mW for each other one (26 mW in all), which is
conservative. Sign-off's power analysis of layout run 24 gives 44.2 mW for
the seven memories and 51.5 mW for the block, both estimates. The first
routed layout, with the mesh at 21.6 um, dropped 3.90% at the header memory,
whose 4.2 mW left the straps over it along M6 for up to 10.8 um. At a
10.8 um mesh sign-off reads 2.46% on VDD and 2.50% on VSS (layout run 24,
an estimate that rests on the memories' stated power).

Result
~~~~~~

Layout run 33, which the release runs rebuilt exactly, draws 34.50 mW on
the workload at SS (sign-off's power check), against 51.55 mW for release
1.1 and the goal of 41.2 mW. The memory clock pins fell from 17.33 to
0.27 mW, 17.06 mW as estimated, and each pin toggled in exactly its
enable's share of the cycles (``make power-gate-check``). Everything else
moved by under 0.1 mW: the new tree and the spare cells added 0.03 mW to
the clock tree and gates and 0.01 mW to the flops, and the hold buffers and
other logic drew 0.03 mW less. Measure (b) stays in reserve, and the saving
holds for the memories' views only (review row P1).

Spare cells
-----------

Release 2.0 has new base layers, so they carry spare cells for later changes
that touch only the metal layers. We aim at about 1% of the cells. The 1.1
layout had 57,629 standard cells, so about 575 spares.

The core is divided into 14 by 7 square tiles of 15.74 um (220.32 / 14 =
110.16 / 7), and each tile takes one group of spares at its centre. A group
and its tie cell are 5.02 um long and are laid side by side on the row at the
centre. The rows are cut round the macros and their keep-outs, so a tile whose
centre falls on a bank, the list memory or the counter and header memories
gets no group. That leaves 69 of the 98 tiles, among them the five tiles of
each bank channel. Each group holds:

==============  ========  =====  =============================================
Cell            In group  Total  Serves
==============  ========  =====  =============================================
``NAND2x1``     1         69     a NAND, or an AND or OR with the inverter
``NOR2x1``      1         69     a NOR, or an OR or AND with the inverter
``AOI22x1``     1         69     an and-or term, or a 2:1 mux
``OAI22x1``     1         69     an or-and term, or a 2:1 mux
``INVx1``       1         69     inversion
``BUFx2``       1         69     a buffer or a short delay
``SDFHx1``      2         138    a register, on a scan chain if needed
``TIELOx1``     1         69     the tie of the group
==============  ========  =====  =============================================

That gives 552 spares and 69 tie cells, 93.6 um2 in all. All are RVT, so
they leak least while idle.

The flow adds the groups after global placement and before timing repair.
Detailed placement then moves them to legal sites near their tile's centre
together with the rest of the logic. Every input of a group is tied low by
its tie cell, the flops' clock, data, scan input and scan enable included,
and every output is left open. The gates, the tie cell and the tie net are
``dont_touch``, so that repair neither resizes nor buffers them. Repair
notes the 69 tie nets as held on every run, and that is expected. The spare
flops are not ``dont_touch``, because the tree builder stops on a
``dont_touch`` flop. Nothing else in the flow changes them, since they lie
on no timed path.

The spare flops are scan flops, the same cell as the design's. Release 1.1
put each new register on a chain, and a spare ``SDFHx1`` can be linked into
a chain by metal alone (``SI`` from one flop's ``QN``, ``QN`` to the next
flop's ``SI`` and ``SE`` from a nearby ``scan_en`` net). With its clock
tied low a spare flop draws no clock power and holds an unknown value. When
a change takes one into use, its ``CLK`` goes from the tie to a leaf net of
its clock tree near it. The tree was not balanced for that pin, so the
flop's arrival must be timed after the change. A spare flop has only
``QN`` and no reset pin, so a reset needs a spare gate in front of ``D``,
as for every register of the design.

A change that takes a spare clears ``dont_touch`` on the spare and on its
tie net first, since the database refuses a connection to a ``dont_touch``
net. It also renames the spare (``eco_`` in front), so that the checks count
it as logic of the design. ``reports/3_spares.rpt`` of the layout lists the
count by cell and the legal place of every spare after detailed placement.

The layout check judges the spares on the placed layout:

- the count is the number of tiles with a group times the group, and lies
  between 0.9% and 1.1% of the standard cells,
- every group holds the cells of ``SPARE_GROUP``,
- each of those tiles holds exactly one group and no other tile holds a spare,
- every point on a row lies within 30 um (Manhattan) of a spare of each
  cell, about two tile pitches,
- every spare input is on the net of a spare tie cell that holds nothing
  else, and no spare output is in use.

A spare flop whose clock is still tied is left out of the scan rules of the
layout check and out of the clock sinks of the clock check. In layout run 30
the check passed with 552 spares, 1.03% of 53,537 standard cells placed, and
the farthest point 25.2 um from an ``SDFHx1``. The final layout of that run
has 58,269 standard cells, so the spares are 0.95% there.

Test
----

There are eight scan chains. Chains 0 to 5 hold ``core_clk`` flops, chain 6
``cfg_clk`` and chain 7 ``air_clk``. None crosses a domain. Synchronizer and
reset-synchronizer flops are not scanned, and no chain ends on a
synchronizer's first stage. Clock gates take ``scan_en`` on their test enable.
Flops are swapped for scan flops before placement and stitched by location
after it. ``SDFHx1`` has only an inverted output, and the data invert at each
flop of a chain. Each chain ends on a flop that the reset clears, so that
``scan_out`` is known after reset in functional use. The stitch finds one by
tracing the flop's D input back to a reset synchronizer and moves the nearest
such flop of the walk to the end of its chain.

In shift, hold is cut from the air-domain launch registers to the first stage
of each air-domain synchronizer and to the functional input of ``frame_time``,
because all three clock ports then carry one scan clock. Nothing captured there
reaches a chain, since the synchronizers are not scanned and every scan flop
takes its scan input. The shift simulation runs a second time with those 51
capture points held unknown (27 first stages and 24 ``frame_time`` inputs),
and every chain must still shift exactly.

The flow reads one SDC with ``scan_en`` left free, so that shift paths behind
clock gates get hold repair. The sign-off modes hold it at 0 (``func``) and 1
(``shift``) by case analysis. A shift simulation through every chain of the
final netlist, and a short four-state simulation in which no control output is
unknown after reset, cover what sign-off does not.

Verification
------------

The testbench checks the block against a reference model written from
Schio-FHS interface alone. Sign-off runs it in the twelve runs listed in
``design.json``, named here by their plusargs. A run can chain a second test,
which starts from its own seed when the first has finished
(``+next=reset_pairs +next_seed=17``). With ``+start=random`` the run powers up
from the simulator's random start state (Verilator's
``+verilator+rand+reset+2``). All three resets then fall before the first
clock edge and are each held for exactly 4 edges of their own clock, and the
seed sets the order in which they end. The test fails if the outputs show no
random state before the first edge.

Resets
~~~~~~

A reset of the minimum length is held for exactly 4 rising edges of its own
clock: 4.97 ns for ``core_rst_n``, 9.93 ns for ``cfg_rst_n`` and 8.14 ns for
``air_rst_n``. Four runs cover the reset requirements:

- ``+test=core_reset +seed=2 +next=latch_reset +next_seed=14``
- ``+test=cfg_reset +seed=3 +next=axil_resets +next_seed=15 +start=random``
- ``+test=air_reset +seed=4 +next=crossing_resets +next_seed=16 +start=random``
- ``+test=reset_sweep +seed=5 +next=reset_pairs +next_seed=17 +start=random``

In every run the testbench also checks that ``desc_tready``,
``pldat_tready``, ``plreq_valid`` and ``mac_tvalid`` are low during a core
reset and up to the third core edge after its release, that the AXI4-Lite
ready outputs are low during a cfg reset and up to the third cfg edge, and
that ``desc_tready`` is low during an air reset. A test that claims a reset
in mid-traffic fails if no frame was on the MAC stream as the reset fell, or
as one of them fell where two or three are asserted together.

.. list-table::
   :header-rows: 1
   :widths: 18 14 42 26

   * - Requirement
     - Test
     - What the test does
     - Partial or uncovered
   * - Core reset alone, mid-traffic
     - ``core_reset``, ``reset_sweep``
     - A core reset of 4 to 8 cycles with a frame on the MAC stream, payload
       requests outstanding and a descriptor offered, then new lists for
       every list that was open. ``reset_sweep`` repeats it at 4 cycles.
     -
   * - cfg reset alone, mid-traffic
     - ``cfg_reset``, ``reset_sweep``
     - A cfg reset of 4 to 8 cycles during a counter read, with traffic
       flowing. ``reset_sweep`` repeats it at 4 cycles.
     -
   * - Air reset alone, mid-traffic
     - ``air_reset``, ``reset_sweep``
     - An air reset of 16 to 24 air cycles, and one of 4 to 8, with the old
       lists dropped and counted. ``reset_sweep`` repeats it at 4 cycles.
     -
   * - First cycle after a core reset, descriptor stream
     - ``core_reset``
     - A descriptor waits on the port through the reset and is offered at
       the first edge after it. It must not be taken before the third edge
       and is then judged by the model.
     - The air time is invalid for a few cycles after a core reset, so the
       descriptor cannot be taken in that first cycle.
   * - First cycle after a core reset, payload, request and MAC streams
     - every core reset
     - The MAC holds ``mac_tready`` high, and the IQ buffer raises
       ``plreq_ready`` at the first edge after the release. ``pldat_tready``,
       ``plreq_valid`` and ``mac_tvalid`` must stay low up to the third edge.
     - Payload data can only follow a request, and the IQ buffer is reset
       with the core, so no payload beat is offered in that cycle. No
       request or frame can follow before the 128-cycle counter clear ends.
   * - First cycle after a core reset, AXI4-Lite access to core state
     - ``axil_resets``, ``core_reset``
     - A counter read, a header read and a header write taken at the first
       cfg edge after the core leaves its reset end with SLVERR, and the
       header entry keeps its value. ``core_reset`` repeats them during the
       counter clear.
     - The first access after the clear ends is not timed.
   * - First cycle after a cfg reset, AXI4-Lite
     - ``axil_resets``, ``cfg_reset``
     - A write of ``WINDOW`` and a read of ``MTU`` or ``RATE`` offered for the
       first edge after the release, four times, and a header write there
       after a header write cut by the reset, at 12 offsets. ``cfg_reset``
       reads ``ID`` there.
     -
   * - First cycle after an air reset, frame start
     - ``air_reset``
     - A pulse sampled at the third air edge after the release is reported
       with its time, and one at the second edge is not.
     -
   * - Each reset alone at minimum length
     - ``reset_sweep``, ``crossing_resets``, ``axil_resets``
     - Each reset alone in mid-traffic, and the sweeps below.
     -
   * - All three together at minimum length
     - ``reset_sweep``, runs with ``+start=random``
     - All three at once in mid-traffic, three times. At power-up all three
       from a random state, in three runs.
     - No other combination of all three is tried.
   * - Pairs at minimum length
     - ``reset_pairs``
     - Core and cfg, core and air, cfg and air in mid-traffic, the second
       asserted exactly 0, 3, 6 or 12 ns after the first, or 3, 6 or 12 ns
       before it, seven times for each pair. The test fails unless each pair
       was seen one after the other, overlapping and one inside the other.
       Each pair is followed by a frame start and lists that must all be
       sent.
     - Where the first reset falls inside its cycle comes from the seed, and
       the relations come from the offsets alone. The cfg and air pair is
       one inside the other only at offset 0.
   * - Random start state
     - runs with ``+start=random``
     - The first test of the run starts from random values in every
       register and memory model.
     - Only the power-up reset meets a random state. Later resets meet the
       state that traffic left. Verilator's start state has no unknowns,
       so X propagation is left to the four-state reset check (Test).
   * - Each cycle of the Gray air-time crossing
     - ``crossing_resets``
     - Air resets, then core resets, at each quarter core cycle over seven
       core cycles from an air edge (28 positions each), which spans a Gray
       sample from its launch until the core takes it. A list waits in the
       sorter, ``AIR_TIME`` must follow our count afterwards, and a new list
       must be sent.
     - The simulation has no delays, so all bits of a Gray word change at
       one edge. Bits that resolve apart are bounded by the 600 ps maximum
       delay (Crossings).
   * - Each cycle of the frame-start toggle and held count
     - ``reset_sweep``, ``crossing_resets``, ``air_reset``
     - Air resets at each of 10 air cycles from a pulse: the capture is
       either reported with its time or not at all, and nothing changes
       later. cfg resets at each cfg cycle from 3 before a pulse to 10 after
       it, where ``crossing_resets`` fails unless captures were both
       cleared and reported.
     - ``reset_sweep`` logs how many captures were lost and reported but
       does not require both.
   * - Each cycle of an AXI4-Lite access to core state, and its answer
     - ``reset_sweep``, ``axil_resets``, ``latch_reset``
     - cfg resets and core resets at each of 12 cfg cycles of a counter read
       and of a header write. Header writes cut by a cfg reset and header
       reads cut by a cfg or core reset at 12 cycles. A core reset of 6
       cycles at 88 offsets 200 ps apart, from 4.95 ns before to 12.45 ns
       after the handshake of a packet count read and of a latched high word
       read. Each answer must be OKAY with the right data, SLVERR with data
       0 (core reset) or none (cfg reset), and a cut write lands whole or
       not at all.
     - The sweeps step by cfg cycles, apart from ``latch_reset``.
       ``reset_sweep`` and ``axil_resets`` log how many accesses were
       answered and cut but do not require both.

A dropped list adds 1 per descriptor while ``PRB_PER_FRAME`` reads 0, and
the testbench cannot see when the walker drops a list. It therefore accepts
1 or ``ceil(PRB count / PRB_PER_FRAME)`` for each descriptor of a list that
sent nothing and may have been dropped while the value may read 0, and
exactly the ceil figure for every other. The value may read 0 from the fall
of a cfg reset, or the start of a write of ``MTU``, ``PRB_BYTES`` or
``COMP``, to 16 cfg cycles after the cfg domain leaves the reset or the write
is answered. A list of an old time base may be dropped from the release of
the air reset until the test takes its lists as gone, 200 to 3,000 core
cycles after the air time is valid again. A list of the current time base may
be dropped from its deadline until 1,500 ticks after it.

Release 1.1 testbench
~~~~~~~~~~~~~~~~~~~~~

Release 1.1 takes a write of ``MTU``, ``PRB_BYTES``, ``COMP`` or
``FRAME_SIZE`` only between lists (Schio-FHS interface, Frame size changes).
Its testbench is the one above with ``eco/tb.patch`` applied, and
``make eco-src`` builds both into ``build/eco/src``. The twelve runs in
``eco/design.json`` are those of release 1.0 with a second test chained to two
runs that had none:

- ``+test=intake_burst +seed=8 +next=size_changes +next_seed=19``
- ``+test=stall_cases +seed=10 +next=size_resets +next_seed=20``

The reference model no longer splits a descriptor into frames at intake. A
list keeps its descriptors and is split with the frame size that it takes
at its pop. A write gives its size to the lists popped after the first core
cycle in which its ``bvalid`` is high, so a list popped in the core cycle
right after the edge that asserts the response keeps the old size. A
``FRAME_SIZE`` write is one write of all three registers. A cfg reset gives
the reset values to the lists popped after the cycle that follows its first
cfg edge.

No port shows a pop, so the testbench works two ways. Sign-off runs it from
the ports alone, because its mutant and gate-level checks build it on a flat
netlist and its design check refuses a reference inside the design. A list
then takes one of the sizes that were in force between its last descriptor
and its first payload request, and its requests and frames decide which. A
list that sent nothing may have been dropped with any of those sizes, so
its carrier's drop counter may show any of the frame counts they give. Our
own runs (``make eco-bench-check`` and ``make eco-bench-seeds``, see
``tools/``) take ``tb/fhs_tb_pops.sv`` as the top. It reads
``u_window.pop``, ``pop_list`` and ``pop_drop``, and at each cfg edge the
register block's ``frame_size_written``, ``frame_size_apply``,
``divide_busy`` and ``frame_size_pending``, which place every write against
the apply of a change. With the pops the model knows each list's size and
the list that each descriptor joins, and every drop count is compared
exactly. The RTL assertion ``pop_to_first_beat`` in the builder checks every
list popped to send, so sign-off's runs check pop to first beat too, through
the assertion rather than the bench's own count.

.. list-table::
   :header-rows: 1
   :widths: 18 64 18

   * - Check
     - What it requires
     - Runs
   * - Frames
     - Every frame, byte for byte, as built with its list's size. A frame
       longer than MTU + 18 of that size, and one whose numPrbu is not what
       that size gives, also fail with a message of their own.
     - all
   * - ``STATUS``
     - Bit 2 high in a read whose address is taken at or after the edge
       that asserts the first response of a change, while a list popped
       before the change is surely in flight, and low in a read taken
       before that edge once the change before has ended. ``PRB_PER_FRAME``
       is the value in force before the change, that of a size written
       since, or 0. Once the change has been taken, bit 2 is low and
       ``PRB_PER_FRAME`` is that of the size last written. Bits 31:16 and
       7:3 are 0.
     - all
   * - Read back
     - ``MTU``, ``PRB_BYTES``, ``COMP`` and ``FRAME_SIZE`` read the value
       last written, pending or not, and the reset values right after a cfg
       reset. No write leaves ``MTU`` above 16,365.
     - all
   * - Lists in flight
     - No list is popped after a change while a list popped before it still
       has frames to send before its deadline, and no such list sends a
       beat after that pop.
     - own
   * - cfg reset
     - No list is popped, drops included, from the second core cycle after
       the reset's first cfg edge until its release.
     - own
   * - Wait
     - Pops resume at most 20 cfg cycles after the lists in flight have
       left and at most 32 after the last response, whichever is later. A
       cfg reset replaces the writes before it, and pops resume at most 20
       cfg cycles after the later of its release and the lists in flight
       leaving. The first pop may follow up to 4 core cycles later.
       ``STATUS`` bit 2 is low past that bound.
     - own, a missing pop in ``size_changes`` and ``size_resets`` only
   * - Edges
     - ``size_changes`` fails without a ``STATUS`` read at the edge of a
       first response and one at the cfg edge before it. In our own runs it
       also fails without a write answered at every cfg cycle from 2 before
       an apply to 17 after it, and without a judged change whose lists in
       flight include one popped in the first core cycle after the response.
     - ``size_changes``
   * - Pop to first beat
     - At most 7 cycles for every list popped to send (below).
     - own, and the RTL assertion in all

The wait is judged where the bound is known and a list was ready at least
4 cycles before the pop that ended the change. Every other change is counted
by its reason in the run's log: a list in flight was dropped, reached its
deadline or was cut by an air reset (its end cannot be seen at the ports), a
core reset took part, or no list could surely be popped, because the list at
the head of the sorter still had a descriptor in intake, its window was not
open, or ``PRB_PER_FRAME`` was 0. A list more than 1,500 ticks past its
deadline, whose frame is not the one on the MAC, no longer counts as in
flight. Where a list was ready past the bound and no pop came, the run fails.

``size_changes`` writes the three registers and ``FRAME_SIZE`` at random
cycles, one to three writes at a time so that later ones find a change
pending, 30% of them with some byte strobes off, and sets ``COMP.enable``
both ways. At most three lists of one to three descriptors of 1 to 120 PRBs
are in flight. For its first 16,000 cycles every list must be sent. For the
next 16,000 the MAC stalls at times on the first frame of a list past that
list's deadline, so that its other frames are dropped as late while a second
list passes its deadline in the sorter and is dropped at its pop, and every
eighth write step sets ``PRB_BYTES`` to 0 or ``MTU`` below the header and one
PRB, through a single register or ``FRAME_SIZE``, for 100 to 600 cycles. The
test fails if it had no write within 64 cycles of the one before, no
``PRB_PER_FRAME`` of 0, no list that sent nothing or no frame dropped as
late.

Two sweeps at full speed follow, for review rows F4 and F5. In the first, a
list's last beat waits at the MAC with a ``FRAME_SIZE`` write pending. The
MAC lets it go, and a second write follows from 6 cfg cycles before to 22
after, one step a round, so that its response falls in every cfg cycle from
4 before the apply to 24 after it. The next list must be built with the
second size. In the second, a list stalls in its last frame with 16 beats
left while two lists wait in the sorter with their windows open. The MAC
lets it go from 14 core cycles before a ``FRAME_SIZE`` write to 8 after, so
that the next list is popped in each core cycle around the write's response,
once in the first core cycle after it, and that list then counts as in
flight for the 20-cycle bound. A ``STATUS`` read is taken 4 or 2 core cycles
before the response edge, at it, or 2 after it.

``size_resets`` holds a list in flight on a MAC stall with a ``PRB_BYTES``
write pending and gives a cfg reset, then does the same with an ``MTU``
write and a core reset. The list in flight keeps the size it was popped
with, the next list takes the reset values and not the written ones, and
after the core reset no change is pending and the next list takes the
written ``MTU``. Last, it gives a cfg reset of 200 cfg cycles while a list
leaves the MAC, a second list passes its deadline in the sorter and a third
waits with its window open. The second must not be dropped before the
release, and pops must resume within 20 cfg cycles of it (review row F6).

Pop to first beat
^^^^^^^^^^^^^^^^^

For every list popped to send, the testbench counts the cycles from the pop
to the first beat of the list's first frame on ``mac_tdata``, less the
cycles from the pop to the one before that beat in which ``mac_tready`` was
low with ``mac_tvalid`` high or ``plreq_valid`` was high with ``plreq_ready``
low. The limit is 7. We found no other cycle that had to be left out. Two
kinds of list have no first beat and are counted apart: a list whose every
frame was dropped as late (lateness follows the list's deadline, so once a
frame is late the rest are too), and a list that a core reset ended. A run
fails if its measured lists and these two do not add up to its pops to
send. The RTL assertion in the builder counts from the pop to the cycle that
loads the first beat, so its limit of 6 is the same bound. Its wait ends at
the list's first start, or at the drop of a late first frame, so it now
checks every list, where release 1.0's ended at the first decision.

``make eco-bench-check`` (the simulator, four states) at commit 2cb0ce1 gave:

==========================================  ========  =====  ==========  ==========
Run                                         Measured  Worst  All frames  Core reset
                                                             late
==========================================  ========  =====  ==========  ==========
``workload``                                416       7      0           0
``random``                                  243       7      5           0
``core_reset``, ``latch_reset``             292       7      0           2
``cfg_reset``, ``axil_resets``              288       7      0           0
``air_reset``, ``crossing_resets``          303       7      0           1
``reset_sweep``, ``reset_pairs``            493       7      0           19
``sorter_fill``                             345       7      0           0
``short_frames``, ``list_chain``            96        7      0           0
``intake_burst``, ``size_changes``          253       7      2           0
``drop_storm``, ``counter_updates``         11        7      9           0
``stall_cases``, ``size_resets``            108       7      4           1
``registers``, ``queue_worst``              67        7      1           0
==========================================  ========  =====  ==========  ==========

All 2,915 lists met the limit, and every run had lists at exactly 7. All
twelve runs pass on the corrected RTL (commit d3e68ec). The wait was judged
as follows:

==============================  =======  ==============================  =============
Run                             Judged   Bound set by                    Least slack
==============================  =======  ==============================  =============
``size_changes`` (seed 19)      43 / 99  lists in flight leaving (23)    4 core cycles
                                         last write (20)                 7 core cycles
``size_resets`` (seed 20)       2 / 6    lists in flight leaving (1)     5 core cycles
                                         release of the cfg reset (1)    5 core cycles
==============================  =======  ==============================  =============

In ``size_changes`` writes were answered 1 to 27 times in every cfg cycle
from 4 before an apply to 23 after it, and one list was popped in the first
core cycle after a response, in a change that was judged. ``make
eco-bench-seeds`` ran seeds 101 to 130 of both tests both ways. Verilator
from the ports passed all 60 runs. With the pops, all 30 runs of
``size_changes`` passed: 6,635 lists met the pop-to-first-beat limit (worst
7), and 1,245 of 3,052 changes were judged, with a least slack of 1 core
cycle against the last write (696 changes) and 3 against the lists leaving
(549). On the first 1.1 RTL all 30 runs of ``size_resets`` failed on the long
cfg reset alone, missing its bound by 26 or 27 core cycles, while the 30
changes after the short cfg reset were judged with a least slack of 5;
their 150 lists met the pop-to-first-beat limit (worst 6).

That miss was in the RTL. While a cfg reset was asserted with no list in
flight, ``fhs_regs`` applied the change at every cfg edge and each apply
started the divider, but the reset also kept ``frame_size_pending`` set.
After the release the change was applied and divided a second time, and
pops resumed about 33 cfg cycles after the release instead of at most 20.
In ``size_resets`` with seed 20 the reset was released in cycle 4,948 and
the list past its deadline was popped as a drop in cycle 5,014, 26 cycles
past its bound of 4,988. The corrected RTL keeps the change pending in a
reset only while a list is in flight, so the last apply is at the reset's
last edge, and ``size_resets`` with seed 20 now meets the bound with 5 core
cycles to spare. ``make eco-bench-seeds`` on the corrected RTL passed all
120 runs of seeds 101 to 130 (both tests, both ways). With the pops,
``size_resets`` judged 30 changes against the release of a cfg reset with a
least slack of 5 core cycles, and ``size_changes`` gave the figures above
again (6,635 lists, worst 7; least slack 1 and 3 core cycles).

Each new check was seen to fail on a bad input. ``make eco-bench-cases``
plants the four edits of ``eco/rtl.patch`` in ``tests/cases/size_*.patch``
one at a time and needs each run to fail with its own message:

=================================  ==================================  ===============================================
Bad input                          Run                                 Failure
=================================  ==================================  ===============================================
``size_write_at_apply_lost``       ``size_changes``, seed 19           ``PRB_PER_FRAME`` after the change is that of
                                                                       the size before the lost write
``size_claimed_pop_idle``          ``size_changes``, seed 19           ``STATUS[2]`` low while a list is in flight
``size_status_after_response``     ``size_changes``, seed 19           ``STATUS[2]`` low in the read taken at the
                                                                       response edge
``size_cfg_reset_no_hold``         ``size_resets``, seed 20            A list popped as a drop in the long cfg reset
=================================  ==================================  ===============================================

Sign-off of the 1.1 bench
^^^^^^^^^^^^^^^^^^^^^^^^^

``signoff/schio_fhs_1_1.faults.toml`` holds the faults of release 1.1 for
its sign-off configuration. Both builds run ``make eco-src``, because a fault
reaches the 1.1 RTL only through the patched copy.

=========================  =========================================  ===============================================
Fault                      Hazard                                     Caught by
=========================  =========================================  ===============================================
``size_applied_at_once``   Release 1.0's behaviour: a write taken     bench, ``intake_burst``, ``size_changes`` run
                           without waiting for the lists in flight    (a payload byte of a list whose size changed
                           (a patch of ``eco/rtl.patch``)             under it)
``frames_accept_late``     First beat 8 cycles after the pop          ``make eco-bench-run`` of ``short_frames``,
                                                                      where the bench's pop-to-first-beat message
                                                                      and the RTL assertion both fail
=========================  =========================================  ===============================================

With ``signoff run signoff/schio_fhs_1_1.toml -j 4 --only ...``, each group
with its own ``--out``, where ``signoff/schio_fhs_1_1.toml`` is the release
1.0 configuration with ``eco/design.json`` and these faults, at commit
2cb0ce1:

==============================  ==========================================================
Check                           Result
==============================  ==========================================================
design                          Pass
bench                           All 12 runs pass, 27.3 s of Verilator time in all
coverage                        Lines 100% (1,296), branches 583 of 584, the one left the
                                builder branch that release 1.0 leaves uncovered
mutants                         27 of 30 and 19 of 20 caught
faults                          Both caught, in 6.5 minutes
==============================  ==========================================================

``tb/`` and ``rtl/`` are unchanged, and the release 1.0 bench on release
1.0 (``signoff run signoff/schio_fhs.toml -j 4 --only bench``) passed all
twelve runs at the same commit.

The mutants that survive are the three of release 1.0 (the Gray
synchronizer's reset term, the sorter's sweep and the list table's
``read_upper``) and one in the new logic, ``!pop_plan`` stuck at 1 in the
window's ``list_idle``. That one cannot change an output. A pop is planned
only while no change is pending and ``PRB_PER_FRAME`` is not being
recomputed, so a planned pop in the core cycle before edge E means that no
change was pending before E. The mutant lets ``list_idle`` read high in the
core cycle after E only. If E is a cfg edge, the registers next sample
``list_idle`` two core cycles later, when the claim holds it low in either
design. If E is not a cfg edge, the next cfg edge does sample that cycle,
but the pending flag changes only at cfg edges and is still low there, so
no change can be taken. The mutant passed all twelve runs of this bench,
the sweep of pops around a response included. Of the new logic the draw
took two other mutants, ``frame_size_pending`` and ``divide_load`` stuck at
0, and both were caught.

These points remain open:

- The pops are seen only in our own runs of the RTL. Sign-off's bench and
  mutant runs, and its gate-level runs once release 1.1 has a layout, do
  without the bench's pop-to-first-beat count, the check on lists popped
  while a change waits, the hold in a cfg reset and the wait bounds. There
  the RTL assertion still checks pop to first beat for every list, and a
  list dropped near a change may count any of the frame counts of its
  possible sizes. The apply reads of ``tb/fhs_tb_pops.sv`` name registers
  of ``fhs_regs`` and have to follow any change of them.
- The check of pops in a cfg reset starts in the second core cycle after
  the reset's first cfg edge, as for a write. The interface allows no pop
  while the reset is asserted, and a pop planned before that edge can come
  up to three core cycles after the reset falls. No test aims at that case.
- ``size_applied_at_once`` edits ``eco/rtl.patch`` and has to be made again
  when that patch changes.
- The wait bound is judged for about 40% of the changes. The end of a
  dropped list's walk and of a frame dropped as late without a payload
  request cannot be seen at the ports.

Release 2.1 testbench
~~~~~~~~~~~~~~~~~~~~~

Release 2.1 keeps the frame size in force for a list popped at a cfg
reset, the one claimed at the reset's first cfg edge included (Schio-FHS
interface, Frame size changes). The testbench is one tree from this
release on: ``tb/`` holds the release 1.1 bench with its patch folded in,
and sign-off and our own runs read it as it stands.

The reference model already gave the reset values only to the lists
popped after the core cycle that follows the reset's first cfg edge. Seen
from the ports it now also takes the rule that no list is popped while the
reset is asserted. A list whose first payload request comes after that
cycle and before the release was therefore popped in it at the latest, and
can only have the frame size that was in force then. A list first
requested after the release may still have either size, and its requests
and frames decide.

``cfg_reset_at_pop`` follows ``sorter_fill`` in run 7
(``+test=sorter_fill +seed=6 +next=cfg_reset_at_pop +next_seed=21``). Each
round takes one list of one 100-PRB section and asserts a cfg reset of 4 to
8 cfg cycles in one core cycle of a sweep, 0 to 9 core cycles after the
core edge that takes the descriptor, at a point in that cycle drawn from
the seed. It aims at the pop planned just before the reset's first cfg
edge, which the release 1.1 bench left without a test. The descriptor is
taken at a cfg edge (phase 0) or one core cycle later (phase 1), and the
frame size in force is either the reset values or ``MTU`` 1000. With the reset values a list leaves as four frames
(30, 30, 30 and 10 PRBs, the last 514 bytes), with ``MTU`` 1000 as five of
20 PRBs (994 bytes), so 40 rounds in all. In our runs the list is popped 7
core cycles after the take. From offset 4 in phase 0 and offset 5 in phase
1 it is popped before the reset takes effect, and the reset's first cfg
edge is then the edge that claims the pop. At the smaller offsets the list
waits for the reset to end.

The model judges every request and frame, and the carrier's counters are
read after each round. Besides, a list whose first beat leaves before the
release must have the frame size in force at its pop, and one whose first
beat leaves more than 9 core cycles after the release must have the reset
values. The test fails unless both kinds were seen in each phase and with
each size.

Sixteen more rounds drop a list at its pop. With ``WINDOW`` at 0 no list
is sent, and a list is dropped once the core's air time reaches its
deadline. The test reads how far ``AIR_TIME`` lies behind its own count
and sweeps the reset over 8 core cycles around that moment, twice, with
``MTU`` 1000 in force (5 drops for the section, against 4 with the reset
values). Seen from the ports a list that sent nothing counts as dropped
only long after its deadline, so the drop counts are judged in the final
check. The reset returns ``WINDOW`` to its reset value, so a list held
through it may also be sent. Because ``air_clk`` is asynchronous, the
phase of the drop against ``cfg_clk`` varies, and a drop claimed at the
reset's first edge itself is reached at some seeds only. Run alone with
seeds 21, 22, 24 and 25 the test had 1 to 5 such drops and with seed 23
none, which the run then notes. It does not fail on it.

``make bench-run BENCH_RUN='+test=sorter_fill +seed=6 +next=cfg_reset_at_pop
+next_seed=21'`` (the simulator with the pops read) passed with these
rounds:

=====================================  =======  =======
Round                                  Phase 0  Phase 1
=====================================  =======  =======
Sent in the reset, reset values        6        5
Sent in the reset, ``MTU`` 1000        6        5
Sent after the reset, reset values     4        5
Sent after the reset, ``MTU`` 1000     4        5
=====================================  =======  =======

Of the 16 drops, 10 were popped before the reset, 1 at its first edge and
5 after it. The run took 95,111 core cycles, and every list met the
pop-to-first-beat limit (385 lists, worst 7).

On the RTL of release 2.1, with ``signoff run signoff/schio_fhs.toml -j 4
--only ...`` and each group in its own ``--out`` (faults with the saved
layout and netlist given by ``-D layout=`` and ``-D synth=``):

==============================  ==========================================================
Check                           Result
==============================  ==========================================================
bench                           All 12 runs pass. Run 7 took 4.3 s of Verilator's CPU time
                                (``sorter_fill`` 1.5 s of it run alone), and the twelve runs
                                32.6 s, on a machine with a load of about 25
coverage                        Lines 100% (1,298), branches 584 of 585, the one left the
                                builder branch that release 1.0 leaves uncovered
mutants                         28 of 30 and 19 of 20 caught. ``!pop_plan`` stuck at 1 in
                                the window's ``list_idle``, which the release 1.1 section
                                takes as unable to change an output, is caught by run 7.
                                The survivors are the three of release 1.0
faults                          10 of 10 caught in 18 minutes, ``cfg_reset_at_pop`` by run 7
                                (a payload request of 4,800 bytes that no frame size
                                gives). The timing fault runs only at a release
==============================  ==========================================================

The bench, coverage and mutant runs came before the count of lists without
a first beat was mended (below), which acts only where the pops are read,
and the faults run after it.

``reset_pairs`` reached all three relations of each pair at seed 17 only
among those tried. The reset not delayed by the offset fell at a point of
its own cycle drawn apart from the other, so the real distance between
the two was the offset plus or minus up to a cycle, and the cfg and air
pair, whose resets differ by 1.8 ns in length, was one inside the other
only where the two draws happened to fit. Both resets now fall after one
delay drawn within a core cycle, the second exactly the offset after the
first. With resets of 4.98, 9.94 and 8.15 ns the offsets then give each
relation of each pair at any seed, the cfg and air pair one inside the
other at offset 0. Run alone in the simulator with the pops read
(``make bench-run``), seeds 17, 18, 20, 24 and 25 all passed with the same
counts: core and cfg, and core and air, 3 times one after the other, 2
overlapping and 2 one inside the other, cfg and air 2, 4 and 1 times.

With the exact offsets, run 6 pops a list a few core cycles before an air
reset (seed 17, cfg and air at -3 ns), and the block drops its queued
frames as late. The end-of-run count of lists without a first beat judged
that list's deadline against the new time base and failed our own run of
run 6. A popped list of an older time base now counts as one whose every
frame was dropped, and ``make bench-check`` passed all twelve runs (run 6:
512 lists popped to send, 493 measured, 1 with every frame dropped, 18
ended by a core reset). ``make bench-cases`` rejected its four bad inputs
as before.

Release 3.1 testbench
~~~~~~~~~~~~~~~~~~~~~

Release 3.1 walks a dropped list one descriptor a cycle (Schio-FHS
interface, Release), and the testbench times each walk. In every run that
reads the pops it takes each dropped list's pop with its descriptor count
n and the reference model's frame count, and the walker's drop report must
come within n + 8 cycles of the pop, with the model's carrier and count.
Every dropped pop must be reported, or cut by a core reset, before the run
ends. The walker reports at n + 5, so the least margin is 3 cycles in each
run that drops a list.

``drop_walk`` follows ``random`` in run 2 (``+test=random +seed=1
+next=drop_walk +next_seed=22``) and judges from the ports alone, so
sign-off's runs check it too. Each case drops one list and puts one list
behind it, whose window a write of ``WINDOW`` opens once the dropped list
has expired. The list behind must be sent, its first beat at most n + 32
cycles after the write's response, and the carrier's drop counter must by
then hold the whole count of the dropped list. The first case is 8
sections of 511 PRBs at ``PRB_PER_FRAME`` 1 (``MTU`` 64, ``PRB_BYTES`` 48)
with a 2-PRB list behind it whose deadline lies 1,490 ticks after its
window opens.

==================  ================================  ==============  =================
``PRB_PER_FRAME``   Dropped list                      Frames dropped  List behind sent
==================  ================================  ==============  =================
1                   8 sections of 511 PRBs            4,088           after 5 cycles
1                   537 sections of 511 PRBs          274,407         after 528 cycles
1                   200 sections, random PRB counts   57,790          after 190 cycles
30                  40 sections of 273 PRBs           400             after 31 cycles
30                  400 sections, random              4,257           after 391 cycles
52, udCompHdr       300 sections, random              1,684           after 291 cycles
==================  ================================  ==============  =================

The last column counts from the ``WINDOW`` write's response, in
``make bench-check`` at commit b78f6d0.

The second part of the test, which also runs alone as
``drop_walk_queues``, repeats the write queue case of review row S1 beside
the walk of a dropped list of 500 descriptors, whose reads take each bank
every fourth cycle. The 44 lists with their tails in one bank take four
rounds of appends, intake must be held back for queue room at least once,
the appends must fall inside the walk, and every list must be sent whole
(176 appends in 179 cycles, intake held back for 2). Four bursts of 40
dropped lists of one or two descriptors on one deadline, on 10 to 12
carriers with repeats and at ``PRB_PER_FRAME`` 30, 1, 0 and 30, then load
the counter update queue while the host reads the drop counters, and every
count must be exact. The dropped lists pop at least 8 cycles apart and the
queue drains an update in 4, so the bursts never fill the queue.

On release 3.0's walker the run fails: the 8-descriptor list has no drop
report by n + 8 = 16 cycles after its pop, the list behind it is dropped as
late, and its carrier's drop counter has not moved 2,462 cycles after the
window opened. Sign-off's faults check plants that walker
(``walker_drop_per_frame``), and ``make bench-cases`` plants one that
counts a dropped descriptor as one frame, which the drop report check
rejects.

Size
----

=================================================  ===============
Unit                                               Estimated cells
=================================================  ===============
Sorter, 32 entries of 43 bits                      7,000
Intake and list table logic                        6,000
Descriptor store (bitmaps, queue, muxes)           8,000
Walker and window                                  4,000
Builder (headers, payload queue, merge)            16,000
Counters                                           2,500
Registers and air time                             5,000
Total                                              about 48,500
=================================================  ===============

A sorter entry holds a 24-bit key, a 10-bit head pointer, an 8-bit list index
and the expired bit, and costs about 220 cells. Within its accepted range
``SORT_DEPTH`` moves the total by about 1,760 cells down (24 entries) and
3,520 up (48). It is set after the first synthesis to come nearest 50,000
cells. If the design is still off that size at either end, the estimate is
corrected, and the design is neither padded nor cut.

RTL freeze
----------

The RTL is frozen at commit eedf347. Its last two changes came from
verification: the send rule that the walker's formal proofs assume became
an assertion in the walker, and a latched ``bytes[63:32]`` read that meets
a core reset now ends with SLVERR, as every other counter access does
(``+test=latch_reset``). From here on an RTL change needs a reason from a
sign-off report, a review row or a failing test, and the reason goes into
the commit message. A change to the walker, the window's pop condition or
the builder's ``builder_pop_ok`` and ``bd_room`` also means running the
formal proofs again (Schio-FHS formal proofs), because the coverage
exclusions rest on them.

Since the freeze the RTL has not changed. Two points that the interface
left open were written into it as the RTL behaves, once the reset tests
met them: a cfg reset starts the recompute of ``PRB_PER_FRAME`` as a write
does, and a dropped descriptor counts 1 while that value reads 0. The
pop-to-first-beat assertion in the builder checks only lists whose first
frame starts at its first decision (see the README's open items). Widening
it is an RTL change and waits for the next one that has a reason of its
own.

Release 1.1
-----------

Release 1.1 changes the RTL after the freeze for one reason, review row F1:
a write of ``MTU``, ``PRB_BYTES`` or ``COMP`` under traffic broke the frames
of the list in flight. The frame size is now taken between lists
(Schio-FHS interface, Frame size changes). Release 1.0 stays as it was
signed off: ``rtl/`` and the layout scripts still build it, and 1.1 is an
ECO on its routed layout. The RTL change is the patch ``eco/rtl.patch``,
which ``make eco-src`` applies to a copy under ``build/eco/src``.

The change keeps every register that the datapath reads (``mtu``,
``cfg_prb_bytes``, ``cfg_comp_en``, ``cfg_comp_hdr`` and
``cfg_prb_per_frame``) with its name, clock gate and loads. It adds
registers and next-state logic:

=============================  ==================================================
Unit                           Change
=============================  ==================================================
``fhs_regs``                   Written copies of the three registers (31 flops on
                               the ungated ``cfg_clk``), a pending flag, the
                               ``FRAME_SIZE`` word. The three clock gates of the
                               frame size open on the apply instead of the write,
                               and the divider starts on the apply. Reads return
                               the written copies, ``STATUS[2]`` the hold
``fhs_window``                 No pop is planned while ``frame_size_hold`` is
                               high. A new flop ``list_idle`` tells the registers
                               that no list is between a pop and the MAC output
``fhs_builder``                A new flop ``builder_idle``: no descriptor, frame,
                               payload or beat of a list left
=============================  ==================================================

Out of reset the apply is ``frame_size_pending && list_idle`` with the
divider idle, taken at a ``cfg_clk`` edge. In a cfg reset the reset values
are applied at every edge while ``list_idle`` is high, and the change stays
pending only while a list is in flight, so the divider starts for the last
time at the reset's last edge and ``PRB_PER_FRAME`` is ready about 15 cfg
cycles after the release. ``list_idle`` is registered from ``!pop_plan && !claim`` and the
walker's and builder's idle flops, so a pop planned in the cycle before the
write still counts as in flight. The hold (pending or divider busy) is a
``cfg_clk`` path into the window's pop condition, timed as any other
cfg-to-core path.

Layout ECO
~~~~~~~~~~

The patched copy is synthesized by the 1.0 script, and the new netlist is
brought into a copy of the routed 1.0 database (``6_final.odb`` of the
rebuilt 1.0 layout, whose DEF must equal the released one) rather than laid
out again. Everything of 1.0 that still serves keeps its cell, place and
wires.

The netlist and the layout are paired by register name. Synthesis appends
the cell kind to a register's name, and that changes with its reset or
enable, so registers are paired without it. The 1.1 ``u_regs.mtu[0]``, which
has lost its reset, is the 1.0 ``u_regs.mtu[0]`` in the same place. The
fan-in of each register, memory input and output port whose function
changed is rebuilt from the new netlist, and 1.0 gates that then drive
nothing are removed. The new cells go into free sites near their loads with
every 1.0 cell locked. The two syntheses number their gates alike, so a new
gate that comes with the name of a removed 1.0 gate is renamed ``eco_NAME``.

The clock tree gains no cell and no level. Each new register goes onto an
existing leaf net of its own clock, the one behind the same clock gate or
the ungated one as in the netlist, choosing the leaf with a register pin
nearest to it. Only nets that clocked registers in 1.0 count as leaves, and
the offset groups do not. The ECO reports each new register's clock
arrival against the mean of its clock's flops.

Each new flop becomes a scan flop and joins a chain of its own clock at the
link where it adds the least wire, with its scan enable from the nearest net
of the ``scan_en`` tree. No port is added. A link into ``scan_out`` is never
chosen, so every chain still ends on the reset-cleared flop of 1.0, and a
new synchronizer stage would stay out of the chains as in 1.0. Only the
touched nets are routed again. On the extracted layout, slew and
capacitance are repaired where a new net breaks a limit, and setup and hold
as the 1.0 ECO does, where they miss.

Sign-off judges the result with ``signoff/schio_fhs_1_1.toml``, whose
``[frozen]`` table holds the ports, pins, pin order, outline, placement and
clock tree of the 1.0 ``6_final.def``. Its exceptions, the removed 1.0 cells
and the new registers, are written from the ECO's size report into
``signoff/schio_fhs_1_1.frozen.toml``, and ``make eco-frozen-check`` fails
when the committed list is not the last ECO's.

Release 2.0: power
------------------

Release 1.1 draws 51.5 mW on the workload at SS. Release 2.0 must draw at
most 41.2 mW, 20% less, with the same function cycle for cycle and every
other target of the specification still met. The figures below come from
sign-off's power check of release 1.1 (run 29), broken down by
``make power-breakdown`` with ``POWER_SIGNOFF`` set to that run's sign-off
folder. The script reads the run's power of each instance, the workload's
activity at each pin and the memory views, and stops on any line it cannot
read (its bad inputs run in ``make ci``). The workload lasts 54,722 ns at the 1.241 ns core period. All figures
rest on the memories' typical-only views and are estimates.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The specification charges 5 mW for each ``fakeram_256x128`` and 2 mW for
each other memory on top of what its view draws. That fixed 26 mW is half
of the block, and no change to the design can reduce it. The next largest
item is the memories' clock pins. The views charge 1.345 pJ for each
rising and each falling edge at a clock pin, whether or not the memory is
enabled. At the full core rate that is 2.166 mW for each of the eight
clock pins.

.. list-table::
   :header-rows: 1
   :widths: 50 16 18 16

   * - Class
     - Cells
     - mW
     - Share
   * - Memories, fixed by the specification
     - 7
     - 26.000
     - 50.4%
   * - Memory views, clock pins (8 pins)
     - 7
     - 17.327
     - 33.6%
   * - Memory views, other pins
     -
     - 0.003
     - 0.0%
   * - Memory views, leakage
     -
     - 0.902
     - 1.8%
   * - Flops
     - 11,527
     - 4.193
     - 8.1%
   * - Clock tree buffers
     - 642
     - 2.386
     - 4.6%
   * - Integrated clock gates
     - 109
     - 0.024
     - 0.0%
   * - Hold buffers
     - 3,820
     - 0.097
     - 0.2%
   * - Other buffers and inverters
     - 11,603
     - 0.343
     - 0.7%
   * - Other logic
     - 29,822
     - 0.270
     - 0.5%
   * - Tie, tap, decap and fill
     - 73,689
     - 0.000
     - 0.0%
   * - Block
     - 131,219
     - 51.547
     - 100%

The clock tree counts the cells named ``clkbuf_*``, ``clock_*`` and
``cts*``, which are the tree builder's buffers and the memory and
insert-key feeds. Hold buffers are the cells named ``hold*``. The classes
add up to sign-off's figure, and sign-off's groups are sums of them.
Its clock group (2.41 mW) is the clock tree with the gates, sequential
(4.19 mW) is the flops, combinational (0.71 mW) is the hold buffers, the
other buffers and the other logic, and macro (44.23 mW) is the four memory
rows.

.. list-table::
   :header-rows: 1
   :widths: 22 22 12 14 12 18

   * - Memory
     - Macro
     - Fixed
     - Clock pins
     - Leakage
     - Enable duty
   * - ``u_desc_bank0``
     - ``fakeram_256x128``
     - 5.0
     - 2.166
     - 0.129
     - ``ce_in`` 0.67%
   * - ``u_desc_bank1``
     - ``fakeram_256x128``
     - 5.0
     - 2.166
     - 0.129
     - ``ce_in`` 0.69%
   * - ``u_desc_bank2``
     - ``fakeram_256x128``
     - 5.0
     - 2.166
     - 0.129
     - ``ce_in`` 0.68%
   * - ``u_desc_bank3``
     - ``fakeram_256x128``
     - 5.0
     - 2.166
     - 0.129
     - ``ce_in`` 0.72%
   * - ``u_list_mem``
     - ``fakeregfile_128x64``
     - 2.0
     - 4.332
     - 0.129
     - ``ren_in`` 2.32%, ``wen_in`` 1.37%
   * - ``u_count_mem``
     - ``fakeram7_128x64``
     - 2.0
     - 2.166
     - 0.129
     - ``ce_in`` 4.96%
   * - ``u_header_mem``
     - ``fakeram7_64x28``
     - 2.0
     - 2.166
     - 0.129
     - ``ce_in`` 1.09%

Power is in mW. Each view draws under 1 uW on its other pins. The duty is
the fraction of the workload in which the enable is high, which is the
fraction of cycles in which the memory reads or writes. The memories are
idle in 95% to 99% of cycles and pay for all of them.

Measures
~~~~~~~~

We looked at four measures and estimated each from the same run.

Gating each memory's clock by its enable (a)
   A clock gate lets an edge reach the memory only in a cycle whose enable
   is high. A clock pin then draws its 2.166 mW times the enable's duty.
   Together the eight gates save 17.06 mW (see Memory clock gates). A gate
   costs about 0.23 uW, the mean of the 93 gates on ``core_clk`` in run 29
   that open in under 5% of cycles, and the eight add 0.002 mW. The block
   then draws about 34.5 mW, 6.7 mW under the goal. Gating each memory's
   feed as well (its offset buffer and feed buffers, 0.284 mW in all) would
   save at most 0.28 mW more. The goal needs 10.35 mW of the 17.33 mW that
   the clock pins draw. It still holds while the memories are enabled in up
   to 40% of cycles on average.

Gating registers that hold (b)
   5,110 flops run on ungated clocks (4,695 on ``core_clk``, 335 on
   ``cfg_clk``, 80 on ``air_clk``) and draw 3.99 mW, nearly all of it at the
   clock pin. A ``core_clk`` flop whose data and output never toggle draws
   0.779 uW. From the toggles of each flop's D and Q pins we bound the
   cycles in which a register group loads a new value. With a perfect gate
   on each group the saving would lie between 3.09 and 3.47 mW, less about
   0.23 uW for each gate. The 2,915 flops that synthesis maps with an
   enable would give 1.89 to 2.02 mW. Where a gate took over a whole leaf
   of the tree, up to 0.39 uW a flop of the tree's power (1.86 mW over its
   4,792 sinks on ``core_clk``) would come on top, 1.8 mW if every
   ``core_clk`` flop were gated.

Sizing and threshold voltage on paths with margin (c)
   Release 1.1 has +169.4 ps of setup slack at SS. Its standard cells leak
   0.217 mW in all (0.078 mW RVT, 0.058 mW LVT, 0.081 mW SLVT), and the
   memory views leak a fixed 0.902 mW. Hold buffers, other buffers and
   logic draw 0.71 mW. Even with no standard-cell leakage at all and a
   third of that 0.71 mW gone, the gain stays under 0.5 mW.

Hold buffers (d)
   The 3,820 hold buffers draw 0.097 mW, 0.2% of the block. Hold needs
   them, and removing all of them would still save under 0.1 mW.

.. list-table::
   :header-rows: 1
   :widths: 8 16 28 22 14 12

   * - Measure
     - Saving (mW)
     - Timing
     - Clock tree
     - Area
     - Release 2.0
   * - \(a)
     - 17.06
     - Each enable meets setup at its gate, which sees the clock about
       60 ps before its memory
     - Eight gates last in the memory feeds; the four east memories
       re-planned 25 and 21 ps later (SS, FF)
     - 8 ``ICGx5`` (SLVT), 2.6 um2
     - Taken
   * - \(b)
     - 1.9 to 3.5, up to 5.3 with the tree (upper bounds)
     - An enable per gated group, each timed to its gate
     - Gated leaves under most ``core_clk`` flops
     - One gate a group
     - Reserve
   * - \(c)
     - Under 0.5
     - Takes from the 169 ps margin
     - None
     - Smaller cells
     - Not taken
   * - \(d)
     - Under 0.1
     - Hold would fail
     - None
     - 266.7 um2 freed
     - Not taken

Release 2.0 takes (a). It alone reaches the goal with 6.7 mW to spare, it
is already in the RTL, and it costs eight gates. Measure (b) would change
the registers of the intake, the descriptor store, the counters and the
builder after the freeze, with their equivalence, scan and tests, for a
fifth to a third of what (a) saves. It stays the reserve in case sign-off's
measurement of 2.0 misses the goal. Measures (c) and (d) are too small to
be worth their risk.

Memory clock gates
~~~~~~~~~~~~~~~~~~

The RTL of 2.0 gates each memory port's clock by its enable in
``fhs_sram_sp`` and ``fhs_sram_2p``, with ``scan_en`` on each gate's test
enable, so that the memories see each edge in scan shift. The behavioural
models act only on an edge whose enable is high and keep their read data
otherwise. An edge that the gate stops therefore changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 36 12 12 14 14 12

   * - Clock pin
     - Enable
     - Duty
     - Now (mW)
     - Saving (mW)
     - Real macro (mW)
   * - ``u_desc_bank0.g_256x128.u_macro/clk``
     - ``ce_in``
     - 0.67%
     - 2.166
     - 2.151
     - 0.0079
   * - ``u_desc_bank1.g_256x128.u_macro/clk``
     - ``ce_in``
     - 0.69%
     - 2.166
     - 2.151
     - 0.0079
   * - ``u_desc_bank2.g_256x128.u_macro/clk``
     - ``ce_in``
     - 0.68%
     - 2.166
     - 2.151
     - 0.0079
   * - ``u_desc_bank3.g_256x128.u_macro/clk``
     - ``ce_in``
     - 0.72%
     - 2.166
     - 2.150
     - 0.0079
   * - ``u_list_mem.g_128x64.u_macro/rclk``
     - ``ren_in``
     - 2.32%
     - 2.166
     - 2.116
     - 0.0078
   * - ``u_list_mem.g_128x64.u_macro/wclk``
     - ``wen_in``
     - 1.37%
     - 2.166
     - 2.136
     - 0.0079
   * - ``u_count_mem.g_128x64.u_macro/clk``
     - ``ce_in``
     - 4.96%
     - 2.166
     - 2.058
     - 0.0076
   * - ``u_header_mem.g_64x28.u_macro/clk``
     - ``ce_in``
     - 1.09%
     - 2.166
     - 2.142
     - 0.0079
   * - All eight
     -
     -
     - 17.327
     - 17.056
     - 0.063

The last column is what a real memory would save at its clock pin alone
(25 fF, below). These savings hold for the fakeram views, which charge every clock edge.
A real memory whose chip enable already stops its array spends far less on
an idle edge, namely the charge of its clock pin and its internal clock
buffer. The pin is 25 fF in the view, which is 8.0 uW at 0.63 V and the
full core rate, as the offset buffers' switching power in run 29 also
shows. The eight pins would then save about 0.06 mW. If each memory's
internal clock buffer drew ten times its pin, an assumption that the view
can neither confirm nor rule out, that would add about 0.6 mW, and gating
the feeds at most 0.28 mW. Real memories would save under a tenth of the
views' 17 mW.

Each gate must see its enable before the clock edge, and the gate sees the
clock earlier than the memory pin. The RTL instantiates the kit's smallest
gate, ``ICGx1``. In the first layout trial it drove the memory's 25 fF clock
pin with a 380 ps slew at SS (the limit is 320 ps) and took 170 ps, so the
clock tree step now swaps each memory's gate to ``ICGx5`` in SLVT
(``CLOCK_GATE_MEMORY_CELL``). The gate stands last in the memory's feed:
port, trunk buffer, one to three feed buffers, the offset buffer, then the
gate, whose output is the memory's clock net. The gate leads the memory
pin by its own delay, about 60 ps at SS, and its setup is 40 to 50 ps.
Run 29's setup slack at the memory pins at SS is the starting point.

.. list-table::
   :header-rows: 1
   :widths: 14 36 30 20

   * - Enable
     - Logic in the 2.0 RTL
     - Latest start in run 29 (SS)
     - Slack (ps)
   * - Banks, ``ce_in``
     - ``walk_read`` of the walker, or a write queued for the bank
       (``bank_count``)
     - ``u_list_table.read_upper``
     - 384.0 to 401.5
   * - List memory, ``ren_in``
     - ``pop`` or intake's read
     - ``u_window.claim``
     - 488.3
   * - List memory, ``wen_in``
     - Intake's ``c2_new`` or ``c2_append``
     - ``u_intake.c2_new``
     - 623.3
   * - Header memory, ``ce_in``
     - ``pop`` or a host access
     - ``u_window.claim``
     - 509.2
   * - Counter memory, ``ce_in``
     - State of the update machine, host or drain start
     - ``u_counters.head[1]``
     - 549.8

Every enable starts at registers but one. The bank enables come from the
walker's ``walk_start`` and ``walk_follow``, and in the cycle after a pop
``walk_follow`` depends on the list's count (``more`` tests
``list_count != 1``), which comes straight from the list memory's read
data. That path starts at the list memory's early clock pin, and at TT and
FF it is the worst path into the bank enables (from ``rdata_out[48]``). The
next pointer read from a bank goes only into the next bank's address, and
the bank of a follow is ``last_bank + 1``, a register. Neither reaches an
enable. The header enable also takes ``hdr_req`` from the registers, a
``cfg_clk`` path of one core period. With the gate about 60 ps ahead of its
memory and a setup 10 ps shorter than the memory's, the bank enables lose
about 50 ps of run 29's 384 ps. Hold at a gate is easier than at its memory
pin, because the gate sees the clock earlier.

The hold margin of the 805 memory inputs rests on the memories' offsets,
so the clock tree step hangs each gate, with its memory behind it, on the
memory's own feed in place of the memory pin, and reads the arrival at
the memory pin. The two gates of the list memory share its feed, which
stays ungated. The gate's delay is new in the feed. The four memories at
the east end of the bank row (banks 2 and 3, the counter and header
memories) lie 110 to 170 um from the clock port on the west edge, and with
the gate their feeds reached only 70 to 85 ps early at SS and 26 to 43 ps
at FF in the second layout trial, against 100 and 53 ps. The skew plan
(``flow/skew_plan.csv``) therefore gives them a row of their own,
``memories_east``, and the west memories keep 100 and 53 ps. At first that
row read 80 ps (SS) and 37 ps (FF), and the third trial came within
10.5 ps of it, but with the spare cells in (run 32) the counter memory's
feed reached only 67.8 and 25.9 ps. The row now reads 75 and 32 ps, the
middle of what the four feeds reach at each corner. The later
memory clock costs the east memories' read paths 20 ps and their inputs'
hold 15 to 20 ps, which the hold repair meets. The project's clock check
and skew schedule follow a memory pin's tree through its gate.

These tests cover the measure:

- Sign-off's bench, coverage, mutants and gate-level runs, and the
  project's own bench runs, on the 2.0 RTL with the gates and the memory
  models.
- ``make lockstep``, which runs release 1.1's RTL beside the block in each
  of the twelve bench runs and compares every output at every clock edge,
  and its planted differences (``make lockstep-cases``).
- The fault ``memory_gate_late``, a gate that opens a cycle after its
  enable, which sign-off's bench must catch.
- Sign-off's slack check, which times the enable of each gate against the
  gate's setup and hold at each corner, as it does for the 109 gates of
  release 1.1.
- The project's clock check against the skew plan, at SS and FF.
- Sign-off's power check of the 2.0 layout against the 41.2 mW goal. Its
  first run, on the third layout trial without spare cells, read 34.35 mW.

Registers that hold
~~~~~~~~~~~~~~~~~~~

These are the register groups on ungated clocks with most to gain. The load
column bounds the fraction of cycles in which the group takes a new value,
from that of its busiest bit up to the sum over its bits. An enable can be
high in a cycle that loads an unchanged value. The real duty of a group's
enable may therefore be higher and the saving lower.

.. list-table::
   :header-rows: 1
   :widths: 36 10 10 10 16 18

   * - Group
     - Flops
     - Enable
     - mW
     - Load
     - Saving (mW)
   * - ``u_desc_store.g_bank[*].free_map``
     - 1,024
     - no
     - 0.781
     - 0.04% to 7.0%
     - 0.726 to 0.781
   * - ``u_counters.entry_bytes``
     - 256
     - yes
     - 0.192
     - 0.08% to 4.6%
     - 0.183 to 0.192
   * - ``u_intake.open``
     - 256
     - yes
     - 0.188
     - 0.01% to 1.9%
     - 0.184 to 0.188
   * - ``u_counters.entry_drops``
     - 160
     - yes
     - 0.123
     - 0
     - 0.123
   * - ``u_counters.entry_packets``
     - 160
     - yes
     - 0.122
     - 0.07% to 1.1%
     - 0.121 to 0.122
   * - ``u_builder.u_merge.skid_data``
     - 128
     - yes
     - 0.099
     - 0
     - 0.099
   * - ``u_desc_store.g_bank[*].prefetch``
     - 128
     - yes
     - 0.090
     - 0.10% to 9.6%
     - 0.081 to 0.090
   * - ``u_intake.c1_desc`` and ``c2_desc``
     - 192
     - no
     - 0.139
     - 1.4% to 35%
     - 0.091 to 0.137
   * - All 273 groups
     - 5,110
     -
     - 3.870
     -
     - 3.09 to 3.47

Enable means that synthesis maps the group's flops with an enable, which a
gate could take over without a new signal. The free-slot maps have none,
because each row is written in each cycle from its set and clear decodes.
A gate for each group of 16 rows, opened by that group's half of the
decode, would serve them. The drop counters and the merge's skid buffer
never took a new value in the workload, and their figures hold for this
workload only. The synthesis names of 52 registers of release 1.1 still
carry the enable or reset of 1.0, so the enable column is close but not
exact.

Release 2.1: cfg reset at a pop
-------------------------------

Release 2.1 fixes one fault of the function, kept from release 1.1, and makes
the fix in the metal layers of release 2.0 alone. Every cell of 2.0 keeps its
master and its place, the top level sees the same die, ports and pins, and
only wires change.

The fault
~~~~~~~~~

In a cfg reset the registers take the reset values of the frame size at every
``cfg_clk`` edge at which ``list_idle`` is high. ``list_idle`` is a core
register, so at a cfg edge it does not yet show a pop planned in the core
cycle before that edge, which the core claims at that very edge. When a cfg
reset reaches the registers in the ``cfg_clk`` cycle at whose closing edge a
pop is claimed, the registers restart ``PRB_PER_FRAME`` under the popped list.
Its sections then leave as single frames, so a 100-PRB section leaves as one
4,834-byte frame at ``MTU`` 1500, which the MAC drops as oversize. The
specification now states what a cfg reset does to a list popped around it
(Schio-FHS interface, Frame size changes): the list keeps the frame size in
force at its pop, and the reset values are taken at the next list boundary.

``make cfg-reset-pop-check`` puts a cfg reset at each core cycle from 0 to 23
after a descriptor is taken, with the descriptor at a cfg edge (phase 0) or
one core cycle later (phase 1). Release 2.0 fails it in phase 1 at offsets 4
and 5. The same missing term is why the mutant with ``!pop_plan`` stuck at 1
in ``list_idle`` survived sign-off's mutants: with it, a pop planned in the
core cycle after a cfg edge is missed in phase 0 instead.

The fix
~~~~~~~

The registers take ``list_free = list_idle && !pop_plan`` where they took
``list_idle``, in the frame-size apply and in the reset value of the pending
flag. ``pop_plan`` is the window's decision in the core cycle before the cfg
edge, which is exactly what ``list_idle`` does not yet show. A popped list
then leaves the change pending, as a write does, and the reset values follow
once it has left.

Outside a cfg reset the new term changes nothing. A pending change raises
``frame_size_hold``, which holds every pop plan low in the core from the edge
that sets the flag, so ``pop_plan`` is low whenever the apply could act. The
RTL asserts this at every ``cfg_clk`` edge out of reset, in every bench run,
and ``make formal`` proves it, with the apply equal to 2.0's in every cycle
out of reset (Schio-FHS formal proofs, The 2.1 fix outside a cfg reset).
``make lockstep`` runs the 2.0 and 2.1 RTL side by side on the twelve bench
runs of release 2.0 and compares every output at every edge.

The new path runs from core registers through the window's decision to the
cfg registers of the frame size. A core edge launches it one core period
before the cfg edge that captures it, so it has 1.241 ns, like ``list_idle``
itself. No exception covers it.

Metal-only form
~~~~~~~~~~~~~~~

In the 2.0 netlist, ``list_idle``'s flop has only ``QN``, and its one
functional load net (``_011105_``) feeds the two gates of the apply and of the
pending flag's reset value. The fix replaces ``!list_idle`` on both with
``!(list_idle && !pop_plan)``. ``!pop_plan`` is already a net
(``net26``, the ``INVx8`` after the window's decision), so two spares make
the term: an ``INVx1`` takes ``list_idle`` from ``QN``, and a ``NAND2x1``
makes the term from it and ``net26``. The scan link from ``QN`` stays as it
is.

``eco/patch_2_1.tcl`` writes the change in these terms, with the names of
the 2.0 netlist, and ``eco/spare_eco.tcl`` applies it to the routed 2.0
database. For each gate it takes the free spare of its master nearest the
median of the pins it joins, moves the loads, reroutes only the nets whose
pins changed, and checks that no cell was added, moved or resized and that
the clock tree is unchanged. No tool computes the patch from the RTL, so the
patch is proved instead: sign-off's equivalence compares the ECO netlist with
the resynthesized 2.1 RTL and with the RTL itself.

=====================  ==========================================================
Item                   ECO on the 2.0 layout
=====================  ==========================================================
Spares used            ``spare_08_1_4`` (``INVx1``, 137.3, 25.8 um) drives
                       ``eco_list_idle``; ``spare_09_1_0`` (``NAND2x1``, 152.3,
                       25.5 um) drives ``eco_list_busy`` to ``_054973_/B`` and
                       ``_084289_/B``. Each lies about 10 um from its target
Spares left            550: 68 ``INVx1``, 68 ``NAND2x1``, 69 each of ``NOR2x1``,
                       ``AOI22x1``, ``OAI22x1``, ``BUFx2``, 138 ``SDFHx1``
Nets rerouted          6: ``_011105_``, ``net26``, the two new nets and the two
                       groups' tie nets. No other wire changed
Longest new wire       ``net26`` from x 114 um, where it already ran, to the
                       ``NAND2x1`` at x 152 um
=====================  ==========================================================

No spare flop is used and no cell is left without a load, so none had to be
tied as a new spare. Group ``09_1`` keeps its ``NOR2x1``, ``AOI22x1``,
``OAI22x1``, ``INVx1``, ``BUFx2`` and both flops, and group ``08_1`` all but
its inverter, so a later change near the registers still has a full set.

Timing
~~~~~~

The new path is the block's worst setup path at SS. In the flow's timing
after the ECO (layout run 36) it has +15.0 ps, and in sign-off's +38.7 ps
(release run 39), from
``u_sorter.data[0][2]`` through the window's decision, the ``NAND2x1`` and
the apply to ``u_regs.cfg_prb_per_frame[3]``. Of its 1.13 ns, 0.34 ns lie in
the registers' logic after the new gate and 0.06 ns in the long wire and the
gate, so spares and rerouting cannot buy much back. Hold on it is +50.5 ps at
FF (run 36).

Release 3.0: area
-----------------

Release 3.0 is release 2.1's function, cycle for cycle, in a new layout on a
die 15% smaller, with the same ports on the same edges in the same order. The
RTL and the netlist are release 2.1's. Only the floorplan and the layout
change.

Where 2.1 leaves area
~~~~~~~~~~~~~~~~~~~~~

Release 2.1's die is 228.96 x 114.48 um (26,211 um2) and its core 220.32 x
110.16 um (24,270 um2). At the end its standard cells take 8,234 um2 and the
seven memories 6,348 um2, 60% of the core (sign-off's figures of release run
39). Its layout picture shows two light regions. East of the counter memory
the builder, walker and window fill a region 53.6 um wide at about 40%, and
the north-west corner above the intake and beside the list memory is nearly
empty. The bank row itself is dense and can't shrink, because each bank is
84 um tall and the channels hold each pair's muxes and read registers.

Outline
~~~~~~~

A 2:1 die of at most 22,279 um2 is at most 105.54 um tall. The rows are
0.27 um, so we take 390 of them: the die is 210.6 x 105.3 um (22,176 um2,
15.4% below 2.1). The margins stay at 4.32 um east and west and 2.16 um north
and south, so the core is 201.96 x 100.98 um (3,740 sites by 374 rows,
20,394 um2).

=============================================  ==================  ==========
Item                                           From                um2
=============================================  ==================  ==========
Memories                                       abstracts           6,348
Keep-outs of 1.08 um round the memories        outline             about 1,000
Synthesized cells (47,984)                     2.1 netlist         6,388
Taps and end caps                              floorplan           97
Scan flops, tree, hold and repair buffers      as 2.1 measured     about 1,650
Spare cells and their ties                     552 + 69            94
Standard cells at the end                                          about 8,230
Core                                           201.96 x 100.98     20,394
=============================================  ==================  ==========

At the floorplan the memories, synthesized cells and taps fill 63% of the
core (12,833 um2), against 53% in 2.1. At the end the cells and memories fill
about 71%. The standard cells take about 63% of the 13,050 um2 that the
memories and their keep-outs leave, against 53% in 2.1. The placer's target
density stays at 0.60, which the south strip and the east region will exceed
locally.

Macros
~~~~~~

The data flow and the macro order are those of 2.1. Descriptors come in on
the west part of the south edge, the intake and sorter fill the west region,
the list table stands at the west end of the bank row, the four banks and
their two channels fill the middle, and the counter and header memories stand
at the east end beside the builder, whose ``pldat`` and ``mac`` pins lie on
the east half of the south edge. The whole row moves 5.376 um west (112
vertical tracks), which takes the area out of the east region, and the die
is 9.18 um less tall, which takes it out of the south strip under the banks
and the north-west corner.

=================  =========  =========  ======  =================================
Instance           x (um)     y (um)     Orient  Pins face
=================  =========  =========  ======  =================================
``u_list_mem``     37.504     69.504     R0      Intake, to the west
``u_desc_bank0``   46.944     19.104     MY      Channel 1, to the east
``u_desc_bank1``   79.664     19.104     R0      Channel 1, to the west
``u_desc_bank2``   96.384     19.104     MY      Channel 2, to the east
``u_desc_bank3``   129.104    19.104     R0      Channel 2, to the west
``u_count_mem``    148.944    81.504     MY      Counters, to the east
``u_header_mem``   148.944    74.400     MY      Builder, to the east
=================  =========  =========  ======  =================================

Coordinates are of the lower left corner in the die. Every macro's top edge
stands on the 0.048 um M4 pitch, 0.036 um below the core's north edge, since
103.14 um is not on that pitch. The shift is a whole number of M3 and M5
tracks: a trial at 5.4 um put the list table's pins half a track off, and the
router left 112 violations at them.

The channels stay 16 um wide, so the next pointer's bank select and address
reach banks 0 and 1 in channel 1 and banks 2 and 3 in channel 2 as in 2.1.
The bank row spans x 46.9 to 145.8 um, and the routing street under it
(2.16 um of soft blockage, y 15.66 to 17.82 um) is kept for the read data of
banks 0 and 1.

Regions
~~~~~~~

=================================  ========  ============================  =====
Region                             Free um2  Units                         Fill
=================================  ========  ============================  =====
West, x 4.3 to 45.9                3,830     Intake, sorter, registers,    80%
                                             air time (18,000 cells)
Middle, channels and south strip   3,930     Descriptor store              35%
                                             (8,000 cells)
East, x 146.9 to 206.3             5,430     Builder, walker, window,      70%
                                             counters (22,500 cells)
=================================  ========  ============================  =====

Each fill shares out the 8,230 um2 of standard cells by the region's part of
the synthesized cells (Size). The west region is the fullest, so the intake
and sorter will spill into the strip under bank 0 and into channel 1, as
builder logic spills west under banks 2 and 3. The south strip is 15.9 um of
rows under the banks (2.1: 25.1 um).

Pins
~~~~

The south edge keeps its 410 pins on M5 and the west edge its 130 pins on M4,
in the same order. The pitch stays 10 tracks (0.48 um) on the south edge and
12 tracks (0.576 um) on the west. The gap between the south groups shrinks
from 50 to 30 tracks (1.44 um), so that the south row spans 200.6 um and
stays within the core's 202 um; with the old gaps it would run 0.8 um past
each end of the core. The west row spans 81.2 um as before, centred on the
shorter edge. Every pin moves, so the pin table is a new hand-off view.

A south pin is reached on M5 from the rows above it. Under the banks the
strip is 58 rows deep, and the ``pldat`` and ``mac`` pins (278 of them, x 80
to 206 um) feed registers in that strip and in the east region. The pin row
needs about one M5 track in ten, and M3 and M5 carry the strip's vertical
wires.

Power grid
~~~~~~~~~~

The grid is that of 2.1, with its straps counted from the core's corner, so
the die has fewer of them: M5 and M6 pairs every 5.4 um and the M7 to M9
mesh every 10.8 um. The row shift of 5.376 um moves the macros 0.024 um
against the M5 straps, which keeps every strap where it was against each
macro's pins. The header memory, which set 2.1's drop, sits at the same
place against the mesh, so we expect a drop near 2.1's 1.26% with the feed
along every M9 strap. Sign-off's drop check and ``make ir-feed`` judge it.

Clock tree
~~~~~~~~~~

The clock ports stay on the west edge at the same height against the core.
The east memories are 5.4 um closer and every flop at most 202 um away, so
the insertion delay should fall by a few ps against 2.1's 297.8 ps at SS.
The skew plan stays: the west memories 100 / 53 ps early at SS / FF, the east
ones 75 / 32 ps, the insert-key registers 50 / 27 ps. The key registers now
stand 42 to 55 um from the first two levels of the tree, the only nets early
enough to feed them, so their feed may start up to 60 um away (40 um in
2.1). Hold buffers should stay near 2.1's 3.5% of the cell area, since the
offsets and the tree are the same.

The tree came out 10 ps slower than this, not faster: 307.6 ps of insertion
at SS in the first 3.0 layout, with six of the seven memory feeds in four
or five stages (2.1: two or three), and the key feed starting 58 um from
its registers, close to the reach. Every offset ended within 7.5 ps of its
plan (design review, row A4).

Spare cells
~~~~~~~~~~~

The 552 spares keep their masters and groups. On the new core the 14 by 7
tiles of 2.1 would give only 58 groups, because the macros cover a larger
part of it. A 13 by 8 grid of 15.54 by 12.62 um tiles gives 69 groups, none
over a macro, and every point on a row stays within 30 um of a spare of each
cell.

Routing demand
~~~~~~~~~~~~~~

The wire length should stay near 2.1's 523 mm after global routing. The
bank buses and the pins set it, and they don't get shorter, while the
sorter's key fan-out and the builder's logic lose a few percent. The tracks
fall with the area, by 16%, so the demand per gcell rises by about 15%.

The first 3.0 layout took 532 mm after global routing and 412 mm of routed
signal wire (2.1: 405 mm). The rise did not land in the south strip, whose
M4 and M6 use stayed near 2.1's, but in the west region (M3 31% of its
tracks against 22%, M6 18% against 10%) and in an M6 band across banks 1
and 2, which reaches 94% of its tracks along the north edge and at the bank
row's south edge (design review, row A3). A later metal-only change whose
nets cross that band should be routed before it is committed.

What would show the plan fails
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan goes on to detailed routing only if, at placement and global
routing:

- global routing ends with no edge short of tracks and at most 50 tracks of
  overflow, with none in the south strip under the banks,
- placed slack at SS, with scan, clock gates, OCV and uncertainty, is at
  least +100 ps,
- the clock step brings every offset within 15 ps of its plan at SS and FF,
  and hold repair after the tree keeps hold buffers under 5% of cell area,
- the layout check passes (69 spare groups, pins and macros where planned).

If global routing fails in the south strip, the bank row can't move north,
since it is flush with the core's edge. The ``pldat`` input registers would
then have to leave the strip for the east region, or the south pins would
take 9-track steps with wider gaps between the groups. If the east region
fails timing, the counter and header memories can move west into the gap
of 3.12 um beside bank 3 and the builder gains that width.

Result
~~~~~~

Release run 44 laid out the die of 210.6 x 105.3 um (22,176 um2) with
SIGNOFF PASS. The memories, cells and taps filled 62.9% of the core at the
floorplan and 72.2% at the end, the standard cells took 8,287 um2 (2.1:
8,234), and global routing ended with no overflow in its final report.
Setup at SS is +191.9 ps and hold at FF +12.3 ps, the workload draws
34.5 mW at SS and the drop is 1.31% at the header memory. The area by
class, beside 2.1's, is in the README and the release record.

Release 3.1: walk of dropped lists
----------------------------------

Release 3.1 changes one unit, the walker. A dropped list is read one
descriptor a cycle, as a sent list is, and a divider behind the bank read
counts each descriptor's frames (Special cases, Dropped lists). The other
units are release 3.0's, and the layout keeps 3.0's floorplan, outline,
pins and pin order, so a top built for 3.0 takes 3.1 as it is.

Divider
~~~~~~~

Each dropped descriptor's PRB count and the ``PRB_PER_FRAME`` of its cycle
are registered as they leave the bank, since the bank data arrive late in
the cycle. Two more stages of registers follow, and each of the three
stages takes three quotient bits of the 9-bit count by restoring division.
The last stage's quotient, plus one for a remainder, is added to the
list's total in the same cycle. ``PRB_PER_FRAME`` at 0 gives 1, as before,
and a PRB count of 0 never reaches the walker, since intake drops it. The
registers take new values only behind a dropped descriptor. A sent list's
walk is unchanged, and the report of a list of n descriptors follows its
pop by n + 5 cycles.

The path from the last stage through the addition into ``frames`` was the
worst of layout run 46b at SS (+165.7 ps in the flow's timing). In run 46
the worst path at SS ends in the window's ``credit`` (+177.3 ps), and
sign-off's setup slack at SS is +196.0 ps (run 47).

Load on the banks and queues
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A dropped list now reads the banks as a sent list does, each bank every
fourth cycle, which the write queue's budget already takes (Store budgets).
Short dropped lists end at most one every eight cycles, where release 3.0
ended one-descriptor lists every five or six, and an update takes four memory
cycles, so the counter update queue fills no faster than before. The
release 3.1 testbench checks both cases.

Comparison with earlier releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every walk after the first dropped list of a run moves, so the outputs of
3.1 and of earlier releases part there. ``make lockstep`` builds release
2.0's RTL with this checkout's walker and compares every output at every
edge in the twelve runs of 2.0's ``design.json``, which holds every other
unit to 2.0's behaviour. ``make lockstep-walker`` builds it with its own
walker and compares the four runs that start from reset and drop no list,
where only sent lists are walked.
