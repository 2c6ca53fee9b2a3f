# Bojnurd-IMS

Bojnurd-IMS is the time-frequency interference suppressor of an FMCW automotive
radar SoC. It takes the decimated beat signal of four receive channels on a
32-bit stream, cuts each channel into Hann-windowed frames at half overlap,
transforms them, sets a noise floor for every bin from the k-th smallest of its
frame powers smoothed over chirps, zeroes or scales down bins far above their
floor, and returns clean samples through an inverse transform and overlap-add.
It is one flat ASAP7 block with 13 SRAM macros, clocked at 941 ps (1.0625 GHz)
at the slow corner.

![routed layout, signal and clock wires](runs/layout.png)

**Status: signed off, release 1.2.** Run release-1.2 (`runs/release-1.2.rst`)
built the block at commit c553885 on a fresh clone with an empty build
folder, in one `make signoff THREADS=11 RECORD=--record` (20:56 UTC on
2026-12-22 to 01:24 UTC, beside a CI run and 4-thread measurements): every stage
from the technology set-up through the ECO with its incremental route, the
Vt swap, fill, GDS, the views and `scripts/signoff_run.sh`.
`signoff run signoff/bojnurd_ims.toml --record` on it gave `SIGNOFF PASS`
(28 checks passed, none open), and `signoff run signoff/bojnurd_ims.toml
--release` against that record, a separate run in the same clone since the
command refuses both flags in one run, gave `SIGNOFF PASS` (29 passed, none
open, the record compared). `make signoff` itself ended in an error at
01:24 UTC on the listed slack correlation miss (own checks 4 passed, 1
failed), as it does while an own check fails.
Release 1.2 is the build of commit c553885, with its records in the commit
that adds `runs/release-1.2.rst`, and `runs/signoff.csv` is its record. The
own checks of `make signoff` pass on it (SLVT share, outline 56.45%, layer
RC, stage margins with the derived 70, 50 and 35 ps, clock skew at SS and
FF, scan shift, views) except the estimate's slack correlation, 73.9%
within 15 ps against 95%, listed in `signoff/pending` (see Open); the
four-state check runs in `make test`, which CI of c553885 passed.
The block is one flat level, so no timing across levels applies.

**Since release 1.2** (not a release; run long-nets-1, `runs/long-nets-1.rst`):
the long, weakly driven nets behind the correlation miss were found on
release 1.2's routed block (`runs/release-1.2_long_nets.png`,
`runs/reports/release-1.2_long_nets.txt`), and two layout changes went in:
each rank lane holds its own copies of the rank and the group marks (design
review R29), and every stage holds each data net to a length that its
driver covers under a written long-net rule (specification, *Clock tree and
routing*; `flow/long_nets.tcl`, checked at placement). The first attempt,
routed, read 60.4% within 15 ps (rank endpoints much improved, bank reads
still all outside); the third, e7eec5a, ends global route at +34.4 ps and
+5.0 ps with 5% more cell area and routes to -23.2 ps before any ECO
(release 1.2: -56.6 ps), but reads 48.1%: its rank and bank-read nets are
within the rule by half-perimeter and routed 2 to 4 times longer round the
floor memory and over the bank.

Release 1.2 is the first build with the global-route estimate's measured R
and C factors, the stage margins that the specification's rule derives, and
the ECO that routes incrementally, with the repair timed on estimates for
the nets it changes. Its incremental route ran to its end with no
`DRT-1231` and no violation, in 80 minutes on 11 threads.
Release 1.1 (run closure-4, `runs/closure-4.rst`) is the build of 3298b3e
with its records at 4daf3d7: setup +10.3 ps, hold +5.1 ps. Release 1.0 (run
release-1.0, the build of fc2aa59 with its records at a7881d8,
`runs/release-1.0.rst`): setup +7.1 ps, hold +4.7 ps, with the outline
check failing at 57.15%.

RTL freeze was declared at commit fdd4b23, with the outline that 56% starting
utilization gave then. The RTL has changed since in two batches (setup
path from `out_ready`, power-on and `rst_n` handling of the configuration,
commits while the handshake is busy, the floor's jump to a new steady signal;
then, after release 1.2, per-lane copies of the rank lanes' settings and
marks, which change no cycle, and messages written while the `clk` side is
seen in reset now wait on the `hclk` side, so the latest commit wins), each
change with its reason in the specification and the design review. The
outline stays fixed:

