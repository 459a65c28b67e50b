// Records passed between the column shear's pair generator and its address-and-conflict loop.
package ovf_colshear_pkg;

  // OUTPUT PAIR
  // A pair reads up to three consecutive line-buffer rows of one word column. Row low and row low + 2 share a
  // bank, row low + 1 sits in the other bank of that word column.
  typedef struct packed {
    logic [6:0]         row_low;      // lowest row read, modulo 128
    logic               read_low;
    logic               read_middle;
    logic               read_high;
    logic [6:0]         column;       // line-buffer column of the left pixel, even
    logic               upper0;       // left pixel's first tap is row low + 1
    logic               upper1;       // right pixel's first tap is row low + 1
    logic [6:0]         phase0;
    logic [6:0]         phase1;
    logic [3:0]         fill;         // taps that take the background: left a, left b, right a, right b
    logic               first;        // first pair of its output row
  } pair_t;

endpackage
