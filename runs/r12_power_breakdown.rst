r12 power breakdown: release 2.0 by clock domain and by unit
============================================================

Release 2.0's final layout (run r12, built from commit 921c593) idles at 2.965 mW of
standard-cell power against 26.021 mW in the sustained run, a ratio of 11.39%. This
record splits both figures by clock domain and by unit, lists every register of the
always-on group with its place in release 2.1, and measures how far layouts of the
same RTL differ, first with another thread count and then with other placement seeds.

The breakdown was run with ``make power-breakdown`` at commit 7be3d58, whose RTL,
constraints and flow are those of 921c593. It read a copy of r12's build folder
(``final.def``, ``final.spef``, ``7_cts.def`` and the activity files that r12's
``make idle-power`` and ``make idle-power-cts`` recorded in ``power/`` and
``power_cts/``), given as ``BUILD`` (``R12`` below)::

  make power-breakdown BUILD=R12 THREADS=4
  make power-breakdown BUILD=R12 BREAKDOWN_STAGE=7_cts BREAKDOWN_ACTIVITY=R12/power_cts THREADS=4
  make power-breakdown-fault BUILD=R12 THREADS=4

Each run took under a minute and passed. The rows add up to the design's figure
within 0.0004 mW in both runs and at both stages, and the totals are r12's own::

  power breakdown: idle sum by domain 2.9648 mW against 2.9649 mW, off by -0.0001 mW
  power breakdown: sustained sum by domain 26.0213 mW against 26.0209 mW, off by 0.0004 mW
  power breakdown: PASS

The fault target failed the breakdown once without the workload's activity file and
once with every ``u_ring`` cell left out of the rows (idle off by 0.2424 mW).

How the cells are sorted
------------------------

The script follows ``tx_clk`` and ``ring_clk`` from their ports through buffers and
inverters, and each register takes the domain of the net at its clock pin. A clock
gate fed straight from the ungated ``tx_clk`` starts a domain of its own, and gates
further down belong to the domain above them. r12 has two such gates:
``u_root_gate``, with ``u_back_gate`` and every unit gate below it, and
``u_ring.u_cfg_gate``, which feeds the ring's 108 configuration registers on
``tx_clk``. The registers of ``u_tx_reset`` and ``u_ring_reset`` and the buffers that
carry their outputs form the reset trees' rows. A logic cell goes to the domain of the
registers, gate enables or output ports that its output reaches. A cell that reaches
more than one domain is counted as shared logic. Synthesis flattens the design, so a
cell without a unit in its name is given the unit of the registers that it feeds in
the same way. The 84 spare flip-flops (clock tied low), tie cells, diodes, fill and
decap cells stand under other cells. Memory power is shown apart and is not in any
standard-cell figure.

Power by domain
---------------

Figures are in mW at the typical corner. The final layout uses its extracted
parasitics and the database after the clock tree uses placement estimates, as
``make idle-power`` and ``make idle-power-cts`` do. Cell and register counts are the
final layout's.

=========================================  ======  =========  ======  =========  ======  =========
domain                                     cells   registers  final   final      CTS     CTS
                                                              idle    sustained  idle    sustained
=========================================  ======  =========  ======  =========  ======  =========
always-on ``tx_clk``: tree                 117                1.1183  1.1183     0.8826  0.8826
always-on ``tx_clk``: registers            233     233        1.1982  1.0943     1.1982  1.0956
always-on ``tx_clk``: logic                1,369              0.0024  0.0485     0.0025  0.0520
behind ``u_root_gate``: tree               1,527              0.0013  5.2898     0.0011  4.0710
behind ``u_root_gate``: registers          6,684   6,684      0.0060  14.7139    0.0060  14.7863
behind ``u_root_gate``: logic              40,533             0.0090  3.0596     0.0090  3.1242
behind ``u_ring.u_cfg_gate``: tree         32                 0.0007  0.0000     0.0005  0.0000
behind ``u_ring.u_cfg_gate``: registers    108     108        0.0016  0.0020     0.0016  0.0020
behind ``u_ring.u_cfg_gate``: logic        812                0.0003  0.0002     0.0004  0.0001
``ring_clk``: tree                         47                 0.1179  0.1179     0.0901  0.0901
``ring_clk``: registers                    192     192        0.2132  0.2099     0.2134  0.2099
``ring_clk``: logic                        509                0.0024  0.0001     0.0025  0.0001
reset trees: registers                     65      65         0.2893  0.2901     0.2893  0.2901
reset trees: buffers and logic             34                 0.0000  0.0001     0.0000  0.0000
clock gates                                17                 0.0036  0.0542     0.0036  0.0529
clock gates: enable logic                  35                 0.0000  0.0045     0.0000  0.0051
logic shared by several domains            721                0.0004  0.0051     0.0004  0.0054
logic to the output ports                  98                 0.0001  0.0127     0.0001  0.0153
other cells                                67,376             0.0001  0.0001     0.0001  0.0001
standard cells                                                2.9648  26.0213    2.7016  24.6829
memories (apart)                           5                  0.0011  0.1169     0.0011  0.1169
=========================================  ======  =========  ======  =========  ======  =========

