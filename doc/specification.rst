Tinos-CPE specification
=======================

Tinos-CPE is the collective progress and buffer-pool engine of a 400 Gb/s HPC
NIC. It takes completion and arrival events from the transport block, moves
each collective operation through its step schedule, reserves the staging
buffers that a step needs from a shared pool, and sends send and receive
descriptors to the DMA block. We build it in ASAP7 at 850 MHz (1.176 ns) as
four hardened progress slices around a top level that holds the pool, the two
streams and test control. A second speed grade of the same design closes at
1 GHz (section The 1 GHz grade).

The ports, formats, register map and the behaviour seen at the ports are
defined in the interface note (Tinos-CPE interface). Where this document and
the interface note differ, the interface note holds. The hazards found in the
plan and the test run that covers each are listed in the design review table
(Tinos-CPE design review).

Levels and units
----------------

.. list-table::
   :header-rows: 1
   :widths: 8 12 20 13 17 30

   * - level
     - module
     - instances
     - cells, estimate
     - cells, first synthesis
     - macros
   * - top
     - ``tinos_cpe``
     - 1
     - 15,000 (top logic only)
     - 41,361 (top logic only)
     - 4 free list and 2 ledger, ``cpe_rf_128x64``
   * - slice
     - ``cpe_slice``
     - ``u_slice0`` to ``u_slice3``, west to east
     - 24,000 each
     - 11,895 each
     - 2 context, ``cpe_rf_128x64``, and 1 step table, ``cpe_ram_256x64``

The estimates gave about 111,000 cells and 18 macros, and the first
synthesis gives about 89,000 cells (section Size). The slice is one hardened
partition, placed four times with one abstract and one constraint set.
Larger units are split into submodules. The pool has ``cpe_pool_arbiter``,
``cpe_pool_held``, ``cpe_pool_excess``, ``cpe_pool_freelist``,
``cpe_pool_free_queue`` and ``cpe_pool_ledger``, the free path of a slice is
``slice_free``, and the ``tck`` side of the sequencer is ``cpe_tck_if``.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - unit
     - level
     - function
   * - ``cpe_ingress``
     - top
     - event beats, steering table, lane buffers, top configuration
   * - ``cpe_pool``
     - top
     - free list, allocation decision, held counts, ledger, frees
   * - ``cpe_egress``
     - top
     - merges step descriptors and replies onto the descriptor stream
   * - ``cpe_mbist_ctrl``
     - top
     - BIST sequencer, ``tck`` interface, fail map
   * - ``slice_evq``
     - slice
     - event queue
   * - ``slice_ctx_pipe``
     - slice
     - context update pipeline and step-table reads
   * - ``slice_admit``
     - slice
     - admission unit, deferred vector, descriptors, frees
   * - ``cpe_mbist_engine``
     - slice and pool
     - March C- over the macros of its level, in parallel

SRAMs, clock gates and synchronizers are used only through these wrappers:

- ``cpe_rf_128x64`` and ``cpe_ram_256x64``, which contain the BIST collar (a
  mux in front of the macro pins, selected by ``bist_sel``) and the scan bypass
  register
- ``cpe_clock_gate``, an ICG with its test enable on ``scan_en``
- ``cpe_sync``, a two-stage synchronizer
- ``cpe_reset_sync``, the core reset synchronizer
- ``cpe_clock_mux``, which gives the ``tck`` registers ``clk`` in ``scan_mode``

Data flow
---------

Events enter four to a beat on the 128-bit event stream. ``cpe_ingress`` looks
up the communicator of each data event in the steering table (``STEER``, 256
entries of 2 bits) and writes the event into the lane buffer of its slice.
Configuration events for the top are executed one at a time in order of
arrival, by the ingress (``STEER`` and ``BAD_EVENTS``) or by the pool (every
other top register). Those for a slice go into its lane like data events, so
they are ordered with the events of that slice, and reserved event types go
to the top configuration queue (eight entries), where they are counted in
order with the configuration accesses. ``evt_ready`` comes from a register
and is high when every lane buffer and the top queue have room for a beat.
Each lane feeds its slice against credits, up to four events a cycle. A slice
that falls behind holds back only the lane that feeds it.

A lane buffer holds 12 events. A taken beat reserves four entries in every
lane, because its slices are known only after the steering table has been
read, and the unused part comes back from a register a cycle after the beat
is written. This keeps the table read out of the ``evt_ready`` path. A lane
therefore needs room for the beat being written, the beat just taken and the
next beat, which is why it has 12 entries and not 8.

In the slice, ``slice_evq`` holds ``EVQ_DEPTH`` entries of flops, takes up to
four writes and one read a cycle, and returns one credit on ``evt_credit`` for
each entry read. ``slice_ctx_pipe`` processes one event a cycle. When a step
becomes ready it is passed to ``slice_admit``, which asks the pool for the
buffers of the step, builds the step descriptor once they are granted, and
frees them when its completion comes back. ``cpe_egress`` keeps a queue of
four words for each slice, filled against the slice's descriptor credits, and
a two-entry queue for the replies of the top. It merges them round robin onto
the descriptor stream, one word a cycle, through a two-entry output buffer so
that ``desc_ready`` reaches only registers. The egress fills the slice index
into bits [123:122] of every word from a slice.

.. list-table:: Sustained rates
   :header-rows: 1
   :widths: 30 70

   * - point
     - rate
   * - event stream
     - three events a cycle, spread over the four slices
   * - each slice
     - one event retired a cycle
   * - pool
     - one allocation decision and one free a cycle
   * - descriptor stream
     - one word a cycle

A step that needs no buffer still issues a descriptor. The egress merge must
not lose a cycle either.

Operations and contexts
-----------------------

Each slice holds 128 operations. The context of an operation is 128 bits,
split over two macros at the address of the operation. The write port of each
macro has one owner: the update pipeline writes ``ctx_lo`` and the admission
unit writes ``ctx_hi``. The pipeline reads both. Bits above those listed are
written as zero.

.. list-table:: ``ctx_lo``, written by the update pipeline
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - content
   * - [0]
     - ``active``
     - the operation is active
   * - [1]
     - ``handed``
     - the current step has been handed to the admission unit
   * - [5:2]
     - ``seq``
     - sequence number of the step handed over last
   * - [13:6]
     - ``comm``
     - communicator
   * - [21:14]
     - ``step``
     - current step-table index
   * - [29:22]
     - ``arrivals``
     - arrivals received and not consumed, saturating at 255
   * - [33:30]
     - ``wait``
     - copy of the current step entry
   * - [36:34]
     - ``count``
     - copy of the current step entry, 5 to 7 already taken as 4
   * - [37]
     - ``last``
     - copy of the current step entry
   * - [39:38]
     - ``kind``
     - copy of the current step entry
   * - [55:40]
     - ``peer``
     - copy of the current step entry

.. list-table:: ``ctx_hi``, written by the admission unit
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - content
   * - [43:0]
     - ``handles``
     - granted handles, handle ``k`` in bits [11k+10:11k], zero at and above
       ``count``
   * - [47:44]
     - ``labels``
     - label of each handle, 1 for floor
   * - [51:48]
     - ``seq``
     - sequence number of the step issued last

A step is in one of three states. It is idle until an event finds it ready.
It is then handed to the admission unit with its ``wait`` arrivals consumed,
``handed`` set and ``seq`` in ``ctx_lo`` raised by one, and waits in an
admission entry or in the deferred vector. It is issued when the admission
unit writes the same sequence number into ``ctx_hi``, together with the
handles. A handed step whose two sequence numbers differ is waiting, and one
whose numbers are equal is issued. A step with a count of 0 is issued the
same way, with no handles.

A ``COMPLETION`` is valid when the operation is active, ``handed`` is set and
the two sequence numbers are equal. Any other completion is stale. The
pipeline never writes ``ctx_hi``, and a waiting step is not tested for
readiness again, so its arrivals are consumed only once. The event rules
themselves (``START``, ``ARRIVAL``, ``COMPLETION``, the readiness test and
the ordering of events and descriptors) are those of the interface note,
section Steps and operations.

Context update pipeline
-----------------------

The pipeline has four stages and takes one event a cycle. It never waits for
an admission entry.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - P0
     - choice of the event (an internal event from the admission unit, which
       always takes the slot, or else the queue head), decode, read address
       to ``ctx_lo`` and ``ctx_hi``, and comparison of its operation with the
       events in P1, P2 and P3
   * - P1
     - read data through the collar and bypass muxes, forwarding of
       ``ctx_lo`` and ``ctx_hi``, step-table address, write of a ``STAGE``
       register
   * - P2
     - step entry from the table, merge of the event one ahead, update,
       readiness test, push to the admission unit or mark in the deferred
       vector, free of a completed step, event counters, configuration reply
   * - P3
     - ``ctx_lo`` write from the write register, push register to the
       admission unit

