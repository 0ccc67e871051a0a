Schio-FHS interface
===================

Schio-FHS takes U-plane section descriptors from the host, holds them in
per-carrier, per-symbol lists, releases each list when its transmit window
opens, and sends the resulting Ethernet frames to the MAC. This document
gives what can be seen at the ports and registers. A testbench and a
reference model are written from it alone.

All multi-byte fields on the MAC stream are big-endian (network order).
Byte 0 of every 128-bit stream word is ``tdata[7:0]``.

Clocks and resets
-----------------

=============  ============  ==========================================
Clock          Frequency     Use
=============  ============  ==========================================
``core_clk``   805.664 MHz   Descriptor, payload and MAC streams, all
                             scheduling state
``cfg_clk``    402.832 MHz   AXI4-Lite registers. ``core_clk`` divided by
                             2 outside the block, rising edges aligned
``air_clk``    491.52 MHz    Radio timebase. One air-time tick per cycle.
                             Asynchronous to the other two
=============  ============  ==========================================

Each clock has an active-low reset input (``core_rst_n``, ``cfg_rst_n``,
``air_rst_n``) that may be asserted asynchronously and is released inside
the block by a two-stage synchronizer. A reset must be held low for at
least 4 cycles of its own clock. All three may be asserted in any order and
any combination. A domain takes effect of a reset at once and leaves it at the
third rising edge of its clock after the reset input rises. A transfer or a
frame-start pulse at an earlier edge is ignored, and the ready outputs of that
domain stay low until then.

``core_rst_n``
   Clears every list, the sorter, the free-slot maps, the pacing bucket,
   the intake drop counters, the ecpri sequence numbers and all stream
   state. ``desc_tready``, ``pldat_tready``, ``plreq_valid`` and
   ``mac_tvalid`` are low while the reset is asserted and for at least two
   cycles after it is released. A frame in progress on the MAC stream is cut
   without ``tlast``. The MAC transmit path and the IQ buffer's read side
   are reset with the same signal at the NIC level, so neither keeps half a
   frame or half a request. After release the block clears the 128 words of
   the counter memory (128 cycles, ``STATUS.core_ready`` low). Descriptors
   may be accepted during the clearing, but no list is released before it
   ends. Configuration registers keep their values.
``cfg_rst_n``
   Returns every configuration register to its reset value, ends any
   AXI4-Lite transaction in progress without a response, and clears
   ``FS_TIME`` and ``FS_COUNT``. The ``DROP_*`` and ``CNT`` counters keep
   their counts, since they are cleared by ``core_rst_n`` alone. A frame
   start captured shortly before the reset may be lost, or counted after the
   release. The core keeps running with the reset values of the
   configuration (see the register table), except for the frame size
   (``MTU``, ``PRB_BYTES``, ``COMP``). Its reset values become a pending
   change, which the datapath takes at the next list boundary like a write
   (see Frame size changes). A change that was pending at the reset is
   replaced by the reset values. ``axil_awready``, ``axil_wready``,
   ``axil_bvalid``, ``axil_arready`` and ``axil_rvalid`` are low while the
   reset is asserted.
``air_rst_n``
   Restarts the air-time count from 0 and makes the air time invalid in the
   core (see Air time). A frame-start pulse that arrives while the reset is
   asserted is never reported. A capture that is crossing to the cfg domain
   when the reset asserts is either reported with its correct time or not at
   all, and no capture is ever invented.

Ports
-----

======================  =====  ===========  ====================================
Port                    Dir    Clock        Description
======================  =====  ===========  ====================================
``desc_tdata[95:0]``    in     core         Section descriptor (format below)
``desc_tvalid``         in     core         AXI4-Stream valid
``desc_tready``         out    core         AXI4-Stream ready, from a register
``plreq_addr[17:0]``    out    core         Payload byte address in the IQ buffer
``plreq_len[13:0]``     out    core         Payload length in bytes, at least 1
``plreq_valid``         out    core         Request valid
``plreq_ready``         in     core         Request accepted when both are high
``pldat_tdata[127:0]``  in     core         Payload bytes in order
``pldat_tlast``         in     core         Last beat of one request
``pldat_tvalid``        in     core         AXI4-Stream valid
``pldat_tready``        out    core         AXI4-Stream ready, from a register
``mac_tdata[127:0]``    out    core         Frame bytes
``mac_tkeep[15:0]``     out    core         Valid bytes, all ones except on the
                                            last beat, where the low
                                            ``len mod 16`` bits (16 if 0) are set
