Release 1.1: data headers of version 0x02, a metal-only ECO
==========================================================

Release 1.1 accepts data headers of version 0x02 beside 0x01 (Cordonbleu-RUDP
interface, section Link input). It was made on release 1.0's final layouts
with the spare cells and the metal and via layers alone. This record covers
the ECO in the working build, the sign-off runs that shaped its
configurations, and the release from a clean checkout.

The change
----------

``eco/release_1_1_rtl.patch`` widens the version term of ``word0_ok`` in
``link_rx`` to 0x01 or 0x02, and corrects the table arbiter's header comment
to the three cycles that its code waits. ``eco/release_1_1_tb.patch`` makes
the reference model take version 0x02 as good and adds the directed run
``+test=errors,version2``: the errors run, a reset of both domains and of
the bench, then both versions mixed on all four links in sustained traffic,
a version 1 gap refilled by a version 2 resend, and versions 0x00, 0x03, 0x81
and 0xFF dropped, never written and counted in ``HEADER_ERRORS`` of their
own link. The two runs share one entry because the bench has twelve runs at
most. make applies both patches to copies in ``build/eco1/src``.

The patched RTL synthesized to 12,312 cells (release 1.0: 12,304). Sign-off's
``equiv`` check proved the ECO's final netlist equal to that netlist, its
``rtl`` check proved it equal to the patched RTL, and ``make
eco1-equivalence`` proved it equal to the patched RTL with the equivalence
tool (scan held off, from a reset of two clocks).

The ECO
-------

``eco/release_1_1_link.tcl`` finds its cells by query on release 1.0's final
partition database. It walks the cone of ``u_link_rx.word0_ok`` back to the
registers, through buffers and inverters, and looks for a NOR gate that
reads bit 9 of the held header word and the inverse of bit 8. Exactly one
was found::

    release_1_1: _14246_ (sg13g2_nor4_1) reads bit 9 on A (net1137) and bit 8 inverted on D (net1131)
    release_1_1: spare spare_2_4_mux (sg13g2_mux2_1) of group spare_2_4, 87.0 um from _14246_
    release_1_1: spare spare_2_4_inv (sg13g2_inv_1) of group spare_2_4, 77.8 um from _14246_

The inverter makes bit 8 from its inverse, and the mux, selected by bit 9,
passes bit 8 or its inverse, which is the XNOR of bits 8 and 9. Both NOR
pins move to it, so the gate now passes version bits 9:8 of 01 and 10.
``flow/lib/spare_eco.tcl`` then destroyed the wires of the touched nets,
routed them again incrementally and checked that no instance changed::

    spare_eco: 8 pins on 6 nets rerouted, 48195 instances unchanged, 0 routing violations, worst setup 0.355 ns, worst hold 0.094 ns

The six nets are the two new ones (``eco1_version_bit8``,
``eco1_version_same``), the two long nets that feed the spares (``net1137``,
bit 9, driven near x = 167 um, and ``net1131``, the inverse of bit 8, driven
near x = 733 um) and the two tie nets that the spare pins left
(``spare_2_4_low_a``, ``spare_2_4_low_b``). A comparison of the DEFs found
no other net changed. The GDS was written again from the new DEF with its
fill. An XOR of the two partition GDS finds the changed wires and fill only
between x = 500 and 1,000 um and y = 281 and 500 um, where the rerouted
nets run; the fill of Metal1 and TopMetal1 is unchanged. The XOR was run
with KLayout's Python module, layer by layer over the whole hierarchy::

    import klayout.db as db
    before, after = db.Layout(), db.Layout()
    before.read("build/flow_link/6_final.gds")
    after.read("build/eco1/rudp_link/6_final.gds")
    for layer, datatype in [(8, 0), (8, 22), (10, 0), (10, 22), (30, 0), (30, 22),
                            (50, 0), (50, 22), (67, 0), (67, 22), (126, 22)]:
        shapes = [db.Region(layout.top_cell().begin_shapes_rec(layout.layer(layer, datatype)))
                  for layout in (before, after)]
        print(layer, datatype, (shapes[0] ^ shapes[1]).bbox())

The top was saved again from release 1.0's final database, since the
ECO partition's abstract is byte for byte the one that it holds, and its GDS
took the new partition layout.

