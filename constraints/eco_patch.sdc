# ECO logic synthesized alone
# Inputs and outputs stand where the cut nets of the routed design put them. A register
# output comes 120 ps after the ideal clock. A cut register input arrives as late as its
# old logic, and the new value must reach the register with the old one's setup left, so
# its path through the patch is one gate. The directory's write data must leave the patch
# by 525 ps to reach the macros, whose clock comes about 660 ps after the registers'.
create_clock -name clk -period 800 [get_ports clk]
set_input_delay 120 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 250 -clock clk [get_ports -quiet {inject_mode_n[*] inject_first[*] inject_second[*] sweep_idle reset_n}]
set_input_delay 300 -clock clk [get_ports -quiet {lower_line_write[*]}]
set_input_delay 450 -clock clk [get_ports -quiet {write_data[*] read_hold_old[*] read_enable[*] address_old[*]}]
set_input_delay 700 -clock clk [get_ports -quiet {issue_op[*] parity_old[*] table_old[*] fix_write_old}]
set_output_delay 0 -clock clk [all_outputs]
set_output_delay 275 -clock clk [get_ports -quiet {write_data_eco[*] read_enable_eco[*] address_eco[*]}]
