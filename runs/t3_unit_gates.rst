Trial t3: group gates inside the busy units
===========================================

In trial t3, the groups that the register activity of release 2.0 named worth a gate
got gates of their own inside the window, the interpolator, the front end and the
interleaver. After the clock tree the trial saved less power than the spread between
layouts of one RTL, so the gates were taken out again (commit 3aac5f7); the figures
are in ``power_trials.rst``. This record gives the gates as they were tried.

Each gate hangs from its unit's gated clock and is enabled by exactly the
old load enable of its registers, which load on every edge of it and have lost their
hold multiplexers. Every register therefore holds the same value as in 2.0 in every
cycle, and the stall still stops the back end's gates through the unit's gate.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Bits
     - Load share in 2.0
   * - ``u_window.u_tail_word_gate``
     - ``tail_word_q``
     - 192
     - 2.6%
   * - ``u_window.u_tail_even_gate``
     - ``tail_even_q``
     - 24
     - 0.6%
   * - ``u_interp.u_tap_line_gate``
     - ``line_q[0..6]``
     - 168
     - 25.6%
   * - ``u_interp.u_input_gate``
     - ``line_q[8..9]``, input tags
     - 55
     - 24.7%
   * - ``u_interp.u_line_seven_gate``
     - ``line_q[7]``
     - 24
     - 25.6%
   * - ``u_fe.u_word1_gate``
     - ``word1_q``
     - 32
     - 1.4%
   * - ``u_fe.u_word0_gate``
     - ``word0_q``
     - 32
     - 2.1%
   * - ``u_fe.u_slot_gate``
     - slot descriptor and code parameters
     - 20
     - 0.4%
   * - ``u_intlv_ctl.u_head_gate``
     - ``head_q``
     - 23
     - 0.7%
   * - ``u_intlv_ctl.u_next_gate``
     - ``next_q``
     - 23
     - 0.0%

The scheduler's slot descriptor (56 bits, 0.1%) has no gate, because its enable is
the admission decision: a channel select, a 14-bit subtraction and a comparison, over
20 cells deep (3.7 ns at slow before its buffers), and registering it would move the
loads by a cycle. The reorder descriptor (16 bits, 0.8% of a unit busy 7.3% of the
time) would stop about one clock pin per cycle, less than the gate costs. The MAC
port and the output stage are outside the unit files.

Figures
-------

``make register-activity THREADS=4`` gives the register bits clocked in an average
cycle of the workload window: on 2.0's RTL (commit d438aa1 with the script of
11b75b3) and on the gated RTL (commit 11b75b3, whose RTL is 7a767aa's).

.. list-table::
   :header-rows: 1

   * - Unit
     - Clocked bits per cycle, 2.0
     - With the unit gates
   * - ``u_fe``
     - 26.9
     - 15.0
   * - ``u_intlv_ctl``
     - 9.0
     - 1.5
   * - ``u_window``
     - 194.7
     - 108.4
   * - ``u_interp``
     - 191.5
     - 122.0
   * - Every unit of the table
     - 2,702.6
     - 2,527.3

The ten gates' own clock pins tick about 2.7 times in an average cycle, which leaves
about 172 clock pins fewer per cycle. ``make synth`` at 7a767aa (the last gate commit) gives 44,422 cells
(45,530 at d438aa1) with 27 clock gates (17) and 7,282 registers (7,282), and meets
the clock by 0.18 ns in its layout estimate (0.25 ns at d438aa1). Its latest path
runs inside the clip pass, which did not change, so the difference is the estimate's
own spread. With ideal clocks at slow, 5% derate and the setup uncertainty, the
enable of every new gate has 5.34 ns or more of slack (``u_fe.u_word0_gate`` the
least), or 3.49 ns once its clock pin is taken 1.85 ns early.

Checks at 7a767aa: ``make bench`` passed 16 of 16 tests, ``make unit`` 13 of 13 benches and ``make
bench-checks`` 12 of 12 runs. The equivalence checker proved each changed unit equal
to 2.0's, register by register with clock gates taken as enables and ``scan_en`` held
at 0: the window and the interpolator against 2.0's RTL reference, the front end and
the interleaver against 2.0's synthesized unit, both synthesized with undefined values
fixed, because the front end's PHR select can read past its end. A copy with the clear
term left out of position 7's enable failed the same check.

What was not run
----------------

The trial was taken to the clock tree only (``power_trials.rst``), so routing, the
fanout check after cloning and sign-off's gating checks were not run on it. In the
synthesized netlist no register drives more than 23 loads, as in 2.0's. The
full-design proof against 2.0's netlist, run once on the trial's netlist, ended
without an answer after 1,500 s on 28 sum registers of the interpolator, whose adder
logic synthesis built differently once the sample line lost its hold multiplexers.
