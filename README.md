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

**Status: release 1.3, not signed off.** The `signoff` command passes
every check; two of the project's own checks miss their targets: the
estimate's slack correlation, 61.4% within 15 ps against 95%, and the layer
RC fit, -8.1% on M4's capacitance against 5% (see Open), so `make signoff`
ends in an error. Release 1.3 is the layout of 375cd64 with its sign-off
runs at 3db41ec (run release-1.3, `runs/release-1.3.rst`, which records the
build and its runs): `signoff run signoff/bojnurd_ims.toml --record` gave
`SIGNOFF PASS` (28 checks passed, none open), and the `--release` run
against that record gave `SIGNOFF PASS` (29 passed, none open, the record
compared); `runs/signoff.csv` is its record. Of the project's other checks,
SLVT share, outline 56.46%, stage margins with the derived 70, 50 and 35
ps, clock skew at SS and FF, scan shift and the views pass on that build,
and the four-state check runs in `make test`. The block is one flat level,
so no timing across levels applies.

Release 1.3 brings the RTL change that lets messages written while the
`clk` side is seen in reset wait (so the latest commit wins; design review
R19), each rank lane's own copies of the rank and group marks (design review
R29), and the long-net rule, which holds each data net to a length that its
driver covers (specification, *Clock tree and routing*; `flow/long_nets.tcl`,
checked at placement). The routed block read +2.5 ps setup before its ECO
(release 1.2: -56.6 ps). Run long-nets-1 (`runs/long-nets-1.rst`) records
how the rule came about, from release 1.2's long nets
(`runs/release-1.2_long_nets.png`) through four attempts; the fourth,
judging nets by their global route's length, was stopped at global route.

Release 1.2 (run release-1.2, `runs/release-1.2.rst`) is the build of
c553885 with its records at the commit that adds that file: setup
+21.7 ps, hold +8.4 ps, 73.9% within 15 ps.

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
| clock period, setup at SS with OCV | 941 ps, met | met, WNS +8.4 ps (release 1.2: +21.7 ps; release 1.1: +10.3 ps) | release-1.3, 375cd64 |
| hold at every corner | met | met, worst +5.4 ps (FF) (release 1.2: +8.4 ps; release 1.1: +5.1 ps) | release-1.3, 375cd64 |
| SLVT share | at most 28% of cells | 0.55% (518 of 94,449; release 1.2: 2.28%) | release-1.3, 375cd64 |
| starting utilization | 56% at RTL freeze | 55.93% at freeze; 56.46% of the frozen core (own check passes on the final block; release-1.0: 57.15%) | route-1, 32db69e; release-1.3, 375cd64 |
| outline | rectangle up to 2:1 | core 213.8 x 184.4 um, aspect 1.16 | release-1.3, 375cd64 |
| signal layers | M1 to M7 | M2 to M7 | release-1.3, 375cd64 |
| static IR drop | 2% per rail | VDD 1.18%, VSS 1.77% at the bumps of the integration notes | release-1.3, 375cd64 |
| latency, last input to first output | at most 640 cycles | 443 (`bench_latency_cycles`) | release-1.3, 375cd64 |
| throughput | 8,192 cycles a chirp | 6,144 (`bench_cycles_per_chirp`) | release-1.3, 375cd64 |
| technology set-up by script | library subset, cell lists, layer RC | `make tech` builds them, with the RC fitted by `flow/fit_layer_rc.py` | base-quick |
| estimated against OpenRCX R and C | within 5% | worst -8.1% (M4 C) on the final block (fails, listed; release 1.2: -3.1%) | release-1.3, 375cd64 |
| estimated against extracted slack, 1,000 worst endpoints | within 15 ps for 95% | 61.4% within 15 ps on one netlist (`grt.odb` against `routed.odb`), mean offset +7.8 ps, spread 14.7 ps (release 1.2: 73.9%, +8.2 ps, 23.8 ps); 61.0% against the final block, reported only (fails, listed; the rank lanes set it, see Open) | release-1.3, 375cd64 |
| stage setup margins | written, held at sign-off | the derived 70, 50 and 35 ps held: none of the 21,062 endpoints at or above the tree's margin after the tree fails at sign-off (not derived again on this build) | release-1.3, 375cd64 |
| clock skew (own) | 10% of the period | clk 82.4 ps at SS, 66.8 ps at FF, routed | release-1.3, 375cd64 |
| size | about 50,000 placed cells | 94,449 cells routed (without taps and fill) | release-1.3, 375cd64 |
| testbench mutants | 26 of 30, 14 of 20 in control | release-1.3's record draw 30 of 30, 17 of 20; its release draw 28 of 30, 16 of 20, the same six survivors as release 1.2 (the design's own bench, what a release counts; see Open) | release-1.3, 375cd64 |
| coverage | 90% of lines and branches | 98.6% lines, 96.6% branches | release-1.3, 375cd64 |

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
failed two placed gates, which cb67f11 mends (`runs/long-nets-1.rst`). CI
of 390ee54 (fresh clone, empty HOME) passed all 11 in 23.5 minutes beside
release 1.3's 12-thread build, and CI of ba9bb69 (release 1.3's records)
all 11 in 21 minutes on an otherwise idle machine. The routing stages and the whole sign-off run outside CI, in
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
passed every check on release-1.3:

