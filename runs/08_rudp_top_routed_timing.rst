rudp_top: routed timing, the ECO stage and the electrical rules
===============================================================

The first routed top showed a hold miss of 0.62 ns into the descriptor SRAMs' data pins in every
mode, although the repair on the global route had left none::

    u_descriptors.g_copy[1].u_ram.u_macro/A_DIN[45] (RM_IHPSG13_1P_64x64_c2_bm_bist)    4.95    4.33   -0.62 (VIOLATED)

The routed stages extracted their parasitics without handing them to the timer, so the reports
after routing read the nets without their wires. The SRAM's slow-corner hold requirement (1.0 ns)
then met a clock that arrived 0.2 ns after the launching register. With the extraction handed to
the timer the same layout read +0.033 ns of hold and +0.339 ns of setup. The route, final and mode
scripts now do so, and an ECO stage on the routed database repairs timing and the electrical rules
on the extracted layout, as the partition's flow does.

The first sign-off run on the routed top (slack, electrical and crossings only) then passed slack
and crossings and failed the electrical rules in two ways. A slew of 1.25 ns reached
``u_link1/test_mode``, whose net repair had left alone, since the test ports are constant under
every mode's case analysis. Every switching port also met logic with no buffer. The placement now
buffers every port but the link ports and repairs the test ports' nets with their case analysis
lifted, and the ECO repairs slew and capacitance with a 30% margin, since sign-off extracts at the
slow corner's largest RC::

    PASS  crossings    13 of 13 items passed, 17 s
    PASS  slack        90 of 90 items passed, 80 s
    FAIL  electrical   36 of 37 items passed, 81 s
            fail port_buffers: 141 ports meet logic with no buffer or pad between: link0_tdata[0], ...

===================================== ============ ============ ============
Sign-off figure                       First        Buffered     ECO margins
===================================== ============ ============ ============
Setup, func slow (ns)                 +0.185       +0.011       +0.011
Hold, func fast (ns)                  +0.057       +0.077       +0.077
Slew failures (pins)                  1            24           0
Ports without a buffer                276          141          141
===================================== ============ ============ ============

The remaining ports are the 140 link ports and one more that the summary does not name. A ``linkN_``
port meets its partition's link pin in one short wire at the west edge, and the column is flush
with the core's edge, so no row lies where a buffer could go. A column of rows along the west edge,
with its own supply strap, would take one buffer a port; it costs about 8 um of the strip's width
and was not tried. Setup at sign-off is 0.011 ns, against 0.134 ns in the flow's own extraction;
the flow's margin for it is thin.
