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
second and last revision (`vue_bank-signoff`). The top is not signed off. Its
routed database is the rebuild of flow commit aeddb0c (`vue-rebuild`, routed
with no router violation), taken through the ECO stage of commit 0fc25c5 in
swaps-only mode: 10 bank trunk cells and 15 cells on hold paths moved to
another threshold voltage and no wire moved (`vue-eco-swaps`). Its sign-off
(`-D top=eco`) ends SIGNOFF FAIL on two items: setup at SS (-40.4 ps on
`drn_ready` into the drain port register) and slew on 3 to 6 pins (up to
426 ps). Hold now passes in every mode and corner, and so do equivalence,
gate-level simulation, IR drop, LVS, mutants and the rest (figures below).
Flat timing on it meets setup and hold on every bank port path of every
instance at both corners and misses core skew at SS (116.6 ps, 91.5 ps at
FF; `flat-eco`).

The flow has since changed at the tree stage and after the global route
(commits 0fc25c5 to 86937bd). Trial F (`vue-cts-ports`, `vue-route-s5`) routed
with no overflow and no router violation; after the ECO stage's swaps a
sign-off of its timing alone read setup -13.5 ps (`upd3_valid`; `drn_ready`
now meets), hold -2.3 ps, slew on 2 pins and clock slew at TT on 12 register
clock pins (158 ps against 60 ps), all from sinks far from their clock
drivers. Trial G (commit 86937bd: far clock sinks moved to a near leaf or
given a repeater, nets over 100 um split at the tree stage, 20 ps of setup
in hand after the global route) routed with no router violation (detailed
route 60 minutes), and its full sign-off (`-D top=pv7eco`, flow variant
`pv7eco`) meets slew and clock slew and fails setup at SS (-27.0 ps on 16
drain endpoints, `u_drain.low_bank[0]` to `u_drain.out_data[53]`), hold at
FF (-5.37 ps on 5 scan endpoints into `u_link1`'s drain registers) and port
skew (56.3 ps against 44.45 ps on 3 of `u_link1`'s drain registers, behind a
clock gate that got a repeater) (`vue-clock-sinks`). DRC, LVS, equivalence,
gate-level simulation, mutants and IR drop (1.29% VDD) pass on it. The top
configured for sign-off (`signoff/vue.toml`, variant `eco`) stays the one
of record until a whole `make signoff` replaces it. Trial H (commit 27241c8:
clock gates keep their drivers, 40 ps of setup in hand after the global
route) routed with no router violation, and a sign-off of its timing alone
(`-D top=pv9eco --only timing`, partial) reads setup -8.52 ps on 2 drain
endpoints, hold -9.65 ps on 7 scan inputs of `u_link1`'s drain registers,
slew and clock slew met, and port skew 43.1 ps at SS (pass), 44.47 ps at TT
and 45.87 ps at FF on one of those registers against 44.45 ps
(`vue-clock-sinks`).
The RTL is frozen at commit add9b78 (see the plan, section
RTL freeze). Each figure below names its run record in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 889 ps at SS, 0.63 V, 100 C | bank setup +9.0 ps; top -40.4 ps (`drn_ready` to the drain port register, 91 endpoints) | `vue_bank-signoff`, `vue-eco-swaps` |
| Hold | met at FF | bank +0.5 ps in both modes; top +0.065 ps at FF in both modes (-11.5 ps on 12 endpoints before the ECO stage's swaps) | `vue_bank-signoff`, `vue-eco-swaps` |
| Sustained throughput | at least 3.0 updates per cycle | 3.254 (`FIGURE updates_per_cycle`, workload run) | sign-off bench |
| Peak throughput | 4 updates per cycle | 4 per cycle for 500 cycles (peak run) | `make bench` |
| Latency, port register to queue write | at most 7 cycles | 6 cycles on every port and bank | `make check-latency` |
| Cache decision | one cycle | 222 of 222 back-to-back repeats merged | `make check-cache-decision` |
| Size | about 186,000 cells, 32 SRAMs | 208,354 routed cells over the top and eight banks (taps and fill aside), 32 SRAMs | `make check-targets` on `vue-rebuild` |
| Bank utilization | 52% at the start, about 2:1 | 51.9% at floorplan, 74.736 x 149.04 um | `vue_bank-signoff` |
| Channels between partitions | at most 12 um | 4.32 to 6.48 um | `make check-targets` on `vue-rebuild` |
| SLVT share | at most 32% | 10.6% over both levels, routed (22,149 of 208,354 cells) | `make check-targets` on `vue-rebuild` |
| Scan chains | at most 500 flops | bank 7 x 449, top 12 x 423 or 424 and 1 x 84; shift simulation passes on both routed netlists | `vue_bank-signoff`, `vue-rebuild` |
| Core skew | at most 100 ps | 116.6 ps at SS, 91.5 ps at FF over 30,225 registers of both levels (139.3 and 100.4 ps before the ECO stage's swaps) | `flat-eco` |
| Static IR drop | at most 3% (bank 0.5%, top 2.5%) | bank 0.39% VDD, 0.40% VSS; top 1.29% VDD, 1.15% VSS; sum 1.69% | `vue_bank-signoff`, `vue-rebuild`, `vue-eco-swaps` |
| SRAM power | at least 3.5 mW each | 3.509 mW (estimate on the abstract model) | `make check-targets` on `vue_bank-signoff` |
| Flat setup and hold on partition ports | non-negative | met on every bank port path at SS and FF (hold +39.3 ps on inputs, +10.7 ps on outputs at FF) | `flat-eco` |
| Four-state outputs after reset | none unknown | 479 signals known from 48 cycles after reset | `make check-four-state` |
| Coverage | 90% lines and branches | bank 100%; top passes | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 | bank 90% and 80%; top 93.3% and 95.0% | sign-off `mutants`, `vue-eco-swaps` |

## Open

- Top setup at SS: -40.4 ps on `drn_ready` into the drain port register on
  the top of record (`vue-eco-swaps`); on trial G `drn_ready` meets and the
  worst is -27.0 ps on the drain's path from `low_bank[0]` to
  `out_data[53]`, which read +20 ps after the global route and lost most of
  the difference on one 20-load net (`vue-clock-sinks`). The flow now keeps
  40 ps of setup in hand after the global route: trial H reads -8.52 ps on 2
  endpoints (timing alone, partial).
- Top hold at FF on trial G: -5.37 ps on 5 scan inputs of `u_link1`'s drain
  registers, and port skew 56.3 ps against 44.45 ps on 3 of them: their
  clock gate got a repeater of its own, 20 ps late. A clock gate with no
  nearer net now keeps its driver; on trial H those registers still come
  43 to 46 ps after the mean (port skew 44.47 ps at TT and 45.87 ps at FF
  against 44.45 ps) and hold misses by -9.65 ps on 7 scan inputs into them.
- Core skew across both levels at SS, 116.6 ps against 100 ps, on the top of
  record: the rows agree within 11 ps at SS, but the top's own registers
  spread over 73 ps and the banks stand 25 to 45 ps after their links
  (`flat-eco`). Flat timing has not been run on trial F or G.
- Slew on 6 routed pins (up to 427 ps) on the top of record. Trial G meets
  slew and clock slew at every corner: nets over 100 um are split at the tree
  stage and far clock sinks moved (`vue-clock-sinks`).
- The flow times both corners in one session, where `at_mean_arrival` takes
  one reference register for both; on these tops that register stood about
  24 ps after the SS mean and 12 ps before the FF mean, so the flow reads the
  port paths worse than sign-off does (-64 ps against -40.4 ps on
  `drn_ready`) and its repairs aim at the wrong figure (`vue-cts-ports`).
- `make signoff` from a clean checkout has not been run end to end, and
  release 1.0 has not been made.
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
| `make signoff` | Every level rebuilt to GDS and signed off, then flat timing, the scan shift simulations, the target checks and the RTL checks (outside CI; not yet run end to end; about 4.2 hours on 15 cores from the stage times of trial G and the last bank run: bank flow 65 min, top flow 110 min beside the bank's sign-off, top sign-off about 60 min, the checks after it about 15 min) |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make rtl-checks` | Four-state simulation, latency and cache decision, each with its fault run |
| `make check-scan-bank`, `check-scan-top` | Scan shift simulation of the routed netlists |
| `make check-targets`, `check-targets-placed` | SLVT share, SRAM power, scan chains, routing layers and M6 bands, channels |
| `make flat-timing` | Flat timing and core skew of both levels in OpenSTA, at SS and FF |
| `make bank-final`, `make top-final` | The flow of each level to GDS, with every stage's database kept under `build/` |
| `make top-eco` | The ECO stage on the routed top: the bank rows and hold mended by threshold-voltage swaps, which keep every wire (the default, `TOP_ECO_SWAPS_ONLY=1`); with `TOP_ECO_SWAPS_ONLY=0` it goes on to slew, capacitance and hold repair with a route of the changed nets, which has not yet routed to the end on a routed top (`vue-eco-trial`) |
| `make handoff` | The hand-off views of both levels in `build/handoff` with a manifest, from the final databases, sign-off runs and flat timing |
| `make model` | The two Murphi models and their fault runs (outside CI, about 4 minutes) |

`.ci/run` installs the packages it needs and calls `make ci`, which ends with
a line `ci: N passed, N failed`. Its steps run side by side in four lanes of
about eight cores in all: the function checks of each level, the bank's flow
through placement with its checks and early sign-off, the top's synthesis
and early sign-off on views of the bank's floorplan, and the RTL checks. Run
one at a time on three threads each they took 43.6 minutes; with the lanes
the whole of CI passed in 1003 s (16.7 minutes) on the landing of commit 3d1dd01. Each flow stage keeps the content
hashes of its inputs, so a new checkout reuses a build folder whose inputs
have not changed.
