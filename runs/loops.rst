Plain B2 loop variant
=====================

The note on loop restructuring (Loop restructuring, section B2 lookup and allocate) needs the slack of the plain loop beside the restructured one.
We built the bank with its lookup and allocate in the plain form (``flow/tfu_bank_plain``) and took it through synthesis and placement with the bank's settings, 4 threads and ``OR_SEED=17``.
The restructured figure is read from the placement of run bank_grt4 in ``build/tfu_bank``, which was not run again or written to.
The variant's work folder is outside the checkout, given as ``LOOP_PLAIN_WORK``.
The runs are at commit 25f93f7 with the new files of this record.

Commands::

    make -f flow/loops.mk loop-plain-place LOOP_PLAIN_WORK=<folder>
    make -f flow/loops.mk loop-plain-timing LOOP_PLAIN_WORK=<folder>
    make -f flow/loops.mk loop-slack LOOP_PLAIN_WORK=<folder>

Port behaviour (run loop_bench)
-------------------------------

The bank bench of commit 25f93f7 ran on the variant with the simulator that the sign-off command uses (``signoff run --only design,bench`` on a copy of the bank's configuration whose design lists the variant's files).
It compares every bank output with the reference model in every cycle.
The same bench on the bank gives the same cycle counts.

::

    PASS  design       14 of 14 items passed
    PASS  bench        11 of 11 items passed
    figures: bench_cycles=52279 bench_min_cycles=4780 bench_max_cycles=52279

With bit 1 of the pLRU update inverted in a copy of the variant, seven of the eight runs failed, for example:

::

    BENCH FAIL cycle 346: bmiss_line is 1, the reference gives 0

The checkout's bench also had two more runs under way (``reset_mid`` and ``lock_release``), not yet committed.
With them all ten runs pass on the variant.

Unnamed registers (runs loop_plain_place1 and loop_plain_place2)
----------------------------------------------------------------

In the first version the lock counts were an unpacked array read by ``entry_set``.
Synthesis made them a memory and folded a copy of the four set bits into its read port.
Those four flops drive ``$\lookup.lock$rdreg[0]$q``, which has no public name, so they kept anonymous names (``_44322_`` to ``_44325_``).
The loop script matched registers by name only, read +3.2 ps and missed them.
The placement report showed the miss:

::

    wns max -43.37
       -43.4   26 _44322_ -> ref_fifo.reserved[*]
       -37.7   24 _44322_ -> lookup.lock[*][*]

We declared the lock counts and pLRU bits as packed arrays, and added a check to ``loop_slack.tcl`` that stops on any unnamed register with a path from the loop registers and a path back into them.
In the second placement the tag array took the lock counts' place as the memory, with the same four copies, and the check stopped the run:

::

    wns max -68.41
       -68.4   24 _44468_ -> lookup.lock[*]
    [ERROR FLW-0932] Register _44466_ is in the loop but has no name to match

The tags are now packed as well.
The third synthesis has three unnamed flops, the read register of ``ref_fifo.entries``, as the bank has, and the check finds them outside the loop in both databases.
Neither of the first two placements is used in the note.

SDC of the placement (runs loop_plain_place3 and loop_plain_place4)
-------------------------------------------------------------------

The third placement read the checkout's ``constraints/tfu_bank_func.sdc``, which at that time held an uncommitted change of the pop budget from 350 ps to 400 ps.
The bank of run bank_grt4 was placed with 350 ps.
That run gave a loop slack of -19.9 ps and a WNS of -26.5 ps, and it is not used in the note.

The fourth placement read a copy of the committed SDC, through a copy of ``flow/tfu_bank/flow.sdc`` that sources it, given on the command line:

::

    make -f flow/loops.mk loop-plain-place LOOP_PLAIN_WORK=<folder> SDC_FILE=<copy>/flow.sdc FLOW_SDC_PATH=<copy>/flow.sdc
    make -f flow/loops.mk loop-slack loop-plain-timing LOOP_PLAIN_WORK=<folder> LOOP_SDC=<copy>/tfu_bank_func.sdc

Its ``3_place.sdc`` equals that of the bank's placement, comments aside.

Placement and loop slack (runs loop_plain_place4, loop_slack_bank, loop_slack_plain)
------------------------------------------------------------------------------------

The plain loop misses by 11.3 ps, and the restructured one has 118.6 ps.

::

    database .../results/asap7/tfu_bank_plain/base/3_place.odb
    registers 2367, endpoints 2434, unnamed registers outside the loop 3
    loop_slack_ps -11.3
    worst entry_set[3]$_DFF_P_/QN -> lookup.plru[17]$_SDFFE_PN0P_/D

    database build/tfu_bank/results/asap7/tfu_bank/base/3_place.odb
    registers 2802, endpoints 2869, unnamed registers outside the loop 3
    loop_slack_ps 118.6
    worst skid.stage[77]$_DFF_P_/QN -> lookup.lock[0][77]$_DFFE_PP_/D

The variant's placement report:

::

    wns max -15.04
    tns max -229.86
    worst slack min 12.48
       -15.0   27 entry_set[*] -> ref_fifo.read_index[*]
       -11.3   21 entry_set[*] -> lookup.plru[*]
       -10.2   23 entry_set[*] -> lookup.lock[*]

.. list-table:: Placement, slow corner
   :header-rows: 1

   * - Figure
     - Plain (loop_plain_place4)
     - Restructured (bank_grt4)
   * - Cells at synthesis
     - 25,252
     - 25,718
   * - Area at synthesis, SRAMs included
     - 6,366 um²
     - 6,609 um²
   * - Placed cells, taps not counted
     - 26,668
     - 26,674
   * - Design area at placement
     - 6,982 um² (51%)
     - 7,219 um² (53%)
   * - Setup WNS, TNS
     - -15.0 ps, -229.9 ps
     - 0.0 ps, 0.0 ps
   * - Hold, slow corner
     - +12.5 ps
     - +12.3 ps
   * - B2 loop slack
     - -11.3 ps
     - +118.6 ps

Check of the loop script (run loop_slack_check)
-----------------------------------------------

The script was run on the variant with the bank's name for the valid bits, which the variant does not have:

::

    make -f flow/loops.mk loop-slack-plain LOOP_PLAIN_REGISTERS="entry_valid* entry_tag* skid.* tag_store.tag* lookup.g_victim*.victim.valid* lookup.lock*"
    [ERROR FLW-0930] No register matches lookup.g_victim*.victim.valid*
    Error: loop_slack.tcl, 69 FLW-0930
    make: *** [flow/loops.mk:56: loop-slack-plain] Error 2

The unnamed-register check failed on the second placement, as shown above.

Not run
-------

* Clock tree, routing and extraction of the variant. Its figures are placement figures with ideal clocks.
* The fast corner, hold of the loop and the shift mode.
* The bank's own placement was not repeated. Its database is that of run bank_grt4 (commit 106b55f).
  The bank's RTL was last changed in commit bb1f4a8 and its flow settings up to placement in commit 106b55f, and the floorplan generator writes the same files today.
* ``signoff run --early`` and the plan check were not run on the variant, which is not a deliverable.