In idle, the always-on tree and registers take 2.317 of 2.965 mW (78%), the reset
trees 0.289 mW and the ``ring_clk`` domain 0.334 mW (0.347 mW with ``u_ring_reset``).
Everything behind the root gate takes 0.016 mW, because the root gate is shut for
nearly the whole idle window. At full load, the registers behind the root gate take 14.71 mW, their
tree 5.29 mW and their logic 3.06 mW. Between the clock tree and the final layout
only the trees move (the always-on tree from 0.883 to 1.118 mW), because the
extracted wires load them more than the placement estimate does. The always-on group's
registers give 1.474 mW, as in r08's trial of the 1.0 RTL, and its tree still holds
117 cells.

Power by unit
-------------

Final layout, mW. The clock tree row holds the buffers and inverters of every tree;
the shared row holds logic that feeds registers of several units.

==========================  ======  =========  ======  =========
unit                        cells   registers  idle    sustained
==========================  ======  =========  ======  =========
``gen_clip[0]``             9,886   1,188      0.0037  6.5809
(clock tree)                1,723              1.2381  6.5260
``u_ifft``                  16,439  2,793      0.0050  3.4991
``u_interp``                7,443   518        0.0019  2.9509
``u_sched``                 2,957   409        0.0012  2.3695
``u_out``                   1,821   258        0.8587  1.3207
``u_window``                2,961   576        0.0009  1.2274
``u_mac_if``                2,083   392        0.3170  0.3064
``u_tx_reset``              64      53         0.2759  0.2769
``u_ring``                  1,640   305        0.2451  0.2399
``u_fe``                    1,195   197        0.0003  0.1692
``u_reorder``               435     32         0.0001  0.1437
``u_intlv_ctl``             320     87         0.0001  0.0801
(shared logic)              1,494              0.0006  0.0664
``u_ifft_dly``              523     64         0.0001  0.0660
``u_mapper``                423     112        0.0001  0.0610
``u_state_arb``             314     145        0.0001  0.0370
``u_reorder_ctl``           109     29         0.0000  0.0321
``u_intlv``                 234     16         0.0000  0.0147
``u_ring_reset``            13      12         0.0133  0.0133
(top level)                 67,496             0.0002  0.0128
``u_state``                 515     64         0.0001  0.0126
``u_root_gate``             9                  0.0018  0.0067
``u_back_gate``             1                  0.0000  0.0058
``u_in_buf``                411     32         0.0001  0.0026
total                                          2.9648  26.0213
==========================  ======  =========  ======  =========

The memories take 0.1169 mW at full load (``u_ifft_dly`` 0.0496, ``u_reorder``
0.0453, ``u_intlv`` 0.0140, ``u_state`` 0.0072, ``u_in_buf`` 0.0008) and 0.0011 mW in
idle. These rest on the memories' Liberty models alone and are estimates.

Always-on registers
-------------------

The trace finds 286 registers on the ungated ``tx_clk``: 61 in ``u_mac_if``, 167 in
``u_out``, 53 in ``u_tx_reset`` and 5 on the ring's ``tx_clk`` side. These are
exactly the counts that *Nizwa-TX architecture plan*, *Release 2.1*, starts from, and
every register that it names is among them. The ring's 108 configuration
registers behind ``u_ring.u_cfg_gate`` are not in the group, because their gate hangs
from the ungated clock, and they take 0.002 mW in idle.

Each always-on flip-flop takes about 5.1 uW in idle, almost all of it in its clock
pin, so a group's figure follows its bit count. The figures below are the registers'
own and leave out the tree branches that feed them.

============================  =========  =======  =========
place in release 2.1          registers  idle     sustained
                                         (mW)     (mW)
