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

By module at seven engines, as built now with the packer loop's aim of run 012 (cells, registers,
area in um2):

==================  ======  =========  =======
instance            cells   registers  area
==================  ======  =========  =======
gen_engine (x7)     43,123  3,773      363,656
u_queue             10,287  2,715      130,147
gen_vbo (x8)        5,660   768        47,818
u_packer            4,895   1,184      50,661
u_steer             4,111   973        47,942
gen_lane (x4)       3,998   676        33,930
u_parser            3,061   994        38,326
u_deskew            2,686   901        30,568
u_read_sched        2,657   735        30,980
top level           2,600   0          21,240
u_lane_map          2,544   244        21,451
u_clock_steer       1,413   300        14,785
u_line_buffer       1,020   996        23,633
u_engine_regs       884     437        15,196
u_perf_monitor      605     228        8,363
u_ahb_regs          272     142        4,350
u_training          231     87         3,037
u_lvds_map          190     80         2,694
others              8       4          146
==================  ======  =========  =======

The top level holds the buffers and logic that synthesis moved across module borders. These are synthesis figures: placement, scan and repair add about 21% of area (run 008).
