Nizwa-TX release notes
======================

Release 2.8
-----------

Release 2.8 lays ``nizwa_tx`` out again to bring its glitch noise back within its
stated figure. Its clock tree's spans are bounded, its glitch repair sizes only the
gated trees, and its post-route hold repair keeps 0.12 ns. Only ``nizwa_tx``'s layout
changes; ``nizwa_tx_2pass``, ``nizwa_tx_135`` and ``nizwa_tx_tall`` stay release 2.7's,
equal to their checksums. Run r21 built all four from fresh clones of commit c49a559,
signed ``nizwa_tx`` off and analysed it in a second clone, whose layout is the same
files (*r21: release 2.8 run*).

What is new
~~~~~~~~~~~

- The tree builder takes a buffer distance (``cts_buffer_distance``), the longest way
  between two cells of the tree, which it buffers and balances. ``nizwa_tx`` takes
  400 um, the other levels none (*Nizwa-TX specification*, *Repair*).
- ``nizwa_tx``'s glitch repair sizes only the tree nets below the clock gates
  (``glitch_clock_sizing gated``), and its post-route hold repair keeps 0.12 ns.
- ``scripts/stated_figures.txt`` states ``nizwa_tx``'s noise as 3 nets over at slow and
  none at fast.

What changed in ``nizwa_tx``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL, ports, pins, outline, constraints, synthesized netlist and floorplan are 2.6's
(``make release-compare`` in r21). The clock tree, placement and routing, and so every
hand-off view from the DEF down, are new. The tree is deeper: its ``tx_clk`` sinks sit
at 2.095 ns on average at slow, from 1.952 ns on 2.7 (*Nizwa-TX integration notes*).
Take all of ``nizwa_tx``'s 2.8 views, and time your chip with them again.

Figures
~~~~~~~

======================================  ======================
figure (r21, release 2.7 in brackets)   ``nizwa_tx`` 2.8 (2.7)
======================================  ======================
standard-cell area, um²                 996,889 (993,580)
setup, ``func`` at slow, ns             +0.881 (+0.844)
hold at fast, ns                        +0.096 (+0.085)
workload power, mW                      22.33 (22.13)
idle power, mW                          1.439 (1.393)
port skew, ps                           152 (264)
window setup at slow, ns                +0.303 (+0.347)
window hold at slow, ns                 +0.242 (+0.124)
window hold at fast, ns                 +0.019 (+0.016)
nets over the noise limit, slow         3 (8)
nets over the noise limit, fast         0 (3)
======================================  ======================

The window figures are the worst of both modes.

What stayed
~~~~~~~~~~~

The other three macros are release 2.7's. To build an earlier release, run its
sign-off targets in a fresh clone of its commit: ``make signoff`` at 7aa7d9d for
``nizwa_tx`` 2.7, and as the release 2.7 notes give for the others.

Open
~~~~

- TopMetal2's global density (TM2.c) is left to the chip, as in every release.
- The standard's figures come from a public implementation that reports agreement
  with the standard's Annex M example; the standard's text was not on hand.
- ``nizwa_tx`` leaves 3 tree nets over their glitch noise limits at slow (none at fast),
  its stated figure, so the target of none is still missed; the grade (9 and 4) and the
  two-pass derivative (15 and 6) miss it as in 2.7.
- By the estimate, the ``tx_clk`` registers on port paths leave sign-off's window on
  every layout (0.363 ns on ``nizwa_tx`` 2.8, 0.268 to 0.339 ns on the others).

Release 2.7
-----------

Release 2.7 mends the glitch repair's splits of nets that go round a macro, takes the
crosstalk and data-net glitch repairs into the two-pass derivative, and holds each
level to its stated crosstalk and noise figures. Only the layouts change, so all four
macros are released anew with the same RTL, netlists and floorplans as 2.6:
``nizwa_tx``, ``nizwa_tx_2pass``, ``nizwa_tx_135`` and ``nizwa_tx_tall``. Run r20 built
them from fresh clones: the two-pass derivative at commit 30f5672 (part a), whose
layout part b built again equal at commit 7aa7d9d, where the other three were built
and signed off (*r20: release 2.7 run*).

What is new
~~~~~~~~~~~

- ``make crosstalk`` and ``make noise`` hold each level to its stated figures
  (``scripts/stated_figures.txt``): a window slack under the stated figure or more nets
  over their noise limits than stated fails, and a missed target within them gives
  ``HELD`` (*Nizwa-TX specification*, *Stated figures*).
- Glitch repair splits a net that goes round a macro halfway along its way round, not on
  the macro, and runs up to ten passes after global routing and eight post-route
  rounds, each stopping once nothing is left (*Nizwa-TX specification*, *Repair*).
  ``nizwa_tx`` splits from 45 fF with a 20 ps time constant.
- ``nizwa_tx_2pass`` takes the crosstalk repair, local tie cells and glitch repair of
  its data nets; its clock trees stay as the tree builder makes them.

What changed in the four macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL, ports, pins, outlines, constraints, synthesized netlists and floorplans are
2.6's (``make released-check`` compares the netlists and floorplans with 2.6's
checksums, in CI and in both parts of r20). The placed and routed layouts, and so every
hand-off view from the DEF down, are new. Take all of each macro's 2.7 views, and time
your chip with them again.

Figures
~~~~~~~

