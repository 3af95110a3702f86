Both levels: whole sign-off with the BIST fault bench
=====================================================

Both levels were judged whole with ``--record``, the partition at commit
b17575a and the top at 318d1a0 (the same sources but for the top's open
items and the new project check), with the
bench whose ``test=mbist`` also runs BIST with a stuck read bit in one macro
at a time (the bench's SRAM models in ``tb/sram_models.sv``). The partition's
layout is that of run 12, the top's that of run 14 (commit 5701ab1). The
partition's run went to ``build/so_link5``, and the top's run read it as the
partition's report.

Partition
---------

::

    PASS  mutants      2 of 2 items passed        27 of 30, 15 of 20 in control logic (were 27 and 14)
    PASS  gatesim      24 of 24 items passed
    PASS  slack        84 of 84 items passed      setup +0.352 ns, hold +0.075 ns
    OPEN  drc          3 of 4 items passed
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: tool: ...]
    SIGNOFF OPEN rudp_link (not signed off): 27 passed; open: drc

The TopMetal2 density row was tried again with this run, as every ``tool:``
row is, and sign-off 1.6d reads the same 0% on the partition's own GDS.

Top
---

::

    PASS  bench        16 of 16 items passed
    PASS  slack        90 of 90 items passed      setup +0.106 ns, hold +0.132 ns
    PASS  power        4 of 4 items passed        62.1 mW on test=full_load
    PASS  ir           2 of 2 items passed        VSS 0.584%, VDD 0.444% (at most 0.64%)
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed        27 of 30, 18 of 20 in control logic (were 25 and 18)
    OPEN  lvs          12 of 13 items passed      the partition, while its own run is OPEN
    ERROR drc          2 of 3 items passed, 9054 s
            error run: klayout exited with -9 ... see .../drc/extra0.log
    OPEN  levels       0 of 1 items passed        build/so_link5/report.json says OPEN
    SIGNOFF FAIL rudp_top (not signed off): 27 passed; failed: drc; open: lvs, levels

Every other check passed. The DRC ended in ERROR a third time, with no other
job of size on the machine: sign-off runs four of the top's decks at once,
and extra rule deck 0 grew past 15 GB beside extra decks 3 and 5 and the
main deck's front run (7 to 10 GB each) and sign-off's own 7 GB, until the
memory limit of 47 GB stopped it after about 1 h 38 min. The decks that ended had no marker but the Metal1 pin grid
of the partitions' SRAMs (a ``tool:`` row, see run 14):

========================= ========== ==========================================
Deck                      Markers    Note
========================= ========== ==========================================
wells (NW.b, NW.b1)       0          NW.b1 was 2 in run 13
front (main deck)         0
back (main deck)          8,192      metal1_pin_Offgrid inside the kit SRAMs of
                                     the partitions only
density                   0
extra 1 to 5              0          extra 5 holds the fill spacing rules,
                                     51 markers in run 13
extra 0                   not judged stopped by the memory limit
========================= ========== ==========================================

The machine has since been given 32 GB of swap, and a DRC-only run of the
same layout was started; its result is not part of this record.

The worst VSS drop moved from the band's west end (0.44%) to the strip at
(1,608.6, 1,459.3) um, just south of the band and east of the descriptor
passage (0.584% against the top's share of 0.64%). Worst setup is +0.106 ns
(+0.172 ns in run 13) on the host input paths that the ECO stage aims 0.2 ns
past zero with the flow's extraction.

================================ =================== ===================
Figure                           Run 13              This run
================================ =================== ===================
Worst setup / hold (sign-off)    +0.172 / +0.129 ns  +0.106 / +0.132 ns
Static IR, worst rail            0.44% (VSS)         0.584% (VSS)
Power at full load               61.2 mW             62.1 mW
Top's own placed cells           23,643              23,564
Mutants (top)                    25 of 30            27 of 30
DRC decks judged                 6 of 9              8 of 9
================================ =================== ===================

Not run here: the project's checks on this run's parasitics. They ran on the
same layout with the parasitics of the stopped run of record 14, which
sign-off extracts from the same database.

Surviving mutants
-----------------

Both levels meet the mutant bars. The survivors, which still want tests:

========= ===================================================================
Level     Survivor
========= ===================================================================
partition ``mbist_march.sv:52``, bitmap march, ``mem_addr[6]`` stuck at 0 in
          the end-of-element compare
partition ``pending_ranges.sv:358``, ``expired != '0`` stuck at 0 in ``busy``
partition ``link_rx.sv:128``, bit 3 of the checksum sum inverted in the
          compare
partition ``table_arbiter.sv:102`` and ``:225`` (control), ``register_first``
          inverted, ``state_pending`` stuck at 1
partition ``payload_path.sv:93`` (control), ``end_push`` stuck at 1
partition ``arrival.sv:336`` (control), ``head_pop`` inverted in the commit
          queue's shift
partition ``link_regs.sv:176`` (control), the ``RESTART`` case of the
          read-back inverted
top       ``descriptor_table.sv:99``, ``block`` stuck at 0 in the macro enable
top       ``clock_reset.sv:47``, one partition's root gate enable stuck at 1
top       ``cfg_port.sv:67``, ``!cfg_ack`` stuck at 1 in the address capture
top       ``reg_fabric.sv:205`` (control), ``desc_done`` stuck at 0
top       ``gap_scanner.sv:454`` (control, in ``u_link0``), ``phase == SEARCH``
          inverted for ``result_last_bit``
========= ===================================================================
