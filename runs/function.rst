Function runs
=============

Bench, coverage and mutant runs of both levels, with what each decided.
Each line of tool output below is copied from the run named beside it.

Top bench, first run on the whole RTL
-------------------------------------

Run: ``signoff run signoff/tfu_top.toml --only lock,design,bench`` on commit 8240105 (before the fixes below).

::

    FAIL  bench        8 of 20 items passed, 19 s
        fail run/test=workload: BENCH FAIL cycle 3576: req_ready high with 17 requests in flight while request 343 is late
        fail run/test=splits: BENCH FAIL cycle 1512: request 110 (accepted in cycle 1496) is late at its due cycle with no L2 line outstanding for it or ahead of it

Six of ten runs failed, for three causes.

* The east's late flag dropped as soon as the late beat arrived, while it still waited to leave.
  The DR-1 rule then let ``req_ready`` rise with 17 requests in flight.
  Fix: the flag holds until the late beat is taken (workload, coalesce, config).
* The bench judged beats for two cycles after ``core_rst_n`` fell, though the reset may act from the second edge.
  Fix in the bench: lateness is not judged from the second edge with the port low (core_reset, resets).
* Three back-to-back splits behind a fill backlog: the middle one left one cycle late.
  The DR-1 rule counted requests, but a split drains as two bank entries, and a ``breq_hold`` after a fill stopped the front end for three cycles.
  Fix: the in-flight figure counts bank entries, and ``req_ready`` is low two cycles after the oldest incomplete beat comes within 3 cycles of its due cycle.
  The workload run then takes 19,559 cycles against 16,418, the price of the rule on mixed traffic with misses.

After the fixes (commit 39c07af):

::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        14 of 14 items passed, 16 s
    figures: bench_cycles=19559 bench_hit_latency_cycles=16 bench_hit_samples_per_cycle=2

Release buffer
--------------

The first release buffer held 18 beats (4,644 flops, about 9,000 cells of the top's 26,913 at its first synthesis).
Peak occupancy over the ten runs was 12 (workload) with 18 entries.
At REF_DEPTH 8, ``breq_hold`` rises with 5 entries in a reference FIFO, and a hold during a ``tex_stall`` would slip the front end after the stall ends.
A trace monitor counted 72 such cycles in the stall run at 8 entries, and none at 11 or 12.
The buffer is 12 beats. At 4 entries the stall and split runs fail, so the stall run does catch a buffer that is too small.
The top checker now judges ``breq_hold`` during a stall by its effect on ``req_ready`` (below, Bank hold during a stall).

Bank bench and mutants
----------------------

Run: ``signoff run signoff/tfu_bank.toml --only coverage,mutants`` at REF_DEPTH 8 (commit 3212c5c):

::

    PASS  coverage     3 of 3 items passed, 19 s
    FAIL  mutants      1 of 2 items passed, 76 s
        fail all: 83.333 % (at least 85), 25 of 30 caught

New runs ``slots`` and ``plru`` added invalidates by slot one bit apart, lone hits on every filled line, every ordered pair of ways in every set, full lock counts and merges behind held lookups.
Then:

::

    PASS  coverage     3 of 3 items passed, 84 s
    PASS  bench        11 of 11 items passed, 84 s
    PASS  mutants      2 of 2 items passed, 159 s

28 of 30 were caught, and 20 of 20 in control logic. Lines and branches are covered at 100%.
Two survivors changed no output under the port rules. This was argued from the RTL at the time; the second is now proved by a formal equivalence check (section Mutant survivors, run mutant_equiv1), and the first was removed with the lock counter's top bit.

* ``lock[line] - 1`` bit 3 stuck at 0: the ``breq_hold`` rule keeps at most REF_DEPTH - 1 = 7 entries between the west edge and the head read, so a lock never reached 8 and bit 3 never set.
  The lock counter was then cut to 3 bits (``LOCK_WIDTH = clog2(REF_DEPTH)``), since its top bit served nothing.
* ``!held`` stuck at 1 in the previous-line update: a held lookup stays in B2, so no merge reads the previous line while it is held, and the lookup reloads it when it goes through.

Top mutants
-----------

Run: ``signoff run signoff/tfu_top.toml --only lock,design,bench,coverage,mutants`` (commit 39c07af):

::

    PASS  coverage     3 of 3 items passed, 21 s
        fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)

The top's draw takes mutants in the bank RTL too, since the bank is simulated as RTL at the top.
Survivors are in the front's split thresholds and LOD sizes, the bank's lock and skid logic, and the reset synchroniser.

Bank hold during a stall
------------------------

The specification sizes the release buffer so that ``breq_hold`` stays low through a ``tex_stall`` in an on-time stream.
A bank may still raise it for its own reasons: a lookup held for a locked set, or a reference FIFO that fills behind a miss.
``breq_hold`` is not a port of the top, so the top checker judges it by its effect on ``req_ready``.
In an on-time hit stream with no split, no action and no reset, ``req_ready`` is low only in cycles where ``tex_stall`` was high three cycles earlier.
A low ``req_ready`` in any other such cycle means that a bank held the front end, and the run fails.

The checker judges a cycle when all of these hold:

* no L2 line has been outstanding for 64 unstalled cycles, and no beat in flight is late,
* no AHB-Lite transfer has been in progress for 8 core cycles,
* the core reset has been released for more than 24 cycles,
* no request that may split is in flight, nor left in the last 4 cycles.

A request may split only when both samples are enabled and ``|u0 - u1| << log2_width`` or ``|v0 - v1| << log2_height`` reaches 3 x 2^20.
The checker watches every write of DESC_STAGE1 and DESC_COMMIT on the AHB-Lite bus and keeps the largest sizes that each slot may hold, so a request judged unflagged is never flagged.
The stall run must judge at least 1,000 cycles within 24 cycles after a stall, or it fails.

