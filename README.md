# Brivel-GPE

Brivel-GPE is the group-policy enforcement subsystem of a campus switch
ASIC, in ASAP7 at 1.0 GHz. Six ingress pipes each take one 128-bit frame
descriptor per cycle and return one 32-bit verdict per cycle. Each pipe is
the hardened partition `gpe_pipe`, which holds the 32 x 32 permission
matrix, five comparator stages of four 64-bit rules each, the hit counters
and a March C- BIST over its 15 SRAM macros. The top level `brivel_gpe`
places the partition six times and adds the AHB-Lite slave for table access,
the table-write broadcast, the counter read-back sum, the IEEE 1149.1 TAP and
the shift clock generator for staggered-shift scan.

![gpe_pipe after routing](runs/gpe_pipe_routed.png)

The picture shows the routed `gpe_pipe` of run 23 (commit `3750a46`),
drawn by `flow/lib/image.py` from its final DEF: rule macros in blue,
matrix banks in green, counter macros in orange, flops in purple, buffers
and hold cells in yellow, other cells and fillers in grey.

**Status: the partition is signed off; the top is not.** The partition of
run 23 (commit `3750a46`) gives `SIGNOFF PASS gpe_pipe` with 28 checks
passed: setup +9.4 ps at SS, hold +1.6 ps at FF, slew, clocks, DRC, LVS,
routing and IR drop (VDD 0.388%, VSS 0.342%) pass, and so do the own
checks on its final netlist. Run 28 built the partition again from
synthesis at run 23's thread count, and its sign-off on that database
gives `SIGNOFF PASS gpe_pipe` again with the same figures. Run 28 laid
the top out again from synthesis on the RTL of `613cc3c`. Run 29
repaired run 28's routed top in a final ECO stage
(`flow/brivel_gpe/final_eco.tcl`), which times the top after its last
route, repairs slew, partition-input setup, late clock taps, bundled
halfway buffers and spare hold buffers, routes the changed nets, and
stops the flow if any pin is left over its slew or capacitance limit.
Run 30 added a flat ECO stage after it (`flow/brivel_gpe/flat_eco.tcl`,
flow of `5f14898`; the flow of `2a5040a` gives the same database byte
for byte), which times the top flat, with the partitions' own
netlists and parasitics, and changes cell flavours only: faster cells on
flat paths short of setup, faster clock pads for a partition that ends a
shift phase's spread, and R for cells with setup room, for the shift
IR drop. Its final database gives `SIGNOFF OPEN brivel_gpe` with 28
checks passed (a sign-off run of 10,839 s), open on slack alone, under
its pending row: setup misses by 9.1 ps at SS in func and bist on 2
endpoints from the input ports `pipe5_desc_data[27]` and `[22]`, as in
run 29. Hold is met in every mode and corner (+6.3 ps at FF), and
electrical, crossings, DRC, LVS, routing, equivalence, clocks, power, IR
drop (VDD 1.72%, VSS 1.82%) and levels pass. `signoff/pending` lists every open item with
its figure, and `runs/23_pipe_route_blockage.rst` and
`runs/30_top_flat_eco.rst` give the runs.

![brivel_gpe after the final ECO](runs/brivel_gpe_final.png)

The picture shows run 29's final top (`make top-image-final`, from its
final DEF, fillers left out), which run 30's draws the same, byte for
byte: the six partitions in blue, the top's cells
in grey, the monitor's keep-out in red and the pins in green.

**RTL freeze:** declared at tag `rtl-freeze` (commit `97e0d39`); the RTL
and SRAM models are those of `9bda491`. Later RTL changes need a reason
from a report, a review or a failing test. From the freeze the partition
die is a sign-off goal (`die_area_um2` at most 25,862.4 um2, in
`signoff/gpe_pipe.toml`), and CI runs coverage with the function checks.
After the freeze, the register slice (`rtl/gpe_reg_slice.sv`) became a
two-entry buffer whose ready input never reaches the data enables, for
the worst setup and hold paths of run 18's sign-off. The BIST engine's
state encoding (`rtl/gpe_bist.sv`) now makes its port select a register
bit, for run 17's partition setup miss. k-induction proofs showed both
equal at their ports to what they replace, and the function checks pass
on them. Run 21 is the first routed top on the two-entry slice.

## Targets and results

