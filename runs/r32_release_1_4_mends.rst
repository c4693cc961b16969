R32: release 1.4, three mends laid out once
===========================================

Release 1.4 is release 1.3 with three faults mended: a starvation
reservation that its holder keeps after it can no longer be granted, one
slice below one event a cycle under bursts of completions, and a test flag
that no mode timed at speed. The pool, the free queues and the constraints
of both levels change, so both levels are built anew from the mended
sources, at 1,000 ps, with release 1.3's settings, spare groups, outline and
pins. The checkout builds release 1.4 alone; releases 1.0 to 1.3 build at
342a2ee.

Reservation
-----------

The pool released the reservation only when it granted the holder, and
answered the holder status 3 whatever ``W_eff`` had become. Its shared part
``s`` was tested against ``W_eff`` only when it took the reservation, so a
parity drop, a ``WATERMARK`` written below ``s``, its own floor lowered or
floor grants of its own communicator could leave a holder that no decision
would grant, and no other shared grant was made.

The first mend released the reservation whenever a decision of the holder
found ``s > W_eff`` with the floor part of that decision. A design review of
it, on a bench of the pool alone, found a legal case that it starves: with
``F[c]`` = 1 and ``W`` = 3, a four-buffer holder lost the reservation each
time a one-buffer floor step of its own communicator held the floor, other
shared steps refilled ``S`` while it was free, and the holder was never
granted in 40,000 cycles (600 takes, 599 releases), where release 1.3's
pool granted it 78 times. The pool now keeps the reservation while the
holder's shared part with its whole floor free, ``n - min(n, F[c])``, fits
with nothing else held, and releases it on a grant or when a parity drop, a
lowered ``W`` or a lowered floor leaves that part over ``W_eff``. While it is
held, no other request of the holder's communicator is granted
(``reserve_comm``), so ``S`` and that communicator's ``Hf`` only fall, and a
holder that keeps the reservation is granted once they have fallen. The same
review found the free round trip to be six cycles, not five (below).

``make unit-reservation`` drives the report's case through the ports (a
parity drop under a holder of four shared handles leaves ``W_eff`` at 3)
and the other ways, each from a core reset. The case of floor grants of the
holder's own communicator was written for the first mend; under the
revised rule such steps are held back while the reservation is held, and
the case judges that, beside the review's case of a holder whose own floor
is in use:

.. list-table::
   :header-rows: 1

   * - case
     - release 1.3's sources
     - release 1.4's sources
   * - parity drop
     - step of communicator 42 not granted in 14 cycles; still waiting
       3,000 cycles later, the holder refused 430 more times
     - granted in 6 cycles; the holder granted 18 cycles after
       ``FLOOR[30]`` = 0 (the same under both mends)
   * - ``WATERMARK`` below the holder
     - not granted
     - granted in 6 cycles
   * - holder's floor lowered
     - not granted
     - granted in 6 cycles
   * - floor steps of the holder's communicator held back (revised rule)
     - the floor steps pass the holder (release 1.4's pool with release
       1.3's grant condition)
     - held back; the holder granted 26 cycles after ``S`` drains, the
       floor steps a cycle later
   * - holder's own floor in use (``F[c]`` = 1, ``W`` = 3, a stream of
       one-buffer steps of ``c`` on another slice)
     - 8 steps of ``c`` granted while the holder waits (the same)
     - none; the holder granted 25 cycles after ``S`` drains
   * - four buffers against one-buffer traffic
     - granted
     - granted
   * - shared part above ``W_eff``
     - no reservation taken
     - no reservation taken

Free credits
------------

A slice sent frees against four credits, and a credit could be spent again
six cycles after its free left (the slice's output register, the pool's
entry register and queue slot, its credit register, the slice's input
register and the count), so one slice sent at most four frees in six
cycles. A burst of
completions with buffers filled the slice's free queue, and the pipeline
held the next completion at the head of the event queue. Each slice now
has eight credits and the pool eight slots a slice; the slice's credit count
takes four bits and the pool's queue pointers the depth's width.