We planted the fault that the earlier trace monitor found: a copy of the RTL with a release buffer of 8 beats instead of 12.
The bench was built with Verilator as ``signoff`` builds it (its ``bench/build.log.cmd``) on that copy, and run with ``+test=stall``:

::

    BENCH FAIL cycle 1957: req_ready low with tex_stall low three cycles earlier, in an on-time hit stream 3 cycles after a stall: a bank held the front end

The same copy with 11 beats passes, as the trace monitor found.
On the RTL as it stands, the stall run passes:

::

    acceptance judged for a bank hold in 1705 cycles, 1436 of them within 24 cycles after a stall
    BENCH PASS

Run: ``signoff run signoff/tfu_top.toml --only lock,design,bench,coverage,mutants`` on the working tree over commit 25f93f7, which also held a change of ``rtl/top/tfu_top.sv`` and a new ``rtl/top/tfu_fill_pair.sv`` (a fill register per bank pair) under way at the same time:

::

    PASS  bench        16 of 16 items passed, 26 s
    PASS  coverage     3 of 3 items passed, 33 s
    PASS  mutants      2 of 2 items passed, 446 s
            note: survivor 105 (control): rtl/top/tfu_front.sv:471: the value after 'if (!rst_n) begin' inverted, in the logic of u_front.count_ge16
    figures: bench_cycles=20060 bench_hit_latency_cycles=16 bench_hit_samples_per_cycle=2

Lines 99.5% (1,042 of 1,047), branches 99.3% (452 of 455), mutants 30 of 30, control mutants 19 of 20.

The other eleven runs pass as well. The check judges 0 to 1,803 cycles in each of them, and cycles after a stall only in ``workload`` (13), ``core_reset`` (256) and ``resets`` (153); misses, splits and actions leave the rest out.
That check leaves out the second half of the stall run (splits under stalls of up to 80 cycles), since every cycle there has a request in flight that may split.
The check below judges part of it.

Split half of the stall run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run name: ``function_top_stallsplit1``.

With split requests in flight, ``req_ready`` also falls for the early split flag in S1 and S2 and for a release path behind schedule.
Neither shows at the ports, and the bench may not read inside the design, so those cycles cannot be judged one by one.
A long ``tex_stall`` clears both causes, and the checker now judges the cycles that follow one.
It reads only ports, so it runs unchanged on the netlists of the gate-level runs.

The rule checked:

* After a ``tex_stall`` of at least 8 cycles, S0 to S4 hold no request from before it. The stall rule lets a request in at most two cycles after the stall begins, and that request leaves S4 within 5 cycles plus 3 cycles of split slip.
* The stall moves every due cycle in flight by its length, and the release buffer takes every beat while the stall lasts, so the release path is on schedule when it ends.
* ``req_ready`` must then be high in every cycle from the third after the stall until three cycles after the first request accepted after the stall that may split. Its S1 flag cannot act earlier.
* Cycles with ``tex_stall`` high three cycles earlier are left out, and so is a window in which a miss, a late beat, an AHB-Lite transfer or a reset appears.
* Only cycles with a request in flight that may split are counted, so that no cycle is judged by both checks.
* A low ``req_ready`` in the window fails the run. It means that a bank held the front end through the stall, or that the release path fell behind after it.
* The stall run must judge at least 30 such cycles, or it fails.

On the RTL as it stands, the stall run gives:

::

    acceptance judged for a bank hold in 1705 cycles, 1436 of them within 24 cycles after a stall
    acceptance judged for a bank hold in 48 cycles with split requests in flight, after 11 stalls of at least 8 cycles
    BENCH PASS

The workload run judges 19 such cycles after 3 stalls. No other run has a long stall with splits in flight.
The bench with the split check also passes the stall run on the synthesized netlist of the last gate-level run (repeated from its ``build.log.cmd``, from random starts 1 and 2), with the same counts.

A trace monitor bound into a scratch build read the bank and east state over the split half (cycles 3499 to 4583).
The release buffer held at most 10 beats, a return queue at most 2 entries and a reference FIFO at most 1 reserved place, against the 6 reserved places at which ``breq_hold`` rises.
A release buffer of 4 to 8 beats raises no ``breq_hold`` there either.
Each of those fails in the first half, where the existing check stops the run.
So no sizing fault shows in the split half, and the planted faults act on the pops of the release buffer instead.
Each is a one-line change to ``rtl/top/tfu_east.sv`` on a copy of the RTL.
The bench was built on that copy as ``signoff`` builds it, and run as ``bench +verilator+seed+1 +test=stall +period_ns=0.937``.

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Bench without the split check
     - Bench with the split check
   * - ``bret_pop <= &bank_ready && room && !east_stall_q;`` (no pop while ``tex_stall`` is high)
     - fails at cycle 2005, first half
     - fails at cycle 2005, first half, and in the split half when the run goes on past errors
   * - ``bret_pop <= &bank_ready && room && !(stalled_release && held_split);`` (no pop while a stalled output holds a split beat)
     - passes
     - fails at cycle 4012, split half

With the first fault, the run was repeated with ``+verilator+error+limit+1000`` so that it goes on past the first half.
The banks then raise ``breq_hold`` in the split half, and the new check gives 19 of the run's 59 failure lines, between cycles 3663 and 4534.
At cycle 3805 the trace shows a bank's ``breq_hold`` high until that cycle:

::

    BENCH FAIL cycle 3805: req_ready low 3 cycles after a 76-cycle tex_stall, with split requests in flight and none accepted since: a bank held the front end through the stall, or the release path fell behind after it

The second fault leaves traffic without splits alone, and only the new check sees it:

::

    BENCH FAIL cycle 4012: req_ready low 6 cycles after a 15-cycle tex_stall, with split requests in flight and none accepted since: a bank held the front end through the stall, or the release path fell behind after it

Its entries waited in the return queues and reference FIFOs (at most 4 reserved places), so no bank reached ``breq_hold``, and the release path fell behind once the stall ended.