======================================  ======================  ======================  ======================  ======================
figure (r20, release 2.6 in             ``nizwa_tx``            two-pass                grade                   tall
brackets)                               2.7 (2.6)               2.7 (2.6)               2.7 (2.6)               2.7 (2.6)
======================================  ======================  ======================  ======================  ======================
standard-cell area, um²                 993,580 (983,668)       1,177,248 (1,106,338)   986,150 (985,941)       992,858 (981,814)
setup, ``func`` at slow, ns             +0.844 (+0.796)         +0.909 (+0.813)         +0.351 (+0.350)         +0.646 (+0.779)
hold at fast, ns                        +0.085 (+0.070)         +0.086 (+0.086)         +0.072 (+0.088)         +0.082 (+0.089)
workload power, mW                      22.13 (22.01)           30.71 (30.62)           25.38 (25.39)           22.19 (22.07)
idle power, mW                          1.393 (1.382)           1.474 (1.483)           1.666 (1.666)           1.474 (1.474)
window setup at slow, ns                +0.347 (+0.354)         +0.175 (-1.230)         +0.262 (+0.296)         +0.152 (+0.346)
window hold at slow, ns                 +0.124 (+0.147)         +0.104 (-0.425)         +0.169 (+0.174)         +0.237 (+0.252)
window hold at fast, ns                 +0.016 (+0.025)         +0.042 (-0.172)         +0.035 (+0.022)         +0.036 (+0.032)
nets over the noise limit, slow         8 (24)                  15 (169)                9 (25)                  0 (1)
nets over the noise limit, fast         3 (17)                  6 (23)                  4 (16)                  0 (0)
======================================  ======================  ======================  ======================  ======================

The window figures are the worst of both modes.

What stayed
~~~~~~~~~~~

Nothing of 2.6's layouts is kept. To build an earlier release, run its sign-off targets
in a fresh clone of its commit: ``make signoff``, ``make signoff-135``, ``make
signoff-tall`` and ``make signoff-2pass`` at 25d8a3a for 2.6, and as the release 2.6
notes give for the earlier ones.

Open
~~~~

- TopMetal2's global density (TM2.c) is left to the chip, as in every release.
- The standard's figures come from a public implementation that reports agreement
  with the standard's Annex M example; the standard's text was not on hand.
- ``nizwa_tx`` leaves 8 nets over their glitch noise limits at slow and 3 at fast,
  more than its stated 4 and 2, so its noise check fails; the grade (9 and 4) and the
  two-pass derivative (15 and 6) miss the target of none within their stated figures.
  Most of those nets are clock tree nets that go round a macro, which the flow does not
  split (*Nizwa-TX specification*, *Repair*).
- By the estimate, the ``tx_clk`` registers on port paths leave sign-off's window on
  every 2.7 layout (0.268 to 0.453 ns); the window figure gives the trees no crosstalk.
- The integration notes give the 2.7 layouts' clock arrivals at the port registers;
  their clock latency tables by macro, power by unit, metal densities and strap currents
  are release 2.6's (run r19), and power by unit was not run again.
- Not analysed: crosstalk through the fill's floating coupling, glitch width against
  the receivers' dynamic response, and RMS and peak current.

Release 2.6
-----------

Release 2.6 brings the frame to IEEE Std 802.15.4g-2012, clause 18.2, for MR-OFDM
option 1, mends the clip noise at a rounding tie, and restores two checks that were
weaker than their claims. Every macro's RTL changes, so all four are released anew:
``nizwa_tx``, ``nizwa_tx_2pass``, ``nizwa_tx_135`` and ``nizwa_tx_tall``. Run r19 built
them from fresh clones and signed each off in one make at commit 25d8a3a (part c,
and part d for the two-pass derivative in part c's clone and build), after part a had
shown two layout faults and part b the stage-depth check's (*r19: release 2.6 run*).

What is new
~~~~~~~~~~~

- The frame is the standard's option 1 PPDU: the STF on subcarriers -48 to 48 in steps
  of 8, boosted by ``sqrt(104 / 12)``, its fourth symbol's second half negated; the
  standard's LTF; the PHR with RATE, LENGTH and the seed index most significant bit
  first, reserved bits 5, 17, 18 and 21 and the complemented HCS over bits 0 to 21 in
  bits 22 to 29; the scrambler seed of index 0 (000010111); the 13 pilot sets in order,
  signs from the PN9 generator from the first PHR slot; the copies of MCS 0 to 2
  rotated as the standard's frequency spreading; and the interleaver's rows of 12
  divided by the repetition. MCS 4 to 6 stay beyond option 1 (*Nizwa-TX
  specification*, *Frame format* to *Tones*). The fourth STF slot carries kind 6 from
  the front end on.
- A clip gain of exactly 32768 on an odd component gives the noise of step 6,
  ``x - rne(x G, 16)``, in every pass.
- The fanout check counts each register over all its outputs, its scan chain link
  among them, and scan stitching copies a flip-flop that already drives 24 loads,
  sharing them out, instead of linking it through ``Q_N``.
- The grade's idle bound is 1.725 mW, release 2.1's 1.50 mW scaled by the clock.
- Three one-frame bench runs (``stf``, ``pilots`` and ``cliptie``), ``make
  frame-check`` and the model's tests against the standard's figures (*Verification*,
  *Frame check*).

What changed in the four macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ports, pins, outlines, constraints and ring map are release 2.5's (release 2.2's
for ``nizwa_tx_2pass``). The samples at the DFE port are new for every frame, and the
synthesized netlists, floorplans, layouts and every hand-off view are new. Take all of
each macro's 2.6 views. The interface and integration notes also state the reset edge
counts with the synchronizers' extra edge and the rules that a user had to guess
(*Nizwa-TX interface*).

The output spectrum's figures are the 2.6 model's (*Nizwa-TX integration notes*,
*Output spectrum*): the image levels are within 0.1 dB of 2.0's, and at the workload's clip
level 0.19% of the samples clip, almost all in the boosted STF, so the clipping
noise is -40.8 dBc in band and -50.0 dBc out of band on every channel (2.0's model:
0.12%, -35.2 and -46.1 dBc over all eight channels).

