# port drivers and loads
# a session that writes timing views sets skip_port_drivers, because the driver on clk would go into every arc of the view
if {![info exists skip_port_drivers] || !$skip_port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# scan shift leaves 40% of its period outside on every port
set shift_budget [expr {0.4 * $clock_period}]

# port delays count from the mean register clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
