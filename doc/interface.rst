Mukdahan-TFU interface
======================

Mukdahan-TFU fetches texels for one shader core.
Each accepted request is one half-quad: two bilinear samples, each with a 2x2 texel footprint.
On hits it returns one 256-bit beat per cycle, in request order, a fixed number of cycles after acceptance.
This page gives what is seen at the ports and registers of both levels, ``tfu_top`` and ``tfu_bank``.
It is the reference for the testbenches and the Python model.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Core clock, 937 ps (1.067 GHz). Rising edge. Any period from 937 ps to 10 ns.
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous to both clocks.
   * - ``hclk``
     - in
     - 1
     - Fabric clock, 2.5 ns (400 MHz), asynchronous to ``core_clk``. Any period from 2.5 ns to 10 ns, in any ratio to ``core_clk``.
   * - ``hresetn``
     - in
     - 1
     - Fabric reset, active low. Asserted at any time, released synchronously to ``hclk`` (ARM AMBA 3 AHB-Lite Protocol Specification, section 7.1.2).
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. 0 in mode ``func``, 1 in mode ``shift``.
   * - ``test_mode``
     - in
     - 1
     - Test mode. 0 in ``func``, 1 in ``shift``.
   * - ``scan_in[4:0]``
     - in
     - 5
     - Scan chain inputs. Chains 0 to 3 are on ``core_clk``, chain 4 on ``hclk``.
   * - ``scan_out[4:0]``
     - out
     - 5
     - Scan chain outputs.

Each reset is synchronised into both clock domains by two flops.
Logic uses the synchronised copies as synchronous resets, except the AHB-Lite slave, which takes ``hresetn`` from the port.
A reset takes effect in a domain two to three cycles of that domain's clock after the port falls.
It is released in a domain two to three cycles after the port rises.

Minimum reset lengths:

* ``core_rst_n`` low for at least 4 ``hclk`` cycles and 4 ``core_clk`` cycles (10 ns at the nominal clocks).
* ``hresetn`` low for at least 4 ``hclk`` cycles and 4 ``core_clk`` cycles (10 ns).
* ``core_rst_n`` may be short only while the unit is idle: ``req_valid`` held low, STATUS idle read as 1, no L2 request outstanding and every L2 credit returned.
  Otherwise it is held low for at least 512 ``core_clk`` cycles.
  The L2 must answer every request it has taken, including one sent in the first three cycles of the reset, and return every credit within that time.
* At power-up the unit counts as not idle, because its random state can drive ``l2_req_valid`` before the reset acts.
  ``core_rst_n`` is held low for at least 512 ``core_clk`` cycles with the L2 answering, unless the L2 takes no request until the unit's reset has acted.

A core reset clears every core-domain register of the pipeline, the banks, the fill arbiter and the configuration registers.
It empties both wrapper FIFOs.
While the core side is in reset, ``req_ready`` is low and ``l2_fill_valid`` and ``l2_req_credit`` are ignored.
The AHB-Lite slave answers a transfer with a two-cycle ERROR response when its address phase is sampled while the core reset holds in ``hclk``: from two to three ``hclk`` edges after ``core_rst_n`` falls until two to three ``hclk`` edges after it rises.
A transfer sampled later is taken.

A fabric reset clears the AHB-Lite slave and empties both wrapper FIFOs.
Its core-domain copy cancels a configuration action that has not yet acted, and no response is sent for it.
It does not disturb the texel pipeline.
While ``hresetn`` is low, ``hreadyout`` is high and transfers are ignored.
A transfer whose address phase is sampled at the first ``hclk`` edge after ``hresetn`` rises, or later, is taken.
The slave holds ``hreadyout`` low until the wrapper FIFOs are out of reset and then completes the transfer.