``make unit-slice-rate`` runs one slice alone, 40 seeds of 128 operations
in 16-step programs with every arrival ahead of its ``START`` and every
completion 5 to 30 cycles after its descriptor, and counts the events and
cycles of a 3,000-cycle window exactly:

.. list-table::
   :header-rows: 1

   * - sources
     - windows below one event a cycle
     - worst
   * - release 1.3
     - 7 of 40 (seeds 11, 15, 19, 24, 26, 29, 37)
     - 3,000 events in 3,003 cycles (0.99900)
   * - release 1.4
     - 3 of 40 (seeds 11, 24, 29)
     - 3,000 events in 3,001 cycles (0.99967)
   * - release 1.4 with eight descriptor credits (a trial, not taken)
     - 2 of 40 (seeds 29, 35)
     - 3,000 events in 3,003 cycles (0.99900)

A watch of seed 11's window showed the head of the queue held once, by an
internal event: a step deferred because no admission entry was free. At the
deferral five entries waited for descriptor credits and two for grants. With
eight descriptor credits (the trial), seed 29 deferred with seven entries
waiting for grants, made ready in seven consecutive cycles by a burst of
completions. A step holds its entry from its push to its descriptor, about
eight cycles with the grant loop, so eight entries cannot take a burst of
eight or more steps, and each deferred step takes a cycle of the pipeline's
first stage when it re-enters. The descriptor credits were left at four,
since the trial does not meet the target, made the worst window no better
and would add 2,048 flops to the egress. More admission entries would need
wider allocation and grant tags at the slice pins, which the drop-in holds.
The miss stands in ``signoff/pending`` as ``slice_rate``.

Test flag
---------

Case analysis held every ``bist_sel`` register constant in ``func`` and in
``mbist``, while the flag rises at speed in functional operation when a
BIST start is taken, and it goes through the slices' staging registers to
the collar selects, the slices' sends and frees, the pool's refill and the
port gate. The constant now stands in ``mbist`` only, where the flag is high
through the run. ``make bist-select`` times the flat block at SS and
requires every flag register to start timed paths in ``func``:

.. list-table::
   :header-rows: 1

   * - netlists and constraints
     - verdict
   * - release 1.3's, with its constraints
     - FAIL, 10 of 10 registers untimed
   * - release 1.3's, with release 1.4's constraints
     - PASS; worst path -3.6 ps, ``u_slice1/bist_sel_q`` to the admission
       unit's ``alloc_count``
   * - release 1.4's, with its constraints
     - PASS; worst path +233.1 ps, ``pool_bist_sel`` to a free-list
       macro's write data
   * - release 1.4's, with ``tests/cases/bist_select/func_constant.sdc``
     - FAIL, 10 of 10 untimed

Builds
------

Release 1.3 was first rebuilt at 342a2ee (``make THREADS=8 base``): both
final DEFs and GDS came out with R31's hashes (slice ``final.def``
8ee900a62aed7668, top e6946598a89fcf49), and ``make drop-in`` wrote
``flow/drop_in`` from that build.

The first build placed the slice's pins anew around the changed logic: its
LEF differed from release 1.3's in 1,556 lines, so the slice would no longer
drop in. The slice now places its pins from release 1.3's LEF as the top
does, and both LEFs came out byte for byte as release 1.3's. Both levels
met timing in the flow at the first try (setup +90.5 ps in the slice and
+32.6 ps at the top after the ECO stage). The top was built once more with
the revised reservation rule and met timing again (+46.9 ps); the
comparison of the holder's communicator sits on the decision path, and
repair took the top's SLVT share from 7.1% to 15.3%. The top holds 62,329
cells against 59,691, most of the difference in the pool's deeper free
queues, and its chains grew to 768 flops; the slice's starting utilization
is 55.5%.

The slice's mutation check left a new survivor, 28 (bit 0 of the refusal
count held low in the urgent test). It is proved to change no port of the
admission unit, with pushes assumed to carry at most four refusals
(``make prove-mutants``, six proofs, 68 to 98 s).

