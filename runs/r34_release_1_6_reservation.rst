R34: release 1.6, the reservation's take
========================================

Release 1.5's pool could leave a multi-buffer step waiting for ever while
one-buffer steps of its own communicator held part of that communicator's
floor. Release 1.6 mends the take of the starvation reservation and lays out
the top again; the slice is unchanged.

Cause and mend
--------------

An urgent request refused for shared capacity took the reservation only if
its shared part with the decision's floor part, ``n - f``, fitted with
nothing else held, while the holder kept it as long as its shared part with
the whole floor free, ``n - min(n, F[c])``, did. With ``W`` = 1 and
``F[40]`` = 3, a four-buffer step beside a stream of one-buffer steps of
communicator 40 saw ``f`` below 3 at nearly every decision, so ``n - f`` was
2 or 3 and it never took the reservation; it was not granted in 40,000
cycles. The take is now judged on the same part as the keep
(``rtl/cpe_pool.sv``, ``reserve_fits``), and the unused table of the old
test went with it.

The interface note and the specification give the same condition for both.
The review of the mend, on a bench of the pool alone, found that a count of
5 at the pool's own pins can now take the reservation at ``W`` = 0, and at
``W`` = 1 be granted 4 handles while 5 are popped, as release 1.5's pool
already did. No slice sends such a count; the interface note now leaves the
answer undefined (design review, item 44).

Test
----

``make unit-reservation`` has a new case, four buffers beside a stream of
their own communicator: the input above, with the step required to be
granted within 122 cycles of its START and no one-buffer step of 40 granted
after the step's fifth refusal.

.. list-table::
   :header-rows: 1

   * - pool
     - seeds 1 to 12
     - seeds 1 to 100
   * - release 1.5's take (``take_on_decision_floor.patch``)
     - fails on every seed: not granted in 5,000 cycles, 708 to 711
       refusals, 195 to 200 one-buffer steps granted after the fifth
       refusal
     - fails on every seed
   * - release 1.6
     - passes, granted after 48 to 97 cycles
     - passes, 42 to 98 cycles

The case's bound adds four request rounds to
the take with two register reads answered busy (54 cycles), the last
one-buffer step's free reaching the pool (53), one more round (9) and the
grant path (6). The mend's review ran it on 600 seeds, worst 99 cycles, and
found the bound's argument sound, though it leaves out one register read
after the take. The existing case "holder's own floor in use" passes
unchanged in its checks; its comment now says that the holder takes the
reservation while its floor is held.

First layout: hold at the top's input ports
-------------------------------------------

Both levels were built from the mended sources with release 1.5's flow. The
slice's stages found their inputs unchanged. The top met timing in the
flow (ECO stage: setup +78.9 ps, hold +6.9 ps, no repair round), but the
flat check failed at FF, and sign-off's slack group failed on the top::

   FLAT TIMING FAIL: 1 negative worst slacks at FF
   shift  hold  -0.1  scan_in[20] -> u_mbist_ctrl.u_tck_if.u_ack_sync.sync_out$_DFF_P_/SI

   fail hold/shift/FF: -0.005083 ns (at least 0), scan_in[20] to u_mbist_ctrl.u_tck_if.u_ack_sync.sync_out$_DFF_P_/SI; 8 of 40637 endpoints miss
   fail hold/func/FF: -0.000898 ns (at least 0), evt_data[80] to u_ingress.beat[80]$_DFF_P_/D; 8 of 26574 endpoints miss

The same path read +7.3 ps in the flow. Port delays count from the clock
pin of one register near the mean clock arrival. The flow chose that
register when the constraints were read, right after the database, with no
wires on the tree; with the routed wires it arrived at 230.6 ps, where
sign-off's choice arrives at 222.3 ps and the flat check's at 223.2 ps. The
remaining 4 ps on this path came from the extraction of the tck clock mux
branch. The ECO stage now extracts the routed wires before it reads the
constraints and reads them again once every mode has its scenes. The flow
then read -3.0 ps on the scan path and -0.4 ps on ``evt_data[80]``, close
to sign-off's figures, and its repair round inserted 2,925 hold buffers to
reach its 10 ps margin (160 endpoints under it, most of them scan links at
7 to 10 ps). The slice's ECO stage, which repaired nothing, gave the same
layout as before.

Second layout: the top's static drop
------------------------------------

With hold met, ``make signoff`` stopped at the IR budget::

   rail   slice_pct    top_pct    sum_pct
   VDD        0.421      1.164      1.585  ok
   VSS        0.473      1.504      1.977  MISS

