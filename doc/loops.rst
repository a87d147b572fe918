Loop restructuring
==================

The core clock is 937 ps, which leaves 909 ps after the 28 ps setup uncertainty.
A loop here is logic that starts at a group of registers and ends at the same group in the next cycle, so it cannot take a pipeline stage without changing what the ports see.
Each section below covers one structure that was rewritten in RTL to meet the period, with the ports unchanged cycle for cycle.
For each one we give the plain structure, the restructured one, and the slack of both at the slow corner in the same flow, with the runs that gave them.
Every figure is setup slack at SS with the functional SDC (5% OCV, 28 ps uncertainty), ideal clocks and placement parasitics, unless a line says otherwise.
The SRAMs have a typical view only, under a 10% derate, so a figure on a path through an SRAM pin is an estimate.

B2 lookup and allocate (bank)
-----------------------------

A lookup must see the allocation of the previous cycle to the same set.
The loop runs from the line state (tags, valid bits, lock counts, pseudo-LRU) and the B2 entry register through the compare, the victim choice and the write enables, and back into the same registers.

Plain structure.
This is how the bank bench's reference model is written.

* The B2 register holds the tag and the 4-bit set.
* The set selects its four tags, valid bits and lock counts, and its three pLRU bits.
* Four 28-bit compares give the hit way.
* One victim circuit chooses among the set's unlocked ways, invalid first, else by pLRU.
* The way is encoded to two bits, and the line number ``{set, way}`` is decoded into the tag, valid and lock write enables and the pLRU update of the set.

The tags, lock counts and pLRU bits are packed arrays in the variant.
As unpacked arrays read by the set, synthesis turned one of them into a memory and folded a copy of the set register into its read port, which is a register duplication that the plain form does not have.

Restructured structure (``rtl/bank``).

* The request tag is compared with all 64 tags at the west edge, before the B1 register, so B2 starts from registered match bits (``tfu_bank_tag_store``).
* A line allocated in the cycle an entry loads is marked stale in that entry, with a compare against the written tag, and the match is corrected where it is used (``tfu_bank_skid``).
  This keeps the allocation out of the west-edge compare.
* The set arrives decoded to one-hot at the west edge, and B2 only masks the 64 match bits with it.
* A victim is formed for every set in parallel from the valid, lock and pLRU flops, and the one-hot set picks one of them (``tfu_bank_victim``, ``tfu_bank_lookup``).
* The write enables stay one-hot from the victim to the registers, with no encode and decode between.

The plain structure is built as a variant of the bank in ``flow/tfu_bank_plain``.
It replaces the bank's top, ``tfu_bank_lookup`` and ``tfu_bank_tag_store`` and reuses every other module.
The skid's match inputs are tied off, so synthesis removes its match and stale fields.
The variant's ``config.mk`` includes the bank's, so the floorplan, SDC, cell list, seed (``OR_SEED=17``) and thread count (4) are the bank's.
Its placement SDC equals that of the bank's placement (the run record, Plain B2 loop variant, section SDC of the placement, gives the detail).

The loop's slack is read by ``flow/scripts/loop_slack.tcl`` from each placed database (``make -f flow/loops.mk loop-slack``).
It takes the registers that ``flow/loops.mk`` lists by name for each netlist: the B1 and B2 registers, the tags, valid bits, lock counts, pLRU bits and the previous line.
Its endpoints are their data pins and the enables of the clock gates that clock them.
It fails when a name pattern matches no register, and when a register with no name lies on the loop.

.. list-table:: B2 loop at placement, slow corner
   :header-rows: 1

   * - Figure
     - Plain
     - Restructured
   * - Runs
     - loop_plain_place4, loop_slack_plain
     - bank_grt4 (its placement), loop_slack_bank
   * - Cells at synthesis
     - 25,252
     - 25,718
   * - Flip-flops at synthesis
     - 5,030
     - 5,465
   * - Area at synthesis, SRAMs included
     - 6,366 um²
     - 6,609 um²
   * - Placed cells, taps not counted
     - 26,668
     - 26,674
   * - Loop registers
     - 2,367
     - 2,802
   * - Worst loop slack
     - -11.3 ps
     - +118.6 ps
   * - Worst loop path
     - ``entry_set`` to ``lookup.plru``, 21 stages
     - ``skid.stage`` (stale line) to ``lookup.lock``, 17 stages
   * - Into the tags
     - +14.1 ps
     - +210.6 ps
   * - Into the valid bits
     - +8.4 ps
     - +205.4 ps
   * - Into the lock counts
     - -10.2 ps
     - +118.6 ps
   * - Into the pLRU bits
     - -11.3 ps
     - +124.6 ps
   * - Into the previous line
     - +28.6 ps
     - +138.1 ps
   * - Into the B1 and B2 registers
     - -4.4 ps
     - +216.8 ps
   * - Whole bank, setup WNS and TNS
     - -15.0 ps, -229.9 ps
     - 0.0 ps, 0.0 ps (worst path +2.1 ps)

