..
   ==========================================================================
   15_top_to_gds.rst : the top's pins, turn buffers, global and detailed route
   ==========================================================================

=========================================================
Run 15: brivel_gpe from placement to GDS and sign-off
=========================================================

The top of ``3c9eb75`` built with ``make top-cts``, ``make
top-global-route`` (eight threads) and ``make top-route`` (twelve threads)
on the partition views of run 13. Figures are the flow's own at SS in func
unless stated, on views that rest on the typical-only SRAM views, so they
are estimates.

What changed since run 14
=========================

* The top's descriptor and verdict pins stand only beside the corridor,
  not beside ``u_pipe0`` and ``u_pipe5`` (``abdec62``).
* A turn buffer at the mouth of each channel for every net on a
  partition's descriptor or verdict pins, held in place through global
  placement, so that placement and repair work on one corridor segment and
  one channel segment instead of a Steiner route across the partitions
  (984 buffers, ``flow/brivel_gpe/turns.tcl``). The first try buffered
  the whole net of a partition input, which put the slice's own loads
  behind the turn (placed WNS -342 ps); a partition input now has only its
  pin behind the buffer.
* The tree stage connects the supplies of its taps and pads before it
  holds them: the supply connection skips dont_touch cells, so runs 08 to
  14 left every clock tap and pad without VDD and VSS.
* Global route: M2 and M3 adjusted to 0.6 and 0.4, the other layers to
  0.25, thirty rounds, and repair at global route again (``3c9eb75``).

=========================  ============  ============  ==============
Figure                     placement     tree stage    global route
=========================  ============  ============  ==============
setup WNS, SS              -36.1 ps      -160.8 ps     -267.8 ps
setup TNS, SS              -3,120 ps     -36,027 ps    -12,872 ps
hold, FF                   n/a           +14.9 ps      +14.9 ps
hold buffers               n/a           3,780, 8.2%   4,437, 9.4%
SLVT share                 n/a           8.7%          13.4%
overflowed gcells          n/a           n/a           0
=========================  ============  ============  ==============

The placed WNS meets the placement goal of -50 ps. Global routing of the
tree-stage database with the flow's earlier settings (three rounds, 0.25
on every layer) left 4,198 overflowed gcells and a WNS of -304 ps; with
the new adjustments it ended without overflow in 234 s, at -474.8 ps
before repair. The repair at global route took 30 minutes.

Worst paths at global route
===========================

* The top's own scan inputs to the heads of its chains in func (``scan_in``
  to ``request_data[5]`` SI, -267.8 ps): the constraints hold the scan
  ports to 10% of the period, and the chain heads lie up to 900 um from
  the scan pins on the south edge, east of the monitor.
* Verdicts of ``u_pipe1`` and ``u_pipe2`` to the verdict slices at the east
  end, about 650 um.
* ``u_pipe5``'s ``desc_ready`` back to the descriptor slices at the west
  end, about 900 um, into the enables of 130 slice registers.

The picture ``brivel_gpe_placed.png`` beside this record showed the placed
top of this run (``make top-image``), until run 16 replaced it: the slices at both ends of the
corridor, the turn buffers at the six channel mouths, and the hold buffers
in the channels beside each partition's descriptor pins.

Detailed route, final database and GDS
======================================

``make top-route THREADS=12`` routed the top in 55 minutes (with a CI dry
run sharing the machine for part of it). The router's violation count
fell over five passes as 4,791, 587, 338, 11 and 0. ``make top-final
top-publish`` then reported no antenna violation (``check_antennas``) and
merged the six partition GDS of run 13 into the top's GDS.

``make check-final DESIGN=brivel_gpe`` on the final top::

   hold_buffers   pass 4437 buffers, 323.5 um2, 9.4% of 3453 um2 of cells (limit 10%)
   slvt           pass 3240 of 24267 cells, 13.4% (limit 32%)
   channels       pass 6 partitions, widest channel 12.000 um (limit 12 um)
   chains         pass 16 chains of 143 to 191 flops (limit 200), 2578 of 2578 scan flops on a chain, 0 not ending on their own scan_out
   balance_shift_a pass 9 chains of 159 to 160 flops
   balance_shift_b pass 4 chains of 143 to 143 flops
   balance_shift_c pass 3 chains of 190 to 191 flops

Own checks on the final top
===========================

``make sim-netlist-top`` (final top netlist with the final partition
netlist of run 13, Icarus): ``shift PASS 208 chains of 71 to 191 flops``
with ``scan_mode`` set through TEST_CTRL, BIST of six pipes through the TAP
``PASS`` clean (``BIST_STATUS 041041041``) and with one defect (pipe 3,
macro 9, found at its index); ``sim_top_netlist: PASS in 980 s``.

``make -j2 flat-timing`` (both final netlists, SPEFs extracted from the
final databases, one corner a session) fails in every session. Worst
figures::

   ss_func     setup -202.2 ps, 947 endpoints: u_pipe3 desc_ready to u_desc_slice3 skid registers
   ss_func     hold  -37.1 ps, 26 endpoints: bist_mode[4] to u_pipe4/u_bist.second
   ff_func     hold  -67.1 ps, 222 endpoints: the same path
   ss_shift    setup -3,289.5 ps: scan_in[202] to u_desc_slice3 SI
   ss_shift    hold  -689.1 ps, 140 endpoints: request_data[9] to cmd_addr[5] SI
   ss_capture  setup -5,656.1 ps: scan_en to the SE pins of the slices
   skew        core_clk 922.4 ps at SS (shift generator at 24 ps, partition
               SRAM write registers at 947 ps); shift_a 756.2, shift_b 165.3,
               shift_c 221.1 ps at SS; fabric_clk 14.2 and tck 37.8 ps pass