``mac_tlast``           out    core         Last beat of a frame
``mac_tvalid``          out    core         AXI4-Stream valid
``mac_tready``          in     core         AXI4-Stream ready
``axil_*``              both   cfg          AXI4-Lite slave, 12-bit byte
                                            addresses, 32-bit data, no PROT
``air_frame_start``     in     air          One-cycle pulse at each radio frame
                                            start
``scan_en``             in     --           Scan shift enable, 0 in functional use
``scan_in[7:0]``        in     scan         Scan chain inputs
``scan_out[7:0]``       out    scan         Scan chain outputs
======================  =====  ===========  ====================================

Every output comes straight from a register. The ready and valid outputs
pass one gate as well, which holds them low while their domain's reset is
asserted. Every input goes straight into a register, so no path runs from an
input to an output in one cycle.
The streams follow AXI4-Stream: once ``tvalid`` is high, the data hold until
``tready`` is seen high at a rising edge.

Descriptor format
-----------------

================  =======  =========================================================
Field             Bits     Meaning
================  =======  =========================================================
carrier           5:0      Carrier (eAxC table index), 0 to 63
symbol slot       7:6      Absolute symbol number modulo 4
deadline          31:8     Air time by which the first byte of each frame of the
                           section must have left, in air-time ticks
frame ID          39:32    O-RAN frameId
subframe ID       43:40    O-RAN subframeId
slot ID           49:44    O-RAN slotId
symbol ID         53:50    O-RAN symbolId (sent as 6 bits, upper two zero)
section ID        65:54    O-RAN sectionId
start PRB         74:66    First PRB of the section
PRB count         83:75    Number of PRBs, 1 to 511
payload address   95:84    Start of the section's IQ data, in 64-byte units
================  =======  =========================================================

Descriptors with the same carrier and symbol slot form one list. The
descriptors of a list are sent in the order they were accepted. The list
index is ``{carrier, symbol slot}``, 0 to 255.

Intake
------

A descriptor is accepted in a cycle with ``desc_tvalid`` and
``desc_tready`` high. Let ``now`` be the core's air time in that cycle and
``d = (deadline - now) mod 2^24``. Checks are made in this order, and the
first that fails drops the descriptor and adds one to its cause counter:

1. PRB count 0: malformed (``DROP_MALFORMED``).
2. ``d == 0`` or ``d >= 2^23`` (the deadline is now or has passed):
   late (``DROP_LATE``).
3. ``d > 2^22``: too far ahead (``DROP_FAR``).
4. The list is open and its tag differs from ``deadline[11:0]``: slot
   collision (``DROP_COLLISION``).

A descriptor that passes either opens its list (when the list is not open)
or is appended to it. An open list is released (popped) once and then
closed. A descriptor for that list index that arrives after the pop opens
a new list. The tag of a list is ``deadline[11:0]`` of the descriptor that
opened it. Two descriptors whose deadlines differ only above bit 11 are
therefore taken as one list. The host must keep the deadlines of one list
equal.

``desc_tready`` is low while:

- the core is in reset, or the air time is invalid,
- the sorter has no free entry for a new list after the lists already being
  opened,
- a descriptor bank has fewer than two free slots for each descriptor in
  flight and the next one,
- the descriptor write queue lacks room for each descriptor in flight and
  the next one,
- a pop takes the list memory's read port in the next cycle (one cycle per
  pop).

The sorter holds ``SORT_DEPTH`` lists (48 in this design). At most 1,024
descriptor slots exist. An open list keeps one empty slot at
its tail, so a list of n descriptors holds n + 1 slots. With every slot
taken, ``desc_tready`` stays low until a list is released and walked.
Because each bank keeps two free slots for every descriptor in flight and
the next one, ``desc_tready`` falls while any bank has fewer than 10 free
slots with four descriptors in flight, and fewer than 2 with none. Every
descriptor that is accepted is either stored or counted as dropped.

