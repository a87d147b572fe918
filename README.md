# Mukdahan-TFU

Mukdahan-TFU is the foveated texture fetch unit of one shader core of a headset GPU, in ASAP7 at 1.067 GHz (937 ps).
On hits it returns two bilinear samples (eight 32-bit texels) per cycle, in order, exactly 16 cycles after acceptance.
It reads a shading-rate image to bias the level of detail, coalesces lookups at coarse rates, and fetches 4x4-texel blocks from four cache bank partitions over one credit-based L2 port.
The design has two levels: the bank partition `tfu_bank`, hardened once and placed four times, and the top `tfu_top`, with ten SRAMs in all.
Revision B is a functional ECO on revision A (1x2 and 2x1 coalescing under CTRL[1], `eco/`).

![tfu_top revision A after its post-route ECO and threshold-voltage stage: banks (blue), SRAMs (green), front end (light blue), east unit (orange), fill arbiter (green), configuration registers (pink)](runs/img/tfu_top_clean9_units.png)

The picture is revision A of run `make_signoff_clean9` (commit 138653e), the last revision A that signed off, drawn by `flow/tfu_top/placement_image.py` with the supply mesh left out. The same picture of make_signoff_clean10 is `runs/img/tfu_top_clean10_units.png`.

## Sign-off state

**The design is not signed off, and release 1.0 is not made.**
The design is signed off only when one `make signoff` run from a clean checkout gives SIGNOFF PASS at every level and revision and the project's own checks pass on its databases.

The latest run is `make_signoff_clean10`: `make -k signoff` from a clean clone of commit e9f2c85 on an empty build folder, 4 h 23 min (`runs/tfu_top.rst`).

