Tinos-CPE integration notes
===========================

What a chip integrator takes from this repository, and what the block
expects from the chip around it. The port behaviour is in the interface
note; the reasons for each choice are in the specification. Figures name
the run that measured them (see ``runs/``).

Hand-off views
--------------

``make handoff`` writes the views of release 1.6 under
``build/handoff/release_1_6``, one folder a level (``tinos_cpe/`` and
``cpe_slice/``), from the committed sources. The views of releases 1.0 to
1.3 have the same files and are written by ``make handoff`` at commit
342a2ee, those of release 1.4 at commit 4b36754 and those of release 1.5 at
commit 598e918 (sections Release 1.1 to Release 1.5). A rebuild from a clean
clone gave the same files byte for byte (run R20 for release 1.0, R32 for
release 1.4, R33 for release 1.5, R34 for release 1.6).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - content
   * - ``tinos_cpe/tinos_cpe.gds``
     - the block, with the routed slice merged in as cell ``cpe_slice``,
       placed four times (``u_slice2`` and ``u_slice3`` mirrored)
   * - ``tinos_cpe/tinos_cpe.lef``
     - abstract of the block: 493.344 x 94.5 um, 361 signal pins, ``VDD``
       and ``VSS`` on M9
   * - ``tinos_cpe/tinos_cpe.v``, ``cpe_slice/cpe_slice.v``
     - netlists of the top, which instantiates ``cpe_slice``, and of the
       slice
   * - ``*/LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing view of each level at each corner, each written in a session
       of its own
   * - ``*/LEVEL_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - extracted parasitics of each level at each corner
   * - ``*/constraints/``
     - the SDC of each mode (``func``, ``shift``, ``mbist``) with the Tcl
       files that it sources, all in this folder
   * - ``scan_chains.tsv``
     - the scan chains, one line each: chain, top pins, level, slice copy
       and slice pins, length, polarity, first and last flop

The tables that come with the views are listed under Hand-off tables.

The 18 SRAM macros (``fakeregfile_128x64`` and ``fakeram_256x64``) stand in
the GDS as empty cells at their places, and in the netlists as instances of
the macro names. The chip's stream-out must take their layouts from the
memory provider, and their timing rests on typical-only views derated by
10% (specification, section Timing).

Hand-off tables
---------------

``make handoff`` writes these beside the level folders of release 1.6. Each script reads
the final databases, netlists and constraints as the flow does and copies
no figure by hand. The scripts marked as checks exit 1, and stop ``make``,
on a disagreement (bad inputs in ``tests/cases``). Their logs are in
``build/handoff/logs``, the flat run's in ``build/checks``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - file
     - script
     - content
   * - ``slice_pins.tsv``
     - ``scripts/slice_pins.tcl``, check
     - every pin of ``cpe_slice`` from north to south: direction, interface
       group, layer, edge, rank, place along the edge (um, from the final
       database) and, for each mode, the slice's and the top's share of the
       cycle and the top's least delay (ps). The shares are read back from
       each mode's SDC as the layout tool holds it; a held pin reads
       ``static 0`` or ``static 1``. The groups are those of the
       specification's table Slice pins and port budgets, whose pin counts
       must match the layout.
   * - ``slice_placements.tsv``
     - ``scripts/slice_placements.tcl``, check
     - for ``u_slice0`` to ``u_slice3``, each mode and each pin group: the
       copy's orientation, the edge its pins face in the top's layout,
       whether they face the pool in the slice's own order, and the largest
       delay outside a pin of the group in the flat run at SS and FF against
       the group's budget (823.2 ps in ``func`` and ``mbist``, 7,000 ps in
       ``shift``), with its port and path, the least hold delay against 0
       and the flat slacks.
   * - ``scan_flops.tsv``
     - ``scripts/scan_chain_map.tcl``
     - every flop of the 37 chains in shift order: chain, level, slice copy,
       position (1 at ``scan_in``) and whether it holds the shifted bit
       inverted. ``make checks`` traces each chain through the final
       netlists and fails on a flop out of this order.
   * - ``bist_map.tsv``
     - ``scripts/bist_map.py``, check
     - each bit of ``bist_fail``: level, macro instance, master, words and
       bits (from its Liberty view), engine, algorithm (March C-), the
       macro's accesses, its engine's cycles, and the cycles of the bench
       run ``bist``, which ``make handoff`` runs for its log. Each bit is
       traced through
       the final netlists, register by register, to the macro whose read
       data it checks, and must agree with the interface note's fail map.
   * - ``flat_timing.txt``
     - ``scripts/flat_timing_report.tcl``
     - the flat timing run of ``make checks`` at SS and FF: worst setup and
       hold slack of each mode, the worst crossing of each slice copy each
       way, and each copy's mean clock arrival with its largest and least
       delay outside a port.

