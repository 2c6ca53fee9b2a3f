# Bojnurd-IMS

Bojnurd-IMS is the time-frequency interference suppressor of an FMCW automotive
radar SoC. It takes the decimated beat signal of four receive channels on a
32-bit stream, cuts each channel into Hann-windowed frames at half overlap,
transforms them, sets a noise floor for every bin from the k-th smallest of its
frame powers smoothed over chirps, zeroes or scales down bins far above their
floor, and returns clean samples through an inverse transform and overlap-add.
It is one flat ASAP7 block with 13 SRAM macros, clocked at 941 ps (1.0625 GHz)
at the slow corner.

![placement density](runs/placement.png)

**Status: not signed off.** The full-size design passes its testbench, coverage
and mutant checks and is placed on its designed floorplan with positive setup
and hold slack on ideal clocks. The clock tree, routing, GDS and the whole
sign-off run are the next work. Every open item stands in `signoff/pending`.
The block is one flat level, so no timing across levels applies.

## Targets

Figures name the run in `runs/index.rst` that gave them. "Placement" timing is
at SS with 5% OCV derates and 28 ps of setup uncertainty, on ideal clocks and
placement parasitics, so it is not a sign-off figure.

| target (specification) | limit | measured | run, commit |
| --- | --- | --- | --- |
| clock period | 941 ps | placement setup WNS +28.6 ps, TNS 0 | ci-final-32, fdd4b23 |
| setup and hold at SS with OCV, hold at FF | met | placement hold +12.4 ps at SS; FF and sign-off not run | ci-final-32, fdd4b23 |
| SLVT share | at most 28% of cells | 1.0% (placement) | ci-final-32, fdd4b23 |
| starting utilization | 56% | 56.0% | ci-final-32, fdd4b23 |
| outline | rectangle up to 2:1 | core 213.8 x 184.4 um, aspect 1.16 | ci-final-32, fdd4b23 |
| signal layers | M1 to M7 | flow restricted to M2 to M7, not routed yet | |
| static IR drop | 2% per rail | not run by sign-off; own estimate 3.9% before the clock tree at FRAME_LEN 64 | first-placement, 762a32f |
| latency, last input to first output | at most 640 cycles | 442 (`bench_latency_cycles`) | ci-final-32, fdd4b23 |
| throughput | 8,192 cycles a chirp | 6,144 (`bench_cycles_per_chirp`) | ci-final-32, fdd4b23 |
| technology set-up by script | library subset, cell lists, layer RC | `make tech` builds them | |
| estimated against OpenRCX R and C | within 5% | not run, no routed block | |
| estimated against extracted slack, 1,000 worst endpoints | within 15 ps for 95% | not run, no routed block | |
| stage setup margins | written, held at sign-off | placement 40 ps written; clock tree and global route not yet | |
| size | about 50,000 placed cells | 87,040 placed cells (81,797 synthesized at 95ea2d9) | ci-final-32, fdd4b23 |
| testbench mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | ci-final-32, fdd4b23 |
| coverage | 90% of lines and branches | 98.5% lines, 96.6% branches | ci-final-32, fdd4b23 |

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
(`make place`), then the placed-design gate (`flow/check_place.tcl`),
`signoff run --early` on the placed database and the floorplan and scan check
(`scripts/check_floorplan.tcl`). From an empty build folder it takes about
26 minutes. The last line counts the steps that passed and failed.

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
| `make signoff` | stops after placement until the later stages exist |

Each stage keeps a hash of its inputs' content and reruns only when it changes.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, top `bojnurd_ims` |
| `sim/` | the project's models of the two register-file macros |
| `tb/` | the self-checking top-level testbench (eleven runs) |
| `model/` | the bit-accurate reference model, case generator and figures |
| `tests/cases/` | test cases written by the model, and the floorplan check's faulty case |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's own |
| `flow/` | technology set-up, synthesis and one OpenROAD script per stage |
| `scripts/` | the floorplan and scan check, and the check runner |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, run records, reports and the placement picture |

## Open

The clock tree, routing, GDS, hand-off views and the whole sign-off run are
not written yet, and neither are the scan shift simulation and the
correlation scripts. The design is about 1.7 times the
planned cell count. See `signoff/pending` for each item with its figure.