| | width | height | area | aspect |
| --- | --- | --- | --- | --- |
| die | 218.106 um | 188.730 um | 41,163 um2 (die_area_um2, at most 41,164) | 1.16 |
| core | 213.786 um | 184.410 um | 39,424 um2 | 1.16 |

## Targets

Figures name the run in `runs/index.rst` that gave them. Sign-off figures are
from extracted parasitics at the named corner.

| target (specification) | limit | measured | run, commit |
| --- | --- | --- | --- |
| clock period, setup at SS with OCV | 941 ps, met | met, WNS +21.7 ps (release 1.1: +10.3 ps; release 1.0: +7.1 ps) | release-1.2, c553885 |
| hold at every corner | met | met, worst +8.4 ps (FF) (release 1.1: +5.1 ps; release 1.0: +4.7 ps) | release-1.2, c553885 |
| SLVT share | at most 28% of cells | 2.28% (2,119 of 92,748; release 1.1: 0.84%) | release-1.2, c553885 |
| starting utilization | 56% at RTL freeze | 55.93% at freeze; 56.45% of the frozen core (own check passes on the final block; release-1.0: 57.15%) | route-1, 32db69e; release-1.2, c553885 |
| outline | rectangle up to 2:1 | core 213.8 x 184.4 um, aspect 1.16 | release-1.2, c553885 |
| signal layers | M1 to M7 | M2 to M7 | release-1.2, c553885 |
| static IR drop | 2% per rail | VDD 0.96%, VSS 1.61% at the bumps of the integration notes | release-1.2, c553885 |
| latency, last input to first output | at most 640 cycles | 443 (`bench_latency_cycles`) | bench, 9f61cfe |
| throughput | 8,192 cycles a chirp | 6,144 (`bench_cycles_per_chirp`) | bench, 9f61cfe |
| technology set-up by script | library subset, cell lists, layer RC | `make tech` builds them, with the RC fitted by `flow/fit_layer_rc.py` | base-quick |
| estimated against OpenRCX R and C | within 5% | worst -3.1% (M4 C) on the final block | release-1.2, c553885 |
| estimated against extracted slack, 1,000 worst endpoints | within 15 ps for 95% | 73.9% within 15 ps on one netlist (`grt.odb` against `routed.odb`), mean offset +8.2 ps, spread 23.8 ps (release 1.1's rebuild correlation-1: 62.8%); 74.7% against the final block, reported only (fails, listed; the data path sets it, see Open) | release-1.2, c553885; correlation-1, b4ff9a5 |
| stage setup margins | written, held at sign-off | the derived 70, 50 and 35 ps held: none of the 20,930 endpoints at or above the tree's margin after the tree fails at sign-off; the rule gives 85, 35 and 25 ps on this run | release-1.2, c553885 |
| clock skew (own) | 10% of the period | clk 72.7 ps at SS, 58.8 ps at FF, routed | release-1.2, c553885 |
| size | about 50,000 placed cells | 92,748 cells routed (without fill) | release-1.2, c553885 |
| testbench mutants | 26 of 30, 14 of 20 in control | release-1.2's record draw 30 of 30, 17 of 20; its release draw 28 of 30, 16 of 20 (the design's own bench, what a release counts; six survivors, see Open) | release-1.2, c553885 |
| coverage | 90% of lines and branches | 98.6% lines, 96.6% branches | bench, 9f61cfe |

The block is about 1.7 times its planned size. `FRAME_LEN` is 32, the legal
value nearest the plan (run record `runs/frame-len-32.rst`).

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
a `SIGNOFF PASS` from `signoff run signoff/bojnurd_ims.toml` signs the block
off. It also needs Yosys (with `read_slang`), OpenROAD, Verilator, KLayout,
GNU make, Python 3 with NumPy, and the ASAP7 platform under `$FLOW_HOME`.

## Test command

    make test

