Nizwa-TX release notes
======================

Release 1.2
-----------

Release 1.2 is a metal-only change of release 1.1, built by ``make signoff`` from a
fresh clone at commit f3413ff (run r11); later commits change only documents, run
records and the arc comparison's reading of scalar tables. ``dfe_i`` and ``dfe_q`` now read zero in
every cycle in which ``dfe_valid`` is low, from the first rising edge of ``tx_clk``
after ``tx_rst_n`` is asserted. Release 1.1 held the last sample, and after power-up
left them unknown until the first one. Every sample sent with ``dfe_valid`` high, and
every other port and register, is as in 1.1.

The 1.1 RTL and scripts stay as they were, and make rebuilds 1.1's layout from them.
``eco/idle_zero`` holds the RTL and bench change as patches, which make applies to a
copy under ``build/idle_zero``. The ECO stage (``flow/eco_idle_zero.tcl``) starts from
1.1's final database and ties each output register's Q-fed hold input low from three
spare inverters. No cell is added, removed, moved or resized, 27 nets are rerouted,
and the GDS is merged and filled again. The base layers, Metal1, Via4, Metal5,
TopVia1 and TopMetal1 are as in 1.1. Via1 to Via3 and Metal2 to Metal4 change (six
masks). 491 spare cells stay free.

The hand-off views of 1.2 are in ``build/idle_zero/layout/views``, with the same
names and contents as 1.1's list below. They come from the ECO's database. The
Liberty arcs of ``dfe_i`` and ``dfe_q`` are at most 51 ps earlier than 1.1's.

The ECO has its own sign-off configuration, ``signoff/nizwa_tx_idle_zero.toml``, with
the same locked limits. It names the patched copy's design file and netlist, freezes
the 1.1 layout but for the ECO, and plants a fault that reverts the RTL patch. In run
r11 both configurations give SIGNOFF OPEN on TopMetal2's global density alone
(TM2.c, listed in ``signoff/pending`` for each), and every project check passes on
the 1.2 layout. *Nizwa-TX integration notes*, *Release 1.2*, gives the masks and the
timing of the changed ports.

These items stay open in 1.2, beside those of 1.1 below:

- ``[frozen]`` lists under ``except`` the 24 gates whose hold input moved, not the
  three spares. The check names a changed connection after the cell whose input
  moved, and fails an entry that matches no change, so the spares, whose own pins
  keep their nets, cannot stand there. The reason names them.
- The ECO handles a hold path that reads Q at exactly one input of the register's
  D cone, which is what synthesis built for all 24 registers. A cone that read Q
  elsewhere would need spare gates in front of D, and the stage stops on such a cone
  rather than build them.
- The resynthesized copy, which sign-off's ``equiv`` compares with, has 51,521 cells;
  the layout keeps 1.1's 51,437.

To build release 1.1 alone, run ``make signoff`` in a fresh clone of commit bcd31b5.
``make signoff`` of release 1.2 also rebuilds 1.1 into ``build/nizwa_tx`` and runs the
sign-off command on it. To build release 1.0, use commit 223ae57 in the same way.

Release 1.1
-----------

Release 1.1 is the Nizwa-TX hard macro as built by ``make signoff`` from a fresh clone
at commit bcd31b5 (run r10). Later commits change only documents, run records and
the fault tests of the fill and of the timing-with-fill table. It keeps the RTL, the outline, the pin places and the
macro places of release 1.0, and adds what a chip team needs to take the macro to
tape-out:

- Every input pin drives one buffer just inside the macro (the tree's root on the two
  clock pins) with an antenna diode beside it, and each pin of the LEF abstract gives
  its gate and diffusion areas on the pin's own layer.
- 494 spare cells in 38 clusters (flip-flops with reset, multiplexers, XORs, NANDs,
  NORs, inverters and ties) stand on a regular grid, twice as dense over the back end,
  for metal-only fixes.
- The delivered GDS is filled on Activ and Metal1 to TopMetal1, so that every density
  rule of the kit passes but TopMetal2's, which the chip owns.
- Liberty models of the scan shift mode join the functional ones, at slow and fast.
- The strict antenna deck and the timing with fill are project checks of ``make
  signoff``.

==================  ============================================================
view                file in ``build/nizwa_tx/views``
==================  ============================================================
GDS                 ``nizwa_tx.gds``, the merged and filled layout that sign-off
                    judged
LEF                 ``nizwa_tx.lef``, the abstract with pins, antenna figures and
                    obstructions