Figures
~~~~~~~

======================================  =================  =================  =================  =================
figure (r19, the earlier release in     ``nizwa_tx``       two-pass           grade              tall
brackets)                               2.6 (2.5)          2.6 (2.2)          2.6 (2.5)          2.6 (2.5)
======================================  =================  =================  =================  =================
synthesized cells                       45,781 (45,311)    56,894 (56,482)     45,264 (44,979)    45,781 (45,311)
setup, ``func`` at slow, ns             +0.796 (+0.731)    +0.813 (+0.889)     +0.350 (+0.363)    +0.779 (+0.879)
hold at fast, ns                        +0.070 (+0.077)    +0.086 (+0.078)     +0.088 (+0.084)    +0.089 (+0.087)
workload power, mW                      22.01 (21.83)      30.62 (30.77)       25.39 (25.40)      22.07 (21.48)
idle power, mW                          1.382 (1.401)      1.483 (1.331)      1.666 (1.729)      1.474 (1.366)
window setup at slow, ns                +0.354 (+0.120)    -1.230 (-0.271)    +0.296 (+0.211)    +0.346 (+0.282)
window hold at fast, ns                 +0.025 (+0.021)    -0.172 (-0.154)    +0.022 (+0.009)    +0.032 (+0.052)
nets over the noise limit at slow       24 (4)             169 (184)          25 (12)            1 (0)
======================================  =================  =================  =================  =================

The window figures are the worst of both modes.

What stayed
~~~~~~~~~~~

Nothing of 2.5's layouts or 2.2's two-pass layout is kept. To build an earlier release,
run its sign-off targets in a fresh clone of its commit: ``make signoff``, ``make
signoff-135`` and ``make signoff-tall`` at f79a104 for 2.5 (with ``make signoff-2pass``
for the two-pass 2.2), ``make signoff-tall`` at 2118b0e for 2.4, ``make signoff-135``,
``make signoff`` and ``make signoff-2pass`` at be34dde for 2.3, ``make signoff-2pass``
and ``make signoff`` at a886be2 for 2.2, ``make signoff`` at 0f54718 for 2.1, 921c593
for 2.0, f3413ff for 1.2, bcd31b5 for 1.1 and 223ae57 for 1.0. The comparisons of the
netlists with releases 2.0, 2.1 and 2.2 (``make equivalence-release``, ``make
netlist-release`` and ``make netlist-release-2pass``) hold up to release 2.5 and run at
f79a104.

Open
~~~~

- TopMetal2's global density (TM2.c) is left to the chip, as in every release.
- The standard's figures come from a public implementation that reports agreement
  with the standard's Annex M example; the standard's text was not on hand.
- Every 2.6 layout misses the glitch noise check (24, 169, 25 and 1 nets over at slow),
  more than the earlier layouts, with the same repair settings.
- ``nizwa_tx_2pass`` builds without the crosstalk and glitch repairs and misses the
  crosstalk window target.
- Not analysed: crosstalk through the fill's floating coupling, glitch width against
  the receivers' dynamic response, and RMS and peak current.

Release 2.5
-----------

Release 2.5 analyses crosstalk, glitch noise and current density on each macro's final
layout, and repairs at its cause what failed. It releases ``nizwa_tx``, ``nizwa_tx_135``
and ``nizwa_tx_tall`` anew with repaired layouts, and keeps ``nizwa_tx_2pass`` as
released in 2.2. Run r18 built and signed off the three new layouts from fresh clones
at commits ac2104a (``nizwa_tx_135``) and 4a2fc70 (``nizwa_tx`` and ``nizwa_tx_tall``),
after run r17 had analysed the macros as released. Each make stopped on one fault test,
whose script commit 74bf81b mended; every layout fault test then passed on the three
layouts, and the tall derivative was signed off again at commit 1c408bc with the make
passing.

What is new
~~~~~~~~~~~

- ``make crosstalk`` extracts the final layout with couplings by pair of nets, without
  and with the fill, and times both modes at slow and fast with the router's crosstalk
  window model and with the doubled-coupling estimate, each endpoint's sign-off slack
  less its delta. It reports the worst paths split into data and clock, the clock
  trees with the registers on port paths against sign-off's window, and the glitch
  noise of every net where a glitch is a fault, with limits simulated from the kit's
  cell and SRAM netlists (*Nizwa-TX specification*, *Crosstalk and current density*).
- ``make current-density`` judges sign-off's supply currents and every signal net
  against the LEF's average limits at the corner that draws the most, and gives each
  block pin's current.
- ``make signoff-analysis`` runs sign-off's own timing and IR checks of the layout,
  whose figures both analyses read. ``make clock-report`` names the pin pair behind
  ``report_clock_skew``'s figure.
- The three new layouts take crosstalk repair after routing (data slews held to
  0.5 ns, setup repaired to 0.35 ns, timed with the window model), a tie cell beside
  each asynchronous pin that a tie holds, twice the spacing on the glitch-sensitive
  nets and on the tree nets above the leaves, the trees' trunks on Metal4 and Metal5,
  and drivers that hold each glitch-sensitive net within 25 ps. The tall derivative's
  repair sizes the trees only below the clock gates, and ``nizwa_tx``'s leaves the
  clock roots as the tree builder sized them. Each is a layout setting of its level.
- ``nizwa_tx_tall`` joined the released macros' checksums, which now hold the 2.5
  layouts.

