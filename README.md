# donaghadee-mcx

donaghadee-mcx is the multicast write address expansion unit of a 32-port CXL 2.0 switch. It takes one posted memory write header per cycle from the ingress arbiter, matches it against the multicast BAR window, and broadcasts it to eight identical hardened partitions. Each partition serves four egress ports: it reads the group's overlay word, rewrites the address window and requester ID of every member's copy, checks per-ingress ordering, and queues the copy for the egress link layer. The top counts outstanding copies per payload slot and frees each slot once every copy is returned. The design is SystemVerilog, implemented in ASAP7 at 1.0 GHz with four staggered scan shift phases.

![Top-level layout: the head on the west edge, partitions 0 to 3 in the north row and 4 to 7 mirrored in the south row, the spine between them](doc/images/mcx_top.png)

The partition's layout (`doc/images/mcx_partition.png`) has its spine edge at the bottom, the queue RAMs along its outer edge and the overlay RAM in the middle of that row.

## Targets and results

Figures are from release 1.1 (commit a773d48, run release-1.1): one uninterrupted `make signoff` with the release bars from a fresh clone, in which all four sign-off configurations passed. Where release 1.0 (commit 70f2124) differs, its figure stands in brackets. The run records are in `runs/`, and `runs/signoff.csv` holds the figures that a release run compares with.