Masks: in both levels' GDS, Metal1 to Metal5 and Via1 to Via4 differ
(``handoff/eco1/LEVEL/LEVEL_masks.txt``), because the two long nets were
routed again whole and took Metal4 and Metal5 with them; TopVia1, TopMetal1,
TopVia2, TopMetal2 and every base layer are unchanged.

Release from a clean checkout
-----------------------------

Release 1.1 is commit ``9f23af2``. It was built, judged and handed off from
a fresh clone of that commit with an empty build folder (a link to an empty
folder under ``/var/cache``), on the machine of the earlier runs (15 cores,
47 GB of memory, a 32 GB swap file), 8 threads for every layout step and
``-j 8`` for the sign-off command. A CI run of an earlier commit shared the
machine for the first ten minutes. The commands, in order::

    make release-1.1
    signoff run signoff/rudp_link_eco1.toml --release -j 8
    signoff run signoff/rudp_top_eco1.toml --release -j 8

``make release-1.1`` ended with status 0 after 1 h 7 min 26 s. It printed::

    release 1.0: build/flow_link/6_final.def sha256 782c2adb7848ca7c9f8a76b597320d32b79c481e17bb237fde2122c59c62eae4, as released
    release 1.0: build/flow_top/6_final.def sha256 46dd4b2c133ccebaec8c768f0d642909105344a260edfcdb709904f009331052, as released
    SIGNOFF PASS rudp_link-eco1: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS rudp_top-eco1: 32 passed; not applicable: lock, faults
    equivalence: proved
    eco1: build/eco1/rudp_top/6_final.def and .v equal release 1.0's byte for byte: 0 cells moved, 0 nets rerouted, every layer kept

and every project check passed (lines below). Both release runs read
SIGNOFF PASS, the top's taking the partition's release run as its partition
report::

    signoff run signoff/rudp_link_eco1.toml --release -j 8
    PASS  rebuilt      9 of 9 items passed, 0 s
    PASS  frozen       9 of 9 items passed, 39 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rudp_link-eco1: 31 passed; not applicable: lock, levels, faults

    signoff run signoff/rudp_top_eco1.toml --release -j 8
    PASS  rebuilt      10 of 10 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 47 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rudp_top-eco1: 32 passed; not applicable: lock, faults

``lock`` is not applicable in a fresh clone, since the locked reference lies
outside the repository; ``signoff lock`` in the working repository at the
same commit reads LOCK PASS (34 locked files, release 1.0's ``rtl/``
included). The layouts, netlists and hand-off views of the clean build equal
those of the working build, from which the committed views came: the
partition's final DEF has the sha256 ``cb3153a5...`` and the top's GDS
``85aa7823...`` in both, and every file of ``build/handoff/eco1`` is equal.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Time
     - Largest process
   * - ``make release-1.1``, in all
     - 1 h 7 min 26 s
     - 10.8 GB
   * - within it, release 1.0's flows of both levels to the filled GDS, the
       partition's views and the sha256 check
     - 5 min 6 s
     -
   * - within it, patched sources, their synthesis, the ECO with its GDS
       and views
     - 1 min 44 s
     -
   * - within it, partition: parasitics and IR, hand-off, whole sign-off run
     - 19 min 56 s
     -
   * - within it, the top assembled again, its GDS and views
     - 2 min 46 s
     -
   * - within it, top: parasitics and IR, hand-off, whole sign-off run
     - 23 min 23 s
     -
   * - within it, equivalence proof and the top's byte comparison
     - 46 s
     -
   * - within it, project checks of both levels, four at a time
     - 13 min 45 s
     -
   * - ``signoff run signoff/rudp_link_eco1.toml --release``
     - 10 min 15 s
     - 3.4 GB
   * - ``signoff run signoff/rudp_top_eco1.toml --release``
     - 17 min 18 s
     - 10.8 GB