What changed in the three macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ports, pins, outlines, synthesized netlists, floorplans, constraints and function
are their earlier releases'. The layouts are new: 6,345 tie cells and 157 to 221
buffers more, stronger drivers, and new routes, so the LEF's obstructions, the GDS, the
Liberty models, the final netlists and the SPEF are new as well. Take all of each
macro's 2.5 views.

Figures
~~~~~~~

=====================================  ==================  ==================  ==================
figure (r18, the earlier release in    ``nizwa_tx``        ``nizwa_tx_135``    ``nizwa_tx_tall``
brackets)                              2.5 (2.1)           2.5 (2.3)           2.5 (2.4)
=====================================  ==================  ==================  ==================
window setup at slow                   +0.120 (-0.556) ns  +0.211 (-0.337) ns  +0.282 (-0.338) ns
window hold at slow, at fast           +0.192, +0.021 ns   +0.155, +0.009 ns   +0.173, +0.052 ns
nets over the noise limit at slow      4 (174)             12 (103)            0 (123)
setup, ``func`` at slow                +0.731 (+0.738) ns  +0.363 (+0.397) ns  +0.879 (+0.812) ns
hold at fast                           +0.077 (+0.084) ns  +0.084 (+0.085) ns  +0.087 (+0.084) ns
workload power                         21.83 (21.33) mW    25.40 (24.97) mW    21.48 (21.57) mW
idle power                             1.401 (1.315) mW    1.729 (1.595) mW    1.366 (1.344) mW
standard-cell area                     963,452 (903,174)   976,791 (918,827)   962,100 (902,354)
                                       um²                 um²                 um²
current density, grid and signal       13.8%, 8.7%         25.5%, 9.1%         16.5%, 8.9%
=====================================  ==================  ==================  ==================

The window figures are the worst of both modes, and the earlier ones are from run r17.

What stayed
~~~~~~~~~~~

``nizwa_tx_2pass`` is release 2.2's: in run r18 its synthesized netlist, floorplan DEF,
final DEF and GDS equal the checksums of run r15, so it was not signed off again. With
the repairs its layouts met the crosstalk target but went over the idle power bound
(1.544 mW against 1.50 mW), or missed hold at fast by up to 0.039 ns (runs x5 to x7).

To build an earlier release, run its sign-off targets in a fresh clone of its commit:
``make signoff-tall`` at 2118b0e for 2.4, ``make signoff-135``, ``make signoff`` and
``make signoff-2pass`` at be34dde for 2.3, ``make signoff-2pass`` and ``make signoff``
at a886be2 for 2.2, ``make signoff`` at 0f54718 for 2.1, 921c593 for 2.0, f3413ff for
1.2, bcd31b5 for 1.1 and 223ae57 for 1.0. In this release, ``make signoff``, ``make
signoff-135`` and ``make signoff-tall`` build release 2.5 and ``make signoff-2pass``
release 2.2.

Open
~~~~

- TopMetal2's global density (TM2.c) is left to the chip, as in every release.
- ``nizwa_tx`` 2.5 keeps 4 nets over their noise limits (two clock trunks and two
  ``scan_en`` nets) and the grade 12, each held through 0.6 to 1.4 kohm of its own wire,
  which a stronger driver cannot lower. Wider trunks and counting the wire in the repair
  made it worse (run x4).
- The grade's idle power is 1.729 mW, 4 uW over the 1.725 mW that the project holds it
  to.
- ``nizwa_tx_2pass`` has no repaired layout that meets every target.
- ``nizwa_tx`` 2.5 and the grade 2.5 are still to be signed off in one make with the
  mended fault script.
- Not analysed: crosstalk through the fill's floating coupling, glitch width against
  the receivers' dynamic response, and RMS and peak current, for which the LEF gives no
  limit.

Release 2.4
-----------

Release 2.4 adds a new hard macro, ``nizwa_tx_tall``, ``nizwa_tx`` on a portrait
outline for a chip that places the transmitter in a slot along one side of its die,
with the MAC to the south and the front end to the north. It keeps ``nizwa_tx`` as
released in 2.1, ``nizwa_tx_2pass`` as released in 2.2 and ``nizwa_tx_135`` as released
in 2.3. Run r16 built the new macro from a fresh clone at commit 2118b0e with ``make
signoff-tall``, and compared the three released macros with their releases.

What is new
~~~~~~~~~~~

- ``nizwa_tx_tall`` is a macro of its own, with its own LEF, GDS, Liberty models,
  netlists, SPEF, SDC and outline (1,168.80 by 1,746.36 um). Its ports, pin names and
  widths, clocks, resets, modes, ring map, nine scan chains, constraint files and
  function are ``nizwa_tx``'s, and its synthesized netlist equals ``nizwa_tx``'s but
  for the top module's name. Its pin edges are turned a quarter turn counterclockwise:
  the MAC port on the south edge and the DFE port on the north edge, on Metal4, and the
  clocks, resets, ring and scan on the west edge, on Metal3, each edge in
  ``nizwa_tx``'s order turned the same way, at the same pitch and group gaps. ``make
  TARGET-tall`` builds or checks it in ``build/nizwa_tx_tall``, and its sign-off
  configuration is ``signoff/nizwa_tx_tall.toml``.
- Its floorplan is ``nizwa_tx``'s turned: the SRAM rows become columns on the east and
  west edges, the delay strip stands upright in the middle and the back end's region
  lies north of the strip's middle. The floorplan script plans a level in
  ``nizwa_tx``'s frame and turns it by a setting of the level (``floorplan_turn``), and
  the scan stitcher orders chains in the same frame (*Nizwa-TX specification*, *Tall
  derivative*).
