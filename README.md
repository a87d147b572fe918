# Mukdahan-TFU

Mukdahan-TFU is the foveated texture fetch unit of one shader core of a headset GPU, in ASAP7 at 1.067 GHz (937 ps).
On hits it returns two bilinear samples (eight 32-bit texels) per cycle, in order, exactly 16 cycles after acceptance.
It reads a shading-rate image to bias the level of detail, coalesces lookups at coarse rates, and fetches 4x4-texel blocks from four cache bank partitions over one credit-based L2 port.
The design has two levels: the bank partition `tfu_bank`, hardened once and placed four times, and the top `tfu_top`, with ten SRAMs in all.
Revision B is a functional ECO on revision A (1x2 and 2x1 coalescing under CTRL[1], `eco/`).

![tfu_top with the fill register per bank pair: banks (blue), SRAMs (green), front end (light blue), east unit (orange), fill arbiter (green), configuration registers (pink)](runs/img/tfu_top_next_slew_units.png)

The picture is the routed top at the current RTL, rebuilt in its own flow and not yet closed (runs `top_next_g1` to `top_next_g1_slew`, commit 77f499b), drawn by `flow/tfu_top/placement_image.py` with the supply mesh left out. The last signed-off top, before the pair registers, is `runs/img/tfu_top_vt5b_slew_units.png`.

## Sign-off state

**The design is not signed off.**
It is signed off only when one `make signoff` run gives SIGNOFF PASS at every level and revision and the project's own checks (flat timing, stacked IR, scan flush, the four-state check) pass on its databases.

- The bank is signed off: SIGNOFF PASS, 28 checks (run `signoff_bank5`, commit 25f93f7 with the SDC of db1bc5e).
- Revisions A and B were signed off on the RTL before the fill register per bank pair (runs `signoff_top_reva5`, commit 28170f4, and `signoff_top_revb6`, commit 4cd03cb). Timed flat, that layout misses setup at SS by 91.8 ps on the fill data into `u_bank0` and `u_bank1` (run `flat_vt5b`), so a chip built from it fails at 937 ps.
- The RTL now has a fill register beside each bank pair (design review 3-1, commit db1bc5e). The top at this RTL was rebuilt in its own flow, with no post-route ECO round, and routed; its sign-off ends in SIGNOFF FAIL with 26 checks passing (run `signoff_top_next_slew`): setup -67.5 ps, hold -33.9 ps, 220 slew pins, port skew 102.9 ps. Timed flat, its fill data meets setup into every bank (+119.3 ps into `u_bank0`, run `flat_next_slew`). Revision B has not been laid out on it.
- `make -k signoff` rebuilds the bank, the top through five post-route ECO rounds, and revision B, in about 11 hours. It does not fit one session, and it still builds the old top.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Hit throughput | 2 samples per cycle | 2.0 | `function_top_fill3`, 08af496 |
| Hit latency | constant, at most 16 cycles | 16 in every run | `function_top_fill3`, 08af496 |
| Miss latency | 20 + L2 latency (specification) | 29 cycles at the bench's shortest L2 setting, 28 before the pair registers | design review 3-1, db1bc5e |
| Core clock, bank | 937 ps | setup +2.0 ps (SS), hold +3.3 ps (FF) | `signoff_bank5` |
| Core clock, top (revision A, old RTL) | 937 ps | setup +5.1 ps, hold +2.9 ps, worst slew 0.310 ns | `signoff_top_reva5`, 28170f4 |
| Core clock, top (revision A, pair registers) | 937 ps | setup -67.5 ps (85 endpoints), hold -33.9 ps (FF), not closed | `signoff_top_next_slew`, 57fc4c4 |
| Flat timing (project's own) | no miss | pair registers: into the banks +82.2 to +182.1 ps, top to top -67.5 ps, FF hold -33.9 ps; old RTL: -91.8 ps into `u_bank0` | `flat_next_slew`, 57fc4c4; `flat_vt5b` |
| Revision B | signed off on revision A, at most 300 ECO cells | PASS on the old RTL, 36 cells | `signoff_top_revb6`, 4cd03cb |
| Static IR drop | 3% per rail | bank 0.54%, top 1.997%, stacked 2.467% | `signoff_bank5`, `signoff_top_reva5`, `stacked_ir_vt5b` |
| SLVT share | 32% at each level | bank 6.2%, top 17.6% | `vt_eco2`, `top_slew5b` |
| Cells | about 120,000 | 120,667 in all (sign-off count) | `signoff_top_base` |
| Die area | bank 13,950 to 14,800 um2, top at most 107,000 um2 | bank 14,375 um2, top 103,912 um2 | `signoff_bank5`, `signoff_top_reva5` |
| Bench coverage | 90% lines and branches | top 99.5% / 99.3%, bank 100% / 100% | `function_top_fill3`, bank run in `runs/function.rst` |
| Mutants | 85% of 30, 70% of 20 control | top 30 of 30, 19 of 20; bank 29 of 30 (1 set aside by rule), 20 of 20 | same |

## Open items

- The top with the fill register per bank pair is not closed (run `signoff_top_next_slew`): setup -67.5 ps on the front end's S3 to S4 address path, about 140 ps of adverse skew; hold -33.9 ps at FF from the L2 fill inputs and -19.3 ps into `u_bank0` in flat timing; 220 slew pins at hold buffers of the global-route stage that drive long nets; port skew 102.9 ps. Causes and next steps are in `runs/tfu_top.rst`. `signoff/pending` lists the flat misses.
- Revision B has not been laid out on the rebuilt top.
- Five post-route ECO rounds of the old top are still in the build; their fixes are being moved into the flow's stages (`flow/tfu_top/pre_grt.tcl`, `flow/tfu_top/clock_balance.tcl`, `flow/scripts/clock_gates.tcl`), which are under trial.
- `make signoff` does not fit one session (about 11 hours) and does not run the hand-off, flat, IR and scan checks on its own databases.
- The bank is signed off with a BUFx2 on each input; its views carry a 250 ps input slew limit and are written at that slew, so a slew up to 250 ps at a bank pin is covered by the top's timing through the views, not by the bank's own run (`runs/tfu_bank.rst`).
- The check of the wrapper FIFO under independently timed resets (`make proof-fifo-reset`) fails: from power-up the fabric side can leave reset before the core side's copy of its cleared pointer returns, and a fabric reset in mid-traffic can show the still-running fabric side a write pointer that steps back (`runs/function.rst`). It is not in `make test`. Whether either case reaches the AHB-Lite port was not worked out.
- One bank mutant survivor (previous-line update on a held lookup) and one top survivor (`count_ge16` reset value) change no output under the port rules; this is argued in `runs/function.rst`, not proved by a tool.
- The top bench judges `breq_hold` during a `tex_stall` through `req_ready` in on-time hit streams only; the stall run's split half is not judged.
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
