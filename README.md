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

![Routed top level with its eight banks, release 1.2](runs/signoff-release-1.2-vue.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface
(`doc/interface.rst`), the plan review (`doc/design_review.rst`), the
integration notes (`doc/integration.rst`) and the protocol models
(`doc/models.rst`).

## Status

**Release 1.2 is commit 004bf4d**, whose flow, constraints and RTL are those
of commit 2264502 (later commits change documents only). One `make signoff`
from a clean checkout of it took 130 minutes on 15 cores and printed
`SIGNOFF PASS vue_bank: 28 passed` and `SIGNOFF PASS vue: 29 passed`. Flat
timing of the whole design and every project check passed, `make handoff`
wrote its 29 files, and `signoff run signoff/NAME.toml --release` printed
`SIGNOFF PASS vue_bank: 29 passed` and `SIGNOFF PASS vue: 30 passed`
(`signoff-release-1.2`; `runs/signoff.csv` comes from that run). Nothing
stands in `signoff/pending`. Releases 1.0 (commit 1e4b6b8) and 1.1 (commit
4f09336) stay buildable from their commits; each commit's `make signoff`
runs the flat check of its own time.

Release 1.2 clocks the registers that capture the update ports and
`drn_ready` at the mean arrival or before it, so the whole flat design now
meets hold at FF. The update ports' skid gates take a buffered clock (a
repeater every 60 um, with as many of the tree builder's delay buffers
bypassed), port capture leaves aim 10 ps early, and late port leaves get a
branch of their own. The input ports' hold margin in the flow falls from 30
to 10 ps, which takes the top's hold cells under release 1.1's target. The
scan walk now takes its buffers in chain order, so that two builds of the
top repeat, and the flat check judges every path of the whole design
(`vue-port-clock`, `vue-port-clock-trials`, `vue-repeat`,
`flat-whole-design`, `vue-rebuild-1.2`). The RTL, the outlines and the bank
(byte-identical to release 1.1's) are unchanged.

| Item | Release 1.1 (`signoff-release-1.1`) | Release 1.2 (`signoff-release-1.2`) |
|---|---|---|
| Flat whole design, worst setup at SS | +5.17 ps | +7.33 ps |
| Flat whole design, worst hold at FF | -2.09 ps (seven update-port inputs) | +1.10 ps (inside a bank) |
| Flat bank port paths, worst setup at SS / hold at FF | +243.81 / +27.88 ps | +238.71 / +18.96 ps |
| Update-port capture registers, routed, latest after the flat mean at FF | skid +27.03 ps, port +36.84 ps (`vue-port-clock`) | skid -0.55 ps, port +8.98 ps |
| Top input-port hold margin in the flow | 30 ps | 10 ps |
| Top hold cells, tree stage (scan / register / input ports) | 1,297 (323 / 131 / 843) | 828 (327 / 81 / 420) |
| Top hold cells, routed (scan / register / input ports) | 1,462 (356 / 163 / 943) | 1,048 (345 / 172 / 531) |
| Top ECO hold cells | 15 | 87 |
| Bank hold cells, tree stage / routed | 407 / 422 | 407 / 422 |
| Routed cells, top and eight banks, taps and fill aside | 187,911 | 187,644 |
| Cell area, bank / top | 2,904.8 / 4,336.4 um2 | 2,904.8 / 4,312.9 um2 |
| Wire length, bank / top | 134,830 / 450,297 um | 134,830 / 450,815 um |
| Setup at SS, bank / top | +8.08 / +5.17 ps | +8.08 / +7.33 ps |
| Hold at FF, bank / top | +1.10 / +3.10 ps | +1.10 / +2.81 ps |
| Workload power at TT, bank / design | 17.94 / 158.4 mW | 17.94 / 158.3 mW |
| Core skew, flat, SS / FF | 81.95 / 64.52 ps | 90.21 / 67.87 ps |
| `make signoff`, clean checkout | 80 min | 130 min |

The capture clock is the midpoint of early and late, as in the skew
tables. Release 1.1's record quoted 72.69 ps for the same skid register,
which is the hold path's derated late capture less its reference's derated
early arrival; that figure was not measured on release 1.2. The top's hold
cells in all, 1,135 with the ECO's, meet release 1.1's target of at most
1,215 (a third of release 1.0's 3,646). Core skew grew by 8 ps at SS, inside
its limit, because leaves that the port registers share with the register
block, the counters and the control move early with them. The release run
took 130 minutes against 80 for release 1.1's, most of it in the top's
detailed route (29 minutes against about 20), on another machine of the
same kind; the cause was not traced. Release 1.0 against 1.1, hold cells by
class included, is in `signoff-release-1.1`.

Two builds of the release land on the same databases. A second build of
the top from the release run's placed database, on the same 14 threads in
another folder, wrote byte-identical databases at every stage from the tree
stage through the detailed route and the ECO; the SPEF and the GDS differ
only in their dates. The bank's routed database was the same in release
1.1, in the working-tree rebuild of 2264502 and in the release run, the
last built from synthesis on another machine (`signoff-release-1.2`, `vue-repeat`). Before the scan
walk's fix two builds of the top parted at the tree stage, with 163 and 155
hold misses before the ECO.

The table below is release 1.2's. Every figure comes from its run
(`signoff-release-1.2`, commit 004bf4d) unless another run is named. The RTL
is frozen at commit add9b78 (see the plan, section RTL freeze).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 889 ps at SS, 0.63 V, 100 C | bank setup +8.08 ps; top +7.33 ps | `signoff-release-1.2` |
| Hold | met at FF | bank +1.10 ps in both modes; top +2.81 ps at FF in both modes | `signoff-release-1.2` |
| Port skew | within 5% of the period (44.45 ps) of the mean | bank 33.6 ps, top 32.7 ps, both at FF | `signoff-release-1.2` |
| Sustained throughput | at least 3.0 updates per cycle | 3.254 (`FIGURE updates_per_cycle`, workload run) | sign-off bench |
| Peak throughput | 4 updates per cycle | 4 per cycle for 500 cycles (peak run) | `make bench` |
| Latency, port register to queue write | at most 7 cycles | 6 cycles on every port and bank | `make check-latency` |
| Cache decision | one cycle | 222 of 222 back-to-back repeats merged | `make check-cache-decision` |
| Size | about 186,000 cells, 32 SRAMs | 187,644 routed cells over the top and eight banks (taps and fill aside), 32 SRAMs | `make check-targets`, `signoff-release-1.2` |
| Bank utilization | 52% at the start, about 2:1 | 51.9% at floorplan, 74.736 x 149.04 um | `vue_bank-signoff`, `signoff-release-1.2` |
| Channels between partitions | at most 12 um | 4.32 to 6.48 um | `make check-targets`, `signoff-release-1.2` |
| SLVT share | at most 32% | 11.7% over both levels, routed (21,880 of 187,644 cells) | `make check-targets`, `signoff-release-1.2` |
| Scan chains | at most 500 flops | bank 7 x 449, top 13 chains of at most 424; shift simulation passes on both routed netlists | `signoff-release-1.2` |
| Core skew | at most 100 ps | 90.21 ps at SS, 67.87 ps at FF over both levels | `signoff-release-1.2` |
| Static IR drop | at most 3% (bank 0.5%, top 2.5%) | bank 0.40% VDD, 0.41% VSS; top 1.29% VDD, 1.15% VSS; sum 1.70% | `signoff-release-1.2` |
| SRAM power | at least 3.5 mW each | 3.509 mW (estimate on the abstract model) | `make check-targets`, `signoff-release-1.2` |
| Flat setup and hold | non-negative | whole design +7.33 ps at SS and +1.10 ps at FF; every bank port path of every instance met (worst setup +238.71 ps at SS, hold +18.96 ps at FF) | `signoff-release-1.2` |
| Four-state outputs after reset | none unknown | 479 signals known from 48 cycles after reset | `make check-four-state` |
| Coverage | 90% lines and branches | bank 100% and 100%; top 99.7% lines, 99.6% branches | sign-off `coverage`, `signoff-release-1.2` |
| Mutants | 85% of 30, 70% of 20 | bank 96.7% (29 of 30) and 85% (17 of 20); top 93.3% (28 of 30) and 95% (19 of 20) | sign-off `mutants`, `signoff-release-1.2` |

## Open

- The early target applies by clock leaf, and the tree builder's leaves at
  the south edge mix the port registers with the register block, the
  counters and the control, which move early with them (31 ps before the
  mean at SS with a 20 ps offset, so the offset is 10 ps). Leaves of the
  group's own are not built. Lane 2's skid gate took a repeater without a
  bypassed delay buffer, so its skid registers stand at the mean, not before
  it, and the port registers of lanes 2 and 3 stand up to 9 ps after the
  flat mean at FF; most of the ECO's hold cells serve them
  (`signoff-release-1.2`).
- The ECO stage keeps the flow's 10 ps of input-port hold margin, since its
  session holds both corners and picks another reference register than the
  sign-off; that took its hold cells from 15 to 87.
- The ECO stage runs one round of cells. A second round left 18 nets that
  its detailed route had ripped up without wires (`signoff-release-1.1`).
  It times a moved register's clock pin without the pin's wire and load,
  and holds that register's data inputs to 10 ps instead; the estimator's
  per-net estimate stopped with signal 11 on that net.
- The bank's final threshold-voltage swaps for hold do not check a swapped
  launch flop's own D setup; the setup swaps after them mend it
  (`scan-walk-check`).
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
| `make signoff` | Every level rebuilt to GDS and signed off, then flat timing, the scan shift simulations, the target checks and the RTL checks (outside CI; 130 minutes on 15 cores from a clean checkout in `signoff-release-1.2`, 80 for release 1.1 and 163 for release 1.0; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make rtl-checks` | Four-state simulation, latency and cache decision, each with its fault run |
| `make check-scan-bank`, `check-scan-top` | Scan shift simulation of the routed netlists |
| `make check-targets`, `check-targets-placed` | SLVT share, SRAM power, scan chains, routing layers and M6 bands, channels |
| `make flat-timing` | Flat timing of both levels in OpenSTA at SS and FF: every path of the whole design (setup at SS, hold at FF), the bank port paths of every instance, and core skew; `make flat-timing-faults` shows each verdict failing on bad constraints (`flat-whole-design`) |
| `make top-port-clock` | Clock arrival of every register and gate that captures an update port or `drn_ready`, against the mean, with the clock path and its wire by layer, and the worst hold of each group of input ports, one corner a session (`TOP_BRANCH_STAGE=4_1_cts` or `6_final`, `vue-port-clock`) |
| `make bank-final`, `make top-final` | The flow of each level to GDS, with every stage's database kept under `build/` |
| `make top-eco` | The ECO stage on the routed top: late clock branches, the bank rows, setup and hold mended by threshold-voltage swaps, then one round of delay cells and clock-pin moves for what the swaps leave, with an incremental route of their nets (`TOP_ECO_CELLS=1`, `TOP_ECO_CELL_ROUNDS=1`); with `TOP_ECO_SWAPS_ONLY=0` it goes on to slew, capacitance and hold repair with a route of the changed nets, which has not yet routed to the end on a routed top (`vue-eco-trial`) |
| `make bank-hold-census`, `top-hold-census` | Every hold cell of a level's tree-stage database (or routed one, `CENSUS_STAGE=6_final` / `TOP_CENSUS_STAGE=6_final`) by the class of path it serves, each pin timed before repair, after it and at FF alone (`hold-census`) |
| `make bank-hold-trial`, `top-hold-trial` | The tree stage again on a copy of the placed level, with `TRIAL=name TRIAL_SETTINGS='...'`, then its census |
| `make handoff` | The hand-off views of both levels in `build/handoff` with a manifest, from the final databases, sign-off runs and flat timing (under a minute after `make signoff` in `signoff-release-1.2`) |
| `make model` | The two Murphi models and their fault runs (outside CI, about 4 minutes) |

`.ci/run` installs the packages it needs and calls `make ci`, which ends with
a line `ci: N passed, N failed`. Its steps run side by side in four lanes of
about eight cores in all: the function checks of each level, the bank's flow
through placement with its checks and early sign-off, the top's synthesis
and early sign-off on views of the bank's floorplan, and the RTL checks. Run
one at a time on three threads each they took 43.6 minutes; with the lanes
the whole of CI passed in 944 s (15.7 minutes, `ci: 10 passed, 0 failed`) on commit 7a46894, run with an empty HOME beside the two release sign-off runs, in 460 s on commit 1e4babe (the flow of 1.1), with an empty HOME, in 451 s on commit 451d101 (the ECO cells and the scan walk fault case), with an empty HOME, in 440 s on commit 9e2893a (release 1.1's records), with an empty HOME, in 811 s on commit ac2a15f (the new clock steps; run beside a top rebuild on 14 threads), with an empty HOME, in 500 s on commit 7619a7b (the release 1.2 candidate and its records), with an empty HOME, and in 634 s on commit 123e29b (release 1.2's records), with an empty HOME. Each flow stage keeps the content
hashes of its inputs, so a new checkout reuses a build folder whose inputs
have not changed.
