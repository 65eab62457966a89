package drm_demap_pkg;

  localparam int LANES = `ifdef DRM_DEMAP_LANES `DRM_DEMAP_LANES `else 2 `endif ;  // 2; the lane benches elaborate 3 and 4 through DRM_DEMAP_LANES

  typedef struct packed {
    logic [7:0]        csi;
    logic signed [11:0] q;
    logic signed [11:0] i;
  } cell_t;

  typedef struct packed {
    logic [12:0]     cells;
    logic [12:0]     cells_a;
    logic            qam64;
    logic [2:0][3:0] rate_a;
    logic [2:0][3:0] rate_b;
    logic [2:0][1:0] interleaver;
    logic [2:0]      iterations;
  } frame_config_t;

  // start pulses into the level datapath, one flop for each consumer
  typedef struct packed {
    logic perm_pass;
    logic perm_copy;
    logic xbar_pass;
    logic xbar_stream;
    logic xbar_copy;
    logic stream;
    logic reencoder;
  } level_start_t;

endpackage
