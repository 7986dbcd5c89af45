// Search sizing, shared by every level
package sfs_pkg;

  // Correlator taps per pass: even, 64 to 96
  localparam int TAPS = 64;

  localparam int PASSES = (256 + TAPS - 1) / TAPS;

endpackage
