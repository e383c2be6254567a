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

![Routed top level with its eight banks](runs/vue-rebuild.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface
(`doc/interface.rst`), the plan review (`doc/design_review.rst`) and the
protocol models (`doc/models.rst`).

## Status

The bank is signed off: `signoff run signoff/vue_bank.toml` gives SIGNOFF
PASS on its flow at commit c7863b9, with the bank constraint set at its
second and last revision (`vue_bank-signoff`). The top is not signed off. It
was rebuilt on that bank with the clock entering the west edge at mid-height
(flow of commit aeddb0c, `vue-rebuild`) and routed with no router violation.
Its sign-off (`-D top=base`, the routed top before the ECO stage) ended
SIGNOFF FAIL with 20 checks passed: setup misses at SS (-40.4 ps on
`drn_ready` into the drain port register), hold at FF (-11.5 ps, 12
endpoints in the crossbar) and slew on 6 pins, and every other failure was a
pending row that the run showed to pass, since removed. Flat timing fails
core skew (139.3 ps at SS). Flat setup and hold are met on every bank port path
of every instance at both corners. The RTL is frozen at commit add9b78 (see
the plan, section RTL freeze). Each figure below names its run record in
`runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 889 ps at SS, 0.63 V, 100 C | bank setup +9.0 ps; top -40.4 ps (`drn_ready` to the drain port register, 91 endpoints) | `vue_bank-signoff`, top sign-off of `vue-rebuild` |
| Hold | met at FF | bank +0.5 ps in both modes; top -11.5 ps at FF (12 crossbar endpoints) in both modes | `vue_bank-signoff`, `vue-rebuild` |
| Sustained throughput | at least 3.0 updates per cycle | 3.254 (`FIGURE updates_per_cycle`, workload run) | sign-off bench |
| Peak throughput | 4 updates per cycle | 4 per cycle for 500 cycles (peak run) | `make bench` |
| Latency, port register to queue write | at most 7 cycles | 6 cycles on every port and bank | `make check-latency` |
| Cache decision | one cycle | 222 of 222 back-to-back repeats merged | `make check-cache-decision` |
| Size | about 186,000 cells, 32 SRAMs | 208,354 routed cells over the top and eight banks (taps and fill aside), 32 SRAMs | `make check-targets` on `vue-rebuild` |
| Bank utilization | 52% at the start, about 2:1 | 51.9% at floorplan, 74.736 x 149.04 um | `vue_bank-signoff` |
| Channels between partitions | at most 12 um | 4.32 to 6.48 um | `make check-targets` on `vue-rebuild` |
| SLVT share | at most 32% | 10.6% over both levels, routed (22,149 of 208,354 cells) | `make check-targets` on `vue-rebuild` |
| Scan chains | at most 500 flops | bank 7 x 449, top 12 x 423 or 424 and 1 x 84; shift simulation passes on both routed netlists | `vue_bank-signoff`, `vue-rebuild` |
| Core skew | at most 100 ps | 139.3 ps at SS, 100.4 ps at FF over 30,225 registers of both levels | `flat-rebuild` |
| Static IR drop | at most 3% (bank 0.5%, top 2.5%) | bank 0.39% VDD, 0.40% VSS; top 1.29% VDD, 1.15% VSS; sum 1.69% | `vue_bank-signoff`, `vue-rebuild` |
| SRAM power | at least 3.5 mW each | 3.509 mW (estimate on the abstract model) | `make check-targets` on `vue_bank-signoff` |
| Flat setup and hold on partition ports | non-negative | met on every bank port path at SS and FF (hold +29.7 ps on inputs, +6.4 ps on outputs at FF) | `flat-rebuild` |
| Four-state outputs after reset | none unknown | 479 signals known from 48 cycles after reset | `make check-four-state` |
| Coverage | 90% lines and branches | bank 100%; top passes | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 | bank 90% and 80%; top passes | sign-off `mutants` |

## Open

- Setup on the port paths of the top: `drn_ready` into the 64-bit drain port
  register (-40.4 ps at sign-off, -89.0 ps in flat timing) and, on the global
  route's estimate, the update port registers (-17.8 ps). Each budget counts
  from the registers' mean clock arrival, and the 5% derates on a register
  tree of about 500 ps take about 50 ps of it. A clock gate on the drain port
  register and a later clock on the port registers were tried and not kept;
  fences for the port logic helped the drain path by 30 ps at the tree stage
  (`vue-port-paths-trial`).
- Core skew across both levels, 139.3 ps at SS against 100 ps: row 0's banks
  came out about 40 ps later than the other rows on the routed trunk, and
  the top's registers spread over 73 ps after routing (`flat-rebuild`).
- Hold at FF on 12 crossbar endpoints (-11.5 ps) and slew on 6 routed pins
  (up to 427 ps): the ECO stage (`make top-eco`) repairs them, but its route
  of the changed nets has not yet been seen to converge (`vue-eco-trial`).
- The top's global route takes an hour, 51 minutes of it in the timing repair
  after the route, so `make signoff` from a clean checkout is estimated at
  about 5.5 hours against the 5 hours wanted.
- The bank's hold repair adds 2,936 buffers, 1,815 of them on scan hops;
  ordering the chains by clock arrival saved none (`bank-scan-order`).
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
| `make signoff` | Every level rebuilt to GDS and signed off, then flat timing, the scan shift simulations, the target checks and the RTL checks (outside CI; not yet run end to end; about 5.5 hours on 15 cores from this pass's stage times, with the bank's sign-off beside the top's flow) |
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
a line `ci: N passed, N failed`. Its steps run side by side in four lanes of
about eight cores in all: the function checks of each level, the bank's flow
through placement with its checks and early sign-off, the top's synthesis
and early sign-off on views of the bank's floorplan, and the RTL checks. Run
one at a time on three threads each they took 43.6 minutes; the whole run
took 31 minutes on the last landing before this change, and its time with
the lanes is not yet known. Each flow stage keeps the content
hashes of its inputs, so a new checkout reuses a build folder whose inputs
have not changed.
