Tinos-CPE integration notes
===========================

What a chip integrator takes from this repository, and what the block
expects from the chip around it. The port behaviour is in the interface
note; the reasons for each choice are in the specification. Figures name
the run that measured them (see ``runs/``).

Hand-off views
--------------

``make handoff`` writes them under ``build/handoff``, one folder a level,
from the committed sources. A rebuild from a clean clone gave the same files
byte for byte (run R20).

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
     - the scan chains: each chain's pins and its flops in shift order

The 18 SRAM macros (``fakeregfile_128x64`` and ``fakeram_256x64``) stand in
the GDS as empty cells at their places, and in the netlists as instances of
the macro names. The chip's stream-out must take their layouts from the
memory provider, and their timing rests on typical-only views derated by
10% (specification, section Timing).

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

``VDD`` and ``VSS`` are 23 vertical M9 straps each, 1.6 um wide at a pitch
of 21.6 um, over the full height of the block. The supply is 0.7 V.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - power of the block, vectorless at the typical corner
     - 163.7 mW, of which 22.2 mW a slice
     - IR budget run (R16), on the layout of R22
   * - power of one slice with the workload's activity
     - 25.5 mW
     - slice sign-off (R22)
   * - power of the top's own cells with the workload's activity
     - 39.4 mW, of which 28.3 mW in its six register files; 141.6 mW with
       four slices at 25.5 mW
     - instance table of the sign-off command's stopped power check of the
       top (R24), not a signed-off figure
   * - static drop, top level
     - 1.35% on ``VDD``, 1.23% on ``VSS``
     - IR budget run (R16)
   * - static drop, slice and top added
     - 1.91% on ``VDD``, 1.65% on ``VSS``, against 3%
     - IR budget run (R16)

Both drops take every M9 strap as a source along its whole length, so
they assume that the chip's grid feeds each strap of the block. The drop
of the chip's own grid and bumps comes on top of them. The sign-off
command's power and IR checks of the top do not run on this hierarchy
(``signoff/pending``).

Clocks
------

- ``clk``: 1,176 ps (850 MHz) in ``func`` and ``mbist``, 10 ns in
  ``shift``. The block was closed with 35 ps of setup and 8 ps of hold
  uncertainty and 5% OCV. Its insertion delay from the ``clk`` pin to the
  296 stream port registers is 395 ps at SS, 291 ps at TT and 231 ps at FF
  on average, with 9.1 to 9.8 ps of skew among them; over all registers
  the skew is 36.3 ps (top sign-off, R22).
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
  (scan shift script, R16). Slice ``s`` chain ``k`` uses ``scan_in[5s + k]``
  and ``scan_out[5s + k]``; top chain ``m`` uses ``scan_in[20 + m]`` and
  ``scan_out[20 + m]``. Scan flops are mux-D flops with ``scan_en`` as shift
  enable, and ``scan_mode`` high for the whole test; in ``scan_mode`` each
  macro reads back its bypass register (specification, section Scan). A
  load takes 722 shift cycles, 7.2 us at 100 MHz. ``scan_chains.tsv`` lists
  each chain's flops in order, for pattern generation; no test patterns
  come with the block.
- Memory BIST: a rising edge of ``bist_start`` runs March C- on all 18
  macros at once in 2,628 ``clk`` cycles (bench run ``bist``);
  ``bist_done``, ``bist_pass`` and ``bist_fail`` give the result on ``tck``.
  The run overwrites every macro, and the event and descriptor ports stay
  shut until the next core reset (interface note, section Resets and test).
- Modes: ``func``, ``shift`` and ``mbist`` set ``scan_mode``, ``scan_en``
  and the test flag by case analysis (specification, section Modes).

Open items
----------

The block is not signed off as a whole: the top's sign-off is open on its
power and IR checks, which the sign-off command cannot run on this
hierarchy, and the project's figures above stand in. The README lists
every open item.
