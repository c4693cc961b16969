R29: release 1.1, PEAK_SHARED by ECO on release 1.0's top
=========================================================

Release 1.1 adds the top register ``PEAK_SHARED`` (0x206), the highest
shared count since reset or the last write, as a change after hand-off: a
script on release 1.0's routed top, not a new run of the flow. The slices,
the floorplan, the clock trees, the grid and the routing that were signed
off stay as they are.

From a clean clone of commit ae4fa88, with an empty build folder and eight
threads::

   make THREADS=8 SIGNOFF_FLAGS=--release signoff

rebuilt both levels of release 1.0, made the ECO of release 1.1, wrote the
hand-off files of both releases, ran the whole sign-off of the slice, of
release 1.0's top and of release 1.1's top with the release bars, and then
the project's own checks of both releases. It ended with exit 0 after 2,513
s (41 min 53 s), all three configurations SIGNOFF PASS.

Clock and ECO files, moved first
--------------------------------

Each level got ``flow/<level>/clock.tcl`` (tree root and buffers, skew
bound, SRAM clock pins and how they hang on the register tree, hold repair)
and ``flow/<level>/eco.tcl`` (the repair round's checks, hold floor and
margin), taken out of ``config.tcl``; ``flow/lib`` keeps the procedures.
Both levels were then built again from an empty build folder, and the
routed and final databases came out byte for byte as release 1.0's
(commit dae561b, SHA-256, first 16 digits). The release run at ae4fa88 gave
the same ten hashes again, and its ECO top the same files as the working
build's (``11_eco.def`` d4887d8b9c4791b1, ``final.gds`` f50e62e84189a878).

.. list-table::
   :header-rows: 1

   * - level
     - file
     - release 1.0 build
     - after the move
   * - ``cpe_slice``
     - ``10_route.def``
     - 8111631d1aba4d99
     - 8111631d1aba4d99
   * - ``cpe_slice``
     - ``11_eco.def``
     - faf51e10a244e7b2
     - faf51e10a244e7b2
   * - ``cpe_slice``
     - ``final.def``
     - 3d5581b40a2151ae
     - 3d5581b40a2151ae
   * - ``cpe_slice``
     - ``final.gds``
     - f39e50307f2c6acc
     - f39e50307f2c6acc
   * - ``cpe_slice``
     - ``final.v``
     - 7af1cfe5f5a96c36
     - 7af1cfe5f5a96c36
   * - ``tinos_cpe``
     - ``10_route.def``
     - 412f8c1f2d37e94d
     - 412f8c1f2d37e94d
   * - ``tinos_cpe``
     - ``11_eco.def``
     - 412f8c1f2d37e94d
     - 412f8c1f2d37e94d
   * - ``tinos_cpe``
     - ``final.def``
     - 9ccf5697895f97e2
     - 9ccf5697895f97e2
   * - ``tinos_cpe``
     - ``final.gds``
     - 8d9de282df2001f6
     - 8d9de282df2001f6
   * - ``tinos_cpe``
     - ``final.v``
     - c9127a4e5008627d
     - c9127a4e5008627d

The floorplan checks now run in the layout tool, which printed the same
result lines as OpenROAD on release 1.0's layouts (misses 0).

How the ECO ran
---------------

The RTL part of the change is ``eco/peak_shared_rtl.patch``. The peak's
reply is laid over the other registers' reply after their selection (no
other register answers at 0x206), which leaves every other reply bit's cone
as it was. Written into the selection itself, the same function came out of
synthesis with the whole reply multiplexer rebuilt: the layout tool's
netlist change then brought 259 cells against the routed top, and 406
against release 1.0's synthesized netlist, against 91 for the form we kept.

Stage ``10_patch`` reads release 1.0's ``12_finish.odb`` and lets the
layout tool's netlist change rewire it to the patched RTL's netlist. The
tool proves nets equal by function and keeps what it proves::

   [INFO ECO-0020] Of 26490 inputs of registers, blocks and output ports 54 get another signal. 28 gates of the new netlist come, 13 signals are mended by a few gates, 0 inputs of gates move. The solver proved 6124 nets equal and gave up on 2.
   [INFO ECO-0022] Registers, blocks and cells that pair by name: 12 come, 0 go, 12072 change their kind, 0 their name, 0 hold the inverse. Ports: 0 come, 0 go.

