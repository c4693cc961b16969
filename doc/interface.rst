Tinos-CPE interface
===================

This note defines what is seen at the ports of ``tinos_cpe`` and of each
``cpe_slice``, the event, descriptor and reply formats, and the register map.
It is written to verify from. Where two requests can meet on one address or
resource, the outcome is given below, or the order is stated to be free.

All times are in cycles of ``clk`` unless a ``tck`` cycle is named. Bit 0 is
the least significant bit of every field.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 850 MHz (1.176 ns), or 1 GHz (1.000 ns) in the 1 GHz
       grade of release 1.2
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, synchronized inside
   * - ``tck``
     - in
     - 1
     -
     - test-controller clock, 50 MHz, asynchronous to ``clk``
   * - ``tck_rst_n``
     - in
     - 1
     - async
     - test-controller interface reset, active low, synchronized to ``tck``
   * - ``evt_valid``
     - in
     - 1
     - clk
     - an event beat is offered
   * - ``evt_ready``
     - out
     - 1
     - clk
     - the engine takes the beat in this cycle if ``evt_valid`` is high
   * - ``evt_data``
     - in
     - 128
     - clk
     - four events, lane 0 in bits [31:0] up to lane 3 in bits [127:96]
   * - ``desc_valid``
     - out
     - 1
     - clk
     - a descriptor or reply is offered
   * - ``desc_ready``
     - in
     - 1
     - clk
     - the DMA block takes the word in this cycle if ``desc_valid`` is high
   * - ``desc_data``
     - out
     - 128
     - clk
     - one descriptor or configuration reply
   * - ``scan_en``
     - in
     - 1
     - clk
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode: macro bypass, ``tck`` registers on ``clk``
   * - ``scan_in``
     - in
     - 37
     - clk
     - scan chain inputs (see the specification for the chain map)
   * - ``scan_out``
     - out
     - 37
     - clk
     - scan chain outputs
   * - ``bist_start``
     - in
     - 1
     - tck
     - level; a rising edge requests one MBIST run of all 18 macros
   * - ``bist_done``
     - out
     - 1
     - tck
     - level; the last requested run has finished
   * - ``bist_pass``
     - out
     - 1
     - tck
     - level; valid while ``bist_done`` is high, every macro passed
   * - ``bist_fail``
     - out
     - 18
     - tck
     - fail map, one bit a macro, valid while ``bist_done`` is high

Both streams use valid/ready. A transfer happens in a cycle where valid and
ready are both high at the rising edge of ``clk``. ``evt_ready`` is driven from
a register and never depends on ``evt_valid`` or ``evt_data`` in the same
cycle. ``desc_valid`` and ``desc_data`` are driven from registers, and
``desc_ready`` is registered inside before it is used. Once ``desc_valid`` is
high it stays high with ``desc_data`` unchanged until the word is taken, except
through a core reset or a BIST start, which withdraw it.

Event format
------------

Each 32-bit lane of an event beat holds one event. A lane whose type is
``NOP`` holds no event, so a beat carries zero to four events. Events of one
beat are taken in lane order, lane 0 first.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - [31:28]
     - ``type``
     - event type, below
   * - [27:20]
     - ``comm``
     - communicator (data events)
   * - [19:13]
     - ``op``
     - operation index within its slice (data events)
   * - [12:8]
     - reserved
     - ignored
   * - [7:0]
     - ``step``
     - first step-table index (``START`` only)

For configuration events bits [27:16] hold a 12-bit register address and bits
[15:0] hold the write data (``CFG_WRITE``) or a read tag (``CFG_READ``) that
comes back in the reply.

.. list-table::
   :header-rows: 1

   * - type
     - name
     - effect
   * - 0
     - ``NOP``
     - no event
   * - 1
     - ``ARRIVAL``
     - a message from a peer has arrived for operation ``op``
   * - 2
     - ``COMPLETION``
     - the DMA block has finished the descriptor of the operation's current step
   * - 3
     - ``START``
     - start operation ``op`` on communicator ``comm`` at step ``step``
   * - 4
     - ``CFG_WRITE``
     - register write, answered by one reply
   * - 5
     - ``CFG_READ``
     - register read, answered by one reply
   * - 6 to 15
     - reserved
     - dropped at the ingress and counted in ``BAD_EVENTS``

Data events (types 1 to 3) are steered by the steering table entry of their
``comm`` to one of the four slices. An operation is named by its slice and its
``op``, so software must send every event of one operation with one ``comm``.