Figures are from the run and commit named in each row. Figures that rest
on the SRAM views, which are abstract and typical only, or on the SRAM
power of the specification, are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, six pipes | 6 descriptors per cycle | 6.0 | top bench `workload`, `991913a` |
| Throughput, one pipe | 1 descriptor per cycle | 1.0 | partition bench, run 20 |
| Verdict latency at the partition ports | at most 13 cycles | 13 (3 + 2S at S = 5) | partition bench, run 20 |
| Partition cells (planned 22,000) | at most 44,000 | 11,438 after synthesis | sign-off `size`, run 20 |
| Stage count S (3 to 5) | nearest 22,000 cells | 5 | run 01 |
| Partition setup, sign-off | WNS not negative, every mode and corner | +9.4 ps at SS in func and bist (estimate) | run 20 |
| Partition setup, sign-off, after the route ECO | WNS not negative | +9.4 ps at SS (estimate) | run 23 |
| Partition hold, sign-off | not negative | +1.6 ps at FF (`desc_data[30]`), +10.6 ps at SS, every mode (estimate) | run 23 |
| Partition port register skew | within 50 ps of the mean | 31.3 ps at SS | run 23 |
| Partition utilization | 53% | 52.9% (sign-off), 52.5% (`check_final.tcl`) | run 20 |
| SLVT share | at most 32% of cells | partition 0.5%; top 14.9% (3,978 of 26,785 cells) on run 30's final top (run 29: 16.5%) | `check_final.tcl`, runs 23 and 30 |
| Hold buffers | under 10% of cell area | partition 9.2% (2,681 buffers, 195.4 of 2,129 um2); top 9.9% (5,110 buffers, 372.7 of 3,747 um2) on run 30's final top, as on run 29's (run 28: 11.3%) (estimates) | `check_final.tcl`, runs 23 and 30 |
| Partition DRC, LVS, routing, equivalence | clean | pass; no router marker (run 22: 3) | run 23 |
| Partition sign-off, every check | SIGNOFF PASS | `SIGNOFF PASS`: 28 passed (run 23, and again on run 28's rebuilt database) | runs 23 and 28 |
| Static IR drop, partition, workload | 0.4% | VDD 0.388% (2.71 mV), VSS 0.342% (estimates) | run 23 |
| Static IR drop, partition, shift | 0.4% | VDD 0.101%, VSS 0.119%, 3.70 mW | `ir_shift.tcl`, run 23 |
| Clock skew per domain and phase | at most 100 ps | partition 59.6 ps at SS (sign-off, run 20); through run 30's final hierarchy core_clk 225.2 ps at SS in func (run 28: 271.1 ps; the shift generator's falling-edge register latest) and 69.4 ps at FF, in shift core_clk 158.6 ps, shift_a 85.3 ps, shift_b 93.2 ps (run 29: 104.0 ps) and shift_c 73.1 ps at SS, all within 100 ps at FF (estimates) | `flat_timing.tcl`, run 30 |
| Power at the workload, partition | | 94.1 mW, of it 90.3 mW SRAM (estimate) | run 20 |
| Static IR drop, top | 2.0% | sign-off at the workload on run 30: VDD 1.72%, VSS 1.82%; own shift run on run 30: VDD 2.70% and VSS 3.16% (run 29: 2.81% and 3.29%; run 28: 4.47% and 4.86%; run 24: 3.06% and 3.27%), both at `wire17979` in the west strip (estimates) | sign-off and `ir_shift.tcl`, run 30 |
| Top setup and hold in the flow | | run 28: placed +0.3 ps; tree stage -44.5 ps; global route -244.4 ps before its repair and -317.1 ps after; timing ECO from -414.7 ps (TNS -46,520 ps) to -141.8 ps (TNS -479 ps), hold +1.2 ps, worst of SS, FF and TT; the cell ECO then took 30 hold buffers out and added 704 slew and 245 hold buffers. Run 29's final ECO on run 28's route repair database, own extraction: -25.3 ps (TNS -69.6 ps) at its start, -29.5 ps after its route and -11.8 ps (TNS -21.9 ps) after its Vt swaps, hold +2.2 ps at FF with the partitions' early derate. Run 30's flat ECO, same extraction: setup -11.8 ps as before it, hold +3.4 ps at FF; in its own flat sessions setup from -18.1 to +0.2 ps at SS (estimates) | runs 28 to 30, `2c27b3e`, `6115fec`, `5f14898` |
| Top clock balance, phases and partitions | | before the timing ECO's pads, taps and partition pins from 860.5 to 1,009.8 ps of mean late arrival at SS; after its first round from 947.9 ps (median 964.4 ps); fabric registers 3.8 ps from phase A's mean in shift (run 21) | run 28 |
| Top sign-off, every check | SIGNOFF PASS | `SIGNOFF OPEN`: 28 passed, slack open under its pending row (setup -9.1 ps at SS on 2 endpoints from input ports, hold met, +6.3 ps at FF); run 29: 27 passed, electrical failed on its pending row alone, setup -9.1 ps, hold +3.3 ps | run 30, `5f14898` |
| Partition die | at most 25,862.4 um2 (goal from RTL freeze) | 25,862.35 um2 | run 13 |
| Channels between partitions | at most 12 um | 11.988 um set | `flow/brivel_gpe/setup.tcl` |
| Scan chains | at most 200 flops | partition 32 of 71 to 72; top 16 of 144 to 194 | runs 23 and 28 |
| Flops per shift phase | balanced | 6,032 on `shift_a`, 5,170 on `shift_b` and `shift_c` | run 08 |
| Top shift through the TAP, top BIST | every chain, every pipe | on run 30's final top with the final partition netlists: 208 chains, BIST of six pipes clean, with one defect, and with one defect read once after the pass with TCK stopped, pass (920 s) | `sim_top_netlist.py`, run 30 |
| Top flat timing and skew per domain and phase | no negative slack, at most 100 ps | run 30: func and bist setup -0.1 ps at SS on 1 endpoint, the port path from `pipe5_desc_data[27]` into `u_desc_slice5.entry0_q[27]` (run 29: -18.1 ps on 3 endpoints into `u_pipe5`; run 27: -9.2 ps), hold met at SS (+3.1 ps; run 29: -5.3 ps) and -9.7 ps at FF on 6 endpoints (from `u_pipe3/rsp_error` into `u_cmd_core.rsp_error_q[3]` the worst; run 29: -12.3 ps on 13); shift and capture met (estimates) | `flat_timing.tcl`, run 30 |
| Top routing, antenna | clean | run 28: the cell ECO's route left 201 violations, and the route repair stage routed their 142 nets again to 0; run 29: the final ECO's route of 2,488 changed nets ended with 0 violations after four passes (2,040 s); sign-off routing passes on runs 29 and 30 | runs 28 to 30, `3e1fc63`, `6115fec`, `5f14898` |
| Top hold buffers, SLVT, chains, channels | under 10%, at most 32%, at most 200 flops and balanced within 10%, at most 12 um | on run 30's final top, all pass: hold buffers 9.9%, SLVT 14.9%, 16 chains of 144 to 194, each phase balanced, 12.0 um | `check_final.tcl`, run 30 |
| Coverage, lines and branches | at least 90% | partition 99.1% and 99.3% (frozen RTL, `97e0d39`); top 99.5% and 99.0% (610 of 613 lines, 312 of 315 branches) | `signoff run --only lock,design,bench,mutants,coverage`, CI dry run of `892b131` |
| Mutants | 85% of 30, 70% of 20 | partition 90% and 100% (run 20); top 93% and 90% (28 of 30, 18 of 20; CI dry run of `892b131`); survivors analysed in the specification, section 14.3 | sign-off `mutants` |