A delay outside a slice port is counted as the slice's constraints count
their input and output delays: for an input, the latest arrival at the
cells inside the copy less the late arrival of ``clk`` at the copy's
registers (their mean); for an output, the next edge's early arrival, less
the setup uncertainty, less the required time at the cell that drives the
pin. Both include the few um of wire inside the copy, so they are on the
safe side. On the layouts of release 1.0 (run R28), all four copies face
the pool in the slice's order (``u_slice0`` and ``u_slice1`` R0 facing
east, ``u_slice2`` and ``u_slice3`` MY facing west), and every group keeps
within its budget at SS and FF in every mode. The largest functional delay
is 491.3 ps (``u_slice0``, ``desc_valid``). The scan ports come nearest in
``func`` and ``mbist``, 775.5 ps at ``u_slice2`` ``scan_out[2]``, since
their paths run to the block's scan pins at the west end and carry the
top's own 40% port delay; they carry no data outside ``shift``. The least
hold delay is 9.8 ps, at FF (``u_slice2``, ``free_handle[26]``, in
``shift``).

Release 1.1
-----------

Release 1.1 adds the register ``PEAK_SHARED`` at 0x206 (interface note,
sections Buffer pool and Register map) by an ECO on release 1.0's routed top
(specification, section Release 1.1 by ECO). ``make handoff`` at commit
342a2ee writes it under ``build/handoff/release_1_1``: ``tinos_cpe/`` from the ECO's top, with the
same files as release 1.0's top folder, ``cpe_slice/`` copied from release
1.0, and ``scan_chains.tsv`` and ``scan_flops.tsv`` with the new flops. What
changed against release 1.0, on the layouts of run R29:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - view
     - change from release 1.0
   * - ``tinos_cpe.lef``
     - none: byte for byte the same file, so the outline, the 361 signal
       pins and the supply pins stand as they were
   * - ``tinos_cpe.gds``
     - 86 cells added beside the pool's register logic (12 flops
       ``u_pool.peak_shared[*]``, their logic, the reply's new leg), no
       cell moved or removed, 181 nets routed again on M2 to M7, 124
       fillers replaced where the new cells stand; the grid on M8 and M9
       is unchanged
   * - ``tinos_cpe.v``
     - the same cells and 86 more, 13 gate outputs rewired onto the new
       logic
   * - ``tinos_cpe_*.lib``, ``tinos_cpe_*.spef``
     - written again from the ECO's top, with the same pins and arcs; the
       timing of the ports changes by what the new loads and wires add
   * - ``constraints/``
     - the mode SDCs are the same files; ``mean_arrival.tcl`` names another
       register as each mode's reference for the port delays, the one now
       nearest the mean clock arrival, which the twelve new sinks moved
   * - ``scan_chains.tsv``, ``scan_flops.tsv``
     - chain 28 holds 721 flops (710 before) and chain 29 holds 711, so
       both now invert the shifted data; all other chains are as they were
   * - ``cpe_slice/``
     - none: release 1.0's files

The hand-off tables are written for release 1.1 beside its views by the
same scripts, from the ECO's top and release 1.0's slice: ``slice_pins.tsv``
is release 1.0's, and ``slice_placements.tsv``, ``bist_map.tsv`` and
``flat_timing.txt`` come from the ECO's top, its flat run in
``build/checks_eco`` and the patched copy's bench run ``bist``. All three
checks pass on release 1.1.

Release 1.2, the 1 GHz grade
----------------------------

