source $::env(ROOT)/flow/common/settings.tcl
source $::env(ROOT)/flow/top/views.tcl
set out_dir $::env(OUT_DIR)

# Extraction drops the router's patches from the session's database, so this session writes nothing but the SPEF.
# The routed top, or the first timing ECO's database ahead of the second (EXTRACT_STAGE).
set stage [expr {[info exists ::env(EXTRACT_STAGE)] ? $::env(EXTRACT_STAGE) : "5_2_route"}]
read_views slow
read_db $out_dir/$stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$stage.spef
