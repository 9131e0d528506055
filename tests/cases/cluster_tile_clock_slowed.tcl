# A clock buffer of the cluster's tree made 150 ps slow: the buffer that drives the clock pin of
# u_tile_3, so that the registers of that copy are clocked 150 ps after the others. Appended to a
# copy of the functional constraints.
set tile_clock_pin [get_pins u_tile_3/clk]
set tile_clock_driver [get_pins -of_objects [get_nets -of_objects $tile_clock_pin] -filter "direction == output"]
set tile_clock_buffer [get_full_name [get_cells -of_objects $tile_clock_driver]]
set_assigned_delay -cell -from [get_pins $tile_clock_buffer/A] -to $tile_clock_driver 150