Release 1.2 is release 1.1's function closed at a core clock of 1,000 ps
(specification, section The 1 GHz grade). It is a full build of both levels
from release 1.1's sources, not an ECO, so every layout file is new, while
the outline and the pins are release 1.1's and the chip can take either
grade without a change to its floorplan. ``make handoff`` at commit 342a2ee
writes it under ``build/handoff/release_1_2``: ``tinos_cpe/`` and ``cpe_slice/`` with the
same files as release 1.1's folders, and the chain map, flop list and
hand-off tables beside them. What differs from release 1.1, on the layouts
of run R30:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - view
     - change from release 1.1
   * - ``tinos_cpe.lef``
     - none: byte for byte the same file, so the outline, the 361 signal
       pins in their order and the 26 M9 straps of each supply stand as
       they were
   * - ``tinos_cpe.gds``
     - a new layout inside the same outline: new placement, clock tree,
       repair and routing, and two more narrow M8 bands of ``VDD`` and
       ``VSS`` in each gap of the M8 mesh over the pool, under the same M9
       straps; the four slices are the grade's own
   * - ``tinos_cpe.v``, ``cpe_slice.v``
     - new netlists of the same modules and ports; the top holds 59,018
       cells against 56,544 (more repair buffers, 14.8% of them SLVT
       against 1.2%), the slice 16,198 against 16,166
   * - ``*_SS.lib``, ``*_TT.lib``, ``*_FF.lib``, ``*.spef``
     - written from the grade's layouts, with the same pins and arcs and
       the delays of the new layouts
   * - ``constraints/``
     - the mode files are the grade's (``tinos_cpe_1g.*.sdc``,
       ``cpe_slice_1g.*.sdc``), which set the period to 1,000 ps and source
       the same constraint files as release 1.1; the block's scan ports
       keep 300 ps (30%) outside the block in ``func`` and ``mbist`` in
       place of 470 ps; reset and ``clk``-to-``tck`` bounds are 1,000 ps;
       ``mean_arrival.tcl`` names the grade's own reference registers
   * - ``scan_chains.tsv``, ``scan_flops.tsv``
     - the same 37 chains on the same pins, 710 to 722 flops each, stitched
       anew by place, so the flops of each top chain, its length and
       whether it inverts differ
   * - ``cpe_slice/``
     - a new slice layout of the same outline, whose pins the pin placer
       set again along the same east edge in the same groups; the chip
       sees none of it

