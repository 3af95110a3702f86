# Cordonbleu-RUDP

Cordonbleu-RUDP is the reliable-UDP receive engine of a detector data-acquisition chip, built in
IHP SG13G2 at 115 MHz. Four MACs stripe each stream's packets over four links. Each link has its
own hardened partition (`rudp_link`, placed four times) that checks the 16-byte header, buffers the
payload, tracks 64 streams' windows in an arrival bitmap, and finds missing runs with a gap
scanner. The top (`rudp_top`) looks up each stream's host buffer, merges the payload of all four
links onto a 128-bit AXI4 write master, builds NACK packets for the missing runs, and holds the
configuration and counters behind a request/acknowledge register port.

![rudp_top: four partitions in the west column, the centre band and the strip](doc/images/rudp_top.png)

The documents are in `doc/`: the specification (`doc/specification.rst`), the interface of the
ports and registers (`doc/interface.rst`), the review table (`doc/design_review.rst`) and the
integration notes (`doc/integration.rst`).

## Status

**Not signed off.** Both levels have been through the whole sign-off run on a routed, filled GDS.
The partition's run is OPEN on one item, the kit's global TopMetal2 density rule, which it cannot
meet because its locked limits give it no TopMetal2 (a `tool:` row in `signoff/pending`; the top's
DRC on the merged GDS stands in). The top's run is OPEN on that row's consequences (its levels
check and its LVS of the partition) and on mutants, 25 of 30 caught against 26, and its DRC ended
in ERROR: one extra rule deck was stopped by the machine's memory limit, and the decks that ran
found a well spacing rule broken where two SRAMs abut and fill spacing markers in the top's own
fill. The open items stand in `signoff/pending` with their figures. Since that run, the bench's
`test=mbist` also runs BIST with a faulty macro, and the top's mutant draw catches 27 of 30, so
its row is gone from `signoff/pending`.

The RTL is frozen at commit `7b2797f` (the last change cancels a packet held at header word 0 when
its stream is restarted). Later RTL changes need a reason from a report, a review or a failing
test; none has been made since.

## Targets and results

