Mukdahan-TFU specification
==========================

Mukdahan-TFU is the foveated texture fetch unit of one shader core.
It takes one half-quad request per cycle (two bilinear samples) and returns one 256-bit beat of eight 32-bit texels per cycle on hits, in request order, a constant 16 cycles after acceptance.
It is built in ASAP7 at 1.067 GHz (937 ps) as two levels: the bank partition ``tfu_bank``, hardened once and placed four times, and the top ``tfu_top``.
The ports and registers are given in the interface description, which this plan follows and does not repeat.

Function
--------

A request passes through the rate and address stage, the coalescer and the request crossbar at the top, then one bank lookup per bank, then the return crossbar and the release buffer at the top.

* The rate and address stage reads the 256 x 32 shading-rate image cache and the 64 x 256 descriptor cache, biases the LOD by the rate, and converts each sample's 2x2 footprint to 4x4-texel blocks.
* Blocks are interleaved over four banks by ``{by[0], bx[0]}``, so a single sample touches each bank at most once.
* The coalescer compares each bank's tag with that bank's previous entry (one cycle, S4) and marks equal tags as merged at coarse rates.
* Each bank holds 16 sets x 4 ways of 28-bit tags in flops, a 3-bit pLRU per set, a lock count per line, a reference FIFO of REF_DEPTH entries (planned 16, set to 8 by the size rule), a miss queue of the same depth, a return queue of 4 entries and two fakeram7_64x256.
* The fill arbiter sends one L2 request per cycle, weighted round robin over the four banks' miss queues, while credits last.
* Fill beats are captured in the L2 port registers and registered once more beside each bank pair, so a beat reaches its bank two cycles after it is at the port.
* Every pass sends one entry to every bank in the same cycle, a lookup where it touches the bank and a null entry elsewhere, so the four banks hold the same sequence.
* The top pops the four return queues together and ORs the four masked returns into one beat.

Cycle plan
----------

Acceptance is cycle 0.
The plain path takes 13 cycles.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - accept
     - ``req_*`` at the west port, captured into S0 at the edge.
   * - 1
     - S0
     - Input register. Rate-image and descriptor SRAM addresses driven from the S0 register.
   * - 2
     - S1
     - SRAM read data, rate code, LOD + bias, mip clamp, early split flag.
   * - 3
     - S2
     - Texel coordinates at the mip, wrap or clamp, neighbours.
   * - 4
     - S3
     - Blocks, banks, per-bank tag, set and line address, slot map, exact split, request crossbar.
   * - 5
     - S4
     - Coalescer tag compare against each bank's previous entry. Per-bank output register.
   * - 6
     - B1
     - ``breq_*`` at the bank west edge (a full cycle of wire). Bank input register and two-entry skid.
   * - 7
     - B2
     - Lookup and allocate (one-cycle loop), reference FIFO write, miss queue write.
   * - 8
     - B3
     - FIFO head ready (line filled, return queue room): address and read enable to both SRAMs.
   * - 9
     - B4
     - 512-bit read data, texel select into eight slots, return queue write, ``bret_count`` update.
   * - 10
     - P1
     - Top sees ``bret_count`` of all four banks. Pop decision registered (``bret_pop``).
   * - 11
     - P2
     - Bank sees ``bret_pop``. East output register loads the popped entry.
   * - 12
     - R
     - ``bret_data`` at the top (a full cycle of wire), OR of four, into the release buffer or straight into the east output register when due.
   * - 13
     - out
     - Earliest ``tex_valid``. A beat is normally due at cycle 16 and waits in the release buffer.

Latency
-------

A hit leaves 16 cycles after acceptance, counting only cycles in which ``tex_stall`` does not hold the output (the latency rule of the interface description, section Texels).
We chose L = 16 rather than 15 for these reasons:

* the plain path is 13 cycles,
* a split takes two S3/S4 cycles, so each request behind it slips one cycle,
* three back-to-back splits slip the third request by 3 cycles, and 13 + 3 = 16,
* the release buffer holds every beat until it is due, so early beats cost nothing.

The requirement caps the latency at 16 cycles, so no cycle remains for a repeater flop.
Wires that layout cannot close in one cycle must be fixed by placement, not by a pipeline stage.

Every hit must show the same latency.
The testbench checks that the minimum and maximum hit latencies are equal.

