r11: release 1.2 run, metal-only ECO and both sign-offs from a fresh clone
==========================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record CHECK_THREADS=4`` ran
once, end to end, in a fresh clone of commit f3413ff with an empty ``build/``. It
rebuilt 1.1 from the unchanged tree, made the patched copy and synthesized it,
applied the ECO to 1.1's final database and filled its GDS, ran the whole sign-off
command on ``signoff/nizwa_tx.toml`` (1.1) and then on
``signoff/nizwa_tx_idle_zero.toml`` (1.2), and beside them every project check, the
views and the fault tests on the 1.2 layout. It took 60 minutes and exited 0.
``runs/signoff.csv`` is the file that this run recorded, now with rows for both
configurations.

What changed since r10
----------------------

1.1's RTL, flow scripts and constraints are those of r10, and the run rebuilt 1.1's
final DEF and database bit for bit (the same SHA-256 as r10's); the layer XOR of its
GDS against r10's finds no difference on any layer. The release adds:

==================================  ============================================================
change                              where
==================================  ============================================================
RTL patch: ``pop ? skid : 0``       ``eco/idle_zero/rtl.patch``, on ``rtl/out_stage.sv``
bench check of idle samples         ``eco/idle_zero/bench.patch``, on ``tb/nizwa_tx_tb.sv``
patched copy and its design file    ``build/idle_zero``, by ``scripts/eco_copy.py``
the ECO                             ``flow/eco_idle_zero.tcl`` into ``build/idle_zero/layout``
the ECO's configuration             ``signoff/nizwa_tx_idle_zero.toml``
layer XOR, arc comparison, used     ``scripts/gds_xor.py``, ``scripts/compare_arcs.py``,
spares, four-state data check       ``scripts/check_spares.tcl``, ``tb/xcheck_tb.sv``
==================================  ============================================================

The ECO
-------

Synthesis built each output register's hold path as an AND-OR multiplexer that reads
the register's own Q at exactly one input: an ``a22oi_1`` before an inverter for 23
registers, and a ``nor2b_1`` before an ``a21o_1`` for ``dfe_q[8]``. The stage traces
each register from its port, finds that one input by query, and moves it from Q to a
zero. The zeros come from the three spare inverters nearest the 24 gates, each with
its input tied high and eight loads:

=========================  =============  ===========================================  =================
spare                      place (um)     hold inputs of                               from their centre
=========================  =============  ===========================================  =================
``spare_back_13_inv_2_0``  1671.4, 667.2  ``dfe_q[3]``, ``dfe_q[5]`` to ``dfe_q[11]``  96 um
``spare_back_13_inv_2_1``  1657.9, 663.4  ``dfe_i[8]`` to ``dfe_i[11]``, ``dfe_q[0]``  129 um
                                          to ``dfe_q[2]``, ``dfe_q[4]``
``spare_core_09_inv_2_0``  1671.4, 527.3  ``dfe_i[0]`` to ``dfe_i[7]``                 153 um
=========================  =============  ===========================================  =================

27 nets were rerouted: the three new nets ``eco_idle_zero_0`` to ``_2`` and the 24 Q
nets (``net8187`` to ``net8210``), each of which lost one load. The first attempt,
which routed them on Metal2 to Metal5 as the flow does, put the three zero nets'
long horizontal runs on Metal5. Limiting the global route to Metal4 alone left two of
them on Metal5, because the detailed router stepped one layer above its guides, and
lowering the detailed router's top layer tore up the 2,885 other nets that have wires
on Metal5. The stage therefore holds every other routed net as fixed (59,308 nets)
while it routes the 27 on Metal2 to Metal4. The router left no violation and no
antenna, and the whole stage took 6 s. Sign-off's ``routing``, ``drc`` and ``lvs`` on
the 1.2 layout confirm that the new wires respect the held ones.

Verdicts
--------

1.1 (``signoff/nizwa_tx.toml``)::

  OPEN  drc          3 of 4 items passed, 1686 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
  SIGNOFF OPEN nizwa_tx (not signed off): 28 passed; open: drc; not applicable: frozen,
  rebuilt, levels, faults, record
  figures: synth_cells=51437 wire_length_um=2.2124e+06 power_mw=25.862
  setup_slack_ns=0.73878 hold_slack_ns=0.076945

1.2 (``signoff/nizwa_tx_idle_zero.toml``)::

  PASS  frozen       13 of 13 items passed, 229 s
  OPEN  drc          3 of 4 items passed, 1663 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       1 of 1 items passed, 41 s
  SIGNOFF OPEN nizwa_tx_idle_zero (not signed off): 30 passed; open: drc; not
  applicable: rebuilt, levels, record
  figures: synth_cells=51521 wire_length_um=2.2127e+06 power_mw=25.873
  setup_slack_ns=0.73873 hold_slack_ns=0.076945

The figures of 1.1 equal r10's. ``lock`` passes in this run, because the clone stands
beside the locked copy. ``record`` is not applicable in a recording run. In 1.2,
``equiv`` proved the ECO's netlist equal to the patched copy's synthesis, ``rtl``
matched it with the patched RTL, and ``bench``, ``gatesim``, ``coverage`` and
``mutants`` ran the patched bench (98.9% lines, 97.8% branches, 27 of 30 and 18 of
20 mutants, the same five survivors as 1.1). The copy's synthesis has 51,521 cells,
which is the ``synth_cells`` figure; the layout keeps 1.1's cells.

Frozen figures of 1.2 against 1.1's final DEF: ``cells_added`` 0, ``cells_removed``
0, ``cells_moved`` 0, ``cells_resized`` 0, ``nets_rerouted`` 27. Every kept item
passes: base layers, placement, pins, pin order, outline, ports, clock tree, the
netlist but the 24 listed gates, and the layers Metal5, Via4, TopMetal1 and TopVia1.

Changed layers
--------------

``make gds-xor``, 1.2's GDS against 1.1's, 57 s on 4 threads:

===================  ==========  ==========  ==========
layer                1.1 shapes  1.2 shapes  XOR shapes
===================  ==========  ==========  ==========
Metal2 10/0          2,961,361   2,961,381   778
Metal2 fill 10/22    108,776     108,787     242
Via1 19/0            1,848,022   1,848,025   13
Via2 29/0            1,018,996   1,018,998   142
Metal3 30/0          1,155,676   1,155,685   411
Metal3 fill 30/22    106,798     106,780     566
Via3 49/0            517,120     517,124     8
Metal4 50/0          120,328     120,334     12
Metal4 fill 50/22    57,206      57,207      40
===================  ==========  ==========  ==========

Every other layer is equal: the ten base layers (Activ and its fill, GatPoly, Cont,
pSD, NWell, the SRAM and digital boundary layers, the diode marker and the cell
boundaries), Metal1 with its fill, pins and text, Via4, Metal5 and its fill, TopVia1
and TopMetal1 with its fill. All 129,692 cells with base layers stand in the same
places. The fill was drawn again and moved only near the new wires on Metal2 to
Metal4, and the density of every layer is as in r10 to 0.01 points.

Before and after
----------------

Sign-off's figures unless the row names another source:

==========================================  ===============  ===============
figure                                      r10 (1.1)        r11 (1.2)
==========================================  ===============  ===============
setup, ``func`` at slow                     +0.739 ns        +0.739 ns
setup, ``func`` at fast                     +3.302 ns        +3.302 ns
setup, ``shift`` at slow                    +3.684 ns        +3.684 ns
setup, ``shift`` at fast                    +6.648 ns        +6.648 ns
hold, ``func`` at slow                      +0.229 ns        +0.229 ns
hold, ``func`` at fast                      +0.077 ns        +0.077 ns
hold, ``shift`` at slow                     +0.229 ns        +0.229 ns
hold, ``shift`` at fast                     +0.077 ns        +0.077 ns
worst output setup, slow                    +2.055 ns        +2.055 ns
                                            (``scan_out``)   (``scan_out``)
worst output hold, slow                     +0.510 ns        +0.491 ns
                                            (``mac_busy``)   (``dfe_i[0]``)
worst output hold, fast                     +0.160 ns        +0.151 ns
                                            (``mac_busy``)   (``dfe_i[0]``)
``dfe_i``, ``dfe_q`` setup at slow, flow's  +3.025 ns        +3.039 ns
extraction (ECO report, worst of 24)
``dfe_i``, ``dfe_q`` clock to output,       --               51 ps earlier at
Liberty views (``make idle-zero-arcs``)                      slow, 19 ps at fast
power, workload at typical                  25.86 mW         25.87 mW
idle power against sustained                10.74%           10.74% (2.818
                                                             and 26.239 mW)
static IR drop, VDD and VSS                 0.076%, 0.052%   0.076%, 0.052%
wire length                                 2.212429 m       2.212696 m
vias                                        422,268          422,277
DRC markers                                 TM2.c only       TM2.c only
LVS                                         clean            clean
strict antenna deck                         no marker        no marker
timing with fill, setup ``func`` slow       +0.447 ns        +0.447 ns
==========================================  ===============  ===============

The ECO takes one load off each output register's Q net, so the ports' clock to
output falls by up to 51 ps and the worst output hold now ends at ``dfe_i[0]``. It
stays 0.151 ns over its bound. The same comparison over the other 95 pins of the
views, run after the release (it needed the comparison to read Liberty's scalar
tables), moves no arc by more than 2 ps (``dfe_sof``, beside the new wires). The three zero nets add 266 um of wire (Metal3 180,
Metal4 62, Metal2 24) and nine vias.

Project checks and faults on the 1.2 layout
-------------------------------------------

============================  ==============================================================
check                         result
============================  ==============================================================
``fanout``                    PASS, worst 24 loads, limit 24
``stage-depth``               PASS, 17 stages at 4.255 ns or more
``clip-latency``              PASS, 16 cycles, limit 26
``xcheck`` (``+check_data``)  PASS on the patched RTL and the ECO netlist, control and
                              sample outputs
``scan-flush``                PASS, 9 chains, 7,492 flip-flops
``idle-power``                PASS, 10.74%
``spares``                    PASS, 3 spares on the used list, 0 unlisted spare outputs
                              driving a load
``fill-timing``               PASS, every slack positive with fill
``antenna-deck``              PASS, 31 rules, no marker, 13.3 minutes on 4 threads
``metal-density``             every rule met but TM2.c; Metal2 36.52%, the least
floorplan check               PASS on the final DEF
``views``                     12 of 12 built from the ECO's database and loaded
``gds-xor``                   PASS, base layers and placements equal
``idle-zero-arcs``            PASS, 24 pins and 48 arcs in each of four views
``idle-zero-cases``           31 of 31 expected files equal to 1.1's
============================  ==============================================================

``make idle-zero-faults`` ran each new check on a faulty input, and each failed as
intended: the copy's bench on 1.1's RTL failed 11 of 12 runs (``workload``: first at
cycle 1,490, 568,226 faulty samples; ``idle`` sends no sample), the four-state data
check failed on 1.1's RTL and netlist, the XOR failed on a cell moved by one site, the
spare check failed without its list and on wrong lists, and the arc comparison failed
on a dropped arc and a moved table. Sign-off's own fault ``rtl_patch_reverted`` made
``bench`` fail in its copy.

Not checked
-----------

- 1.1's own project checks did not run again; run r10 holds them, and ``make
  release-checks`` repeats them.
- The output ports' slack per port comes from the flow's extraction, not from
  sign-off, whose slack check names only the worst path of each kind.
- The ECO's branch for a hold path that is not a single AND input (spare gates in
  front of D) was never needed and has never run.
- Crosstalk through the fill is not analysed, as in r10.
