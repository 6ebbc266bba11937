# UNITS ARE PS AND FF
# The port groups and the shift mode's port budgets, shared by the levels at
# rmsc's periods (rmsc, rmsc_l1, rmsc_k256).

source [file join [file dirname [info script]] rmsc_ports.sdc]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival aclk]

# pixel input
set_input_delay {*}$core_clock -max 3000 $pixel_in_inputs
set_input_delay {*}$core_clock -min 0 $pixel_in_inputs
set_output_delay {*}$core_clock -max 3000 $pixel_in_outputs
set_output_delay {*}$core_clock -min 0 $pixel_in_outputs

# pixel output
set_input_delay {*}$core_clock -max 3000 $pixel_out_inputs
set_input_delay {*}$core_clock -min 0 $pixel_out_inputs
set_output_delay {*}$core_clock -max 3000 $pixel_out_outputs
set_output_delay {*}$core_clock -min 0 $pixel_out_outputs

# AXI4-Lite and irq
set_input_delay {*}$axi_clock -max 3000 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 3000 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# core reset and scan
set_input_delay {*}$core_clock -max 3000 $control_inputs
set_input_delay {*}$core_clock -min 0 $control_inputs
set_output_delay {*}$core_clock -max 3000 $control_outputs
set_output_delay {*}$core_clock -min 0 $control_outputs