============================  =========  =======  =========
ungated ``tx_clk``            87         0.4480   0.4659
gate on ``mac_valid``         36         0.1848   0.1487
credit, sample and load gate  112        0.5757   0.4902
reset-tree gate               51         0.2655   0.2664
always-on group               286        1.4741   1.3712
============================  =========  =======  =========

Note that 87 registers stay on the ungated clock (25 in ``u_mac_if``, 55 in
``u_out``, the reset synchronizer's 2 and the ring's 5), not about 60, and they take
0.448 mW in idle before their share of the tree. The 199 registers that move behind
the three new gates take 1.026 mW today.

The full list follows, with each register's idle and sustained power on the final
layout. ``gen_credit[n].stored`` is channel n's credit counter.

==============  ==========================  ====  =======  =========  ============================
unit            register                    bits  idle     sustained  place in release 2.1
                                                  (mW)     (mW)
==============  ==========================  ====  =======  =========  ============================
``u_mac_if``    ``mac_busy_q``              8     0.0411   0.0416     ungated ``tx_clk``
``u_mac_if``    ``port_data_q``             32    0.1643   0.1309     gate on ``mac_valid``
``u_mac_if``    ``port_first_q``            1     0.0051   0.0051     gate on ``mac_valid``
``u_mac_if``    ``port_tag_q``              3     0.0154   0.0127     gate on ``mac_valid``
``u_mac_if``    ``port_valid_q``            1     0.0051   0.0052     ungated ``tx_clk``
``u_mac_if``    ``ready_q``                 8     0.0416   0.0413     ungated ``tx_clk``
``u_mac_if``    ``ready_seen_q``            8     0.0416   0.0413     ungated ``tx_clk``
``u_out``       ``busy``                    1     0.0051   0.0076     ungated ``tx_clk``
``u_out``       ``configured``              1     0.0052   0.0052     ungated ``tx_clk``
``u_out``       ``credit_port``             8     0.0411   0.0449     ungated ``tx_clk``
``u_out``       ``credit_pulse``            8     0.0411   0.0463     ungated ``tx_clk``
``u_out``       ``dfe_eof``                 1     0.0051   0.0051     ungated ``tx_clk``
``u_out``       ``dfe_i``                   12    0.0616   0.0669     ungated ``tx_clk``
``u_out``       ``dfe_q``                   12    0.0616   0.0669     ungated ``tx_clk``
``u_out``       ``dfe_sof``                 1     0.0051   0.0051     ungated ``tx_clk``
``u_out``       ``dfe_tag``                 3     0.0154   0.0143     ungated ``tx_clk``
``u_out``       ``dfe_valid``               1     0.0051   0.0040     ungated ``tx_clk``
``u_out``       ``eof_sent_chan``           3     0.0154   0.0131     ungated ``tx_clk``
``u_out``       ``eof_sent_valid``          1     0.0051   0.0053     ungated ``tx_clk``
``u_out``       ``load``                    16    0.0822   0.0827     credit, sample and load gate
``u_out``       ``loading``                 1     0.0051   0.0051     ungated ``tx_clk``
``u_out``       ``stall_local``             1     0.0051   0.0051     ungated ``tx_clk``
``u_out``       ``stall_q``                 1     0.0051   0.0051     ungated ``tx_clk``
``u_out``       ``gen_credit[0].stored``    12    0.0617   0.0510     credit, sample and load gate
``u_out``       ``gen_credit[1].stored``    12    0.0617   0.0513     credit, sample and load gate
``u_out``       ``gen_credit[2].stored``    12    0.0617   0.0508     credit, sample and load gate
``u_out``       ``gen_credit[3].stored``    12    0.0617   0.0509     credit, sample and load gate
``u_out``       ``gen_credit[4].stored``    12    0.0617   0.0509     credit, sample and load gate
``u_out``       ``gen_credit[5].stored``    12    0.0617   0.0511     credit, sample and load gate
``u_out``       ``gen_credit[6].stored``    12    0.0617   0.0508     credit, sample and load gate
``u_out``       ``gen_credit[7].stored``    12    0.0617   0.0508     credit, sample and load gate
``u_ring``      ``ack_q``                   1     0.0051   0.0052     ungated ``tx_clk``
``u_ring``      ``awake_q``                 2     0.0104   0.0104     ungated ``tx_clk``
``u_ring``      ``u_req_sync.meta_q``       1     0.0050   0.0051     ungated ``tx_clk``
``u_ring``      ``u_req_sync.sync_q``       1     0.0051   0.0051     ungated ``tx_clk``
``u_tx_reset``  ``branch_q``                3     0.0156   0.0158     reset-tree gate
``u_tx_reset``  ``leaf_q``                  47    0.2447   0.2453     reset-tree gate
``u_tx_reset``  ``root_q``                  1     0.0052   0.0053     reset-tree gate
``u_tx_reset``  ``u_sync.meta_q``           1     0.0052   0.0052     ungated ``tx_clk``
``u_tx_reset``  ``u_sync.sync_q``           1     0.0052   0.0052     ungated ``tx_clk``
==============  ==========================  ====  =======  =========  ============================