- The bank: SIGNOFF PASS, 27 checks, setup +3.0 ps, hold +2.1 ps.
- Revision A: SIGNOFF FAIL, 26 checks passing. Setup at SS misses by 34.3 ps at 95 endpoints (`u_bank3/bret_pass` into `u_east.next_data`), hold at SS by 11.8 ps at 4 endpoints (`l2_fill_data` into `fill_data`), and the port skew of `fill_data[85]` is 48.2 ps against 46.85 ps.
- Revision B: SIGNOFF FAIL, 27 checks passing, with the same three misses (setup -34.4 ps, hold -11.8 ps), 36 ECO cells.
- Flat timing (the project's own) meets hold at FF on both revisions (+1.8 ps). The fast views now hold the earliest clock-to-output arcs, which cured the 5.4 ps miss of make_signoff_clean9 at its cause. Flat timing misses setup at SS by 38.8 ps and hold at SS by 11.8 ps.
- Stacked IR, the scan flush and the hand-off check pass on both revisions.

The previous run, `make_signoff_clean9` (two invocations in one build folder, at 3ff5fc6 and 138653e), signed off the bank and both revisions in sign-off, and missed flat hold at FF by 5.4 ps.

## Targets and results

Each figure comes from the run and commit named beside it; those of runs `make_signoff_clean9` (commit 138653e) and `make_signoff_clean10` (commit e9f2c85) are in `runs/tfu_top.rst`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Hit throughput | 2 samples per cycle | 2.0 | `function_top_fill3`, 08af496 |
| Hit latency | constant, at most 16 cycles | 16 in every run | `function_top_fill3`, 08af496 |
| Miss latency | 20 + L2 latency (specification) | 29 cycles at the bench's shortest L2 setting, 28 before the pair registers | design review 3-1, db1bc5e |
| Core clock, bank | 937 ps | setup +3.0 ps (SS), hold +2.1 ps (FF); SIGNOFF PASS inside `make signoff` from a clean checkout | `make_signoff_clean10`, e9f2c85 |
| Core clock, top (revision A) | 937 ps | setup -34.3 ps (SS), hold -11.8 ps (SS); SIGNOFF FAIL (miss) | `make_signoff_clean10`, e9f2c85 |
| Core clock, top (revision A), last pass | 937 ps | setup +5.3 ps (SS), hold +0.9 ps (FF); SIGNOFF PASS, two invocations in one build folder | `make_signoff_clean9`, 138653e |
| Clock tree, top | port registers within 46.85 ps of the mean; clock-pin slew 60 ps at TT | port skew 48.2 ps at `fill_data[85]` (miss) | `make_signoff_clean10`, e9f2c85 |
| Flat timing (project's own) | no miss | revision A: FF met in both modes (hold +1.8 ps); SS setup -38.8 ps, SS hold -11.8 ps (miss); core_clk spread 125.4 ps at SS | `make_signoff_clean10`, e9f2c85 |
| Revision B | signed off on revision A, at most 300 ECO cells | SIGNOFF FAIL, 36 cells; setup -34.4 ps, hold -11.8 ps at SS (miss); flat timing met at FF, missed at SS | `make_signoff_clean10`, e9f2c85 |
| Static IR drop | 3% per rail | bank 0.61%, top 1.99%; stacked 2.598% at the worst bank rail | `make_signoff_clean9`, 138653e |
| Scan | every chain flushes | the bank's chains, 5 chains of revision A and of revision B | `make_signoff_clean9`, 138653e |
| SLVT share | 32% at each level | bank 6.1%, top 13.5% (revision A) | `make_signoff_clean9`, 138653e |
| Cells | about 120,000 | 122,286 in all (sign-off count, revision A) | `make_signoff_clean9`, 138653e |
| Die area | bank 13,950 to 14,800 um2, top at most 107,000 um2 | bank 14,375 um2, top 103,912 um2 | `make_signoff_clean9`, 138653e |
| Bench coverage | 90% lines and branches | top 99.5% / 99.3%, bank 100% / 100% | `function_top_stallsplit1`, bank run in `runs/function.rst` |
| Mutants | 85% of 30, 70% of 20 control | top 30 of 30, 19 of 20; bank 29 of 30 (1 set aside by rule), 20 of 20; both survivors proved equivalent | `function_top_stallsplit1`, `mutant_equiv1` |

## Open items

- Setup at SS misses by 34.3 ps on revision A of make_signoff_clean10 (95 endpoints, `u_bank3/bret_pass` into `u_east.next_data`). The east strip's clock trunk `core_clk_trunk_0` crosses the bank column on M4 with no spacing rule, and a crossing net ran on the next track for 173 um. The post-route ECO spaced that net, the trunk lost 12.6 fF of coupling, and the east strip's clock came 34.5 ps earlier than the ECO had timed it. The ECO now spaces the trunk too and times it from placement; on a copy that left -30.6 ps, since the router also lengthened the kept net from `place10975` by 5.2 fF (run c10_trunk1). The cure left is a spacing rule on the trunk from the clock-tree stage on, so that its coupling is fixed before the ECO. Not run.
- Hold at SS misses by 11.8 ps on `l2_fill_data` into `fill_data`, and the port skew of `fill_data[85]` is 48.2 ps against 46.85 ps (make_signoff_clean10). Not followed up.
- In make_signoff_clean9, revision A's hold margin at sign-off was +0.9 ps, at two `breq_addr` paths launched by `u_front.s4_addr[131]` and `[107]`; the flip-flops keep their faster flavour, which their own D needs for setup (run top_fix3).
- After routing, the west strip's registers run about 50 ps behind the east strip's; the lag arises below the east strip's clock gates between global route and extraction (`runs/tfu_top.rst`). The ECO stage moves port registers nearer the mean instead.
- Setup at the top is closed only by the post-route ECO stage and the threshold-voltage stage after it (+5.3 ps in make_signoff_clean9).
- The fast views are hold views: their clock-to-output arcs hold the earliest arrival, so setup read from them at FF is optimistic by up to 12.3 ps (bank) and 14.7 ps (top). Setup is signed off at SS from the slow views (`doc/integration.rst`).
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
