Mukdahan-TFU integration notes
==============================

Mukdahan-TFU is delivered as one hard block, ``tfu_top``, with the four bank partitions inside it.
These notes give what chip integration must provide at its ports.
Port lists and registers are in the interface description.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Notes
   * - ``core_clk``
     - 937 ps (1.067 GHz)
     - 10 ns
     - LPDDR5X-8533 divided by 8. The L2 port is on this clock, so fills cross no asynchronous boundary.
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - Asynchronous to ``core_clk``. Only the AHB-Lite slave and its side of the wrapper use it.

The block's clock tree is balanced inside the block. Port budgets count from the mean clock arrival at the port registers.

Each clock may run slower than its ``func`` period, up to 10 ns, in any ratio to the other: the wrapper FIFOs' reset handshake does not depend on the ratio.
Timing is signed off at the ``func`` and ``shift`` periods above.

Resets and sequencing
---------------------

``core_rst_n`` and ``hresetn`` are active low.
``core_rst_n`` is asynchronous to both clocks.
``hresetn`` may fall at any time and rises synchronously to ``hclk``, as AHB-Lite has it; the AHB-Lite slave takes it from the port, and the block times it on ``hclk`` with the AHB-Lite input budget.
Each is synchronised into both domains inside the block.

* Hold each reset low for at least 4 cycles of both clocks (10 ns at the nominal clocks).
* A reset acts two to three cycles after it falls and is released two to three cycles after it rises.
* Either reset may be asserted alone or together with the other.
* ``req_ready`` is low during a core reset and for 4 cycles after its release.
* During a fabric reset ``hreadyout`` is high and transfers are ignored. A transfer in the first ``hclk`` cycle after ``hresetn`` rises is taken; the slave waits until the wrapper FIFOs are out of reset.
* During a core reset, and for the first two to three ``hclk`` edges after ``core_rst_n`` rises, the slave answers every transfer with a two-cycle ERROR response.

Core reset and the L2.
The block can send an L2 request in the cycles between ``core_rst_n`` falling and the reset acting.

* A short core reset (4 cycles or more) is allowed only when the block is idle: ``req_valid`` held low, STATUS idle read as 1 after that, no L2 request outstanding and every credit returned.
* Otherwise hold ``core_rst_n`` low for at least 512 ``core_clk`` cycles. The L2 must answer every request, including one sent in the first three cycles of the reset, and return every credit before ``core_rst_n`` rises.
* At power-up the block is not idle, because its random state can drive ``l2_req_valid`` before the reset acts. Hold ``core_rst_n`` low for at least 512 ``core_clk`` cycles with the L2 answering, unless the L2 takes no request until the block's reset has acted.
* Fills and credits that arrive while the core side is in reset are ignored.
* After a core reset CREDITS is 8. The L2 must accept 8 outstanding requests from the block, or software must lower CREDITS before the shader core sends work.

Fabric reset.
A fabric reset cancels a configuration action that has not acted, with no response.
An action that acts in the same cycle keeps its effect. Software rewrites the configuration after a fabric reset.

L2 port
-------

* One request per cycle at most, one credit each. The credit count is CREDITS (1 to 15, reset 8).
* The L2 answers each request with exactly two beats, in either order, and lines in any order.
* The first beat of a line comes at least 8 cycles after its request.
* A credit may return before, between or after the line's beats, at most one per cycle.
* ``l2_fill_valid`` is never refused.
* Write CREDITS only to match the L2's capacity. The load waits until every credit has returned.

Filter unit
-----------

* A beat is taken in a cycle with ``tex_valid`` high and ``tex_stall`` low. The outputs hold while ``tex_stall`` is high.
* Every hit arrives 16 cycles after acceptance, less nothing and plus every cycle of ``tex_stall`` from two cycles before acceptance to the cycle before the beat is taken.
* The block lowers ``req_ready`` three cycles after each cycle of ``tex_stall``, so a long stall slows acceptance in step.
* ``tex_stall`` arrives 375 ps after the clock and drives the output hold enable directly.

Scan
----

