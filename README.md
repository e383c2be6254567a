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

![Routed bank partition](runs/vue_bank-route.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface
(`doc/interface.rst`), the plan review (`doc/design_review.rst`) and the
protocol models (`doc/models.rst`).

## Status

This is the first full pass. The bank is routed to GDS and has had its first
full sign-off, which ends OPEN: DRC, LVS, equivalence, gate-level simulation
and setup pass, and three misses stand in `signoff/pending`. The top is
placed with scan chains and its clock tree and has a clean global route, but
its detailed route did not finish in this pass, so the top has no GDS or
sign-off run yet. Nothing is signed off. The RTL is frozen at commit add9b78
(see the plan, section RTL freeze). The figures below come from the runs
recorded in `runs/`, made on that RTL with the bank's flow of commit add9b78
and the top's flow and constraints of commit 525258d.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 889 ps at SS, 0.63 V, 100 C | bank setup +2.4 ps at sign-off; top -116 ps at global route (drain output) | `vue_bank-route`, `vue-route` |
| Hold | met at FF | bank: met in functional mode, -20.0 ps in shift mode (open); top: not signed off | `vue_bank-route` |
| Sustained throughput | at least 3.0 updates per cycle | 3.254 (`FIGURE updates_per_cycle`, workload run) | bank sign-off bench |
| Peak throughput | 4 updates per cycle | 4 per cycle for 500 cycles (peak run) | `make bench` |
| Latency, port register to queue write | at most 7 cycles | 6 cycles on every port and bank | `make check-latency` |
| Cache decision | one cycle | 222 of 222 back-to-back repeats merged | `make check-cache-decision` |
| Size | about 186,000 cells, 32 SRAMs | 8 x 21,664 routed bank cells + 27,763 top cells at global route = 201,075 (taps and fill aside), 32 SRAMs | `vue_bank-route`, `vue-route` |
| Bank utilization | 52% at the start, about 2:1 | 52.0% at floorplan, 55.0% routed, 74.736 x 149.04 um | `vue_bank-route` |
| Channels between partitions | at most 12 um | 4.32 to 6.48 um | `check-targets-placed` |
| SLVT share | at most 32% | 11.9% over both levels, placed; bank 11.0% routed | `check-targets-placed`, `vue_bank-route` |
| Scan chains | at most 500 flops | bank 7 x 449, top 12 x 424 and 1 x 84; shift simulation passes on the routed bank | `vue_bank-route`, `vue-route` |
| Core skew | at most 100 ps | 204 ps at SS, 177 ps at FF over both levels (estimate, top at global route); each bank alone 38 ps | `flat-estimate` |
| Static IR drop | at most 3% (bank 0.5%, top 2.5%) | bank 1.85% (open); top not run | `vue_bank-route` |
| SRAM power | at least 3.5 mW each | 3.51 mW (estimate on the abstract model) | `vue_bank-route` |
| Flat setup and hold on partition ports | non-negative | SS: met on every instance; FF: hold -20.3 ps on 10 paths (estimate, top at global route); not run on a routed top | `flat-estimate` |
| Four-state outputs after reset | none unknown | 479 signals known from 48 cycles after reset | `make check-four-state` |
| Coverage | 90% lines and branches | bank 100%; top passes | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 | bank 90% and 80%; top 28/30 and 19/20 | sign-off `mutants` |

## Open

- The top's detailed route: each pass takes 17 to 30 minutes on 14 threads,
  and the first pass left 9,312 violations, mostly on M2. No top GDS, no top
  sign-off, no flat timing on extracted parasitics of both levels, and no top
  IR drop yet.
- Bank misses in `signoff/pending`: two M4 spacing errors where the SRAMs of
  a column abut, IR drop 1.85% against 0.5%, and hold in shift mode on input
  ports (-20 ps).
- The top's drain output path misses setup by 116 ps at global route.
- The top's register tree is about 650 ps deep at SS, since the far bank rows
  cannot be reached any earlier than that less the bank's insertion delay.
- The bank constraint set is still revision 1. Its second revision follows
  the flat run on the routed top.
- The locked planned sizes (42,000 cells for the bank, 36,000 for the top)
  are twice the specification's estimates. The size check passes against them.
- Surviving mutants that the specification cannot observe are listed in the
  run records of the testbench.

## Tools

The project needs `signoff` (the sign-off command, which judges every level),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator, Icarus
Verilog, KLayout, Python 3 and Rumur (for `make model` only). Everything else
is in this repository.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: function, coverage and mutants at both levels, bank flow through placement with its checks and early sign-off, top synthesis and its early sign-off, the RTL checks, model self-test |
| `make signoff` | Every level rebuilt to GDS and signed off, then flat timing, the scan shift simulations, the target checks and the RTL checks (hours, outside CI) |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make rtl-checks` | Four-state simulation, latency and cache decision, each with its fault run |
| `make check-scan-bank`, `check-scan-top` | Scan shift simulation of the routed netlists |
| `make check-targets`, `check-targets-placed` | SLVT share, SRAM power, scan chains, routing layers and M6 bands, channels |
| `make flat-timing` | Flat timing and core skew of both levels in OpenSTA, at SS and FF |
| `make bank-final`, `make top-final` | The flow of each level to GDS, with every stage's database kept under `build/` |
| `make model` | The two Murphi models and their fault runs (outside CI, about 4 minutes) |

`.ci/run` installs the packages it needs and calls `make ci`, which ends with
a line `ci: N passed, N failed`. From an empty build folder it took 28
minutes on 15 cores before this pass added the placed bank's views and the
RTL checks (about 3 minutes more). Each flow stage keeps the content hashes
of its inputs, so a new checkout reuses a build folder whose inputs have not
changed.
