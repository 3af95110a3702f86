rudp_link: whole sign-off run and the last survivors
=====================================================

The partition was judged whole with ``--record`` at commit 6ddc36f, on the
layout of run 12, with the bench that holds the cases added for the
survivors of runs 15 and 17. It went to ``build/signoff/rudp_link``, the
top's default partition report::

    PASS  slack        84 of 84 items passed, 329 s      setup +0.352 ns, hold +0.075 ns
    PASS  lvs          12 of 12 items passed, 542 s
    PASS  bench        15 of 15 items passed, 545 s
    PASS  coverage     3 of 3 items passed, 563 s        99.28% lines, 98.19% branches
    PASS  gatesim      24 of 24 items passed, 961 s
    PASS  ir           2 of 2 items passed, 986 s        0.062%
    PASS  mutants      2 of 2 items passed, 1094 s       29 of 30, 16 of 20 in control logic
    OPEN  drc          3 of 4 items passed, 1130 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: tool: ...]
    SIGNOFF OPEN rudp_link (not signed off): 27 passed; open: drc

The recorded figures equal those of run 15. The only change is in the
mutants, which were 27 of 30 and 15 of 20 in run 15.

Survivors
---------

Each survivor of runs 17 and 18 was taken up again. The commit queue's record
shift (partition 105) only shows when the third and fourth queue entries hold
an accepted packet and a header beyond the window, which no case reached,
because the host path gives three records of a link their verdicts before a
stall holds one. A case of ``test=errors`` (stream 47) now builds that queue
and catches it.

``make proof-survivors`` builds a miter of the module and a copy with the
mutation, made at run time from the RTL, and proves by k-induction with sby
that every output is equal in every cycle from reset. Each proof's bad case,
a mutation that is seen, fails with a counterexample in ``make check-tests``.

======================= ============================== ==========================
Survivor                Change                         Result
======================= ============================== ==========================
top 95                  gap scanner's last bit loaded  proved, depth 12, 48 s
                        outside its search
partition 25            bit 3 of the checksum total    proved, depth 8, 2 s
                        inverted in the 0x0FFFF test
partition 109           RESTART read-back case match   proved, depth 16, 15 s
                        inverted
partition 98            arbiter's register priority    not equal at the module
                        inverted                       (grants differ after the
                                                       512-cycle sweep)
partition 104           arbiter's pending state stuck  not equal at the module
                        at 1                           (state word at step 1)
partition 101           packet-end abort flag written  undecided after 120 s
                        in every cycle
======================= ============================== ==========================

Mutant 101 changes an output only with eight packet ends waiting in the
payload buffer. Each waiting end has its record in one of the top's two
link port entries or in one of the partition's five record places, so in
``rudp_top`` seven is the most, and a case of ``test=errors`` (stream 48)
reaches seven. Mutants 98 and 104 stay without test or proof, and top 23
and 25 are judged by reading alone (see the README's open items).

Not run here: the project checks, whose inputs have not changed since run
14, and the top, whose run 17 read the report of ``build/so_link5``, which
differs from this one in the mutant figures alone.
