`verilator_config
// Signals that the header-cut scenario reads
public_flat_rd -module "scl_sequencer" -var "state"
public_flat_rd -module "scl_sequencer" -var "head_count"
public_flat_rd -module "scl_sequencer" -var "frame_start"
public_flat_rd -module "scl_sequencer" -var "vrow"
public_flat_rd -module "scl_sequencer" -var "row_end"
public_flat_rd -module "scl_los" -var "clock_active"