Descriptor and reply format
---------------------------

Bits [127:124] give the word's kind. Kinds 0 to 3 are step descriptors, kind
15 is a configuration reply.

.. list-table:: Step descriptor
   :header-rows: 1

   * - bits
     - field
     - description
   * - [127:124]
     - ``kind``
     - step kind from the step table: 0 send, 1 receive, 2 notify, 3 reserved
   * - [123:122]
     - ``slice``
     - slice that issued the step
   * - [121:114]
     - ``comm``
     - communicator
   * - [113:107]
     - ``op``
     - operation index
   * - [106:99]
     - ``step``
     - step-table index of the step
   * - [98:96]
     - ``count``
     - number of staging buffers, 0 to 4
   * - [95:92]
     - reserved
     - zero
   * - [91:48]
     - ``handle``
     - four 11-bit handles, handle 0 in [58:48]; slots at or above ``count`` are zero
   * - [47:32]
     - ``peer``
     - peer rank from the step entry
   * - [31:0]
     - ``tag``
     - bits [63:32] of the step entry, for the DMA block

.. list-table:: Configuration reply
   :header-rows: 1

   * - bits
     - field
     - description
   * - [127:124]
     - ``kind``
     - 15
   * - [123:122]
     - ``source``
     - 0 to 3 for a slice register, 0 for a top register
   * - [121]
     - ``top``
     - 1 for a top register
   * - [120]
     - ``write``
     - 1 for the reply to a ``CFG_WRITE``
   * - [119:116]
     - ``status``
     - 0 done, 1 refused by the handle bound, 2 no such register, 3 busy (retry)
   * - [115:104]
     - ``address``
     - the register address
   * - [103:88]
     - ``tag``
     - the read tag, or the write data
   * - [87:64]
     - reserved
     - zero
   * - [63:0]
     - ``data``
     - read data, zero for a write or a status other than 0

Every ``CFG_WRITE`` and every ``CFG_READ`` gives exactly one reply. Replies from
one source (the top, or one slice) leave in the order of their requests.
Between sources, and between replies and step descriptors, the order is free.

Steps and operations
--------------------

Each slice holds 128 operations and a 256-entry step table. An operation runs
through steps of the step table, from the index that ``START`` gives, one step
after another. Each step is issued as exactly one step descriptor, and the DMA
block returns exactly one ``COMPLETION`` for it.

.. list-table:: Step-table entry (64 bits)
   :header-rows: 1

   * - bits
     - field
     - description
   * - [63:32]
     - ``tag``
     - copied into the descriptor
   * - [31:16]
     - ``peer``
     - copied into the descriptor
   * - [15:12]
     - ``wait``
     - arrivals that the step consumes before it is issued, 0 to 15
   * - [11:9]
     - ``count``
     - staging buffers, 0 to 4; 5 to 7 are taken as 4
   * - [8]
     - ``last``
     - the operation ends when this step completes
   * - [7:6]
     - ``kind``
     - copied into the descriptor
   * - [5:0]
     - reserved
     - ignored

An operation is inactive after initialization and after its last step
completes, and active from its ``START`` to then. The slice keeps, for each
operation, its communicator, current step, the arrivals received and not yet
consumed (0 to 255, saturating), and whether the current step has been issued.

- ``START`` on an inactive operation makes it active at the given step. The
  arrival count is kept, so arrivals that came before the start count toward
  the first steps. ``START`` on an active operation changes nothing and counts
  in ``ERRORS``.
- ``ARRIVAL`` adds one to the operation's arrival count, active or not.
- A step becomes ready when the operation is active, the step has not yet
  been handed to the admission unit, and the arrival count is at least ``wait``. A ready step consumes
  ``wait`` arrivals at once and asks the pool for ``count`` buffers. A step
  with ``count`` 0 needs no pool request.
- When the buffers are granted, the step's descriptor leaves and the step is
  issued.
- ``COMPLETION`` on an operation whose current step is issued frees that step's
  buffers, and moves to the next step-table entry (index plus one, modulo 256),
  or makes the operation inactive if the step was ``last``. Any other
  ``COMPLETION`` changes nothing and counts in ``STALE_EVENTS``.

A step's readiness is tested when an event for its operation is processed and
when it becomes the current step, so one event can complete a step and issue
the next one. Events for one operation take effect in the order in which they
entered the engine, and two of them in consecutive cycles are processed with
no cycle lost. Descriptors of one operation leave in step order. Between
operations the order of descriptors is free.

