Tinos-CPE design review
=======================

The plan was reviewed before any design work, with only the requirements and
the plan as input. Concrete cases were worked through it for ordinary
operation, for limits, errors and mode changes, and for the budgets. Only
faults that could be shown with a failing case were reported. Each one was
checked against the plan and the plan was changed, with no target eased.
Items 11 to 16 were found later by reading the plan and were handled the same
way. Item 17 was found by the deferral run of the testbench on an earlier
version of the RTL. Items 18 to 20 were found in the work on release 1.1,
by the bench, by reading its limits and by the ECO's hold comparison. Items
21 to 25 are the findings of the review of the 1 GHz grade's plan, and items
26 to 29 were found by the grade's builds and checks (run record R30). Items
30 to 33 are the findings of the review of the plan for release 1.3's spare
cells, and items 34 to 37 were found by its builds and checks (run record
R31). Items 38 and 39 are the findings of the review of release 1.4's mends,
on a bench of the pool alone (run record R32). Items 40 to 43 come from the
review of release 1.5's admission unit and from its bench runs (run record
R33). Item 43 was then mended in release 1.6, and item 44 is the finding
of the review of that mend, on a bench of the pool alone (run record R34).
Later work that changes the architecture is reviewed in the same way and
added to this table.

The names are those of the specification (Tinos-CPE specification). Each run
is a run of the self-checking top-level testbench. The results are those of
the RTL of this landing, where all twelve runs of the bench pass both in
Verilator and in the four-state simulator.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 14 10

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covering run
     - result
   * - 1
     - Events for op 5, op 9 and op 5 in consecutive cycles. The third event
       reads ``ctx_lo`` before the write of the first has landed and finds only
       op 9 in flight, so an arrival is lost and the operation hangs.
     - serious
     - Forward from every ``ctx_lo`` write still in flight, two and three
       events apart included, youngest match first.
     - forwarding (X, Y, X and X, Y, Z, X against the model), workload
     - pass
   * - 2
     - Allocation and free each needed a read-modify-write of per-communicator
       state in the two ledger macros, which have one read and one write port
       each. With random communicators both fall in one macro about half the
       time, and frees drop well below one a cycle. The credit-fold path also
       lost updates when a fold and an allocation met on one record.
     - serious
     - Labelled accounting keeps ``S`` exact without a ledger read. ``Hf``
       moves to a flop array with an allocation port and a free port. The
       ledger keeps floors and statistics, written only by allocations and
       configuration. The credit buffer is removed.
     - workload, first pool window (one allocation and one free a cycle
       over 128 communicators) and second pool window (32 even
       communicators, 128 to 190, spread over all four slices, so every
       ledger access falls in one macro), pool_limits (two communicators
       alternating, every count back at zero)
     - pass, 1.000 allocations and 1.000 frees a cycle in each window
       (``make bench``, Verilator, commit 78733d0)
   * - 3
     - An 8-handle prefetch buffer with three handles a grant and a two-cycle
       refill runs dry about one cycle in five.
     - serious
     - 16-handle prefetch buffer, refilled from registered occupancy and the
       reads in flight.
     - workload (pool phase with 3, 4 and 1 to 4 handles a grant)
     - pass, 1.000 allocations a cycle
   * - 4
     - Floors plus ``W`` set to 2,048. A freed handle waits in a partial push
       word, or one handle is dropped for parity, and a grant within its floor
       finds the prefetch buffer short. It is given a stale handle or refused
       for good.
     - serious
     - The decision tests the handles in the prefetch buffer. Configuration
       bounds the floors and ``W`` by ``L - R``. A drop shrinks ``W_eff`` and
       sets ``BOUND_SHRUNK``.
     - parity (all live handles but the reserve held, one injected error,
       handle scoreboard, then held floors at the bound and two more drops
       that put ``L - R`` below them), pool_limits (exhaustion)
     - pass
   * - 5
     - Only the head beat of the ingress could send. With four-event beats for
       one slice the rate fell to 1.9 events a cycle at a queue depth of 8 and
       2.9 at 16.
     - serious
     - Lane buffers per slice in the ingress, ``evt_ready`` from registered
       state, and lanes that leave independently.
     - workload (``events_per_cycle`` at the chosen ``EVQ_DEPTH``),
       slice_alone (four-event beats for one slice)
     - pass, 4.000 events a cycle at ``EVQ_DEPTH`` 24, and 1.000 for one
       slice
   * - 6
     - Eight steps refused at the watermark fill the admission unit. The ninth
       stalls P3, the event queue stops, the completions that would free the
       shared handles wait behind it, and the ingress closes for all slices.
     - serious
     - The pipeline never waits for an admission entry. A step that finds the
       unit full is marked in the deferred vector and re-enters when an entry
       frees.
     - deferral (``W`` filled by two holders, twelve refused steps with the
       freeing completions behind, progress watchdog)
     - pass
   * - 7
     - An op holds handles 100 to 103 at ``rst_n``. The free list is rebuilt
       with all 2,048 handles, the old completion then frees 100 to 103 again,
       and they are granted twice. The ledger still shows the old counts.
     - serious
     - The initialization also clears both ledger macros and the contexts,
       which makes all operations inactive, and the held counts reset with
       the flops. A completion for an inactive operation is counted and
       changes nothing. ``evt_ready`` rises only after all this.
     - core_reset (handles held at reset, stale completions, restart with the
       pool filled to the bound, an access right after initialization)
     - pass
   * - 8
     - A floor lowered below ``Hf[c]`` during traffic moves handles between
       floor and shared without ``S`` changing, so ``S`` stays wrong or
       underflows. Parity drops break the sum the same way.
     - serious
     - Labels make ``S`` the count of shared-labelled handles. A floor below
       ``Hf[c]`` takes effect as those handles are freed. Writes that break
       the handle bound are refused.
     - pool_limits (floor and watermark writes during traffic against the
       model, and ten writes of one floor, from 0 to 9, over its eight held
       handles while a step waits), parity (a drop at the bound)
     - pass
   * - 9
     - ``bist_start`` arrives in the middle of the free-list initialization.
       Words are left unwritten, ``evt_ready`` still rises and events reach
       macros under March C-. The free list then holds zeros that look like
       handle 0.
     - serious
     - A BIST start sets a sticky test flag that holds ``evt_ready`` low and
       stops requests and descriptors until the initialization after the next
       core reset. A start during reset or initialization waits.
     - test_resets (start during initialization with a beat on offer,
       ``rst_n`` in mid-BIST, then an event in the first cycle that
       ``evt_ready`` is high), bist
     - pass
   * - 10
     - ``evt_ready`` stays high for the synchronizer cycles after ``rst_n``
       falls, and the reset then discards what was taken.
     - minor
     - The reset is staged to reach all registers of both levels in the same
       cycle, and the specification states what happens to a transfer taken
       before it arrives.
     - core_reset (reset in mid-traffic, a beat in the first ready cycle)
     - pass
   * - 11
     - Eight refused steps of a communicator that holds all shared buffers
       fill the admission unit. A step of another communicator that its floor
       would serve is deferred and re-enters only when an entry frees, which
       needs a grant to the first communicator. Two nodes in mirror states
       deadlock.
     - serious
     - While any step is deferred, a refused step goes back to the deferred
       vector and its entry is reserved for the next deferred step, in
       round-robin order.
     - deferral (two-node case)
     - pass
   * - 12
     - An arrival from a faster peer for an operation not yet started was
       discarded, and the collective hung.
     - serious
     - Arrivals count on inactive operations and ``START`` keeps the count.
       Only completions for inactive operations are discarded.
     - early_arrival (arrivals before ``START``)
     - pass
   * - 13
     - A completion from before a core reset frees the buffers of a new
       operation with the same index.
     - serious
     - None in the engine, which cannot tell a stale completion from a new
       one. The specification requires that operations start only after the
       DMA and transport blocks have drained.
     - core_reset (stale completions before any restart are discarded)
     - pass
   * - 14
     - A request for several shared buffers is refused for ever while
       one-buffer requests take each buffer as it is freed.
     - serious
     - After four refusals for resources a request is urgent and takes the
       single pool reservation. While it is held, only the holder and requests
       met wholly from their floor are granted.
     - deferral (starvation case)
     - pass
   * - 15
     - The statistics write-back of an allocation lands after a configuration
       write to the same ledger record and restores the old floor.
     - serious
     - Configuration accesses to the ledger take an allocation slot, with the
       same record forwarding.
     - pool_limits (floor writes during traffic), config
     - pass
   * - 16
     - ``W`` is lowered under load while ``S`` is above it, and floors raised
       against the new ``W`` are accepted. The shared handles come back only
       as they are freed, and a request within its floor finds none.
     - serious
     - The bound counts ``max(W, S)`` and ``max(F[c], Hf[c])``.
     - pool_limits (``W`` lowered to 0 under 2,000 shared handles)
     - pass
   * - 17
     - While steps are deferred, urgent steps kept their admission entries.
       Eight urgent steps of one communicator then held every entry of a
       slice, and a deferred floor step of another communicator never got
       in.
     - serious
     - Only the step that holds the pool reservation keeps its entry, and
       the pool answers its refusals with status 3. Every other refused
       step, urgent or not, returns to the deferred vector and keeps its
       refusal count there.
     - deferral (holders kept while steps pile into the deferred vector)
     - pass
   * - 18
     - A write of ``PEAK_SHARED`` decided in a cycle in which a grant raises
       ``S``. Whether the peak restarts from the ``S`` before or after that
       grant, or from 0, shows nowhere at the ports, since they do not show
       the cycle of the decision; a wrong restart value passed every run.
     - minor
     - The interface note fixes the sample (``S`` at the start of the
       write's cycle), and an assertion in the pool checks the restart
       value in every run; the bench checks every read for its exact value.
     - config and workload of the patched bench, with two bad inputs
     - pass
   * - 19
     - ``S`` above a shrunk ``W_eff`` after a parity drop, and a request met
       wholly from its floor. The specification said that only shared
       grants stop, but the grant rule ``S + s <= W_eff`` fails with
       ``s = 0`` too, and the model did not check such grants against
       ``W``.
     - minor
     - The specification's note is corrected, and the model checks every
       grant against the rule, floor-only grants included.
     - pool_limits (a floor request waits while ``S`` is above a lowered
       ``W``)
     - pass
   * - 20
     - The ECO's wires that come or go change the coupling of their
       neighbours, so hold can fall at endpoints whose own nets the ECO did
       not touch (0.36 ps on a clock trunk beside a new wire).
     - minor
     - None needed for margin: the block's worst hold slack is unchanged.
       ``make eco-hold`` lists such endpoints apart and fails on any other
       that loses slack.
     - ``make eco-hold`` on release 1.1's top, at commit 342a2ee
     - pass, up to 0.69 ps at neighbours, none elsewhere
   * - 21
     - The project's IR budget read the top at 1.320% on ``VDD`` in release
       1.0. Scaled to 1 GHz it reaches about 1.55 to 1.6%, over the top's
       1.5% share, although sign-off's own figure stays inside it.
     - major
     - Two bands of narrow M8 straps in each gap of the M8 mesh over the
       pool, under the unchanged M9 straps. The drop peaks in the pool's
       accounting logic between the ledger columns, not over the free-list
       macros, whose own straps reach no M9 pin. The shares stay as they
       are.
     - IR budget of the grade (``make checks-1g`` at commit 342a2ee,
       ``make checks`` for release 1.4)
     - pass, top 1.082% and 0.935% (``VDD``, ``VSS``), 1.474% and 1.396%
       with the slice
   * - 22
     - The 54% starting utilization set the outline at RTL freeze. Applied
       to the grade's slice, which keeps that outline and starts at 54.5%,
       it would refuse any change, and without it nothing bounds a slice
       change.
     - minor
     - A ceiling of 61% from trial placements and global routes of the
       fixed outline (overflow at 61.8%), judged by the floorplan check of
       the grade's slice; slice changes are budgeted in um2 against it
       (416.7 um2 free, 46.7 um2 a 128-bit register stage).
     - floorplan check of the grade's slice, and its bad input of ten
       register stages (0.618, exit 1)
     - pass, 54.5% against 61%
   * - 23
     - ``u_slice2``'s ``scan_out`` used 775.5 of the 823 ps top side in
       release 1.0. At 1,000 ps the top side has 700 ps, which it misses by
       about 75 ps.
     - major
     - The top's repair buffers the scan links as it does the data links
       (at placement, before repair, the worst one missed by 70.4 ps); the
       slice placement check covers all four placements at 1,000 ps.
     - slice placements of release 1.2, flat timing
     - pass, worst 625.2 of 700 ps
   * - 24
     - The grade's limits bound both die areas from both sides, but nothing
       held the top's pins. The first build of the grade placed 320 of the
       361 signal pins elsewhere, since the pin placer follows the netlist.
     - major
     - A frozen table against release 1.1's final layout keeps ports, pins,
       pin order and outline, and the grade's floorplan places every signal
       pin from release 1.1's LEF.
     - sign-off of ``tinos_cpe_1g`` (frozen)
     - pass
   * - 25
     - The grade's top ceiling is twice the top's corrected size, so cells
       could grow with no bound that a check would show.
     - minor
     - The run record gives the grade's cells against release 1.1's, with
       the cause of the growth, as area and power spent.
     - run record R30
     - 59,018 placed cells against 56,544 (4.4%), area 2.6% more, from
       setup repair at 1,000 ps
   * - 26
     - At 1,000 ps the head of the ``tck`` chain needs about 50 ps of hold
       delay at ``scan_in`` in shift, where its flops take ``clk`` through
       the ``tck`` clock mux, while in ``func`` the same wire is bounded
       from ``clk`` to ``tck`` with the port's 40% counted in. One build
       stopped at global route with shift hold at -21.9 ps there.
     - major
     - The grade keeps 30% of the cycle on the block's scan ports in
       ``func`` and ``mbist`` (specification, section The 1 GHz grade). The
       scan ports carry no data outside shift.
     - flat timing of the grade, shift hold and ``func`` setup
     - pass
   * - 27
     - Repair aims at zero slack, and the first build left the ledger reads
       at 61.4 ps against the 60 ps that every macro path keeps.
     - minor
     - The layout stages of the grade's top time the SRAMs at a late derate
       of 1.38 (about 60 ps more), so that repair aims at the margin.
     - macro slack of the grade
     - pass, 134.5 ps
   * - 28
     - Repair buffered long scan links of the grade's top with the kit's
       clock inverters, which the chain tracers of the scan shift and
       floorplan checks did not follow, so a chain read as broken.
     - minor
     - Both tracers follow clock inverters and count them as inverting;
       their bad inputs still fail.
     - scan shift and floorplan checks of the grade
     - pass
   * - 29
     - At 1,000 ps the bench lets mutant 100 survive (the free comparison of
       the floor-held array inverted for communicator 157), which it caught
       at 1,176 ps only by chance: reset is released on ``tck``, so the
       random draws before the run move with the period, and one
       coincidence of frees shows the fault.
     - minor
     - The bench is locked for the grade and stays as it is. A unit
       testbench of the floor-held array drives one communicator a group
       and row at a time, with no random part, and checks every count.
     - ``make unit-held`` and its two bad inputs
     - pass; the bad inputs fail
   * - 30
     - Twelve spare groups in the slice and 45 at the top cannot meet the
       20 um distance rule. On an n by m grid over W by H the farthest cell
       is W/2n + H/2m away: 3 x 4 groups leave 23.2 um in the 73.008 x
       88.02 um slice core, 4 x 4 leave 20.1 um, and a top channel needs 4
       groups (3 leave 20.9 um). The floorplan check would fail on its
       first good run.
     - major
     - The count follows from the rule: 4 x 5 groups in the slice, and at
       the top 3 in the test strip, 4 in each channel and 10 x 4 in the
       pool, 51 in all. The distance is judged after legalization.
     - floorplan check of both levels of release 1.3, and its bad input
       with one group deleted
     - pass, 17.7 um in the slice and 19.5 um at the top; the bad input
       fails
   * - 31
     - The group asked for a two-input mux, which the library lacks in
       every flavour, so the insertion could not find it and the inventory
       could not pass.
     - minor
     - An AO22 with its own select inverter serves as the mux, and every
       kind is named by its library cell.
     - inventory item of the floorplan check
     - pass
   * - 32
     - CI runs the slice through global placement, and its floorplan check
       and equivalence proof read that database, while the spares were to
       be placed after it: CI would never see them.
     - minor
     - The groups are inserted as the last step of the global placement
       stage, fixed. ``make signoff`` checks them again on the routed
       layout.
     - ``make ci-flow-spares`` (equivalence of the placed netlist with its
       460 spares) and CI's floorplan check of release 1.3's slice
     - pass
   * - 33
     - Two flops a group are too few: the netlists are about a fifth
       flops, and a change in one unit reaches two to four.
     - minor
     - Four ``SDFHx1`` a group, 80 in the slice and 204 at the top.
     - inventory item; the spare cell map gives every flop's place
     - pass
   * - 34
     - The scan shift check counted every flop of the netlist, so the 524
       spare flops of release 1.3 (four copies of the slice's 80 and the
       top's 204) stood as flops on no chain, and ``make checks-spares``
       failed.
     - minor
     - The check takes the spares' name pattern, leaves those flops out of
       the count and fails if one of them is on a chain.
     - ``make checks-spares`` at commit 342a2ee and ``make checks`` for
       release 1.4, and ``scan_shift/spare_on_chain.v``
     - pass; the bad input fails
   * - 35
     - The slice's starting utilization was read from the floorplan, which
       has no spares yet, so the ceiling check left out their 67.1 um2.
     - minor
     - The check adds the groups' area from the settings: 55.6% against
       61%.
     - floorplan check of release 1.3's slice
     - pass
   * - 36
     - The router's pin access step judges each placement class of a cell
       once, not each instance in its place: it found access for every pin
       with a spare moved onto the step table SRAM and with a routing
       obstruction over a group, so it cannot show that the router
       reaches the spares.
     - minor
     - A trial route in a scratch copy of each final layout wires every
       spare output to a spare input of its group and routes the changed
       nets (``make spare-access``); none may be left unrouted or with a
       marker.
     - ``make spare-access`` and ``spare_access/blocked_group.tcl``
     - pass on both levels; the bad input leaves 152 markers
   * - 37
     - A group whose grid point meets a tap or a keep-out moves aside. At
       the top ``spare_g13`` stands 0.9 um off its point beside the east
       free-list column, which leaves the farthest cell 19.5 um from a
       group, 0.5 um inside the rule.
     - minor
     - None: the rule holds, and the check judges it on every build after
       legalization. A denser pool grid would add groups for no change in
       the rule.
     - floorplan check of release 1.3's top
     - pass, 19.52 um
   * - 38
     - Releasing the reservation whenever a decision of the holder finds
       ``s > W_eff`` with that decision's floor part starves a legal
       request. With ``F[c]`` = 1 and ``W`` = 3, a four-buffer holder of
       communicator ``c`` loses the reservation each time a one-buffer floor
       step of ``c`` holds the floor, other shared steps refill ``S`` while
       it is free, and the holder is never granted in 40,000 cycles (600
       takes, 599 releases), where release 1.3's pool granted it 78 times.
     - major
     - The holder keeps the reservation while its shared part with its whole
       floor free, ``n - min(n, F[c])``, fits with nothing else held, and
       gives it up on a grant or when a parity drop, a lowered ``W`` or a
       lowered floor leaves that part over ``W_eff``. While it is held no
       other request of ``c`` is granted, so ``S`` and ``Hf[c]`` only fall.
     - ``make unit-reservation``, cases holder's own floor in use and floor
       steps of the holder's communicator held back
     - pass; with the holder's communicator not held back, the floor steps
       of ``c`` pass the holder and both cases fail
   * - 39
     - A free credit is spent again six cycles after its free was sent, not
       five: the pool's queue slot is a register of the loop too. Eight
       credits still cover it, with two to spare.
     - minor
     - The specification and the package's comment say six cycles.
     - ``make unit-slice-rate`` (the frees of one slice), seed 11 watched
       cycle by cycle
     - the one cycle that seed 11 loses goes to a deferred step, none to
       the free queue
   * - 40
     - Once grants wait in their entries for descriptor credits, sending
       the lowest ready entry first starves the high entries. In the
       workload's saturation phase on 32 communicators, 20 runs of the
       earlier communicators were still going 10,000 cycles after their
       traffic stopped.
     - major
     - Entries that wait for a credit are sent in round-robin order of
       entry, as requests are.
     - the bench's ``workload`` run
     - pass
   * - 41
     - With no limit on held entries, all four slices on one descriptor
       stream keep every entry requested or parked, so the pool sees no
       request in the cycle after each register reply takes a descriptor
       slot. The bench reads ``ALLOC_WAIT`` and ``ALLOC_GRANTS`` seven
       cycles apart, and its long window then read 33,995 grants in 33,994
       waiting cycles on each of 12 seeds.
     - major
     - At most seven entries are requested or hold a grant that waits for a
       credit. Six requests cover the grant loop at one a cycle.
     - the bench's ``workload`` run on seeds 1 to 12; ``make
       unit-slice-rate``
     - pass, 33,995 and 33,995 on every seed as in release 1.4; a limit of
       six leaves 119 of 160 seeds below one event a cycle with waits of
       0 to 1
   * - 42
     - The reservation case "holder's own floor in use" assumed that the
       holder takes the reservation before the probe step E and the stream
       of its own communicator. With the take judged on the decision's floor
       part (item 43) the holder could take it only at a refusal that found
       its floor free, and urgent stream steps or E could take it first,
       which the rules allowed. The old case passed 4 of 12 seeds on either
       admission unit.
     - minor
     - The case holds the floor with one buffer of the holder's
       communicator while the holder becomes urgent, frees it, and checks
       that the holder is refused again with no other request at the pool
       before E and the stream start.
     - ``make unit-reservation``
     - pass on 12 of 12 seeds on either admission unit; both faulty pools
       of item 38 still fail it
   * - 43
     - A take of the reservation judged on the floor part of the decision,
       while the keep is judged on the whole floor, lets one-buffer steps of
       a communicator that hold part of its floor keep a multi-buffer step
       of the same communicator from the reservation. With ``W`` = 1 and
       ``F[c]`` = 3, a four-buffer step beside a stream of one-buffer steps
       of ``c`` was not granted in 40,000 cycles.
     - major
     - The take is judged, as the keep is, on the shared part with the whole
       floor free, ``n - min(n, F[c])`` (release 1.6).
     - ``make unit-reservation``, case four buffers beside a stream of
       their own communicator
     - pass, granted in 48 to 97 cycles on seeds 1 to 12 against a bound of
       122; the old take (``take_on_decision_floor.patch``) fails it on
       every seed
   * - 44
     - At the pool's own pins, a request for 5 buffers of a communicator
       whose floor is 5 or more, at ``W`` = 0, is short of shared capacity
       by one (the floor part stops at 4) while its shared part with the
       whole floor free is 0, so an urgent one takes the reservation and
       holds it while ``W`` stays 0. At ``W`` = 1 it is granted 4 handles,
       5 are popped, and one handle and one count of ``S`` are lost.
       Release 1.5's pool grants it the same way.
     - minor
     - None in the RTL: a slice never sends a count above 4, since a
       step's count of 5 to 7 is taken as 4. The interface note now leaves
       the pool's answer to such a count undefined, where it said that the
       request is refused.
     - bench of the pool alone, outside the project's tests
     - open; cannot occur in the block

The review also recomputed these budgets and found them to hold: slice area
at 54%, the 5:1 outline, the slice pins on one 88 um edge of M4, the M6 tracks
over a slice for the nets of the outer slice, the 230 um M6 route against the
823 ps top-side port budget, the context loop from the macro output, the pool
decision cycle, the grant latency, the BIST time and the chain balance. It
found no fault in the limits against a correct constraint set for each mode,
in a grant that arrives while the pipeline reads the same context, or in the
grant latency of the ledger.

The chain balance and the width of the pool region rested on the flop count
of the top, which the first synthesis put at 12,010, about 3.45 times that of
a slice. Five chains a slice and 17 in the top balance the chains at about
700 flops, and the pool region grew from the planned 80 um to 157.68 um in
the first outline (Tinos-CPE specification, sections Scan and Outline).
