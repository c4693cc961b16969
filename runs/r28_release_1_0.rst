R28: release 1.0, one clean make signoff at 01f82e0
===================================================

Release 1.0 is commit 01f82e0. From a clean clone of it, with an empty build
folder and eight threads::

   make THREADS=8 SIGNOFF_FLAGS=--release signoff

built both levels from the sources to GDS and the hand-off files, ran the
project's IR budget, the whole sign-off of the slice and then of the top
with the release bars, and then ``make checks ci-floorplan``. It ended with
exit 0 after 1,703 s (28 min 23 s), both levels SIGNOFF PASS.

Before the release
------------------

Under ``--release`` the sign-off compares the figures with
``runs/signoff.csv`` and refuses to write them in the same run. A first
try with ``--release --record`` at 9e01aeb stopped before the slice's
checks::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

On the build of that try, each level then ran in full with ``--record``.
The slice passed; the top passed every check but one::

   ERROR faults       3 of 4 items passed, 151 s
           error read_pointer_no_wrap: tests/cases/evq_proof/read_pointer_no_wrap.patch must say in its first lines that it is a deliberate test bug

Both event queue cases got the first line that the other cases have
(commit 1b8320e); ``make prove`` with each still fails with ``prove failed:
evq_pointers`` and a counterexample, and the faults check alone then passed
4 of 4 on the same build. The recorded figures were committed at 01f82e0.

Check lines
-----------

``cpe_slice`` (215 s)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 9 s
   PASS  grid         7 of 7 items passed, 11 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  structure    7 of 7 items passed, 24 s
   PASS  equiv        6 of 6 items passed, 51 s
   PASS  macros       11 of 11 items passed, 51 s
   PASS  crossings    6 of 6 items passed, 51 s
   PASS  parasitics   3 of 3 items passed, 53 s
   PASS  electrical   19 of 19 items passed, 54 s
   PASS  slack        54 of 54 items passed, 54 s
   PASS  corners      14 of 14 items passed, 54 s
   PASS  design       14 of 14 items passed, 54 s
   PASS  rtl          6 of 6 items passed, 67 s
   PASS  routing      6 of 6 items passed, 68 s
   PASS  lvs          7 of 7 items passed, 70 s
   PASS  coverage     3 of 3 items passed, 87 s
   PASS  exceptions   3 of 3 items passed, 132 s
   PASS  constrained  26 of 26 items passed, 133 s
   PASS  clocks       15 of 15 items passed, 133 s
   PASS  sdc          29 of 29 items passed, 133 s
   PASS  bench        15 of 15 items passed, 148 s
   PASS  power        3 of 3 items passed, 188 s
   PASS  gatesim      24 of 24 items passed, 188 s
   PASS  drc          3 of 3 items passed, 196 s
   PASS  ir           2 of 2 items passed, 215 s
   PASS  mutants      2 of 2 items passed, 216 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cpe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``tinos_cpe`` (about 16 minutes)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 21 s
   PASS  size         2 of 2 items passed, 27 s
   PASS  grid         7 of 7 items passed, 28 s
   PASS  structure    6 of 6 items passed, 31 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  bench        16 of 16 items passed, 92 s
   PASS  macros       11 of 11 items passed, 104 s
   PASS  crossings    14 of 14 items passed, 146 s
   PASS  coverage     3 of 3 items passed, 156 s
   PASS  equiv        6 of 6 items passed, 161 s
   PASS  parasitics   3 of 3 items passed, 250 s
   PASS  electrical   19 of 19 items passed, 252 s
   PASS  slack        54 of 54 items passed, 258 s
   PASS  corners      14 of 14 items passed, 258 s
   PASS  rtl          6 of 6 items passed, 305 s
   PASS  lvs          7 of 7 items passed, 342 s
   PASS  routing      6 of 6 items passed, 543 s
   PASS  gatesim      24 of 24 items passed, 583 s
   PASS  power        4 of 4 items passed, 730 s
   PASS  drc          3 of 3 items passed, 743 s
   PASS  ir           2 of 2 items passed, 783 s
   PASS  exceptions   3 of 3 items passed, 802 s
   PASS  clocks       21 of 21 items passed, 803 s
   PASS  constrained  26 of 26 items passed, 804 s
   PASS  sdc          30 of 30 items passed, 804 s
   PASS  mutants      2 of 2 items passed, 832 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       4 of 4 items passed, 128 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tinos_cpe: 31 passed; not applicable: frozen, antenna, rebuilt

Items behind the README's figures::

   cpe_slice  ir        drop/VDD 0.43629 % (at most 1.5), 3.05 mV at clkbuf_leaf_51_clk (27.108, 41.85)
   cpe_slice  ir        drop/VSS 0.35043 % (at most 1.5), 2.45 mV at u_ctx_hi.u_macro (20.164, 61.92)
   tinos_cpe  ir        drop/VDD 1.0077 % (at most 1.5), 7.05 mV at u_pool.u_freelist.g_bank[0].u_macro.u_macro (218.02, 64.464)
   tinos_cpe  ir        drop/VSS 1.0071 % (at most 1.5), 7.05 mV at u_pool.u_freelist.g_bank[1].u_macro.u_macro (218.02, 27.36)
   cpe_slice  power     total 25.53 mW on the run test=workload, mode func, corner TT
   tinos_cpe  power     total 159.4 mW on the run test=workload, mode func, corner TT
   cpe_slice  coverage  lines 100 %, 534 of 534; branches 100 %, 217 of 217
   tinos_cpe  coverage  lines 100 %, 1417 of 1417; branches 99.815 %, 539 of 540; not rtl/cpe_ingress.sv:215 (cond_then)
   cpe_slice  mutants   all 93.333 % (at least 85), 28 of 30; control 100 % (at least 70), 20 of 20
   tinos_cpe  mutants   all 93.333 % (at least 85), 28 of 30; control 95 % (at least 70), 19 of 20
   cpe_slice  size      12532 cells (at most 72000), buffers and ties aside
   tinos_cpe  size      41589 cells (at most 45000), buffers and ties aside; cells inside cpe_slice are not counted
   both       gatesim   synth/test=bist and final/test=bist: passes from seed1, seed2, seed3, ones
   both       drc       the deck ran on 36 of the slice's 80 windows and 100 of the top's 500