The step-table address in P1 is the step of a ``START``, the entry after the
current step for a completion, the register offset for a configuration
access, and the current step otherwise. A completion reads the following
entry before it is known to be valid, and P2 discards the entry when the
completion is stale.

Apart from the cycles that internal events take, the queue head waits in P0
only in these cases:

- before the initialization after reset has ended
- a configuration access, while another one is in P1 or P2 or its reply has
  not yet been sent
- a completion, while the free queue of the slice might not hold the frees of
  the completions in P1 and P2 and its own

Forwarding
~~~~~~~~~~

Two events for one operation in consecutive cycles are processed with no
cycle lost, which the read-modify-write of ``ctx_lo`` meets by forwarding. The
macro returns read data in the cycle after the address, and returns the old
word when a read and a write of one address meet at one edge. Every data
event writes its context from the write register in P3, a cycle after its
update in P2. An event read in P0 can therefore miss the writes of the three
events ahead of it:

- The event one ahead is in P2 while the event is in P1. Its next step index
  comes from registers alone, never from the step-table data, so the event
  in P1 uses it for its own table address in the same cycle. Its whole
  context is merged from the write register when the event reaches P2.
- The event two ahead is in the write register while the event is in P1, and
  its context is taken from there.
- The event three ahead wrote at the edge of the read. A second register
  keeps each write for one more cycle, and the event in P1 takes it from
  there.

Where several match, the youngest wins. Reads of ``ctx_hi`` take an admission
write presented in the same cycle or kept from the cycle before in the same
way. The directed cases X, Y, X and X, Y, Z, X exercise the matches two and
three events apart.

A valid completion of a step with buffers passes its handles and labels to
the free queue of the slice (``slice_free``, four entries), which sends them
to the pool against eight free credits. A credit can be spent again six
cycles after its free was sent (the slice's output register, the pool's entry
register and queue slot, its credit register, the slice's input register and
the count), later when the pool takes other slices' frees first. Eight credits therefore
let one slice send a free every cycle, so a burst of completions with buffers
does not fill the slice's queue and hold the event queue back.

The step table is single-port. Configuration reads and writes of it travel
through the event queue as events and take a pipeline slot. They cannot
collide with a step read.

The loop from the macro output through the collar and bypass muxes, the
forwarding mux and the update logic is the tightest path of the slice (see
Budgets).

Admission unit
--------------

The admission unit has eight entries. It sends at most one allocation request
a cycle, naming the communicator, the buffer count (1 to 4) and the entry as
``alloc_tag``, and it takes entries that are ready to ask in round-robin
order, so a refused step does not block the steps behind it. An entry waits for
the answer to its request before it asks again. A step with a count of 0
takes an entry but sends no request.

Each descriptor and each slice reply takes one of the slice's four descriptor
credits when it is sent, and the credit comes back when the egress takes the
word (``desc_credit``). A credit that comes back can be spent in the same
cycle, so it serves again four cycles after its word was sent, and four
credits carry one word a cycle. A request holds no credit, so none is held
through the grant loop. At most seven entries are requested or hold a
grant that waits for a credit: six requests cover the grant loop at one a
cycle, and more would only hold pool buffers that the descriptor stream
cannot carry yet.

- On a grant the unit writes the handles, their labels and the sequence
  number into ``ctx_hi`` and sends the step descriptor, and the entry frees.
  A grant that finds no credit keeps its handles and labels in its entry,
  which then waits for a credit like a step with a count of 0.
- On a refusal for resources (status 0 or 3) the refusal count of the step
  grows by one, up to 4. With a count of 4 its requests are sent urgent
  (``alloc_urgent``).
- On a busy answer (status 2) the step asks again without counting.

The request, the descriptor of a step with a count of 0 and the descriptor
of a granted step each leave the unit through one register. The descriptor
register takes a grant first, then a slice reply, then an entry that waits
for a credit. A step with a
count of 0 is therefore sent on ``desc_*`` in the cycle in which the same
step with buffers would stand on ``alloc_*``, and a granted step's
descriptor follows the slice's grant input register by one cycle.

A step that is ready in P2 takes an entry that is free, or that frees in
the same cycle, beyond those reserved for internal events (below). A step
that is ready while there is none is marked in the 128-bit deferred vector, one bit an operation. When an entry frees and the vector is
not empty, the next deferred step in round-robin order re-enters the pipeline
at P0 as an internal event, ahead of the queue head, and the entry is reserved
for it. A step that re-enters is already handed over and goes straight to its
entry. A stalled pipeline would hold back the very completions that free
buffers, which is why steps are deferred instead.

The round robin runs over operation indices. The next step to re-enter is
the deferred one with the lowest index above that of the step that
re-entered last, or the lowest deferred index when none is above it. After
a reset the search starts at operation 0. Every step takes the lowest free
entry. The entries that wait for a descriptor credit are sent in round-robin
order of entry, as requests are, so that none waits behind the others for
ever.

While any step is deferred, a newly ready step is deferred behind it, and
every step refused for resources, urgent or not, leaves its entry and goes
back to the deferred vector. The one exception is the step that holds the
pool reservation, which the pool answers with status 3 and which keeps its
entry, because the reservation names its slice and tag. The freed entry is
then reserved for the next deferred step in round-robin order. Without this
rule, eight refused steps of a communicator that holds all shared buffers
keep the unit full, and a step of another communicator that its floor would
serve waits behind them for ever. A step keeps its entry after a busy answer.

The admission unit keeps the refusal count of each deferred step (3 bits an
operation, 0 to 4), so a step that goes back keeps its progress toward
urgency and is sent urgent again when it returns. A step newly deferred from
P2 starts at zero.

``DEFERRED`` reads the number of steps in the deferred vector.

The only waits in the slice are at the queue head (section Context update
pipeline). The pool takes one free a cycle, except in one cycle of each floor
write, and replies drain as the DMA block takes words, so neither wait can
close a loop.

Buffer pool
-----------

Free list
~~~~~~~~~

The free list holds 2,048 handles of 11 bits, four to a 64-bit word in 16-bit
slots (the slot format is in the interface note, section Buffer pool). Its 512
words lie across four macros, interleaved by word address bits [1:0], and form
a circular FIFO with word head and tail pointers.

- The prefetch buffer holds 16 handles in flops and serves a grant of up to
  four handles in the cycle of the decision. It issues a word read when its
  registered occupancy, plus four for a read in flight, is at most 12, so
  the free-list address does not depend on the decision. At most one word is
  in flight, and it lands in the buffer in the cycle after the read.
- The push buffer joins the handles of a free to the partial word, sends a
  full word to the write register at once and keeps the rest. It holds at
  most three handles in the partial word and one word in the write
  register, and writes one word a cycle.
- A slot whose parity is wrong when its word is read is dropped. ``D`` grows by
  one and ``PARITY_DROP`` is set.

Sixteen handles are needed because a buffer of eight, with three handles a
grant and a two-cycle refill, runs dry about one cycle in five.

Grant rule
~~~~~~~~~~

Each granted handle is labelled floor or shared at the grant. The label
travels to the slice with the handle, is kept in ``ctx_hi``, and comes back
with the free. A request of communicator ``c`` for ``n`` handles has a floor
part ``f = min(n, max(0, F[c] - Hf[c]))`` and a shared part ``s = n - f``. It
is granted in full when all of these hold in the cycle of the decision:

- the prefetch buffer holds ``n`` handles
- ``S + s <= W_eff``
- no other request holds the starvation reservation, or ``s = 0`` and the
  holder is of another communicator

Otherwise it is refused in full. A grant adds ``f`` to ``Hf[c]`` and ``s`` to
``S``, and a free subtracts the floor and shared labels it carries. ``Hf`` and
``S`` are therefore exact at each decision without a ledger read. A request
refused only because the prefetch buffer is short is refused for resources
like any other, but it cannot take the starvation reservation, which is for a
shortfall of shared capacity.

Handle bound and reserve
~~~~~~~~~~~~~~~~~~~~~~~~

A handle that has been freed is not at once available to a grant. It can sit
in the push buffer, or in a word read from the free list that has not yet
reached the prefetch buffer. The free-list RTL bounds these handles at 11:

- 3 in the partial word of the push buffer
- 4 in the write register
- 4 in the one refill word in flight

