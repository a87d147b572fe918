# Mukdahan-TFU

Mukdahan-TFU is the foveated texture fetch unit of one shader core of a headset GPU, in ASAP7 at 1.067 GHz (937 ps).
On hits it returns two bilinear samples (eight 32-bit texels) per cycle, in order, exactly 16 cycles after acceptance.
It reads a shading-rate image to bias the level of detail, coalesces lookups at coarse rates, and fetches 4x4-texel blocks from four cache bank partitions over one credit-based L2 port.
The design has two levels: the bank partition `tfu_bank`, hardened once and placed four times, and the top `tfu_top`, with ten SRAMs in all.
Revision B is a functional ECO on revision A (1x2 and 2x1 coalescing under CTRL[1], `eco/`).

![tfu_top revision A after its post-route ECO and threshold-voltage stage: banks (blue), SRAMs (green), front end (light blue), east unit (orange), fill arbiter (green), configuration registers (pink)](runs/img/tfu_top_clean9_units.png)

The picture is revision A of run `make_signoff_clean9` (commit 138653e), drawn by `flow/tfu_top/placement_image.py` with the supply mesh left out.

## Sign-off state

**The design is not signed off, and release 1.0 is not made.**
The design is signed off only when one `make signoff` run from a clean checkout gives SIGNOFF PASS at every level and revision and the project's own checks pass on its databases.
Every level and revision now ends in SIGNOFF PASS inside `make signoff`; the project's flat timing misses hold at FF by 5.4 ps.

The latest run is `make_signoff_clean9` (`runs/tfu_top.rst`):