Read of the failures:

* In shift and capture, the fabric-domain registers shift on phase A, but
  the fabric tree is built plainly and is not balanced with phase A's taps
  (285 ps against about 1,040 ps at SS). That gives the shift hold misses
  between fabric and core registers on one chain and most of phase A's
  spread.
* ``core_clk``'s spread counts the shift generator's registers, which sit
  on the root ahead of the muxes by design; the balanced registers alone
  were not separated in this run.
* ``scan_en`` has a setup false path in the flow (``read_tree_sdc``), so
  its tree was never repaired for setup at the top; in capture it misses
  by 5.7 ns against the 10 ns clock.
* The top's scan inputs reach chain heads up to 900 um away.
* Hold from the top's ``bist_mode[4]`` register to ``u_pipe4/u_bist.second``
  inside the partition: the clocks and exceptions of the two ends were not
  read in this run.

Sign-off
========

A first subset run (``--only placement,...,electrical -j 8``) was stopped
after equiv, structure, antenna and LVS had reported; LVS stopped at
``gds/cells``: "gpe_pipe is not drawn as in its library". The cause, read
from the GDS: the flow's ``def2stream.py`` reads every GDS into one layout,
and KLayout adds a cell's content to any cell of the same name, so every
standard cell inside ``gpe_pipe`` was drawn twice and the partition's and
the top's ``VIA_VIA45_1_2_58_58`` (with other cuts) became their union.
``flow/lib/merge_gds.py`` (``d3e2cfe``) merged the GDS again from this
run's DEF, keeping each block as drawn.

Whole run
---------

``signoff run signoff/brivel_gpe.toml`` (every check, default threads) on
this run's final database with the GDS merged again, the configuration and
SDCs of ``036d064`` (the scan port constraints) and the partition views of
``d3e2cfe`` (extracted before the corner is set), so timing reads the
partition slower than this layout was repaired for. It ran beside run 16,
and after 3.6 hours, during its routing check, the kernel's out-of-memory
killer ended it (18.6 GB resident, with run 16's detailed route on the
machine): routing, levels, goals, faults and record never reported, and
no report.json was written. The summary lines it printed::

   PASS  lock, size, structure, design, equiv, bench, coverage, mutants,
         constrained, exceptions
   FAIL  rtl, gatesim, placement, lvs, macros, power, parasitics, corners
         (each only on its stale pending row: nothing fails under it)
   N/A   antenna       the kit has no antenna rules
   OPEN  grid          5 of 7: VDD and VSS have no block pin and no power.sources
   OPEN  crossings     3 of 6: 264 crossings in func and bist, 295 in capture unlisted
   OPEN  drc           3 of 6 (615 of 3,072 windows): M9.W.5 19, M4.S.2 90, M4.W.3 422 markers
   OPEN  ir            0 of 2: no power.sources
   OPEN  electrical    12 of 25: slew over 0.32 ns on 72 pins at SS (worst 0.419 ns)
   OPEN  slack         48 of 72: setup -317.7 ps SS func; hold -107.6 ps SS, -72.5 ps FF func
   OPEN  clocks        40 of 56: clk drives the shift generator with no tree;
                       core_clk port register skew 753.8 ps at SS
   FAIL  sdc           36 of 40: shift_a_out's output delay against the mean arrival

LVS passes on the merged GDS (metal and vias traced to the cells' pins;
the kit has no LVS deck, and ``gpe_pipe`` is traced to its pins, not
inside). The mutants check passes with four survivors noted, in
``gpe_sram_counter.sv`` line 33 (two), ``gpe_command.sv`` line 94 and
``gpe_bist.sv`` line 100.

Read of the misses:

* grid, ir: the bump list was written to the build only. Since
  ``d3e2cfe`` the configuration includes its committed copy. Checking the
  points against the straps showed 339 of the 1,017 off the metal: pdngen
  places a strap's centre at its offset, and the flow gave it the strap's
  edge, so the 20 um M9 straps lay 10 um west of their bump columns since
  run 05. The top's own shift drop read VSS 66.6% on this grid; with every
  point on its strap (run 16) it still reads 56.9%, so the points were not
  its cause.
* drc: the M9 straps were 20 um wide where M9 allows 2 um. The M4 markers
  lie inside ``u_pipe1``, where its two ``u_front.g_bank`` SRAMs abut (the
  partition's own layout); the partition's run 13 sampled other windows.
* clocks, sdc: the shift generator's ten registers sit on ``clk`` ahead of
  the muxes, with no tree. Sign-off wants a tree, port registers within
  50 ps of the mean (``shift_a_copy_q`` drives ``shift_a_out``) and port
  budgets from the mean arrival.
* slack: the hold misses run from the top's scan inputs into the
  partitions' scan inputs in func, where the new views ask more hold than
  this layout was repaired for.
* crossings: the configuration listed none. Entries were added
  (``255e2cc``); ``signoff run --only crossings`` on this layout then
  passed every item but the stale pending row.