Air time
--------

The air-time counter counts ``air_clk`` cycles from 0 after ``air_rst_n``
and wraps at 2^24 (34.13 ms). It reads 0 in the first cycle out of an air
reset, so a frame-start pulse at the edge at which the air domain leaves
its reset is captured as 0. The core sees it through a Gray-coded
crossing, 4 to 6 ``core_clk`` cycles behind. The core accepts a new sample
only if it equals the last accepted value or that value plus one. Any other
sample, or the air reset, makes the air time invalid. It becomes valid
again after four consecutive samples that step by 0 or 1. It is also
invalid for the first few cycles after a core reset, until four such samples
have been seen. While it is invalid:

- ``desc_tready`` is low,
- no list is popped and no frame is judged late,
- frames already queued after a pop are marked late and dropped.

When the air time becomes valid again every list in the sorter belongs to
the old time base. Each is popped at once without pacing credit, walked
and dropped, and its frames are counted in its carrier's drop counter.

At each rising edge of ``air_clk`` with ``air_frame_start`` high, the
air-time count of that cycle is captured. The capture reaches the cfg
domain within 6 ``cfg_clk`` cycles and updates ``FS_TIME`` and adds one to
``FS_COUNT``. Pulses 6 or more ``air_clk`` cycles apart are all reported.
A pulse that comes sooner after the previous one may be lost. No capture is
ever reported twice or invented.

Release
-------

The lists are ordered by deadline, compared modulo 2^24. A sweep checks one
sorter entry a cycle and marks it expired once its deadline has passed, so
no entry ages past half the counter range unseen. The list with the
earliest deadline (the head) is popped when the air time is valid, the
counter memory is cleared, and either:

- the head is expired, or its deadline has passed (``d`` as above is 0 or
  at least 2^23). It is then dropped: its descriptors are walked one a
  cycle and freed without any payload request or MAC beat, and each
  descriptor adds ``ceil(PRB count / PRB_PER_FRAME)`` to the carrier's drop
  counter, or 1 while ``PRB_PER_FRAME`` is 0; or
- its window is open (``d <= WINDOW``), the pacing credit is not negative,
  ``PRB_PER_FRAME`` is not 0, and the builder will be free within the
  pop-to-first-beat limit.

A pop also waits while a write of the head list is still in the intake
pipeline or the write queue, while the counter update queue is full, and
while a frame size change is pending or ``PRB_PER_FRAME`` is being
recomputed (see Frame size changes). With nothing else holding it, the head
is popped two ``core_clk`` cycles after the core's air time enters its
window. Lists with equal deadlines are popped in the order they were
opened. A pop in the three cycles after a frame's first beat is loaded into
the MAC output register does not see that frame's charge (see Pacing).

A dropped list of n descriptors is reported to the counter update queue
n + 5 ``core_clk`` cycles after its pop, and the next list can be popped
once the queue has taken the report.

Pacing
------

The bucket gains ``RATE / 2^16`` bytes every ``core_clk`` cycle, up to
``DEPTH`` bytes. It starts at 0 after a core reset. Each frame sent takes
its length on the MAC stream plus ``OVERHEAD`` bytes from the bucket, in
the cycle its first beat is loaded into the MAC output register. Dropped
frames take nothing. The credit may go negative by up to one list's bytes
and the charge of one frame loaded just before the pop. A ``DEPTH`` written
below the bucket's level cuts the level to the new ``DEPTH`` at once. With
the default ``RATE`` the long-run rate on the MAC stream,
counting ``OVERHEAD`` bytes a frame, is 100 Gb/s. The charge counts a
frame's length in 14 bits, so ``MTU`` must be at most 16,365 (frames of at
most 16,383 bytes). A longer frame is charged 16,384 bytes too little.

Frames
------

