r06: first clock tree, routing and GDS
======================================

The committed flow (commit f5994d4 and later, one clip pass) was taken from global
placement to GDS: scan stitching, the clock trees, global and detailed routing,
fill, the final views and the GDS merge. The stages after placement take about
45 s with 8 threads.

==========================  ====================  ======================  ==============================
stage                       setup at slow (ns)    hold slow / fast (ns)   other
==========================  ====================  ======================  ==============================
stitch, detailed placement  +0.53, TNS 0          --                      8 chains of 873-874, ring 204
clock tree, before repair   +0.458                -0.726 / -0.326         shift hold -1.350 before repair
clock tree, repaired        +0.566                +0.203 / +0.095         1,601 tree buffers, 556 hold
                                                                          buffers, tx_clk skew 104 ps
global route, repaired      +0.770                +0.210 / +0.101         overflow 1,051 on first routes,
                                                                          then 0; no antenna violation
detailed route              +0.763                +0.210 / +0.101         331 violations, then 0
==========================  ====================  ======================  ==============================

The first sign-off runs on this layout (``--only`` groups) failed ``port_buffers``:
32 MAC inputs met logic without a buffer. Stitching now ends with ``buffer_ports
-inputs``, and the check passes. Sign-off then read +0.751 ns setup at slow and
+0.052 ns hold at fast, 65 ps of port skew against 500 and 51 ps of clock slew against
150; DRC and LVS passed. The cell area grew 8% from placement to 933,100 um², and
sign-off's utilization, which counts the macros, reads 65.0%.

The thinnest hold is into ``u_state``'s data pins at the fast corner (52 ps at
sign-off, 72 ps in the flow's own extraction). Metal density was not checked, and
the layout has no metal fill.
