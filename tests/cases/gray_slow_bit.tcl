# Lane 2 read code bit 2 slowed by 700 ps of wire into its first stage, at SS
set stage_pin [get_pins {g_lane\[2\].u_eb.u_read_code_sync.sync_first\[2\]$_DFF_P_/D}]
set driver [get_pins -of_objects [get_nets -of_objects $stage_pin] -filter "direction == output"]
set_assigned_delay -net -scene SS -from $driver -to $stage_pin 700
