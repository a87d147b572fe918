# Mukdahan-TFU

Mukdahan-TFU is the foveated texture fetch unit of one shader core of a headset GPU, in ASAP7 at 1.067 GHz (937 ps).
On hits it returns two bilinear samples (eight 32-bit texels) per cycle, in order, exactly 16 cycles after acceptance.
It reads a shading-rate image to bias the level of detail, coalesces lookups at coarse rates, and fetches 4x4-texel blocks from four cache bank partitions over one credit-based L2 port.
The design has two levels: the bank partition `tfu_bank`, hardened once and placed four times, and the top `tfu_top`, with ten SRAMs in all.
Revision B is a functional ECO on revision A (1x2 and 2x1 coalescing under CTRL[1], `eco/`).

![tfu_top revision A after its post-route ECO stage: banks (blue), SRAMs (green), front end (light blue), east unit (orange), fill arbiter (green), configuration registers (pink)](runs/img/tfu_top_eco9_units.png)

The picture is revision A's signed-off top (ECO try `top_strip_h5_eco9`, commit a7f9019), drawn by `flow/tfu_top/placement_image.py` with the supply mesh left out.

## Sign-off state

**The design is not signed off as a whole.**
It is signed off only when one `make signoff` run from a clean checkout gives SIGNOFF PASS at every level and revision and the project's own checks pass on its databases.
That run has not been made: the two tries from clean checkouts stopped in the bank's ECO stage, and its critical path is about 6 to 6.5 h, over the 6 h bound (`runs/tfu_top.rst`, section make signoff from a clean checkout).