The worst ``VSS`` drop stood in the pool's floor-held rows in the channel
between ``u_slice0`` and ``u_slice1`` (x 90 um, y 44 um), 10.53 mV against
8.53 mV in release 1.5 at the same place. The hold buffers were not the
cause: runs of the ECO stage with 779, 849 and 2,909 hold buffers all read
1.503% to 1.504%. Repair on global routes was: in release 1.5 it lowered
the top's SLVT share from 9.8% to 6.0%, here it raised it from 8.9% to
13.7% (3,682 threshold swaps), and the floor-held rows beside the slices
turned SLVT with it, whose leakage is several times that of LVT. The
extracted wires then left the top +78.9 ps of setup, which it did not need.

``repair_timing -recover_power`` was tried in the ECO stage. With a setup
margin of 15 or 30 ps it took its swaps back (they cost slack under its own
aim); with a margin of 0 it kept them, read 1.464%, and left the worst macro
path at 23 ps in the flow, below the specification's 60 ps margin. We
wrote the recovery into the ECO stage instead: each SLVT cell outside the
clock tree goes to its LVT twin and back if a path through it is left with
less than a level's ``eco_vt_keep_slack``, which the top sets to 60 ps.
The twins share their footprint, so no wire changes. At 60 ps it moved
7,199 of 8,486 SLVT cells to LVT in 270 s at four threads:

.. list-table::
   :header-rows: 1

   * - top, after the ECO stage
     - SLVT share
     - flow setup
     - ``VSS`` drop by the IR budget
     - cell power (IR run)
   * - no recovery
     - 13.1%
     - +78.8 ps
     - 1.504%
     - 79.2 mW
   * - recovery, 60 ps kept
     - 2.0%
     - +55.7 ps
     - 1.436%
     - 77.3 mW
   * - recovery, 40 ps kept (trial)
     - 1.5%
     - +36.3 ps
     - 1.418%
     - 77.1 mW

A whole run with ``--record`` on the working build then gave SIGNOFF PASS
for both levels, and every project check passed.

Release run
-----------

From a clean clone of commit 6bfdc33, with an empty build folder and eight
threads::

   make THREADS=8 SIGNOFF_FLAGS=--release signoff

built both levels of release 1.6, wrote its hand-off, ran the whole
sign-off of both configurations with the release bars and then the
project's own checks, and ended with exit 0 after 2,384 s (39 min 44 s)::

   SIGNOFF PASS cpe_slice_1g_spares: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS tinos_cpe_1g_spares: 31 passed; not applicable: antenna, rebuilt, faults

Every project check passed, ``make unit-reservation`` with its new case
among them. The routed, final and stream files came out as in the working
build. The slice's are release 1.5's, and both LEFs are byte for byte
release 1.3's. SHA-256, first 16 digits:

.. list-table::
   :header-rows: 1

   * - level
     - ``10_route.def``
     - ``11_eco.def``
     - ``final.def``
     - ``final.gds``
     - ``final.v``
   * - ``cpe_slice_1g_spares``
     - 39b5c748ab90a5e1
     - 39b5c748ab90a5e1
     - 024d999a0c928416
     - 1f69c18f5f0bf9f3
     - 6945890262b1a727
   * - ``tinos_cpe_1g_spares``
     - 50ca4cfdc04d1366
     - 1738cbe4102645a5
     - 33fa347f23afa32a
     - 628d9fe90500afaf
     - 0cc4c2773d3b366e

Figures against release 1.5
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (R33)
     - release 1.6
   * - sign-off setup, top
     - +56.8 ps
     - +50.5 ps
   * - sign-off hold, top
     - +8.7 ps
     - +10.6 ps
   * - flat block, setup at SS and hold at FF
     - +42.2 ps, +9.1 ps
     - +55.3 ps, +9.4 ps
   * - worst macro path
     - 93.5 ps
     - 117.1 ps
   * - SLVT share, top and block
     - 6.0%, 3.3%
     - 2.0%, 1.5%
   * - static drop by the IR budget, top ``VDD`` and ``VSS``
     - 1.146%, 1.219%
     - 1.111%, 1.436%
   * - power at TT, workload activity
     - 188.9 mW
     - 188.8 mW
   * - top cells, synthesis and placed
     - 43,813 and 62,928
     - 43,636 and 64,926
   * - port skew, top
     - 15.0 ps
     - 16.2 ps

The slice's figures are release 1.5's. Not run for this release: a new DRC
draw beyond the sign-off's sampled windows, and any metal-only change.
