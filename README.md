# Polypody-VUE

Polypody-VUE is the vertex update scatter engine of a graph analytics
accelerator. It takes four streams of vertex updates (32-bit vertex ID, 32-bit
value), hashes each ID to one of eight banks, and reduces the value into a
window of 16,384 32-bit vertex properties by wrapping add or unsigned minimum.
Each bank merges repeats in a 16-entry write-combining cache and applies the
rest with a read-modify-write pipeline over four `fakeram_256x64` SRAMs. After
a flush the window streams out in vertex order. The design is built in ASAP7
at 1.125 GHz (889 ps at SS) as a top level `vue` and a bank partition
`vue_bank` that is hardened once and placed eight times.

![Placed top level, floorplan view](runs/vue-place.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface
(`doc/interface.rst`), the plan review (`doc/design_review.rst`) and the
protocol models (`doc/models.rst`).

## Status

This is the trial netlist stage. Every unit is in the RTL at full size, the
testbench passes at both levels, and both levels are synthesized and placed
on their designed floorplans. Nothing has been routed, so nothing is signed
off yet. The figures below come from commit 5caf405 (RTL, flows and constraints as placed).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 889 ps at SS, 0.63 V, 100 C | placed setup WNS -13.6 ps (bank), -26.5 ps (top), before the clock tree | `vue_bank-place`, `vue-place` |
| Hold | met at FF | +4.7 ps (bank, estimate), +1.1 ps (top), placed, ideal clocks | same |
| Sustained throughput | at least 3.0 updates per cycle | 3.254 (`FIGURE updates_per_cycle`, workload run) | `make bench` |
| Peak throughput | 4 updates per cycle | 4 per cycle for 500 cycles (peak run) | `make bench` |
| Latency, port register to queue write | at most 7 cycles | 6 cycles by design, seen in simulation; no project check yet | none |
| Size | about 186,000 cells, 32 SRAMs | 8 x 18,735 + 23,009 = 172,889 placed cells, 32 SRAMs | `vue_bank-place`, `vue-place` |
| Bank utilization | 52% at the start, about 2:1 | 52.0% at floorplan, 74.736 x 149.04 um | `vue_bank-place` |
| Channels between partitions | at most 12 um | 4.3 to 6.5 um | `vue-place` |
| SLVT share | at most 32% | 12.1% (bank), 8.9% (top), placed | same |
| Scan chains | at most 500 flops | 449 per chain planned (bank, 7 chains), 470 (top, 11); not stitched | `vue_bank-place` |
| Core skew | at most 100 ps | not measured (no clock tree) | none |
| Static IR drop | at most 3% | not measured | none |
| Flat setup and hold on partition ports | non-negative | not run | none |
| Coverage | 90% lines and branches | passes at both levels | `signoff --only coverage` |
| Mutants | 26 of 30 and 14 of 20 | top 28/30 and 19/20, bank 29/30 and 17/20 | `signoff --only mutants` |

## Open

- Clock trees, routing, GDS, flat timing, IR drop, power and the full sign-off
  have not been run at either level.
- Scan chains are planned (7 per bank, 11 at the top) but not stitched, and
  the scan shift simulation does not exist yet.
- The bank's views come from its placed database with an ideal clock.
- The project's own checks for latency, the one-cycle cache decision, flat
  skew, SLVT share across both levels, SRAM power and the four-state
  simulation are not written yet.
- The bank places at 18,735 cells against the plan's 21,000 even at the
  largest queue depth (40), and the top at 23,009 against 18,000. The planned
  sizes are corrected in the run records, and no function was added or cut.
- Surviving mutants that the specification cannot observe are listed in the
  run records of the testbench. Every change to a flow's make fragment or
  configuration reruns that level from synthesis, because both are hashed as
  stage inputs.

## Tools

The project needs `signoff` (the sign-off command, which judges every level),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator, Icarus
Verilog, KLayout, Python 3 and Rumur (for `make model` only). Everything else
is in this repository.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: function, mutants, bank flow through global placement with its checks, early sign-off at both levels, model self-test |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make model` | The two Murphi models and their fault runs (outside CI, about 4 minutes) |
| `make bank-place`, `make top-place` | The flow of each level through placement, with every stage's database kept under `build/` |
| `python3 model/throughput.py` | Cycle-level throughput estimate |

`.ci/run` installs the packages it needs and calls `make ci`, which ends with
a line `ci: N passed, N failed`. From an empty build folder it took 28
minutes on 15 cores, most of it in the bank's flow (14 minutes) and the
mutant runs (4 and 5 minutes). Each flow stage
keeps the content hashes of its inputs, so a new checkout reuses a build
folder whose inputs have not changed.
