# LOCKN loss filter in spare gates, for the third revision's metal-only patch
# The base nets are lockn (the synchronized input), aligning (state[1], high in ALN and data) and pix_reset
# (the pixel domain's reset at the training flops). Every other net is named after the gate that drives it.
#
# count counts the consecutive high reads of lockn and stays at 7. The training logic reads
# lockn_filtered in place of lockn: in off and CDR it is lockn itself, in ALN and data it is high only on a
# high read with the count at 7. This equals the patched RTL, which tests the count in ALN and data only.

# gate  kind  inputs  output pin
set metal_gates {
    lockn_low       inv   {A lockn}                                          Y
    count01_low     nand2 {A count0 B count1}                                Y
    count01         inv   {A count01_low}                                    Y
    unsaturated     nand2 {A count01 B count2}                               Y
    count_next0     a21oi {A1 count0 A2 unsaturated B1 lockn_low}            Y
    count10_differ  xor2  {A count1 B count0}                                X
    count10_equal   inv   {A count10_differ}                                 Y
    count_next1     a21oi {A1 count10_equal A2 unsaturated B1 lockn_low}     Y
    carry2_low      a21oi {A1 count1 A2 count0 B1 count2}                    Y
    count_next2     nor2  {A lockn_low B carry2_low}                         Y
    lockn_filtered  a21oi {A1 aligning A2 unsaturated B1 lockn_low}          Y
    lockn_filtered_far buf_8 {A lockn_filtered}                              X
}

# flop  D
set metal_flops {
    count0 count_next0
    count1 count_next1
    count2 count_next2
}

# The logic loads of lockn move to the filtered net, and those more than 400 um from the patch to its buffered
# copy. The status synchronizer in the register block and the scan chain keep lockn.
set metal_rewire {lockn lockn_filtered lockn_filtered_far 400}