Sample requests (west edge, ``core_clk``)
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``req_valid``
     - in
     - 1
     - A request is offered.
   * - ``req_ready``
     - out
     - 1
     - The unit takes the request in this cycle if ``req_valid`` is high. Registered.
   * - ``req_slot``
     - in
     - 6
     - Descriptor slot, 0 to 63.
   * - ``req_x``
     - in
     - 9
     - Pixel x of the half-quad in the 512 x 512 bin.
   * - ``req_y``
     - in
     - 9
     - Pixel y of the half-quad.
   * - ``req_u0``, ``req_v0``
     - in
     - 24 each
     - Sample 0 texture coordinates, signed two's complement, 4 integer and 20 fraction bits. 1.0 spans the texture.
   * - ``req_u1``, ``req_v1``
     - in
     - 24 each
     - Sample 1 texture coordinates.
   * - ``req_mask``
     - in
     - 2
     - Sample mask. Bit s enables sample s.
   * - ``req_lod``
     - in
     - 8
     - Level of detail, unsigned, 4 integer and 4 fraction bits.

Acceptance is a cycle in which ``req_valid`` and ``req_ready`` are both high.
``req_valid`` may fall without a transfer.
``req_ready`` does not depend on ``req_valid``.

``req_ready`` is low in a cycle if any of these holds:

