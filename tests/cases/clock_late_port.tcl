# The tx_en register's clock arrives 100 ps late
set clock_pin [lindex [port_registers tx_en] 0]
set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $clock_pin 100
puts "clock of [get_full_name $clock_pin] delayed by 100 ps"
