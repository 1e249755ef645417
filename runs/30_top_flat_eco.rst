..
   ==========================================================================
   30_top_flat_eco.rst : Vt swaps on the final top, judged by flat timing
   ==========================================================================

==============================================================
Run 30: brivel_gpe swapped by flat timing after the final ECO
==============================================================

Run 29's final top left two of the five figures of its repair short of
those given before run 28: flat setup (-18.1 ps against -9.2 ps) and the
top's shift drop on VSS (3.29% against 3.27%). Its shift_b spread had
also grown from 99.0 to 104.0 ps at SS, over the 100 ps limit. Run 30 is
a new stage after the final ECO, ``5_8_flat_eco``
(``flow/brivel_gpe/flat_eco.tcl``, commit ``5f14898``), which changes
cell flavours only, so no wire changes. Every stage before it kept its
key, so ``make THREADS=8 build/brivel_gpe/5_8_flat_eco.odb`` ran this
stage alone, and ``make THREADS=8 top-publish`` then the final stage and
the GDS. The partition did not change. Figures that touch the SRAMs rest
on their typical-only views and the specification's SRAM power, so they
are estimates.

Causes
======

Each cause was read on run 29's final top: the first two in flat timing
(``scripts/flat_timing.tcl``, the partitions' own netlists and
parasitics), the third in the power report and voltage file of its own
shift IR run (``scripts/ir_shift.tcl``).

* Flat setup: on the path from ``u_desc_slice5.read_pointer_q`` into
  ``u_pipe5/u_front.desc_key[17]``, the final ECO's swap step left
  ``wire11505`` and ``wire2630`` at R (87.3 and 89.7 ps at SS), and
  ``_12131_``, ``_12132_`` and ``place15886`` at L. That step reads the
  views, in which the partition input is not short. Flat timing reads the
  same path at -18.1 ps.
* shift_b: of phase B's 3,706 registers, only
  ``u_desc_slice3.read_pointer_q`` is clocked before 2,044 ps, at 2,010.9
  ps at SS, since the cell ECO gives it its leaf buffer's input. Without
  it the phase spreads over 70.7 ps. ``u_pipe2``'s registers end the
  phase, at 2,114.9 ps; ``u_pipe3``'s end at 2,103.7 ps.
* Shift drop: the top's shift power is 76.9 mW, of which 0.11 mW is
  leakage, so internal power (34.4 mW) and switching power (42.3 mW)
  make the drop. The worst VSS pins are ``wire17979`` (BUFx16f R) and
  four of the cell ECO's halfway buffers (BUFx6f L) within x 7.7 to
  9.6 um and y 180.1 to 180.9 um. The kit's BUFx6f at TT draws 0.50,
  0.52 and 0.62 of internal energy at R, L and SL at the smallest load
  and input slew of its table.

Fix
===

The stage exports the final ECO's netlist, then runs flat sessions
through ``scripts/flat_timing.tcl``, which sources the stage's script as
its hook once the constraints are in:

1. Pads, at SS in shift: while a shift phase spreads over 95 ps and its
   latest register lies in a partition, that partition's clock pads take
   a faster flavour, one a round, nearest the clock source first.
2. Plan, at SS in func: the top cells of each path short of 5 ps take a
   faster flavour, a round at a time, unless their worst hold path falls
   under 15 ps. Then every other top cell of L or SL whose worst setup
   path keeps 80 ps takes R, and such swaps on paths left short of 5 ps
   go back until none is. Clock cells, registers, the wrappers' kit
   cells, held cells and tap cells keep their flavour, and the drivers of
   partition pins' nets (1,195) take no slower one, since the views give
   those pins no slew limit.
