Top-level runs
==============

The top ``tfu_top`` is built with the flow in ``flow/tfu_top/`` at the 937 ps core clock, with the four banks as hardened blocks from their Liberty views and abstract.
Unless a line says otherwise, a figure is setup or hold slack at the slow corner (SS, 0.63 V, 100 C) from ``make -f flow/tfu_top.mk tfu_top-timing``.
That report reads the functional SDC (``constraints/tfu_top_func.sdc``) with 5% OCV, 28 ps setup and 8 ps hold uncertainty and port budgets against the mean register clock.
Before the clock tree the clocks are ideal.
The SRAMs have a typical view only, under a 10% derate, and the banks are timed from views of a bank that was not yet routed, so every slack through a macro pin is an estimate.
Each run has one row in ``runs.csv``, with the commit of the RTL it was built from.
The clock tree and global route were run with ORFS's ``do-cts`` and ``do-grt`` on the kept databases.
``make -f flow/tfu_top.mk tfu_top-cts`` first asks ORFS for the earlier stages, whose rules see newer inputs and would synthesise again.
The worst groups of the latest runs are in ``reports/tfu_top_<stage>_paths.txt``.

First synthesis against the plan
--------------------------------

The first synthesis of the full RTL gave 26,913 standard cells, six macros and 8,187 flops, with 63 clock gates.
The plan had about 16,000 cells for the top's own logic, so the top came out 68% over.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
   * - ``u_east`` (release buffer 18 x 258 bits: 4,644)
     - 5,136
   * - top-level nets (bank registers, fill beat, texel outputs)
     - 1,245
   * - ``u_front``
     - 861
   * - ``u_regs``
     - 561
   * - wrapper FIFOs
     - 348

The release buffer with its 18:1 read select was about 9,000 cells.
Its depth was then cut to 12 beats in the RTL, and synthesis at commit 0af7c01 gives 27,026 cells.
The cells stay under the specification's ceiling of 32,000, but the plan's estimate is not met.

Placement 1 and the east fence
------------------------------

The first placement (die 256.9 x 402.8 um, 29,058 cells) missed by 113 ps.

::

    WNS -113.4 ps, TNS -1,811 ps, hold +12.1 ps
    east_stall_q -> east_late                 -113.4  17 stages
    rate_cache rd_out -> u_front.s2_offset     -96.1  21 stages
    east_stall_q -> tex_valid                  -57.5  16 stages

The placer had put the east unit's stamp FIFO in the west strip beside ``fe_accept``, so the east paths crossed the die on three 200 um wires.
We fenced the registers of ``u_east`` and the ``east_*``, ``tex_*`` and ``bret_pop*`` registers to the east strip, and cut the north and south strips from 60 to 30 rows, which had been nearly empty.

Fences that diverged
--------------------

The second placement stopped in global placement with the fence in:

::

    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened. Consider re-running with a smaller max_phi_cof value.

With ``MAX_PLACE_STEP_COEF = 1.03`` it placed, but detailed placement ran 14 CPU minutes on the fence without finishing (40 s without it).
The fence now guides global placement only, and ``post_global_place.tcl`` releases it before repair and legalisation.
A later trial with a second fence, for the fill arbiter in the west strip, stopped again:

::

    [INFO GPL-0015] Region area:                  9153.732 um^2
    [INFO GPL-0017] Fixed instances area:         2904.336 um^2
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The placer subtracts the fixed area of the whole core from each region, so the small fill fence had a negative free area.
We dropped that fence and set the east fence over the middle 60% of the east strip.
The fourth placement then gave -18.1 ps, and the placement of commit 0af7c01 (front, east and fill changes in, 31,670 cells, SLVT 10.9%) gave -37.3 ps, TNS -663 ps, hold +12.3 ps.

The scan-swap exception trap
----------------------------

``scan_swap.tcl`` destroys and recreates every flop after the floorplan, once the SDC has been read.
OpenSTA then drops the deleted registers from every exception that names them, and ``write_sdc`` wrote:

::

    set_max_delay -from  -to core_clk
    set_max_delay -ignore_clock_latency -from core_clk 937

The first line stopped the next stage (STA-0562).
The second would have removed the clock latency from every core path.
The flow branch of the SDC (``::test_ports_free``) therefore bounds the FIFO crossings by clock pair, since every path between ``hclk`` and ``core_clk`` is one of them.
Sign-off reads the register-level exceptions.

The SRAM rings
--------------

The architecture places a ring on M5 around each top SRAM.
With a ring of its own, the SRAM grid floated: the top's straps stop at the macro halo, so ``check_power_grid`` failed on VDD.
We dropped the rings, and the top's M5 straps cross the SRAMs and join their M4 pins.
The static drop of this grid has not been measured.

Pre-CTS bank views
------------------

The bank views of the second placement came from the bank's placement with an unbuffered clock net (``max_clock_tree_path`` 776 and 592 ps, a 563 fF clock pin).
With ideal clocks at the top, OpenSTA took the bank's clock tree path off the required time at every bank input, so ``bret_pop -> u_bank0/bret_pop`` read -109.3 ps against +153 ps without it.
Those figures meant nothing, and the top's tree could not be balanced against them.
The views were written again from the bank's clock tree (422 ps), then from its global route (259 to 373 ps at 02:50, 244 to 382 ps at 03:25, slow).

Clock tree
----------

The tree was built on the placement of commit 0af7c01 (``do-cts`` of the flow, logs ``run_cts1`` to ``run_cts7``).
Both SRAM clock pins are taken off the clock before the build and hung on the nearest ungated register leaf after it.
The tree builder treats the four bank clock pins and the 53 clock-gate pins as one macro tree and balances it against the register tree with the banks' insertion delay from their views.

::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 57 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 820 sinks.
    [INFO CTS-0033] Balancing latency for clock core_clk
    [INFO CTS-0036]  inserted 123 delay buffers

Five faults came out before a tree was repaired:

* The first ``post_cts.tcl`` took the nearest leaf of any kind, and put both SRAMs behind clock gates (``clknet_4_5__leaf__23944_``).
  A leaf now qualifies only if its buffers lead back to the ``core_clk`` port with no gate between.
