Mukdahan-TFU design review
==========================

The plan was reviewed twice by reading. Each row gives the failing case, its severity, the fix and the bench run or model run that must show it fixed.
A row stays open until that run passes on the RTL. The states below are from the runs of commit a49c3c0 (``signoff run --only lock,design,bench,coverage,mutants`` at both levels) and the model runs of ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 16 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-1
     - After a miss fills the reference FIFOs, one request enters and one leaves each cycle, so about 13 stay queued and a hit accepted much later still leaves at about 26 cycles.
     - high
     - Stamp at acceptance and release at stamp + 16. While a beat is late, ``req_ready`` is low with 16 or more bank entries in flight (a split counts two), and it is low two cycles after the release path falls behind schedule.
     - ``+test=missburst``
     - fixed; passes
   * - DR-2
     - A split makes the requests in S0 to S2 slip one cycle each, and a run of splits reaches 17 cycles.
     - high
     - Early split flag at S1 drops ``req_ready``, so at most two requests slip. L = 16 absorbs three back-to-back splits.
     - ``+test=splits``
     - fixed; passes
   * - DR-3
     - At 2x2 a split sends tag T then a null entry to bank 2. The next request with tag T is merged against the first pass while the bank points it at the null entry, and reads wrong texels.
     - high
     - Coalesce per pass. A null entry clears the bank's previous tag at the coalescer and the previous line in the bank.
     - ``+test=splits``; model run ``pipe_coalesce_per_request`` stops on it
     - fixed; passes
   * - DR-4
     - A request for slot 5 passes S0 with the old descriptor, a commit finds the FIFOs empty and acts, and the request fills a slot-5 line from the old texture. Under full-rate traffic the FIFOs never empty and the AHB-Lite bus hangs.
     - high
     - A pending action drops ``req_ready`` at once and acts only when every stage, skid and queue is empty, no fill is outstanding and every credit has returned.
     - ``+test=config``
     - fixed; passes
   * - DR-5
     - Hits behind a long miss in another bank hold locks, so the next miss in that set skips the locked pLRU way. A transaction model cannot predict that victim.
     - medium
     - The top bench checks texels, merges, order, latency and throughput, and L2 traffic by invariants. The bank bench checks the tag unit cycle by cycle against a lock-aware reference.
     - bank bench ``+test=locked``; invariants seen to fail on a wrong L2 model
     - fixed; passes
   * - DR-6
     - ``hresetn`` alone restarts the command FIFO's write pointer while the core read pointer stays at 3, and old commands run again.
     - high
     - Each reset is synchronised into both domains and empties both FIFOs through a handshake between their sides. The slave answers ERROR while the core side is in reset.
     - ``+test=fabric_reset``, ``+test=core_reset``
     - fixed; passes
   * - DR-7
     - With 8 requests outstanding a core reset pulse brings credits back to 16, and an old fill marks a newly allocated line filled with stale texels.
     - high
     - Fills and credits are ignored during core reset. A short core reset only when the unit is idle, no request is outstanding and every credit has returned, else at least 512 cycles.
     - ``+test=core_reset``; model runs ``link_reset_any_time`` and ``link_reset_port_quiet`` stop on it
     - fixed; passes
   * - DR-8
     - Invalidate clears every line but not the coalescer's previous tags. The next coarse half-quad with the same tag merges onto a line that is never filled: deadlock or old texels.
     - high
     - Invalidate, descriptor commit and reset clear the previous tags.
     - ``+test=config``; model run ``pipe_invalidate_keeps_previous`` stops on it
     - fixed; passes
   * - DR-9
     - Return FIFOs at the top and output skid bring the top to about 27,000 placed cells and the total to about 141,000.
     - medium
     - Return queues sit in the banks and the top pops them by count. SRAM-input hold is planned in the floorplan. REF_DEPTH is set at first synthesis and checked after placement.
     - Cell counts per level at first synthesis and after placement
     - fixed in the architecture; sizes measured and corrected (specification, Sizes and margins; README); at sign-off 23,601 logic cells a bank, 26,263 at the top and 120,667 in all (runs signoff_bank3, signoff_top_base)
   * - 2-1
     - Splits were raised when no bank conflict exists (samples one to three texels apart at the mip), halving the hit rate.
     - high
     - Split only when one bank needs two blocks. Flag early only when the samples are three or more texels apart (interface description, Splits).
     - ``+test=allhit`` (fine bias -4, samples two texels apart: no split, one acceptance a cycle), ``+test=splits`` (the flag threshold at every mip)
     - fixed; passes
   * - 2-2
     - Hits accepted during ``tex_stall`` fall due in the same cycle.
     - high
     - ``req_ready`` is low three cycles after each stalled cycle, and latency counts those stalls (interface description, Texels).
     - ``+test=stall``
     - fixed; passes
   * - 2-3
     - A fabric reset during a pending configuration action left a stale response.
     - medium
     - The core copy of ``hresetn`` cancels the pending action and its response.
     - ``+test=fabric_reset``
     - fixed; passes
   * - 2-4
     - Loading CREDITS while a credit is owed overran the L2.
     - high
     - Credits and weights load only when every credit has returned. A short core reset is allowed only then.
     - ``+test=config``, ``+test=core_reset``; model run ``link_credit_load_early`` stops on it
     - fixed; passes
   * - 2-5
     - Three consecutive splits slip three cycles.
     - high
     - L = 16, and the bench checks that the minimum and maximum hit latencies are equal.
     - ``+test=splits``
     - fixed; passes
   * - 3-1
     - Timed flat, the fill beat from the port registers in the north strip misses setup at SS by 91.8 ps into ``u_bank0`` (28 endpoints) and ``u_bank1`` (2), run flat_vt5b. One driver per bit reaches all four banks, 230 to 300 um away for the far two, with up to 1.42 ns of slew at their pins.
     - high
     - Architecture change after RTL freeze: a fill register beside each bank pair (``u_fill_pair0``, ``u_fill_pair1``). A miss takes one more cycle.
     - Runs function_top_fill1, function_bank_fill1, revb_bench_fill1, xprop_top_fill1; flat timing on a new layout
     - RTL changed and its function checks pass; flat timing on the rebuilt top meets setup into every bank (+119.3 ps into ``u_bank0``, run flat_next_slew); the rebuilt top itself is not closed

