Nizwa-TX release notes
======================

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