Spread between layouts of the same RTL
--------------------------------------

Release 2.0's design was built again, from a fresh checkout, to the clock tree with ``make cts THREADS=4``, at commit
1ed9c31 and again at bd5d45f, and measured with ``make idle-power-cts THREADS=4``. Every stage came out
bit for bit as r12's, which ran with ``THREADS=8``: ``synth.v``, ``4_gplace.def``,
``6_stitch.def``, ``7_cts.def`` and ``7_cts.v`` have the same SHA-256, and so do
both activity files of the power runs. The thread count therefore gives no spread
at all and cannot stand in for the difference between two layouts.

To get real second layouts, the global placer takes a seed from ``PLACE_SEED``
(commit bd5d45f, which leaves the default layout unchanged). Two more layouts were
built and measured in their own build folders::

  make cts THREADS=4 BUILD=build/seed2/nizwa_tx PLACE_SEED=2
  make idle-power-cts THREADS=2 BUILD=build/seed2/nizwa_tx PLACE_SEED=2
  make power-breakdown BUILD=build/seed2/nizwa_tx BREAKDOWN_STAGE=7_cts \
      BREAKDOWN_ACTIVITY=build/seed2/nizwa_tx/power_cts THREADS=4

and the same with seed 3. All figures are on the database after the clock tree.
Clock-tree cells are the buffers and inverters of every tree as the breakdown counts
them, and setup is the clock-tree log's last line at slow (``clock tree, repaired``).

================================  ==========  ==========  ==========  ==========  ==========
figure                            r12         rebuilt     seed 2      seed 3      spread
                                  THREADS=8   THREADS=4                           (largest
                                                                                  less least)
================================  ==========  ==========  ==========  ==========  ==========
idle (mW)                         2.702       2.702       2.582       2.423       0.279
sustained (mW)                    24.683      24.683      25.308      24.004      1.304
ratio                             10.95%      10.95%      10.20%      10.10%      0.85 points
clock-tree cells                  1,723       1,723       1,696       1,651       72
always-on tree cells              117         117         101         117         16
always-on tree, idle (mW)         0.883       0.883       0.712       0.606       0.276
``ring_clk`` tree, idle (mW)      0.090       0.090       0.140       0.089       0.052
root-gated tree, sustained (mW)   4.071       4.071       4.787       3.714       1.073
setup at slow after the tree      +0.118 ns   +0.118 ns   +0.608 ns   +0.716 ns   0.598 ns
================================  ==========  ==========  ==========  ==========  ==========

Nearly all of the idle spread lies in the always-on tree. The registers' idle
figures agree within 0.001 mW between the three layouts, and the ``ring_clk`` tree
moves by 0.05 mW. The sustained spread lies in the tree behind the root gate. r12's setup
figure after the tree comes from a scan-enable path into a clock gate's test enable
(``u_reorder_ctl.u_gate.u_icg/SCE``, +0.12 ns), which the tree step times with scan
enable free; its worst functional endpoint is at +0.54 ns. On seeds 2 and 3 the
worst ends are data pins in the interpolator and the IFFT's twiddle multipliers.

A trial that is compared with r12 on one seed must therefore save more than about
0.28 mW in idle to stand clear of the layout alone, about three times the 0.1 mW seen
in r08. A change to the always-on tree is best judged over several seeds, or by
its registers and tree cells beside the power figure.

Not checked
-----------

Each unit's registers split by how often they load in its busy cycles are in
``r12_register_activity.rst``, from the RTL, not from this layout. Only three seeds were built, so the spread is a range of three, not a
distribution. The seed layouts were taken to the clock tree only, and neither
routed nor signed off. Sign-off's setup figure (+0.585 ns in r12) was not rerun on
any of them. The breakdown of the final layout rests on r12's own activity files,
which were not simulated again here.
