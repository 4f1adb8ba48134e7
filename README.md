# donaghadee-mcx

donaghadee-mcx is the multicast write address expansion unit of a 32-port CXL 2.0 switch. It takes one posted memory write header per cycle from the ingress arbiter, matches it against the multicast BAR window, and broadcasts it to eight identical hardened partitions. Each partition serves four egress ports: it reads the group's overlay word, rewrites the address window and requester ID of every member's copy, checks per-ingress ordering, and queues the copy for the egress link layer. The top counts outstanding copies per payload slot and frees each slot once every copy is returned. The design is SystemVerilog, implemented in ASAP7 at 1.0 GHz with four staggered scan shift phases.

![Top-level layout: the head on the west edge, partitions 0 to 3 in the north row and 4 to 7 mirrored in the south row, the spine between them](doc/images/mcx_top.png)

The partition's layout (`doc/images/mcx_partition.png`) has its spine edge at the bottom, the queue RAMs along its outer edge and the overlay RAM in the middle of that row.

## Targets and results

Figures are from release 1.3 (commit e89f276, run release-1.3): one uninterrupted `make signoff` with the release bars from a fresh clone, in which all four sign-off configurations and every own check passed. Where release 1.2 (commit 3c8bfaa) differs, its figure stands in brackets. Functional power and drop are averaged over the workload's 600 measured cycles. The run records are in `runs/`, and `runs/signoff.csv` holds the figures that a release run compares with.

| target | required | partition | top | source |
| --- | --- | --- | --- | --- |
| fabric clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | 1.0 GHz, setup slack at least 0 | +20.3 ps | +0.2 ps | sign-off `slack` |
| hold at SS and FF, 8 ps uncertainty | at least 0 | +40.2 ps, +9.3 ps | +1.3 ps, +0.9 ps (+1.3 ps, +0.6 ps) | sign-off `slack` |
| shift mode, four phases at 100 MHz | setup at SS and hold at FF at least 0 | +299.5 ps, +14.8 ps | +134.2 ps, +11.8 ps (+172.7 ps, +11.8 ps) | sign-off `slack` |
| flat timing across the levels, both modes, SS and FF | at least 0 | | +19.1 ps setup at SS, +11.8 ps hold at FF (+19.2 ps, +11.8 ps) | `make flat-timing` |
| throughput | 1 header and 32 copies a cycle | 1.000 and 32.000; 0.499 headers a cycle at `LANES` = 2 with 3 or 4 members | | bench `workload`; `make unit-tests` |
| latency, header to every member's queue | at most 10 cycles | 9 cycles | | bench `workload` |
| SLVT share of cells | at most 25% | 2.5% | 4.2% (28.6%, over the limit); block 2.7% (5.8%) | `make check-targets` |
| partition outline and utilization | 2:1 at 54% | 182.52 x 91.26 um, 53.67% | | `make check-targets` |
| channels between partitions | at most 10 um | | 5 um, spine 10 um | `make check-targets` |
| static IR drop per rail at 1.25 times the workload, partition plus top | at most 3% in each mode | 0.443% (VDD), 0.551% (VSS) func; 0.055%, 0.057% shift, at 1.0 times | top 1.716% (VDD), 1.756% (VSS) func, 0.430% and 0.401% shift; total at 1.25 times 2.70% and 2.88% func, 0.61% and 0.57% shift | sign-off `ir`, `make check-targets` |
| clock slew at TT | at most 60 ps | 26.0 ps | 54.3 ps | sign-off `clocks` |
| cells, estimated | about 23,000 a partition and 14,000 in the top | 19,222 synthesized, 27,503 placed | 14,514 synthesized, 32,369 placed | sign-off `size`, `placement` |
| macros | 104 | 13 a partition | 104 in all | sign-off `macros` |
| coverage | 90% of lines and branches | 100%, 100% | 100%, 99.7% | sign-off `coverage` |
| mutants | 26 of 30 and 14 of 20 caught | 29 and 20 | 29 and 20; mutant 21 survives the bench and fails `tap_status_tb` | sign-off `mutants`; `make unit-tests` |
| scan shift, BIST and TAP on the final netlists | pass | 8 chains shift; 12 of 12 bench runs pass, BIST and TAP among them | 36 chains shift; 12 of 12 bench runs pass on both levels' netlists | `make scan-sim-top`, `make gate-bench`, sign-off `gatesim` |
| power at the workload (RAMs at the requirement's figures) | | func 39.04 mW, shift 6.14 mW at TT | func 325.5 mW, shift 52.9 mW at TT (325.9 and 53.1 mW); estimate 299.4 and 346.9 mW func, 43.0 and 55.1 mW shift at SS and FF | sign-off `power`; `make power-corners` (run top-16) |
| setup and hold margin at sign-off, every mode and corner | aim of 10 ps | +20.3 ps, +9.3 ps | +0.2 ps, +0.9 ps (+0.2 ps, +0.6 ps) | sign-off `slack` |
| sign-off verdict | SIGNOFF PASS, with the release bars for a release | PASS with `--release` (29 checks), shift-mode configuration PASS with `--release` (29 checks) | PASS with `--release` (30 checks), shift-mode configuration PASS with `--release` (30 checks) | `signoff run` (run release-1.3) |

## Status

Closed:

* RTL of both levels at full size (8 partitions, 104 RAMs, `LANES` = 4) with its testbench, reference model and Murphi models; RTL freeze since run top-04, with three later changes recorded in run rtl-freeze: the AHB slave's decode, for timing, and two fixes after release 1.1.
* BIST_STATUS takes each partition's done and fail bits only once the pair has read the same for two `tck` cycles, so a done bit that reads 1 comes with that run's fail bit (unit test `tap_status_tb`, which read done 1 with fail 0 in 10 of 360 captures before the fix).
* Below `LANES` = 4 the input FIFO holds at 4 of 8 entries, derived in the specification (Flow control), so `LANES` = 2 takes one header every two cycles with 3 or 4 members in a partition (unit test `lanes_rate_tb`: 0.499, was 0.389). The netlist at `LANES` = 4 is unchanged.
* A BIST request with every partition quiet and one header on its way: unit test `bist_round_trip_tb` offers one header at the ports of the whole block a given number of edges after the request's Update-DR, one edge later on each try, and finds the last header that the top launches before the hold reaches it (taken 6 edges after Update-DR), whose 8 copies leave before the run, and the next, which waits at T0 to T2 and makes its copies after the resume. It fails on a BIST engine that leaves waiting in its first quiet cycle, which the top-level bench passes.
* The top's SLVT share: the routed repair had made the 4,620 egress port buffers SLVT to sharpen edges that no limit asks for (28.6% of the top's cells in release 1.2). The hold ECO stage now ends with a flavour recovery, which leaves 1,354 SLVT cells, 4.2%, with the same worst setup and hold ends (run top-16).
* Release 1.3: both levels and both shift-mode configurations pass sign-off with the release bars in one clean build, every own check passes and the hand-off set is collected (run release-1.3). Functional power and drop are judged over the workload window, and every drop stays within its share.
* The test command (`make ci`, through `.ci/run`) runs coverage and the unit tests too, and passed in a fresh clone of commit a52103e with an empty HOME (9 of 9 steps, `bist_round_trip_tb` and its run on the faulty BIST engine among the unit tests).
* Hand-off: `make handoff` collects GDS, LEF, Liberty and SPEF for each corner, netlists, SDC for each mode, the chain description and the shift-phase table of both levels with a manifest; `doc/integration.rst` describes them.

