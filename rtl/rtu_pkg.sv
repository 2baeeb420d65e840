// Sizes and field positions shared by the traversal unit and its tiles.
package rtu_pkg;

  // SIZING
  localparam int NUM_RAYS = 8;          // rays in flight, one slot each
  localparam int NUM_TILES = 8;
  localparam int NUM_NODE_PORTS = 4;
  localparam int NUM_LEAF_PORTS = 2;
  localparam int SLOT_W = 4;            // slot field width at every interface
  localparam int STACK_DEPTH = 4;       // short stack entries per context
  localparam int MAX_LEVELS = 16;       // subtree depth, root at level 0
  localparam int LEVEL_W = 4;
  localparam int SLAB_STAGES = 4;
  localparam int NODE_PORT_CREDITS = 8; // requests outstanding per node port

  // INDICES AND DISTANCES
  localparam int INDEX_W = 24;          // node and leaf index
  localparam int TAG_W = 16;
  localparam int DIST_W = 16;           // tile distance: FP32 bits 30:15 of a non-negative value
  localparam logic [DIST_W-1:0] DIST_TOP = 16'hFFFF;  // t_max of +inf, above every finite code

  // NODE FORMAT
  localparam int NODE_W = 320;
  localparam int NODE_ORIGIN_LSB = 0;   // x 23:0, y 47:24, z 71:48, FP32 bits 31:8 each
  localparam int NODE_EXP_LSB = 72;     // ex 79:72, ey 87:80, ez 95:88, biased like FP32
  localparam int NODE_BASE_LSB = 96;    // child base index 119:96
  localparam int NODE_KIND_LSB = 120;   // child k kind at 120+2k
  localparam int NODE_PLANE_LSB = 128;  // plane byte p = 6*child + 2*axis + hi

  localparam logic [1:0] KIND_EMPTY = 2'd0;
  localparam logic [1:0] KIND_INTERNAL = 2'd1;
  localparam logic [1:0] KIND_LEAF = 2'd2;

  // RAY PORT
  localparam int RAY_W = 256;           // origin x y z, direction x y z, t_min, t_max; FP32, x lowest

  // RAY BUS, FOUR 64-BIT BEATS
  localparam int RAY_BUS_W = 64;
  localparam int BEAT_TMIN_LSB = 0;     // beat 3 fields
  localparam int BEAT_TMAX_LSB = 16;
  localparam int BEAT_SCENE_LSB = 32;
  localparam int BEAT_SMALL_LSB = 56;

  // LEAF REQUEST PORT
  localparam int LEAF_REQ_W = 48;       // leaf index 23:0, slot 27:24, tag 43:28, zero 47:44

  // BOUND LANES
  localparam int NUM_BOUND_LANES = 2;

endpackage
