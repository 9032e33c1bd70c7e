# Lane 3's recovered clock removed, which leaves its capture registers unclocked and their endpoints unconstrained
delete_clock [get_clocks rclk3]
