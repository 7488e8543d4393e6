r22: analyses of the released layouts
=====================================

The integration notes gave many figures of the release 2.6 layouts (run r19) as the
macros' own, beside figures of the released layouts, so two passages disagreed: each
derivative's clock latencies and port-register arrivals, the strap currents, the metal
densities, the timing with fill, the derivatives' power and power by unit, and their
port arcs against release 2.1's views. Run r22 built the four released layouts again
and measured each of these figures on them with the project's own analysis targets,
so that the integration notes give each figure once and of the released layout.
Nothing in the RTL, constraints, flow or layout changed.

The run
-------

One script in a fresh clone of commit b3663c6 (release 2.8) beside the locked limits,
with an empty ``build/``, ``THREADS=4`` on every make. The four layouts were built side
by side, then one chain of makes ran for each level, the four chains side by side, each
make in a chain after the one before, so that no build folder had two makes at once; the
port arcs were compared after every chain had ended. Every exit status was kept.

=======================================  =======  =======  =============================
step                                     started  ended    make's exit status
=======================================  =======  =======  =============================
``make gds`` (each level)                03:24    03:31    0, 0, 0, 0
``make release-compare``                 03:31    03:32    0: 16 files equal their
                                                           release
``make signoff-analysis``                03:32    03:42    0, 0, 0, 0
``make crosstalk CROSSTALK_JOBS=2``      03:39    03:43    0, 0, 0, 0
``make current-density``                 03:40    03:46    0, 0, 0, 0
``make clock-report``                    03:42    03:46    0, 0, 0, 0 (see below)
``make metal-density``                   03:43    03:56    0, 0, 0, 0
``make fill-timing``                     03:50    03:56    0, 0, 0, 0
``make scan-flush``                      03:51    03:56    0, 0, 0, 0
``make views``                           03:51    03:59    0, 0, 0, 0
``make idle-power``                      03:53    04:28    0, 0, 0, 0
``make idle-power-cts``                  04:14    04:49    0, 0, 0, 0
``make power-breakdown``                 04:31    04:50    0, 0, 0, 0
``make arcs-release-tall``               04:49    04:50    0
``make arcs-release-135`` against        04:49    04:50    0
``nizwa_tx``'s views
=======================================  =======  =======  =============================

Each row but the last two ran once for each level, with the twin's suffix (``-2pass``,
``-135``, ``-tall``). The chain's ``make clock-report`` ran before ``make views``, so it
read the flow's single extracted SPEF at both corners. It was run again for each level
once its views were written (03:56, exit status 0 each), and once more for the two-pass
derivative at 04:52 (exit status 0), since its views were still being written at 03:56;
that last table equals the one of 03:56 line for line. The integration notes take the
tables read with the views' SPEF of each corner.

What it gave
------------

- The released figures stand: ``make crosstalk`` gave the window and
  estimate figures of runs r20 and r21 to the picosecond and the same nets over their
  noise limits (``nizwa_tx`` 3 and 0, the two-pass derivative 15 and 6, the grade 9 and
  4, HELD within the stated figures; the tall derivative none, PASS). ``make
  current-density`` gave the same worst shares (grid 14.6%, 15.3%, 16.0%, 16.0%; signal
  9.5%, 9.8%, 8.0%, 9.5%). ``nizwa_tx``'s clock report, idle power (1.439 mW) and power
  by unit equal run r21's.
- The views of ``nizwa_tx`` are equal by ``cmp`` to run r21's (LEF and the four Liberty
  models).
- New figures for the integration notes, each against release 2.6's of run r19:

  ===================================  ======================  ======================
  figure                               released layout (r22)   2.6 layout (r19)
  ===================================  ======================  ======================
  ``nizwa_tx_2pass`` ``tx_clk`` mean,  1.765 / 0.745 ns        1.643 / 0.698 ns
  slow / fast
  ``nizwa_tx_135`` ``tx_clk`` mean     1.923 / 0.829 ns        1.920 / 0.828 ns
  ``nizwa_tx_tall`` ``tx_clk`` mean    1.910 / 0.823 ns        1.905 / 0.820 ns
  strap current a net, fast            22.7, 31.2, 25.8, 22.6  22.4, 31.1, 25.8, 22.5
  (four levels, mA)
  ``nizwa_tx`` Metal2 density          36.71%                  36.83%
  ``nizwa_tx`` setup with fill, func   0.699 ns                0.560 ns
  at slow
  ``nizwa_tx`` hold with fill, func    0.122 ns                0.111 ns
  at fast
  sustained power, two-pass / grade    31.215 / 25.717 /       31.124 / 25.725 /
  / tall                               22.469 mW               22.349 mW
  idle power, two-pass                 1.474 mW                1.483 mW
  ===================================  ======================  ======================

- ``nizwa_tx`` 2.8's shift models: setup of ``tx_rst_n`` and ``ring_rst_n`` at slow at
  the smallest transitions 0.97 and 2.37 ns (functional model -0.31 and 1.25 ns),
  minimum ``tx_clk`` period 8.66 ns (7.71 ns); every clock-to-output arc within 0.2 ps
  of the functional model's. Its LEF gives 0.7254 um2 of gate area on ``test_mode`` and
  ``tx_rst_n`` (``sg13g2_buf_8``), and the diffusion area of 19 buffer and 37 delay-cell
  drivers on the outputs. These were read from the views by a scratch script, which is
  not in the tree.
- Port arcs against ``nizwa_tx`` 2.8: every one of the 236 arcs of each model is in both
  views, for the tall derivative and the grade. Every functional output of the tall
  derivative leaves earlier than ``nizwa_tx``'s (up to 0.76 ns at slow, 1.08 ns on
  ``ring_out``); ``scan_out`` moves from -0.54 to +0.38 ns. Every output of the grade but
  ``dfe_valid`` (+0.03 ns) leaves earlier, up to 1.56 ns at slow.
- Scan chains: 7,340 flip-flops on ``nizwa_tx`` and the tall derivative, 7,339 on the
  grade, 8,784 on the two-pass derivative, each in nine chains, each chain flushed.
- The two-pass derivative's idle power is 0.035 mW above ``nizwa_tx`` 2.8's, and its
  always-on ``tx_clk`` tree draws 0.567 mW against 0.535 mW (``make
  power-breakdown-2pass``).

Not run
-------

- No sign-off command run: the sign-off figures are the releases' (runs r20 and r21).
- The fault tests of the analyses were not run again; their code did not change.
- The derivatives' shift models and LEF antenna figures were not read; the integration
  notes give these for ``nizwa_tx`` alone.