An assertion in the free list checks in every cycle that their sum stays
within the reserve. We set ``R = 16``, which covers the 11 with margin.

With ``L = 2048 - D`` live handles and ``Sum`` the sum over all communicators
of ``max(F[c], Hf[c])``, the pool keeps

    ``W_eff = min(W, max(0, L - R - Sum))``

A configuration write of ``F[c]`` or ``W`` is refused (status 1) when
``Sum' + max(W', S) > L - R`` with the new value in place. The maxima are what
make a lowered floor or watermark return capacity only as the handles held
above it come back. A parity drop lowers ``L``, and when ``W_eff`` falls below
``W`` the pool sets ``BOUND_SHRUNK``.

The invariant is that the held handles never exceed what the free list can
supply. Shared grants keep ``S <= W_eff``, and ``W_eff <= L - R - Sum``, which
gives ``Sum + S <= L - R``. A request of ``c`` with a floor part ``f > 0`` has
``Hf[c] + f <= F[c]``, and the handles not held (``L - S - sum(Hf)``) then
number at least ``R + f``. At most ``R`` of them are out of reach, which leaves
the floor part in the free list or the prefetch buffer. A communicator below
its floor is served within a refill, unless one of its requests holds the
starvation reservation (section Starvation reservation).

A parity drop can break ``Sum + S <= L - R`` by the dropped handle while ``S``
is above the shrunk ``W_eff``. No request is granted then, not even one met
wholly from its floor, because ``S + s <= W_eff`` fails with ``s = 0`` too,
until ``S`` has fallen back to ``W_eff``.

Communicators above their floor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A floor can be written below ``Hf[c]``. It is accepted, and new requests of
``c`` get no floor part until ``Hf[c]`` has fallen below the new floor. To
keep ``Sum`` without a sum over 256 entries, the pool holds it in a register
and keeps a four-entry table of the communicators with ``Hf[c] > F[c]``, each
with its excess. An accepted floor write changes ``Sum`` by the change of
``max(F[c], Hf[c])``. A free of a communicator in the table lowers ``Sum`` by
the floor labels it returns, up to the excess, and the entry leaves the table
when its ``Hf[c]`` reaches ``F[c]``. A write that would need a fifth entry is
answered busy (status 3) and changes nothing.

Starvation reservation
~~~~~~~~~~~~~~~~~~~~~~

A request for several shared buffers can otherwise be refused for ever while
one-buffer requests take each buffer as it is freed. An urgent request that is
refused for shared capacity takes the single pool reservation when it is free
and its shared part with its whole floor free, ``n - min(n, F[c])``, fits with
nothing else held. While the reservation is held, only the holder and
requests met wholly from their floor are granted, and no other request of the
holder's communicator (``reserve_comm``), so ``S`` and that communicator's
``Hf`` can only fall until the holder fits. The pool tests the holder again
each time it decides one of the holder's requests. The reservation is released when that request
is granted, or when that same part no longer fits with nothing else held: a
parity drop or a lowered ``W`` shrinks ``W_eff``, and a lowered floor shrinks
that floor part, so the holder could never be granted. A floor part that is
short only because the communicator's own steps hold its floor neither keeps a
request from taking the reservation nor releases it, since that floor comes
back. A holder released so is refused with status 0 and cannot take the
reservation again until that part fits. The pool answers the refusal that
takes the reservation and every later refusal of a holder that keeps it with
status 3, and the slice keeps that step in its admission entry (section
Admission unit).

Held counts and ledger
~~~~~~~~~~~~~~~~~~~~~~

One allocation and one free a cycle are two read-modify-writes a cycle on
per-communicator state, for arbitrary communicators. Two macros with one read
and one write port each cannot carry both, since both can fall in one macro.

- ``Hf`` is a flop array of 256 entries of 12 bits (3,072 flops) with an
  increment port for allocations and a decrement port for frees. When both name
  one communicator in a cycle, both are applied. A decision reads its entry a
  cycle ahead through a 256-way mux, and the allocation and free that land at
  the end of that cycle are added back before the decision uses it.
- The two ledger macros hold the record of each communicator (``F[c]``, grant
  and refusal counts), even communicators in one and odd in the other. The
  record is read by each allocation decision and written only by the allocation
  pipeline and by configuration.

A decision reads the record before the write-backs of the decisions just ahead
of it have landed. The record is forwarded from the write-backs still in
flight, and back-to-back requests of one communicator see each other.
Configuration accesses to ``FLOOR[c]``, ``FLOOR_HELD[c]`` and ``LEDGER[c]``
take an allocation slot in the arbiter and use the same forwarding. Without
this, the statistics write-back of an allocation could land after a floor
write to the same record and restore the old floor. Requests decided before
a floor write use the old floor, and those after it the new one.

Peak of the shared count
~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.1 the pool keeps ``P``, the highest ``S`` since reset or since
the last write of ``PEAK_SHARED``, by the cycle rules of the interface note
(section Buffer pool). ``P`` is compared with the ``S`` register, not with the
next ``S`` that the decision computes, so the compare hangs off a register
and adds nothing to the decision path. A read therefore sees ``S`` up to the
cycle before the read. A write loads ``P`` with the ``S`` of its own cycle
rather than zero, so software that restarts the peak under load never reads
a peak below the count it restarted at.

No other register answers at 0x206, so the reply of ``PEAK_SHARED`` is laid
over the reply that the other registers select, after their selection. The
change then leaves the cone of every other reply bit as it was, which keeps
the ECO of release 1.1 small (section Release 1.1 by ECO).

Arbitration
~~~~~~~~~~~

The arbiter (``cpe_pool_arbiter``) picks one of the four slice requests a
cycle, in the three classes that the interface note gives (section Buffer
pool), and answers the others busy. Plain round robin by slice is not enough.
A slice offers its waiting steps in turn, and a step answered busy comes back
some cycles later, so one step can lose for ever. Steps answered busy
therefore go first, and the token, which stops at a busy step until it wins,
settles the order among them. The arbiter state is a bit for each of the 32
pairs of slice and tag, the token and the round-robin pointer.

Grant latency
~~~~~~~~~~~~~

Without contention the answer takes six register stages. Cycle 0 is the
cycle in which the request is on ``alloc_*``.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - cycle
     - registers and work
     - place
   * - 0
     - slice request register drives ``alloc_*``
     - slice, east edge
   * - 1
     - pool entry registers, arbitration
     - pool region
   * - 2
     - ledger read, ``Hf`` read through the 256-way mux
     - pool
   * - 3
     - record from the macro or from the two write-backs in flight, ``Hf``
       corrected for the updates that landed, ``f``, ``s``, the bound and
       the reservation decided, handles popped, answers registered
     - pool
   * - 4
     - ``grant_*`` driven from registers, ledger write
     - pool region
   * - 5
     - slice input register
     - slice, east edge

That is six cycles against the bound of ten. At the slice pins the answer
follows the request by four cycles. The bench's own port-level figure takes
the latency as a difference of two steps at the block's ports, since the
sign-off bench sees only those; ``make bench-pins`` binds a watch of the four
slices' ``alloc_*`` and ``grant_*`` pins into the same bench and checks every
request against the bound, counted from cycle 0 as above. For an outer slice the crossings from cycle
0 to 1 and from 4 to 5 carry the longest top-side route (see Budgets).

Frees
~~~~~

Frees are queued in the pool per slice, eight deep to match the slice's free
credits, taken round robin one a cycle, and returned as ``free_credit``. No
free is taken in the ledger read cycle of a floor write, because a free and a
floor write would both change ``Sum`` in one cycle. An
allocation and a free of one communicator in one cycle are both applied.

Rules for software
------------------

These rules cannot be checked by the engine, and the testbench keeps to them.

- After a core reset, no operation may be started until the DMA block has
  finished or dropped all descriptors issued before the reset, and the
  transport block has delivered or dropped all events sent before it. Once an
  operation index is reused, the engine cannot tell a stale ``COMPLETION`` from
  a new one, and a stale one would free the buffers of the new step.
- A step-table entry must not be written while an active operation of that
  slice can reach it.
- A steering entry may change only while its communicator has no active
  operation. The new entry applies to events taken after the reply to the write
  has left the engine. Arrivals are counted by slice and operation index, and
  no arrival for an operation of the communicator may be outstanding either.
- All events of one operation carry the same ``comm``.
- A communicator whose floor is below the largest count of its steps needs
  ``W_eff`` of at least the difference. Otherwise such a step is refused, and
  takes no reservation, until ``W_eff`` reaches the difference.

Initialization and resets
-------------------------

Reset staging
~~~~~~~~~~~~~

