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
checks on its final netlist. It is run 20's routed partition through the
route ECO stage, with an M3 route blockage that keeps one scan enable net
out of a VSS strap column. The top's latest whole sign-off is run 21's
(commit `e87253b`, flow of `a0f7ad0`), built on run 20's partition. It
passes DRC, LVS, equivalence, the grid and IR drop at the workload (VDD
1.72%, VSS 1.82% against 2.0%), and slack, electrical, clocks and levels
stay open. The top flow has changed since: the TAP clock leaves sit on
their registers, the phase A chains are balanced, the floorplan repeats,
and the slices of partitions more than 500 um from their end of the
corridor stand 500 um from that partition (`9e93c8a`). `signoff/pending`
lists every open item with its figure, and `runs/21_top_two_entry_slice.rst`
and `runs/23_pipe_route_blockage.rst` give the runs.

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
| SLVT share | at most 32% of cells | partition 0.5%, top 16.7% | `check_final.tcl`, runs 23 and 21 |
| Hold buffers | under 10% of cell area | partition 9.2% (2,681 buffers, 195.4 of 2,129 um2); top 8.5% (estimates) | `check_final.tcl`, runs 23 and 21 |
| Partition DRC, LVS, routing, equivalence | clean | pass; no router marker (run 22: 3) | run 23 |
| Partition sign-off, every check | SIGNOFF PASS | `SIGNOFF PASS`: 28 passed | run 23, `3750a46` |
| Static IR drop, partition, workload | 0.4% | VDD 0.388% (2.71 mV), VSS 0.342% (estimates) | run 23 |
| Static IR drop, partition, shift | 0.4% | VDD 0.101%, VSS 0.119%, 3.70 mW | `ir_shift.tcl`, run 23 |
| Clock skew per domain and phase | at most 100 ps | partition 59.6 ps at SS (sign-off, run 20); through the hierarchy core_clk 296.0 ps at SS and 106.7 ps at FF (shift generator's falling-edge register latest), shift_a 88.9, shift_b 76.9, shift_c 123.1 ps at SS (estimates) | `flat_timing.tcl`, run 21 |
| Power at the workload, partition | | 94.1 mW, of it 90.3 mW SRAM (estimate) | run 20 |
| Static IR drop, top | 2.0% | sign-off at the workload: VDD 1.72% at `u_pipe0`, VSS 1.82% at `u_pipe3`; own shift run: VDD 2.77% in the channel between `u_pipe3` and `u_pipe4`, VSS 3.36% by the west edge (estimates) | sign-off and `ir_shift.tcl`, run 21 |
| Top setup and hold in the flow, run 21 | | placed -18.7 ps; tree stage -284.0 ps; global route -378.5 ps, hold +10.0 ps at FF, no overflow (the flow's worst paths are scan inputs, which sign-off does not time in func; estimates) | run 21, `a0f7ad0` |
| Top clock balance, phases and partitions | | phase taps, the shift generator's tap and 6 partition pins within 22.1 ps at SS (283 pads); fabric registers 3.8 ps from phase A's mean in shift | run 21, `a0f7ad0` |
| Top sign-off, every check | SIGNOFF PASS | not signed off: the whole run was ended by the out-of-memory killer after 26 checks had reported. 21 pass (LVS, equivalence, grid, crossings, gatesim, mutants, coverage among them), DRC and IR drop passed but for stale pending rows, and slack, electrical and clocks stay open; routing, levels and goals run again alone: routing passes, levels is open on the partition, and goals could not judge the bench figure, which an `--only` run does not measure | run 21, `e87253b` |
| Partition die | at most 25,862.4 um2 (goal from RTL freeze) | 25,862.35 um2 | run 13 |
| Channels between partitions | at most 12 um | 11.988 um set | `flow/brivel_gpe/setup.tcl` |
| Scan chains | at most 200 flops | partition 32 of 71 to 72; top 16 of 101 to 194 | runs 20 and 21 |
| Flops per shift phase | balanced | 6,032 on `shift_a`, 5,170 on `shift_b` and `shift_c` | run 08 |
| Top shift through the TAP, top BIST | every chain, every pipe | 208 chains, and BIST of six pipes clean and with one defect, pass on the final top and partition netlists (428 s) | `sim_top_netlist.py`, run 21 |
| Top flat timing and skew per domain and phase | no negative slack, at most 100 ps | fails: func setup -201.9 ps at SS (a scan input in func), func hold -73.3 ps at FF (descriptor inputs into the slices, 653 endpoints), shift hold -13.7 ps at FF (one path into `pipe_en[3]`); capture setup met; spreads in the clock skew row (estimates) | `flat_timing.tcl`, run 21 |
| Top routing, antenna | clean | 0 router violations, 0 antenna violations; sign-off's routing check passes (run alone, 2,873 s) | run 21 |
| Top hold buffers, SLVT, chains, channels | under 10%, at most 32%, at most 200 flops and balanced within 10%, at most 12 um | 8.5%, 16.7%, 16 chains of 101 to 194 (phase A unbalanced: 155 and 101), 12.0 um | `check_final.tcl`, run 21 |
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
  (`flow/lib/merge_gds.py`), and a whole sign-off run (run 18; run 21's
  was ended after 26 checks and its routing check run again alone).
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
- The scan port contract: the tester drives the scanned inputs within
  1.5 ns after phase A falls and samples outputs at its next rising edge
  (interface specification, section 4.4; design review S2).
- The top's clock-domain crossings, listed in `signoff/brivel_gpe.toml`
  (crossings pass on run 21's top).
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
- Top (run 21), from sign-off and flat timing:
  - Setup: the descriptor slice's read pointer selects 108 output muxes
    and the wires then cross up to 850 um to the partition (-148.8 ps at
    SS into `u_pipe5`); the fabric chains' heads lie far from their scan
    input pins (-212.1 ps in func).
  - Port register skew 80.2 ps at SS: the slice areas' taps are balanced
    at SS on placement estimates of 700 to 800 um trunks. On run 18's routed
    trunks they spread from -86 to +54 ps about the mean, and in run 21
    this also sets the descriptor input hold miss (-56.4 ps at FF, 509
    endpoints). Two ways of balancing the taps at SS and FF together were
    tried at the tree stage on run 21's placement and left out, since
    neither lowered the skew at both corners. At that stage the port
    registers arrive 40 to 80 ps after the mean that the constraints count
    from, while on the routed top they arrived 80 ps before it, so the
    skew has to be judged after routing.
  - Slew over 0.32 ns on 58 pins, 57 of them at the inputs of the
    repair's wire buffers, and 61.7 ps of clock slew at TT on four TAP
    register pins. The TAP leaf was 93 um from those registers. It now
    moves onto them (`2d9c08d`), for 23.9 ps at the tree stage on run 21's
    placement. Not yet routed.
  - The phase A chains are unbalanced (155 and 101 flops) since the
    fabric registers took chains of their own. The flow now puts 88
    phase A flops ahead of the fabric registers, for chains of 144 and
    145 (`3346e51`), and enters each chain from its scan input pin, which
    makes the `scan_in[200]` path +498.4 ps at the tree stage (run 21's
    was -358.2 ps there). Not yet routed.
  - Through the hierarchy, core_clk spreads 296.0 ps at SS (the shift
    generator's registers latest) and shift_c 123.1 ps.
  - The own shift IR run reads VDD 2.77% in the channel between `u_pipe3`
    and `u_pipe4` and VSS 3.36% by the west edge, against 2.0%.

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
| `make top-cts`, `make top-final` | the top's clock trees, routing, final database and GDS |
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
