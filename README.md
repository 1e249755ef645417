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

The picture shows the routed `gpe_pipe` of run 13 (commit `742605e`): rule
macros in blue, matrix banks in green, counter macros in orange, flops in
purple, buffers and hold cells in yellow.

**Status: not signed off.** The partition `gpe_pipe` is signed off: its
`signoff run` on the routed partition of commit `742605e` gives `SIGNOFF
PASS gpe_pipe: 28 passed` (run 13), with the SRAM figures as estimates.
The top has had one `signoff run` of every check, on the final top of run
15 with its GDS merged again (runs/15_top_to_gds.rst); the kernel's
out-of-memory killer ended it during its routing check, so routing,
levels, goals and record never reported. LVS, equivalence, structure and
placement pass; grid, IR, DRC, slack, clocks, electrical and sdc miss.
The top was rebuilt as run 16 (`f6874e0`) with the fixes that run called
for (bump straps, partition views, shift balance); run 16 has no sign-off
run yet. `signoff/pending` lists every open item with its figure.

**RTL freeze:** declared at tag `rtl-freeze` (commit `97e0d39`); the RTL
and SRAM models are those of `9bda491`. Later RTL changes need a reason
from a report, a review or a failing test. From the freeze the partition
die is a sign-off goal (`die_area_um2` at most 25,862.4 um2, in
`signoff/gpe_pipe.toml`), and CI runs coverage with the function checks.

## Targets and results

