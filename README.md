# Cordonbleu-RUDP

Cordonbleu-RUDP is the reliable-UDP receive engine of a detector data-acquisition chip, built in
IHP SG13G2 at 115 MHz. Four MACs stripe each stream's packets over four links. Each link has its
own hardened partition (`rudp_link`, placed four times) that checks the 16-byte header, buffers the
payload, tracks 64 streams' windows in an arrival bitmap, and finds missing runs with a gap
scanner. The top (`rudp_top`) looks up each stream's host buffer, merges the payload of all four
links onto a 128-bit AXI4 write master, builds NACK packets for the missing runs, and holds the
configuration and counters behind a request/acknowledge register port.

![rudp_top: four partitions in the west column, the range queue and descriptor SRAMs in the centre band, the strip east of the column, and the port groups along the edges](doc/images/rudp_top.png)

The partition's layout is drawn in `doc/images/rudp_link.png`. Both pictures are of the layouts of
release 1.3 (commit `8c69b95`), drawn by `make picture-top` and `make picture-link`.

The documents are in `doc/`: the specification (`doc/specification.rst`), the interface of the
ports and registers (`doc/interface.rst`), the review table (`doc/design_review.rst`) and the
integration notes (`doc/integration.rst`).

## Release 1.3

**This is release 1.3 of Cordonbleu-RUDP, at commit `8c69b95`.** Both levels are laid out from
`rtl/` and signed off on the filled GDS (record `runs/28_release_1_3.rst`). The release behaves as
the Cordonbleu-RUDP interface gives, in particular:

- A restart cancels every packet of its stream that is still being received, also one whose word 0
  waits in the partition's input register behind a held `tlast` (section Link input).
- A pending range counts as taken when the top takes its last beat, and its retry interval runs
  from then. An untaken range is dropped, or its offer withdrawn, once `head` passes its first
  sequence (section Gap scanning and pending ranges).
- Register accesses keep their rules across a reset of either domain alone and across memory BIST
  (sections Clocks and resets, and Requests that meet). A table access that waits for a sweep or
  for BIST has not started and is dropped by `reg_rst_n`. One that BIST catches after it has
  started is dropped within a few cycles and acknowledged, a read with 0, so the core side is idle
  within the `reg_rst_n` minimum whatever BIST is doing.
- Data headers of version 0x01 and 0x02 are accepted, and NACKs go out as version 0x01.

Sign-off reads power, IR and current density over the saturated window of `test=full_load`, and
the four-state reset check judges 1,000 cycles, past the partitions' sweep. The outlines, the supply
taps and the pin edges are those of the earlier releases, and the pins lie at new places along their
edges (the Cordonbleu-RUDP integration notes, section Taking release 1.3).

Release 1.2 is commit `07f1538`, release 1.0 is commit `d307ff7`, and release 1.1's metal-only ECO
(patches, scripts, configurations) is kept in `eco/` and runs at commit `9f23af2`.

## Targets and results

Runs named below, all of release 1.3 (record `runs/28_release_1_3.rst`): **L** is the whole
sign-off run of `rudp_link` at commit `6574a64` and **T** that of `rudp_top` at `8c69b95`, both with
the build inputs of `b3dd690`; **C** is the project checks on the same layouts and sign-off
outputs. Earlier releases' figures are in their records.