Fill register per bank pair (3-1)
---------------------------------

This change was made after RTL freeze, so it was reviewed again against every rule that the fill path takes part in.

Finding.
Flat timing across the hierarchy on the signed-off databases (run flat_vt5b) misses setup at SS by 91.8 ps (TNS -772.6 ps).
The misses are on ``top -> u_bank0`` (-91.8 ps, 28 endpoints) and ``top -> u_bank1`` (-89.6 ps, 2 endpoints), all on ``bfill_*``.
The top's own sign-off, timed against the banks' views, passes.

Cause.
In ``tfu_fill`` the port registers ``fill_valid_in``, ``fill_id_in``, ``fill_beat_in`` and ``fill_data_in`` drove ``bfill_*`` straight into all four banks, about 360 um down the west strip.
``u_bank1`` is about 230 um and ``u_bank0`` about 300 um from those registers.
On the worst path the stage into ``u_bank0`` takes 695 ps, and the far pins see up to 1.42 ns of slew.
The banks' views carry no input slew limit and their tables end at 320 ps, so neither the flow nor the top's sign-off sees it.
Two ECO rounds of buffer chains on these nets did not route.

Change.

* ``tfu_fill_pair`` is one register stage for one bank pair: the two banks' valid bits, ``bfill_line``, ``bfill_beat`` and ``bfill_data``. The valid bits are reset, as in the port registers. Line, beat and data are not, and they load only with a beat for one of the pair's banks.
* Without that load enable, the first synthesis of the change merged the two pairs' registers, whose inputs are equal, into one set that drove all four banks again. With it the two sets stay apart (265 flops each), and a pair's bus holds still while the other pair takes beats.
* ``u_fill_pair0`` drives ``u_bank0`` and ``u_bank1``, ``u_fill_pair1`` drives ``u_bank2`` and ``u_bank3``. Each stands in the west strip beside its pair.
* ``tfu_fill`` and the bank are unchanged. The top adds 530 flops.
* A beat now reaches its bank two cycles after it is at the L2 port instead of one, so every miss takes one more cycle (specification, Miss latency). The architecture allows a miss the extra cycle (architecture and first floorplan, section Amendment at RTL freeze), and the latency rule fixes only the latency of hits.

Checks.

