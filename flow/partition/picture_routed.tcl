source $::env(ROOT)/flow/common/settings.tcl
set build_dir $::env(BUILD_DIR)
set picture_dir $build_dir/pictures
file mkdir $picture_dir

# ROUTED LAYOUT
# Fill is hidden, so that the cells and wires stay readable.
read_db $build_dir/6_final.odb
save_image -resolution 0.1 -display_option [list "Instances/Physical/Fill cell" false] $picture_dir/ccb_partition_routed.png
