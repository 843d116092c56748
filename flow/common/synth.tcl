yosys -import
source $::env(ROOT)/flow/common/settings.tcl

set top $::env(DESIGN_TOP)
set out_dir $::env(OUT_DIR)
set period_ps $::env(CLOCK_PERIOD_PS)
file mkdir $out_dir

# LIBRARIES
set map_libs [kit_libs $slow_corner $primary_vt]
foreach lib $map_libs {
  read_liberty -lib $lib
}
read_liberty -lib $sram_lib

set liberty_args {}
foreach lib $map_libs {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# READ RTL
read_slang --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

# COARSE SYNTHESIS
# read_slang elaborates the hierarchy flat, so flop names carry the instance path.
synth -top $top -flatten -noabc
chformal -remove

# REGISTER NAMES
splitnets
opt_clean -purge
yosys rename -wire t:\$_*DFF*

# FLOP MAPPING
dfflibmap {*}$liberty_args {*}$dont_use_args
opt

# CELLS BY SOURCE FILE
# ABC drops source attributes, so the split by module is taken here, on generic gates and mapped flops.
set handle [open $out_dir/1_synth_modules.rpt w]
puts $handle [format "%-28s %10s %8s" file gates flops]
foreach file $::env(RTL_FILES) {
  set name [file tail $file]
  set gates [tee -q -s result.string select -count t:\$_* a:src=*$name:* %i]
  set flops [tee -q -s result.string select -count t:DFF* a:src=*$name:* %i]
  regexp {(\d+) objects} $gates -> gates
  regexp {(\d+) objects} $flops -> flops
  puts $handle [format "%-28s %10s %8s" $name $gates $flops]
}
close $handle

# LOGIC MAPPING
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $port_driver"
puts $handle "set_load 5.0"
close $handle
setundef -zero
abc -D $period_ps -constr $constraints {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# TIES AND PASS-THROUGHS
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
opt_clean -purge
check -assert -mapped

# REPORTS AND NETLIST
set stat_args [concat $liberty_args -liberty $sram_lib]
tee -o $out_dir/1_synth_cells.rpt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
