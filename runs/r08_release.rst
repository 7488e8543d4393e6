r08: release run, whole sign-off from a fresh clone
===================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` ran once, end to end,
in a fresh clone of commit 223ae57 with an empty ``build/``: synthesis, the layout to
GDS with the post-route repair, the whole sign-off command, every project check and
the hand-off views. It took 51.8 minutes and exited 0. ``runs/signoff.csv`` is the
file that this run recorded. ``make clock-report``, ``make metal-density`` and ``make
spectrum`` then ran on the same build folder.

What changed since r07
----------------------

================================  ==============================================================
change                            cause
================================  ==============================================================
clip filter across slots          second review, case 3: the filter was cut at every slot
                                  boundary (third review round)
ring pulses on the gated clock,   idle power 12.12% against 12% in r07
root gate opened only for pulses
chains end on reset flip-flops    four-state check: ``scan_out`` unknown after reset in r07
fixed outline, post-route repair  the outline became a locked limit; hold margin at the SRAMs
every output port buffered        an unbuffered output port in trial layouts
================================  ==============================================================

The clip change added 1,002 cells (50,456 to 51,458 on its own) and 284 flip-flops.
The release netlist has 51,437 cells and 7,492 flip-flops.

Verdict
-------

::

  SIGNOFF PASS nizwa_tx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  figures: bench_symbol_cycles=640 synth_cells=51437 die_area_um2=2.1334e+06
  core_area_um2=2.0883e+06 cell_area_um2=9.6758e+05 wire_length_um=2.2002e+06
  power_mw=25.68 period_ns=8.51 setup_slack_ns=0.7357 hold_slack_ns=0.079426

``lock`` is not applicable in a clone that has no locked copy beside it. The lock
check passed in the working checkout on the same limits file. ``record`` is not
applicable on a run that records.

Timing
------

Worst slack in ns per mode and corner, from sign-off's ``slack`` check (setup and hold
of register and macro pins, port budgets included):

=====  =================  ======  =====
mode   corner             setup   hold
=====  =================  ======  =====
func   slow 1.08 V 125 C  0.736   0.198
func   typ 1.20 V 25 C    2.811   0.142
func   fast 1.32 V -40 C  3.280   0.079
shift  slow               2.161   0.198
shift  typ                4.573   0.142
shift  fast               5.999   0.079
=====  =================  ======  =====

The five worst setup endpoints, ``func`` at slow, are the IFFT's twiddle products::

  0.736  u_ifft.u_twiddle5.imag_high_q[17]  <- u_ifft.u_stage5.result_q[50]
  0.781  u_ifft.u_twiddle3.real_high_q[17]  <- u_ifft.u_stage3.result_q[2]
  0.791  u_ifft.u_twiddle3.imag_high_q[17]  <- u_ifft.u_twiddle3.digits_q[76]
  0.800  u_ifft.u_twiddle5.imag_high_q[15]  <- u_ifft.u_stage5.result_q[50]
  0.806  u_ifft.u_twiddle5.imag_high_q[16]  <- u_ifft.u_stage5.result_q[60]

The worst hold endpoints are SRAM data pins::

  fast  0.079  u_ifft_dly.u_macro/A_DIN[44]  <- u_ifft.hold_first_q[12]
  fast  0.080  u_in_buf.u_macro/A_DIN[10]    <- u_mac_if.write_data_q[10]
  fast  0.080  u_ifft_dly.u_macro/A_DIN[30]  <- u_ifft.hold_second_q[30]
  fast  0.081  u_state.u_macro/A_ADDR[1]     <- u_state_arb.addr_q[1]
  slow  0.198  u_reorder.u_macro/A_DIN[16]   <- u_ifft.u_stage7.result_q[16]

Post-route repair
-----------------

The repair stage found no setup, slew, capacitance or fanout miss and 36 hold ends
under its 0.1 ns margin, all at SRAM pins. It added or resized 36 cells, rerouted 72
nets with no router or antenna violation, and took 9.1 s. In the flow's extraction:

=========================  ======  =====
figure                     before  after
=========================  ======  =====
setup, func at slow        0.774   0.774
hold, func at slow         0.163   0.205
hold, func and shift fast  0.067   0.101
=========================  ======  =====

In r07 the thinnest hold was into ``u_state``'s data pins at the fast corner
(+0.052 to +0.066 ns at sign-off). After the repair, ``u_state``'s worst pin reads
+0.081 ns (address) and +0.083 ns (data) at sign-off. The flow counts 128
capacitance misses at the 64x64 memory's outputs, which come from the platform's view
of that memory (a limit of 0.064 fF). Sign-off reads a corrected copy and passes
``electrical``, so the stage does not repair them.

Layout, power and decks
-----------------------

=============================  ====================================================
figure                         value
=============================  ====================================================
static IR drop                 VDD 0.057% (0.685 mV), VSS 0.057% (0.688 mV), limit 3%
DRC                            0 violations (862 rules of the kit's deck)
LVS                            0 opens, 0 shorts, 0 port faults, 129,314 instances
routing, antennas              0 violations, 0 nets over the antenna rule
utilization, specification     53.4% (standard cells over the core less the macros)
utilization, sign-off          65.7% (standard cells and macros over the core)
power, workload at typical     25.68 mW
clock slew                     52.9 ps, limit 150
port skew                      tx_clk 84 ps (limit 500), ring_clk 21 ps (limit 1,200)
=============================  ====================================================

Clock latency from the port to the clock pins, with the views' SPEF of each corner
(``make clock-report``, ``func``, no derates), in ns:

======  ========  =====  =====  =====  ===============
corner  clock     min    mean   max    spread (skew)
======  ========  =====  =====  =====  ===============
slow    tx_clk    1.588  1.675  1.779  0.190
slow    ring_clk  0.785  0.798  0.813  0.028
fast    tx_clk    0.647  0.696  0.719  0.071
fast    ring_clk  0.319  0.325  0.330  0.011
======  ========  =====  =====  =====  ===============

Project checks
--------------

::

  fanout: PASS, worst 24 loads at u_interp.line_q[3][3]$_DFFE_PP_/Q, limit 24
  stage depth: PASS, 17 stages at 4.255 ns or more (shortest 5.537 ns)
  clip latency: PASS, 16 cycles from the interpolator to the ports, limit 26
  xcheck: PASS, no control output unknown after reset (RTL, synthesized, final)
  scan flush: PASS, 9 chains and 7492 flops shifted 1679 cycles
  idle power: idle 2.840 mW, sustained 26.058 mW, ratio 10.90%, limit 12%
  views: wrote build/nizwa_tx/views/views.txt, 10 of 10 views loaded

Idle power
----------

The r07 report put 36% of idle power in the always-on clock tree, and the ring's load
pulses, with their eight copies, on the always-on clock. The root clock gate also
opened for the whole configuration handshake of every ring update. Moving the pulse
registers to the ring's gated clock and opening the root gate only for the load and
clear pulses cut the root gate's edges in the idle window from 136 to 1 of 6,058
cycles. Trial builds of the frozen RTL (commit 85843dc) with and without the ring
change split the figures by domain (mW, the count of cells or registers in brackets):

==============================================  ===========  ===========  ==========  ==========
part                                            idle before  idle after   sustained   sustained
                                                                          before      after
==============================================  ===========  ===========  ==========  ==========
always-on clock tree, root and ring gate cells  0.957 (98)   0.985 (117)  0.961       0.988
always-on registers                             1.536 (298)  1.474 (286)  1.432       1.366
always-on logic                                 0.001        0.001        0.019       0.019
ring-gated tree, registers and logic            0.002        0.003        0.002       0.001
root-gated clock tree                           0.062        0.001        4.961       5.100
root-gated registers                            0.155        0.006        14.372      14.379
root-gated logic                                0.008        0.008        3.042       3.061
``ring_clk`` tree                               0.114 (41)   0.144 (51)   0.114       0.144
``ring_clk`` registers and logic                0.229        0.229        0.223       0.223
logic of several domains or none                0.005        0.005        0.200       0.201
total                                           3.069        2.854        25.325      25.482
ratio                                           12.12%                    11.20%
==============================================  ===========  ===========  ==========  ==========

The "before" column is r07. In this run, idle power is 2.840 mW: flip-flops 1.709 mW
(60%), clock buffers 1.110 mW (39%), the rest 0.021 mW. By unit, ``u_out`` takes
0.858 mW, ``u_mac_if`` 0.315 mW, the ``tx_clk`` reset tree 0.276 mW and the ring
0.242 mW. The always-on trees vary by about 0.1 mW between layouts of the same RTL.
If more margin is needed, the next cause is ``u_out``'s credit counters and their
load copies (112 always-on flip-flops).

Not checked
-----------

Metal density is not a sign-off check here (sign-off notes "density was not
checked"). ``make metal-density`` measured it on this GDS, which has no metal fill
(*Nizwa-TX integration notes*, *Metal density*). The stricter antenna deck of the
machine's notes was not run. Sign-off's ``mutants`` check caught 27 of 30 and 18 of 20;
the survivors are listed in *Verification*.
