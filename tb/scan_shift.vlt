`verilator_config

// Build the tile once and share it among its sixteen instances
hier_block -module "wce_tile"