Buffer pool
-----------

The pool holds 2,048 staging-buffer handles (0 to 2047). A request names a
communicator ``c`` and ``n`` buffers (1 to 4) and is granted in full or
refused in full. A slice never requests more than 4, since a step's count of
5 to 7 is taken as 4, and the pool's answer to a larger count at its pins is
not defined. The pool keeps:

- ``F[c]``, the reserved floor of each communicator (configuration);
- ``Hf[c]``, the floor-held count, the handles held by ``c`` that are labelled
  floor;
- ``S``, the shared-held count, all handles labelled shared;
- ``W``, the shared watermark (configuration);
- ``D``, the dropped count, handles removed by parity errors.

For a request, the floor part is ``f = min(n, max(0, F[c] - Hf[c]))`` and the
shared part is ``s = n - f``. It is granted when the pool has ``n`` handles at
hand in that cycle, ``S + s <= W_eff`` and, while another request holds the
starvation reservation (below), ``s = 0`` and ``c`` is not the holder's
communicator. On a grant ``Hf[c]`` grows by ``f``
and ``S`` by ``s``, and the first ``f`` handles are labelled floor. Labels
travel with the handles and come back with the free, which lowers ``Hf[c]`` by
the number of floor labels and ``S`` by the number of shared labels. ``Hf`` and
``S`` are therefore exact at every decision.

``W_eff`` is ``min(W, max(0, L - R - Sum))`` where ``L = 2048 - D`` is the number of
live handles, ``R = 16`` is the reserve for handles in the push buffer and the
refill pipeline, and ``Sum`` is the sum over all communicators of
``max(F[c], Hf[c])``. Normally ``W_eff = W``. When a parity drop makes
``W_eff < W``, status bit ``BOUND_SHRUNK`` is set.

A configuration write of ``F[c]`` or ``W`` is refused (status 1) when
``Sum' + max(W', S) > L - R`` with the new value in place. So a lowered floor
or watermark gives capacity back only as the handles come back. A floor
written below ``Hf[c]`` is accepted, and new requests of ``c`` then get no
floor part until ``Hf[c]`` has fallen below the new floor. At most four
communicators can have ``Hf[c] > F[c]`` at once. A fifth such write is
answered busy (status 3) and changes nothing. A floor write that fails both
tests is answered with status 1.

Starvation reservation. A slice marks a request urgent after its step has been
refused for resources four times. An urgent request that is refused for shared
capacity takes the pool's single reservation when it is free and its shared
part with its whole floor free fits with nothing else held
(``n - min(n, F[c]) <= W_eff``). A request for which that part exceeds
``W_eff`` is refused, and takes no reservation, until ``W_eff`` reaches it
(configuration raises ``W`` or lowers a floor). While the reservation is held,
only the holder and the requests of other communicators met wholly from
their floor (``s = 0``) are granted, and no other request of the holder's
communicator. The reservation is released when the pool decides a request of
the holder and either grants it or finds that the same part,
``n - min(n, F[c])``, exceeds ``W_eff``, which a parity drop, a lowered ``W``
or a lowered floor can cause. The refusal that takes the reservation, and
every later refusal of the holder that keeps it, is answered with status 3.

While any step of a slice waits in its deferred vector, the holder is the only
step refused for resources that keeps its admission entry. Every other such
step, urgent or not, returns to the deferred vector and keeps its refusal
count there, so it is still sent urgent when it comes back. A step answered
busy keeps its entry.

At most one allocation decision and one free are made each cycle. Allocation
requests of the four slices are arbitrated in three classes, highest first:

- the step that a token names, where the token steps over the 32 pairs of
  slice and admission tag and stops at a step refused busy until that step
  wins
- other steps refused busy before
- every other request

Within a class the slices are taken round robin, so no step loses arbitration
for ever. A request that loses arbitration is answered busy (status 2) and
retried by its slice. A configuration access to ``FLOOR``, ``FLOOR_HELD`` or
``LEDGER`` takes the decision slot of one cycle, and every request at the pool
in that cycle is answered busy. Every request that arrives before the pool's
initialization has ended is answered busy as well.

Without contention a grant is back at the slice's pins four cycles after the
request left them, which is six register stages from the slice's request
register to its grant register, against the bound of ten cycles. A request
whose handles are not yet in the prefetch buffer is refused for resources.
Frees are queued per slice and taken round robin, at most one a cycle.