The hand-off tables come from the grade's levels by the same scripts, and
the three checks among them pass on release 1.2: ``slice_placements.tsv``
holds every slice port within its 700 ps top side in ``func`` and ``mbist``
(worst 625.2 ps, ``u_slice3``'s ``scan_out[0]``), and ``bist_map.tsv``
takes the patched copy's bench run ``bist`` at 1,000 ps.

For the chip, release 1.2 differs from release 1.1 in these needs alone:

- ``clk`` has a period of 1,000 ps in ``func`` and ``mbist``; ``shift``
  stays at 10 ns and ``tck`` at 20 ns.
- The stream budgets are the neighbours' own, 470 ps in and 530 ps out,
  so the block's side shrinks to 530 ps for inputs and 470 ps for outputs.
- The block's scan ports keep 300 ps outside the block in ``func`` and
  ``mbist``, where they carry no data.
- The block takes up to 1.474% of ``VDD`` and 1.396% of ``VSS`` of the 3%
  a rail by the IR budget (slice and top added), which leaves the chip's
  grid and bumps 1.526% and 1.604%. Its power at TT with the workload's
  activity is 188.8 mW (sign-off, R30).

Release 1.3, the production base
--------------------------------

Release 1.3 is release 1.2 with spare cells in both levels (specification,
section Spare cells (release 1.3)). It is a full build of both levels from
the grade's sources, constraints and settings, so every layout file is new,
while the outline, the pins and the slice interface are release 1.2's.
``make handoff`` at commit 342a2ee writes it under
``build/handoff/release_1_3``, with the
same files as release 1.2's folders and a spare cell map of each level. What
differs from release 1.2, on the layouts of run R31:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - view
     - change from release 1.2
   * - ``tinos_cpe.lef``, ``cpe_slice.lef``
     - none: byte for byte the same files, so the outlines, the pins in
       their order and the supply straps stand as they were
   * - ``tinos_cpe.gds``, ``cpe_slice.gds``
     - new layouts inside the same outlines, with 51 spare groups at the
       top and 20 in each slice, and a new placement, clock tree, repair and
       routing around them; the grid is release 1.2's
   * - ``tinos_cpe.v``, ``cpe_slice.v``
     - new netlists of the same modules and ports; the top holds 59,691
       cells, 1,173 of them spares, against 59,018, and the slice 16,816,
       460 of them spares, against 16,198; the spares' outputs are
       unconnected and their inputs on tie cells
   * - ``*_SS.lib``, ``*_TT.lib``, ``*_FF.lib``, ``*.spef``
     - written from the new layouts, with the same pins and arcs and the
       delays of the new layouts
   * - ``constraints/``
     - the grade's mode files as in release 1.2; ``mean_arrival.tcl``
       names the new layouts' reference registers
   * - ``scan_chains.tsv``, ``scan_flops.tsv``
     - the same 37 chains on the same pins, stitched anew by place; no
       spare flop is on a chain
   * - ``spare_cells_tinos_cpe.tsv``, ``spare_cells_cpe_slice.tsv``
     - new: one line a spare with its group, instance, cell, south-west
       corner (um), orientation and the tie cell on its inputs; the slice's
       map holds for each of the four copies, in the slice's own
       coordinates

``slice_pins.tsv`` is the same file as release 1.2's, and the sign-off
configurations of both levels hold ports, pins, pin order and outline
frozen against release 1.2's final layouts. For the chip, release 1.3
needs what release 1.2 needs. Its power at TT and its drop are in the
README's table.

A metal-only change starts from the spare cell map and the routed
databases of release 1.3. For each new gate or flop it takes a spare of
the kind from the nearest group, lifts the inputs that it needs from the
group's tie-low net (or takes the tie-high's output for a 1), and wires
inputs and output in metal. In a slice it may change M1 to M5, and at the
top M1 to M7; M8 and M9, the supply straps and the pins stay. A spare flop
takes its clock from the nearest leaf buffer of the tree, about 2 ps of hold
at FF on that leaf, and either joins a chain, which changes the chain map,
or stays out of the chains with the change's scan cost written down. The
change's sign-off configuration keeps, against release 1.3's final layout
of the level, ``base_layers`` (the same cells in the same places, fill
included), ``ports``, ``pins``, ``pin_order`` and ``outline``, with the
changed layers named under ``layers``. A change in a slice is made once and
placed four times, and needs the slice's timing views written again.

Release 1.4
-----------

Release 1.4 is release 1.3 with three mends, built anew at both levels from
the mended sources and constraints with release 1.3's settings, outline and
pins. Releases 1.4 to 1.6 carry the mends, and releases 1.0 to 1.3 keep
the faults below. A chip on one of those should move to a release of the 1
GHz grade from 1.4 on, or keep to the rules that avoid them.

- The starvation reservation is released when its holder's shared part,
  with its whole floor free, no longer fits with nothing else held, and no
  other request of the holder's communicator is granted while it is held
  (interface note, section Buffer pool). In releases 1.0 to 1.3 a holder
  whose shared part grows past ``W_eff`` after it took the reservation (a
  parity drop, a lowered ``WATERMARK`` or floor, or floor grants of its own
  communicator) keeps it, and every shared grant of the block stops until
  configuration lifts ``W_eff`` back over the holder's shared part or a
  core reset.
- Each slice sends frees against eight credits, and the pool queues eight
  frees a slice (specification, section Frees), so that one slice can send a
  free every cycle. Releases 1.0 to 1.3 have four, and a burst of completions
  with buffers holds a slice's event queue back.
- The test flag is a constant only in ``mbist`` (specification, section
  Modes). The ``func`` constraints of the hand-off time the paths from its
  registers, which the constraints of releases 1.0 to 1.3 held constant in
  ``func`` too; on release 1.3's slice one of those paths, never timed, had
  -3.6 ps in ``func`` at SS.

