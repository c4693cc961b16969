R26: a long floor history in the bench, and sign-off at 6a74915
================================================================

Commit 6a74915, on the layout of R20 to R25 (RTL, constraints and flow
unchanged; the build folder was not rebuilt).

Floor history in the pool limits run
------------------------------------

The reference model keeps every old value of each floor and of the
watermark, because a step's decision window has no bound, but no run gave
one setting more than eight writes inside a window (R20 record, Not
checked). The pool limits run now holds a step of communicator 0 waiting,
with its floor of 8 in use and the shared part full at ``W = 64``, while
``FLOOR[0]`` is written 6, 4, 2, 0, 1, 3, 5, 7 and 8. Every write is
accepted and leaves the step waiting. A tenth write of 9 gives the step a
floor part, and it is granted. The model counts the old values that a
grant check takes into account, and the run fails below nine::

   NOTE  a grant check took 10 old values of one setting, the most so far

Before the change, every run gave 0 except ``stress`` with 2. With the
model cut to its last eight values (``tests/cases/bench/history_of_eight.patch``)
the run fails::

   check failed: cycle 3013: no grant check took more than 8 old values of one setting, expected at least 9

The run grew from 18,522 to 19,249 cycles. It passes in the four-state
simulator as well.

Sign-off at 6a74915
-------------------

Both levels were judged in full. The verdicts and figures equal R25's::

   SIGNOFF PASS cpe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN tinos_cpe (not signed off): 29 passed; open: power, ir; not applicable: frozen, antenna, rebuilt

.. list-table::
   :header-rows: 1

   * - figure
     - ``cpe_slice``
     - ``tinos_cpe``
   * - run time
     - 6 min 8 s
     - 21 min 33 s
   * - setup, hold slack (ps)
     - +147.0, +9.7
     - +113.1, +7.6
   * - power, IR drop
     - 25.5 mW, 0.44%
     - stops (a 'tool:' row each)
   * - lines, branches covered
     - 100%, 100%
     - 100%, 99.8%
   * - mutants caught
     - 28 of 30, 20 of 20
     - 28 of 30, 19 of 20
   * - survivors
     - 14, 25
     - 15, 20, 109

The top's power and IR checks stopped as before, on
``power.macro_mw: fakeram_256x64 must be a macro of the layout``, after
the power analysis, whose instance table again sums to 39.42 mW for the
top's own cells (28.27 mW in the pool's register files). The top's faults
check planted its three cases and passed, and its default DRC draw passed
3 of 3 items in 944 s.

The survivors are R15's. The scan-mode text for mutant 20 (Formal proofs,
section Surviving mutants) was wrong: the wrapper's bypass register is
clocked through a gate that takes the collar's enable, not the RAM's pin, so
no scan capture sees the mutant. It now says so, and says that the mutant
changes only RAM contents that scan shifting leaves unknown. The BIST-mode
text for mutant 109 said only that the pipeline's read enable reaches no
macro. It now says that an event in flight can use a word that an extra
read loaded, so the pipeline's outputs can differ in that mode, why none
of them leaves the block, and that the return through a core reset is
argued, not proved.

CI from a clean clone at 6a74915, with an empty home folder, passed in
5 min 50 s, and again at fd78a27, after the changes to the documents, in
7 min 33 s.

DRC windows
-----------

After the sign-off, 32 more draws of the top's DRC windows (seeds 139
to 313, two at a time with seven cores each, 645 to 1,015 s a draw) and six
more of the slice's (seeds 79 to 103, 128 to 155 s) ran on the same
layouts (``--only drc --seed N``). Every draw passed 3 of 3 items.
``scripts/drc_windows.py`` counted the distinct windows of all draws
together, with R26's default draws:

.. list-table::
   :header-rows: 1

   * - level
     - draws
     - windows a draw
     - distinct windows checked
   * - ``tinos_cpe``
     - 63 (default and 62 seeds)
     - 100 of 500
     - 425 (353 after R24)
   * - ``cpe_slice``
     - 25 (default and 24 seeds)
     - 36 of 80
     - 78 (77 after R24)

The first twenty of the top's new draws added 50 windows together, the
last twelve 22.

Not checked
-----------

* The top's power and IR checks still stop.
* The BIST mode of mutants 20 and 109 and the scan mode of mutant 20 rest
  on arguments, not proofs.
* 75 of the top's 500 DRC windows and 2 of the slice's 80 were in no draw.