The free list keeps handles four to a 64-bit word, each in a 16-bit slot
(handle in [10:0], even parity over the handle in [11], [15:12] zero). A slot
whose parity is wrong when its word is read is dropped: the handle is never
granted again, ``D`` grows by one and status bit ``PARITY_DROP`` is set.

Peak of the shared count. From release 1.1 the pool keeps ``P``, the highest
value that ``S`` has held since reset or since the last write of
``PEAK_SHARED``. ``S`` is sampled as it stands at the start of each cycle,
before the grants and frees decided in that cycle, which it shows from the
next cycle on. The rules are:

- in every cycle without a write of ``PEAK_SHARED``, ``P`` becomes
  ``max(P, S)`` at the end of the cycle;
- a write of ``PEAK_SHARED``, whatever its data, sets ``P`` to the ``S`` of
  the write's own cycle, so when ``S`` is not zero ``P`` never reads below
  that ``S`` afterwards;
- a read returns ``P`` as it stands at the start of the read's cycle, which is
  the highest ``S`` of the cycles from the last write (or from the first cycle
  after reset) up to the cycle before the read;
- reset sets ``P`` to 0, and ``S`` is 0 then too, so a read in the first cycle
  after reset ends returns 0.

The cycle of a register access is the cycle in which the pool decides it, the
same cycle that orders ``SHARED_HELD`` reads against grants. The pool decides
at most one top register access a cycle, so a read never meets a write of
``PEAK_SHARED`` in one cycle. The write's own reply has status 0 and data 0.

Allocation and free for one communicator in one cycle are both applied. A
configuration write of a floor is ordered with allocations: requests decided
before it use the old floor, those after it the new one. A configuration write
of ``W`` takes effect for decisions from the cycle after its reply leaves the
pool.

Register map
------------

Addresses are 12 bits. Addresses 0x000 to 0x7FF are in the top and
0x800 to 0xFFF in the slices (bits [10:9] select the slice). Widths are in
bits, and reads return the value zero-extended to 64 bits.

- ``BAD_EVENTS``, ``STALE_EVENTS`` and ``ERRORS`` stop at 0xFFFF.
- The 32-bit counters and the two 24-bit counts in ``LEDGER`` wrap.
- A write to a register marked "write clears" clears it whatever the data.
- A read of a write-only register (``INJECT``, ``STAGE``) gets status 2.
- A write takes the register's low bits and ignores the rest of the 16 data
  bits.

.. list-table:: Top registers
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x000 + c
     - ``STEER[c]``
     - read, write
     - slice of communicator ``c`` (2 bits), reset 0
   * - 0x100 + c
     - ``FLOOR[c]``
     - read, write
     - ``F[c]`` (12 bits), checked against the handle bound, reset 0
   * - 0x200
     - ``WATERMARK``
     - read, write
     - ``W`` (12 bits), checked against the handle bound, reset 0
   * - 0x201
     - ``STATUS``
     - read, write 1 to clear
     - bit 0 ``PARITY_DROP``, bit 1 ``BOUND_SHRUNK``. A bit that is set
       again in the cycle of the clear stays set, and ``BOUND_SHRUNK`` is
       set in every cycle while ``W_eff < W``.
   * - 0x202
     - ``DROPPED``
     - read
     - ``D`` (12 bits)
   * - 0x203
     - ``INJECT``
     - write
     - with bit 0 set, invert the parity of slot 0 of the next free-list
       word written. With bit 0 clear, cancel an injection not yet made. A
       write of 1 while an injection waits changes nothing.
   * - 0x204
     - ``SHARED_HELD``
     - read
     - ``S`` (12 bits) at the start of the cycle in which the pool decides
       the read, as for ``PEAK_SHARED``
   * - 0x205
     - ``BAD_EVENTS``
     - read, write clears
     - reserved event types dropped (16 bits), counted in order with the
       top register accesses, so a read counts every reserved event that
       entered before it and none after
   * - 0x206
     - ``PEAK_SHARED``
     - read, write clears
     - ``P`` (12 bits), the highest ``S`` since reset or the last write. A
       write restarts it from the ``S`` of its own cycle. From release 1.1;
       release 1.0 answers status 2 here.
   * - 0x208
     - ``ALLOC_WAIT``
     - read, write clears
     - cycles in which the pool answers at least one allocation request
       (granted, refused or busy), one for a lone request (32 bits)
   * - 0x209
     - ``ALLOC_GRANTS``
     - read, write clears
     - allocation requests granted (32 bits)
   * - 0x20A
     - ``FREE_WAIT``
     - read, write clears
     - cycles with at least one free waiting in the pool's free queues, one
       for a lone free (32 bits)
   * - 0x20B
     - ``FREES``
     - read, write clears
     - frees taken (32 bits)
   * - 0x300 + c
     - ``FLOOR_HELD[c]``
     - read
     - ``Hf[c]`` (12 bits)
   * - 0x400 + c
     - ``LEDGER[c]``
     - read
     - [11:0] ``F[c]``, [39:16] grants to ``c``, [63:40] refusals for resources to ``c``

