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

Release 1.3 changes the six status counters, which stop at 0xFFFFFFFF
instead of wrapping and can be set by a write. It is made as an ECO on
release 1.2's routed top (`eco/counters`), so release 1.2's RTL, bench,
constraints and flow stay as they are and still rebuild its databases. The
ECO adds 559 cells at the south end of the spine and leaves the bank and the
floorplan as they were.

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface
(`doc/interface.rst`), the plan review (`doc/design_review.rst`), the
integration notes (`doc/integration.rst`) and the protocol models
(`doc/models.rst`).

## Status

**Release 1.3 is signed off** at every level. `make signoff
SIGNOFF_FLAGS=--record` printed `SIGNOFF PASS vue_bank: 28 passed`, `SIGNOFF
PASS vue: 29 passed` (release 1.2's top) and `SIGNOFF PASS vue_counters: 30
passed` (the ECO's top), and flat timing of the whole design and every
project check passed on both tops (`signoff-release-1.3`). The databases
were built on this machine from an empty build folder by `make top-eco`
and `make eco-counters` at commits whose stage inputs are the release's;
the top's global route had to be run a second time to give release 1.2's
start (see Open), and `make signoff` then found every stage unchanged and
ran the sign-off and checks. `make handoff` wrote the ECO's top and the
bank, and `--release` gave PASS 29 (`vue_bank`), 30 (`vue`) and 31
(`vue_counters`).

**Release 1.2 is commit 004bf4d** and stays signed off
(`signoff-release-1.2`).

The table below is release 1.3's. Every figure comes from its run
(`signoff-release-1.3`) unless another run is named. Figures of the bank
are release 1.2's, since the bank is byte for byte the same.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 889 ps at SS, 0.63 V, 100 C | bank setup +8.08 ps; top +6.19 ps | `signoff-release-1.3` |
| Hold | met at FF | bank +1.10 ps in both modes; top +2.83 ps at FF in both modes | `signoff-release-1.3` |
| Port skew | within 5% of the period (44.45 ps) of the mean | bank 33.6 ps, top 32.6 ps, both at FF | `signoff-release-1.3` |
| Sustained throughput | at least 3.0 updates per cycle | 3.254 (`FIGURE updates_per_cycle`, workload run) | sign-off bench |
| Peak throughput | 4 updates per cycle | 4 per cycle for 500 cycles (peak run) | `make bench` |
| Latency, port register to queue write | at most 7 cycles | 6 cycles on every port and bank | `make check-latency` |
| Cache decision | one cycle | 222 of 222 back-to-back repeats merged | `make check-cache-decision` |
| Size | about 186,000 cells, 32 SRAMs | 188,203 routed cells over the top and eight banks (taps and fill aside), 32 SRAMs | `make check-targets`, `signoff-release-1.3` |
| Bank utilization | 52% at the start, about 2:1 | 51.9% at floorplan, 74.736 x 149.04 um | `vue_bank-signoff`, `signoff-release-1.2` |
| Channels between partitions | at most 12 um | 4.32 to 6.48 um | `make check-targets`, `signoff-release-1.3` |
| SLVT share | at most 32% | 11.6% over both levels, routed (21,880 of 188,203 cells) | `make check-targets`, `signoff-release-1.3` |
| Scan chains | at most 500 flops | bank 7 x 449, top 13 chains of at most 424; shift simulation passes on both routed netlists | `signoff-release-1.3` |
| Core skew | at most 100 ps | 90.07 ps at SS, 67.83 ps at FF over both levels | `signoff-release-1.3` |
| Static IR drop | at most 3% (bank 0.5%, top 2.5%) | bank 0.40% VDD, 0.41% VSS; top 1.29% VDD, 1.15% VSS; sum 1.70% | `signoff-release-1.3` |
| SRAM power | at least 3.5 mW each | 3.509 mW (estimate on the abstract model) | `make check-targets`, `signoff-release-1.3` |
| Flat setup and hold | non-negative | whole design +6.19 ps at SS and +1.10 ps at FF; every bank port path of every instance met (worst setup +238.71 ps at SS, hold +18.96 ps at FF) | `signoff-release-1.3` |
| Four-state outputs after reset | none unknown | 479 signals known from 48 cycles after reset | `make check-four-state` |
| Coverage | 90% lines and branches | bank 100% and 100%; top 99.7% lines, 99.6% branches (patched RTL) | sign-off `coverage`, `signoff-release-1.3` |
| Mutants | 85% of 30, 70% of 20 | bank 96.7% (29 of 30) and 85% (17 of 20); top 93.3% (28 of 30) and 95% (19 of 20) | sign-off `mutants`, `signoff-release-1.3` |

### Release 1.3 ECO targets

| Item | Target | Measured | Run |
|---|---|---|---|
| ECO configuration | SIGNOFF PASS with `frozen`, `equiv`, `rtl`; `--release` PASS | PASS, 30 passed, `frozen`, `equiv`, `rtl` and `gatesim` among them | `signoff-release-1.3` |
| Start database | release 1.2's routed top by MD5 | ddb573763278fb70cf434c91332ed92e, equal, after a second global route (`make eco-counters-start`) | `eco-counters-trials` |
| Start cells moved, removed, resized | 0 | 0, 0, 0 | `signoff-release-1.3` |
| Ports, pins, outline, clock tree, placement | unchanged | 0 changes in `frozen` | `signoff-release-1.3` |
| Cells added | at most 954 (twice the 477 of synthesis) | 559: 497 logic, 62 repair buffers, no hold cell | `eco-counters-size`, `signoff-release-1.3` |
| Workload power | at most 159.89 mW (1% over release 1.2) | 158.32 mW | `signoff-release-1.3` |
| Nets rerouted | none outside the change | 873 in the stage's count, 26 of them untouched start nets routed again to make room (not met) | `eco-counters-trials` |
| Route | no DRC marker | 0 markers, 0 open nets, DRC and LVS pass | `signoff-release-1.3` |
| Bench | 12 runs, passing on RTL and both netlists | 12 runs in 16.0 s on the RTL; `gatesim` passes on the patched synthesis and the ECO's netlist | `signoff-release-1.3` |

## Open

- The top's global route is not repeatable to the byte on a loaded machine:
  three runs from one tree stage gave three different `5_1_grt.odb`, with
  the same log figures, and only one of them was release 1.2's
  (`eco-counters-trials`). A rebuild may therefore give another start than
  release 1.2's, which `make signoff` stops on (`eco-counters-start`);
  the global route must then be run again. The cause inside the tool was
  not found.
- The ECO routes 26 untouched start nets again where they block the new
  cells' pins, so the target of no net outside the change rerouted is not
  met.
- The patched bench drives each port's last queued update, which release
  1.2's bench lost without a failing check (Verilator evaluated both arms of
  an if-else in the port driver). Release 1.2's bench in `tb/` is locked and
  keeps the fault.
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
| `make signoff` | Every level rebuilt to GDS and signed off, then the counters ECO with its sign-off, then flat timing, the scan shift simulations, the target checks and the RTL checks of release 1.2 and of the ECO (outside CI; 130 minutes on 15 cores from a clean checkout in `signoff-release-1.2`; 88 minutes with every database already built in `signoff-release-1.3`; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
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
| `make eco-counters-copy`, `eco-counters-synth`, `eco-counters-size` | The patched copy of the RTL and bench under `build/eco/counters/src`, its synthesis by the top's script, and the cells it adds (`eco-counters-size`) |
| `make eco-counters` | The counters ECO on release 1.2's routed top (`eco/counters/eco.tcl`), as the flow variant `counters`, with a database saved after each step (`eco-counters-trials`) |
| `make eco-counters-signoff`, `eco-counters-checks`, `eco-counters-start` | Its sign-off (`signoff/vue_counters.toml`), flat timing and the project checks on its design, and its start database against release 1.2's by MD5 |
| `make handoff` | The hand-off views of both levels in `build/handoff` with a manifest, from the final databases, sign-off runs and flat timing (under a minute after `make signoff` in `signoff-release-1.2`) |
| `make model` | The two Murphi models and their fault runs (outside CI, about 4 minutes) |

`.ci/run` installs the packages it needs and calls `make ci`, which ends with
a line `ci: N passed, N failed`. Its steps run side by side in lanes of
about eight cores in all: the function checks of each level and of the
counters ECO's patched copy, the bank's flow through placement with its
checks and early sign-off, the top's synthesis and early sign-off on views
of the bank's floorplan, the patched copy's synthesis, and the RTL checks.
CI passed with an empty HOME in 703 s on commit 64e3579 (`ci: 13 passed, 0 failed`). Earlier times are in `ci`. Each flow stage keeps the content hashes
of its inputs, so a new checkout reuses a build folder whose inputs have not
changed.