- The turned SRAMs' supply bars run parallel to Metal5, so the grid script lays a
  Metal5 stripe along each row of bars, found from the pin shapes, which meets every
  TopMetal1 strap that crosses the macro.
- The floorplan check holds each level to its own pin edges, layers, order and pitch,
  its outline ratio and its macro orientations, and ``make floorplan-check-fault``
  shows it failing on a pin moved to another edge. ``make congestion-map`` gives the
  global route's use of each layer by gcell as a table and a picture.
- ``runs/released.sha256`` holds the checksums of each released macro's synthesized
  netlist, floorplan DEF, final DEF and GDS (with the GDS's date stamps and element
  order set aside), from run r15. CI compares the netlists and floorplan DEFs with
  them, and ``make release-compare`` all four.
- CI runs the four levels side by side and takes about 5 minutes (*README*,
  *Continuous integration*).

What stayed
~~~~~~~~~~~

``nizwa_tx``, ``nizwa_tx_2pass`` and ``nizwa_tx_135`` are their releases': in run r16
their synthesized netlists, floorplan DEFs, final DEFs and GDS equal the checksums of
run r15, which built all three, so none was signed off again. Their views can stay in
your chip.

To build an earlier release, run its sign-off targets in a fresh clone of its commit:
``make signoff-135``, ``make signoff`` and ``make signoff-2pass`` at be34dde for 2.3,
``make signoff-2pass`` and ``make signoff`` at a886be2 for 2.2, ``make signoff`` at
0f54718 for 2.1, 921c593 for 2.0, f3413ff for 1.2, bcd31b5 for 1.1 and 223ae57 for
1.0. In this release, ``make signoff``, ``make signoff-2pass`` and ``make
signoff-135`` build the same three macros again.

Figures
~~~~~~~

======================================  ===========================  =====================
figure                                  ``nizwa_tx_tall`` (r16)      ``nizwa_tx`` (r13)
======================================  ===========================  =====================
cells, sign-off's count                 45,311                       45,311
standard-cell area                      902,354 um²                  903,174 um²
die                                     2,041,146 um²                2,046,244 um²
setup, ``func`` at slow (goal +0.30)    +0.812 ns                    +0.738 ns
hold at fast                            +0.084 ns                    +0.084 ns
setup and hold with fill                +0.451, +0.100 ns            +0.499, +0.100 ns
workload power (goal 23.0)              21.57 mW                     21.33 mW
idle power                              1.344 mW (6.16%)             1.315 mW (6.09%)
wire                                    2,043,544 um                 2,069,928 um
clip chain                              16 cycles                    16 cycles
======================================  ===========================  =====================

Open
~~~~

- TopMetal2's global density (TM2.c) is left to the chip, as for the other macros.
- The derivative has 45,311 cells, 42% over the requirements' estimate of about
  32,000, as ``nizwa_tx``.
- Sign-off's mutants leave the same five survivors as in release 2.1 (the same lines
  and registers). The bench catches each only with the internal checks bound in
  (*Nizwa-TX verification*, *Tall derivative bench*).


Release 2.3
-----------

Release 2.3 adds a new hard macro, ``nizwa_tx_135``, a speed grade of ``nizwa_tx``
closed at 7.40 ns (135.1 MHz) at the slow corner, and keeps ``nizwa_tx`` as released
in 2.1 and ``nizwa_tx_2pass`` as released in 2.2. Run r15 built all three from a
fresh clone at commit be34dde, with ``make signoff-135``, ``make signoff`` and ``make
signoff-2pass``.

What is new
~~~~~~~~~~~

- ``nizwa_tx_135`` is a macro of its own, with its own LEF, GDS, Liberty models,
  netlists, SPEF, SDC and outline (1,751.04 by 1,175.58 um). Its ports, pin names,
  widths, pin edges and pin order, resets, modes, ring map and nine scan chains are
  ``nizwa_tx``'s, and it sends the same samples in the same cycles. It is not a
  drop-in for ``nizwa_tx``'s footprint, which is 4.80 by 3.78 um smaller. ``make
  TARGET-135`` builds or checks it in ``build/nizwa_tx_135``, and its sign-off
  configuration is ``signoff/nizwa_tx_135.toml``.
- Its constraints, ``nizwa_tx_135_func.sdc`` and ``nizwa_tx_135_crossings.sdc``,
  carry the 7.40 ns clock, the 0.222 ns setup uncertainty and the 7.40 ns bound on
  the crossings and the resets. The port budgets stay 3.8 ns in, 4.3 ns out and 16 ns
  on the ring and scan ports, counted from the mean clock arrival.
- Its RTL is release 2.1's; ``rtl/nizwa_tx_135.sv`` is generated from ``nizwa_tx``'s
  top by ``scripts/derive_top.py --grade 135``. The grade closes in the flow alone:
  synthesis for delay, a setup repair with 0.30 ns in hand, and an early read clock
  for the input buffer's 512x32 (*Nizwa-TX specification*, *135 MHz grade*).
- The clock report lists each SRAM's clock pin against the registers that take its
  read data, and ``make endpoints`` sorts the setup endpoints by unit and shows each
  SRAM's read path and input setup.
- ``make netlist-release-2pass`` compares ``nizwa_tx_2pass``'s synthesized netlist
  with the one that release 2.2's commit builds, byte for byte, in CI and in ``make
  signoff-2pass``.

What stayed
~~~~~~~~~~~

``nizwa_tx`` is release 2.1's and ``nizwa_tx_2pass`` release 2.2's: their
synthesized netlists equal those releases' byte for byte, and their expected data
are unchanged. Run r15 built both again from the new sources: their
synthesized netlists, floorplans, final DEFs and final netlists equal runs r14's byte
for byte, and sign-off gave each the same verdict as in r14, SIGNOFF OPEN on TM2.c
alone with every goal passing. Their views can stay in your chip.