- **slack_correlation** (own): the check compares the global-route estimate
  with the same cells routed (the specification's Sign-off section).
  Release 1.3 reads 61.4% within 15 ps (95% needed), mean offset +7.8 ps,
  spread 14.7 ps (`runs/reports/release-1.3_parts.txt`); release 1.2 read
  73.9%, +8.2 ps and 23.8 ps. The spread is the smallest so far and the
  bank reads, all outside on release 1.2, are no longer among the worst
  1,000; what is left is the rank lanes (601 of the 1,000, 320 outside,
  +15.4 ps, most of it in their long buffer nets) and a mean offset of half
  the window. The estimate's R and C take factors measured on
  correlation-1 (0.917 and 0.868). Attempts, in `signoff/pending` and run
  long-nets-1: the fitted layer RC, the factors, a fanout limit, the
  placement estimate, a spacing rule on the bank read nets, per-lane rank
  copies and the long-net rule (three routed forms: 60.4%, 48.1%, and
  release 1.3's 61.4%), and a fourth form that judges nets by their global
  route, stopped at global route (4,559 nets over against 83, and a setup
  repair that did not finish; its changes are
  `runs/patches/long-nets-1_attempt4.patch`, which applies at 390ee54 and
  is not part of the flow or CI). Next: a floor under the route length for
  short nets, holding each lane's copies and buffers to their lane through
  repair and legalization, then the factors and margins fitted again on
  that layout. A register at the bank macros has not been tried.
- **layer_rc_fit** (own): -8.1% on M4's capacitance on release 1.3's final
  block (limit 5%; release 1.2: -3.1%). A new fit changes what placement
  and every later stage read, so it waits for the next build.
- **placed_cells** (own): 94,449 cells in release 1.3 (92,748 in release
  1.2) against about 50,000 planned, within the specification's 100,000; no
  reduction was attempted.

The stage margins are the ones that the specification's rule derives (70, 50
and 35 ps, from correlation-1), and on release 1.3, as on release 1.2, no
endpoint that met the clock tree's margin after the tree fails at sign-off,
so that item is closed. The same rule on release 1.2's own losses gave 85,
35 and 25 ps (`runs/reports/release-1.2_margins.txt`), and on long-nets-1's
third attempt 90, 65 and 35 ps; the rule was not run on release 1.3, and
the flow keeps 70, 50 and 35 ps until a layout change settles.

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
iterations still walks the whole die; on release 1.3, 976 nets in 83
minutes on 12 threads, again to its end. `ECO_ROUTE=full` stays as the
fallback. CI of c553885 on a fresh clone with an empty HOME passed all 10
steps in about 17 minutes beside a running 11-thread build (CI of 4daf3d7:
15m12s on an idle machine).
