// Common types and sizes of the scheduler
package fhs_pkg;

  // Descriptor store
  localparam int DESC_BANKS = 4;
  localparam int BANK_ROWS = 256;
  localparam int PTR_W = 10;

  // Lists are indexed {carrier, symbol slot}
  localparam int CARRIERS = 64;
  localparam int LISTS = 256;
  localparam int LIST_W = 8;
  localparam int CARRIER_W = 6;

  // Air time and deadlines, in ticks of air_clk
  localparam int TIME_W = 24;

  // Section descriptor as it arrives on desc_tdata, carrier in the low bits
  typedef struct packed {
    logic [11:0] pl_addr;
    logic [8:0]  num_prb;
    logic [8:0]  start_prb;
    logic [11:0] section_id;
    logic [3:0]  symbol_id;
    logic [5:0]  slot_id;
    logic [3:0]  subframe_id;
    logic [7:0]  frame_id;
    logic [23:0] deadline;
    logic [1:0]  sym_slot;
    logic [5:0]  carrier;
  } fhs_desc_t;

  // Bank word: descriptor and the pointer to the next slot of its list
  typedef struct packed {
    logic [21:0]      unused;
    logic [PTR_W-1:0] next;
    fhs_desc_t        desc;
  } fhs_bank_word_t;

  // Per-carrier header table word
  typedef struct packed {
    logic [15:0] eaxc_id;
    logic [11:0] vlan_id;
  } fhs_hdr_word_t;

  // Fixed frame layout
  localparam int HDR_BYTES = 34;
  localparam int HDR_BYTES_COMP = 36;
  localparam logic [15:0] ETHERTYPE_VLAN = 16'h8100;
  localparam logic [15:0] ETHERTYPE_ECPRI = 16'hAEFE;

endpackage