Figures are from the run and commit named in each row. Figures that rest
on the SRAM views, which are abstract and typical only, or on the SRAM
power of the specification, are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, six pipes | 6 descriptors per cycle | 6.0 | top bench `workload`, `991913a` |
| Throughput, one pipe | 1 descriptor per cycle | 1.0 | partition bench, run 13 |
| Verdict latency at the partition ports | at most 13 cycles | 13 (3 + 2S at S = 5) | partition bench, run 13 |
| Partition cells (planned 22,000) | at most 44,000 | 11,291 after synthesis | sign-off `size`, run 13 |
| Stage count S (3 to 5) | nearest 22,000 cells | 5 | run 01 |
| Partition setup, sign-off | WNS not negative, every mode and corner | +18.9 ps at SS (estimate) | run 13 |
| Partition hold, sign-off | not negative | +2.5 ps at FF in every mode (estimate) | run 13 |
| Partition port register skew | within 50 ps of the mean | 48.6 ps | run 13 |
| Partition utilization | 53% | 53.1% (sign-off), 52.7% (`check_final.tcl`) | run 13 |
| SLVT share | at most 32% of cells | 0.2% | `check_final.tcl`, run 13 |
| Hold buffers | under 10% of cell area | 2,771 buffers, 9.3% (estimate) | `check_final.tcl`, run 13 |
| Partition DRC, LVS, routing, equivalence | clean | pass, 0 router markers | run 13 |
| Static IR drop, partition, workload | 0.4% | 0.296% (2.07 mV, estimate) | run 13 |
| Static IR drop, partition, shift | 0.4% | VDD 0.119%, VSS 0.161%, 4.07 mW | `ir_shift.tcl`, run 13 |
| Clock skew per domain and phase | at most 100 ps | partition 74.7 ps at SS (sign-off and `flat_timing.tcl` alone); hierarchy not measured | run 13 |
| Power at the workload, partition | | 94.1 mW, of it 90.3 mW SRAM (estimate) | run 13 |
| Static IR drop, top | 2.0% | sign-off: no figure (run 15 had no bump sources); own shift run fails: VDD 2.27%, VSS 56.9%, cause not read | `ir_shift.tcl`, run 16 |
| Top setup at SS, func, placed | WNS no worse than -50 ps at this stage | -36.1 ps, TNS -3,120 ps (estimate) | run 15, `abdec62` |
| Top setup and hold at the clock tree stage | | setup -160.8 ps at SS, hold +14.9 ps at FF, hold buffers 8.2% (estimates) | run 15, `abdec62` |
| Top setup and hold at global route | | setup -267.8 ps at SS, hold +14.9 ps at FF, hold buffers 9.4%, no overflow (estimates) | run 15, `3c9eb75` |
| Top setup and hold, rebuilt on the extracted views | | placed -49.4 ps; tree stage -238.2 ps, hold +14.8 ps at FF; global route -356.0 ps, hold +15.0 ps, hold buffers 7.8%, no overflow (estimates) | run 16, `f6874e0` |
| Top clock balance, phases and partitions | | mean arrivals of 8 taps and 6 partition pins within 22.0 ps at SS; fabric registers 8.7 ps from phase A's mean in shift | run 16, `f6874e0` |
| Top sign-off, every check | SIGNOFF PASS | not signed off: LVS, equivalence, structure, placement pass; grid, IR, DRC, slack (setup -317.7 ps SS, hold -72.5 ps FF), clocks, electrical, sdc miss; routing, levels, goals, record not reported (run killed for memory) | run 15 layout, configuration of `036d064` |
| Partition die | at most 25,862.4 um2 (goal from RTL freeze) | 25,862.35 um2 | run 13 |
| Channels between partitions | at most 12 um | 11.988 um set | `flow/brivel_gpe/setup.tcl` |
| Scan chains | at most 200 flops | partition 32 of 71 to 72; top 16 of 143 to 191 | run 13; run 15 |
| Flops per shift phase | balanced | 6,032 on `shift_a`, 5,170 on `shift_b` and `shift_c` | run 08 |
| Top shift through the TAP, top BIST | every chain, every pipe | 208 chains, and BIST of six pipes clean and with one defect, pass on the final top and partition netlists | `sim_top_netlist.py`, run 16 |
| Top flat timing and skew per domain and phase | no negative slack, at most 100 ps | fails: setup -235.3 ps (SS func), hold -108.7 ps (FF func, descriptor inputs), shift hold -68.5 ps; shift and capture setup met; spread shift_a 120.3, shift_b 115.0, shift_c 148.2 ps, core_clk 924.2 ps with the shift generator on the root (estimates) | `flat_timing.tcl`, run 16 |
| Top routing, antenna | clean | 0 router violations, 0 antenna violations | run 16, `f6874e0` |
| Top hold buffers, SLVT, chains, channels | under 10%, at most 32%, at most 200 flops, at most 12 um | 7.8%, 18.7%, 16 chains of 143 to 191, 12.0 um | `check_final.tcl`, run 16 |
| Coverage, lines and branches | at least 90% | partition 99.1% and 99.3%; top 99.5% and 99.0% | `signoff run --only lock,design,bench,mutants,coverage` on the frozen RTL (CI dry run of `97e0d39`) |
| Mutants | 85% of 30, 70% of 20 | partition 90% and 95% | run 13 |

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
  database and GDS (run 15), with the six partition GDS merged as drawn
  (`flow/lib/merge_gds.py`), and one whole sign-off run on it. Rebuilt as
  run 16 on partition views extracted as flat timing extracts them, with
  the bump straps on their columns and the fabric registers balanced with
  phase A in shift.
- The scan port contract: the tester drives the scanned inputs within
  1.5 ns after phase A falls and samples outputs at its next rising edge
  (interface specification, section 4.4; design review S2).
- The top's clock-domain crossings, listed in `signoff/brivel_gpe.toml`
  (`signoff run --only crossings` passes on run 15's top).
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
- Top sign-off (whole run on run 15): grid and IR had no bump sources
  (included since `d3e2cfe`); DRC finds M9 straps over M9's 2 um width
  (1.6 um since run 16) and M4 spacing and width markers inside
  `u_pipe1` where two SRAMs abut, which is the partition's own layout;
  setup -317.7 ps at SS and hold -72.5 ps at FF in func on the new views;
  the shift generator's registers sit on `clk` with no tree, so
  `core_clk`'s port registers spread by 753.8 ps and `shift_a_out`'s budget
  is not counted from the mean arrival; slew over 0.32 ns on 72 pins.
- Run 16 has no whole sign-off run; on it sign-off's LVS and grid pass.
  The top's own shift drop on run 16 reads VDD 2.27% and VSS 56.9%, which
  is not physical for 90 mW, and its cause has not been read.
- Flat timing of the hierarchy fails (run 15): func setup and hold, shift
  hold between the fabric tree and phase A (balanced in run 16), clock
  spread per phase beyond 100 ps.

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
| `make cts`, `make route` | the partition's clock tree and routing |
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