``rst_n`` passes through ``cpe_reset_sync`` (three flops) in the top. One
staging register after it drives the ``rst_n`` pin of each slice, and the slice
registers that pin once before its own units use it, because the reset fans
out to about 3,600 registers there. The top's own units take two staging
registers. Every register of both levels therefore enters and leaves reset at
the same edge. Edge 1 is the first rising edge of ``clk`` that samples the new
level of ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - register loaded
   * - 1 to 3
     - the three flops of ``cpe_reset_sync``
   * - 4
     - the staging register to the slice pins, and the first top stage
   * - 5
     - the slice pin register, and the second top stage
   * - 6
     - every register of both levels takes its reset value, or leaves reset

Initialization
~~~~~~~~~~~~~~

The macros keep their contents through a reset. The initialization after a
core reset rewrites each table that a stale word could corrupt:

- the free list gets handles 0 to 2047 in order, and both ledger macros are
  cleared
- in each slice, ``ctx_lo`` and ``ctx_hi`` are cleared, because arrivals count
  on inactive operations and a stale count would satisfy a new step

Clearing ``ctx_lo`` also makes all operations inactive. The held counts,
``S``, ``W``, ``D``, the above-floor table, the deferred vector and the queues
reset with the flops. The step table is not cleared and keeps its contents, or
the last BIST pattern after a BIST run. Counting edges from the rise of
``rst_n`` as above:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - step
   * - 6 to 133
     - all eight context macros and the six top macros written in parallel,
       one row an edge, 128 rows
   * - 133
     - every slice raises ``init_done``
   * - 134 to 138
     - four refill reads fill the prefetch buffer with 16 handles
   * - 139
     - the pool raises its ``init_done``
   * - 140 to 142
     - the top registers both done levels, sets its ready flag and opens the
       ports unless a BIST start is waiting
   * - 143
     - ``evt_ready`` rises

That is 128 cycles of macro writes and 15 of staging, refill and port
registers.

Core reset in mid-traffic
~~~~~~~~~~~~~~~~~~~~~~~~~

Until the reset arrives at edge 6 after ``rst_n`` falls, the engine runs on
and ``evt_ready`` and ``desc_valid`` can still be high.

- An event beat taken at edges 1 to 5 after ``rst_n`` falls may take effect
  (a ``STEP`` write stays in the step table, which the reset does not clear)
  and may be answered up to edge 6. Work in flight at edge 6 is lost, as is a
  beat taken at edge 6, and an access not answered by then gets no reply.
- A descriptor taken by the DMA block before the reset arrives was issued. Its
  completion is stale (see Rules for software).
- A descriptor offered and not taken is withdrawn.
- The BIST result and the sticky test flag are cleared.

No port takes a transfer while the logic behind it is in reset or
initializing. The links between the levels are quiet as well, because both
ends reset at the same edge.

Core reset during BIST
~~~~~~~~~~~~~~~~~~~~~~

The run stops, the engines and the sequencer return to idle, and the
initialization rewrites the free list, the ledger and the contexts. The step
table holds the BIST pattern and must be rewritten before use. ``bist_done``,
``bist_pass`` and ``bist_fail`` read 0 a few ``tck`` cycles after the reset
arrives. A start that arrives during the reset or the initialization waits
until the initialization ends.

Test-controller reset
~~~~~~~~~~~~~~~~~~~~~

``tck_rst_n`` resets only the ``tck`` registers of the test interface. It has
no effect on traffic. During a BIST run the run continues, and ``bist_done``,
``bist_pass`` and ``bist_fail`` show its result once it has finished, a few
``tck`` cycles after ``tck_rst_n`` rises. The start edge detector resets to
the high state, so a ``bist_start`` that is high when the ``tck`` registers
leave reset is not taken as a new start (interface note, section Resets and
test, gives the edges and the order at power-up).

Test
----

Memory BIST
~~~~~~~~~~~

Each slice has one ``cpe_mbist_engine`` for its three macros, and the pool has
one for its six. Each engine runs March C- on its macros in parallel through
the collars. The sequencer ``cpe_mbist_ctrl`` takes ``bist_start`` in the
``tck`` domain, passes a start request to ``clk`` through ``cpe_sync``, starts
all five engines at once with ``bist_run``, gathers the 18-bit fail map, and
returns ``bist_done``, ``bist_pass`` and ``bist_fail`` in the ``tck`` domain.
The fail map is held before ``bist_done`` is passed back, and the ``tck`` side
samples it only after the synchronized done. The bit order of the map is in
the interface note, section Resets and test.

March C- makes ten accesses to each address with a 64-bit background of all
zeros or all ones. The run time is set by the largest macro:

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - part
     - cycles
     - note
   * - step table, 256 words, one access a cycle
     - 2,560
     - context macros take 1,280 in parallel
   * - pool macros, 128 words each
     - 1,280
     - in parallel with the slices
   * - read latency at the six element turns
     - about 20
     -
   * - start and done through the synchronizers
     - about 60
     - mostly the ``tck`` side, 17 ``clk`` cycles a ``tck`` cycle
   * - run
     - about 2,640
     - limit 20,000

BIST overwrites the macros. When the core takes a start it sets a sticky test
flag in the ``clk`` domain. The flag drives ``bist_sel`` to the four slices,
holds ``evt_ready`` low, stops slice requests, frees and descriptors, and
withdraws a word offered on ``desc_valid``. Only the initialization after the
next core reset clears it. A rising edge of ``bist_start`` during a run is
ignored.

Scan
~~~~

Scan is full scan with mux-D scan flops. ASAP7 has no scan flop with an
asynchronous reset, so all registers have a synchronous reset and ``rst_n`` is
synchronized before use.

- Chains stay inside one level, with ``SLICE_CHAINS`` (5) in each slice and
  ``TOP_CHAINS`` (17) in the top, 37 in all against the limit of 40. Both
  counts are in ``cpe_pkg``.
- ICG clock gates have their test enable on ``scan_en`` and pass the clock
  during shift.
- In ``scan_mode`` the read data of each macro is replaced by its bypass
  register, which captures the write data. This makes the logic around the
  macro testable. The clock gate of the bypass register opens only for a
  write in ``scan_mode``, and functional writes leave it unchanged. When
  ``scan_mode`` rises without a core reset, a macro therefore reads back the
  last word written to it in scan mode until it is written again.
- The ``tck`` registers are clocked through ``cpe_clock_mux``, which gives them
  ``clk`` in ``scan_mode``. They join a top chain.

The chain counts follow from the flop counts of the first synthesis, 3,478
flops a slice at ``EVQ_DEPTH`` 24 and 12,010 in the top. The top holds about
3.45 slices' worth of flops, so chains of one length need about 3.45 top
chains for each slice chain. With ``K`` chains a slice, ``4K + 3.45K`` must
stay within 40, which allows at most five. Five a slice and 17 in the top
give chains of about 700 flops at both levels. With the 3,608 and 12,072 flops
of this landing, the slice chains hold 721 or 722 flops and the top chains
710 or 711, within 2% of each other.

Slice ``s`` chain ``k`` uses top pins ``scan_in[5s + k]`` and
``scan_out[5s + k]`` and slice pins ``scan_in[k]`` and ``scan_out[k]``. Top
chain ``m`` (0 to 16) uses top pins ``scan_in[20 + m]`` and
``scan_out[20 + m]``. No chain ends on the first stage of a synchronizer.

Modes
~~~~~

.. list-table:: Case analysis by mode
   :header-rows: 1
   :widths: 12 14 14 20 16 24

   * - mode
     - ``clk``
     - ``scan_mode``
     - ``scan_en``
     - ``bist_sel``
     - ``tck``
   * - func
     - 1.176 ns
     - 0
     - 0
     - timed
     - 20 ns
   * - shift
     - 10 ns
     - 1
     - timed input
     - timed (chain links)
     - not a clock (muxed out)
   * - mbist
     - 1.176 ns
     - 0
     - 0
     - 1
     - 20 ns

``bist_sel`` is the sticky test flag. It rises at speed in functional
operation, a cycle before the run pulse, when a BIST start is taken, and
stays high until the next core reset, so it is a constant (case analysis on
the outputs of its registers) only in ``mbist``. In ``func`` the paths from
its registers, through the slices' staging registers to the collar selects,
the slices' sends and frees, the pool's refill and the port gate, are timed
at the functional period as any register's.

Clocks and resets
-----------------