The plain loop misses the period by 11.3 ps at placement, and the restructured loop has 118.6 ps, so the restructuring is worth about 130 ps here.
In the plain form the worst path runs from the set register through the set select, the hit and victim decision, and the buffered fanout of that decision to the pLRU bits of all 16 sets.
The variant's worst path overall (-15.0 ps) also starts at the set register and ends at the reference FIFO's read index, outside the loop.
In the restructured form the 64 compares are in B1, and the worst loop path starts at the stale-line mark of the entry and ends at a lock count.
The whole-bank figures are from ``make -f flow/loops.mk loop-plain-timing`` and ``make -f flow/tfu_bank.mk tfu_bank-timing`` (report of the bank's placement).

The ports of the variant behave as the bank's.
The bank bench compares every output with the reference model in every cycle, and all eight of its runs pass on the variant with the same cycle counts as on the bank (52,279 cycles in the longest run, run loop_bench).
With one pLRU bit inverted in the variant's update, seven of the eight runs failed on ``bmiss_line``.

Not measured:

* The plain loop after the clock tree and routing.
  In the bank, the clock gates sit about 160 ps ahead of the registers after the tree, and the loop into gate enables was the third worst path after global route (+5.1 ps, run bank_grt4).
* The fast corner and hold.

S1 rate pick (top)
------------------

S1 turns the rate code, read from the rate-image SRAM, into the mip step and picks the S2 values of that step.
This is a path from the SRAM's ``rd_out`` into the S2 registers rather than a loop, and it is listed because the restructuring was made for the period.

Plain structure.
A 4:1 byte select of the rate code, the fine-bias add and the step add, the step decode with its fanout, and a 7:1 pick followed by the 2:1 last-mip choice (17 cells after the SRAM).

Restructured structure.
The step ``hmax + floor((fine + 4 * bias) / 16)`` equals ``hmax + q + carry``, with ``q`` the top two bits of the bias and ``carry`` three thresholds taken from the S1 register.
No adder follows the SRAM.
The byte select is an AND-OR by a one-hot of the registered tile bits, each of the seven candidates holds its own values, and the pick is three mux levels (by ``q``, by ``carry``, by ``max(hx, hy)``).
Yosys proved the new ``tfu_front_lod`` equal to the old one (481 of 481 equivalence cells).

.. list-table:: Top placement, slow corner
   :header-rows: 1

   * - Figure
     - Plain (top_place6)
     - Restructured (top_place7)
   * - Setup WNS
     - -71.4 ps
     - -4.4 ps
   * - Setup TNS
     - -1,318.0 ps
     - -6.5 ps
   * - Worst rate-image group
     - -71.4 ps (``rd_out`` to ``s2_offset``, 18 stages)
     - +75.3 ps (``rd_out`` to ``s2_mip``, 13 stages)
   * - Cells at synthesis
     - 27,363
     - 28,152

The two runs differ in one more respect: top_place7 has the 50 um east strip, against 25 um in top_place6.
The front end sits in the west strip, so we take the change in the rate-image paths to be the RTL's, but the runs do not separate the two.

Fill arbiter quota (top)
------------------------

The weighted round robin grants a bank while that bank's round count is under its weight, and the grant advances the round counts.
The loop is round counts, quota compare, grant, round counts, and the grant also selects the L2 request address.

Plain structure.
The quota compare (``has_quota``) of the weights against the round counts runs in the grant cycle.

Restructured structure.
``has_quota`` is a register, loaded from the next round counts.
After a WEIGHTS action the register holds the old compare for one cycle, and an action acts only with no miss queued, so that cycle grants nothing (an immediate assertion in ``tfu_fill.sv`` states it).

.. list-table:: Top placement, slow corner
   :header-rows: 1

   * - Figure
     - Plain (top_place5)
     - Restructured (top_place6)
   * - ``cfg_weights`` to ``l2_req_addr``
     - -16.4 ps, 18 stages
     - +80.2 ps or more
   * - Worst path into ``l2_req_addr``
     - -16.4 ps (from ``cfg_weights``)
     - +80.2 ps (from ``u_fill.miss_valid``, 14 stages)

The path reports keep the worst path of each endpoint, so a path that is not listed has at least the slack of its endpoint's worst path.
Between the two runs the bank outline was re-derived and the bank's RTL and views changed, so the figures are not from one floorplan.

Bank-entry count and ``req_ready`` (top)
----------------------------------------

The front end counts the bank entries in flight, and ``req_ready`` compares the count with its bounds.
The loop is count, bound compare, ``req_ready``, acceptance, count.

Plain structure.
The bound (count, plus a flagged request in S3, plus ``req_ready``) was added up in the ``req_ready`` cycle and compared there, behind the descriptor SRAM's read.

Restructured structure.
The next count is formed for none, one and two new entries, and acceptance and the issued split only choose among them.
The four compares (15, 16, 30 and 31 entries) are registered, each formed for the cases of the next cycle, and ``req_ready`` picks among them by its own value.
All terms from registers are ANDed first, and the bank hold, the split with the banks held and the S1 flag join at the end.

.. list-table:: Slow corner
   :header-rows: 1

   * - Figure
     - Plain
     - Restructured
   * - Descriptor ``rd_out`` to ``req_ready``, synthesis (runs before and after3)
     - +49.0 ps
     - +168.4 ps
   * - Descriptor ``rd_out`` to ``req_ready``, placement
     - -47.6 ps (first top placement, no run name in its record)
     - +22.7 ps or more (top_place4)
   * - Worst path into ``req_ready``, placement
     - -47.6 ps
     - +22.7 ps from the rate ``rd_out`` (top_place4)
   * - S3 registers to ``in_flight``, placement
     - not listed
     - +29.0 ps (top_place4)

The record of the first top placement (Front-end timing: S1, S2 and req_ready, section Measurement) does not name its run, so its floorplan and settings cannot be matched with those of top_place4.
Only the synthesis figures come from one flow.

Reference FIFO counts (bank)
----------------------------

The reservation and stored counts of the reference FIFO feed the head-issue decision, and the decision updates them in the same cycle.
``bfill_valid`` joins that decision in its own cycle.

Plain structure.
Binary counts with an adder after the decision.
Synthesis folded ``bfill_valid`` into the reservation adder (10 stages from the port to ``ref_fifo.reserved``).

Restructured structure.
The counts are thermometer codes, so a step is a shift and needs no carry after the decision.
The nets ahead of ``bfill_valid`` and ``bret_pop`` in the decision carry a keep attribute, so they meet the decision only in its last gates.

.. list-table:: Bank placement, slow corner
   :header-rows: 1

   * - Figure
     - Plain (bank_place5)
     - Restructured (bank_place6)
   * - Setup WNS
     - -42.4 ps (``bfill_valid`` to ``ref_fifo.reserved``)
     - -4.9 ps (``bevt_merge`` output)
   * - Setup TNS
     - -572.7 ps
     - -4.9 ps

Both runs are of the same commit and flow, and the bank's record (Bank partition runs, section Port paths restructured in RTL) gives the counts and the keep attribute as their difference.
On the placement of run bank_grt4, ``bfill_valid`` to ``ref_fifo.reserved`` has +2.1 ps (``make -f flow/tfu_bank.mk tfu_bank-timing``).

Rewritten paths that are not loops
----------------------------------

* East output register (top): the released beat's retirement moved the release buffer's head pointer, which selected one of 12 beats for ``tex_data``.
  The output register now chooses among its held value and three registered sources.
  ``released_q`` to ``tex_data`` was -18.1 ps in run top_place4.
  In run top_place5 every path into ``tex_data`` has +98.7 ps or more, and ``released_q`` to the new ``next_data`` has +2.7 ps.
* Bank input ports: every input port now reaches only register data pins in its first cycle (runs bank_grt1 to bank_grt2, global route -95.5 ps to -23.3 ps).