Liberty             ``nizwa_tx_slow.lib`` and ``nizwa_tx_fast.lib``, mode ``func``
Liberty             ``nizwa_tx_shift_slow.lib`` and ``nizwa_tx_shift_fast.lib``,
                    mode ``shift``
netlist             ``nizwa_tx.v``, and ``nizwa_tx_physical.v`` with fill and taps
SPEF                ``nizwa_tx_slow.spef`` and ``nizwa_tx_fast.spef``
SDC                 ``nizwa_tx_func.sdc`` and ``nizwa_tx_shift.sdc``
==================  ============================================================

Sign-off gives SIGNOFF OPEN. Every check passes but ``drc``, whose one failing item is
TopMetal2's global minimum density (TM2.c, 25%), which ``signoff/pending`` lists,
since nothing of the macro is drawn on TopMetal2. Every project check passes. The run
record of run r10 (``runs/``) compares the figures with release 1.0.

These items stay open in 1.1:

- TopMetal2 density is the chip's (TM2.c open at sign-off).
- The SPEF of the views and sign-off's timing leave out the fill. The flow's own
  extraction with the fill as grounded metal gives the margin that is left
  (*Nizwa-TX integration notes*, *Timing with fill*).
- The design has 51,437 cells against the roughly 32,000 of the plan (61% over).
- The interpolator's band-edge image is 9.3 dB below the band edge.
- Five mutants survive sign-off's draw. Internal checks in ``make bench-checks``
  catch each of them, but sign-off cannot count those checks.
- The 640-cycle and clip-latency figures count the samples that one slot sends
  (*Design review*, third round, case 2).

To build release 1.0 instead, check out commit 223ae57 in a fresh clone and run ``make
signoff`` there.

Release 1.0
-----------

Release 1.0 is the Nizwa-TX hard macro as built by ``make signoff`` from a fresh clone
at commit 223ae57 (run r08). The commits after it change only documents, run records
and the internal bench checks of ``make bench-checks``, none of which the layout or
the sign-off command reads.

Contents
~~~~~~~~

The release holds the repository and the views that ``make views`` builds from the
final database of that run. No view is committed, so you rebuild them with
``make signoff`` or ``make layout views``.

==================  ============================================================
view                file in ``build/nizwa_tx/views``
==================  ============================================================
GDS                 ``nizwa_tx.gds``, the merged layout that sign-off judged
LEF                 ``nizwa_tx.lef``, the abstract with pins and obstructions
Liberty             ``nizwa_tx_slow.lib`` and ``nizwa_tx_fast.lib``, mode ``func``
netlist             ``nizwa_tx.v``, and ``nizwa_tx_physical.v`` with fill and taps
SPEF                ``nizwa_tx_slow.spef`` and ``nizwa_tx_fast.spef``
SDC                 ``nizwa_tx_func.sdc`` and ``nizwa_tx_shift.sdc``
==================  ============================================================

*Nizwa-TX integration notes* tells you how to place, power, clock, reset, configure
and test the macro. The run record ``runs/r08_release.rst`` holds the sign-off
report's main lines.

What changed since the first sign-off (r07)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The clip filter runs across slot boundaries. Each slot defers its last seven
  samples to the channel's next slot, which replays the previous slot's last 16
  interpolated samples first. A frame's first slot sends 633 samples, END 71.
- ``CLIP_PASSES`` other than 1 is refused at elaboration, because a second pass
  would need more state per channel than the state memory holds.
- The ring's pulse registers run on its gated clock, and the root clock gate opens
  only for the load and clear pulses. Idle power fell from 12.12% to the figure in
  the README.
- Scan chains end on flip-flops with a reset, so no scan output is unknown after
  reset in the final netlist.
- The outline is fixed at the frozen size, and a post-route repair stage runs on
  every build.

Status
~~~~~~

The release run gave SIGNOFF PASS, and every project check passed. The README's
target table gives the figures. These items stay open:

- The design has 51,437 cells against the roughly 32,000 of the plan (61% over).
- The interpolator's band-edge image is only about 10 dB below the band edge.
- The block is delivered without metal fill, and every metal layer is below the
  kit's minimum density on its own. The chip's fill must cover it.
- Five mutants survive sign-off's draw. Internal checks in ``make bench-checks``
  catch each of them, but sign-off cannot count those checks.
- Reading a slot as a symbol, a symbol's last seven samples now leave with the
  channel's next slot. The 640-cycle and clip-latency figures count the samples that
  one slot sends, as *Design review*, third round, case 2 explains.
