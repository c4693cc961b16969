R30: release 1.2, the 1 GHz grade
=================================

Release 1.2 is release 1.1's function closed at a core clock of 1,000 ps in
``func`` and ``mbist``, on release 1.1's outline and pins (specification,
section The 1 GHz grade). Both levels are built anew from release 1.1's
patched sources as the levels ``cpe_slice_1g`` and ``tinos_cpe_1g``, whose
settings and constraints take the 850 MHz files and change only what the
grade needs. Releases 1.0 and 1.1 are built from the same checkout as before.

From a clean clone of commit c441e50, with an empty build folder and eight
threads::

   make THREADS=8 SIGNOFF_FLAGS=--release signoff

rebuilt both levels of release 1.0 and the ECO of release 1.1, built both
levels of the grade, wrote the hand-off files of all three releases, ran the
whole sign-off of five configurations with the release bars, and then the
project's own checks of every release (``make checks``, ``checks-eco``,
``checks-1g`` and ``ci-floorplan``). It ended with exit 0 after 4,039 s
(67 min 19 s): the builds and hand-off took about 13 minutes, and the five
sign-off runs the rest::

   SIGNOFF PASS cpe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tinos_cpe: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS tinos_cpe_eco: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS cpe_slice_1g: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS tinos_cpe_1g: 31 passed; not applicable: antenna, rebuilt, faults

``tinos_cpe_1g`` passed its frozen check against release 1.1's final DEF
(ports, pins, pin order and outline, 4 of 4), its levels check on the
grade slice's own run, and its record against the figures written
beforehand by whole runs with ``--record`` on the same layouts;
``cpe_slice_1g`` passed its fault (the floorplan check's bad input). Every
routed and final file of all five levels came out as in the working build.

The 850 MHz builds after the change
-----------------------------------

The constraint files now read the period from each mode's file, the
floorplans take a fixed outline and pins where a grade's settings give
them, the views and hand-off read the grade's constraint names, the top's
grid takes bands and the flow an SRAM derate where a grade's settings ask
for them, and the Makefile builds the grade's levels. None of that is set
for the 850 MHz levels. After each change of the shared files, both levels
and release 1.1's ECO were built again, and every routed and final
database, GDS and netlist came out with the same SHA-256 as in R29
(first 16 digits):

.. list-table::
   :header-rows: 1

   * - level
     - ``10_route.def``
     - ``11_eco.def``
     - ``final.def``
     - ``final.gds``
     - ``final.v``
   * - ``cpe_slice``
     - 8111631d1aba4d99
     - faf51e10a244e7b2
     - 3d5581b40a2151ae
     - f39e50307f2c6acc
     - 7af1cfe5f5a96c36
   * - ``tinos_cpe``
     - 412f8c1f2d37e94d
     - 412f8c1f2d37e94d
     - 9ccf5697895f97e2
     - 8d9de282df2001f6
     - c9127a4e5008627d
   * - ``tinos_cpe_eco``
     -
     - d4887d8b9c4791b1
     -
     - f50e62e84189a878
     -

The grade's own files, as the release run wrote them (the working build's
were the same):

.. list-table::
   :header-rows: 1

   * - level
     - ``10_route.def``
     - ``11_eco.def``
     - ``final.def``
     - ``final.gds``
     - ``final.v``
   * - ``cpe_slice_1g``
     - 5dcd00df8c3c5618
     - 5dcd00df8c3c5618
     - a9a4b715c9fef1df
     - b215a63b02fe59f0
     - e22ce0a6948455cb
   * - ``tinos_cpe_1g``
     - 960924ec4e9f4268
     - 960924ec4e9f4268
     - 415643e2a4d0dac6
     - f41a5150b79ab2b3
     - a6cd4b80f43165f1

Paths at 1,000 ps
-----------------