* L2 port. The ``l2_*`` pins are still captured and driven by registers at the north edge, so the 470 ps north budget and the port rules of the interface description (credits, two beats in either order, the 8-cycle minimum latency, fills never refused) are unchanged. The pair register's valid bits take every cycle, and its line, beat and data load with each beat for the pair. The fill arbiter's weighted round robin, taken from the GALDS bus paper ("A Novel Globally Asynchronous, Locally Dynamic System Bus Architecture Based on Multitasking Bus", section III), is not touched. Neither that paper nor the three-layer bus paper ("Dynamically Reconfigurable SoC 3-Layer Bus Structure", Journal of IKEEE, vol. 13, no. 2, section II.1) sets a rule on how fill data is distributed inside the unit. The fills stay on ``core_clk`` and cross no asynchronous boundary.
* Credits. ``credits_free`` counts grants and ``credit_in`` at the port registers, ``fill_credits_home`` compares it with CREDITS, and CREDITS and WEIGHTS load through ``cfg_fill_load``. None of them passes the pair registers, so the credit rules are unchanged.
* Idle condition. ``tfu_regs`` lets an action act on ``fe_empty && fill_credits_home``. ``fe_empty`` is registered in ``tfu_front`` from ``in_flight == 0`` with no acceptance or output pending. Every L2 request is for a line that a reference FIFO entry waits on, and the entry leaves only after both beats are written, so a beat held in a pair register keeps an entry in flight and ``fe_empty`` low. The action still waits for the beat. STATUS idle, which the short core reset rule reads, is also taken from ``fe_empty``.
* Banks. A line is locked by its waiting entries, and it counts as filled only when both ``beat_low`` and ``beat_high`` are set. The pair register delays every beat by the same cycle and keeps their order, so no line can be unlocked, reallocated or invalidated while a beat for it is held. The bank's port rule (a beat writes its SRAM in the cycle after it arrives) is unchanged, and so is the bank.
* Reset. The pair registers take ``core_rst_core_n`` with the port registers and the banks. A beat held in one when the core reset acts is dropped with its valid bit, and the banks are in reset in the same cycle. Beats that arrive in reset are dropped at the port registers, whose valid bits stay low, so the pair registers see none. Note that the pair registers' reset is redundant while the core reset lasts at least 2 cycles inside the unit, since their input is then already cleared. It is kept, like the port registers'.
* Murphi models. The link model (``tfu_link.m``) moves a beat from the L2 into its bank in one step, enabled at any time after the request, so a fill that comes one cycle later is within what it already checks. It reads the L2's state on its own only in the core reset rules and the drain condition. The short reset and the drain also need no line waiting for a fill, and the long reset drops every beat. The pipeline model (``tfu_pipe.m``) offers a beat at the bank in any cycle after the request. Neither model was changed, and ``make model`` was not run again.
* Python model. ``model/tfu_model.py`` is transaction level and models no fill timing, so it was not changed. ``python3 -m pytest -q model``: 29 passed.

Runs.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (run function_top_fill0)
     - After (runs function_top_fill1, function_bank_fill1, revb_bench_fill1, xprop_top_fill1)
   * - Top bench, 12 runs
     - pass
     - pass
   * - Top coverage, lines and branches
     - 99.2% and 99.1%
     - 99.5% and 99.3%
   * - Top mutants (bar 26 of 30)
     - 30 of 30
     - 30 of 30
   * - Top control mutants (bar 14 of 20)
     - 19 of 20
     - 19 of 20
   * - Workload run, cycles
     - 20,033
     - 20,060
   * - Hit latency, hit samples per cycle
     - 16, 2.0
     - 16, 2.0
   * - Bank bench, 8 runs
     - not rerun (bank unchanged)
     - pass
   * - Revision B bench, 12 runs
     - not rerun
     - pass
   * - ``make xprop-top``
     - not rerun
     - pass, 0 failed checks

With the load enable (run function_top_fill2, on a bench that had meanwhile gained the ``breq_hold`` check during a stall): bench 16 runs pass, lines 99.5% and branches 99.3%, mutants 30 of 30, control mutants 19 of 20 (the same survivor), workload 20,060 cycles.

The top runs are ``signoff run signoff/tfu_top.toml --only lock,design,bench,coverage,mutants``, the bank run ``signoff run signoff/tfu_bank.toml --only lock,design,bench``, and the revision B run ``make revb-test-function``.
The control survivor in both top runs is the same mutant, the reset value of ``count_ge16`` in ``tfu_front``. One mutant of the new module was drawn (``u_fill_pair1.bfill_line[1]`` inverted) and caught by ``+test=splits``.
The revision B RTL patch applies to the changed ``tfu_top.sv`` unchanged in content. Its last hunk's line numbers were moved by 34 lines.
A simulation of single cold misses with the testbench's L2 at its shortest setting (first beat 9 cycles after the request) gave 29 cycles from acceptance to ``tex_valid``, and 28 before the change. It is not one of the testbench's runs.

Not done yet.

* Flat timing (3-1's own check) on a layout with the pair registers is recorded in runs/tfu_top.rst.
* The banks' views now carry a 250 ps input slew limit (``make tfu_bank-views``), which the top's repair works to.
