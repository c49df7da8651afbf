// Port partition definitions

package dstt_port_pkg;

  import dstt_pkg::*;

  // Descriptor bank 1 word, most significant field first
  typedef struct packed {
    logic [28:0]         spare;
    logic [4:0]          cells;
    logic                vlan_tagged;
    logic [1:0]          domain;
    logic                ptp;
    logic [CELL_W-1:0]   last_cell;
    logic [1:0]          traffic_class;
    logic [4:0]          stream;
    logic [LENGTH_W-1:0] length;
  } descriptor_t;

  // Line and word sizes of the payload banks
  localparam int LINE_W = 128;
  localparam int WORD_W = 64;
  localparam int LINE_INDEX_W = 7;

endpackage