``clk`` enters at the middle of the north edge, above the pool. The top tree
reaches the top registers and the ``clk`` pin of each slice, balanced against
the insertion delay given by the slice timing view. Each slice port is
registered on the slice side with at most a buffer between the flop and the
pin, and each slice signal is registered on the top side in the pool region.
A crossing of the partition boundary is therefore a single flop-to-flop path,
and none is multicycle.

``tck`` (50 MHz) is asynchronous to ``clk``. Its registers sit at the west end
and meet the ``clk`` domain only through ``cpe_sync``:

- ``bist_start`` is captured on ``tck``, and the start request is synchronized
  into ``clk``
- the done level of the sequencer is synchronized into ``tck``, and the pass
  bit and fail map are held stable while it is high

``rst_n`` is asynchronous and staged to both levels as described under Reset
staging. ``tck_rst_n`` is asynchronous and synchronized to ``tck``.

Floorplan
---------

.. code-block:: text

    west                                                                east
    +----+----------+--+----------+----------------+----------+--+----------+
    |test| u_slice0 |ch| u_slice1 | pool, ingress  | u_slice2 |ch| u_slice3 |
    |I/O |    R0    |  |    R0    |   and egress   |    MY    |  |    MY    |
    +----+----------+--+----------+----------------+----------+--+----------+
           evt_* pins on the north edge and desc_* on the south, over the pool

The block sits between the transport block to the north and the DMA block to
the south, which set its height. The slices sit in a row, two on each side of
the pool.

Slice size
~~~~~~~~~~

The core height is 326 rows (88.02 um), which the neighbours fix. The width
gives 54% over the synthesized cells and the 1,264 um2 of macros (two
register files of 8.36 x 33.6 um and one RAM of 16.72 x 42 um), rounded up to
a whole multiple of 0.432 um (8 sites, 9 M5 tracks) so that the slice sits on
the grid of the top. The first floorplan (run record R2, slice floorplan and
placement) used the first synthesis at ``EVQ_DEPTH`` 16::

   (1,690.5 + 1,264.0) um2 / 0.54 / 88.02 um = 62.16 um, rounded to 62.208 um

With a margin of 1.08 um on each side the slice die is 64.368 x 90.180 um.
The floorplan script applies the same rule to each synthesis. At
``EVQ_DEPTH`` 24 the RTL of this landing synthesizes to 1,935.3 um2 of cells::

   (1,935.3 + 1,264.0) um2 / 0.54 / 88.02 um = 67.31 um, rounded to 67.392 um

which gives a die of 69.552 x 90.180 um. The floorplan now counts each flop at
the area of the scan flop that replaces it (run record R9), which gives
2,198.4 um2 of cells, a core of 73.008 um and a die of 75.168 x 90.180 um.
That outline is frozen at RTL freeze (section RTL freeze).

The three macros are 109 um high together, more than one 88 um column. They
stand in two columns in the middle of the slice with an 18 um channel between
them for the update pipeline. The two register files are stacked in the west
column and mirrored, and the RAM stands in the east column, so that every
macro pin (all on one edge, on M4) faces the channel. The event queue and the
port registers lie along the east edge.

Outline
~~~~~~~

West to east the core holds a test strip, ``u_slice0`` and ``u_slice1`` with
a channel between them, the pool region, and ``u_slice2`` and ``u_slice3``
with the same channel. A margin of 2.16 um puts every slice on a row and an
M4 track. The pool region takes the width at which the synthesized top cells
fill 54% of the placeable area. That is the core outside the slices, the six
pool macros and the 2.16 um halos along both sides of each slice and round
each macro, which take 4,443 um2 of the core besides the slices (2,758 um2 of
it halos). The strip and the channels count as placeable::

   (top cells / 0.54 + 4,443 um2) / 90.18 um - 6.048 um - 2 x 11.664 um

rounded up to a multiple of 0.432 um. Sized at 54% of the whole core outside
the slices, with no room for the halos, the top was 98% full in placement,
also because placement adds about a quarter to the synthesized cells (run
record R4, top outline and placement).

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - part, west to east
     - first outline, R4 (um)
     - at RTL freeze (um)
   * - margin
     - 2.16
     - 2.16
   * - test strip (pins, ``tck`` registers, scan buffers)
     - 6.048
     - 6.048
   * - two slices and their channel
     - 64.368 + 11.664 + 64.368
     - 75.168 + 11.664 + 75.168
   * - pool region
     - 157.68, from 6,691.4 um2 of top cells
     - 158.976, from 6,763.7 um2 of top cells
   * - two slices and their channel
     - 64.368 + 11.664 + 64.368
     - 75.168 + 11.664 + 75.168
   * - margin
     - 2.16
     - 2.16
   * - total
     - 448.848
     - 493.344

The height is 90.18 um of slice plus 2.16 um at each edge, 94.5 um, and the
aspect ratio is 4.75 for the first outline and 5.22 at RTL freeze, taken
from the floorplan report of the frozen RTL. The channels (11.664 um, within the 12 um allowed) hold
the repeaters for the buses that cross a slice.

In the pool region the six top macros stand in two facing columns on each
side of the arbiter, a ledger macro next to it and two free-list macros
stacked outside it. The west columns are mirrored, so every macro pin faces
the middle of the pool. The held-count array, the ingress and the egress are
placed round them, with the stream pins on the north and south edges above
and below.

Layers and pins
~~~~~~~~~~~~~~~

- Slices route signals on M1 to M5. Their supply straps on M5 are their supply
  pins.
- The top runs its long east-west buses on M6 and its short north-south hops on
  M7, over the slices. Over an inner slice, the 415 nets of the outer slice
  take about 30% of the 1,375 M6 tracks.
- M8 and M9 form the top power mesh, joined to the slice M5 pins by via stacks.
- Slice pins are on the east edge of the slice, on M4. ``u_slice0`` and
  ``u_slice1`` are placed R0, and ``u_slice2`` and ``u_slice3`` MY. All four
  face the pool and the pin order from north to south is the same in all four
  placements.
- At the top, ``evt_*`` and ``rst_n`` pins are on the north edge and
  ``desc_*`` pins on the south edge, over the pool region, on M7. ``clk`` is
  at the middle of the north edge above the pool, and ``tck``,
  ``tck_rst_n``, ``scan_*`` and ``bist_*`` are at the west end, on M6.

Slice pins and port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 415 slice pins are on the east edge on M4. The event pins take the
northern part of the edge (74% to 94% of the slice height), the descriptor
pins the southern part (7% to 38%), and the other groups the middle, so that
each lies next to the top unit it talks to. Most pins are two M4 tracks
(0.096 um) apart, and the pin placer spreads the rest. The positions of the
routed slice are in the hand-off's slice pin table (integration notes,
section Hand-off tables).

.. list-table::
   :header-rows: 1
   :widths: 18 40 8 8 26

   * - group
     - ports
     - pins
     - dir
     - budget, slice side / top side
   * - event input slots
     - ``evt_valid``, ``evt_data``
     - 132
     - in
     - 353 / 823 ps
   * - credits
     - ``evt_credit`` (out), ``free_credit``, ``desc_credit`` (in)
     - 3
     - both
     - 353 / 823 ps
   * - allocation request
     - ``alloc_valid``, ``alloc_comm``, ``alloc_count``, ``alloc_tag``,
       ``alloc_urgent``
     - 16
     - out
     - 353 / 823 ps
   * - grant
     - ``grant_valid``, ``grant_tag``, ``grant_status``, ``grant_handle``,
       ``grant_floor``
     - 54
     - in
     - 353 / 823 ps
   * - clock and reset
     - ``clk``, ``rst_n``
     - 2
     - in
     - clock tree / 353 and 823 ps
   * - free
     - ``free_valid``, ``free_comm``, ``free_count``, ``free_handle``,
       ``free_floor``
     - 60
     - out
     - 353 / 823 ps
   * - descriptor
     - ``desc_valid``, ``desc_data``
     - 129
     - out
     - 353 / 823 ps
   * - BIST and test
     - ``bist_sel``, ``bist_run``, ``bist_done``, ``bist_fail``,
       ``init_done``, ``scan_mode``
     - 8
     - both
     - 353 / 823 ps, ``scan_mode`` static
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 11
     - both
     - 30% / 70% of the period in each mode, 3 / 7 ns in shift

The split is 30% of the period on the slice side (flop, buffer and pin) and
70% on the top side (route, repeaters and the top flop). The slice constraint
set uses 70% of the period as input and output delay on all timed ports and
holds in all four placements. Scan inputs are not registered at the pin, and
their 30% covers the wire to the first flop of the chain.

Budgets
-------

