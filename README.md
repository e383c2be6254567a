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

![Routed top level with its eight banks](runs/vue-final.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface
(`doc/interface.rst`), the plan review (`doc/design_review.rst`) and the
protocol models (`doc/models.rst`).

## Status

The bank is signed off: `signoff run signoff/vue_bank.toml` gives SIGNOFF
PASS on its flow at commit c7863b9, with the bank constraint set at its
second and last revision (run record `vue_bank-signoff`). The top is not
signed off. It is being rebuilt on that bank with the clock entering the west
edge at mid-height (`vue-clock-west`), and the figures of the top below are
still those of its first routed pass (`vue-final`, flow of commit a9565e8 on
the bank of commit add9b78) unless a row names a later run. The RTL is
frozen at commit add9b78 (see the plan, section RTL freeze).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 889 ps at SS, 0.63 V, 100 C | bank setup +2.4 ps at sign-off; top -55 ps (crossbar heads) | `vue_bank-route`, `vue-final` |
| Hold | met at FF | bank met in functional mode, -20.0 ps in shift mode; top -41 ps at FF on link to bank inputs | `vue_bank-route`, `vue-final` |
| Sustained throughput | at least 3.0 updates per cycle | 3.254 (`FIGURE updates_per_cycle`, workload run) | sign-off bench |
| Peak throughput | 4 updates per cycle | 4 per cycle for 500 cycles (peak run) | `make bench` |
| Latency, port register to queue write | at most 7 cycles | 6 cycles on every port and bank | `make check-latency` |
| Cache decision | one cycle | 222 of 222 back-to-back repeats merged | `make check-cache-decision` |
| Size | about 186,000 cells, 32 SRAMs | 201,770 routed cells over the top and eight banks (taps and fill aside), 32 SRAMs | `make check-targets`, `vue-final` |
| Bank utilization | 52% at the start, about 2:1 | 52.0% at floorplan, 55.0% routed, 74.736 x 149.04 um | `vue_bank-route` |
| Channels between partitions | at most 12 um | 4.32 to 6.48 um | `check-targets-placed` |
| SLVT share | at most 32% | 11.0% over both levels, routed (22,220 of 201,770 cells) | `make check-targets` |
| Scan chains | at most 500 flops | bank 7 x 449, top 12 x 423 or 424 and 1 x 84; shift simulation passes on both routed netlists | `vue_bank-route`, `vue-final` |
| Core skew | at most 100 ps | 93.9 ps at SS, 94.3 ps at FF over 30,225 registers of both levels | `flat-routed` |
| Static IR drop | at most 3% (bank 0.5%, top 2.5%) | bank 1.85% (open); top not measured (no activity) | `vue_bank-route`, `vue-final` |
| SRAM power | at least 3.5 mW each | 3.51 mW (estimate on the abstract model) | `vue_bank-route` |
| Flat setup and hold on partition ports | non-negative | setup met at SS and FF; hold -39.7 ps at SS and -54.6 ps at FF on bank inputs | `flat-routed` |
| Four-state outputs after reset | none unknown | 479 signals known from 48 cycles after reset | `make check-four-state` |
| Coverage | 90% lines and branches | bank 100%; top passes | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 | bank 90% and 80%; top passes | sign-off `mutants` |

## Open

- The top: rebuild on the new bank's views with the fixed skew trim, then
  sign off again. Its misses in `signoff/pending` are slew on long routed nets,
  setup on the crossbar heads and update ports, hold on the link to bank
  inputs, removal on `rst_n` in shift mode, and, until the rebuild,
  equivalence, gate-level simulation, power and IR.
- Flat hold on bank inputs (-54.6 ps at FF), which the bank constraint set's
  second revision answers. It follows this flat run.
- Bank misses in `signoff/pending`: two M4 spacing errors where the SRAMs of
  a column abut, IR drop 1.85% against 0.5%, and hold in shift mode on input
  ports (-20 ps). The bank's flow now leaves a gap between the SRAMs, lays
  M5 straps every 2.7 um (1.35 um in the SRAM channel) and repairs hold to
  the shift budget. Its first run with these changes was stopped in detailed
  route at two violations between queue clock nets, before a database
  (`vue_bank-rev2`), so the bank in the figures above is still that of
  commit add9b78, and the top must be placed again on the new bank.
- The top's register tree is about 640 ps deep at SS, since the far bank rows
  cannot be reached any earlier than that less the bank's insertion delay,
  and the 5% derates on it cost the port paths about 65 ps.
- Detailed routing of the top takes 1 h 44 min on 10 threads, and its global
  placement 25 minutes.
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
| `make signoff` | Every level rebuilt to GDS and signed off, then flat timing, the scan shift simulations, the target checks and the RTL checks (outside CI; not yet run end to end; from this session's stage times about 5 hours on 15 cores, with the bank's sign-off beside the top's flow) |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make rtl-checks` | Four-state simulation, latency and cache decision, each with its fault run |
| `make check-scan-bank`, `check-scan-top` | Scan shift simulation of the routed netlists |
| `make check-targets`, `check-targets-placed` | SLVT share, SRAM power, scan chains, routing layers and M6 bands, channels |
| `make flat-timing` | Flat timing and core skew of both levels in OpenSTA, at SS and FF |
| `make bank-final`, `make top-final` | The flow of each level to GDS, with every stage's database kept under `build/` |
| `make top-eco` | The ECO stage on the routed top: slew, capacitance and hold repair, or the routed top unchanged when it has none of these misses |
| `make handoff` | The hand-off views of both levels in `build/handoff` with a manifest, from the final databases, sign-off runs and flat timing |
| `make model` | The two Murphi models and their fault runs (outside CI, about 4 minutes) |

`.ci/run` installs the packages it needs and calls `make ci`, which ends with
a line `ci: N passed, N failed`. From an empty build folder it took 31
minutes on the last landing, against the aim of 20. Each flow stage keeps the content hashes
of its inputs, so a new checkout reuses a build folder whose inputs have not
changed.