The 12,072 changes of kind, and the ties of the 17 top scan outputs, come
from the database's scan, which the new netlist lacks; the stage writes
down the 91 new cells and 13 rewired gate outputs and drops the rest.
Stage ``11_eco`` applies that to a fresh copy of the same database:

- the 17 ties are left out, since their nets are still driven; no cell lost
  its loads, so none was swept
- each of the 12 flops of ``u_pool.peak_shared`` became ``SDFHx1``, joined
  chain 28 (11 flops) or 29 (1) right after the nearest flop on the
  register tree, and took its clock from the nearest leaf buffer with fewer
  than 36 clock pins, the fullest leaf of the tree (``clkbuf_leaf_118_clk``
  for 11, ``clkbuf_leaf_72_clk`` for one)
- with every start cell locked, the new cells went into free rows beside
  the pool's register logic, at most 8.81 um from where the netlist change
  put them
- with every other net and cell under dont_touch, repair on placement
  estimates rebuilt 11 small cones of the new logic and added 6 hold
  buffers; hold was +2.2 ps on those estimates before the repair, and +7.3
  ps on extracted wires after the route, release 1.0's own worst (setup
  +86.8 and +117.0 ps), so no second round followed
- the 158 nets whose pins had changed lost their wires and were routed
  again (153 after the repair's rebuilt cones); the detailed router, which
  may move a neighbour, rerouted 181 in all, and left no violation (66, 11,
  6, 0 over its passes)
- 52,971 of the 53,095 fillers came back where they stood; the finishing
  stage filled the gaps that 124 of them left

The stages of the ECO, against the top's own build from synthesis, in the
release run (eight threads):

.. list-table::
   :header-rows: 1

   * - ECO stage
     - s
     - top build stage
     - s
   * - ``1_synth`` (patched RTL)
     - 10
     - ``1_synth`` to ``9_hold``
     - 118
   * - ``10_patch``
     - 6
     - ``10_route``
     - 68
   * - ``11_eco``
     - 40
     - ``11_eco``
     - 10
   * - ``12_finish``
     - 40
     - ``12_finish``
     - 40
   * - in all
     - 96
     - in all
     - 236

The views, the IR run and the hand-off constraints took 25 s for the top and
22 s for the ECO.

Sign-off of the ECO's configuration
-----------------------------------

``signoff/tinos_cpe_eco.toml`` includes the top's locked limits and the
settings shared with ``tinos_cpe`` (``tinos_cpe.setup.toml``), the patched
copy's design description, and its frozen table and goals. Its frozen lines
in the release run::

   PASS  frozen       10 of 10 items passed, 175 s
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass placement: 0 changes
           pass clock_tree: 0 changes
           pass layer/M8: 0 changes
           pass layer/V8: 0 changes
           pass layer/M9: 0 changes
           pass listed: 0 frozen.except names that match no change
           note: clock_tree: frozen.except allows 12 changes
   figures: cells_added=86 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=181
   PASS  goals        9 of 9 items passed, 0 s
           pass cells_added: 86 (at most 300)
           pass cells_moved: 0 (at most 0)

The other check lines of ``tinos_cpe_eco``, in the order of the run::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  placement    4 of 4 items passed, 24 s
   PASS  grid         7 of 7 items passed, 31 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    6 of 6 items passed, 42 s
   PASS  bench        16 of 16 items passed, 90 s
   PASS  macros       11 of 11 items passed, 102 s
   PASS  design       14 of 14 items passed, 108 s
   PASS  equiv        6 of 6 items passed, 164 s
   PASS  crossings    14 of 14 items passed, 169 s
   PASS  coverage     3 of 3 items passed, 172 s
   PASS  parasitics   3 of 3 items passed, 190 s
   PASS  electrical   19 of 19 items passed, 193 s
   PASS  corners      14 of 14 items passed, 199 s
   PASS  slack        54 of 54 items passed, 202 s
   PASS  lvs          7 of 7 items passed, 336 s
   PASS  routing      6 of 6 items passed, 342 s
   PASS  rtl          6 of 6 items passed, 424 s
   PASS  gatesim      24 of 24 items passed, 521 s
   PASS  exceptions   3 of 3 items passed, 604 s
   PASS  clocks       21 of 21 items passed, 605 s
   PASS  constrained  26 of 26 items passed, 606 s
   PASS  sdc          30 of 30 items passed, 606 s
   PASS  power        4 of 4 items passed, 647 s
   PASS  drc          3 of 3 items passed, 667 s
   PASS  ir           2 of 2 items passed, 692 s
   PASS  mutants      2 of 2 items passed, 740 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       2 of 2 items passed, 31 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tinos_cpe_eco: 32 passed; not applicable: antenna, rebuilt

``cpe_slice`` and ``tinos_cpe`` gave ``SIGNOFF PASS cpe_slice: 29 passed``
and ``SIGNOFF PASS tinos_cpe: 31 passed`` in the same run, as in R28. The
ECO's record was written beforehand, in a whole run of its own with
``--record`` on the working build of ae4fa88's parent, whose ECO files are
the same.

Before and after
----------------

Release 1.0's top as rebuilt in this run, against release 1.1's top, from
sign-off's reports and the project's checks:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - cells added, removed, resized, moved
     -
     - 86, 0, 0, 0
   * - nets routed again
     -
     - 181 (153 rewired, 28 moved by the router)
   * - placed cells (fillers, taps and macros left out)
     - 56,458
     - 56,544
   * - cell area
     - 8,896.0 um2
     - 8,907.7 um2
   * - setup at SS, sign-off
     - +130.4 ps
     - +130.0 ps
   * - hold at FF, sign-off
     - +8.6 ps
     - +8.6 ps
   * - flat block, setup at SS and hold at FF
     - +126.0 ps, +7.3 ps
     - +116.6 ps, +7.3 ps
   * - flat scan shift, setup
     - +1,119.0 ps
     - +1,119.0 ps
   * - worst macro path in ``func``
     - 136.3 ps
     - 136.6 ps
   * - port skew at TT, 296 port registers
     - 13.9 ps
     - 13.9 ps
   * - clock skew, slew at a register
     - 32.1 ps, 29.3 ps
     - 32.1 ps, 30.2 ps
   * - static IR drop at TT (``VDD``, ``VSS``)
     - 1.008%, 1.007%
     - 1.008%, 1.007%
   * - IR sum with the slice (``VDD``, ``VSS``)
     - 1.880%, 1.606%
     - 1.882%, 1.609%
   * - power at TT, workload activity
     - 159.4 mW
     - 159.2 mW
   * - workload run, cycles
     - 54,201
     - 57,473
   * - SLVT share of the block
     - 0.8% of 121,122
     - 0.8% of 121,208
   * - scan chains 28 and 29
     - 710 and 710
     - 721 and 711
   * - wire length
     - 621,958 um
     - 623,564 um

The worst flat setup path of release 1.1 starts at ``u_pool.shared_held[3]``,
whose net now also feeds the peak's compare, and ends in the floor-held
array (release 1.0's runs from ``u_pool.u_held.lookup_free_hit`` to the
excess table at +126.0 ps). Power is averaged over each release's own
workload run, and the patched run is 57,473 cycles long against 54,201,
with the ``PEAK_SHARED`` phases added at a lowered watermark; its average is
0.2 mW lower (switching 4.73 against 4.84 mW). We did not time both RTLs on
one activity, so the change's own share is not separated.

Hold away from the change
-------------------------

The ECO keeps the hold repair margin (10 ps) and may not lower hold away
from its nets. ``make eco-hold`` times both tops at FF in every mode and
compares every endpoint under 50 ps. A first version counted as touched
only the endpoints whose data path or launch or capture clock pin met a
rewired net, and failed on 332 endpoint-mode pairs, 0.1 to 0.7 ps each.
The largest, ``u_pool.u_excess.comm[12]`` (47.92 to 47.53 ps), lost its
slack on the capture clock: ``clkbuf_3_4_0_clk``'s net gained 0.16 fF of
coupling from a new wire beside it, and its subtree clocked 0.36 ps later.
Another, in the free queue, went the other way: a rerouted wire left the
data net's side, which lost 0.11 fF and arrived 0.14 ps earlier. The check
now takes whole clock paths from the timer, counts the router's own
reroutes as touched, and reports apart the endpoints that only meet nets
beside a touched wire before or after the ECO (from both SPEF files)::

   153 nets rewired, 181 wired anew, 28 of them by the router alone; 453 other nets lie beside their wires
   endpoints under 50 ps: 58304 at the start, 58322 after the ECO
   lowered by more than 0.1 ps with a touched net on the path or a clock path: 223
   lowered by more than 0.1 ps with only a net beside a touched wire: 262
   lowered by more than 0.1 ps elsewhere: 0
   largest change, touched: u_pool.peak_shared[11]$_SDFFE_PP0P_/SI in FF, 50.00 to 16.76 ps
   largest change, coupled: u_pool.u_freelist.g_bank[3].u_macro.u_macro/wdata_in[22] in FF, 31.62 to 30.93 ps
   largest change, no: u_pool.read_addr[6]$_DFF_P_/SI in FF, 30.41 to 30.33 ps
   ECO HOLD PASS

No endpoint away from the ECO's nets and wires lost more than the reports'
0.1 ps. The endpoints that meet only a neighbour of the new wires lost up to
0.69 ps, which is the coupling of the wires that came or went; the block's
worst hold slack is unchanged.

Bench
-----

The bench got the two open items of release 1.0 first, on release 1.0's
RTL: the model checks every grant against ``S + s <= W_eff``, floor-only
grants included, and the grant latency is watched request by request at
each slice's ``alloc_*`` and ``grant_*`` pins. The existing runs never made
a floor-only grant wait on ``W``, so a fault that let such grants pass went
through; a step in pool_limits now makes a floor request wait while ``S`` is
above a lowered ``W``, and the fault fails there. Release 1.0 passes the
better bench, so it brings no finding against the design.

The pin watch first stood in the bench itself, and sign-off refused it: its
bench may see only the block's ports, its design check failed on 28
references into ``dut`` and its power run could not build the bench with the
slices as black boxes::

   fail bench/inside: 28 places where the bench reaches inside the design: tb/tinos_cpe_tb.sv:33 dut.u_slice0, ...
   error run: the bench does not build: %Error: tb/tinos_cpe_tb.sv:33:36: Can't find definition of 'u_slice0' in dotted scope/variable: 'dut.u_slice0'

The watch now lives in ``tb/slice_pins_watch.sv``, which ``tb/run.sh`` binds
into the same bench with ``BENCH_PINS=1`` (``make bench-pins`` and
``make eco-bench-pins``, both in CI). Every request at the four slices'
pins came back within 6 cycles as counted in the specification, in every
run of both releases; the slow grant case fails at 11.

The patched bench checks ``PEAK_SHARED`` with one exact value a read: 8
reads in the workload run (three and two while traffic moves ``S`` below
the peak, one at the end) and 8 in the configuration run (writes at rest,
in mid-traffic and while ``S`` grows by one a cycle, and a read in the first
cycle after reset). The ports do not show in which cycle the pool decides an
access, so a write's restart value is checked by an assertion in the pool,
which the ECO's RTL patch adds. Both bad inputs fail the patched bench's
config run, in the sign-off's faults check too.

What failed, and what is not checked
------------------------------------

- Before the reply was laid over the selection, the layout tool's netlist
  change wanted 259 to 406 cells for the same function, over the ECO's own
  goal of 300 with the repairs.
- The first hold comparison failed, as described above, on coupling; the
  endpoints that meet only a neighbour of the new wires are now counted
  apart, and lost up to 0.69 ps.
- The first bench of this change reached inside the design and failed
  sign-off's design check; the pin watch moved out of it.
- DRC stays sampled (100 of the top's 500 windows in this run).
- The equivalence and RTL checks compare in functional mode; the new flops'
  scan is checked by the scan shift through all 37 chains.
- The ECO's goals count the 6 hold buffers and the new logic, not the 124
  fillers that gave way and the ones that fill their gaps, which sign-off's
  frozen placement does not count either.

After the release
-----------------

Two later commits tidy the ECO's code without changing an output: the
floorplan stage and the ECO share one scan-twin swap and read the chain map
with the project's TSV reader (00030fb), and the hold scripts use the table
reader of ``scan_shift.py`` (16526dd). Built again on top of this run's
build, the floorplan and scan stages of both levels and the ECO's stages
reran and gave every DEF, GDS and netlist and release 1.1's chain map byte
for byte as above; ``make checks checks-eco ci-floorplan`` passed.