Before any change for the grade, both levels were run with the grade's
constraints (1,000 ps, scan flops, clock gates, 5% OCV, 35 ps uncertainty)
from release 1.1's floorplan scripts, and the setup endpoints of ``func``
at SS within 100 ps were sorted by the class of their worst path
(``scripts/path_classes.tcl``). Placement is stage ``6_detail``, after
placement and electrical repair and before any timing repair, with the
placer's wire estimates and ideal clocks. In that first build the pin placer
still set the top's pins anew; with release 1.1's pins (the last build, at
the same stage) the table reads:

.. list-table:: Failing endpoints at placement, count and worst slack (ps)
   :header-rows: 1

   * - class
     - slice, first build
     - top, first build
     - top, release 1.1's pins
   * - macro output paths
     - 0
     - 0 (worst 0.0)
     - 13 (-16.3)
   * - macro input paths
     - 0
     - 0
     - 0
   * - slice links
     - 0
     - 3 (-70.4)
     - 0 (worst +31.2)
   * - stream ports
     - 0
     - 0
     - 0
   * - other block ports
     - 0
     - 0
     - 0
   * - pool decision cycle (paths inside ``u_pool``)
     - 0
     - 0 (worst +24.8)
     - 0 (worst +79.8)
   * - other internal logic
     - 0 (worst +92.5)
     - 42 (-41.3)
     - 141 (-143.7)

The slice met 1,000 ps at placement with 92.5 ps to spare. At the top the
worst internal paths run from the ingress's beat register to the lane
buffers (``u_ingress.beat[26]`` to ``g_lane[0]...word[26]``), a wide
fanout of each beat bit into the lane buffers that repair splits; the worst macro output
paths are the ledger reads of the pool decision (``rdata_out`` to
``grant_handle``); the failing slice links were ``u_slice3``'s scan outputs
to the block's ``scan_out`` pins at the west end, about 330 um away. Each
class is one that repair mends by sizing, SLVT and buffering, and the
placement's own repair left none failing (stage ``7_repair``). The flat
block of the first build, routed and extracted, kept every class:

.. list-table:: Flat block, first build, routed (ps)
   :header-rows: 1

   * - class
     - failing
     - worst
   * - macro output paths
     - 0
     - +81.2 (the worst macro path, +61.4, ends where a pool path is worse)
   * - slice links
     - 0
     - +89.9
   * - other block ports
     - 0
     - +13.8, ``scan_in[20]`` to the head of the ``tck`` chain
   * - pool decision cycle
     - 0
     - +30.7
   * - other internal logic
     - 0
     - +70.7

A class counts an endpoint once, by its worst path, so a macro path that
ends where a worse path also ends is counted in that path's class.

Builds
------

Each build ran from synthesis to the final views at eight threads, and each
was read through ``make checks-1g`` before the next change.

.. list-table::
   :header-rows: 1
   :widths: 8 30 12 10 10 10 10 10

   * - build
     - change
     - flat setup SS
     - flat hold FF
     - worst macro path
     - SLVT, top
     - IR top ``VDD``, ``VSS``
     - top cells
   * - 1
     - none but the clock
     - +13.8
     - +9.2
     - 61.4
     - 8.4%
     - 1.327%, 1.421%
     - 62,350
   * - 2
     - SRAM repair derate, one M8 band
     - stopped at global route, shift hold -21.9 ps
     -
     -
     -
     -
     -
   * - 3
     - scan ports at 30%, two M8 bands in the pool
     - +37.5
     - +9.2
     - 105.2
     - 4.7%
     - 0.868%, 0.781%
     - 61,085
   * - 4
     - release 1.1's pins
     - +81.8
     - +6.0
     - 134.5
     - 14.8%
     - 1.082%, 0.935%
     - 59,018

Build 1. Every project check passed at once but the top's floorplan check,
which read two slices' chains as unstitched: repair had buffered long scan
links with the kit's clock inverters (``CKINVDCx20``), which its chain
tracer did not follow. The tracer now follows them (review item 28). The
margins were thin: the ledger reads kept 61.4 ps against 60, since repair
aims at zero slack, and the top's drop by the IR budget was 1.327% and
1.421%, near the top's 1.5%.

