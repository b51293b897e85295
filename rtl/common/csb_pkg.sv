// Sizes shared by the top and the slice
package csb_pkg;

  // Pending-table depth of every slice. The top's channel 0 credit bank counts against it, and the
  // top never overrides the slice's default, so both read it here.
  localparam int PENDING_DEPTH = 24;

endpackage
