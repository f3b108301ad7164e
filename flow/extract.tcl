source [file join [file dirname [info script]] common.tcl]

# EXTRACTION OF THE ROUTE, IN A SESSION OF ITS OWN
# Extraction rewrites every net's wire in the session that runs it: on r17's route the
# wires' 4,784,587 entries became 875,079, and all 188,934 patches of the router were
# dropped. A route after that in the same session starts from a damaged block, which is
# why the ECO stage's patch route once counted over a million markers in its first pass.
# The ECO stage therefore reads this file and keeps the route's own wires.
load_design 10_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/10_route.spef
