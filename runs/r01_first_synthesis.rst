r01: first synthesis and the pass count
=======================================

The full RTL (commit f7f8d98, ``CLIP_PASSES`` = 2) was synthesized at the slow corner
with every register kept, the technology LEF for wire estimates and an 8.51 ns clock.

Synthesis reported::

  59814 cells, 8824 of them registers, area 1329405.3; the clock of 8.51 ns is met
  with 0.18 ns to spare, by an estimate of the layout

The latest path ran inside the IFFT's first twiddle multiplier. Cells by unit, from
the netlist's instance names:

===============  ======  ===============  ======
unit             cells   unit             cells
===============  ======  ===============  ======
``u_ifft``       21,543  ``u_out``        1,550
``gen_clip[1]``  9,278   ``u_ring``       1,545
``gen_clip[0]``  9,206   ``u_fe``         1,164
``u_interp``     6,651   ``u_mapper``     408
``u_sched``      2,531   ``u_intlv_ctl``  346
``u_window``     2,161   the rest         1,110
``u_mac_if``     1,857   total            59,350
===============  ======  ===============  ======

The plan expected 37,000 cells with two passes and 30,500 with one. The IFFT is
twice its estimate (three 16-bit complex multipliers of about 4,500 cells and 2,016
delay-line flip-flops), each clip pass is 9,200 against 6,500, and the interpolator
6,650 against 5,000.

Decision: ``CLIP_PASSES`` = 1, which gives 49,883 cells (r03), the nearer of the two
counts to the planned 32,000. The design stays about 56% over the planned size. No
logic was added or removed to move the count; ways to shrink the IFFT (a
three-multiplier complex product, constant multipliers in its third twiddle stage)
are open and untried.
