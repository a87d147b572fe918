# Mukdahan-TFU

Mukdahan-TFU is the foveated texture fetch unit of one shader core of a headset GPU, in ASAP7 at 1.067 GHz (937 ps).
On hits it returns two bilinear samples (eight 32-bit texels) per cycle, in order, exactly 16 cycles after acceptance.
It reads a shading-rate image to bias the level of detail, coalesces lookups at coarse rates, and fetches 4x4-texel blocks from four cache bank partitions over one credit-based L2 port.
The design has two levels: the bank partition `tfu_bank`, hardened once and placed four times, and the top `tfu_top`, with ten SRAMs in all.
Revision B is a functional ECO on revision A (1x2 and 2x1 coalescing under CTRL[1], `eco/`).

![tfu_top revision A after its post-route ECO and threshold-voltage stage: banks (blue), SRAMs (green), front end (light blue), east unit (orange), fill arbiter (green), configuration registers (pink)](runs/img/tfu_top_clean9_units.png)

The picture is revision A of run `make_signoff_clean9` (commit 138653e), the last revision A that signed off, drawn by `flow/tfu_top/placement_image.py` with the supply mesh left out. The same picture of make_signoff_clean10 is `runs/img/tfu_top_clean10_units.png`. The routed tops of make_signoff_clean12 and make_signoff_clean13, before their post-route stages, are `runs/img/tfu_top_clean12_route_units.png` and `runs/img/tfu_top_clean13_route_units.png`.

## Sign-off state

**The design is not signed off, and release 1.0 is not made.**
The design is signed off only when one `make signoff` run from a clean checkout gives SIGNOFF PASS at every level and revision and the project's own checks pass on its databases.

**The last layout that ran to its end is `make_signoff_clean10`, of commit e9f2c85.**
Its netlists and GDS are of the RTL before the reset mends, and they carry three faults:

1. A write whose address phase is sampled at the first hclk edge after `hresetn` rises ends OKAY with no effect (serious).
2. Under a core reset in mid-traffic, a read can end OKAY with a word that the core side never wrote for it (serious).
3. With core_clk slower than hclk, a transfer 1 to 3 hclk cycles after either reset is never answered, and `hreadyout` holds the bus.

Both of its revisions fail sign-off: revision A SIGNOFF FAIL, 26 checks passing (setup -34.3 ps at SS at 95 endpoints, hold -11.8 ps at SS, port skew 48.2 ps against 46.85 ps); revision B SIGNOFF FAIL, 27 checks passing, with the same misses. Its bank gives SIGNOFF PASS.

The mends are in the RTL since commits 7aee08c and 56e19f5: the AHB-Lite slave takes `hresetn` from the port, and each wrapper FIFO empties on either reset through a drain handshake and clears its pointers.
On the RTL and on synthesised netlists of both revisions, the top bench's reset tests, the four-state check with transfers, and the FIFO and port proofs pass, and each fails on the RTL before the mend (table below).
No layout of the current RTL has reached sign-off at the top, so faults 1 to 3 stay open in the delivered layout.

Where the layouts of the current RTL stand (`runs/tfu_top.rst`):

- Run `make_signoff_clean15` (commits 8735907 and 732bf5c, from a clean clone): bank SIGNOFF PASS, 27 checks, setup +3.0 ps, hold +2.1 ps. Top: global route with no overflow; detailed route 0 violations in 4,448 s; post-route ECO route clean in its first try. Revision A: SIGNOFF FAIL, 27 passed, failed: crossings. Revision B's layout ECO failed (exit 1). The ECO's own setup reading goes from -51.6 ps to +5.2 ps in its design repair step, where sign-off read -41.5 ps before the ECO; that step's new nets, timed from placement, read optimistic.
- The crossings failure of make_signoff_clean15's revision A lies in the `[[crossing]]` entries, not in the netlist: names that the netlist does not hold, reset entries limited to `func`, and `hresetn` under the synchroniser scheme into the AHB-Lite slave's registers, which take it as a synchronous reset on hclk. The amended entries pass the crossings check on revision A's synthesised and placed netlists and on revision B's synthesised netlist (runs crossings_synth1, crossings_place1 and crossings_revb_synth1, `runs/tfu_top.rst`). The routed top of make_signoff_clean16 passes too (run crossings_route1); no post-route ECO database has been checked with them.
- Run `make_signoff_clean16` (commits d005c2f and 7d13b5a, from a clean clone): bank SIGNOFF PASS, 27 checks, setup +3.0 ps, hold +2.1 ps. Top: global route with no overflow and 565 hold buffers; detailed route 0 violations in 5,204 s. The crossings check on that routed top, before its post-route stages, passes 10 of 10 items (run crossings_route1). The run was stopped in the top's threshold-voltage stage; its post-route ECO and both revisions' sign-off did not run.

