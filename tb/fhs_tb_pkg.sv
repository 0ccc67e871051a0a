`timescale 1ns/1ps

// Testbench constants, types and small functions
package fhs_tb_pkg;

  // Register map
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_STATUS         = 12'h004;
  localparam logic [11:0] REG_AIR_TIME       = 12'h008;
  localparam logic [11:0] REG_WINDOW         = 12'h010;
  localparam logic [11:0] REG_RATE           = 12'h014;
  localparam logic [11:0] REG_DEPTH          = 12'h018;
  localparam logic [11:0] REG_OVERHEAD       = 12'h01C;
  localparam logic [11:0] REG_MTU            = 12'h020;
  localparam logic [11:0] REG_PRB_BYTES      = 12'h024;
  localparam logic [11:0] REG_COMP           = 12'h028;
  localparam logic [11:0] REG_FRAME_SIZE     = 12'h02C;
  localparam logic [11:0] REG_MAC_DA_LO      = 12'h030;
  localparam logic [11:0] REG_MAC_DA_HI      = 12'h034;
  localparam logic [11:0] REG_MAC_SA_LO      = 12'h038;
  localparam logic [11:0] REG_MAC_SA_HI      = 12'h03C;
  localparam logic [11:0] REG_VLAN_PCP       = 12'h040;
  localparam logic [11:0] REG_FS_TIME        = 12'h050;
  localparam logic [11:0] REG_FS_COUNT       = 12'h054;
  localparam logic [11:0] REG_DROP_LATE      = 12'h060;
  localparam logic [11:0] REG_DROP_FAR       = 12'h064;
  localparam logic [11:0] REG_DROP_COLLISION = 12'h068;
  localparam logic [11:0] REG_DROP_MALFORMED = 12'h06C;
  localparam logic [11:0] REG_CNT            = 12'h400;
  localparam logic [11:0] REG_HDR            = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h4648_5301;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  // No response: the access was ended by a cfg reset
  localparam logic [1:0] RESP_NONE   = 2'b11;

  // Sizes and time
  localparam int CARRIERS    = 64;
  localparam int LISTS       = 256;
  // SORT_DEPTH of this design
  localparam int SORT_LISTS  = 48;
  localparam int DESC_SLOTS  = 1024;
  localparam int TIME_MASK   = 32'h00FF_FFFF;
  localparam int TIME_HALF   = 1 << 23;
  localparam int FAR_LIMIT   = 1 << 22;
  localparam int MAX_OUTSTANDING = 4;
  localparam int POP_TO_BEAT = 7;
  // Largest MTU that the pacing charge counts correctly
  localparam int MTU_MAX     = 16365;

  // The core sees the air time 4 to 6 core cycles late and the count starts two or three
  // air cycles after the reset release, so its value lies this many ticks below ours.
  localparam int NOW_TOLERANCE = 12;
  // Cycles from acceptance of a descriptor until its list can take part in a pop
  localparam int INTAKE_LATENCY = 32;
  // Ticks after a deadline by which every list of that deadline has been popped
  localparam int CLOSE_MARGIN = 1500;

  // Descriptor fields
  typedef struct {
    int carrier;
    int slot;
    int deadline;
    int frame_id;
    int subframe_id;
    int slot_id;
    int symbol_id;
    int section_id;
    int start_prb;
    int prb_count;
    int payload_addr;
    // Payload bytes kept free for the descriptor until its list is popped
    int payload_room;
  } desc_t;

  function automatic logic [95:0] desc_pack(desc_t d);
    logic [95:0] w;
    w = '0;
    w[5:0]   = d.carrier[5:0];
    w[7:6]   = d.slot[1:0];
    w[31:8]  = d.deadline[23:0];
    w[39:32] = d.frame_id[7:0];
    w[43:40] = d.subframe_id[3:0];
    w[49:44] = d.slot_id[5:0];
    w[53:50] = d.symbol_id[3:0];
    w[65:54] = d.section_id[11:0];
    w[74:66] = d.start_prb[8:0];
    w[83:75] = d.prb_count[8:0];
    w[95:84] = d.payload_addr[11:0];
    return w;
  endfunction

  function automatic string desc_text(desc_t d);
    return $sformatf("carrier %0d slot %0d deadline 0x%06h section %0d prb %0d+%0d addr 0x%03h",
                     d.carrier, d.slot, d.deadline, d.section_id, d.start_prb, d.prb_count,
                     d.payload_addr);
  endfunction

  // Configuration as the host has written it
  typedef struct {
    int          window;
    int          rate;
    int          depth;
    int          overhead;
    int          mtu;
    int          prb_bytes;
    bit          comp_en;
    int          comp_hdr;
    logic [47:0] mac_da;
    logic [47:0] mac_sa;
    int          vlan_pcp;
  } fhs_cfg_t;

  function automatic fhs_cfg_t cfg_reset_values();
    fhs_cfg_t c;
    c.window    = 32'h8000;
    c.rate      = 32'h0F83E1;
    c.depth     = 32'h1000;
    c.overhead  = 24;
    c.mtu       = 1500;
    c.prb_bytes = 48;
    c.comp_en   = 0;
    c.comp_hdr  = 0;
    c.mac_da    = '0;
    c.mac_sa    = '0;
    c.vlan_pcp  = 0;
    return c;
  endfunction

  function automatic int header_bytes(fhs_cfg_t c);
    return c.comp_en ? 36 : 34;
  endfunction

  function automatic int prb_per_frame(fhs_cfg_t c);
    int room;
    int count;
    room = c.mtu - header_bytes(c) + 18;
    if (room <= 0 || c.prb_bytes == 0)
      return 0;
    count = room / c.prb_bytes;
    return count > 255 ? 255 : count;
  endfunction

  // Air-time arithmetic modulo 2^24
  function automatic int time_diff(int later, int earlier);
    return (later - earlier) & TIME_MASK;
  endfunction

  function automatic bit time_passed(int deadline, int now);
    int d;
    d = time_diff(deadline, now);
    return d == 0 || d >= TIME_HALF;
  endfunction

  function automatic bit time_before(int first, int second);
    int d;
    d = time_diff(second, first);
    return d != 0 && d < TIME_HALF;
  endfunction

  // IQ buffer contents, a fixed function of the byte address
  function automatic logic [7:0] payload_byte(int address);
    logic [31:0] x;
    x = (address & 32'h3FFFF) * 32'h9E37_79B1;
    return x[31:24] ^ x[15:8] ^ 8'h5A;
  endfunction

  // Error log
  int    error_count = 0;
  string first_error = "";

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= 40)
      $display("[%0.3f ns] ERROR %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // Pseudo-random numbers, the same in every simulator
  class fhs_rng;
    bit [31:0] state;

    function new(int seed);
      state = seed ^ 32'h9E37_79B9;
      if (state == 0)
        state = 32'h1234_5678;
      void'(next());
      void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

endpackage
