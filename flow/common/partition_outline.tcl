# Written by flow/partition/outline.tcl from the synthesized netlist: 2833 um2 of cells and 1124 um2 of SRAM at 52.8% utilization.
set partition_width 87.264
set partition_height 86.400
