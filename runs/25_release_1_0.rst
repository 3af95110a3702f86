Release 1.0
===========

Release 1.0 is commit ``d307ff7``. It was built, judged and handed off from a
fresh clone of that commit with an empty build folder (a link to an empty
folder under ``/var/cache``), on the machine of the earlier runs: 15 cores,
47 GB of memory and a 32 GB swap file, 8 threads for every layout step and
``-j 8`` for the sign-off command. The commands, in order::

    make signoff
    make handoff
    make handoff-views        then: git status --porcelain handoff   (empty)
    signoff run signoff/rudp_link.toml --release -j 8
    signoff run signoff/rudp_top.toml --release -j 8

Both release runs read SIGNOFF PASS (874 s and 1,869 s); the top's took the
partition's release run as its partition report. Lines of their output::

    signoff run signoff/rudp_link.toml --release -j 8
    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  drc          3 of 3 items passed, 464 s
    PASS  lvs          12 of 12 items passed, 668 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rudp_link: 30 passed; not applicable: lock, frozen, levels, faults

    signoff run signoff/rudp_top.toml --release -j 8
    PASS  rebuilt      9 of 9 items passed, 0 s
    PASS  lvs          12 of 12 items passed, 956 s
    PASS  drc          3 of 3 items passed, 1860 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rudp_top: 31 passed; not applicable: lock, frozen, faults

Nothing was open: ``signoff/pending`` is empty. ``lock`` is not applicable in
a fresh clone, since the locked reference of the specification's limits lies
outside the repository; ``signoff lock`` in the working repository at the same
commit reads LOCK PASS (0 of 2 locked files missing or changed). ``frozen``,
``levels`` (partition) and ``faults`` have nothing to judge: no start database
is frozen, the partition contains no hardened level, and no project fault is
listed.

The layouts are byte-identical to those of run 24 (commit ``d59f11c``): the
final DEF of each level has the same sha256 (partition ``782c2adb...``, top
``46dd4b2c...``), and so have the GDS, netlists, Liberty views and SPEF of
the hand-off.
Every figure below therefore equals run 24's, and the record check, which
compares the main figures with ``runs/signoff.csv``, passed at both levels
(20 and 21 items).

Steps, time and memory
----------------------

``make signoff`` runs, for each level, the flow to the filled GDS, a first
sign-off run of parasitics and IR alone, the level's hand-off views from it,
and the whole sign-off run, which compares the committed views with those
just built; then the project checks of both levels. Times are wall clock.
The memory column is the largest resident set of any one process of the
step; the machine's memory and swap in use were sampled every 20 s, other
work included.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Time
     - Largest process
   * - ``make signoff``, in all
     - 2 h 18 min 28 s
     - 10.5 GB
   * - within it, partition flow to the filled GDS and views
     - 2 min 46 s
     - 
   * - within it, partition: parasitics and IR, hand-off, whole sign-off run (SIGNOFF PASS)
     - 28 min 36 s
     - 
   * - within it, top flow to the filled GDS
     - 4 min 53 s
     - 
   * - within it, top: parasitics and IR, hand-off, whole sign-off run (SIGNOFF PASS)
     - 36 min 40 s
     - 
   * - within it, project checks of the partition
     - 3 min 42 s
     - 
   * - within it, project checks of the top
     - 61 min 51 s
     - 
   * - ``make handoff``
     - 2 min 20 s
     - 0.4 GB
   * - ``make handoff-views``
     - under 1 s
     - 
   * - ``signoff run signoff/rudp_link.toml --release``
     - 14 min 34 s
     - 3.3 GB
   * - ``signoff run signoff/rudp_top.toml --release``
     - 31 min 9 s
     - 10.7 GB
   * - in all
     - 3 h 6 min 31 s
     - 

The steps within ``make signoff`` are timed from the files that each one
left. The top's checks ran one after another here; the longest are the
strict antenna deck (20 min), the off-grid rules (9 min), flat timing of
four modes at two corners (6.5 min), the idle-power simulation (12 min) and
clock insertion at three corners (2 min).

Memory and swap in use over the whole machine peaked at 14.0 GB during
``make signoff`` (its first 35 minutes shared the machine with a CI run and
a partial sign-off of the spare ECO layout), 8.5 GB during the partition's
release run and 13.5 GB during the top's. No swap was used.

Figures
-------

Every figure of the README's table, from the release runs (**L**, **T**)
and from the project checks that ``make signoff`` ran on the same layouts
and sign-off outputs (**C**):