A released list is sent in descriptor order. Each descriptor becomes
``ceil(PRB count / PRB_PER_FRAME)`` frames. Frame k (from 0) of a
descriptor carries ``n_k = min(PRB_PER_FRAME, PRB count - k * PRB_PER_FRAME)``
PRBs starting at PRB ``start PRB + k * PRB_PER_FRAME``. Its payload is
``n_k * PRB_BYTES`` bytes, requested as one payload request at byte address
``(payload address * 64 + k * PRB_PER_FRAME * PRB_BYTES) mod 2^18``.

``PRB_PER_FRAME`` is ``min(255, floor((MTU - H + 18) / PRB_BYTES))``, where
H is the header length below (34, or 36 with ``COMP.enable``), and can be
read in ``STATUS``. It is 0 when ``PRB_BYTES`` is 0 and when ``MTU`` is
shorter than the header after the EtherType. A value of 0 stops all
releases other than drops. ``MTU``, ``PRB_BYTES``, ``COMP`` and
``PRB_PER_FRAME`` are the frame size, which changes only between lists
(see Frame size changes), so every frame is built with one frame size and
is at most MTU + 18 bytes of it.

Frame layout:

========  ======  ============================================================
Bytes     Length  Content
========  ======  ============================================================
0-5       6       Destination MAC, ``MAC_DA``
6-11      6       Source MAC, ``MAC_SA``
12-13     2       0x8100
14-15     2       ``{VLAN_PCP, 0, VLAN ID}``, VLAN ID from the header table
16-17     2       0xAEFE
18        1       0x10 (eCPRI revision 1, C = 0)
19        1       0x00 (IQ data)
20-21     2       eCPRI payload size: frame length - 22
22-23     2       eAxC ID from the header table
24        1       Sequence ID of the carrier
25        1       0x80 (E = 1, subsequence 0)
26        1       0x90 (downlink, payload version 1, filter index 0)
27        1       frame ID
28        1       ``{subframe ID, slot ID[5:2]}``
29        1       ``{slot ID[1:0], 2'b00, symbol ID}``
30-31     2       ``{section ID, rb = 0, symInc = 0, start PRB of frame[9:8]}``
32        1       start PRB of frame [7:0]
33        1       ``n_k`` (numPrbu)
34-35     2       ``{COMP.ud_comp_hdr, 0x00}``, only with ``COMP.enable``
H-        n*PB    Payload bytes, in the order the IQ buffer returns them
========  ======  ============================================================

A frame takes ``MAC_DA``, ``MAC_SA`` and ``VLAN_PCP`` as they read when the
builder builds its first beat for the MAC output.

The sequence ID of each carrier starts at 0 after a core reset and adds
one (modulo 256) for each frame of the carrier that is sent. Dropped frames
do not use a sequence ID.

A frame goes out with no idle beat between its first and last beats. The
header and payload are merged byte-aligned: with a 34-byte header the first
payload byte is byte 2 of the third beat. Frames are sent back to back
when the next frame is ready.

Frame size changes
------------------

A write of ``MTU``, ``PRB_BYTES``, ``COMP`` or ``FRAME_SIZE`` does not reach
the datapath at once. It makes a pending change, and lists are popped no
more. The lists
that were popped before go on with the frame size they started with: their
frames are built, sent or dropped as late, and the descriptors of dropped
lists are counted, all with the old values. Once no list is between its pop
and the MAC output, the three registers take their written values
together, ``PRB_PER_FRAME`` is recomputed from them, and pops resume.

A list counts as in flight from its pop until the last beat of its last
frame has left the MAC output register, its late frames have been dropped
(with any payload read and discarded), and a dropped list's descriptors
have all been walked and counted. A list popped in the first ``core_clk``
cycle after the write response is asserted still takes the old values.
Later pops take the new ones.

The frame size is bound to a list at its pop, not when the list is
opened. Lists that wait in the sorter when the write is made are sent with
the new frame size. To move from one format to another between two
symbols, the host writes the new frame size after the last list of the old
format has been popped (its packets counter has moved, or its window has
opened and the list is in flight) and before the window of the first list
of the new format opens. ``FRAME_SIZE`` holds all three registers in one
word, so that a format that changes more than one of them is one change:
three separate writes are up to three changes, and lists popped between
them are sent with a mix of old and new values. For example, with ``MTU`` = 1500,
``PRB_BYTES`` = 48 and a 273-PRB section in flight, a write of
``PRB_BYTES`` = 28 leaves that section's frames at 30 PRBs of 48 bytes
(frames of 1,474 bytes), and the first list popped after the change gets 53
PRBs of 28 bytes a frame (1,518 bytes, exactly MTU + 18).

The host sees the change as follows:

- A read of ``MTU``, ``PRB_BYTES`` or ``COMP`` returns the value last
  written, pending or not.
- ``STATUS[2]`` is high from the edge at which the write's response is
  asserted until the change has been taken and ``PRB_PER_FRAME``
  recomputed. It falls then even while pops are still held by an invalid
  air time. ``STATUS[15:8]`` shows the ``PRB_PER_FRAME`` in force, and 0
  while it is being recomputed.
- A second write while a change is pending joins it: the datapath takes the
  latest value of each register. A write whose response is asserted at the
  edge at which the registers take their values, or later while
  ``PRB_PER_FRAME`` is still being recomputed, makes a new change, which
  follows as soon as the recomputation ends.
- Pops resume at most 20 ``cfg_clk`` cycles after the lists in flight at
  the first write have left (those popped before it and the one that may be
  popped in the first ``core_clk`` cycle after its response), and at most
  32 ``cfg_clk`` cycles after the last write of the frame size, whichever
  is later. Drops cannot put a change off, because a dropped list is
  popped like any other. Writes put it off only while they come less than
  32 ``cfg_clk`` cycles apart.

The resets act on a change as follows:

- ``cfg_rst_n`` replaces any pending change with the reset values, which
  the datapath then takes at the next list boundary. Until then it keeps
  the frame size in force. No list is popped after the reset's first
  ``cfg_clk`` edge while it is asserted, drops included, and pops resume at
  most 20 ``cfg_clk`` cycles after the later of the reset's release and the
  lists in flight leaving.
- A list popped in the cycles around a cfg reset is a list in flight like
  any other, the one claimed at the first ``cfg_clk`` edge of the reset
  included (the pop was decided in the ``core_clk`` cycle before that
  edge, before the reset reached the registers). It is built with the
  frame size that was in force at its pop, and the reset values are taken
  at the next list boundary, after it has left, as they are after a write.
  This holds whichever ``core_clk`` cycle of the ``cfg_clk`` cycle the
  reset's assertion falls in, and for a dropped list as for a sent one.
- ``core_rst_n`` ends every list in flight (see Clocks and resets), so a
  pending change is taken while the core is in reset.
- ``air_rst_n`` has no effect on a change. Pops are held while the air time
  is invalid in any case.

After power-up, with all three resets asserted together, the reset values
are in force and ``PRB_PER_FRAME`` is computed within 16 ``cfg_clk``
cycles of the release of ``cfg_rst_n``.

Release 1.0 applied a write at once, also to the frames being built, and
read ``PRB_PER_FRAME`` as 0 for 16 ``cfg_clk`` cycles after each write.
Releases 1.1 and 2.0 took the reset values at once when the reset's first
``cfg_clk`` edge was also the edge at which a pop was claimed, and the
popped list was then built while ``PRB_PER_FRAME`` was recomputed: a
100-PRB section left as one 4,834-byte frame at ``MTU`` 1500. Release 2.1
keeps the frame size in force for that list.

Lateness
--------

A frame is late if, in the cycle its first beat would be loaded into the
MAC output register, its deadline has passed (``d`` is 0 or at least 2^23)
or it was marked late while queued. A late frame is not sent. Its payload,
if already requested, is read from ``pldat`` and discarded up to its
``tlast``. It adds one to its carrier's drop counter. A frame that turns
late before its payload request may still be requested. Its payload is then
read and discarded. Once a list has turned late, its remaining frames get
no payload request and are dropped one a cycle, and the next list waits
for that. Every frame queued
after a pop is compared with the air time every cycle and marked late once
its deadline passes, so a long stall on ``mac_tready`` never lets a frame's
deadline wrap into the future.

Payload interface
-----------------

Each frame has one payload request. The IQ buffer returns each request's
bytes in order as ``ceil(len / 16)`` beats, the last with ``pldat_tlast``,
the unused bytes of the last beat being ignored. Requests are served in
order. The first beat of a request comes at most 4 cycles after the
request is accepted, or right after the previous request's last beat,
whichever is later, and then one beat a cycle while ``pldat_tready`` is
high. The block issues a request while earlier payload is still streaming,
and holds at most 4 requests outstanding. ``plreq_valid``, ``plreq_addr``
and ``plreq_len`` hold until the request is accepted.

Pop to first beat
-----------------

Count cycles from the pop of a list that is not dropped. The first beat of
its first frame is on ``mac_tdata`` with ``mac_tvalid`` high at most 7
cycles later, not counting cycles in which ``mac_tready`` is low while
``mac_tvalid`` is high or ``plreq_valid`` is high while ``plreq_ready`` is
low. The RTL checks this with an assertion.

Counters
--------

Each carrier has three counters in the counter memory. They are cleared
after a core reset and wrap.

===========  ====  ===============================================
Counter      Bits  Counts
===========  ====  ===============================================
packets      32    Frames sent on the MAC stream
drops        32    Frames dropped: late, or in a dropped list
bytes        64    Bytes of the frames sent, as on the MAC stream
===========  ====  ===============================================

Updates are made once per list, after its last frame. A host read of a
carrier includes every update of a list whose last frame had been sent or
dropped at least 8 ``core_clk`` cycles before the read was accepted on
``axil_ar*``. A read may include a list's update once its last frame's
first beat has been loaded into the MAC output register or the frame
dropped.

Registers
---------

Access is 32-bit. Address bits 1:0 are ignored. Writes to read-only or
unmapped addresses get SLVERR and change nothing. Reads of unmapped
addresses get SLVERR and data 0. Bits outside the fields read 0, and writes
to them are ignored. ``wstrb`` selects the bytes written in the
configuration registers. Header-table writes take the whole word. A
configuration register takes its new value at the edge at which the
write's response is asserted (the frame size as under Frame size changes).

=======  ================  ====  ============  ===================================================
Offset   Name              Acc   Reset         Fields
=======  ================  ====  ============  ===================================================
0x000    ID                RO    0x46485301    Block identifier
0x004    STATUS            RO    --            [0] air time valid, [1] core ready (out of reset
                                               and counters cleared), [2] frame size change
                                               pending, [15:8] PRB_PER_FRAME in force
0x008    AIR_TIME          RO    --            [23:0] core air time
0x010    WINDOW            RW    0x008000      [23:0] W, ticks before the deadline at which a
                                               list may be released
0x014    RATE              RW    0x0F83E1      [23:0] bucket gain, bytes a cycle times 2^16
                                               (15.5152 bytes, 100 Gb/s)
0x018    DEPTH             RW    0x01000       [19:0] bucket depth, bytes
0x01C    OVERHEAD          RW    24            [7:0] bytes charged per frame besides its length
0x020    MTU               RW    1500          [13:0] bytes after the VLAN tag's EtherType,
                                               FCS excluded; frame length is at most MTU + 18.
                                               Frame size, taken between lists
0x024    PRB_BYTES         RW    48            [7:0] payload bytes per PRB, 1 to 255.
                                               Frame size, taken between lists
0x028    COMP              RW    0             [0] enable: udCompHdr and reserved byte present,
                                               [15:8] ud_comp_hdr. Frame size, taken between
                                               lists
0x02C    FRAME_SIZE        RW    0x003005DC    [13:0] MTU, [15] COMP enable, [23:16] PRB_BYTES,
                                               [31:24] COMP ud_comp_hdr, written as one change;
                                               reads what the three registers read
0x030    MAC_DA_LO         RW    0             [31:0] destination MAC bits 31:0
0x034    MAC_DA_HI         RW    0             [15:0] destination MAC bits 47:32
0x038    MAC_SA_LO         RW    0             [31:0] source MAC bits 31:0
0x03C    MAC_SA_HI         RW    0             [15:0] source MAC bits 47:32
0x040    VLAN_PCP          RW    0             [2:0] VLAN priority
0x050    FS_TIME           RO    0             [23:0] air time of the last frame start
0x054    FS_COUNT          RO    0             [31:0] frame starts captured
0x060    DROP_LATE         RO    0, core only  Descriptors dropped at intake as late
0x064    DROP_FAR          RO    0, core only  Descriptors dropped as too far ahead
0x068    DROP_COLLISION    RO    0, core only  Descriptors dropped on a tag mismatch
0x06C    DROP_MALFORMED    RO    0, core only  Descriptors dropped with PRB count 0
0x400    CNT (64 x 16)     RO    0, core only  Carrier c at 0x400 + 16c: +0 packets, +4 drops,
                                               +8 bytes[31:0], +12 bytes[63:32]
0x800    HDR (64 x 4)      RW    --            Carrier c at 0x800 + 4c: [11:0] VLAN ID,
                                               [27:12] eAxC ID
=======  ================  ====  ============  ===================================================

The MAC address bytes go out most significant first: ``MAC_DA_HI[15:8]``
is byte 0 of the frame. The destination MAC is ``{MAC_DA_HI[15:0],
MAC_DA_LO}``.

The Reset column gives each register's value after a cfg reset. The
counters marked "core only" are cleared by ``core_rst_n`` alone and keep
their counts over a cfg reset. The header table is not initialised by any reset, so the
host must write every carrier it uses.

A read of ``bytes[31:0]`` of carrier c also latches ``bytes[63:32]`` of the
same update state, and the next read of ``bytes[63:32]`` of carrier c
returns the latched value. A read of ``bytes[63:32]`` with no such latch
(after a reset, or after a read of another counter address) returns the
current high word.

Counter and header-table accesses take several ``cfg_clk`` cycles. While
the core is in reset or still clearing its counters they end at once with
SLVERR (data 0 for reads, no write).

Requests that meet
------------------

===================================  ==========================================
Requests                             Outcome
===================================  ==========================================
Intake and a pop on the list         The pop takes the read port. Intake loses
memory's read port                   that cycle (``desc_tready`` low for one
                                     cycle)
