run,level,stage,date,commit,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
bank_place1,tfu_bank,3_place,2026-12-24,29596ff+changes,-123.9,-25485,12.2,,,29403,,budgets west 560 / pops 470 / outputs 750 ps; every failing path at a port
bank_place2,tfu_bank,3_place,2026-12-24,29596ff+changes,-4.5,-47.6,12.2,,,28859,,budgets requests 420 / fill 560 / pops 350 / reset 470 / outputs 600 ps
bank_place3,tfu_bank,3_place,2026-12-25,29596ff+changes,-0.6,-0.6,12.3,,,29595,,bret_pop -> head issue clock gates
bank_cts1,tfu_bank,4_cts,2026-12-25,29596ff+changes,-112.8,,,,,,,failed: gates and SRAMs on a macro tree with 33 delay buffers; hold repair stopped at RSZ-0060 after 6549 buffers
bank_place4,tfu_bank,3_place,2026-12-25,3212c5c+changes,0.0,0.0,12.3,,,26612,7313,REF_DEPTH 8; scan chains grouped by clock gate
bank_cts2,tfu_bank,4_cts,2026-12-25,3212c5c+changes,-80.3,-692,,,,,,SRAM clocks detached and hung on register leaves; 3866 hold buffers; hold met with 10 ps margin; bfill_valid -> gate enables
bank_grt1,tfu_bank,5_1_grt,2026-12-25,d4c72b4+changes,-95.5,-1576.6,29.3,0,,32080,7842,fast-corner hold +6.3 ps in the flow report; setup skew 266 ps
bank_place5,tfu_bank,3_place,2026-12-25,a97a9bd+changes,-42.4,-572.7,12.5,,,25527,,port paths restructured without kept nets: bfill_valid folded into the reservation adder
bank_place6,tfu_bank,3_place,2026-12-25,a97a9bd+changes,-4.9,-4.9,12.2,,,25492,7154,thermometer counts and kept issue nets; worst bevt_merge output
bank_cts3,tfu_bank,4_cts,2026-12-25,9bb6258+changes,0.0,0.0,15.7,,,28475,7351,same tree settings; 719 hold buffers; setup skew 241 ps
bank_grt2,tfu_bank,5_1_grt,2026-12-25,9bb6258+changes,-23.3,-403.5,22.1,0,,28981,7531,breq_tag fanout; fast-corner hold -3.2 ps at an SRAM data pin (flow report +9.75 ps)
bank_route1,tfu_bank,5_2_route,2026-12-25,9bb6258+changes,,,,,,,,stopped in the first repair pass: 7075 violations after the first pass and 10691 at 10% of the next; no routed database
bank_grt_trial,tfu_bank,5_1_grt,2026-12-25,e826f52+changes,-5.8,-8.5,2.2,0,,30075,7585,flow SDC fanout limit 16 in build/bank_close/trial; breq_tag +16.5 ps; worst tag loop -> clock gate; fast hold -7.9 ps
bank_grt3,tfu_bank,5_1_grt,2026-12-25,dba0847+changes,-5.8,-8.5,2.2,0,,30075,7585,fanout limit in the bank folder; same figures as the trial; outline 174.96 x 87.48 um; fast hold -7.9 ps
top_synth1,tfu_top,1_synth,2026-12-25,29596ff+changes,,,,,,26913,,first full synthesis: 68% over the planned 16000 cells; release buffer 18 x 258 flops is 4644 of 8187 flops
top_place1,tfu_top,3_place,2026-12-25,29596ff+changes,-113.4,-1811,12.1,,,29058,,east stamp FIFO placed in the west strip; east fence added and north/south strips cut to 30 rows
top_place2,tfu_top,3_place,2026-12-25,3212c5c+changes,-358.6,-41237,12.4,,,29595,,fence: GPL-0307 until MAX_PLACE_STEP_COEF 1.03; fence released before legalisation; east RTL changed under the run
top_place3,tfu_top,3_place,2026-12-25,9bb6258+changes,,,,,,,,failed: GPL-0305 with a second fence for the fill arbiter (region free area below zero)
top_place4,tfu_top,3_place,2026-12-25,a97a9bd+changes,-18.1,-231,12.3,,,29193,4639,east fence over the middle 60% of the strip
top_place5,tfu_top,3_place,2026-12-25,0af7c01,-37.3,-663.1,12.3,,,31670,5040,front east and fill changes; rate-cache read into S2 leads
top_cts1,tfu_top,4_cts,2026-12-25,0af7c01,,,,,,,,stopped: SRAM clocks hung on gated leaves; repair chased 7842 scan enables at -932 ps (hclk budget of scan_en under the crossing bound)
top_cts2,tfu_top,4_cts,2026-12-25,0af7c01,-412.9,,,,,,,failed: RSZ-0060 after 7979 hold buffers; reset input delay counted the tree latency inside its bound
top_cts3,tfu_top,4_cts,2026-12-25,0af7c01,-72.6,,,,,,,failed: RSZ-0060 after 7983 hold buffers; delay_buffer_derate 0.5 and 0.45 left the 123 delay buffers unchanged
top_cts6,tfu_top,4_cts,2026-12-25,0af7c01,-98.1,,,,,,,failed: RSZ-0060 after 7965 hold buffers with three buffers ahead of each bank clock pin (flow figure)
top_cts7,tfu_top,4_cts,2026-12-25,0af7c01,-109.7,-10668.7,16.0,,,44603,6185,buffer allowance 40%: 9661 hold buffers; fast-corner hold -15.4 ps on bank views of 03:25; register skew 277 ps
top_grt1,tfu_top,5_1_grt,2026-12-25,0af7c01,,,,94965,,44603,6185,stopped in extra iteration 9 of 30: overflow at iteration 5 (report capped at 20000 cells) over the banks' east edges and in the east strip; bret_data leads
bank_grt4,tfu_bank,5_1_grt,2026-12-25,106b55f,2.6,0.0,0.1,0,,29580,,outline 169.56 x 84.78 um (52% of the current netlist); worst slack +2.6 ps slow; hold +21.6 ps slow and +0.1 ps fast; SLVT 6.2%
top_place6,tfu_top,3_place,2026-12-25,0998668,-71.4,-1318.0,12.6,,,31138,,bank abstract and views of bank_grt4 (169.56 x 84.78 um); rate-cache rd_out -> s2_offset leads; 27363 cells at synthesis; SLVT 11.8%
bank_route2,tfu_bank,5_2_route,2026-12-25,a66887f,,,,,9411,,,"first pass of detailed route: 9411 violations (M2 eolKeepOut 2916, recheck 1555, shorts 934); stopped in its repair passes; no routed database"
top_place7,tfu_top,3_place,2026-12-25,3157c09,-4.4,-6.5,12.4,,,30302,,S1 pick by rate code without an adder; east strip 50 um; desc rd_out -> s2_offset leads; 28152 cells at synthesis; SLVT 12.5%
bank_route3,tfu_bank,5_2_route,2026-12-25,f69083e+changes,,,,,0,,,"detailed route at 8 threads: 9411 violations after pass 0, 1220 after pass 1, 0 at the end; 29 min"
bank_final3,tfu_bank,6_final,2026-12-25,f69083e+changes,1.5,0.0,-2.2,,0,,,flow report with the final extraction; fast-corner hold -2.2 ps at five input-port paths (flow report only)
signoff_bank1,tfu_bank,signoff,2026-12-25,f69083e+changes,1.5,,2.3,,0,29580,4382,"SIGNOFF FAIL: structure (test_mode unread), electrical (scan_out[0:2] unbuffered), clocks (port skew 48.9 ps of 46.85), record; 24 passed"
bank_eco3,tfu_bank,eco,2026-12-25,dc2d25a+changes,,,,,0,,,post-route ECO: buffers on scan_out[0:2]; bevt_hit and bevt_merge clocks to a leaf at 340.7 ps; net of tag_store.tag[0][701]/D routed again after DRT-1231 in two earlier attempts; 0 router violations
signoff_bank2,tfu_bank,signoff,2026-12-25,dc2d25a+changes,2.0,,3.3,,0,29580,4382,SIGNOFF FAIL on record only (no row in runs/signoff.csv); 27 passed
top_grt2,tfu_top,5_1_grt,2026-12-25,3157c09+changes,,,,54388,,,,stopped in extra iteration 8: vertical overflow in the east strip beside banks 0 and 3 where the placer packed the east unit into two clusters; horizontal overflow over the east 25% of banks 0 and 3
top_place8,tfu_top,3_place,2026-12-25,dc2d25a,-112.3,-483.2,12.6,,,30906,,east region 80% at density 0.48 (registers only): unit in two clusters at the region's ends; east_taken -> front count compares lead
top_place9,tfu_top,3_place,2026-12-25,dc2d25a+changes,-571.4,-197556.2,12.4,,,30247,,east region 80% at density 0.48 with the unit's gates by fanout: unit compact in the middle but its scheduler at the south end; released_q -> next_data -571 ps; west strip spread at 0.48
top_place10,tfu_top,3_place,2026-12-25,dc2d25a+changes,-8.8,-39.1,12.3,,,29769,,east region 60% at density 0.58 with the unit's gates by fanout: unit compact in the middle of the east strip; desc rd_out -> s2_mip leads
top_cts8,tfu_top,4_cts,2026-12-25,3157c09+changes,,,,,,,,stopped in setup repair at -112 ps: 53 clock gates on the macro tree with the banks; pre-repair WNS -469 ps at a gate enable
top_cts9,tfu_top,4_cts,2026-12-25,3157c09+changes,-31.8,-520.1,-28.8,,,,,banks off the builder's tree on their own chains; 137 hold buffers; fast hold -28.8 ps at l2_fill_data -> bfill_data; SRAM clocks 614 to 733 ps
signoff_bank3,tfu_bank,signoff,2026-12-25,dc2d25a+changes,2.0,,3.3,,0,29580,4382,SIGNOFF PASS with --record: 27 passed; runs/signoff.csv written
top_cts10,tfu_top,4_cts,2026-12-25,dc2d25a+changes,-12.5,,4.9,,,,,flow figures after repair on top_place10: register tree chain cut by 2 buffers (ungated 616.3 to 571.5 ps; gated 576.2 ps); banks behind 3 to 4 stages; 9 hold buffers; SRAM clocks at 620 to 722 ps against a register mean of 575.6 ps
top_grt3,tfu_top,5_1_grt,2026-12-25,dc2d25a+changes,-64.3,-887.2,-13.4,0,,,,overflow 0 after 7 extra iterations (1212 at the fifth); flow repair figures; tfu_top-timing re-routes globally and reads -110.1 ps (req_valid -> u_front.in_flight; desc rd_out -> s2_offset -107.2)
top_route1,tfu_top,5_2_route,2026-12-25,dc2d25a+changes,,,,,0,,,"detailed route at 8 threads from top_grt3: 15125 violations after pass 0, 2996 after pass 1, 0 at the end; 100 min"
top_final1,tfu_top,6_final,2026-12-25,dc2d25a+changes,,,,,0,,,"final database, extraction and GDS with the bank's ECO layout merged"
signoff_top_base,tfu_top,signoff,2026-12-25,f76ad8c+changes,-378.4,,-77.6,,0,35735,5634,"SIGNOFF FAIL: slack, clocks (port skew 123.8 ps), electrical, structure (13 unread inputs), crossings (312 unlisted), record; 24 passed incl. routing drc lvs ir (2.02%) levels; pre-ECO database"
signoff_top_sc,tfu_top,signoff,2026-12-25,f76ad8c+changes,,,,,,,,"--only structure,crossings with the unread inputs and FIFO crossings listed: both pass"
flat_base,flat,6_final,2026-12-25,f76ad8c+changes,-378.4,-37313.0,-77.6,,,,,make flat-timing on the sign-off netlists and SPEF of signoff_bank3 and signoff_top_base: func SS setup -378.4 hold -57.2; func FF hold -77.6; bank-internal setup +10.0 (SS) hold +3.3 (FF); core_clk arrival spread 265.4 ps
stacked_ir_base,flat,ir,2026-12-25,f76ad8c+changes,,,,,,,,make stacked-ir: worst 2.47% (u_bank0 VDD: 13.49 mV top at pins + 3.78 mV bank); all 8 rails pass 3%
top_eco1,tfu_top,eco,2026-12-25,456a19a,,,,,365,,,"post-route ECO on top_final1: no unbuffered output port; desc SRAM clock 643.6 -> 475.9 ps, rate SRAM 577.0 -> 502.1 ps; router 456 and 365 violations after two passes, then DRT-1231 on u_cmd_fifo.mem[0][1]/SI (untouched); no ECO database"
top_eco_clock1,tfu_top,eco,2026-12-25,5e0b486+changes,,,,,,,,post-route ECO on top_final1: 21 clock groups moved to the registers' median (517.6 ps) and 10 unloaded delay buffers removed; repair_design 34 buffers and 84 resizes; router 3777 and 724 violations after two passes then DRT-1231 on u_cmd_fifo.mem[1][1]/SI (untouched)
top_eco_clock2,tfu_top,eco,2026-12-25,5e0b486+changes,,,,,,,,as top_eco_clock1 with the data and scan nets of the 172 u_cmd_fifo.mem flops routed again: 3868 and 738 violations after two passes then DRT-1231 on u_east.buffer_data[1][639]/SI (untouched); no ECO database
top_eco2,tfu_top,eco,2026-12-25,acc0233,,,,,,,,"as top_eco_clock2 with repair_timing (setup: 307 resizes, flow WNS +5.1 ps at 5 ps margin; hold: 48 buffers) and every net marked for routing again before the incremental global route: GRT-0232 (congestion too high) there; no ECO database"
top_eco3,tfu_top,eco,2026-12-25,acc0233+changes,,,,,0,,,"as top_eco2 with the untouched nets' wires removed after the incremental global route: full detailed route at 10 threads, 15309 violations after pass 0 and 0 after 17 passes (85 min); then check_placement failed (DPL-0033) on cells that repair had resized in place and that overlapped neighbours; no database written"
top_eco4,tfu_top,eco,2026-12-25,74b6e45,,,,,2202,,,"as top_eco3 with every resized cell legalised with one site of padding (451 cells moved, 1673.8 um in all): full detailed route at 12 threads, 18217 violations after pass 0, 2374 after pass 3 and 2202 after pass 5 (100 min); stopped as not converging"
ci_688a5ef,ci,ci,2026-12-25,688a5ef,,,,,,,,".ci/run from a fresh clone with an empty HOME: checks 60 passed, 0 failed, about 18 min"
top_eco5,tfu_top,eco,2026-12-25,936329a,,,,,0,,,"as top_eco4 with only the 93 cells that repair made wider legalised, without padding (176 cells moved, 960.8 um in all): full detailed route at 12 threads, 15364 violations after pass 0, 0 after 17 passes (68 min); final, extraction and GDS"
revb_bench1,tfu_top,bench,2026-12-25,936329a+changes,,,,,,,,make revb-test-function: design 14/14 and bench 16/16 pass on the patched RTL (12 runs); the patched bench fails on revision A RTL (CTRL read-back and MERGES counts)
revb_synth1,tfu_top,1_synth,2026-12-25,936329a+changes,,,,,,28108,,"make revb-synth: 7358 flops (+2), 59 clock gates; revision A 28152 cells"
revb_eco_draft1,tfu_top,revb,2026-12-25,936329a+changes,,,-13.1,,0,,,"make revb-eco-draft on base/6_final.odb: 2 flops and 21 gates added, 6 rate registers renamed; every net routed again, 0 violations after 21 passes (169 min, 4 threads); frozen 11/11 (29 added, 0 moved); own extraction: hold -2.6 ps SS and -13.1 ps FF at s2_rate_narrow"
signoff_top_eco_timing,tfu_top,signoff,2026-12-25,936329a,-287.7,-32400,-4.5,,,35808,5641,"--only slack,clocks,electrical on the top_eco5 database: slack (hold -4.5 ps FF, 5 endpoints), port skew 79.2 ps (8 of 710), electrical (105 slew, 14 capacitance) open; clock slew passes"
signoff_top_reva,tfu_top,signoff,2026-12-25,936329a,-287.7,-32400,-4.5,,0,35808,5641,"whole run with --record on the top_eco5 database: SIGNOFF FAIL; open: slack, clocks (port skew 79.2 ps), electrical; record failed only on its now empty pending row; 26 passed incl. routing drc lvs ir (2.01%) power (126.7 mW) gatesim equiv rtl structure crossings levels"
flat_eco,flat,6_final,2026-12-25,936329a,-287.7,-39930.3,-4.5,,,,,"make flat-timing func slow and fast on signoff_bank3 and signoff_top_reva: SS setup -287.7 hold +0.9; FF hold -4.5 setup +152.0; core_clk spread 183.5 ps SS (433.2 to 616.7), 128.1 ps FF"
stacked_ir_eco,flat,ir,2026-12-25,936329a,,,,,,,,make stacked-ir on signoff_top_reva: worst 2.467% (u_bank0 VDD: top 13.486 mV + bank 3.781 mV); all 8 rails pass 3%
ci_898379d,ci,ci,2026-12-25,898379d,,,,,,,,".ci/run from a fresh clone with an empty HOME: checks 60 passed, 0 failed, about 18 min"
top_eco2_trial1,tfu_top,eco2 (dry),2026-12-25,7db4f47+changes,,,,,,,,"make tfu_top-eco2-dry on top_eco5's database: the first round's repairs ran too (their switches shared names with this round's), so the trial was stopped; first round's code left unchanged, this round's switches renamed ECO2_*"
top_eco2_trial2,tfu_top,eco2 (dry),2026-12-25,7db4f47+changes,,,,,,,,stopped in repair_design with EST-0104 (inconsistent parasitics state): the delay-cell swap ran after the parasitics were estimated; the swap now comes first
top_eco2_trial3a,tfu_top,eco2 (dry),2026-12-25,7db4f47+changes,5.0,0.0,5.0,,,,,"setup repair with -skip_buffer_removal: before repairs -139.0 / hold -42.4 (port register moves); repair_design left 23 slew pins (long routed nets); setup -117.0 -> +5.0 (282 resized), hold -72.1 -> +5.0 (138 hold buffers); 219 new or grown cells"
top_eco2_trial3b,tfu_top,eco2 (dry),2026-12-25,7db4f47+changes,,,,,,,,setup repair with buffer removal: stopped with GRT-0703 (no segment connects to the pin position) in the incremental global route; buffer removal stays off
top_eco2_trial4,tfu_top,eco2 (dry),2026-12-25,7db4f47+changes,0.4,,-21.5,,,,,long-net pass after hold repair: 19 drivers made stronger and 1 buffer added; the buffer and a stronger trunk buffer on core_clk (wire10045) moved clock arrivals and hold fell to -21.5 ps; 7 slew pins left; the pass now runs before timing repair and only resizes clock drivers
revb_eco1,tfu_top,revb,2026-12-25,3ae8eba,,,,,0,,,"make revb-eco on eco/6_final.odb (top_eco5, the database of signoff_top_reva): 24 new cells (2 flops, 21 gates, 1 delay cell ahead of s2_rate_narrow), 6 rate registers renamed, 132 fill cells cleared; every net routed again, 0 violations (60 min, 6 threads); finish, extraction and GDS"
signoff_top_revb1,tfu_top,signoff,2026-12-25,3ae8eba,-386.5,-134500,-4.8,,0,,5644,"whole run on revb_eco1: SIGNOFF FAIL, 27 passed (equiv 6/6, frozen 11/11, eco_cells_added_or_moved 30 of 300, gatesim, bench, drc, lvs, ir); failed: slack (setup -386.5 ps at u_resp_fifo.mem from u_regs.command_word[8], whose QN now drives 30.5 fF to the new address decoders; 991 endpoints), clocks (port skew 79.3 ps, as revision A), electrical (151 slew, 14 capacitance), record (no revb row yet)"
top_eco2,tfu_top,eco2,2026-12-25,3ae8eba,5.0,,5.1,,0,,,"make -f flow/tfu_top.mk tfu_top-eco2 on top_eco5's database: 26 delay-cell wire buffers made BUFx4f, 8 port registers moved to clock nets near 510 ps, 158 cells added and 323 resized (24 long-net drivers), own timing before routing +5.0 / +5.1 ps; every net routed again, 0 violations after 11 passes (69 min, 8 threads); final, extraction and GDS"
signoff_top_reva2,tfu_top,signoff,2026-12-25,3ae8eba,-68.9,-367,-30.1,,0,,5663,"whole run with --record on the top_eco2 database: SIGNOFF OPEN, 26 passed (drc lvs routing ir 1.99% power 126.9 mW gatesim equiv rtl crossings); open: slack (setup -68.9 ps, 33 endpoints; hold -30.1 ps FF at the 5 moved east port registers from their input ports), clocks (clock slew 76.8 ps at east_taken/CLK, TT; port skew passes), electrical (15 slew pins; capacitance passes)"
flat_eco2,flat,6_final,2026-12-25,3ae8eba,-72.5,-1015.9,-4.2,,,,,"make flat-timing func and shift, slow and fast, on signoff_bank3 and signoff_top_reva2: func SS setup -72.5 (top to u_bank0 fill data, 28 endpoints; top to top -68.9) hold +24.0; func FF hold -4.2 (1 port endpoint) setup +160.6; shift SS setup +646.8; core_clk spread 181.9 ps SS, 127.3 ps FF"
stacked_ir_eco2,flat,ir,2026-12-25,3ae8eba,,,,,,,,make stacked-ir on signoff_top_reva2: worst 2.467% (u_bank0 VDD: top 13.486 mV + bank 3.781 mV); all 8 rails pass 3%
vt_eco2,tfu_top,6_final,2026-12-25,3ae8eba+changes,,,,,,35966,,"flow/scripts/vt_share.tcl on eco2/6_final.odb, taps, fill and decap left out: SLVT 6327 of 35966 cells (17.6%); bank eco/6_final: 1833 of 29583 (6.2%)"
ci_fd6ee37,ci,test,2026-12-25,fd6ee37,,,,,,,,"fresh clone, empty HOME, .ci/run: checks 60 passed, 0 failed, about 27 min while revision B's ECO ran beside it"
revb_eco2,tfu_top,revb,2026-12-25,422aa9b,,,,,0,,,"make revb-eco on eco2/6_final.odb (top_eco2), decoders beside the command word's flops: 24 new cells, 6 rate registers renamed, 165 fill cells cleared; every net routed again, 0 violations after 11 passes (76 min, 8 threads); finish, extraction and GDS"
signoff_top_revb2,tfu_top,signoff,2026-12-25,422aa9b,-71.5,-845,-33.2,,0,,5666,"whole run with --record on revb_eco2: SIGNOFF FAIL, 27 passed (equiv 6/6, frozen 11/11, eco_cells_added_or_moved 30 of 300, bench, gatesim, coverage, mutants, drc, lvs, ir, routing); failed: slack (setup -71.5 ps at u_resp_fifo.mem[3][1] through the ECO's read-back AO31x2, 81 ps; 47 endpoints; hold -33.2 ps at the 5 moved east port registers), clocks (clock slew 79.7 ps at east_taken/CLK), electrical (29 slew pins)"
scan_revb2,tfu_top,6_final,2026-12-25,422aa9b,,,,,,,,"make scan-flush-top on revb/6_final.odb: 4 chains (7243, 7241, 7245, 248 flops), 7358 scan flops, 0 failed checks; make xprop-top on build/revb: 0 failed checks"
revb_eco3,tfu_top,revb,2026-12-25,60a3889,,,,,0,,,"make revb-eco on eco2/6_final.odb with the read-back AND3 off the read path and an OR2x2 at the read bit: 25 new cells, 6 rate registers renamed, 165 fill cells cleared; every net routed again, 0 violations after 9 passes (44 min, 12 threads); finish, extraction and GDS"
signoff_top_revb3,tfu_top,signoff,2026-12-25,60a3889,-68.9,-829.8,-31.6,,0,,5666,"whole run with --record on revb_eco3: SIGNOFF FAIL, 27 passed (equiv 6/6, frozen 11/11, eco_cells_added_or_moved 31 of 300, bench, gatesim, coverage, mutants, drc, lvs, ir, routing); failed: slack (setup -68.9 ps at u_resp_fifo.mem[3][1], the OR2x2 takes 77 ps; 50 endpoints; hold -31.6 ps at the 5 moved east port registers), clocks (clock slew 76.6 ps at east_taken/CLK), electrical (26 slew pins)"
ci_60a3889,ci,test,2026-12-25,60a3889,,,,,,,,"fresh clone, empty HOME, .ci/run: checks 60 passed, 0 failed, about 22 min"
scan_revb3,tfu_top,6_final,2026-12-25,60a3889,,,,,,,,"make scan-flush-top on revb/6_final.odb of revb_eco3: 4 chains (7243, 7241, 7245, 248 flops), 7358 scan flops, 0 failed checks"
vt_try,tfu_top,6_final,2026-12-26,92778a9,-68.9,-367.2,-30.1,,,,,"flow/scripts/vt_swap.tcl sessions on eco2/6_final.odb with its extraction, one corner each: SS setup swaps 34 cells, -68.9 -> +3.7 ps at a 3 ps margin; FF hold -30.1 ps at the 5 tex_stall endpoints as sign-off, +11.8 ps at east_taken with the SDC read before the extraction (reference register 337 ps against sign-off's 295 ps)"
top_vt_eco2,tfu_top,vt,2026-12-26,92778a9,6.1,0.0,-30.1,,,35966,,"make -f flow/tfu_top.mk vt/6_final.gds TOP_VT_START=eco2: 34 threshold-voltage swaps (13 of them HB4xp67 on setup paths), none kept back for hold at FF; finish and GDS; SLVT 17.6%; 4.6 min"
signoff_top_vt0,tfu_top,signoff,2026-12-26,92778a9,6.1,,-30.1,,0,,5663,"signoff run -D stage=vt on top_vt_eco2, not recorded: SIGNOFF FAIL, 26 passed (drc, lvs, equiv, gatesim, ir); open: slack (hold -30.1 ps FF at the 5 tex_stall endpoints, TT -15.8 ps), clocks (76.8 ps at east_taken/CLK), electrical (15 slew pins); record fails as the run was not recorded; setup +6.05 ps SS"
top_eco3_trial1,tfu_top,eco3,2026-12-26,92778a9,,,,,,,,"third round with the clock move, the tex_stall delay chain and stronger drivers only; stopped in the first detailed-route pass to add the nets across the banks"
top_eco3_trial2,tfu_top,eco3,2026-12-26,92778a9,,,,,,,,"third round with new buffers on 8 nets across the banks and signal layers M6-M7 for new nets: the range stayed in force for the detailed route, DRT-0255 181 times, 38 GB, killed by the kernel's out-of-memory handler; the range is now set back after the incremental global route"
top_eco3,tfu_top,eco3,2026-12-26,70c233e,-22.0,-220.8,0.2,,0,,,"make -f flow/tfu_top.mk tfu_top-eco3 on eco2/6_final.odb: east_taken to clknet_leaf_65_core_clk_regs, HB4xp67 and HB1xp67 after the tex_stall buffer, 8 nets across the banks with a new BUFx16f and routes on M6-M7; 10 cells added, no timing repair; every net routed again, 0 violations after 8 passes (64.5 min, 12 threads); finish and GDS; slacks from the threshold-voltage stage's first sessions (SS setup, FF hold)"
top_vt,tfu_top,vt,2026-12-26,70c233e,5.3,0.0,2.1,,,35976,,"make -f flow/tfu_top.mk tfu_top-vt-stage on eco3: 25 swaps to faster twins, 3 hold buffers to slower twins; settled in the second pass; SLVT 17.6% (6,334 of 35,976); 5.9 min"
signoff_top_reva3,tfu_top,signoff,2026-12-26,70c233e,5.3,0.0,2.1,,0,,5666,"whole run with --record on top_vt: SIGNOFF FAIL, 26 passed (drc, lvs, equiv, gatesim, ir 1.99%, power 126.9 mW); open: electrical (slew over 0.32 ns at 8 pins, worst place8840/A 0.346 ns, nets across the banks); slack and clocks fail only on their stale pending rows; port skew 33.4 ps; 26.5 min"
scan_vt,tfu_top,vt,2026-12-26,70c233e,,,,,,,,"make scan-flush-top on vt/6_final.odb: 5 chains (7241, 7241, 7241, 7245, 248 flops), 7356 scan flops, 0 failed checks"
revb_eco4_stopped,tfu_top,revb,2026-12-26,70c233e,,,,,,,,"make revb/6_final.gds on vt/6_final.odb with the read-back OR folded into a NAND3: stopped in the second detailed-route pass, to give the cores to the fourth round of revision A, on which revision B is then laid out"
flat_vt,flat,6_final,2026-12-26,994ace7,-88.2,-741.0,3.3,,,,,"make flat-timing func and shift, slow and fast, on signoff_bank3 and signoff_top_reva3: func SS setup -88.2 (top to u_bank0 fill data, 29 endpoints, and u_bank1, 2; place9211 BUFx6f drives one fill bit into all four banks, 690 ps of wire to u_bank0; port to top -12.4, 2 endpoints; top to top +5.3) hold +24.4; func FF hold +3.3 (inside u_bank0) setup +147.6; shift SS setup +647.2, FF hold +3.3; core_clk arrival 433.6 to 616.4 ps at SS"
stacked_ir_vt,flat,ir,2026-12-26,994ace7,,,,,,,,make stacked-ir on signoff_top_reva3: worst 2.467% (u_bank0 VDD: top 13.486 mV + bank 3.781 mV); all 8 rails pass 3%
ci_994ace7,ci,test,2026-12-26,994ace7,,,,,,,,"fresh clone, empty HOME, .ci/run: checks 60 passed, 0 failed, 17 min (a top ECO round ran beside it)"
top_eco4,tfu_top,eco4,2026-12-26,82840b1,-25.1,-63.5,-28.8,,0,,,"make -f flow/tfu_top.mk tfu_top-eco4 on vt/6_final.odb: triple-spacing rule on the 5 nets of sign-off's 8 slew pins (net10039 of the clock among them), 2 drivers to faster twins; every net routed again, 115 violations for three passes, 0 after 12 (75.8 min, 12 threads); slacks from the next stage's first sessions"
top_vt4,tfu_top,vt4,2026-12-26,82840b1,5.3,0.0,-28.8,,,35976,,"make -f flow/tfu_top.mk vt4/6_final.gds TOP_VT_START=eco4 TOP_VT_VARIANT=vt4: 12 swaps, setup +5.3 ps; FF hold -28.8 ps at u_fill.miss_addr[56]/SI (launch clock through net10039, 143 ps before capture, only RVT hold cells on the path, nothing to slow); own SS session: the 8 pins pass, place9168/Y 329 ps; not adopted, no sign-off run"
revb_eco5,tfu_top,revb,2026-12-26,58a8c38,-16.7,-46.9,0.4,,0,,,"make revb/6_final.gds on vt/6_final.odb with the read-back folded into the read mux (_34142_ NAND2 replaced by NAND3 eco_ctrl_read): 25 new cells; every net routed again, 0 violations (81.5 min, 12 threads, a top round beside it); finish and GDS; slacks from the next stage's first sessions"
revb_vt,tfu_top,revb_vt,2026-12-26,58a8c38,5.5,0.0,2.0,,,36000,,"threshold-voltage stage revb -> revb_vt: 15 faster and 4 slower swaps; SLVT 17.6% (6,334 of 36,000); 6.0 min"
signoff_top_revb4,tfu_top,signoff,2026-12-26,58a8c38,5.5,0.0,2.0,,0,,5669,"whole run with --record on revb_vt: SIGNOFF FAIL, 28 passed (equiv, slack, clocks, drc, lvs, gatesim, eco_cells_added_or_moved 31 of 300); failed: frozen (_34142_ removed, not listed), electrical (17 slew pins at SS, worst eco_ctrl_write/C and eco_ctrl_value_n/B 0.414 ns behind the AND5x1 decoders, revision A's 8 pins among them)"
signoff_revb_frozen,tfu_top,signoff,2026-12-26,58a8c38,,,,,,,,signoff run --only frozen on revb_vt with _34142_ listed under [frozen] except: 11 of 11 pass
scan_revb_vt,tfu_top,revb_vt,2026-12-26,58a8c38,,,,,,,,"make scan-flush-top on revb_vt/6_final.odb: 5 chains (7241, 7243, 7241, 7245, 248 flops), 0 failed checks"
ci_f8b38f8,ci,test,2026-12-26,f8b38f8,,,,,,,,"fresh clone, empty HOME, .ci/run: checks 60 passed, 0 failed, 15.6 min"
top_eco5_dry,tfu_top,eco5,2026-12-26,7384707,,,,,,,,"make tfu_top-eco5-dry (ECO5_DRY_RUN) on vt/6_final.odb, first chain placement (every buffer 4 um west of its pin): 5 nets spaced, 4 delay cells, 273 nets with a bank pin over 320 ps, 743 chain buffers, 747 cells added; legalised with max displacement 6.6 um; wires estimated from placement"
top_eco5_trial1,tfu_top,eco5,2026-12-26,7384707,,,,,,,,"tfu_top-eco5 with the first chain placement: stopped after 28 min in the incremental global route (maze routing; GRT-0273 dropped the spacing rule of u_regs.command_wdata[27] to relieve congestion)"
top_eco5_trial2,tfu_top,eco5,2026-12-26,7384707,,,,,,,,"tfu_top-eco5 with each bank's buffers in six columns 1.8 um apart from 4 um west of the pins (max displacement 10.1 um): stopped after 14 min in the incremental global route"
grtest_eco5,tfu_top,eco5,2026-12-26,7384707,,,,73,,,,"the global-route probe (the logic committed as flow/scripts/grt_probe.tcl, with one of the four delay cells) with the trial2 edits on vt/6_final.odb: global route of the 744 new nets over the routed design; overflow 73 after 50 extra iterations, every overflow beside u_bank1 (x 34 to 52 um, y 112 to 145 um), where the descriptor SRAM leaves a 15 um band"
grtest_eco5b,tfu_top,eco5,2026-12-26,7384707,,,,0,,,,"the same probe, with one spaced net and one delay cell, and the buffers 14 to 23 um west of their pins and none in the band y 110 to 170 um: 619 chain buffers (124 pins of u_bank1 left on their chain's net), 620 new nets routed with 0 overflow after 28 extra iterations, 121 s; max displacement 25.5 um"
top_eco5_trial3,tfu_top,eco5,2026-12-26,e2e9859,,,,,,,,"tfu_top-eco5 with the chain placement of run grtest_eco5b (619 buffers, 623 cells added): stopped after 23 min in the incremental global route, which had again dropped the spacing rule of u_regs.command_wdata[27] (GRT-0273); the probe's global route over detailed wires had passed in 2 min, the incremental one reroutes the changed fill nets over the other nets' guides"
slew_test1,tfu_top,vt4,2026-12-26,e2e9859,,,,,,,,"flow/scripts/slew_swap.tcl at SS on vt4/6_final.odb with the SS extraction of run signoff_top_reva4, limit 320 ps: 1 standard-cell pin over (place9168/Y 329.1 ps); place9168 BUFx2 LVT -> SLVT; 0 over after it"
slew_test0,tfu_top,vt4,2026-12-26,e2e9859,,,,,,,,"as slew_test1 with SLEW_SWAP_ROUNDS=0: stopped with FLW-0987, place9168/Y still over the limit (the check seen failing)"
top_eco5b,tfu_top,eco5b,2026-12-26,28170f4,,,,,0,,,"make tfu_top-eco5b on vt/6_final.odb: triple spacing on the 5 nets of sign-off's 8 slew pins (2 drivers to faster twins), an HB4xp67 RVT ahead of u_fill.miss_addr[56], [55], [39] and bmiss_pop[0] SI; 4 cells added, 2 resized; every net routed again in detail, 0 violations after 17 passes (76.2 min at 8 threads, 18.0 GB peak); finish and GDS; 82.4 min in all"
top_vt5b,tfu_top,vt5b,2026-12-26,28170f4,5.1,0.0,2.9,,,35980,,"threshold-voltage stage eco5b -> vt5b: SS setup -25.3 ps before, +5.1 ps after 10 swaps (9 HB4xp67 hold cells RVT to LVT on paths into u_fill, one XNOR2); FF hold +2.9 ps, no cell slowed; SLVT 17.6% (6,334 of 35,980)"
top_slew5b,tfu_top,vt5b_slew,2026-12-26,28170f4,,,,,,35980,,"make tfu_top-slew-stage (vt5b -> vt5b_slew) with the flow's extraction: 13 standard-cell pins over 310 ps at SS (worst place8956/Y 326.8 ps; 11 are BUFx2 and BUFx3 driving bfill_data and breq_slot_texel into the banks), 13 drivers to faster twins, 0 over after; SLVT 17.6% (6,344 of 35,980); finish and GDS"
ci_28170f4,ci,test,2026-12-26,28170f4,,,,,,,,"fresh clone, empty HOME, .ci/run: checks 60 passed, 0 failed, 14.2 min"
scan_vt5b_slew,tfu_top,vt5b_slew,2026-12-26,28170f4,,,,,,,,"make scan-flush-top on vt5b_slew/6_final.odb with the bank ECO netlist: 5 chains (7241, 7241, 7241, 7245, 248 flops), 7356 scan flops, 0 failed checks"
signoff_top_reva5_stopped,tfu_top,signoff,2026-12-26,28170f4,,,,,,,,"signoff run on vt5b_slew, stopped after 2 min: electrical failed only because nothing matched its pending row (slew passes); the row was removed and the run started again"
signoff_top_reva5,tfu_top,signoff,2026-12-26,28170f4,5.1,0.0,2.9,,0,,5666,"whole run with --record on vt5b_slew: SIGNOFF PASS, 29 passed; setup +5.1 ps (func SS), hold +2.9 ps (func FF), slew worst place8157/A 0.310 ns (limit 0.32), clock slew 45.9 ps (TT, limit 60), port skew 32.6 ps (SS, limit 46.85), IR 1.997% (14.0 mV), power 126.8 mW, DRC, LVS, routing, equivalence and the function checks pass; 26.1 min"
flat_vt5b,flat,6_final,2026-12-26,4c0b895,-91.8,-772.6,3.3,,,,,"make flat-timing func and shift, slow and fast, on signoff_bank3 and signoff_top_reva5: func SS setup -91.8 (top to u_bank0 fill data, 28 endpoints, and u_bank1, 2; place9211 to the first cell inside u_bank0 695 ps, 1.4 ns slew at the pin; port to top -7.2, 1 endpoint; top to top +5.1) hold +24.4; func FF hold +3.3 (inside the banks) setup +143.3; shift SS setup +646.7, FF hold +3.3; core_clk arrival 414.2 to 615.7 ps at SS"
stacked_ir_vt5b,flat,ir,2026-12-26,4c0b895,,,,,,,,make stacked-ir on signoff_top_reva5 and vt5b_slew: worst 2.467% (u_bank0 VDD: top 13.486 mV + bank 3.781 mV); all 8 rails pass 3%
revb_eco6,tfu_top,revb,2026-12-26,5967ba5,,,,,0,,,"make revb/6_final.gds on vt5b_slew/6_final.odb with AND5x2 decoders plus a BUFx4f each, a BUFx4f on command_write's branch to CTRL[0] and the byte inverters beside the rate gates: 28 new cells; every net routed again, 0 violations after 15 passes (70.0 min, 12 threads, 19.8 GB peak, a sign-off run beside it); finish and GDS"
revb_vt6,tfu_top,revb_vt,2026-12-26,5967ba5,5.3,0.0,2.4,,,36007,,"threshold-voltage stage revb -> revb_vt: SS setup -28.5 ps before, +5.3 ps after 16 faster swaps; FF hold +0.9 ps, 4 cells slowed, +2.4 ps; 20 swaps held; SLVT 17.6% (6,341 of 36,007)"
revb_slew_first,tfu_top,revb_slew,2026-12-26,5967ba5,,,,,,,,"slew stage revb_vt -> revb_slew: 12 standard-cell pins over 310 ps, 8 swaps, 6 pins left on the QN net of u_front.s1_byte[0] (343 and 314 ps), whose flop was already SLVT; stopped with FLW-0987"
revb_slew,tfu_top,revb_slew,2026-12-26,5967ba5,,,,,,,,"the same stage with TOP_SLEW_KEEP_GOING=1: the same 8 swaps applied, 6 pins left for sign-off to judge; finish and GDS (6.0 min)"
signoff_top_revb5,tfu_top,signoff,2026-12-26,5967ba5,5.3,0.0,2.4,,0,,5670,"whole run with --record on revb_slew: SIGNOFF FAIL, 29 passed (equiv, frozen, slack, clocks, drc, lvs, gatesim, eco_cells_added_or_moved 34 of 300); failed: electrical, 3 slew pins at SS on the QN net of u_front.s1_byte[0] (eco_rate_fine_high/A1, eco_rate_byte_low/A, eco_rate_fine_low/A1, 0.343 ns); 20.7 min"
signoff_revb_electrical,tfu_top,signoff,2026-12-26,2aa4d79,,,,,,,,"signoff run --only electrical on revb_slew with the pending row for the 3 pins: OPEN (11 of 13 items pass, the 2 slew items open)"
scan_revb_slew,tfu_top,revb_slew,2026-12-26,2aa4d79,,,,,,,,"make scan-flush-top on revb_slew/6_final.odb: 5 chains (7241, 7243, 7241, 7245, 248 flops), 7358 scan flops, 0 failed checks"
ci_2aa4d79,ci,test,2026-12-26,2aa4d79,,,,,,,,"fresh clone, empty HOME, .ci/run: checks 60 passed, 0 failed, 17.8 min"
grt_probe_eco5,tfu_top,eco5,2026-12-26,ec0da0b,,,,0,,,,"make tfu_top-eco5-grt-probe (flow/scripts/grt_probe.tcl with the round's full settings): 619 chain buffers, 623 new nets routed over the routed design with 0 overflow, 232 s"
top_eco6_grt,tfu_top,eco6,2026-12-26,c979016,,,,0,,,,"make tfu_top-eco6-grt (flow/scripts/eco_full_grt.tcl, ECO_GLOBAL_ROUTE_ONLY=1) on vt with the fifth round's chain settings: 623 cells added, 921 nets without wires, 904 routed in 20 s with 0 overflow, every signal net has a global route"
revb_eco_bytebuf_stopped,tfu_top,revb,2026-12-26,4eed96e,,,,,,,,"revision B's ECO with the byte buffers on vt5b_slew, stopped 9 min in, in detailed routing, to give its cores to top_eco6; revision B is laid out again on the sixth round"
top_eco6_grt_bad,tfu_top,eco6,2026-12-26,4eed96e,,,,,,,,"make tfu_top-eco6-grt on a copy of vt/6_final.odb whose net u_regs.command_wdata[1] had lost its stored guides: FLW-0996, 1 net without a global route, named"
top_eco6_first,tfu_top,eco6,2026-12-26,4eed96e,6.4,,11.8,0,0,,,"make eco6, vt6 and vt6_slew (flow/scripts/eco_full_grt.tcl, fifth round's edits with BUFx6f chains, whole layer range, 12 threads): 623 cells added, global route 17 s with 0 overflow, detailed route 0 violations in 60 min; threshold-voltage stage -13.4 ps before 11 swaps, setup +6.4 ps, hold +11.8 ps (flow extraction), SLVT 17.3%; slew stage stopped (FLW-0987): 95 pins over 310 ps before swaps, 73 after, worst 363.6 ps at eco5_chain_22815038/A (542.5 ps before), all chain inputs on hops of up to 180 um past u_bank1"
top_eco6_grt_all,tfu_top,eco6,2026-12-26,26beee2,,,,0,,,,"make tfu_top-eco6-grt, whole layer range, BUFx6f chains: 904 nets routed in 16 s, 0 overflow; from the global routes 54 of 1642 load pins over 320 ps at SS, worst 559.8 ps at eco5_chain_57515385/A (run top_eco6_first read 542.5 ps after detailed routing at the worst chain input)"
top_eco6_grt_m67,tfu_top,eco6,2026-12-26,26beee2,,,,0,,,,"make tfu_top-eco6-grt, new and changed nets on M6-M7, BUFx6f chains: 904 nets routed in 14 s, 0 overflow; 0 of 1642 load pins over 320 ps at SS, worst 317.2 ps at eco5_chain_56915379/A"
top_eco6_grt_x12,tfu_top,eco6,2026-12-26,26beee2,,,,0,,,,"tfu_top-eco6-grt settings with ECO5_CHAIN_CELL=BUFx12f_ASAP7_75t_L on M6-M7: 904 nets routed in 29 s, 0 overflow, 0 placement failures; 0 of 1642 load pins over 320 ps, worst 295.0 ps at eco5_chain_21415024/A"
top_eco6_m67_stopped,tfu_top,eco6,2026-12-26,26beee2,,,,,,,,"sixth round on M6-M7 with BUFx6f chains, stopped 6 min in, before detailed routing, for the BUFx12f chains"
top_eco6_m67x12,tfu_top,eco6,2026-12-26,403e98c,,,,0,5930,,,"sixth round on M6-M7 with BUFx12f chains on the 273 nets over 320 ps (12 threads): global route 22 s with 0 overflow; detailed route 108868 violations after the first pass, 16469, 11001, 7466, 6694, 5930 after the seventh (shorts on M6 and M7, cut spacing on V6), stopped as not converging after 40 min"
top_eco6_grt_t500,tfu_top,eco6,2026-12-26,403e98c,,,,,,,,"tfu_top-eco6-grt settings, M6-M7, BUFx12f, nets over 500 ps (89 nets, 182 buffers): global route stopped with GRT-0183 (heap underflow in 3D maze routing) on net14632, the spaced net into u_front.stall_seen"
top_eco6_grt_t700,tfu_top,eco6,2026-12-26,403e98c,,,,,,,,"the same with the nets over 700 ps (24 nets, 48 buffers): GRT-0183 on net14632"
top_eco6_grt_t500m5,tfu_top,eco6,2026-12-26,403e98c,,,,0,,,,"the same on M5-M7, nets over 500 ps: 283 nets routed in 59 s, 0 overflow; 8 of 541 load pins over 320 ps from the global routes, worst 456.0 ps at u_front.stall_seen D (spaced net), then chain inputs up to 379.7 ps"
top_eco6_grt_t700m5,tfu_top,eco6,2026-12-26,403e98c,,,,0,,,,"the same on M5-M7, nets over 700 ps: 84 nets routed in 136 s, 0 overflow; 2 of 156 load pins over 320 ps, u_front.stall_seen D 408.4 ps (spaced net; 476.6 ps in run top_eco6_grt_all, under 310 ps after detailed routing in run top_eco6_first) and eco5_chain_1714827/A 320.7 ps"
top_eco6_grt_t600m5,tfu_top,eco6,2026-12-26,403e98c,,,,,,,,"the same on M5-M7, nets over 600 ps (49 nets, 100 buffers): GRT-0183 on net14632"
revb_bytebuf,tfu_top,revb_slew,2026-12-26,4d29abe,6.2,,2.2,,0,,,"make revb/6_final.gds, revb_vt and revb_slew on vt5b_slew with a BUFx4f beside each byte flop (8 threads): 30 new cells, 0 routing violations after 13 passes (69.5 min, 17.7 GB peak); threshold-voltage stage setup -33.4 to +6.2 ps with 9 swaps, hold +1.6 to +2.2 ps with 1; SLVT 17.6% (6344 of 36009); slew stage 8 pins over 310 ps, 8 swaps, 0 after (flow extraction)"
signoff_top_revb6,tfu_top,signoff,2026-12-26,4cd03cb,6.2,,2.2,,0,,,"signoff run signoff/tfu_top_revb.toml --record --out build/signoff/tfu_top-revb on revb_slew: SIGNOFF PASS, 30 passed (24 min); setup +6.245 ps SS, hold +2.207 ps FF, worst slew 0.3096 ns (place8157/A), clock slew 46.5 ps, port skew 33.2 ps, IR 1.987%, 36 ECO cells of 300, equivalence and frozen pass"
scan_revb_bytebuf,tfu_top,revb_slew,2026-12-26,0538260,,,,,,,,"make scan-flush-top on revb_slew/6_final.odb (runs revb_bytebuf) with the bank's ECO database: 5 chains (7241, 7243, 7241, 7245, 248 flops), 7358 scan flops, each of 48 pattern bits seen after exactly the chain length, 0 failed checks"
top_eco6_t700,tfu_top,eco6,2026-12-26,0ff1695,,,,0,46,,,"sixth round on M5-M7, BUFx12f chains on the 24 nets over 700 ps (48 buffers), 8 threads beside revision B: global route of 84 nets in 121 s with 0 overflow; detailed route 16202, 4003, 2879, 753, 459, 235, 226, 136, 136, 101, 90, 45, 45, 29, 29, 29, 24, 46, 46 violations (shorts on M6), stopped after 100 min as not converging"
flat_revb6,flat,revb_slew,2026-12-26,11fca77,-93.7,-746.8,3.3,,,,,"make flat-timing FLAT_VARIANT=revb, func and shift, slow and fast, on signoff_bank3 and signoff_top_revb6: func SS setup -93.7 (top to u_bank0, 29 endpoints, and u_bank1, 2; port to top -3.9, 1 endpoint), hold +24.3; func FF hold +3.3, setup +143.3; shift SS setup +647.3, FF hold +3.3; core_clk arrival 414.4 to 613.2 ps at SS"
stacked_ir_revb6,tfu_top,revb_slew,2026-12-26,11fca77,,,,,,,,"make stacked-ir VARIANT=revb with revb_slew/6_final.odb: worst 2.467% (u_bank0 VDD: top 13.486 mV at its pins plus the bank's 3.781 mV), 8 rails within 3%"
ci_0538260,ci,test,2026-12-26,0538260,,,,,,,,"fresh clone, empty HOME, .ci/run: checks 60 passed, 0 failed, 15.0 min"
ci_b3eafc8,ci,test,2026-12-26,b3eafc8,,,,,,,,"fresh clone, empty HOME, .ci/run: checks 60 passed, 0 failed, 15.1 min, with signoff/pending's two project rows"
band_space,tfu_top,vt5b_slew,2026-12-26,8fff3f7,,,,,,,,"make -f flow/tfu_top.mk tfu_top-area-windows (flow/scripts/area_window.tcl) on vt5b_slew/6_final.odb: window x 37-52 um, y 110-170 um beside u_bank1: 4478 logic cells 529.3 um2, fill and decap 249.0 um2 of 900 um2; x 30-52, y 95-110: 130.8 um2 logic, 172.3 um2 fill and decap; x 30-52, y 170-190: 242.4 and 166.0 um2"
top_newviews,tfu_top,signoff,2026-12-26,25f93f7+changes,5.1,,2.9,,,,,"signoff run signoff/tfu_top.toml --only electrical,slack on run signoff_top_reva5's database with the bank views carrying max_transition 250 ps: FAIL electrical, 877 pins over at SS (worst u_bank0/bfill_data[189] 1.434 ns, u_bank1/bfill_data[189] 1.389 ns), 672 at TT, 575 at FF; slack passes"
signoff_bank4,tfu_bank,signoff,2026-12-26,25f93f7+changes,2.0,,3.3,,0,29580,4382,"SIGNOFF FAIL on sdc: inputs timed with set_input_transition 250 ps and no driving cell (driver/func, driver/shift), fill 480 ps and request 380 ps budgets under the configuration's 560 and 420 ps; 27 passed; SDC reverted to a BUFx2 on each input"
signoff_bank5,tfu_bank,signoff,2026-12-26,25f93f7+changes,2.0,,3.3,,0,29580,4382,"SIGNOFF PASS with --record: 28 passed; SDC with pops at 400 ps and set input_slew 250 for the views; same database as signoff_bank3"
bank_views_limits,tfu_bank,views,2026-12-26,25f93f7+changes,,,,,,,,"make tfu_bank-views BANK_STAGE=6_final BANK_VIEW_VARIANT=eco: slow, fast and typ views at 250 ps input slew, max_transition 250 ps on 387 inputs, max_capacitance 92.16 to 737.28 fF on 311 outputs"
function_top_fill0,tfu_top,function,2026-12-26,25f93f7,,,,,,,,"signoff run signoff/tfu_top.toml --only lock,design,bench,coverage,mutants before the pair registers: bench 12 pass, lines 99.2% branches 99.1%, mutants 30/30, control 19/20"
function_top_fill1,tfu_top,function,2026-12-26,25f93f7+changes,,,,,,,,"same with u_fill_pair0 and u_fill_pair1 (no load enable): bench 12 pass, lines 99.5% branches 99.3%, mutants 30/30, control 19/20, workload 20,060 cycles"
function_bank_fill1,tfu_bank,function,2026-12-26,25f93f7+changes,,,,,,,,"signoff run signoff/tfu_bank.toml --only lock,design,bench with the pair registers at the top: bench 8 pass"
revb_bench_fill1,tfu_top,function,2026-12-26,25f93f7+changes,,,,,,,,"make revb-test-function with the pair registers: design 14/14, bench 12 pass; patch hunk moved 34 lines"
xprop_top_fill1,tfu_top,function,2026-12-26,25f93f7+changes,,,,,,,,"make xprop-top with the pair registers: 0 failed checks"
function_top_fill2,tfu_top,function,2026-12-26,25f93f7+changes,,,,,,,,"signoff run signoff/tfu_top.toml --only lock,design,bench,coverage,mutants with the pair registers' load enable: bench 16 pass, lines 99.5% branches 99.3%, mutants 30/30, control 19/20 (count_ge16 reset value survives), workload 20,060 cycles"
handoff1,handoff,reva+revb,2026-12-26,25f93f7+changes,,,,,,,,"make handoff HANDOFF_TOP_BANK_VIEWS=/var/cache/mukdahan/keep/bank_views_pre_limits on signoff_top_reva5, signoff_top_revb6 and signoff_bank3 (8.1 min), then make handoff-check-revision per revision after a fix of the check's bus pin directions: 57 checks, 10 failed each; func SS/TT/FF setup and hold equal to sign-off within 0.001 ps on both levels (reva SS 5.089/24.431, revb SS 6.245/24.295); failed: shift setup on the top (+62 to +132 ps) and on the bank (+3.58 to +3.81 ns) and shift FF hold on the top (+2.6/+3.2 ps), because sign-off reads the kit's SEQ Liberty without the clock gates' when conditions (646.720 ps with sign-off's copy, equal); the bank Liberty in the hand-off is not the one the top's sign-off read (3 hashes); top max_transition 8.1-54.5 ps SS, 3.5-23.9 ps FF"
handoff_damaged,handoff,reva,2026-12-26,25f93f7+changes,,,,,,,,"make handoff-check-revision on a copy of reva with the net into u_front.s3_x1[0]$_DFF_P_/D at 20x capacitance in tfu_top_SS.spef and tfu_bank_shift_FF.sdc removed: 32 checks, 16 failed; func SS setup -6.501 ps vs sign-off 5.089 (-11.590), missing SDC named, bank sessions and LEF/Liberty/netlist checks reported as not run"
loop_bench,tfu_bank_plain,bench,2026-12-26,25f93f7+changes,,,,,,,,"bank bench of 25f93f7 on the plain B2 loop variant (flow/tfu_bank_plain): 8 of 8 runs pass, 52279 cycles as on the bank; pLRU update bit 1 inverted: 7 of 8 fail on bmiss_line"
loop_plain_place1,tfu_bank_plain,3_place,2026-12-26,25f93f7+changes,-43.4,-2373.4,-3.5,,,,,"lock counts an unpacked array: synthesis made a memory with 4 unnamed copies of the set register in its read port; loop script read +3.2 ps without them (-37.7 ps into lookup.lock from a copy); not used"
loop_plain_place2,tfu_bank_plain,3_place,2026-12-26,25f93f7+changes,-68.4,-10124.8,12.2,,,,,"tag array unpacked: the same with the tag memory; loop_slack.tcl stopped at FLW-0932 on _44466_; not used"
loop_plain_place3,tfu_bank_plain,3_place,2026-12-26,25f93f7+changes,-26.5,-1098.1,12.3,,,,,"placed with the working tree's 400 ps pop budget (bank placed with 350 ps); loop -19.9 ps; not used"
loop_plain_place4,tfu_bank_plain,3_place,2026-12-26,25f93f7+changes,-15.0,-229.9,12.5,,,26668,6982,"plain B2 loop with the bank's committed SDC, floorplan, seed 17, 4 threads; 25252 cells at synthesis; worst entry_set -> ref_fifo.read_index"
loop_slack_bank,tfu_bank,3_place,2026-12-26,25f93f7+changes,,,,,,,,"flow/scripts/loop_slack.tcl on the placement of bank_grt4: B2 loop +118.6 ps (skid.stage -> lookup.lock, 17 stages), 2802 registers"
loop_slack_plain,tfu_bank_plain,3_place,2026-12-26,25f93f7+changes,,,,,,,,"flow/scripts/loop_slack.tcl on loop_plain_place4: B2 loop -11.3 ps (entry_set -> lookup.plru, 21 stages), 2367 registers"
loop_slack_check,tfu_bank_plain,3_place,2026-12-26,25f93f7+changes,,,,,,,,"loop_slack.tcl with the bank's valid-bit pattern on the variant: FLW-0930, exit 2"
function_top_fill3,tfu_top,function,2026-12-26,16958c6+changes,,,,,,,,"signoff run signoff/tfu_top.toml --only lock,design,bench,coverage,mutants on the final RTL and the bench with the breq_hold check: bench 16 items pass, lines 99.5% branches 99.3%, mutants 30/30, control 19/20, workload 20,060 cycles"
revb_bench_fill3,tfu_top,function,2026-12-26,16958c6+changes,,,,,,,,"make revb-test-function on the pair registers and the new checker, with eco/revb_tb.patch's checker hunk rewritten for it: design 14/14, bench pass (16 items)"
xprop_top_fill2,tfu_top,function,2026-12-26,db1bc5e,,,,,,,,"make xprop-top with the pair registers' load enable: 0 failed checks"
top_next_synth1,tfu_top,1_synth,2026-12-26,db1bc5e~1+changes,,,,,,,,"synthesis with the pair registers before their load enable: the two sets merged into one (bfill_data[*] flops drive all four banks); RTL given a load enable"
top_next_place1,tfu_top,3_place,2026-12-26,db1bc5e+changes,,,,,,,,"guide regions for the pair registers between the banks' fill pins: GPL-0307 divergence, region overflow stuck at 19.4"
top_next_place2,tfu_top,3_place,2026-12-26,db1bc5e+changes,-1288.1,-431303.5,12.7,,,,,"guide regions spanning both banks' fill pins, bank views 250 ps: 3,079 repair buffers; front end and configuration registers pushed out of the west strip"
top_next_e3,tfu_top,3_place,2026-12-26,db1bc5e+changes,-1270.1,-423238.0,,,,,,"as top_next_place2 with the earlier bank views (no limit): same spread"
top_next_e2,tfu_top,3_place,2026-12-26,db1bc5e+changes,-440.0,-147653.9,,,,,,"as top_next_place2 with the views at a 320 ps limit: 579 repair buffers"
top_next_f1,tfu_top,3_place,2026-12-26,db1bc5e+changes,-1343.3,-518911.3,,,,,,"pair registers placed FIRM beside the banks ahead of global placement: first DPL-0033 (resized inverters into row-end taps), then fill arbiter and front end spread"
top_next_e1,tfu_top,3_place,2026-12-26,db1bc5e+changes,-150.5,-18078.9,12.6,,,,,"no guide for the pair registers, bank views 250 ps: 2,759 repair buffers; worst in the east unit (released_q -> next_data)"
flat_reference,flat,6_final,2026-12-26,08af496+changes,-91.8,-765.3,24.4,,,,,"make flat-timing func slow on signoff_top_reva5 and signoff_bank3 with the port budgets counted from the top sign-off's reference registers (u_cmd_fifo.mem[0][20], u_east.buffer_data[1][271]): port -> top +42.6 ps (was -7.2 ps from the mean with the banks' registers); top -> u_bank0 -91.8 ps as before. A first version that took the mean of the top's registers in the flat session picked u_east.buffer_data[0][590] and stopped on the comparison with sign-off's"
flat_bad_reference,flat,6_final,2026-12-26,08af496+changes,,,,,,,,"make flat-timing with FLAT_TOP_SDC_REFERENCE set to the source SDC, which names no reference register: FAIL, as it must"
top_next_p1,tfu_top,3_place,2026-12-26,377e258+changes,-187.3,-38208.8,,,,,,"no guide, bank views at a 320 ps limit: 2,195 then 206 repair buffers"
top_next_p2,tfu_top,3_place,2026-12-26,377e258+changes,-205.7,-13966.0,,,,,,"no guide, the earlier bank views (no limit): 226 repair buffers at the end; the views are not what made placement worse"
top_next_e1_grt,tfu_top,5_1_grt,2026-12-26,377e258+changes,-156.5,-17402.4,,,,,,"top_next_e1 through the clock tree and global route: register tree 10 delay buffers, gated mean 716.7 ps; 36 nets across the banks buffered and spaced; clock balance on the first global route moved 35 groups (spread 654.5 to 932.1 ps); setup repair ended -156.5 ps (107 endpoints), hold repair found 1,258 endpoints; the incremental global route after repair stopped with GRT-0116 (congestion)"
top_next_g1,tfu_top,3_place,2026-12-26,377e258+changes,-381.3,-60997.0,12.2,,,,,"pair registers' enable kept as a multiplexer (CLOCK_GATE_EXCLUDE, 526 registers ungated, 59 clock gates): worst only inside the east unit; at the clock tree stage 1 delay buffer ahead of the register tree, gated mean 535.7 ps, banks behind 1 to 2 delay stages"
