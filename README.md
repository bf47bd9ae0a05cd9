# Saguaro-LTM

Saguaro-LTM is the queue-latency percentile telemetry engine of a 25.6 Tb/s switch. Each of the switch's eight
pipelines has a slice (`ltm_slice`) that takes up to four dequeue events a clock, counts every event's sojourn time
into its queue's 32-bucket histogram, keeps the p50, p90, p99 and p99.9 buckets of its 128 queues, and turns samples
above a per-class threshold into 128-bit postcards. The top (`ltm_top`) holds the eight slices, the register port,
time and decay distribution, an 8:1 postcard arbiter along a central spine and a packer onto a 512-bit AXI4-Stream
export. It is built in ASAP7 at 1.125 GHz with OpenROAD-flow-scripts.

![Placed top: eight slices in two rows, the stations on the spine and the head region at the east edge](runs/ltm_top_place.png)

## Status

The design is **not signed off**. Both levels are built from this repository by `make`: the slice runs from RTL
to GDS and through a full `signoff run`, and the top from its RTL and the slice's views through placement, clock
tree and routing. RTL freeze is declared: from here an RTL change needs a reason from a report, a review or a
failing test. The slice outline at freeze is 179.226 x 91.26 um (core 177.066 x 89.1 um) at 52% starting
utilization.

The slice signs off: its last run (run D of commit `80d39cc`, then the clock pin ECO of `make slice-eco`) gave
SIGNOFF PASS with 28 groups passed, DRC, LVS, IR drop, both modes and all three corners among them. The top is
not signed off; its open items, each with its figure, are in `signoff/pending`, and the run records in `runs/`
give the verdicts and the causes.

![Routed slice: cells, the histogram macros in pairs facing their channels, the quantile table at the top, M6 straps and the two M6 bands](runs/ltm_slice_route.png)

## Targets and measured results

TABLE

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs, in three parallel streams, the slice through global placement with the floorplan and constraint checks and
`signoff run --early`, then the top's synthesis and early sign-off on views of that placed slice; each level's bench,
goals, coverage and mutants under `signoff run --only`; and the four-state reset check, the reference model's self-test
and the check that the committed test cases match their generator. Other targets:

| target | what it does |
| --- | --- |
| `make bench-slice`, `make bench-top` | a level's bench under sign-off |
| `make slice-place`, `make slice-route`, `make slice-final` | the slice flow to a stage |
| `make slice-views` | the slice's LEF and Liberty (slow, typical, fast) for the top |
| `make top-place`, `make top-final` | the top flow to a stage |
| `make signoff` | both levels from a clean checkout to GDS, sign-off of each, and the project's own checks |
| `make handoff` | the hand-off views of both levels in `build/handoff` |
| `make scan-flush-slice`, `make scan-flush-top` | shifts a pattern through every scan chain of a final netlist |
| `make flat-timing` | times both levels flat, the slice's parasitics read once for each instance |
| `make targets`, `make targets-faults` | the project's checks of targets that sign-off does not measure, and their fault cases |

`build/` holds every output. The flows take `NUM_CORES` (8 for the slice, 4 for the top); runs repeat at a fixed
thread count.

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
