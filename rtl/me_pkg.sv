// Cluster-wide sizes

package me_pkg;

  // Absolute-difference units per engine, set from the trial synthesis
  localparam int ARRAY_UNITS = 32;

endpackage
