# synthesis needs only the clocks; the mode constraints are read after it
create_clock -name core_clk -period 941.176 [get_ports core_clk]
create_clock -name lane_rclk0 -period 8138.02 [get_ports lane_rclk0]
create_clock -name lane_rclk1 -period 8138.02 [get_ports lane_rclk1]
create_clock -name lane_rclk2 -period 8138.02 [get_ports lane_rclk2]
create_clock -name lane_rclk3 -period 8138.02 [get_ports lane_rclk3]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
