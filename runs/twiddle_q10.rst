Twiddle factors in Q10: model, expected data and arithmetic comparison
=======================================================================

Release 2.0 brings the IFFT's twiddle factors from 16-bit Q14 to 12-bit Q10, so the
products are rounded by ``rne(..., 10)`` instead of ``rne(..., 14)``. Every other
rounding point, every port and every register stays as it was. The reference model
changed at that point only (``TWIDDLE_BITS`` in ``model/nizwa_model.py``, 14 still
selectable), and the testbench's expected samples were generated again from it. The
RTL was not changed in this run and still multiplies by Q14 factors.

What was run, from the repository's top folder with four threads::

  make model-test
  make cases && make cases-check
  make compare-arithmetic COMPARE_PLOT=doc/twiddle_spectrum.png
  make compare-arithmetic-fault
  make unit-ifft

The top-level testbench's ``single`` run was also simulated on its own, with the
command that ``make bench-checks`` uses for each run. The whole comparison takes
about 9 s.

Table and model
---------------

Stages 1, 3 and 5 apply 69 distinct factors. No scaled cosine or sine is a rounding
tie. The nearest is ``1024 cos(2 pi 13 / 128)`` = 822.4845, 0.0155 from 822.5
(``test_twiddle_table_holds_no_tie``). ``|wi - wr|`` and ``|wr + wi|`` reach 1,448 at
most, so the three-multiply product fits 12-bit factors, and a test confirms that
``k1 - k3`` and ``k1 + k2`` equal the four-multiply sums for rail and random inputs at
every factor. Against ``numpy.fft.ifft`` on 40 symbols of random tones up to 16,384,
the model's error grew from 0.66 to 0.81 LSB rms and from 1.70 to 2.22 LSB at worst.

The regenerated data changes samples in every run but ``idle``. In ``workload``,
72,454 of 337,792 expected samples differ. The MAC words and frame tables are
unchanged, and ``make cases-check`` passes on the committed files.

Comparison
----------

``make compare-arithmetic`` models both formats over 300 random 16-QAM symbols on the
104 active tones at the mapper's levels, and over the eight frames of the top
bench's ``workload`` run at the output port (one clip pass, clip level 1,024).

===========================================  ==========  ==========
figure                                       Q14         Q10
===========================================  ==========  ==========
IFFT error against the exact transform       65.9 dB     63.9 dB
IFFT, Q10 less Q14, rms per part             --          0.68 LSB
IFFT, Q10 less Q14, largest                  --          3 LSB
IFFT, Q10 less Q14, below the signal         --          62.6 dB
output port, samples that differ             --          21.5%
output port, difference rms per part         --          0.350 LSB
output port, largest difference              --          3 LSB
output port, difference below the signal     --          56.3 dB
in-band rms at the output port               320.2       320.1
adjacent band (52.5 to 75.5 sc)              -27.7 dBc   -27.7 dBc
image 1                                      -20.1 dBc   -20.1 dBc
image 2                                      -64.2 dBc   -64.2 dBc
===========================================  ==========  ==========

The bounds are 60 dB for each IFFT error and 40 dB for the output-port difference,
and the run ends with ``compare arithmetic: PASS``. The eight channels agree within
0.6 dB. The difference itself lies 58.1 dB below the signal in band, 64.9 dB in the
adjacent band and 65.0 dB in image 1, so the band figures do not move. In
``doc/twiddle_spectrum.png`` the Q14 and Q10 curves lie on top of each other, and the
third curve is their difference.

.. image:: ../doc/twiddle_spectrum.png

*Nizwa-TX architecture plan* (section *Release 2.0: area recovery on a smaller
outline*) gives 68.9 and 65.6 dB, with 0.79 LSB rms, 3 LSB at most and 64 dB for the
difference. The script reproduces those figures (69.0, 65.5, 0.79, 3 and 64.4) when
the 16-QAM levels are raised by a factor of the square root of two
(``--tone-scale 1.41421356``, levels 7,327 and 21,981), and not at the mapper's own
levels of 5,181 and 15,543, which the table uses. The butterflies' rounding noise
does not scale with the signal, while the error of the Q10 factors does, so the
mapper's lower levels cost Q14 3.1 dB and Q10 1.6 dB.

``make compare-arithmetic-fault`` runs the same comparison with Q6 factors. It fails
as it must::

  compare arithmetic: Q6 IFFT error 39.9 dB below the signal, under 60 dB
  compare arithmetic: output-port difference 39.7 dB below the signal, under 40 dB
  compare arithmetic: FAIL, 2 of 3 figures outside their bounds

IFFT unit bench
---------------

``tb/unit/ifft_vectors.py`` adds 11 symbols at the rails (the first stage's
difference driven to 32,767 and -32,768, most negative single bins, random rail
values) and 10 symbols that carry 54 rounding ties built on purpose in stages 1, 3
and 5. Over all 66 symbols, 264 products saturate. Each built tie is checked in the
model, and rounding it to the odd neighbour instead changes the IFFT output, so a
wrong tie rule cannot pass unseen. The 66 symbols hold 98 tie cases in all:

=====  ==================  =================
stage  even quotient       odd quotient
=====  ==================  =================
1      20                  19
3      16                  16
5      14                  13
=====  ==================  =================

On the unchanged RTL, ``make unit-ifft`` fails, as expected with Q14 multipliers
against Q10 vectors. The first eight symbols (single bins and full-scale inputs)
match, and the first frame symbol differs by one LSB::

  ifft_tb: ERROR at cycle 2300: symbol 8 position 40: IFFT wrote fec6020e, model fec7020e

A temporary copy of the generator, run at Q14 and without the tie symbols, gave 56
symbols that the RTL passed in full. At Q14 a stage-5 tie cannot be built, because
the input range that reaches stage 5 unchanged is too small. The vector format is
unchanged, so the unit testbench was not edited.

The top-level testbench's ``single`` run on the unchanged RTL stops at the first
differing sample, as expected::

  ERROR: cycle 858: channel 5 frame of record 1: sample 32 (slot 0, offset 32): expected (-214, -344) sof 0 eof 0, got (-214, -345) sof 0 eof 0

Not checked
-----------

The Q10 RTL does not exist yet, so the unit and top benches were not run to a pass
on it, and neither were sign-off's bench, coverage or mutants. The other top bench
runs, gate-level simulation and the exhaustive product check of the new multiplier
were not run. The spectrum figures in *Nizwa-TX integration notes* come from the Q14
model. The comparison shows the same band levels to 0.1 dB with Q10, but
``make spectrum`` was not run again.