Targets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - item
     - target
   * - core clock, ``func`` and ``mbist``
     - 850 MHz at SS, 0.63 V, 100 C with OCV, hold also at FF
   * - uncertainty
     - 35 ps setup, 8 ps hold
   * - scan shift
     - 100 MHz
   * - ``tck``
     - 50 MHz, asynchronous to ``clk``
   * - event inputs
     - 470 ps input delay
   * - descriptor outputs
     - 530 ps output delay
   * - ``bist_*``
     - 9 ns against ``tck``
   * - macro paths in ``func``
     - 60 ps setup slack
   * - slice utilization at start
     - 54%
   * - channels between slices
     - 12 um at most
   * - SLVT cells
     - 25% at most, LVT unrestricted
   * - static IR drop
     - 3% per rail, 1.5% in each slice and 1.5% in the top
   * - scan chains
     - 40 at most, each inside one level, lengths within 10%
   * - BIST of all 18 macros
     - 20,000 cycles at most
   * - grant latency without contention
     - 10 cycles at most (section Grant latency)
   * - die area, fixed at RTL freeze
     - 6,779 um2 for the slice, 46,622 um2 for the block

Timing
~~~~~~

The period is 1,176 ps, with 35 ps setup uncertainty, 5% OCV, and a 10%
derate on the macro views, which exist only for the typical corner. A macro's
clock-to-output is 218 ps, 240 ps derated. Figures that rest on these views
are estimates.

.. list-table:: Macro output paths
   :header-rows: 1
   :widths: 60 40

   * - item
     - ps
   * - period
     - 1,176
   * - setup uncertainty
     - 35
   * - macro clock-to-output, derated
     - 240
   * - required slack on a macro path
     - 60
   * - left for logic, flop setup and OCV
     - 841

The context loop (collar and bypass muxes, forwarding mux, update logic) is
estimated at about 410 ps of it. The pool decision cycle (ledger read data,
the grant rule, the handle pop and the grant register) is the other tight
macro path, and its macro pins are shared with the collar in the same way.

At a slice port, 30% of the period (353 ps) is for the slice side and 70%
(823 ps) for the top side. The longest top-side route runs from the pins of the
outer slice to the registers in the pool region, about 230 um of M6 with
repeaters at about 200 ps, which leaves most of the 823 ps for the top flop,
skew and OCV.

Area, power and Vt
~~~~~~~~~~~~~~~~~~

- Area is derived under Floorplan, from the synthesized cells at 54%.
- IR drop is split equally between the levels, because their drops add. For
  the analysis each ``cpe_rf_128x64`` macro draws 3 mW and each
  ``cpe_ram_256x64`` macro 4 mW, 10 mW a slice and 18 mW in the top.
- At the top, power and IR count each slice with the power of the slice's
  own sign-off run, as for any hardened block. The 4 mW of the 256x64 RAM
  is a limit of the slice alone, because that RAM stands only inside the
  slices. The top's limits first named it as well, which no top-level
  layout can meet, and were corrected. The 3 mW of each of the top's six
  register files is unchanged.
- The outline fixed at RTL freeze (section Outline) is a limit on the die
  area of each level, and the uncontended grant latency is measured by the
  testbench.
- LVT is the base flavour. SLVT is used only by timing repair, at most 25% of
  cells, counted by a project script. At the top, whose static drop their
  leakage sets, the ECO stage gives SLVT cells back to LVT wherever every
  path through them keeps 60 ps of setup, the margin of the macro paths.

Test time
~~~~~~~~~

BIST takes about 2,640 cycles against 20,000 (section Memory BIST), and the
bist run of the testbench measures 2,628. A scan load takes 722 shift cycles
at 100 MHz, 7.2 us.

Size
----

``EVQ_DEPTH`` is the event queue depth of each slice and the parameter that
moves its size most. It was planned at 16, with 8 to 24 accepted, and is set
to come nearest 24,000 cells a slice. The first synthesis of the slice (SS,
LVT cells, 1,176 ps) gave:

.. list-table::
   :header-rows: 1

   * - ``EVQ_DEPTH``
     - cells
     - flops
   * - 8
     - 9,852
     - 2,960
   * - 16
     - 10,898
     - 3,219
   * - 24
     - 11,895
     - 3,478

Each step of eight entries adds about 1,000 cells, and no allowed depth comes
near the estimate of 24,000, so we set 24, the nearest. The workload still
reaches three events a cycle at that depth. The lane buffers in the ingress
are sized for the rate, not for the queue.

The slice is about half its estimate because the plan's figure assumed more
logic per unit than the units need. Its largest parts are the event queue,
the admission entries, the context pipeline with its forwarding registers and
the deferred vector with its refusal counts. No function was cut or padded to
reach the estimate.

With the slices as black boxes, the top's own logic synthesized to 41,361
cells and 12,010 flops, 2.8 times its estimate of 15,000 cells. Most of the
flops are in four groups:

- the floor-held array, 3,072
- the egress, with a queue of four words for each slice, the reply queue and
  the output buffer, 2,565
- the ingress lane buffers of 12 entries and their output registers, 2,152
- the free queues of the pool, 1,184 (1,276 with their take stage)

The pool alone synthesizes to 22,857 cells and 6,040 flops. The sign-off size
check allows 1.5 times the 30,000 cells that the top's limits name, that is
45,000, so 41,361 leaves 8% of room. The RTL of this landing synthesizes to
12,541 cells and 3,608 flops a slice, and to 41,608 cells and 12,072 flops at
the top.

RTL freeze
----------

The RTL is frozen at commit b14c4cc, the last commit that changed ``rtl/``.
Both levels had then reached GDS, the bench passed all twelve runs in both
simulators with full line coverage, and the slice's first whole sign-off run
failed only on the two constant bits of its descriptor output, which are
constant by design. From here on a change of the RTL needs a reason from a
report, a review finding or a failing test.

Changes after freeze:

.. list-table::
   :header-rows: 1

   * - commit
     - reason
     - change
   * - afcfc03
     - sign-off's gate simulation of the top (run record R13): the slice
       queue's overflow assertion failed every run from random starts
     - the assertions of the slice units and the pool start once a reset has
       been seen, through a flag outside synthesis; both netlists unchanged
   * - da17bea
     - the same check on the final top netlist (run record R14): the reset
       staging passed a short pulse from a random start, so a slice left
       reset before the pool
     - the assertions start only after a reset longer than the staging
       (more than eight cycles); both netlists unchanged
   * - 95b85a8
     - the formal proof of the admission unit's mutants (Formal proofs,
       section Surviving mutants) assumed its grant condition in reset
       cycles, where the unit's assertion was off and no run checked it
     - the grant assertion of the admission unit runs in reset cycles too;
       both netlists unchanged

The outline that the 54% starting utilization fixes at freeze, with the scan
flops counted at their own area (run record R9):

.. list-table::
   :header-rows: 1

   * - level
     - core (um)
     - die (um)
     - starting utilization
   * - ``cpe_slice``
     - 73.008 x 88.020
     - 75.168 x 90.180
     - 53.9% (2,198.4 um2 of cells, 1,264.0 um2 of macros)
   * - ``tinos_cpe``
     - 489.024 x 90.180
     - 493.344 x 94.500 (aspect 5.22)
     - pool region 158.976 um wide, channels 11.664 um

The die of the whole block is therefore 46,621 um2 (493.344 x 94.5 um).

Release 1.1 by ECO
------------------

Release 1.0 (commit 01f82e0) is signed off at both levels. A change after it
is made as a change after hand-off is: by script on release 1.0's routed top,
so that the floorplan, the clock trees, the grid and the routing that were
signed off stay as they are, and the slices are not touched.

- ``rtl/`` and the release 1.0 flow stay as they are, and make rebuilds
  release 1.0 from them. The RTL, model and bench parts of a change are
  patches in ``eco/``, which make applies in name order to a copy of the
  sources under ``build/eco/src``.
- The patched RTL is synthesized as the top is. The layout tool's netlist
  change then finds what differs between that netlist and release 1.0's
  routed top, proving nets equal by function, and the change is written to
  a file (stage ``10_patch``).
- A fresh copy of the routed top takes the change (stage ``11_eco``). Cells
  left without a load are swept. Each new flop becomes its scan twin, joins
  the chain of the nearest flop on the register tree right after that flop,
  and takes its clock from the nearest leaf buffer that drives fewer clock
  pins than the fullest leaf of the tree. New cells are legalized in the free
  rows nearest to their connections with every start cell locked.
- Setup, hold, slew and load are repaired on the touched nets and the new
  cells alone, with the same 10 ps hold margin as the release flow, while
  every other net and cell is held by dont_touch. Only the touched nets lose
  their wires and are routed again. The fillers that no new cell overlaps
  return where they stood, and the finishing stage fills the rest.