To build an earlier release, run its sign-off target in a fresh clone of its commit:
``make signoff-2pass`` and ``make signoff`` at a886be2 for 2.2, ``make signoff`` at
0f54718 for 2.1, 921c593 for 2.0, f3413ff for 1.2, bcd31b5 for 1.1 and 223ae57 for
1.0.

Figures
~~~~~~~

======================================  ===========================  =====================
figure                                  ``nizwa_tx_135`` (r15)       ``nizwa_tx`` (r13)
======================================  ===========================  =====================
clock                                   7.40 ns                      8.51 ns
cells, sign-off's count                 44,979                       45,311
standard-cell area                      918,827 um²                  903,174 um²
die                                     2,058,488 um²                2,046,244 um²
setup, ``func`` at slow (goal +0.30)    +0.397 ns                    +0.738 ns
hold at fast                            +0.085 ns                    +0.084 ns
workload power                          24.97 mW (goal 27.0)         21.33 mW
idle power                              1.595 mW (6.31%)             1.315 mW (6.09%)
clip chain                              16 cycles                    16 cycles
======================================  ===========================  =====================

Open
~~~~

- TopMetal2's global density (TM2.c) is left to the chip, as for the other two
  macros.
- The grade's idle power, 1.595 mW, is above the plan's estimate of about 1.5 mW
  (the always-on tree and registers switch 15% faster than in ``nizwa_tx``), within
  the 12% of full load and the 1.725 mW that the project holds it to.
- The grade has 44,979 cells, 41% over the requirements' estimate of about 32,000, as
  ``nizwa_tx``.

Release 2.2
-----------

Release 2.2 adds a new hard macro, ``nizwa_tx_2pass``, the same RTL with two clip
passes and a 256x64 state memory, and keeps ``nizwa_tx`` as released in 2.1. Run r14
built both from a fresh clone at commit a886be2, with ``make signoff-2pass`` and
``make signoff``.

What is new
~~~~~~~~~~~

- ``nizwa_tx_2pass`` is a macro of its own, with its own LEF, GDS, Liberty models,
  netlists, SPEF, SDC and outline (1,908.96 by 1,277.64 um). Its ports, pin names,
  widths, pin edges and pin order, clocks, resets, modes, port budgets, constraints and
  nine scan chains are ``nizwa_tx``'s. Its DFE pin group sits lower on the east edge,
  beside the back end's south-east corner. ``make TARGET-2pass`` builds or checks it
  in ``build/nizwa_tx_2pass``, and its sign-off configuration is
  ``signoff/nizwa_tx_2pass.toml``.
- The second pass clips the first pass's output at ``CLIP_LEVEL_2``. Each slot now
  defers 14 samples to the channel's next slot: a frame's first slot sends 626
  samples, an ordinary slot 640 and END 78, and the flow control admits slots at
  those costs. A slot's run replays 28 samples (seven window outputs), and the channel
  saves 504 bits of back-end state in words 1 to 11 of its 32 words of ``u_state``
  (*Nizwa-TX specification*, *Clip chain*, *Per-channel state*). The chain takes 30
  cycles against the 48 allowed.
- The RTL builds one or two passes from ``CLIP_PASSES``. The derivative's top,
  ``rtl/nizwa_tx_2pass.sv``, is generated from ``nizwa_tx``'s by
  ``scripts/derive_top.py``. Each top refuses at elaboration a pass count that its
  state memory does not match.
- The model carries both passes, and the derivative's expected data stand in
  ``tests/cases/2pass``. Its bench, generated from the locked bench with a DFE model
  whose deferral is 14, has the locked bench's twelve runs and a run ``edges`` whose
  samples clip at slot edges.
- ``make spectrum`` compares one and two passes (*Nizwa-TX integration notes*,
  *Release 2.2: the two-pass macro*).
- ``make netlist-release`` proves ``nizwa_tx`` untouched by comparing its synthesized
  netlist with the one that release 2.1's commit builds, byte for byte, and ``make
  clock-report-fault`` shows the clock report failing on a layout whose ``tx_clk``
  port is cut from its tree.

What stayed
~~~~~~~~~~~

``nizwa_tx`` is release 2.1's: its synthesized netlist equals 2.1's byte for byte,
its expected data are unchanged, and its layout, built again in run r14 from the same
netlist and flow, equals 2.1's. Its views can stay in your chip.

Figures
~~~~~~~

======================================  ===========================  =====================
figure                                  ``nizwa_tx_2pass`` (r14)     ``nizwa_tx`` (r13)
======================================  ===========================  =====================
cells, sign-off's count                 56,482                       45,311
standard-cell area                      1,101,103 um²                903,174 um²
die                                     2,438,964 um²                2,046,244 um²
setup, ``func`` at slow (goal +0.30)    +0.889 ns                    +0.738 ns
setup and hold with fill                +0.646, +0.103 ns            +0.499, +0.100 ns
hold, worst (fast)                      +0.078 ns                    +0.084 ns
idle standard-cell power, final         1.331 mW                     1.315 mW
idle against sustained, final           4.27%                        6.09%
workload power (sign-off)               30.77 mW                     21.33 mW
clip chain                              30 cycles (limit 48)         16 cycles (limit 26)
scan chains and flip-flops              9, 8,728                     9, 7,285
======================================  ===========================  =====================

The run record of r14 compares the two macros figure by figure.

Status
~~~~~~

