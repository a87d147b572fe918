# Mukdahan-TFU

Mukdahan-TFU is the foveated texture fetch unit of one shader core of a headset GPU, in ASAP7 at 1.067 GHz (937 ps).
On hits it returns two bilinear samples (eight 32-bit texels) per cycle, in order, exactly 16 cycles after acceptance.
It reads a shading-rate image to bias the level of detail, coalesces lookups at coarse rates, and fetches 4x4-texel blocks from four cache bank partitions over one credit-based L2 port.
The design has two levels: the bank partition `tfu_bank`, hardened once and placed four times, and the top `tfu_top`, with ten SRAMs in all.
Revision B is a functional ECO on revision A (1x2 and 2x1 coalescing under CTRL[1], `eco/`).

![tfu_top, rebuilt with a clock tree per strip: banks (blue), SRAMs (green), front end (light blue), east unit (orange), fill arbiter (green), configuration registers (pink)](runs/img/tfu_top_strip_eco_units.png)

The picture is the routed top at the current RTL after the third try of its post-route ECO stage (run `top_strip_h5_eco3`, commit 0ce1333), drawn by `flow/tfu_top/placement_image.py` with the supply mesh left out.
`runs/img/tfu_top_strip_clock_map.png` and `runs/img/tfu_top_next_slew_clock_map.png` show each register's clock arrival at SS against the mean, with the tree by strip and with the earlier single tree (`flow/tfu_top/clock_map.py`).

## Sign-off state

**The design is not signed off.**
It is signed off only when one `make signoff` run gives SIGNOFF PASS at every level and revision and the project's own checks (flat timing, stacked IR, scan flush, the four-state check) pass on its databases.

