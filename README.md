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
checks on its final netlist. The top of run 26 was built again from its
floorplan on that partition (flow of `ebd9dad`). Run 27 ran its cell ECO
stage again with mended rules (`81068e4`): hold buffers leave a failing
path one by one, every long turn net gets a halfway buffer, three
registers that launch partition-pin misses take their clock one tree
level earlier, and the hold work reads the partitions' clock-to-output
arcs as flat timing does. Its whole sign-off run (`--record`) reads
`SIGNOFF FAIL brivel_gpe` with 27 checks passed. DRC, LVS, routing,
equivalence, crossings, clocks (port register skew 48.6 ps, limit 50),
the grid, power (576.6 mW), IR drop (VDD 1.72%, VSS 1.82%), levels and
goals pass. Electrical failed only on run 26's pending row, since every
slew and load item now passes (run 26: 7 slew pins); the row is gone,
and `--only electrical` in its own folder then passes, 25 of 25 items.
Slack stays open:
setup -28.3 ps at SS on 20 endpoints in the verdict and descriptor
slices (run 26: -46.7 ps on 17; every one of run 26's misses is met),
and hold -3.3 ps at FF on one slice register (run 26: -3.7 ps). The own
checks on run 27 fail on hold buffers (11.0% of cell area, limit 10%)
and flat timing, whose misses without the top's port paths are within
6 ps; the top's shift IR drop was not run again (3.06% and 3.27% on
run 24's grid, which run 27 keeps). `signoff/pending` lists every open
item with its figure, and `runs/23_pipe_route_blockage.rst` and
`runs/27_top_cell_eco_rules.rst` give the runs.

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
| SLVT share | at most 32% of cells | partition 0.5%, top 16.9% (4,579 of 27,116 cells; run 26: 17.4%) | `check_final.tcl`, runs 23 and 27 |
| Hold buffers | under 10% of cell area | partition 9.2% (2,681 buffers, 195.4 of 2,129 um2); top fails at 11.0% (5,642 buffers, 411.3 of 3,731 um2; run 26: 10.6%) (estimates) | `check_final.tcl`, runs 23 and 27 |
| Partition DRC, LVS, routing, equivalence | clean | pass; no router marker (run 22: 3) | run 23 |
| Partition sign-off, every check | SIGNOFF PASS | `SIGNOFF PASS`: 28 passed | run 23, `3750a46` |
| Static IR drop, partition, workload | 0.4% | VDD 0.388% (2.71 mV), VSS 0.342% (estimates) | run 23 |
| Static IR drop, partition, shift | 0.4% | VDD 0.101%, VSS 0.119%, 3.70 mW | `ir_shift.tcl`, run 23 |
| Clock skew per domain and phase | at most 100 ps | partition 59.6 ps at SS (sign-off, run 20); through the hierarchy core_clk 251.9 ps at SS and 93.3 ps at FF (shift generator's falling-edge register latest), in shift shift_a 100.6, shift_b 76.1, shift_c 76.4 ps at SS, all within 100 ps at FF (estimates) | `flat_timing.tcl`, run 27 |
| Power at the workload, partition | | 94.1 mW, of it 90.3 mW SRAM (estimate) | run 20 |
| Static IR drop, top | 2.0% | sign-off at the workload: VDD 1.72%, VSS 1.82% (run 27; runs 25 and 26 the same); own shift run (run 24, not run again on runs 25 to 27, which keep its grid): VDD 3.06% and VSS 3.27%, both in the channel between `u_pipe3` and `u_pipe4` (estimates) | sign-off, run 27; `ir_shift.tcl`, run 24 |
| Top setup and hold in the flow | | run 26: placed +0.3 ps; tree stage -69.9 ps; global route -395.2 ps, hold -70.3 ps at FF (run 24: -203.4 ps, +5.0 ps); timing ECO from -499.6 ps to -194.7 ps (hold -7.1 ps), worst of SS, FF and TT; the cell ECO then took 73 hold buffers out; run 27's cell ECO on the same database took 77 out and added 719 slew and 361 hold buffers (estimates) | runs 26 and 27, `ebd9dad`, `81068e4` |
| Top clock balance, phases and partitions | | after the timing ECO's pads, taps and partition pins from 959.1 to 1,009.4 ps of mean late arrival at SS (median 971.1 ps; before: 864.6 to 1,009.4 ps); fabric registers 3.8 ps from phase A's mean in shift (run 21) | run 26, `ebd9dad` |
| Top sign-off, every check | SIGNOFF PASS | not signed off: `SIGNOFF FAIL`, 27 checks pass (clocks, DRC, LVS, routing, equivalence, crossings, grid, power, IR, levels among them); electrical failed only on run 26's stale pending row, now removed; slack (setup -28.3 ps at SS on 20 endpoints, hold -3.3 ps at FF on 1) is open | run 27, `81068e4` |
| Partition die | at most 25,862.4 um2 (goal from RTL freeze) | 25,862.35 um2 | run 13 |
| Channels between partitions | at most 12 um | 11.988 um set | `flow/brivel_gpe/setup.tcl` |
| Scan chains | at most 200 flops | partition 32 of 71 to 72; top 16 of 144 to 194 | runs 23 and 27 |
| Flops per shift phase | balanced | 6,032 on `shift_a`, 5,170 on `shift_b` and `shift_c` | run 08 |
| Top shift through the TAP, top BIST | every chain, every pipe | 208 chains, and BIST of six pipes clean and with one defect, pass on the final top and partition netlists (589 s) | `sim_top_netlist.py`, run 27 |
| Top flat timing and skew per domain and phase | no negative slack, at most 100 ps | fails: func setup -9.2 ps at SS (2 endpoints, into `scan_out[198]`), func hold -22.3 ps at SS (53, from `scan_in[123]`) and -18.3 ps at FF (104, from `pipe1_desc_data[101]`), all at top ports (run 26: setup -67.5 ps, hold -31.4 ps at SS); without the port paths, setup -4.7 ps and hold -5.8 ps at SS, met at FF (a probe, not the script); shift and capture setup and hold met; spreads in the clock skew row (estimates) | `flat_timing.tcl`, run 27 |
| Top routing, antenna | clean | 0 router violations after the cell ECO's route; sign-off's routing check passes | run 27 |
| Top hold buffers, SLVT, chains, channels | under 10%, at most 32%, at most 200 flops and balanced within 10%, at most 12 um | hold buffers fail at 11.0%; SLVT 16.9%, 16 chains of 144 to 194, each phase balanced, 12.0 um | `check_final.tcl`, run 27 |
| Coverage, lines and branches | at least 90% | partition 99.1% and 99.3%; top 99.5% and 99.0% | `signoff run --only lock,design,bench,mutants,coverage` on the frozen RTL (CI dry run of `97e0d39`) |
| Mutants | 85% of 30, 70% of 20 | partition 90% and 100%; survivors analysed in the specification, section 14.3 | run 20 |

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
  (crossings pass on runs 24 to 27).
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
- Top (run 27), from sign-off and the own checks:
  - Setup -28.3 ps at SS in func and bist on 20 endpoints, -157.9 ps in
    all, every one in verdict slices 2 and 0 or descriptor slices 2, 3
    and 5; 13 of them are within 5 ps. The worst,
    `u_pipe2/verdict_data[26]` into `u_verdict_slice2.entry0_q[26]`,
    crosses the corridor on wire buffers with up to 140 ps a hop. The
    cell ECO's detailed route seems to take up every net again (its first
    pass takes as long as a whole route's), so paths that it does not
    touch can change; whether these did was not checked against run 26
    net by net. A scratch trial of the timing ECO's Vt swaps on run 27's database (not a stage of the
    flow) took the stage's own extraction from -28.3 to -5.6 ps with 43
    swaps; the same database then read -11.3 ps in sta with the flat
    extraction, on a descriptor input path that is all SLVT hold
    buffers.
  - Hold -3.3 ps at FF in func and bist on one endpoint,
    `pipe1_desc_data[101]` into `u_desc_slice1.entry1_q[101]`.
  - Hold buffers 11.0% of cell area (`check_final.tcl`, limit 10%; run
    26: 10.6%). 341 of the cell ECO's 361 new hold buffers sit at
    `u_cmd_core`'s response registers, for the hold that flat timing
    finds and the partition's views hide (below).
  - The partition's timing views carry one table for each arc, from the
    latest path (write_timing_model as installed writes no early table),
    so the top reads the partitions' clock-to-output arcs long for hold:
    on the 36 scalar outputs, 1.09 to 1.26 times flat timing's early
    arcs at SS and 1.12 to 1.29 times at FF. Sign-off times the top by
    the views as given and does not see it. The cell ECO's hold work
    therefore derates the partitions' early cell delays to 0.73.
  - Through the hierarchy (`flat_timing.tcl`): func setup -9.2 ps at SS
    into `scan_out[198]`, func hold -22.3 ps at SS and -18.3 ps at FF,
    all on top ports. The constraints count the top's port delays from a
    reference register that they pick from every register of the clock;
    flat, that takes in the partitions' registers. For
    `pipe1_desc_data[101]` at FF the flat reference was clocked 15 ps
    earlier than sign-off's, and the path reads -18.3 ps flat and -3.3 ps
    at sign-off. The script does not correct for this, a weakness found
    by probe. Without the port paths (a probe, not the script): setup -4.7
    ps and hold -5.8 ps at SS (4 endpoints, the partitions' `rsp_data`
    into `u_cmd_core`), met at FF. core_clk spreads 251.9 ps at SS (the
    shift generator's registers latest), and shift_a 100.6 ps.
  - Port register skew is 48.6 ps at SS against the 50 ps limit. At FF
    `pipe2_desc_ready`, behind the cell ECO's clock pin buffer, is the
    latest port register (46.9 ps); that rule does not weigh the limit.
  - The own shift IR run of the top reads VDD 3.06% and VSS 3.27% against
    2.0% on run 24, both at wire buffers in the channel between `u_pipe3`
    and `u_pipe4`. It was not run on runs 25 to 27, whose grid is run
    24's and which have more cells in the channels; it needs about 18 GB
    and cannot share the machine with a top sign-off run or route.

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
| `make top-cts`, `make top-final` | the top's clock trees, routing, route, timing and cell ECOs, final database and GDS |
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