## What is closed and what is open

Closed:
- The specification, the interface specification and the design review
  table, in `doc/`.
- The RTL of both levels and the reference model, and two self-checking
  testbenches. Both pass `signoff run --only lock,design,bench,mutants`.
- The constraints of the four modes at both levels. `signoff run --early`
  passes at both levels, the top's with the partition's Liberty views.
- The partition through scan stitching, clock tree, routing, final
  database, GDS and views a corner, each view written in a session with
  that corner alone and from constraints without drivers.
- The top through scan stitching, placement, clock trees, routing, final
  database and GDS, with the six partition GDS merged as drawn
  (`flow/lib/merge_gds.py`), and a whole sign-off run (runs 18 and 24;
  run 21's was ended after 26 checks).
  The shift generator hangs on a balanced clock tap, so `shift_a_out` is
  timed from the mean arrival, and the spine's unstrapped top rail, the
  cause of run 16's 56.9% shift drop, is gone.
- The partition's SRAM macros no longer touch (run 17), and the M4
  plates of the grid's vias at the SRAM pin ends are trimmed, so the
  top's DRC passes (run 21).
- Run 18's top misses that run 21 closed: the workload IR drop (a denser
  M7 and M8 grid), the capture setup on `scan_en` (a buffer tree in place
  of a buffer chain), shift hold (a repair under the shift constraints)
  and DRC.
