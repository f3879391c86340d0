# Bad input of scripts/flat_timing.tcl (make own-bad-flat-timing-reference): constraints as sign-off
# writes them, with the core clock's port budgets counted from two different registers.
create_clock -name clk -period 0.943000 [get_ports {clk}]
set_input_delay 0.380000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_distributor.valid_q[2]_reg/CLK}] [get_ports {s_axis_tvalid}]
set_input_delay 0.380000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_out_stage.tile_done_q_reg/CLK}] [get_ports {s_axis_tlast}]
