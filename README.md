# Mukdahan-TFU

Mukdahan-TFU is the foveated texture fetch unit of one shader core of a headset GPU, in ASAP7 at 1.067 GHz (937 ps).
On hits it returns two bilinear samples (eight 32-bit texels) per cycle, in order, exactly 16 cycles after acceptance.
It reads a shading-rate image to bias the level of detail, coalesces lookups at coarse rates, and fetches 4x4-texel blocks from four cache bank partitions over one credit-based L2 port.
The design has two levels: the bank partition `tfu_bank`, hardened once and placed four times, and the top `tfu_top`, with ten SRAMs in all.
Revision B is a functional ECO on revision A (1x2 and 2x1 coalescing under CTRL[1], `eco/`).

![tfu_top revision A after its post-route ECO and threshold-voltage stage: banks (blue), SRAMs (green), front end (light blue), east unit (orange), fill arbiter (green), configuration registers (pink)](runs/img/tfu_top_clean16_reva_units.png)

The picture is revision A of run `make_signoff_clean16`, the database that signs off, drawn by `flow/tfu_top/placement_image.py` with the supply mesh left out. Revision B and the bank of the same run are `runs/img/tfu_top_clean16_revb_units.png` and `runs/img/tfu_bank_clean16_6_final.png`.

## Sign-off state

Run `make_signoff_clean16` (`runs/tfu_top.rst`) built every level from a clean clone in one build folder, in two invocations of `make -k signoff`; its checkout moved from d005c2f to 7d13b5a, aa76e29 and e4d012b, and no stage's inputs changed after it had run.

- Bank: **SIGNOFF PASS**, 27 checks; setup +3.0 ps at SS, hold +2.1 ps at FF.
- Revision A: **SIGNOFF PASS**, 28 checks; setup +5.1 ps at SS, hold +0.4 ps at SS and +1.2 ps at FF; crossings 10 of 10 items.
- Revision B: **SIGNOFF FAIL**, 28 checks passing, failed: slack. Hold misses by 0.6 ps at SS at one endpoint, `l2_fill_data[114]` into `fill_data[114]`, in func and in shift (listed in `signoff/pending`). Setup +5.2 ps at SS, hold +1.2 ps at FF; `[frozen]` 11 of 11; 36 ECO cells of 300.
- The project's own checks pass on the bank and revision A. On revision B, flat timing misses hold at SS by the same 0.6 ps; its other checks pass.

**The design is not signed off**: revision B fails sign-off. Release 1.0 is not made.

The layout of the current RTL holds the reset mends of commits 7aee08c and 56e19f5: the AHB-Lite slave takes `hresetn` from the port, and each wrapper FIFO empties on either reset through a drain handshake and clears its pointers.
The layout delivered before it (`make_signoff_clean10`, commit e9f2c85, which failed sign-off) carries three faults, and the tests that show them pass on the current RTL and its netlists:

1. A write whose address phase is sampled at the first hclk edge after `hresetn` rises ends OKAY with no effect (serious).
2. Under a core reset in mid-traffic, a read can end OKAY with a word that the core side never wrote for it (serious).
3. With core_clk slower than hclk, a transfer 1 to 3 hclk cycles after either reset is never answered, and `hreadyout` holds the bus.

Those tests are the top bench's reset tests (in sign-off's bench check on the RTL and its gate-level check on the synthesised and final netlists), the four-state check with transfers (RTL, synthesised and final netlists), and the FIFO and port proofs (RTL); each fails on the RTL before the mend (table below).

## Targets and results

