# test controls held inactive in functional operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/spmv_top.sdc

# scan inputs
# The scan inputs reach only the SI pins of the first flops of each chain, which
# are read only while scan_en is high. This mode holds scan_en low by case analysis
# and the testbench reports any cycle with scan_en high, so the ports keep their
# hold check and lose only setup. Their setup is timed in shift.
set_false_path -setup -from [get_ports scan_in*]