Any other top address, or a write to a read-only register, gets reply status
2 and changes nothing.

.. list-table:: Slice registers (address 0x800 + 0x200 * slice + offset)
   :header-rows: 1

   * - offset
     - name
     - access
     - description
   * - 0x000 + i
     - ``STEP[i]``
     - read, write
     - a write copies ``STAGE`` into step-table entry ``i``; a read returns entry ``i``
   * - 0x100 + q
     - ``STAGE[q]``
     - write
     - bits [16q+15:16q] of the staged step entry, q from 0 to 3, kept until
       written, reset 0
   * - 0x180
     - ``STALE_EVENTS``
     - read, write clears
     - completions that changed nothing (16 bits)
   * - 0x181
     - ``ERRORS``
     - read, write clears
     - ``START`` on an active operation (16 bits)
   * - 0x182
     - ``DEFERRED``
     - read
     - steps waiting in the deferred vector (8 bits)

Any other address in a slice's range, or a write to a read-only register,
gets reply status 2 and changes nothing.

Slice registers are reached through the slice's event queue, so a
configuration access to a slice is ordered with that slice's events. A step
entry must not be written while an active operation of that slice can reach
it. A steering entry may change only while its communicator has no active
operation and no arrival counted on an inactive operation, since those counts
stay with the slice and the operation index. The new entry applies to events
taken after the write's reply has left the engine. Top register accesses
are processed one at a time in order of arrival.

Resets and test
---------------

``rst_n`` resets the core. It is synchronized and staged inside, so it acts
on every register of both levels at the same edge. Edge 1 below is the first
rising edge of ``clk`` that samples the new level of ``rst_n``.

.. list-table::
   :header-rows: 1

   * - edge
     - after ``rst_n`` falls
     - after ``rst_n`` rises
   * - 1 to 5
     - the engine runs on, ``evt_ready`` and ``desc_valid`` can be high
     - every register is still held in reset
   * - 6
     - every register takes its reset value, ``evt_ready`` and
       ``desc_valid`` are low from here
     - every register leaves reset and the initialization starts
   * - 143
     -
     - ``evt_ready`` is first high, unless a BIST start is waiting, so the
       first beat can be taken at edge 144

``evt_ready`` and ``desc_valid`` stay low from edge 6 after the fall until
the initialization after the rise has ended. A beat taken at edges 1 to 5
after the fall may take effect and may be answered up to edge 6. Work in
flight at edge 6 is lost, as is a beat taken at edge 6, and an access not
answered by edge 6 gets no reply. A word taken by the DMA
block up to edge 6 was issued, and a word offered and not taken is
withdrawn. Every operation becomes inactive with no arrivals, every count and
register above returns to its reset value, the free list holds all 2,048
handles again and ``D`` is 0. After a core reset, software must not start an
operation until the DMA block has finished or dropped every descriptor issued
before the reset and the transport block has delivered or dropped every event
for it, because the engine cannot tell a stale ``COMPLETION`` from a new one.

``tck_rst_n`` resets only the ``tck`` registers of the test interface. A BIST run
in progress continues, and ``bist_done``, ``bist_pass`` and ``bist_fail``
show its result once it has finished, a few ``tck`` cycles after
``tck_rst_n`` rises. Edge 1 is the first rising edge of ``tck`` that samples
the new level of ``tck_rst_n``. After a fall the ``tck`` registers run on
through edge 3 and take their reset values at edge 4. After a rise they leave
reset at edge 4, and a ``bist_start`` level that is high at that edge is not a
new start. After power-up, ``tck`` must run and ``tck_rst_n`` must be held low
for at least two ``tck`` cycles before ``rst_n`` rises. ``tck`` may stop after
that.

