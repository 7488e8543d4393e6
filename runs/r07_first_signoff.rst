r07: first whole sign-off run and RTL freeze
============================================

The RTL was frozen at commit 85843dc after the last changes that the reports called
for: the register copies for the 24-load limit (commits 8a3bf7a and 85843dc). The
layout was rebuilt from that commit with ``make layout``, and the whole sign-off ran
with ``--record``; the project's own checks ran on the same final layout.

The frozen RTL synthesizes to 50,456 cells (7,208 flip-flops). At 52% utilization of
the core less the macros the core is 1,770.72 x 1,179.36 um and the die 1,786.08 x
1,194.48 um, 2,133,437 um².

Sign-off's verdict and figures:

::

  SIGNOFF PASS nizwa_tx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  figures: bench_symbol_cycles=640 synth_cells=50451 die_area_um2=2.1334e+06
  core_area_um2=2.0883e+06 cell_area_um2=9.4191e+05 wire_length_um=2.1328e+06
  power_mw=24.966 period_ns=8.51 setup_slack_ns=0.93822 hold_slack_ns=0.065564

The project's checks:

::

  fanout: PASS, worst 24 loads at u_tx_reset.branch_q[0]$_DFF_PN1_/Q, limit 24
  stage depth: shortest stage gen_clip[0] 2 normalize and look up at 5.496 ns against 4.255 ns
  clip latency: PASS, 16 cycles from the interpolator to the ports, limit 26
  scan flush: PASS, 9 chains and 7208 flops shifted 1644 cycles
  idle power: idle 3.069 mW, sustained 25.325 mW, ratio 12.12%, limit 12%
  xcheck: ... scan_out xxxxxxxxx  (final netlist)

Two checks miss. Idle power rose from 11.93% on the layout before the fanout
copies to 12.12%: the ring's load pulse now has eight more copies on the always-on
clock, and the always-on clock tree is already 36% of idle power. The fix is to move
the ring's pulse registers to its gated configuration clock. The four-state check
passes on the RTL and the synthesized netlist but not on the final one, because the
stitcher ends chains on flip-flops without a reset; it must pick a reset flip-flop
for each chain's end. Both stand in ``signoff/pending``.

Before the copies, the fanout check on the first routed layout found five registers
at 25 loads: the scan link adds one load to every stitched flip-flop, so 24
functional loads became 25. Each now has at most 23.
