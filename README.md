# Mukdahan-TFU

Mukdahan-TFU is the foveated texture fetch unit of one shader core of a headset GPU, in ASAP7 at 1.067 GHz (937 ps).
On hits it returns two bilinear samples (eight 32-bit texels) per cycle, in order, exactly 16 cycles after acceptance.
It reads a shading-rate image to bias the level of detail, coalesces lookups at coarse rates, and fetches 4x4-texel blocks from four cache bank partitions over one credit-based L2 port.
The design has two levels: the bank partition `tfu_bank`, hardened once and placed four times, and the top `tfu_top`.
It holds ten SRAMs: two fakeram7_64x256 in each bank, a fakeram7_256x32 rate-image cache and a fakeram7_64x256 descriptor cache at the top.

![tfu_top after its fifth post-route ECO round, the threshold-voltage stage and the slew stage](runs/img/tfu_top_vt5b_slew_6_final.png)

Figures come from the runs named beside them, each with its commit; this README describes the tree as landed.

The picture is the routed top that revision A signs off (runs `top_eco5b`, `top_vt5b` and `top_slew5b`, commit 28170f4): four banks in one column under the M8 and M9 supply mesh, 5.4 um channels between them with no rows, the front end and both top SRAMs on the west edge, the east unit in the 50 um east strip.

**The design is not signed off.** By the specification's rule it is signed off only when one `make signoff` run gives SIGNOFF PASS at every level and revision and the project's own checks (flat timing, stacked IR, scan flush, the four-state check) pass on its databases. Timed flat, the top misses setup at SS by 91.8 ps on the fill data into `u_bank0` and `u_bank1` (run `flat_vt5b`), and `make -k signoff` takes about 11 hours. The separate runs below each end in SIGNOFF PASS: `signoff run signoff/tfu_bank.toml` ends in SIGNOFF PASS on the bank's post-route ECO database (run `signoff_bank3`), and `signoff run signoff/tfu_top.toml` ends in SIGNOFF PASS on the top's final database (run `signoff_top_reva5`, 29 checks).
Four post-route ECO rounds (`tfu_top-eco`, `tfu_top-eco2`, `tfu_top-eco3`, `tfu_top-eco5b`), a threshold-voltage stage and a slew stage took the top from setup -378.4 ps and hold -77.6 ps (run `signoff_top_base`) to setup +5.1 ps, hold +2.9 ps and no pin over the slew limit.
The fourth round, the fill-data chains of the fifth and a sixth round that routes those chains with a non-incremental global route were tried and not adopted (`runs/tfu_top.rst`).
Revision B, the functional ECO, is laid out by script on the database that revision A signs off (`make revb-eco`), with threshold-voltage and slew stages of its own. `signoff run signoff/tfu_top_revb.toml` ends in SIGNOFF PASS (run `signoff_top_revb6`, 30 checks): equivalence with the patched RTL, the frozen rules, timing (setup +6.2 ps, hold +2.2 ps), worst slew 0.3096 ns, clocks, DRC, LVS and the 300-cell goal (36 cells) among them. Its run is of commit 4cd03cb. No sign-off item is open at any level; `signoff/pending` lists only the project's own flat timing misses.

**Open: flat timing.** Timed flat across the hierarchy, the top misses setup at SS by 91.8 ps (revision A, run `flat_vt5b`) and 93.7 ps (revision B, run `flat_revb6`) on the fill data into `u_bank0` and `u_bank1`, whose pins see up to 1.42 ns of slew; the top's own sign-off, timed against the banks' views, does not see it. Two ECO rounds of buffer chains did not route (open items).

**RTL freeze.** Revision A's RTL is frozen at commit 3157c09, the last change under `rtl/`.
At that RTL the benches cover 99.2% of lines and 99.1% of branches at the top and 100% of both in the bank, and the mutants are within their bars (table below).
A later change to `rtl/` needs a reason from a report, a review or a failing test. Revision B changes the RTL only through its patch in `eco/`.

## Targets and results