* ``scan_en`` and ``test_mode`` are 1 in ``shift`` and 0 in ``func``.
* Five chains: ``scan_in[3:0]`` and ``scan_out[3:0]`` on ``core_clk``, ``scan_in[4]`` and ``scan_out[4]`` on ``hclk``.
* Shift runs both clocks at 100 MHz. Scan ports have 40% of the clock period outside the block in both modes.
* Clock gates are forced open by ``scan_en``.
* Scan-enable budget: in ``shift``, ``scan_en`` arrives at most 4,000 ps (40% of the 10 ns shift period) after either clock's edge outside the block, and at the earliest at the edge.
  The tree from ``scan_en`` to every scan flop's SE pin and every clock gate's test enable has the rest of the period, less setup and uncertainty.
  Both levels time it in ``shift`` at SS and FF (``constraints/tfu_top_shift.sdc``, ``constraints/tfu_bank_shift.sdc``).
* In ``func``, ``scan_en`` is held low and is not timed.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Outside delay, ``func``
   * - ``req_*`` (``req_ready`` included)
     - west
     - 420 ps
   * - ``tex_*``
     - east
     - 375 ps
   * - ``l2_*``
     - north
     - 470 ps each way
   * - ``h*``
     - south
     - 1.25 ns each way
   * - ``scan_*``, ``test_mode``
     - south
     - 40% of the period

Every port is modelled with a BUFx2_ASAP7_75t_R driver and a 5 fF load.

Clock insertion delay
---------------------

The block's clock tree starts at the ``core_clk`` and ``hclk`` ports.
The table gives the clock arrival at the top's own registers in ``func``, from sign-off's clock reports of runs signoff_top_reva5 and signoff_top_revb6 (``timing/func/<corner>/sta.tsv``).
The banks' registers are inside their Liberty views and are not counted here.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Revision A: min / mean / max
     - Revision B: min / mean / max
   * - ``core_clk``
     - SS
     - 414.2 / 509.8 / 580.7 ps
     - 414.4 / 510.0 / 582.5 ps
   * - ``core_clk``
     - TT
     - 325.6 / 385.2 / 451.6 ps
     - 325.6 / 385.3 / 450.7 ps
   * - ``core_clk``
     - FF
     - 264.3 / 315.1 / 382.3 ps
     - 264.3 / 315.2 / 381.3 ps
   * - ``hclk``
     - SS
     - 143.1 / 153.4 / 158.1 ps
     - 143.4 / 153.8 / 158.6 ps
   * - ``hclk``
     - FF
     - 82.6 / 86.4 / 88.7 ps
     - 82.6 / 86.6 / 89.1 ps

The port budgets count from the mean arrival.
The chip's clock tree must deliver the edge at each port that many picoseconds ahead of the chip's own registers that talk to the block, or the budgets must be cut by the difference.
The Liberty views of the top hold the insertion delay inside their arcs, so a chip-level run with these views sees it without a latency setting.

Port drivers and loads
----------------------

Sign-off drives every input with a BUFx2_ASAP7_75t_R and loads every output with 5 fF, as the locked limits' port model states.
The hand-off views carry that model as limits:

* Every data input of ``tfu_top`` has a ``max_transition`` equal to the slew that the BUFx2_ASAP7_75t_R gave that pin in sign-off, with the pin's own extracted load, the larger of rise and fall.
  The values are per pin and per corner (``views/tfu_top_input_slews_<corner>.txt``).
  In run handoff1 they span 8.1 to 54.5 ps at SS and 3.5 to 23.9 ps at FF, in both revisions.
* Every output of ``tfu_top`` has a ``max_capacitance`` of 5 fF.
* ``core_clk`` and ``hclk`` carry no limit. Their views are written with ideal clock ports.
* Every data input of ``tfu_bank`` has a ``max_transition`` of 250 ps, the ``input_slew`` of the bank's SDC. The slow and typical views are timed at that slew. The fast view, which the top reads for hold, is timed at 15 ps, since its constraints are scalars and a slower input lengthens the bank's own input path and so hides hold misses at the top.
  Every output has a ``max_capacitance`` equal to the largest load of its own delay tables (92.16 to 737.28 fF).

