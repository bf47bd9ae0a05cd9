# Saguaro-LTM

Saguaro-LTM is the queue-latency percentile telemetry engine of a 25.6 Tb/s switch. Each of the switch's eight
pipelines has a slice (`ltm_slice`) that takes up to four dequeue events a clock, counts every event's sojourn time
into its queue's 32-bucket histogram, keeps the p50, p90, p99 and p99.9 buckets of its 128 queues, and turns samples
above a per-class threshold into 128-bit postcards. The top (`ltm_top`) holds the eight slices, the register port,
time and decay distribution, an 8:1 postcard arbiter along a central spine and a packer onto a 512-bit AXI4-Stream
export. It is built in ASAP7 at 1.125 GHz with OpenROAD-flow-scripts.

![Routed top (run top-L): eight slices in two rows, the spine's wires between them and the head region at the east edge](runs/ltm_top_route.png)

## Status

**The RTL of this commit has a signed-off slice, top and slice ECO, and flat timing of the top and slices passes
before and after the ECO; the top ECO passes every group but two that sign-off can't judge on an unchanged top.**
Commit `70d666d` mended the bank's second read path (histogram reads at the sustained rate, and the refresh of a
bank's idle macro; `runs/second_read_path.rst`), and its final form is the RTL of `279e367`, so both levels and both
ECOs were built and signed off again, each with `signoff run --record` (figures in `runs/signoff.csv`). The slice
and the slice ECO of record were built on 2026-12-27 with the hold margins of `dfeb0e7`
(`runs/hold_margin_signoff.rst`): **SIGNOFF PASS for `ltm_slice`** (28 groups; setup +6.8 ps, hold +8.0 ps, port
skew 32.1 ps, IR drop 0.91%; `--release` PASS, 29 groups) and **SIGNOFF PASS for `ltm_slice_eco`** (29 groups; setup
+5.5 ps, hold +8.3 ps, 2.01% of the instances changed; `--release` PASS, 30 groups). The top of record was built
later that day with the floorplan of `c24ccd3`, which keeps the head rows' grid out of the switch's M6 bands, and the
routed repair of `735d297` (`runs/top_band_fix.rst`): **SIGNOFF PASS for `ltm_top`** (29 groups; setup +3.7 ps,
hold +5.3 ps, IR drop 1.82%, DRC clean in 324 windows; `--release` PASS, 30 groups), and `make top-bands` passes
on it. `make flat-timing` on
that top and slice **passes**: setup +2.1 ps, hold +0.9 ps, both inside a slice; +3.7 and +5.3 ps at the top's
ports. `make flat-timing-eco` on the slice ECO and top ECO **passes** too: setup +2.7 ps, hold +1.8 ps. The top ECO
(`make top-overflow-eco`) found the slices' paths met on the changed slice's views and left the top's database byte
for byte as it was; its sign-off passes 28 groups (setup +3.7 ps, hold +5.3 ps, DRC, LVS, levels) and stops in
`frozen` ("frozen.start is the final layout itself") and in the change goal, which has no figures without it: two
`tool:` rows in `signoff/pending`, for which `make top-eco-unchanged` stands in (start and final SHA-256 equal).
Five changes got
the slice and the ECO here. The macro row stands 12 um below the quantile table (`flow/ltm_slice/macro_place.tcl`),
which took the clock detours out of global routing; `make slice-timing-fix` repairs the routed slice against
sign-off's extraction (a clock trunk buffer moved to its leaves, three nets split for slew, then setup and hold);
its trim round (`flow/ltm_slice/timing_trim.tcl`) takes out the hold buffers that the flow had strung on input
ports while that trunk was late, without which the top missed setup into every slice by 68 ps; `make
eco-slice-hold` (`eco/slice_hold_fix.tcl`) repairs the slice ECO's hold after its last routing; and the slice's
repair round keeps 10 ps of hold and the ECO's hold stage 8 ps, since flat timing reads hold inside a slice about
4.9 ps worse than the slice alone (`runs/top_second_read.rst`). The top's routed repair now gives each register pin that misses hold one
buffer on its own net before the resizer's hold repair, which may no longer cost setup, and a `route_markers` stage
routes again the nets of any marker that its detailed route leaves (`flow/ltm_top/timing_fix.tcl`,
`flow/ltm_top/route_markers.tcl`). These databases were built by the steps of `make signoff` run by hand with
make's commands and thread counts; `make signoff` itself has not finished at these commits. Apart from this paragraph and the release table's
first rows, every layout figure in this file is of the RTL before the mend, whose four configurations signed off on 2026-12-25 with signoff 1.6d (`signoff run` and `signoff
run --release` PASS for `ltm_slice`, `ltm_top`, `ltm_slice_eco` and `ltm_top_eco`; `runs/release.rst`, "Release
runs with the memory supply pads"). Those databases were built on another machine and are not kept. That slice was
rebuilt byte for byte from `ea00bb4` on 2026-12-25; the top of record (run top-L) came from several runs, and `make
signoff` at `ea00bb4` builds another top. Release 1.0 is not declared (see Release 1.0). Both levels are built from this repository by `make`: the slice runs from RTL to
GDS and through a full `signoff run`, and the top from its RTL and the slice's views to GDS. RTL freeze is declared:
from here an RTL change needs a reason from a report, a review or a failing test. The slice outline at freeze is
179.226 x 91.26 um (core 177.066 x 89.1 um) at 52% starting utilization, and it is a goal of the slice's limits.

The slice of record is run slice-D with the clock pin repair of `make slice-clock-fix` and the memory supply pads of
`make slice-supply-pads` (`flow/ltm_slice/supply_pads.tcl`): the M4 under each of the slice grid's 6,500 vias on the
memories' supply rails is drawn 0.504 um long, inside the rail's pin shape, so that it passes the deck's M4.W.3 width
rule where the kit's memories have no layout, as at the top (`runs/top_drc.rst`, "Memory supply pads drawn to stand
alone"). Its sign-off with `--record` (`build/signoff/ltm_slice`) gives SIGNOFF PASS with 28 groups passed, DRC, LVS,
IR drop, both modes and all three corners among them: setup +4.2 ps, hold +7.3 ps.

The top of record is run top-L (flow of commit `c0950c2`, routed repair of `653e491` with the grid clean-up
stage, record `runs/top_fourth_run.rst`), its GDS merged again with the padded slice's (`make top-gds`): the top's
repair keeps 35 ps (tree stage) and 28 ps (routed stages) of hold beyond the slice views' reading on its paths into
the slices, which flat timing reads 22 to 24 ps worse than the views (`runs/flat_timing.rst`). Its full sign-off
with `--record` (`build/signoff/ltm_top`, 104 minutes beside other runs) is **SIGNOFF PASS** with 29 groups
passed: setup +3.4 ps and hold +6.0 ps in both modes at all three corners, DRC (324 of the die's 1,617 windows, as
sign-off draws them; no M4.W.3 marker), clocks, electrical, IR drop (1.63%), equivalence, gate-level simulation,
LVS, routing, power, mutants and levels. Flat timing on run top-L and the signed-off slice with its pads (`make
flat-timing`, on both new sign-off extractions, 2026-12-25) passes in func and shift at the slow and fast corners:
setup +2.8 ps, hold +2.4 ps (+2.5 before the pads), +5.6 ps at the ports and +10.6 ps across the slices' edges. On the same database `make scan-flush-top` (68 chains), `make targets` (slice and top
IR drop together 2.398%) and `make top-bands` pass. Each open item stands in `signoff/pending` with its figure and
cause.

The overflow ECO of the bank loop is specified, reviewed, patched in `eco/` and tested on a patched copy (bench
runs at both levels, a proof of the new rule with ten fault cases). Its physical ECO on the signed-off slice
(`make slice-overflow-eco`, record `runs/slice_eco.rst`) patches the netlist from a synthesis of the patched RTL,
places and routes the new cells on the signed-off guides, repairs timing against sign-off's extraction, then
repairs setup by threshold swaps alone (no wire changes) and slew by one buffer on the one net over the limit.
The slice ECO of record is its eighth form (commit `b9df73f`) with the memory supply pads
(`make eco-slice-supply-pads`): **SIGNOFF PASS for `ltm_slice_eco`** (29 groups, recorded in `runs/signoff.csv`),
2.04% of the slice's instances changed (goal 3%), setup +4.0 ps, hold +2.8 ps, the bank loop +4.1 ps at the slow
corner (+91.8 ps before the ECO, 60 ps kept for it). Its timing stage no longer puts a hold buffer on every input
(the seventh form, also signed off, took 150 that the rule did not need, which cost the top's paths into the slices
21.2 ps of setup). The top's ECO (`make top-overflow-eco`, record `runs/top_eco.rst`) times run top-L on the changed
slice's views and repairs by threshold swaps alone, so that no cell moves and no wire changes: 5 of the top's HB
delay cells on ports into the slices became SLVT, and the slices' paths went from -14.4 to +11.3 ps (0.02% of the
top's instances changed). Flat timing across the eight changed slices and the changed top (`make flat-timing-eco`,
`runs/top_eco.rst`) passes in func and shift at the slow and fast corners: setup +2.8 ps, hold +2.8 ps, +4.8 / +5.6
ps at the ports and +50.0 / +11.8 ps across the slices' edges. The top ECO's sign-off (`signoff/ltm_top_eco.toml`,
with `--record`, its GDS merged again with the padded changed slice's by `make top-eco-gds`) is **SIGNOFF PASS**
with 30 groups passed: setup +3.4 ps, hold +6.0 ps, DRC, frozen (the five swaps), levels on the changed slice's
PASS, the 3% goal, LVS, IR drop, equivalence and the rest. `make scan-flush-eco` passes (68 chains, 56,921
flip-flops in the changed top; 8 chains of 6,569 in the changed slice). `make handoff` packs the changed slice and
top (`doc/integration.rst`, Hand-off views); it ran end to end in a clean checkout at `2d3e55b` on 2026-12-25 (61
minutes), the hand-off of that RTL; the hand-off of this commit's RTL ran at `076e4d6` (release table, `runs/top_band_fix.rst`). The ECO's netlist patch
calls z3, which the machine provides.

![Routed slice: cells, the histogram macros in pairs facing their channels, the quantile table at the top, M6 straps and the two M6 bands](runs/ltm_slice_route.png)

## Release 1.0

Release 1.0 is not declared, and nothing here is released. A 1.0 holds the changed slice and top as `make
handoff` packs them (GDS, LEF with the M6 bands open, Liberty and SPEF for each corner, netlists, SDC by mode, flat
timing and scan chains, each file with its source and SHA-256; `doc/integration.rst`), from databases that `make
signoff` rebuilds from this repository. Against that (`runs/release.rst`):

| item | state | figure and cause |
| --- | --- | --- |
| `ltm_slice` of the RTL of this commit | SIGNOFF PASS (2026-12-27) | 28 groups, `signoff run --record` on the slice whose repair round kept 10 ps of hold (make's command and 11 threads): setup +6.8 ps, hold +8.0 ps, port skew 32.1 ps, IR drop 0.91%, DRC and LVS clean; `signoff run --release` PASS, 29 groups (`runs/hold_margin_signoff.rst`) |
| `ltm_top` of the RTL of this commit | SIGNOFF PASS (2026-12-27); `make top-bands` PASS | 29 groups, `signoff run --record` on the top with the floorplan of `c24ccd3`, built by `make top-timing-fix` with the routed repair and `route_markers` stage of `735d297` on that slice's views (22 hold, 7 slew threshold swaps; 61 hold buffers on register pins; 13 nets routed again for 19 markers): setup +3.7 ps, hold +5.3 ps (FF, on the views), port skew 34.8 ps, IR drop 1.82%, DRC clean in 324 of 1,617 windows, LVS, equivalence, gate-level simulation and mutants pass. `make top-bands` and the rest of `make own-checks` pass (`runs/top_band_fix.rst`). `signoff run --release` PASS, 30 groups, the record check among them |
| `ltm_slice_eco` of the RTL of this commit | SIGNOFF PASS (2026-12-27) | 29 groups, `signoff run --record`, after `make eco-slice-hold` added 14 hold buffers (8 ps margin): setup +5.5 ps, hold +8.3 ps, 2.01% of the instances changed, bank loop +8.3 ps at SS, DRC, LVS and frozen pass; `signoff run --release` PASS, 30 groups |
| flat timing of the top and slice of the RTL of this commit | PASS (2026-12-27) | `make flat-timing` on that top and slice: setup +2.1 ps, hold +0.9 ps at FF, both inside a slice; +3.7 and +5.3 ps at the top's ports, +67.2 and +5.7 ps across the slices' edges; both modes, slow and fast corners (`runs/top_band_fix.rst`) |
| `ltm_top_eco` of the RTL of this commit | SIGNOFF FAIL in `frozen` and `goals` only, both `tool:` rows (2026-12-27) | `make top-overflow-eco` on that top made no swap, so the ECO's database is the signed-off top's byte for byte; sign-off passes 28 groups (setup +3.7 ps, hold +5.3 ps on the changed slice's views, IR drop 1.82%, DRC, LVS, levels) and stops in `frozen` ("frozen.start is the final layout itself") and in the change goal, which takes its figures from `frozen`; the same as on the top before. `make top-eco-unchanged` stands in (SHA-256 equal; its fault case fails on a changed and on a missing database). Its figures are not recorded; `runs/signoff.csv` holds the top ECO of `runs/top_second_read.rst` |
| flat timing of the ECO, RTL of this commit | PASS (2026-12-27) | `make flat-timing-eco` on that top ECO and the eight changed slices: setup +2.7 ps, hold +1.8 ps at FF, both inside a slice; +3.7 and +5.3 ps at the top's ports, +65.2 and +4.4 ps across the slices' edges (`runs/top_band_fix.rst`) |
| `signoff run`, all four configurations, RTL before the mend | SIGNOFF PASS (2026-12-25) | `ltm_slice` 28 groups, `ltm_slice_eco` 29, `ltm_top` 29, `ltm_top_eco` 30, each with `--record`, on the databases of record with the memory supply pads (code of `01011e6`) |
| `signoff run --release`, all four configurations, RTL before the mend | PASS (2026-12-25) | `ltm_slice` 29 groups, `ltm_slice_eco` 30, `ltm_top` 30, `ltm_top_eco` 31 (each with its record check), on the same databases; the tops' DRC drew the same 324 windows as before the pads, with no M4.W.3 marker |
| one `make signoff` from a clean checkout | started, not finished | about 17 hours of stages in series, more than a working session, which stops every run when it ends. Since `d5db8bf` it runs in resumable steps (`scripts/step.py`, `make step-check`), the top and the slice ECO side by side. The run at `ea00bb4` (2026-12-25) built and signed off the slice and laid out the slice ECO, and stopped with its machine; the run at `0ca7704` was stopped when the RTL changed again, the run at `d288361`, of the mended RTL, stopped at the slice's sign-off, the run at `6508dab` was stopped in the slice's detailed routing by the session's end, the run at `ecceafa` signed off the slice and was stopped in the top's routed repair, whose check read 68 ps of setup missing on the slice's views, the run at `017f717` (2026-12-27, at the lowest priority beside the runs of record) had routed the slice (detailed routing 3 hours) and was in its later stages when the session ended, and the run at `709bef7` (2026-12-27, the lowest priority) built the slice, its views and its sign-off (SIGNOFF PASS, 28 groups): the slice's database and views are byte for byte those of record, its GDS differing only in record dates (`runs/top_band_fix.rst`). It was in the top and the slice ECO when the session ended; its top stage lacks the `route_markers` stage of `735d297`. The databases of record ran through make signoff's steps by hand (`make_signoff` in `signoff/pending`) |
| the ECO's netlist patch under load | a weakness | with 20 s for each z3 call (`ECO_PROOF_TIMEOUT_MS`), run at the lowest priority under a load of about 20, it left 8 endpoints undecided and the stage stopped, as an undecided proof must; with 120 s it gave the eighth form's patch byte for byte (`runs/release.rst`), and make now gives 120 s. A heavier load may still leave a call undecided, which stops the stage |
| `signoff`'s mutant runner under load | a weakness of the tool | in one CI run of 2026-12-27 (at `75c5568`, beside two layout runs and flat timing) the slice's `mutants` check stopped with "the bench did not start: prlimit: failed to execute ...sh: Text file busy": sign-off wrote a bench script and ran it while the file was still open. The same command passed at `3e7fa3c` 20 minutes before and on the rerun. A failed mutants check is never waived in CI, so such a run is red and is run again |
| sign-off's DRC on a top | a weakness of the check's reach | the deck runs on 324 of the top's 1,617 windows (`--seed` draws others). The top of `709bef7`, whose routed repair had left 19 router markers (18 M1/M2 spacing, 1 M2 short), gave SIGNOFF PASS with DRC clean, since no drawn window held a marker (`runs/top_band_fix.rst`). The flow now stops on any marker that its last detailed route leaves (`flow/ltm_top/route_markers.tcl`); a shape that the router does not mark and that lies outside the drawn windows is not checked |
| `make signoff`'s two branches at once | a weakness | the top's and the slice ECO's detailed routing side by side held 33.8 and 14.8 GB resident on this machine's 47 GB and swapped 12 GB (`runs/release.rst`); `SIGNOFF_JOBS=1` runs them one after the other |
| hand-off of the RTL of this commit | packed (2026-12-27), not kept | `make handoff` in a clean checkout of `076e4d6` (20 minutes), in the clone's `build/handoff`: the changed slice's sign-off PASS, the changed top's FAIL in the two `tool:` rows only, flat timing PASS, scan shift PASS (68 chains), the M6 bands open in the changed top and its LEF; every file with its source and SHA-256 (`runs/top_band_fix.rst`, Hand-off) |
| hand-off, RTL before the mend | packed, not kept | `make handoff` of 2026-12-25 in a clean checkout at `2d3e55b` (61 minutes beside other runs), in `build/handoff`: both ECO sign-offs PASS, flat timing PASS, scan shift PASS (68 chains), the M6 bands open in the changed top and its LEF; every file with its source and SHA-256 |

## Targets and measured results

Limits are the specification's (`signoff/*.limits.toml` and the specification's Budgets); measured figures
name their run (records in `runs/`) and the commit it ran from. Every layout figure here is of the RTL before the
second read path's mend (`70d666d`); the bench figures are of CI at the commit named. Sign-off figures are worst over both modes and
all three corners.

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| sustained rate, every slice | 4.0 updates a clock | 4.0 | slice and top bench workload runs, CI of `c704376` |
| postcard latency, worst | 13 cycles (plan: 11) | 11 | top bench latency run, CI of `c704376` |
| imbalance run (random queues) | reported apart | 3.64 updates a clock, 9.1% dropped | slice bench, CI of `c704376` |
| `COLLISION_DEPTH`, nearest 24,000 cells a slice | 4 to 16 | 4 (40,218 cells; 41,901 at 16) | synth-d4/d8/d16, `e4b1cb7` |
| slice outline at 52% starting utilization | 2:1 | 179.226 x 91.26 um, 51.8% at global placement | slice-D, `80d39cc` |
| slice setup / hold, sign-off | 0 ps | +4.2 / +7.3 ps | slice-D with clock fix and memory supply pads, code of `01011e6` |
| slice bank loop at the slow corner | 60 ps kept for the ECO | +91.8 ps (sign-off's extraction) | slice-D, `80d39cc` |
| slice IR drop | 1% | 0.77% (5.4 mV) | slice-D with clock fix, `c704376` |
| slice DRC, LVS, clocks, electrical | pass | pass (SIGNOFF PASS, and `--release` PASS) | slice-D with clock fix and memory supply pads, code of `01011e6` |
| slice bank loop after the overflow ECO | 0 ps (60 ps were kept) | +4.1 ps (seventh form: +2.4 ps) | slice ECO eighth form, `b9df73f`, final report's extraction |
| slice ECO sign-off | SIGNOFF PASS, 3% of instances | SIGNOFF PASS (29 groups; `--release` PASS, 30), recorded; 2.04% changed; setup +4.0 ps, hold +2.8 ps | slice ECO eighth form, `b9df73f`, with memory supply pads, code of `01011e6` |
| top ECO | the top changed only where timing needs it | 5 threshold swaps (0.02%), slices' paths +11.3 ps on the changed views | top ECO on the eighth form, `b9df73f` |
| top ECO sign-off | SIGNOFF PASS | SIGNOFF PASS (30 groups; `--release` PASS, 31; setup +3.4, hold +6.0 ps, DRC clean of M4.W.3), recorded | top ECO on the eighth form, `b9df73f`, GDS with the padded slice, code of `01011e6` |
| flat timing after the ECO, func and shift, slow and fast | 0 ps | PASS: setup +2.8 ps, hold +2.8 ps (ports +4.8 / +5.6, slice edges +50.0 / +11.8) | eighth form and the top ECO, `make flat-timing-eco` |
| slice SLVT share | 25% | 2.9% | `make targets-slice`, slice-D with clock fix |
| slice and top IR drop together, SLVT shares, top floorplan, after the ECO | 3%, 25% | 2.404% (slice ECO 0.770%, top ECO 1.634%); slice 3.0%, top 10.2% SLVT; floorplan and layers met | `make targets-eco` on the eighth form and the top ECO, 2026-12-25 |
| slice power, sustained workload | no limit; the plan's estimate is about 36.5 mW | 97.8 mW | slice-D with clock fix, `c704376` |
| top placed setup WNS, slow corner | -44 ps | +123.9 ps | top-A, `1615901` |
| top setup / hold, sign-off | 0 ps | +3.4 / +6.0 ps | top-L, flow of `c0950c2`, repair of `653e491` |
| top IR drop | 2% | 1.63% (VDD), 1.60% (VSS) | top-L, flow of `c0950c2`, repair of `653e491` |
| slice and top IR drop together | 3% | 2.398% (`make targets-ir`) | slice-D with clock fix and top-L |
| top DRC / LVS | pass | pass (SIGNOFF PASS, 29 groups; `--release` PASS, 30; before the memory supply pads DRC held 11,108 M4.W.3 markers) | top-L, flow of `c0950c2`, repair of `653e491`, GDS with the padded slice, code of `01011e6` |
| top clock slew | 60 ps | pass (184.7 ps on 123 pins in top-I) | top-L, flow of `c0950c2`, repair of `653e491` |
| flat timing, func and shift, slow and fast | 0 ps | PASS: setup +2.8 ps, hold +2.4 ps (ports +5.6, slice edges +10.6) | top-L with slice-D and its memory supply pads, `make flat-timing`, 2026-12-25 |
| top power, sustained workload | no limit; the plan's budget is about 300 mW | 797.31 mW | top-L, flow of `c0950c2`, repair of `653e491` |
| scan chains | 8 a slice, 4 at the top | 68 chains flush, longest 1,580 flops | `make scan-flush-top` on top-L and the slice after its clock fix |
| four-state reset | no unknown control output | pass | `make reset-x`, CI of `c704376` |
| coverage, lines and branches | 90% | slice 100 / 100%, top 99.8 / 99.8% | CI of `c704376` |
| surviving mutants | each one tested or shown equivalent | 3 left, all equivalent (see Verification) | CI of `c704376` |

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs, in three parallel streams, the slice through global placement with the floorplan and constraint checks,
the floorplan's supply connectivity (`flow/ltm_slice/check_grid.tcl`, OpenROAD's `check_power_grid`) with its bad input, `signoff run --early` and the memory supply pad stage with its bad input, then the top's synthesis and early sign-off on views of that placed slice; each level's bench,
goals, coverage and mutants under `signoff run --only`; and the four-state reset check, the reference model's self-test
the check that the committed test cases match their generator, and the slice counter proof. Other targets:

| target | what it does |
| --- | --- |
| `make bench-slice`, `make bench-top` | a level's bench under sign-off |
| `make slice-place`, `make slice-route`, `make slice-final` | the slice flow to a stage |
| `make slice-clock-fix` | the clock pin repair on the routed slice, whose result is the slice's final database |
| `make slice-supply-pads` | the memory supply pads on the clock pin repair's database, then its final report and GDS (`flow/ltm_slice/supply_pads.tcl`; part of `make slice-clock-fix`) |
| `make slice-timing-fix` | the timing repair on the padded slice against sign-off's extraction, in three rounds: a clock trunk buffer far from its leaves moved to their centre and nets near the slew limit split (`flow/ltm_slice/timing_fix.tcl`), then the hold buffers that the late trunk left on input ports with little setup slack taken out down to 20 ps of hold (`flow/ltm_slice/timing_trim.tcl`), then the resizer's setup and hold repair (`flow/ltm_slice/timing_repair.tcl`); only the changed nets are routed again (part of `make slice-clock-fix`) |
| `make slice-views` | the slice's LEF and Liberty (slow, typical, fast) for the top |
| `make top-place`, `make top-final` | the top flow to a stage |
| `make top-timing-fix` | timing repair on the routed top against sign-off's extraction: threshold swaps that change no wire first (setup, slew, and hold by faster leaf buffers), then, only if sign-off's slack or electrical group fails on their result, a repair that places and routes cells (a hold buffer on each failing register pin's own net first, then the resizer, which may not cost setup; `flow/ltm_top/timing_fix.tcl`), and a stage that routes again the nets of any marker left and stops if markers remain (`flow/ltm_top/route_markers.tcl`); its result is the top's final database |
| `make slice-insertion`, `make top-insertion` | clock arrival at every register of a final database, by part, at the slow and fast corners |
| `make top-bands`, `make top-bands-fault` | holds the routed top and its LEF to the open M6 bands, and its fault case |
| `make eco-sources` | the overflow ECO's patched copy of the RTL, benches, model and cases in `build/eco/src` |
| `make slice-overflow-eco` | the overflow ECO on the signed-off slice: synthesis of the patched RTL, netlist patch, placement, routing, timing repair, touch-up, slew repair and its report (`eco/physical.mk`) |
| `make eco-slice-touchup` | setup repair of the routed ECO by threshold swaps alone, on sign-off's extraction; no wire changes (`eco/slice_touchup.tcl`, `eco/threshold_swap.tcl`) |
| `make eco-slice-slew` | a buffer for the far loads of each net within 5 ps of the slew limit, only its nets routed again (`eco/slice_slew_fix.tcl`) |
| `make eco-slice-supply-pads` | the memory supply pads on the slice ECO's slew stage result, then its final report and GDS (part of `make eco-slice-slew`) |
| `make eco-slice-hold` | the last hold repair of the slice ECO: the resizer on sign-off's extraction of the slew stage's result to 8 ps, only the new cells' nets routed again, then the supply pads, final report and GDS (`eco/slice_hold_fix.tcl`) |
| `make top-gds`, `make top-eco-gds` | the top's or the changed top's GDS merged again with the slice's current GDS, after a slice change that leaves its views as they were |
| `make top-overflow-eco` | the changed slice's views, and the top's ECO on them: threshold swaps alone where the slices' paths miss (`eco/top_eco.tcl`) |
| `make top-eco-unchanged`, `make top-eco-unchanged-fault` | stands in for sign-off's `frozen` check and change goal when the top's ECO leaves the top's database as it was: passes only if start and final are equal byte for byte (`eco/top_unchanged.py`); the fault case gives it the changed slice's database and a missing one |
| `make signoff-eco` | both ECOs, their sign-off (`signoff/ltm_slice_eco.toml`, `signoff/ltm_top_eco.toml`), flat timing, scan shift and the own targets (`make targets-eco`) on the changed levels |
| `make top-views` | the top's LEF and Liberty (slow, typical, fast) for chip integration |
| `make formal` | the slice counter proof, the overflow ECO's bank loop proof, and their fault cases |
| `make signoff` | both levels from a clean checkout to GDS, sign-off of each, the project's own checks, then both overflow ECOs with their sign-off, flat timing, scan shift and targets, in resumable steps (`scripts/step.py`; `SIGNOFF_FLAGS=--record` records each sign-off, `SIGNOFF_JOBS=1` runs the branches one after the other) |
| `make signoff-table` | the figures of the four sign-off reports and both flat timing runs in `build/` as a Markdown table (`scripts/signoff_table.py`), which stops on a missing report or figure |
| `make step-check` | the cases of the resumable steps and six copies of `scripts/step.py` with one rule broken, each of which must fail them |
| `make eco-top-views` | the changed top's LEF and Liberty (slow, typical, fast), with the changed slice's views |
| `make handoff` | the hand-off views of the changed slice and top in `build/handoff`: GDS, LEF, Liberty and SPEF by corner, netlist, SDC by mode, flat timing and scan chains, with each file's source and SHA-256. It rebuilds no ECO database and stops if one from `make signoff` is missing |
| `make scan-flush-slice`, `make scan-flush-top` | shifts a pattern through every scan chain of a final netlist |
| `make flat-timing` | times both levels flat, the slice's parasitics read once for each instance |
| `make targets`, `make targets-faults` | the project's checks of targets that sign-off does not measure, and their fault cases |

On a new machine, from an empty `build/`, `make signoff-slice` (commit `c0950c2`) rebuilt the slice and its clock
pin repair and gave SIGNOFF PASS with every recorded figure the same (its `record` check passed; runs/runs.rst,
row "slice-D rebuilt"); there its detailed routing took 70 minutes and a stubborn-tile pass of 40 GB.

`build/` holds every output. The flows run on 8 threads, the slice's detailed routing and clock pin repair on 11, the
slice ECO on 8 and its detailed routing on 12. The slice's flow repeated exactly at its thread counts ("slice-D
rebuilt"); the slice ECO's layout stage did not: it destroyed the nets that the patch emptied in the order of their object handles' addresses, so eight nets made after them took other ids at another thread count, and detailed routing went another way (`runs/release.rst`). A rebuild so made signed off (SIGNOFF PASS, setup +5.8 ps, 2.01% changed). The stage now sorts those nets by name, and its database is then the same at 2 and 8 threads; the eighth form of record was made before that fix. A form built by the fixed script was run through every stage and signed off on 2026-12-25: every design group passes, and the record check fails against the eighth form's recorded share (`runs/release.rst`). Stage times of the last runs of
record, from their logs: the slice 2.6 hours from synthesis to its views (detailed routing 81 minutes, clock pin repair
about 30), its sign-off 14 to 15 minutes; the top 3.6 hours from synthesis to GDS (detailed routing 2 h 59 min), then
its threshold swaps and routed repair about 1.5 hours, and its sign-off 80 minutes (DRC 59); flat timing 40 to 45
minutes and the top's scan shift check 17 to 19; the slice ECO about 4 hours (`runs/release.rst`), its sign-off 14
minutes; the top ECO's sign-off 62 to 80 minutes. In series these come to about 17 hours, more than a working
session, which stops every run when it ends. `make signoff` therefore runs in steps (`scripts/step.py`): each step's
stamp in `build/steps` holds the SHA-256 of the tracked files (all but `runs/`) and of the stamps of the steps before
it, which hold their outputs' SHA-256, so the same command in the same checkout resumes at the first step not done,
and a step runs again when the content of its inputs changes, not their dates. After the slice's sign-off, the top
and the slice ECO run side by side (two branches of 8 and 12 threads at most; detailed routing peaked at 33.7 GB in the top's run top-L and
at 17.7 GB in the slice ECO's layout stage of 2026-12-25), and after the top's sign-off, its own checks and the top ECO.

## Repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; memories, clock gates and synchronizers behind wrappers |
| `tb/` | the slice and top testbenches and the project's own macro models |
| `model/` | the Python reference model |
| `tests/` | generated test cases with their generators, the four-state reset check, a formal check |
| `constraints/` | SDC by level and mode |
| `flow/` | the ORFS configuration and Tcl hooks of each level, Python floorplan scripts, view scripts |
| `scripts/` | the scan shift check, flat timing, and checks of the floorplan and other targets |
| `signoff/` | sign-off configuration of each level, the specification's limits, and the list of open items |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the table of runs, a record of each run that decided something, and layout pictures |

## Tools

The installed `signoff` command judges every level and is needed to sign off; the project holds no copy of its
checks. The flows need OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`, default `/opt/orfs/flow`),
OpenROAD, Yosys with its built-in slang frontend, Verilator and Icarus Verilog, and Python 3.