- Revision A: SIGNOFF PASS, 28 checks, on the rebuilt top after its post-route ECO stage (run `signoff_top_strip_h5_eco9`, commit a7f9019). Its slew-stage database comes from run `top_strip_h5`; the ECO stage ran at commit a7f9019.
- The bank: SIGNOFF PASS, 27 checks, on the database of run `signoff_bank5` (run `signoff_bank_h9`, commit a7f9019); its fast timing view is written at a 15 ps input slew from that commit on.
- Revision B: laid out again on revision A's signed-off database, SIGNOFF FAIL with 28 checks passing (frozen, the goal of 36 of 300 cells, equivalence, DRC and LVS among them) on one hold endpoint at SS, -0.48 ps on `l2_fill_data[47]` (run `signoff_top_revb_eco9`, commit a7f9019).
- Flat timing, stacked IR and scan flush on revision A's database: see the table below.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Hit throughput | 2 samples per cycle | 2.0 | `function_top_fill3`, 08af496 |
| Hit latency | constant, at most 16 cycles | 16 in every run | `function_top_fill3`, 08af496 |
| Miss latency | 20 + L2 latency (specification) | 29 cycles at the bench's shortest L2 setting, 28 before the pair registers | design review 3-1, db1bc5e |
| Core clock, bank | 937 ps | setup +2.0 ps (SS), hold +3.3 ps (FF) | `signoff_bank_h9`, a7f9019 |
| Core clock, top (revision A) | 937 ps | setup +3.4 ps (SS), hold +4.2 ps; no slew pin over 320 ps | `signoff_top_strip_h5_eco9`, a7f9019 |
| Clock tree, top | port registers within 46.85 ps of the mean; clock-pin slew 60 ps at TT | port skew 39.9 ps; clock-pin slew 58.1 ps | `signoff_top_strip_h5_eco9`, a7f9019 |
| Flat timing (project's own) | no miss | revision A: met in both modes at SS and FF, setup +3.4 ps, hold +3.3 ps; core_clk spread 119.5 ps at SS | `flat_strip_h5_eco9`, a7f9019 |
| Revision B | signed off on revision A, at most 300 ECO cells | 36 cells; frozen and equivalence pass; setup +5.2 ps, hold -0.48 ps at SS at one endpoint, not closed | `signoff_top_revb_eco9`, a7f9019 |
| Static IR drop | 3% per rail | bank 0.54%, top 1.98%; stacked 2.520% at the worst bank rail | `signoff_bank5`, `signoff_top_strip_h5_eco9`, `stacked_ir_strip_h5_eco9` |
| Scan | every chain flushes | 5 chains of revision A | `scan_reva_strip_h5_eco9` |
| SLVT share | 32% at each level | bank 6.2%, top 13.7% | `vt_eco2`, `vt_eco9` |
| Cells | about 120,000 | 122,286 in all (sign-off count) | `signoff_top_strip_h5_eco9` |
| Die area | bank 13,950 to 14,800 um2, top at most 107,000 um2 | bank 14,375 um2, top 103,912 um2 | `signoff_bank5`, `signoff_top_strip_h5_eco9` |
| Bench coverage | 90% lines and branches | top 99.5% / 99.3%, bank 100% / 100% | `function_top_stallsplit1`, bank run in `runs/function.rst` |
| Mutants | 85% of 30, 70% of 20 control | top 30 of 30, 19 of 20; bank 29 of 30 (1 set aside by rule), 20 of 20; both survivors proved equivalent | `function_top_stallsplit1`, `mutant_equiv1` |

## Open items

- `make signoff` has not completed from a clean checkout, and its critical path (about 6 to 6.5 h) is over the 6 h bound. Revision A's signed-off database starts from the slew stage of run `top_strip_h5`, not from a rebuild at the current commit.
- Revision B misses hold at SS by 0.48 ps at one L2 fill input: its layout ECO routes every net again, and its stages repair hold only at FF (`runs/revb.rst`). Its flat timing, stacked IR and scan flush on this database are recorded there; `signoff/pending` keeps the two flat rows until revision B meets them.
- After routing, the west strip's registers run about 50 ps behind the east strip's; the lag arises below the east strip's clock gates between global route and extraction, and the router's estimate shows it the other way (`runs/tfu_top.rst`). The ECO stage moves port registers nearer the mean instead.
- Revision A's setup margin is +3.4 ps, under the +5.1 ps of the earlier top; setup is closed only by the post-route ECO stage.
- The bank is signed off with a BUFx2 on each input; its slow and typical views are timed at the 250 ps input limit and its fast view at 15 ps (`runs/tfu_bank.rst`, `doc/integration.rst`).
- The wrapper FIFOs are not safe under a core reset in mid-traffic: a formal check at the AHB-Lite port (`make proof-fifo-port`, run `fifo_port1`) finds a read that ends OKAY with a word the core side never wrote for it, when the response FIFO's core side follows the reset before the slave sees it and two synchroniser first stages settle one edge late. The power-up and fabric-reset cases found no counterexample in 120 steps, and their proofs were undecided at 60 min. The FIFO check (`make proof-fifo-reset`) fails as well. Neither is in `make test`, and the RTL is unchanged (`runs/function.rst`).
- The front end's mutant proof compares entry fields only while `breq_valid` is high and assumes both SRAM copies start equal (`make proof-mutant-equiv`).
- The top bench judges `breq_hold` in the stall run's split half only in the windows after stalls of 8 cycles or more (48 of 1,084 cycles, run `function_top_stallsplit1`).
- The RTL assertion in `tfu_fill` (configuration load with misses in flight) fires before reset in a Verilator build with random initial values (`+verilator+rand+reset+2`); sign-off's runs do not use that setting.
- The hand-off check differs from sign-off in shift mode (+62 to +132 ps setup at the top), since sign-off reads the kit's sequential Liberty without the clock gates' `when` conditions (`doc/integration.rst`).
- Sign-off times the SRAMs from typical views under a 10% derate, and the kit has one set of RC rules for both corners.

## Building and testing

`signoff`, the machine's sign-off command, is a tool this project needs, with OpenROAD-flow-scripts, OpenROAD, Yosys, SymbiYosys, Verilator, Icarus Verilog, KLayout and Python 3 with pytest.

    make test        # the CI checks; .ci/run installs what they use and runs this (about 20 minutes)

`make test` runs the model tests, the multicycle proof, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the bank through placement with `signoff run --early`, the top through synthesis with `signoff run --early`, the floorplan and scan checks and the four-state reset check.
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
