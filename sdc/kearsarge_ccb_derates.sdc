# CELLS AND NETS
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# REGISTER FILES
# The register file has a typical view only, so its delays carry twice the derate and its setup checks 10% more.
# The top's own runs see the register file only inside the partition's timing view; the flat timing reads its cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeregfile_128x64]
