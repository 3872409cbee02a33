# ============================================================================
# flat_timing_slow_net.tcl        Flat timing fault: one slow net
# ============================================================================

# The net into the endpoint of the worst setup path takes 1 ns more, as a
# wire left unbuffered would. Flat timing must then fail.
set path   [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
set end    [$path pin]
set driver [get_pins -of_objects [get_nets -of_objects $end] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $end 1000
puts "slowed: [get_full_name $driver] -> [get_full_name $end]"