Figures name the run that made them; `runs/runs.csv` lists every run, and `runs/*.rst` records what each decided.
Sign-off figures are `signoff`'s, with extracted parasitics, 5% OCV, 10% on the SRAMs and the specification's uncertainty.
Other timing figures are the flow's own reports at the slow corner (SS, 0.63 V, 100 C).
SRAM timing rests on typical-only views, so every slack that touches an SRAM is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit throughput | 2 samples per cycle | 2.0 | top bench `+test=allhit`, commit a49c3c0 |
| Hit latency | constant, at most 16 cycles | 16 for every on-time hit in all twelve runs | top bench, commit a49c3c0 |
| Core clock, bank | 937 ps | sign-off setup slack +2.0 ps (func, SS) | `signoff_bank3` |
| Core clock, top | 937 ps | sign-off +5.1 ps (func, SS) on the final database (fifth round, threshold-voltage and slew stages); +5.3 ps after the third round, -68.9 ps after the second, -287.7 ps after the first, -378.4 ps before them | `signoff_top_reva5`; `signoff_top_reva3`; `signoff_top_reva2`; `signoff_top_reva`; `signoff_top_base` |
| Hold | met at SS and FF | bank +3.3 ps (FF); top +2.9 ps (FF) on the final database; +2.1 ps after the third round, -30.1 ps after the second, -4.5 ps after the first, -77.6 ps before them | `signoff_bank3`; `signoff_top_reva5`; `signoff_top_reva3`; `signoff_top_reva2`; `signoff_top_reva`; `signoff_top_base` |
| Flat timing across the hierarchy | (project's own) | func SS setup -91.8 ps on the fill data from the top into `u_bank0` (28 endpoints) and `u_bank1` (2), where the top's own timing with the banks' views passes; top to top +5.1 ps; port to top -7.2 ps (1 endpoint); hold +24.4 ps; func FF hold +3.3 ps; core_clk arrival spread 201.5 ps (SS) | `make flat-timing`, run `flat_vt5b` |
| Partition outline | 2:1, 52% starting utilisation | die 169.56 x 84.78 um, 51.89% at floorplan, 54.90% final | `make check-plan-bank` on the final database |
| Bank routing layers | M1 to M6 | routed to M6, supply pins on M6 | `check-plan-bank` |
| Top | banks in a column, channels at most 12 um, routing to M7 | 5.4 um channels with no cells; routed to M7 | `top_place10`, `top_route1` |
| SLVT share | at most 32% at each level | bank 6.2% (1,833 of 29,583 cells), top 17.6% (6,344 of 35,980), final databases, taps, fill and decap left out | `vt_eco2` (bank); `top_slew5b` |
| Static IR drop | at most 3% per rail | bank 0.54% (3.78 mV) alone; top 1.997% (14.0 mV); stacked 2.467% | `signoff_bank3`; `signoff_top_reva5`; `stacked_ir_vt5b` |
| Cells | about 26,000 a bank, 16,000 top, 120,000 in all | bank 25,716 at synthesis, 29,580 placed and routed; top 28,152 at synthesis, 29,769 placed | `signoff_bank3`; `top_place10` |
| Functional ECO (revision B) | signed off on top of revision A | the layout ECO on revision A's signed-off database adds 2 flops and 28 gates and replaces one NAND2 with a NAND3 (36 cells added or moved, against 300); SIGNOFF PASS: equivalence with the patched RTL, frozen, setup +6.2 ps, hold +2.2 ps, worst slew 0.3096 ns, clocks, DRC, LVS and the revision B bench | `signoff_top_revb6` (`runs/revb.rst`) |
| Sign-off | SIGNOFF PASS at every level | bank PASS; top revision A PASS; revision B PASS | `signoff_bank3`; `signoff_top_reva5`; `signoff_top_revb6` |

Function checks, from `signoff run --only lock,design,bench,coverage,mutants` (commit a49c3c0 and later):

| Level | Bench runs | Lines / branches covered | Mutants caught (bar) | Control mutants (bar) |
|---|---|---|---|---|
| tfu_bank | 8 pass | 100% / 100% | 28 of 30 (26) | 20 of 20 (14) |
| tfu_top | 12 pass | 99.2% / 99.1% | 30 of 30 (26) | 19 of 20 (14) |

### Size

REF_DEPTH is 8, set by the plan's rule (nearest 26,000 cells a bank): the bank synthesizes to 29,761 cells at REF_DEPTH 16 and 26,761 at 8 in the same flow.
The top's own logic is about 1.8 times its plan, mostly the east unit's 12-beat release buffer and its prefetch registers, which keep `breq_hold` low through a `tex_stall`.
The specification records the corrected sizes.
Sign-off counts 23,601 logic cells in the bank and 26,263 at the top, 120,667 in all (`all_levels_cells`, run `signoff_top_base`); placed and routed, the bank has 29,580 cells (run `signoff_bank3`) and the top's final database 35,980 without taps, fill and decap (run `top_slew5b`).

## Sign-off

Each level has had a whole `signoff run` (both modes, every corner).

| Level | Verdict | Failing checks | Run |
|---|---|---|---|
| tfu_bank | SIGNOFF PASS | none | `signoff_bank3` (post-route ECO database, `--record`) |
| tfu_top | SIGNOFF PASS | none, on the final database (fifth round, threshold-voltage and slew stages). After the third round (`signoff_top_reva3`): electrical, slew over 0.32 ns at 8 pins, the far pins of nets across the banks. After the second round (`signoff_top_reva2`): setup -68.9 ps, hold -30.1 ps, clock slew 76.8 ps, slew at 15 pins. Before the ECO rounds (`signoff_top_base`): setup -378.4 ps, hold -77.6 ps, port skew 123.8 ps | `signoff_top_reva5` (`--record`); `signoff_top_reva3`; `signoff_top_reva2`; `signoff_top_base` |
| tfu_top revision B | SIGNOFF PASS | none, with a BUFx4f beside each byte flop (30 checks). Before it (`signoff_top_revb5`): electrical, slew 0.343 ns at 3 pins on the QN net of `u_front.s1_byte[0]`, which ran 110 um to the ECO's rate gates. Before the decoders were strengthened (`signoff_top_revb4`, third round's database): slew at 17 pins, worst 0.414 ns, and frozen | `signoff_top_revb6` (`--record`); `signoff_top_revb5`; `signoff_top_revb4` |

