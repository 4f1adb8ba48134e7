# donaghadee-mcx

donaghadee-mcx is the multicast write address expansion unit of a 32-port CXL 2.0 switch. It takes one posted memory write header per cycle from the ingress arbiter, matches it against the multicast BAR window, and broadcasts it to eight identical hardened partitions. Each partition serves four egress ports: it reads the group's overlay word, rewrites the address window and requester ID of every member's copy, checks per-ingress ordering, and queues the copy for the egress link layer. The top counts outstanding copies per payload slot and frees each slot once every copy is returned. The design is SystemVerilog, implemented in ASAP7 at 1.0 GHz with four staggered scan shift phases.

![Top-level layout: the head on the west edge, partitions 0 to 3 in the north row and 4 to 7 mirrored in the south row, the spine between them](doc/images/mcx_top.png)

The partition's layout (`doc/images/mcx_partition.png`) has its spine edge at the bottom, the queue RAMs along its outer edge and the overlay RAM in the middle of that row.

## Targets and results

Figures of the partition are from release 1.0 (run release-1.0, commit 70f2124), whose partition layout the flow still builds file for file. Figures of the top are from run top-14 (commit 97af289): the flow now repairs the top's hold before routing on placement estimates, which took its hold buffers from 15,683 to 1,724 and its placed cells from 44,932 to 31,369, and its whole sign-off run passes (SIGNOFF PASS, 29 checks, with `--record`). Release 1.0's top figures stand beside them where they differ. The run records are in `runs/`, and `runs/signoff.csv` holds the figures that a release run compares with.