In release 1.4 one slice alone still falls short of one event a cycle in a
few windows under bursts of completions, which release 1.5 mends. What
differs from release 1.3, on the layouts of run R32:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - view
     - change from release 1.3
   * - ``tinos_cpe.lef``, ``cpe_slice.lef``
     - none: byte for byte the same files, since each level places its
       signal pins from release 1.3's LEF (``flow/drop_in``)
   * - ``tinos_cpe.gds``, ``cpe_slice.gds``
     - new layouts inside the same outlines, with the same 51 and 20 spare
       groups, on release 1.3's grid
   * - ``tinos_cpe.v``, ``cpe_slice.v``
     - new netlists of the same modules and ports; the top holds 62,329
       cells against 59,691 (the pool's free queues are twice as deep), the
       slice 16,441 against 16,816, spares included in both
   * - ``*_SS.lib``, ``*_TT.lib``, ``*_FF.lib``, ``*.spef``
     - written from the new layouts, with the same pins
   * - ``constraints/``
     - the ``func`` mode files time the test flag, and ``mbist`` holds it
       at 1 as before; ``mean_arrival.tcl`` names the new layouts'
       reference registers
   * - ``scan_chains.tsv``, ``scan_flops.tsv``
     - the same 37 chains on the same pins, 721 to 768 flops long; no spare
       flop is on a chain
   * - ``spare_cells_tinos_cpe.tsv``, ``spare_cells_cpe_slice.tsv``
     - new maps of the new layouts, in the same format

The sign-off configurations of both levels hold ports, pins, pin order and
outline frozen against release 1.3's final layouts, through the reference
DEFs in ``flow/drop_in``. For the chip, release 1.4 needs what release 1.3
needs, but for the IR share: the block takes 1.700% of ``VDD`` and 1.761%
of ``VSS`` by the IR budget (slice and top added), which leaves the chip's
grid and bumps 1.300% and 1.239%. Its power at TT with the workload's
activity is 188.3 mW (sign-off, R32).

Release 1.5
-----------

Release 1.5 is release 1.4 with a mended admission unit in the slice, built
anew at both levels from the mended sources with release 1.4's settings,
outline and pins. The slice's pins, its entry count and the pool are
unchanged, and so is every port rule that the interface note gave for
release 1.4.

- A descriptor takes its credit when it is sent, not when its request
  leaves, and a grant that finds no credit waits in its entry (specification,
  section Admission unit). In releases 1.0 to 1.4 a request holds its credit
  through the grant loop, so four credits carry about 0.4 steps a cycle,
  and one slice alone under bursts of completions falls short of one event
  a cycle: release 1.4's unit leaves 8 of 160 windows below in the
  project's rate test, and every window with programs that wait for 0 or 1
  arrivals.
- A returning credit can be spent in its own cycle, an entry freed in a
  cycle takes the step decided in it, entries that wait for a credit are
  sent round robin, and at most seven entries are requested or hold a
  waiting grant.

Every step's descriptor still follows its grant by one cycle when a credit
is at hand, which it always is for one slice alone at full rate, so the
grant latency is 6 cycles as before. When the four slices share a full
descriptor stream, a grant can wait in its entry for its credit, and it then
holds its pool buffers for those cycles. What differs from release 1.4, on
the layouts of run R33:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - view
     - change from release 1.4
   * - ``tinos_cpe.lef``, ``cpe_slice.lef``
     - none: byte for byte the same files, release 1.3's
   * - ``tinos_cpe.gds``, ``cpe_slice.gds``
     - new layouts inside the same outlines, with the same spare groups
   * - ``tinos_cpe.v``, ``cpe_slice.v``
     - new netlists of the same modules and ports; the slice holds
       17,883 cells against 16,441 (the admission entries keep a
       grant's handles), the top 62,928 against 62,329, spares included
   * - ``*_SS.lib``, ``*_TT.lib``, ``*_FF.lib``, ``*.spef``
     - written from the new layouts, with the same pins
   * - ``constraints/``
     - unchanged
   * - ``scan_chains.tsv``, ``scan_flops.tsv``
     - the same 37 chains on the same pins, 767 to 800 flops long
   * - ``spare_cells_tinos_cpe.tsv``, ``spare_cells_cpe_slice.tsv``
     - new maps of the new layouts, in the same format

For the chip, release 1.5 needs what release 1.4 needs, but for the IR
share: the block takes 1.567% of ``VDD`` and 1.692% of ``VSS`` by the IR
budget, which leaves the chip's grid and bumps 1.433% and 1.308%. Its
power at TT with the workload's activity is 188.9 mW (sign-off, R33). A
metal-only change starts from release 1.5's spare cell maps and routed
databases, as section Release 1.3 describes for that release.

Release 1.6
-----------

Release 1.6 is release 1.5 with the pool's starvation reservation mended,
its top laid out anew from the mended sources with release 1.5's settings,
outline and pins. The slice is release 1.5's, byte for byte.

- An urgent request refused for shared capacity takes the reservation when
  its shared part with its whole floor free, ``n - min(n, F[c])``, fits
  with nothing else held, the same test that keeps it (interface note,
  section Buffer pool). In releases 1.0 to 1.5 the take is judged on the
  floor part of the decision, so one-buffer steps of a communicator that
  hold part of its floor can keep a multi-buffer step of the same
  communicator from the reservation, and refused, for ever. A chip on an
  earlier release avoids it by keeping ``W_eff`` at least the largest
  count of any step, so that every urgent request short of shared capacity
  can take the reservation.
- A request met wholly from its floor now takes the reservation when its
  own communicator's steps hold that floor and the shared part of others
  is short. Until that floor comes back, no shared step of any other
  communicator is granted.

What differs from release 1.5, on the layouts of run R34:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - view
     - change from release 1.5
   * - ``tinos_cpe.lef``, ``cpe_slice.lef``
     - none: byte for byte the same files, release 1.3's
   * - ``tinos_cpe.gds``, ``tinos_cpe.v``
     - a new layout and netlist of the top inside the same outline, with
       the same spare groups and ports; 64,926 cells against 62,928,
       spares included, 2.0% of them SLVT against 6.0%
   * - ``cpe_slice.gds``, ``cpe_slice.v``, the slice's views
     - none: byte for byte the same files
   * - the top's ``*_SS.lib``, ``*_TT.lib``, ``*_FF.lib``, ``*.spef``
     - written from the new layout, with the same pins
   * - ``constraints/``
     - ``mean_arrival.tcl`` names the new layout's reference register
   * - ``scan_chains.tsv``, ``scan_flops.tsv``
     - the same 37 chains on the same pins, 767 to 800 flops long; the
       top's 17 chains are stitched anew, so their first and last flops and
       their order differ
   * - ``spare_cells_tinos_cpe.tsv``, ``spare_cells_cpe_slice.tsv``
     - none: the spares stand where release 1.5 has them

For the chip, release 1.6 needs what release 1.5 needs, but for the IR
share: the block takes 1.532% of ``VDD`` and 1.909% of ``VSS`` by the IR
budget, which leaves the chip's grid and bumps 1.468% and 1.091%. Its power
at TT with the workload's activity is 188.8 mW (sign-off, R34). A metal-only
change starts from release 1.6's spare cell maps and routed databases.

What the chip must give the block
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - need
     - what the chip gives
     - details
   * - ``clk``
     - 1,176 ps (850 MHz) in ``func`` and ``mbist``, 10 ns in ``shift``, at
       the ``clk`` pin in the middle of the north edge (M7). The stream port
       registers see it 372, 272 and 215 ps later at SS, TT and FF on
       average, and the stream budgets count from the mean arrival at the
       block's registers, so the chip balances the transport and DMA
       registers against it (the Liberty views hold the arcs from the
       ``clk`` pin). Skew and jitter beyond 35 ps setup and 8 ps hold
       uncertainty come out of the chip's side.
     - Clocks, Port timing
   * - stream ports
     - inputs at the pin by 470 ps after the mean arrival; outputs leave the
       block by 646 ps, leaving the chip 530 ps; no hold delay asked of the
       chip on either
     - Port timing
   * - ``rst_n``, ``tck_rst_n``
     - active low, asynchronous; each is sampled as data by a three-flop
       synchronizer, so it must stay low for at least two cycles of its
       clock (``clk``, ``tck``) for one edge to see it cleanly. ``rst_n``
       acts at the sixth ``clk`` edge after it falls, and after it rises the
       ports open at edge 143. The order of the two at power-up is in the
       interface note, section Resets and test.
     - Resets
   * - supply on M9
     - ``VDD`` and ``VSS``, 0.7 V, each 23 vertical straps 1.6 um wide at a
       pitch of 21.6 um over the full height and 3 more over the core's
       height; every strap fed, as the drop figures take each pin shape as
       a source. 159.4 mW at TT with the workload's activity (sign-off,
       R28).
     - Supply
   * - IR share
     - in release 1.0 the block takes up to 1.88% of ``VDD`` and 1.61% of
       ``VSS`` (static, TT) from its M9 straps to its cells, of the 3% a
       rail it is allowed, so that counted to the cells it leaves the chip's grid
       and bumps 1.12% on ``VDD`` and 1.39% on ``VSS``. Each later
       release's section gives its own share. The specification sets no
       chip share of its own; this split is the project's.
     - Supply
   * - test controller
     - ``tck`` at 50 MHz, asynchronous to ``clk``. ``bist_start`` (a level,
       rising edge starts a run) and ``bist_done``, ``bist_pass``,
       ``bist_fail`` are timed on ``tck`` with 9 ns of its 20 ns outside the
       block each way; the result holds while ``bist_done`` is high. In
       ``shift`` (``clk`` at 100 MHz), ``scan_in``, ``scan_out`` and
       ``scan_en`` have 4 ns of the 10 ns outside the block, and
       ``scan_mode`` stays high for the whole test.
     - Port timing, Test
   * - routing
     - no chip wire over the block, which uses M1 to M9
     - Outline and pins

Outline and pins
----------------

The block is 493.344 um wide and 94.5 um high and sits between the
transport block to the north and the DMA block to the south (specification,
sections Floorplan and Layers and pins):

- ``evt_*`` and ``rst_n`` on the north edge and ``desc_*`` on the south
  edge, over the pool in the middle of the block, on M7.
- ``clk`` at the middle of the north edge.
- ``tck``, ``tck_rst_n``, ``scan_*`` and ``bist_*`` at the west end, on M6.

The block routes signals on M1 to M7 and its supply mesh on M8 and M9, so
no chip wire may cross it.

Supply
------

``VDD`` and ``VSS`` are each 23 vertical M9 straps, 1.6 um wide at a pitch
of 21.6 um over the full height of the block, and 3 more of the same width
over the core's height (90.2 um): 26 pin straps a net in the LEF. The
supply is 0.7 V.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - power of the block at TT, workload activity
     - 159.4 mW: 11.0 mW in the top's standard cells, 102.1 mW in the four
       slices at 25.5 mW each, 46.3 mW in the six register files
     - top sign-off (R28)
   * - power of the block, vectorless at TT
     - 163.9 mW, of which 22.2 mW a slice
     - IR budget run (R28)
   * - static drop, each level
     - slice 0.436% on ``VDD``, 0.350% on ``VSS``; top 1.008% and 1.007%,
       against 1.5% a level
     - sign-off of each level (R28)
   * - static drop, slice and top added
     - 1.880% on ``VDD``, 1.606% on ``VSS``, against 3%
     - IR budget run (R28)

The sign-off's drop takes every pin shape of a net as a source; the IR
budget run takes every M9 strap as a source along its length, with the
extraction rules' resistance on M8 and M9, and adds the two levels' own
analyses, which the sign-off does not. Both assume that the chip's grid
feeds each strap of the block; the drop of the chip's own grid and bumps
comes on top of them. The top's drop is worst at the pool's free-list
macros; at each slice, bands of M8 straps feed the slice's M5 pins at
their ends and middle (run R27).

Clocks
------

- ``clk``: 1,176 ps (850 MHz) in ``func`` and ``mbist``, 10 ns in
  ``shift``. The block was closed with 35 ps of setup and 8 ps of hold
  uncertainty and 5% OCV. Its insertion delay from the ``clk`` pin to the
  296 stream port registers is 372 ps at SS, 272 ps at TT and 215 ps at FF
  on average, with 13.5 to 13.9 ps of skew among them; over all registers
  the skew is 32.1 ps (top sign-off, R28).
- ``tck``: 20 ns (50 MHz), asynchronous to ``clk``. It meets ``clk`` only
  through synchronizers (specification, section Clocks and resets).

Port timing
-----------

Port delays count from the mean arrival of ``clk`` at the block's
registers, not from the ``clk`` pin (the insertion delays above). In
``func`` and ``mbist`` the SDC gives the stream ports these budgets:

- Inputs (``evt_valid``, ``evt_data``, ``desc_ready``): the chip's side
  takes up to 470 ps of the period, so an input must be at the pin by
  470 ps after the mean clock arrival; the block's side has the other
  706 ps.
- Outputs (``evt_ready``, ``desc_valid``, ``desc_data``): the block's side
  takes up to 646 ps, and the chip's side gets 530 ps before the next edge.
- Hold: the chip's side may add no delay (``-min 0``) on either.

In ``shift`` every timed port has 4 ns of the 10 ns period on the chip's
side. The ``bist_*`` ports are timed on ``tck``, 9 ns each way, since the
test controller is far away. The SDC of each mode holds these as
``set_input_delay`` and ``set_output_delay`` on the block's ports, with a
``BUFx2_ASAP7_75t_L`` driving each input and 5 fF on each output.

The project's SDC takes that reference from a helper of the sign-off
command (``at_mean_arrival``), which gives ``-clock clk`` with the register
clock pin whose arrival is nearest the mean as ``-reference_pin``. The
hand-off constraints stand without the command: ``make handoff`` finds, on
the routed level at SS, the pin that the helper picks in each mode, writes
it into ``constraints/mean_arrival.tcl``, and points the hand-off copy of
the level's constraint file at that file. Timed at SS on the routed
database, both levels in ``func`` and the top in ``shift`` and ``mbist``
gave the same worst setup and hold slack with the hand-off constraints as
with the project's.

Resets
------

``rst_n`` and ``tck_rst_n`` are active low and asynchronous to their
clocks; each is sampled by its clock through a synchronizer, so a low level
acts only once a rising edge of the clock has seen it, and the core takes
its reset values six ``clk`` edges after that. After ``rst_n`` rises, the
initialization takes until edge 143, when ``evt_ready`` first rises
(interface note, section Resets and test). ``tck_rst_n`` resets the test
interface alone; a BIST run in progress goes on.

Software must not start an operation after a core reset until the DMA
block has finished or dropped every descriptor issued before it and the
transport block has delivered or dropped every event for it (interface
note, section Resets and test).

Test
----

- Scan: 37 chains, 5 in each slice and 17 in the top, of 710 to 722 flops
  (scan shift script, R28). Slice ``s`` chain ``k`` uses ``scan_in[5s + k]``
  and ``scan_out[5s + k]``; top chain ``m`` uses ``scan_in[20 + m]`` and
  ``scan_out[20 + m]``. Scan flops are mux-D flops with ``scan_en`` as shift
  enable, and ``scan_mode`` high for the whole test; in ``scan_mode`` each
  macro reads back its bypass register (specification, section Scan). A
  load takes 722 shift cycles, 7.2 us at 100 MHz. ``scan_chains.tsv`` lists
  the chains and ``scan_flops.tsv`` every flop in shift order, for pattern
  generation; no test patterns come with the block.
- Memory BIST: a rising edge of ``bist_start`` runs March C- on all 18
  macros at once in 2,628 ``clk`` cycles (bench run ``bist``);
  ``bist_done``, ``bist_pass`` and ``bist_fail`` give the result on ``tck``,
  one fail bit a macro as ``bist_map.tsv`` lists them.
  The run overwrites every macro, and the event and descriptor ports stay
  shut until the next core reset (interface note, section Resets and test).
- Modes: ``func``, ``shift`` and ``mbist`` set ``scan_mode`` and
  ``scan_en`` by case analysis, and ``mbist`` the test flag, which ``func``
  times (specification, section Modes).

Open items
----------

Release 1.0 is signed off at both levels (run R28). Releases 1.1 to 1.3
are signed off as the README states, with their runs. Release 1.4 gives
SIGNOFF PASS at both levels (run R32) and passes every check of the
project's own but one, one slice's rate under bursts of completions.
Release 1.5 gives SIGNOFF PASS at both levels and passes every check of the
project's own (run R33), and so does release 1.6 (run R34). The README lists what the checks leave out.
