// Chip-wide sizing
package katun_pkg;

  // Traffic classes, planned 8, accepted 4 to 8
  localparam int NCLASS = 4;

endpackage
