`timescale 1ns/1ps

// Reference model of intake, list order, frame contents and counters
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
    int        length;
    longint    accept_cycle;
    bit        requested;
    bit        skipped;
    bit        sent;
  endclass

  // Queue of the frames of one stream, in descriptor order
  class fhs_stream_frames;
    fhs_stream stream;
    fhs_frame  frames[$];
    int        next_send;
    int        next_request;
    bit        started;
    longint    pop_bound;
    longint    first_cycle;
    longint    last_accept_cycle;
    bit        old_base_dropped;
    bit        may_drop_at_zero;
  endclass

  class fhs_ref_model;

    // Host view of the configuration and header table
    fhs_cfg_t    cfg;
    fhs_cfg_t    cfg_previous;
    longint      previous_cfg_until;
    logic [27:0] header [CARRIERS];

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

    // Expected per-carrier counts since the last core reset
    longint frames_accepted [CARRIERS];
    longint packets_sent    [CARRIERS];
    longint bytes_sent      [CARRIERS];
    int     sequence_next   [CARRIERS];

    // Lists that may have been dropped while PRB_PER_FRAME read 0
    fhs_stream_frames zero_drop_lists[$];

    // Why the last descriptor could not be judged
    string  undecided_reason;

    // Statistics
    int     largest_stream_bytes;
    longint frames_sent_total;
    longint requests_total;
    longint requested_not_sent;
    longint frames_total;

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
      core_reset();
    endfunction

    // Core reset: lists, counters and sequence numbers restart
    function void core_reset();
      foreach (open_list[l])
        open_list[l] = null;
      active.delete();
      started_recent.delete();
      zero_drop_lists.delete();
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
      foreach (open_list[l])
        if (open_list[l] != null && open_list[l].stream.epoch != epoch)
          open_list[l] = null;
      foreach (active[i])
        if (active[i].stream.epoch != epoch)
          active[i].old_base_dropped = 1;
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
      if (record == null)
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
      list_state_e state;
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

      l = d.carrier * 4 + d.slot;
      state = list_state(l, now);
      record = open_list[l];
      case (state)
        LIST_OPEN: begin
          if (record.stream.deadline[11:0] != d.deadline[11:0]) begin
            drop_collision++;
            return INTAKE_COLLISION;
          end
          if (record.stream.deadline != d.deadline) begin
            undecided_reason = "its tag equals the open list's, its deadline does not";
            return INTAKE_UNDECIDED;
          end
          add_frames(record, d, cycle);
          return INTAKE_APPEND;
        end
        LIST_UNCERTAIN: begin
          // Appended or opened anew, the frames and their deadline are the same
          if (record.stream.deadline != d.deadline || record.stream.epoch != epoch) begin
            undecided_reason = $sformatf("its list (deadline %0d) may or may not have been released",
                                         record.stream.deadline);
            return INTAKE_UNDECIDED;
          end
          add_frames(record, d, cycle);
          return INTAKE_APPEND;
        end
        default: begin
          record = new_stream(l, d, must_send, must_drop);
          add_frames(record, d, cycle);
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
      record.old_base_dropped = 0;
      record.may_drop_at_zero = 0;
      open_list[l] = record;
      active.push_back(record);
      return record;
    endfunction

    // Split a descriptor into frames at PRB boundaries
    function void add_frames(fhs_stream_frames record, desc_t d, longint cycle);
      int per_frame;
      int count;
      fhs_frame f;
      per_frame = prb_per_frame(cfg);
      if (per_frame == 0) begin
        fail("testbench: descriptor accepted while PRB_PER_FRAME is 0");
        return;
      end
      count = (d.prb_count + per_frame - 1) / per_frame;
      record.last_accept_cycle = cycle;
      for (int k = 0; k < count; k++) begin
        f = new();
        f.stream = record.stream;
        f.desc = d;
        f.index = k;
        f.prbs = (d.prb_count - k * per_frame) < per_frame ? d.prb_count - k * per_frame : per_frame;
        f.start_prb = d.start_prb + k * per_frame;
        f.payload_bytes = f.prbs * cfg.prb_bytes;
        f.payload_address = (d.payload_addr * 64 + k * per_frame * cfg.prb_bytes) & 32'h3FFFF;
        f.length = header_bytes(cfg) + f.payload_bytes;
        f.accept_cycle = cycle;
        f.requested = 0;
        f.skipped = 0;
        f.sent = 0;
        record.frames.push_back(f);
        record.stream.bytes += f.length;
        if (record.stream.bytes > largest_stream_bytes)
          largest_stream_bytes = record.stream.bytes;
        frames_accepted[d.carrier]++;
        frames_total++;
      end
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
      if (c.comp_en) begin
        b.push_back(c.comp_hdr[7:0]);
        b.push_back(8'h00);
      end
      for (int i = 0; i < f.payload_bytes; i++)
        b.push_back(payload_byte(f.payload_address + i));
    endfunction

    function string field_name(int index, fhs_cfg_t c);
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
      if (index < header_bytes(c)) return "udCompHdr";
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

    // Comparison for a frame built while a cfg reset took effect: each field derived from
    // the configuration may come from the configuration before or after it
    function int compare_either(ref logic [7:0] got[$], ref logic [7:0] want[$], input fhs_frame f,
                                input int sequence_id);
      logic [7:0] old[$];
      int         groups[4][2] = '{'{0, 6}, '{6, 12}, '{14, 15}, '{34, 36}};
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

    // A payload request, checked against the frames still to be requested
    function void check_request(int address, int length);
      fhs_stream_frames best;
      int best_index;
      int best_skip;
      fhs_frame f;
      requests_total++;
      if (length < 1)
        fail($sformatf("payload request with length %0d", length));
      best = null;
      best_index = -1;
      best_skip = 1 << 30;
      foreach (active[i]) begin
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
      if (best == null) begin
        fail($sformatf("payload request address 0x%05h length %0d matches no frame waiting for payload",
                       address, length));
        return;
      end
      for (int j = best.next_request; j < best_index; j++)
        best.frames[j].skipped = 1;
      best.frames[best_index].requested = 1;
      best.next_request = best_index + 1;
    endfunction

    // A frame seen on the MAC stream. first_now is our air time when its first beat was
    // seen, pop_bound the earliest cycle in which its list can have been popped. Times are
    // not judged for a frame that started in another time base than its list's.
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

      // Find the stream whose next frame carries these identifiers
      record = null;
      foreach (active[i]) begin
        if (active[i].next_send < active[i].frames.size()) begin
          f = active[i].frames[active[i].next_send];
          if (f.desc.carrier == carrier && f.desc.section_id == section && f.start_prb == start) begin
            record = active[i];
            break;
          end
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

      f = record.frames[record.next_send];
      frame_bytes(f, sequence_next[carrier], cfg, want);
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
                         carrier, section, start, diff, field_name(diff, cfg), got[diff], want[diff]));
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

    // Whether a payload byte range overlaps a frame that may still be requested
    function bit payload_in_use(int start, int bytes);
      int offset;
      foreach (active[i])
        for (int j = active[i].next_request; j < active[i].frames.size(); j++) begin
          offset = (active[i].frames[j].payload_address - start) & 32'h3FFFF;
          if (offset < bytes || ((start - active[i].frames[j].payload_address) & 32'h3FFFF) <
              active[i].frames[j].payload_bytes)
            return 1;
        end
      return 0;
    endfunction

    // Streams whose frames may still appear, and the latest of their deadlines
    function bit pending(output int latest);
      bit any;
      any = 0;
      latest = 0;
      foreach (active[i]) begin
        if (active[i].next_send < active[i].frames.size() && active[i].stream.epoch == epoch) begin
          if (!any || time_before(latest, active[i].stream.deadline))
            latest = active[i].stream.deadline;
          any = 1;
        end
      end
      return any;
    endfunction

    // Drop streams that can no longer send from the search list
    function void retire(int now);
      fhs_stream_frames kept[$];
      foreach (active[i]) begin
        keep_or_retire(active[i], now, kept);
      end
      active = kept;
    endfunction

    function void keep_or_retire(fhs_stream_frames record, int now, ref fhs_stream_frames kept[$]);
      bit done;
      done = record.next_send >= record.frames.size();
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
            fail($sformatf("frame %0d of list carrier %0d slot %0d deadline %0d (section %0d) was never sent",
                           j, record.stream.carrier, record.stream.list % 4, record.stream.deadline,
                           record.frames[j].desc.section_id));
          if (record.frames[j].requested)
            requested_not_sent++;
        end
      end
    endfunction

    // Final check of the streams still held
    function void check_must_send();
      foreach (active[i])
        foreach (active[i].frames[j])
          if (!active[i].frames[j].sent && active[i].stream.must_send)
            fail($sformatf("frame %0d of list carrier %0d slot %0d deadline %0d (section %0d) was never sent",
                           j, active[i].stream.carrier, active[i].stream.list % 4,
                           active[i].stream.deadline, active[i].frames[j].desc.section_id));
    endfunction

    function longint drops_expected(int c);
      return frames_accepted[c] - packets_sent[c];
    endfunction

    // Called in each core cycle in which PRB_PER_FRAME may read 0. A list that sent nothing may
    // be dropped in this cycle if it is of an old time base and the air time may be valid
    // again, or if its deadline may have passed in the core and it may not have been popped
    // yet. Each of its descriptors dropped in such a cycle counts 1 or its frame count.
    function void zero_per_frame_cycle(int now, bit air_running);
      fhs_stream_frames record;
      bit may_drop;
      foreach (active[i]) begin
        record = active[i];
        if (record.started || record.may_drop_at_zero || record.next_send >= record.frames.size())
          continue;
        if (record.stream.epoch != epoch)
          may_drop = air_running && !record.old_base_dropped;
        else
          may_drop = time_diff(now, record.stream.deadline) < TIME_HALF &&
                     time_diff(now - NOW_TOLERANCE, record.stream.deadline) < CLOSE_MARGIN;
        if (may_drop) begin
          record.may_drop_at_zero = 1;
          zero_drop_lists.push_back(record);
        end
      end
    endfunction

    // Drop counts of carrier c that the counter may show. Descriptors of a list that sent
    // nothing and may have been dropped while PRB_PER_FRAME read 0 count 1 or their frame
    // count each; every other frame not sent counts 1.
    function void drops_possible(int c, ref bit totals[longint]);
      bit     reached[longint];
      bit     next[longint];
      int     frames;
      bit     unsent;
      reached[0] = 1;
      foreach (zero_drop_lists[i]) begin
        if (zero_drop_lists[i].stream.carrier != c || zero_drop_lists[i].started)
          continue;
        foreach (zero_drop_lists[i].frames[j]) begin
          fhs_frame f;
          f = zero_drop_lists[i].frames[j];
          if (f.index == 0) begin
            frames = 0;
            unsent = 1;
          end
          frames++;
          unsent &= !f.sent;
          if (unsent && frames > 1 && (j + 1 == zero_drop_lists[i].frames.size() ||
                                       zero_drop_lists[i].frames[j + 1].index == 0)) begin
            next = reached;
            foreach (reached[saved])
              next[saved + frames - 1] = 1;
            reached = next;
          end
        end
      end
      totals.delete();
      foreach (reached[saved])
        totals[drops_expected(c) - saved] = 1;
    endfunction

    function bit drops_match(int c, longint value);
      bit totals[longint];
      drops_possible(c, totals);
      return totals.exists(value);
    endfunction

    function string drops_text(int c);
      bit    totals[longint];
      string text;
      drops_possible(c, totals);
      text = "";
      foreach (totals[value])
        text = {text, text == "" ? "" : " or ", $sformatf("%0d", value)};
      return text;
    endfunction

  endclass

endpackage
