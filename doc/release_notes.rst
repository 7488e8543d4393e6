Nizwa-TX 1.0 release notes
==========================

Release 1.0 is the Nizwa-TX hard macro as built by ``make signoff`` from a fresh clone
at commit 223ae57 (run r08). The commits after it change only documents, run records
and the internal bench checks of ``make bench-checks``, none of which the layout or
the sign-off command reads.

Contents
--------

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
-------------------------------------------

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
------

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