Walker and write queue on one bank   The walker reads. The queued write waits
                                     and goes to the bank in a later cycle.
                                     While the queue lacks room,
                                     ``desc_tready`` is low
Host and builder on the header       The builder's read at a pop goes first.
table                                The host access waits for the next free
                                     cycle
Host and update queue on the         The host read goes first between two
counter memory                       updates and includes every queued update
                                     of its carrier
Pop of list L and an append to L     A pop of L waits while any write of L is in
                                     flight. An append accepted after the pop
                                     opens a new list
AXI4-Lite read and write together    Served in either order. A read of a
                                     register being written returns the old or
                                     the new value
Core reset during a counter or       The access ends with SLVERR, or with
header access                        OKAY and the value from before the reset
                                     when its response was asserted within
                                     one ``core_clk`` cycle of the reset's
                                     assertion. A header write that ends with
                                     SLVERR may have been written
cfg reset during an access           The access ends with no response. The core
                                     finishes or drops its half, and nothing is
                                     written after the reset is released
Frame size write and lists in        The lists in flight finish with the old
flight                               frame size. No list is popped until the
                                     change has been taken
Second frame size write while a      It joins the pending change. The datapath
change is pending                    takes the latest value of each register
cfg reset while a change is          The reset values replace the pending
pending                              change and are taken at the next list
                                     boundary
cfg reset at a pop                   The popped list keeps the frame size in
                                     force at its pop. The reset values are
                                     taken after it has left
Core reset while a change is         The change is taken while the core is in
pending                              reset
Air reset during a frame-start       The capture is either reported with its
capture transfer                     correct time, or not at all. One already
                                     crossing may still be reported up to 3
                                     ``cfg_clk`` cycles after the reset asserts
===================================  ==========================================
