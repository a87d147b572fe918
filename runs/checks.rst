Project checks
==============

The project's own checks, beside the ``signoff`` command, with the runs that showed each one failing on a bad input and passing on the design.

Floorplan and scan targets
--------------------------

``flow/scripts/check_plan.py`` holds a placed level to the floorplan and scan targets: outline, utilisation, macro places and orientation, pin sides, routing layers, supply pin layer, scan flops and chains.

* Bank placement (REF_DEPTH 16 RTL, 01:45): every target passes. Die 174.960 x 87.480 um, utilisation 52.66% at floorplan, SRAMs MY and R0 with an 18 um channel, chains of 1561, 1561, 1561 and 1562 flops.
* Top placement of 01:50: every target passes; channels 5.4 um.
* The top's global-placement database (before detailed placement) fails the channel target: 14 buffers sit in the channels until detailed placement moves them out.
* 33 wrong copies (a moved pin, a rotated or moved SRAM, a 2.11 aspect ratio, 55% utilisation, an M7 wire in the bank, a broken chain, a chain ending on a synchroniser, a fabric flop on core_clk, a widened channel, a buffer in a channel, and others) each exited 1 on the intended target.

SLVT share
----------

``flow/scripts/vt_share.tcl`` counts threshold flavours and fails above 32% SLVT.
It failed on a database with 8,000 cells swapped to SLVT (56.3%).
Placed bank: 6.6% (REF_DEPTH 8). Placed top: 10.9% (commit 0af7c01).

Scan chain flush
----------------

``tests/scan/scan_flush.py`` writes the netlist of a placed database, traces each chain from ``scan_in[k]`` to ``scan_out[k]`` and shifts a 48-bit pattern through all chains at once in Icarus, in mode shift at 10 ns.
It uses the kit's cell models, mapped from the L and SL flavours to R, and its own models of SDFH and ICGx1.

* Bank placement (current RTL): chains of 1366, 1366, 1366 and 1367 flops, 5,465 scan flops, none off a chain. Pass.
* Top placement of 01:50: fail. The stitched net from ``u_bank3/scan_out[k]`` kept the port's name and was written as the port bit, so ``scan_out`` had five drivers. The stitch script now renames such a net (commit 0af7c01).
* Top placement of 02:39 (commit 0af7c01) with the bank placement above: core chains of 7240, 7240, 7240 and 7244 flops through the four banks, fabric chain 248 flops; each pattern bit seen after exactly the chain's length. Pass.
* A bank netlist with one SI pin moved to its flop's D input: chain 1 broken after 699 flops, 665 flops on no chain, 48 of 48 bits wrong. Fail, as it should.

The shift runs zero-delay netlists before the clock tree, so they say nothing about hold in shift.

Four-state reset
----------------

``tests/xprop/xprop.py`` runs the RTL of each level in Icarus with every register and SRAM starting unknown, applies both resets at their minimum length, and checks that no control output is unknown for 200 cycles after release.

* Bank: 6 outputs known. Pass.
* Top: ``tex_mask`` unknown in all 200 cycles, because its output register had no reset. Fixed in commit 27c08c0; then all 6 outputs known.
* An RTL copy without the ``bret_count`` reset (bank) and one without the ``release_count`` reset (top) each failed.

Since commit 56e19f5 the top bench also drives the AHB-Lite bus (``tests/xprop/xprop_ahb.sv``): a transfer at the first hclk edge after the release (two-cycle ERROR), a write and read back of CTRL from edge 30, a read of STATUS (idle), both resets again for 10 ns, a read at edge 4 that waits for the FIFO handshake and reads CTRL's reset value, and a write and read back from edge 30.
Each transfer must end within 16 hclk cycles, and every control output is watched from the first release to the end of the run.
``make xprop-top-netlist`` runs the same bench on the synthesised top netlist with the bank's netlist and the ASAP7 kit's cell models, every flop and SRAM starting unknown (``tests/xprop/xprop_cells.py``).
Run xprop_transfer1:

* RTL of commit e795216 (FIFO pointers never cleared): FAIL. The write of CTRL sampled at 83.750 ns did not end within 16 hclk cycles; ``hreadyout`` stayed low and known, so the six output watches passed. Five more transfers failed behind it.
* Netlists of commit e795216: FAIL, 10 checks. ``req_ready`` unknown from 28.110 ns, ``l2_req_valid`` from 43.102 ns, ``hreadyout`` and ``hresp`` from 90.000 ns, and the six transfers behind them.
* RTL and netlists of commit 56e19f5 (revision A and revision B): PASS, 14 checks each. A plain transfer took 6 hclk cycles, the read at edge 4 took 10, an ERROR 2. The netlist run took 16 s to compile and 21 s to simulate.
* An RTL mutant (CTRL reset value 0, ERROR without ``hresp`` in its last cycle) failed three transfers; a bench that expects a result line that is not printed fails; a netlist run without the bank netlist fails ("masters without a model: tfu_bank").

Run xprop_route1: the same bench on routed netlists (``6_final.v``, with scan flops, fill and tap cells), in make_signoff_clean16's checkout at aa76e29.

* make_signoff_clean16's routed top before its post-route stages (``base/6_final.v``), with the bank's synthesised netlist: PASS, 14 of 14 checks; compiled in 21.6 s, simulated in 33.3 s.
* The same top with the bank's final netlist (``eco/6_final.v``): PASS, 14 of 14 checks.

``make signoff`` runs it on each revision's final top netlist with the bank's final netlist (``check-xprop-final-reva``, ``check-xprop-final-revb``).

Run xprop_final1, on make_signoff_clean16's final netlists with the bank's final netlist:

* Revision B's netlist was refused: its threshold-voltage stage gives ``cfg_coalesce_narrow`` an ``SDFHx1_ASAP7_75t_R``, and an R flop had no wrapper, so no clock-to-output delay. ``tests/xprop/xprop_cells.py`` now renames the kit's R model in a copy of its kit file in the work folder and wraps it as it wraps the L and SL flops.
* With that: revision B PASS, 14 of 14; revision A PASS, 14 of 14.
* Revision B's netlist with the D input of ``hreadyout``'s flop tied to x: FAIL; ``req_ready``, ``l2_req_valid``, ``hreadyout`` and ``hresp`` unknown, and no transfer answered.

The SRAM models of ``tb/models`` treat an unknown enable as no access, which is optimistic in the netlist run.

Icarus 13 does not accept a write to one member of a struct held in an array (``tfu_bank_return``); the script simulates a copy that writes the whole entry in one statement, which is the same logic.

Flat timing
-----------

``flow/scripts/flat_timing.tcl`` (``make flat-timing FLAT_CORNER=slow|fast FLAT_MODE=func|shift``) times the whole hierarchy in OpenSTA: the bank's netlist linked into the top's four times, each level's SPEF (the bank's with ``-path u_bankN``), the top's SDC with propagated clocks.
It writes the worst setup and hold paths, a summary by start and end level, and the clock arrival at every register of the hierarchy (all, the top's own and each bank's).
It exits 1 when it cannot run, 2 when timing fails, and 3 when it ran without parasitics (a development mode that prints so).

Each of these bad inputs stopped it with exit 1 and a message: a missing SPEF, a top netlist cut at 2 MB (syntax error), a bank netlist with the module missing or with tap cells (unresolved link), a bank SPEF cut in half (46,904 nets without parasitics), the top's SPEF read as a bank's (192,418 read warnings), and shift mode with the clock-gate Liberty left as the kit ships it (25,155 register clock pins without an active edge; the script reads a copy in which the gate passes the rising edge with its enable held).
The case of no constrained path at all has not been seen to fail.

Stacked IR drop
---------------

``flow/scripts/stacked_ir.py`` with ``flow/scripts/ir_at_pins.tcl`` (``make stacked-ir``) adds the top's worst drop over each bank instance's supply pin shapes to the bank's own worst drop, per rail, and fails above the specification's 3%.
It takes the power of the top's sign-off run per instance and solves the top's grid in OpenROAD's PSM with that power and the kit's layer resistances, feeding each net at its block pins as sign-off does.
It stops when a file, a column or a figure is missing, when a line does not parse, when the instance power does not add up to the report's total within 1%, when the solver's worst drop differs from the top report's, or when a bank has no pin voltage.
39 pytest cases (``tests/test_stacked_ir.py``) run in ``make test``.