Build 2. The layout stages of the top now time the SRAMs at a late derate
of 1.38 in place of 1.10, about 60 ps more on the 218 ps clock-to-output,
so that repair aims at the margin (review item 27), and the grid took one
band of M8 straps in each mesh gap. Global routing stopped the build::

   not routed: setup 11.2 ps, hold -21.9 ps on global routes, against -20.0 ps

The hold miss was in ``shift`` at SS, from ``scan_in[20]`` to the head of
the ``tck`` chain: in shift its flops take ``clk`` through the ``tck``
clock mux, about 50 ps after the register mean from which the port delay
counts, so the wire needs that much hold delay. In ``func`` the same wire is
a path from ``clk`` to ``tck``, bounded to one cycle with the port's 40%
(400 ps) and the reference register's clock arrival counted in, and build
1 had kept only 13.8 ps there. Both could not be met.

Build 3. The grade's scan ports keep 30% of the cycle in ``func`` and
``mbist`` (review item 26), and the grid took two bands in each mesh gap
over the pool alone (section IR below). Every project check passed once the
scan shift check's tracer also followed the clock inverters. Sign-off of the
top then failed its frozen check: the pin placer had put 320 of the 361
signal pins elsewhere, since it follows the netlist::

   FAIL  frozen       2 of 4 items passed, 166 s
           fail pins: 320 changes: bist_done (was M6 0.0 4.352 0.069 4.384, is M6 0.0 42.112 0.069 42.144), ...
           fail pin_order: 303 changes: ...

Build 4. The top's floorplan places every signal pin from release 1.1's
LEF (review item 24). The floorplan's pins equal release 1.0's entry for
entry, and the grade's top LEF came out byte for byte as release 1.1's.
With the pool's logic drawn to the released pins, repair used more SLVT
(14.8% of the top's cells, 7.6% of the block's) and the drop moved, and
every check passed with more setup slack than before. Hold at FF fell to
+6.0 ps at the top and flat, above the repair round's 5 ps floor, with the
hold repair's 10 ps margin kept as released.

The slice was built once: its setup at SS was +79.4 ps in the flow and
+95.6 ps at sign-off, its hold at FF +8.3 and +6.0 ps, and none of the
top's changes reach it.

Slice area
----------

The 54% rule set the outline at RTL freeze and is not applied to the
grade. To find how much the fixed outline can take, the grade's slice
netlist was placed, its clock tree built and routed globally, with the
flow's scripts, on cores narrowed in steps of the 0.432 um grid, outside
the project's build. At the released width the trial gave the same
floorplan and timing reports as the build.

.. list-table::
   :header-rows: 1

   * - core width (um)
     - starting utilization
     - overflow after global route
     - setup at global route, before and after repair (ps)
   * - 73.008 (released)
     - 0.545
     - 0
     - +72.3, +72.5
   * - 68.688
     - 0.579
     - 0
     - +87.0, +87.0
   * - 66.528
     - 0.598
     - 0
     - +77.2, +80.9
   * - 65.232
     - 0.610
     - 0
     - +80.2, +78.2
   * - 64.800
     - 0.614
     - 0
     - +17.3, +58.0
   * - 64.368
     - 0.618
     - 3 (M2 1, M3 2)
     - +67.6, +70.6
   * - 60.480
     - 0.658
     - 24 (M2 6, M4 17, M5 1)
     - +1.0, +52.3
   * - 57.024
     - 0.698
     - 10 (M2 3, M3 1, M4 6)
     - +70.1, +82.8

The highest step without overflow is 0.614, so the ceiling is 61%. At
today's 2,239.3 um2 of cells and 1,264.0 um2 of macros in a core of
6,426.2 um2, that leaves 416.7 um2 for a slice change, eight 128-bit
register stages of scan flops at 46.7 um2 each. The floorplan check of the
grade's slice judges the starting utilization against 61% (0.545 passes),
and a copy of the floorplan with ten such stages added fails it (0.618,
exit 1). The margin between the ceiling and the first overflow is small,
the results do not fall evenly with width, and each step is one placement
without a detailed route, so the ceiling is an estimate. Above 0.66 the
placer raised its own density target, which a larger slice would meet too.

