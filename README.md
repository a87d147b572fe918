# Mukdahan-TFU

Mukdahan-TFU is the foveated texture fetch unit of one shader core of a headset GPU, in ASAP7 at 1.067 GHz (937 ps).
On hits it returns two bilinear samples (eight 32-bit texels) per cycle, in order, exactly 16 cycles after acceptance.
It reads a shading-rate image to bias the level of detail, coalesces lookups at coarse rates, and fetches 4x4-texel blocks from four cache bank partitions over one credit-based L2 port.
The design has two levels: the bank partition `tfu_bank`, hardened once and placed four times, and the top `tfu_top`.
It holds ten SRAMs: two fakeram7_64x256 in each bank, a fakeram7_256x32 rate-image cache and a fakeram7_64x256 descriptor cache at the top.

![tfu_top after its second post-route ECO round](runs/img/tfu_top_eco2_6_final.png)

Figures come from the runs named beside them, each with its commit; this README describes the tree as landed.

The picture is the top after its second post-route ECO round (run `top_eco2`, commit 3ae8eba): four banks in one column under the M8 and M9 supply mesh, the front end and both top SRAMs on the west edge, the east unit in the 50 um east strip.

**The bank is signed off; the top is not.** `signoff run signoff/tfu_bank.toml` ends in SIGNOFF PASS on the bank's post-route ECO database (run `signoff_bank3`).
The top has been through detailed routing, GDS and a whole `signoff run` on its final database (run `signoff_top_base`), which failed on timing, electrical rules and port clock skew.
Most of those misses came from clock groups that routed 60 to 85 ps later than the tree build estimated.
The top's post-route ECO (`tfu_top-eco`) moves those groups, repairs slew, capacitance, setup and hold, and routes every net again (run `signoff_top_reva`: setup -287.7 ps).
A second round (`tfu_top-eco2`) replaces that round's delay-cell wire buffers, times its repairs with every touched net estimated, strengthens the drivers of long routed nets and moves the port registers over the skew limit.
On its database (run `signoff_top_reva2`) setup misses by 68.9 ps at 33 endpoints, hold by 30.1 ps at 5 port registers, clock slew at one pin and slew at 15 pins; port skew, capacitance, DRC, LVS, IR drop and the function checks pass.
Revision B, the functional ECO, is laid out by script on that database (`make revb-eco`); its sign-off (run `signoff_top_revb3`) passes equivalence with the patched RTL, the frozen rules and the 300-cell goal, and misses timing as revision A does.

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
| Core clock, top | 937 ps | sign-off -68.9 ps (func, SS), 33 of 16,617 endpoints, after the second post-route ECO round; -287.7 ps after the first, -378.4 ps before it | `signoff_top_reva2`; `signoff_top_reva`; `signoff_top_base` |
| Hold | met at SS and FF | bank +3.3 ps (FF); top -30.1 ps (FF) at 5 port registers after the second ECO round, -4.5 ps after the first, -77.6 ps before it | `signoff_bank3`; `signoff_top_reva2`; `signoff_top_reva`; `signoff_top_base` |
| Flat timing across the hierarchy | (project's own) | func SS setup -72.5 ps (top into u_bank0, 3.6 ps under the top's own -68.9 ps), hold +24.0 ps; func FF hold -4.2 ps; core_clk arrival spread 181.9 ps (SS) | `make flat-timing`, run `flat_eco2` |
| Partition outline | 2:1, 52% starting utilisation | die 169.56 x 84.78 um, 51.89% at floorplan, 54.90% final | `make check-plan-bank` on the final database |
| Bank routing layers | M1 to M6 | routed to M6, supply pins on M6 | `check-plan-bank` |
| Top | banks in a column, channels at most 12 um, routing to M7 | 5.4 um channels with no cells; routed to M7 | `top_place10`, `top_route1` |
| SLVT share | at most 32% at each level | bank 6.2% (1,833 of 29,583 cells), top 17.6% (6,327 of 35,966), final databases, taps, fill and decap left out | `vt_eco2` |
| Static IR drop | at most 3% per rail | bank 0.54% (3.78 mV) alone; top 1.99% (13.9 mV); stacked 2.467% | `signoff_bank3`; `signoff_top_reva2`; `stacked_ir_eco2` |
| Cells | about 26,000 a bank, 16,000 top, 120,000 in all | bank 25,716 at synthesis, 29,580 placed and routed; top 28,152 at synthesis, 29,769 placed | `signoff_bank3`; `top_place10` |
| Functional ECO (revision B) | signed off on top of revision A | the layout ECO on revision A's database adds 2 flops and 23 gates (31 cells added or moved, against 300); equivalence with the patched RTL, frozen and the revision B bench pass; not signed off: setup -68.9 ps (50 endpoints), hold -31.6 ps, clock slew and 26 slew pins, revision A's misses plus its own read-back OR on bit 1 of the read data | `signoff_top_revb3`; `signoff_top_revb2` (`runs/revb.rst`) |
| Sign-off | SIGNOFF PASS at every level | bank PASS; top revision A OPEN, revision B FAIL (slack, clocks, electrical) | `signoff_bank3`; `signoff_top_reva2`; `signoff_top_revb3` |