* The core side is in reset, or was released from reset less than 4 cycles ago.
* ``tex_stall`` was high three cycles earlier.
* The front end is stalled or will be stalled in this cycle (a split, or any bank's ``breq_hold``).
* A request flagged for a possible split was in S1 or S2 in the previous cycle (see Splits). The flag is formed in S1, so a registered ``req_ready`` can act on it one cycle later. At most two accepted requests then slip behind a split.
* A configuration action is pending.
* A beat is late and 16 or more bank entries are in flight.
* The release path is behind schedule (see Texels).
* 31 bank entries are in flight.

Texels (east edge, ``core_clk``)
--------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``tex_valid``
     - out
     - 1
     - A beat is presented. Registered.
   * - ``tex_data``
     - out
     - 256
     - Sample s, texel k at bits ``32*(4*s+k) +: 32``. k = 0 (x0, y0), 1 (x1, y0), 2 (x0, y1), 3 (x1, y1). Zero for a masked sample. Registered.
   * - ``tex_mask``
     - out
     - 2
     - The request's ``req_mask``. Registered.
   * - ``tex_stall``
     - in
     - 1
     - The filter cannot take a beat in this cycle. The outputs hold their values while it is high.

A beat is taken in a cycle with ``tex_valid`` high and ``tex_stall`` low.
Beats leave in acceptance order, one per request, including requests whose mask is 0.

Latency.
Let a request be accepted in cycle A and its beat taken in cycle E.
Let S be the number of cycles in A - 2 to E - 1 (inclusive) in which ``tex_stall`` was high.
A hit is on time when E - A - S = 16.
Every request that is not late is on time, so every hit shows the same latency, 16 cycles counted this way.
With ``tex_stall`` held low, E - A = 16.

A request's due cycle is the cycle in which its beat must enter the east output register to be on time.
A request is late when its beat is not complete in its due cycle, because of a miss in it or in a request ahead of it.
A beat held at the port by ``tex_stall`` is not late, because each stalled cycle counts in S.
A late beat leaves as soon as it is complete and every earlier beat has left.
While any beat is late, ``req_ready`` is low whenever 16 or more bank entries are in flight.
A bank entry is one pass of a request, so a request holds one entry, or two when it splits.
An entry is in flight from the request's acceptance until its beat is taken.
A backlog of split requests drains at one request every two cycles, which is why entries are counted and not requests.
The release path is behind schedule while the oldest beat not yet complete is due in fewer than 3 cycles, or is late.
Stalled cycles do not count toward this, since the due cycle moves with each one.
A beat on schedule is complete 3 cycles before its due cycle.
``req_ready`` is low two cycles after each cycle in which the release path is behind schedule, so that a request accepted after a backlog is on time.

L2 port (north edge, ``core_clk``)
----------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``l2_req_valid``
     - out
     - 1
     - A line request. One cycle per request. Registered.
   * - ``l2_req_addr``
     - out
     - 34
     - Line address (64-byte lines). Registered.
   * - ``l2_req_id``
     - out
     - 8
     - ``{bank[1:0], line[5:0]}``, line = ``{set[3:0], way[1:0]}``. Registered.
   * - ``l2_req_credit``
     - in
     - 1
     - Returns one credit. One credit per cycle at most.
   * - ``l2_fill_valid``
     - in
     - 1
     - A fill beat. Never refused.
   * - ``l2_fill_id``
     - in
     - 8
     - The request's ``l2_req_id``.
   * - ``l2_fill_beat``
     - in
     - 1
     - 0: texels 0 to 7 of the block. 1: texels 8 to 15.
   * - ``l2_fill_data``
     - in
     - 256
     - Texel i of the beat at bits ``32*i +: 32``.

A request uses one credit.
The credit count is set by the register CREDITS (reset value 8).
The L2 answers each request with exactly two beats, in either order, beats of different lines in any order.
The first beat of a line comes at least 8 cycles after its request.
A credit may return before or after the line's beats.

A 4x4 texel block is one 64-byte line.
Texel t of a block (t = 4*(y mod 4) + (x mod 4)) is in beat t / 8 at position t mod 8.

AHB-Lite slave (south edge, ``hclk``)
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``hsel``
     - in
     - 1
     - Slave select.
   * - ``haddr``
     - in
     - 12
     - Byte address in the 4 KiB window.
   * - ``htrans``
     - in
     - 2
     - IDLE, BUSY, NONSEQ, SEQ. NONSEQ and SEQ start a transfer.
   * - ``hwrite``
     - in
     - 1
     - 1 for a write.
   * - ``hsize``
     - in
     - 3
     - Transfer size. Only 2 (32-bit) is supported.
   * - ``hwdata``
     - in
     - 32
     - Write data, in the data phase.
   * - ``hready``
     - in
     - 1
     - The previous transfer on the bus has ended.
   * - ``hreadyout``
     - out
     - 1
     - Low while this slave's transfer is in flight.
   * - ``hresp``
     - out
     - 1
     - 1 for ERROR.
   * - ``hrdata``
     - out
     - 32
     - Read data.

Every transfer crosses to the core domain through the FIFO-based asynchronous wrapper of "A Novel Globally Asynchronous, Locally Dynamic System Bus Architecture Based on Multitasking Bus" (section II.2.c).
A command FIFO carries address, write data and direction to the core.
A response FIFO carries read data and the error flag back.
Both FIFOs have four entries, Gray-coded pointers and two-flop synchronisers.
``hreadyout`` is low from the first data-phase cycle until the response is taken.
A transfer with ``hsize`` other than 2 gets a two-cycle ERROR response and does not cross.
A transfer whose address phase is sampled while the core reset holds in ``hclk`` gets a two-cycle ERROR response and does not cross.
A transfer that is waiting when the core reset reaches ``hclk`` ends with a two-cycle ERROR response; its command may or may not have acted.
After either reset, the two sides of each FIFO agree through a handshake that both pointers are valid before either side uses the other's pointer, and the slave waits (``hreadyout`` low) until then.
No transfer ends OKAY without its response from the core side.
An address outside the register map reads 0 and ignores writes, with an OKAY response.

Registers
---------

Offsets are byte offsets in the window. Every register is 32 bits.
Bits outside a register's fields read 0 and are ignored on write (for example CREDITS [31:4], WEIGHTS [31:16], RATE_ADDR [31:8] and DESC_COMMIT [31:6]).
Reset values hold after a core reset.
A write to a register marked "action" starts a configuration action (below); its response is sent when the action has acted.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0x1
     - [0] coalescing enable. [1] reserved, reads 0 (revision B: 1x2 and 2x1 coalescing enable).
   * - 0x004
     - STATUS
     - RO
     - 0x1
     - [0] idle: nothing in flight and no action pending. An L2 credit still owed does not count, so idle can read 1 with a credit out. [1] action pending. It always reads 0 at the port, because the action's own write holds the bus until the action has acted.
   * - 0x008
     - CREDITS
     - RW, action
     - 0x8
     - [3:0] L2 credit count, 1 to 15. A write of 0 loads 1.
   * - 0x00C
     - WEIGHTS
     - RW, action
     - 0x1111
     - [4b+3:4b] fill weight of bank b, 1 to 15. A field written 0 loads 1.
   * - 0x010
     - RATE_ADDR
     - RW
     - 0x0
     - [7:0] word index of the next rate-image write.
   * - 0x014
     - RATE_DATA
     - WO, action
     - n/a
     - Writes the 32-bit word at RATE_ADDR of the rate image, then RATE_ADDR increments. Reads 0.
   * - 0x020 to 0x03C
     - DESC_STAGE0 to 7
     - RW
     - 0x0
     - Descriptor staging, word w holds descriptor bits [32w+31:32w].
   * - 0x040
     - DESC_COMMIT
     - WO, action
     - n/a
     - [5:0] slot. Writes the staged descriptor to that slot and invalidates the slot's lines in every bank. Reads 0.
   * - 0x044
     - INVALIDATE
     - WO, action
     - n/a
     - Any write invalidates every line in every bank. Reads 0.
   * - 0x080 + 16b
     - HITS_b
     - RO
     - 0
     - Lookups in bank b that found their tag. Merged entries are not counted. b = 0 to 3.
   * - 0x084 + 16b
     - MISSES_b
     - RO
     - 0
     - Lookups in bank b that allocated a line.
   * - 0x088 + 16b
     - MERGES_b
     - RO
     - 0
     - Entries in bank b sent as merged by the coalescer.
   * - 0x0C0
     - REQUESTS
     - RO
     - 0
     - Accepted requests.
   * - 0x0C4
     - SPLITS
     - RO
     - 0
     - Requests split into two passes.
   * - 0x0C8
     - L2_REQUESTS
     - RO
     - 0
     - Requests sent on ``l2_req_*``.
   * - 0x0CC
     - BEATS
     - RO
     - 0
     - Beats taken at the east edge.
   * - 0x0FC
     - COUNTER_CLEAR
     - WO
     - n/a
     - Any write clears every counter. Reads 0.

Counters are 32 bits, count in the core domain and wrap.
The rate image and descriptor cache are not cleared by reset.
Software must commit each descriptor and write the rate image before use.

Configuration actions.
A write to CREDITS, WEIGHTS, RATE_DATA, DESC_COMMIT or INVALIDATE is pending from the cycle the core side takes it.
While one is pending, ``req_ready`` is low.
It acts once S0 to S4, the release buffer, every B1 skid, reference FIFO, miss queue and return queue are empty, no fill is outstanding, and every L2 credit has returned.
Then its response is sent and ``req_ready`` may rise.
A descriptor commit and an invalidate clear the coalescer's previous tags.
The AHB-Lite wait lasts until the drain ends.
Every miss in flight needs a credit, so M misses take about ceil(M / CREDITS) L2 round trips to drain.
While ``tex_stall`` holds the beats the drain cannot end, so the wait has no bound.

Descriptor
----------

A descriptor is 256 bits, written through DESC_STAGE0 to 7 and DESC_COMMIT.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [33:0]
     - base
     - Line address of block (0, 0) of mip 0.
   * - [37:34]
     - log2_width
     - log2 of the mip-0 width in texels, 0 to 12.
   * - [41:38]
     - log2_height
     - log2 of the mip-0 height in texels, 0 to 12.
   * - [45:42]
     - last_mip
     - The coarsest mip present, 0 to 12.
   * - [46]
     - clamp_u
     - 0: wrap in x. 1: clamp to the edge in x.
   * - [47]
     - clamp_v
     - 0: wrap in y. 1: clamp in y.
   * - [51:48]
     - reserved
     - Written 0.
   * - [17m+51 : 17m+35]
     - mip_offset[m]
     - For m = 1 to 12: offset of mip m from base, in units of 16 lines (1 KiB). Mip 0 has offset 0.

Address stage
-------------

The stage works on integers as below. The Python model computes the same.

Rate.
The tile of the request is ``(req_x[8:4], req_y[8:4])``.
Its 8-bit rate code is byte ``tile_x[1:0]`` of word ``{tile_y, tile_x[4:2]}`` of the rate image (byte b at bits ``8b+7:8b``).
Code bits [1:0] give hx, the log2 of the horizontal coarse factor; bits [3:2] give hy, the vertical one; bits [7:4] are a signed fine bias in quarter levels.
A field value of 3 is read as 2.
The rates in use are 1x1, 1x2, 2x1, 2x2, 2x4, 4x2 and 4x4 (horizontal x vertical).

LOD and mip.
``lod16 = req_lod + 16*max(hx, hy) + 4*bias`` (sixteenths of a level, signed).
``mip = clamp((lod16 + 8) >> 4, 0, last_mip)`` with an arithmetic shift, so the nearest mip is taken.

Texel coordinates at the mip.
``lw = max(log2_width - mip, 0)``, ``lh = max(log2_height - mip, 0)``, ``W = 2^lw``, ``H = 2^lh``.
``x0 = ((u << lw) - 2^19) >>> 20`` (arithmetic shift, u as a signed integer of 24 bits), ``x1 = x0 + 1``, and the same for y with v and lh.
Wrap: each coordinate is taken modulo W (or H). Clamp: each is limited to 0 to W - 1 (or H - 1).

Blocks and banks.
A texel (x, y) is in block ``(bx, by) = (x >> 2, y >> 2)``.
Block (bx, by) is held by bank ``2*by[0] + bx[0]``.
The tag of a block is ``{slot[5:0], mip[3:0], bx[9:1], by[9:1]}`` (28 bits).
Its set is ``{by[2:1], bx[2:1]} ^ {slot[1:0], mip[1:0]}``.
Its line address is ``base + 16*mip_offset[mip] + (by << max(lw - 2, 0)) + bx``, 34 bits, wrapping.

Splits.
The footprint of a request is the 2x2 texels of each enabled sample.
If some bank would need two different blocks for it, the request is split into two passes: sample 0 alone, then sample 1 alone.
Otherwise it is one pass.
A request with a mask of 0 is one pass that touches no bank.
The early split flag is raised in S1 when both samples are enabled and ``(|u0 - u1| << lw) >= 3 * 2^20`` or ``(|v0 - v1| << lh) >= 3 * 2^20``.
Because ``|x0(a) - x0(b)|`` is at most ``floor(|u0 - u1| * W) + 1``, and five adjacent columns span at most two blocks, a request without the flag never splits.
Wrap keeps this true, because a texture at least two blocks wide has an even number of blocks, so neighbours across the edge are in banks of opposite parity.

Coalescing.
Each bank's previous entry is the entry written just before, in that bank's reference FIFO.
A pass's lookup in bank b is sent as merged when coalescing is enabled (CTRL[0]), the rate has hx >= 1 and hy >= 1, bank b's previous entry was a lookup (not null), and its tag equals this one.
A null entry, a descriptor commit, an invalidate and a reset make the previous entry null.
In revision B, CTRL[1] extends the rule to the 1x2 and 2x1 rates (hx + hy = 1) when CTRL[0] is also set. The 1x4 and 4x1 rates never merge. CTRL[1] resets to 0 and reads back as written.

Bank partition ``tfu_bank``
---------------------------

Every pass sends one entry to every bank in the same cycle: a lookup where the pass touches the bank, else a null entry.
The four banks hold the same sequence of entries.

West edge, from the top.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the top's core reset synchroniser.
   * - ``breq_valid``
     - in
     - 1
     - An entry is transferred in this cycle.
   * - ``breq_lookup``
     - in
     - 1
     - 1: a lookup. 0: a null entry.
   * - ``breq_merge``
     - in
     - 1
     - With ``breq_lookup``: use the previous entry's line without a lookup.
   * - ``breq_tag``
     - in
     - 28
     - Tag.
   * - ``breq_set``
     - in
     - 4
     - Set.
   * - ``breq_addr``
     - in
     - 34
     - Line address, for a miss.
   * - ``breq_slot_en``
     - in
     - 8
     - Output slot 4s+k takes a texel of this bank's block.
   * - ``breq_slot_texel``
     - in
     - 32
     - For slot j, bits ``4j+3:4j``: texel index t in the block.
   * - ``breq_mask``
     - in
     - 2
     - The request's sample mask.
   * - ``breq_more``
     - in
     - 1
     - Another pass of the same request follows.
   * - ``breq_inval``
     - in
     - 1
     - With ``breq_valid``: an invalidate command, not an entry.
   * - ``breq_inval_all``
     - in
     - 1
     - Invalidate every line. Else only lines whose tag slot equals ``breq_tag[27:22]``.
   * - ``breq_hold``
     - out
     - 1
     - Registered. The bank has fewer than three free reference FIFO entries, or its lookup is held.
   * - ``bfill_valid``
     - in
     - 1
     - A fill beat for this bank.
   * - ``bfill_line``
     - in
     - 6
     - Line ``{set, way}``.
   * - ``bfill_beat``
     - in
     - 1
     - Beat number.
   * - ``bfill_data``
     - in
     - 256
     - Beat data.
   * - ``bmiss_valid``
     - out
     - 1
     - Registered. The miss queue is not empty.
   * - ``bmiss_addr``
     - out
     - 34
     - Registered. Line address of the head.
   * - ``bmiss_line``
     - out
     - 6
     - Registered. Line ``{set, way}`` of the head.
   * - ``bmiss_pop``
     - in
     - 1
     - Takes the head. The bank shows the next head in the following cycle.
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - As at the top.
   * - ``scan_in``
     - in
     - 4
     - Four scan chains.
   * - ``scan_out``
     - out
     - 4
     - Four scan chains.

East edge, to the top.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``bret_data``
     - out
     - 256
     - Registered. The entry taken by ``bret_pop`` in the previous cycle: this bank's texels in their slots, zero elsewhere.
   * - ``bret_mask``
     - out
     - 2
     - Registered. That entry's mask.
   * - ``bret_pass``
     - out
     - 1
     - Registered. That entry's ``breq_more``.
   * - ``bret_count``
     - out
     - 3
     - Registered. Entries in the return queue, 0 to 4.
   * - ``bret_pop``
     - in
     - 1
     - Take the head of the return queue. Only while ``bret_count`` less pops not yet counted is above 0.
   * - ``bevt_hit``, ``bevt_miss``, ``bevt_merge``
     - out
     - 1 each
     - Registered one-cycle pulses, one per lookup or merged entry.

Rules at the bank's ports:

* ``breq_valid`` is low in every cycle that follows a cycle in which ``breq_hold`` was high.
* An invalidate is sent only when every reference FIFO, miss queue and return queue is empty and no fill is outstanding.
* ``bmiss_pop`` is never high in two consecutive cycles.
* A fill beat writes its SRAM in the cycle after it arrives, ahead of any read. After both beats the line is filled.
* A reference FIFO head is read once its line is filled and the return queue has room. A null entry needs no line.
* ``bret_count`` and ``bret_pop`` are both registered, so a pop is seen in the count two cycles after the top decides it.