| target | required | partition | top | source |
| --- | --- | --- | --- | --- |
| fabric clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | 1.0 GHz, setup slack at least 0 | +20.3 ps | +7.0 ps (release 1.0: +0.6 ps) | sign-off `slack` |
| hold at SS and FF, 8 ps uncertainty | at least 0 | +40.2 ps, +9.3 ps | +10.2 ps, +4.6 ps (release 1.0: +14.0 ps, +0.4 ps) | sign-off `slack` |
| shift mode, four phases at 100 MHz | setup at SS and hold at FF at least 0 | +299.5 ps, +14.8 ps | +131.5 ps, +12.4 ps | sign-off `slack` |
| flat timing across the levels, both modes, SS and FF | at least 0 | | +18.1 ps setup at SS, +14.0 ps hold at FF | `make flat-timing` |
| throughput | 1 header and 32 copies a cycle | 1.000 and 32.000 | | bench `workload` |
| latency, header to every member's queue | at most 10 cycles | 9 cycles | | bench `workload` |
| SLVT share of cells | at most 25% | 2.5% | 12.1% (block 3.7%) | `make check-targets` |
| partition outline and utilization | 2:1 at 54% | 182.52 x 91.26 um, 53.67% | | `make check-targets` |
| channels between partitions | at most 10 um | | 5 um, spine 10 um | `make check-targets` |
| static IR drop per rail at 1.25 times the workload, partition plus top | at most 3% in each mode | 0.434% (VDD), 0.538% (VSS) func; 0.055%, 0.057% shift, at 1.0 times | top 1.64% (VDD), 1.50% (VSS) func, 0.33% and 0.30% shift; total 2.59% func, 0.48% shift | sign-off `ir`, `make check-targets` |
| clock slew at TT | at most 60 ps | 26.0 ps | 54.1 ps | sign-off `clocks` |
| cells, estimated | about 23,000 a partition and 14,000 in the top | 19,222 synthesized, 27,503 placed | 14,418 synthesized, 31,369 placed (release 1.0: 44,932) | sign-off `size`, `placement` |
| macros | 104 | 13 a partition | 104 in all | sign-off `macros` |
| coverage | 90% of lines and branches | 100%, 100% | 100%, 99.7% | sign-off `coverage` |
| mutants | 26 of 30 and 14 of 20 caught | 29 and 20 | 30 and 20 | sign-off `mutants` |
| scan shift, BIST and TAP on the final netlists | pass | 8 chains shift; 12 of 12 bench runs pass, BIST and TAP among them | 36 chains shift; 12 of 12 bench runs pass on both levels' netlists | `make scan-sim-top`, `make gate-bench`, sign-off `gatesim` |
| power at the workload (RAMs at the requirement's figures) | | func 33.47 mW, shift 6.14 mW at TT | func 275.8 mW, shift 53.1 mW at TT; estimate 263.7 and 288.1 mW func, 43.6 and 55.3 mW shift at SS and FF | sign-off `power`; `make power-corners` (runs power-01, top-14) |
| setup and hold margin at sign-off, every mode and corner | aim of 10 ps (closure milestone) | +20.3 ps, +9.3 ps | +7.0 ps, +4.6 ps | sign-off `slack` |
| sign-off verdict | SIGNOFF PASS, with the release bars for a release | release 1.0: PASS (29 checks), shift-mode configuration PASS (29 checks) | release 1.0: PASS (30 checks), shift-mode configuration power and drop only; this layout: PASS (29 checks, whole run with `--record`) | `signoff run` (runs release-1.0, top-14) |

## Status

Closed:

* RTL of both levels at full size (8 partitions, 104 RAMs, `LANES` = 4), with its testbench (12 runs, read faults in the RAM models among them), the reference model and the Murphi models (`make model`, 35 runs, no counterexample). RTL freeze holds since run top-04, with one change since for a timing report: the AHB slave registers address and size as they come and decodes them in the data phase (runs top-06 and top-09), with the same behaviour at its ports.
* The partition passes the whole sign-off run at its 54% outline (53.67% measured), both modes timed, with its shift-mode power and drop within the limits.
* Release 1.0: both levels pass their whole sign-off runs with the release bars, and the partition's shift-mode configuration too (run release-1.0). The top passes with setup at SS and hold at FF met by thin margins (+0.6 ps and +0.4 ps), clock slew at TT at 52.0 ps, and drop, LVS and drc clean.
* The top's hold padding on the egress outputs is gone. The place-and-route tool's repairs before routing had read those outputs 83 to 163 ps short of sign-off: its global-route estimates put the clock nets some 30% late, and its timer takes an output's reference register late-derated where sign-off takes it early (run top-14, term by term). Hold is now repaired before routing on placement estimates: 24 hold buffers stand on the egress outputs in place of 14,319, the top has 31,369 placed cells and 3,881.5 um2 of cells in place of 44,932 and 4,844.6, and its whole sign-off run passes with setup +7.0 ps and hold +4.6 ps (run top-14, with `--record`). Sign-off's drc passed at the top on four more draws of windows (`--seed` 2 to 5).
* The own checks pass on the current layouts, and each fails on its bad case: scan shift through 8 and 36 chains, the four-state reset at both levels, all 12 bench runs on the final netlists of both levels (`make gate-bench`, the BIST and TAP run and the read-fault run among them), flat timing (+18.1 ps setup at SS, +14.0 ps hold at FF, every shift-phase pair read), and 11 of 11 targets.
* `make signoff` rebuilds both levels to GDS from a clean checkout and runs the sign-off command, the own checks and the hand-off collection; `SIGNOFF_FLAGS=--release` runs every configuration with the release bars; each now has its record in `runs/signoff.csv`. CI passed on commits 50af758 and cb62d74 from fresh clones with an empty HOME (8 of 8 steps each), and the test command passed again in a fresh clone of commit d6cd229 with an empty HOME (8 of 8 steps).
* The flow's final timing (`make final-timing-partition`, `make final-timing-top`) reads the final layouts as sign-off does, in OpenROAD, and agrees with sign-off's endpoints to 0.0 ps at func SS and FF at both levels. `make clock-report-top` gives the top's clock arrivals and port windows, and `make cell-breakdown` the cells that each level adds after synthesis (run cells-01).
* `make handoff` collects GDS, LEF and Liberty (SS, TT, FF) of both levels, the final netlists, SPEF for each corner and SDC for each mode, the description of all 36 chains and the shift-phase table, with a manifest of sizes and sums (25 files in release 1.0). The integration notes describe each view and give the clocks, budgets, resets, TAP, supply, power at each corner (`make power-corners`, run power-01) and limits.

Open:

* Margin. The aim of 10 ps of setup and hold at sign-off is missed at the top (+7.0 ps setup into partition 5 at `eg_ready`, +4.6 ps hold into partition 0 at `eg_ready`) and at the partition's hold (+9.3 ps). The windows of the partitions' outer inputs and of the head's inputs sum to 12 to 35 ps of setup and hold, set by the port budgets and 5% OCV on some 0.95 ns of unshared clock tree with no common path to take back at a port. A clock trunk of the project's own (five variants), moving 10 ps of the outer inputs' budget to the top, and higher goals for the ECO stage's trims did not widen them (run top-12, with figures). The tree builder's tree and the flow's last trims by flavour stay.
* Hold padding in the partition. Of its 4,904 hold buffers, 591 on the RAMs' data pins and 57 on outputs are more than sign-off asks in functional mode by 5 ps or more; the outer and spine inputs need theirs, and the 1,864 on scan inputs serve shift mode, whose read of them did not finish. Three changes to the partition's hold margins and estimates each lost some of release 1.0's margins, bound by the outer inputs' paths into the RAMs' read enables (run top-14), so the partition's flow is as it was. At the top, 121 hold buffers on the release inputs and 17 on the partitions' returns are more than functional mode asks.
* Release 1.1 is not made yet: the top's new layout has its record, and the release run with the release bars on all four configurations from a fresh clone comes next.
* The top's shift-mode configuration has its first record (a whole run with `--record` on the current layout, run top-14), so a release run can now run all four configurations with the release bars. That run passed 28 checks and failed `levels`, because this build's run of the partition's shift-mode configuration had been power and drop only; after a whole run of that configuration (SIGNOFF PASS) `levels` passed at the top on its own, but the top's shift-mode configuration has not yet ended a whole run in SIGNOFF PASS.
* Sign-off's drc reads a sample of each die's 10 um windows (324 of the top's 1617, 38 of the partition's 190), on five draws at each level now; no draw reads the whole die.
* The power estimate at SS and FF (run power-01) reads shift-mode power 10 to 11% below sign-off's at TT, since some RAM read paths stay unknown in the four-state run; sign-off's TT figures stay the figures of record.
* One mutant of the partition's draw survives: the queue's empty flag in the one cycle after a write (22), which no port sequence can show, since the BIST engine that reads it needs eight quiet cycles in a row. Mutants 19, 97 and 98 are caught by the read-fault run (`test=faults`).

The sign-off limits give each level a cell ceiling at twice the specification's estimate (46,000 a partition and 28,000 in the top) for the size check. The estimate itself is tracked by the project's own target check: the partition synthesizes at 19,222 cells against about 23,000, and the top at 14,418 against about 14,000. The partition's outline is a goal of the limits too (at most 16,700 um2, width over height 1.98 to 2.02), which its 182.52 x 91.26 um meets.

## Release 1.0

Release 1.0 is commit 70f2124, whose views come from the clean run recorded in run release-1.0. A fresh clone of commit 50af758 with `build/` empty ran

    make signoff THREADS=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release SIGNOFF_TOP_SHIFT_FLAGS=--record

which built both levels, passed `mcx_partition` and `mcx_partition-shift` with the release bars, and stopped at `mcx_top` on the record check: the partition's shift-mode configuration, run whole for the first time, stood under `build/signoff` beside its main run, and the top took each partition's power from it. Commit 70f2124 names the partition run that each top configuration reads, and changes no input of the build. On the same build, `make signoff-top SIGNOFF_FLAGS=--release` then passed, followed by `make signoff-top-shift`, `make own-checks` and `make handoff`. To rebuild the views, check out commit 70f2124 and run `make signoff THREADS=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release SIGNOFF_TOP_SHIFT_FLAGS="--only power,ir"`, which runs the top's shift-mode configuration as release 1.0 ran it; the views are collected under `build/handoff/` with `manifest.txt`, and `doc/integration.rst` describes them. The flow is deterministic at 8 threads: collected again on the same layouts, every view but the SPEF files carried the same SHA-256 sums, and the SPEF files differed only in their header's date line. Release 1.0's top configurations allow sign-off's tools 120 minutes (`patience = 2`): on a slower host of the same kind the top's constraint audit at func SS needed more than that (it had read 5,095 of 5,263 ports at 120 minutes), so there the top's run fails on time. The configurations after it allow 240 minutes (`patience = 4`; the audit took 82.7 minutes here in run release-1.0).

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification, interface (ports and registers), design review, model notes |
| `rtl/` | RTL: `mcx_pkg`, the partition (`rtl/partition/`), the top (`rtl/top/`), wrappers (`rtl/lib/`) and the RAM simulation models (`rtl/models/`) |
| `tb/` | self-checking top-level testbench and its reference model |
| `model/` | Murphi models of the protocol and of the partition pipeline |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | floorplan, grid, placement, clock tree, routing and ECO stages of each level |
| `tools/` | the tool layer: command lines, synthesis script, versions and which tool runs each step |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks (floorplan and scan targets, flat timing, scan shift, gate-level bench) and the hand-off and power scripts |
| `tests/` | unit tests, test inputs written here (`tests/cases/`) |
| `runs/` | table of runs and a record of each run that decided something |

## Building and testing

The project needs the installed synthesis, place-and-route, simulation and equivalence tools (see `tools/README.rst`, which names them and the step that each runs), Verilator, OpenROAD, KLayout, Python 3, rumur for the models, and the sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS signs a level off. `build/` may be a link to a cache folder.

| command | what it does |
| --- | --- |
| `make ci` | the test command: lock, design and testbench checks and mutants at both levels, the partition flow through global placement with its checks, equivalence of the placed partition with the RTL, early sign-off of both levels, and the floorplan checks |
| `make partition`, `make top` | each level to GDS and hand-off views |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command, the project's own checks and the hand-off collection |
| `make handoff` | the hand-off views of both levels, the chain description and a manifest, under `build/handoff/` |
| `make model` | the Murphi models (outside CI) |
| `make gate-bench`, `make power-corners` | every bench run on the final netlists of both levels; power and current at SS, TT and FF in both modes |
| `make final-timing-partition`, `make final-timing-top`, `make clock-report-top`, `make cell-breakdown` | the final timing as sign-off reads it and its comparison with sign-off's last run, the top's clock arrivals and port windows, and the added cells by kind |