- Earlier runs of the current RTL (`make_signoff_clean11` to `make_signoff_clean14`) were stopped in or before the top's post-route ECO stage, or lost with their machine. The bank gave SIGNOFF PASS, 28 checks, in each that reached its sign-off.
- A trial of the post-route ECO stage (run `eco_trial1`) ended its detailed route with 108 violations after a DRT-1231 retry, so the stage wrote no database.

## Targets and results

Each figure comes from the run and commit named beside it; those of runs `make_signoff_clean9` (commit 138653e), `make_signoff_clean10` (commit e9f2c85), `make_signoff_clean11` (commit 7aee08c), `make_signoff_clean12` (commit 9ed35de) and `make_signoff_clean13` (commit b2beab0) are in `runs/tfu_top.rst`.
Figures of runs before 7aee08c are of the RTL and constraints before the reset mend.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Hit throughput | 2 samples per cycle | 2.0 | `function_top_fill3`, 08af496 |
| Hit latency | constant, at most 16 cycles | 16 in every run | `function_top_fill3`, 08af496 |
| Miss latency | 20 + L2 latency (specification) | 29 cycles at the bench's shortest L2 setting, 28 before the pair registers | design review 3-1, db1bc5e |
| Core clock, bank | 937 ps | setup +3.0 ps (SS), hold +2.1 ps (FF); SIGNOFF PASS inside `make signoff` from a clean checkout, and again on the same databases | `make_signoff_clean11`, 7aee08c; `make_signoff_clean12`, 9ed35de |
| Scan enable, bank | 40% of the 10 ns shift period outside | setup +5,444 ps (SS), hold +18.3 ps (FF) in sign-off | `make_signoff_clean11`, 7aee08c |
| Scan enable, top | 40% of the 10 ns shift period outside | hold +269.7 ps (SS), +131.4 ps (FF), setup +602.7 ps (SS) at 7,967 endpoints on the routed top before its ECO; the top's full sign-off did not run (hold -187.2 ps at SS before b2beab0, run `top_base_slack1`) | `top_base_slack13`, b2beab0 |
| AHB-Lite port after each reset | a transfer in the first cycle after a reset works; no hang; OKAY only with the core side's answer | bench passes (first write after `hresetn`, pairs across a core reset, the first six hclk cycles after either reset at the ends of the clock range); it fails on the RTL before the mend | `function_top_ahbresets1`, a312794; bench 16 of 16 again in CI at 37ebcd1 |
| Four-state reset | every control output known after the release, transfers end | RTL and synthesised netlists of both revisions: 14 of 14 checks; the RTL and netlists before the pointer clear fail | `xprop_transfer1`, 56e19f5 |
| Wrapper FIFO reset (formal) | proven | all four set-ups proven on abc pdr (27 to 41 min); a bad input fails | `fifo_reset3`, 56e19f5 |
| AHB-Lite port (formal) | proven | all five set-ups proven, every property, by k-induction with 59 lemmas; three bad inputs fail; 7 min, in `make test` | `fifo_port3`, 56e19f5 |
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
| Bench coverage | 90% lines and branches | top and bank pass sign-off's coverage check | CI at cdf6fdc (both levels) |
| Mutants | 85% of 30, 70% of 20 control | top passes with one control survivor (`u_front.count_ge16`'s reset value), bank passes; both earlier survivors proved equivalent | CI at cdf6fdc (both levels), `mutant_equiv1` |

## Open items

- Neither revision of the current RTL is signed off: run make_signoff_clean13 was stopped in the top's post-route ECO stage (above).
- The post-route ECO's own timing read no setup miss on make_signoff_clean13's slew-stage database, where sign-off reads -41.5 ps; the flow's timing of that database agrees with sign-off's, so one of the ECO's edits timed from placement reads optimistic. Not isolated. The stage now scales the wire capacitance of its placement estimates to the extraction before its first edit (`flow/tfu_top/wire_rc_calibration.tcl`), and prints its worst setup path after each group of edits, so that the step where its reading parts from sign-off's shows in its log (`runs/tfu_top.rst`).
- The post-route ECO stage's detailed route on the current RTL ended with 108 violations (47 cut spacing, 22 of them on V6 in four columns; 21 metal spacing; 15 shorts), after DRT-1231 sent it to its retry with every signal wire removed (run eco_trial1, on make_signoff_clean12's database). The cause is not found. Neither the clock rules' relaxation nor a new spacing rule moves the access points of untouched pins in any number (run pin_access_probe1), so they do not explain the DRT-1231 stops. Until the cause is found, the stage can fail, and then neither revision reaches sign-off.
- `scan_en` at the top meets its budget only from b2beab0 on, and only before the post-route ECO has been checked (run top_base_slack13). The flow's SDC uses one offset for both corners, the slow corner's, so at FF it asks for 165 ps more hold than sign-off; the extra delay cells leave `scan_en` +602.7 ps of setup at SS in shift.
- The east strip's clock trunk `core_clk_trunk_0` takes triple spacing from the global route on (`clock_crossing_spaced`, `flow/tfu_top/pre_grt.tcl`); in make_signoff_clean11 and make_signoff_clean12 the global route then ended with no overflow. Whether this cures the setup miss below is not known until a post-route ECO and sign-off run on it. Before the ECO, make_signoff_clean12 reads -108.8 ps on the same path, make_signoff_clean13 -59.9 ps.
- Setup at SS misses by 34.3 ps on revision A of make_signoff_clean10 (95 endpoints, `u_bank3/bret_pass` into `u_east.next_data`). The east strip's clock trunk `core_clk_trunk_0` crosses the bank column on M4 with no spacing rule, and a crossing net ran on the next track for 173 um. The post-route ECO spaced that net, the trunk lost 12.6 fF of coupling, and the east strip's clock came 34.5 ps earlier than the ECO had timed it. The ECO now spaces the trunk too and times it from placement; on a copy that left -30.6 ps, since the router also lengthened the kept net from `place10975` by 5.2 fF (run c10_trunk1). The cure left is a spacing rule on the trunk from the clock-tree stage on, so that its coupling is fixed before the ECO. Not run.
- Hold at SS misses by 11.8 ps on `l2_fill_data` into `fill_data`, and the port skew of `fill_data[85]` is 48.2 ps against 46.85 ps (make_signoff_clean10). Before the ECO, make_signoff_clean12 reads -34.6 ps on `l2_fill_data[71]`, make_signoff_clean13 -37.6 ps on `l2_fill_data[112]`. Not followed up.
- In make_signoff_clean9, revision A's hold margin at sign-off was +0.9 ps, at two `breq_addr` paths launched by `u_front.s4_addr[131]` and `[107]`; the flip-flops keep their faster flavour, which their own D needs for setup (run top_fix3).
- After routing, the west strip's registers run about 50 ps behind the east strip's; the lag arises below the east strip's clock gates between global route and extraction (`runs/tfu_top.rst`). The ECO stage moves port registers nearer the mean instead.
- Setup at the top is closed only by the post-route ECO stage and the threshold-voltage stage after it (+5.3 ps in make_signoff_clean9).
- `hresetn` into the AHB-Lite slave's seven registers is listed as crossing scheme `other`, which sign-off takes on its reason and does not verify. The SDC times that path on hclk, and the top bench's reset tests cover the first transfer after the release.
- The fast views are hold views: their clock-to-output arcs hold the earliest arrival, so setup read from them at FF is optimistic by up to 12.3 ps (bank) and 14.7 ps (top). Setup is signed off at SS from the slow views (`doc/integration.rst`).
- The bank is signed off with a BUFx2 on each input; its slow and typical views are timed at the 250 ps input limit and its fast view at 15 ps (`runs/tfu_bank.rst`, `doc/integration.rst`). The bank's hold margin in run make_signoff_clean9 is +2.1 ps, under the 4 to 6 ps by which flat timing can read a block's hold worse.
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

    make test        # the CI checks; .ci/run installs what they use and runs this (75 minutes at 7d13b5a, run ci_7d13b5a)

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
