Building and testing
====================

The tools are those of the machine: ``signoff`` (the project's sign-off command), OpenROAD-flow-scripts in ``$FLOW_HOME``, OpenROAD, Yosys with ``read_slang``, Verilator, Icarus Verilog, SymbiYosys, KLayout and Python 3 with pytest.
``make model`` also needs Debian's ``rumur``.

Targets
-------

A time names the run that measured it.
Where no run measured it, the time is marked as an estimate.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
     - Threads
     - Time
   * - ``make test``
     - The CI checks: model tests, the stacked IR script's tests and the multicycle proof, ``signoff run --only lock,design,bench,coverage,mutants`` at both levels, the bank through placement with ``signoff run --early``, the top through synthesis with ``signoff run --early``, the top through placement with ``signoff run --only crossings`` (``-D stage=base -D database=3_place``), the floorplan and scan target check, the four-state reset check and the AHB-Lite port proof. ``.ci/run`` installs what it needs and runs this.
     - 4 (the bank's flow)
     - about 64 min (a fresh clone took 63.6 min at commit e4d012b, beside a sign-off run on 4 threads, 65 checks passed; run ci_e4d012b)
   * - ``make -k signoff``
     - Every level and revision from a clean checkout, sign-off at each and the project's own checks on the databases made (next section).
     - at most 15 at a time
     - about 11 h (from make_signoff_clean16's stage times below); make_signoff_clean16 ran from a clean clone in two invocations with its checkout moved on the way, and no uninterrupted run at one commit has completed (``runs/tfu_top.rst``)
   * - ``make -f flow/tfu_bank.mk tfu_bank-final`` (or ``-synth``, ``-cts``, ``-grt``, ``-route``)
     - The bank's flow to that stage, in ``build/tfu_bank``.
     - 4, route 8
     - see the next section
   * - ``make -f flow/tfu_bank.mk tfu_bank-eco``
     - The bank's post-route ECO (FLOW_VARIANT ``eco``), which sign-off and the top read.
     - 8
     - see the next section
   * - ``make -f flow/tfu_top.mk tfu_top-final`` (or ``-floorplan``, ``-place``, ``-cts``, ``-grt``, ``-route``)
     - The top's flow to that stage, in ``build/tfu_top``. It needs the bank's abstract and views, which it builds first.
     - 4, route 14
     - see the next section
   * - ``make -f flow/tfu_top.mk tfu_top-vt-stage``
     - The threshold-voltage stage (``flow/scripts/vt_swap.tcl``, FLOW_VARIANT ``vt``): cells on failing setup paths take faster twins of the same footprint and cells on paths under 2 ps of hold slack slower ones, in sessions of one corner each, up to 8 passes, with no route changed; then extraction and GDS.
     - 2
     - 17.7 min (run make_signoff_clean16)
   * - ``make -f flow/tfu_top.mk tfu_top-slew-stage``
     - The slew stage (``flow/scripts/slew_swap.tcl``, FLOW_VARIANT ``slew``) on the ``vt`` database: the driver of each standard-cell pin over 310 ps at SS takes its faster twin of the same footprint, with no route changed; then extraction and GDS. Pins left over the limit are reported and left to sign-off (``TOP_SLEW_KEEP_GOING=0`` makes the stage fail on them).
     - 2
     - 8.5 min (run make_signoff_clean16)
   * - ``make -f flow/tfu_top.mk tfu_top-eco-stage``
     - The post-route ECO stage (``flow/scripts/eco.tcl`` with ``flow/tfu_top/eco_final.tcl``, FLOW_VARIANT ``eco``) on the ``slew`` database: registers far from their clock leaf move to a near leaf, then slew, setup and hold are repaired on the extraction, and only the touched nets are routed again; then extraction and GDS.
     - 14
     - 75 min, route clean in its first try, then its threshold-voltage stage 12.4 min (run make_signoff_clean16)
   * - ``make -f flow/tfu_top.mk tfu_top-reva``
     - Revision A's final database, the variant named by ``TOP_FINAL_STAGE`` (``eco``).
     - as its stages
     - as its stages
   * - ``make revb-synth``
     - Revision B's patched RTL synthesised alone (Yosys with the top's settings), the reference of its ECO.
     - 1
     - 2.8 min (run make_signoff_clean16)
   * - ``make revb-eco``
     - Revision B's layout ECO (``flow/scripts/functional_eco.tcl``) on revision A's final database, then extraction and GDS (FLOW_VARIANT ``revb``), its own threshold-voltage stage (``revb_vt``) and slew stage (``revb_slew``, which its sign-off reads).
     - 10, then 2
     - 96 min, route clean in its first try, then 16 min and 7.8 min (run make_signoff_clean16)
   * - ``make flat-timing FLAT_CORNER=slow FLAT_MODE=func``
     - Flat timing of the whole hierarchy from both levels' sign-off netlists and SPEF (``FLAT_VARIANT`` names the revision).
     - 2
     - about 2 min a run (estimate)
   * - ``make stacked-ir``
     - Stacked static IR drop from both levels' sign-off runs.
     - 2
     - about 2 min (estimate)
   * - ``make flat-excerpt FLAT_EXCERPT_FROM=DIR``
     - Writes ``runs/reports/flat_timing.txt`` from the four flat-timing runs under DIR.
     - 1
     - seconds
   * - ``make model``
     - The Murphi protocol models (outside CI).
     - 1
     - about 5 min
   * - ``make scan-flush-bank``, ``make scan-flush-top``, ``make xprop-top``, ``make xprop-bank``, ``make xprop-top-netlist``
     - The project's own netlist checks.
     - 1
     - minutes
   * - ``make proof-desc-write``
     - The k-induction proof behind the one multicycle path (descriptor SRAM write data), and the same proof on a broken copy, which must fail. Part of ``make test``.
     - 1
     - 3 s
   * - ``make handoff``, ``make handoff-check``
     - The hand-off views of both revisions under ``build/handoff`` (GDS, LEF, Liberty with port limits, netlists, SPEF, SDC, the bank's abstract) and their read-back in OpenROAD and OpenSTA against sign-off's figures.
     - 1, check 3
     - about 8 min (estimate)
   * - ``make -f flow/loops.mk loop-plain-place``, ``loop-slack``
     - The plain-loop variant of the bank through placement, and the loop slack of a placed database.
     - 4
     - about 25 min
   * - ``make proof-fifo-reset``
     - The wrapper FIFO under independently timed resets on abc pdr, four tasks, and a bad input that must fail. Not part of ``make test`` (Function runs).
     - 1
     - 27 to 41 min a task (run fifo_reset3)
   * - ``make proof-fifo-port``
     - The AHB-Lite port across the wrapper FIFOs under both resets: a bounded run and a k-induction proof with the check's lemmas for each of five set-ups, the wiring test and three bad inputs. Part of ``make test`` (Function runs).
     - 1
     - 7 min (run fifo_port3)

Sign-off build
--------------

``make -k signoff`` builds every level and revision into ``build/`` and judges each.
The bank goes from synthesis to its post-route ECO and a threshold-voltage stage after it (``eco_route``, then ``eco``), and its abstract and views come from that database.
The top goes from synthesis through its threshold-voltage, slew and post-route ECO stages (``base``, ``vt``, ``slew``, ``eco``).
Revision B is its patched RTL synthesised alone and its layout ECO on revision A's final database, with its own threshold-voltage and slew stages.
``signoff run`` then judges the bank, revision A and revision B.
The project's own checks run on the databases made: flat timing in both modes at SS and FF, stacked IR, scan flush through every chain and the hand-off views with their check for both revisions, the four-state reset check of the bank's, revision A's and revision B's RTL, and the same check on both revisions' synthesised and final top netlists (``check-xprop-netlist-*``, ``check-xprop-final-*``).

The stages run side by side in a make of their own with ``SIGNOFF_JOBS`` jobs (8).
Each stage pins its own threads (``NUM_CORES`` on the ORFS command line), and the order keeps their sum at or under 15 on this machine's 15 cores:

* the bank's flow to its routed database alone, with the four-state reset checks (1 thread) and its abstract (4) beside its placement;
* the routed bank's views (4), from which the top's flow starts (4 a stage), beside the bank's post-route ECO (8);
* the bank's sign-off (4) and scan flush (1), which end before or within minutes of the top's route (14);
* the top's post-route ECO stage (14) with revision B's synthesis (1) at most beside it;
* revision A's sign-off (4) and scan flush (1) beside revision B's layout ECO (10), then revision A's other checks one at a time (at most 3);
* revision B's sign-off (4) and scan flush (1), then its checks side by side (at most 13).

The top's stages from synthesis through routing read the routed bank's views (``build/tfu_bank/route_views``), written from the bank's database before its post-route ECO.
They differ from the ECO database's views only at the ports that the ECO changes (``make -f flow/tfu_bank.mk tfu_bank-view-diff``, run bank_view_diff): bevt_hit and bevt_merge leave up to 28 ps later at SS and 10 ps later at FF, scan_out[2:0] up to 186 ps earlier, breq_tag's setup and hold differ by up to 7 ps, and every other arc and the clock latency by under 1.5 ps.
The top's threshold-voltage, slew and post-route ECO stages, both revisions' sign-off and the project's checks read the ECO database's views.

Each sign-off run is given 4 cores (``signoff run -j 4``) and ``--record``, so it writes its figures to ``runs/signoff.csv`` of the checkout it runs in; a lock file keeps two runs from writing that file at once.
Detailed routing depends on the thread count, so each route and ECO stage always runs at its own pinned count: the bank's route and ECO at 8, the top's route at 14, the top's post-route ECO at 14, revision B's layout ECO at 10.

.. list-table::
   :header-rows: 1

   * - Stage
     - Command
     - Threads
     - Time
   * - Bank synthesis to global route
     - ORFS ``do-`` targets of each stage
     - 4
     - 31 min (run make_signoff_clean16: synthesis 112 s, floorplan 134 s, placement 517 s, clock tree 286 s, global route 798 s)
   * - Bank route
     - ORFS ``do-5_2_route`` to ``do-5_route.sdc``
     - 8
     - 85.5 min (run make_signoff_clean16, with CI beside it)
   * - Bank finish and ECO
     - ``do-finish do-gds``, ``flow/scripts/eco.tcl``
     - 4, ECO 8
     - finish 6 min and ECO 42.6 min (run make_signoff_clean16)
   * - Bank threshold-voltage stage
     - ``flow/scripts/vt_swap.tcl`` on the ECO database, sessions of one corner, then finish and GDS
     - 2
     - 9.4 min (run make_signoff_clean16)
   * - Bank abstract and views
     - ``flow/scripts/write_abstract.tcl``, ``flow/scripts/write_views.tcl`` at three corners
     - 4
     - abstract 31 s and views 122 s (run make_signoff_clean16)
   * - Routed bank's views
     - ``flow/scripts/write_views.tcl`` at SS and FF on the bank's routed database, one session a corner
     - 4
     - 124 s (run make_signoff_clean16)
   * - Bank sign-off
     - ``signoff run signoff/tfu_bank.toml``
     - 4
     - 26 to 30 min (run make_signoff_clean16, twice)
   * - Top synthesis
     - ORFS ``do-yosys-canonicalize do-yosys do-1_synth``
     - 4
     - 3.3 min (run make_signoff_clean16)
   * - Top floorplan and placement
     - ``do-floorplan``, ``do-place``
     - 4
     - floorplan 2.6 min, placement 23 min (run make_signoff_clean16)
   * - Top clock tree
     - ``do-cts``
     - 4
     - 15.7 min (run make_signoff_clean16)
   * - Top global route
     - ``do-grt``
     - 4
     - 26.6 min (run make_signoff_clean16)
   * - Top route
     - ``do-5_2_route`` to ``do-5_route.sdc``
     - 14
     - 86.7 min at 14 threads (run make_signoff_clean16)
   * - Top finish
     - ``do-finish do-gds``
     - 4
     - 6.6 min (run make_signoff_clean16)
   * - Top threshold-voltage stage
     - ``flow/scripts/vt_swap.tcl``, up to 8 passes
     - 2
     - 17.7 min (run make_signoff_clean16)
   * - Top slew stage
     - ``flow/scripts/slew_swap.tcl``
     - 2
     - 8.5 min (run make_signoff_clean16)
   * - Top post-route ECO stage
     - ``flow/scripts/eco.tcl`` with ``flow/tfu_top/eco_final.tcl``, finish and GDS
     - 14
     - 75 min, route clean in its first try, then its threshold-voltage stage 12.4 min (run make_signoff_clean16)
   * - Revision A sign-off
     - ``signoff run signoff/tfu_top.toml``
     - 4
     - 122 min (run make_signoff_clean16), DRC 122 min of it
   * - Revision B synthesis
     - Yosys alone
     - 1
     - 2.8 min (run make_signoff_clean16)
   * - Revision B layout ECO
     - ``flow/scripts/functional_eco.tcl``, finish and GDS
     - 10
     - 96 min, route clean in its first try (run make_signoff_clean16)
   * - Revision B threshold-voltage and slew stages
     - as revision A's
     - 2
     - 16 min and 7.8 min (run make_signoff_clean16)
   * - Revision B sign-off
     - ``signoff run signoff/tfu_top_revb.toml``
     - 4
     - 116 min (run make_signoff_clean16)
   * - Flat timing, stacked IR, hand-off, scan flush, four-state reset
     - the targets in the table above
     - 1 to 3 each
     - 24 min for revision A one at a time, 8 min for revision B side by side (run make_signoff_clean16)

The longest path runs through the bank's flow, its views, the top's flow, revision B's layout, its stages, sign-off and checks.
With make_signoff_clean16's times it takes about 11 h: the bank to its route 1.9 h, the top to its final database 2.7 h, its post-route stages 1.9 h, revision B's layout and stages 2.0 h, its sign-off about 2 h and its checks.

Every tool command of a stage goes through ``flow/stage_time.sh``, which appends ``stage,start,end,seconds,status`` to ``build/signoff_times.csv`` and passes on the command's exit status.
Sign-off runs are timed by their recipe and recorded the same way.
At the end ``make signoff`` prints one line a stage (first start, last end, seconds, status) and the total, also when a stage failed.
The previous run's file is kept as ``build/signoff_times.previous.csv``.
The slew stages leave pins over the limit to sign-off, so their ``top_slew_swaps`` and ``top_revb_slew_swaps`` rows show a failure while the stage goes on.

Under ``-k`` every check runs once the databases it reads are built, also when a sign-off run before it failed.
A check on sign-off outputs depends on the databases that sign-off read, so it never runs on an earlier run's outputs after a stage failed.

Stages and their inputs
-----------------------

Each stage of both levels and revision B runs again when the content of its inputs or settings changes, not their dates (``flow/stamps.mk`` keeps a SHA-1 stamp of each).
A stage's inputs are the previous stage's database, the settings file, the constraints, the hook scripts that the stage runs and, at the top, the bank's abstract and views.
A change of ``flow/tfu_top/config.mk`` or ``flow/tfu_bank/config.mk`` therefore reruns that level from synthesis.
The ORFS stages run ORFS's ``do-`` targets, which skip its own date checks, one at a time (``-j1 -S``), whatever ``-j`` and ``-k`` make was given.
A second ``make signoff`` with nothing changed rebuilds nothing, and runs sign-off and the checks again.

The phony targets (``tfu_top-route``, ``tfu_top-vt-stage`` and so on) name the stages' result files.
CI's targets are the exception: ``tfu_bank-floorplan``, ``tfu_bank-place``, ``tfu_bank-abstract``, ``tfu_bank-views``, ``tfu_top-synth`` and ``tfu_top-ci-place`` call ORFS's own targets, which compare dates, as before.
``make test`` writes the bank's views from its placement into the same files as the sign-off build.
The views' and abstract's stages keep the SHA-1 of the files they wrote, and run again when those differ, so the top is never built on the views from placement.

A stage's file target in a folder that was built without stamps runs every stage before it, the bank's included.
To run only one late stage there, name the earlier stage's result as old, for example::

    make -f flow/tfu_top.mk TOP_WORK=DIR DIR/results/asap7/tfu_top/vt/6_final.gds -o DIR/results/asap7/tfu_top/base/6_final.gds

``TOP_VT_START`` and ``TOP_VT_VARIANT`` (and ``TOP_SLEW_START`` and ``TOP_SLEW_VARIANT``) name one more threshold-voltage (or slew) stage for such work.
``TOP_FINAL_STAGE`` (``eco``) names revision A's final database, which sign-off, the checks and revision B's ECO read.

``build/`` holds every generated file and is not committed.
