# The partition is read as a black box and its instances keep read_slang's parameters,
# which the netlist readers downstream reject. They are dropped here and the netlist is
# written again. The partition takes its parameter defaults in every instance.
source $::env(ROOT)/flow/common/synth.tcl

setparam -unset LANES -unset lane t:ccb_partition
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
