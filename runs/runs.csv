run,commit,stage,wns_link_ns,wns_pix_ns,wns_hclk_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,util_pct,note
001,228e17c,synthesis,-1.82,-1.76,-1.95,,,,,84439,832128,,NUM_ENGINES=6; crossings timed as synchronous paths; estimate with ideal clocks
002,deda745,synthesis,0.11,,,,,,,85322,831880,,NUM_ENGINES=6; every crossing named; estimate; clock met
003,0711407,synthesis,0.10,,,,,,,53381,581086,,NUM_ENGINES=2
004,0711407,synthesis,0.09,,,,,,,60182,642825,,NUM_ENGINES=3
005,0711407,synthesis,0.08,,,,,,,68572,713623,,NUM_ENGINES=4
006,0711407,synthesis,0.005,,,,,,,77213,770868,,NUM_ENGINES=5
007,0711407,synthesis,0.14,,,,,,,92727,892318,,NUM_ENGINES=7; nearest 90000
008,5001b10,placed,-0.504,0.157,1.598,-9.699,0.270,,,,1117474,62.2,NUM_ENGINES=6; packer loop 1.019 ns; 127 slew and load misses
009,6958226,placed,0.263,2.043,2.755,0.000,0.270,,,111536,1115442,55.5,NUM_ENGINES=6; packer loop 1.687 ns; chains 422 to 470
010,630c4d7,placed,0.266,2.003,1.931,0.000,0.271,,,118774,1171701,54.5,NUM_ENGINES=7; outline 1.36:1; packer loop 1.340 ns
011,72ccc99,placed,0.214,2.033,2.604,0.000,0.193,,,111750,1112432,55.8,NUM_ENGINES=6; outline solved for 1.5:1; channels 64.9 um; packer loop 1.394 ns
012,2db032f,synthesis,0.02,,,,,,,90257,888922,,NUM_ENGINES=7 (RTL default); packer loop aimed at 3.0 ns of slack
013,2db032f,placed,0.265,1.934,2.385,0.000,0.273,,,,1188711,55.4,NUM_ENGINES=7; synthesis aim only; packer loop 2.389 ns
014,d987fab,placed,0.241,2.157,3.254,0.000,0.273,,,118053,1181501,55.1,NUM_ENGINES=7; placement aim too; packer loop 3.595 ns; chains 422 to 491
015,a66a68f,placed,0.422,2.072,2.701,0.000,0.276,,,116557,1181302,55.1,NUM_ENGINES=7; every port constrained in both modes; packer loop 3.698 ns; early sign-off passes lock placement exceptions constrained
016,2c6fc93,placed,0.237,1.898,1.933,0.000,0.271,33549,,,1175591,54.8,NUM_ENGINES=7; scan ports under their chains; trial global route (adjustment 0.2); packer loop 3.676 ns
017,2c6fc93,placed,0.196,1.485,2.656,0.000,,30050,,,,,trial: placement density 0.58 in place of 0.62; not kept
018,796c880,placed,-0.055,2.160,2.639,,,7369,,,1174449,54.8,trial: channel density 30%
019,796c880,placed,0.203,1.863,2.508,0.000,,4423,,,1175557,54.8,trial: channel density 20%; spine 66% and channels 19% full
020,796c880,placed,0.236,2.020,2.627,0.000,0.270,4187,,116161,1168133,54.5,NUM_ENGINES=7; channel density 25%; packer loop 3.583 ns
021,183c35f,placed,0.236,2.020,2.627,0.000,0.270,4187,,116161,1168133,54.5,NUM_ENGINES=7; early sign-off with port entries added to a copy of the configuration: SIGNOFF PARTIAL
022,3fa5aae,placed,0.236,2.020,2.627,0.000,0.270,4187,,116161,1168133,54.5,NUM_ENGINES=7; early sign-off with the committed configuration: SIGNOFF PARTIAL with lock placement constrained exceptions sdc passed
023,b08e86b,cts,0.062,2.352,2.726,0.000,0.101,18484,,117977,1207073,56.3,NUM_ENGINES=7; designed link_clk trunk; link_clk insertion 4.038 ns skew 0.310 ns; trial global route before any fix
024,ad0e3ee,global route,,,,,,520,,,,,NUM_ENGINES=7; outline 1.42:1 spine 622 um; met4 straps two per column; channels capped at 15% up to their mouths; met3 met4 reserve 10%; 449 gcell edges over the reserve and none short of tracks (18484 tracks in run 023)
025,7f879df,synthesis,0.01,,,,,,,92381,903512,,NUM_ENGINES=7; ECO trial (eco/split_any.patch on a copy); packer loop 4.461 ns unplaced against 4.287 for the base; packer +594 cells and 2 flops
026,0b184e6,routed,,,,,,,,,,,supply feed points: 26 met5 strap ends a net on the west and east edges (scripts/feed_points.py)
027,86180fc,routed,-0.547,,,,0.088,,0,125439,1198356,,NUM_ENGINES=7; sign-off --only logic timing layout: FAIL on slack (hresetn crossing) electrical (11 clock pins) crossings (one Gray bit); whole run on the earlier layout: DRC and LVS pass
028,0b184e6,routed,0.037,0.630,1.681,0.000,0.088,339,0,129468,1267048,59.5,NUM_ENGINES=7; repair after routing by the layout tool; hresetn branch; arm repeaters; link_clk insertion 4.435 ns midway (4.657 late) skew 0.363 ns; 292 gcell edges over the reserve
029,14c805a,routed,,,,,,,0,,,,NUM_ENGINES=7; sign-off --only logic timing: setup passes; 1 slew pin at 0.759 ns; the Gray bit synchronizer still fails; clock and constraint checks not finished
030,14d77e1,synthesis,0.01,,,,,,,92715,907852,,NUM_ENGINES=7; packer rebuilt for the ECO; packer 5535 cells (5144 alone); ECO copy 90203 cells and 892467 um2 with packer 5445 (5164 alone); loop 4.363 ns unplaced (4.413 with the ECO); assembly stage 2.068 ns
032,1a6b871,routed,-0.335,1.319,2.514,-2.944,0.098,388,0,125327,1268519,59.6,NUM_ENGINES=7; first stages held from global placement and ahead of their second stages; taps of at most 1100 sinks; routed repair took back every round; link_clk insertion 4.402 ns midway (4.622 late) skew 0.355 ns; sign-off --only logic timing: crossings pass; setup -0.153 ns on 6 endpoints; 18 slew pins (hresetn branch 3.06 ns)
033,1a6b871,cts,0.06,,,0.000,0.10,,,,,,NUM_ENGINES=7; taps of at most 1100 sinks: link_clk insertion 3.962 ns midway (4.160 late) skew 0.369 ns against 4.102 (4.307) and 0.360 with one tap a section
034,69fee3b,global route,-1.34,,,-62.18,0.11,4066,,,1177342,54.9,trial: outline 1.5:1 (die 3009 x 2016 um; spine 568 um; channels 69.9 um) on the first placement flow of run 032; 1058 edges over the reserve before the repair and 4066 after against 394 and 555 at 1.42:1; 3943 tracks of spine horizontal overflow; not kept
035,69fee3b,routed,-0.263,0.471,0.722,-5.258,0.093,555,0,,,,trial: first placement of run 032: first stages held from global placement and chains by location; one held first stage shifts into a flop 1306 um away (1.75 ns slew); link_clk insertion 4.373 ns midway (4.592 late)
036,a974ddb,routed,-0.087,0.900,0.675,-0.087,0.104,1110,0,,,,NUM_ENGINES=7; second placement of run 032: each first stage ahead of its second stage; sign-off --only crossings passes; link_clk insertion 4.613 ns midway (4.843 late) with a four-level tap tree
040,63db299,routed,-0.289,0.420,0.886,-2.281,0.065,0,0,,,53.0,NUM_ENGINES=7; rebuilt packer through the unchanged flow; placed link_clk +0.217 ns and packer loop 3.553 ns; routed misses on u_engine_regs.matrix to the engines' products
041,ac03c87,routed,-0.002,0.623,0.070,-0.002,0.066,0,0,,,,NUM_ENGINES=7; setup repaired with 0.3 ns in hand at the tree and global route; 472 gcell edges over the reserve and none short of tracks
042,9ec56be,routed,-0.975,0.190,1.168,-95.598,0.098,467,0,120522,,,NUM_ENGINES=7; link copy of the engine configuration in every engine; synthesis 88611 cells and 16449 registers (92715 and 15249 before); placed link_clk +0.377 (+0.217 before) packer loop 3.644 ns; routed worse than the base at -0.002; shift hold -0.323 ns
043,ce57a34,routed,0.055,0.348,1.128,0.000,0.106,0,0,,1171156,53.5,NUM_ENGINES=7; all fixes in one flow; 697 gcell edges over the reserve; sign-off --only slack electrical: setup +0.170 hold +0.104; 5 slew pins (pix_clk trunk end 0.841 ns; one data net 0.766 ns); link_clk 4.473 ns midway (4.697 late) skew 0.571 ns
044,ce57a34,global route,-1.99,,,,0.10,,,,,,trial: second pix_clk trunk stage in the clock tree script; tree stage -0.25 ns and global route -1.99 ns as the repairs moved; stopped; not kept
045,af7c35b,routed,0.060,0.349,1.129,0.000,0.107,0,0,,,,NUM_ENGINES=7; stage on the routed database: pix_clk trunk repeater; 39 buffers and 36 resized for slew at 10% margin; 106 nets routed again; 0 router violations; link_clk 4.474 ns midway (4.698 late) skew 0.572 ns
046,387ffa6,signoff,0.173,,,0.000,0.104,0,0,92703,1241722,53.5,NUM_ENGINES=7; whole sign-off on the layout of run 045: SIGNOFF PASS (29 groups); DRC and LVS pass; power 273.1 mW; IR 0.231% VDD; die 2938 x 2078 um
047,8779ea9,global route,-0.95,,,-126.40,0.08,10448,,,1201768,57.8,trial: outline 1.5:1 at 56% (die 2996 x 2005 um; 6.007 mm2; spine 552 um) with the straps of each met4 pair 10.4 um apart; 1847 nets at the busiest cut against 1664; engines stretched along the spine; 2990 edges short of tracks before off-track routes; worst of all clocks; not kept
048,7535389,placement,-4.717,,,-1503.6,,,,,1338600,64.5,trial: run 047 with each engine in a slab of the spine's height and an east column of 57.4 um; engine inputs spread over 1.24 mm; 13387 repair buffers; 2815 nets at the busiest cut; stopped in the clock tree stage; not kept
049,913d43b,global route,-1.19,1.16,1.55,-76.80,0.09,1803,,,1164952,56.0,trial: outline 1.45:1 at 56% (die 2945 x 2037 um; 6.000 mm2; spine 586 um) with split strap pairs; floorplan check passes; 1801 nets at the busiest cut; 365 edges short of tracks before off-track routes; hresetn into the packer's config load -2.36 ns (path delay); not kept
050,bc6186a,routed,0.077,0.753,1.858,0.000,0.016,173,0,,1170342,55.2,outline 1.45:1 at 56% with the macro rows snapped outward (die 2945 x 2037 um; 6.000 mm2; spine 600 um; strips 24.4 um); 1612 nets at the busiest cut; global route -0.26 ns (total -0.39) with 173 edges over the reserve after repair; shift hold -0.202 ns (link_rst_n removal at u_link_reset); one slew pin at 1.27 ns (held first stage 969 um from its second); link_clk 4.314 ns latest (4.529 late) skew 0.452 ns; sign-off --only slack electrical: setup +0.047 hold +0.004 (func) and -0.560 (shift removal at u_link_reset); 4 slew pins; LAYOUT_THREADS=4
051,43ac962,global route,-0.26,1.09,,-11.52,0.05,1729,,,1173434,55.3,trial: run 050 with every synchronizer first stage moved beside its second stage after global placement; pairs within 88 um; 673 edges over the reserve and 1729 after repair against 176 and 173; hresetn into u_parser's config load -0.64 ns (path delay); not routed
052,dc4e9a2,routed,-0.404,0.234,0.771,-2.844,0.085,1741,0,,1165188,54.9,trial: run 051 with hresetn over the middle AHB channel; hresetn into u_parser's config load +1.53 ns at global route (-0.07 ns worst there); placed 54.9% under the band; 452 edges over the reserve and 1741 after repair; routed with no violation; link_clk misses in gen_engine[2] products; link_clk 4.446 ns latest (4.669 late) skew 0.396 ns; not kept
053,4375f57,routed,0.170,0.531,1.162,0.000,0.104,0,0,,,,NUM_ENGINES=7; flow timing of the routed base of run 045 with OpenROAD's extraction and the kit's via resistances and the parasitics read before the constraints: setup ss +0.1705 (sign-off +0.1730) hold ff +0.1035 (+0.1036) setup ff 3.868 hold ss 0.430 (run 045's flow read +0.060 and +0.107); link_clk late insertion 4.777 ns skew 0.610 ns (midway 4.550 and 0.581)
054,4375f57,routed,0.152,0.401,0.625,-0.262,0.100,0,0,,,,NUM_ENGINES=7; trunk and arms wide and spaced; one-stage arms; link copy on early taps 0.2 ns ahead; link_clk late insertion 4.406 ns skew 0.811 ns (FAIL); setup all -0.095 (hresetn to the config_load synchronizers); setup ff 3.742 hold ss 0.412; 553 gcell edges over the reserve; east arm 472 um on met1 and far edges 1.0 ns; not kept
055,7679ccf,routed,0.255,0.020,1.227,0.000,0.036,0,0,,,,NUM_ENGINES=7; the two clocks' trunks 20 um either side of the spine's middle; early taps 0.1 ns ahead; link_clk late insertion 4.438 ns skew 0.568 ns (midway 4.226 and 0.541); setup ff 3.835 hold ss 0.198; 241 gcell edges over the reserve; slew 0.78 ns at the east arm's far load; trunk_1 stretched to 1980 um by a gate copy moved ahead of its arm; built again as the final layout in run 056
056,36f9aaa,routed,0.255,0.020,1.227,0.000,0.036,0,0,,,,NUM_ENGINES=7; layout of run 055 built again; link_clk late insertion 4.438 ns skew 0.568 ns (midway 4.226 and 0.541); sign-off --only slack electrical: slack passes with setup +0.156 and hold +0.042 (flow +0.020 on pll_freq_word[22] and +0.036); electrical FAIL on 16 link_clk east arm far loads up to 0.7815 ns slew; trial with small sections merged: 4.846 ns and 1.019 ns at global route with late gate copies held on the arms and 4.383 ns and 0.571 ns routed with them on the trunk but 30 slew pins after the routed repair; trial with gate copies of at least 64 registers: 4.520 ns and 0.732 ns routed and 0.98 ns slew at link_clk_tap_6/A; neither kept
057,54a0107,routed,0.060,0.346,1.110,0.000,0.107,,0,,,,NUM_ENGINES=7; second revision as stages on the routed base of run 045: 35 changed registers and 2 new; 112 cells added and 70 dead gates reused and 16 removed; packer loop 0.998 ns (2.600 on the base); new flops on scan chains 6 and 31; sign-off --only logic passes on 92d2c7b (107 added 16 removed 21 resized 76 moved); electrical failed there on 3 slew pins (0.854 ns) and was mended in 54a0107
061,5bffc38,traces,,,,,,,,134491,,,port traces of the routed final.v of run 045 against the RTL at 62863dc: 12 runs identical; 63666 pix_clk and 39790 hclk cycles from 236 ns; scan_out not compared; netlist from final.def identical; lane 0 encoder NAND made a NOR: 11 of 12 runs differ; 89 s
062,5bffc38,traces,,,,,,,,90203,,,trial of the second revision: synthesized netlist of rtl/ with eco/split_any.patch against the patched RTL over the 12 base runs: identical; 63666 pix_clk and 39790 hclk cycles; ahb bench run fails on both sides as PACKER_CTRL bit 4 reads back; not laid out
063,198032b,bench,,,,,,,,,,,second revision (patched RTL): sign-off design bench coverage and mutants pass; 12 runs with eco_split eco_aligned eco_burst and eco_ahb in place of ycc422_10 split cta422 and ahb; 5.1 s of simulation; 632.21 Mpixel/s; lines 99.588% branches 99.127%; mutants 26 of 30 and 16 of 20 (25 of 30 at f625e95 without eco_aligned)
064,198032b,bench,,,,,,,,,,,first revision RTL on the 7 new runs: every one fails (3367 2504 and 1673 wrong words; no output frame at 2 and 3 pixels; bit 4 reads 0); patched RTL outside sign-off: S2 burst passes at six and seven engines with a queue peak of 36 of 48 (model 36; 41 if a group stops at the split); splits at 2 3 and 1364 pixels pass
065,b6f8fe9,function,,,,,,,,,,,bench coverage and mutants on the RTL (same draw as run 046): mutants 28 of 30 and 20 of 20 caught (26 and 16 before); survivors 8 (same logic) and 29 (no port reaches it); lines 99.483% branches 98.622%; twelve runs 4.9 s
066,6bb3fac,traces,,,,,,,,,,,port traces of both routed netlists against their RTL: second revision (run 057 layout) 12 of 12 runs identical over eco/design.json (70221 pix_clk and 43899 hclk cycles); base 12 of 12 with the cases of run 065; eco-scan-sim 32 chains; test-eco and packer-split-eco pass
067,14f6f8a,signoff,0.173,,,0.000,0.104,0,0,90191,1242336,53.5,second revision (dpb-eco): whole sign-off SIGNOFF OPEN: 29 groups pass; goals open on the base's die area (listed); cells added 112 removed 16 resized 21; mutants 28 of 30 and 20 of 20; power 273.2 mW; IR 0.231%; 87 min
068,43ef5ff,ci,0.170,0.531,1.165,0.000,0.104,0,0,,,53.5,make test from a clean clone in two lanes: 21 min 55 s (34 min 13 s before); routed DEF the same as the base's byte for byte; flow's extraction now sign-off's: setup +0.170 ns
070,24b442d,routed,0.064,0.661,2.420,0.000,0.076,2818,0,,1166980,55.0,outline of run 050 with each synchronizer second stage moved beside its first after global placement; hold repaired in both modes from the tree on; 30 ps of hold in hand and nets with over 50 um off their tracks to a 35% slew margin on the routed design; 491 edges over the reserve and 2818 after repair; global route -3.96 ns before repair (hresetn into u_parser's alive_sync); shift hold +0.076 ns at both corners; link_clk 4.393 ns latest (4.612 late) skew 0.430 ns; sign-off --only slack electrical: PASS setup +0.253 hold +0.054 (ff; a synchronizer pair) and shift removal of link_rst_n +1.085 (ss); 0 slew pins; LAYOUT_THREADS=4
071,fc75397,routed,0.253,0.821,2.565,0.000,0.054,2818,0,,1166980,55.0,"the 1.45:1 outline of run 070 built by the flow as the base: rebuilt from the floorplan at 8 threads, the routed DEF equals run 070's byte for byte; route checks pass in both modes; link_clk 4.737 ns and 0.502 ns late (4.033 and 0.317 at the tree stage); ECO on it: chain walk through hold delay cells and new buffers outside the packer region left beside their drivers; ECO hclk +2.137 ns (first try -0.096); sign-off --only frozen,slack,electrical on the ECO: PASS setup +0.253 hold +0.055"
072,aa16cd6,groute,-0.041,1.261,1.649,-0.730,0.103,961,,,,,"link_clk tree from the base placement of run 071, judged at global route only: A (a71e6ad) each arm's repeater at the mouth of the last channel but one, 4.790 ns and 0.567 ns late; B (aa16cd6) A with the tree built and levelled on the slow corner's extraction rules, 4.742 and 0.511 ns; C rules alone 5.116 and 0.484 ns; base 5.019 and 0.495 at global route and 4.737 and 0.502 routed, so B stands at about 4.46 and 0.52 routed; worst setup -0.349 ns on hresetn into u_parser's alive_sync; not routed; the base's trunk and arms carry 1.34 times the tree stage's wire capacitance, 38 to 58% of it coupling; LAYOUT_THREADS=4"
073,4d6f107,signoff,0.253,0.821,2.565,0.000,0.054,0,0,92703,1254214,55.0,"make signoff from a clean checkout, base only: SIGNOFF FAIL, 28 groups pass (DRC, LVS and the die-area goal included), clocks 21 of 22: port_skew pix_clk 0.687 ns against 0.5 on u_read_sched.mode[0] and mode[1]; make stopped before the second revision; power 275.7 mW; IR 0.198%; 63 min"
074,219afc3,routed,0.253,0.822,2.565,0.000,0.054,2818,0,,1166980,55.0,"routed repair stage gives the port registers more than 0.35 ns ahead of their clock's port register mean a clock delay cell after the repairs: mode[0] and mode[1] of u_read_sched; trials with the cells before the hold repair or with scan ports counted gave 204 ECO cells or -0.145 ns hold; sign-off --only clocks,slack,electrical PASS on the base; --only frozen,clocks,slack,electrical PASS on the second revision, 102 patch and 21 repair cells; LAYOUT_THREADS=8"
075,219afc3,signoff,0.253,0.822,2.565,0.000,0.054,0,0,92703,1254237,55.0,"make signoff from a clean checkout, both revisions, 1 h 59 min: base SIGNOFF PASS (29 groups, DRC and LVS, die-area goal); second revision SIGNOFF FAIL on one RTL check item (1692 registers unpaired after the check's optimised RTL read, the engines' product arrays renamed; listed as a tool fault, make equiv-eco stands in); ECO cells added 123 removed 18 resized 52; packer loop 2.995 / 2.433 ns; power 275.7 mW; IR 0.198% / 0.202%; link_clk 4.735 ns late (listed) skew 0.499 ns"
076,0d0dbcf,ci,0.253,0.822,2.565,0.000,0.054,2818,0,,,55.0,"make test from a clean clone with an empty HOME (.ci/run): both lanes exit 0 in 20 min 11 s, sharing the machine with run 075; the flow with the port register delay cells; route checks PASS, scan 32 chains, routed netlist equivalent; each bad case fails"
077,219afc3,signoff,0.253,0.822,2.565,0.000,0.054,0,0,92703,1254237,55.0,"signoff run --release on the build of run 075: base SIGNOFF PASS, 30 groups, record within 2% (54 min); second revision SIGNOFF FAIL, 30 groups pass, the same RTL check item as run 075 (51 min)"
078,55fc5d8,ci,0.253,0.822,2.565,0.000,0.054,2818,0,,,55.0,"make test from a clean clone with an empty HOME (.ci/run) on the commit with the second revision's equivalence target: both lanes exit 0 in 23 min, beside the base's release run"
079,234b1a2,signoff,0.253,0.822,2.565,0.000,0.054,0,0,92703,1254237,55.0,"make signoff from a clean checkout with the second revision's RTL check item listed as a tool fault, 2 h 3 min, exit 0: base SIGNOFF PASS (29 groups); second revision SIGNOFF OPEN (29 groups pass, the same RTL check item open); both routed DEFs byte for byte those of run 075, runs/signoff.csv unchanged; make equiv-eco exit 0 after 35 s"
080,219afc3,signoff,,,,,,,,,,,"signoff run --only rtl on the second revision of run 075's build with patience = 8 in place of 3: the same FAIL after 3648 s, the optimised second RTL read 53 minutes in; not a time-out; patience stays 3"
081,d11c570,ci,0.253,0.822,2.565,0.000,0.054,2818,0,,,55.0,"make test from a clean clone with an empty HOME (.ci/run) on the commit with run 079's record: both lanes exit 0 in 15 min 33 s with the machine to itself; route checks PASS, scan 32 chains, routed netlist equivalent; each bad case fails"
082,abe8908,routed,0.198,0.190,2.155,0.000,0.048,1266,0,,,,"link_clk trees from release 1.0's placement, each routed: P parallel clkbuf_16 pairs on trunk and arms 4.377 ns and 0.555 ns (setup -0.864, common-path credit lost at the pairs); P with the arm repeaters at the last channel but one and levelling on the extraction rules 4.080 and 0.398 (setup -0.381); inverter trunk with both 4.073 and 0.377 (setup -0.227 on the link reset's recovery); inverter trunk with the repeaters moved, kept: 4.222 and 0.557 at global route, 4.001 and 0.461 routed, with the write stages' link reset branched at the tree stage and the routed ECO stage repairing on the sign-off engine's parasitics; sign-off --only structure, crossings, electrical, slack, constrained, clocks, sdc PASS (setup +0.189, hold +0.048); ECO 121 cells added, setup +0.162"
083,abe8908,signoff,0.198,0.190,2.155,0.000,0.048,1266,0,92703,1232805,55.0,"make signoff from a clean checkout, both revisions, 83 min: base SIGNOFF PASS (29 groups, DRC and LVS) with link_clk 4.001 ns and 0.461 ns late-derated and every own check passing, routed DEF that of run 082; second revision SIGNOFF FAIL on DRC, two merged contacts (ct.1_b) where the ECO's routing contacted an li1 port under its pin's met1 port, 29 groups passed and the RTL check among them; ECO 122 cells added 17 removed 37 resized; packer loop 2.782 / 2.250 ns; power 273.8 mW; IR 0.169% VDD 0.186% VSS"
084,abe8908,ci,0.198,0.190,2.155,0.000,0.048,1266,0,,,55.0,"make test from a clean clone with an empty HOME (.ci/run) on the commit of run 083: both lanes exit 0 in 16 min 30 s beside that run; route checks PASS, scan 32 chains, routed netlist equivalent; each bad case fails"
085,7240900,signoff,0.198,0.190,2.155,0.000,0.048,,0,92703,1232805,55.0,"signoff run --release on the base of run 083: SIGNOFF PASS, 30 groups, record within 2%; 32 min"
086,7240900,signoff,0.162,0.190,2.082,0.000,0.048,,0,90191,1233548,55.0,"second revision rebuilt on run 083's base with the ECO routing's contact block (a5dfe6b): own checks pass (route checks, scan 556 cycles, traces 12 of 12, pin order, packer testbench, bursts, equiv-eco); signoff run --release: SIGNOFF PASS, 31 groups, DRC, LVS, frozen and RTL check included, record within 2%; 31 min; 122 cells added 17 removed 37 resized"
087,6b8faba,routed,0.198,0.190,2.155,0.000,0.048,1266,0,,,55.0,"base rebuilt from the tree stage with the routed repair stage's reroute taken from the ECO's routing script: final.def byte for byte that of runs 082 and 083"
088,6b8faba,ci,0.198,0.190,2.155,0.000,0.048,1266,0,,,55.0,"make test from a clean clone with an empty HOME (.ci/run) on the last code commit: both lanes exit 0 in 13 min 33 s with the machine to itself; link_clk 4.001 ns and 0.461 ns routed, route checks PASS, scan 32 chains, routed netlist equivalent; each bad case fails"
089,e7abd50,signoff,0.198,0.190,2.155,0.000,0.048,1266,0,92703,1232805,55.0,"make signoff from a clean checkout of the final flow, both revisions, 81 min, exit 0: base SIGNOFF PASS (29 groups) and second revision SIGNOFF PASS (30 groups, frozen, DRC and LVS included) with every own check passing; both routed DEFs byte for byte those of runs 083 and 086, hand-off views equal but for date stamps, runs/signoff.csv unchanged; second revision setup +0.163 hold +0.048"
090,e7abd50,signoff,0.198,0.190,2.155,0.000,0.048,,0,92703,1232805,55.0,"signoff run --release on the base of run 089: SIGNOFF PASS, 30 groups, record within 2%; 31 min"
091,e7abd50,signoff,0.162,0.190,2.082,0.000,0.048,,0,90191,1233548,55.0,"signoff run -D variant=eco --release on the second revision of run 089: SIGNOFF PASS, 31 groups, frozen, DRC, LVS and RTL check included, record within 2%; 30 min"
092,cb0f687,ci,0.198,0.190,2.155,0.000,0.048,1266,0,,,55.0,"make test from a clean clone with an empty HOME (.ci/run) on the commit that records runs 089 to 091: both lanes exit 0 in 14 min 10 s with the machine to itself"
093,cb0f687,signoff,0.198,0.190,2.155,0.000,0.048,1266,0,92703,1232805,55.0,"make signoff SIGNOFF_FLAGS=--record again from a clean checkout, both revisions, 93 min, exit 0: base SIGNOFF PASS (29 groups), second revision SIGNOFF PASS (30 groups), every own check passing with the outputs of run 089; runs/signoff.csv unchanged; second revision setup +0.163 hold +0.048"
094,ccd447f,routed,-0.204,0.738,1.470,-3.784,0.087,,0,,,55.6,"first base with spare cells, 54 modules of 18 cells; second flops on the next clock among the 300 nearest registers stretched the pix_clk and hclk trees, hresetn bound -1.130 ns at global route, link_clk 4.394 / 0.562 ns; route checks FAIL; the spare stage in its first form, never committed"
095,fb17c55,routed,0.032,0.570,2.230,0.000,0.078,,0,,,55.6,"spare flops on the clock of the registers within 100 um: mean arrivals within 0.05 ns of release 1.1, link_clk 4.184 / 0.592 ns; packer loop 2.647 ns, under release 1.1's 2.782"
096,fb17c55,routed,-0.263,0.898,1.264,-0.857,0.077,,0,,,55.6,"packer loop aim kept through the repairs after the tree: loop 3.697 ns, link_clk 4.094 / 0.498 ns; engine 6 product paths -0.263 ns; the aim is committed in 7623eba"
097,7623eba,routed,-2.904,0.485,1.989,-231.488,0.047,,0,,,55.2,"the reviewed module mix, 1,026 spare cells: modules on the engines' product logic, global route -0.329 ns, the routed repair's third round changed 4,159 cells and ended -2.904 ns; run without the site search that ec44f27 also holds"
098,7623eba,routed,0.257,0.146,2.394,0.000,0.086,3652,0,,,55.2,"module sites moved to the emptiest box within 40 um: route checks PASS, link_clk 4.234 / 0.454 ns over 11,869 sinks, packer loop 3.687 ns over 18 cells, farthest register 338 um from a module"
099,de4f6f4,routed,0.255,0.144,2.083,0.000,0.086,,0,,,55.2,"second revision on run 098's base: spare flops left out of the cone matching, reused base gates in the packer group (one input had read 2.41 ns of slew); 106 cells added by sign-off's count; loop 2.443 ns; frozen PASS with the base's renamed old-cone gates listed"
100,74cdf81,routed,0.256,0.145,2.394,0.000,0.086,,0,,,55.2,"third revision on run 098's base: 18 spare gates and 3 spare flops, far copy through four buf_8 (0.81 and 0.91 ns of slew with two and three), antenna cure by bridges alone after a diode replaced a filler; frozen and antenna PASS; masks mcon to met4"
102,af0567d,ci,0.257,0.146,2.394,0.000,0.086,3652,0,,,55.2,"make test from a clean clone with an empty HOME (.ci/run) on release 1.2's code with the third revision's stage in the layout lane: both lanes exit 0 in 19 min 52 s while run 101's base sign-off and second revision ran beside it; link_clk 4.234 / 0.454 ns, route checks PASS for the base and the third revision, scan 32 chains, routed netlist equivalent; each bad case fails"
101,69c65f3,signoff,0.257,0.146,2.394,0.000,0.086,3652,0,92703,1259233,55.2,"make signoff SIGNOFF_FLAGS=--record from a clean checkout, three revisions, 145 min, exit 0: base SIGNOFF PASS (29 groups), second revision SIGNOFF PASS (30), third revision SIGNOFF PASS (30, frozen base layers kept, 0 cells changed, 860 nets rerouted, masks mcon to met4); every own check passing; layouts byte for byte those of runs 098 to 100; setup +0.148 / +0.146 / +0.147 ns, hold +0.086 ns"
103,69c65f3,signoff,0.257,0.146,2.394,0.000,0.086,3652,0,92703,1259233,55.2,"signoff run --release on the base of run 101: SIGNOFF PASS, 30 groups, record within 2% of the renewed runs/signoff.csv; 36 min"
104,69c65f3,signoff,0.256,0.145,2.394,0.000,0.086,,0,91320,1259233,55.2,"signoff run -D variant=metal --release on the third revision of run 101: SIGNOFF PASS, 31 groups, frozen base layers and record included; 36 min; the second revision's release bars not run"
105,9fe78be,bench,,,,,,,,,,,"release 1.3's RTL: twelve port defects mended, fourteen repair runs from the model; each fails on release 1.2's base RTL and passes on the three revisions' RTL; the 12 sign-off runs pass, port traces identical to the reference (symbols with the mixed-marker mend taken out), four-state check pass, mutants 27 of 30 and 19 of 20"
106,83fb151,floorplan,,,,,,,,91274,,,"release 1.3's base: the netlist sized the core 3.2 um narrower and the spare cells found no room in the east channel; stopped"
107,7d3b346,routed,-0.675,,,,,4196,,91274,,,"outline held at release 1.2's: global route -1.122 ns, the link reset's assertion worst (its synchronizer placed at the die's middle); the repair on the sign-off engine's wires resized 9,894 cells in its second round; stopped"
108,d648315,routed,-23.658,-0.484,0.521,-4879.932,0.085,2719,0,91274,,55.8,"link reset synchronizer beside its pin: global route -0.548 ns, routed repair -0.766 ns; the repair on the sign-off engine's wires sized every cell together (246, 9,787 and 16,782 cells) and its reroutes broke setup"
109,3abe2cc,routed,-4.275,0.000,0.553,-267.164,0.093,2719,0,91274,,55.8,"that repair on the failing paths' cells alone: each reroute through the congested fourth spine column lost more than the repair won; link_clk 4.505 / 0.802 ns routed (3.491 / 0.372 at the tree); route checks pass with the misses in signoff/pending; the third revision's patch stops, its far LOCKN copy without a load"
110,735224a,ci,-4.275,0.000,0.553,-267.164,0.093,2719,0,91274,,55.8,"make test from a clean clone with an empty HOME (.ci/run) on release 1.3's RTL: both lanes exit 0 in 61 min, the function lane with the repair runs on the three revisions; the routed base is run 109's, its setup and link_clk misses listed in signoff/pending; the third revision's patch left out of the layout lane"
111,debd7a9,routed,-0.766,,,-48.911,0.080,2282,,91274,,55.8,"run 109 repeated from a clean build: identical up to the repair after routing; trials from its database: the router's own tree repair (skew 0.875 to 0.827 ns, setup -0.580 ns), clock nets routed first (no change at global route), the repair after routing with more kinds of round (-0.596 ns)"
112,uncommitted,routed,-0.803,,,-149.593,0.077,,,91274,,,"clock subtrees levelled again on the global routes: link_clk subtrees 4.063 to 4.312 ns against 3.88 to 4.60 ns, but global route -0.845 ns and the routed repair -0.803 ns with TNS -150 ns; not kept"
113,7c9e091,routed,-0.596,,,-39.962,0.080,2282,,91274,,55.8,"routed repair with more kinds of round (-0.596 ns; the sign-off engine reads -0.378 ns); the next stage's blanket slew repairs grew the link reset's tree to 45 buffers and left -1.954 ns before its loop on the sign-off engine's wires and -0.643 ns at its best state"
114,8bb12ca,routed,-0.378,-0.045,0.811,-9.054,0.091,2282,0,91274,,55.8,"that stage keeps its best state on the sign-off engine's wires and drops the blanket repairs: route checks PASS with setup and link_clk skew listed, link_clk 4.439 / 0.747 ns; third revision's metal patch routes (15 gates, 3 flops), its traces, equivalence, scan, masks and mutants pass; base traces 12 of 12, routed equivalence, scan 32 chains pass; the second revision's cone matching stops on u_packer.left_last_group[9]"
115,8bb12ca,signoff,-0.377,,,,0.091,,0,91262,1326500,55.8,"signoff run on the base of run 114: SIGNOFF FAIL, 26 groups pass; crossings (the mended resets, listed in 92b0cb3 and then passing alone), setup -0.377 ns, recovery -0.326 ns, one clock pin at 0.7535 ns of slew, record against release 1.2 fail; 43 min"
116,e79377c,signoff,-0.377,,,,0.091,,0,89954,1326500,55.8,"signoff run -D variant=metal on the third revision of run 114's base: SIGNOFF OPEN, 28 groups pass, crossings 17 of 17 and frozen 6 of 6 among them; slack, electrical and record open on the base's pending rows; 47 min"
117,e79377c,ci,-0.378,-0.045,0.811,-9.054,0.091,2282,0,91274,,55.8,"make test from a clean clone with an empty HOME (.ci/run) beside run 116: both lanes exit 0 in 38 min, the layout lane with the third revision's metal patch again (route checks PASS), the function lane with the repair runs"
118,2f3fd5f,routed,-0.378,-0.047,0.802,,0.091,,0,,,55.8,"second revision on run 114's base rebuilt at 0630e01's flow: cone matching confirmed on a second seed, 37 of 37 registers agree on a third; route checks PASS; 239 cells added by sign-off's count (164 from the patch's repair), frozen except list still release 1.2's"
119,trial,routed,-0.527,,,-14.833,,1514,0,91274,,,"run 114's RTL with a link reset trunk and a delay cell on the early link_clk arm: link_clk 4.258 / 0.447 ns routed, 20 clock pins over the slew limit on the west arm; not kept as it was"
120,21de4eb,groute,-1.235,,,,0.340,1034,,94805,,,"release 1.3's RTL with the frame start mends: the link reset's branch to the packer chained through 20 buffers, recovery -1.13 ns on the global routes; stopped"
121,684fa14,routed,-0.353,1.296,1.181,-2.421,0.077,2133,0,94805,,55.9,"a middle link_clk arm, each reset branch as a tree, arm delay cells chosen again on the sign-off engine's wires: link_clk 4.253 / 0.408 ns, recovery and every limit met, about 30 engine product endpoints miss setup; route checks PASS"
122,684fa14,routed,,,,,,,,94805,,,"run 121's routed stage with repair rounds that size only: the round had added no buffer for setup, so it would repeat run 121; stopped"
123,684fa14,signoff,-0.353,,,,0.077,,0,94793,1291800,55.9,"signoff run on run 121's base: SIGNOFF FAIL, 27 groups pass; slack open on its row, electrical failed on link_rst_n without a port buffer, record failed on the unlisted synthesized cell count; 43 min"
124,359fba0,routed,-0.353,1.293,1.137,,0.078,,0,94030,,55.9,"second revision on run 121's base: 77 cells added, 16 removed (goal 150), route checks PASS, --only frozen 7 of 7 with the renewed except list"
125,684fa14,routed,-0.353,1.296,1.181,,0.077,,0,89966,,55.9,"third revision on run 121's base: 15 spare gates and 3 spare flops wired, route checks PASS"
126,c162375,groute,,,,,,,,94805,,,"input port buffers held for good from the placement stage: hresetn and link_rst_n buffers kept their first size and the register copies' resets missed recovery by 1.59 ns on the global routes; stopped"
127,ed7ff47,routed,-0.359,0.618,1.060,-2.596,0.080,1376,0,94805,,,"input port buffers held through the placement repair only: link_rst_n keeps its buffer, link_clk 4.332 / 0.331 ns, route checks PASS, 8 pins over the slew limit on the sign-off engine's wires (pix_clk east arm, one queue net)"
128,ed7ff47,ci,-0.359,0.618,1.060,-2.596,0.080,1376,0,94805,,,"make test from a clean clone with an empty HOME (.ci/run) on ed7ff47: both lanes exit 0 in 42 min beside run 127, the layout lane with the third revision and the function lane with the sixteen repair runs on the three revisions; later commits change documents, records and the pending list"
129,0a2fb03,routed,-0.206,1.213,1.421,-1.131,0.097,,0,94805,,,"run 127's placement with a clock-gate copy per 300 registers, no subtree moved past a far repeater and an hresetn trunk: no slew or load violation on the sign-off engine's wires, link_clk 4.411 / 0.325 ns, route checks PASS, five engine product ends miss setup"
130,trial,groute,-7.625,,,-74.04,0.085,783,,90724,,,"synthesis at high effort on run 129's flow: the engines' product paths went round the spine's middle with cells sized for short wires; stopped at the global routes"
131,trial,routed,-0.245,,,-0.371,,,0,94805,,,"run 129 with the global route stage's setup margin at 0.1 ns: -0.099 ns on the global routes, but the repair's closing steps moved the clock tree and link_clk insertion came to 4.572 ns over the 4.5 ns limit; margin kept at 0.3 ns"
132,ee8c9da,ci,-0.679,,,-59.656,0.089,,,93092,,,"make test from a clean clone with an empty HOME (.ci/run) on release 1.3 with the split start, PERF and MSA mends: function lane exit 0 (coverage, mutants, nineteen repair runs, MSA crossing); layout lane exit 2, routed link_clk insertion 4.562 ns over 4.5 (the west arm's delay cell overshot), 28 pins over the slew limit on the sign-off engine's wires"
133,trial,groute,,,,,,,,94805,,,"run 129's flow with a placement region 200 um wide per engine across the spine: each engine's cells within its column, but recovery -0.825 ns on placement estimates and 14,646 gcell edges short of tracks on the global routes; stopped"
134,ee52d4b,ci,-0.567,1.153,1.222,-59.693,0.081,,0,93092,,,"make test from a clean clone with an empty HOME (.ci/run): both lanes exit 0, link_clk 4.484 / 0.399 ns, route checks PASS on the base and the third revision, scan 32 chains, routed equivalence; 28 pins over the slew limit on the sign-off engine's wires; sign-off command not run"
135,04d5467,routed,-0.567,1.153,1.222,-59.693,0.081,7932,0,93092,,56.3,"make route from a clean build of the commit that sign-off failed on: identical to run 134, 28 pins over the slew limit on the sign-off engine's wires (link_clk east arm near net 0.78 ns, three engine nets up to 1.10 ns); on placement estimates the link reset reached u_steer.bank_write[11] through 21 buffers in series, 14 of them repair buffers between its trunk's buffers"
136,trial,routed,0.257,,,0.000,,1986,0,93092,,,"run 135's placement with the reset trunks' nets held, 4 threads: recovery at u_steer.bank_write[11] +3.32 ns, setup +0.257 ns, but 31 pins over the slew limit on one held leaf net of 33 packer reset pins spread over 1.3 mm (0.82 ns)"
137,trial,routed,-1.109,,,-70.580,,,,93092,,,"run 135's routed repair with a routed stage round that mends limits only: 5 cells changed and 10 nets rerouted cleared the five data nets (28 to 23 limit violations, the rest on the east arm), but setup fell from -0.609 to -1.109 ns and the state was not kept"
138,trial,routed,-0.077,,,-0.382,,1975,0,93092,,,"runs 136 and 137 with reset leaf groups within 300 um and an inner and outer clock arm per side, 4 threads: figures identical to run 139's"
139,cf69436,signoff,-0.076,0.371,1.419,-0.368,0.022,1975,0,93092,1253000,56.3,"make signoff-base: no pin over a limit, recovery met, link_clk 4.219 / 0.414 ns, setup -0.076 ns at 12 engine and link lane ends (listed); sign-off FAIL on drc (4 merged contacts, ct.1_b, where the detailed route and the routed repair contacted the hidden li1 set port of sdfstp_1 flops), electrical (the stale port_buffers row only) and record (timed_endpoints 79,575 against 76,926, three stale rows)"
140,0362191,signoff,-0.194,-0.051,1.520,-5.692,0.022,1975,0,93092,1252000,56.3,"make signoff-base with the contact layer blocked over 379 hidden li1 ports in every routing stage: setup -0.194 ns at 87 engine product ends and -0.051 ns at pll_freq_word[21] (listed), no pin over a limit, recovery met, link_clk 4.196 / 0.406 ns; sign-off FAIL on drc (one merged contact left by the routed repair's own routing), electrical (the stale port_buffers row) and record (timed_endpoints and three stale rows)"
141,0362191,ci,-0.195,-0.051,1.520,-5.862,0.022,1975,0,93092,,,"make test from a clean clone with an empty HOME (.ci/run): both lanes exit 0, link_clk 4.196 / 0.406 ns, route checks PASS, scan 32 chains of 15,837 flops, routed equivalence"
142,0835c81,signoff,-0.194,-0.051,1.520,-5.692,0.022,1975,0,93092,1252000,56.3,"make signoff-base: every own check of the base passes; SIGNOFF OPEN with 28 groups passed, setup (-0.194 ns at 87 engine product ends, -0.051 ns at pll_freq_word[21]) and the record group open in signoff/pending; DRC clean after the routed repair rerouted the one net left on a hidden li1 port; link_clk 4.196 / 0.406 ns"
143,0835c81,ci,-0.195,-0.051,1.520,-5.862,0.022,1975,0,93092,,,"make test from a clean clone with an empty HOME (.ci/run): both lanes exit 0, link_clk 4.196 / 0.406 ns, route checks PASS on the base and the third revision, scan 32 chains of 15,837 flops, routed equivalence"
144,5717e68,bench,,,,,,,,,,,"early start in every mode with VACTIVE of 2 or more: normal_release_distance, normal_release_width and lvds_release_distance fail on 4471120 (962, 974 and 506 wrong words, UNDERFLOW set) and pass on the three revisions; 66 repair runs pass and the four bad targets fail as they must; the 12 sign-off runs pass, cta422 begins its frames 4.3 us earlier with the same words, so port traces differ from the reference in cta422 alone (10 of 11 identical, symbols identical with the marker mend taken out)"
145,trial,routed,,,,,,11419,,,,,"run 144's RTL with the frequency word's 32 registers beside their pins: the routed stage's hold margin repair ran on placement estimates, saw setup missed by 2.241 ns and took the wires off 19,887 nets; stopped"
146,9f17f29,routed,-0.145,0.412,0.555,-0.913,0.055,9612,0,93662,,57.4,"run 150's RTL with the frequency word's registers beside their pins: pix_clk met, link_clk -0.145 ns on the sign-off engine's wires, 106 limit violations on long spine nets that the limit round (state 2: 90, setup -1.096 ns) could not mend; link_clk 4.199 / 0.569 ns"
147,547588d,routed,-28.251,,,-2309.5,,15775,,93662,,,"run 146 without the register move: -31.6 ns on the global routes, GRT-0232 in the routed stage's hold repair on estimates, and with the repair on extracted wires (7913083) 2,604 limit violations and -28.251 ns; stopped"
148,fe52c07,routed,-0.146,0.349,0.549,-0.924,0.081,9612,0,93662,,57.4,"run 146 with the routed stage's hold repair on the sign-off engine's wires of both corners (703 buffers): route checks PASS with setup listed, 103 limit violations, link_clk 4.200 / 0.573 ns"
149,fe52c07,ci,,,,,,,,,,57.4,"make test from a clean clone with an empty HOME (.ci/run): function lane exit 0 (mutants 28 of 30 and 18 of 20), layout lane failed at check-floorplan on 57.4% utilization, which f1bf3f3 lists"
150,0d7d3b6,synthesis,0.010,,,,,,,93785,,,"config_load's stable word and handshake in every copying domain: make config-crossing 0 of 144,000 copies mixed (337 on 4471120 at 24.3 and 29.1 ns); 349 more flops (16,078 registers, 93,092 cells before); crossing check 22 of 22 on the floorplanned synthesized netlist, 23 of 23 for the second revision; bench, coverage, mutants, 57 repair runs and the own simulations pass; ahb's port traces two pixel cycles behind 4471120's from 9.3 to 29.2 us; no layout"
151,trial,routed,,,,,,8198,,92888,,,"run 142's RTL with a copy of the offset values per matrix row (546 more flops, 2.4% more cell area): +0.336 ns placed, but the link_clk east arm spread from 3.537 to 4.661 ns on the routed wires and the parser's paths missed by 0.66 ns; stopped in the routed stage"
152,17a26b6,routed,-0.146,,,,0.081,,0,96385,,57.4,"second revision on run 148's base: 75 cells added (3 flops) and 20 by repair, 21 removed; route checks PASS; frozen 7 of 7 with the renewed except list; scan 16,189 flops, traces 12 of 12, equivalence, pin order, packer testbench pass"
153,a0a692c,routed,-0.146,,,,0.081,,0,95209,,57.4,"third revision on run 148's base: 18 spare gates and 3 spare flops wired, 34 nets rerouted, no cell changed; route checks, scan, traces 12 of 12, equivalence, pin order, masks (metal and via layers only), base-bad case and mutants pass"
154,a0a692c,signoff,-0.145,,,-0.907,0.081,,0,93650,1325000,57.4,"make signoff-base on run 148's base: every own check passes but the listed utilization; SIGNOFF FAIL with 26 groups passed (drc and lvs among them), slack and electrical open, record failed on seven items, which are listed afterwards"
155,5ceb8b6,ci,-0.146,0.349,0.549,-0.924,0.081,9612,0,93662,,57.4,"make test from a clean clone with an empty HOME (.ci/run) beside runs 152 to 154: both lanes exit 0, route checks PASS on the base with setup listed, scan shift, routed equivalence, third revision's route checks, config-crossing in the function lane"
156,966c204,signoff,-0.145,,,-1.24,0.081,,0,96373,1325600,57.4,"second revision on run 148's base, in two runs of the sign-off command: 24 groups passed (frozen 7 of 7, parasitics, crossings 21 of 21, goals with 95 cells added), slack and electrical open, record failed on three unlisted items (now listed); rtl 7 of 7 in the second run, lvs 10 of 10 and drc 3 of 3"
157,966c204,signoff,-0.145,,,-0.909,0.081,,0,95197,1325000,57.4,"third revision on run 148's base, whole run: 26 groups passed (drc, lvs, frozen 6 of 6), slack and electrical open (115 slew pins, worst 2.25 ns on a LOCKN filter net), rtl failed with 383 registers' next states differing and 1,695 unpaired on each side, record failed (now listed)"
158,7d00b45,routed,-0.146,0.349,0.549,-0.924,0.081,9612,0,93662,,57.4,"release 1.3's base built again from an empty build folder: run 148 to the last figure; every setup miss runs from the matrix registers to the engines' products (skew -0.17 to -0.41 ns from the derate of two branches), and the 103 slew pins lie on 61 repeater stages routed at up to twice their span; the limit round's buffers took the macros' half-cycle read paths to -1.271 ns"
159,trial,global route,,,,,,9612,,93662,,57.4,"global placement in its routability mode: the same placement to the bit"
160,trial,global route,-1.212,,,,0.414,8394,,93662,,57.5,"area price of speed at half its default"
161,trial,global route,-1.149,,,,0.377,10459,,93662,,57.8,"placement density 0.58 in place of 0.62"
162,trial,global route,-4.729,,,,0.377,11545,,93662,,57.0,"spare slack given to area in every stage: a reset recovery path at -4.08 ns before the global route's repair"
163,trial,global route,-12.471,,,,0.322,15655,,93662,,57.0,"spare slack given to area in placement only: 1,077 slew pins on the global routes"
164,trial,placed,,,,,,,,93662,,59.9,"placement's repair buffers not kept (and those of the first pass only: 60.0%); stopped"
165,trial,global route,-1.962,,,,0.387,4585,,93662,,57.5,"placement repair with wires of at most 500 um: 390 slew pins on the global routes; in the global route's repair too it buffered the clock nets, -47.6 ns"
166,trial,global route,-1.481,,,,0.377,11249,,93662,,57.4,"960 bank registers beside their macro pins: 3,401 gcell edges over the reserve before the repair, 142 slew pins, the engines' products at -1.481 ns with wires up to 13 times their span"
167,trial,routed,-0.784,,,,,9144,,93662,,57.2,"the 360 read data registers alone beside their macros: -0.851 ns and 76 slew pins on the global routes, -0.784 ns after the layout tool's routed repair; stopped"
168,trial,routed,-0.132,0.349,0.549,-0.344,0.081,9612,0,93662,,57.4,"routed stage: clock pads on 12 late captures by the table's delays, none where a scan input would miss hold"
169,trial,routed,-0.330,,,-0.773,,9612,0,93662,,57.4,"routed stage: 19 pads and the layout tool's hold repair, which rerouted 363 nets; the products' stage 3 then missed"
170,trial,routed,0.010,,,0.000,,9612,0,93662,,57.4,"routed stage: pads with scan delay cells and a buffer halfway on each slow net: 1 slew pin left, link_clk skew 0.601 ns from pads that took 0.19 to 0.21 ns for 0.12 ns in the table"
171,trial,routed,0.009,,,0.000,,9612,0,93662,,57.4,"routed stage: pads timed in place; 1 slew pin left on a net whose loads lay on both sides of its driver"
172,966e5b5,routed,0.008,0.570,0.567,0.000,0.082,9612,0,93662,,57.4,"routed stage: slow loads alone move to the new buffer; 15 pads, 68 nets split in two rounds, no pin over a limit (a third round of setup repair lost 0.162 ns and was taken back); route checks PASS, link_clk 4.197 / 0.570 ns"
173,966e5b5,signoff,0.008,0.570,0.567,0.000,0.082,9612,0,93650,1326100,57.4,"make signoff-base on run 172's base: every own check passes but the listed utilization; SIGNOFF FAIL with 26 groups passed (drc 3 of 3, lvs 10 of 10, crossings 20 of 20), slack, electrical and rtl failed only on pending rows with nothing under them, record on the moved figures (cell area, wire, timed and excepted endpoints, exceptions, max-delay total)"
174,966e5b5,routed,0.008,0.554,0.540,0.000,0.082,,0,,,57.4,"second revision on run 172's base: route checks PASS; frozen 7 of 7 once rebuffer48720, which the patch no longer touches, left the except list; scan shift, traces 12 of 12, equivalence, pin order, packer testbench, extra runs and hand-off views pass; packer loop 3.680 ns over 19 cells on the base and 1.287 ns over 22 after the ECO"
175,49fa65d,routed,0.007,0.570,0.567,,0.082,,0,,,57.4,"third revision on run 172's base: the count flops' output nets take the RTL's register names (sign-off's RTL check 7 of 7, was 383 registers differing), the second count flop shares its gates' module and the far LOCKN copy has a fifth buf_8 (12 slew pins to none, worst 2.10 to 0.57 ns); 19 spare gates and 3 flops, 36 nets rerouted; masks, scan shift, traces 12 of 12, equivalence, pin order pass; frozen 6 of 6"
176,49fa65d,signoff,,,,,,,,,,,"whole sign-off of run 172's base with --record beside a partial run of the third revision and CI: the kernel's memory killer stopped the sign-off command after 10 groups (equiv passed), so the partial run and CI were stopped"
177,49fa65d,signoff,0.009,,,0.000,0.082,,0,96373,1326700,57.4,"whole sign-off of the second revision on run 172's base with --record: SIGNOFF PASS, 30 groups (frozen 7 of 7 with 103 cells added and 21 removed, crossings 21 of 21, slack 48 of 48, electrical 19 of 19, rtl 7 of 7, lvs 10 of 10, drc 3 of 3); its figures renewed in runs/signoff.csv"