IR
--

The project's IR budget takes every M9 strap as fed and adds the levels'
drops. The first build read the top at 1.327% on ``VDD`` and 1.421% on
``VSS``. The plan put the peak over the pool's free-list macros; in every
build the drop peaked in the pool's accounting logic between the two
ledger columns instead (the excess table, the floor sums, the free queue's
slots), whose hottest 5.4 um square drew 1.55 mW at TT, about ten times
the pool's mean, where the M5 straps run 10.8 um to the next M8 strap.

.. list-table::
   :header-rows: 1

   * - grid
     - top ``VDD``
     - top ``VSS``
     - note
   * - as released (first build)
     - 1.327%
     - 1.421%
     - peak between the ledger columns
   * - as released, a trial build at four threads
     - 1.568%
     - 1.663%
     - the same grid, another placement and repair
   * - straps over each free-list macro alone
     - 15.4%
     - 17.0%
     - grid only, on build 1's routes; the short straps reach no M9 strap
   * - two bands in each mesh gap, over the whole core
     - 0.965%
     - 0.842%
     - routes clean, but moves four M9 supply straps in the strip and
       channels by 0.48 and 0.88 um
   * - two bands in each mesh gap over the pool (build 3)
     - 0.868%
     - 0.781%
     -
   * - the same, with release 1.1's pins (build 4)
     - 1.082%
     - 0.935%
     - peak between the ledger columns, at (246.8, 62.9) um

The chosen grid keeps the bands in the pool: blockages on their rows in the
strip and the channels stand while the grid is built and go after, so that
the M9 straps and the supply pins are release 1.1's. The trial builds show
that the drop of the same grid moves by up to a quarter point between
placements, which the bands keep well under the 1.5% share. The slice read
0.392% and 0.461%, so both levels added 1.474% on ``VDD`` and 1.396% on
``VSS`` against 3%, and the shares need no new split.

Scan links
----------

