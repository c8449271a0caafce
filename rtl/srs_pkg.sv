// Shared types of the Sandbank-SRS core
package srs_pkg;

  // transform descriptor, carried from the sequencer to the result writer
  typedef struct packed {
    logic       slot;
    logic [5:0] u0;
    logic [3:0] count;
    logic [2:0] seg;
    logic [2:0] ant;
    logic [8:0] msc_seg;
    logic [4:0] wlen;
    logic [5:0] lsig;
    logic [7:0] n0;
    logic       first;
    logic       last;
  } desc_t;

endpackage
