# Cordonbleu-RUDP

Cordonbleu-RUDP is the reliable-UDP receive engine of a detector data-acquisition chip, built in
IHP SG13G2 at 115 MHz. Four MACs stripe each stream's packets over four links. Each link has its
own hardened partition (`rudp_link`, placed four times) that checks the 16-byte header, buffers the
payload, tracks 64 streams' windows in an arrival bitmap, and finds missing runs with a gap
scanner. The top (`rudp_top`) looks up each stream's host buffer, merges the payload of all four
links onto a 128-bit AXI4 write master, builds NACK packets for the missing runs, and holds the
configuration and counters behind a request/acknowledge register port.

![rudp_top: four partitions in the west column, the centre band and the strip](doc/images/rudp_top.png)

The partition's final layout (run 12) is drawn in `doc/images/rudp_link.png`.

The documents are in `doc/`: the specification (`doc/specification.rst`), the interface of the
ports and registers (`doc/interface.rst`), the review table (`doc/design_review.rst`) and the
integration notes (`doc/integration.rst`).

## Status

**Not signed off.** Both levels have been through the whole sign-off run on a routed, filled GDS,
and every check of both runs ended, both with the current bench. The partition's run is OPEN on one
item, the kit's global TopMetal2 density rule, which it cannot meet because its locked limits give
it no TopMetal2 (a `tool:` row in `signoff/pending`; the top's DRC on the merged GDS stands in).
The top's run is OPEN on three items: the kit SRAMs' own Metal1 pin grid inside the partitions (a
`tool:` row, for which the project's off-grid check stands in), and its levels check and LVS item
for the partition, which follow from the partition's row. Every other check passes at both levels.
Both `tool:` rows were tried again with sign-off 1.6d and read the same: the off-grid row in T and
once more by the top's DRC alone, the density row three times more by the partition's DRC alone
(run records 19, 20 and 21).

The RTL is frozen at commit `7b2797f` (the last change cancels a packet held at header word 0 when
its stream is restarted). Later RTL changes need a reason from a report, a review or a failing
test; none has been made since.

## Targets and results

Runs named below: **L** is the whole sign-off run of `rudp_link` on its final filled GDS (run 18,
commit `6ddc36f`, layout of run 12, figures recorded in `runs/signoff.csv`); **T** is the whole
sign-off run of `rudp_top` on its final filled GDS (run 19, commit `81b0928`, layout of commit
`5701ab1`, figures recorded), whose partition report was L; **C** is the project checks (`scripts/checks/`) on the layouts that L and T judged (run
14); **B** is the bench in the sign-off command in the CI run at `cff594c` (11 min 28 s), which also
ran the top's mutants and the proofs of survivors. Records are in `runs/` (runs 12, 14, 18, 19 and 20
for these). The layout picture above is of commit `5701ab1`.

| Target (the specification's limit) | Measured | Run |
|---|---|---|
| Setup at 8.695 ns, slow corner, all four modes | partition +0.352 ns; top +0.106 ns; flat across levels +0.106 ns | L, T, C |
| Hold at slow and fast, all four modes | partition +0.075 ns; top +0.132 ns; flat across levels +0.075 ns | L, T, C |
| Port budgets (link and NACK 3.5 ns, host 4.8 ns, register 20 ns) | constraints hold the limits in every mode (sdc, constrained, exceptions pass) | T |
| Latency, last header word to first host write, at most 12 cycles | 10 cycles | B |
| Host port busy with back-to-back 272-byte packets, at least 94.0% | 94.12% | B |
| Partition utilization 53% +/- 1 | 52.83% | C |
| Top utilization 54% +/- 1; channels at most 30 um | 53.22%; 11.34 um | C |
| Routing layers (partition Metal1-5, top to TopMetal1, TopMetal2 power only) | routing checks pass at both levels | L, T |
| Static IR, at most 2% per rail at 1.25 x full load (partition 0.96%, top 0.64% at full load) | partition 0.062%; top 0.584% (VSS, VDD 0.444%) at 62.1 mW; both levels summed at 1.25 x load 0.172% | L, T, C |
| Supply current density under 70% of the LEF limit at 1.25 x full load | partition 10.5%, top 35.2% | C |
| Idle standard-cell power at most 15% of full load | 12.62% (10.7 of 84.9 mW) | C |
| Antenna clean | clean at both levels; the top's GDS also with a stricter copy of the kit's deck (0 markers) | L, T, C |
| Fill merged, density and LVS clean on the final GDS | partition LVS clean, DRC clean but for TopMetal2 density (the top's layer); top: every deck ended, density, wells, front and extra decks 0 to 5 clean on the merged GDS, the main deck's back run clean but for the kit SRAMs' own pin grid inside the partitions (0 markers in the project's check with the SRAMs as black boxes); top LVS clean but for the partition item | L, T, C |
| Every switching port behind a buffer | both levels pass the electrical check (37 of 37 items each) | L, T |
| Decap at least 5% of cell area | partition 5.21%, top 5.07% | C |
| Spare groups near 1% of instances, every cell within 150 um | partition 1.13%, 134.8 um; top 1.33%, 145.3 um | C |
| Scan chains of at most 1,000 flops, shift through every chain | 20 chains flushed on the final netlist, longest 975 | C |
| No control output unknown after reset (four-state) | 0 unknown samples on the RTL and on the final netlists | C |
| Memory BIST and all bench runs on the final netlist | pass from three random starts and all ones at both levels, BIST also with a stuck bit in a descriptor copy and in two payload buffers | L, T |
| Coverage at least 90% of lines and branches | partition 99.28% lines, 98.19% branches; top 99.22% and 98.42% | L, T |
| Mutants: 26 of 30 over all, 14 of 20 in control logic | partition 29 of 30 and 16 of 20; top 28 of 30 and 19 of 20 in T and in B (mutant 13 set aside by sign-off and redrawn in both; the project proves it equivalent); every survivor of L, T and B is settled by a formal check of the project | L, T, B |
| Planned size: 14,000 placed cells a partition, 11,600 of the top's own | 17,337 a partition at `PENDING_RANGES` 16; the top's own 23,564 | L, T |

## Running it

The test command, which `.ci/run` calls:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants), the
partition's flow through global placement with the floorplan and scan check, equivalence of that
netlist with the RTL and the early sign-off of both levels, the project checks on their bad
inputs, and the proofs of the surviving mutants.

| Target | What it does |
|---|---|
| `make signoff` | every level from a clean checkout to the filled GDS, then the sign-off command and the project checks |
| `make gds-link`, `make gds-top` | one level to its filled GDS |
| `make handoff` | each level's GDS, LEF, Liberty, netlists, SPEF, standalone SDC per mode, IR and spare-cell reports, the top's tap list and a manifest in `build/handoff/`, once that level's sign-off run has judged the same final DEF |
| `make handoff-views` | copies the small text views (LEF, SDC, reports, tap list, manifest) to `handoff/`, which sign-off's `rebuilt` check compares with the built ones |
| `make checks-handoff` | times every mode at the slow and fast corners with each level's hand-off SDC and with the project's constraints, and fails on any difference in worst slack, endpoint counts or any endpoint's slack |
| `make model` | the two Murphi protocol models (outside CI; needs the Debian package rumur) |
| `make check-tests` | every project check on its bad input, each of which must fail |
| `make proof-survivors` | formal proofs that eight mutants which the bench leaves alive change no output of their level (two of them across the partition and the top), and the table arbiter's grant order, which a ninth breaks (part of `make ci`, about 3 min) |
| `make check-proof-arbiter` | the module-level proof for the arbiter's survivors (98 by default), which fails because they change the arbiter's outputs (a listed miss: 104 is settled by proofs at the partition, and 98 breaks the grant order) |
| `make check-antenna-strict LEVEL=rudp_top` | a level's GDS against a stricter copy of the kit's antenna deck (part of `make signoff`, about 20 minutes at the top) |
| `make check-offgrid LEVEL=rudp_top` | the kit deck's grid, angle, pin and forbidden-layer rules on a level's GDS with every kit SRAM as a black box (part of `make signoff`; stands in for the off-grid `tool:` row) |

`build/` is a link to a scratch folder and is never committed.

## Required tools

- `signoff`, the project's sign-off command (version 1.6d). Only `SIGNOFF PASS` is signed off.
- The synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`,
  with their versions and the step each one runs.
- OpenROAD and OpenSTA, KLayout with its Python module, Verilator 5, GNU make, and the IHP SG13G2
  kit in `$PDK_ROOT/ihp-sg13g2`.
- SymbiYosys (`sby`) with yices and z3 (Debian package z3, which `.ci/run` installs when missing) for the formal checks of `make proof-survivors`.
- rumur (Debian package) for `make model`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` (SRAM, clock gate and synchronizer wrappers, March C- engine), `link/` (partition), `top/` |
| `tb/` | self-checking testbench and reference model |
| `model/` | Murphi models of the message protocol and the partition pipeline |
| `constraints/` | SDC per level and mode (func, scan_shift, scan_capture, mbist) |
| `flow/` | Tcl layout library and each level's setup, floorplan, grid, placement, clock, routing and ECO scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `scripts/` | stage stamps, the floorplan and scan check, the project checks in `scripts/checks/`, the formal checks of surviving mutants in `scripts/proofs/` and the hand-off writers in `scripts/handoff/` |
| `handoff/` | the committed hand-off views of each level, generated by `make handoff` and `make handoff-views` |
| `runs/` | run table (`runs/runs.csv`) and records of the runs that decided something |
| `tests/cases/` | the bad inputs on which each project check is seen to fail |

## Open items

Every open item stands in `signoff/pending` with its figure and cause. In short:

- **TopMetal2 density of the partition** (`tool:` row). Sign-off runs the kit's global TopMetal2
  density rule on the partition's own GDS, which holds no TopMetal2 because its locked limits stop
  its supply at TopMetal1. The top's DRC runs the same density rules on the merged GDS and stands
  in (clean). Because the partition's run therefore never passes, the top's levels check and its
  LVS item for the partition stay open with it. Giving the partition's SPICE netlist for that LVS
  item was tried: sign-off then treats the partition as a plain macro and counts its power as zero.
- **Off-grid Metal1 pins inside the partitions' SRAMs** (`tool:` row, top DRC). Sign-off takes the
  kit's SRAMs as black boxes where the top places them, but judges the full layout of the same
  SRAMs inside the partition's GDS, whose Metal1 pin shapes lie on a 1 nm grid (8,192 markers of
  metal1_pin_Offgrid, all in the kit's cell RM_IHPSG13_1P_BLDRV). `make check-offgrid
  LEVEL=rudp_top` stands in: the kit's grid, angle, pin and forbidden-layer rules on the final
  GDS with every kit SRAM as a black box find no marker.
- **Size**: with `PENDING_RANGES` at 16, the low end of its accepted range, a partition places
  17,337 cells against the planned 14,000, and the top 23,564 against 11,600. The locked
  `cells` limits (28,000 and 23,200) are twice the planned sizes, so the size check passes; the
  specification's planned sizes are missed.
- **Thin setup margin on the host inputs**: the top's worst setup paths run from `host_awready`
  and `host_wready` (4.8 ns outside) to the link ports' descriptor registers. The ECO stage aims
  0.2 ns past zero there, because sign-off's largest RC reads them about 0.08 ns slower than the
  flow's extraction.
- **Surviving mutants**: both levels meet the mutant bars. Each survivor of the last runs has a
  test or a proof. `make proof-survivors` (in CI, about 3 min) proves
  three equivalent by k-induction on a miter of the module and its mutated copy, from reset, with
  every output compared in every cycle: the gap scanner's last bit loaded outside its search (top
  95), the checksum compare's bit 3 (partition 25) and the RESTART read-back (partition 109). The
  commit queue's record shift (partition 105) is caught by a case of `test=errors` since commit
  `4cb2f8f`. Six more are settled by formal checks, not by the bench:
  - top 23, the register fabric's root clock gate held open: `check-fabric-gate` proves that the
    fabric keeps every register in each cycle in which its gate would close (wake term low), so
    the edges that the open gate adds change nothing. The wake term is copied from `rudp_top` into
    the check.
  - top 25, the register address taken again while `cfg_ack` is high, is proved equal in every
    output and register (`check-proof-cfg-port`) for a host that keeps the four-phase handshake of
    the interface: within one request the address does not change, so taking it again changes
    nothing.
  - partition 104, the table arbiter's `state_data` loaded in every cycle, is proved equal at the
    partition's ports by four proofs: the arbiter and its mutant give equal outputs but
    `state_data`, which is equal in every cycle in which the partition reads it
    (`check-proof-state-load`); and the arrival unit with `link_rx`, the gap scanner and the link
    registers each keep every output and register when `state_data` differs in any other cycle
    (`check-proof-arrival-reads`, `check-proof-scanner-reads`, `check-proof-link-regs-reads`).
    They compose because these are the only readers of `state_data` and each proof leaves every
    other input free, but the arrival's `header_capture`, which follows the arbiter's grant of a
    header read; that step is reasoning, not a proof.
  - partition 98, the arbiter's register priority inverted, breaks the grant order that the
    specification gives (a commit before a register operation that has waited fewer than three
    cycles); `check-arbiter-order` proves that order on the RTL and fails on the mutant in its
    first open cycle. The bench cannot see it: a register read that meets a commit in the same
    cycle returns the state before or after that commit, and the interface allows either.
  - partition 101, the payload path's packet-end abort flag written in every cycle, changes the
    outputs only with eight packet ends waiting. Three proofs settle it. `check-proof-payload-ends`
    proves that at most seven ends wait, on one partition and the top's link port, each behind its
    root clock gate: the partition's table arbiter, gap scanner, pending ranges, link registers,
    BIST and macros are cut to free outputs, and so are the header checks and the window's
    classes. Its lemmas count each accepted packet's record, verdict and end in two ways (k-induction
    over ten clock cycles, about a minute). It assumes two things of the descriptor table and the
    host writer, a check only for a granted and unanswered lookup and a beat taken only while
    offered, and `check-proof-port-lookups` proves both on the four link ports, those two units and
    their clock gates (the table's sweep after reset left free). `check-proof-payload` then proves the mutant equal to the payload path in
    every output and register while at most seven ends wait (on z3, since Yices stalls in its base
    case).

  - top 13, the write flag of link 0's register request front cleared in each cycle without a
    request byte. Sign-off sets it aside by its own rule and draws another (in T and B), but reached
    its 30 s CPU limit on it in the CI run at `5d7e151`, where it then counted as a survivor.
    `check-proof-request-write` proves the partition unchanged by it in the top: with the register
    fabric sending the request bytes and the link registers serving the request, each behind its
    root clock gate, the mutant's outputs equal the original's but the flag, and the flag is equal
    in every cycle in which the link registers can read it (k-induction over eight clock cycles).

  Every mutant that the bench leaves alive at either level thereby has a test or a proof.