This is what `.ci/run` calls. It runs the reference model's self-test, the
check of the committed test cases and a four-state Icarus run in which no
output may be unknown after reset (`scripts/four_state.sh`), then `signoff run --only
lock,design,bench,mutants,coverage` beside the flow through placement
(`make place`), then, side by side, the placed-design gate
(`flow/check_place.tcl`, which includes the long-net rule), `signoff run
--early` on the placed database, the floorplan and scan check
(`scripts/check_floorplan.tcl`) and its fault case, the placed gate's long-net
fault case (`tests/cases/long_net_fault.tcl`), and the scan shift simulation
of the placed netlist (`scripts/scan_shift.py`).
The last line counts the steps that passed and failed. CI of 5659487 (the
release 1.2 records) on a fresh clone with an empty HOME passed all 10 steps
in 16 minutes on an idle machine; CI of c553885 (its build commit) passed
all 10 in about 17 minutes beside a running 11-thread build. The long-net
fault case makes 11 steps: CI of cb67f11 (fresh clone, empty HOME) passed
all 11 in 24 minutes beside a 14-thread detailed route; CI of efbb096 had
failed two placed gates, which cb67f11 mends (`runs/long-nets-1.rst`). The routing stages and the whole sign-off run outside CI, in
`make signoff`.

## Build

| command | result under `build/` |
| --- | --- |
| `make tech` | library subset, cell lists and layer RC from the installed kit |
| `make synth` | flat netlist, cell count by unit, synthesis timing |
| `make floorplan` | floorplan, scan swap and power grid databases |
| `make place` | placed database with stitched scan chains, reports and picture |
| `make bench` | the testbench through `signoff run --only lock,design,bench` |
| `make cases` / `make model-figures` | test cases and measured figures from the reference model |
| `make four-state` | the four-state reset check in Icarus |
| `make cts` | clock tree with repair at SS and FF |
| `make route` | global routing with repair, then detailed routing |
| `make eco` | net names kept apart from instance names (`flow/net_names.tcl`), OpenRCX extraction of the routed block, the clock pin slew plan at TT (`flow/clock_slew.tcl`) and the ECO against it (`flow/eco.tcl`), which routes again incrementally the nets of changed cells and moved clock pins and every untouched net whose wire reaches a pin away from its access points (listed in `build/pnr/reports/eco_nets.txt`), and falls back to a new route of every net (`flow/eco_reroute.tcl`) if the router stops on DRT-1231; `ECO_ROUTE=full` asks for the new route at once |
| `make final` | Vt swaps on the worst paths against OpenRCX of the ECO's block (`flow/vt_swap.tcl`, no routing change), then fill: final database, DEF and netlist |
| `make gds` | GDS streamed from the final DEF, and the layout picture |
| `make views` | hand-off views under `build/views`: GDS, LEF abstract, netlists, SPEF, Liberty per mode and corner, hand-off SDC, and their check (`scripts/check_views.py`) |
| `make power-sources` / `make ir-map` | the feed points of `signoff/power_sources.toml` from the grid, and a drop map of the placed block |
| `make signoff` | everything above, then `scripts/signoff_run.sh`: the whole `signoff run` beside `make views`, the scan shift simulation, the own checks in `scripts/own/` and the clock tree measurement at SS and FF |
| release | `make signoff RECORD=--record` writes `runs/signoff.csv` with the run's figures; then `signoff run signoff/bojnurd_ims.toml --release` compares a run of its own with that record (the command refuses both flags in one run) |

The layer RC fit is renewed by `flow/fit_layer_rc.py --odb ROUTED.odb --run NAME`,
and the stage losses are measured by `flow/derive_margins.py --run NAME`.
Each stage keeps a hash of its inputs' content and reruns only when it changes.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, top `bojnurd_ims` |
| `sim/` | the project's models of the two register-file macros |
| `tb/` | the self-checking top-level testbench (twelve runs, and four that check inside the design) |
| `model/` | the bit-accurate reference model, case generator and figures |
| `tests/cases/` | test cases written by the model, and the bad inputs of the project's own checks |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's own |
| `flow/` | technology set-up, synthesis and one OpenROAD script per stage |
| `scripts/` | the floorplan check, scan shift simulation, clock tree measurement, check runners, and the own sign-off checks in `scripts/own/` |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, technology set-up and design review |
| `runs/` | run table, run records, reports and the placement picture |