Sign-off gave SIGNOFF OPEN for ``nizwa_tx_2pass`` with 28 checks passed and
TopMetal2's global density (TM2.c) the only open item, which ``signoff/pending``
lists for both macros, and every goal passed. Every project check passed on its
final layout, every fault test failed on its faulty input, and its 12 views were
built and loaded. For ``nizwa_tx`` it gave SIGNOFF OPEN with 29 checks passed, the
frozen footprint and every goal passing, as in run r13, and every project check and
fault test passed, the comparison with release 2.1's netlist among them.

These items stay open in 2.2, beside those of 2.1:

- The second pass halves the peak regrowth but adds its own clipping noise, about
  2 dB in band and 2.3 to 2.6 dB out of band at the same clip level. The plan's
  expectation of less back-off for the same noise outside the band holds only with
  the levels raised, which was not measured.
- ``edges`` runs in the bench checks, coverage and mutants, but not in sign-off's
  ``bench`` and ``gatesim``, which take at most twelve runs.
- No fence holds the second pass and ``u_out`` in the south-east corner; 81.4% of
  their cell area lands there.
- The two-pass macro has 56,482 cells, 77% over the requirements' estimate of about
  32,000 for two passes.

To build release 2.1, run ``make signoff`` in a fresh clone of commit 0f54718.

Release 2.1
-----------

Release 2.1 is release 2.0 with its clock power cut at the cause, built by ``make
signoff`` from a fresh clone at commit 0f54718 (run r13). It is a drop-in
replacement for 2.0. Every port, handshake and reset behaviour stays, every register
of 2.0 holds the same value in every cycle (*Verification*, *Release 2.1 checks*),
and the expected data is unchanged. The die, the pins and their order, the macro
places, rows, halos, power grid and constraints are 2.0's. The netlist and the layout
are new on every layer, so every mask and every Liberty arc changes.

What changed
~~~~~~~~~~~~

- Of the 286 registers that 2.0 clocked on the ungated ``tx_clk``, 199 now sit behind
  gates that open only in cycles in which they can change: the MAC port's word, tag
  and first flag (opened by ``mac_valid``), the output stage's credit counters and
  load copies (one gate for each pair of channels), and the ``tx_clk`` reset tree
  below its synchronizer. The tree's gate passes the three edges after the
  synchronizer's release, so the logic still acts from the sixth edge after
  ``tx_rst_n`` is released.
- 12 gates inside the units clock the scheduler's eight channel contexts, its slot
  descriptor and the output stage's three skid entries, which load in few of their
  unit's busy cycles. Each is enabled by exactly the group's old load enable. The
  design has 35 clock gates against 2.0's 17 (*Nizwa-TX unit interfaces*, *Group
  clock gates*).
- Each leaf clock gate is set at the centroid of its registers after global
  placement. The clock tree step reports setup in the functional mode and counts the
  tree's cells and gates. Scan stitching lends a fitting flip-flop to a chain whose
  column has none.
- ``make idle-power`` also bounds the idle standard-cell power at 1.50 mW, ``make
  clock-report`` runs among ``make signoff``'s final checks, and the sign-off
  configuration adds the goals ``power_mw`` at most 23.0 and ``setup_slack_ns`` at
  least 0.30. The internal checks hold the reset tree's gate, and ``make
  register-activity`` gives every register's load share (*Verification*, *Release 2.1
  checks*).
- Sign-off's ``[frozen]`` section keeps the ports, pins, pin order and outline of
  release 2.0's floorplan, which ``make reference`` rebuilds from commit 921c593.
  ``make equivalence-release`` proves the synthesized netlist equal to 2.0's, and
  ``make power-breakdown`` gives power by clock domain and by unit. ``make signoff``
  runs the first two and their fault tests.

What stayed
~~~~~~~~~~~

The output port registers, the registers that catch a port strobe, every register
that feeds the root gate, the stall or the wake logic, and the reset and ring
synchronizers stay on the ungated ``tx_clk``. Delay lines and the multiplier
pipelines stay on their units' gates. The arithmetic, the model and the bench's
expected samples are as in 2.0.

Group gates in the window, the interpolator, the front end and the interleaver were
tried and taken out again. They saved 0.63 mW of sustained power, less than the
1.30 mW that layouts of one RTL differ by (*Release 2.1 power trials*).

Figures
~~~~~~~

======================================  ===========================  =====================
figure                                  r13 (release 2.1)            r12 (release 2.0)
======================================  ===========================  =====================
idle standard-cell power, final         1.315 mW                     2.965 mW
idle against sustained, final           6.09%                        11.39%
idle against sustained, clock tree      5.57%                        10.95%
workload power (sign-off, goal 23.0)    21.33 mW                     25.65 mW
setup, ``func`` at slow (goal +0.30)    +0.738 ns                    +0.585 ns
setup and hold with fill                +0.499, +0.100 ns            +0.364, +0.102 ns
hold, worst (fast)                      +0.084 ns                    +0.078 ns
cells, sign-off's count                 45,311                       45,525
clock gates in the RTL                  35                           17
clock tree cells                        1,782                        1,723
scan chains and flip-flops              9, 7,285                     9, 7,282
======================================  ===========================  =====================

The figures of 2.0 are from run r12. The run record of r13 compares the rest figure by
figure, with the Liberty's port arcs against 2.0's.

Status
~~~~~~

Sign-off gave SIGNOFF OPEN with 29 checks passed and TopMetal2's global density
(TM2.c) the only open item, as in every release. The frozen footprint and every goal
passed. Every project check passed on the final layout, every fault test failed on its
faulty input, and the 12 hand-off views were built and loaded.