The slice's gate simulation runs its netlists in place of ``u_slice0``
inside the top's RTL; the top's runs its own netlists with the slices as
RTL. The ``bist`` run fails on any set bit of ``bist_fail``.

The project's checks
--------------------

In the same ``make signoff``::

   VDD        0.560      1.320      1.880  ok      (IR budget: slice, top, sum in %)
   VSS        0.412      1.194      1.606  ok
   FLAT TIMING PASS at SS                          (setup +126.0 ps func and mbist, +1,119.0 ps shift; hold +12.9 ps)
   FLAT TIMING PASS at FF                          (hold +7.3 ps in every mode)
   SLICE PLACEMENTS PASS: every group of every copy within its budget at SS, FF
   BIST MAP PASS: every bit agrees with doc/interface.rst
   SLVT SHARE PASS                                 (972 of 121,122 cells, 0.8%; slice 16,166, top 56,458)
   MACRO SLACK PASS: every path into or out of the 18 macros keeps 60.0 ps in func at SS   (worst 136.3 ps)
   CLOCK REPORT PASS at SS                         (stream port registers: mean 370.2 ps, worst 8.3 ps off, limit 58.8)
   SCAN SHIFT PASS                                 (37 chains, 26,504 flops)
   XCHECK PASS after 3155 cycles
   misses: 0                                       (floorplan check of the slice)

The floorplan check of the top is not part of ``make signoff``. It was run
on the release's build after it, as::

   LEVEL=tinos_cpe SLICE_DEF=build/cpe_slice/5_scan.def PLACED_DEF=build/tinos_cpe/5_scan.def \
     openroad -exit -no_splash scripts/check_floorplan.tcl

and gave ``misses: 0``, with channels of 11.664 um between ``u_slice0`` and
``u_slice1`` and between ``u_slice2`` and ``u_slice3``, and 37 chains of
710 to 722 flops.

``make images`` on the release's build drew both pictures in ``runs/`` byte
for byte as committed.

Before and after
----------------

Against the last whole runs (R26 on the earlier grid; the slice's layout
is unchanged since R20):

.. list-table::
   :header-rows: 1

   * - figure
     - R26
     - R28
   * - top verdict
     - OPEN on power and IR ('tool:' rows)
     - SIGNOFF PASS, release bars
   * - top static drop, ``VDD`` and ``VSS``
     - not run (2.73% and 2.55% alone, R27)
     - 1.008% and 1.007%
   * - top power at TT, workload
     - not run
     - 159.4 mW
   * - top setup, hold
     - +113.1 ps, +7.6 ps
     - +130.4 ps, +8.6 ps
   * - top cell area
     - 8,992.4 um2
     - 8,896.0 um2
   * - grant latency
     - not measured
     - 6 cycles
   * - project IR sum, ``VDD`` and ``VSS``
     - 1.91%, 1.65% (R16)
     - 1.880%, 1.606%
   * - flat hold at FF, setup at SS
     - +7.3 ps, +123.2 ps (R16)
     - +7.3 ps, +126.0 ps
   * - slice figures
     - setup +147.0 ps, hold +9.7 ps, 25.53 mW
     - unchanged

Power against the project's figure
----------------------------------

The top's 159.4 mW is the workload run's activity at TT: 11.0 mW in the
top's standard cells and 148.4 mW in its macro group. That group is the
four slices at the 25.53 mW of the slice's own run (102.1 mW) and 46.3 mW
for the six register files, which R27 read as 28.3 mW from their Liberty
views and 18.0 mW from the limits' 3 mW each. The project's IR budget run
gives 163.9 mW vectorless at TT: 57.2 mW in the top's cells at the
analysis tool's default activity and 106.7 mW in its macros, among them
each slice at the 22.2 mW of the slice's own vectorless run. The two
totals come close only by chance, as R27 says.

CI
--

CI (``.ci/run``) from a clean clone at 01f82e0, with an empty home folder
and the machine otherwise idle, passed in 321 s.

After the release
-----------------

The top's floorplan check was then added to ``make checks``, and seen to
fail once on a bad input (``tests/cases/floorplan/slice1_moved_east.awk``,
``u_slice1`` moved 10 um east in a copy of the placed DEF): the channel from
``u_slice0`` read 21.664 um against 12 um and 3,544 cells lay in the
slice's keep-out, ``misses: 2``, exit 1. ``make checks`` on the release's
build, with the check added, passed every script with ``misses: 0``.

CI from a clean clone at b756469, with an empty home folder and the machine
otherwise idle, passed in 283 s.

Later tidying, on the release's build: the scripts' table readers were
shared (the hand-off's scan chains, flop list, slice placements and flat
timing report came out byte for byte as before, and the scan and placement
bad inputs failed as listed); ``make checks`` takes the flat runs from the
hand-off's rule instead of running them again; and the top's grid takes
the slice height from the database's units, for which the power grid stage
wrote the same DEF byte for byte. None of it changes a layout or a figure
of this run.
