# Global placement from the port stage, timed against ideal clocks

source flow/common.tcl
open_stage 2_ports

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

save_stage 3_global_place
