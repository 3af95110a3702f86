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

**Not signed off.** Both levels have been through the whole sign-off run on a routed, filled GDS,
and the open items stand in `signoff/pending` with their figures. The largest is the top's static
IR drop, which is about four times its share of the budget (see below).

The RTL is frozen at commit `7b2797f` (the last change cancels a packet held at header word 0 when
its stream is restarted). Later RTL changes need a reason from a report, a review or a failing
test.

## Targets and results

Runs named below: **L** is the whole sign-off run of `rudp_link` on its final filled GDS (layout
scripts of commit `5f39e5e`, RTL `7b2797f`, figures recorded in `runs/signoff.csv` at `e70b7f7`);
**T** is the whole sign-off run of `rudp_top` on the layout of commit `85daf4b`, with L as the
partition's run; **C** is the project checks (`scripts/checks/`) on the layouts that L and T judged;
**B** is the bench in the sign-off command at `7b2797f`. Records are in `runs/`.

| Target (the specification's limit) | Measured | Run |
|---|---|---|
| Setup at 8.695 ns, slow corner, all four modes | partition +0.521 ns; top met in every mode (90 of 90 slack items) | L, T |
| Hold at slow and fast, all four modes | partition +0.066 ns; top met by the partition's views; **flat across levels -0.056 ns** | L, T, C |
| Port budgets (link and NACK 3.5 ns, host 4.8 ns, register 20 ns) | constraints hold the limits in every mode (sdc, constrained, exceptions pass) | T |
| Latency, last header word to first host write, at most 12 cycles | 10 cycles | B |
| Host port busy with back-to-back 272-byte packets, at least 94.0% | 94.12% | B |
| Partition utilization 53% +/- 1 | 52.87% | L, C |
| Top utilization 54% +/- 1; channels at most 30 um | 54.54%; 11.34 um | C |
| Routing layers (partition Metal1-5, top to TopMetal1, TopMetal2 power only) | routing checks pass at both levels | L, T |
| Static IR, at most 2% per rail at 1.25 x full load (partition 0.96%, top 0.64% at full load) | partition 0.06%; **top 0.955% VDD** (VSS passes); summed over both levels at 1.25 x load 0.17% at the partitions' cells, 1.19% at the worst top cell | L, T, C |
| Supply current density under 70% of the LEF limit at 1.25 x full load | partition 10.5%, top 38.5% | L, T, C |
| Idle standard-cell power at most 15% of full load | 12.43% (10.5 of 84.2 mW) | C |
| Antenna clean | clean at both levels | L, T |
| Fill merged, density and LVS clean on the final GDS | partition LVS clean, DRC open only on TopMetal2 density (the top's layer); **top DRC not finished, top LVS open** | L, T |
| Decap at least 5% of cell area | partition 5.20%, top 5.14% | L, C |
| Spare groups near 1% of instances, every cell within 150 um | partition 1.13%, 133.8 um; top 1.08%, 139.0 um | L, C |
| Scan chains of at most 1,000 flops, shift through every chain | 20 chains flushed on the final netlist, longest 975 | C |
| Memory BIST and all bench runs on the final netlist | pass from three random starts and all ones at both levels | L, T |
| Coverage at least 90% of lines and branches | 99.28% lines, 98.19% branches | L |
| Mutants: 26 of 30 over all, 14 of 20 in control logic | **25 of 30**; 14 of 20 (partition), 18 of 20 (top) | L, T |
| Planned size: 14,000 placed cells a partition, 11,600 of the top's own | 17,347 a partition at `PENDING_RANGES` 16; the top's own about 22,500 | L, T |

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

- **Top static IR drop.** Sign-off reads 0.955% on VDD at full load (61.7 mW) against the top's
  share of 0.64%, at a cell in the strip; VSS passes. Summed over both levels at 1.25 times the
  load, the requirement's 2% holds (1.19% at that cell, 0.17% at the partitions' cells). Wider
  TopMetal2 lines (runs/07) and 30 um partition straps (runs/09, an experiment not committed to the
  flow) were tried; TopMetal1 pairs at the strip's east edge are the next step.
- **Flat hold across the hierarchy**, -0.056 ns at the fast corner on link inputs whose partition
  flop is clocked 0.26 ns after the mean arrival. The partition's link inputs need hold margin for
  that skew, which needs a new partition layout.
- **Unbuffered top ports** (`electrical:port_buffers`): the link ports meet the partitions' pins at
  the west edge, where the top has no rows, and `core_rst_n` goes straight to its synchronizer.
- **Top LVS of the partition**: sign-off takes the partition as clean only once its own DRC passes,
  and the partition's DRC stays open on TopMetal2 density because TopMetal2 is the top's layer.
- **Mutants**: 25 of 30 caught against 26. The survivors change nothing at the ports without a
  fault inside the block (a failing macro for the BIST fail term, a clock gate held open, and
  similar), so no bench test without reaching inside the design can show them.
- **Size**: with `PENDING_RANGES` at 16, the low end of its accepted range, a partition places
  17,347 cells against the planned 14,000, and the top about 22,500 against 11,600. The locked
  `cells` limits (28,000 and 23,200) are twice the planned sizes, so the size check passes; the
  specification's planned sizes are missed.
- **Top abstract**: the hand-off has the top's GDS, netlist, SPEF and SDC, but no LEF or Liberty of
  the top yet.
- **Not run**: the stricter antenna deck that `signoff help closing` gives for partition edges,
  and the top's whole-run DRC with the extra rules, which was still running.