The plan found ``u_slice2``'s ``scan_out`` at 775.5 of 823 ps in release
1.0, over the 700 ps top side of 1,000 ps. At placement the grade's worst
slice links were of that kind (``u_slice3``'s scan outputs to the block's
pins, -70.4 ps in build 1), and repair buffered them as it does data links.
The slice placement check of the grade covers all four placements at
1,000 ps: the largest delay outside a port in ``func`` is 625.2 of 700 ps
(``u_slice3``'s ``scan_out[0]``), and 4,523.8 of 7,000 ps in ``shift``.

Results against release 1.1
---------------------------

Release 1.1 from R29, against the grade from this run's builds and
sign-off runs (both configurations PASS, each with ``--record``, on the
layouts that the release run then rebuilt):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - period in ``func`` and ``mbist``
     - 1,176 ps
     - 1,000 ps
   * - setup at SS, sign-off, slice and top
     - +147.0 ps, +130.0 ps
     - +95.6 ps, +69.8 ps
   * - hold at FF, sign-off, slice and top
     - +9.7 ps, +8.6 ps
     - +6.0 ps, +5.2 ps
   * - flat block, setup at SS and hold at FF
     - +116.6 ps, +7.3 ps
     - +81.8 ps, +6.0 ps
   * - flat scan shift, setup
     - +1,119.0 ps
     - +955.3 ps
   * - worst macro path in ``func``
     - 136.6 ps
     - 134.5 ps
   * - SLVT share: slice, top, block
     - 0.5%, 1.2%, 0.8% of 121,208
     - 1.1%, 14.8%, 7.6% of 123,810
   * - cells at synthesis, slice and top
     - 12,541, 41,710
     - 12,712, 42,164
   * - placed cells, slice and top
     - 16,166, 56,544
     - 16,198, 59,018
   * - cell area, slice and top
     - 2,503.5 um2, 8,907.7 um2
     - 2,526.1 um2, 9,141.2 um2
   * - buffers and hold cells at the top
     - 6,395 and 5,495
     - 8,178 and 5,406
   * - power at TT, workload activity
     - 159.2 mW (25.5 mW a slice)
     - 188.8 mW (30.2 mW a slice)
   * - static IR drop at TT, sign-off (``VDD``, ``VSS``)
     - slice 0.44%, 0.35%; top 1.01%, 1.01%
     - slice 0.41%, 0.41%; top 0.87%, 0.98%
   * - static IR drop by the IR budget, top and sum
     - 1.322%, 1.197%; 1.882%, 1.609%
     - 1.082%, 0.935%; 1.474%, 1.396%
   * - skew at the stream port registers, sign-off
     - 13.9 ps (TT) against 58.8 ps
     - 27.0 ps against 50 ps
   * - wire length, slice and top
     - 108,484 um, 623,564 um
     - 110,995 um, 628,848 um
   * - workload run, cycles
     - 57,473
     - 57,497

The grade's top holds 2,474 placed cells more than release 1.1's (4.4%),
and 233.5 um2 more area (2.6%): synthesis at 1,000 ps gave 454 cells more,
and setup repair 1,783 buffers more, while hold repair used 89 hold cells
fewer. The slice grew by 32 cells. That area and the SLVT cells are what
the faster clock costs in cells; the block's power rose by 18.6%, close to
the clock's 17.6%, since the SRAMs draw most of it.

What failed, and what is not checked
------------------------------------

- At 1,000 ps the top's mutation check left a new survivor, mutant 100,
  which inverts the free comparison of one row of the floor-held array
  (communicator 157). The bench caught it at 1,176 ps only by chance: only
  the ``config`` run gives every communicator a floor, and there the fault
  shows only when a dropped free of 157 is not covered by a later overwrite
  from a free that happens to coincide. Reset is released after three
  ``tck`` edges, a fixed 66.7 ns, so the number of random draws before the
  run starts (57 clock edges at 1,176 ps, 67 at 1,000 ps) moves every later
  random choice. With the release cycle held fixed, each period reproduced
  the other's trace, and over seeds 1 to 12 the ``config`` run caught the
  mutant 9 times at 1,176 ps and 8 times at 1,000 ps. The bench is locked
  for this release and was not changed, so sign-off still lists the
  survivor. The project's own unit testbench of the floor-held array
  (``make unit-held``, in CI) drives one communicator a group and row at a
  time, with no random part, checks every count, and fails on the mutant at
  any period (28 mismatches, the first on communicator 157; 106 with the
  whole of group 19 inverted).
- Hold is thinner than in release 1.1: +5.2 ps at the top and +6.0 ps in
  the slice at sign-off, and +6.0 ps flat at FF. The repair's 10 ps margin
  was kept as released; the repair round after routing acts below 5 ps.
- The slice's ceiling of 61% rests on one placement and global route a step
  with no detailed route, 0.8 points under the first overflow.
- The top's drop by the IR budget moved by up to a quarter point between
  placements of the same grid.
- The layout stages of the grade's top time the SRAMs at a late derate of
  1.38, so their own reports read the SRAM read paths about 60 ps worse
  than sign-off; every figure above is from sign-off or the project's
  checks, which use 1.10.
- The grade's slice places its pins anew, along the same edge in the same
  groups; they differ from release 1.1's slice, which the chip does not
  see, and the top's layout and the slice placement check use the grade's.
- DRC is sampled as before (100 of the top's 500 windows and 36 of the
  slice's 80 a run).
- CI builds the grade's slice through global placement, not the grade's
  top; the top's layout is checked by ``make signoff`` alone.
- The first class table was read with the pins that the pin placer chose,
  before release 1.1's pins were taken; the second column gives the same
  stage with release 1.1's pins. A class counts each endpoint by its worst
  path.