Runs named below: **L** is the whole sign-off run of `rudp_link` on its final filled GDS (commit
`6e83aeb`, figures recorded in `runs/signoff.csv`); **T** is the whole sign-off run of `rudp_top`
on its final filled GDS (commit `251fdfd`; the top's fill script changed after it, at `80fd9b2`), with L as the partition's run; **C** is the project
checks (`scripts/checks/`) on the layouts that L and T judged; **B** is the bench in the sign-off
command at `6e83aeb`. Records are in `runs/` (runs 12 and 13 for these).

| Target (the specification's limit) | Measured | Run |
|---|---|---|
| Setup at 8.695 ns, slow corner, all four modes | partition +0.352 ns; top +0.172 ns; flat across levels +0.246 ns | L, T, C |
| Hold at slow and fast, all four modes | partition +0.075 ns; top +0.129 ns; flat across levels +0.075 ns | L, T, C |
| Port budgets (link and NACK 3.5 ns, host 4.8 ns, register 20 ns) | constraints hold the limits in every mode (sdc, constrained, exceptions pass) | T |
| Latency, last header word to first host write, at most 12 cycles | 10 cycles | B |
| Host port busy with back-to-back 272-byte packets, at least 94.0% | 94.12% | B |
| Partition utilization 53% +/- 1 | 52.83% | C |
| Top utilization 54% +/- 1; channels at most 30 um | 53.09%; 11.34 um | C |
| Routing layers (partition Metal1-5, top to TopMetal1, TopMetal2 power only) | routing checks pass at both levels | L, T |
| Static IR, at most 2% per rail at 1.25 x full load (partition 0.96%, top 0.64% at full load) | partition 0.062%; top 0.44% (VSS, VDD 0.37%) at 61.2 mW; both levels summed at 1.25 x load 0.170% | L, T, C |
| Supply current density under 70% of the LEF limit at 1.25 x full load | partition 10.5%, top 30.8% | C |
| Idle standard-cell power at most 15% of full load | 11.78% (9.87 of 83.8 mW) | C |
| Antenna clean | clean at both levels; the top's GDS also with a stricter copy of the kit's deck (0 markers) | L, T, C |
| Fill merged, density and LVS clean on the final GDS | partition LVS clean, DRC clean but for TopMetal2 density (the top's layer); top density rules clean on the merged GDS (TopMetal2 included), **NW.b1 broken twice where the descriptor SRAMs abut, 51 fill spacing markers, and one extra rule deck not judged (stopped by the memory limit)**; top LVS clean but for the partition item | L, T |
| Every switching port behind a buffer | both levels pass the electrical check (37 of 37 items each) | L, T |
| Decap at least 5% of cell area | partition 5.21%, top 5.05% | C |
| Spare groups near 1% of instances, every cell within 150 um | partition 1.13%, 134.8 um; top 1.33%, 144.0 um | C |
| Scan chains of at most 1,000 flops, shift through every chain | 20 chains flushed on the final netlist, longest 975 | C |
| No control output unknown after reset (four-state) | 0 unknown samples on the RTL and on the final netlists | C |
| Memory BIST and all bench runs on the final netlist | pass from three random starts and all ones at both levels | L, T |
| Coverage at least 90% of lines and branches | 99.28% lines, 98.19% branches | L |
| Mutants: 26 of 30 over all, 14 of 20 in control logic | partition 27 of 30 and 14 of 20; top 25 of 30 and 18 of 20; with the BIST fault runs added since, partition 27 and 15 of 20, top 27 and 18 of 20 (mutant runs alone) | L, T |
| Planned size: 14,000 placed cells a partition, 11,600 of the top's own | 17,337 a partition at `PENDING_RANGES` 16; the top's own 23,643 | L, T |

## Running it

The test command, which `.ci/run` calls:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants), the
partition's flow through global placement with the floorplan and scan check, equivalence of that
netlist with the RTL and the early sign-off of both levels, and the project checks on their bad
inputs.

| Target | What it does |
|---|---|
| `make signoff` | every level from a clean checkout to the filled GDS, then the sign-off command and the project checks |
| `make gds-link`, `make gds-top` | one level to its filled GDS |
| `make handoff` | each level's GDS, LEF, Liberty, netlist, SPEF and SDC in `build/handoff/` |
| `make model` | the two Murphi protocol models (outside CI; needs the Debian package rumur) |
| `make check-tests` | every project check on its bad input, each of which must fail |
| `make check-antenna-strict LEVEL=rudp_top` | a level's GDS against a stricter copy of the kit's antenna deck (part of `make signoff`, about 20 minutes at the top) |

`build/` is a link to a scratch folder and is never committed.

## Required tools

- `signoff`, the project's sign-off command (version 1.6d). Only `SIGNOFF PASS` is signed off.
- The synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`,
  with their versions and the step each one runs.
- OpenROAD and OpenSTA, KLayout with its Python module, Verilator 5, GNU make, and the IHP SG13G2
  kit in `$PDK_ROOT/ihp-sg13g2`.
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
| `scripts/` | stage stamps, the floorplan and scan check, and the project checks in `scripts/checks/` |
| `runs/` | run table (`runs/runs.csv`) and records of the runs that decided something |
| `tests/cases/` | the bad inputs on which each project check is seen to fail |

## Open items

Every open item stands in `signoff/pending` with its figure and cause. In short:

- **TopMetal2 density of the partition** (`tool:` row). Sign-off runs the kit's global TopMetal2
  density rule on the partition's own GDS, which holds no TopMetal2 because its locked limits stop
  its supply at TopMetal1. The top's DRC runs the same density rules on the merged GDS and stands
  in. Because the partition's run therefore never passes, the top's levels check and its LVS item
  for the partition stay open with it. Giving the partition's SPICE netlist for that LVS item was
  tried: sign-off then treats the partition as a plain macro and counts its power as zero.
- **Fill spacing in the top** (top DRC, M2Fil.b, M3Fil.b, M5Fil.b, 51 markers): squares of
  neighbouring fill tiles met closer than 0.42 um. The top's fill script now drops them as the
  partition's does, but the top's DRC has not run again on that GDS.
- **NW.b1 at the descriptor SRAMs** (top DRC): the two descriptor macros abut, and their NWells
  near the south corners are 1.56 um apart against the kit's 1.8 um. A 2.4 um gap cures it; with
  the gap, a trial left one to four strip gcells one track over at global route, so that layout is
  not finished.
- **Top DRC incomplete**: extra rule deck 0 was stopped by the machine's memory limit (about 20 GB)
  while a CI run shared the machine, so its rules are not judged. The top's DRC takes over two
  hours with the extra rules and must run alone.
- **Size**: with `PENDING_RANGES` at 16, the low end of its accepted range, a partition places
  17,337 cells against the planned 14,000, and the top 23,643 against 11,600. The locked
  `cells` limits (28,000 and 23,200) are twice the planned sizes, so the size check passes; the
  specification's planned sizes are missed.
- **Thin setup margin on the host inputs**: the top's worst setup paths run from `host_awready`
  and `host_wready` (4.8 ns outside) to the link ports' descriptor registers. The ECO stage aims
  0.2 ns past zero there, because sign-off's largest RC reads them about 0.08 ns slower than the
  flow's extraction.
