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
run 24 (commit `d59f11c`), which release 1.0 rebuilt byte for byte, drawn by `make picture-top` and
`make picture-link`. Release 1.1 changes six nets inside each partition, which the pictures do not
resolve.

The documents are in `doc/`: the specification (`doc/specification.rst`), the interface of the
ports and registers (`doc/interface.rst`), the review table (`doc/design_review.rst`) and the
integration notes (`doc/integration.rst`).

## Release 1.1

**This is release 1.1 of Cordonbleu-RUDP, at commit `9f23af2`.** A partition now accepts data
headers of version 0x02 beside 0x01; every other version is still a bad header, and NACK packets
keep version 0x01 (the Cordonbleu-RUDP interface, section Link input). The change was made on
release 1.0's layouts with metal and via layers alone:

- The RTL and bench changes are patches in `eco/`, which make applies to copies of `rtl/` and `tb/`
  in `build/eco1/src`. `rtl/` and `tb/` are release 1.0's and belong to the locked reference.
- `eco/release_1_1_link.tcl` joins the mux and the inverter of spare group `spare_2_4` (87.0 and
  77.8 um from the gate that they feed) into the version check of the released partition. Six nets
  were routed again; no cell was added, removed, moved or resized.
- The top's own layout is release 1.0's byte for byte. It is assembled again with the new
  partition's views and GDS.
- The masks that change are Metal1 to Metal5 and Via1 to Via4, at both levels; no base layer
  changes (`handoff/eco1/LEVEL/LEVEL_masks.txt`).

From a clean checkout with an empty build folder, `make release-1.1` rebuilt release 1.0's final
databases (with the sha256 of the release record), made the ECO, judged both levels with
`signoff/rudp_link_eco1.toml` and `signoff/rudp_top_eco1.toml`, proved the ECO netlist against
the patched RTL and ran every project check on the new layouts. `signoff run --release` of both
configurations then read **SIGNOFF PASS**. The record is `runs/26_release_1_1.rst`.

Release 1.0 (commit `d307ff7`, record `runs/25_release_1_0.rst`) is still built by `make signoff`
from `rtl/` and `tb/`, and its sign-off configurations are `signoff/rudp_link.toml` and
`signoff/rudp_top.toml`.

## Targets and results

Runs named below, all of release 1.1 at commit `9f23af2` (record `runs/26_release_1_1.rst`):
**L** is the `signoff run --release` of `rudp_link-eco1` and **T** that of `rudp_top-eco1`; **C**
is the project checks that `make release-1.1` ran on the same layouts and sign-off outputs.
Release 1.0's figures are in `runs/25_release_1_0.rst`; where release 1.1 moved one, the table
gives both.

