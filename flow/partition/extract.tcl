source $::env(ROOT)/flow/common/settings.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Extraction drops the router's patches from the session's database, so this session writes nothing but the SPEF.
set stage $::env(EXTRACT_STAGE)
read_db $build_dir/$stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