Function checks, from `signoff run --only lock,design,bench,coverage,mutants` (commit a49c3c0 and later):

| Level | Bench runs | Lines / branches covered | Mutants caught (bar) | Control mutants (bar) |
|---|---|---|---|---|
| tfu_bank | 8 pass | 100% / 100% | 28 of 30 (26) | 20 of 20 (14) |
| tfu_top | 12 pass | 99.2% / 99.1% | 30 of 30 (26) | 19 of 20 (14) |

### Size

REF_DEPTH is 8, set by the plan's rule (nearest 26,000 cells a bank): the bank synthesizes to 29,761 cells at REF_DEPTH 16 and 26,761 at 8 in the same flow.
The top's own logic is about 1.8 times its plan, mostly the east unit's 12-beat release buffer and its prefetch registers, which keep `breq_hold` low through a `tex_stall`.
The specification records the corrected sizes.
Sign-off counts 23,601 logic cells in the bank and 26,263 at the top, 120,667 in all (`all_levels_cells`, run `signoff_top_base`); placed and routed, the bank has 29,580 cells and the top 35,735.

## Sign-off

Each level has had a whole `signoff run` (both modes, every corner).

| Level | Verdict | Failing checks | Run |
|---|---|---|---|
| tfu_bank | SIGNOFF PASS | none | `signoff_bank3` (post-route ECO database, `--record`) |
| tfu_top | SIGNOFF OPEN | after the second ECO round: timing: slack (setup -68.9 ps at SS, 33 endpoints; hold -30.1 ps at FF, 5 port registers from their input ports), clocks (clock slew 76.8 ps against 60 ps at `east_taken/CLK`, TT); electrical: slew at 15 pins. After the first round (`signoff_top_reva`): setup -287.7 ps, hold -4.5 ps, port skew 79.2 ps, slew at 105 pins and capacitance at 14. Before the ECO (`signoff_top_base`): setup -378.4 ps, hold -77.6 ps, port skew 123.8 ps | `signoff_top_reva2` (second round's database, `--record`); `signoff_top_reva`; `signoff_top_base` |
| tfu_top revision B | SIGNOFF FAIL | timing: slack (setup -68.9 ps at SS, 50 endpoints; hold -31.6 ps at FF, the same 5 port registers as revision A), clocks (clock slew 76.6 ps at `east_taken/CLK`, TT); electrical: slew at 26 pins. Equivalence, frozen, the ECO goal, DRC, LVS and the function checks pass | `signoff_top_revb3` (`--record`); `signoff_top_revb2`; `signoff_top_revb1` on the first round's database |

At the top, in run `signoff_top_reva2`, routing, DRC, LVS, grid, IR drop (1.99%, 13.9 mV), power (126.9 mW with the banks' own runs), gatesim, equivalence, the RTL match, structure, crossings, macros, levels, sdc, constrained and exceptions pass, 26 checks in all; the kit has no antenna rules.
`runs/signoff.csv` now holds the top's row, and `signoff/pending` lists what still fails at the top.

The project's own measures:

| Measure | Limit | Result | Run |
|---|---|---|---|
| Flat timing, func | none of its own | after the second ECO round: SS setup -72.5 ps (top into `u_bank0` fill data, 28 endpoints; top to top -68.9 ps, the top's own figure), hold +24.0 ps; FF hold -4.2 ps at one port endpoint, setup +160.6 ps; inside each bank setup +10.0 ps (SS), as the bank alone. The top's own FF hold (-30.1 ps) is worse than flat, since flat port budgets count from the mean clock arrival of every register of the hierarchy, the banks' included | `make flat-timing`, run `flat_eco2` |
| Flat timing, shift | none of its own | after the second ECO round: SS setup +646.8 ps; FF hold -4.2 ps | `flat_eco2` |
| Clock arrival across the hierarchy, core_clk, SS | (skew feeds timing) | after the second ECO round 434.2 to 616.2 ps, spread 181.9 ps (FF 127.3 ps); before the ECO 433.6 to 699.0 ps, spread 265.4 ps | `flat_eco2`; `flat_base` |
| Static IR drop stacked | 3% per rail | worst 2.467% (u_bank0 VDD: top 13.49 mV at its pins plus the bank's own 3.78 mV), on the second round's database | `make stacked-ir`, run `stacked_ir_eco2` |
| Utilisation by the project's definition | bank 52% +/- 1 at floorplan | 51.89% at floorplan, 54.90% final | `make check-plan-bank` |
| SLVT share | 32% | bank 6.2%, top 17.6%, final databases; taps, fill and decap are not counted | `flow/scripts/vt_share.tcl`, run `vt_eco2` |
| Scan shift through every chain | every bit after exactly the chain length | final netlists: bank chains of 1,366 to 1,367 flops; top core chains of 7,241 to 7,245 flops through the banks and the fabric chain of 248 | `make scan-flush-bank`, `make scan-flush-top` |

The stacked figure treats each bank as one load at the middle of each of its supply pin straps, as the solver does, which is the worst place; the top's own drop along a strap is mostly under 0.4 mV.

## Building and testing

The tools are those of the machine: `signoff` (the project's sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with pytest.
`make model` also needs Debian's `rumur`.

| Command | What it does | Time |
|---|---|---|
| `make test` | The CI checks: model tests, the stacked IR script's tests and the multicycle proof, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the bank through placement with `signoff run --early`, the floorplan and scan target check, and the four-state reset check. `.ci/run` installs what it needs and runs this. | about 20 min (a fresh clone took 22 min at commit 60a3889, 60 checks passed) |
| `make -f flow/tfu_bank.mk tfu_bank-place` (or `-cts`, `-grt`, `-route`, `-final`, `-eco`) | The bank flow to that stage, in `build/tfu_bank`; `-eco` is the post-route ECO (FLOW_VARIANT `eco`) that sign-off reads. | 15 min (place) to 30 min (route, 8 threads) |
| `make -f flow/tfu_top.mk tfu_top-place` (or `-cts`, `-grt`, `-route`, `-final`) | The top flow; it needs the bank's abstract and views (`tfu_bank-abstract`, `tfu_bank-views`). | 15 min (place) to 100 min (route, 8 threads) |
| `make -f flow/tfu_top.mk tfu_top-eco` | The top's first post-route ECO round (FLOW_VARIANT `eco`): clock groups balanced, one gated leaf split, slew, capacitance, setup and hold repaired, every net routed again in detail, then extraction and GDS. | about 100 min at 12 threads |
| `make -f flow/tfu_top.mk tfu_top-eco2` | The second round on the first's database (FLOW_VARIANT `eco2`, which sign-off reads): delay-cell wire buffers replaced, port registers moved, long nets' drivers strengthened, repairs timed with every touched net estimated, every net routed again. | about 90 min at 8 threads |
| `make revb-eco` | Revision B's layout ECO (`flow/scripts/functional_eco.tcl`) on the database that revision A signs off, then extraction and GDS (FLOW_VARIANT `revb`). | about 55 min at 12 threads |
| `make -k signoff` | Every level from a clean checkout: the bank to its ECO database, its views, the top to GDS and both ECO rounds, revision B, and `signoff run` at each level and revision (`-k` goes on when a check fails). | about 8 hours |
| `make flat-timing FLAT_CORNER=slow FLAT_MODE=func` | Flat timing of the whole hierarchy from both levels' sign-off netlists and SPEF. | 2 min a run |
| `make stacked-ir` | Stacked static IR drop from both levels' sign-off runs. | 2 min |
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

- Top timing, clocks and electrical rules after the second post-route ECO round (run `signoff_top_reva2`): setup -68.9 ps (33 endpoints), hold -30.1 ps at FF (5 port registers from their input ports), clock slew 76.8 ps at `east_taken/CLK`, slew at 15 pins (`signoff/pending`). After the first round (`signoff_top_reva`): setup -287.7 ps, hold -4.5 ps, port skew 79.2 ps. Before the ECO (`signoff_top_base`): setup -378.4 ps, hold -77.6 ps.
- Most of what remains comes from the second round's own port register moves: the moved registers arrive about 50 ps later than the move predicted, and its hold repair, timing both corners in one session, did not see their input ports' hold at FF. A third round is planned in `runs/tfu_top.rst` and has not been run.
- Each ECO round routes every net again (about 70 minutes), because the router stopped on DRT-1231 at untouched pins whenever it kept the untouched wires (runs `top_eco_clock1`, `top_eco_clock2`). The routes of untouched nets then change too, so a round's own timing before routing is not what sign-off reads.
- Flat timing shows setup -72.5 ps on the fill data into `u_bank0`, 3.6 ps under the top's own figure (run `flat_eco2`).
- Revision B (1x2 and 2x1 coalescing under CTRL[1], `eco/`, `signoff/tfu_top_revb.toml`) is not signed off (run `signoff_top_revb3`, on the second round's database). Equivalence with the patched RTL, frozen (31 cells added or moved of 300), bench, gatesim, DRC and LVS pass. It carries revision A's misses (hold -31.6 ps; clock slew 76.6 ps; slew at 26 pins), and its read-back OR2 (77 ps) on bit 1 of the read data sets its worst setup path, -68.9 ps. Folding that OR into the read mux's last NAND2 has not been done (`runs/revb.rst`). Its bench cases are written at build time from the model by `eco/revb_cases.py`, like the patched copy of the RTL.
- The SRAM rings on M5 of the architecture were dropped at the top, because they floated; the top's M5 straps cross the two top SRAMs instead.
- Two bank mutant survivors (lock decrement bit 3, previous-line update on a held lookup) and one top survivor (a reset value reloaded before use) change no output under the port rules; this is argued in `runs/function.rst`, not proved by a tool.
- The asynchronous FIFO clears both pointers from two independently synchronised resets; a reset race that makes the slower side read a Gray jump is guarded (the core side copies the far pointer for three cycles after reset) but no simulation can show the race.
- The top bench does not check `breq_hold` during a `tex_stall`; a trace monitor showed it low at 12 release-buffer entries.
- The stacked IR script models each bank as one load per supply strap; the flat timing script has no case yet in which no path is constrained.
- Sign-off times the SRAMs from typical views under a 10% derate, and the kit has one set of RC rules for both corners.
