Release 2.1 power trials
========================

Release 2.0 (run r12) idles at 2.965 mW, 11.39% of its sustained power, and sign-off
reads 25.65 mW on the workload. Release 2.1 tried three changes of clock gating, each
on top of those already kept, on the database after the clock tree, where the new
gates' branches exist. A change stays only if it saves more than the spread between
layouts of one RTL and keeps setup slack at the slow corner after the clock tree at
+0.40 ns or more.

Each trial ran in a clean worktree of its commit::

  make cts THREADS=8
  make idle-power-cts THREADS=4

Cells are synthesis's count. Idle and sustained power are ``make idle-power-cts``'s
standard-cell figures at the typical corner with parasitics estimated from placement
(the idle run, and 28,200 workload cycles from cycle 440,000). Tree cells are the
clock tree builder's buffers and inverters, and gates count every clock gate, both as
the clock tree step prints them. Slack is the functional mode's worst setup slack at
the slow corner after the tree and its repair, with scan enable held low (the clock
tree step's ``functional mode`` line; for r12, the same report run on its database).

Spread
------

Two layouts of release 2.0's RTL, one placed with four threads and one with eight
(r12), came out identical, so the spread by thread count is zero. Layouts placed from
other seeds of the global placer (``PLACE_SEED``) differ, and the trials are judged
against that spread instead, as ``r12_power_breakdown.rst`` records:

===============================  ======  ======  =======  ======
figure after the clock tree      seed 1  seed 2  seed 3   spread
                                 (r12)
===============================  ======  ======  =======  ======
idle (mW)                        2.702   2.582   2.423    0.279
sustained (mW)                   24.683  25.308  24.004   1.304
tree cells                       1,723   1,696   1,651    72
===============================  ======  ======  =======  ======

Almost all of the idle spread lies in the always-on clock tree, and the sustained
spread in the tree behind the root gate.

Trials
------

======  ======================================  ======  =====  =========  =====  =====  =====  ======  ====
trial   change                                  cells   idle   sustained  ratio  tree   gates  slack   kept
                                                        (mW)   (mW)              cells         (ns)
======  ======================================  ======  =====  =========  =====  =====  =====  ======  ====
r12     release 2.0 (commit 921c593)            45,530  2.702  24.683     10.95  1,723  17     +0.537  base
t1      always-on group behind gates, leaf      45,362  1.227  22.919     5.35   1,678  23     +0.588  yes
        gates at their centroids (4b523ea)
t2      scheduler channel contexts and slot     45,332  1.204  20.540     5.86   1,773  35     +0.505  yes
        descriptor, output skid entries
        (5519d37)
t3      window, interpolator, front-end and     44,213  1.151  19.909     5.78   1,998  45     +0.689  no
        interleaver groups (1342927)
======  ======================================  ======  =====  =========  =====  =====  =====  ======  ====

t1 moves 199 of the 286 always-on registers behind six gates on the ungated clock:
the MAC port's word, tag and first flag behind a gate that ``mac_valid`` opens, the
output stage's credit counters and load copies behind one gate for each pair of
channels, and the transmit reset tree below its synchronizer behind a gate that its
own count keeps open for three edges after the release. It saves 1.475 mW of idle and
1.764 mW of sustained power, both above the spread. The flow change that sets each
leaf gate at the centroid of its registers came with it.

t2 gives each of the scheduler's eight channel contexts (40 bits) and its 56-bit slot
descriptor a gate, and each of the output stage's three skid entries (29 bits). The
scheduler is busy in every cycle of the workload while these registers load in under
5% of them. It saves 2.379 mW of sustained power, above the spread, and little idle
power, since the scheduler is stopped in idle anyway. Its slack falls by 0.08 ns, with
the worst path still in the IFFT's third twiddle unit.

t3 adds the ten group gates that the register activity named in the window, the
interpolator, the front end and the interleaver (``t3_unit_gates.rst``). It saves
0.631 mW of sustained and 0.053 mW of idle power, both under the spread, so it was
taken out again (3aac5f7). Its scan stitching also found one chain's column without a
register fit to end it, which led to the stitching change of 1342927, kept for every
later run.

Three changes after the trials leave every gate opening at the same edges. The credit
gates' enable takes the pair's own load copies instead of the loading flag (1f7aa98),
since the proof against release 2.0 pairs registers from any state and the two are
equal only from reset on. The reset tree's count became a three-bit shift of the
synchronizer's output, because sign-off's crossing check took the binary count,
cleared by the port and loading from itself, for a new synchronizer; and each skid
entry got registers of its own, because sign-off's RTL reader took the entries,
written from three generate blocks, for a memory (3994ad7). The RTL was frozen at
3994ad7.