Each figure comes from the run and commit named beside it; those of `make_signoff_clean16` (commits d005c2f to e4d012b, the RTL of 56e19f5) are in `runs/tfu_top.rst`, with excerpts of its sign-off in `runs/reports/tfu_top_clean16_reva_signoff_*.txt` and `runs/reports/tfu_top_clean16_revb_signoff_*.txt`.
Figures of runs before 7aee08c are of the RTL and constraints before the reset mend.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Hit throughput | 2 samples per cycle | 2.0 | `function_top_fill3`, 08af496 |
| Hit latency | constant, at most 16 cycles | 16 in every run | `function_top_fill3`, 08af496 |
| Miss latency | 20 + L2 latency (specification) | 29 cycles at the bench's shortest L2 setting, 28 before the pair registers | design review 3-1, db1bc5e |
| Core clock, bank | 937 ps | setup +3.0 ps (SS), hold +2.1 ps (FF); SIGNOFF PASS, 27 checks | `make_signoff_clean16`, d005c2f to e4d012b |
| Scan enable, bank | 40% of the 10 ns shift period outside | setup +5,444 ps (SS), hold +18.3 ps (FF) in sign-off | `make_signoff_clean11`, 7aee08c |
| Scan enable, top | 40% of the 10 ns shift period outside | revision A: hold +269.8 ps (SS), +131.5 ps (FF), setup +601.2 ps (SS) at 7,967 endpoints; revision B: hold +269.8 ps (SS), +131.5 ps (FF), setup +600.7 ps (SS) at 7,969 endpoints; in sign-off | `make_signoff_clean16`, d005c2f to e4d012b |
| AHB-Lite port after each reset | a transfer in the first cycle after a reset works; no hang; OKAY only with the core side's answer | bench passes (first write after `hresetn`, pairs across a core reset, the first six hclk cycles after either reset at the ends of the clock range); it fails on the RTL before the mend | `function_top_ahbresets1`, a312794; bench 16 of 16 again in CI at 37ebcd1 |
| Four-state reset | every control output known after the release, transfers end | RTL, synthesised and final netlists of both revisions: 14 of 14 checks; the RTL and netlists before the pointer clear fail, and so does a final netlist with one control flop's input tied to x | `xprop_transfer1`, 56e19f5; `xprop_final1` in `make_signoff_clean16`, d005c2f to e4d012b |
| Wrapper FIFO reset (formal) | proven | all four set-ups proven on abc pdr (28 to 39 min) through `make proof-fifo-reset`'s test; a bad input fails | `fifo_reset4`, aa76e29 (RTL of 56e19f5) |
| AHB-Lite port (formal) | proven | all five set-ups proven, every property, by k-induction with 59 lemmas; three bad inputs fail; 7 min, in `make test` | `fifo_port3`, 56e19f5 |
| Core clock, top (revision A) | 937 ps | setup +5.1 ps (SS), hold +0.4 ps (SS), +1.2 ps (FF); SIGNOFF PASS, 28 checks | `make_signoff_clean16`, d005c2f to e4d012b |
| Clock tree, top | port registers within 46.85 ps of the mean; clock-pin slew 60 ps at TT | port skew 45.8 ps (revision A) and 46.1 ps (revision B) at SS (`fill_data[34]`); clock-pin slew 39.3 and 39.5 ps at TT | `make_signoff_clean16`, d005c2f to e4d012b |
| Flat timing (project's own) | no miss | revision A: met in both modes at SS and FF (setup +5.1 ps, hold +0.4 ps at SS; hold +1.2 ps at FF); revision B: met at FF, hold -0.6 ps at SS in both modes (miss); core_clk spread 131.0 ps at SS | `make_signoff_clean16`, d005c2f to e4d012b |
| Revision B | signed off on revision A, at most 300 ECO cells | SIGNOFF FAIL, 28 checks passing: hold -0.6 ps at SS at one endpoint (miss); setup +5.2 ps; 36 cells added, 0 moved | `make_signoff_clean16`, d005c2f to e4d012b |
| Static IR drop | 3% per rail | bank 0.61%, top 1.99% (both revisions); stacked 2.598% at `u_bank0` VDD (both revisions) | `make_signoff_clean16`, d005c2f to e4d012b |
| Scan | every chain flushes | the bank's 4 chains, revision A's 5 chains (7,375, 7,375, 7,375, 7,380, 259 flops) and revision B's 5 (7,375, 7,377, 7,375, 7,380, 259) | `make_signoff_clean16`, d005c2f to e4d012b |
| SLVT share | 32% at each level | bank 6.1%, top 13.0% (revision A and revision B) | `make_signoff_clean16`, d005c2f to e4d012b |
| Cells | about 120,000 | 122,467 in all (sign-off count, revision A) | `make_signoff_clean16`, d005c2f to e4d012b |
| Die area | bank 13,950 to 14,800 um2, top at most 107,000 um2 | bank 14,375 um2, top 103,912 um2 | `make_signoff_clean16`, d005c2f to e4d012b |
| Bench coverage | 90% lines and branches | top: 99.5% lines, 99.6% branches in sign-off (revision A); bank passes sign-off's coverage check | `make_signoff_clean16`, d005c2f to e4d012b |
| Mutants | 85% of 30, 70% of 20 control | top: 100% of mutants, 95% of control mutants, one control survivor (`u_front.count_ge16`'s reset value); bank passes; both earlier survivors proved equivalent | `make_signoff_clean16`, d005c2f to e4d012b; `mutant_equiv1` |

## Open items

- `make_signoff_clean16` is not one uninterrupted `make signoff` at one commit: it ran in two invocations in one build folder, and its checkout moved from d005c2f to e4d012b on the way (`runs/tfu_top.rst`). A `make signoff` from a clean checkout of the last commit has not been run; by make_signoff_clean16's stage times its critical path takes about 11 h here.
- Revision B misses hold by 0.6 ps at SS at `fill_data[114]` (func and shift), so it is not signed off. Its port budgets count from the register at core_clk's mean arrival, 0.9 ps earlier than in revision A, and the path (the port, `input70`, a BUFx2 already RVT) has no cell left to slow. A delay cell ahead of the D pin by a scripted ECO on the routed database, or a hold step in revision B's threshold-voltage stage that reaches port paths, would mend it; neither has run (`runs/revb.rst`).
- Hold margins at sign-off are thin: revision A +0.4 ps at SS and +1.2 ps at FF (`l2_fill_data[114]` into `fill_data[114]`, `fill_data[38]` into `bfill_data[294]`), the bank +2.1 ps. The threshold-voltage stage found no cell left to slow on the paths into `fill_data[114]` and `fill_data[48]`. The bank's margin is under the 4 to 6 ps by which flat timing can read a block's hold worse; flat timing of revision A reads the same +0.4 ps and +1.2 ps.
- Setup at the top is closed only by the post-route ECO stage and the threshold-voltage stage after it: sign-off reads -41.5 ps on the slew stage's database and +5.1 ps after them (make_signoff_clean16).
- The cause of DRT-1231 in the post-route ECO's detailed route is not found. In make_signoff_clean15 and make_signoff_clean16 the route ended clean in its first try; on make_signoff_clean12's database it went to its retry and ended with 108 violations (run eco_trial1). Neither the clock rules' relaxation nor a new spacing rule moves the access points of untouched pins in any number (run pin_access_probe1).
- The flow's SDC uses one `scan_en` offset for both corners, the slow corner's, so at FF it asks for 165 ps more hold than sign-off.
- After routing, the west strip's registers run about 50 ps behind the east strip's; the lag arises below the east strip's clock gates between global route and extraction (`runs/tfu_top.rst`). The ECO stage moves port registers nearer the mean instead; core_clk's port skew is 45.8 ps at SS against 46.85 ps.
- `hresetn` into the AHB-Lite slave's seven registers is listed as crossing scheme `other`, which sign-off takes on its reason and does not verify. The SDC times that path on hclk, and the top bench's reset tests cover the first transfer after the release.
- The fast views are hold views: their clock-to-output arcs hold the earliest arrival, so setup read from them at FF is optimistic by up to 12.3 ps (bank) and 14.7 ps (top). Setup is signed off at SS from the slow views (`doc/integration.rst`).
- The bank is signed off with a BUFx2 on each input; its slow and typical views are timed at the 250 ps input limit and its fast view at 15 ps (`runs/tfu_bank.rst`, `doc/integration.rst`).
- The port proof checks safety only: a transfer that never ends is caught by the benches and the four-state check, not by the proof. The FIFO reset proof (`make proof-fifo-reset`, about 2 h 10 min in all) is not in `make test`.
- The bench runs the synchronisers without metastability, so it covers the release after exactly two edges; the spread of two to three edges is covered by the formal checks only.
- The four-state netlist check reads the SRAM models of `tb/models`, which treat an unknown enable as no access; that is optimistic.
- The front end's mutant proof compares entry fields only while `breq_valid` is high and assumes both SRAM copies start equal (`make proof-mutant-equiv`).
- The top bench judges `breq_hold` in the stall run's split half only in the windows after stalls of 8 cycles or more (48 of 1,084 cycles, run `function_top_stallsplit1`).
- The RTL assertion in `tfu_fill` (configuration load with misses in flight) fires before reset in a Verilator build with random initial values (`+verilator+rand+reset+2`); sign-off's runs do not use that setting.
- The hand-off views are written with the kit's sequential Liberty as shipped; an integrator who times shift mode must remove the clock gates' `when` conditions on their CLK to GCLK arcs, as the hand-off check now does (`doc/integration.rst`).
- Sign-off times the SRAMs from typical views under a 10% derate, and the kit has one set of RC rules for both corners.

## Building and testing

`signoff`, the machine's sign-off command, is a tool this project needs, with OpenROAD-flow-scripts, OpenROAD, Yosys, SymbiYosys, Verilator, Icarus Verilog, KLayout and Python 3 with pytest.

    make test        # the CI checks; .ci/run installs what they use and runs this (64 minutes at e4d012b, run ci_e4d012b)

`make test` runs the model tests, the multicycle proof, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the bank through placement with `signoff run --early`, the top through synthesis with `signoff run --early`, the top through placement with `signoff run --only crossings`, the floorplan and scan checks, the four-state reset check and the AHB-Lite port proof.
Every other target, with its time, is in `doc/build.rst`.
`build/` holds every generated file and is not committed.

## Documents

- `doc/specification.rst`: the plan, which is the specification.
- `doc/interface.rst`: ports, registers and behaviour at both levels.
- `doc/integration.rst`: clocks, resets, port rules and the hand-off views.
- `doc/design_review.rst`: review findings and the architecture change after freeze.
- `doc/loops.rst`: the loops restructured to meet the period, with slack before and after.
- `doc/build.rst`: build and test targets.
- `runs/`: run records (`*.rst`), the table of runs (`runs.csv`) and sign-off rows (`signoff.csv`).
