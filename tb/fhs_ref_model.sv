`timescale 1ns/1ps

// Reference model of intake, list order, frame contents and counters. A list is split into
// frames at its pop, with the frame size in force then. Where the pops are read from the
// design the model knows that size. Where only the ports are seen, a list takes the sizes
// that were in force while it may have been popped, and its payload requests and frames
// tell which of them it has.
package fhs_ref_pkg;

  import fhs_tb_pkg::*;

  typedef enum int {
    INTAKE_NEW,
    INTAKE_APPEND,
    INTAKE_MALFORMED,
    INTAKE_LATE,
    INTAKE_FAR,
    INTAKE_COLLISION,
    INTAKE_UNDECIDED
  } intake_e;

  typedef enum int {
    LIST_CLOSED,
    LIST_OPEN,
    LIST_UNCERTAIN
  } list_state_e;

  class fhs_stream;
    int list;
    int carrier;
    int deadline;
    int epoch;
    bit must_send;
    bit must_drop;
    int bytes;
  endclass

  class fhs_frame;
    fhs_stream stream;
    desc_t     desc;
    int        index;
    int        prbs;
    int        start_prb;
    int        payload_bytes;
    int        payload_address;
    int        header;
    int        length;
    bit        comp_en;
    int        comp_hdr;
    longint    accept_cycle;
    bit        requested;
    bit        skipped;
    bit        sent;
  endclass

  // Descriptors of one stream, and from its pop its frames in descriptor order
  class fhs_stream_frames;
    fhs_stream stream;
    desc_t     descs[$];
    longint    desc_accept[$];
    fhs_frame  frames[$];
    int        next_send;
    int        next_request;
    bit        started;
    longint    pop_bound;
    longint    first_cycle;
    longint    last_accept_cycle;

    // Frames built, from a pop read from the window or, seen from the ports, from the first
    // payload request. The sizes still possible follow the one the frames are built with.
    bit        popped;
    bit        pop_seen;
    bit        dropped;
    bit        forgotten;
    longint    pop_cycle;
    longint    held_at_pop;
    fhs_cfg_t  size;
    int        per_frame;
    fhs_cfg_t  other_sizes[$];

    // Last beat of the last frame, once every frame has been sent, and the pop after which
    // no beat may follow
    longint    end_cycle;
    longint    leave_by;
    bit        measured;

    function bit unsent();
      return !popped || (!dropped && next_send < frames.size());
    endfunction

    function bit sent_all();
      return popped && !dropped && next_send == frames.size();
    endfunction
  endclass

  class fhs_ref_model;

    // Host view of the configuration and header table
    fhs_cfg_t    cfg;
    fhs_cfg_t    cfg_previous;
    longint      previous_cfg_until;
    logic [27:0] header [CARRIERS];

    // Frame size as written, with the cycle after which a pop takes each value. The first
    // entry holds the reset values.
    fhs_cfg_t    size_value[$];
    longint      size_from[$];

    // Pops read from the design
    bit          pops_read;

    // cfg resets, from the cycle after which no list is popped to the release. The list claimed at
    // the reset's first cfg edge is popped in that cycle.
    longint      hold_from[$];
    longint      hold_until[$];

    // Lists and their frames
    fhs_stream_frames open_list [LISTS];
    fhs_stream_frames active[$];
    fhs_stream_frames started_recent[$];
    int               epoch;

    // Expected intake drop counts
    int drop_malformed;
    int drop_late;
    int drop_far;
    int drop_collision;

    // Expected per-carrier counts since the last core reset. A list seen from the ports that
    // sent nothing may have been dropped with any of its sizes, so it adds one of its frame
    // counts.
    longint frames_accepted [CARRIERS];
    int     carrier_options [$];
    longint count_options   [$][$];
    longint packets_sent    [CARRIERS];
    longint bytes_sent      [CARRIERS];
    int     sequence_next   [CARRIERS];

    // Why the last descriptor could not be judged
    string  undecided_reason;

    // Statistics
    int     largest_stream_bytes;
    longint frames_sent_total;
    longint requests_total;
    longint requested_not_sent;
    longint frames_total;
    longint pops_sent;
    longint pops_dropped;
    longint lists_unrequested;

    // Pop to first beat: lists measured, the worst count, and lists popped to send that have
    // no first beat, because every frame was dropped as late or a core reset ended them
    longint first_beat_lists;
    longint first_beat_worst;
    longint first_beat_none;
    longint first_beat_cut;

    function new();
      cfg = cfg_reset_values();
      cfg_previous = cfg;
      previous_cfg_until = -1;
      largest_stream_bytes = 0;
      foreach (header[c])
        header[c] = '0;
      epoch = 0;
      frames_sent_total = 0;
      requests_total = 0;
      requested_not_sent = 0;
      frames_total = 0;
      pops_sent = 0;
      pops_dropped = 0;
      lists_unrequested = 0;
      first_beat_lists = 0;
      first_beat_worst = -1;
      first_beat_none = 0;
      first_beat_cut = 0;
      pops_read = 0;
      active.delete();
      size_value.push_back(cfg);
      size_from.push_back(-1);
      core_reset();
    endfunction

    // Core reset: lists, counters and sequence numbers restart
    function void core_reset();
      foreach (active[i])
        if (active[i].pop_seen && !active[i].dropped && !active[i].measured)
          first_beat_cut++;
      foreach (open_list[l])
        open_list[l] = null;
      active.delete();
      started_recent.delete();
      carrier_options.delete();
      count_options.delete();
      drop_malformed = 0;
      drop_late = 0;
      drop_far = 0;
      drop_collision = 0;
      foreach (frames_accepted[c]) begin
        frames_accepted[c] = 0;
        packets_sent[c] = 0;
        bytes_sent[c] = 0;
        sequence_next[c] = 0;
      end
    endfunction

    // Air reset: every list of the old time base is dropped, or sent if already under way
    function void air_reset();
      epoch++;
      foreach (active[i]) begin
        active[i].stream.must_send = 0;
      end
    endfunction

    // Forget the list records of an old time base once its lists have been dropped
    function void forget_old_lists();
      foreach (active[i])
        if (active[i].stream.epoch != epoch)
          active[i].forgotten = 1;
      foreach (open_list[l])
        if (open_list[l] != null && open_list[l].stream.epoch != epoch) begin
          if (pops_read && !open_list[l].popped)
            fail($sformatf("list carrier %0d slot %0d of the old time base was never popped",
                           l / 4, l % 4));
          open_list[l] = null;
        end
    endfunction

    // A frame size applies to the lists popped after cycle from_cycle
    function void size_change(longint from_cycle, fhs_cfg_t value);
      size_value.push_back(value);
      size_from.push_back(from_cycle);
      if (size_value.size() > 256) begin
        void'(size_value.pop_front());
        void'(size_from.pop_front());
      end
    endfunction

    // No list is popped while a cfg reset is asserted. The release is not known yet while it lasts.
    function void pop_hold(longint from_cycle);
      hold_from.push_back(from_cycle);
      hold_until.push_back(-1);
      if (hold_from.size() > 64) begin
        void'(hold_from.pop_front());
        void'(hold_until.pop_front());
      end
    endfunction

    function void pop_hold_end(longint release_cycle);
      if (hold_until.size() > 0 && hold_until[$] < 0)
        hold_until[$] = release_cycle;
    endfunction

    // The latest cycle in which a list can have been popped, if not after cycle upto
    function longint latest_pop(longint upto);
      foreach (hold_from[i])
        if (upto > hold_from[i] && (hold_until[i] < 0 || upto < hold_until[i]))
          return hold_from[i];
      return upto;
    endfunction

    function fhs_cfg_t size_written();
      return size_value[$];
    endfunction

    // A PRB_PER_FRAME read during a change that began in cycle from_cycle shows the value in
    // force before it, that of a size written since, or 0 while it is recomputed
    function bit per_frame_seen(longint from_cycle, int value);
      if (value == 0 || value == prb_per_frame(size_at(from_cycle)))
        return 1;
      foreach (size_value[i])
        if (size_from[i] >= from_cycle && value == prb_per_frame(size_value[i]))
          return 1;
      return 0;
    endfunction

    function fhs_cfg_t size_at(longint pop_cycle);
      for (int i = size_value.size() - 1; i > 0; i--)
        if (size_from[i] < pop_cycle)
          return size_value[i];
      return size_value[0];
    endfunction

    // The sizes a list popped after cycle after and no later than cycle upto may have, one of
    // each that builds other frames
    function void sizes_between(longint after, longint upto, ref fhs_cfg_t sizes[$]);
      sizes.delete();
      add_size(sizes, size_at(after + 1));
      foreach (size_value[i])
        if (size_from[i] >= after + 1 && size_from[i] < upto)
          add_size(sizes, size_value[i]);
    endfunction

    function void add_size(ref fhs_cfg_t sizes[$], input fhs_cfg_t c);
      foreach (sizes[i])
        if (prb_per_frame(sizes[i]) == prb_per_frame(c) && sizes[i].prb_bytes == c.prb_bytes &&
            sizes[i].comp_en == c.comp_en && sizes[i].comp_hdr == c.comp_hdr)
          return;
      sizes.push_back(c);
    endfunction

    function int carrier_of_eaxc(int eaxc);
      for (int c = 0; c < CARRIERS; c++)
        if (header[c][27:12] == eaxc[15:0])
          return c;
      return -1;
    endfunction

    // Whether list l is open, judged from our air time now (the core's is up to
    // NOW_TOLERANCE lower): open while its window has surely not opened, closed once it
    // was released after its last descriptor or its deadline has surely passed by
    // CLOSE_MARGIN
    function list_state_e list_state(int l, int now);
      fhs_stream_frames record;
      int ahead;
      record = open_list[l];
      if (record == null || record.popped)
        return LIST_CLOSED;
      if (record.stream.epoch != epoch)
        return LIST_UNCERTAIN;
      ahead = time_diff(record.stream.deadline, now);
      if (ahead < TIME_HALF && ahead > cfg.window)
        return LIST_OPEN;
      // Released with every descriptor accepted before the release
      if (record.started && record.last_accept_cycle < record.pop_bound)
        return LIST_CLOSED;
      if (time_diff(now - NOW_TOLERANCE, record.stream.deadline) >= CLOSE_MARGIN &&
          time_diff(now - NOW_TOLERANCE, record.stream.deadline) < TIME_HALF)
        return LIST_CLOSED;
      return LIST_UNCERTAIN;
    endfunction

    function int list_deadline(int l);
      if (open_list[l] == null)
        return -1;
      return open_list[l].stream.deadline;
    endfunction

    // Intake checks for one value of the core's air time
    function intake_e time_check(desc_t d, int core_now);
      int ahead;
      ahead = time_diff(d.deadline, core_now);
      if (ahead == 0 || ahead >= TIME_HALF)
        return INTAKE_LATE;
      if (ahead > FAR_LIMIT)
        return INTAKE_FAR;
      return INTAKE_NEW;
    endfunction

    // Intake of an accepted descriptor; now is our air time in the cycle it was accepted.
    // A list that the descriptor opens must send, or must drop, every frame when asked.
    function intake_e intake(desc_t d, longint cycle, int now, bit must_send, bit must_drop);
      intake_e     outcome;
      intake_e     other;
      int          l;
      fhs_stream_frames record;

      if (d.prb_count == 0) begin
        drop_malformed++;
        return INTAKE_MALFORMED;
      end

      outcome = time_check(d, now);
      for (int back = 1; back <= NOW_TOLERANCE; back++) begin
        other = time_check(d, now - back);
        if (other != outcome) begin
          undecided_reason = "its deadline is too close to a limit";
          return INTAKE_UNDECIDED;
        end
      end
      if (outcome == INTAKE_LATE) begin
        drop_late++;
        return INTAKE_LATE;
      end
      if (outcome == INTAKE_FAR) begin
        drop_far++;
        return INTAKE_FAR;
      end

      // With the pops read, a list is open from its first descriptor to its pop. A pop waits
      // for the writes of its list, and a descriptor accepted in the cycle of the pop or later
      // opens a new list.
      l = d.carrier * 4 + d.slot;
      record = open_list[l];
      if (!pops_read)
        return intake_by_time(d, cycle, now, must_send, must_drop);
      if (record != null && !record.popped) begin
        if (record.stream.deadline[11:0] != d.deadline[11:0]) begin
          drop_collision++;
          return INTAKE_COLLISION;
        end
        if (record.stream.deadline != d.deadline) begin
          undecided_reason = "its tag equals the open list's, its deadline does not";
          return INTAKE_UNDECIDED;
        end
        add_desc(record, d, cycle);
        return INTAKE_APPEND;
      end
      record = new_stream(l, d, must_send, must_drop);
      add_desc(record, d, cycle);
      return INTAKE_NEW;
    endfunction

    // Seen from the ports, a list is open until its window may have opened, and closed once
    // it has sent or its deadline has surely passed
    function intake_e intake_by_time(desc_t d, longint cycle, int now, bit must_send, bit must_drop);
      int               l;
      fhs_stream_frames record;
      l = d.carrier * 4 + d.slot;
      record = open_list[l];
      case (list_state(l, now))
        LIST_OPEN: begin
          if (record.stream.deadline[11:0] != d.deadline[11:0]) begin
            drop_collision++;
            return INTAKE_COLLISION;
          end
          if (record.stream.deadline != d.deadline) begin
            undecided_reason = "its tag equals the open list's, its deadline does not";
            return INTAKE_UNDECIDED;
          end
          add_desc(record, d, cycle);
          return INTAKE_APPEND;
        end
        LIST_UNCERTAIN: begin
          // Appended or opened anew, its frames and their deadline are the same
          if (record.stream.deadline != d.deadline || record.stream.epoch != epoch) begin
            undecided_reason = $sformatf("its list (deadline %0d) may or may not have been released",
                                         record.stream.deadline);
            return INTAKE_UNDECIDED;
          end
          add_desc(record, d, cycle);
          return INTAKE_APPEND;
        end
        default: begin
          record = new_stream(l, d, must_send, must_drop);
          add_desc(record, d, cycle);
          return INTAKE_NEW;
        end
      endcase
    endfunction

    function fhs_stream_frames new_stream(int l, desc_t d, bit must_send, bit must_drop);
      fhs_stream_frames record;
      fhs_stream stream;
      stream = new();
      stream.list = l;
      stream.carrier = d.carrier;
      stream.deadline = d.deadline & TIME_MASK;
      stream.epoch = epoch;
      stream.must_send = must_send;
      stream.must_drop = must_drop;
      stream.bytes = 0;
      record = new();
      record.stream = stream;
      record.next_send = 0;
      record.next_request = 0;
      record.started = 0;
      record.pop_bound = 0;
      record.first_cycle = 0;
      record.last_accept_cycle = 0;
      record.popped = 0;
      record.pop_seen = 0;
      record.dropped = 0;
      record.forgotten = 0;
      record.pop_cycle = -1;
      record.held_at_pop = 0;
      record.per_frame = 0;
      record.end_cycle = -1;
      record.leave_by = -1;
      record.measured = 0;
      open_list[l] = record;
      active.push_back(record);
      return record;
    endfunction

    function void add_desc(fhs_stream_frames record, desc_t d, longint cycle);
      record.descs.push_back(d);
      record.desc_accept.push_back(cycle);
      record.last_accept_cycle = cycle;
    endfunction

    // A pop of list l read from the window in cycle pop_cycle. The oldest list of that index
    // that is still open takes the frame size in force. A descriptor accepted in the cycle of
    // the pop belongs to the next list.
    function fhs_stream_frames pop(int l, bit drop, longint pop_cycle, longint held);
      fhs_stream_frames record;
      fhs_stream_frames next;
      record = null;
      foreach (active[i])
        if (active[i].stream.list == l && !active[i].popped) begin
          record = active[i];
          break;
        end
      if (record == null) begin
        fail($sformatf("pop of list carrier %0d slot %0d, which holds no descriptor", l / 4, l % 4));
        return null;
      end
      while (record.desc_accept.size() > 1 && record.desc_accept[$] >= pop_cycle) begin
        if (next == null)
          next = new_stream(l, record.descs[$], record.stream.must_send, record.stream.must_drop);
        next.descs.push_front(record.descs.pop_back());
        next.desc_accept.push_front(record.desc_accept.pop_back());
        next.last_accept_cycle = next.desc_accept[$];
      end
      record.popped = 1;
      record.pop_seen = 1;
      record.dropped = drop;
      record.pop_cycle = pop_cycle;
      record.held_at_pop = held;
      record.size = size_at(pop_cycle);
      if (drop)
        pops_dropped++;
      else
        pops_sent++;
      split(record);
      if (!drop && record.per_frame == 0)
        fail($sformatf("list carrier %0d slot %0d deadline %0d released to send while PRB_PER_FRAME is 0 (MTU %0d PRB_BYTES %0d COMP %0d)",
                       l / 4, l % 4, record.stream.deadline, record.size.mtu, record.size.prb_bytes,
                       record.size.comp_en));
      return record;
    endfunction

    // The frames of a list with its size, at PRB boundaries. A dropped descriptor counts its
    // frames, or 1 while PRB_PER_FRAME is 0.
    function void split(fhs_stream_frames record);
      fhs_frame f;
      record.per_frame = prb_per_frame(record.size);
      record.stream.bytes = 0;
      foreach (record.frames[j])
        frames_accepted[record.stream.carrier]--;
      frames_total -= record.frames.size();
      build_frames(record, record.size, record.frames);
      foreach (record.frames[j]) begin
        record.stream.bytes += record.frames[j].length;
        frames_accepted[record.stream.carrier]++;
        frames_total++;
      end
      if (!record.dropped && record.stream.bytes > largest_stream_bytes)
        largest_stream_bytes = record.stream.bytes;
    endfunction

    function void build_frames(fhs_stream_frames record, fhs_cfg_t size, ref fhs_frame frames[$]);
      int       per_frame;
      int       count;
      fhs_frame f;
      frames.delete();
      per_frame = prb_per_frame(size);
      foreach (record.descs[i]) begin
        desc_t d;
        d = record.descs[i];
        count = per_frame == 0 ? 1 : (d.prb_count + per_frame - 1) / per_frame;
        for (int k = 0; k < count; k++) begin
          f = new();
          f.stream = record.stream;
          f.desc = d;
          f.index = k;
          f.prbs = per_frame == 0 || d.prb_count - k * per_frame < per_frame ? d.prb_count - k * per_frame : per_frame;
          f.start_prb = d.start_prb + k * per_frame;
          f.payload_bytes = f.prbs * size.prb_bytes;
          f.payload_address = (d.payload_addr * 64 + k * per_frame * size.prb_bytes) & 32'h3FFFF;
          f.header = header_bytes(size);
          f.length = f.header + f.payload_bytes;
          f.comp_en = size.comp_en;
          f.comp_hdr = size.comp_hdr;
          f.accept_cycle = record.desc_accept[i];
          f.requested = 0;
          f.skipped = 0;
          f.sent = 0;
          frames.push_back(f);
        end
      end
    endfunction

    // Seen from the ports, the first payload request of a list shows that it was popped before
    // that cycle, and a request in a cfg reset that it was popped at the reset's first edge at the
    // latest. It keeps the sizes whose first frame asks for this payload.
    function bit take_first_request(int address, int length, longint cycle);
      fhs_cfg_t         sizes[$];
      fhs_cfg_t         kept[$];
      fhs_frame         frames[$];
      fhs_stream_frames record;
      foreach (active[i]) begin
        record = active[i];
        if (record.popped || record.descs.size() == 0 || record.descs[0].payload_addr * 64 != address)
          continue;
        sizes_between(record.last_accept_cycle, latest_pop(cycle - 1), sizes);
        foreach (sizes[c]) begin
          build_frames(record, sizes[c], frames);
          if (prb_per_frame(sizes[c]) != 0 && frames[0].payload_bytes == length)
            kept.push_back(sizes[c]);
        end
        if (kept.size() == 0) begin
          fail($sformatf("payload request address 0x%05h length %0d: list carrier %0d slot %0d deadline %0d has no frame size with that first frame",
                         address, length, record.stream.carrier, record.stream.list % 4, record.stream.deadline));
          return 0;
        end
        record.popped = 1;
        record.size = kept.pop_front();
        record.other_sizes = kept;
        pops_sent++;
        split(record);
        return 1;
      end
      return 0;
    endfunction

    // Another size of a list whose frames so far fit this payload request or frame, or -1
    function int other_size_for(fhs_stream_frames record, int index, int address, int length,
                                ref logic [7:0] got[$], input int sequence_id, input fhs_cfg_t c, input bit by_bytes);
      fhs_frame   frames[$];
      logic [7:0] want[$];
      foreach (record.other_sizes[s]) begin
        build_frames(record, record.other_sizes[s], frames);
        if (index >= frames.size())
          continue;
        if (!by_bytes && frames[index].payload_address == address && frames[index].payload_bytes == length)
          return s;
        if (by_bytes) begin
          frame_bytes(frames[index], sequence_id, c, want);
          if (compare_bytes(got, want) < 0)
            return s;
        end
      end
      return -1;
    endfunction

    // The frames take another possible size, keeping what was requested and sent
    function void switch_size(fhs_stream_frames record, int s);
      fhs_frame old[$];
      fhs_cfg_t size;
      old = record.frames;
      size = record.size;
      record.size = record.other_sizes[s];
      record.other_sizes.delete(s);
      record.other_sizes.push_front(size);
      split(record);
      foreach (old[j])
        if (j < record.frames.size()) begin
          record.frames[j].requested = old[j].requested;
          record.frames[j].skipped = old[j].skipped;
          record.frames[j].sent = old[j].sent;
        end
    endfunction

    // Sizes whose frame index does not show what was seen are dropped
    function void keep_sizes(fhs_stream_frames record, int index, int address, int length,
                             ref logic [7:0] got[$], input int sequence_id, input fhs_cfg_t c, input bit by_bytes);
      fhs_cfg_t   kept[$];
      fhs_frame   frames[$];
      logic [7:0] want[$];
      foreach (record.other_sizes[s]) begin
        build_frames(record, record.other_sizes[s], frames);
        if (index >= frames.size())
          continue;
        if (!by_bytes && frames[index].payload_address == address && frames[index].payload_bytes == length)
          kept.push_back(record.other_sizes[s]);
        if (by_bytes) begin
          frame_bytes(frames[index], sequence_id, c, want);
          if (compare_bytes(got, want) < 0)
            kept.push_back(record.other_sizes[s]);
        end
      end
      record.other_sizes = kept;
    endfunction

    // Frame bytes as the MAC must see them
    function void frame_bytes(fhs_frame f, int sequence_id, fhs_cfg_t c, ref logic [7:0] b[$]);
      logic [27:0] entry;
      int          payload_size;
      b.delete();
      entry = header[f.desc.carrier];
      for (int i = 5; i >= 0; i--)
        b.push_back(c.mac_da[i*8 +: 8]);
      for (int i = 5; i >= 0; i--)
        b.push_back(c.mac_sa[i*8 +: 8]);
      b.push_back(8'h81);
      b.push_back(8'h00);
      b.push_back({c.vlan_pcp[2:0], 1'b0, entry[11:8]});
      b.push_back(entry[7:0]);
      b.push_back(8'hAE);
      b.push_back(8'hFE);
      b.push_back(8'h10);
      b.push_back(8'h00);
      payload_size = f.length - 22;
      b.push_back(payload_size[15:8]);
      b.push_back(payload_size[7:0]);
      b.push_back(entry[27:20]);
      b.push_back(entry[19:12]);
      b.push_back(sequence_id[7:0]);
      b.push_back(8'h80);
      b.push_back(8'h90);
      b.push_back(f.desc.frame_id[7:0]);
      b.push_back({f.desc.subframe_id[3:0], f.desc.slot_id[5:2]});
      b.push_back({f.desc.slot_id[1:0], 2'b00, f.desc.symbol_id[3:0]});
      b.push_back(f.desc.section_id[11:4]);
      b.push_back({f.desc.section_id[3:0], 2'b00, f.start_prb[9:8]});
      b.push_back(f.start_prb[7:0]);
      b.push_back(f.prbs[7:0]);
      if (f.comp_en) begin
        b.push_back(f.comp_hdr[7:0]);
        b.push_back(8'h00);
      end
      for (int i = 0; i < f.payload_bytes; i++)
        b.push_back(payload_byte(f.payload_address + i));
    endfunction

    function string field_name(int index, int header);
      if (index < 6)   return "destination MAC";
      if (index < 12)  return "source MAC";
      if (index < 14)  return "VLAN type";
      if (index < 16)  return "VLAN tag";
      if (index < 18)  return "eCPRI type";
      if (index < 20)  return "eCPRI revision or message type";
      if (index < 22)  return "eCPRI payload size";
      if (index < 24)  return "eAxC ID";
      if (index == 24) return "sequence ID";
      if (index < 27)  return "eCPRI or U-plane flags";
      if (index < 30)  return "frame, subframe, slot or symbol ID";
      if (index < 33)  return "section ID or start PRB";
      if (index == 33) return "numPrbu";
      if (index < header) return "udCompHdr";
      return "payload";
    endfunction

    // Index of the first differing byte, or -1
    function int compare_bytes(ref logic [7:0] got[$], ref logic [7:0] want[$]);
      int n;
      n = got.size() < want.size() ? got.size() : want.size();
      for (int i = 0; i < n; i++)
        if (got[i] !== want[i])
          return i;
      if (got.size() != want.size())
        return n;
      return -1;
    endfunction

    // Comparison for a frame built while a cfg reset took effect: the MAC addresses and the
    // VLAN priority may come from the configuration before or after it. The frame size is
    // the list's own.
    function int compare_either(ref logic [7:0] got[$], ref logic [7:0] want[$], input fhs_frame f,
                                input int sequence_id);
      logic [7:0] old[$];
      int         groups[3][2] = '{'{0, 6}, '{6, 12}, '{14, 15}};
      int         diff;
      bit         new_match;
      bit         old_match;
      frame_bytes(f, sequence_id, cfg_previous, old);
      if (got.size() != want.size() || old.size() != want.size())
        return compare_bytes(got, want);
      for (int i = 0; i < got.size(); i++) begin
        bit grouped;
        grouped = 0;
        foreach (groups[g])
          if (i >= groups[g][0] && i < groups[g][1])
            grouped = 1;
        if (!grouped && got[i] !== want[i])
          return i;
      end
      foreach (groups[g]) begin
        new_match = 1;
        old_match = 1;
        for (int i = groups[g][0]; i < groups[g][1] && i < got.size(); i++) begin
          if (got[i] !== want[i])
            new_match = 0;
          if (got[i] !== old[i])
            old_match = 0;
        end
        if (!new_match && !old_match)
          for (int i = groups[g][0]; i < groups[g][1]; i++)
            if (got[i] !== want[i])
              return i;
      end
      return -1;
    endfunction

    // A payload request, checked against the frames still to be requested. Seen from the
    // ports, a request that fits no frame may show another size of a list, or the first
    // request of a list.
    function void check_request(int address, int length, longint cycle);
      fhs_stream_frames best;
      int best_index;
      logic [7:0] none[$];
      requests_total++;
      if (length < 1)
        fail($sformatf("payload request with length %0d", length));
      find_request(address, length, best, best_index);
      if (best == null && !pops_read) begin
        foreach (active[i])
          if (best == null && active[i].popped && !active[i].dropped)
            for (int j = active[i].next_request; j < active[i].frames.size(); j++) begin
              int s;
              s = other_size_for(active[i], j, address, length, none, 0, cfg, 0);
              if (s >= 0) begin
                switch_size(active[i], s);
                find_request(address, length, best, best_index);
                break;
              end
            end
        if (best == null && take_first_request(address, length, cycle))
          find_request(address, length, best, best_index);
      end
      if (best == null) begin
        fail($sformatf("payload request address 0x%05h length %0d matches no frame waiting for payload",
                       address, length));
        return;
      end
      if (best.other_sizes.size() > 0)
        keep_sizes(best, best_index, address, length, none, 0, cfg, 0);
      for (int j = best.next_request; j < best_index; j++)
        best.frames[j].skipped = 1;
      best.frames[best_index].requested = 1;
      best.next_request = best_index + 1;
    endfunction

    // A frame seen on the MAC stream. first_now is our air time when its first beat was
    // seen, pop_bound the earliest cycle in which its list can have been popped. Times are
    // not judged for a frame that started in another time base than its list's.
    function fhs_stream_frames find_frame(int carrier, int section, int start);
      fhs_frame f;
      foreach (active[i])
        if (!active[i].dropped && active[i].next_send < active[i].frames.size()) begin
          f = active[i].frames[active[i].next_send];
          if (f.desc.carrier == carrier && f.desc.section_id == section && f.start_prb == start)
            return active[i];
        end
      return null;
    endfunction

    function fhs_stream_frames check_frame(ref logic [7:0] got[$], longint first_cycle, int first_now,
                                           longint pop_bound, bit check_time);
      int carrier;
      int section;
      int start;
      fhs_stream_frames record;
      fhs_frame f;
      logic [7:0] want[$];
      int diff;
      bit matched;
      bit used_previous;
      string why;

      if (got.size() < 34) begin
        fail($sformatf("MAC frame of %0d bytes, shorter than a header", got.size()));
        return null;
      end
      carrier = carrier_of_eaxc({got[22], got[23]});
      section = {got[30], got[31][7:4]};
      start = {got[31][1:0], got[32]};

      // Find the stream whose next frame carries these identifiers, with another of its
      // possible sizes where none does
      record = find_frame(carrier, section, start);
      if (record == null && !pops_read)
        foreach (active[i])
          if (record == null && active[i].popped && !active[i].dropped)
            foreach (active[i].other_sizes[s]) begin
              fhs_frame frames[$];
              build_frames(active[i], active[i].other_sizes[s], frames);
              if (active[i].next_send < frames.size() && frames[active[i].next_send].desc.carrier == carrier &&
                  frames[active[i].next_send].desc.section_id == section &&
                  frames[active[i].next_send].start_prb == start) begin
                switch_size(active[i], s);
                record = active[i];
                break;
              end
            end

      if (record == null) begin
        why = "matches no frame that may be sent next";
        foreach (active[i])
          foreach (active[i].frames[j])
            if (active[i].frames[j].desc.carrier == carrier &&
                active[i].frames[j].desc.section_id == section &&
                active[i].frames[j].start_prb == start) begin
              if (active[i].frames[j].sent)
                why = "repeats a frame already sent";
              else
                why = $sformatf("is frame %0d of its list, but frame %0d of that list was not sent",
                                j, active[i].next_send);
            end
        fail($sformatf("MAC frame carrier %0d section %0d start PRB %0d length %0d %s",
                       carrier, section, start, got.size(), why));
        return null;
      end

      // Every frame is built with the frame size its list was popped with
      f = record.frames[record.next_send];
      frame_bytes(f, sequence_next[carrier], cfg, want);
      if (record.other_sizes.size() > 0) begin
        int s;
        if (compare_bytes(got, want) >= 0) begin
          s = other_size_for(record, record.next_send, 0, 0, got, sequence_next[carrier], cfg, 1);
          if (s >= 0)
            switch_size(record, s);
        end
        f = record.frames[record.next_send];
        frame_bytes(f, sequence_next[carrier], cfg, want);
        keep_sizes(record, record.next_send, 0, 0, got, sequence_next[carrier], cfg, 1);
      end
      if (got.size() > record.size.mtu + 18)
        fail($sformatf("MAC frame carrier %0d section %0d start PRB %0d of %0d bytes, over MTU + 18 = %0d of the frame size its list was popped with",
                       carrier, section, start, got.size(), record.size.mtu + 18));
      if (got[33] !== 8'(f.prbs))
        fail($sformatf("MAC frame carrier %0d section %0d start PRB %0d carries %0d PRBs, %0d with PRB_PER_FRAME %0d of its list's frame size (MTU %0d PRB_BYTES %0d COMP %0d)",
                       carrier, section, start, got[33], f.prbs, record.per_frame, record.size.mtu,
                       record.size.prb_bytes, record.size.comp_en));
      if (first_cycle <= previous_cfg_until)
        diff = compare_either(got, want, f, sequence_next[carrier]);
      else
        diff = compare_bytes(got, want);
      if (diff >= 0) begin
        if (diff >= got.size() || diff >= want.size())
          fail($sformatf("MAC frame carrier %0d section %0d: length %0d, expected %0d",
                         carrier, section, got.size(), want.size()));
        else
          fail($sformatf("MAC frame carrier %0d section %0d start PRB %0d: byte %0d (%s) is 0x%02h, expected 0x%02h",
                         carrier, section, start, diff, field_name(diff, f.header), got[diff], want[diff]));
      end

      // Payload request and list policy
      if (!f.requested)
        fail($sformatf("MAC frame carrier %0d section %0d sent without a payload request", carrier, section));
      if (f.skipped)
        fail($sformatf("MAC frame carrier %0d section %0d sent after a later frame's payload was requested",
                       carrier, section));
      if (record.stream.must_drop)
        fail($sformatf("MAC frame carrier %0d section %0d sent from a list that must be dropped",
                       carrier, section));

      // Deadline and window
      if (check_time && time_passed(record.stream.deadline, first_now - NOW_TOLERANCE - 2))
        fail($sformatf("MAC frame carrier %0d section %0d started at air time %0d, after its deadline %0d",
                       carrier, section, first_now, record.stream.deadline));
      if (check_time && time_diff(record.stream.deadline, first_now) > cfg.window &&
          time_diff(record.stream.deadline, first_now) < TIME_HALF)
        fail($sformatf("MAC frame carrier %0d section %0d started at air time %0d, before its window (deadline %0d, window %0d)",
                       carrier, section, first_now, record.stream.deadline, cfg.window));

      // Deadline order between lists that were pending together
      foreach (started_recent[i]) begin
        fhs_stream_frames other;
        other = started_recent[i];
        if (other != record && other.stream.epoch == record.stream.epoch &&
            time_before(record.stream.deadline, other.stream.deadline) &&
            f.accept_cycle + INTAKE_LATENCY < other.pop_bound)
          fail($sformatf("list carrier %0d slot %0d deadline %0d sent after list carrier %0d slot %0d deadline %0d",
                         record.stream.carrier, record.stream.list % 4, record.stream.deadline,
                         other.stream.carrier, other.stream.list % 4, other.stream.deadline));
      end

      if (!record.started) begin
        record.started = 1;
        record.pop_bound = pop_bound;
        record.first_cycle = first_cycle;
        started_recent.push_back(record);
        if (started_recent.size() > 400)
          void'(started_recent.pop_front());
      end

      f.sent = 1;
      record.next_send++;
      sequence_next[carrier] = (sequence_next[carrier] + 1) & 255;
      packets_sent[carrier]++;
      bytes_sent[carrier] += f.length;
      frames_sent_total++;
      return record;
    endfunction

    function void find_request(int address, int length, output fhs_stream_frames best, output int best_index);
      int       best_skip;
      fhs_frame f;
      best = null;
      best_index = -1;
      best_skip = 1 << 30;
      foreach (active[i]) begin
        if (active[i].dropped)
          continue;
        for (int j = active[i].next_request; j < active[i].frames.size(); j++) begin
          f = active[i].frames[j];
          if (!f.sent && f.payload_address == address && f.payload_bytes == length) begin
            if (j - active[i].next_request < best_skip) begin
              best = active[i];
              best_index = j;
              best_skip = j - active[i].next_request;
            end
            break;
          end
        end
      end
    endfunction

    // Whether a payload byte range overlaps a frame that may still be requested
    function bit payload_in_use(int start, int bytes);
      foreach (active[i]) begin
        if (!active[i].popped) begin
          foreach (active[i].descs[j])
            if (ranges_meet(start, bytes, active[i].descs[j].payload_addr * 64, active[i].descs[j].payload_room))
              return 1;
        end else if (!active[i].dropped) begin
          for (int j = active[i].next_request; j < active[i].frames.size(); j++)
            if (ranges_meet(start, bytes, active[i].frames[j].payload_address, active[i].frames[j].payload_bytes))
              return 1;
        end
      end
      return 0;
    endfunction

    function bit ranges_meet(int start, int bytes, int other, int other_bytes);
      return ((other - start) & 32'h3FFFF) < bytes || ((start - other) & 32'h3FFFF) < other_bytes;
    endfunction

    // Streams whose frames may still appear, and the latest of their deadlines
    function bit pending(output int latest);
      bit any;
      any = 0;
      latest = 0;
      foreach (active[i]) begin
        if (active[i].unsent() && active[i].stream.epoch == epoch) begin
          if (!any || time_before(latest, active[i].stream.deadline))
            latest = active[i].stream.deadline;
          any = 1;
        end
      end
      return any;
    endfunction

    // Drop streams that can no longer send from the search list
    function void retire(int now, longint cycle);
      fhs_stream_frames kept[$];
      foreach (active[i]) begin
        keep_or_retire(active[i], now, cycle, kept);
      end
      active = kept;
    endfunction

    function void keep_or_retire(fhs_stream_frames record, int now, longint cycle, ref fhs_stream_frames kept[$]);
      bit     done;
      longint counts[$];
      // With the pops read an open list waits for its pop, however late. Seen from the ports,
      // a list that sent nothing is taken as dropped once its deadline has long passed, or
      // once the test has forgotten its old time base.
      if (!record.popped) begin
        if (!pops_read && surely_dropped(record, now)) begin
          if (record.stream.must_send)
            fail($sformatf("list carrier %0d slot %0d deadline %0d (section %0d) sent nothing",
                           record.stream.carrier, record.stream.list % 4, record.stream.deadline,
                           record.descs[0].section_id));
          frame_counts(record, cycle, counts);
          if (counts.size() == 1) begin
            frames_accepted[record.stream.carrier] += counts[0];
          end else begin
            carrier_options.push_back(record.stream.carrier);
            count_options.push_back(counts);
          end
          lists_unrequested++;
          return;
        end
        kept.push_back(record);
        return;
      end
      done = record.dropped || record.next_send >= record.frames.size();
      if (!done && record.stream.epoch == epoch &&
          time_diff(now - NOW_TOLERANCE, record.stream.deadline) >= 2 * CLOSE_MARGIN &&
          time_diff(now - NOW_TOLERANCE, record.stream.deadline) < TIME_HALF)
        done = 1;
      if (done && open_list[record.stream.list] == record &&
          list_state(record.stream.list, now) != LIST_CLOSED)
        done = 0;
      if (!done) begin
        kept.push_back(record);
        return;
      end
      foreach (record.frames[j]) begin
        if (!record.frames[j].sent) begin
          if (record.stream.must_send)
            fail($sformatf("frame %0d of list carrier %0d slot %0d deadline %0d (section %0d) was never sent%s",
                           j, record.stream.carrier, record.stream.list % 4, record.stream.deadline,
                           record.frames[j].desc.section_id, record.dropped ? ", its list was dropped at its pop" : ""));
          if (record.frames[j].requested)
            requested_not_sent++;
        end
      end
      if (record.pop_seen && !record.dropped && !record.measured)
        first_beat_none++;
    endfunction

    // Final check of the streams still held. A list whose deadline has long passed must have
    // been popped, if only to be dropped.
    function void check_must_send(int now);
      bit late;
      foreach (active[i]) begin
        late = time_diff(now - NOW_TOLERANCE, active[i].stream.deadline) >= CLOSE_MARGIN &&
               time_diff(now - NOW_TOLERANCE, active[i].stream.deadline) < TIME_HALF;
        if (!active[i].popped && (active[i].stream.must_send ||
                                  (pops_read && (active[i].stream.epoch != epoch || late))))
          fail($sformatf("list carrier %0d slot %0d deadline %0d with %0d descriptors %s",
                         active[i].stream.carrier, active[i].stream.list % 4, active[i].stream.deadline,
                         active[i].descs.size(), pops_read ? "was never popped" : "sent nothing"));
        foreach (active[i].frames[j])
          if (!active[i].frames[j].sent && active[i].stream.must_send)
            fail($sformatf("frame %0d of list carrier %0d slot %0d deadline %0d (section %0d) was never sent",
                           j, active[i].stream.carrier, active[i].stream.list % 4,
                           active[i].stream.deadline, active[i].frames[j].desc.section_id));
        // An air reset drops the queued frames of a list popped before it, whose deadline is then
        // of the old time base
        if (active[i].pop_seen && !active[i].dropped && !active[i].measured) begin
          if (active[i].stream.epoch != epoch || time_passed(active[i].stream.deadline, now - NOW_TOLERANCE))
            first_beat_none++;
          else
            fail($sformatf("list carrier %0d slot %0d deadline %0d popped in cycle %0d has not sent its first frame by the end of the run",
                           active[i].stream.carrier, active[i].stream.list % 4, active[i].stream.deadline,
                           active[i].pop_cycle));
        end
      end
    endfunction

    function bit surely_dropped(fhs_stream_frames record, int now);
      if (record.stream.epoch != epoch)
        return record.forgotten;
      return time_diff(now - NOW_TOLERANCE, record.stream.deadline) >= 2 * CLOSE_MARGIN &&
             time_diff(now - NOW_TOLERANCE, record.stream.deadline) < TIME_HALF;
    endfunction

    // The frame counts of a list that sent nothing, one for each size it may have been
    // dropped with
    function void frame_counts(fhs_stream_frames record, longint cycle, ref longint counts[$]);
      fhs_cfg_t sizes[$];
      fhs_frame frames[$];
      bit       seen[longint];
      counts.delete();
      sizes_between(record.last_accept_cycle, cycle, sizes);
      foreach (sizes[i]) begin
        build_frames(record, sizes[i], frames);
        if (!seen.exists(frames.size()))
          counts.push_back(frames.size());
        seen[frames.size()] = 1;
      end
    endfunction

    function longint drops_expected(int c);
      return frames_accepted[c] - packets_sent[c];
    endfunction

    // Drop counts that carrier c may show. A list seen from the ports that sent nothing adds
    // one of its frame counts, or nothing while it may still wait in the sorter.
    function void drops_possible(int c, int now, longint cycle, ref bit totals[longint]);
      bit     reached[longint];
      bit     next[longint];
      longint counts[$];
      totals.delete();
      reached[drops_expected(c)] = 1;
      foreach (carrier_options[i])
        if (carrier_options[i] == c) begin
          next.delete();
          foreach (reached[value])
            foreach (count_options[i][k])
              next[value + count_options[i][k]] = 1;
          reached = next;
        end
      foreach (active[i])
        if (!active[i].popped && active[i].stream.carrier == c) begin
          frame_counts(active[i], cycle, counts);
          next.delete();
          foreach (reached[value]) begin
            if (!surely_dropped(active[i], now))
              next[value] = 1;
            foreach (counts[k])
              next[value + counts[k]] = 1;
          end
          reached = next;
        end
      totals = reached;
    endfunction

    function bit drops_match(int c, longint value, int now, longint cycle);
      bit totals[longint];
      drops_possible(c, now, cycle, totals);
      return totals.exists(value);
    endfunction

    function string drops_text(int c, int now, longint cycle);
      bit    totals[longint];
      string text;
      drops_possible(c, now, cycle, totals);
      text = "";
      foreach (totals[value])
        text = {text, text == "" ? "" : " or ", $sformatf("%0d", value)};
      return text;
    endfunction

  endclass

endpackage