At the top, in run `signoff_top_reva5`, 29 checks pass: slack (setup +5.1 ps at SS, hold +2.9 ps at FF), electrical (worst slew 0.310 ns at `place8157/A` against 0.32 ns), clocks (clock slew 45.9 ps against 60 ps, port skew 32.6 ps against 46.85 ps), routing, DRC, LVS, grid, IR drop (1.997%, 14.0 mV), power (126.8 mW with the banks' own runs), gatesim, equivalence, the RTL match, structure, crossings, macros, levels, sdc, constrained and exceptions; the kit has no antenna rules.
`runs/signoff.csv` holds the rows of runs `signoff_bank3`, `signoff_top_reva5` and `signoff_top_revb6`. `signoff/pending` holds no sign-off check; its two rows are the project's own, the flat timing misses below.
Worst paths per mode and the slew report are in `runs/reports/tfu_top_vt5b_slew_signoff_paths.txt` (revision A) and `runs/reports/tfu_top_revb_slew_signoff_paths.txt` (revision B), written by `flow/scripts/signoff_excerpt.py`.

The project's own measures:

| Measure | Limit | Result | Run |
|---|---|---|---|
| Flat timing, func | none of its own | on the final database: SS setup -91.8 ps on the fill data from the top into `u_bank0` (28 endpoints) and `u_bank1` (2): one BUFx2 to BUFx6f drives each fill bit into all four banks, and on the worst path the stage from `place9211` to the first cell inside `u_bank0` takes 695 ps, with a slew of 1.4 ns at the bank's pin, which the bank's views neither limit nor tabulate (their tables end at 320 ps); top to top +5.1 ps, the top's own figure; port to top -7.2 ps at 1 endpoint, since flat port budgets count from the mean clock arrival of every register, the banks' included; hold +24.4 ps. FF hold +3.3 ps (inside the banks), setup +143.3 ps; inside each bank setup +10.0 ps (SS), as the bank alone | `make flat-timing`, run `flat_vt5b` (`runs/reports/flat_timing.txt`); revision B (run `flat_revb6`): SS setup -93.7 ps (`u_bank0` 29 endpoints, `u_bank1` 2), port to top -3.9 ps, FF hold +3.3 ps |
| Flat timing, shift | none of its own | on the final database: SS setup +646.7 ps; FF hold +3.3 ps | `flat_vt5b` |
| Clock arrival across the hierarchy, core_clk, SS | (skew feeds timing) | on the final database 414.2 to 615.7 ps, spread 201.5 ps (FF 126.8 ps): the spacing rule on the clock net `net10039` made the leaves below it 19 ps earlier; after the third round 433.6 to 616.4 ps; before the ECO rounds 433.6 to 699.0 ps | `flat_vt5b`; `flat_vt`; `flat_base` |
| Static IR drop stacked | 3% per rail | worst 2.467% (u_bank0 VDD: top 13.49 mV at its pins plus the bank's own 3.78 mV), on the final database; revision B 2.467% | `make stacked-ir`, runs `stacked_ir_vt5b`, `stacked_ir_revb6` |
| Utilisation by the project's definition | bank 52% +/- 1 at floorplan | 51.89% at floorplan, 54.90% final | `make check-plan-bank` |
| SLVT share | 32% | bank 6.2%, top 17.6%, final databases; taps, fill and decap are not counted | `flow/scripts/vt_share.tcl`, runs `vt_eco2` (bank), `top_slew5b` |
| Scan shift through every chain | every bit after exactly the chain length | final netlists: bank chains of 1,366 to 1,367 flops; top core chains of 7,241 to 7,245 flops through the banks and the fabric chain of 248 | `make scan-flush-bank`, `make scan-flush-top` (runs `scan_vt5b_slew` on revision A, `scan_revb_bytebuf` on revision B) |

The stacked figure treats each bank as one load at the middle of each of its supply pin straps, as the solver does, which is the worst place; the top's own drop along a strap is mostly under 0.4 mV.

## Building and testing

The tools are those of the machine: `signoff` (the project's sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with pytest.
`make model` also needs Debian's `rumur`.

| Command | What it does | Time |
|---|---|---|
| `make test` | The CI checks: model tests, the stacked IR script's tests and the multicycle proof, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the bank through placement with `signoff run --early`, the floorplan and scan target check, and the four-state reset check. `.ci/run` installs what it needs and runs this. | about 20 min (a fresh clone took 15.1 min at commit b3eafc8, 60 checks passed) |
| `make -f flow/tfu_bank.mk tfu_bank-place` (or `-cts`, `-grt`, `-route`, `-final`, `-eco`) | The bank flow to that stage, in `build/tfu_bank`; `-eco` is the post-route ECO (FLOW_VARIANT `eco`) that sign-off reads. | 15 min (place) to 30 min (route, 8 threads) |
| `make -f flow/tfu_top.mk tfu_top-place` (or `-cts`, `-grt`, `-route`, `-final`) | The top flow; it needs the bank's abstract and views (`tfu_bank-abstract`, `tfu_bank-views`). | 15 min (place) to 100 min (route, 8 threads) |
| `make -f flow/tfu_top.mk tfu_top-eco` | The top's first post-route ECO round (FLOW_VARIANT `eco`): clock groups balanced, one gated leaf split, slew, capacitance, setup and hold repaired, every net routed again in detail, then extraction and GDS. | about 100 min at 12 threads |
| `make -f flow/tfu_top.mk tfu_top-eco2` | The second round on the first's database (FLOW_VARIANT `eco2`): delay-cell wire buffers replaced, port registers moved, long nets' drivers strengthened, repairs timed with every touched net estimated, every net routed again. | about 90 min at 8 threads |
| `make -f flow/tfu_top.mk tfu_top-eco3` | The third round (FLOW_VARIANT `eco3`): one clock pin moved, a delay chain after the `tex_stall` input buffer, new buffers and M6-M7 routes on nets across the banks, no timing repair, every net routed again. | about 70 min at 12 threads |
| `make -f flow/tfu_top.mk tfu_top-vt-stage` | The threshold-voltage stage (`flow/scripts/vt_swap.tcl`, FLOW_VARIANT `vt`): cells on failing setup paths take faster twins of the same footprint and cells on paths under 2 ps of hold slack slower ones, in sessions of one corner each, with no route changed; then extraction and GDS. | about 6 min |
| `make -f flow/tfu_top.mk tfu_top-eco5b` | The fifth round on the `vt` database (FLOW_VARIANT `eco5b`): a rule of triple spacing on the five nets across the banks that missed the slew limit, and a delay cell ahead of four scan inputs whose launch clock that rule makes earlier; every net routed again. `tfu_top-eco5` is the same round with buffer chains on the fill-data nets, whose global route did not end; `tfu_top-eco4` is the fourth round, not adopted. | about 80 min at 8 threads |
| `make -f flow/tfu_top.mk tfu_top-vt5b-stage` | The threshold-voltage stage on the fifth round (FLOW_VARIANT `vt5b`). | about 7 min |
| `make -f flow/tfu_top.mk tfu_top-slew-stage` | The slew stage (`flow/scripts/slew_swap.tcl`, FLOW_VARIANT `vt5b_slew`, which sign-off reads): the driver of each standard-cell pin over 310 ps at SS takes its faster twin of the same footprint, with no route changed; then extraction and GDS. It fails when a pin stays over. | about 5 min |
| `make revb-eco` | Revision B's layout ECO (`flow/scripts/functional_eco.tcl`) on the database that revision A signs off, then extraction and GDS (FLOW_VARIANT `revb`), its own threshold-voltage stage (`revb_vt`) and slew stage (`revb_slew`, which its sign-off reads). | about 90 min at 8 threads |
| `make -k signoff` | Every level from a clean checkout: the bank to its ECO database, its views, the top to GDS, its ECO rounds, threshold-voltage and slew stages, revision B, and `signoff run` at each level and revision (`-k` goes on when a check fails). | about 11 hours |
| `make flat-timing FLAT_CORNER=slow FLAT_MODE=func` | Flat timing of the whole hierarchy from both levels' sign-off netlists and SPEF. | 2 min a run |
| `make stacked-ir` | Stacked static IR drop from both levels' sign-off runs. | 2 min |
| `make flat-excerpt FLAT_EXCERPT_FROM=DIR` | Writes `runs/reports/flat_timing.txt` from the four flat-timing runs under DIR. | seconds |
| `make -f flow/tfu_top.mk tfu_top-eco6` | The sixth round, not adopted (FLOW_VARIANT `eco6`): the fifth round's edits with chains on the nets whose bank pins see over 700 ps, through `flow/scripts/eco_full_grt.tcl`, whose global route takes only the nets without wires, on M5-M7. Its detailed route did not converge (run `top_eco6_t700`). | stopped after 100 min at 8 threads |
| `make -f flow/tfu_top.mk tfu_top-eco6-grt` | The sixth round up to its global route: it checks that every signal net has a stored global route and reports the slew at the routed nets' load pins from the global routes. | about 6 min |
| `make -f flow/tfu_top.mk tfu_top-eco5-grt-probe` | Global route of the fifth round's new nets over the routed design (`flow/scripts/grt_probe.tcl`), without detailed routing. | about 5 min |
| `make model` | The Murphi protocol models (outside CI). | about 5 min |
| `make scan-flush-bank`, `make scan-flush-top`, `make xprop-top`, `make xprop-bank` | The project's own netlist checks. | minutes |
| `make proof-desc-write` | The k-induction proof behind the one multicycle path (descriptor SRAM write data), and the same proof on a broken copy, which must fail. Part of `make test`. | 3 s |

The post-route ECO stages of both levels and revision B are redone when the content of their inputs and settings changes (`flow/stamps.mk` keeps a SHA-1 stamp of each), not their dates.
The stages up to GDS are ORFS's own, which compares dates: writing the bank's views again remakes the top from synthesis.

`build/` holds every generated file and is not committed.

## Documents

- `doc/specification.rst`: the plan, which is the specification, with its floorplan, clocking, sizes and margins.
- `doc/interface.rst`: ports, registers and behaviour at both levels, as the benches check them.
- `doc/integration.rst`: clocks, resets, the L2 port rules and the hand-off views.
- `doc/design_review.rst`: review findings, their fixes and the runs that cover them.
- `runs/`: run records and the table of runs (`runs/runs.csv`).

## Open items

- Flat timing on the fill data into the far banks misses setup by 91.8 ps at SS (run `flat_vt5b`: 28 endpoints in `u_bank0`, 2 in `u_bank1`); the top's own sign-off passes. One driver in the west strip takes each fill bit to all four banks along their west edges, and the pins of `u_bank0` and `u_bank1` see slews up to 1.4 ns at SS, where the banks were signed off with a BUFx2 driving each input. The banks' views carry no slew limit on their inputs and their tables end at 320 ps, so neither the flow nor sign-off sees it. The fifth round's buffer chains on these nets (`tfu_top-eco5`) never ended their incremental global route (runs `top_eco5_trial1` to `top_eco5_trial3`). The sixth round (`tfu_top-eco6`, `flow/scripts/eco_full_grt.tcl`) routes them globally in seconds: on all layers the 180 um chain hops past `u_bank1`, where no buffer can stand beside the descriptor SRAM, left chain inputs at up to 542.5 ps after routing (run `top_eco6_first`); on M6-M7 or M5-M7 the estimates fall under 320 ps, but the detailed router could not clear the shorts on M6 beside the banks (runs `top_eco6_m67x12`, `top_eco6_t700`). The chains are not in the design. Buffers in that band, whose cells leave 249 um2 of fill and decap but whose routing overflowed in the fifth round's probe (runs `band_space`, `grtest_eco5`), or a fill driver per bank pair in the RTL, are the remaining fixes; neither has been tried.
- The top's last slew misses were closed by a rule of triple spacing on five nets across the banks, a delay cell ahead of four scan inputs whose launch clock that rule makes earlier, and faster twins for the drivers of 13 pins within 10 ps of the limit (`tfu_top-eco5b`, `tfu_top-slew-stage`). The worst slew at sign-off is 0.310 ns against 0.32 ns, so the margin is 10 ps.
- The port budgets count from the register nearest the mean clock arrival when the SDC is read. `flow/scripts/eco.tcl` and the stock flow steps read the SDC before the extraction, so their reference was a register 42 ps later at FF than sign-off's, and the first two ECO rounds judged input-port hold 42 ps too good. The threshold-voltage stage reads the extraction first and matches sign-off; `eco.tcl` is unchanged, since its content is an input of the rounds' results.
- Each ECO round routes every net again (about 65 minutes), because the router stopped on DRT-1231 at untouched pins whenever it kept the untouched wires (runs `top_eco_clock1`, `top_eco_clock2`). The routes of untouched nets then change too, so a round's own timing before routing is not what sign-off reads; the threshold-voltage stage, which changes no route, closes what the routing leaves.
- Revision B (1x2 and 2x1 coalescing under CTRL[1], `eco/`, `signoff/tfu_top_revb.toml`) is signed off on the database that revision A signs off (run `signoff_top_revb6`). Its worst slew is 0.3096 ns and its hold slack +2.2 ps, so its margins are 10 ps and 2 ps. Its bench cases are written at build time from the model by `eco/revb_cases.py`, like the patched copy of the RTL.
- The SRAM rings on M5 of the architecture were dropped at the top, because they floated; the top's M5 straps cross the two top SRAMs instead.
- Two bank mutant survivors (lock decrement bit 3, previous-line update on a held lookup) and one top survivor (a reset value reloaded before use) change no output under the port rules; this is argued in `runs/function.rst`, not proved by a tool.
- The asynchronous FIFO clears both pointers from two independently synchronised resets; a reset race that makes the slower side read a Gray jump is guarded (the core side copies the far pointer for three cycles after reset) but no simulation can show the race.
- The top bench does not check `breq_hold` during a `tex_stall`; a trace monitor showed it low at 12 release-buffer entries.
- The stacked IR script models each bank as one load per supply strap; the flat timing script has no case yet in which no path is constrained.
- Sign-off times the SRAMs from typical views under a 10% derate, and the kit has one set of RC rules for both corners.
