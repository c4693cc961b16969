R20 to R23: a release build from a clean clone, and proofs of every survivor
============================================================================

R20: release build
------------------

A clean clone at 93b6af2 was built with an empty build folder (a link to a
new cache folder) and judged in full, with the sign-off command at 1.6d:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - wall time
   * - ``make THREADS=8 handoff``, both levels from synthesis to the
       hand-off views
     - every file under ``build/handoff`` byte for byte equal to the
       working build's
     - 8 min 50 s
   * - ``signoff run signoff/cpe_slice.toml``
     - SIGNOFF PASS, 28 checks
     - 6 min 52 s
   * - ``signoff run signoff/tinos_cpe.toml``
     - SIGNOFF OPEN, 28 checks pass, open on power and IR
     - 23 min 9 s, with proofs and CI beside it

Every figure equals R19's (setup +147.0 ps and +113.1 ps, hold +9.7 ps and
+7.6 ps, the same cell counts, areas, bench figures and mutant draws).

Before it, power and IR of the top were run alone
(``--only power,ir``) on the final layout. Both stopped as before::

   OPEN  power   error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
   OPEN  ir      error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero

The slice's timing views are written one corner a session (``views_SS``,
``views_TT``, ``views_FF`` in the Makefile). The first clock-to-output value
of the port ``alloc_urgent`` reads 304.5 ps in the SS view, 223.4 ps in TT
and 176.7 ps in FF, so the fast view holds fast delays.

Mutant proofs
-------------

The three survivors of the top's mutation check had reasons but no proof.
Each now has one, beside the two of the admission unit (Formal proofs,
section Surviving mutants; commits e7e9d4d and 7fc4442):

.. list-table::
   :header-rows: 1

   * - mutant
     - proved
     - time
   * - 15, BIST finish flag of slice 3
     - macro ports and fail map equal in every cycle, done equal from the
       first run pulse after each reset, under the sequencer's run protocol
     - under 1 s
   * - 109, context read of slice 1 in every cycle
     - every output the block reads equal when read, every context read of
       the RTL also made by the mutant, macro contents free
     - 6 s
   * - 20, chip enable of slice 0's step table held high
     - the same, in the functional mode, with a stand-in RAM of free
       contents; the RAM's writes equal at its pins
     - 7 s

A first try of mutant 20 with the RAM's simulation model, its array as 256
registers a copy, ran past the 600 s time-out, both alone and with the
pipeline. BIST mode for mutants 20 and 109 and scan capture for mutant 20
rest on arguments written beside the proofs. Three new bad cases fail the
target: the engine's RAM write flag set for a read, the pipeline forwarding
the event one ahead whatever its operation, and a RAM never enabled for a
write.

The admission unit's proof assumes that a grant is for a requested entry
in reset cycles too, where the unit's assertion was off. The assertion now
runs in reset cycles (commit 95b85a8). Synthesis of both levels ran again
and every later stage found its inputs unchanged. With the slice's grant
register held high during reset, in a patched copy, ``core_reset`` failed
on the assertion at 11,000 ns, inside the first reset; with the old
assertion the same copy failed at 74,000 ns, after it.

The reference model kept only the last eight old values of each floor and
of the watermark. It keeps all of them from commit e79c0b6. All twelve runs
kept their cycle counts in both simulators.

R21: sign-off at e79c0b6
------------------------

Both levels were judged in full at e79c0b6:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup / hold (ps)
     - mutants (all, control)
     - coverage (lines, branches)
     - wall time
   * - ``cpe_slice``
     - SIGNOFF PASS, 28 checks
     - +147.0 / +9.7
     - 28 of 30, 20 of 20
     - 100%, 100%
     - 6 min 37 s
   * - ``tinos_cpe``
     - SIGNOFF OPEN, 28 checks pass, open on power and IR
     - +113.1 / +7.6
     - 28 of 30, 19 of 20
     - 100%, 99.815%
     - 18 min 43 s

The top's report, check lines only::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 27 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  grid         7 of 7 items passed, 36 s
   PASS  structure    6 of 6 items passed, 36 s
   PASS  design       14 of 14 items passed, 58 s
   PASS  macros       11 of 11 items passed, 92 s
   PASS  bench        16 of 16 items passed, 96 s
   PASS  coverage     3 of 3 items passed, 137 s
   PASS  crossings    14 of 14 items passed, 165 s
   PASS  equiv        6 of 6 items passed, 241 s
   PASS  parasitics   3 of 3 items passed, 320 s
   PASS  electrical   19 of 19 items passed, 322 s
   PASS  corners      14 of 14 items passed, 330 s
   PASS  slack        54 of 54 items passed, 330 s
   PASS  lvs          7 of 7 items passed, 455 s
   PASS  routing      6 of 6 items passed, 465 s
   PASS  rtl          6 of 6 items passed, 472 s
   PASS  gatesim      24 of 24 items passed, 674 s
   PASS  drc          3 of 3 items passed, 998 s
   PASS  mutants      2 of 2 items passed, 1044 s
   PASS  exceptions   3 of 3 items passed, 1046 s
   PASS  clocks       21 of 21 items passed, 1047 s
   PASS  sdc          30 of 30 items passed, 1048 s
   PASS  constrained  26 of 26 items passed, 1048 s
   OPEN  power        0 of 1 items passed, 1107 s
   OPEN  ir           0 of 1 items passed, 1107 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN tinos_cpe (not signed off): 28 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, faults