3. Verify, at SS and FF in each of the four modes: the swaps that fail
   hold there go back (each faster swap whose cell's worst hold path falls
   under 15 ps, and the pads when they worsen the session's worst hold).
4. Apply, against the views at SS, FF and TT in func on the final ECO's
   extraction: faster swaps whose hold falls under 15 ps and power swaps
   on paths short of 10 ps go back, and a power swap that leaves a pin
   over its slew limit goes back. A pin over its slew or capacitance
   limit, or a net over its fanout limit, then stops the flow.

``make top-flat-eco-check-bad`` runs that last check alone on run 28's
route repair database, and it fails there as it must, on ``_17149_/A1``
and ``_16934_/A1`` (399.8 and 398.9 ps against 320 ps).

Flow figures
============

Five attempts stopped before the sixth ran through. The pad step read
latencies before the timing was updated; the plan met tap cells, first
the top's and then the partitions', which have no Liberty; one run was
stopped to add the check's bad-input run; and an edit of the script
while the apply session read it broke that session. The sixth ran on the
committed script from the export on. After the sign-off, ``2a5040a``
made the pad step stop on clock arrivals that it cannot read; the stage
ran again from that key and wrote the same lists and the same database,
byte for byte, so the final stage kept its key. The stage ran as its make rule runs it, at eight threads for the export
and apply sessions and one for each flat session, in about 14 minutes:
export 61 s, pads 115 s, plan 151 s, the eight verify sessions four at a
time in about 5.5 minutes, and apply 185 s.

* Pads: ``u_pipe2``'s ``clkpad_342``, ``clkpad_325`` and ``clkpad_308``
  went from L to SL, and shift_b from 104.0 to 100.4, 96.8 and 93.2 ps at
  SS.
* Setup: 8 flat paths were short of 5 ps. 23 cells took a faster flavour
  (21 from L to SL, and ``wire11505`` and ``wire2630`` from R to L), none
  went back for hold, and flat setup went from -18.1 to +0.1 ps.
* Power: 14,514 cells took R, and 3,414 went back in five rounds, which
  left flat setup at +0.2 ps. Flat hold at SS went from -5.3 to +3.1 ps.
* Verify: no swap went back. Flat hold at FF in func and bist went from
  -12.3 ps on 13 endpoints to -9.7 ps on 6; the pads alone left every
  session's hold as it was.
* Apply: 11,126 swaps, of which 825 power swaps went back for the views'
  setup and none for hold or slew. No pin was over a slew or capacitance
  limit. 10,301 swaps stayed: 23 faster, 10,275 to R (9,817 from L and
  458 from SL) and 3 pads.

The apply session's worst slacks, with the partitions' early derate:

======  ============  ===========
Corner  Setup         Hold
======  ============  ===========
SS      -11.8 ps      +18.3 ps
FF      +144.2 ps     +3.4 ps
TT      +84.6 ps      +8.1 ps
======  ============  ===========

Setup in the views is as in run 29 (-11.8 ps, TNS -21.9 ps), and hold at
FF went from +2.2 to +3.4 ps. The cells are 50.1% R, 35.1% L and 14.9%
SL (3,978 of 26,785; run 29: 4,412).

The final top draws as run 29's did: ``make top-image-final`` gives the
same picture byte for byte, since no cell moved.

A probe on the stage's database, in the final ECO's extraction, read the
slew at every partition input pin again: 135 of 1,308 over 320 ps at SS,
the worst 0.805 ns at ``u_pipe0/cmd_data[2]``, as in run 29.

Sign-off
========

The top's whole sign-off (``signoff run signoff/brivel_gpe.toml -j 8
--record``, 10,839 s) on the final database of ``5f14898``::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 90 s
   PASS  equiv        6 of 6 items passed, 98 s
   PASS  structure    7 of 7 items passed, 103 s
   PASS  design       14 of 14 items passed, 109 s
   PASS  rtl          6 of 6 items passed, 121 s
   PASS  bench        17 of 17 items passed, 123 s
   PASS  coverage     3 of 3 items passed, 125 s
   PASS  gatesim      24 of 24 items passed, 198 s
   N/A   antenna      the kit has no antenna rules
   PASS  mutants      2 of 2 items passed, 325 s
   PASS  placement    4 of 4 items passed, 1012 s
   PASS  grid         7 of 7 items passed, 1401 s
   PASS  lvs          7 of 7 items passed, 2419 s
   PASS  macros       7 of 7 items passed, 2447 s
   PASS  crossings    15 of 15 items passed, 2812 s
   PASS  drc          3 of 3 items passed, 3835 s
   PASS  parasitics   3 of 3 items passed, 5573 s
   OPEN  slack        70 of 72 items passed, 5574 s
   PASS  electrical   25 of 25 items passed, 5574 s
   PASS  corners      17 of 17 items passed, 5574 s
   PASS  power        5 of 5 items passed, 6150 s
   PASS  clocks       56 of 56 items passed, 8015 s
   PASS  constrained  33 of 33 items passed, 8016 s
   PASS  exceptions   3 of 3 items passed, 8016 s
   PASS  sdc          40 of 40 items passed, 8018 s
   PASS  ir           2 of 2 items passed, 8925 s
   PASS  routing      6 of 6 items passed, 10839 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN brivel_gpe (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Setup misses by 9.1 ps at SS in func and bist on the same 2 endpoints
as in run 29, under the pending row ``brivel_gpe:slack``; every other mode
and corner meets setup. Hold is met everywhere, by 6.3 ps at FF
(``scan_in[25]`` into ``u_pipe0``; run 29: +3.3 ps):

=======================================  ==========  ===============
Worst setup endpoints at SS, func        Slack       Start
=======================================  ==========  ===============
``u_desc_slice5.entry0_q[27]``           -9.1 ps     ``pipe5_desc_data[27]``
``u_desc_slice5.entry0_q[22]``           -7.3 ps     ``pipe5_desc_data[22]``
``u_desc_slice5.entry0_q[55]``           +9.9 ps     ``pipe5_desc_data[55]``
``u_verdict_slice0.entry0_q[24]``        +10.2 ps    ``u_pipe0``
=======================================  ==========  ===============

Both misses start at the top's input ports, and every cell on them was
SL already in run 29, so the flat ECO had nothing to swap there.
Electrical passes 25 of 25 in the whole run. Crossings, DRC, LVS,
routing, equivalence, clocks, power (576.5 mW) and the workload IR drop
(VDD 1.72%, VSS 1.82%) pass. ``runs/signoff.csv`` holds the run's
figures.

Own checks
==========

On run 30's final top, while the sign-off ran:

=======================================  ===============================================
Check                                    Result
=======================================  ===============================================
``check_final.tcl``                      pass: hold buffers 9.9% (5,110 buffers, 372.7
                                         of 3,747 um2), SLVT 14.9% (3,978 of 26,785
                                         cells; run 29: 16.5%), 16 chains of 144 to 194
                                         flops with each phase balanced, channels
                                         12.0 um
``sim_top_netlist.py``                   pass in 920 s: 208 chains, BIST of six pipes
                                         clean, with the pipe 3 counter macro 2 defect
                                         (polled), and with the pipe 1 rule stage 2
                                         defect read after the pass with TCK stopped
``sim_reset.sh``                         pass on the final netlists of both levels: 6
                                         partition and 15 top control outputs, none
                                         unknown after reset; 158 cell types checked
``flat_timing.tcl``                      fails in func and bist: setup -0.1 ps at SS on
                                         1 endpoint, the port path from
                                         ``pipe5_desc_data[27]`` into
                                         ``u_desc_slice5.entry0_q[27]``; hold met at
                                         SS (+3.1 ps) and -9.7 ps at FF on 6 endpoints
                                         (``u_pipe3/rsp_error`` into
                                         ``u_cmd_core.rsp_error_q[3]`` the worst); shift
                                         and capture meet both
Clock skew (``flat_timing.tcl``)         fails on core_clk alone: 225.2 ps at SS in
                                         func, 158.6 ps in shift; shift_a 85.3 ps,
                                         shift_b 93.2 ps and shift_c 73.1 ps pass;
                                         within 100 ps at FF
``ir_shift.tcl``                         partition passes (VDD 0.101%, VSS 0.119%);
                                         the top fails at VDD 2.70% and VSS 3.16%
                                         (97.5 mW; cells 75.3 mW against run 29's
                                         76.9 mW), both worst at ``wire17979``
                                         (x 9.0 um, y 180 um)
``make top-flat-eco-check-bad``          the check fails on run 28's route repair
                                         database, as it must
``make flat-timing-bad``                 fails on its bad input (hold and skew), as it
                                         must, with the script's latency procedures
                                         now ahead of its hook
``make ir-shift-top-bad``                fails on its bump point off the strap, as it
                                         must
=======================================  ===============================================

Against the figures given before run 28:

====================================  ===============  ===============  ===============
Item                                  Before run 28    Run 29           Run 30
====================================  ===============  ===============  ===============
Slew at sign-off                      no pin over      no pin over      no pin over
                                      (run 27)
Top shift IR drop, VDD and VSS        3.06%, 3.27%     2.81%, 3.29%     2.70%, 3.16%
                                      (run 24)
core_clk skew at SS, func and shift   251.9, 169.3 ps  225.2, 158.6 ps  225.2, 158.6 ps
                                      (run 27)
Flat setup at SS, func                -9.2 ps (run     -18.1 ps         -0.1 ps
                                      27)
Hold buffers                          11.0% (run 27)   9.9%             9.9%
====================================  ===============  ===============  ===============

Every figure of the table is now back to or better than the figure
given before run 28, and the hold buffer share meets its limit. Three
still miss their targets: the shift drop (2.0%), core_clk skew (100 ps)
and flat setup (0 ps, by 0.1 ps on one port path). shift_b, which run
29 had taken to 104.0 ps, meets the 100 ps limit again at 93.2 ps.

Not changed by this run:

* core_clk skew: the spread runs from ``u_desc_slice3.read_pointer_q``
  (851.2 ps at SS), whose clock comes from its leaf buffer's input for
  setup into ``u_pipe3``, to the shift generator's falling-edge
  register (1,076.5 ps). The flat ECO's pad step weighs the shift phases
  only, and the final ECO's pad step had brought the shift generator's
  tap within 8 ps of the median tap.
* Flat hold at FF: 6 endpoints, all from partition outputs, the worst
  -9.7 ps. The top cells of the worst path are all R now; the rest of
  its delay is the partition's.
* The shift drop: the top's cells draw 75.3 mW in shift against 76.9 mW,
  and the worst pin is still ``wire17979`` among the spread halfway
  buffers of the west strip. Fewer or smaller buffers there, or a
  denser grid, were not tried.
* Partition input pin slews: 135 of 1,308 over 320 ps, as in run 29,
  since the stage left the drivers of those nets no slower.
