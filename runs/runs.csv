run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
01,ccb_partition,7c3b767,synthesis,,,,,,3934,"20,858 cells (3,028 of them pass-through buffers), 4,562 flops, LANES = 4"
02,ccb_partition,7c3b767,placement,86.4,0.0,-8.5,0,,4193,"18,617 cells, ideal clocks, SLVT 0%, outline 87.264 x 86.400 um"
03,kearsarge_ccb,0b2e289,synthesis,,,,,,2087,"spine 14,108 cells (2,422 pass-through buffers), partitions as black boxes"
04,kearsarge_ccb,0b2e289,placement,40.7,0.0,,,,,"provisional partition abstract, ideal clocks; row 3 tap-to-north hop +411 ps"
05,ccb_partition,ba8f35a,clock tree,4.9,0.0,7.7,,,4769,"24,547 cells after 4,070 hold buffers; placement parasitics, SS and FF loaded; 8 chains stitched"
06,ccb_partition,ba8f35a,global route,-27.6,-57.8,1.7,0,,4798,"24,940 cells; -85.3 ps before repair; worst paths end on clock gate enables"
07,ccb_partition,ba8f35a,detailed route,-15.0,-19.6,-4.4,0,0,4798,"extracted; 0 router violations after 20 passes; Vt swap on the routed wires crashed (segmentation fault), so not applied"
08,kearsarge_ccb,45aaa9b,power grid,,,,,,,M8 in the partitions' macro grid between their M6 pairs; pdngen and check_power_grid clean on VDD and VSS; provisional abstract of the 87.264 x 86.400 um outline
09,kearsarge_ccb,45aaa9b,scan,,,,,,,"17 chains: 5,481 spine flops, 64 partition chains of 36,496 flops, 128 lockup latches"
10,kearsarge_ccb,45aaa9b,clock tree,34.4,0.0,5.0,,,3756,"real partition views; own partition trunk, pins within 2.0 ps; spine mean arrival 509.0 ps at SS; placement parasitics"
11,kearsarge_ccb,45aaa9b,global route,9.8,0.0,5.0,0,,3765,"real partition views; M3 to M7 derated 10%; 801,612 um of wire; estimate from global-route parasitics"
12,ccb_partition,e38b23e,clock tree,4.9,0.0,7.7,,,3573,"second pass from the first pass's chains; SRAMs on their own leaf buffers; 3,864 hold buffers; 24,345 cells"
13,ccb_partition,e38b23e,global route,6.3,0.0,12.4,0,,3667,"second pass; two repair rounds (-14.8 and -5.5 ps after the first); SLVT 0%; 25,632 cells; 179,732 um of wire"
14,ccb_partition,e38b23e,detailed route,21.6,0.0,7.1,0,0,3667,second pass; extracted; 0 router violations after 16 passes (96 minutes); ECO stage found nothing to repair
20,kearsarge_ccb,45aaa9b,detailed route,,,,,,,"stopped at 30% of the first iteration after about 55 minutes (2,026 markers so far) to free the cores; no result"
21,kearsarge_ccb,0f2bf36,global route,9.0,0.0,5.0,0,,3769,"rebuilt from the floorplan on run 14's views; 797,780 um of wire; estimate from global-route parasitics"
22,ccb_partition,e38b23e,sign-off,21.6,0.0,8.7,0,0,3667,"whole signoff run on run 14: all checks pass but ir (VDD 0.508%, VSS 0.511% against 0.5%) and record (no row yet)"
23,ccb_partition,0f2bf36,ECO,24.7,0.0,2.1,0,0,3667,"first rail-end rule: 68 clock buffers moved onto their M5 strap, 91 nets rerouted in 52 minutes; flow figures, extracted"
24,kearsarge_ccb,0f2bf36,detailed route,,,,,,,"stopped in the second iteration: 8,116 violations after the first (107 minutes at 10 threads), second iteration at 10% after 19 minutes"
25,ccb_partition,0f2bf36,sign-off,23.2,0.0,2.1,0,0,3667,"whole signoff run on run 23 with the rebudgeted SDC: all pass but ir (VDD 0.529% at clkbuf_sram_2); record written"
26,ccb_partition,0f2bf36,ECO,,,,,,,"second rail-end rule (86 clock buffers moved past the strap): reroute stopped twice with DRT-1231 on a flop's scan input; no result, first rule kept"
27,ccb_partition,9f8535a,detailed route,20.3,0.0,10.6,0,0,3661,"rebuilt on a new machine; 25,544 cells; signoff ir on the routed database: VSS 0.624%, VDD 0.581% at SRAM clock buffers in rail-end stretches; stopped in the ECO stage"
29,kearsarge_ccb,df2b67a,detailed route,,,,0,,,"trial on provisional partition views, covered abstract and sparse V1: first iteration at 50% after 56 minutes at 3 niced threads (run 24: 107 minutes at 10 threads for all of it); stopped"
28,ccb_partition,5524322,ECO,20.8,0.0,4.4,0,0,3677,"rail-end M5 pairs beside the SRAMs; signoff ir on the routed database: VDD 0.246%, VSS 0.276%; hold mended by 3 Vt swaps without rerouting"
30,ccb_partition,5524322,sign-off,19.8,0.0,4.4,0,0,3677,"whole signoff run on run 28: 26 pass, clocks fail (slew 76.9 ps against 60 at 9 pins of one leaf that crosses an SRAM); ir VDD 0.246%, VSS 0.248%; record written"
31,kearsarge_ccb,5524322,ECO,101.4,0.0,-6.8,0,0,3802,"rebuilt on run 28 views: 272 shift-hold buffers before global route; detailed route 1 h 47 min at 9 threads, 0 violations after 14 passes; ECO with TOP_ECO_REROUTE=0 (29 Vt swaps); GDS written"
32,ccb_partition,f7968a2,ECO,,,,,,,"rebuilt on a new machine (same figures as run 28 up to the ECO); clock ECO moved 2 leaf buffers (76.9 and 63.8 ps at TT): whole-partition reroute ended with 412 spacing violations after 85 minutes; not used, ECO taken back out"
33,ccb_partition,d367ae8,sign-off,19.8,0.0,4.4,0,0,3677,"whole signoff run on the rebuilt partition: OPEN, 26 pass, clocks open (slew 76.9 ps against 60 at TT, pending); every figure equals run 30"
34,kearsarge_ccb,a813074,sign-off,80.6,0.0,-6.8,0,963,3802,"rebuilt on a new machine (same route as run 31, 2 h 6 min at 8 threads); first whole signoff run: FAIL, 21 pass; crossings (entry removed since), macros (implants), ir (VDD source off the grid; VSS 1.379%), drc (960 M7 width, 3 others), lvs (2 shorts), slack (hold -6.8 ps), electrical (slew, scan_out[16]), sdc (scan port budgets); levels open"
35,both,c1fc8e0,bench and mutants,,,,,,,"sharper bench runs (lock, registers, core_reset) and a hand-started +test=radio_frame: partition mutants 29 of 30 and 19 of 20 caught (27 and 18 in run 33), top 30 of 30 and 17 of 20 (unchanged); three survivors argued equivalent in doc/plan.rst, reg_addr_port[4] unreachable from the top bench, the hyperframe wrap caught only by radio_frame; latency 11 cycles, spread 0"
36,ccb_partition,668dde1,ECO trial,,,,,0,,"make partition-eco-trial on run 28's routed partition: one leaf buffer moved to its sinks; 2 nets rerouted with 25,876 wires held as fixed special wiring; 0 violations in 149 to 220 s, 2 of 25,878 wires changed (run 32's whole reroute: 412 violations after 85 min)"
37,kearsarge_ccb,33a108a,global route,-22.3,-22.3,3.2,0,,4152,"trial on run 33 views with the new abstract: stacks four cuts wide (M7 landings 0.630 um at most), 56 SRAM pair M9 straps drawn after pdngen, wires split at 100 um with 20% slew margin, 899 scan inputs buffered to 15 ps of hold, NDR partition trunk; one setup miss on lane_phy_ready[16]; 27,266 spine cells"
38,ccb_partition,ea3074a,final,21.1,0.0,4.7,0,0,3670,"rebuilt from the tree stage: 13 leaves split where sinks stood across an SRAM; detailed route 76 min, 0 violations after 17 passes; ECO: 1 Vt swap, 1 slew buffer, 2 nets rerouted with the rest held, 0 violations; pins drawn in full; abstract edge ring of 38,943 shapes"
39,ccb_partition,46c0958,sign-off,16.7,0.0,4.7,0,0,3670,"whole signoff run on run 38: SIGNOFF PASS, 28 pass; clock slew 53.8 ps at TT (limit 60); IR 0.246% and 0.248%; mutants 96.7% and 95%; power 41.05 mW"
42,ccb_partition,57b5463,release check,16.7,0.0,4.7,0,0,3670,"signoff --release on run 38: SIGNOFF PASS, 29 pass, nothing open; figures as run 39"
41,kearsarge_ccb,f0f2ddb,global route,7.7,0.0,3.8,0,,4135,"rebuilt on the views of run 38: partition clock pins within 0.6 ps in the tree, 266 shift-hold and 957 scan-input hold buffers, no overflow; detailed route stopped after 54 passes (4 h 40 min) at 9 M5 rectangle-only markers on the double-width partition trunk nets, no database written"
43,kearsarge_ccb,629527f,final,41.4,0.0,-0.7,0,0,4136,"rebuilt from the tree stage on run 41's scan database: trunk at double spacing, stages 30 um apart, a side buffer per row (partitions +19.5 ps against the spine at SS, +22.3 at FF); global route setup +33.8, hold +2.3, no overflow; detailed route 0 violations after 23 passes (3 h 25 min at 12 threads); Vt-swap ECO took hold from -8.6 to -0.7 ps at one north station endpoint"
44,kearsarge_ccb,629527f,ECO trial,,,,,5,,"TOP_ECO_MODE=full on run 34's routed top: 259 cells, 439 nets rerouted; first pass 5 M2 shorts against held wires; second pass stopped with DRT-0218 on a released net (guides from a new global route not reaching its pin), also when every routed net was held; not kept"
45,kearsarge_ccb,629527f,sign-off,13.9,0.0,-0.7,0,0,4136,"whole signoff run on run 43 with --record: SIGNOFF FAIL, 29 pass, only slack fails (hold -0.744 ps at FF, func and shift, one endpoint at the north station); lvs, drc, ir (VDD 1.29%, VSS 1.53%), electrical and macros pass; pending read before the hold rows were added"
46,ccb_partition,c38a27d,final,21.1,0.0,4.7,0,0,3670,"make partition from an empty build folder on a replaced machine, eight threads: 51 min in all (detailed route 41 min, 17 passes, 0 violations); every figure as run 38"
48,ccb_partition,c38a27d,sign-off,16.7,0.0,4.7,0,0,3670,"whole signoff run on run 46 with --record at -j 3: SIGNOFF PASS, 28 pass, 29 min; figures equal run 39's (clock slew 53.8 ps, IR 0.248%, power 41.05 mW)"
49,ccb_partition,944f2a6,ECO trial,,,,,0,,"10 delay buffers on run 46's routed partition: with every untouched wire held, 1 M2 short left after pass 1 and DRT-0218 in pass 2 (as runs 40 and 44 at the top); with held wires within 0.5 um of a changed cell released into pass 1 (230 nets), 0 violations in 740 s; not kept"
47,kearsarge_ccb,944f2a6,final,41.4,0.0,1.8,0,,4137,"make top from an empty build folder on run 46's views: every stage to detailed route repeats run 43 (route 1 h 50 min at twelve threads, 23 passes, 0 violations); ECO in hold mode: 48 Vt swaps, 982 port drivers of early partition inputs to RVT, 5 delay buffers at the north station, 10 nets rerouted with 121 released near the new cells, 0 violations in pass 1; flat timing setup +23.8, hold +1.8; every budget group within (lane_* early -11.4 against -12)"
50,kearsarge_ccb,c89d0a0,sign-off,13.6,0.0,1.8,0,13,4137,"whole signoff run on run 47 with --record: SIGNOFF FAIL, 28 pass, 37 min; slack passes (hold +1.8 ps at FF); drc fails on 13 markers (M2.S.6, M3.S.6, M5.S.2) and routing on 33 (corner spacing, end-of-line) in one box at the north station, where the ECO rerouted; lvs, ir (1.29%, 1.53%), electrical, macros pass"
51,ccb_partition,aa248f5,ECO trial,,,,,,,"run 49's trial with no wire held (TRIAL_HOLD_WIRES=0), twelve threads: 279 then 238 violations, each iteration sweeping the whole partition in about three minutes; stopped by hand in the third iteration"
52,kearsarge_ccb,269131d,ECO trial,,,,,,,"run 47's ECO again on a copy, with 3,110 nets within 0.2 um of the rerouted nets' guides left as routed wires: 807, then 333 violations (3.5 min an iteration), then DRT-1231 on an untouched scan enable pin; a first start stopped on five fabric outputs left routed (DRT-0206); not kept"
53,kearsarge_ccb,3924a21,final,41.4,0.0,2.1,0,,4136,"run 47's ECO again on its routed top: 48 register and 6 data-path Vt swaps (one INVx1 between tap and north station register on each of the last six hold paths), 982 RVT port drivers, no new cell and no reroute; final extraction setup +41.4, hold +2.1; flat timing setup +23.8, hold +2.1 in func and shift; every budget group within; scan shift and SLVT share pass"
54,kearsarge_ccb,3924a21,sign-off,13.9,0.0,2.1,0,0,4136,"whole signoff run on run 53 with --record at -j 11, beside the flat timing and scan shift runs: SIGNOFF PASS, 30 pass, 47 min; slack (setup +13.9, hold +2.1 ps), drc (236 windows), routing, lvs, ir, electrical, macros, levels pass; signoff/pending empty"
55,both,481e649,release,13.9,0.0,2.1,0,0,4136,"make signoff SIGNOFF_FLAGS=--release in a fresh clone with an empty build folder, 3 h 47 min: partition 45 min, top to GDS 2 h 02 min beside the partition's sign-off; SIGNOFF PASS with --release at ccb_partition (29 checks, record within 2% of run 48) and kearsarge_ccb (31 checks, record within 2% of run 54); databases and views with the checksums of runs 46 and 53; flat timing, budget table, scan shift, SLVT share, m6-segments and handoff pass"
56,kearsarge_ccb,b19df6a,hand-off,,,,,0,,"hand-off corrections on the working build (partition of run 46, top of run 53), no database rebuilt: top abstract with its M9 straps as the VDD and VSS pins (84 and 59) and every feed point on a pin; top stream rewritten with its DEF via cells named VIA_kearsarge_ccb_* (166 cells, 16 repeated-shape cells as in the partition), sign-off drc and lvs pass on it; flat timing names the two reset synchronizer first stages in func with their path-delay bound; radio_frame passes in 278 s and fails on an early wrap"
57,both,b19df6a,release,13.9,0.0,2.1,0,0,4136,"release 1.0.1: make signoff SIGNOFF_FLAGS=--release in a fresh clone with an empty build folder, 3 h 47 min, 14 of 14 steps pass with radio-frame; SIGNOFF PASS with --release at ccb_partition (29 checks) and kearsarge_ccb (31 checks), record within 2%; routed databases, netlists and parasitics with the checksums of release 1.0, the top stream changed by its own via cell names (166 cells), drc and lvs pass on it; handoff with the M9 supply pin check passes"
58,kearsarge_ccb,48d2cdd,ECO,41.4,0.0,2.1,,0,,"time capture ECO on the working build (release 1.0.1's top): splice of 134 cells passes equiv against the patched synthesis and frozen; route with the released held-wire reroute reported 0 violations but left 134 of 231 changed nets without a wire (no guides from the incremental global route); repair and final ran on it and are void"
59,kearsarge_ccb,782d0f4,ECO route,,,,,0,,"route of the changed nets with guides from a global route of all nets not held, kept nets over new cells and in checker conflicts rerouted: 419 nets (231 changed, 188 kept), 31,383 kept wires equal to the release word for word, every signal net routed, 0 router violations and 0 checker conflicts after 3 passes, 1372 s"
65,kearsarge_ccb,35a3501,ECO sign-off,14.0,0.0,2.1,0,0,4164,"time capture ECO top on the working build: repair 9 buffers, 41 nets rerouted, second pass no change; signoff --release 31 passed, failed only record (no row yet); routing, drc, lvs, equiv, frozen (cells_added 143, removed 0, moved 0, nets_rerouted 432), goals and faults pass; flat timing +24.1/+2.1 ps, 9 budget groups within, scan shift 42,013 flops, SLVT 0%, handoff views read back; largest clock shift of a released register 6.0 ps at SS"
66,kearsarge_ccb,0cbe61b,ECO sign-off,14.0,0.0,2.1,0,0,4164,"signoff --record on the ECO top of run 65: SIGNOFF PASS, 31 passed, its 18 figures written to runs/signoff.csv; figures equal to run 65; m6 segments 2.385%; handoff-reject and handoff-gds-reject fail the ECO top views as they must"
67,both,f63ce3a,release,14.0,0.0,2.1,0,0,4164,"release 1.1: make signoff SIGNOFF_FLAGS=--release in a fresh clone with an empty build folder (made at c1e362f, moved to f63ce3a for the record row of run 66), 4 h 58 min, 14 of 14 steps pass; rebuilt top with release 1.0.1 checksum, ECO stages repeat runs 59 and 65; SIGNOFF PASS with --release at ccb_partition (29 checks) and kearsarge_ccb_capture (32 checks: frozen, goals, faults, record); flat timing +24.1/+2.1 ps, 9 budget groups within, scan shift 42,013 flops, SLVT 0%, m6 2.385%, handoff-capture passes"
68,kearsarge_ccb,78b7824,sources,,,,,,,"release 1.1's rtl, tb and model patches folded into rtl/, tb/ and model/; all 28 files equal SHA-256 against run 67's patched copy; cases unchanged"
69,ccb_partition,a723f9a,sign-off,16.7,0.0,4.7,,0,,"signoff --record after the fold: SIGNOFF PASS, 28 checks; figures equal to the partition's row, signoff.csv unchanged; make partition-released passes (database, netlist and date-masked stream of release 1.0.1)"
70,kearsarge_ccb,0debfde,balance trial,,,,,,,"measured balance on release 1.0.1's databases: latency table gives 212.7/129.9 ps; correction -1.5/+2.1 ps; tree stage kept 4 buffers at +0.5/-8.1 ps after 79 steps; balance ECO trial rerouted 9 nets, -1.6/-9.0 ps extracted"
71,kearsarge_ccb,0debfde,ECO reroute trial,,,,,0,,"release 1.1's change rerouted with ruled wires held: 435 nets in 6 passes, 31082 kept nets unchanged, closest approach 0.053 um or more against 0.036; apb_clk load 5.53 fF and mean 88.5/51.3 ps, release 1.0.1's"
72,kearsarge_ccb,0debfde,placement trial,,,,0,,,"north station fence released after placement: box pins 9.10 to 5.77 per um2, global route usage 61.1% to 37.7%, gated tree cells south of the station 502 to 0"
73,kearsarge_ccb,4f54c4a,rebuild,45.3,0.0,-4.0,0,0,4168,"release 1.2 working build: detailed route 13 passes in 37 min (was 23 in 1 h 48 min), box clear from pass 3; balance ECO to -8.1/-10.6 ps; timing ECO 152 cells, 422 nets rerouted in 4 passes; flat hold -13.5 ps; budget table 3 of 9 over (lane_* in -20.3, fabric_* out -59.6, core_reset 483.5)"
74,kearsarge_ccb,4f54c4a,sign-off,71.2,0.0,-4.0,,0,4168,"signoff on run 73: SIGNOFF FAIL, 29 passed; failed slack (hold -4.0 ps, 2 endpoints), electrical (3 slew pins at SS), record (setup and wire length moved); rebuilt, drc, lvs, routing, ir 1.53%, faults 5 of 5 pass; SLVT 0%, m6 2.383%"
75,kearsarge_ccb,7d3bfe7,lane delay trial,13.9,,2.1,,0,,"release 1.0.1's routed top with delay on 2144 lane inputs (2757 cells, 5120 nets rerouted, all kept nets unchanged); flat timing with the top's reference: 9 of 9 groups within, lane_* early -6.9 against -12, late 479.7 against 480; not in the flow"
76,kearsarge_ccb,c2ba633,rebuild,47.9,0.0,2.0,0,0,4346,"release 1.2 working build on a new machine: partition equal to release 1.0.1; port budget delays at the global route (2109 lane pins and 39 fabric pins, one buffer each), detailed route 15 passes in 48 min; balance ECO to -5.5/-10.3 ps; two timing ECO passes (438 and 5 cells, 944 and 17 nets rerouted) with slew repair and fabric output delay (286 buffers)"
77,kearsarge_ccb,c2ba633,sign-off,74.2,0.0,2.0,,0,4346,"signoff on run 76: whole run FAIL with 28 passed (slack and electrical only on stale pending rows, levels before the partition sign-off, record); levels/power/ir/record/slack/electrical after the partition sign-off: all pass but record (setup, wire length, cell area moved); partition SIGNOFF PASS 29; flat hold -2.0 ps on 1 endpoint; budget table 1 of 9 over (lane_* late 489.2); SRAM setup derate: 52.8 to 47.8 ps; m6 2.384%; IR 1.534%"
78,kearsarge_ccb,2f047c4,bench and faults,,,,,,,"PHY_ENABLE kept across writes to the ten other spine registers and eight LANE_CONTROL writes (+test=registers), and 0 after a test mode reset that follows a PHY_ENABLE write (+test=core_reset); sync_error kept across other spine writes and set by a frame_sync after a clearing write (+test=registers); faults 8 of 8 (phy_enable_any_spine_write 36 and 43 failures, status_clear_any_spine_write 5); the same fault in the TIME_CONTROL, FRAME_LENGTH, TIME_COUNT capture and lane decodes was already caught"
