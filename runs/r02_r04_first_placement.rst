r02 to r04: first placements
============================

r02 placed the two-pass netlist (commit 8df3448): the die came out at 52%
standard-cell utilization of the core less the macros, 3:2, with both macro rows
fitting. WNS at slow in ``func`` was +0.57 ns with no failing endpoint. The worst
paths ended in the IFFT's twiddle multipliers (``u_ifft.u_twiddle*.real_high_q``).

r03 repeated the flow with one pass (commit d327de1). The core is 1,762.08 x
1,175.58 um and the die 1,777.44 x 1,190.70 um (2.116 mm²); the south row needs
1,448 um and the north row with the pins 1,419 um, so the plan's rows fit. WNS was
+0.55 ns, TNS 0.

The plan changes the arrangement when a region's local density passes about 60% at
global placement. The density map of r03 (``scripts/place_density.tcl``, 12 x 8 bins
of 147 um, standard-cell area over the area left free by macros) showed 31 of 96
bins above 60%, the worst at 65.2%. The cause was the placer's target density of
0.65, above the design's average of 55.4% once the halos are counted, so the placer
packed every bin to its target instead of spreading. r04 set the target to 0.58:

::

  density: worst bin 59.3%, 0 bins above 60%
  [INFO GRT-0096] Final congestion report:
  Total          2079652        252384           12.14%             0 /  0 /  0
  [INFO GRT-9011] Tightest area (1094.4, 604.8) (1123.2, 633.6) um: 97% of what
  detailed routing can fill; 0.0% of the die is above 100%.

A trial global route of r04 leaves 9 gcell edges one track short and uses 12.1% of
the Metal2 to Metal5 tracks, so the floorplan's rows do not crowd the routing. WNS
rose to +0.70 ns, TNS 0:

::

  u_ifft.u_twiddle3.real_high_q[17]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.91    7.20    0.70 (MET)
  u_ifft.u_twiddle5.imag_high_q[16]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.89    7.16    0.73 (MET)
  gen_clip[0].u_clip.u_filter_i.partial[0][21]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.89    7.07    0.82 (MET)

Not checked here: hold (no clock tree yet), fanout and stage depth on the layout,
and detailed routing. The placement is within 5% of the period, so the RTL needs no
timing change before the clock tree.

r05 is the flow as committed and as CI runs it (commit 3e8c0a9): 49,712 cells, core
1,761.12 x 1,175.58 um, die 1,776.48 x 1,190.70 um, 51.9% utilization of the core
less the macros at the floorplan and 53.75% as placed. WNS +0.65 ns, TNS 0, worst
density bin 58.7%, and the trial global route again leaves 9 gcell edges one track
short. The worst ten paths all end in the IFFT's third and fifth-stage twiddle
multipliers or the clip filter's partial sums.
