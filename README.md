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

![gpe_pipe after placement](runs/gpe_pipe_placed.png)

The picture shows `gpe_pipe` after placement at commit `6c7078c` (run 03):
rule macros in blue, matrix banks in green, counter macros in orange.

**Status: not signed off.** The RTL, both testbenches, the constraints of
all modes and both floorplans are in. The partition is placed and met, and
has a clock tree and a global route with setup and hold met in the flow's
own reports (run 04). The top is placed but misses timing with the S = 5
partition views (run 05). No level has been routed to GDS, and no whole
`signoff` run has been made. `signoff/pending` lists every open item.

## Targets and results

Figures are from the commit named in each row. Figures that rest on the
SRAM views, which are abstract and typical only, are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, six pipes | 6 descriptors per cycle | 6.0 | top bench `workload`, `991913a` |
| Throughput, one pipe | 1 descriptor per cycle | 1.0 | partition bench `workload`, `991913a` |
| Verdict latency at the partition ports | at most 13 cycles | 13 (3 + 2S at S = 5) | partition bench `workload`, `991913a` |
| Partition cells (planned 22,000) | at most 44,000 | 11,126 after synthesis | run 01, `eebd636` |
| Stage count S (3 to 5) | nearest 22,000 cells | 5 | run 01 |
| Partition setup at SS, func, placed | WNS no worse than -50 ps at this stage | +36.2 ps (estimate) | run 03, `6c7078c` |
| Partition utilization | 53% | 51.8% at global placement | run 03, `6c7078c` |
| SLVT share | at most 32% of cells | 0.1% | run 03, `6c7078c` |
| Top setup at SS, func, placed | WNS no worse than -50 ps at this stage | -164.9 ps with the S = 5 views (estimate), open | run 05, `8832f9e` |
| Channels between partitions | at most 12 um | 11.988 um set | `flow/brivel_gpe/setup.tcl` |
| Hold at FF, partition, global route | hold buffers under 10% of cell area | +3.1 ps, 926 buffers, 3.4% (estimate) | run 04, `6af776a` |
| Clock skew per domain and phase | at most 100 ps | partition registers 75 ps spread at SS, hierarchy not measured | run 04, `6af776a` |
| Static IR drop | 0.4% partition, 2.0% top | not run | |
| Scan chains | at most 200 flops | partition: 32 chains of 71 to 72 flops at global placement (`check_floorplan.tcl`, CI); top: not built | `6995f57` |
| Coverage, lines and branches | at least 90% | partition 99.1% and 99.3%, top 99.5% and 99.0% | `signoff run --only coverage`, `e816d7a` |
| Mutants | 26 of 30, 14 of 20 | partition 27 and 20, top 28 and 18 | CI, `991913a` |

## What is closed and what is open

Closed:
- The specification, the interface specification and the design review
  table, in `doc/`.
- The RTL of both levels and the reference model, and two self-checking
  testbenches. Both pass `signoff run --only lock,design,bench,mutants`.
- The constraints of the four modes at both levels. `signoff run --early`
  passes at both levels.
- The partition's floorplan and placement at S = 5, with its constraint,
  macro, supply and floorplan checks, and its 32 scan chains stitched by
  location at global placement (`6995f57`).

Open:
- The top's placement timing with the S = 5 partition views, and views
  written with bus pins (run 05).
- The partition's clock tree, routing, GDS and the views of a routed block
  with the stitched chains: the final database and GDS stages are written
  (`make final publish`) and were tried only on an earlier routed database
  without chains. With the chains stitched (`6995f57`), the clock tree
  stage's hold repair at a 15 ps margin stopped at its buffer budget of 10%
  of cell area (1,700 buffers, 1,796 endpoints still short at FF), so the
  partition has not yet reached global routing with its chains.
- The top's scan chains, the shift and BIST simulations on the final netlists,
  the four-state reset simulation, the IR runs and flat timing.
- A whole `signoff` run at each level. `signoff/pending` lists the items
  that are known to fail.

## Using the repository

The project needs the installed `signoff` command, which is its sign-off,
and Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and KLayout
on PATH, with the ORFS ASAP7 platform in `$FLOW_HOME`.

The test command is:

```
make check
```

It runs the function checks of both levels with mutants, the partition
flow through global placement with its checks, every own check on its bad
input, the partition's views, the top's synthesis and the early constraint
checks of both levels. It ends with a line `checks: N passed, N failed`.

Other targets:

| Target | Result |
|---|---|
| `make synth-sweep` | the partition synthesized at S = 3, 4 and 5 |
| `make place` | the partition through detailed placement |
| `make cts`, `make route` | the partition's clock tree and routing |
| `make views` | the partition's LEF and a Liberty view a corner |
| `make top-synth`, `make top-place` | the top's synthesis and placement |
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
