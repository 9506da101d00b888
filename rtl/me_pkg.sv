// Cluster-wide sizes

package me_pkg;

  // Absolute-difference units per engine, set from the trial synthesis. The
  // 64-unit derivative, Seacliff-ME 64, is built from the same sources with
  // SEACLIFF_ME_64 defined.
`ifdef SEACLIFF_ME_64
  localparam int ARRAY_UNITS = 64;
`else
  localparam int ARRAY_UNITS = 32;
`endif

endpackage
