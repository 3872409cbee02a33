# ============================================================================
# clock_late_bank.tcl             Clock fault: bank 7 clocked 250 ps late
# ============================================================================

# The clock net into bank 7 takes 250 ps more, as a trunk branch left
# unbalanced would. The insertion and skew checks must then fail.
set inside [get_pins -of_objects [get_nets u_bank7/clk_core] -filter "direction == input"]
set driver [get_pins -of_objects [get_nets -of_objects [get_pins u_bank7/clk_core]] -filter "direction == output"]
foreach pin $inside {
  set_assigned_delay -net -from $driver -to $pin 250
}
puts "late: [get_full_name $driver] -> [llength $inside] pins in u_bank7"