.. list-table::
   :header-rows: 1
   :widths: 40 48 12

   * - Target (the specification's limit)
     - Measured
     - Run
   * - Setup at 8.695 ns, slow corner, all four modes
     - partition +0.352 ns; top +0.180 ns; flat across levels +0.205 ns
     - L, T, C
   * - Hold at slow and fast, all four modes
     - partition +0.075 ns; top +0.109 ns; flat across levels +0.075 ns
     - L, T, C
   * - Port budgets (link and NACK 3.5 ns, host 4.8 ns, register 20 ns)
     - constraints hold the limits in every mode (sdc, constrained, exceptions pass)
     - L, T
   * - Latency, last header word to first host write, at most 12 cycles
     - 10 cycles
     - T
   * - Host port busy with back-to-back 272-byte packets, at least 94.0%
     - 94.12%
     - T
   * - Die area goals (1,106,100 and 5,744,000 um2)
     - 1,106,028 and 5,743,937 um2, the frozen outlines
     - L, T
   * - Partition utilization 53% +/- 1
     - 52.83%
     - C
   * - Top utilization 54% +/- 1; channels at most 30 um
     - 53.90%; 11.34 um
     - C
   * - Routing layers (partition Metal1-5, top to TopMetal1, TopMetal2 power only)
     - routing checks pass at both levels
     - L, T
   * - Static IR, at most 2% per rail at 1.25 x full load (partition 0.96%, top 0.64% at full load)
     - partition 0.062%; top 0.480% at 61.47 mW; both levels summed at 1.25 x load 0.171%
     - L, T, C
   * - Supply current density under 70% of the LEF limit at 1.25 x full load
     - partition 10.49%, top 33.59%
     - C
   * - Idle standard-cell power at most 15% of full load
     - 12.13% (10.20 of 84.09 mW)
     - C
   * - Antenna clean
     - clean at both levels; the top's GDS also with a stricter copy of the kit's deck (0 markers)
     - L, T, C
   * - Fill merged, density and LVS clean on the final GDS
     - DRC and LVS clean at both levels; density judged on the top's merged GDS, clean; the kit's grid, angle, pin and forbidden-layer rules with the kit SRAMs as black boxes find no marker; TopMetal2 spacing of wide lines clean
     - L, T, C
   * - Every switching port behind a buffer
     - both levels pass the electrical check (37 of 37 items each)
     - L, T
   * - Decap at least 5% of cell area
     - partition 5.21%, top 5.05%
     - C
   * - Spare groups near 1% of instances, every cell within 150 um
     - partition 1.13%, 134.8 um; top 1.33%, 143.6 um
     - C
   * - Scan chains of at most 1,000 flops, shift through every chain
     - 20 chains flushed on the final netlist, longest 975
     - C
   * - No control output unknown after reset (four-state)
     - 0 unknown samples on the RTL and on the final netlists
     - C
   * - Memory BIST and all bench runs on the final netlist
     - pass from three random starts and all ones at both levels; BIST ends in 10,255 cycles and reports each planted fault (a stuck bit in a descriptor copy and in two payload buffers, a coupling fault in a bitmap) with ``mbist_fail``
     - L, T
   * - Hand-off views
     - built from the checkout; the committed LEF, SDC, reports, tap list and manifests equal the built ones (``rebuilt``, 8 and 9 items)
     - L, T
   * - Coverage at least 90% of lines and branches
     - partition 99.28% lines, 98.19% branches; top 99.22% and 98.42%
     - L, T
   * - Mutants: 26 of 30 over all, 14 of 20 in control logic
     - partition 29 of 30 and 16 of 20; top 28 of 30 and 19 of 20; every survivor is settled by a formal check of the project
     - L, T
   * - Placed cells (the specification's table, corrected to the measured sizes)
     - 17,337 a partition; 23,040 of the top's own
     - L, T

Test access on the final netlists
---------------------------------

Sign-off's ``gatesim`` ran every bench run on each level's final netlist
(the partition's inside the top's bench as ``u_link0``) from three random
starts and from all ones: 24 of 24 items at both levels, in the release runs
and in the runs of ``make signoff``. Its ``test=mbist`` run prints, on the
top's final netlist (seed 1)::

    [14358] clean: memory BIST done after 10255 cycles
    [24742] u_descriptors.g_copy[0].u_ram.u_macro port A bit 45 stuck at 1: memory BIST done after 10255 cycles
    [35121] u_link1.u_payload.u_macro port B bit 17 stuck at 0: memory BIST done after 10255 cycles
    [45501] u_link2.u_payload.u_macro port A bit 6 stuck at 1: memory BIST done after 10255 cycles
    [55880] u_link0.u_bitmap.u_macro bit 9 of word 5 cleared by a falling write to word 100: memory BIST done after 10255 cycles
    [66284] clean after faults: memory BIST done after 10235 cycles

So memory BIST ends 10,255 ``core_clk`` cycles after it starts, and each of
the four planted faults (stuck at 1 on port A of a descriptor copy, stuck at
0 on port B of ``u_link1``'s payload buffer, stuck at 1 on port A of
``u_link2``'s, and a coupling fault in ``u_link0``'s bitmap) ends with
``mbist_done`` and ``mbist_fail`` both 1, which the bench checks; the clean
runs before and after end with ``mbist_fail`` 0. The bench also checks that
each planted fault was read by the port that carries it.

``make check-scan`` traced every chain in the final netlists and shifted a
pattern through each in simulation at 40 ns a cycle::

    rudp_link  4 chains: 870, 870, 870 and 871 flops, none inverting, no scan flop off a chain
    rudp_top  20 chains: 0 to 15 of 974 or 975 flops (each partition chain with its link
              port's 104), 16 to 18 of 589, 19 of 87; none inverting, no scan flop off a chain
    CHECK scan_chains_flushed 4 PASS (limit 4 chains of at most 1000 flops, longest 871)
    CHECK scan_chains_flushed 20 PASS (limit 20 chains of at most 1000 flops, longest 975)

Clock insertion
---------------

``make clock-insertion`` (part of ``make signoff``), across the hierarchy on
the final netlists with the sign-off parasitics of each corner, in the
functional mode; late rising arrivals from the clock port in ns:

============ ======== ================================== ================================
Clock        Corner   Registers: count, min/mean/max     SRAM clock pins: count,
                                                         min/mean/max
============ ======== ================================== ================================
``core_clk`` slow     17,492: 4.353 / 4.507 / 4.624      22: 4.402 / 4.496 / 4.547
``core_clk`` typical  17,492: 2.750 / 2.848 / 2.929      22: 2.779 / 2.839 / 2.871
``core_clk`` fast     17,492: 1.875 / 1.945 / 2.009      22: 1.906 / 1.941 / 1.961
``reg_clk``  slow     87: 0.407 / 0.412 / 0.416          none
``reg_clk``  typical  87: 0.260 / 0.263 / 0.266          none
``reg_clk``  fast     87: 0.180 / 0.182 / 0.185          none
============ ======== ================================== ================================

The partition alone, from its own clock pin: 3,509 registers at 2.619 /
2.724 / 2.797 ns slow, 1.653 / 1.721 / 1.773 typical and 1.114 / 1.166 /
1.201 fast; its four SRAM clock pins at a mean of 2.720, 1.718 and 1.167 ns.

Hand-off views
--------------

``make handoff`` after ``make signoff`` rebuilt both levels' views, 16 files
for the partition and 17 for the top, and ``make handoff-views`` then left
``handoff/`` unchanged. Sign-off's ``rebuilt`` check found the committed
views equal to the built ones in ``make signoff`` and in both release runs
(8 and 9 items). After the release runs, ``make checks-handoff`` on the same
build timed every mode at the slow and fast corners with each level's
hand-off SDC and with the project's constraints (5 min 17 s)::

    CHECK handoff_sdc_differences 0 PASS (limit 0; worst slack, endpoint counts and every endpoint's slack in 4 modes at 2 corners)
    CHECK handoff_sdc_differences 0 PASS (limit 0; worst slack, endpoint counts and every endpoint's slack in 4 modes at 2 corners)

The first line is the partition's, the second the top's.

Spare ECO
---------

The metal-only ECO script was run on the working build, which holds the
release layouts byte for byte. On the partition, ``tests/cases/
spare_eco_buffer.tcl`` rerouted 4 nets with no routing violation and no
instance changed (48,195); ``make spare-eco-equivalence-link`` proved the
fixed netlist equal to the RTL; and ``signoff run signoff/rudp_link.toml -D
flow=build/spare_eco/rudp_link --only routing,antenna,drc,lvs,equiv,structure``
passed all six checks (15 min 43 s). On the top, ``tests/cases/
spare_eco_buffer_top.tcl`` rerouted 4 nets with no violation and no instance
changed (49,535), and the GDS merged; sign-off was not run on it.
``make check-spare-eco-faults-link`` stopped on a resized cell, as it must.

CI
--

CI (``.ci/run``) from a fresh clone with an empty HOME passed at
``d307ff7`` in 14 min 49 s.