| target | required | partition | top | source |
| --- | --- | --- | --- | --- |
| fabric clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | 1.0 GHz, setup slack at least 0 | +20.3 ps | +7.0 ps (+0.6 ps) | sign-off `slack` |
| hold at SS and FF, 8 ps uncertainty | at least 0 | +40.2 ps, +9.3 ps | +10.2 ps, +4.6 ps (+14.0 ps, +0.4 ps) | sign-off `slack` |
| shift mode, four phases at 100 MHz | setup at SS and hold at FF at least 0 | +299.5 ps, +14.8 ps | +131.5 ps, +12.4 ps (+128.3 ps, +5.6 ps) | sign-off `slack` |
| flat timing across the levels, both modes, SS and FF | at least 0 | | +18.1 ps setup at SS, +14.0 ps hold at FF (+14.0 ps, +8.3 ps) | `make flat-timing` |
| throughput | 1 header and 32 copies a cycle | 1.000 and 32.000 | | bench `workload` |
| latency, header to every member's queue | at most 10 cycles | 9 cycles | | bench `workload` |
| SLVT share of cells | at most 25% | 2.5% | 12.1% (8.5%); block 3.7% | `make check-targets` |
| partition outline and utilization | 2:1 at 54% | 182.52 x 91.26 um, 53.67% | | `make check-targets` |
| channels between partitions | at most 10 um | | 5 um, spine 10 um | `make check-targets` |
| static IR drop per rail at 1.25 times the workload, partition plus top | at most 3% in each mode | 0.434% (VDD), 0.538% (VSS) func; 0.055%, 0.057% shift, at 1.0 times | top 1.64% (VDD), 1.50% (VSS) func, 0.33% and 0.30% shift; total 2.59% and 2.55% func, 0.48% and 0.45% shift | sign-off `ir`, `make check-targets` |
| clock slew at TT | at most 60 ps | 26.0 ps | 54.1 ps (52.0 ps) | sign-off `clocks` |
| cells, estimated | about 23,000 a partition and 14,000 in the top | 19,222 synthesized, 27,503 placed | 14,418 synthesized, 31,369 placed (44,932) | sign-off `size`, `placement` |
| macros | 104 | 13 a partition | 104 in all | sign-off `macros` |
| coverage | 90% of lines and branches | 100%, 100% | 100%, 99.7% | sign-off `coverage` |
| mutants | 26 of 30 and 14 of 20 caught | 29 and 20 | 30 and 20 | sign-off `mutants` |
| scan shift, BIST and TAP on the final netlists | pass | 8 chains shift; 12 of 12 bench runs pass, BIST and TAP among them | 36 chains shift; 12 of 12 bench runs pass on both levels' netlists | `make scan-sim-top`, `make gate-bench`, sign-off `gatesim` |
| power at the workload (RAMs at the requirement's figures) | | func 33.47 mW, shift 6.14 mW at TT | func 275.8 mW (276.3), shift 53.1 mW at TT; estimate 263.7 and 288.1 mW func, 43.6 and 55.3 mW shift at SS and FF | sign-off `power`; `make power-corners` (run top-14) |
| setup and hold margin at sign-off, every mode and corner | aim of 10 ps | +20.3 ps, +9.3 ps | +7.0 ps, +4.6 ps | sign-off `slack` |
| sign-off verdict | SIGNOFF PASS, with the release bars for a release | PASS with `--release` (29 checks), shift-mode configuration PASS (29 checks) | PASS with `--release` (30 checks), shift-mode configuration PASS with `--release` (30 checks) | `signoff run` (run release-1.1) |

## Status

Since release 1.1 (commits c4895f2 to 3c8bfaa) the design has two RTL fixes, functional power is judged over the workload's 600 measured cycles, and the top has a new layout. The figures in the table above are still release 1.1's until the release run of commit 3c8bfaa, which is in progress, has ended. On the new layout, sign-off's checks of slack, power, drop, size, placement, routing and electrical pass at the top with setup +0.2 ps and hold +0.6 ps at FF (run top-15), and the functional power is 39.04 mW a partition and 325.9 mW in all at TT, with drop of 1.72% (VDD) and 1.76% (VSS) at the top and 0.44% and 0.55% in the partition.

* BIST_STATUS takes each partition's done and fail bits only once the pair has read the same for two `tck` cycles, so a done bit that reads 1 comes with that run's fail bit (unit test `tap_status_tb`).
* Below `LANES` = 4 the input FIFO has 8 entries and holds at 4, so `LANES` = 2 takes one header every two cycles with 3 or 4 members in a partition (unit test `lanes_rate_tb`: 0.499, was 0.389). At `LANES` = 4 the netlist is unchanged.
* `make unit-tests` runs every unit test, and CI runs it and sign-off's coverage at both levels. CI passed in a fresh clone of commit eb885df with an empty HOME (9 of 9 steps).

Closed:

* RTL of both levels at full size (8 partitions, 104 RAMs, `LANES` = 4) with its testbench, reference model and Murphi models; RTL freeze since run top-04, with one later change for timing recorded in run rtl-freeze.
* Release 1.1: both levels and both shift-mode configurations pass sign-off with the release bars in one clean build, and the own checks pass on its layouts, each failing on its bad case (run release-1.1).
* The top's hold padding on the egress outputs is gone: hold is repaired before routing on placement estimates, which the place-and-route tool read 83 to 163 ps short of sign-off there (run top-14). The top has 31,369 placed cells in place of 44,932, and its worst setup and hold margins rose from +0.6 and +0.4 ps to +7.0 and +4.6 ps.
* The test command (`make ci`, through `.ci/run`) passed in a fresh clone of commit ed1faad with an empty HOME (8 of 8 steps).
* Every hold buffer of both levels is read by path in both modes (`make hold-breakdown-partition`, `make hold-breakdown-top`, run hold-01).
* Hand-off: `make handoff` collects GDS, LEF, Liberty and SPEF for each corner, netlists, SDC for each mode, the chain description and the shift-phase table of both levels with a manifest; `doc/integration.rst` describes them.

Open:

* Margin: the aim of 10 ps is missed at the top (+7.0 ps setup, +4.6 ps hold at FF, both at `eg_ready`) and at the partition's hold (+9.3 ps), set by the port windows (runs top-12 and top-14).
* The partition's hold padding: 2,278 of its 4,904 hold buffers are more than sign-off asks at 5 ps, 1,405 of them on scan inputs. Four changes of the repairs' margins each lost one of release 1.0's margins on the outer inputs' paths into the RAMs' read enables (runs top-14 and hold-01). At the top, 121 buffers on the release inputs and 17 on the returns are more than either mode asks.
* Sign-off's drc reads a sample of windows (five draws at each level); mutant 22 survives (no port sequence can show it); the gate-level runs have no delays; the corner power estimate reads shift mode 10 to 11% below sign-off's TT figure.

## Releases

Release 1.1 is commit a773d48. A fresh clone with `build/` empty ran `make signoff THREADS=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release` in 3 hours 41 minutes on 8 cores; the views are collected under `build/handoff/` with `manifest.txt`. The flow is deterministic at 8 threads. Against release 1.0, the partition is the same layout, and the top has 31,369 placed cells (44,932), 1,724 hold and delay buffers (15,683), 3,881.5 um2 of cells (4,844.6), 275.79 mW at TT (276.31), setup +7.0 ps (+0.6) and hold +4.6 ps (+0.4); run release-1.1 gives the whole comparison.

Release 1.0 is commit 70f2124 (run release-1.0). Its views rebuild with `make signoff THREADS=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release SIGNOFF_TOP_SHIFT_FLAGS="--only power,ir"` at that commit. Its top configurations allow sign-off's tools 120 minutes (`patience = 2`), which on a slower host of the same kind the top's constraint audit at func SS overran; release 1.1's allow 240.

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
| `make unit-tests` | every unit test under `tests/unit`, and the header-rate and partition tests again at `LANES` = 2 |
| `make gate-bench`, `make power-corners` | every bench run on the final netlists of both levels; power and current at SS, TT and FF in both modes |
| `make final-timing-partition`, `make final-timing-top`, `make clock-report-top`, `make cell-breakdown`, `make hold-breakdown-partition`, `make hold-breakdown-top` | the final timing as sign-off reads it and its comparison with sign-off's last run, the top's clock arrivals and port windows, the added cells by kind, and each hold buffer's worst path in both modes |