The survivors are the same five as in R15 to R19 (slice 14 and 25, top 15,
20 and 109), now each with its proof. CI from a clean clone at 7fc4442
passed in 8 min 51 s, with the five mutant proofs and the release
sign-off running beside it.

DRC windows
-----------

Beside R21, more draws of the sign-off command's DRC windows ran on the
same layouts (``--only drc --seed N``), each passing 3 of 3 items. With the
default draw of R21 and the draws of seeds 11 and 13 from R16, on the same
layouts, ``scripts/drc_windows.py`` counted the distinct windows that they
checked together:

.. list-table::
   :header-rows: 1

   * - level
     - draws
     - windows a draw
     - distinct windows checked
   * - ``tinos_cpe``
     - default, seeds 7, 11, 13, 17, 19, 23, 29, 31, 37, 41
     - 100 of 500
     - 270
   * - ``cpe_slice``
     - default, seeds 7, 11, 13, 17, 19, 23, 29, 31
     - 36 of 80
     - 76

In the order above, the top's draws added 100, 54, 34, 20, 13, 12, 12, 7,
5, 6 and 7 new windows, so the draws come from a part of the die and more
of them add little. A top draw took 644 to 808 s, two at a time with seven
cores each, and a slice draw 110 to 121 s.

Faults
------

The top's configuration lists three bad inputs of ``tests/cases`` as faults
(commit e4824bb). Run alone (``--only faults``), the check passed its three
items in 169 s::

   lane_room_no_reset     the command exited with 2 and printed 'XCHECK FAIL'
   lane_sends_three       the command exited with 2 and printed 'prove failed'
   engine_write_as_read   the command exited with 2 and printed 'cpe_mbist_engine/engine_write_as_read not proved'

R22: sign-off with the faults
-----------------------------

Both levels were judged in full again at e4824bb, after the faults joined
the top's configuration and the four-state case moved to its make target.
The slice passed (SIGNOFF PASS, 28 checks, 5 min 46 s). The top passed 29
checks, the faults among them (3 of 3 items, 134 s), and stayed open on
power and IR alone (19 min 40 s)::

   PASS  faults       3 of 3 items passed, 134 s
   SIGNOFF OPEN tinos_cpe (not signed off): 29 passed; open: power, ir; not applicable: frozen, antenna, rebuilt

Every figure, mutant count and survivor equals R21's. The slice also
passed a run with the release bars (``--release``) at df6e875, in 4 min
59 s, with the same figures.

Beside R22, four more DRC draws of the slice (seeds 37, 41, 43 and 47)
passed, 202 to 318 s each with six cores while CI ran. Thirteen draws of the
slice have now checked 77 of its 80 windows; the four new ones added one.
CI from a clean clone at aee505a passed in 6 min 43 s.

R23: sign-off at 9ba197e
------------------------

After the integration notes, the hand-off constraints and the records,
both levels were judged in full once more at 9ba197e, with the same
verdicts and figures as R22: the slice SIGNOFF PASS (6 min 18 s), the top
29 checks passed, the faults among them, and open on power and IR alone
(21 min 43 s).

Hand-off constraints
--------------------

From commit c5b1163 the hand-off constraints stand without the sign-off
command (integration notes, section Port timing). Timed at SS on the routed
databases, in a session of the layout tool, they gave the same figures as
the project's constraints:

.. list-table::
   :header-rows: 1

   * - level and mode
     - worst setup / hold slack (ps), both constraint sets
   * - ``cpe_slice``, func
     - 145.1 / 21.8
   * - ``tinos_cpe``, func
     - 116.6 / 22.1
   * - ``tinos_cpe``, shift
     - 1,118.2 / 22.1
   * - ``tinos_cpe``, mbist
     - 116.6 / 22.1

These are one-corner figures; sign-off's, over both corners, stand above.
Two hand-off runs from an empty folder gave identical files. CI from a clean
clone at 6eb5c1b passed in 6 min 23 s, and at a46b3f7, after the R23
record, in 6 min 8 s.

Commit 2e3965c moved the reference-pin lookup of the flow into one
procedure that the hand-off also calls. Both levels were built again from
the floorplan: their ``final.odb`` and ``final.def`` are byte for byte
those of R20's clean clone, so R23's verdicts stand for it. CI from a clean
clone at 2e3965c passed in 6 min 16 s.

Not checked
-----------

* The top's power and IR checks stop before they run, as in every round
  since R10 (a 'tool:' row each).
* The mutant proofs show the units' ports unchanged; no proof spans the
  whole block, and BIST mode of mutants 20 and 109 and scan capture of
  mutant 20 are argued, not proved.
* No run gives a floor more than eight writes inside one step's window, so
  the model's longer history is not yet exercised.
