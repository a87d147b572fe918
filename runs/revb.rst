Revision B: 1x2 and 2x1 coalescing
==================================

Revision B is a functional ECO on revision A.
Its RTL and bench changes are patches in ``eco/`` (``revb_rtl.patch``, ``revb_tb.patch``), which ``make revb-sources`` applies to a copy under ``build/revb``.
``eco/revb_cases.py`` writes the new bench cases there from the reference model.

Change
------

* CTRL[1] is a new flop that resets to 0, is written with CTRL[0] and reads back.
* The coalescer keeps a registered copy of it (``narrow_en``) beside the compare.
* A lookup merges when ``coalesce_en & (rate_coarse | narrow_en & rate_narrow)``, where ``rate_narrow`` is a 1x2 or 2x1 rate (hx + hy = 1).
* The three S2 to S4 rate bits per stage are renamed ``s*_rate_coarse`` and ``s*_rate_narrow``; they keep their flops.

Bench (run revb_bench1)
-----------------------

``make revb-test-function`` runs ``signoff run signoff/tfu_top_revb.toml --only design,bench``: design 14 of 14 and bench 16 of 16 pass, 12 runs, about 17 s.
Revision B replaces the ``coalesce`` run by ``coalesce_revb``, whose first part is revision A's coalesce program unchanged and whose second part sets CTRL[1] at 1x2 and 2x1 rates.
The same patched bench on revision A's RTL fails (``register 0x000 reads 00000001, expected 00000003``; 9 CTRL read-backs and 16 MERGES counts with the error limit lifted).
Three wrong revision B variants also fail it: merging 1x4 and 4x1 too, CTRL[1] reset to 1, and narrow merging without CTRL[0].
Revision A's bench on revision A's RTL still passes unchanged (16 of 16).

Size (run revb_synth1)
----------------------

Yosys on the patched copy with the top's settings (``make revb-synth``, 1 min 35 s) gives 28,108 cells against revision A's 28,152, 7,358 flops against 7,356 and the same 59 clock gates.
Re-synthesis remaps more than the change, so the netlist difference does not isolate it.
The hand-built database ECO needs 21 gates and 2 flops.

Layout ECO
----------

``flow/scripts/functional_eco.tcl`` (``make revb-eco``) adds the 2 flops and 22 gates to a copy of the routed database that revision A signs off.
It finds every object by its RTL name, puts each new flop on its neighbour's clock leaf and after it in its scan chain, renames the six rate registers in place, and removes fill only where new cells stand.
Every net is then routed again in detail on kept global routes, since routers that kept the untouched wires stopped on DRT-1231 at untouched SI pins.
The flow's finish and GDS steps follow (FLOW_VARIANT ``revb``), and ``signoff run signoff/tfu_top_revb.toml`` judges the result.

