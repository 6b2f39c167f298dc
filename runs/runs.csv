run,date,commit,stage,wns_core_ps,tns_ps,wns_rx_ps,wns_ring_ps,hold_ps,overflow,drc,cells,area_um2,notes
r01,2026-12-20,4e6de43,synth,-80,,,,,,,65215,9570.0,first synthesis of the complete RTL; 13548 flops and 51648 logic cells; estimate misses core_clk in the fit CORDIC; sets the outline
r02,2026-12-20,4e6de43,place,-118.1,-9116.2,187.1,1570.7,-8.1,,,68465,10816.6,placement without timing repair; multiplier and Farrow adders built as ripple chains
r03,2026-12-20,4e6de43,place,-86.0,-8640.7,187.8,1594.0,-8.2,,,69194,10895.9,synthesis keeps 25 ps more setup uncertainty and a 1.10 late derate for the scan flops and wires
r04,2026-12-20,4e6de43,place,-112.7,-7898.6,188.1,1594.7,-8.5,0.0958,,68971,10891.3,scan flops may be sized; weak full adders drive long wires
r05,2026-12-20,4e6de43,place,29.2,0.0,193.0,1523.5,1.6,0.0958,,69690,10706.9,setup repair after detailed placement; all clocks met with ideal clocks
r06,2026-12-20,4e6de43,equivalence,,,,,,,,69690,,placed netlist proved equal to the RTL in 57 s with the synthesis stages as hints; 17 min and no answer without them
b01,2026-12-20,4e6de43,cts,-133.9,-992.4,,,3.7,,,,,every clock net in one tree call and SRAMs on leaf nets; gated branches stack on the core tree (456 ps insertion); see b02_cts_two_pass.rst
b02,2026-12-20,4e6de43,cts,16.0,0.0,178.5,1424.7,10.0,,,71867,15945,FIFO branches by net list then core_clk and ring_clk from their ports; SRAMs on their own leaf-level buffers; 256 ps insertion and 14 ps skew
b03,2026-12-20,4e6de43,global route,9.8,0.0,,,10.8,138,,,16004,layer adjustments M2 0.50 M3 0.35 others 0.25; overflow in tracks; see b08_global_route_layers.rst
b04,2026-12-20,4e6de43,global route,9.7,0.0,,,10.9,31,,,16004,0.25 on every layer
b05,2026-12-20,4e6de43,global route,9.6,0.0,,,10.9,20,,,16006,horizontal layers eased: M2 0.15 M4 0.20 M6 0.20
b06,2026-12-20,4e6de43,global route,9.3,0.0,,,10.9,8,,,16004,M2 0.10 M4 0.15 M6 0.15
b07,2026-12-20,4e6de43,global route,9.8,0.0,,,10.9,2,,,15999,vertical layers eased: M3 0.15 M5 0.20 M7 0.20
b08,2026-12-20,4e6de43,global route,9.6,0.0,,,10.9,0,,,16001,M3 0.10; no overflow
b09,2026-12-20,4e6de43,global route,14.1,0.0,,,10.2,1,,,16025,b02 tree with b08 settings; one M6 track left; detailed route stopped by the entry check; M6 to 0.10
b10,2026-12-20,4e6de43,global route,11.0,0.0,,,10.6,1,,,15759,new placement; one M2 track left at the top of the south band in lane 1
b11,2026-12-20,4e6de43,global route,22.3,0.0,,,10.3,2,,,15761,new placement with M2 0.05; two tracks left; M2 back to 0.10 and M4 to 0.10 cleared it
b12,2026-12-20,4e6de43,eco,24.8,0.0,222.5,1495.1,9.8,0,0,72918,15762,full back end on the new placement: route clean; ECO padded 20 narrow hold ends; views and project checks pass; see b12_first_route.rst
r07,2026-12-20,4e6de43,place,5.8,0.0,194.4,1536.4,1.7,0.0963,,69429,10742.7,scan chains no longer end on a synchronizer's first stage; sign-off's crossing check had found two that did
r08,2026-12-20,3e5b640,place,19.4,0.0,192.4,1533.3,1.7,0.0951,,66303,10297.5,FARROW_TAPS at 3: synthesis 63387 cells and 13284 flops; -93.4 ps before the setup repair; 52.9% at the floorplan in the outline of r01
r09,2026-12-20,39850e7,signoff,29.1,0.0,,,10.3,0,0,71270,10730.1,reset bypass replaced by an OR and duplicate net names fixed; crossings 12 of 12; see r09_reset_crossing_and_names.rst
r10,2026-12-20,9b3ebea,signoff,29.1,0.0,,,10.3,0,0,71270,10730.1,first full sign-off: 26 checks pass; IR 3.99% and two unbuffered scan ports fail; see r10_first_signoff.rst
r11,2026-12-20,82b551e,signoff,28.7,0.0,,,10.5,0,0,71219,10732.7,grid pitches halved and scan ports buffered: SIGNOFF PASS with IR 1.01%; see r11_signoff_pass.rst
r12,2026-12-20,7b64bbe,signoff,28.7,0.0,,,10.5,0,0,71219,10732.7,make ci then make signoff in a fresh clone with an empty HOME: SIGNOFF PASS with record; CI part 1058 s
r13,2026-12-20,d2a8b0b,cts,21.4,-7.4,,,9.9,,,68785,,frozen outline 224.64 x 114.48 um core; tracking regions kept through the tree: core_clk 437 ps insertion and 215 ps skew; see r13_tracking_fences.rst
r14,2026-12-20,d2a8b0b,eco,14.7,0.0,168.3,1358.9,10.5,0,,71357,,tracking regions dropped after global placement and scan flops kept in their regions: tree 251 ps and 24 ps; lane columns 72% and capture strips 6%; sign-off stopped once r15 was better
r15,2026-12-20,a3b149c,eco,19.4,0.0,239.8,1412.8,9.0,,,,,capture strips 2.16 um and lane columns at 60%; beam adder's last stage 90 um north of the modem pins; uncommitted step of a3b149c without the beam guide
r16,2026-12-20,a3b149c,signoff,24.6,0.0,247.6,1533.2,8.9,0,0,70856,10668.2,beam output guide under the modem pins: SIGNOFF PASS with record; IR 1.31% on VDD at the bin buffer; see r16_frozen_outline.rst
r17,2026-12-20,eecbd2a,signoff,25.8,0.0,239.5,1487.6,8.3,0,0,71521,10720.2,M7 straps every 5.4 um: SIGNOFF PASS with record on the frozen outline; IR 0.83% and 0.73%; every project check passes; see r17_signoff_frozen_outline.rst
a01,2026-12-20,eecbd2a,acceptance,,,,,,,,,,the hand-off folder of r17 read as the top-level owner would: 60 port groups within tolerance and both bad copies caught; see a01_acceptance_trial.rst
f01,2026-12-20,95853f2,faults,,,,,,,,,,clock-gate enables without the reset term planted in the fit and the channelizer: both caught by the four-state check (faults 2 of 2); see f01_gate_faults.rst
r18,2026-12-21,95853f2,signoff,25.8,0.0,239.5,1487.6,8.3,0,0,71521,10720.2,release 1.0: .ci/run (923 s) and make signoff in a fresh clone with an empty home: SIGNOFF PASS with record 21 of 21 in 1996 s; see r18_release_1_0.rst
r19,2026-12-21,95853f2,release,25.8,0.0,239.5,1487.6,8.3,0,0,71521,10720.2,signoff run --release on the same clone: SIGNOFF PASS 30 passed in 1504 s
r20,2026-12-21,b0e10bf,signoff,25.8,0.0,239.5,1487.6,8.3,0,0,71521,10720.2,release 1.1 bench: resets in mid-traffic and the previous table entry under strobes; no RTL fault so the layout of 1.0 is kept; SIGNOFF PASS with record; mutants 28 of 30 and 17 of 20; see r20_release_1_1_verification.rst
r21,2026-12-21,e737e73,signoff,25.8,0.0,239.5,1487.6,8.3,0,0,71521,10720.2,release 1.1: .ci/run (790 s) and make signoff in a fresh clone with an empty home: SIGNOFF PASS with record 21 of 21 in 1814 s; see r21_release_1_1.rst
r22,2026-12-21,e737e73,release,25.8,0.0,239.5,1487.6,8.3,0,0,71521,10720.2,signoff run --release on the same clone: SIGNOFF PASS 30 passed in 1352 s
r23,2026-12-21,9c55c48,signoff,26.2,0.0,248.0,1459.1,9.9,0,0,68597,10507.1,release 1.2 RAM clock gates on the frozen outline: every check passes but record (power 66.2 mW against the recorded 99.5); hold buffers at macro inputs 375 against 1118; see r23_ram_clock_gates.rst
r24,2026-12-21,cea8be2,signoff,26.2,0.0,248.0,1459.1,9.9,0,0,68597,10507.1,signoff run --record on the layout of r23: SIGNOFF PASS 29 passed in 1338 s; release 1.2's figures written to runs/signoff.csv (power 66.2 mW)
r25,2026-12-21,f20ceb3,signoff,26.2,0.0,248.0,1459.1,9.9,0,0,68597,10507.1,release 1.2: .ci/run (783 s) and make signoff in a fresh clone with an empty home: SIGNOFF PASS with record 21 of 21 in 2034 s; see r25_release_1_2.rst
r26,2026-12-21,f20ceb3,release,26.2,0.0,248.0,1459.1,9.9,0,0,68597,10507.1,signoff run --release on the same clone beside the lock: SIGNOFF PASS 30 passed in 1161 s
r27,2026-12-21,309803c,signoff,31.8,0.0,248.5,1454.7,8.7,0,0,69891,10680.5,release 1.3 spares (layout 3 of r27_spare_cells.rst) with --record: every check but clocks passes; clock slew 60.2 ps at TT (limit 60) on spare_f03_sdfhx1_0/CLK; power 66.59 mW; 1650 s
r28,2026-12-21,a26a4b9,signoff,25.3,0.0,247.7,1467.9,8.1,0,0,69855,10675.8,release 1.3 spares with each spare flop on its nearest leaf behind unit gates too (layout 5): signoff run --record SIGNOFF PASS 29 passed in 1863 s; power 66.39 mW; clock slew 33.6 ps; see r27_spare_cells.rst
r29,2026-12-21,a26a4b9,metal,25.3,0.0,247.7,1467.9,8.1,0,0,69855,10675.8,metal-only rehearsal (inverter pair of two spares on u_ring_node._044_) on r28's layout: signoff run signoff/saury_ttd_metal.toml SIGNOFF PASS 31 passed in 1670 s; frozen base_layers pins pin_order outline 0 changes; 4 nets rerouted; see r29_metal_rehearsal.rst
r30,2026-12-21,482ed69,signoff,25.3,0.0,247.7,1467.9,8.1,0,0,69855,10675.8,release 1.3: .ci/run (783 s) and make signoff in a fresh clone beside the lock with an empty home: SIGNOFF PASS with lock and record 21 of 21 in 2037 s; final DEF equal to r28's; see r30_release_1_3.rst
r31,2026-12-21,482ed69,release,25.3,0.0,247.7,1467.9,8.1,0,0,69855,10675.8,signoff run --release on the same clone: SIGNOFF PASS 30 passed in 1300 s
r32,2026-12-21,96b63c1,metal,25.3,0.0,,,8.0,0,0,69855,10675.8,release 1.4 change STATUS.lane_tracked in metal alone on r28's layout: four versions of eco/lane_tracked.edits judged by sign-off equiv and rtl (--only) and make change-timing; version 1 failed equiv on 5 answer flops (read terms gated by in_regs); version 2 -4.0 ps setup at SS; version 3 -32.5 ps; version 4 +41.2 ps setup and +32.1 ps hold through the change; 26 spares; 55 nets routed in 52 s; see r32_lane_tracked.rst
r33,2026-12-21,2d35f82,signoff,25.3,0.0,,,8.0,0,0,69855,10675.8,signoff run signoff/saury_ttd_lane_tracked.toml on the variant of r32 version 4: every check passes but record (30 passed; 1676 s); the configuration still carried release 1.3's name so synth_cells 65537 was held to 63310; the configuration was renamed saury_ttd-lane_tracked
r34,2026-12-21,07af3c3,signoff,25.3,0.0,,,8.0,0,0,69855,10675.8,signoff run signoff/saury_ttd_lane_tracked.toml --record on the same variant: SIGNOFF PASS 30 passed in 1897 s; frozen cells added removed resized moved 0; nets rerouted 58; power 66.40 mW; IR 0.55%; clock slew 33.6 ps; bench_min_lane_tracked_checks 7
r35,2026-12-21,eec2de2,signoff,25.3,0.0,,,8.0,0,0,69855,10675.8,release 1.4: .ci/run (893 s) and make signoff in a fresh clone beside the lock with an empty home: release 1.3's layout rebuilt (final DEF equal to r28's) SIGNOFF PASS 30 with record, then the change (final DEF equal to r34's) SIGNOFF PASS 31 with lock and record; 5187 s; hand-off GDS equal to the working build's; see r35_release_1_4.rst
r36,2026-12-21,eec2de2,release,25.3,0.0,,,8.0,0,0,69855,10675.8,signoff run signoff/saury_ttd_lane_tracked.toml --release on the same clone: SIGNOFF PASS 31 passed in 1537 s; make acceptance and acceptance-test passed on the clone's hand-off folder
r37,2026-12-21,61b3b91,measure,-71.1,-16576.3,,,8.3,,,69855,10675.8,release 1.4's routed database timed with the 1.25 GHz grade's clocks and the views' parasitics (make grade-measure): 612 of 27632 ends fail at SS; weight multipliers -71.1 ps and Farrow adders -71.0 ps worst; ports crossings reset bounds RAM-gate enables and hold pass; see r37_grade_1250.rst
r38,2026-12-21,05d8032,signoff,10.2,0.0,,,9.6,0,0,72238,11176.0,grade layout 2 (synthesis at 0.8 ns; SLVT barred from the repair; recovery margin 3 ps): signoff FAIL 25 passed; port skew 114.5 ps on rx_clk0 (lane reset synchronizers placed in the tracking section); fifo_flags of the locked bench fails at 0.8 ns (ring slot spacing); 72.48 mW; layouts 1 to 5 in r37_grade_1250.rst
r39,2026-12-21,97399be,signoff,7.5,0.0,,,9.8,0,0,72376,11170.8,grade layout 6 (commit bf86cb6: reset synchronizers in lane columns; 5% reserve M2-M4; spares measured after legalization; LVT synchronizers) signoff --record: SIGNOFF OPEN 26 passed; bench coverage mutants gatesim open on the locked bench's fifo_flags; 72.40 mW; IR 0.87%; SLVT 10 cells; see r37_grade_1250.rst
r40,2026-12-22,97399be,signoff,7.5,0.0,,,9.8,0,0,72376,11170.8,release 1.5: .ci/run (1006 s) and make signoff in fresh clones beside the lock with an empty home: SIGNOFF PASS saury_ttd 30 and saury_ttd-lane_tracked 31 (final DEFs equal to r28 and r34) and SIGNOFF OPEN saury_ttd-1250 27 passed (final DEF equal to r39's) in 8339 s; see r40_release_1_5.rst
r41,2026-12-22,97399be,release,7.5,0.0,,,9.8,0,0,72376,11170.8,signoff run signoff/saury_ttd_1250.toml --release on the same clone: SIGNOFF FAIL 27 passed; bench coverage mutants gatesim fail on the locked bench's fifo_flags at 0.8 ns; record 22 of 22; acceptance passed on all three hand-off folders
r42,2026-12-22,4c19030,signoff,7.5,0.0,,,9.8,0,0,72376,11170.8,release 1.6 base at 1.25 GHz (release 1.5's layout unchanged; bench slot spacing from the periods; pending emptied) signoff --record: SIGNOFF PASS saury_ttd-1250 30 passed; 72.40 mW; IR 0.87%; coverage 100/99.8; mutants 28 of 30 and 17 of 20; figures equal to r39's; see r42_release_1_6.rst
r43,2026-12-22,4c19030,signoff,78.7,0.0,,,9.8,0,0,72376,11170.8,release 1.6 base at 1.125 GHz (signoff/saury_ttd_1250_at_1125.toml: modes set 888.889/1777.778/4000 ps; goals on the periods and 70 mW) signoff --record: SIGNOFF PASS saury_ttd-1250_at_1125 30 passed; 68.06 mW; IR 0.79%; see r42_release_1_6.rst
r44,2026-12-22,2ff7850,signoff,7.5,0.0,,,9.8,0,0,72376,11170.8,release 1.6: .ci/run (1105 s) and make signoff in fresh clones with an empty home: SIGNOFF PASS saury_ttd 30 and saury_ttd-lane_tracked 31 and saury_ttd-1250 31 and saury_ttd-1250_at_1125 31 in 8735 s; final DEFs equal to r28 r34 and r39; see r42_release_1_6.rst
r45,2026-12-22,2ff7850,release,7.5,0.0,,,9.8,0,0,72376,11170.8,signoff run signoff/saury_ttd_1250.toml --release on the same clone: SIGNOFF PASS 31 passed; record 22 of 22
r46,2026-12-22,2ff7850,release,78.7,0.0,,,9.8,0,0,72376,11170.8,signoff run signoff/saury_ttd_1250_at_1125.toml --release on the same clone: SIGNOFF PASS 31 passed; record 22 of 22; 68.06 mW; acceptance passed on the base at both rates and on releases 1.3 and 1.4
r47,2026-12-22,bd8fdee,global route,,,,,,1,,,,release 2.0 attempt 1 (working tree): tracking regions at one density; correlator box from the width left (26.84 um); M6 overflow at (137.94 70.68) over the beam snapshot; correlator RAM gates on the root net; core_clk skew 84.4 ps; see r47_release_2_0.rst
r48,2026-12-22,bd8fdee,global route,,,,,,1,,,,release 2.0 attempt 2: correlator box under its RAMs; skew 66.8 ps; M6 overflow at (137.94 68.97) with the register block's cells in the strip under the partial-sum and bin RAMs
r49,2026-12-22,bd8fdee,global route,,,,,,1,,,,release 2.0 attempt 3: the strip to the channelizer (tracking 63.6%); M6 overflow at (137.94 74.10) in the channel east of the fourth snapshot RAM
r50,2026-12-22,bd8fdee,route,14.5,0.0,,,9.3,0,,,,release 2.0 attempt 4: soft blockages over the north band's channels during global placement; every RAM gate beside its tap; no overflow; snapshot RAM clock margin down to -57 ps
r51,2026-12-22,bd8fdee,route,19.5,0.0,,,9.1,0,0,72558,11218.9,release 2.0 attempt 5 (settings committed as e03ff77): only the correlator's RAM gates beside their tap; no overflow (tightest 115%); 0 SLVT; then the ECO stage with the port buffer (06bc863) on scan_in[8]
r52,2026-12-22,06bc863,signoff,23.6,0.0,,,8.9,0,0,72558,11218.9,signoff run signoff/saury_ttd_compact.toml --record: figures in signoff.csv (72.76 mW; die 24727.7 um2); the verdict was lost with the machine; see r47_release_2_0.rst
r53,2026-12-22,06bc863,signoff,74.5,0.0,,,8.9,0,0,72558,11218.9,signoff run signoff/saury_ttd_compact_at_1125.toml --record: figures in signoff.csv (68.38 mW); the verdict was lost with the machine
r54,2026-12-22,ca6c4f4,signoff,23.6,0.0,,,8.9,0,0,72558,11218.9,release 2.0 release run in a fresh clone of e0d4cde (.ci/run 788 s) brought to ca6c4f4 and f1a1b87: make signoff layouts and checks passed (compact-checks among them); release 1.3 SIGNOFF PASS 30; final DEFs equal to r28 r34 r39; base and release 1.4 sign-offs see r47_release_2_0.rst
r55,2026-12-22,ca6c4f4,release,23.6,0.0,,,8.9,0,0,72558,11218.9,signoff run signoff/saury_ttd_compact.toml --release on the same clone: SIGNOFF PASS 31 passed; 72.76 mW; IR 0.55%; record within 2% of r52
r56,2026-12-22,ca6c4f4,release,74.5,0.0,,,8.9,0,0,72558,11218.9,signoff run signoff/saury_ttd_compact_at_1125.toml --release on the same clone: SIGNOFF PASS 31 passed; 68.38 mW; IR 0.52%; make compact-acceptance passed at both rates
r57,2026-12-22,895812e,build,23.6,0.0,,,8.9,0,0,72558,11218.9,release 2.1: release 2.0's last commit built in a clean clone at THREADS=8 (make all passed in 2361 s); final DEFs equal r28 r34 r39 and the derivative's sha256 5920ce7d recorded; trial developed on its hand-off folders; see r57_release_2_1.rst
r58,2026-12-22,a28d07c,signoff,23.6,0.0,,,8.9,0,0,72558,11218.9,make signoff-memory: signoff run signoff/saury_ttd_compact.toml with the process tree sampled from /proc: SIGNOFF PASS 31 passed in 1589 s; tree peak 13.66 GiB RSS and 13.59 GiB PSS; concurrency stays three
r59,2026-12-22,5c23a00,signoff,23.6,0.0,,,8.9,0,0,72558,11218.9,release 2.1 release run: make signoff THREADS=8 in a fresh clone with nothing beside it: MAKE SIGNOFF PASS in 7839 s; SIGNOFF PASS on all six configurations; final DEFs equal r28 r34 r39 r57; make acceptance-all fails on release 2.0 at two ports (model check hold +5.23 and +5.14 ps); see r57_release_2_1.rst
r60,2026-12-22,5c23a00,release,7.5,0.0,,,9.8,0,0,72376,11170.8,signoff run signoff/saury_ttd_1250.toml --release on the same clone: SIGNOFF PASS 31 passed
r61,2026-12-22,5c23a00,release,78.7,0.0,,,9.8,0,0,72376,11170.8,signoff run signoff/saury_ttd_1250_at_1125.toml --release on the same clone: SIGNOFF PASS 31 passed
r62,2026-12-22,5c23a00,release,23.6,0.0,,,8.9,0,0,72558,11218.9,signoff run signoff/saury_ttd_compact.toml --release on the same clone: SIGNOFF PASS 31 passed
r63,2026-12-23,5c23a00,release,74.5,0.0,,,8.9,0,0,72558,11218.9,signoff run signoff/saury_ttd_compact_at_1125.toml --release on the same clone: SIGNOFF PASS 31 passed; .ci/run passed in 676 s in a second fresh clone of 5c23a00
r64,2026-12-23,6d150ad,build,16.4,0.0,,,10.1,2,0,72581,11210.3,releases 1.7 and 2.2: the base and the derivative laid out again from the mended RTL (66024 synthesized cells) in the working build; derivative setup +10.8 ps and hold +10.2 ps in the flow's report; no SLVT cell; final DEFs 4d158587 and 76a52e01 recorded; releases 1.3 and 1.4 equal r28 and r34; see r64_release_2_2.rst
r65,2026-12-23,6d150ad,signoff,20.9,0.0,,,10.0,0,0,72581,11210.3,signoff run signoff/saury_ttd_1250.toml in the working build: 30 passed; record failed on wire length 421043 um against 432093 (2.6%); 72.62 mW
r66,2026-12-23,6d150ad,signoff,87.9,0.0,,,10.0,0,0,72581,11210.3,signoff run signoff/saury_ttd_1250_at_1125.toml in the working build: 30 passed; record failed as r65; 68.25 mW
r67,2026-12-23,6d150ad,signoff,16.9,0.0,,,9.8,0,0,72565,11195.2,signoff run signoff/saury_ttd_compact.toml in the working build: SIGNOFF PASS 31 passed against release 2.0's record; 72.18 mW; IR 0.55%
r68,2026-12-23,6d150ad,signoff,20.9,0.0,,,10.0,0,0,72581,11210.3,signoff run signoff/saury_ttd_1250.toml --record --only bench placement exceptions slack power size constrained routing: the base's 20 recorded figures renewed
r69,2026-12-23,6d150ad,signoff,87.9,0.0,,,10.0,0,0,72581,11210.3,signoff run signoff/saury_ttd_1250_at_1125.toml --record --only as r68
r70,2026-12-23,6d150ad,signoff,,,,,,,,,,signoff run signoff/saury_ttd_lane_tracked.toml --only bench coverage mutants gatesim: fifo_flags fails on release 1.4's RTL (lane_tracked 1111 against 0001) and the checks that need it stop under their tb/pending rows
r71,2026-12-23,4a6ec3b,signoff,16.9,0.0,,,9.8,0,0,72565,11195.2,release run: make signoff THREADS=8 in a fresh clone: MAKE SIGNOFF PASS in 6049 s; SIGNOFF PASS on releases 1.3 1.7 at both rates and 2.2 at both rates; SIGNOFF OPEN on release 1.4 on its five rows; final DEFs equal r28 r34 r64; .ci/run passed in 915 s in a second fresh clone
r72,2026-12-23,6d150ad,acceptance,,,,,,,,,,make acceptance-all in the working build: releases 1.3 1.4 and 2.2 at both rates pass with all five bad copies failing; release 1.7 fails the model check at scan_in[14] at SS (hold +5.48 ps against +5)
r73,2026-12-23,4a6ec3b,release,20.9,0.0,,,10.0,0,0,72581,11210.3,signoff run signoff/saury_ttd_1250.toml --release on the release clone: SIGNOFF PASS 31 passed
r74,2026-12-23,4a6ec3b,release,87.9,0.0,,,10.0,0,0,72581,11210.3,signoff run signoff/saury_ttd_1250_at_1125.toml --release on the release clone: SIGNOFF PASS 31 passed
r75,2026-12-23,4a6ec3b,release,16.9,0.0,,,9.8,0,0,72565,11195.2,signoff run signoff/saury_ttd_compact.toml --release on the release clone: SIGNOFF PASS 31 passed
r76,2026-12-23,4a6ec3b,release,78.1,0.0,,,9.8,0,0,72565,11195.2,signoff run signoff/saury_ttd_compact_at_1125.toml --release on the release clone: SIGNOFF PASS 31 passed; 67.86 mW; IR 0.52%
r77,2026-12-23,d9c630b,build,20.9,0.0,,,10.0,0,0,72581,11210.3,working build on a new machine: the views write each input's capacitance as the driving cell sees it through the port wire; releases 1.3 and 1.4 write their views to build/frozen; the first pass wrote the abstract under a port's name (fixed in d9c630b); final DEFs equal r28 r34 r64; see r77_port_wire_and_withdrawal.rst
r78,2026-12-23,9ae1d4b,acceptance,,,,,,,,,,make acceptance-all in the working build: releases 1.7 and 2.2 at both rates pass with all six bad copies failing; model less flat +2.14/-2.36 ps (1.7) and +2.61/-2.80 ps (2.2) against +5/-10
r79,2026-12-23,d9c630b,signoff,16.9,0.0,,,9.8,0,0,72565,11195.2,release run: make signoff THREADS=8 in a fresh clone: MAKE SIGNOFF PASS in 7102 s; SIGNOFF PASS on releases 1.3 1.7 at both rates and 2.2 at both rates; SIGNOFF OPEN on release 1.4 on its five rows; final DEFs equal r28 r34 r64
r80,2026-12-23,9ae1d4b,acceptance,,,,,,,,,,make acceptance-all in the release clone of r79 brought to 9ae1d4b: ACCEPTANCE ALL PASS in 302 s; reports equal r78's
r81,2026-12-23,4e2e3a4,ci,,,,,,,,,,.ci/run with an empty home in a fresh clone: passed in 1152 s