- The partition's hold and slew misses of run 20, by two Vt swaps in the
  route ECO stage (`flow/lib/route_eco.tcl`, run 22), which also routes
  the nets of the route stage's markers again, and its last router
  markers, by an M3 route blockage over one strap column during that
  route (run 23).
- The timing ECO stage of the top (`flow/brivel_gpe/timing_eco.tcl`,
  run 25): on the routed database and its own extraction, slower clock
  pads for early taps and partition pins, then Vt swaps on failing setup
  and hold paths against a floor on the other side, and on drivers of
  pins over the slew limit. No wire changes. On run 24's top it took
  sign-off's setup from -227.8 to -38.5 ps and the func hold at SS from
  -29.1 ps to met, and the port register
  skew to 41.9 ps at SS, 38.2 ps at TT and 36.8 ps at FF (run 24: 71.4 ps
  at SS), so clocks passes.
- The cell ECO stage of the top (`flow/brivel_gpe/cell_eco.tcl`, run
  26), after the timing ECO: on its own extraction it takes hold buffers
  out of descriptor paths that miss setup while hold keeps 15 ps, puts a
  buffer halfway along long two-pin nets over 260 ps of slew, and adds
  hold buffers at endpoints short of 5 ps in func and shift; then it
  legalizes the new cells with the rest locked, and routes again. Run
  26 closed with it the hold misses of run 25 on the scan inputs into the
  partitions and on the shift path into `pipe_en[0]`'s synchronizer
  (sign-off and flat timing), and the setup miss on
  `u_desc_slice2.entry0_q[36]` (-202.0 ps before the stage, own
  extraction).
- The cell ECO's mended rules (run 27): hold buffers leave a failing
  path one by one, each bounded by its own hold room and that of the
  buffers already taken; every two-pin turn net over 120 um gets a
  halfway buffer; a register that launches a partition-pin miss may take
  its clock from its leaf buffer's input; hold buffers come in three
  flavours. Run 27 closed with them run 26's seven slew pins, the reset
  paths into `u_pipe5` and `u_pipe0` (now +26.6 and +41.1 ps at SS),
  `pipe2_desc_ready` and `pipe1_desc_ready` (+8.8 and +3.1 ps), the
  descriptor pins of `u_pipe5` and `u_pipe4`, and the hold miss on
  `u_desc_slice2.write_pointer_q` (+6.1 ps at FF), all at sign-off.
- The reset ports' bounds (run 26): their input delays count from the
  clocks' edges at the ports, so each latency-free bound is the reset
  wire's own delay; `rst_n` had missed by 23.0 ps at SS in run 25.
- Run 21's top misses that run 24 closed: the phase A chain balance
  (`check_final.tcl`), the clock pin slew at the TAP's scan_mode register,
  the read pointer path into `u_pipe5` and the fabric chains' heads, and
  levels, now that the partition signs off.
- The scan port contract: the tester drives the scanned inputs within
  1.5 ns after phase A falls and samples outputs at its next rising edge
  (interface specification, section 4.4; design review S2).
- The top's clock-domain crossings, listed in `signoff/brivel_gpe.toml`
  (crossings pass on runs 24 to 27). Run 28's whole sign-off failed two
  entries, which named only the first stage of the reset synchronizer
  that `rst_n` now clears and a chain end of run 27. With both mended
  (`b6fa9b3`), crossings pass on run 28 in a run of that check
  alone and in run 29's whole sign-off (15 of 15).
- The route repair stage of the top (`flow/brivel_gpe/route_repair.tcl`,
  run 28): it routes again, in a session of its own, the nets of every
  violation that the cell ECO's route leaves. On run 28 it took 201
  violations to none.