Draft (run revb_eco_draft1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The draft ran on revision A's database before its post-route ECO (``base/6_final.odb``).
It routed to 0 violations after 21 passes (169 min at 4 threads).
Gate-level simulation of the new bench run passed on its netlist and failed on revision A's layout.
Own timing (OpenRCX extraction, not sign-off) showed a hold miss at ``s2_rate_narrow`` of 2.6 ps (SS) and 13.1 ps (FF), on the path from ``s1_byte[1]`` through the new gates, with 369 ps of setup slack.
A delay cell (HB4xp67) now stands ahead of that D pin.

On the first ECO round's database (runs revb_eco1, signoff_top_revb1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run revb_eco1 started from ``eco/6_final.odb`` (run top_eco5), the database of run signoff_top_reva.
It added 24 cells, cleared 132 fill cells and routed to 0 violations (60 min at 6 threads).
The whole sign-off run gave SIGNOFF FAIL with 27 checks passed:

* equivalence with the patched RTL (6 of 6), frozen (11 of 11), the ECO goal (30 cells added or moved, at most 300), gatesim, bench, coverage, mutants, DRC, LVS and IR drop pass;
* the hold miss at ``s2_rate_narrow`` is gone; hold misses by 4.8 ps at the five scan endpoints that revision A misses too;
* setup falls from revision A's -287.7 ps to -386.5 ps, at ``u_resp_fifo.mem`` from ``u_regs.command_word[8]``.

The cause is the ECO's own placement::

     4   30.4808    0.3935    0.2053    0.7661 ^ u_regs.command_word[8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)

The two new address decoders (AND5x1) stood beside CTRL[0], 126 um from the command word's flops, and loaded ten of them with a long wire each.
They now stand beside ``command_word[2]`` and ``command_word[7]``.
Port skew (79.3 ps) and the electrical misses are revision A's.
Its record check failed only because ``runs/signoff.csv`` has no revision B row yet.

On the second ECO round's database (runs revb_eco2, signoff_top_revb2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run revb_eco2 started from ``eco2/6_final.odb`` (run top_eco2), the database of run signoff_top_reva2, with the decoders beside the command word's flops.
It added 24 cells, cleared 165 fill cells and routed to 0 violations after 11 passes (76 min at 8 threads).
``signoff run signoff/tfu_top_revb.toml --record --out build/signoff/tfu_top-revb`` (run signoff_top_revb2) against revision A on the database it started from:

.. list-table::
   :header-rows: 1

   * - Item
     - revision A (signoff_top_reva2)
     - revision B (signoff_top_revb2)
   * - setup, func, SS
     - -68.9 ps, 33 endpoints
     - -71.5 ps, 47 endpoints, 845 ps in all
   * - hold, func, FF
     - -30.1 ps, 5 port registers
     - -33.2 ps, the same 5
   * - clock slew, TT
     - 76.8 ps at ``east_taken/CLK``
     - 79.7 ps at the same pin
   * - slew over 0.32 ns, SS
     - 15 pins
     - 29 pins
   * - equivalence, frozen, ECO cells
     - (not judged)
     - 6 of 6, 11 of 11, 30 of 300

The worst setup path of revision B runs from ``u_regs.command_word[0]`` through the read mux into ``u_resp_fifo.mem[3][1]``, and its last two cells are the ECO's::

     1   29.8093    0.0334    0.0339    1.3587 v place7353/Y (BUFx10_ASAP7_75t_L)
     4    2.7845    0.0257    0.0812    1.4399 v eco_ctrl_read/Y (AO31x2_ASAP7_75t_L)

The read-back gate adds 81 ps to bit 1 of the read data.
The next run moves the AND of the decoders and CTRL[1] off that path.
Scan shift through every chain passes on this database (``make scan-flush-top`` with its netlist: 7,358 scan flops, chains of 7,243, 7,241, 7,245 and 248), and the four-state reset check passes on revision B's RTL (``make xprop-top XPROP_RTL_ROOT=build/revb``).
Revision B has its own sign-off configuration with a ``[frozen]`` table and its own goal, where the architecture foresaw one configuration for both revisions under ``[vars] variant``.

Read-back with an OR2 (runs revb_eco3, signoff_top_revb3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run revb_eco3 builds CTRL[1]'s read value in an AND3 of the two decoders and CTRL[1], and joins it to the read bit with an OR2x2 (25 new cells).
It routed to 0 violations after 9 passes (44 min at 12 threads).
``signoff run signoff/tfu_top_revb.toml --record --out build/signoff/tfu_top-revb`` (run signoff_top_revb3) gives setup -68.9 ps (50 endpoints, 830 ps in all), hold -31.6 ps at the same five port registers, and slew at 26 pins.
The OR2x2 still takes 77 ps at SS, so the read bit gained only 2.6 ps::

     1   27.0761    0.0328    0.0338    1.3601 v place7353/Y (BUFx10_ASAP7_75t_L)
     4    2.6232    0.0222    0.0769    1.4369 v eco_ctrl_read/Y (OR2x2_ASAP7_75t_L)

The read bit comes from a NAND2 (``_34142_``), so the OR can be folded into it: NAND2(a, b) | c equals NAND3(a, b, ~c), with ~c from a NAND3 of the decoders and CTRL[1].
That change has not been made.
Scan shift through every chain passes on this database too (run scan_revb3).

Read-back folded into the read mux, on the third round's database (runs revb_eco5, revb_vt, signoff_top_revb4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/scripts/functional_eco.tcl`` now replaces the read mux's last gate on bit 1 (``_34142_``, NAND2x1, RVT) with the NAND3x1 ``eco_ctrl_read``, whose third input is ``eco_ctrl_value_n``, a NAND3 of the two decoders and CTRL[1]: NAND2(a, b) | c = NAND3(a, b, ~c).
The script finds that gate by walking back from the response flops' D net through buffers, and stops if it is not a NAND2.
The ECO starts from the database that revision A signs off (FLOW_VARIANT ``vt``, run top_vt) and adds 25 cells.
Run revb_eco5 routed every net to 0 violations (81.5 min at 12 threads, with a top round running beside it).
Revision B's own threshold-voltage stage (``revb -> revb_vt``, run revb_vt) read SS setup -16.7 ps and FF hold +0.4 ps, and made 15 faster and 4 slower swaps: +5.5 ps and +2.0 ps (6.0 min).
A first layout of this version on the same database (revb_eco4_stopped) was stopped in its second detailed-route pass, to give the cores to revision A's fourth round.

``signoff run signoff/tfu_top_revb.toml --record --out build/signoff/tfu_top-revb`` (run signoff_top_revb4): SIGNOFF FAIL, 28 checks pass, equivalence, slack (setup +5.5 ps, hold +2.0 ps), clocks, DRC, LVS, gatesim and the ECO goal (31 cells added or moved, of 300) among them.
Two checks fail:

* frozen: the removed ``_34142_``, which ``[frozen]`` did not list. It is now listed under ``except`` with its reason; ``signoff run --only frozen`` then passes (11 of 11, run signoff_revb_frozen). The whole run has not been repeated.
* electrical: slew over 0.32 ns at 17 pins at SS. Revision A's 8 pins are among them; the worst are new: ``eco_ctrl_write/C`` and ``eco_ctrl_value_n/B`` at 0.414 ns, driven by the AND5x1 decoders beside the command word's flops (``u_regs.command_word[2]`` and ``[7]``), 73 and 114 um away. ``eco_rate_fine/B1`` (0.354 ns) and four more ECO pins follow. Stronger decoder cells (AND5x2) or buffers beside the loads would mend them; they need another layout run, which has not been made.

Scan shift through every chain passes on this database (run scan_revb_vt: chains of 7,241, 7,243, 7,241, 7,245 and 248 flops).

Slew repairs, on revision A's signed-off database (runs revb_eco6, revb_vt6, revb_slew_first, revb_slew, signoff_top_revb5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For the slew misses of run signoff_top_revb4, ``flow/scripts/functional_eco.tcl`` now

* makes the two decoders AND5x2 cells, each with a BUFx4f beside it to drive the 73 and 114 um to CTRL[0];
* puts a BUFx4f beside ``u_regs.command_write`` on the branch of its QN to CTRL[0], 110 um away;
* puts the byte inverters ``eco_rate_byte_low`` and ``eco_rate_byte_high`` beside the rate gates they drive, since the byte's QN nets already run there.

The ECO starts from the database that revision A signs off (``vt5b_slew``, run signoff_top_reva5) and adds 28 cells.
Run revb_eco6 routed every net to 0 violations after 15 passes (70.0 min at 12 threads, 19.8 GB peak).
Revision B's threshold-voltage stage (run revb_vt6) read SS setup -28.5 ps and made 16 faster swaps (+5.3 ps); FF hold read +0.9 ps, and 4 cells took slower twins (+2.4 ps); the second pass held 20 swaps and changed nothing more.
The SLVT share is 17.6% (6,341 of 36,007 cells).

Its slew stage (run revb_slew_first) found 12 standard-cell pins over 310 ps with the flow's extraction and made 8 swaps; 6 pins stayed over, all on the QN net of ``u_front.s1_byte[0]`` (``eco_rate_fine_high/A1``, ``eco_rate_byte_low/A`` and ``eco_rate_fine_low/A1`` at 343 ps, three more at 314 ps), whose flop was already SLVT after the swap.
That net now runs 110 um from the byte's flops to the rate gates and their new inverter; a BUFx4f beside the flop on that branch, as on ``command_write``, would mend it and needs another layout run.
The stage stopped with FLW-0987 there; revision B's stage now goes on to finish and GDS with the pins left (``TOP_SLEW_KEEP_GOING=1``), so that sign-off judges them.

``signoff run signoff/tfu_top_revb.toml --record --out build/signoff/tfu_top-revb`` (run signoff_top_revb5, 20.7 min): SIGNOFF FAIL, 29 checks pass, equivalence, frozen, slack (setup +5.3 ps, hold +2.4 ps), clocks, DRC, LVS, gatesim and the ECO goal (34 cells added or moved, of 300) among them.
Electrical fails at 3 pins at SS: ``eco_rate_fine_high/A1``, ``eco_rate_byte_low/A`` and ``eco_rate_fine_low/A1`` at 0.343 ns, on the QN net of ``u_front.s1_byte[0]``.
The decoder, ``command_write`` and ``eco_rate_fine/B1`` pins of run signoff_top_revb4 pass, and so do revision A's 8 pins.
The miss is listed in ``signoff/pending``; ``signoff run --only electrical`` then reads it as open (run signoff_revb_electrical).
Scan shift through every chain passes on this database (run scan_revb_slew: chains of 7,241, 7,243, 7,241, 7,245 and 248 flops).

Byte buffers (runs revb_bytebuf, signoff_top_revb6, scan_revb_bytebuf)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For the last slew miss of run signoff_top_revb5, ``flow/scripts/functional_eco.tcl`` now puts a BUFx4f beside each of the byte's flops, ``u_front.s1_byte[0]`` and ``[1]`` (``eco_rate_byte_low_buf`` at 11.3, 196.6 um and ``eco_rate_byte_high_buf`` at 10.0, 206.0 um).
Each takes the new gates' branch of its flop's QN net, 100 um down to the rate gates at y 96 um; the flop's own net keeps revision A's loads.
The ECO starts from the database that revision A signs off (``vt5b_slew``, run signoff_top_reva5) and adds 30 cells.
A first start of this version was stopped 9 minutes in, in detailed routing, to give its cores to a top round (run revb_eco_bytebuf_stopped).

Run revb_bytebuf routed every net to 0 violations after 13 passes (69.5 min at 8 threads, beside a top round of 8 threads; 17.7 GB peak).
Revision B's threshold-voltage stage read SS setup -33.4 ps and made 9 faster swaps (+6.2 ps); FF hold read +1.6 ps, and one cell took a slower twin (+2.2 ps); the second pass changed nothing more.
The SLVT share is 17.6% (6,344 of 36,009 cells).
Its slew stage found 8 standard-cell pins over 310 ps with the flow's extraction (worst ``place8216/Y`` at 315.2 ps), made 8 swaps, and left none over.

``signoff run signoff/tfu_top_revb.toml --record --out build/signoff/tfu_top-revb`` (run signoff_top_revb6, 24 min): SIGNOFF PASS, 30 checks.
``signoff/pending`` no longer holds the slew row; it has no row at all.

.. list-table::
   :header-rows: 1

   * - Item
     - signoff_top_revb5
     - signoff_top_revb6
   * - setup, func, SS
     - +5.3 ps
     - +6.2 ps (``cfg_desc_data[55]`` to ``u_resp_fifo.mem[3][23]``)
   * - hold, func, FF
     - +2.4 ps
     - +2.2 ps (``l2_fill_data[4]`` to ``bfill_data[4]``)
   * - slew, SS (limit 0.32 ns)
     - 3 pins over, 0.343 ns
     - none over, worst 0.3096 ns at ``place8157/A``
   * - clock slew, TT (limit 60 ps)
     - passes
     - 46.5 ps
   * - port skew, SS (limit 46.85 ps)
     - passes
     - 33.2 ps
   * - IR drop
     - passes
     - 1.987% (13.9 mV)
   * - ECO cells added or moved (goal 300)
     - 34
     - 36

Equivalence with the patched RTL's netlist, the frozen rules against ``vt5b_slew``, DRC, LVS, gatesim, the bench, coverage and mutants pass.
Worst paths per mode and the slew report: ``runs/reports/tfu_top_revb_slew_signoff_paths.txt`` (``flow/scripts/signoff_excerpt.py``).

Revision B on the rebuilt top
-----------------------------

Revision B's layout ECO (``make revb-eco``, ``flow/scripts/functional_eco.tcl``) ran on the rebuilt top's slew-stage database (run top_strip_h5_slew), beside revision A's post-route ECO stage, so that both fit in one round of work; its frozen check reads that database (``-D reva_stage=slew``).
The rebuilt top ends the read mux on bit 1 in an AOI21 (``_35575_``), not a NAND2, so the ECO folds the read-back into an A2O1A1Ixp33 there: AOI21(a1, a2, b) | c = A2O1A1I(a1, a2, b, ~c).
A dry run on the first rebuilt top placed the same 30 cells (run revb_dry_next).

* Layout: 30 new cells, every net routed again, 0 violations after 49.4 min at 8 threads (run revb_strip).
* Threshold-voltage stage: setup -90.1 to -14.5 ps, hold +1.9 ps at FF, 25 swaps; slew stage: 2 swaps, 51 pins over 310 ps left.
* Sign-off (run signoff_top_revb_strip, ``signoff run signoff/tfu_top_revb.toml -D reva_stage=slew --record``): SIGNOFF FAIL with 27 checks passing, equivalence, frozen (11 of 11), the goal (36 of 300 cells), DRC, LVS, IR, gatesim and rtl among them. It fails where revision A's slew stage fails: setup -14.5 ps (28 endpoints, ``u_bank3/bret_pass`` into the east unit), hold -17.9 ps at SS (``l2_fill_data`` into ``fill_data``), 39 slew pins, 63.9 ps of clock-pin slew at TT at ``breq_addr[25]``.
* Scan flush through all five chains passes (build/scan_flush/revb).
* Flat timing (run flat_revb_strip): setup -18.3 ps at SS, hold -17.9 ps at SS and -5.6 ps at FF, core_clk spread 117.9 ps at SS.
* Stacked IR fails its own consistency check: its solve of the top gives 13.511 mV where the top's sign-off gives 13.872 mV (``make stacked-ir``, run stacked_ir_revb_strip). The cause was not looked into.

Revision B has not been laid out on revision A's post-route ECO database.

Revision B on revision A's signed-off database
----------------------------------------------

Revision B's layout ECO ran on the database that revision A signs off (ECO try top_strip_h5_eco9), at commit a7f9019 (run revb_eco9).
It placed the same 30 cells as on the slew stage, and routed all 37,746 nets again in detail, for the reason given above; the router ended with 0 violations.
The threshold-voltage stage took setup from -108.9 to +5.2 ps with 51 swaps (48 kept), and its hold session at FF found nothing to slow.

Sign-off (run signoff_top_revb_eco9, ``signoff run signoff/tfu_top_revb.toml -D reva_stage=eco --record``, 20 min):

::

    FAIL  slack        34 of 36 items passed
            fail hold/func/SS: -0.00048 ns (at least 0), l2_fill_data[47] to fill_data[47]$_DFF_P_/D; 1 of 17665 endpoints miss, by 0.00048 ns in all
    PASS  frozen       11 of 11 items passed
    PASS  goals        4 of 4 items passed
    figures: ... setup_slack_ns=0.005152 hold_slack_ns=-0.00048 ... eco_cells_added_or_moved=36
    SIGNOFF FAIL tfu_top-revb (not signed off): 28 passed; failed: slack

Every other check passes: equivalence with the patched RTL, frozen against revision A's signed-off database, the goal (36 of 300 cells), DRC, LVS, electrical, clocks, IR, gatesim and rtl.
The one miss is hold at SS on an L2 fill input, by 0.48 ps.
Routing every net again moves each path by a few ps, and revision B's stages after the layout ECO repair hold only at FF: the threshold-voltage stage's setup session at SS saw the -0.5 ps and does not act on hold.
The last buffer on the path (``place11694``, BUFx3 LVT) has a slower twin of the same footprint (RVT), so a hold session at SS in the threshold-voltage stage, or revision A's post-route ECO stage run on revision B, would mend it; neither was run.
Worst paths: ``runs/reports/tfu_top_revb_eco9_signoff_paths.txt``.

The project's checks on revision B's database (its sign-off outputs):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, func, SS (run flat_revb_eco9)
     - VIOLATED: hold -0.5 ps at the same endpoint; setup +1.6 ps; core_clk spread 117.8 ps
   * - Flat timing, func, FF
     - MET: setup +215.3 ps, hold +3.3 ps
   * - Flat timing, shift, SS
     - VIOLATED: hold -0.5 ps at the same endpoint; setup +623.2 ps
   * - Flat timing, shift, FF
     - MET: setup +773.2 ps, hold +3.3 ps
   * - Stacked IR (run stacked_ir_revb_eco9)
     - PASS: 8 rails within 3.0%, worst ``u_bank0`` VDD 2.520%
   * - Scan flush (run scan_revb_eco9)
     - PASS: 5 chains

Flat setup at SS (+1.6 ps) reads 3.6 ps worse than the top's sign-off (+5.2 ps).

Hold at SS in the threshold-voltage stage (runs revb_vt_ss1, signoff_top_revb_eco9b)
-------------------------------------------------------------------------------------

The threshold-voltage stage now has a hold session at SS after the one at FF, with the same rule: a cell on a path under 2 ps of hold slack takes its slower twin.
We ran the new stage on revision B's layout ECO of run revb_eco9 (variant ``revb_vt2``), then the slew stage on it (``revb_slew2``), with the stage scripts of commit f716d36 at 2 threads.

::

    VT swap: hold place11694 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_R, fill_data[47]$_DFF_P_/D -0.5 -> 11.6 ps
    VT swap: 1 cells slowed for hold

The stage settled in 2 passes (setup +5.2 ps, hold +5.7 ps at SS, +4.1 ps at FF); the slew stage made 3 swaps.

Sign-off (run signoff_top_revb_eco9b, ``signoff run signoff/tfu_top_revb.toml -D reva_stage=eco``, 43 min beside other runs):

::

    PASS  record       20 of 20 items passed, 0 s
    figures: ... setup_slack_ns=0.005152 hold_slack_ns=0.004081 ... eco_cells_added_or_moved=36
    SIGNOFF PASS tfu_top-revb: 30 passed; not applicable: lock, antenna, rebuilt, faults

Revision B is signed off on revision A's signed-off database: setup +5.2 ps, hold +4.1 ps, 36 ECO cells of 300.
Worst paths: ``runs/reports/tfu_top_revb_eco9b_signoff_paths.txt``.

.. list-table:: Flat timing on run signoff_top_revb_eco9b's files (run flat_revb_eco9b)
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - func, SS
     - +1.6
     - +5.7
   * - shift, SS
     - +623.2
     - +5.7
   * - func, FF
     - +215.3
     - +3.3
   * - shift, FF
     - +773.2
     - +3.3

Flat setup at SS reads 3.6 ps worse than the top's sign-off, as on run flat_revb_eco9.
Stacked IR and scan flush were not run again: the stage changes one cell's threshold voltage and three drivers, and routes nothing.

Routing only the touched nets (run revb_touched1)
-------------------------------------------------

The layout ECO used to route all 37,746 nets again in detail (69.5 min, run revb_bytebuf), because the routers that kept untouched wires stopped with DRT-1231.
It now routes only the nets it touches, and the net of a pin that DRT-1231 names is routed again in a further try, at most four in all (``flow/scripts/route_retry.tcl``, shared with the post-route ECO stage).
We ran it on revision A's ECO try top_strip_h5_eco9 at 8 threads, beside other runs.

.. list-table::
   :header-rows: 1

   * - Try
     - Nets routed
     - End
   * - 1
     - 63 touched nets
     - DRT-1231 on ``u_east.buffer_wr[1]$_SDFFE_PN0P_/SE`` at 70% of the first pass, 12 min in
   * - 2
     - the same and that pin's net (net11930)
     - DRT-1231 on ``breq_addr[35]$_DFF_P_/SI`` in the third pass, 50 min in; 903 violations after the second
   * - 3
     - the same and that pin's net
     - stopped by hand in its first pass

The pins that the router names are on nets the router rips up while it mends violations, so routing the named net again moves the stop to another pin.
Routing every net again never stopped so (runs revb_eco9, revb_bytebuf).
The retry now routes every signal net again after the first DRT-1231, so the stage takes one touched-only try and at most one full detailed route (``flow/scripts/route_retry.tcl``, for revision B's layout ECO and for both levels' post-route ECO stages).

Layout ECO on the current RTL's top (runs revb_dry1 to revb_dry3)
-----------------------------------------------------------------

``flow/scripts/functional_eco.tcl`` with ``ECO_DRY_RUN=1`` (edits and placement, no routing) on make_signoff_clean16's routed top before its post-route stages (``base/6_final.odb``), 2 threads, the settings of ``eco/eco.mk``.

* revb_dry1 (script of 97cc61d): stopped with FLW-0969 about 11 s in. The read mux's last gate on bit 1 of the read data, ``_31544_``, is an OR4x1 (SLVT); the script took only a NAND2 or an AOI21. The current RTL's AHB-Lite slave and registers synthesise that mux differently. Revision B's layout ECO in make_signoff_clean15 ended with exit 1 after 11 s on this RTL; its log was lost with its machine.
* revb_dry2: an ORn gate (n = 2 to 4) now becomes an ORn+1 of the same flavour, whose new input is ``eco_ctrl_value``, an AND3 of the two decoders and CTRL[1]; ``_31544_`` became the OR5x1 ``eco_ctrl_read``. The script then stopped with FLW-0964: the QN of ``u_front.u_coalescer.coalesce_en`` reaches the next scan input (``u_front.in_flight[1]``) through the delay cell ``hold13107``, which hold repair put there.
* revb_dry3 (commit aa76e29): the new flop now takes the chain at the QN of the flop it follows, and the chain's next pin takes the new flop's QN; that pin is a scan input, or the input of a buffer or delay cell that carries only the chain. 30 new cells placed, largest displacement 1.7 um, 197 fill and decap cells removed, 64 nets to route again, exit 0.

* revb_dry4 (commit aa76e29): the same on make_signoff_clean16's post-route ECO database (``eco_route/6_final.odb``): ``_31544_`` became ``eco_ctrl_read``, 30 new cells placed, 204 fill and decap cells removed, 64 nets to route again, exit 0.

``[frozen]`` of ``signoff/tfu_top_revb.toml`` names the removed read-mux gate; it now names ``_31544_``.

Revision B in make_signoff_clean16
----------------------------------

The layout ECO ran inside ``make -k signoff`` (second invocation of make_signoff_clean16, script of aa76e29) on revision A's final database (``eco/6_final.odb``), 10 threads, beside revision A's sign-off.

* Layout ECO 5,764 s with finish and GDS: 30 new cells, 204 fill and decap cells removed, 64 touched nets routed again in detail; the route ended in its first try (427, 28, 12 and 0 violations; the first two passes took 33 and 32 min).
* Threshold-voltage stage (``revb -> revb_vt``) 961 s: 72 swaps. Its own timing reads hold -0.6 ps at SS on ``l2_fill_data[114]`` into ``fill_data[114]``, with no cell left to slow: the path is the port, ``input70`` (BUFx2, already RVT) and the flop's D pin.
* Slew stage (``revb_vt -> revb_slew``) 465 s: 2 swaps. Threshold mix of 36,799 cells: SLVT 4,787 (13.0%).
* Scan flush (479 s): 7,375, 7,377, 7,375, 7,380 and 259 flops, each pattern bit seen after exactly the chain's length; chain 1 holds the two new flops.
* Picture: ``runs/img/tfu_top_clean16_revb_units.png``.
* Sign-off, ``signoff run signoff/tfu_top_revb.toml -D reva_stage=eco`` (6,956 s, 4 cores): **SIGNOFF FAIL tfu_top-revb: 28 passed; failed: slack**; not applicable: lock, antenna, rebuilt, faults, record.

  * slack fails on one endpoint in two items: hold -0.6 ps at SS in func and in shift, ``l2_fill_data[114]`` into ``fill_data[114]``; every other item of 36 passes: setup +5.2 ps at SS (``u_regs.command_word[5]`` into ``u_resp_fifo.mem[1][12]``), hold +5.4 ps at TT and +1.2 ps at FF.
  * Cause: the port budgets count from the register at core_clk's mean arrival. In revision B that register (``u_east.time_delayed[3]``) is clocked at 0.5479 ns at SS, 0.9 ps earlier than revision A's (``bfill_data[463]``, 0.5488 ns), so the port's earliest data arrive 0.9 ps earlier against an unchanged capture clock (0.6365 ns). The data path is the port, ``input70`` (BUFx2, already RVT) and the flop's D pin, so the threshold-voltage stage has no cell to slow. Revision A reads +0.4 ps on the same path.
  * frozen 11 of 11 items (``_31544_`` listed); the ECO goal: 36 cells added, 0 moved, of 300; equivalence, crossings (10 of 10, 329 crossings), DRC, LVS, gate-level bench 24 of 24, clocks (port skew 46.1 ps at SS against 46.85 ps), electrical (worst slew 0.3035 ns at ``eco_ctrl_write_now/A``), IR 1.99% all pass.
  * ``scan_en`` in shift: hold +269.8 ps at SS and +131.5 ps at FF, setup +600.7 ps at SS, over 7,969 endpoints.

  Excerpts: ``runs/reports/tfu_top_clean16_revb_signoff_summary.txt`` and ``runs/reports/tfu_top_clean16_revb_signoff_paths.txt``.
* Project checks: flat timing met at FF in both modes (hold +1.2 ps) and missed at SS in both (hold -0.6 ps on the same path, setup +5.2 ps at SS in func); stacked IR 2.598% at ``u_bank0`` VDD; hand-off and its check (57 checks) pass; the four-state check on the final netlists passes 14 of 14 (run xprop_final1, a separate make).
* Mends not run: a delay cell ahead of ``fill_data[114]/D`` by a scripted ECO on the routed database (a detailed route of about 80 min, as revision B's layout ECO took, then sign-off again, about 2 h), or a hold margin on port paths in revision B's threshold-voltage stage that also takes the capture register's clock leaf. Swapping ``fill_data[114]`` to its RVT twin was timed on sign-off's netlist and SPEF with an own OpenSTA session: its hold read 0.3 ps worse, so that swap is no mend (run revb_hold_probe1).