- It started as `make -k signoff` from a clean clone of commit 3ff5fc6 on an empty build folder. It was paused in the top's threshold-voltage stage while the ECO changes of commit 138653e were tried on copies, then ended, and `make -k signoff` ran again in the same folder at commit 138653e. The content stamps redid every stage whose inputs had changed: the bank's threshold-voltage stage and the stages after it, and the top from its final stage on. It is two invocations in one build folder, not one run from a clean checkout.
- The bank: SIGNOFF PASS, 27 checks, setup +3.0 ps, hold +2.1 ps.
- Revision A: SIGNOFF PASS, 28 checks, setup +5.3 ps (SS), hold +0.9 ps (FF). The ECO's first detailed route ended clean.
- Revision B: SIGNOFF PASS, 29 checks, setup +5.2 ps (SS), hold +0.9 ps (FF), 36 ECO cells.
- Flat timing (the project's own): revision A meets setup and hold at SS in both modes (+5.3 ps, +4.1 ps) and misses hold at FF by 5.4 ps at 56 endpoints in both modes. Every miss runs from a bank's return registers into `u_east`, where sign-off with the banks' views reads +2.1 to +3.2 ps. Revision B gives the same figures (hold at FF -5.4 ps, TNS -105.1 ps).
- Stacked IR passes (worst 2.598%, `u_bank0` VDD), and so do the scan flush and the hand-off check (57 of 57) on both revisions.

Since that run, commit 480dc03 makes the stage after the ECO aim at 10 ps of hold on paths launched by a bank. On a copy of make_signoff_clean9's revision A it takes flat hold at FF from -5.4 ps at 56 endpoints to -3.9 ps at 5, with sign-off's slack unchanged (run top_fix5). It has not run in a whole `make signoff`.

## Targets and results

Each figure comes from the run and commit named beside it; those of run `make_signoff_clean9` (commit 138653e) are in `runs/tfu_top.rst`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Hit throughput | 2 samples per cycle | 2.0 | `function_top_fill3`, 08af496 |
| Hit latency | constant, at most 16 cycles | 16 in every run | `function_top_fill3`, 08af496 |
| Miss latency | 20 + L2 latency (specification) | 29 cycles at the bench's shortest L2 setting, 28 before the pair registers | design review 3-1, db1bc5e |
| Core clock, bank | 937 ps | setup +3.0 ps (SS), hold +2.1 ps (FF); SIGNOFF PASS inside `make signoff` | `make_signoff_clean9`, 138653e |
| Core clock, top (revision A) | 937 ps | setup +5.3 ps (SS), hold +0.9 ps (FF); SIGNOFF PASS inside `make signoff`, no slew pin over 320 ps | `make_signoff_clean9`, 138653e |
| Clock tree, top | port registers within 46.85 ps of the mean; clock-pin slew 60 ps at TT | port skew 39.5 ps; clock-pin slew 54.1 ps | `make_signoff_clean9`, 138653e |
| Flat timing (project's own) | no miss | revision A: SS met in both modes (setup +5.3 ps, hold +4.1 ps); FF hold -5.4 ps at 56 endpoints, bank return data into `u_east` (miss); core_clk spread 137.8 ps at SS | `make_signoff_clean9`, 138653e |
| Revision B | signed off on revision A, at most 300 ECO cells | SIGNOFF PASS, 36 cells; setup +5.2 ps, hold +0.9 ps; flat timing met at SS, hold at FF -5.4 ps (miss) | `make_signoff_clean9`, 138653e |
| Static IR drop | 3% per rail | bank 0.61%, top 1.99%; stacked 2.598% at the worst bank rail | `make_signoff_clean9`, 138653e |
| Scan | every chain flushes | the bank's chains, 5 chains of revision A and of revision B | `make_signoff_clean9`, 138653e |
| SLVT share | 32% at each level | bank 6.1%, top 13.5% (revision A) | `make_signoff_clean9`, 138653e |
| Cells | about 120,000 | 122,286 in all (sign-off count, revision A) | `make_signoff_clean9`, 138653e |
| Die area | bank 13,950 to 14,800 um2, top at most 107,000 um2 | bank 14,375 um2, top 103,912 um2 | `make_signoff_clean9`, 138653e |
| Bench coverage | 90% lines and branches | top 99.5% / 99.3%, bank 100% / 100% | `function_top_stallsplit1`, bank run in `runs/function.rst` |
| Mutants | 85% of 30, 70% of 20 control | top 30 of 30, 19 of 20; bank 29 of 30 (1 set aside by rule), 20 of 20; both survivors proved equivalent | `function_top_stallsplit1`, `mutant_equiv1` |

## Open items

- Flat timing at FF misses hold by 5.4 ps at 56 endpoints on make_signoff_clean9's revision A, in both modes: a bank's return registers into `u_east`, which flat timing reads 6.8 to 7.8 ps worse than the banks' views. Commit 480dc03 leaves 5 of them at -3.9 ps on a copy (run top_fix5); a delay cell per path in the post-route ECO is the cure left, and was not run.
- No single `make signoff` run from a clean checkout has covered every level and revision: make_signoff_clean9 is two invocations in one build folder, at 3ff5fc6 and then at 138653e.
- Revision A's hold margin at sign-off is +0.9 ps, at two `breq_addr` paths launched by `u_front.s4_addr[131]` and `[107]`; the flip-flops keep their faster flavour, which their own D needs for setup (run top_fix3).
- After routing, the west strip's registers run about 50 ps behind the east strip's; the lag arises below the east strip's clock gates between global route and extraction (`runs/tfu_top.rst`). The ECO stage moves port registers nearer the mean instead.
- Revision A's setup margin is +5.3 ps (make_signoff_clean9); setup is closed only by the post-route ECO stage and the threshold-voltage stage after it.
- The bank is signed off with a BUFx2 on each input; its slow and typical views are timed at the 250 ps input limit and its fast view at 15 ps (`runs/tfu_bank.rst`, `doc/integration.rst`). The bank's hold margin in run make_signoff_clean9 is +2.1 ps, under the 4 to 6 ps by which flat timing can read a block's hold worse.
- The wrapper FIFOs are not safe under a core reset in mid-traffic: a formal check at the AHB-Lite port (`make proof-fifo-port`, run `fifo_port1`) finds a read that ends OKAY with a word the core side never wrote for it, when the response FIFO's core side follows the reset before the slave sees it and two synchroniser first stages settle one edge late. The power-up and fabric-reset cases found no counterexample in 120 steps, and their proofs were undecided at 60 min. The FIFO check (`make proof-fifo-reset`) fails as well. Neither is in `make test`, and the RTL is unchanged (`runs/function.rst`).
- The front end's mutant proof compares entry fields only while `breq_valid` is high and assumes both SRAM copies start equal (`make proof-mutant-equiv`).
- The top bench judges `breq_hold` in the stall run's split half only in the windows after stalls of 8 cycles or more (48 of 1,084 cycles, run `function_top_stallsplit1`).
- The RTL assertion in `tfu_fill` (configuration load with misses in flight) fires before reset in a Verilator build with random initial values (`+verilator+rand+reset+2`); sign-off's runs do not use that setting.
- The hand-off views are written with the kit's sequential Liberty as shipped; an integrator who times shift mode must remove the clock gates' `when` conditions on their CLK to GCLK arcs, as the hand-off check now does (`doc/integration.rst`).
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
