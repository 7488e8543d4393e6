r09: pin diodes and spare cells before global placement
=======================================================

Release 1.1 keeps the RTL, outline, pins and macros of r08 and adds an antenna diode on
every input pin and 494 spare cells. The new stage ``flow/place_prepare.tcl`` writes
``3_prepare.odb`` between the power grid and global placement. A first run took
r08's netlist, floorplan and grid databases as they were and ran the layout from there
with ``make layout place THREADS=6`` in 67 s. A second run from synthesis in a fresh
clone gave the same netlist, ``3_prepare.odb`` and ``final.def`` bit for bit, in 91 s.

Order of the diodes
-------------------

Two trials on r08's databases decided the order. ``buffer_ports -inputs`` on a port
that already had a buffer and a diode put a new buffer on the pin and moved both the
old buffer and the diode behind it, so the diode left the port's net. The tree
builder took a diode on ``tx_clk`` for a sink: it removed a buffer placed on the
port, hung the diode on a leaf of its own (``clknet_leaf_1_tx_clk``) and left a skew
of 855 ps where r08 had 105 ps. It placed the root inverter by the pin.

The flow therefore buffers every input but the clocks before placement, with the
diode against the buffer and both fixed, and marks the port's net dont_touch. Scan
stitching buffers only the outputs and joins each chain behind its scan input's
buffer. The clock tree step takes the two clock diodes off their nets while the tree
is built and puts them back against the root. Repair added nothing to a port's net,
and antenna repair found no violation.

Results
-------

===========================================  ==========  ==========
figure                                       r08         r09
===========================================  ==========  ==========
setup, ``func`` at slow (sign-off)           +0.736 ns   +0.739 ns
hold, fast (sign-off)                        +0.079 ns   +0.077 ns
hold, slow (sign-off)                        +0.198 ns   +0.229 ns
``tx_clk`` port skew, slow (sign-off)        0.084 ns    0.134 ns
clock slew (sign-off)                        52.9 ps     52.1 ps
utilization, specification, placed           55.35%      55.87%
utilization, specification, routed           57.49%      57.99%
utilization, sign-off                        65.7%       66.2%
placed cells (sign-off)                      58,896      59,504
wire length (sign-off)                       2.200 m     2.212 m
overflow after repair (global route)         1 track     2 tracks
router violations, antenna violations        0, 0        0, 0
===========================================  ==========  ==========

``make spares`` reports one diode on each of the 63 input nets, at 0.00 um from the
first cell, and 494 spare cells in 38 clusters (325 in the back end), every input
tied, no tie over eight loads and every spare fixed. It fails on a copy without the
diode of ``mac_data[0]`` and on one with a spare NAND input open
(``make spares-fault``).

Sign-off's ``structure``, ``equiv``, ``rtl`` and ``size`` passed with no ``[[allow]]``
entry. ``structure`` reported 0 unlisted constant outputs and 0 unlisted unread inputs,
and ``equiv`` and ``rtl`` compared the 7,499 registers and 47 outputs of the
synthesized netlist, so the unread spare flip-flops did not enter. ``placement``,
``routing``, ``antenna``, ``slack``, ``electrical`` and ``clocks`` passed. So did
``grid``, ``crossings``, ``parasitics``, ``corners``, ``macros``, ``constrained``,
``exceptions``, ``sdc``, ``power`` (25.86 mW against 25.68), ``ir`` (VDD 0.076%, VSS
0.052%), ``drc`` (31.6 minutes) and ``lvs``. ``make antenna-deck`` found no marker in
16.7 minutes. ``make equivalence`` proved the placed netlist equal, letting off the 63
diodes as cells that only load a net. ``make early`` and the checks of the placed
design passed. Fanout, stage depth, clip latency, the four-state check and the scan
flush passed with r08's figures, and idle power read 10.74% (2.818 mW against 26.233
mW).

``make views`` failed twice at first. The logic netlist left the diodes out as
physical cells while the SPEF held their pins (``instance input_diode_dfe_credit_0:A
not found``), and ``check_setup`` listed the clock pins of the 76 spare flip-flops as
unclocked. The logic netlist now keeps the antenna diodes, as ``final.v`` does, and the
load check leaves out the spares' clock pins when they are all that is unclocked. Each
input pin of the abstract now gives a diode area of 2.0154 um2.
