// Shot lanes per tile, shared by both levels
`ifndef PFP_PARAMS_VH
`define PFP_PARAMS_VH
`define SHOTS_PER_TILE 8
`endif
