# scan shift mode, both clocks from the tester, times in ps

set core_period 10000
set csr_period 10000

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name clk_csr -period $csr_period [get_ports clk_csr]

# shift selects the scan inputs, and test_mode hands the raw reset pins to the registers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/cbr_slice.sdc