A rising edge of ``bist_start`` starts one MBIST run of all 18 macros, at
once across the slices and the pool. A start during a core reset or its
initialization waits until the initialization ends. A start while a run is in
progress is ignored. A core reset ends a run and clears its result. The run
overwrites every macro, so from its start ``evt_ready`` and ``desc_valid``
stay low until the next core reset. ``bist_done`` falls within a few ``tck``
cycles of a new start and rises when the run ends. A set bit of ``bist_fail``
marks a failing macro:

.. list-table::
   :header-rows: 1

   * - bits
     - macros
   * - [3:0]
     - pool free list, word address bits [1:0] = 0 to 3
   * - [5:4]
     - pool ledger, even and odd communicators
   * - [8:6]
     - slice 0: ``ctx_lo``, ``ctx_hi``, step table
   * - [11:9]
     - slice 1, same order
   * - [14:12]
     - slice 2, same order
   * - [17:15]
     - slice 3, same order

Slice ports
-----------

Each ``cpe_slice`` is a hardened partition with the ports below. Every
functional input is registered on the slice side right at its pin, and every
functional output comes from a register with at most a buffer before its pin.
The top registers every slice output and drives every slice input from a
register, so each crossing of the slice edge is a single flop-to-flop path.
Scan and static test inputs are not registered.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous core reset from the top, active low
   * - ``evt_valid``
     - in
     - 4
     - event slot valid, slots filled from 0 upward
   * - ``evt_data``
     - in
     - 128
     - four 32-bit events in the top-level format, slot 0 in [31:0], oldest first
   * - ``evt_credit``
     - out
     - 1
     - one event-queue entry was read; the top starts with ``EVQ_DEPTH`` credits
   * - ``alloc_valid``
     - out
     - 1
     - allocation request
   * - ``alloc_comm``
     - out
     - 8
     - communicator
   * - ``alloc_count``
     - out
     - 3
     - buffers, 1 to 4
   * - ``alloc_tag``
     - out
     - 3
     - admission entry, returned with the answer
   * - ``alloc_urgent``
     - out
     - 1
     - the step has been refused for resources four times
   * - ``grant_valid``
     - in
     - 1
     - answer to a request, four cycles after it left the slice's pins
   * - ``grant_tag``
     - in
     - 3
     - admission entry of the request
   * - ``grant_status``
     - in
     - 2
     - 0 refused for resources, 1 granted, 2 refused busy (lost arbitration),
       3 refused for resources while this request holds the reservation
   * - ``grant_handle``
     - in
     - 44
     - four 11-bit handles, handle 0 in [10:0]
   * - ``grant_floor``
     - in
     - 4
     - label of each handle, 1 for floor
   * - ``free_valid``
     - out
     - 1
     - free of one step's buffers
   * - ``free_comm``
     - out
     - 8
     - communicator
   * - ``free_count``
     - out
     - 3
     - handles, 1 to 4
   * - ``free_handle``
     - out
     - 44
     - handles, handle 0 in [10:0]
   * - ``free_floor``
     - out
     - 4
     - labels as granted
   * - ``free_credit``
     - in
     - 1
     - the pool took one free of this slice; the slice starts with 8 credits
   * - ``desc_valid``
     - out
     - 1
     - step descriptor or slice reply to the egress
   * - ``desc_data``
     - out
     - 128
     - top-level descriptor or reply format with bits [123:122] zero, which
       the egress fills with the slice index
   * - ``desc_credit``
     - in
     - 1
     - the egress took one word of this slice; the slice starts with 4 credits
   * - ``bist_sel``
     - in
     - 1
     - sticky test flag and collar select, high from a BIST start to
       the next core reset; while it is high no request, free or descriptor
       leaves the slice
   * - ``bist_run``
     - in
     - 1
     - one-cycle pulse that starts the slice's BIST engine
   * - ``bist_done``
     - out
     - 1
     - the engine has finished (level until the next ``bist_run`` or reset)
   * - ``bist_fail``
     - out
     - 3
     - ``ctx_lo``, ``ctx_hi``, step table, valid with ``bist_done``
   * - ``init_done``
     - out
     - 1
     - the slice has finished its initialization after reset
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - static test mode
   * - ``scan_in``
     - in
     - 5
     - scan chain inputs
   * - ``scan_out``
     - out
     - 5
     - scan chain outputs, tied low in the RTL and driven after scan insertion

The request, grant, free and descriptor links carry one transfer a cycle at
most. An allocation request always gets exactly one answer. Frees and
descriptors are sent only against credits, so the top never drops one.