Release run
-----------

From a clean clone of commit a9a2115, with an empty build folder and eight
threads::

   make THREADS=8 SIGNOFF_FLAGS=--release signoff

built both levels of release 1.4, wrote its hand-off, ran the whole
sign-off of both configurations with the release bars and then the
project's own checks, and ended with exit 0 after 1,992 s (33 min 12 s)::

   SIGNOFF PASS cpe_slice_1g_spares: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS tinos_cpe_1g_spares: 31 passed; not applicable: antenna, rebuilt, faults

Both passed their frozen checks against release 1.3's reference DEFs
(ports, pins, pin order, outline), and their records against the figures
written beforehand by whole runs with ``--record`` on the same layouts. The
slice passed its fault (a spare input moved onto ``VSS``). Every project
check passed (flat timing at SS and FF, slice placements, BIST map, SLVT
share, macro slack, clock report, the test flag's paths, scan shift,
four-state run, the floorplan checks of both levels on the placed and final
layouts with no miss, the IR sum, the trial route to every spare pin and
``make unit-reservation``), and ``make unit-slice-rate`` failed as its
listed row says. The project row in ``signoff/pending`` did not stop the
release bars.

The routed and final databases, GDS and netlists came out as in the
working build (SHA-256, first 16 digits), and the hand-off folder was the
same file for file; both LEFs are release 1.3's:

.. list-table::
   :header-rows: 1

   * - level
     - ``10_route.def``, ``11_eco.def``
     - ``final.def``
     - ``final.gds``
     - ``final.v``
   * - ``cpe_slice_1g_spares``
     - a615b61a33d5ee88
     - c8fcb6c04f44f337
     - c95efe6f17a19974
     - f71b9e169c7becd8
   * - ``tinos_cpe_1g_spares``
     - 6889df87cdfaca3d
     - 5c31e8984dbb8fb1
     - 8208c63c0822774c
     - 469e34c0e544e3f0

CI from a clean clone of a9a2115, with an empty home folder, passed in
7 min 6 s, with the early run of both levels and the rate test as a listed
miss.

Figures against release 1.3
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (R31)
     - release 1.4
   * - sign-off setup, slice and top
     - +82.4 ps, +59.5 ps
     - +102.1 ps, +49.9 ps
   * - sign-off hold, slice and top
     - +11.6 ps, +6.5 ps
     - +1.8 ps, +8.2 ps
   * - flat block, setup at SS and hold at FF
     - +51.2 ps, +5.3 ps
     - +60.5 ps, +8.5 ps
   * - worst macro path
     - 101.6 ps
     - 107.9 ps
   * - SLVT share, slice, top, block
     - 0.6%, 5.1%, 2.7%
     - 1.1%, 15.3%, 8.0%
   * - IR budget added, ``VDD`` and ``VSS``
     - 1.329%, 1.241%
     - 1.700%, 1.761%
   * - power at TT
     - 188.7 mW
     - 188.3 mW
   * - port skew
     - 20.6 ps
     - 17.5 ps
   * - placed cells, slice and top
     - 16,816, 59,691
     - 16,441, 62,329
   * - scan chain lengths
     - 710 to 722
     - 721 to 768
   * - farthest cell from a spare group, slice and top
     - 17.7 um, 19.52 um
     - 17.77 um, 19.57 um

What failed, and what is not checked
------------------------------------

- One slice alone misses one event a cycle in 3 of 40 windows
  (``slice_rate`` in ``signoff/pending``); the sign-off bench, which prints
  three decimals, still reads 1.000.
- The slice's hold at sign-off is +1.8 ps at FF, on the ``func`` path from
  ``scan_in[4]`` to its chain's first flop, counted with no hold delay
  outside the pin; in the flat block the same input holds +8.5 ps.
- The 850 MHz grade does not carry the mends, and release 1.4 is not signed
  off against the 850 MHz limits.
- DRC is sampled as before (100 of the top's 500 windows, 36 of the
  slice's 80).
- No metal-only change was made.
