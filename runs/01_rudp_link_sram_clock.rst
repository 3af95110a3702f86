rudp_link: SRAM clock pins on the register tree
===============================================

The tree builder put the three SRAMs of the partition on a macro tree of their own, which it did not
balance against the registers. At the slow corner the payload buffer was clocked 1.35 ns ahead of the
mean register and the bitmap and stream state about 0.5 to 0.65 ns ahead. Sign-off still passed,
since the SRAMs are not port registers and hold into their pins had margin, but every write into a
macro lost that time, and the top would see macros and registers of one partition far apart.

We now take the SRAMs' clock pins off their net before the tree is built and hang each macro on the
nearest leaf of the same gated net, behind buffers only, that drives register clock pins alone and
has room for the macro's pins under the fanout limit of 8. The tree is bounded at 0.25 ns of skew.
The clock report (``make clock-report-link``) reads the late rising arrival at every register and
macro clock pin on the extracted layout::

    clock 6_final slow: 3509 register pins, insertion delay min 2.593 mean 2.711 max 2.818 ns, skew 0.226 ns
    clock 6_final slow: macro u_payload.u_macro/A_CLK at 2.766 ns, +0.055 ns from the register mean
    clock 6_final fast: 3509 register pins, insertion delay min 1.109 mean 1.158 max 1.202 ns, skew 0.093 ns

================================== ============== ==============
Figure                             Before         After
================================== ============== ==============
SRAM clock pins, slow, from mean   -1.350..-0.480 +0.021..+0.055
SRAM clock pins, fast, from mean   -0.575..-0.204 +0.009..+0.020
Register insertion delay, slow     3.017          2.711
Register skew, slow / fast         0.222 / 0.086  0.226 / 0.093
Sign-off setup slack (ns)          0.272          0.184
Sign-off hold slack (ns)           0.060          0.075
Sign-off port skew (ns)            0.095          0.175
Sign-off clock slew, typical (ps)  54             67
================================== ============== ==============

The before figures of the clock report come from the same report run on the flow at the commit before
the change. The sign-off figures are ``--only slack,electrical,clocks`` runs on the routed DEF before
and after; the after run also carries the spare cells. Setup slack fell by 88 ps because the SRAM
read paths no longer start early; the worst path is still register to register. The port skew stays
far under its bound of 0.5 ns.
