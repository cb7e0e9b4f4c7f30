003: cell count by engine count
===============================

The specification sets NUM_ENGINES to the value whose synthesized cell count comes nearest 90,000.
We synthesized every accepted value with the same constraints (runs 002 to 007). Counts include the
twelve SRAMs, and the area is that of the standard cells alone.

===========  ======  =========  ==========  ===========
NUM_ENGINES  cells   registers  area (um2)  from 90,000
===========  ======  =========  ==========  ===========
2            53,381  12,042     581,086     -36,619
3            60,182  12,681     642,825     -29,818
4            68,572  13,320     713,623     -21,428
5            77,213  13,959     770,868     -12,787
6            85,322  14,598     831,880     -4,678
7            92,727  15,237     892,318     +2,727
===========  ======  =========  ==========  ===========

Each engine adds about 7,400 cells, of which 6,400 are the engine itself and the rest the wider pixel
queue output and write steering. Seven engines come nearest 90,000, so the rule picks 7 rather than
the planned 6, and the RTL now defaults to 7. With the packer loop's synthesis aim (run 012) seven
engines give 90,257 cells.

By module at six engines (cells, registers, area in um2):

==================  ======  =========  =======
instance            cells   registers  area
==================  ======  =========  =======
gen_engine (x6)     38,485  3,234      311,479
u_queue             10,844  2,666      134,046
gen_vbo (x8)        5,711   768        48,182
u_packer            4,713   1,184      49,666
gen_lane (x4)       3,972   676        33,674
u_steer             3,464   922        43,146
u_parser            3,117   994        38,676
u_read_sched        2,670   735        30,910
u_deskew            2,665   901        30,514
u_lane_map          2,650   244        21,417
top level           2,382   0          17,832
u_clock_steer       1,418   300        14,877
u_line_buffer       1,020   996        23,633
u_engine_regs       885     437        15,092
u_perf_monitor      610     228        8,447
u_ahb_regs          283     142        4,370
u_training          224     87         3,025
u_lvds_map          189     80         2,749
==================  ======  =========  =======

These are synthesis figures: placement, scan and repair add about 21% of area (run 008).