- The ECO's top has its own sign-off configuration, ``tinos_cpe_eco``, with
  the top's locked limits and a frozen table against release 1.0's top: ports,
  pins, pin order, outline, placement, the clock tree apart from the new flops,
  and the grid's layers M8, V8 and M9. Its own goals are at most 300 cells
  added and no start cell moved.

The 1 GHz grade
---------------

Release 1.2 is a second product of the same design: release 1.1's function,
``PEAK_SHARED`` included, closed at a core clock of 1,000 ps in ``func`` and
``mbist`` at SS, 0.63 V, 100 C with 5% OCV, hold also at FF, with the same
35 ps setup and 8 ps hold uncertainty. Scan shift stays at 100 MHz and
``tck`` at 50 MHz. The outline, the pins and their order are release 1.1's,
so the chip takes either grade without a change to its floorplan. Every
other target under Budgets stands.

Sources
~~~~~~~

The grade is built from the same copy of the sources as release 1.1: make
applies the patches of ``eco/`` to a copy under ``build/eco/src``, and both
levels of the grade are synthesized from it. We chose the copy over writing
the change into ``rtl/`` because ``rtl/`` must keep building release 1.0 byte
for byte, and because one copy of release 1.1's RTL cannot drift between the
ECO and the grade. The grade needed no RTL change of its own. Unlike release
1.1 it is a full build from synthesis, with its own clock trees, repair and
routing at both levels.

Module, instance, clock, mode and port names are those of release 1.1. The
grade's levels have their own names for the flow and for sign-off:

.. list-table::
   :header-rows: 1

   * - level
     - module
     - settings
     - constraints
     - sign-off configuration
   * - ``cpe_slice_1g``
     - ``cpe_slice``
     - ``flow/cpe_slice_1g``
     - ``constraints/cpe_slice_1g.*.sdc``
     - ``cpe_slice_1g``
   * - ``tinos_cpe_1g``
     - ``tinos_cpe``
     - ``flow/tinos_cpe_1g``
     - ``constraints/tinos_cpe_1g.*.sdc``
     - ``tinos_cpe_1g``

A grade's settings and constraints take the 850 MHz files and change only
what differs: the period, the fixed outline, the macro power, the top's scan
port share, its grid and its repair derate.

