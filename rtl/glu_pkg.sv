// Gather-load unit parameters

package glu_pkg;

  // Return lanes: 4 or 8, one or two a LOADER
  localparam int LANES = 4;

endpackage