To keep the due stamps of accepted requests distinct, ``req_ready`` is low in a cycle if ``tex_stall`` was high three cycles earlier.
The path is ``tex_stall`` to an east register, to a west register, to the ``req_ready`` register.
Stalls in cycles A - 2 to E - 1 are counted, because a stall in A - 2 or A - 1 is already on its way to the west edge when the request is accepted.

Late requests
-------------

A request is late when its beat is not complete by its due cycle, because of a miss in it or in a request ahead of it.

* A late beat leaves as soon as it is complete and every earlier beat has left.
* While any beat is late, ``req_ready`` is low whenever 16 or more bank entries are in flight. A split request counts as two entries, because its backlog drains at one entry per cycle.
* ``req_ready`` is also low two cycles after each cycle in which the release path is behind schedule: the oldest beat not yet complete is due in fewer than 3 cycles, or is late. The entry count alone let a request accepted behind a fill backlog leave one cycle late (three back-to-back splits behind a draining FIFO in the bench's split run).
* The first request accepted after the backlog is on time again, with no bubble at the east edge.
* The reference FIFOs still let lookups run up to REF_DEPTH entries past a waiting head and issue their misses, which hides L2 latency at full rate.

The in-flight counter counts bank entries, and ``req_ready`` is low at 31.
The release buffer holds 12 beats. During a long ``tex_stall`` up to 21 bank entries are in flight; the return queues hold 4 and, at REF_DEPTH 8, ``breq_hold`` rises with 5 entries in a reference FIFO. Twelve in the release buffer keep ``breq_hold`` low through a stall, so the front end never slips after one. The derivation is in ``tfu_east``.

Miss latency
------------

A lookup that misses waits for its line to come from the L2.
Counted from acceptance in cycle 0, with T the L2 latency from the request at the port to its first beat (at least 8 cycles), the miss path is:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Where
     - Work
   * - 7
     - B2
     - Lookup misses, allocates and locks the line, writes the miss queue.
   * - 8
     - bank west edge
     - ``bmiss_*`` registered.
   * - 9
     - north strip
     - Fill arbiter input register and grant.
   * - 10
     - north port
     - ``l2_req_valid``.
   * - 10 + T
     - north port
     - First beat.
   * - 11 + T
     - north port
     - Second beat. The first is in the port registers.
   * - 12 + T
     - north strip
     - Second beat in the port registers, on its way down the west strip to both pair registers.
   * - 13 + T
     - west strip
     - Second beat in the pair register, at the bank's west edge.
   * - 14 + T
     - bank
     - SRAM write of the second beat. The line is filled and the head read is issued (B3).
   * - 18 + T
     - bank east edge
     - ``bret_pop`` for the entry.
   * - 20 + T
     - east port
     - Earliest ``tex_valid``.

A miss therefore returns at the earliest 20 + T cycles after acceptance, 28 cycles at the minimum L2 latency of 8 cycles.
Every miss is late by the latency rule, and requests behind it wait as described under Late requests.

Splits and split slip
---------------------

A request splits when one bank would need two different blocks for it.
It then takes two passes, sample 0 alone and then sample 1 alone.
S0 to S2 hold for one cycle while S3 and S4 run the second pass.

S1 raises an early flag when both samples are enabled and they are three or more texels apart at the mip.
A request without the flag never splits (the proof is in the interface description, section Splits).
Samples one to three texels apart without a bank conflict do not split, so the hit rate is not halved.

``req_ready`` is a registered output.
It is low in a cycle if a flagged request was in S1 or S2 in the previous cycle.
The S1 flag feeds the ``req_ready`` register directly, which is the longest path of the front end:

.. list-table::
   :header-rows: 1

   * - Step
     - Estimate (ps)
   * - SRAM clock to read data, with 10% derate
     - 240
   * - Rate byte select, an AND-OR by the registered tile bits
     - 40
   * - Pick among seven per-step candidates (mip, sizes, offset, wide flag), by the code's top bits, the carry of the fine bias and ``max(hx, hy)``
     - 150
   * - Flag gating into the ``req_ready`` register, setup
     - 40
   * - Total
     - 470

The budget is 937 - 28 = 909 ps, so we plan about 440 ps of margin.
The candidates depend only on the S1 register and the descriptor, so they are formed while the rate image is read.
At most two requests behind a split slip.
The release buffer ORs the two passes into one beat (``bret_pass`` is "another pass follows").

Flow control
------------

* The front end S0 to S4 stalls as one, by clock enable.
* The top registers each bank's ``breq_hold`` and stalls in the following cycle, so ``breq_valid`` is low in every cycle that follows a cycle with ``breq_hold`` high.
* A bank raises ``breq_hold`` when its reference FIFO will have fewer than three free entries after this cycle's write, or when its lookup is held.
* The count used is the one after this cycle's write. The pipeline model found no overflow with the count before the write either, at its small size, so this choice keeps margin rather than fixing a found fault.
* Two entries can still arrive after the hold condition arises, and the two-entry skid takes them.
* A lookup holds when its set has no unlocked way.
* The fill arbiter registers each bank's ``bmiss_*`` at its input, so the wire from each bank has a full cycle. It reads a bank's next head two cycles after popping it, so it waits two cycles before that bank is eligible again, and ``bmiss_pop`` is never high in two consecutive cycles for one bank.
* That register costs each miss one cycle; the latency rule excuses it, since only requests behind a miss are delayed.
* Each round of the fill arbiter gives bank b up to its WEIGHTS field in grants. Each grant goes to the first bank after the last one granted that has a miss and grants left, so a round also starts at the bank after the last one granted. A round ends when no bank with a miss has grants left, and a reset or a CREDITS or WEIGHTS load starts a new round at bank 0.
* A fill beat goes from the port registers in the north strip to two pair registers, ``u_fill_pair0`` for ``u_bank0`` and ``u_bank1`` and ``u_fill_pair1`` for ``u_bank2`` and ``u_bank3``, and from each pair register to its two banks in the next cycle. The pair register costs each miss one more cycle, which the latency rule excuses in the same way.
* ``bret_count`` and ``bret_pop`` are registered. The top pops all four banks when every count, less the pop in flight, is above zero and the release buffer has room.
* A fill beat writes its SRAM in the cycle after it arrives and takes both SRAMs for that cycle, so a head read waits one cycle. A null entry needs no SRAM and does not wait.

Configuration actions
---------------------

A write to CREDITS, WEIGHTS, RATE_DATA, DESC_COMMIT or INVALIDATE is an action.

* ``req_ready`` falls in the cycle after the core side takes the action.
* The action acts when S0 to S4, the release buffer, every skid, reference FIFO, miss queue and return queue are empty, no fill is outstanding, and every L2 credit has returned.
* ``tfu_regs`` judges this from ``fe_empty`` (no bank entry in flight) and ``fill_credits_home``. Every L2 request is for a line that a reference FIFO entry waits on, and that entry leaves only after both beats are written, so a beat still in a port or pair register keeps ``fe_empty`` low. Credits are counted at the port registers and do not pass the pair registers.
* Its response is then sent and ``req_ready`` may rise.
* Credits and weights load only when every credit has returned, because a count loaded while a credit is owed lets the unit exceed the L2's capacity.
* A descriptor commit and an invalidate clear the coalescer's previous tags and each bank's previous entry.
* The core copy of ``hresetn`` cancels a pending action and its response.
* An action that acts in the same cycle as the cancel keeps its effect, and its response is dropped with the FIFO's words. Software rewrites the configuration after a fabric reset.

The AHB-Lite wait lasts until the drain ends. The misses in flight pass through the credits in turn, and a beat held by ``tex_stall`` keeps its entry in flight, so the wait grows with both (the interface description, section Registers, gives the rule).

Resets
------

Each reset is synchronised into both clock domains by two flops, and logic uses synchronous resets. The AHB-Lite slave takes ``hresetn`` from the port, which AHB-Lite releases synchronously to ``hclk``, so that it takes a transfer in the first cycle after the release.
The rules at the ports are in the interface description (section Clocks, resets and modes). We add the following.

* ``core_rst_n`` and ``hresetn`` are each held low for at least 4 cycles of both clocks (10 ns at the nominal clocks), so that both synchronisers and both sides of each wrapper FIFO see the reset.
* Each wrapper FIFO empties on either reset through a handshake between its sides. The read side drains from its reset on: it gives no word and copies the write pointer. The write side stops while it is in reset and while it sees the drain. The write side clears its pointer while it sees the read side in reset. The read side ends the drain once it is out of reset, has seen the write side in reset since its own reset began, sees the write side out of reset and stopped, and sees the write pointer cleared. The write side runs again once it sees the drain end.
* The write pointer jumps only while the read side drains, and the read pointer moves several steps only in the drain, while the write side stops. So neither side sees a pointer jump that it uses, whichever clock is faster. Each handshake flag is used only after it has held at two edges.
* Both pointers take known values in each reset, from any start.
* The AHB-Lite slave pushes a command only while the command FIFO runs, and the configuration registers take a command only while the response FIFO runs.
* A core reset takes effect two to three core cycles after ``core_rst_n`` falls. In those cycles the unit still runs, and the fill arbiter can send an L2 request.
* A short core reset is therefore allowed only when the unit is idle (STATUS idle read as 1 with ``req_valid`` held low since), no L2 request is outstanding and every credit has returned.
* Otherwise ``core_rst_n`` is held low for at least 512 core cycles. The L2 must answer every request, including one sent in the first three cycles of the reset, and return every credit before ``core_rst_n`` rises.
* 512 cycles covers the bench's longest L2 latency of 200 cycles with margin. An L2 that can take longer needs a longer reset.
* While the core side is in reset, ``req_ready`` is low and ``l2_fill_valid`` and ``l2_req_credit`` are ignored.
* The pair registers' valid bits are reset with the port registers and the banks, so a beat held in a pair register when the core reset acts is dropped, like a beat that arrives in reset.
* ``req_ready`` stays low for 4 cycles after the core reset is released inside the unit.
* A fabric reset does not disturb the texel pipeline.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk`` 937 ps, ``hclk`` 2.5 ns, asynchronous.
   * - ``shift``
     - 1
     - 1
     - Both clocks at 10 ns (100 MHz).

In ``shift`` every clock gate is forced open through its test enable (``scan_en``).
The chains are per clock domain, so no lockup latch is needed.
No chain ends on the first stage of a synchroniser.
Each bank has four chains. The top has four core chains and one fabric chain (``scan_in[4:0]``).
In ``shift`` both clocks come from the tester's edge, and ``scan_en`` is timed from either clock's outside.
``hclk``'s tree is shorter than ``core_clk``'s, so ``scan_en``'s hold paths into ``core_clk`` registers are tightest from ``hclk``.
The flow's constraints time those paths with ``scan_en``'s minimum delay at ``hclk``'s mean arrival, so that hold repair covers them.

Clocking
--------

* ``core_clk`` has one tree at the top. It reaches the top's own flops, the two top SRAMs and the four bank clock pins.
* The top tree is balanced against each bank's internal insertion delay, read from the bank's Liberty abstract, so the bank flops and the top flops see the same arrival. Flat timing across the hierarchy checks it.
* ``hclk`` reaches only the AHB-Lite slave, the write side of the command FIFO and the read side of the response FIFO.
* Clock gating uses ICGx1 cells behind a wrapper, with the test enable on ``scan_en``. Tag, lock, FIFO, return queue and configuration registers are gated.
* The S0 to S4 stall is a clock enable on the stage registers, through the same gates.
* Port budgets count from the mean clock arrival at the port registers.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Use
   * - fakeram7_64x256
     - 8
     - 33.25 x 46.8
     - Two per bank: low and high 256 bits of each 64-byte line, address ``{set, way}``.
   * - fakeram7_256x32
     - 1
     - 8.36 x 42.0
     - Shading-rate image cache at the top.
   * - fakeram7_64x256
     - 1
     - 33.25 x 46.8
     - Descriptor cache at the top.

The macros have typical views only, so every SDC applies a 10% derate on them and every figure that rests on them is an estimate.
SRAM inputs need 50 ps of hold at every corner.
We launch ``addr_in``, ``we_in`` and ``wd_in`` from flops beside the pins and leave room for about five hold buffers per input net in the channel beside them.

The descriptor SRAM's write data is the one multicycle path in the design.
The staging registers drive ``wd_in`` directly, and no command is popped while an action is pending.
In every cycle with ``cfg_desc_we`` high the data therefore equals the previous cycle's, so ``wd_in`` has two core cycles for setup, and hold stays at the launch edge.
A k-induction proof on ``tfu_regs`` shows the data held in every write cycle from any reachable state, with every input free (``make proof-desc-write``, about 3 s).
The same proof fails on a copy whose command pop ignores a pending action.

Floorplan
---------

Bank partition.

* Rectangle, width twice the height, 52% starting utilisation (standard cells with scan flops plus macros, over the core area), routing M1 to M6, power pins on M6.
* The two SRAMs sit against the north edge, mirrored to face each other across a central channel that holds the texel select next to their ``rd_out`` pins.
* The tag array, pLRU, locks and reference FIFO form one cluster west of the SRAMs, about 50 um across, beside the west pins.
* Request, fill and miss pins are on the west edge and ``bret_*`` and ``bevt_*`` on the east edge.
* The south band carries the fill path and the return pipe.

Top.

* The four banks are stacked in one column with the same orientation, with plain channels of at most 12 um and no cells in them.
* The west strip holds S0 to S4 with both top SRAMs near its middle.
* The east strip holds the pop logic, the return crossbar, the release buffer and the output registers at the middle of the east edge.
* The north strip holds the L2 port registers and the fill arbiter. The fill bus runs down the west strip to the two pair registers.
* Each pair register stands in the west strip beside its bank pair, level with the channel between the two banks, and drives the ``bfill_*`` pins of both. The fill bus from the port registers has a full cycle to reach it.
* The south strip holds the AHB-Lite slave, the asynchronous wrapper, configuration, counters and test ports.
* Routing is to M7. M8 and M9 carry power only.

Sizes and margins
-----------------

The figures below are estimates from the plan. The first synthesis and the first placement replace them, and the runs record the change.

Bank outline.
We assume an average placed cell of 0.15 um² in the bank.
This is about 5,500 flops as SDFHx1 (0.36 um²) and 20,000 other cells at about 0.08 um² (NAND2xp5 0.06 um², AO22x1 0.13 um²).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells, 26,000 x 0.15 um²
     - 3,900 um²
   * - Two fakeram7_64x256
     - 3,112 um²
   * - Core area at 52%
     - (3,900 + 3,112) / 0.52 = 13,485 um²
   * - Height, from width = 2 x height
     - sqrt(13,485 / 2) = 82 um
   * - Outline
     - 165 x 82 um
   * - Room beside the SRAMs
     - 82 - 46.8 = 35 um south band, 165 - 2 x 33.25 = 98 um of width for the central channel and the west cluster

Measured bank outline.
The bank's synthesis at REF_DEPTH 8 has 25,718 cells, 5,465 flops and 3,579 um² of cells.
Scan flops add 5,465 x 0.073 = 398 um².
The core is (3,579 + 398 + 3,112) / 0.52 = 13,633 um², 306 rows high: 165.24 x 82.62 um, and the die 169.56 x 84.78 um.

Corrected sizes.
REF_DEPTH was set to 8 by the size rule: 26,761 cells at synthesis against 29,761 at 16, in the same flow.
A bank after the clock tree and hold repair is about 30,000 cells, about 15% over the planned 26,000, which the plan allows for scan, hold buffers at the SRAM pins and repair.
The top's own logic is 27,026 cells at synthesis and 31,670 placed, against a plan of 16,000.
Most of the difference is the east unit: a 12-beat release buffer of 258-bit entries with its prefetch registers (about 3,600 flops), sized so that ``breq_hold`` stays low through a ``tex_stall``.
The planned top size is corrected to about 32,000 placed cells, within the 1.5 x 32,000 ceiling of the locked limits, and the block to about 4 x 30,000 + 32,000 = 152,000 placed cells.
The two fill pair registers add 2 x 265 = 530 flops to the top (two valid bits, six line bits, the beat bit and 256 data bits each). With them the top synthesises to 29,947 cells, against 28,146 before (runs top_next_g1 and signoff_top_reva5); the difference includes each pair's 263 load multiplexers, since the pair registers take no clock gate.

Top outline.
The column is 4 x 82 + 3 x 12 = 364 um high.
The S4 register of each bank sits in the west strip level with that bank, so no S4 register is more than about 200 um from its bank's west pins.

Channels.
The channels carry only power and the core clock to the bank pins.
Signals leave each bank on its west and east edges, so 12 um is enough.

B2 loop.
The loop runs through set select, four-way compare, victim choice among unlocked ways, tag and lock write enable, and the forward to the next lookup.

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate (ps)
   * - Period less setup uncertainty, 937 - 28
     - 909
   * - Clock to Q and setup of the tag flops, SS
     - 75
   * - Available for logic and wire
     - 834
   * - Loop logic in LVT at SS (compare against all 64 tags in parallel, then set select)
     - 790
   * - Margin
     - 44

The margin is small, so the loop is placed as one cluster and the bank-level bench checks the restructured loop cycle by cycle against a plain reference.

B4 read.
SRAM clock to data is about 240 ps with derate.
The 16:1 texel select per slot, placed at the ``rd_out`` pins, and the return queue write bring the path to about 560 ps of the 909 ps available, a margin of about 350 ps.

Returns.
The 512-bit read and the four 256-bit returns compete for one budget in the requirement.
We give them separate cycles (B4, P2 and R), which the 13-cycle plain path allows within L = 16.
Each bank's east output register reaches the release buffer in a full cycle of wire, up to about 200 um, which leaves about 909 - 75 - 60 (OR of four and the release buffer input) = 774 ps for wire and buffers.

West and north ports.

.. list-table::
   :header-rows: 1

   * - Port group
     - Outside delay (ps)
     - Inside budget (ps)
   * - ``req_*`` inputs, ``req_ready``
     - 420
     - 937 - 420 - 28 = 489
   * - ``l2_*`` both ways
     - 470
     - 937 - 470 - 28 = 439
   * - ``tex_*`` both ways
     - 375
     - 937 - 375 - 28 = 534
   * - AHB-Lite ``h*`` both ways
     - 1,250
     - 2,500 - 1,250 - 75 = 1,175

S0, the L2 port registers and the east output registers sit at their pins.
``tex_stall`` drives the hold enable of the 259 east output flops directly. Its buffer tree fits in the 534 ps.

Bank west edge.
The west edge carries about 445 signal pins (``breq_*`` 114, ``bfill_*`` 264, ``bmiss_*`` 42, clock, reset, test and ``breq_hold``).
At an M4 pitch of 48 nm the 82 um edge has about 1,708 tracks, so the pins use about one track in four.

IR drop.
The limit of 3% per rail applies to the block as a whole, so the drops of the two levels add.
We give the top grid, from its bumps to each bank's pins, 2% (14 mV at 0.7 V) and the bank grid 1% (7 mV), because the bank's grid is short and dense while the top's current crosses the whole block.
The bank grid carries the two bank SRAMs at 4 mW each. The top grid carries the two top SRAMs at 3 mW each and the current of all four banks.
Static IR is analysed at the typical corner.

Protocol models
---------------

Two Murphi models check the ordering rules of the L2 link and of each bank's lock, fill and in-order return protocol.
They are run by ``make model``, outside CI, with rumur, C compiled with ``-O2 -mcx16`` and 4 threads.
Each model also runs once with one rule of the plan dropped, and that run must stop on the named error.

Message model (``tfu_link.m``).
Two banks, one set of two ways per bank, three tags, reference FIFO and miss queue of 2, CREDITS of 2 with an L2 that accepts 2.
It holds lookups, allocation with lock counts, the miss queue, L2 requests with credits, fills of two beats in any order, credit returns before or after the beats, FIFO heads waiting for ``filled``, the pop of all banks together, invalidate, CREDITS loads, the fabric reset's cancel and the core reset.
A fill beat for a line that expects none is an error.
It checks that a locked line or a line waiting for its fill is never reallocated, that the lock count equals the entries pointing at the line, that a head reads only a filled line of its own tag, that banks return in order, that credits plus owed credits equal CREDITS, that the L2 is never sent more than it accepts, and that the unit can always drain (a state with no enabled rule before the unit is quiet is a deadlock).

Pipeline model (``tfu_pipe.m``).
Cycle by cycle from S4 to the pop: S4 output register and coalescer, top hold register, B1 input register and skid, B2 lookup and allocate with tag table, locks, pLRU and previous line, reference FIFO, miss queue, fill write, B3 and B4 read path, return queue, registered ``bret_count`` and ``bret_pop``.
Two banks of one set and two ways. Bank 0 sees three tags and bank 1 only null entries. Reference FIFO of 3 (the smallest that the hold rule of three free entries allows), skid of 2, return queue of 1.
Each cycle the rest of the chip chooses the next pass (with splits), one fill beat and the arbiter's grant.
It checks ownership, data, order (pass flags of all banks at each pop, and the lock counts), the skid, FIFO, miss queue and return queue bounds, and deadlock (a cycle that changes nothing before the unit is quiet).

Results.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States
     - Time (s)
   * - ``link``
     - pass
     - 12,956,526
     - 180
   * - ``link_reset_any_time``
     - stops on the credit invariant
     - 2,977
     - 0
   * - ``link_reset_port_quiet``
     - stops on the credit invariant
     - 721
     - 0
   * - ``link_credit_load_early``
     - stops on the credit invariant
     - 36,852
     - 1
   * - ``pipe``
     - pass
     - 338,230
     - 12
   * - ``pipe_stale_lookup``
     - stops on "locked line reallocated"
     - 608
     - 0
   * - ``pipe_coalesce_per_request``
     - stops on "merge with no previous line in the bank"
     - 4,123
     - 0
   * - ``pipe_invalidate_keeps_previous``
     - stops on "merge with no previous line in the bank"
     - 91,435
     - 3

The ``link`` run takes about 3 minutes. The ``pipe`` model ran past five minutes with lookups in both banks and with a two-valued stamp on every entry (3.6 million states at 300 s, unfinished), so it was cut down to the size above.

What they found.

* A short core reset under the rule "no L2 request outstanding and every credit returned", judged at the port when ``core_rst_n`` falls, is not safe. The unit sends a queued miss in the cycles before the synchronised reset acts. After a short reset the credit count is one too high, the fill arrives for a line that expects none, and if the line is allocated again its ``l2_req_id`` is reused while the old beats are still coming. We require the unit to be idle as well (section Resets).
* Loading CREDITS while a credit is owed breaks the credit count and lets the unit exceed the L2. Every action waits until every credit has returned.
* A B2 lookup that does not see the previous cycle's allocation reallocates the line that was just locked. The loop must complete in one cycle.
* A coalescer that keeps the previous request's tag instead of the previous pass's merges against a bank whose previous entry is null (the design review's case DR-3).
* An invalidate that keeps the coalescer's previous tags merges onto an invalid line that is never filled again (DR-8).

What we decided in writing them.

* A hit on a line that is allocated but not yet filled counts as a hit and waits for the fill.
* The lock is released when the head's SRAM read is issued (B3). The SRAM captures the address at the end of that cycle, so a line allocated in the next cycle cannot change the data read.
* B2 and B3 may change one line's lock in the same cycle, and the two changes add.
* A merge takes the previous entry's line even when that entry has already left the FIFO. No lookup can come between the two entries in that bank, so the line still holds the tag.
* A bank clears its previous line on a null entry, an invalidate, a descriptor commit and a reset, as the coalescer does.
* The return queue room at B3 counts the read in flight in B4.

What they leave out.

* Only one set per bank, two ways and three tags, so pLRU is exact LRU over two ways (the pipeline model) or left free (the message model).
* In the pipeline model bank 1 gets null entries only, so misses, fills and merges run in one bank while the other shows the hold and pop interplay. Entries carry no request stamp, so order is seen through the pass flags and the lock counts only.
* S0 to S3, the rate and address stage, the release buffer's due times and the latency rule. The bench checks latency.
* Back-pressure from ``tex_stall``: in the pipeline model the release buffer always has room.
* The 8-cycle minimum L2 latency. Fills may come in the cycle after the request, which is a superset.
* The port and pair registers on the fill path. In both models a beat reaches its bank at any time after its request, so the two register cycles are within what the models allow. A beat held in a register belongs to a line that still waits for its fill, so neither an action nor a short core reset finds the unit idle while a beat is on its way.
* Credits and the arbiter's weights in the pipeline model. The message model checks credits.
* In the pipeline model coalescing is taken whenever the tags allow. The rate condition only removes merges, and a lookup of an equal tag is the B2 loop case that the model still reaches through other tags.
* The AHB-Lite wrapper and the clock crossing. The fabric reset appears only as the cancel of a pending action.
