R24 and R25: the top's power and IR tried again, more DRC draws, sign-off
=========================================================================

Commit a1c6570, on the layout of R20 to R23 (the build folder was not
rebuilt; its ``final.odb`` is byte for byte R20's).

Power and IR of the top
-----------------------

The two 'tool:' rows of ``signoff/pending`` were tried again alone with
the sign-off command's release 1.6d (``--only power,ir``, 505 s). Both
stopped as in R19 to R23::

   OPEN  power   error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
   OPEN  ir      error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero

The command's log shows that it stops after its power analysis, not before
it, as the rows and the records up to R23 said: its power script ran to
the end on the final netlist with the TT parasitics and the bench's
activity, left no pin without activity (244,161 pins), and wrote its
instance table. Summed, the table gives for the top's own cells:

.. list-table::
   :header-rows: 1

   * - part
     - mW
   * - all instances
     - 39.42 (internal 33.63, switching 4.92, leakage 0.87)
   * - the six register files of the pool
     - 28.27
   * - the four slices
     - 0 (a hardened block has no power in its timing view)

The two earlier runs of these checks alone whose folders were still on the
machine left tables with the same sum. With the slice's signed-off 25.5 mW four times, the block
comes to 141.6 mW; this is not a signed-off figure, and the IR budget run
(163.7 mW vectorless) still stands in. The rows now say where the check
stops; they stay open.

Timing views one corner a session
---------------------------------

The slice's views are written by one session a corner (``views_SS``,
``views_TT``, ``views_FF`` in the Makefile, each loading only its corner's
libraries). The first clock-to-output value of the port ``alloc_urgent``
in the views of this build reads 304.5 ps at SS, 223.4 ps at TT and
176.7 ps at FF, so the fast view holds fast delays and the top's hold
checks see them.

DRC windows
-----------

Twenty more draws of the top's DRC windows (seeds 43 to 137, two at a
time with seven cores each, 656 to 956 s a draw) and six more of the
slice's (seeds 53 to 73, 104 to 135 s) ran on the same layouts
(``--only drc --seed N``). Every draw passed 3 of 3 items.
``scripts/drc_windows.py`` counted the distinct windows checked by all
draws together, R23's default draw included:

.. list-table::
   :header-rows: 1

   * - level
     - draws
     - windows a draw
     - distinct windows checked
   * - ``tinos_cpe``
     - 31 (default and 30 seeds)
     - 100 of 500
     - 353 (270 before R24)
   * - ``cpe_slice``
     - 19 (default and 18 seeds)
     - 36 of 80
     - 77 (unchanged)

The top's twenty new draws added 8, 9, 6, 4, 6, 7, 5, 2, 2, 4, 1, 5, 5, 5,
1, 1, 6, 1, 1 and 4 windows in the order of their seeds, so the draw
weights some windows far below others, and the remaining 147 would need
many more draws. The six new slice draws added none; three of its 80
windows have not been checked by any of its 19 draws.

R25: sign-off at 0f3a323
------------------------

After the R24 record, both levels were judged in full at 0f3a323, after CI
from a clean clone at the same commit had passed in 7 min 49 s. The
verdicts and figures equal R23's::

   SIGNOFF PASS cpe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN tinos_cpe (not signed off): 29 passed; open: power, ir; not applicable: frozen, antenna, rebuilt

The slice took 7 min 47 s (setup +147.0 ps, hold +9.7 ps, 25.5 mW, drop
0.44%), the top 22 min 16 s (setup +113.1 ps, hold +7.6 ps). The mutant
draws and their five survivors (slice 14 and 25, top 15, 20 and 109) are
R15's. The top's default DRC draw passed 3 of 3 items in 1,047 s.

CI from a clean clone at b29260d, which records R25, passed in 6 min 8 s.

Not checked
-----------

* The top's power and IR checks still stop; their figures above come from
  the stopped run's table and are not judged against any limit.
* 147 of the top's 500 DRC windows and 3 of the slice's 80 were in no
  draw.
