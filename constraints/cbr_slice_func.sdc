# functional mode, times in ps

set core_period 800
set csr_period 10000

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name clk_csr -period $csr_period [get_ports clk_csr]

# scan shift and the reset bypass are off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/cbr_slice.sdc