* Repair then chased 7,842 scan enables at -932 ps.
  In the flow branch of the SDC, the ``hclk`` budget of ``scan_en`` and ``test_mode`` (1,000 ps) fell under the 937 ps bound between the clocks.
  Sign-off holds both ports constant in each mode, so the flow branch now drops their setup paths and keeps their hold paths.
* ``core_rst_n -> u_core_rst_fabric.rst_stage1`` missed by 412 ps.
  After the tree the reset's input delay counted from a register clock pin near the mean (670 ps), inside a bound that ignores clock latency.
  The reset input delays now stay on the ideal clock.
  ``signoff run signoff/tfu_top.toml --early`` on the kept placement still passes lock, placement, constrained, exceptions and sdc with the changed SDC.
* Nine of the delay buffers (222 ps) stand in series ahead of the register tree root, and the top's registers came out later than the banks' own.
  ``-delay_buffer_derate`` (0.5 through ``set_cts_config``, 0.45 as an argument) left the 123 delay buffers unchanged.
* Hold repair stopped at its buffer limit three times:

  ::

      [INFO RSZ-0032] Inserted 7979 hold buffers.
      [ERROR RSZ-0060] Max buffer count reached.

We measured the tree before repair at the slow corner (``tfu_top-clocks``, bank views from the bank's global route).

.. list-table::
   :header-rows: 1

   * - Clock pins
     - Latency (ps)
   * - bank pins as built
     - 225 to 288
   * - bank pins plus the view's clock tree path
     - 484 to 661
   * - top registers, ungated (820)
     - 628 to 808, mean 730
   * - top registers behind clock gates (6,499)
     - 672 to 768, mean 696
   * - clock-gate pins (59, six of them on ``hclk``)
     - mean 544, up to 667

Hold from the banks into the top missed by up to 155 ps (``u_bank3`` pin at 245 ps plus 416 ps from its view, against 808 ps at ``u_fill.miss_addr``).
The bank outputs into the east unit, whose leaves are the earliest, missed setup by 65 ps, and ``bret_pop -> u_bank3`` by 136 ps.
No single bank delay helps all three, so we compared three settings on the database before repair:

.. list-table::
   :header-rows: 1

   * - Buffers ahead of each bank clock pin
     - Setup TNS (ns)
     - Hold TNS (ns)
   * - 0
     - -25.8
     - -65.7
   * - 3
     - -32.9
     - -43.7
   * - 6
     - -47.5
     - -39.2

``post_cts.tcl`` now puts three tree buffers (about 24 ps each) ahead of every bank clock pin, and calls the repair with a buffer allowance of 40% of the instances.
Repair then inserted 9,661 hold buffers and finished.

::

    [INFO RSZ-0032] Inserted 9661 hold buffers.
    final |       0 |    9661 |            0 |    +1.2% |  -4.273 |  -9.613 | bfill_data[71]$_DFF_P_/D

After repair (``tfu_top-timing`` and ``tfu_top-clocks``, bank views of 03:25):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - mean register latency, ``core_clk``
     - 667 ps
     - 416 ps
   * - bank pins
     - 288 to 359 ps
     - 180 to 234 ps
   * - bank pins plus the view's clock tree path
     - 531 to 740 ps
     - 333 to 483 ps
   * - ``core_clk`` latency skew with the banks' internal delay
     - 277 ps
     - 240 ps
   * - ``hclk`` latency, skew
     - 143 to 187 ps, 44 ps
     - n/a
   * - setup WNS, TNS
     - -109.7 ps, -10,669 ps
     - met
   * - hold WNS
     - +16.0 ps
     - -15.4 ps

``hclk`` reaches no bank and no SRAM.
The worst groups after repair:

::

    -109.7    9 req_valid -> _43609_ (clock gate enable)
     -99.9   11 l2_fill_data[*] -> bfill_data[*]
     -98.5   19 u_front.u_rate_cache.macro/rd_out[*] -> u_front.s2_offset[*]
     -82.0   19 cfg_desc_data[*] -> u_front.u_desc_cache.macro/wd_in[*]
     -80.7   13 l2_fill_id[*] -> bfill_line[*]
      -8.8    8 bret_pop -> u_bank3/bret_pop
      -8.5   21 u_fill.round_count[*] -> l2_req_addr[*]

The top's own registers spread over 180 ps, and the clock gates sit 50 to 250 ps ahead of the registers they gate.
That skew, not the logic, now sets most of the misses: port registers on early or late leaves against budgets taken at the mean, gate enables against early gates, and the 9,661 hold buffers.
With them the top has 44,603 cells (6,185 um2), over the specification's ceiling of 32,000.
The fast-corner hold miss is at bank outputs into ``u_fill.miss_addr``; repair ran on the bank views of 02:50, and the views were written again at 03:25.

Fill arbiter: weights into the L2 request
-----------------------------------------

At placement ``cfg_weights[*] -> l2_req_addr[*]`` missed by 16.4 ps (18 stages): the weight compare (``has_quota``) feeds the round-robin grant, which selects the request address.
WEIGHTS changes only in a configuration action, and an action acts only when nothing is in flight, so no miss is queued then.
``tfu_fill.sv`` now registers ``has_quota`` from the next round counts.
In the one cycle after a WEIGHTS action the register still holds the old weights' compare, and that cycle has no miss to grant.
An immediate assertion in ``tfu_fill.sv`` states that ``miss_valid`` is low whenever ``cfg_fill_load`` is high.
No timing exception was added.

* The top bench passes with the change (``signoff run signoff/tfu_top.toml --only design,bench``: 16 of 16 items, 2.0 samples per cycle, hit latency 16 cycles).
  We did not establish whether the bench writes WEIGHTS.
* A lockstep simulation outside the repository ran the old and the new ``tfu_fill`` side by side on random misses, credits, resets and 953 actions with the queues drained, over 200,000 cycles and 56,869 requests, with no mismatch.
  With the queues left busy in the action's cycle, the assertion fired at the first action.
* Mutants and coverage were not run after the change.
* The change is in no layout yet: the clock tree and global route below are of commit 0af7c01.
  After the clock tree the worst path into ``l2_req_addr`` started at ``u_fill.round_count`` (-8.5 ps) and ran through the same compare.
  The report keeps one path an endpoint, so the slack from ``cfg_weights`` itself was not read there.
  With the register, neither ``round_count`` nor ``cfg_weights`` reaches the grant in the same cycle.

Global route
------------

Global route of the repaired tree (``do-grt``, run ``grt1``, bank views of 03:25) did not converge, and we stopped it in its ninth extra iteration of 30, at about 80 s an iteration.

::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 9/30

The router's report at the fifth iteration (``congestion-5.rpt``, which holds at most 10,000 cells of each direction) lists 20,000 cells with a total overflow of 94,965:

.. list-table::
   :header-rows: 1

   * - Region
     - Overflow
     - Cells without capacity
   * - over the banks, within 30 um of their east edge
     - 66,942
     - 15,468
   * - east strip
     - 26,356
     - 351
   * - west strip
     - 1,667
     - 0

The nets named most often are ``bret_data[*]`` (25,078 times), then ``u_east.arrive_data[*]`` (2,425) and ``u_east.merged_data[*]`` (1,295).
Each bank's return bus (262 bits, 256 of them data) leaves its east edge on M4 and turns north or south in the 25 um east strip toward the east unit, which is fenced to the middle 60% of the strip.
The strip's vertical tracks cannot carry four such buses and the east unit's own wiring, so the router spills over the banks, where M2 to M6 are blocked (``runs/img/tfu_top_5_1_grt_congestion.png``: red horizontal, green vertical).
This is the floorplan's budget for the converging returns, not a setting of the router.
No setup or hold figure exists for this stage, and detailed routing was not started.

What is open
------------

* Global route: the east strip must be widened, or the returns must be taken into registers beside each bank before they converge.
  ``floorplan.py`` sets the strip at 25 um.
* The bank abstract written at 02:40 is 169.56 x 84.78 um, against the 174.96 x 87.48 um of the top's floorplan, so the top's floorplan must be built again from it.
* Clock tree: the registers of the west and east strips are about 180 um apart across the bank column, and the builder's trunk nets run 170 to 224 um.
  The top's registers spread over 180 ps and the clock gates 50 to 250 ps ahead of them, which sets most of the setup misses and the 9,661 hold buffers.
  A trunk of our own, with one tap for each strip, is the next trial.
* The top has 44,603 cells after the tree, over the specification's ceiling of 32,000.
* Fast-corner hold (-15.4 ps) and the slow-corner setup (-109.7 ps) after the tree are open.
* The fill arbiter's quota register is in the RTL but in no layout yet.
* Not measured: static IR drop, the clock slew at every tree pin, the typical-corner bank view.

Placement on the re-derived bank outline (run top_place6)
---------------------------------------------------------

The bank's outline shrank to 169.56 x 84.78 um, so the top's floorplan was generated again from the new abstract, with the bank's views from its global-route run ``bank_grt4``.
The RTL is that of commit 0998668 (the fill arbiter's quota register in).

::

    wns max -71.40
    tns max -1317.96
    worst slack min 12.61
       -71.4   18 u_front.u_rate_cache.macro/rd_out[*] -> u_front.s2_offset[*]
       -42.7   18 u_front.u_rate_cache.macro/rd_out[*] -> u_front.s2_lw[*]
       -29.4   17 u_front.u_rate_cache.macro/rd_out[*] -> u_front.s2_lh[*]

Every failing path starts at the rate-image SRAM's read data, through S1's rate pick into the S2 registers.
On the previous floorplan (run top_place5) the same paths were -37.3 ps: the restructured S1 made the rate side slower at synthesis (the rate code now makes the final pick of about 30 bits), and placement loses 130 to 170 ps on them.
The next step is in the RTL: the rate byte's pick must come off the SRAM's read path, for example by selecting the per-step candidates with the rate byte registered in S2.
The floorplan check passes on this database (channels 5.41 um, no cells in them).
SLVT is 11.8% of 31,138 placed cells; 27,363 cells at synthesis.

Placement with the 50 um east strip (run top_place7)
----------------------------------------------------

``floorplan.py`` now sets the east strip at 50 um, for the return buses that overflowed global route in the 25 um strip (run top_grt1).
The RTL is that of commit 3157c09, with the rate pick restructured (``runs/front_timing.rst``).

::

    wns max -4.36
    tns max -6.52
    worst slack min 12.36
        -4.4   19 u_front.u_desc_cache.macro/rd_out[*] -> u_front.s2_offset[*]
         5.3   17 u_front.u_desc_cache.macro/rd_out[*] -> u_front.s2_lw[*]
         7.4   21 u_front.u_xbar.pass1 -> u_front.s4_addr[*]

The floorplan check passes (``make check-plan-top``): channels 5.4 um with no cells, 7,356 scan flops on five chains.
The placer put the east unit in two dense clusters at the north and south ends of its region, next to the outer banks, and left the middle of the region nearly empty (``runs/img/tfu_top_3_place7.png``).
Whether those clusters route is for global route to show.

Clock tree: banks off the builder's tree
----------------------------------------

A clock tree on the placement of run top_place7 (run top_cts8) showed why the top's gates and registers spread: the builder puts the 53 clock gates on its macro tree together with the four banks (``Clock net "core_clk" for macros has 57 sinks``), balances that tree to the banks' internal insertion delay from their views, and then delays the register tree to match.
Setup before repair was -469 ps at a gate enable, and repair stopped at -112 ps.
We stopped that run.

``pre_cts.tcl`` now takes the bank clock pins off the clock during the build, as it does the SRAMs'.
``post_cts.tcl`` then:

* removes delay buffers from the end of the chain ahead of the register tree's root until the ungated registers' mean latency is no later than the gated registers' mean (on the database of run top_place7: five buffers in the chain, gated registers at 597.0 ps and ungated at 636.0 ps; two buffers removed, ungated at 591.9 ps);
* hangs each bank on its own chain from the clock port (one buffer at the port, one beside each bank's clock pin) and adds BUFx12 stages while the gap between the top's register mean and the bank pin plus the middle of the view's clock tree path (243 to 344 ps at the slow corner) is over half a stage;
* keeps the SRAMs on the nearest ungated leaf, as before.

On the database of run top_place7, without the register tree cut, the clock tree with repair (run top_cts9) ended at -31.8 ps setup (``l2_fill_data`` into ``bfill_data``, after hold buffers) and -28.8 ps hold at the fast corner, with 137 hold buffers against 9,661 in run top_cts7.
Hold repair may now use the HB delay cells from the clock tree on (``TOP_DONT_USE_CLOCKED``).
The bank internal registers came to 610 to 625 ps against the top's mean of 607.9 ps.

A rebuild that followed new bank views (the top's flow remakes every stage when a view's date changes) ran placement with the clock tree's cell list by mistake, and gave -306 ps after the tree; we discarded it.

East unit region by fanout
--------------------------

Global route on the 50 um strip (run top_grt2) again did not converge: 54,388 overflow at its fifth extra iteration, vertical in the east strip beside banks 0 and 3 and horizontal over those banks' east quarter (``runs/img/tfu_top_5_1_grt2_congestion.png``).
The picture of the placement showed the cause.
Flat synthesis names only the registers after their module, so the east unit's region held its 4,390 registers but none of its gates.
The gates spread into the north and south strips, and pulled the registers into two clusters at the ends of the region.

``floorplan.py`` now adds to the region every gate whose outputs reach, through other gates, only the unit's registers and the ports named like them (5,664 gates).

.. list-table:: Placement, slow corner, ideal clocks
   :header-rows: 1

   * - Run
     - Region
     - Density
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Note
   * - top_place7
     - registers, middle 60%
     - 0.58
     - -4.4
     - -6.5
     - two clusters at the region's ends
   * - top_place8
     - registers, middle 80%
     - 0.48
     - -112.3
     - -483.2
     - clusters moved further apart
   * - top_place9
     - registers and gates, middle 80%
     - 0.48
     - -571.4
     - -197,556
     - unit in the middle, its scheduler at the south end; west strip spread
   * - top_place10
     - registers and gates, middle 60%
     - 0.58
     - -8.8
     - -39.1
     - unit compact in the middle of the strip

Run top_place10 is the base for the clock tree and routing below.

Clock tree, global and detailed route (runs top_cts10, top_grt3, top_route1)
---------------------------------------------------------------------------

``make -f flow/tfu_top.mk tfu_top-grt`` on the placement of run top_place10:

::

    Register tree: 5 delay buffers ahead of its root; gated registers 6284 at 576.2 ps, ungated 824 at 616.3 ps
    Register tree: 2 delay buffers removed; gated at 576.2 ps, ungated at 571.5 ps
    Bank clocks: top register mean 575.7 ps, bank internal 293.7 ps (view 243.2 to 344.2)
    Bank clock: u_bank0/core_clk at 288.5 ps behind 3 delay stages, internal registers at 582.1 ps
    ...
    [INFO RSZ-0032] Inserted 9 hold buffers.

After the tree's repair the flow gave -12.5 ps setup at one endpoint and met hold with 9 hold buffers.
Global route converged with no overflow after seven extra iterations (1,212 overflow at the fifth, ``runs/img/tfu_top_5_1_grt3_congestion_iter5.png``), at 10.5% M2 and 23.4% M3 use.
After its repair the flow gave -64.3 ps setup (22 endpoints, ``s2_offset``) and -13.4 ps hold at the fast corner (``bfill_data``); ``tfu_top-timing`` routes globally again and reads -110.1 ps.
We started detailed routing at that point, short of the aim of nearly met timing, so that the first whole sign-off run could count every class of violation.
On 8 threads it took 100 minutes: 15,125 violations after the first pass, 2,996 after the second, 11 from the tenth to the fifteenth, and none at the end.
``tfu_top-final`` then wrote the final database, its extraction and the GDS with the bank's ECO layout merged.
The routed picture is ``runs/img/tfu_top_6_final.png``.

Clock latency at the slow corner after the tree (``tfu_top-clocks TOP_STAGE=4_cts``): top register mean 575.6 ps; bank clock pins 257 to 306 ps, with the view's clock tree path 500 to 651 ps; the descriptor SRAM's clock pin at 620.8 to 700.0 ps and the rate SRAM's at 641.0 to 722.5 ps, 45 to 145 ps after the mean, because each hangs on the nearest ungated leaf.

First whole sign-off run of the top (run signoff_top_base)
----------------------------------------------------------

``signoff run`` on the final database (before the post-route ECO), with the bank's ECO layout, its views from the ECO database and the bank's passing run under ``build/signoff/tfu_bank``, took 31 minutes, 17 of them in DRC.
24 checks passed, among them routing, DRC, LVS, grid, IR drop (2.02%, 14.1 mV), power (126.7 mW, the four banks at their own run's 25.7 mW each), gatesim, equivalence, the RTL match and levels.
Six failed:

.. list-table::
   :header-rows: 1

   * - Class
     - Check
     - Items
   * - timing
     - slack
     - setup -378.4 ps (func, SS), 479 of 16,617 endpoints; hold -57.2 ps (SS), -68.4 ps (TT), -77.6 ps (FF), 201 to 505 endpoints; the same in shift
   * - timing
     - clocks
     - port skew 123.8 ps (SS) against 46.85 ps, 14 of 710 port registers over (``breq_slot_en[31]`` at 651.6 ps, mean 527.8 ps); clock slew 80.4 ps at ``u_front.s3_coarse_x`` at TT against 60 ps
   * - electrical
     - electrical
     - slew above 0.32 ns at 195 pins (SS), 66 (TT), 33 (FF); capacitance at 3 hold buffers
   * - logic
     - structure
     - 13 unread inputs: ``req_x[3:0]``, ``req_y[3:0]``, ``req_lod[1:0]``, ``haddr[1:0]``, ``htrans[0]``
   * - logic
     - crossings
     - 312 crossings without an entry: the Gray pointers of both FIFOs and their data words
   * - project
     - record
     - no row for the top in ``runs/signoff.csv``

The worst setup path (``runs/reports/tfu_top_signoff_paths.txt``) runs from the descriptor staging register ``cfg_desc_data[78]``, clocked at 702.8 ps, to the descriptor SRAM's write data, which it reaches at 1,851.8 ps through the south strip and the hold buffers ahead of the SRAM.
The staging register is loaded by AHB writes several cycles before a commit writes the SRAM, so a multicycle constraint with a bench assertion is one fix; a register beside the SRAM is another.
The worst hold paths are in the front end (``s1_u`` into ``s2_u``) and in the configuration registers, where the top's own clock spread (265 ps) exceeds what the flow's hold repair covered.

The 13 inputs are unread by design (the rate image is indexed by the tile bits, the mip by whole and quarter levels, the AHB registers by word), and the FIFO crossings are two-flop Gray synchronisers and the words they qualify.
Both are now listed in ``signoff/tfu_top.toml`` with their reasons, and ``signoff run signoff/tfu_top.toml --only structure,crossings --out build/signoff/top_structure_crossings`` passes both (run signoff_top_sc).
The remaining items stand in ``signoff/pending``.

Flat timing and stacked IR drop
-------------------------------

``make flat-timing`` for both modes and corners on the sign-off netlists and SPEF of runs signoff_bank3 and signoff_top_base (run flat_base, ``runs/reports/flat_timing.txt``):

* func, SS: setup -378.4 ps and hold -57.2 ps, the top's own figures; inside each bank setup +10.0 ps against +2.0 ps for the bank alone.
* func, FF: hold -77.6 ps, the top's own figure; inside each bank +3.3 ps, as alone.
* Top to bank paths miss setup by up to 43.7 ps flat (``u_bank3``, 115 endpoints) and bank to top by up to 37.6 ps, which the top alone, timed against the views, also fails.
* core_clk arrival at SS: 28,968 registers from 433.6 to 699.0 ps (spread 265.4 ps); the top's 7,108 registers span all of it; each bank's span 61.6 ps, the four from 527.7 to 616.3 ps.

``make stacked-ir`` (run stacked_ir_base): the top's drop at each bank's pins is 12.6 to 13.5 mV, the bank's own 3.78 mV (VDD) and 3.20 mV (VSS); the worst sum is 17.27 mV, 2.47% of 0.7 V, at ``u_bank0`` VDD, under the 3% limit.
The script first stopped on the real power file, which lists each bank at 0 W and leaves the banks' own power and the SRAMs' ``macro_mw`` to the report's total; it now adds both, and two tests cover it.

Post-route ECO of the top (run top_eco1)
----------------------------------------

``make -f flow/tfu_top.mk tfu_top-eco`` on the final database found no output port without a buffer and moved the SRAM clocks toward 480 ps, taking any net that a clock buffer drives within 80 um:

::

    ECO: u_front.u_desc_cache.macro clock from clknet_leaf_83_core_clk_regs (643.6 ps) to clknet_leaf_3_core_clk (475.9 ps), target 480.0 ps
    ECO: u_front.u_rate_cache.macro clock from clknet_leaf_14_core_clk_regs (577.0 ps) to clknet_leaf_15_core_clk_regs (502.1 ps), target 480.0 ps

The router left 456 and 365 violations after its first two passes and then stopped with ``DRT-1231`` on ``u_cmd_fifo.mem[0][1]/SI``, which the ECO had not touched, as the bank's ECO had twice.
``flow/tfu_top.mk`` now names that pin for routing again; the ECO has not been run since, so no top database has the earlier SRAM clocks.

Clock groups after routing (runs top_eco_clock1, top_eco_clock2, top_eco2)
--------------------------------------------------------------------------

We read every register's clock arrival on the final database of top_final1 at SS, with the sign-off run's SPEF, and grouped the registers by the clock gate or leaf buffer above them.
After the tree build (placement estimate) all groups lay between 587 and 650 ps.
After routing most groups came out 60 to 80 ps earlier, but eight came out 60 to 85 ps later:

.. list-table::
   :header-rows: 1

   * - Group (clock gate)
     - Registers
     - After the tree (ps)
     - After routing (ps)
     - Above the gate
   * - ``_45862_``
     - 286
     - 624.9
     - 710.4
     - ``clknet_leaf_3_core_clk``, behind a 52 fF trunk wire (216 ps in one stage)
   * - ``_45859_``
     - 156
     - 620.1
     - 677.5
     - delay chain ``delaynet_7``
   * - ``_45860_``
     - 148
     - 626.5
     - 668.6
     - ``clknet_leaf_1_core_clk``
   * - ``_45829_``, ``_45807_``, ``_45832_``, ``_45833_``, ``_45855_``
     - 32 each
     - 643 to 650
     - 700 to 706
     - delay chains ``delaynet_3`` and ``delaynet_6``

The rest of the core_clk registers lay between 510 and 567 ps, and the two SRAMs at 683 ps (descriptor) and 613 ps (rate image).
This spread, not logic depth, made most of the sign-off misses of run signoff_top_base: ``s3_row_shift`` into ``s4_addr`` has 800 ps of logic and missed by 82 ps because its launch was 177 ps after its capture; ``cfg_desc_data`` into the descriptor SRAM carried four hold buffers (about 500 ps) that the late launch had called for.
The response FIFO paths (``u_regs.command_word`` into ``u_resp_fifo.mem``, -307.9 ps, 104 endpoints) add slews of 290 to 320 ps on the placement buffers of ``command_word``'s decode, which no repair after routing had seen.

The ECO in ``flow/tfu_top/eco_edits.tcl`` therefore moves whole groups.
Each clock gate's clock pin, each leaf buffer's input that drives only registers, and each SRAM's clock pin is a group.
A group whose mean lies more than 20 ps from the median of all core_clk registers moves to the net of the ungated tree within 60 um whose arrival puts it nearest the median, with 0.1 ps/um for the new wire.
Groups furthest off move first, a net takes at most two groups, and a buffer whose net took a group does not move itself.
Buffers left without loads are removed.
On the base run's own extraction (median 517.6 ps) it moved 21 groups and removed 10 delay buffers:

::

    ECO balance: 7108 core_clk registers, median 517.6 ps, from 433.6 to 699.0 ps
    ECO balance: _45862_/CLK (286 registers at 666.6 ps) from clknet_leaf_3_core_clk (477.4 ps) to delaynet_14_core_clk (324.7 ps), expected mean 519.4 ps
    ECO balance: _45829_/CLK (32 registers at 660.2 ps) from delaynet_3_core_clk (576.7 ps) to delaynet_17_core_clk (420.8 ps), expected mean 510.2 ps
    ECO balance: u_front.u_desc_cache.macro/clk (1 registers at 643.6 ps) from clknet_leaf_83_core_clk_regs (643.6 ps) to clknet_leaf_5_core_clk_regs (509.9 ps), expected mean 511.2 ps
    ECO balance: 21 groups moved, 10 unloaded clock buffers removed

The same ECO runs repair_design (10% slew and capacitance margin: 34 buffers, 84 resizes) and repair_timing for setup and then hold (5 ps margin).
Timing in that session uses the final stage's SPEF, so the moved clock pins see no new wire until the database is extracted again.

The first two runs kept every untouched wire and routed only the touched nets.
Both stopped at the start of the router's third pass with ``DRT-1231`` on an SI pin that no edit had touched, ``u_cmd_fifo.mem[1][1]`` in top_eco_clock1 and ``u_east.buffer_data[1][639]`` in top_eco_clock2 (after the 172 ``u_cmd_fifo.mem`` flops' nets had been routed again by name), as top_eco1 had on ``u_cmd_fifo.mem[0][1]``.
Pin access found an access point for every one of the 126,070 pins in both runs (``#stdCellPinNoAp = 0``), so the fault lies in how the router takes over untouched wires, and naming pins one run at a time does not converge.
Run top_eco2 therefore marked every net for routing again, and its incremental global route stopped with ``GRT-0232`` (congestion too high), since it then routed every net again globally as well.
Run top_eco3 removes the untouched nets' wires after the incremental global route, so that they keep their global routes and only the detailed router routes them again (``ECO_REROUTE_ALL``).

Run top_eco3 routed every net to no violations in 17 passes (85 min at 10 threads) and then failed ``check_placement`` (``DPL-0033``): cells that repair_design and repair_timing had resized in place were locked during legalisation and overlapped their neighbours.
No database was written, since the check came first.
The ECO then legalised every resized cell with the new ones, with one site of padding each, checked placement before routing, and wrote the routed database ahead of its final checks (run top_eco4, 12 threads).
Legalisation moved 451 cells by 1,673.8 um in all, and the router stalled: 18,217 violations after pass 0 (top_eco3: 15,309), 2,374 after pass 3 (top_eco3: 614) and 2,202 after pass 5.
We stopped it by hand after 100 minutes.
Of the 368 resized cells, 288 were Vt swaps, which keep their width.
Run top_eco5 legalises only the cells that grew, without padding; the new cells keep theirs.

Run top_eco5 legalised only the 93 cells that repair had made wider, without padding (176 cells moved, 960.8 um in all), and routed every net to no violations in 17 passes (68 min at 12 threads), as top_eco3 had.
Its final stage extracted the database and wrote the GDS.
``signoff run signoff/tfu_top.toml --only slack,clocks,electrical --out build/signoff/tfu_top-eco-timing`` (run signoff_top_eco_timing) against run signoff_top_base:

.. list-table::
   :header-rows: 1

   * - Item
     - signoff_top_base
     - signoff_top_eco_timing
   * - setup, func, SS
     - -378.4 ps, 479 endpoints
     - -287.7 ps, 495 endpoints
   * - hold, func, FF
     - -77.6 ps, 505 endpoints
     - -4.5 ps, 5 endpoints (scan SI of ``bfill_data``)
   * - hold, func, SS
     - -57.2 ps
     - +0.9 ps
   * - port skew, SS
     - 123.8 ps, 14 of 710 registers
     - 79.2 ps, 8 of 710 registers
   * - clock slew, TT
     - 80.4 ps at one pin
     - passes
   * - slew over 0.32 ns, SS
     - 195 pins
     - 105 pins
   * - capacitance, SS
     - 3 pins
     - 14 pins

Hold is nearly closed, and the clock slew passes, but setup and the electrical rules are not.
The worst setup paths now start at ``east_taken_split`` (into the front end's in-flight counters, -287.7 ps) and ``u_regs.command_word`` (into the response FIFO, -205.2 ps, 128 endpoints, and the staging registers, -183.6 ps, 152 endpoints).
On the worst path the ECO's own slew repair is the fault:

::

     3   43.4798    0.7305    0.2220    0.8949 ^ wire14573/Y (HB1xp67_ASAP7_75t_SL)
     2    1.4506    0.1480    0.2581    1.1530 v _40281_/Y (AOI21x1_ASAP7_75t_R)

repair_design took the delay cell HB1xp67, which the ECO's cell list allows for hold repair, as its wire buffer, and the buffers it made (``wire14565`` to ``wire14588``) drive 43 to 50 fF against a limit of 23 fF.
The next ECO round must bar the HB cells from repair_design and allow them only for hold repair, and read the 8 port registers that remain over the port skew limit (``east_taken``, ``fe_accept`` and others, 79.2 ps against 46.85 ps).

The whole run on the same database (``signoff run signoff/tfu_top.toml --record --out build/signoff/tfu_top-reva``, run signoff_top_reva) gives the same timing and electrical figures and passes 26 checks, DRC, LVS, routing, IR drop (2.01%, 14.1 mV), gatesim, equivalence, structure and crossings among them.
It wrote the top's row of ``runs/signoff.csv``; its record check failed only because the pending row for the record was still listed, which is now removed.
Worst paths per mode: ``runs/reports/tfu_top_eco_signoff_paths.txt``.
``make flat-timing`` on this run and signoff_bank3 (run flat_eco): SS setup -287.7 ps and hold +0.9 ps, FF hold -4.5 ps, the top's own figures; core_clk arrival 433.2 to 616.7 ps at SS (spread 183.5 ps, from 265.4 ps) and 128.1 ps at FF.
``make stacked-ir`` (run stacked_ir_eco, now on the ECO database): worst 2.467% at ``u_bank0`` VDD, all 8 rails under 3%.

Second ECO round
----------------

The second round (``make -f flow/tfu_top.mk tfu_top-eco2``, ``flow/tfu_top/eco2_edits.tcl``, FLOW_VARIANT ``eco2``) starts from the first round's routed database and its extraction.
It makes four edits.

* The 26 HB1xp67 delay cells that the first round's slew repair used as wire buffers become BUFx4f of the same threshold voltage, and the HB cells are barred until hold repair.
* Every net is first estimated from placement and the extraction is then read over it. The first round timed the nets that its repairs made with no wire at all, which is why its repair saw a 43 fF load as a light one. With the extraction read over the estimate, the first round's database reads -287.7 ps setup and -4.5 ps hold, as sign-off did.
* After repair_design, the driver of each pin still over the slew or capacitance limit takes the next stronger cell of its kind, or else a BUFx4f beside it drives the net. These are nets that routed far longer than their pins' spread (``_15384_`` joins two pins 17 um apart with 31 fF of wire), which repair_design judges by a Steiner estimate and leaves alone. Clock drivers may only grow.
* The eight port registers over the port skew limit move to the clock net nearest the port registers' mean arrival (510 ps at SS) within 80 um.

Setup repair then keeps the hold buffers, and hold repair follows with setup violations barred.
Every net is routed again in detail on the incremental global routes, as in the first round.

Trials on the first round's database, each stopped before placement:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Outcome
   * - top_eco2_trial1
     - first version
     - the first round's repairs ran too, since the two rounds' switches shared names; stopped
   * - top_eco2_trial2
     - switches renamed
     - ``EST-0104`` (inconsistent parasitics state) in repair_design, because the delay-cell swap came after the estimate; the swap now comes first
   * - top_eco2_trial3a
     - setup repair with ``-skip_buffer_removal``
     - setup -117.0 -> +5.0 ps (282 cells resized), hold -72.1 -> +5.0 ps (138 hold buffers); 23 slew pins left
   * - top_eco2_trial3b
     - setup repair with buffer removal
     - ``GRT-0703`` (no segment connects to the pin position) in the incremental global route
   * - top_eco2_trial4
     - long-net pass after hold repair
     - a stronger core_clk trunk buffer and a buffer beside it moved clock arrivals, and hold fell to -21.5 ps; the pass now runs before timing repair and only resizes clock drivers

Run top_eco2 then gave, before routing, +5.0 ps setup and +5.1 ps hold in its own timing, with one clock pin over the slew limit (``clkbuf_leaf_1_core_clk/A``, 328 ps).
It added 158 cells and resized 323 (24 of them drivers of long nets), and routed every net to no violations in 11 passes (69 min at 8 threads).

Its final stage extracted the database and wrote the GDS.
``signoff run signoff/tfu_top.toml -D variant=reva --record --out build/signoff/tfu_top-reva`` (run signoff_top_reva2) against the first round:

.. list-table::
   :header-rows: 1

   * - Item
     - signoff_top_reva
     - signoff_top_reva2
   * - setup, func, SS
     - -287.7 ps, 495 endpoints
     - -68.9 ps, 33 endpoints, 367 ps in all
   * - hold, func, FF
     - -4.5 ps, 5 endpoints
     - -30.1 ps, 5 endpoints (port registers)
   * - port skew, every corner
     - 79.2 ps, 8 of 710 registers
     - passes
   * - clock slew, TT
     - passes
     - 76.8 ps at ``east_taken/CLK``
   * - slew over 0.32 ns, SS
     - 105 pins
     - 15 pins
   * - capacitance, SS
     - 14 pins
     - passes

The run passed 26 checks, DRC, LVS, routing, IR drop (1.99%, 13.9 mV), power (126.9 mW), gatesim and equivalence among them, and wrote the top's row of ``runs/signoff.csv``.
Worst paths per mode: ``runs/reports/tfu_top_eco2_signoff_paths.txt``.

What remains comes from the round's own edits:

* The five east port registers that moved to ``clknet_leaf_65_core_clk_regs`` and ``clknet_leaf_60_core_clk_regs`` arrive about 50 ps later than the move predicted (``east_taken_split`` at 564 ps against 514 ps), because the move counted neither the leaves' new loads nor their wire. Their input ports' hold paths now miss by up to 30.1 ps at FF. The round's hold repair did not see them: it timed both corners in one session, where the port budgets' reference to the mean clock arrival holds for one corner only.
* The worst setup path starts at the moved ``east_taken_split``, and its net into ``_40293_`` routed to 64 fF, so that NAND2 takes 236 ps.
* ``east_taken`` took ``clknet_leaf_60_core_clk_regs``, whose buffer drives 14 loads and 22 fF, and its clock pin's slew is 76.8 ps at TT.
* The 15 slew pins are again nets that routed far longer than their pins' spread, new ones after the full detailed route.

A third round would aim the moved registers at the edge of the port skew window (mean minus 35 ps) on nets nearby, put delay cells on the five port registers' D pins from a fast-corner session of its own, and run the long-net pass again.
Each round routes every net again, and the routes of untouched nets change with it, so a round's own timing before routing (+5.0 ps setup, +5.1 ps hold here) is not what sign-off then reads.

``make flat-timing`` on this run and signoff_bank3 (run flat_eco2): func SS setup -72.5 ps, 3.6 ps under the top's own figure, on the fill data from the top into ``u_bank0`` (28 endpoints) and ``u_bank1`` (2); hold +24.0 ps at SS and -4.2 ps at FF, at one port endpoint; shift SS setup +646.8 ps.
The flat FF hold differs from the top's own because there the port budgets count from the mean arrival of every register, the banks' included.
``make stacked-ir`` (run stacked_ir_eco2): worst 2.467% at ``u_bank0`` VDD, all 8 rails under 3%.

The reference of the port budgets
---------------------------------

The port budgets count from the register whose clock arrival lies nearest the mean (``at_mean_arrival`` in the SDC).
That register is chosen when the SDC is read.
``flow/scripts/eco.tcl`` reads the SDC before the extraction, so it chose ``cfg_desc_data[179]``, whose clock arrives at 337 ps at FF once the wires are read.
Sign-off reads the extraction first and chose ``u_regs.counter[3][16]``, at 295 ps.
Every ECO round therefore judged the input ports' hold about 42 ps better than sign-off did.
A session at FF alone on the second round's database, with the extraction read first, gives sign-off's -30.1 ps at ``east_taken`` and the same five endpoints (run vt_try).
With the SDC read first it gives +11.8 ps there.
The two ECO rounds' own hold repair could not see these misses.
``flow/scripts/vt_swap.tcl`` reads the extraction first.
``flow/scripts/eco.tcl`` is left as it is, since its content is an input of both rounds' results; the third round runs no timing repair, so its own timing is not used.

Threshold-voltage stage
-----------------------

A cell and its SLVT, LVT and RVT twins share one footprint and one pin layout, so a swap keeps every route and the extraction.
``flow/scripts/vt_swap.tcl`` swaps, in a session at SS alone, the cell of the largest stage delay on the worst path to its next faster twin until the worst setup slack reaches the margin, and undoes a swap that does not improve its path.
A session at FF alone then lists every swapped cell on a path within 5 ps of missing hold; the setup session runs again without them until that list stays the same.
The swaps are then made on the routed database, and the stock finish and GDS steps run on it (``make -f flow/tfu_top.mk tfu_top-vt-stage``, FLOW_VARIANT ``vt``).

On the second round's database (run top_vt_eco2, 4.6 min):

* 34 swaps, all R to L or L to SL, 13 of them hold delay cells (HB4xp67) on setup paths; SS setup -68.9 -> +6.1 ps in the stage's own session, TNS -367.2 -> 0 ps.
* The FF session found no swapped cell on a path within 5 ps of missing hold; FF hold stayed at -30.1 ps (the five tex_stall endpoints).
* SLVT share 17.6% (6,329 of 35,966 cells).

``signoff run signoff/tfu_top.toml -D variant=reva -D stage=vt`` on it (run signoff_top_vt0, not recorded): setup +6.05 ps at SS, as the stage predicted; DRC, LVS, equivalence, gatesim and IR pass; hold -30.1 ps (FF), clock slew at ``east_taken/CLK`` and the 15 slew pins stay, since the stage changes no wire.
Its ``record`` check fails only because the run was not recorded and the recorded setup slack is the second round's.

Third ECO round (runs top_eco3_trial1, top_eco3_trial2, top_eco3)
-----------------------------------------------------------------

``make -f flow/tfu_top.mk tfu_top-eco3`` (``flow/tfu_top/eco3_edits.tcl``, FLOW_VARIANT ``eco3``) starts from the second round's routed database and its extraction, and runs no timing repair.
Its edits, each chosen in sessions of one corner on that database:

* ``east_taken`` moves off ``clknet_leaf_60_core_clk_regs``, whose buffer stands 80 um away, onto ``clknet_leaf_65_core_clk_regs`` of ``tex_valid`` and ``east_stall_q``, 2 um from it. That leaf arrives 27 ps after the port registers' mean at SS, inside the port skew limit of 46.85 ps.
* HB4xp67 and HB1xp67 (RVT) follow the buffer of the input ``tex_stall`` and drive its five loads. At FF alone they gave ``east_taken`` +49.6 ps; the five endpoints' setup slack from that port is 157 ps or more at SS.
* Every pin over the slew limit lay on a net 180 to 210 um long across the banks (``net14644`` ran 172 um on M2, 46 ohm/um, in the 5.4 um channel between ``u_bank0`` and ``u_bank1``). No row lies between or over the banks, and a wider wire breaks the deck's width rules (M4.W.3, V3.M4.AUX.2). Eight such nets got a new BUFx16f (SLVT) beside their driver, and the new nets were routed globally on M6 and M7 (12 ohm/um). A trial showed that the incremental global route keeps the routes of nets whose wires alone are removed, and routes new nets on the layers set at the time.

Trials:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Outcome
   * - top_eco3_trial1
     - clock move, delay chain, stronger drivers only
     - stopped by hand in the first detailed-route pass, to add the nets across the banks
   * - top_eco3_trial2
     - with the new buffers and signal layers M6-M7
     - the layer range stayed in force for the detailed route: DRT-0255 181 times, 38 GB, killed by the kernel's out-of-memory handler. The script now wraps ``global_route`` once to set the whole range again as soon as the incremental route ends.
   * - top_eco3
     - as trial 2, with the range set back
     - 10 cells added; every net routed again in detail, 0 violations after 8 passes (64.5 min at 12 threads); finish and GDS

On its database the threshold-voltage stage read SS setup -22.0 ps (TNS -220.8 ps) and FF hold +0.2 ps before any swap (run top_vt).
It made 25 swaps (14 of them HB4xp67 hold cells RVT to LVT on paths into ``u_resp_fifo``, 11 logic cells and buffers), which gave +5.3 ps, and gave three hold buffers on the ``l2_fill_data`` inputs of ``bfill_data[52]``, ``[64]`` and ``[70]`` their slower twins, which took FF hold from +0.2 to +2.1 ps; the second pass found nothing new (5.9 min in all).
The SLVT share is 17.6% (6,334 of 35,976 cells).

``signoff run signoff/tfu_top.toml -D variant=reva --record --out build/signoff/tfu_top-reva`` (run signoff_top_reva3, 26.5 min):

.. list-table::
   :header-rows: 1

   * - Item
     - signoff_top_reva2
     - signoff_top_reva3
   * - setup, func, SS
     - -68.9 ps, 33 endpoints
     - +5.3 ps
   * - hold, func, FF
     - -30.1 ps, 5 endpoints
     - +2.1 ps
   * - clock slew, TT
     - 76.8 ps at ``east_taken/CLK``
     - passes
   * - port skew, every corner
     - passes
     - passes (33.4 ps at SS, limit 46.85 ps)
   * - slew over 0.32 ns, SS
     - 15 pins
     - 8 pins, worst ``place8840/A`` 0.346 ns

Slack and clocks now fail only because their pending rows no longer match a miss, and the rows are gone.
DRC, LVS, routing, IR drop (1.99%, 14.0 mV), power (126.9 mW), gatesim, equivalence and the function checks pass: 26 checks.
The 8 slew pins are the far pins of nets across the banks; ``net10039`` of the clock gives 0.332 ns at ``clkbuf_leaf_1_core_clk/A`` on M6.
Worst paths per mode and the slew report: ``runs/reports/tfu_top_vt_signoff_paths.txt``.
Scan shift through every chain passes on this database (run scan_vt: chains of 7,241, 7,241, 7,241, 7,245 and 248 flops).

Pins of the banks carry no slew limit in their views, so neither the flow nor sign-off checks them: with the limit set on the whole design, fill-data inputs of ``u_bank0`` read up to 1.42 ns (``u_bank0/bfill_data[189]``) at SS.
The bank's views time those inputs from their tables, which end at 320 ps, so the setup figures through them are extrapolated.