These items stay open in 2.1, beside those of 2.0 that still hold (TopMetal2's
density, the cell count over the plan, the fill left out of the SPEF, the band-edge
image, the five surviving mutants and the reading of the 640-cycle figures):

- The fault test of the 1.50 mW bound, ``make idle-power-bound-fault
  REFERENCE_LAYOUT=<2.0 build>``, needs a layout of release 2.0, so ``make signoff``
  does not run it. Run on r12's final layout, it failed on the bound (2.965 mW
  against 1.50 mW), as it must.
- No fault test yet shows the clock report failing.
- The scheduler's new gates take their enables from the admission decision
  (``issue_now``), over 20 cells deep, rather than from registers with little logic
  after them. Timing is met, with the worst setup path in the IFFT.
- The port-arc comparison with release 2.0 (``make arcs-release``) needs 2.0's views
  and ran by hand after run r13. Every arc is present; *Nizwa-TX integration notes*,
  *Release 2.1*, lists the changes.
- The proof against release 2.0 leaves out the transmit reset tree below its
  synchronizer, which the bench's bound checks cover instead (*Verification*,
  *Release 2.1 checks*).

To build release 2.0, run ``make signoff`` in a fresh clone of commit 921c593.

Release 2.0
-----------

Release 2.0 is a new tape-out of Nizwa-TX with a smaller IFFT and a smaller
footprint, built by ``make signoff`` from a fresh clone at commit 921c593 (run r12).
Later commits change only documents, run records and the README's picture. Every mask
changes, and so do the macro's outline, its pin positions and its
Liberty models. Every port, handshake, reset behaviour and register of release 1.2
stays, including the rule that ``dfe_i`` and ``dfe_q`` read zero while
``dfe_valid`` is low, which now stands in the RTL itself.

Numeric change
~~~~~~~~~~~~~~

The IFFT's twiddle factors are now 12-bit Q10 (``wr = round(1024 cos)``, ``wi =
round(1024 sin)``) where 1.x used 16-bit Q14, and each product is rounded by
``rne(..., 10)``. Samples inside the IFFT stay 16 bits, and every other rounding point
is unchanged. The output samples are therefore not bit-exact with release 1.2's. Over
the bench's workload, 21.5% of the output samples differ, by 0.35 LSB rms and 3 LSB
at most, which is 56.3 dB below the signal. The IFFT's own error against an exact
transform is 63.9 dB below the signal, against 65.9 dB with Q14 factors, and the
output spectrum's band figures are unchanged to 0.1 dB (run record *Twiddle factors
in Q10*). The model changed at that point only, and the bench's expected data was
generated again from it.

Size
~~~~

Each twiddle product is formed from three real multiplies with 12-bit factors, and
the span-4 stage multiplies by its own seven constants. Synthesis gives 45,530 cells
against 51,526 for release 1.2's RTL, and the IFFT 15,705 against 21,563 (run record
*Release 2.0 area trials*). The design is still 42% over the roughly 32,000 cells of
the plan.

Footprint and pins
~~~~~~~~~~~~~~~~~~

The outline was sized again at RTL freeze for 52% starting utilization of the new
netlist: the die is 1,746.24 x 1,171.80 um (2,046,244 um², 4.1% less than 1.x's
1,786.08 x 1,194.48 um), with the same core margins, pin edges, pin pitch and groups,
macro rows, orientations and halos. Because the die is smaller and the groups are
centred on their edges as before, every pin moves: the LEF holds their new
rectangles, and *Nizwa-TX integration notes*, *Outline and pins*, lists the new
spans. The delay memory ``u_ifft_dly`` moved west with the shrinking IFFT, so that
the back end keeps its local density.

Layout changes
~~~~~~~~~~~~~~

- One register, ``u_interp.line_q[3][3]``, drives 24 loads from synthesis. Scan
  stitching gives it the scan flip-flop with an inverted output and takes its chain
  link from that output through an inverter, so no register drives more than 24
  loads with its scan path.
- The hand-off views are built and loaded as for 1.x, with the same names, in
  ``build/nizwa_tx/views``. Re-time your chip with the new Liberty models; every arc
  changes with the new layout.

Status
~~~~~~

Sign-off gives SIGNOFF OPEN. Every check passes but ``drc``, whose one failing item is
TopMetal2's global minimum density (TM2.c, 25%), which ``signoff/pending`` lists,
since nothing of the macro is drawn on TopMetal2. Every project check and fault test
passes, and the twelve views are built and loaded. The README's target table and the
run record of run r12 (``runs/``) compare each figure with release 1.2's.

These items stay open in 2.0:

- TopMetal2 density is the chip's (TM2.c open at sign-off).
- The design has 45,530 cells against the roughly 32,000 of the plan (42% over).
- The SPEF of the views and sign-off's timing leave out the fill, and crosstalk is
  not analysed (*Nizwa-TX integration notes*, *Timing with fill*).
- The interpolator's band-edge image is 9.3 dB below the band edge.
- Five mutants survive sign-off's draw. Internal checks in ``make bench-checks``
  catch each of them, but sign-off cannot count those checks.
- The 640-cycle and clip-latency figures count the samples that one slot sends
  (*Design review*, third round, case 2).
- Idle power is 11.39% of full load against the limit of 12%, up from 10.74% with the
  new clock tree.

To build an earlier release, run ``make signoff`` in a fresh clone of its commit:
f3413ff for release 1.2 (which rebuilds 1.1 and applies the ECO), bcd31b5 for
release 1.1 and 223ae57 for release 1.0.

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
the fault tests of the fill and of the timing-with-fill table. It keeps the RTL, the
outline, the pin places and the macro places of release 1.0, and adds what a chip team
needs to take the macro to tape-out:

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