Run: ``signoff run signoff/tfu_top.toml --only lock,design,bench,coverage,mutants`` on the working tree over commit e4e3409, with the split check:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 119 s
    PASS  coverage     3 of 3 items passed, 120 s
    PASS  mutants      2 of 2 items passed, 756 s
            note: survivor 105 (control): rtl/top/tfu_front.sv:471: the value after 'if (!rst_n) begin' inverted, in the logic of u_front.count_ge16
    figures: bench_cycles=20060 bench_hit_latency_cycles=16 bench_hit_samples_per_cycle=2
    SIGNOFF PARTIAL tfu_top-reva (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Lines 99.5% (1,043 of 1,048), branches 99.3% (454 of 457), mutants 30 of 30, control mutants 19 of 20.
The draw is the same 52 mutants as in the top's previous sign-off run, and every verdict is the same, survivor 105 included.
The uncovered lines and branches are the same as there.

What stays unjudged:

* Most of the split half. The check judges 48 of its 1,084 cycles, since 40% of its requests may split and the first of them after a stall ends the window. Elsewhere the split flags and the release path can lower ``req_ready``, and the ports do not show them.
* A ``breq_hold`` that rises and falls within one stall. It changes no port, and it costs nothing, since the due cycles move with the stall.
* A bank hold from too small a release buffer, in the split half. The run as generated never puts enough entries in flight there. A case with more entries in flight at the start of a stall would need a change to the case generator, which was not made.

Bank reset in mid-traffic
-------------------------

The bank bench has a new run, ``+test=reset_mid +seed=9``.
Eight rounds each reset the bank at a random cycle of random traffic (20 to 600 cycles in, with 6 to 7 entries in flight and 1 to 4 lines owed by the L2), then drain it, and reset it again while idle, from whatever lines, locks and pseudo-LRU bits the traffic left.

* A reset in mid-traffic holds ``rst_n`` low for 511 cycles. The top's port must stay low for at least 512 core cycles in mid-traffic, and the synchroniser may lose one edge.
* A reset of the idle bank holds ``rst_n`` low for 3 cycles, the shortest that the bank sees when the port is held for the minimum of 4 cycles, since the synchroniser takes two to three edges at each end.
* An entry is sent in the first cycle after ``rst_n`` rises, every time.
* The reference model, the L2 stand-in and the bench's own queues reset with the bank. Entries not yet sent are dropped, as the top's front end drops them, and lines owed by the L2 are dropped, as the top ignores fills during a core reset.

Both planted faults below are in copies of the RTL, and the other nine runs pass on each copy.

.. list-table::
   :header-rows: 1

   * - Planted fault
     - ``+test=reset_mid +seed=9``
   * - The lookup state resets only after 4 cycles of ``rst_n`` low
     - ``BENCH FAIL cycle 2990: bmiss_valid is 0, the reference gives 1``
   * - The skid drops an entry that arrives in the first cycle after reset
     - ``BENCH FAIL cycle 733: bmiss_valid is 0, the reference gives 1``
   * - None (the RTL as it stands)
     - ``resets: 8 in mid-traffic, 8 idle, 16 entries sent in the first cycle after reset`` and ``BENCH PASS``

Wrapper FIFO under two resets
-----------------------------

``make proof-fifo-reset`` runs ``tests/formal/tfu_async_fifo_reset.sby`` on abc pdr, with the two clocks as multiclock signals.
One formal step is half a core cycle.
Each hclk half period was meant to take 2 or 3 steps, chosen afresh, but the condition in ``tfu_async_fifo_reset.sv`` toggles hclk at the second step every time.
In this check hclk therefore runs at exactly 2 core cycles, locked in phase to ``core_clk``.
Both reset ports fall at any step and stay low for at least 4 rising edges of each clock.
They are synchronised into both domains as at the top, and each side of the FIFO takes the AND of the two in its own clock.
The RTL synchronisers are replaced by models whose first stage may settle one edge late, once.
One word is in flight at a time, as the slave's protocol allows, and nothing is pushed or popped by logic in reset.

The properties, judged once the first core reset has held for three edges of each clock:

* While a side runs (its reset high and not following), the other side's pointer that it sees through its synchroniser moves forward by at most four Gray steps between its edges, and never back.
* Every pop takes a slot written and not yet read, so no word is read twice and no unwritten word is read.
* With no reset since the last pop, a pop takes the next slot, and a push never overwrites a word written since the last reset and not yet read.

The check does not pass. It is not in ``make test``, and it is listed open.

.. list-table::
   :header-rows: 1

   * - Task
     - Result (abc pdr)
   * - ``cmd`` (write on hclk, first reset of the minimum length)
     - FAIL, ``write_side_gray_step`` at step 26
   * - ``resp`` (write on core_clk, first reset of the minimum length)
     - FAIL, ``read_side_gray_step`` at step 26
   * - ``cmd_long`` (first reset held 7 hclk edges)
     - FAIL, ``write_side_gray_step`` at step 70
   * - ``resp_long`` (first reset held 7 hclk edges)
     - FAIL, ``read_side_gray_step`` at step 78

Two cases show in the traces.

* From power-up, the side on hclk clears its pointer and leaves reset before the core side's copy of the cleared pointer has come back through its synchroniser. It then runs against the core side's power-up pointer, raises ``rd_valid`` for a word never written, and sees the pointer go back when the copy arrives.
* In mid-traffic (``resp_long``), a fabric reset reaches the core side first. The core side, which follows, copies the read pointer while a response is still unread, so its write pointer goes back by one. The fabric side is not yet in reset and sees the step back.

The follow window of three cycles covers the slower side's clear arriving late, as its comment says, but not the slower side watching the faster side's copy.
No planted fault was run, since the check fails on the RTL itself.

AHB-Lite port
~~~~~~~~~~~~~

Run fifo_port1 checks what the two cases do at the AHB-Lite port.
``make proof-fifo-port`` runs ``tests/test_formal_fifo_port.py`` on ``tests/formal/tfu_fifo_port_check.sby``.
The unit under check is ``tfu_ahb_slave``, both ``tfu_async_fifo`` instances, ``tfu_regs`` and the four reset synchronisers, wired as in ``tfu_top`` by ``tfu_fifo_port_probe.sv``.
The test compares every connection of these instances in the probe with ``tfu_top.sv``, so a change of those connections in the top fails it.
The clocks, reset ports and synchroniser models are those of the FIFO check, except that hclk takes 2 or 3 steps for each half period, as that check meant to.

We assume the following of the bus and the core side:

* The master drives IDLE while ``hresetn`` is low (ARM AMBA 3 AHB-Lite Protocol Specification, section 7.1.2). It starts no transfer in the first three hclk edges after ``hresetn`` rises, because the interface releases the fabric reset two to three hclk cycles after the port rises and ignores transfers until then.
* Otherwise the master is free: any address, direction, size and transfer type, back to back, and at any time relative to ``core_rst_n``.
* HREADY from other slaves is free outside this slave's data phases.
* The drain and event inputs of ``tfu_regs`` are free, so an action may wait any number of cycles.
* The read data of ``tfu_regs`` and the command word it takes are cut free (Yosys ``cutpoint``). Which transfer a word belongs to does not depend on its value, and any address and direction can come from the bus.

Any one transfer can be the watched one. A mark follows its command into the command FIFO, into ``tfu_regs``, and with the answer into the response FIFO, so the assertions below cover every transfer.
Read data is compared on bit 0, since every bit of the word passes through the same flops and the answer word is free.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Rule
   * - ``idle_zero_wait_okay``
     - IDLE and BUSY get a zero wait state OKAY (AHB-Lite, section 3.2).
   * - ``error_has_first_cycle``, ``error_has_last_cycle``
     - ERROR takes two cycles, HREADY low then high (AHB-Lite, section 5.1.3).
   * - ``okay_answered_by_core``
     - A transfer that ends OKAY was taken and answered by the core side (Mukdahan-TFU interface, section AHB-Lite slave).
   * - ``read_data_from_core``
     - A read that ends OKAY returns the word that the core side wrote for it.
   * - ``core_reset_error``
     - A transfer that starts once the core reset has reached hclk ends with ERROR (interface, section Clocks, resets and modes).
   * - ``fabric_reset_ready``
     - ``hreadyout`` is high with OKAY while the fabric reset holds the slave.

Each set-up lets one reset come back after the first release.
``strict`` adds the interface's own timing: hclk between 2.5 and 3 core cycles, and each reset seen low at four edges of each clock.
The FIFO check's rule counts an edge in the step at which the port falls, so a pulse there can be seen low at three edges, about 2.5 hclk cycles.

.. list-table::
   :header-rows: 1

   * - Task
     - Resets after the first
     - Engine
     - Result
     - Time
   * - ``powerup_trace``
     - none
     - abc bmc3, 120 steps
     - no counterexample
     - 48 min 31 s
   * - ``powerup``
     - none
     - abc pdr
     - undecided: five assertions proved, ``okay_answered_by_core`` and ``read_data_from_core`` still open after 144 frames
     - stopped at the 60 min limit
   * - ``fabric_strict_trace``
     - ``hresetn``, strict
     - abc bmc3, 120 steps
     - no counterexample
     - 9 min 46 s
   * - ``fabric_strict``
     - ``hresetn``, strict
     - abc pdr
     - undecided: five assertions proved, ``okay_answered_by_core`` and ``read_data_from_core`` still open at frame 63
     - stopped at the 60 min limit
   * - ``core_strict_trace``
     - ``core_rst_n``, strict
     - abc bmc3, 120 steps
     - FAIL, ``okay_answered_by_core`` at step 93
     - 38 s
   * - ``core_ideal_trace``
     - ``core_rst_n``, strict, every synchroniser resolving at the first edge
     - abc bmc3, 120 steps
     - no counterexample
     - 6 min 9 s
   * - ``fabric_trace``
     - ``hresetn``, the FIFO check's reset rule
     - abc bmc3, 120 steps
     - FAIL, ``okay_answered_by_core`` at step 79
     - 1 min 36 s

Each proof runs after the bounded run of the same set-up, on one thread, with the machine loaded to about 12 to 28 by layout runs.
In both proofs the pdr log reports the protocol and reset assertions proved (``idle_zero_wait_okay``, both ERROR assertions, ``core_reset_error`` and ``fabric_reset_ready``). sby still reports each task as undecided, and the test fails.
The test run took 1 h 49 min for ``powerup`` and 1 h 11 min for the other tests, in two processes. ``test_port_proven`` failed for each of the three set-ups, and the wiring test and both bad inputs passed.

Core reset in mid-traffic
^^^^^^^^^^^^^^^^^^^^^^^^^

This is a design finding. A read can end OKAY with a word that the core side never wrote for it.
The trace of ``core_strict_trace`` (one step is half a core cycle):

* Step 72. The slave takes the response to read R1 from the response FIFO. ``core_rst_n`` falls in the same step.
* Step 73. The first stage of the core side's copy of the response read pointer settles one edge late.
* Step 75. The core reset takes effect on ``core_clk``. The response FIFO's write side starts to follow and copies the read pointer that it sees, which is still the old one. At step 77 its write pointer steps back from 1 to 0, and at step 79 it is 1 again.
* Step 78. R1 ends OKAY with its own word, and the slave takes the next read, R2, at the same edge. The hclk copy of ``core_rst_n`` settles one edge late, so the slave still sees the core side out of reset.
* Step 83. The slave writes R2's command and waits. Its read side now sees the write pointer behind its read pointer and raises ``rd_valid`` for slot 1, which holds no answer to R2.
* Step 88. The slave takes that word and raises ``hreadyout`` with OKAY. The core reset reaches hclk at the same edge.
* Step 93. R2 ends OKAY with that word, while ``core_rst_n`` is still low.

The core side follows from the first core cycle of its reset, while the slave hears of the same reset two to three hclk cycles later.
A copy taken while a read-pointer step is still in its synchroniser puts the write pointer one behind the read pointer, and the hclk side reads that as a word.
This is the second case of the FIFO check with the core reset in place of the fabric reset.
The wrong OKAY comes before ``core_rst_n`` rises, so the reset's length does not matter, and a reset of 512 core cycles shows it as well.
The same path ends a write OKAY that the core side never took.
The trace needs two synchroniser first stages to settle one edge late, which the interface allows (a reset takes effect two to three cycles after the port falls).
With every synchroniser settling at the first edge, ``core_ideal_trace`` finds no counterexample in 120 steps.
No bench run has two transfers back to back across the start of a core reset. The bench's reset runs cut one write with the reset and start the next transfer after the reset ends.
The RTL is not changed here. ``test_port_proven[core_strict]`` fails and stays in as a listed miss.

Fabric reset and power-up
^^^^^^^^^^^^^^^^^^^^^^^^^

With ``hresetn`` the slave takes its reset from the same hclk copy as the FIFO's hclk side, and the master is in reset as well, so a step back seen there should meet a slave in reset. No run proves this.
``fabric_strict_trace`` finds no counterexample in 120 steps, and its proof stopped undecided at the 60 min limit.
From power-up, ``powerup_trace`` finds no counterexample in 120 steps, and its proof stopped undecided at the same limit.
The first case of the FIFO check therefore did not reach the port in any bounded run, but neither set-up is proven, and both proof tests fail.

Under the FIFO check's reset rule, ``fabric_trace`` fails at step 79.
There ``hresetn`` is seen low at three hclk edges only (13 steps, about 2.4 hclk cycles).
The core side's follow window ends before the hclk side's cleared pointer arrives, so the core side takes two stale commands from the command FIFO and answers them.
The next read then ends OKAY with one of those answers.
The pulse is shorter than the interface's minimum, so this is not counted against the RTL. It shows that the FIFO check's reset rule is looser than the interface.

Bad inputs
^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Test
     - Input
     - Result
     - Time
   * - ``test_mutant_slave_fails``
     - a copy of ``tfu_ahb_slave`` written at check time, in which PUSH goes to ERROR_LAST, so a transfer ends OKAY one cycle after its command is written
     - FAIL as required, ``okay_answered_by_core`` at step 42
     - 2 s
   * - ``test_early_master_fails``
     - the master's wait after ``hresetn`` rises removed
     - FAIL as required, ``core_reset_error`` at step 22
     - 1 s
   * - ``test_probe_matches_top``, run by hand
     - a probe with the slave's ``core_rst_n`` on ``core_rst_core_n``
     - FAIL as required, ``u_ahb_slave``
     - below 1 s

In the ``early`` trace the master starts a read in the first cycle after ``hresetn`` rises while ``core_rst_n`` is still low.
The slave is still in reset and ends the read OKAY without crossing.
This is what the interface says (transfers are ignored while the fabric side is in reset), but AHB-Lite has no such window after HRESETn rises.
It is listed as a weakness of the interface.

What fifo_port1 leaves out:

* ``powerup`` and ``fabric_strict`` are not proven (above).
* A transfer that never ends is not checked. The assertions are safety properties only.
* Register contents are not checked, since the read data of ``tfu_regs`` is free. Stale or repeated commands taken by the core side are seen in traces, not asserted.
* Read data is compared on bit 0 only, by the argument above.
* The hclk model spans 2 to 3 core cycles per hclk cycle (2.5 to 3 with ``strict``), not the fixed ratio of 2.67.
* ``make test`` does not run the target, since it takes about three hours on one thread and fails today.

Reset handshake of the wrapper FIFOs
------------------------------------

The mend of the two findings above and of the slave's late reset (commit 7aee08c, described in the specification, section Resets):

* ``tfu_ahb_slave`` takes ``hresetn`` from the port, which AHB-Lite releases synchronously to hclk. Before, it took the two-flop synchronised copy, so an address phase sampled in the two to three hclk edges after the release met a slave in reset and ended OKAY.
* ``tfu_async_fifo`` no longer has a following side. The read side drains from its reset on: it gives no word and copies the write pointer. The write side stops while it is in reset and while it sees the drain. The read side ends the drain once it is out of reset, has seen the write side in reset since its own reset began, and sees it out of reset and stopped. Neither pointer is ever cleared. The flags ride in the pointers' synchronisers.
* ``tfu_regs`` takes a command only while the response FIFO runs.

Forms tried on the FIFO check first
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of these failed ``make proof-fifo-reset`` in under a minute on abc pdr, and was dropped.

.. list-table::
   :header-rows: 1

   * - Form
     - Result
     - Cause in the trace
   * - Drain; the write side clears its pointer once it sees the drain and raises a cleared flag; the drain ends on that flag
     - ``cmd``: FAIL, ``read_side_gray_step`` at step 25
     - The cleared flag's power-up value was 1, so the read side ended its drain before the write side had cleared.
   * - The same, and the drain ends only once the write pointer reads 0
     - ``cmd``: FAIL, ``write_side_gray_step`` at step 54
     - Between two resets the write side ran for three cycles, wrote a word and cleared again; the read side ended its drain on the flag of the earlier reset, with the old pointer at 0.
   * - Both sides clear their pointers once the other side echoes their not-ready flag; each runs once both are ready
     - ``resp``: FAIL, ``read_side_gray_step`` at step 50
     - The echo answered the write side's earlier not-ready period; the write side cleared on it while the read side started to run on the write side's short ready period.
   * - Drain with copy; the write side clears its pointer in its reset while it sees the drain
     - ``cmd``: FAIL, ``pop_takes_unread_word`` at step 41
     - The write side cleared in a second reset after the read side had seen it out of reset and ended its drain.

A clear is a jump of several Gray bits, and a flag raised with it is read at the far side only after a delay, so every form that clears a pointer left a window. The kept form never clears one.

Proofs on the kept form (run fifo_reset2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/formal/tfu_async_fifo_reset.sby`` on abc pdr, RTL of commit 7aee08c, one thread per task with the machine loaded by a layout run. The check's ``WRITE_FOLLOWS`` parameter is now ``WRITE_FAST``: it still puts the command FIFO's write side on the slow clock and the response FIFO's on the fast one.

.. list-table::
   :header-rows: 1

   * - Task
     - Result
     - Time
   * - ``cmd``
     - PASS (a first run of the same task stopped undecided at its 60 min limit, at frame 75)
     - 57 min 27 s
   * - ``resp``
     - PASS
     - 14 min 0 s
   * - ``cmd_long``
     - PASS
     - 14 min 21 s
   * - ``resp_long``
     - PASS
     - 13 min 30 s

The test's limit is now 7,200 s per task (it was 300 s, set when each task ended in about 10 s).
With the four proofs, the FIFO check passes on the RTL for the first time.
The check's hclk still runs at exactly 2 core cycles, locked in phase (section above); with ``WRITE_FAST`` both orders of the two sides' speeds are covered.

The four-state reset check (``make xprop-top``) passes: no watched output is unknown in 200 cycles after the resets.
The FIFO pointers have no reset and stay unknown in four-state simulation; with the bus idle no watched output depends on them. The FIFO proof starts them at any value.

AHB-Lite port (run fifo_port2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/formal/tfu_fifo_port_check.sby`` on the same RTL. The master may now start a transfer in the first hclk cycle after ``hresetn`` rises (``MASTER_SETTLE`` 0), as AHB-Lite allows. ``CORE_SLOW`` swaps the clocks, so that core_clk spans 2.5 to 3 hclk cycles (``*_slow_strict`` tasks).

.. list-table::
   :header-rows: 1

   * - Task
     - Engine
     - Result
     - Time
   * - ``core_strict_trace``
     - abc bmc3, 120 steps
     - no counterexample (fifo_port1: FAIL at step 93)
     - 26 min
   * - ``fabric_strict_trace``
     - abc bmc3, 120 steps
     - no counterexample
     - 7 min
   * - ``core_slow_strict_trace``
     - abc bmc3, 120 steps
     - no counterexample
     - 8 min
   * - ``fabric_slow_strict_trace``
     - abc bmc3, 120 steps
     - no counterexample
     - 7 min
   * - ``powerup_trace``
     - abc bmc3, 120 steps
     - no counterexample in 87 steps; stopped at step 88 by its 50 min limit (fifo_port1 took 48 min 31 s for 120 steps on the old RTL)
     - 50 min
   * - ``core_strict``
     - abc pdr
     - undecided: five of seven assertions proved by frame 46 (``idle_zero_wait_okay``, both ERROR assertions, ``core_reset_error``, ``fabric_reset_ready``); ``okay_answered_by_core`` and ``read_data_from_core`` open at frame 43 when the 3 h limit stopped it
     - 3 h
   * - ``core_slow_strict``
     - abc pdr
     - undecided: three of seven assertions proved by frame 31, stopped by hand after 56 min to free the machine for the layout run
     - 56 min
   * - ``fabric_strict``
     - abc pdr
     - undecided: three assertions proved by frame 34, stopped by hand after 16 min for the same reason
     - 16 min
   * - ``late_reset`` (bad input: a slave whose reset is released two hclk edges after the port)
     - abc bmc3
     - FAIL as required, ``core_reset_error`` at step 22
     - 1 s
   * - ``mutant`` (bad input: PUSH goes to ERROR_LAST)
     - abc bmc3
     - FAIL as required, ``okay_answered_by_core`` at step 47
     - 2 s

``test_probe_matches_top`` passes on the new wiring. The ``early`` task is gone: with the slave on the port's reset the master's early start is legal, and ``late_reset`` puts the old slave reset in as the bad input.
The bounded runs of every set-up find no counterexample, where fifo_port1 found one in ``core_strict_trace`` at step 93.
No port proof is decided: ``test_port_proven`` still fails for every set-up, as in fifo_port1, and stays in as a listed miss.
The two assertions left open are the ones that follow a transfer's mark through both FIFOs and the registers.

Bench (run function_top_ahbresets1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top bench's ``+test=resets`` run now ends with three sets of AHB-Lite transfers around the resets (``model/make_cases.py``, ``ahb_reset_windows``): ``first_write``, ``reset_pair`` and ``reset_edges`` (commit a312794).
Each transfer is bounded to 64 hclk cycles per phase; ERROR is allowed only for an address phase in the first three hclk edges after ``core_rst_n`` rises, or for a transfer cut by a core reset; every OKAY read is compared with the register's value, and every OKAY write is read back.

.. list-table::
   :header-rows: 1

   * - RTL
     - Result (``signoff run signoff/tfu_top.toml --only bench``)
   * - commit fef7dd6 (before the mend), bench of a312794
     - FAIL, ``run/test=resets``: ``BENCH FAIL cycle 6903: first_write (core_clk 937 ps, hclk 2500 ps, hresetn rising 1250 ps after an hclk edge, k 1): ... write of 1 to CTRL sampled at edge 2 (6421.831 ns), ended at edge 3 (6424.331 ns): OKAY``
   * - commit 7aee08c
     - PASS, 16 of 16 runs

Run singly on the old RTL, ``first_write`` failed at all three rise phases, ``reset_edges`` failed 160 of 480 transfers (40 writes and reads lost at k = 1 after ``hresetn``, at every clock pair; 80 hangs at core_clk 10 ns against hclk 2.5 ns, at k = 2 to 6 after either reset; 40 at core_clk 5 ns), and ``reset_pair`` passed.
``reset_pair`` was seen failing on two slave mutants in scratch copies (the core reset ignored in WAIT, or answered OKAY): 376 failures each.
The bench has no metastability: each synchroniser releases after two edges, so the spread of two to three edges is covered by the formal checks only.

With the new bench and RTL (commit a312794), ``signoff run signoff/tfu_top.toml --only lock,design,bench,coverage,mutants`` passes: bench 16 of 16, coverage 3 of 3, mutants 2 of 2 (608 s); the one control survivor is ``u_front.count_ge16``'s reset value, as before.

Pointer clear in the reset handshake
------------------------------------

The kept form above never cleared a pointer, so after every reset both pointers of each FIFO stayed unknown in four-state simulation.
In four-state RTL simulation a write of CTRL 30 hclk cycles after the release never ended: the slave stayed in PUSH with ``hreadyout`` low while the command FIFO's full flag was unknown.
On the synthesised top netlist, ``req_ready`` and ``l2_req_valid`` were unknown from about 30 ns with the bus idle.
The four-state reset check (``make xprop-top``) passed, since it drove no transfer. It now drives transfers and runs on the netlists as well (``runs/checks.rst``, section Four-state reset, run xprop_transfer1).

The mend (commit 56e19f5, described in the specification, section Resets):

* The read side sends ``rd_in_reset`` with its pointer and drain flag.
* The write side clears its pointer while it sees ``rd_in_reset`` at two edges, and does not push then.
* The read side ends its drain only once it also sees the write pointer at 0 at two edges.

The write side sees every read-side reset, since each reset is held for at least 4 cycles of both clocks.
A clear that comes after the read side has seen the pointer at 0 finds it at 0, since the write side has stopped since its reset or the drain.

Forms tried (run fifo_bmc3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bounded copy of ``tests/formal/tfu_async_fifo_reset.sby`` (mode bmc, smtbmc with yices, depth 90), run by hand on each form.
Each failing form was dropped.

.. list-table::
   :header-rows: 1

   * - Form
     - Result
     - Cause in the trace
   * - Clear while the write side sees the read side in reset; the write side echoes that sight; the drain ends once the echo was seen since the read side's reset began and is gone
     - ``resp``: FAIL, ``read_side_gray_step`` at step 74
     - The echo's power-up value was seen during the read side's first reset; the write side saw that reset late and cleared after the drain had ended.
   * - The same, with the echo counted only from the read side's last edge in reset on
     - ``resp``: FAIL, ``pop_takes_unread_word`` at step 74
     - The tail of the previous reset's echo was seen at that edge; the new echo arrived after the drain had ended, and the read side popped a slot from before the clear.
   * - Clear while the write side sees the read side in reset; the drain ends once the write pointer reads 0 at two edges (kept)
     - all four tasks PASS at depth 90 and at depth 160
     - 

A bounded run is no proof: the proofs of the kept form are below.


Mutant survivors
----------------

``lock[line] - 1`` bit 2 stuck at 0 now fails the bank bench.
The bank bench has a new run, ``+test=lock_release +seed=10``.
For every one of the 64 lines, it fills the line's set with four tags, locks the line seven times behind a full return queue, lets three head reads go, and hits the line's neighbour and a way of the other half.
The line then has four locks, and the pseudo-LRU bits name it as the victim, so only its lock keeps the next new tag of the set off it.
The mutant leaves the line with no lock after the third read (7, 2, 1, 0 instead of 7, 6, 5, 4), and the new tag takes it.
Yosys's mutant hits the decrement of one line only, which is why the run takes every line in turn.
On a copy of the RTL with the decrement's bit 2 held at 0 for every line:

::

    BENCH FAIL cycle 161: bmiss_line is 0, the reference gives 3

The first version of the run took six random sets, with the locked line in way 0, and ``signoff`` still counted the mutant as a survivor, since its line was not among them.

Run: ``signoff run signoff/tfu_bank.toml --only lock,design,bench,coverage,mutants`` on the working tree over commit 25f93f7, with both new runs:

::

    PASS  bench        13 of 13 items passed, 44 s
    PASS  coverage     3 of 3 items passed, 48 s
    PASS  mutants      2 of 2 items passed, 116 s
            note: survivor 24 (all): rtl/bank/tfu_bank_lookup.sv:156: '!held' stuck at 1 in 'is_lookup && !held', in the logic of lookup.previous_line

.. list-table::
   :header-rows: 1

   * - Bank
     - Before (commit 3212c5c)
     - After
   * - Bench runs
     - 8 pass
     - 10 pass
   * - Lines / branches covered
     - 100% / 100%
     - 100% (373 of 373) / 100% (142 of 142)
   * - Mutants caught (bar 26)
     - 28 of 30
     - 29 of 30, 1 set aside by rule
   * - Control mutants caught (bar 14)
     - 20 of 20
     - 20 of 20

The other two survivors change no output under the port rules, and run mutant_equiv1 proves it with SymbiYosys:

* ``!held`` stuck at 1 in the previous-line update (bank). A held lookup stays in B2 and writes ``previous_line`` when it goes through, before any merge can read it.
* ``count_ge16`` reset to 1 (top). The register is loaded from ``limits_next`` at the first edge after reset, and until ``release_count`` reaches 3 ``req_ready`` stays low whatever it holds.

No bench run can catch either, so neither gets a new test.

Run mutant_equiv1: ``make proof-mutant-equiv`` on the working tree over commit c0a07ce, on one thread, with the machine loaded to about 20 by layout runs.
It runs ``tests/test_formal_mutant_equiv.py``.
For each mutant, ``tests/formal/mutant_equiv/make_mutant.py`` writes a copy of the RTL file at check time, with the one statement changed and the module renamed.
Each miter then runs three tasks:

* ``survivor``: the original against the survivor, on abc pdr, which proves every assertion in every cycle with no bound.
* ``reach``: a bounded run (abc bmc3, 12 cycles for the bank, 4 for the front end) with one more assertion, that the mutated register always equals the original's. It must fail, which shows that the mutant's own difference is reachable under the same assumptions.
* ``bad``: the same miter on another mutant of the same register, one that does change an output. It must fail.

::

    SBY  3:54:23 [/work/main/build/mutant_equiv/bank_survivor] summary: engine_0 (abc pdr) returned PASS
    SBY  3:54:23 [/work/main/build/mutant_equiv/bank_survivor] DONE (PASS, rc=0)
    SBY  3:57:55 [/work/main/build/mutant_equiv/bank_bad] summary:   failed assertion tfu_bank_lookup_equiv.same_fifo_line at tfu_bank_lookup_equiv.sv:192.5-192.69 step 3
    SBY  4:01:26 [/work/main/build/mutant_equiv/front_survivor] summary: engine_0 (abc pdr) returned PASS
    SBY  4:01:26 [/work/main/build/mutant_equiv/front_survivor] DONE (PASS, rc=0)
    SBY  4:01:50 [/work/main/build/mutant_equiv/front_bad] summary:   failed assertion tfu_front_equiv.same_fe_accept at tfu_front_equiv.sv:232.7-232.73 step 6
    6 passed in 629.13s (0:10:29)

.. list-table::
   :header-rows: 1

   * - Miter
     - Task
     - Mutant
     - Result
     - Time
   * - Bank lookup
     - ``survivor``
     - ``!held`` stuck at 1
     - PASS, 11 of 11 assertions proved
     - 193 s
   * - Bank lookup
     - ``reach``
     - ``!held`` stuck at 1
     - FAIL as required, ``previous_lines_stay_equal`` in step 8
     - 132 s
   * - Bank lookup
     - ``bad``
     - ``!held`` stuck at 0
     - FAIL as required, ``same_fifo_line`` and ``same_fifo_filled`` in step 3
     - 114 s
   * - Front end
     - ``survivor``
     - ``count_ge16`` reset to 1
     - PASS, 25 of 25 assertions proved
     - 211 s
   * - Front end
     - ``reach``
     - ``count_ge16`` reset to 1
     - FAIL as required, ``count_ge16_stays_equal`` in step 1
     - 11 s
   * - Front end
     - ``bad``
     - ``count_ge16`` loads ``!limits_next[1]``
     - FAIL as required, ``same_fe_accept``, ``same_fe_empty`` and both SRAM read enables in step 6
     - 13 s

Times include Yosys, which takes 50 to 56 s of each bank task.
They move with the machine's load.

Bank lookup miter.
The miter holds the real ``tfu_bank`` and a second lookup, the survivor's ``tfu_bank_lookup``, wired by hierarchical reference to exactly the inputs of the bank's own lookup.
All 11 outputs of the two lookups are compared in every cycle.
The rest of the bank sees the lookup only through these outputs, so while they agree, a bank built with the survivor passes through the same states as the original and shows the same values at every port.
Both lookups start from the same register values, whatever they are, and the rest of the bank starts free.
The SRAM macros give way to free read data, since no decision of the lookup depends on it.
The port rules assumed are these:

* ``rst_n`` is low in the first cycle.
* ``breq_valid`` is low in every cycle after a cycle with ``breq_hold`` high (Mukdahan-TFU specification, section Flow control).
* A merge is sent only as a lookup, when the bank's previous entry was a lookup. A null entry, an invalidate and a reset make the previous entry null (Mukdahan-TFU interface, section Address stage, Coalescing). Equal tags are not assumed, so the proof also covers merges that the top never sends.

The ``reach`` trace is the case the argument above leaves out.
Four misses lock the four ways of set 4, a lookup of set 0 passes, and a fifth lookup of set 4 is held in B2 when a reset drops it.
The survivor's previous line is then line 19 and the original's line 0.
The coalescing rule keeps every merge away until a new lookup writes both.
The ``bad`` mutant writes the previous line on merges only, so a merge that follows a lookup takes an older line.

Front end miter.
``tfu_front`` is the smallest module that holds ``count_ge16``.
The miter holds the original and the survivor side by side on the same inputs and compares all 16 output ports from the second cycle.
Every other unit of the top sees the front end only through these ports, so equal ports give equal values at the top's ports.
The entry fields (``breq_tag`` to ``breq_more``) are compared while ``breq_valid`` is high, and of an invalidate only the slot (``breq_tag[27:22]``) and ``breq_inval_all``, which is all that a bank reads of one (Mukdahan-TFU interface, section Bank partition).
Every register of both copies starts free, which covers any power-up state.
The SRAM macros give way to free read data, which is assumed equal in the two copies once each has read after the first cycle.
The pins of both SRAMs are asserted equal in every cycle (writes from the first cycle, read enables and addresses from the second), so the assumption stands for two SRAMs that start with the same contents.
The inputs assumed are these:

* ``rst_n`` is low in the first cycle.
* A configuration write (``cfg_rate_we``, ``cfg_desc_we``) or an invalidate (``cfg_inval``) comes only while S0 to S4 and the output registers are empty (Mukdahan-TFU specification, section Configuration actions).

Nothing else is assumed, so ``breq_hold``, ``cfg_pending`` and the east status are free in every cycle.
The ``reach`` trace shows ``count_ge16`` at 1 in the survivor and 0 in the original one cycle into the reset.
In the ``bad`` trace, ``east_late`` is high four cycles after the reset with no entry in flight.
The mutant reads the bound as reached and keeps ``req_ready`` low, so the original accepts a request in the next cycle and the mutant does not.

What the proofs leave out:

* The bank proof holds at REF_DEPTH 8, the value built.
* The front proof does not compare the entry fields in cycles without an entry, nor the fields of an invalidate other than the slot. A bank loads them into its skid and B2 register in such cycles and does not use them, as the interface states. No proof covers that claim.
* The front proof assumes that the SRAMs of both copies hold the same contents at power-up.
* ``make test`` does not run the target, since it took 10.5 min on one thread in run mutant_equiv1.