Budgets at 1,000 ps
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - item
     - budget
   * - core clock, ``func`` and ``mbist``
     - 1,000 ps
   * - event inputs, descriptor outputs
     - 470 ps input delay, 530 ps output delay (the neighbours' own), so
       the block keeps 530 ps in and 470 ps out, each less 35 ps
   * - slice ports
     - 300 ps on the slice side, 700 ps on the top side (30% and 70%)
   * - the block's scan ports in ``func`` and ``mbist``
     - 300 ps outside the block each way (30%, see below)
   * - resets, and paths between ``clk`` and ``tck``
     - bounded to one ``clk`` cycle, 1,000 ps
   * - SRAM power for the IR analysis
     - 3.6 mW a ``cpe_rf_128x64``, 4.8 mW a ``cpe_ram_256x64`` (3 and
       4 mW scaled with the clock and rounded up)

.. list-table:: Macro output paths at 1,000 ps
   :header-rows: 1
   :widths: 60 40

   * - item
     - ps
   * - period
     - 1,000
   * - setup uncertainty
     - 35
   * - macro clock-to-output, derated
     - 240
   * - required slack on a macro path
     - 60
   * - left for logic, flop setup and OCV
     - 665

Repair aims at zero slack, so the layout stages of the grade's top time the
SRAMs with a late derate of 1.38 in place of 1.10, about 60 ps more on the
218 ps clock-to-output, and the ledger reads of the pool decision are
repaired to the 60 ps margin. Sign-off and the project's checks use 1.10.

At 850 MHz the block's scan ports keep 40% of the cycle outside the block in
``func`` and ``mbist``. The head of the ``tck`` chain needs about 50 ps of
hold delay at its ``scan_in`` in shift, where its flops take ``clk`` through
the ``tck`` clock mux, later than the other registers. In ``func`` the same
wire is a path from ``clk`` to ``tck``, bounded to one cycle and counted from
the port. At 1,000 ps a 40% share leaves no room for both, so the grade keeps
30% (300 ps). The scan ports carry no data outside shift.

Slice area
~~~~~~~~~~

The 54% starting utilization set the outline at RTL freeze and is not
applied again. The grade's slice keeps the outline (73.008 x 88.020 um core)
and starts at 54.5% (2,239.3 um2 of cells, scan flops counted at their own
area, and 1,264.0 um2 of macros). Trial placements and global routes of the
same netlist on narrowed cores (run record R30, section Slice area) routed
without overflow up to 61.4% and overflowed at 61.8%, so a slice of the
grade may start at 61% at most. That leaves 416.7 um2 for any slice change,
and a 128-bit register stage of scan flops takes 46.7 um2 of it. The
floorplan check of the grade's slice judges its starting utilization against
the 61%.

Drop-in
~~~~~~~

The outline (493.344 x 94.5 um for the block, 75.168 x 90.18 um for the
slice) is bounded from both sides by the grade's locked limits. The top's
sign-off configuration has a frozen table against release 1.1's final layout
that keeps its ports, pins, pin order and outline. The supply pins (the M9
straps) are release 1.1's too.

Power and IR
~~~~~~~~~~~~

The IR shares are unchanged: 1.5% of each rail in each level and 3% a rail
in all. Dynamic power rises with the clock, and the drop of release 1.0's top
(1.32% on ``VDD`` by the project's analysis) would pass 1.5% at 1 GHz. The
drop peaked in the pool's accounting logic between the two ledger columns,
not over the free-list macros. The grade's top therefore has two bands of
narrow M8 straps, ``VDD`` and ``VSS``, in each gap of the M8 mesh over the
pool, under the unchanged M9 mesh. They shorten each cell row's run on M5 to
M8. Blockages keep the bands out of the test strip and the channels, so
that the M9 straps there stay as released.

Spare cells (release 1.3)
-------------------------

Release 1.3 is the 1 GHz grade's production base. It has release 1.2's
function, clock, outline and pins, and holds groups of spare cells in both
levels, so that a later change of a few dozen gates and flops can be made by
changing metal and vias alone: M1 to M5 in the slice and M1 to M7 at the
top, with M8 and M9 kept. Release 1.3 makes no such change itself, and the
change that will use the spares is not known, so the groups are spread
evenly over every region that holds standard cells.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - settings
     - constraints
     - sign-off configuration
   * - ``cpe_slice_1g_spares``
     - ``cpe_slice``
     - ``flow/cpe_slice_1g_spares``
     - ``constraints/cpe_slice_1g.*.sdc``
     - ``cpe_slice_1g_spares``
   * - ``tinos_cpe_1g_spares``
     - ``tinos_cpe``
     - ``flow/tinos_cpe_1g_spares``
     - ``constraints/tinos_cpe_1g.*.sdc``
     - ``tinos_cpe_1g_spares``

Both levels take the grade's design descriptions, sources and constraints.
Their settings include the grade's and add the spare group
(``flow/lib/spare_cells.tcl``) and the grid of each level. Module, instance,
clock, mode and port names are those of release 1.2.

Spare group
~~~~~~~~~~~

Each group holds the kinds that a small logic change needs and the kinds
that the grade's own logic uses most. In the routed netlists of release 1.2
(fill, taps and decaps left out) these were the most common:

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - most common kinds, share of cells
   * - ``cpe_slice_1g``
     - 16,198
     - SDFH 22.3%, INV 16.6%, HB1 8.6%, AO32 8.5%, BUF 8.3%, AO221 4.7%,
       AO21 3.7%, OA332 3.4%, AND2 3.0%
   * - ``tinos_cpe_1g``
     - 59,018
     - SDFH 20.5%, INV 15.0%, BUF 13.9%, HB1 6.7%, AO32 5.0%, NOR2 4.4%,
       OA332 4.3%, AO331 3.8%, OA222 2.4%, AND2 2.1%

The hold buffers (HB) are repair's, not logic. The group takes the scan
flop, inverters and buffers in two strengths, the basic two-input gates,
and the complex kinds common to both levels (AO32, AO21, OA332). The
library has no mux cell, so an AO22 with its own select inverter serves as a
two-input mux. Every cell is LVT, the flavour that synthesis maps to.

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - use
   * - ``INVx1_ASAP7_75t_L``
     - 2
     - inverter, and the mux's select inverter
   * - ``INVx2_ASAP7_75t_L``
     - 1
     - stronger inverter
   * - ``BUFx2_ASAP7_75t_L``, ``BUFx4_ASAP7_75t_L``
     - 1 each
     - buffers of two strengths
   * - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``,
       ``AND2x2_ASAP7_75t_L``, ``OR2x2_ASAP7_75t_L``
     - 1 each
     - two-input gates
   * - ``XOR2x1_ASAP7_75t_L``, ``XNOR2x1_ASAP7_75t_L``
     - 1 each
     - parity and compare
   * - ``AOI22x1_ASAP7_75t_L``, ``OAI22x1_ASAP7_75t_L``
     - 1 each
     - and-or and or-and
   * - ``AO22x1_ASAP7_75t_L``
     - 1
     - two-input mux with the second ``INVx1``
   * - ``AO32x1_ASAP7_75t_L``, ``AO21x1_ASAP7_75t_L``, ``OA332x1_ASAP7_75t_L``
     - 1 each
     - the common complex kinds
   * - ``SDFHx1_ASAP7_75t_L``
     - 4
     - the design's scan flop
   * - ``TIELOx1_ASAP7_75t_L``, ``TIEHIx1_ASAP7_75t_L``
     - 1 each
     - the group's own constants

A group is 23 cells and 12.42 um of row, 3.353 um2. It stands in four rows
of 3.186 um (59 sites), flops in the west, so that a group is nearly square
and fits the 6 um rows between the pool's macro columns.

Count and placement
~~~~~~~~~~~~~~~~~~~

The count follows from a distance rule: every placed standard cell lies
within 20 um (Manhattan, from the cell's centre to the centre of the
group's bounding box) of a group, after legalization. On a regular grid of
n by m groups over a W by H region, the farthest point is W/2n + H/2m away.
Cells in a top channel or in the test strip can be reached only from inside
it, since the slices lie between.

.. list-table::
   :header-rows: 1

   * - region
     - size (um)
     - grid
     - farthest point (um)
     - groups
   * - slice core
     - 73.008 x 88.02
     - 4 x 5 (4 x 4 leaves 20.1)
     - 17.9
     - 20
   * - top, test strip
     - 6.048 x 90.18
     - 1 x 3
     - 18.1
     - 3
   * - top, each channel
     - 11.664 x 90.18
     - 1 x 4 (1 x 3 leaves 20.9)
     - 17.1
     - 4 each
   * - top, pool region
     - 158.976 x 90.18
     - 10 x 4
     - 19.2
     - 40

The top holds 51 groups. A grid point that falls on a macro or its 2.16 um
keep-out moves to the nearest free place of the group's size, on the rows
and clear of taps; the distance check after legalization judges the result.
The channels hold no rows reserved for repeaters, so their groups stand on
each channel's middle, and repair places its buffers around them.
The groups are inserted as the last step of the global placement stage,
fixed, so that the database which CI checks already holds them.

The slice's 20 groups take 67.1 um2, which raises its starting utilization
from 54.5% to 55.6% against the 61% ceiling (section The 1 GHz grade, Slice
area) and leaves 349.6 um2 of the 416.7 um2 for a later change of the
floorplan. The top's 51 groups take 171.0 um2, 1.9% of the 9,141 um2 of
release 1.2's top cells.

Ties and protection
~~~~~~~~~~~~~~~~~~~

Every spare input is held by its own group's tie-low cell, never by a supply
rail, so that a change can lift an input and wire it in metal. The tie-high
cell's output is left for such a change. Spare outputs are open. The spare
flops take their clock from the tie-low cell, so they are out of the clock
tree and out of the scan chains. A change that uses one wires its clock from
the nearest leaf of the tree, about 3.4 fF on a leaf buffer and about 2 ps
of hold at FF on a ``BUFx4`` leaf, and states whether the flop joins a chain.
The spares and their tie nets are marked do-not-touch, so repair, the clock
tree builder and fill cannot resize, move, buffer or remove them.

The floorplan check holds, on the placed and on the final layout of each
level: the group count and each group's contents, the distance rule, every
spare input on its own group's tie cell, no spare output loaded, no spare
flop in a chain or on a clock net, and every spare where the map written at
insertion put it, with the same cell and orientation.

Bench figures
-------------

The self-checking top-level testbench plays the transport and DMA blocks
against a reference model and prints each figure as a ``FIGURE`` line.
Sign-off compares the figures with the limits below.

During a measurement the bench holds ``desc_ready`` high, answers each step
descriptor with one ``COMPLETION`` after a random delay, sends some arrivals
ahead of their ``START``, and keeps enough operations active that no slice runs
out of work. Because each step returns one completion and the descriptor
stream carries one word a cycle, three events a cycle need steps that wait for
two arrivals or more on average. An event window opens and closes in a cycle
in which a beat is taken, after at least 800 cycles of traffic, so the lane
buffers and queues are about as full at both ends. It lasts at least 3,000
cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 13 50 15

   * - figure
     - run
     - measured as
     - limit
   * - ``events_per_cycle``
     - workload
     - data events taken at the event port over the cycles of the window
     - 3.0 at least
   * - ``slice_events_per_cycle``
     - slice_alone
     - the same, with all events steered to one slice
     - 1.0 at least
   * - ``pool_allocs_per_cycle``
     - workload
     - ``ALLOC_GRANTS`` over ``ALLOC_WAIT``, grants per cycle with a request
       at the pool
     - 1.0 at least
   * - ``pool_frees_per_cycle``
     - workload
     - ``FREES`` over ``FREE_WAIT``, frees per cycle with a free queued
     - 1.0 at least
   * - ``grant_latency_cycles``
     - workload
     - cycles of an uncontended request, from cycle 0 to the last as in
       section Grant latency, on the slowest of the four slices
     - 10 at most
   * - ``grant_latency_pins_cycles``
     - every run of ``make bench-pins``
     - the longest of all requests at the four slices' pins, counted the
       same way (the project's own check, outside sign-off)
     - 10 at most
   * - ``bist_cycles``
     - bist
     - ``clk`` cycles from the rising edge of ``bist_start`` to the rising
       edge of ``bist_done``
     - 20,000 at most

The bench prints each rate to three decimals and sign-off judges the
printed figure, so a ``slice_events_per_cycle`` of 0.9995 passes as 1.000.
The project's own port test
``make unit-slice-rate`` runs one slice alone with every completion 5 to 30
cycles after its descriptor, which gives bursts of completions, over 160
seeds of programs with waits of 2 to 3 and counts of 0 to 4, and 160 seeds
each of two burstier shapes (waits of 0 to 1, and waits of 1 to 2 with
counts of 1 to 4). It compares the events taken in each window with its
cycles exactly and fails on any window below one event a cycle.

The two pool figures come from a second phase of the workload run, with steps
of three and four buffers and of one to four at random. Its counters are
cleared by configuration writes and read 3,000 cycles later. A third phase
repeats the measurement on 32 even communicators (128 to 190, eight steered to
each slice), so every ledger access falls in one macro. It prints its rates on
a plain line and fails below one allocation and one free a cycle. A fourth
phase keeps that traffic going and reads the four pool counters again 34,000
cycles after clearing them, so that more than 32,768 frees carry their low
halves into the upper halves. A count of grants or frees must not exceed its
count of waiting cycles, and neither may exceed the cycles between the clear
and the read. The workload run also gives the activity for power analysis.

The bench sees neither ``alloc_*`` nor the grant register, so it takes the
grant latency from the ports as a difference. Once the workload's traffic has
drained, it starts on each slice in turn an operation of one step with a
count of 0 and then one with a count of 1, each alone on the idle engine with
``desc_ready`` high, and counts the cycles from the beat that carries the
``START`` to the one that takes the descriptor. Both steps pass the same
stages from the event port to their admission entry and from the slice's
descriptor register to ``desc_data``. From the entry, the count-1 step leaves
as the request on ``alloc_*`` (cycle 0) in the cycle in which the count-0 step
leaves as its descriptor, and its descriptor leaves from the grant register
(the last cycle) as the count-0 one left from the entry. The difference is
therefore the number of cycles from cycle 0 to the last (12 and 18 cycles at
the ports, 6 on every slice, in the RTL). This rests on the one register
through which the admission unit sends each of the three (section Admission
unit). A stage more on the request or grant side raises the figure, and one
on the count-0 descriptor alone would lower it. The run fails when a slice
counts more than 10. The project's port test of the starvation reservation
also measures it, on slice 3, and fails on any figure other than the RTL's
6, since on the idle engine a grant finds its credit and leaves from the
grant register.
