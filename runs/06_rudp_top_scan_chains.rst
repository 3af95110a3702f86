rudp_top: scan chains ahead of the partitions
=============================================

The top has 3,431 core_clk flops and 87 reg_clk flops of its own. The first layout put every
core_clk flop on chains 16 to 18, at 1,115 flops each against the limit of 1,000. The ports are
fixed by the interface (20 chains, 0 to 15 the partitions'), so the top's flops have to share the
partitions' chains.

Each link port's 416 flops now shift ahead of its own partition. The stitching script cuts them by
height into four segments of 104 flops, one for each of the partition's chains:
``scan_in[4N+k]`` feeds the segment, whose last flop drives ``u_linkN/scan_in[k]``, and
``u_linkN/scan_out[k]`` stays on ``scan_out[4N+k]``. Both parts shift on core_clk. The remaining
core_clk flops take chains 16 to 18 and the reg_clk flops chain 19. No chain ends on a
synchronizer's first stage, since a chain's last flop is moved back from one as before, and the
partitions' chains end inside the partitions as they did. A segment of more than 120 flops stops
the flow::

    scan: chains 0 core_clk 104+u_link0, 1 core_clk 104+u_link0, ..., 15 core_clk 104+u_link3,
    16 core_clk 589, 17 core_clk 589, 18 core_clk 589, 19 reg_clk 87

========================= ================== ===================================
Chains                    Before             After
========================= ================== ===================================
0 to 15                   870 or 871         104 + 870 or 871 = 974 or 975
16 to 18                  1,115              589
19 (reg_clk)              87                 87
========================= ================== ===================================

A trace of the final database from each ``scan_in`` port along the scan data pins, through the
buffers that repair added, finds 104 top flops ahead of the right partition pin on chains 0 to 15,
589 on chains 16 to 18 and 87 on chain 19, each ending on its own ``scan_out``. Crossings pass on
the routed layout (13 of 13 items in the sign-off run with slack and electrical). The shift itself
through the new segments has not been simulated: the project's scan shift simulation has not been
run on the top's final netlist.