On development data (the bank's global route and the top's placement, with power from OpenSTA at the typical corner and default activity) it passed at 2.44% (VDD, ``u_bank0``).
With the bank's VDD drop file edited to 30 mV more, it failed at 6.61 to 6.72% on the four VDD rails.
With a voltage file edited and the report not, with a file removed, with a value replaced by ``0.69x`` and with the rows of ``u_bank2`` removed, it stopped with exit 1 and the reason.

Solve against sign-off on the rebuilt top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On revision B of the rebuilt top the check stopped at its own consistency test (run stacked_ir_revb_strip; the check step read again on that run's folder)::

   FAIL stacked IR: the top solve's worst drop 13.511 mV differs from ir_drop_mv 13.872 in build/signoff/tfu_top-revb/report.json

Sign-off's solve (run signoff_top_revb_strip, its ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``) gives 13.872 mV on VDD and 13.766 mV on VSS.
Ours gave 13.485 mV and 13.511 mV, with the same 125.3 mW.
We ran copies of ``ir_at_pins.tcl`` on the same power file, each with one change from the script as it was, at 2 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - VDD (mV)
     - VSS (mV)
   * - stacked_ir_revb_gap0
     - none, ``revb_slew/6_final.odb``
     - 13.485
     - 13.511
   * - stacked_ir_revb_gap1
     - M8 and M9 at 0.401 ohm a square
     - 13.861
     - 13.754
   * - stacked_ir_revb_gap2b
     - a kit Liberty read after the database
     - 92.565
     - 87.328
   * - stacked_ir_revb_gap3
     - every layer at the kit's resistance
     - 13.861
     - 13.754
   * - stacked_ir_revb_gap4
     - pin shapes made grid wires, the net fed by a new pin on the highest pin layer
     - 13.485
     - 13.511
   * - stacked_ir_revb_gap5
     - sign-off's ``layout/final.odb``
     - 13.485
     - 13.511
   * - stacked_ir_revb_gap6
     - gap3 with every resistance rounded to 0.001 ohm
     - 13.870
     - 13.764
   * - signoff_top_revb_strip
     - sign-off's solve
     - 13.872
     - 13.766

The cause is the resistance of M8 and M9, which carry the top's mesh.
Sign-off solves with the kit's resistances, whatever ``set_layer_rc`` said.
The kit gives values up to M7 and V8 only, and sign-off's solve input (``ir/VDD.tcl``) lists M7's 0.401 ohm a square for M8 and M9.
The database holds 0.336 and 0.356 ohm from the flow's own ``upper_layer_rc.tcl``.
``ir_at_pins.tcl`` kept those, since it set 0.4 ohm only on a layer without any value.
M1 to M7 and the vias hold the kit's values in the database already, so gap3 equals gap1.

The other candidates change nothing.
All 13 VDD and 13 VSS block pins lie on M9, so the highest-layer feed of gap4 is the feed we had.
``layout/final.odb`` and ``revb_slew/6_final.odb`` are the same file byte for byte.
The instance power was compared by reading, not by a run: sign-off's solve input sets 36,272 instances, the banks at 25.678 mW each among them, and these are exactly the rows of our power file above 0 W, with the same power to the file's seven digits.

Reading a Liberty into the solve session raises the drop about sevenfold (gap2b), though the reported total power stays 125.3 mW.
A first try (stacked_ir_revb_gap2) set the kit's values with the real ``set_layer_rc`` after such a read, for its units, and gave 95.226 mV.
We did not find out why the read changes the solve.

``ir_at_pins.tcl`` now sources the platform's ``setRC.tcl`` from ``$FLOW_HOME`` in its own namespace, where ``set_layer_rc`` only records the values.
It converts them from kohm per um of wire (times the layer's width) and kohm a cut, gives M8, M9 and V9 the value of the nearest layer of their kind below, and writes the database's and the solve's value of each layer to its log.
It reads no Liberty.
The feed, the instance power and the consistency test with its tolerance (2% or 0.05 mV) are unchanged.
Our solve stays 0.011 mV (0.08%) under sign-off's on VDD.
Sign-off's solve input lists each resistance to 0.001 ohm, and that rounding accounts for 0.009 mV of it (gap6).
We keep the unrounded values.

The fixed script stopped with exit 1 and the reason when ``FLOW_HOME`` pointed to a folder without ``setRC.tcl``, and when its ``setRC.tcl`` had no ``set_layer_rc`` line.

``make stacked-ir STACKED_IR_WORK=build/ir_gap/revb STACKED_IR_TOP_SIGNOFF=build/signoff/tfu_top-revb STACKED_IR_TOP_ODB=build/tfu_top/results/asap7/tfu_top/revb_slew/6_final.odb`` (run stacked_ir_revb_fix)::

   note: top solve: worst 13.861 mV, build/signoff/tfu_top-revb/report.json ir_drop_mv 13.872
   u_bank0    VDD     13.861    3.781      17.642      2.520  PASS
   PASS stacked IR: 8 rails within 3.0 %

The run before the fix stopped ahead of the sums, so its column below adds the same bank drops (3.781 mV VDD, 3.204 mV VSS) to the pin drops in its ``pin_voltage.csv``.

.. list-table::
   :header-rows: 1

   * - Rail
     - Top at pins, before (mV)
     - Top at pins, after (mV)
     - Stacked, before
     - Stacked, after
   * - ``u_bank0`` VDD
     - 13.485
     - 13.861
     - 2.467%
     - 2.520%
   * - ``u_bank0`` VSS
     - 12.731
     - 12.968
     - 2.276%
     - 2.310%
   * - ``u_bank1`` VDD
     - 13.199
     - 13.606
     - 2.426%
     - 2.484%
   * - ``u_bank1`` VSS
     - 13.078
     - 13.323
     - 2.326%
     - 2.361%
   * - ``u_bank2`` VDD
     - 12.624
     - 13.052
     - 2.344%
     - 2.405%
   * - ``u_bank2`` VSS
     - 13.511
     - 13.754
     - 2.388%
     - 2.423%
   * - ``u_bank3`` VDD
     - 13.390
     - 13.796
     - 2.453%
     - 2.511%
   * - ``u_bank3`` VSS
     - 12.850
     - 13.087
     - 2.293%
     - 2.327%

Not run or not checked:

* Revision A was not run again with the fix, since its sign-off folder holds no ``report.json``.
* The earlier runs, stacked_ir_base to stacked_ir_revb6, solved with the database's M8 and M9 values as well and were not run again.
* A net with block pins on more than one layer still stops the script, so the highest-layer feed has only been seen with one pin layer.

Final bank netlist
------------------

* ``make scan-flush-bank`` on the post-route ECO database: chains of 1366, 1366, 1366 and 1367 flops, each pattern bit seen after exactly the chain's length; 5,465 scan flops on a chain. Pass.
* ``make check-plan-bank`` on the final database: every target passes; 51.89% at the floorplan stage, 54.90% in the final database.
* ``make scan-flush-top`` on the top's final database with the bank's ECO netlist: core chains of 7,241, 7,241, 7,241 and 7,245 flops through the four banks and the fabric chain of 248, each pattern bit seen after exactly the chain's length; 7,356 top scan flops on a chain. Pass.

On the first whole sign-off runs, ``make stacked-ir`` stopped on the real power file (rows added to 18.0 mW against the report's 126.7 mW), because sign-off lists each bank at 0 W and adds the banks' own runs and the SRAMs' ``macro_mw`` to its total; the script now does the same, and ``ir_at_pins.tcl`` escapes bus indices to find the database's instances.
It then passed at 2.47% (run stacked_ir_base).
``make flat-timing`` ran on the sign-off outputs of both levels in both modes and corners and exited 2, because the top's timing fails (run flat_base).

Slew stage
----------

``flow/scripts/slew_swap.tcl`` (``make -f flow/tfu_top.mk tfu_top-slew-stage``) sets a slew limit on the whole design in a session at SS alone, gives the driver of each standard-cell pin over it the faster twin of the same footprint, and fails (FLW-0987) when a standard-cell pin is still over the limit after its rounds.
Macro pins are left out: the banks' and the SRAMs' views carry no limit.
On the fourth round's database (``vt4``) with sign-off's SS extraction of it (run signoff_top_reva4) and the library's 320 ps, it found one pin over, ``place9168/Y`` at 329.1 ps, swapped ``place9168`` from BUFx2 LVT to SLVT, and ended with none (run slew_test1).
With no round allowed, it stopped with FLW-0987 and listed ``place9168/Y`` (run slew_test0).

Sign-off excerpts
-----------------

``flow/scripts/signoff_excerpt.py`` writes the worst setup and hold path of each mode and the slew violators at SS from a ``signoff run``'s reports into ``runs/reports/``, for the records; it checks nothing of the design.
It stopped with exit 1 on a missing report folder and on a setup report cut before its first slack line.
``make flat-excerpt`` writes ``runs/reports/flat_timing.txt`` from four flat-timing runs; it stopped with exit 1 and named the first missing summary when pointed at a folder without them.

Global-route check of the sixth ECO round
-----------------------------------------

``flow/scripts/eco_full_grt.tcl`` stops the round (FLW-0996) when a signal net of two or more pins has no stored global route after its global route, since the detailed router would stop on it after the long part of the run.
On the round's own input (``make -f flow/tfu_top.mk tfu_top-eco6-grt``, run top_eco6_grt) every signal net had a global route.
On a copy of that database in which the routed net ``u_regs.command_wdata[1]`` had lost its 6 stored guides and kept its wires, it stopped with FLW-0996 and named that net (run top_eco6_grt_bad).

Hand-off views and their read-back
----------------------------------

``make handoff`` (``flow/handoff.mk``) writes both revisions' views under ``build/handoff/<revision>/`` from the sign-off runs' outputs, and ``make handoff-check`` (``flow/scripts/handoff_check.py``) reads them back in OpenROAD and OpenSTA and compares each worst slack with the sign-off report.
The views and the check are described in the integration notes, under "Views delivered" and "Read-back check".

Run handoff1 took revision A from run signoff_top_reva5, revision B from run signoff_top_revb6 and the bank from run signoff_bank3, with the top timed on the bank's earlier views (``HANDOFF_TOP_BANK_VIEWS=/var/cache/mukdahan/keep/bank_views_pre_limits``), the ones those runs read.
The flow's GDS of each revision already holds the bank's layout (311,549 shapes and 414,864 instances in ``tfu_bank``), so it is copied. Both SRAM cells are empty, as the kit ships them.
The input limits of ``tfu_top`` span 8.1 to 54.5 ps at SS and 3.5 to 23.9 ps at FF.

Against sign-off, in ps:

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Read back, setup / hold
     - Sign-off, setup / hold
   * - Revision A, ``func`` SS
     - 5.089 / 24.431
     - 5.089 / 24.431
   * - Revision A, ``func`` FF
     - 242.386 / 2.873
     - 242.386 / 2.873
   * - Revision B, ``func`` SS
     - 6.245 / 24.295
     - 6.245 / 24.295
   * - Revision B, ``func`` FF
     - 241.226 / 2.207
     - 241.226 / 2.207
   * - Bank, ``func`` FF
     - 162.455 / 3.293
     - 162.455 / 3.293
   * - Revision A, ``shift`` SS
     - 778.444 / 24.431
     - 646.720 / 24.431
   * - Revision A, ``shift`` FF
     - 858.016 / 5.495
     - 791.200 / 2.873
   * - Revision B, ``shift`` SS
     - 779.554 / 24.295
     - 647.298 / 24.295
   * - Bank, ``shift`` SS
     - 9064.954 / 25.174
     - 5487.576 / 25.174

Every ``func`` figure at SS, TT and FF agrees within 0.001 ps, on both levels and both revisions.
The check fails, and the failures stay listed:

* ``shift`` setup at every corner on both levels, and ``shift`` hold at FF on the top (+2.622 ps on revision A, +3.180 ps on revision B).
  Sign-off reads a copy of the kit's sequential Liberty without the clock gates' ``when`` conditions, and the check reads the files as the kit ships them.
  With sign-off's copy, the same session gave 646.720 ps for revision A at SS, equal to sign-off.
* The bank's Liberty views in the hand-off are not the ones that the top's sign-off runs read (three sha256 differences a revision), because the bank's views were written again with their input limits after those runs.

After the fix below, revision A ends with 57 checks and 10 failed, revision B with 57 and 10 failed, the same ten items.
LEF outlines, pins and obstructions, Liberty pins and limits, and both netlists' cell counts pass on both levels (``tfu_top``: 806 LEF pins, 168,911 cells of which 132,925 physical-only; ``tfu_bank``: 701 LEF pins, 73,978 cells of which 44,393 physical-only).

The first check of run handoff1 also failed the Liberty pin directions of every bus's first bit, because the check took a bus header's direction for the pin before it. The check was fixed to clear the pin at a bus header and ran again.

On a bad copy of revision A (run handoff_damaged), with the capacitances of the net into ``u_front.s3_x1[0]$_DFF_P_/D`` scaled by 20 in ``tfu_top_SS.spef`` and ``tfu_bank/tfu_bank_shift_FF.sdc`` removed, it failed as it should:

* ``tfu_top func SS setup: -6.501 ps, sign-off 5.089 ps, difference -11.590 ps``, while ``func`` at TT and FF still agreed.
* ``tfu_bank files: missing or empty: .../tfu_bank_shift_FF.sdc``, and the bank's sessions and the LEF, Liberty and netlist checks were reported as not run.

``flow/scripts/handoff_gds.py`` merged the bank's GDS into a copy of the top's GDS whose ``tfu_bank`` cell had been emptied, and the result held no empty cell but the SRAMs. Without the bank's GDS named, it stopped with ``1 empty cells: tfu_bank``.

Shift mode with the clock gates' conditions removed (run handoff_gates1).
The check now times both modes with copies of the kit's sequential Liberty in which the condition ``when : "(ENA) + (!ENA * SE)"`` is left out on the clock gates' CLK to GCLK arcs (``flow/scripts/lib_gate_conditions.py``, written under ``build/handoff/kit/`` by each check).
The nine copies (RVT, LVT and SLVT at SS, TT and FF) are byte for byte the files that sign-off read in run signoff_top_ndr1.
On make_signoff_clean4's views of revision A and the bank (``make handoff-check-revision HANDOFF_REVISION=reva``, 65 s), the check passed 57 of 57, where that run's check failed 11 in shift mode; every shift figure now agrees with sign-off's within 0.001 ps (the bank in shift at TT: 5,609.601 ps setup, 4.297 ps hold, both equal to sign-off).
The script stopped with exit 1 on a Liberty file without such an arc (the kit's INVBUF library) and on a missing file.

Not checked: the Liberty views of the top are read and their pins and limits compared, but their arcs are not timed against the netlist. The GDS files are compared with sign-off's by hash, and no DRC or LVS runs on them here.

Earliest clock-to-output arcs of the fast views
-----------------------------------------------

``flow/scripts/view_early_outputs.tcl`` writes, after ``write_timing_model`` at the fast corner, each clocked output's latest minus earliest arrival with no derate and no external load; ``flow/scripts/lib_early_outputs.py`` subtracts those shifts from the view's ``cell_rise`` and ``cell_fall`` tables (run view_probe1, on make_signoff_clean9's bank ECO database and revision A's sign-off database).
The bank's 311 clocked outputs moved 7.5 to 12.3 ps earlier; the top's 342 moved 4.1 to 14.7 ps.
On the placed bank (``make tfu_bank-views BANK_STAGE=3_place``, the view that CI writes) they moved up to 6.3 ps.
The script stopped with exit 1 on each bad input of run view_probe1:

* a shifts file naming a pin that the view lacks (``1 shifted pins not in the view, first no_such_pin``);
* a shifts file without ``bret_data[116]`` (``clocked output bret_data[116] has no shift``);
* a shifts file with a line of one field (``expected 'port rise fall'``);
* a view whose ``bret_data[116]`` table had a second row of values (``cell_rise: 0 values groups``).

The Tcl procedure stops when an output's worst path starts at an input port, when an output has no arrival in min or in max analysis, or when min analysis arrives later than max; none of those was provoked.