| Target (the specification's limit) | Measured | Run |
|---|---|---|
| A restart cancels every packet of the stream still being received, also one whose word 0 waits in the input register | `+test=restart,restart_held` passes on the RTL and on both levels' final netlists | L, T |
| A pending range is taken when the top takes it, its retry interval runs from then, and an untaken range that `head` passes is dropped | `+test=latency,ranges_held` passes | L, T |
| Register accesses across a reset of one domain as the interface gives | `+test=resets,reset_cut` passes | L, T |
| A table access that memory BIST catches after it has started is dropped, and the core side is idle within the `reg_rst_n` minimum during BIST | `+test=mbist,bist_cut` passes: 18 rounds, each caught access and each first access after `reg_rst_n` acknowledged within 16 `reg_clk` cycles | L, T |
| Data headers of version 0x01 and 0x02 accepted, every other version a header error, NACK version 0x01 | `+test=errors,version2` passes | L, T |
| Setup at 8.695 ns, slow corner, all four modes | partition +0.254 ns; top +0.076 ns; flat across levels +0.100 ns | L, T, C |
| Hold at slow and fast, all four modes | partition +0.093 ns; top +0.127 ns; flat across levels +0.093 ns | L, T, C |
| Port budgets (link and NACK 3.5 ns, host 4.8 ns, register 20 ns) | constraints hold the limits in every mode (sdc, constrained, exceptions pass) | L, T |
| Latency, last header word to first host write, at most 12 cycles | 10 cycles | T |
| Host port busy with back-to-back 272-byte packets, at least 94.0% | 94.12% | T |
| Die area goals (1,106,100 and 5,744,000 um2) | 1,106,028 and 5,743,937 um2, the frozen outlines | L, T |
| Partition utilization 53% +/- 1 | 53.15% | C |
| Top utilization 54% +/- 1; channels at most 30 um | 53.94%; 11.34 um | C |
| Routing layers (partition Metal1-5, top to TopMetal1, TopMetal2 power only) | routing checks pass at both levels | L, T |
| Static IR, at most 2% per rail at 1.25 x full load (partition 0.96%, top 0.64% at full load), power read over the full-load window | partition 0.107% at 21.23 mW; top 0.427% (VDD) and 0.492% (VSS) at 114.46 mW; both levels summed at 1.25 x load 0.305% | L, T, C |
| Supply current density under 70% of the LEF limit at 1.25 x full load | partition 32.09%, top 34.02% | C |
| Idle standard-cell power at most 15% of full load | 11.72% (9.84 of 84.00 mW) | C |
| Antenna clean | clean at both levels; the top's GDS also with a stricter copy of the kit's deck (0 markers) | L, T, C |
| Fill merged, density and LVS clean on the final GDS | DRC and LVS clean at both levels; density judged on the top's merged GDS, clean; the kit's grid, angle, pin and forbidden-layer rules with the kit SRAMs as black boxes find no marker; TopMetal2 lines at least 5 um apart | L, T, C |
| Every switching port behind a buffer | both levels pass the electrical check (37 of 37 items each) | L, T |
| Decap at least 5% of cell area | partition 5.18%, top 5.12% | C |
| Spare groups near 1% of instances, every cell within 150 um | partition 1.11%, 133.1 um; top 1.25%, 147.7 um | C |
| Scan chains of at most 1,000 flops, shift through every chain | 20 chains flushed on the final netlists, longest 976 | C |
| No control output unknown after reset (four-state), judged past the sweep | 0 unknown samples over 1,004 `core_clk` cycles after release, on the RTL and on the final netlists | C |
| Memory BIST and all bench runs on the final netlist | pass from three random starts and all ones at both levels, BIST with its five planted faults | L, T |
| Hand-off views | built from the checkout; the committed LEF, SDC, reports, tap list and manifests equal the built ones (`rebuilt`, 8 and 9 items) | L, T |
| Coverage at least 90% of lines and branches | partition 99.31% lines, 98.26% branches; top 99.18% and 98.49% | L, T |
| Mutants: 26 of 30 over all, 14 of 20 in control logic | partition 29 of 30 and 16 of 20; top 27 of 30 and 19 of 20; every survivor is settled by a formal check of the project | L, T |
| Placed cells (the specification's table, corrected to the measured sizes) | 17,683 a partition; 23,167 of the top's own | L, T |

## Status

Closed:

- Both levels of release 1.3 signed off in whole runs on the filled GDS: timing in all four modes
  at three corners, DRC with density on the top's merged GDS, LVS, antenna, IR and power over the
  full-load window, electrical rules, bench, gate-level simulation, coverage, mutants, equivalence
  and crossings.
- Nothing is open in `signoff/pending`.
- Every project check passes on the release 1.3 layouts (table above, run **C**).
- The hand-off views build from the checkout, and sign-off's `rebuilt` check finds the committed
  views under `handoff/` equal to the built ones.
- The integration notes (`doc/integration.rst`) say what the chip team replaces to take release 1.3.

Open: nothing that fails. The known weaknesses that remain are listed at the end of this file.

The outlines are frozen at 1,540.00 x 718.20 um for the partition and 1,736.64 x 3,307.50 um for
the top, and the top's ten TopMetal2 supply taps are the ones locked in
`signoff/rudp_top.limits.toml`. Density of every layer is judged on the top's merged GDS, over the
partitions too: TopMetal2 is the top's supply layer, so the partition draws none, and its own DRC
runs without the density rules. With the partition passed, the top's DRC and LVS take it as a
black box; `make check-offgrid LEVEL=rudp_top` still runs the kit's grid rules on the merged GDS
with the kit SRAMs as black boxes.

The planned sizes of the specification (14,000 placed cells a partition, 11,600 of the top's own)
were estimates made before the first synthesis. They are corrected to the measured 17,683 and
23,167, with the cells of each level counted by class in the Cordonbleu-RUDP specification,
section Placed cells by class. Nothing was padded or cut to move the count.

## Running it

The test command, which `.ci/run` calls:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants), the
partition's flow through global placement with the floorplan and scan check, equivalence of that
netlist with the RTL and the early sign-off of both levels, the project checks on their bad
inputs, the proofs of the surviving mutants and the spare ECO script on a fix that it must refuse.
It took 24 min 9 s from a fresh clone with an empty home folder at commit `f032eea`, beside a
rebuild of both levels' layouts in another clone on the same machine.

| Target | What it does |
|---|---|
| `make signoff` | every level from a clean checkout to the filled GDS and its hand-off views, then the sign-off command and the project checks |
| `make signoff-link SIGNOFF_FLAGS=--record` | the partition's whole sign-off run, recording its figures in `runs/signoff.csv` |
| `make cell-classes` | each level's placed cells by class |
| `make picture-top`, `make picture-link` | the layout pictures in `doc/images/` |
| `make check-taps-faults-top` | the top's floorplan on a limits file whose tap misses its strap, which must stop |
| `make gds-link`, `make gds-top` | one level to its filled GDS |
| `make handoff` | each level's GDS, LEF, Liberty, netlists, SPEF, standalone SDC per mode, IR and spare-cell reports, the top's tap list and a manifest in `build/handoff/`, once that level's sign-off run has judged the same final DEF |
| `make handoff-views` | copies the small text views (LEF, SDC, reports, tap list, manifest) to `handoff/`, which sign-off's `rebuilt` check compares with the built ones |
| `make clock-insertion LEVEL=rudp_top` | the insertion delay of each clock at each corner, across the hierarchy, on the final netlists (part of `make signoff`) |
| `make spare-eco-link SPARE_ECO=FILE`, `make spare-eco-top SPARE_ECO=FILE` | a metal-only fix with the spare groups on a level's final layout, written to `build/spare_eco/LEVEL` with its GDS; it stops if any cell was added, moved or resized (see the Cordonbleu-RUDP integration notes, section Metal-only fixes with the spare groups) |
| `make spare-eco-equivalence-link` | the partition's fixed netlist proved against the RTL |
| `make check-spare-eco-faults-link` | the spare ECO script on a fix that resizes a cell, which it must refuse (part of `make ci`) |
| `make checks-handoff` | times every mode at the slow and fast corners with each level's hand-off SDC and with the project's constraints, and fails on any difference in worst slack, endpoint counts or any endpoint's slack |
| `make model` | the two Murphi protocol models (outside CI; needs the Debian package rumur) |
| `make check-tests` | every project check on its bad input, each of which must fail |
| `make proof-survivors` | formal proofs that eight mutants which the bench leaves alive change no output of their level (two of them across the partition and the top), and the table arbiter's grant order, which a ninth breaks (part of `make ci`, about 4 min) |
| `make check-proof-arbiter` | the module-level proof for the arbiter's survivors (98 by default), which fails because they change the arbiter's outputs (a listed miss: 104 is settled by proofs at the partition, and 98 breaks the grant order) |
| `make check-antenna-strict LEVEL=rudp_top` | a level's GDS against a stricter copy of the kit's antenna deck (part of `make signoff`, about half an hour at the top) |
| `make check-offgrid LEVEL=rudp_top` | the kit deck's grid, angle, pin and forbidden-layer rules on a level's GDS with every kit SRAM as a black box (part of `make signoff`; the top's DRC takes the passed partition as a black box and no longer reads those pins) |

`build/` is a link to a scratch folder and is never committed.

### Sign-off

For release 1.3 the steps of `make signoff` were run one at a time in the working build, 8 threads
for every layout step and `-j 6` to `-j 8` for the sign-off command (run record 28): the partition
to its filled GDS and views in 5 min, its parasitics, power and IR in 10 min, its hand-off in 2 min
and its whole run in 44 min (at `-j 7`, beside CI); the top to its filled GDS and views in 7 min,
its parasitics, power and IR in 9 min, its hand-off in 3 min and its whole run in 44 min (beside the
project checks); the project checks of the top in 29 min at four at a time, those of the partition
in 3 min. Peak memory was not recorded; no swap was set up.

`make signoff` builds each level to its filled GDS, runs the sign-off command's parasitics and IR
checks alone, builds the level's hand-off views from them, and then runs the whole sign-off, which
compares the committed views with the built ones; the project checks of both levels follow. It
needs 16 GB of memory and swap together for the partition's run and 24 GB for the top's, or
72 GB when the partition's run has not passed, since the top's DRC then judges the partition's GDS
inside. It checks memory and swap together before it starts and stops with a message when they
are short (`make check-memory-rudp_top`). For release 1.0 on this machine (15 cores, 47 GB of
memory and a 32 GB swap file, 8 threads), `make signoff` took 2 h 18 min from an empty build
folder. Where swap is needed, a swap file is set up as usual:

    fallocate -l 32G /var/cache/swapfile && chmod 600 /var/cache/swapfile
    mkswap /var/cache/swapfile && swapon /var/cache/swapfile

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
| `eco/` | release 1.1's metal-only ECO, kept for reference outside the build and CI; it runs at commit `9f23af2` (`eco/README.rst`) |
| `designs/` | the partition's design description |
| `runs/` | run table (`runs/runs.csv`) and records of the runs that decided something |
| `tests/cases/` | the bad inputs on which each project check is seen to fail |

## Open items and known weaknesses

Nothing is open in `signoff/pending`, and nothing fails. What remains is listed here.

- **Pins moved**: release 1.3 is a new layout, and the pin placer put 466 of the top's 514 signal
  pins at new places along the same edges as release 1.2 (by up to 369 um), 36 of the south pins
  on the other of Metal2 and Metal4; the outline and the supply taps did not move. Chip-level
  routing to the block follows the new abstract. Pins held at release 1.2's places were not tried.
- **Sign-off not repeated from a clean checkout**: the sign-off runs of release 1.3 were made in
  the working build, stage by stage (run record 28). A fresh clone of `f032eea` rebuilt both
  levels' final DEFs with the working build's sha256, and sign-off's `rebuilt` check finds the
  committed hand-off views equal to the ones built, but `make signoff` and the release runs were
  not repeated in a fresh clone for this release.
- **`make gds-top` in an empty build**: it stops with `stamp: missing input
  build/flow_link/views/rudp_link_slow.lib`, since the top's partition stamp does not ask for the
  partition's views. `make gds-link views-link gds-top` (the order of `make signoff`) builds both.
- **IR margin at the top**: at 114.46 mW the top reads 0.427% (VDD) and 0.492% (VSS) against its
  share of 0.64%. The strip's rows reach their straps through one via column each, which the
  strip's vertical tracks leave no room to widen.
- **Several tests in one bench run**: sign-off allows twelve bench runs, so `+test=` takes a comma
  list and runs each name after a reset of both domains, the bench and the model (`errors,version2`,
  `latency,ranges_held`, `restart,restart_held`, `resets,reset_cut`, `mbist,bist_cut`). Any part
  failing fails the run.
- **Retry interval counted in ticks**: a taken range is freed at the `RETRY_TICKS`-th retry tick
  after the take, so `(RETRY_TICKS - 1) x 256 + 1` to `RETRY_TICKS x 256` cycles after it, as the
  interface's ticks of 256 cycles give. The bench allows for the first tick being short.
- **Hand-off manifests**: each manifest names the last commit of the build inputs, so a commit to
  any input changes every manifest's commit column, and `make handoff-views` must follow it.

- **Setup margin at the top**: the top's worst setup path runs from the core reset synchronizer's
  release register to link 0's `core_rst_n` pin, at +0.076 ns, followed by the descriptor-offset
  compare into the host writer's `result_ok` (+0.121 ns) and the paths from `host_wready` into
  the link ports' entry registers (+0.149 ns, 4.8 ns outside). The top's ECO ended at +0.249 ns
  in the flow's extraction, short of its 0.3 ns aim, because sign-off's largest RC reads some
  paths slower than the flow's extraction.
- **Hold buffers at the top**: 1,808 of the top's 23,167 placed cells. Most follow from the depth
  of the top's tree, which delays its registers to the partitions' own insertion delay (the
  Cordonbleu-RUDP specification, section Placed cells by class). A shallower partition tree would
  take fewer.
- **Tie-cell chains**: repair_design still buffers the fanout of constants (485 buffers and
  inverters in a partition). The ECO stages now judge their drivers by the delay calculator
  (`flow/lib/report.tcl`), since the flow's timer gives those nets no slew; giving each load its
  own tie cell instead was not tried.
- **Surviving mutants**: both levels meet the mutant bars. Each survivor of release 1.3's runs has
  a test or a proof: top 13, 23, 25 and 95, and partition 24, 97, 99, 103 and 108 (drawn in
  release 1.2 as 24, 98, 101, 104 and 109, the numbers that the proof files and the text below
  keep). The numbers are those of each run's draw, and the proof files keep the numbers of the
  draw that first left the mutant alive. `make proof-survivors` (in CI, about 4 min) proves three
  equivalent by k-induction on a miter of the module and its mutated copy, from reset, with every
  output compared in every cycle: the gap scanner's last bit loaded outside its search (top 95),
  the checksum compare's bit 3
(partition 24, drawn as 25 in release 1.0) and the RESTART case of the restart's word count
  (partition 109), whose miter assumes the core reset that the interface asks for after memory
  BIST and compares the word count where the arbiter reads it. A march engine's fail flag never
  cleared (partition 30 of release 1.2's first run) is caught by
  `test=mbist` since commit `4c916a9`, and the commit queue's record shift (partition 105 of
  release 1.0) by a case of `test=errors` since commit `4cb2f8f`. Six more are settled by formal
  checks, not by the bench:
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
    Cordonbleu-RUDP specification gives in section Decisions (a commit before a register operation that has waited fewer than three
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
    request byte. It survived in release 1.3's top run T, as in release 1.2 and runs 22 and 23 and in the CI run at
    `5d7e151`.
    `check-proof-request-write` proves the partition unchanged by it in the top: with the register
    fabric sending the request bytes and the link registers serving the request, each behind its
    root clock gate, the mutant's outputs equal the original's but the flag, and the flag is equal
    in every cycle in which the link registers can read it (k-induction over eight clock cycles).

  Every mutant that the bench leaves alive at either level thereby has a test or a proof.