Open:

* Margin: the aim of 10 ps is missed at the top (+0.2 ps setup from `u_partition3`'s `done_slot` into the spine, +0.9 ps hold at FF from `in_hdr`, +1.3 ps hold at SS into `eg_ready`) and at the partition's hold (+9.3 ps). Run top-17 read both top ends term by term: sign-off reads the long `done_slot` wire 12.8 ps slower than the flow, and the capture clock of the `eg_ready` window 8.7 ps later. A higher goal for the hold ECO's flavour trim takes setup to +13.7 ps, but the `eg_ready` hold at SS stays at +0.2 to +1.3 ps, so the flow keeps its settings.
* The partition's hold padding: 2,278 of its 4,904 hold buffers are more than sign-off asks at 5 ps (runs top-14 and hold-01). The top's 2,260 hold and delay buffers were not read by path again after release 1.1.
* Sign-off's drc reads a sample of windows; mutant 22 of the partition survives (no port sequence can show it); the top's mutant 21 (the TAP's pair-stable condition held at 1) survives the top-level bench, whose zero-delay runs change done and fail on one edge, and only `tap_status_tb` catches it; the top-level bench also passes on a BIST engine that leaves waiting in its first quiet cycle (the quiet count compared with 8 in place of 7), and only `bist_round_trip_tb` catches it; the gate-level runs have no delays; the corner power estimate reads shift mode about 10% below sign-off's TT figure.

## Releases

Release 1.3 is commit e89f276. A fresh clone with `build/` empty ran `make signoff THREADS=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release` from 13:54 to 19:06 UTC on 8 cores; the views are collected under `build/handoff/` with `manifest.txt`. The flow is deterministic at 8 threads: the working build's final DEF, GDS and netlist of both levels carry the same SHA-256 sums. Against release 1.2 the partition is the same layout (the same sums), and the top's DEF differs only in the flavour of cells: 1,354 SLVT cells (9,260), hold at FF +0.9 ps (+0.6), shift setup +134.2 ps (+172.7), 325.5 mW (325.9); run release-1.3 gives the whole comparison.

Release 1.2 is commit 3c8bfaa (run release-1.2); its own checks failed on the top's SLVT share. Release 1.1 is commit a773d48 (run release-1.1), release 1.0 commit 70f2124 (run release-1.0). Release 1.0's top configurations allow sign-off's tools 120 minutes (`patience = 2`), which on a slower host the top's constraint audit at func SS overran; later releases allow 240.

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
| `make ci` | the test command: lock, design, testbench, coverage and mutant checks at both levels, the unit tests, the partition flow through global placement with its checks, equivalence of the placed partition with the RTL, early sign-off of both levels, and the floorplan checks |
| `make partition`, `make top` | each level to GDS and hand-off views |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command, the project's own checks and the hand-off collection |
| `make handoff` | the hand-off views of both levels, the chain description and a manifest, under `build/handoff/` |
| `make model` | the Murphi models (outside CI) |
| `make unit-tests` | every unit test under `tests/unit`, and the header-rate and partition tests again at `LANES` = 2, `tap_status_tb` on a copy of the TAP with sign-off's surviving mutant 21, and `bist_round_trip_tb` on a copy of the BIST engine whose quiet count wraps to 0, where each must fail |
| `make gate-bench`, `make power-corners` | every bench run on the final netlists of both levels; power and current at SS, TT and FF in both modes |
| `make final-timing-partition`, `make final-timing-top`, `make clock-report-top`, `make cell-breakdown`, `make hold-breakdown-partition`, `make hold-breakdown-top` | the final timing as sign-off reads it and its comparison with sign-off's last run, the top's clock arrivals and port windows, the added cells by kind, and each hold buffer's worst path in both modes |
