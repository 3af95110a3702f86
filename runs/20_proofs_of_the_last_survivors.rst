Proofs of the last two survivors, and the CI run at cff594c
===========================================================

No layout changed. This record holds the formal checks that settle the two
mutants that were left without a test or a proof after run 19 (partition 101
and top 13), the attempts that did not decide, and the CI run at the commit
that adds them. All checks below run in ``make proof-survivors`` and each fails
on its bad input in ``make check-tests``.

Partition 101: packet ends
--------------------------

The mutant writes the payload path's abort flag of the next packet-end slot
in every cycle. It changes an output only with eight ends waiting, when that
slot is the oldest waiting one. Three checks settle it:

``check-proof-payload-ends`` (``payload_end_bound.sv``) proves that at most
seven ends wait. The composition is one partition and the top's link port,
each behind its root clock gate as in ``rudp_top``, with the clock from the
proof's global clock and resets through the top's reset synchronizer. The
partition's table arbiter, gap scanner, pending ranges, link registers,
memory BIST and macros are cut to free outputs, and so are the header checks
and the window's classes; every other input is free. The lemmas count each
accepted packet in two ways: records whose verdict is not yet taken (the
packet in progress and the commit entries with a record) equal the records in
the payload path, the port entries without a verdict, the verdict in flight
and the verdicts received; and records whose last word has not reached the
port equal the waiting ends, the ends on their way to the port and the packet
in progress whose end is not written. With the structure of the port's
entries and beat slots, and three lemmas on the partition's clock gate (the
partition is clocked whenever it holds work for the port), they are inductive
at 20 steps (ten clock cycles), in about 50 s on z3.

``check-proof-port-lookups`` (``port_lookup_bound.sv``) proves the two
assumptions of that composition on the four link ports, the descriptor table
and the host writer behind their root gates: a port gets a check only while
its lookup is granted and unanswered, and a beat is taken only while offered
(12 steps, about 50 s). The descriptor table's sweep after reset is left free,
so that the base case reaches lookups.

``check-proof-payload`` proves the payload path and its mutant equal in every
output and register while at most seven ends wait, taken as an assumption of
the miter (k-induction depth 8, 12 s on z3). On Yices its base case stalled at
step 3 for ten minutes, as it had without the assumption.

Attempts that did not decide:

- The bound without lemmas, on ABC's PDR engine (``abc pdr``): after 15
  minutes it was still adding frames (frame 39), with the exact clock gates
  and also with the gates held open. ``dprove`` ended undecided after 113 s.
- A first bad case for ``check-proof-payload-ends`` was a commit queue of five
  entries, with which eight ends can wait. Its base case of 20 steps passes
  (eight ends take far more cycles) and the induction step did not end in 15
  minutes, so the check fails there by time-out, not by a counterexample.
  A second, the partition's gate ignoring its busy flags, failed only in the
  induction step, after 726 s. The check's bad case is now a link input that
  marks every payload word as an end: ``ends_counted`` fails in the base case
  at step 18. This is a limit of the check: a fault that shows only after
  ten cycles ends in a time-out, which counts as a fail and never as a pass.
- ``check-proof-port-lookups`` with the sweep in place passed its bad case's
  base case, since no lookup is granted in the 64 cycles of the sweep.

Top 13: register write flag
---------------------------

Sign-off's mutant 13 is ``u_link0.u_clock_control.request_write`` stuck at 0
where it enters the multiplexer of ``if (rbus_req_valid)`` around
``case (byte_index)`` (in sign-off's ``rtl.json``, the hold input A of that
``$mux``, selected by ``rbus_req_valid``): the flag is cleared in each cycle
without a request byte. ``top_control_13.mutation`` makes that change.

``check-proof-request-write`` (``request_write_miter.sv``) runs the register
fabric, the original and the mutant clock control, and one link registers
unit with the partition's ``core_busy``, behind the fabric's and the
partition's root gates. The link registers take the original's request; the
miter asserts that the mutant's outputs equal the original's but
``request_write``, and that ``request_write`` is equal in every cycle in which
a request waits while the link registers are idle, the only cycles in which
they read it. The fabric's access, its other links' answers, the arbiter's
grants and the other units' busy flags are free. With lemmas on the fabric's
frame and answer (the link registers are idle through a frame, and the fabric
counts their answer bytes in step), it is proved at 16 steps in 10 s on z3. Its
bad case, a front that keeps the flag only for the cycle after the first byte
(a write reaches the link registers as a read), fails in the base case at step
12.

CI
--

The CI run at 429cb49 (the first two of these commits) passed in 11 min 33 s,
and the run at cff594c, which adds the proof of top 13, in 11 min 28 s, both
from a fresh clone with an empty HOME. At cff594c: the function checks as in
run 19 (bench 16 of 16 with host busy 94.12% and latency 10 cycles, coverage
99.22% of lines and 98.42% of branches, mutants 28 of 30 and 19 of 20 with 13
set aside by sign-off and redrawn), the partition's flow through global
placement with the floorplan and scan check and equivalence of its netlist
with the RTL, both early runs, all 28 project checks failing on their bad
inputs, and every proof of ``make proof-survivors`` passing::

    CHECK property port_lookup_bound PASS (assertions proved, k-induction depth 12, 48 s)
    CHECK property payload_end_bound PASS (assertions proved, k-induction depth 20, 39 s)
    CHECK mutant_equivalence link_partition_101 PASS (outputs and invariants proved, k-induction depth 8, 15 s)
    CHECK mutant_equivalence top_control_13 PASS (outputs and invariants proved, k-induction depth 16, 9 s)

The partition's ``tool:`` row was tried once more, by its DRC alone at commit
1540721 (``signoff run signoff/rudp_link.toml --only drc``, sign-off 1.6d,
735 s), and read the same 0% TopMetal2 density::

    OPEN  drc          3 of 4 items passed, 735 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (770.00, 359.10) in rudp_link [open: tool: ...]

Not run here: any other sign-off run of a layout, since no layout or RTL
changed, and the top's DRC for the off-grid row (three hours; run 19 read it
with the same sign-off version).
