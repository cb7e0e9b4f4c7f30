# Slow and fast corners, from the clock tree on

define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner fast $fast_lib
read_liberty -corner slow $views/$sram_master.lib
read_liberty -corner fast $views/$sram_master.lib
