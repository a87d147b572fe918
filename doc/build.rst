Building and testing
====================

The tools are those of the machine: ``signoff`` (the project's sign-off command), OpenROAD-flow-scripts in ``$FLOW_HOME``, OpenROAD, Yosys with ``read_slang``, Verilator, Icarus Verilog, SymbiYosys, KLayout and Python 3 with pytest.
``make model`` also needs Debian's ``rumur``.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
     - Time
   * - ``make test``
     - The CI checks: model tests, the stacked IR script's tests and the multicycle proof, ``signoff run --only lock,design,bench,coverage,mutants`` at both levels, the bank through placement with ``signoff run --early``, the floorplan and scan target check, and the four-state reset check. ``.ci/run`` installs what it needs and runs this.
     - about 20 min (a fresh clone took 15.1 min at commit b3eafc8, 60 checks passed)
   * - ``make -f flow/tfu_bank.mk tfu_bank-place`` (or ``-cts``, ``-grt``, ``-route``, ``-final``, ``-eco``)
     - The bank flow to that stage, in ``build/tfu_bank``; ``-eco`` is the post-route ECO (FLOW_VARIANT ``eco``) that sign-off reads.
     - 15 min (place) to 30 min (route, 8 threads)
   * - ``make -f flow/tfu_top.mk tfu_top-place`` (or ``-cts``, ``-grt``, ``-route``, ``-final``)
     - The top flow; it needs the bank's abstract and views (``tfu_bank-abstract``, ``tfu_bank-views``).
     - 15 min (place) to 100 min (route, 8 threads)
   * - ``make -f flow/tfu_top.mk tfu_top-eco``
     - The top's first post-route ECO round (FLOW_VARIANT ``eco``): clock groups balanced, one gated leaf split, slew, capacitance, setup and hold repaired, every net routed again in detail, then extraction and GDS.
     - about 100 min at 12 threads
   * - ``make -f flow/tfu_top.mk tfu_top-eco2``
     - The second round on the first's database (FLOW_VARIANT ``eco2``): delay-cell wire buffers replaced, port registers moved, long nets' drivers strengthened, repairs timed with every touched net estimated, every net routed again.
     - about 90 min at 8 threads
   * - ``make -f flow/tfu_top.mk tfu_top-eco3``
     - The third round (FLOW_VARIANT ``eco3``): one clock pin moved, a delay chain after the ``tex_stall`` input buffer, new buffers and M6-M7 routes on nets across the banks, no timing repair, every net routed again.
     - about 70 min at 12 threads
   * - ``make -f flow/tfu_top.mk tfu_top-vt-stage``
     - The threshold-voltage stage (``flow/scripts/vt_swap.tcl``, FLOW_VARIANT ``vt``): cells on failing setup paths take faster twins of the same footprint and cells on paths under 2 ps of hold slack slower ones, in sessions of one corner each, with no route changed; then extraction and GDS.
     - about 6 min
   * - ``make -f flow/tfu_top.mk tfu_top-eco5b``
     - The fifth round on the ``vt`` database (FLOW_VARIANT ``eco5b``): a rule of triple spacing on the five nets across the banks that missed the slew limit, and a delay cell ahead of four scan inputs whose launch clock that rule makes earlier; every net routed again. ``tfu_top-eco5`` is the same round with buffer chains on the fill-data nets, whose global route did not end; ``tfu_top-eco4`` is the fourth round, not adopted.
     - about 80 min at 8 threads
   * - ``make -f flow/tfu_top.mk tfu_top-vt5b-stage``
     - The threshold-voltage stage on the fifth round (FLOW_VARIANT ``vt5b``).
     - about 7 min
   * - ``make -f flow/tfu_top.mk tfu_top-slew-stage``
     - The slew stage (``flow/scripts/slew_swap.tcl``, FLOW_VARIANT ``vt5b_slew``, which sign-off reads): the driver of each standard-cell pin over 310 ps at SS takes its faster twin of the same footprint, with no route changed; then extraction and GDS. It fails when a pin stays over.
     - about 5 min
   * - ``make revb-eco``
     - Revision B's layout ECO (``flow/scripts/functional_eco.tcl``) on the database that revision A signs off, then extraction and GDS (FLOW_VARIANT ``revb``), its own threshold-voltage stage (``revb_vt``) and slew stage (``revb_slew``, which its sign-off reads).
     - about 90 min at 8 threads
   * - ``make -k signoff``
     - Every level from a clean checkout: the bank to its ECO database, its views, the top to GDS, its ECO rounds, threshold-voltage and slew stages, revision B, and ``signoff run`` at each level and revision (``-k`` goes on when a check fails).
     - about 11 hours
   * - ``make flat-timing FLAT_CORNER=slow FLAT_MODE=func``
     - Flat timing of the whole hierarchy from both levels' sign-off netlists and SPEF.
     - 2 min a run
   * - ``make stacked-ir``
     - Stacked static IR drop from both levels' sign-off runs.
     - 2 min
   * - ``make flat-excerpt FLAT_EXCERPT_FROM=DIR``
     - Writes ``runs/reports/flat_timing.txt`` from the four flat-timing runs under DIR.
     - seconds
   * - ``make -f flow/tfu_top.mk tfu_top-eco6``
     - The sixth round, not adopted (FLOW_VARIANT ``eco6``): the fifth round's edits with chains on the nets whose bank pins see over 700 ps, through ``flow/scripts/eco_full_grt.tcl``, whose global route takes only the nets without wires, on M5-M7. Its detailed route did not converge (run ``top_eco6_t700``).
     - stopped after 100 min at 8 threads
   * - ``make -f flow/tfu_top.mk tfu_top-eco6-grt``
     - The sixth round up to its global route: it checks that every signal net has a stored global route and reports the slew at the routed nets' load pins from the global routes.
     - about 6 min
   * - ``make -f flow/tfu_top.mk tfu_top-eco5-grt-probe``
     - Global route of the fifth round's new nets over the routed design (``flow/scripts/grt_probe.tcl``), without detailed routing.
     - about 5 min
   * - ``make model``
     - The Murphi protocol models (outside CI).
     - about 5 min
   * - ``make scan-flush-bank``, ``make scan-flush-top``, ``make xprop-top``, ``make xprop-bank``
     - The project's own netlist checks.
     - minutes
   * - ``make proof-desc-write``
     - The k-induction proof behind the one multicycle path (descriptor SRAM write data), and the same proof on a broken copy, which must fail. Part of ``make test``.
     - 3 s
   * - ``make handoff``, ``make handoff-check``
     - The hand-off views of both revisions under ``build/handoff`` (GDS, LEF, Liberty with port limits, netlists, SPEF, SDC, the bank's abstract) and their read-back in OpenROAD and OpenSTA against sign-off's figures (``doc/integration.rst``).
     - about 8 min
   * - ``make -f flow/loops.mk loop-plain-place``, ``loop-slack``
     - The plain-loop variant of the bank through placement, and the loop slack of a placed database (``doc/loops.rst``).
     - about 25 min at 4 threads
   * - ``make proof-fifo-reset``
     - The wrapper FIFO under independently timed resets on abc pdr. It fails today and is not part of ``make test`` (``runs/function.rst``).
     - minutes

The post-route stages of both levels and revision B are redone when the content of their inputs and settings changes (``flow/stamps.mk`` keeps a SHA-1 stamp of each), not their dates.
The stages up to GDS are ORFS's own, which compares dates: writing the bank's views again remakes the top from synthesis.
Call the post-route stages by their result files (for example ``make -f flow/tfu_top.mk build/tfu_top/results/asap7/tfu_top/vt5b_slew/6_final.gds``), since the phony targets walk the stock stages by date.

``build/`` holds every generated file and is not committed.
