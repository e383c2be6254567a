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

![Routed top level with its eight banks, release sign-off run](runs/signoff-release-vue.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface
(`doc/interface.rst`), the plan review (`doc/design_review.rst`), the
integration notes (`doc/integration.rst`) and the protocol models
(`doc/models.rst`).

## Status

Release 1.0 is signed off and stays buildable from its commit, 1e4b6b8:
`make signoff` from a clean checkout of that commit took 163 minutes on this
15-core machine and gave SIGNOFF PASS for `vue_bank` (28 passed) and for
`vue` (29 passed); flat timing of both levels met setup and hold on every
bank port path of every instance at SS and FF with core skew 92.31 ps at
SS, and every project check passed (`signoff-release`). On its databases
`signoff run signoff/NAME.toml --release` printed `SIGNOFF PASS vue_bank: 29
passed` and `SIGNOFF PASS vue: 30 passed`. `make handoff` built the
hand-off views of both levels in 2 minutes.

Release 1.1, which recovers the cells spent on hold repair, is not released,
and release 1.0 stands. Its flow repairs hold to zero inside each level (the
bank's ports keep 10 ps, the top's input ports 30 ps), takes the kit's HB
delay cells and sizes each to its path, walks every scan chain again by
clock leaf once the tree is built, and mends the bank's last hold misses by
threshold-voltage swaps before its final database (`hold-census`,
`hold-rebuild`). The release run (`signoff-release-1.1`) stands as follows:

- `make signoff` from a clean checkout of commit 34e3364 took 72 minutes
  (1.0: 163). The bank gave `SIGNOFF PASS vue_bank: 28 passed` (setup
  +8.08 ps, hold +1.10 ps, 17.945 mW, cell area 2,904.8 um2), with 407 hold
  cells at the tree stage and 422 routed against 1.0's 2,936 and 3,065.
  Over the top and eight banks the design has 187,896 cells (1.0: 211,147;
  the specification's estimate is about 186,000).
- The top gave `SIGNOFF FAIL vue: 27 passed; failed: slack, clocks`: hold at
  FF -6.85 ps on five skid and scan registers of update ports 0 and 1, whose
  gated clock runs 152 um from the tree, and clock slew 96.2 ps at TT on one
  register (`u_link5/bank_req_value[17]`). Flat timing (core skew 81.98 ps at
  SS) and every project check passed in the same run.
- The ECO stage now adds cells for what its swaps leave, with an incremental
  route (`flow/vue/eco_cells.tcl`). One round on the release run's top routed
  clean and left hold at -1.52 ps with the clock slew met (sign-off
  `--only slack,clocks`); a second round left 18 nets unrouted, so the stage
  runs one round. That stage has not yet run inside `make signoff`, and
  `make handoff` and `--release` were not run for 1.1. Both misses stand in
  `signoff/pending` (`release-1.1:top_signoff`, `release-1.1:top_hold_cells`).
- The scan walk's source check (FLW-946) now traces each load through
  buffers, and a case shows it stop a faulty walk that the old check passed
  (`scan-walk-check`, `make bank-scan-walk-faults`, in CI).

The table below is release 1.0's. Every figure below comes from that run (`signoff-release`, commit 1e4b6b8)
unless another run is named. The RTL is frozen at commit add9b78 (see the
plan, section RTL freeze).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 889 ps at SS, 0.63 V, 100 C | bank setup +8.98 ps; top +3.28 ps | `signoff-release` |
| Hold | met at FF | bank +0.47 ps in both modes; top +0.008 ps at FF in both modes | `signoff-release` |
| Port skew | within 5% of the period (44.45 ps) of the mean | bank 28.5 ps, top 38.3 ps, both at FF | `signoff-release` |
| Sustained throughput | at least 3.0 updates per cycle | 3.254 (`FIGURE updates_per_cycle`, workload run) | sign-off bench |
| Peak throughput | 4 updates per cycle | 4 per cycle for 500 cycles (peak run) | `make bench` |
| Latency, port register to queue write | at most 7 cycles | 6 cycles on every port and bank | `make check-latency` |
| Cache decision | one cycle | 222 of 222 back-to-back repeats merged | `make check-cache-decision` |
| Size | about 186,000 cells, 32 SRAMs | 211,147 routed cells over the top and eight banks (taps and fill aside), 32 SRAMs | `make check-targets`, `signoff-release` |
| Bank utilization | 52% at the start, about 2:1 | 51.9% at floorplan, 74.736 x 149.04 um | `vue_bank-signoff`, `signoff-release` |
| Channels between partitions | at most 12 um | 4.32 to 6.48 um | `make check-targets`, `signoff-release` |
| SLVT share | at most 32% | 10.4% over both levels, routed (21,914 of 211,147 cells) | `make check-targets`, `signoff-release` |
| Scan chains | at most 500 flops | bank 7 x 449, top 12 x 423 or 424 and 1 x 84; shift simulation passes on both routed netlists | `signoff-release` |
| Core skew | at most 100 ps | 92.31 ps at SS, 87.26 ps at FF over 30,225 registers of both levels | `signoff-release` |
| Static IR drop | at most 3% (bank 0.5%, top 2.5%) | bank 0.39% VDD, 0.40% VSS; top 1.29% VDD, 1.15% VSS; sum 1.69% | `signoff-release` |
| SRAM power | at least 3.5 mW each | 3.509 mW (estimate on the abstract model) | `make check-targets`, `signoff-release` |
| Flat setup and hold on partition ports | non-negative | met on every bank port path at SS and FF (worst: setup +257.46 ps at SS, hold +9.80 ps at FF); design worst setup +1.74 ps at SS, hold +0.01 ps at FF | `signoff-release` |
| Four-state outputs after reset | none unknown | 479 signals known from 48 cycles after reset | `make check-four-state` |
| Coverage | 90% lines and branches | bank 100% and 100%; top 99.7% lines, 99.6% branches | sign-off `coverage`, `signoff-release` |
| Mutants | 85% of 30, 70% of 20 | bank 96.7% (29 of 30) and 85% (17 of 20); top 93.3% (28 of 30) and 95% (19 of 20) | sign-off `mutants`, `signoff-release` |

## Open

- The hold slack left on the top is small (+0.008 ps at FF on
  `u_crossbar.send_index[65]` to `u_link1/drn_data[24]/SI`): the ECO
  stage's swaps aim 3 ps past zero and ran out on that path
  (`vue-eco-clock`).
- The flow times both corners in one session, where `at_mean_arrival` takes
  one reference register for both. On an earlier top that register stood
  about 24 ps after the SS mean and 12 ps before the FF mean
  (`vue-cts-ports`); on release 1.0's tree it stands within 0.1 ps of both
  means, and the flow and sign-off read the port paths alike
  (`hold-census`).
- The placement's estimate reads long clock wires as short (a 118 um M5 run
  to `u_link1`'s drain gate, 45.9 ps routed at SS), so the tree stage's skew
  trim leaves late branches that the ECO stage then swaps (`vue-eco-clock`).
  In the 1.1 builds the update ports' skid registers came up to 71 ps after
  the mean once routed (`clkbuf_leaf_8_clk`, 98 ps), which is why the top's
  input ports keep 30 ps of hold margin in the flow (`hold-rebuild`).
- Release 1.0's bank spends 3,065 cells on hold repair and its top 3,646
  (`hold-census`). The flow of 1.1 brings the bank to 422; the top's figure
  is in `hold-rebuild`. Ordering the chains by clock arrival saved none
  (`bank-scan-order`); walking them by clock leaf lengthens the bank's scan
  hops from 12.2 to 17.4 mm and its wire by 3.5%.
- The locked planned sizes (42,000 cells for the bank, 36,000 for the top)
  are twice the specification's estimates. The size check passes against them.
- SRAM power and the IR drop rest on the typical-only abstract SRAM model.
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
| `make signoff` | Every level rebuilt to GDS and signed off, then flat timing, the scan shift simulations, the target checks and the RTL checks (outside CI; 163 minutes on 15 cores from a clean checkout in `signoff-release`: bank flow 35 min, top flow and ECO 86 min beside the bank's sign-off, top sign-off 35 min, the checks after it 8 min; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make rtl-checks` | Four-state simulation, latency and cache decision, each with its fault run |
| `make check-scan-bank`, `check-scan-top` | Scan shift simulation of the routed netlists |
| `make check-targets`, `check-targets-placed` | SLVT share, SRAM power, scan chains, routing layers and M6 bands, channels |
| `make flat-timing` | Flat timing and core skew of both levels in OpenSTA, at SS and FF |
| `make bank-final`, `make top-final` | The flow of each level to GDS, with every stage's database kept under `build/` |
| `make top-eco` | The ECO stage on the routed top: late clock branches, the bank rows, setup and hold mended by threshold-voltage swaps, then one round of delay cells and clock-pin moves for what the swaps leave, with an incremental route of their nets (`TOP_ECO_CELLS=1`, `TOP_ECO_CELL_ROUNDS=1`); with `TOP_ECO_SWAPS_ONLY=0` it goes on to slew, capacitance and hold repair with a route of the changed nets, which has not yet routed to the end on a routed top (`vue-eco-trial`) |
| `make bank-hold-census`, `top-hold-census` | Every hold cell of a level's tree-stage database (or routed one, `CENSUS_STAGE=6_final` / `TOP_CENSUS_STAGE=6_final`) by the class of path it serves, each pin timed before repair, after it and at FF alone (`hold-census`) |
| `make bank-hold-trial`, `top-hold-trial` | The tree stage again on a copy of the placed level, with `TRIAL=name TRIAL_SETTINGS='...'`, then its census |
| `make handoff` | The hand-off views of both levels in `build/handoff` with a manifest, from the final databases, sign-off runs and flat timing (2 minutes after `make signoff` in `signoff-release`) |
| `make model` | The two Murphi models and their fault runs (outside CI, about 4 minutes) |

`.ci/run` installs the packages it needs and calls `make ci`, which ends with
a line `ci: N passed, N failed`. Its steps run side by side in four lanes of
about eight cores in all: the function checks of each level, the bank's flow
through placement with its checks and early sign-off, the top's synthesis
and early sign-off on views of the bank's floorplan, and the RTL checks. Run
one at a time on three threads each they took 43.6 minutes; with the lanes
the whole of CI passed in 944 s (15.7 minutes, `ci: 10 passed, 0 failed`) on commit 7a46894, run with an empty HOME beside the two release sign-off runs, in 460 s on commit 1e4babe (the flow of 1.1), with an empty HOME, and in 451 s on commit 451d101 (the ECO cells and the scan walk fault case), with an empty HOME. Each flow stage keeps the content
hashes of its inputs, so a new checkout reuses a build folder whose inputs
have not changed.
