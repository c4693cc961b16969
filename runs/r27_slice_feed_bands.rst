R27: slice feed bands in the top grid, power and IR signed off
==============================================================

The specification's limits changed at both levels (specification, section
Area, power and Vt). The top's power table no longer names the 256x64 RAM,
and each slice counts at the top with the power of its own sign-off run.
The two 'tool:' rows of the top's power and IR checks no longer applied,
so we ran both checks alone on the R26 layout (commit 96cdac1, run
``pi27``). Power passed at 159.6 mW. IR failed on both rails::

   fail drop/VDD: 2.727 % (at most 1.5), 19.1 mV at u_slice2 (367.68, 47.25)
   fail drop/VSS: 2.554 % (at most 1.5), 17.9 mV at u_slice1 (131.52, 47.25)

Cause
-----

The four slice instances were the worst nodes of the voltage map on both
rails, at 19.1 mV, with the pool's free-list macros next at 7.1 mV. The
analysis draws a hardened block's current at the middle and at both ends
of each of its pin shapes. A slice draws 36.5 mA a rail through 14 M5
straps, each 0.12 um wide (3.9 ohm per um) and running the full 90.18 um
height. The nearest stacks of the M8 mesh were 4.7 and 6.1 um from the
middle of each strap and 7.8 and 6.5 um from its ends, so most of the drop
built up in the slice's own straps. We reran the command's analysis of
``VDD`` with one group of layers set near zero resistance to split the
drop:

.. list-table::
   :header-rows: 1

   * - layers near zero
     - drop
   * - none (as drawn)
     - 2.73%
   * - M5
     - 0.70%
   * - M6, M7 and the cuts V5 to V7
     - 2.29%
   * - M8
     - 2.61%
   * - V8
     - 2.71%

The slice straps carry 14 of the 19 mV, the stacks 3 mV, and the mesh
above them under 1 mV. Neither the M8 and M9 pitch nor the pool's M5
straps decide the figure.

Fix
---

The slice grid of the top (``flow/tinos_cpe/pdn.tcl``) now has three
bands of four narrow M8 straps over each slice, at its lower edge, its
middle and its upper edge, ``VDD`` and ``VSS`` in turn, with stacks onto
every slice pin and cuts to M9. The straps are 0.48 um wide, under the
0.5 um step of the M8 spacing table, so they can stand 0.12 um apart and
each pin end and middle has a stack of each rail within 0.3 to 1.5 um. The
mesh and M9 are unchanged.

We judged two forms at the PDN stage, with the command's analysis run on
a copy of the grid that held only the slices and the macros (that copy
gave 2.73% for the R26 grid, as the full layout did):

.. list-table::
   :header-rows: 1

   * - grid
     - ``VDD``
     - ``VSS``
   * - R26 grid
     - 2.73%
     - 2.55%
   * - bands across the whole die
     - 0.92%
     - 0.94%
   * - bands over the slices only
     - 1.01%
     - 1.00%

We kept the bands over the slices, so that the pool's M6 and M7 and the
stream pins at the north and south edges keep their room. The worst node
is then a free-list macro of the pool, not a slice.

The project's own drop analysis (``flow/lib/ir.tcl``, the layout tool's
solver with the M9 straps as sources) disagreed on that grid: 4.00% at the
top, against 1.35% before, with the slices worst. The stripes of the slice
grid had taken the place of the core's M8 mesh over the slices, so the
slice pins kept only the band stacks and lost the eight of each rail along
their length, leaving up to 42 um of strap between two bands. We did not
find out how that solver attaches a block's current to its pins, which
must differ from the sign-off's. The mesh is now drawn again inside the
slice grid, at the core's pitch and offset, so every pin has both, and
both analyses improve on the R26 grid:

.. list-table::
   :header-rows: 1

   * - grid, at the PDN stage
     - sign-off's analysis ``VDD``, ``VSS``
     - own analysis ``VDD``
   * - R26 grid
     - 2.73%, 2.55%
     - 0.79%
   * - bands, mesh cut out over the slices
     - 1.01%, 1.00%
     - 4.00%
   * - bands and mesh
     - 1.01%, 1.00%
     - 0.48%

Result
------

The top with the bands alone was rebuilt from the PDN stage and its power,
IR, slack and electrical checks run alone (run ``pi28``)::

   PASS  power        4 of 4 items passed, 436 s
   PASS  ir           2 of 2 items passed, 526 s
   drop/VDD 1.0079 % (at most 1.5), 7.05 mV at u_pool.u_freelist.g_bank[0].u_macro.u_macro
   drop/VSS 1.0073 % (at most 1.5), 7.05 mV at u_pool.u_freelist.g_bank[1].u_macro.u_macro

.. list-table::
   :header-rows: 1

   * - figure
     - R26 layout (``pi27``)
     - bands (``pi28``)
   * - IR drop ``VDD``, ``VSS``
     - 2.73%, 2.55%
     - 1.01%, 1.01%
   * - power
     - 159.6 mW
     - 159.5 mW
   * - setup, hold slack
     - +113.1 ps, +7.6 ps (R26)
     - +120.1 ps, +8.7 ps

Both 'tool:' rows were taken out of ``signoff/pending``.

Power against the project's figure
----------------------------------

The command's 159.5 mW is the workload run's activity on the top's own
cells at TT, 11.1 mW in standard cells and 28.3 mW in the six register
files by their Liberty views, plus 102.2 mW for the four slices at the
25.54 mW of the slice's own sign-off run. The remaining 18.0 mW of its macro
group equals the limits' 3 mW for each register file. The project's
163.7 mW (R16) is vectorless at TT, at the analysis tool's default
activity: 57.0 mW in the top's cells, 18 mW for the register files at
3 mW each, and 22.2 mW a slice from the slice's own vectorless run. The
two figures come close only by chance: the default activity charges the
top's standard cells five times what the workload gives them, and the
workload charges each slice 3.3 mW more.

Whole runs on the final grid
----------------------------

The grid with the bands and the mesh (commit 6905c39) was built to GDS at
both levels. On it:

- the slice's whole sign-off run (``slice27``, ``--record``) gave SIGNOFF
  PASS in 3.5 minutes: setup +147.0 ps, hold +9.7 ps, power 25.53 mW,
  die area 6,778.7 um2, grant latency 6 cycles, 54,201 bench cycles;
- the project's IR sum (``make ir``): slice 0.560% and 0.412%, top 1.320%
  and 1.194%, sum 1.880% and 1.606% on ``VDD`` and ``VSS``, within its
  budget;
- the flat timing run at SS and FF: setup +126.0 ps, hold +12.9 ps; the
  four slice placements against the 823 ps port budget passed, the worst
  at 775.5 ps (``u_slice2``, ``scan_out[2]``); the BIST map passed with
  2,628 cycles.

The top's whole run (``top27``) was cut off by a stop of the machine and
gave no verdict. The top's DRC, LVS and antenna checks of the new grid
therefore come with the release run (R28).
