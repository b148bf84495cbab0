# port drivers and loads
# a session that writes timing views sets skip_port_drivers, because the driver on clk would go into every arc of the view
if {![info exists skip_port_drivers] || !$skip_port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# budget split
# every slice port is registered on both sides, and the top takes 40% of the period up to a slice input
# and 60% from a slice output, which leaves the slice 60% from an input pin and 40% to an output pin
set input_budget [expr {0.4 * $clock_period}]
set output_budget [expr {0.6 * $clock_period}]

# port delays count from the mean register clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