| Target (the specification's limit) | Measured | Run |
|---|---|---|
| Data headers of version 0x01 and 0x02 accepted, every other version a header error, NACK version 0x01 | `+test=errors,version2` passes on release 1.1's RTL and on both levels' final netlists from three random starts and all ones; it fails on release 1.0's RTL and final partition netlist | L, T |
| Metal-only change (release 1.1's goals: no cell added, removed, resized or moved) | partition 0, 0, 0, 0 with 6 nets rerouted, and placement, base layers, pins, pin order, outline, clock tree, TopVia1 and TopMetal1 unchanged (`frozen`, 9 of 9 items); top 0, 0, 0 from release 1.0's netlist (`frozen`, 4 of 4), and its final DEF and netlist release 1.0's byte for byte (0 moved, 0 rerouted) | L, T, C |
| Masks that change | Metal1 to Metal5 and Via1 to Via4 at both levels; no base layer (`handoff/eco1/LEVEL/LEVEL_masks.txt`) | C |
| ECO netlist against the patched RTL | proved (sign-off `equiv` with the patched RTL's own netlist and `rtl` with the RTL; `make eco1-equivalence`) | L, C |
| Setup at 8.695 ns, slow corner, all four modes | partition +0.352 ns; top +0.180 ns; flat across levels +0.205 ns | L, T, C |
| Hold at slow and fast, all four modes | partition +0.075 ns; top +0.109 ns; flat across levels +0.075 ns | L, T, C |
| Port budgets (link and NACK 3.5 ns, host 4.8 ns, register 20 ns) | constraints hold the limits in every mode (sdc, constrained, exceptions pass) | L, T |
| Latency, last header word to first host write, at most 12 cycles | 10 cycles | T |
| Host port busy with back-to-back 272-byte packets, at least 94.0% | 94.12% | T |
| Die area goals (1,106,100 and 5,744,000 um2) | 1,106,028 and 5,743,937 um2, the frozen outlines | L, T |
| Partition utilization 53% +/- 1 | 52.83% | C |
| Top utilization 54% +/- 1; channels at most 30 um | 53.90%; 11.34 um | C |
| Routing layers (partition Metal1-5, top to TopMetal1, TopMetal2 power only) | routing checks pass at both levels | L, T |
| Static IR, at most 2% per rail at 1.25 x full load (partition 0.96%, top 0.64% at full load) | partition 0.062%; top 0.480% at 61.48 mW (release 1.0: 61.47 mW); both levels summed at 1.25 x load 0.171% | L, T, C |
| Supply current density under 70% of the LEF limit at 1.25 x full load | partition 10.49%, top 33.59% | C |
| Idle standard-cell power at most 15% of full load | 12.13% (10.20 of 84.10 mW; release 1.0: 84.09 mW) | C |
| Antenna clean | clean at both levels; the top's GDS also with a stricter copy of the kit's deck (0 markers) | L, T, C |
| Fill merged, density and LVS clean on the final GDS | DRC and LVS clean at both levels; density judged on the top's merged GDS, clean; the kit's grid, angle, pin and forbidden-layer rules with the kit SRAMs as black boxes find no marker; TopMetal2 spacing of wide lines clean | L, T, C |
| Every switching port behind a buffer | both levels pass the electrical check (37 of 37 items each) | L, T |
| Decap at least 5% of cell area | partition 5.21%, top 5.05% | C |
| Spare groups near 1% of instances, every cell within 150 um | partition 1.13%, 134.8 um, 2 spare cells in use by release 1.1; top 1.33%, 143.6 um | C |
| Scan chains of at most 1,000 flops, shift through every chain | 20 chains flushed on the final netlists, longest 975 | C |
| No control output unknown after reset (four-state) | 0 unknown samples on the patched RTL and on the final netlists | C |
| Memory BIST and all bench runs on the final netlist | pass from three random starts and all ones at both levels, BIST with its four planted faults | L, T |
| Hand-off views | built from the checkout; the committed LEF, SDC, reports, tap list, mask-layer lists and manifests equal the built ones (`rebuilt`, 9 and 10 items) | L, T |
| Coverage at least 90% of lines and branches | partition 99.28% lines, 98.19% branches; top 99.22% and 98.42% | L, T |
| Mutants: 26 of 30 over all, 14 of 20 in control logic | partition 29 of 30 and 17 of 20; top 27 of 30 and 19 of 20 (release 1.0: 16 of 20 and 28 of 30); every survivor is settled by a formal check of the project | L, T |
| Placed cells (the specification's table, corrected to the measured sizes) | 17,337 a partition; 23,040 of the top's own | L, T |

## Status

Closed:

- Both levels of release 1.1 signed off in release runs on the filled GDS: timing in all four
  modes at three corners, DRC with density on the top's merged GDS, LVS, antenna, IR, power,
  electrical rules, bench, gate-level simulation, coverage, mutants, equivalence, crossings and the
  frozen comparison with release 1.0.
- Nothing is open in `signoff/pending`.
- Every project check passes on the release 1.1 layouts (table above, run **C**).
- The hand-off views of both releases build from the checkout, and sign-off's `rebuilt` check finds
  the committed views under `handoff/` (release 1.0) and `handoff/eco1/` (release 1.1) equal to the
  built ones.
- The release 1.1 bench fails on release 1.0's RTL and final partition netlist
  (`make eco1-case-on-release-1-0`) and passes on release 1.1's.
- The integration notes (`doc/integration.rst`) say what the chip team replaces to take release 1.1
  in place of 1.0.

Open: nothing that fails. The known weaknesses that remain are listed at the end of this file.

The RTL of release 1.0 is frozen at commit `7b2797f` and locked. Release 1.1's RTL is that RTL with
`eco/release_1_1_rtl.patch`.

The outlines are frozen at 1,540.00 x 718.20 um for the partition and 1,736.64 x 3,307.50 um for
the top, and the top's ten TopMetal2 supply taps are the ones locked in
`signoff/rudp_top.limits.toml`. Density of every layer is judged on the top's merged GDS, over the
partitions too: TopMetal2 is the top's supply layer, so the partition draws none, and its own DRC
runs without the density rules. With the partition passed, the top's DRC and LVS take it as a
black box; `make check-offgrid LEVEL=rudp_top` still runs the kit's grid rules on the merged GDS
with the kit SRAMs as black boxes.

The planned sizes of the specification (14,000 placed cells a partition, 11,600 of the top's own)
were estimates made before the first synthesis. They are corrected to the measured 17,337 and
23,040, with the cells of each level counted by class in the Cordonbleu-RUDP specification,
section Placed cells by class. Nothing was padded or cut to move the count.

## Running it

The test command, which `.ci/run` calls:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants), the
partition's flow through global placement with the floorplan and scan check, equivalence of that
netlist with the RTL and the early sign-off of both levels, the project checks on their bad
inputs, the proofs of the surviving mutants, the spare ECO script on a fix that it must refuse, the
mask-layer list on a moved base-layer shape, and the design and bench checks of release 1.1 on its
patched sources. It took 9 min 20 s from a fresh clone with an empty home folder at commit
`5209cbe`.

| Target | What it does |
|---|---|
| `make release-1.1` | release 1.1 from a clean checkout: release 1.0's final databases (checked against the release record's sha256), the ECO, sign-off of both ECO configurations with their hand-off views, the ECO netlist proved against the patched RTL, the top's layout held to release 1.0's, and the project checks (see Sign-off below) |
| `make signoff` | release 1.0: every level from a clean checkout to the filled GDS and its hand-off views, then the sign-off command and the project checks |
| `make eco1-src`, `make eco1-synth` | the patched copies of `rtl/` and `tb/` in `build/eco1/src`, and the patched partition's reference netlist |
| `make eco1-link`, `make eco1-top` | the ECO on the partition's final layout, and the top assembled again around it, each with its views and GDS in `build/eco1/LEVEL` |
| `make signoff-link-eco1`, `make signoff-top-eco1` | one level of release 1.1: sign-off's parasitics and IR, its hand-off in `build/handoff/eco1/LEVEL`, then the whole run |
| `make checks-link-eco1`, `make checks-top-eco1` | the project checks on release 1.1's layouts and sign-off outputs, four at a time |
| `make handoff-eco1`, `make handoff-views-eco1` | release 1.1's hand-off views, and the copy of its small text views (with each level's mask-layer list) to `handoff/eco1/` |
| `make check-release-1-0` | release 1.0's final DEFs against the sha256 of its release record |
| `make eco1-equivalence`, `make check-eco1-top-unchanged` | the ECO netlist proved against the patched RTL; the top's final DEF and netlist compared with release 1.0's byte for byte (`make check-case-eco1-top-unchanged` shows it failing on the partition) |
| `make eco1-case-on-release-1-0` | release 1.1's bench on release 1.0's RTL and final partition netlist, where its version run must fail |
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
| `make proof-survivors` | formal proofs that eight mutants which the bench leaves alive change no output of their level (two of them across the partition and the top), and the table arbiter's grant order, which a ninth breaks (part of `make ci`, about 3 min) |
| `make check-proof-arbiter` | the module-level proof for the arbiter's survivors (98 by default), which fails because they change the arbiter's outputs (a listed miss: 104 is settled by proofs at the partition, and 98 breaks the grant order) |
| `make check-antenna-strict LEVEL=rudp_top` | a level's GDS against a stricter copy of the kit's antenna deck (part of `make signoff`, about half an hour at the top) |
| `make check-offgrid LEVEL=rudp_top` | the kit deck's grid, angle, pin and forbidden-layer rules on a level's GDS with every kit SRAM as a black box (part of `make signoff`; the top's DRC takes the passed partition as a black box and no longer reads those pins) |

`build/` is a link to a scratch folder and is never committed.

### Sign-off

`make release-1.1` builds release 1.0's final databases of both levels and checks their sha256,
makes the ECO and assembles the top again, runs each level's sign-off in three steps (parasitics
and IR, the hand-off, the whole run), proves the ECO netlist against the patched RTL, holds the top
to release 1.0's layout and runs the project checks four at a time. It needs the same memory as
`make signoff` and checks it first. For release 1.1 on this machine it took 1 h 7 min from an empty
build folder (5 min for release 1.0's databases, 20 min for the partition's sign-off, 23 min for
the top's, 14 min of project checks), and the release runs took 10 min (partition) and 17 min
(top). The machine used at most 15.6 GB and no swap.

`make signoff` builds each level to its filled GDS, runs the sign-off command's parasitics and IR
checks alone, builds the level's hand-off views from them, and then runs the whole sign-off, which
compares the committed views with the built ones; the project checks of both levels follow. It
needs 16 GB of memory and swap together for the partition's run and 24 GB for the top's, or
72 GB when the partition's run has not passed, since the top's DRC then judges the partition's GDS
inside. It checks memory and swap together before it starts and stops with a message when they
are short (`make check-memory-rudp_top`). For release 1.0 on this machine (15 cores, 47 GB of
memory and a 32 GB swap file, 8 threads), `make signoff` took 2 h 18 min from an empty build
folder: 31 min for the partition and 42 min for the top to their sign-off, 66 min of project
checks. `make handoff` then took 2 min, and the release runs 15 min (partition) and 31 min (top).
The machine used at most 14.0 GB and no swap. Where swap is needed, a swap file is set up as
usual:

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
| `handoff/` | the committed hand-off views of each level, generated by `make handoff` and `make handoff-views`; release 1.1's under `handoff/eco1/` |
| `eco/` | release 1.1: the RTL and bench patches, the ECO script, the top's assembly script and their make rules |
| `designs/` | the partition's design description and those of release 1.1 |
| `runs/` | run table (`runs/runs.csv`) and records of the runs that decided something |
| `tests/cases/` | the bad inputs on which each project check is seen to fail |

## Open items and known weaknesses

Nothing is open in `signoff/pending`, and nothing fails. What remains is listed here.

- **The top's frozen comparison in release 1.1**: sign-off's `frozen` check refuses a start that
  is byte-identical to the final layout (`frozen.start is the final layout itself`), and the top's
  final DEF is release 1.0's byte for byte. `signoff/rudp_top_eco1.toml` therefore starts from
  release 1.0's final netlist, which holds the top's ports, netlist, clock tree and logic (cells
  added, removed and resized all 0), and `make check-eco1-top-unchanged` holds the DEF and netlist
  byte for byte, which gives cells moved and nets rerouted (0) and keeps every layer. On a start
  that differed in one comment line the check ran and found 0 changes in every kind; the project's
  DEF carries no such line.
- **Masks of release 1.1**: the ECO routes each touched net again whole, so the two long nets
  that feed the spare cells (bit 9 and the inverse of bit 8, 560 to 750 um) changed their wires on
  Metal4 and Metal5 too, and nine metal masks change. A fix that kept those nets' wires and added
  only the branches to the spares would change fewer masks; it was not tried.
- **One bench run for two tests**: sign-off allows twelve bench runs, so release 1.1's version run
  follows the errors run in one simulation (`+test=errors,version2`), with both domains, the bench
  and the model reset in between. Either part failing fails the run.
- **Hand-off manifests**: each manifest names the last commit of the build inputs, so a commit to
  any input changes every manifest's commit column, and `make handoff-views handoff-views-eco1`
  must follow it. Release 1.0's manifests were written again this way for release 1.1; every
  sha256 in them is unchanged.

- **Setup margin on the host inputs**: the top's worst setup paths run from `host_awready` and
  `host_wready` (4.8 ns outside) to the link ports' descriptor registers, at +0.180 ns. Inside the
  block the delay goes to the handshake decode and its fanout to the four link ports (1.9 ns), two
  hold cells on the path (0.57 ns) and the port buffer (0.16 ns), with about 0.02 ns of wire, so
  placement does not make it long. The ECO stage aims 0.3 ns past zero, because sign-off's
  largest RC reads some paths up to 0.17 ns slower than the flow's extraction.
- **Weak drivers on a long net**: the descriptor-offset compare into `u_host.result_ok` keeps an
  `o21ai_1` and a `nor2_1` that drive long wires with 0.56 and 1.07 ns slews, within the slew
  limit; the path into `u_host.result_ok[0]` reads +0.611 ns at the slow corner in release 1.0.
- **Hold buffers at the top**: 1,772 of the top's 23,040 placed cells. Most follow from the depth
  of the top's tree, which delays its registers to the partitions' own insertion delay of about
  4 ns (the Cordonbleu-RUDP specification, section Placed cells by class). A shallower partition
  tree would take fewer.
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
    request byte. Sign-off set it aside by its own rule and drew another in T, but counted it as a
    survivor in runs 22 and 23 and in the CI run at `5d7e151`, where it reached its 30 s CPU limit.
    `check-proof-request-write` proves the partition unchanged by it in the top: with the register
    fabric sending the request bytes and the link registers serving the request, each behind its
    root clock gate, the mutant's outputs equal the original's but the flag, and the flag is equal
    in every cycle in which the link registers can read it (k-induction over eight clock cycles).

  Every mutant that the bench leaves alive at either level thereby has a test or a proof.