## Open

`signoff/pending` lists what the project's own checks leave open, each with
its figure and cause; none of them is a check of the `signoff` command, which
passed every check on release-1.2:

- **slack_correlation** (own): the check compares the global-route estimate
  with the same cells routed (the specification's Sign-off section).
  Release 1.2 reads 73.9% within 15 ps (95% needed), mean offset +8.2 ps,
  spread 23.8 ps; release 1.1's rebuild, correlation-1, read 62.8%, -2.0 ps
  and 21.4 ps. Split by part of path (`runs/release-1.2.rst`,
  `runs/correlation-1.rst`), the clock part stays small (5.3 ps spread) and
  the data path sets the figure. The estimate's R and C now take factors
  measured on correlation-1's worst paths (0.917 and 0.868); on release
  1.2, a netlist they were not taken from, they read 73.9% where the same
  estimate without them reads 45.3%, and OpenROAD's placement estimate
  50.3%. What is left is two kinds of net that one value per layer cannot
  serve: the global route still counts 1.8 to 2.3 times the routed wire on
  nets under 2 um, and long nets beside others carry 63 to 85% of their
  capacitance in coupling that the estimate does not see, so the 43 bank
  reads read +81 ps optimistic and 142 of 437 rank endpoints lie outside.
  A spacing rule on the bank read nets kept the global router in overflow
  and was dropped. Since release 1.2, layout attempts of their own (run
  long-nets-1): rank lanes with copies of their own settings and a
  long-net rule that sizes, buffers or splits every long net. The first
  attempt's routed block read 60.4% (the rank endpoints' share of the worst
  1,000 fell from 437 to 241 and their error by a third; the bank reads,
  now strongly driven, still lie all outside at about +40 ps on 83 to
  151 um of wire over the bank macros); the second was stopped at global
  route; the third's routed block read 48.1%, since nets that the rule
  passes by half-perimeter route 2 to 4 times longer round the floor
  memory and over the bank. A register at the
  bank macros (which the specification would have to allow first) and a
  bank grid that leaves the buses room have not been tried.
- **placed_cells** (own): 92,748 cells in release 1.2 (92,792 in release
  1.1) against about 50,000 planned, within the specification's 100,000; no
  reduction was attempted.

The stage margins are the ones that the specification's rule derives (70, 50
and 35 ps, from correlation-1), and on release 1.2 no endpoint that met the
clock tree's margin after the tree fails at sign-off, so that item is
closed. The same rule on release 1.2's own losses gives 85, 35 and 25 ps
(`runs/reports/release-1.2_margins.txt`); the placement margin that it
gives is 15 ps over the flow's, which the next build would take.

The testbench leaves three control mutants that change no port, macro pin or
register that software or the datapath reads. The specification's
*Testbench* section gives the reason for each, and for the two in the message
copies it names a reset condition, which the interface now states (design
review R28).
Three more change only macro pins, which the extra bench's access counts
catch but no run at the ports can, so a release, which counts the twelve runs
of `design.json` alone, sees six survivors.

The ECO times the nets that its repair changes on estimates from their
incremental global routes and keeps the extraction on the rest (no
`EST-0027` in release 1.2's log). Those estimates read setup 19.6 ps above
the extraction of the ECO's block (+21.9 against +2.3 ps), which the Vt swap
stage's repair on the extraction covered (+21.7 ps). The incremental route
re-routes the nets of changed cells and moved clock pins and every untouched
net whose wire reaches a pin away from its access points, the cause of the
earlier `DRT-1231` stops (`runs/eco-incremental-1.rst`); on release 1.2 it
ran to its end, but in 80 minutes on 11 threads, near the 96 minutes that
closure-4's new route of every net took on 13, since each of the router's
iterations still walks the whole die. `ECO_ROUTE=full` stays as the
fallback. CI of c553885 on a fresh clone with an empty HOME passed all 10
steps in about 17 minutes beside a running 11-thread build (CI of 4daf3d7:
15m12s on an idle machine).