- The final ECO stage of the top (`flow/brivel_gpe/final_eco.tcl`, run
  29), after the route repair: on its own extraction it takes the
  drivers of nets over 260 ps of slew to a stronger size, clocks earlier
  the registers that launch partition inputs within 45 ps in the views'
  timing, gives late clock taps other than phase A's faster pads,
  spreads the cell ECO's halfway buffers where more than 12 stand in a
  10 um square, and takes out hold buffers whose worst paths keep 15 ps
  in all four modes at SS, FF and TT; then it mends each mode's hold,
  routes the changed nets, swaps the cells of paths still short to
  faster flavours, and checks. A pin over its slew or capacitance limit
  stops the flow there, so no stage after the last timing and slew
  repair changes wires or cells (`make top-final-check-bad` shows the
  check failing on run 28's route repair database). On run 28's
  database it closed the hold buffer share (9.9%, `check_final.tcl`)
  and took core_clk's skew through the hierarchy from 271.1 to 225.2 ps
  at SS, the top's shift drop from 4.47% and 4.86% to 2.81% and 3.29%,
  and flat setup from -29.5 to -18.1 ps.
- The flat ECO stage of the top (`flow/brivel_gpe/flat_eco.tcl`, run
  30), after the final ECO: it times the final ECO's database flat
  through `scripts/flat_timing.tcl`, with the partitions' own netlists and
  parasitics, and changes cell flavours only. A partition that ends a
  shift phase's spread over 95 ps takes faster clock pads, the top cells
  of flat paths short of 5 ps take faster flavours, and L and SL cells
  with 80 ps of flat setup room take R, except the drivers of partition
  pins' nets. Flat sessions at SS and FF in each mode take back the swaps
  that fail hold there, and a session against the views takes back those
  that fail its hold, setup or slew, then stops the flow on any
  electrical miss (`make top-flat-eco-check-bad` shows that check
  failing on run 28's route repair database). On run 29's database it
  took flat setup from -18.1 to -0.1 ps, shift_b's spread from 104.0 to
  93.2 ps at SS, which meets the limit again, flat hold at SS from
  -5.3 ps to met, and the top's shift drop to VDD 2.70% and VSS 3.16%,
  below run 24's 3.06% and 3.27%.
- The top's reset and BIST status repairs (`613cc3c`), each with a test
  that fails on the RTL before it: a transfer placed at the first `hclk`
  edge after a fabric reset (`fabric_release`), descriptor ready and
  verdict valid low from the first core edge after `rst_n` falls and the
  release two edges after it rises (`core_reset_ports`), and one
  BIST_STATUS read after a pass waited out with TCK stopped (the netlist
  BIST simulation). The documents state the reset levels, the TAP reset
  at power-up, BIST entry waiting on the descriptor slice, and the edges
  and values that they had left open.
- The ECO stages' slack targets act in ps (`613cc3c`); they had acted as
  0 ps.
- RTL freeze (tag `rtl-freeze`) and the partition die goal.
- Own scripts, each seen to fail on its bad inputs: `check_floorplan.tcl`
  and `check_final.tcl` (utilization, hold buffers, SLVT, chains,
  channels), the netlist shift and BIST simulations of the partition
  (`scripts/sim_netlist.py`) and of the top through the TAP
  (`scripts/sim_top_netlist.py`), the four-state reset simulation of both
  levels (`scripts/sim_reset.sh`), flat timing and clock skew through the
  hierarchy (`scripts/flat_timing.tcl`) and the static drop in shift
  (`scripts/ir_shift.tcl`, which also fails on a bump point off its
  strap), and the top's GDS merge, which compares each partition's cells
  with the partition's own GDS. The netlist simulations tie the cell
  models' unknown-clock detector off and give flop outputs a 20 ps delay.
  The channel item of `check_final.tcl` has no bad input yet.

Open:
- Top (run 30, final database of `5f14898`):
  - Setup at sign-off: -9.1 ps at SS in func and bist on 2 of 6,525
    endpoints (16.5 ps in all), from the input ports `pipe5_desc_data[27]`
    and `[22]` into `u_desc_slice5.entry0_q`, whose cells are all SL
    already.
  - Flat setup: -0.1 ps at SS on 1 endpoint, the port path from
    `pipe5_desc_data[27]` into `u_desc_slice5.entry0_q[27]`, which
    sign-off also reads short.
  - Hold in flat timing: -9.7 ps at FF on 6 endpoints, from
    `u_pipe3/rsp_error` into `u_cmd_core.rsp_error_q[3]` the worst, all
    on partition outputs, which sign-off meets because it reads the
    partitions' clock-to-output from the views' late tables. The flat
    ECO's swaps to R took it from 13 endpoints at -12.3 ps; on the worst
    path the top's three cells are all R now.
  - Clock skew through the hierarchy: core_clk 225.2 ps at SS in func
    and 158.6 ps in shift. The spread runs from
    `u_desc_slice3.read_pointer_q`, which the cell ECO clocks from its
    leaf buffer's input, to the shift generator's falling-edge register.
  - The own shift IR run of the top: VDD 2.70% and VSS 3.16% against
    2.0% (97.5 mW in shift), both worst at `wire17979` in the 8 um strip
    between the die edge and `u_pipe0` (x 9.0 um, y 180 um), among the
    final ECO's spread halfway buffers. The run takes about 20 GB (run
    30, beside a sign-off run).
  - Partition input pins take slews over the 320 ps limit of the kit's
    cells: in the flow's extraction at SS, 135 of 1,308 pins over 320 ps
    on runs 29 and 30, the worst 0.805 ns at `u_pipe0/cmd_data[2]` (the
    command nets, which run from `u_cmd_core` to two partitions each; up
    to 1.16 ns before the final ECO). The views give those pins no limit,
    so sign-off and the ECO stages' checks do not see them, and flat
    timing does not check slew. Found by probe on run 29.
- Found on run 27, before the RTL repairs:
  - The partition's timing views carry one table for each arc, from the
    latest path (write_timing_model as installed writes no early table),
    so the top reads the partitions' clock-to-output arcs long for hold:
    on the 36 scalar outputs, 1.09 to 1.26 times flat timing's early
    arcs at SS and 1.12 to 1.29 times at FF. Sign-off times the top by
    the views as given and does not see it. The cell ECO's hold work
    therefore derates the partitions' early cell delays to 0.73.
  - The constraints count the top's port delays from a reference register
    that they pick from every register of the clock; flat, that takes in
    the partitions' registers. For `pipe1_desc_data[101]` at FF the flat
    reference was clocked 15 ps earlier than sign-off's, and the path read
    -18.3 ps flat and -3.3 ps at sign-off. `flat_timing.tcl` does not
    correct for this, a weakness found by probe. On runs 28 and 29 no
    port path fails flat.
  - The cell ECO's clock pin buffer rule does not weigh the port register
    skew limit (run 27: 48.6 ps at SS against 50 ps).
- The cell ECO's route session takes up every net again (its first pass
  takes as long as a whole route's), so paths that it does not touch can
  change. This was seen in the pass times, not checked net by net.

## Using the repository

The project needs the installed `signoff` command, which is its sign-off,
and Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and KLayout
on PATH, with the ORFS ASAP7 platform in `$FLOW_HOME`.

The test command is:

```
make check
```

It runs the function checks of both levels with mutants, the partition
flow through global placement with its checks, the netlist shift and BIST
simulations on the placed partition and on their bad inputs, every own
check on its bad input, the partition's views, the top's synthesis, the
four-state reset simulation and the early constraint checks of both
levels. It ends with a line `checks: N passed, N failed`.

Other targets:

| Target | Result |
|---|---|
| `make synth-sweep` | the partition synthesized at S = 3, 4 and 5 |
| `make place` | the partition through detailed placement |
| `make cts`, `make route` | the partition's clock tree, routing and route ECO |
| `make final publish` | the partition's final database, DEF, netlist and GDS |
| `make views` | the partition's LEF and a Liberty view a corner |
| `make check-final`, `make sim-netlist` | own checks of the final partition |
| `make top-synth`, `make top-place` | the top's synthesis and placement |
| `make top-cts`, `make top-final` | the top's clock trees, routing, route, timing and cell ECOs, route repair, final ECO and its check, flat ECO and its check, final database and GDS |
| `make top-final-check-bad`, `make top-flat-eco-check-bad` | the final ECO's and the flat ECO's checks on the route repair's database, which must fail on slew |
| `make top-image-final` | the final top's picture |
| `make flat-timing`, `make ir-shift-top`, `make sim-netlist-top` | own checks of the final hierarchy (each with a `-bad` target) |
| `make gds-merge-bad` | the top's GDS merge check on a partition GDS with one cell drawn twice |
| `make signoff` | every level to GDS, `signoff run` on each and the own scripts |
| `make image` | the placed partition's picture |

Build output goes to `build/`, which is best made a link to a folder
outside the checkout.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module a file, SRAM and clock cell wrappers |
| `models/` | behavioural models of the three SRAM macros |
| `tb/` | the reference model and the two testbenches |
| `constraints/` | SDC files by level and mode |
| `flow/` | the Tcl flow library and each level's settings, floorplan and clock scripts |
| `scripts/` | own checks and the landing check script |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | specification, interface specification, design review |
| `runs/` | run table and records, layout pictures |
| `tests/cases/` | bad inputs of the own checks |