The input checks of a view from ``write_timing_model`` are single values, taken at the slew that each pin had when the view was written.
``write_timing_model`` gives each clocked output the latest arrival of max analysis, at every corner.
The kit's input pins carry a capacitance range, and min analysis takes its low end, so an output's earliest arrival lies 4 to 15 ps before its latest at FF.
The fast views (``tfu_bank_fast.lib``, ``tfu_top_fast.lib``) are the hold views: their clock-to-output arcs hold the earliest arrival, under no derate and no external load (``flow/scripts/view_early_outputs.tcl``, ``flow/scripts/lib_early_outputs.py``).
The bank's arcs move 7.5 to 12.3 ps earlier, the top's 4.1 to 14.7 ps (make_signoff_clean9's databases, run view_probe1).
Setup read from a fast view is optimistic by as much; setup is signed off at SS, from the slow views, which keep the latest arrival.
A slower input edge than the stated ``max_transition`` is outside what the view describes.
The limits on ``tfu_top`` are tight because sign-off puts the driver right at the pin.
A chip-level wire between the driver and the pin adds load, so the driver must be placed at the pin or be stronger than BUFx2_ASAP7_75t_R.

Views delivered
---------------

``make handoff`` writes both revisions under ``build/handoff/<revision>/`` (``reva`` base, ``revb`` with 1x2 and 2x1 coalescing), from the sign-off runs' own outputs.
The sign-off folders and flow results are make variables (``HANDOFF_SIGNOFF_reva``, ``HANDOFF_SIGNOFF_revb``, ``HANDOFF_SIGNOFF_BANK``, ``HANDOFF_TOP_RESULTS_<revision>``, ``HANDOFF_BANK_RESULTS``, ``HANDOFF_BANK_VIEWS``, ``HANDOFF_TOP_BANK_VIEWS``).
None of these files is committed.

Sign-off times both modes at three corners: SS (slow), TT (typical) and FF (fast).
ASAP7 has one set of extraction rules, so the three SPEF files of a level hold the same extraction.

.. list-table::
   :header-rows: 1

   * - File
     - Corner
     - Mode
     - Contents
   * - ``tfu_top.gds``
     - all
     - all
     - Layout of the top with the four banks' layout merged in. The flow's GDS already holds the bank, so it is copied as sign-off read it.
   * - ``tfu_top.lef``
     - all
     - all
     - Abstract: outline, 804 signal pins and the VDD and VSS pins on M9, obstruction over the die on M1 to M9. Written by ``write_abstract_lef -bloat_occupied_layers`` from sign-off's database.
   * - ``tfu_top_slow.lib``, ``tfu_top_fast.lib``
     - SS, FF
     - ``func``
     - Timing views from ``write_timing_model`` on sign-off's database, SPEF and SDC, with the limits above.
   * - ``tfu_top.v``
     - all
     - all
     - Netlist without physical-only cells and supplies, as sign-off timed it.
   * - ``tfu_top.phys.v``
     - all
     - all
     - Netlist with supplies and every physical-only cell (taps, fill, decap), for LVS and power.
   * - ``tfu_top_<corner>.spef``
     - SS, TT, FF
     - all
     - Sign-off's extraction.
   * - ``tfu_top_<mode>_<corner>.sdc``
     - SS, TT, FF
     - ``func``, ``shift``
     - The constraints as sign-off's timer held them, in ps and fF.
   * - ``tfu_bank/tfu_bank.gds``
     - all
     - all
     - Layout of the bank's post-route ECO database.
   * - ``tfu_bank/tfu_bank.lef``
     - all
     - all
     - Abstract from the bank's floorplan: outline, pins, supply pins, obstruction on M1 to M6. The top was built and signed off with this file.
   * - ``tfu_bank/tfu_bank_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - SS, TT, FF
     - ``func``
     - Timing views with the limits above.
   * - ``tfu_bank/tfu_bank.v``, ``tfu_bank.phys.v``, ``tfu_bank_<corner>.spef``, ``tfu_bank_<mode>_<corner>.sdc``
     - as for the top
     - as for the top
     - The bank's netlists, extraction and constraints from its own sign-off run.

The SDC files differ between corners only in the reference pin of each port delay.
Port delays count from the register whose clock arrival is nearest the mean at that corner, so the pin changes with the corner.
Sign-off's timer writes its constraints in ns. The hand-off files are written again in ps and fF, the units of the kit's Liberty files, and begin with ``set_units -time ps -capacitance fF``.

What the integrator keeps
-------------------------

* The clock insertion delay above, or budgets cut by any difference.
* The port driver and load model: the ``max_transition`` of each input and the 5 fF ``max_capacitance`` of each output.
* The port budgets above, which ``constraints/tfu_top_func.sdc`` and ``constraints/tfu_top_shift.sdc`` set.
* The reset lengths and sequencing above, as the interface description gives them under "Clocks, resets and modes".
* ``core_clk`` and ``hclk`` stay asynchronous. The only paths between them are the wrapper FIFOs' Gray pointers and words, which the block bounds to one ``core_clk`` period inside itself. No chip-level path may cross between the two clocks at the block's ports.
* ``scan_en`` and ``test_mode`` are held low in functional mode. The functional views and constraints assume so.

Read-back check
---------------

``make handoff-check`` (also the last step of ``make handoff``) reads every view of a revision back with the tools an integrator would use (``flow/scripts/handoff_check.py``):

* OpenROAD reads both LEF abstracts with the kit's LEF files. Each outline must equal its sign-off database's die, each pin must exist in the database with the same direction and carry a shape, and the obstructions must cover the layers above.
* OpenROAD reads every Liberty view. Its pins must be the LEF's, with the same directions, every data input must have a ``max_transition`` and every output a ``max_capacitance``.
* OpenROAD links the netlist with physical-only cells. It must hold every cell of the sign-off database.
* OpenSTA reads netlist, SPEF, SDC and Liberty for every mode and corner that sign-off timed. Each run must link the database's cells less the physical-only ones, and its worst setup and hold slack must lie within 2 ps of the sign-off report's.
* The GDS files, the bank's LEF and the bank's Liberty views must be the files that sign-off read, by the hashes in its report.

A missing file, a session that does not finish or a figure missing from the report is a failure.
The Liberty views of the top are not timed against the netlist. Only their pins and limits are checked.

Known gaps
----------

* The kit ships ``fakeram7_64x256`` and ``fakeram7_256x32`` as abstracts without layout, so both cells are empty in every GDS. The foundry's SRAM layouts must replace them.
* The SRAM views are typical only, so figures that rest on them are estimates.
* The views are functional mode only. Shift is covered by the SDC and SPEF files.
* The bank's Liberty views in the hand-off carry the 250 ps input limit and are timed at that slew. The top's sign-off runs signoff_top_reva5 and signoff_top_revb6 read the bank's earlier views, without limits, and the bank's SDC files in the hand-off are those of run signoff_bank3, from before the bank's SDC took its input slew. The check fails on this until sign-off runs again on the current bank views. Run handoff1 timed the top with the earlier views (``HANDOFF_TOP_BANK_VIEWS``), so that its slack compares with those runs.
* Shift mode does not time alike with the kit's sequential Liberty as shipped. Sign-off reads a copy of it in which the clock gates' ``when : "(ENA) + (!ENA * SE)"`` conditions are removed. With the files as shipped, OpenSTA gives 62 to 132 ps more setup slack on the top and about 3.6 ns more on the bank in ``shift``, and 2.6 to 3.2 ps more hold slack at FF on the top (run handoff1). The same session with sign-off's copy gave 646.720 ps at SS on revision A, equal to sign-off. An integrator who times ``shift`` must remove those conditions the same way: only on the clock gates' CLK to GCLK arcs, 10 lines in each sequential file; the conditions on ``internal_power`` and ``min_pulse_width`` stay. ``func`` times alike with the files as shipped.
* The hand-off check times both modes with such copies, written by ``flow/scripts/lib_gate_conditions.py`` under ``build/handoff/kit/``; the nine copies are byte for byte the files that sign-off read (run handoff_gates1). The script stops on a file that holds no such arc.
