Revision B: 1x2 and 2x1 coalescing
==================================

Revision B is a functional ECO on revision A.
Its RTL and bench changes are patches in ``eco/`` (``revb_rtl.patch``, ``revb_tb.patch``), which ``make revb-sources`` applies to a copy under ``build/revb``.
``eco/revb_cases.py`` writes the new bench cases there from the reference model.

Change
------

* CTRL[1] is a new flop that resets to 0, is written with CTRL[0] and reads back.
* The coalescer keeps a registered copy of it (``narrow_en``) beside the compare.
* A lookup merges when ``coalesce_en & (rate_coarse | narrow_en & rate_narrow)``, where ``rate_narrow`` is a 1x2 or 2x1 rate (hx + hy = 1).
* The three S2 to S4 rate bits per stage are renamed ``s*_rate_coarse`` and ``s*_rate_narrow``; they keep their flops.

Bench (run revb_bench1)
-----------------------

``make revb-test-function`` runs ``signoff run signoff/tfu_top_revb.toml --only design,bench``: design 14 of 14 and bench 16 of 16 pass, 12 runs, about 17 s.
Revision B replaces the ``coalesce`` run by ``coalesce_revb``, whose first part is revision A's coalesce program unchanged and whose second part sets CTRL[1] at 1x2 and 2x1 rates.
The same patched bench on revision A's RTL fails (``register 0x000 reads 00000001, expected 00000003``; 9 CTRL read-backs and 16 MERGES counts with the error limit lifted).
Three wrong revision B variants also fail it: merging 1x4 and 4x1 too, CTRL[1] reset to 1, and narrow merging without CTRL[0].
Revision A's bench on revision A's RTL still passes unchanged (16 of 16).

Size (run revb_synth1)
----------------------

Yosys on the patched copy with the top's settings (``make revb-synth``, 1 min 35 s) gives 28,108 cells against revision A's 28,152, 7,358 flops against 7,356 and the same 59 clock gates.
Re-synthesis remaps more than the change, so the netlist difference does not isolate it.
The hand-built database ECO needs 21 gates and 2 flops.

Layout ECO draft (run revb_eco_draft1)
--------------------------------------

``flow/scripts/functional_eco.tcl`` (``make revb-eco-draft``) adds the 2 flops and 21 gates to a copy of revision A's routed database, finds every object by its RTL name, puts each new flop on its neighbour's clock leaf and after it in its scan chain, renames the six rate registers in place, and removes fill only where new cells stand.
The draft ran on revision A's database before the post-route ECO (``base/6_final.odb``), not on the one that revision A's sign-off now reads.

* Every net was routed again in detail on kept global routes, after two runs that kept the untouched wires stopped on DRT-1231 at untouched SI pins; 0 violations after 21 passes, 169 min at 4 threads.
* Gate-level simulation of the new bench run passes on the ECO netlist (three random starts and all ones) and fails on revision A's layout.
* A ``--only frozen`` check passed 11 of 11 items: 29 cells added (23 new, 6 renamed), 6 removed (the renamed ones), none moved.
* Own timing (OpenRCX extraction, revision A's SDC, not sign-off): hold misses at ``s2_rate_narrow`` by 2.6 ps (SS) and 13.1 ps (FF) on ``s1_byte[1]`` through the new gates; every other new endpoint meets timing.

Not done: the hold fix, finish and GDS steps, a formal equivalence proof against the patched RTL, coverage, mutants, the four-state check and scan flush on revision B, and any sign-off run of a revision B database.
The new bench cases are generated at build time under ``build/revb``, not kept in ``tests/cases``.
