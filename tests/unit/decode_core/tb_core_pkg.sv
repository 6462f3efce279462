// ============================================================================
// tb_core_pkg.sv
// Shared state of the decode-core testbench and lane model
// ============================================================================

package tb_core_pkg;

  // One forced sign flip of a lane output
  typedef struct {
    int iteration;
    int layer;
    int group;
    int slot;
    int lane;
  } flip_t;

  localparam int MAX_FLIPS = 8;

  int    decode_serial = 0;
  int    flip_count    = 0;
  flip_t flips [MAX_FLIPS];

  // Lane model results
  int    model_errors  = 0;
  int    model_old_checks = 0;

endpackage
