# LOCKN loss filter in spare gates, for the third revision's metal-only patch
# The base signals are lockn (the synchronized input), aligning (state[1], high in ALN and data) and pix_reset
# (the pixel domain's reset). Each input takes the net of the signal's repeater tree nearest its gate. Every
# other net is named after the gate that drives it, and low and high are the gate's own module's tie nets.
#
# count counts the consecutive high reads of lockn and stays at 7. The training logic reads
# lockn_filtered in place of lockn: in off and CDR it is lockn itself, in ALN and data it is high only on a
# high read with the count at 7. This equals the patched RTL, which tests the count in ALN and data only.
# The gates are those of one module. A nor2 or an o21ai with tied inputs serves as an inverter.

# gate  kind  inputs  output pin  place
# Each gate stands in the module of the first two count flops. The third flop is in the next module, so its
# output and input travel through that module's and this module's buf_4. Loads of the filtered net over 500 um
# from the patch take its far copy, driven through five buf_8, beside the filter and at each fifth of the way
# to them. With three, a 1.1 mm stage read 0.91 ns of slew against the limit of 0.75. The reach was 400 um,
# and a state gate 430 um from the synchronizer then shared the far copy with two gates 2.2 mm west of it, so
# the last stage took 2.9 mm of wire and 2.10 ns of slew. Where no load stands that far, the patch leaves the
# far copy and its hops out.
set metal_gates {
    lockn_low            inv_1  {A lockn}                                     Y  count0
    count01_low          nand2  {A count0 B count1}                           Y  count0
    count01              inv_4  {A count01_low}                               Y  count0
    count2_near          buf_4  {A count2}                                    X  count2
    unsaturated          nand2  {A count01 B count2_near}                     Y  count0
    count_next0          a21oi  {A1 count0 A2 unsaturated B1 lockn_low}       Y  count0
    count10_differ       xor2   {A count1 B count0}                           X  count0
    count10_equal        nor2   {A count10_differ B low}                      Y  count0
    count_next1          a21oi  {A1 count10_equal A2 unsaturated B1 lockn_low} Y  count0
    carry2_low           o21ai  {A1 count2_near A2 count01 B1 lockn}          Y  count0
    count_next2_local    o21ai  {A1 carry2_low A2 low B1 high}                Y  count0
    count_next2          buf_4  {A count_next2_local}                         X  count0
    lost                 nor2   {A lockn_low B unsaturated}                   Y  count0
    lockn_filtered       mux2   {A0 lockn A1 lost S aligning}                 X  count0
    lockn_filtered_drive buf_8  {A lockn_filtered}                            X  lockn_filtered
    lockn_filtered_hop1  buf_8  {A lockn_filtered_drive}                      X  {lockn_filtered lockn_filtered_far 0.2}
    lockn_filtered_hop2  buf_8  {A lockn_filtered_hop1}                       X  {lockn_filtered lockn_filtered_far 0.4}
    lockn_filtered_hop3  buf_8  {A lockn_filtered_hop2}                       X  {lockn_filtered lockn_filtered_far 0.6}
    lockn_filtered_far   buf_8  {A lockn_filtered_hop3}                       X  {lockn_filtered lockn_filtered_far 0.8}
}

# The patch names each flop's output net after its register in the patched RTL.
# flop  D            register
set metal_flops {
    count0 count_next0 u_training.lockn_high_count[0]
    count1 count_next1 u_training.lockn_high_count[1]
    count2 count_next2 u_training.lockn_high_count[2]
}

# The logic loads of lockn move to the filtered net's buffered copy, and those more than 500 um from the patch
# to its far copy. The status synchronizer in the register block and the scan chain keep lockn.
set metal_rewire {lockn lockn_filtered_drive lockn_filtered_far 500}
