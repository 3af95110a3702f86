rudp_top: whole run with the current bench, and proofs of the survivors
=======================================================================

The top was judged whole with ``--record`` at commit 81b0928, on the layout
of commit 5701ab1 (unchanged since run 14), with the partition's run 18
(``build/signoff/rudp_link``) as its partition report. It is the first whole
run of the top with the bench that holds every case for survivors. The
machine had the 32 GB of swap of runs 16 and 17, and no other job of size ran
beside it::

    PASS  bench        16 of 16 items passed, 267 s
    PASS  slack        90 of 90 items passed, 493 s      setup +0.106 ns, hold +0.132 ns
    OPEN  lvs          12 of 13 items passed, 733 s      inside/rudp_link
    PASS  coverage     3 of 3 items passed, 733 s
    PASS  power        4 of 4 items passed, 639 s        62.1 mW on test=full_load
    PASS  ir           2 of 2 items passed, 833 s        0.584% (VSS)
    PASS  gatesim      24 of 24 items passed, 850 s
    PASS  mutants      2 of 2 items passed, 1292 s       28 of 30, 19 of 20 in control logic
    OPEN  drc          3 of 4 items passed, 11021 s
            fail rule/metal1_pin_Offgrid: 8192 of '3.1 metal1_pin_Offgrid: ...' [open: tool: ...]
    OPEN  levels       0 of 1 items passed               build/signoff/rudp_link/report.json says OPEN
    SIGNOFF OPEN rudp_top (not signed off): 27 passed; open: drc, lvs, levels

The open items are those of run 17, and the recorded figures equal those of
runs 15 and 17, so ``runs/signoff.csv`` did not change. The off-grid
``tool:`` row was thereby tried once more with sign-off 1.6d and read the
same 8,192 markers, all inside the partitions' kit SRAMs.

Mutants
-------

Sign-off set mutant 13 aside by its own rule and drew another in its place
(it had proved 13 equivalent in run 17 and reached its time limit on it in
the CI run at 5d7e151). Three mutants survived the bench; each is now settled
by a formal check of the project, in ``make proof-survivors``:

======== ============================================ ======================================
Mutant   Change                                       Check
======== ============================================ ======================================
top 95   gap scanner's last bit loaded outside its    ``check-proof-scanner``: equal outputs,
         search                                       k-induction depth 12 (since run 18)
top 25   register address taken again while           ``check-proof-cfg-port``: equal outputs
         ``cfg_ack`` is high                          and registers for a host that keeps
                                                      the four-phase handshake, depth 8
top 23   register fabric's root clock gate held open  ``check-fabric-gate``: the fabric keeps
                                                      every register in each cycle with its
                                                      wake term low, depth 4
======== ============================================ ======================================

The same commits settle two survivors of the partition's run 18.
Mutant 104 (the arbiter's ``state_data`` loaded in every cycle) is proved equal
at the partition's ports by four proofs, each by k-induction in at most 14 s:
the arbiter's outputs but ``state_data`` are equal and ``state_data`` is equal
in every cycle in which it is read (``check-proof-state-load``), and the
arrival unit with ``link_rx``, the gap scanner and the link registers keep
every output and register when ``state_data`` differs in any other cycle
(``check-proof-arrival-reads``, ``check-proof-scanner-reads``,
``check-proof-link-regs-reads``). A first try as one miter of all four modules
stalled in its base case for 15 minutes and was split. Mutant 98 (the
arbiter's register priority inverted) breaks the grant order of the
specification: ``check-arbiter-order`` proves the order on the RTL and fails
on the mutant in its first open cycle. Each new check fails on its bad input
in ``tests/cases`` in ``make check-tests``. Partition 101 stays without test
or proof.

The CI run at commit 6f8cc07, the last of these, passed in 8 min 16 s: every
new check proved, each of the 24 project checks failed on its bad input, and
the top's mutants read 28 of 30 and 19 of 20 with mutant 13 set aside, as in
this run.

The partition's ``tool:`` row was tried once more as well, by its DRC alone
at commit a61110a (``signoff run signoff/rudp_link.toml --only drc``, 710 s),
and read the same 0% TopMetal2 density::

    OPEN  drc          3 of 4 items passed, 710 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (770.00, 359.10) in rudp_link [open: tool: ...]

Not run here: the partition's whole run, whose run 18 is the partition report and whose
inputs have not changed, and the project checks, whose inputs have not
changed since run 14.