- The bank is signed off: SIGNOFF PASS, 28 checks (run `signoff_bank5`, commit 25f93f7 with the SDC of db1bc5e).
- The top at the current RTL (a fill register beside each bank pair, design review 3-1) is rebuilt in its own flow, with a clock tree per strip, a slew pass at global route, and one scripted post-route ECO stage. Its sign-off does not pass yet: the full sign-off of its slew stage ends in SIGNOFF FAIL with 26 checks passing, port skew among them (run `signoff_top_strip_h5`): setup -14.0 ps at 23 endpoints, hold -16.2 ps at SS at 4 endpoints, 41 slew pins, 63.7 ps of clock-pin slew at TT at 2 pins. The third try of the post-route ECO stage (run `signoff_top_strip_h5_eco`, stopped after 23 checks) cut slew to 7 pins and hold to -6.9 ps at one endpoint and passed the clock checks, but lost setup (-79.6 ps) by repairing a net across the bank column; the stage now leaves those nets alone, and its next try stopped in the router on a pin no edit touched (DRT-1231, run `top_strip_h5_eco4`).
- Revision B is laid out again on the rebuilt top's slew-stage database: SIGNOFF FAIL with 27 checks passing, equivalence, frozen and the goal (36 of 300 cells) among them; it fails where revision A's slew stage fails (run `signoff_top_revb_strip`).
- `make -k signoff` now rebuilds every level and revision in the new flow, runs the stages side by side at pinned threads, runs flat timing, stacked IR, scan flush, the four-state and hand-off checks on its own databases, and records each stage's wall time (`build/signoff_times.csv`). Its graph was checked with dry runs and a simulation of the stages, and is estimated at about 5 hours; it has not been run from a clean checkout.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Hit throughput | 2 samples per cycle | 2.0 | `function_top_fill3`, 08af496 |
| Hit latency | constant, at most 16 cycles | 16 in every run | `function_top_fill3`, 08af496 |
| Miss latency | 20 + L2 latency (specification) | 29 cycles at the bench's shortest L2 setting, 28 before the pair registers | design review 3-1, db1bc5e |
| Core clock, bank | 937 ps | setup +2.0 ps (SS), hold +3.3 ps (FF) | `signoff_bank5` |
| Core clock, top (revision A) | 937 ps | slew stage: setup -14.0 ps, hold -16.2 ps (SS), 41 slew pins; ECO try 3: setup -79.6 ps, hold -6.9 ps, 7 slew pins; not closed | `signoff_top_strip_h5`, `signoff_top_strip_h5_eco`, 0ce1333 |
| Clock tree, top | port registers within 46.85 ps of the mean; clock-pin slew 60 ps at TT | port skew passes; core_clk registers at 625 to 706 ps (1st to 99th percentile) after the tree, against 473 to 647 ps with one tree | `signoff_top_strip_h5`, `top_strip_h5` |
| Flat timing (project's own) | no miss | revision A slew stage: setup -17.8 ps (`u_bank3` into the top), hold -16.2 ps (SS), -6.4 ps (FF, ports into `u_bank0`); core_clk spread 120.3 ps, from 208.3 ps | `flat_strip_slew`, `flat_revb_strip` |
| Revision B | signed off on revision A, at most 300 ECO cells | on the rebuilt top: 36 cells, equivalence and frozen pass; setup -14.5 ps, hold -17.9 ps, not closed | `signoff_top_revb_strip`, 0ce1333 |
| Static IR drop | 3% per rail | bank 0.54%, top 1.94% (revision B's sign-off); stacked IR fails its own consistency check on the rebuilt top | `signoff_bank5`, `signoff_top_revb_strip`, `stacked_ir_revb_strip` |
| SLVT share | 32% at each level | bank 6.2%, top 13.6% | `vt_eco2`, `top_strip_h5_vt` |
| Cells | about 120,000 | 120,667 in all (sign-off count) | `signoff_top_base` |
| Die area | bank 13,950 to 14,800 um2, top at most 107,000 um2 | bank 14,375 um2, top 103,912 um2 | `signoff_bank5`, `signoff_top_strip_h5` |
| Bench coverage | 90% lines and branches | top 99.5% / 99.3%, bank 100% / 100% | `function_top_fill3`, bank run in `runs/function.rst` |
| Mutants | 85% of 30, 70% of 20 control | top 30 of 30, 19 of 20; bank 29 of 30 (1 set aside by rule), 20 of 20 | same |

## Open items

- The rebuilt top is not closed. Left after the slew stage: setup -14.0 ps from `u_bank3/bret_pass` into the east unit's clock gates, hold -16.2 ps at SS on the L2 fill inputs, 41 slew pins on the banks' return data along the east edge of the column and at one net across it, and two registers 72 um from their clock leaf. The post-route ECO stage (`flow/tfu_top/eco_final.tcl`) fixes most of these in its third try and has not yet routed cleanly with the nets across the column left alone. After routing the west strip's registers run 53 ps behind the east strip's (`runs/img/tfu_top_strip_clock_map.png`); balancing the strip roots again at global route was not tried. Causes, figures and next steps are in `runs/tfu_top.rst`; `signoff/pending` holds the flat rows.
- Stacked IR (`make stacked-ir`) now solves the top with the kit's layer resistances, as sign-off does, and matches sign-off's drop (13.861 against 13.872 mV for revision B on its slew-stage layout; the worst bank rail 2.520%, run `stacked_ir_revb_fix`).
- `make signoff` has not been run from a clean checkout; its wall time is an estimate from measured stage times (`doc/build.rst`).
- Revision B was laid out on revision A's slew-stage database, one stage before the database that revision A's sign-off reads.
- The bank is signed off with a BUFx2 on each input; its views carry a 250 ps input slew limit and are written at that slew, so a slew up to 250 ps at a bank pin is covered by the top's timing through the views, not by the bank's own run (`runs/tfu_bank.rst`).
- The check of the wrapper FIFO under independently timed resets (`make proof-fifo-reset`) fails: from power-up the fabric side can leave reset before the core side's copy of its cleared pointer returns, and a fabric reset in mid-traffic can show the still-running fabric side a write pointer that steps back (`runs/function.rst`). It is not in `make test`. Whether either case reaches the AHB-Lite port was not worked out.
- The bank's mutant survivor (previous-line update on a held lookup) and the top's (`count_ge16` reset value) are proved equivalent to the RTL under the port rules by `make proof-mutant-equiv` (abc pdr, run `mutant_equiv1`); the front end's proof compares entry fields only while `breq_valid` is high and assumes both SRAM copies start equal.
- The top bench judges `breq_hold` during a `tex_stall` through `req_ready`: in on-time hit streams, and in the stall run's split half only in the windows after stalls of 8 cycles or more (48 of 1,084 cycles, run `function_top_stallsplit1`).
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
