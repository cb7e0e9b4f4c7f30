# Slow corner

read_liberty $slow_lib
read_liberty $views/$sram_master.lib