The steps within ``make release-1.1`` are timed from the files that each
one left. Memory in use over the whole machine peaked at 15.6 GB; no swap
was used. The project checks' lines::

    rudp_link-eco1 clock_slew: clock_slew_slack_ns none PASS (no set_max_transition -clock_path in any mode)
    rudp_link-eco1 current_density: current_density_pct 10.49 PASS (limit <= 70.0 of the DC limit at 1.25 times the load; worst rudp_link VSS Metal1 0.44 um wide at (1184.6, 461.2), 0.0462 mA)
    rudp_link-eco1 decap: decap_share_pct 5.21 PASS (limit >= 5.0)
    rudp_link-eco1 scan: scan_chains_flushed 4 PASS (limit 4 chains of at most 1000 flops, longest 871)
    rudp_link-eco1 spares: spare_distance_um 134.8 PASS (limit <= 150; spares 1.13% in 26 groups, limit 0.75 to 1.5%; 2 in use)
    rudp_link-eco1 utilization: utilization_pct 52.83 PASS (target 53 +/- 1.0)
    rudp_top-eco1 antenna_strict: antenna_strict_markers 0 PASS (no marker of Ant.a to Ant.f; none)
    rudp_top-eco1 channels: max_channel_um 11.34 PASS (limit <= 30, 2 plain channels)
    rudp_top-eco1 clock_slew: clock_slew_slack_ns none PASS (no set_max_transition -clock_path in any mode)
    rudp_top-eco1 current_density: current_density_pct 33.59 PASS (limit <= 70.0 of the DC limit at 1.25 times the load; worst rudp_top VSS Metal1 0.29 um wide at (358.6, 1580.5), 0.0974 mA)
    rudp_top-eco1 decap: decap_share_pct 5.05 PASS (limit >= 5.0)
    rudp_top-eco1 flat_timing: flat_slack_ns 0.0751 PASS (limit >= 0; worst hold func fast; 8 of 8 mode and corner runs)
    rudp_top-eco1 idle_power: idle_power_pct 12.13 PASS (limit <= 15.0 of full load; idle 10.2037 mW, full load 84.0953 mW)
    rudp_top-eco1 ir_sum: ir_sum_pct 0.171 PASS (limit <= 2.0 of 1.2 V at 1.25 times the load; worst VSS at u_link2)
    rudp_top-eco1 offgrid: offgrid_markers 0 PASS (no marker of the kit's offgrid, angle, pin and forbidden-layer rules; 3 cells as black boxes; none)
    rudp_top-eco1 scan: scan_chains_flushed 20 PASS (limit 20 chains of at most 1000 flops, longest 975)
    rudp_top-eco1 spares: spare_distance_um 143.6 PASS (limit <= 150; spares 1.33% in 47 groups, limit 0.75 to 1.5%)
    rudp_top-eco1 tm2: tm2_wide_space_violations 0 PASS (limit 0 below 5.0 um where a line is wider than 5.0 um over more than 50.0 um)
    rudp_top-eco1 utilization: utilization_pct 53.90 PASS (target 54 +/- 1.0)
    rudp_top-eco1 xprop_netlist: xprop_unknown_samples 0 PASS (limit 0; 14 control outputs over 204 cycles from 1600 ns of reset; simulator exit 0)
    rudp_top-eco1 xprop_rtl: xprop_unknown_samples 0 PASS (limit 0; 14 control outputs over 204 cycles from 1600 ns of reset; simulator exit 0)

Clock insertion on the release 1.1 netlists equals release 1.0's: at the top
``core_clk`` reaches its registers at a mean of 4.507, 2.848 and 1.945 ns at
the slow, typical and fast corners, and ``reg_clk`` at 0.412, 0.263 and
0.182 ns; inside the partition alone ``core_clk`` reaches them at 2.724,
1.721 and 1.166 ns.

Figures before and after
------------------------

From the sign-off runs of release 1.0 (run 25, layouts byte-identical to
those of the working build) and of release 1.1; the path into ``word0_ok``
was timed with the sign-off SPEF of the hand-off and the functional
constraints at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Release 1.0
     - Release 1.1
   * - partition setup / hold, worst of four modes
     - +0.352 / +0.075 ns
     - +0.352 / +0.075 ns
   * - partition setup / hold into ``word0_ok``
     - +5.453 / +0.993 ns
     - +5.385 / +1.053 ns
   * - top setup / hold
     - +0.180 / +0.109 ns
     - +0.180 / +0.109 ns
   * - partition power at full load
     - 10.755 mW
     - 10.756 mW
   * - top power at full load
     - 61.471 mW
     - 61.475 mW
   * - static IR, partition / top
     - 0.062% / 0.480%
     - 0.062% / 0.480%
   * - partition wire length
     - 991,913 um
     - 992,170 um
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0 at both levels
   * - nets rerouted
     - 
     - partition 6, top 0
   * - partition coverage, lines / branches
     - 99.28% / 98.19%
     - 99.28% / 98.19%
   * - mutants killed, partition; top
     - 29 of 30, 16 of 20 in control; 28 of 30, 19 of 20
     - 29 of 30, 17 of 20 in control; 27 of 30, 19 of 20

The new worst path into ``word0_ok`` runs from bit 8 through the spare
inverter (0.138 ns) and mux (0.282 ns). The mutant survivors are settled
as in release 1.0 (README, section Open items and known weaknesses): the
top's 13, 23, 25 and 95 and the partition's 25, 98, 101 and 104. The
partition's control mutant 109, a survivor in release 1.0, was set aside by
sign-off's own rule and redrawn, which gives 17 of 20 in place of 16.

What went wrong on the way
--------------------------

* The first query found no gate. OpenROAD gives the register nets with
  escaped brackets (``u_link_rx.main_data\[9\]``), which the script now
  removes before it compares names.
* The first partition configuration listed under ``[frozen] layers`` the
  layers that may change. The check holds the listed layers, so it failed on
  every changed wire of Metal1 to Metal5. The partition now lists TopVia1
  and TopMetal1, and the comment names the layers that may change.
* The new run made thirteen bench runs, and sign-off allows twelve. The
  version run now follows the errors run in one simulation. The first such
  run failed in its second part, because a bench flag that sends a closing
  packet (``last_lost``) survived from the errors part into a stream that
  the reset had disabled. The bench now resets both domains and all of its
  own and the model's state between the parts, and every register read
  after that reset equals a fresh start (515 values).
* The spare report first counted all 28 spare flops as in use, since their
  clock pins are on the tree from the start. Clock pins no longer count.
* The top's first assembly read its DEF over the new abstract. Its DEF came
  out byte for byte, but the LEF, netlist and SPICE netlist written from
  that database listed pins and wires in another order. The top is now
  saved from release 1.0's database, and those views equal release 1.0's.
* Sign-off's frozen check refused the top: ``frozen.start is the final
  layout itself``, because the top's final DEF equals release 1.0's byte for
  byte. The check runs on a start that differs only in a comment line, with
  0 changes in every kind, but the project does not stamp its DEF to get
  past that guard. The top's frozen table starts from release 1.0's final
  netlist and holds ports, netlist, clock tree and logic, and ``make
  check-eco1-top-unchanged`` holds the DEF and netlist byte for byte. It was
  seen to fail on the partition's two layouts.
* The first whole runs of both ECO configurations failed ``rebuilt`` only,
  because their hand-off views were committed after the runs had built
  them. ``signoff run --only rebuilt`` then passed at all four
  configurations, release 1.0's included.

Release 1.0 still builds
------------------------

``make release-1.1`` rebuilt release 1.0's final DEFs from the clean
checkout with the sha256 of the release record (above); it runs the same
rules as ``make signoff``. Release 1.0's hand-off views were built again in
the working build after the hand-off recipe became one for both releases,
and every file equals release 1.0's but the manifests, which name the last
commit of the build inputs and so were written again (every sha256 in them
unchanged). Release 1.0's ``rebuilt`` check then passed (8 and 9 items). The
whole of ``make signoff`` was not run again for release 1.0; its layouts and
sign-off outputs are those of run 25.

The case on release 1.0
-----------------------

``make eco1-case-on-release-1-0`` runs the release 1.1 bench on release
1.0's RTL and on its final partition netlist, where the combined run must
fail. It did, in both::

    FAIL  bench        0 of 1 items passed, 128 s
            fail run/test=errors,version2: BENCH FAIL [16699] link 3: unexpected host write addr 70000070cc30 ...
    FAIL  gatesim      23 of 24 items passed, 219 s
            fail final/test=errors,version2: fails from seed1, seed2, seed3, ones: BENCH FAIL [16699] link 3: unexpected host write ...

The version 2 packets are dropped as bad headers, so the host writes that
follow them come from other packets than the model expects.
